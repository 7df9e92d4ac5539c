// CXL Type-2 device model on the foix-hce link channels, with message checks
module hce_device_model
  import hce_pkg::*;
  import hce_tb_pkg::*;
  import hce_ref_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic         clk,

  output logic         d2h_req_valid,
  input  logic         d2h_req_ready,
  output logic [4:0]   d2h_req_opcode,
  output logic [11:0]  d2h_req_cqid,
  output logic         d2h_req_nt,
  output logic [51:6]  d2h_req_addr,

  output logic         d2h_rsp_valid,
  input  logic         d2h_rsp_ready,
  output logic [4:0]   d2h_rsp_opcode,
  output logic [11:0]  d2h_rsp_uqid,

  output logic         d2h_data_valid,
  input  logic         d2h_data_ready,
  output logic [11:0]  d2h_data_uqid,
  output logic         d2h_data_bogus,
  output logic         d2h_data_poison,
  output logic [511:0] d2h_data_payload,

  output logic         bisnp_valid,
  input  logic         bisnp_ready,
  output logic [3:0]   bisnp_opcode,
  output logic [11:0]  bisnp_bitag,
  output logic [51:6]  bisnp_addr,

  input  logic         h2d_req_valid,
  output logic         h2d_req_ready,
  input  logic [2:0]   h2d_req_opcode,
  input  logic [11:0]  h2d_req_uqid,
  input  logic [51:6]  h2d_req_addr,

  input  logic         h2d_rsp_valid,
  output logic         h2d_rsp_ready,
  input  logic [3:0]   h2d_rsp_opcode,
  input  logic [11:0]  h2d_rsp_rspdata,
  input  logic [1:0]   h2d_rsp_rsppre,
  input  logic [11:0]  h2d_rsp_cqid,

  input  logic         h2d_data_valid,
  output logic         h2d_data_ready,
  input  logic [11:0]  h2d_data_cqid,
  input  logic         h2d_data_goerr,
  input  logic         h2d_data_poison,
  input  logic [511:0] h2d_data_payload,

  input  logic         birsp_valid,
  output logic         birsp_ready,
  input  logic [3:0]   birsp_opcode,
  input  logic [11:0]  birsp_bitag
);

  // channel numbers, in the order of the message counters
  localparam int CH_D2H_REQ = 0;
  localparam int CH_D2H_RSP = 1;
  localparam int CH_D2H_DATA = 2;
  localparam int CH_BISNP = 3;
  localparam int CH_H2D_REQ = 4;
  localparam int CH_H2D_RSP = 5;
  localparam int CH_H2D_DATA = 6;
  localparam int CH_BIRSP = 7;

  // expectation classes of a line
  localparam int LINE_EXACT = 0;
  localparam int LINE_CLEAN = 1;
  localparam int LINE_AGENT = 2;
  localparam int LINE_UNMAPPED = 3;

  // inbound beats
  typedef struct {
    logic [4:0]  opcode;
    logic [11:0] cqid;
    line_t       addr;
  } req_beat_t;

  typedef struct {
    logic [4:0]  opcode;
    logic [11:0] uqid;
    longint      not_before;
  } rsp_beat_t;

  typedef struct {
    logic [11:0]  uqid;
    logic         bogus;
    logic         poison;
    logic [511:0] payload;
    longint       not_before;
  } data_beat_t;

  typedef struct {
    logic [3:0]  opcode;
    logic [11:0] bitag;
    line_t       addr;
  } bisnp_beat_t;

  // request waiting for its line or a CQID
  typedef struct {
    logic [4:0] opcode;
    line_t      addr;
    bit         overlap;
    int         inject;
    int         seq;
  } pending_issue_t;

  // outstanding device request
  typedef struct {
    bit           busy;
    int           seq;
    logic [4:0]   opcode;
    line_t        addr;
    int           kind;
    dev_outcome_t wanted;
    bit           go_seen;
    bit           data_seen;
    bit           pull_sent;
    bit           inject_poison;
    bit           inject_bogus;
    bit           inject_clean;
    bit           inject_payload;
    longint       taken_edge;
  } req_rec_t;

  // device cache line
  typedef struct {
    logic [1:0] state;
    bit         dirty;
    logic [1:0] host_view;
    int         version;
    int         outstanding;
    bit         evicting;
    bit         evict_dirty;
  } dev_line_t;

  // outstanding BISnp
  typedef struct {
    bit         busy;
    line_t      addr;
    logic [3:0] opcode;
    int         wanted;
  } bisnp_rec_t;

  // snoop or pull in the device's hands, with the edge that took it
  typedef struct {
    bit     busy;
    line_t  addr;
    int     parts;
    longint opened;
  } uqid_rec_t;

  // one message in the trace ring
  typedef struct {
    longint     edge_number;
    int         channel;
    logic [4:0] opcode;
    logic [11:0] id;
    logic [11:0] extra;
    line_t      addr;
  } trace_t;

  // time and pass state
  longint edge_count;
  bit     active;
  int     failures;
  int     fail_limit;

  // knobs
  int ready_pct [4];
  bit ready_low [4];
  int idle_pct [4];
  int snoop_delay_min;
  int snoop_delay_max;
  int pull_delay;
  bit data_first;
  bit random_answers;
  bit hold_snoops;
  bit hold_pulls;
  bit auto_pull;
  logic [4:0] answer_override;
  bit answer_override_valid;

  // region mirror for expectations
  bit    region_on [REGIONS];
  line_t region_base [REGIONS];
  line_t region_mask [REGIONS];
  line_t clean_base [2];
  line_t clean_mask [2];
  bit    clean_on [2];
  bit    force_clean;
  line_t agent_base [2];
  line_t agent_mask [2];
  bit    agent_on [2];

  // bookkeeping
  hce_dir_model model;
  pending_issue_t issue_q [$];
  req_beat_t   req_q [$];
  rsp_beat_t   rsp_q [$];
  data_beat_t  data_q [$];
  bisnp_beat_t bisnp_q [$];
  req_rec_t    reqs [4096];
  bisnp_rec_t  bisnps [4096];
  uqid_rec_t   uqids [4096];
  dev_line_t   dlines [line_t];
  line_t       expected_snoops [$];
  logic [2:0]  expected_snoop_ops [$];
  int          req_outstanding;
  int          bisnp_outstanding;
  int          next_cqid;
  int          next_bitag;
  int          issue_seq;
  longint      xfers [8];
  longint      go_edge_of [int];
  longint      taken_edge_of [int];
  longint      snoop_edge [$];
  longint      go_edge_log [$];
  int          pulls_seen;
  int          last_pull_uqid;
  int          snoops_seen;
  bit          record_edges;
  bit          log_snoops;
  logic [4:0]  last_answer [line_t];
  logic [3:0]  last_birsp;
  int          last_bitag;
  int          birsp_log [$];
  bit          log_birsp;
  longint      done_log [$];
  bit          record_done;
  longint      last_data_edge;
  longint      last_rsp_edge;
  int          uqids_open;
  bit          report_pending;
  int          report_limit;
  string       report_what;
  trace_t      trace [64];
  int          trace_next;
  longint unsigned rng;

  // current inbound beats and stall tracking of outbound channels
  bit          req_cur;
  req_beat_t   req_beat;
  bit          rsp_cur;
  rsp_beat_t   rsp_beat;
  bit          data_cur;
  data_beat_t  data_beat;
  bit          bisnp_cur;
  bisnp_beat_t bisnp_beat;
  bit          stalled [4];
  logic [511:0] stall_msg [4];

  function automatic int unsigned random32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[31:0];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int pct);
    return random_below(100) < pct;
  endfunction

  function automatic void seed(int value);
    rng = 64'h2545F4914F6CDD1D ^ (64'(value) << 17) ^ 64'(value);
    if (rng == 0) rng = 1;
  endfunction

  // failures and the trace of recent messages
  function automatic void note(int channel, logic [4:0] opcode, logic [11:0] id, logic [11:0] extra, line_t addr);
    trace[trace_next].edge_number = edge_count + 1;
    trace[trace_next].channel = channel;
    trace[trace_next].opcode = opcode;
    trace[trace_next].id = id;
    trace[trace_next].extra = extra;
    trace[trace_next].addr = addr;
    trace_next = (trace_next + 1) % 64;
  endfunction

  function automatic string channel_name(int channel);
    case (channel)
      CH_D2H_REQ: return "d2h_req ";
      CH_D2H_RSP: return "d2h_rsp ";
      CH_D2H_DATA: return "d2h_data";
      CH_BISNP: return "bisnp   ";
      CH_H2D_REQ: return "h2d_req ";
      CH_H2D_RSP: return "h2d_rsp ";
      CH_H2D_DATA: return "h2d_data";
      default: return "birsp   ";
    endcase
  endfunction

  function automatic void dump_trace(line_t addr, bit use_addr);
    $display("  recent messages%s (edge, channel, opcode, id, extra, line):",
             use_addr ? $sformatf(" for line %012h", addr) : "");
    for (int i = 0; i < 64; i++) begin
      int index;
      index = (trace_next + i) % 64;
      if (trace[index].edge_number != 0 && (!use_addr || trace[index].addr == addr)) begin
        $display("    %0d %s %02h %03h %03h %012h", trace[index].edge_number, channel_name(trace[index].channel),
                 trace[index].opcode, trace[index].id, trace[index].extra, trace[index].addr);
      end
    end
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= fail_limit) begin
      $display("BENCH FAIL at edge %0d: %s", edge_count + 1, text);
    end
  endfunction

  function automatic void fail_line(string text, line_t addr);
    fail(text);
    if (failures <= 5) dump_trace(addr, 1);
  endfunction

  // set-up and core reset
  function automatic void core_reset();
    issue_q.delete();
    req_q.delete();
    rsp_q.delete();
    data_q.delete();
    bisnp_q.delete();
    dlines.delete();
    expected_snoops.delete();
    expected_snoop_ops.delete();
    last_answer.delete();
    go_edge_of.delete();
    taken_edge_of.delete();
    for (int i = 0; i < 4096; i++) begin
      reqs[i].busy = 0;
      bisnps[i].busy = 0;
      uqids[i].busy = 0;
    end
    uqids_open = 0;
    req_outstanding = 0;
    bisnp_outstanding = 0;
    req_cur = 0;
    rsp_cur = 0;
    data_cur = 0;
    bisnp_cur = 0;
    for (int c = 0; c < 4; c++) stalled[c] = 0;
    for (int r = 0; r < REGIONS; r++) region_on[r] = 0;
    for (int c = 0; c < 8; c++) xfers[c] = 0;
    model.clear();
    d2h_req_valid = 0;
    d2h_rsp_valid = 0;
    d2h_data_valid = 0;
    bisnp_valid = 0;
  endfunction

  initial begin
    edge_count = 0;
    active = 0;
    failures = 0;
    fail_limit = 40;
    for (int c = 0; c < 4; c++) begin
      ready_pct[c] = 100;
      ready_low[c] = 0;
      idle_pct[c] = 0;
    end
    snoop_delay_min = 0;
    snoop_delay_max = 0;
    pull_delay = 0;
    data_first = 0;
    random_answers = 0;
    hold_snoops = 0;
    hold_pulls = 0;
    auto_pull = 1;
    answer_override = '0;
    answer_override_valid = 0;
    for (int w = 0; w < 2; w++) begin
      clean_on[w] = 0;
      clean_base[w] = '0;
      clean_mask[w] = '0;
    end
    force_clean = 0;
    report_pending = 0;
    report_limit = 0;
    record_done = 0;
    last_data_edge = 0;
    last_rsp_edge = 0;
    last_birsp = '0;
    last_bitag = 0;
    log_birsp = 0;
    uqids_open = 0;
    for (int a = 0; a < 2; a++) begin
      agent_on[a] = 0;
      agent_base[a] = '0;
      agent_mask[a] = '0;
    end
    next_cqid = 0;
    next_bitag = 0;
    issue_seq = 0;
    pulls_seen = 0;
    last_pull_uqid = -1;
    snoops_seen = 0;
    record_edges = 0;
    log_snoops = 0;
    trace_next = 0;
    for (int i = 0; i < 64; i++) trace[i].edge_number = 0;
    seed(1);
    model = new();
    core_reset();
    d2h_req_opcode = '0;
    d2h_req_cqid = '0;
    d2h_req_nt = 0;
    d2h_req_addr = '0;
    d2h_rsp_opcode = '0;
    d2h_rsp_uqid = '0;
    d2h_data_uqid = '0;
    d2h_data_bogus = 0;
    d2h_data_poison = 0;
    d2h_data_payload = '0;
    bisnp_opcode = '0;
    bisnp_bitag = '0;
    bisnp_addr = '0;
    h2d_req_ready = 0;
    h2d_rsp_ready = 0;
    h2d_data_ready = 0;
    birsp_ready = 0;
  end

  always @(posedge clk) edge_count <= edge_count + 1;

  // address classes
  function automatic bit mapped(line_t addr);
    for (int r = 0; r < REGIONS; r++) begin
      if (region_on[r] && ((addr & region_mask[r]) == region_base[r])) return 1;
    end
    return 0;
  endfunction

  function automatic int line_kind(line_t addr);
    if (!mapped(addr)) return LINE_UNMAPPED;
    if (force_clean) return LINE_CLEAN;
    for (int w = 0; w < 2; w++) begin
      if (clean_on[w] && ((addr & clean_mask[w]) == clean_base[w])) return LINE_CLEAN;
    end
    for (int a = 0; a < 2; a++) begin
      if (agent_on[a] && ((addr & agent_mask[a]) == agent_base[a])) return LINE_AGENT;
    end
    return LINE_EXACT;
  endfunction

  function automatic dev_line_t line_of(line_t addr);
    dev_line_t fresh;
    if (dlines.exists(addr)) return dlines[addr];
    fresh.state = MESI_I;
    fresh.dirty = 0;
    fresh.host_view = MESI_I;
    fresh.version = 0;
    fresh.outstanding = 0;
    fresh.evicting = 0;
    fresh.evict_dirty = 0;
    return fresh;
  endfunction

  // Each read of dlines sits under its own if, because reading an absent
  // entry would create it.
  function automatic int line_outstanding(line_t addr);
    if (dlines.exists(addr)) return dlines[addr].outstanding;
    return 0;
  endfunction

  function automatic logic [1:0] line_state(line_t addr);
    if (dlines.exists(addr)) return dlines[addr].state;
    return MESI_I;
  endfunction

  function automatic bit line_dirty(line_t addr);
    if (dlines.exists(addr)) return dlines[addr].dirty;
    return 1'b0;
  endfunction

  // a clean-region or agent-region read: the state follows from the opcode
  function automatic dev_outcome_t clean_outcome(logic [4:0] opcode);
    dev_outcome_t out;
    out = '{default: 0};
    out.go = 1;
    out.go_opcode = H2D_GO;
    case (opcode)
      D2H_RDSHARED: begin
        out.go_state = GO_S;
        out.data = 1;
      end
      D2H_RDANY, D2H_RDOWN: begin
        out.go_state = GO_E;
        out.data = 1;
      end
      D2H_RDOWNNODATA: out.go_state = GO_E;
      D2H_RDCURR: begin
        out.go = 0;
        out.data = 1;
      end
      D2H_CLEANEVICT: out.go_opcode = H2D_GO_WRITEPULL_DROP;
      D2H_CLEANEVICTNODATA: out.go_state = GO_I;
      default: out.go_state = GO_ERR;
    endcase
    return out;
  endfunction

  // Issue one device request; it is sent once its line and a CQID are free.
  // The outcome is fixed then, so a caller that lets requests to one line
  // overlap must keep them to clean reads.
  function automatic int issue(logic [4:0] opcode, line_t addr, bit overlap = 0, int inject = 0);
    issue_q.push_back('{opcode: opcode, addr: addr, overlap: overlap, inject: inject, seq: issue_seq});
    issue_seq++;
    return issue_seq - 1;
  endfunction

  function automatic bit can_start(pending_issue_t item);
    return (item.overlap || line_outstanding(item.addr) == 0) && req_outstanding < 2048;
  endfunction

  function automatic void start_request(pending_issue_t item);
    dev_line_t line;
    int cqid;
    int kind;
    logic [4:0] opcode;
    line_t addr;
    opcode = item.opcode;
    addr = item.addr;
    line = line_of(addr);
    while (reqs[next_cqid].busy) next_cqid = (next_cqid + 1) % 4096;
    cqid = next_cqid;
    next_cqid = (next_cqid + 1) % 4096;

    kind = line_kind(addr);
    reqs[cqid].busy = 1;
    reqs[cqid].seq = item.seq;
    reqs[cqid].opcode = opcode;
    reqs[cqid].addr = addr;
    reqs[cqid].kind = kind;
    reqs[cqid].go_seen = 0;
    reqs[cqid].data_seen = 0;
    reqs[cqid].pull_sent = 0;
    reqs[cqid].inject_poison = item.inject == INJECT_POISON;
    reqs[cqid].inject_bogus = item.inject == INJECT_BOGUS;
    reqs[cqid].inject_clean = item.inject == INJECT_CLEAN;
    reqs[cqid].inject_payload = item.inject == INJECT_PAYLOAD;
    reqs[cqid].taken_edge = 0;
    case (kind)
      LINE_UNMAPPED: reqs[cqid].wanted = model.device_error(opcode);
      LINE_EXACT: begin
        reqs[cqid].wanted = model.device_request(opcode, addr);
        if (reqs[cqid].wanted.victim) begin
          expected_snoops.push_back(reqs[cqid].wanted.victim_addr);
          expected_snoop_ops.push_back(SNP_INV);
        end
        if (opcode == D2H_DIRTYEVICT && model.tracked(addr)) model.set_busy(addr, 1);
      end
      default: reqs[cqid].wanted = clean_outcome(opcode);
    endcase
    if (kind == LINE_EXACT && reqs[cqid].wanted.held) begin
      fail_line($sformatf("bench: the model holds %s %012h, which a directed test must not do", req_name(opcode), addr), addr);
    end

    // device side
    line.outstanding++;
    if (kind != LINE_UNMAPPED && (opcode == D2H_CLEANEVICT || opcode == D2H_DIRTYEVICT || opcode == D2H_CLEANEVICTNODATA)) begin
      line.evicting = 1;
      line.evict_dirty = (opcode == D2H_DIRTYEVICT) && line.state == MESI_E;
    end
    dlines[addr] = line;
    req_outstanding++;
    req_q.push_back('{opcode: opcode, cqid: 12'(cqid), addr: addr});
  endfunction

  // BISnp; wanted is the BIRsp opcode, or -1 for any legal one
  function automatic void issue_bisnp(logic [3:0] opcode, line_t addr, int wanted = -2);
    int bitag;
    while (bisnps[next_bitag].busy) next_bitag = (next_bitag + 1) % 4096;
    bitag = next_bitag;
    next_bitag = (next_bitag + 1) % 4096;
    bisnps[bitag].busy = 1;
    bisnps[bitag].addr = addr;
    bisnps[bitag].opcode = opcode;
    if (wanted == -2) begin
      case (line_kind(addr))
        LINE_EXACT: bisnps[bitag].wanted = int'(model.bisnp(opcode, addr));
        LINE_AGENT: bisnps[bitag].wanted = -1;
        default: bisnps[bitag].wanted = int'(BIRSP_I);
      endcase
    end else begin
      bisnps[bitag].wanted = wanted;
    end
    bisnp_outstanding++;
    last_bitag = bitag;
    bisnp_q.push_back('{opcode: opcode, bitag: 12'(bitag), addr: addr});
  endfunction

  // A held answer to one UQID: its response goes out from edge rsp_due with
  // a new opcode (0 keeps it), its data from edge data_due.
  function automatic void retime_answer(logic [11:0] uqid, logic [4:0] opcode, longint rsp_due, longint data_due);
    for (int i = 0; i < rsp_q.size(); i++) begin
      if (rsp_q[i].uqid == uqid) begin
        rsp_q[i].not_before = rsp_due;
        if (opcode != 0) rsp_q[i].opcode = opcode;
      end
    end
    for (int i = 0; i < data_q.size(); i++) begin
      if (data_q[i].uqid == uqid) data_q[i].not_before = data_due;
    end
  endfunction

  function automatic logic [4:0] held_answer(logic [11:0] uqid);
    for (int i = 0; i < rsp_q.size(); i++) begin
      if (rsp_q[i].uqid == uqid) return rsp_q[i].opcode;
    end
    return '0;
  endfunction

  // a second response to a UQID, after the first one
  function automatic void send_response_at(logic [4:0] opcode, logic [11:0] uqid, longint due);
    rsp_q.push_back('{opcode: opcode, uqid: uqid, not_before: due});
  endfunction

  // raw beats for error injection
  function automatic void send_response(logic [4:0] opcode, logic [11:0] uqid);
    rsp_q.push_back('{opcode: opcode, uqid: uqid, not_before: 0});
  endfunction

  function automatic void send_data(logic [11:0] uqid, logic bogus, logic poison, logic [511:0] payload);
    data_q.push_back('{uqid: uqid, bogus: bogus, poison: poison, payload: payload, not_before: 0});
  endfunction

  // a raw beat offered first for the edge due
  function automatic void send_data_at(logic [11:0] uqid, logic [511:0] payload, longint due);
    data_q.push_back('{uqid: uqid, bogus: 0, poison: 0, payload: payload, not_before: due});
  endfunction

  function automatic bit idle();
    return req_outstanding == 0 && bisnp_outstanding == 0 && issue_q.size() == 0 && req_q.size() == 0 &&
           expected_snoops.size() == 0 && rsp_q.size() == 0 &&
           data_q.size() == 0 && bisnp_q.size() == 0 && !req_cur && !rsp_cur && !data_cur && !bisnp_cur &&
           !uqids_busy();
  endfunction

  function automatic bit uqids_busy();
    return uqids_open != 0;
  endfunction

  // wait for the requests alone, while held snoop answers stay held
  task automatic wait_requests(int limit, string what);
    int waited;
    waited = 0;
    while ((req_outstanding != 0 || issue_q.size() != 0 || req_q.size() != 0 || req_cur || expected_snoops.size() != 0) &&
           waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("%s: %0d requests and %0d expected snoops still open after %0d cycles", what,
                                        req_outstanding, expected_snoops.size(), limit));
  endtask

  // Wait until nothing is open; the report, if any, is printed by the
  // cycle process so that this task stays small where it is inlined.
  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (!idle() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!idle()) begin
      report_limit = limit;
      report_what = what;
      report_pending = 1;
      @(negedge clk);
    end
  endtask

  function automatic void report_idle(int limit, string what);
    if (!idle()) begin
      fail($sformatf("%s: still busy after %0d cycles (%0d requests, %0d BISnp, %0d snoops expected, %0d UQIDs open, queues %0d %0d %0d %0d %0d)",
                     what, limit, req_outstanding, bisnp_outstanding, expected_snoops.size(), uqids_open, issue_q.size(),
                     req_q.size(), rsp_q.size(), data_q.size(), bisnp_q.size()));
      for (int i = 0; i < 4096; i++) begin
        if (reqs[i].busy) begin
          $display("  open: cqid %03h %s %012h go %0d data %0d", i, req_name(reqs[i].opcode), reqs[i].addr,
                   reqs[i].go_seen, reqs[i].data_seen);
          break;
        end
      end
      for (int i = 0; i < 4096; i++) begin
        if (bisnps[i].busy) begin
          $display("  open: bitag %03h BISnp %0h %012h", i, bisnps[i].opcode, bisnps[i].addr);
          break;
        end
      end
      dump_trace('0, 0);
    end
    if (expected_snoops.size() != 0) begin
      fail_line($sformatf("%s: %0d expected snoops never came, first for line %012h", what, expected_snoops.size(),
                          expected_snoops[0]), expected_snoops[0]);
      expected_snoops.delete();
      expected_snoop_ops.delete();
    end
  endfunction

  // request completion
  function automatic void finish_check(int cqid);
    dev_line_t line;
    if (!reqs[cqid].busy) return;
    if (reqs[cqid].wanted.go && !reqs[cqid].go_seen) return;
    if (reqs[cqid].wanted.data && !reqs[cqid].data_seen) return;
    if (reqs[cqid].wanted.go_opcode == H2D_GO_WRITEPULL && reqs[cqid].wanted.go && !reqs[cqid].pull_sent) return;
    line = line_of(reqs[cqid].addr);
    line.outstanding--;
    dlines[reqs[cqid].addr] = line;
    reqs[cqid].busy = 0;
    if (record_done) done_log.push_back(edge_count + 1);
    req_outstanding--;
  endfunction

  // snoop answer of the device
  function automatic logic [4:0] answer_of(logic [2:0] opcode, dev_line_t line, bit loose, output bit with_data);
    with_data = 0;
    if (line.state == MESI_I) return RSP_IHITI;
    if (line.state == MESI_E && (line.dirty || line.evict_dirty)) begin
      with_data = 1;
      return opcode == SNP_INV ? RSP_IFWDM : RSP_SFWDM;
    end
    if (loose && random_answers && chance(30)) return RSP_IHITI;
    return opcode == SNP_INV ? RSP_IHITSE : RSP_SHITSE;
  endfunction

  // H2D request: a snoop
  function automatic void on_snoop(logic [2:0] opcode, logic [11:0] uqid, line_t addr);
    dev_line_t line;
    logic [4:0] answer;
    bit with_data;
    int delay;
    int kind;
    bit found;
    longint due;

    snoops_seen++;
    if (log_snoops) begin
      snoop_edge.push_back(edge_count + 1);
    end
    kind = line_kind(addr);
    line = line_of(addr);
    if (opcode != SNP_DATA && opcode != SNP_INV) begin
      fail_line($sformatf("snoop opcode %0h on line %012h", opcode, addr), addr);
    end
    if (uqid >= ENTRIES) begin
      fail_line($sformatf("snoop UQID %03h is beyond the %0d entries", uqid, ENTRIES), addr);
    end
    if (uqids[uqid].busy) begin
      fail_line($sformatf("snoop UQID %03h for line %012h is still open for line %012h", uqid, addr, uqids[uqid].addr), addr);
    end

    // the host must think that the device holds the line
    if (line.host_view == MESI_I && !line.evicting) begin
      fail_line($sformatf("snoop %0h to line %012h, which the device does not hold", opcode, addr), addr);
    end
    if (opcode == SNP_DATA && line.host_view != MESI_E && !line.evicting) begin
      fail_line($sformatf("SnpData to line %012h held in %s", addr, state_name(line.host_view)), addr);
    end

    // exact lines: the model must have predicted the snoop
    if (kind == LINE_EXACT || kind == LINE_UNMAPPED) begin
      found = 0;
      for (int i = 0; i < expected_snoops.size(); i++) begin
        if (expected_snoops[i] == addr && expected_snoop_ops[i] == opcode) begin
          expected_snoops.delete(i);
          expected_snoop_ops.delete(i);
          found = 1;
          break;
        end
      end
      if (!found) fail_line($sformatf("unexpected snoop %0h to line %012h", opcode, addr), addr);
    end

    // answer
    answer = answer_of(opcode, line, kind != LINE_EXACT, with_data);
    if (answer_override_valid) begin
      answer = answer_override;
      answer_override_valid = 0;
      with_data = 0;
    end
    last_answer[addr] = answer;
    uqids[uqid].busy = 1;
    uqids_open++;
    uqids[uqid].addr = addr;
    uqids[uqid].parts = with_data ? 2 : 1;
    uqids[uqid].opened = edge_count + 1;
    delay = snoop_delay_min + random_below(snoop_delay_max - snoop_delay_min + 1);
    due = edge_count + 1 + delay;
    if (hold_snoops) due = 64'h7FFF_FFFF_FFFF;
    rsp_q.push_back('{opcode: answer, uqid: uqid, not_before: due});
    if (with_data) begin
      data_q.push_back('{uqid: uqid, bogus: 0, poison: 0, payload: line_payload(addr, 8'(line.version + 1)),
                         not_before: data_first ? due - 1 : due});
      line.version = (line.version + 1) & 255;
    end
    line.dirty = 0;
    line.evict_dirty = 0;
    if (answer == RSP_SFWDM || answer == RSP_SHITSE) begin
      line.state = MESI_S;
      line.host_view = MESI_S;
    end else begin
      line.state = MESI_I;
      line.host_view = MESI_I;
    end
    dlines[addr] = line;
  endfunction

  // release held snoop answers and pull data
  function automatic void release_snoops(int delay);
    hold_snoops = 0;
    hold_pulls = 0;
    for (int i = 0; i < rsp_q.size(); i++) begin
      if (rsp_q[i].not_before == 64'h7FFF_FFFF_FFFF) rsp_q[i].not_before = edge_count + 1 + delay;
    end
    for (int i = 0; i < data_q.size(); i++) begin
      if (data_q[i].not_before == 64'h7FFF_FFFF_FFFF) data_q[i].not_before = edge_count + 1 + delay;
    end
  endfunction

  // H2D response: a GO or a pull
  function automatic void on_go(logic [3:0] opcode, logic [11:0] rspdata, logic [1:0] rsppre, logic [11:0] cqid);
    dev_line_t line;
    line_t addr;
    logic [3:0] state;
    logic [511:0] payload;
    bit bogus;
    if (!reqs[cqid].busy) begin
      fail($sformatf("%s with CQID %03h, which has no open request", go_name(opcode, rspdata[3:0]), cqid));
      dump_trace('0, 0);
      return;
    end
    addr = reqs[cqid].addr;
    if (reqs[cqid].go_seen || !reqs[cqid].wanted.go) begin
      fail_line($sformatf("extra %s for %s %012h CQID %03h", go_name(opcode, rspdata[3:0]), req_name(reqs[cqid].opcode),
                          addr, cqid), addr);
      return;
    end
    reqs[cqid].go_seen = 1;
    if (record_edges) go_edge_of[reqs[cqid].seq] = edge_count + 1;
    state = rspdata[3:0];
    if (opcode != reqs[cqid].wanted.go_opcode ||
        (opcode == H2D_GO && state != reqs[cqid].wanted.go_state)) begin
      fail_line($sformatf("%s %012h CQID %03h got %s, expected %s", req_name(reqs[cqid].opcode), addr, cqid,
                          go_name(opcode, state), go_name(reqs[cqid].wanted.go_opcode, reqs[cqid].wanted.go_state)), addr);
    end
    if (rsppre != 0) fail_line($sformatf("RspPre %0d on CQID %03h", rsppre, cqid), addr);

    line = line_of(addr);
    case (opcode)
      H2D_GO: begin
        case (state)
          GO_S: begin
            line.state = MESI_S;
            line.host_view = MESI_S;
            line.version = reqs[cqid].wanted.data_version;
            line.dirty = 0;
          end
          GO_E: begin
            line.state = MESI_E;
            line.host_view = MESI_E;
            line.version = reqs[cqid].wanted.data_version;
            line.dirty = reqs[cqid].opcode == D2H_RDOWNNODATA;
          end
          GO_I: begin
            line.state = MESI_I;
            line.host_view = MESI_I;
            line.evicting = 0;
            line.dirty = 0;
          end
          default: ;
        endcase
      end
      H2D_GO_WRITEPULL_DROP: begin
        line.state = MESI_I;
        line.host_view = MESI_I;
        line.evicting = 0;
        line.dirty = 0;
      end
      H2D_GO_WRITEPULL: begin
        pulls_seen++;
        last_pull_uqid = int'(rspdata);
        if (rspdata >= ENTRIES) fail_line($sformatf("pull UQID %03h is beyond the %0d entries", rspdata, ENTRIES), addr);
        if (uqids[rspdata].busy) begin
          fail_line($sformatf("pull UQID %03h for line %012h is still open for line %012h", rspdata, addr,
                              uqids[rspdata].addr), addr);
        end
        bogus = !line.evict_dirty;
        if (reqs[cqid].kind == LINE_EXACT && bogus != reqs[cqid].wanted.pull_bogus) begin
          fail_line($sformatf("bench: device and model disagree on bogus for DirtyEvict %012h", addr), addr);
        end
        payload = bogus ? {16{32'hB0605B06}} : line_payload(addr, 8'(line.version + 1));
        if (reqs[cqid].inject_payload) payload[17] = ~payload[17];
        if (reqs[cqid].inject_bogus) bogus = 1;
        if (reqs[cqid].inject_clean) bogus = 0;
        if (!bogus || reqs[cqid].inject_bogus) line.version = (line.version + 1) & 255;
        uqids[rspdata].busy = 1;
        uqids_open++;
        uqids[rspdata].addr = addr;
        uqids[rspdata].parts = 1;
        uqids[rspdata].opened = edge_count + 1;
        if (auto_pull) begin
          data_q.push_back('{uqid: rspdata, bogus: bogus, poison: reqs[cqid].inject_poison, payload: payload,
                             not_before: hold_pulls ? 64'h7FFF_FFFF_FFFF : edge_count + 1 + pull_delay});
        end
        reqs[cqid].pull_sent = 1;
        line.state = MESI_I;
        line.host_view = MESI_I;
        line.evicting = 0;
        line.evict_dirty = 0;
        line.dirty = 0;
      end
      default: ;
    endcase
    dlines[addr] = line;
    finish_check(cqid);
  endfunction

  // H2D data
  function automatic void on_data(logic [11:0] cqid, logic goerr, logic poison, logic [511:0] payload);
    line_t addr;
    logic [511:0] expected;
    if (!reqs[cqid].busy) begin
      fail($sformatf("H2D data with CQID %03h, which has no open request", cqid));
      dump_trace('0, 0);
      return;
    end
    addr = reqs[cqid].addr;
    if (reqs[cqid].data_seen || !reqs[cqid].wanted.data) begin
      fail_line($sformatf("extra H2D data for %s %012h CQID %03h", req_name(reqs[cqid].opcode), addr, cqid), addr);
      return;
    end
    reqs[cqid].data_seen = 1;
    expected = reqs[cqid].wanted.goerr ? '0 : line_payload(addr, 8'(reqs[cqid].wanted.data_version));
    if (goerr != reqs[cqid].wanted.goerr) begin
      fail_line($sformatf("%s %012h CQID %03h data GO-Err %0d, expected %0d", req_name(reqs[cqid].opcode), addr, cqid,
                          goerr, reqs[cqid].wanted.goerr), addr);
    end
    if (poison) fail_line($sformatf("poisoned H2D data on CQID %03h", cqid), addr);
    if (payload !== expected) begin
      int found;
      found = -1;
      for (int v = 0; v < 256; v++) begin
        if (payload == line_payload(addr, 8'(v))) found = v;
      end
      fail_line($sformatf("%s %012h CQID %03h payload is %s, expected version %0d", req_name(reqs[cqid].opcode), addr,
                          cqid, found >= 0 ? $sformatf("version %0d", found) : "no version of the line",
                          reqs[cqid].wanted.data_version), addr);
    end
    finish_check(cqid);
  endfunction

  function automatic void on_birsp(logic [3:0] opcode, logic [11:0] bitag);
    if (!bisnps[bitag].busy) begin
      fail($sformatf("BIRsp %0h with BITag %03h, which has no open BISnp", opcode, bitag));
      dump_trace('0, 0);
      return;
    end
    if (opcode != BIRSP_I && opcode != BIRSP_S && opcode != BIRSP_E) begin
      fail_line($sformatf("BIRsp opcode %0h for BITag %03h", opcode, bitag), bisnps[bitag].addr);
    end else if (bisnps[bitag].wanted >= 0 && int'(opcode) != bisnps[bitag].wanted) begin
      fail_line($sformatf("BISnp %0h %012h BITag %03h got BIRsp %0h, expected %0h", bisnps[bitag].opcode,
                          bisnps[bitag].addr, bitag, opcode, bisnps[bitag].wanted), bisnps[bitag].addr);
    end
    last_birsp = opcode;
    if (log_birsp) birsp_log.push_back(int'(bitag));
    if (record_done) done_log.push_back(edge_count + 1);
    bisnps[bitag].busy = 0;
    bisnp_outstanding--;
  endfunction

  function automatic void part_sent(logic [11:0] uqid);
    if (!uqids[uqid].busy) return;
    uqids[uqid].parts--;
    if (uqids[uqid].parts <= 0) begin
      uqids[uqid].busy = 0;
      uqids_open--;
      if (line_kind(uqids[uqid].addr) == LINE_EXACT) model.set_busy(uqids[uqid].addr, 0);
    end
  endfunction

  function automatic bit pick_ready(int channel);
    if (ready_low[channel]) return 0;
    if (ready_pct[channel] >= 100) return 1;
    return chance(ready_pct[channel]);
  endfunction

  // One negedge a cycle: outputs of the block are stable, and the beats and
  // readies driven now are what the block samples at the next edge.
  always @(negedge clk) begin
    longint upcoming;
    logic [511:0] message;
    upcoming = edge_count + 1;

    // report of a wait for idle
    if (report_pending) begin
      report_idle(report_limit, report_what);
      report_pending = 0;
    end

    // requests whose line and CQID are free
    while (issue_q.size() != 0 && can_start(issue_q[0])) start_request(issue_q.pop_front());

    // D2H request
    if (!req_cur && req_q.size() != 0 && !chance(idle_pct[0])) begin
      req_beat = req_q.pop_front();
      req_cur = 1;
    end
    d2h_req_valid = req_cur;
    d2h_req_opcode = req_beat.opcode;
    d2h_req_cqid = req_beat.cqid;
    d2h_req_addr = req_beat.addr;
    d2h_req_nt = 0;
    if (req_cur && d2h_req_ready === 1'b1) begin
      xfers[CH_D2H_REQ]++;
      reqs[req_beat.cqid].taken_edge = upcoming;
      if (record_edges) taken_edge_of[reqs[req_beat.cqid].seq] = upcoming;
      note(CH_D2H_REQ, req_beat.opcode, req_beat.cqid, 0, req_beat.addr);
      req_cur = 0;
    end

    // D2H response: the first one that is due, so a held answer blocks no other
    if (!rsp_cur && rsp_q.size() != 0 && !chance(idle_pct[1])) begin
      for (int i = 0; i < rsp_q.size(); i++) begin
        if (rsp_q[i].not_before <= upcoming) begin
          rsp_beat = rsp_q[i];
          rsp_q.delete(i);
          rsp_cur = 1;
          break;
        end
      end
    end
    d2h_rsp_valid = rsp_cur;
    d2h_rsp_opcode = rsp_beat.opcode;
    d2h_rsp_uqid = rsp_beat.uqid;
    if (rsp_cur && d2h_rsp_ready === 1'b1) begin
      xfers[CH_D2H_RSP]++;
      last_rsp_edge = upcoming;
      note(CH_D2H_RSP, rsp_beat.opcode, rsp_beat.uqid, 0, uqids[rsp_beat.uqid].addr);
      part_sent(rsp_beat.uqid);
      rsp_cur = 0;
    end

    // D2H data
    if (!data_cur && data_q.size() != 0 && !chance(idle_pct[2])) begin
      for (int i = 0; i < data_q.size(); i++) begin
        if (data_q[i].not_before <= upcoming) begin
          data_beat = data_q[i];
          data_q.delete(i);
          data_cur = 1;
          break;
        end
      end
    end
    d2h_data_valid = data_cur;
    d2h_data_uqid = data_beat.uqid;
    d2h_data_bogus = data_beat.bogus;
    d2h_data_poison = data_beat.poison;
    d2h_data_payload = data_beat.payload;
    if (data_cur && d2h_data_ready === 1'b1) begin
      xfers[CH_D2H_DATA]++;
      last_data_edge = upcoming;
      note(CH_D2H_DATA, {3'b0, data_beat.bogus, data_beat.poison}, data_beat.uqid, 0, uqids[data_beat.uqid].addr);
      part_sent(data_beat.uqid);
      data_cur = 0;
    end

    // BISnp
    if (!bisnp_cur && bisnp_q.size() != 0 && !chance(idle_pct[3])) begin
      bisnp_beat = bisnp_q.pop_front();
      bisnp_cur = 1;
    end
    bisnp_valid = bisnp_cur;
    bisnp_opcode = bisnp_beat.opcode;
    bisnp_bitag = bisnp_beat.bitag;
    bisnp_addr = bisnp_beat.addr;
    if (bisnp_cur && bisnp_ready === 1'b1) begin
      xfers[CH_BISNP]++;
      note(CH_BISNP, {1'b0, bisnp_beat.opcode}, bisnp_beat.bitag, 0, bisnp_beat.addr);
      bisnp_cur = 0;
    end

    // outbound readies
    h2d_req_ready = pick_ready(0);
    h2d_rsp_ready = pick_ready(1);
    h2d_data_ready = pick_ready(2);
    birsp_ready = pick_ready(3);

    if (active) begin
      // valid must be known, and a stalled message must stay as it was
      if ($isunknown({h2d_req_valid, h2d_rsp_valid, h2d_data_valid, birsp_valid})) begin
        fail("an H2D or BIRsp valid is unknown");
      end
      message = {h2d_req_opcode, h2d_req_uqid, h2d_req_addr};
      if (stalled[0] && (!h2d_req_valid || message !== stall_msg[0])) fail("h2d_req changed while stalled");
      stalled[0] = h2d_req_valid && !h2d_req_ready;
      stall_msg[0] = message;
      message = {h2d_rsp_opcode, h2d_rsp_rspdata, h2d_rsp_rsppre, h2d_rsp_cqid};
      if (stalled[1] && (!h2d_rsp_valid || message !== stall_msg[1])) fail("h2d_rsp changed while stalled");
      stalled[1] = h2d_rsp_valid && !h2d_rsp_ready;
      stall_msg[1] = message;
      message = h2d_data_payload ^ {h2d_data_cqid, h2d_data_goerr, h2d_data_poison};
      if (stalled[2] && (!h2d_data_valid || message !== stall_msg[2])) fail("h2d_data changed while stalled");
      stalled[2] = h2d_data_valid && !h2d_data_ready;
      stall_msg[2] = message;
      message = {birsp_opcode, birsp_bitag};
      if (stalled[3] && (!birsp_valid || message !== stall_msg[3])) fail("birsp changed while stalled");
      stalled[3] = birsp_valid && !birsp_ready;
      stall_msg[3] = message;

      // taken messages
      if (h2d_rsp_valid && h2d_rsp_ready) begin
        xfers[CH_H2D_RSP]++;
        note(CH_H2D_RSP, {1'b0, h2d_rsp_opcode}, h2d_rsp_cqid, h2d_rsp_rspdata,
             reqs[h2d_rsp_cqid].busy ? reqs[h2d_rsp_cqid].addr : '0);
        if (log_snoops) go_edge_log.push_back(upcoming);
        on_go(h2d_rsp_opcode, h2d_rsp_rspdata, h2d_rsp_rsppre, h2d_rsp_cqid);
      end
      if (h2d_req_valid && h2d_req_ready) begin
        xfers[CH_H2D_REQ]++;
        note(CH_H2D_REQ, {2'b0, h2d_req_opcode}, h2d_req_uqid, 0, h2d_req_addr);
        on_snoop(h2d_req_opcode, h2d_req_uqid, h2d_req_addr);
      end
      if (h2d_data_valid && h2d_data_ready) begin
        xfers[CH_H2D_DATA]++;
        note(CH_H2D_DATA, {3'b0, h2d_data_goerr, h2d_data_poison}, h2d_data_cqid, 0,
             reqs[h2d_data_cqid].busy ? reqs[h2d_data_cqid].addr : '0);
        on_data(h2d_data_cqid, h2d_data_goerr, h2d_data_poison, h2d_data_payload);
      end
      if (birsp_valid && birsp_ready) begin
        xfers[CH_BIRSP]++;
        note(CH_BIRSP, {1'b0, birsp_opcode}, birsp_bitag, 0, bisnps[birsp_bitag].addr);
        on_birsp(birsp_opcode, birsp_bitag);
      end
    end else begin
      for (int c = 0; c < 4; c++) stalled[c] = 0;
    end
  end

endmodule

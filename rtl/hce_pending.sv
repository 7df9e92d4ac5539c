// Pending-line table: one entry per device exchange in flight, indexed by UQID
//
// S4 allocates an entry for a snoop, a victim snoop or a write pull. The entry
// collects the device's response and data. A victim or bogus pull entry then
// frees itself; a snoop or pull entry has its final way entry built and moved
// into the write-back register of its bank, which frees the entry, and S4
// gives that register the write slot of the next transaction that writes
// nothing. One compare at S3 tells victim choice which ways of the set are
// busy and, registered, tells S4 whether the line is held.
module hce_pending
  import hce_pkg::*;
#(
  parameter int PENDING_ENTRIES = 32
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  output logic                        gclk,
  input  logic [15:0]                 timeout_limit,
  input  logic                        replay_active,
  input  logic                        phase,

  // pipeline compare
  input  logic                        s3_valid,
  input  logic [ADDR_W-1:0]           s3_addr,
  output logic [WAYS-1:0]             s3_busy_ways,
  input  logic                        s4_valid,
  input  logic [ADDR_W-1:0]           s4_addr,
  output logic                        match_hit,
  output logic                        match_wait,
  output logic [ENTRY_W-1:0]          match_entry,

  // allocation at S4
  output logic                        free_valid,
  output logic [ENTRY_W-1:0]          free_index,
  input  logic                        alloc_valid,
  input  logic [1:0]                  alloc_kind,
  input  logic [ADDR_W-1:0]           alloc_addr,
  input  logic [VER_W-1:0]            alloc_version,
  input  logic [1:0]                  alloc_way,
  input  logic                        alloc_snoop_inv,
  input  logic                        alloc_device_e,
  input  logic [1:0]                  alloc_agent,
  input  logic [1:0]                  alloc_agent_op,
  output logic [PENDING_ENTRIES-1:0]  entry_freed,

  // final write offered to S4, for the bank that S4 holds this cycle
  output logic                        writeback_valid,
  output logic                        writeback_bank,
  output logic [SET_W-1:0]            writeback_set,
  output logic [1:0]                  writeback_way,
  output way_entry_t                  writeback_value,
  input  logic                        writeback_take,
  output logic [1:0]                  slot_request,

  // device responses and data
  input  logic                        rsp_valid,
  input  logic [4:0]                  rsp_opcode,
  input  logic [ID_W-1:0]             rsp_uqid,
  input  logic [ID_W-1:0]             lookup_uqid,
  output logic                        lookup_valid,
  output logic [ADDR_W-1:0]           lookup_addr,
  output logic [VER_W-1:0]            lookup_version,
  output logic                        lookup_bogus,
  input  logic                        data_valid,
  input  logic [ID_W-1:0]             data_uqid,
  input  logic                        data_bogus,
  input  logic                        data_poison,
  input  logic                        data_mismatch,
  input  logic                        data_waited,

  // statistics
  output logic                        pending_event_valid,
  output event_t                      pending_event,
  output logic [1:0]                  pending_event_lost,
  output logic                        latency_valid,
  output logic [15:0]                 latency_cycles
);

  localparam int N = PENDING_ENTRIES;
  localparam int INDEX_W = $clog2(N);
  localparam logic [1:0] KIND_SNOOP = 2'd0;
  localparam logic [1:0] KIND_VICTIM = 2'd1;
  localparam logic [1:0] KIND_PULL = 2'd2;
  localparam logic [1:0] KIND_BOGUS = 2'd3;

  // A final write passed over this many times in a row asks the arbiter for
  // an empty slot of its bank.
  localparam int REFUSAL_LIMIT = 8;

  // branch clock
  logic [N-1:0] valid;
  logic         clock_enable;

  logic         last_alloc_valid;
  logic         event_valid_q;
  logic         latency_pending;
  logic         build_valid;
  logic [1:0]   wb_valid;

  assign clock_enable = rst | (|valid) | s3_valid | s4_valid | rsp_valid | data_valid
                      | replay_active | latency_valid | last_alloc_valid | event_valid_q | latency_pending
                      | build_valid | (|wb_valid) | (|slot_request);

  hce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // entry fields
  logic [N-1:0][1:0]        kind;
  logic [N-1:0][ADDR_W-1:0] addr;
  logic [N-1:0][VER_W-1:0]  data_version;
  logic [N-1:0][1:0]        way;
  logic [N-1:0]             snoop_inv;
  logic [N-1:0]             device_e;
  logic [N-1:0][1:0]        agent;
  logic [N-1:0][1:0]        agent_op;
  logic [N-1:0]             has_rsp;
  logic [N-1:0][1:0]        device_after;
  logic [N-1:0]             forward;
  logic [N-1:0]             has_data;
  logic [N-1:0]             timed_out;
  logic [N-1:0][15:0]       stamp;
  logic [N-1:0]             age_half;
  logic [N-1:0]             age_full;
  logic [15:0]              now;
  logic [N-1:0]             final_kind;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      final_kind[e] = kind[e] == KIND_SNOOP || kind[e] == KIND_PULL;
    end
  end

  // Table reads go through binary mux trees built here, because an indexed
  // part-select of the packed table synthesizes into a wide shifter.
  localparam int RECORD_W = ADDR_W + VER_W + 11;
  localparam int AGE_W = 18;

  logic [N-1:0][RECORD_W-1:0] record;
  logic [N-1:0][RECORD_W-1:0] stamp_record;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      record[e] = {addr[e], data_version[e], way[e], kind[e], agent[e], agent_op[e], forward[e], device_after[e]};
      stamp_record[e] = RECORD_W'({age_full[e], age_half[e], stamp[e]});
    end
  end

  function automatic logic [RECORD_W-1:0] select(input logic [N-1:0][RECORD_W-1:0] table_in,
                                                 input logic [INDEX_W-1:0] index);
    logic [(1 << INDEX_W)-1:0][RECORD_W-1:0] level;
    level = '0;
    for (int e = 0; e < N; e++) begin
      level[e] = table_in[e];
    end
    for (int l = 0; l < INDEX_W; l++) begin
      for (int e = 0; e < ((1 << INDEX_W) >> (l + 1)); e++) begin
        level[e] = index[l] ? level[2 * e + 1] : level[2 * e];
      end
    end
    return level[0];
  endfunction

  function automatic logic [ADDR_W-1:0] record_addr(input logic [RECORD_W-1:0] r);
    return r[RECORD_W-1:VER_W+11];
  endfunction

  function automatic logic [VER_W-1:0] record_version(input logic [RECORD_W-1:0] r);
    return r[VER_W+10:11];
  endfunction

  function automatic logic [1:0] record_way(input logic [RECORD_W-1:0] r);
    return r[10:9];
  endfunction

  function automatic logic [1:0] record_kind(input logic [RECORD_W-1:0] r);
    return r[8:7];
  endfunction

  // An entry's age in 16 bits, saturated at FFFFh. The count and the stamps
  // wrap every 2^16 cycles, so the timeout scan marks an entry once it sees
  // the age's top bit set (age_half), and again once it sees that bit clear
  // after that (age_full): the age has then passed 2^16. The scan reaches
  // every entry many times in each half of the count's range, so neither mark
  // is missed. The age is taken as a count minus one, since the count has
  // moved on by one since the stamp was read.
  function automatic logic [15:0] saturated_age(input logic [15:0] count,
                                                input logic [AGE_W-1:0] stamp_age);
    logic [15:0] age;
    age = count + ~stamp_age[15:0];
    if (stamp_age[17] || (stamp_age[16] && !age[15])) begin
      age = 16'hFFFF;
    end
    return age;
  endfunction

  // completion
  logic [N-1:0] complete;
  logic [N-1:0] self_free;
  logic [N-1:0] waits_data;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      if (kind[e] == KIND_SNOOP || kind[e] == KIND_VICTIM) begin
        complete[e] = valid[e] & has_rsp[e] & (~forward[e] | has_data[e]);
        waits_data[e] = valid[e] & ~has_data[e] & (~has_rsp[e] | forward[e]);
      end else begin
        complete[e] = valid[e] & has_data[e];
        waits_data[e] = valid[e] & ~has_data[e];
      end
      self_free[e] = complete[e] & ~final_kind[e];
    end
  end

  // allocation registered at S4, written into the table in the next cycle
  logic [ADDR_W-1:0]  last_alloc_addr;
  logic [ENTRY_W-1:0] last_alloc_index;
  logic [1:0]         last_alloc_kind;
  logic [VER_W-1:0]   last_alloc_version;
  logic [1:0]         last_alloc_way;
  logic               last_alloc_snoop_inv;
  logic               last_alloc_device_e;
  logic [1:0]         last_alloc_agent;
  logic [1:0]         last_alloc_agent_op;
  logic [15:0]        last_alloc_stamp;
  logic [N-1:0]       last_alloc_hot;
  logic [INDEX_W-1:0] alloc_index;

  always_ff @(posedge gclk) begin
    if (rst) begin
      last_alloc_valid <= 1'b0;
    end else begin
      last_alloc_valid <= alloc_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (alloc_valid) begin
      last_alloc_addr <= alloc_addr;
      last_alloc_index <= free_index;
      last_alloc_kind <= alloc_kind;
      last_alloc_version <= alloc_version;
      last_alloc_way <= alloc_way;
      last_alloc_snoop_inv <= alloc_snoop_inv;
      last_alloc_device_e <= alloc_device_e;
      last_alloc_agent <= alloc_agent;
      last_alloc_agent_op <= alloc_agent_op;
      last_alloc_stamp <= now;
    end
  end

  assign alloc_index = last_alloc_index[INDEX_W-1:0];

  always_comb begin
    for (int e = 0; e < N; e++) begin
      last_alloc_hot[e] = last_alloc_valid & (alloc_index == INDEX_W'(e));
    end
  end

  // Free entry for the next cycle, chosen from the table as it stands. The
  // entry registered last cycle is not in the table yet, so it is masked here.
  logic [N-1:0]       first_mask;
  logic [N-1:0]       second_mask;
  logic               first_valid;
  logic [ENTRY_W-1:0] first_index;
  logic               second_valid;
  logic [ENTRY_W-1:0] second_index;

  always_comb begin
    first_mask = ~valid & ~last_alloc_hot;
    second_mask = first_mask;
    if (free_valid) begin
      second_mask[free_index[INDEX_W-1:0]] = 1'b0;
    end
    first_valid = 1'b0;
    first_index = '0;
    second_valid = 1'b0;
    second_index = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (first_mask[e]) begin
        first_valid = 1'b1;
        first_index = ENTRY_W'(e);
      end
      if (second_mask[e]) begin
        second_valid = 1'b1;
        second_index = ENTRY_W'(e);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      free_valid <= 1'b0;
      free_index <= '0;
    end else if (alloc_valid) begin
      free_valid <= second_valid;
      free_index <= second_index;
    end else begin
      free_valid <= first_valid;
      free_index <= first_index;
    end
  end

  // write-back registers, one per bank
  way_entry_t [1:0]            wb_value;
  logic [1:0][SET_W-1:0]       wb_set;
  logic [1:0][1:0]             wb_way;

  // S3 compare, registered for S4, with the registered allocation standing in
  // for its entry until the table holds it. The bank and set part of the
  // compare also gives the busy ways of the set, which victim choice needs in
  // the same cycle.
  logic [N-1:0] set_match;
  logic [N-1:0] line_match;
  logic [N-1:0] match_q;
  logic         s3_last_alloc_match;
  logic [1:0]   wb_set_match;
  logic [1:0]   wb_match_q;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      logic [ADDR_W-1:0] entry_addr;
      entry_addr = addr[e];
      set_match[e] = entry_addr[SET_W:0] == s3_addr[SET_W:0];
      line_match[e] = set_match[e] & (entry_addr[ADDR_W-1:SET_W+1] == s3_addr[ADDR_W-1:SET_W+1]);
    end
    for (int b = 0; b < 2; b++) begin
      wb_set_match[b] = wb_valid[b] & (s3_addr[0] == b[0]) & (wb_set[b] == s3_addr[SET_W:1]);
    end
  end

  assign s3_last_alloc_match = last_alloc_addr == s3_addr;

  always_ff @(posedge gclk) begin
    for (int e = 0; e < N; e++) begin
      match_q[e] <= s3_valid & ((valid[e] & line_match[e]) | (last_alloc_hot[e] & s3_last_alloc_match));
    end
    for (int b = 0; b < 2; b++) begin
      wb_match_q[b] <= s3_valid & wb_set_match[b] & (wb_value[b].tag == s3_addr[ADDR_W-1:SET_W+1]);
    end
  end

  // Busy ways: snoop and pull entries, the write-back registers, and the
  // allocation registered in this cycle, which the same-bank transaction two
  // cycles ahead made and the table does not hold yet.
  logic last_alloc_busy;

  assign last_alloc_busy = last_alloc_valid & (last_alloc_kind == KIND_SNOOP || last_alloc_kind == KIND_PULL)
                         & (last_alloc_addr[SET_W:0] == s3_addr[SET_W:0]);

  always_comb begin
    s3_busy_ways = '0;
    for (int e = 0; e < N; e++) begin
      for (int w = 0; w < WAYS; w++) begin
        s3_busy_ways[w] = s3_busy_ways[w] | (valid[e] & final_kind[e] & set_match[e] & (way[e] == 2'(w)));
      end
    end
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        s3_busy_ways[w] = s3_busy_ways[w] | (wb_set_match[b] & (wb_way[b] == 2'(w)));
      end
    end
    if (last_alloc_busy) begin
      s3_busy_ways[last_alloc_way] = 1'b1;
    end
  end

  // S4 hold decision. A match with an entry freed since S3 is dropped, unless
  // the entry was a snoop or pull, whose final write has just moved into a
  // write-back register that S3 did not see yet.
  logic [N-1:0] match_live;
  logic         match_moved;
  logic         last_alloc_match;

  assign match_live = match_q & valid;
  assign match_moved = |(match_q & ~valid & final_kind);
  assign last_alloc_match = last_alloc_valid & (last_alloc_addr == s4_addr);
  assign match_wait = s4_valid & ((|match_live) | last_alloc_match);
  assign match_hit = match_wait | (s4_valid & (match_moved | (|wb_match_q)));

  always_comb begin
    match_entry = last_alloc_index;
    for (int e = N - 1; e >= 0; e--) begin
      if (match_live[e]) begin
        match_entry = ENTRY_W'(e);
      end
    end
  end

  // response decode
  logic               rsp_in_range;
  logic [INDEX_W-1:0] rsp_index;
  logic               rsp_known;
  logic               rsp_expected;
  logic               rsp_accepted;
  logic               rsp_forward;
  logic [1:0]         rsp_device;
  logic               rsp_stale;
  logic               rsp_error;
  logic               rsp_data_error;

  assign rsp_in_range = rsp_uqid < ID_W'(N);
  assign rsp_index = INDEX_W'(rsp_uqid);
  assign rsp_known = rsp_in_range && valid[rsp_index];
  assign rsp_expected = rsp_known && (kind[rsp_index] == KIND_SNOOP || kind[rsp_index] == KIND_VICTIM)
                      && !has_rsp[rsp_index];

  always_comb begin
    rsp_accepted = 1'b0;
    rsp_forward = 1'b0;
    rsp_device = MESI_I;
    case (rsp_opcode)
      RSP_IHITI, RSP_IHITSE: begin
        rsp_accepted = 1'b1;
      end
      RSP_SHITSE: begin
        rsp_accepted = ~snoop_inv[rsp_index];
        rsp_device = MESI_S;
      end
      RSP_SFWDM: begin
        rsp_accepted = ~snoop_inv[rsp_index] & device_e[rsp_index];
        rsp_forward = 1'b1;
        rsp_device = MESI_S;
      end
      RSP_IFWDM: begin
        rsp_accepted = device_e[rsp_index];
        rsp_forward = 1'b1;
      end
      default: begin
      end
    endcase
    if (!rsp_accepted) begin
      rsp_forward = 1'b0;
      rsp_device = MESI_I;
    end
  end

  assign rsp_stale = rsp_valid & ~rsp_known;
  assign rsp_error = rsp_valid & rsp_known & (~rsp_expected | ~rsp_accepted);
  assign rsp_data_error = rsp_valid & rsp_expected & has_data[rsp_index] & ~rsp_forward;

  // data decode; the payload itself was checked in ingress
  logic               data_in_range;
  logic [INDEX_W-1:0] data_index;
  logic               data_known;
  logic               data_expected;
  logic               data_stale;
  logic [5:0]         data_code;
  logic               data_error;

  assign data_in_range = data_uqid < ID_W'(N);
  assign data_index = INDEX_W'(data_uqid);
  // A beat whose entry began to wait for data after the beat's lookup was
  // stale when it arrived, so it is neither checked nor taken.
  assign data_known = data_in_range && valid[data_index] && !(waits_data[data_index] && !data_waited);
  assign data_expected = data_known && waits_data[data_index];
  assign data_stale = data_valid & ~data_known;

  always_comb begin
    data_error = data_valid & data_known;
    data_code = EV_DATA_UNEXPECTED;
    if (!data_expected) begin
      data_code = EV_DATA_UNEXPECTED;
    end else if (data_poison) begin
      data_code = EV_POISON;
    end else if (kind[data_index] == KIND_BOGUS) begin
      data_error = data_valid & ~data_bogus;
      data_code = EV_BOGUS_MISSING;
    end else if (data_bogus) begin
      data_code = EV_BOGUS_UNEXPECTED;
    end else begin
      data_error = data_valid & data_mismatch;
      data_code = EV_PAYLOAD_MISMATCH;
    end
  end

  // Lookup for the payload check in ingress, registered here beside the table.
  // Ingress feeds the registered result straight into its payload generator.
  logic               lookup_in_range;
  logic [INDEX_W-1:0] lookup_index;
  logic [RECORD_W-1:0] lookup_record;

  assign lookup_in_range = lookup_uqid < ID_W'(N);
  assign lookup_index = INDEX_W'(lookup_uqid);
  assign lookup_record = select(record, lookup_index);

  always_ff @(posedge gclk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= lookup_in_range && waits_data[lookup_index];
    end
  end

  always_ff @(posedge gclk) begin
    lookup_addr <= record_addr(lookup_record);
    lookup_version <= record_version(lookup_record);
    lookup_bogus <= record_kind(lookup_record) == KIND_BOGUS;
  end

  // Timeout scan, one entry a cycle, in three steps: the stamp is read, the
  // age compared, and the event raised. An entry that is valid in two
  // consecutive cycles is the same allocation, so each step checks that the
  // entry is still valid to avoid timing out a new entry with an old stamp.
  // A completed entry has all that the device owes it and is not timed out,
  // though it may still wait for its write-back register.
  logic [INDEX_W-1:0] scan_index;
  logic [INDEX_W-1:0] scan_index_read;
  logic [INDEX_W-1:0] scan_index_aged;
  logic [AGE_W-1:0]   scan_stamp;
  logic [15:0]        scan_wrapped;
  logic [15:0]        scan_age;
  logic               scan_live;
  logic               scan_old;
  logic               scan_hit;

  always_ff @(posedge gclk) begin
    if (rst) begin
      scan_index <= '0;
      scan_index_read <= '0;
      scan_index_aged <= '0;
      scan_live <= 1'b0;
      scan_old <= 1'b0;
      now <= '0;
    end else begin
      now <= now + 1'b1;
      if (scan_index == INDEX_W'(N - 1)) begin
        scan_index <= '0;
      end else begin
        scan_index <= scan_index + 1'b1;
      end
      scan_index_read <= scan_index;
      scan_live <= valid[scan_index];
      scan_index_aged <= scan_index_read;

      scan_old <= scan_live && valid[scan_index_read] && !complete[scan_index_read] && (timeout_limit != '0)
               && (scan_age >= timeout_limit);
    end
  end

  // stamp read
  always_ff @(posedge gclk) begin
    scan_stamp <= AGE_W'(select(stamp_record, scan_index));
  end

  assign scan_wrapped = now + ~scan_stamp[15:0];
  assign scan_age = saturated_age(now, scan_stamp);

  // The age marks are set for every valid entry, complete or not, whatever
  // the limit, so that the limit may be raised or set later.
  logic [N-1:0] half_hot;
  logic [N-1:0] full_hot;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      half_hot[e] = scan_live & (scan_index_read == INDEX_W'(e)) & scan_wrapped[15];
      full_hot[e] = scan_live & (scan_index_read == INDEX_W'(e)) & scan_stamp[16] & ~scan_wrapped[15];
    end
  end

  assign scan_hit = scan_old && valid[scan_index_aged] && !complete[scan_index_aged] && !timed_out[scan_index_aged];

  // Events: at most one a cycle leaves the table, data first, then the
  // response, then the timeout. The others raised in that cycle are dropped
  // and counted; a timeout that is dropped still marks its entry.
  logic               timeout_event;
  logic               event_data;
  logic               event_rsp;
  logic               event_valid;
  logic [INDEX_W-1:0] event_index;
  logic               event_known;
  logic [5:0]         event_code;
  logic [ID_W-1:0]    event_id;

  assign event_data = data_stale | data_error;
  assign event_rsp = rsp_stale | rsp_error | rsp_data_error;
  assign timeout_event = scan_hit & ~event_data & ~event_rsp;
  assign event_valid = event_data | event_rsp | timeout_event;

  logic [1:0] event_lost;
  logic [1:0] event_lost_q;

  assign event_lost = 2'(event_data & event_rsp) + 2'((event_data | event_rsp) & scan_hit);
  assign event_index = event_data ? data_index : event_rsp ? rsp_index : scan_index_aged;
  assign event_known = event_data ? data_known : event_rsp ? rsp_known : 1'b1;

  always_comb begin
    if (event_data) begin
      event_code = data_stale ? EV_STALE_ID : data_code;
      event_id = data_uqid;
    end else if (event_rsp) begin
      event_code = rsp_stale ? EV_STALE_ID :
                   rsp_data_error ? EV_DATA_UNEXPECTED : EV_RSP_UNEXPECTED;
      event_id = rsp_uqid;
    end else begin
      event_code = EV_TIMEOUT;
      event_id = ID_W'(scan_index_aged);
    end
  end

  // The event is registered and reads its line address in the next cycle.
  // The address comes from an entry that cannot be allocated again that soon.
  logic [INDEX_W-1:0] event_index_q;
  logic               event_known_q;
  logic [5:0]         event_code_q;
  logic [ID_W-1:0]    event_id_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      event_valid_q <= 1'b0;
      event_lost_q <= '0;
    end else begin
      event_valid_q <= event_valid;
      event_lost_q <= event_lost;
    end
  end

  always_ff @(posedge gclk) begin
    if (event_valid) begin
      event_index_q <= event_index;
      event_known_q <= event_known;
      event_code_q <= event_code;
      event_id_q <= event_id;
    end
  end

  // entry state, written through one-hot enables
  logic [N-1:0] rsp_hot;
  logic [N-1:0] data_hot;
  logic [N-1:0] timeout_hot;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      rsp_hot[e] = rsp_valid & rsp_expected & (rsp_index == INDEX_W'(e));
      data_hot[e] = data_valid & data_expected & (data_index == INDEX_W'(e));
      timeout_hot[e] = scan_hit & (scan_index_aged == INDEX_W'(e));
    end
  end

  // Pick of a completed snoop or pull entry, counting the response and data
  // that arrive in this cycle, so that the entry moves out in the next cycle
  // as early as a victim entry frees itself.
  logic [N-1:0]       build_hot;
  logic [N-1:0]       complete_soon;
  logic [N-1:0]       pick_candidate;
  logic               pick_found;
  logic [INDEX_W-1:0] pick_index;
  logic [INDEX_W-1:0] build_index;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      logic forward_soon;
      forward_soon = rsp_hot[e] ? rsp_forward : forward[e];
      if (kind[e] == KIND_SNOOP) begin
        complete_soon[e] = valid[e] & (has_rsp[e] | rsp_hot[e]) & (~forward_soon | has_data[e] | data_hot[e]);
      end else begin
        complete_soon[e] = valid[e] & (has_data[e] | data_hot[e]);
      end
      build_hot[e] = build_valid & (build_index == INDEX_W'(e));
      pick_candidate[e] = complete_soon[e] & final_kind[e] & ~build_hot[e];
    end
    pick_found = 1'b0;
    pick_index = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (pick_candidate[e]) begin
        pick_found = 1'b1;
        pick_index = INDEX_W'(e);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      build_valid <= 1'b0;
      build_index <= '0;
    end else begin
      build_valid <= pick_found;
      build_index <= pick_index;
    end
  end

  // An event borrows the build's read port for its address, and the build
  // waits for a later turn, to save a second wide read of the table.
  logic [RECORD_W-1:0] shared_record;

  assign shared_record = select(record, event_valid_q ? event_index_q : build_index);

  always_comb begin
    pending_event_valid = event_valid_q;
    pending_event_lost = event_lost_q;
    pending_event.code = event_code_q;
    pending_event.id = event_id_q;
    pending_event.addr = event_known_q ? record_addr(shared_record) : '0;
  end

  // final way entry
  logic [ADDR_W-1:0] build_addr;
  logic [VER_W-1:0]  build_data_version;
  logic [1:0]        build_kind;
  logic [1:0]        build_agent;
  logic [1:0]        build_agent_op;
  logic              build_forward;
  logic [1:0]        build_device;
  logic              build_bank;
  way_entry_t        build_value;

  assign build_addr = record_addr(shared_record);
  assign build_data_version = record_version(shared_record);
  assign build_kind = record_kind(shared_record);
  assign {build_agent, build_agent_op, build_forward, build_device} = shared_record[6:0];
  assign build_bank = build_addr[0];

  // No other agent holds the line here: a pull and a SnpData find the device
  // at E, beside which the directory records no agent, and RdOwn takes the
  // line from all others.
  always_comb begin
    logic [VER_W-1:0] current;
    logic [1:0]       state;
    build_value = '0;
    build_value.tag = build_addr[ADDR_W-1:SET_W+1];
    build_value.valid = 1'b1;
    current = build_forward ? build_data_version : build_data_version - 1'b1;
    state = (build_device == MESI_I) ? MESI_E : MESI_S;
    if (build_kind == KIND_PULL) begin
      build_value.device = MESI_I;
      build_value.version = build_data_version;
    end else if (build_agent_op == AGENT_READ) begin
      build_value.agents = (AGENTS*2)'(state) << (build_agent * 2);
      build_value.device = build_device;
      build_value.version = current;
    end else begin
      build_value.agents = (AGENTS*2)'(MESI_M) << (build_agent * 2);
      build_value.device = MESI_I;
      build_value.version = current + 1'b1;
    end
    build_value.parity = ^build_value[62:0];
  end

  // Move into the write-back register, which may be the one whose write S4
  // takes in this cycle.
  logic       offer_bank;
  logic       build_go;
  logic       move;
  logic [1:0] refused;
  logic [1:0][$clog2(REFUSAL_LIMIT)-1:0] refusals;

  assign offer_bank = ~phase;
  assign build_go = build_valid & ~event_valid_q;
  assign move = build_go & (~wb_valid[build_bank] | (writeback_take & (offer_bank == build_bank)));

  assign writeback_valid = wb_valid[offer_bank];
  assign writeback_bank = offer_bank;
  assign writeback_set = wb_set[offer_bank];
  assign writeback_way = wb_way[offer_bank];
  assign writeback_value = wb_value[offer_bank];

  always_ff @(posedge gclk) begin
    if (rst) begin
      wb_valid <= '0;
    end else begin
      if (writeback_take) begin
        wb_valid[offer_bank] <= 1'b0;
      end
      if (move) begin
        wb_valid[build_bank] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (move) begin
      wb_value[build_bank] <= build_value;
      wb_set[build_bank] <= build_addr[SET_W:1];
      wb_way[build_bank] <= record_way(shared_record);
    end
  end

  // Refusals are counted per bank. At the limit the bank asks for an empty
  // slot, which the arbiter leaves in the next cycle of that bank's phase.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      refused[b] = wb_valid[b] & (offer_bank == b[0]) & ~writeback_take;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      refusals <= '0;
      slot_request <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (refused[b]) begin
          refusals[b] <= refusals[b] + 1'b1;
          if (refusals[b] == '1) begin
            slot_request[b] <= 1'b1;
          end
        end else if (writeback_take && offer_bank == b[0]) begin
          refusals[b] <= '0;
        end
        if (phase == b[0]) begin
          slot_request[b] <= 1'b0;
        end
      end
    end
  end

  // frees
  logic [N-1:0] moved_hot;

  assign moved_hot = build_hot & {N{move}};
  assign entry_freed = self_free | moved_hot;

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid <= '0;
      has_rsp <= '0;
      has_data <= '0;
      timed_out <= '0;
      age_half <= '0;
      age_full <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        if (last_alloc_hot[e]) begin
          valid[e] <= 1'b1;
          has_rsp[e] <= 1'b0;
          has_data[e] <= 1'b0;
          timed_out[e] <= 1'b0;
          age_half[e] <= 1'b0;
          age_full[e] <= 1'b0;
        end else begin
          if (entry_freed[e]) begin
            valid[e] <= 1'b0;
          end
          if (rsp_hot[e]) begin
            has_rsp[e] <= 1'b1;
          end
          if (data_hot[e]) begin
            has_data[e] <= 1'b1;
          end
          if (timeout_hot[e]) begin
            timed_out[e] <= 1'b1;
          end
          if (half_hot[e]) begin
            age_half[e] <= 1'b1;
          end
          if (full_hot[e]) begin
            age_full[e] <= 1'b1;
          end
        end
      end
    end
  end

  // Dirty data carries the next version, so the entry keeps that one.
  always_ff @(posedge gclk) begin
    for (int e = 0; e < N; e++) begin
      if (last_alloc_hot[e]) begin
        kind[e] <= last_alloc_kind;
        addr[e] <= last_alloc_addr;
        data_version[e] <= last_alloc_version + 1'b1;
        way[e] <= last_alloc_way;
        snoop_inv[e] <= last_alloc_snoop_inv;
        device_e[e] <= last_alloc_device_e;
        agent[e] <= last_alloc_agent;
        agent_op[e] <= last_alloc_agent_op;
        stamp[e] <= last_alloc_stamp;
      end
      if (rsp_hot[e]) begin
        device_after[e] <= rsp_device;
        forward[e] <= rsp_forward;
      end
    end
  end

  // Entry life, reported once per cycle with the moved entry first. The freed
  // entry is registered and its stamp read in the next cycle, when the count
  // has moved on by one.
  logic [INDEX_W-1:0] free_pick;
  logic [INDEX_W-1:0] free_pick_q;

  always_comb begin
    free_pick = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (self_free[e]) begin
        free_pick = INDEX_W'(e);
      end
    end
    if (move) begin
      free_pick = build_index;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      latency_pending <= 1'b0;
      latency_valid <= 1'b0;
    end else begin
      latency_pending <= move | (|self_free);
      latency_valid <= latency_pending;
    end
  end

  always_ff @(posedge gclk) begin
    if (move || (|self_free)) begin
      free_pick_q <= free_pick;
    end
    if (latency_pending) begin
      latency_cycles <= saturated_age(now, AGE_W'(select(stamp_record, free_pick_q)));
    end
  end

endmodule

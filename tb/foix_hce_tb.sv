// foix-hce top-level testbench
`timescale 1ns / 1ps

module foix_hce_tb;
  import hce_pkg::*;
  import hce_tb_pkg::*;
  import hce_ref_pkg::*;

  localparam int ENTRIES = 40;
  localparam int SWEEP_CYCLES = 256;

  // The internal core reset follows core_rst_n three edges late, so it is
  // low from the cycle after edge r + 2, r being the first edge that samples
  // the pin high, and the bank phase is 0 in that cycle.
  localparam int RELEASE_EDGES = 2;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_COUNTER = 12'h400;
  localparam logic [11:0] REG_LOG_STATUS = 12'h480;
  localparam logic [11:0] REG_LOG_LO = 12'h484;
  localparam logic [11:0] REG_LOG_HI = 12'h488;
  localparam logic [31:0] ID_VALUE = 32'h4843_4501;

  localparam int COUNT_ERRORS = 8;
  localparam int COUNT_CYCLES = 9;
  localparam int COUNT_TRANSACTIONS = 10;
  localparam int COUNT_LATENCY = 11;
  localparam int COUNT_DROPPED = 12;

  // clocks and resets
  real  core_period;
  logic core_clk;
  logic mgmt_clk;
  logic core_rst_n;
  logic mgmt_rst_n;

  // link
  logic         d2h_req_valid;
  logic         d2h_req_ready;
  logic [4:0]   d2h_req_opcode;
  logic [11:0]  d2h_req_cqid;
  logic         d2h_req_nt;
  logic [51:6]  d2h_req_addr;
  logic         d2h_rsp_valid;
  logic         d2h_rsp_ready;
  logic [4:0]   d2h_rsp_opcode;
  logic [11:0]  d2h_rsp_uqid;
  logic         d2h_data_valid;
  logic         d2h_data_ready;
  logic [11:0]  d2h_data_uqid;
  logic         d2h_data_bogus;
  logic         d2h_data_poison;
  logic [511:0] d2h_data_payload;
  logic         bisnp_valid;
  logic         bisnp_ready;
  logic [3:0]   bisnp_opcode;
  logic [11:0]  bisnp_bitag;
  logic [51:6]  bisnp_addr;
  logic         h2d_req_valid;
  logic         h2d_req_ready;
  logic [2:0]   h2d_req_opcode;
  logic [11:0]  h2d_req_uqid;
  logic [51:6]  h2d_req_addr;
  logic         h2d_rsp_valid;
  logic         h2d_rsp_ready;
  logic [3:0]   h2d_rsp_opcode;
  logic [11:0]  h2d_rsp_rspdata;
  logic [1:0]   h2d_rsp_rsppre;
  logic [11:0]  h2d_rsp_cqid;
  logic         h2d_data_valid;
  logic         h2d_data_ready;
  logic [11:0]  h2d_data_cqid;
  logic         h2d_data_goerr;
  logic         h2d_data_poison;
  logic [511:0] h2d_data_payload;
  logic         birsp_valid;
  logic         birsp_ready;
  logic [3:0]   birsp_opcode;
  logic [11:0]  birsp_bitag;

  // management and test
  logic         mgmt_in_valid;
  logic         mgmt_in_ready;
  logic [31:0]  mgmt_in_data;
  logic         mgmt_in_last;
  logic         mgmt_out_valid;
  logic         mgmt_out_ready;
  logic [31:0]  mgmt_out_data;
  logic         mgmt_out_last;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  foix_hce dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .mgmt_clk         (mgmt_clk),
    .mgmt_rst_n       (mgmt_rst_n),
    .d2h_req_valid    (d2h_req_valid),
    .d2h_req_ready    (d2h_req_ready),
    .d2h_req_opcode   (d2h_req_opcode),
    .d2h_req_cqid     (d2h_req_cqid),
    .d2h_req_nt       (d2h_req_nt),
    .d2h_req_addr     (d2h_req_addr),
    .d2h_rsp_valid    (d2h_rsp_valid),
    .d2h_rsp_ready    (d2h_rsp_ready),
    .d2h_rsp_opcode   (d2h_rsp_opcode),
    .d2h_rsp_uqid     (d2h_rsp_uqid),
    .d2h_data_valid   (d2h_data_valid),
    .d2h_data_ready   (d2h_data_ready),
    .d2h_data_uqid    (d2h_data_uqid),
    .d2h_data_bogus   (d2h_data_bogus),
    .d2h_data_poison  (d2h_data_poison),
    .d2h_data_payload (d2h_data_payload),
    .bisnp_valid      (bisnp_valid),
    .bisnp_ready      (bisnp_ready),
    .bisnp_opcode     (bisnp_opcode),
    .bisnp_bitag      (bisnp_bitag),
    .bisnp_addr       (bisnp_addr),
    .h2d_req_valid    (h2d_req_valid),
    .h2d_req_ready    (h2d_req_ready),
    .h2d_req_opcode   (h2d_req_opcode),
    .h2d_req_uqid     (h2d_req_uqid),
    .h2d_req_addr     (h2d_req_addr),
    .h2d_rsp_valid    (h2d_rsp_valid),
    .h2d_rsp_ready    (h2d_rsp_ready),
    .h2d_rsp_opcode   (h2d_rsp_opcode),
    .h2d_rsp_rspdata  (h2d_rsp_rspdata),
    .h2d_rsp_rsppre   (h2d_rsp_rsppre),
    .h2d_rsp_cqid     (h2d_rsp_cqid),
    .h2d_data_valid   (h2d_data_valid),
    .h2d_data_ready   (h2d_data_ready),
    .h2d_data_cqid    (h2d_data_cqid),
    .h2d_data_goerr   (h2d_data_goerr),
    .h2d_data_poison  (h2d_data_poison),
    .h2d_data_payload (h2d_data_payload),
    .birsp_valid      (birsp_valid),
    .birsp_ready      (birsp_ready),
    .birsp_opcode     (birsp_opcode),
    .birsp_bitag      (birsp_bitag),
    .mgmt_in_valid    (mgmt_in_valid),
    .mgmt_in_ready    (mgmt_in_ready),
    .mgmt_in_data     (mgmt_in_data),
    .mgmt_in_last     (mgmt_in_last),
    .mgmt_out_valid   (mgmt_out_valid),
    .mgmt_out_ready   (mgmt_out_ready),
    .mgmt_out_data    (mgmt_out_data),
    .mgmt_out_last    (mgmt_out_last),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  hce_device_model #(
    .ENTRIES (ENTRIES)
  ) u_device (
    .clk              (core_clk),
    .d2h_req_valid    (d2h_req_valid),
    .d2h_req_ready    (d2h_req_ready),
    .d2h_req_opcode   (d2h_req_opcode),
    .d2h_req_cqid     (d2h_req_cqid),
    .d2h_req_nt       (d2h_req_nt),
    .d2h_req_addr     (d2h_req_addr),
    .d2h_rsp_valid    (d2h_rsp_valid),
    .d2h_rsp_ready    (d2h_rsp_ready),
    .d2h_rsp_opcode   (d2h_rsp_opcode),
    .d2h_rsp_uqid     (d2h_rsp_uqid),
    .d2h_data_valid   (d2h_data_valid),
    .d2h_data_ready   (d2h_data_ready),
    .d2h_data_uqid    (d2h_data_uqid),
    .d2h_data_bogus   (d2h_data_bogus),
    .d2h_data_poison  (d2h_data_poison),
    .d2h_data_payload (d2h_data_payload),
    .bisnp_valid      (bisnp_valid),
    .bisnp_ready      (bisnp_ready),
    .bisnp_opcode     (bisnp_opcode),
    .bisnp_bitag      (bisnp_bitag),
    .bisnp_addr       (bisnp_addr),
    .h2d_req_valid    (h2d_req_valid),
    .h2d_req_ready    (h2d_req_ready),
    .h2d_req_opcode   (h2d_req_opcode),
    .h2d_req_uqid     (h2d_req_uqid),
    .h2d_req_addr     (h2d_req_addr),
    .h2d_rsp_valid    (h2d_rsp_valid),
    .h2d_rsp_ready    (h2d_rsp_ready),
    .h2d_rsp_opcode   (h2d_rsp_opcode),
    .h2d_rsp_rspdata  (h2d_rsp_rspdata),
    .h2d_rsp_rsppre   (h2d_rsp_rsppre),
    .h2d_rsp_cqid     (h2d_rsp_cqid),
    .h2d_data_valid   (h2d_data_valid),
    .h2d_data_ready   (h2d_data_ready),
    .h2d_data_cqid    (h2d_data_cqid),
    .h2d_data_goerr   (h2d_data_goerr),
    .h2d_data_poison  (h2d_data_poison),
    .h2d_data_payload (h2d_data_payload),
    .birsp_valid      (birsp_valid),
    .birsp_ready      (birsp_ready),
    .birsp_opcode     (birsp_opcode),
    .birsp_bitag      (birsp_bitag)
  );

  hce_mgmt_driver u_mgmt (
    .clk       (mgmt_clk),
    .in_valid  (mgmt_in_valid),
    .in_ready  (mgmt_in_ready),
    .in_data   (mgmt_in_data),
    .in_last   (mgmt_in_last),
    .out_valid (mgmt_out_valid),
    .out_ready (mgmt_out_ready),
    .out_data  (mgmt_out_data),
    .out_last  (mgmt_out_last)
  );

  // run state
  string  test_name;
  int     seed_value;
  int     failures;
  int     expected_errors;
  int     expected_soft;
  longint release_edge;
  longint count_origin;
  longint core_low_edges;
  longint mgmt_low_edges;
  realtime core_fall_time;
  bit     judge;
  bit     core_released;
  bit     mgmt_check_core;
  bit     traffic_on;
  int     traffic_running;
  longint unsigned rng;

  // The workload's idle period, traffic drained and configuration static.
  // Only the idle clock check of make test reads it.
  bit     idle_window;

  // address plan, in line addresses. Region 0 holds the exact pool
  // (sets 0 to 127 of each bank, two tags) and the clean pool (sets 128 to
  // 255, eight tags); regions 1 and 2 give the agents two more tags in sets
  // 0 to 127, so no set ever needs a victim outside the clean pool.
  localparam line_t DEVICE_BASE = 46'h0000_0001_0000;
  localparam line_t AGENT1_BASE = 46'h0000_0003_0000;
  localparam line_t AGENT2_BASE = 46'h0000_0003_0200;
  localparam line_t STREAM_BASE = 46'h0000_0100_0000;
  localparam line_t UNMAPPED = 46'h0000_0700_0000;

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

  function automatic void fail(string text);
    failures++;
    if (failures <= 40) $display("BENCH FAIL at %0t: %s", $realtime, text);
  endfunction

  function automatic line_t mask_of(int size_log2);
    return ~line_t'((64'd1 << size_log2) - 1);
  endfunction

  // clocks: mgmt_clk starts at an odd offset so that the two never align
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
    core_clk = 0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    mgmt_clk = 0;
    #1.37;
    forever begin
      mgmt_clk = 1;
      #2.0;
      mgmt_clk = 0;
      #2.0;
    end
  end

  // reset bookkeeping
  always @(posedge core_clk) begin
    if (!core_rst_n) core_low_edges <= core_low_edges + 1;
    else core_low_edges <= 0;
  end

  always @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) mgmt_low_edges <= mgmt_low_edges + 1;
    else mgmt_low_edges <= 0;
  end

  // No link port may take a beat from the first cycle of the internal core
  // reset until the sweep is done, and nothing may be offered from the cycle
  // after the edge at which the internal reset takes effect. With the pin
  // first sampled low at edge e, the count is 3 in the cycle after edge e + 2,
  // the first cycle of the internal reset, and 4 after edge e + 3.
  always @(negedge core_clk) begin
    longint upcoming;
    upcoming = u_device.edge_count + 1;
    if (judge && ((!core_rst_n && core_low_edges >= 3) ||
                  (core_rst_n && core_released && upcoming <= release_edge + SWEEP_CYCLES))) begin
      if (d2h_req_ready !== 1'b0 || d2h_rsp_ready !== 1'b0 || d2h_data_ready !== 1'b0 || bisnp_ready !== 1'b0) begin
        fail($sformatf("link ready %b%b%b%b during core reset or sweep (edge %0d, release edge %0d)", d2h_req_ready,
                       d2h_rsp_ready, d2h_data_ready, bisnp_ready, upcoming, release_edge));
      end
      if ((core_rst_n || core_low_edges >= 4) &&
          (h2d_req_valid !== 1'b0 || h2d_rsp_valid !== 1'b0 || h2d_data_valid !== 1'b0 || birsp_valid !== 1'b0)) begin
        fail($sformatf("link valid %b%b%b%b during core reset or sweep (edge %0d)", h2d_req_valid, h2d_rsp_valid,
                       h2d_data_valid, birsp_valid, upcoming));
      end
    end
  end

  // management port while either domain is in reset: mgmt_in_ready low from
  // the first cycle of the internal reset (count 3), mgmt_out_valid from the
  // cycle after the edge at which it takes effect (count 4)
  always @(negedge mgmt_clk) begin
    if (judge && !mgmt_rst_n && mgmt_low_edges >= 3) begin
      if (mgmt_in_ready !== 1'b0) fail("mgmt_in_ready high during management reset");
      if (mgmt_low_edges >= 4 && mgmt_out_valid !== 1'b0) fail("mgmt_out_valid high during management reset");
    end
    if (judge && mgmt_check_core && !core_rst_n && $realtime - core_fall_time > 24.0) begin
      if (mgmt_in_ready !== 1'b0) fail("mgmt_in_ready high during core reset");
    end
  end

  // resets
  task automatic core_reset_begin();
    @(negedge core_clk);
    core_rst_n = 0;
    core_fall_time = $realtime;
    core_released = 0;
    traffic_on = 0;
    u_device.active = 0;
    u_device.core_reset();
    expected_errors = 0;
    expected_soft = 0;
  endtask

  task automatic core_reset_end();
    @(negedge core_clk);
    core_rst_n = 1;
    release_edge = u_device.edge_count + 1;
    core_released = 1;
    count_origin = release_edge;
  endtask

  // A core reset of cycles edges; the device is reset with the core. The
  // device's checks resume once the reset has reached every register.
  task automatic core_reset(int cycles);
    core_reset_begin();
    repeat (6) @(negedge core_clk);
    u_device.active = 1;
    repeat (cycles > 6 ? cycles - 6 : 0) @(negedge core_clk);
    core_reset_end();
  endtask

  task automatic wait_request_taken(longint taken_before);
    while (u_mgmt.words_taken == taken_before || u_mgmt.sending || u_mgmt.send_q.size() != 0) @(negedge mgmt_clk);
  endtask

  // bank-phase wait of an uncontended request taken at edge taken, whose S0
  // is the cycle after edge taken + 2
  function automatic int phase_wait(longint taken, int bank);
    return ((taken + 2 - release_edge - RELEASE_EDGES) % 2 == bank) ? 1 : 0;
  endfunction

  task automatic wait_sweep();
    while (u_device.edge_count + 1 <= release_edge + SWEEP_CYCLES) @(negedge core_clk);
    repeat (4) @(negedge core_clk);
  endtask

  task automatic mgmt_reset(int cycles);
    @(negedge mgmt_clk);
    mgmt_rst_n = 0;
    u_mgmt.abort = 1;
    u_mgmt.flush();
    repeat (cycles) @(negedge mgmt_clk);
    u_mgmt.flush();
    u_mgmt.abort = 0;
    mgmt_rst_n = 1;
  endtask

  // With mgmt_rst_n first sampled low at edge m, a read header of ID is
  // offered from the cycle after edge m + 2, the first cycle of the internal
  // reset, and held until it is taken. The internal reset ends three edges
  // after the pin, so with the pin first sampled high at edge r the word may
  // be taken at edge r + 3 at the earliest, and it must then be answered.
  task automatic mgmt_reset_offered(int cycles);
    realtime fall;
    longint taken_before;
    int taken_edge;
    int waited;
    logic [31:0] status_word;
    logic [31:0] data_word;

    mgmt_sync();
    repeat (4) @(negedge mgmt_clk);
    if (!u_mgmt.quiet()) fail("bench: the management side is not idle before the reset");

    // pin low at this negedge, so edge m follows it
    @(negedge mgmt_clk);
    fall = $realtime;
    mgmt_rst_n = 0;
    u_mgmt.abort = 1;
    taken_before = u_mgmt.words_taken;
    repeat (3) @(posedge mgmt_clk);
    #1.0;
    u_mgmt.send_q.push_back({4'h2, 16'h0000, REG_ID});
    u_mgmt.last_q.push_back(1'b1);
    repeat (cycles - 2) @(negedge mgmt_clk);
    mgmt_rst_n = 1;
    u_mgmt.abort = 0;

    // the word and its answer
    for (waited = 0; waited < 100 && u_mgmt.words_taken == taken_before; waited++) @(negedge mgmt_clk);
    if (u_mgmt.words_taken == taken_before) begin
      fail($sformatf("management reset of %0d cycles: a read header offered from edge m + 3 was never taken", cycles));
      u_mgmt.flush();
      return;
    end
    taken_edge = int'((u_mgmt.taken_time - fall) / 4.0);
    if (taken_edge < cycles + 3) begin
      fail($sformatf("management reset of %0d cycles: read header taken at edge m + %0d, before edge r + 3 = m + %0d",
                     cycles, taken_edge, cycles + 3));
    end
    for (waited = 0; waited < 100 && u_mgmt.answer_q.size() < 2; waited++) @(negedge mgmt_clk);
    if (u_mgmt.answer_q.size() < 2) begin
      fail($sformatf("management reset of %0d cycles: the read header taken at edge m + %0d got %0d answer words", cycles,
                     taken_edge, u_mgmt.answer_q.size()));
      u_mgmt.flush();
      return;
    end
    status_word = u_mgmt.answer_q.pop_front();
    void'(u_mgmt.answer_last_q.pop_front());
    data_word = u_mgmt.answer_q.pop_front();
    void'(u_mgmt.answer_last_q.pop_front());
    if (status_word != {4'h2, 4'h0, 12'h000, REG_ID} || data_word != ID_VALUE) begin
      fail($sformatf("management reset of %0d cycles: the read of ID taken at edge m + %0d answered %08h %08h", cycles,
                     taken_edge, status_word, data_word));
    end
    $display("management reset of %0d cycles: read of ID offered from edge m + 3, taken at edge m + %0d", cycles,
             taken_edge);
    repeat (20) @(negedge mgmt_clk);
    if (!u_mgmt.quiet()) fail($sformatf("management reset of %0d cycles: more answer words than asked for", cycles));
  endtask

  // management accesses
  task automatic mgmt_sync();
    while (!u_mgmt.idle()) @(negedge mgmt_clk);
  endtask

  task automatic mgmt_read(logic [11:0] addr, output logic [31:0] data);
    u_mgmt.post(4'h2, addr, '0, 0);
    mgmt_sync();
    data = u_mgmt.last_rdata;
  endtask

  task automatic mgmt_access(logic [3:0] operation, logic [11:0] addr, logic [31:0] wdata, output logic [3:0] status,
                             output logic [31:0] data);
    u_mgmt.post(operation, addr, wdata, -1);
    mgmt_sync();
    status = u_mgmt.last_status;
    data = u_mgmt.last_rdata;
  endtask

  // configuration
  function automatic void set_region(int region, line_t base, int size_log2, bit enable);
    line_t mask;
    mask = mask_of(size_log2);
    u_mgmt.write(12'h040 + 12'(region * 32), base[31:0]);
    u_mgmt.write(12'h044 + 12'(region * 32), {18'b0, base[45:32]});
    u_mgmt.write(12'h048 + 12'(region * 32), mask[31:0]);
    u_mgmt.write(12'h04C + 12'(region * 32), {18'b0, mask[45:32]});
    u_mgmt.write(12'h050 + 12'(region * 32), {31'b0, enable});
    u_device.region_base[region] = base;
    u_device.region_mask[region] = mask;
    u_device.region_on[region] = enable;
  endfunction

  function automatic void set_agent(int agent, int region, line_t offset, int stride, int count, int read_weight,
                                   int own_weight, int evict_weight, int lfsr_seed);
    logic [11:0] base;
    base = 12'h200 + 12'(agent * 64);
    u_mgmt.write(base, offset[31:0]);
    u_mgmt.write(base + 4, {18'b0, offset[45:32]});
    u_mgmt.write(base + 8, 32'(stride & 16'hFFFF));
    u_mgmt.write(base + 12, 32'(count & 16'hFFFF));
    u_mgmt.write(base + 16, {20'b0, 4'(evict_weight), 4'(own_weight), 4'(read_weight)});
    u_mgmt.write(base + 20, {13'b0, 3'(region), 16'(lfsr_seed)});
  endfunction

  task automatic enable_agents(logic [3:0] agents);
    u_mgmt.write(REG_CONTROL, {20'b0, agents, 8'b0});
    mgmt_sync();
  endtask

  task automatic wait_agents_done(logic [3:0] agents, int limit);
    logic [31:0] status;
    int tries;
    tries = 0;
    forever begin
      mgmt_read(REG_STATUS, status);
      if ((status[7:4] & agents) == agents) break;
      tries++;
      if (tries > limit) begin
        fail($sformatf("agents %b not done (STATUS %08h)", agents, status));
        break;
      end
      repeat (20) @(negedge core_clk);
    end
  endtask

  // CONTROL bit 0; this also stops the agents
  task automatic clear_counters();
    u_mgmt.write(REG_CONTROL, 32'h1);
    mgmt_sync();
    for (int c = 0; c < 8; c++) u_device.xfers[c] = 0;
    count_origin = u_device.edge_count;
  endtask

  task automatic read_counter(int index, output logic [31:0] value);
    mgmt_read(REG_COUNTER + 12'(index * 4), value);
  endtask

  // the device region with its exact and clean pools, and the agents' regions
  task automatic configure_standard(bit with_clean, bit with_agents);
    configure_regions(with_clean, with_agents);
    mgmt_sync();
  endtask

  function automatic void configure_regions(bit with_clean, bit with_agents);
    set_region(0, DEVICE_BASE, 12, 1);
    u_device.clean_on[0] = with_clean;
    u_device.clean_base[0] = DEVICE_BASE | 46'h100;
    u_device.clean_mask[0] = mask_of(12) | 46'h100;
    u_device.clean_on[1] = 1;
    u_device.clean_base[1] = STREAM_BASE;
    u_device.clean_mask[1] = mask_of(24);
    set_region(1, AGENT1_BASE, 8, 1);
    set_region(2, AGENT2_BASE, 8, 1);
    set_region(3, STREAM_BASE, 24, 1);
    u_device.agent_on[0] = with_agents;
    u_device.agent_base[0] = AGENT1_BASE;
    u_device.agent_mask[0] = mask_of(8);
    u_device.agent_on[1] = with_agents;
    u_device.agent_base[1] = AGENT2_BASE;
    u_device.agent_mask[1] = mask_of(8);
  endfunction

  // exact pool: two tags in sets 0 to 127; clean pool: eight tags in sets 128 to 255
  function automatic line_t exact_line(int index);
    int slot;
    int tag;
    slot = index % 256;
    tag = (index / 256) % 2;
    return DEVICE_BASE | line_t'(slot) | (line_t'(tag) << 9);
  endfunction

  function automatic line_t clean_line(int index);
    int slot;
    int tag;
    slot = index % 256;
    tag = (index / 256) % 8;
    return DEVICE_BASE | 46'h100 | line_t'(slot) | (line_t'(tag) << 9);
  endfunction

  // one request, waited for
  task automatic device_op(logic [4:0] opcode, line_t addr);
    void'(u_device.issue(opcode, addr));
    u_device.wait_idle(4000, $sformatf("%s %012h", req_name(opcode), addr));
    repeat (16) @(negedge core_clk);
  endtask

  task automatic bisnp_op(logic [3:0] opcode, line_t addr, int wanted = -2);
    u_device.issue_bisnp(opcode, addr, wanted);
    u_device.wait_idle(4000, $sformatf("BISnp %0h %012h", opcode, addr));
    repeat (16) @(negedge core_clk);
  endtask

  // random device traffic on the exact and clean pools
  task automatic random_device_op(int clean_pct);
    int pick;
    line_t addr;
    logic [4:0] opcode;
    if (random_below(100) < clean_pct) begin
      addr = clean_line(random_below(2048));
      pick = random_below(100);
      if (pick < 35) opcode = D2H_RDSHARED;
      else if (pick < 50) opcode = D2H_RDANY;
      else if (pick < 60) opcode = D2H_RDOWN;
      else if (pick < 75) opcode = D2H_RDCURR;
      else if (pick < 90) opcode = D2H_CLEANEVICT;
      else opcode = D2H_CLEANEVICTNODATA;
      void'(u_device.issue(opcode, addr, 1));
      return;
    end

    // exact pool: one exchange a line, chosen by what the device holds
    for (int attempt = 0; attempt < 8; attempt++) begin
      addr = exact_line(random_below(512));
      if (u_device.line_outstanding(addr) == 0) break;
    end
    pick = random_below(100);
    case (u_device.line_state(addr))
      MESI_I: begin
        if (pick < 25) opcode = D2H_RDSHARED;
        else if (pick < 40) opcode = D2H_RDANY;
        else if (pick < 60) opcode = D2H_RDOWN;
        else if (pick < 66) opcode = D2H_RDOWNNODATA;
        else if (pick < 80) opcode = D2H_RDCURR;
        else if (pick < 88) opcode = D2H_CLEANEVICT;
        else if (pick < 94) opcode = D2H_CLEANEVICTNODATA;
        else opcode = D2H_DIRTYEVICT;
      end
      MESI_S: begin
        if (pick < 25) opcode = D2H_RDOWN;
        else if (pick < 35) opcode = D2H_RDOWNNODATA;
        else if (pick < 55) opcode = D2H_RDCURR;
        else if (pick < 75) opcode = D2H_CLEANEVICT;
        else if (pick < 90) opcode = D2H_CLEANEVICTNODATA;
        else opcode = D2H_RDSHARED;
      end
      default: begin
        if (pick < 20 && u_device.dlines.exists(addr)) u_device.dlines[addr].dirty = 1;
        pick = random_below(100);
        if (u_device.line_dirty(addr) || pick < 45) opcode = D2H_DIRTYEVICT;
        else if (pick < 65) opcode = D2H_CLEANEVICT;
        else if (pick < 80) opcode = D2H_CLEANEVICTNODATA;
        else opcode = D2H_RDCURR;
      end
    endcase
    void'(u_device.issue(opcode, addr));
  endtask

  task automatic random_bisnp();
    line_t addr;
    logic [3:0] opcode;
    int pick;
    pick = random_below(4);
    case (pick)
      0: addr = exact_line(random_below(512));
      1: addr = clean_line(random_below(2048));
      2: addr = AGENT1_BASE | line_t'(random_below(256));
      default: addr = AGENT2_BASE | line_t'(random_below(256));
    endcase
    opcode = 4'(random_below(3));
    u_device.issue_bisnp(opcode, addr);
  endtask

  // background traffic until traffic_on drops
  task automatic traffic(int clean_pct, int bisnp_pct, int max_outstanding);
    traffic_running++;
    while (traffic_on) begin
      if (u_device.req_outstanding < max_outstanding) begin
        if (random_below(100) < bisnp_pct && u_device.bisnp_outstanding < 16) random_bisnp();
        else random_device_op(clean_pct);
      end
      @(negedge core_clk);
    end
    traffic_running--;
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    while (traffic_running != 0) @(negedge core_clk);
  endtask

  // event log
  task automatic read_log(output logic [63:0] records [$]);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    records.delete();
    for (int i = 0; i < 200; i++) begin
      mgmt_read(REG_LOG_STATUS, status);
      if (status[31]) begin
        if (status[15:0] != 0) fail($sformatf("LOG_STATUS %08h: empty with records held", status));
        break;
      end
      mgmt_read(REG_LOG_LO, low);
      mgmt_read(REG_LOG_HI, high);
      records.push_back({high, low});
    end
  endtask

  function automatic string record_text(logic [63:0] record);
    return $sformatf("code %02h id %03h line %012h", record[63:58], record[57:46], record[45:0]);
  endfunction

  // counters against the bench's own counts, the error count and the log
  task automatic final_checks(bit log_must_be_empty);
    logic [31:0] value;
    logic [63:0] records [$];
    $display("messages: d2h_req %0d, d2h_rsp %0d, d2h_data %0d, bisnp %0d, h2d_req %0d, h2d_rsp %0d, h2d_data %0d, birsp %0d",
             u_device.xfers[0], u_device.xfers[1], u_device.xfers[2], u_device.xfers[3], u_device.xfers[4],
             u_device.xfers[5], u_device.xfers[6], u_device.xfers[7]);
    for (int c = 0; c < 8; c++) begin
      read_counter(c, value);
      if (value != 32'(u_device.xfers[c])) begin
        fail($sformatf("COUNTER %0d (%s) = %0d, the bench counted %0d", c, u_device.channel_name(c), value,
                       u_device.xfers[c]));
      end
    end
    // No-match, opcode and timeout events may count as errors or not; the
    // specification lists only the data and response faults.
    read_counter(COUNT_ERRORS, value);
    if (value != 32'(expected_errors) && value != 32'(expected_errors + expected_soft)) begin
      fail($sformatf("COUNTER 8 (errors) = %0d, expected %0d, or %0d with the no-match, opcode and timeout events",
                     value, expected_errors, expected_errors + expected_soft));
    end
    // the cycle count is read through the crossing, so it may lag a little
    read_counter(COUNT_CYCLES, value);
    if (longint'(value) > u_device.edge_count - count_origin + 8 || longint'(value) + 600 < u_device.edge_count - count_origin) begin
      fail($sformatf("COUNTER 9 (cycles) = %0d, but %0d cycles have passed since the counters were cleared", value,
                     u_device.edge_count - count_origin));
    end
    read_counter(10, value);
    $display("COUNTER 10 (transactions) = %0d", value);
    if (log_must_be_empty) begin
      read_log(records);
      if (records.size() != 0) begin
        fail($sformatf("the event log holds %0d records, expected none", records.size()));
        for (int i = 0; i < records.size() && i < 8; i++) $display("  record %0d: %s", i, record_text(records[i]));
      end
    end
  endtask

  // Lookup latency: an uncontended device read taken at edge k has its GO
  // at k + 9 + w, where w is the bank-phase wait (interface, fixed stage
  // counts); the lookup is the span less 5 and less w.
  task automatic measure_lookup(output int worst);
    int seq;
    longint taken;
    longint go;
    int w;
    int bank;
    int lookup;
    line_t addr;
    worst = 0;
    u_device.record_edges = 1;
    for (int i = 0; i < 12; i++) begin
      addr = STREAM_BASE | 46'h50_0000 | line_t'(i * 3);
      repeat (3 + random_below(4) + (i % 2)) @(negedge core_clk);
      seq = u_device.issue(D2H_RDSHARED, addr);
      u_device.wait_idle(2000, "lookup read");
      taken = u_device.taken_edge_of[seq];
      go = u_device.go_edge_of[seq];
      bank = int'(addr[0]);
      w = phase_wait(taken, bank);
      lookup = int'(go - taken) - 5 - w;
      $display("lookup: line %012h bank %0d taken %0d GO %0d w %0d lookup %0d", addr, bank, taken, go, w, lookup);
      if (lookup > worst) worst = lookup;
    end
    u_device.record_edges = 0;
  endtask

  // A stream has one transaction for each line that its banks can hold:
  // 1,024 in one bank, 2,048 alternating. Its figure is the longest span
  // of 1,000 consecutive completions after the first 16. Where requests
  // and retirement passes take turns in bursts, a window that starts and
  // ends inside request bursts would read short, so we take the longest.
  localparam int BANK_LINES = 1024;
  localparam int LEAD_IN = 16;
  localparam int STEADY = 1000;

  // figure of a stream that did not complete; it fails every goal
  localparam int STREAM_FAILED = 999999;

  // the stream in hand, and the worst figures so far
  line_t      stream_addr [$];
  logic [4:0] stream_op [$];
  int         worst_one_bank;
  int         worst_alternating;

  // The bank phase allows one transaction every two cycles in one bank and
  // one a cycle when the banks alternate. A stream over its bound fails the
  // run; one that did not complete has failed already.
  localparam int ONE_BANK_BOUND = 2 * STEADY;
  localparam int ALTERNATING_BOUND = STEADY;

  function automatic void report_stream(string name, int cycles, bit alternating);
    int bound;
    $display("stream %s: %0d cycles for %0d transactions in steady state", name, cycles, STEADY);
    bound = alternating ? ALTERNATING_BOUND : ONE_BANK_BOUND;
    if (cycles != STREAM_FAILED && cycles > bound) begin
      fail($sformatf("stream %s: %0d cycles for %0d transactions in steady state, over the %0d of one transaction %s",
                     name, cycles, STEADY, bound, alternating ? "a cycle on alternating banks" : "every two cycles in one bank"));
    end
    if (alternating) begin
      if (cycles > worst_alternating) worst_alternating = cycles;
    end else begin
      if (cycles > worst_one_bank) worst_one_bank = cycles;
    end
  endfunction

  function automatic int steady_span(string name, longint edges [$]);
    int longest;
    if (edges.size() != stream_addr.size()) begin
      fail($sformatf("%s: %0d of %0d transactions completed", name, edges.size(), stream_addr.size()));
      return STREAM_FAILED;
    end
    longest = 0;
    for (int k = LEAD_IN; k + STEADY < edges.size(); k++) begin
      if (edges[k + STEADY] - edges[k] > longest) longest = int'(edges[k + STEADY] - edges[k]);
    end
    return longest;
  endfunction

  // line i of a stream from line first with a stride, as an agent forms it
  function automatic line_t stream_line(line_t first, int stride, int index);
    return DEVICE_BASE | ((first + line_t'(index * stride)) & ~mask_of(12));
  endfunction

  function automatic void plan_lines(line_t first, int stride);
    stream_addr.delete();
    for (int i = 0; i < BANK_LINES * (stride == 1 ? 2 : 1); i++) stream_addr.push_back(stream_line(first, stride, i));
  endfunction

  function automatic void plan_stream(logic [4:0] opcode, line_t first, int stride);
    plan_lines(first, stride);
    stream_op.delete();
    foreach (stream_addr[i]) stream_op.push_back(opcode);
  endfunction

  // Device requests, timed by their completions at the device: the last
  // GO, data or write pull that each one waits for.
  task automatic device_stream(string name, bit overlap, output int cycles);
    u_device.done_log.delete();
    u_device.record_done = 1;
    foreach (stream_addr[i]) void'(u_device.issue(stream_op[i], stream_addr[i], overlap));
    u_device.wait_idle(20000, name);
    u_device.record_done = 0;
    cycles = steady_span(name, u_device.done_log);
  endtask

  // BISnpInv on every line of the plan, timed by the BIRsp
  task automatic bisnp_stream(string name, output int cycles);
    u_device.done_log.delete();
    u_device.record_done = 1;
    foreach (stream_addr[i]) u_device.issue_bisnp(BISNP_INV, stream_addr[i]);
    u_device.wait_idle(20000, name);
    u_device.record_done = 0;
    cycles = steady_span(name, u_device.done_log);
  endtask

  // Agent 0 runs the plan (one operation, first line, stride), after the
  // reference model has taken it.
  task automatic start_agent_stream(string name, logic [1:0] operation, line_t first, int stride, bit dirty);
    agent_outcome_t outcome;
    foreach (stream_addr[i]) begin
      outcome = u_device.model.agent_request(0, operation, stream_addr[i], dirty);
      if (outcome.held || outcome.victim) fail($sformatf("bench: %s plans a held request or a victim", name));
      if (outcome.snoop) begin
        u_device.expected_snoops.push_back(stream_addr[i]);
        u_device.expected_snoop_ops.push_back(outcome.snoop_opcode);
      end
    end
    clear_counters();
    set_agent(0, 0, first, stride, stream_addr.size(), operation == AGENT_READ, operation == AGENT_RDOWN,
              operation == AGENT_EVICT, 16'h0001);
    enable_agents(4'h1);
  endtask

  // The transaction counter must reach the stream's length once the agent
  // is done, or the stream lost transactions.
  task automatic finish_agent_stream(string name, output bit complete);
    logic [31:0] value;
    wait_agents_done(4'h1, 300);
    u_device.wait_idle(20000, name);
    repeat (20) @(negedge core_clk);
    read_counter(COUNT_TRANSACTIONS, value);
    enable_agents(4'h0);
    complete = value == stream_addr.size();
    if (!complete) fail($sformatf("%s: COUNTER 10 (transactions) = %0d after %0d agent requests", name, value,
                                  stream_addr.size()));
  endtask

  // Agent requests that stay inside the block are timed by the transaction
  // counter, read twice while the stream runs. The reads start 2,000 ns
  // apart, a whole number of the 20 ns in which the two clocks repeat their
  // phase, so the core side samples the counter exactly AGENT_WINDOW cycles
  // apart. The cycle counter read after each one proves it.
  localparam int AGENT_WINDOW = 1600;

  task automatic agent_stream(string name, logic [1:0] operation, line_t first, int stride, output int cycles);
    logic [31:0] first_count;
    logic [31:0] last_count;
    logic [31:0] first_cycle;
    logic [31:0] last_cycle;
    logic [31:0] value;
    realtime start;
    realtime first_taken;
    realtime last_taken;
    int tries;
    int done;
    bit complete;

    cycles = STREAM_FAILED;
    plan_lines(first, stride);
    start_agent_stream(name, operation, first, stride, 0);

    // past the lead-in
    tries = 0;
    do begin
      read_counter(COUNT_TRANSACTIONS, value);
      tries++;
    end while (value < LEAD_IN && tries < 200);

    // two samples
    @(negedge mgmt_clk);
    start = $realtime;
    read_counter(COUNT_TRANSACTIONS, first_count);
    first_taken = u_mgmt.taken_time;
    read_counter(COUNT_CYCLES, first_cycle);
    while ($realtime < start + AGENT_WINDOW * core_period - 0.001) @(negedge mgmt_clk);
    read_counter(COUNT_TRANSACTIONS, last_count);
    last_taken = u_mgmt.taken_time;
    read_counter(COUNT_CYCLES, last_cycle);
    finish_agent_stream(name, complete);

    done = int'(last_count - first_count);
    $display("%s: %0d to %0d transactions in the %0d cycles from cycle %0d", name, first_count, last_count,
             int'(last_cycle - first_cycle), first_cycle);
    if (first_count < LEAD_IN || last_count + 8 > stream_addr.size() || done <= 0) begin
      fail($sformatf("%s: samples at %0d and %0d transactions are not inside the stream", name, first_count, last_count));
    end else if (last_cycle - first_cycle != AGENT_WINDOW || last_taken - first_taken > AGENT_WINDOW * core_period + 0.001 ||
                 last_taken - first_taken < AGENT_WINDOW * core_period - 0.001) begin
      fail($sformatf("%s: samples %0d cycles (%.3f ns) apart, expected %0d", name, last_cycle - first_cycle,
                     last_taken - first_taken, AGENT_WINDOW));
    end else if (complete) begin
      cycles = (STEADY * AGENT_WINDOW + done / 2) / done;
    end
  endtask

  // Agent RdOwn of lines that the device holds dirty: each one snoops the
  // device, which forwards the line (RspIFwdM with data). Timed by the
  // SnpInv at the H2D request port.
  task automatic agent_snoop_stream(string name, line_t first, int stride, output int cycles);
    bit complete;
    plan_lines(first, stride);
    foreach (stream_addr[i]) begin
      if (u_device.line_state(stream_addr[i]) != MESI_E) fail($sformatf("bench: %s: line %012h not held in E", name, stream_addr[i]));
      else u_device.dlines[stream_addr[i]].dirty = 1;
    end
    u_device.snoop_edge.delete();
    u_device.go_edge_log.delete();
    u_device.log_snoops = 1;
    start_agent_stream(name, AGENT_RDOWN, first, stride, 1);
    finish_agent_stream(name, complete);
    u_device.log_snoops = 0;
    cycles = steady_span(name, u_device.snoop_edge);
    if (!complete) cycles = STREAM_FAILED;
  endtask

  // Every kind of stream on the exact lines from line first with a
  // stride: 2 keeps to the bank of line first, 1 alternates banks.
  task automatic stream_set(line_t first, int stride);
    string suffix;
    bit alternating;
    int cycles;
    alternating = stride == 1;
    suffix = alternating ? "-alternating" : $sformatf("-bank-%0d", first[0]);

    // device requests: the first allocates every line, and the device ends with E
    plan_stream(D2H_RDOWN, first, stride);
    device_stream({"device-own", suffix}, 0, cycles);
    report_stream({"device-own", suffix}, cycles, alternating);
    plan_stream(D2H_DIRTYEVICT, first, stride);
    device_stream({"dirty-evict", suffix}, 0, cycles);
    report_stream({"dirty-evict", suffix}, cycles, alternating);
    plan_stream(D2H_RDSHARED, first, stride);
    device_stream({"device-read", suffix}, 0, cycles);
    report_stream({"device-read", suffix}, cycles, alternating);
    plan_stream(D2H_CLEANEVICT, first, stride);
    device_stream({"clean-evict", suffix}, 0, cycles);
    report_stream({"clean-evict", suffix}, cycles, alternating);

    // agents snoop the device, which takes the lines again first
    plan_stream(D2H_RDOWN, first, stride);
    device_stream("device refill", 0, cycles);
    agent_snoop_stream({"agent-snoop", suffix}, first, stride, cycles);
    report_stream({"agent-snoop", suffix}, cycles, alternating);

    // BISnpInv takes the lines from agent 0, which then reads, owns and evicts them
    plan_lines(first, stride);
    bisnp_stream({"bisnp", suffix}, cycles);
    report_stream({"bisnp", suffix}, cycles, alternating);
    agent_stream({"agent-read", suffix}, AGENT_READ, first, stride, cycles);
    report_stream({"agent-read", suffix}, cycles, alternating);
    agent_stream({"agent-own", suffix}, AGENT_RDOWN, first, stride, cycles);
    report_stream({"agent-own", suffix}, cycles, alternating);
    agent_stream({"agent-evict", suffix}, AGENT_EVICT, first, stride, cycles);
    report_stream({"agent-evict", suffix}, cycles, alternating);

    // versions after the agents' writes
    for (int i = 0; i < stream_addr.size(); i += 97) device_op(D2H_RDSHARED, stream_line(first, stride, i));
  endtask

  // Device reads of the clean stream region: one set, one line, and
  // random lines and opcodes over both banks
  task automatic clean_stream(string name, int kind, output int cycles);
    line_t addr;
    logic [4:0] opcode;
    int pick;
    stream_addr.delete();
    stream_op.delete();
    for (int i = 0; i < BANK_LINES; i++) begin
      opcode = D2H_RDSHARED;
      case (kind)
        0: addr = STREAM_BASE | (line_t'(i + 1024) << 9) | 46'h0A3;
        1: addr = STREAM_BASE | 46'h30_0155;
        default: begin
          addr = STREAM_BASE | 46'h40_0000 | line_t'(random_below(4096));
          pick = random_below(100);
          if (pick < 45) opcode = D2H_RDSHARED;
          else if (pick < 60) opcode = D2H_RDANY;
          else if (pick < 70) opcode = D2H_RDOWN;
          else if (pick < 85) opcode = D2H_RDCURR;
          else if (pick < 95) opcode = D2H_CLEANEVICT;
          else opcode = D2H_CLEANEVICTNODATA;
        end
      endcase
      stream_addr.push_back(addr);
      stream_op.push_back(opcode);
    end
    device_stream(name, 1, cycles);
  endtask

  // Bank-alternating RdOwn stream in which every request misses and evicts
  // a line that the device holds: 2,048 sequential lines fill every way of
  // the empty directory, and the stream goes on with the next 2,048 lines.
  // Each SnpInv is answered 32 edges (40 ns) after the device takes it.
  task automatic victim_stream(output int cycles);
    int snoops_before;
    logic [31:0] value;
    snoops_before = u_device.snoops_seen;
    for (int i = 0; i < 2048; i++) void'(u_device.issue(D2H_RDOWN, STREAM_BASE | 46'h60_0000 | line_t'(i), 1));
    u_device.wait_idle(20000, "directory fill");
    if (u_device.snoops_seen != snoops_before) begin
      fail($sformatf("directory fill: %0d snoops, expected none into an empty directory",
                     u_device.snoops_seen - snoops_before));
    end

    u_device.snoop_delay_min = 32;
    u_device.snoop_delay_max = 32;
    snoops_before = u_device.snoops_seen;
    stream_addr.delete();
    stream_op.delete();
    for (int i = 0; i < 2 * BANK_LINES; i++) begin
      stream_addr.push_back(STREAM_BASE | 46'h60_0000 | line_t'(2048 + i));
      stream_op.push_back(D2H_RDOWN);
    end
    device_stream("victim-alternating", 1, cycles);
    if (u_device.snoops_seen - snoops_before != stream_addr.size()) begin
      fail($sformatf("victim-alternating: %0d victim snoops for %0d misses into a full directory",
                     u_device.snoops_seen - snoops_before, stream_addr.size()));
      cycles = STREAM_FAILED;
    end
    u_device.snoop_delay_min = 0;
    u_device.snoop_delay_max = 0;
    read_counter(COUNT_LATENCY, value);
    $display("victim-alternating: longest entry life %0d cycles (COUNTER 11)", value);
  endtask

  // run selection
  initial begin
    int watchdog_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    rng = 64'hD1B54A32D192ED03 ^ (64'(seed_value) * 64'h9E3779B97F4A7C15);
    failures = 0;
    expected_errors = 0;
    expected_soft = 0;
    release_edge = 0;
    count_origin = 0;
    core_low_edges = 0;
    mgmt_low_edges = 0;
    core_fall_time = 0;
    judge = 0;
    core_released = 0;
    mgmt_check_core = 1;
    traffic_on = 0;
    traffic_running = 0;
    idle_window = 0;
    core_rst_n = 0;
    mgmt_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;

    // watchdog, longer for the entry lives of 2^16 cycles in the timeouts run
    watchdog_ns = test_name == "timeouts" ? 600000 : 400000;
    fork
      begin
        #(watchdog_ns * 1.0ns);
        $display("BENCH FAIL: watchdog at %0t in run %s", $realtime, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // both resets from time zero, held past eight cycles of each clock
    repeat (8) @(negedge core_clk);
    u_device.seed(seed_value * 7 + 3);
    u_device.active = 1;
    judge = 1;
    repeat (32) @(negedge core_clk);
    u_mgmt.active = 1;
    mgmt_rst_n = 1;
    core_reset_end();

    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "first_beat": run_first_beat();
      "regions": run_regions();
      "errors": run_errors();
      "agents": run_agents();
      "victims": run_victims();
      "replay": begin
        run_replay();
        core_reset(12);
        run_timeout();
        core_reset(12);
        run_table();
        core_reset(12);
        run_final_writes();
      end
      "races": run_races();
      "timeouts": run_timeouts();
      "random": run_random();
      "table": run_table();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    failures += u_device.failures + u_mgmt.failures;
    if (failures != 0) begin
      $display("run %s: %0d failures", test_name, failures);
      $display("BENCH FAIL");
    end else begin
      $display("run %s: done at %0t", test_name, $realtime);
      $display("BENCH PASS");
    end
    $finish;
  end

  // --------------------------------------------------------------------
  // workload: the three figures from every kind of stream, and a sustained
  // mix on every channel for the activity
  task automatic run_workload();
    int lookup;
    int cycles;

    wait_sweep();
    configure_standard(0, 0);
    measure_lookup(lookup);
    $display("FIGURE lookup_cycles %0d", lookup);
    worst_one_bank = 0;
    worst_alternating = 0;

    // clean region
    clean_stream("same-set", 0, cycles);
    report_stream("same-set", cycles, 0);
    clean_stream("same-line", 1, cycles);
    report_stream("same-line", cycles, 0);
    clean_stream("random", 2, cycles);
    report_stream("random", cycles, 0);
    final_checks(1);

    // every kind in bank 0, in bank 1, then alternating banks, each on an
    // empty directory
    core_reset(12);
    wait_sweep();
    configure_standard(0, 0);
    stream_set('0, 2);
    final_checks(1);

    core_reset(12);
    wait_sweep();
    configure_standard(0, 0);
    stream_set(46'h1, 2);
    final_checks(1);
    $display("FIGURE worst_stream_cycles %0d", worst_one_bank);

    core_reset(12);
    wait_sweep();
    configure_standard(0, 0);
    stream_set('0, 1);
    final_checks(1);

    core_reset(12);
    wait_sweep();
    configure_standard(0, 0);
    victim_stream(cycles);
    report_stream("victim-alternating", cycles, 1);
    final_checks(1);
    $display("FIGURE alternating_cycles %0d", worst_alternating);

    // sustained mix with agents, BISnp and back-pressure
    core_reset(12);
    wait_sweep();
    configure_standard(1, 1);
    set_agent(0, 1, '0, 1, 0, 6, 3, 2, 16'h1234);
    set_agent(1, 1, 46'h40, 3, 0, 4, 4, 4, 16'h0BAD);
    set_agent(2, 2, '0, 5, 0, 8, 2, 3, 16'h7001);
    set_agent(3, 2, 46'h11, 1, 0, 2, 6, 4, 16'hCAFE);
    for (int c = 0; c < 4; c++) u_device.ready_pct[c] = 85;
    u_device.snoop_delay_min = 2;
    u_device.snoop_delay_max = 24;
    u_device.pull_delay = 3;
    enable_agents(4'hF);
    $display("FIGURE mix_start_ns %0d", longint'($realtime / 1.0ns));
    traffic_on = 1;
    fork
      traffic(35, 12, 40);
    join_none
    repeat (16000) @(negedge core_clk);
    enable_agents(4'h0);
    stop_traffic();
    $display("FIGURE mix_end_ns %0d", longint'($realtime / 1.0ns));
    u_device.wait_idle(20000, "workload mix");
    for (int c = 0; c < 4; c++) u_device.ready_pct[c] = 100;

    // idle with the configuration static, for the idle power
    repeat (50) @(negedge core_clk);
    $display("FIGURE idle_start_ns %0d", longint'($realtime / 1.0ns));
    idle_window = 1;
    repeat (2000) @(negedge core_clk);
    idle_window = 0;
    $display("FIGURE idle_end_ns %0d", longint'($realtime / 1.0ns));
    final_checks(1);
  endtask

  // --------------------------------------------------------------------
  // resets: each domain alone, mid-traffic and mid-access, and an access
  // in the first cycle after each reset ends
  task automatic run_resets();
    logic [3:0] status;
    logic [31:0] data;
    logic [63:0] records [$];
    int stale;
    longint taken_before;

    wait_sweep();
    configure_standard(1, 0);
    u_mgmt.write(REG_TIMEOUT, 32'h0000_0123);

    // core reset in mid-traffic, with a management access cut by it
    traffic_on = 1;
    fork
      traffic(30, 10, 24);
    join_none
    repeat (600) @(negedge core_clk);
    taken_before = u_mgmt.words_taken;
    fork
      begin
        mgmt_access(4'h2, REG_ID, '0, status, data);
        if (status != 4'h3) fail($sformatf("access cut by a core reset answered status %0d, expected 3", status));
      end
      begin
        wait_request_taken(taken_before);
        stop_traffic();
        core_reset_begin();
      end
    join
    repeat (6) @(negedge core_clk);
    u_device.active = 1;
    repeat (34) @(negedge core_clk);

    // first cycle after the release: a device read, a BISnp and a register read
    core_reset_end();
    void'(u_device.issue(D2H_RDSHARED, exact_line(5)));
    u_device.issue_bisnp(BISNP_CUR, exact_line(6));
    u_mgmt.read_expect(REG_ID, ID_VALUE);
    u_device.wait_idle(3000, "first device read after core reset");
    u_mgmt.read_expect(12'h050, 32'h0, 32'h1);
    u_mgmt.read_expect(REG_TIMEOUT, 32'h0);

    // the device abandoned its exchanges: stale answers are logged
    stale = 0;
    u_device.send_response(RSP_IHITI, 12'd3);
    u_device.send_data(12'd4, 0, 0, line_payload(exact_line(9), 8'd1));
    u_device.wait_idle(200, "stale messages");
    repeat (20) @(negedge core_clk);
    read_log(records);
    foreach (records[i]) begin
      if (records[i][63:58] == EV_STALE_ID) stale++;
      else if (records[i][63:58] != EV_NO_MATCH) fail($sformatf("unexpected record after core reset: %s", record_text(records[i])));
    end
    if (stale != 2) fail($sformatf("%0d stale-message records after core reset, expected 2", stale));
    mgmt_read(REG_COUNTER + 4 * COUNT_ERRORS, data);
    if (data < 1 || data > 4) fail($sformatf("COUNTER 8 = %0d after two stale messages and two no-match events", data));
    clear_counters();
    u_mgmt.read_expect(REG_COUNTER + 4 * COUNT_ERRORS, 32'h0);

    // short core reset of 8 cycles during a management access
    configure_standard(1, 0);
    taken_before = u_mgmt.words_taken;
    fork
      begin
        mgmt_access(4'h2, REG_STATUS, '0, status, data);
        if (status != 4'h3) fail($sformatf("access during an 8-cycle core reset answered status %0d, expected 3", status));
      end
      begin
        wait_request_taken(taken_before);
        core_reset(8);
      end
    join
    u_mgmt.read_expect(REG_ID, ID_VALUE);
    wait_sweep();
    u_mgmt.read_expect(REG_STATUS, 32'h1, 32'h1);

    // management reset alone, mid-access and mid-traffic
    configure_standard(1, 0);
    u_mgmt.write(REG_TIMEOUT, 32'h0000_0055);
    traffic_on = 1;
    fork
      traffic(30, 10, 24);
    join_none
    repeat (300) @(negedge core_clk);
    taken_before = u_mgmt.words_taken;
    fork
      begin
        mgmt_access(4'h1, REG_TIMEOUT, 32'h0000_0777, status, data);
      end
      begin
        wait_request_taken(taken_before);
        mgmt_reset(10);
      end
    join
    mgmt_read(REG_TIMEOUT, data);
    if (data != 32'h55 && data != 32'h777) fail($sformatf("TIMEOUT = %08h after a management reset", data));
    u_mgmt.read_expect(12'h040, DEVICE_BASE[31:0]);
    u_mgmt.read_expect(12'h050, 32'h1, 32'h1);
    mgmt_sync();
    repeat (200) @(negedge core_clk);
    if (!u_mgmt.quiet()) fail("an answer arrived that nobody asked for after the management reset");

    // management reset while idle, and an access in its first cycle after
    mgmt_reset(8);
    u_mgmt.read_expect(REG_ID, ID_VALUE);

    // a read header offered into management resets of three lengths
    for (int length = 8; length <= 12; length += 2) mgmt_reset_offered(length);
    repeat (400) @(negedge core_clk);
    stop_traffic();
    u_device.wait_idle(8000, "traffic around the management reset");
    final_checks(1);

    // Under test_mode the reset port reaches the flops past the
    // synchronizer, so the internal reset falls in the cycle after edge
    // r - 1, and the sweep window moves with it.
    test_mode = 1;
    core_reset(12);
    release_edge = release_edge - 1 - RELEASE_EDGES;
    count_origin = release_edge;
    wait_sweep();
    configure_standard(0, 0);
    device_op(D2H_RDOWN, exact_line(3));
    bisnp_op(BISNP_CUR, exact_line(3));
    test_mode = 0;
    device_op(D2H_RDSHARED, exact_line(3));
    final_checks(1);
  endtask

  // --------------------------------------------------------------------
  // first_beat: one beat after a long idle on every inbound channel, and
  // back-pressure on every outbound channel
  task automatic run_first_beat();
    wait_sweep();
    configure_standard(1, 0);

    // request and BISnp after idle
    repeat (300) @(negedge core_clk);
    device_op(D2H_RDOWN, exact_line(1));
    repeat (300) @(negedge core_clk);
    bisnp_op(BISNP_CUR, exact_line(1));

    // data after idle: the pull is answered 200 cycles late
    u_device.pull_delay = 200;
    device_op(D2H_DIRTYEVICT, exact_line(1));
    u_device.pull_delay = 0;
    device_op(D2H_RDSHARED, exact_line(1));

    // response after idle: a victim snoop answered 200 cycles late
    for (int t = 0; t < 4; t++) device_op(D2H_RDSHARED, DEVICE_BASE | 46'h10 | (line_t'(t) << 9));
    u_device.snoop_delay_min = 200;
    u_device.snoop_delay_max = 200;
    device_op(D2H_RDSHARED, DEVICE_BASE | 46'h10 | (line_t'(4) << 9));
    u_device.snoop_delay_min = 0;
    u_device.snoop_delay_max = 0;

    final_checks(1);

    // each outbound channel held off for 60 cycles under traffic
    core_reset(12);
    wait_sweep();
    configure_standard(1, 0);
    for (int c = 0; c < 4; c++) begin
      u_device.ready_low[c] = 1;
      traffic_on = 1;
      fork
        traffic(30, 20, 16);
      join_none
      repeat (60) @(negedge core_clk);
      u_device.ready_low[c] = 0;
      repeat (100) @(negedge core_clk);
      stop_traffic();
      u_device.wait_idle(4000, "back-pressure");
    end

    // random back-pressure on all four
    for (int c = 0; c < 4; c++) u_device.ready_pct[c] = 30;
    traffic_on = 1;
    fork
      traffic(40, 15, 24);
    join_none
    repeat (3000) @(negedge core_clk);
    stop_traffic();
    u_device.wait_idle(8000, "random back-pressure");
    for (int c = 0; c < 4; c++) u_device.ready_pct[c] = 100;
    final_checks(1);
  endtask

  // --------------------------------------------------------------------
  // regions: decode, no-match and its errors, register access errors
  task automatic run_regions();
    logic [63:0] records [$];
    logic [3:0] status;
    logic [31:0] data;
    line_t bases [8];
    int sizes [8];
    bit enables [8];
    logic [5:0] codes [$];
    line_t addrs [$];
    logic [4:0] opcodes [8];
    line_t addr;

    wait_sweep();
    u_mgmt.read_expect(REG_ID, ID_VALUE);
    u_mgmt.read_expect(REG_STATUS, 32'h1, 32'h1);

    // every region disabled after reset: everything is no-match
    opcodes = '{D2H_RDCURR, D2H_RDOWN, D2H_RDSHARED, D2H_RDANY, D2H_RDOWNNODATA, D2H_CLEANEVICT, D2H_DIRTYEVICT,
                D2H_CLEANEVICTNODATA};
    for (int i = 0; i < 8; i++) begin
      addr = DEVICE_BASE | line_t'(i);
      device_op(opcodes[i], addr);
      codes.push_back(EV_NO_MATCH);
      addrs.push_back(addr);
    end

    // eight regions of different sizes, two of them disabled
    for (int r = 0; r < 8; r++) begin
      sizes[r] = 4 + 2 * r;
      bases[r] = line_t'(r + 1) << 24;
      enables[r] = (r != 2 && r != 5);
      set_region(r, bases[r], sizes[r], enables[r]);
    end
    mgmt_sync();
    for (int r = 0; r < 8; r++) begin
      u_mgmt.read_expect(12'h040 + 12'(r * 32), bases[r][31:0]);
      u_mgmt.read_expect(12'h044 + 12'(r * 32), {18'b0, bases[r][45:32]});
      u_mgmt.read_expect(12'h048 + 12'(r * 32), mask_of(sizes[r]) & 32'hFFFF_FFFF);
      u_mgmt.read_expect(12'h04C + 12'(r * 32), {18'b0, mask_of(sizes[r]) >> 32});
      u_mgmt.read_expect(12'h050 + 12'(r * 32), {31'b0, enables[r]}, 32'h1);
    end

    for (int r = 0; r < 8; r++) begin
      line_t last;
      last = bases[r] | ~mask_of(sizes[r]);

      // first and last line inside, and the lines either side
      device_op(D2H_RDSHARED, bases[r]);
      device_op(D2H_RDCURR, last);
      if (!enables[r]) begin
        codes.push_back(EV_NO_MATCH);
        addrs.push_back(bases[r]);
        codes.push_back(EV_NO_MATCH);
        addrs.push_back(last);
      end
      device_op(D2H_RDOWN, bases[r] - 1);
      codes.push_back(EV_NO_MATCH);
      addrs.push_back(bases[r] - 1);
      device_op(D2H_RDANY, last + 1);
      codes.push_back(EV_NO_MATCH);
      addrs.push_back(last + 1);
      bisnp_op(BISNP_INV, bases[r] | 46'h3);
      if (!enables[r]) begin
        codes.push_back(EV_NO_MATCH);
        addrs.push_back(bases[r] | 46'h3);
      end
      bisnp_op(BISNP_DATA, last + 1, int'(BIRSP_I));
      codes.push_back(EV_NO_MATCH);
      addrs.push_back(last + 1);
    end

    // unknown opcodes on a mapped line
    device_op(5'h1F, bases[0] | 46'h5);
    codes.push_back(EV_OPCODE);
    addrs.push_back(bases[0] | 46'h5);
    bisnp_op(4'h7, bases[0] | 46'h6, int'(BIRSP_I));
    codes.push_back(EV_OPCODE);
    addrs.push_back(bases[0] | 46'h6);

    // event records, in order
    repeat (20) @(negedge core_clk);
    read_log(records);
    if (records.size() != codes.size()) fail($sformatf("%0d log records, expected %0d", records.size(), codes.size()));
    for (int i = 0; i < records.size() && i < codes.size(); i++) begin
      if (records[i][63:58] != codes[i] || records[i][45:0] != addrs[i]) begin
        fail($sformatf("log record %0d is %s, expected code %02h line %012h", i, record_text(records[i]), codes[i],
                       addrs[i]));
      end
    end

    // register access errors
    mgmt_access(4'h2, 12'h3F0, '0, status, data);
    if (status != 4'h2) fail($sformatf("read of an unknown register: status %0d, expected 2", status));
    mgmt_access(4'h5, REG_ID, '0, status, data);
    if (status != 4'h1) fail($sformatf("unknown operation: status %0d, expected 1", status));
    // a write whose header carries last, and a read with a stray word
    u_mgmt.post(4'h1, REG_TIMEOUT, 32'h1234, 1, '0, '0, 1);
    u_mgmt.post(4'h2, REG_ID, 32'hDEAD_BEEF, 1, '0, '0, 2);
    u_mgmt.read_expect(REG_ID, ID_VALUE);
    u_mgmt.read_expect(REG_TIMEOUT, 32'h0);
    expected_soft = codes.size();
    final_checks(1);
  endtask

  // --------------------------------------------------------------------
  // errors: every class of device error is counted and logged
  task automatic run_errors();
    logic [63:0] records [$];
    logic [5:0] codes [$];
    logic [31:0] data;
    int stale_logged;
    int other;
    logic [31:0] dropped;

    wait_sweep();
    configure_standard(0, 0);

    // bad response to a victim snoop
    for (int t = 0; t < 4; t++) device_op(D2H_RDSHARED, DEVICE_BASE | 46'h22 | (line_t'(t) << 9));
    u_device.answer_override = RSP_VHITV;
    u_device.answer_override_valid = 1;
    device_op(D2H_RDSHARED, DEVICE_BASE | 46'h22 | (line_t'(4) << 9));
    codes.push_back(EV_RSP_UNEXPECTED);

    // unexpected bogus, missing bogus, poison
    device_op(D2H_RDOWN, exact_line(40));
    void'(u_device.issue(D2H_DIRTYEVICT, exact_line(40), 0, INJECT_BOGUS));
    u_device.wait_idle(2000, "unexpected bogus");
    codes.push_back(EV_BOGUS_UNEXPECTED);
    void'(u_device.issue(D2H_DIRTYEVICT, exact_line(41), 0, INJECT_CLEAN));
    u_device.wait_idle(2000, "missing bogus");
    codes.push_back(EV_BOGUS_MISSING);
    device_op(D2H_RDOWN, exact_line(42));
    void'(u_device.issue(D2H_DIRTYEVICT, exact_line(42), 0, INJECT_POISON));
    u_device.wait_idle(2000, "poison");
    codes.push_back(EV_POISON);

    // stale UQIDs: nothing is open
    repeat (20) @(negedge core_clk);
    u_device.send_data(12'd20, 0, 0, line_payload(exact_line(43), 8'd0));
    u_device.wait_idle(200, "stale data");
    repeat (20) @(negedge core_clk);
    codes.push_back(EV_STALE_ID);
    u_device.send_response(RSP_IHITSE, 12'd21);
    u_device.wait_idle(200, "stale response");
    codes.push_back(EV_STALE_ID);

    // payload mismatch
    device_op(D2H_RDOWN, exact_line(44));
    void'(u_device.issue(D2H_DIRTYEVICT, exact_line(44), 0, INJECT_PAYLOAD));
    u_device.wait_idle(2000, "payload mismatch");
    codes.push_back(EV_PAYLOAD_MISMATCH);

    expected_errors = codes.size();
    repeat (20) @(negedge core_clk);
    read_counter(COUNT_ERRORS, data);
    if (data != 32'(expected_errors)) fail($sformatf("COUNTER 8 = %0d after %0d injected errors", data, expected_errors));
    read_log(records);
    if (records.size() != codes.size()) fail($sformatf("%0d log records, expected %0d", records.size(), codes.size()));
    for (int i = 0; i < records.size() && i < codes.size(); i++) begin
      $display("error record %0d: %s", i, record_text(records[i]));
      if (records[i][63:58] != codes[i]) fail($sformatf("log record %0d has code %02h, expected %02h", i,
                                                         records[i][63:58], codes[i]));
    end
    if (records.size() == codes.size()) begin
      if (records[4][57:46] + records[5][57:46] != 12'd41 || (records[4][57:46] != 12'd20 && records[4][57:46] != 12'd21)) begin
        fail("stale records do not carry the UQIDs 20 and 21");
      end
    end

    // A burst of stale data beats and no-match requests makes events collide
    // in the FIFO, so some are dropped; logged plus dropped must add up.
    clear_counters();
    expected_errors = 0;
    for (int i = 0; i < 40; i++) begin
      u_device.send_data(12'(24 + (i % 8)), 0, 0, '0);
      void'(u_device.issue(D2H_RDCURR, UNMAPPED | line_t'(i), 1));
    end
    expected_errors = 40;
    expected_soft = 40;
    u_device.wait_idle(2000, "event burst");
    repeat (20) @(negedge core_clk);
    read_counter(COUNT_DROPPED, dropped);
    read_log(records);
    stale_logged = 0;
    other = 0;
    foreach (records[i]) begin
      if (records[i][63:58] == EV_STALE_ID || records[i][63:58] == EV_NO_MATCH) stale_logged++;
      else other++;
    end
    $display("event burst: %0d logged, %0d dropped", stale_logged, dropped);
    if (other != 0) fail($sformatf("%0d unexpected records in the event burst", other));
    if (stale_logged + int'(dropped) != 80) fail($sformatf("%0d logged + %0d dropped events, expected 80", stale_logged, dropped));
    if (dropped == 0) fail("the event burst dropped nothing, so the overflow count is untested");
    u_mgmt.read_expect(REG_LOG_STATUS, 32'h8000_0000);
    u_mgmt.read_expect(REG_LOG_LO, 32'h0);
    final_checks(1);

    // clear
    clear_counters();
    expected_errors = 0;
    expected_soft = 0;
    u_mgmt.read_expect(REG_COUNTER + 4 * COUNT_DROPPED, 32'h0);
    final_checks(1);

    // stale data and a stale response that meet in the table
    stale_pair_sweep(12'h392, 12'h391);
    stale_pair_sweep(12'(ENTRIES - 1), 12'h000);
    expected_errors = 2;
    final_checks(1);
  endtask

  // A stale data beat taken at edge k and a stale response at edge k + d,
  // for d on both sides of the offset at which the two reach the table in
  // one cycle. Both events must be counted in COUNTER 8, and each must be
  // logged or counted as dropped in COUNTER 12.
  task automatic stale_pair_sweep(logic [11:0] data_uqid, logic [11:0] rsp_uqid);
    logic [63:0] records [$];
    logic [31:0] errors;
    logic [31:0] dropped;
    longint k;
    int logged [2];
    int other;

    for (int d = -4; d <= 7; d++) begin
      clear_counters();
      k = u_device.edge_count + 20;
      u_device.send_data_at(data_uqid, '0, k);
      u_device.send_response_at(RSP_IHITI, rsp_uqid, k + d);
      u_device.wait_idle(200, "stale pair");
      if (u_device.last_data_edge != k || u_device.last_rsp_edge != k + d) begin
        fail($sformatf("bench: stale pair: data at edge %0d and response at %0d, planned %0d and %0d",
                       u_device.last_data_edge, u_device.last_rsp_edge, k, k + d));
      end
      repeat (20) @(negedge core_clk);

      read_counter(COUNT_ERRORS, errors);
      read_counter(COUNT_DROPPED, dropped);
      read_log(records);
      logged = '{0, 0};
      other = 0;
      foreach (records[i]) begin
        if (records[i][63:58] == EV_STALE_ID && records[i][57:46] == data_uqid) logged[0]++;
        else if (records[i][63:58] == EV_STALE_ID && records[i][57:46] == rsp_uqid) logged[1]++;
        else other++;
      end
      $display("stale pair: data UQID %03h at edge k, response UQID %03h at k %s %0d: COUNTER 8 = %0d, %0d and %0d logged, COUNTER 12 = %0d",
               data_uqid, rsp_uqid, d < 0 ? "-" : "+", d < 0 ? -d : d, errors, logged[0], logged[1], dropped);
      if (errors != 2) begin
        fail($sformatf("stale data UQID %03h at edge k and response UQID %03h at k %s %0d: COUNTER 8 = %0d, expected 2",
                       data_uqid, rsp_uqid, d < 0 ? "-" : "+", d < 0 ? -d : d, errors));
      end
      if (other != 0 || logged[0] > 1 || logged[1] > 1 || logged[0] + logged[1] + int'(dropped) != 2) begin
        fail($sformatf("stale data UQID %03h at edge k and response UQID %03h at k %s %0d: %0d and %0d records, %0d others, COUNTER 12 = %0d",
                       data_uqid, rsp_uqid, d < 0 ? "-" : "+", d < 0 ? -d : d, logged[0], logged[1], other, dropped));
        foreach (records[i]) $display("  record %0d: %s", i, record_text(records[i]));
      end
    end
  endtask

  // --------------------------------------------------------------------
  // agents: device reads then an agent RdOwn to each line, and a snoop
  // queued behind a GO while h2d_rsp ready is held low
  task automatic run_agents();
    agent_outcome_t outcome;
    line_t late;

    wait_sweep();
    configure_standard(0, 0);
    for (int i = 0; i < 100; i++) begin
      void'(u_device.issue(D2H_RDSHARED, exact_line(i)));
    end
    u_device.wait_idle(4000, "100 device reads");

    // agent 0 takes every line: one SnpInv each
    set_agent(0, 0, line_t'(0), 1, 100, 0, 1, 0, 16'h0001);
    for (int i = 0; i < 100; i++) begin
      outcome = u_device.model.agent_request(0, AGENT_RDOWN, exact_line(i), 0);
      if (!outcome.snoop) fail("bench: agent RdOwn over a device S line predicts no snoop");
      u_device.expected_snoops.push_back(exact_line(i));
      u_device.expected_snoop_ops.push_back(SNP_INV);
    end
    u_device.snoop_delay_min = 0;
    u_device.snoop_delay_max = 30;
    enable_agents(4'h1);
    wait_agents_done(4'h1, 200);
    u_device.wait_idle(4000, "agent RdOwn snoops");
    repeat (50) @(negedge core_clk);
    if (u_device.snoops_seen != 100) fail($sformatf("%0d snoops for 100 agent RdOwn, expected 100", u_device.snoops_seen));

    // the device reads them back at version 1, and agent 0 is shared
    for (int i = 0; i < 100; i += 9) begin
      device_op(D2H_RDSHARED, exact_line(i));
      bisnp_op(BISNP_CUR, exact_line(i));
    end
    enable_agents(4'h0);

    // a snoop behind a GO that waits for h2d_rsp ready
    late = exact_line(200);
    u_device.ready_low[1] = 1;
    void'(u_device.issue(D2H_RDSHARED, late));
    repeat (40) @(negedge core_clk);
    set_agent(1, 0, line_t'(200), 1, 1, 0, 1, 0, 16'h0002);
    outcome = u_device.model.agent_request(1, AGENT_RDOWN, late, 0);
    u_device.expected_snoops.push_back(late);
    u_device.expected_snoop_ops.push_back(SNP_INV);
    u_device.log_snoops = 1;
    enable_agents(4'h2);
    repeat (300) @(negedge core_clk);
    if (u_device.snoop_edge.size() != 0) fail("the snoop left while the GO before it was held by h2d_rsp ready");
    u_device.ready_low[1] = 0;
    u_device.wait_idle(4000, "snoop behind a GO");
    u_device.log_snoops = 0;
    if (u_device.snoop_edge.size() != 1 || u_device.go_edge_log.size() < 1) begin
      fail($sformatf("%0d snoops and %0d GOs around the held GO", u_device.snoop_edge.size(), u_device.go_edge_log.size()));
    end else if (u_device.snoop_edge[0] < u_device.go_edge_log[0]) begin
      fail($sformatf("snoop at edge %0d left before the GO at edge %0d", u_device.snoop_edge[0], u_device.go_edge_log[0]));
    end
    wait_agents_done(4'h2, 100);
    enable_agents(4'h0);
    repeat (30) @(negedge core_clk);
    device_op(D2H_RDSHARED, late);
    final_checks(1);
  endtask

  // --------------------------------------------------------------------
  // victims: a full set with one way snooped and a miss into it; all ways
  // busy; an unheld way taken first, and a reallocated line at version 0
  task automatic run_victims();
    agent_outcome_t outcome;
    line_t set_a [6];
    line_t set_b [5];
    int seq;
    int evicted;

    wait_sweep();
    configure_standard(0, 0);
    for (int t = 0; t < 6; t++) set_a[t] = DEVICE_BASE | 46'h14 | (line_t'(t) << 9);
    for (int t = 0; t < 5; t++) set_b[t] = DEVICE_BASE | 46'h33 | (line_t'(t) << 9);

    // four device-held ways, then way 1 snooped for agent 0 and held
    for (int t = 0; t < 4; t++) device_op(D2H_RDSHARED, set_a[t]);
    set_agent(0, 0, set_a[1] & ~mask_of(12), 1, 1, 0, 1, 0, 16'h0003);
    outcome = u_device.model.agent_request(0, AGENT_RDOWN, set_a[1], 0);
    u_device.model.set_busy(set_a[1], 1);
    u_device.expected_snoops.push_back(set_a[1]);
    u_device.expected_snoop_ops.push_back(SNP_INV);
    u_device.hold_snoops = 1;
    enable_agents(4'h1);
    while (u_device.snoops_seen < 1) @(negedge core_clk);
    u_device.hold_snoops = 0;

    // a miss must take a way other than the busy one
    seq = u_device.issue(D2H_RDSHARED, set_a[4]);
    u_device.wait_requests(2000, "miss into a set with one busy way");
    repeat (20) @(negedge core_clk);
    $display("victims: miss into the full set took a way, %0d victim snoops so far", u_device.snoops_seen - 1);

    // all four busy: agents 1 to 3 take the other lines, answers held
    u_device.hold_snoops = 1;
    for (int a = 1; a < 4; a++) begin
      line_t target;
      target = (a == 1) ? set_a[4] : set_a[a];
      set_agent(a, 0, target & ~mask_of(12), 1, 1, 0, 1, 0, 16'h0010 + a);
      outcome = u_device.model.agent_request(a, AGENT_RDOWN, target, 0);
      u_device.model.set_busy(target, 1);
      if (outcome.snoop) begin
        u_device.expected_snoops.push_back(target);
        u_device.expected_snoop_ops.push_back(SNP_INV);
      end
    end
    enable_agents(4'hF);
    wait_agents_done(4'hE, 200);
    repeat (60) @(negedge core_clk);

    // the next miss into the set is held until an entry retires
    u_device.record_edges = 1;
    u_device.force_clean = 1;
    seq = u_device.issue(D2H_RDSHARED, set_a[5]);
    @(negedge core_clk);
    u_device.force_clean = 0;
    repeat (150) @(negedge core_clk);
    if (u_device.go_edge_of.exists(seq)) fail("a miss into a set with four busy ways was not held");
    u_device.release_snoops(5);
    u_device.wait_idle(4000, "held miss");
    repeat (40) @(negedge core_clk);

    // exactly one of the agents' lines left the directory for it
    evicted = 0;
    for (int t = 1; t < 5; t++) begin
      u_device.issue_bisnp(BISNP_CUR, set_a[t], -1);
      u_device.wait_idle(2000, "BISnpCur on the set");
      if (u_device.last_birsp == BIRSP_I) evicted++;
      else if (u_device.last_birsp != BIRSP_E) fail($sformatf("BISnpCur on an agent's M line answered %0h", u_device.last_birsp));
    end
    if (evicted != 1) fail($sformatf("%0d of the four agent lines left the directory for one miss, expected 1", evicted));
    enable_agents(4'h0);

    // An unheld way goes first, silently, and its line comes back at
    // version 0; the next miss then snoops the round-robin way.
    for (int t = 0; t < 4; t++) begin
      if (t == 2) begin
        device_op(D2H_RDOWN, set_b[t]);
        device_op(D2H_DIRTYEVICT, set_b[t]);
      end else begin
        device_op(D2H_RDSHARED, set_b[t]);
      end
    end
    device_op(D2H_RDSHARED, set_b[4]);
    if (u_device.model.tracked(set_b[2])) fail("bench: model kept the unheld line");
    device_op(D2H_RDSHARED, set_b[2]);
    final_checks(1);

    // busy way from the allocation, one and two bank-0 slots behind
    for (int gap = 1; gap <= 2; gap++) begin
      core_reset(12);
      victim_behind_allocation(gap);
    end
  endtask

  // The device fills one bank-0 set with B, C, D (S) and E (E), and agent 0
  // sends RdOwn B, then gap bank-0 slots later Read F, a fifth line of the
  // set. One slot behind, the miss's S3 finds B's entry only in the
  // allocation register, which the table does not hold yet. Both snoops wait
  // behind h2d_req_ready. B's way must stay out of victim choice, so the
  // round-robin pointer, at way 0 after the reset, passes B and takes C.
  task automatic victim_behind_allocation(int gap);
    agent_outcome_t outcome;
    line_t fill [4];
    line_t fresh;
    line_t middle;
    int snoops;

    wait_sweep();
    configure_standard(0, 0);
    fill = '{DEVICE_BASE | 46'h02A, DEVICE_BASE | 46'h42A, DEVICE_BASE | 46'h62A, DEVICE_BASE | 46'h82A};
    fresh = DEVICE_BASE | 46'h22A;
    middle = DEVICE_BASE | 46'h12A;
    for (int t = 0; t < 3; t++) device_op(D2H_RDSHARED, fill[t]);
    device_op(D2H_RDOWN, fill[3]);

    // One agent keeps the order fixed. Seed 0008h with Read and RdOwn
    // weighted 8 each gives RdOwn, Read, Read. With stride 200h the second
    // line is F; with stride 100h a line of another bank-0 set comes first.
    outcome = u_device.model.agent_request(0, AGENT_RDOWN, fill[0], 0);
    if (!outcome.snoop) fail("bench: agent RdOwn over a device S line predicts no snoop");
    u_device.model.set_busy(fill[0], 1);
    u_device.expected_snoops.push_back(fill[0]);
    u_device.expected_snoop_ops.push_back(SNP_INV);
    if (gap == 2) begin
      outcome = u_device.model.agent_request(0, AGENT_READ, middle, 0);
      if (outcome.snoop || outcome.victim) fail("bench: the read of the middle line predicts a snoop");
    end
    outcome = u_device.model.agent_request(0, AGENT_READ, fresh, 0);
    if (!outcome.victim || outcome.victim_addr != fill[1]) begin
      fail($sformatf("bench: the miss predicts victim %0d at %012h, expected C at %012h", outcome.victim,
                     outcome.victim_addr, fill[1]));
    end
    u_device.expected_snoops.push_back(outcome.victim_addr);
    u_device.expected_snoop_ops.push_back(SNP_INV);

    snoops = u_device.snoops_seen;
    u_device.ready_low[0] = 1;
    set_agent(0, 0, fill[0] & ~mask_of(12), gap == 1 ? 'h200 : 'h100, gap + 1, 8, 8, 0, 16'h0008);
    enable_agents(4'h1);
    wait_agents_done(4'h1, 100);
    repeat (100) @(negedge core_clk);
    u_device.ready_low[0] = 0;
    u_device.wait_idle(3000, $sformatf("busy allocation, gap %0d", gap));
    if (u_device.snoops_seen - snoops != 2) begin
      fail($sformatf("busy allocation, gap %0d: %0d snoops, expected SnpInv B and the victim SnpInv C", gap,
                     u_device.snoops_seen - snoops));
    end
    enable_agents(4'h0);
    repeat (20) @(negedge core_clk);

    // agent 0 owns B at version 1 and holds F in E
    bisnp_op(BISNP_CUR, fill[0], int'(BIRSP_E));
    device_op(D2H_RDSHARED, fill[0]);
    bisnp_op(BISNP_CUR, fresh, int'(BIRSP_E));
    if (u_device.model.version(fill[0]) != 1) fail("bench: the model does not give B version 1");
    $display("busy allocation, gap %0d: SnpInv B and victim SnpInv C, B read back at version 1", gap);
    final_checks(1);
  endtask

  // --------------------------------------------------------------------
  // replay: a same-line stream behind a snoop that the device answers
  // 200 ns late; the timeout logs one event
  task automatic run_replay();
    agent_outcome_t outcome;
    logic [63:0] records [$];
    logic [31:0] data;
    line_t line;
    int delay;
    int timeouts;

    wait_sweep();
    configure_standard(0, 0);
    line = exact_line(77);
    device_op(D2H_RDOWN, line);
    u_mgmt.write(REG_TIMEOUT, 32'd100);

    delay = int'(200.0 / core_period + 0.999);
    u_device.snoop_delay_min = delay;
    u_device.snoop_delay_max = delay;
    set_agent(0, 0, line & ~mask_of(12), 1, 1, 1, 0, 0, 16'h0005);
    outcome = u_device.model.agent_request(0, AGENT_READ, line, 0);
    if (!outcome.snoop) fail("bench: the model predicts no snoop for the agent");
    u_device.expected_snoops.push_back(line);
    u_device.expected_snoop_ops.push_back(SNP_DATA);
    for (int a = 1; a < 4; a++) begin
      set_agent(a, 0, line & ~mask_of(12), 0, 8, 1, 0, 0, 16'h0020 + a);
      outcome = u_device.model.agent_request(a, AGENT_READ, line, 0);
      if (outcome.snoop) fail("bench: the model predicts a second snoop on a shared line");
    end
    enable_agents(4'h1);
    while (u_device.snoops_seen < 1) @(negedge core_clk);

    // the stream: agents 1 to 3 and sixteen BISnpCur on the line, with
    // unrelated device reads beside them
    enable_agents(4'hF);
    for (int i = 0; i < 16; i++) u_device.issue_bisnp(BISNP_CUR, line, int'(BIRSP_S));
    for (int i = 0; i < 20; i++) void'(u_device.issue(D2H_RDSHARED, exact_line(300 + i)));
    wait_agents_done(4'hF, 400);
    u_device.wait_idle(4000, "same-line stream");
    u_device.snoop_delay_min = 0;
    u_device.snoop_delay_max = 0;
    repeat (40) @(negedge core_clk);
    device_op(D2H_RDSHARED, line);
    bisnp_op(BISNP_CUR, line);

    // one timeout event, and the round trip is counted
    read_counter(COUNT_LATENCY, data);
    if (data < 32'(delay)) fail($sformatf("COUNTER 11 (longest round trip) = %0d, below the %0d-cycle answer", data, delay));
    read_log(records);
    timeouts = 0;
    foreach (records[i]) begin
      if (records[i][63:58] == EV_TIMEOUT && records[i][45:0] == line) timeouts++;
      else fail($sformatf("unexpected record: %s", record_text(records[i])));
    end
    if (timeouts != 1) fail($sformatf("%0d timeout records for one late snoop answer, expected 1", timeouts));
    expected_soft = 1;
    enable_agents(4'h0);
    final_checks(1);
  endtask

  // --------------------------------------------------------------------
  // timeout: a write pull whose data comes late, against limits around its
  // entry's life (COUNTER 11). An entry that never gets older than the limit,
  // or any entry under limit 0, logs nothing. One that outlives the limit by
  // more than the scan's ENTRIES + 2 cycles logs exactly one timeout with
  // its UQID and line, and stays valid.
  task automatic timeout_trial(line_t line, int limit, int pull_delay, output int life);
    logic [63:0] records [$];
    logic [31:0] data;
    int timeouts;

    device_op(D2H_RDOWN, line);
    u_mgmt.write(REG_TIMEOUT, 32'(limit));
    clear_counters();
    u_device.pull_delay = pull_delay;
    device_op(D2H_DIRTYEVICT, line);
    u_device.pull_delay = 0;
    repeat (ENTRIES + 20) @(negedge core_clk);

    read_counter(COUNT_LATENCY, data);
    life = int'(data);
    read_log(records);
    timeouts = 0;
    foreach (records[i]) begin
      if (records[i][63:58] == EV_TIMEOUT && records[i][57:46] == 12'(u_device.last_pull_uqid) &&
          records[i][45:0] == line) begin
        timeouts++;
      end else begin
        fail($sformatf("timeout, limit %0d: unexpected record %s for the pull with UQID %0d on line %012h", limit,
                       record_text(records[i]), u_device.last_pull_uqid, line));
      end
    end
    $display("timeout: limit %0d, entry life %0d cycles, %0d timeout records", limit, life, timeouts);
    if ((limit == 0 || life <= limit) && timeouts != 0) begin
      fail($sformatf("timeout: an entry of %0d cycles under limit %0d logged %0d timeouts", life, limit, timeouts));
    end
    if (limit != 0 && life >= limit + ENTRIES + 5 && timeouts != 1) begin
      fail($sformatf("timeout: an entry of %0d cycles under limit %0d logged %0d timeouts, expected 1", life, limit,
                     timeouts));
    end
    if (timeouts > 1) fail($sformatf("timeout: %0d timeout records for one entry", timeouts));
    read_counter(COUNT_ERRORS, data);
    if (data != 32'(timeouts)) fail($sformatf("timeout: COUNTER 8 = %0d after %0d timeout events", data, timeouts));
  endtask

  task automatic run_timeout();
    logic [63:0] records [$];
    logic [31:0] data;
    int life;
    int base_life;
    int limits [$];
    line_t line;
    int uqid;

    wait_sweep();
    configure_standard(0, 0);
    u_mgmt.read_expect(REG_TIMEOUT, 32'h0);

    // limit 0, then limits from above the entry's life to well below it
    timeout_trial(exact_line(60), 0, 100, base_life);
    limits = '{base_life + 2, base_life, base_life - 1, base_life - 20, base_life - ENTRIES - 5,
               base_life - ENTRIES - 20, 1};
    foreach (limits[i]) timeout_trial(exact_line(61 + i), limits[i], 100, life);

    // A pull held far past the limit: one event only, and the entry keeps
    // its line until the data arrives.
    line = exact_line(80);
    device_op(D2H_RDOWN, line);
    u_mgmt.write(REG_TIMEOUT, 32'd40);
    clear_counters();
    u_device.hold_pulls = 1;
    void'(u_device.issue(D2H_DIRTYEVICT, line));
    u_device.wait_requests(2000, "held pull");
    uqid = u_device.last_pull_uqid;
    void'(u_device.issue(D2H_RDCURR, line));
    for (int pass = 0; pass < 3; pass++) begin
      repeat (5 * ENTRIES) @(negedge core_clk);
      if (u_device.req_outstanding != 1) fail("timeout: a RdCurr passed the timed-out entry of its line");
      read_log(records);
      if (pass == 0 && (records.size() != 1 || records[0][63:58] != EV_TIMEOUT || records[0][57:46] != 12'(uqid) ||
                        records[0][45:0] != line)) begin
        fail($sformatf("timeout: %0d records for a pull held past the limit, expected one timeout for UQID %0d", records.size(),
                       uqid));
        foreach (records[i]) $display("  record %0d: %s", i, record_text(records[i]));
      end
      if (pass != 0 && records.size() != 0) fail($sformatf("timeout: a second record %s", record_text(records[0])));
    end
    u_device.release_snoops(0);
    u_device.wait_idle(2000, "held pull released");
    repeat (20) @(negedge core_clk);
    expected_errors = 1;
    final_checks(1);
  endtask

  // --------------------------------------------------------------------
  // races: the message-model counterexamples, and agents enabled with a
  // device request in the first cycle after a core reset
  task automatic run_races();
    agent_outcome_t outcome;
    line_t line;
    int snoops;

    wait_sweep();
    configure_standard(0, 0);

    // DirtyEvict crossing a SnpData: the eviction data is bogus after RspSFwdM
    line = exact_line(10);
    device_op(D2H_RDOWN, line);
    u_device.dlines[line].dirty = 1;
    set_agent(0, 0, line & ~mask_of(12), 1, 1, 1, 0, 0, 16'h0007);
    outcome = u_device.model.agent_request(0, AGENT_READ, line, 1);
    if (!outcome.snoop) fail("bench: the model predicts no snoop for the agent");
    u_device.expected_snoops.push_back(line);
    u_device.expected_snoop_ops.push_back(SNP_DATA);
    u_device.hold_snoops = 1;
    snoops = u_device.snoops_seen;
    enable_agents(4'h1);
    while (u_device.snoops_seen == snoops) @(negedge core_clk);
    void'(u_device.issue(D2H_DIRTYEVICT, line));
    repeat (30) @(negedge core_clk);
    u_device.release_snoops(3);
    u_device.wait_idle(3000, "DirtyEvict crossing SnpData");
    if (u_device.last_answer[line] != RSP_SFWDM) fail("bench: the device did not answer RspSFwdM");
    enable_agents(4'h0);
    repeat (30) @(negedge core_clk);
    device_op(D2H_RDSHARED, line);
    bisnp_op(BISNP_CUR, line);

    // DirtyEvict at I, on a miss and on a tracked line
    device_op(D2H_DIRTYEVICT, exact_line(11));
    device_op(D2H_RDSHARED, exact_line(12));
    device_op(D2H_CLEANEVICT, exact_line(12));
    device_op(D2H_DIRTYEVICT, exact_line(12));
    device_op(D2H_RDCURR, exact_line(12));

    // CleanEvict crossing a SnpInv
    line = exact_line(13);
    device_op(D2H_RDOWN, line);
    set_agent(1, 0, line & ~mask_of(12), 1, 1, 0, 1, 0, 16'h0008);
    outcome = u_device.model.agent_request(1, AGENT_RDOWN, line, 0);
    if (!outcome.snoop) fail("bench: the model predicts no snoop for the agent");
    u_device.expected_snoops.push_back(line);
    u_device.expected_snoop_ops.push_back(SNP_INV);
    u_device.hold_snoops = 1;
    snoops = u_device.snoops_seen;
    enable_agents(4'h2);
    while (u_device.snoops_seen == snoops) @(negedge core_clk);
    void'(u_device.issue(D2H_CLEANEVICT, line));
    repeat (30) @(negedge core_clk);
    u_device.release_snoops(3);
    u_device.wait_idle(3000, "CleanEvict crossing SnpInv");
    enable_agents(4'h0);
    repeat (30) @(negedge core_clk);
    device_op(D2H_RDSHARED, line);
    bisnp_op(BISNP_CUR, line);

    // SnpInv answered RspIFwdM, data ahead of the response
    line = exact_line(14);
    device_op(D2H_RDOWN, line);
    u_device.dlines[line].dirty = 1;
    set_agent(2, 0, line & ~mask_of(12), 1, 1, 0, 1, 0, 16'h0009);
    outcome = u_device.model.agent_request(2, AGENT_RDOWN, line, 1);
    if (!outcome.snoop) fail("bench: the model predicts no snoop for the agent");
    u_device.expected_snoops.push_back(line);
    u_device.expected_snoop_ops.push_back(SNP_INV);
    u_device.data_first = 1;
    u_device.snoop_delay_min = 6;
    u_device.snoop_delay_max = 6;
    enable_agents(4'h4);
    wait_agents_done(4'h4, 100);
    u_device.wait_idle(3000, "RspIFwdM");
    u_device.data_first = 0;
    u_device.snoop_delay_min = 0;
    u_device.snoop_delay_max = 0;
    enable_agents(4'h0);
    repeat (30) @(negedge core_clk);
    device_op(D2H_RDSHARED, line);
    final_checks(1);

    // Agent 3 enabled and a device read in the first cycle after a core
    // reset. The reset cleared every register, so agent 3 reads the base
    // of region 0 once with only the count, the mask, the base and the
    // enable written, and the enable may land before the sweep is done.
    // The agent must still wait for the sweep, or the sweep wipes its line.
    core_reset(16);
    void'(u_device.issue(D2H_RDSHARED, UNMAPPED));
    u_mgmt.write(REG_CONTROL, 32'h0000_0800);
    u_mgmt.write(12'h2CC, 32'h1);
    u_mgmt.write(12'h048, mask_of(12) & 32'hFFFF_FFFF);
    u_mgmt.write(12'h04C, 32'(mask_of(12) >> 32));
    u_mgmt.write(12'h040, DEVICE_BASE[31:0]);
    u_mgmt.write(12'h050, 32'h1);
    mgmt_sync();
    u_device.region_base[0] = DEVICE_BASE;
    u_device.region_mask[0] = mask_of(12);
    u_device.region_on[0] = 1;
    $display("races: agent 3 runnable from edge %0d, sweep ends at edge %0d", u_device.edge_count,
             release_edge + SWEEP_CYCLES);
    void'(u_device.model.agent_request(3, AGENT_READ, DEVICE_BASE, 0));
    wait_sweep();
    wait_agents_done(4'h8, 200);
    u_device.wait_idle(3000, "read after core reset");
    repeat (20) @(negedge core_clk);
    bisnp_op(BISNP_CUR, DEVICE_BASE);
    device_op(D2H_RDSHARED, DEVICE_BASE);
    bisnp_op(BISNP_CUR, DEVICE_BASE);
    enable_agents(4'h0);
    expected_errors = 0;
    expected_soft = 1;
    final_checks(0);

    core_reset(12);
    race_stale_data();

    core_reset(12);
    race_every_entry();

    core_reset(12);
    race_shared_read();

    core_reset(12);
    race_victim_evict();
  endtask

  // A request held on every entry index. DirtyEvicts of lines that the
  // device holds in E take all ENTRIES entries, their data held back. Then,
  // one line at a time, a RdShared of the line must wait for its pull: no GO
  // while the entry is open, and GO-S and data at the version that the
  // pull's data carries once it has arrived.
  task automatic race_every_entry();
    line_t line_of_uqid [ENTRIES];
    line_t line;
    int seq;
    longint go;
    longint data_edge;
    bit complete;

    wait_sweep();
    configure_standard(0, 0);

    // every entry an open pull, on lines of both banks
    for (int i = 0; i < ENTRIES; i++) void'(u_device.issue(D2H_RDOWN, exact_line(200 + i)));
    u_device.wait_requests(4000, "every entry: RdOwn fill");
    u_device.hold_pulls = 1;
    for (int i = 0; i < ENTRIES; i++) void'(u_device.issue(D2H_DIRTYEVICT, exact_line(200 + i)));
    u_device.wait_requests(4000, "every entry: held pulls");
    u_device.hold_pulls = 0;
    complete = u_device.uqids_open == ENTRIES;
    for (int e = 0; e < ENTRIES; e++) begin
      if (u_device.uqids[e].busy) line_of_uqid[e] = u_device.uqids[e].addr;
      else complete = 0;
    end
    if (!complete) begin
      fail($sformatf("every entry: %0d pulls open for %0d DirtyEvicts, expected UQIDs 0 to %0d", u_device.uqids_open,
                     ENTRIES, ENTRIES - 1));
      u_device.release_snoops(0);
      u_device.wait_idle(4000, "every entry: held pulls released");
      return;
    end

    // one held request a UQID, released by its own data beat
    u_device.record_edges = 1;
    for (int e = 0; e < ENTRIES; e++) begin
      line = line_of_uqid[e];
      seq = u_device.issue(D2H_RDSHARED, line);
      repeat (40) @(negedge core_clk);
      if (!u_device.taken_edge_of.exists(seq)) begin
        fail($sformatf("every entry: RdShared %012h not taken in 40 cycles", line));
      end else if (u_device.go_edge_of.exists(seq)) begin
        fail($sformatf("every entry: RdShared %012h got its GO at edge %0d while the pull with UQID %0d was open",
                       line, u_device.go_edge_of[seq], e));
      end
      u_device.retime_answer(12'(e), '0, u_device.edge_count + 1, u_device.edge_count + 1);
      u_device.wait_requests(2000, $sformatf("every entry: RdShared behind UQID %0d", e));
      data_edge = u_device.last_data_edge;
      go = u_device.go_edge_of.exists(seq) ? u_device.go_edge_of[seq] : 0;
      if (u_device.uqids[e].busy) begin
        fail($sformatf("every entry: the pull data of UQID %0d was not taken", e));
      end else if (go <= data_edge) begin
        fail($sformatf("every entry: RdShared %012h GO at edge %0d, not after the data of UQID %0d at edge %0d", line,
                       go, e, data_edge));
      end
    end
    u_device.record_edges = 0;
    $display("every entry: a RdShared waited behind each of UQIDs 0 to %0d", ENTRIES - 1);

    // the lines as the final writes and the reads left them
    for (int e = 0; e < ENTRIES; e += 7) bisnp_op(BISNP_CUR, line_of_uqid[e]);
    for (int e = 0; e < ENTRIES; e += 5) device_op(D2H_RDCURR, line_of_uqid[e]);
    final_checks(1);
  endtask

  // A stale data beat for the UQID of a pull that is about to be allocated.
  // With one entry free the pull must take it, so its UQID is known before
  // the DirtyEvict is sent. An uncontended request taken at edge k reaches
  // S4 after edge k + 6 + w, its allocation is registered at k + 7 + w and
  // written into the table a cycle later, so a beat taken at k + 2 + w to
  // k + 7 + w finds no entry waiting for data. It must be logged as stale
  // and dropped, the entry must keep its line until the pull's own data
  // arrives, and that data must complete it without an error.
  task automatic race_stale_data();
    logic [63:0] records [$];
    logic [31:0] data;
    line_t line;
    int free_uqid;
    int trials;
    int seq;
    int bank;
    int w;
    int version;
    longint start;
    longint taken;
    longint due;

    wait_sweep();
    configure_standard(0, 0);

    // 39 pulls held open, so one entry is left
    for (int i = 0; i < ENTRIES - 1; i++) void'(u_device.issue(D2H_RDOWN, exact_line(100 + i)));
    u_device.wait_requests(4000, "stale window: RdOwn fill");
    u_device.hold_pulls = 1;
    for (int i = 0; i < ENTRIES - 1; i++) void'(u_device.issue(D2H_DIRTYEVICT, exact_line(100 + i)));
    u_device.wait_requests(4000, "stale window: held pulls");
    free_uqid = -1;
    for (int e = 0; e < ENTRIES; e++) if (!u_device.uqids[e].busy) free_uqid = e;
    if (u_device.uqids_open != ENTRIES - 1 || free_uqid < 0) begin
      fail($sformatf("stale window: %0d pulls held open, expected %0d", u_device.uqids_open, ENTRIES - 1));
      return;
    end

    trials = 0;
    u_device.record_edges = 1;
    for (int offset = 2; offset <= 7; offset++) begin
      line = exact_line(170 + offset);
      void'(u_device.issue(D2H_RDOWN, line));
      u_device.wait_requests(2000, "stale window: RdOwn");
      repeat (20 + (offset / 2) % 2) @(negedge core_clk);
      version = u_device.model.version(line);

      // the DirtyEvict goes out at the next negedge and is taken at start + 1
      @(posedge core_clk);
      #(core_period / 4.0);
      start = u_device.edge_count;
      bank = int'(line[0]);
      w = phase_wait(start + 1, bank);
      due = start + 1 + w + offset;
      seq = u_device.issue(D2H_DIRTYEVICT, line);
      u_device.send_data_at(12'(free_uqid), line_payload(line, 8'(version)), due);
      u_device.wait_requests(2000, "stale window: DirtyEvict");
      taken = u_device.taken_edge_of[seq];
      $display("stale window: beat for UQID %0d at edge %0d, DirtyEvict taken at %0d (w %0d), GO_WritePull at %0d",
               free_uqid, u_device.last_data_edge, taken, w, u_device.go_edge_of[seq]);
      if (taken != start + 1 || u_device.last_data_edge != due || u_device.go_edge_of[seq] != taken + 9 + w) begin
        fail($sformatf("stale window: beat at edge %0d and GO_WritePull at %0d for a DirtyEvict taken at %0d, expected %0d and %0d",
                       u_device.last_data_edge, u_device.go_edge_of[seq], taken, due, start + 10 + w));
      end
      if (!u_device.uqids[free_uqid].busy || u_device.uqids[free_uqid].addr != line) begin
        fail($sformatf("stale window: the pull for %012h did not take the free UQID %0d", line, free_uqid));
      end
      trials++;

      // the entry still holds its line, and the beat is logged as stale
      void'(u_device.issue(D2H_RDCURR, line));
      repeat (120) @(negedge core_clk);
      if (u_device.req_outstanding != 1) fail($sformatf("stale window, offset %0d: RdCurr answered before the pull's data", offset));
      read_log(records);
      if (records.size() != 1 || records[0][63:58] != EV_STALE_ID || records[0][57:46] != 12'(free_uqid)) begin
        fail($sformatf("stale window, offset %0d: %0d log records, expected one stale record for UQID %0d", offset,
                       records.size(), free_uqid));
        foreach (records[i]) $display("  record %0d: %s", i, record_text(records[i]));
      end
      u_mgmt.read_expect(REG_COUNTER + 4 * COUNT_ERRORS, 32'(trials));
      u_mgmt.read_expect(REG_COUNTER + 4 * COUNT_DROPPED, 32'h0);
      mgmt_sync();

      // the pull's own data completes the exchange, and the RdCurr follows
      u_device.retime_answer(12'(free_uqid), '0, u_device.edge_count + 1, u_device.edge_count + 1);
      u_device.wait_requests(2000, "stale window: RdCurr after the pull");
      for (int i = 0; i < 200 && u_device.uqids[free_uqid].busy; i++) @(negedge core_clk);
      repeat (20) @(negedge core_clk);
      read_log(records);
      if (records.size() != 0) begin
        fail($sformatf("stale window, offset %0d: the pull's data logged %s", offset, record_text(records[0])));
      end
    end
    u_device.record_edges = 0;

    u_device.release_snoops(0);
    u_device.wait_idle(4000, "stale window: held pulls released");
    expected_errors = trials;
    final_checks(1);
  endtask

  task automatic wait_birsp(string what);
    int waited;
    for (waited = 0; waited < 1000 && u_device.bisnp_outstanding != 0; waited++) @(negedge core_clk);
    if (u_device.bisnp_outstanding != 0) fail($sformatf("%s: no BIRsp in 1000 cycles", what));
  endtask

  // An agent Read of a line that only the device holds in S. The device
  // counts as a holder, so the agent must get S and the device no snoop: a
  // BISnpCur then gets BIRspS, where an agent wrongly granted E would give
  // BIRspE. An agent RdOwn of the line must still send SnpInv. The first
  // line has its GO-S taken before the Read, and the second has it held at
  // h2d_rsp while the Read passes, as in the message model's trace.
  task automatic race_shared_read();
    wait_sweep();
    configure_standard(0, 0);
    shared_read_round(DEVICE_BASE | 46'h061, 0, 0, 0);
    shared_read_round(DEVICE_BASE | 46'h062, 1, 1, 2);
    final_checks(1);
  endtask

  task automatic shared_read_round(line_t line, bit go_held, int reader, int owner);
    agent_outcome_t outcome;
    string what;
    int snoops;
    int waited;

    what = $sformatf("shared read of %012h", line);
    if (go_held) what = {what, " with its GO-S held"};

    // device RdShared, its GO-S taken or left waiting at h2d_rsp
    u_device.ready_low[1] = go_held;
    void'(u_device.issue(D2H_RDSHARED, line));
    if (go_held) begin
      for (waited = 0; waited < 300 && h2d_rsp_valid !== 1'b1; waited++) @(negedge core_clk);
      if (h2d_rsp_valid !== 1'b1 || h2d_rsp_opcode != H2D_GO || h2d_rsp_rspdata[3:0] != GO_S) begin
        fail($sformatf("%s: no GO-S offered at h2d_rsp within 300 cycles", what));
      end
    end else begin
      u_device.wait_idle(2000, what);
      repeat (10) @(negedge core_clk);
    end

    // agent Read: a hit with the device at S, so no snoop and the agent at S
    outcome = u_device.model.agent_request(reader, AGENT_READ, line, 0);
    if (outcome.snoop || outcome.victim || u_device.model.agent_state(line, reader) != MESI_S) begin
      fail($sformatf("bench: %s: the model predicts a snoop or a grant other than S", what));
    end
    snoops = u_device.snoops_seen;
    set_agent(reader, 0, line & ~mask_of(12), 1, 1, 1, 0, 0, 16'h0031);
    enable_agents(4'(1 << reader));
    wait_agents_done(4'(1 << reader), 100);
    enable_agents(4'h0);
    repeat (20) @(negedge core_clk);
    if (u_device.snoops_seen != snoops) begin
      fail($sformatf("%s: agent %0d Read sent %0d snoops to a device at S, expected none", what, reader,
                     u_device.snoops_seen - snoops));
    end

    // BISnpCur must find the agent at S
    u_device.issue_bisnp(BISNP_CUR, line, -1);
    wait_birsp(what);
    if (u_device.last_birsp != BIRSP_S) begin
      fail($sformatf("%s: BISnpCur after agent %0d Read got BIRsp %0h, expected BIRspS (%0h) with the device at S", what,
                     reader, u_device.last_birsp, BIRSP_S));
    end
    u_device.ready_low[1] = 0;
    u_device.wait_idle(2000, what);

    // agent RdOwn: exactly one SnpInv
    outcome = u_device.model.agent_request(owner, AGENT_RDOWN, line, 0);
    if (!outcome.snoop || outcome.snoop_opcode != SNP_INV) fail($sformatf("bench: %s: the model predicts no SnpInv", what));
    u_device.expected_snoops.push_back(line);
    u_device.expected_snoop_ops.push_back(SNP_INV);
    snoops = u_device.snoops_seen;
    set_agent(owner, 0, line & ~mask_of(12), 1, 1, 0, 1, 0, 16'h0032);
    enable_agents(4'(1 << owner));
    wait_agents_done(4'(1 << owner), 100);
    u_device.wait_idle(2000, what);
    enable_agents(4'h0);
    if (u_device.snoops_seen - snoops != 1) begin
      fail($sformatf("%s: agent %0d RdOwn sent %0d snoops, expected one SnpInv", what, owner, u_device.snoops_seen - snoops));
    end

    // the owner holds M at version 1
    bisnp_op(BISNP_CUR, line, int'(BIRSP_E));
    if (u_device.model.version(line) != 1) fail($sformatf("bench: %s: the model does not give version 1", what));
    device_op(D2H_RDSHARED, line);
    $display("%s: agent %0d at S beside the device, agent %0d RdOwn sent one SnpInv", what, reader, owner);
  endtask

  // A DirtyEvict while a victim snoop of its line is open. The device holds
  // L in E and has written it when a miss into the full set takes L's way,
  // so L moves into a victim entry with a SnpInv, which waits at h2d_req.
  // The device sends DirtyEvict L before it sees the snoop. The host must
  // hold the eviction until the victim's RspIFwdM and data have freed the
  // entry. L is then a miss, so the eviction gets GO_WritePull, its data
  // must be bogus and is no error, and L reads back at version 0.
  task automatic race_victim_evict();
    wait_sweep();
    configure_standard(0, 0);
    victim_evict_round(0, 0);
    victim_evict_round(1, 1);
    final_checks(1);
  endtask

  task automatic victim_evict_round(int bank, bit data_first);
    localparam longint HELD = 64'h7FFF_FFFF_FFFF;
    line_t set_lines [5];
    line_t line;
    string what;
    int seq;
    int uqid;
    int snoops;
    int waited;
    longint rsp_edge;
    longint data_edge;
    longint go_edge;

    for (int t = 0; t < 5; t++) set_lines[t] = DEVICE_BASE | 46'h058 | line_t'(bank) | (line_t'(t) << 9);
    line = set_lines[0];
    what = $sformatf("DirtyEvict behind the victim SnpInv of %012h", line);

    // L in E and written, then three device lines fill the set
    device_op(D2H_RDOWN, line);
    u_device.dlines[line].dirty = 1;
    for (int t = 1; t < 4; t++) device_op(D2H_RDSHARED, set_lines[t]);

    // The round-robin pointer is at way 0 after the reset and every way is
    // held, so the miss must take L's way.
    u_device.ready_low[0] = 1;
    void'(u_device.issue(D2H_RDSHARED, set_lines[4]));
    for (waited = 0; waited < 300 && h2d_req_valid !== 1'b1; waited++) @(negedge core_clk);
    if (u_device.expected_snoops.size() != 1 || u_device.expected_snoops[0] != line) begin
      fail($sformatf("bench: %s: the model does not take the line as the victim", what));
    end
    if (h2d_req_valid !== 1'b1 || h2d_req_opcode != SNP_INV || h2d_req_addr != line) begin
      fail($sformatf("%s: no victim SnpInv of the line offered at h2d_req within 300 cycles", what));
      u_device.ready_low[0] = 0;
      u_device.wait_idle(3000, what);
      return;
    end
    uqid = int'(h2d_req_uqid);

    // the eviction is taken and held while the snoop waits at the port
    u_device.record_edges = 1;
    seq = u_device.issue(D2H_DIRTYEVICT, line);
    repeat (100) @(negedge core_clk);
    if (!u_device.taken_edge_of.exists(seq)) fail($sformatf("%s: DirtyEvict not taken in 100 cycles", what));
    victim_pull_held(what, seq, uqid, "its SnpInv to be taken");

    // the snoop reaches the device, whose answer is held
    u_device.hold_snoops = 1;
    snoops = u_device.snoops_seen;
    u_device.ready_low[0] = 0;
    repeat (100) @(negedge core_clk);
    if (u_device.snoops_seen == snoops || !u_device.last_answer.exists(line) || u_device.last_answer[line] != RSP_IFWDM) begin
      fail($sformatf("bench: %s: the device did not take the SnpInv and answer RspIFwdM", what));
    end
    victim_pull_held(what, seq, uqid, "RspIFwdM and data");

    // one part of the answer, then the other
    if (data_first) u_device.retime_answer(12'(uqid), '0, HELD, u_device.edge_count + 1);
    else u_device.retime_answer(12'(uqid), '0, u_device.edge_count + 1, HELD);
    repeat (100) @(negedge core_clk);
    if (data_first) victim_pull_held(what, seq, uqid, "RspIFwdM");
    else victim_pull_held(what, seq, uqid, "data");
    u_device.retime_answer(12'(uqid), '0, u_device.edge_count + 1, u_device.edge_count + 1);
    for (waited = 0; waited < 100 && u_device.uqids[uqid].busy; waited++) @(negedge core_clk);
    rsp_edge = u_device.last_rsp_edge;
    data_edge = u_device.last_data_edge;
    u_device.hold_snoops = 0;
    u_device.wait_requests(2000, what);
    go_edge = u_device.go_edge_of.exists(seq) ? u_device.go_edge_of[seq] : 0;
    u_device.wait_idle(2000, what);
    u_device.record_edges = 0;
    $display("%s: RspIFwdM at edge %0d, data at %0d, GO_WritePull at %0d", what, rsp_edge, data_edge, go_edge);
    if (go_edge <= rsp_edge || go_edge <= data_edge) begin
      fail($sformatf("%s: GO_WritePull at edge %0d, expected after the victim's RspIFwdM at %0d and data at %0d", what,
                     go_edge, rsp_edge, data_edge));
      u_device.dump_trace(line, 1);
    end

    // L left the directory, so it reads back at version 0
    if (u_device.model.tracked(line)) fail($sformatf("bench: %s: the model still tracks the line", what));
    device_op(D2H_RDCURR, line);
    device_op(D2H_RDSHARED, line);
  endtask

  // the DirtyEvict must have no GO while the victim entry waits
  function automatic void victim_pull_held(string what, int seq, int uqid, string waiting);
    if (u_device.go_edge_of.exists(seq)) begin
      fail($sformatf("%s: GO_WritePull at edge %0d, while the victim entry (UQID %0d) still waited for %s", what,
                     u_device.go_edge_of[seq], uqid, waiting));
      u_device.dump_trace('0, 0);
    end
  endfunction

  // --------------------------------------------------------------------
  // random: the workload mix under heavy back-pressure, idle gaps, late
  // and random snoop answers
  task automatic run_random();
    wait_sweep();
    configure_standard(1, 1);
    set_agent(0, 1, '0, 7, 0, 5, 5, 5, 16'(seed_value * 31 + 1));
    set_agent(1, 1, '0, 1, 0, 9, 3, 3, 16'(seed_value * 17 + 2));
    set_agent(2, 2, '0, 3, 0, 4, 6, 5, 16'(seed_value * 13 + 3));
    set_agent(3, 2, '0, 1, 0, 7, 7, 1, 16'(seed_value * 11 + 4));
    for (int c = 0; c < 4; c++) begin
      u_device.ready_pct[c] = 50 + random_below(40);
      u_device.idle_pct[c] = random_below(30);
    end
    u_device.snoop_delay_min = 0;
    u_device.snoop_delay_max = 60;
    u_device.pull_delay = random_below(20);
    u_device.random_answers = 1;
    enable_agents(4'hF);
    traffic_on = 1;
    fork
      traffic(45, 15, 32);
    join_none
    for (int phase = 0; phase < 4; phase++) begin
      repeat (2500) @(negedge core_clk);
      u_device.data_first = random_below(2);
      for (int c = 0; c < 4; c++) u_device.ready_pct[c] = 40 + random_below(61);
    end
    enable_agents(4'h0);
    stop_traffic();
    u_device.wait_idle(20000, "random mix");
    for (int c = 0; c < 4; c++) u_device.ready_pct[c] = 100;
    repeat (50) @(negedge core_clk);
    final_checks(1);
  endtask

  // --------------------------------------------------------------------
  // table: every pending entry in use at once and held past the timeout,
  // in four rounds; agent registers read back under a stalled answer
  // stream; and a miss that must see the write of another way of its set
  // from four cycles before (the S3 merge of the history register). The
  // replay run goes on with it after a core reset.
  localparam line_t OFFSET_HIGH = 46'h3FFF_FFFF_F000;

  task automatic check_agent_registers(int agent, line_t offset, int stride, int count, int read_weight,
                                       int own_weight, int evict_weight, int lfsr_seed, int region);
    logic [11:0] base;
    base = 12'h200 + 12'(agent * 64);
    u_mgmt.read_expect(base, offset[31:0]);
    u_mgmt.read_expect(base + 4, {18'b0, offset[45:32]}, 32'h0000_3FFF);
    u_mgmt.read_expect(base + 8, 32'(stride & 16'hFFFF), 32'h0000_FFFF);
    u_mgmt.read_expect(base + 12, 32'(count & 16'hFFFF), 32'h0000_FFFF);
    u_mgmt.read_expect(base + 16, {20'b0, 4'(evict_weight), 4'(own_weight), 4'(read_weight)}, 32'h0000_0FFF);
    u_mgmt.read_expect(base + 20, {13'b0, 3'(region), 16'(lfsr_seed)}, 32'h0007_FFFF);
  endtask

  // The three requests go back to back, so the miss reaches S3 while the
  // eviction's write is in the history register.
  task automatic table_history();
    line_t ways [5];
    line_t other;
    for (int w = 0; w < 4; w++) begin
      for (int t = 0; t < 5; t++) ways[t] = DEVICE_BASE | line_t'(130 + w) | (line_t'(t) << 9);
      other = DEVICE_BASE | line_t'(140 + w);
      for (int t = 0; t < 4; t++) device_op(D2H_RDSHARED, ways[t]);

      // way w becomes unheld, so the miss takes it without a snoop
      void'(u_device.issue(D2H_CLEANEVICTNODATA, ways[w]));
      void'(u_device.issue(D2H_RDSHARED, other));
      void'(u_device.issue(D2H_RDSHARED, ways[4]));
      u_device.wait_idle(2000, "miss behind an eviction in its set");
      if (u_device.model.tracked(ways[w])) fail("bench: the model kept the unheld line");
      device_op(D2H_RDCURR, ways[w]);
    end
  endtask

  // Round 0 mixes every kind of entry; round 1 is 40 write pulls, each
  // sent after the GO of the one before; rounds 2 and 3 are agents' snoops
  // whose answers are altered, with the two agents' roles swapped.
  task automatic table_round(int round);
    agent_outcome_t outcome;
    logic [63:0] records [$];
    logic [31:0] data;
    line_t read_lines [$];
    line_t own_lines [$];
    line_t pull_lines [$];
    line_t bogus_lines [$];
    line_t victim_sets [$];
    line_t bisnp_lines [2];
    int bisnp_tags [2][$];
    line_t extra;
    line_t entry_line [ENTRIES];
    int timeouts [ENTRIES];
    bit altered [ENTRIES];
    int read_agent;
    int own_agent;
    int read_stride;
    int own_stride;
    int own_offset;
    int seq;
    int waited;
    int alterations;
    int unexpected;
    longint release_at;

    wait_sweep();
    configure_standard(0, 0);
    u_mgmt.write(REG_TIMEOUT, 32'd200);
    read_agent = round == 3 ? 1 : 0;
    own_agent = 1 - read_agent;

    // agents' lines each in a set of their own, pulls and bogus pulls in
    // tag 2, victim sets in tags 0 to 4
    case (round)
      0: begin
        read_stride = 3;
        own_stride = 7;
        own_offset = 48;
        for (int i = 0; i < 10; i++) begin
          read_lines.push_back(DEVICE_BASE | line_t'(16 + 3 * i));
          own_lines.push_back(DEVICE_BASE | line_t'(48 + 7 * i));
          pull_lines.push_back(DEVICE_BASE | line_t'(144 + 5 * i) | 46'h400);
        end
        for (int i = 0; i < 4; i++) bogus_lines.push_back(DEVICE_BASE | line_t'(146 + 5 * i) | 46'h400);
        for (int v = 0; v < 6; v++) begin
          for (int t = 0; t < 5; t++) victim_sets.push_back(DEVICE_BASE | line_t'(200 + 5 * v) | (line_t'(t) << 9));
        end
        bisnp_lines[0] = read_lines[0];
        bisnp_lines[1] = own_lines[0];
      end
      1: begin
        for (int i = 0; i < ENTRIES; i++) pull_lines.push_back(DEVICE_BASE | line_t'(16 + 5 * i + ((i >> 1) & 1)) | 46'h400);
        bisnp_lines[0] = pull_lines[1];
        bisnp_lines[1] = pull_lines[2];
      end
      default: begin
        read_stride = 4;
        own_stride = 5;
        own_offset = 100;
        for (int i = 0; i < 20; i++) begin
          read_lines.push_back(DEVICE_BASE | line_t'(16 + 4 * i));
          own_lines.push_back(DEVICE_BASE | line_t'(100 + 5 * i));
        end
        bisnp_lines[0] = read_lines[0];
        bisnp_lines[1] = own_lines[0];
      end
    endcase
    extra = DEVICE_BASE | line_t'(250) | 46'h600;

    // the device takes them: E, many of them dirty, or S
    foreach (read_lines[i]) void'(u_device.issue(D2H_RDOWN, read_lines[i]));
    foreach (own_lines[i]) void'(u_device.issue((round >= 2 || i % 2 == 1) ? D2H_RDSHARED : D2H_RDOWN, own_lines[i]));
    foreach (pull_lines[i]) void'(u_device.issue(D2H_RDOWN, pull_lines[i]));
    foreach (bogus_lines[i]) void'(u_device.issue(D2H_RDSHARED, bogus_lines[i]));
    foreach (victim_sets[i]) if (i % 5 != 4) void'(u_device.issue(D2H_RDOWN, victim_sets[i]));
    void'(u_device.issue(D2H_RDOWN, extra));
    u_device.wait_idle(4000, "table set-up");
    foreach (read_lines[i]) if (round != 0 || i % 2 == 0) u_device.dlines[read_lines[i]].dirty = 1;
    foreach (own_lines[i]) if (round == 0 && i % 4 == 0) u_device.dlines[own_lines[i]].dirty = 1;
    foreach (victim_sets[i]) if (i % 5 != 4 && (i / 5 + i % 5) % 2 == 0) u_device.dlines[victim_sets[i]].dirty = 1;

    // the exchanges, with no answer until every entry is open
    u_device.hold_snoops = 1;
    u_device.hold_pulls = 1;
    if (read_lines.size() != 0) begin
      set_agent(read_agent, 0, OFFSET_HIGH | line_t'(16), read_stride, read_lines.size(), 1, 0, 0, 16'h0101);
      set_agent(own_agent, 0, OFFSET_HIGH | line_t'(own_offset), own_stride, own_lines.size(), 0, 1, 0, 16'h0202);
    end
    foreach (read_lines[i]) begin
      outcome = u_device.model.agent_request(read_agent, AGENT_READ, read_lines[i], u_device.line_dirty(read_lines[i]));
      if (!outcome.snoop) fail("bench: the model predicts no SnpData");
      u_device.expected_snoops.push_back(read_lines[i]);
      u_device.expected_snoop_ops.push_back(SNP_DATA);
    end
    foreach (own_lines[i]) begin
      outcome = u_device.model.agent_request(own_agent, AGENT_RDOWN, own_lines[i], u_device.line_dirty(own_lines[i]));
      if (!outcome.snoop) fail("bench: the model predicts no SnpInv");
      u_device.expected_snoops.push_back(own_lines[i]);
      u_device.expected_snoop_ops.push_back(SNP_INV);
    end
    if (round == 1) begin
      // one pull at a time, so that each entry is the lowest free one in a
      // cycle with no allocation
      foreach (pull_lines[i]) begin
        int pulls_before;
        pulls_before = u_device.pulls_seen;
        void'(u_device.issue(D2H_DIRTYEVICT, pull_lines[i]));
        waited = 0;
        while (u_device.pulls_seen == pulls_before && waited < 200) begin
          @(negedge core_clk);
          waited++;
        end
        if (waited >= 200) fail($sformatf("no pull for DirtyEvict %0d of %0d with entries free", i, ENTRIES));
      end
    end else begin
      foreach (pull_lines[i]) void'(u_device.issue(D2H_DIRTYEVICT, pull_lines[i]));
    end
    foreach (bogus_lines[i]) void'(u_device.issue(D2H_DIRTYEVICT, bogus_lines[i]));
    foreach (victim_sets[i]) if (i % 5 == 4) void'(u_device.issue(D2H_RDSHARED, victim_sets[i]));
    if (read_lines.size() != 0) enable_agents(4'h3);
    waited = 0;
    while (u_device.uqids_open < ENTRIES && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (u_device.uqids_open != ENTRIES) fail($sformatf("%0d of %0d entries open", u_device.uqids_open, ENTRIES));
    for (int e = 0; e < ENTRIES; e++) begin
      entry_line[e] = u_device.uqids[e].addr;
      timeouts[e] = 0;
      altered[e] = 0;
      if (!u_device.uqids[e].busy) fail($sformatf("UQID %0d is not in use with every entry open", e));
    end

    // With no entry free, one more pull is held, and BISnps on two lines
    // with entries wait for them.
    u_device.record_edges = 1;
    seq = u_device.issue(D2H_DIRTYEVICT, extra);
    u_device.birsp_log.delete();
    u_device.log_birsp = 1;
    for (int i = 0; i < 7; i++) begin
      u_device.issue_bisnp(BISNP_CUR, bisnp_lines[i % 2]);
      bisnp_tags[i % 2].push_back(u_device.last_bitag);
    end
    repeat (300) @(negedge core_clk);
    if (u_device.go_edge_of.exists(seq)) fail("a pull went out while every entry was in use");
    if (u_device.birsp_log.size() != 0) fail("a BISnp was answered while its line had an entry open");

    // Release every answer. A RspSFwdM answer may get a second response
    // between its response and its data, and a SnpInv answered RspIHitSE
    // by a device in S may be changed to RspSHitSE; each of these logs an
    // unexpected response. Round 0 alters one of each, rounds 2 and 3 all.
    alterations = 0;
    u_device.release_snoops(0);
    release_at = u_device.edge_count + 1;
    for (int e = 0; e < ENTRIES && round != 1; e++) begin
      if (round == 0 && alterations >= 2) break;
      if (u_device.held_answer(12'(e)) == RSP_SFWDM && (round != 0 || alterations == 0)) begin
        u_device.retime_answer(12'(e), '0, release_at, release_at + 150);
        u_device.send_response_at(RSP_IHITI, 12'(e), release_at + 1);
        altered[e] = 1;
        alterations++;
      end else if (u_device.held_answer(12'(e)) == RSP_IHITSE && u_device.model.device_state(entry_line[e]) == MESI_I &&
                   u_device.model.agent_state(entry_line[e], own_agent) == MESI_M && (round != 0 || alterations == 1)) begin
        u_device.retime_answer(12'(e), RSP_SHITSE, release_at, release_at);
        altered[e] = 1;
        alterations++;
      end
    end
    if (alterations != (round == 0 ? 2 : round == 1 ? 0 : ENTRIES)) fail($sformatf("bench: %0d answers altered", alterations));
    expected_errors += alterations;
    u_device.wait_idle(4000, "every entry in use");
    u_device.record_edges = 0;
    u_device.log_birsp = 0;
    if (read_lines.size() != 0) begin
      wait_agents_done(4'h3, 100);
      enable_agents(4'h0);
    end

    // held BISnps on one line are answered in the order they came
    for (int l = 0; l < 2; l++) begin
      int last_position;
      last_position = -1;
      foreach (bisnp_tags[l][k]) begin
        int position;
        position = -1;
        foreach (u_device.birsp_log[p]) if (u_device.birsp_log[p] == bisnp_tags[l][k]) position = p;
        if (position <= last_position) begin
          fail($sformatf("BISnp %0d of %0d on line %012h (BITag %03h) answered out of order", k, bisnp_tags[l].size(),
                         bisnp_lines[l], bisnp_tags[l][k]));
        end
        last_position = position;
      end
    end

    // one timeout record per entry, with its UQID and line, and one
    // unexpected-response record per altered answer
    read_counter(COUNT_LATENCY, data);
    if (data < 32'd300) fail($sformatf("COUNTER 11 (longest round trip) = %0d, below the 300-cycle hold", data));
    read_log(records);
    unexpected = 0;
    foreach (records[i]) begin
      int id;
      id = int'(records[i][57:46]);
      if (records[i][63:58] == EV_TIMEOUT && id < ENTRIES) begin
        timeouts[id]++;
        if (records[i][45:0] != entry_line[id]) begin
          fail($sformatf("timeout record %s, expected line %012h", record_text(records[i]), entry_line[id]));
        end
      end else if (records[i][63:58] == EV_RSP_UNEXPECTED && id < ENTRIES && altered[id] && records[i][45:0] == entry_line[id]) begin
        altered[id] = 0;
        unexpected++;
      end else begin
        fail($sformatf("unexpected record: %s", record_text(records[i])));
      end
    end
    if (unexpected != alterations) fail($sformatf("%0d unexpected-response records, expected %0d", unexpected, alterations));
    for (int e = 0; e < ENTRIES; e++) begin
      if (timeouts[e] != 1) fail($sformatf("%0d timeout records for entry %0d, expected 1", timeouts[e], e));
    end
    expected_soft = ENTRIES;

    // what the exchanges left: versions by RdCurr, agents by BISnpCur, and
    // the device's state by the snoops of agent 2 taking every line of the
    // tag
    foreach (read_lines[i]) begin
      void'(u_device.issue(D2H_RDCURR, read_lines[i]));
      u_device.issue_bisnp(BISNP_CUR, read_lines[i]);
    end
    foreach (own_lines[i]) begin
      void'(u_device.issue(D2H_RDCURR, own_lines[i]));
      u_device.issue_bisnp(BISNP_CUR, own_lines[i]);
    end
    foreach (pull_lines[i]) void'(u_device.issue(D2H_RDCURR, pull_lines[i]));
    foreach (bogus_lines[i]) void'(u_device.issue(D2H_RDCURR, bogus_lines[i]));
    foreach (victim_sets[i]) void'(u_device.issue(D2H_RDCURR, victim_sets[i]));
    void'(u_device.issue(D2H_RDCURR, extra));
    u_device.wait_idle(4000, "table read-back");
    set_agent(2, 0, OFFSET_HIGH | line_t'(round == 1 ? 46'h410 : 46'h10), 1, 240, 0, 1, 0, 16'h0303);
    for (int i = 0; i < 240; i++) begin
      line_t line;
      line = DEVICE_BASE | line_t'(16 + i) | (round == 1 ? 46'h400 : 46'h0);
      outcome = u_device.model.agent_request(2, AGENT_RDOWN, line, 0);
      if (outcome.victim) begin
        u_device.expected_snoops.push_back(outcome.victim_addr);
        u_device.expected_snoop_ops.push_back(SNP_INV);
      end
      if (outcome.snoop) begin
        u_device.expected_snoops.push_back(line);
        u_device.expected_snoop_ops.push_back(SNP_INV);
      end
    end
    enable_agents(4'h4);
    wait_agents_done(4'h4, 200);
    u_device.wait_idle(4000, "agent 2 over the table's lines");
    enable_agents(4'h0);
    for (int i = 0; i < pull_lines.size(); i += 3) device_op(D2H_RDCURR, pull_lines[i]);
    final_checks(1);
  endtask

  task automatic run_table();
    wait_sweep();
    configure_standard(0, 0);
    table_history();

    // every agent register reads back, with the answer stream stalled
    u_mgmt.ready_pct = 40;
    set_agent(0, 0, OFFSET_HIGH | line_t'(16), 3, 10, 1, 0, 0, 16'h0101);
    set_agent(1, 0, OFFSET_HIGH | line_t'(48), 7, 10, 0, 1, 0, 16'h0202);
    set_agent(2, 1, 46'h2AAA_5555_A5A5, 16'hC35A, 16'h5AC3, 9, 6, 3, 16'h9669);
    set_agent(3, 2, 46'h1555_AAAA_5A5A, 16'h3CA5, 16'hA53C, 6, 9, 12, 16'h6996);
    check_agent_registers(0, OFFSET_HIGH | line_t'(16), 3, 10, 1, 0, 0, 16'h0101, 0);
    check_agent_registers(1, OFFSET_HIGH | line_t'(48), 7, 10, 0, 1, 0, 16'h0202, 0);
    check_agent_registers(2, 46'h2AAA_5555_A5A5, 16'hC35A, 16'h5AC3, 9, 6, 3, 16'h9669, 1);
    check_agent_registers(3, 46'h1555_AAAA_5A5A, 16'h3CA5, 16'hA53C, 6, 9, 12, 16'h6996, 2);
    u_mgmt.read_expect(REG_TIMEOUT, 32'h0);
    mgmt_sync();
    u_mgmt.ready_pct = 100;
    final_checks(1);

    // four rounds, each from a core reset
    for (int round = 0; round < 4; round++) begin
      core_reset(12);
      table_round(round);
    end
  endtask

  // --------------------------------------------------------------------
  // final writes: transactions held on a write-back register or on an
  // entry that has just moved into one, a write-back register refused by
  // writing hits, and entries that wait for it past the timeout
  task automatic run_final_writes();
    final_write_replay(0);
    core_reset(12);
    final_write_replay(1);
    core_reset(12);
    timeout_behind_writes();
    core_reset(12);
    starved_final_write();
  endtask

  function automatic line_t writer_line(int agent);
    return DEVICE_BASE | 46'h0C0 | line_t'(4 * agent);
  endfunction

  // Each agent in the mask sends count RdOwn to a bank-0 line of its own:
  // a miss, then hits on its own M line, so every one writes its way.
  function automatic void plan_writers(logic [3:0] agents, int count);
    for (int a = 0; a < 4; a++) begin
      if (!agents[a]) continue;
      for (int i = 0; i < count; i++) void'(u_device.model.agent_request(a, AGENT_RDOWN, writer_line(a), 0));
      set_agent(a, 0, writer_line(a) & ~mask_of(12), 0, count, 0, 1, 0, 16'h0030 + a);
    end
  endfunction

  // Agents 0 and 1 each send RdOwn B right after the device has read it.
  // The first snoops the device, and the second is held on its entry and
  // replayed once the entry has moved into the write-back register. The
  // device answers after 0 to 4 cycles. With writers, agents 2 and 3 send
  // writing hits in bank 0 meanwhile, so the final write waits for a slot
  // and the replay can meet it in the register.
  task automatic final_write_replay(bit writers);
    agent_outcome_t outcome;
    logic [63:0] records [$];
    logic [3:0] agents;
    string name;
    line_t line;
    int version;
    int snoops;

    wait_sweep();
    configure_standard(0, 0);
    line = DEVICE_BASE | 46'h05C;
    agents = writers ? 4'hF : 4'h3;
    device_op(D2H_RDSHARED, line);
    for (int delay = 0; delay <= 4; delay++) begin
      name = $sformatf("final write replay%s, answer after %0d", writers ? " with writers" : "", delay);
      version = u_device.model.version(line);
      for (int a = 0; a < 2; a++) begin
        outcome = u_device.model.agent_request(a, AGENT_RDOWN, line, 0);
        if (outcome.snoop != (a == 0)) fail($sformatf("bench: %s: agent %0d predicts snoop %0d", name, a, outcome.snoop));
        set_agent(a, 0, line & ~mask_of(12), 0, 1, 0, 1, 0, 16'h0040 + a);
      end
      u_device.expected_snoops.push_back(line);
      u_device.expected_snoop_ops.push_back(SNP_INV);
      if (writers) plan_writers(4'hC, 40);
      u_device.snoop_delay_min = delay;
      u_device.snoop_delay_max = delay;
      snoops = u_device.snoops_seen;
      enable_agents(agents);
      wait_agents_done(agents, 200);
      u_device.wait_idle(3000, name);
      u_device.snoop_delay_min = 0;
      u_device.snoop_delay_max = 0;
      enable_agents(4'h0);
      repeat (20) @(negedge core_clk);

      // one snoop, nothing logged, the last owner in M at two versions up
      if (u_device.snoops_seen - snoops != 1) begin
        fail($sformatf("%s: %0d snoops for two RdOwn of a line that the device holds in S, expected 1", name,
                       u_device.snoops_seen - snoops));
      end
      read_log(records);
      foreach (records[i]) fail($sformatf("%s: unexpected record %s", name, record_text(records[i])));
      bisnp_op(BISNP_CUR, line, int'(BIRSP_E));
      if (u_device.model.version(line) != ((version + 2) & 255)) fail($sformatf("bench: %s: model version", name));
      device_op(D2H_RDSHARED, line);
    end
    if (writers) for (int a = 2; a < 4; a++) device_op(D2H_RDSHARED, writer_line(a));
    final_checks(1);
  endtask

  // Sixteen DirtyEvicts of bank-0 lines that the device holds in E, each
  // with its data 32 cycles after the GO_WritePull, while all four agents
  // send writing hits in bank 0. The final writes leave the one bank-0
  // write-back register at about one in nine slots, so the later pull
  // entries stay completed past the 200-cycle limit, and none may time out.
  localparam int TIMEOUT_LIMIT = 200;

  task automatic timeout_behind_writes();
    logic [63:0] records [$];
    logic [31:0] life;
    line_t lines [16];

    wait_sweep();
    configure_standard(0, 0);
    foreach (lines[i]) begin
      lines[i] = DEVICE_BASE | line_t'(2 * i);
      void'(u_device.issue(D2H_RDOWN, lines[i]));
    end
    u_device.wait_idle(4000, "timeout behind writes: RdOwn fill");
    u_mgmt.write(REG_TIMEOUT, 32'(TIMEOUT_LIMIT));
    clear_counters();

    plan_writers(4'hF, 100);
    enable_agents(4'hF);
    u_device.pull_delay = 32;
    foreach (lines[i]) void'(u_device.issue(D2H_DIRTYEVICT, lines[i]));
    u_device.wait_requests(2000, "timeout behind writes: DirtyEvicts");
    u_device.pull_delay = 0;
    wait_agents_done(4'hF, 400);
    u_device.wait_idle(4000, "timeout behind writes");
    enable_agents(4'h0);
    repeat (ENTRIES + 20) @(negedge core_clk);

    // The longest life must pass the limit and the scan, or no entry
    // waited long enough to be timed out.
    read_counter(COUNT_LATENCY, life);
    $display("timeout behind writes: longest entry life %0d cycles against a limit of %0d", life, TIMEOUT_LIMIT);
    if (life <= TIMEOUT_LIMIT + ENTRIES + 2) begin
      fail($sformatf("timeout behind writes: longest entry life %0d cycles, so no completed entry waited past the limit of %0d",
                     life, TIMEOUT_LIMIT));
    end
    read_log(records);
    foreach (records[i]) fail($sformatf("timeout behind writes: unexpected record %s", record_text(records[i])));

    // every pulled line at its next version, every writer's line at 100
    foreach (lines[i]) device_op(D2H_RDSHARED, lines[i]);
    for (int a = 0; a < 4; a++) device_op(D2H_RDSHARED, writer_line(a));
    final_checks(1);
  endtask

  // Agent 0 reads X, which the device holds in E, and then owns it. The
  // RdOwn is held on the SnpData entry, and once the answer has moved the
  // final entry into the write-back register, on that register, while
  // agents 1 to 3 fill the other bank-0 slots with writing hits. The write
  // must be taken within nine bank-0 slots of the move, and the RdOwn then
  // needs one more pass, so its SnpInv must come within 60 cycles of the
  // answer. A starved write would wait until the writers stop, about a
  // thousand cycles later.
  localparam int STARVED_BOUND = 60;

  task automatic starved_final_write();
    agent_outcome_t outcome;
    logic [63:0] records [$];
    logic [31:0] status;
    line_t line;
    longint rsp_count;
    longint rsp_edge;
    int snoops;
    int span;

    wait_sweep();
    configure_standard(0, 0);
    line = DEVICE_BASE | 46'h07A;
    device_op(D2H_RDOWN, line);
    u_mgmt.write(REG_TIMEOUT, 32'(TIMEOUT_LIMIT));
    clear_counters();

    // Seed 0010h with Read and RdOwn weighted 8 each gives Read, RdOwn.
    outcome = u_device.model.agent_request(0, AGENT_READ, line, 0);
    if (outcome.snoop_opcode != SNP_DATA) fail("bench: agent Read over a device E line predicts no SnpData");
    outcome = u_device.model.agent_request(0, AGENT_RDOWN, line, 0);
    if (outcome.snoop_opcode != SNP_INV) fail("bench: agent RdOwn over a device S line predicts no SnpInv");
    u_device.expected_snoops.push_back(line);
    u_device.expected_snoop_ops.push_back(SNP_DATA);
    u_device.expected_snoops.push_back(line);
    u_device.expected_snoop_ops.push_back(SNP_INV);
    plan_writers(4'hE, 200);
    set_agent(0, 0, line & ~mask_of(12), 0, 2, 8, 8, 0, 16'h0010);
    enable_agents(4'hE);

    u_device.hold_snoops = 1;
    u_device.snoop_edge.delete();
    u_device.log_snoops = 1;
    snoops = u_device.snoops_seen;
    enable_agents(4'hF);
    for (int i = 0; i < 1000 && u_device.snoops_seen == snoops; i++) @(negedge core_clk);
    repeat (60) @(negedge core_clk);
    if (u_device.snoops_seen - snoops != 1) begin
      fail($sformatf("starved write: %0d snoops while the SnpData was open, expected 1", u_device.snoops_seen - snoops));
    end

    // the answer, then the RdOwn's SnpInv within the bound
    rsp_count = u_device.xfers[1];
    u_device.release_snoops(0);
    for (int i = 0; i < 100 && u_device.xfers[1] == rsp_count; i++) @(negedge core_clk);
    rsp_edge = u_device.last_rsp_edge;
    for (int i = 0; i < 2000 && u_device.snoops_seen - snoops < 2; i++) @(negedge core_clk);
    mgmt_read(REG_STATUS, status);
    if (u_device.snoops_seen - snoops < 2) begin
      fail("starved write: no SnpInv for the RdOwn held on the final write");
    end else begin
      span = int'(u_device.snoop_edge[1] - rsp_edge);
      $display("starved write: SnpInv %0d cycles after the SnpData answer", span);
      if (span > STARVED_BOUND) fail($sformatf("starved write: SnpInv %0d cycles after the answer, over %0d", span,
                                               STARVED_BOUND));
      if (status[7:5] != 3'b000) fail($sformatf("starved write: STATUS %08h, the writers were done before the SnpInv",
                                                status));
    end
    wait_agents_done(4'hF, 600);
    u_device.wait_idle(4000, "starved write");
    u_device.log_snoops = 0;
    enable_agents(4'h0);
    repeat (ENTRIES + 20) @(negedge core_clk);

    // nothing logged; agent 0 owns X at version 1
    read_log(records);
    foreach (records[i]) fail($sformatf("starved write: unexpected record %s", record_text(records[i])));
    bisnp_op(BISNP_CUR, line, int'(BIRSP_E));
    device_op(D2H_RDSHARED, line);
    for (int a = 1; a < 4; a++) device_op(D2H_RDSHARED, writer_line(a));
    final_checks(1);
  endtask

  // --------------------------------------------------------------------
  // timeouts: entries that live past 65,535 cycles, under limits at the top
  // of the TIMEOUT range and under a limit written late, short lives, and
  // timeouts that meet other table events in their cycle. The long and
  // short lives cover every entry index.
  localparam int OPEN_GAP = 64;
  localparam int LONG_LIFE = 70000;
  localparam int TOP_LIMIT = 65535;
  localparam int NEAR_TOP_LIMIT = 65516;
  localparam int LATE_LIMIT = 25496;
  localparam int LATE_WRITE = 71032;
  localparam int MEET_LIMIT = 150;
  localparam logic [11:0] STALE_UQID = 12'h300;

  // A timeout is raised up to ENTRIES + 2 cycles after its entry passes the
  // limit, enters the event FIFO two cycles later, and the counters follow
  // within two more.
  localparam int TIMEOUT_SPAN = ENTRIES + 2 + 4;

  // The device takes a snoop or pull a few cycles after S4 allocates its
  // entry, so that edge bounds the allocation from above and, less
  // OPEN_LEAD, from below.
  localparam int OPEN_LEAD = 16;

  // Data beats sent together complete their entries a few cycles after the
  // port. While no traffic runs, each bank's write-back register takes a
  // final write every other cycle, so even with every entry in one bank the
  // last is freed within DRAIN_SPAN edges of the last beat.
  localparam int DRAIN_SPAN = 2 * ENTRIES + 8;

  // entries opened for a timeout test, oldest first
  int         open_uqid [$];
  line_t      open_line [$];
  longint     open_edge [$];
  logic [3:0] agents_running;

  task automatic start_entries();
    open_uqid.delete();
    open_line.delete();
    open_edge.delete();
    agents_running = 4'h0;
    u_device.hold_snoops = 1;
    u_device.hold_pulls = 1;
  endtask

  // the snoop or pull that the device took last
  task automatic wait_entry(string what, int open_count);
    int newest;
    for (int waited = 0; waited < 1000 && u_device.uqids_open == open_count; waited++) @(negedge core_clk);
    if (u_device.uqids_open != open_count + 1) begin
      fail($sformatf("bench: %s: %0d snoops or pulls open, expected %0d", what, u_device.uqids_open, open_count + 1));
      return;
    end
    newest = -1;
    for (int e = 0; e < ENTRIES; e++) begin
      if (u_device.uqids[e].busy && (newest < 0 || u_device.uqids[e].opened > u_device.uqids[newest].opened)) newest = e;
    end
    open_uqid.push_back(newest);
    open_line.push_back(u_device.uqids[newest].addr);
    open_edge.push_back(u_device.uqids[newest].opened);
    $display("%s: UQID %0d, line %012h, taken by the device at edge %0d", what, newest, u_device.uqids[newest].addr,
             u_device.uqids[newest].opened);
  endtask

  // an agent's Read of a line that the device holds in E (SnpData), or
  // RdOwn of one that it holds in S (SnpInv)
  task automatic open_agent_entry(int agent, logic [1:0] operation, line_t line);
    agent_outcome_t outcome;
    string what;
    int open_count;
    if (operation == AGENT_READ) what = "Read";
    else what = "RdOwn";
    outcome = u_device.model.agent_request(agent, operation, line, 0);
    if (!outcome.snoop) fail($sformatf("bench: agent %0d on line %012h predicts no snoop", agent, line));
    u_device.expected_snoops.push_back(line);
    u_device.expected_snoop_ops.push_back(outcome.snoop_opcode);
    set_agent(agent, 0, line & ~mask_of(12), 1, 1, operation == AGENT_READ, operation == AGENT_RDOWN, 0, 16'h0061 + agent);
    agents_running[agent] = 1;
    open_count = u_device.uqids_open;
    enable_agents(agents_running);
    wait_entry($sformatf("agent %0d %s snoop entry", agent, what), open_count);
  endtask

  // a DirtyEvict of a line that the device holds in E
  task automatic open_pull_entry(line_t line);
    int open_count;
    open_count = u_device.uqids_open;
    void'(u_device.issue(D2H_DIRTYEVICT, line));
    wait_entry("pull entry", open_count);
  endtask

  // a miss into a set whose four ways the device holds
  task automatic open_victim_entry(line_t line);
    int open_count;
    open_count = u_device.uqids_open;
    void'(u_device.issue(D2H_RDSHARED, line));
    wait_entry("victim entry", open_count);
  endtask

  // lines of both banks for pull entries that fill the table, clear of the
  // sets that the tests' own entries use
  function automatic line_t fill_line(int index);
    return exact_line(200 + index);
  endfunction

  task automatic own_fill_lines(int count);
    for (int i = 0; i < count; i++) void'(u_device.issue(D2H_RDOWN, fill_line(i)));
    u_device.wait_idle(4000, "RdOwn of the fill lines");
    repeat (16) @(negedge core_clk);
  endtask

  // UQIDs open at once must be exactly 0 to ENTRIES - 1
  function automatic void check_every_uqid(string name, int uqid_list [$]);
    bit seen [ENTRIES];
    foreach (uqid_list[i]) begin
      if (uqid_list[i] >= 0 && uqid_list[i] < ENTRIES) seen[uqid_list[i]] = 1;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (!seen[e]) begin
        fail($sformatf("%s: %0d entries open, none with UQID %0d", name, uqid_list.size(), e));
        return;
      end
    end
  endfunction

  // Pull entries OPEN_GAP cycles apart until the table is full, so that an
  // entry lives at every index beside the test's own.
  task automatic fill_entries(string name);
    for (int i = 0; i < ENTRIES && open_uqid.size() < ENTRIES; i++) begin
      repeat (OPEN_GAP) @(negedge core_clk);
      open_pull_entry(fill_line(i));
    end
    check_every_uqid(name, open_uqid);
  endtask

  // COUNTER 8, read once edge when has passed. Every entry whose limit
  // passed TIMEOUT_SPAN edges before the read must be counted, and none
  // whose limit cannot have passed before the answer.
  task automatic check_timeouts_at(string name, longint when, int limit);
    logic [31:0] value;
    longint read_start;
    longint read_end;
    int due;
    int possible;
    while (u_device.edge_count < when) @(negedge core_clk);
    read_start = u_device.edge_count;
    read_counter(COUNT_ERRORS, value);
    read_end = u_device.edge_count;
    due = 0;
    possible = 0;
    foreach (open_edge[i]) begin
      if (open_edge[i] + limit + TIMEOUT_SPAN <= read_start) due++;
      if (open_edge[i] - OPEN_LEAD + limit < read_end) possible++;
    end
    $display("%s: COUNTER 8 = %0d between edges %0d and %0d", name, value, read_start, read_end);
    if (int'(value) < due || int'(value) > possible) begin
      fail($sformatf("%s: COUNTER 8 = %0d between edges %0d and %0d, expected %0d to %0d timeouts", name, value,
                     read_start, read_end, due, possible));
    end
  endtask

  // nothing before the first limit, each entry within the span of its
  // own, and no second timeout in four more passes of the scan
  task automatic check_entry_timeouts(string name, int limit);
    check_timeouts_at(name, open_edge[0] + limit - 200, limit);
    foreach (open_edge[i]) check_timeouts_at(name, open_edge[i] + limit + TIMEOUT_SPAN, limit);
    check_timeouts_at(name, open_edge[open_edge.size() - 1] + limit + TIMEOUT_SPAN + 4 * ENTRIES, limit);
  endtask

  // One timeout record an entry, with its UQID and line, and then the
  // answers. Every entry has lived past 65,535 cycles, so COUNTER 11 must
  // read FFFFh.
  task automatic close_entries(string name);
    logic [63:0] records [$];
    logic [31:0] life;
    int records_of [$];
    read_log(records);
    foreach (open_uqid[e]) records_of.push_back(0);
    foreach (records[i]) begin
      int found;
      found = -1;
      foreach (open_uqid[e]) begin
        if (records[i][63:58] == EV_TIMEOUT && records[i][57:46] == 12'(open_uqid[e]) && records[i][45:0] == open_line[e]) found = e;
      end
      if (found < 0) fail($sformatf("%s: unexpected record %s", name, record_text(records[i])));
      else records_of[found]++;
    end
    foreach (open_uqid[e]) begin
      if (records_of[e] != 1) begin
        fail($sformatf("%s: %0d timeout records for UQID %0d (line %012h), expected 1", name, records_of[e], open_uqid[e],
                       open_line[e]));
      end
    end

    u_device.release_snoops(0);
    u_device.wait_idle(4000, name);
    if (agents_running != 0) begin
      wait_agents_done(agents_running, 100);
      enable_agents(4'h0);
    end
    repeat (20) @(negedge core_clk);
    read_counter(COUNT_LATENCY, life);
    if (life != 32'h0000_FFFF) begin
      fail($sformatf("%s: COUNTER 11 = %0d after entries of more than 65,535 cycles, expected 65,535 (FFFFh)", name, life));
    end
    expected_errors = open_uqid.size();
    final_checks(1);
  endtask

  task automatic run_timeouts();
    wait_sweep();
    configure_standard(0, 0);
    timeout_meets_events("timeout meets stale data", DEVICE_BASE | 46'h048, 0, 1, 0, 0);
    timeout_meets_events("timeout meets stale responses", DEVICE_BASE | 46'h058, 1, 0, 1, 0);
    timeout_meets_events("timeout meets stale data and responses", DEVICE_BASE | 46'h04A, 0, 1, 1, 0);
    timeout_meets_events("timeout meets stale data, entry held on", DEVICE_BASE | 46'h04C, 0, 1, 0, 4 * ENTRIES);
    short_lives();

    core_reset(12);
    timeout_top_limit();
    core_reset(12);
    timeout_near_top();
    core_reset(12);
    timeout_late_limit();
  endtask

  // Short lives at every index: a pull entry on each, the data held until
  // all ENTRIES are open and then sent at once. Under limit FFFFh none may
  // time out. COUNTER 11 is at least the first entry's wait for its data,
  // and at most the span from its allocation to the drain after the last
  // beat.
  task automatic short_lives();
    int uqid_list [$];
    logic [31:0] life;
    longint first_open;
    longint released;
    longint lowest;
    longint highest;

    own_fill_lines(ENTRIES);
    u_mgmt.write(REG_TIMEOUT, 32'(TOP_LIMIT));
    clear_counters();
    start_entries();
    for (int i = 0; i < ENTRIES; i++) void'(u_device.issue(D2H_DIRTYEVICT, fill_line(i)));
    u_device.wait_requests(4000, "short lives: held pulls");
    first_open = u_device.edge_count;
    for (int e = 0; e < ENTRIES; e++) begin
      if (u_device.uqids[e].busy) begin
        uqid_list.push_back(e);
        if (u_device.uqids[e].opened < first_open) first_open = u_device.uqids[e].opened;
      end
    end
    check_every_uqid("short lives", uqid_list);

    u_device.release_snoops(0);
    released = u_device.edge_count + 1;
    u_device.wait_idle(4000, "short lives: data");
    repeat (20) @(negedge core_clk);
    read_counter(COUNT_LATENCY, life);
    lowest = released - first_open;
    highest = u_device.last_data_edge + DRAIN_SPAN - (first_open - OPEN_LEAD);
    $display("short lives: %0d pulls from edge %0d, data from edge %0d to %0d, COUNTER 11 = %0d", uqid_list.size(),
             first_open, released, u_device.last_data_edge, life);
    if (longint'(life) < lowest || longint'(life) > highest) begin
      fail($sformatf("short lives: COUNTER 11 = %0d, expected %0d to %0d", life, lowest, highest));
    end
    expected_errors = 0;
    final_checks(1);
  endtask

  // Limit FFFFh: an agent's snoop entry and a pull entry, neither answered
  // until both have timed out.
  task automatic timeout_top_limit();
    line_t read_line;
    line_t pull_line;

    wait_sweep();
    configure_standard(0, 0);
    read_line = DEVICE_BASE | 46'h040;
    pull_line = DEVICE_BASE | 46'h050;
    device_op(D2H_RDOWN, read_line);
    device_op(D2H_RDOWN, pull_line);
    u_mgmt.write(REG_TIMEOUT, 32'(TOP_LIMIT));
    clear_counters();

    start_entries();
    open_agent_entry(0, AGENT_READ, read_line);
    repeat (OPEN_GAP) @(negedge core_clk);
    open_pull_entry(pull_line);
    if (open_uqid.size() != 2) return;
    check_entry_timeouts("limit 65,535", TOP_LIMIT);
    close_entries("limit 65,535");
  endtask

  // Limit 65,516: six entries of every kind, then pull entries until every
  // index is open, all OPEN_GAP cycles apart so that the scan meets each at
  // another point of its pass.
  task automatic timeout_near_top();
    line_t read_lines [2];
    line_t own_line;
    line_t pull_lines [2];
    line_t set_lines [5];

    wait_sweep();
    configure_standard(0, 0);
    read_lines = '{DEVICE_BASE | 46'h040, DEVICE_BASE | 46'h042};
    own_line = DEVICE_BASE | 46'h044;
    pull_lines = '{DEVICE_BASE | 46'h050, DEVICE_BASE | 46'h053};
    for (int t = 0; t < 5; t++) set_lines[t] = DEVICE_BASE | 46'h061 | (line_t'(t) << 9);
    foreach (read_lines[i]) device_op(D2H_RDOWN, read_lines[i]);
    device_op(D2H_RDSHARED, own_line);
    foreach (pull_lines[i]) device_op(D2H_RDOWN, pull_lines[i]);
    for (int t = 0; t < 4; t++) device_op(D2H_RDSHARED, set_lines[t]);
    own_fill_lines(ENTRIES - 6);
    u_mgmt.write(REG_TIMEOUT, 32'(NEAR_TOP_LIMIT));
    clear_counters();

    start_entries();
    open_agent_entry(0, AGENT_READ, read_lines[0]);
    repeat (OPEN_GAP) @(negedge core_clk);
    open_pull_entry(pull_lines[0]);
    repeat (OPEN_GAP) @(negedge core_clk);
    open_agent_entry(1, AGENT_RDOWN, own_line);
    repeat (OPEN_GAP) @(negedge core_clk);
    open_victim_entry(set_lines[4]);
    repeat (OPEN_GAP) @(negedge core_clk);
    open_pull_entry(pull_lines[1]);
    repeat (OPEN_GAP) @(negedge core_clk);
    open_agent_entry(2, AGENT_READ, read_lines[1]);
    fill_entries("limit 65,516");
    if (open_uqid.size() != ENTRIES) return;
    check_entry_timeouts("limit 65,516", NEAR_TOP_LIMIT);
    close_entries("limit 65,516");
  endtask

  // Limit 0 while five entries of every kind and pull entries on the other
  // indices are open. The oldest, a pull, is answered after LONG_LIFE cycles
  // and COUNTER 11 must read FFFFh. LATE_WRITE cycles after the youngest was
  // opened, the limit is written to LATE_LIMIT, which every open entry has
  // passed, so each must time out within the span of the write.
  task automatic timeout_late_limit();
    logic [31:0] value;
    line_t long_line;
    line_t read_line;
    line_t own_line;
    line_t pull_line;
    line_t set_lines [5];
    longint written;

    wait_sweep();
    configure_standard(0, 0);
    long_line = DEVICE_BASE | 46'h056;
    read_line = DEVICE_BASE | 46'h040;
    own_line = DEVICE_BASE | 46'h044;
    pull_line = DEVICE_BASE | 46'h050;
    for (int t = 0; t < 5; t++) set_lines[t] = DEVICE_BASE | 46'h061 | (line_t'(t) << 9);
    device_op(D2H_RDOWN, long_line);
    device_op(D2H_RDOWN, read_line);
    device_op(D2H_RDSHARED, own_line);
    device_op(D2H_RDOWN, pull_line);
    for (int t = 0; t < 4; t++) device_op(D2H_RDSHARED, set_lines[t]);
    own_fill_lines(ENTRIES - 5);
    u_mgmt.read_expect(REG_TIMEOUT, 32'h0);
    clear_counters();

    start_entries();
    open_pull_entry(long_line);
    repeat (OPEN_GAP) @(negedge core_clk);
    open_agent_entry(0, AGENT_READ, read_line);
    repeat (OPEN_GAP) @(negedge core_clk);
    open_agent_entry(1, AGENT_RDOWN, own_line);
    repeat (OPEN_GAP) @(negedge core_clk);
    open_pull_entry(pull_line);
    repeat (OPEN_GAP) @(negedge core_clk);
    open_victim_entry(set_lines[4]);
    fill_entries("limit 0");
    if (open_uqid.size() != ENTRIES) return;

    // the oldest answered with the limit still at 0
    while (u_device.edge_count < open_edge[0] + LONG_LIFE) @(negedge core_clk);
    u_device.retime_answer(12'(open_uqid[0]), '0, u_device.edge_count + 1, u_device.edge_count + 1);
    for (int waited = 0; waited < 200 && u_device.uqids[open_uqid[0]].busy; waited++) @(negedge core_clk);
    repeat (20) @(negedge core_clk);
    read_counter(COUNT_LATENCY, value);
    if (value != 32'h0000_FFFF) begin
      fail($sformatf("limit 0: COUNTER 11 = %0d after an entry of %0d cycles, expected 65,535 (FFFFh)", value, LONG_LIFE));
    end
    void'(open_uqid.pop_front());
    void'(open_line.pop_front());
    void'(open_edge.pop_front());

    // the limit written late
    while (u_device.edge_count < open_edge[open_edge.size() - 1] + LATE_WRITE) @(negedge core_clk);
    read_counter(COUNT_ERRORS, value);
    if (value != 0) fail($sformatf("limit 0: COUNTER 8 = %0d before the limit was written, expected no timeouts", value));
    u_mgmt.write(REG_TIMEOUT, 32'(LATE_LIMIT));
    mgmt_sync();
    written = u_device.edge_count;
    $display("limit written late: TIMEOUT = %0d answered at edge %0d", LATE_LIMIT, written);
    check_timeouts_at("limit written late", written + TIMEOUT_SPAN, LATE_LIMIT);
    check_timeouts_at("limit written late", written + TIMEOUT_SPAN + 4 * ENTRIES, LATE_LIMIT);
    close_entries("limit written late");
  endtask

  // One entry times out while stale data beats, stale responses or both
  // reach the table in every cycle in which its timeout may be raised. It
  // is answered on the edge after the beats end, which is past the
  // timeout's bound, or hold_after cycles later. Every event must be counted
  // in COUNTER 8, the timeout exactly once, and each event logged or
  // counted as dropped in COUNTER 12.
  task automatic timeout_meets_events(string name, line_t line, bit pull, bit data_stream, bit rsp_stream,
                                      int hold_after);
    logic [63:0] records [$];
    logic [31:0] errors;
    logic [31:0] dropped;
    logic [31:0] life;
    longint first;
    longint last;
    longint data_before;
    longint rsp_before;
    longint planned;
    int beats;
    int stale;
    int timeouts;

    device_op(pull ? D2H_RDOWN : D2H_RDSHARED, line);
    u_mgmt.write(REG_TIMEOUT, 32'(MEET_LIMIT));
    clear_counters();
    start_entries();
    if (pull) open_pull_entry(line);
    else open_agent_entry(0, AGENT_RDOWN, line);
    if (open_uqid.size() != 1) return;

    // one stale beat an edge on each stream
    first = open_edge[0] - OPEN_LEAD + MEET_LIMIT - 8;
    last = open_edge[0] + MEET_LIMIT + ENTRIES + 4;
    data_before = u_device.xfers[2];
    rsp_before = u_device.xfers[1];
    for (longint edge_number = first; edge_number <= last; edge_number++) begin
      if (data_stream) u_device.send_data_at(STALE_UQID | 12'(edge_number % 16), '0, edge_number);
      if (rsp_stream) u_device.send_response_at(RSP_IHITI, STALE_UQID | 12'h010 | 12'(edge_number % 16), edge_number);
    end
    beats = int'(last - first + 1) * (int'(data_stream) + int'(rsp_stream));
    u_device.retime_answer(12'(open_uqid[0]), '0, last + 1 + hold_after, last + 1 + hold_after);

    // every beat on its edge, or the window is not covered
    while (u_device.edge_count < last - 1) @(negedge core_clk);
    @(posedge core_clk);
    planned = last - first + 1;
    if (u_device.xfers[2] - data_before != (data_stream ? planned : 0) ||
        u_device.xfers[1] - rsp_before != (rsp_stream ? planned : 0)) begin
      fail($sformatf("bench: %s: %0d data beats and %0d responses taken by edge %0d, planned %0d on each stream from edge %0d",
                     name, u_device.xfers[2] - data_before, u_device.xfers[1] - rsp_before, last, planned, first));
    end
    u_device.wait_idle(1000 + hold_after, name);
    wait_agents_done(agents_running, 100);
    enable_agents(4'h0);
    repeat (20) @(negedge core_clk);

    read_counter(COUNT_LATENCY, life);
    if (life < MEET_LIMIT + ENTRIES + 5) begin
      fail($sformatf("bench: %s: entry life %0d cycles, too short for its timeout to be due", name, life));
    end
    read_counter(COUNT_ERRORS, errors);
    read_counter(COUNT_DROPPED, dropped);
    read_log(records);
    stale = 0;
    timeouts = 0;
    foreach (records[i]) begin
      if (records[i][63:58] == EV_TIMEOUT && records[i][57:46] == 12'(open_uqid[0]) && records[i][45:0] == open_line[0]) begin
        timeouts++;
      end else if (records[i][63:58] == EV_STALE_ID && records[i][57:51] == STALE_UQID[11:5]) begin
        stale++;
      end else begin
        fail($sformatf("%s: unexpected record %s", name, record_text(records[i])));
      end
    end
    $display("%s: %0d stale beats, entry life %0d, COUNTER 8 = %0d, %0d stale and %0d timeout records, COUNTER 12 = %0d",
             name, beats, life, errors, stale, timeouts, dropped);
    if (errors != 32'(beats + 1)) begin
      fail($sformatf("%s: COUNTER 8 = %0d after %0d stale beats and the timeout of UQID %0d, expected %0d", name, errors,
                     beats, open_uqid[0], beats + 1));
    end
    if (timeouts > 1) fail($sformatf("%s: %0d timeout records for UQID %0d", name, timeouts, open_uqid[0]));
    if (stale + timeouts + int'(dropped) != int'(errors)) begin
      fail($sformatf("%s: %0d records and %0d dropped (COUNTER 12) for %0d events counted", name, stale + timeouts,
                     dropped, errors));
    end
    expected_errors = beats + 1;
    final_checks(1);
  endtask

endmodule

// foix-hce coherent host emulation engine, flat top
module foix_hce
  import hce_pkg::*;
#(
  parameter int PENDING_ENTRIES = 40
) (
  // clocks and resets
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                mgmt_clk,
  input  logic                mgmt_rst_n,

  // D2H request
  input  logic                d2h_req_valid,
  output logic                d2h_req_ready,
  input  logic [4:0]          d2h_req_opcode,
  input  logic [ID_W-1:0]     d2h_req_cqid,
  input  logic                d2h_req_nt,
  input  logic [51:6]         d2h_req_addr,

  // D2H response
  input  logic                d2h_rsp_valid,
  output logic                d2h_rsp_ready,
  input  logic [4:0]          d2h_rsp_opcode,
  input  logic [ID_W-1:0]     d2h_rsp_uqid,

  // D2H data
  input  logic                d2h_data_valid,
  output logic                d2h_data_ready,
  input  logic [ID_W-1:0]     d2h_data_uqid,
  input  logic                d2h_data_bogus,
  input  logic                d2h_data_poison,
  input  logic [511:0]        d2h_data_payload,

  // BISnp
  input  logic                bisnp_valid,
  output logic                bisnp_ready,
  input  logic [3:0]          bisnp_opcode,
  input  logic [ID_W-1:0]     bisnp_bitag,
  input  logic [51:6]         bisnp_addr,

  // H2D request
  output logic                h2d_req_valid,
  input  logic                h2d_req_ready,
  output logic [2:0]          h2d_req_opcode,
  output logic [ID_W-1:0]     h2d_req_uqid,
  output logic [51:6]         h2d_req_addr,

  // H2D response
  output logic                h2d_rsp_valid,
  input  logic                h2d_rsp_ready,
  output logic [3:0]          h2d_rsp_opcode,
  output logic [ID_W-1:0]     h2d_rsp_rspdata,
  output logic [1:0]          h2d_rsp_rsppre,
  output logic [ID_W-1:0]     h2d_rsp_cqid,

  // H2D data
  output logic                h2d_data_valid,
  input  logic                h2d_data_ready,
  output logic [ID_W-1:0]     h2d_data_cqid,
  output logic                h2d_data_goerr,
  output logic                h2d_data_poison,
  output logic [511:0]        h2d_data_payload,

  // BIRsp
  output logic                birsp_valid,
  input  logic                birsp_ready,
  output logic [3:0]          birsp_opcode,
  output logic [ID_W-1:0]     birsp_bitag,

  // management stream
  input  logic                mgmt_in_valid,
  output logic                mgmt_in_ready,
  input  logic [31:0]         mgmt_in_data,
  input  logic                mgmt_in_last,
  output logic                mgmt_out_valid,
  input  logic                mgmt_out_ready,
  output logic [31:0]         mgmt_out_data,
  output logic                mgmt_out_last,

  // test
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst;
  logic core_rst_next;
  logic mgmt_rst;
  logic mgmt_rst_next;

  hce_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst),
    .rst_next  (core_rst_next)
  );

  hce_reset_sync u_mgmt_reset (
    .clk       (mgmt_clk),
    .rst_n_in  (mgmt_rst_n),
    .test_mode (test_mode),
    .rst       (mgmt_rst),
    .rst_next  (mgmt_rst_next)
  );

  // configuration
  logic [REGIONS-1:0]             region_enable;
  logic [REGIONS-1:0][ADDR_W-1:0] region_base;
  logic [REGIONS-1:0][ADDR_W-1:0] region_mask;
  logic [AGENTS-1:0]              agent_enable;
  logic [AGENTS-1:0][2:0]         agent_region;
  logic [AGENTS-1:0][ADDR_W-1:0]  agent_offset;
  logic [AGENTS-1:0][15:0]        agent_stride;
  logic [AGENTS-1:0][15:0]        agent_count;
  logic [AGENTS-1:0][11:0]        agent_mix;
  logic [AGENTS-1:0][15:0]        agent_seed;
  logic [AGENTS-1:0]              agent_done;
  logic [15:0]                    timeout_limit;

  // link and source enable after the post-reset sweep
  logic sweep_done;

  // ingress to core
  logic  dev_req_valid;
  logic  dev_req_ready;
  txn_t  dev_req_txn;
  logic  bisnp_txn_valid;
  logic  bisnp_txn_ready;
  txn_t  bisnp_txn;
  logic              rsp_valid;
  logic [4:0]        rsp_opcode;
  logic [ID_W-1:0]   rsp_uqid;
  logic [ID_W-1:0]   lookup_uqid;
  logic              lookup_valid;
  logic [ADDR_W-1:0] lookup_addr;
  logic [VER_W-1:0]  lookup_version;
  logic              lookup_bogus;
  logic              data_valid;
  logic [ID_W-1:0]   data_uqid;
  logic              data_bogus;
  logic              data_poison;
  logic              data_mismatch;
  logic              data_waited;

  // agents to core
  logic [AGENTS-1:0] agent_valid;
  logic [AGENTS-1:0] agent_ready;
  txn_t [AGENTS-1:0] agent_txn;

  // core to egress
  logic      h2d_req_push;
  h2d_req_t  h2d_req_msg;
  logic      h2d_rsp_push;
  h2d_rsp_t  h2d_rsp_msg;
  logic      h2d_data_push;
  h2d_data_t h2d_data_msg;
  logic      birsp_push;
  birsp_t    birsp_msg;
  logic      h2d_req_pop;
  logic      h2d_rsp_pop;
  logic      h2d_data_pop;
  logic      birsp_pop;

  // events and statistics
  logic              pipe_event_valid;
  event_t            pipe_event;
  logic              pending_event_valid;
  event_t            pending_event;
  logic [1:0]        pending_event_lost;
  logic              txn_done;
  logic              latency_valid;
  logic [15:0]       latency_cycles;

  // ingress
  hce_ingress u_ingress (
    .clk              (core_clk),
    .rst              (core_rst),
    .rst_next         (core_rst_next),
    .scan_en          (scan_en),
    .link_enable      (sweep_done),
    .region_enable    (region_enable),
    .region_base      (region_base),
    .region_mask      (region_mask),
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
    .dev_req_valid    (dev_req_valid),
    .dev_req_ready    (dev_req_ready),
    .dev_req_txn      (dev_req_txn),
    .bisnp_txn_valid  (bisnp_txn_valid),
    .bisnp_txn_ready  (bisnp_txn_ready),
    .bisnp_txn        (bisnp_txn),
    .rsp_valid        (rsp_valid),
    .rsp_opcode       (rsp_opcode),
    .rsp_uqid         (rsp_uqid),
    .lookup_uqid      (lookup_uqid),
    .lookup_valid     (lookup_valid),
    .lookup_addr      (lookup_addr),
    .lookup_version   (lookup_version),
    .lookup_bogus     (lookup_bogus),
    .data_valid       (data_valid),
    .data_uqid        (data_uqid),
    .data_bogus       (data_bogus),
    .data_poison      (data_poison),
    .data_mismatch    (data_mismatch),
    .data_waited      (data_waited)
  );

  // agents
  for (genvar agent = 0; agent < AGENTS; agent++) begin : g_agent
    hce_agent #(
      .AGENT_ID (agent)
    ) u_agent (
      .clk         (core_clk),
      .rst         (core_rst),
      .scan_en     (scan_en),
      .start       (sweep_done),
      .enable      (agent_enable[agent]),
      .region_valid(region_enable[agent_region[agent]]),
      .region_base (region_base[agent_region[agent]]),
      .region_mask (region_mask[agent_region[agent]]),
      .offset      (agent_offset[agent]),
      .stride      (agent_stride[agent]),
      .count       (agent_count[agent]),
      .mix         (agent_mix[agent]),
      .seed        (agent_seed[agent]),
      .done        (agent_done[agent]),
      .req_valid   (agent_valid[agent]),
      .req_ready   (agent_ready[agent]),
      .req_txn     (agent_txn[agent])
    );
  end

  // directory, pending-line table, replay and arbiter
  localparam int SLOT_W = $clog2(REPLAY_SLOTS);

  logic                       s0_valid;
  txn_t                       s0_txn;
  logic                       s0_replayed;
  logic [SLOT_W-1:0]          s0_slot;
  logic                       s3_valid;
  logic [ADDR_W-1:0]          s3_addr;
  logic [WAYS-1:0]            s3_busy_ways;
  logic                       s4_valid;
  logic [ADDR_W-1:0]          s4_addr;
  logic                       match_hit;
  logic                       match_wait;
  logic [ENTRY_W-1:0]         match_entry;
  logic                       free_valid;
  logic [ENTRY_W-1:0]         free_index;
  logic                       alloc_valid;
  logic [1:0]                 alloc_kind;
  logic [ADDR_W-1:0]          alloc_addr;
  logic [VER_W-1:0]           alloc_version;
  logic [1:0]                 alloc_way;
  logic                       alloc_snoop_inv;
  logic                       alloc_device_e;
  logic [1:0]                 alloc_agent;
  logic [1:0]                 alloc_agent_op;
  logic                       phase;
  logic [1:0]                 slot_request;
  logic                       writeback_valid;
  logic                       writeback_bank;
  logic [SET_W-1:0]           writeback_set;
  logic [1:0]                 writeback_way;
  way_entry_t                 writeback_value;
  logic                       writeback_take;
  logic [PENDING_ENTRIES-1:0] entry_freed;
  logic                       hold_valid;
  txn_t                       hold_txn;
  logic                       hold_replayed;
  logic [SLOT_W-1:0]          hold_slot;
  logic                       hold_wait;
  logic [ENTRY_W-1:0]         hold_entry;
  logic                       release_valid;
  logic [SLOT_W-1:0]          release_slot;
  logic [1:0]                 replay_valid;
  txn_t [1:0]                 replay_txn;
  logic [1:0][SLOT_W-1:0]     replay_slot;
  logic [SLOT_W:0]            replay_free;
  logic                       replay_grant;
  logic [SLOT_W-1:0]          replay_grant_slot;
  logic                       replay_active;
  logic                       pending_gclk;

  hce_arbiter u_arbiter (
    .clk                (core_clk),
    .rst                (core_rst),
    .sweep_done         (sweep_done),
    .phase              (phase),
    .slot_request       (slot_request),
    .replay_valid       (replay_valid),
    .replay_txn         (replay_txn),
    .replay_slot        (replay_slot),
    .replay_free        (replay_free),
    .replay_grant       (replay_grant),
    .replay_grant_slot  (replay_grant_slot),
    .bisnp_valid        (bisnp_txn_valid),
    .bisnp_ready        (bisnp_txn_ready),
    .bisnp_txn          (bisnp_txn),
    .dev_req_valid      (dev_req_valid),
    .dev_req_ready      (dev_req_ready),
    .dev_req_txn        (dev_req_txn),
    .agent_valid        (agent_valid),
    .agent_ready        (agent_ready),
    .agent_txn          (agent_txn),
    .h2d_req_push       (h2d_req_push),
    .h2d_rsp_push       (h2d_rsp_push),
    .h2d_data_push      (h2d_data_push),
    .birsp_push         (birsp_push),
    .h2d_req_pop        (h2d_req_pop),
    .h2d_rsp_pop        (h2d_rsp_pop),
    .h2d_data_pop       (h2d_data_pop),
    .birsp_pop          (birsp_pop),
    .s0_valid           (s0_valid),
    .s0_txn             (s0_txn),
    .s0_replayed        (s0_replayed),
    .s0_slot            (s0_slot)
  );

  hce_dir_pipe u_dir_pipe (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .sweep_done       (sweep_done),
    .s0_valid         (s0_valid),
    .s0_txn           (s0_txn),
    .s0_replayed      (s0_replayed),
    .s0_slot          (s0_slot),
    .s3_valid         (s3_valid),
    .s3_addr          (s3_addr),
    .s3_busy_ways     (s3_busy_ways),
    .s4_valid         (s4_valid),
    .s4_addr          (s4_addr),
    .match_hit        (match_hit),
    .match_wait       (match_wait),
    .match_entry      (match_entry),
    .free_valid       (free_valid),
    .free_index       (free_index),
    .alloc_valid      (alloc_valid),
    .alloc_kind       (alloc_kind),
    .alloc_addr       (alloc_addr),
    .alloc_version    (alloc_version),
    .alloc_way        (alloc_way),
    .alloc_snoop_inv  (alloc_snoop_inv),
    .alloc_device_e   (alloc_device_e),
    .alloc_agent      (alloc_agent),
    .alloc_agent_op   (alloc_agent_op),
    .writeback_valid  (writeback_valid),
    .writeback_bank   (writeback_bank),
    .writeback_set    (writeback_set),
    .writeback_way    (writeback_way),
    .writeback_value  (writeback_value),
    .writeback_take   (writeback_take),
    .hold_valid       (hold_valid),
    .hold_txn         (hold_txn),
    .hold_replayed    (hold_replayed),
    .hold_slot        (hold_slot),
    .hold_wait        (hold_wait),
    .hold_entry       (hold_entry),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .h2d_req_push     (h2d_req_push),
    .h2d_req_msg      (h2d_req_msg),
    .h2d_rsp_push     (h2d_rsp_push),
    .h2d_rsp_msg      (h2d_rsp_msg),
    .h2d_data_push    (h2d_data_push),
    .h2d_data_msg     (h2d_data_msg),
    .birsp_push       (birsp_push),
    .birsp_msg        (birsp_msg),
    .pipe_event_valid (pipe_event_valid),
    .pipe_event       (pipe_event),
    .txn_done         (txn_done)
  );

  hce_pending #(
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_pending (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .gclk                (pending_gclk),
    .timeout_limit       (timeout_limit),
    .replay_active       (replay_active),
    .phase               (phase),
    .s3_valid            (s3_valid),
    .s3_addr             (s3_addr),
    .s3_busy_ways        (s3_busy_ways),
    .s4_valid            (s4_valid),
    .s4_addr             (s4_addr),
    .match_hit           (match_hit),
    .match_wait          (match_wait),
    .match_entry         (match_entry),
    .free_valid          (free_valid),
    .free_index          (free_index),
    .alloc_valid         (alloc_valid),
    .alloc_kind          (alloc_kind),
    .alloc_addr          (alloc_addr),
    .alloc_version       (alloc_version),
    .alloc_way           (alloc_way),
    .alloc_snoop_inv     (alloc_snoop_inv),
    .alloc_device_e      (alloc_device_e),
    .alloc_agent         (alloc_agent),
    .alloc_agent_op      (alloc_agent_op),
    .entry_freed         (entry_freed),
    .writeback_valid     (writeback_valid),
    .writeback_bank      (writeback_bank),
    .writeback_set       (writeback_set),
    .writeback_way       (writeback_way),
    .writeback_value     (writeback_value),
    .writeback_take      (writeback_take),
    .slot_request        (slot_request),
    .rsp_valid           (rsp_valid),
    .rsp_opcode          (rsp_opcode),
    .rsp_uqid            (rsp_uqid),
    .lookup_uqid         (lookup_uqid),
    .lookup_valid        (lookup_valid),
    .lookup_addr         (lookup_addr),
    .lookup_version      (lookup_version),
    .lookup_bogus        (lookup_bogus),
    .data_valid          (data_valid),
    .data_uqid           (data_uqid),
    .data_bogus          (data_bogus),
    .data_poison         (data_poison),
    .data_mismatch       (data_mismatch),
    .data_waited         (data_waited),
    .pending_event_valid (pending_event_valid),
    .pending_event       (pending_event),
    .pending_event_lost  (pending_event_lost),
    .latency_valid       (latency_valid),
    .latency_cycles      (latency_cycles)
  );

  hce_replay #(
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_replay (
    .clk             (pending_gclk),
    .rst             (core_rst),
    .hold_valid      (hold_valid),
    .hold_txn        (hold_txn),
    .hold_replayed   (hold_replayed),
    .hold_slot       (hold_slot),
    .hold_wait       (hold_wait),
    .hold_entry      (hold_entry),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .entry_freed     (entry_freed),
    .candidate_valid (replay_valid),
    .candidate_txn   (replay_txn),
    .candidate_slot  (replay_slot),
    .grant_valid     (replay_grant),
    .grant_slot      (replay_grant_slot),
    .free_slots      (replay_free),
    .active          (replay_active)
  );

  // egress
  hce_egress u_egress (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .stage4_valid     (s4_valid),
    .h2d_req_push     (h2d_req_push),
    .h2d_req_msg      (h2d_req_msg),
    .h2d_rsp_push     (h2d_rsp_push),
    .h2d_rsp_msg      (h2d_rsp_msg),
    .h2d_data_push    (h2d_data_push),
    .h2d_data_msg     (h2d_data_msg),
    .birsp_push       (birsp_push),
    .birsp_msg        (birsp_msg),
    .h2d_req_pop      (h2d_req_pop),
    .h2d_rsp_pop      (h2d_rsp_pop),
    .h2d_data_pop     (h2d_data_pop),
    .birsp_pop        (birsp_pop),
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

  // checker, counters and event log
  logic [7:0]        port_transfer;
  logic              stat_read;
  logic [4:0]        stat_index;
  logic [31:0]       stat_data;
  logic              log_pop;
  logic              log_pop_done;
  logic [63:0]       log_data;
  logic              log_empty;
  logic [15:0]       log_count;
  logic [15:0]       log_dropped;
  logic              stat_clear;

  assign port_transfer = {
    birsp_valid & birsp_ready,
    h2d_data_valid & h2d_data_ready,
    h2d_rsp_valid & h2d_rsp_ready,
    h2d_req_valid & h2d_req_ready,
    bisnp_valid & bisnp_ready,
    d2h_data_valid & d2h_data_ready,
    d2h_rsp_valid & d2h_rsp_ready,
    d2h_req_valid & d2h_req_ready
  };

  hce_checker u_checker (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .port_transfer       (port_transfer),
    .pipe_event_valid    (pipe_event_valid),
    .pipe_event          (pipe_event),
    .pending_event_valid (pending_event_valid),
    .pending_event       (pending_event),
    .pending_event_lost  (pending_event_lost),
    .txn_done            (txn_done),
    .latency_valid       (latency_valid),
    .latency_cycles      (latency_cycles),
    .stat_clear          (stat_clear),
    .stat_read           (stat_read),
    .stat_index          (stat_index),
    .stat_data           (stat_data),
    .log_pop             (log_pop),
    .log_pop_done        (log_pop_done),
    .log_data            (log_data),
    .log_empty           (log_empty),
    .log_count           (log_count),
    .log_dropped         (log_dropped)
  );

  // register file, core side of the management crossing
  logic        cross_req;
  logic        cross_ack;
  logic        cross_core_alive;
  logic        cross_mgmt_alive;
  logic        cross_write;
  logic [11:0] cross_addr;
  logic [31:0] cross_wdata;
  logic [31:0] cross_rdata;
  logic        cross_error;

  hce_config u_config (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .sweep_done     (sweep_done),
    .cross_req      (cross_req),
    .cross_ack      (cross_ack),
    .cross_mgmt_alive (cross_mgmt_alive),
    .cross_core_alive (cross_core_alive),
    .cross_write    (cross_write),
    .cross_addr     (cross_addr),
    .cross_wdata    (cross_wdata),
    .cross_rdata    (cross_rdata),
    .cross_error    (cross_error),
    .region_enable  (region_enable),
    .region_base    (region_base),
    .region_mask    (region_mask),
    .agent_enable   (agent_enable),
    .agent_region   (agent_region),
    .agent_offset   (agent_offset),
    .agent_stride   (agent_stride),
    .agent_count    (agent_count),
    .agent_mix      (agent_mix),
    .agent_seed     (agent_seed),
    .agent_done     (agent_done),
    .timeout_limit  (timeout_limit),
    .stat_clear     (stat_clear),
    .stat_read      (stat_read),
    .stat_index     (stat_index),
    .stat_data      (stat_data),
    .log_pop        (log_pop),
    .log_pop_done   (log_pop_done),
    .log_data       (log_data),
    .log_empty      (log_empty),
    .log_count      (log_count),
    .log_dropped    (log_dropped)
  );

  // management packets on mgmt_clk
  hce_mgmt u_mgmt (
    .clk              (mgmt_clk),
    .rst              (mgmt_rst),
    .rst_next         (mgmt_rst_next),
    .mgmt_in_valid    (mgmt_in_valid),
    .mgmt_in_ready    (mgmt_in_ready),
    .mgmt_in_data     (mgmt_in_data),
    .mgmt_in_last     (mgmt_in_last),
    .mgmt_out_valid   (mgmt_out_valid),
    .mgmt_out_ready   (mgmt_out_ready),
    .mgmt_out_data    (mgmt_out_data),
    .mgmt_out_last    (mgmt_out_last),
    .cross_req        (cross_req),
    .cross_ack        (cross_ack),
    .cross_mgmt_alive (cross_mgmt_alive),
    .cross_core_alive (cross_core_alive),
    .cross_write      (cross_write),
    .cross_addr       (cross_addr),
    .cross_wdata      (cross_wdata),
    .cross_rdata      (cross_rdata),
    .cross_error      (cross_error)
  );

endmodule

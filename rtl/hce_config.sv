// Register file and the core_clk half of the management crossing
//
// A register access arrives as a bundle held stable under a four-phase req/ack
// pair. We take the bundle into local registers, decode and perform the access
// (counter reads and log pops wait for the checker), hold the answer on
// cross_rdata and cross_error, and raise ack a cycle later. The address is
// decoded in a cycle of its own into one select flop per region and agent
// field, ahead of the access itself, which then loads or reads the selected
// field. The alive flag goes low whenever the management side is seen
// down, and comes up again only after that side was seen low and then high
// with its req low, so neither side can take a stale req or ack from before a
// reset. Everything but the synchronizers and the alive logic runs on a branch
// clock that is enabled only during an access.
module hce_config
  import hce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     sweep_done,

  // management crossing
  input  logic                     cross_req,
  output logic                     cross_ack,
  input  logic                     cross_mgmt_alive,
  output logic                     cross_core_alive,
  input  logic                     cross_write,
  input  logic [11:0]              cross_addr,
  input  logic [31:0]              cross_wdata,
  output logic [31:0]              cross_rdata,
  output logic                     cross_error,

  // configuration
  output logic [REGIONS-1:0]             region_enable,
  output logic [REGIONS-1:0][ADDR_W-1:0] region_base,
  output logic [REGIONS-1:0][ADDR_W-1:0] region_mask,
  output logic [AGENTS-1:0]              agent_enable,
  output logic [AGENTS-1:0][2:0]         agent_region,
  output logic [AGENTS-1:0][ADDR_W-1:0]  agent_offset,
  output logic [AGENTS-1:0][15:0]        agent_stride,
  output logic [AGENTS-1:0][15:0]        agent_count,
  output logic [AGENTS-1:0][11:0]        agent_mix,
  output logic [AGENTS-1:0][15:0]        agent_seed,
  input  logic [AGENTS-1:0]              agent_done,
  output logic [15:0]                    timeout_limit,

  // checker
  output logic                     stat_clear,
  output logic                     stat_read,
  output logic [4:0]               stat_index,
  input  logic [31:0]              stat_data,
  output logic                     log_pop,
  input  logic                     log_pop_done,
  input  logic [63:0]              log_data,
  input  logic                     log_empty,
  input  logic [15:0]              log_count,
  input  logic [15:0]              log_dropped
);

  localparam logic [31:0] ID_VALUE = 32'h4843_4501;
  localparam int COUNTERS = 13;

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    EXECUTE,
    STAT_WAIT,
    STAT_TAKE,
    LOG_WAIT,
    ANSWER,
    HOLD,
    NOTICE
  } state_t;

  // crossing inputs
  logic req_sync;
  logic mgmt_alive_sync;

  hce_sync u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (cross_req),
    .q   (req_sync)
  );

  hce_sync u_alive_sync (
    .clk (clk),
    .rst (rst),
    .d   (cross_mgmt_alive),
    .q   (mgmt_alive_sync)
  );

  // The synchronizers show their reset value for two edges after reset, so
  // the alive logic ignores them until then.
  logic [1:0] settle;
  logic       settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // alive handshake
  state_t state;
  logic   seen_mgmt_down;
  logic   access_start;
  logic   notice_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      cross_core_alive <= 1'b0;
      seen_mgmt_down <= 1'b0;
    end else if (settled) begin
      if (!mgmt_alive_sync) begin
        cross_core_alive <= 1'b0;
        seen_mgmt_down <= 1'b1;
      end else if (!cross_core_alive && seen_mgmt_down && !req_sync && state == IDLE) begin
        cross_core_alive <= 1'b1;
        seen_mgmt_down <= 1'b0;
      end
    end
  end

  assign access_start = state == IDLE && cross_core_alive && mgmt_alive_sync && req_sync;

  // After a core reset the management side may already be up and waiting for
  // us, so it never shows the low flag we need to see. We then raise ack
  // outside any access, which the management side takes as a request to go
  // down and come up again.
  assign notice_start = state == IDLE && settled && !cross_core_alive && !seen_mgmt_down
                     && mgmt_alive_sync;

  // branch clock
  logic gclk;
  logic gate_enable;

  assign gate_enable = rst || access_start || notice_start || state != IDLE;

  hce_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // access bundle
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge gclk) begin
    if (access_start) begin
      access_write <= cross_write;
      access_addr <= cross_addr;
      access_wdata <= cross_wdata;
    end
  end

  // address decode
  logic       aligned;
  logic       hit_id;
  logic       hit_control;
  logic       hit_status;
  logic       hit_timeout;
  logic       hit_region_block;
  logic       hit_agent_block;
  logic       hit_counter;
  logic       hit_log_status;
  logic       hit_log_low;
  logic       hit_log_high;
  logic [2:0] region_index;
  logic [2:0] region_field;
  logic [1:0] agent_index;
  logic [3:0] agent_field;
  logic [4:0] counter_index;

  assign aligned = access_addr[1:0] == 2'd0;
  assign hit_id = aligned && access_addr[11:2] == 10'h000;
  assign hit_control = aligned && access_addr[11:2] == 10'h001;
  assign hit_status = aligned && access_addr[11:2] == 10'h002;
  assign hit_timeout = aligned && access_addr[11:2] == 10'h003;
  assign hit_region_block = aligned && access_addr[11:9] == 3'd0
                         && access_addr[8:5] >= 4'd2 && access_addr[8:5] <= 4'd9;
  assign hit_agent_block = aligned && access_addr[11:8] == 4'h2;
  assign hit_counter = aligned && access_addr[11:7] == 5'h08 && counter_index < 5'(COUNTERS);
  assign hit_log_status = aligned && access_addr[11:2] == 10'h120;
  assign hit_log_low = aligned && access_addr[11:2] == 10'h121;
  assign hit_log_high = aligned && access_addr[11:2] == 10'h122;

  // regions start at 040h, so region r sits in block r + 2 of 20h bytes
  assign region_index = access_addr[7:5] - 3'd2;
  assign region_field = access_addr[4:2];
  assign agent_index = access_addr[7:6];
  assign agent_field = access_addr[5:2];
  assign counter_index = access_addr[6:2];

  // register decode and the read value of the fixed registers
  logic        known;
  logic        writable;
  logic [31:0] read_value;

  always_comb begin
    known = 1'b0;
    writable = 1'b0;
    read_value = '0;

    if (hit_id) begin
      known = 1'b1;
      read_value = ID_VALUE;
    end

    if (hit_control) begin
      known = 1'b1;
      writable = 1'b1;
      read_value[11:8] = agent_enable;
    end

    if (hit_status) begin
      known = 1'b1;
      read_value[0] = sweep_done;
      read_value[7:4] = agent_done;
    end

    if (hit_timeout) begin
      known = 1'b1;
      writable = 1'b1;
      read_value[15:0] = timeout_limit;
    end

    if (hit_region_block && region_field <= 3'd4) begin
      known = 1'b1;
      writable = 1'b1;
    end

    if (hit_agent_block && agent_field <= 4'd5) begin
      known = 1'b1;
      writable = 1'b1;
    end

    if (hit_counter || hit_log_low) begin
      known = 1'b1;
    end

    if (hit_log_status) begin
      known = 1'b1;
      read_value[15:0] = log_count;
      read_value[30:16] = log_dropped[15] ? 15'h7FFF : log_dropped[14:0];
      read_value[31] = log_empty;
    end

    if (hit_log_high) begin
      known = 1'b1;
      read_value = log_data[63:32];
    end
  end

  // A write to a read-only or unknown address changes nothing and is
  // answered as an unknown register.
  logic access_bad;
  logic write_allowed;

  assign access_bad = !known || (access_write && !writable);
  assign write_allowed = state == DECODE && access_write && !access_bad;

  // decode registered for the access
  logic                decoded_bad;
  logic [31:0]         decoded_value;
  logic                decoded_counter;
  logic                decoded_log_low;

  always_ff @(posedge gclk) begin
    if (state == DECODE) begin
      decoded_bad <= access_bad;
      decoded_value <= access_write ? 32'd0 : read_value;
      decoded_counter <= hit_counter;
      decoded_log_low <= hit_log_low;
    end
  end

  // control and timeout write strobes
  logic write_control;
  logic write_timeout;

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_control <= 1'b0;
      write_timeout <= 1'b0;
    end else begin
      write_control <= write_allowed && hit_control;
      write_timeout <= write_allowed && hit_timeout;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      agent_enable <= '0;
      timeout_limit <= '0;
    end else begin
      if (write_control) begin
        agent_enable <= access_wdata[11:8];
      end
      if (write_timeout) begin
        timeout_limit <= access_wdata[15:0];
      end
    end
  end

  // Every region and agent field gets its own select flop, decoded in
  // DECODE and high for the EXECUTE cycle only, which loads the field on a
  // write and puts it on the read bus on a read. The access address then
  // drives only this decode, instead of fanning out to every field's load
  // enable and to the read mux.
  //
  // Reset clears the fields through their load path: it loads every field
  // with zeroed data. Each field then has a plain load enable, which
  // synthesis turns into a clock gate instead of a hold mux on every bit.
  logic [31:0] load_data;

  assign load_data = rst ? 32'd0 : access_wdata;

  logic [REGIONS-1:0][31:0] region_read;
  logic [AGENTS-1:0][31:0]  agent_read;

  for (genvar region = 0; region < REGIONS; region++) begin : g_region
    logic              addressed;
    logic              select_base_low;
    logic              select_base_high;
    logic              select_mask_low;
    logic              select_mask_high;
    logic              select_enable;
    logic              enable;
    logic [ADDR_W-1:0] base;
    logic [ADDR_W-1:0] mask;

    assign addressed = state == DECODE && hit_region_block && region_index == 3'(region);

    always_ff @(posedge gclk) begin
      if (rst) begin
        select_base_low <= 1'b0;
        select_base_high <= 1'b0;
        select_mask_low <= 1'b0;
        select_mask_high <= 1'b0;
        select_enable <= 1'b0;
      end else begin
        select_base_low <= addressed && region_field == 3'd0;
        select_base_high <= addressed && region_field == 3'd1;
        select_mask_low <= addressed && region_field == 3'd2;
        select_mask_high <= addressed && region_field == 3'd3;
        select_enable <= addressed && region_field == 3'd4;
      end
    end

    always_ff @(posedge gclk) begin
      if (rst || (access_write && select_base_low)) begin
        base[31:0] <= load_data;
      end
      if (rst || (access_write && select_base_high)) begin
        base[45:32] <= load_data[13:0];
      end
      if (rst || (access_write && select_mask_low)) begin
        mask[31:0] <= load_data;
      end
      if (rst || (access_write && select_mask_high)) begin
        mask[45:32] <= load_data[13:0];
      end
      if (rst || (access_write && select_enable)) begin
        enable <= load_data[0];
      end
    end

    assign region_read[region] = ({32{select_base_low}} & base[31:0])
                               | ({32{select_base_high}} & 32'(base[45:32]))
                               | ({32{select_mask_low}} & mask[31:0])
                               | ({32{select_mask_high}} & 32'(mask[45:32]))
                               | ({32{select_enable}} & 32'(enable));

    assign region_enable[region] = enable;
    assign region_base[region] = base;
    assign region_mask[region] = mask;
  end

  for (genvar agent = 0; agent < AGENTS; agent++) begin : g_agent
    logic              addressed;
    logic              select_offset_low;
    logic              select_offset_high;
    logic              select_stride;
    logic              select_count;
    logic              select_mix;
    logic              select_seed;
    logic [ADDR_W-1:0] offset;
    logic [15:0]       stride;
    logic [15:0]       count;
    logic [11:0]       mix;
    logic [15:0]       seed;
    logic [2:0]        region;

    assign addressed = state == DECODE && hit_agent_block && agent_index == 2'(agent);

    always_ff @(posedge gclk) begin
      if (rst) begin
        select_offset_low <= 1'b0;
        select_offset_high <= 1'b0;
        select_stride <= 1'b0;
        select_count <= 1'b0;
        select_mix <= 1'b0;
        select_seed <= 1'b0;
      end else begin
        select_offset_low <= addressed && agent_field == 4'd0;
        select_offset_high <= addressed && agent_field == 4'd1;
        select_stride <= addressed && agent_field == 4'd2;
        select_count <= addressed && agent_field == 4'd3;
        select_mix <= addressed && agent_field == 4'd4;
        select_seed <= addressed && agent_field == 4'd5;
      end
    end

    always_ff @(posedge gclk) begin
      if (rst || (access_write && select_offset_low)) begin
        offset[31:0] <= load_data;
      end
      if (rst || (access_write && select_offset_high)) begin
        offset[45:32] <= load_data[13:0];
      end
      if (rst || (access_write && select_stride)) begin
        stride <= load_data[15:0];
      end
      if (rst || (access_write && select_count)) begin
        count <= load_data[15:0];
      end
      if (rst || (access_write && select_mix)) begin
        mix <= load_data[11:0];
      end
      if (rst || (access_write && select_seed)) begin
        seed <= load_data[15:0];
        region <= load_data[18:16];
      end
    end

    assign agent_read[agent] = ({32{select_offset_low}} & offset[31:0])
                             | ({32{select_offset_high}} & 32'(offset[45:32]))
                             | ({32{select_stride}} & 32'(stride))
                             | ({32{select_count}} & 32'(count))
                             | ({32{select_mix}} & 32'(mix))
                             | ({32{select_seed}} & {13'd0, region, seed});

    assign agent_offset[agent] = offset;
    assign agent_stride[agent] = stride;
    assign agent_count[agent] = count;
    assign agent_mix[agent] = mix;
    assign agent_seed[agent] = seed;
    assign agent_region[agent] = region;
  end

  // read bus of the region and agent fields
  logic [31:0] field_value;

  always_comb begin
    field_value = '0;
    for (int r = 0; r < REGIONS; r++) begin
      field_value = field_value | region_read[r];
    end
    for (int a = 0; a < AGENTS; a++) begin
      field_value = field_value | agent_read[a];
    end
  end

  // access sequence
  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
      cross_ack <= 1'b0;
      stat_clear <= 1'b0;
      stat_read <= 1'b0;
      log_pop <= 1'b0;
    end else begin
      stat_clear <= 1'b0;
      stat_read <= 1'b0;
      log_pop <= 1'b0;

      case (state)
        IDLE: begin
          if (access_start) begin
            state <= DECODE;
          end else if (notice_start) begin
            cross_ack <= 1'b1;
            state <= NOTICE;
          end
        end

        DECODE: begin
          state <= EXECUTE;
        end

        EXECUTE: begin
          if (!decoded_bad && !access_write && decoded_counter) begin
            stat_read <= 1'b1;
            state <= STAT_WAIT;
          end else if (!decoded_bad && !access_write && decoded_log_low) begin
            log_pop <= 1'b1;
            state <= LOG_WAIT;
          end else begin
            stat_clear <= write_control && access_wdata[0];
            state <= ANSWER;
          end
        end

        STAT_WAIT: begin
          state <= STAT_TAKE;
        end

        STAT_TAKE: begin
          state <= ANSWER;
        end

        LOG_WAIT: begin
          if (log_pop_done) begin
            state <= ANSWER;
          end
        end

        ANSWER: begin
          cross_ack <= 1'b1;
          state <= HOLD;
        end

        HOLD: begin
          if (!req_sync) begin
            cross_ack <= 1'b0;
            state <= IDLE;
          end
        end

        NOTICE: begin
          if (!mgmt_alive_sync) begin
            cross_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // answer bundle, held from before ack rises until the next access
  always_ff @(posedge gclk) begin
    if (state == EXECUTE) begin
      cross_rdata <= access_write ? 32'd0 : decoded_value | field_value;
      cross_error <= decoded_bad;
    end else if (state == STAT_TAKE) begin
      cross_rdata <= stat_data;
    end else if (state == LOG_WAIT && log_pop_done) begin
      cross_rdata <= log_data[31:0];
    end
  end

  assign stat_index = counter_index;

endmodule

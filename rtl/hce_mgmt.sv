// Management packet parser and formatter, the mgmt_clk half of the crossing
//
// Requests are taken one at a time. A well-formed request becomes one register
// access, sent to the core as a stable bundle under a four-phase req/ack pair,
// and its answer packet is sent before the next request is taken. The input
// stream is held off while the core side is not alive. An access cut by the
// core going down is answered with status 3; a request whose length or
// operation is wrong is read to its last word and answered with status 1
// without crossing. mgmt_in_ready is loaded from the reset of the next cycle,
// so that it is already low in the first cycle of a reset.
module hce_mgmt (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,

  // request and answer streams
  input  logic        mgmt_in_valid,
  output logic        mgmt_in_ready,
  input  logic [31:0] mgmt_in_data,
  input  logic        mgmt_in_last,
  output logic        mgmt_out_valid,
  input  logic        mgmt_out_ready,
  output logic [31:0] mgmt_out_data,
  output logic        mgmt_out_last,

  // crossing to the core
  output logic        cross_req,
  input  logic        cross_ack,
  output logic        cross_mgmt_alive,
  input  logic        cross_core_alive,
  output logic        cross_write,
  output logic [11:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic [31:0] cross_rdata,
  input  logic        cross_error
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_FORMAT = 4'd1;
  localparam logic [3:0] STATUS_REGISTER = 4'd2;
  localparam logic [3:0] STATUS_RESET = 4'd3;

  typedef enum logic [2:0] {
    TAKE_HEADER,
    TAKE_DATA,
    TAKE_REST,
    ISSUE,
    WAIT_ACK,
    WAIT_RELEASE,
    SEND_STATUS,
    SEND_DATA
  } state_t;

  // crossing inputs
  logic ack_sync;
  logic core_alive_sync;

  hce_sync u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (cross_ack),
    .q   (ack_sync)
  );

  hce_sync u_alive_sync (
    .clk (clk),
    .rst (rst),
    .d   (cross_core_alive),
    .q   (core_alive_sync)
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
  state_t state_next;
  logic   core_up;
  logic   seen_core_down;
  logic   expect_ack;
  logic   go_down;
  logic   go_up;
  logic   running;
  logic   alive_next;
  logic   core_up_next;

  // An ack outside an access is the core asking us to show a low flag.
  assign expect_ack = state == WAIT_ACK || state == WAIT_RELEASE;
  assign go_down = cross_mgmt_alive && settled
                && ((core_up && !core_alive_sync) || (ack_sync && !expect_ack));
  assign go_up = !cross_mgmt_alive && settled && seen_core_down && !ack_sync && !cross_req;
  assign running = cross_mgmt_alive && core_up;

  always_comb begin
    alive_next = cross_mgmt_alive;
    core_up_next = core_up;
    if (go_down) begin
      alive_next = 1'b0;
      core_up_next = 1'b0;
    end else if (go_up) begin
      alive_next = 1'b1;
    end else if (cross_mgmt_alive && settled && core_alive_sync) begin
      core_up_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cross_mgmt_alive <= 1'b0;
      core_up <= 1'b0;
      seen_core_down <= 1'b0;
    end else begin
      cross_mgmt_alive <= alive_next;
      core_up <= core_up_next;
      if (go_up) begin
        seen_core_down <= 1'b0;
      end else if (!cross_mgmt_alive && settled && !core_alive_sync) begin
        seen_core_down <= 1'b1;
      end
    end
  end

  // packet sequence
  logic       take;
  logic [3:0] operation;
  logic [3:0] status;
  logic [3:0] status_next;
  logic       request_read;

  assign take = mgmt_in_valid && mgmt_in_ready;
  assign request_read = mgmt_in_data[31:28] == OP_READ;

  // the status word echoes a header taken in this cycle
  logic [3:0]  answer_operation;
  logic [11:0] answer_addr;

  assign answer_operation = state == TAKE_HEADER ? mgmt_in_data[31:28] : operation;
  assign answer_addr = state == TAKE_HEADER ? mgmt_in_data[11:0] : cross_addr;

  always_comb begin
    state_next = state;
    status_next = status;
    case (state)
      TAKE_HEADER: begin
        if (take) begin
          status_next = STATUS_DONE;
          if (mgmt_in_data[31:28] != OP_WRITE && !request_read) begin
            status_next = STATUS_FORMAT;
          end else if (mgmt_in_last == request_read) begin
            status_next = STATUS_DONE;
          end else begin
            status_next = STATUS_FORMAT;
          end
          if (!mgmt_in_last && mgmt_in_data[31:28] == OP_WRITE) begin
            state_next = TAKE_DATA;
          end else if (!mgmt_in_last) begin
            state_next = TAKE_REST;
          end else if (status_next == STATUS_DONE) begin
            state_next = ISSUE;
          end else begin
            state_next = SEND_STATUS;
          end
        end
      end

      TAKE_DATA: begin
        if (take && mgmt_in_last) begin
          state_next = ISSUE;
        end else if (take) begin
          state_next = TAKE_REST;
          status_next = STATUS_FORMAT;
        end
      end

      TAKE_REST: begin
        if (take && mgmt_in_last) begin
          state_next = SEND_STATUS;
        end
      end

      ISSUE: begin
        if (!running) begin
          status_next = STATUS_RESET;
          state_next = SEND_STATUS;
        end else if (!ack_sync) begin
          state_next = WAIT_ACK;
        end
      end

      WAIT_ACK: begin
        if (!running || go_down) begin
          status_next = STATUS_RESET;
          state_next = SEND_STATUS;
        end else if (ack_sync) begin
          status_next = cross_error ? STATUS_REGISTER : STATUS_DONE;
          state_next = WAIT_RELEASE;
        end
      end

      WAIT_RELEASE: begin
        if (!ack_sync) begin
          state_next = SEND_STATUS;
        end
      end

      SEND_STATUS: begin
        if (mgmt_out_ready) begin
          if (operation == OP_READ && status == STATUS_DONE) begin
            state_next = SEND_DATA;
          end else begin
            state_next = TAKE_HEADER;
          end
        end
      end

      SEND_DATA: begin
        if (mgmt_out_ready) begin
          state_next = TAKE_HEADER;
        end
      end

      default: begin
        state_next = TAKE_HEADER;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= TAKE_HEADER;
      status <= STATUS_DONE;
      cross_req <= 1'b0;
      mgmt_in_ready <= 1'b0;
      mgmt_out_valid <= 1'b0;
      mgmt_out_last <= 1'b0;
    end else begin
      state <= state_next;
      status <= status_next;
      cross_req <= state_next == WAIT_ACK;
      mgmt_in_ready <= !rst_next && alive_next && core_up_next
                    && (state_next == TAKE_HEADER || state_next == TAKE_DATA
                     || state_next == TAKE_REST);
      if (state_next == SEND_STATUS || state_next == SEND_DATA) begin
        mgmt_out_valid <= 1'b1;
        mgmt_out_last <= state_next == SEND_DATA || answer_operation != OP_READ
                      || status_next != STATUS_DONE;
      end else begin
        mgmt_out_valid <= 1'b0;
        mgmt_out_last <= 1'b0;
      end
    end
  end

  // request fields and the outgoing bundle, which carry no reset
  logic [31:0] read_data;

  always_ff @(posedge clk) begin
    if (state == TAKE_HEADER && take) begin
      operation <= mgmt_in_data[31:28];
      cross_addr <= mgmt_in_data[11:0];
      cross_write <= mgmt_in_data[31:28] == OP_WRITE;
    end
    if (state == TAKE_DATA && take) begin
      cross_wdata <= mgmt_in_data;
    end
    if (state == WAIT_ACK && state_next == WAIT_RELEASE) begin
      read_data <= cross_rdata;
    end
  end

  // answer words
  always_ff @(posedge clk) begin
    if (state != SEND_STATUS && state_next == SEND_STATUS) begin
      mgmt_out_data <= {answer_operation, status_next, 12'd0, answer_addr};
    end else if (state == SEND_STATUS && state_next == SEND_DATA) begin
      mgmt_out_data <= read_data;
    end
  end

endmodule

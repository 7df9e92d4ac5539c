// Checker: statistics counters and the event log
//
// Thirteen 32-bit counters are kept for the register map, and the events of
// the directory pipeline and the pending table are merged into the event log,
// one a cycle with the pipeline first. The pending table also reports the
// events that lost inside it, which are counted as errors and as dropped. A
// counter is read by pulsing stat_read with stat_index; stat_data holds the
// counter's value at that edge from the next cycle on. The branch clock runs only while something is counted, queued
// or read out; the cycle counter alone runs on the ungated clock.
module hce_checker
  import hce_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [7:0]  port_transfer,
  input  logic        pipe_event_valid,
  input  event_t      pipe_event,
  input  logic        pending_event_valid,
  input  event_t      pending_event,
  input  logic [1:0]  pending_event_lost,
  input  logic        txn_done,
  input  logic        latency_valid,
  input  logic [15:0] latency_cycles,
  input  logic        stat_clear,
  input  logic        stat_read,
  input  logic [4:0]  stat_index,
  output logic [31:0] stat_data,
  input  logic        log_pop,
  output logic        log_pop_done,
  output logic [63:0] log_data,
  output logic        log_empty,
  output logic [15:0] log_count,
  output logic [15:0] log_dropped
);

  localparam int CHANNELS = 8;
  localparam logic [4:0] INDEX_ERRORS = 5'd8;
  localparam logic [4:0] INDEX_CYCLES = 5'd9;
  localparam logic [4:0] INDEX_TRANSACTIONS = 5'd10;
  localparam logic [4:0] INDEX_LATENCY = 5'd11;
  localparam logic [4:0] INDEX_DROPPED = 5'd12;

  // Transfers come from the link pins, so they are registered on the ungated
  // clock before they reach the counters or the gate enable.
  logic [CHANNELS-1:0] transfer;

  always_ff @(posedge clk) begin
    if (rst) begin
      transfer <= '0;
    end else begin
      transfer <= port_transfer;
    end
  end

  // cycle counter
  logic [31:0] cycle_count;

  always_ff @(posedge clk) begin
    if (rst || stat_clear) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  // branch clock
  logic gclk;
  logic log_busy;
  logic gate_enable;
  logic [2:0] error_step;
  logic [2:0] drop_step;
  logic       event_held_valid;

  assign gate_enable = rst
                    || stat_clear
                    || (|transfer)
                    || pipe_event_valid
                    || pending_event_valid
                    || event_held_valid
                    || txn_done
                    || latency_valid
                    || stat_read
                    || log_pop
                    || log_busy
                    || error_step != 3'd0
                    || drop_step != 3'd0;

  hce_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Event merge, registered before the FIFO because both sources sit at the
  // far side of the die.
  event_t event_held;
  logic   event_full;
  logic   ring_drop;
  logic   event_lost;
  logic   event_refused;

  assign event_lost = pipe_event_valid && pending_event_valid;
  assign event_refused = event_held_valid && event_full;

  always_ff @(posedge gclk) begin
    if (rst || stat_clear) begin
      event_held_valid <= 1'b0;
    end else begin
      event_held_valid <= pipe_event_valid || pending_event_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (pipe_event_valid) begin
      event_held <= pipe_event;
    end else if (pending_event_valid) begin
      event_held <= pending_event;
    end
  end

  // The event counts are registered first, so the adders below start from a
  // flop rather than from the FIFO state.
  always_ff @(posedge gclk) begin
    if (rst || stat_clear) begin
      error_step <= '0;
      drop_step <= '0;
    end else begin
      error_step <= 3'(pipe_event_valid) + 3'(pending_event_valid) + 3'(pending_event_lost);
      drop_step <= 3'(event_lost) + 3'(event_refused) + 3'(ring_drop) + 3'(pending_event_lost);
    end
  end

  hce_event_log u_log (
    .clk          (gclk),
    .rst          (rst),
    .clear        (stat_clear),
    .event_valid  (event_held_valid),
    .event_record (event_held),
    .event_full   (event_full),
    .ring_drop    (ring_drop),
    .busy         (log_busy),
    .pop          (log_pop),
    .pop_done     (log_pop_done),
    .pop_data     (log_data),
    .empty        (log_empty),
    .count        (log_count),
    .dropped      (log_dropped)
  );

  // counters
  logic [CHANNELS-1:0][31:0] message_count;
  logic [31:0] error_count;
  logic [31:0] transaction_count;
  logic [15:0] longest_latency;
  logic [31:0] drop_count;

  always_ff @(posedge gclk) begin
    if (rst || stat_clear) begin
      message_count <= '0;
      error_count <= '0;
      transaction_count <= '0;
      longest_latency <= '0;
      drop_count <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (transfer[channel]) begin
          message_count[channel] <= message_count[channel] + 32'd1;
        end
      end
      error_count <= error_count + 32'(error_step);
      if (txn_done) begin
        transaction_count <= transaction_count + 32'd1;
      end
      if (latency_valid && latency_cycles > longest_latency) begin
        longest_latency <= latency_cycles;
      end
      drop_count <= drop_count + 32'(drop_step);
    end
  end

  // counter readout
  always_ff @(posedge gclk) begin
    if (rst) begin
      stat_data <= '0;
    end else if (stat_read) begin
      case (stat_index)
        INDEX_ERRORS:       stat_data <= error_count;
        INDEX_CYCLES:       stat_data <= cycle_count;
        INDEX_TRANSACTIONS: stat_data <= transaction_count;
        INDEX_LATENCY:      stat_data <= {16'd0, longest_latency};
        INDEX_DROPPED:      stat_data <= drop_count;
        default: begin
          if (stat_index < 5'(CHANNELS)) begin
            stat_data <= message_count[stat_index[2:0]];
          end else begin
            stat_data <= '0;
          end
        end
      endcase
    end
  end

endmodule

// Event log: a four-entry FIFO in front of a ring of 128 records
//
// Accepted events wait in the FIFO and the FIFO head is written into the
// single-ported macro in the next free cycle, so a read for LOG_DATA_LO only
// uses the macro in a cycle with no write due. An event whose turn comes while
// the ring holds 128 records is discarded and counted. The macro data is
// registered the cycle after the read, and pop_done follows with it.
module hce_event_log
  import hce_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        event_valid,
  input  event_t      event_record,
  output logic        event_full,
  output logic        ring_drop,
  output logic        busy,
  input  logic        pop,
  output logic        pop_done,
  output logic [63:0] pop_data,
  output logic        empty,
  output logic [15:0] count,
  output logic [15:0] dropped
);

  localparam int FIFO_DEPTH = 4;

  // event FIFO
  event_t [FIFO_DEPTH-1:0] fifo_entry;
  logic [1:0] fifo_head;
  logic [1:0] fifo_tail;
  logic [2:0] fifo_count;
  logic       fifo_push;
  logic       fifo_pop;

  assign event_full = fifo_count == 3'(FIFO_DEPTH);
  assign fifo_push = event_valid && !event_full;
  assign fifo_pop = fifo_count != 3'd0;

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_entry[fifo_tail] <= event_record;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  // ring occupancy and the macro port
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] ring_count;
  logic       ring_write;
  logic       read_wanted;
  logic       read_issue;
  logic       read_empty;
  logic       read_pending;
  logic       read_capture;
  logic       macro_ce;
  logic [6:0] macro_addr;
  logic [63:0] macro_rdata;

  assign ring_write = fifo_pop && !ring_count[7];
  assign ring_drop = fifo_pop && ring_count[7];
  assign read_wanted = pop || read_pending;
  assign read_issue = read_wanted && !ring_write && ring_count != 8'd0;
  assign read_empty = read_wanted && !ring_write && ring_count == 8'd0;

  assign macro_ce = ring_write || read_issue;
  assign macro_addr = ring_write ? write_pointer : read_pointer;

  hce_sram_128x64 u_store (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (ring_write),
    .addr  (macro_addr),
    .wdata (fifo_entry[fifo_head]),
    .rdata (macro_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      ring_count <= '0;
      dropped <= '0;
    end else begin
      if (ring_write) begin
        write_pointer <= write_pointer + 7'd1;
        ring_count <= ring_count + 8'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 7'd1;
        ring_count <= ring_count - 8'd1;
      end
      if (ring_drop && dropped != 16'hFFFF) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  // readout
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_capture <= 1'b0;
      pop_done <= 1'b0;
    end else begin
      read_pending <= read_wanted && !read_issue && !read_empty;
      read_capture <= read_issue;
      pop_done <= read_capture || read_empty;
    end
  end

  // An empty pop also zeroes the held record, so LOG_DATA_HI then reads 0.
  always_ff @(posedge clk) begin
    if (rst || clear || read_empty) begin
      pop_data <= '0;
    end else if (read_capture) begin
      pop_data <= macro_rdata;
    end
  end

  assign empty = ring_count == 8'd0;
  assign count = {8'd0, ring_count};
  assign busy = fifo_pop || read_pending || read_capture || pop_done;

endmodule

// One directory bank: port register, four way macros, tag compare and read registers
//
// A read is registered into the port register at the end of S0, drives all four
// macros in S1 and is compared way by way in S2 beside its macro. A write comes
// from the pipeline's S5 register and drives only its way a cycle later. The
// bank phase keeps reads and writes apart, so the port register serves both.
module hce_dir_bank
  import hce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // read request from S0
  input  logic                    read_valid,
  input  logic [SET_W-1:0]        read_set,
  input  logic [TAG_W-1:0]        read_tag,

  // write request from S5
  input  logic                    write_valid,
  input  logic [SET_W-1:0]        write_set,
  input  logic [WAYS-1:0]         write_ways,
  input  logic [63:0]             write_data,

  // S2 results, registered
  output logic [WAYS-1:0]         result_hit,
  output logic [WAYS-1:0]         result_parity_bad,
  output logic [WAYS-1:0][63:0]   result_ways
);

  // port register
  logic [WAYS-1:0]  port_ce;
  logic             port_we;
  logic [SET_W-1:0] port_set;
  logic [63:0]      port_data;
  logic             port_read;
  logic [TAG_W-1:0] port_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ce <= '0;
      port_we <= 1'b0;
      port_read <= 1'b0;
    end else begin
      port_read <= read_valid;
      if (read_valid) begin
        port_ce <= '1;
        port_we <= 1'b0;
      end else if (write_valid) begin
        port_ce <= write_ways;
        port_we <= 1'b1;
      end else begin
        port_ce <= '0;
        port_we <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      port_set <= read_set;
      port_tag <= read_tag;
    end else if (write_valid) begin
      port_set <= write_set;
      port_data <= write_data;
    end
  end

  // way macros
  logic [WAYS-1:0][63:0] read_data;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    hce_sram_256x64 u_way (
      .clk   (clk),
      .ce    (port_ce[way]),
      .we    (port_we),
      .addr  (port_set),
      .wdata (port_data),
      .rdata (read_data[way])
    );
  end

  // S2 compare beside each macro
  logic             read_pending;
  logic [TAG_W-1:0] compare_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= port_read;
    end
  end

  always_ff @(posedge clk) begin
    if (port_read) begin
      compare_tag <= port_tag;
    end
  end

  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_parity_bad;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_entry_t entry;
      entry = way_entry_t'(read_data[way]);
      way_parity_bad[way] = ^read_data[way];
      way_hit[way] = entry.valid & (entry.tag == compare_tag) & ~way_parity_bad[way];
    end
  end

  // read registers
  always_ff @(posedge clk) begin
    if (read_pending) begin
      result_hit <= way_hit;
      result_parity_bad <= way_parity_bad;
      result_ways <= read_data;
    end
  end

endmodule

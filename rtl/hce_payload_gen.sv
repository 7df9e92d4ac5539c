// Line payload from address and version, registered on load (latency one cycle)
module hce_payload_gen
  import hce_pkg::*;
(
  input  logic                 clk,
  input  logic                 load,
  input  logic                 zero,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_W-1:0]    addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [VER_W-1:0]     version,
  output logic [PAYLOAD_W-1:0] payload
);

  localparam int WORDS = PAYLOAD_W / 64;
  localparam logic [63:0] GOLDEN = 64'h9E37_79B9_7F4A_7C15;

  logic [PAYLOAD_W-1:0] next_payload;

  // one 64-bit word per k
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    localparam logic [63:0] MIX = GOLDEN * 64'(word + 1);

    logic [63:0] seed;
    logic [63:0] value;

    assign seed = {addr, version, 3'(word), 7'd0};
    assign value = seed ^ {seed[50:0], seed[63:51]} ^ {seed[34:0], seed[63:35]} ^ MIX;
    assign next_payload[word*64 +: 64] = value;
  end

  // output register
  always_ff @(posedge clk) begin
    if (load) begin
      payload <= zero ? '0 : next_payload;
    end
  end

endmodule

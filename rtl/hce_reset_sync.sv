// Reset synchronizer: two flops synchronize both edges of the reset, and a
// third gives the internal reset, so that it is an ordinary synchronous
// signal to every flop it reaches.
module hce_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst,
  output logic rst_next
);

  logic [2:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[1:0], rst_n_in};
  end

  // scan controls the reset from the port
  assign rst = test_mode ? !rst_n_in : !stages[2];

  // The reset of the next cycle, for registers that must be low in its first
  // cycle. It is taken after the second stage, since the first may be
  // metastable.
  assign rst_next = test_mode ? !rst_n_in : !stages[1];

endmodule

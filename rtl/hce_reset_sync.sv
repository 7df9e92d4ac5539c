// Reset synchronizer: both edges of the reset pass two flops, so the
// internal reset is an ordinary synchronous signal to every flop it reaches.
module hce_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst,
  output logic rst_next
);

  logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_n_in};
  end

  // scan controls the reset from the port
  assign rst = test_mode ? !rst_n_in : !stages[1];

  // the reset of the next cycle, for registers that must be low in its first cycle
  assign rst_next = test_mode ? !rst_n_in : !stages[0];

endmodule

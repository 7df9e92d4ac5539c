// Four-state check: after both resets, no control output of foix_hce is
// unknown. Flops start unknown in Icarus, so a flop that reset misses shows.
`timescale 1ns/1ps
module foix_hce_x_tb;

  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic skip_reset;
  integer unknown;

  // clocks
  always #0.625 core_clk = !core_clk;
  initial begin
    #0.37;
    forever #2.0 mgmt_clk = !mgmt_clk;
  end

  wire d2h_req_ready;
  wire d2h_rsp_ready;
  wire d2h_data_ready;
  wire bisnp_ready;
  wire h2d_req_valid;
  wire [2:0] h2d_req_opcode;
  wire [11:0] h2d_req_uqid;
  wire [51:6] h2d_req_addr;
  wire h2d_rsp_valid;
  wire [3:0] h2d_rsp_opcode;
  wire [11:0] h2d_rsp_rspdata;
  wire [1:0] h2d_rsp_rsppre;
  wire [11:0] h2d_rsp_cqid;
  wire h2d_data_valid;
  wire [11:0] h2d_data_cqid;
  wire h2d_data_goerr;
  wire h2d_data_poison;
  wire [511:0] h2d_data_payload;
  wire birsp_valid;
  wire [3:0] birsp_opcode;
  wire [11:0] birsp_bitag;
  wire mgmt_in_ready;
  wire mgmt_out_valid;
  wire [31:0] mgmt_out_data;
  wire mgmt_out_last;
  wire [7:0] scan_out;

  foix_hce dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .mgmt_clk (mgmt_clk), .mgmt_rst_n (mgmt_rst_n),
    .d2h_req_valid (1'b0), .d2h_req_ready (d2h_req_ready), .d2h_req_opcode (5'd0), .d2h_req_cqid (12'd0),
    .d2h_req_nt (1'b0), .d2h_req_addr (46'd0),
    .d2h_rsp_valid (1'b0), .d2h_rsp_ready (d2h_rsp_ready), .d2h_rsp_opcode (5'd0), .d2h_rsp_uqid (12'd0),
    .d2h_data_valid (1'b0), .d2h_data_ready (d2h_data_ready), .d2h_data_uqid (12'd0), .d2h_data_bogus (1'b0),
    .d2h_data_poison (1'b0), .d2h_data_payload (512'd0),
    .bisnp_valid (1'b0), .bisnp_ready (bisnp_ready), .bisnp_opcode (4'd0), .bisnp_bitag (12'd0), .bisnp_addr (46'd0),
    .h2d_req_valid (h2d_req_valid), .h2d_req_ready (1'b1), .h2d_req_opcode (h2d_req_opcode),
    .h2d_req_uqid (h2d_req_uqid), .h2d_req_addr (h2d_req_addr),
    .h2d_rsp_valid (h2d_rsp_valid), .h2d_rsp_ready (1'b1), .h2d_rsp_opcode (h2d_rsp_opcode),
    .h2d_rsp_rspdata (h2d_rsp_rspdata), .h2d_rsp_rsppre (h2d_rsp_rsppre), .h2d_rsp_cqid (h2d_rsp_cqid),
    .h2d_data_valid (h2d_data_valid), .h2d_data_ready (1'b1), .h2d_data_cqid (h2d_data_cqid),
    .h2d_data_goerr (h2d_data_goerr), .h2d_data_poison (h2d_data_poison), .h2d_data_payload (h2d_data_payload),
    .birsp_valid (birsp_valid), .birsp_ready (1'b1), .birsp_opcode (birsp_opcode), .birsp_bitag (birsp_bitag),
    .mgmt_in_valid (1'b0), .mgmt_in_ready (mgmt_in_ready), .mgmt_in_data (32'd0), .mgmt_in_last (1'b0),
    .mgmt_out_valid (mgmt_out_valid), .mgmt_out_ready (1'b1), .mgmt_out_data (mgmt_out_data),
    .mgmt_out_last (mgmt_out_last),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (8'd0), .scan_out (scan_out)
  );

  // control outputs
  wire [12:0] control = {
    d2h_req_ready, d2h_rsp_ready, d2h_data_ready, bisnp_ready,
    h2d_req_valid, h2d_rsp_valid, h2d_data_valid, birsp_valid,
    mgmt_in_ready, mgmt_out_valid, mgmt_out_last, scan_out[0], scan_out[7]
  };

  initial begin
    unknown = 0;
    skip_reset = $test$plusargs("skip_reset");
    if (!skip_reset) begin
      repeat (12) @(posedge mgmt_clk);
    end
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;

    // the reset synchronizers and the sweep
    repeat (4) @(posedge core_clk);
    repeat (400) begin
      @(negedge core_clk);
      if ($isunknown(control)) begin
        unknown = unknown + 1;
        if (unknown < 5) begin
          $display("unknown control output at %t: %b", $time, control);
        end
      end
    end
    if (unknown != 0) begin
      $display("X CHECK FAIL: %0d cycles with an unknown control output", unknown);
    end else begin
      $display("X CHECK PASS");
    end
    $finish;
  end

endmodule

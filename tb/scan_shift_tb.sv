// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PERIOD = 10;
  localparam int MAX_BITS = 16384;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs float: with scan_en high the flops take SI only, so
  // an unknown on the functional side must not reach a chain.
  foix_hce dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .mgmt_clk   (clk),
    .mgmt_rst_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  logic stimulus [CHAINS][MAX_BITS];
  logic response [CHAINS][MAX_BITS];
  int longest;
  int flush_bits;
  int pattern_bits;
  int total_bits;
  int failures;
  int delay;
  logic invert;
  int mismatches;
  int first_mismatch;
  int measured;
  string marker;
  int given;

  initial begin
    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), given)) begin
        $display("scan_shift: FAIL, no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // Zeros fill every chain, a one marks the start of a random pattern as
    // long as the longest chain, and zeros push it out again.
    flush_bits = longest + 8;
    pattern_bits = longest + 8;
    total_bits = flush_bits + pattern_bits + longest + 16;
    if (total_bits > MAX_BITS) begin
      $display("scan_shift: FAIL, chains of %0d flops exceed the bench", longest);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < total_bits; bit_index++) begin
        if (bit_index < flush_bits || bit_index >= flush_bits + pattern_bits) begin
          stimulus[chain][bit_index] = 1'b0;
        end else if (bit_index == flush_bits) begin
          stimulus[chain][bit_index] = 1'b1;
        end else begin
          stimulus[chain][bit_index] = $urandom_range(1);
        end
      end
    end

    // Inputs change and outputs are sampled on the falling edge, between
    // the rising edges that shift.
    for (int bit_index = 0; bit_index < total_bits; bit_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][bit_index] = scan_out[chain];
        scan_in[chain] = stimulus[chain][bit_index];
      end
    end

    // Every SDFHx1 inverts, so a chain of odd length returns the complement.
    for (int chain = 0; chain < CHAINS; chain++) begin
      delay = length[chain];
      invert = delay[0];
      mismatches = 0;
      first_mismatch = -1;
      measured = -1;
      for (int bit_index = delay; bit_index < total_bits; bit_index++) begin
        if (response[chain][bit_index] !== (stimulus[chain][bit_index - delay] ^ invert)) begin
          mismatches++;
          if (first_mismatch < 0) first_mismatch = bit_index;
        end
      end
      if (mismatches == 0) begin
        $display("scan_shift: chain %0d, %0d flops, %0d bits shifted and matched",
                 chain, length[chain], total_bits - delay);
      end else begin
        // The marker shows the real length: the first known change of the
        // output after the marker went in.
        for (int bit_index = flush_bits + 1; bit_index < total_bits; bit_index++) begin
          if (!$isunknown(response[chain][bit_index - 1]) && !$isunknown(response[chain][bit_index])
              && response[chain][bit_index] !== response[chain][bit_index - 1]) begin
            measured = bit_index - flush_bits;
            break;
          end
        end
        marker = "no marker seen";
        if (measured >= 0) marker = $sformatf("marker after %0d shifts", measured);
        $display("scan_shift: chain %0d FAILED, %0d flops expected, %s, %0d of %0d bits wrong from bit %0d",
                 chain, length[chain], marker, mismatches, total_bits - delay, first_mismatch);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("scan_shift: PASS, %0d chains", CHAINS);
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule

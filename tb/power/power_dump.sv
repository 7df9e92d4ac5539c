// Activity dump of the testbench's dut over one window of a run
`timescale 1ns / 1ps

module power_dump;

  foix_hce_tb bench ();

  // The window comes from plusargs, so the testbench itself writes no
  // file. Without +dump_file the run is left alone.
  initial begin
    string file;
    real from_ns;
    real to_ns;
    if ($value$plusargs("dump_file=%s", file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns) ||
          to_ns <= from_ns) begin
        $display("power_dump: FAIL, give +dump_from_ns and a later +dump_to_ns");
        $finish;
      end
      #(from_ns * 1.0ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      $display("power_dump: dumping from %0t", $realtime);
      #((to_ns - from_ns) * 1.0ns);
      $dumpflush;
      $display("power_dump: window done at %0t", $realtime);
      $finish;
    end
  end

endmodule

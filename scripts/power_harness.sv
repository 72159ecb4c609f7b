// Activity harness for the power check

module power_harness;
  timeunit 1ns;
  timeprecision 1ps;

  dpd_tb bench ();

  // Dump the design's nets over the bench's power window
  // The bench writes no files, so this harness opens the dump at the window's start and ends the run at its end.
  longint from_ns;
  longint to_ns;
  string dump_file;

  initial begin
    if (!$value$plusargs("dump_from_ns=%d", from_ns) || !$value$plusargs("dump_to_ns=%d", to_ns) ||
        !$value$plusargs("dump_file=%s", dump_file) || to_ns <= from_ns) begin
      $display("power_harness: FAIL no window (+dump_from_ns, +dump_to_ns, +dump_file)");
      $finish;
    end
    #(from_ns * 1ns);
    $display("power_harness: dumping activity from %0d ns to %0d ns into %s", from_ns, to_ns, dump_file);
    $dumpfile(dump_file);
    $dumpvars(1, bench.dut);
    #((to_ns - from_ns) * 1ns);
    $display("power_harness: window closed at %0d ns", to_ns);
    $finish;
  end
endmodule

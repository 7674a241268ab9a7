// Testbench run with a switching-activity dump of the cluster over one measurement window
module rxe_activity;
  timeunit 1ns;
  timeprecision 1ps;

  rxe_tb bench ();

  string path;
  real from_ns;
  real to_ns;

  // The window comes from the FIGURE lines of an earlier run of the same test and seed
  initial begin
    if (!$value$plusargs("activity_file=%s", path) || !$value$plusargs("activity_from_ns=%f", from_ns)
        || !$value$plusargs("activity_to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $display("ACTIVITY ERROR +activity_file, +activity_from_ns and +activity_to_ns are needed");
      $finish(1);
    end
    #(from_ns);
    $dumpfile(path);
    // Nets of the top and of each partition, without the cells' own ports and inner nets,
    // which multiply the dump's size; the power scripts give each net's activity to its pins.
    $dumpvars(1, bench.dut);
    $dumpvars(1, bench.dut.u_scan0);
    $dumpvars(1, bench.dut.u_scan1);
    $dumpvars(1, bench.dut.u_scan2);
    $dumpvars(1, bench.dut.u_scan3);
    $display("ACTIVITY from %0.1f ns", $realtime);
    #(to_ns - from_ns);
    $dumpoff;
    $display("ACTIVITY to %0.1f ns", $realtime);
  end
endmodule

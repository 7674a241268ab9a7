// Testbench runs of the joint transfer with checks at the ports of the four partitions
module rxe_joint_tb;
  timeunit 1ns;
  timeprecision 1ps;

  rxe_tb bench ();

  logic first_taken = 1'b0;

  always @(posedge bench.core_clk) first_taken <= bench.in_valid === 1'b1 && bench.in_ready === 1'b1 && bench.in_first === 1'b1;

  rxe_port_monitor u_ports (
    .core_clk(bench.core_clk),
    .rst_n({bench.dut.u_scan3.core_rst_n, bench.dut.u_scan2.core_rst_n, bench.dut.u_scan1.core_rst_n,
            bench.dut.u_scan0.core_rst_n}),
    .dn_valid({bench.dut.u_scan3.dn_valid, bench.dut.u_scan2.dn_valid, bench.dut.u_scan1.dn_valid,
               bench.dut.u_scan0.dn_valid}),
    .dn_op(bench.dut.u_scan0.dn_op),
    .dn_slot(bench.dut.u_scan0.dn_slot),
    .dn_aux(bench.dut.u_scan0.dn_aux),
    .dn_index({bench.dut.u_scan3.dn_index, bench.dut.u_scan2.dn_index, bench.dut.u_scan1.dn_index,
               bench.dut.u_scan0.dn_index}),
    .up_valid({bench.dut.u_scan3.up_valid, bench.dut.u_scan2.up_valid, bench.dut.u_scan1.up_valid,
               bench.dut.u_scan0.up_valid}),
    .up_data({bench.dut.u_scan3.up_data, bench.dut.u_scan2.up_data, bench.dut.u_scan1.up_data,
              bench.dut.u_scan0.up_data}),
    .in_first_taken(first_taken),
    .cycle(bench.cycle),
    .check_word(bench.port_check_word),
    .checks(bench.port_checks)
  );

  rxe_event_monitor u_events (
    .core_clk(bench.core_clk),
    .rst_n({bench.dut.u_scan3.core_rst_n, bench.dut.u_scan2.core_rst_n, bench.dut.u_scan1.core_rst_n,
            bench.dut.u_scan0.core_rst_n}),
    .dn_valid({bench.dut.u_scan3.dn_valid, bench.dut.u_scan2.dn_valid, bench.dut.u_scan1.dn_valid,
               bench.dut.u_scan0.dn_valid}),
    .dn_op({bench.dut.u_scan3.dn_op, bench.dut.u_scan2.dn_op, bench.dut.u_scan1.dn_op, bench.dut.u_scan0.dn_op}),
    .up_valid({bench.dut.u_scan3.up_valid, bench.dut.u_scan2.up_valid, bench.dut.u_scan1.up_valid,
               bench.dut.u_scan0.up_valid}),
    .up_data({bench.dut.u_scan3.up_data, bench.dut.u_scan2.up_data, bench.dut.u_scan1.up_data,
              bench.dut.u_scan0.up_data}),
    .cycle(bench.cycle)
  );

  // The shared fields reach every partition; the others must see what u_scan0 sees
  always @(negedge bench.core_clk) begin
    if (bench.dut.u_scan1.dn_aux !== bench.dut.u_scan0.dn_aux || bench.dut.u_scan2.dn_slot !== bench.dut.u_scan0.dn_slot
        || bench.dut.u_scan3.dn_op !== bench.dut.u_scan0.dn_op)
      u_ports.port_error("the shared downstream fields differ between partitions");
  end

  always @(negedge bench.core_clk)
    if (u_ports.trace && bench.match_valid === 1'b1 && bench.match_ready === 1'b1 && bench.match_data[36:24] == 13'd8191)
      $display("TRACE [cycle %0d] lost record of flow %0d", bench.cycle, bench.match_data[47:37]);

  string test_name;

  initial if (!$value$plusargs("test=%s", test_name)) test_name = "inorder";

  final begin
    u_ports.verdict(test_name == "joint");
    u_events.verdict(test_name == "tables" || test_name == "dense", test_name == "mbist");
  end

endmodule

// Four-state reset of a laid-out netlist: from an all-X start no control output may stay unknown
`timescale 1ns/1ps

module reset_x_tb;

  // Shortest reset the interface allows, in cycles of the reset's own clock
  localparam int RESET_CYCLES = 8;

  localparam realtime CORE_PERIOD = 0.888889;
  localparam realtime FABRIC_PERIOD = 2.0;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  // Qualifiers are held idle, as the interface asks during reset. Data inputs stay unknown,
  // so that a control output that reads them unqualified shows X.
`ifdef RXE_CLUSTER
  // Checked: in_ready, match_valid (core), ahb_hreadyout, ahb_hresp (fabric).
  // Not checked: match_data, which only counts while match_valid is high; ahb_hrdata, which only
  // counts in the data phase of a read that ahb_hreadyout ends; scan_out, which carries test data
  // and only counts while scan_en is high.
  wire in_ready;
  wire match_valid;
  wire ahb_hreadyout;
  wire ahb_hresp;

  // Single-slave bus: the slave's own hreadyout is the bus hready, so an unknown hreadyout
  // comes back to the slave instead of being masked by a tied input
  wire ahb_hready = ahb_hreadyout;

  rxe_cluster dut (
    .core_clk, .fabric_clk, .core_rst_n, .fabric_rst_n,
    .in_valid(1'b0), .in_ready, .in_data('x), .in_first(1'bx), .in_last(1'bx), .in_bytes('x),
    .in_flow('x), .in_seq('x), .match_valid, .match_ready(1'b1), .match_data(),
    .ahb_hsel(1'b0), .ahb_haddr('x), .ahb_htrans(2'b00), .ahb_hwrite(1'bx), .ahb_hsize('x),
    .ahb_hwdata('x), .ahb_hready, .ahb_hreadyout, .ahb_hresp, .ahb_hrdata(),
    .scan_en(1'b0), .scan_in('x), .scan_out()
  );

  wire [1:0] core_controls = {in_ready, match_valid};
  wire [1:0] fabric_controls = {ahb_hreadyout, ahb_hresp};
  localparam string CORE_NAMES = "{in_ready, match_valid}";
  localparam string FABRIC_NAMES = "{ahb_hreadyout, ahb_hresp}";
  localparam bit HAS_FABRIC = 1'b1;
`else
  // Checked: up_valid. Not checked: up_data, an event that only counts while up_valid is high;
  // scan_out, which carries test data and only counts while scan_en is high.
  // wake stays low in reset, because reset alone must open the partition's clock, and rises after it.
  wire up_valid;
  logic wake = 1'b0;

  rxe_scan dut (
    .core_clk, .core_rst_n, .wake, .dn_valid(1'b0), .dn_op('x), .dn_slot('x), .dn_aux('x),
    .dn_data('x), .dn_index(2'd0), .up_valid, .up_ready(1'b1), .up_data(),
    .scan_en(1'b0), .scan_in('x), .scan_out()
  );

  wire [0:0] core_controls = up_valid;
  wire [0:0] fabric_controls = 1'b0;
  localparam string CORE_NAMES = "{up_valid}";
  localparam string FABRIC_NAMES = "{}";
  localparam bit HAS_FABRIC = 1'b0;
`endif

  // Checks: every falling edge once a domain has had its reset's length
  bit core_armed = 1'b0;
  bit fabric_armed = 1'b0;
  int errors = 0;
  int core_cycle = 0;
  int fabric_cycle = 0;
  int core_checks = 0;
  int fabric_checks = 0;

  always @(posedge core_clk) core_cycle++;
  always @(posedge fabric_clk) fabric_cycle++;

  always @(negedge core_clk) if (core_armed) begin
    core_checks++;
    if ($isunknown(core_controls)) begin
      errors++;
      if (errors <= 20) $error("%s = %b in core cycle %0d", CORE_NAMES, core_controls, core_cycle);
    end
  end

  always @(negedge fabric_clk) if (fabric_armed && HAS_FABRIC) begin
    fabric_checks++;
    if ($isunknown(fabric_controls)) begin
      errors++;
      if (errors <= 20) $error("%s = %b in fabric cycle %0d", FABRIC_NAMES, fabric_controls, fabric_cycle);
    end
  end

  task automatic core_reset(int after);
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_armed = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
`ifndef RXE_CLUSTER
    wake = 1'b1;
`endif
    repeat (after) @(posedge core_clk);
  endtask

  task automatic fabric_reset(int after);
    fabric_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    fabric_armed = 1'b1;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    repeat (after) @(posedge fabric_clk);
  endtask

  initial #(CORE_PERIOD / 4) $display("At the start %s = %b", CORE_NAMES, core_controls);

  // Both resets from the unknown start, each for its own length, then each domain's reset alone
  // while the other runs on
  int settle = 2200;
  int again = 64;
  int ready_cycle = -1;

  initial begin
    void'($value$plusargs("settle=%d", settle));
    void'($value$plusargs("again=%d", again));

    fork
      core_reset(settle);
      if (HAS_FABRIC) fabric_reset(settle / 2);
    join
    if (HAS_FABRIC) begin
      fork
        core_reset(again);
        repeat (again / 2) @(posedge fabric_clk);
      join
      fork
        fabric_reset(again / 2);
        repeat (again) @(posedge core_clk);
      join
    end else begin
      core_reset(again);
    end

    if (errors == 0 && core_checks > 0 && (fabric_checks > 0 || !HAS_FABRIC))
      $display("RESET X PASS: %0d core and %0d fabric cycles checked", core_checks, fabric_checks);
    else
      $error("RESET X FAIL: %0d unknown samples in %0d core and %0d fabric cycles checked", errors, core_checks, fabric_checks);
    $finish;
  end

`ifdef RXE_CLUSTER
  // Report only: the first core cycle with in_ready high after the first reset
  always @(negedge core_clk) begin
    if (ready_cycle < 0 && core_rst_n && in_ready === 1'b1) begin
      ready_cycle = core_cycle;
      $display("in_ready high after core cycle %0d, %0d cycles after core_rst_n rose", core_cycle, core_cycle - RESET_CYCLES);
    end
  end
`endif

endmodule

// Scan capture of the laid-out top: a load that asserts both synchronized resets, then one capture edge
`timescale 1ns/1ps

module scan_capture_tb;

  // Chain table and capture positions traced from the netlist
  `include "chains.svh"
  `include "capture.svh"

  localparam realtime PERIOD = 10.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [SCAN_WIDTH-1:0] scan_in = 'x;
  wire [SCAN_WIDTH-1:0] scan_out;
  wire in_ready;
  wire ahb_hresp;

  always #(PERIOD / 2) clk = ~clk;

  // Both clocks from the tester and the reset pins released, as the test program holds them. Every
  // other input and every flop not named in the capture table stays unknown, so that the capture
  // result rests on the loaded reset alone.
  rxe_cluster dut (
    .core_clk(clk), .fabric_clk(clk), .core_rst_n(1'b1), .fabric_rst_n(1'b1),
    .in_valid(1'bx), .in_ready, .in_data('x), .in_first(1'bx), .in_last(1'bx), .in_bytes('x),
    .in_flow('x), .in_seq('x), .match_valid(), .match_ready(1'bx), .match_data(),
    .ahb_hsel(1'bx), .ahb_haddr('x), .ahb_htrans('x), .ahb_hwrite(1'bx), .ahb_hsize('x),
    .ahb_hwdata('x), .ahb_hready(1'bx), .ahb_hreadyout(), .ahb_hresp, .ahb_hrdata(),
    .scan_en, .scan_in, .scan_out
  );

  // One port for each synchronizer, in the order of PORT_NAME; both reset to 0
  logic ports [PAIRS];
  assign ports[0] = in_ready;
  assign ports[1] = ahb_hresp;

  int errors = 0;
  int cycles = 0;
  bit released;

  initial begin
    // +released loads 1 into the synchronizers, so that no reset is asserted (the self-test's bad input)
    released = $test$plusargs("released");
    if (PORT_NAME[0] != "in_ready" || PORT_NAME[1] != "ahb_hresp") $fatal(1, "capture table names other ports");
    for (int c = 0; c < CHAINS; c++) if (CHAIN_LENGTH[c] > cycles) cycles = CHAIN_LENGTH[c];

    // Load: after all the edges, stage S of a chain holds the bit driven before edge cycles - S + 1
    for (int n = 1; n <= cycles; n++) begin
      scan_in = 'x;
      for (int i = 0; i < PAIRS; i++) begin
        if (n == cycles - RESET_STAGE[i] + 1) scan_in[RESET_CHAIN[i]] = released ^ RESET_PARITY[i];
        if (n == cycles - PORT_STAGE[i] + 1) scan_in[PORT_CHAIN[i]] = 1'b1 ^ PORT_PARITY[i];
      end
      @(posedge clk);
      @(negedge clk);
    end
    for (int i = 0; i < PAIRS; i++) begin
      if (ports[i] !== (1'b1 ^ PORT_OUT_PARITY[i])) begin
        $error("%s shows %b after the load, not the 1 loaded into its flop", PORT_NAME[i], ports[i]);
        errors++;
      end
    end

    // Capture
    scan_en = 1'b0;
    @(posedge clk);
    @(negedge clk);
    for (int i = 0; i < PAIRS; i++) begin
      if (ports[i] !== PORT_OUT_PARITY[i]) begin
        $error("%s shows %b after the capture, not the 0 of %s asserted", PORT_NAME[i], ports[i], RESET_NAME[i]);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("SCAN CAPTURE PASS: %0d load cycles, both resets asserted from the chains in one capture", cycles);
    end else begin
      $error("SCAN CAPTURE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

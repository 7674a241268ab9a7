// Scan shift of a laid-out netlist: a pseudo-random pattern through every chain, checked at scan_out
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain table traced from the netlist: SCAN_WIDTH, CHAINS, CHAIN_BIT, CHAIN_LENGTH, CHAIN_INVERT
  `include "chains.svh"

  localparam realtime PERIOD = 10.0;

  logic clk = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire [SCAN_WIDTH-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Shift mode as the shift constraints hold it: both clocks from the tester, scan_en high.
  // Every other input stays unknown, so that no chain depends on functional inputs or resets.
`ifdef RXE_CLUSTER
  rxe_cluster dut (
    .core_clk(clk), .fabric_clk(clk), .core_rst_n(1'bx), .fabric_rst_n(1'bx),
    .in_valid(1'bx), .in_ready(), .in_data('x), .in_first(1'bx), .in_last(1'bx), .in_bytes('x),
    .in_flow('x), .in_seq('x), .match_valid(), .match_ready(1'bx), .match_data(),
    .ahb_hsel(1'bx), .ahb_haddr('x), .ahb_htrans('x), .ahb_hwrite(1'bx), .ahb_hsize('x),
    .ahb_hwdata('x), .ahb_hready(1'bx), .ahb_hreadyout(), .ahb_hresp(), .ahb_hrdata(),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  rxe_scan dut (
    .core_clk(clk), .core_rst_n(1'bx), .wake(1'bx), .dn_valid(1'bx), .dn_op('x), .dn_slot('x),
    .dn_aux('x), .dn_data('x), .dn_index('x), .up_valid(), .up_ready(1'bx), .up_data(),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  // Pattern
  int unsigned state [CHAINS];
  bit history [CHAINS][];

  function automatic bit next_bit(int chain);
    int unsigned x = state[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state[chain] = x;
    return x[31];
  endfunction

  // Shift and check
  int unsigned seed = 1;
  int checked = 256;
  int only = -1;
  int cycles = 0;
  int errors = 0;
  int compared = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("checked=%d", checked));
    void'($value$plusargs("chain=%d", only));

    for (int c = 0; c < CHAINS; c++) begin
      if (only >= 0 && CHAIN_BIT[c] != only) continue;
      if (CHAIN_LENGTH[c] < 1) begin
        $error("chain %0d has length %0d", CHAIN_BIT[c], CHAIN_LENGTH[c]);
        errors++;
      end
      if (CHAIN_LENGTH[c] + checked > cycles) cycles = CHAIN_LENGTH[c] + checked;
    end
    if (only >= 0 && cycles == 0) $fatal(1, "no chain %0d in the table", only);

    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9e3779b9 * (seed + 1) ^ (32'h85ebca6b * (CHAIN_BIT[c] + 1));
      if (state[c] == 0) state[c] = 1;
      history[c] = new[cycles];
      history[c][0] = next_bit(c);
      scan_in[CHAIN_BIT[c]] = history[c][0];
    end

    // After n rising edges the last stage of a chain of length L holds the bit driven before edge
    // n - L + 1. The cycle before the pattern arrives must still show the unknown start state,
    // which proves the length exactly.
    for (int n = 1; n < cycles; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        automatic int bit_index = CHAIN_BIT[c];
        automatic int length = CHAIN_LENGTH[c];
        automatic logic seen = scan_out[bit_index];
        if (only >= 0 && bit_index != only) continue;
        if (n == length - 1 && seen !== 1'bx) begin
          $error("chain %0d shows %b after %0d shifts, before its %0d stages are full", bit_index, seen, n, length);
          errors++;
        end
        if (n >= length && n < length + checked) begin
          automatic logic expected = history[c][n - length] ^ CHAIN_INVERT[c];
          compared++;
          if (seen !== expected) begin
            if (errors < 20)
              $error("chain %0d bit %0d: scan_out %b, expected %b after %0d shifts", bit_index, n - length, seen, expected, n);
            errors++;
          end
        end
        history[c][n] = next_bit(c);
        scan_in[bit_index] = history[c][n];
      end
    end

    if (errors == 0 && compared > 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits compared, %0d cycles", only >= 0 ? 1 : CHAINS, compared, cycles);
    end else begin
      $error("SCAN SHIFT FAIL: %0d errors in %0d bits compared", errors, compared);
    end
    $finish;
  end

endmodule

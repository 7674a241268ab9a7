// Reset synchronizer: the raw reset is sampled by two flops, so release and assertion both follow clk
module rxe_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic scan_en,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= raw_rst_n;
    second_stage <= first_stage;
  end

  // Both flops are on the chains. The output is held released while scan_en is high, so that a shift
  // resets nothing, and in capture it follows the second flop, which the chain has loaded.
  assign rst_n = second_stage | scan_en;

endmodule

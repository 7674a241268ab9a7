// Reset synchronizer: the raw reset is sampled by two flops, so release and assertion both follow clk
module rxe_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= raw_rst_n;
    second_stage <= first_stage;
  end

  // Both flops are on the scan chains. Every reset behind rst_n is synchronous and scan is muxed, so
  // a shift never takes the reset, and in capture the reset follows what the chain loaded here.
  assign rst_n = second_stage;

endmodule

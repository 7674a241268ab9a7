// Wrapper of one 256x64 macro with its BIST port
module rxe_sram_256x64 (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic bist_active,
  input  logic bist_read,
  input  logic bist_write,
  input  logic [7:0] bist_addr,
  input  logic bist_value,
  input  logic bist_inject,
  output logic bist_fail
);

  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [63:0] macro_wdata;
  logic check_pending;
  logic check_value;
  logic check_inject;
  logic [63:0] check_expected;

  // BIST mux
  assign macro_ce = bist_active ? (bist_read | bist_write) : ce;
  assign macro_we = bist_active ? bist_write : we;
  assign macro_addr = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? {64{bist_value}} : wdata;

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(rdata)
  );

  // Compare one cycle after a BIST read; an injected fault inverts bit 0 of the expected word
  always_ff @(posedge clk) begin
    check_pending <= bist_active & bist_read & ~bist_write;
    check_value <= bist_value;
    check_inject <= bist_inject;
  end

  assign check_expected = {{63{check_value}}, check_value ^ check_inject};

  always_ff @(posedge clk) begin
    bist_fail <= check_pending & (rdata != check_expected);
  end

endmodule

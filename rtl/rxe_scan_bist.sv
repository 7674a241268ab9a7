// Memory test operations of the partition and the sticky fail bits of its five macros
module rxe_scan_bist
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // operation from the downstream bus
  input  logic op_valid,
  input  logic [7:0] op_addr,
  input  logic op_write,
  input  logic op_read,
  input  logic op_value,
  input  logic op_inject,
  input  logic [2:0] op_macro,

  // macro test ports
  output logic bist_active,
  output logic bist_read,
  output logic bist_write,
  output logic [7:0] bist_addr,
  output logic bist_value,
  output logic [2*PIPES:0] bist_inject,
  input  logic [2*PIPES:0] macro_fail,

  // status
  input  logic status_clear,
  output logic [2*PIPES:0] fail_bits,

  output logic busy
);

  localparam int MACROS = 2 * PIPES + 1;

  // A read is compared in the wrapper two cycles after it leaves here
  logic [1:0] check_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      check_window <= '0;
    end else begin
      bist_active <= op_valid;
      bist_read <= op_valid && op_read;
      bist_write <= op_valid && op_write;
      check_window <= {check_window[0], bist_active && bist_read && !bist_write};
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      bist_addr <= op_addr;
      bist_value <= op_value;
      for (int m = 0; m < MACROS; m++) begin
        bist_inject[m] <= op_inject && (op_macro == 3'(m));
      end
    end
  end

  // Sticky fail bits
  logic [MACROS-1:0] new_fail;

  assign new_fail = macro_fail & {MACROS{check_window[1]}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_bits <= '0;
    end else if (status_clear) begin
      fail_bits <= new_fail;
    end else begin
      fail_bits <= fail_bits | new_fail;
    end
  end

  assign busy = bist_active || (check_window != 2'd0);

endmodule

// Byte-class map of one transition pipe, 256 entries of 4 bits in flops
module rxe_scan_class_map (
  input  logic clk,
  input  logic write_enable,
  input  logic [7:0] write_byte,
  input  logic [3:0] write_class,
  input  logic read_enable,
  input  logic [7:0] read_byte,
  output logic [3:0] read_class
);

  logic [255:0][3:0] classes;
  logic write_clk;

  // The map is written only while tables are loaded, so its 1,024 flops share one gate. The scan step
  // joins the gate's test enable to scan_en, as it does for every gate.
  rxe_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(1'b0),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      classes[write_byte] <= write_class;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_class <= classes[read_byte];
    end
  end

endmodule

// East-edge match output register with its skid buffer
module rxe_match_port (
  input  logic clk,
  input  logic rst_n,
  input  logic record_valid,
  output logic record_ready,
  input  logic [47:0] record_data,
  output logic match_valid,
  input  logic match_ready,
  output logic [47:0] match_data
);

  logic skid_valid;
  logic [47:0] skid_data;
  logic output_free;

  // match_ready only steers the two registers here, and the core sees the skid buffer's state
  assign output_free = ~match_valid | match_ready;
  assign record_ready = ~skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      match_valid <= skid_valid | record_valid;
      skid_valid <= 1'b0;
    end else if (record_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && skid_valid) begin
      match_data <= skid_data;
    end else if (output_free && record_valid) begin
      match_data <= record_data;
    end
    if (!output_free && record_valid && !skid_valid) begin
      skid_data <= record_data;
    end
  end

endmodule

// Upstream input registers and up_ready of the four partitions, on the free-running clock
module rxe_egress_front
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PARTITIONS-1:0] up_valid,
  output logic [PARTITIONS-1:0] up_ready,
  input  logic [PARTITIONS-1:0][31:0] up_data,
  input  logic [PARTITIONS-1:0][2:0] queue_used,
  output logic [PARTITIONS-1:0] event_valid,
  output logic [PARTITIONS-1:0][31:0] event_data
);

  // A partition sees up_ready through its own input register, so up to three events can follow the cycle in
  // which it falls. Ready is therefore kept only while at most one event is queued or held here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_ready <= '0;
      event_valid <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        up_ready[p] <= {1'b0, queue_used[p]} + {3'd0, up_valid[p]} <= 4'd1;
        event_valid[p] <= up_valid[p];
      end
    end
  end

  // Each partition's event word loads only with its valid, so it takes a gate of its own. The
  // scan step joins the gates' test enables to scan_en.
  for (genvar p = 0; p < PARTITIONS; p++) begin : event_gate
    logic event_clk;

    rxe_clock_gate u_gate (
      .clk(clk),
      .enable(up_valid[p]),
      .test_enable(1'b0),
      .gated_clk(event_clk)
    );

    always_ff @(posedge event_clk) begin
      if (up_valid[p]) begin
        event_data[p] <= up_data[p];
      end
    end
  end

endmodule

// Merge walk timing on the ports of the gap unit, bound into rxe_gap
module rxe_walk_monitor (
  input logic clk,
  input logic hold_valid_in,
  input logic [3:0] hold_slot_in,
  input logic [10:0] hold_flow_in,
  input logic pass_done_valid,
  input logic rescan_done_valid,
  input logic [3:0] pass_done_slot,
  input logic [1:0] pass_done_candidate,
  input logic walk_valid,
  input logic walk_ready,
  input logic [10:0] walk_flow,
  input logic walk_write_req,
  input logic [10:0] walk_write_flow,
  input logic ev_spec_hit,
  input logic ev_rescan
);
  timeunit 1ns;
  timeprecision 1ps;

  // A chain of N held chunks whose passes have ended must be walked in N + WALK_FIXED_CYCLES cycles, from the
  // cycle of the walk request to the first cycle of the request to write the flow's row. The fixed part is the
  // request register, the search for the slot at E and the two cycles of the first gap-table read.
  localparam int WALK_FIXED_CYCLES = 4;

  // Slots as the gap unit was told of them
  logic [10:0] slot_flow [16];
  logic [3:0] slot_passes [16];
  bit slot_held [16];
  int held_by_flow [int];

  // The walk being timed
  bit walking;
  logic [10:0] walking_flow;
  realtime walk_start;
  int walk_chunks;
  int walk_unended;
  int walk_hits;
  int walk_rescans;

  real period;

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 0.8889;
    walking = 1'b0;
    for (int s = 0; s < 16; s++) slot_held[s] = 1'b0;
  end

  always @(posedge clk) begin
    int cycles;
    int limit;

    if (walking && walk_write_req && walk_write_flow == walking_flow) begin
      walking = 1'b0;
      cycles = int'(($realtime - walk_start) / period);
      limit = walk_chunks + WALK_FIXED_CYCLES;
      $display("WALK flow %0d: %0d held chunks in %0d cycles (limit %0d), %0d hits, %0d rescans", walking_flow,
               walk_chunks, cycles, limit, walk_hits, walk_rescans);
      $display("FIGURE walk_cycles_%0d %0d", walk_chunks, cycles);
      rxe_inside_tb.walks_measured++;
      rxe_inside_tb.chains_open--;
      if (walk_unended > 0) begin
        $display("WALK ERROR %0d passes had not ended when the walk began", walk_unended);
        rxe_inside_tb.walk_faults++;
      end else if (walk_hits != walk_chunks || walk_rescans != 0) begin
        $display("WALK ERROR the chain was not resolved from its passes alone");
        rxe_inside_tb.walk_faults++;
      end else if (cycles > limit) begin
        $display("WALK MISS %0d cycles for %0d held chunks, against at most %0d", cycles, walk_chunks, limit);
        rxe_inside_tb.walk_misses++;
      end
      for (int s = 0; s < 16; s++) if (slot_held[s] && slot_flow[s] == walking_flow) slot_held[s] = 1'b0;
      held_by_flow.delete(int'(walking_flow));
    end

    if (walking && ev_spec_hit) walk_hits++;
    if (walking && ev_rescan) walk_rescans++;

    if (walk_valid && walk_ready && !walking && held_by_flow.exists(int'(walk_flow))) begin
      walking = 1'b1;
      walking_flow = walk_flow;
      walk_start = $realtime;
      walk_chunks = held_by_flow[int'(walk_flow)];
      walk_unended = 0;
      walk_hits = 0;
      walk_rescans = 0;
      for (int s = 0; s < 16; s++) begin
        if (slot_held[s] && slot_flow[s] == walk_flow) begin
          for (int c = 0; c < 4; c++) if (!slot_passes[s][c]) walk_unended++;
        end
      end
    end

    if (pass_done_valid && !rescan_done_valid) slot_passes[pass_done_slot][pass_done_candidate] = 1'b1;

    if (hold_valid_in) begin
      slot_flow[hold_slot_in] = hold_flow_in;
      slot_passes[hold_slot_in] = 4'h0;
      slot_held[hold_slot_in] = 1'b1;
      if (!held_by_flow.exists(int'(hold_flow_in))) begin
        held_by_flow[int'(hold_flow_in)] = 0;
        rxe_inside_tb.chains_open++;
      end
      held_by_flow[int'(hold_flow_in)]++;
    end
  end

endmodule

// Requests that meet inside the cluster, counted so that a directed case shows it has brought them together

// Two closing causes for one flow in the same cycle at the closing engine
module rxe_rule_close_monitor (
  input logic clk,
  input logic close_req,
  input logic [10:0] close_flow,
  input logic age_req,
  input logic [10:0] age_flow,
  input logic flush_req,
  input logic flush_all,
  input logic [10:0] flush_flow,
  input logic engine_idle,
  input logic flush_pending,
  input logic flush_pending_all,
  input logic [10:0] flush_pending_flow
);
  timeunit 1ns;
  timeprecision 1ps;

  bit trace;
  longint cycle;
  longint age_seen [int];
  longint flush_seen [int];

  initial trace = $test$plusargs("rules_trace");

  always @(posedge clk) begin
    cycle++;
    if (flush_req && !flush_all && age_req && age_flow == flush_flow) begin
      rxe_inside_tb.close_flush_age++;
      $display("REACH FLUSH and age-out of flow %0d in one cycle at %0.1f ns", flush_flow, $realtime);
    end
    if (flush_req && !flush_all && close_req && close_flow == flush_flow) begin
      rxe_inside_tb.close_flush_full++;
      $display("REACH FLUSH and FULL of flow %0d in one cycle at %0.1f ns", flush_flow, $realtime);
    end
    // Counted only when the engine is free to take either, which is where their order is decided
    if (engine_idle && close_req && age_req && close_flow == age_flow) begin
      rxe_inside_tb.close_full_age++;
      $display("REACH FULL and age-out of flow %0d offered to the closing engine in one cycle at %0.1f ns",
               close_flow, $realtime);
    end

    // A FLUSH that waits for the engine, and an age-out or FULL of its flow, offered to it together
    if (engine_idle && flush_pending && !flush_pending_all && ((age_req && age_flow == flush_pending_flow)
        || (close_req && close_flow == flush_pending_flow))) begin
      rxe_inside_tb.close_engine_pair++;
      $display("REACH waiting FLUSH and %s of flow %0d offered to the closing engine in one cycle at %0.1f ns",
               close_req && close_flow == flush_pending_flow ? "FULL" : "age-out", flush_pending_flow, $realtime);
    end

    // Distances between the causes of one flow, to place the stimulus
    if (trace && age_req && !age_seen.exists(int'(age_flow))) begin
      age_seen[int'(age_flow)] = cycle;
      $display("TRACE flow %0d: age-out at cycle %0d", age_flow, cycle);
      if (flush_seen.exists(int'(age_flow)))
        $display("TRACE flow %0d: age-out %0d cycles after FLUSH", age_flow, cycle - flush_seen[int'(age_flow)]);
    end
    if (trace && flush_req && !flush_all) begin
      flush_seen[int'(flush_flow)] = cycle;
      if (age_seen.exists(int'(flush_flow)))
        $display("TRACE flow %0d: FLUSH %0d cycles after age-out", flush_flow, cycle - age_seen[int'(flush_flow)]);
    end
    if (trace && close_req) $display("TRACE flow %0d: FULL at cycle %0d, last FLUSH %0d", close_flow, cycle,
                                     flush_seen.exists(int'(close_flow)) ? flush_seen[int'(close_flow)] : -1);
  end

endmodule

// A close of the walking flow while the walk is active, and slots found wholly before E by the walk
module rxe_rule_walk_monitor (
  input logic clk,
  input logic walk_active,
  input logic walk_abort,
  input logic commits_idle,
  input logic chain_step,
  input logic walk_drop
);
  timeunit 1ns;
  timeprecision 1ps;

  bit stepped;

  always @(posedge clk) begin
    if (walk_abort && walk_active) begin
      rxe_inside_tb.walk_closed++;
      if (!commits_idle) rxe_inside_tb.walk_closed_queued++;
      $display("REACH close of the walking flow at %0.1f ns, committed records %s", $realtime,
               commits_idle ? "drained" : "still queued");
    end
    if (walk_drop) begin
      rxe_inside_tb.walk_stale++;
      if (stepped) rxe_inside_tb.walk_stale_chained++;
    end
    if (!walk_active) stepped = 1'b0;
    else if (chain_step) stepped = 1'b1;
  end

endmodule

// A direct chunk that takes a context in a cycle in which a pass or rescan asks for one
module rxe_rule_context_monitor (
  input logic clk,
  input logic chunk_commit,
  input logic replay_waits,
  input logic replay_grant,
  input logic first_waits
);
  timeunit 1ns;
  timeprecision 1ps;

  bit trace;

  initial trace = $test$plusargs("rules_trace");

  always @(posedge clk) begin
    if (trace && replay_grant) $display("TRACE a pass or rescan takes a context at %0.1f ns%s", $realtime,
                                        first_waits ? ", first beats held at the ingress" : "");
    if (trace && chunk_commit) $display("TRACE a direct chunk takes a context at %0.1f ns", $realtime);
    if (chunk_commit && replay_waits) begin
      rxe_inside_tb.chunk_over_replay++;
      $display("REACH a chunk takes a context that a pass or rescan waits for, at %0.1f ns", $realtime);
    end
  end

endmodule

// Beats 28 to 31 of a chunk in the dispatcher's park: chunks parked behind another, first beats held for a
// slot whose chunk waits there, and stale overlaps whose final beat was parked at the write side
module rxe_rule_park_monitor #(
  parameter int CONTEXTS = 64
) (
  input logic clk,
  input logic rst_n,
  input logic park_split,
  input logic write_park,
  input logic [5:0] push_context,
  input logic head_first_held,
  input logic replay_first_held,
  input logic first_waits_parked,
  input logic stale_final_parked,
  input logic stale_length_sent,
  input logic [2:0] park_count,
  input logic park_mixed,
  input logic [5:0] park_back,
  input logic [5:0] park_front,
  input logic [CONTEXTS-1:0] context_credit
);
  timeunit 1ns;
  timeprecision 1ps;

  bit trace;
  bit head_held_before;
  bit replay_held_before;
  bit waits_before;

  initial trace = $test$plusargs("rules_trace");

  // The park's contexts, each with its chunk's beats still parked
  logic back_credit;
  logic front_credit;

  assign back_credit = park_count != 3'd0 && context_credit[park_back];
  assign front_credit = park_count != 3'd0 && park_mixed && context_credit[park_front];

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      head_held_before = 1'b0;
      replay_held_before = 1'b0;
      waits_before = 1'b0;
    end else begin
      if (park_split) rxe_inside_tb.park_behind++;
      if (write_park) rxe_inside_tb.park_write_side++;
      if (trace && park_split) $display("TRACE context %0d parks behind context %0d at %0.1f ns",
                                        push_context, park_back, $realtime);
      if (trace && write_park) $display("TRACE a chunk parks at the write side at %0.1f ns", $realtime);

      if (head_first_held && !head_held_before) begin
        rxe_inside_tb.park_first_held++;
        $display("REACH a FIRST at the head held for context %0d, parked behind context %0d, at %0.1f ns",
                 park_back, park_front, $realtime);
      end
      if (replay_first_held && !replay_held_before) begin
        rxe_inside_tb.park_replay_held++;
        $display("REACH a replayed FIRST held for context %0d, parked behind context %0d, at %0.1f ns",
                 park_back, park_front, $realtime);
      end
      head_held_before = head_first_held;
      replay_held_before = replay_first_held;

      // The nearest a legal case comes to a FIRST at the head for a parked slot: the chunk is sorted to that
      // slot and waits there for the credit, which the parked final beat holds back
      if (first_waits_parked && !waits_before) begin
        rxe_inside_tb.park_first_waits++;
        $display("REACH a FIRST for context %0d waits for its credit while its beats are parked behind context %0d, at %0.1f ns",
                 park_back, park_front, $realtime);
      end
      waits_before = first_waits_parked;

      if (stale_final_parked) begin
        rxe_inside_tb.park_stale_final++;
        $display("REACH the final beat of a stale overlap parked at the write side at %0.1f ns", $realtime);
      end
      if (stale_length_sent) rxe_inside_tb.park_stale_length++;

      // A FIRST for a parked slot needs its credit, which the partition returns only after the parked final
      // beat, so the holds of such a FIRST are out of reach until this fires
      if (back_credit || front_credit) begin
        rxe_inside_tb.park_credit_held++;
        $display("REACH ERROR context %0d holds its credit while its beats are parked, at %0.1f ns",
                 back_credit ? park_back : park_front, $realtime);
      end
    end
  end

endmodule

// One table read answer at a time at a partition's event unit, from the first reset on. The check waits
// for a reset, because sign-off's netlist runs start the top's reset synchronizer in a random state.
module rxe_answer_monitor #(
  parameter int PIPES = 2
) (
  input logic clk,
  input logic rst_n,
  input logic [PIPES-1:0] answer,
  input logic answer_valid,
  input logic answer_high_valid
);
  timeunit 1ns;
  timeprecision 1ps;

  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
    if (reset_seen && rst_n && answer_valid && (answer_high_valid || (answer & (answer - 1'b1)) != '0))
      $error("table read answer while another is still leaving, at %0.1f ns", $realtime);
  end

endmodule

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

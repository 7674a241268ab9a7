// Context records, credits and the flow compare of the dispatcher.
// Every context keeps a current and a next record, because a context can hold the chunk it scans and the
// one queued behind it. A done event retires the current record and promotes the next one, credits come back
// from the partitions, and the sort compares an arriving flow with all 128 records over two registered stages.
// The lookups for match and done events read the current record of one context. A new record is written one
// cycle after it is decided, which keeps the decision off the wide record update; until then it counts in the
// free-context pick, the credit probe and a done event's check for a following chunk.
module rxe_dispatch_records
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PARTITIONS-1:0] part_enable,

  // new record
  input  logic commit_valid,
  input  logic [5:0] commit_context,
  input  logic [10:0] commit_flow,
  input  logic [23:0] commit_seq,
  input  logic [6:0] commit_group,
  input  logic [1:0] commit_kind,
  input  logic [3:0] commit_slot,
  input  logic [1:0] commit_candidate,
  input  logic [7:0] commit_last,
  input  logic commit_known,
  output logic pending_valid,
  output logic [10:0] pending_flow,

  // length of the latest chunk of a context
  input  logic length_valid,
  input  logic [5:0] length_context,
  input  logic [7:0] length_last,
  input  logic length_stale,

  // retire the current record
  input  logic retire_valid,
  input  logic [5:0] retire_context,

  // credit returns
  input  logic [PARTITIONS-1:0] credit_valid,
  input  logic [PARTITIONS-1:0][SLOT_BITS-1:0] credit_slot,

  // cancel a closed flow
  input  logic cancel_valid,
  input  logic [10:0] cancel_flow,
  input  logic [23:0] cancel_offset,
  output logic cancel_in_flight,

  // flow compare
  input  logic compare_load,
  input  logic encode_load,
  input  logic [10:0] compare_flow,
  output logic found,
  output logic [5:0] found_context,
  output logic [23:0] found_end,
  output logic found_known,
  output logic [6:0] found_group,

  // state of one context for the sort
  input  logic [5:0] probe_context,
  output logic probe_credit,
  output logic probe_next,
  output logic probe_latest,

  // free context
  output logic free_valid,
  output logic [5:0] free_context,

  // lookup for match events
  input  logic [5:0] match_context,
  output logic [10:0] match_flow,
  output logic [23:0] match_seq,
  output logic [1:0] match_kind,
  output logic [3:0] match_slot,
  output logic [1:0] match_candidate,
  output logic match_cancel,

  // flow of a done event as it is taken
  input  logic [5:0] accept_context,
  output logic [10:0] accept_flow,

  // lookup for done events
  input  logic [5:0] done_context,
  output logic [23:0] done_seq,
  output logic [7:0] done_last,
  output logic [6:0] done_group,
  output logic [1:0] done_kind,
  output logic [3:0] done_slot,
  output logic [1:0] done_candidate,
  output logic done_cancel,
  output logic done_lost,
  output logic done_stale,
  output logic done_follows,

  output logic [PARTITIONS-1:0] part_busy,
  output logic any_busy,
  output logic any_lost
);

  localparam int N = ALL_CONTEXTS;

  logic [N-1:0] credit;
  logic [N-1:0] cur_valid;
  logic [N-1:0][10:0] cur_flow;
  logic [N-1:0][23:0] cur_seq;
  logic [N-1:0][7:0] cur_last;
  logic [N-1:0] cur_known;
  logic [N-1:0][6:0] cur_group;
  logic [N-1:0][1:0] cur_kind;
  logic [N-1:0][3:0] cur_slot;
  logic [N-1:0][1:0] cur_candidate;
  logic [N-1:0] cur_cancel;
  logic [N-1:0] cur_lost;
  logic [N-1:0] cur_stale;
  logic [N-1:0] next_stale;
  logic [N-1:0] next_valid;
  logic [N-1:0][10:0] next_flow;
  logic [N-1:0][23:0] next_seq;
  logic [N-1:0][7:0] next_last;
  logic [N-1:0] next_known;
  logic [N-1:0][6:0] next_group;
  logic [N-1:0][1:0] next_kind;
  logic [N-1:0][3:0] next_slot;
  logic [N-1:0][1:0] next_candidate;
  logic [N-1:0] next_cancel;
  logic [N-1:0] next_lost;

  // Record write stage
  logic apply_valid;
  logic [5:0] apply_context;
  logic [10:0] apply_flow;
  logic [23:0] apply_seq;
  logic [6:0] apply_group;
  logic [1:0] apply_kind;
  logic [3:0] apply_slot;
  logic [1:0] apply_candidate;
  logic [7:0] apply_last;
  logic apply_known;
  logic apply_length;
  logic [7:0] apply_last_in;
  logic apply_known_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= commit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      apply_context <= commit_context;
      apply_flow <= commit_flow;
      apply_seq <= commit_seq;
      apply_group <= commit_group;
      apply_kind <= commit_kind;
      apply_slot <= commit_slot;
      apply_candidate <= commit_candidate;
      apply_last <= commit_last;
      apply_known <= commit_known;
    end
  end

  // A one-beat chunk may leave in the cycle its record is written, and its length then goes into that record
  assign apply_length = apply_valid & length_valid & (length_context == apply_context);
  assign apply_last_in = apply_length ? length_last : apply_last;
  assign apply_known_in = apply_length | apply_known;
  assign pending_valid = apply_valid;
  assign pending_flow = apply_flow;

  // Decoded requests
  logic [N-1:0] commit_hot;
  logic [N-1:0] retire_hot;
  logic [N-1:0] length_hot;
  logic [N-1:0] credit_hot;

  always_comb begin
    commit_hot = '0;
    retire_hot = '0;
    length_hot = '0;
    credit_hot = '0;
    commit_hot[apply_context] = apply_valid;
    retire_hot[retire_context] = retire_valid;
    length_hot[length_context] = length_valid & ~apply_length;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (credit_valid[p]) begin
        credit_hot[{p[1:0], credit_slot[p]}] = 1'b1;
      end
    end
  end

  // Closing a flow
  // Spec passes keep running for their slot and are left alone.
  logic [N-1:0] cancel_cur;
  logic [N-1:0] cancel_next;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      cancel_cur[c] = cancel_valid & cur_valid[c] & (cur_kind[c] != 2'd2) & (cur_flow[c] == cancel_flow);
      cancel_next[c] = cancel_valid & next_valid[c] & (next_kind[c] != 2'd2) & (next_flow[c] == cancel_flow);
    end
  end

  assign cancel_in_flight = |{cancel_cur, cancel_next};

  // Record updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= '0;
      next_valid <= '0;
      credit <= '1;
    end else begin
      for (int c = 0; c < N; c++) begin
        if (commit_hot[c]) begin
          credit[c] <= 1'b0;
        end
        if (credit_hot[c]) begin
          credit[c] <= 1'b1;
        end

        if (retire_hot[c]) begin
          if (commit_hot[c]) begin
            cur_valid[c] <= 1'b1;
          end else begin
            cur_valid[c] <= next_valid[c];
          end
          next_valid[c] <= 1'b0;
        end else if (commit_hot[c]) begin
          if (cur_valid[c]) begin
            next_valid[c] <= 1'b1;
          end else begin
            cur_valid[c] <= 1'b1;
          end
        end
      end
    end
  end

  // Record fields
  always_ff @(posedge clk) begin
    for (int c = 0; c < N; c++) begin
      if (cancel_cur[c]) begin
        cur_cancel[c] <= 1'b1;
      end
      if (cancel_cur[c] && !cancel_next[c]) begin
        cur_lost[c] <= 1'b1;
        cur_seq[c] <= cancel_offset;
      end
      if (cancel_next[c]) begin
        next_cancel[c] <= 1'b1;
        next_lost[c] <= 1'b1;
        next_seq[c] <= cancel_offset;
      end
      if (commit_hot[c] && (retire_hot[c] || !cur_valid[c])) begin
        cur_stale[c] <= apply_length & length_stale;
      end else if (commit_hot[c]) begin
        next_stale[c] <= apply_length & length_stale;
      end else if (retire_hot[c]) begin
        cur_stale[c] <= length_hot[c] ? length_stale : next_stale[c];
      end else if (length_hot[c] && !next_valid[c]) begin
        cur_stale[c] <= length_stale;
      end else if (length_hot[c]) begin
        next_stale[c] <= length_stale;
      end
      if (length_hot[c] && !next_valid[c]) begin
        cur_last[c] <= length_last;
        cur_known[c] <= 1'b1;
      end
      if (length_hot[c] && next_valid[c]) begin
        next_last[c] <= length_last;
        next_known[c] <= 1'b1;
      end

      if (retire_hot[c] && !commit_hot[c]) begin
        cur_flow[c] <= next_flow[c];
        cur_seq[c] <= cancel_next[c] ? cancel_offset : next_seq[c];
        cur_group[c] <= next_group[c];
        cur_kind[c] <= next_kind[c];
        cur_slot[c] <= next_slot[c];
        cur_candidate[c] <= next_candidate[c];
        cur_cancel[c] <= next_cancel[c] | cancel_next[c];
        cur_lost[c] <= next_lost[c] | cancel_next[c];
        if (length_hot[c]) begin
          cur_last[c] <= length_last;
          cur_known[c] <= 1'b1;
        end else begin
          cur_last[c] <= next_last[c];
          cur_known[c] <= next_known[c];
        end
      end else if (commit_hot[c] && (retire_hot[c] || !cur_valid[c])) begin
        cur_flow[c] <= apply_flow;
        cur_seq[c] <= apply_seq;
        cur_group[c] <= apply_group;
        cur_kind[c] <= apply_kind;
        cur_slot[c] <= apply_slot;
        cur_candidate[c] <= apply_candidate;
        cur_last[c] <= apply_last_in;
        cur_known[c] <= apply_known_in;
        cur_cancel[c] <= 1'b0;
        cur_lost[c] <= 1'b0;
      end else if (commit_hot[c]) begin
        next_flow[c] <= apply_flow;
        next_seq[c] <= apply_seq;
        next_group[c] <= apply_group;
        next_kind[c] <= apply_kind;
        next_slot[c] <= apply_slot;
        next_candidate[c] <= apply_candidate;
        next_last[c] <= apply_last_in;
        next_known[c] <= apply_known_in;
        next_cancel[c] <= 1'b0;
        next_lost[c] <= 1'b0;
      end
    end
  end

  // Flow compare, stage one
  // Only chunks of the in-order stream count as in flight. Spec and rescan passes belong to the gap handling.
  logic [N-1:0] hit_cur;
  logic [N-1:0] hit_next;

  always_ff @(posedge clk) begin
    if (compare_load) begin
      for (int c = 0; c < N; c++) begin
        hit_cur[c] <= cur_valid[c] & ~cur_kind[c][1] & ~cur_cancel[c] & (cur_flow[c] == compare_flow);
        hit_next[c] <= next_valid[c] & ~next_kind[c][1] & ~next_cancel[c] & (next_flow[c] == compare_flow);
      end
    end
  end

  // Flow compare, stage two
  // At most one context holds chunks of a flow, so the fields are merged with an AND-OR tree.
  logic [23:0] merged_seq;
  logic [7:0] merged_last;
  logic merged_known;
  logic [6:0] merged_group;
  logic [5:0] merged_context;

  always_comb begin
    merged_seq = '0;
    merged_last = '0;
    merged_known = 1'b0;
    merged_group = '0;
    merged_context = '0;
    for (int c = 0; c < N; c++) begin
      if (hit_next[c]) begin
        merged_seq = merged_seq | next_seq[c];
        merged_last = merged_last | next_last[c];
        merged_known = merged_known | next_known[c];
        merged_group = merged_group | next_group[c];
      end
      if (hit_cur[c] && !hit_next[c]) begin
        merged_seq = merged_seq | cur_seq[c];
        merged_last = merged_last | cur_last[c];
        merged_known = merged_known | cur_known[c];
        merged_group = merged_group | cur_group[c];
      end
      if (hit_cur[c] || hit_next[c]) begin
        merged_context = merged_context | c[5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (encode_load) begin
      found <= |{hit_cur, hit_next};
      found_context <= merged_context;
      found_end <= merged_seq + {16'd0, merged_last} + 24'd1;
      found_known <= merged_known;
      found_group <= merged_group;
    end
  end

  assign probe_credit = credit[probe_context] & ~(apply_valid & apply_context == probe_context);
  assign probe_next = next_valid[probe_context];
  assign probe_latest = 1'b1;

  // Free context pick
  // The pick is registered, and idle contexts come first, so a chunk queues behind another only when every
  // context is busy.
  logic [N-1:0] enabled;
  logic [N-1:0] open_idle;
  logic [N-1:0] open_any;
  logic pick_idle_valid;
  logic [5:0] pick_idle;
  logic pick_any_valid;
  logic [5:0] pick_any;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      enabled[c] = part_enable[c / 16];
      open_any[c] = enabled[c] & credit[c] & ~next_valid[c];
      open_idle[c] = open_any[c] & ~cur_valid[c];
    end
    pick_idle_valid = 1'b0;
    pick_idle = '0;
    pick_any_valid = 1'b0;
    pick_any = '0;
    for (int c = N - 1; c >= 0; c--) begin
      if (open_idle[c]) begin
        pick_idle_valid = 1'b1;
        pick_idle = c[5:0];
      end
      if (open_any[c]) begin
        pick_any_valid = 1'b1;
        pick_any = c[5:0];
      end
    end
  end

  logic pick_valid;
  logic taken_valid;
  logic [5:0] taken_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      free_context <= '0;
      taken_valid <= 1'b0;
      taken_context <= '0;
    end else begin
      pick_valid <= pick_any_valid;
      free_context <= pick_idle_valid ? pick_idle : pick_any;
      taken_valid <= apply_valid;
      taken_context <= apply_context;
    end
  end

  // The pick was made before the last two cycles' records were written, so it is void if it names one of
  // their contexts, and also if its partition has just been disabled
  assign free_valid = pick_valid & part_enable[free_context[5:4]] & ~(apply_valid & apply_context == free_context) & ~(taken_valid & taken_context == free_context);

  // Lookups
  assign match_flow = cur_flow[match_context];
  assign match_seq = cur_seq[match_context];
  assign match_kind = cur_kind[match_context];
  assign match_slot = cur_slot[match_context];
  assign match_candidate = cur_candidate[match_context];
  assign match_cancel = cur_cancel[match_context];

  assign accept_flow = cur_flow[accept_context];
  assign done_seq = cur_seq[done_context];
  assign done_last = cur_last[done_context];
  assign done_group = cur_group[done_context];
  assign done_kind = cur_kind[done_context];
  assign done_slot = cur_slot[done_context];
  assign done_candidate = cur_candidate[done_context];
  assign done_cancel = cur_cancel[done_context];
  assign done_lost = cur_lost[done_context];
  assign done_stale = cur_stale[done_context];
  assign done_follows = (next_valid[done_context] & ~next_kind[done_context][1] & (next_flow[done_context] == cur_flow[done_context])) | (apply_valid & (apply_context == done_context) & ~apply_kind[1] & (apply_flow == cur_flow[done_context]));

  // Activity per partition
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      part_busy[p] = |(cur_valid[16 * p +: 16] | next_valid[16 * p +: 16] | ~credit[16 * p +: 16]);
    end
  end

  assign any_busy = |part_busy;
  assign any_lost = |(cur_valid & cur_lost) | |(next_valid & next_lost);

endmodule

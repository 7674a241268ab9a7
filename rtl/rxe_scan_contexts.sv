// Scan state of the contexts of one transition pipe
//
// Each context holds the chunk it scans (position, last byte once the final beat is in, DFA
// state, pending match flag) and at most one queued chunk whose start came in early. The turn
// that retires the current chunk promotes the queued one in the same cycle, so the context's
// next turn already scans it.
// A credit owed by the chunk buffer is held back while a chunk is queued, which keeps the top's
// view of a context to the chunk it scans and the next one. The release of a chunk's last rows
// is never held back. Two can be owed at once, when a queued chunk with nothing to read ends
// right behind the chunk before it.
module rxe_scan_contexts
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // chunk starts and final beats
  input  logic first_valid,
  input  logic final_valid,
  input  logic [CTX_BITS-1:0] chunk_context,
  input  logic [7:0] first_start,
  input  logic [7:0] first_skip,
  input  logic first_cont,
  input  logic [7:0] final_last,
  output logic final_empty,

  // context of the next turn
  input  logic [CTX_BITS-1:0] select_context,
  output logic select_active,
  output logic select_ended,
  output logic select_flag,
  output logic [7:0] select_position,
  output logic select_at_last,

  // byte turn issued
  input  logic advance_valid,
  input  logic [CTX_BITS-1:0] advance_context,

  // header address
  input  logic [CTX_BITS-1:0] read_context,
  output logic [7:0] read_state,

  // turn results
  input  logic finish_valid,
  input  logic finish_header,
  input  logic finish_last,
  input  logic [CTX_BITS-1:0] finish_context,
  input  logic [7:0] finish_next,
  input  logic finish_flag,
  output logic [7:0] finish_state,

  // credits
  input  logic [CONTEXTS-1:0] fill_done,
  input  logic [CONTEXTS-1:0] last_rows_left,
  input  logic credit_taken,
  input  logic credit_release,
  input  logic [CTX_BITS-1:0] credit_context,
  output logic [CONTEXTS-1:0] credit_ready,
  output logic [CONTEXTS-1:0] release_ready,

  output logic busy
);

  logic [CONTEXTS-1:0] active;
  logic [CONTEXTS-1:0] ended;
  logic [CONTEXTS-1:0] flag;
  logic [CONTEXTS-1:0][7:0] position;
  logic [CONTEXTS-1:0][7:0] last;
  logic [CONTEXTS-1:0] last_known;
  logic [CONTEXTS-1:0][7:0] state;
  logic [CONTEXTS-1:0] queued;
  logic [CONTEXTS-1:0][7:0] queued_start;
  logic [CONTEXTS-1:0][7:0] queued_last;
  logic [CONTEXTS-1:0][7:0] queued_skip;
  logic [CONTEXTS-1:0] queued_cont;
  logic [CONTEXTS-1:0] queued_known;
  logic [CONTEXTS-1:0] queued_empty;
  logic [CONTEXTS-1:0] credit_owed;
  logic [CONTEXTS-1:0][1:0] release_owed;

  logic [CONTEXTS-1:0] step;
  logic [CONTEXTS-1:0] retire;
  logic [CONTEXTS-1:0] promote;
  logic [CONTEXTS-1:0] first_here;
  logic [CONTEXTS-1:0] final_here;
  logic [CONTEXTS-1:0] start_now;
  logic [CONTEXTS-1:0] enqueue;
  logic [CONTEXTS-1:0] final_to_queue;
  logic [CONTEXTS-1:0] final_to_current;
  logic [CONTEXTS-1:0] incoming_empty;
  logic [CONTEXTS-1:0] at_last;
  logic [CONTEXTS-1:0] advance;
  logic [CONTEXTS-1:0] credit_sent;
  logic [CONTEXTS-1:0] release_sent;
  logic [CONTEXTS-1:0][7:0] end_state;

  // Per-context events of this cycle
  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      step[k] = finish_valid && !finish_header && (finish_context == CTX_BITS'(k));
      retire[k] = finish_valid && (finish_context == CTX_BITS'(k)) && (finish_header || (finish_last && !finish_flag));
      promote[k] = queued[k] && (retire[k] || !active[k]);
      first_here[k] = first_valid && (chunk_context == CTX_BITS'(k));
      final_here[k] = final_valid && (chunk_context == CTX_BITS'(k));
      start_now[k] = first_here[k] && !active[k] && !queued[k];
      enqueue[k] = first_here[k] && !start_now[k];
      final_to_queue[k] = final_here[k] && (enqueue[k] || queued[k]);
      final_to_current[k] = final_here[k] && !final_to_queue[k];
      incoming_empty[k] = final_to_queue[k] ? final_empty : queued_empty[k];
      at_last[k] = last_known[k] && (position[k] == last[k]);
      advance[k] = advance_valid && (advance_context == CTX_BITS'(k)) && !at_last[k];
      credit_sent[k] = credit_taken && !credit_release && (credit_context == CTX_BITS'(k));
      release_sent[k] = credit_taken && credit_release && (credit_context == CTX_BITS'(k));
      end_state[k] = step[k] ? finish_next : state[k];
    end
  end

  // Empty chunk check on the final beat
  // A chunk whose skip lies past its last byte is ended with no flag, so its one header turn
  // sends only DONE. The final beat belongs to the queued chunk whenever one is queued, because
  // the top starts a context's next chunk only after every beat of the current one is in.
  // A promotion takes a final beat of the same cycle straight from the inputs, which keeps the
  // step result of T4 off this routing.
  logic [7:0] chunk_skip;

  assign chunk_skip = first_valid ? first_skip
                    : (queued[chunk_context] ? queued_skip[chunk_context] : position[chunk_context]);
  assign final_empty = chunk_skip > final_last;

  // Chunk and flag control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      ended <= '0;
      flag <= '0;
      queued <= '0;
      last_known <= '0;
      credit_owed <= '0;
      release_owed <= '0;
      state <= '0;
    end else begin
      for (int k = 0; k < CONTEXTS; k++) begin
        if (promote[k] || start_now[k]) begin
          active[k] <= 1'b1;
          ended[k] <= promote[k] ? incoming_empty[k] : (final_here[k] && final_empty);
          flag[k] <= 1'b0;
        end else begin
          if (retire[k]) begin
            active[k] <= 1'b0;
          end
          if (step[k]) begin
            flag[k] <= finish_flag;
            ended[k] <= finish_last;
          end else if (final_to_current[k] && final_empty) begin
            ended[k] <= 1'b1;
          end
        end

        if (promote[k]) begin
          queued[k] <= 1'b0;
        end else if (enqueue[k]) begin
          queued[k] <= 1'b1;
        end

        if (promote[k]) begin
          last_known[k] <= final_to_queue[k] || queued_known[k];
        end else if (start_now[k]) begin
          last_known[k] <= final_here[k];
        end else if (final_to_current[k]) begin
          last_known[k] <= 1'b1;
        end

        if (promote[k]) begin
          state[k] <= queued_cont[k] ? end_state[k] : queued_start[k];
        end else if (start_now[k]) begin
          state[k] <= first_cont ? state[k] : first_start;
        end else if (step[k]) begin
          state[k] <= finish_next;
        end

        credit_owed[k] <= last_rows_left[k] | (credit_owed[k] & !credit_sent[k]);
        release_owed[k] <= release_owed[k] + {1'b0, fill_done[k]} - {1'b0, release_sent[k]};
      end
    end
  end

  // Positions and queued chunk fields
  always_ff @(posedge clk) begin
    for (int k = 0; k < CONTEXTS; k++) begin
      if (promote[k]) begin
        position[k] <= queued_skip[k];
      end else if (start_now[k]) begin
        position[k] <= first_skip;
      end else if (advance[k]) begin
        position[k] <= position[k] + 8'd1;
      end

      if (promote[k]) begin
        last[k] <= final_to_queue[k] ? final_last : queued_last[k];
      end else if (final_to_current[k]) begin
        last[k] <= final_last;
      end

      if (enqueue[k]) begin
        queued_start[k] <= first_start;
        queued_skip[k] <= first_skip;
        queued_cont[k] <= first_cont;
      end

      if (enqueue[k] || final_to_queue[k]) begin
        queued_last[k] <= final_last;
        queued_known[k] <= final_to_queue[k];
        queued_empty[k] <= final_to_queue[k] && final_empty;
      end
    end
  end

  assign select_active = active[select_context];
  assign select_ended = ended[select_context];
  assign select_flag = flag[select_context];
  assign select_position = position[select_context];
  assign select_at_last = at_last[select_context];
  assign read_state = state[read_context];
  assign finish_state = state[finish_context];
  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      release_ready[k] = release_owed[k] != 2'd0;
    end
  end

  assign credit_ready = credit_owed & ~queued & ~release_ready;
  assign busy = |{active, queued, credit_owed, release_ready};

endmodule

// Dispatcher: the sort of chunks, dispatch of beats and the done events of the partitions.
// A chunk is sorted on its first beat through three stages: flow-table lookup and record compare, their
// registered results, and the decision, which reserves a context or a held slot or drops the chunk. A decision
// is made only from a view in which no write, retirement or length of the same flow fell between the lookup
// and the decision, otherwise the lookup is repeated. Beats wait in a queue behind the sort and stream to their
// context as they come, and the final beat carries the chunk's last byte index. The queue holds a whole chunk
// beyond the sort's usual backlog, so a chunk whose decision waits long (a continuation short of its context's
// credit) is taken whole.
module rxe_dispatch
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [PARTITIONS-1:0] part_enable,

  // beats from the ingress register
  input  logic beat_valid,
  input  logic [63:0] beat_data,
  input  logic beat_first,
  input  logic beat_last,
  input  logic [2:0] beat_bytes,
  input  logic [10:0] beat_flow,
  input  logic [23:0] beat_seq,
  output logic [3:0] queue_used,
  output logic [3:0] chunks_used,
  output logic few_open,
  output logic first_hold,
  input  logic first_waiting,

  // downstream requests
  output logic [PARTITIONS-1:0] core_wake,
  output logic core_dn_valid,
  output logic [PARTITIONS-1:0] core_dn_parts,
  output logic [2:0] core_dn_op,
  output logic [SLOT_BITS-1:0] core_dn_slot,
  output logic [24:0] core_dn_aux,
  output logic [63:0] core_dn_data,
  input  logic core_dn_ready,

  // events from the egress
  input  logic done_valid,
  input  logic [5:0] done_context,
  input  logic [7:0] done_state,
  output logic done_ready,
  output logic done_busy,
  input  logic [PARTITIONS-1:0] credit_valid,
  input  logic [PARTITIONS-1:0][SLOT_BITS-1:0] credit_slot,
  input  logic [PARTITIONS-1:0] credit_release,
  input  logic [5:0] match_context,
  output logic [10:0] match_flow,
  output logic [23:0] match_seq,
  output logic [1:0] match_kind,
  output logic [3:0] match_slot,
  output logic [1:0] match_candidate,
  output logic match_cancel,
  output logic lost_valid,
  output logic [10:0] lost_flow,
  output logic [23:0] lost_offset,
  input  logic lost_ready,

  // gap handling
  output logic hold_valid,
  output logic [3:0] hold_slot,
  output logic [10:0] hold_flow,
  output logic [23:0] hold_seq,
  output logic [7:0] hold_start,
  output logic hold_sized,
  output logic size_valid,
  output logic [7:0] size_last,
  input  logic slot_free_valid,
  input  logic [3:0] slot_free,
  output logic held_valid,
  output logic [3:0] held_slot,
  output logic [4:0] held_beat,
  output logic [63:0] held_data,
  output logic held_final,
  output logic [7:0] held_last,
  output logic [10:0] sort_flow,
  output logic [23:0] sort_seq,
  input  logic sort_walk_busy,
  input  logic sort_link,
  input  logic [23:0] sort_base,
  input  logic done_has_slots,
  output logic [10:0] done_flow,
  output logic walk_valid,
  output logic [10:0] walk_flow,
  output logic [23:0] walk_end,
  output logic [7:0] walk_state,
  output logic [6:0] walk_group,
  input  logic walk_ready,
  output logic pass_done_valid,
  output logic [3:0] pass_done_slot,
  output logic [1:0] pass_done_candidate,
  output logic [7:0] pass_done_state,
  output logic rescan_done_valid,
  input  logic gap_ready,
  output logic gap_wake,
  input  logic start_valid,
  input  logic [1:0] start_kind,
  input  logic [10:0] start_flow,
  input  logic [23:0] start_seq,
  input  logic [6:0] start_group,
  input  logic [3:0] start_slot,
  input  logic [1:0] start_candidate,
  input  logic [7:0] start_last,
  output logic start_grant,
  output logic [5:0] start_context,
  input  logic joint_request,
  output logic joint_grant,
  output logic joint_none,
  output logic [3:0] joint_slot,
  output logic [PARTITIONS-1:0] joint_parts,
  input  logic replay_valid,
  input  logic [2:0] replay_op,
  input  logic [PARTITIONS-1:0] replay_parts,
  input  logic [3:0] replay_dn_slot,
  input  logic replay_mark,
  input  logic [24:0] replay_aux,
  input  logic [63:0] replay_data,
  output logic replay_ready,
  input  logic walk_write_req,
  input  logic [10:0] walk_write_flow,
  input  logic [38:0] walk_write_row,
  output logic walk_write_grant,
  input  logic age_req,
  input  logic [10:0] age_flow,
  output logic age_ack,
  output logic close_valid,
  output logic [10:0] close_flow,

  // control
  input  logic flush_req,
  input  logic flush_all,
  input  logic [10:0] flush_flow,
  output logic flush_busy,
  input  logic sweep_req,
  output logic sweep_busy,
  output logic idle,
  input  logic tbl_req,
  input  logic tbl_write,
  input  logic tbl_sel,
  input  logic [10:0] tbl_addr,
  input  logic [38:0] tbl_wdata,
  output logic tbl_ack,
  output logic [38:0] tbl_rdata,
  output logic ev_chunk,
  output logic ev_stale,
  output logic ev_closed,
  output logic ev_full,

  // MBIST of the flow table
  input  logic bist_active,
  input  logic bist_read,
  input  logic bist_write,
  input  logic [10:0] bist_addr,
  input  logic bist_value,
  input  logic bist_inject,
  output logic bist_fail
);

  localparam int DEPTH = 40;
  localparam int CHUNKS = 8;
  localparam logic [1:0] KIND_DIRECT = 2'd0;
  localparam logic [1:0] KIND_CONT = 2'd1;
  localparam logic [1:0] KIND_SPEC = 2'd2;
  localparam logic [1:0] KIND_RESCAN = 2'd3;
  localparam logic [1:0] ACTION_SEND = 2'd0;
  localparam logic [1:0] ACTION_HOLD = 2'd1;
  localparam logic [1:0] ACTION_DROP = 2'd2;

  // Beat queue
  // A first beat waits here for its decision while the rest of its chunk comes in behind it.
  logic [DEPTH-1:0][63:0] queue_data;
  logic [DEPTH-1:0] queue_first;
  logic [DEPTH-1:0] queue_last;
  logic [DEPTH-1:0][2:0] queue_bytes;
  logic [5:0] write_ptr;
  logic [5:0] read_ptr;
  logic [5:0] beat_count;
  logic [5:0] queue_fill;
  logic head_take;
  logic early_push;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      queue_data[write_ptr] <= beat_data;
      queue_first[write_ptr] <= beat_first;
      queue_last[write_ptr] <= beat_last;
      queue_bytes[write_ptr] <= beat_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      beat_count <= '0;
    end else begin
      if (beat_valid && !early_push) begin
        write_ptr <= write_ptr == 6'(DEPTH - 1) ? 6'd0 : write_ptr + 6'd1;
      end
      if (head_take) begin
        read_ptr <= read_ptr == 6'(DEPTH - 1) ? 6'd0 : read_ptr + 6'd1;
      end
      beat_count <= queue_fill;
    end
  end

  // The ingress only compares the fill with a threshold below 15, so the count it gets saturates there
  assign queue_fill = beat_count + {5'd0, beat_valid & ~early_push} - {5'd0, head_take};
  assign queue_used = queue_fill > 6'd15 ? 4'd15 : queue_fill[3:0];

  // Chunk queue
  // Flow and sequence of every first beat in the beat queue, for the sort.
  logic [CHUNKS-1:0][10:0] chunk_flow;
  logic [CHUNKS-1:0][23:0] chunk_seq;
  logic [3:0] chunk_write;
  logic [3:0] chunk_read;
  logic [3:0] sort_ptr;
  logic chunk_pop;
  logic sort_take;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_first) begin
      chunk_flow[chunk_write[2:0]] <= beat_flow;
      chunk_seq[chunk_write[2:0]] <= beat_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_write <= '0;
      chunk_read <= '0;
      sort_ptr <= '0;
    end else begin
      if (beat_valid && beat_first) begin
        chunk_write <= chunk_write + 4'd1;
      end
      if (chunk_pop) begin
        chunk_read <= chunk_read + 4'd1;
      end
      if (sort_take) begin
        sort_ptr <= sort_ptr + 4'd1;
      end
    end
  end

  // Chunk lengths
  // Taken as each final beat arrives, so the gap unit learns a held chunk's length before any later chunk is
  // sorted. A chunk held while its beats still arrive gets its length in the cycle after its final beat.
  logic [4:0] write_beat;
  logic receiving;
  logic [7:0] ingress_last;
  logic [7:0] final_last;
  logic [CHUNKS-1:0][7:0] chunk_last;
  logic open_valid;

  assign ingress_last = {beat_first ? 5'd0 : write_beat, beat_bytes - 3'd1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
    end else if (beat_valid) begin
      receiving <= ~beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_last) begin
      chunk_last[beat_first ? chunk_write[2:0] : chunk_write[2:0] - 3'd1] <= ingress_last;
      final_last <= ingress_last;
    end
  end

  assign chunks_used = chunk_write + {3'd0, beat_valid & beat_first} - chunk_read - {3'd0, chunk_pop};

  // Sort
  typedef enum logic [1:0] {
    SORT_IDLE,
    SORT_LOOKUP,
    SORT_WAIT,
    SORT_DECIDE
  } sort_state_t;

  sort_state_t sort_state;
  logic [2:0] sort_entry;
  logic sort_conflict;
  logic sort_present;
  logic sort_free;
  logic decide_done;
  logic lookup_grant;
  logic compare_load;
  logic encode_load;
  logic found;
  logic [5:0] found_context;
  logic [23:0] found_end;
  logic found_known;
  logic probe_credit;
  logic probe_next;
  logic probe_latest;
  logic free_valid;
  logic [6:0] open_count;
  logic [4:0] undecided;
  logic [7:0] spare;
  logic pass_yield;
  logic joint_yield;
  logic [5:0] free_context;
  logic [38:0] row;
  logic flow_event;
  logic retire_event;
  logic length_event;
  logic [10:0] length_flow;
  logic closing;
  logic close_writing;
  logic [10:0] closing_flow;
  logic restart;
  logic pending_valid;
  logic [5:0] pending_context;
  logic [10:0] pending_flow;
  logic d0_valid;
  logic d0_read;
  logic [5:0] d0_context;
  logic [7:0] d0_state;
  logic d2_valid;
  logic [5:0] d2_context;
  logic [10:0] d2_flow;
  logic done_walk;
  logic tbl_row_write;

  assign sort_present = sort_ptr != chunk_write;
  assign sort_free = sort_state == SORT_IDLE || decide_done;
  assign sort_take = sort_present & sort_free;
  assign compare_load = sort_state == SORT_LOOKUP;
  assign encode_load = sort_state == SORT_WAIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sort_state <= SORT_IDLE;
    end else begin
      case (sort_state)
        SORT_IDLE: begin
          if (sort_take) begin
            sort_state <= SORT_LOOKUP;
          end
        end
        SORT_LOOKUP: begin
          if (lookup_grant) begin
            sort_state <= SORT_WAIT;
          end
        end
        SORT_WAIT: begin
          sort_state <= SORT_DECIDE;
        end
        SORT_DECIDE: begin
          if (restart) begin
            sort_state <= SORT_LOOKUP;
          end else if (decide_done) begin
            sort_state <= sort_take ? SORT_LOOKUP : SORT_IDLE;
          end
        end
        default: begin
          sort_state <= SORT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (sort_take) begin
      sort_flow <= chunk_flow[sort_ptr[2:0]];
      sort_seq <= chunk_seq[sort_ptr[2:0]];
      sort_entry <= sort_ptr[2:0];
    end
  end

  // Events of the sorted flow between lookup and decision
  // Writers are taken from their requests and registers, not from the port's grant, to keep this check short.
  // A request that is not granted in the cycle only repeats the lookup once more.
  assign flow_event = (d1_valid && done_flow == sort_flow) || (retire_event && d2_flow == sort_flow) || (length_event && length_flow == sort_flow) || (walk_write_req && walk_write_flow == sort_flow) || (close_writing && closing_flow == sort_flow) || (tbl_req && tbl_write && !tbl_sel && tbl_addr == sort_flow) || (pending_valid && pending_flow == sort_flow);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sort_conflict <= 1'b0;
    end else if (sort_take || (sort_state == SORT_LOOKUP && !lookup_grant)) begin
      sort_conflict <= 1'b0;
    end else if (sort_state == SORT_DECIDE && (restart || decide_done)) begin
      sort_conflict <= 1'b0;
    end else if (flow_event) begin
      sort_conflict <= 1'b1;
    end
  end

  // Decision
  logic [23:0] source_end;
  logic [23:0] distance;
  logic is_near;
  logic is_after;
  logic is_stale;
  logic closed;
  logic decision_room;
  logic want_send;
  logic [23:0] base_distance;
  logic joined;
  logic run_wait;
  logic do_send;
  logic do_hold;
  logic do_drop;
  logic do_stale;
  logic do_close;
  logic close_ack;
  logic commit_block;
  logic sort_commit;
  logic [5:0] sort_context;

  // distance is E - Q: zero in order, below 256 an overlap sent with skip, up to 2^23 wholly before E, and
  // from 2^23 on the chunk lies after E. Whether an overlap holds any new byte is seen only at its final beat.
  assign source_end = found ? found_end : row[38:15];
  assign distance = source_end - sort_seq;
  assign is_near = distance[23:8] == 16'd0;
  assign is_after = distance[23];
  assign is_stale = ~is_near & ~is_after;
  assign closed = (row[14:8] == GROUP_CLOSED) | sort_mark;
  assign restart = sort_conflict | flow_event;
  assign want_send = is_near & ~sort_walk_busy;

  // Held run behind the chunk in flight
  // The gap unit registers the first byte of the run of the flow's held bytes that ends just before the chunk.
  // A chunk after the end of the flow's chunk in flight waits like a continuation when that run reaches back
  // to the end, because then no byte is missing before it.
  assign base_distance = found_end - sort_base;
  assign joined = sort_link & ~base_distance[23];
  assign run_wait = found & joined;

  always_comb begin
    do_send = 1'b0;
    do_hold = 1'b0;
    do_drop = 1'b0;
    do_stale = 1'b0;
    do_close = 1'b0;
    sort_context = found ? found_context : free_context;
    if (sort_state == SORT_DECIDE && !restart && decision_room && !commit_block) begin
      if (closed) begin
        do_drop = 1'b1;
      end else if (closing && closing_flow == sort_flow) begin
        do_drop = 1'b0;
      end else if (found && !found_known) begin
        do_drop = 1'b0;
      end else if (is_stale) begin
        do_stale = 1'b1;
      end else if (sort_walk_busy) begin
        do_drop = 1'b0;
      end else if (want_send && found) begin
        do_send = probe_credit & ~probe_next & probe_latest & part_enable[found_context[5:4]];
      end else if (want_send) begin
        do_send = free_valid;
      end else if (run_wait) begin
        do_drop = 1'b0;
      end else if (slot_free_valid) begin
        do_hold = 1'b1;
      end else begin
        do_close = 1'b1;
        do_drop = close_ack;
      end
    end
  end

  assign decide_done = do_send | do_hold | do_drop | do_stale;
  assign sort_commit = do_send;

  // Chunks taken before a flush
  // FLUSH stays busy until every chunk taken before it has been decided, so that none is sorted against a
  // reopened row. Such a chunk that finds its flow closed is cancelled with the flow's other chunks and is
  // not counted in CLOSED.
  logic flush_draining;
  logic [3:0] flush_mark;
  logic flush_every;
  logic [10:0] flush_target;
  logic flush_cancel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_draining <= 1'b0;
    end else if (flush_req) begin
      flush_draining <= 1'b1;
    end else if (sort_ptr == flush_mark && (sort_state == SORT_IDLE || decide_done)) begin
      flush_draining <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_req) begin
      flush_mark <= chunk_write + {3'd0, beat_valid & beat_first};
      flush_every <= flush_all;
      flush_target <= flush_flow;
    end
  end

  assign flush_cancel = flush_draining & (flush_every | flush_target == sort_flow);

  // Chunks of an old connection
  // Software opens a new connection by writing the flow's row, so a chunk of the flow taken before that write
  // is dropped as if its row were closed. The write marks every such chunk in the chunk queue and in the sort
  // in the cycle the table takes it. A chunk taken in that cycle is not marked, and its lookup sees the new
  // row. The sort's lookup restarts on the write, so the mark is in its flop before the next decision.
  logic [CHUNKS-1:0] write_hit;
  logic [CHUNKS-1:0] chunk_mark;
  logic sort_mark;

  always_comb begin
    for (int i = 0; i < CHUNKS; i++) begin
      write_hit[i] = tbl_row_write & (chunk_flow[i] == tbl_addr);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_mark <= '0;
      sort_mark <= 1'b0;
    end else begin
      for (int i = 0; i < CHUNKS; i++) begin
        if (beat_valid && beat_first && chunk_write[2:0] == 3'(i)) begin
          chunk_mark[i] <= 1'b0;
        end else if (write_hit[i]) begin
          chunk_mark[i] <= 1'b1;
        end
      end
      if (sort_take) begin
        sort_mark <= chunk_mark[sort_ptr[2:0]] | write_hit[sort_ptr[2:0]];
      end else if (tbl_row_write && tbl_addr == sort_flow) begin
        sort_mark <= 1'b1;
      end
    end
  end

  // A chunk dropped by the sort and an overlap found stale at its final beat may meet, so one count waits
  logic [1:0] stale_events;
  logic stale_owed;
  logic final_stale;

  assign stale_events = {1'b0, do_stale} + {1'b0, final_stale} + {1'b0, stale_owed};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_owed <= 1'b0;
    end else begin
      stale_owed <= stale_events[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_chunk <= 1'b0;
      ev_stale <= 1'b0;
      ev_closed <= 1'b0;
      ev_full <= 1'b0;
    end else begin
      ev_chunk <= beat_valid & beat_first;
      ev_stale <= stale_events != 2'd0;
      ev_closed <= do_drop & closed & ~flush_cancel;
      ev_full <= do_drop & do_close;
    end
  end

  // Decision queue
  logic [1:0][1:0] decision_action;
  logic [1:0][5:0] decision_context;
  logic [1:0][3:0] decision_slot;
  logic [1:0][7:0] decision_start;
  logic [1:0][7:0] decision_skip;
  logic [1:0] decision_cont;
  logic [1:0][10:0] decision_flow;
  logic [1:0] decision_write;
  logic [1:0] decision_read;
  logic [2:0] decision_count;
  logic decision_pop;

  assign decision_room = decision_count != 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_write <= '0;
      decision_read <= '0;
      decision_count <= '0;
    end else begin
      if (decide_done) begin
        decision_write <= decision_write + 2'd1;
      end
      if (decision_pop) begin
        decision_read <= decision_read + 2'd1;
      end
      decision_count <= decision_count + {2'd0, decide_done} - {2'd0, decision_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (decide_done) begin
      decision_action[decision_write[0]] <= do_send ? ACTION_SEND : (do_hold ? ACTION_HOLD : ACTION_DROP);
      decision_skip[decision_write[0]] <= distance[7:0];
      decision_context[decision_write[0]] <= sort_context;
      decision_slot[decision_write[0]] <= slot_free;
      decision_start[decision_write[0]] <= row[7:0];
      decision_cont[decision_write[0]] <= found;
      decision_flow[decision_write[0]] <= sort_flow;
    end
  end

  // Hold
  // A hold is decided only in the decision stage, which the sort enters from its wait stage, so either stage
  // wakes the gap handling a cycle ahead.
  assign gap_wake = sort_state == SORT_WAIT || sort_state == SORT_DECIDE;
  assign hold_valid = do_hold;
  assign hold_slot = slot_free;
  assign hold_flow = sort_flow;
  assign hold_seq = sort_seq;
  assign hold_sized = ~receiving | (sort_entry != chunk_write[2:0] - 3'd1);
  assign size_valid = open_valid & ~receiving;
  assign size_last = open_valid ? final_last : chunk_last[sort_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (do_hold) begin
      open_valid <= ~hold_sized;
    end else if (size_valid) begin
      open_valid <= 1'b0;
    end
  end

  // The gap unit compares a sorted chunk with its held slots from the wait stage on, and every slot needs its
  // length by then. Only the chunk whose beats are still arriving can lack it, and no later chunk can be there.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(open_valid && sort_state == SORT_WAIT))
        else $error("chunk of flow %0d in the sort's wait stage before the held chunk ahead has its length", sort_flow);
    end
  end
  logic [6:0] hold_group;
  logic [7:0] group_start;

  assign hold_group = row[14:8];
  assign hold_start = group_start;

  // Dispatch head
  // A FIRST waits for its decision, later beats follow it. Held and dropped beats go at once.
  logic head_present;
  logic head_first;
  logic head_final;
  logic head_ready;
  logic head_stale;
  logic [1:0] head_action;
  logic [1:0] current_action;
  logic [5:0] current_context;
  logic [3:0] current_slot;
  logic [10:0] current_flow;
  logic [7:0] current_skip;
  logic [4:0] current_beat;
  logic [4:0] head_beat;
  logic [7:0] head_last;
  logic [7:0] head_skip;
  logic request_free;
  logic head_send;
  logic [5:0] head_context;
  logic [3:0] head_slot;
  logic [10:0] head_flow;
  logic length_hold;
  logic length_busy;

  assign head_present = beat_count != 6'd0;
  assign head_first = queue_first[read_ptr];
  assign head_final = queue_last[read_ptr];
  assign head_action = head_first ? decision_action[decision_read[0]] : current_action;
  assign head_context = head_first ? decision_context[decision_read[0]] : current_context;
  assign head_slot = head_first ? decision_slot[decision_read[0]] : current_slot;
  assign head_flow = head_first ? decision_flow[decision_read[0]] : current_flow;
  assign head_skip = head_first ? decision_skip[decision_read[0]] : current_skip;
  assign head_beat = head_first ? 5'd0 : current_beat;
  assign head_last = {head_beat, queue_bytes[read_ptr] - 3'd1};
  assign head_stale = head_skip > head_last;

  // Last rows of a chunk
  // A context takes its next chunk while the last two rows of its current chunk may still be unread,
  // and only beats 28 to 31 of the next chunk fall on those rows. A chunk counts from its FIRST to its
  // RELEASE, and while the context counts two these beats wait in a park beside the queue, so the
  // beats behind them go on. The park holds four beats of at most two chunks, and a third chunk's beats
  // 28 to 31 wait at the head.
  logic [ALL_CONTEXTS-1:0][1:0] unreleased;
  logic divert;
  logic park_push;
  logic park_ready;
  logic load_park;
  logic [2:0] park_count;
  logic [1:0] park_write;
  logic [1:0] park_read;
  logic [5:0] park_context;
  logic [3:0][63:0] park_data;
  logic [3:0] park_final;
  logic [3:0][7:0] park_last;
  logic [ALL_CONTEXTS-1:0] start_here;
  logic [ALL_CONTEXTS-1:0] release_here;
  logic tail_hold;
  logic replay_twice;
  logic replay_tail_hold;
  logic any_unreleased;
  logic park_mixed;
  logic park_split;
  logic mixed_first;
  logic mixed_replay;
  logic [5:0] park_front;
  logic [5:0] front_context;
  logic [2:0] park_front_count;
  logic [7:0] write_last;
  logic write_stale;
  logic early_open;
  logic early_chain;
  logic head_leaves;
  logic park_wait;
  logic early_length_valid;
  logic early_length_go;
  logic [5:0] early_length_context;
  logic [10:0] early_length_flow;
  logic [7:0] early_length_last;
  logic early_length_stale;

  // A final beat waits while the records cannot take its length
  assign length_hold = head_final & (head_action == ACTION_SEND) & ((length_busy & (pending_context != head_context)) | early_length_valid);
  assign head_ready = ~head_first | (decision_count != 3'd0);
  assign request_free = ~core_dn_valid | core_dn_ready;
  assign head_send = head_present & head_ready & head_action == ACTION_SEND;
  assign head_take = head_present & head_ready & ~length_hold & ~tail_hold & (head_action != ACTION_SEND | divert | (request_free & ~load_park));
  assign decision_pop = head_take & head_first;
  assign chunk_pop = head_take & head_first;

  always_ff @(posedge clk) begin
    if (head_take && head_first) begin
      current_action <= decision_action[decision_read[0]];
      current_context <= decision_context[decision_read[0]];
      current_slot <= decision_slot[decision_read[0]];
      current_flow <= decision_flow[decision_read[0]];
      current_skip <= decision_skip[decision_read[0]];
    end
    if (head_take) begin
      current_beat <= head_beat + 5'd1;
    end
  end

  // The record learns the chunk's length with its final beat. An overlap whose bytes all lie before E ends
  // at E, so a chunk behind it still finds E there.
  logic [5:0] length_context;
  logic [7:0] length_last;
  logic length_stale;

  assign length_event = early_length_go | (head_take & head_final & (head_action == ACTION_SEND));
  assign length_context = early_length_go ? early_length_context : head_context;
  assign length_flow = early_length_go ? early_length_flow : head_flow;
  assign length_last = early_length_go ? early_length_last : (head_stale ? head_skip - 8'd1 : head_last);
  assign length_stale = early_length_go ? early_length_stale : head_stale;
  assign final_stale = length_event & length_stale;

  // Held beats
  assign held_valid = head_take & (head_action == ACTION_HOLD);
  assign held_slot = head_slot;
  assign held_beat = head_beat;
  assign held_data = queue_data[read_ptr];
  assign held_final = head_final;
  assign held_last = head_last;

  // Replays of held chunks
  // The gap handling gives the length with the FIRST, which is moved to the final beat here.
  logic [7:0] replay_last;
  logic [4:0] replay_beat;
  logic [7:0] replay_last_now;
  logic [4:0] replay_index;
  logic replay_first;
  logic replay_final;
  logic [2:0] replay_op_out;
  logic [24:0] replay_aux_out;

  assign replay_first = replay_op == OP_FIRST;
  assign replay_last_now = replay_first ? replay_aux[15:8] : replay_last;
  assign replay_index = replay_first ? 5'd0 : replay_beat;
  assign replay_final = {replay_index, 3'd7} >= replay_last_now;

  always_comb begin
    replay_op_out = replay_op;
    replay_aux_out = replay_aux;
    if (replay_first && replay_final) begin
      replay_op_out = OP_SINGLE;
    end else if (replay_first) begin
      replay_aux_out[15:8] = {7'd0, replay_mark};
    end else if (replay_op == OP_BEAT) begin
      replay_aux_out = replay_final ? {17'd1, replay_last_now} : 25'd0;
    end
  end

  // Downstream request register
  // Beats of the ingress come first. Replays of held chunks use the cycles the ingress leaves.
  logic load_ingress;
  logic load_replay;
  logic [2:0] head_op;
  logic [24:0] head_aux;

  assign load_ingress = head_take & head_send & ~divert;
  assign load_replay = request_free & ~load_ingress & ~load_park & replay_valid & ~replay_tail_hold;
  assign replay_ready = load_replay;

  always_ff @(posedge clk) begin
    if (load_replay) begin
      replay_last <= replay_last_now;
      replay_beat <= replay_index + 5'd1;
    end
  end

  always_comb begin
    head_op = OP_BEAT;
    head_aux = '0;
    if (head_first) begin
      head_op = head_final ? OP_SINGLE : OP_FIRST;
      head_aux = {decision_cont[decision_read[0]], decision_skip[decision_read[0]], head_final ? head_last : 8'd0, decision_start[decision_read[0]]};
    end else if (head_final) begin
      head_aux = {17'd1, head_last};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_dn_valid <= 1'b0;
    end else if (request_free) begin
      core_dn_valid <= load_ingress | load_replay | load_park;
    end
  end

  // Bits 15:11 of aux are zero for every op that this path sends: a SINGLE's last byte index is at
  // most 7 and the other ops leave them clear. They get no register, which would be constant and
  // untimed; the partition's BIST and table ops that use them come from the downstream unit.
  logic [10:0] aux_low;
  logic [24:16] aux_high;

  assign core_dn_aux = {aux_high, 5'd0, aux_low};

  always_ff @(posedge clk) begin
    if (load_ingress) begin
      core_dn_parts <= PARTITIONS'(1) << head_context[5:4];
      core_dn_slot <= head_context[3:0];
      core_dn_op <= head_op;
      aux_high <= head_aux[24:16];
      aux_low <= head_aux[10:0];
      core_dn_data <= queue_data[read_ptr];
    end else if (load_park) begin
      core_dn_parts <= PARTITIONS'(1) << front_context[5:4];
      core_dn_slot <= front_context[3:0];
      core_dn_op <= OP_BEAT;
      aux_high <= '0;
      aux_low <= {2'd0, park_final[park_read], park_final[park_read] ? park_last[park_read] : 8'd0};
      core_dn_data <= park_data[park_read];
    end else if (load_replay) begin
      core_dn_parts <= replay_parts;
      core_dn_slot <= replay_dn_slot;
      core_dn_op <= replay_op_out;
      aux_high <= replay_aux_out[24:16];
      aux_low <= replay_aux_out[10:0];
      core_dn_data <= replay_data;
    end
  end

  // Chunks not yet released, by context
  // A joint FIRST counts in slot s of every partition it goes to.
  always_comb begin
    start_here = '0;
    release_here = '0;
    if (load_ingress && head_first) begin
      start_here[head_context] = 1'b1;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      if (load_replay && replay_first && replay_parts[p]) begin
        start_here[{p[1:0], replay_dn_slot}] = 1'b1;
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      if (credit_valid[p] && credit_release[p]) begin
        release_here[{p[1:0], credit_slot[p]}] = 1'b1;
      end
    end
  end

  // The counts change only with a start or a release, so each partition's sixteen share a gate
  localparam int SLOTS = ALL_CONTEXTS / PARTITIONS;

  for (genvar p = 0; p < PARTITIONS; p++) begin : unreleased_count
    logic count_clk;
    logic [SLOTS-1:0][1:0] count;

    rxe_clock_gate u_gate (
      .clk(clk),
      .enable(~rst_n | (|start_here[SLOTS * p +: SLOTS]) | (|release_here[SLOTS * p +: SLOTS])),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (!rst_n) begin
          count[s] <= '0;
        end else begin
          count[s] <= count[s] + {1'b0, start_here[SLOTS * p + s]} - {1'b0, release_here[SLOTS * p + s]};
        end
      end
    end

    assign unreleased[SLOTS * p +: SLOTS] = count;
  end

  // Park of beats 28 to 31
  assign divert = ~head_first & (current_action == ACTION_SEND) & (current_beat[4:2] == 3'b111)
                & (unreleased[current_context][1] | ((park_count != 3'd0) & (park_context == current_context)));
  assign tail_hold = divert & ((park_count == 3'd4) | ((park_count != 3'd0) & (park_context != current_context) & (park_mixed | early_length_valid)));
  assign park_push = (head_take & divert) | early_push;
  assign park_ready = (park_count != 3'd0) & ~unreleased[front_context][1] & (park_mixed | (~park_wait & ~early_length_valid));
  assign load_park = request_free & park_ready;

  // Two chunks in the park
  // A chunk whose beats find another slot's chunk in the park goes in behind it. No FIRST for its slot, from
  // the queue or a replay, can arrive while it waits there, because the slot's credit returns only after the
  // chunk's final beat, which is parked. Such a FIRST would raise the slot's count to two with its own beats
  // still parked behind another slot's, so we assert that none comes rather than hold it.
  assign front_context = park_mixed ? park_front : park_context;
  assign park_split = park_push & (park_count != {2'd0, load_park}) & (park_context != current_context);
  assign mixed_first = head_present & head_ready & head_first & (head_action == ACTION_SEND) & park_mixed
                     & (head_context == park_context);
  assign mixed_replay = replay_valid & replay_first & park_mixed & replay_parts[park_context[5:4]]
                      & (replay_dn_slot == park_context[3:0]);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!mixed_first)
        else $error("FIRST at the head for context %0d while its chunk is parked", head_context);
      assert (!mixed_replay)
        else $error("replayed FIRST for context %0d while its chunk is parked", park_context);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_mixed <= 1'b0;
      park_front_count <= '0;
    end else if (park_split) begin
      park_mixed <= 1'b1;
      park_front_count <= park_count - {2'd0, load_park};
    end else if (load_park && park_mixed) begin
      park_mixed <= park_front_count != 3'd1;
      park_front_count <= park_front_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (park_split) begin
      park_front <= park_context;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_count <= '0;
      park_write <= '0;
      park_read <= '0;
    end else begin
      park_count <= park_count + {2'd0, park_push} - {2'd0, load_park};
      if (park_push) begin
        park_write <= park_write + 2'd1;
      end
      if (load_park) begin
        park_read <= park_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park_push) begin
      park_context <= current_context;
      park_data[park_write] <= early_push ? beat_data : queue_data[read_ptr];
      park_final[park_write] <= early_push ? beat_last : head_final;
      park_last[park_write] <= early_push ? write_last : head_last;
    end
  end

  // Park at the write side
  // The head spends a cycle on every beat it parks, and the bus then carries nothing, so we park at the write
  // side where we can. While the head is inside the chunk being written and its slot counts two, beats 28 to
  // 31 go from the ingress straight to an empty park. The park then waits for the head to pass beat 27, and
  // the chunk's length reaches the records from a register of its own before the final beat leaves. The
  // decision is registered from the cycle before, when only the head's own chunk can be in the queue.
  assign write_last = {write_beat, beat_bytes - 3'd1};
  assign write_stale = current_skip > write_last;
  assign early_push = beat_valid & ~beat_first & (write_beat[4:2] == 3'b111)
                    & (early_chain | (early_open & (write_beat[1:0] == 2'd0) & ((park_count == 3'd0) | ((park_count == 3'd1) & load_park))));
  assign head_leaves = head_take & ~head_first & (current_beat == 5'd27);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_beat <= '0;
      early_chain <= 1'b0;
      early_open <= 1'b0;
      park_wait <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_beat <= beat_first ? 5'd1 : write_beat + 5'd1;
        early_chain <= early_push;
      end
      early_open <= (chunk_write == chunk_read) & (current_action == ACTION_SEND) & unreleased[current_context][1] & ~early_length_valid;
      if (early_push && !early_chain) begin
        park_wait <= (current_beat != 5'd28) & ~head_leaves;
      end else if (head_leaves) begin
        park_wait <= 1'b0;
      end
    end
  end

  // Length of a chunk whose final beat was parked at the write side
  assign early_length_go = early_length_valid & ~(length_busy & (pending_context != early_length_context));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_length_valid <= 1'b0;
    end else if (early_push && beat_last) begin
      early_length_valid <= 1'b1;
    end else if (early_length_go) begin
      early_length_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (early_push && beat_last) begin
      early_length_context <= current_context;
      early_length_flow <= current_flow;
      early_length_last <= write_stale ? current_skip - 8'd1 : write_last;
      early_length_stale <= write_stale;
    end
  end

  // Beats 28 to 31 of a joint chunk wait while the slot counts two in any of its partitions
  always_comb begin
    replay_twice = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      replay_twice = replay_twice | (replay_parts[p] & unreleased[{p[1:0], replay_dn_slot}][1]);
    end
  end

  assign replay_tail_hold = (replay_op == OP_BEAT) & (replay_index[4:2] == 3'b111) & replay_twice;
  assign any_unreleased = |unreleased;

  // Records
  logic commit_valid;
  logic [5:0] commit_context;
  logic [10:0] commit_flow;
  logic [23:0] commit_seq;
  logic [6:0] commit_group;
  logic [1:0] commit_kind;
  logic [3:0] commit_slot;
  logic [1:0] commit_candidate;
  logic [7:0] commit_last;
  logic commit_known;
  logic retire_valid;
  logic cancel_valid;
  logic [10:0] cancel_flow;
  logic [23:0] cancel_offset;
  logic cancel_in_flight;
  logic [5:0] d1_context;
  logic [10:0] accept_flow;
  logic [23:0] done_seq;
  logic [7:0] done_last;
  logic [6:0] done_group;
  logic [1:0] done_kind;
  logic [3:0] done_slot;
  logic [1:0] done_candidate;
  logic done_cancel;
  logic done_lost;
  logic done_stale;
  logic done_follows;
  logic [PARTITIONS-1:0] part_busy;
  logic any_busy;
  logic any_lost;

  logic commit_joint;
  logic joint_valid;
  logic joint_ready;
  logic [5:0] joint_context;

  // A joint start shares the record write with the others and is decided beside the single one, from the
  // registered joint search, so it adds nothing to the free pick's path
  assign start_grant = start_valid & ~sort_commit & free_valid & ~commit_block & ~pass_yield;
  assign start_context = free_context;
  assign joint_ready = joint_request & joint_valid & ~commit_block & ~joint_yield;
  assign joint_grant = joint_ready & ~sort_commit;
  assign commit_joint = joint_grant;
  assign commit_valid = sort_commit | start_grant | joint_ready;
  assign commit_context = sort_commit ? sort_context : (joint_request ? joint_context : free_context);
  assign joint_slot = joint_context[3:0];
  assign commit_flow = sort_commit ? sort_flow : start_flow;
  assign commit_seq = sort_commit ? sort_seq : start_seq;
  assign commit_group = sort_commit ? row[14:8] : start_group;
  assign commit_kind = sort_commit ? (found ? KIND_CONT : KIND_DIRECT) : start_kind;
  assign commit_slot = start_slot;
  assign commit_candidate = start_candidate;
  assign commit_last = sort_commit ? 8'd255 : start_last;
  assign commit_known = ~sort_commit;

  rxe_dispatch_records u_records (
    .clk(clk),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .part_enable(part_enable),
    .commit_valid(commit_valid),
    .commit_context(commit_context),
    .commit_flow(commit_flow),
    .commit_seq(commit_seq),
    .commit_group(commit_group),
    .commit_kind(commit_kind),
    .commit_slot(commit_slot),
    .commit_candidate(commit_candidate),
    .commit_last(commit_last),
    .commit_known(commit_known),
    .commit_joint(commit_joint),
    .pending_valid(pending_valid),
    .pending_context(pending_context),
    .pending_flow(pending_flow),
    .length_valid(length_event),
    .length_context(length_context),
    .length_last(length_last),
    .length_stale(length_stale),
    .length_busy(length_busy),
    .retire_valid(retire_valid),
    .retire_context(d2_context),
    .credit_valid(credit_valid & ~credit_release),
    .credit_slot(credit_slot),
    .cancel_valid(cancel_valid),
    .cancel_flow(cancel_flow),
    .cancel_offset(cancel_offset),
    .cancel_in_flight(cancel_in_flight),
    .compare_load(compare_load),
    .encode_load(encode_load),
    .compare_flow(sort_flow),
    .found(found),
    .found_context(found_context),
    .found_end(found_end),
    .found_known(found_known),
    .probe_credit(probe_credit),
    .probe_next(probe_next),
    .probe_latest(probe_latest),
    .free_valid(free_valid),
    .free_context(free_context),
    .open_count(open_count),
    .joint_valid(joint_valid),
    .joint_none(joint_none),
    .joint_context(joint_context),
    .joint_parts(joint_parts),
    .match_context(match_context),
    .match_flow(match_flow),
    .match_seq(match_seq),
    .match_kind(match_kind),
    .match_slot(match_slot),
    .match_candidate(match_candidate),
    .match_cancel(match_cancel),
    .accept_valid(d0_read),
    .accept_context(d0_context),
    .accept_flow(accept_flow),
    .done_seq(done_seq),
    .done_last(done_last),
    .done_group(done_group),
    .done_kind(done_kind),
    .done_slot(done_slot),
    .done_candidate(done_candidate),
    .done_cancel(done_cancel),
    .done_lost(done_lost),
    .done_stale(done_stale),
    .done_follows(done_follows),
    .part_busy(part_busy),
    .any_busy(any_busy),
    .any_lost(any_lost)
  );

  // Done events
  // A done event is taken into a register, reads its context's current record and acts in the cycle after.
  // It writes the flow table back, asks for a walk when held chunks wait behind it, or hands a pass's end
  // state to the gap handling, and then retires the record. The record read shares its port with the sort's
  // second stage, which goes first.
  logic d1_valid;
  logic [7:0] d1_state;
  logic done_direct;
  logic done_write;
  logic done_grant;
  logic done_lost_send;
  logic done_pass;
  logic done_rescan;
  logic done_proceed;
  logic [23:0] done_end;

  // The closing of a flow waits for a done event in hand, and a done event is not taken while the closing
  // writes, so a cancel never changes the record of a done event. A done event taken while the one before
  // retires reads its record after the retirement.
  assign done_ready = ~d0_valid & ~d1_valid & ~close_writing;
  assign done_end = done_seq + {16'd0, done_last} + 24'd1;
  assign done_direct = ~done_kind[1];
  assign done_write = d1_valid & done_direct & ~done_cancel & ~done_stale;
  assign done_walk = (d1_valid & done_direct & ~done_cancel & done_has_slots & ~done_follows) | done_rescan;
  assign done_lost_send = d1_valid & done_cancel & done_lost & (done_kind != KIND_SPEC);
  assign done_pass = d1_valid & (done_kind == KIND_SPEC);
  assign done_rescan = d1_valid & (done_kind == KIND_RESCAN) & ~done_cancel;

  always_comb begin
    done_proceed = d1_valid;
    if (done_write && !done_grant) begin
      done_proceed = 1'b0;
    end
    if (done_walk && !walk_ready) begin
      done_proceed = 1'b0;
    end
    if (done_lost_send && !lost_ready) begin
      done_proceed = 1'b0;
    end
    if (done_pass && !gap_ready) begin
      done_proceed = 1'b0;
    end
  end

  // The record retires one cycle after the done event acted, which keeps the wide record update off the
  // done path. The egress takes no match event meanwhile, so no lookup sees the old record.
  assign retire_valid = d2_valid;
  assign retire_event = d2_valid;
  assign done_busy = d0_valid | d1_valid | d2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d0_valid <= 1'b0;
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
    end else begin
      if (done_valid && done_ready) begin
        d0_valid <= 1'b1;
      end else if (d0_read) begin
        d0_valid <= 1'b0;
      end
      d2_valid <= done_proceed;
      if (d0_read) begin
        d1_valid <= 1'b1;
      end else if (done_proceed) begin
        d1_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done_proceed) begin
      d2_context <= d1_context;
      d2_flow <= done_flow;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid && done_ready) begin
      d0_context <= done_context;
      d0_state <= done_state;
    end
  end

  // The flow is registered with the record, so the write-back address and the sort's conflict check start at
  // a flop
  assign d0_read = d0_valid & ~encode_load;

  always_ff @(posedge clk) begin
    if (d0_read) begin
      d1_context <= d0_context;
      d1_state <= d0_state;
      done_flow <= accept_flow;
    end
  end

  assign walk_valid = done_walk & done_proceed;
  assign walk_flow = done_flow;
  assign walk_end = done_end;
  assign walk_state = d1_state;
  assign walk_group = done_group;

  assign pass_done_valid = done_pass & done_proceed;
  assign pass_done_slot = done_slot;
  assign pass_done_candidate = done_candidate;
  assign pass_done_state = d1_state;
  assign rescan_done_valid = done_rescan & done_proceed;

  // Lost records, the done path first
  logic table_lost_valid;
  logic [10:0] table_lost_flow;
  logic [23:0] table_lost_offset;

  assign lost_valid = done_lost_send | table_lost_valid;
  assign lost_flow = done_lost_send ? done_flow : table_lost_flow;
  assign lost_offset = done_lost_send ? done_seq : table_lost_offset;


  // Flow table
  logic flush_running;
  logic table_busy;

  rxe_dispatch_table u_table (
    .clk(clk),
    .rst_n(rst_n),
    .sweep_req(sweep_req),
    .sweep_busy(sweep_busy),
    .done_req(done_write),
    .done_addr(done_flow),
    .done_wdata({done_end, done_group, d1_state}),
    .done_grant(done_grant),
    .walk_req(walk_write_req),
    .walk_addr(walk_write_flow),
    .walk_wdata(walk_write_row),
    .walk_grant(walk_write_grant),
    .lookup_req(sort_state == SORT_LOOKUP),
    .lookup_addr(sort_flow),
    .lookup_grant(lookup_grant),
    .row(row),
    .close_req(do_close),
    .close_hold(d0_valid | d1_valid | d2_valid),
    .commit_block(commit_block),
    .close_flow(sort_flow),
    .close_ack(close_ack),
    .age_req(age_req),
    .age_flow(age_flow),
    .age_ack(age_ack),
    .flush_req(flush_req),
    .flush_all(flush_all),
    .flush_flow(flush_flow),
    .closing(closing),
    .close_writing(close_writing),
    .closing_flow(closing_flow),
    .cancel_valid(cancel_valid),
    .cancel_flow(cancel_flow),
    .cancel_offset(cancel_offset),
    .cancel_in_flight(cancel_in_flight),
    .release_valid(close_valid),
    .release_flow(close_flow),
    .lost_valid(table_lost_valid),
    .lost_flow(table_lost_flow),
    .lost_offset(table_lost_offset),
    .lost_ready(lost_ready & ~done_lost_send),
    .flush_running(flush_running),
    .busy(table_busy),
    .tbl_req(tbl_req),
    .tbl_write(tbl_write),
    .tbl_sel(tbl_sel),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .tbl_row_write(tbl_row_write),
    .group_index(hold_group),
    .group_start(group_start),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_inject(bist_inject),
    .bist_fail(bist_fail)
  );

  // First beats wait at the ingress while no context is open for them
  // A chunk whose first beat waits for a context in the beat queue holds its later beats back, so a first
  // beat is taken only while the open contexts outnumber the chunks ahead of it that are still to be
  // decided. With every partition disabled no chunk is held here.
  assign undecided = {1'b0, chunk_write - sort_ptr} + {4'd0, sort_state != SORT_IDLE} + {4'd0, beat_valid & beat_first};
  assign spare = {1'b0, open_count} - {3'd0, undecided};
  assign first_hold = (part_enable != '0) & (spare[7] | spare == 8'd0);
  assign few_open = (part_enable != '0) & (spare[7] | spare <= 8'd1);

  // Passes yield to chunks
  // A pass or rescan takes a context only while more are open than the undecided chunks and a first beat
  // waiting at the port need, so a chunk never loses the context that frees for it. The decision is
  // registered to keep the count off the grant path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_yield <= 1'b1;
    end else begin
      pass_yield <= spare[7] | spare == 8'd0 | (first_waiting & spare == 8'd1);
    end
  end

  // A joint start takes a context in every enabled partition, so it waits until that many are spare
  logic [2:0] enabled_count;

  always_comb begin
    enabled_count = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      enabled_count = enabled_count + {2'd0, part_enable[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      joint_yield <= 1'b1;
    end else begin
      joint_yield <= spare[7] | (spare < {5'd0, enabled_count} + {7'd0, first_waiting});
    end
  end

  // Status
  assign flush_busy = flush_running | closing | any_lost | flush_draining;
  assign idle = ~any_busy & ~any_lost & ~any_unreleased & (park_count == 3'd0) & (beat_count == 6'd0) & ~beat_valid & (sort_state == SORT_IDLE) & (decision_count == 3'd0) & ~d0_valid & ~d1_valid & ~d2_valid & ~core_dn_valid & ~table_busy;

  // A partition whose enable is cleared stays awake until its chunks and credits are back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_wake <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        core_wake[p] <= part_busy[p] | (core_dn_valid && core_dn_parts[p]) | (part_enable[p] & ((beat_count != 6'd0) | beat_valid | replay_valid));
      end
    end
  end

endmodule

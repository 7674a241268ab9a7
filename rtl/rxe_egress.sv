// Egress: event queues of the partitions, event decode and the match record arbiter.
// Each partition's events wait in a four-entry queue. READ events pass beside it, so a table read never waits
// behind stalled match records. Credits are taken at once, table reads and status go
// to the registers, and one match event a cycle is decoded with its context's current record into a record
// for the output, a record of a speculative pass for the gap handling, or nothing when the chunk was
// cancelled. A done event is passed on only once no match event of its own partition is left in the decode
// stages, so nothing that the done event sets off overtakes those records. Committed records go out first,
// then lost records, then partition matches.
module rxe_egress
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // events from the input registers
  input  logic [PARTITIONS-1:0] event_valid,
  input  logic [PARTITIONS-1:0][31:0] event_data,
  output logic [PARTITIONS-1:0][2:0] queue_used,

  // to the dispatcher
  output logic done_valid,
  output logic [5:0] done_context,
  output logic [7:0] done_state,
  input  logic done_ready,
  input  logic done_busy,
  output logic [PARTITIONS-1:0] credit_valid,
  output logic [PARTITIONS-1:0][SLOT_BITS-1:0] credit_slot,
  output logic [PARTITIONS-1:0] credit_release,
  output logic [5:0] match_context,
  input  logic [10:0] match_flow,
  input  logic [23:0] match_seq,
  input  logic [1:0] match_kind,
  input  logic [3:0] match_slot,
  input  logic [1:0] match_candidate,
  input  logic match_cancel,
  input  logic lost_valid,
  input  logic [10:0] lost_flow,
  input  logic [23:0] lost_offset,
  output logic lost_ready,

  // to and from the gap handling
  output logic spec_valid,
  output logic [3:0] spec_slot,
  output logic [1:0] spec_candidate,
  output logic [47:0] spec_record,
  input  logic spec_ready,
  input  logic commit_valid,
  input  logic [47:0] commit_record,
  output logic commit_ready,

  // match output
  output logic record_valid,
  input  logic record_ready,
  output logic [47:0] record_data,

  // registers
  output logic mgmt_up_valid,
  output logic [1:0] mgmt_up_part,
  output logic [29:0] mgmt_up_data,
  output logic ev_match,
  output logic lost_pending,
  output logic busy
);

  localparam logic [1:0] KIND_SPEC = 2'd2;

  // Event queues
  logic [PARTITIONS-1:0][3:0][31:0] queue;
  logic [PARTITIONS-1:0][2:0] queue_write;
  logic [PARTITIONS-1:0][2:0] queue_read;
  logic [PARTITIONS-1:0] queue_pop;
  logic [PARTITIONS-1:0] head_valid;
  logic [PARTITIONS-1:0][31:0] head;
  logic [PARTITIONS-1:0] event_read;
  logic [PARTITIONS-1:0] event_queued;

  // A partition sends READ events whatever up_ready is, so they never take a queue entry
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      event_read[p] = event_valid[p] & (event_data[p][31:30] == EV_READ);
      event_queued[p] = event_valid[p] & ~event_read[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (event_queued[p]) begin
          queue_write[p] <= queue_write[p] + 3'd1;
        end
        if (queue_pop[p]) begin
          queue_read[p] <= queue_read[p] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (event_queued[p]) begin
        queue[p][queue_write[p][1:0]] <= event_data[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      head_valid[p] = queue_write[p] != queue_read[p];
      head[p] = queue[p][queue_read[p][1:0]];
      queue_used[p] = queue_write[p] + {2'd0, event_queued[p]} - queue_read[p] - {2'd0, queue_pop[p]};
    end
  end

  // Event kinds at the heads
  logic [PARTITIONS-1:0] head_match;
  logic [PARTITIONS-1:0] head_done;
  logic [PARTITIONS-1:0] head_credit;
  logic [PARTITIONS-1:0] head_mgmt;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      head_match[p] = head_valid[p] & (head[p][31:30] == EV_MATCH);
      head_done[p] = head_valid[p] & (head[p][31:30] == EV_DONE);
      head_credit[p] = head_valid[p] & (head[p][31:30] == EV_CREDIT) & ~head[p][29];
      head_mgmt[p] = head_valid[p] & (head[p][31:30] == EV_CREDIT) & head[p][29];
      credit_valid[p] = head_credit[p];
      credit_slot[p] = head[p][28:25];
      credit_release[p] = head[p][0];
    end
  end

  // Round-robin picks
  logic [1:0] match_turn;
  logic [1:0] done_turn;
  logic [1:0] mgmt_turn;
  logic match_pick_valid;
  logic [1:0] match_pick;
  logic done_pick_valid;
  logic [1:0] done_pick;
  logic mgmt_pick_valid;
  logic [1:0] mgmt_pick;

  // Done and match events that may be picked
  logic [PARTITIONS-1:0] done_open;
  logic [PARTITIONS-1:0] match_open;
  logic a_valid;
  logic [1:0] a_part;
  logic b_valid;
  logic [1:0] b_part;
  logic [1:0] done_part;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      done_open[p] = head_done[p] & ~(a_valid & a_part == p[1:0]) & ~(b_valid & b_part == p[1:0]);
      match_open[p] = head_match[p] & ~(done_busy & done_part == p[1:0]);
    end
  end

  always_comb begin
    match_pick_valid = 1'b0;
    match_pick = '0;
    done_pick_valid = 1'b0;
    done_pick = '0;
    mgmt_pick_valid = 1'b0;
    mgmt_pick = '0;
    for (int k = PARTITIONS - 1; k >= 0; k--) begin
      if (match_open[match_turn + k[1:0]]) begin
        match_pick_valid = 1'b1;
        match_pick = match_turn + k[1:0];
      end
      if (done_open[done_turn + k[1:0]]) begin
        done_pick_valid = 1'b1;
        done_pick = done_turn + k[1:0];
      end
      if (head_mgmt[mgmt_turn + k[1:0]]) begin
        mgmt_pick_valid = 1'b1;
        mgmt_pick = mgmt_turn + k[1:0];
      end
    end
  end

  // Match decode, stage A holds the event
  logic [3:0] a_slot;
  logic [12:0] a_rule;
  logic [7:0] a_index;
  logic a_load;
  logic a_move;

  // Stage B holds the record
  logic b_spec;
  logic [3:0] b_slot;
  logic [1:0] b_candidate;
  logic [47:0] b_record;
  logic b_free;
  logic b_out;

  // A match behind a done event of its partition may belong to the next record of the same context, so it
  // waits until the dispatcher has retired the record. The dispatcher takes a done event at the latest in the
  // cycle in which the one before retires, so only the partition of the latest done event has to wait.
  assign a_load = match_pick_valid & (~a_valid | a_move);
  assign a_move = a_valid & b_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      match_turn <= '0;
    end else begin
      if (a_load) begin
        a_valid <= 1'b1;
        match_turn <= match_pick + 2'd1;
      end else if (a_move) begin
        a_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_load) begin
      a_part <= match_pick;
      a_slot <= head[match_pick][29:26];
      a_rule <= head[match_pick][25:13];
      a_index <= head[match_pick][7:0];
    end
  end

  assign match_context = {a_part, a_slot};

  // A match of a cancelled chunk is dropped here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (a_move) begin
      b_valid <= ~match_cancel | (match_kind == KIND_SPEC);
    end else if (b_out) begin
      b_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (a_move) begin
      b_part <= a_part;
      b_spec <= match_kind == KIND_SPEC;
      b_slot <= match_slot;
      b_candidate <= match_candidate;
      b_record <= {match_flow, a_rule, match_seq + {16'd0, a_index}};
    end
  end

  // Lost records
  logic [1:0] lost_count;
  logic lost_write;
  logic lost_read;
  logic [1:0][34:0] lost_queue;
  logic lost_take;

  assign lost_ready = lost_count != 2'd2;
  assign lost_pending = lost_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_count <= '0;
      lost_write <= 1'b0;
      lost_read <= 1'b0;
    end else begin
      if (lost_valid && lost_ready) begin
        lost_write <= ~lost_write;
      end
      if (lost_take) begin
        lost_read <= ~lost_read;
      end
      lost_count <= lost_count + {1'b0, lost_valid & lost_ready} - {1'b0, lost_take};
    end
  end

  always_ff @(posedge clk) begin
    if (lost_valid && lost_ready) begin
      lost_queue[lost_write] <= {lost_flow, lost_offset};
    end
  end

  // Output arbiter
  logic b_take;

  assign commit_ready = record_ready;
  assign lost_take = record_ready & ~commit_valid & (lost_count != 2'd0);
  assign b_take = record_ready & ~commit_valid & (lost_count == 2'd0) & b_valid & ~b_spec;
  assign spec_valid = b_valid & b_spec;
  assign spec_slot = b_slot;
  assign spec_candidate = b_candidate;
  assign spec_record = b_record;
  assign b_out = b_take | (spec_valid & spec_ready);
  assign b_free = ~b_valid | b_out;

  assign record_valid = commit_valid | (lost_count != 2'd0) | (b_valid & ~b_spec);

  always_comb begin
    if (commit_valid) begin
      record_data = commit_record;
    end else if (lost_count != 2'd0) begin
      record_data = {lost_queue[lost_read][34:24], RULE_LOST, lost_queue[lost_read][23:0]};
    end else begin
      record_data = b_record;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_match <= 1'b0;
    end else begin
      ev_match <= (commit_valid & record_ready) | b_take;
    end
  end

  // Done events
  logic done_take;

  assign done_valid = done_pick_valid;
  assign done_take = done_valid & done_ready;
  assign done_context = {done_pick, head[done_pick][29:26]};
  assign done_state = head[done_pick][7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_turn <= '0;
    end else if (done_take) begin
      done_turn <= done_pick + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (done_take) begin
      done_part <= done_pick;
    end
  end

  // Table reads and status
  // Only one partition answers a read at a time, and a status event waits a cycle behind it.
  logic mgmt_take;
  logic read_valid;
  logic [1:0] read_part;

  always_comb begin
    read_valid = 1'b0;
    read_part = '0;
    for (int p = PARTITIONS - 1; p >= 0; p--) begin
      if (event_read[p]) begin
        read_valid = 1'b1;
        read_part = p[1:0];
      end
    end
  end

  assign mgmt_take = mgmt_pick_valid & ~read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mgmt_up_valid <= 1'b0;
      mgmt_turn <= '0;
    end else begin
      mgmt_up_valid <= mgmt_take | read_valid;
      if (mgmt_take) begin
        mgmt_turn <= mgmt_pick + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      mgmt_up_part <= read_part;
      mgmt_up_data <= event_data[read_part][29:0];
    end else if (mgmt_take) begin
      mgmt_up_part <= mgmt_pick;
      mgmt_up_data <= head[mgmt_pick][29:0];
    end
  end

  // Pops
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      queue_pop[p] = head_credit[p];
      if (a_load && match_pick == p[1:0]) begin
        queue_pop[p] = 1'b1;
      end
      if (done_take && done_pick == p[1:0]) begin
        queue_pop[p] = 1'b1;
      end
      if (mgmt_take && mgmt_pick == p[1:0]) begin
        queue_pop[p] = 1'b1;
      end
    end
  end

  assign busy = |head_valid | |event_valid | a_valid | b_valid | (lost_count != 2'd0) | mgmt_up_valid;

endmodule

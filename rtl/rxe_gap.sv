// Gap handling: held slots, speculative passes, the merge walk and the records of the passes.
// A chunk behind a gap gets one of 16 slots, whose 16 rows of the held-chunk buffer take its data (rows 0-7)
// and the records of its four speculative passes (rows 8-11, one row a pass). With speculation on, a complete
// slot is replayed four times, from the group's start state and the three after it; each pass ends with its
// end state in a gap-table row of its own. A chunk longer than 8 bytes goes down once for the passes of all
// enabled partitions where a slot number is open in each of them, and its other passes go one at a time. A walk for a flow steps through its slots in sequence order: it
// releases slots wholly before the expected sequence, commits the slot whose pass started in the resolved
// state R and takes that pass's end state, one slot per cycle, and otherwise rescans the slot from R. The
// records of committed passes drain from a queue behind the walk. A rescan suspends the flow's walk and frees
// the engine; the rescan's done event queues the next step. The walk ends at the next gap and writes R and
// the expected sequence to the flow table.
module rxe_gap
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_spec_en,
  input  logic [15:0] cfg_age_limit,
  input  logic flush_chains,

  input  logic hold_valid_in,
  input  logic [3:0] hold_slot_in,
  input  logic [10:0] hold_flow_in,
  input  logic [23:0] hold_seq_in,
  input  logic [7:0] hold_start_in,
  output logic slot_free_valid,
  output logic [3:0] slot_free,
  input  logic held_valid_in,
  input  logic [3:0] held_slot_in,
  input  logic [4:0] held_beat_in,
  input  logic [63:0] held_data_in,
  input  logic held_final_in,
  input  logic [7:0] held_last_in,
  input  logic hold_sized_in,
  input  logic size_valid_in,
  input  logic [7:0] size_last_in,
  input  logic [10:0] sort_flow,
  input  logic [23:0] sort_seq,
  output logic sort_walk_busy,
  output logic sort_link,
  output logic [23:0] sort_base,
  input  logic [10:0] done_flow,
  output logic done_has_slots,
  input  logic walk_valid,
  input  logic [10:0] walk_flow,
  input  logic [23:0] walk_end,
  input  logic [7:0] walk_state,
  input  logic [6:0] walk_group,
  output logic walk_ready,
  input  logic pass_done_valid,
  input  logic [3:0] pass_done_slot,
  input  logic [1:0] pass_done_candidate,
  input  logic [7:0] pass_done_state,
  input  logic rescan_done_valid,
  output logic gap_ready,
  output logic start_valid,
  output logic [1:0] start_kind,
  output logic [10:0] start_flow,
  output logic [23:0] start_seq,
  output logic [6:0] start_group,
  output logic [3:0] start_slot,
  output logic [1:0] start_candidate,
  output logic [7:0] start_last,
  input  logic start_grant,
  input  logic [5:0] start_context,
  output logic joint_request,
  input  logic joint_grant,
  input  logic joint_none,
  input  logic [3:0] joint_slot,
  input  logic [PARTITIONS-1:0] joint_parts,
  output logic replay_valid,
  output logic [2:0] replay_op,
  output logic [PARTITIONS-1:0] replay_parts,
  output logic [3:0] replay_dn_slot,
  output logic replay_mark,
  output logic [24:0] replay_aux,
  output logic [63:0] replay_data,
  input  logic replay_ready,
  output logic walk_write_req,
  output logic [10:0] walk_write_flow,
  output logic [38:0] walk_write_row,
  input  logic walk_write_grant,
  output logic age_req,
  output logic [10:0] age_flow,
  input  logic age_ack,
  input  logic close_valid,
  input  logic [10:0] close_flow,
  input  logic spec_valid,
  input  logic [3:0] spec_slot,
  input  logic [1:0] spec_candidate,
  input  logic [47:0] spec_record,
  output logic spec_ready,
  output logic commit_valid,
  output logic [47:0] commit_record,
  input  logic commit_ready,
  output logic ev_stale,
  output logic ev_aged,
  output logic ev_spec_hit,
  output logic ev_rescan,
  output logic busy,

  input  logic bist_active,
  input  logic bist_read,
  input  logic bist_write,
  input  logic [7:0] bist_addr,
  input  logic bist_value,
  input  logic [1:0] bist_inject,
  output logic [1:0] bist_fail
);

  localparam int S = 16;
  localparam logic [1:0] KIND_SPEC = 2'd2;
  localparam logic [1:0] KIND_RESCAN = 2'd3;
  localparam logic [1:0] FILL_EMPTY = 2'd0;
  localparam logic [1:0] FILL_SOME = 2'd1;
  localparam logic [1:0] FILL_FULL = 2'd2;
  localparam logic [1:0] FILL_OVERFLOW = 2'd3;

  // Slots
  logic [S-1:0] slot_valid;
  logic [S-1:0][10:0] slot_flow;
  logic [S-1:0][23:0] slot_seq;
  logic [S-1:0][7:0] slot_last;
  logic [S-1:0][3:0] slot_bottom;
  logic [S-1:0] slot_complete;
  logic [S-1:0][7:0] slot_start;
  logic [S-1:0][15:0] slot_age;
  logic [S-1:0] slot_expired;
  logic [S-1:0][3:0] slot_started;
  logic [S-1:0][3:0] slot_done;
  logic [S-1:0][3:0][1:0] slot_fill;
  logic [S-1:0] slot_claimed;
  logic [S-1:0] slot_rescan;
  logic [S-1:0] slot_release;
  logic [S-1:0] passes_idle;
  logic [S-1:0] slot_free_now;

  // Held-chunk buffer port
  logic buffer_ce;
  logic buffer_we;
  logic [7:0] buffer_addr;
  logic [255:0] buffer_wdata;
  logic [255:0] buffer_rdata;

  // Gap table port
  logic table_ce;
  logic table_we;
  logic [7:0] table_addr;
  logic [127:0] table_wdata;
  logic [127:0] table_rdata;

  // Replay engine
  logic job_valid;
  logic [1:0] job_kind;
  logic [3:0] job_slot;
  logic [1:0] job_candidate;
  logic job_joint;
  logic started_valid;
  logic [3:0] started_candidates;
  logic [7:0] job_start;
  logic [7:0] job_skip;
  logic job_ready;
  logic replay_read_req;
  logic [7:0] replay_read_row;
  logic replay_read_grant;
  logic replay_read_valid;
  logic replay_busy;
  logic [3:0] replay_slot;

  // Walk
  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_QUEUE_READ,
    WALK_QUEUE_DATA,
    WALK_FIND,
    WALK_CHOOSE,
    WALK_RESCAN,
    WALK_FINISH
  } walk_state_t;

  walk_state_t walk;
  logic [10:0] walk_f;
  logic [7:0] walk_r;
  logic [23:0] walk_e;
  logic [6:0] walk_g;
  logic [3:0] walk_slot;
  logic [7:0] walk_skip;
  logic walk_dirty;
  logic walk_abort;
  logic [S-1:0] class_wait;
  logic [S-1:0] class_stale;
  logic [S-1:0] class_at;
  logic [S-1:0] class_cover;
  logic walk_table_req;
  logic walk_table_grant;

  // Walk requests
  logic [S-1:0] slot_queued;
  logic [3:0] walk_anchor;
  logic queue_pop;
  logic [3:0] pop_slot;
  logic [3:0] pop_turn;
  logic pop_pushed;
  logic [3:0] walk_entry;
  logic push_valid;
  logic [3:0] push_entry;
  logic [38:0] push_request;

  // Committed records
  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_DATA,
    DRAIN_SEND
  } drain_state_t;

  drain_state_t drain_state;
  logic [S-1:0][5:0] commit_fifo;
  logic [4:0] commit_head;
  logic [4:0] commit_tail;
  logic commit_push;
  logic commits_idle;
  logic [S-1:0] slot_committing;
  logic [3:0] drain_slot;
  logic [1:0] drain_candidate;
  logic [23:0] drain_base;
  logic drain_read_req;
  logic drain_read_grant;

  // Records of the passes
  typedef enum logic [1:0] {
    RECORD_IDLE,
    RECORD_READ,
    RECORD_WAIT,
    RECORD_WRITE
  } record_state_t;

  record_state_t record_state;
  logic [3:0] record_slot;
  logic [1:0] record_candidate;
  logic [20:0] record_value;
  logic [9:0][20:0] row_records;
  logic [3:0] row_count;
  logic record_read_grant;
  logic record_write_grant;
  logic record_read_valid;

  // Pass done, written into the gap table
  typedef enum logic {
    PASS_IDLE,
    PASS_WRITE
  } pass_state_t;

  pass_state_t pass_state;
  logic [3:0] pass_slot;
  logic [1:0] pass_candidate;
  logic [7:0] pass_end;
  logic pass_write_grant;


  // Held chunks from the dispatcher
  // Taken into registers first, which keeps the dispatch head's paths out of the walk. A hold decided in the
  // cycle before counts for a done event's walk check below.
  logic hold_valid;
  logic [3:0] hold_slot;
  logic [10:0] hold_flow;
  logic [23:0] hold_seq;
  logic [7:0] hold_start;
  logic hold_sized;
  logic [3:0] hold_bottom;
  logic size_valid;
  logic [7:0] size_last;
  logic [3:0] link_bottom;
  logic [3:0] base_slot;
  logic held_valid;
  logic [3:0] held_slot;
  logic [4:0] held_beat;
  logic [63:0] held_data;
  logic held_final;
  logic [7:0] held_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      held_valid <= 1'b0;
      size_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_in;
      held_valid <= held_valid_in;
      size_valid <= size_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_valid_in) begin
      hold_slot <= hold_slot_in;
      hold_flow <= hold_flow_in;
      hold_seq <= hold_seq_in;
      hold_start <= hold_start_in;
      hold_sized <= hold_sized_in;
      hold_bottom <= sort_link ? base_slot : hold_slot_in;
    end
    size_last <= size_last_in;
    if (held_valid_in) begin
      held_slot <= held_slot_in;
      held_beat <= held_beat_in;
      held_data <= held_data_in;
      held_final <= held_final_in;
      held_last <= held_last_in;
    end
  end

  // Held beats
  // Three beats of a row wait here and the row is written with its fourth or final beat. These writes win the
  // buffer port, so the ingress never waits for gap handling.
  logic [2:0][63:0] stage;
  logic held_row_write;
  logic [255:0] held_row;

  assign held_row_write = held_valid & (held_beat[1:0] == 2'd3 | held_final);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (j < 3 && j < held_beat[1:0]) begin
        held_row[64 * j +: 64] = stage[j];
      end else begin
        held_row[64 * j +: 64] = held_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid && !held_row_write) begin
      stage[held_beat[1:0]] <= held_data;
    end
  end

  // Slot allocation
  always_comb begin
    for (int s = 0; s < S; s++) begin
      slot_free_now[s] = ~slot_valid[s] & ~(hold_valid && hold_slot == s[3:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free_valid <= 1'b0;
      slot_free <= '0;
    end else begin
      slot_free_valid <= |slot_free_now;
      slot_free <= '0;
      for (int s = S - 1; s >= 0; s--) begin
        if (slot_free_now[s]) begin
          slot_free <= s[3:0];
        end
      end
    end
  end

  // A slot is freed once its passes have ended and no replay reads its rows
  always_comb begin
    for (int s = 0; s < S; s++) begin
      passes_idle[s] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (slot_started[s][k] && !slot_done[s][k]) begin
          passes_idle[s] = 1'b0;
        end
      end
    end
  end

  // Age
  logic [7:0] age_prescale;
  logic [3:0] age_turn;
  logic age_step;
  logic [15:0] turn_age;
  logic [15:0] turn_age_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_prescale <= '0;
    end else begin
      age_prescale <= age_prescale + 8'd1;
    end
  end

  // Slot k advances in the cycle when the prescaler reads F in its upper half and k in its lower half, once
  // every 256 cycles, and is compared with the limit every 16 cycles. One adder and one compare serve all
  // slots this way, and a new limit takes effect within 16 cycles.
  assign age_turn = age_prescale[3:0];
  assign age_step = age_prescale[7:4] == 4'hF;
  assign turn_age = slot_age[age_turn];
  assign turn_age_next = age_step && turn_age != 16'hFFFF ? turn_age + 16'd1 : turn_age;

  logic [S-1:0] age_due;
  logic age_wait;
  logic [10:0] aging_flow;

  always_comb begin
    age_req = 1'b0;
    age_flow = '0;
    for (int s = 0; s < S; s++) begin
      age_due[s] = slot_valid[s] & ~slot_release[s] & (flush_chains | (cfg_age_limit != 16'd0 && slot_expired[s]));
    end
    for (int s = S - 1; s >= 0; s--) begin
      if (age_due[s] && !age_wait) begin
        age_req = 1'b1;
        age_flow = slot_flow[s];
      end
    end
  end

  // Once a closure is taken, no request goes out until that flow's slots are released, which keeps the other
  // slots of the flow from asking again. The dispatcher closes one flow at a time, so nothing waits longer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_wait <= 1'b0;
    end else if (age_ack) begin
      age_wait <= 1'b1;
    end else if (close_valid && close_flow == aging_flow) begin
      age_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (age_ack) begin
      aging_flow <= age_flow;
    end
  end

  // Slot state
  logic [S-1:0] closing_hit;

  always_comb begin
    for (int s = 0; s < S; s++) begin
      closing_hit[s] = close_valid & slot_valid[s] & (slot_flow[s] == close_flow);
    end
  end

  logic launch_take;
  logic [3:0] launch_slot;
  logic walk_release;
  logic walk_drop;
  logic walk_claim;
  logic [3:0] chosen_slot;
  logic stale_valid;
  logic [3:0] stale_slot;
  logic at_valid;
  logic [3:0] at_slot;
  logic cover_valid;
  logic [3:0] cover_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int s = 0; s < S; s++) begin
        if (hold_valid && hold_slot == s[3:0]) begin
          slot_valid[s] <= 1'b1;
        end else if (slot_release[s] && passes_idle[s] && !(replay_busy && replay_slot == s[3:0]) && !slot_queued[s] && !slot_committing[s]) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < S; s++) begin
      if (hold_valid && hold_slot == s[3:0]) begin
        slot_flow[s] <= hold_flow;
        slot_seq[s] <= hold_seq;
        slot_start[s] <= hold_start;
        slot_last[s] <= size_last;
        slot_bottom[s] <= hold_bottom;
        slot_complete[s] <= 1'b0;
        slot_age[s] <= '0;
        slot_expired[s] <= 1'b0;
        slot_started[s] <= '0;
        slot_done[s] <= '0;
        slot_fill[s] <= '0;
        slot_claimed[s] <= 1'b0;
        slot_rescan[s] <= 1'b0;
        slot_release[s] <= close_valid && close_flow == hold_flow;
      end else begin
        if (size_valid && hold_slot == s[3:0]) begin
          slot_last[s] <= size_last;
        end
        if (merge_valid && merge_bottoms[slot_bottom[s]]) begin
          slot_bottom[s] <= hold_bottom;
        end
        if (held_valid && held_final && held_slot == s[3:0]) begin
          slot_complete[s] <= 1'b1;
        end
        if (age_turn == s[3:0]) begin
          slot_age[s] <= turn_age_next;
          // A limit of 0 turns aging off, so a slot held meanwhile is compared only with the next limit.
          slot_expired[s] <= cfg_age_limit != 16'd0 && turn_age_next >= cfg_age_limit;
        end
        if (launch_take && !job_joint && launch_slot == s[3:0]) begin
          slot_started[s][job_candidate] <= 1'b1;
        end
        if (started_valid && replay_slot == s[3:0]) begin
          slot_started[s] <= slot_started[s] | started_candidates;
        end
        for (int k = 0; k < 4; k++) begin
          if (pass_write_grant && pass_slot == s[3:0] && pass_candidate == k[1:0]) begin
            slot_done[s][k] <= 1'b1;
          end
          if (record_write_grant && record_slot == s[3:0] && record_candidate == k[1:0]) begin
            slot_fill[s][k] <= row_count == 4'd10 ? FILL_FULL : FILL_SOME;
          end
          if (record_state == RECORD_IDLE && spec_valid && spec_full && spec_slot == s[3:0] && spec_candidate == k[1:0]) begin
            slot_fill[s][k] <= FILL_OVERFLOW;
          end
        end
        if (walk_claim && chosen_slot == s[3:0]) begin
          slot_claimed[s] <= 1'b1;
        end
        if (rescan_job && job_ready && walk_slot == s[3:0]) begin
          slot_rescan[s] <= 1'b1;
        end
        if ((rescan_done_valid && pass_done_slot == s[3:0]) || closing_hit[s]) begin
          slot_rescan[s] <= 1'b0;
        end
        if ((walk_release && chosen_slot == s[3:0]) || (walk_drop && stale_slot == s[3:0]) || (rescan_done_valid && pass_done_slot == s[3:0]) || closing_hit[s]) begin
          slot_release[s] <= 1'b1;
        end
      end
    end
  end

  logic [S-1:0] done_hit;

  always_comb begin
    for (int s = 0; s < S; s++) begin
      done_hit[s] = slot_valid[s] & ~slot_release[s] & (slot_flow[s] == done_flow);
    end
  end

  assign done_has_slots = |done_hit | (hold_valid & (hold_flow == done_flow));

  // Speculation
  // The walk's rescans go first. A complete slot that no walk has taken gets its passes one after the other.
  logic launch_valid;
  logic launch_valid_pick;
  logic [S-1:0] launch_ready;

  logic launch_pick_valid;
  logic [3:0] launch_pick;

  always_comb begin
    launch_pick_valid = 1'b0;
    launch_pick = '0;
    for (int s = 0; s < S; s++) begin
      launch_ready[s] = cfg_spec_en & slot_valid[s] & slot_complete[s] & ~slot_claimed[s] & ~slot_release[s] & ~age_wait & (slot_started[s] != 4'hF);
    end
    for (int s = S - 1; s >= 0; s--) begin
      if (launch_ready[s]) begin
        launch_pick_valid = 1'b1;
        launch_pick = s[3:0];
      end
    end
  end

  // The slot to speculate on is picked a cycle ahead and checked again when it is used
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid_pick <= 1'b0;
      launch_slot <= '0;
    end else begin
      launch_valid_pick <= launch_pick_valid;
      launch_slot <= launch_pick;
    end
  end

  assign launch_valid = launch_valid_pick & launch_ready[launch_slot];

  logic rescan_job;
  logic rescan_closed;
  logic rescan_withdraw;

  // A rescan starts only once the records committed before it have gone out
  assign rescan_job = walk == WALK_RESCAN && commits_idle;

  // A close cancels only the records written by the cycle after its write, so a rescan of the closing flow is
  // not handed over in the write cycle, and one that still waits for a context then is withdrawn. The write
  // blocks every start in that cycle.
  assign rescan_closed = rescan_job & walk_abort;
  assign rescan_withdraw = close_valid & (close_flow == start_flow) & (start_kind == KIND_RESCAN);

  assign job_valid = rescan_job | launch_valid;
  assign launch_take = ~rescan_job & launch_valid & job_ready;
  assign job_kind = rescan_job ? KIND_RESCAN : KIND_SPEC;
  assign job_slot = rescan_job ? walk_slot : launch_slot;
  assign job_start = rescan_job ? walk_r : slot_start[launch_slot] + {6'd0, job_candidate};

  // Passes start with the lowest candidate not yet started. A job for a chunk of more than 8 bytes with no
  // pass started asks for a joint start, and marks its candidates started once the replay is granted.
  always_comb begin
    job_candidate = '0;
    if (!rescan_job) begin
      for (int k = 3; k >= 0; k--) begin
        if (!slot_started[launch_slot][k]) begin
          job_candidate = k[1:0];
        end
      end
    end
  end

  assign job_joint = ~rescan_job & (slot_started[launch_slot] == 4'd0) & (slot_last[launch_slot][7:3] != 5'd0);
  assign job_skip = rescan_job ? walk_skip : 8'd0;

  rxe_gap_replay u_replay (
    .clk(clk),
    .rst_n(rst_n),
    .job_valid(job_valid),
    .job_kind(job_kind),
    .job_flow(slot_flow[job_slot]),
    .job_seq(slot_seq[job_slot]),
    .job_group(walk_g),
    .job_slot(job_slot),
    .job_candidate(job_candidate),
    .job_last(slot_last[job_slot]),
    .job_start(job_start),
    .job_skip(job_skip),
    .job_joint(job_joint),
    .job_closed(rescan_closed),
    .job_ready(job_ready),
    .job_withdraw(rescan_withdraw),
    .start_valid(start_valid),
    .start_kind(start_kind),
    .start_flow(start_flow),
    .start_seq(start_seq),
    .start_group(start_group),
    .start_slot(start_slot),
    .start_candidate(start_candidate),
    .start_last(start_last),
    .start_grant(start_grant),
    .start_context(start_context),
    .joint_request(joint_request),
    .joint_grant(joint_grant),
    .joint_none(joint_none),
    .joint_slot(joint_slot),
    .joint_parts(joint_parts),
    .started_valid(started_valid),
    .started_candidates(started_candidates),
    .read_req(replay_read_req),
    .read_row(replay_read_row),
    .read_grant(replay_read_grant),
    .read_valid(replay_read_valid),
    .read_data(buffer_rdata),
    .replay_valid(replay_valid),
    .replay_op(replay_op),
    .replay_parts(replay_parts),
    .replay_dn_slot(replay_dn_slot),
    .replay_mark(replay_mark),
    .replay_aux(replay_aux),
    .replay_data(replay_data),
    .replay_ready(replay_ready),
    .busy(replay_busy),
    .busy_slot(replay_slot)
  );

  // Held-chunk buffer port
  // Held beats first, then the write of a record, replay reads, the commit reads and record reads. Committed
  // records and the record writes share one row register, so each waits while the other holds it.
  logic record_read_req;
  logic record_write_req;
  logic drain_holds_row;
  logic drain_read_valid;

  assign drain_holds_row = drain_state != DRAIN_IDLE;
  assign record_read_req = record_state == RECORD_READ && !drain_holds_row;
  assign record_write_req = record_state == RECORD_WRITE;

  always_comb begin
    record_read_grant = 1'b0;
    record_write_grant = 1'b0;
    replay_read_grant = 1'b0;
    drain_read_grant = 1'b0;
    buffer_ce = 1'b0;
    buffer_we = 1'b0;
    buffer_addr = {held_slot, 1'b0, held_beat[4:2]};
    buffer_wdata = held_row;
    if (held_row_write) begin
      buffer_ce = 1'b1;
      buffer_we = 1'b1;
    end else if (record_write_req) begin
      record_write_grant = 1'b1;
      buffer_ce = 1'b1;
      buffer_we = 1'b1;
      buffer_addr = {record_slot, 2'b10, record_candidate};
      buffer_wdata = {42'd0, row_count, row_records};
    end else if (replay_read_req) begin
      replay_read_grant = 1'b1;
      buffer_ce = 1'b1;
      buffer_addr = replay_read_row;
    end else if (drain_read_req) begin
      drain_read_grant = 1'b1;
      buffer_ce = 1'b1;
      buffer_addr = {drain_slot, 2'b10, drain_candidate};
    end else if (record_read_req) begin
      record_read_grant = 1'b1;
      buffer_ce = 1'b1;
      buffer_addr = {record_slot, 2'b10, record_candidate};
    end
  end

  rxe_sram_256x256 u_held_buffer (
    .clk(clk),
    .ce(buffer_ce),
    .we(buffer_we),
    .addr(buffer_addr),
    .wdata(buffer_wdata),
    .rdata(buffer_rdata),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_inject(bist_inject[0]),
    .bist_fail(bist_fail[0])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_read_valid <= 1'b0;
      drain_read_valid <= 1'b0;
      record_read_valid <= 1'b0;
    end else begin
      replay_read_valid <= replay_read_grant;
      drain_read_valid <= drain_read_grant;
      record_read_valid <= record_read_grant;
    end
  end

  // Records of the passes
  // A record goes into its pass's row by read-modify-write, as rule and byte index, with the count of the row
  // beside them. Two bits a pass tell an empty row, a row with records, a full row and an overflowed pass. A
  // record beyond ten only marks the pass overflowed, at once, and the walk then rescans the chunk instead of
  // committing it.
  logic spec_full;

  assign spec_ready = record_state == RECORD_IDLE;
  assign spec_full = slot_fill[spec_slot][spec_candidate][1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_state <= RECORD_IDLE;
    end else begin
      case (record_state)
        RECORD_IDLE: begin
          if (spec_valid && !spec_full) begin
            record_state <= RECORD_READ;
          end
        end
        RECORD_READ: begin
          if (record_read_grant) begin
            record_state <= RECORD_WAIT;
          end
        end
        RECORD_WAIT: begin
          record_state <= RECORD_WRITE;
        end
        RECORD_WRITE: begin
          if (record_write_grant) begin
            record_state <= RECORD_IDLE;
          end
        end
        default: begin
          record_state <= RECORD_IDLE;
        end
      endcase
    end
  end

  logic [3:0] stored_count;

  assign stored_count = slot_fill[record_slot][record_candidate] == FILL_EMPTY ? 4'd0 : buffer_rdata[213:210];

  always_ff @(posedge clk) begin
    if (record_state == RECORD_IDLE && spec_valid) begin
      record_slot <= spec_slot;
      record_candidate <= spec_candidate;
      record_value <= {spec_record[36:24], spec_record[7:0] - slot_seq[spec_slot][7:0]};
    end
    if (record_read_valid) begin
      for (int k = 0; k < 10; k++) begin
        row_records[k] <= stored_count == k[3:0] ? record_value : buffer_rdata[21 * k +: 21];
      end
      row_count <= stored_count + 4'd1;
    end else if (drain_read_valid) begin
      row_records <= buffer_rdata[209:0];
      row_count <= buffer_rdata[213:210];
    end else if (commit_valid && commit_ready) begin
      for (int k = 0; k < 9; k++) begin
        row_records[k] <= row_records[k + 1];
      end
      row_count <= row_count - 4'd1;
    end
  end

  // Gap table port
  // Each pass has a row of its own (slot, candidate), so its done event is a plain write. Rows 64-79 hold the
  // walk requests. A queued request is written first, then the pass-done write, the walk's reads and the read
  // of the next request.
  logic pass_write_req;
  logic [31:0] pass_word;
  logic [7:0] resolved_r;
  logic [7:0] candidate_offset;

  assign pass_write_req = pass_state == PASS_WRITE;
  assign pass_word = {10'd0, 1'b1, 5'd0, pass_end, slot_start[pass_slot] + {6'd0, pass_candidate}};

  always_comb begin
    pass_write_grant = 1'b0;
    walk_table_grant = 1'b0;
    table_ce = 1'b0;
    table_we = 1'b0;
    table_addr = {2'd0, pass_slot, pass_candidate};
    table_wdata = {96'd0, pass_word};
    if (push_valid) begin
      table_ce = 1'b1;
      table_we = 1'b1;
      table_addr = {4'd4, push_entry};
      table_wdata = {89'd0, push_request};
    end else if (pass_write_req) begin
      pass_write_grant = 1'b1;
      table_ce = 1'b1;
      table_we = 1'b1;
    end else if (walk_table_req) begin
      walk_table_grant = 1'b1;
      table_ce = 1'b1;
      table_addr = walk == WALK_QUEUE_READ ? {4'd4, walk_entry} : {2'd0, at_slot, candidate_offset[1:0]};
    end
  end

  rxe_sram_256x128 u_gap_table (
    .clk(clk),
    .ce(table_ce),
    .we(table_we),
    .addr(table_addr),
    .wdata(table_wdata),
    .rdata(table_rdata),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_inject(bist_inject[1]),
    .bist_fail(bist_fail[1])
  );

  // Pass done
  // A record of the pass may still be on its way into the buffer, so the done event waits for it.
  assign gap_ready = pass_state == PASS_IDLE && record_state == RECORD_IDLE && !spec_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_state <= PASS_IDLE;
    end else if (pass_state == PASS_IDLE && pass_done_valid) begin
      pass_state <= PASS_WRITE;
    end else if (pass_write_grant) begin
      pass_state <= PASS_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_state == PASS_IDLE && pass_done_valid) begin
      pass_slot <= pass_done_slot;
      pass_candidate <= pass_done_candidate;
      pass_end <= pass_done_state;
    end
  end

  // Walk requests
  // A request waits at one slot of its flow, its anchor: the slot just rescanned, or else the lowest slot of
  // the flow. A flow has at most one request, so every request has a slot of its own. A rescanned anchor is
  // released but kept until its request is taken, and a closing strikes the request out with the slot. The
  // expected sequence, state and group go to the gap table in the next cycle, ahead of anything else on its
  // port, and come back when the request is taken, straight from the push register for the latest one.
  logic [S-1:0] walk_hit;

  assign walk_ready = 1'b1;

  always_comb begin
    walk_anchor = hold_slot;
    for (int s = S - 1; s >= 0; s--) begin
      if (done_hit[s]) begin
        walk_anchor = s[3:0];
      end
    end
    if (rescan_done_valid) begin
      walk_anchor = pass_done_slot;
    end
  end

  // Taken in turn, from the slot after the last one taken
  always_comb begin
    pop_slot = pop_turn;
    for (int k = S - 1; k >= 0; k--) begin
      if (slot_queued[pop_turn + k[3:0]]) begin
        pop_slot = pop_turn + k[3:0];
      end
    end
  end

  assign queue_pop = walk == WALK_IDLE && |slot_queued;
  assign pop_pushed = pop_slot == push_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_queued <= '0;
      pop_turn <= '0;
      push_valid <= 1'b0;
    end else begin
      push_valid <= walk_valid;
      if (queue_pop) begin
        pop_turn <= pop_slot + 4'd1;
      end
      for (int s = 0; s < S; s++) begin
        if (walk_valid && walk_anchor == s[3:0]) begin
          slot_queued[s] <= 1'b1;
        end else if ((queue_pop && pop_slot == s[3:0]) || closing_hit[s]) begin
          slot_queued[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_valid) begin
      push_entry <= walk_anchor;
      push_request <= {walk_group, walk_state, walk_end};
    end
  end

  always_comb begin
    for (int s = 0; s < S; s++) begin
      walk_hit[s] = slot_valid[s] & (slot_rescan[s] | slot_queued[s]) & (slot_flow[s] == sort_flow);
    end
  end

  // A flow whose chunk is being rescanned counts as walking until the rescan's done event queues its next step
  assign sort_walk_busy = (walk != WALK_IDLE && walk_f == sort_flow) || |walk_hit;

  // Held run of the sorted flow
  // A held slot's length is known from the cycle after its final beat reaches the beat queue, so every slot
  // of a chunk ahead of the sorted one has its length by the sort's lookup. Each slot names the lowest slot of
  // the run of the flow's held bytes that it belongs to, so the run's first byte is found in two cycles
  // whatever the run's length. A slot that gets its length joins the run that covers its first byte minus
  // one, and the runs that start within its bytes or right after them join it too.
  logic [S-1:0] sort_mine;
  logic [S-1:0][23:0] sort_ahead;
  logic [S-1:0] covers;
  logic [S-1:0] join_bottoms;
  logic [23:0] pending_behind;
  logic pending_cover;
  logic link_found;
  logic [3:0] link_found_slot;
  logic link_valid;
  logic [3:0] link_slot;
  logic merge_valid;
  logic [S-1:0] merge_bottoms;

  always_comb begin
    for (int s = 0; s < S; s++) begin
      sort_mine[s] = slot_valid[s] & ~slot_release[s] & (slot_flow[s] == sort_flow);
      sort_ahead[s] = slot_seq[s] - sort_seq;
      covers[s] = sort_mine[s] & (sort_ahead[s][23:8] == 16'hFFFF) & (~sort_ahead[s][7:0] <= slot_last[s]);
      join_bottoms[s] = sort_mine[s] & (sort_ahead[s][23:9] == 15'd0) & (sort_ahead[s][8:0] <= {1'b0, size_last_in} + 9'd1);
    end
  end

  // The slot of a hold decided in the cycle before is written at the end of this cycle, so it is compared
  // from the hold's registers.
  assign pending_behind = sort_seq - 24'd1 - hold_seq;
  assign pending_cover = hold_valid & hold_sized & (hold_flow == sort_flow) & (pending_behind[23:8] == 16'd0)
                       & (pending_behind[7:0] <= size_last);

  always_comb begin
    link_found = pending_cover;
    link_found_slot = hold_slot;
    for (int s = S - 1; s >= 0; s--) begin
      if (covers[s]) begin
        link_found = 1'b1;
        link_found_slot = s[3:0];
      end
    end
  end

  assign link_bottom = slot_bottom[link_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      sort_link <= 1'b0;
    end else begin
      link_valid <= link_found;
      sort_link <= link_valid & sort_mine[link_bottom];
    end
  end

  always_ff @(posedge clk) begin
    link_slot <= link_found_slot;
    base_slot <= link_bottom;
    sort_base <= slot_seq[link_bottom];
  end

  // Joining runs
  // The compare of a hold, or of a length that came after the hold, is taken in the cycle of the event, while
  // the sort still has the held chunk's sequence. The held slot itself may then join its own run, which
  // changes nothing.
  assign merge_valid = (hold_valid & hold_sized) | size_valid;

  always_ff @(posedge clk) begin
    merge_bottoms <= join_bottoms;
  end

  // Walk, classification of the flow's slots
  // Computed from the slot flops into registers, and computed again whenever a slot of the flow is taken or
  // completed in between, so a new chain entry is never missed. With d = E - seq, a slot is ahead of E when d
  // is negative and near when 0 <= d < 256. Near is found by comparing the upper 16 bits of seq with those of
  // E, or of E - 256 when the low byte borrows, which keeps the full subtraction to its sign bit alone.
  // While the walk chooses, the classes are computed for the end of the slot at E instead, and are taken when
  // that slot is committed, so the next slot is found in the same cycle. The committed slot itself is left out
  // because its release shows only a cycle later.
  logic [23:0] chain_e;
  logic [23:0] class_e;
  logic [S-1:0] mine;
  logic [S-1:0][23:0] distance;
  logic [S-1:0][7:0] low_distance;
  logic [S-1:0] ahead;
  logic [S-1:0] near;
  logic [S-1:0] at_e;
  logic [S-1:0] past_end;
  logic [15:0] class_e_below;
  logic chain_step;

  assign chain_e = walk_e + {16'd0, slot_last[at_slot]} + 24'd1;
  assign class_e = walk == WALK_FIND ? walk_e : chain_e;
  assign class_e_below = class_e[23:8] - 16'd1;

  always_comb begin
    for (int s = 0; s < S; s++) begin
      mine[s] = slot_valid[s] & ~slot_release[s] & (slot_flow[s] == walk_f) & ~(walk == WALK_CHOOSE && at_slot == s[3:0]);
      distance[s] = class_e - slot_seq[s];
      ahead[s] = distance[s][23];
      low_distance[s] = class_e[7:0] - slot_seq[s][7:0];
      near[s] = class_e[7:0] < slot_seq[s][7:0] ? class_e_below == slot_seq[s][23:8] : class_e[23:8] == slot_seq[s][23:8];
      at_e[s] = near[s] & (low_distance[s] == 8'd0);
      past_end[s] = ~near[s] | (low_distance[s] > slot_last[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (walk == WALK_FIND || chain_step) begin
      for (int s = 0; s < S; s++) begin
        class_wait[s] <= mine[s] & ~slot_complete[s] & ~ahead[s];
        class_stale[s] <= mine[s] & slot_complete[s] & ~ahead[s] & past_end[s];
        class_at[s] <= mine[s] & slot_complete[s] & at_e[s];
        class_cover[s] <= mine[s] & slot_complete[s] & ~at_e[s] & ~past_end[s];
      end
    end
  end

  always_comb begin
    stale_valid = 1'b0;
    stale_slot = '0;
    at_valid = 1'b0;
    at_slot = '0;
    cover_valid = 1'b0;
    cover_slot = '0;
    for (int s = S - 1; s >= 0; s--) begin
      if (class_stale[s]) begin
        stale_valid = 1'b1;
        stale_slot = s[3:0];
      end
      if (class_at[s]) begin
        at_valid = 1'b1;
        at_slot = s[3:0];
      end
      if (class_cover[s]) begin
        cover_valid = 1'b1;
        cover_slot = s[3:0];
      end
    end
  end

  // Merge compare
  // R against the four candidate starts of the slot at E: the candidate is R minus the group start. Right
  // after a commit, R is the end state that the gap table returns in this cycle. The row of the candidate is
  // read in the same cycle, speculatively, and holds the R of the next slot.
  logic end_valid;
  logic candidate_hit;
  logic chosen_done;
  logic [1:0] chosen_fill;

  assign resolved_r = end_valid ? table_rdata[15:8] : walk_r;
  assign candidate_offset = resolved_r - slot_start[at_slot];
  assign candidate_hit = cfg_spec_en & (slot_started[at_slot] == 4'hF) & (candidate_offset < 8'd4);
  assign chosen_done = slot_done[at_slot][candidate_offset[1:0]];
  assign chosen_fill = slot_fill[at_slot][candidate_offset[1:0]];

  // Walk
  logic walk_event;
  logic walk_settled;
  logic walk_rescan;

  assign walk_event = (hold_valid && hold_flow == walk_f) || (held_valid && held_final && slot_flow[held_slot] == walk_f);
  assign walk_abort = close_valid && close_flow == walk_f;
  assign walk_settled = walk == WALK_CHOOSE && !walk_dirty && !walk_event && !(|class_wait);
  assign walk_table_req = walk == WALK_QUEUE_READ || (walk == WALK_CHOOSE && at_valid && slot_started[at_slot] == 4'hF);
  assign chain_step = walk_settled && !stale_valid && at_valid && candidate_hit && chosen_done && chosen_fill != FILL_OVERFLOW && walk_table_grant;
  assign walk_rescan = walk_settled && !stale_valid && (at_valid ? !candidate_hit || (chosen_done && chosen_fill == FILL_OVERFLOW) : cover_valid);
  assign walk_write_req = walk == WALK_FINISH && commits_idle;
  assign walk_write_flow = walk_f;
  assign walk_write_row = {walk_e, walk_g, walk_r};
  assign chosen_slot = at_valid ? at_slot : cover_slot;
  assign walk_claim = chain_step || walk_rescan;
  assign walk_drop = walk_settled && stale_valid;
  assign walk_release = chain_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk <= WALK_IDLE;
      walk_dirty <= 1'b0;
      end_valid <= 1'b0;
      ev_stale <= 1'b0;
      ev_spec_hit <= 1'b0;
      ev_rescan <= 1'b0;
    end else begin
      end_valid <= chain_step & ~walk_abort;
      ev_stale <= 1'b0;
      ev_spec_hit <= chain_step;
      ev_rescan <= 1'b0;
      if (walk_event) begin
        walk_dirty <= 1'b1;
      end
      if (walk_abort && walk != WALK_IDLE) begin
        walk <= WALK_IDLE;
      end else begin
        case (walk)
          // A request of the flow closing in this cycle is dropped as it is taken, because walk_abort still
          // compares the flow of the previous walk
          WALK_IDLE: begin
            if (queue_pop && !closing_hit[pop_slot]) begin
              walk <= pop_pushed ? WALK_FIND : WALK_QUEUE_READ;
            end
          end
          WALK_QUEUE_READ: begin
            if (walk_table_grant) begin
              walk <= WALK_QUEUE_DATA;
            end
          end
          WALK_QUEUE_DATA: begin
            walk <= WALK_FIND;
          end
          WALK_FIND: begin
            walk_dirty <= walk_event;
            walk <= WALK_CHOOSE;
          end
          // A hit stays here, one slot per cycle, and also while its pass runs or the gap table is busy
          WALK_CHOOSE: begin
            if (walk_dirty || walk_event || |class_wait) begin
              walk <= WALK_FIND;
            end else if (stale_valid) begin
              ev_stale <= 1'b1;
              walk <= WALK_FIND;
            end else if (walk_rescan) begin
              walk <= WALK_RESCAN;
            end else if (!at_valid) begin
              walk <= WALK_FINISH;
            end
          end
          WALK_RESCAN: begin
            if (rescan_job && job_ready) begin
              ev_rescan <= 1'b1;
              walk <= WALK_IDLE;
            end
          end
          WALK_FINISH: begin
            if (walk_write_req && walk_write_grant) begin
              walk <= walk_dirty || walk_event ? WALK_FIND : WALK_IDLE;
            end
          end
          default: begin
            walk <= WALK_IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      walk_f <= slot_flow[pop_slot];
      walk_entry <= pop_slot;
      walk_e <= push_request[23:0];
      walk_r <= push_request[31:24];
      walk_g <= push_request[38:32];
    end
    if (walk == WALK_QUEUE_DATA) begin
      walk_e <= table_rdata[23:0];
      walk_r <= table_rdata[31:24];
      walk_g <= table_rdata[38:32];
    end
    if (end_valid) begin
      walk_r <= table_rdata[15:8];
    end
    if (walk_claim) begin
      walk_slot <= chosen_slot;
      walk_skip <= at_valid ? 8'd0 : walk_e[7:0] - slot_seq[cover_slot][7:0];
    end
    if (chain_step) begin
      walk_e <= chain_e;
    end
  end

  // Committed records
  // A committed slot whose pass kept records joins this queue and is held until its record row has been read.
  // The queue drains one record per cycle behind the walk, one row at a time, and empties before the walk
  // writes the flow table or starts a rescan, so the flow's records keep their order. A slot is queued at
  // most once, so 16 entries never fill.
  assign commit_push = chain_step && chosen_fill != FILL_EMPTY;
  assign commits_idle = commit_head == commit_tail && drain_state == DRAIN_IDLE;
  assign drain_slot = commit_fifo[commit_head[3:0]][5:2];
  assign drain_candidate = commit_fifo[commit_head[3:0]][1:0];
  assign drain_read_req = drain_state == DRAIN_IDLE && commit_head != commit_tail && (record_state == RECORD_IDLE || record_state == RECORD_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_head <= '0;
      commit_tail <= '0;
      drain_state <= DRAIN_IDLE;
    end else if (walk_abort) begin
      commit_head <= commit_tail;
      drain_state <= DRAIN_IDLE;
    end else begin
      if (commit_push) begin
        commit_tail <= commit_tail + 5'd1;
      end
      case (drain_state)
        DRAIN_IDLE: begin
          if (drain_read_grant) begin
            commit_head <= commit_head + 5'd1;
            drain_state <= DRAIN_DATA;
          end
        end
        DRAIN_DATA: begin
          drain_state <= DRAIN_SEND;
        end
        DRAIN_SEND: begin
          if (commit_ready && row_count == 4'd1) begin
            drain_state <= DRAIN_IDLE;
          end
        end
        default: begin
          drain_state <= DRAIN_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (commit_push) begin
      commit_fifo[commit_tail[3:0]] <= {at_slot, candidate_offset[1:0]};
    end
    if (drain_read_grant) begin
      drain_base <= slot_seq[drain_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_committing <= '0;
    end else begin
      for (int s = 0; s < S; s++) begin
        if (closing_hit[s] || (drain_read_grant && drain_slot == s[3:0])) begin
          slot_committing[s] <= 1'b0;
        end else if (commit_push && at_slot == s[3:0]) begin
          slot_committing[s] <= 1'b1;
        end
      end
    end
  end

  // A committed slot starts at E, so the record's byte index counts from the slot's sequence number
  logic [20:0] commit_entry;

  assign commit_valid = drain_state == DRAIN_SEND;
  assign commit_entry = row_records[0];
  assign commit_record = {walk_f, commit_entry[20:8], drain_base + {16'd0, commit_entry[7:0]}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_aged <= 1'b0;
    end else begin
      ev_aged <= age_ack & ~flush_chains;
    end
  end

  assign busy = |slot_valid | (walk != WALK_IDLE) | |slot_queued | push_valid | replay_busy | (record_state != RECORD_IDLE) | (pass_state != PASS_IDLE) | ~commits_idle;

endmodule

// Context records, credits and the flow compare of the dispatcher.
// Every context has two record slots and a head bit that names the current one, so a done event retires the
// current record by flipping the bit and the next record never moves. Valid, flow, kind and the cancel bits sit
// in flops that the flow compare searches in parallel; the wide fields are only ever read by index, through one
// port for match events and one shared by done events and the sort. A new record is written one cycle after it
// is decided, which keeps the decision off the wide update. The records of each partition sit in a bank of their
// own behind a root clock gate, so the banks of idle partitions stop. A joint transfer writes one record in each
// partition it goes to, all to the same slot number, in one cycle.
module rxe_dispatch_records
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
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
  input  logic commit_joint,
  output logic pending_valid,
  output logic [5:0] pending_context,
  output logic [10:0] pending_flow,

  // length of the latest chunk of a context
  input  logic length_valid,
  input  logic [5:0] length_context,
  input  logic [7:0] length_last,
  input  logic length_stale,
  output logic length_busy,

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

  // state of the found context for the sort
  output logic probe_credit,
  output logic probe_next,
  output logic probe_latest,

  // free context
  output logic free_valid,
  output logic [5:0] free_context,
  output logic [6:0] open_count,

  // slot number open in every enabled partition
  output logic joint_valid,
  output logic joint_none,
  output logic [5:0] joint_context,
  output logic [PARTITIONS-1:0] joint_parts,

  // lookup for match events
  input  logic [5:0] match_context,
  output logic [10:0] match_flow,
  output logic [23:0] match_seq,
  output logic [1:0] match_kind,
  output logic [3:0] match_slot,
  output logic [1:0] match_candidate,
  output logic match_cancel,

  // done event as it is taken, and its record while it is acted on
  input  logic accept_valid,
  input  logic [5:0] accept_context,
  output logic [10:0] accept_flow,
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
  localparam int CONTEXTS_PER_PART = N / PARTITIONS;
  localparam logic [1:0] KIND_CONT = 2'd1;
  localparam logic [1:0] KIND_SPEC = 2'd2;

  // Searched in parallel
  logic [N-1:0] credit;
  logic [N-1:0] head;
  logic [N-1:0] latest;
  logic [N-1:0] follows;
  logic [N-1:0][1:0] valid;
  logic [N-1:0][1:0][10:0] flow;
  logic [N-1:0][1:0][1:0] kind;
  logic [N-1:0][1:0] cancel;
  logic [N-1:0][1:0] lost;
  logic [N-1:0][1:0] known;
  logic [N-1:0][1:0] stale;

  // Read by index only
  logic [PARTITIONS-1:0][CONTEXTS_PER_PART-1:0][1:0][23:0] seq;
  logic [PARTITIONS-1:0][CONTEXTS_PER_PART-1:0][1:0][7:0] last;
  logic [PARTITIONS-1:0][CONTEXTS_PER_PART-1:0][1:0][6:0] group;
  logic [PARTITIONS-1:0][CONTEXTS_PER_PART-1:0][1:0][3:0] slot;
  logic [PARTITIONS-1:0][CONTEXTS_PER_PART-1:0][1:0][1:0] candidate;

  logic [N-1:0] cur_valid;
  logic [N-1:0] next_valid;

  // One valid slot is always the head one
  always_comb begin
    for (int c = 0; c < N; c++) begin
      cur_valid[c] = |valid[c];
      next_valid[c] = &valid[c];
    end
  end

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
  logic apply_joint;
  logic [PARTITIONS-1:0] apply_joint_parts;
  logic [PARTITIONS-1:0] apply_parts;
  logic [PARTITIONS-1:0] apply_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
      apply_joint <= 1'b0;
    end else begin
      apply_valid <= commit_valid;
      apply_joint <= commit_joint;
    end
  end

  always_ff @(posedge clk) begin
    apply_joint_parts <= joint_parts;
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

  // Partitions written, none without a record write. A joint record's context is the one in the lowest of its
  // partitions, so the length of a chunk in a partition left out never meets it.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      apply_parts[p] = apply_joint ? apply_joint_parts[p] : apply_valid & (apply_context[5:4] == p[1:0]);
    end
  end

  // A busy context takes the new record in its other slot
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      apply_record[p] = cur_valid[{p[1:0], apply_context[3:0]}] ? ~head[{p[1:0], apply_context[3:0]}] : head[{p[1:0], apply_context[3:0]}];
    end
  end

  assign pending_valid = apply_valid;
  assign pending_context = apply_context;
  assign pending_flow = apply_flow;

  // A one-beat chunk may leave in the cycle its record is written, and its length then goes into that record.
  // Any other length is written from a one-entry buffer in a cycle without a record write, and the reads
  // forward it meanwhile. The closing keeps its cancel out of record writes too, so the wide fields have a
  // single write source each cycle and their enables start at flops.
  logic length_event;
  logic length_drain;
  logic waiting_valid;
  logic [5:0] waiting_context;
  logic waiting_record;
  logic [7:0] waiting_last;
  logic waiting_stale;

  assign apply_length = apply_valid & length_valid & (length_context == apply_context);
  assign length_event = length_valid & ~apply_length;
  assign length_drain = waiting_valid & ~apply_valid;
  assign length_busy = waiting_valid & apply_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
    end else if (length_event) begin
      waiting_valid <= 1'b1;
    end else if (length_drain) begin
      waiting_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (length_event) begin
      waiting_context <= length_context;
      waiting_record <= latest[length_context];
      waiting_last <= length_last;
      waiting_stale <= length_stale;
    end
  end


  // Write enables
  logic [N-1:0][1:0] apply_hot;
  logic [N-1:0][1:0] length_hot;
  logic [N-1:0] retire_hot;
  logic [N-1:0] credit_hot;
  logic [N-1:0][1:0] cancel_hot;
  logic [N-1:0][1:0] lost_hot;
  logic [N-1:0][1:0] compare_hit;
  logic [10:0] search_flow;

  always_comb begin
    apply_hot = '0;
    length_hot = '0;
    retire_hot = '0;
    credit_hot = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      apply_hot[{p[1:0], apply_context[3:0]}][apply_record[p]] = apply_parts[p];
    end
    length_hot[waiting_context][waiting_record] = length_drain;
    retire_hot[retire_context] = retire_valid;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (credit_valid[p]) begin
        credit_hot[{p[1:0], credit_slot[p]}] = 1'b1;
      end
    end
  end

  // Flow compare
  // One compare serves the sort's lookup and the closing of a flow, which never share a cycle.
  assign search_flow = cancel_valid ? cancel_flow : compare_flow;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      for (int k = 0; k < 2; k++) begin
        compare_hit[c][k] = valid[c][k] & (flow[c][k] == search_flow);
      end
    end
  end

  // Closing a flow
  // Spec passes keep running for their slot and are left alone. The lost record goes with the chunk of the
  // flow that was started last.
  always_comb begin
    for (int c = 0; c < N; c++) begin
      for (int k = 0; k < 2; k++) begin
        cancel_hot[c][k] = cancel_valid & compare_hit[c][k] & (kind[c][k] != KIND_SPEC);
      end
      lost_hot[c][0] = cancel_hot[c][0] & ~(cancel_hot[c][1] & latest[c]);
      lost_hot[c][1] = cancel_hot[c][1] & ~(cancel_hot[c][0] & ~latest[c]);
    end
  end

  assign cancel_in_flight = |cancel_hot;

  // Bank clocks
  // A bank runs in reset, while its partition holds a record or owes a credit, and from the cycle before a
  // record is written to it. Every credit, done, length and cancel event finds its partition busy, so these
  // terms are enough. Reads need no clock.
  logic [PARTITIONS-1:0] bank_enable;
  logic [PARTITIONS-1:0] bank_clk;

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      bank_enable[p] <= ~rst_n | part_busy[p] | (commit_valid & (commit_context[5:4] == p[1:0])) | (commit_joint & joint_parts[p]) | apply_parts[p];
    end
  end

  logic [23:0] seq_data;
  logic [7:0] last_data;

  assign seq_data = apply_valid ? apply_seq : cancel_offset;
  assign last_data = !apply_valid ? waiting_last : (apply_length ? length_last : apply_last);

  for (genvar p = 0; p < PARTITIONS; p++) begin : bank
    localparam int BASE = CONTEXTS_PER_PART * p;

    logic [CONTEXTS_PER_PART-1:0] bank_credit;
    logic [CONTEXTS_PER_PART-1:0] bank_head;
    logic [CONTEXTS_PER_PART-1:0] bank_latest;
    logic [CONTEXTS_PER_PART-1:0] bank_follows;
    logic [CONTEXTS_PER_PART-1:0][1:0] bank_valid;
    logic [CONTEXTS_PER_PART-1:0][1:0][10:0] bank_flow;
    logic [CONTEXTS_PER_PART-1:0][1:0][1:0] bank_kind;
    logic [CONTEXTS_PER_PART-1:0][1:0] bank_cancel;
    logic [CONTEXTS_PER_PART-1:0][1:0] bank_lost;
    logic [CONTEXTS_PER_PART-1:0][1:0] bank_known;
    logic [CONTEXTS_PER_PART-1:0][1:0] bank_stale;
    logic [CONTEXTS_PER_PART-1:0][1:0][23:0] bank_seq;
    logic [CONTEXTS_PER_PART-1:0][1:0][7:0] bank_last;
    logic [CONTEXTS_PER_PART-1:0][1:0][6:0] bank_group;
    logic [CONTEXTS_PER_PART-1:0][1:0][3:0] bank_slot;
    logic [CONTEXTS_PER_PART-1:0][1:0][1:0] bank_candidate;

    rxe_clock_gate u_gate (
      .clk(core_clk),
      .enable(bank_enable[p]),
      .test_enable(scan_en),
      .gated_clk(bank_clk[p])
    );

    // Context state
    always_ff @(posedge bank_clk[p]) begin
      if (!rst_n) begin
        bank_valid <= '0;
        bank_credit <= '1;
        bank_head <= '0;
        bank_latest <= '0;
        bank_follows <= '0;
      end else begin
        for (int s = 0; s < CONTEXTS_PER_PART; s++) begin
          if (apply_hot[BASE + s] != 2'd0) begin
            bank_credit[s] <= 1'b0;
            bank_latest[s] <= apply_record[p];
          end
          if (credit_hot[BASE + s]) begin
            bank_credit[s] <= 1'b1;
          end
          if (retire_hot[BASE + s]) begin
            bank_head[s] <= ~bank_head[s];
          end
          if (retire_hot[BASE + s]) begin
            bank_follows[s] <= 1'b0;
          end else if (apply_hot[BASE + s] != 2'd0 && cur_valid[BASE + s]) begin
            bank_follows[s] <= apply_kind == KIND_CONT;
          end
          for (int k = 0; k < 2; k++) begin
            if (apply_hot[BASE + s][k]) begin
              bank_valid[s][k] <= 1'b1;
            end else if (retire_hot[BASE + s] && bank_head[s] == k[0]) begin
              bank_valid[s][k] <= 1'b0;
            end
          end
        end
      end
    end

    // Record bits
    always_ff @(posedge bank_clk[p]) begin
      for (int s = 0; s < CONTEXTS_PER_PART; s++) begin
        for (int k = 0; k < 2; k++) begin
          if (apply_hot[BASE + s][k]) begin
            bank_flow[s][k] <= apply_flow;
            bank_kind[s][k] <= apply_kind;
          end
          if (apply_hot[BASE + s][k]) begin
            bank_cancel[s][k] <= 1'b0;
          end else if (cancel_hot[BASE + s][k]) begin
            bank_cancel[s][k] <= 1'b1;
          end
          if (apply_hot[BASE + s][k]) begin
            bank_lost[s][k] <= 1'b0;
          end else if (lost_hot[BASE + s][k]) begin
            bank_lost[s][k] <= 1'b1;
          end
          if (apply_hot[BASE + s][k]) begin
            bank_known[s][k] <= apply_length | apply_known;
            bank_stale[s][k] <= apply_length & length_stale;
          end else if (length_hot[BASE + s][k]) begin
            bank_known[s][k] <= 1'b1;
            bank_stale[s][k] <= waiting_stale;
          end
        end
      end
    end

    // Wide fields
    always_ff @(posedge bank_clk[p]) begin
      for (int s = 0; s < CONTEXTS_PER_PART; s++) begin
        for (int k = 0; k < 2; k++) begin
          if (apply_hot[BASE + s][k] || lost_hot[BASE + s][k]) begin
            bank_seq[s][k] <= seq_data;
          end
          if (apply_hot[BASE + s][k] || length_hot[BASE + s][k]) begin
            bank_last[s][k] <= last_data;
          end
          if (apply_hot[BASE + s][k]) begin
            bank_group[s][k] <= apply_group;
            bank_slot[s][k] <= apply_slot;
            bank_candidate[s][k] <= apply_joint ? 2'(p) : apply_candidate;
          end
        end
      end
    end

    assign credit[BASE +: CONTEXTS_PER_PART] = bank_credit;
    assign head[BASE +: CONTEXTS_PER_PART] = bank_head;
    assign latest[BASE +: CONTEXTS_PER_PART] = bank_latest;
    assign follows[BASE +: CONTEXTS_PER_PART] = bank_follows;
    assign valid[BASE +: CONTEXTS_PER_PART] = bank_valid;
    assign flow[BASE +: CONTEXTS_PER_PART] = bank_flow;
    assign kind[BASE +: CONTEXTS_PER_PART] = bank_kind;
    assign cancel[BASE +: CONTEXTS_PER_PART] = bank_cancel;
    assign lost[BASE +: CONTEXTS_PER_PART] = bank_lost;
    assign known[BASE +: CONTEXTS_PER_PART] = bank_known;
    assign stale[BASE +: CONTEXTS_PER_PART] = bank_stale;
    assign seq[p] = bank_seq;
    assign last[p] = bank_last;
    assign group[p] = bank_group;
    assign slot[p] = bank_slot;
    assign candidate[p] = bank_candidate;
  end

  // Flow compare, first stage
  // Only chunks of the in-order stream count as in flight. Spec and rescan passes belong to the gap handling.
  // Where both slots of a context hold the flow, the one started last gives E.
  logic [N-1:0][1:0] in_order;
  logic [N-1:0] hit_context;
  logic [N-1:0] hit_record;
  logic [5:0] hit_encoded;
  logic hit_slot;

  always_comb begin
    hit_encoded = '0;
    hit_slot = 1'b0;
    for (int c = 0; c < N; c++) begin
      for (int k = 0; k < 2; k++) begin
        in_order[c][k] = compare_hit[c][k] & ~kind[c][k][1] & ~cancel[c][k];
      end
      hit_context[c] = |in_order[c];
      hit_record[c] = &in_order[c] ? latest[c] : in_order[c][1];
      if (hit_context[c]) begin
        hit_encoded = hit_encoded | c[5:0];
      end
      hit_slot = hit_slot | (hit_context[c] & hit_record[c]);
    end
  end

  logic found_slot;

  always_ff @(posedge clk) begin
    if (compare_load) begin
      found <= |hit_context;
      found_context <= hit_encoded;
      found_slot <= hit_slot;
    end
  end

  // Shared read port
  // The sort reads its found record in the cycle after the compare, and a done event reads its record in any
  // other cycle.
  logic [5:0] read_context;
  logic read_record;
  logic [1:0] read_part;
  logic [3:0] read_index;
  logic [23:0] read_seq;
  logic [7:0] read_last;
  logic read_waiting;
  logic read_known;
  logic read_stale;
  logic read_cancel;
  logic read_lost;

  assign read_context = accept_valid ? accept_context : found_context;
  assign read_record = accept_valid ? head[accept_context] : found_slot;
  assign read_part = read_context[5:4];
  assign read_index = read_context[3:0];
  assign read_seq = seq[read_part][read_index][read_record];
  assign read_waiting = waiting_valid & (waiting_context == read_context) & (waiting_record == read_record);
  assign read_last = read_waiting ? waiting_last : last[read_part][read_index][read_record];
  assign read_known = read_waiting | known[read_context][read_record];
  assign read_stale = read_waiting ? waiting_stale : stale[read_context][read_record];
  assign read_cancel = cancel[read_context][read_record];
  assign read_lost = lost[read_context][read_record];

  always_ff @(posedge clk) begin
    if (encode_load) begin
      found_end <= read_seq + {16'd0, read_last} + 24'd1;
      found_known <= read_known;
    end
  end

  // Done record
  // No flow is closed while a done event is in hand, so the record's cancel and lost bits are taken with it.
  logic [5:0] done_context;

  assign accept_flow = flow[read_context][read_record];

  always_ff @(posedge clk) begin
    if (accept_valid) begin
      done_context <= accept_context;
      done_seq <= read_seq;
      done_last <= read_last;
      done_group <= group[read_part][read_index][read_record];
      done_kind <= kind[read_context][read_record];
      done_slot <= slot[read_part][read_index][read_record];
      done_candidate <= candidate[read_part][read_index][read_record];
      done_stale <= read_stale;
      done_cancel <= read_cancel;
      done_lost <= read_lost;
    end
  end

  assign done_follows = follows[done_context] | (apply_valid & (apply_context == done_context) & (apply_kind == KIND_CONT));

  // Match port
  logic [1:0] match_part;
  logic [3:0] match_index;
  logic match_record;

  assign match_part = match_context[5:4];
  assign match_index = match_context[3:0];
  assign match_record = head[match_context];
  assign match_flow = flow[match_context][match_record];
  assign match_seq = seq[match_part][match_index][match_record];
  assign match_kind = kind[match_context][match_record];
  assign match_slot = slot[match_part][match_index][match_record];
  assign match_candidate = candidate[match_part][match_index][match_record];
  assign match_cancel = cancel[match_context][match_record];

  // Found context
  assign probe_credit = credit[found_context] & ~(apply_parts[found_context[5:4]] & apply_context[3:0] == found_context[3:0]);
  assign probe_next = next_valid[found_context];
  assign probe_latest = latest[found_context] == found_slot;

  // Free context pick
  // A context returns its credit once only the last two rows of its chunk are left to fetch, which
  // leaves it about 310 cycles of bytes when the last row holds one half and 370 when it holds two.
  // Every open context counts down from its credit in steps of 32 cycles, and the pick serves idle
  // contexts first and then the one that runs dry first, so that bunched chunk ends are fed in the
  // order they need it. The pick is registered.
  localparam logic [3:0] DUE_ONE_HALF = 4'd9;
  localparam logic [3:0] DUE_TWO_HALVES = 4'd11;

  logic [N-1:0] enabled;
  logic [N-1:0] open_any;
  logic [N-1:0] last_half;
  logic [N-1:0][3:0] due;
  logic [4:0] tick_count;
  logic tick;

  // Halves and due counts load in few cycles, so they take gates of their own: one for the halves, and one
  // a partition for the counts, open on that partition's credit or on a tick while one of its counts runs.
  // A tick leaves counts at zero as they are, so a disabled partition's gate stays shut.
  logic half_clk;
  logic [PARTITIONS-1:0] due_enable;
  logic [PARTITIONS-1:0] due_clk;

  rxe_clock_gate u_half_gate (
    .clk(clk),
    .enable(~rst_n | length_valid),
    .test_enable(scan_en),
    .gated_clk(half_clk)
  );

  for (genvar p = 0; p < PARTITIONS; p++) begin : due_gate
    assign due_enable[p] = ~rst_n | credit_valid[p] | (tick & (|due[CONTEXTS_PER_PART * p +: CONTEXTS_PER_PART]));

    rxe_clock_gate u_gate (
      .clk(clk),
      .enable(due_enable[p]),
      .test_enable(scan_en),
      .gated_clk(due_clk[p])
    );
  end

  // Reset, because a context that only passes have used takes its count from here too
  always_ff @(posedge half_clk) begin
    if (!rst_n) begin
      last_half <= '0;
    end else if (length_valid) begin
      last_half[length_context] <= ~length_last[3];
    end
  end

  assign tick = tick_count == 5'd31;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + 5'd1;
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : due_count
    logic [CONTEXTS_PER_PART-1:0][3:0] count;

    always_ff @(posedge due_clk[p]) begin
      for (int s = 0; s < CONTEXTS_PER_PART; s++) begin
        if (!rst_n) begin
          count[s] <= '0;
        end else if (credit_hot[CONTEXTS_PER_PART * p + s]) begin
          count[s] <= last_half[CONTEXTS_PER_PART * p + s] ? DUE_ONE_HALF : DUE_TWO_HALVES;
        end else if (tick && count[s] != 4'd0) begin
          count[s] <= count[s] - 4'd1;
        end
      end
    end

    assign due[CONTEXTS_PER_PART * p +: CONTEXTS_PER_PART] = count;
  end

  // Pick, idle contexts first, then the lowest count, then the lowest context
  // The search takes two cycles. First each partition narrows its own 16 contexts to the idle ones,
  // if any, and to the lowest top two bits of the count, and registers them with that rank. Then the
  // contexts that have closed since are dropped, each partition narrows its own on the low two bits,
  // and the partition of the best rank is taken, the lower one on a tie, with its lowest context.
  // This is the order of one search over all 64. Only the first cycle reads the records, whose bank
  // clocks run late against this register's.
  logic [N-1:0] open_idle;
  logic [PARTITIONS-1:0][CONTEXTS_PER_PART-1:0] search_set;
  logic [CONTEXTS_PER_PART-1:0] search_lower;
  logic [PARTITIONS-1:0] search_idle;
  logic [PARTITIONS-1:0][1:0] search_due;
  logic [PARTITIONS-1:0][CONTEXTS_PER_PART-1:0] front_set;
  logic [PARTITIONS-1:0][2:0] front_upper;
  logic pick_valid;
  logic taken_valid;
  logic [PARTITIONS-1:0] taken_parts;
  logic [3:0] taken_context;

  // Partition search
  always_comb begin
    for (int c = 0; c < N; c++) begin
      enabled[c] = part_enable[c / CONTEXTS_PER_PART];
      open_any[c] = enabled[c] & credit[c] & ~next_valid[c];
    end
    open_idle = open_any & ~cur_valid;
    for (int p = 0; p < PARTITIONS; p++) begin
      search_idle[p] = open_idle[CONTEXTS_PER_PART * p +: CONTEXTS_PER_PART] != '0;
      search_set[p] = search_idle[p] ? open_idle[CONTEXTS_PER_PART * p +: CONTEXTS_PER_PART]
                                     : open_any[CONTEXTS_PER_PART * p +: CONTEXTS_PER_PART];
      for (int b = 3; b >= 2; b--) begin
        for (int s = 0; s < CONTEXTS_PER_PART; s++) begin
          search_lower[s] = search_set[p][s] & ~due[CONTEXTS_PER_PART * p + s][b];
        end
        search_due[p][b - 2] = search_lower == '0;
        if (!search_due[p][b - 2]) begin
          search_set[p] = search_lower;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_set <= '0;
    end else begin
      front_set <= search_set;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      front_upper[p] <= {~search_idle[p], search_due[p]};
    end
  end

  // Combine the four partitions
  // A registered context can only have closed by taking the record written last cycle
  // (taken_context) or by its partition being disabled, so this cycle needs no record bits.
  logic [PARTITIONS-1:0][CONTEXTS_PER_PART-1:0] final_set;
  logic [CONTEXTS_PER_PART-1:0] final_lower;
  logic [PARTITIONS-1:0][1:0] final_due;
  logic [PARTITIONS-1:0] final_alive;
  logic [PARTITIONS-1:0][3:0] final_first;
  logic [PARTITIONS-1:0][4:0] final_rank;
  logic [PARTITIONS-1:0][PARTITIONS-1:0] final_ahead;
  logic [PARTITIONS-1:0] final_win;
  logic pick_any_valid;
  logic [5:0] pick_any;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int s = 0; s < CONTEXTS_PER_PART; s++) begin
        final_set[p][s] = front_set[p][s] & part_enable[p]
                          & ~(taken_parts[p] & taken_context == s[3:0]);
      end
      final_alive[p] = final_set[p] != '0;
      for (int b = 1; b >= 0; b--) begin
        for (int s = 0; s < CONTEXTS_PER_PART; s++) begin
          final_lower[s] = final_set[p][s] & ~due[CONTEXTS_PER_PART * p + s][b];
        end
        final_due[p][b] = final_lower == '0;
        if (!final_due[p][b]) begin
          final_set[p] = final_lower;
        end
      end
      final_first[p] = '0;
      for (int s = CONTEXTS_PER_PART - 1; s >= 0; s--) begin
        if (final_set[p][s]) begin
          final_first[p] = s[3:0];
        end
      end
      final_rank[p] = {front_upper[p], final_due[p]};
    end

    // The lower partition is ahead on equal rank
    final_ahead = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int q = p + 1; q < PARTITIONS; q++) begin
        final_ahead[p][q] = final_rank[p] <= final_rank[q];
        final_ahead[q][p] = ~final_ahead[p][q];
      end
    end

    pick_any_valid = final_alive != '0;
    pick_any = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      final_win[p] = final_alive[p];
      for (int q = 0; q < PARTITIONS; q++) begin
        if (q != p) begin
          final_win[p] = final_win[p] & (~final_alive[q] | final_ahead[p][q]);
        end
      end
      if (final_win[p]) begin
        pick_any = pick_any | {p[1:0], final_first[p]};
      end
    end
  end

  logic [6:0] open_sum;
  logic [6:0] open_registered;

  always_comb begin
    open_sum = '0;
    for (int c = 0; c < N; c++) begin
      open_sum = open_sum + {6'd0, open_any[c]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_registered <= '0;
    end else begin
      open_registered <= open_sum;
    end
  end

  // Open contexts, less the records of the last two cycles that the count has not seen
  logic [3:0] open_unseen;

  always_comb begin
    open_unseen = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      open_unseen = open_unseen + {3'd0, apply_parts[p]} + {3'd0, taken_parts[p]};
    end
  end

  assign open_count = open_registered > {3'd0, open_unseen} ? open_registered - {3'd0, open_unseen} : 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      free_context <= '0;
      taken_valid <= 1'b0;
      taken_parts <= '0;
      taken_context <= '0;
    end else begin
      pick_valid <= pick_any_valid;
      free_context <= pick_any;
      taken_valid <= apply_valid;
      taken_parts <= apply_parts;
      taken_context <= apply_context[3:0];
    end
  end

  // The pick was made before the last two cycles' records were written, so it is void if it names one of
  // their contexts, and also if its partition has just been disabled
  assign free_valid = pick_valid & part_enable[free_context[5:4]] & ~(apply_parts[free_context[5:4]] & apply_context[3:0] == free_context[3:0]) & ~(taken_parts[free_context[5:4]] & taken_context == free_context[3:0]);

  // Joint slot search
  // Slot numbers whose credit is held with no next record in every enabled partition are registered on their
  // own, apart from the free pick, whose path has no time to spare, and the lowest one is taken in the next
  // cycle. The register has not seen the records of the last two cycles, so a slot number written since in
  // any partition voids the result, and so does any change of the enables.
  logic [CONTEXTS_PER_PART-1:0] joint_open_now;
  logic [CONTEXTS_PER_PART-1:0] joint_open;
  logic joint_same_parts;
  logic joint_found;
  logic [3:0] joint_slot;
  logic [1:0] joint_first;

  always_comb begin
    for (int s = 0; s < CONTEXTS_PER_PART; s++) begin
      joint_open_now[s] = part_enable != '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (part_enable[p] && !(credit[CONTEXTS_PER_PART * p + s] && !(valid[CONTEXTS_PER_PART * p + s] == 2'b11))) begin
          joint_open_now[s] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      joint_open <= '0;
      joint_parts <= '0;
    end else begin
      joint_open <= joint_open_now;
      joint_parts <= part_enable;
    end
  end

  always_comb begin
    joint_found = 1'b0;
    joint_slot = '0;
    for (int s = CONTEXTS_PER_PART - 1; s >= 0; s--) begin
      if (joint_open[s]) begin
        joint_found = 1'b1;
        joint_slot = s[3:0];
      end
    end
  end

  always_comb begin
    joint_first = '0;
    for (int p = PARTITIONS - 1; p >= 0; p--) begin
      if (joint_parts[p]) begin
        joint_first = p[1:0];
      end
    end
  end

  assign joint_context = {joint_first, joint_slot};
  assign joint_same_parts = joint_parts == part_enable;
  assign joint_valid = joint_found & joint_same_parts & ~(apply_valid & apply_context[3:0] == joint_slot) & ~(taken_valid & taken_context == joint_slot);
  assign joint_none = ~joint_found & joint_same_parts;

  // Activity per partition
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      part_busy[p] = |(cur_valid[CONTEXTS_PER_PART * p +: CONTEXTS_PER_PART] | ~credit[CONTEXTS_PER_PART * p +: CONTEXTS_PER_PART]);
    end
  end

  assign any_busy = |part_busy;

  always_comb begin
    any_lost = 1'b0;
    for (int c = 0; c < N; c++) begin
      any_lost = any_lost | |(valid[c] & lost[c]);
    end
  end

endmodule

// One transition pipe of the scan partition
//
// Every cycle the pipe offers a turn to one of its contexts, round robin. Stage S0 takes the
// context's next byte from its line register, S1 looks up the byte's class, T0 reads the header
// of the context's state, T2 counts the bitmap bits below the class and reads the transition row,
// and T4 picks the entry and writes the next state back, five cycles after T0 read it.
// Table operations ride the same stages in place of a turn, and a turn or operation issues only
// when the event queue has room for every event that it can push. A table read's answer goes
// beside the queue, so a read never waits for the queue to drain. The next turn is picked from
// the results of the context's last turn, which needs CONTEXTS of at least 8.
module rxe_scan_pipe
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pipe_id,

  // chunk starts and final beats
  input  logic first_valid,
  input  logic final_valid,
  input  logic [CTX_BITS-1:0] chunk_context,
  input  logic [7:0] first_start,
  input  logic [7:0] first_skip,
  input  logic first_cont,
  input  logic [7:0] final_last,
  output logic final_empty,

  // line registers
  input  logic [CONTEXTS-1:0] line_valid,
  input  logic [CONTEXTS-1:0][63:0] line_data,
  output logic [CONTEXTS-1:0] line_pop,
  input  logic [CONTEXTS-1:0] fill_done,
  input  logic [CONTEXTS-1:0] last_rows_left,

  // table operations
  input  logic op_valid,
  input  logic [2:0] op_code,
  input  logic [1:0] op_table,
  input  logic [7:0] op_row,
  input  logic op_half,
  input  logic [1:0] op_word,
  input  logic [63:0] op_data,
  input  logic [4:0] status_fail,
  output logic status_clear,

  // event queue
  input  logic [3:0] event_space,
  output logic [1:0] event_push,
  output logic event_answer,
  output logic [31:0] event_first,
  output logic [31:0] event_second,

  // memory test
  input  logic bist_active,
  input  logic bist_read,
  input  logic bist_write,
  input  logic [7:0] bist_addr,
  input  logic bist_value,
  input  logic header_inject,
  input  logic transition_inject,
  output logic header_fail,
  output logic transition_fail,

  output logic busy
);

  // Round robin
  // The context of the next turn has a counter of its own, because it selects wide muxes.
  logic [CTX_BITS-1:0] turn_context;
  logic [CTX_BITS-1:0] select_context;
  logic issue_op;
  logic [CTX_BITS-1:0] t0_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_context <= '0;
      select_context <= CTX_BITS'(1);
    end else begin
      turn_context <= select_context;
      if (select_context == CTX_BITS'(CONTEXTS - 1)) begin
        select_context <= '0;
      end else begin
        select_context <= select_context + 1'b1;
      end
    end
  end

  // Table operation register
  // It holds one operation from its arrival until T4, seven cycles at least, and operations
  // to one pipe come further apart than that because each is a register access of its own.
  logic op_direct;
  logic op_load;
  logic op_pending;
  logic op_issued;
  logic op_read;
  logic op_status;
  logic op_write;
  logic [1:0] op_table_q;
  logic [7:0] op_row_q;
  logic [1:0] op_word_q;
  logic [63:0] op_data_q;
  logic [63:0] staged_row;
  logic op_done;
  logic class_write;
  logic class_write_q;
  logic [7:0] class_byte_q;
  logic [3:0] class_value_q;

  // Class map writes and the low half of a transition row need no turn
  assign class_write = op_valid && (op_code == OP_WRITE) && (op_table == TABLE_CLASS);
  assign op_direct = class_write || (op_valid && (op_code == OP_WRITE) && (op_table == TABLE_TRANSITION) && !op_half);
  assign op_load = op_valid && !op_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_pending <= 1'b0;
      op_issued <= 1'b0;
    end else if (op_load) begin
      op_pending <= 1'b1;
      op_issued <= 1'b0;
    end else if (op_done) begin
      op_pending <= 1'b0;
      op_issued <= 1'b0;
    end else if (op_pending && issue_op) begin
      op_issued <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (op_load) begin
      op_read <= (op_code == OP_READ);
      op_status <= (op_code == OP_STATUS);
      op_write <= (op_code == OP_WRITE);
      op_table_q <= op_table;
      op_row_q <= op_row;
      op_word_q <= op_word;
    end
  end

  always_ff @(posedge clk) begin
    if (op_load && (op_code == OP_WRITE)) begin
      op_data_q <= op_data;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid && (op_code == OP_WRITE) && (op_table == TABLE_TRANSITION) && !op_half) begin
      staged_row <= op_data;
    end
  end

  // Class map writes wait a cycle in flops before the 256-way decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_write_q <= 1'b0;
    end else begin
      class_write_q <= class_write;
    end
  end

  always_ff @(posedge clk) begin
    if (class_write) begin
      class_byte_q <= op_row;
      class_value_q <= op_data[3:0];
    end
  end

  // Context state
  logic select_active;
  logic select_ended;
  logic select_flag;
  logic [7:0] select_position;
  logic select_at_last;
  logic issue_advance;
  logic [7:0] read_state;
  logic finish_valid;
  logic [7:0] finish_state;
  logic [CONTEXTS-1:0] credit_ready;
  logic [CONTEXTS-1:0] release_ready;
  logic credit_go;
  logic credit_release;
  logic [CTX_BITS-1:0] credit_context;
  logic contexts_busy;

  logic t4_valid;
  logic t4_op;
  logic t4_header;
  logic t4_last;
  logic [CTX_BITS-1:0] t4_context;
  logic [7:0] next_state;
  logic step_flag;

  rxe_scan_contexts u_contexts (
    .clk(clk),
    .rst_n(rst_n),
    .first_valid(first_valid),
    .final_valid(final_valid),
    .chunk_context(chunk_context),
    .first_start(first_start),
    .first_skip(first_skip),
    .first_cont(first_cont),
    .final_last(final_last),
    .final_empty(final_empty),
    .select_context(select_context),
    .select_active(select_active),
    .select_ended(select_ended),
    .select_flag(select_flag),
    .select_position(select_position),
    .select_at_last(select_at_last),
    .advance_valid(issue_advance),
    .advance_context(turn_context),
    .read_context(t0_context),
    .read_state(read_state),
    .finish_valid(finish_valid),
    .finish_header(t4_header),
    .finish_last(t4_last),
    .finish_context(t4_context),
    .finish_next(next_state),
    .finish_flag(step_flag),
    .finish_state(finish_state),
    .fill_done(fill_done),
    .last_rows_left(last_rows_left),
    .credit_taken(credit_go),
    .credit_release(credit_release),
    .credit_context(credit_context),
    .credit_ready(credit_ready),
    .release_ready(release_ready),
    .busy(contexts_busy)
  );

  // Next turn's context, picked a cycle ahead. Its fields can only be stale when its chunk
  // starts or its line fills in that cycle, and then it merely skips this turn.
  logic [63:0] select_line;
  logic pick_active;
  logic pick_ended;
  logic pick_flag;
  logic [7:0] pick_position;
  logic pick_at_last;
  logic pick_line_valid;
  logic [7:0] pick_byte;

  assign select_line = line_data[select_context];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_active <= 1'b0;
    end else begin
      pick_active <= select_active;
    end
  end

  always_ff @(posedge clk) begin
    pick_ended <= select_ended;
    pick_flag <= select_flag;
    pick_position <= select_position;
    pick_at_last <= select_at_last;
    pick_line_valid <= line_valid[select_context];
    pick_byte <= select_line[8 * select_position[2:0] +: 8];
  end

  // S0: issue the turn
  logic byte_turn;
  logic header_turn;
  logic [1:0] turn_need;
  logic [1:0] op_need;
  logic op_ready;
  logic [1:0] issue_need;
  logic [4:0] reserved;
  logic [4:0] headroom;
  logic room;
  logic issue_valid;
  logic issue_turn;

  // A header turn reports the last byte's match, except for a chunk that scanned no byte
  assign byte_turn = pick_active && !pick_ended && pick_line_valid;
  assign header_turn = pick_active && pick_ended;
  assign turn_need = header_turn ? 2'd2 : ({1'b0, pick_flag} + {1'b0, pick_at_last});
  assign op_need = {1'b0, op_status};
  assign op_ready = op_pending && !op_issued;
  assign issue_need = op_ready ? op_need : turn_need;

  // A turn that can push events leaves one entry free for a credit pushed in the same cycle
  assign headroom = 5'(event_space) - reserved;
  assign room = (issue_need == 2'd0) || (headroom > 5'(issue_need));
  assign issue_op = op_ready && room;
  assign issue_turn = !op_ready && (byte_turn || header_turn) && room;
  assign issue_valid = issue_op || issue_turn;
  assign issue_advance = issue_turn && byte_turn;

  always_comb begin
    line_pop = '0;
    line_pop[turn_context] = issue_advance && ((pick_position[2:0] == 3'd7) || pick_at_last);
  end

  // S1: class lookup
  logic s1_valid;
  logic s1_op;
  logic s1_header;
  logic [CTX_BITS-1:0] s1_context;
  logic [7:0] s1_index;
  logic s1_emit;
  logic s1_last;
  logic [1:0] s1_need;
  logic [7:0] s1_byte;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      s1_op <= issue_op;
      s1_header <= header_turn;
      s1_context <= turn_context;
      s1_index <= header_turn ? pick_position : pick_position - 8'd1;
      s1_emit <= issue_turn && pick_flag;
      s1_last <= pick_at_last;
      s1_need <= issue_need;
      s1_byte <= issue_op ? op_row_q : pick_byte;
    end
  end

  logic [3:0] t0_class;

  rxe_scan_class_map u_class_map (
    .clk(clk),
    .write_enable(class_write_q),
    .write_byte(class_byte_q),
    .write_class(class_value_q),
    .read_enable(s1_valid),
    .read_byte(s1_byte),
    .read_class(t0_class)
  );

  // T0: header read
  logic t0_valid;
  logic t0_op;
  logic t0_header;
  logic [7:0] t0_index;
  logic t0_emit;
  logic t0_last;
  logic [1:0] t0_need;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t0_valid <= 1'b0;
    end else begin
      t0_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      t0_op <= s1_op;
      t0_header <= s1_header;
      t0_context <= s1_context;
      t0_index <= s1_index;
      t0_emit <= s1_emit;
      t0_last <= s1_last;
      t0_need <= s1_need;
    end
  end

  logic op_header;
  logic header_ce;
  logic header_we;
  logic [7:0] header_addr;
  logic [63:0] header_rdata;

  assign op_header = (op_table_q == TABLE_HEADER) && (op_read || op_write);
  assign header_ce = t0_valid && (!t0_op || op_header);
  assign header_we = t0_valid && t0_op && op_write && (op_table_q == TABLE_HEADER);
  assign header_addr = t0_op ? op_row_q : read_state;

  rxe_sram_256x64 u_header (
    .clk(clk),
    .ce(header_ce),
    .we(header_we),
    .addr(header_addr),
    .wdata(op_data_q),
    .rdata(header_rdata),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_inject(header_inject),
    .bist_fail(header_fail)
  );

  // T1: header word arrives
  logic t1_valid;
  logic t1_op;
  logic t1_header;
  logic [CTX_BITS-1:0] t1_context;
  logic [7:0] t1_index;
  logic t1_emit;
  logic t1_last;
  logic [1:0] t1_need;
  logic [3:0] t1_class;
  logic t1_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t1_read <= 1'b0;
    end else begin
      t1_valid <= t0_valid;
      t1_read <= header_ce && !header_we;
    end
  end

  always_ff @(posedge clk) begin
    if (t0_valid) begin
      t1_op <= t0_op;
      t1_header <= t0_header;
      t1_context <= t0_context;
      t1_index <= t0_index;
      t1_emit <= t0_emit;
      t1_last <= t0_last;
      t1_need <= t0_need;
      t1_class <= t0_class;
    end
  end

  logic t2_valid;
  logic t2_op;
  logic t2_header;
  logic [CTX_BITS-1:0] t2_context;
  logic [7:0] t2_index;
  logic t2_emit;
  logic t2_last;
  logic [1:0] t2_need;
  logic [3:0] t2_class;
  logic [15:0] t2_class_bit;
  logic [15:0] t2_below_mask;
  logic [63:0] header_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (t1_valid) begin
      t2_op <= t1_op;
      t2_header <= t1_header;
      t2_context <= t1_context;
      t2_index <= t1_index;
      t2_emit <= t1_emit;
      t2_last <= t1_last;
      t2_need <= t1_need;
      t2_class <= t1_class;
      t2_class_bit <= 16'd1 << t1_class;
      t2_below_mask <= (16'd1 << t1_class) - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (t1_read) begin
      header_word <= header_rdata;
    end
  end

  // T2: class bit, bitmap count and row address, with the class masks made at T1
  logic [15:0] bitmap;
  logic [15:0] below;
  logic [4:0] below_count;
  logic class_hit;
  logic [7:0] transition_row;
  logic op_transition;
  logic transition_ce;
  logic transition_we;
  logic [7:0] transition_addr;
  logic [127:0] transition_rdata;

  assign bitmap = header_word[31:16];
  assign class_hit = |(bitmap & t2_class_bit);
  assign below = bitmap & t2_below_mask;

  always_comb begin
    below_count = '0;
    for (int i = 0; i < 15; i++) begin
      below_count = below_count + 5'(below[i]);
    end
  end

  assign transition_row = header_word[15:8] + {7'd0, below_count[3]};
  assign op_transition = (op_table_q == TABLE_TRANSITION) && (op_read || op_write);
  assign transition_ce = t2_valid && (t2_op ? op_transition : (!t2_header && class_hit));
  assign transition_we = t2_valid && t2_op && op_write && (op_table_q == TABLE_TRANSITION);
  assign transition_addr = t2_op ? op_row_q : transition_row;

  rxe_sram_256x128 u_transition (
    .clk(clk),
    .ce(transition_ce),
    .we(transition_we),
    .addr(transition_addr),
    .wdata({op_data_q, staged_row}),
    .rdata(transition_rdata),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_inject(transition_inject),
    .bist_fail(transition_fail)
  );

  // Header and class words of a table read wait here until T4
  logic [31:0] read_word;

  always_ff @(posedge clk) begin
    if (t2_valid && t2_op) begin
      if (op_table_q == TABLE_CLASS) begin
        read_word <= {28'd0, t2_class};
      end else if (op_word_q[0]) begin
        read_word <= header_word[63:32];
      end else begin
        read_word <= header_word[31:0];
      end
    end
  end

  // T3: transition row arrives
  logic t3_valid;
  logic t3_op;
  logic t3_header;
  logic [CTX_BITS-1:0] t3_context;
  logic [7:0] t3_index;
  logic t3_emit;
  logic t3_last;
  logic [1:0] t3_need;
  logic [3:0] t3_class;
  logic t3_hit;
  logic [2:0] t3_entry;
  logic [7:0] t3_default;
  logic t3_default_accepts;
  logic [12:0] t3_rule;
  logic t3_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t3_valid <= 1'b0;
      t3_read <= 1'b0;
    end else begin
      t3_valid <= t2_valid;
      t3_read <= transition_ce && !transition_we;
    end
  end

  always_ff @(posedge clk) begin
    if (t2_valid) begin
      t3_op <= t2_op;
      t3_header <= t2_header;
      t3_context <= t2_context;
      t3_index <= t2_index;
      t3_emit <= t2_emit;
      t3_last <= t2_last;
      t3_need <= t2_need;
      t3_class <= t2_class;
      t3_hit <= class_hit && !t2_header && !t2_op;
      t3_entry <= below_count[2:0];
      t3_default <= header_word[7:0];
      t3_default_accepts <= header_word[46];
      t3_rule <= header_word[45:33];
    end
  end

  logic [3:0] t4_class;
  logic t4_hit;
  logic [2:0] t4_entry;
  logic [7:0] t4_default;
  logic t4_default_accepts;
  logic [12:0] t4_rule;
  logic [7:0] t4_index;
  logic t4_emit;
  logic [1:0] t4_need;
  logic [127:0] transition_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t4_valid <= 1'b0;
    end else begin
      t4_valid <= t3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (t3_valid) begin
      t4_op <= t3_op;
      t4_header <= t3_header;
      t4_context <= t3_context;
      t4_index <= t3_index;
      t4_emit <= t3_emit;
      t4_last <= t3_last;
      t4_need <= t3_need;
      t4_class <= t3_class;
      t4_hit <= t3_hit;
      t4_entry <= t3_entry;
      t4_default <= t3_default;
      t4_default_accepts <= t3_default_accepts;
      t4_rule <= t3_rule;
    end
  end

  always_ff @(posedge clk) begin
    if (t3_read) begin
      transition_word <= transition_rdata;
    end
  end

  // T4: label check of every entry, then entry select
  logic [7:0] entry_next;
  logic entry_accepts;
  logic [7:0] entry_match;
  logic entry_ok;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      entry_match[j] = transition_word[16 * j + 12] && (transition_word[16 * j +: 4] == t4_class);
    end
  end

  assign entry_next = transition_word[16 * t4_entry + 4 +: 8];
  assign entry_accepts = transition_word[16 * t4_entry + 13];
  assign entry_ok = t4_hit && entry_match[t4_entry];
  assign next_state = entry_ok ? entry_next : t4_default;
  assign step_flag = entry_ok ? entry_accepts : t4_default_accepts;
  assign finish_valid = t4_valid && !t4_op;
  assign op_done = t4_valid && t4_op;
  assign status_clear = op_done && op_status;

  // Events
  logic [SLOT_BITS-1:0] turn_slot;
  logic [SLOT_BITS-1:0] credit_slot;
  logic turn_match;
  logic turn_done;
  logic [7:0] done_state;
  logic [31:0] read_value;
  logic [31:0] match_event;
  logic [31:0] done_event;
  logic [31:0] read_low_event;
  logic [31:0] read_high_event;
  logic [31:0] status_event;
  logic [31:0] credit_event;
  logic [1:0] base_push;
  logic [1:0] turn_push;
  logic turn_answer;
  logic [31:0] turn_first;
  logic [31:0] turn_second;
  logic [2:0] release_count;

  assign turn_slot = {pipe_id, t4_context};
  assign credit_slot = {pipe_id, credit_context};
  assign turn_match = finish_valid && t4_emit;
  assign turn_done = finish_valid && (t4_header || (t4_last && !step_flag));
  assign done_state = t4_header ? finish_state : next_state;
  assign read_value = (op_table_q == TABLE_TRANSITION) ? transition_word[32 * op_word_q +: 32] : read_word;

  assign match_event = {EV_MATCH, turn_slot, t4_rule, 5'd0, t4_index};
  assign done_event = {EV_DONE, turn_slot, 18'd0, done_state};
  assign read_low_event = {EV_READ, 13'd0, 1'b0, read_value[15:0]};
  assign read_high_event = {EV_READ, 13'd0, 1'b1, read_value[31:16]};
  assign status_event = {EV_CREDIT, 1'b1, 24'd0, status_fail};
  assign credit_event = {EV_CREDIT, 1'b0, credit_slot, 24'd0, credit_release};

  // A context's release goes before its credit, so the top never sees the credit of a chunk
  // ahead of the release of the chunk before it
  always_comb begin
    credit_context = '0;
    credit_release = 1'b0;
    for (int k = CONTEXTS - 1; k >= 0; k--) begin
      if (credit_ready[k] || release_ready[k]) begin
        credit_context = CTX_BITS'(k);
        credit_release = release_ready[k];
      end
    end
  end

  // A read's two words leave through the same registers, as an answer rather than a push, and
  // hold the credit back for that cycle
  assign turn_answer = op_done && op_read;

  always_comb begin
    turn_first = match_event;
    turn_second = done_event;
    base_push = 2'd0;
    if (turn_answer) begin
      turn_first = read_low_event;
      turn_second = read_high_event;
    end else if (op_done && op_status) begin
      turn_first = status_event;
      base_push = 2'd1;
    end else if (turn_match) begin
      base_push = turn_done ? 2'd2 : 2'd1;
    end else if (turn_done) begin
      turn_first = done_event;
      base_push = 2'd1;
    end

    // Credits use a port that the turn leaves free, judged by its reservation to keep the
    // step result off this path
    credit_go = (|{credit_ready, release_ready}) && (!t4_valid || (t4_need != 2'd2)) && !turn_answer && (headroom != 5'd0);
    if (credit_go && (base_push == 2'd0)) begin
      turn_first = credit_event;
    end else if (credit_go) begin
      turn_second = credit_event;
    end
    turn_push = base_push + {1'b0, credit_go};
  end

  // T5: events are pushed from flops, and their reservation ends with the push
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_push <= '0;
      event_answer <= 1'b0;
      release_count <= '0;
    end else begin
      event_push <= turn_push;
      event_answer <= turn_answer;
      release_count <= (t4_valid ? 3'(t4_need) : 3'd0) + {2'd0, credit_go};
    end
  end

  // Bits [24:17] of a second event are always zero, and bit 29 is the pipe number of a DONE, so
  // neither is stored; a register with a constant input would leave its endpoint unconstrained.
  logic [1:0] second_kind;
  logic [3:0] second_slot;
  logic [16:0] second_low;

  always_ff @(posedge clk) begin
    if ((turn_push != 2'd0) || turn_answer) begin
      event_first <= turn_first;
      second_kind <= turn_second[31:30];
      second_slot <= turn_second[28:25];
      second_low <= turn_second[16:0];
    end
  end

  assign event_second = {second_kind, pipe_id & (second_kind == EV_DONE), second_slot, 8'd0, second_low};

  // Queue entries reserved by turns and credits not yet pushed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (issue_valid ? 5'(issue_need) : 5'd0) + {4'd0, credit_go} - 5'(release_count);
    end
  end

  assign busy = contexts_busy || op_pending || (reserved != 5'd0) || s1_valid || t0_valid || t1_valid || t2_valid || t3_valid || t4_valid;

endmodule

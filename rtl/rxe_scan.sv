// Scan partition of the regex stream inspection cluster
//
// The partition runs two transition pipes that share one chunk buffer and one upstream event
// bus. Downstream operations are registered at the ports and sorted here: beats go to the chunk
// buffer, chunk starts, final beats and table operations to their pipe, memory test operations
// to every macro.
// The whole partition runs on one root-gated clock whose enable flop sits on the ungated clock
// and is held on by reset, wake or any work in flight.
module rxe_scan
  import rxe_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic wake,

  input  logic dn_valid,
  input  logic [2:0] dn_op,
  input  logic [SLOT_BITS-1:0] dn_slot,
  input  logic [24:0] dn_aux,
  input  logic [63:0] dn_data,
  input  logic [1:0] dn_index,

  output logic up_valid,
  input  logic up_ready,
  output logic [31:0] up_data,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  localparam int MACROS = 2 * PIPES + 1;
  localparam int LINES = PIPES * CONTEXTS;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Root clock gate
  logic clock_enable;
  logic reset_n;
  logic busy;
  logic clk;

  always_ff @(posedge core_clk) begin
    clock_enable <= !core_rst_n || wake || busy;
    reset_n <= core_rst_n;
  end

  rxe_clock_gate u_root_gate (
    .clk(core_clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(clk)
  );

  // Downstream port registers
  // dn_valid_q takes the port reset, which the rest of the partition sees a cycle later,
  // so an operation in the first cycle after reset is kept and handled out of reset.
  logic dn_valid_q;
  logic [2:0] dn_op_q;
  logic [SLOT_BITS-1:0] dn_slot_q;
  logic [24:0] dn_aux_q;
  logic [63:0] dn_data_q;
  logic [1:0] dn_index_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      dn_valid_q <= 1'b0;
    end else begin
      dn_valid_q <= dn_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dn_valid) begin
      dn_op_q <= dn_op;
      dn_slot_q <= dn_slot;
      dn_aux_q <= dn_aux;
      dn_data_q <= dn_data;
      dn_index_q <= dn_index;
    end
  end

  // Operation decode
  logic beat_valid;
  logic first_valid;
  logic single_valid;
  logic final_valid;
  logic [7:0] final_last;
  logic table_valid;
  logic status_valid;
  logic bist_valid;
  logic [CTX_BITS-1:0] dn_context;
  logic dn_pipe;
  logic [$clog2(LINES)-1:0] dn_line;

  assign single_valid = dn_valid_q && (dn_op_q == OP_SINGLE);
  assign first_valid = (dn_valid_q && (dn_op_q == OP_FIRST)) || single_valid;
  assign beat_valid = (dn_valid_q && (dn_op_q == OP_BEAT)) || first_valid;
  assign final_valid = (dn_valid_q && (dn_op_q == OP_BEAT) && dn_aux_q[8]) || single_valid;
  assign final_last = single_valid ? dn_aux_q[15:8] : dn_aux_q[7:0];
  assign table_valid = dn_valid_q && ((dn_op_q == OP_WRITE) || (dn_op_q == OP_READ));
  assign status_valid = dn_valid_q && (dn_op_q == OP_STATUS);
  assign bist_valid = dn_valid_q && (dn_op_q == OP_BIST);
  assign dn_context = dn_slot_q[CTX_BITS-1:0];
  assign dn_pipe = dn_slot_q[SLOT_BITS-1];
  assign dn_line = $clog2(LINES)'(int'(dn_pipe) * CONTEXTS + int'(dn_context));

  // Start state
  // A marked FIRST is one pass of a joint transfer, which this partition scans from the sent state plus
  // its index. A SINGLE keeps its last byte index in aux[15:8], so its bit 8 is never a mark.
  logic first_mark;
  logic [7:0] first_start;

  assign first_mark = dn_op_q == OP_FIRST && dn_aux_q[8];
  assign first_start = first_mark ? dn_aux_q[7:0] + {6'd0, dn_index_q} : dn_aux_q[7:0];

  // Memory test
  logic bist_active;
  logic bist_read;
  logic bist_write;
  logic [7:0] bist_addr;
  logic bist_value;
  logic [MACROS-1:0] bist_inject;
  logic [MACROS-1:0] macro_fail;
  logic status_clear;
  logic [MACROS-1:0] fail_bits;
  logic bist_busy;

  rxe_scan_bist u_bist (
    .clk(clk),
    .rst_n(reset_n),
    .op_valid(bist_valid),
    .op_addr(dn_aux_q[7:0]),
    .op_write(dn_aux_q[8]),
    .op_read(dn_aux_q[9]),
    .op_value(dn_aux_q[10]),
    .op_inject(dn_aux_q[11]),
    .op_macro(dn_aux_q[14:12]),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_inject(bist_inject),
    .macro_fail(macro_fail),
    .status_clear(status_clear),
    .fail_bits(fail_bits),
    .busy(bist_busy)
  );

  // Chunk buffer
  logic [PIPES-1:0] final_empty;
  logic [LINES-1:0] line_valid;
  logic [LINES-1:0][63:0] line_data;
  logic [LINES-1:0] line_pop;
  logic [LINES-1:0] fill_done;
  logic [LINES-1:0] last_rows_left;
  logic chunk_busy;

  rxe_scan_chunk_buffer u_chunk_buffer (
    .clk(clk),
    .rst_n(reset_n),
    .beat_valid(beat_valid),
    .beat_first(first_valid),
    .beat_final(final_valid),
    .beat_line(dn_line),
    .beat_skip_half(dn_aux_q[23:19]),
    .beat_last_half(final_last[7:3]),
    .beat_empty(final_empty[dn_pipe]),
    .beat_data(dn_data_q),
    .line_valid(line_valid),
    .line_data(line_data),
    .line_pop(line_pop),
    .fill_done(fill_done),
    .last_rows_left(last_rows_left),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_inject(bist_inject[MACROS-1]),
    .bist_fail(macro_fail[MACROS-1]),
    .busy(chunk_busy)
  );

  // Transition pipes
  logic [PIPES-1:0][1:0] event_push;
  logic [PIPES-1:0] event_answer;
  logic [PIPES-1:0][31:0] event_first;
  logic [PIPES-1:0][31:0] event_second;
  logic [PIPES-1:0][3:0] event_space;
  logic [PIPES-1:0] status_clears;
  logic [PIPES-1:0] pipe_busy;

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    logic pipe_select;

    // STATUS goes to pipe 0 to order its event with the others
    assign pipe_select = (table_valid && (int'(dn_pipe) == p)) || (status_valid && (p == 0));

    rxe_scan_pipe u_pipe (
      .clk(clk),
      .rst_n(reset_n),
      .pipe_id(1'(p)),
      .first_valid(first_valid && (int'(dn_pipe) == p)),
      .final_valid(final_valid && (int'(dn_pipe) == p)),
      .chunk_context(dn_context),
      .first_start(first_start),
      .first_skip(dn_aux_q[23:16]),
      .first_cont(dn_aux_q[24]),
      .final_last(final_last),
      .final_empty(final_empty[p]),
      .line_valid(line_valid[p*CONTEXTS +: CONTEXTS]),
      .line_data(line_data[p*CONTEXTS +: CONTEXTS]),
      .line_pop(line_pop[p*CONTEXTS +: CONTEXTS]),
      .fill_done(fill_done[p*CONTEXTS +: CONTEXTS]),
      .last_rows_left(last_rows_left[p*CONTEXTS +: CONTEXTS]),
      .op_valid(pipe_select),
      .op_code(dn_op_q),
      .op_table(dn_aux_q[9:8]),
      .op_row(dn_aux_q[7:0]),
      .op_half(dn_aux_q[10]),
      .op_word(dn_aux_q[12:11]),
      .op_data(dn_data_q),
      .status_fail(fail_bits),
      .status_clear(status_clears[p]),
      .event_space(event_space[p]),
      .event_push(event_push[p]),
      .event_answer(event_answer[p]),
      .event_first(event_first[p]),
      .event_second(event_second[p]),
      .bist_active(bist_active),
      .bist_read(bist_read),
      .bist_write(bist_write),
      .bist_addr(bist_addr),
      .bist_value(bist_value),
      .header_inject(bist_inject[2*p]),
      .transition_inject(bist_inject[2*p+1]),
      .header_fail(macro_fail[2*p]),
      .transition_fail(macro_fail[2*p+1]),
      .busy(pipe_busy[p])
    );
  end

  assign status_clear = |status_clears;

  // Upstream events
  logic events_busy;

  rxe_scan_events u_events (
    .clk(clk),
    .rst_n(reset_n),
    .push(event_push),
    .answer(event_answer),
    .push_first(event_first),
    .push_second(event_second),
    .space(event_space),
    .up_ready(up_ready),
    .up_valid(up_valid),
    .up_data(up_data),
    .busy(events_busy)
  );

  assign busy = dn_valid_q || bist_busy || chunk_busy || events_busy || (|pipe_busy);

endmodule

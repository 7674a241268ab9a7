// Busy contexts at the four partitions' ports over the full-load window that test=full_load marks
module rxe_busy_monitor (
  input logic clk,
  input logic [3:0] rst_n,
  input logic [3:0] dn_valid,
  input logic [3:0][2:0] dn_op,
  input logic [3:0][3:0] dn_slot,
  input logic [3:0] up_valid,
  input logic [3:0][31:0] up_data
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PARTITIONS = 4;
  localparam int SLOTS = 16;
  localparam int CONTEXTS = PARTITIONS * SLOTS;
  localparam int MIN_WINDOW_CYCLES = 1000;

  // Downstream operations and upstream events of the partition interface
  localparam logic [2:0] OP_FIRST = 3'd2;
  localparam logic [2:0] OP_SINGLE = 3'd7;
  localparam logic [1:0] EVENT_DONE = 2'd1;

  localparam string WINDOW_START = "full_load_start_ns";
  localparam string WINDOW_END = "full_load_end_ns";

  string test_name;
  bit enabled;

  // Chunks sent to each slot and not yet done; a context holds at most two
  int chunks [PARTITIONS][SLOTS];

  // Window, as the bench's time marks give it
  int marks_seen;
  bit window_open;
  int windows_opened;
  int windows_closed;
  realtime window_start_ns;
  realtime window_end_ns;
  longint window_start_cycle;
  longint window_end_cycle;

  // Counts over the window
  longint window_cycles;
  longint busy_sum;
  longint partition_sum [PARTITIONS];
  longint cycles_short;
  int busy_least;
  realtime first_short_ns;
  int starts_in_window;
  bit start_seen;
  longint last_start_cycle;
  longint start_before_window;
  bit done_seen;
  longint first_done_cycle;
  int stray_done;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "inorder";
    enabled = test_name == "full_load";
    marks_seen = 0;
    window_open = 1'b0;
    windows_opened = 0;
    windows_closed = 0;
    window_cycles = 0;
    busy_sum = 0;
    cycles_short = 0;
    busy_least = CONTEXTS;
    starts_in_window = 0;
    start_seen = 1'b0;
    start_before_window = -1;
    done_seen = 1'b0;
    stray_done = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      partition_sum[p] = 0;
      for (int s = 0; s < SLOTS; s++) chunks[p][s] = 0;
    end
  end

  // Ports are sampled between rising edges, where every registered value has settled. A context is
  // counted busy from the cycle of its FIRST or SINGLE through the cycle of its DONE.
  always @(negedge clk) if (enabled) begin
    int busy;
    int partition_busy;
    longint cycle;

    cycle = rxe_inside_tb.bench.cycle;

    if (rxe_inside_tb.bench.figure_marks != marks_seen) begin
      marks_seen = rxe_inside_tb.bench.figure_marks;
      if (rxe_inside_tb.bench.figure_mark == WINDOW_START && windows_opened == 0) begin
        window_open = 1'b1;
        windows_opened++;
        window_start_ns = $realtime;
        window_start_cycle = cycle;
        if (start_seen) start_before_window = cycle - last_start_cycle;
      end else if (rxe_inside_tb.bench.figure_mark == WINDOW_END && window_open) begin
        window_open = 1'b0;
        windows_closed++;
        window_end_ns = $realtime;
        window_end_cycle = cycle;
      end
    end

    busy = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (rst_n[p] !== 1'b1) begin
        for (int s = 0; s < SLOTS; s++) chunks[p][s] = 0;
        continue;
      end

      if (dn_valid[p] === 1'b1 && (dn_op[p] == OP_FIRST || dn_op[p] == OP_SINGLE)) begin
        chunks[p][dn_slot[p]]++;
        if (window_open) starts_in_window++;
        if (windows_closed == 0) begin
          start_seen = 1'b1;
          last_start_cycle = cycle;
        end
      end

      partition_busy = 0;
      for (int s = 0; s < SLOTS; s++) if (chunks[p][s] > 0) partition_busy++;
      busy += partition_busy;
      if (window_open) partition_sum[p] += longint'(partition_busy);

      if (up_valid[p] === 1'b1 && up_data[p][31:30] == EVENT_DONE) begin
        if (chunks[p][up_data[p][29:26]] == 0) begin
          $display("BUSY ERROR DONE of slot %0d of u_scan%0d at %0.1f ns, which had no chunk", up_data[p][29:26], p,
                   $realtime);
          stray_done++;
        end else begin
          chunks[p][up_data[p][29:26]]--;
        end
        if (windows_opened > 0 && !done_seen) begin
          done_seen = 1'b1;
          first_done_cycle = cycle;
        end
      end
    end

    if (window_open) begin
      window_cycles++;
      busy_sum += longint'(busy);
      if (busy < busy_least) busy_least = busy;
      if (busy < CONTEXTS) begin
        if (cycles_short == 0) first_short_ns = $realtime;
        cycles_short++;
      end
    end
  end

  // Verdict once the bench has finished. The margins say how far the window's edges lie from the last
  // FIRST or SINGLE before its end and from the first DONE after its start.
  final if (enabled) begin
    if (windows_opened > 0) begin
      $display("BUSY window %s to %s: %0d cycles, from %0.1f to %0.1f ns", WINDOW_START, WINDOW_END, window_cycles,
               window_start_ns, windows_closed > 0 ? window_end_ns : $realtime);
      if (starts_in_window > 0)
        $display("BUSY %0d FIRST or SINGLE in the window, the last %0d cycles before its end", starts_in_window,
                 window_end_cycle - last_start_cycle);
      else if (start_before_window >= 0)
        $display("BUSY no FIRST or SINGLE in the window, the last %0d cycles before it opened", start_before_window);
      if (done_seen && windows_closed > 0 && first_done_cycle > window_end_cycle)
        $display("BUSY first DONE after the window opened: %0d cycles after its end", first_done_cycle - window_end_cycle);
      else if (done_seen)
        $display("BUSY first DONE after the window opened: %0d cycles after its start, inside the window",
                 first_done_cycle - window_start_cycle);
    end
    if (window_cycles > 0) begin
      $display("FIGURE full_load_window_cycles %0d", window_cycles);
      $display("FIGURE full_load_busy_contexts %0.2f", real'(busy_sum) / real'(window_cycles));
      for (int p = 0; p < PARTITIONS; p++)
        $display("FIGURE full_load_busy_contexts_u_scan%0d %0.2f", p, real'(partition_sum[p]) / real'(window_cycles));
      $display("FIGURE full_load_busy_least %0d", busy_least);
    end

    if (windows_opened == 0) begin
      $display("BUSY FAIL: the window %s to %s was never opened", WINDOW_START, WINDOW_END);
    end else if (windows_closed == 0) begin
      $display("BUSY FAIL: the window %s to %s never closed", WINDOW_START, WINDOW_END);
    end else if (window_cycles == 0) begin
      $display("BUSY FAIL: the window is empty");
    end else if (window_cycles < longint'(MIN_WINDOW_CYCLES)) begin
      $display("BUSY FAIL: the window lasts %0d cycles, fewer than %0d", window_cycles, MIN_WINDOW_CYCLES);
    end else if (stray_done > 0) begin
      $display("BUSY FAIL: %0d DONE events of slots that had no chunk", stray_done);
    end else if (cycles_short > 0) begin
      $display("BUSY FAIL: fewer than %0d contexts busy in %0d of %0d cycles, from %0.1f ns (least %0d, mean %0.2f)",
               CONTEXTS, cycles_short, window_cycles, first_short_ns, busy_least,
               real'(busy_sum) / real'(window_cycles));
    end else begin
      $display("BUSY PASS: %0d contexts busy in every one of %0d cycles", CONTEXTS, window_cycles);
    end
  end

endmodule

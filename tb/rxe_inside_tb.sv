// Testbench runs with checks that look inside the cluster: idle clock gates, the merge walk rate and busy contexts
module rxe_inside_tb;
  timeunit 1ns;
  timeprecision 1ps;

  rxe_tb bench ();

  bind rxe_clock_gate rxe_gate_edges u_gate_edges (
    .gated_clk(gated_clk)
  );

  bind rxe_gap rxe_walk_monitor u_walk_monitor (.*);

  bind rxe_scan_events rxe_answer_monitor #(.PIPES(PIPES)) u_answer_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .answer(answer),
    .answer_valid(answer_valid),
    .answer_high_valid(answer_high_valid)
  );

  bind rxe_dispatch_table rxe_rule_close_monitor u_rule_close_monitor (
    .engine_idle(close_state == CLOSE_IDLE),
    .*
  );

  bind rxe_gap rxe_rule_walk_monitor u_rule_walk_monitor (
    .clk(clk),
    .walk_active(walk != WALK_IDLE),
    .walk_abort(walk_abort),
    .commits_idle(commits_idle),
    .chain_step(chain_step),
    .walk_drop(walk_drop)
  );

  bind rxe_dispatch rxe_rule_context_monitor u_rule_context_monitor (
    .clk(clk),
    .chunk_commit(sort_commit && !found),
    .replay_waits(start_valid),
    .replay_grant(start_grant),
    .first_waits(first_hold)
  );

  bind rxe_dispatch rxe_rule_park_monitor u_rule_park_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .park_split(park_split),
    .write_park(early_push && !early_chain),
    .push_context(current_context),
    .head_first_held(mixed_first),
    .replay_first_held(mixed_replay),
    .first_waits_parked(sort_state == SORT_DECIDE && found && want_send && !probe_credit && park_mixed
                        && found_context == park_context),
    .stale_final_parked(early_push && beat_last && write_stale),
    .stale_length_sent(early_length_go && early_length_stale),
    .park_count(park_count),
    .park_mixed(park_mixed),
    .park_back(park_context),
    .park_front(park_front),
    .context_credit(u_records.credit)
  );

  logic core_clk;

  assign core_clk = bench.core_clk;

  rxe_busy_monitor u_busy_monitor (
    .clk(core_clk),
    .rst_n({bench.dut.u_scan3.core_rst_n, bench.dut.u_scan2.core_rst_n, bench.dut.u_scan1.core_rst_n,
            bench.dut.u_scan0.core_rst_n}),
    .dn_valid({bench.dut.u_scan3.dn_valid, bench.dut.u_scan2.dn_valid, bench.dut.u_scan1.dn_valid,
               bench.dut.u_scan0.dn_valid}),
    .dn_op({bench.dut.u_scan3.dn_op, bench.dut.u_scan2.dn_op, bench.dut.u_scan1.dn_op, bench.dut.u_scan0.dn_op}),
    .dn_slot({bench.dut.u_scan3.dn_slot, bench.dut.u_scan2.dn_slot, bench.dut.u_scan1.dn_slot,
              bench.dut.u_scan0.dn_slot}),
    .up_valid({bench.dut.u_scan3.up_valid, bench.dut.u_scan2.up_valid, bench.dut.u_scan1.up_valid,
               bench.dut.u_scan0.up_valid}),
    .up_data({bench.dut.u_scan3.up_data, bench.dut.u_scan2.up_data, bench.dut.u_scan1.up_data,
              bench.dut.u_scan0.up_data})
  );

  string test_name;

  // Idle window: its marks come from the test, and so do the gates that must stay idle in it
  string window_start;
  string window_end;
  string window_name;
  bit window_open;
  bit window_all;
  logic [3:0] window_disabled;
  int windows_closed;
  int marks_seen;

  // Gate results; the check holds only while scan_en is low
  int scan_cycles = 0;
  int gates_found;
  int gates_checked;
  int gate_failures;

  // Walk results
  int chains_open;
  int walks_measured;
  int walk_misses;
  int walk_faults;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "inorder";
    window_open = 1'b0;
    window_all = 1'b0;
    window_disabled = 4'h0;
    windows_closed = 0;
    marks_seen = 0;
    case (test_name)
      "idle": begin
        window_start = "idle_start_ns";
        window_end = "idle_end_ns";
      end
      "partial": begin
        window_start = "partial_start_ns";
        window_end = "partial_end_ns";
      end
      default: begin
        window_start = "";
        window_end = "";
      end
    endcase
    window_name = $sformatf("%s to %s", window_start, window_end);
  end

  // CTRL as last written on the bus; bits 7:4 enable the partitions
  logic [31:0] ctrl_written = 32'h000000F0;
  bit ctrl_data_phase = 1'b0;

  always @(posedge bench.fabric_clk) begin
    if (bench.core_rst_n !== 1'b1) ctrl_written <= 32'h000000F0;
    if (bench.ahb_hready === 1'b1) begin
      if (ctrl_data_phase && bench.ahb_hresp === 1'b0) ctrl_written <= bench.ahb_hwdata;
      ctrl_data_phase <= bench.ahb_hsel === 1'b1 && bench.ahb_htrans[1] === 1'b1 && bench.ahb_hwrite === 1'b1
          && bench.ahb_haddr == 18'h00004;
    end
  end

  // Window marks, taken between rising edges so that no gate edge races them. The register access just
  // before a mark still ends its crossing handshake on the core side for a few cycles (request synchronized,
  // acknowledge dropped), so the window opens SETTLE_CYCLES after its mark.
  localparam int SETTLE_CYCLES = 16;
  int settle_left = 0;

  always @(negedge core_clk) begin
    if (window_open && bench.scan_en !== 1'b0) scan_cycles++;
    if (settle_left > 0) begin
      settle_left--;
      if (settle_left == 0) begin
        $display("WINDOW %s opens at %0.1f ns, idle expected of %s", window_name, $realtime,
                 window_all ? "every gate" : $sformatf("the gates of partitions %b (disabled in CTRL)", window_disabled));
        window_open = 1'b1;
      end
    end
    if (bench.figure_marks != marks_seen) begin
      marks_seen = bench.figure_marks;
      if (window_start != "" && bench.figure_mark == window_start && !window_open && windows_closed == 0) begin
        window_all = test_name == "idle";
        window_disabled = test_name == "idle" ? 4'hF : ~ctrl_written[7:4];
        settle_left = SETTLE_CYCLES;
      end else if (window_open && bench.figure_mark == window_end) begin
        window_open = 1'b0;
        windows_closed++;
        $display("WINDOW %s closes at %0.1f ns", window_name, $realtime);
      end
    end
  end

  // Requests of the rule cases brought together
  int close_flush_age;
  int close_flush_full;
  int close_full_age;
  int close_engine_pair;
  int walk_closed;
  int walk_closed_queued;
  int walk_stale;
  int walk_stale_chained;
  int chunk_over_replay;
  int park_behind;
  int park_write_side;
  int park_first_held;
  int park_replay_held;
  int park_first_waits;
  int park_stale_final;
  int park_stale_length;
  int park_credit_held;

  function automatic void reach_verdict();
    string missing;
    missing = "";
    case (test_name)
      "rules_close": begin
        $display("REACHED FLUSH with age-out %0d, FLUSH with FULL %0d, FULL with age-out %0d, waiting FLUSH with another cause %0d",
                 close_flush_age, close_flush_full, close_full_age, close_engine_pair);
        if (close_flush_age == 0) missing = {missing, " FLUSH with age-out in one cycle,"};
        if (close_flush_full == 0) missing = {missing, " FLUSH with FULL in one cycle,"};
        if (close_full_age == 0) missing = {missing, " FULL with age-out in one cycle,"};
        if (close_engine_pair == 0) missing = {missing, " a waiting FLUSH offered with another cause,"};
      end
      "rules_walk": begin
        $display("REACHED walks closed while active %0d (%0d with records queued), slots released by walks %0d (%0d after a commit)",
                 walk_closed, walk_closed_queued, walk_stale, walk_stale_chained);
        if (walk_closed_queued == 0) missing = {missing, " close of an active walk with records queued,"};
        if (walk_stale_chained == 0) missing = {missing, " stale slot found after a commit,"};
      end
      "rules_context": begin
        $display("REACHED chunks taking a context that a pass or rescan waits for %0d", chunk_over_replay);
        if (chunk_over_replay == 0) missing = {missing, " chunk and replay for one context,"};
      end
      "rules_park": begin
        $display("REACHED chunks parked at the write side %0d, behind another %0d, stale finals parked at the write side %0d (%0d lengths sent from the park's register)",
                 park_write_side, park_behind, park_stale_final, park_stale_length);
        $display("REACHED first beats for a slot parked behind another waiting for its credit %0d, reaching the head %0d from the queue and %0d from a replay, cycles with a parked slot's credit held %0d",
                 park_first_waits, park_first_held, park_replay_held, park_credit_held);
        if (park_first_waits == 0) missing = {missing, " a FIRST for a slot parked behind another,"};
        if (park_stale_length == 0) missing = {missing, " a stale final beat parked at the write side with its length from the park,"};
        if (park_behind == 0) missing = {missing, " a chunk parked behind another,"};
        // The FIRST paths are out of reach while no parked slot holds its credit, and this case must change once one does
        if (park_credit_held != 0) begin
          $display("REACH FAIL: a slot held its credit while its beats were parked in %0d cycles, so a FIRST can meet its parked chunk",
                   park_credit_held);
          return;
        end
      end
      default: return;
    endcase
    if (missing == "") $display("REACH PASS: %s", test_name);
    else $display("REACH FAIL: not reached:%s", missing.substr(0, missing.len() - 2));
  endfunction

  // Verdicts once the bench has finished
  final begin
    reach_verdict();
    if (window_start != "") begin
      if (windows_closed != 1 || window_open) begin
        $display("GATES FAIL: the window %s did not open and close once", window_name);
      end else if (scan_cycles > 0) begin
        $display("GATES FAIL: scan_en was not low in %0d cycles of the window", scan_cycles);
      end else if (gates_found == 0 || gates_checked != gates_found) begin
        $display("GATES FAIL: %0d gates found, %0d checked", gates_found, gates_checked);
      end else if (gate_failures > 0) begin
        $display("GATES FAIL: %0d of %0d gates gave edges while idle", gate_failures, gates_found);
      end else begin
        $display("GATES PASS: %0d gates checked in %s", gates_found, window_name);
      end
    end
    if (test_name == "walk") begin
      if (walks_measured == 0 || chains_open != 0) begin
        $display("WALK RATE FAIL: %0d walks measured, %0d chains never walked", walks_measured, chains_open);
      end else if (walk_faults > 0) begin
        $display("WALK RATE FAIL: %0d of %0d walks were not resolved from ended passes", walk_faults, walks_measured);
      end else if (walk_misses > 0) begin
        $display("WALK RATE MISS: %0d of %0d walks over their limit", walk_misses, walks_measured);
      end else begin
        $display("WALK RATE PASS: %0d walks", walks_measured);
      end
    end
  end

endmodule

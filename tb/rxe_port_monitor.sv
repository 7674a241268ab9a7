// Checks of the downstream and upstream buses at the ports of the four partitions
module rxe_port_monitor (
  input logic core_clk,
  input logic [3:0] rst_n,
  input logic [3:0] dn_valid,
  input logic [2:0] dn_op,
  input logic [3:0] dn_slot,
  input logic [24:0] dn_aux,
  input logic [3:0][1:0] dn_index,
  input logic [3:0] up_valid,
  input logic [3:0][31:0] up_data,
  input logic in_first_taken,
  input longint cycle,
  input logic [63:0] check_word,
  input int checks
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [2:0] OP_BEAT = 3'd1;
  localparam logic [2:0] OP_FIRST = 3'd2;
  localparam logic [2:0] OP_BIST = 3'd5;
  localparam logic [2:0] OP_SINGLE = 3'd7;

  // Window kinds, as model/make_cases.py writes them
  localparam int WINDOW_NONE = 0;
  localparam int WINDOW_SHORT = 1;
  localparam int WINDOW_JOINT = 2;
  localparam int WINDOW_RESCAN = 3;
  localparam int WINDOW_COLLIDE = 4;
  localparam int WINDOW_CUT = 5;
  localparam int WINDOW_DIRECT = 6;
  localparam int WINDOW_MODE = 7;

  localparam int MAX_ERRORS = 20;

  int errors = 0;
  int transfers = 0;
  int joint_transfers = 0;
  int windows = 0;

  function automatic void port_error(string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("[cycle %0d] PORT ERROR %s", cycle, message);
  endfunction

  // Per partition and slot: chunks sent and not yet credited, released or done, and the chunk being received
  int uncredited [4][16];
  int unreleased [4][16];
  int undone [4][16];
  bit receiving [4][16];
  int beats [4][16];
  logic [3:0] chunk_mask [4][16];
  int chunk_entry [4][16];

  // Chunk starts seen in the current window
  typedef struct {
    longint at;
    logic [3:0] mask;
    logic [3:0] slot;
    bit marked;
    bit single;
    logic [7:0] start;
    logic [7:0] last;
    int beats;
    bit ended;
    bit beats_joint;
  } start_t;

  start_t starts [$];

  logic [63:0] window;
  int window_kind;
  longint window_first_taken;
  bit window_cut_reached;

  // Collisions of a direct chunk with a joint transfer: the calibrated joint start of each partition's
  // setup, and the distances in cycles of direct chunks ahead of it
  longint collide_joint [4];
  bit collide_calibrated [4];
  int collide_outcome [4][int];
  logic [3:0] collide_slot [4];

  function automatic int count_bits(logic [3:0] mask);
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  function automatic string start_text(start_t e);
    return $sformatf("%s to slot %0d of partitions %b at cycle %0d, start %0d, last %0d%s", e.single ? "SINGLE" : "FIRST",
                     e.slot, e.mask, e.at, e.start, e.last, e.marked ? ", marked" : "");
  endfunction

  // Start states of candidates S to S + 3 that the window's passes cover, each once
  function automatic bit candidates_once(logic [7:0] base, logic [7:0] seen [$], string what);
    int count [4];
    bit ok;
    ok = 1'b1;
    count = '{0, 0, 0, 0};
    foreach (seen[k]) begin
      logic [7:0] offset;
      offset = seen[k] - base;
      if (offset > 3) begin
        port_error($sformatf("%s: a pass starts from state %0d, outside the candidates %0d to %0d", what, seen[k], base,
                             8'(base + 3)));
        ok = 1'b0;
      end else begin
        count[offset]++;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (count[k] != 1) begin
        port_error($sformatf("%s: candidate %0d (state %0d) has %0d passes", what, k, 8'(base + k), count[k]));
        ok = 1'b0;
      end
    end
    return ok;
  endfunction

  function automatic void close_window();
    logic [7:0] base;
    logic [7:0] last;
    logic [3:0] enabled;
    int part;
    logic [7:0] seen [$];
    int marked;
    string what;
    base = window[15:8];
    last = window[23:16];
    enabled = window[27:24];
    part = int'(window[29:28]);
    what = $sformatf("window %0d (kind %0d)", windows, window_kind);
    foreach (starts[k]) begin
      if (!starts[k].ended && window_kind != WINDOW_CUT && window_kind != WINDOW_NONE && window_kind != WINDOW_COLLIDE
          && window_kind != WINDOW_MODE)
        port_error($sformatf("%s: %s has not ended", what, start_text(starts[k])));
    end
    case (window_kind)
      WINDOW_SHORT: begin
        foreach (starts[k]) begin
          if (!starts[k].single || starts[k].marked || count_bits(starts[k].mask) != 1 || starts[k].last != last)
            port_error($sformatf("%s: a held chunk of %0d bytes went as %s, expected unmarked SINGLEs to one partition each",
                                 what, last + 1, start_text(starts[k])));
          seen.push_back(starts[k].start);
        end
        void'(candidates_once(base, seen, what));
      end
      WINDOW_JOINT: begin
        marked = 0;
        foreach (starts[k]) begin
          if (starts[k].marked) begin
            marked++;
            joint_transfers++;
            if (starts[k].mask != enabled || starts[k].single || starts[k].start != base || starts[k].last != last
                || !starts[k].beats_joint)
              port_error($sformatf("%s: joint transfer %s with beats %s, expected FIRST to partitions %b from %0d, last %0d",
                                   what, start_text(starts[k]), starts[k].beats_joint ? "together" : "apart", enabled,
                                   base, last));
            for (int p = 0; p < 4; p++) if (starts[k].mask[p]) seen.push_back(starts[k].start + 8'(p));
          end else begin
            if (count_bits(starts[k].mask) != 1 || (starts[k].mask & ~enabled) != 4'h0 || starts[k].last != last)
              port_error($sformatf("%s: %s, expected a pass on its own to one enabled partition (%b)", what,
                                   start_text(starts[k]), enabled));
            seen.push_back(starts[k].start);
          end
        end
        if (marked != 1) port_error($sformatf("%s: %0d joint transfers, expected one to partitions %b", what, marked, enabled));
        void'(candidates_once(base, seen, what));
      end
      WINDOW_RESCAN: begin
        marked = 0;
        foreach (starts[k]) begin
          if (starts[k].marked || count_bits(starts[k].mask) != 1)
            port_error($sformatf("%s: %s, expected unmarked chunks to one partition each", what, start_text(starts[k])));
          if (starts[k].start == base && starts[k].last == last) marked++;
        end
        if (starts.size() != 2 || marked == 0)
          port_error($sformatf("%s: %0d chunks started, expected the gap's chunk and one rescan from %0d, last %0d", what,
                               starts.size(), base, last));
      end
      WINDOW_COLLIDE: close_collide(part, what);
      WINDOW_CUT: begin
        marked = 0;
        foreach (starts[k]) if (starts[k].marked && starts[k].mask == enabled) marked++;
        if (marked == 0) port_error($sformatf("%s: no joint transfer to partitions %b before the reset", what, enabled));
        if (!window_cut_reached) port_error($sformatf("%s: the core reset did not come during a joint transfer", what));
        else $display("REACH core reset while a joint chunk's beats were being sent (window %0d)", windows);
      end
      WINDOW_DIRECT: begin
        foreach (starts[k]) begin
          if (starts[k].marked || starts[k].mask != 4'(1 << part))
            port_error($sformatf("%s: %s, expected an unmarked chunk to partition %0d", what, start_text(starts[k]), part));
        end
        if (starts.size() != int'(base))
          port_error($sformatf("%s: %0d chunks started, expected %0d", what, starts.size(), base));
      end
      WINDOW_MODE: begin
        marked = 0;
        foreach (starts[k]) if (starts[k].marked && starts[k].mask == enabled) marked++;
        if (marked == 0) port_error($sformatf("%s: no joint transfer to partitions %b", what, enabled));
      end
      default: ;
    endcase
    starts.delete();
    for (int p = 0; p < 4; p++) for (int s = 0; s < 16; s++) chunk_entry[p][s] = -1;
  endfunction

  // A direct SINGLE to the partition of the setup, and the joint transfer of the held chunk sent just before it
  function automatic void close_collide(int part, string what);
    int direct;
    int joint;
    longint ahead;
    direct = -1;
    joint = -1;
    foreach (starts[k]) begin
      if (starts[k].marked && joint < 0) joint = k;
      if (starts[k].single && !starts[k].marked && direct < 0) direct = k;
    end
    if (window[30]) begin
      if (joint < 0) begin
        port_error($sformatf("%s: no joint transfer in the setup of partition %0d without a direct chunk", what, part));
      end else begin
        collide_joint[part] = starts[joint].at - window_first_taken;
        collide_slot[part] = starts[joint].slot;
        collide_calibrated[part] = 1'b1;
        $display("COLLIDE partition %0d: joint transfer to slot %0d, %0d cycles after the held chunk's first beat", part,
                 starts[joint].slot, collide_joint[part]);
      end
      return;
    end
    if (direct < 0 || !collide_calibrated[part]) begin
      port_error($sformatf("%s: no direct SINGLE, or no joint transfer measured for partition %0d", what, part));
      return;
    end

    // The direct chunk either takes the slot that the joint transfer took without it, or finds it taken. The
    // round is known by the script's step (window[15:8]); a chunk that lost the slot reaches the bus later.
    ahead = collide_joint[part] - (starts[direct].at - window_first_taken);
    if (starts[direct].mask == 4'(1 << part) && starts[direct].slot == collide_slot[part]) begin
      collide_outcome[part][int'(window[15:8])] = 1;
    end else if (joint >= 0 && starts[joint].slot == collide_slot[part] && starts[joint].mask[part]) begin
      collide_outcome[part][int'(window[15:8])] = 0;
    end else begin
      port_error($sformatf("%s: neither the direct chunk nor the joint transfer took slot %0d of partition %0d", what,
                           collide_slot[part], part));
      return;
    end
    $display("COLLIDE partition %0d, step %0d: direct SINGLE to slot %0d of partitions %b on the bus %0d cycles ahead of the joint transfer's time, %s",
             part, window[15:8], starts[direct].slot, starts[direct].mask, ahead, joint < 0 ? "passes sent one at a time"
             : $sformatf("joint transfer to slot %0d of partitions %b", starts[joint].slot, starts[joint].mask));
    if (joint >= 0 && starts[joint].slot == starts[direct].slot && (starts[joint].mask & starts[direct].mask) != 4'h0)
      port_error($sformatf("%s: the joint transfer took slot %0d of partitions %b, which the direct chunk had taken", what,
                           starts[direct].slot, starts[joint].mask & starts[direct].mask));
  endfunction

  function automatic void open_window(logic [63:0] word);
    close_window();
    if (trace) $display("TRACE [cycle %0d] window %0d opens, kind %0d", cycle, windows + 1, word[7:0]);
    windows++;
    window = word;
    window_kind = int'(word[7:0]);
    window_first_taken = -1;
    window_cut_reached = 1'b0;
  endfunction

  function automatic void clear_partition(int p);
    for (int s = 0; s < 16; s++) begin
      uncredited[p][s] = 0;
      unreleased[p][s] = 0;
      undone[p][s] = 0;
      receiving[p][s] = 1'b0;
      beats[p][s] = 0;
      chunk_entry[p][s] = -1;
    end
  endfunction

  initial begin
    window = '0;
    window_kind = WINDOW_NONE;
    for (int p = 0; p < 4; p++) begin
      clear_partition(p);
      collide_calibrated[p] = 1'b0;
    end
  end

  int checks_seen = 0;
  bit trace;

  initial trace = $test$plusargs("port_trace");

  always @(negedge core_clk) begin
    logic [3:0] slot;
    logic [3:0] taken;
    int entry;

    if (checks != checks_seen) begin
      checks_seen = checks;
      open_window(check_word);
    end
    if (in_first_taken && window_first_taken < 0) begin
      window_first_taken = cycle;
      if (trace) $display("TRACE [cycle %0d] first chunk of window %0d taken", cycle, windows);
    end

    for (int p = 0; p < 4; p++) begin
      if (dn_index[p] !== 2'(p)) port_error($sformatf("u_scan%0d.dn_index reads %b", p, dn_index[p]));
      if (rst_n[p] !== 1'b1) begin
        if (window_kind == WINDOW_CUT) for (int s = 0; s < 16; s++) if (receiving[p][s] && chunk_mask[p][s] == window[27:24]
            && count_bits(chunk_mask[p][s]) > 1) window_cut_reached = 1'b1;
        clear_partition(p);
      end
    end

    // Upstream events
    for (int p = 0; p < 4; p++) begin
      if (rst_n[p] === 1'b1 && up_valid[p] === 1'b1) begin
        slot = up_data[p][28:25];
        if (up_data[p][31:30] == 2'd1) begin
          if (undone[p][up_data[p][29:26]] == 0) port_error($sformatf("DONE of slot %0d in partition %0d with no chunk",
                                                                     up_data[p][29:26], p));
          else undone[p][up_data[p][29:26]]--;
        end
        if (trace && up_data[p][31:30] == 2'd1) $display("TRACE [cycle %0d] DONE of slot %0d in partition %0d", cycle,
                                                         up_data[p][29:26], p);
        if (up_data[p][31:30] == 2'd2 && !up_data[p][29]) begin
          if (!up_data[p][0]) begin
            if (uncredited[p][slot] == 0) port_error($sformatf("CREDIT of slot %0d in partition %0d not owed", slot, p));
            else uncredited[p][slot]--;
          end else begin
            if (unreleased[p][slot] == 0) port_error($sformatf("RELEASE of slot %0d in partition %0d not owed", slot, p));
            else unreleased[p][slot]--;
          end
        end
      end
    end

    // Downstream operations; a partition in reset drops what it is sent
    taken = dn_valid & rst_n;
    if (taken !== 4'h0 && !$isunknown(taken)) begin
      slot = dn_slot;
      if (dn_op == OP_BIST) begin
        for (int p = 0; p < 4; p++) for (int s = 0; s < 16; s++)
          if (taken[p] && undone[p][s] > 0) port_error($sformatf("BIST while slot %0d of partition %0d scans", s, p));
      end else if (dn_op == OP_FIRST || dn_op == OP_SINGLE) begin
        start_t e;
        transfers++;
        e.at = cycle;
        e.mask = taken;
        e.slot = slot;
        e.single = dn_op == OP_SINGLE;
        e.marked = dn_op == OP_FIRST && dn_aux[8];
        e.start = dn_aux[7:0];
        e.last = e.single ? dn_aux[15:8] : 8'h0;
        e.beats = 1;
        e.ended = e.single;
        e.beats_joint = 1'b1;
        if (count_bits(taken) > 1 && !e.marked)
          port_error($sformatf("%s to several partitions without the mark", start_text(e)));
        if (e.marked && (dn_aux[24] || dn_aux[15:9] != 7'h0))
          port_error($sformatf("marked FIRST with cont or aux[15:9] set: aux 0x%07h", dn_aux));
        entry = starts.size();
        starts.push_back(e);
        if (trace) $display("TRACE %s", start_text(e));
        for (int p = 0; p < 4; p++) begin
          if (!taken[p]) continue;
          if (uncredited[p][slot] != 0)
            port_error($sformatf("%s: partition %0d's credit of slot %0d is not held (%0d chunks not credited)",
                                 start_text(e), p, slot, uncredited[p][slot]));
          if (receiving[p][slot])
            port_error($sformatf("%s: partition %0d's slot %0d is still receiving a chunk", start_text(e), p, slot));
          uncredited[p][slot]++;
          unreleased[p][slot]++;
          undone[p][slot]++;
          receiving[p][slot] = !e.single;
          beats[p][slot] = 1;
          chunk_mask[p][slot] = taken;
          chunk_entry[p][slot] = entry;
        end
      end else if (dn_op == OP_BEAT) begin
        for (int p = 0; p < 4; p++) begin
          if (!taken[p]) continue;
          if (!receiving[p][slot]) begin
            port_error($sformatf("BEAT to slot %0d of partition %0d, which receives no chunk", slot, p));
            continue;
          end
          if (chunk_mask[p][slot] != taken) begin
            port_error($sformatf("BEAT to slot %0d of partitions %b, its FIRST went to %b", slot, taken,
                                 chunk_mask[p][slot]));
            if (chunk_entry[p][slot] >= 0) starts[chunk_entry[p][slot]].beats_joint = 1'b0;
          end
          if (beats[p][slot] >= 28 && unreleased[p][slot] > 1)
            port_error($sformatf("beat %0d to slot %0d of partition %0d before the RELEASE of the chunk ahead", beats[p][slot],
                                 slot, p));
          beats[p][slot]++;
          if (beats[p][slot] > 32) port_error($sformatf("beat %0d to slot %0d of partition %0d", beats[p][slot], slot, p));
          if (dn_aux[8]) begin
            receiving[p][slot] = 1'b0;
            if ((int'(dn_aux[7:0]) + 8) / 8 != beats[p][slot])
              port_error($sformatf("final beat of slot %0d of partition %0d after %0d beats, last byte index %0d", slot, p,
                                   beats[p][slot], dn_aux[7:0]));
            entry = chunk_entry[p][slot];
            if (entry >= 0) begin
              starts[entry].ended = 1'b1;
              starts[entry].last = dn_aux[7:0];
              starts[entry].beats = beats[p][slot];
            end
          end
        end
      end
    end
  end

  // Verdict, printed once the bench has finished
  function automatic void verdict(bit collide_needed);
    string missing;
    close_window();
    missing = "";
    // The direct chunk is sent a cycle earlier at each step, so the first two steps at which it keeps the slot
    // wrote its record one and two cycles before the joint pick: at the step before them it lost the slot
    if (collide_needed) begin
      for (int p = 0; p < 4; p++) begin
        string seen;
        int boundary;
        seen = "";
        boundary = -1000;
        foreach (collide_outcome[p][d]) begin
          seen = {seen, $sformatf(" %0d:%s", d, collide_outcome[p][d] ? "direct" : "joint")};
          if (collide_outcome[p][d] == 0 && collide_outcome[p].exists(d + 1) && collide_outcome[p][d + 1] == 1
              && collide_outcome[p].exists(d + 2) && collide_outcome[p][d + 2] == 1) boundary = d;
        end
        $display("REACHED partition %0d: slot taken at each step by%s", p, seen);
        if (boundary == -1000) missing = {missing, $sformatf(" %0d", p)};
        else $display("REACHED partition %0d: direct records one and two cycles before the joint pick at steps %0d and %0d",
                      p, boundary + 1, boundary + 2);
      end
    end
    if (errors > 0)
      $display("PORTS FAIL: %0d errors in %0d chunk starts, %0d windows", errors, transfers, windows);
    else if (missing != "")
      $display("PORTS FAIL: no direct chunk kept the slot one and two cycles before the joint pick in partitions%s", missing);
    else
      $display("PORTS PASS: %0d chunk starts, %0d joint transfers checked in %0d windows", transfers, joint_transfers,
               windows);
  endfunction

endmodule

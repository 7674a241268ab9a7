// Self-checking top-level testbench of rxe_cluster, driven by the scripts in tests/cases/
module rxe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Script operations, as model/make_cases.py writes them
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_ERROR = 8'h03;
  localparam logic [7:0] OP_CHUNK = 8'h04;
  localparam logic [7:0] OP_EXPECT = 8'h05;
  localparam logic [7:0] OP_WAIT_SENT = 8'h06;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h07;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h08;
  localparam logic [7:0] OP_COUNTERS = 8'h09;
  localparam logic [7:0] OP_WAIT_ACCEPT = 8'h0A;
  localparam logic [7:0] OP_POLL = 8'h0B;
  localparam logic [7:0] OP_LOST = 8'h0C;
  localparam logic [7:0] OP_MEASURE_BEGIN = 8'h0D;
  localparam logic [7:0] OP_MEASURE_END = 8'h0E;
  localparam logic [7:0] OP_EGRESS = 8'h0F;
  localparam logic [7:0] OP_CORE_RESET = 8'h10;
  localparam logic [7:0] OP_FABRIC_RESET = 8'h11;
  localparam logic [7:0] OP_FIGURE_TIME = 8'h12;
  localparam logic [7:0] OP_MID_CHUNK_CHECK = 8'h13;
  localparam logic [7:0] OP_BIST = 8'h14;
  localparam logic [7:0] OP_JITTER = 8'h15;
  localparam logic [7:0] OP_PHASE = 8'h16;
  localparam logic [7:0] OP_PARITY = 8'h17;
  localparam logic [7:0] OP_WRITE_BURST = 8'h18;
  localparam logic [7:0] OP_ACCEPTED = 8'h19;
  localparam logic [7:0] OP_RULE_ALIAS = 8'h1A;
  localparam logic [7:0] OP_CLOSED_ROW = 8'h1B;
  localparam logic [7:0] OP_READ_EITHER = 8'h1C;
  localparam logic [7:0] OP_WATCHDOG = 8'h1D;
  localparam logic [7:0] OP_PORT_CHECK = 8'h1E;

  // Cycles between the first beats of two chunks taken at the ingress
  localparam logic [7:0] OP_FIGURE_ACCEPT = 8'h30;

  // Waits until a number of cycles after a chunk's first beat was taken
  localparam logic [7:0] OP_WAIT_AFTER_ACCEPT = 8'h31;

  // A closed row against the state that the script gives for each offset its lost record may carry
  localparam logic [7:0] OP_CLOSED_ROW_STATE = 8'h38;

  // A poll and a read, each failing once its own bound in core cycles has passed
  localparam logic [7:0] OP_POLL_WITHIN = 8'h41;
  localparam logic [7:0] OP_READ_WITHIN = 8'h42;

  // Core reset once a chunk has had some of its beats taken
  localparam logic [7:0] OP_CUT_RESET = 8'h43;

  // A chunk that waits in the beat queue for its flow's walk
  localparam logic [7:0] OP_WALK_WAIT = 8'h48;

  // Expected record kinds
  localparam logic [2:0] EXPECT_RECORD = 3'd0;
  localparam logic [2:0] EXPECT_CANCELLABLE = 3'd1;
  localparam logic [2:0] EXPECT_LOST = 3'd2;
  localparam logic [2:0] EXPECT_LOST_FLEX = 3'd3;
  localparam logic [2:0] EXPECT_BOUNDARY = 3'd4;

  // Registers
  localparam logic [17:0] ADDR_ID = 18'h00000;
  localparam logic [17:0] ADDR_CTRL = 18'h00004;
  localparam logic [17:0] ADDR_AGE_LIMIT = 18'h00008;
  localparam logic [17:0] ADDR_FLUSH = 18'h0000C;
  localparam logic [17:0] ADDR_STATUS = 18'h00010;
  localparam logic [17:0] ADDR_COUNTERS = 18'h00020;
  localparam logic [17:0] ADDR_BIST_CTRL = 18'h00040;
  localparam logic [17:0] ADDR_BIST_STATUS = 18'h00044;
  localparam logic [17:0] ADDR_BIST_FAIL = 18'h00048;
  localparam logic [17:0] ADDR_GROUP_LAST = 18'h011FC;
  localparam logic [17:0] ADDR_FLOW = 18'h10000;
  localparam logic [17:0] ADDR_TABLE = 18'h20000;
  localparam logic [31:0] ID_VALUE = 32'h52584501;
  localparam logic [12:0] RULE_LOST = 13'd8191;

  // Limits from the specification
  localparam int SWEEP_MIN_CYCLES = 2048;
  localparam int SWEEP_MAX_CYCLES = 2100;
  localparam int MARCH_CYCLES = 20480;
  localparam int RESET_CYCLES = 16;

  localparam int SCRIPT_WORDS = 1 << 17;
  localparam int MAX_ERRORS = 20;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic fabric_clk;
  logic fabric_rst_n;
  logic in_valid;
  logic in_ready;
  logic [63:0] in_data;
  logic in_first;
  logic in_last;
  logic [2:0] in_bytes;
  logic [10:0] in_flow;
  logic [23:0] in_seq;
  logic match_valid;
  logic match_ready;
  logic [47:0] match_data;
  logic ahb_hsel;
  logic [17:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  rxe_cluster dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_first(in_first),
    .in_last(in_last),
    .in_bytes(in_bytes),
    .in_flow(in_flow),
    .in_seq(in_seq),
    .match_valid(match_valid),
    .match_ready(match_ready),
    .match_data(match_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The only slave on the bus, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  // Run settings
  string test_name;
  int seed;
  bit seed_given;
  real core_period;
  real fabric_period;
  longint cycle;
  longint fabric_cycle;
  int errors;
  int pending;
  bit bench_ready = 1'b0;

  // Own generator, so a seed gives the same run on every simulator
  logic [31:0] random_state [4];

  function automatic logic [31:0] random_word(int stream);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_below(int stream, int limit);
    if (limit <= 1) return 0;
    return int'(random_word(stream) % limit);
  endfunction

  bit finished = 1'b0;

  // A script may set its own run's limit, and +watchdog_ns wins over it
  longint watchdog_ns;
  bit watchdog_given;

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish(0);
  endfunction

  function automatic void fatal(string message);
    fail(message);
    if (pending > 0) begin
      $display("%0d expected records had not come", pending);
      report_pending();
    end
    finish_run();
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%0.3f ns, cycle %0d] ERROR %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  // Clocks
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8889;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    fabric_period = 2.0;
    #0.3;
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

  // Scoreboard: expected records of each flow, in the order the flow must send them
  logic [50:0] expected [2048][$];
  logic [23:0] passed_boundaries [2048][$];
  bit lost_received [2048];
  logic [23:0] lost_offset [2048];
  int received_matches;
  bit records_ignored;

  // While a table write changes a state's rule, a record may carry the old or the new rule
  logic [12:0] rule_alias [logic [12:0]];

  function automatic bit same_record(logic [47:0] expected_record, logic [47:0] r);
    if (r == expected_record) return 1'b1;
    return rule_alias.exists(r[36:24]) && rule_alias[r[36:24]] == expected_record[36:24]
        && {r[47:37], r[23:0]} == {expected_record[47:37], expected_record[23:0]};
  endfunction

  function automatic string record_text(logic [47:0] r);
    return $sformatf("flow %0d rule %0d offset 0x%06h", r[47:37], r[36:24], r[23:0]);
  endfunction

  function automatic void add_expected(logic [2:0] kind, logic [47:0] r);
    int flow;
    flow = int'(r[47:37]);
    expected[flow].push_back({kind, r});
    if (kind != EXPECT_BOUNDARY) pending++;
    if (kind == EXPECT_LOST || kind == EXPECT_LOST_FLEX) lost_received[flow] = 1'b0;
  endfunction

  function automatic void drop_front(int flow);
    logic [50:0] e;
    e = expected[flow].pop_front();
    if (e[50:48] == EXPECT_BOUNDARY) begin
      passed_boundaries[flow].push_back(e[23:0]);
    end else begin
      pending--;
    end
  endfunction

  // A lost record cuts the flow: cancellable records before it may be missing, exact ones may not,
  // and a flexible lost record sits at a chunk boundary whose earlier records have all been seen.
  // Records past that boundary may have left before it, as a close keeps the row's seq.
  function automatic void take_lost(logic [47:0] r);
    int flow;
    int position;
    bit allowed;
    bit record_seen;
    logic [50:0] e;
    flow = int'(r[47:37]);
    position = -1;
    for (int k = 0; k < expected[flow].size(); k++) begin
      if (expected[flow][k][50:48] == EXPECT_LOST || expected[flow][k][50:48] == EXPECT_LOST_FLEX) begin
        position = k;
        break;
      end
    end
    if (position < 0) begin
      fail($sformatf("lost record not expected: %s", record_text(r)));
      return;
    end
    allowed = 1'b0;
    record_seen = 1'b0;
    foreach (passed_boundaries[flow][k]) if (passed_boundaries[flow][k] == r[23:0]) allowed = 1'b1;
    for (int k = 0; k < position; k++) begin
      e = expected[flow][k];
      if (e[50:48] == EXPECT_RECORD)
        fail($sformatf("lost record %s came before expected %s", record_text(r), record_text(e[47:0])));
      if (e[50:48] == EXPECT_BOUNDARY && !record_seen && e[23:0] == r[23:0]) allowed = 1'b1;
      if (e[50:48] != EXPECT_BOUNDARY) record_seen = 1'b1;
    end
    e = expected[flow][position];
    if (e[50:48] == EXPECT_LOST && e[47:0] != r)
      fail($sformatf("lost record %s, expected %s", record_text(r), record_text(e[47:0])));
    if (e[50:48] == EXPECT_LOST_FLEX && !allowed)
      fail($sformatf("lost record %s is not at a boundary of the scanned bytes", record_text(r)));
    for (int k = 0; k <= position; k++) drop_front(flow);
    passed_boundaries[flow].delete();
    lost_received[flow] = 1'b1;
    lost_offset[flow] = r[23:0];
  endfunction

  function automatic void take_record(logic [47:0] r);
    int flow;
    logic [50:0] e;
    if (records_ignored) return;
    flow = int'(r[47:37]);
    if (r[36:24] == RULE_LOST) begin
      take_lost(r);
      return;
    end
    received_matches++;
    while (expected[flow].size() > 0 && expected[flow][0][50:48] == EXPECT_BOUNDARY) drop_front(flow);
    if (expected[flow].size() == 0) begin
      fail($sformatf("record not expected: %s", record_text(r)));
      return;
    end
    e = expected[flow][0];
    if (e[50:48] == EXPECT_LOST || e[50:48] == EXPECT_LOST_FLEX) begin
      fail($sformatf("record %s where the lost record was expected", record_text(r)));
      return;
    end
    if (!same_record(e[47:0], r)) fail($sformatf("record %s, expected %s", record_text(r), record_text(e[47:0])));
    drop_front(flow);
  endfunction

  function automatic void clear_expected();
    for (int f = 0; f < 2048; f++) begin
      expected[f].delete();
      passed_boundaries[f].delete();
    end
    pending = 0;
  endfunction

  function automatic void report_pending();
    int shown;
    shown = 0;
    for (int f = 0; f < 2048 && shown < 6; f++) begin
      for (int k = 0; k < expected[f].size(); k++) begin
        if (expected[f][k][50:48] != EXPECT_BOUNDARY) begin
          fail($sformatf("record never came: %s (%0d waiting for flow %0d)", record_text(expected[f][k][47:0]),
                         expected[f].size(), f));
          shown++;
          break;
        end
      end
    end
  endfunction

  // Egress: match_ready pattern, record stability and the scoreboard
  int egress_mode;
  int ready_hold;
  bit ready_level;
  bit last_offered;
  bit last_taken;
  logic [47:0] last_record;
  bit core_in_reset;
  int reset_edges;

  // Rising edges since the core reset was asserted
  always @(posedge core_clk) if (bench_ready && core_in_reset) reset_edges <= reset_edges + 1;

  always @(negedge core_clk) if (bench_ready) begin
    bit ready;
    logic [31:0] draw;
    draw = random_word(0);
    case (egress_mode)
      1: ready = draw[0];
      2, 3: begin
        if (ready_hold == 0) begin
          ready_level = !ready_level;
          if (egress_mode == 2) ready_hold = ready_level ? 1 + random_below(0, 60) : random_below(0, 400);
          else ready_hold = ready_level ? 1 : random_below(0, 12);
        end else begin
          ready_hold--;
        end
        ready = ready_level;
      end
      4: ready = 1'b0;
      default: ready = 1'b1;
    endcase
    match_ready = ready;

    if (core_in_reset) begin
      if (reset_edges >= 3 && match_valid !== 1'b0) fail("match_valid high in reset");
      last_offered = 1'b0;
    end else if (core_rst_n === 1'b1 && $isunknown(match_valid)) begin
      fail("match_valid unknown");
    end else begin
      if (last_offered && !last_taken && (match_valid !== 1'b1 || match_data !== last_record))
        fail($sformatf("record %s withdrawn or changed before it was taken", record_text(last_record)));
      if (match_valid === 1'b1 && ready) take_record(match_data);
      last_offered = match_valid === 1'b1;
      last_taken = ready;
      last_record = match_data;
    end
  end

  // Ingress: chunks queued by the script, sent beat by beat
  typedef struct {
    int flow;
    int seq;
    int length;
    int delay;
    int first_word;
    int index;
  } chunk_t;

  chunk_t ingress_queue [$];
  logic [63:0] chunk_words [$];
  longint accepted_at [int];
  bit sending;
  chunk_t current;
  int beat;
  int idle_left;
  int jitter;
  bit mid_chunk_check;
  bit first_beat_check;
  int waited_in_chunk;
  int walk_waits [$];
  int excused_chunk;
  longint last_beat_cycle;
  int chunks_queued;
  bit reset_request;
  bit cut_armed = 1'b0;
  int cut_chunk;
  int cut_beats;
  bit release_request;
  bit probe_request;
  chunk_t probe;
  longint release_cycle;

  // Throughput meter
  bit meter_armed;
  bit meter_running;
  int meter_threshold;
  int meter_chunks;
  longint meter_bytes;
  longint meter_start;
  longint meter_last;

  function automatic int beats_of(int length);
    return (length + 7) / 8;
  endfunction

  // Inputs that the cluster ignores carry noise, held while a beat waits
  function automatic logic [63:0] noise(int index, int position);
    logic [31:0] x;
    x = 32'h9E3779B9 * (index + 1) ^ (32'h85EBCA6B * (position + 7));
    x = x ^ (x >> 15);
    return {x, ~x ^ 32'h5bd1e995};
  endfunction

  task automatic drive_beat();
    logic [63:0] n;
    int last_beat;
    n = noise(current.index, beat);
    last_beat = beats_of(current.length) - 1;
    in_valid = 1'b1;
    in_first = beat == 0;
    in_last = beat == last_beat;
    in_data = chunk_words[current.first_word + beat];
    in_bytes = beat == last_beat ? 3'(current.length % 8) : n[2:0];
    in_flow = beat == 0 ? 11'(current.flow) : n[26:16];
    in_seq = beat == 0 ? 24'(current.seq) : n[63:40];
  endtask

  task automatic drive_idle();
    logic [63:0] n;
    n = noise(int'(cycle), 99);
    in_valid = 1'b0;
    in_first = n[0];
    in_last = n[1];
    in_data = {n[31:0], n[63:32]};
    in_bytes = n[4:2];
    in_flow = n[15:5];
    in_seq = n[39:16];
  endtask

  // The ingress may stall once behind a chunk that waits for its flow's walk. The queue holds at most 8
  // chunks, so the stall comes at one of the 8 first beats after that chunk.
  function automatic bit behind_walk_wait(int index);
    for (int k = 0; k < walk_waits.size(); k++) begin
      if (index > walk_waits[k] && index <= walk_waits[k] + 8) begin
        walk_waits.delete(k);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(negedge core_clk) if (bench_ready) begin
    if (reset_request) begin
      reset_request = 1'b0;
      core_rst_n = 1'b0;
      core_in_reset = 1'b1;
      reset_edges = 0;
      sending = 1'b0;
      ingress_queue.delete();
    end else if (cut_armed && sending && idle_left == 0 && current.index == cut_chunk && beat == cut_beats) begin
      cut_armed = 1'b0;
      core_rst_n = 1'b0;
      core_in_reset = 1'b1;
      reset_edges = 0;
    end else if (release_request) begin
      release_request = 1'b0;
      core_rst_n = 1'b1;
      core_in_reset = 1'b0;
      release_cycle = cycle;
      if (probe_request) begin
        probe_request = 1'b0;
        current = probe;
        sending = 1'b1;
        beat = 0;
        idle_left = 0;
      end
    end else if (core_in_reset) begin
      if (reset_edges >= 3 && in_ready !== 1'b0) fail("in_ready high in reset");
    end

    if (!sending && ingress_queue.size() > 0 && !core_in_reset) begin
      current = ingress_queue.pop_front();
      sending = 1'b1;
      beat = 0;
      idle_left = current.delay + (jitter > 0 ? random_below(1, jitter + 1) : 0);
    end

    if (sending && idle_left > 0) begin
      idle_left--;
      drive_idle();
    end else if (sending) begin
      drive_beat();
      if (mid_chunk_check && beat > 0 && in_ready !== 1'b1 && waited_in_chunk != current.index) begin
        fail($sformatf("ingress waited inside chunk %0d of flow %0d at beat %0d", current.index, current.flow, beat));
        waited_in_chunk = current.index;
      end
      if (first_beat_check && beat == 0 && in_ready !== 1'b1 && waited_in_chunk != current.index
          && excused_chunk != current.index) begin
        if (behind_walk_wait(current.index)) begin
          excused_chunk = current.index;
        end else begin
          fail($sformatf("ingress made the first beat of chunk %0d of flow %0d wait", current.index, current.flow));
          waited_in_chunk = current.index;
        end
      end
      if (in_ready === 1'b1) begin
        last_beat_cycle = cycle + 1;
        if (beat == 0) accepted_at[current.index] = cycle + 1;
        if (meter_running) begin
          meter_bytes += (beat == beats_of(current.length) - 1 && current.length % 8 != 0) ? current.length % 8 : 8;
          meter_last = cycle + 1;
        end
        beat++;
        if (beat == beats_of(current.length)) begin
          sending = 1'b0;
          if (meter_armed && !meter_running) begin
            meter_chunks++;
            if (meter_chunks == meter_threshold) begin
              meter_running = 1'b1;
              meter_start = cycle + 1;
              meter_last = cycle + 1;
              meter_bytes = 0;
            end
          end
        end
      end
    end else begin
      drive_idle();
    end

    if (!core_in_reset && core_rst_n === 1'b1 && $isunknown(in_ready)) fail("in_ready unknown");
  end

  function automatic bit ingress_empty();
    return ingress_queue.size() == 0 && !sending;
  endfunction

  // AHB-Lite master: inputs change at the falling edge and outputs are read there, so every
  // value is stable around the rising edge whatever gates the cluster puts on its clocks.
  bit fabric_in_reset;
  int fabric_accesses;
  int core_accesses;
  bit address_taken;

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 18'h0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  task automatic ahb_transfer(input bit write, input logic [17:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, input bit start_now,
                              output logic [31:0] rdata, output bit error, output bit aborted);
    longint started;
    bit error_first;
    aborted = 1'b0;
    error = 1'b0;
    rdata = 32'h0;
    address_taken = 1'b0;
    if (!start_now) @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    started = fabric_cycle;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fabric_clk);
      if (fabric_in_reset) begin
        aborted = 1'b1;
        bus_idle();
        return;
      end
      if (fabric_cycle - started > 20000) fatal($sformatf("AHB address phase at 0x%05h never taken", addr));
    end
    @(negedge fabric_clk);
    address_taken = 1'b1;
    bus_idle();
    ahb_hwdata = wdata;
    error_first = 1'b0;
    fabric_accesses++;
    core_accesses++;
    while (ahb_hreadyout !== 1'b1) begin
      if (ahb_hresp === 1'b1) error_first = 1'b1;
      @(negedge fabric_clk);
      if (fabric_in_reset) begin
        aborted = 1'b1;
        return;
      end
      if (fabric_cycle - started > 20000) fatal($sformatf("AHB access at 0x%05h never ended", addr));
    end
    error = ahb_hresp === 1'b1;
    rdata = ahb_hrdata;
    if (error && !error_first) fail($sformatf("ERROR at 0x%05h without its first cycle", addr));
    if (!error && !write && $isunknown(rdata)) fail($sformatf("read data at 0x%05h unknown", addr));
  endtask

  task automatic ahb_write(input logic [17:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_transfer(1'b1, addr, data, 3'd2, 1'b0, unused, error, aborted);
    if (error) fail($sformatf("write of 0x%08h to 0x%05h ended with ERROR", data, addr));
  endtask

  task automatic ahb_read(input logic [17:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_transfer(1'b0, addr, 32'h0, 3'd2, 1'b0, data, error, aborted);
    if (error) fail($sformatf("read of 0x%05h ended with ERROR", addr));
  endtask

  task automatic ahb_check(input logic [17:0] addr, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("read 0x%08h at 0x%05h, expected 0x%08h (mask 0x%08h)", data, addr, value, mask));
  endtask

  // The write data is harmless should the write be taken: a flush of the flow that is never opened
  localparam logic [31:0] HARMLESS_DATA = 32'h000007FF;

  task automatic ahb_expect_error(input bit write, input logic [17:0] addr, input logic [2:0] size);
    logic [31:0] data;
    bit error;
    bit aborted;
    string kind;
    ahb_transfer(write, addr, HARMLESS_DATA, size, 1'b0, data, error, aborted);
    kind = write ? "write" : "read";
    if (!error) fail($sformatf("%s of 0x%05h (size %0d) ended OKAY, expected ERROR", kind, addr, size));
  endtask

  // Back-to-back writes: each address phase overlaps the data phase before it
  task automatic ahb_write_burst(input logic [63:0] pairs [$]);
    bit error_first;
    longint started;
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = pairs[0][49:32];
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    while (ahb_hreadyout !== 1'b1) @(negedge fabric_clk);
    for (int k = 0; k < pairs.size(); k++) begin
      @(negedge fabric_clk);
      ahb_hwdata = pairs[k][31:0];
      fabric_accesses++;
      core_accesses++;
      if (k + 1 < pairs.size()) ahb_haddr = pairs[k + 1][49:32];
      else bus_idle();
      started = fabric_cycle;
      error_first = 1'b0;
      while (ahb_hreadyout !== 1'b1) begin
        if (ahb_hresp === 1'b1) error_first = 1'b1;
        @(negedge fabric_clk);
        if (fabric_cycle - started > 20000) fatal("burst write never ended");
      end
      if (ahb_hresp === 1'b1 || error_first) fail($sformatf("burst write to 0x%05h ended with ERROR", pairs[k][49:32]));
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // The longest wait at the ingress is an MBIST run, so a stall this long is a hang
  localparam int STALL_CYCLES = 40000;

  task automatic wait_sent();
    last_beat_cycle = cycle;
    while (!ingress_empty()) begin
      @(negedge core_clk);
      if (cycle - last_beat_cycle > STALL_CYCLES)
        fatal($sformatf("ingress stalled for %0d cycles at beat %0d of chunk %0d (flow %0d, seq 0x%06h, %0d bytes)",
                        STALL_CYCLES, beat, current.index, current.flow, current.seq, current.length));
    end
  endtask

  task automatic poll(input logic [17:0] addr, input logic [31:0] value, input logic [31:0] mask,
                      input longint limit);
    logic [31:0] data;
    longint started;
    started = cycle;
    forever begin
      ahb_read(addr, data);
      if ((data & mask) == (value & mask)) return;
      if (cycle - started > limit)
        fatal($sformatf("0x%05h still reads 0x%08h after %0d cycles, waited for 0x%08h (mask 0x%08h)", addr, data,
                        limit, value, mask));
      core_cycles(32);
    end
  endtask

  task automatic wait_idle(input int drain);
    longint started;
    wait_sent();
    poll(ADDR_STATUS, 32'h8, 32'hF, 100000);
    started = cycle;
    while (pending > 0 && cycle - started < drain) @(negedge core_clk);
    if (pending > 0) report_pending();
    core_cycles(64);
    for (int f = 0; f < 2048; f++) begin
      while (expected[f].size() > 0 && expected[f][0][50:48] == EXPECT_BOUNDARY) drop_front(f);
      passed_boundaries[f].delete();
    end
  endtask

  // Counters in register order; the ninth word checks SPEC_HIT + RESCAN
  task automatic check_counters(input logic [63:0] words [9]);
    logic [31:0] values [8];
    string names [8];
    names = '{"CHUNKS", "STALE", "CLOSED", "FULL", "AGED", "SPEC_HIT", "RESCAN", "MATCHES"};
    for (int k = 0; k < 8; k++) ahb_read(ADDR_COUNTERS + 18'(4 * k), values[k]);
    for (int k = 0; k < 8; k++) begin
      if (words[k][33:32] == 2'd1 && values[k] != words[k][31:0])
        fail($sformatf("counter %s reads %0d, expected %0d", names[k], values[k], words[k][31:0]));
      if (words[k][33:32] == 2'd2 && values[k] != 32'(received_matches))
        fail($sformatf("counter %s reads %0d, %0d records came", names[k], values[k], received_matches));
    end
    if (words[8][32] && values[5] + values[6] != words[8][31:0])
      fail($sformatf("SPEC_HIT + RESCAN is %0d + %0d, expected %0d held chunks", values[5], values[6],
                     words[8][31:0]));
    for (int k = 0; k < 8; k++) ahb_write(ADDR_COUNTERS + 18'(4 * k), 32'h0);
    received_matches = 0;
  endtask

  // Core reset in mid-traffic, with the checks of the ports around it
  task automatic core_reset(input logic [63:0] op, input logic [63:0] probe_data);
    bit error_in_reset;
    bit cut_access;
    bit with_probe;
    bit bist_running;
    bit flush_in_sweep;
    bit with_fabric;
    int fabric_lag;
    bit sweep_read;
    bit cut_done;
    bit cut_error;
    logic [31:0] data;
    bit error;
    bit aborted;
    longint waited;
    error_in_reset = op[0];
    cut_access = op[1];
    with_probe = op[2];
    bist_running = op[3];
    flush_in_sweep = op[4];
    with_fabric = op[5];
    fabric_lag = int'(op[23:8]);
    sweep_read = op[6];

    if (bist_running) begin
      ahb_write(ADDR_BIST_CTRL, 32'h1);
      core_cycles(2000);
      ahb_check(ADDR_BIST_STATUS, 32'h1, 32'h3);
    end

    cut_done = 1'b0;
    address_taken = 1'b0;
    if (cut_access) begin
      fork
        begin
          logic [31:0] cut_data;
          bit cut_aborted;
          ahb_transfer(1'b0, ADDR_CTRL, 32'h0, 3'd2, 1'b0, cut_data, cut_error, cut_aborted);
          cut_done = 1'b1;
        end
      join_none
      while (!address_taken) @(negedge fabric_clk);
    end

    reset_request = 1'b1;
    while (reset_request) @(negedge core_clk);
    if (with_fabric) begin
      @(negedge fabric_clk);
      fabric_rst_n = 1'b0;
      fabric_in_reset = 1'b1;
      bus_idle();
    end
    @(negedge core_clk);
    records_ignored = 1'b1;
    clear_expected();
    for (int f = 0; f < 2048; f++) lost_received[f] = 1'b0;
    received_matches = 0;

    if (cut_access) begin
      while (!cut_done) @(negedge fabric_clk);
      if (!cut_error) fail("an access in flight when the core reset began ended OKAY");
    end
    if (error_in_reset) begin
      repeat (4) @(negedge fabric_clk);
      ahb_transfer(1'b0, ADDR_CTRL, 32'h0, 3'd2, 1'b0, data, error, aborted);
      if (!error) fail("an access during the core reset ended OKAY");
    end
    while (reset_edges < RESET_CYCLES) @(negedge core_clk);
    records_ignored = 1'b0;

    if (with_probe) begin
      probe.flow = int'(op[55:45]);
      probe.seq = 0;
      probe.length = 8;
      probe.delay = 0;
      probe.first_word = chunk_words.size();
      probe.index = -1;
      chunk_words.push_back(probe_data);
      probe_request = 1'b1;
    end
    release_request = 1'b1;
    while (release_request) @(negedge core_clk);
    core_accesses = 0;

    // Core released first, the fabric side some cycles later
    if (with_fabric) begin
      core_cycles(fabric_lag);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("the AHB slave does not show ready and OKAY in fabric reset");
      @(negedge fabric_clk);
      fabric_rst_n = 1'b1;
      fabric_in_reset = 1'b0;
      fabric_accesses = 0;
    end

    // The first access after the reset may still find the core side in reset
    ahb_transfer(1'b0, ADDR_CTRL, 32'h0, 3'd2, 1'b0, data, error, aborted);
    if (with_fabric && error) fail("the first access after both resets, the core released first, ended with ERROR");
    if (!error && data !== 32'hF0) fail($sformatf("CTRL reads 0x%08h just after the core reset", data));
    repeat (4) @(negedge fabric_clk);
    ahb_check(ADDR_STATUS, 32'h1, 32'hF);

    // A flow-table read waits for the sweep, so it finds the row closed even if the sweep had not reached it
    if (sweep_read) begin
      ahb_check(ADDR_FLOW + 18'(8 * op[44:34]), 32'h00007F00, '1);
      ahb_check(ADDR_FLOW + 18'(8 * op[44:34] + 4), 32'h0, '1);
    end

    // A flush during the sweep waits for it and finds the flow closed, so it sends no record
    if (flush_in_sweep) begin
      ahb_write(ADDR_FLUSH, {21'h0, op[55:45]});
      poll(ADDR_FLUSH, 32'h0, 32'h1, 10000);
    end

    waited = 0;
    while (in_ready !== 1'b1 && waited < SWEEP_MAX_CYCLES + 200) begin
      @(negedge core_clk);
      waited++;
    end
    waited = cycle - release_cycle;
    if (waited < SWEEP_MIN_CYCLES || waited > SWEEP_MAX_CYCLES)
      fail($sformatf("in_ready rose %0d cycles after the core reset, expected %0d to %0d", waited,
                     SWEEP_MIN_CYCLES, SWEEP_MAX_CYCLES));
    wait_sent();
    if (with_probe) accepted_at.delete(-1);
  endtask

  // Fabric reset between accesses or in the middle of one
  task automatic fabric_reset(input logic [63:0] op, input logic [63:0] check);
    bit mid_access;
    bit cut_write;
    int delay;
    int start_delay;
    bit write_first;
    logic [31:0] cut_value;
    logic [31:0] mask;
    logic [31:0] data;
    bit error;
    bit aborted;
    mid_access = op[0];
    cut_write = op[1];
    delay = int'(op[15:8]);
    cut_value = {16'h0, op[31:16]};
    start_delay = int'(op[53:52]);
    write_first = op[54];
    mask = check[63:32];
    address_taken = 1'b0;
    if (mid_access) begin
      fork
        begin
          logic [31:0] cut_data;
          bit cut_error;
          bit cut_aborted;
          if (cut_write) ahb_transfer(1'b1, op[49:32], cut_value, 3'd2, 1'b0, cut_data, cut_error, cut_aborted);
          else ahb_transfer(1'b0, ADDR_CTRL, 32'h0, 3'd2, 1'b0, cut_data, cut_error, cut_aborted);
        end
      join_none
      while (!address_taken) @(negedge fabric_clk);
      repeat (delay) @(negedge fabric_clk);
    end else begin
      @(negedge fabric_clk);
    end
    fabric_rst_n = 1'b0;
    fabric_in_reset = 1'b1;
    bus_idle();
    for (int k = 1; k <= 12; k++) begin
      @(negedge fabric_clk);
      bus_idle();
      if (k >= 3 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("the AHB slave does not show ready and OKAY in fabric reset");
    end
    fabric_rst_n = 1'b1;
    fabric_in_reset = 1'b0;
    fabric_accesses = 0;

    // A master with registered outputs starts its first address phase a cycle or two after the release
    repeat (start_delay) @(negedge fabric_clk);
    if (write_first) begin
      ahb_transfer(1'b1, op[49:32], check[31:0], 3'd2, 1'b1, data, error, aborted);
      if (error || aborted) fail($sformatf("a write %0d cycles after a fabric reset did not end OKAY", start_delay));
      ahb_read(op[49:32], data);
      if ((data & mask) !== (check[31:0] & mask))
        fail($sformatf("a write %0d cycles after a fabric reset did not take effect: 0x%05h reads 0x%08h, written 0x%08h",
                       start_delay, op[49:32], data, check[31:0]));
      return;
    end
    ahb_transfer(1'b0, op[49:32], 32'h0, 3'd2, 1'b1, data, error, aborted);
    if (error || aborted) fail($sformatf("the first access %0d cycles after a fabric reset did not end OKAY", start_delay));
    else if ((data & mask) !== (check[31:0] & mask) && !(cut_write && (data & mask) === (cut_value & mask)))
      fail($sformatf("the first access %0d cycles after a fabric reset read 0x%08h, expected 0x%08h%s", start_delay,
                     data, check[31:0], cut_write ? $sformatf(" or the cut write's 0x%08h", cut_value) : ""));
  endtask

  // Rule checks of the interface's meeting requests: time marks, counter ranges, MBIST against the sweep,
  // FLUSH writes timed against the chunks around them, and first-beat latencies compared between phases
  localparam logic [7:0] OP_RULE = 8'h40;
  localparam logic [7:0] RULE_MARK = 8'h01;
  localparam logic [7:0] RULE_SINCE = 8'h02;
  localparam logic [7:0] RULE_BIST_FLOW_READS = 8'h03;
  localparam logic [7:0] RULE_BIST_IN_SWEEP = 8'h04;
  localparam logic [7:0] RULE_FLUSH_TIMED = 8'h05;
  localparam logic [7:0] RULE_CLOSED_RANGE = 8'h06;
  localparam logic [7:0] RULE_COUNTER_RANGE = 8'h07;
  localparam logic [7:0] RULE_LATENCY = 8'h08;
  localparam logic [7:0] RULE_LATENCY_LIMIT = 8'h09;
  localparam logic [7:0] RULE_RECORD_LATENCY = 8'h0A;
  localparam logic [7:0] RULE_COUNTER_SUM = 8'h0B;

  longint rule_marks [int];
  longint rule_latency [int];

  // The cycle of each flow's first record, which shows when the flow's chunk started in its context
  longint rule_first_record [int];

  always @(posedge core_clk) begin
    if (bench_ready && match_valid === 1'b1 && match_ready === 1'b1 && !rule_first_record.exists(int'(match_data[47:37])))
      rule_first_record[int'(match_data[47:37])] = cycle;
  end

  typedef struct {
    int chunk;
    longint start;
    longint finish;
  } rule_flush_t;

  rule_flush_t rule_flushes [$];

  function automatic string counter_name(int k);
    string names [8];
    names = '{"CHUNKS", "STALE", "CLOSED", "FULL", "AGED", "SPEC_HIT", "RESCAN", "MATCHES"};
    return names[k];
  endfunction

  // A FLOW read during MBIST is refused while BIST is busy, and the first one served must find the row closed
  // (the group in op[22:16])
  task automatic rule_bist_flow_reads(input logic [63:0] op);
    logic [17:0] addr;
    logic [31:0] data;
    bit error;
    bit aborted;
    int refused;
    longint started;
    addr = ADDR_FLOW + 18'(8 * op[10:0]);
    started = cycle;
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    refused = 0;
    forever begin
      ahb_transfer(1'b0, addr, 32'h0, 3'd2, 1'b0, data, error, aborted);
      if (!error) break;
      refused++;
      if (cycle - started > 100000) fatal($sformatf("FLOW[%0d] still refused 100000 cycles after the MBIST start", op[10:0]));
    end
    $display("RULE FLOW[%0d] read refused %0d times in the MBIST run, served %0d cycles after the start: 0x%08h",
             op[10:0], refused, cycle - started, data);
    if (refused == 0) fail($sformatf("no FLOW[%0d] read met the MBIST run", op[10:0]));
    if (data[14:8] !== op[22:16])
      fail($sformatf("FLOW[%0d] reads 0x%08h in the first read served after the MBIST start, expected group %0d",
                     op[10:0], data, op[22:16]));
    poll(ADDR_BIST_STATUS, 32'h2, 32'h2, 100000);
    ahb_check(ADDR_BIST_STATUS, 32'h6, 32'h7);
    ahb_check(ADDR_BIST_FAIL, 32'h0, '1);
  endtask

  // Core reset, then an MBIST start while the sweep runs: the March waits for the sweep, so the run ends
  // no earlier than two sweeps and a March after the release, and the ingress stays closed throughout
  task automatic rule_bist_in_sweep(input logic [63:0] op, input logic [63:0] probe_data);
    logic [31:0] status;
    longint done_after;
    longint least;
    least = 2 * SWEEP_MIN_CYCLES + MARCH_CYCLES;
    reset_request = 1'b1;
    while (reset_request) @(negedge core_clk);
    @(negedge core_clk);
    records_ignored = 1'b1;
    clear_expected();
    for (int f = 0; f < 2048; f++) lost_received[f] = 1'b0;
    received_matches = 0;
    while (reset_edges < RESET_CYCLES) @(negedge core_clk);
    records_ignored = 1'b0;
    probe.flow = int'(op[42:32]);
    probe.seq = 0;
    probe.length = 8;
    probe.delay = 0;
    probe.first_word = chunk_words.size();
    probe.index = -3;
    chunk_words.push_back(probe_data);
    probe_request = 1'b1;
    release_request = 1'b1;
    while (release_request) @(negedge core_clk);
    core_accesses = 0;

    repeat (int'(op[31:8])) @(negedge fabric_clk);
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    ahb_read(ADDR_STATUS, status);
    $display("RULE MBIST started %0d cycles after the core reset, STATUS then reads 0x%08h", cycle - release_cycle, status);
    if (status[0] !== 1'b1 || status[2] !== 1'b1)
      fail($sformatf("STATUS reads 0x%08h after the MBIST start, expected the sweep and BIST busy", status));
    poll(ADDR_BIST_STATUS, 32'h2, 32'h2, 100000);
    done_after = cycle - release_cycle;
    $display("RULE MBIST started in the sweep reads done %0d cycles after the core reset (at least %0d)", done_after,
             least);
    if (done_after < least)
      fail($sformatf("MBIST started in the sweep was done %0d cycles after the core reset, expected at least %0d",
                     done_after, least));
    ahb_check(ADDR_BIST_STATUS, 32'h6, 32'h7);
    ahb_check(ADDR_BIST_FAIL, 32'h0, '1);
    wait_sent();
    if (!accepted_at.exists(-3) || accepted_at[-3] - release_cycle < least)
      fail("the ingress took a chunk before the MBIST run started in the sweep had ended");
    accepted_at.delete(-3);
  endtask

  // The write's own cycles, so that a chunk can be placed before, during or after it
  task automatic rule_flush_timed(input logic [63:0] op);
    rule_flush_t entry;
    entry.chunk = int'(op[43:12]);
    entry.start = cycle;
    ahb_write(ADDR_FLUSH, {21'h0, op[10:0]});
    entry.finish = cycle;
    rule_flushes.push_back(entry);
  endtask

  // A chunk of a closed flow taken after the FLUSH write counts in CLOSED; one taken before it or while the
  // write crosses may count or not
  task automatic rule_closed_range(input logic [63:0] op);
    int after;
    int either;
    logic [31:0] value;
    after = 0;
    either = 0;
    foreach (rule_flushes[k]) begin
      if (!accepted_at.exists(rule_flushes[k].chunk)) begin
        fail($sformatf("chunk %0d was never taken", rule_flushes[k].chunk));
      end else if (accepted_at[rule_flushes[k].chunk] > rule_flushes[k].finish) begin
        after++;
      end else begin
        either++;
      end
    end
    rule_flushes.delete();
    ahb_read(ADDR_COUNTERS + 18'h8, value);
    $display("RULE CLOSED reads %0d: %0d counted before, %0d chunks taken after their FLUSH write, %0d before or during it",
             value, op[31:0], after, either);
    if (value < op[31:0] + 32'(after) || value > op[31:0] + 32'(after + either))
      fail($sformatf("CLOSED reads %0d, expected %0d to %0d", value, op[31:0] + 32'(after),
                     op[31:0] + 32'(after + either)));
  endtask

  task automatic rule_counter_range(input logic [63:0] op, input logic [63:0] range);
    logic [31:0] value;
    ahb_read(ADDR_COUNTERS + 18'(4 * op[2:0]), value);
    $display("RULE %s reads %0d, allowed %0d to %0d", counter_name(int'(op[2:0])), value, range[31:0], range[63:32]);
    if (value < range[31:0] || value > range[63:32])
      fail($sformatf("counter %s reads %0d, expected %0d to %0d", counter_name(int'(op[2:0])), value, range[31:0],
                     range[63:32]));
  endtask

  // Two counters whose sum is the same whichever of two causes won
  task automatic rule_counter_sum(input logic [63:0] op, input logic [63:0] range);
    logic [31:0] first;
    logic [31:0] second;
    ahb_read(ADDR_COUNTERS + 18'(4 * op[2:0]), first);
    ahb_read(ADDR_COUNTERS + 18'(4 * op[10:8]), second);
    $display("RULE %s and %s read %0d and %0d, their sum allowed %0d to %0d", counter_name(int'(op[2:0])),
             counter_name(int'(op[10:8])), first, second, range[31:0], range[63:32]);
    if (first + second < range[31:0] || first + second > range[63:32])
      fail($sformatf("counters %s and %s read %0d and %0d, expected a sum of %0d to %0d", counter_name(int'(op[2:0])),
                     counter_name(int'(op[10:8])), first, second, range[31:0], range[63:32]));
  endtask

  task automatic rule_op(input logic [63:0] w, input logic [63:0] next);
    longint since;
    case (w[55:48])
      RULE_MARK: rule_marks[int'(w[7:0])] = cycle;
      RULE_SINCE: begin
        since = cycle - rule_marks[int'(w[7:0])];
        $display("RULE %0d cycles since mark %0d, allowed %0d to %0d", since, w[7:0], next[31:0], next[63:32]);
        if (since < longint'(next[31:0]) || (next[63:32] != 0 && since > longint'(next[63:32])))
          fail($sformatf("%0d cycles since mark %0d, expected %0d to %0d", since, w[7:0], next[31:0], next[63:32]));
      end
      RULE_BIST_FLOW_READS: rule_bist_flow_reads(w);
      RULE_BIST_IN_SWEEP: rule_bist_in_sweep(w, next);
      RULE_FLUSH_TIMED: rule_flush_timed(w);
      RULE_CLOSED_RANGE: rule_closed_range(w);
      RULE_COUNTER_RANGE: rule_counter_range(w, next);
      RULE_COUNTER_SUM: rule_counter_sum(w, next);
      RULE_LATENCY: begin
        if (!accepted_at.exists(int'(next[31:0])) || !accepted_at.exists(int'(next[63:32])))
          fail($sformatf("latency %0d: chunk %0d or %0d never taken", w[7:0], next[31:0], next[63:32]));
        else rule_latency[int'(w[7:0])] = accepted_at[int'(next[31:0])] - accepted_at[int'(next[63:32])];
        $display("RULE latency %0d: chunk %0d taken %0d cycles after chunk %0d", w[7:0], next[31:0],
                 rule_latency[int'(w[7:0])], next[63:32]);
      end
      RULE_RECORD_LATENCY: begin
        if (!rule_first_record.exists(int'(next[31:0])) || !accepted_at.exists(int'(next[63:32])))
          fail($sformatf("latency %0d: no record of flow %0d, or chunk %0d never taken", w[7:0], next[31:0], next[63:32]));
        else rule_latency[int'(w[7:0])] = rule_first_record[int'(next[31:0])] - accepted_at[int'(next[63:32])];
        $display("RULE latency %0d: the first record of flow %0d came %0d cycles after chunk %0d was taken", w[7:0],
                 next[31:0], rule_latency[int'(w[7:0])], next[63:32]);
      end
      RULE_LATENCY_LIMIT: begin
        since = rule_latency[int'(w[7:0])] - rule_latency[int'(w[15:8])];
        $display("RULE latency %0d exceeds latency %0d by %0d cycles, allowed %0d", w[7:0], w[15:8], since, w[47:16]);
        if (since > longint'(w[47:16]))
          fail($sformatf("latency %0d exceeds latency %0d by %0d cycles, at most %0d allowed", w[7:0], w[15:8], since,
                         w[47:16]));
      end
      default: fail($sformatf("rule operation %0d unknown", w[55:48]));
    endcase
  endtask

  // Registers outside the refused list and the GROUP window, written and read back while the March runs
  task automatic bist_changed(input logic [17:0] addr, input logic [31:0] flip, input logic [31:0] mask);
    logic [31:0] original;
    ahb_read(addr, original);
    ahb_write(addr, (original ^ flip) & mask);
    ahb_check(addr, (original ^ flip) & mask, '1);
    ahb_write(addr, original);
    ahb_check(addr, original, '1);
  endtask

  task automatic bist_served(input logic [7:0] chunks);
    core_cycles(3000);
    ahb_check(ADDR_BIST_STATUS, 32'h1, 32'h3);
    bist_changed(ADDR_CTRL, 32'h101, 32'h1F1);
    bist_changed(ADDR_AGE_LIMIT, 32'h5A5A, 32'hFFFF);
    bist_changed(ADDR_GROUP_LAST, 32'hA5, 32'hFF);
    ahb_check(ADDR_COUNTERS, {24'h0, chunks}, '1);
    for (int k = 0; k < 8; k++) ahb_write(ADDR_COUNTERS + 18'(4 * k), 32'h0);
    for (int k = 0; k < 8; k++) ahb_check(ADDR_COUNTERS + 18'(4 * k), 32'h0, '1);
    received_matches = 0;
    ahb_check(ADDR_BIST_STATUS, 32'h1, 32'h3);
  endtask

  task automatic run_bist(input logic [63:0] op, input logic [63:0] probe_data);
    bit inject;
    int macro;
    bit with_probe;
    bit check_errors;
    bit served;
    bit fabric_reset_in_run;
    logic [31:0] ctrl_before;
    logic [31:0] age_before;
    longint started;
    logic [22:0] expected_fail;
    logic [31:0] status;
    logic [31:0] fail_bits;
    inject = op[0];
    macro = int'(op[12:8]);
    with_probe = op[16];
    check_errors = op[17];
    served = op[18];
    fabric_reset_in_run = op[19];
    if (fabric_reset_in_run) begin
      ahb_read(ADDR_CTRL, ctrl_before);
      ahb_read(ADDR_AGE_LIMIT, age_before);
    end
    if (inject && macro == 31) macro = seed_given ? seed % 23 : 16;
    expected_fail = inject && macro <= 22 ? 23'(1) << macro : 23'h0;
    if (inject) $display("MBIST with a fault injected into macro %0d", macro);
    started = cycle;
    ahb_write(ADDR_BIST_CTRL, {19'h0, 5'(macro), 6'h0, inject, 1'b1});
    if (check_errors) begin
      ahb_expect_error(1'b1, ADDR_FLUSH, 3'd2);
      ahb_expect_error(1'b0, ADDR_TABLE, 3'd2);
      ahb_expect_error(1'b1, ADDR_TABLE + 18'h2000, 3'd2);
      ahb_expect_error(1'b1, ADDR_BIST_CTRL, 3'd2);
      ahb_expect_error(1'b0, ADDR_FLOW, 3'd2);
    end
    if (served) bist_served(op[31:24]);
    if (fabric_reset_in_run) begin
      fabric_reset({OP_FABRIC_RESET, 6'h0, ADDR_BIST_STATUS, 32'h0}, {32'h3, 32'h1});
      ahb_check(ADDR_CTRL, ctrl_before, '1);
      ahb_check(ADDR_AGE_LIMIT, age_before, '1);
    end
    if (with_probe) begin
      core_cycles(64);
      probe.flow = int'(op[55:45]);
      probe.seq = 0;
      probe.length = 8;
      probe.delay = 0;
      probe.first_word = chunk_words.size();
      probe.index = -2;
      chunk_words.push_back(probe_data);
      ingress_queue.push_back(probe);
    end
    poll(ADDR_BIST_STATUS, 32'h2, 32'h2, 400000);
    ahb_check(ADDR_BIST_STATUS, {29'h0, expected_fail == 0, 2'b10}, 32'h7);
    ahb_read(ADDR_BIST_FAIL, fail_bits);
    if (fail_bits[22:0] !== expected_fail || fail_bits[31:23] !== 9'h0)
      fail($sformatf("BIST_FAIL reads 0x%06h, expected 0x%06h", fail_bits, expected_fail));
    if (with_probe) begin
      wait_sent();
      if (!accepted_at.exists(-2) || accepted_at[-2] - started < MARCH_CYCLES)
        fail("the ingress took a chunk while MBIST ran");
      accepted_at.delete(-2);
    end
  endtask

  // The lost record leaves through the egress registers within a few cycles of FLUSH reading not busy,
  // and the script goes on meanwhile, so the flow can be reopened at once
  localparam int LOST_GRACE_CYCLES = 16;

  task automatic check_lost_later(input int flow);
    fork
      begin
        core_cycles(LOST_GRACE_CYCLES);
        if (!lost_received[flow]) fail($sformatf("no lost record for flow %0d", flow));
      end
    join_none
  endtask

  // A closed row keeps the seq that its lost record carried
  task automatic check_closed_row(input int flow);
    logic [31:0] low;
    logic [31:0] high;
    logic [23:0] seq;
    ahb_read(ADDR_FLOW + 18'(8 * flow), low);
    ahb_read(ADDR_FLOW + 18'(8 * flow + 4), high);
    seq = {high[6:0], low[31:15]};
    if (!lost_received[flow]) fail($sformatf("flow %0d has sent no lost record", flow));
    else if (low[14:8] != 7'd127 || seq != lost_offset[flow])
      fail($sformatf("FLOW[%0d] reads group %0d seq 0x%06h, its lost record had offset 0x%06h", flow, low[14:8], seq,
                     lost_offset[flow]));
  endtask

  // Each listed word holds an offset in bits 23:0 and the flow's state there in bits 31:24
  task automatic check_closed_row_state(input int flow, input logic [63:0] offsets [$]);
    logic [31:0] low;
    logic [31:0] high;
    logic [23:0] seq;
    bit listed;
    ahb_read(ADDR_FLOW + 18'(8 * flow), low);
    ahb_read(ADDR_FLOW + 18'(8 * flow + 4), high);
    seq = {high[6:0], low[31:15]};
    if (!lost_received[flow]) begin
      fail($sformatf("flow %0d has sent no lost record", flow));
      return;
    end
    listed = 1'b0;
    foreach (offsets[k]) begin
      if (offsets[k][23:0] == lost_offset[flow]) begin
        listed = 1'b1;
        if (low[14:8] != 7'd127 || seq != lost_offset[flow] || low[7:0] != offsets[k][31:24])
          fail($sformatf("FLOW[%0d] reads state %0d group %0d seq 0x%06h, expected state %0d group 127 seq 0x%06h of its lost record",
                         flow, low[7:0], low[14:8], seq, offsets[k][31:24], lost_offset[flow]));
      end
    end
    if (!listed) fail($sformatf("lost record of flow %0d at offset 0x%06h, where the script gives no state", flow,
                                lost_offset[flow]));
  endtask

  // Expectations at the partition ports, which only a wrapper bench reads; this bench keeps the latest
  logic [63:0] port_check_word = 64'h0;
  int port_checks = 0;

  task automatic poll_within(input logic [63:0] op, input logic [63:0] next);
    logic [31:0] data;
    longint started;
    started = cycle;
    forever begin
      ahb_read(op[49:32], data);
      if ((data & next[31:0]) == (op[31:0] & next[31:0])) return;
      if (cycle - started > longint'(next[63:32])) begin
        fail($sformatf("0x%05h still reads 0x%08h after %0d cycles, waited for 0x%08h (mask 0x%08h)", op[49:32], data,
                       next[63:32], op[31:0], next[31:0]));
        return;
      end
      core_cycles(32);
    end
  endtask

  // On a read still waiting at its bound the egress is let go, so that the read can end and the run go on
  task automatic read_within(input logic [63:0] op, input logic [63:0] next);
    logic [31:0] data;
    bit error;
    bit aborted;
    bit done;
    bit ready_low;
    string note;
    longint started;
    done = 1'b0;
    ready_low = match_ready === 1'b0;
    started = cycle;
    fork
      begin
        ahb_transfer(1'b0, op[49:32], 32'h0, 3'd2, 1'b0, data, error, aborted);
        done = 1'b1;
      end
    join_none
    while (!done && cycle - started <= longint'(next[63:32])) begin
      @(negedge core_clk);
      if (match_ready !== 1'b0) ready_low = 1'b0;
    end
    note = ready_low ? ", match_ready low throughout" : "";
    if (!done) begin
      fail($sformatf("read of 0x%05h still in wait states %0d cycles after it started%s", op[49:32], cycle - started,
                     note));
      egress_mode = 0;
      while (!done) @(negedge core_clk);
      $display("[cycle %0d] the read of 0x%05h ended %0d cycles after it started, the egress let go", cycle, op[49:32],
               cycle - started);
    end else begin
      $display("[cycle %0d] read of 0x%05h ended %0d cycles after it started, allowed %0d%s", cycle, op[49:32],
               cycle - started, next[63:32], note);
    end
    if (error) fail($sformatf("read of 0x%05h ended with ERROR", op[49:32]));
    else if ((data & next[31:0]) !== (op[31:0] & next[31:0]))
      fail($sformatf("read 0x%08h at 0x%05h, expected 0x%08h (mask 0x%08h)", data, op[49:32], op[31:0], next[31:0]));
  endtask

  // The source holds the chunk's next beat on the port through the reset and the sweep, as a source that
  // is not reset with the cluster does, and sends the rest of the chunk once in_ready rises
  task automatic cut_reset(input logic [63:0] op);
    longint started;
    int low_cycles;
    cut_chunk = int'(op[19:0]);
    cut_beats = int'(op[27:20]);
    low_cycles = int'(op[39:32]);
    cut_armed = 1'b1;
    started = cycle;
    while (cut_armed && cycle - started < STALL_CYCLES) @(negedge core_clk);
    if (cut_armed) fatal($sformatf("chunk %0d never had %0d beats taken", cut_chunk, cut_beats));
    $display("[cycle %0d] core reset after %0d beats of chunk %0d, low for %0d cycles", cycle, cut_beats, cut_chunk,
             low_cycles);
    @(negedge core_clk);
    records_ignored = 1'b1;
    clear_expected();
    for (int f = 0; f < 2048; f++) lost_received[f] = 1'b0;
    received_matches = 0;
    while (reset_edges < low_cycles) @(negedge core_clk);
    records_ignored = 1'b0;
    release_request = 1'b1;
    while (release_request) @(negedge core_clk);
    core_accesses = 0;
    while (in_ready !== 1'b1 && cycle - release_cycle < SWEEP_MAX_CYCLES + 200) @(negedge core_clk);
    if (cycle - release_cycle < SWEEP_MIN_CYCLES || cycle - release_cycle > SWEEP_MAX_CYCLES)
      fail($sformatf("in_ready rose %0d cycles after the core reset, expected %0d to %0d", cycle - release_cycle,
                     SWEEP_MIN_CYCLES, SWEEP_MAX_CYCLES));
    wait_sent();
    $display("[cycle %0d] rest of chunk %0d sent, beats %0d to %0d", cycle, cut_chunk, cut_beats,
             beats_of(current.length) - 1);
  endtask

  // Script interpreter
  logic [63:0] script [SCRIPT_WORDS];
  string figure_names [int];

  // The latest time mark, which a wrapper bench may follow
  string figure_mark = "";
  int figure_marks = 0;

  task automatic run_script();
    int pc;
    bit done;
    logic [63:0] w;
    logic [63:0] next;
    logic [63:0] words [9];
    logic [63:0] pairs [$];
    logic [31:0] data;
    longint started;
    chunk_t c;
    real rate;
    pc = 0;
    done = 1'b0;
    while (!done) begin
      w = script[pc];
      pc++;
      case (w[63:56])
        OP_END: done = 1'b1;
        OP_RULE: begin
          next = script[pc];
          if (w[55:48] == RULE_SINCE || w[55:48] == RULE_BIST_IN_SWEEP || w[55:48] == RULE_COUNTER_RANGE
              || w[55:48] == RULE_COUNTER_SUM || w[55:48] == RULE_LATENCY || w[55:48] == RULE_RECORD_LATENCY) pc++;
          rule_op(w, next);
        end
        OP_WRITE: ahb_write(w[49:32], w[31:0]);
        OP_READ: begin
          next = script[pc];
          pc++;
          ahb_check(w[49:32], w[31:0], next[31:0]);
        end
        OP_ERROR: ahb_expect_error(w[50], w[49:32], w[54:52]);
        OP_CHUNK: begin
          c.flow = int'(w[55:45]);
          c.seq = int'(w[44:21]);
          c.length = int'(w[20:13]) + 1;
          c.delay = int'(w[12:0]);
          c.first_word = chunk_words.size();
          c.index = chunks_queued;
          chunks_queued++;
          for (int k = 0; k < beats_of(c.length); k++) chunk_words.push_back(script[pc + k]);
          pc += beats_of(c.length);
          ingress_queue.push_back(c);
        end
        OP_EXPECT: add_expected(w[55:53], w[47:0]);
        OP_WAIT_SENT: wait_sent();
        OP_WAIT_IDLE: wait_idle(int'(w[31:0]));
        OP_WAIT_CYCLES: core_cycles(int'(w[31:0]));
        OP_COUNTERS: begin
          for (int k = 0; k < 9; k++) words[k] = script[pc + k];
          pc += 9;
          check_counters(words);
        end
        OP_WAIT_ACCEPT: begin
          started = cycle;
          while (!accepted_at.exists(int'(w[31:0])) && cycle - started < STALL_CYCLES) @(negedge core_clk);
          if (!accepted_at.exists(int'(w[31:0]))) fatal($sformatf("chunk %0d never taken", w[31:0]));
        end
        OP_POLL: begin
          next = script[pc];
          pc++;
          poll(w[49:32], w[31:0], next[31:0], 100000);
        end
        OP_LOST: begin
          if (w[16]) check_lost_later(int'(w[10:0]));
          else if (lost_received[w[10:0]]) fail($sformatf("lost record for flow %0d came too early", w[10:0]));
        end
        OP_MEASURE_BEGIN: begin
          meter_armed = 1'b1;
          meter_running = 1'b0;
          meter_chunks = 0;
          meter_threshold = int'(w[31:16]);
        end
        OP_MEASURE_END: begin
          wait_sent();
          meter_armed = 1'b0;
          meter_running = 1'b0;
          rate = meter_last > meter_start ? real'(meter_bytes) / real'(meter_last - meter_start) : 0.0;
          $display("FIGURE %s %0.2f", figure_names[int'(w[7:0])], rate);
          $display("%0d bytes in %0d cycles from the cycle after chunk %0d was taken", meter_bytes,
                   meter_last - meter_start, meter_threshold);
          if (w[31:16] != 0 && rate > real'(w[31:16]) / 100.0)
            fail($sformatf("%0.2f bytes per cycle exceeds %0.2f", rate, real'(w[31:16]) / 100.0));
          // The minimum is judged on the rate as printed, in hundredths, the figure that the goal reads
          if (w[47:32] != 0 && longint'($floor(rate * 100.0 + 0.5)) < longint'(w[47:32]))
            fail($sformatf("%0.2f bytes per cycle is below %0.2f", rate, real'(w[47:32]) / 100.0));
        end
        OP_EGRESS: egress_mode = int'(w[7:0]);
        OP_CORE_RESET: begin
          next = script[pc];
          pc++;
          core_reset(w, next);
        end
        OP_FABRIC_RESET: begin
          next = script[pc];
          pc++;
          fabric_reset(w, next);
        end
        OP_FIGURE_TIME: begin
          $display("FIGURE %s %0.1f", figure_names[int'(w[7:0])], $realtime);
          figure_mark = figure_names[int'(w[7:0])];
          figure_marks++;
        end
        OP_MID_CHUNK_CHECK: begin
          mid_chunk_check = w[0];
          first_beat_check = w[1];
        end
        OP_BIST: begin
          next = script[pc];
          pc++;
          run_bist(w, next);
        end
        OP_JITTER: jitter = int'(w[15:0]);
        OP_PHASE: $display("[cycle %0d] phase %0d", cycle, w[31:0]);
        OP_PARITY: begin
          if ((w[1] ? core_accesses : fabric_accesses) % 2 != int'(w[0])) ahb_check(ADDR_ID, ID_VALUE, '1);
        end
        OP_WRITE_BURST: begin
          pairs.delete();
          for (int k = 0; k < int'(w[31:0]); k++) pairs.push_back(script[pc + k]);
          pc += int'(w[31:0]);
          ahb_write_burst(pairs);
        end
        OP_ACCEPTED: begin
          if (accepted_at.exists(int'(w[31:0])) != w[32])
            fail($sformatf("chunk %0d %s", w[31:0], w[32] ? "not taken" : "taken while it should wait"));
        end
        OP_RULE_ALIAS: begin
          if (w[32]) rule_alias.delete();
          else rule_alias[w[28:16]] = w[12:0];
        end
        OP_CLOSED_ROW: check_closed_row(int'(w[10:0]));
        OP_WATCHDOG: if (!watchdog_given) watchdog_ns = longint'(w[31:0]) * 1000;
        OP_PORT_CHECK: begin
          port_check_word = w;
          port_checks++;
        end
        OP_FIGURE_ACCEPT: begin
          if (!accepted_at.exists(int'(w[27:8])) || !accepted_at.exists(int'(w[47:28])))
            fail($sformatf("chunk %0d or %0d not taken for FIGURE %s", w[27:8], w[47:28], figure_names[int'(w[7:0])]));
          else
            $display("FIGURE %s %0d", figure_names[int'(w[7:0])], accepted_at[int'(w[47:28])] - accepted_at[int'(w[27:8])]);
        end
        OP_WAIT_AFTER_ACCEPT: begin
          started = cycle;
          while (!accepted_at.exists(int'(w[19:0])) && cycle - started < STALL_CYCLES) @(negedge core_clk);
          if (!accepted_at.exists(int'(w[19:0]))) begin
            fatal($sformatf("chunk %0d never taken", w[19:0]));
          end else if (cycle > accepted_at[int'(w[19:0])] + longint'(w[51:32])) begin
            fail($sformatf("cycle %0d after chunk %0d was taken had passed when the script came to it", w[51:32],
                           w[19:0]));
          end else begin
            while (cycle < accepted_at[int'(w[19:0])] + longint'(w[51:32])) @(negedge core_clk);
          end
        end
        OP_READ_EITHER: begin
          next = script[pc];
          pc++;
          ahb_read(w[49:32], data);
          if ((data & next[63:32]) !== (w[31:0] & next[63:32]) && (data & next[63:32]) !== (next[31:0] & next[63:32]))
            fail($sformatf("read 0x%08h at 0x%05h, expected 0x%08h or 0x%08h (mask 0x%08h)", data, w[49:32], w[31:0],
                           next[31:0], next[63:32]));
        end
        OP_CLOSED_ROW_STATE: begin
          pairs.delete();
          for (int k = 0; k < int'(w[23:16]); k++) pairs.push_back(script[pc + k]);
          pc += int'(w[23:16]);
          check_closed_row_state(int'(w[10:0]), pairs);
        end
        OP_POLL_WITHIN: begin
          next = script[pc];
          pc++;
          poll_within(w, next);
        end
        OP_READ_WITHIN: begin
          next = script[pc];
          pc++;
          read_within(w, next);
        end
        OP_CUT_RESET: cut_reset(w);
        OP_WALK_WAIT: walk_waits.push_back(int'(w[31:0]));
        default: begin
          fail($sformatf("script word %0d is not an operation: %016h", pc - 1, w));
          done = 1'b1;
        end
      endcase
    end
  endtask

  // Run
  initial begin
    string path;
    figure_names[0] = "inorder_bytes_per_cycle";
    figure_names[1] = "inorder64_bytes_per_cycle";
    figure_names[2] = "partial_bytes_per_cycle";
    figure_names[3] = "full_load_bytes_per_cycle";
    figure_names[10] = "idle_start_ns";
    figure_names[11] = "idle_end_ns";
    figure_names[12] = "full_load_start_ns";
    figure_names[13] = "full_load_end_ns";
    figure_names[14] = "partial_start_ns";
    figure_names[15] = "partial_end_ns";

    errors = 0;
    cycle = 0;
    fabric_cycle = 0;
    pending = 0;
    received_matches = 0;
    records_ignored = 1'b0;
    egress_mode = 0;
    ready_hold = 0;
    ready_level = 1'b1;
    last_offered = 1'b0;
    last_taken = 1'b0;
    last_record = 48'h0;
    sending = 1'b0;
    jitter = 0;
    mid_chunk_check = 1'b0;
    first_beat_check = 1'b0;
    waited_in_chunk = -1;
    walk_waits.delete();
    excused_chunk = -1;
    last_beat_cycle = 0;
    chunks_queued = 0;
    reset_request = 1'b0;
    release_request = 1'b0;
    probe_request = 1'b0;
    meter_armed = 1'b0;
    meter_running = 1'b0;
    fabric_in_reset = 1'b0;
    fabric_accesses = 0;
    core_accesses = 0;
    address_taken = 1'b0;
    for (int f = 0; f < 2048; f++) begin
      lost_received[f] = 1'b0;
      lost_offset[f] = 24'h0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "inorder";
    seed_given = $value$plusargs("seed=%d", seed);
    if (!seed_given) seed = 1;
    for (int k = 0; k < 4; k++) random_state[k] = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9) ^ (32'(k) << 24) | 32'h1;
    watchdog_given = $value$plusargs("watchdog_ns=%d", watchdog_ns);
    if (!watchdog_given) watchdog_ns = 300000;
    $display("test=%s seed=%0d core period %0.4f ns", test_name, seed, core_period);

    for (int k = 0; k < SCRIPT_WORDS; k++) script[k] = 64'h0;
    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, script);
    if (script[0][63:56] == OP_END) begin
      fail($sformatf("no script in %s", path));
      finish_run();
    end

    // Resets: both domains held, then the core's sweep must end within its bounds
    core_in_reset = 1'b1;
    reset_edges = 0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    match_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = 12'h0;
    ahb_hwdata = 32'h0;
    bus_idle();
    drive_idle();
    bench_ready = 1'b1;
    repeat (24) @(negedge core_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    release_request = 1'b1;
    while (release_request) @(negedge core_clk);
    while (in_ready !== 1'b1 && cycle - release_cycle < SWEEP_MAX_CYCLES + 200) @(negedge core_clk);
    if (cycle - release_cycle < SWEEP_MIN_CYCLES || cycle - release_cycle > SWEEP_MAX_CYCLES)
      fail($sformatf("in_ready rose %0d cycles after reset, expected %0d to %0d", cycle - release_cycle,
                     SWEEP_MIN_CYCLES, SWEEP_MAX_CYCLES));

    fork
      begin
        while ($realtime < real'(watchdog_ns)) #(real'(watchdog_ns) - $realtime);
        fail($sformatf("watchdog: the run did not end within %0d ns", watchdog_ns));
        finish_run();
      end
    join_none

    run_script();
    if (pending > 0) report_pending();
    $display("%0d chunks sent, cycle %0d", chunks_queued, cycle);
    finish_run();
  end

endmodule

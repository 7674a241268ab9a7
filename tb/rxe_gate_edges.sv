// Edges of one clock gate's output while the wrapper's idle window is open, bound into every rxe_clock_gate
module rxe_gate_edges (
  input logic gated_clk
);
  timeunit 1ns;
  timeprecision 1ps;

  string path;
  int partition;
  bit idle_expected;
  longint window_edges;
  realtime first_edge;
  realtime last_edge;
  string unit;
  string expectation;

  // The partition that a gate serves: the digit of u_scanN in its path, else the last index [k] of a
  // per-partition array of gates. A gate with neither serves the whole top.
  function automatic int partition_of(string name);
    int found;
    found = -1;
    for (int k = 0; k + 6 < name.len(); k++) begin
      if (name.substr(k, k + 5) == "u_scan" && name[k + 6] >= "0" && name[k + 6] <= "9") return name[k + 6] - "0";
    end
    for (int k = 0; k + 2 < name.len(); k++) begin
      if (name[k] == "[" && name[k + 2] == "]" && name[k + 1] >= "0" && name[k + 1] <= "9") found = name[k + 1] - "0";
    end
    return found;
  endfunction

  initial begin
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 14);
    if (path.substr(0, 19) == "rxe_inside_tb.bench.") path = path.substr(20, path.len() - 1);
    partition = partition_of(path);
    window_edges = 0;
    unit = partition < 0 ? "top" : $sformatf("partition %0d", partition);
    rxe_inside_tb.gates_found++;
  end

  always @(posedge gated_clk) begin
    if (rxe_inside_tb.window_open) begin
      if (window_edges == 0) first_edge = $realtime;
      last_edge = $realtime;
      window_edges++;
    end
  end

  always @(posedge rxe_inside_tb.window_open) begin
    window_edges = 0;
    idle_expected = partition < 0 ? rxe_inside_tb.window_all : rxe_inside_tb.window_disabled[partition];
  end

  // Verdict of this gate as the window closes
  always @(negedge rxe_inside_tb.window_open) begin
    rxe_inside_tb.gates_checked++;
    expectation = idle_expected ? "idle expected" : "may run";
    $display("GATE %-30s %-11s %6d edges, %s", path, unit, window_edges, expectation);
    if (idle_expected && window_edges > 0) begin
      $display("GATE %s ERROR %0d edges while its unit is idle, from %0.1f to %0.1f ns", path, window_edges,
               first_edge, last_edge);
      rxe_inside_tb.gate_failures++;
    end
  end

endmodule

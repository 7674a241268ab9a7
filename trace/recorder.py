#!/usr/bin/env python3
"""Write port recorders for the trace comparison, and the binds that place them, from RTL module headers."""

import argparse
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*(//.*)?$")


def read_ports(path, module):
    text = Path(path).read_text()
    header = re.search(rf"^module\s+{module}\b(.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"ERROR no module {module} in {path}")
    ports = []
    for line in header.group(1).splitlines():
        line = re.sub(r"/\*.*?\*/", "", line).strip()
        if not line or line.startswith("//") or line.startswith("import") or line in ("(", "import rxe_pkg::*;"):
            continue
        match = PORT.match(line)
        if not match:
            sys.exit(f"ERROR {path}: port line not understood: {line}")
        ports.append((match.group(1), match.group(2) or "", match.group(3)))
    if not ports:
        sys.exit(f"ERROR {path}: module {module} has no ports")
    return ports


def recorder(module, ports, clocks, package):
    """One stream a clock: a line with the cycle and every port in hex, written when any port changed."""
    clock_names = [name for name, _ in clocks]
    streams = {name: [] for name in clock_names}
    for _, _, name in ports:
        if name in clock_names:
            continue
        for clock, pattern in clocks:
            if pattern is None or re.fullmatch(pattern, name):
                streams[clock].append(name)
                break
    missing = [clock for clock in clock_names if clock not in {name for _, _, name in ports}]
    if missing:
        sys.exit(f"ERROR {module} has no clock port {', '.join(missing)}")

    lines = [f"module {module}_trace"]
    if package:
        lines.append(f"  import {package}::*;")
    lines.append("(")
    declarations = [f"  input logic {width + ' ' if width else ''}{name}" for _, width, name in ports]
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("""  timeunit 1ns;
  timeprecision 1ps;

  // The bound module's own instance name, one level above the recorder
  function automatic string parent_name(string path);
    int last_dot;
    int previous_dot;
    last_dot = -1;
    previous_dot = -1;
    for (int k = 0; k < path.len(); k++) begin
      if (path[k] == ".") begin
        previous_dot = last_dot;
        last_dot = k;
      end
    end
    return path.substr(previous_dot + 1, last_dot - 1);
  endfunction

  string folder;
  string parent;

  initial begin
    if (!$value$plusargs("trace_dir=%s", folder)) begin
      $display("TRACE ERROR +trace_dir is needed");
      $finish(1);
    end
    parent = parent_name($sformatf("%m"));
  end""")

    for clock in clock_names:
        names = streams[clock]
        if not names:
            continue
        concat = ", ".join(names)
        fields = " ".join(["%h"] * len(names))
        lines.append(f"""
  // {clock}
  int {clock}_file;
  longint {clock}_cycle = 0;
  realtime {clock}_first;
  realtime {clock}_last_edge;
  logic [$bits({{{concat}}})-1:0] {clock}_now;
  logic [$bits({{{concat}}})-1:0] {clock}_last;

  assign {clock}_now = {{{concat}}};

  initial begin
    #0;
    {clock}_file = $fopen({{folder, "/{module}.", parent, ".{clock}"}}, "w");
    if ({clock}_file == 0) begin
      $display("TRACE ERROR cannot write %s/{module}.%s.{clock}", folder, parent);
      $finish(1);
    end
    $fwrite({clock}_file, "stream {module} %s {clock}\\n", parent);""")
        for name in names:
            lines.append(f'    $fwrite({clock}_file, "port {name} %0d\\n", $bits({name}));')
        lines.append(f"""  end

  always @(posedge {clock}) begin
    if ({clock}_cycle == 0) {clock}_first = $realtime;
    {clock}_last_edge = $realtime;
    if ({clock}_cycle == 0 || {clock}_now !== {clock}_last) begin
      $fwrite({clock}_file, "%0d {fields}\\n", {clock}_cycle, {concat});
    end
    {clock}_last <= {clock}_now;
    {clock}_cycle <= {clock}_cycle + 1;
  end

  final begin
    if ({clock}_file != 0) begin
      $fwrite({clock}_file, "end %0d %0.3f %0.3f\\n", {clock}_cycle, {clock}_first, {clock}_last_edge);
      $fclose({clock}_file);
    end
  end""")
    lines.append("\nendmodule\n")
    binding = f"bind {module} {module}_trace u_trace (.*);\n"
    return "\n".join(lines), binding


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--module", nargs=2, action="append", required=True, metavar=("NAME", "FILE"),
                        help="a module to record and the RTL file with its header")
    parser.add_argument("--clock", action="append", required=True, metavar="MODULE:CLOCK[:PATTERN]",
                        help="a clock of a module and the ports that it samples; the last without a pattern takes the rest")
    parser.add_argument("--package", default="rxe_pkg")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = ["// Generated by trace/recorder.py from the RTL headers; rebuilt with every trace\n"]
    binds = []
    for module, path in args.module:
        clocks = []
        for entry in args.clock:
            parts = entry.split(":", 2)
            if parts[0] == module:
                clocks.append((parts[1], parts[2] if len(parts) > 2 else None))
        if not clocks or clocks[-1][1] is not None:
            sys.exit(f"ERROR {module}: the last clock must take the remaining ports")
        body, binding = recorder(module, read_ports(path, module), clocks, args.package)
        text.append(body)
        binds.append(binding)
    Path(args.out).write_text("\n".join(text) + "\n" + "".join(binds))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Turns output ports of a flat Verilog netlist into wires, for an equivalence check that leaves them out."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST OUT PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()
    header = re.search(r"\bmodule\s+\S+\s*\(([^;]*)\)\s*;", text)
    if not header:
        sys.exit(f"drop_ports.py: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_ports.py: {source} has no port {', '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text)
        if count != 1:
            sys.exit(f"drop_ports.py: {port} is declared as an output {count} times")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()

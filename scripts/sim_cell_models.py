#!/usr/bin/env python3
"""Two-state simulation models of the standard cells, for gate-level runs of the netlists."""

import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files, plain or gzipped")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for cells without signal pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Logic and flops from the Liberty functions
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {lib}; " for lib in args.lib)
    script += f"write_verilog -noattr {out}.logic"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    logic = Path(f"{out}.logic").read_text()
    modeled = set(re.findall(r"^module (\w+)\(", logic, re.M))

    cells = set()
    for lib in args.lib:
        cells.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", read_text(lib), re.M))

    # Clock gates: Liberty gives them no function, so the latch is written here.
    # The enable is caught while the clock is low, as in the kit's cells.
    gates = []
    for cell in sorted(cells - modeled):
        if not cell.startswith("ICG"):
            sys.exit(f"no model for {cell}")
        gates.append(
            f"module {cell}(GCLK, ENA, SE, CLK);\n"
            "  output GCLK;\n  input ENA, SE, CLK;\n  reg enable;\n"
            "  always @(CLK or ENA or SE)\n    if (!CLK) enable = ENA | SE;\n"
            "  assign GCLK = CLK & enable;\nendmodule\n")

    # Taps, fill and decaps have supply pins only
    empty = []
    for lef in args.lef:
        for name, body in re.findall(r"^MACRO (\w+)(.*?)^END \1", read_text(lef), re.M | re.S):
            pins = set(re.findall(r"^\s*PIN (\S+)", body, re.M)) - {"VDD", "VSS"}
            if not pins and name not in modeled:
                empty.append(f"module {name};\nendmodule\n")

    out.write_text(logic + "\n" + "".join(gates) + "".join(empty))
    Path(f"{out}.logic").unlink()
    print(f"{len(modeled)} cells from Liberty, {len(gates)} clock gates, {len(empty)} cells without signal pins")


if __name__ == "__main__":
    main()

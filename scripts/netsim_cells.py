#!/usr/bin/env python3
"""Cell models for netlist simulation, written under the build folder from the kit's RVT models.

The kit ships typical RVT models only, so each L, R or SL cell of the netlists gets the RVT
module under its own name. Clock gates take the project's latch model in place of the kit's.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from verilog_netlist import read_netlist  # noqa: E402

SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+)(.*?)^\s*end\1\b[^\n]*\n", re.S | re.M)


def kit_blocks(folder):
    modules = {}
    primitives = {}
    for path in sorted(Path(folder).glob("*.v")):
        for match in BLOCK.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            (modules if kind == "module" else primitives).setdefault(name, match.group(0))
    return modules, primitives


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--clock-gate", required=True, help="project model of the clock gate")
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip", action="append", default=[], help="a master modelled elsewhere")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    masters = set()
    defined = set()
    for path in args.netlists:
        for module in read_netlist(path).values():
            defined.add(module.name)
            masters.update(instance.master for instance in module.instances)
    masters -= defined | set(args.skip)

    modules, primitives = kit_blocks(args.kit)
    gate_text = Path(args.clock_gate).read_text()
    gate_name = re.search(r"^\s*module\s+(\w+)", gate_text, re.M).group(1)

    out = ["// Written by scripts/netsim_cells.py from the kit's RVT models; not for editing",
           "`timescale 1ns/10ps"]
    out += list(primitives.values())
    missing = []
    for master in sorted(masters):
        base = SUFFIX.sub("_ASAP7_75t_R", master)
        if master.startswith("ICG"):
            out.append(re.sub(rf"\b{gate_name}\b", master, gate_text))
        elif base in modules:
            out.append(re.sub(rf"\b{base}\b", master, modules[base]))
        elif master.startswith("TAPCELL_"):
            out.append(f"module {master};\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        sys.exit("no model for: " + " ".join(missing))

    Path(args.out).write_text("\n".join(out))
    print(f"{len(masters)} cell models in {args.out}")


if __name__ == "__main__":
    main()

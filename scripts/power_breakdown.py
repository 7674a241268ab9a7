#!/usr/bin/env python3
"""Standard-cell power of a level by kind, clock branch and register group, from power_breakdown.tcl."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

KINDS = ("clock buffers", "clock gates", "register clock pins", "other sequential", "combinational", "leakage")


class Failure(Exception):
    pass


def read_cells(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"no breakdown {path}")
    cells = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if len(words) != 9:
            raise Failure(f"{path}:{number}: unread line: {line}")
        name, master, kind, branch, gate = words[:5]
        internal, switching, leakage, clock_share = (float(word) * 1e3 for word in words[5:])
        cells.append((name, master, kind, branch, gate, internal, switching, leakage, clock_share))
    return cells


def register_group(name):
    """Register name without bit indices and the suffix that synthesis gives its flops."""
    name = name.replace("\\", "")
    name = re.sub(r"\$_[A-Z_]+_$", "", name)
    name = re.sub(r"\$[0-9]+$", "", name)
    return re.sub(r"\[[0-9]+\]", "[]", name)


def split(cells):
    """Kinds, branches and register groups in mW."""
    kinds = defaultdict(float)
    branches = defaultdict(lambda: [0, 0, 0.0])
    groups = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, master, kind, branch, gate, internal, switching, leakage, clock_share in cells:
        dynamic = internal + switching
        kinds["leakage"] += leakage
        if kind == "clock_buffer":
            kinds["clock buffers"] += dynamic
            branches[branch][2] += dynamic
        elif kind == "clock_gate":
            kinds["clock gates"] += dynamic
            branches[branch][1] += 1
            branches[branch][2] += dynamic
        elif kind == "register":
            kinds["register clock pins"] += clock_share
            kinds["other sequential"] += dynamic - clock_share
            branches[branch][0] += 1
            branches[branch][2] += clock_share
            group = groups[register_group(name)]
            group[0] += 1
            group[1] += gate != "-" and not gate.endswith(".u_icg")
            group[2] += clock_share
            group[3] += dynamic - clock_share
        elif kind == "other_sequential":
            kinds["other sequential"] += dynamic
        elif kind == "combinational":
            kinds["combinational"] += dynamic
        else:
            raise Failure(f"{name}: unknown kind {kind}")
    return kinds, branches, groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", nargs=2, action="append", metavar=("WORKLOAD", "FILE"), required=True)
    parser.add_argument("--groups", type=int, default=20)
    parser.add_argument("--branches", type=int, default=20)
    args = parser.parse_args()
    try:
        runs = [(workload, split(read_cells(path))) for workload, path in args.run]
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1
    names = [workload for workload, _ in runs]

    print(f"{args.level}: power by kind, mW")
    print(f"{'kind':28s}" + "".join(f"{name:>12s}" for name in names))
    for kind in KINDS:
        print(f"{kind:28s}" + "".join(f"{run[0][kind]:12.3f}" for _, run in runs))
    print(f"{'total':28s}" + "".join(f"{sum(run[0].values()):12.3f}" for _, run in runs))

    print(f"\n{args.level}: clock network by branch (buffers, gates and register clock pins), mW")
    first = runs[0][1][1]
    order = sorted(first, key=lambda branch: -first[branch][2])[: args.branches]
    print(f"{'branch':52s}{'registers':>10s}{'gates':>7s}" + "".join(f"{name:>12s}" for name in names))
    for branch in order:
        registers, gates, _ = first[branch]
        print(f"{branch:52s}{registers:10d}{gates:7d}" + "".join(f"{run[1][branch][2]:12.3f}" for _, run in runs))

    print(f"\n{args.level}: register groups, clock pins + other sequential, mW (inferred: flops behind a gate that synthesis inferred)")
    first = runs[0][1][2]
    order = sorted(first, key=lambda group: -(first[group][2] + first[group][3]))[: args.groups]
    print(f"{'group':60s}{'flops':>7s}{'inferred':>9s}" + "".join(f"{name:>18s}" for name in names))
    for group in order:
        count, gated, _, _ = first[group]
        print(f"{group[:60]:60s}{count:7d}{gated:9d}"
              + "".join(f"{run[2][group][2]:9.3f}{run[2][group][3]:9.3f}" for _, run in runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Die and core of the partition and of the cluster top, written as a make fragment."""

import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Grids that keep rows, M5 pins and M6/M7 tracks of a hardened partition aligned wherever the top places it
WIDTH_STEP = 1.728
HEIGHT_STEP = 8.64
MARGIN = 1.08
CHANNEL = 11.88

SCAN_TWINS = {
    "DFFHQNx1": "SDFHx1",
    "DFFHQNx2": "SDFHx2",
    "DFFHQNx3": "SDFHx3",
    "DFFLQNx1": "SDFLx1",
    "DFFLQNx2": "SDFLx2",
    "DFFLQNx3": "SDFLx3",
}


def read_lef_sizes(paths):
    sizes = {}
    kinds = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    kinds[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, kinds


def read_instances(path, top):
    """Masters of the instances in the top module of a flat netlist."""
    masters = []
    text = open(path).read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"floorplan.py: module {top} not in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", body, re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters.append(match.group(1))
    return masters


def area_of(masters, sizes, kinds):
    cells = macros = 0.0
    flops = 0
    growth = 0.0
    unknown = set()
    for master in masters:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if kinds.get(master) == "BLOCK":
            macros += width * height
            continue
        cells += width * height
        base = master.split("_ASAP7")[0]
        if base in SCAN_TWINS:
            flops += 1
            twin = master.replace(base, SCAN_TWINS[base])
            growth += (sizes[twin][0] - width) * height
    return cells, growth, macros, flops, unknown


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def partition(args):
    sizes, kinds = read_lef_sizes(args.lef)
    masters = read_instances(args.netlist, args.top)
    cells, growth, macros, flops, unknown = area_of(masters, sizes, kinds)
    if unknown:
        sys.exit("floorplan.py: no LEF size for " + " ".join(sorted(unknown)))

    # The bank columns stand on the side edges, so the core is at least one column high.
    column = args.column_height
    core_area = (cells + growth + macros) / args.utilization
    side = math.sqrt(core_area)
    height = max(side, column)
    width = core_area / height
    die_width = snap(width + 2 * MARGIN, WIDTH_STEP)
    die_height = snap(height + 2 * MARGIN, HEIGHT_STEP)
    # A fixed outline (the one at RTL freeze) takes the netlist's growth in utilization
    if args.outline:
        die_width, die_height = args.outline
    core = (MARGIN, MARGIN, die_width - MARGIN, die_height - MARGIN)
    used = (cells + growth + macros) / ((core[2] - core[0]) * (core[3] - core[1]))

    with open(args.out, "w") as out:
        out.write(f"# {len(masters)} instances, {flops} flops\n")
        out.write(f"# cells {cells:.1f} um2, scan growth {growth:.1f} um2, macros {macros:.1f} um2, utilization {used:.3f}\n")
        out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        out.write("export CORE_AREA = " + " ".join(f"{v:.3f}" for v in core) + "\n")
    print(f"{args.top}: {len(masters)} instances, cells {cells:.0f} + scan {growth:.0f} + macros {macros:.0f} um2, "
          f"die {die_width:.3f} x {die_height:.3f}, utilization {used:.3f}")


def top(args):
    sizes, kinds = read_lef_sizes(args.lef)
    masters = read_instances(args.netlist, args.top)
    cells, growth, macros, flops, unknown = area_of(masters, sizes, kinds)
    if unknown:
        sys.exit("floorplan.py: no LEF size for " + " ".join(sorted(unknown)))
    if args.partition not in sizes:
        sys.exit(f"floorplan.py: no LEF for {args.partition}")
    part_width, part_height = sizes[args.partition]
    # The partitions are counted apart from the spine's own macros.
    partitions = sum(1 for master in masters if master == args.partition)
    macros -= partitions * part_width * part_height

    # Spine: top cells and SRAMs at the partitions' utilization over the full height
    height = 2 * part_height + CHANNEL
    spine_area = (cells + growth + macros) / args.utilization
    # The spine's east edge sits on the partition grid, so the partitions' M5 pins stay on the top's tracks
    spine = snap(MARGIN + max(spine_area / height, args.spine_min), WIDTH_STEP) - MARGIN
    if args.spine:
        spine = args.spine
    core = (MARGIN, MARGIN, MARGIN + spine + 2 * part_width, MARGIN + height)
    die = (0, 0, core[2] + MARGIN, core[3] + MARGIN)
    used = (cells + growth + macros) / (spine * height)

    with open(args.out, "w") as out:
        out.write(f"# {len(masters)} instances, {flops} flops, {partitions} partitions of {part_width} x {part_height}\n")
        out.write(f"# spine cells {cells:.1f} um2, scan growth {growth:.1f} um2, macros {macros:.1f} um2, "
                  f"spine {spine:.3f} um wide at utilization {used:.3f}\n")
        out.write("export DIE_AREA = " + " ".join(f"{v:.3f}" for v in die) + "\n")
        out.write("export CORE_AREA = " + " ".join(f"{v:.3f}" for v in core) + "\n")
        out.write(f"export RXE_SPINE_WIDTH = {spine:.3f}\n")
        out.write(f"export RXE_CHANNEL = {CHANNEL:.3f}\n")
    print(f"{args.top}: spine {spine:.1f} um, die {die[2]:.3f} x {die[3]:.3f}, spine utilization {used:.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["partition", "top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--column-height", type=float, default=130.0,
                        help="header and transition bank with their halos, um")
    parser.add_argument("--partition", default="rxe_scan")
    parser.add_argument("--spine-min", type=float, default=75.0,
                        help="flow table, held-chunk buffer and the logic between them, um")
    parser.add_argument("--outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="partition die in um, in place of the one sized from the netlist")
    parser.add_argument("--spine", type=float, help="spine width in um, in place of the one sized from the netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    partition(args) if args.level == "partition" else top(args)


if __name__ == "__main__":
    main()

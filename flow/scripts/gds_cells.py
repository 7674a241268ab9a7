#!/usr/bin/env python3
"""Cells of a hand-off GDS: what is merged in, and what stays an empty reference."""

import argparse
import collections
import fnmatch
import sys

import klayout.db as kdb


def placements(layout, top):
    """Flat number of placements of every cell below top."""
    counts = collections.Counter()

    def walk(cell, factor):
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            number = factor * instance.size()
            counts[child.name] += number
            walk(child, number)

    walk(top, 1)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", nargs="*", default=[], metavar="PATTERN",
                        help="cells that the kit ships without layout")
    parser.add_argument("--merged", nargs="*", default=[], metavar="CELL",
                        help="cells that must carry layout")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"{args.gds}: top cells {tops}, expected {args.top}")
    top = layout.top_cell()
    counts = placements(layout, top)

    faults = []
    for name in args.merged:
        if name not in counts:
            faults.append(f"{name} is not placed")
    for name, number in sorted(counts.items()):
        cell = layout.cell(name)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if name in args.merged or any(fnmatch.fnmatch(name, p) for p in args.allow_empty):
            if shapes or cell.child_cells():
                print(f"merged  {name:24} {number:4} placed, {shapes} shapes")
            elif name in args.merged:
                faults.append(f"{name} has no layout")
            else:
                print(f"empty   {name:24} {number:4} placed, a reference without layout")
        elif not shapes and not cell.child_cells():
            faults.append(f"{name} has no layout")

    for fault in faults:
        print(f"{args.gds}: {fault}", file=sys.stderr)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

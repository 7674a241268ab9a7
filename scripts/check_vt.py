#!/usr/bin/env python3
"""SLVT share of the standard cells in a placed or final DEF."""

import argparse
import re
import sys
from collections import Counter

# ASAP7 cells end in _ASAP7_75t_R, _L or _SL (RVT, LVT, SLVT)
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Tap, fill and decap cells are left out. They switch nothing and leak little, and their number follows
# the free area, so counting them (mostly in one Vt) would dilute the share of the logic.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_components(path):
    """Masters of the COMPONENTS section, and the count that the section declares."""
    declared = None
    masters = []
    statement = ""
    with open(path) as stream:
        for line in stream:
            if declared is None:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            statement += " " + line.strip()
            while ";" in statement:
                head, statement = statement.split(";", 1)
                words = head.split()
                if not words:
                    continue
                if words[0] != "-" or len(words) < 3:
                    raise ValueError(f"unparsed component statement: {head.strip()}")
                masters.append(words[2])
        else:
            if declared is not None:
                raise ValueError("no END COMPONENTS")
    if declared is None:
        raise ValueError("no COMPONENTS section")
    if statement.strip():
        raise ValueError(f"unparsed text before END COMPONENTS: {statement.strip()}")
    return declared, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share, in percent")
    parser.add_argument("--name", default="", help="level name for the report")
    args = parser.parse_args()
    name = args.name or args.def_file

    try:
        declared, masters = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL {name}: {error}")
        return 1
    if declared != len(masters):
        print(f"FAIL {name}: COMPONENTS declares {declared} cells and lists {len(masters)}")
        return 1

    flavors = Counter()
    physical = Counter()
    others = Counter()
    for master in masters:
        match = STANDARD.search(master)
        if match and PHYSICAL.match(master):
            physical[master] += 1
        elif match:
            flavors[match.group(1)] += 1
        else:
            others[master] += 1

    counted = sum(flavors.values())
    print(f"{name}: {args.def_file}")
    print(f"  cells listed      {len(masters)}")
    print(f"  tap, fill, decap  {sum(physical.values())} (left out)")
    print(f"  macros and blocks {sum(others.values())} (left out: {', '.join(sorted(others)) or 'none'})")
    print(f"  standard cells    {counted}: RVT {flavors['R']}, LVT {flavors['L']}, SLVT {flavors['SL']}")
    if counted == 0:
        print(f"FAIL {name}: no standard cell to count")
        return 1

    share = 100.0 * flavors["SL"] / counted
    print(f"  SLVT share        {share:.2f}% (limit {args.limit:g}%)")
    if share > args.limit:
        print(f"FAIL {name}: SLVT share {share:.2f}% is over {args.limit:g}%")
        return 1
    print(f"{name}: SLVT share passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())

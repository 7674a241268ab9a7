#!/usr/bin/env python3
"""Failing endpoints of a timing report (report_checks -format end), grouped by register."""

import argparse
import collections
import re


def register_of(endpoint):
    """Register name without bit index, cell tag or pin: u_a.q[3]$_DFF_P_/D -> u_a.q"""
    name = endpoint.rsplit("/", 1)[0]
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\\", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()

    groups = collections.defaultdict(list)
    row = re.compile(r"^(\S+/\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")
    for line in open(args.report):
        match = row.match(line)
        if match:
            groups[register_of(match.group(1))].append(float(match.group(4)))

    rows = sorted(groups.items(), key=lambda item: min(item[1]))
    total = sum(len(slacks) for slacks in groups.values())
    tns = sum(sum(slacks) for slacks in groups.values())
    print(f"{total} failing endpoints in {len(groups)} registers, TNS {tns:.0f}")
    print(f"{'worst':>8} {'count':>6} {'sum':>9}  register")
    for name, slacks in rows[:args.top]:
        print(f"{min(slacks):8.1f} {len(slacks):6d} {sum(slacks):9.0f}  {name}")


if __name__ == "__main__":
    main()

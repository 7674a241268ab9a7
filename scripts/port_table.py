#!/usr/bin/env python3
"""Port slack table of the integration notes from the flat sessions' ports.rpt files."""
import re
import sys

LINE = re.compile(r'^port group "(?P<group>[^"]+)" setup (?P<setup>none|-?[\d.]+ ps \(.*?\)) hold (?P<hold>none|-?[\d.]+ ps \(.*?\))$')


def read(path):
    groups = {}
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if not line:
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"{path}: line not understood: {line}")
            groups[match["group"]] = (value(match["setup"]), value(match["hold"]))
    if not groups:
        sys.exit(f"{path}: no port group")
    return groups


def value(text):
    return None if text == "none" else float(text.split()[0])


def shown(number):
    return "--" if number is None else f"{number:.1f} ps"


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: port_table.py MODE=STEM ...")
    for argument in sys.argv[1:]:
        mode, stem = argument.split("=", 1)
        slow = read(f"{stem}_slow/ports.rpt")
        fast = read(f"{stem}_fast/ports.rpt")
        if slow.keys() != fast.keys():
            sys.exit(f"{mode}: the corners list different port groups")
        print(f"{mode} mode")
        print(f"  {'ports':28} {'setup at SS':>12} {'hold SS':>10} {'hold FF':>10} {'hold, worse':>12}")
        for group, (setup, hold_slow) in slow.items():
            hold_fast = fast[group][1]
            holds = [hold for hold in (hold_slow, hold_fast) if hold is not None]
            worse = min(holds) if holds else None
            print(f"  {group:28} {shown(setup):>12} {shown(hold_slow):>10} {shown(hold_fast):>10} {shown(worse):>12}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Clock arrival table of the integration notes from the logs of flow/scripts/clock_arrivals.tcl."""
import re
import sys

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
MEAN = re.compile(r"^(?P<clock>\S+) at (?P<corner>\w+): mean arrival (?P<mean>-?[\d.]+) ps over (?P<count>\d+) register clock pins$")
PORTS = re.compile(r"^(?P<clock>\S+) at (?P<corner>\w+): (?P<count>\d+) port registers, "
                   r"late arrival (?P<low>-?[\d.]+) to (?P<high>-?[\d.]+) ps \((?P<gates>\d+) of them clock gates\)$")
DONE = re.compile(r"^clock arrivals (?P<corner>\w+): done$")


def read(path, corner, clocks):
    means = {}
    ports = {}
    done = False
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    with stream:
        for line in stream:
            line = line.rstrip("\n")
            for pattern, found in ((MEAN, means), (PORTS, ports)):
                match = pattern.match(line)
                if match:
                    if match["corner"] != corner:
                        sys.exit(f"{path}: corner {match['corner']} in the log of {corner}")
                    found[match["clock"]] = match
            match = DONE.match(line)
            if match and match["corner"] == corner:
                done = True
    if not done:
        sys.exit(f"{path}: the {corner} session did not finish")
    for clock in clocks:
        if clock not in means or clock not in ports:
            sys.exit(f"{path}: no figures for {clock} at {corner}")
    return means, ports


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: clock_table.py FOLDER CLOCK ...")
    folder = sys.argv[1]
    clocks = sys.argv[2:]
    corners = {name: read(f"{folder}/{name}.log", name, clocks) for name, _ in CORNERS}
    heading_mean = f"Mean arrival at the top's registers ({', '.join(label for _, label in CORNERS)})"
    heading_ports = "Port registers, late arrival at SS"
    rows = []
    for clock in clocks:
        means = ", ".join(f"{float(corners[name][0][clock]['mean']):.0f}" for name, _ in CORNERS)
        slow = corners["slow"][1][clock]
        rows.append((clock, f"{means} ps", f"{slow['count']}, from {float(slow['low']):.0f} to {float(slow['high']):.0f} ps"))
    widths = [max(len(row[column]) for row in rows + [("Clock", heading_mean, heading_ports)]) for column in range(3)]
    print("  ".join(text.ljust(width) for text, width in zip(("Clock", heading_mean, heading_ports), widths)).rstrip())
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print()
    counts = "; ".join(f"{clock} " + ", ".join(corners[name][0][clock]["count"] for name, _ in CORNERS) for clock in clocks)
    print(f"Mean over the clock pins of the top's edge-triggered registers at SS, TT and FF ({counts}),")
    print("without the SRAMs, the partitions and the clock gates, each midway between its early and late arrival.")
    gates = ", ".join(f"{clock} {corners['slow'][1][clock]['gates']}" for clock in clocks)
    print(f"Port registers have a timed path from or to a functional port, and include the clock gates so enabled ({gates}).")

if __name__ == "__main__":
    main()

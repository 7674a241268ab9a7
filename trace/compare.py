#!/usr/bin/env python3
"""Compare port traces of the bench runs, cycle by cycle, against reference traces."""

import argparse
import re
import sys
from pathlib import Path

VALUE = re.compile(r"^[0-9a-fxz]+$")


class TraceError(Exception):
    pass


def read_trace(path):
    """Header, change lines, sample count and the times of the first and last samples in ns of one stream:
    (stream, [(port, width)], [(cycle, values)], count, (first, last)). The values of a change line are a
    tuple of hex strings. Unknown bits are faults of the run."""
    if not path.is_file():
        raise TraceError(f"no trace {path}")
    stream = None
    ports = []
    changes = []
    count = None
    sample = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if sample is not None:
                match = sample.match(line)
                if match and count is None:
                    if "x" in line or "z" in line:
                        unknown = [name for (name, _), value in zip(ports, match.groups()[1:]) if re.search("[xz]", value)]
                        raise TraceError(f"{path}:{number}: unknown bits in {', '.join(unknown)}")
                    cycle = int(match.group(1))
                    if changes and cycle <= changes[-1][0]:
                        raise TraceError(f"{path}:{number}: cycle {cycle} does not follow {changes[-1][0]}")
                    changes.append((cycle, match.groups()[1:]))
                    continue
            fields = line.split()
            where = f"{path}:{number}"
            if count is not None:
                raise TraceError(f"{where}: line after the end")
            if fields and fields[0] == "stream" and len(fields) == 4 and stream is None:
                stream = " ".join(fields[1:])
            elif fields and fields[0] == "port" and len(fields) == 3 and stream is not None and fields[2].isdigit():
                if changes:
                    raise TraceError(f"{where}: port after the first sample")
                ports.append((fields[1], int(fields[2])))
                # Every value has exactly the digits of its port's width
                sample = re.compile(r"^(\d+)" + "".join(rf" ([0-9a-fxz]{{{(w + 3) // 4}}})" for _, w in ports) + r"\n?$")
            elif fields and fields[0] == "end" and len(fields) == 4 and fields[1].isdigit():
                count = int(fields[1])
                edges = (float(fields[2]), float(fields[3]))
            else:
                raise TraceError(f"{where}: line not understood: {line.rstrip()}")
    if stream is None or not ports:
        raise TraceError(f"{path}: no stream header")
    if count is None:
        raise TraceError(f"{path}: no end line, so the run did not finish")
    if not changes or changes[0][0] != 0:
        raise TraceError(f"{path}: no sample at cycle 0")
    if changes[-1][0] >= count:
        raise TraceError(f"{path}: ends at {count} samples before its last change")
    return stream, ports, changes, count, edges


def cycle_time(edges, count, cycle):
    """Time of a sample in ns, from the stream's first and last edges and a constant period."""
    first, last = edges
    return first + cycle * (last - first) / max(count - 1, 1)


def read_qualifiers(path):
    """Per-port qualifiers: {(module, port): (condition, reason)}; every row must give a reason."""
    table = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 3)
        if len(fields) < 4:
            raise TraceError(f"{path}:{number}: a row needs module, port, condition and reason")
        module, port, condition, reason = fields
        if (module, port) in table:
            raise TraceError(f"{path}:{number}: {module} {port} is listed twice")
        table[(module, port)] = (condition, reason)
    return table


# Windows whose words the interface leaves undefined after a core reset (Registers): GROUP, FLOW, TABLE
TABLE_WINDOWS = ((0x01000, 0x011FF), (0x10000, 0x13FFF), (0x20000, 0x3FFFF))


class AhbBus:
    """AHB-Lite transfers of the reference, sample by sample, with the table words that both runs hold alike.

    A table word holds its start value until a write sets it, and the two runs start from different values,
    so the word is known to be alike only once a write with equal data has set it. The bench may read such a
    word and write back data derived from it (a register's read-modify-write), which then differs too."""

    needs = ("fabric_rst_n", "ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hready", "ahb_hwdata",
             "ahb_hresp")
    conditions = ("ahb_read_data", "ahb_write_data")

    def __init__(self):
        self.phase = None
        self.holds_unknown = False
        self.alike = set()
        self.writes = 0
        self.write_data = False

    @property
    def state(self):
        return self.phase, self.holds_unknown, self.writes

    def defined(self, address):
        return address in self.alike or not any(low <= address <= high for low, high in TABLE_WINDOWS)

    def step(self, values, candidate):
        """Move to this sample: values of the reference and the candidate, as integers."""
        if values["fabric_rst_n"] == 0:
            self.phase = None
            self.holds_unknown = False
            self.write_data = False
            return
        self.write_data = self.phase is not None and self.phase[1] and self.defined(self.phase[0])
        if self.phase is not None and values["ahb_hready"] == 1:
            address, write = self.phase
            if write and values["ahb_hwdata"] == candidate["ahb_hwdata"]:
                self.alike.add(address)
            elif write:
                self.alike.discard(address)
            elif values["ahb_hresp"] == 0:
                self.holds_unknown = not self.defined(address)
            self.writes += write
            self.phase = None
        if values["ahb_hready"] == 1 and values["ahb_hsel"] == 1 and values["ahb_htrans"] & 2:
            self.phase = (values["ahb_haddr"] & ~3, values["ahb_hwrite"] == 1)

    def holds(self, condition):
        if condition == "ahb_read_data":
            return not self.holds_unknown
        return self.write_data


def qualifier_for(condition, ports):
    names = [name for name, _ in ports]
    if condition in AhbBus.conditions:
        missing = [name for name in AhbBus.needs if name not in names]
        if missing:
            raise TraceError(f"{condition} needs ports {', '.join(missing)}")
        return condition
    if condition in names and dict(ports)[condition] == 1:
        return condition
    raise TraceError(f"qualifier '{condition}' is neither a one-bit port of the stream nor one of "
                     f"{', '.join(AhbBus.conditions)}")


def first_release(changes, index):
    """The first sample at which the reset port reads 1 after reading 0."""
    low = False
    for cycle, values in changes:
        if values[index] == "0":
            low = True
        elif low:
            return cycle
    return None


def compare_stream(reference_path, candidate_path, qualifiers, resets):
    """Differences of one stream from its first reset release on: {port: [first cycle, reference value,
    candidate value, count]}, a message on the sample count if it differs, and the sample count."""
    stream, ports, reference, reference_count, edges = read_trace(reference_path)
    candidate_stream, candidate_ports, candidate, candidate_count, _ = read_trace(candidate_path)
    if candidate_stream != stream or candidate_ports != ports:
        raise TraceError(f"{candidate_path}: stream or ports differ from {reference_path}")
    module = stream.split()[0]
    names = [name for name, _ in ports]
    masked = {names.index(port): qualifier_for(condition, ports)
              for (row_module, port), (condition, _) in qualifiers.items() if row_module == module and port in names}
    plain = [k for k in range(len(ports)) if k not in masked]
    bus = AhbBus() if any(q in AhbBus.conditions for q in masked.values()) else None
    samples = min(reference_count, candidate_count)
    clock = stream.split()[2]
    if clock not in resets or resets[clock] not in names:
        raise TraceError(f"{reference_path}: no reset port given for {clock}")
    start = first_release(reference, names.index(resets[clock]))
    if start is None:
        raise TraceError(f"{reference_path}: {resets[clock]} is never released")

    # Change points of either trace; between two of them every value is constant
    points = sorted({cycle for cycle, _ in reference} | {cycle for cycle, _ in candidate})
    points = [start] + [cycle for cycle in points if start < cycle < samples] + [samples]
    reference_index = 0
    candidate_index = 0
    ports_differing = {}
    for position in range(len(points) - 1):
        cycle = points[position]
        end = points[position + 1]
        while reference_index + 1 < len(reference) and reference[reference_index + 1][0] <= cycle:
            reference_index += 1
        while candidate_index + 1 < len(candidate) and candidate[candidate_index + 1][0] <= cycle:
            candidate_index += 1
        reference_values = reference[reference_index][1]
        candidate_values = candidate[candidate_index][1]
        if not masked:
            if reference_values != candidate_values:
                for k in plain:
                    if reference_values[k] != candidate_values[k]:
                        note(ports_differing, names[k], cycle, end - cycle, reference_values[k], candidate_values[k])
            continue

        # The bus is stepped cycle by cycle while its state changes
        values = {name: int(value, 16) for name, value in zip(names, reference_values)}
        candidate_numbers = {name: int(value, 16) for name, value in zip(names, candidate_values)}
        at = cycle
        while at < end:
            before = bus.state if bus else None
            if bus:
                bus.step(values, candidate_numbers)
            compared = list(plain)
            for index, qualifier in masked.items():
                if bus.holds(qualifier) if qualifier in AhbBus.conditions else values[qualifier] == 1:
                    compared.append(index)
            span = end - at if bus is None or bus.state == before else 1
            for k in compared:
                if reference_values[k] != candidate_values[k]:
                    note(ports_differing, names[k], at, span, reference_values[k], candidate_values[k])
            at += span

    length = None
    if reference_count != candidate_count:
        length = f"{stream}: reference has {reference_count} samples, candidate {candidate_count}"
    return stream, ports_differing, length, reference_count, edges, {(module, name) for name in names}


def note(table, port, cycle, span, expected, seen):
    if port in table:
        table[port][3] += span
    else:
        table[port] = [cycle, expected, seen, span]


def verdict(log):
    if not log.is_file():
        return f"no log {log}"
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.startswith("BENCH")]
    if not lines:
        return f"no bench verdict in {log}"
    return lines[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="folder with TEST.log and TEST/STREAM of each run")
    parser.add_argument("--candidate", required=True, help="the same for the candidate")
    parser.add_argument("--tests", nargs="+", required=True)
    parser.add_argument("--streams", nargs="+", required=True, help="trace file names that every run must have")
    parser.add_argument("--qualifiers", required=True, help="table of ports compared only under a condition")
    parser.add_argument("--reset", nargs="+", required=True, metavar="CLOCK=PORT",
                        help="the reset port of each clock's streams; samples before its first release are not compared")
    args = parser.parse_args()

    try:
        qualifiers = read_qualifiers(args.qualifiers)
        resets = dict(entry.split("=", 1) for entry in args.reset)
    except (TraceError, ValueError) as error:
        print(f"TRACE FAIL: {error}")
        return 1
    for (module, port), (condition, reason) in sorted(qualifiers.items()):
        print(f"qualified: {module} {port} compared while {condition} ({reason})")

    failed = 0
    ports_found = set()
    for test in args.tests:
        problems = []
        for side, folder in (("reference", args.reference), ("candidate", args.candidate)):
            bench = verdict(Path(folder) / f"{test}.log")
            if bench != "BENCH PASS":
                problems.append(f"{side} run: {bench}")
        cycles = 0
        first = None
        for name in args.streams:
            try:
                stream, ports_differing, length, count, edges, ports_seen = compare_stream(
                    Path(args.reference) / test / name, Path(args.candidate) / test / name, qualifiers, resets)
                ports_found |= ports_seen
            except (TraceError, ValueError) as error:
                problems.append(str(error))
                continue
            if name.endswith("core_clk"):
                cycles = max(cycles, count)
            if ports_differing:
                ordered = sorted(ports_differing.items(), key=lambda item: item[1][0])
                port, (cycle, expected, seen, span) = ordered[0]
                time = cycle_time(edges, count, cycle)
                problems.append(f"{stream}: first difference at cycle {cycle} ({time:.1f} ns), port {port}: "
                                f"reference {expected}, candidate {seen}")
                problems.append("    differing cycles by port (first): " + ", ".join(
                    f"{port} {span} ({cycle})" for port, (cycle, _, _, span) in ordered))
                if first is None or time < first[0]:
                    first = (time, cycle, stream, port)
            if length:
                problems.append(length)
        if problems:
            failed += 1
            print(f"test={test}: TRACE FAIL")
            if first:
                print(f"  first difference of the run: {first[2]} cycle {first[1]} ({first[0]:.1f} ns), port {first[3]}")
            for problem in problems:
                print(f"  {problem}")
        else:
            print(f"test={test}: {cycles} core cycles, {len(args.streams)} streams equal")

    unused = sorted(set(qualifiers) - ports_found)
    if ports_found and unused:
        print("TRACE FAIL: qualifier rows for ports that no stream has: "
              + ", ".join(f"{module} {port}" for module, port in unused))
        return 1
    if failed:
        print(f"TRACE FAIL: {failed} of {len(args.tests)} runs differ or did not run")
        return 1
    print(f"TRACE PASS: {len(args.tests)} runs equal to the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Power ratios and summed static drop of the cluster, from the reports of the layout-tool scripts."""

import argparse
import gzip
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


def read_lines(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"no report {path}")
    return path.read_text().splitlines()


def fields(line):
    """Key and value pairs after the line's kind and name."""
    words = line.split()
    return dict(zip(words[2::2], words[3::2]))


def power_report(path):
    """Header, macros and runs of a power_workloads.tcl report."""
    lines = read_lines(path)
    header = None
    macros = {}
    runs = {}
    for line in lines:
        kind = line.split()[0]
        if kind == "level":
            header = fields(line)
        elif kind == "macro":
            _, name, master = line.split()
            macros[name] = master
        elif kind == "run":
            run = fields(line)
            runs[(line.split()[1], run["copy"])] = run
        else:
            raise Failure(f"{path}: unread line: {line}")
    if header is None:
        raise Failure(f"{path}: no level line")
    return header, macros, runs


def window(log, test):
    """Start and end of a test's measurement window, in ns, from its FIGURE lines."""
    text = Path(log).read_text() if Path(log).is_file() else ""
    found = {}
    for edge in ("start", "end"):
        match = re.search(rf"^FIGURE {test}_{edge}_ns (\S+)$", text, re.M)
        if not match:
            raise Failure(f"{log}: no FIGURE {test}_{edge}_ns")
        found[edge] = float(match.group(1))
    if "BENCH PASS" not in text.splitlines()[-1:] and not re.search(r"^BENCH PASS$", text, re.M):
        raise Failure(f"{log}: no BENCH PASS")
    return found["start"], found["end"]


def liberty_vdd(paths):
    """Supply voltage named VDD, the same in every Liberty file given."""
    values = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.eE+-]+)\s*\)", handle.read())
        if not match:
            raise Failure(f"{path}: no voltage_map for VDD")
        values.add(float(match.group(1)))
    if len(values) != 1:
        raise Failure(f"Liberty files disagree on VDD: {sorted(values)}")
    return values.pop()


def macro_table(pairs):
    table = {}
    for pair in pairs:
        master, power = pair.split("=")
        table[master] = float(power)
    return table


# ---------------------------------------------------------------- sub-commands
def command_window(args):
    start, end = window(args.log, args.test)
    print(f"{start} {end}")


def command_check_run(args):
    """A netlist run must reproduce the RTL run's window and pass the bench."""
    start, end = window(args.rtl_log, args.test)
    netlist_start, netlist_end = window(args.log, args.test)
    if (netlist_start, netlist_end) != (start, end):
        raise Failure(f"{args.log}: window {netlist_start} to {netlist_end} ns, the RTL's is {start} to {end} ns")
    text = Path(args.log).read_text()
    if f"ACTIVITY from {start:.1f} ns" not in text or f"ACTIVITY to {end:.1f} ns" not in text:
        raise Failure(f"{args.log}: the dump did not cover {start} to {end} ns")
    print(f"{args.test}: netlist run passed the bench, window {start} to {end} ns as on the RTL")


def command_steps(args):
    print(" ".join(str(step) for step in step_window(args)))


def step_window(args):
    """Window of a test in the dump's own time steps."""
    start, end = window(args.rtl_log, args.test)
    with open(args.dump) as handle:
        header = handle.read(4096)
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if not match:
        raise Failure(f"{args.dump}: no timescale")
    step_ns = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
    return round(start / step_ns), round(end / step_ns)


def command_runs(args):
    """Runs of a power session, workload:scope:dump:begin:end:copy, one a line."""
    swap = dict(pair.split("=") for pair in args.swap)
    scope_of = dict(pair.split("=") for pair in args.scope_of)
    for test in args.tests:
        source = swap.get(test, test)
        dump = f"{args.sim_dir}/{source}.vcd"
        steps = argparse.Namespace(dump=dump, rtl_log=f"{args.rtl_dir}/{source}.log", test=source)
        begin, end = step_window(steps)
        for number, scope in enumerate(args.scopes):
            copy = scope.rsplit("/", 1)[-1]
            if number == 0 and test in scope_of:
                scope = scope_of[test]
            print(f"{test}:{scope}:{dump}:{begin}:{end}:{copy}")


def command_blocks(args):
    """Power of each partition copy at full load: its standard cells and its macros' figures."""
    _, macros, runs = power_report(args.report)
    table = macro_table(args.macro_mw)
    macro_mw = 0.0
    for name, master in macros.items():
        if master not in table:
            raise Failure(f"no figure for macro {name} ({master})")
        macro_mw += table[master]
    for copy in args.copies:
        run = runs.get((args.workload, copy))
        if run is None:
            raise Failure(f"{args.report}: no {args.workload} run of {copy}")
        print(f"BLOCK_MW_{copy}={float(run['std_mw']) + macro_mw:.4f}")


def command_ratio(args):
    """Idle and partial standard-cell power of the cluster against full load."""
    scan_header, _, scan_runs = power_report(args.scan)
    top_header, _, top_runs = power_report(args.cluster)
    estimate = scan_header["estimate"] == "1" or top_header["estimate"] == "1"
    failures = []

    totals = {}
    print(f"{'workload':<10} {'top mW':>9} " + " ".join(f"{c + ' mW':>11}" for c in args.copies) + f" {'total mW':>10}")
    for workload in ("full_load", "idle", "partial"):
        parts = []
        for level, header, runs, copies in (("rxe_cluster", top_header, top_runs, ["dut"]),
                                            ("rxe_scan", scan_header, scan_runs, args.copies)):
            for copy in copies:
                run = runs.get((workload, copy))
                if run is None:
                    raise Failure(f"no {workload} run of {level} {copy}")
                pins = int(header["pins"])
                unannotated = int(run["unannotated"])
                annotated = max(0.0, 100.0 * (pins - unannotated) / pins) if pins else 0.0
                if int(run["read"]) <= 0 or annotated < args.min_annotated:
                    failures.append(f"{workload} {level} {copy}: {annotated:.1f}% of {pins} pins annotated, "
                                    f"below {args.min_annotated}%")
                power = float(run["std_mw"])
                if power <= 0.0:
                    failures.append(f"{workload} {level} {copy}: standard-cell power {power} mW")
                parts.append(power)
        totals[workload] = sum(parts)
        print(f"{workload:<10} " + " ".join(f"{p:>9.3f}" if i == 0 else f"{p:>11.3f}" for i, p in enumerate(parts))
              + f" {totals[workload]:>10.3f}")

    full = totals["full_load"]
    for workload, limit in (("idle", args.idle_limit), ("partial", args.partial_limit)):
        ratio = 100.0 * totals[workload] / full if full > 0 else float("inf")
        verdict = "pass" if ratio <= limit else "FAIL"
        print(f"{workload} / full load: {ratio:.2f}% (limit {limit}%) {verdict}")
        if ratio > limit:
            failures.append(f"{workload} at {ratio:.2f}% of full load, above {limit}%")
    if estimate:
        print("ESTIMATE: placement parasitics stand in for extraction")
    if failures:
        raise Failure("; ".join(failures))


def drop_report(path):
    lines = read_lines(path)
    header = fields(lines[0]) if lines and lines[0].startswith("level") else None
    if header is None:
        raise Failure(f"{path}: no level line")
    drops = {}
    for line in lines[1:]:
        words = line.split()
        if words[0] == "FAIL":
            raise Failure(f"{path}: {line}")
        if words[0] == "drop":
            _, copy, net = words[:3]
            values = dict(zip(words[3::2], words[4::2]))
            if int(values["nodes"]) <= 0:
                raise Failure(f"{path}: no nodes on {net} of {copy}")
            drops[(copy, net)] = float(values["worst_mv"])
        elif words[0] not in ("sources", "power"):
            raise Failure(f"{path}: unread line: {line}")
    if not drops:
        raise Failure(f"{path}: no drop lines")
    return header, drops


def command_ir(args):
    """Worst drop of the partition plus that of the top, per rail, against the limit."""
    vdd = liberty_vdd(args.lib)
    scan_header, scan = drop_report(args.scan)
    top_header, top = drop_report(args.cluster)
    for header in (scan_header, top_header):
        if abs(float(header["scale"]) - args.scale) > 1e-9 or abs(float(header["vdd"]) - vdd) > 1e-9:
            raise Failure(f"report at scale {header['scale']} and {header['vdd']} V, expected {args.scale} and {vdd} V")
    failures = []
    print(f"VDD {vdd} V from Liberty, power at {args.scale} times full load")
    for net in ("VDD", "VSS"):
        scan_worst = max(value for (copy, rail), value in scan.items() if rail == net)
        top_worst = max(value for (copy, rail), value in top.items() if rail == net)
        total = scan_worst + top_worst
        percent = 100.0 * total / (vdd * 1e3)
        verdict = "pass" if percent < args.limit else "FAIL"
        print(f"{net}: partition {scan_worst:.2f} mV + top {top_worst:.2f} mV = {total:.2f} mV, "
              f"{percent:.2f}% of VDD (limit below {args.limit}%) {verdict}")
        if percent >= args.limit:
            failures.append(f"{net} drop {percent:.2f}% of VDD")
    if scan_header.get("estimate") == "1" or top_header.get("estimate") == "1":
        print("ESTIMATE: placement parasitics stand in for extraction")
    if failures:
        raise Failure("; ".join(failures))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)

    p = sub.add_parser("window")
    p.add_argument("log")
    p.add_argument("test")
    p.set_defaults(run=command_window)

    p = sub.add_parser("check-run")
    p.add_argument("log")
    p.add_argument("rtl_log")
    p.add_argument("test")
    p.set_defaults(run=command_check_run)

    p = sub.add_parser("steps")
    p.add_argument("dump")
    p.add_argument("rtl_log")
    p.add_argument("test")
    p.set_defaults(run=command_steps)

    p = sub.add_parser("runs")
    p.add_argument("--sim-dir", required=True)
    p.add_argument("--rtl-dir", required=True)
    p.add_argument("--tests", nargs="+", required=True)
    p.add_argument("--scopes", nargs="+", required=True)
    p.add_argument("--swap", nargs="*", default=[], help="TEST=SOURCE: the test reads the source's dump")
    p.add_argument("--scope-of", nargs="*", default=[], help="TEST=SCOPE: the test's first scope replaced")
    p.set_defaults(run=command_runs)

    p = sub.add_parser("blocks")
    p.add_argument("report")
    p.add_argument("--workload", default="full_load")
    p.add_argument("--copies", nargs="+", required=True)
    p.add_argument("--macro-mw", nargs="+", required=True, help="MASTER=mW")
    p.set_defaults(run=command_blocks)

    p = sub.add_parser("ratio")
    p.add_argument("--scan", required=True)
    p.add_argument("--cluster", required=True)
    p.add_argument("--copies", nargs="+", required=True)
    p.add_argument("--idle-limit", type=float, required=True)
    p.add_argument("--partial-limit", type=float, required=True)
    p.add_argument("--min-annotated", type=float, required=True)
    p.set_defaults(run=command_ratio)

    p = sub.add_parser("vdd")
    p.add_argument("lib", nargs="+")
    p.set_defaults(run=lambda args: print(liberty_vdd(args.lib)))

    p = sub.add_parser("ir")
    p.add_argument("--scan", required=True)
    p.add_argument("--cluster", required=True)
    p.add_argument("--lib", nargs="+", required=True)
    p.add_argument("--scale", type=float, required=True)
    p.add_argument("--limit", type=float, required=True)
    p.set_defaults(run=command_ir)

    args = parser.parse_args()
    try:
        args.run(args)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Scan chains of a laid-out netlist, traced from each scan_out back to its scan_in.

A chain that cannot be followed, a scan flop on no chain, a chain on another clock than the flow
config gives it, or one that ends on a synchronizer's first stage fails the trace.
"""
import argparse
import fnmatch
import json
import re
import shlex
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from verilog_netlist import cell_outputs, read_netlist  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(SDF|DFF)[HL]\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
SYNCHRONIZERS = re.compile(r"^\s*rxe_(?:reset_)?sync\s+(\w+)\s*\(", re.M)


class ChainError(Exception):
    pass


def make_variables(path):
    """The exported variables of a flow config, as the shell would split them."""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(RXE_\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def tcl_pairs(text):
    """{core_clk {0 1 2}} style lists, as the stitch script reads RXE_SCAN_CHAINS."""
    words = re.findall(r"\{[^}]*\}|\S+", text)
    pairs = {}
    for clock, bits in zip(words[::2], words[1::2]):
        pairs[clock] = [int(b) for b in bits.strip("{}").split()]
    return pairs


class Level:
    def __init__(self, module, outputs, partitions):
        self.module = module
        self.partitions = partitions  # master name -> traced chains of that module
        self.tail = {}  # flop name -> inversions from its stored value to scan_out, once traced
        self.instances = {instance.name: instance for instance in module.instances}
        self.driver = {}
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.port_bits(port):
                    self.driver[bit] = ("port", bit)
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self._drive(left, ("assign", right))
        for instance in module.instances:
            if instance.master in partitions:
                pins = partitions[instance.master]["outputs"]
            else:
                pins = outputs.get(instance.master)
                if pins is None:
                    raise ChainError(f"no model for {instance.master} ({instance.name})")
            for pin, bits in instance.pins.items():
                if pin in pins:
                    for index, bit in enumerate(bits):
                        self._drive(bit, (instance, f"{pin}[{len(bits) - 1 - index}]" if len(bits) > 1 else pin))

    def _drive(self, net, source):
        if net.startswith("1'b"):
            return
        if net in self.driver:
            other = self.driver[net]
            raise ChainError(f"net {net} has two drivers: {describe(other)} and {describe(source)}")
        self.driver[net] = source

    def pin_net(self, instance, pin):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match:
            bits = instance.pins.get(match.group(1), [])
            index = len(bits) - 1 - int(match.group(2))
            return bits[index] if 0 <= index < len(bits) else None
        bits = instance.pins.get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def clock_root(self, net):
        """Clock port behind a net, through buffers, inverters and clock gates."""
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None
            instance, pin = source
            if instance == "port":
                return pin
            if instance == "assign":
                net = pin
                continue
            master = instance.master
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net(instance, "A")
            elif CLOCK_GATE.match(master) and pin == "GCLK":
                net = self.pin_net(instance, "CLK")
            else:
                return None
        return None

    def trace(self, bit):
        """Stages of chain `bit` from scan_out back to scan_in, and the number of inversions."""
        net = f"scan_out[{bit}]"
        stages = []  # scan_in side last while tracing
        inversions = 0
        seen = set()
        target = f"scan_in[{bit}]"
        while net != target:
            if net in seen:
                raise ChainError(f"chain {bit} loops at net {net}")
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                raise ChainError(f"chain {bit}: net {net} has no driver")
            instance, pin = source
            if instance == "port":
                raise ChainError(f"chain {bit} starts at port {pin}, not {target}")
            if instance == "assign":
                net = pin
                continue
            master = instance.master
            if BUFFER.match(master):
                net = self.pin_net(instance, "A")
            elif INVERTER.match(master):
                inversions += 1
                net = self.pin_net(instance, "A")
            elif SCAN_FLOP.match(master) and pin == "QN":
                inversions += 1
                stages.append(("flop", instance))
                self.tail[instance.name] = inversions
                net = self.pin_net(instance, "SI")
            elif master in self.partitions and re.fullmatch(r"scan_out\[\d+\]", pin):
                inner = int(pin[9:-1])
                chain = self.partitions[master]["chains"].get(inner)
                if chain is None:
                    raise ChainError(f"chain {bit}: {master} has no chain {inner}")
                inversions += chain["invert"]
                stages.append(("partition", instance, inner))
                net = self.pin_net(instance, f"scan_in[{inner}]")
            else:
                raise ChainError(f"chain {bit} passes through {master} {instance.name} pin {pin}")
            if net is None:
                raise ChainError(f"chain {bit}: {describe(source)} has an open input")
        stages.reverse()
        return stages, inversions % 2

    def port_flop(self, port):
        """The scan flop that drives an output port, and the inversions from its stored value to the port."""
        net, inversions = port, 0
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                raise ChainError(f"port {port}: net {net} has no driver")
            instance, pin = source
            if instance == "assign":
                net = pin
                continue
            if instance == "port":
                raise ChainError(f"port {port} is driven from port {pin}")
            if BUFFER.match(instance.master) or INVERTER.match(instance.master):
                inversions += bool(INVERTER.match(instance.master))
                net = self.pin_net(instance, "A")
            elif SCAN_FLOP.match(instance.master) and pin == "QN":
                return instance, (inversions + 1) % 2
            else:
                raise ChainError(f"port {port} is driven by {describe(source)}, not straight from a flop")
        raise ChainError(f"port {port}: no flop within 64 cells")


def describe(source):
    instance, pin = source
    if instance in ("port", "assign"):
        return f"{instance} {pin}"
    return f"{instance.master} {instance.name}.{pin}"


def load_partition(path, outputs):
    """Chains of a partition netlist, for a level that places it."""
    modules = read_netlist(path)
    if len(modules) != 1:
        raise ChainError(f"{path} holds {len(modules)} modules, expected one")
    module = next(iter(modules.values()))
    level = Level(module, outputs, {})
    chains = {}
    for port in module.port_bits("scan_out"):
        bit = int(port[9:-1])
        stages, invert = level.trace(bit)
        chains[bit] = {"length": len(stages), "invert": invert, "last": stages[-1][1].name if stages else None}
    outputs_of = {port for port, direction in module.directions.items() if direction == "output"}
    return module.name, {"chains": chains, "outputs": outputs_of, "module": module}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True, help="flow config with the RXE_SCAN_* variables")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--partition", help="netlist of the placed partition")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL of the level, for its synchronizers")
    parser.add_argument("--json", required=True)
    parser.add_argument("--svh", required=True)
    parser.add_argument("--capture-svh", help="positions for the capture check: each reset synchronizer's second "
                        "flop and the flop behind a port that the reset clears")
    parser.add_argument("--capture-resets", nargs="+", default=[], help="reset synchronizer instances")
    parser.add_argument("--capture-ports", nargs="+", default=[], help="one output port for each synchronizer")
    args = parser.parse_args()
    if len(args.capture_resets) != len(args.capture_ports):
        raise ChainError("--capture-resets and --capture-ports must pair up")

    outputs = cell_outputs(Path(path).read_text() for path in args.models)
    config = make_variables(args.config)
    flop_chains = tcl_pairs(config["RXE_SCAN_CHAINS"])
    partition_chains = [int(b) for b in config.get("RXE_PARTITION_CHAINS", "").split()]
    partition_order = config.get("RXE_PARTITION_ORDER", "").split()

    partitions = {}
    if args.partition:
        name, partition = load_partition(args.partition, outputs)
        partitions[name] = partition

    modules = read_netlist(args.netlist)
    tops = [m for m in modules.values() if m.name not in partitions]
    if len(tops) != 1:
        raise ChainError(f"{args.netlist} holds {len(tops)} top modules, expected one")
    module = tops[0]
    level = Level(module, outputs, partitions)

    # Synchronizer first stages: one for every synchronizer the RTL instantiates
    sync_names = set()
    for path in args.rtl:
        sync_names.update(SYNCHRONIZERS.findall(Path(path).read_text()))
    first_stages = {i.name for i in module.instances if FLOP.match(i.master)
                    and any(re.search(rf"(^|[.\\]){re.escape(s)}\.first_stage\b", i.name) for s in sync_names)}
    sync_count = sum(len(SYNCHRONIZERS.findall(Path(path).read_text())) for path in args.rtl)
    if len(first_stages) != sync_count:
        raise ChainError(f"{sync_count} synchronizers in the RTL but {len(first_stages)} first stages "
                         f"found in the netlist: {sorted(first_stages)}")
    sync_patterns = config.get("RXE_SYNC_FIRST", "").split()
    for name in first_stages:
        if sync_patterns and not any(fnmatch.fnmatchcase(name.lstrip("\\"), p) for p in sync_patterns):
            raise ChainError(f"first stage {name} matches no RXE_SYNC_FIRST pattern {sync_patterns}")

    # A chain through the partitions may also hold flops of the top; the partitions count as core_clk
    expected_clock = {bit: clock for clock, bits in flop_chains.items() for bit in bits}
    for bit in partition_chains:
        expected_clock.setdefault(bit, "core_clk")
    width = len(module.port_bits("scan_out"))
    if sorted(expected_clock) != list(range(width)):
        raise ChainError(f"config names chains {sorted(expected_clock)} for {width} scan_out bits")

    chains = []
    owner = {}
    errors = []
    places = {}  # flop name -> chain, stage counted from scan_in, inversions from scan_in to its stored value
    for bit in range(width):
        try:
            stages, invert = level.trace(bit)
        except ChainError as error:
            errors.append(str(error))
            continue
        position = 0
        for stage in stages:
            if stage[0] == "flop":
                position += 1
                places[stage[1].name] = (bit, position, (invert - level.tail[stage[1].name]) % 2)
            else:
                position += partitions[stage[1].master]["chains"][stage[2]]["length"]
        length = 0
        clocks = set()
        flops = []
        passes = []
        for stage in stages:
            if stage[0] == "flop":
                instance = stage[1]
                length += 1
                flops.append(instance.name)
                if instance.name in owner:
                    errors.append(f"{instance.name} is on chains {owner[instance.name]} and {bit}")
                owner[instance.name] = bit
                clocks.add(level.clock_root(level.pin_net(instance, "CLK")))
            else:
                instance, inner = stage[1], stage[2]
                if inner != bit:
                    errors.append(f"chain {bit} takes chain {inner} of {instance.name}")
                length += partitions[instance.master]["chains"][inner]["length"]
                passes.append(instance.name)
                root = level.clock_root(level.pin_net(instance, "core_clk"))
                clocks.add(root)
                if root != "core_clk":
                    errors.append(f"{instance.name} core_clk comes from {root}")
        last = stages[-1] if stages else None
        if last is None:
            errors.append(f"chain {bit} has no stage")
            continue
        if last[0] == "flop":
            last_name = last[1].name
        else:
            last_name = f"{last[1].name}/{partitions[last[1].master]['chains'][bit]['last']}"
        if last[0] == "flop" and last_name in first_stages:
            errors.append(f"chain {bit} ends on synchronizer first stage {last_name}")
        if clocks != {expected_clock[bit]}:
            errors.append(f"chain {bit} is clocked by {sorted(map(str, clocks))}, config says {expected_clock[bit]}")
        if bit in partition_chains and passes != partition_order:
            errors.append(f"chain {bit} passes {passes}, config order {partition_order}")
        first = stages[0][1].name if stages[0][0] == "flop" else f"{stages[0][1].name}/..."
        chains.append({"bit": bit, "length": length, "invert": invert, "clock": expected_clock[bit],
                       "first": first, "last": last_name, "partitions": passes, "flops": len(flops)})

    scan_flops = {i.name for i in module.instances if SCAN_FLOP.match(i.master)}
    loose = sorted(scan_flops - set(owner))
    if loose:
        errors.append(f"{len(loose)} scan flops on no chain, such as {loose[:5]}")

    for chain in chains:
        print(f"chain {chain['bit']:2}  {chain['clock']:10} length {chain['length']:5}  "
              f"{'inverting' if chain['invert'] else 'same polarity':13}  last stage {chain['last']}")
    print(f"{len(scan_flops)} scan flops at this level, {len(first_stages)} synchronizer first stages")
    if chains:
        longest = max(chain["length"] for chain in chains)
        print(f"longest chain {longest}: {longest * 10 / 1000:.2f} us to load one pattern at 100 MHz")

    Path(args.json).write_text(json.dumps({"netlist": args.netlist, "chains": chains}, indent=1) + "\n")
    if errors:
        for error in errors:
            print("ERROR", error)
        sys.exit(1)
    if args.capture_svh:
        write_capture(args, level, module, places)
    Path(args.svh).write_text(
        f"// Written by scripts/scan_chains.py from {shlex.quote(args.netlist)}\n"
        f"localparam int SCAN_WIDTH = {width};\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int CHAIN_BIT [CHAINS] = '{{{', '.join(str(c['bit']) for c in chains)}}};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(c['length']) for c in chains)}}};\n"
        f"localparam bit CHAIN_INVERT [CHAINS] = '{{{', '.join(str(c['invert']) for c in chains)}}};\n")


def write_capture(args, level, module, places):
    resets, ports = [], []
    for name in args.capture_resets:
        found = [i.name for i in module.instances if SCAN_FLOP.match(i.master)
                 and re.search(rf"(^|\\){re.escape(name)}\.second_stage\b", i.name)]
        if len(found) != 1:
            raise ChainError(f"{name}: {len(found)} scan flops named second_stage, expected one")
        resets.append(places[found[0]])
    for port in args.capture_ports:
        instance, out_parity = level.port_flop(port)
        if instance.name not in places:
            raise ChainError(f"port {port}: its flop {instance.name} is on no chain")
        ports.append(places[instance.name] + (out_parity,))
    for name, place in zip(args.capture_resets + args.capture_ports, resets + ports):
        print(f"capture: {name} at stage {place[1]} of chain {place[0]}")

    def column(values):
        return "'{" + ", ".join(str(v) for v in values) + "}"

    reset_names = column(f'"{name}"' for name in args.capture_resets)
    port_names = column(f'"{name}"' for name in args.capture_ports)
    Path(args.capture_svh).write_text(
        f"// Written by scripts/scan_chains.py from {shlex.quote(args.netlist)}\n"
        f"localparam int PAIRS = {len(resets)};\n"
        f"localparam string RESET_NAME [PAIRS] = {reset_names};\n"
        f"localparam int RESET_CHAIN [PAIRS] = {column(r[0] for r in resets)};\n"
        f"localparam int RESET_STAGE [PAIRS] = {column(r[1] for r in resets)};\n"
        f"localparam bit RESET_PARITY [PAIRS] = {column(r[2] for r in resets)};\n"
        f"localparam string PORT_NAME [PAIRS] = {port_names};\n"
        f"localparam int PORT_CHAIN [PAIRS] = {column(p[0] for p in ports)};\n"
        f"localparam int PORT_STAGE [PAIRS] = {column(p[1] for p in ports)};\n"
        f"localparam bit PORT_PARITY [PAIRS] = {column(p[2] for p in ports)};\n"
        f"localparam bit PORT_OUT_PARITY [PAIRS] = {column(p[3] for p in ports)};\n")


if __name__ == "__main__":
    try:
        main()
    except ChainError as error:
        print("ERROR", error)
        sys.exit(1)

#!/usr/bin/env python3
"""Faulty copies of a laid-out netlist, for the self-tests of the netlist simulation checks."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import FLOP, SCAN_FLOP, BUFFER, INVERTER, ChainError, Level, load_partition  # noqa: E402
from verilog_netlist import cell_outputs, read_netlist  # noqa: E402


def write_net(net):
    if net.startswith("\\"):
        if "[" in net:
            raise ChainError(f"cannot write bus bit of escaped net {net}")
        return net + " "
    return net


class Editor:
    def __init__(self, text, module):
        self.text = text
        self.module = module
        self.edits = {}  # instance name -> statement text
        self.instances = {i.name: i for i in module.instances}
        self.declarations = []
        self.additions = []
        self.assign_edits = []

    def statement(self, instance):
        return self.edits.get(instance.name, self.text[instance.start:instance.end])

    def connect(self, instance, pin, net):
        """Reconnect one bit pin, or one bit of a bus pin written as a concatenation."""
        text = self.statement(instance)
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match:
            name, index = match.group(1), int(match.group(2))
            bits = list(instance.pins[name])
            bits[len(bits) - 1 - index] = net
            value = "{" + ", ".join(write_net(b) for b in bits) + "}"
            pattern = rf"\.{name}\s*\(\s*\{{[^}}]*\}}\s*\)"
        else:
            name = pin
            value = write_net(net)
            pattern = rf"\.{name}\s*\(\s*[^()]*?\s*\)"
        new, count = re.subn(pattern, f".{name}({value})", text)
        if count != 1:
            raise ChainError(f"pin {pin} of {instance.name} not found once in its statement")
        self.edits[instance.name] = new

    def wire(self, name):
        self.declarations.append(f" wire {name};\n")

    def add(self, statement):
        self.additions.append(statement)

    def reassign(self, lhs, rhs):
        pattern = rf"assign\s+{re.escape(lhs)}\s*=\s*[^;]*;"
        self.assign_edits.append((pattern, f"assign {lhs} = {write_net(rhs)};"))

    def result(self):
        pieces = []
        position = 0
        for instance in sorted((self.instances[n] for n in self.edits), key=lambda i: i.start):
            pieces.append(self.text[position:instance.start])
            pieces.append(self.edits[instance.name])
            position = instance.end
        pieces.append(self.text[position:])
        text = "".join(pieces)
        for pattern, replacement in self.assign_edits:
            text, count = re.subn(pattern, replacement, text)
            if count != 1:
                raise ChainError(f"assign {pattern} not found once")
        header = text.index(";", text.index(f"module {self.module.name}")) + 1
        text = text[:header] + "\n" + "".join(self.declarations) + text[header:]
        end = text.rindex("endmodule")
        return text[:end] + "".join(self.additions) + text[end:]


def chain_flops(level, bit):
    stages, _ = level.trace(bit)
    return [stage[1] for stage in stages if stage[0] == "flop"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["open-link", "scan-enable", "partition", "sync-end", "reset-cut"],
                        help="open-link: a mid-chain scan input left undriven; scan-enable: a chain flop's "
                        "scan enable tied low; partition: a partition's scan input of the chain left undriven; "
                        "sync-end: a synchronizer's first stage moved to the chain's end; reset-cut: the flop "
                        "behind --port holds its own value")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", help="netlist of the placed partition, for a top")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--port", help="output port for reset-cut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = cell_outputs(Path(path).read_text() for path in args.models)
    partitions = {}
    if args.partition:
        name, partition = load_partition(args.partition, outputs)
        partitions[name] = partition
    text = Path(args.netlist).read_text()
    module = next(m for m in read_netlist(args.netlist).values() if m.name not in partitions)
    level = Level(module, outputs, partitions)
    editor = Editor(text, module)

    if args.kind in ("open-link", "scan-enable"):
        flops = chain_flops(level, args.chain)
        victim = flops[len(flops) // 2]
        if args.kind == "open-link":
            editor.wire("mutant_open")
            editor.connect(victim, "SI", "mutant_open")
        else:
            editor.connect(victim, "SE", "1'b0")
        note = f"{args.kind} at {victim.name}, stage {len(flops) // 2 + 1} of {len(flops)} on chain {args.chain}"

    elif args.kind == "partition":
        stages, _ = level.trace(args.chain)
        victim = [s[1] for s in stages if s[0] == "partition"][-1]
        editor.wire("mutant_open")
        editor.connect(victim, f"scan_in[{args.chain}]", "mutant_open")
        note = f"scan_in[{args.chain}] of {victim.name} left open"

    elif args.kind == "sync-end":
        stages, _ = level.trace(args.chain)
        flops = [s[1] for s in stages if s[0] == "flop"]
        synchronizers = [i for i, f in enumerate(flops[:-1]) if re.search(r"\.first_stage\b", f.name)]
        if not synchronizers:
            raise ChainError(f"chain {args.chain} holds no synchronizer first stage before its end")
        moved = flops[synchronizers[0]]
        following = flops[synchronizers[0] + 1]
        last = flops[-1]
        # The stage after the moved one takes the moved one's input; the moved one reads the old
        # last stage, and the path to scan_out reads the moved one.
        editor.connect(following, "SI", level.pin_net(moved, "SI"))
        editor.connect(moved, "SI", level.pin_net(last, "QN"))
        tail = level.pin_net(last, "QN")
        net = f"scan_out[{args.chain}]"
        reader = None
        while True:
            instance, pin = level.driver[net]
            if instance == "assign":
                if pin == tail:
                    editor.reassign(net, level.pin_net(moved, "QN"))
                    break
                net = pin
                continue
            if instance is last:
                raise ChainError("scan_out reads the last stage with nothing between")
            source = level.pin_net(instance, "A")
            if source == tail:
                reader = instance
                editor.connect(reader, "A", level.pin_net(moved, "QN"))
                break
            net = source
        note = f"{moved.name} moved behind {last.name} at the end of chain {args.chain}"

    else:
        net = args.port
        for _ in range(16):
            instance, pin = level.driver[net]
            if instance == "assign":
                net = pin
            elif BUFFER.match(instance.master) or INVERTER.match(instance.master):
                net = level.pin_net(instance, "A")
            else:
                break
        if not FLOP.match(instance.master) or pin != "QN":
            raise ChainError(f"{args.port} comes from {instance.master} {instance.name}.{pin}, not a flop")
        editor.wire("mutant_hold")
        editor.add(f" INVx1_ASAP7_75t_R mutant_hold_inverter (.A({write_net(level.pin_net(instance, 'QN'))}),\n"
                   f"    .Y(mutant_hold));\n")
        editor.connect(instance, "D", "mutant_hold")
        note = f"{instance.name} behind {args.port} holds its own value"
        if SCAN_FLOP.match(instance.master):
            note += " in functional mode"

    Path(args.out).write_text(editor.result())
    print(f"{args.out}: {note}")


if __name__ == "__main__":
    try:
        main()
    except ChainError as error:
        print("ERROR", error)
        sys.exit(1)

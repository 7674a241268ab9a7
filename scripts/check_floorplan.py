#!/usr/bin/env python3
"""Floorplan and scan rules of one Pinedale-RXE level, held against its placed DEF and its flow settings."""

import argparse
import fnmatch
import glob
import os
import re
import sys

# Rules of each level
LEVELS = {
    "rxe_scan": {
        "utilization_pct": 53.0,
        "utilization_tolerance_pct": 2.0,
        "max_halo_um": 2.0,
        "top_layer": "M6",
        "top_supply_layer": "M6",
        "pin_sides": [("*", "north", "west_half")],
        "macros": [
            ("pipe 0 header bank", "fakeram_256x64", r"pipe\W*0", "FN", "west"),
            ("pipe 0 transition bank", "fakeram_256x128", r"pipe\W*0", "FN", "west"),
            ("pipe 1 header bank", "fakeram_256x64", r"pipe\W*1", "N", "east"),
            ("pipe 1 transition bank", "fakeram_256x128", r"pipe\W*1", "N", "east"),
        ],
        "chains": 8,
        "balanced_chains": list(range(8)),
        "balance_pct": 2.0,
    },
    "rxe_cluster": {
        "utilization_pct": None,
        "max_halo_um": 2.0,
        "top_layer": "M7",
        "top_supply_layer": "M9",
        "pin_sides": [("in_*", "west", None), ("ahb_*", "west", None), ("scan_*", "west", None), ("match_*", "east", None)],
        "macros": [
            ("south-west partition", "rxe_scan", r"^u_scan0$", "N", None),
            ("south-east partition", "rxe_scan", r"^u_scan1$", "N", None),
            ("north-west partition", "rxe_scan", r"^u_scan2$", "FS", None),
            ("north-east partition", "rxe_scan", r"^u_scan3$", "FS", None),
            ("flow table", "fakeram7_2048x39", r".", "FN", None),
        ],
        "channel_um": 12.0,
        "south_row": ["u_scan0", "u_scan1"],
        "north_row": ["u_scan2", "u_scan3"],
        "chains": 12,
        "partition_master": "rxe_scan",
        "partitions_per_chain": {k: 4 for k in range(8)},
        # Chain 11, on fabric_clk, is left out of the balance.
        "balanced_chains": list(range(11)),
        "balance_pct": 2.0,
        # Match port registers and their clock gates, in the channel's open east end (RXE_MATCH_STAGE)
        "match_port": r"^u_core\.u_match_port\.",
    },
}

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
HALO_SETTINGS = ["MACRO_PLACE_HALO", "MACRO_BLOCKAGE_HALO", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"]


class InputError(Exception):
    pass


# Flow settings

def read_config(path, values=None):
    """Reads a config.mk of plain assignments and includes; any other make construct is refused."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    values = {} if values is None else values
    assignment = re.compile(r"^(export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$")
    inclusion = re.compile(r"^(-?)include\s+(\S+)$")
    with open(path) as handle:
        lines = handle.read().split("\n")
    number = 0
    while number < len(lines):
        line = lines[number]
        start = number + 1
        number += 1
        while line.endswith("\\") and number < len(lines):
            line = line[:-1] + " " + lines[number]
            number += 1
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        included = inclusion.match(text)
        if included:
            target = expand(values, included.group(2), f"{path}:{start}")
            if included.group(1) and not os.path.isfile(target):
                continue
            read_config(target, values)
            continue
        match = assignment.match(text)
        if not match:
            raise InputError(f"{path}:{start}: unread line: {text}")
        _, name, operator, value = match.groups()
        value = value.split(" #")[0].strip()
        if operator == "+=" and name in values:
            values[name] = values[name] + " " + value
        elif operator == "?=" and name in values:
            continue
        else:
            values[name] = value
    return values


def expand(values, text, path):
    def lookup(match):
        name = match.group(1) or match.group(2)
        if name in values:
            return expand(values, values[name], path)
        if name in os.environ:
            return os.environ[name]
        raise InputError(f"{path}: {name} is used but neither set there nor in the environment")
    return re.sub(r"\$\(([A-Za-z_0-9]+)\)|\$\{([A-Za-z_0-9]+)\}", lookup, text)


def setting(values, name, path):
    return expand(values, values[name], path).strip() if name in values else None


# LEF

def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such LEF")
        master = pin = None
        properties = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1 and master is None:
                    master = {"name": words[1], "class": "", "size": None, "pins": {}}
                    masters[words[1] if words[0] == "MACRO" else ("SITE", words[1])] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = {"direction": "", "use": "SIGNAL"}
                    master["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] in master["pins"]:
                        pin = None
                    elif words[1] == master["name"]:
                        master = None
    return masters


# DEF

SIMPLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "HISTORY", "NAMESCASESENSITIVE"}
SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "REGIONS", "GROUPS", "NONDEFAULTRULES",
            "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS", "STYLES", "PINPROPERTIES", "COMPONENTMASKSHIFT"}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such DEF")
    with open(path) as handle:
        text = "\n".join(line for line in handle.read().split("\n") if not line.lstrip().startswith("#"))
    tokens = re.findall(r'"[^"]*"|[^\s;]+|;', text)
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "signal_layers": set()}
    index = 0
    ended = False
    while index < len(tokens):
        keyword = tokens[index]
        if keyword == "END" and index + 1 < len(tokens) and tokens[index + 1] == "DESIGN":
            ended = True
            break
        if keyword in SECTIONS:
            start = tokens.index(";", index) + 1
            finish = start
            while finish + 1 < len(tokens) and not (tokens[finish] == "END" and tokens[finish + 1] == keyword):
                finish += 1
            if finish + 1 >= len(tokens):
                raise InputError(f"{path}: section {keyword} has no END {keyword}")
            items, words = [], []
            for token in tokens[start:finish]:
                if token == ";":
                    items.append(words)
                    words = []
                else:
                    words.append(token)
            if words:
                raise InputError(f"{path}: {keyword} ends inside the statement '{' '.join(words[:4])}'")
            read_section(design, keyword, [w for w in items if w], path)
            index = finish + 2
            continue
        if keyword not in SIMPLE_STATEMENTS:
            raise InputError(f"{path}: unread DEF statement at '{' '.join(tokens[index:index + 6])}'")
        end = tokens.index(";", index)
        words = tokens[index:end]
        index = end + 1
        if keyword == "UNITS":
            design["units"] = float(words[3])
        elif keyword == "DIEAREA":
            points = [(float(words[i + 1]), float(words[i + 2])) for i, w in enumerate(words) if w == "("]
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif keyword == "ROW":
            design["rows"].append(words)
    if not ended:
        raise InputError(f"{path}: no END DESIGN")
    if design["units"] is None or design["die"] is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = design["units"]
    design["die"] = tuple(v / scale for v in design["die"])
    return design


def placement(words, path):
    for i, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[i + 1] == "(":
            return float(words[i + 2]), float(words[i + 3]), words[i + 5]
    return None


def read_section(design, keyword, items, path):
    scale = design["units"]
    if scale is None:
        raise InputError(f"{path}: {keyword} before UNITS")
    if keyword == "COMPONENTS":
        for words in items:
            if words[0] != "-":
                raise InputError(f"{path}: unread component '{' '.join(words[:4])}'")
            place = placement(words, path)
            halo = None
            if "HALO" in words:
                at = words.index("HALO") + 1
                if words[at] == "SOFT":
                    at += 1
                halo = [float(v) / scale for v in words[at:at + 4]]
            design["components"][unescape(words[1])] = {
                "master": words[2],
                "place": (place[0] / scale, place[1] / scale, place[2]) if place else None,
                "halo": halo,
            }
    elif keyword == "PINS":
        for words in items:
            if words[0] != "-":
                raise InputError(f"{path}: unread pin '{' '.join(words[:4])}'")
            name = unescape(words[1])
            pin = {"net": None, "use": "SIGNAL", "shapes": [], "direction": ""}
            pending = []
            i = 2
            while i < len(words):
                word = words[i]
                if word == "NET":
                    pin["net"] = unescape(words[i + 1])
                elif word == "USE":
                    pin["use"] = words[i + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[i + 1]
                elif word == "LAYER":
                    at = words.index("(", i)
                    rect = [float(words[at + 1]), float(words[at + 2]), float(words[at + 5]), float(words[at + 6])]
                    pending.append((words[i + 1], [v / scale for v in rect]))
                elif word in ("PLACED", "FIXED", "COVER"):
                    x, y, orient = float(words[i + 2]) / scale, float(words[i + 3]) / scale, words[i + 5]
                    for layer, rect in pending:
                        pin["shapes"].append((layer, place_rect(rect, x, y, orient)))
                    pending = []
                i += 1
            design["pins"][name] = pin
    elif keyword == "NETS":
        for words in items:
            if words[0] != "-":
                raise InputError(f"{path}: unread net '{' '.join(words[:4])}'")
            connections = []
            i = 2
            while i < len(words) and words[i] == "(":
                connections.append((unescape(words[i + 1]), unescape(words[i + 2])))
                i += 4
            design["nets"][unescape(words[1])] = connections
            for j, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and j + 1 < len(words):
                    design["signal_layers"].add(words[j + 1])
    elif keyword == "SPECIALNETS":
        for words in items:
            for j, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON") and j + 1 < len(words):
                    layer = words[j + 1]
                    if word == "SHIELD" and j + 2 < len(words):
                        layer = words[j + 2]
                    design["special_layers"].add(layer)


def place_rect(rect, x, y, orient):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a),
        "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b), "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a),
    }[orient]
    points = [turn(a, b) for a, b in corners]
    return (x + min(p[0] for p in points), y + min(p[1] for p in points),
            x + max(p[0] for p in points), y + max(p[1] for p in points))


def outline(component, masters):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# Checks

class Report:
    def __init__(self, level):
        self.level = level
        self.met = 0
        self.missed = 0

    def rule(self, name, passed, detail):
        print(f"{'ok  ' if passed else 'FAIL'} {name}: {detail}")
        if passed:
            self.met += 1
        else:
            self.missed += 1

    def note(self, text):
        print(f"note {text}")


def check_settings(report, rules, values, path):
    top = setting(values, "MAX_ROUTING_LAYER", path)
    if top is None:
        report.rule("routing layers", False, f"{path} sets no MAX_ROUTING_LAYER, so the platform's default would apply")
    else:
        report.rule("routing layers", top == rules["top_layer"], f"MAX_ROUTING_LAYER is {top}, limit {rules['top_layer']}")
    if rules.get("max_halo_um") is not None:
        for name in HALO_SETTINGS:
            text = setting(values, name, path)
            if text is None:
                continue
            try:
                numbers = [float(v) for v in text.split()]
            except ValueError:
                raise InputError(f"{path}: {name} = {text} is not a list of numbers")
            report.rule(f"halo {name}", max(numbers) <= rules["max_halo_um"],
                        f"{text} um, at most {rules['max_halo_um']} um")
    if rules.get("utilization_pct") is not None:
        text = setting(values, "CORE_UTILIZATION", path)
        if text is not None:
            low, high = band(rules)
            report.rule("utilization setting", low <= float(text) <= high,
                        f"CORE_UTILIZATION {text}%, {low:g} to {high:g}% allowed")


def band(rules):
    return (rules["utilization_pct"] - rules["utilization_tolerance_pct"], rules["utilization_pct"] + rules["utilization_tolerance_pct"])


def check_layout(report, rules, design, masters, values, path, partition_design):
    components = design["components"]
    missing = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if missing:
        raise InputError(f"no LEF gives the masters {', '.join(missing[:5])}")
    unplaced = [name for name, c in components.items() if c["place"] is None]
    report.rule("placed", not unplaced, f"{len(components)} instances, {len(unplaced)} unplaced {unplaced[:3]}")
    if unplaced:
        return
    blocks = {name: c for name, c in components.items() if masters[c["master"]]["class"].startswith("BLOCK")}
    cells = {name: c for name, c in components.items() if name not in blocks}

    # Utilization
    if not design["rows"]:
        raise InputError("the DEF has no rows")
    if rules.get("utilization_pct") is not None:
        core = rows_box(design, masters)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = sum(area(masters[c["master"]]) for c in components.values() if "SPACER" not in masters[c["master"]]["class"])
        percent = 100.0 * used / core_area
        low, high = band(rules)
        report.rule("utilization", low <= percent <= high,
                    f"{percent:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
                    f"(cells, taps and macros), {low:g} to {high:g}% allowed")

    # Halos and keep-outs
    if rules.get("max_halo_um") is not None:
        halos = [float(v) for name in HALO_SETTINGS for v in (setting(values, name, path) or "").split()]
        for name, block in blocks.items():
            if block["halo"]:
                halos.extend(block["halo"])
                report.rule(f"halo {name}", max(block["halo"]) <= rules["max_halo_um"],
                            f"DEF halo {block['halo']} um, at most {rules['max_halo_um']} um")
        keep_out = min(max(halos, default=0.0), rules["max_halo_um"])
        inside = []
        boxes = [(name, grow(outline(block, masters), keep_out - 0.001)) for name, block in blocks.items()]
        for name, cell in cells.items():
            if "WELLTAP" in masters[cell["master"]]["class"]:
                continue
            box = outline(cell, masters)
            for block_name, keep in boxes:
                if overlap(box, keep):
                    inside.append(f"{name} in {block_name}")
                    break
        report.rule("keep-outs", not inside,
                    f"no cell within {keep_out:g} um of a macro" if not inside else f"{len(inside)} cells intrude: {inside[:3]}")

    # Macro orientation and side
    core = rows_box(design, masters)
    for label, master, pattern, orient, side in rules["macros"]:
        found = [name for name, c in blocks.items() if c["master"] == master and re.search(pattern, name)]
        if not found:
            report.rule(f"macro {label}", False, f"no {master} instance matches /{pattern}/")
            continue
        for name in found:
            box = outline(blocks[name], masters)
            given = blocks[name]["place"][2]
            passed = given == orient
            detail = f"{name} is {ORIENT_NAMES.get(given, given)}, wanted {ORIENT_NAMES[orient]}"
            if side is not None:
                gap = box[0] - core[0] if side == "west" else core[2] - box[2]
                passed = passed and abs(gap) <= 1.0
                detail += f", {gap:.2f} um from the {side} core edge"
            report.rule(f"macro {label}", passed, detail)

    # Channel between the partition rows
    if rules.get("channel_um") is not None:
        south = [outline(blocks[n], masters) for n in rules["south_row"] if n in blocks]
        north = [outline(blocks[n], masters) for n in rules["north_row"] if n in blocks]
        if len(south) != len(rules["south_row"]) or len(north) != len(rules["north_row"]):
            report.rule("channel", False, "a partition instance is missing")
        else:
            width = min(b[1] for b in north) - max(b[3] for b in south)
            report.rule("channel", 0.0 <= width <= rules["channel_um"],
                        f"{width:.2f} um between the partition rows, at most {rules['channel_um']:g} um")

    if rules.get("match_port") is not None:
        check_match_port(report, rules, design, masters, blocks, values, path)

    # Pin sides
    die = design["die"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for pattern, side, stretch in rules["pin_sides"]:
        chosen = {name: pin for name, pin in signal_pins.items() if fnmatch.fnmatchcase(name, pattern)}
        if not chosen:
            report.rule(f"pins {pattern}", False, "no pin matches")
            continue
        wrong = []
        for name, pin in chosen.items():
            if not pin["shapes"]:
                wrong.append(f"{name} unplaced")
                continue
            for layer, box in pin["shapes"]:
                if edge_of(box, die) != side:
                    wrong.append(f"{name} on the {edge_of(box, die)}")
                elif stretch == "west_half" and box[2] > (die[0] + die[2]) / 2:
                    wrong.append(f"{name} east of the middle")
        text = f"{len(chosen)} pins on the {side} edge" + (", west half" if stretch else "")
        report.rule(f"pins {pattern}", not wrong, text if not wrong else f"{len(wrong)} misplaced: {wrong[:4]}")

    # Routing and pin layers
    limit = LAYER_ORDER.index(rules["top_layer"])
    supply_limit = LAYER_ORDER.index(rules["top_supply_layer"])
    pin_layers = {layer for pin in signal_pins.values() for layer, _ in pin["shapes"]}
    high = sorted(layer for layer in pin_layers | design["signal_layers"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit)
    report.rule("signal layers", not high, f"signal pins and wires up to {rules['top_layer']}" + (f", found {high}" if high else ""))
    supply_pins = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer, _ in pin["shapes"]}
    high = sorted(layer for layer in supply_pins | design["special_layers"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > supply_limit)
    report.rule("supply layers", not high, f"supply wires and pins up to {rules['top_supply_layer']}" + (f", found {high}" if high else ""))

    check_chains(report, rules, design, masters, partition_design)


def check_match_port(report, rules, design, masters, blocks, values, path):
    text = setting(values, "RXE_MATCH_STAGE", path)
    if text is None:
        report.rule("match port", False, f"{path} sets no RXE_MATCH_STAGE")
        return
    south = [outline(blocks[n], masters) for n in rules["south_row"] if n in blocks]
    north = [outline(blocks[n], masters) for n in rules["north_row"] if n in blocks]
    if len(south) != len(rules["south_row"]) or len(north) != len(rules["north_row"]):
        report.rule("match port", False, "a partition instance is missing")
        return
    die = design["die"]
    box = (die[2] - float(text), max(b[3] for b in south), die[2], min(b[1] for b in north))

    # Registers of the port, and the clock gates on their clock nets
    components = design["components"]
    clock_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if pin == "CLK":
                clock_net[instance] = net
    registers = [name for name, c in components.items() if re.search(rules["match_port"], name)
                 and "CLK" in masters[c["master"]]["pins"] and c["master"].startswith(("DFF", "SDF"))]
    gates = sorted({instance for name in registers for instance, pin in design["nets"].get(clock_net.get(name), [])
                    if pin == "GCLK" and components.get(instance, {}).get("master", "").startswith("ICG")})
    if not registers:
        report.rule("match port", False, f"no register matches /{rules['match_port']}/")
        return
    outside = []
    for name in registers + gates:
        cell = outline(components[name], masters)
        if cell[0] < box[0] - 0.001 or cell[2] > box[2] + 0.001 or cell[1] < box[1] - 0.001 or cell[3] > box[3] + 0.001:
            outside.append(f"{name} at ({cell[0]:.2f}, {cell[1]:.2f})")
    detail = (f"{len(registers)} registers and {len(gates)} clock gates, "
              f"{len(registers) + len(gates) - len(outside)} of them east of x = {box[0]:.2f} um "
              f"between y = {box[1]:.2f} and {box[3]:.2f} um")
    report.rule("match port", not outside, detail + (f", outside: {outside[:3]}" if outside else ""))


def trace_chains(design, masters, partition_master):
    """Chains from each scan_in: flops at this level, partitions passed and the first problem met."""
    components = design["components"]
    drivers, sinks = {}, {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                kind = design["pins"].get(pin, {}).get("direction", "")
                (drivers if kind == "INPUT" else sinks).setdefault(net, []).append((instance, pin))
                continue
            master = masters[components[instance]["master"]] if instance in components else None
            if master is None:
                raise InputError(f"net {net} names the unknown instance {instance}")
            direction = master["pins"].get(pin, {}).get("direction", "")
            (drivers if direction == "OUTPUT" else sinks).setdefault(net, []).append((instance, pin))

    def passes(instance, pin):
        """The output that continues a chain entering this cell pin, if the cell only passes it on."""
        master = masters[components[instance]["master"]]
        inputs = [p for p, v in master["pins"].items() if v["direction"] == "INPUT" and v["use"] not in ("POWER", "GROUND")]
        outputs = [p for p, v in master["pins"].items() if v["direction"] == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1 and inputs[0] == pin:
            return outputs[0]
        if master["name"].startswith(("DLL", "DHL")) and pin == "D":
            return outputs[0]
        return None

    def next_stops(net):
        stops, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in sinks.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("port", pin))
                    continue
                master = masters[components[instance]["master"]]
                if scan_flop(master) and pin == "SI":
                    stops.append(("flop", instance))
                elif master["name"] == partition_master and pin.startswith("scan_in"):
                    stops.append(("partition", instance, pin))
                else:
                    out = passes(instance, pin)
                    if out and (instance, out) in pin_net:
                        queue.append(pin_net[(instance, out)])
        return stops

    inputs = sorted((name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)), key=lambda n: int(n[8:-1]))
    on_chain = {}
    chains = {}
    for port in inputs:
        index = int(port[8:-1])
        net = pin_net.get(("PIN", port))
        flops, partitions, problem = 0, 0, None
        while problem is None:
            if net is None:
                problem = "ends on an unconnected pin"
                break
            stops = next_stops(net)
            if len(stops) != 1:
                problem = f"net {net} leads to {len(stops)} chain stops {stops[:3]}"
                break
            stop = stops[0]
            if stop[0] == "port":
                if stop[1] != f"scan_out[{index}]":
                    problem = f"ends at {stop[1]}"
                break
            if stop[0] == "partition":
                if stop[2] != f"scan_in[{index}]":
                    problem = f"enters {stop[1]} at {stop[2]}"
                    break
                partitions += 1
                net = pin_net.get((stop[1], f"scan_out[{index}]"))
                continue
            instance = stop[1]
            if instance in on_chain:
                problem = f"meets {instance} a second time"
                break
            on_chain[instance] = index
            flops += 1
            master = masters[components[instance]["master"]]
            output = "QN" if "QN" in master["pins"] else "Q"
            net = pin_net.get((instance, output))
        chains[index] = {"flops": flops, "partitions": partitions, "problem": problem}
    return chains, on_chain


def scan_flop(master):
    return "SI" in master["pins"] and "SE" in master["pins"]


def check_chains(report, rules, design, masters, partition_design):
    components = design["components"]
    chains, on_chain = trace_chains(design, masters, rules.get("partition_master"))
    report.rule("chain count", len(chains) == rules["chains"], f"{len(chains)} scan inputs, {rules['chains']} chains wanted")
    for index, chain in chains.items():
        problem = chain["problem"]
        wanted = rules.get("partitions_per_chain", {}).get(index, 0)
        if problem is None and chain["partitions"] != wanted:
            problem = f"passes {chain['partitions']} partitions, {wanted} wanted"
        report.rule(f"chain {index}", problem is None,
                    f"{chain['flops']} flops" + (f" and {chain['partitions']} partitions" if chain["partitions"] else "")
                    + (f", {problem}" if problem else ""))

    flops = [name for name, c in components.items()
             if "CLK" in masters[c["master"]]["pins"] and masters[c["master"]]["name"].startswith(("DFF", "SDF"))]
    plain = [name for name in flops if not scan_flop(masters[components[name]["master"]])]
    off_chain = [name for name in flops if name not in on_chain and name not in plain]
    report.rule("scan flops", not plain, f"{len(flops)} flops, {len(plain)} without scan {plain[:3]}")
    lengths = [chain["flops"] for chain in chains.values()]
    detail = f"{len(on_chain)} on chains"
    if lengths:
        detail += f", {min(lengths)} to {max(lengths)} at this level"
    report.rule("chained flops", not off_chain, detail + (f", {len(off_chain)} left off: {off_chain[:3]}" if off_chain else ""))

    # Balance: a chain's length counts the flops of the partitions it passes
    inside = {}
    if rules.get("partition_master"):
        if partition_design is None:
            raise InputError("no partition DEF given, so the chains' lengths inside the partitions are unknown")
        partition_chains, _ = trace_chains(partition_design, masters, None)
        broken = [index for index, chain in partition_chains.items() if chain["problem"]]
        if broken:
            raise InputError(f"the partition DEF's chains {broken} cannot be traced")
        inside = {index: chain["flops"] for index, chain in partition_chains.items()}
    totals = {}
    for index in rules["balanced_chains"]:
        chain = chains.get(index)
        if chain is None or chain["problem"]:
            continue
        if chain["partitions"] and index not in inside:
            raise InputError(f"chain {index} passes partitions, but the partition DEF has no chain {index}")
        totals[index] = chain["flops"] + chain["partitions"] * inside.get(index, 0)
    if totals:
        longest, shortest = max(totals.values()), min(totals.values())
        spread = 100.0 * (longest - shortest) / longest if longest else 0.0
        report.rule("chain balance", len(totals) == len(rules["balanced_chains"]) and spread <= rules["balance_pct"],
                    f"chains {rules['balanced_chains'][0]} to {rules['balanced_chains'][-1]} of {shortest} to {longest} flops, "
                    f"{spread:.1f}% apart, at most {rules['balance_pct']:g}%")
    else:
        report.rule("chain balance", False, "no chain to compare")


def rows_box(design, masters):
    scale = design["units"]
    boxes = []
    for words in design["rows"]:
        site = masters.get(("SITE", words[2]))
        if site is None:
            raise InputError(f"no LEF gives the site {words[2]}")
        x, y = float(words[3]) / scale, float(words[4]) / scale
        count = int(words[7])
        step = float(words[11]) / scale if len(words) > 11 else site["size"][0]
        boxes.append((x, y, x + count * (step or site["size"][0]), y + site["size"][1]))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def area(master):
    width, height = master["size"]
    return width * height


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def edge_of(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Every missing file, unread config.mk line or unknown DEF statement fails the run. "
               "'make check-floorplan-selftest' runs this script on the faulty inputs in tests/cases/floorplan, "
               "each of which must fail, and on one good input, which must pass.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--def", dest="def_file", help="the placed DEF; without it only the settings are checked")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as a partition's abstract")
    parser.add_argument("--partition-def", help="the placed partition's DEF, for the lengths of its chains")
    parser.add_argument("--var", action="append", default=[], metavar="NAME=VALUE",
                        help="a make variable that config.mk takes from the flow, such as RXE_BUILD")
    arguments = parser.parse_args()
    rules = LEVELS[arguments.level]
    report = Report(arguments.level)
    try:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        given = {"FLOW_HOME": flow_home}
        for pair in arguments.var:
            name, _, value = pair.partition("=")
            given[name] = value
        values = read_config(arguments.config, dict(given))
        values.setdefault("PLATFORM_DIR", os.path.join(flow_home, "platforms", setting(values, "PLATFORM", arguments.config) or "asap7"))
        check_settings(report, rules, values, arguments.config)
        if arguments.def_file is None:
            report.note("no DEF given: placement, pins, macros and scan chains are not checked")
        else:
            platform_dir = setting(values, "PLATFORM_DIR", arguments.config)
            lefs = sorted(glob.glob(os.path.join(platform_dir, "lef", "*.lef")))
            if not lefs:
                raise InputError(f"no platform LEF under {platform_dir}/lef")
            extra = (setting(values, "ADDITIONAL_LEFS", arguments.config) or "").split()
            masters = read_lefs(lefs + extra + arguments.lef)
            design = read_def(arguments.def_file)
            partition_design = read_def(arguments.partition_def) if arguments.partition_def else None
            check_layout(report, rules, design, masters, values, arguments.config, partition_design)
    except (InputError, ValueError, IndexError, KeyError) as error:
        report.rule("input", False, str(error) or type(error).__name__)
    print(f"check_floorplan {arguments.level}: {report.met} rules met, {report.missed} missed")
    return 1 if report.missed or report.met == 0 else 0


if __name__ == "__main__":
    sys.exit(main())

"""Floorplan picture of the top: die, partitions, every SRAM and placement region, without wires, straps or fill.

Run with the Python that has the klayout module:
  python floorplan_picture.py --top-def TOP.def --partition-def PART.def --lef A.lef ... --png OUT.png
"""
import argparse
import re

import klayout.db as db
import klayout.lay as lay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    parts = []
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [int(v) / units for v in corners.groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", components):
        name, master, x, y, orient = match.groups()
        parts.append((name, master, int(x) / units, int(y) / units, orient))
    rows = [int(x) / units for x in re.findall(r"^ROW \S+ \S+ (-?\d+) ", text, re.M)]
    regions = []
    if "\nREGIONS" in text:
        section = text[text.index("\nREGIONS"):text.index("END REGIONS")]
        for match in re.finditer(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
            name, *box = match.groups()
            regions.append((name, [int(v) / units for v in box]))
    return die, parts, min(rows) if rows else die[0], regions


def placed_box(x, y, width, height, orient):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, width, height


def inner_box(box, outer, orient):
    # A macro inside a mirrored partition, in the partition's own frame
    x, y, width, height = box
    outer_width, outer_height = outer
    if orient in ("FS", "S"):
        y = outer_height - y - height
    if orient in ("FN", "S"):
        x = outer_width - x - width
    return x, y, width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition", default="rxe_scan")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, components, core_left, regions = read_def(args.top_def)
    _, partition_components, _, _ = read_def(args.partition_def)
    if args.partition not in sizes:
        raise SystemExit(f"no LEF size for {args.partition}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(
        ["die", "partition", "partition_sram", "top_sram", "channel", "region", "label"], start=1)}

    def add(kind, x, y, width, height):
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))

    add("die", die[0], die[1], die[2] - die[0], die[3] - die[1])
    rows = []
    macros = 0
    for name, master, x, y, orient in components:
        if master == args.partition:
            width, height = sizes[master]
            add("partition", x, y, width, height)
            top.shapes(layers["label"]).insert(db.DText(name, db.DTrans(x + width / 2, y + height / 2)))
            rows.append((x, y, width, height))
            for _, inner_master, ix, iy, inner_orient in partition_components:
                if inner_master in sizes and inner_master.startswith("fakeram"):
                    box = placed_box(ix, iy, *sizes[inner_master], inner_orient)
                    bx, by, bw, bh = inner_box(box, (width, height), orient)
                    add("partition_sram", x + bx, y + by, bw, bh)
                    macros += 1
        elif master.startswith("fakeram"):
            add("top_sram", *placed_box(x, y, *sizes[master], orient))
            top.shapes(layers["label"]).insert(db.DText(master, db.DTrans(x + 2, y + 2)))
            macros += 1

    # Channel between the partition rows
    if rows:
        lower = max(y + height for x, y, width, height in rows if y < (die[1] + die[3]) / 2)
        upper = min(y for x, y, width, height in rows if y >= (die[1] + die[3]) / 2)
        left = min(x for x, _, _, _ in rows)
        right = max(x + width for x, _, width, _ in rows)
        add("channel", left, lower, right - left, upper - lower)
        top.shapes(layers["label"]).insert(db.DText(f"channel {upper - lower:.2f} um",
                                                    db.DTrans(left + 4, (lower + upper) / 2)))
        top.shapes(layers["label"]).insert(db.DText(f"spine {left - core_left:.1f} um",
                                                    db.DTrans(die[0] + 4, die[3] - 12)))

    # Placement regions, such as the match port's at the channel's east end
    for name, (left, lower, right, upper) in regions:
        add("region", left, lower, right - left, upper - lower)
        top.shapes(layers["label"]).insert(db.DText(name.replace("_", " "), db.DTrans(left - 40, upper + 2)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "3")
    view.set_config("default-text-size", "6")
    view.show_layout(layout, True)
    view.clear_layers()
    colours = {"die": (0x404040, 1), "partition": (0x4a7fc0, 2), "partition_sram": (0x1f3f70, 0),
               "top_sram": (0xd07a20, 0), "channel": (0xc03030, 3), "region": (0x20a040, 0),
               "label": (0x000000, 0)}
    for kind, layer in layers.items():
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        colour, pattern = colours[kind]
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = pattern
        properties.width = 2
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {len(rows)} partitions, {macros} SRAMs, {len(regions)} regions")
    if not rows or macros == 0:
        raise SystemExit("no partition or SRAM found")


if __name__ == "__main__":
    main()

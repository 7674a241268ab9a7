"""Static drop map of one rail: the worst drop in each tile, from a voltage file of the power grid analysis.

Run with the Python that has the klayout module:
  python drop_map.py --voltages dut.VDD.csv --supply 0.7 --def TOP.def --png VDD.png
"""
import argparse
import csv
import re

import klayout.db as db
import klayout.lay as lay

# Light to dark: the drop's share of the worst drop in the map
COLOURS = [0xfff5c0, 0xffe080, 0xffc040, 0xff9020, 0xf06010, 0xd03010, 0xa01010, 0x600808]


def outline(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [int(v) / units for v in corners.groups()]
    blocks = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", components):
        name, master, x, y = match.groups()
        blocks.append((name, master, int(x) / units, int(y) / units))
    return die, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--supply", type=float, required=True, help="the rail's ideal voltage, V")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs that give the blocks' sizes to outline")
    parser.add_argument("--tile", type=float, default=3.0, help="um")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    worst = {}
    rows = 0
    with open(args.voltages) as stream:
        for row in csv.DictReader(stream):
            x, y = float(row["X location"]), float(row["Y location"])
            drop = abs(args.supply - float(row["Voltage"]))
            key = (int(x // args.tile), int(y // args.tile))
            worst[key] = max(worst.get(key, 0.0), drop)
            rows += 1
    if not rows:
        raise SystemExit(f"no voltage in {args.voltages}")
    peak = max(worst.values())

    sizes = {}
    for path in args.lef:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    die, blocks = outline(args.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drop")
    bins = [layout.layer(10 + index, 0) for index in range(len(COLOURS))]
    frame = layout.layer(1, 0)
    for (column, row), drop in worst.items():
        index = min(len(COLOURS) - 1, int(drop / peak * len(COLOURS))) if peak > 0 else 0
        x, y = column * args.tile, row * args.tile
        top.shapes(bins[index]).insert(db.DBox(x, y, x + args.tile, y + args.tile))
    top.shapes(frame).insert(db.DBox(*die))
    for name, master, x, y in blocks:
        if master in sizes:
            width, height = sizes[master]
            top.shapes(frame).insert(db.DBox(x, y, x + width, y + height))
    top.shapes(frame).insert(db.DText(f"worst {peak * 1e3:.2f} mV", db.DTrans(die[0] + 4, die[3] - 10)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "6")
    view.show_layout(layout, True)
    view.clear_layers()
    for layer, colour in [(frame, 0x000000)] + list(zip(bins, COLOURS)):
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 1 if layer == frame else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {rows} pins in {len(worst)} tiles, worst drop {peak * 1e3:.3f} mV")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# parent_picture.py  PNG of the routed trial parent with a legend
# ============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Groups, drawn in this order
# ----------------------------------------------------------------------------

GROUPS = [
    ("block",         "u_lce, the block abstract",      "#c9d3e6", 0),
    ("signal",        "signal wires, M2 to M7",         "#9a9a9a", 0),
    ("clock",         "clock wires",                    "#1a9850", 0),
    ("flop",          "parent flops",                   "#e66101", 0),
    ("clock_buffer",  "clock tree buffers",             "#006837", 0),
    ("hold_buffer",   "hold and repair buffers",        "#c51b7d", 0),
    ("vdd",           "VDD straps, M8 and M9",          "#d7301f", 1),
    ("vss",           "VSS straps, M8 and M9",          "#2166ac", 1),
]
INDEX = {name: position for position, (name, _, _, _) in enumerate(GROUPS)}
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


class Unparsed(Exception):
    pass


def section(text, name, path):
    match = re.search(r"\n%s \d+ ;(.*?)\nEND %s" % (name, name), text, re.S)
    if not match:
        raise Unparsed(f"no {name} section in {path}")
    return match.group(1)


def master_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, width, height in re.findall(r"\nMACRO (\S+).*?\n\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def component_group(name, master):
    if master == "lce":
        return "block"
    if master.startswith(("DFF", "SDF")):
        return "flop"
    if name.startswith(("clkbuf", "clkload", "delaybuf")):
        return "clock_buffer"
    if master.startswith(("BUF", "INV", "CKINV")):
        return "hold_buffer"
    return None


def route_segments(routing):
    """(layer, x1, y1, x2, y2) of each wire segment in a ROUTED statement."""
    segments = []
    for piece in re.split(r"\b(?:ROUTED|NEW)\b", routing)[1:]:
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece.split("RECT")[0]):
            last_x, last_y = points[-1] if points else (None, None)
            points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
        for start, end in zip(points, points[1:]):
            segments.append((layer, *start, *end))
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1100)
    args = parser.parse_args()

    try:
        with open(args.def_file) as stream:
            text = stream.read()
    except OSError as error:
        print(f"parent_picture: FAIL {error}")
        return 1

    try:
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            raise Unparsed(f"no UNITS or DIEAREA in {args.def_file}")
        units = int(units.group(1))
        die = [int(value) for value in die.groups()]
        components = section(text, "COMPONENTS", args.def_file)
        special = section(text, "SPECIALNETS", args.def_file)
        nets = section(text, "NETS", args.def_file)
    except Unparsed as error:
        print(f"parent_picture: FAIL {error}")
        return 1

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("lce_parent")
    layers = {name: layout.layer(position + 1, 0) for position, (name, _, _, _) in enumerate(GROUPS)}
    frame = layout.layer(100, 0)
    labels = layout.layer(101, 0)
    top.shapes(frame).insert(db.Box(*die))

    # Cells
    placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)
    if not placed:
        print(f"parent_picture: FAIL no placed components in {args.def_file}")
        return 1
    sizes = master_sizes(args.lef)
    drawn = {name: 0 for name, _, _, _ in GROUPS}
    for name, master, x, y, orient in placed:
        if master.startswith(SKIPPED):
            continue
        group = component_group(name.replace("\\", ""), master)
        if group is None:
            continue
        if master not in sizes:
            print(f"parent_picture: FAIL no LEF size for {master}")
            return 1
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        top.shapes(layers[group]).insert(box)
        drawn[group] += 1

    # Supply straps on M8 and M9
    for net, body in re.findall(r"- (VDD|VSS)\b(.*?;)", special, re.S):
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (M8|M9) (\d+)[^(]*\( (-?\d+) (-?\d+)[^)]*\) \( (\*|-?\d+) (\*|-?\d+)", body):
            width = int(width)
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            path = db.Path([db.Point(int(x1), int(y1)), db.Point(int(x2), int(y2))], width)
            top.shapes(layers[net.lower()]).insert(path)
            drawn[net.lower()] += 1

    # Routed nets, clock nets apart
    for header, routing in re.findall(r"\n    - (.*?)(\+ ROUTED.*?);", nets, re.S):
        group = "clock" if "USE CLOCK" in header else "signal"
        for layer, x1, y1, x2, y2 in route_segments(routing):
            if (x1, y1) == (x2, y2):
                continue
            top.shapes(layers[group]).insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], 60))
            drawn[group] += 1

    missing = [name for name in ("block", "flop", "clock_buffer", "signal", "clock", "vdd", "vss") if not drawn[name]]
    if missing:
        print(f"parent_picture: FAIL nothing drawn for {', '.join(missing)}")
        return 1

    # Legend to the right of the die
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    swatch = die_height // 24
    left = die[2] + swatch
    for position, (name, label, _, _) in enumerate(GROUPS):
        y = die[3] - (position + 1) * int(swatch * 1.6)
        top.shapes(layers[name]).insert(db.Box(left, y, left + swatch, y + swatch))
        text = db.Text(f"{label} ({drawn[name]})", db.Trans(left + int(swatch * 1.4), y + swatch // 5))
        text.size = int(swatch * 0.7)
        top.shapes(labels).insert(text)
    if args.title:
        text = db.Text(args.title, db.Trans(die[0], die[3] + swatch // 2))
        text.size = int(swatch * 0.8)
        top.shapes(labels).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    for position, (name, _, colour, dither) in enumerate(GROUPS):
        props = lay.LayerPropertiesNode()
        props.source = f"{position + 1}/0"
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    for source, dither in (("100/0", 1), ("101/0", 1)):
        props = lay.LayerPropertiesNode()
        props.source = source
        props.frame_color = 0x000000
        props.fill_color = 0x000000
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)

    total_width = die_width + swatch * 20
    view.zoom_box(db.DBox(die[0] * layout.dbu - 2, die[1] * layout.dbu - 2,
                          (die[0] + total_width) * layout.dbu, (die[3] + swatch * 2) * layout.dbu))
    height = int(args.width * (die_height + swatch * 2) / total_width)
    view.save_image(args.out, args.width, height)
    print(f"parent_picture: {args.out} {args.width}x{height}, "
          + ", ".join(f"{name} {count}" for name, count in drawn.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())

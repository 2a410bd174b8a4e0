#!/usr/bin/env python3
# ============================================================
# eco_image.py : picture of an ECO's cells and wires
# ============================================================

import argparse
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--prefix", action="append", required=True)
parser.add_argument("--exclude", default=None)
parser.add_argument("--margin", type=float, default=4.0)
parser.add_argument("--width", type=int, default=640)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Cell sizes
sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# Components and nets of the DEF
units = 1000.0
placements = {}
nets = []
section = None
statement = []
for line in open(args.def_path):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        units = float(words[3])
    elif words[0] in ("COMPONENTS", "NETS"):
        section = words[0]
        continue
    elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
        section = None
        continue
    if section is None:
        continue
    statement.append(line)
    if not line.rstrip().endswith(";"):
        continue
    text = " ".join(statement)
    statement = []
    if section == "COMPONENTS":
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if found:
            name, master, x, y, orient = found.groups()
            placements[name] = (master, int(x) / units, int(y) / units, orient)
    else:
        nets.append(text)

excluded = re.compile(args.exclude) if args.exclude else None
eco = [name for name in placements
       if any(name.startswith(prefix) for prefix in args.prefix)
       and not (excluded and excluded.search(name))]
if not eco:
    sys.exit(f"no instance named {' or '.join(args.prefix)} in {args.def_path}")
xs = [placements[name][1] for name in eco]
ys = [placements[name][2] for name in eco]
window = db.DBox(min(xs) - args.margin, min(ys) - args.margin,
                 max(xs) + args.margin, max(ys) + args.margin)

# Layout: existing cells, the ECO's cells and the ECO's wires by layer
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("eco")
existing_layer = layout.layer(1, 0)
eco_layer = layout.layer(2, 0)
wire_layers = {}
eco_set = set(eco)
for name, (master, x, y, orient) in placements.items():
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    if not box.overlaps(window) or width == 0.0:
        continue
    # The ECO's cells are drawn 0.25 um larger all round, to show at this
    # scale
    if name in eco_set:
        top.shapes(eco_layer).insert(box.enlarged(0.25, 0.25))
    else:
        top.shapes(existing_layer).insert(box.enlarged(-0.01, -0.01))

# Wires are drawn wider than drawn in the layout, to show at this scale
half_width = 0.06
eco_nets = 0
for text in nets:
    members = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", text.split("+")[0])
    if not any(member in eco_set for member in members):
        continue
    eco_nets += 1
    for routed in re.split(r"\bNEW\b|\+\s*ROUTED\b", text)[1:]:
        found = re.match(r"\s*(M\d)\s+(.*)", routed)
        if not found:
            continue
        layer_name, rest = found.groups()
        if "RECT" in rest:
            continue
        points = []
        last = [None, None]
        for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
            px = last[0] if px == "*" else int(px) / units
            py = last[1] if py == "*" else int(py) / units
            last = [px, py]
            points.append(db.DPoint(px, py))
        if len(points) < 2:
            continue
        index = wire_layers.setdefault(layer_name, layout.layer(10 + int(layer_name[1:]), 0))
        path = db.DPath(points, 2 * half_width, half_width, half_width)
        top.shapes(index).insert(path)

gds = tempfile.NamedTemporaryFile(suffix=".gds", delete=False).name
layout.write(gds)

# Picture
# The last layer of the list is drawn on top
colours = {1: 0xdcdcdc, 12: 0x2060ff, 13: 0x20b020, 14: 0xff9000,
           15: 0x9040d0, 16: 0x00b0b0, 17: 0x806000, 2: 0xe02020}
view = lay.LayoutView()
view.load_layout(gds, True)
view.clear_layers()
for layer_number, colour in colours.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layer_number}/0"
    node.fill_color = colour
    node.frame_color = colour if layer_number != 1 else 0xc4c4c4
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(window)
height = int(args.width * window.height() / window.width())
view.save_image(args.out, args.width, height)
print(f"window {window.left:.1f} {window.bottom:.1f} {window.right:.1f} {window.top:.1f} um, "
      f"{len(eco)} instances, {eco_nets} nets")

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# patch_image.py : picture of a metal-only patch and its spares
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_layers import section  # noqa: E402
from eco_patch import read_patch  # noqa: E402
from layout_cells import default_lefs  # noqa: E402

# Layer numbers of the picture, with their colours
CELL, SPARE_FREE, SPARE_USED, REWIRED, MACRO = 1, 2, 3, 4, 5
WIRE_LAYERS = {"M2": 12, "M3": 13, "M4": 14, "M5": 15}
STYLE = {
    CELL:       (0xd8d8d8, "cells"),
    SPARE_FREE: (0x9fc5e8, "spares left"),
    SPARE_USED: (0xe69138, "spares used"),
    REWIRED:    (0xcc0000, "cells rewired"),
    MACRO:      (0xb6d7a8, "SRAM"),
    12:         (0x3c78d8, "M2"),
    13:         (0x6aa84f, "M3"),
    14:         (0x8e7cc3, "M4"),
    15:         (0xbf9000, "M5"),
}


def sizes(lefs):
    found = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                found[name] = (float(words[1]), float(words[3]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the release")
    parser.add_argument("patched", help="DEF after the patch")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--box", default="170 20 205 100", help="x1 y1 x2 y2 in um")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    x1, y1, x2, y2 = (float(value) for value in arguments.box.split())
    text = open(arguments.patched).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cell_sizes = sizes(default_lefs())
    instances = read_patch(arguments.patch)[2]
    used = {name for name in instances if name.startswith("spare_")}
    rewired = set(instances) - used

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("patch")
    layers = {number: layout.layer(number, 0) for number in STYLE}

    # Cells in the box
    for name, entry in section(text, "COMPONENTS").items():
        match = re.search(r"^(\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not match:
            continue
        master = match.group(1)
        x, y = float(match.group(2)) / units, float(match.group(3)) / units
        width, height = cell_sizes.get(master, (0.0, 0.0))
        if match.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        if x > x2 or x + width < x1 or y > y2 or y + height < y1 or width == 0:
            continue
        plain = name.replace("\\", "")
        if plain in used:
            layer = SPARE_USED
        elif plain in rewired:
            layer = REWIRED
        elif plain.startswith("spare_") and not plain.endswith("_tie"):
            layer = SPARE_FREE
        elif master.startswith("fakeram"):
            layer = MACRO
        else:
            layer = CELL
        inset = 0.02 if layer == CELL else 0.0
        top.shapes(layers[layer]).insert(db.DBox(x + inset, y + inset, x + width - inset, y + height - inset))

    # Wires of the nets that differ from the release
    before = section(open(arguments.base).read(), "NETS")
    after = section(text, "NETS")
    nets = 0
    for name, entry in after.items():
        if before.get(name) == entry or "+ ROUTED" not in entry:
            continue
        nets += 1
        routing = entry.split("+ ROUTED", 1)[1]
        for element in routing.split(" NEW "):
            words = element.split()
            if not words or words[0] not in WIRE_LAYERS:
                continue
            points = re.findall(r"\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", element)
            for ax, ay, bx, by in points:
                bx = ax if bx == "*" else bx
                by = ay if by == "*" else by
                path = db.DPath([db.DPoint(float(ax) / units, float(ay) / units),
                                 db.DPoint(float(bx) / units, float(by) / units)], 0.1)
                top.shapes(layers[WIRE_LAYERS[words[0]]]).insert(path)

    shapes = sum(top.shapes(layer).size() for layer in layers.values())
    if shapes == 0:
        print("patch_image: ERROR nothing to draw in the box")
        return 2

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, True)
    view.add_missing_layers()
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        colour, label = STYLE[properties.source_layer]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.name = label
        node.next()
    view.max_hier()
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    height = int(arguments.width * (y2 - y1) / (x2 - x1))
    view.save_image(arguments.out, arguments.width, height)
    print(f"patch_image: {nets} patch nets and {len(used)} spares drawn in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

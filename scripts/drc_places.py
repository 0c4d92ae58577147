#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drc_places.py : special places that drawn DRC windows cover
# ---------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_cells import default_lefs  # noqa: E402

SRAM_GAP_LIMIT = 2.5
EDGE_REACH     = 1.0


# ===========================================================================
# Layout
# ===========================================================================

def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_layout(def_path, sizes):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA ((?:\( [-\d]+ [-\d]+ \) ?)+);", text)
           .group(1).replace("(", " ").replace(")", " ").split()]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (fakeram\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((name, float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height))
    pins = []
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if match:
            pins.append((block.split()[0], float(match.group(1)) / units, float(match.group(2)) / units))
    return die, macros, pins


def special_places(die, macros):
    points = list(zip(die[0::2], die[1::2]))
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    inner_x, inner_y = xs[1], ys[1]
    places = []

    # Gaps between stacked SRAMs
    for lower in macros:
        for upper in macros:
            overlap_lo = max(lower[1], upper[1])
            overlap_hi = min(lower[3], upper[3])
            gap = upper[2] - lower[4]
            if overlap_hi > overlap_lo and 0 < gap < SRAM_GAP_LIMIT:
                places.append((f"SRAM gap {gap:.2f} um", (overlap_lo, lower[4], overlap_hi, upper[2])))

    # Notch edges and the inner corner
    places.append(("notch edge, upright", (inner_x - EDGE_REACH, inner_y, inner_x, ys[-1])))
    places.append(("notch edge, level", (inner_x, inner_y - EDGE_REACH, xs[-1], inner_y)))
    places.append(("inner corner", (inner_x - EDGE_REACH, inner_y - EDGE_REACH, inner_x, inner_y)))
    return places, (inner_x, inner_y, xs[-1], ys[-1])


def patch_wires(base_path, def_path):
    """Routed segments of every net whose entry differs from the base DEF."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from eco_layers import section
    before = section(open(base_path).read(), "NETS")
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    after = section(text, "NETS")
    wires = {}
    for name, entry in after.items():
        if before.get(name) == entry or "+ ROUTED" not in entry:
            continue
        segments = []
        for x1, y1, x2, y2 in re.findall(r"\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", entry):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            xs = sorted((float(x1) / units, float(x2) / units))
            ys = sorted((float(y1) / units, float(y2) / units))
            segments.append((xs[0], ys[0], xs[1], ys[1]))
        wires[name] = segments
    return wires


# ===========================================================================
# Windows
# ===========================================================================

# Windows of 10 um tile the die's box, stretched to a whole number of
# them. A clip keeps every shape that touches its window whole, so the
# window is found from the centre of its shapes, the die boundary left out.
WINDOW = 10.0
BOUNDARY_LAYER = (235, 0)


def window_box(path, die_width, die_height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    inner = None
    union = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer_box = top.dbbox_per_layer(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER or layer_box.empty():
            continue
        union = layer_box if union is None else union + layer_box
        if layer_box.width() < 2 * WINDOW and layer_box.height() < 2 * WINDOW:
            inner = layer_box if inner is None else inner & layer_box
    centre = inner if inner is not None and not inner.empty() else union
    if centre is None:
        return None
    columns = int(-(-die_width // WINDOW))
    rows = int(-(-die_height // WINDOW))
    width = die_width / columns
    height = die_height / rows
    column = min(columns - 1, int(centre.center().x // width))
    row = min(rows - 1, int(centre.center().y // height))
    return db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)


def overlaps(box, rect):
    return box.left < rect[2] and rect[0] < box.right and box.bottom < rect[3] and rect[1] < box.top


def main():
    parser = argparse.ArgumentParser(description="List the SRAM gaps, notch edges and inner corner that "
                                                 "the drawn DRC windows of a run cover.")
    parser.add_argument("def_file")
    parser.add_argument("drc_dir", help="a sign-off run's drc folder, with windowN.gds")
    parser.add_argument("--verbose", action="store_true", help="print each window's box")
    parser.add_argument("--patch-base", help="release DEF: also list the nets that differ from it")
    arguments = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(arguments.drc_dir, "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not paths:
        print(f"drc_places: ERROR no window clips in {arguments.drc_dir}")
        return 2
    die, macros, pins = read_layout(arguments.def_file, macro_sizes(default_lefs()))
    if not macros:
        print("drc_places: ERROR no SRAM in the DEF")
        return 2
    places, notch = special_places(die, macros)
    boxes = []
    for path in paths:
        box = window_box(path, max(die[0::2]), max(die[1::2]))
        if box is None:
            print(f"drc_places: ERROR no layer spans {path}")
            return 2
        boxes.append((os.path.basename(path), box))

    covered = {}
    for label, rect in places:
        hits = [name for name, box in boxes if overlaps(box, rect)]
        covered.setdefault(label, [0, 0, set()])
        covered[label][0] += 1
        if hits:
            covered[label][1] += 1
            covered[label][2].update(hits)
    notch_pins = [(name, x, y) for name, x, y in pins
                  if abs(x - notch[0]) < 0.5 and y >= notch[1] or abs(y - notch[1]) < 0.5 and x >= notch[0]]
    pins_hit = sum(1 for _, x, y in notch_pins
                   if any(box.left <= x <= box.right and box.bottom <= y <= box.top for _, box in boxes))

    print(f"drc_places: {len(boxes)} windows in {arguments.drc_dir}")
    for label, (count, hit, names) in covered.items():
        shown = ", ".join(sorted(names, key=lambda name: int(re.sub(r"\D", "", name)))[:6])
        print(f"drc_places: {label:<22} {hit:3d} of {count:3d} covered  {shown}")
    for name, box in boxes:
        if arguments.verbose:
            print(f"drc_places: {name:<16} {box}")
    print(f"drc_places: notch pins             {pins_hit:3d} of {len(notch_pins):3d} inside a window")

    # Nets of a metal-only patch, by wire length inside the drawn windows
    if arguments.patch_base:
        wires = patch_wires(arguments.patch_base, arguments.def_file)
        if not wires:
            print("drc_places: ERROR no routed net differs from the release DEF")
            return 2
        total = inside = 0.0
        touched = 0
        for name, segments in sorted(wires.items()):
            length = sum((x2 - x1) + (y2 - y1) for x1, y1, x2, y2 in segments)
            covered_length = 0.0
            for x1, y1, x2, y2 in segments:
                # Windows of several draws overlap, so each segment counts
                # the union of its pieces inside them.
                along_x = x2 - x1 >= y2 - y1
                pieces = []
                for _, box in boxes:
                    cx1, cy1 = max(x1, box.left), max(y1, box.bottom)
                    cx2, cy2 = min(x2, box.right), min(y2, box.top)
                    if cx1 <= cx2 and cy1 <= cy2:
                        pieces.append((cx1, cx2) if along_x else (cy1, cy2))
                reach = None
                for low, high in sorted(pieces):
                    if reach is None or low > reach:
                        covered_length += high - low
                        reach = high
                    elif high > reach:
                        covered_length += high - reach
                        reach = high
            total += length
            inside += covered_length
            touched += covered_length > 0
            if arguments.verbose:
                print(f"drc_places: patch net {name:<28} {length:7.1f} um, {covered_length:7.1f} um in windows")
        print(f"drc_places: patch nets             {touched:3d} of {len(wires):3d} in a window, "
              f"{inside:.1f} of {total:.1f} um of their wire")
    return 0


if __name__ == "__main__":
    sys.exit(main())

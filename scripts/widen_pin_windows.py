#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# widen_pin_windows.py : bad abstract with every pin window widened
# ---------------------------------------------------------------------------

import argparse
import re
import sys

SUPPLY = ("VDD", "VSS")


class AbstractError(Exception):
    pass


# ===========================================================================
# Rectangles
# ===========================================================================

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(rects, hole):
    result = []
    hx0, hy0, hx1, hy1 = hole
    for rect in rects:
        x0, y0, x1, y1 = rect
        if not overlaps(rect, hole):
            result.append(rect)
            continue
        if hx0 > x0:
            result.append((x0, y0, hx0, y1))
        if hx1 < x1:
            result.append((hx1, y0, x1, y1))
        mx0, mx1 = max(x0, hx0), min(x1, hx1)
        if hy0 > y0:
            result.append((mx0, y0, mx1, hy0))
        if hy1 < y1:
            result.append((mx0, hy1, mx1, y1))
    return result


# ===========================================================================
# Abstract
# ===========================================================================

def read_abstract(lines, design):
    units = None
    size = None
    pins = []
    obs = None
    macro = None
    pin = None
    layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        elif words[:2] == ["MACRO", design]:
            macro = number
        elif macro is None:
            continue
        elif words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pin, layer = words[1], None
        elif pin and words == ["END", pin]:
            pin = None
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"] and pin not in SUPPLY:
            pins.append((pin, layer, tuple(float(value) for value in words[1:5])))
        elif words == ["OBS"]:
            obs = [number, None]
        elif obs and obs[1] is None and words == ["END"]:
            obs[1] = number
    if units is None or size is None or obs is None or obs[1] is None or not pins:
        raise AbstractError("no units, size, obstructions or signal pins of the macro")
    return units, size, pins, obs


def read_obstructions(lines, units):
    order = []
    rects = {}
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            order.append(layer)
            rects[layer] = []
        elif words[:1] == ["RECT"] and layer:
            rects[layer].append(tuple(round(float(value) * units) for value in words[1:5]))
        elif words:
            raise AbstractError(f"obstruction line unparsed: {line.strip()}")
    return order, rects


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of the LEF abstract in which the window round "
                                                 "every pin that has one is widened.")
    parser.add_argument("abstract", help="LEF abstract of the block")
    parser.add_argument("out", help="widened abstract")
    parser.add_argument("--window", type=float, required=True, help="new window past the pin, um")
    parser.add_argument("--design", required=True, help="top module of the level (DESIGN)")
    arguments = parser.parse_args()

    try:
        lines = open(arguments.abstract).read().split("\n")
        units, size, pins, (start, end) = read_abstract(lines, arguments.design)
        order, obstructions = read_obstructions(lines[start + 1:end], units)
        box = (0, 0, round(size[0] * units), round(size[1] * units))
        window = round(arguments.window * units)

        # A pin has a window where the obstructions of its layer leave part
        # of it free. All windows are found before any is widened, because a
        # widened window frees part of the pins beside it.
        holes = []
        for name, layer, rect in pins:
            rect = tuple(round(value * units) for value in rect)
            if layer not in obstructions:
                raise AbstractError(f"pin {name}: no obstructions on {layer}")
            free = [rect]
            for obstruction in obstructions[layer]:
                free = subtract(free, obstruction)
            if free:
                holes.append((name, layer, (max(box[0], rect[0] - window), max(box[1], rect[1] - window),
                                            min(box[2], rect[2] + window), min(box[3], rect[3] + window))))
        if not holes:
            raise AbstractError("no pin has a window")

        for _, layer, hole in holes:
            obstructions[layer] = subtract(obstructions[layer], hole)

        indent = re.match(r"\s*", next(line for line in lines[start + 1:end] if line.split()[:1] == ["RECT"])).group()
        body = []
        for layer in order:
            body.append(next(line for line in lines[start + 1:end] if line.split()[:2] == ["LAYER", layer]))
            body += [indent + "RECT  " + " ".join(f"{value / units:g}" for value in rect) + " ;"
                     for rect in obstructions[layer]]
        with open(arguments.out, "w") as out:
            out.write("\n".join(lines[:start + 1] + body + lines[end:]))
    except (AbstractError, OSError, ValueError, IndexError, StopIteration) as error:
        print(f"widen_pin_windows: ERROR {error}")
        return 2

    print(f"widen_pin_windows: windows of {arguments.window:.3f} um at {len(holes)} pins: "
          + ", ".join(f"{name} ({layer})" for name, layer, _ in holes))
    return 0


if __name__ == "__main__":
    sys.exit(main())

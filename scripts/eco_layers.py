#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_layers.py : what a metal-only patch changed, layer by layer
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

ENTRY = re.compile(r"^\s+- (\S+)(.*?);\s*$", re.S | re.M)
VIA_LAYER = re.compile(r"^(?:VIA|via)(\d)")

# Layers that must not change: the grid's M8 and M9 and the via between them
HELD = ("M8", "V8", "M9")


class LayerError(Exception):
    pass


def section(text, name):
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s\n" % (name, name), text, re.S | re.M)
    if not match:
        raise LayerError(f"no {name} section")
    return {entry.group(1): re.sub(r"\s+", " ", entry.group(2)).strip() for entry in ENTRY.finditer(match.group(2))}


def shapes(entry):
    """Wires, vias and patches of a net, each with its layer."""
    found = Counter()
    if "+ ROUTED" not in entry and "+ FIXED" not in entry:
        return found
    routing = re.split(r"\+ (?:ROUTED|FIXED) ", entry, maxsplit=1)[1]
    routing = re.split(r" \+ (?!SHAPE)", routing)[0]
    for element in re.split(r" NEW ", routing):
        words = element.split()
        if not words:
            continue
        layer = words[0]
        rest = " ".join(words[1:])
        points = re.findall(r"\( [^)]* \)", rest)
        tail = re.sub(r"\( [^)]* \)", " ", rest).split()
        via = next((word for word in tail if VIA_LAYER.match(word)), None)
        if len(points) >= 2:
            found[(layer, "wire " + " ".join(points))] += 1
        if via:
            found[(f"V{VIA_LAYER.match(via).group(1)}", f"{via} {points[-1] if points else ''}")] += 1
        if "RECT" in tail:
            found[(layer, "patch " + rest)] += 1
        if len(points) == 1 and not via and "RECT" not in tail:
            found[(layer, "point " + rest)] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the release")
    parser.add_argument("patched", help="DEF after the patch")
    arguments = parser.parse_args()

    try:
        base = open(arguments.base).read()
        patched = open(arguments.patched).read()
        sections = {name: (section(base, name), section(patched, name))
                    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")}
    except (LayerError, OSError) as error:
        print(f"eco_layers: ERROR {error}")
        return 2

    failures = []

    # Cells, pins and grid
    before, after = sections["COMPONENTS"]
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    moved = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    print(f"eco_layers: cells {len(before)} before, {len(after)} after, {len(added)} added, {len(removed)} removed, "
          f"{len(moved)} moved or resized")
    for label, names in (("added", added), ("removed", removed), ("moved or resized", moved)):
        if names:
            failures.append(f"{len(names)} cells {label}, first {names[0]}")
    for name in ("PINS", "SPECIALNETS"):
        before, after = sections[name]
        if before != after:
            changed = sorted(key for key in set(before) | set(after) if before.get(key) != after.get(key))
            failures.append(f"{name} changed: {', '.join(changed[:5])}")
    print("eco_layers: pins and supply grid " + ("unchanged" if not any("PINS" in f or "SPECIALNETS" in f
                                                                       for f in failures) else "CHANGED"))

    # Signal nets
    before, after = sections["NETS"]
    new_nets = sorted(set(after) - set(before))
    lost_nets = sorted(set(before) - set(after))
    if lost_nets:
        failures.append(f"{len(lost_nets)} nets removed, first {lost_nets[0]}")
    rewired = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    per_layer_removed = Counter()
    per_layer_added = Counter()
    clock_nets = []
    for name in rewired + new_nets:
        old = shapes(before.get(name, ""))
        new = shapes(after[name])
        for (layer, _), count in (old - new).items():
            per_layer_removed[layer] += count
        for (layer, _), count in (new - old).items():
            per_layer_added[layer] += count
        if "+ USE CLOCK" in before.get(name, "") or "+ USE CLOCK" in after[name]:
            clock_nets.append(name)
    print(f"eco_layers: nets {len(rewired)} rewired or rerouted, {len(new_nets)} new, "
          f"{len(before) - len(rewired) - len(lost_nets)} unchanged")
    if clock_nets:
        failures.append(f"{len(clock_nets)} clock nets changed, first {clock_nets[0]}")

    layers = sorted(set(per_layer_removed) | set(per_layer_added) | set(HELD) | {"M6", "M7", "V6", "V7"},
                    key=lambda layer: (int(layer[1:]), layer[0] == "V"))
    print(f"eco_layers: {'layer':<6} {'removed':>8} {'added':>8}  changed")
    for layer in layers:
        gone, new = per_layer_removed[layer], per_layer_added[layer]
        print(f"eco_layers: {layer:<6} {gone:8d} {new:8d}  {'yes' if gone or new else 'no'}")
        if layer in HELD and (gone or new):
            failures.append(f"{layer} changed by {gone} shapes removed and {new} added")

    for failure in failures:
        print(f"eco_layers: {failure}")
    if failures:
        print(f"eco_layers: FAIL, {len(failures)} findings")
        return 1
    print("eco_layers: PASS, no cell, pin, grid or clock wire changed and M8, V8 and M9 held")
    return 0


if __name__ == "__main__":
    sys.exit(main())

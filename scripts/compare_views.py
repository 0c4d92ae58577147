#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_views.py : hand-off views of two layouts side by side
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict

LIBERTY_FILES = ("{}_ss.lib", "{}_ff.lib", "{}_shift_ss.lib", "{}_shift_ff.lib")


class ViewError(Exception):
    pass


# ===========================================================================
# Abstract
# ===========================================================================

def read_abstract(path):
    """Pin shapes by pin and obstruction shapes, each as (layer, box)."""
    if not os.path.isfile(path):
        raise ViewError(f"no abstract {path}")
    pins = defaultdict(set)
    obstructions = set()
    pin = None
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, in_obstruction = words[1], False
        elif words[0] == "OBS":
            pin, in_obstruction = None, True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = (layer,) + tuple(round(float(value), 4) for value in words[-4:])
            if in_obstruction:
                obstructions.add(box)
            elif pin:
                pins[pin].add(box)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
    if not pins:
        raise ViewError(f"{path} has no pin")
    return pins, obstructions


# ===========================================================================
# Timing models
# ===========================================================================

def read_arcs(path):
    """Every timing table of the model by pin, related pin, kind and table name."""
    if not os.path.isfile(path):
        raise ViewError(f"no timing model {path}")
    text = open(path).read()
    arcs = {}
    for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([^\"\)]+)\"?\s*\)\s*\{", text):
        start = pin_match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[start:index]
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            block_start = timing.end()
            depth = 1
            block_end = block_start
            while depth and block_end < len(body):
                depth += {"{": 1, "}": -1}.get(body[block_end], 0)
                block_end += 1
            block = body[block_start:block_end]
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", block)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)", block)
            for table in re.finditer(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{"
                                     r"(.*?)\}", block, re.S):
                values = re.search(r"values\s*\((.*?)\)\s*;", table.group(2), re.S)
                if not values:
                    continue
                indexes = tuple(re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", table.group(2)))
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                                                                  values.group(1))]
                key = (pin_match.group(1).strip(), related.group(1).strip() if related else "",
                       kind.group(1).strip() if kind else "combinational", table.group(1))
                arcs.setdefault(key, []).append((indexes, numbers))
    if not arcs:
        raise ViewError(f"{path} has no timing table")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="views folder of the release")
    parser.add_argument("views", help="views folder to compare")
    parser.add_argument("--design", required=True, help="top module of the level (DESIGN)")
    parser.add_argument("--show", type=int, default=8, help="ports with the largest timing change to list")
    arguments = parser.parse_args()

    failures = []
    try:
        base_pins, base_obstructions = read_abstract(os.path.join(arguments.base, f"{arguments.design}.lef"))
        pins, obstructions = read_abstract(os.path.join(arguments.views, f"{arguments.design}.lef"))

        # Abstract
        missing = sorted(set(base_pins) - set(pins))
        added = sorted(set(pins) - set(base_pins))
        moved = sorted(name for name in set(base_pins) & set(pins) if base_pins[name] != pins[name])
        print(f"compare_views: abstract pins {len(base_pins)} and {len(pins)}, {len(missing)} missing, "
              f"{len(added)} added, {len(moved)} with other shapes")
        print(f"compare_views: abstract obstructions {len(base_obstructions)} and {len(obstructions)}, "
              f"{len(base_obstructions - obstructions)} gone, {len(obstructions - base_obstructions)} new")
        for label, names in (("missing", missing), ("added", added), ("with other shapes", moved)):
            if names:
                failures.append(f"pins {label}: {', '.join(names[:5])}")
        if base_obstructions != obstructions:
            failures.append("obstructions differ")

        # Timing models
        for name in (pattern.format(arguments.design) for pattern in LIBERTY_FILES):
            base_arcs = read_arcs(os.path.join(arguments.base, name))
            arcs = read_arcs(os.path.join(arguments.views, name))
            if set(base_arcs) != set(arcs):
                gone = sorted(set(base_arcs) - set(arcs))
                new = sorted(set(arcs) - set(base_arcs))
                print(f"compare_views: {name}: {len(gone)} tables gone, first {gone[:1]}, "
                      f"{len(new)} new, first {new[:1]}")
            # A pin may carry several tables of one kind, in any order and
            # on other index points, so each kind is judged by its largest
            # value, in the model's time unit (ps).
            by_pin = defaultdict(float)
            reindexed = set()
            for key in set(base_arcs) & set(arcs):
                before = max(max(values) for _, values in base_arcs[key])
                after = max(max(values) for _, values in arcs[key])
                if sorted(index for index, _ in base_arcs[key]) != sorted(index for index, _ in arcs[key]):
                    reindexed.add(key[0])
                by_pin[key[0]] = max(by_pin[key[0]], abs(after - before))
            changed = sorted(((change, pin) for pin, change in by_pin.items() if change >= 0.05), reverse=True)
            shown = ", ".join(f"{pin} {change:.1f} ps" for change, pin in changed[:arguments.show])
            print(f"compare_views: {name}: {len(by_pin)} pins compared, {len(changed)} changed"
                  + (f", largest {shown}" if changed else "")
                  + (f"; tables on other points for {', '.join(sorted(reindexed))}" if reindexed else ""))
    except (ViewError, OSError, ValueError) as error:
        print(f"compare_views: ERROR {error}")
        return 2

    for failure in failures:
        print(f"compare_views: {failure}")
    if failures:
        print(f"compare_views: FAIL, {len(failures)} findings")
        return 1
    print("compare_views: PASS, pins and obstructions of the abstract equal the release's")
    return 0


if __name__ == "__main__":
    sys.exit(main())

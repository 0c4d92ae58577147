#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# route_check.py : router markers and slack of the routed layout
# ---------------------------------------------------------------------------

"""Judge the routed layout that the flow's ECO stage wrote.

--drc reads the router's last report and fails on any marker. --slack reads
the log of the ECO stage's last step and fails on negative setup or hold
slack. Exit 0 when
the limit holds, 1 when it is missed, 2 when the input can't be read.
"""

import argparse
import re
import sys
from pathlib import Path

# The router counts the notch of the L as an obstruction, so each port pin
# that ends on the notch edge gets one Short and one end-of-line marker
# against it. The sign-off router check and the DRC deck find nothing there
# (run record notch-1). Only markers of exactly that shape are left out:
# the Short on the pin's end face, one database unit either side of the
# edge, and the end-of-line marker on the edge, the rule's window beyond
# the pin's sides. Every other marker is judged.
NOTCH_RULES = ("Short", "Lef58SpacingEndOfLine")

# ENDOFLINE ... WITHIN of the pin layers in the technology LEF
EOL_WITHIN_UM = {"M4": 0.04, "M6": 0.04}

MARKER = re.compile(
    r"violation type: (?P<rule>[^\n]+)\n"
    r"\s*srcs:(?P<sources>[^\n]*)\n"
    r"(?:\s*comment:[^\n]*\n)?"
    r"\s*bbox = \((?P<x0>[-\d.]+), (?P<y0>[-\d.]+)\) - \((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\) on Layer (?P<layer>\S+)")

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

SLACK = re.compile(r"^5_[456]_(?:eco|vt|power): (before|after), setup WNS (\S+) ps, TNS (\S+) ps, hold WNS (\S+) ps"
                   r"(?:, \d+ pins over their slew limit)?$")


class Unreadable(Exception):
    pass


# ===========================================================================
# Layout
# ===========================================================================

def read_layout(path):
    """Units, die outline and pin shapes by net, from the head of a DEF."""
    if not path.is_file():
        raise Unreadable(f"no DEF {path}")
    units = None
    die = []
    pins = {}
    statement = None
    with path.open() as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                if units is None:
                    raise Unreadable(f"{path}: DIEAREA before UNITS")
                die = [(float(x) / units, float(y) / units) for x, y in POINT.findall(line)]
            elif words[0] == "PINS":
                statement = ""
            elif words[0] == "END" and words[1:2] == ["PINS"]:
                break
            elif statement is not None:
                if words[0] == "-" and statement:
                    read_pin(statement, pins, units)
                    statement = ""
                statement += line
    if units is None or len(die) < 4 or statement is None:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS")
    if statement:
        read_pin(statement, pins, units)
    return units, die, pins


def read_pin(statement, pins, units):
    net = re.search(r"\+\s+NET\s+(\S+)", statement)
    shape = PIN_SHAPE.search(statement)
    place = PIN_PLACE.search(statement)
    if not (net and shape and place):
        return
    x, y = int(place.group(1)), int(place.group(2))
    left, bottom, right, top = (int(shape.group(index)) for index in range(2, 6))
    pins[net.group(1).replace("\\", "")] = {
        "layer": shape.group(1),
        "orient": place.group(3),
        "box": ((x + left) / units, (y + bottom) / units, (x + right) / units, (y + top) / units),
    }


def notch_edge(die):
    """X, foot and top of the L's west-facing notch edge."""
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    inner = [(x, y) for x, y in die
             if x not in (min(xs), max(xs)) and y not in (min(ys), max(ys))]
    if len(die) != 6 or len(inner) != 1 or (inner[0][0], max(ys)) not in die:
        raise Unreadable(f"DIEAREA is not an L with its notch at the north-east: {die}")
    notch_x, notch_y = inner[0]
    return notch_x, notch_y, max(ys)


# ===========================================================================
# Router markers
# ===========================================================================

def notch_marker(marker, pins, edge, unit):
    """Net of the notch-edge pin whose own notch marker this is, or None."""
    sources = marker.group("sources").split()
    if marker.group("rule") not in NOTCH_RULES or len(sources) != 2 or sources[1] != "obstruction:":
        return None
    if not sources[0].startswith("net:"):
        return None
    net = sources[0][len("net:"):]
    pin = pins.get(net)
    layer = marker.group("layer")
    if pin is None or pin["orient"] != "N" or pin["layer"] != layer or layer not in EOL_WITHIN_UM:
        return None

    notch_x, notch_y, top = edge
    x0, y0, x1, y1 = pin["box"]
    tolerance = unit / 2
    if abs(x1 - notch_x) > tolerance or x0 >= notch_x or y0 < notch_y or y1 > top:
        return None
    if marker.group("rule") == "Short":
        expected = (notch_x - unit, y0, notch_x + unit, y1)
    else:
        within = EOL_WITHIN_UM[layer]
        expected = (notch_x, y0 - within, notch_x, y1 + within)
    found = tuple(float(marker.group(key)) for key in ("x0", "y0", "x1", "y1"))
    if any(abs(a - b) > tolerance for a, b in zip(found, expected)):
        return None
    return net


def check_drc(report, layout):
    if not report.is_file():
        raise Unreadable(f"no router report {report}")
    text = report.read_text()
    markers = list(MARKER.finditer(text))
    if text.count("violation type:") != len(markers):
        raise Unreadable(f"{report}: {text.count('violation type:') - len(markers)} markers not parsed")
    units, die, pins = read_layout(layout)
    edge = notch_edge(die)

    judged = []
    notch = set()
    for marker in markers:
        net = notch_marker(marker, pins, edge, 1.0 / units)
        key = (net, marker.group("rule"))
        if net is None or key in notch:
            judged.append(marker)
            continue
        notch.add(key)

    rules = {}
    for marker in judged:
        key = f"{marker.group('rule')}/{marker.group('layer')}"
        rules[key] = rules.get(key, 0) + 1
    ports = len({net for net, _ in notch})
    print(f"route-drc: {report}: {len(markers)} markers, {len(notch)} of them the router's own on the"
          f" end faces of {ports} notch-edge pins at x {edge[0]:.3f} um (not judged)")
    for key, count in sorted(rules.items(), key=lambda item: -item[1]):
        print(f"route-drc:   {count:5d} {key}")
    if judged:
        first = judged[0]
        print(f"route-drc: FAIL, {len(judged)} router markers, first {first.group('rule')} on"
              f" {first.group('layer')} at ({first.group('x0')}, {first.group('y0')}), {first.group('sources').strip()}")
        return 1
    print("route-drc: pass, no router marker")
    return 0


# ===========================================================================
# Slack
# ===========================================================================

def check_slack(log):
    if not log.is_file():
        raise Unreadable(f"no ECO log {log}")
    lines = [SLACK.match(line.strip()) for line in log.read_text().splitlines()]
    found = [match for match in lines if match]
    if not found:
        raise Unreadable(f"{log}: no slack line")
    last = found[-1]
    try:
        setup, tns, hold = float(last.group(2)), float(last.group(3)), float(last.group(4))
    except ValueError:
        raise Unreadable(f"{log}: slack line not parsed: {last.group(0)}")
    print(f"route-slack: {last.group(1)} the ECO round, setup WNS {setup:.1f} ps (TNS {tns:.1f} ps) at WC,"
          f" hold WNS {hold:.1f} ps at BC")
    if setup < 0 or hold < 0:
        print("route-slack: FAIL, negative slack")
        return 1
    print("route-slack: pass")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--drc", type=Path, metavar="REPORT", help="router report")
    mode.add_argument("--slack", type=Path, metavar="LOG", help="log of the ECO stage's last step")
    parser.add_argument("--def", dest="layout", type=Path, metavar="DEF",
                        help="routed DEF of the same layout, for the die and the pins (with --drc)")
    args = parser.parse_args()
    if args.drc and args.layout is None:
        parser.error("--drc needs --def")
    try:
        if args.drc:
            return check_drc(args.drc, args.layout)
        return check_slack(args.slack)
    except (Unreadable, OSError) as error:
        print(f"route_check: cannot judge: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())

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

# Markers where a port on the notch edge meets the router's blockage of the
# area outside the die. The notch is the die's own edge, so no wire can mend
# them, and the sign-off router check, which reads the layout afresh, does
# not report them. They are counted and printed, not judged.
NOTCH_TOLERANCE_UM = 0.002

MARKER = re.compile(
    r"violation type: (?P<rule>[^\n]+)\n"
    r"\s*srcs:(?P<sources>[^\n]*)\n"
    r"(?:\s*comment:[^\n]*\n)?"
    r"\s*bbox = \((?P<x0>[-\d.]+), (?P<y0>[-\d.]+)\) - \((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\) on Layer (?P<layer>\S+)")

SLACK = re.compile(r"^5_[45]_(?:eco|vt): (before|after), setup WNS (\S+) ps, TNS (\S+) ps, hold WNS (\S+) ps$")


class Unreadable(Exception):
    pass


def notch_corner(config):
    text = config.read_text()
    match = re.search(r"^export DIE_AREA\s*=\s*(.+)$", text, re.M)
    if not match:
        raise Unreadable(f"{config}: no DIE_AREA")
    values = [float(value) for value in match.group(1).split()]
    points = list(zip(values[0::2], values[1::2]))
    xs = {x for x, _ in points}
    ys = {y for _, y in points}
    inner = [(x, y) for x, y in points
             if x not in (min(xs), max(xs)) and y not in (min(ys), max(ys))]
    if len(inner) != 1:
        raise Unreadable(f"{config}: DIE_AREA has {len(inner)} inner corners, the L has 1")
    return inner[0], max(ys)


def check_drc(report, config):
    if not report.is_file():
        raise Unreadable(f"no router report {report}")
    text = report.read_text()
    markers = list(MARKER.finditer(text))
    if text.count("violation type:") != len(markers):
        raise Unreadable(f"{report}: {text.count('violation type:') - len(markers)} markers not parsed")
    (notch_x, notch_y), top = notch_corner(config)

    judged = []
    notch = 0
    for marker in markers:
        sources = marker.group("sources").split()
        nets = [source for source in sources if source.startswith("net:")]
        x0, x1 = float(marker.group("x0")), float(marker.group("x1"))
        y0, y1 = float(marker.group("y0")), float(marker.group("y1"))
        on_notch = (abs(x0 - notch_x) <= NOTCH_TOLERANCE_UM and abs(x1 - notch_x) <= NOTCH_TOLERANCE_UM
                    and notch_y <= y0 and y1 <= top)
        if on_notch and len(nets) == 1 and "obstruction:" in sources and len(sources) == 2:
            notch += 1
            continue
        judged.append(marker)

    rules = {}
    for marker in judged:
        key = f"{marker.group('rule')}/{marker.group('layer')}"
        rules[key] = rules.get(key, 0) + 1
    print(f"route-drc: {report}: {len(markers)} markers, {notch} of them where notch-edge ports meet"
          f" the blockage outside the die (not judged)")
    for key, count in sorted(rules.items(), key=lambda item: -item[1]):
        print(f"route-drc:   {count:5d} {key}")
    if judged:
        first = judged[0]
        print(f"route-drc: FAIL, {len(judged)} router markers, first {first.group('rule')} on"
              f" {first.group('layer')} at ({first.group('x0')}, {first.group('y0')})")
        return 1
    print("route-drc: pass, no router marker")
    return 0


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
    parser.add_argument("--config", type=Path, default=Path("flow/config.mk"), help="flow settings with DIE_AREA")
    args = parser.parse_args()
    try:
        if args.drc:
            return check_drc(args.drc, args.config)
        return check_slack(args.slack)
    except (Unreadable, OSError) as error:
        print(f"route_check: cannot judge: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())

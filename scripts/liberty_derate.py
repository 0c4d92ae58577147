#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# liberty_derate.py : OCV derates on a timing model's output arcs
# ---------------------------------------------------------------------------

import argparse
import re
import sys

# The timing model's setup and hold arcs carry the constraints' OCV
# derates, but its arcs into the outputs, from a clock or through from an
# input (scan_en to scan_out in shift), come out at nominal delay. Every
# cell and net on those paths takes the same derate, so the whole arc
# scales by it: the late arc by the late factor and the early arc, which
# the model marks with an sdf_cond, by the early factor.

DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$")
DELAY_ARCS = ("rising_edge", "falling_edge", "combinational")


class LibertyError(Exception):
    pass


def read_derates(path):
    found = {}
    for line in open(path):
        match = DERATE.match(line)
        if match:
            side, factor, kind = match.groups()
            found[(side, kind)] = float(factor)
    for side in ("early", "late"):
        if (side, "cell") not in found or (side, "net") not in found:
            raise LibertyError(f"{path} has no global {side} derate on cells and nets")
        if found[(side, "cell")] != found[(side, "net")]:
            raise LibertyError(f"{path}: {side} derates differ on cells and nets, so an arc can't be scaled whole")
    return found[("early", "cell")], found[("late", "cell")]


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise LibertyError(f"group at line {start + 1} is never closed")


# Six significant digits keep a 2 ns arc to 0.01 ps, as the model has it.
def scale_values(text, factor):
    def scale(match):
        numbers = [f"{float(number) * factor:.6g}" for number in match.group(1).split(",")]
        return '"' + ",".join(numbers) + '"'
    return re.sub(r'"([-0-9.eE,\s]+)"', scale, text)


def derate_timing(lines, factor):
    out = []
    inside_delay = False
    for line in lines:
        if re.match(r"^\s*cell_(rise|fall)\s*\(", line):
            inside_delay = True
        elif inside_delay and re.match(r"^\s*}", line):
            inside_delay = False
        elif inside_delay and ("values" in line or line.lstrip().startswith('"')):
            line = scale_values(line, factor)
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description="Scale a timing model's output arcs by the OCV derates.")
    parser.add_argument("--sdc", required=True, help="constraints whose global derates the model was written with")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    try:
        early, late = read_derates(arguments.sdc)
        lines = open(arguments.source).read().split("\n")
        out = []
        direction = None
        counts = {"early": 0, "late": 0}
        index = 0
        while index < len(lines):
            line = lines[index]
            if re.match(r'^\s*pin\s*\(', line):
                direction = None
            match = re.match(r"^\s*direction\s*:\s*(\w+)\s*;", line)
            if match:
                direction = match.group(1)
            if direction == "output" and re.match(r"^\s*timing\s*\(\s*\)\s*{", line):
                end = group_end(lines, index)
                group = lines[index:end + 1]
                text = "\n".join(group)
                kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", text)
                if kind and kind.group(1) in DELAY_ARCS:
                    side = "early" if re.search(r"^\s*sdf_cond\s*:", text, re.M) else "late"
                    group = derate_timing(group, early if side == "early" else late)
                    counts[side] += 1
                out += group
                index = end + 1
                continue
            out.append(line)
            index += 1
        if counts["early"] == 0 or counts["late"] == 0:
            raise LibertyError(f"{arguments.source}: found {counts['early']} early and {counts['late']} late"
                               " output arcs, both expected")
        with open(arguments.target, "w") as target:
            target.write("\n".join(out))
    except (LibertyError, OSError) as error:
        print(f"liberty_derate: ERROR {error}")
        return 2
    print(f"liberty_derate: {arguments.target}: {counts['late']} late arcs x {late:g},"
          f" {counts['early']} early arcs x {early:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

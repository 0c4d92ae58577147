#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# integration_judge.py : verdict of the integration check
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

CORNERS      = ("ss", "ff")
TOLERANCE_PS = 2.0

# The resets are bounded by one period without clock latency in the
# slice's constraints, which a model's setup arc can't express, so their
# arcs are not compared.
RESETS = ("rst_core_n", "rst_fabric_n")


class JudgeError(Exception):
    pass


def read_ports(folder, name):
    path = os.path.join(folder, name)
    ports = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 6 or words[1] not in ("input", "output"):
            raise JudgeError(f"{path} line {number} unparsed: {line.strip()}")
        ports.append((words[0], words[1]))
    if not ports:
        raise JudgeError(f"{path} lists no port")
    return ports


def figure(word, path, number):
    if word == "-":
        return None
    try:
        return float(word)
    except ValueError:
        raise JudgeError(f"{path} line {number}: {word} is no number")


def read_table(path, ports):
    table = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 4:
            raise JudgeError(f"{path} line {number} unparsed: {line.strip()}")
        table[words[0]] = (figure(words[2], path, number), figure(words[3], path, number))
    missing = [port for port, _ in ports if port not in table]
    if missing:
        raise JudgeError(f"{path} lacks {len(missing)} ports, first {missing[0]}")
    return table


def read_route(folder):
    path = os.path.join(folder, "route.log")
    text = open(path).read()
    found = {}
    for key, pattern in (("violations", r"^integration_route: router violations (\d+)"),
                         ("unrouted", r"^integration_route: slice nets without wire (\d+)"),
                         ("faults", r"^integration_route: wiring faults (\d+)")):
        match = re.search(pattern, text, re.M)
        if not match:
            raise JudgeError(f"{path} has no line of {key}")
        found[key] = int(match.group(1))
    return found


# ===========================================================================
# Timing of one mode
# ===========================================================================

# Each mode is judged alike at each corner: slack at the slice's ports in
# the small top, and the model's port figures against the block's. In
# shift every scan port must be timed, so a port without a path fails.
MODES = {"func":  {"ports": "ports.txt",       "prefix": "",       "label": ""},
         "shift": {"ports": "ports_shift.txt", "prefix": "shift_", "label": " shift"}}


def judge_mode(folder, mode, lines, failures):
    settings = MODES[mode]
    ports = read_ports(folder, settings["ports"])
    for corner in CORNERS:
        name = f"{corner}{settings['label']}"
        top = read_table(os.path.join(folder, f"top_{settings['prefix']}{corner}.txt"), ports)
        block = read_table(os.path.join(folder, f"arcs_block_{settings['prefix']}{corner}.txt"), ports)
        model = read_table(os.path.join(folder, f"arcs_model_{settings['prefix']}{corner}.txt"), ports)

        # Slack at the slice's ports in the small top
        worst = {"setup": (None, "-"), "hold": (None, "-")}
        unchecked = []
        for port, direction in ports:
            for index, check in enumerate(("setup", "hold")):
                slack = top[port][index]
                if slack is None:
                    if mode == "shift":
                        failures.append(f"{name}: {port} has no {check} path in the top")
                    continue
                if worst[check][0] is None or slack < worst[check][0]:
                    worst[check] = (slack, port)
                if slack < 0:
                    failures.append(f"{name}: {check} slack {slack:.2f} ps at {port}")
            if top[port] == (None, None) and model[port] != (None, None):
                unchecked.append(port)
        for port in unchecked:
            failures.append(f"{name}: {port} has arcs in the model but no path in the top")
        open_ports = sum(1 for port, _ in ports if top[port] == (None, None))
        if worst["setup"][0] is None or worst["hold"][0] is None:
            raise JudgeError(f"{name}: no slack at any port of the top")
        lines.append(f"{name} top: worst setup {worst['setup'][0]:.2f} ps at {worst['setup'][1]},"
                     f" worst hold {worst['hold'][0]:.2f} ps at {worst['hold'][1]},"
                     f" {open_ports} ports with no arc")

        # Model against the block, port by port
        largest = (0.0, "")
        compared = 0
        for port, direction in ports:
            if port in RESETS:
                continue
            names = ("setup", "hold") if direction == "input" else ("clock-to-output max", "clock-to-output min")
            for index, figure_name in enumerate(names):
                expected, found = block[port][index], model[port][index]
                if (expected is None) != (found is None):
                    failures.append(f"{name}: {figure_name} of {port} is {expected} in the block and {found} in the model")
                    continue
                if expected is None:
                    if mode == "shift":
                        failures.append(f"{name}: {figure_name} of {port} is in neither the block nor the model")
                    continue
                compared += 1
                gap = abs(found - expected)
                if gap > largest[0]:
                    largest = (gap, f"{figure_name} of {port}")
                if gap > TOLERANCE_PS:
                    failures.append(f"{name}: {figure_name} of {port} is {found:.2f} ps in the model and"
                                    f" {expected:.2f} ps in the block")
        lines.append(f"{name} model: {compared} figures compared, largest gap {largest[0]:.2f} ps"
                     f" ({largest[1]}), tolerance {TOLERANCE_PS:g} ps")


def main():
    parser = argparse.ArgumentParser(description="Judges the small top's routing and timing and the model's arcs.")
    parser.add_argument("folder", help="integration folder (build/integration)")
    arguments = parser.parse_args()

    failures = []
    lines = []
    try:
        route = read_route(arguments.folder)
        lines.append(f"routing: {route['violations']} router violations, {route['unrouted']} slice nets without wire,"
                     f" {route['faults']} wiring faults")
        for key, text in (("violations", "router violations"), ("unrouted", "slice nets without wire"),
                          ("faults", "wiring faults")):
            if route[key]:
                failures.append(f"routing: {route[key]} {text}")
        for mode in MODES:
            judge_mode(arguments.folder, mode, lines, failures)
    except (JudgeError, OSError) as error:
        print(f"integration: ERROR {error}")
        return 2

    for line in lines:
        print(f"integration: {line}")
    for failure in failures[:30]:
        print(f"integration: FAIL {failure}")
    if len(failures) > 30:
        print(f"integration: and {len(failures) - 30} more")
    verdict = "FAIL" if failures else "PASS"
    with open(os.path.join(arguments.folder, "summary.txt"), "w") as out:
        out.write("\n".join(lines + [f"FAIL {failure}" for failure in failures] + [verdict]) + "\n")
    print(f"integration: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

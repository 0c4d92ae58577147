#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# integration_top.py : small top around the slice's views
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
import tomllib

TOP      = "cls_top"
FLOP     = "DFFHQNx1_ASAP7_75t_R"
DRIVER   = "BUFx4_ASAP7_75t_R"
FLOP_WIDTH = 1.08
COLUMN_PITCH = 2.7
COLUMNS    = 12

# Stand-in of each interface, by port pattern, with the clock it runs on
OWNERS = [
    ("key_*",        "parser",       "clk_core"),
    ("res_*",        "queue",        "clk_core"),
    ("ahb_*",        "fabric",       "clk_fabric"),
    ("upd_irq",      "fabric",       "clk_fabric"),
    ("rst_core_n",   "core_reset",   "clk_core"),
    ("rst_fabric_n", "fabric_reset", "clk_fabric"),
]
CLOCKS = ("clk_core", "clk_fabric")

# Scan ports run on the clock of their chain, which the shift model's arcs
# name. scan_en reaches flops of both domains and the scan outputs; its
# stand-in runs on clk_core, since both clocks are one in shift.
SCAN = ("scan_en", "scan_in*", "scan_out*")

# The resets are asynchronous and have no budget in the specification.
# Their stand-ins launch at the clock edge, as the slice's constraints have it.
RESETS = ("rst_core_n", "rst_fabric_n")


class TopError(Exception):
    pass


# ===========================================================================
# Inputs
# ===========================================================================

def read_lef(path, design):
    text = open(path).read()
    macro = re.search(rf"^MACRO {design}\s*$(.*?)^END {design}\s*$", text, re.M | re.S)
    if not macro:
        raise TopError(f"{path} has no macro {design}")
    body = macro.group(1)
    width, height = (float(value) for value in re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", body).groups())
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        if re.search(r"USE (POWER|GROUND) ;", pin):
            continue
        direction = re.search(r"DIRECTION (\w+) ;", pin).group(1).lower()
        rect = re.search(r"RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", pin)
        if not rect:
            raise TopError(f"{path}: pin {name} has no shape")
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        pins[name] = {"direction": direction, "x": (x1 + x2) / 2, "y": (y1 + y2) / 2}
    obs = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.M | re.S)
    rects = []
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M1":
                rects.append(tuple(float(value) for value in words[1:5]))
    # The notch is the north-east corner that no obstruction reaches.
    notch_x = max((x2 for x1, y1, x2, y2 in rects if y2 >= height), default=width)
    notch_y = max((y2 for x1, y1, x2, y2 in rects if x2 >= width), default=height)
    if notch_x >= width or notch_y >= height:
        raise TopError(f"{path}: the obstructions leave no notch at the north-east corner")
    return {"width": width, "height": height, "notch": (notch_x, notch_y), "pins": pins}


def read_budgets(path, overrides, mode):
    limits = tomllib.load(open(path, "rb"))
    entries = [entry for entry in limits.get("timing", {}).get("port", [])
               if mode in entry.get("modes", ["func"])]
    for override in overrides:
        match = re.fullmatch(r"([^:]+):(input|output)=([-0-9.]+),([-0-9.]+)", override)
        if not match:
            raise TopError(f"--budget {override} is not PATTERN:input|output=MIN,MAX (ns)")
        pattern, kind, low, high = match.groups()
        entries.insert(0, {"name": [pattern], f"{kind}_ns": [float(low), float(high)]})
    return entries


def budget(entries, port, kind):
    for entry in entries:
        if f"{kind}_ns" in entry and any(fnmatch.fnmatchcase(port, name) for name in entry["name"]):
            return [round(value * 1000.0, 3) for value in entry[f"{kind}_ns"]]
    return None


# Clocks that each pin's arcs relate to in the shift model
def read_shift_clocks(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r'pin\s*\(\s*"([^"]+)"\s*\)\s*{', text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        if depth:
            raise TopError(f"{path}: pin {match.group(1)} is never closed")
        related = re.findall(r'related_pin\s*:\s*"([^"]+)"', text[match.end():index])
        found[match.group(1)] = {pin for pin in related if pin in CLOCKS}
    if not found:
        raise TopError(f"{path} has no pins")
    return found


def scan_clock(port, clocks):
    found = clocks.get(port, set())
    if not found:
        raise TopError(f"scan port {port} has no clock arc in the shift model")
    if port == "scan_en":
        return CLOCKS[0]
    if len(found) > 1:
        raise TopError(f"scan port {port} has arcs on {', '.join(sorted(found))}, one chain takes one clock")
    return found.pop()


def owner(port):
    for pattern, name, clock in OWNERS:
        if fnmatch.fnmatchcase(port, pattern):
            return name, clock
    return None, None


def matches(port, patterns):
    return any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)


# ===========================================================================
# Netlists
# ===========================================================================

def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def buses(pins):
    found = {}
    for name, pin in pins.items():
        base, bit = split_bit(name)
        entry = found.setdefault(base, {"direction": pin["direction"], "width": 0, "bus": bit is not None})
        if bit is not None:
            entry["width"] = max(entry["width"], bit + 1)
    return found


def declaration(kind, base, entry):
    size = f"[{entry['width'] - 1}:0] " if entry["bus"] else ""
    return f"  {kind} {size}{base};"


def instance_name(prefix, port):
    return "u_" + prefix + "_" + re.sub(r"[\[\]]", "_", port).rstrip("_")


def write_wrapper(path, design, pins):
    groups = buses(pins)
    lines = [f"// {os.path.basename(path)} : the slice's model alone, for port figures (generated by"
             " scripts/integration_top.py)", "",
             f"module {design}_wrapper ({', '.join(sorted(groups))});"]
    for base, entry in sorted(groups.items()):
        lines.append(declaration("input" if entry["direction"] == "input" else "output", base, entry))
    lines.append(f"  {design} u_slice (")
    lines.append(",\n".join(f"    .{base}({base})" for base in sorted(groups)))
    lines += ["  );", "endmodule", ""]
    open(path, "w").write("\n".join(lines))


# The slice's clock pins and each interface's stand-ins have clock ports of
# their own, so that no clock net of the small top has to run round the
# slice. Timing takes each group of ports as one clock.
CLOCK_PORTS = {("parser", "clk_core"): "clk_core_parser", ("queue", "clk_core"): "clk_core_queue",
               ("core_reset", "clk_core"): "clk_core_queue", ("fabric", "clk_fabric"): "clk_fabric_ahb",
               ("fabric_reset", "clk_fabric"): "clk_fabric_ahb", ("scan", "clk_core"): "clk_core_scan",
               ("scan", "clk_fabric"): "clk_fabric_ahb"}


def clock_port(stand_in):
    return CLOCK_PORTS[(stand_in["owner"], stand_in["clock"])]


def write_top(path, design, pins, stand_ins):
    groups = buses(pins)
    ports = list(CLOCKS) + sorted({clock_port(stand_in) for stand_in in stand_ins})
    lines = [f"// {os.path.basename(path)} : the slice beside stand-in registers (generated by"
             " scripts/integration_top.py)", "",
             f"module {TOP} ({', '.join(ports)});"]
    lines += [f"  input {port};" for port in ports]
    for base, entry in sorted(groups.items()):
        if base not in CLOCKS:
            lines.append(declaration("wire", base, entry))
    lines.append("")
    for stand_in in stand_ins:
        if stand_in["launch"]:
            launched = stand_in["instance"] + "_q"
            lines.append(f"  wire {launched};")
            lines.append(f"  {FLOP} {stand_in['instance']} (.CLK({clock_port(stand_in)}), .D(), .QN({launched}));")
            lines.append(f"  {DRIVER} {stand_in['instance']}_driver (.A({launched}), .Y({stand_in['port']}));")
        else:
            lines.append(f"  {FLOP} {stand_in['instance']} (.CLK({clock_port(stand_in)}), .D({stand_in['port']}), .QN());")
    lines.append("")
    connections = [f"    .{base}({base})" for base in sorted(groups)]
    lines.append(f"  {design} u_slice (")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    open(path, "w").write("\n".join(lines))


# ===========================================================================
# Budgets as delays of the stand-ins
# ===========================================================================

# A launching stand-in's clock-to-output is the outside delay (min at the
# early edge, max at the late one), and its driver, the specification's
# port driver, adds none but gives the pin its slew. A capturing stand-in's
# setup and hold are the outside delay of the output. Every stand-in so
# meets the slice's pin exactly at its budget.
def write_sdf(path, stand_ins):
    lines = ["(DELAYFILE", ' (SDFVERSION "3.0")', f' (DESIGN "{TOP}")', " (TIMESCALE 1ps)"]
    for stand_in in stand_ins:
        low, high = stand_in["budget"]
        lines.append(f' (CELL (CELLTYPE "{FLOP}") (INSTANCE {stand_in["instance"]})')
        if stand_in["launch"]:
            lines.append(f"  (DELAY (ABSOLUTE (IOPATH (posedge CLK) QN ({low:g}::{high:g}) ({low:g}::{high:g}))))")
        else:
            hold = -low if low else 0.0
            lines.append(f"  (TIMINGCHECK (SETUP D (posedge CLK) ({high:g})) (HOLD D (posedge CLK) ({hold:g})))")
        lines.append(" )")
        if stand_in["launch"]:
            lines.append(f' (CELL (CELLTYPE "{DRIVER}") (INSTANCE {stand_in["instance"]}_driver)')
            lines.append("  (DELAY (ABSOLUTE (IOPATH A Y (0::0) (0::0))))")
            lines.append(" )")
    lines.append(")")
    open(path, "w").write("\n".join(lines) + "\n")


# The parser's stand-ins and their drivers stand in the notch, in twelve
# columns beside the key pins, at the heights of their pins.
def write_places(path, lef, stand_ins):
    notch_x, notch_y = lef["notch"]
    lines = []
    index = 0
    for stand_in in stand_ins:
        if stand_in["owner"] != "parser":
            continue
        pin = lef["pins"][stand_in["port"]]
        x = notch_x + 2.0 + (index % COLUMNS) * COLUMN_PITCH
        lines.append(f"{stand_in['instance']} {x:.3f} {pin['y']:.3f}")
        if stand_in["launch"]:
            lines.append(f"{stand_in['instance']}_driver {x + FLOP_WIDTH:.3f} {pin['y']:.3f}")
        index += 1
    open(path, "w").write("\n".join(lines) + "\n")
    return index


def main():
    parser = argparse.ArgumentParser(description="Writes the small top of the integration check from the views.")
    parser.add_argument("--design", required=True, help="top module of the level (DESIGN)")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--limits", required=True, help="the specification's limits, which hold the port budgets")
    parser.add_argument("--shift-model", required=True, help="the slice's shift model, whose arcs name each chain's clock")
    parser.add_argument("--budget", action="append", default=[],
                        help="PATTERN:input|output=MIN,MAX in ns, ahead of the limits (to test the check)")
    parser.add_argument("--shift-budget", action="append", default=[],
                        help="the same for the shift mode")
    parser.add_argument("--out", required=True, help="output folder")
    arguments = parser.parse_args()

    try:
        lef = read_lef(arguments.lef, arguments.design)
        entries = {"func": read_budgets(arguments.limits, arguments.budget, "func"),
                   "shift": read_budgets(arguments.limits, arguments.shift_budget, "shift")}
        shift_clocks = read_shift_clocks(arguments.shift_model)
        stand_ins = []
        for port in sorted(lef["pins"], key=lambda name: (split_bit(name)[0], split_bit(name)[1] or 0)):
            if port in CLOCKS:
                continue
            if matches(port, SCAN):
                mode, name, clock = "shift", "scan", scan_clock(port, shift_clocks)
            else:
                mode, (name, clock) = "func", owner(port)
            if name is None:
                raise TopError(f"port {port} belongs to no interface")
            direction = lef["pins"][port]["direction"]
            kind = "input" if direction == "input" else "output"
            span = [0.0, 0.0] if port in RESETS else budget(entries[mode], port, kind)
            if span is None:
                raise TopError(f"no {kind} budget for {port} in {mode} in {arguments.limits}")
            stand_ins.append({"port": port, "owner": name, "clock": clock, "launch": kind == "input",
                              "budget": span, "instance": instance_name(name, port), "mode": mode})
        os.makedirs(arguments.out, exist_ok=True)
        write_wrapper(os.path.join(arguments.out, "wrapper.v"), arguments.design, lef["pins"])
        write_top(os.path.join(arguments.out, "top.v"), arguments.design, lef["pins"], stand_ins)
        write_sdf(os.path.join(arguments.out, "stand_ins.sdf"), stand_ins)
        placed = write_places(os.path.join(arguments.out, "notch_places.txt"), lef, stand_ins)
        for mode, name in (("func", "ports.txt"), ("shift", "ports_shift.txt")):
            with open(os.path.join(arguments.out, name), "w") as out:
                for stand_in in stand_ins:
                    if stand_in["mode"] != mode:
                        continue
                    low, high = stand_in["budget"]
                    out.write(f"{stand_in['port']} {'input' if stand_in['launch'] else 'output'} {stand_in['clock']}"
                              f" {stand_in['owner']} {low:g} {high:g}\n")
    except (TopError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"integration_top: ERROR {error}")
        return 2
    counts = {}
    for stand_in in stand_ins:
        counts[stand_in["owner"]] = counts.get(stand_in["owner"], 0) + 1
    print(f"integration_top: {len(stand_ins)} stand-in registers ("
          + ", ".join(f"{name} {count}" for name, count in counts.items()) + f"), {placed} in the notch")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_breakdown.py : power by unit, kind and threshold voltage
# ---------------------------------------------------------------------------
"""Break down the power check's result of one sign-off run.

Reads the run folder of the sign-off command (report.json, power/instances.tsv,
activity/activity.tcl, layout/final.v, parasitics/SS.spef) and prints
reStructuredText tables. Exits 1 when a file or figure is missing.
"""

import argparse
import collections
import csv
import gzip
import json
import re
import sys
from pathlib import Path

CLOCK_PERIOD_NS = 0.709
IDLE_TOGGLES = 0.02
LIBERTY_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"


def fail(message):
    print(f"power_breakdown.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in path.open():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_netlist(path):
    """Instances with their master and pin-to-net map, from a flat netlist."""
    text = path.read_text()
    body = text[text.index(";", text.index("module ")) + 1:]
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, ports = match.groups()
        if master in ("wire", "input", "output", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", ports):
            nets = pin.group(2).strip().strip("{}").split(",")
            for index, net in enumerate(nets):
                key = pin.group(1) if len(nets) == 1 else f"{pin.group(1)}[{len(nets) - 1 - index}]"
                pins[key] = net.strip().replace("\\", "")
        instances[name.replace("\\", "")] = (master, pins)
    if len(instances) < 1000:
        fail(f"only {len(instances)} instances read from {path}")
    return instances


def read_pin_caps():
    """Input pin capacitance (fF) of every standard cell at SS."""
    caps = {}
    files = sorted(Path(LIBERTY_DIR).glob("asap7sc7p5t_*_SS_nldm_*.lib*"))
    if not files:
        fail(f"no SS Liberty in {LIBERTY_DIR}")
    for file in files:
        opener = gzip.open if file.suffix == ".gz" else open
        cell = pin = None
        with opener(file, "rt") as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"capacitance\s*:\s*([\d.eE+-]+)", line)
                if match and cell and pin and (cell, pin) not in caps:
                    caps[(cell, pin)] = float(match.group(1))
    return caps


def read_net_caps(path):
    """Total capacitance (pF in the SPEF's unit) of each net."""
    caps = {}
    unit = 1.0
    with path.open() as handle:
        names = {}
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"FF": 1e-3, "PF": 1.0}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                for line in handle:
                    if not line.startswith("*"):
                        break
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
            if line.startswith("*D_NET"):
                fields = line.split()
                caps[names.get(fields[1], fields[1].replace("\\", ""))] = float(fields[2]) * unit
    if not caps:
        fail(f"no nets in {path}")
    return caps


def threshold(master):
    match = re.search(r"_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "macro"


def is_flop(master):
    return master.startswith(("SDF", "DFF", "ASYNC_DFF"))


def unit_of(name):
    """Unit of a register or macro from its hierarchical name."""
    pipe = re.match(r"gen_pipe\[(\d)\]\.u_pipe\.(.*)", name)
    if pipe:
        index, rest = pipe.groups()
        if rest.startswith("key_q"):
            part = "key stages"
        elif rest.startswith(("gen_level", "u_root")):
            part = "node stages"
        elif rest.startswith("u_bucket"):
            part = "bucket read"
        elif rest.startswith("u_match"):
            part = "match lanes"
        elif rest.startswith("u_action"):
            part = "action"
        elif rest.startswith(("tag_q", "valid_q", "lane_q", "u_clock_gate")):
            part = "tag and valid stages"
        else:
            part = "slot fields and read return"
        return f"pipeline {index} {part}"
    for prefix, unit in (("u_merge", "merge"), ("u_update", "update engine"), ("u_ahb", "AHB slave"),
                         ("u_dealer", "dealer"), ("u_rst", "reset synchronizers"), ("spare_", "spares")):
        if name.startswith(prefix):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="sign-off run folder (build/signoff/NAME or --out)")
    parser.add_argument("--name", default="", help="run name printed with the tables")
    args = parser.parse_args()

    report_path = args.run / "report.json"
    if not report_path.exists():
        fail(f"missing {report_path}")
    figures = json.loads(report_path.read_text()).get("figures", {})
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    for key in keys:
        if key not in figures:
            fail(f"{report_path} has no {key}")
    for path in ("power/instances.tsv", "activity/activity.tcl", "layout/final.v", "parasitics/SS.spef"):
        if not (args.run / path).exists():
            fail(f"missing {args.run / path}")

    rows = list(csv.DictReader((args.run / "power/instances.tsv").open(), delimiter="\t"))
    power = {row["instance"]: (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                               float(row["leakage_w"]), float(row["total_w"])) for row in rows}
    activity = read_activity(args.run / "activity/activity.tcl")
    netlist = read_netlist(args.run / "layout/final.v")
    pin_caps = read_pin_caps()
    net_caps = read_net_caps(args.run / "parasitics/SS.spef")

    # Nets: driver and loads
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in netlist.items():
        for pin, net in pins.items():
            if net.startswith(("1'b", "1'h")):
                continue
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L") or pin.startswith("rd_out"):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    # Clock network: everything reached from the clock ports through buffers and gates
    clock_cells = set()
    sinks = set()
    frontier = [net for net in ("clk_core", "clk_fabric") if net in loads]
    if len(frontier) != 2:
        fail("clock ports not found in the netlist")
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in loads[net]:
            master = netlist[name][0]
            if is_flop(master) or "fakeram" in master or master.startswith("DLL"):
                sinks.add(name)
                continue
            clock_cells.add(name)
            for out_pin in ("Y", "GCLK"):
                out = netlist[name][1].get(out_pin)
                if out and out not in seen:
                    seen.add(out)
                    frontier.append(out)

    # Unit of every instance: named units first, then the first named unit found forward
    unit = {}
    for name, (master, pins) in netlist.items():
        if name in clock_cells:
            unit[name] = "clock buffers and gates"
        elif name.startswith("hold"):
            unit[name] = "hold buffers"
        elif name.startswith(("input", "output")):
            unit[name] = "port buffers"
        elif master.startswith(("TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO")) or name.startswith("spare"):
            unit[name] = "spares" if name.startswith("spare") else "taps, fill and ties"
        elif is_flop(master) or "fakeram" in master:
            unit[name] = unit_of(name) or "other registers"

    def forward_unit(name, depth=0):
        if name in unit:
            return unit[name]
        if depth > 40:
            return "logic not traced"
        out = next((net for pin, net in netlist[name][1].items() if net in drivers and drivers[net] == name), None)
        found = "logic not traced"
        if out is None:
            found = "logic not traced"
        elif out in ("ret_valid", ) or not loads[out]:
            found = "port buffers"
        else:
            votes = collections.Counter(forward_unit(load, depth + 1) for load, _ in loads[out])
            found = votes.most_common(1)[0][0]
        unit[name] = found
        return found

    sys.setrecursionlimit(20000)
    for name in netlist:
        forward_unit(name)

    # Tables
    title = f" ({args.name})" if args.name else ""
    print(f"Sign-off figures{title}, mW:\n")
    print("=========================  ==========")
    for key in keys:
        print(f"{key:<25}  {figures[key]:10.3f}")
    print(f"{'logic (power - macro)':<25}  {figures['power_mw'] - figures['macro_power_mw']:10.3f}")
    print("=========================  ==========\n")

    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_vt = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    idle = [0, 0.0]
    flops = [0, 0.0]
    for name, (cell, internal, switching, leakage, total) in power.items():
        if "fakeram" in cell:
            key = "SRAMs (Liberty tables)"
        else:
            key = unit.get(name, "fill and decap (layout only)")
        tables = [(by_unit, key)]
        if key != "fill and decap (layout only)":
            tables.append((by_vt, threshold(cell)))
        for table, row_key in tables:
            row = table[row_key]
            row[0] += 1
            row[1] += internal * 1e3
            row[2] += switching * 1e3
            row[3] += leakage * 1e3
            row[4] += total * 1e3
        if is_flop(cell):
            toggles = activity.get(name + ".QN", activity.get(name + ".Q", 0.0)) * CLOCK_PERIOD_NS * 1e-9
            flops[0] += 1
            flops[1] += internal * 1e3
            if toggles < IDLE_TOGGLES:
                idle[0] += 1
                idle[1] += internal * 1e3

    def table(heading, rows):
        print(f"{heading}:\n")
        print("====================================  ======  ========  ========  ========  ========")
        print("Group                                 Cells   Internal  Switching Leakage   Total")
        print("====================================  ======  ========  ========  ========  ========")
        # Every group with cells is listed, those without power too (fill
        # and decap), so that the rows add up to the total
        for key, row in sorted(rows.items(), key=lambda item: (-item[1][4], item[0])):
            if row[0]:
                print(f"{key:<36}  {row[0]:6d}  {row[1]:8.3f}  {row[2]:8.3f}  {row[3]:8.3f}  {row[4]:8.3f}")
        total = [sum(row[i] for row in rows.values()) for i in range(5)]
        print(f"{'total':<36}  {total[0]:6d}  {total[1]:8.3f}  {total[2]:8.3f}  {total[3]:8.3f}  {total[4]:8.3f}")
        print("====================================  ======  ========  ========  ========  ========\n")

    table("Power by unit, mW (instances of the power check's table)", by_unit)
    table("Power by threshold voltage, mW (cells of the netlist)", by_vt)

    # Wire share of switching power: each driver's switching power split by
    # the wire and pin capacitance of the nets that it drives
    caps = collections.defaultdict(lambda: [0.0, 0.0])
    for net, total_cap in net_caps.items():
        driver = drivers.get(net)
        if driver is None or driver not in power or total_cap <= 0:
            continue
        pins = sum(pin_caps.get((netlist[load][0], pin), 0.0) for load, pin in loads[net]) * 1e-3
        caps[driver][0] += max(total_cap - pins, 0.0)
        caps[driver][1] += total_cap
    switching = sum(power[driver][2] for driver in caps) * 1e3
    wire = sum(power[driver][2] * wire_cap / total_cap for driver, (wire_cap, total_cap) in caps.items()) * 1e3
    print(f"Switching power of nets with a driver: {switching:.3f} mW, of which wire "
          f"capacitance {wire:.3f} mW ({100 * wire / switching:.1f}%).\n")
    print(f"Registers: {flops[0]} flops with {flops[1]:.3f} mW internal power. {idle[0]} of them toggle "
          f"less than {IDLE_TOGGLES} times a cycle and take {idle[1]:.3f} mW of it.")


if __name__ == "__main__":
    main()

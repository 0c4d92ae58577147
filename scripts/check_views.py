#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_views.py : completeness of the hand-off views
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

CORNERS = ("ss", "ff")
CLOCKS  = ("clk_core", "clk_fabric")
SUPPLY  = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
SCAN    = re.compile(r"scan_(en|in\[\d+\]|out\[\d+\])$")

# Bits of each lane of the key and result buses
LANE_BITS = {"key_valid": 1, "key_tuple": 104, "key_tag": 16,
             "res_valid": 1, "res_tag": 16, "res_hit": 1, "res_index": 10, "res_action": 32}


class ViewError(Exception):
    pass


def view_files(folder, design):
    names = [f"{design}.gds", f"{design}.v", f"{design}.lef", f"{design}_func.sdc", f"{design}_shift.sdc",
             f"{design}_clocks.txt", f"{design}_shift_clocks.txt"]
    names += [f"{design}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{design}_shift_{corner}.lib" for corner in CORNERS]
    paths = {name: os.path.join(folder, name) for name in names}
    missing = [name for name, path in paths.items() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        raise ViewError(f"missing or empty in {folder}: {', '.join(missing)}")
    return paths


# ===========================================================================
# Ports of each view
# ===========================================================================

def bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def netlist_ports(path, design):
    text = open(path).read()
    module = re.search(rf"^module {design}\s*\(", text, re.M)
    if not module:
        raise ViewError(f"{path} has no module {design}")
    start = module.start()
    end = text.find("endmodule", start)
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                 text[start:end], re.M):
        for name in names.split(","):
            for bit in bits(name.strip(), msb or None, lsb or None):
                ports[bit] = direction
    if not ports:
        raise ViewError(f"{path}: no port declarations in module {design}")
    return ports


def lef_view(path, design):
    text = open(path).read()
    macro = re.search(rf"^MACRO {design}\s*$(.*?)^END {design}\s*$", text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path} has no macro {design}")
    body = macro.group(1)
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", body)
    if not size:
        raise ViewError(f"{path}: macro has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        layers = {}
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                layers.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1) if use else None, "layers": layers}
    obstructions = {}
    obs = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def liberty_ports(path, design):
    text = open(path).read()
    if not re.search(rf'cell\s*\(\s*"?{design}"?\s*\)', text):
        raise ViewError(f"{path} has no cell {design}")
    ports = {}
    for name, body in re.findall(r'pin\s*\(\s*"([^"]+)"\s*\)\s*{\s*direction\s*:\s*(\w+)', text):
        ports[name] = body
    if "max_clock_tree_path" not in text:
        raise ViewError(f"{path} gives no clock tree insertion")
    return ports


# Clocks that the arcs of each pin relate to
def liberty_clocks(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r'pin\s*\(\s*"([^"]+)"\s*\)\s*{', text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        if depth:
            raise ViewError(f"{path}: pin {match.group(1)} is never closed")
        related = re.findall(r'related_pin\s*:\s*"([^"]+)"', text[match.end():index])
        found[match.group(1)] = {pin for pin in related if pin in CLOCKS}
    return found


# Widths of the lane and scan buses at the level's PIPES and SCAN_CHAINS
def check_widths(ports, pipes, scan_chains, problems):
    expected = {name: bits * pipes for name, bits in LANE_BITS.items()}
    expected.update({"scan_in": scan_chains, "scan_out": scan_chains})
    for name, width in expected.items():
        found = [port for port in ports if port.startswith(name + "[")]
        if sorted(found) != sorted(f"{name}[{bit}]" for bit in range(width)):
            problems.append(f"netlist: {name} has {len(found)} bits, {width} expected")


def compare(name, expected, found, problems):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(port for port in set(expected) & set(found) if expected[port] != found[port])
    for label, ports in (("missing", missing), ("not in the netlist", extra), ("of another direction", turned)):
        if ports:
            problems.append(f"{name}: {len(ports)} ports {label}, first {ports[0]}")


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Checks that the hand-off views are complete and agree.")
    parser.add_argument("folder", help="views folder (build/views)")
    parser.add_argument("--design", required=True, help="top module of the level (DESIGN)")
    parser.add_argument("--pipes", type=int, required=True, help="lookup pipelines of the level (PIPES)")
    parser.add_argument("--scan-chains", type=int, required=True, help="scan chains of the level (SCAN_CHAINS)")
    arguments = parser.parse_args()
    design = arguments.design

    problems = []
    try:
        paths = view_files(arguments.folder, design)
        ports = netlist_ports(paths[f"{design}.v"], design)
        check_widths(ports, arguments.pipes, arguments.scan_chains, problems)

        (width, height), pins, obstructions = lef_view(paths[f"{design}.lef"], design)
        signals = {name: pin["direction"] for name, pin in pins.items() if name not in SUPPLY}
        compare("LEF", ports, signals, problems)
        for name, use in SUPPLY.items():
            pin = pins.get(name)
            if pin is None or pin["use"] != use:
                problems.append(f"LEF: no {name} pin of use {use}")
            elif set(pin["layers"]) != {SUPPLY_LAYER}:
                problems.append(f"LEF: {name} pin on {', '.join(sorted(pin['layers']))}, only {SUPPLY_LAYER} expected")

        # The notch, a quarter of the box, is left free on every layer.
        box = width * height
        if not obstructions:
            problems.append("LEF: no obstructions")
        for layer, rects in obstructions.items():
            area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rects)
            if abs(area - 0.75 * box) > 0.01 * box:
                problems.append(f"LEF: obstruction on {layer} covers {100 * area / box:.1f}% of the box, 75% expected")

        for corner in CORNERS:
            compare(f"Liberty {corner}", ports, liberty_ports(paths[f"{design}_{corner}.lib"], design), problems)

            # Every scan port needs an arc against a clock in shift
            shift = paths[f"{design}_shift_{corner}.lib"]
            compare(f"Liberty shift {corner}", ports, liberty_ports(shift, design), problems)
            clocks = liberty_clocks(shift)
            bare = sorted(port for port in ports if SCAN.match(port) and not clocks.get(port))
            if bare:
                problems.append(f"Liberty shift {corner}: {len(bare)} scan ports without a clock arc, first {bare[0]}")
            head = open(paths[f"{design}_{corner}.spef"]).read(4096)
            if f'*DESIGN "{design}"' not in head:
                problems.append(f"SPEF {corner}: no *DESIGN \"{design}\" in its header")

        for name in (f"{design}_clocks.txt", f"{design}_shift_clocks.txt"):
            latencies = {}
            for number, line in enumerate(open(paths[name]), 1):
                words = line.split()
                if len(words) != 3 or words[0] not in CORNERS or words[1] not in CLOCKS:
                    raise ViewError(f"{name} line {number} unparsed: {line.strip()}")
                latencies[(words[0], words[1])] = float(words[2])
            for corner in CORNERS:
                for clock in CLOCKS:
                    if latencies.get((corner, clock), 0) <= 0:
                        problems.append(f"{name}: no latency of {clock} at {corner}")
    except (ViewError, OSError, ValueError) as error:
        print(f"check_views: ERROR {error}")
        return 2

    for problem in problems:
        print(f"check_views: {problem}")
    print(f"check_views: {len(ports)} ports, {len(obstructions)} obstructed layers,"
          f" {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

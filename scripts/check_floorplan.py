#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : floorplan, pin, macro and scan chain rules
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict

from layout_cells import is_spare

# ===========================================================================
# Rules
# ===========================================================================

# The band reaches 5 points above the starting 63% for the scan flops, repair
# and clock buffers and hold cells added after the floorplan, and 3 points
# below it to catch an outline left large after the netlist shrank.
UTILIZATION        = 0.63
UTILIZATION_BELOW  = 0.03
UTILIZATION_ABOVE  = 0.05
ASPECT_RATIO       = 1.5
WINDOW_HALF_UM     = 20.0
PIN_CHANNEL_UM     = 10.0
MAX_CHAIN_LENGTH   = 500
FABRIC_CHAINS      = 2
SCAN_EN_FANOUT     = 100
TOP_SIGNAL_LAYER   = "M7"
MACRO_ORIENTATIONS = ("N", "FN")

# Edge of every port, in order of first match. The notch edge is the
# vertical edge of the L that faces the notch. A port that no rule names
# fails, so a new port needs its own line here.
PIN_SIDES = [
    (r"key_(valid|tuple|tag|ready)(\[\d+\])?", "notch"),
    (r"(clk_core|rst_core_n)", "window"),
    (r"res_\w+?(\[\d+\])?", "south"),
    (r"(ahb_\w+?|upd_irq|clk_fabric|rst_fabric_n|scan_en|scan_in|scan_out)(\[\d+\])?", "west"),
]
VERTICAL_PIN_LAYERS   = ("M4", "M6")
HORIZONTAL_PIN_LAYERS = ("M5", "M7")
WEST_PIN_LAYERS       = ("M6",)

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
REPEATER         = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER         = re.compile(r"^(INV|CKINV)")
SCAN_FLOP        = re.compile(r"^SDFH")
SCAN_OUT_GATE    = re.compile(r"^AND2")
PLAIN_FLOP       = re.compile(r"^(DFF|DHL|DLL|SDFL)")


class CheckError(Exception):
    pass


# ===========================================================================
# Flow configuration
# ===========================================================================

def read_make(path, variables):
    if not os.path.isfile(path):
        raise CheckError(f"config: no file {path}")
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        include = re.match(r"-?include\s+(.+)$", line)
        if include:
            read_make(expand(include.group(1), variables), variables)
            continue
        match = re.match(r"(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(:=|\?=|\+=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = expand(value, variables)
        if operator == "+=":
            variables[name] = (variables.get(name, "") + " " + value).strip()
        elif operator == "?=":
            variables.setdefault(name, value)
        else:
            variables[name] = value


def expand(value, variables):
    def replace(match):
        name = match.group(1)
        if name in variables:
            return variables[name]
        return os.environ.get(name, match.group(0))
    def directory(match):
        return " ".join(os.path.dirname(word) + "/" for word in match.group(1).split())
    for _ in range(8):
        value, count = re.subn(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)", replace, value)
        value, functions = re.subn(r"\$\(dir\s+([^$()]*)\)", directory, value)
        if count + functions == 0:
            break
    return value


def read_config(path):
    variables = {"DESIGN_CONFIG": os.path.abspath(path)}
    for name in ("FLOW_HOME", "LEVEL"):
        if name in os.environ:
            variables[name] = os.environ[name]
    read_make(path, variables)
    return variables


def numbers(text, what):
    try:
        return [float(word) for word in text.split()]
    except ValueError:
        raise CheckError(f"config: {what} is not a list of numbers: {text}")


# ===========================================================================
# LEF
# ===========================================================================

def read_lef(path, masters):
    if not os.path.isfile(path):
        raise CheckError(f"lef: no file {path}")
    master = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO" and len(words) > 1:
            master = {"class": "", "size": None, "pins": {}}
            masters[words[1]] = master
            pin = None
        elif master is None:
            continue
        elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
            pin = None
        elif key == "END" and len(words) > 1 and words[1] in masters and masters[words[1]] is master:
            master = None
        elif key == "CLASS" and pin is None:
            master["class"] = " ".join(words[1:]).rstrip(" ;")
        elif key == "SIZE":
            master["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN" and len(words) > 1:
            pin = {"name": words[1], "direction": "", "use": "SIGNAL", "box": None}
            master["pins"][words[1]] = pin
        elif pin is not None and key == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and key == "USE":
            pin["use"] = words[1]
        elif pin is not None and key == "RECT":
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            box = pin["box"]
            pin["box"] = (x0, y0, x1, y1) if box is None else \
                (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))


# ===========================================================================
# DEF
# ===========================================================================

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"def: no file {path}")
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {},
              "routing_layers": defaultdict(int)}
    text = open(path).read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError("def: no UNITS DISTANCE MICRONS")
    design["units"] = scale = float(units.group(1))

    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not die:
        raise CheckError("def: no DIEAREA")
    points = [(float(x) / scale, float(y) / scale)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    design["die"] = points

    for section in ("COMPONENTS", "PINS", "NETS"):
        start = re.search(rf"^{section}\s+\d+\s*;", text, re.M)
        end = text.find(f"\nEND {section}", start.end() if start else 0)
        if not start or end < 0:
            raise CheckError(f"def: no {section} section")
        for statement in text[start.end():end].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            if not statement.startswith("-"):
                raise CheckError(f"def: unparsed {section} line: {statement[:80]}")
            reader = {"COMPONENTS": read_component, "PINS": read_pin, "NETS": read_net}[section]
            reader(statement, design, scale)
    return design


def read_component(statement, design, scale):
    words = statement.split()
    name, master = unescape(words[1]), words[2]
    placement = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
    component = {"master": master, "status": "UNPLACED", "x": 0.0, "y": 0.0, "orient": "N"}
    if placement:
        component["status"] = placement.group(1)
        component["x"] = float(placement.group(2)) / scale
        component["y"] = float(placement.group(3)) / scale
        component["orient"] = placement.group(4)
    design["components"][name] = component


def read_pin(statement, design, scale):
    words = statement.split()
    name = unescape(words[1])
    net = re.search(r"\+\s+NET\s+(\S+)", statement)
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
    use = re.search(r"\+\s+USE\s+(\S+)", statement)
    layer = re.search(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                      statement)
    placement = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
    pin = {"net": unescape(net.group(1)) if net else None,
           "direction": direction.group(1) if direction else "",
           "supply": bool(use) and use.group(1) in ("POWER", "GROUND"),
           "layer": None, "box": None}
    if layer and placement:
        x, y = float(placement.group(2)), float(placement.group(3))
        corners = [float(layer.group(index)) for index in range(2, 6)]
        orient = placement.group(4)
        if orient in ("N", "FN", "S", "FS"):
            xs = (corners[0], corners[2]) if orient in ("N", "FS") else (-corners[2], -corners[0])
            ys = (corners[1], corners[3]) if orient in ("N", "FN") else (-corners[3], -corners[1])
        else:
            xs = (-corners[3], -corners[1]) if orient in ("W", "FW") else (corners[1], corners[3])
            ys = (corners[0], corners[2]) if orient in ("W", "FE") else (-corners[2], -corners[0])
        pin["layer"] = layer.group(1)
        pin["box"] = ((x + min(xs)) / scale, (y + min(ys)) / scale, (x + max(xs)) / scale, (y + max(ys)) / scale)
    design["pins"][name] = pin


def read_net(statement, design, scale):
    words = statement.split()
    name = unescape(words[1])
    head = statement.split("+", 1)[0]
    connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    design["nets"][name] = connections
    for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(\S+)", statement):
        design["routing_layers"][layer] += 1


# ===========================================================================
# Geometry
# ===========================================================================

def polygon_area(points):
    twice = 0.0
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        twice += x0 * y1 - x1 * y0
    return abs(twice) / 2.0


def inside_polygon(x, y, points, margin=1e-6):
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if min(x0, x1) - margin <= x <= max(x0, x1) + margin and \
           min(y0, y1) - margin <= y <= max(y0, y1) + margin and \
           abs((x1 - x0) * (y - y0) - (y1 - y0) * (x - x0)) <= margin * max(1.0, abs(x1 - x0) + abs(y1 - y0)):
            return True
    crossings = 0
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def box_inside_polygon(box, points):
    x0, y0, x1, y1 = box
    corners = ((x0, y0), (x1, y0), (x1, y1), (x0, y1))
    if not all(inside_polygon(x, y, points) for x, y in corners):
        return False
    return not any(x0 + 1e-6 < x < x1 - 1e-6 and y0 + 1e-6 < y < y1 - 1e-6 for x, y in points)


def overlap(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
           first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def component_box(component, master):
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def l_shape(points, what):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    left, bottom, right, top = min(xs), min(ys), max(xs), max(ys)
    inner = [(x, y) for x, y in points if x not in (left, right) and y not in (bottom, top)]
    if len(points) != 6 or len(inner) != 1:
        raise CheckError(f"{what} is not an L of 6 vertices: {points}")
    return left, bottom, right, top, inner[0][0], inner[0][1]


# ===========================================================================
# Netlist tracing
# ===========================================================================

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(int)
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst != "PIN" and inst not in design["components"]:
                    raise CheckError(f"def: net {net} names no component {inst}")
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net] += 1
                    continue
                direction = self.pin(inst, pin)["direction"]
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif direction == "INPUT":
                    self.loads[net] += 1

    def master(self, inst):
        return self.masters[self.design["components"][inst]["master"]]

    def pin(self, inst, pin):
        pins = self.master(inst)["pins"]
        if pin not in pins:
            raise CheckError(f"lef: {self.design['components'][inst]['master']} has no pin {pin}")
        return pins[pin]

    def signal_inputs(self, inst):
        return [name for name, pin in self.master(inst)["pins"].items()
                if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")]

    def clock_root(self, inst):
        term = (inst, "CLK")
        for _ in range(64):
            net = self.net_of.get(term)
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "PIN":
                return pin
            inputs = self.signal_inputs(source)
            if "CLK" in inputs:
                term = (source, "CLK")
            elif len(inputs) == 1:
                term = (source, inputs[0])
            else:
                return None
        return None

    # Source of an input pin through repeaters, with the repeaters passed
    # and the number of inversions.
    def source_through_repeaters(self, term):
        repeaters = []
        inversions = 0
        for _ in range(256):
            net = self.net_of.get(term)
            if net is None or net not in self.driver:
                return None, repeaters, inversions
            source, pin = self.driver[net]
            if source == "PIN":
                return ("PIN", pin), repeaters, inversions
            master_name = self.design["components"][source]["master"]
            if not REPEATER.match(master_name) or len(self.signal_inputs(source)) != 1:
                return (source, pin), repeaters, inversions
            repeaters.append(net)
            if INVERTER.match(master_name):
                inversions += 1
            term = (source, self.signal_inputs(source)[0])
        return None, repeaters, inversions


# ===========================================================================
# Checks
# ===========================================================================

class Report:
    def __init__(self, shown=5):
        self.results = []
        self.shown = shown

    def add(self, rule, failures, summary):
        self.results.append((rule, failures, summary))

    def print(self):
        failed = []
        for rule, failures, summary in self.results:
            if failures:
                failed.append(rule)
                print(f"check_floorplan: {rule:<12} FAIL  {failures[0]}")
                for failure in failures[1:self.shown]:
                    print(f"check_floorplan: {'':<12}       {failure}")
                if len(failures) > self.shown:
                    print(f"check_floorplan: {'':<12}       and {len(failures) - self.shown} more")
            else:
                print(f"check_floorplan: {rule:<12} PASS  {summary}")
        return failed


def check_outline(design, config, report):
    failures = []
    die = design["die"]
    left, bottom, right, top, notch_x, notch_y = l_shape(die, "DEF DIEAREA")
    if "DIE_AREA" not in config:
        raise CheckError("config: no DIE_AREA")
    values = numbers(config["DIE_AREA"], "DIE_AREA")
    settings = list(zip(values[0::2], values[1::2]))
    if sorted((round(x, 3), round(y, 3)) for x, y in settings) != sorted((round(x, 3), round(y, 3)) for x, y in die):
        failures.append(f"DEF die {die} differs from DIE_AREA {settings}")
    width, height = right - left, top - bottom
    if abs(width / height - ASPECT_RATIO) > 0.02 * ASPECT_RATIO:
        failures.append(f"box {width:.2f} x {height:.2f} um is not {ASPECT_RATIO}:1")
    if abs(notch_x - (left + width / 2)) > 0.01 * width or abs(notch_y - (bottom + height / 2)) > 0.01 * height:
        failures.append(f"inner corner ({notch_x:.2f}, {notch_y:.2f}) is not at the middle of the box")
    if not any(x == right and y == notch_y for x, y in die) or not any(x == notch_x and y == top for x, y in die):
        failures.append("the notch is not at the north-east corner")
    report.add("outline", failures,
               f"L of {polygon_area(die):.1f} um2, box {width:.2f} x {height:.2f} um, notch at ({notch_x:.2f}, {notch_y:.2f})")


def check_utilization(design, masters, report):
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macro_area += width * height
        elif not master["class"].startswith(PHYSICAL_CLASSES):
            cell_area += width * height
    area = polygon_area(design["die"])
    utilization = (cell_area + macro_area) / area
    low, high = UTILIZATION - UTILIZATION_BELOW, UTILIZATION + UTILIZATION_ABOVE
    failures = []
    if not low <= utilization <= high:
        failures.append(f"{100 * utilization:.1f}% of the L, allowed {100 * low:.0f}% to {100 * high:.0f}%"
                        f" (cells {cell_area:.1f} um2, macros {macro_area:.1f} um2)")
    report.add("utilization", failures,
               f"{100 * utilization:.1f}% of the L (cells {cell_area:.1f} um2, macros {macro_area:.1f} um2),"
               f" allowed {100 * low:.0f}% to {100 * high:.0f}%")


def check_macros(design, masters, config, report):
    orientation_failures = []
    keepout_failures = []
    if "CORE_AREA" not in config:
        raise CheckError("config: no CORE_AREA")
    values = numbers(config["CORE_AREA"], "CORE_AREA")
    core = list(zip(values[0::2], values[1::2]))
    halo = numbers(config.get("MACRO_PLACE_HALO", "0 0"), "MACRO_PLACE_HALO")
    halo_x, halo_y = (halo + halo)[:2]
    left, bottom, right, top, notch_x, notch_y = l_shape(design["die"], "DEF DIEAREA")
    middle = (left + right) / 2
    window = (middle - WINDOW_HALF_UM, bottom, middle + WINDOW_HALF_UM, notch_y)

    macros = {}
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if not master["class"].startswith("BLOCK"):
            continue
        if component["status"] == "UNPLACED":
            keepout_failures.append(f"{name} is not placed")
            continue
        if component["orient"] not in MACRO_ORIENTATIONS:
            orientation_failures.append(f"{name} is {component['orient']}, only R0 (N) or MY (FN) are allowed")
        macros[name] = (component_box(component, master), component, master)
    if not macros:
        raise CheckError("def: no macros")

    names = sorted(macros)
    for index, name in enumerate(names):
        box, component, master = macros[name]
        if not box_inside_polygon(box, core):
            keepout_failures.append(f"{name} at ({box[0]:.2f}, {box[1]:.2f}) leaves the core area")
        if overlap(box, window):
            keepout_failures.append(f"{name} at ({box[0]:.2f}, {box[1]:.2f}) enters the south window"
                                    f" x {window[0]:.2f} to {window[2]:.2f} um")
        for other in names[index + 1:]:
            if overlap(box, macros[other][0]):
                keepout_failures.append(f"{name} overlaps {other}")

        signal_boxes = [pin["box"] for pin in master["pins"].values()
                        if pin["use"] not in ("POWER", "GROUND") and pin["box"] is not None]
        if not signal_boxes:
            raise CheckError(f"lef: {component['master']} has no signal pin shapes")
        width = master["size"][0]
        pins_west = max(pin_box[2] for pin_box in signal_boxes) < width / 2
        if component["orient"] in ("FN", "S"):
            pins_west = not pins_west
        if pins_west:
            channel = (box[0] - PIN_CHANNEL_UM, box[1], box[0], box[3])
        else:
            channel = (box[2], box[1], box[2] + PIN_CHANNEL_UM, box[3])
        side = "west" if pins_west else "east"
        if not box_inside_polygon(channel, core):
            keepout_failures.append(f"{name}: the {PIN_CHANNEL_UM:.0f} um channel at its {side} pin edge"
                                    " leaves the core area")
        for other in names:
            if other != name and overlap(channel, macros[other][0]):
                keepout_failures.append(f"{name}: {other} lies within {PIN_CHANNEL_UM:.0f} um of its {side} pin edge")

    # Standard cells inside a halo
    halos = [(name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
             for name, (box, _, _) in macros.items()]
    crowded = 0
    first = None
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or master["class"].startswith(PHYSICAL_CLASSES):
            continue
        if component["status"] == "UNPLACED":
            continue
        box = component_box(component, master)
        for macro, halo_box in halos:
            if overlap(box, halo_box):
                crowded += 1
                first = first or f"{name} lies within the {halo_x:g} um halo of {macro}"
                break
    if crowded:
        keepout_failures.append(f"{crowded} cells inside macro halos, first: {first}")

    report.add("orientation", orientation_failures, f"{len(macros)} macros, all R0 or MY")
    report.add("keep-outs", keepout_failures,
               f"{len(macros)} macros inside the core, apart, {PIN_CHANNEL_UM:.0f} um at each pin edge,"
               f" south window x {window[0]:.2f} to {window[2]:.2f} um free, halos of {halo_x:g} um clear")


def check_pins(design, report):
    failures = []
    left, bottom, right, top, notch_x, notch_y = l_shape(design["die"], "DEF DIEAREA")
    middle = (left + right) / 2
    counts = defaultdict(int)
    for name, pin in sorted(design["pins"].items()):
        if pin["supply"]:
            continue
        if pin["box"] is None:
            failures.append(f"{name} is not placed")
            continue
        side = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, name)), None)
        if side is None:
            failures.append(f"{name} has no edge rule")
            continue
        x0, y0, x1, y1 = pin["box"]
        edges = []
        if abs(x0 - left) < 1e-3:
            edges.append("west")
        if abs(y0 - bottom) < 1e-3:
            edges.append("south")
        if abs(x1 - notch_x) < 1e-3 and y0 >= notch_y - 1e-3:
            edges.append("notch")
        if abs(x1 - right) < 1e-3:
            edges.append("east")
        if abs(y1 - top) < 1e-3:
            edges.append("north")
        if abs(y1 - notch_y) < 1e-3 and x0 >= notch_x - 1e-3:
            edges.append("notch south")
        wanted = "south" if side == "window" else side
        if wanted not in edges:
            failures.append(f"{name} at ({x0:.2f}, {y0:.2f}) is on {' and '.join(edges) or 'no'} edge,"
                            f" wanted the {wanted} edge")
            continue
        if side == "window" and not middle - WINDOW_HALF_UM <= (x0 + x1) / 2 <= middle + WINDOW_HALF_UM:
            failures.append(f"{name} at x {x0:.2f} is outside the south window")
        if side == "notch" and (y0 + y1) / 2 > notch_y + (top - notch_y) / 2:
            failures.append(f"{name} at y {y0:.2f} is above the lower half of the notch edge")
        if wanted == "west":
            layers = WEST_PIN_LAYERS
        elif wanted == "south":
            layers = HORIZONTAL_PIN_LAYERS
        else:
            layers = VERTICAL_PIN_LAYERS
        if pin["layer"] not in layers:
            failures.append(f"{name} is on {pin['layer']}, wanted {' or '.join(layers)}")
        counts[side] += 1
    places = {"notch": "notch edge", "south": "south edge", "west": "west edge", "window": "south window"}
    report.add("pins", failures, ", ".join(f"{count} on the {places[side]}" for side, count in sorted(counts.items())))


def check_routing(design, config, report):
    failures = []
    top = layer_number(TOP_SIGNAL_LAYER)
    for variable in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if variable not in config:
            failures.append(f"the flow config sets no {variable}")
    if "MAX_ROUTING_LAYER" in config and config["MAX_ROUTING_LAYER"] != TOP_SIGNAL_LAYER:
        failures.append(f"MAX_ROUTING_LAYER is {config['MAX_ROUTING_LAYER']}, the signal top is {TOP_SIGNAL_LAYER}")
    if "MIN_ROUTING_LAYER" in config and not 1 <= layer_number(config["MIN_ROUTING_LAYER"]) <= top:
        failures.append(f"MIN_ROUTING_LAYER is {config['MIN_ROUTING_LAYER']}")
    for layer, count in sorted(design["routing_layers"].items()):
        if layer.startswith("M") and layer_number(layer) > top:
            failures.append(f"{count} signal wires on {layer}")
    for name, pin in design["pins"].items():
        if not pin["supply"] and pin["layer"] and layer_number(pin["layer"]) > top:
            failures.append(f"pin {name} on {pin['layer']}")
    wires = sum(design["routing_layers"].values())
    summary = f"MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')}, " + \
              (f"{wires} routed segments, none above {TOP_SIGNAL_LAYER}" if wires else "no routing in the DEF yet")
    report.add("routing", failures, summary)


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    if not match:
        raise CheckError(f"unknown routing layer {layer}")
    return int(match.group(1))


def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError(f"chains: no file {path}")
    chains = defaultdict(list)
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            raise CheckError(f"chains: unparsed line {number} of {path}: {line}")
        chain, position, inst, clock = int(words[0]), int(words[1]), words[2], words[3]
        if position != len(chains[chain]):
            raise CheckError(f"chains: line {number} gives position {position} of chain {chain},"
                             f" expected {len(chains[chain])}")
        chains[chain].append((inst, clock))
    if not chains:
        raise CheckError(f"chains: {path} lists no chain")
    return chains


def check_chains(design, masters, chains, config, report):
    failures = []
    netlist = Netlist(design, masters)
    components = design["components"]

    scan_count = len([name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)])
    if "SCAN_CHAINS" not in config:
        raise CheckError("config: no SCAN_CHAINS")
    expected = int(config["SCAN_CHAINS"])
    if scan_count != expected:
        failures.append(f"{scan_count} scan_in ports, SCAN_CHAINS is {expected}")
    if sorted(chains) != list(range(scan_count)):
        failures.append(f"chains {sorted(chains)[:3]}... do not match the {scan_count} scan_in ports")

    # Spare flops join no chain until a metal-only change takes them, so
    # they are counted apart and must not be listed.
    plain = [name for name, component in components.items()
             if PLAIN_FLOP.match(component["master"]) and not is_spare(name)]
    if plain:
        failures.append(f"{len(plain)} registers are not scan flops, first {plain[0]}")
    scan_flops = {name for name, component in components.items()
                  if SCAN_FLOP.match(component["master"]) and not is_spare(name)}
    spare_flops = {name for name, component in components.items()
                   if (SCAN_FLOP.match(component["master"]) or PLAIN_FLOP.match(component["master"]))
                   and is_spare(name)}
    listed = defaultdict(int)
    for members in chains.values():
        for inst, _ in members:
            listed[inst] += 1
    chained_spares = sorted(inst for inst in listed if is_spare(inst))
    if chained_spares:
        failures.append(f"{len(chained_spares)} spare flops are on a chain, first {chained_spares[0]}")
        for inst in chained_spares:
            del listed[inst]
    missing = sorted(scan_flops - set(listed))
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    unknown = sorted(set(listed) - scan_flops)
    if unknown:
        failures.append(f"{len(unknown)} chain entries are no scan flop of the DEF, first {unknown[0]}")
    repeated = sorted(inst for inst, count in listed.items() if count > 1)
    if repeated:
        failures.append(f"{len(repeated)} flops on more than one chain, first {repeated[0]}")

    domains = defaultdict(int)
    longest = 0
    for chain, members in sorted(chains.items()):
        longest = max(longest, len(members))
        if len(members) > MAX_CHAIN_LENGTH:
            failures.append(f"chain {chain} holds {len(members)} flops, more than {MAX_CHAIN_LENGTH}")
        clocks = set()
        for inst, clock in members:
            if inst not in scan_flops:
                continue
            root = netlist.clock_root(inst)
            if root is None:
                failures.append(f"chain {chain}: the clock of {inst} traces to no port")
            elif root != clock:
                failures.append(f"chain {chain}: {inst} runs on {root}, the chain file says {clock}")
            clocks.add(root or clock)
        if len(clocks) > 1:
            failures.append(f"chain {chain} mixes {' and '.join(sorted(clocks))}")
        if clocks:
            domains[sorted(clocks)[0]] += 1
        if re.search(r"(^|[./])stage1_q", members[-1][0]):
            failures.append(f"chain {chain} ends on the synchronizer's first stage {members[-1][0]}")

        # Links from scan_in through every flop to scan_out
        expected_source = ("PIN", f"scan_in[{chain}]")
        for inst, _ in members:
            if inst not in scan_flops:
                expected_source = (inst, "QN")
                continue
            source, _, inversions = netlist.source_through_repeaters((inst, "SI"))
            if source != expected_source:
                failures.append(f"chain {chain}: SI of {inst} comes from {describe(source)},"
                                f" the chain file says {describe(expected_source)}")
            elif inversions % 2:
                failures.append(f"chain {chain}: an odd number of inverters feeds SI of {inst}")
            expected_source = (inst, "QN")
        port = f"scan_out[{chain}]"
        if port not in design["pins"] or design["pins"][port]["net"] is None:
            failures.append(f"{port} is not connected")
        else:
            failures.extend(check_scan_out(netlist, port, expected_source))

    core_chains = scan_count - FABRIC_CHAINS
    if domains and (domains.get("clk_core", 0), domains.get("clk_fabric", 0)) != (core_chains, FABRIC_CHAINS):
        failures.append(f"{domains.get('clk_core', 0)} chains on clk_core and {domains.get('clk_fabric', 0)}"
                        f" on clk_fabric, wanted {core_chains} and {FABRIC_CHAINS}")

    # Scan enable tree
    tree_nets = set()
    unconnected = 0
    for inst in sorted(scan_flops):
        source, repeaters, inversions = netlist.source_through_repeaters((inst, "SE"))
        if source != ("PIN", "scan_en") or inversions % 2:
            unconnected += 1
            if unconnected == 1:
                failures.append(f"SE of {inst} comes from {describe(source)}, not scan_en")
            continue
        tree_nets.update(repeaters)
        tree_nets.add(netlist.net_of[(inst, "SE")])
    if unconnected > 1:
        failures.append(f"{unconnected} scan flops in all have SE off scan_en")
    fanout = max((netlist.loads[net] for net in tree_nets), default=0)
    if fanout > SCAN_EN_FANOUT:
        failures.append(f"a scan_en net drives {fanout} loads, more than {SCAN_EN_FANOUT}; the tree is not buffered")

    report.add("chains", failures,
               f"{len(chains)} chains ({domains.get('clk_core', 0)} clk_core, {domains.get('clk_fabric', 0)} clk_fabric),"
               f" {len(scan_flops)} flops, longest {longest}, scan_en tree of {len(tree_nets)} nets,"
               f" largest fanout {fanout}, {len(spare_flops)} spare flops on no chain")


# scan_out is the last flop's QN ANDed with scan_en, in either pin order.
def check_scan_out(netlist, port, last_output):
    gate, _, inversions = netlist.source_through_repeaters(("PIN", port))
    if gate is None or gate[0] == "PIN" or not SCAN_OUT_GATE.match(netlist.design["components"][gate[0]]["master"]):
        return [f"{port} is driven by {describe(gate)}, not by an AND2 of {describe(last_output)} and scan_en"]
    if inversions % 2:
        return [f"an odd number of inverters lies between {describe(gate)} and {port}"]
    sources = []
    for pin in netlist.signal_inputs(gate[0]):
        source, _, inversions = netlist.source_through_repeaters((gate[0], pin))
        sources.append((source, inversions % 2))
    wanted = sorted([(last_output, 0), (("PIN", "scan_en"), 0)], key=str)
    if sorted(sources, key=str) != wanted:
        seen = ", ".join(describe(source) + (" inverted" if odd else "") for source, odd in sources)
        return [f"{port} gate {gate[0]} takes {seen}, wanted {describe(last_output)} and port scan_en"]
    return []


def describe(term):
    if term is None:
        return "nothing"
    inst, pin = term
    return f"port {pin}" if inst == "PIN" else f"{inst}/{pin}"


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Check a placed or routed DEF against the floorplan and scan rules.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--config", default="flow/config.mk", help="flow configuration (default flow/config.mk)")
    parser.add_argument("--chains", help="scan chain order (default scan_chains.txt beside the DEF)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files (default the platform's cells and macros)")
    parser.add_argument("--all", action="store_true", help="print every failure, not the first five of a rule")
    arguments = parser.parse_args()

    report = Report(sys.maxsize if arguments.all else 5)
    try:
        config = read_config(arguments.config)
        lefs = arguments.lef
        if not lefs:
            if "FLOW_HOME" not in config:
                raise CheckError("lef: FLOW_HOME is not set and no --lef was given")
            lef_dir = os.path.join(config["FLOW_HOME"], "platforms", "asap7", "lef")
            lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
            lefs += [os.path.join(lef_dir, f"{macro}.lef") for macro in config.get("MACRO_MASTERS", "").split()]
        masters = {}
        for lef in lefs:
            read_lef(lef, masters)

        design = read_def(arguments.def_file)
        unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
        if unknown:
            raise CheckError(f"lef: no master for {', '.join(unknown[:5])}")
        chains = read_chains(arguments.chains or os.path.join(os.path.dirname(arguments.def_file), "scan_chains.txt"))

        check_outline(design, config, report)
        check_utilization(design, masters, report)
        check_macros(design, masters, config, report)
        check_pins(design, report)
        check_chains(design, masters, chains, config, report)
        check_routing(design, config, report)
    except CheckError as error:
        report.print()
        print(f"check_floorplan: ERROR {error}")
        return 2

    failed = report.print()
    if failed:
        print(f"check_floorplan: FAIL ({', '.join(failed)})")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_pin_windows.py : block metal near the abstract's pin windows
# ---------------------------------------------------------------------------

# Runs in the layout database's Python (openroad -python), which reads the
# routed DEF with its LEFs.

import argparse
import math
import os
import re
import sys

SUPPLY  = ("VDD", "VSS")
BUCKET  = 10.0


class CheckError(Exception):
    pass


# ===========================================================================
# Rectangles
# ===========================================================================

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def gaps(a, b):
    return max(0, b[0] - a[2], a[0] - b[2]), max(0, b[1] - a[3], a[1] - b[3])


def distance(a, b):
    return math.hypot(*gaps(a, b))


def bloat(rect, size):
    return (rect[0] - size, rect[1] - size, rect[2] + size, rect[3] + size)


def clip(rect, box):
    clipped = (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def subtract(rects, hole):
    result = []
    hx0, hy0, hx1, hy1 = hole
    for rect in rects:
        x0, y0, x1, y1 = rect
        if not overlaps(rect, hole):
            result.append(rect)
            continue
        if hx0 > x0:
            result.append((x0, y0, hx0, y1))
        if hx1 < x1:
            result.append((hx1, y0, x1, y1))
        mx0, mx1 = max(x0, hx0), min(x1, hx1)
        if hy0 > y0:
            result.append((mx0, y0, mx1, hy0))
        if hy1 < y1:
            result.append((mx0, hy1, mx1, y1))
    return result


def union_area(rects):
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def bbox(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def components(rects):
    parent = list(range(len(rects)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(rects)):
        for second in range(first + 1, len(rects)):
            if touches(rects[first], rects[second]):
                parent[root(first)] = root(second)
    groups = {}
    for index, rect in enumerate(rects):
        groups.setdefault(root(index), []).append(rect)
    return list(groups.values())


# ===========================================================================
# Technology rules
# ===========================================================================

class Spacing:
    """Spacing rules of one routing layer of the technology LEF."""

    def __init__(self, layer, table, others):
        self.layer = layer
        self.table = table
        self.others = others

    # The width rows of a spacing table apply to the wider of the two
    # shapes, above the row's width. Every run length column is taken.
    def table_value(self, width):
        value = 0.0
        for row_width, spacings in self.table:
            if row_width == 0.0 or width > row_width:
                value = max(spacings)
        return value

    def between(self, width_a, width_b):
        return max([self.table_value(max(width_a, width_b))] + [value for value, _ in self.others])

    def largest(self):
        found = list(self.others)
        for _, spacings in self.table:
            found += [(value, "SPACINGTABLE") for value in spacings]
        return max(found)


def spacing_rules(path, layers):
    text = open(path).read()
    rules = {}
    for layer in layers:
        match = re.search(rf"^\s*LAYER {re.escape(layer)}\s*$(.*?)^\s*END {re.escape(layer)}\s*$", text, re.M | re.S)
        if not match:
            raise CheckError(f"{path} has no layer {layer}")
        body = re.sub(r"#[^\n]*", "", match.group(1))
        others = [(float(value), "SPACING") for value in re.findall(r"^\s*SPACING\s+([0-9.]+)", body, re.M)]
        table = []
        found = re.search(r"SPACINGTABLE(.*?);", body, re.S)
        if found:
            for width, row in re.findall(r"WIDTH\s+([0-9.]+)((?:\s+[0-9.]+)+)", found.group(1)):
                table.append((float(width), [float(value) for value in row.split()]))
            if not table:
                raise CheckError(f"{path}: spacing table of {layer} unparsed")

        # End-of-line, end-to-end, corner and keep-out distances all bound
        # where a wire end in the window may stand
        for name, value in re.findall(r'PROPERTY\s+(LEF58_\w+)\s+"(.*?)"\s*;', body, re.S):
            if name == "LEF58_SPACING":
                others += [(float(v), name) for v in re.findall(r"\b(?:SPACING|ENDTOEND)\s+([0-9.]+)", value)]
            elif name == "LEF58_CORNERSPACING":
                others += [(float(v), name) for v in re.findall(r"\bSPACING\s+([0-9.]+)", value)]
            elif name == "LEF58_EOLKEEPOUT":
                for extension in re.findall(r"EXTENSION\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)", value):
                    others += [(float(v), name) for v in extension]
        if not others and not table:
            raise CheckError(f"{path}: no spacing rule on {layer}")
        rules[layer] = Spacing(layer, table, others)
    return rules


# ===========================================================================
# Abstract
# ===========================================================================

def read_abstract(path, design):
    text = open(path).read()
    macro = re.search(rf"^MACRO {design}\s*$(.*?)^END {design}\s*$", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path} has no macro {design}")
    body = macro.group(1)
    pins = []
    for name, pin in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        if re.search(r"USE (POWER|GROUND) ;", pin) or name in SUPPLY:
            continue
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 6:
                    raise CheckError(f"{path}: pin {name}: unparsed line: {line.strip()}")
                pins.append((name, layer, tuple(float(value) for value in words[1:5])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                raise CheckError(f"{path}: pin {name}: only rectangles are read: {line.strip()}")
    obstructions = {}
    obs = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.M | re.S)
    if not obs:
        raise CheckError(f"{path}: macro has no obstructions")
    layer = None
    for line in obs.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
        elif words:
            raise CheckError(f"{path}: obstruction line unparsed: {line.strip()}")
    if not pins:
        raise CheckError(f"{path}: no signal pins")
    return pins, obstructions


# ===========================================================================
# Routed layout
# ===========================================================================

def read_layout(tech_lef, lefs, def_file):
    try:
        import odb
        from openroad import Design, Tech
    except ImportError:
        raise CheckError("no layout database module: run this script with openroad -python")
    tech = Tech()
    for path in [tech_lef] + lefs:
        tech.readLef(path)
    design = Design(tech)
    design.readDef(def_file)
    block = design.getBlock()
    if block is None:
        raise CheckError(f"{def_file}: no design read")
    # The block lives only as long as its design and technology objects.
    return odb, block, (tech, design)


def outline_rects(block):
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    heights = sorted({y for _, y in points})
    rects = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2.0
        crossings = []
        for index, (x1, y1) in enumerate(points):
            x2, y2 = points[(index + 1) % len(points)]
            if x1 == x2 and min(y1, y2) < middle < max(y1, y2):
                crossings.append(x1)
        crossings.sort()
        rects += [(left, low, right, high) for left, right in zip(crossings[0::2], crossings[1::2])]
    if not rects:
        raise CheckError("the die area has no extent")
    return rects


class Metal:
    """Block metal on the window layers near the pins, in a bucket grid."""

    def __init__(self, dbu, layers):
        self.size = int(BUCKET * dbu)
        self.layers = set(layers)
        self.zones = set()
        self.buckets = {}
        self.count = 0

    def watch(self, layer, rect):
        self.zones.update(self.keys(layer, rect))

    def keys(self, layer, rect):
        for column in range(rect[0] // self.size, rect[2] // self.size + 1):
            for row in range(rect[1] // self.size, rect[3] // self.size + 1):
                yield (layer, column, row)

    def wanted(self, layer, rect):
        return any(key in self.zones for key in self.keys(layer, rect))

    def add(self, layer, rect, net, kind):
        if layer not in self.layers or not self.wanted(layer, rect):
            return
        shape = (rect, net, kind)
        for key in self.keys(layer, rect):
            self.buckets.setdefault(key, []).append(shape)
        self.count += 1

    def near(self, layer, rect):
        found = {}
        for key in self.keys(layer, rect):
            for shape in self.buckets.get(key, []):
                found[id(shape)] = shape
        return list(found.values())


ORIENTATIONS = {
    "R0":    lambda x, y, w, h: (x, y),
    "MY":    lambda x, y, w, h: (w - x, y),
    "MX":    lambda x, y, w, h: (x, h - y),
    "R180":  lambda x, y, w, h: (w - x, h - y),
    "R90":   lambda x, y, w, h: (h - y, x),
    "R270":  lambda x, y, w, h: (y, w - x),
    "MXR90": lambda x, y, w, h: (y, x),
    "MYR90": lambda x, y, w, h: (h - y, w - x),
}


def placed(rect, orient, width, height, origin):
    turn = ORIENTATIONS[orient]
    x0, y0 = turn(rect[0], rect[1], width, height)
    x1, y1 = turn(rect[2], rect[3], width, height)
    return (min(x0, x1) + origin[0], min(y0, y1) + origin[1], max(x0, x1) + origin[0], max(y0, y1) + origin[1])


def collect_metal(odb, block, metal):
    layers = metal.layers

    # Via boxes on the window layers, by via, around the via's origin
    via_boxes = {}

    def boxes_of(via):
        name = via.getName()
        if name not in via_boxes:
            via_boxes[name] = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                               for box in via.getBoxes()
                               if box.getTechLayer() is not None and box.getTechLayer().getName() in layers]
        return via_boxes[name]

    def add_via(via, point, net, kind):
        x, y = point
        for layer, (x0, y0, x1, y1) in boxes_of(via):
            metal.add(layer, (x + x0, y + y0, x + x1, y + y1), net, kind)

    # Signal wires and their vias
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        name = net.getName()
        wire = net.getWire()
        if wire is not None:
            paths.begin(wire)
            while paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        add_via(via, tuple(shape.getViaXY()), name, "via")
                    else:
                        metal.add(shape.getTechLayer().getName(),
                                  (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), name, "wire")

        # Special wires and their vias
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    add_via(via, tuple(box.getViaXY()), name, "special via")
                else:
                    metal.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                              name, "special wire")

    # Pins and obstructions of the cells and SRAMs
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        key = master.getName()
        if key not in masters:
            shapes = []
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for box in mpin.getGeometry():
                        layer = box.getTechLayer()
                        if layer is not None and layer.getName() in layers:
                            shapes.append((layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                                           mterm.getName()))
            for box in master.getObstructions():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in layers:
                    shapes.append((layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), None))
            masters[key] = (master.getWidth(), master.getHeight(), shapes)
        width, height, shapes = masters[key]
        if not shapes:
            continue
        box = inst.getBBox()
        origin = (box.xMin(), box.yMin())
        orient = inst.getOrient()
        for layer, rect, term in shapes:
            rect = placed(rect, orient, width, height, origin)
            if term is None:
                metal.add(layer, rect, f"(obstruction of {inst.getName()})", "cell obstruction")
            else:
                iterm = inst.findITerm(term)
                net = iterm.getNet() if iterm is not None else None
                label = net.getName() if net is not None else f"(unconnected {inst.getName()}/{term})"
                metal.add(layer, rect, label, "cell pin")


# ===========================================================================
# Windows
# ===========================================================================

def largest_window(pin, piece, spacing):
    """Largest bloat of the pin whose window keeps the piece at spacing."""
    gap_x, gap_y = gaps(pin, piece)
    if math.hypot(gap_x, gap_y) < spacing:
        return 0.0
    low, high = 0.0, float(max(gap_x, gap_y))
    for _ in range(40):
        middle = (low + high) / 2
        if math.hypot(max(0.0, gap_x - middle), max(0.0, gap_y - middle)) >= spacing:
            low = middle
        else:
            high = middle
    return low


def main():
    parser = argparse.ArgumentParser(description="Checks that no block metal of another net lies in or within "
                                                 "spacing of a pin window of the LEF abstract.")
    parser.add_argument("--design", required=True, help="top module of the level (DESIGN)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and SRAM LEF (repeat)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--abstract", required=True, help="LEF abstract of the block")
    parser.add_argument("--reach", type=float, default=1.0, help="largest window round a pin, um")
    parser.add_argument("--report", help="file for every finding")
    arguments = parser.parse_args()

    findings = []
    lines = []
    try:
        pins, obstructions = read_abstract(arguments.abstract, arguments.design)
        layers = sorted({layer for _, layer, _ in pins})
        rules = spacing_rules(arguments.tech_lef, layers)

        odb, block, keep = read_layout(arguments.tech_lef, arguments.lef, arguments.def_file)
        dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        origin = (die.xMin(), die.yMin())
        outline = outline_rects(block)

        def to_dbu(rect):
            return (round(rect[0] * dbu) + origin[0], round(rect[1] * dbu) + origin[1],
                    round(rect[2] * dbu) + origin[0], round(rect[3] * dbu) + origin[1])

        # Nets of the ports
        nets = {}
        for bterm in block.getBTerms():
            net = bterm.getNet()
            nets[bterm.getName()] = net.getName() if net is not None else None
        pin_rects = []
        for name, layer, rect in pins:
            if name not in nets:
                raise CheckError(f"pin {name} of the abstract is no port of {arguments.def_file}")
            if nets[name] is None:
                raise CheckError(f"port {name} has no net in {arguments.def_file}")
            pin_rects.append((name, nets[name], layer, to_dbu(rect)))
        obstructions = {layer: [to_dbu(rect) for rect in rects] for layer, rects in obstructions.items()}

        largest = {layer: rules[layer].largest()[0] * dbu for layer in layers}
        reach = arguments.reach * dbu

        # Buckets that hold a pin's reach and spacing on its layer
        metal = Metal(dbu, layers)
        for _, _, layer, rect in pin_rects:
            metal.watch(layer, bloat(rect, int(2 * reach + largest[layer]) + 1))
        collect_metal(odb, block, metal)
        lines.append(f"{len(pin_rects)} pin shapes on {', '.join(layers)}, {metal.count} shapes of block metal near them")

        # Visible metal of each net: its pins in the abstract
        visible = {}
        for _, net, layer, rect in pin_rects:
            visible.setdefault((layer, net), []).append(rect)

        obstruction_index = {}
        for layer, rects in obstructions.items():
            for rect in rects:
                for key in metal.keys(layer, rect):
                    obstruction_index.setdefault(key, []).append(rect)

        def obstructions_near(layer, box):
            found = {}
            for key in metal.keys(layer, box):
                for rect in obstruction_index.get(key, []):
                    found[rect] = True
            return [rect for rect in found if overlaps(rect, box)]

        summary = {layer: {"pins": 0, "open": 0, "window": [], "nearest": None, "allowed": None, "allowed_open": None}
                   for layer in layers}
        windows = {layer: [] for layer in layers}
        details = []
        for name, net, layer, rect in pin_rects:
            entry = summary[layer]
            entry["pins"] += 1

            # The pin's window: the free space of its layer that touches it
            local = bloat(rect, int(2 * reach))
            free = [piece for piece in (clip(part, local) for part in outline) if piece]
            for hole in obstructions_near(layer, local):
                free = subtract(free, hole)
            window = [piece for group in components(free) if any(touches(piece, rect) for piece in group)
                      for piece in group]
            size = 0
            if window:
                entry["open"] += 1
                windows[layer] += window
                extent = bbox(window)
                if clip(extent, bloat(rect, int(reach))) != extent:
                    findings.append(f"{layer} {name}: the window reaches more than {arguments.reach:g} um from the pin")

                # Its narrowest reach past the pin, on the sides where it
                # has one (none past the die edge)
                sides = [rect[0] - extent[0], rect[1] - extent[1], extent[2] - rect[2], extent[3] - rect[3]]
                size = min((side for side in sides if side > 0), default=0)
                entry["window"].append(size)

            # The top's wire on the pin is taken as wide as the pin.
            # Metal of another net is set against the window, less what
            # the abstract shows of that net.
            wire_width = min(rect[2] - rect[0], rect[3] - rect[1]) / dbu
            nearest = None
            allowed = None
            zone = bloat(bbox(window) if window else rect, int(reach + largest[layer]) + 1)
            for shape_rect, shape_net, kind in metal.near(layer, zone):
                if shape_net == net:
                    continue
                shape_width = min(shape_rect[2] - shape_rect[0], shape_rect[3] - shape_rect[1]) / dbu
                needed = rules[layer].between(wire_width, shape_width) * dbu
                pieces = [shape_rect]
                for shown in visible.get((layer, shape_net), []):
                    pieces = subtract(pieces, shown)
                for piece in pieces:
                    largest_here = largest_window(rect, piece, needed)
                    if allowed is None or largest_here < allowed[0]:
                        allowed = (largest_here, shape_net, kind)
                    if not window:
                        continue
                    gap = min(distance(piece, part) for part in window)
                    if nearest is None or gap - needed < nearest[0] - nearest[1]:
                        nearest = (gap, needed, shape_net, kind)
                    if gap < needed:
                        where = f"({piece[0] / dbu:.3f}, {piece[1] / dbu:.3f}) to ({piece[2] / dbu:.3f}, {piece[3] / dbu:.3f})"
                        findings.append(f"{layer} {name}: {kind} of {shape_net} {gap / dbu:.3f} um from the window,"
                                        f" spacing {needed / dbu:g} um, at {where}")
            if nearest and (entry["nearest"] is None or nearest[0] - nearest[1] < entry["nearest"][0] - entry["nearest"][1]):
                entry["nearest"] = nearest + (name,)
            for key in ("allowed", "allowed_open") if window else ("allowed",):
                if allowed and (entry[key] is None or allowed[0] < entry[key][0]):
                    entry[key] = allowed + (name,)
            details.append(f"{layer} {name} window {size / dbu:.3f}"
                           + (f" nearest {nearest[0] / dbu:.3f} spacing {nearest[1] / dbu:.3f} {nearest[3]} {nearest[2]}"
                              if nearest else "")
                           + (f" allows {allowed[0] / dbu:.3f} {allowed[2]} {allowed[1]}" if allowed else " allows any"))

        # Free space of the abstract that belongs to no pin
        for layer in layers:
            free = sum((r[2] - r[0]) * (r[3] - r[1]) for r in outline) \
                - union_area([part for rect in obstructions.get(layer, []) for part in
                              (clip(rect, box) for box in outline) if part])
            shown = union_area(windows[layer])
            if free - shown > 0:
                findings.append(f"{layer}: {(free - shown) / dbu ** 2:.4f} um2 of the outline is free of"
                                f" obstructions away from every pin")

        for layer in layers:
            entry = summary[layer]
            text = f"{layer}: {entry['pins']} pins, {entry['open']} with a window"
            if entry["window"]:
                text += f" of {min(entry['window']) / dbu:.3f} to {max(entry['window']) / dbu:.3f} um"
            if entry["nearest"]:
                gap, needed, shape_net, kind, name = entry["nearest"]
                text += (f", least clearance {gap / dbu:.3f} um against {needed / dbu:g} um"
                         f" ({kind} of {shape_net} at {name})")
            if entry["allowed_open"]:
                value, shape_net, kind, name = entry["allowed_open"]
                text += f", those pins allow {value / dbu:.3f} um ({kind} of {shape_net} at {name})"
            if entry["allowed"]:
                value, shape_net, kind, name = entry["allowed"]
                text += f", every pin {value / dbu:.3f} um ({kind} of {shape_net} at {name})"
            lines.append(text)
    except (CheckError, OSError, ValueError) as error:
        print(f"check_pin_windows: ERROR {error}")
        return 2

    for line in lines:
        print(f"check_pin_windows: {line}")
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write("\n".join(lines + details + [f"FAIL {finding}" for finding in findings]) + "\n")
    for finding in findings[:20]:
        print(f"check_pin_windows: FAIL {finding}")
    if len(findings) > 20:
        print(f"check_pin_windows: and {len(findings) - 20} more")
    print(f"check_pin_windows: {len(findings)} findings, {'FAIL' if findings else 'PASS'}")
    return 1 if findings else 0


# The database's Python turns SystemExit into exit status 1, so the status
# is passed straight to the process.
if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)

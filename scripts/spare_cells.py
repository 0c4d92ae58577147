#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_cells.py : spare clusters of a layout against their plan
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import CheckError, Netlist, read_def, read_lef
from layout_cells import PATCH_SPARES, SPARE_PREFIX, default_lefs, logic_cells, read_masters
from layout_cells import CheckError as LayoutError

# ===========================================================================
# Plan
# ===========================================================================

# The same clusters and mix as flow/spares.tcl, which creates them. Each
# pipeline has a walk and a bucket cluster.
def plan_clusters(pipes):
    clusters = {"merge": "clk_core"}
    clusters.update({f"pipe{index}": "clk_core" for index in range(pipes)})
    clusters.update({f"bucket{index}": "clk_core" for index in range(pipes)})
    clusters.update({"update": "clk_core", "ahb": "clk_fabric"})
    return clusters


MIX = [
    ("flop",  "SDFHx1_ASAP7_75t_R",  12),
    ("xor2",  "XOR2x1_ASAP7_75t_R",   2),
    ("xnor2", "XNOR2x1_ASAP7_75t_R",  2),
    ("nand3", "NAND3x1_ASAP7_75t_R",  2),
    ("nor3",  "NOR3x1_ASAP7_75t_R",   2),
    ("aoi22", "AOI22x1_ASAP7_75t_R",  3),
    ("oai22", "OAI22x1_ASAP7_75t_R",  3),
    ("mux",   "AO22x1_ASAP7_75t_R",   4),
    ("aoi21", "AOI21x1_ASAP7_75t_R",  3),
    ("oai21", "OAI21x1_ASAP7_75t_R",  3),
    ("nand2", "NAND2x1_ASAP7_75t_R",  6),
    ("nor2",  "NOR2x1_ASAP7_75t_R",   6),
    ("buf4",  "BUFx4_ASAP7_75t_R",    2),
    ("buf2",  "BUFx2_ASAP7_75t_R",    4),
    ("inv2",  "INVx2_ASAP7_75t_R",    2),
    ("inv1",  "INVx1_ASAP7_75t_R",    4),
]
TIE_CELL  = re.compile(r"^TIE(LO|HI)x1_ASAP7_75t_(L|R|SL)$")
SHARE_PCT = (0.8, 1.5)
PLACED    = ("PLACED", "FIXED", "FIRM")


def expected_spares(clusters):
    for cluster, clock in clusters.items():
        for kind, master, count in MIX:
            for number in range(count):
                yield f"{SPARE_PREFIX}{cluster}_{kind}_{number}", cluster, kind, master, clock


# ===========================================================================
# Checks of one spare
# ===========================================================================

def check_spare(name, kind, master_name, clock, design, masters, netlist):
    failures = []
    components = design["components"]
    component = components[name]
    if component["master"] != master_name:
        failures.append(f"{name} is {component['master']}, the plan has {master_name}")
    if component["status"] not in PLACED:
        failures.append(f"{name} is {component['status']}")
    tie = f"{name}_tie"
    if tie not in components:
        failures.append(f"{name} has no tie cell {tie}")
    elif not TIE_CELL.match(components[tie]["master"]):
        failures.append(f"{tie} is {components[tie]['master']}, no tie cell")
    elif components[tie]["status"] not in PLACED:
        failures.append(f"{tie} is {components[tie]['status']}")

    for pin_name, pin in masters[component["master"]]["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        net = netlist.net_of.get((name, pin_name))
        if pin["direction"] == "OUTPUT":
            if net is not None and netlist.loads[net] > 0:
                failures.append(f"{name}/{pin_name} drives {netlist.loads[net]} loads, so the spare is in use")
            continue
        if pin["direction"] != "INPUT":
            continue
        if kind == "flop" and pin_name == "CLK":
            source = netlist.driver.get(net) if net else None
            root = netlist.clock_root(name)
            if source is None:
                failures.append(f"{name}/CLK is not connected")
            elif source[0] == "PIN":
                failures.append(f"{name}/CLK hangs on port {source[1]}, not on its tree")
            elif root != clock:
                failures.append(f"{name}/CLK traces to {root or 'no port'}, the plan has {clock}")
            continue
        source = netlist.driver.get(net) if net else None
        if source is None or source[0] == "PIN" or not TIE_CELL.match(components[source[0]]["master"]):
            seen = "nothing" if source is None else (f"port {source[1]}" if source[0] == "PIN" else
                                                     f"{source[0]}/{source[1]}")
            failures.append(f"{name}/{pin_name} is not tied, it is driven by {seen}")
    return failures


def check_used(name, connections, netlist):
    """A spare that the patch takes must carry exactly the patch's nets."""
    failures = []
    for pin_name, net_name in connections.items():
        net = netlist.net_of.get((name, pin_name))
        if net != net_name:
            failures.append(f"{name}/{pin_name} is on {net or 'no net'}, the patch has {net_name}")
    return failures


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Count the spare cells of a DEF by cluster and kind, "
                                                 "and check them against the plan.")
    parser.add_argument("def_file", help="routed (or placed) DEF")
    parser.add_argument("--pipes", type=int, required=True, help="lookup pipelines of the level (PIPES)")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF files (default the platform's)")
    arguments = parser.parse_args()
    clusters = plan_clusters(arguments.pipes)

    try:
        lefs = arguments.lef or default_lefs()
        masters = {}
        for lef in lefs:
            read_lef(lef, masters)
        sizes = read_masters(lefs)
        design = read_def(arguments.def_file)
        unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
        if unknown:
            raise CheckError(f"no LEF master for {', '.join(unknown[:5])}")
        netlist = Netlist(design, masters)
        cells = logic_cells([(name, component["master"]) for name, component in design["components"].items()],
                            sizes)
    except (CheckError, LayoutError, OSError, ValueError) as error:
        print(f"spare_cells: ERROR {error}")
        return 2

    patch = {}
    if PATCH_SPARES:
        from eco_patch import read_patch
        patch = read_patch(os.environ["LAYOUT_PATCH"])[2]

    components = design["components"]
    failures = []
    missing = []
    counts = defaultdict(Counter)
    used = defaultdict(Counter)
    areas = defaultdict(float)
    places = defaultdict(list)
    expected = set()
    for name, cluster, kind, master_name, clock in expected_spares(clusters):
        expected.update((name, f"{name}_tie"))
        if name not in components:
            missing.append(name)
            continue
        if name in PATCH_SPARES:
            failures.extend(check_used(name, patch[name][1], netlist))
            used[cluster][kind] += 1
        else:
            failures.extend(check_spare(name, kind, master_name, clock, design, masters, netlist))
        counts[cluster][kind] += 1
        for inst in (name, f"{name}_tie"):
            if inst in components:
                areas[cluster] += sizes[components[inst]["master"]]["area"]
                places[cluster].append((components[inst]["x"], components[inst]["y"]))
    if missing:
        failures.insert(0, f"{len(missing)} spares are missing, first {missing[0]}")
    extra = sorted(name for name in components if name.startswith(SPARE_PREFIX) and name not in expected)
    if extra:
        failures.append(f"{len(extra)} cells named as spares are not in the plan, first {extra[0]}")

    # Table by cluster
    kinds = [kind for kind, _, _ in MIX]
    print(f"spare_cells: {'cluster':<8} {'centre (um)':>16} {'span (um)':>13}  "
          + " ".join(f"{kind:>5}" for kind in kinds) + f" {'ties':>5} {'um2':>7}")
    for cluster in clusters:
        points = places[cluster]
        ties = sum(1 for name, _, _, _, _ in expected_spares(clusters) if name.startswith(f"{SPARE_PREFIX}{cluster}_")
                   and f"{name}_tie" in components)
        if points:
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            centre = f"{sum(xs) / len(xs):7.1f} {sum(ys) / len(ys):7.1f}"
            span = f"{max(xs) - min(xs):5.1f} x {max(ys) - min(ys):5.1f}"
        else:
            centre, span = "-", "-"
        print(f"spare_cells: {cluster:<8} {centre:>16} {span:>13}  "
              + " ".join(f"{counts[cluster][kind]:5d}" for kind in kinds)
              + f" {ties:5d} {areas[cluster]:7.2f}")

    if PATCH_SPARES:
        unknown_used = sorted(PATCH_SPARES - expected)
        if unknown_used:
            failures.append(f"the patch uses {len(unknown_used)} cells that are no planned spare, first {unknown_used[0]}")
        print(f"spare_cells: {'cluster':<8} {'used':>5} {'left':>5}  used by kind")
        for cluster in clusters:
            taken = sum(used[cluster].values())
            left = sum(counts[cluster].values()) - taken
            detail = ", ".join(f"{kind} {count}" for kind, count in used[cluster].items()) or "none"
            print(f"spare_cells: {cluster:<8} {taken:5d} {left:5d}  {detail}")

    spare_area = sum(areas.values())
    total_area = sum(area for _, _, area in cells)
    share = 100.0 * spare_area / total_area
    spares = sum(sum(counter.values()) for counter in counts.values())
    planned = sum(count for _, _, count in MIX) * len(clusters)
    print(f"spare_cells: {spares} of {planned} spares, {spare_area:.2f} um2 with their tie cells,"
          f" {share:.2f}% of {total_area:.1f} um2 of standard cells")
    low, high = SHARE_PCT
    if not low <= share <= high:
        failures.append(f"spares take {share:.2f}% of the standard-cell area, allowed {low:g}% to {high:g}%")

    for failure in failures[:10]:
        print(f"spare_cells: {failure}")
    if len(failures) > 10:
        print(f"spare_cells: and {len(failures) - 10} more")
    if failures:
        print(f"spare_cells: FAIL, {len(failures)} findings")
        return 1
    if PATCH_SPARES:
        print(f"spare_cells: PASS, {len(PATCH_SPARES)} spares wired as the patch has them, every other spare"
              " placed with its inputs tied and every flop on its clock tree")
    else:
        print("spare_cells: PASS, every spare placed with its inputs tied and every flop on its clock tree")
    return 0


if __name__ == "__main__":
    sys.exit(main())

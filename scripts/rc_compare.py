#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rc_compare.py : net-by-net comparison of two SPEF extractions
# ---------------------------------------------------------------------------

import argparse
import statistics
import sys

C_UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6}
R_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class SpefError(Exception):
    pass


class Net:
    __slots__ = ("total", "ground", "coupling", "resistance", "segments", "pins")

    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.segments = 0
        self.pins = 0


def read_spef(path):
    """Nets by name, with capacitance in fF and resistance in ohm."""
    names = {}
    nets = {}
    c_scale = r_scale = None
    section = None
    net = None
    try:
        handle = open(path)
    except OSError as error:
        raise SpefError(f"{path}: {error.strerror}")

    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]

            try:
                # Header and name map
                if section in (None, "NAME_MAP", "PORTS"):
                    if head == "*C_UNIT":
                        c_scale = float(words[1]) * C_UNITS[words[2].upper()] / 1e-15
                    elif head == "*R_UNIT":
                        r_scale = float(words[1]) * R_UNITS[words[2].upper()]
                    elif head == "*NAME_MAP":
                        section = "NAME_MAP"
                    elif head == "*PORTS":
                        section = "PORTS"
                    elif section == "NAME_MAP" and len(words) == 2 and head[1:].isdigit():
                        names[head] = words[1].replace("\\", "")
                    elif section == "PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                        pass
                    elif not head.startswith("*") or section is not None and head != "*D_NET":
                        raise SpefError("line not understood")
                    if head != "*D_NET":
                        continue

                # Nets
                if head == "*D_NET":
                    if c_scale is None or r_scale is None:
                        raise SpefError("net before *C_UNIT and *R_UNIT")
                    name = names.get(words[1], words[1].replace("\\", ""))
                    if name in nets:
                        raise SpefError(f"net {name} given twice")
                    net = Net(float(words[2]) * c_scale)
                    nets[name] = net
                    section = "NET"
                elif head == "*END":
                    net = None
                    section = "BETWEEN"
                elif head in ("*CONN", "*CAP", "*RES"):
                    if net is None:
                        raise SpefError(f"{head} outside a net")
                    section = head
                elif section == "*CONN":
                    if head in ("*I", "*P"):
                        net.pins += 1
                    elif head not in ("*N", "*C", "*L", "*S", "*D"):
                        raise SpefError("unknown connection")
                elif section == "*CAP" and len(words) == 3:
                    net.ground += float(words[2]) * c_scale
                elif section == "*CAP" and len(words) == 4:
                    net.coupling += float(words[3]) * c_scale
                elif section == "*RES" and len(words) == 4:
                    net.resistance += float(words[3]) * r_scale
                    net.segments += 1
                elif section == "BETWEEN" and head.startswith("*"):
                    raise SpefError(f"{head} is not read here")
                else:
                    raise SpefError("line not understood")
            except (SpefError, ValueError, IndexError, KeyError) as error:
                raise SpefError(f"{path}:{number}: {error}: {line.strip()[:80]}")

    if section == "*CAP" or section == "*RES" or section == "*CONN" or section == "NET":
        raise SpefError(f"{path}: last net has no *END")
    if not nets:
        raise SpefError(f"{path}: no *D_NET found")
    return nets


def percentile(values, fraction):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, round(fraction * (len(ordered) - 1))))
    return ordered[index]


def ratio_line(label, ratios):
    if not ratios:
        return f"  {label:<22} no nets"
    return (f"  {label:<22} {len(ratios):>7}  {statistics.median(ratios):7.4f}  {percentile(ratios, 0.05):7.4f}"
            f"  {percentile(ratios, 0.95):7.4f}  {min(ratios):7.4f}  {max(ratios):7.4f}")


def main():
    parser = argparse.ArgumentParser(description="Compare two SPEF files of the same layout net by net.")
    parser.add_argument("first", help="SPEF whose figures are the numerators (the flow's)")
    parser.add_argument("second", help="SPEF taken as the reference (sign-off's)")
    parser.add_argument("--long-cap", type=float, default=10.0, help="fF above which a net counts as long")
    parser.add_argument("--worst", type=int, default=10, help="nets listed at each end")
    parser.add_argument("--nets", help="write every net's figures to this TSV file")
    arguments = parser.parse_args()

    try:
        first = read_spef(arguments.first)
        second = read_spef(arguments.second)
    except SpefError as error:
        print(f"rc_compare: FAIL {error}")
        return 1

    # A net with one pin and no wire (an unused input port) may be left out
    # by one extractor. Every other missing net fails the comparison.
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    for side, names, nets in (("first", only_first, first), ("second", only_second, second)):
        for name in [name for name in names if nets[name].pins <= 1 and nets[name].segments == 0]:
            print(f"rc_compare: net {name} (one pin, no wire) only in the {side} file, left out")
            names.remove(name)
    if only_first or only_second:
        for name in only_first[:20]:
            print(f"rc_compare: net {name} only in {arguments.first}")
        for name in only_second[:20]:
            print(f"rc_compare: net {name} only in {arguments.second}")
        print(f"rc_compare: FAIL {len(only_first)} nets only in the first file, {len(only_second)} only in the second")
        return 1

    # Per-net figures
    rows = []
    for name, a in first.items():
        if name not in second:
            continue
        b = second[name]
        total_a = a.ground + a.coupling
        total_b = b.ground + b.coupling
        if abs(total_a - a.total) > 1e-3 + 1e-3 * a.total or abs(total_b - b.total) > 1e-3 + 1e-3 * b.total:
            print(f"rc_compare: FAIL net {name}: *D_NET total differs from the sum of its capacitances")
            return 1
        rows.append((name, total_a, total_b, a.resistance, b.resistance, a.coupling, b.coupling))

    if arguments.nets:
        with open(arguments.nets, "w") as out:
            out.write("net\tcap_first_fF\tcap_second_fF\tres_first_ohm\tres_second_ohm\tcoupling_first_fF\tcoupling_second_fF\n")
            for row in rows:
                out.write("\t".join([row[0]] + [f"{value:.5g}" for value in row[1:]]) + "\n")

    # Design totals
    sums = [sum(row[column] for row in rows) for column in range(1, 7)]
    print(f"rc_compare: {len(rows)} nets in both files")
    print(f"{'':24}{'first':>12}{'second':>12}{'ratio':>9}")
    for label, a, b in (("capacitance (pF)", sums[0] / 1e3, sums[1] / 1e3),
                        ("coupling (pF)", sums[4] / 1e3, sums[5] / 1e3),
                        ("resistance (kohm)", sums[2] / 1e3, sums[3] / 1e3)):
        print(f"  {label:<22}{a:12.3f}{b:12.3f}{a / b if b else float('nan'):9.4f}")

    # Ratio statistics
    long_rows = [row for row in rows if row[2] > arguments.long_cap]
    print(f"\nratio first/second   {'':>7}  {'nets':>7}  {'median':>7}  {'p5':>7}  {'p95':>7}  {'min':>7}  {'max':>7}")
    for group, selected in (("all", rows), (f"over {arguments.long_cap:g} fF", long_rows)):
        print(f"{group}")
        print(ratio_line("capacitance", [row[1] / row[2] for row in selected if row[2] > 0]))
        print(ratio_line("resistance", [row[3] / row[4] for row in selected if row[4] > 0]))
        print(ratio_line("R x C", [row[1] * row[3] / (row[2] * row[4]) for row in selected if row[2] * row[4] > 0]))

    # Worst nets
    for label, column_a, column_b, unit in (("capacitance", 1, 2, "fF"), ("resistance", 3, 4, "ohm")):
        ranked = sorted((row for row in long_rows if row[column_b] > 0), key=lambda row: row[column_a] / row[column_b])
        print(f"\n{label} ratio, long nets, lowest and highest")
        for row in ranked[:arguments.worst] + ranked[-arguments.worst:]:
            print(f"  {row[column_a] / row[column_b]:7.4f}  {row[column_a]:10.2f} {unit}  {row[column_b]:10.2f} {unit}  {row[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

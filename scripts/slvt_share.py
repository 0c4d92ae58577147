#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slvt_share.py : share of SLVT cells among standard cells
# ---------------------------------------------------------------------------

import argparse
import sys
from collections import Counter

from layout_cells import STANDARD_CELL, CheckError, default_lefs, is_spare, logic_cells, read_components, read_masters

LIMIT_PCT = 25.0


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a DEF.")
    parser.add_argument("def_file", help="routed (or placed) DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF files (default the platform's)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help=f"limit in percent (default {LIMIT_PCT})")
    arguments = parser.parse_args()

    try:
        masters = read_masters(arguments.lef or default_lefs())
        placed = logic_cells(read_components(arguments.def_file), masters)

        # Spares are all RVT, so counting them would dilute the share.
        spares = [cell for cell in placed if is_spare(cell[0])]
        cells = [cell for cell in placed if not is_spare(cell[0])]
        if not cells:
            raise CheckError("the DEF holds no standard cell but spares")
    except (CheckError, OSError, ValueError) as error:
        print(f"slvt_share: ERROR {error}")
        return 2

    counts = Counter()
    areas = Counter()
    for _, master, area in cells:
        vt = STANDARD_CELL.match(master).group(1)
        counts[vt] += 1
        areas[vt] += area
    total_area = sum(areas.values())
    for vt in ("L", "R", "SL"):
        print(f"slvt_share: {vt:<3} {counts[vt]:7d} cells {100.0 * counts[vt] / len(cells):5.1f}%"
              f"   {areas[vt]:9.1f} um2 {100.0 * areas[vt] / total_area:5.1f}%")

    print(f"slvt_share: {len(spares)} spare and tie cells apart,"
          f" {sum(1 for _, master, _ in spares if STANDARD_CELL.match(master).group(1) == 'SL')} of them SLVT")

    share = 100.0 * counts["SL"] / len(cells)
    if share > arguments.limit:
        print(f"slvt_share: FAIL {share:.2f}% of {len(cells)} cells are SLVT, limit {arguments.limit:g}%")
        return 1
    print(f"slvt_share: PASS {share:.2f}% of {len(cells)} cells are SLVT, limit {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

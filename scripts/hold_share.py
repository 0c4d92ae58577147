#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_share.py : hold buffer area against standard-cell area
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

from layout_cells import CheckError, default_lefs, is_spare, logic_cells, read_components, read_masters

LIMIT_PCT = 7.0

# Hold repair names each cell that it inserts hold<number>.
HOLD_CELL = r"hold\d+"
REPEATER  = re.compile(r"^(BUF|HB|INV)")


def main():
    parser = argparse.ArgumentParser(description="Share of hold buffers in the standard-cell area of a DEF.")
    parser.add_argument("def_file", help="routed (or placed) DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF files (default the platform's)")
    parser.add_argument("--pattern", default=HOLD_CELL, help=f"instance names of hold cells (default {HOLD_CELL})")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help=f"limit in percent (default {LIMIT_PCT})")
    arguments = parser.parse_args()

    try:
        masters = read_masters(arguments.lef or default_lefs())
        placed = logic_cells(read_components(arguments.def_file), masters)
        pattern = re.compile(arguments.pattern)

        # Spares and their ties are neither hold cells nor part of the area
        # that the limit is taken over, whatever their names match.
        spares = [cell for cell in placed if is_spare(cell[0])]
        cells = [cell for cell in placed if not is_spare(cell[0])]
        if not cells:
            raise CheckError("the DEF holds no standard cell but spares")
        hold = [(inst, master, area) for inst, master, area in cells if pattern.fullmatch(inst)]
        strays = [f"{inst} ({master})" for inst, master, _ in hold if not REPEATER.match(master)]
        if strays:
            raise CheckError(f"{len(strays)} cells named as hold cells are no buffers, first {strays[0]}")
    except (CheckError, OSError, ValueError, re.error) as error:
        print(f"hold_share: ERROR {error}")
        return 2

    total = sum(area for _, _, area in cells)
    hold_area = sum(area for _, _, area in hold)
    share = 100.0 * hold_area / total
    masters_used = Counter(master for _, master, _ in hold)
    print(f"hold_share: {len(hold)} hold cells of {len(cells)} standard cells,"
          f" {hold_area:.1f} of {total:.1f} um2")
    print(f"hold_share: {len(spares)} spare and tie cells apart, {sum(area for _, _, area in spares):.1f} um2")
    for master, count in masters_used.most_common():
        print(f"hold_share:   {master:<24} {count:6d}")
    if not hold:
        print(f"hold_share: note: no instance matches {arguments.pattern}; a layout before hold repair has none")
    if share >= arguments.limit:
        print(f"hold_share: FAIL {share:.2f}% of cell area, limit under {arguments.limit:g}%")
        return 1
    print(f"hold_share: PASS {share:.2f}% of cell area, limit under {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

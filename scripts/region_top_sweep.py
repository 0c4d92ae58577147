#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# region_top_sweep.py : port cut regions with the wrap bit moved
# ---------------------------------------------------------------------------

import argparse
import os
import sys

MODEL = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model")
sys.path.insert(0, MODEL)

import update                                         # noqa: E402
from classify import Tables                           # noqa: E402
from formats import FIELD_WIDTHS, Cut, Rule, inner_node, leaf_node  # noqa: E402

PORT_FIELDS = (3, 4)
RELATIONS = ("same block", "wraps at the top bit", "wraps above it")
MODEL_REGION = update.cut_region


# The region as it comes out with bit 0 of the position held at 1 in the
# sum that gives the wrap bit (position + count), as mutant 4 of seed 5 has
# it in region 0 of the update engine.
def moved_region(rule, cut):
    if cut.field not in PORT_FIELDS or cut.log2count == 0:
        return MODEL_REGION(rule, cut)
    count = cut.log2count
    position = cut.position
    mask = (1 << count) - 1
    low, high = ((rule.src_port_low, rule.src_port_high) if cut.field == 3
                 else (rule.dst_port_low, rule.dst_port_high))
    top = (position | 1) + count
    if (low >> top) != (high >> top):
        return 0, mask
    lo = (low >> position) & mask
    hi = (high >> position) & mask
    if lo > hi:
        return None
    return lo, hi


def port_rule(field, low, high):
    if field == 3:
        return Rule(src_port_low=low, src_port_high=high)
    return Rule(dst_port_low=low, dst_port_high=high)


# Both regions depend only on the window bits of each end and on whether the
# ends agree above the window and above its top bit, so one range for each
# pair of window values and each relation covers every port range. Bits below
# the window are set in the high end and clear in the low end.
def port_ranges(position, count):
    mask = (1 << count) - 1
    width = FIELD_WIDTHS[3]
    for relation, above in enumerate((0, 1, 2)):
        if ((above << count | mask) << position) >> width:
            continue
        for window_low in range(mask + 1):
            for window_high in range(mask + 1):
                low = window_low << position
                high = ((above << count | window_high) << position) | ((1 << position) - 1)
                if low <= high:
                    yield relation, window_low, window_high, low, high


# One level of leaves, each on its own bucket, below a root that makes the cut
def one_level_tables(cut):
    tables = Tables()
    tables.root = inner_node(cut, Cut(), 0).encode()
    for child in range(1 << cut.log2count):
        tables.set_node(1, child, leaf_node(child).encode())
    return tables


def buckets_written(tables, rule, region):
    update.cut_region = region
    try:
        empty, marked = update.region_walk(tables, rule)
    finally:
        update.cut_region = MODEL_REGION
    return empty, marked


def main():
    parser = argparse.ArgumentParser(description="Compare the model's region of a port cut with the region that "
                                                 "comes out when bit 0 of the position is held at 1 in the wrap "
                                                 "bit's sum, for every cut count and bit position.")
    parser.add_argument("--fields", type=int, nargs="+", default=list(PORT_FIELDS), choices=PORT_FIELDS)
    arguments = parser.parse_args()

    print(f"region_top_sweep: {'field':>5} {'count':>5} {'positions':>9} {'changed at':>10} "
          f"{'ranges':>7} {'changed':>7} {'buckets':>7} {'unexpected':>10}")
    totals = {"ranges": 0, "changed": 0, "buckets": 0, "unexpected": 0}
    changed_by_relation = [0, 0, 0]
    examples = {}
    for field in arguments.fields:
        for count in range(8):
            positions = range(FIELD_WIDTHS[field] - count + 1)
            changed_positions = []
            row = {"ranges": 0, "changed": 0, "buckets": 0, "unexpected": 0}
            for position in positions:
                cut = Cut(field, position, count)
                tables = one_level_tables(cut)
                mask = (1 << count) - 1
                changed_here = False
                for relation, window_low, window_high, low, high in port_ranges(position, count):
                    rule = port_rule(field, low, high)
                    model = MODEL_REGION(rule, cut)
                    moved = moved_region(rule, cut)
                    row["ranges"] += 1
                    expected = (count > 0 and position % 2 == 0 and relation == 1
                                and not (window_low == 0 and window_high == mask))
                    if (model != moved) != expected:
                        row["unexpected"] += 1
                    if model == moved:
                        continue
                    row["changed"] += 1
                    changed_by_relation[relation] += 1
                    changed_here = True
                    before = buckets_written(tables, rule, MODEL_REGION)
                    after = buckets_written(tables, rule, moved_region)
                    if before != after:
                        row["buckets"] += 1
                        lost = len(before[1]) - len(after[1])
                        best = examples.get((field, count))
                        if best is None or lost > best[0] or (lost == best[0] and position < best[1]):
                            examples[(field, count)] = (lost, position, low, high, len(before[1]), len(after[1]))
                if changed_here:
                    changed_positions.append(position)
            for key in totals:
                totals[key] += row[key]
            even = [position for position in positions if position % 2 == 0]
            where = ("none" if not changed_positions else
                     "even" if changed_positions == [p for p in even if p + count < FIELD_WIDTHS[field]]
                     else ",".join(str(position) for position in changed_positions))
            print(f"region_top_sweep: {field:>5} {count:>5} {len(positions):>9} {where:>10} "
                  f"{row['ranges']:>7} {row['changed']:>7} {row['buckets']:>7} {row['unexpected']:>10}")

    for (field, count), (lost, position, low, high, before, after) in sorted(examples.items()):
        print(f"region_top_sweep: field {field} count {count}: position {position}, ports {low:#06x} to {high:#06x} "
              f"reach {before} buckets in the model and {after} with the moved bit")
    print(f"region_top_sweep: {totals['ranges']} ranges, {totals['changed']} regions changed "
          f"({', '.join(f'{number} {name}' for number, name in zip(changed_by_relation, RELATIONS))}), "
          f"{totals['buckets']} with other buckets written, {totals['unexpected']} against the stated condition")
    return 1 if totals["unexpected"] else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slack_compare.py : endpoint slacks of two timing runs compared
# ---------------------------------------------------------------------------

import argparse
import statistics
import sys


class SlackError(Exception):
    pass


def read_slacks(path):
    """Slack in ps by (max or min, endpoint), from rc_timing.tcl's TSV."""
    slacks = {}
    try:
        handle = open(path)
    except OSError as error:
        raise SlackError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 4 or fields[0] not in ("max", "min"):
                    raise ValueError("expected side, slack, endpoint and startpoint")
                slacks[(fields[0], fields[2])] = float(fields[1]) * 1e3
            except ValueError as error:
                raise SlackError(f"{path}:{number}: {error}: {line.strip()[:80]}")
    if not slacks:
        raise SlackError(f"{path}: no slack read")
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, round(fraction * (len(ordered) - 1)))]


def main():
    parser = argparse.ArgumentParser(description="Compare the endpoint slacks of two timing runs.")
    parser.add_argument("first", help="run under test (the flow's SPEF)")
    parser.add_argument("second", help="reference run (sign-off's SPEF)")
    parser.add_argument("--side", choices=("max", "min"), required=True, help="setup (max) or hold (min)")
    parser.add_argument("--count", type=int, default=300, help="worst endpoints of the reference compared")
    parser.add_argument("--worst", type=int, default=8, help="endpoints listed at each end")
    arguments = parser.parse_args()

    try:
        first = read_slacks(arguments.first)
        second = read_slacks(arguments.second)
    except SlackError as error:
        print(f"slack_compare: FAIL {error}")
        return 1

    ranked = sorted((slack, end) for (side, end), slack in second.items() if side == arguments.side)
    chosen = ranked[:arguments.count]
    missing = [end for slack, end in chosen if (arguments.side, end) not in first]
    if len(chosen) < arguments.count or missing:
        print(f"slack_compare: FAIL {len(chosen)} endpoints in the reference, {len(missing)} of them not timed in the first run")
        return 1

    differences = [(first[(arguments.side, end)] - slack, end, slack) for slack, end in chosen]
    values = [difference for difference, end, slack in differences]
    worst_first = min(slack for (side, end), slack in first.items() if side == arguments.side)
    print(f"slack_compare: {arguments.side}, worst {len(chosen)} endpoints of the reference, "
          f"slack of the first run less the reference's (ps)")
    print(f"  worst slack      {worst_first:8.2f} {chosen[0][0]:8.2f}")
    print(f"  mean             {statistics.mean(values):8.2f}")
    print(f"  std deviation    {statistics.pstdev(values):8.2f}")
    print(f"  median           {statistics.median(values):8.2f}")
    print(f"  p5, p95          {percentile(values, 0.05):8.2f} {percentile(values, 0.95):8.2f}")
    print(f"  min, max         {min(values):8.2f} {max(values):8.2f}")
    differences.sort()
    print("  endpoints at each end: difference, reference slack, endpoint")
    for difference, end, slack in differences[:arguments.worst] + differences[-arguments.worst:]:
        print(f"  {difference:8.2f} {slack:8.2f}  {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# readback_bad_inputs.py : read-back check on stuck SRAM data bits
# ---------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from reset_4state_sim import add_level_arguments  # noqa: E402

CHECK = os.path.join(HERE, "readback_check.py")
MISMATCH = re.compile(r"readback: MISMATCH (?P<entry>.+), copy (?P<copy>\d+), bits (?P<bits>[\d ]+), "
                      r"wrote 0x(?P<wrote>[0-9a-fxz]+), read 0x(?P<read>[0-9a-fxz]+)$")

NUMBER = r"\d+"
RULE_BITS = 160
BUCKET_SRAM_BITS = 128


def main():
    parser = argparse.ArgumentParser(description="Run the read-back check with stuck SRAM data bits, each of "
                                                 "which it must fail on the one entry that the bit spoils.")
    parser.add_argument("--rtl", default="rtl", help="RTL folder (default rtl)")
    add_level_arguments(parser)
    parser.add_argument("--work", default="build/checks/readback/bad_inputs", help="work folder")
    parser.add_argument("--seed", type=int, default=1, help="seed (default 1)")
    arguments = parser.parse_args()
    level = ["--top", arguments.top, "--pipes", str(arguments.pipes), "--scan-chains", str(arguments.scan_chains)]
    for define in arguments.define:
        level += ["--define", define]

    # The node faults sit in the last pipeline, pipeline 1 of the slice and
    # pipeline 0 of the derivative, and the others in pipeline 0.
    last_pipe = arguments.pipes - 1

    # Bit 40 of bucket SRAM 3 is bucket bit 424, which is bit 104 of slot 2
    bucket_bit = 3 * BUCKET_SRAM_BITS + 40
    cases = [
        ("node_write_bit19_low", f"L4 bank 0 address {NUMBER}", last_pipe, 19, 0),
        ("bucket_write_bit40_high", f"bucket {NUMBER} slot {bucket_bit // RULE_BITS}", 0, bucket_bit % RULE_BITS, 1),
        ("action_write_bit13_high", f"action bank 2 index {NUMBER}", 0, 13, 1),
        ("node_read_bit45_low", f"L2 address {NUMBER}", last_pipe, 45, 0),
        ("bucket_shift_slot4", f"bucket {NUMBER} slot 4", last_pipe, None, 1),
        ("region1_dst_open", "bucket 4[0-3] slot [01]", None, "insert", None),
    ]

    # Cut 1 on dst IP is case 6 of the inserts, whose buckets are 40 to 43
    insert_fault = re.compile(r"readback: FAULT RULE_INSERT wide, cut 1 field 1 wrote \d+ buckets, expected 4 ")

    failures = []
    for fault, entry, copy, position, stuck in cases:
        case_work = os.path.join(arguments.work, fault)
        result = subprocess.run([sys.executable, CHECK, "--rtl", arguments.rtl, *level, "--build", case_work,
                                 "--seed", str(arguments.seed), "--fault", fault], capture_output=True, text=True)
        lines = result.stdout.strip().splitlines()
        last = lines[-1] if lines else ""
        found = [MISMATCH.match(line) for line in lines if line.startswith("readback: MISMATCH")]
        others = [line for line in lines if line.startswith(("readback: FAULT", "readback: ERROR"))]

        # Each mismatch must lie on the expected entry and copy, in the one
        # bit, written opposite to the stuck value and read at it. Rules are
        # read twice, before and after they are written again.
        expected = f"{entry.replace(NUMBER, 'N')}, copy {copy}" + ("" if not isinstance(position, int) else f", bit {position}")
        verdict = "fails as it must"
        if result.returncode != 1:
            verdict = f"exit {result.returncode}, expected 1"
        elif not any(line.startswith(f"readback: fault {fault},") for line in lines):
            verdict = "the fault was not applied"
        elif position == "insert":
            if len(others) != 1 or not insert_fault.match(others[0]):
                verdict = f"{len(others)} faults, expected only the wide insert of cut 1 field 1 short of 4 buckets"
            elif not found or None in found or any(not re.fullmatch(entry, match["entry"]) for match in found):
                verdict = f"mismatches outside {entry} or none"
        elif others:
            verdict = f"fails for another reason ({others[0]})"
        elif not 1 <= len(found) <= (2 if "bucket" in entry else 1) or None in found:
            verdict = f"{len(found)} mismatches, expected {'one or two' if 'bucket' in entry else 'one'} on {expected}"
        for match in found if verdict == "fails as it must" and position != "insert" else []:
            if not re.fullmatch(entry, match["entry"]) or int(match["copy"]) != copy:
                verdict = f"fails on {match['entry']}, copy {match['copy']}, expected {expected}"
            elif position is None:
                # Slot 4 takes the OR of its rule and that of slot 5, so its
                # bits may only rise.
                if "x" in match["read"] or int(match["wrote"], 16) & ~int(match["read"], 16):
                    verdict = f"{match['entry']} read {match['read']}, expected its rule with bits of slot 5 added"
            else:
                wrote = int(match["wrote"], 16) >> position & 1 if "x" not in match["wrote"] else None
                read = int(match["read"], 16) >> position & 1 if "x" not in match["read"] else None
                if match["bits"].split() != [str(position)]:
                    verdict = f"fails on {match['entry']}, bits {match['bits']}, expected {expected}"
                elif wrote != 1 - stuck or read != stuck:
                    verdict = f"bit {position} wrote {wrote} and read {read}, expected {1 - stuck} and {stuck}"
        print(f"readback_bad_inputs: {fault}: {verdict} ({last})")
        for line in lines:
            if line.startswith(("readback: MISMATCH", "readback: FAULT", "readback: ERROR")):
                print(f"readback_bad_inputs:   {line}")
        if verdict != "fails as it must":
            failures.append(fault)

    if failures:
        print(f"readback_bad_inputs: FAIL, the check passed or broke on {len(failures)} faults: {', '.join(failures)}")
        return 1
    print(f"readback_bad_inputs: PASS, the check failed on the expected entry for every fault ({len(cases)} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

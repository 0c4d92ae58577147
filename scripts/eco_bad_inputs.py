#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_bad_inputs.py : patch checks run on spoiled copies
# ---------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def spoil(text, pattern, replacement, label):
    spoiled, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise ValueError(f"{label}: nothing to spoil")
    return spoiled


def run(command, env=None):
    result = subprocess.run(command, capture_output=True, text=True, env=env)
    last = (result.stdout.strip().splitlines() or [""])[-1]
    return result.returncode, last


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the release")
    parser.add_argument("--final", required=True, help="patched DEF")
    parser.add_argument("--netlist", required=True, help="patched netlist, beside its scan_chains.txt")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    final = open(arguments.final).read()
    cases = []

    # A cell moved by one site
    moved = spoil(final, r"^(\s+- spare_ahb_nor2_0 \S+ .*?\( )(\d+)( \d+ \))",
                  lambda match: f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}", "moved cell")
    cases.append(("cell moved", "moved.def", moved, ["eco_layers.py", arguments.base]))

    # A strap of M8 shortened
    strap = spoil(final, r"^(\s+NEW M8 544 \+ SHAPE STRIPE \( )(\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) + 108}",
                  "M8 strap")
    cases.append(("M8 shape changed", "strap.def", strap, ["eco_layers.py", arguments.base]))

    # A used spare's input on another net than the patch's
    rewired = spoil(final, r"\( spare_ahb_nor2_1 B \)", "", "spare pin")
    rewired = spoil(rewired, r"^(\s+- recut_set )", r"\1( spare_ahb_nor2_1 B ) ", "spare pin")
    cases.append(("spare wired off the patch", "rewired.def", rewired, ["spare_cells.py"]))

    failures = []
    env = dict(os.environ, LAYOUT_PATCH=arguments.patch)
    for label, name, text, command in cases:
        path = os.path.join(arguments.work, name)
        open(path, "w").write(text)
        script = os.path.join(HERE, command[0])
        if command[0] == "eco_layers.py":
            status, last = run([sys.executable, script, command[1], path], env)
        else:
            status, last = run([sys.executable, script, path], env)
        verdict = "fails as it must" if status == 1 else f"exit {status}, expected 1"
        print(f"eco_bad_inputs: {label}: {command[0]} {verdict} ({last})")
        if status != 1:
            failures.append(label)

    # Two chain positions swapped
    chains_dir = os.path.join(arguments.work, "chains")
    os.makedirs(chains_dir, exist_ok=True)
    netlist = os.path.join(chains_dir, os.path.basename(arguments.netlist))
    shutil.copyfile(arguments.netlist, netlist)
    order = open(os.path.join(os.path.dirname(arguments.netlist), "scan_chains.txt")).read()
    first = re.search(r"^22 (\d+) spare_ahb_flop_0 (\S+)$", order, re.M)
    second = re.search(r"^22 (\d+) spare_ahb_flop_1 (\S+)$", order, re.M)
    if not first or not second:
        print("eco_bad_inputs: the chain order has no patch flops on chain 22")
        return 2
    order = order.replace(first.group(0), f"22 {first.group(1)} SWAP {first.group(2)}")
    order = order.replace(second.group(0), f"22 {second.group(1)} spare_ahb_flop_0 {second.group(2)}")
    order = order.replace(f"22 {first.group(1)} SWAP", f"22 {first.group(1)} spare_ahb_flop_1")
    open(os.path.join(chains_dir, "scan_chains.txt"), "w").write(order)
    status, last = run([sys.executable, os.path.join(HERE, "scan_shift_sim.py"), netlist], env)
    verdict = "fails as it must" if status == 1 else f"exit {status}, expected 1"
    print(f"eco_bad_inputs: chain order swapped: scan_shift_sim.py {verdict} ({last})")
    if status != 1:
        failures.append("chain order swapped")

    if failures:
        print(f"eco_bad_inputs: FAIL, {len(failures)} checks passed a spoiled input: {', '.join(failures)}")
        return 1
    print(f"eco_bad_inputs: PASS, every patch check failed on its spoiled input ({len(cases) + 1} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

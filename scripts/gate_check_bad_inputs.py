#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gate_check_bad_inputs.py : clock gate check on spoiled copies
# ---------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "gate_check.py")
MONITOR = os.path.join(HERE, "gate_monitor.sv")
PIPE1_GATE = "gen_pipe[1].u_pipe.u_clock_gate"


def spoil(text, pattern, replacement, label):
    spoiled, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise ValueError(f"{label}: nothing to spoil")
    return spoiled


def main():
    parser = argparse.ArgumentParser(description="Run the clock gate check on spoiled copies, each of which "
                                                 "it must fail.")
    parser.add_argument("--rtl", default="rtl", help="RTL folder (default rtl)")
    parser.add_argument("--work", default="build/checks/gate_bad_inputs", help="work folder")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    wrapper = open(os.path.join(arguments.rtl, "clock_gate.sv")).read()
    monitor = open(MONITOR).read()
    cases = []

    # Every gate held open
    held = spoil(wrapper, r"^(\s*\.ENA\s*)\(enable\)", r"\1(1'b1)", "enable pin")
    cases.append(("every gate held open", "--gate", "clock_gate.sv", held, None))

    # Pipeline 1's gate alone held open, as mutant 18 of seed 5 does
    alone = spoil(wrapper, r"^(\s*)(ICGx1_\S+ u_icg \()",
                  rf"""\1logic hold_open;\n\n\1initial hold_open = ($sformatf("%m") == "gate_check_tb.u_slice.{PIPE1_GATE}");\n\n\1\2""",
                  "cell instance")
    alone = spoil(alone, r"^(\s*\.ENA\s*)\(enable\)", r"\1(enable | hold_open)", "enable pin")
    cases.append(("pipeline 1's gate held open", "--gate", "clock_gate_pipe1.sv", alone, PIPE1_GATE))

    # No monitor bound, so no gate is found
    unbound = spoil(monitor, r"^bind clock_gate gate_monitor u_gate_monitor \((.|\n)*?\);\n", "", "bind")
    cases.append(("no monitor bound", "--monitor", "gate_monitor_unbound.sv", unbound, None))

    failures = []
    for label, option, name, text, only in cases:
        case_work = os.path.join(arguments.work, os.path.splitext(name)[0])
        os.makedirs(case_work, exist_ok=True)
        path = os.path.join(case_work, name)
        open(path, "w").write(text)
        result = subprocess.run([sys.executable, CHECK, "--rtl", arguments.rtl, option, path, "--build", case_work],
                                capture_output=True, text=True)
        lines = result.stdout.strip().splitlines()
        last = lines[-1] if lines else ""
        faulty = [line.split()[1] for line in lines if re.match(r"gate_check: \S+ .*FAULT", line)
                  and not line.startswith("gate_check: FAULT")]
        verdict = "fails as it must" if result.returncode == 1 else f"exit {result.returncode}, expected 1"
        if result.returncode == 1 and only and faulty != [only]:
            verdict = f"fails on {', '.join(faulty) or 'no gate'}, expected {only} alone"
        print(f"gate_bad_inputs: {label}: {verdict} ({last})")
        for line in lines:
            if "FAULT" in line:
                print(f"gate_bad_inputs:   {line}")
        if not verdict.startswith("fails as it must"):
            failures.append(label)

    if failures:
        print(f"gate_bad_inputs: FAIL, the check passed or broke on {len(failures)} spoiled inputs: {', '.join(failures)}")
        return 1
    print(f"gate_bad_inputs: PASS, the check failed on every spoiled input ({len(cases)} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

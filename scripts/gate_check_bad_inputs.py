#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gate_check_bad_inputs.py : clock gate check on spoiled copies
# ---------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from reset_4state_sim import add_level_arguments  # noqa: E402

CHECK = os.path.join(HERE, "gate_check.py")
MONITOR = os.path.join(HERE, "gate_monitor.sv")
EVERY_GATE = None


def pipe_scope(index):
    return f"gen_pipe[{index}].u_pipe"


def spoil(text, pattern, replacement, label):
    spoiled, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise ValueError(f"{label}: nothing to spoil")
    return spoiled


def main():
    parser = argparse.ArgumentParser(description="Run the clock gate check on spoiled copies, each of which "
                                                 "it must fail.")
    parser.add_argument("--rtl", default="rtl", help="RTL folder (default rtl)")
    add_level_arguments(parser)
    parser.add_argument("--work", default="build/checks/gate_bad_inputs", help="work folder")
    arguments = parser.parse_args()
    level = ["--top", arguments.top, "--pipes", str(arguments.pipes), "--scan-chains", str(arguments.scan_chains)]
    for define in arguments.define:
        level += ["--define", define]

    # The single-pipeline cases spoil the last pipeline, which is pipeline 1
    # of the slice and pipeline 0 of the one-pipeline derivative.
    last_pipe = arguments.pipes - 1
    last_gate = f"{pipe_scope(last_pipe)}.u_clock_gate"
    last_slot_gate = f"{pipe_scope(last_pipe)}.u_slot_gate"
    pipe_gates = [f"{pipe_scope(index)}.u_clock_gate" for index in range(arguments.pipes)]

    os.makedirs(arguments.work, exist_ok=True)
    wrapper = open(os.path.join(arguments.rtl, "clock_gate.sv")).read()
    monitor = open(MONITOR).read()
    cases = []

    # Every gate held open, so every gate that the check lists must fail
    held = spoil(wrapper, r"^(\s*\.ENA\s*)\(enable\)", r"\1(1'b1)", "enable pin")
    cases.append(("every gate held open", "--gate", "clock_gate.sv", held, EVERY_GATE, "edges passed while closed"))

    # The last pipeline's gate alone held open, as mutant 18 of seed 5 holds
    # pipeline 1's
    alone = spoil(wrapper, r"^(\s*)(ICGx1_\S+ u_icg \()",
                  rf"""\1logic hold_open;\n\n\1initial hold_open = ($sformatf("%m") == "gate_check_tb.u_slice.{last_gate}");\n\n\1\2""",
                  "cell instance")
    alone = spoil(alone, r"^(\s*\.ENA\s*)\(enable\)", r"\1(enable | hold_open)", "enable pin")
    cases.append((f"pipeline {last_pipe}'s gate held open", "--gate", f"clock_gate_pipe{last_pipe}.sv", alone, [last_gate],
                  "edges passed while closed"))

    # No monitor bound, so no gate is found
    unbound = spoil(monitor, r"^bind clock_gate gate_monitor u_gate_monitor \((.|\n)*?\);\n", "", "bind")
    cases.append(("no monitor bound", "--monitor", "gate_monitor_unbound.sv", unbound, [], "no clock_gate instance found"))

    # Every pipeline's busy flag held at 1 once set, so its gate stays open
    # after the first key
    pipe = open(os.path.join(arguments.rtl, "cls_pipe.sv")).read()
    busy = spoil(pipe, r"^(\s*busy <= )occupied;", r"\g<1>1'b1;", "busy flag")
    cases.append(("pipeline busy flags held at 1", "--rtl", "cls_pipe.sv", busy, pipe_gates,
                  "never closes after it opened"))

    # The last pipeline's slot busy flag held at 1, as mutants 108 of seed 2
    # and 97 of seed 4 of release 1.3 hold pipeline 1's. Its gate then opens
    # with the pipeline's gate, and is judged against it.
    slot = spoil(pipe, r"^(\s*)(logic slot_busy;)",
                 rf"""\1\2\n\1logic hold_slot;\n\n\1initial hold_slot = ($sformatf("%m") == "gate_check_tb.u_slice.{pipe_scope(last_pipe)}");""",
                 "slot flag")
    slot = spoil(slot, r"^(\s*slot_next = in_slot_valid);", r"\1 | hold_slot;", "slot flag")
    cases.append((f"pipeline {last_pipe}'s slot busy flag held at 1", "--rtl", "cls_pipe.sv", slot, [last_slot_gate],
                  "closed in fewer than 100 cycles while its unit gate is open"))

    failures = []
    for label, option, name, text, gates, reason in cases:
        case_work = os.path.join(arguments.work, re.sub(r"\W+", "_", label).strip("_"))
        os.makedirs(case_work, exist_ok=True)
        rtl = arguments.rtl
        if option == "--rtl":
            rtl = os.path.join(case_work, "rtl")
            shutil.rmtree(rtl, ignore_errors=True)
            shutil.copytree(arguments.rtl, rtl)
            path = os.path.join(rtl, name)
            extra = []
        else:
            path = os.path.join(case_work, name)
            extra = [option, path]
        open(path, "w").write(text)
        result = subprocess.run([sys.executable, CHECK, "--rtl", rtl, *level, *extra, "--build", case_work],
                                capture_output=True, text=True)
        lines = result.stdout.strip().splitlines()
        last = lines[-1] if lines else ""
        faulty = [line.split()[1] for line in lines if re.match(r"gate_check: \S+ .*FAULT", line)
                  and not line.startswith("gate_check: FAULT")]
        if gates is EVERY_GATE:
            gates = [line.split()[1] for line in lines if re.match(r"gate_check: \S+ +\d+ +\d+ +\d+ +\d+", line)]
            if not gates:
                gates = ["every gate"]
        verdict = "fails as it must" if result.returncode == 1 else f"exit {result.returncode}, expected 1"
        if result.returncode == 1 and sorted(faulty) != sorted(gates):
            verdict = f"fails on {', '.join(faulty) or 'no gate'}, expected {', '.join(gates) or 'no gate'}"
        elif result.returncode == 1 and reason not in result.stdout:
            verdict = f"fails for another reason, expected '{reason}'"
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

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gate_check.py : clock gate edges against their enables
# ---------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from reset_4state_sim import CheckError, add_level_arguments, level_lines, rtl_files  # noqa: E402

PACKAGE = os.path.join(HERE, "gate_check_pkg.sv")
MONITOR = os.path.join(HERE, "gate_monitor.sv")
HARNESS = os.path.join(HERE, "gate_check_tb.sv")
KIT_MODELS = ("asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v")
WRAPPER = "clock_gate.sv"


def cell_folder(cells):
    if cells:
        return cells
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set and no --cells was given")
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")


def write_file_list(arguments, build):
    lines = []
    cells = cell_folder(arguments.cells)
    for name in KIT_MODELS:
        path = os.path.join(cells, name)
        if not os.path.isfile(path):
            raise CheckError(f"no cell model {path}")
        lines.append(f"-v {path}")

    macros = sorted(os.path.join(arguments.macros, name) for name in os.listdir(arguments.macros)
                    if name.endswith((".v", ".sv"))) if os.path.isdir(arguments.macros) else []
    if not macros:
        raise CheckError(f"no SRAM models in {arguments.macros}")

    # The wrapper may be swapped for another copy, which is how a bad input
    # gets in without touching rtl/.
    sources = rtl_files(arguments.rtl)
    if arguments.gate:
        if not os.path.isfile(arguments.gate):
            raise CheckError(f"no wrapper {arguments.gate}")
        wrappers = [path for path in sources if os.path.basename(path) == WRAPPER]
        if len(wrappers) != 1:
            raise CheckError(f"{arguments.rtl} has no {WRAPPER} to replace")
        sources[sources.index(wrappers[0])] = arguments.gate
    for path in (arguments.monitor, PACKAGE, HARNESS):
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")

    lines.append(f"+incdir+{os.path.abspath(arguments.rtl)}")
    lines += level_lines(arguments, rtl=True)
    lines += [os.path.abspath(path) for path in [PACKAGE] + macros + sources + [arguments.monitor, HARNESS]]
    file_list = os.path.join(build, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(lines) + "\n")
    return file_list


def main():
    parser = argparse.ArgumentParser(description="Simulate idle periods, key bursts and table commands, and "
                                                 "check that no clock gate passes an edge while its enable is low.")
    parser.add_argument("--rtl", default="rtl", help="RTL folder (default rtl)")
    parser.add_argument("--gate", help="clock gate wrapper to use in place of the one in the RTL folder")
    parser.add_argument("--monitor", default=MONITOR, help="monitor and its bind (default scripts/gate_monitor.sv)")
    add_level_arguments(parser)
    parser.add_argument("--macros", default="sim/macros", help="folder of the SRAM models")
    parser.add_argument("--cells", default=None, help="folder of the kit's cell models")
    parser.add_argument("--build", default="build/checks/gate_check", help="work folder")
    parser.add_argument("--seed", type=int, default=1, help="seed (default 1)")
    arguments = parser.parse_args()

    try:
        command = os.environ.get("SIM_RTL")
        if not command:
            raise CheckError("SIM_RTL is not set (the simulator command, from tools/sim.mk)")
        build = os.path.abspath(arguments.build)
        os.makedirs(build, exist_ok=True)
        file_list = write_file_list(arguments, build)
        words = shlex.split(command.format(files=file_list, top="gate_check_tb", seed=arguments.seed))
        log_path = os.path.join(build, f"gate_seed{arguments.seed}.log")
        with open(log_path, "w") as log:
            result = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, timeout=600)
        log = open(log_path).read()
    except subprocess.TimeoutExpired:
        print("gate_check: ERROR the simulation took more than 600 s")
        return 2
    except (CheckError, OSError) as error:
        print(f"gate_check: ERROR {error}")
        return 2

    lines = [line[line.index("gate_check:"):] for line in log.splitlines() if "gate_check:" in line]
    for line in lines:
        if not line.startswith("gate_check: FAIL") and not line.startswith("gate_check: PASS"):
            print(line)
    passed = [line for line in lines if line.startswith("gate_check: PASS")]
    failed = [line for line in lines if line.startswith("gate_check: FAIL")]
    if failed:
        print(failed[0] + f", seed {arguments.seed}")
        return 1
    if result.returncode != 0 or not passed:
        print(f"gate_check: ERROR the simulator ended with {result.returncode} and no verdict, see {log_path}")
        print("\n".join(log.splitlines()[-15:]))
        return 2
    print(passed[0] + f", seed {arguments.seed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

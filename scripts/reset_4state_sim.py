#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_4state_sim.py : four-state reset simulation of the control outputs
# ---------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from scan_shift_sim import write_cell_models  # noqa: E402

HARNESS = os.path.join(HERE, "reset_4state_tb.sv")
KIT_MODELS = ("asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v")


class CheckError(Exception):
    pass


# The level's top, sizes and defines come from make (flow/design.mk).
def add_level_arguments(parser):
    parser.add_argument("--top", required=True, help="top module of the level (DESIGN)")
    parser.add_argument("--pipes", type=int, required=True, help="lookup pipelines of the level (PIPES)")
    parser.add_argument("--scan-chains", type=int, required=True, help="scan chains of the level (SCAN_CHAINS)")
    parser.add_argument("--define", action="append", default=[],
                        help="RTL define NAME=VALUE of the level, may be repeated (RTL_DEFINES)")


# The harnesses instantiate the top by the macro DESIGN_TOP and size their
# ports by PIPES and SCAN_CHAINS.
def level_lines(arguments, rtl):
    if arguments.pipes < 1 or arguments.scan_chains < 1:
        raise CheckError(f"{arguments.pipes} pipelines and {arguments.scan_chains} scan chains")
    lines = [f"+define+DESIGN_TOP={arguments.top}"]
    if rtl:
        lines += [f"+define+{define}" for define in arguments.define]
    lines += [f"-G PIPES={arguments.pipes}", f"-G SCAN_CHAINS={arguments.scan_chains}"]
    return lines


# The package comes first, because the other units import it.
def rtl_files(folder):
    if not os.path.isdir(folder):
        raise CheckError(f"no RTL folder {folder}")
    files = sorted(name for name in os.listdir(folder) if name.endswith(".sv"))
    packages = [name for name in files if name.endswith("_pkg.sv")]
    if not files:
        raise CheckError(f"no RTL in {folder}")
    return [os.path.join(folder, name) for name in packages + [name for name in files if name not in packages]]


def main():
    parser = argparse.ArgumentParser(description="Hold both resets with both clocks running and check that no "
                                                 "control output is unknown.")
    parser.add_argument("--rtl", default="rtl", help="RTL folder (default rtl)")
    parser.add_argument("--netlist", help="gate-level netlist to run instead of the RTL")
    add_level_arguments(parser)
    parser.add_argument("--macros", default="sim/macros", help="folder of the SRAM models")
    parser.add_argument("--cells", default=None, help="folder of the kit's cell models")
    parser.add_argument("--build", default="build/scan/reset", help="work folder")
    parser.add_argument("--seed", type=int, action="append", help="seed, may be repeated (default 1)")
    arguments = parser.parse_args()

    try:
        variable = "SIM_NETLIST" if arguments.netlist else "SIM_RTL"
        command = os.environ.get(variable)
        if not command:
            raise CheckError(f"{variable} is not set (the simulator command, from tools/sim.mk)")
        cells = arguments.cells
        if cells is None:
            if "FLOW_HOME" not in os.environ:
                raise CheckError("FLOW_HOME is not set and no --cells was given")
            cells = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
        build = os.path.abspath(arguments.build)
        os.makedirs(build, exist_ok=True)
        macros = sorted(os.path.join(arguments.macros, name) for name in os.listdir(arguments.macros)
                        if name.endswith((".v", ".sv"))) if os.path.isdir(arguments.macros) else []
        if not macros:
            raise CheckError(f"no SRAM models in {arguments.macros}")

        lines = []
        if arguments.netlist:
            if not os.path.isfile(arguments.netlist):
                raise CheckError(f"no netlist {arguments.netlist}")
            lines += [f"-v {path}" for path in write_cell_models(cells, build)]
            sources = [arguments.netlist]
        else:
            for name in KIT_MODELS:
                path = os.path.join(cells, name)
                if not os.path.isfile(path):
                    raise CheckError(f"no cell model {path}")
                lines.append(f"-v {path}")
            lines.append(f"+incdir+{os.path.abspath(arguments.rtl)}")
            sources = rtl_files(arguments.rtl)
        lines += level_lines(arguments, rtl=not arguments.netlist)
        lines += [os.path.abspath(path) for path in macros + sources + [HARNESS]]
        file_list = os.path.join(build, "files.f")
        with open(file_list, "w") as out:
            out.write("\n".join(lines) + "\n")

        runs = []
        for seed in arguments.seed or [1]:
            words = shlex.split(command.format(files=file_list, top="reset_4state_tb", seed=seed))
            log_path = os.path.join(build, f"reset_seed{seed}.log")
            with open(log_path, "w") as log:
                result = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT)
            runs.append((seed, result.returncode, log_path, open(log_path).read()))
    except (CheckError, OSError) as error:
        print(f"reset_4state: ERROR {error}")
        return 2

    what = f"{arguments.top} netlist" if arguments.netlist else f"{arguments.top} RTL"
    failed = 0
    for seed, returncode, log_path, log in runs:
        for line in log.splitlines():
            if "reset_4state: UNKNOWN" in line:
                print(line[line.index("reset_4state:"):] + f" (seed {seed})")
        passed = re.search(r"reset_4state: PASS.*", log)
        if returncode != 0 or not passed:
            failed += 1
            summary = re.search(r"reset_4state: FAIL, (.*)", log)
            reason = summary.group(1) if summary else f"the simulator ended with {returncode}, see {log_path}"
            print(f"reset_4state: FAIL on the {what}, seed {seed} ({reason})")
            if not summary:
                print("\n".join(log.splitlines()[-15:]))
        else:
            print(f"reset_4state: {what}, seed {seed}: {passed.group(0)[len('reset_4state: '):]}")
    if failed:
        return 1
    print(f"reset_4state: PASS, {len(runs)} run(s) on the {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# readback_check.py : table SRAM data bits written and read back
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
from gate_check import KIT_MODELS, cell_folder  # noqa: E402

HARNESS = os.path.join(HERE, "readback_tb.sv")
TIME_LIMIT = 600

# Every line of the bench starts with one of these after its prefix
KNOWN = re.compile(r"readback: (PASS, |FAIL, |FAULT |MISMATCH |fault \w+, |\d+ entries written, )")
VERDICT = re.compile(r"readback: (PASS|FAIL), .*")
# A line of the simulator's own that reports a fault
ALARM = re.compile(r"\b(error|fatal|assert\w*|segmentation|abort\w*|exception)\b", re.I)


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
    if not os.path.isfile(HARNESS):
        raise CheckError(f"no file {HARNESS}")

    lines.append(f"+incdir+{os.path.abspath(arguments.rtl)}")
    lines += level_lines(arguments, rtl=True)
    lines += [os.path.abspath(path) for path in macros + rtl_files(arguments.rtl) + [HARNESS]]
    file_list = os.path.join(build, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(lines) + "\n")
    return file_list


def main():
    parser = argparse.ArgumentParser(description="Write a pattern and its complement into every table SRAM of "
                                                 "every copy, read them back and compare.")
    parser.add_argument("--rtl", default="rtl", help="RTL folder (default rtl)")
    add_level_arguments(parser)
    parser.add_argument("--macros", default="sim/macros", help="folder of the SRAM models")
    parser.add_argument("--cells", default=None, help="folder of the kit's cell models")
    parser.add_argument("--build", default="build/checks/readback/check", help="work folder")
    parser.add_argument("--seed", type=int, default=1, help="seed (default 1)")
    parser.add_argument("--fault", default="none", help="stuck bit that the bench forces (default none)")
    arguments = parser.parse_args()

    log_path = None
    try:
        command = os.environ.get("SIM_RTL")
        if not command:
            raise CheckError("SIM_RTL is not set (the simulator command, from tools/sim.mk)")
        build = os.path.abspath(arguments.build)
        os.makedirs(build, exist_ok=True)
        file_list = write_file_list(arguments, build)
        words = shlex.split(command.format(files=file_list, top="readback_tb", seed=arguments.seed))
        words.append(f"+fault={arguments.fault}")
        log_path = os.path.join(build, f"readback_seed{arguments.seed}.log")
        with open(log_path, "w") as log:
            result = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
        log = open(log_path).read()
    except subprocess.TimeoutExpired:
        print(f"readback: ERROR the simulation took more than {TIME_LIMIT} s, see {log_path}")
        return 2
    except (CheckError, OSError) as error:
        print(f"readback: ERROR {error}")
        return 2

    # The bench's lines are taken from their prefix on, since the simulator
    # may put a location in front of a $error.
    lines = []
    unparsed = []
    for line in log.splitlines():
        if "readback:" in line:
            own = line[line.index("readback:"):]
            if KNOWN.match(own):
                lines.append(own)
            else:
                unparsed.append(line)
        elif ALARM.search(line):
            unparsed.append(line)

    for line in lines:
        if not VERDICT.match(line):
            print(line)
    verdicts = [line for line in lines if VERDICT.match(line)]
    problems = [line for line in lines if line.startswith(("readback: FAULT", "readback: MISMATCH"))]
    suffix = f", seed {arguments.seed}" + ("" if arguments.fault == "none" else f", fault {arguments.fault}")

    if unparsed:
        print(f"readback: ERROR {len(unparsed)} line(s) of the log not understood, see {log_path}")
        print("\n".join(unparsed[:10]))
        return 2
    if len(verdicts) == 1 and verdicts[0].startswith("readback: FAIL") and result.returncode != 0:
        print(verdicts[0] + suffix)
        return 1
    if len(verdicts) != 1 or result.returncode != 0 or problems or not verdicts[0].startswith("readback: PASS"):
        print(f"readback: ERROR the simulator ended with {result.returncode} and {len(verdicts)} verdict(s), "
              f"see {log_path}")
        print("\n".join(log.splitlines()[-15:]))
        return 2
    print(verdicts[0] + suffix)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_table.py : clock table of the SRAMs at both corners
# ---------------------------------------------------------------------------

import argparse
import csv
import datetime
import glob
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

INSERTION_PS = 380.0
SKEW_PS      = 60.0
WINDOW_PS    = 60.0

# Eight node, ten bucket and four action SRAMs in every pipeline
SRAMS_PER_PIPELINE = 22

# Slow corner for setup, fast corner for hold, as in the flow.
CORNERS = {"WC": "SS", "BC": "FF"}
VTS     = ("LVT", "RVT", "SLVT")
MACROS  = ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32")

# Liberty releases that the platform's corner lists name
FAMILIES  = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
TIMEOUT_S = 1800


class CheckError(Exception):
    pass


# ===========================================================================
# Inputs
# ===========================================================================

def platform_dir():
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set")
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    if not os.path.isdir(path):
        raise CheckError(f"no platform folder {path}")
    return path


def lefs(platform):
    names = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] \
        + [f"{macro}.lef" for macro in MACROS]
    paths = [os.path.join(platform, "lef", name) for name in names]
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no LEF {path}")
    return paths


def libraries(platform, corner):
    process = CORNERS[corner]
    paths = []
    for vt in VTS:
        for family, release in FAMILIES.items():
            found = glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{family}_{vt}_{process}_nldm_{release}.lib*"))
            if len(found) != 1:
                raise CheckError(f"{len(found)} Liberty files for {family} {vt} {process}, 1 expected")
            paths += found
    # The SRAMs have a typical view only, which serves both corners.
    for macro in MACROS:
        path = os.path.join(platform, "lib", "NLDM", f"{macro}.lib")
        if not os.path.isfile(path):
            raise CheckError(f"no Liberty {path}")
        paths.append(path)
    return paths


def spef_for(def_file, given, corner):
    for entry in given:
        name, _, path = entry.partition("=")
        if name not in CORNERS or not path:
            raise CheckError(f"--spef {entry} is not CORNER=FILE with a corner of {', '.join(CORNERS)}")
        if name == corner:
            if not os.path.isfile(path):
                raise CheckError(f"no SPEF {path}")
            return path
    beside = os.path.splitext(def_file)[0] + ".spef"
    return beside if os.path.isfile(beside) else ""


# ===========================================================================
# One corner
# ===========================================================================

def run_corner(arguments, inputs, corner, work):
    raw = os.path.join(work, f"{corner}.txt")
    log = os.path.join(work, f"{corner}.log")
    if os.path.exists(raw):
        os.remove(raw)
    environment = dict(os.environ)
    environment.update(inputs[corner])
    environment.update({"CLOCK_TABLE_CORNER": corner, "CLOCK_TABLE_OUT": raw})
    command = [arguments.timer, "-no_splash", "-exit", os.path.join(HERE, "clock_table.tcl")]
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment,
                                    cwd=ROOT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{corner}: the timer took more than {TIMEOUT_S} s, see {log}")
    except OSError as error:
        raise CheckError(f"{corner}: {arguments.timer} did not start ({error})")
    if result.returncode != 0 or not os.path.isfile(raw):
        tail = open(log).read().strip().splitlines()[-3:]
        raise CheckError(f"{corner}: the timer ended with {result.returncode}, see {log}: {' | '.join(tail)}")
    return read_corner(raw)


def read_corner(path):
    table = {"srams": []}
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "done":
        raise CheckError(f"{path} ends before its last line")
    sram = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if words[0] in ("corner", "parasitics") and len(words) == 2:
                table[words[0]] = words[1]
            elif words[0] in ("leaf_nets", "srams") and len(words) == 2:
                table[words[0] + "_count"] = int(words[1])
            elif words[0] == "flops" and len(words) == 5:
                table["flops"], table["unclocked"] = int(words[1]), int(words[2])
                table["earliest"], table["latest"] = float(words[3]), float(words[4])
            elif words[0] == "sram" and len(words) == 3:
                sram = {"name": words[1], "clock": arrival(words[2]), "launch": {}, "capture": {}, "others": []}
                table["srams"].append(sram)
            elif words[0] in ("launch", "capture") and len(words) == 3 and sram is not None:
                sram[words[0]][words[1]] = arrival(words[2])
            elif words[0] == "other" and len(words) == 2 and sram is not None:
                sram["others"].append(words[1])
            elif words != ["done"]:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"unparsed line {number} of {path}: {line}")
    for key in ("corner", "parasitics", "leaf_nets_count", "srams_count", "flops"):
        if key not in table:
            raise CheckError(f"{path} has no {key} line")
    if len(table["srams"]) != table["srams_count"]:
        raise CheckError(f"{path} lists {len(table['srams'])} of {table['srams_count']} SRAMs")
    return table


# An unclocked pin reads "-".
def arrival(word):
    return None if word == "-" else float(word)


def span(flops):
    times = [time for time in flops.values() if time is not None]
    return (min(times), max(times)) if times else (None, None)


# ===========================================================================
# Limits
# ===========================================================================

def judge(table, arguments, expected_srams):
    corner = table["corner"]
    failures = []
    if table["leaf_nets_count"] < 10:
        raise CheckError(f"{corner}: the core flops hang on {table['leaf_nets_count']} clock nets, so there is no clock tree")
    if len(table["srams"]) != expected_srams:
        failures.append(f"{corner}: {len(table['srams'])} SRAMs found, {expected_srams} expected")
    if table["unclocked"]:
        failures.append(f"{corner}: {table['unclocked']} core flops have no clock arrival")

    clocked = [sram["clock"] for sram in table["srams"] if sram["clock"] is not None]
    table["insertion"] = max([table["latest"]] + clocked)
    table["skew"] = table["latest"] - table["earliest"]
    if table["insertion"] > arguments.insertion:
        failures.append(f"{corner}: insertion {table['insertion']:.1f} ps over {arguments.insertion:g} ps")
    if table["skew"] > arguments.skew:
        failures.append(f"{corner}: core flop skew {table['skew']:.1f} ps over {arguments.skew:g} ps")

    table["window"] = 0.0
    for sram in table["srams"]:
        sram["window"] = None
        if sram["clock"] is None:
            failures.append(f"{corner}: {sram['name']} has no clock arrival at its clock pin")
            continue
        if sram["others"]:
            failures.append(f"{corner}: {sram['name']} has {len(sram['others'])} paths to or from no flop,"
                            f" first {sram['others'][0]}")
        distance, worst = 0.0, None
        for kind in ("launch", "capture"):
            if not sram[kind]:
                failures.append(f"{corner}: {sram['name']} has no {kind} flop")
            for flop, time in sram[kind].items():
                if time is None:
                    failures.append(f"{corner}: {kind} flop {flop} of {sram['name']} has no clock arrival")
                elif abs(time - sram["clock"]) > distance:
                    distance, worst = abs(time - sram["clock"]), flop
        sram["window"] = distance
        table["window"] = max(table["window"], distance)
        if distance > arguments.window:
            failures.append(f"{corner}: {sram['name']} clock is {distance:.1f} ps from {worst},"
                            f" over {arguments.window:g} ps")
    return failures


# ===========================================================================
# Outputs
# ===========================================================================

def write_csv(path, tables):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["sram", "corner", "clock_ps", "launch_flops", "launch_min_ps", "launch_max_ps",
                         "capture_flops", "capture_min_ps", "capture_max_ps", "window_ps"])
        for table in tables:
            for sram in table["srams"]:
                row = [sram["name"], table["corner"], value(sram["clock"])]
                for kind in ("launch", "capture"):
                    row += [len(sram[kind]), *(value(time) for time in span(sram[kind]))]
                writer.writerow(row + [value(sram["window"])])


def value(number):
    return "" if number is None else f"{number:.1f}"


def span_text(flops):
    low, high = span(flops)
    return "none" if low is None else f"{low:.1f} to {high:.1f}"


def wrapper_name(name):
    return name[:-len(".u_macro")] if name.endswith(".u_macro") else name


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_rst(path, tables, arguments, source, verdict):
    rule = ".. " + "-" * 75
    title = f"{arguments.design} clock table"
    lines = [
        rule,
        f".. {os.path.basename(path)} : generated by scripts/clock_table.py",
        rule,
        f".. Run on {source}",
        "",
        "=" * (len(title) + 2),
        title,
        "=" * (len(title) + 2),
        "",
        "1. Summary",
        "==========",
        "",
        "The table gives the arrival of ``clk_core`` at the clock pin of every SRAM",
        "and at the flops that launch its address, write-enable, chip-enable and",
        "write-data pins or capture its read data. Each corner is timed in its own",
        "session with the functional constraints and their derates, and every",
        "arrival is the late arrival of the rising edge. The SRAMs have a typical",
        "view only, so all figures are estimates.",
        "",
    ]
    if any(table["parasitics"] == "placement" for table in tables):
        lines += ["No extracted parasitics were given, so the wires are estimated from the",
                  "placement.", ""]
    lines += ["The figures of each corner are listed below.", ""]
    rows = []
    for table in tables:
        parasitics = "placement estimate" if table["parasitics"] == "placement" else os.path.basename(table["parasitics"])
        rows.append([f"{table['corner']} ({CORNERS[table['corner']]})", f"{table['insertion']:.1f}", f"{table['skew']:.1f}",
                     f"{table['window']:.1f}", str(table["flops"]), parasitics])
    tighter = (arguments.insertion, arguments.skew, arguments.window) != (INSERTION_PS, SKEW_PS, WINDOW_PS)
    rows.append(["aim" if tighter else "limit", f"{arguments.insertion:g}", f"{arguments.skew:g}", f"{arguments.window:g}", "", ""])
    lines += rst_table(["Corner", "Insertion (ps)", "Core skew (ps)", "SRAM window (ps)", "Core flops",
                        "Parasitics"], rows)
    if tighter:
        lines += ["", f"The level's aims in the last row are tighter than the specification's limits of",
                  f"{INSERTION_PS:g}, {SKEW_PS:g} and {WINDOW_PS:g} ps. The result against these aims is {verdict}.", ""]
    else:
        lines += ["", f"The result against the specification's limits is {verdict}.", ""]

    for index, table in enumerate(tables, 2):
        title = f"{index}. SRAMs at {table['corner']}"
        lines += [title, "=" * len(title), "",
                  f"The arrivals at {table['corner']} are listed below by SRAM wrapper instance. The",
                  "window is the largest distance between the SRAM's clock and any of its",
                  "launch or capture flops.", ""]
        rows = []
        for sram in sorted(table["srams"], key=lambda sram: sram["name"]):
            rows.append([wrapper_name(sram["name"]), value(sram["clock"]) or "none", span_text(sram["launch"]),
                         span_text(sram["capture"]), value(sram["window"]) or "none"])
        lines += rst_table(["SRAM wrapper", "Clock (ps)", "Launch flops (ps)", "Capture flops (ps)", "Window (ps)"],
                           rows)
        lines.append("")
    with open(path, "w") as out:
        out.write("\n".join(lines))


def describe_source(arguments):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(arguments.def_file), datetime.timezone.utc)
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                                text=True).stdout.strip()
    except OSError:
        commit = ""
    return f"{os.path.relpath(os.path.abspath(arguments.def_file), ROOT)} of {stamp:%Y-%m-%d %H:%M} UTC" + \
        (f", checkout {commit}" if commit else "")


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Clock arrivals at the SRAMs and their flops, at WC and BC.")
    parser.add_argument("def_file", help="routed DEF (a placed one with a clock tree also serves)")
    parser.add_argument("--spef", action="append", default=[],
                        help="CORNER=FILE, extracted parasitics of a corner (default the DEF's own .spef for both)")
    parser.add_argument("--design", required=True, help="top module of the level (DESIGN), for the title")
    parser.add_argument("--pipes", type=int, required=True, help="lookup pipelines of the level (PIPES)")
    parser.add_argument("--sdc", required=True, help="functional SDC of the level")
    parser.add_argument("--rc", default=os.path.join(ROOT, "flow", "rc.tcl"), help="layer RC for a placement estimate")
    parser.add_argument("--timer", default="openroad", help="OpenROAD command, which reads the DEF")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "clock_table"))
    parser.add_argument("--csv", default=None, help="default clock_table.csv in the work folder")
    parser.add_argument("--rst", default=os.path.join(ROOT, "doc", "clock_table.rst"))
    parser.add_argument("--srams", type=int, default=None,
                        help=f"SRAMs expected (default {SRAMS_PER_PIPELINE} for each pipeline)")
    parser.add_argument("--insertion", type=float, default=INSERTION_PS)
    parser.add_argument("--skew", type=float, default=SKEW_PS)
    parser.add_argument("--window", type=float, default=WINDOW_PS)
    arguments = parser.parse_args()
    if arguments.srams is None:
        arguments.srams = SRAMS_PER_PIPELINE * arguments.pipes

    try:
        if not os.path.isfile(arguments.def_file):
            raise CheckError(f"no DEF {arguments.def_file}")
        for path in (arguments.sdc, arguments.rc):
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        platform = platform_dir()
        inputs = {}
        for corner in CORNERS:
            inputs[corner] = {
                "CLOCK_TABLE_LEFS": " ".join(lefs(platform)),
                "CLOCK_TABLE_LIBS": " ".join(libraries(platform, corner)),
                "CLOCK_TABLE_DEF":  os.path.abspath(arguments.def_file),
                "CLOCK_TABLE_SDC":  os.path.abspath(arguments.sdc),
                "CLOCK_TABLE_SPEF": spef_for(arguments.def_file, arguments.spef, corner),
                "CLOCK_TABLE_RC":   os.path.abspath(arguments.rc),
                "PLATFORM_DIR":     platform,
            }
        arguments.work = os.path.abspath(arguments.work)
        os.makedirs(arguments.work, exist_ok=True)
        with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
            futures = [pool.submit(run_corner, arguments, inputs, corner, arguments.work) for corner in CORNERS]
            tables = [future.result() for future in futures]
        failures = []
        for table in tables:
            failures += judge(table, arguments, arguments.srams)
    except (CheckError, OSError) as error:
        print(f"clock_table: ERROR {error}")
        return 2

    for table in tables:
        note = " (wires estimated from the placement)" if table["parasitics"] == "placement" else ""
        print(f"clock_table: {table['corner']} insertion {table['insertion']:.1f} ps, core skew {table['skew']:.1f} ps,"
              f" worst SRAM window {table['window']:.1f} ps, {table['flops']} core flops{note}")
    verdict = "FAIL" if failures else "PASS"
    csv_path = arguments.csv or os.path.join(arguments.work, "clock_table.csv")
    write_csv(csv_path, tables)
    write_rst(arguments.rst, tables, arguments, describe_source(arguments), verdict)
    print(f"clock_table: wrote {csv_path} and {arguments.rst}")
    for failure in failures[:20]:
        print(f"clock_table: {failure}")
    if len(failures) > 20:
        print(f"clock_table: and {len(failures) - 20} more")
    print(f"clock_table: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

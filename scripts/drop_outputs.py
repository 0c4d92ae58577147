#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drop_outputs.py : netlist copy with chosen outputs made inner wires
# ---------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist, turning the named output ports into wires.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port (bus name) to drop")
    arguments = parser.parse_args()

    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        print(f"drop_outputs: ERROR {error}")
        return 2

    header = re.search(rf"^\s*module\s+{re.escape(arguments.top)}\s*\(([^;]*)\)\s*;", text, re.M)
    if not header:
        print(f"drop_outputs: ERROR no module {arguments.top} in {arguments.netlist}")
        return 2
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [port for port in arguments.port if port not in ports]
    if missing:
        print(f"drop_outputs: ERROR {arguments.top} has no port {', '.join(missing)}")
        return 2
    kept = ",\n    ".join(port for port in ports if port not in arguments.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The drivers and any assign to the port stay, on a wire of the same name.
    for port in arguments.port:
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                              rf"\1wire\2 {port};", text, count=1, flags=re.M)
        if count != 1:
            print(f"drop_outputs: ERROR {port} is not declared as an output")
            return 2

    with open(arguments.copy, "w") as out:
        out.write(text)
    print(f"drop_outputs: {', '.join(arguments.port)} dropped from {arguments.top}, {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

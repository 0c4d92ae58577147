#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_splice.py : routed patch nets into the release DEF
# ---------------------------------------------------------------------------

import argparse
import re
import sys

ENTRY = re.compile(r"^\s+- (\S+)(.*?);\s*$", re.S | re.M)


class SpliceError(Exception):
    pass


def section(text, name):
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s\n" % (name, name), text, re.S | re.M)
    if not match:
        raise SpliceError(f"no {name} section")
    return match


def entries(body):
    return {match.group(1): match.group(0).strip("\n") + "\n" for match in ENTRY.finditer(body)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="release DEF")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route, held nets special")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        base = open(arguments.base).read()
        routed = open(arguments.routed).read()

        # The patch moves no cell and no pin
        for name in ("COMPONENTS", "PINS"):
            if section(base, name).group(0) != section(routed, name).group(0):
                raise SpliceError(f"{name} differ between the release and the scratch route")

        held = set(entries(section(routed, "SPECIALNETS").group(2)))
        base_nets = section(base, "NETS")
        base_entries = entries(base_nets.group(2))
        routed_entries = entries(section(routed, "NETS").group(2))

        changed = []
        added = []
        for name, text in routed_entries.items():
            if name in held:
                if name not in base_entries:
                    raise SpliceError(f"{name} is held but not in the release")
                continue
            if name not in base_entries:
                added.append(name)
            elif base_entries[name] != text:
                changed.append(name)
        missing = sorted(set(base_entries) - set(routed_entries))
        if missing:
            raise SpliceError(f"nets of the release missing from the scratch route: {', '.join(missing[:5])}")

        merged = [routed_entries[name] if name in changed else text for name, text in base_entries.items()]
        merged += [routed_entries[name] for name in added]
        body = "".join(merged)
        nets = f"NETS {len(merged)} ;\n{body}END NETS\n"
        text = base[:base_nets.start()] + nets + base[base_nets.end():]
        open(arguments.out, "w").write(text)
    except (SpliceError, OSError) as error:
        print(f"eco_splice: {error}")
        return 1

    print(f"eco_splice: {len(changed)} nets rewired and {len(added)} added, {len(base_entries) - len(changed)} "
          f"kept as released, written to {arguments.out}")
    for name in sorted(changed + added):
        print(f"eco_splice: net {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

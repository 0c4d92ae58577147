# ---------------------------------------------------------------------------
# layout_cells.py : placed cells of a DEF with their LEF sizes
# ---------------------------------------------------------------------------

import os
import re

# Fill, decap, taps and end caps carry no logic. The kit gives them in every
# threshold voltage, so they are left out of every cell count and area.
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
STANDARD_CELL    = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
LEF_NAMES        = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
                   ["fakeram_256x64.lef", "fakeram_256x128.lef", "fakeram7_256x32.lef"]

# Spare cells and their tie cells, which flow/spares.tcl names alike. They
# carry no logic until a metal-only change takes them.
SPARE_PREFIX     = "spare_"


class CheckError(Exception):
    pass


def default_lefs():
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set and no --lef was given")
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    return [os.path.join(lef_dir, name) for name in LEF_NAMES]


def read_masters(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no LEF {path}")
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": "", "area": None}
            elif name is None:
                continue
            elif words[0] == "END" and words[1:2] == [name]:
                name = None
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and len(words) >= 4:
                masters[name]["area"] = float(words[1]) * float(words[3])
    if not masters:
        raise CheckError("the LEF files hold no MACRO")
    return masters


# Instance name and master of every component, names unescaped.
def read_components(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    components = []
    inside = False
    statement = ""
    declared = None
    with open(path) as lines:
        for line in lines:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    inside = True
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise CheckError(f"unparsed COMPONENTS line in {path}: {' '.join(words)[:80]}")
            components.append((words[1].replace("\\", ""), words[2]))
    if declared is None:
        raise CheckError(f"{path} has no COMPONENTS section")
    if len(components) != declared:
        raise CheckError(f"{path} declares {declared} components and lists {len(components)}")
    return components


# Standard cells that carry logic, as (instance, master, area).
def logic_cells(components, masters):
    cells = []
    unknown = set()
    for inst, master_name in components:
        master = masters.get(master_name)
        if master is None:
            unknown.add(master_name)
            continue
        if not master["class"].startswith("CORE") and not master["class"].startswith("ENDCAP"):
            continue
        if master["class"].startswith(PHYSICAL_CLASSES):
            continue
        if not STANDARD_CELL.match(master_name) or master["area"] is None:
            raise CheckError(f"{master_name} is a core cell without a threshold voltage or a size")
        cells.append((inst, master_name, master["area"]))
    if unknown:
        raise CheckError(f"no LEF master for {', '.join(sorted(unknown)[:5])}")
    if not cells:
        raise CheckError("the DEF holds no standard cell")
    return cells


# Spares that a metal-only patch has taken count as logic from then on.
# The patch is named by LAYOUT_PATCH, which the check targets set.
def patch_spares():
    path = os.environ.get("LAYOUT_PATCH")
    if not path:
        return set()
    from eco_patch import PatchError, read_patch
    try:
        instances = read_patch(path)[2]
    except (PatchError, OSError) as error:
        raise CheckError(f"patch {path}: {error}")
    return {name for name in instances if name.startswith(SPARE_PREFIX)}


PATCH_SPARES = patch_spares()


def is_spare(inst):
    return inst.startswith(SPARE_PREFIX) and inst not in PATCH_SPARES

#!/usr/bin/env python3
# ============================================================
# check_cells.py : hold-buffer area and SLVT share of a routed level
# ============================================================

import glob
import os
import re
import sys

from check_floorplan import read_lef
from levels import SLICE, TOP

# ------------------------------------------------------------
# Targets
# ------------------------------------------------------------

HOLD_AREA_PCT_BELOW = 7.0
SLVT_SHARE_PCT_MAX  = 28.0

LEVELS = (SLICE, TOP) + (("gdec_eco1",) if TOP == "gdec" else ())

# Hold repair names each buffer that it adds hold<number>
HOLD_NAME = re.compile(r"hold\d+")
SLVT_NAME = re.compile(r".*_ASAP7_75t_SL")

# Fill and taps are no logic cells
NOT_CELLS = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")

results = []


def record(passed, name, detail):
    results.append(passed)
    print("%s  %-28s %s" % ("PASS" if passed else "FAIL", name, detail))


# Instance and master of each component of a DEF
def components(path):
    found = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    found.append((match.group(1), match.group(2)))
    return found


def check_level(level, routed):
    print(level)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(platform, "fakeregfile_64x64.lef"), os.path.join(platform, "fakeregfile_128x64.lef")]
    if level != SLICE:
        lefs.append("build/%s/%s.lef" % (SLICE, SLICE))
    missing = [path for path in lefs + [routed] if not os.path.exists(path)]
    if missing:
        for path in missing:
            record(False, "file", "missing %s" % path)
        return

    masters = {}
    for path in lefs:
        read_lef(path, masters)

    cell_count, cell_area = 0, 0.0
    hold_count, hold_area = 0, 0.0
    slvt_count = 0
    unknown = set()
    for name, master_name in components(routed):
        master = masters.get(master_name)
        if master is None:
            unknown.add(master_name)
            continue
        if master.kind.startswith("BLOCK") or master.kind.startswith(NOT_CELLS):
            continue
        area = master.width * master.height
        cell_count += 1
        cell_area += area
        if HOLD_NAME.fullmatch(name):
            hold_count += 1
            hold_area += area
        if SLVT_NAME.fullmatch(master_name):
            slvt_count += 1
    if unknown or not cell_count:
        record(False, "cells", "%d cells, no LEF for %s" % (cell_count, " ".join(sorted(unknown)[:4]) or "none"))
        return

    hold_pct = 100.0 * hold_area / cell_area
    slvt_pct = 100.0 * slvt_count / cell_count
    record(hold_pct < HOLD_AREA_PCT_BELOW, "hold buffer area",
           "%.2f%% of %.1f um2 of cells, %d buffers of %.1f um2 (under %.0f%%)"
           % (hold_pct, cell_area, hold_count, hold_area, HOLD_AREA_PCT_BELOW))
    record(slvt_pct <= SLVT_SHARE_PCT_MAX, "SLVT share",
           "%.2f%% of %d cells, %d SLVT (at most %.0f%%)" % (slvt_pct, cell_count, slvt_count, SLVT_SHARE_PCT_MAX))


# Levels by name, each read from its routed DEF unless --def names one
def main():
    arguments = sys.argv[1:]
    routed = None
    if "--def" in arguments:
        index = arguments.index("--def")
        routed = arguments[index + 1] if index + 1 < len(arguments) else ""
        del arguments[index:index + 2]
    levels = arguments or list(LEVELS)
    if routed is not None and (len(levels) != 1 or not routed):
        record(False, "arguments", "--def takes a path and goes with exactly one level")
        levels = []
    for level in levels:
        if level not in LEVELS:
            record(False, "level", "unknown level %s" % level)
            continue
        check_level(level, routed if routed is not None else "build/%s/5_route.def" % level)
    passed = sum(1 for result in results if result)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if results and passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())

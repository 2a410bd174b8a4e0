#!/usr/bin/env python3
# ============================================================
# power_split.py : workload power of a level split by part
# ============================================================
"""Splits the sign-off power of one level into its parts.

Reads the sign-off run's report.json (power figures), power/instances.tsv
(power of each instance) and power/clocks.log (the group of each
instance). Exits 1 when a file or figure is missing, a line can't be
read, or the parts don't add up to the level's power within 0.1%.
"""

import argparse
import json
import pathlib
import sys

# ------------------------------------------------------------
# Arguments
# ------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("run", help="sign-off run folder, such as build/signoff/gdec4_slice")
parser.add_argument("--blocks", default="", help="cell name prefix of hardened blocks, such as gdec4_slice")
parser.add_argument("--csv", help="file to write the parts to")
arguments = parser.parse_args()

run = pathlib.Path(arguments.run)


def fail(message):
    print(f"POWER SPLIT FAIL: {message}")
    sys.exit(1)


try:
    figures = json.loads((run / "report.json").read_text())["figures"]
    total_mw = float(figures["power_mw"])
    macro_mw = float(figures["macro_power_mw"])
except (OSError, KeyError, ValueError) as error:
    fail(f"no power figures in {run / 'report.json'}: {error}")

# ------------------------------------------------------------
# Groups
# ------------------------------------------------------------

groups = {}
try:
    for number, line in enumerate((run / "power" / "clocks.log").read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            groups[fields[2]] = fields[1]
        elif line.strip() and fields[0] not in ("GROUP", "CLOCK", "PINS", "SCRIPT") and not line.startswith("["):
            fail(f"clocks.log line {number} not understood: {line[:80]}")
except OSError as error:
    fail(str(error))
if not groups:
    fail("clocks.log lists no instance")

# ------------------------------------------------------------
# Instances
# ------------------------------------------------------------

PARTS = [
    "blocks",
    "register files, kit's view",
    "register files, the requirements' figures",
    "clock network (tree buffers and gates)",
    "clock gates alone",
    "flip-flops",
    "hold multiplexers (AO32)",
    "other logic",
]
power = dict.fromkeys(PARTS, 0.0)
counts = dict.fromkeys(PARTS, 0)
instance_mw = 0.0
kit_macro_mw = 0.0

try:
    lines = (run / "power" / "instances.tsv").read_text().splitlines()
except OSError as error:
    fail(str(error))
if not lines or not lines[0].startswith("instance\tcell"):
    fail("instances.tsv has no header")

for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != 6:
        fail(f"instances.tsv line {number} not understood: {line[:80]}")
    name, cell = fields[0], fields[1]
    try:
        milliwatts = 1000.0 * float(fields[5])
    except ValueError:
        fail(f"instances.tsv line {number} has no power: {line[:80]}")
    instance_mw += milliwatts
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    group = groups.get(name, "")
    if arguments.blocks and cell.startswith(arguments.blocks):
        part = "blocks"
    elif cell.startswith("fakeregfile"):
        part = "register files, kit's view"
        kit_macro_mw += milliwatts
    elif group == "clock":
        part = "clock network (tree buffers and gates)"
        if cell.startswith("ICG"):
            power["clock gates alone"] += milliwatts
            counts["clock gates alone"] += 1
    elif group == "sequential":
        part = "flip-flops"
    elif cell.startswith("AO32"):
        part = "hold multiplexers (AO32)"
    else:
        part = "other logic"
    power[part] += milliwatts
    counts[part] += 1

# Sign-off adds the requirements' power of each register file on top of
# its Liberty view, and a block's power where it is a macro.
added = macro_mw - kit_macro_mw - power["blocks"]
if arguments.blocks:
    power["blocks"] += added
else:
    power["register files, the requirements' figures"] = added

parts_mw = instance_mw + added
if abs(parts_mw - total_mw) > 0.001 * total_mw:
    fail(f"the parts add up to {parts_mw:.2f} mW against the level's {total_mw:.2f} mW")

# ------------------------------------------------------------
# Table
# ------------------------------------------------------------

print(f"{'Part':44s} {'Cells':>8s} {'mW':>8s}")
for part in PARTS:
    if part == "blocks" and not arguments.blocks:
        continue
    cells = "" if part == "register files, the requirements' figures" else str(counts[part])
    print(f"{part:44s} {cells:>8s} {power[part]:8.2f}")
print(f"{'total (clock gates counted once)':44s} {'':>8s} {total_mw:8.2f}")

if arguments.csv:
    with open(arguments.csv, "w") as output:
        output.write("part,cells,mw\n")
        for part in PARTS:
            output.write(f"\"{part}\",{counts[part]},{power[part]:.3f}\n")
        output.write(f"\"total\",,{total_mw:.3f}\n")

#!/usr/bin/env python3
# ============================================================
# port_budgets.py : a partition's port budgets from its configuration
# ============================================================

import argparse
import os
import sys
import tomllib
from decimal import ROUND_HALF_UP, Decimal


def read_configuration(path):
    with open(path, "rb") as source:
        configuration = tomllib.load(source)
    included = configuration.get("include", [])
    if isinstance(included, str):
        included = [included]
    for name in included:
        inner = read_configuration(name)
        for key, value in inner.items():
            if isinstance(value, list) and isinstance(configuration.get(key), list):
                configuration[key] = value + configuration[key]
            elif isinstance(value, dict) and isinstance(configuration.get(key), dict):
                for inner_key, inner_value in value.items():
                    existing = configuration[key].get(inner_key)
                    if isinstance(existing, list) and isinstance(inner_value, list):
                        configuration[key][inner_key] = inner_value + existing
                    else:
                        configuration[key].setdefault(inner_key, inner_value)
            else:
                configuration.setdefault(key, value)
    return configuration


def names(entry):
    value = entry.get("name", "*")
    return value if isinstance(value, list) else [value]


def applies(entry, mode):
    return "modes" not in entry or mode in entry["modes"]


# The first clock entry that matches the mode binds, as in sign-off
def mode_clock(clocks, mode):
    for entry in clocks:
        if applies(entry, mode):
            return entry
    return None


def picoseconds(nanoseconds, percent=100):
    value = Decimal(str(nanoseconds)) * 1000 * Decimal(str(percent)) / 100
    return str(value.quantize(Decimal("0.1"), rounding=ROUND_HALF_UP))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    configuration = read_configuration(arguments.config)
    timing = configuration.get("timing", {})
    clocks = timing.get("clock", [])
    ports = timing.get("port", [])
    modes = [mode["name"] for mode in configuration.get("mode", [])]
    level = os.path.splitext(os.path.basename(arguments.config))[0]

    problems = []
    if not modes:
        problems.append("no [[mode]] entries")
    if not ports:
        problems.append("no [[timing.port]] entries")

    rows = []
    for mode in modes:
        clock = mode_clock(clocks, mode)
        if clock is None or "period_ns" not in clock:
            problems.append(f"no clock period for mode {mode}")
            continue
        hold, setup = clock.get("uncertainty_ns", [0.0, 0.0])
        for entry in ports:
            if not applies(entry, mode):
                continue
            for direction, key in (("input", "input_pct"), ("output", "output_pct")):
                if key not in entry:
                    continue
                low, high = entry[key]
                rows.append((mode, " ".join(names(entry)), direction, picoseconds(clock["period_ns"]),
                             picoseconds(clock["period_ns"], low), picoseconds(clock["period_ns"], high),
                             entry.get("driver", "-") if direction == "input" else "-",
                             f"{entry['load_ff']:.1f}" if direction == "output" and "load_ff" in entry else "-",
                             entry.get("against", "mean"), f"{picoseconds(setup)} / {picoseconds(hold)}"))

    if problems:
        sys.exit(f"{arguments.config}: " + "; ".join(problems))

    header = ("Mode", "Ports", "Direction", "Period", "Min", "Max", "Driver", "Load", "From", "Uncertainty")
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    with open(arguments.out, "w") as target:
        target.write(f"Port budgets of {level}, as {arguments.config} sets them\n\n")
        target.write("Each delay counts from the mean clock arrival at the partition's registers\n")
        target.write("(From: mean) or from the clock pin (From: pin). Min is the most that the\n")
        target.write("constraints' -min may be and Max the least that their -max may be. Times in\n")
        target.write("ps, loads in fF, uncertainty as setup / hold.\n\n")
        for row in [header] + rows:
            target.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
    print(f"{arguments.out}: {len(rows)} budgets in {len(modes)} modes")


if __name__ == "__main__":
    main()

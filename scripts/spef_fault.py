#!/usr/bin/env python3
# ============================================================
# spef_fault.py : parasitics copy with resistance added on one net
# ============================================================

import argparse
import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--fault", required=True, help="NET:OHMS")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    net, separator, ohms_text = arguments.fault.rpartition(":")
    try:
        ohms = float(ohms_text)
    except ValueError:
        ohms = -1.0
    if not separator or not net or ohms <= 0:
        sys.exit(f"fault {arguments.fault!r} is not NET:OHMS with OHMS above zero")

    # Name map
    with open(arguments.spef) as source:
        lines = source.readlines()
    index = None
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            words = line.split()
            if not words:
                continue
            if not words[0].startswith("*") or words[0][1:2].isalpha():
                break
            if len(words) == 2 and unescape(words[1]) == net:
                index = words[0]
                break
    key = index if index else net

    # The resistors at the net's driver take the added resistance, so every
    # load of the net sees it.
    found = False
    driver = None
    section = None
    changed = 0
    output = []
    for line in lines:
        words = line.split()
        if line.startswith("*D_NET"):
            found = words[1] == key
            section = None
        elif found and line.startswith("*END"):
            found = False
        elif found and line.startswith(("*CONN", "*CAP", "*RES")):
            section = words[0]
        elif found and section == "*CONN" and len(words) >= 3 and (words[0], words[2]) in (("*I", "O"), ("*P", "I")):
            driver = words[1]
        elif found and section == "*RES" and len(words) == 4 and driver in words[1:3]:
            line = f"{words[0]} {words[1]} {words[2]} {float(words[3]) + ohms:g}\n"
            changed += 1
        output.append(line)

    if not changed:
        sys.exit(f"net {net} has no resistor at a driver in {arguments.spef}")
    with open(arguments.out, "w") as target:
        target.writelines(output)
    print(f"{arguments.out}: {ohms:g} ohm added to {changed} resistor(s) at the driver {driver} of {net}")


if __name__ == "__main__":
    main()

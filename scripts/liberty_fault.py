#!/usr/bin/env python3
# ============================================================
# liberty_fault.py : Liberty copy with one arc shifted
# ============================================================

import argparse
import re
import sys

TIMING_TYPES = {
    'setup': ('setup_rising', False),
    'hold': ('hold_rising', False),
    'output_late': ('rising_edge', False),
    'output_early': ('rising_edge', True),
}


def block_end(text, start):
    depth = 0
    for index in range(text.index('{', start), len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError('group not closed')


def shift_values(text, offset):
    def shifted(match):
        row = ','.join(f'{float(value) + offset:.2f}' for value in match.group(1).split(','))
        return f'"{row}"'
    return re.sub(r'"([-0-9.,e]+)"', shifted, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lib', required=True)
    parser.add_argument('--fault', required=True, help='PORT:ARC:PS, ARC one of ' + ', '.join(TIMING_TYPES))
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    try:
        port, arc, offset_text = arguments.fault.rsplit(':', 2)
        offset = float(offset_text)
        timing_type, early = TIMING_TYPES[arc]
    except (ValueError, KeyError):
        sys.exit(f'fault {arguments.fault!r} is not PORT:ARC:PS with ARC one of {", ".join(TIMING_TYPES)}')

    with open(arguments.lib) as handle:
        text = handle.read()

    pin_start = text.find(f'pin("{port}")')
    if pin_start < 0:
        sys.exit(f'pin {port} not in {arguments.lib}')
    pin_end = block_end(text, pin_start)

    # The first timing group of the arc's type in the pin
    position = pin_start
    while True:
        timing_start = text.find('timing()', position, pin_end)
        if timing_start < 0:
            sys.exit(f'no {arc} arc on pin {port}')
        timing_end = block_end(text, timing_start)
        group = text[timing_start:timing_end]
        if f'timing_type : {timing_type};' in group and ('sdf_cond' in group) == early:
            break
        position = timing_end

    # Delay and constraint tables only, not the output transition
    def shift_table(match):
        return match.group(1) + shift_values(match.group(2), offset)
    changed = re.sub(r'((?:rise_constraint|fall_constraint|cell_rise|cell_fall)\([^)]*\) \{)([^}]*)',
                     shift_table, group)
    with open(arguments.out, 'w') as handle:
        handle.write(text[:timing_start] + changed + text[timing_end:])
    print(f'{arguments.out}: {arc} arc of {port} shifted by {offset:+g} ps')


if __name__ == '__main__':
    main()

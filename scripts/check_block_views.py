#!/usr/bin/env python3
# ============================================================
# check_block_views.py : block Liberty against flat port arcs
# ============================================================

import argparse
import bisect
import re
import sys

# ------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!\']+|[(){}:;,]')


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return TOKEN.findall(text)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(words):
    root = Group('root', [])
    stack = [root]
    index = 0
    while index < len(words):
        word = words[index]
        if word == '}':
            stack.pop()
            index += 1
            continue
        following = words[index + 1] if index + 1 < len(words) else ''
        if following == ':':
            end = words.index(';', index)
            stack[-1].attributes[word] = ' '.join(unquote(item) for item in words[index + 2:end])
            index = end + 1
        elif following == '(':
            end = words.index(')', index)
            arguments = [unquote(item) for item in words[index + 2:end] if item != ',']
            if end + 1 < len(words) and words[end + 1] == '{':
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(word, []).append(arguments)
                index = end + 2 if end + 1 < len(words) and words[end + 1] == ';' else end + 1
        else:
            raise ValueError(f'Liberty word not understood: {word} {following}')
    if len(stack) != 1:
        raise ValueError('Liberty groups not closed')
    return root


def numbers(text):
    return [float(item) for item in text.replace(',', ' ').split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0]) if group.arguments else None
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            variable = template.attributes.get(f'variable_{axis}') if template else None
            if not variable:
                break
            source = group.attributes.get(f'index_{axis}') or template.attributes.get(f'index_{axis}')
            self.variables.append(variable)
            self.indices.append(numbers(source[0][0]))
        self.values = [numbers(row) for row in group.attributes['values'][0]]

    def lookup(self, conditions):
        if not self.variables:
            return self.values[0][0]
        points = [conditions[variable] for variable in self.variables]
        if len(self.variables) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.indices[0], row, points[0])
        column_values = [interpolate(self.indices[1], row, points[1]) for row in self.values]
        return interpolate(self.indices[0], column_values, points[0])


# Linear between the two index points around the value, and along the
# end segment beyond the table, as timers read Liberty tables
def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[position], axis[position + 1]
    share = (point - low) / (high - low)
    return values[position] + share * (values[position + 1] - values[position])


def library_arcs(path):
    with open(path) as handle:
        root = parse(tokens(handle.read()))
    libraries = root.children('library')
    if len(libraries) != 1:
        raise ValueError(f'{path}: {len(libraries)} library groups')
    library = libraries[0]
    templates = {group.arguments[0]: group for group in library.children('lu_table_template')}
    cells = library.children('cell')
    if len(cells) != 1:
        raise ValueError(f'{path}: {len(cells)} cells')

    pins = list(cells[0].children('pin'))
    for bus in cells[0].children('bus'):
        pins.extend(bus.children('pin'))

    arcs = {}
    directions = {}
    for pin in pins:
        name = pin.arguments[0]
        directions[name] = pin.attributes.get('direction')
        for timing in pin.children('timing'):
            kind = timing.attributes.get('timing_type')
            related = timing.attributes.get('related_pin')
            if kind in ('setup_rising', 'hold_rising'):
                check = kind.split('_')[0]
                names = {'rise': 'rise_constraint', 'fall': 'fall_constraint'}
            elif kind == 'rising_edge':
                check = 'output_early' if 'sdf_cond' in timing.attributes else 'output_late'
                names = {'rise': 'cell_rise', 'fall': 'cell_fall'}
            elif kind == 'combinational':
                check = 'through_early' if 'sdf_cond' in timing.attributes else 'through_late'
                names = {'rise': 'cell_rise', 'fall': 'cell_fall'}
            else:
                continue
            for edge, table_name in names.items():
                found = timing.children(table_name)
                if found:
                    key = (check, name, related, edge)
                    if key in arcs:
                        raise ValueError(f'{path}: two {check} arcs of {name} against {related} ({edge})')
                    arcs[key] = Table(found[0], templates)
    return arcs, directions


# ------------------------------------------------------------
# Comparison
# ------------------------------------------------------------

CHECK_NAMES = {
    'setup': 'setup',
    'hold': 'hold',
    'output_late': 'clock to output, late',
    'output_early': 'clock to output, early',
    'through_late': 'input to output, late',
    'through_early': 'input to output, early',
}

# Arcs that flat timing has no figure for, with the reason
NOT_TIMED = {
    'through_early': 'the constraints time no hold from the input',
}

GROUPS = [
    (r'axi_', 'AXI read port'),
    (r'vtx_', 'vertex port'),
    (r'(ahb_|hresetn$)', 'AHB-Lite and hresetn'),
    (r'irq$', 'interrupt'),
    (r'scan_', 'scan'),
    (r'rst_n$', 'core reset'),
]


def port_group(port):
    for pattern, name in GROUPS:
        if re.match(pattern, port):
            return name
    return 'other'


def conditions(check, clock_slew, third):
    if check in ('setup', 'hold'):
        return {'related_pin_transition': clock_slew, 'constrained_pin_transition': third}
    return {'input_net_transition': clock_slew, 'related_pin_transition': clock_slew,
            'total_output_net_capacitance': third}


def main():
    parser = argparse.ArgumentParser(description='Compare a block Liberty with flat port arcs')
    parser.add_argument('--pair', action='append', required=True, metavar='CORNER:LIBERTY:ROWS',
                        help='corner name, the block Liberty of that corner and the flat rows')
    parser.add_argument('--check-tolerance', type=float, required=True,
                        help='largest difference of a setup or hold arc, in ps')
    parser.add_argument('--output-tolerance', type=float, required=True,
                        help='largest difference of an arc to an output, in ps')
    parser.add_argument('--late-derate', type=float, required=True, help='late derate of cell delays')
    parser.add_argument('--early-derate', type=float, required=True, help='early derate of cell delays')
    parser.add_argument('--out', required=True, help='report to write')
    arguments = parser.parse_args()

    # The clock-to-output arcs are written without the derates, which the
    # chip applies to them as to any cell. The setup and hold arcs carry
    # them already.
    derate = {'output_late': arguments.late_derate, 'output_early': arguments.early_derate,
              'through_late': arguments.late_derate, 'through_early': arguments.early_derate}

    failures = []
    results = []
    lines = []
    unmatched = {}
    bounded = set()

    for pair in arguments.pair:
        corner, library_path, rows_path = pair.split(':')
        try:
            arcs, directions = library_arcs(library_path)
        except (OSError, ValueError, KeyError, IndexError) as error:
            failures.append(f'{corner}: Liberty not read: {error}')
            continue
        try:
            with open(rows_path) as handle:
                rows = [line.rstrip('\n').split('\t') for line in handle if line.strip()]
        except OSError as error:
            failures.append(f'{corner}: flat rows not read: {error}')
            continue
        if not rows:
            failures.append(f'{corner}: no flat rows in {rows_path}')

        used = set()
        for number, fields in enumerate(rows, 1):
            if len(fields) != 8:
                failures.append(f'{rows_path} line {number} not understood: {fields}')
                continue
            check, port, clock, row_corner, edge, flat, clock_slew, third = fields
            if row_corner != corner or check not in CHECK_NAMES:
                failures.append(f'{rows_path} line {number}: corner or arc not expected: {fields}')
                continue
            if flat == 'bounded':
                bounded.add((corner, port, clock))
                used.update(key for key in arcs if key[1] == port and key[2] == clock)
                continue
            if flat in ('none', 'unread'):
                failures.append(f'{corner} {check} {port} against {clock} ({edge}): flat figure {flat}')
                continue
            key = (check, port, clock, edge)
            if key not in arcs:
                failures.append(f'{corner} {check} {port} against {clock} ({edge}): no arc in the Liberty')
                continue
            used.add(key)
            try:
                liberty = arcs[key].lookup(conditions(check, float(clock_slew), float(third)))
                liberty *= derate.get(check, 1.0)
            except (KeyError, ValueError, ZeroDivisionError) as error:
                failures.append(f'{corner} {check} {port} ({edge}): table not read: {error}')
                continue
            results.append((port_group(port), corner, check, port, clock, edge, liberty, float(flat)))

        for key in arcs:
            if key not in used:
                unmatched.setdefault((corner, key[0], key[2]), []).append(key[1])
                if key[0] not in NOT_TIMED:
                    failures.append(f'{corner} {CHECK_NAMES[key[0]]} {key[1]} against {key[2]} ({key[3]}): '
                                    'Liberty arc without a flat figure')

    # Largest difference of each group, corner and arc
    worst = {}
    for group, corner, check, port, clock, edge, liberty, flat in results:
        key = (group, corner, check)
        difference = liberty - flat
        count = worst.get(key, (None, 0))[1] + 1
        if key not in worst or abs(difference) > abs(worst[key][0][6] - worst[key][0][7]):
            worst[key] = ((group, corner, check, port, clock, edge, liberty, flat), count)
        else:
            worst[key] = (worst[key][0], count)
        tolerance = arguments.check_tolerance if check in ('setup', 'hold') else arguments.output_tolerance
        if abs(difference) > tolerance:
            failures.append(f'{corner} {CHECK_NAMES[check]} {port} against {clock} ({edge}): '
                            f'Liberty {liberty:.1f} ps, flat {flat:.1f} ps, difference {difference:+.1f} ps')

    lines.append('Block Liberty against flat timing at the ports')
    lines.append('')
    lines.append('Each row gives the arc of one port group, corner and kind whose Liberty value')
    lines.append('differs most from the flat figure, with the Liberty read at the flat timing\'s')
    lines.append('slews and load. Times in ps, the difference is Liberty less flat.')
    lines.append(f'Clock-to-output arcs are derated by {arguments.late_derate:.2f} late and '
                 f'{arguments.early_derate:.2f} early, as the chip derates a cell.')
    lines.append('')
    header = f'{"Port group":<22} {"Corner":<6} {"Arc":<24} {"Arcs":>5} {"Port (edge)":<26} ' \
             f'{"Liberty":>9} {"Flat":>9} {"Diff":>7}'
    lines.append(header)
    lines.append('-' * len(header))
    group_order = [name for _, name in GROUPS] + ['other']
    corner_order = [pair.split(':')[0] for pair in arguments.pair]
    check_order = list(CHECK_NAMES)
    for key in sorted(worst, key=lambda key: (group_order.index(key[0]), corner_order.index(key[1]),
                                              check_order.index(key[2]))):
        (group, corner, check, port, clock, edge, liberty, flat), count = worst[key]
        lines.append(f'{group:<22} {corner:<6} {CHECK_NAMES[check]:<24} {count:>5} {port + " (" + edge + ")":<26} '
                     f'{liberty:>9.1f} {flat:>9.1f} {liberty - flat:>+7.1f}')
    lines.append('')
    lines.append(f'Arcs compared: {len(results)}')
    for label, kinds, tolerance in (('setup and hold', ('setup', 'hold'), arguments.check_tolerance),
                                    ('to outputs', ('output_late', 'output_early', 'through_late'),
                                     arguments.output_tolerance)):
        largest = max((abs(result[6] - result[7]) for result in results if result[2] in kinds), default=None)
        shown = 'none' if largest is None else f'{largest:.1f} ps'
        lines.append(f'Largest difference {label}: {shown}, tolerance {tolerance:.1f} ps')
    if not results:
        failures.append('no arc compared')

    lines.append('')
    lines.append('Ports bounded by a maximum delay and no clock check, not compared')
    lines.append('-----------------------------------------------------------------')
    if not bounded:
        lines.append('none')
    for corner, port, clock in sorted(bounded):
        lines.append(f'{corner} {port} on {clock}')

    lines.append('')
    lines.append('Liberty arcs without a flat figure')
    lines.append('----------------------------------')
    if not unmatched:
        lines.append('none')
    for (corner, check, clock), ports in sorted(unmatched.items()):
        shown = ', '.join(sorted(set(ports))[:6]) + (' ...' if len(set(ports)) > 6 else '')
        reason = NOT_TIMED.get(check, 'fails')
        lines.append(f'{corner} {CHECK_NAMES[check]} against {clock}: {len(ports)} ({shown}), {reason}')

    lines.append('')
    lines.append('Failures')
    lines.append('--------')
    lines.extend(failures[:200] or ['none'])
    if len(failures) > 200:
        lines.append(f'... and {len(failures) - 200} more')
    verdict = 'BLOCK VIEWS FAIL' if failures else 'BLOCK VIEWS PASS'
    lines.append(verdict)

    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================
# gate_power.py : clock power saved and spent by gate group
# ============================================================

import argparse
import collections
import functools
import gzip
import itertools
import pathlib
import re
import sys

# ------------------------------------------------------------
# Groups by gate instance name
# ------------------------------------------------------------

LANE = r"g_lane\[\d+\]\.u_lane\."
SLICE_GROUPS = [
    ("Lane stages C0 to C5", [LANE + r"u_(stage|slot)_c[0-5]_gate\.u_icg"]),
    ("Lane vertex fields", [LANE + r"u_vertices\.g_entry\[\d+\]\.g_field\[\d+\]\.u_field_gate\.u_icg"]),
    ("Lane chunk words", [LANE + r"u_chunks\.g_storage\[\d+\]\.u_storage_gate\.u_icg"]),
    ("Lane issue, phase, raw buffer", [LANE + r"u_issue\.u_(phase|queue_first|queue_second)_gate\.u_icg",
                                       LANE + r"u_raw\.u_buffer_gate\.u_icg",
                                       LANE + r"u_chunks\.u_pointer_gate\.u_icg"]),
    ("Splitter queues", [r"u_splitter\.g_lane_queue\[\d+\]\.u_(descriptor|mesh)_fifo\.g_entry\[\d+\]\.u_entry_gate\.u_icg",
                         r"u_splitter\.g_walker\[\d+\]\.u_word_fifo\.g_entry\[\d+\]\.u_entry_gate\.u_icg",
                         r"u_splitter\.u_entry_fifo\.g_entry\[\d+\]\.u_entry_gate\.u_icg"]),
    ("Splitter header, parse, walkers", [r"u_splitter\.g_walker\[\d+\]\.u_(address|next_header|parts)_gate\.u_icg",
                                         r"u_splitter\.u_(header_index|header_word|parsed|read_address)_gate\.u_icg"]),
    ("Output FIFO", [r"u_output_fifo\.g_entry\[\d+\]\.u_entry_gate\.u_icg"]),
    ("Reconstruction", [r"u_recon\.u_(head_entry|previous|vertex_index)_gate\.u_icg"]),
    ("Stream buffer clocks", [r"u_stream_buffer\.u_ram\.u_(read|write)_clock_gate\.u_icg"]),
    ("Stream buffer pointers", [r"u_stream_buffer\.u_(free|write)_position_gate\.u_icg"]),
    ("vtx_data, sts_vertices", [r"u_(vtx_data|sts_vertices)_gate\.u_icg"]),
    ("Coarse gates (release 2.0)", [LANE + r"u_clock_gate\.u_icg", r"u_recon\.u_clock_gate\.u_icg"]),
]

SPINE_GROUPS = [
    ("Beat FIFOs", [r"u_fifo[0-3]\.g_entry\[\d+\]\.u_entry_gate\.u_icg"]),
    ("Stations", [r"u_station[0-3]\.g_entry\[\d+\]\.u_entry_gate\.u_icg"]),
    ("Merge and skid", [r"u_merge\.u_stage\.(g_held\.u_out_held|u_spare)_gate\.u_icg",
                        r"u_port\.(g_held\.u_out_held|g_cleared\.u_out_cleared|u_spare)_gate\.u_icg"]),
    ("AXI master", [r"u_axi\.g_stream\[\d+\]\.u_(config|fetch)_gate\.u_icg", r"u_axi\.u_address_gate\.u_icg"]),
    ("Register file", [r"u_regfile\.g_descriptor\[\d+\]\.u_(base_high|base_low|length)_gate\.u_icg",
                       r"u_regfile\.u_phase_number_gate\.u_icg"]),
    ("Status and command crossings", [r"u_status\.u_(holding|snapshot)_gate\.u_icg",
                                      r"u_command[0-3]\.u_command_gate\.u_icg"]),
]

GATE_CELL = re.compile(r"^ICG")
BUFFER_CELL = re.compile(r"^BUFx")
FLOP_CELL = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk", "CLK"}
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q"}

parser = argparse.ArgumentParser()
parser.add_argument("--slice", required=True, help="sign-off run folder of the slice, such as build/signoff/gdec4_slice")
parser.add_argument("--top", required=True, help="sign-off run folder of the top, such as build/signoff/gdec4")
parser.add_argument("--slice-def", required=True, help="routed DEF of the slice")
parser.add_argument("--top-def", required=True, help="routed DEF of the top")
parser.add_argument("--slices", type=int, default=4, help="slices in the block")
parser.add_argument("--output", help="reST file to write the table to")
arguments = parser.parse_args()


def fail(message):
    print(f"GATE POWER FAIL: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            return stream.read().splitlines()
    except OSError as error:
        fail(str(error))


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------
# Routed DEF: cells and clock nets
# ------------------------------------------------------------

def read_def(path):
    cells = {}
    pins_of_net = {}
    section = None
    net = None
    inside = False
    header = ""
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
            section = words[0]
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            if len(words) < 3:
                fail(f"{path} line {number} not understood: {line[:80]}")
            cells[plain(words[1])] = words[2]
        elif section == "NETS":
            if words[0] == "-" and not inside:
                net = plain(words[1])
                header = " ".join(words[2:])
                inside = True
            elif not inside:
                fail(f"{path} line {number} not understood: {line[:80]}")
            elif net is not None:
                header += " " + line.strip()
            if net is not None and ("+" in header.split() or header.rstrip().endswith(";")):
                text = re.split(r"(?:^|\s)\+\s", header)[0].rstrip(" ;")
                pins_of_net[net] = [(plain(instance), pin) for instance, pin in connection.findall(text)]
                net = None
            if line.rstrip().endswith(";"):
                inside = False
    if not cells or not pins_of_net:
        fail(f"{path} has no components or no nets")
    if inside:
        fail(f"{path} ends inside a net")
    return cells, pins_of_net


# ------------------------------------------------------------
# Sign-off outputs: power, activity, clock-pin slews
# ------------------------------------------------------------

def read_instances(run):
    path = run / "power" / "instances.tsv"
    lines = read_lines(path)
    if not lines or lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"{path} has no header")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {number} not understood: {line[:80]}")
        try:
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
        except ValueError:
            fail(f"{path} line {number} has no power: {line[:80]}")
    return power


# The file ends with the loop that applies the table, so a file cut short
# is told by that loop's absence.
def read_activity(run):
    path = run / "activity" / "activity.tcl"
    setting = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    ended = False
    for number, line in enumerate(read_lines(path), 1):
        if ended:
            continue
        match = setting.match(line)
        if match:
            try:
                activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path} line {number} has no activity: {line[:80]}")
        elif line.startswith("foreach {objects setter}"):
            ended = True
        else:
            fail(f"{path} line {number} not understood: {line[:80]}")
    if not ended:
        fail(f"{path} is cut short, no loop that applies the activity")
    return activity


def read_slews(run):
    path = run / "timing" / "func" / "TT" / "sta.tsv"
    slews = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line.startswith("register\t"):
            continue
        fields = line.split("\t")
        try:
            slews[plain(fields[1]).replace("/", ".")] = (1000.0 * float(fields[6]), 1000.0 * float(fields[7]))
        except (IndexError, ValueError):
            fail(f"{path} line {number} not understood: {line[:80]}")
    if not slews:
        fail(f"{path} lists no register clock pin")
    return slews


def read_libraries(run):
    path = run / "power" / "power.tcl"
    for line in read_lines(path):
        if line.startswith("set ::so::libs [list "):
            return [pathlib.Path(name) for name in re.findall(r'"([^"]+)"', line)]
    fail(f"{path} names no libraries")


# ------------------------------------------------------------
# Liberty: internal power of clock pins
# ------------------------------------------------------------

def braced(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1], position + 1
    fail("Liberty group without its closing brace")


def numbers(text):
    return [float(value) for value in re.sub(r'[\\"\s]', "", text).split(",") if value]


# One entry per internal_power group: (when, rise, fall), each edge a
# pair (index or None, values).
def read_clock_power(libraries, wanted):
    tables = {}
    for library in libraries:
        text = "\n".join(read_lines(library))
        unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)", text, re.I)
        if not unit:
            fail(f"{library} has no capacitive load unit")
        joules = 1e-15 if unit.group(1).lower() == "ff" else 1e-12
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            cell = match.group(1)
            if cell not in wanted or any(key[0] == cell for key in tables):
                continue
            body, _ = braced(text, match.start())
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
                pin = pin_match.group(1)
                if pin not in wanted[cell]:
                    continue
                pin_body, _ = braced(body, pin_match.start())
                groups = []
                for power_match in re.finditer(r"\binternal_power\s*\(\s*\)", pin_body):
                    group, _ = braced(pin_body, power_match.start())
                    if "related_pin" in group:
                        continue
                    when = re.search(r'when\s*:\s*"([^"]*)"', group)
                    edges = []
                    for edge in ("rise_power", "fall_power"):
                        table = re.search(edge + r"\s*\(\s*\w+\s*\)\s*\{(.*?)\}", group, re.S)
                        if not table:
                            fail(f"{library}: {cell}/{pin} has no {edge}")
                        index = re.search(r"index_1\s*\(([^)]*)\)", table.group(1))
                        values = re.search(r"values\s*\(([^)]*)\)", table.group(1))
                        edges.append((numbers(index.group(1)) if index else None, numbers(values.group(1))))
                    edges = [(index, [joules * value for value in values]) for index, values in edges]
                    groups.append((when.group(1) if when else None, *edges))
                if not groups:
                    fail(f"{library}: {cell}/{pin} has no internal power")
                tables[(cell, pin)] = groups
    for cell, pins in wanted.items():
        for pin in pins:
            if (cell, pin) not in tables:
                fail(f"no Liberty of the sign-off's power run gives {cell}/{pin}")
    return tables


def lookup(table, slew):
    index, values = table
    if index is None or len(values) == 1:
        return values[0]
    upper = next((position for position, value in enumerate(index) if value >= slew), len(index) - 1)
    upper = min(max(upper, 1), len(index) - 1)
    lower = upper - 1
    return values[lower] + (values[upper] - values[lower]) * (slew - index[lower]) / (index[upper] - index[lower])


# The timer weights each group by its condition's probability from the
# pins' duties, taken as independent, and sums the VDD and VSS groups.
@functools.cache
def condition(when):
    expression = when.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("&", " and ").replace("|", " or ")
    names = sorted(set(re.findall(r"\b(?!not\b|and\b|or\b)[A-Za-z_]\w*", expression)))
    code = compile(expression, when, "eval")
    states = []
    for values in itertools.product((0, 1), repeat=len(names)):
        state = dict(zip(names, values))
        if eval(code, {"__builtins__": {}}, state):
            states.append(state)
    return states


def probability(when, duty_of):
    if when is None:
        return 1.0
    total = 0.0
    for state in condition(when):
        weight = 1.0
        for name, value in state.items():
            duty = duty_of(name)
            weight *= duty if value else 1.0 - duty
        total += weight
    return total


def toggle_energy(groups, slews, duty_of):
    energy = 0.0
    for when, rise, fall in groups:
        energy += probability(when, duty_of) * (lookup(rise, slews[0]) + lookup(fall, slews[1])) / 2.0
    return energy


# ------------------------------------------------------------
# One level: trace, energy and power of each gate
# ------------------------------------------------------------

def study(level, run, def_path, group_table):
    cells, pins_of_net = read_def(def_path)
    power = read_instances(run)
    activity = read_activity(run)
    slews = read_slews(run)

    def rate(pin):
        if pin not in activity:
            fail(f"{level}: no activity on {pin}")
        return activity[pin][0]

    net_of_pin = {}
    for net, pins in pins_of_net.items():
        for instance, pin in pins:
            net_of_pin[(instance, pin)] = net

    def loads(net):
        return [(instance, pin) for instance, pin in pins_of_net[net] if pin not in OUTPUT_PINS or instance == "PIN"]

    # Groups
    names = sorted(name for name, cell in cells.items() if GATE_CELL.match(cell))
    if not names:
        fail(f"{level}: {def_path} holds no clock gate")
    group_of = {}
    for name in names:
        matches = [group for group, patterns in group_table if any(re.fullmatch(pattern, name) for pattern in patterns)]
        if len(matches) != 1:
            fail(f"{level}: gate {name} matches {len(matches)} groups")
        group_of[name] = matches[0]

    # Clock tree below each gate
    gates = {}
    for name in names:
        net = net_of_pin.get((name, "GCLK"))
        if net is None:
            fail(f"{level}: gate {name} drives no net")
        pins = []
        buffers = []
        nested = []
        pending = [net]
        while pending:
            for instance, pin in loads(pending.pop()):
                cell = cells.get(instance, "")
                if BUFFER_CELL.match(cell) and pin == "A":
                    buffers.append(instance)
                    pending.append(net_of_pin[(instance, "Y")])
                elif FLOP_CELL.match(cell) and pin == "CLK":
                    pins.append((instance, "CLK"))
                elif GATE_CELL.match(cell) and pin == "CLK":
                    nested.append(instance)
                elif cell.startswith("fakeregfile") and pin in MACRO_CLOCK_PINS:
                    pins.append((instance, pin))
                else:
                    fail(f"{level}: gate {name} reaches {instance}/{pin} ({cell or 'no cell'})")
        gates[name] = dict(pins=pins, buffers=buffers, nested=nested, parent=None, tap=None)

    # Taps: a buffer that feeds one gate and nothing else belongs to it.
    for name, gate in gates.items():
        for child in gate["nested"]:
            gates[child]["parent"] = name
    for name, gate in gates.items():
        net = net_of_pin[(name, "CLK")]
        drivers = [instance for instance, pin in pins_of_net[net] if pin in OUTPUT_PINS and instance != name]
        if len(drivers) == 1 and BUFFER_CELL.match(cells.get(drivers[0], "")) and loads(net) == [(name, "CLK")]:
            gate["tap"] = drivers[0]
            parent = gate["parent"]
            if parent and drivers[0] in gates[parent]["buffers"]:
                gates[parent]["buffers"].remove(drivers[0])

    # Energy of each clock pin
    wanted = collections.defaultdict(set)
    for gate in gates.values():
        for instance, pin in gate["pins"]:
            wanted[cells[instance]].add(pin)
    tables = read_clock_power(read_libraries(run), wanted)

    def energy(instance, pin):
        def duty_of(other):
            return activity.get(f"{instance}.{other}", (0.0, 0.0))[1]
        if FLOP_CELL.match(cells[instance]):
            key = f"{instance}.{pin}"
            if key not in slews:
                fail(f"{level}: no TT slew at {key}")
            pin_slews = slews[key]
        else:
            pin_slews = (0.0, 0.0)
        return toggle_energy(tables[(cells[instance], pin)], pin_slews, duty_of)

    def instance_power(instance):
        if instance not in power:
            fail(f"{level}: {instance} is missing from instances.tsv")
        return power[instance][4]

    # Pins below each gate, through nested gates
    def all_pins(name):
        pins = list(gates[name]["pins"])
        for child in gates[name]["nested"]:
            pins += all_pins(child)
        return pins

    rows = {}
    for group, _ in group_table:
        rows[group] = dict(gates=0, flops=0, pins=0, taps=0, duty_weight=0.0, saved=0.0, cost=0.0, tree=0.0, tree_free=0.0)
    for name, gate in gates.items():
        row = rows[group_of[name]]
        rate_in = rate(f"{name}.CLK")
        rate_out = rate(f"{name}.GCLK")
        for instance, pin in gate["pins"]:
            if abs(rate(f"{instance}.{pin}") - rate_out) > 0.001 * rate_in:
                fail(f"{level}: {instance}/{pin} toggles at {rate(f'{instance}.{pin}'):.4g}/s against its gate's {rate_out:.4g}/s")
        direct = len(gate["pins"])
        row["gates"] += 1
        row["flops"] += sum(1 for instance, _ in gate["pins"] if FLOP_CELL.match(cells[instance]))
        row["pins"] += direct
        if f"{name}.ENA" not in activity:
            fail(f"{level}: no activity on {name}.ENA")
        row["duty_weight"] += direct * activity[f"{name}.ENA"][1]
        row["saved"] += sum(energy(instance, pin) for instance, pin in all_pins(name)) * (rate_in - rate_out) * 1000.0
        tree = sum(instance_power(buffer) for buffer in gate["buffers"])
        row["cost"] += (instance_power(name) + tree + (instance_power(gate["tap"]) if gate["tap"] else 0.0)) * 1000.0
        row["tree"] += tree * 1000.0
        for buffer in gate["buffers"]:
            _, internal, switching, leakage, _ = power[buffer]
            row["tree_free"] += ((internal + switching) * rate_in / max(rate_out, 1.0) + leakage) * 1000.0
        row["taps"] += 1 if gate["tap"] else 0

    return rows


# ------------------------------------------------------------
# Both levels
# ------------------------------------------------------------

slice_rows = study("gdec4_slice", pathlib.Path(arguments.slice), arguments.slice_def, SLICE_GROUPS)
top_rows = study("gdec4", pathlib.Path(arguments.top), arguments.top_def, SPINE_GROUPS)

# ------------------------------------------------------------
# Table
# ------------------------------------------------------------

HEADINGS = ["Level", "Group", "Gates", "Flip-flops", "Enable duty", "Saved (mW)", "Cost (mW)", "Net (mW)"]


def line_of(level, group, row):
    duty = f"{row['duty_weight'] / row['pins']:.3f}" if row["pins"] else ""
    flops = f"{row['flops']:,}" if row["flops"] else "none"
    return [level, group, str(row["gates"]), flops, duty,
            f"{row['saved']:.2f}", f"{row['cost']:.2f}", f"{row['saved'] - row['cost']:+.2f}"]


def summed(rows, scale=1):
    total = collections.Counter()
    for row in rows:
        for key, value in row.items():
            total[key] += scale * value
    return total


lines = [line_of("Slice", group, row) for group, row in slice_rows.items()]
lines.append(line_of("Slice", "Slice total", summed(slice_rows.values())))
lines += [line_of("Spine", group, row) for group, row in top_rows.items()]
lines.append(line_of("Spine", "Spine total", summed(top_rows.values())))
lines.append(line_of("Block", f"{arguments.slices} slices and spine",
                     summed([summed(slice_rows.values(), arguments.slices), summed(top_rows.values())])))

widths = [max(len(text) for text in column) for column in zip(HEADINGS, *lines)]
rule = "  ".join("=" * width for width in widths)
numeric = [False, False, True, True, True, True, True, True]


def formatted(fields):
    return "  ".join(text.rjust(width) if right and fields is not HEADINGS else text.ljust(width)
                     for text, width, right in zip(fields, widths, numeric)).rstrip()


table = [rule, formatted(HEADINGS), rule] + [formatted(fields) for fields in lines] + [rule]

slice_total = summed(slice_rows.values())
top_total = summed(top_rows.values())
trees = [
    "",
    f"Trees below the gates, at the gated rate: slice {slice_total['tree']:.2f} mW, spine {top_total['tree']:.2f} mW",
    f"The same trees at their gates' input rate: slice {slice_total['tree_free']:.2f} mW, spine {top_total['tree_free']:.2f} mW",
    f"Gates with a tap of their own: slice {slice_total['taps']} of {slice_total['gates']}, "
    f"spine {top_total['taps']} of {top_total['gates']}",
]

print("\n".join(table + trees))
if arguments.output:
    pathlib.Path(arguments.output).write_text("\n".join(table) + "\n")

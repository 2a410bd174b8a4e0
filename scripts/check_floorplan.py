#!/usr/bin/env python3
# ============================================================
# check_floorplan.py : floorplan, pin and scan targets of a level
# ============================================================

import glob
import os
import re
import sys

from levels import SLICE, TOP

# ------------------------------------------------------------
# Targets
# ------------------------------------------------------------

UTILIZATION_PCT   = 63.0
UTILIZATION_SPAN  = 1.0
ASPECT_MAX        = 1.3
CHANNEL_MAX_UM    = 12.0
NARROW_CHANNEL_UM = 5.0
KEEPOUT_X_UM      = 1.0
KEEPOUT_Y_UM      = 0.5
CORNER_UM         = 10.0
SPINE_CENTER_UM   = 2.0
MIDDLE_UM         = 8.0
ROW_PITCH_UM      = 0.1

LEVELS = {
    SLICE: {
        "top_layer": "M5",
        "stages":    ["flow/slice_floorplan.tcl", "flow/slice_pdn.tcl", "flow/slice_place.tcl"],
        "chains":    {"clk": ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]"]},
        "outputs":   {"scan_in[%d]" % bit: "scan_out[%d]" % bit for bit in range(4)},
    },
    TOP: {
        "top_layer": "M7",
        "stages":    ["flow/top_floorplan.tcl", "flow/top_pdn.tcl", "flow/top_place.tcl"],
        "chains":    {"clk": ["scan_in[16]", "scan_in[17]", "scan_in[18]"], "hclk": ["scan_in[19]"]},
        "outputs":   {"scan_in[%d]" % bit: "scan_out[%d]" % bit for bit in range(16, 20)},
    },
}

# The top with ECO 1 is checked on its routed database, which keeps the
# top's floorplan and placement. Its chains are those of the top's
# placement, grown by the flip-flops that --added gives.
if TOP == "gdec":
    LEVELS["gdec_eco1"] = dict(LEVELS["gdec"], routed=True, reference="gdec",
                               stages=LEVELS["gdec"]["stages"] + sorted(glob.glob("flow/eco1*.tcl")))

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R90", "W": "R270", "FE": "MX90", "FW": "MY90"}

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------

results = []


def record(passed, name, detail):
    results.append(passed)
    print("%s  %-28s %s" % ("PASS" if passed else "FAIL", name, detail))


# ------------------------------------------------------------
# LEF
# ------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.directions = {}


def read_lef(path, masters):
    master = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = Master(words[1])
            masters[master.name] = master
        elif master is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            master.kind = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE":
            master.width = float(words[1])
            master.height = float(words[3])
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            master.directions[pin] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == master.name:
                master = None


# ------------------------------------------------------------
# DEF
# ------------------------------------------------------------

class Layout:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.net_terms = {}
        self.term_net = {}
        self.special_layers = set()


SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
            "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS", "FILLS", "SCANCHAINS")


def statements(path):
    text = open(path).read()
    for match in re.finditer(r"[^;]*;", text, re.S):
        yield match.group(0).strip()


def read_def(path):
    layout = Layout()
    section = None
    for statement in statements(path):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            words = words[2:]
            if not words:
                continue
        head = words[0]
        if head in SECTIONS and section is None:
            section = head
            continue
        if section is None:
            if head == "UNITS":
                layout.dbu = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(word) / layout.dbu for word in words if re.fullmatch(r"-?\d+", word)]
                layout.die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif head == "ROW":
                x, y, count = float(words[3]), float(words[4]), int(words[7])
                step = float(words[11])
                height = 0.27 * layout.dbu
                layout.rows.append(((x) / layout.dbu, y / layout.dbu,
                                    (x + count * step) / layout.dbu, (y + height) / layout.dbu))
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            status, location, orientation = "UNPLACED", None, "N"
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = word
                    location = (float(words[index + 2]) / layout.dbu, float(words[index + 3]) / layout.dbu)
                    orientation = words[index + 5]
            layout.components[name] = (master, status, location, orientation)
        elif section == "PINS":
            name = words[1]
            net = words[words.index("NET") + 1] if "NET" in words else name
            special = "SPECIAL" in words
            layer, box, location = None, None, None
            for index, word in enumerate(words):
                if word == "LAYER" and layer is None:
                    layer = words[index + 1]
                    box = [float(words[index + offset]) / layout.dbu for offset in (3, 4, 7, 8)]
                if word in ("PLACED", "FIXED", "COVER") and location is None:
                    location = (float(words[index + 2]) / layout.dbu, float(words[index + 3]) / layout.dbu)
            layout.pins[name] = (net, layer, box, location, special)
            layout.net_terms.setdefault(net, []).append(("PIN", name))
            layout.term_net[("PIN", name)] = net
        elif section == "NETS":
            name = words[1]
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
                instance, pin = match.group(1), match.group(2)
                if instance == "PIN":
                    continue
                layout.net_terms.setdefault(name, []).append((instance, pin))
                layout.term_net[(instance, pin)] = name
        elif section == "SPECIALNETS":
            layout.special_layers.update(re.findall(r"\b(M\d+)\b", statement))
        elif section == "BLOCKAGES":
            if "PLACEMENT" in words:
                numbers = [float(word) / layout.dbu for word in words if re.fullmatch(r"-?\d+", word)]
                layout.blockages.append(tuple(numbers[-4:]))
    return layout


def box_of(layout, masters, name):
    master_name, status, location, orientation = layout.components[name]
    master = masters[master_name]
    width, height = master.width, master.height
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grown(box, x, y):
    return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)


def layer_number(layer):
    return int(layer[1:]) if layer and re.fullmatch(r"M\d+", layer) else 99


# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

def check_outline(level, floorplan, masters):
    die = floorplan.die
    if die is None or not floorplan.rows:
        record(False, "outline", "no die area or no rows in the floorplan")
        return None
    core = (min(row[0] for row in floorplan.rows), min(row[1] for row in floorplan.rows),
            max(row[2] for row in floorplan.rows), max(row[3] for row in floorplan.rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = max(die_width, die_height) / min(die_width, die_height)
    print("      die %.3f x %.3f um, core %.3f x %.3f um" % (die_width, die_height, core[2] - core[0], core[3] - core[1]))
    record(aspect <= ASPECT_MAX, "aspect", "%.3f (at most %.1f)" % (aspect, ASPECT_MAX))

    if level == SLICE:
        cells, macros = 0.0, 0.0
        for name, (master_name, status, location, orientation) in floorplan.components.items():
            master = masters.get(master_name)
            if master is None:
                record(False, "utilization", "no LEF for %s" % master_name)
                return core
            area = master.width * master.height
            if master.kind.startswith("BLOCK"):
                macros += area
            elif "WELLTAP" not in master.kind and not master_name.startswith("TAPCELL"):
                cells += area
        utilization = 100.0 * (cells + macros) / core_area
        record(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_SPAN, "utilization at floorplan",
               "%.2f%% of the core, cells %.1f um2, memories %.1f um2 (%.0f%% +- %.0f)"
               % (utilization, cells, macros, UTILIZATION_PCT, UTILIZATION_SPAN))
    return core


def check_macros(layout, blocks, stage):
    if not blocks:
        record(False, "macros", "no hard macros or slices in the %s" % stage)
        return
    bad = [name for name in blocks if ORIENTATIONS.get(layout.components[name][3]) not in ("R0", "MY")]
    unplaced = [name for name in blocks if layout.components[name][1] == "UNPLACED"]
    record(not bad and not unplaced, "orientation R0 or MY",
           "%d macros%s%s" % (len(blocks), ", turned: " + " ".join(bad[:4]) if bad else "",
                              ", unplaced: " + " ".join(unplaced[:4]) if unplaced else ""))


# Four model memories a lane and one stream buffer, with the lanes
# counted from the placed memories
def check_memories(layout):
    models = sum(1 for component in layout.components.values() if component[0] == "fakeregfile_64x64")
    buffers = sum(1 for component in layout.components.values() if component[0] == "fakeregfile_128x64")
    record(models > 0 and models % 4 == 0 and buffers == 1, "memories",
           "%d model memories (%s lanes), %d stream buffers" % (models, models // 4 if models % 4 == 0 else "no whole number of", buffers))


def check_keepouts(layout, masters, blocks, stage):
    boxes = {name: box_of(layout, masters, name) for name in blocks}
    keepouts = [grown(box, KEEPOUT_X_UM - 0.001, KEEPOUT_Y_UM - 0.001) for box in boxes.values()]
    if stage == "floorplan":
        rows = [row for row in layout.rows if any(overlaps(row, keepout) for keepout in keepouts)]
        record(not rows, "keep-out rows", "%d rows inside %.1f x %.1f um of a macro" % (len(rows), KEEPOUT_X_UM, KEEPOUT_Y_UM))
        return
    inside = []
    for name, (master_name, status, location, orientation) in layout.components.items():
        if name in boxes or location is None:
            continue
        box = box_of(layout, masters, name)
        if any(overlaps(box, keepout) for keepout in keepouts):
            inside.append(name)
    record(not inside, "keep-out cells", "%d placed cells inside %.1f x %.1f um of a macro%s"
           % (len(inside), KEEPOUT_X_UM, KEEPOUT_Y_UM, (", such as " + inside[0]) if inside else ""))

    core = (min(row[0] for row in layout.rows), max(row[2] for row in layout.rows))
    crowded = []
    for name, box in boxes.items():
        west, east = core[0], core[1]
        for other, other_box in boxes.items():
            if other == name or other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            if other_box[2] <= box[0]:
                west = max(west, other_box[2])
            if other_box[0] >= box[2]:
                east = min(east, other_box[0])
        for low, high in ((west, box[0]), (box[2], east)):
            if 0.0 < high - low < NARROW_CHANNEL_UM:
                channel = (low, box[1], high, box[3])
                for cell, (master_name, status, location, orientation) in layout.components.items():
                    if cell in boxes or location is None:
                        continue
                    if overlaps(box_of(layout, masters, cell), channel):
                        crowded.append(cell)
    record(not crowded, "narrow channels", "%d cells in channels under %.0f um" % (len(crowded), NARROW_CHANNEL_UM))


def check_slice_pins(layout):
    signal = {name: pin for name, pin in layout.pins.items() if not pin[4]}
    if not signal:
        record(False, "pins", "no signal pins")
        return
    off_edge = [name for name, pin in signal.items() if pin[3] is None or pin[2] is None or abs(pin[3][0] + pin[2][0] - layout.die[0]) > 0.001]
    wrong_layer = [name for name, pin in signal.items() if pin[1] != "M4"]
    record(not off_edge, "pins on the spine edge", "%d of %d pins off the west edge%s"
           % (len(off_edge), len(signal), (", such as " + off_edge[0]) if off_edge else ""))
    record(not wrong_layer, "pin layer M4", "%d pins on another layer" % len(wrong_layer))


def check_top_pins(level, layout, blocks, masters):
    die = layout.die
    boxes = [box_of(layout, masters, name) for name in blocks]
    middle = (die[0] + die[2]) / 2.0
    west = [box[2] for box in boxes if (box[0] + box[2]) / 2.0 < middle]
    east = [box[0] for box in boxes if (box[0] + box[2]) / 2.0 > middle]
    if len(boxes) != 4 or len(west) != 2 or len(east) != 2:
        record(False, "slices", "%d slices, %d west and %d east of the middle" % (len(boxes), len(west), len(east)))
        return
    west_edge, east_edge = max(west), min(east)
    spine_center = (west_edge + east_edge) / 2.0
    height_middle = (die[1] + die[3]) / 2.0

    def centers(pattern):
        found = {}
        for name, pin in layout.pins.items():
            if not pin[4] and re.fullmatch(pattern, name) and pin[3] is not None and pin[2] is not None:
                found[name] = (pin[3][0] + (pin[2][0] + pin[2][2]) / 2.0, pin[3][1] + (pin[2][1] + pin[2][3]) / 2.0)
        return found

    for label, pattern, edge in (("AXI on the south edge", r"axi_.*", "south"),
                                 ("vertex port on the north edge", r"vtx_.*", "north")):
        found = centers(pattern)
        if not found:
            record(False, label, "no such ports")
            continue
        edge_y = die[1] if edge == "south" else die[3]
        off = [name for name, (x, y) in found.items() if abs(y - edge_y) > 1.0]
        mean_x = sum(x for x, y in found.values()) / len(found)
        record(not off and abs(mean_x - spine_center) <= SPINE_CENTER_UM, label,
               "%d ports, %d off the edge, centred %.2f um from the spine's middle" % (len(found), len(off), mean_x - spine_center))

    interrupt = "irq" in layout.pins
    label = "AHB, scan, hclk%s mid-west" % (", irq" if interrupt else "")
    found = centers(r"(ahb_.*|scan_.*|hclk|hresetn|irq)")
    if found:
        off = [name for name, (x, y) in found.items() if abs(x - die[0]) > 1.0]
        mean_y = sum(y for x, y in found.values()) / len(found)
        record(not off and abs(mean_y - height_middle) <= MIDDLE_UM, label,
               "%d ports, %d off the west edge, centred %.2f um from mid-height" % (len(found), len(off), mean_y - height_middle))
    else:
        record(False, label, "no such ports")

    # The interrupt ends the west row of hclk, AHB and scan pins, on their
    # layer and within one pin pitch of the row
    if LEVELS[level].get("reference") or interrupt:
        if not interrupt:
            record(False, "irq at the end of the AHB row", "no irq port")
        else:
            net, layer, box, location, special = layout.pins["irq"]
            row = centers(r"(ahb_.*|scan_.*|hclk|hresetn)")
            x, y = centers(r"irq")["irq"]
            low = min(other_y for other_x, other_y in row.values()) if row else None
            high = max(other_y for other_x, other_y in row.values()) if row else None
            beside = (row and abs(x - die[0]) <= 1.0 and layer == "M4"
                      and (abs(y - high) <= ROW_PITCH_UM or abs(y - low) <= ROW_PITCH_UM))
            record(bool(beside), "irq at the end of the AHB row",
                   "%s, %.2f um from the west edge at y %.3f um, row from %s to %s um"
                   % (layer, x - die[0], y, "%.3f" % low if row else "-", "%.3f" % high if row else "-"))

    found = centers(r"clk|rst_n")
    far = [name for name, (x, y) in found.items() if (x - die[0]) + (y - die[1]) > CORNER_UM]
    record(len(found) == 2 and not far, "clk and rst_n southwest", "%d ports, %d beyond %.0f um of the corner" % (len(found), len(far), CORNER_UM))

    sides = []
    for name in blocks:
        box = box_of(layout, masters, name)
        expected = "MY" if (box[0] + box[2]) / 2.0 < spine_center else "R0"
        if ORIENTATIONS.get(layout.components[name][3]) != expected:
            sides.append(name)
    record(not sides, "slice pins face the spine", "%d slices placed the wrong way" % len(sides))

    gaps = []
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            if first[0] < second[2] and second[0] < first[2]:
                gaps.append(max(first[1], second[1]) - min(first[3], second[3]))
    record(bool(gaps) and all(0.0 <= gap <= CHANNEL_MAX_UM for gap in gaps), "channels between slices",
           "north to south %s um (at most %.0f)" % (" ".join("%.2f" % gap for gap in gaps) or "none", CHANNEL_MAX_UM))


def check_layers(level, layouts):
    top = layer_number(LEVELS[level]["top_layer"])
    settings = []
    for stage in LEVELS[level]["stages"]:
        if not os.path.exists(stage):
            record(False, "routing layers", "no %s" % stage)
            return
        settings += re.findall(r"set_routing_layers\s+(.*)", open(stage).read())
    ranges = []
    for setting in settings:
        ranges += re.findall(r"-(?:signal|clock)\s+(M\d+)-(M\d+)", setting)
    too_high = [high for low, high in ranges if layer_number(high) > top]
    record(bool(ranges) and not too_high, "routing layers",
           "%s (top layer %s)" % (", ".join("%s-%s" % pair for pair in ranges) or "not set", LEVELS[level]["top_layer"]))
    if level == SLICE:
        layers = set()
        for layout in layouts:
            layers |= layout.special_layers
            layers |= {pin[1] for pin in layout.pins.values() if pin[1]}
        high = [layer for layer in layers if layer_number(layer) > top]
        record(bool(layers) and not high, "supply and pin layers", "%s" % " ".join(sorted(layers, key=layer_number)))


# Chains of a level, recorded unless quiet, and their lengths
def check_scan(level, layout, masters, quiet=False):
    note = (lambda passed, name, detail: None) if quiet else record
    lengths = {}

    def master_of(instance):
        return masters.get(layout.components[instance][0]) if instance in layout.components else None

    def is_buffer(master):
        if master is None or not re.match(r"(BUF|INV|HB)", master.name):
            return False
        inputs = [pin for pin, direction in master.directions.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in master.directions.items() if direction == "OUTPUT"]
        return len(inputs) == 1 and len(outputs) == 1

    def output_pin(master):
        return [pin for pin, direction in master.directions.items() if direction == "OUTPUT"][0]

    def reached(net, seen):
        flops, ports = [], []
        for instance, pin in layout.net_terms.get(net, []):
            if instance == "PIN":
                if layout.pins[pin][0] == net and pin.startswith("scan_out"):
                    ports.append(pin)
                continue
            master = master_of(instance)
            if master is None:
                continue
            if master.name.startswith("SDFH") and pin == "SI":
                flops.append(instance)
            elif is_buffer(master) and master.directions.get(pin) == "INPUT" and instance not in seen:
                seen.add(instance)
                next_net = layout.term_net.get((instance, output_pin(master)))
                if next_net:
                    more_flops, more_ports = reached(next_net, seen)
                    flops += more_flops
                    ports += more_ports
        return flops, ports

    roots = {}

    def clock_root(net, depth=0):
        if net in roots:
            return roots[net]
        root = "?"
        for instance, pin in layout.net_terms.get(net, []):
            if instance == "PIN":
                if layout.pins[pin][0] == net:
                    root = pin
                continue
            master = master_of(instance)
            if master is None or master.directions.get(pin) != "OUTPUT" or depth > 64:
                continue
            if master.name.startswith("ICG"):
                root = clock_root(layout.term_net.get((instance, "CLK")), depth + 1)
            elif is_buffer(master):
                input_pin = [name for name, direction in master.directions.items() if direction == "INPUT"][0]
                root = clock_root(layout.term_net.get((instance, input_pin)), depth + 1)
        roots[net] = root
        return root

    scan_flops = {name for name, component in layout.components.items() if component[0].startswith("SDFH")}
    plain_flops = [name for name, component in layout.components.items() if re.match(r"DFF", component[0])]
    note(not plain_flops and bool(scan_flops), "scan flip-flops",
           "%d scan, %d without scan%s" % (len(scan_flops), len(plain_flops), (", such as " + plain_flops[0]) if plain_flops else ""))

    chained = set()
    for clock, scan_ins in LEVELS[level]["chains"].items():
        for scan_in in scan_ins:
            scan_out = LEVELS[level]["outputs"][scan_in]
            if scan_in not in layout.pins:
                note(False, "chain %s" % scan_in, "no such port")
                continue
            net = layout.pins[scan_in][0]
            chain, ports, problem, seen = [], [], "", set()
            while True:
                flops, ports = reached(net, seen)
                if ports and not flops:
                    break
                if len(flops) != 1 or ports:
                    problem = "branches or stops after %d flip-flops" % len(chain)
                    break
                if flops[0] in chained or flops[0] in chain:
                    problem = "meets a flip-flop twice"
                    break
                chain.append(flops[0])
                net = layout.term_net.get((flops[0], "QN"))
                if net is None:
                    problem = "QN of %s drives nothing" % flops[0]
                    break
            chained.update(chain)
            clocks = {clock_root(layout.term_net.get((flop, "CLK"))) for flop in chain}
            ok = not problem and ports == [scan_out] and bool(chain) and clocks == {clock}
            if ok:
                lengths[scan_in] = len(chain)
            note(ok, "chain %s" % scan_in, "%d flip-flops to %s, clocks %s%s"
                   % (len(chain), " ".join(ports) or "nothing", " ".join(sorted(clocks)) or "none",
                      (", " + problem) if problem else ""))
    loose = scan_flops - chained
    note(not loose, "every scan flip-flop chained", "%d outside the chains%s" % (len(loose), (", such as " + sorted(loose)[0]) if loose else ""))
    return lengths


# Each chain as long as the reference's, with the flip-flops added
def check_growth(lengths, reference, added):
    for scan_in in sorted(reference, key=lambda name: int(re.sub(r"\D", "", name))):
        wanted = reference[scan_in] + added.get(scan_in, 0)
        found = lengths.get(scan_in)
        record(found == wanted, "growth of chain %s" % scan_in, "%s flip-flops, %d in the reference and %d added"
               % ("no chain" if found is None else found, reference[scan_in], added.get(scan_in, 0)))
    unknown = set(added) - set(reference)
    if unknown or not reference:
        record(False, "reference chains", "%d traced, none for %s" % (len(reference), " ".join(sorted(unknown)) or "-"))


# ------------------------------------------------------------
# Level
# ------------------------------------------------------------

def check_level(level, added):
    print("%s" % level)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(platform, "fakeregfile_64x64.lef"), os.path.join(platform, "fakeregfile_128x64.lef")]
    if level != SLICE:
        lefs.append("build/%s/%s.lef" % (SLICE, SLICE))
    floorplan_def = "build/%s/1_floorplan.def" % level
    place_def = "build/%s/2_place.def" % level
    if LEVELS[level].get("routed"):
        floorplan_def = place_def = "build/%s/5_route.def" % level
    reference = LEVELS[level].get("reference")
    reference_def = "build/%s/2_place.def" % reference if reference else None
    missing = [path for path in lefs + [floorplan_def, place_def, reference_def] if path and not os.path.exists(path)]
    if missing:
        for path in missing:
            record(False, "file", "missing %s" % path)
        return

    masters = {}
    for path in lefs:
        read_lef(path, masters)
    floorplan = read_def(floorplan_def)
    placed = floorplan if place_def == floorplan_def else read_def(place_def)

    def block_names(layout):
        return sorted(name for name, component in layout.components.items()
                      if component[0] in masters and masters[component[0]].kind.startswith("BLOCK"))

    core = check_outline(level, floorplan, masters)
    if core is None:
        return
    check_macros(placed, block_names(placed), "placed design")
    if level == SLICE:
        check_memories(placed)
    check_keepouts(floorplan, masters, block_names(floorplan), "floorplan")
    check_keepouts(placed, masters, block_names(placed), "placement")
    if level == SLICE:
        check_slice_pins(placed)
    else:
        check_top_pins(level, placed, block_names(placed), masters)
    check_layers(level, [floorplan, placed])
    lengths = check_scan(level, placed, masters)
    if reference:
        if added is None:
            record(False, "chain growth", "no --added for %s" % level)
            return
        check_growth(lengths, check_scan(reference, read_def(reference_def), masters, quiet=True), added)


# Levels by name, and --added CHAIN:COUNT,... for a level with a reference
def main():
    arguments = sys.argv[1:]
    added = None
    if "--added" in arguments:
        index = arguments.index("--added")
        text = arguments[index + 1] if index + 1 < len(arguments) else ""
        del arguments[index:index + 2]
        added = {}
        for part in text.split(","):
            match = re.fullmatch(r"(\d+):(\d+)", part)
            if not match:
                record(False, "arguments", "--added %r is not CHAIN:COUNT,..." % text)
                return 1
            added["scan_in[%s]" % match.group(1)] = int(match.group(2))
    levels = arguments or sorted(level for level in LEVELS if not LEVELS[level].get("reference"))
    for level in levels:
        if level not in LEVELS:
            record(False, "level", "unknown level %s" % level)
            continue
        check_level(level, added)
    passed = sum(1 for result in results if result)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if results and passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================
# eco_cones.py : changed fan-in cones between two synthesized netlists
# ============================================================

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
REGISTER   = re.compile(r"^(DFF|SDF)")


# ------------------------------------------------------------
# Pin directions from LEF
# ------------------------------------------------------------

def read_directions(lef_files):
    outputs = defaultdict(set)
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin.split("[")[0])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


# ------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------

def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}          # name -> (master, {pin: net})
        self.ports = {}          # name -> direction
        self.driver = {}         # net -> (cell, pin)
        self.loads = defaultdict(list)
        self.outputs = outputs
        text = open(path).read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                if words[1].startswith("["):
                    high, low = map(int, re.match(r"\[(\d+):(\d+)\]", words[1]).groups())
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{words[2]}[{bit}]"] = words[0]
                else:
                    self.ports[words[1]] = words[0]
                continue
            if words[0] == "wire":
                continue
            self.read_cell(statement.strip(), outputs)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))

    def read_cell(self, statement, outputs):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections, re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [clean(bit.strip()) for bit in value[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = clean(value)
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base in outputs.get(master, ()):
                if net in self.driver:
                    raise ValueError(f"net {net} has two drivers")
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def is_leaf_cell(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or not master.endswith(("_L", "_SL", "_R"))


# ------------------------------------------------------------
# Register names
# ------------------------------------------------------------

# Synthesis names a flip-flop after its RTL bit and adds the kind of
# register it inferred, which can change with the logic in front of it.
def function_family(master):
    return re.sub(r"x[0-9p]+_ASAP7_75t_(L|SL|R)$", "", master)


def register_bit(name):
    return name.split("$")[0]


# ------------------------------------------------------------
# Cell functions from Liberty
# ------------------------------------------------------------

def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    if text.strip() == "0":
                        text = "0"
                    elif text.strip() == "1":
                        text = "MASK"
                    functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


# ------------------------------------------------------------
# Cone values
# ------------------------------------------------------------

# Every cone is simulated on the same random values of its leaves. The
# values come in segments, and in each segment every leaf takes a density
# of its own, so that a difference that needs one address together with
# a few enables set is still hit.
SEGMENTS = 8
SEGMENT  = 2048
MASK     = (1 << (SEGMENTS * SEGMENT)) - 1


def leaf_values(key):
    generator = random.Random(repr(key))
    value = 0
    for index in range(SEGMENTS):
        words = [generator.getrandbits(SEGMENT) for _ in range(6)]
        ones  = generator.choice((1, 2, 3, 6))
        dense = generator.random() < 0.5
        segment = words[0]
        for word in words[1:ones]:
            segment = segment | word if dense else segment & word
        value |= segment << (index * SEGMENT)
    return value


class Simulation:
    def __init__(self, netlist, registers, functions):
        self.netlist = netlist
        self.registers = registers   # cell name -> register bit
        self.functions = functions
        self.memo = {}

    def leaf(self, net):
        source = self.netlist.driver.get(net)
        if source is None:
            return ("undriven", net)
        cell, pin = source
        if cell == "port":
            return ("port", pin)
        if cell in self.registers:
            return ("register", self.registers[cell], pin)
        if self.netlist.is_leaf_cell(cell):
            return ("block", cell, pin)
        return None

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            value = leaf_values(leaf)
        else:
            cell, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[cell]
            driven = self.netlist.outputs.get(master, ())
            inputs = {name: self.of(other) for name, other in pins.items() if name.split("[")[0] not in driven}
            inputs["MASK"] = MASK
            value = eval(self.functions[(master, pin)], {}, inputs) & MASK
        self.memo[net] = value
        return value


# ------------------------------------------------------------
# And-inverter graph for the proofs
# ------------------------------------------------------------

class Graph:
    def __init__(self):
        self.inputs = {}       # leaf -> node
        self.ands = []         # (node, left literal, right literal)
        self.table = {}
        self.count = 1         # node 0 is the constant

    def input(self, key):
        if key not in self.inputs:
            self.inputs[key] = self.count
            self.count += 1
        return Literal(self, 2 * self.inputs[key])

    def conjunction(self, left, right):
        if left > right:
            left, right = right, left
        if left == 0 or left == right ^ 1:
            return 0
        if left == 1 or left == right:
            return right
        key = (left, right)
        if key not in self.table:
            self.table[key] = 2 * self.count
            self.ands.append((self.count, left, right))
            self.count += 1
        return self.table[key]

    # Binary AIGER, with the inputs numbered first
    def write(self, path, outputs):
        order = {0: 0}
        for index, node in enumerate(self.inputs.values()):
            order[node] = index + 1
        base = len(self.inputs) + 1
        for index, (node, _, _) in enumerate(self.ands):
            order[node] = base + index
        literal = lambda value: 2 * order[value >> 1] + (value & 1)
        with open(path, "wb") as out:
            total = len(self.inputs) + len(self.ands)
            out.write(f"aig {total} {len(self.inputs)} 0 {len(outputs)} {len(self.ands)}\n".encode())
            for value in outputs:
                out.write(f"{literal(value)}\n".encode())
            for node, left, right in self.ands:
                target = 2 * order[node]
                first, second = sorted((literal(left), literal(right)), reverse=True)
                for delta in (target - first, first - second):
                    while delta >= 0x80:
                        out.write(bytes([(delta & 0x7F) | 0x80]))
                        delta >>= 7
                    out.write(bytes([delta]))


class Literal:
    def __init__(self, graph, value):
        self.graph = graph
        self.value = value

    def wrap(self, other):
        if isinstance(other, Literal):
            return other.value
        return 1 if other else 0

    def __and__(self, other):
        return Literal(self.graph, self.graph.conjunction(self.value, self.wrap(other)))
    __rand__ = __and__

    def __invert__(self):
        return Literal(self.graph, self.value ^ 1)

    def __or__(self, other):
        return ~(~self & Literal(self.graph, self.wrap(other) ^ 1))
    __ror__ = __or__

    def __xor__(self, other):
        other = Literal(self.graph, self.wrap(other))
        return (self & ~other) | (~self & other)
    __rxor__ = __xor__


class Cones:
    def __init__(self, netlist, simulation, functions, graph):
        self.netlist = netlist
        self.simulation = simulation
        self.functions = functions
        self.graph = graph
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.simulation.leaf(current)
            if leaf is not None:
                self.memo[current] = self.graph.input(leaf)
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            driven = self.netlist.outputs.get(master, ())
            inputs = {name: other for name, other in pins.items() if name.split("[")[0] not in driven}
            waiting = [other for other in inputs.values() if other not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            values = {name: self.memo[other] for name, other in inputs.items()}
            values["MASK"] = Literal(self.graph, 1)
            result = eval(self.functions[(master, pin)], {}, values)
            if not isinstance(result, Literal):
                result = Literal(self.graph, 1 if result else 0)
            self.memo[current] = result
            stack.pop()
        return self.memo[net]


# Pairs of nets proved equal: a miter of each pair, swept by the open
# synthesis tool's SAT-based fraiging. An output left constant is proved;
# any other is taken as changed, which costs only a larger patch.
def prove_pairs(pairs, old_cones, new_cones, work):
    graph = old_cones.graph
    outputs = [(old_cones.of(old) ^ new_cones.of(new)).value for old, new in pairs]
    miter = os.path.join(work, "eco_miter.aig")
    swept = os.path.join(work, "eco_miter_swept.aig")
    graph.write(miter, outputs)
    result = subprocess.run(["yosys-abc", "-q", f"read_aiger {miter}; strash; fraig; write_aiger {swept}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(swept):
        raise SystemExit(f"the proof of the miter failed to run: {result.stdout}{result.stderr}")
    with open(swept, "rb") as aiger:
        header = aiger.readline().split()
        if header[0] != b"aig" or int(header[4]) != len(pairs):
            raise SystemExit(f"unexpected miter after sweeping: {header}")
        for _ in range(int(header[3])):
            aiger.readline()
        values = [int(aiger.readline()) for _ in range(len(pairs))]
    os.remove(swept)
    return [value == 0 for value in values]


# Every input of a register, slice or other leaf cell, and every output
# port. Clock pins are left out, because every register's clock at the
# top comes straight from its clock port's tree.
def endpoints(netlist, registers, outputs):
    points = {}
    for cell, (master, pins) in netlist.cells.items():
        if not netlist.is_leaf_cell(cell):
            continue
        key = registers.get(cell, cell)
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs.get(master, ()) or pin == "CLK":
                continue
            points[(key, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port)] = port
    return points


# ------------------------------------------------------------
# Patch
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesis of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True, help="patch as Tcl lists")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    frozen  = Netlist(args.frozen, outputs)
    patched = Netlist(args.patched, outputs)

    frozen_registers  = {name: register_bit(name) for name, (master, _) in frozen.cells.items() if REGISTER.match(master)}
    patched_registers = {name: register_bit(name) for name, (master, _) in patched.cells.items() if REGISTER.match(master)}
    frozen_by_bit = {bit: name for name, bit in frozen_registers.items()}
    if len(frozen_by_bit) != len(frozen_registers) or len(set(patched_registers.values())) != len(patched_registers):
        raise SystemExit("two flip-flops share one register bit name")

    functions = read_functions(args.liberty)
    old = Simulation(frozen, frozen_registers, functions)
    new = Simulation(patched, patched_registers, functions)
    old_points = endpoints(frozen, frozen_registers, outputs)
    new_points = endpoints(patched, patched_registers, outputs)

    removed_points = sorted(set(old_points) - set(new_points))
    added_points   = sorted(set(new_points) - set(old_points))
    common_points  = sorted(set(new_points) & set(old_points))
    differing = [point for point in common_points if old.of(old_points[point]) != new.of(new_points[point])]

    # Endpoints that the simulation finds alike are proved so
    work = os.path.dirname(os.path.abspath(args.out))
    graph = Graph()
    old_cones = Cones(frozen, old, functions, graph)
    new_cones = Cones(patched, new, functions, graph)
    alike = [point for point in common_points if point not in set(differing)]
    proved = prove_pairs([(old_points[point], new_points[point]) for point in alike], old_cones, new_cones, work)
    unproved = [point for point, done in zip(alike, proved) if not done]
    changed_points = sorted(differing + unproved)
    new_registers  = sorted(bit for bit in set(patched_registers.values()) - set(frozen_registers.values()))
    gone_registers = sorted(bit for bit in set(frozen_registers.values()) - set(patched_registers.values()))
    if gone_registers:
        raise SystemExit(f"registers of the frozen design are gone: {gone_registers[:5]}")
    unexpected = [point for point in added_points if point[0] not in new_registers and point[0] != "port"]
    unexpected += removed_points
    if unexpected:
        raise SystemExit(f"endpoints other than new registers and ports differ: {unexpected[:5]}")

    # Each net of the frozen synthesis by signature, for gates that the
    # routed database still holds and that a new cone can share
    routed = {}
    for master, name in re.findall(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_]+)\s*\(", open(args.routed).read(), re.M):
        routed[clean(name)] = master
    frozen_nets = {}
    for net, (cell, pin) in frozen.driver.items():
        if cell == "port" or frozen.is_leaf_cell(cell) or cell not in routed:
            continue
        if function_family(routed[cell]) != function_family(frozen.cells[cell][0]):
            continue
        frozen_nets.setdefault(old.of(net), (cell, pin))

    # Nets of the changed cones that a frozen gate may give, by their
    # values, and of those the ones proved alike
    candidates = {}
    pending = [new_points[point] for point in changed_points + added_points]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or new.leaf(net) is not None:
            continue
        seen.add(net)
        if new.of(net) in frozen_nets:
            candidates[net] = frozen_nets[new.of(net)]
            continue
        cell, _ = patched.driver[net]
        master, pins = patched.cells[cell]
        pending.extend(value for name, value in pins.items() if name.split("[")[0] not in patched.outputs.get(master, ()))
    pairs = [(frozen.cells[cell][1][pin], net) for net, (cell, pin) in sorted(candidates.items())]
    proved = prove_pairs([(old_net, net) for old_net, net in pairs], old_cones, new_cones, work)
    sharable = {net: candidates[net] for (old_net, net), done in zip(pairs, proved) if done}

    patched_by_bit = {bit: name for name, bit in patched_registers.items()}
    cells = []
    nets  = {}
    shared = {}
    copies = {}

    def reference(net):
        leaf = new.leaf(net)
        if leaf is not None:
            kind = leaf[0]
            if kind == "port":
                return ["port", leaf[1]]
            if kind == "register":
                bit = leaf[1]
                name = frozen_by_bit.get(bit, patched_by_bit[bit])
                return ["pin", name, leaf[2]]
            if kind == "block":
                return ["pin", leaf[1], leaf[2]]
            raise SystemExit(f"undriven net {net} in a changed cone")
        if net in sharable:
            cell, pin = sharable[net]
            shared[cell] = pin
            return ["pin", cell, pin]
        if net not in nets:
            nets[net] = f"{args.prefix}n{len(nets) + 1}"
            cell, pin = patched.driver[net]
            if cell not in copies:
                master, pins = patched.cells[cell]
                copies[cell] = [f"{args.prefix}g{len(copies) + 1}", master, []]
                cells.append(cell)
                for name, value in sorted(pins.items()):
                    if name.split("[")[0] not in patched.outputs.get(master, ()):
                        copies[cell][2].append([name, reference(value)])
        return ["net", nets[net]]

    rewired = []
    for key, pin in changed_points + added_points:
        net = new_points[(key, pin)]
        if key == "port":
            rewired.append(["port", pin, reference(net)])
        elif key in new_registers:
            continue
        else:
            target = frozen_by_bit.get(key, key)
            rewired.append(["pin", target, pin, reference(net)])

    registers = []
    for bit in new_registers:
        name = patched_by_bit[bit]
        master, pins = patched.cells[name]
        registers.append([name, master, reference(pins["D"])])

    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        if re.fullmatch(r"[A-Za-z0-9_.\[\]$]+", value) and "[" not in value and "$" not in value:
            return value
        return "{" + value + "}"

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_cones.py; do not edit\n")
        out.write(f"set eco_registers {{\n")
        for item in registers:
            out.write(f"  {tcl(item)}\n")
        out.write("}\nset eco_cells {\n")
        for cell in cells:
            name, master, connections = copies[cell]
            master_outputs = patched.outputs.get(master, ())
            for pin, net in sorted(patched.cells[cell][1].items()):
                if pin.split("[")[0] in master_outputs and net in nets:
                    connections.append([pin, ["net", nets[net]]])
            out.write(f"  {tcl([name, master, connections])}\n")
        out.write("}\nset eco_rewired {\n")
        for item in rewired:
            out.write(f"  {tcl(item)}\n")
        out.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"endpoints compared     {len(set(new_points) & set(old_points))}\n")
        report.write(f"endpoints changed      {len(changed_points)}\n")
        report.write(f"  by simulation        {len(differing)}\n")
        report.write(f"  not proved alike     {len(unproved)}\n")
        report.write(f"gates offered to share {len(candidates)}\n")
        report.write(f"new registers          {len(new_registers)}\n")
        report.write(f"new output ports       {len([p for p in added_points if p[0] == 'port'])}\n")
        report.write(f"cells copied           {len(cells)}\n")
        report.write(f"frozen gates shared    {len(shared)}\n")
        for key, pin in changed_points:
            report.write(f"changed  {key} {pin}\n")
        for key, pin in added_points:
            report.write(f"added    {key} {pin}\n")
    with open(args.report) as report:
        print("".join(line for line in report if not line.startswith(("changed ", "added "))).strip())


if __name__ == "__main__":
    main()

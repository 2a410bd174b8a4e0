#!/usr/bin/env python3
# ============================================================
# scan_flush.py : scan chains traced in a routed netlist
# ============================================================

import argparse
import os
import re
import sys

PHYSICAL_ONLY = re.compile(r"(FILLER|TAPCELL|DECAP)")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\S")


# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.statements = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def split_statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = 0
    for match in re.finditer(r"\\\S+|;|\bendmodule\b", text):
        if match.group(0) == ";" or match.group(0) == "endmodule":
            yield text[start:match.end()]
            start = match.end()


def bit_name(base, index):
    return "%s[%d]" % (base, index)


# Bits of a connection, most significant first
def expand(module, tokens):
    if not tokens:
        return []
    if tokens[0] == "{":
        bits, part = [], []
        depth = 0
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += expand(module, part)
                part = []
                continue
            depth += token == "{"
            depth -= token == "}"
            part.append(token)
        return bits + expand(module, part)
    name = tokens[0]
    if re.fullmatch(r"\d+'[bhdBHD].*", name):
        width, value = name.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]
    if len(tokens) >= 4 and tokens[1] == "[" and tokens[3] == "]":
        return [bit_name(name, int(tokens[2]))]
    if len(tokens) >= 6 and tokens[1] == "[" and tokens[3] == ":":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [bit_name(name, index) for index in range(high, low + step, step)]
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [bit_name(name, index) for index in range(high, low + step, step)]
    return [name]


def read_netlist(path, modules):
    module = None
    for statement in split_statements(open(path).read()):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head == "module":
            module = Module(tokens[1])
            module.ports = [token for token in tokens[3:] if token not in (",", ")", ";")]
            modules[module.name] = module
            module.statements.append(("keep", statement))
            continue
        if module is None:
            continue
        if head == "endmodule":
            module.statements.append(("keep", statement))
            module = None
            continue
        if head in ("input", "output", "inout", "wire"):
            names = tokens[1:-1]
            bounds = None
            if names and names[0] == "[":
                bounds = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if bounds:
                    module.ranges[name] = bounds
                if head != "wire":
                    module.directions[name] = head
            module.statements.append(("keep", statement))
            continue
        if head == "assign":
            equal = tokens.index("=")
            left = expand(module, tokens[1:equal])
            right = expand(module, tokens[equal + 1:-1])
            module.assigns += list(zip(left, right))
            module.statements.append(("keep", statement))
            continue
        instance = Instance(head, tokens[1])
        module.instances[instance.name] = instance
        index = tokens.index("(", 2) + 1
        while index < len(tokens) and tokens[index] == ".":
            pin = tokens[index + 1]
            depth, end = 0, index + 2
            while True:
                depth += tokens[end] == "("
                depth -= tokens[end] == ")"
                end += 1
                if depth == 0:
                    break
            instance.pins[pin] = expand(module, tokens[index + 3:end - 1])
            index = end
            if tokens[index] == ",":
                index += 1
        module.statements.append(("instance" if not PHYSICAL_ONLY.match(head) else "physical", statement, instance.name))
    return modules


# ------------------------------------------------------------
# Cell models
# ------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.assigns = {}
        self.registers = {}

    def value(self, net, inputs, registers):
        if net in inputs:
            return inputs[net]
        if net in registers:
            return registers[net]
        if net not in self.assigns:
            raise KeyError(net)
        text = self.assigns[net]
        text = re.sub(r"\d+'[hb]([01])", r"\1", text)
        names = {name: self.value(name, inputs, registers) for name in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)}
        return eval(text, {"__builtins__": {}}, names) & 1

    # Outputs after one clock edge with the given inputs
    def function(self, inputs):
        states = {}
        for register, expression in self.registers.items():
            net = "_next_%s" % register
            self.assigns[net] = expression
            states[register] = self.value(net, inputs, {name: 0 for name in self.registers})
        outputs = {name: self.value(name, inputs, states) for name in self.outputs}
        return outputs


def read_cells(paths):
    cells = {}
    for path in paths:
        cell = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                cell = Cell(re.match(r"module\s+([A-Za-z0-9_]+)", line).group(1))
                cells[cell.name] = cell
            elif cell is None:
                continue
            elif words[0] in ("input", "output") and words[1] not in ("logic", "wire"):
                names = [name.strip(",;") for name in words[1:] if name.strip(",;")]
                (cell.inputs if words[0] == "input" else cell.outputs).extend(names)
            elif words[0] in ("input", "output"):
                name = words[-1].strip(",;")
                (cell.inputs if words[0] == "input" else cell.outputs).append(name)
            elif words[0] == "assign":
                match = re.match(r"\s*assign\s+(\S+)\s*=\s*(.*);", line)
                cell.assigns[match.group(1)] = match.group(2)
            elif re.match(r"\s*[A-Za-z_][A-Za-z0-9_]*\s*<=", line):
                match = re.match(r"\s*(\S+)\s*<=\s*(.*);", line)
                cell.registers[match.group(1)] = match.group(2)
            elif words[0] == "endmodule":
                cell = None
    return cells


# Buffers and inverters by their function, and the scan flip-flops' polarity
def classify(cells):
    kinds = {}
    for name, cell in cells.items():
        try:
            if not cell.registers and len(cell.inputs) == 1 and len(cell.outputs) == 1:
                pin_in, pin_out = cell.inputs[0], cell.outputs[0]
                low = cell.function({pin_in: 0})[pin_out]
                high = cell.function({pin_in: 1})[pin_out]
                if (low, high) == (0, 1):
                    kinds[name] = ("buffer", pin_in, pin_out, 0)
                elif (low, high) == (1, 0):
                    kinds[name] = ("inverter", pin_in, pin_out, 1)
            elif cell.registers and {"SI", "SE", "D", "CLK"} <= set(cell.inputs) and len(cell.outputs) == 1:
                pin_out = cell.outputs[0]
                seen = set()
                for data in (0, 1):
                    for scan in (0, 1):
                        result = cell.function({"CLK": 0, "D": data, "SE": 1, "SI": scan})[pin_out]
                        seen.add(result ^ scan)
                if len(seen) == 1:
                    kinds[name] = ("scan", "SI", pin_out, seen.pop())
            elif "GCLK" in cell.outputs and "CLK" in cell.inputs:
                kinds[name] = ("gate", "CLK", "GCLK", 0)
        except (KeyError, NameError, SyntaxError, TypeError):
            continue
    return kinds


# ------------------------------------------------------------
# Chains
# ------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.length = 0
        self.inversions = 0
        self.clocks = set()
        self.problem = ""
        self.macros = []


class Level:
    def __init__(self, module, kinds, chains_of):
        self.module = module
        self.kinds = kinds
        self.chains_of = chains_of
        self.loads = {}
        self.drivers = {}
        for instance in module.instances.values():
            kind = kinds.get(instance.master)
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    if kind and pin == kind[2]:
                        self.drivers[bit] = (instance, pin)
                    else:
                        self.loads.setdefault(bit, []).append((instance, pin, position, len(bits)))
        self.aliases = {}
        for left, right in module.assigns:
            self.aliases.setdefault(right, []).append(left)
            self.drivers[left] = ("assign", right)

    def port_bits(self, name):
        if name in self.module.ranges:
            high, low = self.module.ranges[name]
            return [bit_name(name, index) for index in range(min(high, low), max(high, low) + 1)]
        return [name]

    # Scan inputs, macro scan inputs and ports reached through buffers and inverters
    def ends(self, net, parity, seen):
        found = []
        if net in seen:
            return found
        seen.add(net)
        if net.startswith("scan_out["):
            found.append(("port", net, parity))
        for alias in self.aliases.get(net, []):
            found += self.ends(alias, parity, seen)
        for instance, pin, position, width in self.loads.get(net, []):
            kind = self.kinds.get(instance.master)
            if kind and kind[0] == "scan" and pin == kind[1]:
                found.append(("flop", instance, parity))
            elif kind and kind[0] in ("buffer", "inverter") and pin == kind[1]:
                for output in instance.pins.get(kind[2], []):
                    found += self.ends(output, parity ^ kind[3], seen)
            elif instance.master in self.chains_of and pin == "scan_in":
                found.append(("macro", (instance, width - 1 - position), parity))
        return found

    def clock_root(self, net, depth=0):
        while depth < 256:
            driver = self.drivers.get(net)
            if driver is None:
                return net
            if driver[0] == "assign":
                net = driver[1]
            else:
                instance, pin = driver
                kind = self.kinds[instance.master]
                if kind[0] not in ("buffer", "inverter", "gate"):
                    return "%s/%s" % (instance.name, pin)
                net = instance.pins[kind[1]][0]
            depth += 1
        return "?"

    def trace(self, index):
        chain = Chain(index)
        net = bit_name("scan_in", index)
        parity = 0
        chained = set()
        while True:
            found = self.ends(net, parity, set())
            if len(found) != 1:
                chain.problem = "%s after %d flip-flops" % ("ends nowhere" if not found else "branches", chain.length)
                return chain
            kind, target, parity = found[0]
            if kind == "port":
                if target != bit_name("scan_out", index):
                    chain.problem = "reaches %s" % target
                chain.inversions = parity
                return chain
            if kind == "flop":
                if target.name in chained:
                    chain.problem = "meets %s twice" % target.name
                    return chain
                chained.add(target.name)
                flop_kind = self.kinds[target.master]
                chain.flops.append(target)
                chain.length += 1
                parity ^= flop_kind[3]
                chain.clocks.add(self.clock_root(target.pins["CLK"][0]))
                net = target.pins[flop_kind[2]][0]
                continue
            instance, inner = target
            inner_chain = self.chains_of[instance.master][inner]
            if inner_chain.problem:
                chain.problem = "%s chain %d is broken" % (instance.name, inner)
                return chain
            chain.macros.append((instance.name, inner))
            chain.length += inner_chain.length
            parity ^= inner_chain.inversions
            for clock in inner_chain.clocks:
                chain.clocks.add(self.clock_root(instance.pins[clock][0]) if clock in instance.pins else clock)
            outputs = instance.pins["scan_out"]
            net = outputs[len(outputs) - 1 - inner]

    def scan_flops(self):
        return {name for name, instance in self.module.instances.items()
                if self.kinds.get(instance.master, ("",))[0] == "scan"}


def trace_level(module, kinds, chains_of):
    level = Level(module, kinds, chains_of)
    count = len(level.port_bits("scan_in"))
    chains = [level.trace(index) for index in range(count)]
    return level, chains


# ------------------------------------------------------------
# Netlist copy
# ------------------------------------------------------------

# The netlist without physical-only cells, with any fault put in
def write_copy(modules, path, faults):
    with open(path, "w") as stream:
        for module in modules:
            for entry in module.statements:
                if entry[0] == "physical":
                    continue
                text = entry[1]
                if entry[0] == "instance" and (module.name, entry[2]) in faults:
                    kind = faults[(module.name, entry[2])]
                    if kind == "open":
                        stream.write("\n wire scan_fault_open;")
                        text = re.sub(r"\.SI\([^)]*\)", ".SI(scan_fault_open)", text)
                    else:
                        text = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text)
                stream.write(text)
            stream.write("\n")


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def expected_clocks(text, count):
    clocks = ["clk"] * count
    for part in (text or "").split(","):
        if not part:
            continue
        span, clock = part.split(":")
        first, _, last = span.partition("-")
        for index in range(int(first), int(last or first) + 1):
            clocks[index] = clock
    return clocks


def report(name, chains, scan_flops, clocks_wanted):
    failed = 0
    chained = set()
    for chain in chains:
        chained.update(flop.name for flop in chain.flops)
        clocks = " ".join(sorted(chain.clocks)) or "none"
        passed = not chain.problem and chain.length > 0 and chain.clocks == {clocks_wanted[chain.index]}
        if chain.clocks and chain.clocks != {clocks_wanted[chain.index]} and not chain.problem:
            chain.problem = "should shift on %s" % clocks_wanted[chain.index]
        failed += not passed
        print("%s  %s chain %2d  %5d flip-flops  %s  clock %s%s%s"
              % ("PASS" if passed else "FAIL", name, chain.index, chain.length,
                 "inverting    " if chain.inversions else "non-inverting", clocks,
                 "  through " + " ".join("%s.%d" % macro for macro in chain.macros) if chain.macros else "",
                 "  " + chain.problem if chain.problem else ""))
    loose = scan_flops - chained
    failed += bool(loose)
    print("%s  %s every scan flip-flop chained: %d of %d%s"
          % ("FAIL" if loose else "PASS", name, len(scan_flops) - len(loose), len(scan_flops),
             ", such as " + sorted(loose)[0] if loose else ""))
    return failed


# Each chain as long as the same chain of the reference netlist, with the
# flip-flops that an ECO added
def growth(arguments, kinds, chains_of, chains):
    added = {}
    for part in arguments.added.split(","):
        match = re.fullmatch(r"(\d+):(\d+)", part)
        if not match:
            print("FAIL  --added %s is not CHAIN:COUNT,..." % arguments.added)
            return 1
        added[int(match.group(1))] = int(match.group(2))
    modules = read_netlist(arguments.reference, {})
    if arguments.top not in modules:
        print("FAIL  no module %s in %s" % (arguments.top, arguments.reference))
        return 1
    reference = trace_level(modules[arguments.top], kinds, chains_of)[1]
    failed = 0
    if len(reference) != len(chains) or set(added) - set(range(len(chains))):
        print("FAIL  %d chains against %d in the reference, growth of %s"
              % (len(chains), len(reference), arguments.added))
        return 1
    for chain, before in zip(chains, reference):
        wanted = before.length + added.get(chain.index, 0)
        passed = not chain.problem and not before.problem and chain.length == wanted
        failed += not passed
        print("%s  %s chain %2d  %5d flip-flops, %d in the reference and %d added%s"
              % ("PASS" if passed else "FAIL", arguments.top, chain.index, chain.length, before.length,
                 added.get(chain.index, 0), "  reference " + before.problem if before.problem else ""))
    return failed


def trace(arguments):
    if bool(arguments.block) != bool(arguments.block_netlist):
        print("FAIL  --block and --block-netlist go together")
        return 1
    if bool(arguments.reference) != bool(arguments.added):
        print("FAIL  --reference and --added go together")
        return 1
    for path in [arguments.netlist, arguments.block_netlist, arguments.reference] + arguments.cells:
        if path and not os.path.exists(path):
            print("FAIL  missing %s" % path)
            return 1
    kinds = classify(read_cells(arguments.cells))
    if not any(kind[0] == "scan" for kind in kinds.values()):
        print("FAIL  no scan flip-flop among the cell models")
        return 1

    failed = 0
    chains_of = {}
    order = []
    if arguments.block:
        modules = read_netlist(arguments.block_netlist, {})
        if arguments.block not in modules:
            print("FAIL  no module %s in %s" % (arguments.block, arguments.block_netlist))
            return 1
        block_level, block_chains = trace_level(modules[arguments.block], kinds, {})
        failed += report(arguments.block, block_chains, block_level.scan_flops(),
                         expected_clocks(arguments.block_clocks, len(block_chains)))
        chains_of[arguments.block] = block_chains
        order.append(modules[arguments.block])
    modules = read_netlist(arguments.netlist, {})
    if arguments.top not in modules:
        print("FAIL  no module %s in %s" % (arguments.top, arguments.netlist))
        return 1
    level, chains = trace_level(modules[arguments.top], kinds, chains_of)
    failed += report(arguments.top, chains, level.scan_flops(), expected_clocks(arguments.clocks, len(chains)))
    order.append(modules[arguments.top])
    if arguments.reference:
        failed += growth(arguments, kinds, chains_of, chains)

    faults = {}
    if arguments.fault:
        index, kind = arguments.fault.split(":")
        chain = chains[int(index)]
        if not chain.flops or kind not in ("open", "tie"):
            print("FAIL  no fault %s: chain %s has %d flip-flops of its own" % (kind, index, len(chain.flops)))
            return 1
        victim = chain.flops[len(chain.flops) // 2]
        faults[(arguments.top, victim.name)] = kind
        print("fault  chain %s: scan input of %s %s" % (index, victim.name, "left open" if kind == "open" else "tied low"))

    os.makedirs(arguments.out, exist_ok=True)
    write_copy(order, os.path.join(arguments.out, "netlist.v"), faults)
    with open(os.path.join(arguments.out, "chains.hex"), "w") as stream:
        for chain in chains:
            length = chain.length if not chain.problem else 0
            stream.write("%08x\n" % ((chain.inversions << 24) | length))
    print("%d chains, longest %d flip-flops, trace %s" % (len(chains), max(chain.length for chain in chains),
                                                         "failed" if failed else "passed"))
    return 1 if failed else 0


# Every traced chain passed in the simulator, which ended by itself
def verdict(arguments):
    table = os.path.join(arguments.out, "chains.hex")
    log = os.path.join(arguments.out, "flush.log")
    if not os.path.exists(table) or not os.path.exists(log):
        print("FAIL  missing %s" % (table if not os.path.exists(table) else log))
        return 1
    count = len([line for line in open(table) if line.strip()])
    lines = open(log, errors="replace").read().splitlines()
    passed = set()
    failed = set()
    for line in lines:
        match = re.match(r"(PASS|FAIL)  chain\s+(\d+)\s", line)
        if match:
            print(line)
            (passed if match.group(1) == "PASS" else failed).add(int(match.group(2)))
    missing = set(range(count)) - passed - failed
    for index in sorted(missing):
        print("FAIL  chain %2d  no verdict from the simulator" % index)
    finals = [line for line in lines if line.startswith("SCAN FLUSH ")]
    ended = bool(finals) and not missing
    clean = ended and finals[-1].startswith("SCAN FLUSH PASS") and arguments.status == 0
    if not ended:
        print("FAIL  the simulator gave no verdict for every chain (status %d), see %s" % (arguments.status, log))
    elif finals[-1].startswith("SCAN FLUSH PASS") and arguments.status != 0:
        print("FAIL  the simulator passed the chains but ended with status %d, see %s" % (arguments.status, log))
    good = len(passed - failed) if ended else 0
    print("scan flush: %d passed, %d failed" % (good, count - good))
    return 0 if clean and good == count else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("--netlist", required=True)
    trace_parser.add_argument("--top", required=True)
    trace_parser.add_argument("--block-netlist")
    trace_parser.add_argument("--block")
    trace_parser.add_argument("--cells", nargs="+", required=True)
    trace_parser.add_argument("--out", required=True)
    trace_parser.add_argument("--clocks", help="chains whose clock is not clk, as FIRST-LAST:CLOCK,...")
    trace_parser.add_argument("--block-clocks")
    trace_parser.add_argument("--fault", help="CHAIN:open or CHAIN:tie, put into the copy after the trace")
    trace_parser.add_argument("--reference", help="netlist of the same top before an ECO")
    trace_parser.add_argument("--added", help="flip-flops that the ECO added, as CHAIN:COUNT,...")

    verdict_parser = commands.add_parser("verdict")
    verdict_parser.add_argument("--out", required=True)
    verdict_parser.add_argument("--status", type=int, required=True)

    arguments = parser.parse_args()
    return trace(arguments) if arguments.command == "trace" else verdict(arguments)


if __name__ == "__main__":
    sys.exit(main())

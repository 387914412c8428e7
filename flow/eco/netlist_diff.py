"""Functional difference of a patched synthesis netlist against the routed base, as layout edits."""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

CELL_PREFIX = "sky130_fd_sc_hd__"
TRANSPARENT = re.compile(r"^(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)$")
INVERTING = re.compile(r"^(inv|clkinv|clkinvlp|bufinv)$")
CLOCK_GATE = re.compile(r"^s?dlclkp$")
SCAN_FLOP = re.compile(r"^s(e?df\w+)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="netlist written from the base database")
parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--masters", required=True, help="pin directions of every master")
parser.add_argument("--liberty", required=True, help="cell library with the cells' functions")
parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
parser.add_argument("--clock-pins", default="clk0 clk1", help="memory clock pins")
parser.add_argument("--scan-output", default="scan_out", help="scan output port, which the layout drives")
parser.add_argument("--edits", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()
sys.setrecursionlimit(100000)


# Masters

pin_direction = defaultdict(dict)
block_masters = set()
sequential_masters = set()
with open(args.masters) as masters:
    for line in masters:
        words = line.split()
        if words[0] == "pin":
            pin_direction[words[1]][words[2]] = words[3]
        elif words[0] == "block":
            block_masters.add(words[1])
        elif words[0] == "sequential":
            sequential_masters.add(words[1])


# Output functions from the cell library, as Python expressions on the input pins
cell_functions = defaultdict(dict)
cell_name = pin_name = None
with open(args.liberty) as liberty:
    for line in liberty:
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell_name = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin_name = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell_name and pin_name:
            text = match.group(1).replace("!", "~").replace("+", "|").replace("*", "&")
            cell_functions[cell_name][pin_name] = compile(text, cell_name, "eval")


def function_of(master):
    """Cell function without the library prefix and the drive strength."""
    name = master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else master
    return re.sub(r"_\d+$", "", name)


def kind_of(master):
    if master in block_masters:
        return "memory"
    function = function_of(master)
    if CLOCK_GATE.match(function):
        return "gate"
    if master in sequential_masters:
        return "register"
    if TRANSPARENT.match(function):
        return "buffer"
    if INVERTING.match(function):
        return "inverter"
    if function == "conb":
        return "tie"
    if function == "diode":
        return "diode"
    return "logic"


def register_function(master):
    """Flop function, with scan twins read as the plain flop."""
    function = function_of(master)
    scan = SCAN_FLOP.match(function)
    return scan.group(1) if scan else function


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.cells = {}          # name: (master, {pin: net})
        self.aliases = {}
        stream = list(tokens(open(path).read()))
        self.parse(stream)
        self.drivers = {}        # net: (cell, pin) or ("port", name)
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.drivers[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            directions = pin_direction[master]
            for pin, net in pins.items():
                if net is None:
                    continue
                if directions.get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def parse(self, stream):
        position = 0
        count = len(stream)

        def expression(position):
            """A net, a bit of a bus, a constant or a concatenation: (nets, next position)."""
            token = stream[position]
            if token == "{":
                nets = []
                position += 1
                while stream[position] != "}":
                    part, position = expression(position)
                    nets.extend(part)
                    if stream[position] == ",":
                        position += 1
                return nets, position + 1
            if "'" in token:
                width, value = token.split("'")
                bits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
                bits = bits.zfill(int(width))[-int(width):]
                return ["1'b" + bit for bit in bits], position + 1
            if position + 1 < count and stream[position + 1] == "[":
                if stream[position + 3] == ":":
                    high, low = int(stream[position + 2]), int(stream[position + 4])
                    step = -1 if high >= low else 1
                    return [f"{token}[{index}]" for index in range(high, low + step, step)], position + 6
                return [f"{token}[{stream[position + 2]}]"], position + 4
            return [token], position + 1

        while position < count:
            token = stream[position]
            if token in ("module", "endmodule"):
                while stream[position] != ";" and token != "endmodule":
                    position += 1
                position += 1
                continue
            if token in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if stream[position] == "[":
                    width = (int(stream[position + 1]), int(stream[position + 3]))
                    position += 5
                names = []
                while stream[position] != ";":
                    if stream[position] != ",":
                        names.append(stream[position])
                    position += 1
                position += 1
                if token in ("input", "output"):
                    bits = []
                    for name in names:
                        if width is None:
                            bits.append(name)
                        else:
                            high, low = width
                            step = -1 if high >= low else 1
                            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
                    (self.inputs if token == "input" else self.outputs).extend(bits)
                continue
            if token == "assign":
                left, position = expression(position + 1)
                right, position = expression(position + 1)
                for target, source in zip(left, right):
                    self.aliases[target] = source
                position += 1
                continue
            master = token
            name = stream[position + 1]
            position += 3
            pins = {}
            while stream[position] != ")":
                if stream[position] == ",":
                    position += 1
                    continue
                pin = stream[position + 1]
                position += 3
                if stream[position] == ")":
                    nets = [None]
                else:
                    nets, position = expression(position)
                position += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            position += 2
            self.cells[name] = (master, pins)

    def resolve_aliases(self):
        """Nets joined by assign statements take one name."""
        def root(net):
            seen = 0
            while net in self.aliases and seen < 100:
                net = self.aliases[net]
                seen += 1
            return net
        if not self.aliases:
            return
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is not None:
                    pins[pin] = root(net)


# Digests

inverse = {}


def digest(*parts):
    return hashlib.blake2b(repr(parts).encode(), digest_size=10).hexdigest()


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


class Digests:
    """A digest for each net, and the number of buffers between it and its logic."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.value = {}
        self.depth = {}

    def __call__(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            inputs = self.inputs_of(current)
            waiting = [each for each in inputs if each not in self.value]
            if waiting:
                if len(stack) > 200000:
                    raise RuntimeError(f"combinational loop through {current}")
                stack.extend(waiting)
                continue
            stack.pop()
            self.value[current], self.depth[current] = self.compute(current)
        return self.value[net]

    def inputs_of(self, net):
        if net is None or net.startswith("1'b"):
            return []
        driver = self.netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            return []
        master, pins = self.netlist.cells[driver[0]]
        kind = kind_of(master)
        if kind in ("buffer", "inverter"):
            return [pins["A"]]
        if kind == "logic":
            return [net for pin, net in pins.items()
                    if pin_direction[master].get(pin) == "INPUT" and net is not None]
        return []

    def compute(self, net):
        if net is None:
            return "open", 0
        if net.startswith("1'b"):
            return "const" + net[-1], 0
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return digest("undriven"), 0
        if driver[0] == "port":
            return digest("port", driver[1]), 0
        name, pin = driver
        master, pins = self.netlist.cells[name]
        kind = kind_of(master)
        if kind == "buffer":
            source = pins["A"]
            return self.value[source], self.depth[source] + 1
        if kind == "inverter":
            source = pins["A"]
            inner = self.value[source]
            if inner in inverse:
                return inverse[inner], self.depth[source] + 1
            value = digest("not", inner)
            inverse[value] = inner
            return value, 0
        if kind == "tie":
            return "const" + ("1" if pin == "HI" else "0"), 0
        if kind in ("register", "memory", "gate"):
            return digest("register", register_key(name), pin), 0
        function = function_of(master)
        groups = defaultdict(list)
        for input_pin, input_net in pins.items():
            if pin_direction[master].get(input_pin) != "INPUT" or input_net is None:
                continue
            if function.startswith("mux"):
                group = input_pin
            elif re.fullmatch(r"[A-D]", input_pin):
                group = "single"
            else:
                group = re.sub(r"\d+", "", input_pin)
            groups[group].append(self.value[input_net])
        canonical = tuple(sorted((group, tuple(sorted(values))) for group, values in groups.items()))
        return digest(function, pin, canonical), 0


# Random values in blocks of different bias, so that decodes of all-zero or
# all-one fields and compares of mostly equal buses are exercised too
BLOCK = 1024
BIASES = [1, 1, 1, 2, -2, 3, -3, 5, -5, 1]
WIDTH = BLOCK * len(BIASES)
MASK = (1 << WIDTH) - 1
SKEW = 64


def random_value(name):
    generator = random.Random(name)
    value = 0
    for bias in BIASES:
        block = generator.getrandbits(BLOCK)
        for _ in range(abs(bias) - 1):
            other = generator.getrandbits(BLOCK)
            block = block & other if bias > 0 else block | other
        value = (value << BLOCK) | block
    return value


class Signatures(Digests):
    """Simulated values of each net over WIDTH random patterns."""

    def compute(self, net):
        if net is None:
            return 0, 0
        if net.startswith("1'b"):
            return (MASK if net[-1] == "1" else 0), 0
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return 0, 0
        if driver[0] == "port":
            return random_value("port " + driver[1]), 0
        name, pin = driver
        master, pins = self.netlist.cells[name]
        kind = kind_of(master)
        if kind == "tie":
            return (MASK if pin == "HI" else 0), 0
        if kind in ("register", "memory", "gate"):
            if pin.endswith("_N"):
                return MASK & ~random_value(register_key(name) + " " + pin[:-2]), 0
            return random_value(register_key(name) + " " + pin), 0
        function = cell_functions[master].get(pin)
        if function is None:
            sys.exit(f"no function for {master}/{pin}")
        values = {input_pin: self.value[input_net] for input_pin, input_net in pins.items()
                  if pin_direction[master].get(input_pin) == "INPUT" and input_net is not None}
        return MASK & eval(function, {}, values), 0


# Values that are almost always 0 or 1 (wide compares) do not tell nets
# apart, so nets with such values are reused by structure alone.
def skewed(value):
    ones = bin(value).count("1")
    return ones < SKEW or ones > WIDTH - SKEW


base = Netlist(args.base)
patched = Netlist(args.patched)
base.resolve_aliases()
patched.resolve_aliases()
base_digest = Digests(base)
patched_digest = Digests(patched)
base_signature = Signatures(base)
patched_signature = Signatures(patched)


# Registers, clock gates and memories by name

def sequential_cells(netlist):
    cells = {}
    for name, (master, pins) in netlist.cells.items():
        if kind_of(master) in ("register", "memory", "gate"):
            cells[register_key(name)] = name
    return cells


base_sequential = sequential_cells(base)
patched_sequential = sequential_cells(patched)
clock_pins = set(args.clock_pins.split())


def endpoint_pins(master):
    kind = kind_of(master)
    skip = {"CLK", "CLK_N", "SCD", "SCE"} if kind == "register" else {"CLK"}
    if kind == "memory":
        skip = clock_pins
    return sorted(pin for pin, direction in pin_direction[master].items()
                  if direction == "INPUT" and pin not in skip)


# The layout copies each clock gate for every stretch of its registers. A copy
# shares its original's enable net and stands for it.
gate_copies = defaultdict(list)
by_enable = defaultdict(list)
for key, name in base_sequential.items():
    master, pins = base.cells[name]
    if kind_of(master) == "gate":
        by_enable[base_signature(pins.get("GATE"))].append(key)
for keys in by_enable.values():
    originals = [key for key in keys if key in patched_sequential]
    for key in keys:
        if key not in patched_sequential and len(originals) == 1:
            gate_copies[originals[0]].append(base_sequential[key])
copies = {name for names in gate_copies.values() for name in names}

added = sorted(key for key in patched_sequential if key not in base_sequential)
removed = sorted(key for key, name in base_sequential.items()
                 if key not in patched_sequential and name not in copies)
changed = []            # (base cell, pin, patched net)
retyped = []            # (base cell, patched cell)
for key in sorted(set(base_sequential) & set(patched_sequential)):
    base_name = base_sequential[key]
    patched_name = patched_sequential[key]
    base_master, base_pins = base.cells[base_name]
    patched_master, patched_pins = patched.cells[patched_name]
    if kind_of(base_master) == "register" and \
            register_function(base_master) != register_function(patched_master):
        retyped.append((base_name, patched_name))
        continue
    for pin in endpoint_pins(patched_master):
        if patched_signature(patched_pins.get(pin)) != base_signature(base_pins.get(pin)):
            changed.append((base_name, pin, patched_pins.get(pin)))

changed_ports = []
for port in patched.outputs:
    if re.sub(r"\[\d+\]$", "", port) == args.scan_output:
        continue
    if port not in base.outputs:
        sys.exit(f"port {port} is not in the base netlist")
    net = patched.aliases.get(port, port)
    base_net = base.aliases.get(port, port)
    if patched_signature(net) != base_signature(base_net):
        changed_ports.append((port, net))
if sorted(patched.inputs) != sorted(base.inputs) or sorted(patched.outputs) != sorted(base.outputs):
    sys.exit("the patched netlist has other ports than the base")
for key in added + removed:
    name = patched_sequential.get(key) or base_sequential[key]
    master = (patched.cells.get(name) or base.cells[name])[0]
    if kind_of(master) != "register":
        sys.exit(f"{name} ({master}) is added or removed, and only registers may be")


# Existing nets by digest. Of nets with one digest, the one nearest its logic
# that no port touches is reused.

existing = {}
existing_values = {}
base_ports = set(base.inputs) | set(base.outputs)
for net in list(base.drivers):
    value = base_digest(net)
    if value.startswith("const") or value == "open":
        continue
    rank = (net in base_ports, base_digest.depth[net], net)
    if value not in existing or rank < existing[value][0]:
        existing[value] = (rank, net)
    simulated = base_signature(net)
    if not skewed(simulated) and (simulated not in existing_values or rank < existing_values[simulated][0]):
        existing_values[simulated] = (rank, net)


# Copy of the patched logic behind each changed pin

def new_name(kind, name):
    return args.prefix + kind + "_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


edits = []
net_for = {}
copied_values = {}
cell_for = {}
new_cells = 0
reused = set()
new_registers = {patched_sequential[key] for key in added}
retyped_names = {patched for _, patched in retyped}


def output_net(net, keep_name=False):
    """New net for a patched net. A new register's output keeps its RTL name."""
    if net not in net_for:
        taken = net in base.drivers or net in base.loads
        name = net if keep_name and not taken else new_name("net", net)
        net_for[net] = name
        edits.append(f"eco_add_net {{{name}}}")
    return net_for[net]


def resolve(net):
    """Base or new net that carries the patched net's function."""
    global new_cells
    if net in net_for:
        return net_for[net]
    value = patched_digest(net)
    driver = patched.drivers.get(net)
    owner = driver[0] if driver and driver[0] != "port" else None
    if owner in new_registers or owner in retyped_names:
        return output_net(net)
    if value.startswith("const"):
        tie = new_name("tie", value)
        if tie not in cell_for.values():
            edits.append(f"eco_add_cell {{{tie}}} {CELL_PREFIX}conb_1")
            cell_for[tie] = tie
            new_cells += 1
        name = output_net(net)
        edits.append(f"eco_connect {{{tie}}} {'HI' if value == 'const1' else 'LO'} {{{name}}}")
        return name
    if value in existing:
        net_for[net] = existing[value][1]
        reused.add(net_for[net])
        return net_for[net]
    simulated = patched_signature(net)
    if not skewed(simulated) and simulated in existing_values:
        net_for[net] = existing_values[simulated][1]
        reused.add(net_for[net])
        return net_for[net]
    # Synthesis may duplicate logic, which one copy serves
    if not skewed(simulated) and simulated in copied_values:
        net_for[net] = copied_values[simulated]
        return net_for[net]
    if not skewed(simulated) and MASK & ~simulated in existing_values:
        source = existing_values[MASK & ~simulated][1]
        reused.add(source)
        inverter = new_name("inv", net)
        edits.append(f"eco_add_cell {{{inverter}}} {CELL_PREFIX}inv_2")
        new_cells += 1
        edits.append(f"eco_connect {{{inverter}}} A {{{source}}}")
        edits.append(f"eco_connect {{{inverter}}} Y {{{output_net(net)}}}")
        copied_values[simulated] = net_for[net]
        return net_for[net]
    if owner is None:
        sys.exit(f"{net} is not driven in the patched netlist and has no base net")
    master, pins = patched.cells[owner]
    if kind_of(master) not in ("logic", "buffer", "inverter", "tie"):
        sys.exit(f"{net} comes from {owner} ({master}), which the base has not")
    if owner not in cell_for:
        cell_for[owner] = new_name("cell", owner)
        edits.append(f"eco_add_cell {{{cell_for[owner]}}} {master}")
        new_cells += 1
        for pin, pin_net in sorted(pins.items()):
            if pin_net is not None and pin_direction[master].get(pin) == "OUTPUT":
                output_net(pin_net)
                edits.append(f"eco_connect {{{cell_for[owner]}}} {pin} {{{net_for[pin_net]}}}")
        for pin, pin_net in sorted(pins.items()):
            if pin_net is not None and pin_direction[master].get(pin) == "INPUT":
                edits.append(f"eco_connect {{{cell_for[owner]}}} {pin} {{{resolve(pin_net)}}}")
    if not skewed(simulated):
        copied_values.setdefault(simulated, net_for[net])
    return net_for[net]


def clock_root(net):
    """Port or clock gate behind a register's clock pin."""
    while True:
        driver = patched.drivers.get(net)
        if driver is None:
            sys.exit(f"clock net {net} has no driver")
        if driver[0] == "port":
            return "port", driver[1]
        master, pins = patched.cells[driver[0]]
        kind = kind_of(master)
        if kind == "gate":
            return "gate", driver[0]
        if kind != "buffer":
            sys.exit(f"clock net {net} passes {driver[0]} ({master})")
        net = pins["A"]


# Registers first, so that logic that reads a new register finds its output net
for key in added:
    name = patched_sequential[key]
    master, pins = patched.cells[name]
    scan_master = CELL_PREFIX + "s" + function_of(master) + master[len(re.sub(r"_\d+$", "", master)):]
    edits.append(f"eco_add_register {{{name}}} {scan_master} {{{' '.join(clock_root(pins['CLK']))}}}")
    for pin, pin_net in sorted(pins.items()):
        if pin_net is not None and pin_direction[master].get(pin) == "OUTPUT":
            edits.append(f"eco_connect {{{name}}} {pin} {{{output_net(pin_net, True)}}}")
# A register of another type keeps its output nets, which unchanged logic reads
for base_name, patched_name in retyped:
    master, pins = patched.cells[patched_name]
    scan_master = CELL_PREFIX + "s" + function_of(master) + master[len(re.sub(r"_\d+$", "", master)):]
    edits.append(f"eco_retype_register {{{base_name}}} {{{patched_name}}} {scan_master}")
    base_pins = base.cells[base_name][1]
    for pin, pin_net in sorted(pins.items()):
        if pin_net is not None and pin_direction[master].get(pin) == "OUTPUT":
            if base_pins.get(pin) is not None:
                net_for[pin_net] = base_pins[pin]
            else:
                edits.append(f"eco_connect {{{patched_name}}} {pin} {{{output_net(pin_net)}}}")

for key in added:
    name = patched_sequential[key]
    master, pins = patched.cells[name]
    for pin in endpoint_pins(master):
        if pins.get(pin) is not None:
            edits.append(f"eco_connect {{{name}}} {pin} {{{resolve(pins[pin])}}}")
for base_name, patched_name in retyped:
    master, pins = patched.cells[patched_name]
    for pin in endpoint_pins(master):
        if pins.get(pin) is not None:
            edits.append(f"eco_connect {{{patched_name}}} {pin} {{{resolve(pins[pin])}}}")
# Where every sink of a base buffer tree takes the same new logic (an
# address trunk to all memories, say), the tree stays and its top takes the
# new net, so that no single new cell drives the whole load. Repair builds
# trees of inverter pairs too, so a top must see its sinks through an even
# number of inverters.
targets = {(base_name, pin): patched_signature(net) for base_name, pin, net in changed}
tree_sinks = {}


def sinks_of(node):
    """Sinks below a tree buffer or inverter, each with the inverters to it from the node's input."""
    if node not in tree_sinks:
        kind = kind_of(base.cells[node][0])
        inverted = 1 if kind == "inverter" else 0
        output = base.cells[node][1].get("Y" if inverted else "X")
        sinks = set()
        for load, load_pin in base.loads.get(output, []):
            load_kind = kind_of(base.cells[load][0])
            if load_kind in ("buffer", "inverter"):
                sinks |= {(sink, (parity + inverted) % 2) for sink, parity in sinks_of(load)}
            elif load_kind != "diode":
                sinks.add(((load, load_pin), inverted))
        if output in base.outputs:
            sinks.add((("port", output), inverted))
        tree_sinks[node] = frozenset(sinks)
    return tree_sinks[node]


def tree_nets(node):
    """Nets driven by a tree buffer or inverter and by those below it."""
    kind = kind_of(base.cells[node][0])
    output = base.cells[node][1].get("Y" if kind == "inverter" else "X")
    nets = {output}
    for load, load_pin in base.loads.get(output, []):
        if kind_of(base.cells[load][0]) in ("buffer", "inverter"):
            nets |= tree_nets(load)
    return nets


# A tree moves only if no new logic reads a net inside it, since the move
# gives every such net the new function. On layout L21 a new cell of ECO 2
# read an inverter's output inside a moved tree and closed a loop through
# it. So every changed input is resolved first, and the trees are chosen
# after.
for base_name, pin, net in changed:
    resolve(net)
moved_trees = set()
for base_name, pin, net in changed:
    top = None
    target = targets[(base_name, pin)]
    current = base.cells[base_name][1].get(pin)
    while current is not None:
        driver = base.drivers.get(current)
        if driver is None or driver[0] == "port" \
                or kind_of(base.cells[driver[0]][0]) not in ("buffer", "inverter"):
            break
        sinks = sinks_of(driver[0])
        parities = {parity for sink, parity in sinks}
        if len(parities) != 1 or not all(targets.get(sink) == target for sink, parity in sinks):
            break
        if tree_nets(driver[0]) & reused:
            break
        if parities == {0}:
            top = driver[0]
        current = base.cells[driver[0]][1].get("A")
    if top is not None:
        if top not in moved_trees:
            moved_trees.add(top)
            edits.append(f"eco_reconnect {{{top}}} A {{{resolve(net)}}}")
        continue
    edits.append(f"eco_reconnect {{{base_name}}} {pin} {{{resolve(net)}}}")
    key = register_key(base_name)
    for copy in gate_copies.get(key, []):
        edits.append(f"eco_reconnect {{{copy}}} {pin} {{{resolve(net)}}}")
for port, net in changed_ports:
    edits.append(f"eco_reconnect_port {{{port}}} {{{resolve(net)}}}")
for key in removed:
    edits.append(f"eco_remove_register {{{base_sequential[key]}}}")

with open(args.edits, "w") as out:
    out.write("\n".join(edits) + "\n")

with open(args.report, "w") as report:
    report.write(f"registers added {len(added)}\n")
    for key in added:
        report.write(f"  + {patched_sequential[key]}\n")
    report.write(f"registers removed {len(removed)}\n")
    for key in removed:
        report.write(f"  - {base_sequential[key]}\n")
    report.write(f"registers of another type {len(retyped)}\n")
    for base_name, patched_name in retyped:
        report.write(f"  ~ {base_name} -> {patched_name}\n")
    report.write(f"inputs with other logic {len(changed)}\n")
    for base_name, pin, net in changed:
        report.write(f"  * {base_name}/{pin}\n")
    report.write(f"outputs with other logic {len(changed_ports)}\n")
    for port, net in changed_ports:
        report.write(f"  * {port}\n")
    report.write(f"buffer trees moved as a whole {len(moved_trees)}\n")
    report.write(f"cells copied from the patched netlist {new_cells}\n")
    report.write(f"existing nets reused {len(reused)}\n")

print(f"eco difference: {len(added)} registers added, {len(removed)} removed, "
      f"{len(retyped)} retyped, {len(changed)} register or memory inputs and "
      f"{len(changed_ports)} outputs changed, {new_cells} cells to copy")

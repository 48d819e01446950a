import argparse
import fnmatch
import gzip
import random
import re
import subprocess
import sys
import tempfile
import time
from collections import defaultdict
from pathlib import Path

WIDTH = 16384
MASK = (1 << WIDTH) - 1
PATTERNS = []
FOUND = []
CONST0 = "1'b0"
CONST1 = "1'b1"


# LIBERTY
# Only what the netlists need: each cell's pins, their directions, the output functions, and whether the
# cell holds state. Functions in the kit use only ! * + and parentheses.
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.state = False
        self.table = None
        self.ff = None
        self.next_state = None

    def inputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "output")

    def combinational(self):
        return not self.state and self.outputs() and all(pin in self.functions for pin in self.outputs())


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        stack = []
        cell = None
        pin = None
        with opener(path, "rt") as file:
            for line in file:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    stack.append(kind)
                    stack += ["other"] * line[match.end():].count("{")
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, Cell(name))
                    elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                        pin = name
                    elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell is not None:
                        cell.state = True
                        if kind == "ff":
                            cell.ff = [word.strip() for word in name.split(",")]
                    line = line[match.end():]
                else:
                    stack += ["other"] * line.count("{")
                if cell is not None:
                    match = attribute.match(line)
                    if match:
                        key, value = match.groups()
                        value = value.strip()
                        if key == "clock_gating_integrated_cell":
                            cell.state = True
                        elif key == "next_state" and stack and stack[-1] == "ff":
                            cell.next_state = value
                        elif pin is not None and len(stack) == 3:
                            if key == "direction":
                                cell.directions[pin] = value
                            elif key == "function":
                                cell.functions[pin] = value
                            elif key == "clock" and value == "true":
                                cell.clocks.add(pin)
                for _ in range(line.count("}")):
                    kind = stack.pop() if stack else None
                    if kind == "cell":
                        cell = None
                    elif kind in ("pin", "bus") and len(stack) == 2:
                        pin = None
    return cells


def compile_function(text, pins):
    code = text
    for pin in sorted(pins, key=len, reverse=True):
        code = re.sub(rf"\b{re.escape(pin)}\b", f"v[{pin!r}]", code)
    code = re.sub(r"(?<![\w'\]])1(?![\w'])", "MASK", code)
    code = code.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(f"lambda v: ({code}) & MASK", globals())


def prepare(cells):
    for cell in cells.values():
        if not cell.combinational():
            continue
        inputs = cell.inputs()
        cell.evaluate = {pin: compile_function(cell.functions[pin], inputs) for pin in cell.outputs()}
        # The truth table over the named inputs tells like functions apart from sizes and thresholds.
        rows = 1 << len(inputs)
        values = {}
        for index, pin in enumerate(inputs):
            word = 0
            for row in range(rows):
                if row >> index & 1:
                    word |= 1 << row
            values[pin] = word
        row_mask = (1 << rows) - 1
        cell.table = (tuple(inputs), tuple((pin, cell.evaluate[pin](values) & row_mask) for pin in cell.outputs()))
        cell.groups = symmetric_groups(cell.table, len(inputs))


# Inputs that can swap without changing any output, such as the two of a NAND2, form a group. Repair swaps
# such pins, so the structural hash sorts what a group's pins see.
def symmetric_groups(table, count):
    parent = list(range(count))

    def root(index):
        while parent[index] != index:
            index = parent[index]
        return index

    for first in range(count):
        for second in range(first + 1, count):
            if all(swapped(word, count, first, second) == word for _, word in table[1]):
                parent[root(second)] = root(first)
    groups = defaultdict(list)
    for index in range(count):
        groups[root(index)].append(index)
    return [group for group in groups.values() if len(group) > 1]


def swapped(word, count, first, second):
    result = 0
    for row in range(1 << count):
        a = row >> first & 1
        b = row >> second & 1
        other = row & ~(1 << first) & ~(1 << second) | b << first | a << second
        if word >> other & 1:
            result |= 1 << row
    return result


# A flop's output pin either follows its D input or holds the complement. The other inputs (scan enable and
# scan data in this kit) are taken as low, as in functional mode.
def follows_data(cell, pin):
    if cell.ff is None or cell.next_state is None or pin not in cell.functions:
        raise SystemExit(f"{cell.name} has no flop state to read {pin} from")
    inputs = cell.inputs()
    state = compile_function(cell.next_state, inputs)({name: MASK if name == "D" else 0 for name in inputs})
    value = {cell.ff[0]: state, cell.ff[1]: ~state & MASK}
    return compile_function(cell.functions[pin], cell.ff)(value) == MASK


def is_buffer(cell):
    return cell.table is not None and len(cell.table[0]) == 1 and len(cell.table[1]) == 1 and cell.table[1][0][1] == 2


# VERILOG
# Structural netlists as Yosys and OpenROAD write them: one module, ports, wires, and cell instances with
# named connections. Every connection is kept bit by bit, a bus pin's bits counted from its left end down.
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d+'[bBhHdD][0-9a-fA-F_xXzZ]+)|(\d+)|([A-Za-z_$][\w$]*)|(.)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, number, name, symbol = match.groups()
        if escaped:
            yield ("name", escaped[1:])
        elif constant:
            yield ("const", constant)
        elif number:
            yield ("number", number)
        elif name:
            yield ("name", name)
        elif symbol:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.ranges = {}
        self.aliases = {}
        self.read(path)

    def read(self, path):
        stream = list(tokens(Path(path).read_text()))
        position = 0

        def peek():
            return stream[position] if position < len(stream) else (None, None)

        def take(expected=None):
            nonlocal position
            token = stream[position]
            position += 1
            if expected is not None and token[1] != expected:
                raise SyntaxError(f"{path}: expected {expected}, got {token[1]}")
            return token

        def bits(name):
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]

        def expression():
            kind, value = take()
            if value == "{":
                result = []
                while True:
                    result += expression()
                    if take()[1] == "}":
                        return result
            if kind == "const":
                width, digits = value.split("'")
                number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0].lower()])
                return [CONST1 if number >> index & 1 else CONST0 for index in reversed(range(int(width)))]
            if peek()[1] == "[":
                take("[")
                high = int(take()[1])
                low = high
                if peek()[1] == ":":
                    take(":")
                    low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            return bits(value)

        while position < len(stream):
            kind, value = take()
            if value == "module":
                take()
                while take()[1] != ";":
                    pass
            elif value in ("input", "output", "inout", "wire"):
                width = None
                if peek()[1] == "[":
                    take("[")
                    high = int(take()[1])
                    take(":")
                    low = int(take()[1])
                    take("]")
                    width = (high, low)
                while True:
                    name = take()[1]
                    if width:
                        self.ranges[name] = width
                    if value != "wire":
                        for bit in bits(name):
                            self.ports[bit] = value
                    if take()[1] == ";":
                        break
            elif value == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif value == "endmodule":
                break
            elif kind == "name":
                master = value
                instance = take()[1]
                take("(")
                pins = {}
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    nets = expression() if peek()[1] != ")" else []
                    take(")")
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                self.cells[instance] = (master, pins)

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


# MODEL
# A netlist is cut at every cell that holds state, at macros and at the ports. Their outputs are the
# variables, keyed by instance and pin (or port), and their data inputs are the endpoints. Tie cells and the
# held inputs give constants.
class Model:
    def __init__(self, netlist, library, holds, skip_ports, aliases):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.variables = {}
        self.endpoints = {}
        self.gates = {}
        self.holds = holds
        self.aliases = aliases
        for port, direction in netlist.ports.items():
            net = netlist.resolve(port)
            if direction == "input":
                self.driver[net] = ("port", port)
                if port in holds:
                    self.variables[net] = f"const:{holds[port]}"
                else:
                    self.variables[net] = f"port:{port}"
            elif direction == "output" and not any(fnmatch.fnmatchcase(port, skip) for skip in skip_ports):
                self.endpoints[f"port:{port}"] = net
                self.loads[net].append(("port", port))
            elif direction == "output":
                self.loads[net].append(("port", port))
        for instance, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                raise SystemExit(f"no Liberty cell {master} for {instance}")
            key = self.reference(instance)
            for pin, net in pins.items():
                net = netlist.resolve(net)
                direction = cell.directions.get(pin, cell.directions.get(pin.split("[")[0]))
                if direction == "output":
                    if net in self.driver and net not in (CONST0, CONST1):
                        raise SystemExit(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                    if not cell.combinational():
                        self.variables[net] = f"{key}/{pin}"
                elif direction == "input":
                    self.loads[net].append((instance, pin))
                    base = pin.split("[")[0]
                    if not cell.combinational() and base not in cell.clocks and pin not in cell.clocks:
                        self.endpoints[f"{instance}/{pin}"] = net
            if cell.combinational():
                self.gates[instance] = cell

    def reference(self, instance):
        for pattern in self.aliases:
            instance = re.sub(pattern + "$", "", instance)
        return instance

    def reference_key(self, key):
        if key.startswith("port:"):
            return key
        instance, pin = key.rsplit("/", 1)
        return f"{self.reference(instance)}/{pin}"

    def pin_net(self, instance, pin):
        return self.netlist.resolve(self.netlist.cells[instance][1][pin])

    def signatures(self, seed_values):
        self.signature = self.simulate(seed_values)
        return self.signature

    # Overridden nets take the given value instead of their driver's, as their loads will see it after a patch.
    def simulate(self, seed_values, overrides=None):
        overrides = overrides or {}
        signature = {CONST0: 0, CONST1: MASK}
        for net, key in self.variables.items():
            if key.startswith("const:"):
                signature[net] = MASK if key.endswith("1") else 0
            else:
                signature[net] = seed_values(key)
        signature.update({net: value for net, value in overrides.items() if net in self.variables})
        if not hasattr(self, "_order"):
            self._order = self.order()
        for instance in self._order:
            master, pins = self.netlist.cells[instance]
            cell = self.gates[instance]
            values = {pin: signature.get(self.netlist.resolve(pins.get(pin, CONST0)), 0) for pin in cell.inputs()}
            for pin in cell.outputs():
                if pin in pins:
                    net = self.netlist.resolve(pins[pin])
                    signature[net] = overrides[net] if net in overrides else cell.evaluate[pin](values)
        return signature

    # Nets get numbers that are equal where the logic is the same gate for gate, buffers passed through and
    # sizes, thresholds and swaps of like pins left out. Equal numbers therefore prove equal functions.
    def strash(self, numbers):
        node = {CONST0: numbers.setdefault(("const", 0), len(numbers)),
                CONST1: numbers.setdefault(("const", 1), len(numbers))}
        for net, key in self.variables.items():
            node[net] = numbers.setdefault(("var", key), len(numbers))
        for instance in self.order():
            master, pins = self.netlist.cells[instance]
            cell = self.gates[instance]
            inputs = [node.get(self.netlist.resolve(pins.get(pin, CONST0)), -1) for pin in cell.inputs()]
            if is_buffer(cell):
                for pin in cell.outputs():
                    if pin in pins:
                        node[self.netlist.resolve(pins[pin])] = inputs[0]
                continue
            for group in cell.groups:
                ordered = sorted(inputs[index] for index in group)
                for index, value in zip(group, ordered):
                    inputs[index] = value
            for pin in cell.outputs():
                if pin in pins:
                    key = (cell.table, pin, tuple(inputs))
                    node[self.netlist.resolve(pins[pin])] = numbers.setdefault(key, len(numbers))
        self.node = node
        return node

    def order(self):
        done = set()
        result = []
        for start in self.gates:
            if start in done:
                continue
            stack = [(start, False)]
            while stack:
                instance, expanded = stack.pop()
                if expanded:
                    result.append(instance)
                    continue
                if instance in done:
                    continue
                done.add(instance)
                stack.append((instance, True))
                pins = self.netlist.cells[instance][1]
                for pin in self.gates[instance].inputs():
                    driver = self.driver.get(self.netlist.resolve(pins.get(pin, CONST0)))
                    if driver and driver[0] in self.gates and driver[0] not in done:
                        stack.append((driver[0], False))
        return result

    # The gates in the cones of some nets, back to the variables.
    def cone(self, nets):
        gates = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver and driver[0] in self.gates and net not in self.variables:
                gates.add(driver[0])
                pins = self.netlist.cells[driver[0]][1]
                for pin in self.gates[driver[0]].inputs():
                    stack.append(self.netlist.resolve(pins.get(pin, CONST0)))
        return gates


# Half of the patterns are uniform, a quarter mostly ones and a quarter mostly zeros, so that long carries
# and wide compares, which differ on few patterns, are reached too.
# The counterexamples of earlier proofs follow as patterns of their own.
def seeded(key):
    source = random.Random(f"eco:{key}")
    quarter = 4096
    words = [source.getrandbits(quarter) for _ in range(8)]
    ones = words[2] | words[3] | words[4]
    zeros = words[5] & words[6] & words[7]
    value = words[0] | words[1] << quarter | ones << 2 * quarter | zeros << 3 * quarter
    for index, pattern in enumerate(PATTERNS):
        if key in pattern:
            value |= 1 << (4 * quarter + index)
    return value


def use_patterns(patterns):
    global WIDTH, MASK
    PATTERNS[:] = patterns
    WIDTH = 16384 + len(patterns)
    MASK = (1 << WIDTH) - 1


# FORMAL CHECK
# Endpoints that simulate alike are proved with ABC's cec on the two cones, written as BLIF with the
# variables and endpoints numbered alike on both sides. A failed proof is split in halves until each
# differing endpoint stands alone.
def write_blif(model, endpoints, names, path):
    nets = [model.endpoints[key] for key, _ in endpoints]
    gates = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in model.variables:
            continue
        driver = model.driver.get(net)
        if driver and driver[0] in model.gates:
            gates.add(driver[0])
            pins = model.netlist.cells[driver[0]][1]
            for pin in model.gates[driver[0]].inputs():
                stack.append(model.netlist.resolve(pins.get(pin, CONST0)))
    local = {}

    def net_name(net):
        if net in (CONST0, CONST1):
            return "c1" if net == CONST1 else "c0"
        key = model.variables.get(net)
        if key is not None:
            if key.startswith("const:"):
                return "c1" if key.endswith("1") else "c0"
            return names[key]
        if net not in local:
            local[net] = f"n{len(local)}"
        return local[net]

    lines = [".model cones", ".inputs " + " ".join(sorted(names.values())),
             ".outputs " + " ".join(output for _, output in endpoints), ".names c0", ".names c1", "1"]
    for instance in sorted(gates):
        cell = model.gates[instance]
        pins = model.netlist.cells[instance][1]
        inputs_of = cell.inputs()
        for pin, table in cell.table[1]:
            if pin not in pins:
                continue
            connected = [net_name(model.netlist.resolve(pins.get(name, CONST0))) for name in inputs_of]
            lines.append(".names " + " ".join(connected + [net_name(model.netlist.resolve(pins[pin]))]))
            for row in range(1 << len(inputs_of)):
                if table >> row & 1:
                    lines.append("".join("1" if row >> index & 1 else "0" for index in range(len(inputs_of))) + " 1")
    for key, output in endpoints:
        lines.append(f".names {net_name(model.endpoints[key])} {output}")
        lines.append("1 1")
    lines.append(".end")
    Path(path).write_text("\n".join(lines) + "\n")


# Endpoints go to ABC in groups of similar names, each with its own share of time, so that a group with hard
# cones (the key hash) leaves the others their proof.
def prove(gold, revised, pairs, abc, folder, seconds, group=64):
    deadline = time.time() + seconds
    differs = []
    groups = [pairs[index:index + group] for index in range(0, len(pairs), group)]
    for number, members in enumerate(groups):
        share = (deadline - time.time()) / (len(groups) - number)
        differs += prove_group(gold, revised, members, abc, folder, max(share, 5.0))
    return differs


def prove_group(gold, revised, pairs, abc, folder, seconds):
    if not pairs:
        return []
    names = {}
    for key in sorted({key for model in (gold, revised) for key in model.variables.values()
                       if not key.startswith("const:")}):
        names[key] = f"v{len(names)}"
    deadline = time.time() + seconds
    differs = []
    rounds = 0
    while pairs:
        if time.time() > deadline:
            differs += [(pair[1], "undecided") for pair in pairs]
            break
        rounds += 1
        files = {}
        for side, model, index in (("gold", gold, 0), ("revised", revised, 1)):
            blif = Path(folder) / f"{side}.blif"
            write_blif(model, [(pair[index], f"e{position}") for position, pair in enumerate(pairs)], names, blif)
            files[side] = Path(folder) / f"{side}.aig"
            subprocess.run([abc, "-c", f"read_blif {blif}; strash; write_aiger {files[side]}"],
                           capture_output=True, text=True, check=True)
        result = subprocess.run([abc, "-c", f"&r {files['gold']}; &cec -T {max(10, int(deadline - time.time()))} {files['revised']}"],
                                capture_output=True, text=True)
        text = result.stdout + result.stderr
        if "Networks are equivalent" in text:
            break
        if "NOT EQUIVALENT" not in text:
            differs += [(pair[1], "undecided") for pair in pairs]
            break
        match = re.search(r"zero-based number (\d+)|Output (\d+) trivially differs", text)
        if not match:
            raise SystemExit(f"ABC gave no failing output:\n{text}")
        first = int(match.group(1) or match.group(2))
        failing = {first}
        pattern = re.search(r"INPUT: a = (\d+)'h([0-9A-Fa-f]+)", text)
        # The counterexample is simulated on both sides, so that every endpoint that it tells apart goes at
        # once. Its bit order is taken from whichever reading shows the failing output.
        if pattern:
            bits = int(pattern.group(2), 16)
            count = int(pattern.group(1))
            inputs = sorted(names.values())
            by_name = {name: key for key, name in names.items()}
            for reading in (lambda index: index, lambda index: count - 1 - index):
                values = {by_name[name]: (MASK if bits >> reading(index) & 1 else 0)
                          for index, name in enumerate(inputs)}
                gold.signatures(lambda key: values.get(key, 0))
                revised.signatures(lambda key: values.get(key, 0))
                caught = {index for index, pair in enumerate(pairs) if gold.signature[gold.endpoints[pair[0]]]
                          != revised.signature[revised.endpoints[pair[1]]]}
                if first in caught:
                    failing = caught
                    FOUND.append({key for key, value in values.items() if value})
                    break
        differs += [(pairs[index][1], "proof") for index in sorted(failing)]
        pairs = [pair for index, pair in enumerate(pairs) if index not in failing]
    return differs


def compare(gold, revised, abc, seconds):
    gold.signatures(seeded)
    revised.signatures(seeded)
    numbers = {}
    gold.strash(numbers)
    revised.strash(numbers)
    differs = []
    pairs = []
    matched = set()
    same = 0
    gold_signature = gold.signature
    revised_signature = revised.signature
    for key in sorted(revised.endpoints):
        reference = revised.reference_key(key)
        if reference not in gold.endpoints:
            continue
        matched.add(reference)
        gold_net = gold.endpoints[reference]
        revised_net = revised.endpoints[key]
        if gold_signature[gold_net] != revised_signature[revised_net]:
            differs.append((key, "simulation"))
        elif gold.node[gold_net] == revised.node[revised_net]:
            same += 1
        else:
            pairs.append((reference, key, None, f"e{len(pairs)}"))
    missing = sorted(set(gold.endpoints) - matched)
    # Undecided endpoints get a second pass of their own, in smaller groups. Their share of the first pass
    # depends on the machine's load: the key hash's 64 came out undecided in one run and proved in the next.
    with tempfile.TemporaryDirectory() as folder:
        proved = prove(gold, revised, pairs, abc, folder, seconds)
        undecided = {key for key, how in proved if how == "undecided"}
        if undecided:
            proved = [item for item in proved if item[1] != "undecided"] + \
                prove(gold, revised, [pair for pair in pairs if pair[1] in undecided], abc, folder, seconds, group=8)
        differs += proved
    return same, len(pairs), sorted(differs), missing


# CUT POINT
# The change goes in where the function really changes. The level's spec holds two modules. The base module
# gives the functions of the cut words, in order of preference (the count select, then the nets that take the
# count where synthesis merged the select into them), and the patch module builds each word anew from the old
# word. Their other ports are registers of one unit, named as in the RTL, or ports of the partition.
def synthesise(sources, top, args, folder):
    out = Path(folder) / f"{top}.mapped.v"
    mapping = " ".join([f"-liberty {path}" for path in args.liberty] + [f"-dont_use {name}" for name in args.dont_use])
    if args.abc_script:
        mapping += f" -script {args.abc_script}"
    if args.abc_constr:
        mapping += f" -constr {args.abc_constr}"
    extra = f" -extra-map {args.extra_map}" if args.extra_map else ""
    script = "; ".join([
        "read_verilog -sv " + " ".join(str(path) for path in sources),
        f"hierarchy -check -top {top}",
        f"synth -top {top} -flatten -noabc{extra}",
        "setundef -zero",
        f"abc {mapping} -D {args.period}",
        "opt_clean -purge",
        f"write_verilog -noexpr -noattr {out}",
    ])
    result = subprocess.run([args.yosys, "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not out.exists():
        raise SystemExit(f"yosys could not map {top}:\n{result.stdout}{result.stderr}")
    return Netlist(out)


def port_bits(netlist, direction):
    return [port for port, kind in netlist.ports.items() if kind == direction]


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def named(model, reference):
    if not hasattr(model, "_by_reference"):
        model._by_reference = defaultdict(list)
        for instance in model.netlist.cells:
            model._by_reference[model.reference(instance)].append(instance)
    return model._by_reference.get(reference, [])


# A spec port is the state cell UNIT NAME[BIT]_reg (UNIT NAME_reg for a single bit), as synthesis names it,
# else the same register outside the unit, else the partition's input port of that name. The result is its
# net and whether the net holds the value or its complement.
def register_net(model, unit, port):
    name, bit = split_bit(port)
    found = []
    for prefix in dict.fromkeys([unit, ""]):
        wanted = f"{prefix}{name}[{bit}]_reg" if bit is not None else f"{prefix}{name}_reg"
        found = found or named(model, wanted)
    if not found:
        if model.netlist.ports.get(port) == "input":
            return model.netlist.resolve(port), True
        raise SystemExit(f"no register or input port for the spec port {port}")
    master, pins = model.netlist.cells[found[0]]
    cell = model.library[master]
    outputs = [pin for pin in cell.outputs() if pin in pins]
    if not cell.state or not outputs:
        raise SystemExit(f"{found[0]} ({master}) is not a register with a connected output")
    return model.netlist.resolve(pins[outputs[0]]), follows_data(cell, outputs[0])


def register_values(start, unit, ports):
    values = {}
    for port in ports:
        net, follows = register_net(start, unit, port)
        values[port] = start.signature[net] if follows else ~start.signature[net] & MASK
    return values


def complement(value, flip):
    return ~value & MASK if flip else value


def fanout_gates(model, loads):
    gates = set()
    stack = [instance for instance, _ in loads if instance in model.gates]
    while stack:
        instance = stack.pop()
        if instance in gates:
            continue
        gates.add(instance)
        pins = model.netlist.cells[instance][1]
        for pin in model.gates[instance].outputs():
            if pin in pins:
                stack += [load[0] for load in model.loads.get(model.netlist.resolve(pins[pin]), [])
                          if load[0] in model.gates]
    return gates


# A bit of a function word is looked for as a net or its complement with the bit's simulated function, and a
# copy behind a buffer or inverter of another match gives way to it. The result is the roots, each with its
# polarity.
def function_nets(model, wanted):
    by_value = defaultdict(list)
    for net, value in model.signature.items():
        driver = model.driver.get(net)
        if driver is not None and net not in (CONST0, CONST1) and value not in (0, MASK):
            by_value[value].append(net)
    found = {}
    for port, value in wanted.items():
        matches = [(net, flip) for flip in (0, 1) for net in by_value.get(complement(value, flip), [])]
        roots = []
        for net, flip in matches:
            cone = model.cone([net])
            if not any(model.driver[other][0] in cone for other, _ in matches if other != net):
                roots.append((net, flip))
        if roots:
            found[port] = roots
    return found


# A bit of a query word is the data input of a register bit, in the unit or else outside it.
def data_net(model, unit, register, bit):
    found = []
    for prefix in dict.fromkeys([unit, ""]):
        found = found or named(model, f"{prefix}{register}[{bit}]_reg" if bit is not None else f"{prefix}{register}_reg")
    if not found or "D" not in model.netlist.cells[found[0]][1]:
        raise SystemExit(f"no register {register} bit {bit} with a data input")
    return model.netlist.resolve(model.netlist.cells[found[0]][1]["D"])


# Words are cut in order. A bit is left alone where the patch keeps its value, or where its nets already carry
# the new value through the cuts taken before (simulated with those cuts in place), and every other net of the
# bit is cut. The result maps each cut port to its nets, each with its polarity.
def choose_cut(model, words, candidates, old, new):
    cut = {}
    unchanged = set()
    overrides = {}
    current = model.signature
    by_key = {key: net for net, key in model.variables.items()}
    for word in words:
        for port in [port for port in old if split_bit(port)[0] == word]:
            if new[port] == old[port]:
                unchanged.add(port)
                continue
            roots = [(net, flip) for net, flip in candidates.get(port, [])
                     if current[net] != complement(new[port], flip)]
            if roots:
                cut[port] = roots
                overrides.update({net: complement(new[port], flip) for net, flip in roots})
        if overrides:
            current = model.simulate(lambda key: model.signature[by_key[key]], overrides)
    return cut, unchanged


# Both sides as BLIF with the same inputs: the database's cut nets, and the base module's outputs with its
# ports read from the registers.
def write_cut_blif(model, outputs, inputs, order, path):
    local = {}
    lines = []

    def net_name(net):
        if net in (CONST0, CONST1):
            return "c1" if net == CONST1 else "c0"
        key = model.variables.get(net)
        if key is not None:
            if key.startswith("const:"):
                return "c1" if key.endswith("1") else "c0"
            name, inverted = inputs[key]
            if not inverted:
                return name
            if key not in local:
                local[key] = f"i{len(local)}"
                lines.append(f".names {name} {local[key]}\n0 1")
            return local[key]
        if net not in local:
            local[net] = f"n{len(local)}"
        return local[net]

    for instance in sorted(model.cone([net for net, _ in outputs])):
        cell = model.gates[instance]
        pins = model.netlist.cells[instance][1]
        for pin, table in cell.table[1]:
            if pin not in pins:
                continue
            connected = [net_name(model.netlist.resolve(pins.get(name, CONST0))) for name in cell.inputs()]
            lines.append(".names " + " ".join(connected + [net_name(model.netlist.resolve(pins[pin]))]))
            for row in range(1 << len(connected)):
                if table >> row & 1:
                    lines.append("".join("1" if row >> index & 1 else "0" for index in range(len(connected))) + " 1")
    for index, (net, flip) in enumerate(outputs):
        lines.append(f".names {net_name(net)} o{index}")
        lines.append("0 1" if flip else "1 1")
    text = [".model cut", ".inputs " + " ".join(order), ".outputs " + " ".join(f"o{index}" for index in
            range(len(outputs))), ".names c0", ".names c1", "1"] + lines + [".end"]
    Path(path).write_text("\n".join(text) + "\n")


def cone_variables(model, nets):
    found = set()
    for instance in model.cone(nets):
        pins = model.netlist.cells[instance][1]
        for pin in model.gates[instance].inputs():
            key = model.variables.get(model.netlist.resolve(pins.get(pin, CONST0)))
            if key is not None and not key.startswith("const:"):
                found.add(key)
    for net in nets:
        key = model.variables.get(net)
        if key is not None and not key.startswith("const:"):
            found.add(key)
    return found


# ABC's cec on the two sides, one output for each cut net. Anything but a proof of equivalence fails the cut.
def prove_cut(start, base, cut, unit, abc, folder, seconds):
    pairs = [(port, net, flip) for port, roots in sorted(cut.items()) for net, flip in roots]
    start_outputs = [(net, flip) for _, net, flip in pairs]
    base_outputs = [(base.netlist.resolve(port), 0) for port, _, _ in pairs]
    registers = {}
    for key in cone_variables(base, [net for net, _ in base_outputs]):
        net, follows = register_net(start, unit, key[len("port:"):])
        registers[key] = (start.variables[net], not follows)
    start_keys = cone_variables(start, [net for net, _ in start_outputs])
    keys = sorted(start_keys | {key for key, _ in registers.values()})
    names = {key: f"v{index}" for index, key in enumerate(keys)}
    order = [names[key] for key in keys]
    write_cut_blif(start, start_outputs, {key: (names[key], False) for key in start_keys}, order,
                   Path(folder) / "start.blif")
    write_cut_blif(base, base_outputs, {port: (names[key], inverted) for port, (key, inverted) in registers.items()},
                   order, Path(folder) / "base.blif")
    for side in ("start", "base"):
        subprocess.run([abc, "-c", f"read_blif {folder}/{side}.blif; strash; write_aiger {folder}/{side}.aig"],
                       capture_output=True, text=True, check=True)
    result = subprocess.run([abc, "-c", f"&r {folder}/base.aig; &cec -T {int(seconds)} {folder}/start.aig"],
                            capture_output=True, text=True)
    text = result.stdout + result.stderr
    if "Networks are equivalent" not in text:
        verdict = "differ" if "NOT EQUIVALENT" in text else "undecided"
        raise SystemExit(f"the cut nets and the spec's base module {verdict}:\n{text}")
    return len(pairs), len(keys)


# PATCH
# The patch module is mapped to the kit with the cut's polarities folded in, and copied into the database:
# each of its nets reuses a database net of the same function where one exists outside the changed fan-out,
# the rest are new gates, which take the nearest free spare of the same function within reach. Every load of
# the cut moves to the new word. Nothing else is removed.
class Patch:
    def __init__(self, start, mapped, places, spares, reach, prefix, buffer=None):
        self.start = start
        self.buffer = buffer
        self.mapped = mapped
        self.places = places
        self.spares = spares
        self.reach = reach
        self.prefix = prefix
        self.by_signature = defaultdict(list)
        for net, value in start.signature.items():
            if net in (CONST0, CONST1) or value in (0, MASK):
                continue
            driver = start.driver.get(net)
            if driver is None or driver[0] in spares:
                continue
            self.by_signature[value].append(net)

    def fanout(self, loads):
        nets = set()
        for instance in fanout_gates(self.start, loads):
            pins = self.start.netlist.cells[instance][1]
            nets |= {self.start.netlist.resolve(pins[pin]) for pin in self.start.gates[instance].outputs() if pin in pins}
        return nets

    def build(self, moves, bound, selects):
        changed = self.fanout([load for loads in moves.values() for load in loads])
        self.changed = changed
        self.new_cells = {}
        self.new_nets = {}
        self.reused = {}
        self.buffered = {}
        memo = {}
        names = set(self.start.netlist.cells) | set(self.start.driver) | set(self.start.loads)
        counter = [0]

        def fresh(kind):
            while True:
                counter[0] += 1
                name = f"{self.prefix}{kind}{counter[0]}"
                if name not in names:
                    names.add(name)
                    return name

        def make(mapped_net, anchor):
            if mapped_net in memo:
                return memo[mapped_net]
            value = self.mapped.signature[mapped_net]
            if value in (0, MASK):
                cell = fresh("tie_")
                net = fresh("net_")
                self.new_cells[cell] = ("tie", 1 if value else 0, {"out": net}, anchor)
                self.new_nets[net] = cell
                memo[mapped_net] = net
                return net
            candidates = [net for net in self.by_signature.get(value, []) if net not in changed]
            if candidates:
                net = min(candidates, key=lambda candidate: self.distance(self.net_place(candidate), anchor))
                self.reused[mapped_net] = net
                memo[mapped_net] = net
                return net
            if mapped_net in bound:
                memo[mapped_net] = bound[mapped_net]
                return bound[mapped_net]
            driver = self.mapped.driver.get(mapped_net)
            if driver is None or driver[0] not in self.mapped.gates:
                raise SystemExit(f"no database net for {self.mapped.variables.get(mapped_net, mapped_net)}")
            gate = driver[0]
            master, pins = self.mapped.netlist.cells[gate]
            cell = self.mapped.gates[gate]
            name = fresh("")
            net = fresh("net_")
            memo[mapped_net] = net
            wiring = {driver[1]: net}
            for pin in cell.inputs():
                wiring[pin] = make(self.mapped.pin_net(gate, pin), anchor)
            self.new_cells[name] = (master, gate, wiring, anchor)
            self.new_nets[net] = name
            return net

        self.connections = {}
        for output, loads in sorted(moves.items()):
            spots = [self.places[instance] for instance, _ in loads if instance in self.places]
            anchor = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots)) if spots \
                else self.default_anchor()
            if output in selects:
                master, pin, old, one, zero = selects[output]
                name = fresh("select_")
                net = fresh("net_")
                wiring = {pin: net, "A1": old, "A2": make(self.mapped.netlist.resolve(one), anchor),
                          "B": make(self.mapped.netlist.resolve(zero), anchor)}
                self.new_cells[name] = (master, "select", wiring, anchor)
                self.new_nets[net] = name
            else:
                net = make(self.mapped.netlist.resolve(output), anchor)
            for load in loads:
                self.connections[load] = net

        # A database net that the patch would load with more than the limit, most often a register's output,
        # feeds the patch through a buffer of its own, so that the old logic on that net keeps its delay.
        if self.buffer:
            master, limit = self.buffer
            cell = self.start.library[master]
            pins = defaultdict(list)
            for name, (gate_master, origin, wiring, _) in self.new_cells.items():
                if gate_master == "tie":
                    continue
                for pin, net in wiring.items():
                    if net not in self.new_nets and not (origin == "select" and pin == "A1"):
                        pins[net].append((name, pin))
            for net, members in sorted(pins.items()):
                if len(members) <= limit:
                    continue
                name = fresh("")
                copy = fresh("net_")
                anchor = self.new_cells[members[0][0]][3]
                self.new_cells[name] = (master, "buffer", {cell.inputs()[0]: net, cell.outputs()[0]: copy}, anchor)
                self.new_nets[copy] = name
                self.buffered[net] = len(members)
                for member, pin in members:
                    self.new_cells[member][2][pin] = copy

    def default_anchor(self):
        spots = [self.places[name] for name in self.spares if name in self.places]
        if not spots:
            return (0, 0)
        return (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))

    def net_place(self, net):
        driver = self.start.driver.get(net)
        if driver and driver[0] != "port" and driver[0] in self.places:
            return self.places[driver[0]]
        return None

    @staticmethod
    def distance(a, b):
        if a is None or b is None:
            return 1e18
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # New cells settle at the mean place of the pins on their nets, and each then takes the nearest free
    # spare of the same function within reach.
    def settle(self):
        where = {name: cell[3] for name, cell in self.new_cells.items()}
        net_pins = defaultdict(list)
        for name, (_, _, wiring, _) in self.new_cells.items():
            for net in wiring.values():
                net_pins[net].append(name)
        for load, net in self.connections.items():
            if load[0] != "port" and load[0] in self.places:
                net_pins[net].append(("fixed", self.places[load[0]]))
        for net in net_pins:
            if net not in self.new_nets:
                place = self.net_place(net)
                if place:
                    net_pins[net].append(("fixed", place))
        for _ in range(20):
            for name, (_, _, wiring, _) in self.new_cells.items():
                points = []
                for net in wiring.values():
                    for member in net_pins[net]:
                        if member == name:
                            continue
                        points.append(member[1] if isinstance(member, tuple) else where[member])
                if points:
                    where[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        self.where = where

        self.spare_of = {}
        free = {}
        for spare in self.spares:
            master = self.start.netlist.cells[spare][0]
            cell = self.start.library[master]
            if cell.table is not None and spare in self.places:
                free[spare] = cell.table
        options = []
        for name, (master, origin, _, _) in self.new_cells.items():
            if master == "tie" or origin in ("select", "buffer"):
                continue
            table = self.mapped.library[master].table
            for spare, spare_table in free.items():
                if spare_table == table:
                    gap = self.distance(where[name], self.places[spare])
                    if gap <= self.reach:
                        options.append((gap, name, spare))
        taken = set()
        for gap, name, spare in sorted(options):
            if name in self.spare_of or spare in taken:
                continue
            self.spare_of[name] = spare
            taken.add(spare)

    # The start netlist with the patch applied, for the proof before the database is touched.
    def apply(self, tie_low, tie_high):
        netlist = Netlist.__new__(Netlist)
        source = self.start.netlist
        netlist.ports = source.ports
        netlist.ranges = source.ranges
        netlist.aliases = source.aliases
        netlist.cells = dict(source.cells)
        for name, (master, origin, wiring, _) in self.new_cells.items():
            if master == "tie":
                netlist.cells[name] = (tie_high if origin else tie_low, {"H" if origin else "L": wiring["out"]})
            elif name in self.spare_of:
                spare = self.spare_of[name]
                spare_master = source.cells[spare][0]
                netlist.cells[spare] = (spare_master, dict(wiring))
            else:
                netlist.cells[name] = (master, dict(wiring))
        for (instance, pin), net in self.connections.items():
            master, pins = netlist.cells[instance]
            netlist.cells[instance] = (master, {**pins, pin: net})
        return netlist

    def write(self, path, tie_low, tie_high):
        lines = []
        for net in sorted(self.new_nets):
            lines.append(f"eco_net {braced(net)}")
        for name, (master, origin, wiring, _) in sorted(self.new_cells.items()):
            x, y = self.where[name]
            if master == "tie":
                cell_master = tie_high if origin else tie_low
                pin = "H" if origin else "L"
                lines.append(f"eco_cell {braced(name)} {cell_master} {round(x)} {round(y)}")
                lines.append(f"eco_connect {braced(name)} {pin} {braced(wiring['out'])}")
                continue
            target = name
            if name in self.spare_of:
                target = self.spare_of[name]
                lines.append(f"eco_spare {braced(target)}")
            else:
                lines.append(f"eco_cell {braced(name)} {master} {round(x)} {round(y)}")
            for pin, net in sorted(wiring.items()):
                lines.append(f"eco_connect {braced(target)} {pin} {braced(net)}")
        for (instance, pin), net in sorted(self.connections.items()):
            if instance == "port":
                raise SystemExit(f"output port {pin} would need its net changed")
            lines.append(f"eco_move {braced(instance)} {pin} {braced(net)}")
        Path(path).write_text("\n".join(lines) + "\n")


def changed_keys(path):
    return {line.split()[1] for line in Path(path).read_text().splitlines() if line.startswith("changed ")}


# An endpoint whose cone the patch left as it was holds the start's function. Every other one, and every
# endpoint that the comparison found changed, is held to the new netlist, or to the start netlist where only
# the database has it (scan pins).
def check(gold, start, patched, changed, abc, seconds):
    for model in (gold, start, patched):
        model.signatures(seeded)
    numbers = {}
    for model in (gold, start, patched):
        model.strash(numbers)
    to_gold = []
    to_start = []
    failed = []
    same = 0
    for key in sorted(patched.endpoints):
        reference = patched.reference_key(key)
        net = patched.endpoints[key]
        if key not in start.endpoints and reference not in changed:
            failed.append((key, "new endpoint"))
            continue
        if key in start.endpoints and reference not in changed and \
                start.node[start.endpoints[key]] == patched.node[net]:
            same += 1
            continue
        if reference in gold.endpoints:
            other, other_key, pairs = gold, reference, to_gold
        else:
            other, other_key, pairs = start, key, to_start
        other_net = other.endpoints[other_key]
        if other.signature[other_net] != patched.signature[net]:
            failed.append((key, "simulation"))
        elif other.node[other_net] == patched.node[net]:
            same += 1
        else:
            pairs.append((other_key, key, None, None))
    failed += [(key, "missing") for key in start.endpoints if key not in patched.endpoints]
    with tempfile.TemporaryDirectory() as folder:
        failed += prove(gold, patched, to_gold, abc, folder, seconds / 2)
        failed += prove(start, patched, to_start, abc, folder, seconds / 2)
    proved = len(to_gold) + len(to_start) - sum(1 for _, how in failed if how in ("proof", "undecided"))
    return f"endpoints {len(patched.endpoints)} same {same} proved {proved} failed {len(failed)}", sorted(failed)


def verify(gold, start, patched, changed, args):
    summary, failed = check(gold, start, patched, changed, args.abc, args.proof_seconds)
    lines = [summary] + [f"failed {key} {how}" for key, how in failed]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(summary)
    if failed:
        sys.exit(f"the patched netlist differs from the wanted one at {len(failed)} endpoints, see {args.report}")


# The patch from the level's spec: the cut words found in the database (function words proved), the patch
# module mapped with the database's polarities, and the loads of the cut moved to its outputs. A word given as
# NAME=REGISTER is the data input of that register word, found by name.
def cut_patch(start, library, spec, unit, places, spares, args, folder):
    start.signatures(seeded)
    base_map = synthesise([spec], args.base_module, args, folder)
    patch_map = synthesise([spec], args.patch_module, args, folder)
    words = [entry.partition("=")[::2] for entry in args.word]
    base = Model(base_map, library, {}, [], [])
    seeds = {f"port:{port}": value for port, value in register_values(start, unit, port_bits(base_map, "input")).items()}
    base.signatures(lambda key: seeds[key])
    patch_inputs = port_bits(patch_map, "input")
    old = {}
    candidates = {}
    wanted = {}
    for word, register in words:
        if register:
            for port in patch_inputs:
                if split_bit(port)[0] == word:
                    net = data_net(start, unit, register, split_bit(port)[1])
                    old[port] = start.signature[net]
                    candidates[port] = [(net, 0)]
        else:
            ports = [port for port in port_bits(base_map, "output") if split_bit(port)[0] == word]
            if not ports:
                raise SystemExit(f"the base module {args.base_module} has no output {word}")
            wanted.update({port: base.signature[base_map.resolve(port)] for port in ports})
            old.update({port: wanted[port] for port in ports})
    candidates.update(function_nets(start, wanted))
    missing_inputs = [port for port in old if port not in patch_inputs]
    if missing_inputs:
        raise SystemExit(f"the patch module {args.patch_module} lacks the inputs {', '.join(missing_inputs)}")
    for port in patch_inputs:
        if port not in old and f"port:{port}" not in seeds:
            seeds[f"port:{port}"] = register_values(start, unit, [port])[port]
    patch_model = Model(patch_map, library, {}, [], [])
    patch_model.signatures(lambda key: old[key[5:]] if key[5:] in old else seeds[key])
    new = {}
    for port in old:
        word, bit = split_bit(port)
        result = f"{word}_next[{bit}]" if bit is not None else f"{word}_next"
        if patch_map.ports.get(result) != "output":
            raise SystemExit(f"the patch module {args.patch_module} has no output {result}")
        new[port] = patch_model.signature[patch_map.resolve(result)]

    cut, unchanged = choose_cut(start, [word for word, _ in words], candidates, old, new)
    if not cut:
        raise SystemExit("no database net carries any bit of " + ", ".join(word for word, _ in words))
    proved = {port: roots for port, roots in cut.items() if port in wanted}
    count, inputs = prove_cut(start, base, proved, unit, args.abc, folder, args.proof_seconds / 4) if proved \
        else (0, 0)
    outputs = list(old)

    # A bit whose new value is old & one | zero, with its cofactors one and zero, gets a select cell of its
    # own in front of its loads, so that the old value, the late one, passes a single gate.
    cofactors = {}
    for value in (MASK, 0):
        cofactors[value] = patch_model.simulate(lambda key: value if key[5:] in old else seeds[key])
    selects = set()
    for port in cut:
        word, bit = split_bit(port)
        result = patch_map.resolve(f"{word}_next[{bit}]" if bit is not None else f"{word}_next")
        one, zero = cofactors[MASK][result], cofactors[0][result]
        if args.select and not zero & ~one & MASK and new[port] == old[port] & one | zero:
            selects.add(port)
    select_cells = {}
    for flip, master in enumerate(args.select):
        cell = library.get(master)
        probe = {"A1": 0b11110000, "A2": 0b11001100, "B": 0b10101010}
        wanted = (probe["A1"] & probe["A2"] | probe["B"]) if not flip else ((probe["A1"] | probe["A2"]) & probe["B"])
        if cell is None or cell.inputs() != ["A1", "A2", "B"] or len(cell.outputs()) != 1 or \
                cell.evaluate[cell.outputs()[0]](probe) & 0xff != wanted:
            raise SystemExit(f"{master} is not a select of the form {'(A1 | A2) & B' if flip else 'A1 & A2 | B'}")
        select_cells[flip] = (master, cell.outputs()[0])

    # Wrapper around the patch module, with ports x (database nets) and y (new nets or select inputs)
    bound = []

    def source(net):
        if net not in bound:
            bound.append(net)
        return f"x[{bound.index(net)}]"

    names = sorted({split_bit(port)[0] for port in port_bits(patch_map, "input") + port_bits(patch_map, "output")})
    body = []
    instances = []
    for suffix, forced in (("", None), ("_one", "1"), ("_zero", "0")):
        for name in names:
            high, low = patch_map.ranges.get(name, (0, 0))
            body.append(f"  wire [{high}:{low}] {name}{suffix};")
            if suffix and name in {split_bit(port)[0] for port in patch_inputs}:
                if name in {split_bit(port)[0] for port in old}:
                    body.append(f"  assign {name}{suffix} = {{{high - low + 1}{{1'b{forced}}}}};")
                else:
                    body.append(f"  assign {name}{suffix} = {name};")
        connections = ", ".join(f".{name}({name}{suffix})" for name in names)
        instances.append(f"  {args.patch_module} cut{suffix} ({connections});")
    for port in patch_inputs:
        if port in old:
            if port in cut:
                net, flip = cut[port][0]
                body.append(f"  assign {port} = {'~' if flip else ''}{source(net)};")
            else:
                body.append(f"  assign {port} = 1'b0;")
        else:
            net, follows = register_net(start, unit, port)
            body.append(f"  assign {port} = {'' if follows else '~'}{source(net)};")
    outputs_used = []
    moves = defaultdict(list)
    select_wiring = {}

    def output(text):
        outputs_used.append(text)
        return f"y[{len(outputs_used) - 1}]"

    for port, roots in sorted(cut.items()):
        word, bit = split_bit(port)
        result = f"{word}_next[{bit}]" if bit is not None else f"{word}_next"
        if port in selects:
            for net, flip in roots:
                key = f"select:{port}:{net}"
                invert = "~" if flip else ""
                select_wiring[key] = (*select_cells[flip], net, output(f"{invert}{word}_next_one" + result[len(word) + 5:]),
                                      output(f"{invert}{word}_next_zero" + result[len(word) + 5:]))
                moves[key] += start.loads[net]
            continue
        for flip in sorted({flip for _, flip in roots}):
            key = output(f"{'~' if flip else ''}{result}")
            for net, net_flip in roots:
                if net_flip == flip:
                    moves[key] += start.loads[net]
    body += [f"  assign y[{index}] = {text};" for index, text in enumerate(outputs_used)]
    wrapper = Path(folder) / "eco_cut_wrapper.v"
    wrapper.write_text("\n".join(
        ["module eco_cut_wrapper (x, y);", f"  input [{len(bound) - 1}:0] x;", f"  output [{len(outputs_used) - 1}:0] y;"]
        + body + instances + ["endmodule"]) + "\n")
    mapped_netlist = synthesise([spec, wrapper], "eco_cut_wrapper", args, folder)
    mapped = Model(mapped_netlist, library, {}, [], [])
    mapped.signatures(lambda key: start.signature[bound[split_bit(key[len("port:"):])[1]]])
    buffer = (args.input_buffer, args.input_loads) if args.input_buffer else None
    patch = Patch(start, mapped, places, spares, args.reach, args.prefix, buffer)
    patch.build(moves, {mapped_netlist.resolve(f"x[{index}]"): net for index, net in enumerate(bound)}, select_wiring)
    patch.settle()

    order = [word for word, _ in words]
    lines = [f"cut {len(cut)} bits on {sum(len(roots) for roots in cut.values())} nets, {count} of them found by "
             f"function and proved equal to {args.base_module} by ABC over {inputs} inputs"]
    for word, register in words:
        ports = [port for port in outputs if split_bit(port)[0] == word]
        found = "data inputs of " + register if register else "found by function"
        lines.append(f"  {word} ({found}): {sum(1 for port in ports if port in cut)} cut, "
                     f"{sum(1 for port in ports if port in unchanged)} unchanged, "
                     f"{sum(1 for port in ports if port not in cut and port not in unchanged)} new through the cut")
    for port, roots in sorted(cut.items(), key=lambda item: (order.index(split_bit(item[0])[0]),
                                                             split_bit(item[0])[1] or 0)):
        nets = ", ".join(("~" if flip else "") + net for net, flip in roots)
        lines.append(f"  {port} = {nets} ({sum(len(start.loads[net]) for net, _ in roots)} loads)")
    moved = [load for loads in moves.values() for load in loads]
    new = sum(1 for name in patch.new_cells if name not in patch.spare_of)
    lines += [
        f"moved pins {len(moved)} on {len({instance for instance, _ in moved})} cells",
        f"reused nets {len(set(patch.reused.values()))}",
        f"input buffers {len(patch.buffered)}",
        f"logic cells {len(patch.new_cells)}",
        f"spares taken {len(patch.spare_of)}",
        f"new cells {new}",
        "removed cells 0",
    ]
    by_master = defaultdict(int)
    for name, (master, _, _, _) in patch.new_cells.items():
        by_master[(master, name in patch.spare_of)] += 1
    for (master, spare), number in sorted(by_master.items()):
        lines.append(f"  {number:5d} {master} {'spare' if spare else 'new'}")
    return patch, lines


def braced(name):
    return "{" + name + "}"


def read_places(path):
    places = {}
    masters = {}
    for line in Path(path).read_text().splitlines():
        name, master, x, y = line.rsplit(" ", 3)
        places[name] = (float(x), float(y))
        masters[name] = master
    return places, masters


def load(path, library, args):
    return Model(Netlist(path), library, dict(hold.split("=") for hold in args.hold), args.skip_port, args.alias)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["compare", "patch", "verify"])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--gold", required=True, help="netlist whose functions are wanted")
    parser.add_argument("--revised", help="netlist compared with the gold one")
    parser.add_argument("--start", help="netlist of the database that the patch starts from")
    parser.add_argument("--changed", help="endpoint report of a compare run")
    parser.add_argument("--places", help="instance, master and centre of every placed cell")
    parser.add_argument("--spare", action="append", default=[], help="name pattern of spare gates")
    parser.add_argument("--reach", type=float, default=30000.0, help="farthest spare from a new cell (dbu)")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_L")
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_L")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--skip-port", action="append", default=[])
    parser.add_argument("--alias", action="append", default=[], help="suffix of an instance copied by the flow")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--proof-seconds", type=float, default=600.0)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out")
    parser.add_argument("--spec", help="Verilog of the cut's base and patch modules")
    parser.add_argument("--unit", default="", help="instance prefix of the spec's registers")
    parser.add_argument("--base-module", default="eco_cut_base")
    parser.add_argument("--patch-module", default="eco_cut_patch")
    parser.add_argument("--word", action="append", default=[], help="cut word of the spec, in order of preference")
    parser.add_argument("--dont-use", action="append", default=[], help="cell pattern kept out of the patch")
    parser.add_argument("--period", type=float, default=1000.0, help="delay target of the patch mapping (ps)")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--select", action="append", default=[],
                        help="select cells A1 & A2 | B, then (A1 | A2) & B, for a cut bit that keeps its old value")
    parser.add_argument("--abc-script", help="ABC script of the patch mapping")
    parser.add_argument("--abc-constr", help="driving cell and load of the patch mapping")
    parser.add_argument("--extra-map", help="Yosys techmap file of the patch's adders")
    parser.add_argument("--input-buffer", help="buffer between a database net and the patch's loads on it")
    parser.add_argument("--input-loads", type=int, default=4, help="most patch loads on a database net unbuffered")
    args = parser.parse_args()

    if args.changed:
        use_patterns([set(line.split()[1:]) for line in Path(args.changed).read_text().splitlines()
                      if line.startswith("pattern ")])
    library = read_liberty(args.liberty)
    prepare(library)
    gold = load(args.gold, library, args)

    if args.command == "compare":
        revised = load(args.revised, library, args)
        same, proved, differs, missing = compare(gold, revised, args.abc, args.proof_seconds)
        undecided = [key for key, how in differs if how == "undecided"]
        differs = [(key, how) for key, how in differs if how != "undecided"]
        proved -= sum(1 for _, how in differs if how == "proof") + len(undecided)
        lines = [f"endpoints {len(revised.endpoints)} same {same} proved {proved} changed {len(differs)} "
                 f"undecided {len(undecided)} missing {len(missing)}"]
        lines += [f"changed {key} {how}" for key, how in differs]
        lines += [f"undecided {key}" for key in undecided]
        lines += ["pattern " + " ".join(sorted(pattern)) for pattern in FOUND]
        lines += [f"missing {key}" for key in missing]
        Path(args.report).write_text("\n".join(lines) + "\n")
        print(lines[0])
        return

    if args.command == "verify":
        verify(gold, load(args.start, library, args), load(args.revised, library, args), changed_keys(args.changed),
               args)
        return

    start = load(args.start, library, args)
    places, masters = read_places(args.places)
    spares = [name for name in start.netlist.cells
              if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.spare)]
    spares = [name for name in spares if library[start.netlist.cells[name][0]].table is not None
              and not start.netlist.cells[name][0].startswith("TIE")]
    # The patch is proved on the netlist before it is written. A counterexample of the proof becomes a
    # pattern of the simulation, and the patch is made again.
    changed = changed_keys(args.changed)
    for attempt in range(4):
        with tempfile.TemporaryDirectory() as folder:
            patch, lines = cut_patch(start, library, args.spec, args.unit, places, spares, args, folder)
        patched = Model(patch.apply(args.tie_low, args.tie_high), library, start.holds, args.skip_port, args.alias)
        summary, failed = check(gold, start, patched, changed, args.abc, args.proof_seconds)
        print(f"patch {attempt + 1}: {summary}", file=sys.stderr)
        if not failed or not FOUND:
            break
        use_patterns(PATTERNS + FOUND)
        FOUND.clear()
    lines = [f"attempts {attempt + 1}", summary] + lines + [f"failed {key} {how}" for key, how in failed]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit(f"the patch differs from the new netlist at {len(failed)} endpoints, see {args.report}")
    patch.write(args.out, args.tie_low, args.tie_high)


if __name__ == "__main__":
    main()

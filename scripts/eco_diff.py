#!/usr/bin/env python3
"""ECO netlist difference"""

import argparse
import collections
import gzip
import json
import os
import random
import re
import subprocess
import sys

CHECK = "eco_diff"
CONSTANT = {"0": ("const", 0), "1": ("const", 1)}
OPAQUE = ("dpc_lane", "fakeram_256x128")
PATTERN_BITS = 16384
CANDIDATES = 4

sys.setrecursionlimit(20000)


class Failure(Exception):
    pass


def say(text):
    print(f"{CHECK}: {text}", flush=True)


# Liberty

GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
PIN_ATTRIBUTE = re.compile(r"^\s*(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    """{cell: {"pins": {pin: direction}, "function": {pin: text}, "sequential": bool}}"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        stack = []
        cell = pin = None
        for line in text.splitlines():
            opens = line.count("{")
            closes = line.count("}")
            if opens:
                group = GROUP.search(line)
                kind = group.group(1) if group else ""
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    name = group.group(2).strip().strip('"')
                    cell = cells.setdefault(name, {"pins": {}, "function": {}, "sequential": False})
                elif kind == "pin" and len(stack) == 3 and cell is not None:
                    pin = group.group(2).strip().strip('"')
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell["sequential"] = True
                stack.extend([""] * (opens - 1))
            elif pin is not None and len(stack) == 3:
                attribute = PIN_ATTRIBUTE.search(line)
                if attribute:
                    target = "pins" if attribute.group(1) == "direction" else "function"
                    cell[target][pin] = attribute.group(2).strip()
            for _ in range(closes):
                if not stack:
                    raise Failure(f"{path}: unbalanced braces")
                stack.pop()
                if len(stack) < 3:
                    pin = None
                if len(stack) < 2:
                    cell = None
    if not cells:
        raise Failure("no cell read from the Liberty files")
    return cells


class Kit:
    def __init__(self, cells):
        self.cells = cells
        self.compiled = {}

    def known(self, master):
        return master in self.cells

    def sequential(self, master):
        return self.cells[master]["sequential"]

    def direction(self, master, pin):
        return self.cells[master]["pins"].get(pin)

    def inputs(self, master):
        return sorted(pin for pin, direction in self.cells[master]["pins"].items() if direction == "input")

    def outputs(self, master):
        return sorted(pin for pin, direction in self.cells[master]["pins"].items() if direction == "output")

    def buffer(self, master):
        cell = self.cells[master]
        inputs, outputs = self.inputs(master), self.outputs(master)
        return (not cell["sequential"] and len(inputs) == 1 and len(outputs) == 1
                and cell["function"].get(outputs[0], "").strip("() ") == inputs[0])

    def constant(self, master):
        """0 or 1 for a tie cell, else None."""
        cell = self.cells[master]
        if cell["sequential"] or self.inputs(master):
            return None
        values = {cell["function"].get(pin, "").strip("() ") for pin in self.outputs(master)}
        return {frozenset("0"): 0, frozenset("1"): 1}.get(frozenset(values))

    def logic(self, master):
        """The function of a cell, which its drives and threshold flavours share."""
        cell = self.cells[master]
        return tuple(sorted((pin, direction, cell["function"].get(pin, ""))
                            for pin, direction in cell["pins"].items()))

    def function(self, master, pin):
        """Parsed Liberty function of a combinational output."""
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = parse_function(self.cells[master]["function"].get(pin, ""), master, pin)
        return self.compiled[key]


FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S")


def parse_function(text, master, pin):
    """Tree of a Liberty function: ("or"|"and"|"xor", parts), ("not", part), ("pin", name), ("const", bit)."""
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def any_of(operators, lower):
        parts = [lower()]
        while peek() in operators or (operators == ("*", "&") and starts(peek())):
            if peek() in operators:
                take()
            parts.append(lower())
        return parts[0] if len(parts) == 1 else ({"+": "or", "*": "and", "^": "xor"}[operators[0]], parts)

    def starts(token):
        return token is not None and (token in ("(", "!", "0", "1") or re.fullmatch(r"[A-Za-z_]\w*", token))

    def disjunction():
        return any_of(("+", "|"), conjunction)

    def conjunction():
        return any_of(("*", "&"), exclusive)

    def exclusive():
        return any_of(("^",), unary)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take() if peek() is not None else None
        if token == "(":
            tree = disjunction()
            if take() != ")":
                raise Failure(f"{master}/{pin}: unbalanced function {text!r}")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif token is not None and re.fullmatch(r"[A-Za-z_]\w*", token):
            tree = ("pin", token)
        else:
            raise Failure(f"{master}/{pin}: unread function {text!r}")
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    try:
        tree = disjunction()
    except IndexError:
        raise Failure(f"{master}/{pin}: unread function {text!r}")
    if position != len(tokens):
        raise Failure(f"{master}/{pin}: unread function {text!r}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    parts = [evaluate(part, values, mask) for part in tree[1]]
    result = parts[0]
    for part in parts[1:]:
        result = result | part if kind == "or" else result & part if kind == "and" else result ^ part
    return result


def formula(tree, terms):
    kind = tree[0]
    if kind == "pin":
        return terms[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {formula(tree[1], terms)})"
    return f"({kind} {' '.join(formula(part, terms) for part in tree[1])})"


# Verilog netlists as Yosys and OpenROAD write them

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]")
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
LITERAL = re.compile(r"(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)")
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.declarations = []
        self.tokens = []


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_verilog(path):
    """Modules of a netlist. Attributes and comments are dropped."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"{path} cannot be read: {error}")
    text = ATTRIBUTE.sub(" ", COMMENT.sub(" ", text))
    leftover = TOKEN.sub(" ", text).split()
    if leftover:
        raise Failure(f"{path}: unparsed text {leftover[0]!r}")
    tokens = TOKEN.findall(text)
    modules = collections.OrderedDict()
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position] != value:
            raise Failure(f"{path}: expected {value!r} at {' '.join(tokens[position:position + 8])!r}")
        position += 1

    def until(value):
        nonlocal position
        start = position
        while tokens[position] != value:
            position += 1
        position += 1
        return tokens[start:position - 1]

    def expression():
        nonlocal position
        depth = 0
        start = position
        while True:
            token = tokens[position]
            if token in ("(", "{"):
                depth += 1
            elif token in (")", "}"):
                if depth == 0:
                    return tokens[start:position]
                depth -= 1
            elif token == "," and depth == 0:
                return tokens[start:position]
            position += 1

    try:
        while position < len(tokens):
            start = position
            expect("module")
            module = Module(plain(tokens[position]))
            position += 1
            if tokens[position] == "(":
                position += 1
                module.ports = [plain(token) for token in until(")") if token != ","]
            expect(";")
            while tokens[position] != "endmodule":
                keyword = tokens[position]
                if keyword in ("input", "output", "inout", "wire"):
                    position += 1
                    declaration = until(";")
                    module.declarations.append([keyword] + declaration)
                    bounds = None
                    if declaration and declaration[0] == "[":
                        bounds = (int(declaration[1]), int(declaration[3]))
                        declaration = declaration[5:]
                    for name in declaration:
                        if name == ",":
                            continue
                        if bounds is not None:
                            module.ranges[plain(name)] = bounds
                        if keyword != "wire":
                            module.directions[plain(name)] = keyword
                elif keyword == "assign":
                    position += 1
                    left = until("=")
                    right = until(";")
                    module.assigns.append((left, right))
                else:
                    position += 1
                    if tokens[position] == "#":
                        raise Failure(f"{path}: {module.name}: parameterized instance of {plain(keyword)}")
                    name = plain(tokens[position])
                    position += 1
                    expect("(")
                    pins = collections.OrderedDict()
                    while tokens[position] != ")":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        if tokens[position] != ".":
                            raise Failure(f"{path}: {module.name}/{name} connects by position")
                        pin = plain(tokens[position + 1])
                        position += 2
                        expect("(")
                        pins[pin] = expression()
                        expect(")")
                    position += 1
                    expect(";")
                    module.instances.append((plain(keyword), name, pins))
            position += 1
            module.tokens = tokens[start:position]
            if module.name in modules:
                raise Failure(f"{path}: module {module.name} is defined twice")
            modules[module.name] = module
    except IndexError:
        raise Failure(f"{path}: the netlist ends inside a module")
    return modules


def bits(module, expression, path):
    """Net names of an expression, most significant bit first."""
    if not expression:
        return []
    where = f"{path}: {module.name}"
    if expression[0] == "{":
        if expression[-1] != "}":
            raise Failure(f"{where}: unparsed concatenation {' '.join(expression)}")
        parts, depth, current = [], 0, []
        for token in expression[1:-1]:
            if token == "," and depth == 0:
                parts.append(current)
                current = []
                continue
            depth += {"{": 1, "}": -1}.get(token, 0)
            current.append(token)
        parts.append(current)
        return [bit for part in parts for bit in bits(module, part, path)]
    literal = LITERAL.fullmatch(expression[0])
    if literal and len(expression) == 1:
        width, base, digits = int(literal.group(1)), literal.group(2).lower(), literal.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            raise Failure(f"{where}: undefined constant {expression[0]}")
        value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
        return [str((value >> index) & 1) for index in reversed(range(width))]
    name = plain(expression[0])
    if len(expression) == 1:
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]
    if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
        return [f"{name}[{int(expression[2])}]"]
    if len(expression) == 6 and expression[1] == "[" and expression[3] == ":" and expression[5] == "]":
        high, low = int(expression[2]), int(expression[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    raise Failure(f"{where}: unparsed expression {' '.join(expression)}")


def verilog_name(module, net):
    """A net or instance name as Verilog text."""
    if net in CONSTANT:
        return f"1'b{net}"
    bit = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", net)
    if bit and bit.group(1) in module.ranges:
        return net
    if IDENTIFIER.fullmatch(net) and net not in module.ranges:
        return net
    return f"\\{net} "


class Netlist:
    """Bit-level connectivity of one module of kit cells and opaque macros."""

    def __init__(self, module, kit, path, opaque=()):
        self.module = module
        self.kit = kit
        self.path = path
        where = f"{path}: {module.name}"
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        # Join the nets of each assign
        for left, right in module.assigns:
            left_bits, right_bits = bits(module, left, path), bits(module, right, path)
            if len(left_bits) != len(right_bits):
                raise Failure(f"{where}: assign of unequal widths")
            for target, source in zip(left_bits, right_bits):
                target, source = find(target), find(source)
                if target in CONSTANT and source in CONSTANT and target != source:
                    raise Failure(f"{where}: an assign joins 0 and 1")
                if target != source:
                    if target in CONSTANT:
                        parent[source] = target
                    else:
                        parent[target] = source
        self.net = find

        self.cells = collections.OrderedDict()
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = []
        self.outputs = []

        def drive(net, source):
            if net in CONSTANT:
                raise Failure(f"{where}: {source} drives a constant")
            if net in self.driver and self.driver[net] != source:
                raise Failure(f"{where}: net {net} has two drivers, {self.driver[net]} and {source}")
            self.driver[net] = source

        # Ports
        for port in module.ports:
            direction = module.directions.get(port)
            if direction not in ("input", "output"):
                raise Failure(f"{where}: port {port} is {direction or 'undeclared'}")
            for bit in bits(module, [port], path):
                if direction == "input":
                    drive(find(bit), ("port", bit))
                    self.inputs.append(bit)
                else:
                    self.outputs.append(bit)

        # Cells
        for master, name, pins in module.instances:
            if name in self.cells:
                raise Failure(f"{where}: two instances named {name}")
            if not kit.known(master):
                if master not in opaque:
                    raise Failure(f"{where}/{name} is an instance of {master}, which is no cell of the kit")
                self.cells[name] = {"master": master, "pins": {}, "opaque": True}
                for pin, expression in pins.items():
                    for bit in bits(module, expression, path):
                        if bit not in CONSTANT:
                            self.loads[find(bit)].append((name, pin))
                continue
            connections = {}
            for pin, expression in pins.items():
                direction = kit.direction(master, pin)
                if direction not in ("input", "output"):
                    raise Failure(f"{where}/{name}: pin {pin} of {master} is {direction or 'unknown'}")
                nets = bits(module, expression, path)
                if len(nets) > 1:
                    raise Failure(f"{where}/{name}/{pin} joins {len(nets)} bits")
                if not nets:
                    continue
                net = find(nets[0])
                connections[pin] = net
                if direction == "output":
                    drive(net, ("cell", name, pin))
                else:
                    self.loads[net].append((name, pin))
            for pin in kit.inputs(master):
                if pin not in connections:
                    raise Failure(f"{where}/{name}: input {pin} of {master} is open")
            self.cells[name] = {"master": master, "pins": connections, "opaque": False}
        for bit in self.outputs:
            self.loads[find(bit)].append(("port", bit))

    def master(self, name):
        return self.cells[name]["master"]

    def combinational(self, name):
        cell = self.cells[name]
        return not cell["opaque"] and not self.kit.sequential(cell["master"])

    def register(self, name):
        cell = self.cells[name]
        return not cell["opaque"] and self.kit.sequential(cell["master"])

    def source(self, net):
        """What a net carries, through buffers: a constant, a port bit or a cell output."""
        seen = set()
        while True:
            if net in CONSTANT:
                return CONSTANT[net]
            driver = self.driver.get(net)
            if driver is None:
                raise Failure(f"{self.path}: {self.module.name}: net {net} has no driver")
            if driver[0] == "port":
                return driver
            cell = self.cells[driver[1]]
            value = None if cell["opaque"] else self.kit.constant(cell["master"])
            if value is not None:
                return ("const", value)
            if cell["opaque"] or not self.kit.buffer(cell["master"]):
                return driver
            if net in seen:
                raise Failure(f"{self.path}: {self.module.name}: loop of buffers at {net}")
            seen.add(net)
            net = cell["pins"][self.kit.inputs(cell["master"])[0]]

    def pin_source(self, name, pin):
        return self.source(self.cells[name]["pins"][pin])

    def logic_cells(self):
        """Cells that are neither buffers nor ties, in file order."""
        return [name for name, cell in self.cells.items()
                if cell["opaque"] or not (self.kit.buffer(cell["master"])
                                          or self.kit.constant(cell["master"]) is not None)]

    def readers(self):
        """{source: [(cell, pin) or ("port", bit)]} through buffers."""
        readers = collections.defaultdict(list)
        for name, cell in self.cells.items():
            if cell["opaque"] or self.kit.buffer(cell["master"]):
                continue
            for pin in self.kit.inputs(cell["master"]):
                readers[self.pin_source(name, pin)].append((name, pin))
        for bit in self.outputs:
            readers[self.source(self.net(bit))].append(("port", bit))
        return readers


def simulate(netlist, kit, variables, mask):
    """Bitwise value of every cell output and port for random patterns."""
    values = {}

    def value(source):
        if source[0] == "const":
            return mask if source[1] else 0
        if source in values:
            return values[source]
        if source[0] == "port":
            result = variables[("port", source[1])]
        elif netlist.register(source[1]):
            result = variables[("register", source[1])]
        else:
            name, pin = source[1], source[2]
            master = netlist.master(name)
            inputs = {input_pin: value(netlist.pin_source(name, input_pin)) for input_pin in kit.inputs(master)}
            result = evaluate(kit.function(master, pin), inputs, mask)
        values[source] = result
        return result

    for name in netlist.logic_cells():
        if not netlist.cells[name]["opaque"]:
            for pin in kit.outputs(netlist.master(name)):
                value(("cell", name, pin))
    for bit in netlist.inputs:
        value(("port", bit))
    return values


def patterns(keys, seed):
    """Random words, in blocks with a different chance of a one."""
    generator = random.Random(seed)
    block = PATTERN_BITS // 8
    depths = (1, 1, 2, -2, 3, -3, 5, -5)
    words = {}
    for key in keys:
        word = 0
        for index, depth in enumerate(depths):
            part = generator.getrandbits(block)
            for _ in range(abs(depth) - 1):
                other = generator.getrandbits(block)
                part = part & other if depth > 0 else part | other
            word |= part << (index * block)
        words[key] = word
    return words


# Hierarchy and proofs

def instance_path(modules, target, path):
    """Flat path of the one instance of a module, from the top module."""
    parents = collections.defaultdict(list)
    for module in modules.values():
        for master, name, _ in module.instances:
            if master in modules:
                parents[master].append((module.name, name))
    tops = [name for name in modules if name not in parents]
    if len(tops) != 1:
        raise Failure(f"{path}: {len(tops)} top modules ({' '.join(tops)})")
    chain = []
    current = target
    while current != tops[0]:
        if len(parents[current]) != 1:
            raise Failure(f"{path}: {current} is instantiated {len(parents[current])} times")
        current, name = parents[current][0]
        chain.insert(0, name)
    if not chain:
        raise Failure(f"{path}: {target} is the top module")
    return "/".join(chain)


def compare_modules(start_modules, eco_modules, target):
    """Modules other than the target whose text differs, attributes aside."""
    if set(start_modules) != set(eco_modules):
        added = sorted(set(eco_modules) - set(start_modules))
        removed = sorted(set(start_modules) - set(eco_modules))
        raise Failure(f"the module lists differ (added {added}, removed {removed})")
    start, eco = start_modules[target], eco_modules[target]
    changed = [port for port in sorted(set(start.ports) | set(eco.ports))
               if start.directions.get(port) != eco.directions.get(port)
               or start.ranges.get(port) != eco.ranges.get(port)]
    if changed or start.ports != eco.ports:
        raise Failure(f"the port list of {target} differs ({' '.join(changed) or 'order'})")
    return [name for name in start_modules
            if name != target and start_modules[name].tokens != eco_modules[name].tokens]


class Proof:
    """Equivalence of sources of two netlists with z3, registers cut at their outputs.

    Ports are shared by name and register outputs by a key, so each check is
    combinational: two sources are equal for every value of the ports and
    register states that they read.
    """

    def __init__(self, kit):
        self.kit = kit
        self.lines = ["(set-logic QF_UF)"]
        self.shared = {}
        self.checks = []

    def variable(self, key):
        if key not in self.shared:
            self.shared[key] = f"v{len(self.shared)}"
            self.lines.append(f"(declare-const {self.shared[key]} Bool)")
        return self.shared[key]

    def side(self, netlist, prefix, register_key):
        """Function giving the term of a source of one netlist."""
        kit = self.kit
        names = {}

        def term(source):
            if source[0] == "const":
                return "true" if source[1] else "false"
            if source[0] == "port":
                return self.variable(source)
            if source in names:
                return names[source]
            name = source[1]
            if netlist.cells[name]["opaque"]:
                raise Failure(f"{netlist.module.name}: {name} is a macro, which the proof cannot read")
            if netlist.register(name):
                return self.variable(("register", register_key(name), source[2]))
            master = netlist.master(name)
            terms = {pin: term(netlist.pin_source(name, pin)) for pin in kit.inputs(master)}
            names[source] = f"{prefix}{len(names)}"
            self.lines.append(f"(define-fun {names[source]} () Bool {formula(kit.function(master, source[2]), terms)})")
            return names[source]

        return term

    def check(self, left, right):
        self.checks.append((left, right))

    def run(self, folder, label):
        """One result for each check: True where the two terms are always equal."""
        os.makedirs(folder, exist_ok=True)
        script = os.path.join(folder, f"{label}.smt2")
        lines = list(self.lines)
        for left, right in self.checks:
            lines += ["(push 1)", f"(assert (not (= {left} {right})))", "(check-sat)", "(pop 1)"]
        with open(script, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        try:
            result = subprocess.run(["z3", "-smt2", script], capture_output=True, text=True, timeout=3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failure(f"z3 could not run the proof {label}: {error}")
        answers = result.stdout.split()
        if result.returncode != 0 or len(answers) != len(self.checks) or set(answers) - {"sat", "unsat"}:
            raise Failure(f"z3 gave no answer to every check of {label} (exit {result.returncode}, "
                          f"{len(answers)} of {len(self.checks)} answers, see {script})")
        with open(os.path.join(folder, f"{label}.answers"), "w") as stream:
            stream.write(result.stdout)
        return [answer == "unsat" for answer in answers]


def prove_modules(gold, gate, kit, folder, label):
    """Equivalence of two netlists of one module whose registers share names: (points, unproven)."""
    gold_registers = {name for name in gold.cells if gold.register(name)}
    gate_registers = {name for name in gate.cells if gate.register(name)}
    if gold_registers != gate_registers:
        only = sorted(gold_registers ^ gate_registers)
        raise Failure(f"{label}: the register sets differ ({len(only)} registers, for example {only[0]})")
    proof = Proof(kit)
    gold_term = proof.side(gold, "g", lambda name: name)
    gate_term = proof.side(gate, "h", lambda name: name)
    points = []
    for bit in gold.outputs:
        points.append(f"output {bit}")
        proof.check(gold_term(gold.source(gold.net(bit))), gate_term(gate.source(gate.net(bit))))
    for name in sorted(gold_registers):
        if gold.master(name) != gate.master(name):
            raise Failure(f"{label}: register {name} is {gold.master(name)} and {gate.master(name)}")
        for pin in kit.inputs(gold.master(name)):
            points.append(f"{name}/{pin}")
            proof.check(gold_term(gold.pin_source(name, pin)), gate_term(gate.pin_source(name, pin)))
    results = proof.run(folder, label)
    return len(points), [point for point, proven in zip(points, results) if not proven]


# Matching

class Difference:
    """Pairs of ECO and start sources, found by structure first and then by function."""

    def __init__(self, start, eco, kit):
        self.start = start
        self.eco = eco
        self.kit = kit
        self.pairs = {}
        self.map = {}
        self.renamed = []
        self.rewired = []
        self.structural = 0
        self.functional = []

    def translate(self, source):
        """The start netlist's source for an ECO netlist source, or None if it has none."""
        if source[0] in ("const", "port"):
            return source
        return self.map.get(source)

    def pair(self, name, old):
        self.pairs[name] = old
        for pin in self.kit.outputs(self.eco.master(name)):
            self.map[("cell", name, pin)] = ("cell", old, pin)

    def registers(self):
        start, eco = self.start, self.eco
        start_registers = [name for name in start.cells if start.register(name)]
        eco_registers = [name for name in eco.cells if eco.register(name)]
        for name in eco_registers:
            if name in start.cells and start.register(name):
                self.pair(name, name)
        left = [name for name in start_registers if name not in self.pairs.values()]
        for name in eco_registers:
            if name in self.pairs:
                continue
            candidates = [old for old in left if old.split("$")[0] == name.split("$")[0]]
            if len(candidates) == 1:
                self.pair(name, candidates[0])
                left.remove(candidates[0])
                self.renamed.append((candidates[0], name))
        for name, old in self.pairs.items():
            if eco.master(name) != start.master(old):
                raise Failure(f"register {old} is {start.master(old)} at the start and "
                              f"{eco.master(name)} after the ECO")
        for name in list(start.cells) + list(eco.cells):
            cell = start.cells.get(name) or eco.cells.get(name)
            if cell["opaque"]:
                raise Failure(f"{start.module.name} holds a macro ({name}), which the ECO cannot keep")

    def bottom_up(self):
        """Combinational cells of the same function whose inputs are paired, pin for pin."""
        start, eco, kit = self.start, self.eco, self.kit
        index = collections.defaultdict(list)
        for name in start.logic_cells():
            if start.combinational(name):
                master = start.master(name)
                key = (kit.logic(master), tuple((pin, start.pin_source(name, pin)) for pin in kit.inputs(master)))
                index[key].append(name)
        used = set(self.pairs.values())
        changed = True
        while changed:
            changed = False
            for name in eco.logic_cells():
                if name in self.pairs or not eco.combinational(name):
                    continue
                master = eco.master(name)
                inputs = tuple((pin, self.translate(eco.pin_source(name, pin))) for pin in kit.inputs(master))
                if any(source is None for _, source in inputs):
                    continue
                candidates = [old for old in index.get((kit.logic(master), inputs), []) if old not in used]
                if candidates:
                    old = name if name in candidates else candidates[0]
                    self.pair(name, old)
                    used.add(old)
                    self.structural += 1
                    changed = True

    def by_function(self, folder):
        """Pair ECO cell outputs with start sources of the same function, proven with z3."""
        start, eco, kit = self.start, self.eco, self.kit

        # Simulate both modules on shared ports and register states
        keys = [("port", bit) for bit in start.inputs]
        keys += [("register", name) for name in start.cells if start.register(name)]
        keys += [("register", f"eco:{name}") for name in eco.cells if eco.register(name) and name not in self.pairs]
        words = patterns(keys, 1)
        mask = (1 << PATTERN_BITS) - 1
        start_values = simulate(start, kit, words, mask)
        eco_words = dict(words)
        for name in eco.cells:
            if eco.register(name):
                eco_words[("register", name)] = words[("register", self.pairs[name])] if name in self.pairs \
                    else words[("register", f"eco:{name}")]
        eco_values = simulate(eco, kit, eco_words, mask)
        by_value = collections.defaultdict(list)
        for source, word in start_values.items():
            by_value[word].append(source)
        by_value[0].append(("const", 0))
        by_value[mask].append(("const", 1))

        # Order the candidates of each unpaired output
        start_support = support(start, kit, lambda name: name)
        eco_support = support(eco, kit, lambda name: self.pairs.get(name, f"eco:{name}"))
        start_readers = start.readers()
        context = collections.defaultdict(set)
        for source, readers in eco.readers().items():
            for reader in readers:
                if reader[0] == "port":
                    context[source].add(start.source(start.net(reader[1])))
                elif reader[0] in self.pairs:
                    context[source].add(start.pin_source(self.pairs[reader[0]], reader[1]))
        choices = {}
        for name in eco.logic_cells():
            if name in self.pairs or not eco.combinational(name):
                continue
            for pin in kit.outputs(eco.master(name)):
                source = ("cell", name, pin)
                wanted = eco_support(source)
                ranked = []
                for candidate in by_value.get(eco_values[source], []):
                    if candidate[0] == "cell" and not start.combinational(candidate[1]) \
                            and not start.register(candidate[1]):
                        continue
                    have = start_support(candidate)
                    if not have <= wanted:
                        continue
                    rank = (0 if candidate in context[source] else 1, 0 if have == wanted else 1,
                            len(start_readers.get(candidate, [])) == 0, str(candidate))
                    ranked.append((rank, candidate))
                if ranked:
                    choices[source] = [candidate for _, candidate in sorted(ranked)][:CANDIDATES]

        # Take the first candidate of each that z3 proves equal
        proof = Proof(kit)
        start_term = proof.side(start, "g", lambda name: name)
        eco_term = proof.side(eco, "h", lambda name: self.pairs.get(name, f"eco:{name}"))
        tried = []
        for source in sorted(choices):
            for candidate in choices[source]:
                proof.check(start_term(candidate), eco_term(source))
                tried.append((source, candidate))
        results = proof.run(folder, "candidates")
        for (source, candidate), proven in zip(tried, results):
            if proven and source not in self.map:
                self.map[source] = candidate
                self.functional.append(source)
        say(f"{len(self.functional)} of {len(choices)} logic cells with candidates proven equal to a start "
            f"source ({sum(results)} of {len(tried)} candidates hold)")

    def outputs_top_down(self):
        """Move the inputs of a start output driver when the ECO output has an unpaired driver."""
        start, eco, kit = self.start, self.eco, self.kit
        used = set(self.pairs.values())
        for bit in eco.outputs:
            now, before = eco.source(eco.net(bit)), start.source(start.net(bit))
            if self.translate(now) == before:
                continue
            if now[0] != "cell" or before[0] != "cell" or self.translate(now) is not None \
                    or before[1] in used or now[2] != before[2] \
                    or kit.logic(eco.master(now[1])) != kit.logic(start.master(before[1])):
                raise Failure(f"output {bit} of {start.module.name} changes driver from {before[1:]} to "
                              f"{now[1:]}, and the start driver cannot take the new one's place")
            self.pair(now[1], before[1])
            used.add(before[1])
            self.rewired.append(now[1])

    def cone(self):
        """Unpaired logic cells of the ECO netlist that registers or outputs need."""
        eco = self.eco
        needed = []
        seen = set()
        stack = [("cell", name, None) for name in eco.cells if eco.register(name)]
        stack += [eco.source(eco.net(bit)) for bit in eco.outputs]
        while stack:
            source = stack.pop()
            if source[0] != "cell" or source[1] in seen:
                continue
            name = source[1]
            seen.add(name)
            if name not in self.pairs:
                if source[2] is not None and self.translate(source) is not None:
                    continue
                needed.append(name)
            stack += [eco.pin_source(name, pin) for pin in self.kit.inputs(eco.master(name))]
        order = {name: index for index, name in enumerate(eco.cells)}
        return sorted(needed, key=order.get)


def support(netlist, kit, register_key):
    """Function giving the ports and register states that a source reads through logic."""
    cache = {}

    def of(source):
        if source in cache:
            return cache[source]
        if source[0] == "const":
            result = frozenset()
        elif source[0] == "port":
            result = frozenset([source])
        elif netlist.register(source[1]):
            result = frozenset([("register", register_key(source[1]))])
        else:
            result = frozenset()
            for pin in kit.inputs(netlist.master(source[1])):
                result |= of(netlist.pin_source(source[1], pin))
        cache[source] = result
        return result

    return of


# Start database

class Database:
    """The start database's netlist, flat, as OpenROAD writes it."""

    def __init__(self, path, kit):
        modules = read_verilog(path)
        if len(modules) != 1:
            raise Failure(f"{path}: {len(modules)} modules, expected one flat module")
        self.netlist = Netlist(next(iter(modules.values())), kit, path, OPAQUE)
        self.kit = kit
        self.path = path

    def has(self, name):
        return name in self.netlist.cells

    def pin_net(self, name, pin):
        cell = self.netlist.cells.get(name)
        if cell is None:
            raise Failure(f"{name} is not in the start database ({self.path})")
        if cell["opaque"] or self.kit.direction(cell["master"], pin) is None:
            raise Failure(f"{name} ({cell['master']}) has no pin {pin} in the start database")
        net = cell["pins"].get(pin)
        if net is None:
            raise Failure(f"{name}/{pin} is not connected in the start database")
        return net

    def root(self, name, pin):
        """What a pin reads in the database, through buffers."""
        return self.netlist.source(self.pin_net(name, pin))

    def dead(self, cut=(), roots=()):
        """Combinational cells that reach no register, macro or output."""
        netlist = self.netlist
        live = set()
        stack = list(roots)
        for net, loads in netlist.loads.items():
            for load in loads:
                if load[0] == "port" or (load not in cut and not netlist.combinational(load[0])):
                    stack.append(net)
        while stack:
            net = stack.pop()
            driver = netlist.driver.get(net)
            if driver is None or driver[0] != "cell" or driver[1] in live:
                continue
            live.add(driver[1])
            if netlist.combinational(driver[1]):
                stack += [netlist.cells[driver[1]]["pins"][pin] for pin in self.kit.inputs(netlist.master(driver[1]))]
        return {name for name in netlist.cells if netlist.combinational(name) and name not in live}


# Patch

class Patch:
    def __init__(self, difference, path, database, start_path, eco_path, prefix):
        self.difference = difference
        self.prefix = prefix
        self.path = path
        self.database = database
        self.start_path = start_path
        self.eco_path = eco_path
        self.start = difference.start
        self.eco = difference.eco
        self.kit = difference.kit
        self.proofs = []
        self.outside = {}

    def flat(self, name):
        return f"{self.path}/{name}"

    def build(self):
        difference, start, eco, kit = self.difference, self.start, self.eco, self.kit

        # Cells to add and their names
        self.added = difference.cone()
        self.names = {}
        self.nets = {}
        for number, name in enumerate(self.added, 1):
            master = eco.master(name)
            if eco.register(name):
                if not re.fullmatch(r"DFFHQNx[0-9]+_ASAP7_75t_[A-Z]+", master):
                    raise Failure(f"new register {name} is {master}, which the patch format cannot hold")
                if name in start.cells:
                    raise Failure(f"new register {name} has the name of a start cell")
                self.names[name] = name
            else:
                self.names[name] = f"{self.prefix}_{number}"
            self.nets[name] = f"{self.prefix}_net_{number}"
            if len(kit.outputs(master)) != 1:
                raise Failure(f"new cell {name} ({master}) has several outputs")
        self.skipped_buffers = [name for name in eco.cells
                                if not eco.cells[name]["opaque"] and kit.buffer(eco.master(name))]

        # Inputs of start registers and output drivers whose driver changes
        # Cells paired by structure read paired sources by construction.
        self.reconnected = []
        for name, old in difference.pairs.items():
            if not eco.register(name) and name not in difference.rewired:
                continue
            for pin in kit.inputs(eco.master(name)):
                source = eco.pin_source(name, pin)
                if difference.translate(source) != start.pin_source(old, pin):
                    self.reconnected.append((old, pin, source))
        for name in start.cells:
            if start.register(name) and name not in difference.pairs.values():
                raise Failure(f"start register {name} has no counterpart after the ECO; removing a "
                              f"scan flop is beyond the patch format")

        # Start cells that nothing live reads any more
        cut = {(old, pin) for old, pin, _ in self.reconnected}
        kept = [difference.translate(eco.pin_source(name, pin)) for name in self.added
                for pin in kit.inputs(eco.master(name))]
        kept += [difference.translate(source) for _, _, source in self.reconnected]
        live = set()
        stack = [name for name in start.cells if start.register(name)]
        stack += [source[1] for source in kept if source is not None and source[0] == "cell"]
        stack += [start.driver[start.net(bit)][1] for bit in start.outputs
                  if start.driver.get(start.net(bit), ("port",))[0] == "cell"]
        while stack:
            name = stack.pop()
            if name in live:
                continue
            live.add(name)
            for pin in kit.inputs(start.master(name)):
                driver = start.driver.get(start.cells[name]["pins"][pin])
                if (name, pin) not in cut and driver is not None and driver[0] == "cell":
                    stack.append(driver[1])
        self.dead = [name for name in start.cells if start.combinational(name) and name not in live]

        # References
        self.connections = {}
        for name in self.added:
            master = eco.master(name)
            connections = collections.OrderedDict()
            for pin in kit.inputs(master):
                clock = eco.register(name) and pin == "CLK"
                connections[pin] = self.reference(eco.pin_source(name, pin), clock)
            connections[kit.outputs(master)[0]] = {"new": self.flat(self.nets[name])}
            self.connections[name] = connections
        self.reconnections = [(old, pin, self.reference(source)) for old, pin, source in self.reconnected]

        if self.database is not None:
            self.check_database()

    def reference(self, source, clock=False):
        """REF of the patch format for an ECO netlist source."""
        translated = self.difference.translate(source)
        if translated is None:
            if source[1] not in self.names:
                raise Failure(f"{source[1]} is read by the ECO logic but is not among the cells added")
            return {"new": self.flat(self.nets[source[1]])}
        if translated[0] == "const":
            return {"const": translated[1]}
        if translated[0] == "cell":
            return {"pin": self.flat(f"{translated[1]}/{translated[2]}")}
        return {"pin": self.port_reader(translated[1], clock)}

    def port_reader(self, bit, clock):
        """An input pin of a live start cell that reads a module input."""
        start, kit = self.start, self.kit
        dead = set(self.dead)
        moved = {(old, pin) for old, pin, _ in self.reconnected}
        everyone = [reader for reader in start.readers().get(("port", bit), []) if reader[0] != "port"]
        candidates = []
        for name, pin in everyone:
            if name in dead or (name, pin) in moved:
                continue
            master = start.master(name)
            rank = 0 if start.register(name) and (pin == "CLK") == clock else \
                1 if start.register(name) else 2 if len(kit.inputs(master)) == 1 else 3
            candidates.append((rank, name, pin))
        candidates.sort()
        if self.database is None:
            if not candidates:
                raise Failure(f"module input {bit} is read by the ECO logic but by no live start cell, "
                              f"so the patch format has no name for it")
            return self.flat(f"{candidates[0][1]}/{candidates[0][2]}")

        # Take a reader whose database source is the one most readers agree on
        # Where every reader dies, the source itself is named, which sits
        # outside the module.
        roots = collections.Counter(self.database.root(self.flat(name), pin)
                                    for name, pin in everyone if self.database.has(self.flat(name)))
        if not roots:
            raise Failure(f"no reader of module input {bit} is in the start database")
        consensus = roots.most_common(1)[0][0]
        if consensus[0] == "cell" and consensus[1].startswith(self.path + "/"):
            raise Failure(f"module input {bit} is driven from inside {self.path} in the database ({consensus})")
        for _, name, pin in candidates:
            if self.database.has(self.flat(name)) and self.database.root(self.flat(name), pin) == consensus:
                return self.flat(f"{name}/{pin}")
        if consensus[0] != "cell":
            raise Failure(f"module input {bit} is read only by dead cells and comes from {consensus}, "
                          f"which the patch format cannot name")
        self.outside[f"{consensus[1]}/{consensus[2]}"] = start.net(bit)
        return f"{consensus[1]}/{consensus[2]}"

    def check_database(self):
        database, start, kit = self.database, self.start, self.kit

        # Every named pin is in the database and reads what synthesis says
        checked = 0
        for name in self.added:
            for reference in self.connections[name].values():
                if "pin" in reference:
                    instance, _, pin = reference["pin"].rpartition("/")
                    database.pin_net(instance, pin)
                    if kit.direction(database.netlist.master(instance), pin) == "output" and \
                            database.netlist.driver.get(database.pin_net(instance, pin)) != ("cell", instance, pin):
                        raise Failure(f"{reference['pin']} does not drive its net in the start database")
                    checked += 1
        for old, pin, _ in self.reconnected:
            expected = start.pin_source(old, pin)
            now = database.root(self.flat(old), pin)
            if expected[0] == "cell" and now != ("cell", self.flat(expected[1]), expected[2]):
                raise Failure(f"{self.flat(old)}/{pin} reads {now} in the start database, "
                              f"synthesis has {self.flat(expected[1])}/{expected[2]}")
            checked += 1
        say(f"{checked} pins named by the patch are in the start database and read as synthesis says")

        # Connections of the module's pins in synthesis and database
        differ = []
        readers = collections.defaultdict(collections.Counter)
        for name in start.cells:
            if kit.buffer(start.master(name)) or not database.has(self.flat(name)):
                continue
            for pin in kit.inputs(start.master(name)):
                source = start.pin_source(name, pin)
                now = database.root(self.flat(name), pin)
                if source[0] == "cell" and now != ("cell", self.flat(source[1]), source[2]):
                    differ.append((self.flat(f"{name}/{pin}"), source, now))
                elif source[0] == "port":
                    readers[source[1]][now] += 1
        for bit, roots in readers.items():
            if len(roots) > 1:
                differ.append((f"{self.path} input {bit}", "one source", dict(roots)))
        self.database_differences = differ
        say(f"{len(differ)} pin connections of {self.path} differ between synthesis and database")

        # Dead cells by database name
        self.missing_dead = [name for name in self.dead if not database.has(self.flat(name))]
        present = {self.flat(name) for name in self.dead if database.has(self.flat(name))}
        cut = {(self.flat(old), pin) for old, pin, _ in self.reconnected}
        roots = [database.pin_net(*reference["pin"].rpartition("/")[::2])
                 for name in self.added for reference in self.connections[name].values() if "pin" in reference]
        roots += [database.pin_net(*reference["pin"].rpartition("/")[::2])
                  for _, _, reference in self.reconnections if "pin" in reference]
        before = database.dead()
        killed = sorted(database.dead(cut, roots) - before)
        if present - set(killed):
            raise Failure(f"{len(present - set(killed))} dead synthesis cells stay live in the database, "
                          f"for example {sorted(present - set(killed))[0]}")
        self.database_dead_before = before
        self.database_only_dead = sorted(set(killed) - present)
        self.dead_names = killed
        say(f"{len(killed)} database cells become dead: {len(present)} from synthesis and "
            f"{len(self.database_only_dead)} inserted by the layout flow; {len(self.missing_dead)} dead "
            f"synthesis cells were already removed from the database")

    def verilog(self, document):
        """The start module with a patch document applied, for the equivalence proof."""
        module, start = self.start.module, self.start
        inside = len(self.path) + 1

        def net_of(reference):
            if "const" in reference:
                return str(reference["const"])
            if "new" in reference:
                return reference["new"][inside:]
            if reference["pin"] in self.outside:
                return self.outside[reference["pin"]]
            instance, _, pin = reference["pin"].rpartition("/")
            return start.cells[instance[inside:]]["pins"][pin]

        lines = [f"module {module.name}({', '.join(verilog_name(module, port) for port in module.ports)});"]
        lines += ["  " + " ".join(declaration) + ";" for declaration in module.declarations]
        lines += [f"  assign {' '.join(left)} = {' '.join(right)};" for left, right in module.assigns]
        declared = set()
        for cell in document["cells_added"]:
            for reference in cell["connections"].values():
                if "new" in reference and reference["new"] not in declared:
                    declared.add(reference["new"])
                    lines.append(f"  wire {verilog_name(module, reference['new'][inside:])};")
        moved = {(entry["inst"][inside:], entry["pin"]): net_of(entry["to"]) for entry in document["pins_reconnected"]}
        dead = {name[inside:] for name in document["cells_dead"]}
        for name, cell in start.cells.items():
            if name not in dead:
                pins = ", ".join(f".{pin}({verilog_name(module, moved.get((name, pin), net))})"
                                 for pin, net in cell["pins"].items())
                lines.append(f"  {cell['master']} {verilog_name(module, name)} ({pins});")
        for cell in document["cells_added"]:
            pins = ", ".join(f".{pin}({verilog_name(module, net_of(reference))})"
                             for pin, reference in cell["connections"].items())
            lines.append(f"  {cell['master']} {verilog_name(module, cell['name'][inside:])} ({pins});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def dead_list(self):
        return self.dead_names if self.database is not None else [self.flat(name) for name in self.dead]

    def counts(self):
        return {
            "cells_added": len(self.added),
            "registers_added": sum(1 for name in self.added if self.eco.register(name)),
            "pins_reconnected": len(self.reconnections),
            "cells_dead": len(self.dead_list()),
        }

    def document(self):
        added = [{"name": self.flat(self.names[name]), "master": self.eco.master(name),
                  "register": self.eco.register(name), "connections": self.connections[name]}
                 for name in self.added]
        return {
            "start_synth": self.start_path,
            "eco_synth": self.eco_path,
            "module": self.start.module.name,
            "instance": self.path,
            "cells_added": added,
            "pins_reconnected": [{"inst": self.flat(old), "pin": pin, "to": reference}
                                 for old, pin, reference in self.reconnections],
            "cells_dead": self.dead_list(),
            "counts": self.counts(),
        }


def describe(reference):
    if "new" in reference:
        return f"new net {reference['new']}"
    if "pin" in reference:
        return reference["pin"]
    return f"constant {reference['const']}"


def report_text(patch, database_path):
    start, eco, kit, difference = patch.start, patch.eco, patch.kit, patch.difference
    counts = patch.counts()
    registers = [name for name in eco.cells if eco.register(name)]
    eco_logic = [name for name in eco.logic_cells() if eco.combinational(name)]
    start_logic = [name for name in start.logic_cells() if start.combinational(name)]
    lines = [
        f"ECO netlist difference of {start.module.name} ({patch.path})",
        "",
        f"Start synthesis   {patch.start_path}",
        f"ECO synthesis     {patch.eco_path}",
        f"Start database    {database_path}",
        "",
        "Summary",
        f"  cells added             {counts['cells_added']}",
        f"  registers added         {counts['registers_added']}",
        f"  pins reconnected        {counts['pins_reconnected']}",
        f"  cells dead              {counts['cells_dead']}",
        "",
        "Matching",
        f"  registers paired by name          {sum(1 for n in registers if n in difference.pairs)} of {len(registers)}"
        f" ({len(difference.renamed)} under a new type suffix)",
        f"  logic cells paired by structure   {difference.structural} of {len(eco_logic)} "
        f"(start has {len(start_logic)})",
        f"  logic cells paired by function    {len(difference.functional)}",
        f"  cells by structure alone          {len(patch.structural_cone)} would be added",
        f"  output drivers rewired            {len(difference.rewired)}",
        f"  ECO buffers left out              {len(patch.skipped_buffers)}",
    ]
    for name, points in patch.proofs:
        lines.append(f"  proven equivalent                 {name} ({points} points)")
    if patch.database is not None:
        lines += [
            f"  dead synthesis cells              {len(patch.dead)} ({len(patch.missing_dead)} already removed "
            f"in the database)",
            f"  dead database cells               {len(patch.dead_names)} ({len(patch.database_only_dead)} "
            f"inserted by the layout flow)",
            f"  database cells dead before        {len(patch.database_dead_before)}",
            f"  pins whose source differs         {len(patch.database_differences)} between synthesis and database",
        ]
    lines += ["", "Cells added (name, master, synthesis name, then each pin)"]
    for name in patch.added:
        lines.append(f"  {patch.flat(patch.names[name])}  {eco.master(name)}  ({name})")
        for pin, reference in patch.connections[name].items():
            arrow = "->" if pin in kit.outputs(eco.master(name)) else "<-"
            lines.append(f"      {pin:4} {arrow} {describe(reference)}")
    lines += ["", "Pins reconnected (pin, source before, source after)"]
    for old, pin, reference in patch.reconnections:
        before = start.pin_source(old, pin)
        text = f"{patch.flat(before[1])}/{before[2]}" if before[0] == "cell" else \
            f"input {before[1]}" if before[0] == "port" else f"constant {before[1]}"
        lines.append(f"  {patch.flat(old)}/{pin}  {text}  ->  {describe(reference)}")
    lines += ["", "Dead cells"]
    if patch.database is not None:
        for name in patch.dead_names:
            origin = "" if name[len(patch.path) + 1:] in start.cells else "  (inserted by the layout flow)"
            lines.append(f"  {name}  {patch.database.netlist.master(name)}{origin}")
        lines += ["", "Dead synthesis cells already removed in the database"]
        lines += [f"  {patch.flat(name)}  {start.master(name)}" for name in patch.missing_dead]
        if patch.database_differences:
            lines += ["", "Pins whose database source differs from synthesis (first 40)"]
            lines += [f"  {pin}  synthesis {expected}  database {now}"
                      for pin, expected, now in patch.database_differences[:40]]
    else:
        lines += [f"  {patch.flat(name)}  {start.master(name)}" for name in patch.dead]
    return "\n".join(lines) + "\n"


def write(path, text):
    temporary = path + ".new"
    with open(temporary, "w") as stream:
        stream.write(text)
    os.replace(temporary, path)


def run(arguments):
    kit = Kit(read_liberty(arguments.liberty))
    say(f"read {len(kit.cells)} cells from {len(arguments.liberty)} Liberty files")
    proofs = os.path.join(arguments.reports, "proofs")

    # Compare every other module
    start_modules = read_verilog(arguments.start)
    eco_modules = read_verilog(arguments.eco)
    say(f"read {arguments.start} ({len(start_modules)} modules) and {arguments.eco} ({len(eco_modules)} modules)")
    if arguments.module not in start_modules:
        raise Failure(f"{arguments.start} has no module {arguments.module}")
    proven = []
    for name in compare_modules(start_modules, eco_modules, arguments.module):
        say(f"module {name} differs in structure; proving it equivalent to the start")
        points, unproven = prove_modules(Netlist(start_modules[name], kit, arguments.start),
                                         Netlist(eco_modules[name], kit, arguments.eco), kit, proofs, name)
        if unproven or points == 0:
            raise Failure(f"module {name} differs between the netlists and is not equivalent "
                          f"({len(unproven)} of {points} points differ, for example {unproven[:1]}); "
                          f"only {arguments.module} may change")
        say(f"module {name} is equivalent ({points} points proven), so the start netlist of it stays")
        proven.append((name, points))
    say(f"every module but {arguments.module} is equal or proven equivalent, and its port list is unchanged")
    path = instance_path(start_modules, arguments.module, arguments.start)
    if instance_path(eco_modules, arguments.module, arguments.eco) != path:
        raise Failure(f"{arguments.module} sits at another path after the ECO")
    say(f"{arguments.module} is instance {path}")

    # Pair the module's registers and cells
    start = Netlist(start_modules[arguments.module], kit, arguments.start)
    eco = Netlist(eco_modules[arguments.module], kit, arguments.eco)
    difference = Difference(start, eco, kit)
    difference.registers()
    difference.bottom_up()
    logic = [name for name in eco.logic_cells() if eco.combinational(name)]
    say(f"paired {sum(1 for name in eco.cells if eco.register(name) and name in difference.pairs)} of "
        f"{sum(1 for name in eco.cells if eco.register(name))} registers by name and "
        f"{difference.structural} of {len(logic)} logic cells by structure")
    structural_cone = difference.cone()
    difference.by_function(proofs)
    say(f"paired {len(difference.functional)} more logic cells by function")
    difference.outputs_top_down()

    # Build the patch, named as in the start database
    database = None
    if arguments.database:
        database = Database(arguments.database, kit)
        say(f"read {arguments.database} ({len(database.netlist.cells)} instances)")
    patch = Patch(difference, path, database, arguments.start, arguments.eco, arguments.prefix)
    patch.structural_cone = structural_cone
    patch.build()
    say("cells added {cells_added}, registers added {registers_added}, pins reconnected "
        "{pins_reconnected}, cells dead {cells_dead}".format(**patch.counts()))

    # Prove the start module with the written patch equal to the ECO synthesis
    document = patch.document()
    os.makedirs(proofs, exist_ok=True)
    patched_path = os.path.join(proofs, f"patched_{arguments.module}.v")
    write(patched_path, patch.verilog(document))
    patched = Netlist(read_verilog(patched_path)[arguments.module], kit, patched_path)
    points, unproven = prove_modules(eco, patched, kit, proofs, arguments.module)
    if unproven or points == 0:
        raise Failure(f"the start {arguments.module} with the patch is not equivalent to the ECO synthesis "
                      f"({len(unproven)} of {points} points differ, for example {unproven[:3]})")
    say(f"the start {arguments.module} with the patch is equivalent to the ECO synthesis ({points} points proven)")
    patch.proofs = proven + [(f"{arguments.module} with the patch", points)]

    os.makedirs(arguments.reports, exist_ok=True)
    write(os.path.join(arguments.reports, "patch.json"), json.dumps(document, indent=1) + "\n")
    write(os.path.join(arguments.reports, "netlist_diff.txt"), report_text(patch, arguments.database or "none"))
    say(f"wrote {arguments.reports}/patch.json and {arguments.reports}/netlist_diff.txt")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="synthesis of the start design")
    parser.add_argument("--eco", required=True, help="synthesis of the patched design")
    parser.add_argument("--module", default="dpc_axi_slave")
    parser.add_argument("--prefix", default="eco", help="name prefix of the new cells and nets")
    parser.add_argument("--database", help="netlist written from the start database")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty files")
    parser.add_argument("--reports", required=True)
    arguments = parser.parse_args()
    for name in ("patch.json", "netlist_diff.txt"):
        path = os.path.join(arguments.reports, name)
        if os.path.exists(path):
            os.remove(path)
    try:
        run(arguments)
    except Failure as failure:
        say(f"FAIL {failure}")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()

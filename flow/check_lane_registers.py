#!/usr/bin/env python3
# Lane pin register check

import argparse
import itertools
import os
import re
import sys
from collections import defaultdict

TOP = "zaffre_rda"
LANE_BITS = 96
LANE_INPUTS = ["det0_valid", "det1_valid"] + [
    f"det{lane}_data[{bit}]" for lane in (0, 1) for bit in range(LANE_BITS)]
LANE_READIES = ["det0_ready", "det1_ready"]


class CheckError(Exception):
    pass


def say(text):
    print(f"lane registers: {text}", flush=True)


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def plain(name):
    return re.sub(r"\\(.)", r"\1", name).strip() if name else name


# Parse a Liberty function into a tree
def parse_function(text):
    tokens = re.findall(r"\s+|[A-Za-z_][A-Za-z0-9_.\[\]]*|[01]|[!'*&+|^()]|.", text)
    tokens = [token for token in tokens if not token.isspace()]
    for token in tokens:
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_.\[\]]*|[01]|[!'*&+|^()]", token):
            raise CheckError(f"cannot read the function \"{text}\"")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def or_term():
        left = and_term()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, and_term())
        return left

    # Adjacent terms without an operator are an AND
    def and_term():
        left = xor_term()
        while peek() is not None and (peek() in ("*", "&", "(", "!", "0", "1") or peek()[0].isalpha()
                                      or peek()[0] == "_"):
            if peek() in ("*", "&"):
                take()
            left = ("and", left, xor_term())
        return left

    def xor_term():
        left = unary()
        while peek() == "^":
            take()
            left = ("xor", left, unary())
        return left

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        term = primary()
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            term = or_term()
            if take() != ")":
                raise CheckError(f"unbalanced function \"{text}\"")
            return term
        if token in ("0", "1"):
            return ("const", token == "1")
        if token and (token[0].isalpha() or token[0] == "_"):
            return ("var", token)
        raise CheckError(f"cannot read the function \"{text}\"")

    if not tokens:
        raise CheckError("empty function")
    term = or_term()
    if position != len(tokens):
        raise CheckError(f"cannot read the function \"{text}\"")
    return term


def evaluate(term, values):
    kind = term[0]
    if kind == "var":
        return values[term[1]]
    if kind == "const":
        return term[1]
    if kind == "not":
        return not evaluate(term[1], values)
    left, right = evaluate(term[1], values), evaluate(term[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def variables(term):
    if term[0] == "var":
        return {term[1]}
    if term[0] == "const":
        return set()
    return set().union(*(variables(part) for part in term[1:]))


# Compare a function with a wanted one over every input, some held fixed
def always_equal(term, wanted, fixed=None, tied=None):
    fixed = fixed or {}
    tied = tied or {}
    free = sorted((variables(term) | variables(wanted)) - set(fixed) - set(tied))
    for bits in itertools.product((False, True), repeat=len(free)):
        values = dict(fixed)
        values.update(zip(free, bits))
        for name, (source, inverted) in tied.items():
            values[name] = values.get(source, False) != inverted
        if evaluate(term, values) != evaluate(wanted, values):
            return False
    return True


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


# Read a Liberty into nested groups
def read_liberty_groups(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = {"kind": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else None
        if following == ":":
            end = index + 2
            while end < count and tokens[end] not in (";", "}"):
                end += 1
            stack[-1]["attrs"][token] = " ".join(t.strip('"') for t in tokens[index + 2:end])
            index = end + 1 if end < count and tokens[end] == ";" else end
        elif following == "(":
            end = index + 2
            while end < count and tokens[end] != ")":
                end += 1
            if end >= count:
                raise CheckError(f"{path}: unclosed parenthesis after {token}")
            args = [t.strip('"') for t in tokens[index + 2:end] if t != ","]
            index = end + 1
            if index < count and tokens[index] == "{":
                group = {"kind": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1]["attrs"].setdefault(token, args)
        else:
            raise CheckError(f"{path}: cannot read the Liberty near \"{token} {following}\"")
    if len(stack) != 1:
        raise CheckError(f"{path}: the Liberty ends inside a group")
    return root


class Cell:
    def __init__(self, group):
        self.name = group["args"][0]
        self.pins = {}
        self.functions = {}
        self.kind = "logic"
        self.data_pins = set()
        self.state_pins = set()
        self.inverted_pins = set()
        self.input = None
        self.output = None
        registers = []
        sequential = False
        grouped = False
        for child in group["groups"]:
            if child["kind"] == "pin":
                for pin in child["args"]:
                    self.pins[pin] = child["attrs"].get("direction", "").strip('"')
                    if "function" in child["attrs"]:
                        self.functions[pin] = child["attrs"]["function"]
            elif child["kind"] in ("bus", "bundle"):
                grouped = True
            elif child["kind"] in ("ff", "ff_bank", "latch", "latch_bank", "statetable"):
                sequential = True
                if child["kind"] == "ff":
                    registers.append(child)
        if grouped:
            return
        inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        outputs = [pin for pin, direction in self.pins.items() if direction in ("output", "inout")]

        # Find buffers, one input carried to one output
        if not sequential and len(inputs) == 1 and len(outputs) == 1 and outputs[0] in self.functions:
            function = parse_function(self.functions[outputs[0]])
            if always_equal(function, ("var", inputs[0])):
                self.kind = "buffer"
                self.input, self.output = inputs[0], outputs[0]

        # Find antenna diodes, inputs only
        if not sequential and inputs and not outputs:
            self.kind = "antenna"

        # Find a flop's data pins, the ones that the next state equals with scan shift off
        if len(registers) == 1 and not any(c["kind"] in ("latch", "statetable", "ff_bank")
                                           for c in group["groups"]):
            register = registers[0]
            if len(register["args"]) != 2 or "next_state" not in register["attrs"]:
                return
            state, inverse = register["args"]
            self.kind = "flop"
            shift_off = {}
            for test in (c for c in group["groups"] if c["kind"] == "test_cell"):
                for pin in (p for p in test["groups"] if p["kind"] == "pin"):
                    signal = pin["attrs"].get("signal_type", "")
                    for name in pin["args"]:
                        if signal == "test_scan_enable":
                            shift_off[name] = False
                        elif signal == "test_scan_enable_inverted":
                            shift_off[name] = True
            next_state = parse_function(register["attrs"]["next_state"])
            for pin in inputs:
                if pin not in shift_off and always_equal(next_state, ("var", pin), shift_off):
                    self.data_pins.add(pin)
            tied = {inverse: (state, True)}
            for pin in outputs:
                if pin not in self.functions:
                    continue
                function = parse_function(self.functions[pin])
                if always_equal(function, ("var", state), tied=tied):
                    self.state_pins.add(pin)
                elif always_equal(function, ("not", ("var", state)), tied=tied):
                    self.inverted_pins.add(pin)


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"Liberty {path} is missing")
        root = read_liberty_groups(path)
        libraries = [g for g in root["groups"] if g["kind"] == "library"]
        if not libraries:
            raise CheckError(f"{path} holds no library group")
        for library in libraries:
            for group in library["groups"]:
                if group["kind"] == "cell" and group["args"]:
                    cell = Cell(group)
                    cells[cell.name] = cell
    kinds = defaultdict(int)
    for cell in cells.values():
        kinds[cell.kind] += 1
    if not kinds["buffer"] or not kinds["flop"]:
        raise CheckError("the Liberty has no buffer or no flop, so the cells cannot be classified")
    buffers = sorted(name for name, cell in cells.items() if cell.kind == "buffer")
    antennas = sorted(name for name, cell in cells.items() if cell.kind == "antenna")
    say(f"{len(cells)} cells read: {kinds['flop']} flops, {kinds['buffer']} buffers ({', '.join(buffers)}), "
        f"{kinds['antenna']} antenna diodes ({', '.join(antennas) or 'none'}), {kinds['logic']} other")
    return cells


# Hold the connections that both readers fill
class Netlist:
    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.connections = defaultdict(list)
        self.pin_nets = defaultdict(dict)
        self.ports = {}
        self.port_nets = {}
        self.constants = {}

    def connect(self, instance, pin, net):
        self.connections[net].append((instance, pin))
        self.pin_nets[instance][pin] = net

    def connect_port(self, port, net):
        self.connections[net].append((None, port))
        self.port_nets[port] = net


VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<other>.)
""", re.X | re.S)

DIRECTIONS = {"input", "output", "inout"}
NET_TYPES = {"wire", "tri", "supply0", "supply1", "wand", "wor", "tri0", "tri1", "reg", "logic", "uwire"}
BEHAVIOUR = {"always", "initial", "function", "task", "generate", "parameter", "localparam", "defparam",
             "specify", "case", "if", "begin", "module", "primitive"}


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "").lower()
    if "'" not in text:
        return [("const", text)]
    width, value = text.split("'", 1)
    value = value.lstrip("s")
    base, digits = value[0], value[1:]
    if any(ch in "xz?" for ch in digits):
        bits = ["x"] * (int(width) if width else 1)
    else:
        number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        size = int(width) if width else max(1, number.bit_length())
        bits = [str((number >> shift) & 1) for shift in range(size - 1, -1, -1)]
    return [("const", bit) for bit in bits]


# Read the top module of a structural Verilog netlist
class VerilogReader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(open(path).read()):
            kind = match.lastgroup
            if kind in ("space", "comment", "directive"):
                continue
            if kind == "other":
                raise CheckError(f"{path}: unexpected character {match.group()!r}")
            self.tokens.append(match.group())
        self.position = 0
        self.ranges = {}

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError(f"{self.path}: the file ends inside the module")
        if expected is not None and token != expected:
            raise CheckError(f"{self.path}: expected '{expected}' but read '{token}' "
                             f"after '{' '.join(self.tokens[max(0, self.position - 6):self.position])}'")
        self.position += 1
        return token

    @staticmethod
    def is_name(token):
        return token is not None and (token[0] == "\\" or token[0].isalpha() or token[0] == "_")

    def take_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    @staticmethod
    def span(bounds):
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return range(msb, lsb + step, step)

    # Expand an expression into bits, most significant first
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.peek(1) == "{" and self.peek()[0].isdigit():
                repeat = int(self.take())
                self.take("{")
                bits = self.expression_list("}")
                self.take("}")
                return bits * repeat
            bits = self.expression_list("}")
            self.take("}")
            return bits
        if token is not None and (token[0].isdigit() or token[0] == "'"):
            return constant_bits(self.take())
        if self.is_name(token):
            name = self.take()
            if self.peek() == "[":
                self.take("[")
                high = int(self.take())
                if self.peek() == ":":
                    self.take(":")
                    low = int(self.take())
                    self.take("]")
                    return [f"{name}[{index}]" for index in self.span((high, low))]
                self.take("]")
                return [f"{name}[{high}]"]
            if name in self.ranges and self.ranges[name] is not None:
                return [f"{name}[{index}]" for index in self.span(self.ranges[name])]
            return [name]
        raise CheckError(f"{self.path}: cannot read the expression at '{token}'")

    def expression_list(self, closing):
        bits = self.expression()
        while self.peek() == ",":
            self.take(",")
            bits += self.expression()
        if self.peek() != closing:
            raise CheckError(f"{self.path}: expected '{closing}' but read '{self.peek()}'")
        return bits

    def declaration(self, directions, direction):
        while self.peek() in NET_TYPES or self.peek() == "signed":
            self.take()
        bounds = self.take_range()
        names = []
        while True:
            name = self.take()
            if not self.is_name(name):
                raise CheckError(f"{self.path}: expected a name but read '{name}'")
            self.ranges[name] = bounds
            names.append(name)
            if direction:
                directions[name] = direction
            if self.peek() == "=":
                self.take("=")
                self.assigns.append((self.expression_for(name), self.expression()))
            if self.peek() != ",":
                return names
            self.take(",")
            if self.peek() in DIRECTIONS:
                return names

    def expression_for(self, name):
        bounds = self.ranges.get(name)
        return [f"{name}[{index}]" for index in self.span(bounds)] if bounds else [name]

    def read(self):
        netlist = Netlist(self.path)
        directions = {}
        self.assigns = []
        instances = []
        found = False
        while self.peek() is not None:
            if self.take() != "module":
                continue
            name = self.take()
            if name != TOP:
                while self.peek() is not None and self.take() != "endmodule":
                    pass
                continue
            found = True

            # Read the header, plain or with declarations
            if self.peek() == "#":
                raise CheckError(f"{self.path}: the top module has parameters")
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    if self.peek() in DIRECTIONS:
                        self.declaration(directions, self.take())
                    else:
                        self.take()
                self.take(")")
            self.take(";")

            # Read the body
            while True:
                token = self.take()
                if token == "endmodule":
                    break
                if token in DIRECTIONS:
                    self.declaration(directions, token)
                    self.take(";")
                elif token in NET_TYPES:
                    self.position -= 1
                    names = self.declaration(directions, None)
                    self.take(";")
                    if token in ("supply0", "supply1"):
                        for name in names:
                            for bit in self.expression_for(name):
                                self.assigns.append(([bit], [("const", token[-1])]))
                elif token == "assign":
                    while True:
                        left = self.expression()
                        self.take("=")
                        self.assigns.append((left, self.expression()))
                        if self.peek() != ",":
                            break
                        self.take(",")
                    self.take(";")
                elif token in BEHAVIOUR:
                    raise CheckError(f"{self.path}: '{token}' in the top module, not a gate-level netlist")
                elif self.is_name(token):
                    master = token
                    if self.peek() == "#":
                        self.take("#")
                        self.skip_group()
                    while True:
                        instance = self.take()
                        if not self.is_name(instance) or self.peek() != "(":
                            raise CheckError(f"{self.path}: cannot read the instance '{instance}' of {master}")
                        self.take("(")
                        pins = []
                        while self.peek() != ")":
                            if self.peek() is None:
                                self.take()
                            if self.peek() != ".":
                                raise CheckError(f"{self.path}: {instance} connects by position, not by name")
                            self.take(".")
                            pin = self.take()
                            self.take("(")
                            bits = [] if self.peek() == ")" else self.expression()
                            self.take(")")
                            for offset, bit in enumerate(bits):
                                pins.append((pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]", bit))
                            if self.peek() == ",":
                                self.take(",")
                        self.take(")")
                        instances.append((instance, master, pins))
                        if self.peek() != ",":
                            break
                        self.take(",")
                    self.take(";")
                else:
                    raise CheckError(f"{self.path}: cannot read the statement at '{token}'")
        if not found:
            raise CheckError(f"{self.path}: no module {TOP}")

        # Join the nets that assigns alias, and note the tied ones
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        tied = {}
        for left, right in self.assigns:
            if len(left) != len(right):
                raise CheckError(f"{self.path}: an assign of {len(right)} bits to {len(left)} bits")
            for target, source in zip(left, right):
                if isinstance(target, tuple):
                    raise CheckError(f"{self.path}: an assign to a constant")
                if isinstance(source, tuple):
                    tied[target] = source[1]
                else:
                    parent[root(target)] = root(source)
        for net, value in tied.items():
            netlist.constants[root(net)] = value

        for instance, master, pins in instances:
            name = plain(instance)
            if name in netlist.masters:
                raise CheckError(f"{self.path}: instance {name} appears twice")
            netlist.masters[name] = master
            for pin, bit in pins:
                if not isinstance(bit, tuple):
                    netlist.connect(name, pin, root(bit))
        for port, direction in directions.items():
            for bit in self.expression_for(port):
                netlist.ports[plain(bit)] = direction
                netlist.connect_port(plain(bit), root(bit))
        return netlist

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)


# Split the wanted DEF sections into statements, net routes left out
def def_statements(path, wanted):
    design = None
    section = None
    statement = []
    skipping = False
    with open(path) as lines:
        for line in lines:
            if skipping and ";" not in line:
                continue
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[0] in wanted and len(words) > 1 and words[1].isdigit():
                    section = words[0]
                    statement = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise CheckError(f"{path}: {section} ends inside a statement")
                yield section, None
                section = None
                continue
            for word in words:
                end = word.endswith(";") and not word.endswith("\\;")
                if end and word != ";":
                    word = word[:-1]
                    if not skipping:
                        statement.append(word)
                elif not end and not skipping:
                    if section == "NETS" and word == "+":
                        skipping = True
                    else:
                        statement.append(word)
                if end:
                    yield section, statement
                    statement = []
                    skipping = False
    if section is not None:
        raise CheckError(f"{path}: the file ends inside {section}")
    yield "DESIGN", design


# Read the components, pins and net connections of a DEF
def read_def(path):
    netlist = Netlist(path)
    seen = set()
    design = None
    for section, words in def_statements(path, ("COMPONENTS", "PINS", "NETS")):
        if section == "DESIGN":
            design = words
            continue
        if words is None:
            seen.add(section)
            continue
        if not words or words[0] != "-" or len(words) < 2:
            raise CheckError(f"{path}: cannot read the {section} statement '{' '.join(words[:6])}'")
        name = plain(words[1])
        if section == "COMPONENTS":
            if len(words) < 3:
                raise CheckError(f"{path}: component {name} has no master")
            netlist.masters[name] = words[2]
        elif section == "PINS":
            direction = None
            for index, word in enumerate(words[:-1]):
                if word == "DIRECTION":
                    direction = words[index + 1].lower()
            netlist.ports[name] = direction
        else:
            index = 2
            while index < len(words):
                if words[index] != "(":
                    raise CheckError(f"{path}: net {name} has '{words[index]}' where a connection belongs")
                close = words.index(")", index)
                if close - index < 3:
                    raise CheckError(f"{path}: net {name} has a short connection")
                owner, pin = words[index + 1], words[index + 2]
                if owner == "*":
                    raise CheckError(f"{path}: net {name} connects by wildcard")
                if owner == "PIN":
                    netlist.connect_port(plain(pin), name)
                else:
                    netlist.connect(plain(owner), plain(pin), name)
                index = close + 1
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in seen:
            raise CheckError(f"{path}: no {section} section")
    if design != TOP:
        raise CheckError(f"{path}: design {design}, not {TOP}")
    return netlist


# Follow a lane input through buffers to flop data pins and antenna diodes only
def check_input(netlist, cells, port, problems):
    if netlist.ports.get(port) != "input":
        problems.append(f"{port}: no such input port")
        return 0, 0
    if port not in netlist.port_nets:
        problems.append(f"{port}: the port is not connected")
        return 0, 0
    flops = 0
    deepest = 0
    seen = set()
    pending = [(netlist.port_nets[port], (None, port), [])]
    while pending:
        net, source, chain = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        through = f" through {', '.join(chain)}" if chain else ""
        deepest = max(deepest, len(chain))
        if net in netlist.constants:
            problems.append(f"{port}: net {plain(net)}{through} is tied to {netlist.constants[net]}")
        for instance, pin in netlist.connections[net]:
            if (instance, pin) == source:
                continue
            if instance is None:
                problems.append(f"{port}: reaches port {pin}{through}")
                continue
            master = netlist.masters.get(instance)
            cell = cells.get(master)
            where = f"{instance} ({master}) pin {pin}"
            if master is None:
                problems.append(f"{port}: reaches {instance} pin {pin}, an instance with no master{through}")
                continue
            if cell is None:
                problems.append(f"{port}: reaches {where}, a cell that the Liberty lacks{through}")
                continue
            direction = cell.pins.get(pin)
            if direction != "input":
                what = "a pin that the Liberty lacks" if direction is None else f"an {direction}"
                problems.append(f"{port}: reaches {where}, {what}{through}")
            elif cell.kind == "buffer":
                output = netlist.pin_nets[instance].get(cell.output)
                if output is not None:
                    pending.append((output, (instance, cell.output), chain + [f"{instance} ({master})"]))
            elif cell.kind == "flop" and pin in cell.data_pins:
                flops += 1
            elif cell.kind != "antenna":
                problems.append(f"{port}: reaches {where}{through}")
    if not flops:
        problems.append(f"{port}: reaches no flop data pin")
    return flops, deepest


# Trace a ready back through buffers to a flop's true output
def check_ready(netlist, cells, port, problems):
    if netlist.ports.get(port) != "output":
        problems.append(f"{port}: no such output port")
        return None
    if port not in netlist.port_nets:
        problems.append(f"{port}: the port is not connected")
        return None
    net = netlist.port_nets[port]
    chain = []
    seen = set()
    while True:
        through = f" through {', '.join(chain)}" if chain else ""
        if net in seen:
            problems.append(f"{port}: the buffers loop{through}")
            return None
        seen.add(net)
        drivers = []
        if net in netlist.constants:
            drivers.append(f"tied to {netlist.constants[net]}")
        for instance, pin in netlist.connections[net]:
            if instance is None:
                if netlist.ports.get(pin) != "output":
                    drivers.append(f"port {pin}")
                continue
            master = netlist.masters.get(instance)
            cell = cells.get(master)
            if cell is None:
                drivers.append(f"{instance} ({master}) pin {pin}, a cell that the Liberty lacks")
            elif cell.pins.get(pin) != "input":
                drivers.append((instance, pin, master, cell))
        if len(drivers) != 1:
            described = [d if isinstance(d, str) else f"{d[0]} ({d[2]}) pin {d[1]}" for d in drivers]
            problems.append(f"{port}: driven by {len(drivers)} sources{through}"
                            + (f": {'; '.join(described)}" if described else ""))
            return None
        driver = drivers[0]
        if isinstance(driver, str):
            problems.append(f"{port}: driven by {driver}{through}")
            return None
        instance, pin, master, cell = driver
        where = f"{instance} ({master}) pin {pin}"
        if cell.kind == "buffer" and pin == cell.output:
            chain.append(f"{instance} ({master})")
            net = netlist.pin_nets[instance].get(cell.input)
            if net is None:
                problems.append(f"{port}: buffer {instance} ({master}) has no input{through}")
                return None
            continue
        if cell.kind == "flop" and pin in cell.state_pins:
            return instance, len(chain)
        if cell.kind == "flop" and pin in cell.inverted_pins:
            problems.append(f"{port}: driven by {where}, the inverted output of a flop{through}")
        else:
            problems.append(f"{port}: driven by {where}{through}")
        return None


def check_netlist(path, cells):
    say(f"reading {path}")
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    if path.endswith(".def"):
        netlist = read_def(path)
    else:
        netlist = VerilogReader(path).read()
    say(f"{len(netlist.masters)} instances, {len(netlist.connections)} nets, {len(netlist.ports)} port bits")
    problems = []

    # Follow each lane input to its pin registers
    inputs = 0
    deepest = 0
    for port in LANE_INPUTS:
        before = len(problems)
        flops, depth = check_input(netlist, cells, port, problems)
        deepest = max(deepest, depth)
        if len(problems) == before:
            inputs += 1
    say(f"{inputs} of {len(LANE_INPUTS)} lane inputs reach only flop data pins, "
        f"through at most {count(deepest, 'buffer')}")

    # Trace each ready back to its flop
    readies = 0
    for port in LANE_READIES:
        found = check_ready(netlist, cells, port, problems)
        if found:
            readies += 1
            say(f"{port} is driven by {found[0]} ({netlist.masters[found[0]]}) through {count(found[1], 'buffer')}")
    for problem in problems:
        say(f"FAIL {problem}")
    if problems:
        say(f"FAIL, {count(len(problems), 'problem')} ({path})")
        return False
    say(f"PASS, {inputs} inputs into flops, {readies} readies from flops ({path})")
    return True


def main():
    parser = argparse.ArgumentParser(description="Check that the detection lanes are registered at the pins")
    parser.add_argument("--liberty", action="append", required=True, help="cell Liberty, repeatable")
    parser.add_argument("netlists", nargs="+", help="structural Verilog or DEF of the top")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
    except (CheckError, OSError) as error:
        say(f"FAIL, cannot classify the cells: {error}")
        return 1

    failed = 0
    for path in args.netlists:
        try:
            passed = check_netlist(path, cells)
        except (CheckError, OSError, ValueError, RecursionError) as error:
            say(f"FAIL, cannot read {path}: {error}")
            passed = False
        failed += not passed
    if len(args.netlists) > 1:
        say(f"{len(args.netlists) - failed} of {len(args.netlists)} netlists pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

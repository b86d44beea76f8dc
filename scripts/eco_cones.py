#!/usr/bin/env python3
import argparse
import copy
import fnmatch
import gzip
import os
import random
import re
import subprocess
from collections import defaultdict, deque

WIDTH = 1024
MASK = (1 << WIDTH) - 1
CONST0 = "$const0"
CONST1 = "$const1"
WIDE_NET = 40          # nets with more pins than this do not pull a new cell's place


# LIBERTY

class Library:
    def __init__(self):
        self.inputs = {}       # cell -> input pins
        self.outputs = {}      # cell -> {pin: function text or None}
        self.sequential = set()
        self.clock_gates = set()
        self.macros = set()             # cells with buses, whose pins come from the database
        self.compiled = {}

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with opener(path, "rt", errors="replace") as stream:
            for line in stream:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match:
                    cell = match.group(1)
                    cell_depth = depth
                    self.inputs.setdefault(cell, [])
                    self.outputs.setdefault(cell, {})
                elif cell and re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", text):
                    self.sequential.add(cell)
                elif cell and text.startswith("clock_gating_integrated_cell"):
                    self.sequential.add(cell)
                    self.clock_gates.add(cell)
                elif cell and re.match(r"bus\s*\(", text):
                    self.macros.add(cell)
                elif cell and re.match(r"pin\s*\(", text):
                    pin = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text).group(1)
                    pin_depth = depth
                elif cell and pin and text.startswith("direction"):
                    direction = text.split(":")[1].strip(' ;"')
                    if direction == "input":
                        self.inputs[cell].append(pin)
                    elif direction == "output":
                        self.outputs[cell].setdefault(pin, None)
                elif cell and pin and re.match(r"function\s*:", text):
                    function = text.split(":", 1)[1].strip(' ;"')
                    self.outputs[cell][pin] = function
                depth += text.count("{") - text.count("}")
                if pin and depth <= pin_depth:
                    pin = None
                if cell and depth <= cell_depth:
                    cell = None

    def known(self, cell):
        return cell in self.inputs and cell not in self.macros

    def combinational(self, cell):
        return (self.known(cell) and cell not in self.sequential and self.outputs[cell]
                and all(function is not None for function in self.outputs[cell].values()))

    def function_key(self, cell):
        return (tuple(sorted(self.inputs[cell])), tuple(sorted(self.outputs[cell].items())))

    def evaluator(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.outputs[cell][pin]
            tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|~]", text)
            python = []
            for token in tokens:
                if token in ("!", "~"):
                    python.append("~")
                elif token in ("*", "&"):
                    python.append("&")
                elif token in ("+", "|"):
                    python.append("|")
                elif token == "1":
                    python.append("mask")
                elif token in ("0", "^", "(", ")"):
                    python.append(token)
                else:
                    python.append("v[%r]" % token)
            self.compiled[key] = eval("lambda v, mask=MASK: (%s) & mask" % " ".join(python), {"MASK": MASK})
        return self.compiled[key]

    def pin_groups(self, cell):
        """Input pins in groups of pins that can swap without changing any output."""
        key = ("groups", cell)
        if key not in self.compiled:
            inputs = sorted(self.inputs[cell])
            size = 1 << len(inputs)
            patterns = {}
            for index, pin in enumerate(inputs):
                pattern = 0
                for row in range(size):
                    if (row >> index) & 1:
                        pattern |= 1 << row
                patterns[pin] = pattern

            def table(values):
                return tuple(self.evaluator(cell, out)(values) & ((1 << size) - 1) for out in sorted(self.outputs[cell]))

            plain = table(patterns)
            groups = []
            for pin in inputs:
                for group in groups:
                    if all(table(dict(patterns, **{pin: patterns[other], other: patterns[pin]})) == plain
                           for other in group):
                        group.append(pin)
                        break
                else:
                    groups.append([pin])
            self.compiled[key] = groups
        return self.compiled[key]

    def unary(self, cell):
        """'buffer' or 'inverter' for one-input, one-output cells, else None."""
        if not self.combinational(cell) or len(self.inputs[cell]) != 1 or len(self.outputs[cell]) != 1:
            return None
        pin = self.inputs[cell][0]
        out = next(iter(self.outputs[cell]))
        probe = 0b0101
        value = self.evaluator(cell, out)({pin: probe}) & 0b1111
        return {0b0101: "buffer", 0b1010: "inverter"}.get(value)


# VERILOG

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_?]+|\d+|\S")


def strip_verilog(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


class Netlist:
    def __init__(self, path):
        self.cells = {}        # instance -> [type, {pin: net}]
        self.ports = {}        # port bit -> direction
        self.ranges = {}
        self.path = path
        alias = {}
        tokens = TOKEN.findall(strip_verilog(open(path).read()))
        position = 0

        def name(token):
            return token[1:] if token.startswith("\\") else token

        def statement(start):
            end = start
            while tokens[end] != ";":
                end += 1
            return tokens[start:end], end + 1

        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                _, position = statement(position)
            elif token in ("endmodule",):
                position += 1
            elif token in ("input", "output", "inout", "wire", "reg"):
                body, position = statement(position + 1)
                bits = None
                if body and body[0] == "[":
                    bits = (int(body[1]), int(body[3]))
                    body = body[5:]
                for item in body:
                    if item == ",":
                        continue
                    wire = name(item)
                    if bits:
                        self.ranges[wire] = bits
                    if token in ("input", "output", "inout"):
                        for bit in self.expand_name(wire):
                            self.ports[bit] = token
            elif token == "assign":
                body, position = statement(position + 1)
                split = body.index("=")
                left = self.expression(body[:split])
                right = self.expression(body[split + 1:])
                for target, source in zip(left, right):
                    alias[target] = source
            else:
                body, position = statement(position)
                cell_type, instance = name(body[0]), name(body[1])
                pins = {}
                index = 3
                while index < len(body) - 1:
                    if body[index] == ".":
                        pin = body[index + 1]
                        depth, end = 0, index + 2
                        while True:
                            if body[end] == "(":
                                depth += 1
                            elif body[end] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            end += 1
                        bits = self.expression(body[index + 3:end])
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            for offset, bit in enumerate(bits):
                                if bit is not None:
                                    pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
                        index = end + 1
                    else:
                        index += 1
                self.cells[instance] = [cell_type, pins]

        def resolve(net):
            seen = 0
            while net in alias and seen < 64:
                net = alias[net]
                seen += 1
            return net

        if alias:
            for cell in self.cells.values():
                for pin, net in cell[1].items():
                    cell[1][pin] = resolve(net)
            self.port_alias = {bit: resolve(bit) for bit in self.ports}
        else:
            self.port_alias = {bit: bit for bit in self.ports}

    def expand_name(self, wire):
        if wire in self.ranges:
            high, low = self.ranges[wire]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (wire, bit) for bit in range(high, low + step, step)]
        return [wire]

    def expression(self, body):
        bits = []
        index = 0
        while index < len(body):
            token = body[index]
            if token in ("{", "}", ","):
                index += 1
            elif "'" in token:
                size, value = token.split("'")
                base = value.lstrip("sS")[0].lower()
                digits = value.lstrip("sS")[1:].replace("_", "")
                number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
                for bit in range(int(size) - 1, -1, -1):
                    bits.append(CONST1 if (number >> bit) & 1 else CONST0)
                index += 1
            else:
                wire = token[1:] if token.startswith("\\") else token
                if index + 1 < len(body) and body[index + 1] == "[":
                    if body[index + 3] == ":":
                        high, low = int(body[index + 2]), int(body[index + 4])
                        step = -1 if high >= low else 1
                        bits.extend("%s[%d]" % (wire, bit) for bit in range(high, low + step, step))
                        index += 6
                    else:
                        bits.append("%s[%s]" % (wire, body[index + 2]))
                        index += 4
                else:
                    bits.extend(self.expand_name(wire))
                    index += 1
        return bits


class DatabaseNetlist:
    """The database's own netlist in the form of a Netlist, so that nets that
    repair made or renamed can be matched too. Cells without signal pins
    (taps, fill) are left out."""

    def __init__(self, layout):
        self.path = "database"
        self.cells = {instance: [master, dict(layout.pins[instance])]
                      for instance, master in layout.masters.items() if layout.pins.get(instance)}
        self.ranges = {}
        self.ports = {}
        self.port_alias = {}
        for port, direction in layout.port_direction.items():
            net = layout.port_net.get(port)
            if net is None or direction not in ("INPUT", "OUTPUT"):
                continue
            self.ports[port] = direction.lower()
            self.port_alias[port] = net


# DATABASE DUMP
# The database escapes the brackets in instance names that came from the
# netlist (u_mult_i.product\[3\]$_DFF_P_), and new names follow it.

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class Layout:
    def __init__(self, path):
        self.masters = {}              # instance -> master
        self.boxes = {}                # instance -> (x, y, width, height)
        self.pins = defaultdict(dict)  # instance -> {pin: net}
        self.net_pins = defaultdict(set)
        self.port_net = {}
        self.net_ports = defaultdict(set)
        self.port_direction = {}
        self.directions = defaultdict(dict)    # master -> {pin: INPUT/OUTPUT}
        self.core = None
        self.nets = set()
        self.clock_nets = set()
        self.raw = {}                          # instance -> name as the database writes it
        self.units = 1000
        with open(path) as stream:
            for line in stream:
                field = line.rstrip("\n").split("\t")
                kind = field[0]
                if kind == "P":
                    instance = unescape(field[1])
                    self.pins[instance][field[2]] = field[3]
                    self.net_pins[field[3]].add((instance, field[2]))
                    self.nets.add(field[3])
                elif kind == "I":
                    instance = unescape(field[1])
                    self.raw[instance] = field[1]
                    self.masters[instance] = field[2]
                    self.boxes[instance] = tuple(int(value) for value in field[3:7])
                elif kind == "M":
                    self.directions[field[1]][field[2]] = field[3]
                elif kind == "C":
                    self.clock_nets.add(field[1])
                elif kind == "B":
                    self.port_direction[field[1]] = field[3]
                    if field[2]:
                        self.port_net[field[1]] = field[2]
                        self.net_ports[field[2]].add(field[1])
                        self.nets.add(field[2])
                elif kind == "A":
                    self.core = tuple(int(value) for value in field[1:5])
                elif kind == "U":
                    self.units = int(field[1])

    def direction(self, instance, pin):
        return self.directions[self.masters[instance]].get(pin)

    def driver(self, net):
        for instance, pin in self.net_pins.get(net, ()):
            if self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.net_pins.get(net, ())
                if self.direction(instance, pin) != "OUTPUT"]

    def centre(self, instance):
        x, y, width, height = self.boxes[instance]
        return x + width / 2, y + height / 2


# FUNCTIONAL SIMULATION

# Leaves are random, with lanes biased towards 0 and towards 1, so that a
# wide AND or OR does not read as a constant.
LANES = [(256, 1, None), (192, 3, "and"), (192, 3, "or"), (192, 5, "and"), (192, 5, "or")]


def leaf_vector(key):
    generator = random.Random(key)
    value = 0
    shift = 0
    for count, depth, bias in LANES:
        word = generator.getrandbits(count)
        for _ in range(depth - 1):
            if bias == "and":
                word &= generator.getrandbits(count)
            else:
                word |= generator.getrandbits(count)
        value |= word << shift
        shift += count
    return value


class Model:
    """A synthesized netlist with its cell classes and a simulation over named leaves."""

    def __init__(self, netlist, library, layout):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.kind = {}
        self.input_cache = {}
        for instance, (cell_type, pins) in netlist.cells.items():
            if library.combinational(cell_type):
                self.kind[instance] = "logic"
            elif library.known(cell_type):
                self.kind[instance] = "register"
            else:
                self.kind[instance] = "macro"
            for pin, net in pins.items():
                if self.is_output(instance, pin, layout):
                    self.driver[net] = (instance, pin)
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.driver[netlist.port_alias[bit]] = ("$port", bit)

    def is_output(self, instance, pin, layout):
        cell_type = self.netlist.cells[instance][0]
        if self.library.known(cell_type):
            return pin in self.library.outputs[cell_type]
        directions = layout.directions.get(cell_type, {})
        if pin not in directions:
            raise SystemExit("eco_cones: no direction for %s/%s (%s)" % (instance, pin, cell_type))
        return directions[pin] == "OUTPUT"

    def inputs(self, instance):
        if instance not in self.input_cache:
            outputs = self.output_pins(instance)
            self.input_cache[instance] = [(pin, net) for pin, net in self.netlist.cells[instance][1].items()
                                          if pin not in outputs]
        return self.input_cache[instance]

    def output_pins(self, instance):
        cell_type, pins = self.netlist.cells[instance]
        if self.library.known(cell_type):
            return self.library.outputs[cell_type]
        return [pin for pin in pins if self.driver.get(pins[pin]) == (instance, pin)]

    def simulate(self, names):
        """Values of every net, with sequential and macro outputs named through 'names'."""
        values = {CONST0: 0, CONST1: MASK}
        for net, (instance, pin) in self.driver.items():
            if instance == "$port":
                values[net] = leaf_vector("port " + pin)
            elif self.kind[instance] != "logic":
                values[net] = leaf_vector("out %s %s" % (names.get(instance, instance), pin))
        waiting = {}
        ready = deque()
        for instance, kind in self.kind.items():
            if kind != "logic":
                continue
            count = sum(1 for pin, net in self.inputs(instance) if net not in values)
            waiting[instance] = count
            if count == 0:
                ready.append(instance)
        pending_loads = defaultdict(list)
        for instance in waiting:
            for pin, net in self.inputs(instance):
                if net not in values:
                    pending_loads[net].append(instance)
        done = 0
        while ready:
            instance = ready.popleft()
            done += 1
            cell_type, pins = self.netlist.cells[instance]
            inputs = {pin: values.get(net, 0) for pin, net in pins.items()
                      if pin in self.library.inputs[cell_type]}
            for pin in self.library.outputs[cell_type]:
                net = pins.get(pin)
                if net is None:
                    continue
                values[net] = self.library.evaluator(cell_type, pin)(inputs)
                for load in pending_loads.pop(net, ()):
                    waiting[load] -= 1
                    if waiting[load] == 0:
                        ready.append(load)
        if done != len(waiting):
            stuck = [instance for instance, count in waiting.items() if count > 0][:5]
            for net in list(pending_loads):
                if net not in values:
                    values[net] = leaf_vector("open " + net)
            raise SystemExit("eco_cones: loop or undriven input at %s" % ", ".join(stuck))
        return values

    def structure(self, names, table):
        """Structural ids of every net: equal ids mean equal functions of the named leaves."""
        ids = {CONST0: table.intern(("const", 0)), CONST1: table.intern(("const", 1))}
        for net, (instance, pin) in self.driver.items():
            if instance == "$port":
                ids[net] = table.intern(("port", pin))
            elif self.kind[instance] != "logic":
                ids[net] = table.intern(("out", names.get(instance, instance), pin))
        order = self.logic_order()
        for instance in order:
            cell_type, pins = self.netlist.cells[instance]
            kind = self.library.unary(cell_type)
            if not any(pin in pins for pin in self.library.outputs[cell_type]):
                continue
            if not self.library.inputs[cell_type]:
                value = self.library.evaluator(cell_type, next(iter(self.library.outputs[cell_type])))({})
                ids[pins[next(iter(self.library.outputs[cell_type]))]] = table.intern(("const", int(value != 0)))
                continue
            inputs = {pin: ids.get(net) for pin, net in pins.items() if pin in self.library.inputs[cell_type]}
            if any(value is None for value in inputs.values()):
                for pin in self.library.outputs[cell_type]:
                    if pin in pins:
                        ids[pins[pin]] = table.intern(("open", self.netlist.cells[instance][0], instance, pin))
                continue
            if kind == "buffer":
                ids[pins[next(iter(self.library.outputs[cell_type]))]] = next(iter(inputs.values()))
                continue
            if kind == "inverter":
                ids[pins[next(iter(self.library.outputs[cell_type]))]] = table.invert(next(iter(inputs.values())))
                continue
            canonical = tuple(tuple(sorted(inputs[pin] for pin in group))
                              for group in self.library.pin_groups(cell_type))
            function = self.library.function_key(cell_type)
            for pin in self.library.outputs[cell_type]:
                if pin in pins:
                    ids[pins[pin]] = table.intern((function, pin, canonical))
        return ids

    def logic_order(self):
        if hasattr(self, "order"):
            return self.order
        waiting = {}
        ready = deque()
        users = defaultdict(list)
        for instance, kind in self.kind.items():
            if kind != "logic":
                continue
            count = 0
            for pin, net in self.inputs(instance):
                source = self.driver.get(net)
                if source and source[0] != "$port" and self.kind[source[0]] == "logic":
                    count += 1
                    users[source[0]].append(instance)
            waiting[instance] = count
            if count == 0:
                ready.append(instance)
        order = []
        while ready:
            instance = ready.popleft()
            order.append(instance)
            for user in users[instance]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(waiting):
            raise SystemExit("eco_cones: combinational loop in %s" % self.netlist.path)
        self.order = order
        return order

    def fanin(self, nets):
        """Logic instances in the fan-in cones of the nets, up to registers, macros and ports."""
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            source = self.driver.get(net)
            if not source or source[0] == "$port" or self.kind[source[0]] != "logic" or source[0] in seen:
                continue
            seen.add(source[0])
            stack.extend(net for pin, net in self.inputs(source[0]))
        return seen


# STRUCTURE AND PROOF
# Nets of both netlists get structural ids from one table, buffers and
# inverter pairs seen through and like pins sorted. Two nets whose values
# agree in simulation but whose ids differ are compared exhaustively over
# the cut of nets that both netlists share, where that cut is small.

class Table:
    def __init__(self):
        self.ids = {}
        self.inverse = {}

    def intern(self, key):
        if key not in self.ids:
            self.ids[key] = len(self.ids)
        return self.ids[key]

    def invert(self, node):
        if node not in self.inverse:
            inverted = self.intern(("not", node))
            self.inverse[node] = inverted
            self.inverse[inverted] = node
        return self.inverse[node]


PROOF_INPUTS = 16
PROOF_CELLS = 4000


class Prover:
    def __init__(self, library, models, ids, work, jobs, table):
        self.library = library
        self.table = table
        self.table_keys = {node: key for key, node in table.ids.items()}
        self.models = models          # base, revised
        self.ids = ids                # structural ids of each model's nets
        self.shared = set(ids[0].values()) & set(ids[1].values())
        self.work = work
        self.jobs = jobs
        self.results = {}             # (base net, revised net, inverted) -> proved
        self.pending = set()
        self.batches = 0

    def cone(self, side, net, cut, cells):
        model, ids = self.models[side], self.ids[side]
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            node = ids.get(net)
            source = model.driver.get(net)
            if (node in self.shared or source is None or source[0] == "$port"
                    or model.kind[source[0]] != "logic"):
                cut.add(node if node is not None else ("open", side, net))
                continue
            cells.add((side, source[0]))
            if len(cells) > PROOF_CELLS or len(cut) > PROOF_INPUTS:
                return False
            stack.extend(input_net for pin, input_net in model.inputs(source[0]))
        return len(cut) <= PROOF_INPUTS

    def evaluate(self, side, net, variables, cache):
        model, ids = self.models[side], self.ids[side]
        stack = [net]
        while stack:
            net = stack[-1]
            if net in cache:
                stack.pop()
                continue
            node = ids.get(net)
            key = node if node is not None else ("open", side, net)
            if key in variables:
                cache[net] = variables[key]
                stack.pop()
                continue
            instance = model.driver[net][0]
            cell_type, pins = model.netlist.cells[instance]
            missing = [n for p, n in model.inputs(instance) if n not in cache]
            if missing:
                stack.extend(missing)
                continue
            values = {p: cache[n] for p, n in model.inputs(instance)}
            for pin in self.library.outputs[cell_type]:
                if pin in pins:
                    cache[pins[pin]] = self.library.evaluator(cell_type, pin)(values, self.mask)
            stack.pop()
        return cache[net]

    def equal(self, base_net, revised_net, inverted=False):
        """True when proved equal (or complementary). False when disproved, or queued for SAT."""
        if base_net is None or revised_net is None:
            return False
        node = self.ids[0].get(base_net)
        other = self.ids[1].get(revised_net)
        if node is not None and other is not None:
            if node == (self.table.inverse.get(other) if inverted else other):
                return True
        key = (base_net, revised_net, inverted)
        # Cut nets are taken as free, so the cut can prove a pair but never
        # disprove one.
        if key not in self.results:
            if not self.exhaustive(base_net, revised_net, inverted):
                self.pending.add(key)
                return False
            self.results[key] = True
        return self.results[key]

    def exhaustive(self, base_net, revised_net, inverted):
        cut, cells = set(), set()
        if not self.cone(0, base_net, cut, cells) or not self.cone(1, revised_net, cut, cells):
            return None
        size = 1 << len(cut)
        self.mask = (1 << size) - 1
        variables = {}
        for index, key in enumerate(sorted(cut, key=repr)):
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            length = 2 * block
            while length < size:
                pattern |= pattern << length
                length *= 2
            variables[key] = pattern
        left = self.evaluate(0, base_net, variables, {})
        right = self.evaluate(1, revised_net, variables, {})
        return left == (right ^ self.mask if inverted else right)


    # SAT
    # Pairs that the cut cannot settle go to Yosys, as $equiv cells of one
    # miter per job that reads both netlists by structural id, so that logic
    # the two share is written once. equiv_simple proves each cell on its
    # cone down to registers and ports. A pair left unproved only costs cells.

    def expression(self, side, instance, pin, wire):
        cell_type, pins = self.models[side].netlist.cells[instance]
        words = []
        for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|~]", self.library.outputs[cell_type][pin]):
            if token in ("!", "~"):
                words.append("~")
            elif token in ("*", "&"):
                words.append("&")
            elif token in ("+", "|"):
                words.append("|")
            elif token in ("0", "1"):
                words.append("1'b" + token)
            elif token in ("^", "(", ")"):
                words.append(token)
            else:
                words.append(wire(side, pins[token]))
        return " ".join(words)

    def definitions(self):
        if not hasattr(self, "defined"):
            self.defined = {}
            for side in (0, 1):
                model, ids = self.models[side], self.ids[side]
                for net, node in ids.items():
                    source = model.driver.get(net)
                    if node in self.defined or source is None or source[0] == "$port":
                        continue
                    if model.kind[source[0]] != "logic" or self.library.unary(model.netlist.cells[source[0]][0]):
                        continue
                    self.defined[node] = (side, source[0], source[1])
        return self.defined

    def miter(self, keys):
        defined = self.definitions()
        inputs = {}
        wires = {}
        lines = []

        def wire(node):
            if node in wires:
                return wires[node]
            stack = [node]
            while stack:
                current = stack[-1]
                if current in wires:
                    stack.pop()
                    continue
                key = self.table_keys.get(current)
                if key and key[0] == "const":
                    wires[current] = "1'b%d" % key[1]
                    stack.pop()
                    continue
                if key and key[0] == "not":
                    inner = key[1]
                    if inner not in wires:
                        stack.append(inner)
                        continue
                    wires[current] = "n%d" % current
                    lines.append("  assign n%d = ~%s;" % (current, wires[inner]))
                    stack.pop()
                    continue
                if current not in defined:
                    wires[current] = "i%d" % current
                    inputs[current] = wires[current]
                    stack.pop()
                    continue
                side, instance, pin = defined[current]
                model = self.models[side]
                missing = [self.ids[side][n] for p, n in model.inputs(instance) if self.ids[side][n] not in wires]
                if missing:
                    stack.extend(missing)
                    continue
                text = self.expression(side, instance, pin, lambda s, n: wires[self.ids[s][n]])
                wires[current] = "n%d" % current
                lines.append("  assign n%d = %s;" % (current, text))
                stack.pop()
            return wires[node]

        checks = []
        for index, (base_net, revised_net, inverted) in enumerate(keys):
            left = wire(self.ids[0][base_net])
            right = wire(self.ids[1][revised_net])
            if inverted:
                lines.append("  assign x%d = ~%s;" % (index, right))
                right = "x%d" % index
                checks.append("  wire x%d;" % index)
            checks.append("  \\$equiv e%d (.A(%s), .B(%s), .Y(y%d));" % (index, left, right, index))
            checks.append("  wire y%d;" % index)
        text = ["module miter(%s);" % ", ".join(sorted(inputs.values()) or ["unused"])]
        text += ["  input %s;" % name for name in sorted(inputs.values()) or ["unused"]]
        text += ["  wire %s;" % name for name in sorted(set(wires.values())) if name.startswith("n")]
        text += lines + checks + ["endmodule"]
        return "\n".join(text) + "\n"

    def prove_pending(self):
        keys = sorted(key for key in self.pending - set(self.results)
                      if key[0] in self.ids[0] and key[1] in self.ids[1])
        self.pending = set()
        if not keys:
            return 0
        self.batches += 1
        processes = []
        for part in range(self.jobs):
            group = keys[part::self.jobs]
            if not group:
                continue
            stem = os.path.join(self.work, "miter_%d_%d" % (self.batches, part))
            with open(stem + ".v", "w") as stream:
                stream.write(self.miter(group))
            with open(stem + ".ys", "w") as stream:
                stream.write("read_verilog -icells %s.v\nequiv_simple -nogroup\nequiv_status\n" % stem)
            process = subprocess.Popen(["yosys", "-q", "-l", stem + ".log", "-s", stem + ".ys"],
                                       stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
            processes.append((process, stem, group))
        for process, stem, group in processes:
            process.wait()
            unproved = set()
            finished = False
            with open(stem + ".log") as stream:
                for line in stream:
                    found = re.search(r"Unproven \$equiv e(\d+)", line)
                    if found:
                        unproved.add(int(found.group(1)))
                    if "Found " in line and "$equiv cells" in line:
                        finished = True
            for index, key in enumerate(group):
                self.results[key] = finished and process.returncode == 0 and index not in unproved
        return len(keys)


# EDIT PLAN

class Editor:
    def __init__(self, base, revised, layout, library, args):
        self.base = base
        self.revised = revised
        self.layout = layout
        self.library = library
        self.args = args
        self.operations = []
        self.new_instances = {}         # instance -> master
        self.removed = set()
        self.touched = set()
        self.net_count = 0
        self.realized = {}
        self.used = set()
        self.plan_only = False
        self.paired_revised = {}        # revised cell -> base cell that takes its function
        self.paired_base = {}
        self.created_register = {}      # revised register -> database instance
        self.register_clock = {}        # database instance -> revised clock net
        self.chain_neighbour = {}
        self.location = {}
        self.building = set()           # revised cells that the plan builds
        self.proved = {}                # proof results carried over from an earlier editor
        self.prepared = None

    # DATABASE EDITS
    # Each edit is applied to the layout model too, so that later steps see
    # the edited netlist.

    def new_net(self):
        while True:
            self.net_count += 1
            net = "eco_net_%d" % self.net_count
            if net not in self.layout.nets:
                break
        self.layout.nets.add(net)
        self.operations.append(("net", net))
        self.touched.add(net)
        return net

    def new_instance(self, name, master):
        if not self.library.known(master):
            raise SystemExit("eco_cones: no cell %s in the libraries" % master)
        base_name = name
        suffix = 0
        while name in self.layout.masters:
            suffix += 1
            name = "%s_%d" % (base_name, suffix)
        self.layout.masters[name] = master
        if master not in self.layout.directions:
            for pin in self.library.inputs[master]:
                self.layout.directions[master][pin] = "INPUT"
            for pin in self.library.outputs[master]:
                self.layout.directions[master][pin] = "OUTPUT"
        self.new_instances[name] = master
        self.operations.append(("instance", name, master))
        return name

    def connect(self, instance, pin, net):
        old = self.layout.pins[instance].get(pin)
        if old == net:
            return
        if old is not None:
            self.layout.net_pins[old].discard((instance, pin))
            self.touched.add(old)
        self.layout.pins[instance][pin] = net
        self.layout.net_pins[net].add((instance, pin))
        self.touched.add(net)
        self.operations.append(("connect", instance, pin, net))

    def connect_port(self, port, net):
        old = self.layout.port_net.get(port)
        if old is not None:
            self.layout.net_ports[old].discard(port)
            self.touched.add(old)
        self.layout.port_net[port] = net
        self.layout.net_ports[net].add(port)
        self.touched.add(net)
        self.operations.append(("port", port, net))

    def remove(self, instance):
        for pin, net in list(self.layout.pins[instance].items()):
            self.layout.net_pins[net].discard((instance, pin))
            self.touched.add(net)
        del self.layout.pins[instance]
        if instance in self.new_instances:
            del self.new_instances[instance]
            self.operations = [operation for operation in self.operations
                               if not (operation[0] in ("instance", "connect") and operation[1] == instance)]
        else:
            self.removed.add(instance)
            self.operations.append(("remove", instance))

    # DATABASE VIEWS

    def unary(self, instance):
        master = self.layout.masters.get(instance)
        return self.library.unary(master) if master and self.library.known(master) else None

    def single_input(self, instance):
        return self.layout.pins[instance].get(self.library.inputs[self.layout.masters[instance]][0])

    def single_output(self, instance):
        master = self.layout.masters[instance]
        return self.layout.pins[instance].get(next(iter(self.library.outputs[master])))

    def root(self, net):
        """The net behind buffers and inverter pairs."""
        for _ in range(256):
            source = self.layout.driver(net) if net else None
            if not source:
                return net
            kind = self.unary(source[0])
            if kind == "buffer":
                net = self.single_input(source[0])
                continue
            if kind == "inverter":
                behind = self.root(self.single_input(source[0]))
                inner = self.layout.driver(behind) if behind else None
                if inner and self.unary(inner[0]) == "inverter":
                    net = self.single_input(inner[0])
                    continue
            return net
        return net

    def port_source(self, port):
        """The net that an input port feeds into the logic, behind its port buffer."""
        net = self.layout.port_net.get(port)
        loads = self.layout.loads(net) if net else []
        if len(loads) == 1 and self.unary(loads[0][0]) == "buffer":
            return self.single_output(loads[0][0]) or net
        if self.plan_only:
            return net
        if net is None:
            net = self.new_net()
            self.connect_port(port, net)
        if not loads:
            # An input that had no load gets a port buffer like the others.
            buffer = self.new_instance("eco_input_" + re.sub(r"\W", "_", port), self.args.port_buffer)
            self.connect(buffer, "A", net)
            output = self.new_net()
            self.connect(buffer, "Y", output)
            return output
        return net

    def base_layout_net(self, net, depth=0):
        """The database net that carries a base netlist net, or None."""
        source = self.base.driver.get(net)
        if source is None or depth > 64:
            return None
        instance, pin = source
        if instance == "$port":
            return self.port_source(pin)
        if instance in self.layout.masters and instance not in self.removed:
            return self.layout.pins[instance].get(pin)
        if self.library.unary(self.base.netlist.cells[instance][0]) == "buffer":
            return self.base_layout_net(self.base.inputs(instance)[0][1], depth + 1)
        return None

    # PLAN
    # A sink (register input, macro input, output port) changes when its
    # revised value differs from the base. Its revised net is realized by an
    # equal base net where one exists, else by the revised cell, built from
    # a base cell of the same function that the edit leaves dead (its pins
    # keep their wires where the inputs pair up too) or else new.

    def run(self):
        if self.prepared is None:
            self.prepared = self.prepare()
        changed, new_registers, gone_registers = self.prepared
        revised = self.revised

        # EDITS
        for instance in new_registers:
            self.add_register(instance)
        for (instance, pin), net in changed:
            self.rewire_sink(instance, pin, net)
        for instance in new_registers:
            created = self.created_register[instance]
            for pin, net in revised.inputs(instance):
                if pin not in CLOCK_PINS:
                    self.connect(created, pin, self.realize(net))
        for instance in gone_registers:
            if instance in self.layout.masters and instance not in self.removed:
                self.unstitch(instance)
                self.remove(instance)
        self.sweep()
        self.place()
        for instance in sorted(self.register_clock):
            self.join_clock_and_chain(instance)
        return new_registers, gone_registers, changed

    def prepare(self):
        base, revised = self.base, self.revised
        base_registers = {name for name, kind in base.kind.items() if kind != "logic"}
        revised_registers = {name for name, kind in revised.kind.items() if kind != "logic"}

        # Registers renamed by synthesis keep their database name. They are
        # paired by equal inputs, in rounds, since a pair can make another.
        names = {}
        base_values = base.simulate({})
        for _ in range(8):
            revised_values = revised.simulate(names)
            new = sorted(revised_registers - base_registers - set(names))
            gone = sorted(base_registers - revised_registers - set(names.values()))
            if not new or not gone:
                break
            signatures = {}
            for name in gone:
                signatures.setdefault(self.register_signature(base, name, base_values), name)
            found = 0
            for name in new:
                key = self.register_signature(revised, name, revised_values)
                if key in signatures:
                    names[name] = signatures.pop(key)
                    found += 1
            if not found:
                break

        # The rest pair by the RTL register name before the mapped cell
        # suffix (x$_SDFFE_PN0P_ and x$_SDFF_PN0_), since a change of the next
        # state can change the flop that synthesis infers for it.
        def stem(name):
            return name.split("$")[0]
        new = [name for name in revised_registers - base_registers - set(names)]
        gone = [name for name in base_registers - revised_registers - set(names.values())]
        gone_by_stem = defaultdict(list)
        for name in gone:
            gone_by_stem[stem(name)].append(name)
        new_by_stem = defaultdict(list)
        for name in new:
            new_by_stem[stem(name)].append(name)
        self.renamed_by_name = set()
        for key, members in sorted(new_by_stem.items()):
            if len(members) == 1 and len(gone_by_stem.get(key, [])) == 1 and "$" in members[0]:
                names[members[0]] = gone_by_stem[key][0]
                self.renamed_by_name.add(members[0])

        # An array can also be flattened another way (credit[1][0] becomes
        # credit[0][6]). Registers left over of one array pair in index order.
        def array(name):
            return re.sub(r"\[\d+\]", "[]", stem(name))

        def indices(name):
            return [int(index) for index in re.findall(r"\[(\d+)\]", stem(name))]
        new_by_array = defaultdict(list)
        gone_by_array = defaultdict(list)
        for name in revised_registers - base_registers - set(names):
            new_by_array[array(name)].append(name)
        for name in base_registers - revised_registers - set(names.values()):
            gone_by_array[array(name)].append(name)
        for key, members in sorted(new_by_array.items()):
            others = gone_by_array.get(key, [])
            if members and len(members) == len(others):
                for name, base_name in zip(sorted(members, key=indices), sorted(others, key=indices)):
                    names[name] = base_name
                    self.renamed_by_name.add(name)
        self.names = names
        self.base_values = base_values
        self.revised_values = revised.simulate(names)

        table = Table()
        self.table = table
        base_ids = base.structure({}, table)
        revised_ids = revised.structure(names, table)
        self.prover = Prover(self.library, (base, revised), (base_ids, revised_ids), self.args.work, self.args.jobs,
                             table)
        self.prover.results.update(self.proved)
        self.revised_ids = revised_ids
        self.by_id = defaultdict(list)
        for net in sorted(base.driver):
            if net in base_ids:
                self.by_id[base_ids[net]].append(net)
        self.by_value = {}
        for net in sorted(base.driver):
            value = base_values.get(net)
            if value is not None and value not in (0, MASK):
                self.by_value.setdefault(value, []).append(net)

        # Planning runs until it asks for no new proof. An unproved pair
        # counts as different, and the pairs it met go to SAT between rounds.
        for _ in range(6):
            changed, new_registers, gone_registers = self.plan(base_registers, revised_registers)
            if not self.prover.prove_pending():
                break
        # Simulation can pair a register whose next state changes only in rare
        # cases. The pair stands where both carry the same RTL name, and its
        # inputs are then sinks like those of any register kept by name.
        for name, base_name in sorted(names.items()):
            if name in self.renamed_by_name:
                continue
            base_pins = base.netlist.cells[base_name][1]
            for pin, net in revised.inputs(name):
                if self.prover.equal(base_pins.get(pin), net):
                    continue
                if stem(name) == stem(base_name):
                    self.renamed_by_name.add(name)
                    break
                raise SystemExit("eco_cones: %s is paired with %s, but its %s is not proved equal"
                                 % (name, base_name, pin))
        self.plan_only = False
        self.realized = {}
        self.matches = {}
        return changed, new_registers, gone_registers

    def plan(self, base_registers, revised_registers):
        base, revised, names = self.base, self.revised, self.names
        self.matches = {}
        self.realized = {}
        self.used = set()
        self.building = set()
        self.plan_only = True

        # SINKS
        changed = []
        kept_nets = []
        for instance in sorted(revised_registers):
            base_name = names.get(instance, instance)
            if base_name not in base_registers:
                continue
            base_pins = base.netlist.cells[base_name][1]
            for pin, net in revised.inputs(instance):
                base_net = base_pins.get(pin)
                if base_net is not None and self.same(base_net, net):
                    kept_nets.append(base_net)
                elif pin in CLOCK_PINS:
                    raise SystemExit("eco_cones: the clock of %s changes, and the clock tree is frozen" % instance)
                else:
                    changed.append(((base_name, pin), net))
        for bit, direction in sorted(revised.netlist.ports.items()):
            if direction != "output":
                continue
            # Matched against the database, the scan outputs differ from the
            # revision's netlist, which has no chains, and were tied low.
            if any(fnmatch.fnmatchcase(bit, pattern) for pattern in self.args.inserted_port):
                continue
            net = revised.netlist.port_alias[bit]
            base_net = base.netlist.port_alias.get(bit)
            if base_net is not None and self.same(base_net, net):
                kept_nets.append(base_net)
            else:
                changed.append((("$port", bit), net))
        new_registers = sorted(revised_registers - set(names) - base_registers)
        gone_registers = sorted(base_registers - revised_registers - set(names.values()))
        for instance in new_registers:
            if revised.kind[instance] == "macro":
                raise SystemExit("eco_cones: new macro %s" % instance)

        # Base logic that the revision reads stays as it is, and only cells
        # outside those cones are reused.
        self.live = base.fanin(kept_nets)
        for sink, net in changed:
            self.realize(net)
        for instance in new_registers:
            for pin, net in revised.inputs(instance):
                if pin not in CLOCK_PINS:
                    self.realize(net)
        self.live |= base.fanin(self.used)
        return changed, new_registers, gone_registers

    def same(self, base_net, net):
        if self.revised_values.get(net) != self.base_values.get(base_net):
            return False
        return self.prover.equal(base_net, net)

    def match(self, net):
        """A base net proved to carry the revised net's value or its complement, as (net, inverted)."""
        if net in self.matches:
            return self.matches[net]
        found = None
        node = self.revised_ids.get(net)
        value = self.revised_values.get(net)
        for inverted, nodes, values in ((False, node, value), (True, self.table.inverse.get(node), None)):
            for base_net in self.candidates(self.by_id.get(nodes, []) if nodes is not None else []):
                if self.base_layout_net(base_net):
                    found = (base_net, inverted)
                    break
            if found:
                break
        if not found and value is not None:
            for inverted, wanted in ((False, value), (True, value ^ MASK)):
                tries = 0
                for base_net in self.candidates(self.by_value.get(wanted, [])):
                    if tries >= 4:
                        break
                    if not self.base_layout_net(base_net):
                        continue
                    tries += 1
                    if self.prover.equal(base_net, net, inverted):
                        found = (base_net, inverted)
                        break
                if found:
                    break
        self.matches[net] = found
        return found

    def register_signature(self, model, name, values):
        return tuple((pin, values.get(net)) for pin, net in sorted(model.inputs(name)) if pin not in SCAN_PINS)

    def realize(self, net):
        """A database net that carries the revised net's value."""
        if net not in self.realized:
            self.realized[net] = self.find(net)
        return self.realized[net]

    def find(self, net):
        revised = self.revised
        value = self.revised_values.get(net)
        source = revised.driver.get(net)
        if net in (CONST0, CONST1) or (source and self.is_tie(source[0])):
            return self.tie(value == MASK)
        if source and source[0] == "$port":
            return self.port_source(source[1])
        if source and revised.kind[source[0]] != "logic":
            instance, pin = source
            if self.plan_only:
                return "plan"
            if instance in self.created_register:
                return self.output_net(self.created_register[instance], pin)
            return self.output_net(self.names.get(instance, instance), pin)
        found = self.match(net)
        if found:
            base_net, inverted = found
            layout_net = self.base_layout_net(base_net)
            self.used.add(base_net)
            if not inverted:
                return layout_net
            if self.plan_only:
                return "plan"
            spare = self.spare(self.args.inverter, [layout_net])
            if spare:
                self.connect(spare, self.library.inputs[self.layout.masters[spare]][0], layout_net)
                return self.single_output(spare) or self.output_net(spare, "Y")
            inverter = self.new_instance("eco_inverter", self.args.inverter)
            self.connect(inverter, "A", layout_net)
            output = self.new_net()
            self.connect(inverter, "Y", output)
            return output
        if source is None:
            raise SystemExit("eco_cones: revised net %s has no driver" % net)
        if self.library.unary(self.revised.netlist.cells[source[0]][0]) == "buffer":
            return self.realize(self.revised.inputs(source[0])[0][1])
        return self.build(*source)

    def is_tie(self, instance):
        return (instance != "$port" and self.revised.kind[instance] == "logic"
                and not self.library.inputs[self.revised.netlist.cells[instance][0]])

    def candidates(self, nets):
        """Base nets, those that stay in use first."""
        def dead(net):
            instance = self.base.driver[net][0]
            return instance != "$port" and self.base.kind[instance] == "logic" and instance not in self.live
        return sorted(nets, key=dead)

    def output_net(self, instance, pin):
        net = self.layout.pins[instance].get(pin)
        if net is None:
            net = self.new_net()
            self.connect(instance, pin, net)
        return net

    def tie(self, high):
        if self.plan_only:
            return "plan"
        master = self.args.tie_high if high else self.args.tie_low
        instance = self.new_instance("eco_tie", master)
        net = self.new_net()
        self.connect(instance, next(iter(self.library.outputs[master])), net)
        return net

    def build(self, instance, pin):
        revised = self.revised
        cell_type, pins = revised.netlist.cells[instance]
        if self.plan_only:
            self.building.add(instance)
            for input_pin, net in revised.inputs(instance):
                self.realize(net)
            return "plan"
        if instance in self.paired_revised:
            return self.reuse(instance, self.paired_revised[instance], pin)
        targets = [(input_pin, self.realize(net)) for input_pin, net in revised.inputs(instance)]
        if pins.get(pin) in self.realized:
            return self.realized[pins[pin]]
        spare = self.spare(cell_type, [net for input_pin, net in targets])
        if spare:
            for output_pin in self.library.outputs[cell_type]:
                if output_pin in pins:
                    self.realized[pins[output_pin]] = self.output_net(spare, output_pin)
            for input_pin, target in targets:
                self.connect(spare, input_pin, target)
            return self.layout.pins[spare][pin]
        created = self.new_instance("eco_" + re.sub(r"\W", "_", instance).strip("_"), cell_type)
        for output_pin in self.library.outputs[cell_type]:
            if output_pin in pins:
                output = self.new_net()
                self.connect(created, output_pin, output)
                self.realized[pins[output_pin]] = output
        for input_pin, target in targets:
            self.connect(created, input_pin, target)
        return self.layout.pins[created][pin]

    # Base cells that the edit leaves dead serve as spares for new cells of
    # the same function, when one stands near the cell's inputs. A spare keeps
    # its name and place, and its old output net, whose other loads are dead.

    def spare(self, cell_type, targets):
        if not self.args.spares:
            return None
        if not hasattr(self, "spares"):
            self.spares = defaultdict(list)
            for instance, kind in sorted(self.base.kind.items()):
                master = self.layout.masters.get(instance)
                if (kind != "logic" or instance in self.live or master is None
                        or not self.library.known(master) or self.library.unary(master) == "buffer"
                        or not self.library.inputs[master] or self.on_clock(instance)):
                    continue
                function = self.library.function_key(master)
                if function == self.library.function_key(self.base.netlist.cells[instance][0]):
                    self.spares[function].append(instance)
        points = []
        for net in targets:
            source = self.layout.driver(net)
            if source and source[0] in self.layout.boxes:
                points.append(self.layout.centre(source[0]))
        candidates = [instance for instance in self.spares.get(self.library.function_key(cell_type), [])
                      if instance not in self.paired_base and instance not in self.removed]
        if not candidates:
            return None
        if points:
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            best = min(candidates, key=lambda name: abs(self.layout.centre(name)[0] - x) + abs(self.layout.centre(name)[1] - y))
            distance = abs(self.layout.centre(best)[0] - x) + abs(self.layout.centre(best)[1] - y)
            if distance > self.args.spare_distance * self.layout.units:
                return None
        else:
            best = candidates[0]
        self.paired_base[best] = cell_type
        return best

    # The tree's dummy loads (clkload) drive nothing and read as dead logic,
    # but they belong to the frozen clock tree. In the first ECO 2 edit 58 of
    # them were taken as spare inverters.
    def on_clock(self, instance):
        return any(net in self.layout.clock_nets for net in self.layout.pins.get(instance, {}).values())

    def needs_cell(self, net):
        return self.match(net) is None

    def try_pair(self, revised_net, base_net):
        """Pairs the drivers of a revised net that needs a cell and of the base net in its place."""
        if base_net is None or not self.needs_cell(revised_net):
            return
        source = self.revised.driver.get(revised_net)
        base_source = self.base.driver.get(base_net)
        if not source or not base_source or source[0] == "$port" or base_source[0] == "$port":
            return
        if self.revised.kind[source[0]] != "logic" or source[1] != base_source[1]:
            return
        revised_instance, base_instance = source[0], base_source[0]
        if revised_instance in self.paired_revised or base_instance in self.paired_base:
            return
        if self.base.kind[base_instance] != "logic" or base_instance in self.live:
            return
        master = self.layout.masters.get(base_instance)
        if (master is None or base_instance in self.removed or not self.library.known(master)
                or self.on_clock(base_instance)):
            return
        function = self.library.function_key(self.revised.netlist.cells[revised_instance][0])
        if function != self.library.function_key(self.base.netlist.cells[base_instance][0]):
            return
        if function != self.library.function_key(master):
            return
        self.paired_revised[revised_instance] = base_instance
        self.paired_base[base_instance] = revised_instance

    def reuse(self, revised_instance, base_instance, pin):
        revised, base = self.revised, self.base
        revised_pins = revised.netlist.cells[revised_instance][1]
        base_pins = base.netlist.cells[base_instance][1]
        output = self.output_net(base_instance, pin)
        self.realized[revised_pins[pin]] = output

        # Repair may have swapped like pins, so base pins are matched to the
        # database pins through the nets that they carry.
        layout_inputs = {p: n for p, n in self.layout.pins[base_instance].items()
                         if self.layout.direction(base_instance, p) != "OUTPUT"}
        pin_map = {}
        for base_pin, base_net in sorted(base.inputs(base_instance)):
            wanted = self.base_layout_net(base_net)
            wanted = self.root(wanted) if wanted else None
            for layout_pin, layout_net in sorted(layout_inputs.items()):
                if wanted is not None and layout_pin not in pin_map.values() and self.root(layout_net) == wanted:
                    pin_map[base_pin] = layout_pin
                    break
        for base_pin, base_net in base.inputs(base_instance):
            if base_pin not in pin_map and base_pin not in pin_map.values():
                pin_map[base_pin] = base_pin

        for input_pin, net in revised.inputs(revised_instance):
            self.try_pair(net, base_pins.get(input_pin))
            target = self.realize(net)
            layout_pin = pin_map.get(input_pin, input_pin)
            current = self.layout.pins[base_instance].get(layout_pin)
            if current is None or self.root(current) != self.root(target):
                self.connect(base_instance, layout_pin, target)
        return output

    def rewire_sink(self, instance, pin, net):
        base = self.base
        if instance == "$port":
            base_net = base.netlist.port_alias.get(pin)
        else:
            base_net = base.netlist.cells[instance][1].get(pin)
        self.try_pair(net, base_net)
        target = self.realize(net)
        if instance != "$port":
            current = self.layout.pins[instance].get(pin)
            if current is None or self.root(current) != self.root(target):
                self.connect(instance, pin, target)
            return
        port_net = self.layout.port_net.get(pin)
        source = self.layout.driver(port_net) if port_net else None
        if source and self.unary(source[0]) == "buffer":
            buffer_input = self.library.inputs[self.layout.masters[source[0]]][0]
            current = self.layout.pins[source[0]].get(buffer_input)
            if current is None or self.root(current) != self.root(target):
                self.connect(source[0], buffer_input, target)
        elif port_net is None or self.root(port_net) != self.root(target):
            self.connect_port(pin, target)

    # NEW AND REMOVED REGISTERS
    # A new register is the kit's scan flop of the same drive and flavour. It
    # joins the clock leaf of the nearest register on the same clock and
    # follows that register in its scan chain.

    def add_register(self, instance):
        cell_type, pins = self.revised.netlist.cells[instance]
        match = re.match(r"^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$", cell_type)
        master = "SDF%sx%s_ASAP7_75t_%s" % match.groups() if match and self.args.scan else cell_type
        created = self.new_instance(instance, master)
        self.created_register[instance] = created
        for pin in self.library.outputs[cell_type]:
            if pin in pins:
                output = self.new_net()
                self.connect(created, pin, output)
                self.realized[pins[pin]] = output
        self.register_clock[created] = pins.get("CLK")

    # Clock gates read as registers of their input clock, and the mode flop of
    # ECO 2 joined one's early input net, 90 ps before the mean arrival.
    def base_registers_on(self, clock_net):
        value = self.revised_values.get(clock_net)
        found = []
        for instance, kind in self.base.kind.items():
            if kind != "register" or instance not in self.layout.masters or instance in self.removed:
                continue
            if self.layout.masters[instance] in self.library.clock_gates:
                continue
            base_clock = self.base.netlist.cells[instance][1].get("CLK")
            if base_clock is not None and self.base_values.get(base_clock) == value:
                found.append(instance)
        return found

    def scan_successor(self, instance):
        """The register whose SI the register's output reaches through buffers."""
        stack = [self.layout.pins[instance].get("QN")]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in self.layout.loads(net):
                if pin == "SI":
                    return load
                if self.unary(load) == "buffer":
                    stack.append(self.single_output(load))
        return None

    # A new register that captures an input port joins the leaf of the
    # nearest register that captures one too, since port registers are held
    # to the port skew limit. The new ECO 2 mode flop joined the leaf of a
    # register in its cone and stood 92 ps before the mean arrival.
    def revised_port_fed(self, net):
        for _ in range(64):
            source = self.revised.driver.get(net)
            if source is None:
                return False
            if source[0] == "$port":
                return True
            if self.library.unary(self.revised.netlist.cells[source[0]][0]) != "buffer":
                return False
            net = self.revised.inputs(source[0])[0][1]
        return False

    def layout_port_fed(self, instance):
        net = self.root(self.layout.pins[instance].get("D"))
        return bool(net and self.layout.net_ports.get(net))

    def join_clock_and_chain(self, created):
        neighbours = self.base_registers_on(self.register_clock[created])
        if not neighbours:
            raise SystemExit("eco_cones: no register shares the clock of %s" % created)
        x, y = self.location[created]
        neighbours.sort(key=lambda name: abs(self.layout.centre(name)[0] - x) + abs(self.layout.centre(name)[1] - y))
        revised = next(name for name, instance in self.created_register.items() if instance == created)
        leaf_neighbours = neighbours
        if self.revised_port_fed(self.revised.netlist.cells[revised][1].get("D")):
            leaf_neighbours = [name for name in neighbours if self.layout_port_fed(name)] or neighbours
        self.connect(created, "CLK", self.layout.pins[leaf_neighbours[0]]["CLK"])
        if not self.args.scan:
            return
        for neighbour in neighbours[:64]:
            successor = self.scan_successor(neighbour)
            if successor is None or "SE" not in self.layout.pins[neighbour]:
                continue
            self.connect(created, "SE", self.layout.pins[neighbour]["SE"])
            self.connect(created, "SI", self.layout.pins[successor]["SI"])
            self.connect(successor, "SI", self.layout.pins[created]["QN"])
            self.chain_neighbour[created] = (neighbour, successor)
            return
        raise SystemExit("eco_cones: no scan chain position near %s" % created)

    def unstitch(self, instance):
        successor = self.scan_successor(instance)
        scan_input = self.layout.pins[instance].get("SI")
        if successor and scan_input:
            self.connect(successor, "SI", scan_input)

    # SWEEP
    # Cells whose outputs drive nothing after the edits are removed, back
    # through their inputs. Clock nets are left to the frozen tree.

    def sweep(self):
        stack = sorted(self.touched)
        while stack:
            net = stack.pop()
            if net in self.layout.clock_nets or self.layout.net_ports.get(net) or self.layout.loads(net):
                continue
            source = self.layout.driver(net)
            if not source or source[0] in self.removed:
                continue
            instance = source[0]
            master = self.layout.masters[instance]
            if not self.library.combinational(master):
                continue
            outputs = [self.layout.pins[instance].get(pin) for pin in self.library.outputs[master]]
            if any(out and (self.layout.loads(out) or self.layout.net_ports.get(out)) for out in outputs):
                continue
            inputs = [n for p, n in self.layout.pins[instance].items() if p in self.library.inputs[master]]
            self.remove(instance)
            stack.extend(inputs)

    # PLACEMENT
    # A new cell goes to the centre of the cells on its nets. Cells between
    # new cells are placed in rounds, after their neighbours.

    def place(self):
        pending = sorted(self.new_instances)
        for _ in range(16):
            left = []
            for instance in pending:
                points = []
                for pin, net in self.layout.pins.get(instance, {}).items():
                    members = self.layout.net_pins.get(net, ())
                    if len(members) > WIDE_NET or pin in CLOCK_PINS or pin in ("SE", "SI"):
                        continue
                    for other, other_pin in members:
                        if other in self.location:
                            points.append(self.location[other])
                        elif other not in self.new_instances and other in self.layout.boxes:
                            points.append(self.layout.centre(other))
                if points:
                    self.location[instance] = (sum(p[0] for p in points) / len(points),
                                               sum(p[1] for p in points) / len(points))
                else:
                    left.append(instance)
            if len(left) == len(pending):
                break
            pending = left
        core = self.layout.core
        for instance in pending:
            self.location[instance] = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)


# PATCH
# The revised cells that the plan would copy are mapped again as one patch,
# for few cells, over the base nets and registers that they read. An input
# matched to a base net of the other polarity enters the patch in the base's
# polarity, so that the mapper absorbs the inverter. The revision keeps its
# own cells beside the patch and only its sinks move to the patch outputs,
# which leaves its function unchanged.

# The patch is balanced before mapping, because mapped straight from the
# revised cells the rounding increment became a ripple.
PATCH_SCRIPT = """strash
&get -n
&fraig -x
&st
&if -g -K 6
&synch2
&nf
&put
"""


class Patch:
    def __init__(self, editor, args):
        self.editor = editor
        self.args = args
        self.text = {}          # revised net -> expression in the patch
        self.inputs = {}        # port -> (revised net, inverted)
        self.by_source = {}     # base or revised net -> port
        self.lines = []
        self.wires = 0
        self.outputs = {}       # port -> revised net of the sinks

    def input(self, revised_net, key, inverted):
        port = self.by_source.get(key)
        if port is None:
            port = "i%d" % len(self.inputs)
            self.by_source[key] = port
            self.inputs[port] = (revised_net, inverted)
        elif self.inputs[port][1] and not inverted:
            self.inputs[port] = (revised_net, False)
        return "~" + port if inverted else port

    def wire(self, net):
        if net in self.text:
            return self.text[net]
        editor, revised, library = self.editor, self.editor.revised, self.editor.library
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.text:
                stack.pop()
                continue
            source = revised.driver.get(current)
            if current in (CONST0, CONST1) or (source and editor.is_tie(source[0])):
                self.text[current] = "1'b1" if editor.revised_values.get(current) == MASK else "1'b0"
            elif source is None:
                raise SystemExit("eco_cones: revised net %s has no driver" % current)
            elif source[0] == "$port" or revised.kind[source[0]] != "logic":
                self.text[current] = self.input(current, ("revised", current), False)
            else:
                found = editor.match(current)
                cell_type = revised.netlist.cells[source[0]][0]
                if found:
                    self.text[current] = self.input(current, ("base", found[0]), found[1])
                elif library.unary(cell_type) == "buffer":
                    inner = revised.inputs(source[0])[0][1]
                    if inner not in self.text:
                        stack.append(inner)
                        continue
                    self.text[current] = self.text[inner]
                else:
                    missing = [n for p, n in revised.inputs(source[0]) if n not in self.text]
                    if missing:
                        stack.extend(missing)
                        continue
                    self.text[current] = "w%d" % self.wires
                    self.wires += 1
                    self.lines.append("  assign %s = %s;" % (self.text[current], self.expression(*source)))
            stack.pop()
        return self.text[net]

    def expression(self, instance, pin):
        revised, library = self.editor.revised, self.editor.library
        cell_type, pins = revised.netlist.cells[instance]
        words = []
        for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|~]", library.outputs[cell_type][pin]):
            if token in ("!", "~"):
                words.append("~")
            elif token in ("*", "&"):
                words.append("&")
            elif token in ("+", "|"):
                words.append("|")
            elif token in ("0", "1"):
                words.append("1'b" + token)
            elif token in ("^", "(", ")"):
                words.append(token)
            else:
                words.append("(%s)" % self.text[pins[token]])
        return " ".join(words)

    def build(self, sinks):
        """The revised netlist with the patch in place of the cells that it maps, or None."""
        self.editor.plan_only = True
        for net in sorted(set(sinks)):
            text = self.wire(net)
            if re.match(r"^w\d+$", text):
                port = "o%d" % len(self.outputs)
                self.outputs[port] = net
                self.lines.append("  assign %s = %s;" % (port, text))
        self.editor.plan_only = False
        self.editor.matches = {}
        if not self.outputs:
            return None
        stem = os.path.abspath(os.path.join(self.args.work, "patch"))
        ports = sorted(self.inputs) + sorted(self.outputs)
        with open(stem + ".v", "w") as stream:
            stream.write("module eco_patch(%s);\n" % ", ".join(ports))
            stream.writelines("  input %s;\n" % port for port in sorted(self.inputs))
            stream.writelines("  output %s;\n" % port for port in sorted(self.outputs))
            stream.writelines("  wire w%d;\n" % index for index in range(self.wires))
            stream.write("\n".join(self.lines) + "\nendmodule\n")
        with open(stem + ".abc", "w") as stream:
            stream.write(PATCH_SCRIPT)
        # Every cell counts alike against the limit of the ECO, so the mapper
        # reads copies of the views in which each cell has unit area.
        liberty = []
        for path in self.args.liberty:
            name = os.path.basename(path)
            if "_%s_" % self.args.patch_flavour not in name or "SEQ" in name:
                continue
            with (gzip.open if path.endswith(".gz") else open)(path, "rt") as stream:
                text = re.sub(r"(?m)^(\s*)area\s*:\s*[0-9.]+\s*;?\s*$", r"\1area : 1;", stream.read())
            unit = os.path.join(os.path.dirname(stem), "unit_" + re.sub(r"\.gz$", "", name))
            with open(unit, "w") as stream:
                stream.write(text)
            liberty.append("-liberty " + unit)
        liberty = " ".join(liberty)
        dont_use = " ".join("-dont_use %s" % cell for cell in self.args.dont_use)
        with open(stem + ".ys", "w") as stream:
            stream.write("read_verilog %s.v\nhierarchy -top eco_patch\nproc\nopt -fast\ntechmap\nopt -fast\n" % stem)
            stream.write("abc -script %s.abc %s %s\n" % (stem, liberty, dont_use))
            stream.write("opt_clean -purge\nstat\nwrite_verilog -noattr %s.mapped.v\n" % stem)
        result = subprocess.run(["yosys", "-q", "-l", stem + ".log", "-s", stem + ".ys"],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            raise SystemExit("eco_cones: patch mapping failed, see %s.log" % stem)
        mapped = Netlist(stem + ".mapped.v")
        print("eco_cones: patch of %d revised cells mapped again to %d" % (self.wires, len(mapped.cells)))
        # A script that leaves the network unmapped gives $lut cells, and the
        # patch would then drop its logic.
        unmapped = sorted({cell_type for cell_type, _ in mapped.cells.values() if not self.editor.library.known(cell_type)})
        if unmapped or not mapped.cells:
            raise SystemExit("eco_cones: the patch is not mapped to library cells (%s)" % (", ".join(unmapped) or "no cells"))
        if len(mapped.cells) >= self.wires:
            return None
        return self.apply(mapped)

    def apply(self, mapped):
        editor, revised = self.editor, self.editor.revised
        netlist = copy.deepcopy(revised.netlist)
        nets = {}
        for port, (net, inverted) in self.inputs.items():
            if inverted:
                name = "patch_inverse_%s" % port
                netlist.cells[name] = [self.args.inverter, {"A": net, "Y": "patch$" + port}]
                net = "patch$" + port
            nets[port] = net

        def rename(net):
            if net in (CONST0, CONST1):
                return net
            return nets.get(net, "patch$" + net)

        for index, (instance, (cell_type, pins)) in enumerate(sorted(mapped.cells.items())):
            netlist.cells["patch_%d" % index] = [cell_type, {pin: rename(net) for pin, net in pins.items()}]
        moved = {self.outputs[port]: rename(mapped.port_alias[port]) for port in self.outputs}
        for instance, kind in revised.kind.items():
            if kind == "logic":
                continue
            pins = netlist.cells[instance][1]
            for pin, net in pins.items():
                if net in moved and pin not in CLOCK_PINS and not revised.is_output(instance, pin, editor.layout):
                    pins[pin] = moved[net]
        for bit, net in netlist.port_alias.items():
            if net in moved and netlist.ports[bit] == "output":
                netlist.port_alias[bit] = moved[net]
        return netlist


CLOCK_PINS = ("CLK", "clk", "rclk", "wclk")
SCAN_PINS = ("SE", "SI")            # the database's scan flops have them, the netlists don't


def tcl_word(text):
    return "{%s}" % text


def layout_name(layout, instance):
    return layout.raw.get(instance) or escape(instance)


def main():
    parser = argparse.ArgumentParser(description="Tcl edit list that takes a routed database from the base "
                                     "netlist to the revised one, for flow/lib/eco_netlist.tcl")
    parser.add_argument("--base", required=True, help="synthesized netlist of the routed database")
    parser.add_argument("--revised", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--layout", required=True, help="dump of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="Tcl edit list to write")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_R")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_R")
    parser.add_argument("--port-buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--no-scan", dest="scan", action="store_false")
    parser.add_argument("--no-spares", dest="spares", action="store_false")
    parser.add_argument("--spare-distance", type=float, default=25.0, help="um")
    parser.add_argument("--work", default=".", help="folder for the SAT miters and the patch")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--match-database", action="store_true",
                        help="match against the database's netlist instead of the base netlist")
    parser.add_argument("--patch", action="store_true", help="map the copied cells again as one patch")
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="output ports that the layout stage drives (scan outputs), left as they are")
    parser.add_argument("--patch-flavour", default="RVT", help="threshold voltage of the patch's cells")
    parser.add_argument("--dont-use", nargs="*", default=[])
    args = parser.parse_args()

    library = Library()
    for path in args.liberty:
        library.read(path)
    layout = Layout(args.layout)
    base = Model(DatabaseNetlist(layout) if args.match_database else Netlist(args.base), library, layout)
    revised = Model(Netlist(args.revised), library, layout)
    editor = Editor(base, revised, layout, library, args)
    patched = None
    if args.patch:
        changed, new_registers, gone_registers = editor.prepared = editor.prepare()
        sinks = [net for sink, net in changed]
        for instance in new_registers:
            sinks += [net for pin, net in revised.inputs(instance) if pin not in CLOCK_PINS]
        patched = Patch(editor, args).build(sinks)
    new_registers, gone_registers, changed = editor.run()

    # The patch can leave fewer dead base cells to reuse, so it is taken only
    # where the whole edit adds fewer cells.
    if patched is not None:
        patched_layout = Layout(args.layout)
        other = Editor(base, Model(patched, library, patched_layout), patched_layout, library, args)
        other.proved = editor.prover.results
        result = other.run()
        print("eco_cones: %d cells added as synthesized, %d with the patch"
              % (len(editor.new_instances), len(other.new_instances)))
        if len(other.new_instances) < len(editor.new_instances):
            editor, layout = other, patched_layout
            new_registers, gone_registers, changed = result

    with open(args.edits, "w") as stream:
        for operation in editor.operations:
            kind = operation[0]
            if kind == "instance":
                name, master = operation[1:]
                x, y = editor.location[name]
                stream.write("eco_instance %s %s %d %d\n" % (tcl_word(layout_name(layout, name)), master, x, y))
            elif kind == "net":
                stream.write("eco_net %s\n" % tcl_word(operation[1]))
            elif kind == "connect":
                instance, pin, net = operation[1:]
                stream.write("eco_connect %s %s %s\n" % (tcl_word(layout_name(layout, instance)), tcl_word(pin),
                                                          tcl_word(net)))
            elif kind == "port":
                stream.write("eco_port %s %s\n" % (tcl_word(operation[1]), tcl_word(operation[2])))
            elif kind == "remove":
                stream.write("eco_remove %s\n" % tcl_word(layout_name(layout, operation[1])))

    reused = len(editor.paired_base)
    print("eco_cones: %d sinks change, %d registers added, %d removed, %d renamed"
          % (len(changed), len(new_registers), len(gone_registers), len(editor.names)))
    print("eco_cones: %d cells added, %d removed, %d base cells reused"
          % (len(editor.new_instances), len(editor.removed), reused))
    for instance in new_registers:
        created = editor.created_register[instance]
        neighbour = editor.chain_neighbour.get(created)
        if neighbour:
            print("eco_cones: register %s after %s, before %s in its chain" % (created, *neighbour))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import heapq
import re
import sys
import time
from collections import defaultdict

ARBITER = re.compile(r"^u_bufmgr\.u_arb\d+\.")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI", "SE"}

# A net group larger than this is a clock, reset, scan enable or constant.
# Its sinks are told apart through their other pins instead.
GROUP_LIMIT = 64

STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])*;")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},.:=#]|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.S)


class NetlistError(Exception):
    pass


def read_lef(paths):
    pins = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    pins[macro][pin] = "INPUT"
                elif macro and pin and words[0] == "DIRECTION" and pins[macro][pin] != "SUPPLY":
                    pins[macro][pin] = words[1]
                elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    pins[macro][pin] = "SUPPLY"
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not pins:
        raise NetlistError("no LEF macro read")
    return pins, blocks


def constant_bits(token):
    size, value = token.split("'")
    size = int(size)
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "d":
        bits = format(int(digits), "b")
    else:
        width = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * width
            else:
                bits += format(int(digit, 16), "0%db" % width)
    bits = bits[-size:].rjust(size, bits[0] if bits[0] in "xz" else "0")
    return ["1'b" + bit for bit in bits]


class Parser:
    def __init__(self, tokens, where, ranges, whole):
        self.tokens = tokens
        self.position = 0
        self.where = where
        self.ranges = ranges
        self.whole = whole

    def fail(self, message):
        path, text, offset = self.where
        line = text.count("\n", 0, offset) + 1
        raise NetlistError("%s:%d: %s near '%s'" % (path, line, message, " ".join(self.tokens[:12])))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            self.fail("expected %s" % (expected or "a token"))
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail("expected a number")
        return int(token)

    def identifier(self):
        token = self.take()
        if token[0] == "\\":
            return token[1:]
        if not (token[0].isalpha() or token[0] == "_"):
            self.fail("expected a name")
        return token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                count = self.number()
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if token is not None and "'" in token:
            self.take()
            return constant_bits(token)
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                return [f"{name}[{i}]" for i in bit_order(msb, lsb)]
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            return [f"{name}[{i}]" for i in bit_order(msb, lsb)]
        self.whole.add(name)
        return [name]


def bit_order(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


class Netlist:
    def __init__(self, path, lef_pins, blocks):
        self.path = path
        self.cell_name = []
        self.cell_master = []
        self.cell_pins = []
        self.net_name = []
        self.net_pins = []
        self.net_port = []
        self.net_constant = []
        self.lef_pins = lef_pins
        self.blocks = blocks
        self.physical = 0
        self.read(path)

    def read(self, path):
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            raise NetlistError(f"{path}: {error.strerror}")
        text = COMMENT.sub(" ", text)
        ranges = {}
        whole = set()
        directions = {}
        assigns = []
        instances = []
        module = None
        end = 0
        for found in STATEMENT.finditer(text):
            gap = text[end:found.start()]
            if gap.strip():
                raise NetlistError(f"{path}: text outside a statement: {gap.strip()[:60]}")
            end = found.end()
            tokens = TOKEN.findall(found.group(0))
            parser = Parser(tokens[:-1], (path, text, found.start()), ranges, whole)
            keyword = tokens[0]
            if keyword == "endmodule":
                raise NetlistError(f"{path}: more than one module, the netlist must be flat")
            if keyword == "module":
                if module is not None:
                    raise NetlistError(f"{path}: more than one module, the netlist must be flat")
                module = tokens[1]
                continue
            if module is None:
                parser.fail("statement before the module header")
            if keyword in ("input", "output", "inout", "wire"):
                parser.take()
                if parser.peek() in ("wire", "reg"):
                    parser.take()
                bits = parser.range()
                while True:
                    name = parser.identifier()
                    if bits is not None:
                        ranges[name] = bits
                    if keyword != "wire":
                        directions[name] = keyword
                    if parser.peek() != ",":
                        break
                    parser.take(",")
                if parser.peek() is not None:
                    parser.fail("unexpected declaration")
                continue
            if keyword == "assign":
                parser.take()
                left = parser.expression()
                parser.take("=")
                right = parser.expression()
                if parser.peek() is not None or len(left) != len(right):
                    parser.fail("unsupported assign")
                assigns.extend(zip(left, right))
                continue
            master = parser.identifier()
            if parser.peek() == "#":
                parser.fail("parameters on an instance")
            name = parser.identifier()
            parser.take("(")
            connections = []
            while parser.peek() != ")":
                parser.take(".")
                pin = parser.identifier()
                parser.take("(")
                bits = [] if parser.peek() == ")" else parser.expression()
                parser.take(")")
                if len(bits) == 1:
                    connections.append((pin, bits[0]))
                else:
                    for i, bit in enumerate(bits):
                        connections.append((f"{pin}[{len(bits) - 1 - i}]", bit))
                if parser.peek() == ",":
                    parser.take(",")
            parser.take(")")
            if parser.peek() is not None:
                parser.fail("unexpected text after an instance")
            instances.append((name, master, connections))
        tail = text[end:].split()
        if module is None or tail != ["endmodule"]:
            raise NetlistError(f"{path}: no module, or text after the last statement")
        late = whole & set(ranges)
        if late:
            raise NetlistError(f"{path}: vector used before its declaration: {sorted(late)[:3]}")
        self.build(ranges, directions, assigns, instances)

    def build(self, ranges, directions, assigns, instances):
        parent = {}

        def root(name):
            while parent.get(name, name) != name:
                parent[name] = parent.get(parent[name], parent[name])
                name = parent[name]
            return name

        for left, right in assigns:
            a, b = root(left), root(right)
            if a != b:
                # constants and ports keep their own name
                if b.startswith("1'b") or (b.split("[")[0] in directions and not a.startswith("1'b")):
                    a, b = b, a
                parent[b] = a

        port_bits = {}
        for name, direction in directions.items():
            if name in ranges:
                for i in bit_order(*ranges[name]):
                    port_bits[f"{name}[{i}]"] = direction
            else:
                port_bits[name] = direction

        net_index = {}

        def net_of(bit):
            bit = root(bit)
            index = net_index.get(bit)
            if index is None:
                index = len(self.net_name)
                net_index[bit] = index
                self.net_name.append(bit)
                self.net_pins.append([])
                self.net_port.append(None)
                self.net_constant.append(bit.startswith("1'b"))
            return index

        for bit in port_bits:
            net = net_of(bit)
            ports = self.net_port[net] or ()
            self.net_port[net] = tuple(sorted(ports + (bit,)))

        for name, master, connections in instances:
            pins = self.lef_pins.get(master)
            if pins is None:
                raise NetlistError(f"{self.path}: master {master} of {name} is in no LEF given")
            # taps, fillers and decaps have no connectivity to compare
            if all(direction == "SUPPLY" for direction in pins.values()):
                self.physical += 1
                continue
            cell = len(self.cell_name)
            self.cell_name.append(name)
            self.cell_master.append(master)
            cell_pins = []
            for pin, bit in connections:
                if pins.get(pin, "SUPPLY") == "SUPPLY":
                    raise NetlistError(f"{self.path}: {master} has no signal pin {pin} ({name})")
                if bit in ("1'bx", "1'bz"):
                    continue
                net = net_of(bit)
                cell_pins.append((pin, net))
                self.net_pins[net].append((cell, pin))
            self.cell_pins.append(tuple(cell_pins))

    def drivers(self):
        driver = [None] * len(self.net_name)
        for net, pins in enumerate(self.net_pins):
            for cell, pin in pins:
                if self.is_output(cell, pin):
                    driver[net] = (cell, pin)
                    break
        return driver

    def is_output(self, cell, pin):
        return self.lef_pins[self.cell_master[cell]][pin] == "OUTPUT"

    def is_sequential(self, cell):
        master = self.cell_master[cell]
        return master in self.blocks or bool(SEQUENTIAL.match(master))


class Matcher:
    def __init__(self, base, eco):
        self.a = base
        self.b = eco
        self.cell_a = [-1] * len(base.cell_name)
        self.cell_b = [-1] * len(eco.cell_name)
        self.net_a = [-1] * len(base.net_name)
        self.net_b = [-1] * len(eco.net_name)
        self.pending = []
        self.heap = []
        self.sequence = 0
        self.ambiguous = []
        self.pinset_a = [frozenset(p for p, _ in pins) for pins in base.cell_pins]
        self.pinset_b = [frozenset(p for p, _ in pins) for pins in eco.cell_pins]
        self.driver_a = base.drivers()
        self.driver_b = eco.drivers()

    def pair_nets(self, net_a, net_b):
        self.net_a[net_a] = net_b
        self.net_b[net_b] = net_a
        self.pending.append((net_a, net_b))

    # A net is known by its driver. Two nets met at a pair of loads are paired
    # only if their drivers could match, so that a gate inserted in front of
    # a load leaves the old net with its old driver.
    def same_driver(self, net_a, net_b):
        driver_a = self.driver_a[net_a]
        driver_b = self.driver_b[net_b]
        if driver_a is None or driver_b is None:
            return driver_a is None and driver_b is None
        if self.cell_a[driver_a[0]] != -1:
            return self.cell_a[driver_a[0]] == driver_b[0] and driver_a[1] == driver_b[1]
        return (self.cell_b[driver_b[0]] == -1 and driver_a[1] == driver_b[1]
                and self.a.cell_master[driver_a[0]] == self.b.cell_master[driver_b[0]])

    def pair_cells(self, cell_a, cell_b):
        self.cell_a[cell_a] = cell_b
        self.cell_b[cell_b] = cell_a
        pins_b = dict(self.b.cell_pins[cell_b])
        for pin, net_a in self.a.cell_pins[cell_a]:
            net_b = pins_b.get(pin)
            if net_b is None or self.net_a[net_a] != -1 or self.net_b[net_b] != -1:
                continue
            if self.a.is_output(cell_a, pin) or self.same_driver(net_a, net_b):
                self.pair_nets(net_a, net_b)

    def anchor(self):
        ports_b = {}
        constants_b = {}
        for net, ports in enumerate(self.b.net_port):
            if ports:
                ports_b[ports] = net
            if self.b.net_constant[net]:
                constants_b[self.b.net_name[net]] = net
        for net, ports in enumerate(self.a.net_port):
            other = ports_b.get(ports) if ports else None
            if other is None and self.a.net_constant[net]:
                other = constants_b.get(self.a.net_name[net])
            if other is not None:
                self.pair_nets(net, other)

        # macros and registers keep their names through resynthesis and ECOs,
        # so they anchor by name as well as by master
        names_b = {}
        for cell, name in enumerate(self.b.cell_name):
            if self.b.is_sequential(cell):
                names_b[name] = cell
        for cell, name in enumerate(self.a.cell_name):
            other = names_b.get(name)
            if other is not None and self.a.is_sequential(cell) and self.a.cell_master[cell] == self.b.cell_master[other]:
                self.pair_cells(cell, other)

    def score(self, cell_a, cell_b):
        pins_a = dict(self.a.cell_pins[cell_a])
        pins_b = dict(self.b.cell_pins[cell_b])
        agree = 0
        disagree = 0 if self.a.cell_master[cell_a] == self.b.cell_master[cell_b] else 1
        for pin in pins_a.keys() | pins_b.keys():
            net_a = pins_a.get(pin)
            net_b = pins_b.get(pin)
            if net_a is None or net_b is None:
                disagree += 1
                continue
            if self.net_a[net_a] == net_b:
                agree += 1
            elif self.net_a[net_a] != -1 or self.net_b[net_b] != -1:
                disagree += 1
        return agree, disagree

    def propose(self, cell_a, cell_b):
        agree, _ = self.score(cell_a, cell_b)
        self.sequence += 1
        heapq.heappush(self.heap, (-agree, self.sequence, cell_a, cell_b))

    # pins with their matched nets, in base numbering
    def signature_a(self, cell):
        return tuple(sorted((pin, net if self.net_a[net] != -1 else -1) for pin, net in self.a.cell_pins[cell]))

    def signature_b(self, cell):
        return tuple(sorted((pin, self.net_b[net]) for pin, net in self.b.cell_pins[cell]))

    def neighbours(self, net_a, net_b, tie_break=False):
        groups_a = defaultdict(list)
        groups_b = defaultdict(list)
        for cell, pin in self.a.net_pins[net_a]:
            if self.cell_a[cell] == -1:
                groups_a[(self.a.cell_master[cell], pin)].append(cell)
        for cell, pin in self.b.net_pins[net_b]:
            if self.cell_b[cell] == -1:
                groups_b[(self.b.cell_master[cell], pin)].append(cell)
        left_a = []
        left_b = []
        for key, cells_a in groups_a.items():
            cells_b = groups_b.pop(key, None)
            if cells_b is None:
                left_a.extend((cell, key[1]) for cell in cells_a)
                continue
            if len(cells_a) == 1 and len(cells_b) == 1:
                self.propose(cells_a[0], cells_b[0])
                continue
            if len(cells_a) > GROUP_LIMIT or len(cells_b) > GROUP_LIMIT:
                continue
            classes = defaultdict(lambda: ([], []))
            for cell in cells_a:
                classes[self.signature_a(cell)][0].append(cell)
            for cell in cells_b:
                classes[self.signature_b(cell)][1].append(cell)
            for members_a, members_b in classes.values():
                if len(members_a) == 1 and len(members_b) == 1:
                    self.propose(members_a[0], members_b[0])
                elif members_a and len(members_a) == len(members_b):
                    if tie_break:
                        self.propose(min(members_a), min(members_b))
                    else:
                        self.ambiguous.append((net_a, net_b))
        for key, cells_b in groups_b.items():
            left_b.extend((cell, key[1]) for cell in cells_b)

        # a cell whose master changed but whose pins did not
        if left_a and left_b and len(left_a) <= GROUP_LIMIT and len(left_b) <= GROUP_LIMIT:
            kinds_a = defaultdict(list)
            kinds_b = defaultdict(list)
            for cell, pin in left_a:
                kinds_a[(self.pinset_a[cell], pin)].append(cell)
            for cell, pin in left_b:
                kinds_b[(self.pinset_b[cell], pin)].append(cell)
            for key, cells_a in kinds_a.items():
                cells_b = kinds_b.get(key)
                if cells_b and len(cells_a) == 1 and len(cells_b) == 1:
                    self.propose(cells_a[0], cells_b[0])

    def propagate(self):
        while self.pending or self.heap:
            while self.pending:
                self.neighbours(*self.pending.pop())
            if not self.heap:
                break
            stored, _, cell_a, cell_b = heapq.heappop(self.heap)
            if self.cell_a[cell_a] != -1 or self.cell_b[cell_b] != -1:
                continue
            agree, disagree = self.score(cell_a, cell_b)
            if agree != -stored:
                self.sequence += 1
                heapq.heappush(self.heap, (-agree, self.sequence, cell_a, cell_b))
                continue
            if agree >= 1 and agree > disagree:
                self.pair_cells(cell_a, cell_b)

    def run(self):
        self.anchor()
        self.propagate()
        while self.break_ties() or self.pair_drivers() or self.seed_island():
            pass

    # the drivers of two paired nets, when no pin of theirs agrees enough
    # to pair them, such as a gate with its inputs swapped
    def pair_drivers(self):
        progress = False
        for net_a, net_b in enumerate(self.net_a):
            if net_b == -1:
                continue
            driver_a = self.driver_a[net_a]
            driver_b = self.driver_b[net_b]
            if (driver_a and driver_b and self.cell_a[driver_a[0]] == -1 and self.cell_b[driver_b[0]] == -1
                    and driver_a[1] == driver_b[1] and self.a.cell_master[driver_a[0]] == self.b.cell_master[driver_b[0]]):
                self.pair_cells(driver_a[0], driver_b[0])
                progress = True
        self.propagate()
        return progress

    # Symmetric logic leaves groups of equal cells that no neighbour tells
    # apart. One pair of each group is fixed and matching goes on from it.
    def break_ties(self):
        progress = False
        while self.ambiguous:
            ambiguous = list(dict.fromkeys(self.ambiguous))
            self.ambiguous = []
            before = self.cell_a.count(-1)
            for net_a, net_b in ambiguous:
                self.neighbours(net_a, net_b, tie_break=True)
            self.propagate()
            if self.cell_a.count(-1) == before:
                break
            progress = True
        return progress

    # What is left, such as a tie cell with the buffers of kept wires, is
    # matched a pair at a time by its matched pins, by name where the name is
    # shared.
    def seed_island(self):
        free_a = [cell for cell, other in enumerate(self.cell_a) if other == -1]
        free_b = [cell for cell, other in enumerate(self.cell_b) if other == -1]
        progress = False
        while free_a and free_b:
            free_a = [cell for cell in free_a if self.cell_a[cell] == -1]
            free_b = [cell for cell in free_b if self.cell_b[cell] == -1]
            classes_a = defaultdict(list)
            classes_b = defaultdict(list)
            for cell in free_a:
                classes_a[(self.a.cell_master[cell], self.signature_a(cell))].append(cell)
            for cell in free_b:
                classes_b[(self.b.cell_master[cell], self.signature_b(cell))].append(cell)
            shared = sorted(key for key in classes_a if key in classes_b)
            if not shared:
                break
            cells_a = classes_a[shared[0]]
            cells_b = classes_b[shared[0]]
            names_b = {self.b.cell_name[cell]: cell for cell in cells_b}
            pair = next(((cell, names_b[self.a.cell_name[cell]]) for cell in cells_a
                         if self.a.cell_name[cell] in names_b), (cells_a[0], cells_b[0]))
            self.pair_cells(*pair)
            self.propagate()
            progress = True
        return progress


class Comparison:
    def __init__(self, base, eco, matcher):
        self.a = base
        self.b = eco
        self.m = matcher
        self.added = [c for c, other in enumerate(matcher.cell_b) if other == -1]
        self.removed = [c for c, other in enumerate(matcher.cell_a) if other == -1]
        self.changed = {}
        self.renamed_cells = 0
        for cell_a, cell_b in enumerate(matcher.cell_a):
            if cell_b == -1:
                continue
            if base.cell_name[cell_a] != eco.cell_name[cell_b]:
                self.renamed_cells += 1
            moves = []
            if base.cell_master[cell_a] != eco.cell_master[cell_b]:
                moves.append(("master", base.cell_master[cell_a], eco.cell_master[cell_b]))
            pins_a = dict(base.cell_pins[cell_a])
            pins_b = dict(eco.cell_pins[cell_b])
            for pin in sorted(pins_a.keys() | pins_b.keys()):
                net_a = pins_a.get(pin)
                net_b = pins_b.get(pin)
                if net_a is None or net_b is None or matcher.net_a[net_a] != net_b:
                    moves.append((pin, net_a, net_b))
            if moves:
                self.changed[cell_a] = moves

        self.new_nets = [n for n, other in enumerate(matcher.net_b) if other == -1 and eco.net_pins[n]]
        self.deleted_nets = [n for n, other in enumerate(matcher.net_a) if other == -1 and base.net_pins[n]]
        self.changed_nets = {}
        self.renamed_nets = 0
        self.equal_nets = 0
        for net_a, net_b in enumerate(matcher.net_a):
            if net_b == -1 or not (base.net_pins[net_a] or eco.net_pins[net_b]):
                continue
            if base.net_name[net_a] != eco.net_name[net_b]:
                self.renamed_nets += 1
            image = {(matcher.cell_a[cell], pin) for cell, pin in base.net_pins[net_a]}
            pins_b = set(eco.net_pins[net_b])
            if image == pins_b:
                self.equal_nets += 1
                continue
            pins_a = set(base.net_pins[net_a])
            lost = [(cell, pin) for cell, pin in base.net_pins[net_a] if (matcher.cell_a[cell], pin) not in pins_b]
            gained = [(cell, pin) for cell, pin in eco.net_pins[net_b] if (matcher.cell_b[cell], pin) not in pins_a]
            self.changed_nets[net_a] = (net_b, gained, lost)

    def count(self):
        return (len(self.added) + len(self.removed) + len(self.changed)
                + len(self.new_nets) + len(self.deleted_nets) + len(self.changed_nets))


class Judge:
    def __init__(self, comparison):
        self.c = comparison
        a, b, m = comparison.a, comparison.b, comparison.m
        # A cell of both revisions belongs to the arbiters as it did in the
        # base, so that a gate rewired to feed only the arbiters does not join them.
        arbiter_a = arbiter_cells(a)
        arbiter_b = arbiter_cells(b)
        for cell_a, cell_b in enumerate(m.cell_a):
            if cell_b != -1:
                arbiter_b[cell_b] = arbiter_a[cell_a]
        self.arbiter = (arbiter_a, arbiter_b)
        # Scan and clock nets of the arbiters are those of the base, so that a
        # new flop does not make its own clock net a leaf of the arbiters.
        # A scan net that only the ECO has is judged in the ECO.
        scan_a = scan_nets(a, arbiter_a)
        scan_b = scan_nets(b, arbiter_b)
        clock_a = clock_leaves(a, arbiter_a)
        clock_b = [False] * len(b.net_name)
        for net_b, net_a in enumerate(m.net_b):
            if net_a != -1:
                scan_b[net_b] = scan_a[net_a]
                clock_b[net_b] = clock_a[net_a]
        self.scan = (scan_a, scan_b)
        self.clock = (clock_a, clock_b)

        # Each change starts allowed and is dropped once it touches logic
        # outside the arbiters. Changes that only feed one another stay.
        self.allowed_added = set(comparison.added)
        self.allowed_removed = set(comparison.removed)
        self.allowed_changed = set(comparison.changed)
        while True:
            before = (len(self.allowed_added), len(self.allowed_removed), len(self.allowed_changed))
            self.allowed_added = {c for c in self.allowed_added if self.cell_ok(1, c, b.cell_pins[c])}
            self.allowed_removed = {c for c in self.allowed_removed if self.cell_ok(0, c, a.cell_pins[c])}
            self.allowed_changed = {c for c in self.allowed_changed if self.changed_ok(c)}
            if before == (len(self.allowed_added), len(self.allowed_removed), len(self.allowed_changed)):
                break

    def inside(self, side, cell):
        if self.arbiter[side][cell]:
            return True
        if side == 1:
            return cell in self.allowed_added
        return cell in self.allowed_removed

    def net_context(self, side, net, pin):
        netlist = self.c.a if side == 0 else self.c.b
        if pin in SCAN_PINS and self.scan[side][net]:
            return "scan"
        if pin in CLOCK_PINS and self.clock[side][net]:
            return "clock"
        if netlist.net_port[net]:
            return None
        if ARBITER.match(netlist.net_name[net]):
            return "arbiter net"
        drivers = [c for c, p in netlist.net_pins[net] if netlist.is_output(c, p)]
        if any(self.arbiter[side][c] for c in drivers):
            return "arbiter net"
        sinks = [c for c, p in netlist.net_pins[net] if not netlist.is_output(c, p)]
        if sinks and all(self.inside(side, c) for c in sinks):
            return "arbiter net"
        return None

    def cell_ok(self, side, cell, pins):
        if self.arbiter[side][cell]:
            return True
        return all(self.net_context(side, net, pin) for pin, net in pins)

    def changed_ok(self, cell_a):
        if self.arbiter[0][cell_a]:
            return True
        # a register outside the arbiters may change only in its scan and clock pins
        for move in self.c.changed[cell_a]:
            pin, net_a, net_b = move
            if pin == "master" or pin not in SCAN_PINS | CLOCK_PINS:
                return False
            if net_a is not None and not self.net_context(0, net_a, pin):
                return False
            if net_b is not None and not self.net_context(1, net_b, pin):
                return False
        return True

    def pin_ok(self, side, cell, pin):
        if side == 0:
            other = self.c.m.cell_a[cell]
            if other == -1:
                return cell in self.allowed_removed or self.arbiter[0][cell]
            return self.arbiter[0][cell] or cell in self.allowed_changed
        other = self.c.m.cell_b[cell]
        if other == -1:
            return cell in self.allowed_added or self.arbiter[1][cell]
        return self.arbiter[1][cell] or other in self.allowed_changed

    def net_ok(self, side, net, touched):
        return all(self.pin_ok(side, cell, pin) and self.net_context(side, net, pin) for cell, pin in touched)

    def verdicts(self):
        c = self.c
        a, b = c.a, c.b
        result = {}
        for cell in c.added:
            result[("cell", "added", cell)] = cell in self.allowed_added
        for cell in c.removed:
            result[("cell", "removed", cell)] = cell in self.allowed_removed
        for cell in c.changed:
            result[("cell", "changed", cell)] = cell in self.allowed_changed
        for net in c.new_nets:
            result[("net", "new", net)] = not b.net_port[net] and self.net_ok(1, net, b.net_pins[net])
        for net in c.deleted_nets:
            result[("net", "deleted", net)] = not a.net_port[net] and self.net_ok(0, net, a.net_pins[net])
        for net_a, (net_b, gained, lost) in c.changed_nets.items():
            result[("net", "changed", net_a)] = self.net_ok(1, net_b, gained) and self.net_ok(0, net_a, lost)
        return result


def arbiter_cells(netlist):
    inside = [bool(ARBITER.match(name)) for name in netlist.cell_name]
    for net, name in enumerate(netlist.net_name):
        if ARBITER.match(name):
            for cell, pin in netlist.net_pins[net]:
                if netlist.is_output(cell, pin):
                    inside[cell] = True

    # logic that feeds only arbiter cells belongs to the arbiter
    def feeds_only_arbiter(cell):
        if netlist.is_sequential(cell):
            return False
        loads = 0
        for pin, net in netlist.cell_pins[cell]:
            if not netlist.is_output(cell, pin):
                continue
            if netlist.net_port[net]:
                return False
            for other, other_pin in netlist.net_pins[net]:
                if other == cell:
                    continue
                if not inside[other]:
                    return False
                loads += 1
        return loads > 0

    work = [cell for cell, flag in enumerate(inside) if flag]
    while work:
        cell = work.pop()
        for pin, net in netlist.cell_pins[cell]:
            if netlist.is_output(cell, pin) or len(netlist.net_pins[net]) > GROUP_LIMIT:
                continue
            for driver, driver_pin in netlist.net_pins[net]:
                if not inside[driver] and netlist.is_output(driver, driver_pin) and feeds_only_arbiter(driver):
                    inside[driver] = True
                    work.append(driver)
    return inside


def scan_nets(netlist, arbiter):
    marked = [False] * len(netlist.net_name)
    for net, pins in enumerate(netlist.net_pins):
        if any(pin in SCAN_PINS for _, pin in pins) and any(arbiter[c] and netlist.is_sequential(c) for c, _ in pins):
            marked[net] = True
    return marked


def clock_leaves(netlist, arbiter):
    marked = [False] * len(netlist.net_name)
    for net, pins in enumerate(netlist.net_pins):
        if any(pin in CLOCK_PINS and arbiter[c] and netlist.is_sequential(c) for c, pin in pins):
            marked[net] = True
    return marked


def pin_list(netlist, pins):
    return "[" + " ".join(f"{netlist.cell_name[cell]}.{pin}" for cell, pin in sorted(pins, key=lambda p: (netlist.cell_name[p[0]], p[1]))) + "]"


def net_label(netlist, net):
    return netlist.net_name[net] if net is not None else "unconnected"


def report_lines(comparison, verdicts, elapsed):
    c = comparison
    a, b, m = c.a, c.b, c.m
    mark = {True: "[inside] ", False: "[outside]"}
    lines = [f"compare {a.path} -> {b.path}", ""]
    lines.append(f"base: {len(a.cell_name)} cells, {sum(1 for p in a.net_pins if p)} nets, {a.physical} physical cells left out")
    lines.append(f"eco:  {len(b.cell_name)} cells, {sum(1 for p in b.net_pins if p)} nets, {b.physical} physical cells left out")
    matched_cells = len(m.cell_a) - m.cell_a.count(-1)
    matched_nets = sum(1 for net, other in enumerate(m.net_a) if other != -1 and a.net_pins[net])
    lines.append(f"matched by connectivity: {matched_cells} cells ({c.renamed_cells} under another name), "
                 f"{matched_nets} nets ({c.renamed_nets} under another name)")
    lines.append("")
    lines.append(f"Cells: +{len(c.added)}  -{len(c.removed)}  ~{len(c.changed)}")
    lines.append(f"Nets:  new {len(c.new_nets)}  deleted {len(c.deleted_nets)}  changed {len(c.changed_nets)}  "
                 f"unchanged {c.equal_nets}")

    lines += ["", f"Cells added ({len(c.added)}):"]
    for cell in sorted(c.added, key=lambda x: b.cell_name[x]):
        lines.append(f"  {mark[verdicts[('cell', 'added', cell)]]} {b.cell_name[cell]} {b.cell_master[cell]}")
    lines += ["", f"Cells removed ({len(c.removed)}):"]
    for cell in sorted(c.removed, key=lambda x: a.cell_name[x]):
        lines.append(f"  {mark[verdicts[('cell', 'removed', cell)]]} {a.cell_name[cell]} {a.cell_master[cell]}")
    lines += ["", f"Cells changed ({len(c.changed)}):"]
    for cell in sorted(c.changed, key=lambda x: a.cell_name[x]):
        other = m.cell_a[cell]
        name = a.cell_name[cell] if a.cell_name[cell] == b.cell_name[other] else f"{a.cell_name[cell]} -> {b.cell_name[other]}"
        moves = []
        for pin, old, new in c.changed[cell]:
            if pin == "master":
                moves.append(f"master {old} -> {new}")
            else:
                moves.append(f"{pin}: {net_label(a, old)} -> {net_label(b, new)}")
        lines.append(f"  {mark[verdicts[('cell', 'changed', cell)]]} {name}: " + ", ".join(moves))

    lines += ["", f"Nets new ({len(c.new_nets)}):"]
    for net in sorted(c.new_nets, key=lambda x: b.net_name[x]):
        lines.append(f"  {mark[verdicts[('net', 'new', net)]]} {b.net_name[net]}: {pin_list(b, b.net_pins[net])}")
    lines += ["", f"Nets deleted ({len(c.deleted_nets)}):"]
    for net in sorted(c.deleted_nets, key=lambda x: a.net_name[x]):
        lines.append(f"  {mark[verdicts[('net', 'deleted', net)]]} {a.net_name[net]}: {pin_list(a, a.net_pins[net])}")
    lines += ["", f"Nets changed ({len(c.changed_nets)}):"]
    for net in sorted(c.changed_nets, key=lambda x: a.net_name[x]):
        other, gained, lost = c.changed_nets[net]
        name = a.net_name[net] if a.net_name[net] == b.net_name[other] else f"{a.net_name[net]} -> {b.net_name[other]}"
        lines.append(f"  {mark[verdicts[('net', 'changed', net)]]} {name}: +{pin_list(b, gained)} -{pin_list(a, lost)}")

    outside = sum(1 for ok in verdicts.values() if not ok)
    lines += ["", f"changes: {len(verdicts)}, inside the bank arbiters: {len(verdicts) - outside}, outside: {outside}",
              f"run time: {elapsed:.1f} s"]
    if not verdicts:
        lines.append("verdict: PASS, the netlists have the same connectivity")
    elif outside == 0:
        lines.append("verdict: PASS, every change lies inside the bank arbiters, their scan stitching and clock leaves")
    else:
        lines.append(f"verdict: FAIL, {outside} of {len(verdicts)} changes lie outside the bank arbiters")
    return lines, outside == 0


def write_list(comparison, path):
    c = comparison
    a, b, m = c.a, c.b, c.m
    rows = [f"cell added {b.cell_name[x]}" for x in c.added]
    rows += [f"cell removed {a.cell_name[x]}" for x in c.removed]
    rows += [f"cell changed {b.cell_name[m.cell_a[x]]}" for x in c.changed]
    rows += [f"net new {b.net_name[x]}" for x in c.new_nets]
    rows += [f"net deleted {a.net_name[x]}" for x in c.deleted_nets]
    rows += [f"net changed {b.net_name[other]}" for other, _, _ in c.changed_nets.values()]
    with open(path, "w") as out:
        out.write("".join(row + "\n" for row in sorted(rows)))


def main():
    parser = argparse.ArgumentParser(description="Compare two flat netlists by connectivity.")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
    parser.add_argument("--report", help="full report, the summary goes to stdout")
    parser.add_argument("--list", help="one line for each change, sorted, for tests")
    args = parser.parse_args()

    start = time.time()
    try:
        pins, blocks = read_lef(args.lef)
        base = Netlist(args.base, pins, blocks)
        eco = Netlist(args.eco, pins, blocks)
    except (NetlistError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        print("verdict: FAIL, the comparison could not run")
        return 2
    matcher = Matcher(base, eco)
    matcher.run()
    comparison = Comparison(base, eco, matcher)
    verdicts = Judge(comparison).verdicts()
    elapsed = time.time() - start

    lines, passed = report_lines(comparison, verdicts, elapsed)
    if args.list:
        write_list(comparison, args.list)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
        lines = lines[:9] + [f"full report in {args.report}"] + lines[-3:]
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# usage: netlist_blif.py [--copies LIST] NETLIST.v OUT.blif LIBERTY...

import gzip
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|fake)")


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def cubes(function, inputs):
    """Sum-of-products rows for a Liberty function over the given inputs."""
    text = function.replace(" ", "")
    terms = text.split("+") if "+" in text else [text]
    rows = []
    for term in terms:
        term = term.strip("()")
        if not re.fullmatch(r"!?\w+(\*!?\w+)*", term):
            return None
        row = ["-"] * len(inputs)
        for literal in term.split("*"):
            name = literal.lstrip("!")
            value = "0" if literal.startswith("!") else "1"
            index = inputs.index(name)
            if row[index] not in ("-", value):
                row = None
                break
            row[index] = value
        if row is not None:
            rows.append("".join(row) + " 1")
    return rows


def truth_table(function, inputs):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    rows = []
    for value in range(1 << len(inputs)):
        env = {name: bool((value >> i) & 1) for i, name in enumerate(inputs)}
        if eval(expression, {}, env):
            rows.append("".join("1" if env[name] else "0" for name in inputs) + " 1")
    return rows


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def label(name):
    return re.sub(r"[^\w.\[\]$:/]", "_", name)


def parse(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"{path}: no module")
    body = module.group(1)
    ports = {"input": [], "output": []}
    widths = {}
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if match:
            kind = match.group(1)
            names = [clean(n) for n in match.group(5).split(",") if n.strip()]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    widths[name] = (high, low)
                else:
                    bits = [name]
                if kind in ports:
                    ports[kind].extend(bits)
                elif kind == "inout":
                    sys.exit(f"{path}: inout port {name}")
            continue
        if statement.startswith("assign"):
            sys.exit(f"{path}: assign statements are not handled: {statement[:80]}")
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections, re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                items = [clean(item) for item in value.strip("{}").split(",")]
                pins[pin] = list(reversed(items))
            elif clean(value) in widths:
                high, low = widths[clean(value)]
                pins[pin] = [f"{clean(value)}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                pins[pin] = [clean(value)]
        instances.append((cell, name, pins))
    return ports, instances


def main():
    arguments = sys.argv[1:]
    listed_copies = {}
    if arguments[0] == "--copies":
        with open(arguments[1]) as listing:
            for line in listing:
                copy, original = line.split()
                listed_copies[copy] = original
        arguments = arguments[2:]
    netlist, out, libraries = arguments[0], arguments[1], arguments[2:]
    functions = read_functions(libraries)
    ports, instances = parse(netlist)
    inputs = set(ports["input"])

    # clock gate copies
    # The tree stage clones a clock gate as NAME_leafN for each group of its
    # loads. A copy's gated clock is read as the original's, and its enable
    # becomes an output of its own. The copies are written to OUT.copies, and
    # the other netlist, given them with --copies, drives those outputs from
    # the original's enable, so that every copy is proved against the RTL.
    clock_gates = {name: pins for cell, name, pins in instances if cell.startswith("ICG")}
    copies = {}
    for name in clock_gates:
        match = re.fullmatch(r"(.*)_leaf\d+", name)
        if match and match.group(1) in clock_gates:
            copies[name] = match.group(1)
    with open(out + ".copies", "w") as listing:
        for copy in sorted(copies):
            listing.write(f"{copy} {copies[copy]}\n")

    # cut points
    # A register's QN becomes an input and its D pin an output, both named after
    # the register's RTL name (the instance name without the synthesis suffix),
    # so that two netlists pair up register by register. Clock gates and macros
    # are cut at their pins alike. Scan inputs and enables are left out, since
    # the comparison is in functional mode, and clock pins are not compared.
    register_names = {}
    for cell, name, pins in instances:
        if SEQUENTIAL.match(cell):
            key = re.sub(r"\$.*$", "", name)
            if key in register_names.values():
                key = name
            register_names[name] = key
    driven = {}
    cut_inputs = []
    cut_outputs = []
    for copy, original in sorted(listed_copies.items()):
        if copy in clock_gates or original not in clock_gates:
            sys.exit(f"{netlist}: the clock gate copy {copy} of {original} does not fit this netlist")
        for pin, nets in clock_gates[original].items():
            if pin not in CLOCK_PINS and pin not in OUTPUT_PINS and pin != "SE":
                cut_outputs.append((label(f"{copy}/{pin}"), nets[0]))
    gates = []
    for cell, name, pins in instances:
        if not pins:
            continue
        if SEQUENTIAL.match(cell):
            key = register_names[name]
            for pin, nets in pins.items():
                if pin in CLOCK_PINS or pin in ("SI", "SE"):
                    continue
                for index, net in enumerate(nets):
                    point = label(f"{key}/{pin}" + (f"[{index}]" if len(nets) > 1 else ""))
                    if pin in OUTPUT_PINS and name in copies:
                        driven[net] = label(f"{copies[name]}/{pin}")
                    elif pin in OUTPUT_PINS:
                        driven[net] = point
                        cut_inputs.append(point)
                    else:
                        cut_outputs.append((point, net))
            continue
        cell_functions = functions.get(cell)
        if cell_functions is None:
            sys.exit(f"{netlist}: no Liberty function for {cell} ({name})")
        outputs = [pin for pin in pins if pin in OUTPUT_PINS]
        for pin in outputs:
            if pin not in cell_functions:
                sys.exit(f"{netlist}: {cell} has no function for {pin}")
            net = pins[pin][0]
            if net in driven:
                sys.exit(f"{netlist}: {net} has several drivers")
            driven[net] = None
            gates.append((cell, name, pins, pin, cell_functions[pin], net))

    ids = {}

    def node(net):
        if net in driven and driven[net] is not None:
            return driven[net]
        if net in inputs:
            return label(net)
        if net not in ids:
            ids[net] = f"n{len(ids)}"
        return ids[net]

    undriven = set()
    lines = []
    for cell, name, pins, pin, function, net in gates:
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
        for item in names:
            if item not in pins:
                sys.exit(f"{netlist}: {name} ({cell}) has {item} open")
            if pins[item][0] not in driven and pins[item][0] not in inputs:
                undriven.add(pins[item][0])
        if names:
            rows = cubes(function, names)
            if rows is None:
                rows = truth_table(function, names)
        elif function.strip() in ("0", "1"):
            rows = ["1"] if function.strip() == "1" else []
        else:
            sys.exit(f"{netlist}: {cell} has the function {function}")
        lines.append(".names " + " ".join([node(pins[item][0]) for item in names] + [node(net)]))
        lines.extend(rows)
    for net in sorted(undriven):
        lines.append(f".names {node(net)}")
    outputs = []
    for point, net in cut_outputs:
        lines.append(f".names {node(net)} {point}")
        lines.append("1 1")
        outputs.append(point)
    for port in ports["output"]:
        if port.startswith("scan_out"):
            continue
        point = label(f"port:{port}")
        lines.append(f".names {node(port)} {point}")
        lines.append("1 1")
        outputs.append(point)

    with open(out, "w") as blif:
        blif.write(".model netlist\n")
        blif.write(".inputs " + " ".join(sorted([label(p) for p in inputs] + cut_inputs)) + "\n")
        blif.write(".outputs " + " ".join(sorted(outputs)) + "\n")
        blif.write("\n".join(lines) + "\n.end\n")
    print(f"{netlist}: {len(gates)} gates, {len(register_names)} cut cells, "
          f"{len(cut_inputs) + len(inputs)} inputs, {len(outputs)} outputs, {len(undriven)} undriven nets read as 0")


if __name__ == "__main__":
    main()

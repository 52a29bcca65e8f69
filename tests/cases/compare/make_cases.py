#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])*;")
TOKEN = re.compile(r"\\\S+\s|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[A-Za-z_][A-Za-z0-9_$]*|\S")
NOISE = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.S)
CONNECTION = re.compile(r"\.\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")

SWAPS = {"AND2x2": "OR2x2", "OR2x2": "AND2x2", "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1"}


class Netlist:
    def __init__(self, path):
        text = NOISE.sub(" ", Path(path).read_text())
        self.header = None
        self.ports = []
        self.wires = []
        self.assigns = []
        self.instances = []
        for found in STATEMENT.finditer(text):
            statement = " ".join(found.group(0).split())
            keyword = statement.split()[0]
            if keyword == "module":
                self.header = statement
            elif keyword in ("input", "output", "inout"):
                self.ports.append(statement)
            elif keyword == "wire":
                self.wires.append(statement)
            elif keyword == "assign":
                self.assigns.append(statement)
            else:
                self.instances.append(self.instance(statement))
        if self.header is None or not self.instances:
            sys.exit(f"{path}: no module or no instance found")

    @staticmethod
    def instance(statement):
        master, rest = statement.split(None, 1)
        if rest.startswith("\\"):
            name, rest = rest[1:].split(None, 1)
        else:
            name, rest = rest.split("(", 1)
            rest = "(" + rest
        pins = {pin: net for pin, net in CONNECTION.findall(rest)}
        return {"master": master, "name": name.strip(), "pins": pins}

    def port_names(self):
        names = set()
        for statement in self.ports:
            for token in TOKEN.findall(statement)[1:]:
                if token[0] == "\\":
                    names.add(token[1:].strip())
                elif token[0].isalpha() or token[0] == "_":
                    names.add(token)
        return names

    def write(self, path, instances=None, wires=None):
        with open(path, "w") as out:
            out.write(self.header + "\n")
            for statement in self.ports + (wires if wires is not None else self.wires):
                out.write(" " + statement + "\n")
            for cell in instances if instances is not None else self.instances:
                pins = ",\n    ".join(f".{pin}({net})" for pin, net in cell["pins"].items())
                out.write(f" {cell['master']} {escape(cell['name'])} ({pins});\n")
            for statement in self.assigns:
                out.write(" " + statement + "\n")
            out.write("endmodule\n")


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def bare(net):
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


def rename(netlist, seed):
    generator = random.Random(seed)
    ports = netlist.port_names()
    taken = set()

    def fresh(prefix):
        while True:
            name = f"{prefix}{generator.getrandbits(40):010x}"
            if name not in taken:
                taken.add(name)
                return name

    names = {}

    def substitute(text):
        out = []
        for token in TOKEN.findall(text):
            if token[0] == "\\":
                key = token[1:].strip()
            elif token[0].isalpha() or token[0] == "_":
                key = token
            else:
                out.append(token)
                continue
            if key in ports or key in ("wire", "assign", "input", "output", "inout"):
                out.append(escape(key))
                continue
            if key not in names:
                names[key] = fresh("n")
            out.append(names[key])
        return re.sub(r"\s*([\[\]:])\s*", r"\1", " ".join(out))

    wires = [substitute(statement) for statement in netlist.wires]
    instances = []
    for cell in netlist.instances:
        pins = {pin: substitute(net) for pin, net in cell["pins"].items()}
        instances.append({"master": cell["master"], "name": fresh("c"), "pins": pins})
    netlist.assigns = [substitute(statement) for statement in netlist.assigns]
    generator.shuffle(wires)
    generator.shuffle(instances)
    return instances, wires


def by_name(netlist):
    return {cell["name"]: cell for cell in netlist.instances}


def flops(netlist, prefix):
    return sorted((cell for cell in netlist.instances
                   if cell["name"].startswith(prefix) and "QN" in cell["pins"] and "D" in cell["pins"]),
                  key=lambda cell: cell["name"])


def drivers(netlist):
    table = {}
    for cell in netlist.instances:
        for pin in ("Y", "QN", "Q"):
            if pin in cell["pins"]:
                table[bare(cell["pins"][pin])] = cell
    return table


def foreign_clock(netlist):
    arbiter_clocks = {bare(cell["pins"]["CLK"]) for cell in flops(netlist, "u_bufmgr.u_arb")}
    candidates = flops(netlist, "u_qmgr.") + flops(netlist, "")
    return next(cell["pins"]["CLK"] for cell in candidates if bare(cell["pins"]["CLK"]) not in arbiter_clocks)


def inside(netlist, clock=None):
    arbiter = flops(netlist, "u_bufmgr.u_arb3.")
    scanned = {bare(cell["pins"]["SI"]): cell for cell in netlist.instances if "SI" in cell["pins"]}
    stitched = [cell for cell in arbiter if bare(cell["pins"]["QN"]) in scanned and "write_cycle" not in cell["name"]]
    if not stitched:
        sys.exit("no scan chain runs through the arbiter of bank 3; the case needs a netlist with scan")
    # a successor outside the arbiters puts another unit's register into the change
    foreign = [cell for cell in stitched if not scanned[bare(cell["pins"]["QN"])]["name"].startswith("u_bufmgr.u_arb")]
    previous = (foreign or stitched)[0]
    successor = scanned[bare(previous["pins"]["QN"])]
    turn = next(cell for cell in arbiter if "write_cycle" in cell["name"])
    held = next(cell for cell in arbiter if cell is not previous and cell is not successor and cell is not turn)
    gate_vt = "R"

    clock = clock or previous["pins"]["CLK"]
    flop = {"master": previous["master"], "name": "u_bufmgr.u_arb3.drain_turn",
            "pins": {"CLK": clock, "D": "eco_drain_next", "QN": "eco_drain_turn_n",
                     "SE": previous["pins"]["SE"], "SI": previous["pins"]["QN"]}}
    nor = {"master": f"NOR2x1_ASAP7_75t_{gate_vt}", "name": "eco_drain_nor",
           "pins": {"A": turn["pins"]["QN"], "B": "eco_drain_turn_n", "Y": "eco_drain_next"}}
    inverter = {"master": f"INVx1_ASAP7_75t_{gate_vt}", "name": "eco_drain_inv",
                "pins": {"A": "eco_drain_turn_n", "Y": "eco_drain_turn"}}
    gate = {"master": f"AND2x2_ASAP7_75t_{gate_vt}", "name": "eco_drain_and",
            "pins": {"A": held["pins"]["D"], "B": "eco_drain_turn", "Y": "eco_held_next"}}
    changed_nets = [bare(previous["pins"]["QN"]), bare(turn["pins"]["QN"]), bare(clock),
                    bare(previous["pins"]["SE"]), bare(held["pins"]["D"])]
    successor["pins"]["SI"] = "eco_drain_turn_n"
    held["pins"]["D"] = "eco_held_next"
    netlist.instances += [flop, nor, inverter, gate]
    new_nets = ["eco_drain_next", "eco_drain_turn_n", "eco_drain_turn", "eco_held_next"]
    netlist.wires += [f"wire {net};" for net in new_nets]

    expected = [f"cell added {cell['name']}" for cell in (flop, nor, inverter, gate)]
    expected += [f"cell changed {successor['name']}", f"cell changed {held['name']}"]
    expected += [f"net new {net}" for net in new_nets]
    expected += [f"net changed {net}" for net in changed_nets]
    return expected


def outside(netlist):
    queue = flops(netlist, "u_qmgr.")
    driver = drivers(netlist)
    gates = []
    for cell in queue:
        source = driver.get(bare(cell["pins"]["D"]))
        if source and source["master"].rsplit("_ASAP7", 1)[0] in SWAPS and source not in gates:
            gates.append(source)
        if len(gates) == 2:
            break
    if len(gates) < 2:
        sys.exit("no two-input gate found in front of the queue manager's registers")
    swapped, moved = gates
    kind, suffix = swapped["master"].split("_ASAP7", 1)
    swapped["master"] = SWAPS[kind] + "_ASAP7" + suffix

    used = {bare(net) for net in moved["pins"].values()}
    target = next(bare(cell["pins"]["QN"]) for cell in reversed(queue) if bare(cell["pins"]["QN"]) not in used)
    old = bare(moved["pins"]["A"])
    moved["pins"]["A"] = escape(target)
    return [f"cell changed {swapped['name']}", f"cell changed {moved['name']}",
            f"net changed {old}", f"net changed {target}"]


def leak(netlist):
    arbiter = flops(netlist, "u_bufmgr.u_arb3.")
    queue = flops(netlist, "u_qmgr.")
    driver = drivers(netlist)
    victim = next(driver[bare(cell["pins"]["D"])] for cell in queue
                  if bare(cell["pins"]["D"]) in driver and "A" in driver[bare(cell["pins"]["D"])]["pins"])
    first, second = arbiter[0], arbiter[1]
    gate = {"master": "OR2x2_ASAP7_75t_R", "name": "u_bufmgr.u_arb3.drain_or",
            "pins": {"A": first["pins"]["QN"], "B": second["pins"]["QN"], "Y": "eco_drain_any"}}
    old = bare(victim["pins"]["A"])
    victim["pins"]["A"] = "eco_drain_any"
    netlist.instances.append(gate)
    netlist.wires.append("wire eco_drain_any;")
    return [f"cell added {gate['name']}", f"cell changed {victim['name']}", "net new eco_drain_any",
            f"net changed {old}", f"net changed {bare(first['pins']['QN'])}", f"net changed {bare(second['pins']['QN'])}"]


def swapped(netlist):
    queue = flops(netlist, "u_qmgr.")
    driver = drivers(netlist)
    gate = next(driver[bare(cell["pins"]["D"])] for cell in queue
                if bare(cell["pins"]["D"]) in driver and driver[bare(cell["pins"]["D"])]["master"].startswith("NAND2x1")
                and bare(driver[bare(cell["pins"]["D"])]["pins"]["A"]) != bare(driver[bare(cell["pins"]["D"])]["pins"]["B"]))
    gate["pins"]["A"], gate["pins"]["B"] = gate["pins"]["B"], gate["pins"]["A"]
    return [f"cell changed {gate['name']}", f"net changed {bare(gate['pins']['A'])}", f"net changed {bare(gate['pins']['B'])}"]


def main():
    parser = argparse.ArgumentParser(description="Write a changed copy of a flat netlist and the changes expected.")
    parser.add_argument("case", choices=["renamed", "inside", "outside", "leak", "swapped", "clock"])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("expected")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    if args.case == "renamed":
        instances, wires = rename(netlist, args.seed)
        netlist.write(args.out, instances, wires)
        expected = []
    elif args.case == "inside":
        expected = inside(netlist)
        netlist.write(args.out)
    elif args.case == "clock":
        expected = inside(netlist, foreign_clock(netlist))
        netlist.write(args.out)
    elif args.case == "outside":
        expected = outside(netlist)
        netlist.write(args.out)
    elif args.case == "leak":
        expected = leak(netlist)
        netlist.write(args.out)
    else:
        expected = swapped(netlist)
        netlist.write(args.out)
    Path(args.expected).write_text("".join(line + "\n" for line in sorted(expected)))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Plan a functional ECO from two flat gate-level netlists.

The fan-in cone of each changed register is taken from the synthesized
netlist of the patched RTL. Every net of that cone whose structure already
stands in the base layout's netlist is reused from there, and the rest of
the cone becomes new cells. Structure is compared from registers, macros,
ports and constants forward, through buffers, with the inputs of
commutative cells in a fixed order. Gates of the base netlist that no
longer drive anything once the registers are reconnected are swept.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(1000000)


def read_lef_pins(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path, directions):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");") + 2:]
    cells = {}
    aliases = []
    ports = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            for name in re.split(r"[,\s]+", re.sub(r"\[\d+:\d+\]", "", words[1])):
                if name:
                    ports.add(unescape(name))
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            left, right = words[1].split("=", 1)
            aliases.append((unescape(left), unescape(right)))
            continue
        master = words[0]
        if master not in directions:
            raise SystemExit(f"eco_cones: no LEF view of {master} in {path}")
        match = re.match(r"(\\\S+|\S+)\s*\((.*)\)\s*$", words[1], re.S)
        if not match:
            raise SystemExit(f"eco_cones: unparsed statement in {path}: {statement[:120]}")
        name = unescape(match.group(1))
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", match.group(2)):
            net = unescape(net)
            if net:
                pins[pin] = net
        cells[name] = (master, pins)
    return cells, aliases, ports


def family(master):
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    return re.sub(r"x(\d+(p\d+)?|p\d+)(f|DC|b)?$", "", base)


BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
SYMMETRIC = {"AND2", "AND3", "AND4", "AND5", "OR2", "OR3", "OR4", "OR5", "NAND2", "NAND3", "NAND4", "NAND5",
             "NOR2", "NOR3", "NOR4", "NOR5", "XOR2", "XNOR2", "MAJ", "MAJI"}


def is_leaf(master, pins, directions):
    # registers, latches, clock gates and macros end a cone
    return "CLK" in directions[master] or master.startswith("fake")


class Graph:
    """Driver and structural key of every net of one netlist."""

    def __init__(self, cells, aliases, ports, directions, keys, named_leaves):
        self.cells = cells
        self.directions = directions
        self.keys = keys
        self.named_leaves = named_leaves
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = right
        self.ports = ports
        self.memo = {}

    def key(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'b1"):
            result = self.keys.setdefault(("constant", net[-1]), len(self.keys))
        elif net not in self.driver:
            if net in self.alias:
                result = self.key(self.alias[net])
            else:
                result = self.keys.setdefault(("port", net), len(self.keys))
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            kind = family(master)
            inputs = {p: n for p, n in pins.items() if self.directions[master].get(p) == "INPUT"}
            if is_leaf(master, pins, self.directions) or any(fnmatch.fnmatchcase(name, p) for p in self.named_leaves):
                result = self.keys.setdefault(("leaf", name, pin), len(self.keys))
            elif kind in ("TIEHI", "TIELO"):
                result = self.keys.setdefault(("constant", "1" if kind == "TIEHI" else "0"), len(self.keys))
            elif kind in BUFFERS:
                result = self.key(next(iter(inputs.values())))
            elif kind in ("INV", "CKINVDC"):
                # an inverter pair is taken as a buffer
                inner = self.key(next(iter(inputs.values())))
                if inner in self.keys["inverse"]:
                    result = self.keys["inverse"][inner]
                else:
                    result = self.keys.setdefault(("INV", inner), len(self.keys))
                    self.keys["inverse"][result] = inner
            else:
                result = self.keys.setdefault((kind, pin, self.canonical(kind, inputs)), len(self.keys))
        self.memo[net] = result
        return result

    def canonical(self, kind, inputs):
        keyed = {pin: self.key(net) for pin, net in inputs.items()}
        if kind in SYMMETRIC:
            return tuple(sorted(keyed.values()))
        groups = defaultdict(list)
        for pin, value in keyed.items():
            groups[re.sub(r"\d+$", "", pin)].append(value)
        terms = [tuple(sorted(values)) for letter, values in sorted(groups.items())]
        if re.fullmatch(r"(AO|OA|AOI|OAI)\d+", kind):
            terms.sort(key=lambda term: (len(term), term))
        return tuple(terms)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--synthesized", help="synthesized netlist that the base layout was built from")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="patterns of the changed registers")
    parser.add_argument("--named-leaf", nargs="*", default=[], help="cells that are never shared by structure")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--plan", required=True, help="plan for the layout script, one change a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    keys = {"inverse": {}}
    base = Graph(*read_netlist(args.base, directions), directions, keys, args.named_leaf)
    patched = Graph(*read_netlist(args.patched, directions), directions, keys, args.named_leaf)

    # structure of the base
    base_net = {}
    for net in list(base.driver) + list(base.loads):
        value = base.key(net)
        driver = base.driver.get(net)
        direct = driver is not None and family(base.cells[driver[0]][0]) not in BUFFERS
        if value not in base_net or (direct and not base_net[value][1]):
            base_net[value] = (net, direct)

    # nets of the base's own synthesis that stand in the base layout under the same name, which the layout's
    # repair keeps in function as it resizes, buffers and restructures around them
    if args.synthesized:
        synthesized = Graph(*read_netlist(args.synthesized, directions), directions, keys, args.named_leaf)
        present = set(base.driver) | set(base.loads)
        for net in synthesized.driver:
            value = synthesized.key(net)
            if value not in base_net and net in present:
                base_net[value] = (net, True)

    # changed registers, by name in both netlists
    registers = sorted(name for name in patched.cells
                       if any(fnmatch.fnmatchcase(name, p) for p in args.registers))
    missing = [name for name in registers if name not in base.cells]
    if not registers or missing:
        raise SystemExit(f"eco_cones: registers not found in both netlists: {missing or args.registers}")

    new_cells = {}
    new_nets = {}
    reused = set()

    def build(net):
        value = patched.key(net)
        if value in base_net:
            reused.add(base_net[value][0])
            return base_net[value][0]
        if net in new_nets:
            return new_nets[net]
        name, out_pin = patched.driver[net]
        master, pins = patched.cells[name]
        if family(master) in BUFFERS:
            source = next(p for p in pins if directions[master].get(p) == "INPUT")
            result = build(pins[source])
            new_nets[net] = result
            return result
        if is_leaf(master, pins, directions) and not any(fnmatch.fnmatchcase(name, p) for p in args.named_leaf):
            raise SystemExit(f"eco_cones: cone of the patched netlist reaches {name}, which the base lacks")
        named = any(fnmatch.fnmatchcase(name, p) for p in args.named_leaf)
        cell_name = name if named else args.prefix + re.sub(r"\W", "", name)
        net_name = args.prefix + re.sub(r"\W", "_", net).strip("_")
        new_nets[net] = net_name
        # a second output of a cell already planned, such as the sum beside a full adder's carry
        if cell_name in new_cells:
            new_cells[cell_name]["pins"][out_pin] = net_name
            return net_name
        connections = {out_pin: net_name}
        for pin, source in pins.items():
            if directions[master].get(pin) == "INPUT":
                connections[pin] = build(source)
        new_cells[cell_name] = {"master": master, "pins": connections}
        return net_name

    changes = []
    unchanged = []
    for name in registers:
        master, pins = patched.cells[name]
        base_master, base_pins = base.cells[name]
        if base.key(base_pins["D"]) == patched.key(pins["D"]):
            unchanged.append(name)
            continue
        changes.append({"instance": name, "pin": "D", "old": base_pins["D"], "new": build(pins["D"])})

    # named cells of the patch that nothing reads yet, such as the unused tie cell of each revision bit
    for name, (master, pins) in patched.cells.items():
        if name not in base.cells and name not in new_cells and any(fnmatch.fnmatchcase(name, p) for p in args.named_leaf):
            new_cells[name] = {"master": master, "pins": {}}

    # gates of the base that drive nothing once the registers take their new inputs
    taken = defaultdict(int)
    for change in changes:
        taken[change["old"]] += 1
    load_count = {net: len(loads) for net, loads in base.loads.items()}
    for net, count in taken.items():
        load_count[net] -= count
    swept = []
    queue = [net for net, count in taken.items() if load_count[net] == 0 and net not in reused]
    while queue:
        net = queue.pop()
        if net not in base.driver or net in base.ports:
            continue
        name, pin = base.driver[net]
        master, pins = base.cells[name]
        if is_leaf(master, pins, directions) or name in swept:
            continue
        outputs = [n for p, n in pins.items() if directions[master].get(p) == "OUTPUT"]
        if any(load_count.get(n, 0) > 0 or n in reused or n in base.ports for n in outputs):
            continue
        swept.append(name)
        for p, source in pins.items():
            if directions[master].get(p) == "INPUT":
                load_count[source] -= 1
                if load_count[source] == 0 and source not in reused:
                    queue.append(source)

    # registers whose structure differs outside the change, which the equivalence check must prove
    differ = []
    for name, (master, pins) in patched.cells.items():
        if "D" in pins and name in base.cells and "D" in base.cells[name][1] and name not in registers:
            if patched.key(pins["D"]) != base.key(base.cells[name][1]["D"]):
                differ.append(name)

    # one change a line, in the order the layout script applies them
    with open(args.plan, "w") as stream:
        for name in sorted(swept):
            stream.write(f"remove {name}\n")
        for name in sorted(new_cells):
            stream.write(f"cell {name} {new_cells[name]['master']}\n")
        for name in sorted(new_cells):
            for pin, net in sorted(new_cells[name]["pins"].items()):
                stream.write(f"connect {name} {pin} {net}\n")
        for change in changes:
            stream.write(f"register {change['instance']} {change['pin']} {change['new']}\n")

    by_master = defaultdict(int)
    for cell in new_cells.values():
        by_master[family(cell["master"])] += 1
    with open(args.report, "w") as stream:
        stream.write(f"changed registers    {len(changes)} of {len(registers)} named\n")
        stream.write(f"unchanged registers  {len(unchanged)}\n")
        stream.write(f"new cells            {len(new_cells)}\n")
        stream.write(f"base nets reused     {len(reused)}\n")
        stream.write(f"swept cells          {len(swept)}\n")
        stream.write(f"other registers whose next state differs in structure  {len(differ)}\n")
        for kind in sorted(by_master):
            stream.write(f"  new {kind:10s} {by_master[kind]}\n")
        for name in differ[:40]:
            stream.write(f"  differs {name}\n")
    sys.stdout.write(open(args.report).read())


if __name__ == "__main__":
    main()

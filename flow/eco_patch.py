#!/usr/bin/env python3
"""Write the netlist edits of a functional ECO as a script for the eco_change stage.

Registers, macros and ports keep their names through synthesis and layout,
while gates and nets do not. Every net of both synthesized netlists is
therefore named by the structure of its cone, down to register outputs,
macro outputs, ports and tie cells. An endpoint whose cone differs between
the old and the new synthesis is changed. Its new cone is copied from the new
netlist, down to the first nets whose cone also exists in the old netlist and
whose net is still in the layout. Those nets are used as they are.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")


# library

def read_lefs(paths):
    """Pin directions of every master, and the masters that are blocks."""
    directions = {}
    blocks = set()
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                blocks.add(master)
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return directions, blocks


def function_name(master):
    # drive strength and threshold voltage start at the first lower-case x
    return master.split("x", 1)[0] if "_ASAP7_" in master else master


# netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\[\d+:\d+\]|[(){},.;\[\]:]")


class Netlist:
    def __init__(self, path, directions, blocks):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.directions = directions
        self.blocks = blocks
        self.read(Path(path).read_text())
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def direction(self, master, pin):
        base = pin.split("[", 1)[0]
        table = self.directions.get(master)
        if table is None:
            raise SystemExit(f"eco_patch: no LEF for master {master}")
        return table.get(pin, table.get(base, "INPUT"))

    def read(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            # an escaped name is kept as the layout database spells it, without the backslash
            tokens = [token.strip()[1:] if token.startswith("\\") else token
                      for token in TOKEN.findall(statement)]
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout"):
                self.declare(tokens)
            elif tokens[0] in ("wire", "assign"):
                if tokens[0] == "assign":
                    raise SystemExit("eco_patch: assign statements are not read")
            else:
                self.instance(tokens)

    def declare(self, tokens):
        kind = tokens[0]
        rest = tokens[1:]
        width = None
        if rest and rest[0].startswith("["):
            high, low = map(int, rest[0][1:-1].split(":"))
            width = (high, low)
            rest = rest[1:]
        for name in (token for token in rest if token != ","):
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(width[1], width[0] + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)

    def instance(self, tokens):
        master, name = tokens[0], tokens[1]
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            expression = []
            position += 2
            while True:
                token = tokens[position]
                if token == "(":
                    depth += 1
                    if depth == 1:
                        position += 1
                        continue
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(token)
                position += 1
            nets = [token for token in expression if token not in ("{", "}", ",")]
            if len(nets) == 1 and "{" not in expression:
                pins[pin] = nets[0]
            elif nets:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            position += 1
        self.cells[name] = (master, pins)

    def is_boundary(self, master):
        return master in self.blocks or bool(SEQUENTIAL.match(master))

    def endpoints(self):
        """Data inputs of registers, clock gates and macros, and output ports."""
        points = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_boundary(master):
                continue
            for pin, net in pins.items():
                if pin in CLOCK_PINS or self.direction(master, pin) == "OUTPUT":
                    continue
                points[f"{name}/{pin}"] = net
        for port in self.outputs:
            points[port] = port
        return points

    def evaluate(self, leaf, gate):
        """A value for every net, taken from leaf() or else from gate() on its driver's input values."""
        values = {}
        for start in list(self.drivers) + sorted(self.inputs):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                value = leaf(net)
                if value is None:
                    name, pin = self.drivers[net]
                    master, pins = self.cells[name]
                    inputs = {p: n for p, n in pins.items() if self.direction(master, p) != "OUTPUT"}
                    waiting = [n for n in inputs.values() if n not in values]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    value = gate(master, pin, {p: values[n] for p, n in inputs.items()})
                values[net] = value
                stack.pop()
        return values

    def leaf_name(self, net):
        if net in self.inputs:
            return f"port {net}"
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            return f"const {net}"
        driver = self.drivers.get(net)
        if driver is None:
            return f"undriven {net}"
        name, pin = driver
        master = self.cells[name][0]
        if self.is_boundary(master):
            return f"cell {name}/{pin}"
        if function_name(master).startswith("TIE"):
            return f"tie {function_name(master)}"
        return None

    def digests(self, groups):
        """A digest of every net's cone, down to boundary outputs, ports and ties.

        Inputs that a cell's function lets swap are taken as a sorted set, so that
        a swap of like pins leaves the digest as it is.
        """
        def digest(text):
            return hashlib.blake2b(text.encode(), digest_size=12).hexdigest()

        def leaf(net):
            text = self.leaf_name(net)
            return None if text is None else digest(text)

        def gate(master, pin, inputs):
            parts = [",".join(sorted(inputs[p] for p in group if p in inputs)) for group in groups[master]]
            return digest(f"{function_name(master)}.{pin}(" + ";".join(parts) + ")")

        return self.evaluate(leaf, gate)

    def simulate(self, functions, width):
        """Values of every net under random patterns, drawn from the names of the leaves.

        Registers, macros, ports and undriven nets are leaves, so that two netlists
        draw the same patterns for the same leaf and nets of equal function get
        equal values, whatever their structure.
        """
        mask = (1 << width) - 1

        # In each block of 1024 patterns the bits of one register or port bus share
        # a weight, so that decoded values such as a count at zero are reached too.
        def pattern(text):
            bus = re.sub(r"\[\d+\]", "", text)
            value = 0
            for block in range(width // 1024):
                weight = hashlib.shake_256(f"{bus} {block}".encode()).digest(1)[0] % 3
                draws = [int.from_bytes(hashlib.shake_256(f"{text} {block} {draw}".encode()).digest(128),
                                        "little") for draw in range(4)]
                if weight == 1:
                    bits = draws[0] & draws[1] & draws[2] & draws[3]
                elif weight == 2:
                    bits = draws[0] | draws[1] | draws[2] | draws[3]
                else:
                    bits = draws[0]
                value |= bits << (1024 * block)
            return value

        def leaf(net):
            text = self.leaf_name(net)
            if text is None:
                return None
            if text.startswith("const "):
                return mask if int(net.split("'")[1][1:], 16 if "'h" in net else 2) else 0
            if text.startswith("tie "):
                return mask if text == "tie TIEHI" else 0
            return pattern(text)

        def gate(master, pin, inputs):
            function = functions.get((master, pin))
            if function is None:
                raise SystemExit(f"eco_patch: no function for {master} pin {pin}")
            return function(inputs) & mask

        return self.evaluate(leaf, gate)


def read_functions(paths):
    """Output functions of every combinational cell, as Python callables on bit vectors."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            master = cell.group(1)
            following = text.find("cell (", cell.end())
            body = text[cell.end():following if following > 0 else len(text)]
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body))
            for number, pin in enumerate(pins):
                end = pins[number + 1].start() if number + 1 < len(pins) else len(body)
                block = body[pin.end():min(end, pin.end() + 600)]
                function = re.search(r'^\s*function\s*:\s*"([^"]*)"', block, re.M)
                if not function or re.search(r"^\s*direction\s*:\s*output", block, re.M) is None:
                    continue
                expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Za-z][A-Za-z0-9_]*)\b", r"v['\1']", expression)
                expression = {"1": "-1", "0": "0"}.get(expression.strip(), expression)
                functions[(master, pin.group(1))] = eval(f"lambda v: {expression}")
    return functions


def pin_groups(functions, directions):
    """Input pins of each master in groups whose members can swap without changing any output."""
    outputs = defaultdict(dict)
    for (master, pin), function in functions.items():
        outputs[master][pin] = function
    groups = {}
    for master, table in directions.items():
        inputs = sorted(pin for pin, direction in table.items() if direction != "OUTPUT")
        if master not in outputs or len(inputs) > 10:
            groups[master] = [[pin] for pin in inputs]
            continue
        size = 1 << len(inputs)
        mask = (1 << size) - 1
        columns = {}
        for number, pin in enumerate(inputs):
            column = 0
            for row in range(size):
                if row >> number & 1:
                    column |= 1 << row
            columns[pin] = column
        try:
            reference = [function(columns) & mask for function in outputs[master].values()]
        except KeyError:
            # a register's output reads its internal state
            groups[master] = [[pin] for pin in inputs]
            continue
        parent = {pin: pin for pin in inputs}
        for first in range(len(inputs)):
            for second in range(first + 1, len(inputs)):
                swapped = dict(columns)
                swapped[inputs[first]], swapped[inputs[second]] = columns[inputs[second]], columns[inputs[first]]
                if [function(swapped) & mask for function in outputs[master].values()] == reference:
                    parent[inputs[second]] = parent[inputs[first]]
        members = defaultdict(list)
        for pin in inputs:
            root = pin
            while parent[root] != root:
                root = parent[root]
            members[root].append(pin)
        groups[master] = sorted(members.values())
    return groups


# patch

def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--old", required=True, help="netlist of the old synthesis")
    parser.add_argument("--new", required=True, help="netlist of the new synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the start layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=16384, help="random patterns a net")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    directions, blocks = read_lefs(args.lef)
    old = Netlist(args.old, directions, blocks)
    new = Netlist(args.new, directions, blocks)
    layout = Netlist(args.layout, directions, blocks)
    functions = read_functions(args.liberty)
    groups = pin_groups(functions, directions)
    old_digests = old.digests(groups)
    new_digests = new.digests(groups)
    old_values = old.simulate(functions, args.patterns)
    new_values = new.simulate(functions, args.patterns)
    layout_values = layout.simulate(functions, args.patterns)

    # boundary cells must be the same in both syntheses
    def boundary(netlist):
        return {name: master for name, (master, _) in netlist.cells.items() if netlist.is_boundary(master)}
    old_boundary, new_boundary = boundary(old), boundary(new)
    if set(old_boundary) != set(new_boundary):
        added = sorted(set(new_boundary) - set(old_boundary))
        removed = sorted(set(old_boundary) - set(new_boundary))
        raise SystemExit(f"eco_patch: registers or macros differ, added {added[:8]}, removed {removed[:8]}")
    missing = sorted(name for name in new_boundary if name not in layout.cells)
    if missing:
        raise SystemExit(f"eco_patch: {len(missing)} registers are not in the layout, first {missing[:4]}")

    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = sorted(point for point, net in new_points.items()
                     if old_values.get(old_points.get(point)) != new_values[net])

    def layout_net(net):
        # a port is read behind its input buffer, as every other load of it is
        if net in layout.inputs:
            loads = layout.loads.get(net, [])
            if len(loads) == 1 and function_name(layout.cells[loads[0][0]][0]) == "BUF":
                buffer = layout.cells[loads[0][0]][1]
                return next(n for p, n in buffer.items() if p == "Y")
        return net

    # Layout nets by the cone of the old synthesis. Repair can move a net's name
    # to another function (an inverter pair that splits a fanout takes the name
    # to its far side), so a name is used only while the layout net still
    # simulates to the old net's values.
    reusable = {}
    for net, digest in sorted(old_digests.items()):
        if digest in reusable or not (net in layout.drivers or net in layout.inputs):
            continue
        if layout_values.get(layout_net(net)) == old_values[net]:
            reusable[digest] = net

    cells = {}
    nets = {}
    connections = []

    def build(net):
        """The layout net that carries new net, copying gates where none exists."""
        if net in nets:
            return nets[net]
        digest = new_digests[net]
        if digest in reusable and layout_values[layout_net(reusable[digest])] == new_values[net]:
            nets[net] = layout_net(reusable[digest])
            return nets[net]
        name, pin = new.drivers[net]
        master, pins = new.cells[name]
        if new.is_boundary(master) or net in new.inputs:
            raise SystemExit(f"eco_patch: {net} has no counterpart in the layout")
        cell = f"{args.prefix}_{len(cells)}"
        cells[name] = (cell, master)
        for out_pin, out_net in sorted(pins.items()):
            if new.direction(master, out_pin) == "OUTPUT":
                nets[out_net] = f"{args.prefix}_net_{len(nets)}"
        for in_pin, in_net in sorted(pins.items()):
            if new.direction(master, in_pin) != "OUTPUT":
                connections.append((cell, in_pin, build(in_net)))
        for out_pin, out_net in sorted(pins.items()):
            if new.direction(master, out_pin) == "OUTPUT":
                connections.append((cell, out_pin, nets[out_net]))
        return nets[net]

    rewired = []
    for point in changed:
        if "/" not in point:
            raise SystemExit(f"eco_patch: output port {point} changed, which this stage does not patch")
        cell, pin = point.rsplit("/", 1)
        rewired.append((cell, pin, build(new_points[point])))

    new_nets = sorted({net for net in nets.values() if net.startswith(f"{args.prefix}_net_")},
                      key=lambda net: int(net.rsplit("_", 1)[1]))
    lines = ["# written by flow/eco_patch.py, do not edit"]
    lines += [f"eco_net {tcl_name(net)}" for net in new_nets]
    lines += [f"eco_cell {tcl_name(cell)} {master}" for cell, master in
              sorted(cells.values(), key=lambda item: int(item[0].rsplit("_", 1)[1]))]
    lines += [f"eco_connect {tcl_name(cell)} {pin} {tcl_name(net)}" for cell, pin, net in connections]
    lines += [f"eco_rewire {tcl_name(cell)} {pin} {tcl_name(net)}" for cell, pin, net in rewired]
    args.tcl.write_text("\n".join(lines) + "\n")

    report = [f"changed_endpoints {len(changed)}", f"cells_copied {len(cells)}",
              f"nets_created {len(new_nets)}"]
    report += [f"endpoint {point}" for point in changed]
    report += [f"cell {cell} {master} from {name}" for name, (cell, master) in sorted(cells.items(), key=lambda item: int(item[1][0].rsplit('_', 1)[1]))]
    args.report.write_text("\n".join(report) + "\n")
    print("\n".join(report[:3]))
    return 0


if __name__ == "__main__":
    sys.exit(main())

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

import spare_map

CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")


# library

def read_lefs(paths):
    """Pin directions and size of every master, and the masters that are blocks."""
    directions = {}
    blocks = set()
    sizes = {}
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
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return directions, blocks, sizes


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


def read_expressions(paths):
    """Output functions of every cell as Liberty writes them."""
    expressions = {}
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
                expressions[(master, pin.group(1))] = function.group(1)
    return expressions


def read_functions(paths):
    """Output functions of every combinational cell, as Python callables on bit vectors."""
    return compile_functions(read_expressions(paths))


def compile_functions(expressions):
    functions = {}
    for key, text in expressions.items():
        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b([A-Za-z][A-Za-z0-9_]*)\b", r"v['\1']", expression)
        expression = {"1": "-1", "0": "0"}.get(expression.strip(), expression)
        functions[key] = eval(f"lambda v: {expression}")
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


def driver_side(layout, net):
    """The layout net that a new load of net should read."""
    # a port is read behind its input buffer, as every other load of it is
    if net in layout.inputs:
        loads = layout.loads.get(net, [])
        if len(loads) == 1 and function_name(layout.cells[loads[0][0]][0]) == "BUF":
            buffer = layout.cells[loads[0][0]][1]
            return next(n for p, n in buffer.items() if p == "Y")

    # an output with a port buffer carries the buffer alone, so its loads stay on the driver's side
    if net in layout.outputs and net in layout.drivers:
        name, _ = layout.drivers[net]
        master, pins = layout.cells[name]
        if name.startswith("port_buffer_") and function_name(master) == "BUF":
            return pins["A"]
    return net


# change in metal alone

class MetalChange:
    """A change made of the layout's spare cells, with no cell added, removed or moved."""

    def __init__(self, args, sizes, new, layout, expressions, new_values, layout_values, new_digests, reusable):
        self.args = args
        self.new = new
        self.layout = layout
        self.expressions = expressions
        self.new_values = new_values
        self.layout_values = layout_values
        self.new_digests = new_digests
        self.reusable = reusable
        self.mask = (1 << args.patterns) - 1
        self.spares = spare_map.Spares(args.spares, layout, args.reach)
        self.centres = spare_map.read_centres(args.def_file, sizes)
        self.register_nets = {}
        self.behind_registers = set()
        self.sources = {}
        self.pairs = {}
        self.gates = {}
        self.placed = {}
        self.nets = []
        self.lines = []

        # layout nets by their values
        # Equal values on every pattern are taken for an equal function, which
        # random patterns cannot prove: the equivalence proof of the final
        # netlist catches a false match. Constant values are left out, since a
        # rare decode simulates as a constant too.
        self.by_value = {}
        for net in sorted(layout.drivers):
            value = layout_values[net]
            if value not in (0, self.mask):
                self.by_value.setdefault(value, net)

    def fresh_net(self):
        net = f"{self.args.prefix}_net_{len(self.nets)}"
        self.nets.append(net)
        return net

    def run(self, added, changed, new_points):
        self.check_registers(added)
        self.reasons = self.changed_points(added, changed)
        self.points = sorted(self.reasons)

        # cones down to nets of the layout
        self.cones = {}
        self.copied = set()
        for point in self.points:
            cells, sources = self.walk(new_points[point])
            self.cones[point] = sources
            self.copied |= cells

        for name in added:
            self.pair(name)
        self.map_cone(new_points)
        self.place_gates()
        self.connect()
        self.sweep()
        self.write()
        return 0

    # boundary

    def check_registers(self, added):
        new = self.new
        for name in added:
            master, pins = new.cells[name]
            outputs = {pin for pin in pins if new.direction(master, pin) == "OUTPUT"}
            if outputs != {"QN"} or set(pins) - outputs - CLOCK_PINS != {"D"}:
                raise SystemExit(f"eco_patch: added {name} ({master}) is not a flop of D and QN alone, "
                                 f"as the spare flops are")
            self.register_nets[pins["QN"]] = name

    def changed_points(self, added, changed):
        """Changed endpoints with the reason of each."""
        new = self.new
        reasons = {point: "added_register" if point.rsplit("/", 1)[0] in added else "values" for point in changed}

        # endpoints behind the added registers
        # Random patterns rarely reach a decode that reads a new register, so
        # every endpoint whose new cone reads one counts as changed, and no net
        # behind a new register is taken from the layout.
        stack = list(self.register_nets)
        self.behind_registers.update(stack)
        while stack:
            net = stack.pop()
            if net in new.outputs:
                reasons.setdefault(net, "reads_added_register")
            for cell, pin in new.loads.get(net, []):
                master, pins = new.cells[cell]
                if new.is_boundary(master):
                    if pin not in CLOCK_PINS:
                        reasons.setdefault(f"{cell}/{pin}", "reads_added_register")
                    continue
                for out_pin, out_net in pins.items():
                    if new.direction(master, out_pin) == "OUTPUT" and out_net not in self.behind_registers:
                        self.behind_registers.add(out_net)
                        stack.append(out_net)
        return reasons

    # cones

    def source(self, net):
        """The layout net, added register or constant that a net of the new synthesis is taken from."""
        new = self.new
        if net in self.register_nets:
            return ("register", self.register_nets[net], "added")
        if net in self.behind_registers:
            return None
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            return ("constant", int(net.split("'")[1][1:], 16 if "'h" in net else 2) != 0, "literal")
        driver = new.drivers.get(net)
        if driver and function_name(new.cells[driver[0]][0]).startswith("TIE"):
            return ("constant", function_name(new.cells[driver[0]][0]) == "TIEHI", "tie")
        value = self.new_values[net]
        digest = self.new_digests[net]
        if digest in self.reusable:
            candidate = driver_side(self.layout, self.reusable[digest])
            if self.layout_values.get(candidate) == value:
                return ("net", candidate, "digest")
        if value in self.by_value:
            return ("net", driver_side(self.layout, self.by_value[value]), "value")
        if value ^ self.mask in self.by_value:
            return ("inverse", driver_side(self.layout, self.by_value[value ^ self.mask]), "complement")
        return None

    def walk(self, net):
        """Cells of the new synthesis between net and its sources, and those sources."""
        new = self.new
        cells, sources, seen = set(), set(), set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.sources:
                self.sources[net] = self.source(net)
            if self.sources[net] is not None:
                sources.add(net)
                continue
            driver = new.drivers.get(net)
            if driver is None or new.is_boundary(new.cells[driver[0]][0]):
                raise SystemExit(f"eco_patch: {net} has no counterpart in the layout")
            cells.add(driver[0])
            master, pins = new.cells[driver[0]]
            stack.extend(n for p, n in pins.items() if new.direction(master, p) != "OUTPUT")
        return cells, sources

    def source_net(self, net):
        """The net that a source stands on in the changed layout, or None for a constant."""
        kind, origin, _ = self.sources[net]
        if kind == "register":
            return self.pairs[origin][3]
        return None if kind == "constant" else origin

    # places

    def place_of_net(self, net):
        """Centre of the cell that drives a net of the changed layout."""
        for spare, _, _, output in self.pairs.values():
            if output == net:
                return self.spares.place[spare]
        for name, (spare, _, _) in self.placed.items():
            if net in self.gate_outputs(name):
                return self.spares.place[spare]
        driver = self.layout.drivers.get(net)
        return self.centres.get(driver[0]) if driver else None

    def place_of_point(self, point):
        if "/" not in point:
            return self.place_of_net(point)
        cell = point.rsplit("/", 1)[0]
        if cell in self.pairs:
            return self.spares.place[self.pairs[cell][0]]
        return self.centres.get(cell)

    def pair(self, name):
        """The added register on the free spare flop nearest to the cells that it reads and feeds."""
        places = [self.place_of_net(self.sources[net][1]) for net in self.cones[f"{name}/D"]
                  if self.sources[net][0] in ("net", "inverse")]
        for point, sources in self.cones.items():
            if any(self.sources[net][:2] == ("register", name) for net in sources):
                places.append(self.place_of_point(point))
        target = spare_map.centroid(place for place in places if place)
        if target is None:
            raise SystemExit(f"eco_patch: added {name} reads and feeds no placed cell")
        spare, reach = self.spares.take("dff", target, name)
        self.pairs[name] = (spare, reach, target, self.fresh_net())

    # mapping

    def map_cone(self, new_points):
        """The copied cells mapped onto the spare kinds, from a module of the cone alone."""
        new = self.new
        inputs = sorted({self.source_net(net) for sources in self.cones.values() for net in sources} - {None})
        identifiers = {net: f"in_{number}" for number, net in enumerate(inputs)}
        outputs = {}
        for point in self.points:
            outputs.setdefault(new_points[point], f"out_{len(outputs)}")
        wires = {}
        for name in sorted(self.copied):
            master, pins = new.cells[name]
            for pin, net in pins.items():
                if new.direction(master, pin) == "OUTPUT" and net not in outputs and self.sources.get(net) is None:
                    wires[net] = f"n_{len(wires)}"

        def operand(net):
            if self.sources.get(net) is None:
                return wires.get(net) or outputs[net]
            kind, origin, _ = self.sources[net]
            if kind == "constant":
                return "1'b1" if origin else "1'b0"
            return ("~" if kind == "inverse" else "") + identifiers[self.source_net(net)]

        assigns = []
        for name in sorted(self.copied):
            master, pins = new.cells[name]
            operands = {pin: operand(net) for pin, net in pins.items() if new.direction(master, pin) != "OUTPUT"}
            for pin, net in sorted(pins.items()):
                if new.direction(master, pin) != "OUTPUT" or self.sources.get(net) is not None:
                    continue
                if (master, pin) not in self.expressions:
                    raise SystemExit(f"eco_patch: no function for {master} pin {pin}")
                text = spare_map.verilog_expression(self.expressions[(master, pin)], operands)
                assigns.append((wires.get(net) or outputs[net], text))
        for net, identifier in outputs.items():
            if self.sources.get(net) is not None:
                assigns.append((identifier, operand(net)))

        work = self.args.tcl.parent
        cone, mapped = work / "cone.v", work / "cone_mapped.v"
        mapped.unlink(missing_ok=True)
        spare_map.write_cone(cone, "cone", [identifiers[net] for net in inputs], list(outputs.values()),
                             list(wires.values()), assigns)
        cells = [self.spares.master[kind] for kind in spare_map.MAPPED_KINDS if kind in self.spares.master]
        spare_map.run_mapper(self.args.mapper, cone, "cone", mapped, cells, work / "cone.log")
        instances, self.aliases = spare_map.read_mapped(mapped)

        # mapped nets as nets of the changed layout, or constants
        self.kind_of = {master: kind for kind, master in self.spares.master.items()}
        self.by_identifier = {identifier: net for net, identifier in identifiers.items()}
        self.ties, self.drivers, self.gate_nets = {}, {}, {}
        for name, master, pins in instances:
            kind = self.kind_of.get(master)
            if kind not in spare_map.MAPPED_KINDS:
                raise SystemExit(f"eco_patch: the mapped cone holds {master}, which is no spare kind")
            for pin, net in pins.items():
                if self.layout.direction(master, pin) != "OUTPUT":
                    continue
                if kind in spare_map.TIE_PINS:
                    self.ties[net] = kind == "tiehi"
                else:
                    self.drivers[net] = name
            if kind not in spare_map.TIE_PINS:
                self.gates[name] = (master, pins)
        self.endpoints_of = defaultdict(list)
        for point in self.points:
            self.endpoints_of[self.resolve(outputs[new_points[point]])].append(point)
        self.point_nets = {point: self.resolve(outputs[new_points[point]]) for point in self.points}

    def resolve(self, net):
        """A net of the mapped cone as a net of the changed layout, or True or False for a constant."""
        while net in self.aliases:
            net = self.aliases[net]
        constant = re.fullmatch(r"\d*'[bh]([01])", net)
        if constant:
            return constant.group(1) == "1"
        if net in self.ties:
            return self.ties[net]
        if net in self.by_identifier:
            return self.by_identifier[net]
        if net not in self.drivers:
            raise SystemExit(f"eco_patch: net {net} of the mapped cone has no driver")
        if net not in self.gate_nets:
            self.gate_nets[net] = self.fresh_net()
        return self.gate_nets[net]

    def gate_outputs(self, name):
        master, pins = self.gates[name]
        return [self.resolve(net) for pin, net in pins.items() if self.layout.direction(master, pin) == "OUTPUT"]

    def place_gates(self):
        """Each mapped gate on the nearest free spare of its kind, from the leaves up."""
        layout = self.layout
        self.order = []
        while len(self.order) < len(self.gates):
            ready = [name for name, (master, pins) in sorted(self.gates.items()) if name not in self.placed and all(
                self.drivers.get(net) in self.placed or net not in self.drivers
                for pin, net in pins.items() if layout.direction(master, pin) != "OUTPUT")]
            if not ready:
                raise SystemExit("eco_patch: the mapped cone has a loop")
            for name in ready:
                master, pins = self.gates[name]
                places = []
                for pin, net in pins.items():
                    target = self.resolve(net)
                    if isinstance(target, bool):
                        continue
                    if layout.direction(master, pin) == "OUTPUT":
                        places += [self.place_of_point(point) for point in self.endpoints_of.get(target, [])]
                    else:
                        places.append(self.place_of_net(target))
                target = spare_map.centroid(place for place in places if place)
                if target is None:
                    target = spare_map.centroid(place for place in map(self.place_of_point, self.points) if place)
                spare, reach = self.spares.take(self.kind_of[master], target, f"mapped gate {name}")
                self.placed[name] = (spare, reach, target)
                self.order.append(name)

    # edits

    def clock_gate(self, name):
        """The clock gate that drives an added register in the new synthesis, or none."""
        master, pins = self.new.cells[name]
        clock = next(net for pin, net in pins.items() if pin in CLOCK_PINS)
        driver = self.new.drivers.get(clock)
        return driver[0] if driver and self.new.cells[driver[0]][0].startswith("ICG") else ""

    def tie_net(self, value, point):
        return self.spares.tie("tiehi" if value else "tielo", point)

    def connect(self):
        layout, spares = self.layout, self.spares
        self.reads = set()
        for name, (spare, _, _, _) in sorted(self.pairs.items()):
            gate = self.clock_gate(name)
            self.lines.append(f"eco_spare {tcl_name(spare)}")
            words = [name, spare, gate] if gate else [name, spare]
            self.lines.append("eco_register " + " ".join(map(tcl_name, words)))
        for name in self.order:
            self.lines.append(f"eco_spare {tcl_name(self.placed[name][0])}")
        for name, (spare, _, _, output) in sorted(self.pairs.items()):
            self.lines.append(f"eco_connect {tcl_name(spare)} QN {tcl_name(output)}")

        for name in self.order:
            master, pins = self.gates[name]
            spare = self.placed[name][0]
            for pin, net in sorted(pins.items(), key=lambda item: layout.direction(master, item[0]) == "OUTPUT"):
                target = self.resolve(net)
                if isinstance(target, bool):
                    target = self.tie_net(target, spares.place[spare])
                elif layout.direction(master, pin) != "OUTPUT":
                    self.reads.add(target)
                self.lines.append(f"eco_connect {tcl_name(spare)} {pin} {tcl_name(target)}")

        self.rewired = []
        for point in self.points:
            target = self.point_nets[point]
            if isinstance(target, bool):
                target = self.tie_net(target, self.place_of_point(point))
            self.reads.add(target)
            cell, _, pin = point.rpartition("/")
            if cell in self.pairs:
                self.lines.append(f"eco_connect {tcl_name(self.pairs[cell][0])} {pin} {tcl_name(target)}")
                continue
            if not cell:
                driver = layout.drivers.get(point)
                if not (driver and driver[0].startswith("port_buffer_")):
                    raise SystemExit(f"eco_patch: output port {point} changed, which this stage does not patch")
                cell, pin = driver[0], "A"
            old = layout.cells[cell][1].get(pin)
            if old != target:
                self.rewired.append((cell, pin, old))
                self.lines.append(f"eco_rewire {tcl_name(cell)} {pin} {tcl_name(target)}")

    def sweep(self):
        """Gates of the layout left without loads, walking back from the rewired endpoints."""
        # Inputs are tied low rather than left open, and the walk goes on to
        # their drivers. Input buffers stay, so that no port is left open.
        layout = self.layout
        detached = {(cell, pin) for cell, pin, _ in self.rewired}
        self.tied = []
        self.orphans = []

        def loaded(net):
            if net in layout.outputs or net in self.reads:
                return True
            return any(load not in detached for load in layout.loads.get(net, []))

        queue = [net for _, _, net in self.rewired if net]
        while queue:
            driver = layout.drivers.get(queue.pop(0))
            if driver is None or driver[0] in self.orphans:
                continue
            name = driver[0]
            master, pins = layout.cells[name]
            if layout.is_boundary(master) or name.startswith("port_buffer_") or name in self.spares.kind:
                continue
            outputs = [net for pin, net in pins.items() if layout.direction(master, pin) == "OUTPUT"]
            inputs = {pin: net for pin, net in pins.items() if layout.direction(master, pin) != "OUTPUT"}
            if not inputs or any(map(loaded, outputs)) or any(net in layout.inputs for net in inputs.values()):
                continue
            self.orphans.append(name)
            tie = self.spares.tie("tielo", self.centres.get(name, (0.0, 0.0)))
            for pin, net in sorted(inputs.items()):
                detached.add((name, pin))
                self.tied.append((name, pin, tie))
                self.lines.append(f"eco_tie {tcl_name(name)} {pin}")
                queue.append(net)

    def write(self):
        lines = ["# written by flow/eco_patch.py, do not edit"]
        lines += [f"eco_net {tcl_name(net)}" for net in self.nets]
        self.args.tcl.write_text("\n".join(lines + self.lines) + "\n")

        used = defaultdict(list)
        for spare, reach, _, _ in self.pairs.values():
            used["dff"].append(reach)
        for name in self.order:
            used[self.kind_of[self.gates[name][0]]].append(self.placed[name][1])
        report = ["mode metal", f"changed_endpoints {len(self.points)}", f"registers_added {len(self.pairs)}",
                  f"cells_copied {len(self.copied)}", f"gates_mapped {len(self.order)}",
                  f"nets_created {len(self.nets)}", f"orphans_tied {len(self.orphans)}", f"pins_tied {len(self.tied)}"]
        report += [f"spares_used {kind} {len(reaches)} mean_um {sum(reaches) / len(reaches):.2f} "
                   f"farthest_um {max(reaches):.2f}" for kind, reaches in sorted(used.items())]
        summary = len(report)
        report += [f"endpoint {point} {self.reasons[point]}" for point in self.points]
        report += [f"register {name} {spare} {reach:.2f} target {target[0]:.2f} {target[1]:.2f} output {output} "
                   f"clock_gate {self.clock_gate(name) or '-'}"
                   for name, (spare, reach, target, output) in sorted(self.pairs.items())]
        for net in sorted({net for sources in self.cones.values() for net in sources}):
            kind, origin, how = self.sources[net]
            if kind == "constant":
                origin = int(origin)
            elif kind == "inverse":
                origin = "~" + origin
            else:
                origin = self.source_net(net)
            report.append(f"reused {net} {origin} {how}")
        report += [f"cell {name} {self.new.cells[name][0]}" for name in sorted(self.copied)]
        for name in self.order:
            spare, reach, target = self.placed[name]
            outputs = " ".join(self.gate_outputs(name))
            report.append(f"gate {name} {self.kind_of[self.gates[name][0]]} {spare} {reach:.2f} "
                          f"target {target[0]:.2f} {target[1]:.2f} output {outputs}")
        report += [f"rewired {cell} {pin} from {net}" for cell, pin, net in self.rewired]
        report += [f"tie {name} {pin} {net}" for name, pin, net in self.tied]
        self.args.report.write_text("\n".join(report) + "\n")
        print("\n".join(report[:summary]))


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
    metal = parser.add_argument_group("change in metal alone, on the spare cells of the layout")
    metal.add_argument("--spares", type=Path, help="spare table of the layout, which switches this mode on")
    metal.add_argument("--def", dest="def_file", type=Path, help="DEF of the layout")
    metal.add_argument("--mapper", help="command that maps a cone onto cells; CONE TOP NETLIST CELL.. follow")
    metal.add_argument("--reach", type=float, default=60.0, help="farthest spare from its target, um")
    args = parser.parse_args()
    if args.spares and not (args.def_file and args.mapper):
        parser.error("--spares needs --def and --mapper")

    directions, blocks, sizes = read_lefs(args.lef)
    old = Netlist(args.old, directions, blocks)
    new = Netlist(args.new, directions, blocks)
    layout = Netlist(args.layout, directions, blocks)
    expressions = read_expressions(args.liberty)
    functions = compile_functions(expressions)
    groups = pin_groups(functions, directions)
    old_digests = old.digests(groups)
    new_digests = new.digests(groups)
    old_values = old.simulate(functions, args.patterns)
    new_values = new.simulate(functions, args.patterns)
    layout_values = layout.simulate(functions, args.patterns)

    # boundary cells must be the same in both syntheses, but for registers added in metal alone
    def boundary(netlist):
        return {name: master for name, (master, _) in netlist.cells.items() if netlist.is_boundary(master)}
    old_boundary, new_boundary = boundary(old), boundary(new)
    added = sorted(set(new_boundary) - set(old_boundary))
    removed = sorted(set(old_boundary) - set(new_boundary))
    if removed or (added and not args.spares):
        raise SystemExit(f"eco_patch: registers or macros differ, added {added[:8]}, removed {removed[:8]}")
    missing = sorted(name for name in new_boundary if name not in layout.cells and name not in added)
    if missing:
        raise SystemExit(f"eco_patch: {len(missing)} registers are not in the layout, first {missing[:4]}")

    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = sorted(point for point, net in new_points.items()
                     if old_values.get(old_points.get(point)) != new_values[net])

    def layout_net(net):
        return driver_side(layout, net)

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

    if args.spares:
        change = MetalChange(args, sizes, new, layout, expressions, new_values, layout_values, new_digests, reusable)
        return change.run(added, changed, new_points)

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

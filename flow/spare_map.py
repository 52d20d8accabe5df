"""Spare cells of a routed layout, and the mapping of a copied cone onto their kinds."""

import re
import shlex
import subprocess
from collections import defaultdict
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
# Mapping refuses a library without a buffer, so buf is among the kinds; a tie
# cell in the result stands for the nearest cluster's tie net.
MAPPED_KINDS = ("nand2", "nor2", "inv", "aoi21", "oai21", "xor2", "buf", "tielo", "tiehi")
TIE_PINS = {"tielo": "L", "tiehi": "H"}


# placement

def read_centres(path, sizes):
    """Centre of every placed component in um, by the netlist's spelling of its name."""
    centres = {}
    units = 1000
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                break
        for line in layout:
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            name = re.sub(r"\\(.)", r"\1", name)
            centres[name] = (int(x) / units + width / 2, int(y) / units + height / 2)
    return centres


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    points = list(points)
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


class Spares:
    """The spare table, with the spares that the layout leaves free."""

    def __init__(self, path, layout, reach):
        self.reach = reach
        self.kind = {}
        self.master = {}
        self.place = {}
        self.free = defaultdict(list)
        self.ties = defaultdict(list)
        for line in Path(path).read_text().splitlines():
            if not line or line.startswith("#") or line.startswith("name\t"):
                continue
            name, kind, master, _, x, y = line.split("\t")[:6]
            if name not in layout.cells:
                raise SystemExit(f"eco_patch: spare {name} of {path} is not in the layout")
            self.kind[name] = kind
            self.master[kind] = master
            self.place[name] = (float(x), float(y))
            pins = layout.cells[name][1]
            if kind in TIE_PINS:
                self.ties[kind].append((pins[TIE_PINS[kind]], self.place[name]))
            elif not any(layout.direction(master, pin) == "OUTPUT" for pin in pins):
                self.free[kind].append(name)

    def take(self, kind, point, what):
        """The nearest free spare of a kind, which is then no longer free."""
        choices = sorted((distance(self.place[name], point), name) for name in self.free[kind])
        if not choices or choices[0][0] > self.reach:
            raise SystemExit(f"eco_patch: no free spare {kind} within {self.reach:g} um of "
                             f"({point[0]:.2f}, {point[1]:.2f}) for {what}, "
                             f"{len(self.free[kind])} free in the layout")
        reach, name = choices[0]
        self.free[kind].remove(name)
        return name, reach

    def tie(self, kind, point):
        return min(self.ties[kind], key=lambda tie: distance(tie[1], point))[0]


# cone

def verilog_expression(text, operands):
    """A Liberty function in Verilog, with each pin replaced by its operand."""
    text = text.strip()
    if text in ("0", "1"):
        return f"1'b{text}"
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z][A-Za-z0-9_]*)\b", lambda match: f"({operands[match.group(1)]})", text)


def write_cone(path, top, inputs, outputs, wires, assigns):
    ports = inputs + outputs
    lines = [f"module {top} ({', '.join(ports)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]
    lines += [f"  wire {name};" for name in wires]
    lines += [f"  assign {name} = {expression};" for name, expression in assigns]
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def run_mapper(command, cone, top, netlist, cells, log):
    words = [cone, top, netlist] + list(cells)
    line = command + " " + " ".join(shlex.quote(str(word)) for word in words)
    with open(log, "w") as output:
        result = subprocess.run(line, shell=True, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not Path(netlist).exists():
        tail = Path(log).read_text().splitlines()[-20:]
        raise SystemExit("eco_patch: the cone could not be mapped onto the spare kinds\n" + "\n".join(tail))


def read_mapped(path):
    """Instances as (name, master, {pin: net}) and assigns as {net: source} of a mapped cone."""
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = []
    assigns = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "output", "wire"):
            continue
        if words[0] == "assign":
            target, source = statement.split("assign", 1)[1].split("=")
            assigns[target.strip()] = source.strip()
            continue
        master, name = words[0], words[1]
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]*)\s*\)", statement))
        instances.append((name, master, {pin: net for pin, net in pins.items() if net}))
    return instances, assigns

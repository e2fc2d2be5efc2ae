"""Functional patch of ECO 1 on the routed top.

The frozen and patched RTL are synthesized alike, and synthesis restructures
more than the change, so cones are compared by function, not by name. Every
net of the three netlists (frozen synthesis, patched synthesis, routed top)
is simulated on the same random values at the same leaves: ports, register
and macro outputs, and clock gate outputs. A register pin whose net differs
between the two synthesized netlists has a changed next state. Its new cone
is taken from the patched netlist, back to the first net whose function the
routed top already carries. The routed top's cells that nothing reads once
the new cones drive those pins are the old cones that go.
"""

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 2048
MASK = (1 << WIDTH) - 1
PATTERN_SEED = 20261221
MACROS = {"tmx_port", "fakeram_256x128"}
REDRIVE_DISTANCE = 40000                # 40 um in DEF units
REDRIVE_BUFFER = "BUFx4f_ASAP7_75t_R"

sys.setrecursionlimit(100000)


# LIBRARY
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def liberty_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        start = match.end()
        depth = 1
        index = start
        while depth:
            open_at = text.find("{", index)
            close_at = text.find("}", index)
            if open_at != -1 and open_at < close_at:
                depth += 1
                index = open_at + 1
            else:
                depth -= 1
                index = close_at + 1
        yield match.group(1), text[start:index]


def read_functions(paths):
    functions = {}
    sequential = set()
    for path in paths:
        for cell, body in liberty_cells(path):
            if re.search(r"\n\s*(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                sequential.add(cell)
                continue
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                segment = body[pin.end():pin.end() + 4000]
                end = segment.find("\n    }")
                segment = segment[:end if end > 0 else len(segment)]
                direction = re.search(r"direction\s*:\s*(\w+)", segment)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", segment)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            if outputs:
                functions[cell] = {pin: compile_function(text) for pin, text in outputs.items()}
    return functions, sequential


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^&|']|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def function_pins(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "pin":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_pins(child, found)
    return found


# NETLIST
class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.locations = {}
        self.port_nets = {}
        self.directions = directions
        if path.endswith(".tsv"):
            self.read_dump(path)
        else:
            self.read(path)
        self.connect(directions)

    def read_dump(self, path):
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                self.ports[fields[1]] = fields[2]
                self.port_nets[fields[1]] = fields[3]
            elif fields[0] == "cell":
                pins = {}
                for field in fields[3:]:
                    if field.startswith("@"):
                        self.locations[fields[1]] = tuple(int(value) for value in field[1:].split(","))
                    else:
                        pin, net = field.split("=", 1)
                        pins[pin] = net
                self.cells[fields[1]] = (fields[2], pins)
            else:
                raise SystemExit(f"cones: FAIL unparsed line in {path}: {line[:80]}")

    def read(self, path):
        directions = self.directions
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        buses = {}
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                rest = words[1].strip()
                width = None
                range_match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                if range_match:
                    width = (int(range_match.group(1)), int(range_match.group(2)))
                    rest = range_match.group(3)
                for name in [name.strip() for name in rest.split(",") if name.strip()]:
                    name = unescape(name)
                    if width:
                        buses[name] = width
                    if words[0] != "wire":
                        bits = [f"{name}[{bit}]" for bit in bit_range(width)] if width else [name]
                        for bit in bits:
                            self.ports[bit] = words[0]
                continue
            if words[0] == "assign":
                left, right = [side.strip() for side in words[1].split("=", 1)]
                self.cells[f"assign {left}"] = ("BUF_ASSIGN", {"A": net_name(right), "Y": net_name(left)})
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"cones: FAIL unparsed statement in {path}: {statement[:120]}")
            master, name, connections = match.group(1), unescape(match.group(2).strip()), match.group(3)
            pins = {}
            for pin_match in re.finditer(r"\.(\\\S+\s|[A-Za-z0-9_]+)\s*\(([^()]*)\)", connections):
                pin = unescape(pin_match.group(1).strip())
                value = pin_match.group(2).strip()
                if not value:
                    continue
                if value.startswith("{"):
                    items = [item.strip() for item in value.strip("{} ").split(",")]
                    width = len(items)
                    for offset, item in enumerate(items):
                        pins[f"{pin}[{width - 1 - offset}]"] = net_name(item)
                elif pin in buses_of(master, directions) and not re.search(r"\[\d+\]$", pin):
                    raise SystemExit(f"cones: FAIL bus pin {pin} of {name} given as one net")
                else:
                    pins[pin] = net_name(value)
            self.cells[name] = (master, pins)

    def connect(self, directions):
        for name, (master, pins) in self.cells.items():
            pin_directions = directions.get(master, {})
            for pin, net in pins.items():
                direction = "OUTPUT" if master == "BUF_ASSIGN" and pin == "Y" else \
                    "INPUT" if master == "BUF_ASSIGN" else pin_directions.get(pin)
                if direction is None:
                    raise SystemExit(f"cones: FAIL no direction for {master}/{pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"cones: FAIL net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            net = self.port_nets.get(port, port)
            if direction == "input":
                if net in self.driver:
                    raise SystemExit(f"cones: FAIL input port {port} drives a net that a cell drives")
                self.driver[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))


def buses_of(master, directions):
    return {re.sub(r"\[\d+\]$", "", pin) for pin in directions.get(master, {}) if pin.endswith("]")}


def bit_range(width):
    high, low = width
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for char in body:
        if char == "\\":
            escaped = True
        elif escaped and char.isspace():
            escaped = False
        if char == ";" and not escaped:
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    return statements


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def net_name(text):
    text = text.strip()
    if re.fullmatch(r"1'b[01]", text):
        return "const" + text[-1]
    if text.startswith("\\"):
        return unescape(text)
    return text.replace(" ", "")


def register_key(name):
    name = name.replace("\\", "")
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# SIMULATION
class Simulator:
    def __init__(self, netlist, functions, sequential):
        self.netlist = netlist
        self.functions = functions
        self.sequential = sequential
        self.values = {"const0": 0, "const1": MASK}

    def leaf_key(self, net):
        cell, pin = self.netlist.driver[net]
        if cell == "port":
            return f"port {pin.replace(chr(92), '')}"
        return f"cell {register_key(cell)}/{pin}"

    def is_leaf(self, net):
        if net in ("const0", "const1"):
            return False
        cell, pin = self.netlist.driver[net]
        if cell == "port":
            return True
        master = self.netlist.cells[cell][0]
        if master == "BUF_ASSIGN" or master in self.functions:
            return False
        if master in self.sequential or master in MACROS:
            return True
        raise SystemExit(f"cones: FAIL {master} drives {net} but has no function in the libraries")

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net not in self.netlist.driver:
            raise SystemExit(f"cones: FAIL net {net} has no driver")
        if self.is_leaf(net):
            generator = random.Random(f"{PATTERN_SEED} {self.leaf_key(net)}")
            result = generator.getrandbits(WIDTH)
        else:
            cell, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[cell]
            if master == "BUF_ASSIGN":
                result = self.value(pins["A"])
            else:
                tree = self.functions[master][pin]
                inputs = {name: self.value(pins[name]) for name in function_pins(tree)}
                result = evaluate(tree, inputs)
        self.values[net] = result
        return result

    def cone(self, net, stop):
        """Combinational cells behind net, up to leaves and the nets in stop."""
        found = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen or current in ("const0", "const1") or current in stop or self.is_leaf(current):
                continue
            seen.add(current)
            cell, pin = self.netlist.driver[current]
            found.append(cell)
            pending.extend(self.netlist.cells[cell][1][name] for name in input_pins(self.netlist, cell))
        return found


def input_pins(netlist, cell):
    master, pins = netlist.cells[cell]
    outputs = {pin for pin, net in pins.items() if netlist.driver.get(net) == (cell, pin)}
    return [pin for pin in pins if pin not in outputs]


def sinks(netlist):
    """Register, macro and output port pins: the points whose function is compared."""
    for net, loads in netlist.loads.items():
        for cell, pin in loads:
            if cell == "port":
                yield f"port {pin.replace(chr(92), '')}", net
            else:
                yield f"cell {register_key(cell)}/{pin}", (net, cell, pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    directions = read_lef_directions(arguments.lef)
    functions, sequential = read_functions(arguments.liberty)
    frozen = Netlist(arguments.frozen, directions)
    patched = Netlist(arguments.patched, directions)
    routed = Netlist(arguments.routed, directions)
    simulators = {name: Simulator(netlist, functions, sequential)
                  for name, netlist in (("frozen", frozen), ("patched", patched), ("routed", routed))}

    def sink_map(name, netlist):
        result = {}
        for key, target in sinks(netlist):
            net = target if isinstance(target, str) else target[0]
            if not isinstance(target, str):
                cell = target[1]
                if netlist.cells[cell][0] in functions or netlist.cells[cell][0] == "BUF_ASSIGN":
                    continue
            result[key] = (net, target)
        return result

    frozen_sinks = sink_map("frozen", frozen)
    patched_sinks = sink_map("patched", patched)
    missing = sorted(set(frozen_sinks) ^ set(patched_sinks))
    if missing:
        raise SystemExit(f"cones: FAIL sinks in one netlist only: {missing[:10]}")
    changed = sorted(key for key in patched_sinks
                     if simulators["patched"].value(patched_sinks[key][0])
                     != simulators["frozen"].value(frozen_sinks[key][0]))
    if not changed:
        raise SystemExit("cones: FAIL no register's next state changed")

    # The routed top's nets by function, nearest driver first.
    routed_sinks = sink_map("routed", routed)
    routed_by_value = defaultdict(list)
    for net in routed.driver:
        routed_by_value[simulators["routed"].value(net)].append(net)

    # New cones, back to nets that the routed top already carries.
    new_cells = []
    new_nets = {}
    reused = {}

    def distance(candidate, near):
        cell = routed.driver[candidate][0]
        if near is None or cell not in routed.locations:
            return float("inf")
        x, y = routed.locations[cell]
        return abs(x - near[0]) + abs(y - near[1])

    def build(net, near=None, output=None):
        if net in new_nets:
            return new_nets[net]
        value = simulators["patched"].value(net)
        candidates = [candidate for candidate in routed_by_value.get(value, []) if candidate not in removed_guess]
        if candidates and output is None:
            choice = min(candidates, key=lambda candidate: (candidate not in old_inputs, distance(candidate, near),
                                                            candidate))
            reused[choice] = net
            new_nets[net] = {"routed": choice}
            return new_nets[net]
        if value in (0, MASK):
            raise SystemExit(f"cones: FAIL constant net {net} with no tie in the routed top")
        cell, pin = patched.driver[net]
        master, pins = patched.cells[cell]
        if master not in functions:
            raise SystemExit(f"cones: FAIL {net} is a leaf of the patched netlist that the routed top lacks")
        name = f"eco1_{len(new_cells)}"
        record = {"name": name, "master": master, "synthesized": cell, "pins": {}, "near": near}
        new_cells.append(record)
        new_nets[net] = {"routed": output} if output else {"new": f"eco1_net_{len(new_cells) - 1}"}
        for input_pin in input_pins(patched, cell):
            record["pins"][input_pin] = build(pins[input_pin], near)
        record["pins"][pin] = new_nets[net]
        return new_nets[net]

    # Nets of the old cones are not candidates: they would keep the old cells alive.
    roots = {routed_sinks[key][0] for key in changed}
    old_cone = set()
    for net in roots:
        old_cone.update(simulators["routed"].cone(net, set()))
    changed_loads = {(routed_sinks[key][1][1], routed_sinks[key][1][2]) for key in changed}
    exclusive = set(old_cone)
    while True:
        keep = {cell for cell in exclusive
                if all(load in changed_loads or load[0] in exclusive for load in routed.loads[net_of(routed, cell)])}
        if keep == exclusive:
            break
        exclusive = keep
    # The layout's repair buffers inside the old cones stay candidates, and the
    # nets that the old gates read, at the ends of those buffers, are taken
    # first: they carry the cones' inputs across the die with sound slews, and
    # fewer nets change.
    buffers = {cell for cell in exclusive if routed.cells[cell][0].startswith("BUF")}
    removed_guess = {net_of(routed, cell) for cell in exclusive - buffers}
    old_inputs = {routed.cells[cell][1][pin] for cell in exclusive - buffers for pin in input_pins(routed, cell)}

    # Each changed pin keeps its net, which the new cone's last cell drives in
    # place of the old one's.
    reconnect = []
    for key in changed:
        patched_net = patched_sinks[key][0]
        routed_net, target = routed_sinks[key]
        if isinstance(target, str):
            raise SystemExit(f"cones: FAIL output port {key} changed; the ECO expects registers alone")
        cell, pin = target[1], target[2]
        driver = routed.driver.get(routed_net, ("port", None))[0]
        if driver == "port" or routed.cells[driver][0] not in functions:
            raise SystemExit(f"cones: FAIL {key} is not driven by a gate in the routed top")
        source = build(patched_net, routed.locations.get(cell), routed_net)
        reconnect.append({"cell": cell, "pin": pin, "old_net": routed_net, "net": source, "old_driver": driver})

    # A routed net that the new cones read far from its driver gets a buffer
    # of its own beside the driver, which drives the new loads' wire: the
    # nets found by function can lie across the die, on a weak driver.
    redriven = {}
    for record in list(new_cells):
        if record["near"] is None:
            continue
        for pin in input_pins(patched, record["synthesized"]):
            net = record["pins"][pin].get("routed")
            if net is None or net not in routed.driver:
                continue
            driver = routed.driver[net][0]
            if driver == "port" or driver not in routed.locations:
                continue
            x, y = routed.locations[driver]
            if abs(x - record["near"][0]) + abs(y - record["near"][1]) <= REDRIVE_DISTANCE:
                continue
            if net not in redriven:
                index = len(new_cells)
                redriven[net] = {"new": f"eco1_net_{index}"}
                new_cells.append({"name": f"eco1_{index}", "master": REDRIVE_BUFFER, "synthesized": None,
                                  "pins": {"A": {"routed": net}, "Y": redriven[net]}, "near": None})
            record["pins"][pin] = redriven[net]

    # Old cones: the drivers that the new cones replace, and the cells that
    # nothing reads once those are gone.
    loads = {net: list(routed.loads[net]) for net in routed.loads}
    for net in reused:
        loads.setdefault(net, [])
    removed = []
    pending = []
    for item in reconnect:
        cell = item["old_driver"]
        if cell in removed:
            continue
        removed.append(cell)
        for input_pin in input_pins(routed, cell):
            input_net = routed.cells[cell][1][input_pin]
            loads[input_net].remove((cell, input_pin))
            pending.append(input_net)
    while pending:
        net = pending.pop()
        if loads.get(net) or net not in routed.driver or routed.driver[net][0] == "port":
            continue
        cell, pin = routed.driver[net]
        if cell in removed or routed.cells[cell][0] not in functions:
            continue
        outputs = [name for name, out_net in routed.cells[cell][1].items() if routed.driver.get(out_net) == (cell, name)]
        if any(loads.get(routed.cells[cell][1][name]) for name in outputs):
            continue
        if any(new_net_uses(new_cells, reconnect, routed.cells[cell][1][name]) for name in outputs):
            continue
        removed.append(cell)
        for input_pin in input_pins(routed, cell):
            input_net = routed.cells[cell][1][input_pin]
            loads[input_net].remove((cell, input_pin))
            pending.append(input_net)

    roots = {item["old_net"] for item in reconnect}
    removed_nets = sorted({routed.cells[cell][1][pin] for cell in removed for pin in routed.cells[cell][1]
                           if routed.driver.get(routed.cells[cell][1][pin]) == (cell, pin)} - roots)
    touched = set()
    for item in reconnect:
        touched.add(item["old_net"])
    for record in new_cells:
        for reference in record["pins"].values():
            touched.add(reference.get("routed") or reference["new"])
    for item in reconnect:
        touched.add(item["net"].get("routed") or item["net"]["new"])
    for cell in removed:
        for pin, net in routed.cells[cell][1].items():
            touched.add(net)

    frozen_cone = set()
    patched_cone = set()
    for key in changed:
        frozen_cone.update(simulators["frozen"].cone(frozen_sinks[key][0], set()))
        patched_cone.update(simulators["patched"].cone(patched_sinks[key][0], set()))

    result = {
        "changed": [{"key": key, "cell": routed_sinks[key][1][1], "pin": routed_sinks[key][1][2]} for key in changed],
        "new_cells": new_cells,
        "reconnect": reconnect,
        "removed_cells": sorted(removed),
        "removed_nets": removed_nets,
        "reused_nets": sorted(reused),
        "touched_nets": sorted(touched),
        "counts": {
            "changed_pins": len(changed),
            "cells_added": len(new_cells),
            "cells_removed": len(removed),
            "nets_touched": len(touched),
            "frozen_cone_cells": len(frozen_cone),
            "patched_cone_cells": len(patched_cone),
        },
        "patterns": WIDTH,
    }
    json.dump(result, open(arguments.out, "w"), indent=1)
    write_tcl(result, arguments.tcl)
    print(f"cones: {len(changed)} register pins change; the patched netlist's cones hold {len(patched_cone)} cells, "
          f"the frozen netlist's {len(frozen_cone)}")
    print(f"cones: {len(new_cells)} cells to add, {len(removed)} to remove, {len(touched)} nets touched "
          f"({len(reused)} routed nets reused as cone inputs, {len(removed_nets)} nets removed, "
          f"{len({reference['new'] for record in new_cells for reference in record['pins'].values() if 'new' in reference})} new, "
          f"{len(redriven)} driven again by a buffer)")


def net_of(netlist, cell):
    master, pins = netlist.cells[cell]
    for pin, net in pins.items():
        if netlist.driver.get(net) == (cell, pin):
            return net
    return None


def new_net_uses(new_cells, reconnect, net):
    for record in new_cells:
        if any(reference.get("routed") == net for reference in record["pins"].values()):
            return True
    return any(item["net"].get("routed") == net for item in reconnect)


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def write_tcl(result, path):
    """The patch as Tcl data for the layout script."""
    def reference(item):
        return tcl_list(["routed", item["routed"]] if "routed" in item else ["new", item["new"]])

    with open(path, "w") as channel:
        channel.write("# Generated by flow/tmx_top_eco1/cones.py from the frozen, patched and routed netlists\n")
        cells = []
        for record in result["new_cells"]:
            pins = " ".join("{" + pin + "} {" + reference(item) + "}" for pin, item in record["pins"].items())
            cells.append(f"{{{record['name']}}} {{{record['master']}}} {{{pins}}}")
        channel.write("set eco_cells {\n" + "".join(f"    {{{cell}}}\n" for cell in cells) + "}\n")
        channel.write("set eco_removed {\n" + "".join(f"    {{{cell}}}\n" for cell in result["removed_cells"]) + "}\n")


if __name__ == "__main__":
    main()

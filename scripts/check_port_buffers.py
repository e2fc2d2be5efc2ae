#!/usr/bin/env python3
import argparse
import os
import re
import sys

GROUPS = {"lane_rx": "INPUT", "lane_tx": "OUTPUT", "rx_clk": "INPUT", "rx_rst_n": "INPUT"}
TOP_PORT = re.compile(r"^(lane_rx|lane_tx|rx_clk|rx_rst_n)(\d+)(?:\[(\d+)\])?$")
TOP_PORT_GLOB = re.compile(r"^(lane_rx|lane_tx|rx_clk|rx_rst_n)")
PORT_BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7_\w+$")
# The clock muxes stand at these pins, as the plan places them.
CLOCK_ROOTS = {"core_clk", "hclk"}
NET_OPTIONS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY"}
SHOWN = 6


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def group_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# DEF
def def_sections(path):
    sections = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if current is None:
                if words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                    current = words[0]
                    sections[current] = []
                continue
            if words[:2] == ["END", current]:
                current = None
                continue
            sections[current].append((number, line))
    if current is not None:
        raise ParseError(f"{path}: section {current} has no END")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise ParseError(f"{path}: no {name} section")
    return sections


def def_statements(lines, path):
    words, start = [], None
    for number, line in lines:
        for word in line.split():
            if start is None:
                start = number
            if word == ";":
                yield start, words
                words, start = [], None
            elif word.endswith(";"):
                words.append(word[:-1])
                yield start, words
                words, start = [], None
            else:
                words.append(word)
    if words:
        raise ParseError(f"{path}:{start}: statement without ';'")


def read_top_def(path):
    sections = def_sections(path)

    masters = {}
    for line, words in def_statements(sections["COMPONENTS"], path):
        if len(words) < 3 or words[0] != "-":
            raise ParseError(f"{path}:{line}: component not understood: {' '.join(words[:6])}")
        masters[plain(words[1])] = words[2]

    directions = {}
    for line, words in def_statements(sections["PINS"], path):
        if len(words) < 2 or words[0] != "-":
            raise ParseError(f"{path}:{line}: pin not understood: {' '.join(words[:6])}")
        name = plain(words[1])
        direction = None
        for index, word in enumerate(words[:-1]):
            if word == "DIRECTION":
                direction = words[index + 1]
        directions[name] = direction

    nets = {}
    port_nets = {}
    for line, words in def_statements(sections["NETS"], path):
        if len(words) < 2 or words[0] != "-" or words[1] == "MUSTJOIN":
            raise ParseError(f"{path}:{line}: net not understood: {' '.join(words[:6])}")
        name = plain(words[1])
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            try:
                close = words.index(")", index)
            except ValueError:
                raise ParseError(f"{path}:{line}: connection of net {name} has no ')'")
            inside = words[index + 1:close]
            if len(inside) not in (2, 4) or (len(inside) == 4 and inside[2:] != ["+", "SYNTHESIZED"]):
                raise ParseError(f"{path}:{line}: connection of net {name} not understood")
            pins.append((plain(inside[0]), plain(inside[1])))
            index = close + 1
        options = [words[i + 1] for i in range(index, len(words) - 1) if words[i] == "+"]
        if index < len(words) and words[index] != "+":
            raise ParseError(f"{path}:{line}: net {name} not understood at '{words[index]}'")
        nets[name] = (line, pins, options)
        for component, pin in pins:
            if component == "PIN":
                port_nets.setdefault(pin, []).append(name)
    return masters, directions, nets, port_nets


def check_top(path, partition_pins, top):
    masters, directions, nets, port_nets = read_top_def(path)
    partitions = {name for name, master in masters.items() if master == "tmx_port"}
    if not partitions:
        raise ParseError(f"{path}: no tmx_port instance")

    ports = {group: [] for group in GROUPS}
    faults = []
    seen = {}
    for port in sorted(directions):
        if not TOP_PORT_GLOB.match(port):
            continue
        match = TOP_PORT.match(port)
        if not match:
            faults.append((None, f"{top} port {port}: name fits no port group"))
            continue
        group = match.group(1)
        ports[group].append(port)
        if directions[port] != GROUPS[group]:
            faults.append((port, f"{top} {port}: direction {directions[port]}, not {GROUPS[group]}"))
            continue
        names = port_nets.get(port, [])
        if len(names) != 1:
            faults.append((port, f"{top} {port}: on {len(names)} nets"))
            continue
        line, pins, options = nets[names[0]]
        extra_options = sorted(set(options) - NET_OPTIONS)
        if extra_options:
            faults.append((port, f"{top} {port}: net {names[0]} at line {line} has {' '.join(extra_options)}, not understood"))
            continue
        inside = [(component, pin) for component, pin in pins if component in partitions]
        others = [(component, pin) for component, pin in pins if component not in partitions and (component, pin) != ("PIN", port)]
        if others:
            shown = ", ".join(f"{component} {pin} ({masters.get(component, 'no component')})" for component, pin in others[:SHOWN])
            faults.append((port, f"{top} {port}: net {names[0]} also connects {shown}"))
            continue
        if len(inside) != 1:
            faults.append((port, f"{top} {port}: net {names[0]} reaches {len(inside)} partition pins"))
            continue
        component, pin = inside[0]
        if group_of(pin) != group:
            faults.append((port, f"{top} {port}: reaches {component} {pin}, outside the {group} pins"))
            continue
        if (component, pin) in seen:
            faults.append((port, f"{top} {port}: {component} {pin} is reached by {seen[(component, pin)]} too"))
            continue
        seen[(component, pin)] = port
        if pin not in partition_pins:
            faults.append((port, f"{top} {port}: tmx_port has no pin {pin}"))
            continue
        fault = partition_pins[pin][1]
        if fault:
            faults.append((port, f"{top} {port}: reaches {component} {pin}, whose buffer check fails"))
            continue
        ports[group][-1] = (port, component, pin, partition_pins[pin][0])
    return ports, faults


# OTHER TOP PORTS
# The sign-off's port-buffer row is pending for the lane and rx ports alone, so
# every other port must meet buffers or inverters and nothing else.
def check_other_ports(path, top):
    masters, directions, nets, port_nets = read_top_def(path)
    supplies = set()
    for line, words in def_statements(def_sections(path)["PINS"], path):
        if any(words[index:index + 2] in (["USE", "POWER"], ["USE", "GROUND"]) for index in range(len(words))):
            supplies.add(plain(words[1]))
    checked = 0
    faults = []
    for port in sorted(directions):
        if TOP_PORT_GLOB.match(port) or port in CLOCK_ROOTS or port in supplies:
            continue
        checked += 1
        names = port_nets.get(port, [])
        if len(names) != 1:
            faults.append((port, f"{top} {port}: on {len(names)} nets"))
            continue
        _, pins, _ = nets[names[0]]
        cells = [(component, masters.get(component, "no component")) for component, pin in pins if component != "PIN"]
        logic = [(component, master) for component, master in cells if not PORT_BUFFER.match(master)]
        if logic:
            shown = ", ".join(f"{component} ({master})" for component, master in logic[:SHOWN])
            faults.append((port, f"{top} {port}: meets logic with no buffer between: {shown}"))
    return checked, faults


# VERILOG
VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bodhBODH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.X | re.S)


def verilog_tokens(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path}:{line}: not understood at '{text[position:position + 30].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.tokens = verilog_tokens(path)
        self.position = 0
        kept = None
        while self.peek() is not None:
            if self.module() == top:
                if kept is not None:
                    raise ParseError(f"{path}: module {top} defined twice")
                kept = (self.ranges, self.directions, self.parent, self.pins)
        if kept is None:
            raise ParseError(f"{path}: no module {top}")
        self.ranges, self.directions, self.parent, self.pins = kept

    # tokens
    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def fail(self, what):
        token = self.peek()
        where = f"line {token[2]} at '{token[1]}'" if token else "end of file"
        raise ParseError(f"{self.path}: {what} expected, {where}")

    def take(self, value=None, kind=None):
        token = self.peek()
        if token is None or (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self.fail(repr(value) if value else kind)
        self.position += 1
        return token

    def accept(self, value):
        token = self.peek()
        if token is not None and token[0] == "symbol" and token[1] == value:
            self.position += 1
            return True
        return False

    def identifier(self):
        token = self.peek()
        if token is None or token[0] not in ("name", "escaped"):
            self.fail("name")
        self.position += 1
        return token[1][1:] if token[0] == "escaped" else token[1]

    def integer(self):
        return int(self.take(kind="number")[1])

    # nets
    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        self.parent.setdefault(first, first)
        self.parent.setdefault(second, second)
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def bits(self, name, index=None, low=None):
        declared = self.ranges.get(name)
        if index is None:
            if declared is None:
                return [name]
            high, low = declared
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if declared is None:
            raise ParseError(f"{self.path}: {name} is indexed but not declared as a bus")
        top, bottom = max(declared), min(declared)
        last = index if low is None else low
        for value in (index, last):
            if not bottom <= value <= top:
                raise ParseError(f"{self.path}: {name}[{value}] is outside [{declared[0]}:{declared[1]}]")
        step = -1 if index >= last else 1
        return [f"{name}[{i}]" for i in range(index, last + step, step)]

    def expression(self):
        token = self.peek()
        if token is None:
            self.fail("expression")
        if token[0] == "number":
            self.position += 1
            match = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", token[1])
            if not match or len(match.group(2).replace("_", "")) != int(match.group(1)):
                raise ParseError(f"{self.path}:{token[2]}: constant {token[1]} not understood")
            result = []
            for value in match.group(2).replace("_", ""):
                self.constants += 1
                result.append(f"1'b{value}#{self.constants}")
            return result
        if self.accept("{"):
            result = self.expression()
            while self.accept(","):
                result += self.expression()
            self.take("}")
            return result
        name = self.identifier()
        if self.accept("["):
            index = self.integer()
            low = self.integer() if self.accept(":") else None
            self.take("]")
            return self.bits(name, index, low)
        return self.bits(name)

    # module
    def module(self):
        self.ranges = {}
        self.directions = {}
        self.parent = {}
        self.pins = {}
        self.constants = 0
        self.take("module")
        name = self.identifier()
        header = []
        self.take("(")
        if not self.accept(")"):
            header.append(self.identifier())
            while self.accept(","):
                header.append(self.identifier())
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                self.fail("endmodule")
            word = token[1] if token[0] == "name" else None
            if word == "endmodule":
                self.position += 1
                break
            if word in ("input", "output", "inout", "wire"):
                self.position += 1
                self.declaration(word)
            elif word == "assign":
                self.position += 1
                self.assignment()
            elif token[0] in ("name", "escaped") and word not in ("reg", "tri", "supply0", "supply1", "parameter", "defparam"):
                self.instance()
            else:
                self.fail("declaration, assign or instance")
        missing = [port for port in header if port not in self.directions]
        if missing:
            raise ParseError(f"{self.path}: module {name} ports without direction: {' '.join(missing[:SHOWN])}")
        extra = [port for port in self.directions if port not in header]
        if extra:
            raise ParseError(f"{self.path}: module {name} directions for ports not in its header: {' '.join(extra[:SHOWN])}")
        return name

    def declaration(self, kind):
        declared = None
        if self.accept("["):
            high = self.integer()
            self.take(":")
            low = self.integer()
            self.take("]")
            declared = (high, low)
        names = [self.identifier()]
        while self.accept(","):
            names.append(self.identifier())
        self.take(";")
        for name in names:
            if declared is not None:
                if self.ranges.get(name, declared) != declared:
                    raise ParseError(f"{self.path}: {name} declared with two ranges")
                self.ranges[name] = declared
            elif name in self.ranges:
                raise ParseError(f"{self.path}: {name} declared as a bus and a scalar")
            if kind != "wire":
                self.directions[name] = kind

    def assignment(self):
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            if len(left) != len(right):
                raise ParseError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
            for first, second in zip(left, right):
                self.join(first, second)
            if not self.accept(","):
                break
        self.take(";")

    def instance(self):
        master = self.identifier()
        name = self.identifier()
        self.take("(")
        if not self.accept(")"):
            while True:
                self.take(".")
                pin = self.identifier()
                self.take("(")
                if not self.accept(")"):
                    bits = self.expression()
                    if len(bits) != 1:
                        raise ParseError(f"{self.path}: {name} pin {pin} takes {len(bits)} bits")
                    self.pins.setdefault(bits[0], []).append((name, master, pin))
                    self.take(")")
                if not self.accept(","):
                    break
            self.take(")")
        self.take(";")

    def groups(self):
        members = {}
        for bit in list(self.parent) + list(self.pins):
            members.setdefault(self.find(bit), set()).add(bit)
        return members


def check_partition(path):
    netlist = Netlist(path, "tmx_port")
    members = netlist.groups()
    results = {}
    for group, direction in GROUPS.items():
        if netlist.directions.get(group) != direction.lower():
            raise ParseError(f"{path}: tmx_port {group} is {netlist.directions.get(group, 'missing')}, not {direction.lower()}")
        for bit in netlist.bits(group):
            joined = members.get(netlist.find(bit), {bit})
            pins = [pin for member in sorted(joined) for pin in netlist.pins.get(member, [])]
            others = sorted(member for member in joined - {bit} if group_of(member.split("#")[0]) in netlist.directions
                            or member.startswith("1'b"))
            expected = "A" if direction == "INPUT" else "Y"
            role = "feeds" if direction == "INPUT" else "is driven by"
            fault = None
            if others:
                fault = f"tmx_port {bit}: joined to {', '.join(other.split('#')[0] for other in others[:SHOWN])}"
            elif not pins:
                fault = f"tmx_port {bit}: no cell on its net"
            elif len(pins) > 1:
                shown = ", ".join(f"{instance} {pin} ({master})" for instance, master, pin in pins[:SHOWN])
                fault = f"tmx_port {bit}: net reaches {len(pins)} cell pins, not only its port buffer: {shown}"
            else:
                instance, master, pin = pins[0]
                if not PORT_BUFFER.match(master):
                    fault = f"tmx_port {bit}: {role} {instance} {pin} ({master}), not a buffer or inverter"
                elif pin != expected:
                    fault = f"tmx_port {bit}: on {instance} {pin} ({master}), not on its {expected}"
            results[bit] = (pins[0][:2] if pins else None, fault)
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="tmx_top", help="the top's name in the output")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    print(f"check-port-buffers: {args.top} DEF {os.path.abspath(args.top_def)}")
    print(f"check-port-buffers: tmx_port netlist {os.path.abspath(args.port_netlist)}")
    print("check-port-buffers: no parasitics read, the check follows connections alone")

    try:
        partition_pins = check_partition(args.port_netlist)
        ports, faults = check_top(args.top_def, partition_pins, args.top)
        other_count, other_faults = check_other_ports(args.top_def, args.top)
    except (ParseError, OSError, ValueError) as error:
        print(f"FAIL check can't run on {args.top}: {error}")
        return 1

    partition_faults = [fault for _, (_, fault) in sorted(partition_pins.items()) if fault]
    faults += other_faults
    failed = {port for port, _ in faults if port}
    for group in GROUPS:
        count = len(ports[group])
        bad = sum(1 for entry in ports[group] if not isinstance(entry, tuple))
        behind = "with a port buffer behind it" if GROUPS[group] == "INPUT" else "driven by a port buffer"
        if count == 0:
            faults.append((None, f"{args.top} has no {group} ports"))
            print(f"{group}: no ports")
        elif bad:
            print(f"{group}: {count} ports, {bad} not straight to one partition pin {behind}")
        else:
            print(f"{group}: {count} ports, each straight to one partition pin {behind}")
    print(f"tmx_port: {len(partition_pins)} lane, rx clock and rx reset pins checked in {args.port_netlist}, "
          f"{len(partition_faults)} failing")
    print(f"other top ports: {other_count} checked, {len(other_faults)} meeting logic with no buffer "
          f"({', '.join(sorted(CLOCK_ROOTS))} left out)")

    if args.report:
        with open(args.report, "w") as handle:
            for group in GROUPS:
                for entry in ports[group]:
                    if isinstance(entry, tuple):
                        port, component, pin, (buffer, master) = entry
                        handle.write(f"{port} {component} {pin} {buffer} {master}\n")
                    else:
                        handle.write(f"{entry} FAIL\n")

    offenders = partition_faults + [fault for port, fault in faults]
    if offenders:
        print(f"FAIL {args.top}, {len(offenders)} faults ({len(failed)} top ports): " + "; ".join(offenders[:SHOWN]))
        return 1
    print(f"PASS {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

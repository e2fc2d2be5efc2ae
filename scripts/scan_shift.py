#!/usr/bin/env python3
import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
EXTRA_CYCLES = 200


class Failure(Exception):
    pass


# NETLIST
def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdh][0-9a-fA-FxXzZ_]+|\d+|\S", text)


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_expression(stream, position, widths):
    # A connection or assign side, as a list of bit nets, MSB first.
    token = stream[position]
    if token == "{":
        result = []
        position += 1
        while stream[position] != "}":
            if stream[position] == ",":
                position += 1
                continue
            part, position = read_expression(stream, position, widths)
            result += part
        return result, position + 1
    if re.match(r"\d+'", token):
        size = int(token.split("'")[0])
        value = token.split("'")[1]
        if value[0] != "b":
            raise Failure(f"unparsed constant {token}")
        digits = value[1:].replace("_", "").rjust(size, "0")
        return [f"const{digit}" for digit in digits], position + 1
    name = token.rstrip() if token.startswith("\\") else token
    position += 1
    if position < len(stream) and stream[position] == "[":
        index = stream[position + 1]
        if stream[position + 2] == ":":
            part = bits(name, (int(index), int(stream[position + 3])))
            return part, position + 5
        return [f"{name}[{index}]"], position + 3
    return bits(name, widths.get(name)), position


def parse(paths):
    modules = {}
    for path in paths:
        stream = tokens(pathlib.Path(path).read_text())
        position = 0
        while position < len(stream):
            if stream[position] != "module":
                position += 1
                continue
            name = stream[position + 1]
            module = {"ports": [], "directions": {}, "widths": {}, "instances": [], "assigns": []}
            modules[name] = module
            position = stream.index(";", position) + 1
            while stream[position] != "endmodule":
                end = stream.index(";", position)
                statement = stream[position:end]
                position = end + 1
                head = statement[0]
                if head in ("input", "output", "inout", "wire"):
                    width = None
                    names = statement[1:]
                    if names and names[0] == "[":
                        width = (int(names[1]), int(names[3]))
                        names = names[5:]
                    for item in names:
                        if item == ",":
                            continue
                        module["widths"][item] = width
                        if head != "wire":
                            module["directions"][item] = head
                            module["ports"].append(item)
                elif head == "assign":
                    equal = statement.index("=")
                    left, _ = read_expression(statement, 1, module["widths"])
                    right, _ = read_expression(statement, equal + 1, module["widths"])
                    module["assigns"].append((left, right))
                else:
                    master, instance = head, statement[1]
                    pins = {}
                    index = 3
                    while index < len(statement) - 1:
                        if statement[index] == "." and statement[index + 2] == "(":
                            pin = statement[index + 1]
                            if statement[index + 3] == ")":
                                pins[pin] = []
                                index += 4
                                continue
                            nets, index = read_expression(statement, index + 3, module["widths"])
                            pins[pin] = nets
                        index += 1
                    module["instances"].append((master, instance, pins))
    return modules


def flatten(modules, top):
    cells = {}
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    def walk(name, prefix, ports):
        module = modules[name]

        def global_net(net):
            if net in ports:
                return ports[net]
            return net if net.startswith("const") else prefix + net

        for left, right in module["assigns"]:
            for a, b in zip(left, right):
                parent[find(global_net(a))] = find(global_net(b))
        for master, instance, pins in module["instances"]:
            if master in modules:
                child = modules[master]
                mapping = {}
                for pin, nets in pins.items():
                    names = bits(pin, child["widths"].get(pin))
                    for bit, net in zip(names, nets):
                        mapping[bit] = global_net(net)
                walk(master, f"{prefix}{instance}/", mapping)
            else:
                cells[prefix + instance] = (master, {pin: [global_net(net) for net in nets] for pin, nets in pins.items()})

    top_ports = {bit: bit for port in modules[top]["ports"] for bit in bits(port, modules[top]["widths"][port])}
    walk(top, "", top_ports)
    loads = {}
    for instance, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                loads.setdefault(find(net), []).append((instance, pin))
    return cells, loads, find


# CHAIN TRACE
# Each chain is followed from its scan_in through buffers and inverters to the
# next scan input, flop by flop, to scan_out. Every scan flop has only QN, so
# each one inverts, and the trace keeps the parity to predict the output.
def trace(cells, loads, find, chain):
    net = find(f"scan_in[{chain}]")
    end = find(f"scan_out[{chain}]")
    length = 0
    parity = 0
    seen = set()
    while True:
        found = []
        queue = [(net, parity)]
        visited = set()
        while queue:
            current, polarity = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            if current == end:
                found.append(("end", polarity))
            for instance, pin in loads.get(current, []):
                master, pins = cells[instance]
                if BUFFER.match(master) and pin == "A":
                    output = pins.get("Y")
                    if output:
                        queue.append((find(output[0]), polarity ^ bool(INVERTER.match(master))))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append((instance, polarity))
        if not found:
            raise Failure(f"chain {chain} stops at net {net} after {length} flops")
        if len(found) > 1:
            names = ", ".join(item[0] for item in found[:4])
            raise Failure(f"chain {chain} forks after {length} flops: {names}")
        instance, parity = found[0]
        if instance == "end":
            return length, parity
        if instance in seen:
            raise Failure(f"chain {chain} loops at {instance}")
        seen.add(instance)
        length += 1
        parity ^= 1
        output = cells[instance][1].get("QN")
        if not output:
            raise Failure(f"chain {chain}: {instance} has no QN connected")
        net = find(output[0])


# CELL MODELS
# The kit's Verilog models race in Verilator on gated clocks, so flops and
# gates come from the Liberty files through Yosys. Liberty gives the clock
# gate no function, so its model is written here: a latch open while CLK is
# low, and GCLK = CLK and the latched enable.
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def models(libraries, macros, cells, out):
    masters = {master for master, _ in cells.values()}
    physical = masters - {master for master, pins in cells.values() if pins}
    # Macros become empty boxes: their outputs reach no chain in shift mode.
    script = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    script.append(f"write_verilog -noattr {out / 'cells.v'}")
    script += ["design -reset"] + [f"read_liberty -lib {library}" for library in macros]
    script.append(f"write_verilog -noattr -blackboxes {out / 'macros.v'}")
    (out / "cells.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", str(out / "cells.ys")], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"cell models: yosys failed: {result.stderr.strip()[-400:]}")
    gates = sorted(master for master in masters if CLOCK_GATE.match(master))
    # Taps and fillers have no pins in the netlist and stay empty.
    own = [CLOCK_GATE_MODEL.format(name=name) for name in gates]
    own += [f"module {name};\nendmodule\n" for name in sorted(physical)]
    (out / "own_models.v").write_text("".join(own))
    text = (out / "cells.v").read_text() + (out / "macros.v").read_text()
    defined = set(re.findall(r"^module (\S+?)\s*\(", text, flags=re.M)) | set(gates) | physical
    missing = sorted(set(masters) - defined)
    if missing:
        raise Failure(f"no model for {', '.join(missing[:5])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the module at the level's top")
    parser.add_argument("--name", help="the level's name in the output, if not its module's")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--chains", type=int, help="chains that must exist at this level")
    parser.add_argument("--shift-sdc", required=True, help="the level's shift-mode constraints")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    label = f"scan-shift {args.name or args.top}"
    for path in args.netlist:
        print(f"{label}: netlist {os.path.abspath(path)}")
    print(f"{label}: no DEF or parasitics read, the chains are simulated from the netlists alone")

    try:
        for path in args.netlist + args.liberty + args.macro_liberty + [args.shift_sdc]:
            if not pathlib.Path(path).is_file():
                raise Failure(f"missing {path}")
        clocks = shift_clocks(args.shift_sdc)
        modules = parse(args.netlist)
        if args.top not in modules:
            raise Failure(f"no module {args.top} in {', '.join(args.netlist)}")
        top = modules[args.top]
        if "scan_in" not in top["widths"] or "scan_out" not in top["widths"]:
            raise Failure(f"{args.top} has no scan_in or scan_out port")
        count = len(bits("scan_in", top["widths"]["scan_in"]))
        if args.chains is not None and count != args.chains:
            raise Failure(f"{args.top} has {count} scan inputs, {args.chains} expected")
        cells, loads, find = flatten(modules, args.top)
        print(f"{label}: {sum(1 for _, pins in cells.values() if pins)} connected cells, scan clock on {' '.join(clocks)}")

        # Chains that do not trace are failures, but the rest still simulate.
        failures = []
        traced = {}
        for chain in range(count):
            try:
                traced[chain] = trace(cells, loads, find, chain)
            except Failure as error:
                failures.append(str(error))
                print(f"{label}: chain {chain}: FAIL {error}")
        if not traced:
            raise Failure("no chain traced")

        # SIMULATION
        models(args.liberty, args.macro_liberty, cells, out)
        chains = sorted(traced)
        cycles = max(length for length, _ in traced.values()) + EXTRA_CYCLES
        generator = random.Random(args.seed)
        patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
        (out / "scan_tb.sv").write_text(testbench(modules, args.top, count, traced, patterns, cycles, clocks))
        # Fill, decap and tap cells have no pins and are left out of the
        # simulation, because a routed top holds millions of them.
        netlists = []
        for index, path in enumerate(args.netlist):
            text = re.sub(r"^[ \t]*\S+[ \t]+\S+[ \t]*\([ \t]*\);[ \t]*\n", "",
                          pathlib.Path(path).read_text(), flags=re.M)
            netlists.append(out / f"netlist{index}.v")
            netlists[-1].write_text(text)
        build = out / "obj"
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--x-assign", "unique", "--x-initial", "unique", "-j", "2",
                   "--top-module", "scan_tb", "--Mdir", str(build), str(out / "scan_tb.sv"),
                   str(out / "cells.v"), str(out / "macros.v"), str(out / "own_models.v")] + [str(path) for path in netlists]
        with open(out / "verilate.log", "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                raise Failure(f"Verilator failed, see {out / 'verilate.log'}")
        run = subprocess.run([str(build / "Vscan_tb"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
                             capture_output=True, text=True, timeout=1800)
        (out / "simulate.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0:
            raise Failure(f"simulation exited {run.returncode}, see {out / 'simulate.log'}")
        observed = {}
        for line in run.stdout.splitlines():
            match = re.match(r"out (\d+) ([01xXzZ]+)$", line)
            if match:
                observed[int(match.group(1))] = match.group(2)[::-1]
        if len(observed) != cycles:
            raise Failure(f"simulation printed {len(observed)} of {cycles} cycles")

        # RESULT
        # The bit that enters at cycle t leaves at cycle t + length, inverted
        # when the chain holds an odd number of inversions.
        for position, chain in enumerate(chains):
            length, parity = traced[chain]
            pattern = patterns[position]
            wrong = [cycle for cycle in range(length, cycles)
                     if observed[cycle][chain] != str(pattern[cycle - length] ^ parity)]
            checked = cycles - length
            polarity = "inverted" if parity else "true"
            if wrong:
                failures.append(f"chain {chain} differs at {len(wrong)} of {checked} cycles")
                print(f"{label}: chain {chain}: FAIL {length} flops, {polarity}, "
                      f"{len(wrong)} of {checked} bits wrong, first at cycle {wrong[0]}")
            else:
                print(f"{label}: chain {chain}: pass {length} flops, {polarity}, {checked} bits out after {length} cycles")
    except (Failure, subprocess.TimeoutExpired) as error:
        print(f"{label}: FAIL {error}")
        return 1
    if failures:
        print(f"{label}: FAIL {len(failures)} of {count} chains")
        return 1
    print(f"{label}: PASS all {count} chains")
    return 0


# TESTBENCH
# The ports that carry the scan clock's waveform in the level's shift
# constraints are driven with it. Every other input is held low but test_mode,
# scan_en and the resets. Inputs change 5 ns before each rising edge.
def shift_clocks(path):
    text = pathlib.Path(path).read_text()
    match = re.search(r"create_clock\s+-name\s+scan_clk\b[^\n]*\[get_ports\s+\{?([^}\]]+)\}?\]", text)
    if not match:
        raise Failure(f"{path}: no create_clock of scan_clk on ports")
    return match.group(1).split()


def testbench(modules, top, count, traced, patterns, cycles, clocks):
    module = modules[top]
    chains = sorted(traced)
    lines = ["`timescale 1ns/1ps", "module scan_tb;", "  reg scan_clk = 0;",
             f"  reg [{count - 1}:0] scan_in = 0;", f"  wire [{count - 1}:0] scan_out;"]
    connections = []
    for port in module["ports"]:
        if module["directions"][port] != "input":
            if port == "scan_out":
                connections.append(".scan_out(scan_out)")
            continue
        size = len(bits(port, module["widths"][port]))
        if port in clocks:
            connections.append(f".{port}(scan_clk)")
        elif port == "scan_in":
            connections.append(f".{port}({port})")
        elif port in ("test_mode", "scan_en") or re.search(r"rst_n|resetn", port):
            connections.append(f".{port}({{{size}{{1'b1}}}})")
        else:
            connections.append(f".{port}({size}'d0)")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    for position, chain in enumerate(chains):
        text = "".join(map(str, reversed(patterns[position])))
        lines.append(f"  localparam bit [{cycles - 1}:0] pattern{chain} = {cycles}'b{text};")
    lines += ["  integer cycle;", "  initial begin", "    #1;",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              '      $display("out %0d %b", cycle, scan_out);']
    lines += [f"      scan_in[{chain}] = pattern{chain}[cycle];" for chain in chains]
    lines += ["      #4 scan_clk = 1;", "      #5 scan_clk = 0;", "      #1;", "    end",
              "    $finish;", "  end", "endmodule"]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import gzip
import os
import pathlib
import re
import sys

REPO = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "flow"))

# TARGETS
START_UTILIZATION = (0.52, 0.56)     # the specification's 54%, after snapping the outline to the grids
PLACED_UTILIZATION_MAX = 0.70
EDGE_TOLERANCE = 0.5                 # pin centres stand just inside the die edge
SRAM_ZONE = 38.0                     # sched_* and hist_* pins, west end of the north edge
SOUTH_PORTS = ("lane_rx", "lane_tx", "rx_clk", "rx_rst_n")
SRAM_PORTS = ("sched_", "hist_")
PIN_LAYERS = {"M3", "M5"}
SUPPLY_PIN_LAYER = "M6"
CHAIN_DOMAINS = {0: "core_clk", 1: "core_clk", 2: "core_clk", 3: "core_clk", 4: "rx_clk", 5: "rx_clk"}
ROUTING_LAYERS = {"tmx_port": ("M1", "M6"), "tmx_top": ("M1", "M7")}
MACRO_ORIENTATIONS = {"N", "S", "FN", "FS"}    # R0, R180, MY, MX
CLOCK_PORTS = ("core_clk", "rx_clk")
REPEATERS = ("BUF", "INV", "HB")
FIRST_STAGE = re.compile(r"_sync\.meta(\[\d+\])?(\$.*)?$")


class Def:
    def __init__(self, path):
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as text:
            self.text = text.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.components = {}
        self.placement = {}
        for found in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", self.section("COMPONENTS"), re.M | re.S):
            name = unescape(found.group(1))
            self.components[name] = found.group(2)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", found.group(3))
            if place:
                self.placement[name] = (int(place.group(1)) / self.units, int(place.group(2)) / self.units,
                                        place.group(3))
        self.pins = {}
        for found in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", self.section("PINS"), re.M | re.S):
            body = found.group(3)
            layer = re.search(r"\+ LAYER (\S+)", body)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
            use = re.search(r"\+ USE (\S+)", body)
            direction = re.search(r"\+ DIRECTION (\S+)", body)
            self.pins[unescape(found.group(1))] = {
                "direction": direction.group(1) if direction else None,
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.nets = {}
        for found in re.finditer(r"^\s*- (\S+)(.*?);", self.section("NETS"), re.M | re.S):
            members = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", found.group(2))]
            self.nets[unescape(found.group(1))] = members

    def section(self, name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", self.text, re.M | re.S)
        if not found:
            raise ValueError(f"the DEF has no {name} section")
        return found.group(1)


def unescape(name):
    return name.replace("\\", "")


def lef_pins(paths):
    """Direction of each pin of each cell or macro."""
    pins = {}
    for path in paths:
        master = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                pins[master][pin] = words[1]
    return pins


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        found = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def layer_number(name):
    return int(name.lstrip("M"))


class Check:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, condition, passed, failed):
        (self.passes if condition else self.failures).append(passed if condition else failed)


# UTILIZATION
def check_utilization(check, layout, lef_sizes, outline):
    core = outline["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    check.expect(START_UTILIZATION[0] <= outline["utilization"] <= START_UTILIZATION[1],
                 f"outline sized at {100 * outline['utilization']:.1f}% starting utilization of the synthesized netlist",
                 f"outline sized at {100 * outline['utilization']:.1f}% starting utilization, outside "
                 f"{100 * START_UTILIZATION[0]:.0f} to {100 * START_UTILIZATION[1]:.0f}%")
    die = layout.die
    check.expect(abs(die[2] - outline["width"]) < 1e-3 and abs(die[3] - outline["height"]) < 1e-3,
                 f"die {die[2]:.3f} x {die[3]:.3f} um as in outline.json",
                 f"die {die[2]:.3f} x {die[3]:.3f} um differs from outline.json "
                 f"({outline['width']} x {outline['height']})")
    area = sum(lef_sizes.get(master, 0.0) for master in layout.components.values())
    placed = area / core_area
    check.expect(placed <= PLACED_UTILIZATION_MAX,
                 f"placed utilization {100 * placed:.1f}%",
                 f"placed utilization {100 * placed:.1f}% is over {100 * PLACED_UTILIZATION_MAX:.0f}%")


# PINS
def check_pins(check, layout, shadow):
    width, height = layout.die[2], layout.die[3]
    wrong_side, in_shadow, outside_zone, wrong_layer, unplaced = [], [], [], [], []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            unplaced.append(name)
            continue
        x, y = pin["at"]
        south = name.startswith(SOUTH_PORTS)
        on_south = y <= EDGE_TOLERANCE
        on_north = y >= height - EDGE_TOLERANCE
        if (south and not on_south) or (not south and not on_north):
            wrong_side.append(name)
        if on_north and shadow and shadow[0] <= x <= shadow[1]:
            in_shadow.append(name)
        if name.startswith(SRAM_PORTS) and not 0.0 <= x <= SRAM_ZONE:
            outside_zone.append(name)
        if pin["layer"] not in PIN_LAYERS:
            wrong_layer.append(name)
    count = sum(1 for pin in layout.pins.values() if pin["use"] not in ("POWER", "GROUND"))
    check.expect(not unplaced, f"all {count} pins placed", f"unplaced pins: {summary(unplaced)}")
    check.expect(not wrong_side, "lanes, rx_clk and rx_rst_n on the south edge, every other pin on the north",
                 f"pins on the wrong edge: {summary(wrong_side)}")
    check.expect(not in_shadow, f"no pin in the keep-out's shadow ({shadow[0]:.3f} to {shadow[1]:.3f} um)"
                 if shadow else "no keep-out shadow on this partition",
                 f"pins in the keep-out's shadow: {summary(in_shadow)}")
    check.expect(not outside_zone, f"sched_* and hist_* within the west {SRAM_ZONE:.0f} um",
                 f"sched_* or hist_* pins outside the west {SRAM_ZONE:.0f} um: {summary(outside_zone)}")
    check.expect(not wrong_layer, "signal pins on M3 and M5",
                 f"signal pins off M3 and M5: {summary(wrong_layer)}")
    supply = [name for name, pin in layout.pins.items() if pin["use"] in ("POWER", "GROUND")]
    supply_layers = {layout.pins[name]["layer"] for name in supply}
    supply_layers |= set(re.findall(r"\+ LAYER (\S+)", supply_pin_text(layout)))
    check.expect(bool(supply) and supply_layers == {SUPPLY_PIN_LAYER},
                 f"supply pins on {SUPPLY_PIN_LAYER}",
                 f"supply pins on {sorted(filter(None, supply_layers)) or 'no layer'}, not {SUPPLY_PIN_LAYER}")


def supply_pin_text(layout):
    section = layout.section("PINS")
    return "".join(found.group(0) for found in re.finditer(r"^\s*- \S+ \+ NET \S+.*?\+ USE (?:POWER|GROUND).*?;",
                                                            section, re.M | re.S))


def summary(names):
    names = sorted(names)
    return ", ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")


# SCAN CHAINS
class Netlist:
    def __init__(self, layout, pins):
        self.layout = layout
        self.directions = pins
        self.net_of = {}
        self.driver = {}
        for net, members in layout.nets.items():
            for inst, pin in members:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    pin = unescape(pin)
                    self.net_of[(inst, pin)] = net
                    if layout.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                elif self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def direction(self, inst, pin):
        return self.directions.get(self.layout.components.get(inst, ""), {}).get(pin)

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.layout.nets.get(net, []) if inst != "PIN"]

    def through_buffers(self, net, seen=None):
        """The net and every net that buffers and inverters repeat it on."""
        seen = set() if seen is None else seen
        if net is None or net in seen:
            return seen
        seen.add(net)
        for inst, pin in self.loads(net):
            if self.layout.components[inst].startswith(REPEATERS):
                for out, direction in self.directions.get(self.layout.components[inst], {}).items():
                    if direction == "OUTPUT":
                        self.through_buffers(self.net_of.get((inst, out)), seen)
        return seen

    def clock_ports(self, net, seen=None):
        seen = set() if seen is None else seen
        if net is None or net in seen:
            return set()
        seen.add(net)
        driver = self.driver.get(net)
        if driver is None:
            return set()
        if driver[0] == "PIN":
            return {driver[1]}
        master = self.layout.components[driver[0]]
        if master.startswith(("DFF", "SDF", "DHL", "DLL")):
            return set()
        found = set()
        for pin, direction in self.directions.get(master, {}).items():
            if direction != "INPUT" or (master.startswith("ICG") and pin != "CLK"):
                continue
            found |= self.clock_ports(self.net_of.get((driver[0], pin)), seen)
        return found


def check_chains(check, layout, pins):
    netlist = Netlist(layout, pins)
    scan_flops = {name for name, master in layout.components.items() if master.startswith("SDF")}
    chained = set()
    for chain, domain in CHAIN_DOMAINS.items():
        start = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
        end = netlist.net_of.get(("PIN", f"scan_out[{chain}]"))
        members, net = [], start
        while net is not None:
            reached = netlist.through_buffers(net)
            if end in reached:
                break
            following = [inst for each in reached for inst, pin in netlist.loads(each) if pin == "SI"]
            if len(following) != 1:
                net = None
                break
            inst = following[0]
            if inst in chained or inst in members:
                net = None
                break
            members.append(inst)
            net = netlist.net_of.get((inst, "QN"))
        if not members or net is None:
            check.failures.append(f"scan chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            continue
        chained.update(members)
        domains = set()
        for inst in members:
            domains |= netlist.clock_ports(netlist.net_of.get((inst, "CLK"))) & set(CLOCK_PORTS)
        check.expect(domains == {domain},
                     f"scan chain {chain}: {len(members)} flops, all on {domain}",
                     f"scan chain {chain} is clocked by {sorted(domains) or 'no clock port'}, not {domain} alone")
        check.expect(not FIRST_STAGE.search(members[-1]),
                     f"scan chain {chain} ends on {members[-1]}, no synchronizer's first stage",
                     f"scan chain {chain} ends on a synchronizer's first stage, {members[-1]}")
    left = scan_flops - chained
    check.expect(not left, f"every one of {len(scan_flops)} scan flops is on a chain",
                 f"{len(left)} scan flops on no chain: {summary(left)}")


# MACROS AT THE TOP
def check_macros(check, layout, pins, top):
    macros = [name for name, master in layout.components.items() if master.startswith("fakeram")]
    wrong = [name for name in macros if layout.placement.get(name, (0, 0, "?"))[2] not in MACRO_ORIENTATIONS]
    check.expect(bool(macros) and not wrong, f"{top}: {len(macros)} SRAMs placed R0, MY, MX or R180",
                 f"{top}: SRAMs turned or unplaced: {summary(wrong)}" if macros else f"{top} holds no SRAM")


# ROUTING LAYERS
def check_layers(check, level, settings):
    low, high = ROUTING_LAYERS[level]
    if level == "tmx_port":
        top, bottom = settings.get("MAX_ROUTING_LAYER"), settings.get("MIN_ROUTING_LAYER")
    else:
        top, bottom = settings.get("TOP_MAX_LAYER"), settings.get("TOP_MIN_LAYER")
    good = bool(top and bottom) and top == high and layer_number(bottom) >= layer_number(low)
    check.expect(good, f"{level} routes {bottom} to {top}",
                 f"{level} routes {bottom} to {top}, not within {low} to {high} up to {high}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design and the flow settings to the floorplan targets.")
    parser.add_argument("--def", dest="layout", help="the placed DEF of tmx_port")
    parser.add_argument("--settings", default=str(REPO / "flow/tmx_port/config.mk"))
    parser.add_argument("--top", default=os.environ.get("CHECK_TOP", "tmx_top"), help="the top's name in the output")
    parser.add_argument("--top-settings", default=str(REPO / "flow/tmx_top/config.mk"))
    parser.add_argument("--top-def", help="a placed or later DEF of the top, for the SRAM orientations")
    parser.add_argument("--outline", default=str(REPO / "flow/tmx_port/outline.json"))
    args = parser.parse_args()
    if args.layout is None and args.top_def is None:
        parser.error("give --def, --top-def or both")

    import json
    import geometry

    lef_dir = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [lef_dir / "fakeram_256x128.lef"]
    pins = lef_pins(lefs)
    sizes = {}
    for path in lefs:
        master = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = float(words[1]) * float(words[3])

    check = Check()
    if args.layout is not None:
        print(f"check-floorplan: tmx_port placed DEF {os.path.abspath(args.layout)}")
        layout = Def(args.layout)
        outline = json.loads(pathlib.Path(args.outline).read_text())
        shadow = geometry.load()["shadow"]
        settings = read_settings(args.settings)
        generated = REPO / "flow/tmx_port/generated/floorplan.mk"
        if generated.exists():
            settings.update(read_settings(generated))

        check_utilization(check, layout, sizes, outline)
        check_pins(check, layout, shadow)
        if shadow:
            check.expect(f"-exclude top:{shadow[0]:.3f}-{shadow[1]:.3f}" in settings.get("PLACE_PINS_ARGS", ""),
                         "the pin placer excludes the shadow",
                         "the pin placer's settings do not exclude the shadow")
        check_chains(check, layout, pins)
        check_layers(check, "tmx_port", settings)
    check_layers(check, "tmx_top", read_settings(args.top_settings))
    if args.top_def is not None:
        print(f"check-floorplan: {args.top} DEF {os.path.abspath(args.top_def)}")
        check_macros(check, Def(args.top_def), pins, args.top)
    else:
        print("check-floorplan: no top DEF given, so no top's SRAMs judged")

    for line in check.passes:
        print(f"pass  {line}")
    for line in check.failures:
        print(f"FAIL  {line}")
    judged = ["tmx_port"] * (args.layout is not None) + [args.top] * (args.top_def is not None)
    print(f"check-floorplan: {' and '.join(judged)}, {len(check.passes)} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL  the check could not run: {error}")
        sys.exit(2)

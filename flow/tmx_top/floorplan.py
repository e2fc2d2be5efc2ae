#!/usr/bin/env python3
import importlib.util
import pathlib
import sys

FLOW = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(FLOW))
import geometry

spec = importlib.util.spec_from_file_location("port_floorplan", FLOW / "tmx_port" / "floorplan.py")
port_floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(port_floorplan)

PIN_EDGE_MARGIN = 5.0       # no pins this close to a die corner


def box(values):
    return "{" + " ".join(f"{value:.3f}" for value in values) + "}"


def span(start, end):
    return f"{start:.3f}-{end:.3f}"


def pin_regions(g):
    """North-edge spans by interface, west to east."""
    width = g["die"][2]
    sram_width = g["sram_size"][0]
    pairs = [(s["x"], s["x"] + 2 * sram_width) for s in g["srams"] if s["instance"].startswith("u_sched")]
    ends = [pair[1] for pair in pairs]
    starts = [pair[0] for pair in pairs[1:]] + [width - PIN_EDGE_MARGIN]

    regions = []
    # AHB and test pins over the west end, where tmx_ahb stands
    # Chain 24 runs from the west end to the middle of the die and chain 25 on
    # to the east end, so each of their pins stands where its chain ends.
    regions.append(("ahb", PIN_EDGE_MARGIN, pairs[0][0] - 2,
                    "ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* "
                    "ahb_hwdata* ahb_hready ahb_hrdata* ahb_hreadyout ahb_hresp "
                    "test_mode scan_en scan_in[24] scan_in[26] scan_out[26]"))

    # net_bus fans out to all four partitions. It enters midway between the
    # outer partitions' net_bus pins, which stand east of each partition's
    # middle, so that the wires to partitions 0 and 3 are equally long.
    north, _, _ = port_floorplan.pin_plan(port_floorplan.load_outline(), g)
    local = next((begin, end) for name, begin, end, _ in north if name == "net bus")
    middle = (g["ports"][0]["x"] + local[0] + g["ports"][-1]["x"] + local[1]) / 2
    net_bus = (middle - 28.0, middle + 28.0)
    regions.append(("net_bus", net_bus[0], net_bus[1], "net_bus*"))
    # Both clock muxes stand under these pins, so that in shift mode scan_clk
    # reaches them together and the two trees stay as balanced as in function.
    regions.append(("core", net_bus[1] + 1, net_bus[1] + 16,
                    "core_clk hclk scan_clk core_rst_n net_slot* hold_in hold_out scan_out[24] scan_in[25]"))

    # net_out and the scan chains of each partition over the logic east of its pair
    for port, (start, end) in enumerate(zip(ends, starts)):
        low, high = start + 2, end - 2
        reserved = (net_bus[0] - 1, net_bus[1] + 17)
        if low < reserved[1] and high > reserved[0]:
            if (low + high) / 2 < (reserved[0] + reserved[1]) / 2:
                high = reserved[0]
            else:
                low = reserved[1]
        chains = " ".join(f"scan_in[{6 * port + k}] scan_out[{6 * port + k}]" for k in range(6))
        if port == len(ends) - 1:
            chains += " scan_out[25]"
        regions.append((f"port{port}", low, high,
                        f"net_out[{96 * port + 95}:{96 * port}] net_out_valid[{port}] {chains}"))

    regions.sort(key=lambda region: region[1])
    for before, after in zip(regions, regions[1:]):
        if before[2] > after[1]:
            raise ValueError(f"pin spans {before[0]} and {after[0]} overlap")
    return regions


def write(path):
    g = geometry.load()
    die = g["die"]
    keepout = g["keepout"]
    lines = []
    add = lines.append

    # DIE
    add("# DIE")
    add(f"# Outline from the partition's {g['outline_source']} outline")
    core = [die[0], g["ports"][0]["y"], die[2], g["core_top"]]
    add("# The strip under the partitions is outside the core: lane wires only.")
    add("# The core stops short of the north edge, which keeps the last M6 strap clear")
    add("# of the vias down from the north pins and the last rail on the die.")
    add(f"initialize_floorplan -site $::env(TOP_SITE) -die_area {box(die)} -core_area {box(core)}")
    add("source $::env(TOP_PLATFORM)/openRoad/make_tracks.tcl")
    add("")

    add("proc place_fixed {instance x y orientation} {")
    add("    place_macro -macro_name $instance -location [list $x $y] -orientation $orientation")
    add("    [[ord::get_db_block] findInst $instance] setPlacementStatus FIRM")
    add("}")
    add("")

    # PARTITIONS
    add("# PARTITIONS")
    for port in g["ports"]:
        add(f"place_fixed [get_full_name [get_cells -filter \"ref_name == tmx_port\" {port['instance']}]] "
            f"{port['x']:.3f} {port['y']:.3f} {port['orientation']}")
    add("")

    # SRAM PAIRS
    add("# SRAM PAIRS")
    add("# Schedule SRAM west and history SRAM east of each pair, pins facing out,")
    add("# address, enable and clock at the south end.")
    for sram in g["srams"]:
        add(f"place_fixed [get_full_name [get_cells -filter \"ref_name == {g['sram_master']}\" {sram['instance']}.*]] "
            f"{sram['x']:.3f} {sram['y']:.3f} {sram['orientation']}")
    add("")

    # ROWS
    add("# Rows are split around a box, since taps and endcaps ignore placement blockages.")
    add("proc split_rows {area} {")
    add("    set block [ord::get_db_block]")
    add("    set dbu [$block getDbUnitsPerMicron]")
    add("    lassign [lmap value $area { expr {round($value * $dbu)} }] x0 y0 x1 y1")
    add("    foreach row [$block getRows] {")
    add("        set row_box [$row getBBox]")
    add("        if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1} continue")
    add("        if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue")
    add("        set site [$row getSite]")
    add("        set site_width [$site getWidth]")
    add("        set name [$row getName]")
    add("        set orient [$row getOrient]")
    add("        lassign [$row getOrigin] x y")
    add("        set west_sites [expr {max(0, ($x0 - $x) / $site_width)}]")
    add("        set east_x [expr {$x + (($x1 - $x + $site_width - 1) / $site_width) * $site_width}]")
    add("        set east_sites [expr {max(0, ([$row_box xMax] - $east_x) / $site_width)}]")
    add("        odb::dbRow_destroy $row")
    add("        if {$west_sites > 0} {")
    add("            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_width")
    add("        }")
    add("        if {$east_sites > 0} {")
    add("            odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_width")
    add("        }")
    add("    }")
    add("}")
    add("")

    # KEEP-OUT
    add("# KEEP-OUT")
    add("# The chip's thermal and process monitor: no cell and no wire of the top.")
    keepout_box = [keepout["x0"], keepout["y0"], keepout["x1"], keepout["y1"]]
    add(f"set keepout {box(keepout_box)}")
    add("create_blockage -region $keepout")
    add("set block [ord::get_db_block]")
    add("set dbu [$block getDbUnitsPerMicron]")
    add("foreach layer {M1 M2 M3 M4 M5 M6 M7} {")
    add("    set tech_layer [[ord::get_db_tech] findLayer $layer]")
    add("    odb::dbObstruction_create $block $tech_layer {*}[lmap value $keepout { expr {round($value * $dbu)} }]")
    add("}")
    add("")
    add("split_rows $keepout")
    add("")

    # CHANNELS BETWEEN PARTITIONS
    add("# CHANNELS BETWEEN PARTITIONS")
    add("# Row pieces here are too short for taps, so the gaps carry no rows.")
    ports = g["ports"]
    for left, right in zip(ports, ports[1:]):
        gap = [left["x"] + left["width"], left["y"], right["x"], left["y"] + left["height"]]
        add(f"split_rows {box(gap)}")
    add("")

    # SUPPLY STRAPS
    add("# SUPPLY STRAPS")
    add("# Strap centres on M7, so that every drop point of the chip grid lands on a strap of its net")
    straps = g["m7_straps"]
    add(f"set m7_straps {{width {straps['width']:.3f} pitch {straps['pitch']:.3f} "
        f"vdd {straps['x']['VDD']:.3f} vss {straps['x']['VSS']:.3f}}}")
    add("")

    # NORTH PINS
    add("# NORTH PINS")
    add("# Ports by name, with a bit range such as net_out[191:96] spelled out")
    add("proc port_range {patterns} {")
    add("    set ports {}")
    add("    foreach pattern $patterns {")
    add("        if {[regexp {^(\\w+)\\[(\\d+):(\\d+)\\]$} $pattern -> base high low]} {")
    add("            for {set bit $low} {$bit <= $high} {incr bit} {")
    add("                lappend ports [get_ports \"$base\\\\\\[$bit\\\\\\]\"]")
    add("            }")
    add("        } else {")
    add("            lappend ports {*}[get_ports $pattern]")
    add("        }")
    add("    }")
    add("    return $ports")
    add("}")
    add("")
    for name, start, end, pattern in pin_regions(g):
        add(f"set_io_pin_constraint -region top:{span(start, end)} -pin_names [port_range {{{pattern}}}]")
    add("")

    text = "\n".join(lines) + "\n"
    pathlib.Path(path).write_text(text)


if __name__ == "__main__":
    write(sys.argv[1])

#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import os
import pathlib
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent
REPO = HERE.parent.parent
sys.path.insert(0, str(REPO / "flow"))

OUTLINE_FILE = HERE / "outline.json"
GENERATED = HERE / "generated"

# TARGETS
UTILIZATION = 0.54
ASPECT = 1.5                # width over height

# GRIDS
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
# Partition width on a common multiple of the site and the M3 and M5 pitches,
# height on a common multiple of the row and the M4 pitch, so that every copy
# at the top lands its pins and rows on the top's own grids.
WIDTH_GRID = 0.432
HEIGHT_GRID = 2.16
CORE_MARGIN_X = 0.864       # 16 sites
CORE_MARGIN_Y = 1.08        # 4 rows

# PINS
CORNER_KEEP = 0.5           # no pin this close to a corner
GROUP_GAP = 0.5             # between neighbouring pin groups
SCAN_SWAP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
                name = None
    return sizes


def netlist_cells(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    cells = {}
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(")
    with opener(path, "rt") as text:
        for line in text:
            found = pattern.match(line)
            if found:
                cells[found.group(1)] = cells.get(found.group(1), 0) + 1
    return cells


def scan_area(cells, sizes):
    """Cell area after the scan swap, in um2."""
    area = 0.0
    for cell, count in cells.items():
        base, _, flavour = cell.partition("_ASAP7_75t_")
        if base in SCAN_SWAP:
            cell = f"{SCAN_SWAP[base]}_ASAP7_75t_{flavour}"
        area += sizes[cell] * count
    return area


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def snap_near(value, grid):
    return round(value / grid) * grid


def make_outline(netlist):
    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    sizes = lef_sizes(sorted(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef")))
    cells = netlist_cells(netlist)
    area = scan_area(cells, sizes)

    # CORE
    # The plan's rule (section Partition outline): a core W = sqrt(1.5 A / 0.54) wide and
    # H = W / 1.5 tall. The height snaps to the nearest step of its grid, which keeps the
    # outline nearest 1.5:1; the width then snaps down or up, whichever brings the
    # utilization nearer the target. The die adds the margins, multiples of the same grids.
    ideal_width = math.sqrt(ASPECT * area / UTILIZATION)
    core_height = snap_near(ideal_width / ASPECT, HEIGHT_GRID)
    fitting_width = area / (UTILIZATION * core_height)
    choices = []
    for core_width in (snap_down(fitting_width, WIDTH_GRID), snap_up(fitting_width, WIDTH_GRID)):
        utilization = area / (core_width * core_height)
        choices.append((abs(utilization - UTILIZATION), round(core_width + 2 * CORE_MARGIN_X, 3),
                        round(core_height + 2 * CORE_MARGIN_Y, 3)))
    _, width, height = min(choices)

    core = [CORE_MARGIN_X, CORE_MARGIN_Y,
            round(width - CORE_MARGIN_X, 3), round(height - CORE_MARGIN_Y, 3)]
    core_box_area = (core[2] - core[0]) * (core[3] - core[1])
    return {
        "width": width,
        "height": height,
        "core": core,
        "cells": sum(cells.values()),
        "cell_area_with_scan_um2": round(area, 1),
        "core_area_um2": round(core_box_area, 1),
        "utilization": round(area / core_box_area, 4),
    }


def load_outline():
    return json.loads(OUTLINE_FILE.read_text())


def shares(span, groups):
    """Split an edge span among pin groups in proportion to their pin counts."""
    start, end = span
    total = sum(count for _, count, _ in groups)
    room = end - start - GROUP_GAP * (len(groups) - 1)
    regions = []
    for name, count, patterns in groups:
        length = room * count / total
        regions.append((name, round(start, 3), round(start + length, 3), patterns))
        start += length + GROUP_GAP
    return regions


def pin_plan(outline, geometry):
    width = outline["width"]
    sched = geometry["sched_pins"]
    hist = geometry["hist_pins"]
    shadow = geometry["shadow"]

    # NORTH EDGE
    # sched_* and hist_* sit under the partition's own SRAM pair at the west end.
    north = [
        ("schedule SRAM", round(sched[0] + CORNER_KEEP, 3), round(sched[1] - GROUP_GAP / 2, 3),
         ["sched_word*", "sched_valid"]),
        ("history SRAM", round(hist[0] + GROUP_GAP / 2, 3), round(hist[1], 3),
         ["hist_*"]),
    ]
    # The rest of the top-facing buses go east of the keep-out's shadow, which
    # every copy keeps free because the partition is hardened once.
    east_start = max(hist[1], shadow[1] if shadow else 0.0) + GROUP_GAP
    north += shares((east_start, width - CORNER_KEEP), [
        ("net bus", 256, ["net_bus*"]),
        ("clock, reset, configuration, status and test", 63,
         ["core_clk", "core_rst_n", "cfg_*", "sts_*", "frz_req*",
          "scan_clk", "test_mode", "scan_en", "scan_in*", "scan_out*"]),
        ("net out", 97, ["net_out*"]),
    ])

    # SOUTH EDGE
    # TX on the west under the history pins, RX on the east under net_out.
    middle = width / 2
    south = [
        ("TX lanes", CORNER_KEEP, round(middle - 1.0, 3), ["lane_tx*"]),
        ("rx clock and reset", round(middle - 0.75, 3), round(middle + 0.75, 3), ["rx_clk", "rx_rst_n"]),
        ("RX lanes", round(middle + 1.0, 3), round(width - CORNER_KEEP, 3), ["lane_rx*"]),
    ]
    return north, south, shadow


def write_pins(outline, geometry):
    north, south, shadow = pin_plan(outline, geometry)
    lines = [
        "# Written by flow/tmx_port/floorplan.py from outline.json and flow/geometry.py; edit the generator.",
        "",
    ]
    for edge, title, regions in (("top", "NORTH EDGE", north), ("bottom", "SOUTH EDGE", south)):
        lines.append(f"# {title}")
        for name, begin, end, patterns in regions:
            lines.append(f"# {name}")
            lines.append(f"set_io_pin_constraint -region {edge}:{begin:.3f}-{end:.3f} \\")
            lines.append(f"    -pin_names [get_ports {{{' '.join(patterns)}}}]")
        lines.append("")
    GENERATED.mkdir(exist_ok=True)
    (GENERATED / "pins.tcl").write_text("\n".join(lines))

    # Settings for the flow: the outline and the edges closed to pins.
    core = outline["core"]
    exclude = ["-exclude left:*", "-exclude right:*"]
    if shadow:
        exclude.insert(0, f"-exclude top:{shadow[0]:.3f}-{shadow[1]:.3f}")
    settings = [
        "# Written by flow/tmx_port/floorplan.py from outline.json and flow/geometry.py; edit the generator.",
        f"export DIE_AREA = 0 0 {outline['width']:.3f} {outline['height']:.3f}",
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}",
        f"export PLACE_PINS_ARGS = {' '.join(exclude)}",
        f"export PIN_SHADOW = {shadow[0]:.3f} {shadow[1]:.3f}" if shadow else "export PIN_SHADOW =",
        "",
    ]
    (GENERATED / "floorplan.mk").write_text("\n".join(settings))


def main():
    parser = argparse.ArgumentParser(description="Outline and pin plan of tmx_port.")
    sub = parser.add_subparsers(dest="command", required=True)
    outline = sub.add_parser("outline", help="size the outline from a synthesized netlist")
    outline.add_argument("netlist")
    outline.add_argument("--write", action="store_true", help="replace outline.json")
    sub.add_parser("tcl", help="write the pin constraints and flow settings")
    args = parser.parse_args()

    if args.command == "outline":
        result = make_outline(args.netlist)
        json.dump(result, sys.stdout, indent=2)
        sys.stdout.write("\n")
        if args.write:
            text = json.dumps(result, indent=2) + "\n"
            if not OUTLINE_FILE.exists() or OUTLINE_FILE.read_text() != text:
                OUTLINE_FILE.write_text(text)
        return

    import geometry
    write_pins(load_outline(), geometry.load())


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

SLVT_SHARE_MAX = 28.0
HOLD_SHARE_MAX = 8.0                # percent of standard-cell area, strictly under
START_UTILIZATION = (52.0, 56.0)    # 54% after snapping the outline to the grids
CHANNEL_MAX = 12.0                  # um
NOT_STANDARD = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# The hold repair names each buffer it inserts hold<N>; no other step uses the prefix.
HOLD_BUFFER = re.compile(r"^(.*/)?hold\d+$")


class Failure(Exception):
    pass


# LEF AND DEF
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    if not pathlib.Path(path).is_file():
        raise Failure(f"missing {path}")
    text = pathlib.Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Failure(f"{path}: no UNITS line")
    scale = float(units.group(1))
    rows = [(match.group(1), int(match.group(2)) * int(match.group(3)))
            for match in re.finditer(r"^ROW \S+ (\S+) \S+ \S+ \S+ DO (\d+) BY (\d+)", text, re.M)]
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise Failure(f"{path}: unparsed component '{' '.join(words[:4])}'")
        name, master = words[1], words[2]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        location = None
        if place:
            location = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))
        components.append((name.replace("\\", ""), master, location))
    if len(components) != int(section.group(1)):
        raise Failure(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return rows, components


# CELL MIX
def cell_mix(label, components, sizes, check):
    cells = 0
    slvt = 0
    area = 0.0
    hold_area = 0.0
    holds = 0
    for name, master, _ in components:
        if NOT_STANDARD.match(master) or master not in sizes or not re.search(r"_ASAP7_75t_(R|L|SL)$", master):
            continue
        width, height = sizes[master]
        cells += 1
        area += width * height
        slvt += master.endswith("_SL")
        if HOLD_BUFFER.match(name):
            holds += 1
            hold_area += width * height
    unknown = sorted({master for _, master, _ in components if master not in sizes})
    if unknown:
        raise Failure(f"{label}: no LEF size for {', '.join(unknown[:5])}")
    if not cells:
        raise Failure(f"{label}: no standard cells")
    slvt_share = 100.0 * slvt / cells
    hold_share = 100.0 * hold_area / area
    check(slvt_share <= SLVT_SHARE_MAX,
          f"{label} SLVT {slvt} of {cells} cells, {slvt_share:.2f}% (at most {SLVT_SHARE_MAX:.0f}%)")
    check(hold_share < HOLD_SHARE_MAX,
          f"{label} hold buffers {holds} cells of {hold_area:.1f} um2, {hold_share:.2f}% of {area:.1f} um2 "
          f"standard-cell area (under {HOLD_SHARE_MAX:.0f}%)")
    return area


# PARTITION
def check_partition(args, sizes, check):
    print(f"check-targets: tmx_port DEF {os.path.abspath(args.port_def)}")
    _, components = read_def(args.port_def)
    cell_mix("tmx_port", components, sizes, check)
    print(f"check-targets: tmx_port floorplan DEF {os.path.abspath(args.port_floorplan_def)}")
    rows, components = read_def(args.port_floorplan_def)
    start_area = sum(sizes[master][0] * sizes[master][1] for _, master, _ in components
                     if not NOT_STANDARD.match(master) and master in sizes)
    if not rows:
        raise Failure(f"{args.port_floorplan_def}: no rows")
    rows = sum(sites * sizes[site][0] * sizes[site][1] for site, sites in rows)
    utilization = 100.0 * start_area / rows
    check(START_UTILIZATION[0] <= utilization <= START_UTILIZATION[1],
          f"tmx_port starting utilization {utilization:.2f}% ({start_area:.1f} of {rows:.1f} um2 of rows "
          f"in {args.port_floorplan_def}; {START_UTILIZATION[0]:.0f}% to {START_UTILIZATION[1]:.0f}%)")


# TOP
def check_top(args, sizes, check):
    top = args.top
    print(f"check-targets: {top} DEF {os.path.abspath(args.top_def)}")
    _, components = read_def(args.top_def)
    cell_mix(top, components, sizes, check)

    # CHANNELS
    # Between neighbouring partitions, and from the partitions' north edge
    # to the SRAM row above them.
    ports = sorted((location[0], location[1], master) for _, master, location in components
                   if master == "tmx_port" and location)
    srams = [(location[0], location[1], master) for _, master, location in components
             if master.startswith("fakeram") and location]
    if len(ports) != 4 or len(srams) != 8:
        raise Failure(f"{top}: {len(ports)} placed partitions and {len(srams)} placed SRAMs, 4 and 8 expected")
    width, height = sizes["tmx_port"]
    for (x, y, _), (next_x, _, _) in zip(ports, ports[1:]):
        gap = next_x - (x + width)
        check(0 <= gap <= CHANNEL_MAX, f"{top} channel between partitions at x = {x + width:.3f} um: "
                                       f"{gap:.3f} um (at most {CHANNEL_MAX:.0f} um)")
    north = max(y + height for _, y, _ in ports)
    sram_south = min(y for _, y, _ in srams)
    gap = sram_south - north
    check(0 <= gap <= CHANNEL_MAX, f"{top} channel from the partitions to the SRAM row: {gap:.3f} um "
                                   f"(at most {CHANNEL_MAX:.0f} um)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port-def", help="the partition's final or latest DEF")
    parser.add_argument("--port-floorplan-def")
    parser.add_argument("--top", default="tmx_top", help="the top's name in the output")
    parser.add_argument("--top-def", help="the top's final or latest DEF")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    if args.port_def is None and args.top_def is None:
        parser.error("give --port-def, --top-def or both")
    if (args.port_def is None) != (args.port_floorplan_def is None):
        parser.error("--port-def and --port-floorplan-def go together")

    failures = []

    def check(condition, message):
        print(f"check-targets: {'pass' if condition else 'FAIL'} {message}")
        if not condition:
            failures.append(message)

    try:
        sizes = lef_sizes(args.lef)

        if args.port_def is not None:
            check_partition(args, sizes, check)
        else:
            print("check-targets: tmx_port not judged here, see make check-targets-port")
        if args.top_def is not None:
            check_top(args, sizes, check)
        else:
            print("check-targets: no top judged here, see make check-targets-top")
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"check-targets: FAIL cannot judge: {error}")
        return 1

    if failures:
        print(f"check-targets: FAIL {len(failures)} targets missed")
        return 1
    judged = ["tmx_port"] * (args.port_def is not None) + [args.top] * (args.top_def is not None)
    print(f"check-targets: PASS {' and '.join(judged)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
import geometry

BLOCK_START = re.compile(r"^sources\.VDD = \[$")
BLOCK_END = re.compile(r"^\]$")
PER_LINE = 4


def source_lines(drops):
    lines = []
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        points = [f'["M7", {x:.1f}, {y:.1f}]' for x, y in drops[net]]
        for start in range(0, len(points), PER_LINE):
            lines.append("    " + ", ".join(points[start:start + PER_LINE]) + ",")
        lines.append("]")
    return lines


def split_config(text):
    """The config's lines before, inside and after its two sources lists."""
    lines = text.splitlines()
    start = next((index for index, line in enumerate(lines) if BLOCK_START.match(line)), None)
    if start is None:
        raise SystemExit("no sources.VDD list in the configuration")
    end = start
    closed = 0
    while closed < 2:
        end += 1
        if end >= len(lines):
            raise SystemExit("the sources lists are not closed")
        if BLOCK_END.match(lines[end]):
            closed += 1
    return lines[:start], lines[start:end + 1], lines[end + 1:]


def def_straps(path):
    """M7 rectangles of each supply net in a DEF, in um."""
    text = pathlib.Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    for block in section.split("\n    - ")[1:]:
        net = block.split()[0]
        boxes = straps.setdefault(net, [])
        for match in re.finditer(r"M7 (\d+) (?:\+ SHAPE \w+ )?\( (\S+) (\S+) \) \( (\S+) (\S+) \)", block):
            half = int(match.group(1)) / 2
            x0, y0 = int(match.group(2)), int(match.group(3))
            x1 = x0 if match.group(4) == "*" else int(match.group(4))
            y1 = y0 if match.group(5) == "*" else int(match.group(5))
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            boxes.append(tuple(value / scale for value in box))
    return straps


def via_top_layers(text):
    """Highest metal of each via that the DEF defines."""
    tops = {}
    if "\nVIAS" in text:
        section = text[text.index("\nVIAS"):text.index("\nEND VIAS")]
        for block in section.split("\n    - ")[1:]:
            metals = [int(number) for number in re.findall(r"\bM(\d+)\b", block)]
            if metals:
                tops[block.split()[0]] = max(metals)
    return tops


def strip_shapes(path, ports):
    """Supply wires on M3 to M5, and vias that land on them, in the strip under a partition."""
    text = pathlib.Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tops = via_top_layers(text)
    strips = [(port["x"], 0.0, port["x"] + port["width"], port["y"]) for port in ports]
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    found = []
    for block in section.split("\n    - ")[1:]:
        net = block.split()[0]
        for segment in re.split(r"\bNEW\b|\+ ROUTED\b", block)[1:]:
            layer = re.match(r"\s*M(\d+) (\d+)", segment)
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
            via = re.search(r"\)\s+(\w+)\s*$", segment.strip().rstrip(";").strip())
            if not layer or not points:
                continue
            half = int(layer.group(2)) / 2
            x0, y0 = int(points[0][0]), int(points[0][1])
            if via:
                name = via.group(1)
                top = tops.get(name)
                if top is None:
                    numbers = re.findall(r"\d", name)
                    top = int(max(numbers[:2])) if numbers else 9
                if not 3 <= top <= 6:
                    continue
                box = (x0, y0, x0, y0)
                label = f"via {name}"
            else:
                if not 3 <= int(layer.group(1)) <= 5 or len(points) < 2:
                    continue
                x1 = x0 if points[1][0] == "*" else int(points[1][0])
                y1 = y0 if points[1][1] == "*" else int(points[1][1])
                if x0 == x1:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                else:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                label = f"M{layer.group(1)} wire"
            box = tuple(value / scale for value in box)
            for strip in strips:
                if box[0] <= strip[2] and strip[0] <= box[2] and box[1] < strip[3] and strip[1] < box[3]:
                    found.append(f"{net} {label} at ({box[0]:.3f}, {box[1]:.3f})")
                    break
    return found


def check_layout(drops, path):
    """Each point must lie on an M7 strap of its net, clear of the strap's edges."""
    straps = def_straps(path)
    margin = 0.01
    missed = []
    for net, points in drops.items():
        for x, y in points:
            if not any(x0 + margin <= x <= x1 - margin and y0 <= y <= y1 for x0, y0, x1, y1 in straps.get(net, [])):
                missed.append(f"{net} ({x}, {y})")
    return missed


def main():
    parser = argparse.ArgumentParser(description="Power sources of the top's sign-off, from the floorplan geometry")
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("config", help="the top's sign-off configuration")
    parser.add_argument("--def", dest="layout", help="also find every point on an M7 strap of its net in this DEF")
    args = parser.parse_args()

    drops = geometry.load()["drops"]
    ports = geometry.load()["ports"]
    path = pathlib.Path(args.config)
    before, block, after = split_config(path.read_text())
    wanted = source_lines(drops)

    if args.action == "write":
        path.write_text("\n".join(before + wanted + after) + "\n")
        print(f"{path}: {len(drops['VDD'])} VDD and {len(drops['VSS'])} VSS sources")
    elif block != wanted:
        print(f"FAIL {path}: the power sources differ from the floorplan geometry; "
              f"run flow/tmx_top/power_sources.py write {path}")
        return 1

    if args.layout:
        missed = check_layout(drops, args.layout)
        if missed:
            print(f"FAIL {len(missed)} drop points lie on no M7 strap of their net in {args.layout}: "
                  + ", ".join(missed[:6]))
            return 1
        print(f"power sources: all {sum(len(points) for points in drops.values())} drop points lie on M7 straps of their net")
        # The lane wires run on M3 and M5 through the strip under each partition.
        intruders = strip_shapes(args.layout, ports)
        if intruders:
            print(f"FAIL {len(intruders)} supply shapes on the lane layers lie in the strip under a partition in {args.layout}: "
                  + ", ".join(intruders[:6]))
            return 1
        print("power sources: the strips under the partitions hold no supply shape on the lane layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())

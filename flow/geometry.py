#!/usr/bin/env python3
import json
import math
import pathlib
import sys

REPO = pathlib.Path(__file__).resolve().parent.parent
OUTLINE_FILE = REPO / "flow" / "tmx_port" / "outline.json"

# PARTITION ESTIMATE
PORT_WIDTH_ESTIMATE = 101.0
PORT_HEIGHT_ESTIMATE = 67.0
PORT_COUNT = 4

# MARGINS AND CHANNELS
LANE_MARGIN = 2.0           # under the partitions, for the lane pins' wires
TOP_MARGIN = 2.0
NORTH_PIN_ROWS = 4          # rows between the core and the north pins
CHANNEL = 12.0              # between partitions and above them
ASPECT = 3.5

# SRAM
SRAM_MASTER = "fakeram_256x128"
SRAM_WIDTH = 16.72
SRAM_HEIGHT = 84.0
SRAM_PIN_ZONE = 38.0        # west end of the partition's north edge
SRAM_PIN_PITCH = 0.288      # M4 pins on the macro's west edge
SRAM_PIN_FIRST = 0.060      # centre of rd_out[0] above the macro's south edge

# KEEP-OUT
KEEPOUT_SIZE = 20.0
KEEPOUT_CENTER = 0.60       # of the die width
KEEPOUT_INTO_SRAM_ROW = 8.0
SHADOW_MARGIN = 3.0

# SUPPLY GRID
M7_STRAP_WIDTH = 0.544
M7_STRAP_PITCH = 10.0
M7_VDD_X = 5.0              # VSS straps half a pitch further east
DROP_PITCH = 40.0           # chip grid drop points, each way
DROP_VDD = (25.0, 20.0)
DROP_VSS = (40.0, 40.0)

# GRIDS
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH = 0.048
M4_OFFSET = 0.012
# Partition origins sit on a common multiple of the site and the M3 and M5
# pitches, so that every copy sees its pins on the top's tracks.
PORT_X_GRID = 0.432


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_near(value, grid):
    return round(value / grid) * grid


def port_outline():
    """Partition width and height: the hardened outline once it exists."""
    if OUTLINE_FILE.exists():
        data = json.loads(OUTLINE_FILE.read_text())
        return float(data["width"]), float(data["height"]), str(OUTLINE_FILE.relative_to(REPO))
    return PORT_WIDTH_ESTIMATE, PORT_HEIGHT_ESTIMATE, "estimate"


def sram_y_on_track(y_min):
    """Lowest y at or above y_min that puts a mirrored SRAM's pins on M4 tracks.

    MX and R180 flip the macro about its middle, so the first pin sits
    SRAM_PIN_FIRST below the top edge.
    """
    pin_from_bottom = SRAM_HEIGHT - SRAM_PIN_FIRST
    y = snap_down(y_min, M4_PITCH)
    while True:
        phase = (y + pin_from_bottom - M4_OFFSET) / M4_PITCH
        if abs(phase - round(phase)) < 1e-6 and y >= y_min - 1e-9:
            return round(y, 3)
        y = round(y + M4_PITCH / 2, 3)


def strap_clear_of(x, keepout):
    """Centre of the strap nearest x, on the same net, whose edges stay out of the keep-out."""
    half = M7_STRAP_WIDTH / 2
    step = 1
    while True:
        for candidate in (x - step * M7_STRAP_PITCH, x + step * M7_STRAP_PITCH):
            if candidate + half < keepout["x0"] or candidate - half > keepout["x1"]:
                return candidate
        step += 1


def compute():
    port_width, port_height, outline_source = port_outline()

    # OUTLINE
    port_y = snap_up(LANE_MARGIN, ROW_HEIGHT)
    port_top = port_y + port_height
    sram_y = sram_y_on_track(port_top + CHANNEL - M4_PITCH)
    if sram_y - port_top > CHANNEL:
        sram_y = round(sram_y - M4_PITCH, 3)
    sram_top = sram_y + SRAM_HEIGHT
    height = snap_up(sram_top + TOP_MARGIN, ROW_HEIGHT)
    width = snap_near(ASPECT * height, SITE_WIDTH)

    # PARTITION ROW
    # The pitch is rounded down, so the gap between partitions never exceeds the channel.
    port_pitch = snap_down(port_width + CHANNEL, PORT_X_GRID)
    row_width = (PORT_COUNT - 1) * port_pitch + port_width
    row_x = snap_near((width - row_width) / 2, PORT_X_GRID)
    ports = []
    for index in range(PORT_COUNT):
        x = round(row_x + index * port_pitch, 3)
        ports.append({
            "instance": f"u_port{index}",
            "x": x,
            "y": round(port_y, 3),
            "width": port_width,
            "height": port_height,
            "orientation": "R0",
        })

    # SRAM PAIRS
    # Schedule SRAM on the west, history SRAM on the east, back to back. Each
    # faces its pin edge outward to the top logic beside the pair, and both
    # are flipped so that address, enable and clock come to the south end.
    pair_offset = snap_near((SRAM_PIN_ZONE - 2 * SRAM_WIDTH) / 2, SITE_WIDTH)
    srams = []
    for index, port in enumerate(ports):
        sched_x = round(port["x"] + pair_offset, 3)
        hist_x = round(sched_x + SRAM_WIDTH, 3)
        srams.append({"instance": f"u_sched{index}", "port": index, "x": sched_x,
                      "y": sram_y, "orientation": "MX", "pin_edge": "west",
                      "pin_x": sched_x})
        srams.append({"instance": f"u_hist{index}", "port": index, "x": hist_x,
                      "y": sram_y, "orientation": "R180", "pin_edge": "east",
                      "pin_x": round(hist_x + SRAM_WIDTH, 3)})

    # KEEP-OUT
    center_x = KEEPOUT_CENTER * width
    keepout = {
        "x0": round(center_x - KEEPOUT_SIZE / 2, 3),
        "y0": round(port_top, 3),
        "x1": round(center_x + KEEPOUT_SIZE / 2, 3),
        "y1": round(port_top + KEEPOUT_SIZE, 3),
    }

    # SHADOW ON THE PARTITION EDGE
    shadow_port = None
    shadow = None
    for index, port in enumerate(ports):
        if keepout["x1"] > port["x"] and keepout["x0"] < port["x"] + port_width:
            shadow_port = index
            shadow = [round(max(0.0, keepout["x0"] - port["x"] - SHADOW_MARGIN), 3),
                      round(min(port_width, keepout["x1"] - port["x"] + SHADOW_MARGIN), 3)]

    # SUPPLY STRAPS AND DROP POINTS
    # Points off the die or below the core have no strap under them.
    straps = {"VDD": M7_VDD_X, "VSS": M7_VDD_X + M7_STRAP_PITCH / 2}
    drops = {}
    for net, (first_x, first_y) in (("VDD", DROP_VDD), ("VSS", DROP_VSS)):
        points = []
        x = first_x
        while x + M7_STRAP_WIDTH / 2 <= width:
            y = first_y
            while y < height:
                inside = keepout["x0"] <= x <= keepout["x1"] and keepout["y0"] <= y <= keepout["y1"]
                if port_y < y < height - NORTH_PIN_ROWS * ROW_HEIGHT:
                    # The top draws no strap in the keep-out, so a point there is assumed moved along its row to the nearest strap of its net clear of it.
                    points.append([round(strap_clear_of(x, keepout) if inside else x, 3), round(y, 3)])
                y += DROP_PITCH
            x += DROP_PITCH
        drops[net] = sorted(points)

    geometry = {
        "outline_source": outline_source,
        "die": [0.0, 0.0, round(width, 3), round(height, 3)],
        "core_top": round(height - NORTH_PIN_ROWS * ROW_HEIGHT, 3),
        "port_pitch": round(port_pitch, 3),
        "port_gap": round(port_pitch - port_width, 3),
        "channel": round(sram_y - port_top, 3),
        "ports": ports,
        "srams": srams,
        "sram_master": SRAM_MASTER,
        "sram_size": [SRAM_WIDTH, SRAM_HEIGHT],
        "sram_row": [round(sram_y, 3), round(sram_top, 3)],
        "keepout": keepout,
        "shadow_port": shadow_port,
        # Partition-local x span of the north edge that carries no pins on any copy.
        "shadow": shadow,
        # Partition-local x spans of the north edge for sched_* and hist_* pins.
        "sched_pins": [0.0, round(pair_offset + SRAM_WIDTH, 3)],
        "hist_pins": [round(pair_offset + SRAM_WIDTH, 3), SRAM_PIN_ZONE],
        "sram_pin_x_local": {"sched": pair_offset,
                             "hist": round(pair_offset + 2 * SRAM_WIDTH, 3)},
        # M7 strap centres: the first of each net, then every pitch.
        "m7_straps": {"width": M7_STRAP_WIDTH, "pitch": M7_STRAP_PITCH, "x": straps},
        "drops": drops,
    }
    check(geometry)
    return geometry


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(geometry):
    die = geometry["die"]
    keepout = geometry["keepout"]
    box = [keepout["x0"], keepout["y0"], keepout["x1"], keepout["y1"]]
    width, height = geometry["sram_size"]
    for sram in geometry["srams"]:
        sram_box = [sram["x"], sram["y"], sram["x"] + width, sram["y"] + height]
        if overlaps(sram_box, box):
            raise ValueError(f"{sram['instance']} stands on the keep-out")
        if sram_box[2] > die[2] or sram_box[3] > die[3]:
            raise ValueError(f"{sram['instance']} leaves the die")
    for port in geometry["ports"]:
        port_box = [port["x"], port["y"], port["x"] + port["width"], port["y"] + port["height"]]
        if overlaps(port_box, box):
            raise ValueError(f"keep-out covers {port['instance']}")
    if geometry["core_top"] < geometry["sram_row"][1]:
        raise ValueError("the SRAM row reaches past the core")
    if geometry["port_gap"] > CHANNEL or geometry["channel"] > CHANNEL:
        raise ValueError("a channel is wider than 12 um")
    if geometry["ports"][0]["x"] < 0 or geometry["ports"][-1]["x"] + geometry["ports"][-1]["width"] > die[2]:
        raise ValueError("the partition row does not fit the die")
    if geometry["shadow"] and geometry["shadow"][0] < SRAM_PIN_ZONE:
        raise ValueError("the keep-out's shadow reaches the sched and hist pins")
    straps = geometry["m7_straps"]
    for net, points in geometry["drops"].items():
        for x, y in points:
            phase = (x - straps["x"][net]) / straps["pitch"]
            if abs(phase - round(phase)) > 1e-6:
                raise ValueError(f"{net} drop point ({x}, {y}) misses the {net} straps")
            if not (0 <= x <= die[2] and 0 <= y <= die[3]):
                raise ValueError(f"{net} drop point ({x}, {y}) lies off the die")
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                raise ValueError(f"{net} drop point ({x}, {y}) lies in the keep-out")


GEOMETRY = None


def load():
    global GEOMETRY
    if GEOMETRY is None:
        GEOMETRY = compute()
    return GEOMETRY


if __name__ == "__main__":
    json.dump(load(), sys.stdout, indent=2)
    sys.stdout.write("\n")

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_check.py
# Placed layouts held to floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict, deque

# ============================================================================
# Targets
# ============================================================================

UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE_PCT = 3.0
MACRO_HALO_UM = 20.0
PIN_CHANNEL_MIN_UM = 40.0
LANE_CHANNEL_MAX_UM = 50.0
DIE_ASPECT = 1.25
DIE_ASPECT_TOLERANCE = 0.01
DIE_AREA_MAX_UM2 = 7.0e6
LANE_PIN_FIELD_SHARE = 0.25
SW_CORNER_SHARE = 0.10

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
               "TopMetal1", "TopMetal2"]
LEVEL_LAYERS = {
    "tfb_lane": {"signal": "Metal5", "supply": "TopMetal1", "clock": "Metal2-Metal5"},
    "tfb_top": {"signal": "TopMetal2", "supply": "TopMetal2", "clock": "Metal5-TopMetal1"},
}
CLOCK_LAYER_SHARE = 0.90
CLOCK_RULE_FACTOR = 2.0
LANE_PLACEMENT = {
    "u_lane0": ("N", "west", "south"),
    "u_lane1": ("FN", "east", "south"),
    "u_lane2": ("FS", "west", "north"),
    "u_lane3": ("S", "east", "north"),
}
LEVEL_MEMORIES = {
    "tfb_lane": {"RM_IHPSG13_2P_512x32_c2_bm_bist": 3,
                 "RM_IHPSG13_2P_512x16_c2_bm_bist": 2},
    "tfb_top": {"RM_IHPSG13_1P_512x64_c2_bm_bist": 4},
}
UPRIGHT_ORIENTATIONS = {"N", "S", "FN", "FS"}
PASS_THROUGH_CELLS = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTING_CELLS = re.compile(r"^sg13g2_inv")
EXCLUDED_CELLS = re.compile(r"^sg13g2_(fill|decap)")
LOCKUP_LATCH = "sg13g2_dllrq_1"
SYNCHRONIZER_INPUT = re.compile(r"\.stage1(\$|$)")
LEVEL_SCAN_CHAINS = {
    "tfb_lane": [0, 1, 2, 3],
    "tfb_top": [16, 17, 18, 19],
}


# ============================================================================
# Results
# ============================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        verdict = "PASS" if passed else "FAIL"
        if not passed:
            self.failures += 1
        print(f"{verdict} {name}: {detail}")

    def note(self, name, detail):
        print(f"INFO {name}: {detail}")


# ============================================================================
# LEF reader
# ============================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(path, masters):
    master = None
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif key == "CLASS" and pin is None:
                master.cls = words[1]
            elif key == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif key == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                master.pins[words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER" and pin is not None:
                layer = words[1]
            elif key == "RECT" and pin is not None:
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] in master.pins:
                    pin = None
                elif words[1] == master.name:
                    master = None
                    pin = None


# ============================================================================
# DEF reader
# ============================================================================

class Layout:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wire_layers = set()
        self.supply_layers = set()
        self.rows = []


def read_def(path):
    layout = Layout()
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        layout.dbu = float(units.group(1))
    scale = 1.0 / layout.dbu
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ValueError("no rectangular DIEAREA")
    layout.die = tuple(int(value) * scale for value in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        layout.rows.append((x * scale, y * scale, count_x * step_x * scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";") if section else []:
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        layout.components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) * scale if place else None,
            "y": int(place.group(3)) * scale if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";") if section else []:
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        layout.pins[match.group(1)] = {
            "net": match.group(2),
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "layers": layers,
            "x": int(place.group(2)) * scale if place else None,
            "y": int(place.group(3)) * scale if place else None,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";\n") if section else []:
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+ ROUTED")[0]
        layout.nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
            layout.wire_layers.add(layer)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section.group(1)):
            layout.supply_layers.add(layer)
    return layout


# ============================================================================
# Geometry
# ============================================================================

def placed_box(component, master):
    x, y = component["x"], component["y"]
    if component["orient"] in {"W", "E", "FW", "FE"}:
        return (x, y, x + master.height, y + master.width)
    return (x, y, x + master.width, y + master.height)


def transform(point, component, master):
    px, py = point
    x, y = component["x"], component["y"]
    width, height = master.width, master.height
    orient = component["orient"]
    if orient == "N":
        return (x + px, y + py)
    if orient == "S":
        return (x + width - px, y + height - py)
    if orient == "FN":
        return (x + width - px, y + py)
    if orient == "FS":
        return (x + px, y + height - py)
    raise ValueError(f"orientation {orient} is not upright")


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and
            min(first[3], second[3]) - max(first[1], second[1]) > 1e-6)


def inside(box, limit):
    return (box[0] >= limit[0] - 1e-6 and box[1] >= limit[1] - 1e-6 and
            box[2] <= limit[2] + 1e-6 and box[3] <= limit[3] + 1e-6)


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]),
            min(box[2], limit[2]), min(box[3], limit[3]))


def union_area(boxes):
    boxes = [box for box in boxes if box[2] > box[0] and box[3] > box[1]]
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def pin_edge(component, master):
    # Side of the placed macro that holds its signal pins
    points = []
    for pin in master.pins.values():
        if pin["use"] in {"POWER", "GROUND"}:
            continue
        for _, x1, y1, x2, y2 in pin["rects"]:
            points.append(transform(((x1 + x2) / 2, (y1 + y2) / 2), component, master))
    box = placed_box(component, master)
    distances = {
        "south": sum(abs(y - box[1]) for _, y in points),
        "north": sum(abs(y - box[3]) for _, y in points),
        "west": sum(abs(x - box[0]) for x, _ in points),
        "east": sum(abs(x - box[2]) for x, _ in points),
    }
    return min(distances, key=distances.get)


def strip_beyond(box, edge, depth):
    if edge == "south":
        return (box[0], box[1] - depth, box[2], box[1])
    if edge == "north":
        return (box[0], box[3], box[2], box[3] + depth)
    if edge == "west":
        return (box[0] - depth, box[1], box[0], box[3])
    return (box[2], box[1], box[2] + depth, box[3])


def die_edge(layout, x, y):
    left, bottom, right, top = layout.die
    tolerance = 1.0
    if abs(y - top) <= tolerance:
        return "north"
    if abs(y - bottom) <= tolerance:
        return "south"
    if abs(x - left) <= tolerance:
        return "west"
    if abs(x - right) <= tolerance:
        return "east"
    return "inside"


# ============================================================================
# Inputs
# ============================================================================

def port_table(path):
    # First table of the interface document: port name to die edge
    edges = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("1 Top-level ports"))
    rules = 0
    for line in lines[start:]:
        if re.match(r"^=+(\s+=+)+\s*$", line):
            rules += 1
            if rules == 3:
                break
            continue
        if rules == 2 and line.strip():
            columns = re.split(r"\s{2,}", line.strip())
            if len(columns) >= 4:
                edges[columns[0]] = columns[3]
    if not edges:
        raise ValueError("no port table found")
    return edges


def flow_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^{}]*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


# ============================================================================
# Measurements
# ============================================================================

def cell_area(layout, masters):
    area = 0.0
    count = 0
    for component in layout.components.values():
        master = masters[component["master"]]
        if master.cls == "BLOCK" or EXCLUDED_CELLS.match(master.name):
            continue
        area += master.width * master.height
        count += 1
    return area, count


def free_area(layout, masters):
    # Core less the macros and their halos, halos cut off at the die edge
    macro_boxes = []
    for component in layout.components.values():
        master = masters[component["master"]]
        if master.cls == "BLOCK":
            macro_boxes.append(clip(grow(placed_box(component, master), MACRO_HALO_UM), layout.die))
    die_area = (layout.die[2] - layout.die[0]) * (layout.die[3] - layout.die[1])
    return die_area - union_area(macro_boxes)


# ============================================================================
# Checks
# ============================================================================

def check_utilization(report, level, layout, masters, lane_layout):
    area, count = cell_area(layout, masters)
    available = free_area(layout, masters)
    utilization = 100.0 * area / available
    report.note(f"{level} cells", f"{count} placed, {area:.0f} um2, free area {available:.0f} um2")
    if level == "tfb_top":
        report.note("tfb_top utilization", f"{utilization:.1f}% of the top's own free area")
        lane_area, lane_count = cell_area(lane_layout, masters)
        lane_available = free_area(lane_layout, masters)
        area += 4 * lane_area
        available += 4 * lane_available
        utilization = 100.0 * area / available
        name = "utilization.die"
    else:
        name = "utilization.lane"
    low = UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT
    high = UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
    report.item(name, low <= utilization <= high,
                f"{utilization:.1f}% (target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f})")


def check_outline(report, layout):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    aspect = width / height
    report.item("die.aspect", abs(aspect - DIE_ASPECT) <= DIE_ASPECT_TOLERANCE,
                f"{width:.2f} x {height:.2f} um, {aspect:.3f} (target {DIE_ASPECT})")
    report.item("die.area", width * height <= DIE_AREA_MAX_UM2,
                f"{width * height / 1e6:.3f} mm2 (limit {DIE_AREA_MAX_UM2 / 1e6:.1f})")


def check_macros(report, level, layout, masters):
    macros = {name: component for name, component in layout.components.items()
              if masters[component["master"]].cls == "BLOCK"}
    memories = {name: component for name, component in macros.items()
                if component["master"] in LEVEL_MEMORIES[level]}

    counts = defaultdict(int)
    for component in memories.values():
        counts[component["master"]] += 1
    report.item("macros.count", dict(counts) == LEVEL_MEMORIES[level],
                ", ".join(f"{count} {master}" for master, count in sorted(counts.items())) or "none")

    outside = [name for name, component in macros.items()
               if component["status"] not in {"FIXED", "PLACED"} or
               not inside(placed_box(component, masters[component["master"]]), layout.die)]
    report.item("macros.inside", not outside and macros,
                f"{len(macros)} placed within the die" if not outside else f"outside or unplaced: {outside}")

    turned = [f"{name} {component['orient']}" for name, component in macros.items()
              if component["orient"] not in UPRIGHT_ORIENTATIONS]
    report.item("macros.orientation", not turned,
                "all upright (N, S, FN, FS)" if not turned else f"turned: {turned}")

    names = sorted(macros)
    overlapping = [f"{first}/{second}" for index, first in enumerate(names) for second in names[index + 1:]
                   if overlap(placed_box(macros[first], masters[macros[first]["master"]]),
                              placed_box(macros[second], masters[macros[second]["master"]]))]
    report.item("macros.overlap", not overlapping,
                "none" if not overlapping else ", ".join(overlapping))

    blocked = []
    for name, component in sorted(memories.items()):
        master = masters[component["master"]]
        if component["orient"] not in UPRIGHT_ORIENTATIONS:
            blocked.append(f"{name} (turned)")
            continue
        box = placed_box(component, master)
        edge = pin_edge(component, master)
        strip = strip_beyond(box, edge, PIN_CHANNEL_MIN_UM)
        if not inside(strip, layout.die):
            blocked.append(f"{name} ({edge}, die edge)")
            continue
        for other, other_component in macros.items():
            if other != name and overlap(strip, placed_box(other_component, masters[other_component["master"]])):
                blocked.append(f"{name} ({edge}, {other})")
    report.item("macros.pin_edges", not blocked,
                f"every memory pin edge faces at least {PIN_CHANNEL_MIN_UM:.0f} um of logic or channel"
                if not blocked else f"blocked: {blocked}")

    intruders = []
    for component_name, component in layout.components.items():
        master = masters[component["master"]]
        if master.cls == "BLOCK" or component["x"] is None:
            continue
        box = placed_box(component, master)
        for name, macro in macros.items():
            halo = grow(placed_box(macro, masters[macro["master"]]), MACRO_HALO_UM)
            if overlap(box, halo):
                intruders.append(f"{component_name} in {name}")
                break
    report.item("macros.halos", not intruders,
                f"no cell within {MACRO_HALO_UM:.0f} um of a macro" if not intruders
                else f"{len(intruders)} cells, first {intruders[0]}")
    return macros


def check_lanes(report, layout, masters, macros):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    centre_x = layout.die[0] + width / 2
    centre_y = layout.die[1] + height / 2

    wrong = []
    for name, (orient, column, row) in LANE_PLACEMENT.items():
        component = layout.components.get(name)
        if component is None or component["x"] is None:
            wrong.append(f"{name} missing")
            continue
        box = placed_box(component, masters[component["master"]])
        placed_column = "west" if box[2] <= centre_x else "east" if box[0] >= centre_x else "middle"
        placed_row = "south" if box[3] <= centre_y else "north" if box[1] >= centre_y else "middle"
        if (component["orient"], placed_column, placed_row) != (orient, column, row):
            wrong.append(f"{name} {component['orient']} {placed_row}{placed_column}")
    report.item("lanes.placement", not wrong,
                "lane 0 SW N, 1 SE FN, 2 NW FS, 3 NE S" if not wrong else f"wrong: {wrong}")
    if wrong:
        return

    boxes = {name: placed_box(layout.components[name], masters[layout.components[name]["master"]])
             for name in LANE_PLACEMENT}
    gaps = [boxes["u_lane1"][0] - boxes["u_lane0"][2], boxes["u_lane3"][0] - boxes["u_lane2"][2]]
    channels = [(boxes["u_lane0"][2], boxes["u_lane0"][1], boxes["u_lane1"][0], boxes["u_lane0"][3]),
                (boxes["u_lane2"][2], boxes["u_lane2"][1], boxes["u_lane3"][0], boxes["u_lane2"][3])]
    cells = [name for name, component in layout.components.items()
             if masters[component["master"]].cls != "BLOCK" and component["x"] is not None and
             any(overlap(placed_box(component, masters[component["master"]]), channel) for channel in channels)]
    report.item("lanes.channel", max(gaps) <= LANE_CHANNEL_MAX_UM and min(gaps) >= 0 and not cells,
                f"{min(gaps):.1f} to {max(gaps):.1f} um (limit {LANE_CHANNEL_MAX_UM:.0f}), "
                f"{len(cells)} cells in it")

    # Pin fields face the band, in the part of that edge nearest the centre line
    stray = []
    for name in LANE_PLACEMENT:
        component = layout.components[name]
        master = masters[component["master"]]
        box = boxes[name]
        band_edge = box[3] if box[3] <= centre_y else box[1]
        inner_edge = box[2] if box[2] <= centre_x else box[0]
        reach = LANE_PIN_FIELD_SHARE * (box[2] - box[0])
        for pin_name, pin in master.pins.items():
            if pin["use"] in {"POWER", "GROUND"}:
                continue
            for _, x1, y1, x2, y2 in pin["rects"]:
                x, y = transform(((x1 + x2) / 2, (y1 + y2) / 2), component, master)
                if abs(y - band_edge) > 1.0 or abs(x - inner_edge) > reach:
                    stray.append(f"{name}/{pin_name}")
                    break
    report.item("lanes.pin_fields", not stray,
                f"every lane pin on its band edge, in the inner {LANE_PIN_FIELD_SHARE:.0%} of the lane"
                if not stray else f"{len(stray)} pins off, first {stray[0]}")


def check_pins(report, level, layout, interface):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    signal_pins = {name: pin for name, pin in layout.pins.items() if pin["use"] not in {"POWER", "GROUND"}}
    unplaced = [name for name, pin in signal_pins.items() if pin["x"] is None]
    report.item("pins.placed", not unplaced and signal_pins,
                f"{len(signal_pins)} signal pins" if not unplaced else f"unplaced: {unplaced[:5]}")
    if unplaced:
        return

    wrong = []
    if level == "tfb_lane":
        # Port edge faces the band: north, east end, in the lane's own frame
        for name, pin in signal_pins.items():
            if die_edge(layout, pin["x"], pin["y"]) != "north" or \
                    pin["x"] < layout.die[2] - LANE_PIN_FIELD_SHARE * width:
                wrong.append(name)
        report.item("pins.sides", not wrong,
                    f"all on the north edge, east {LANE_PIN_FIELD_SHARE:.0%}" if not wrong
                    else f"{len(wrong)} off, first {wrong[0]}")
        return

    edges = port_table(interface)
    unlisted = []
    for name, pin in signal_pins.items():
        port = re.sub(r"\\?\[\d+\\?\]$", "", name)
        expected = edges.get(port)
        if expected is None:
            unlisted.append(name)
            continue
        side = expected.split()[0]
        actual = die_edge(layout, pin["x"], pin["y"])
        if actual != side:
            wrong.append(f"{name} {actual}, wants {side}")
        elif "(SW)" in expected and pin["y"] > layout.die[1] + SW_CORNER_SHARE * height:
            wrong.append(f"{name} not at the SW corner")
    report.item("pins.sides", not wrong and not unlisted,
                "every port on its edge of the port table" if not wrong and not unlisted
                else f"off: {wrong[:5]} unlisted: {unlisted[:5]}")


def check_layers(report, level, layout, settings):
    wanted = LEVEL_LAYERS[level]
    signal_top = settings.get("signal_layers", "").split("-")[-1]
    clock = settings.get("clock_layers", "")
    supply = settings.get("supply_pin_layer", "")
    report.item("layers.settings", signal_top == wanted["signal"] and clock == wanted["clock"] and
                supply == wanted["supply"],
                f"signal to {signal_top}, clock {clock}, supply pins on {supply} "
                f"(wants {wanted['signal']}, {wanted['clock']}, {wanted['supply']})")

    limit = layer_index(wanted["signal"])
    high_pins = [name for name, pin in layout.pins.items() if pin["use"] not in {"POWER", "GROUND"} and
                 any(layer_index(layer) > limit or layer_index(layer) < 0 for layer in pin["layers"])]
    high_wires = sorted(layer for layer in layout.wire_layers if layer_index(layer) > limit)
    report.item("layers.signals", not high_pins and not high_wires,
                f"pins and wires at or below {wanted['signal']}" if not high_pins and not high_wires
                else f"above: pins {high_pins[:5]}, wires {high_wires}")

    supply_pins = [pin for pin in layout.pins.values() if pin["use"] in {"POWER", "GROUND"}]
    pin_layers = sorted({layer for pin in supply_pins for layer in pin["layers"]})
    grid_top = max((layer_index(layer) for layer in layout.supply_layers), default=-1)
    report.item("layers.supply", pin_layers == [wanted["supply"]] and grid_top == layer_index(wanted["supply"]),
                f"supply pins on {pin_layers}, grid up to "
                f"{LAYER_ORDER[grid_top] if grid_top >= 0 else 'nothing'}")


# ============================================================================
# Clock rule and enable chains of the finished layouts
# ============================================================================

def tech_rules(path):
    """Default width and least spacing of each routing layer of a technology LEF."""
    rules = {}
    layer = None
    routing = False
    in_table = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if re.match(r"^LAYER \S+\s*$", line):
                layer, routing, in_table = words[1], False, False
                rules[layer] = {}
            elif layer is None:
                continue
            elif words[0] == "TYPE":
                routing = words[1] == "ROUTING"
            elif words[0] == "SPACINGTABLE":
                in_table = True
            elif words[0] == "WIDTH" and len(words) == 2 and not in_table:
                rules[layer]["width"] = float(words[1])
            elif words[0] == "WIDTH" and in_table and "spacing" not in rules[layer]:
                rules[layer]["spacing"] = float(words[2])
            elif words[0] == "SPACING" and len(words) == 2 and "spacing" not in rules[layer]:
                rules[layer]["spacing"] = float(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                if not routing:
                    del rules[layer]
                layer = None
    return rules


def net_records(path):
    """Each net's flags and wire length by layer, read line by line."""
    records = {}
    rules = {}
    in_nets = False
    in_rules = False
    rule = None
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NONDEFAULTRULES"):
                in_rules = True
                continue
            if in_rules:
                if line.startswith("END NONDEFAULTRULES"):
                    in_rules = False
                    continue
                start = re.match(r"^\s*- (\S+)", line)
                if start:
                    rule = start.group(1)
                    rules[rule] = {}
                layer = re.search(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", line)
                if layer and rule:
                    rules[rule][layer.group(1)] = (int(layer.group(2)), int(layer.group(3)))
                continue
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            start = re.match(r"^\s*- (\S+)", line)
            if start:
                name = start.group(1)
                records[name] = {"clock": False, "rule": None, "length": {}}
            if name is None:
                continue
            record = records[name]
            if "+ USE CLOCK" in line:
                record["clock"] = True
            ndr = re.search(r"\+ NONDEFAULTRULE (\S+)", line)
            if ndr:
                record["rule"] = ndr.group(1)
            wire = re.search(r"(?:ROUTED|NEW) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if wire:
                x0, y0 = int(wire.group(2)), int(wire.group(3))
                x1 = x0 if wire.group(4) == "*" else int(wire.group(4))
                y1 = y0 if wire.group(5) == "*" else int(wire.group(5))
                record["length"][wire.group(1)] = record["length"].get(wire.group(1), 0) + abs(x1 - x0) + abs(y1 - y0)
    return rules, records


def clock_rule_nets(layout, masters, records):
    """Clock nets of the trunk and tree above the leaves: no register or memory clock pin among their
    loads, and no output port, which leaves out the forwarded clock's wire to its pin."""
    nets = []
    for name, record in records.items():
        if not record["clock"]:
            continue
        at_register = False
        for instance, pin in layout.nets.get(name, []):
            if instance == "PIN" and layout.pins.get(pin, {}).get("direction") == "OUTPUT":
                at_register = True
                break
            if instance == "PIN" or instance not in layout.components:
                continue
            master = masters[layout.components[instance]["master"]]
            if master.name == "tfb_lane" or master.pins.get(pin, {}).get("direction") != "INPUT":
                continue
            if master.name.startswith("RM_IHPSG13_") or ("CLK" in master.pins and "lgcp" not in master.name):
                at_register = True
                break
        if not at_register:
            nets.append(name)
    return nets


def check_clock_rule(report, layout, masters, settings, records, rules, tech):
    rule_name = settings.get("clock_rule", "")
    rule = rules.get(rule_name)
    if not rule:
        report.item("clock_rule.widths", False, f"no rule {rule_name!r} in the layout")
        return
    dbu = layout.dbu
    wrong = []
    for layer in ("Metal5", "TopMetal1"):
        width, spacing = rule.get(layer, (0, 0))
        want = (round(CLOCK_RULE_FACTOR * tech[layer]["width"] * dbu),
                round(CLOCK_RULE_FACTOR * tech[layer]["spacing"] * dbu))
        if (width, spacing) != want:
            wrong.append(f"{layer} {width}/{spacing} for {want[0]}/{want[1]}")
    report.item("clock_rule.widths", not wrong,
                f"{rule_name} doubles width and spacing on Metal5 and TopMetal1" if not wrong
                else "; ".join(wrong))
    nets = clock_rule_nets(layout, masters, records)
    without = [name for name in nets if records[name]["rule"] != rule_name]
    trunk = [name for name in nets if name.startswith(("clock_trunk_", "clock_arm_"))]
    report.item("clock_rule.nets", not without and len(trunk) >= 2,
                f"{len(nets) - len(without)} of {len(nets)} trunk and tree nets above the leaves carry "
                f"{rule_name}, {len(trunk)} of them trunk and arms"
                + (f"; without: {without[:5]}" if without else ""))


def clock_layer_share(layout, masters, records):
    nets = clock_rule_nets(layout, masters, records)
    total = 0
    upper = 0
    for name in nets:
        for layer, length in records[name]["length"].items():
            total += length
            if layer in ("Metal5", "TopMetal1"):
                upper += length
    return nets, total / layout.dbu, upper / layout.dbu


def enable_chain(layout, masters, pin_net, gate):
    """Enable register of a gate and the cells between them, gate side first."""
    chain = []
    net = pin_net.get((gate, "GATE"))
    for _ in range(4):
        drivers = [instance for instance, pin in layout.nets.get(net, [])
                   if instance in layout.components
                   and masters[layout.components[instance]["master"]].pins.get(pin, {}).get("direction") == "OUTPUT"]
        if len(drivers) != 1:
            raise ValueError(f"enable net {net} of {gate} has {len(drivers)} drivers")
        driver = drivers[0]
        chain.append(driver)
        master = masters[layout.components[driver]["master"]]
        if "CLK" in master.pins:
            return chain
        if not (PASS_THROUGH_CELLS.match(master.name) or INVERTING_CELLS.match(master.name)):
            raise ValueError(f"{driver} ({master.name}) in the enable chain of {gate} is no register, buffer or inverter")
        net = pin_net.get((driver, "A"))
    raise ValueError(f"no register within 4 cells of {gate}")


def check_enable_chains(report, layout, masters, settings):
    gates = settings.get("region_gates", settings.get("datapath_gate", "")).split()
    limit = float(settings.get("enable_chain_limit", "0"))
    pin_net = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    spreads = []
    for gate in gates:
        if gate not in layout.components:
            raise ValueError(f"no gate {gate}")
        chain = enable_chain(layout, masters, pin_net, gate)
        origin = layout.components[gate]
        spread = max(abs(layout.components[cell]["x"] - origin["x"]) + abs(layout.components[cell]["y"] - origin["y"])
                     for cell in chain)
        spreads.append((gate, chain[-1], spread))
    report.item("enable_chains", bool(spreads) and limit > 0 and all(spread <= limit for _, _, spread in spreads),
                ", ".join(f"{register} {spread:.1f} um from {gate}" for gate, register, spread in spreads)
                + f" (at most {limit:.0f} um)")


def clock_root(layout, masters, pin_net, drivers, net):
    # Driver of a clock net past its buffers and inverters
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None or driver[0] == "PIN":
            return net
        master = masters[layout.components[driver[0]]["master"]]
        if not (PASS_THROUGH_CELLS.match(master.name) or INVERTING_CELLS.match(master.name)):
            return net
        inputs = [pin for pin, data in master.pins.items() if data["direction"] == "INPUT"]
        net = pin_net.get((driver[0], inputs[0])) if inputs else None
    return net


def check_chains(report, level, layout, masters, flops, pin_net):
    drivers = {}
    for net, connections in layout.nets.items():
        for owner, pin in connections:
            if owner == "PIN":
                if layout.pins.get(pin, {}).get("net") == net and not pin.startswith("scan_out"):
                    drivers.setdefault(net, (owner, pin))
            elif masters[layout.components[owner]["master"]].pins.get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (owner, pin)

    def terminals(net, index):
        # Shift inputs, lockup latches and the chain's port behind a net's
        # buffers and inverters, each with the count of inversions on the way
        found = set()
        queue = deque([(net, 0)])
        seen = set()
        while queue:
            current, parity = queue.popleft()
            if current is None or (current, parity) in seen:
                continue
            seen.add((current, parity))
            for owner, pin in layout.nets[current]:
                if owner == "PIN":
                    if pin == f"scan_out[{index}]":
                        found.add(("PIN", pin, parity))
                    continue
                master = masters[layout.components[owner]["master"]]
                if pin == "SCD" or (master.name == LOCKUP_LATCH and pin == "D"):
                    found.add((owner, pin, parity))
                elif (PASS_THROUGH_CELLS.match(master.name) or INVERTING_CELLS.match(master.name)) and \
                        master.pins[pin]["direction"] == "INPUT":
                    flip = 1 if INVERTING_CELLS.match(master.name) else 0
                    queue.extend((pin_net.get((owner, name)), parity ^ flip) for name, data in master.pins.items()
                                 if data["direction"] == "OUTPUT")
        return found

    faults = []
    stitched = set()
    lengths = []
    for index in LEVEL_SCAN_CHAINS[level]:
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        chain = []
        latched = False
        ended = False
        for _ in range(len(flops) + 1000):
            if net is None:
                break
            step = terminals(net, index)
            if len(step) != 1:
                faults.append(f"chain {index} forks or stops at net {net}")
                break
            owner, pin, parity = step.pop()
            if parity:
                faults.append(f"chain {index} inverts on its way to {owner}")
            if owner == "PIN":
                ended = True
                break
            if pin == "SCD":
                if chain and not latched:
                    previous = clock_root(layout, masters, pin_net, drivers, pin_net.get((chain[-1], "CLK")))
                    current = clock_root(layout, masters, pin_net, drivers, pin_net.get((owner, "CLK")))
                    if previous != current:
                        faults.append(f"chain {index} changes clock at {owner} without a lockup latch")
                chain.append(owner)
                latched = False
            else:
                latched = True
            net = pin_net.get((owner, "Q"))
        if not ended:
            faults.append(f"chain {index} does not reach scan_out[{index}]")
        elif not chain:
            faults.append(f"chain {index} holds no flop")
        elif SYNCHRONIZER_INPUT.search(chain[-1]):
            faults.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
        stitched.update(chain)
        lengths.append(len(chain))
    unstitched = set(flops) - stitched
    if unstitched:
        faults.append(f"{len(unstitched)} scan flops on no chain, first {sorted(unstitched)[0]}")
    report.item("scan.chains", not faults,
                f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, every flop stitched"
                if not faults else "; ".join(faults[:3]))


def check_scan(report, level, layout, masters):
    flops = {}
    plain = []
    for name, component in layout.components.items():
        pins = masters[component["master"]].pins
        if "CLK" in pins and "D" in pins:
            if "SCE" in pins and "SCD" in pins:
                flops[name] = component
            else:
                plain.append(name)
    report.item("scan.flops", not plain and flops,
                f"{len(flops)} scan flops, no plain flop" if not plain
                else f"{len(plain)} plain flops, first {plain[0]}")

    # Enable tree from the scan_en port through buffers, counting inversions
    pin_net = {}
    for net, connections in layout.nets.items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
    start = pin_net.get(("PIN", "scan_en"))
    reached = {}
    queue = deque([(start, 0)] if start else [])
    seen = set()
    while queue:
        net, parity = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for owner, pin in layout.nets[net]:
            if owner == "PIN":
                continue
            master = masters[layout.components[owner]["master"]]
            if pin == "SCE":
                reached[owner] = parity
            if master.pins.get(pin, {}).get("direction") != "INPUT":
                continue
            if PASS_THROUGH_CELLS.match(master.name) or INVERTING_CELLS.match(master.name):
                flip = 1 if INVERTING_CELLS.match(master.name) else 0
                for output, data in master.pins.items():
                    if data["direction"] == "OUTPUT" and (owner, output) in pin_net:
                        queue.append((pin_net[(owner, output)], parity ^ flip))
    missing = [name for name in flops if reached.get(name) != 0]
    report.item("scan.enable", start is not None and not missing,
                f"scan_en reaches every SCE through {len(seen)} nets" if start and not missing
                else f"{len(missing)} flops off scan_en, first {missing[0] if missing else 'no scan_en net'}")

    floating = [name for name in flops if (name, "SCD") not in pin_net]
    report.item("scan.shift_inputs", not floating,
                "every SCD connected" if not floating else f"{len(floating)} open, first {floating[0]}")
    check_chains(report, level, layout, masters, flops, pin_net)


# ============================================================================
# Main
# ============================================================================

def check_level(report, level, arguments, masters):
    print(f"== {level}")
    layout = read_def(arguments.layout[level])
    lane_layout = read_def(arguments.layout["tfb_lane"]) if level == "tfb_top" else None
    missing = sorted({component["master"] for component in layout.components.values()} - set(masters))
    if missing:
        raise ValueError(f"no LEF for {missing}")
    settings = flow_settings(f"flow/{level}/setup.tcl")

    check_utilization(report, level, layout, masters, lane_layout)
    if level == "tfb_top":
        check_outline(report, layout)
    macros = check_macros(report, level, layout, masters)
    if level == "tfb_top":
        check_lanes(report, layout, masters, macros)
    check_pins(report, level, layout, arguments.interface)
    check_layers(report, level, layout, settings)
    check_scan(report, level, layout, masters)

    finished = read_def(arguments.finished[level])
    check_enable_chains(report, finished, masters, settings)
    if level == "tfb_top":
        rules, records = net_records(arguments.finished[level])
        check_clock_rule(report, finished, masters, settings, records, rules, tech_rules(arguments.tech_lef))
        nets, total, upper = clock_layer_share(finished, masters, records)
        report.note("clock_layers", f"{upper:.0f} of {total:.0f} um of the {len(nets)} trunk and tree nets "
                    f"on Metal5 and TopMetal1 ({100.0 * upper / max(total, 1.0):.1f}%, make clock-layers)")


def main():
    parser = argparse.ArgumentParser(description="Hold placed layouts to the floorplan and scan targets.")
    parser.add_argument("--level", choices=["tfb_lane", "tfb_top"], action="append")
    parser.add_argument("--lane-def", default="build/phys/tfb_lane/place.def")
    parser.add_argument("--top-def", default="build/phys/tfb_top/place.def")
    parser.add_argument("--lane-lef", default="build/views/tfb_lane/tfb_lane.lef")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--lane-finished", default="build/spares/phys/tfb_lane/final.def")
    parser.add_argument("--top-finished", default="build/spares/phys/tfb_top/final.def")
    parser.add_argument("--clock-layers", action="store_true",
                        help="hold the top's trunk and tree to Metal5 and TopMetal1 alone")
    arguments = parser.parse_args()
    arguments.layout = {"tfb_lane": arguments.lane_def, "tfb_top": arguments.top_def}
    arguments.finished = {"tfb_lane": arguments.lane_finished, "tfb_top": arguments.top_finished}
    levels = arguments.level or ["tfb_lane", "tfb_top"]

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    arguments.tech_lef = os.path.join(platform, "lef", "sg13g2_tech.lef")
    lefs = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    for memories in LEVEL_MEMORIES.values():
        lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"{master}.lef") for master in memories]
    if "tfb_top" in levels:
        lefs.append(arguments.lane_lef)

    report = Report()
    masters = {}
    try:
        for lef in lefs:
            read_lef(lef, masters)
    except (OSError, ValueError) as error:
        report.item("inputs", False, str(error))
        return 1
    if arguments.clock_layers:
        try:
            finished = read_def(arguments.finished["tfb_top"])
            _, records = net_records(arguments.finished["tfb_top"])
            nets, total, upper = clock_layer_share(finished, masters, records)
            share = upper / total if total else 0.0
            report.item("tfb_top.clock_layers", bool(nets) and share >= CLOCK_LAYER_SHARE,
                        f"{upper:.0f} of {total:.0f} um of the {len(nets)} trunk and tree nets on Metal5 and "
                        f"TopMetal1, {100.0 * share:.1f}% (at least {100.0 * CLOCK_LAYER_SHARE:.0f}%)")
        except (OSError, ValueError, KeyError) as error:
            report.item("tfb_top.clock_layers", False, f"{type(error).__name__}: {error}")
        print(f"clock layer check: {report.failures} failed")
        return 1 if report.failures else 0
    for level in levels:
        try:
            check_level(report, level, arguments, masters)
        except (OSError, ValueError, KeyError, StopIteration) as error:
            report.item(f"{level}.inputs", False, f"{type(error).__name__}: {error}")
    print(f"floorplan check: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan and scan targets on the placed DEF
# ============================================================================

import argparse
import os
import re
import sys
import tkinter
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.02
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.01
SCAN_CHAINS = 16
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
GRID_LAYERS = ["M8", "M9"]
SUPPLY_PIN_LAYER = "M9"
PIN_SIDES = [
    ("tap_", "west"),
    ("dly_", "east"),
    ("apb_", "south"),
    ("scan_", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
]
DEF_ORIENTATION = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
LANE_SHARE = 0.95


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
def read_settings(path):
    for name in ("FLOW_NETLIST", "FLOW_SDC", "FLOW_BUILD"):
        os.environ.setdefault(name, "")
    if "FLOW_HOME" not in os.environ:
        raise InputError("FLOW_HOME is not set, so the kit's LEF files cannot be found")
    tcl = tkinter.Tcl()
    try:
        tcl.eval("source {%s}" % path)
    except tkinter.TclError as error:
        raise InputError("cannot read settings %s: %s" % (path, error))

    def value(name):
        try:
            return tcl.getvar(name)
        except tkinter.TclError:
            raise InputError("settings %s have no variable %s" % (path, name))

    def split(text):
        return list(tcl.splitlist(text))

    settings = {
        "utilization": float(value("utilization")),
        "aspect_ratio": float(value("aspect_ratio")),
        "sram_master": value("sram_master"),
        "sram_halo": float(value("sram_halo")),
        "sram_lane_width": float(value("sram_lane_width")),
        "sram_lane_density": float(value("sram_lane_density")),
        "sram_lane_regexp": value("sram_lane_regexp"),
        "sram_back_gap": float(value("sram_back_gap")),
        "sram_pin_grid": float(value("sram_pin_grid")),
        "sram_y_grid": float(value("sram_y_grid")),
        "fit_band_share": float(value("fit_band_share")),
        "sram_columns": [split(column) for column in split(value("sram_columns"))],
        "sram_column_members": split(value("sram_column_members")),
        "sram_stat_regexp": value("sram_stat_regexp"),
        "sram_column_pitch": float(value("sram_column_pitch")),
        "region_registers": split(value("region_registers")),
        "west_pin_span": float(value("west_pin_span")),
        "south_centre_clear": int(value("south_centre_clear")),
        "pin_pitch_min": float(value("pin_pitch_min")),
        "pin_track_side": [float(word) for word in split(value("pin_track_side"))],
        "pin_track_south": [float(word) for word in split(value("pin_track_south"))],
        "scan_chains": int(value("scan_chains")),
        "scan_groups": [split(group) for group in split(value("scan_groups"))],
        "signal_layers": split(value("signal_layers")),
        "clock_layers": split(value("clock_layers")),
        "grid_layers": split(value("grid_layers")),
        "pdn_pin_layer": value("pdn_pin_layer"),
        "tap_bus_order": split(value("tap_bus_order")),
        "tap_slot_bits": int(value("tap_slot_bits")),
        "tap_master": value("tap_master"),
        "lef_files": [value("tech_lef")] + split(value("cell_lefs")) + [value("sram_lef")],
        "spare_prefix": value("spare_prefix"),
        "spare_cells": split(value("spare_cells")),
        "spare_tie_low": value("spare_tie_low"),
        "spare_tie_high": value("spare_tie_high"),
        "spare_high_pins": split(value("spare_high_pins")),
        "spare_distance": float(value("spare_distance")),
        "spare_clocks": [value("spare_clock"), value("spare_apb_clock")],
    }
    cells = settings["spare_cells"]
    if len(cells) % 2 or not all(count.isdigit() for count in cells[1::2]):
        raise InputError("settings %s: spare_cells is not a list of masters and counts" % path)
    settings["spare_cells"] = dict(zip(cells[0::2], (int(count) for count in cells[1::2])))
    pins = settings["spare_high_pins"]
    settings["spare_high_pins"] = {master: split(names) for master, names in zip(pins[0::2], pins[1::2])}

    # Members of each column as lane and statistic, and the register pattern
    # of each region, in the order given
    members = settings["sram_column_members"]
    if len(members) % 2:
        raise InputError("settings %s: sram_column_members is not a list of columns and members" % path)
    settings["sram_column_members"] = {
        key: [tuple(split(member)) for member in split(listed)] for key, listed in zip(members[0::2], members[1::2])}
    patterns = settings["region_registers"]
    if len(patterns) % 2:
        raise InputError("settings %s: region_registers is not a list of regions and patterns" % path)
    settings["region_registers"] = list(zip(patterns[0::2], patterns[1::2]))
    return settings


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(paths):
    layers = []
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError("LEF file %s is missing" % path)
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) == 2:
                    layers.append(words[1])
                elif words[0] == "MACRO":
                    macro = {"name": words[1], "pins": {}, "class": "", "size": (0.0, 0.0)}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "rects": []}
                    macro["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "RECT" and pin is not None:
                    pin["rects"].append(tuple(float(word) for word in words[1:5]))
                elif words[0] == "END" and len(words) == 2:
                    if pin is not None and words[1] in macro["pins"]:
                        pin = None
                    elif words[1] == macro["name"]:
                        macro = None
    return layers, macros


def signal_pins(master, direction):
    return [name for name, pin in master["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and pin["direction"].startswith(direction)]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def def_statements(path):
    # A file cut short, or a section that lists fewer statements than it
    # declares, is refused, because the checks below would pass on what is left.
    if not os.path.isfile(path):
        raise InputError("DEF file %s is missing" % path)
    section = None
    statement = []
    declared = {}
    listed = defaultdict(int)
    design_ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    if len(words) < 2 or not words[1].isdigit() or words[0] in declared:
                        raise InputError("DEF file %s: section header not understood: %s" % (path, line.strip()))
                    declared[section] = int(words[1])
                    continue
                if words == ["END", "DESIGN"]:
                    design_ended = True
                yield "HEADER", words
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if statement:
                    raise InputError("DEF file %s: %s ends inside a statement" % (path, section))
                section = None
                continue
            statement.extend(words)
            if statement and statement[-1].endswith(";"):
                listed[section] += 1
                yield section, statement
                statement = []
    if section is not None:
        raise InputError("DEF file %s ends inside its %s section" % (path, section))
    if not design_ended:
        raise InputError("DEF file %s has no END DESIGN" % path)
    for name, count in declared.items():
        if listed[name] != count:
            raise InputError("DEF file %s declares %d %s and lists %d" % (path, count, name, listed[name]))


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": defaultdict(set),
              "rows": [], "units": 1000.0, "die": None, "net_layers": defaultdict(set)}
    for section, words in def_statements(path):
        if section == "HEADER":
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), int(words[9]),
                                       float(words[11])))
        elif section == "COMPONENTS":
            component = {"master": words[2], "status": None, "x": 0.0, "y": 0.0, "orient": "N"}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                    component["status"] = word
                    component["x"] = float(words[index + 2])
                    component["y"] = float(words[index + 3])
                    component["orient"] = words[index + 5]
                elif word == "UNPLACED":
                    component["status"] = word
            design["components"][words[1]] = component
        elif section == "PINS":
            pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "places": []}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1].rstrip(";")
                elif word == "LAYER":
                    pin["layers"].append(words[index + 1])
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["places"].append((float(words[index + 2]), float(words[index + 3])))
            design["pins"][words[1]] = pin
        elif section == "NETS":
            name = words[1]
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][name] = connections
            for position, word in enumerate(words[index:]):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and index + position + 1 < len(words):
                    layer = words[index + position + 1]
                    if re.fullmatch(r"M\d+|Pad", layer):
                        design["net_layers"][name].add(layer)
        elif section == "SPECIALNETS":
            name = words[1]
            for position, word in enumerate(words[:-1]):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                    layer = words[position + 1]
                    if re.fullmatch(r"M\d+|Pad", layer):
                        design["special_layers"][name].add(layer)
    if design["die"] is None:
        raise InputError("DEF file %s has no DIEAREA" % path)
    if not design["rows"]:
        raise InputError("DEF file %s has no rows" % path)
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def microns(design, value):
    return value / design["units"]


def core_box(design):
    x1 = min(row[0] for row in design["rows"])
    y1 = min(row[1] for row in design["rows"])
    x2 = max(row[0] + row[2] * row[4] for row in design["rows"])
    y2 = max(row[1] for row in design["rows"])
    row_height = min((row[1] for row in design["rows"] if row[1] > y1), default=y1) - y1
    return tuple(microns(design, value) for value in (x1, y1, x2, y2 + row_height))


def placed_box(design, component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = microns(design, component["x"])
    y = microns(design, component["y"])
    return (x, y, x + width, y + height)


def pin_side(design, macro, orient):
    # Side of the macro's placed outline that holds its signal pins
    width, height = macro["size"]
    xs = []
    for name in signal_pins(macro, ""):
        for rect in macro["pins"][name]["rects"]:
            xs.append((rect[0] + rect[2]) / 2.0)
    if not xs:
        return None
    centre = sum(xs) / len(xs)
    local = "west" if centre < width / 2.0 else "east"
    if orient in ("FN", "S"):
        local = "east" if local == "west" else "west"
    return local


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print("%s %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def check_settings(report, settings):
    report.result("settings utilization", abs(settings["utilization"] - UTILIZATION) < 1e-6,
                  "%.2f, target %.2f" % (settings["utilization"], UTILIZATION))
    report.result("settings aspect", abs(settings["aspect_ratio"] - ASPECT_RATIO) < 1e-6,
                  "%.2f tall to 1 wide, target %.2f" % (settings["aspect_ratio"], ASPECT_RATIO))
    for name in ("signal_layers", "clock_layers"):
        low, high = settings[name]
        good = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and \
            SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
        report.result("settings " + name.split("_")[0] + " layers", good,
                      "%s to %s, allowed %s to %s" % (low, high, SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]))
    report.result("settings grid layers", settings["grid_layers"] == GRID_LAYERS and
                  settings["pdn_pin_layer"] == SUPPLY_PIN_LAYER,
                  "grid %s, supply pins on %s; target grid %s, pins on %s" %
                  (" ".join(settings["grid_layers"]), settings["pdn_pin_layer"], " ".join(GRID_LAYERS),
                   SUPPLY_PIN_LAYER))
    chains = sum(int(group[2]) - int(group[1]) + 1 for group in settings["scan_groups"])
    report.result("settings scan chains", settings["scan_chains"] == SCAN_CHAINS and chains == SCAN_CHAINS,
                  "%d chains, %d in the clock groups, target %d" % (settings["scan_chains"], chains, SCAN_CHAINS))
    report.result("settings halo", settings["sram_halo"] > 0, "%.3f um around each SRAM" % settings["sram_halo"])


def check_outline(report, floorplan, macros, settings):
    die = [microns(floorplan, value) for value in floorplan["die"]]
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = height / width
    report.result("aspect", abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
                  "die %.3f x %.3f um, %.3f tall to 1 wide, target %.2f +-%d%%" %
                  (width, height, aspect, ASPECT_RATIO, round(100 * ASPECT_TOLERANCE)))

    core = core_box(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    # Starting utilization counts the synthesized netlist's cells and the
    # SRAMs. The tap cells, which the floorplan adds, are reported beside it.
    area = 0.0
    taps = 0.0
    for name, component in floorplan["components"].items():
        if component["master"] not in macros:
            raise InputError("component %s has master %s, which no LEF holds" % (name, component["master"]))
        size = macros[component["master"]]["size"]
        if component["master"] == settings["tap_master"]:
            taps += size[0] * size[1]
        else:
            area += size[0] * size[1]
    if taps == 0.0:
        raise InputError("the floorplan holds no tap cell %s" % settings["tap_master"])
    utilization = area / core_area
    report.result("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  "%.1f%% at the floorplan (cells and SRAMs of the netlist %.1f um2 over core %.1f um2), "
                  "target %d%% +-%d; with the tap cells' %.1f um2 %.1f%%" %
                  (100 * utilization, area, core_area, round(100 * UTILIZATION), round(100 * UTILIZATION_TOLERANCE),
                   taps, 100 * (area + taps) / core_area))


def check_srams(report, placed, macros, settings):
    srams = {name: component for name, component in placed["components"].items()
             if component["master"] == settings["sram_master"]}
    if not srams:
        report.result("sram columns", False, "no %s in the design" % settings["sram_master"])
        return [], []
    master = macros[settings["sram_master"]]
    core = core_box(placed)
    boxes = {name: placed_box(placed, component, macros) for name, component in srams.items()}

    columns = defaultdict(list)
    for name, box in boxes.items():
        columns[round(box[0], 3)].append(name)
    ordered = sorted(columns)
    lanes = {}
    stats = {}
    for name in srams:
        match = re.search(settings["sram_lane_regexp"], name.replace("\\", ""))
        lanes[name] = match.group(1) if match else None
        match = re.search(settings["sram_stat_regexp"], name.replace("\\", ""))
        stats[name] = match.group(1) if match else None
    members = settings["sram_column_members"]

    expected = settings["sram_columns"]
    heights = [len(columns[x]) for x in ordered]
    if len(ordered) != len(expected):
        report.result("sram columns", False, "%d columns at x %s, the settings give %d" %
                      (len(ordered), ", ".join("%.3f" % x for x in ordered), len(expected)))
        return list(boxes.values()), []
    report.result("sram columns", len(set(heights)) == 1,
                  "%d columns of %s SRAMs at x %s um" %
                  (len(ordered), "/".join(str(height) for height in heights),
                   ", ".join("%.3f" % x for x in ordered)))

    # Lane, orientation and pin side of each column, from west to east
    pin_edges = []
    for index, (x, (lane, orientation, facing)) in enumerate(zip(ordered, expected)):
        names = sorted(columns[x])
        orient = DEF_ORIENTATION.get(orientation)
        if members:
            wrong_lane = [name for name in names if (lanes[name], stats[name]) not in members.get(lane, [])]
        else:
            wrong_lane = [name for name in names if lanes[name] != lane]
        wrong_orient = [name for name in names if srams[name]["orient"] != orient]
        wrong_facing = [name for name in names if pin_side(placed, master, srams[name]["orient"]) != facing]
        wrong_turn = sorted(set(wrong_orient + wrong_facing))
        if members:
            report.result("sram column %d lane" % index, not wrong_lane,
                          "%d SRAMs at x %.3f, all of column %s (lane and statistic %s)%s" %
                          (len(names), x, lane, ", ".join("%s/%s" % member for member in members.get(lane, [])),
                           "; of another column: " + " ".join(wrong_lane) if wrong_lane else ""))
        else:
            report.result("sram column %d lane" % index, not wrong_lane,
                          "%d SRAMs at x %.3f, all of lane %s%s" %
                          (len(names), x, lane, "; of another lane: " + " ".join(wrong_lane) if wrong_lane else ""))
        report.result("sram column %d turn" % index, not wrong_turn and orient is not None,
                      "%s with pins facing %s%s" %
                      (orientation, facing, "; turned otherwise: " + " ".join(wrong_turn) if wrong_turn else ""))
        column_x1 = min(boxes[name][0] for name in names)
        column_x2 = max(boxes[name][2] for name in names)
        pin_edges.append((lane, facing, column_x1, column_x2))

    # A column facing west and the next one facing east stand back to back.
    for index in range(len(expected) - 1):
        if expected[index][2] == "west" and expected[index + 1][2] == "east":
            gap = pin_edges[index + 1][2] - pin_edges[index][3]
            low = settings["sram_back_gap"]
            report.result("sram back to back", low - 0.001 <= gap <= low + settings["sram_pin_grid"],
                          "columns %d and %d %.3f um apart, the settings give %.3f and a pin grid of %.3f" %
                          (index, index + 1, gap, low, settings["sram_pin_grid"]))

    # Columns at a fixed pitch lie under the chip's columns of contacts.
    pitch = settings["sram_column_pitch"]
    if pitch > 0:
        steps = [pin_edges[index + 1][2] - pin_edges[index][2] for index in range(len(pin_edges) - 1)]
        report.result("sram column pitch", all(abs(step - pitch) < 0.001 for step in steps),
                      "columns %s um apart, the settings give %.3f" %
                      (", ".join("%.3f" % step for step in steps), pitch))

    # The stack leaves the fit band above it.
    stack_y1 = min(box[1] for box in boxes.values())
    stack_y2 = max(box[3] for box in boxes.values())
    target = core[3] - settings["fit_band_share"] * (core[3] - core[1])
    report.result("sram stack height", abs(stack_y2 - target) <= settings["sram_y_grid"] / 2.0 + 0.001,
                  "stack %.3f to %.3f um, top %.3f um from the fit band's edge at %.3f" %
                  (stack_y1, stack_y2, stack_y2 - target, target))
    return list(boxes.values()), pin_edges


def lane_regions(pin_edges, core):
    # Each lane's region runs from its column's pin edge to the next column or
    # the core's edge on that side.
    regions = {}
    for index, (lane, facing, x1, x2) in enumerate(pin_edges):
        if facing == "west":
            limit = pin_edges[index - 1][3] if index > 0 else core[0]
            regions[lane] = (limit, x1)
        else:
            limit = pin_edges[index + 1][2] if index + 1 < len(pin_edges) else core[2]
            regions[lane] = (x2, limit)
    return regions


def region_of(settings, name):
    # The first pattern of the settings that matches, or the lane in the name
    if settings["region_registers"]:
        return next((key for key, pattern in settings["region_registers"] if re.search(pattern, name)), None)
    match = re.match(r"g_lane\[(\d+)\]\.", name)
    return match.group(1) if match else None


def check_lanes(report, placed, macros, settings, pin_edges):
    if not pin_edges:
        report.result("lane regions", False, "no SRAM columns to measure from")
        return
    regions = lane_regions(pin_edges, core_box(placed))
    counts = defaultdict(lambda: [0, 0])
    for name, component in placed["components"].items():
        if component["master"] == settings["sram_master"]:
            continue
        region = region_of(settings, name.replace("\\", ""))
        if region not in regions or not re.match(r"(SDF|DFF|ICG)", component["master"]):
            continue
        box = placed_box(placed, component, macros)
        centre = (box[0] + box[2]) / 2.0
        x1, x2 = regions[region]
        counts[region][0] += 1
        if x1 <= centre <= x2:
            counts[region][1] += 1
    shares = {lane: inside / float(total) for lane, (total, inside) in counts.items()}
    report.result("lane regions", len(shares) == len(regions) and min(shares.values()) >= LANE_SHARE,
                  "registers of each region beside its own SRAM pins: %s, at least %d%%" %
                  (", ".join("%s %.1f%% (x %.1f to %.1f)" % (lane, 100 * shares.get(lane, 0.0),
                                                                   regions[lane][0], regions[lane][1])
                             for lane in sorted(regions)), round(100 * LANE_SHARE)))


def check_halos(report, placed, macros, settings, sram_boxes, pin_edges):
    halo = settings["sram_halo"]
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in sram_boxes]
    boxes = {}
    intruders = []
    for name, component in placed["components"].items():
        if component["master"] == settings["sram_master"] or component["status"] in (None, "UNPLACED"):
            continue
        box = placed_box(placed, component, macros)
        boxes[name] = box
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(name)
    report.result("sram halo", not intruders,
                  "%d cells inside the %.2f um halo%s" % (len(intruders), halo,
                                                           ": " + " ".join(intruders[:5]) if intruders else ""))
    if not pin_edges:
        return

    # The strips beside the pin edges keep room for read registers and hold buffers.
    y1 = min(box[1] for box in sram_boxes)
    y2 = max(box[3] for box in sram_boxes)
    width = settings["sram_lane_width"]
    densities = []
    for lane, facing, x1, x2 in pin_edges:
        if facing == "west":
            strip = (x1 - halo - width, y1, x1 - halo, y2)
        else:
            strip = (x2 + halo, y1, x2 + halo + width, y2)
        area = 0.0
        for box in boxes.values():
            if overlaps(box, strip):
                area += (min(box[2], strip[2]) - max(box[0], strip[0])) * (min(box[3], strip[3]) - max(box[1], strip[1]))
        densities.append((lane, area / ((strip[2] - strip[0]) * (strip[3] - strip[1]))))
    limit = settings["sram_lane_density"]
    report.result("sram buffer strips", max(density for _, density in densities) <= limit,
                  "cell density %s in the %.1f um strips, at most %.0f%%" %
                  (", ".join("lane %s %.0f%%" % (lane, 100 * density) for lane, density in densities),
                   width, 100 * limit))


def check_pins(report, placed, settings, sram_boxes):
    die = [microns(placed, value) for value in placed["die"]]
    stack_top = max(box[3] for box in sram_boxes) if sram_boxes else die[3] / 2.0
    wrong = []
    unplaced = []
    high_layer = []
    counts = defaultdict(int)
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["places"]:
            unplaced.append(name)
            continue
        x, y = (microns(placed, value) for value in pin["places"][0])
        sides = []
        if abs(x - die[0]) < 0.5:
            sides.append("west")
        if abs(x - die[2]) < 0.5:
            sides.append("east")
        if abs(y - die[1]) < 0.5:
            sides.append("south")
        if abs(y - die[3]) < 0.5:
            sides.append("north")
        target = next((side for prefix, side in PIN_SIDES if name.startswith(prefix)), None)
        if target is None:
            wrong.append("%s (no side for its name)" % name)
        elif target not in sides or (target == "east" and y < stack_top):
            wrong.append("%s (%s at %.2f, %.2f)" % (name, "/".join(sides) or "inside", x, y))
        else:
            counts[target] += 1
        if any(layer not in SIGNAL_LAYERS for layer in pin["layers"]):
            high_layer.append(name)
    report.result("pin sides", not wrong and not unplaced,
                  "west %d, east %d above the SRAMs, south %d%s%s" %
                  (counts["west"], counts["east"], counts["south"],
                   "; misplaced: " + ", ".join(wrong[:5]) if wrong else "",
                   "; unplaced: " + " ".join(unplaced[:5]) if unplaced else ""))
    report.result("pin layers", not high_layer,
                  "signal pins on %s only%s" % ("..".join((SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1])),
                                                "; above: " + " ".join(high_layer[:5]) if high_layer else ""))

    # The four slots of each bit of a tap bus lie side by side on the west edge.
    west = sorted((microns(placed, pin["places"][0][1]), name) for name, pin in placed["pins"].items()
                  if name.startswith("tap_") and pin["places"])
    position = {name: index for index, (_, name) in enumerate(west)}
    bits = settings["tap_slot_bits"]
    split = []
    for bus in settings["tap_bus_order"]:
        for bit in range(bits):
            names = [name for name in position
                     if re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
                     and int(re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name).group(1)) % bits == bit]
            if not names:
                split.append("%s bit %d missing" % (bus, bit))
                continue
            places = sorted(position[name] for name in names)
            if places[-1] - places[0] != len(places) - 1:
                split.append("%s bit %d" % (bus, bit))
    # Pins of an edge on the tracks of their layer, at the minimum pitch or more
    tracks = {"west": settings["pin_track_side"], "east": settings["pin_track_side"],
              "south": settings["pin_track_south"]}
    edges = defaultdict(list)
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["places"]:
            continue
        x, y = (microns(placed, value) for value in pin["places"][0])
        if abs(x - die[0]) < 0.5:
            edges["west"].append((y, name))
        elif abs(x - die[2]) < 0.5:
            edges["east"].append((y, name))
        elif abs(y - die[1]) < 0.5:
            edges["south"].append((x, name))
    # The block's south centre pins were placed without regard to the middle
    # scan pair, so its south edge is held to the minimum pitch only where
    # the settings clear them.
    problems = []
    figures = []
    unheld = []
    for edge in ("west", "east", "south"):
        places = sorted(edges[edge])
        offset, pitch = tracks[edge]
        off_track = [name for place, name in places if abs((place - offset) / pitch - round((place - offset) / pitch)) > 0.01]
        steps = [second[0] - first[0] for first, second in zip(places, places[1:])]
        closest = min(steps) if steps else 0.0
        if off_track:
            problems.append("%s off track: %s" % (edge, " ".join(off_track[:3])))
        if steps and closest < settings["pin_pitch_min"] - 0.001:
            if edge == "south" and not settings["south_centre_clear"]:
                unheld.append("south pins %.3f um apart, not held to the minimum (south_centre_clear 0)" % closest)
            else:
                problems.append("%s pins %.3f um apart" % (edge, closest))
        figures.append("%s %.3f" % (edge, closest))
    report.result("pin pitch", not problems,
                  "closest pins %s um, at least %.3f, on the tracks of their layer%s" %
                  (", ".join(figures), settings["pin_pitch_min"], "; " + "; ".join(problems + unheld) if problems + unheld else ""))
    if settings["west_pin_span"] > 0:
        span = (west[-1][0] - west[0][0]) if west else 0.0
        report.result("west pin span", span + settings["pin_pitch_min"] >= settings["west_pin_span"] - 0.001,
                      "tap pins over %.3f um, %.3f with a pitch at the ends, at least %.3f" %
                      (span, span + settings["pin_pitch_min"], settings["west_pin_span"]))

    report.result("tap slots interleaved", not split,
                  "slots of each bus bit adjacent along the west edge%s" %
                  ("; apart: " + ", ".join(split[:5]) if split else ""))


def check_grid(report, placed):
    problems = []
    for net in ("VDD", "VSS"):
        layers = placed["special_layers"].get(net, set())
        missing = [layer for layer in GRID_LAYERS if layer not in layers]
        if missing:
            problems.append("%s has no %s" % (net, " ".join(missing)))
        pins = [pin for pin in placed["pins"].values() if pin["net"] == net]
        if not pins or any(layer != SUPPLY_PIN_LAYER for pin in pins for layer in pin["layers"]):
            problems.append("%s pins not all on %s" % (net, SUPPLY_PIN_LAYER))
    signal_high = [name for name, layers in placed["net_layers"].items()
                   if any(layer not in SIGNAL_LAYERS for layer in layers)]
    if signal_high:
        problems.append("signal nets routed above %s: %s" % (SIGNAL_LAYERS[-1], " ".join(signal_high[:5])))
    report.result("grid layers", not problems,
                  "VDD and VSS on %s with pins on %s, signals on %s..%s%s" %
                  (" and ".join(GRID_LAYERS), SUPPLY_PIN_LAYER, SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1],
                   "; " + "; ".join(problems) if problems else ""))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pin_net = {}
        self.net_loads = defaultdict(list)
        self.net_driver = {}
        for net, connections in design["nets"].items():
            for component, pin in connections:
                if component == "PIN":
                    direction = design["pins"].get(pin, {}).get("direction")
                    if direction == "INPUT":
                        self.net_driver[net] = ("PIN", pin)
                    else:
                        self.net_loads[net].append(("PIN", pin))
                    continue
                self.pin_net[(component, pin)] = net
                master = macros[design["components"][component]["master"]]
                if master["pins"].get(pin, {}).get("direction", "").startswith("OUTPUT"):
                    self.net_driver[net] = (component, pin)
                else:
                    self.net_loads[net].append((component, pin))
        self.port_net = {}
        for name, pin in design["pins"].items():
            if pin["net"]:
                self.port_net[name] = pin["net"]

    def master(self, component):
        return self.macros[self.design["components"][component]["master"]]

    def master_name(self, component):
        return self.design["components"][component]["master"]

    def is_flop(self, component):
        return re.match(r"(SDF|DFF)", self.master_name(component)) is not None

    def single_input(self, component):
        master = self.master(component)
        inputs = signal_pins(master, "INPUT")
        outputs = signal_pins(master, "OUTPUT")
        if len(inputs) == 1 and len(outputs) == 1 and not self.is_flop(component):
            return inputs[0], outputs[0]
        return None

    def source(self, component, pin):
        # Port or flop behind a pin, through buffers and inverters
        for _ in range(64):
            net = self.pin_net.get((component, pin))
            driver = self.net_driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver
            component = driver[0]
            if self.is_flop(component):
                return driver
            passing = self.single_input(component)
            if passing is None:
                return driver
            pin = passing[0]
        return None

    def clock(self, component):
        pin = "CLK"
        for _ in range(64):
            net = self.pin_net.get((component, pin))
            driver = self.net_driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            component = driver[0]
            if self.master_name(component).startswith("ICG"):
                pin = "CLK"
                continue
            passing = self.single_input(component)
            if passing is None:
                return None
            pin = passing[0]
        return None

    def scan_loads(self, net):
        # SI pins and other loads reached from a net through buffers and inverters
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.net_loads.get(current, []):
                if component == "PIN":
                    continue
                if pin == "SI" and self.is_flop(component):
                    found.append(component)
                    continue
                passing = self.single_input(component)
                if passing is not None:
                    out = self.pin_net.get((component, passing[1]))
                    if out:
                        queue.append(out)
        return found


def check_chains(report, placed, macros, settings, routed=False):
    netlist = Netlist(placed, macros)
    used = spares_in_use(netlist, settings) if routed else set()
    flops = [name for name in placed["components"] if netlist.is_flop(name) and
             (spare_cluster(settings, name) is None or name in used)]
    plain = [name for name in flops if not netlist.master_name(name).startswith("SDF")]
    spare_flops = [name for name in flops if name in used]
    report.result("full scan", not plain and bool(flops),
                  "%d flops%s, %d without scan%s" %
                  (len(flops), " (%d spares in use)" % len(spare_flops) if routed else "", len(plain),
                   ": " + " ".join(plain[:5]) if plain else ""))

    group_clock = {}
    for clock, first, last, _ in settings["scan_groups"]:
        for chain in range(int(first), int(last) + 1):
            group_clock[chain] = clock

    in_chain = {}
    summaries = []
    problems = []
    scan_enable = netlist.port_net.get("scan_en")
    for chain in range(SCAN_CHAINS):
        scan_in = netlist.port_net.get("scan_in[%d]" % chain)
        scan_out = netlist.port_net.get("scan_out[%d]" % chain)
        if scan_in is None or scan_out is None:
            problems.append("chain %d has no scan_in or scan_out port" % chain)
            continue

        # scan_out comes from an AND of the chain's last flop and scan_en.
        gate = netlist.net_driver.get(scan_out)
        while gate and gate[0] != "PIN" and netlist.single_input(gate[0]):
            gate = netlist.net_driver.get(netlist.pin_net.get((gate[0], netlist.single_input(gate[0])[0])))
        if gate is None or gate[0] == "PIN" or not netlist.master_name(gate[0]).startswith("AND2"):
            problems.append("chain %d: scan_out[%d] is not driven by an AND gate" % (chain, chain))
            continue
        sources = [netlist.source(gate[0], pin) for pin in signal_pins(netlist.master(gate[0]), "INPUT")]
        enable = [source for source in sources if source == ("PIN", "scan_en")]
        ends = [source for source in sources if source and source[0] != "PIN" and netlist.is_flop(source[0])]
        if len(enable) != 1 or len(ends) != 1:
            problems.append("chain %d: the scan_out gate does not take scan_en and one flop" % chain)
            continue
        last = ends[0][0]

        # Walk from scan_in through SI and QN to the last flop.
        members = []
        loads = netlist.scan_loads(scan_in)
        while True:
            if len(loads) != 1:
                problems.append("chain %d: %d SI pins after %s" %
                                (chain, len(loads), members[-1] if members else "scan_in"))
                break
            flop = loads[0]
            if flop in in_chain:
                problems.append("chain %d: %s is already in chain %d" % (chain, flop, in_chain[flop]))
                break
            in_chain[flop] = chain
            members.append(flop)
            if flop == last:
                break
            output = next((pin for pin in signal_pins(netlist.master(flop), "OUTPUT")), None)
            loads = netlist.scan_loads(netlist.pin_net.get((flop, output)))
        if not members or members[-1] != last:
            continue

        clocks = sorted(set(str(netlist.clock(flop)) for flop in members))
        if len(clocks) != 1:
            problems.append("chain %d mixes clocks %s" % (chain, " ".join(clocks)))
        elif clocks[0] != group_clock.get(chain):
            problems.append("chain %d runs on %s, the settings give %s" % (chain, clocks[0], group_clock.get(chain)))

        # No chain ends on the first stage of a synchronizer.
        source = netlist.source(last, "D")
        if source and (source[0] == "PIN" or
                       (netlist.is_flop(source[0]) and netlist.clock(source[0]) != netlist.clock(last))):
            problems.append("chain %d ends on %s, a synchronizer's first stage" % (chain, last))
        summaries.append("%d:%s/%d" % (chain, clocks[0], len(members)))

    missing = [name for name in flops if name not in in_chain]
    if missing:
        problems.append("%d scan flops in no chain, such as %s" % (len(missing), " ".join(missing[:3])))
    stitched = ""
    if routed:
        per_chain = defaultdict(int)
        for name in spare_flops:
            if name in in_chain:
                per_chain[in_chain[name]] += 1
        stitched = ", spare flops in use (chain:flops) %s" % (
            " ".join("%d:%d" % item for item in sorted(per_chain.items())) or "none")
    report.result("scan chains", not problems and len(summaries) == SCAN_CHAINS,
                  "%d chains (chain:clock/flops) %s%s%s" %
                  (len(summaries), " ".join(summaries), stitched, "; " + "; ".join(problems[:5]) if problems else ""))


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
def spare_cluster(settings, name):
    match = re.match(re.escape(settings["spare_prefix"]) + r"_(\d+)_", name.replace("\\", ""))
    return int(match.group(1)) if match else None


def spares_in_use(netlist, settings):
    # A spare is in use once its output drives a load.
    ties = (settings["spare_tie_low"], settings["spare_tie_high"])
    used = set()
    for name in netlist.design["components"]:
        if spare_cluster(settings, name) is None or netlist.master_name(name) in ties:
            continue
        for pin in signal_pins(netlist.master(name), "OUTPUT"):
            net = netlist.pin_net.get((name, pin))
            if net is not None and netlist.net_loads.get(net):
                used.add(name)
    return used


def short_master(name):
    return re.sub(r"_ASAP7_75t_\w+$", "", name)


def check_spares(report, placed, macros, settings, routed=False):
    netlist = Netlist(placed, macros)
    used = spares_in_use(netlist, settings) if routed else set()
    expected = dict(settings["spare_cells"])
    for tie in (settings["spare_tie_low"], settings["spare_tie_high"]):
        expected[tie] = expected.get(tie, 0) + 1
    per_cluster = sum(expected.values())

    # Composition of each cluster, and clusters numbered from 0 without a gap
    clusters = defaultdict(list)
    for name in placed["components"]:
        cluster = spare_cluster(settings, name)
        if cluster is not None:
            clusters[cluster].append(name)
    wrong = []
    for cluster in sorted(clusters):
        counts = defaultdict(int)
        for name in clusters[cluster]:
            counts[placed["components"][name]["master"]] += 1
        if dict(counts) != expected:
            wrong.append("cluster %d holds %s" % (cluster, " ".join("%s x%d" % item for item in sorted(counts.items()))))
    missing = [cluster for cluster in range(max(clusters) + 1) if cluster not in clusters] if clusters else []
    if missing:
        wrong.append("clusters %s missing" % " ".join(str(cluster) for cluster in missing))
    total = sum(len(names) for names in clusters.values())
    area = sum(macros[placed["components"][name]["master"]]["size"][0] *
               macros[placed["components"][name]["master"]]["size"][1]
               for names in clusters.values() for name in names)
    # Fillers of a routed layout are not counted.
    cells = [component for component in placed["components"].values()
             if component["master"] != settings["sram_master"] and not component["master"].startswith("TAPCELL")
             and macros[component["master"]]["class"] != "CORE SPACER"]
    cell_area = sum(macros[component["master"]]["size"][0] * macros[component["master"]]["size"][1]
                    for component in cells)
    report.result("spare cells", bool(clusters) and not wrong and total == len(clusters) * per_cluster,
                  "%d clusters, %d cells each in the settings, %d cells of %.2f um2, %.2f%% of the %d cells "
                  "and %.2f%% of their area%s" %
                  (len(clusters), per_cluster, total, area, 100.0 * total / max(len(cells), 1), len(cells),
                   100.0 * area / max(cell_area, 1e-9), "; " + "; ".join(wrong[:5]) if wrong else ""))
    if not clusters:
        report.result("spare distance", False, "no spare clusters")
        return

    # Tied inputs, open outputs, and flops clocked without a gate
    level = {}
    for cluster, names in clusters.items():
        for name in names:
            master = placed["components"][name]["master"]
            if master in (settings["spare_tie_low"], settings["spare_tie_high"]):
                for pin in signal_pins(netlist.master(name), "OUTPUT"):
                    net = netlist.pin_net.get((name, pin))
                    if net is not None:
                        level[net] = (cluster, "high" if master == settings["spare_tie_high"] else "low")
    faults = []
    used_faults = []
    for cluster, names in clusters.items():
        for name in names:
            master = placed["components"][name]["master"]
            if master in (settings["spare_tie_low"], settings["spare_tie_high"]):
                continue
            if name in used:
                if netlist.is_flop(name):
                    clock = spare_clock(netlist, name)
                    if clock not in settings["spare_clocks"]:
                        used_faults.append("%s/CLK reaches %s, not an ungated clock port" % (name, clock))
                    if netlist.source(name, "SE") != ("PIN", "scan_en"):
                        used_faults.append("%s/SE is not driven from scan_en" % name)
                continue
            for pin in signal_pins(netlist.master(name), "OUTPUT"):
                net = netlist.pin_net.get((name, pin))
                if net is not None and netlist.net_loads.get(net):
                    faults.append("%s/%s drives %s" % (name, pin, net))
            for pin in signal_pins(netlist.master(name), "INPUT"):
                net = netlist.pin_net.get((name, pin))
                if netlist.is_flop(name) and pin == "CLK":
                    clock = spare_clock(netlist, name)
                    if clock not in settings["spare_clocks"]:
                        faults.append("%s/CLK reaches %s, not an ungated clock port" % (name, clock))
                    continue
                want = "high" if pin in settings["spare_high_pins"].get(master, []) else "low"
                if level.get(net) != (cluster, want):
                    faults.append("%s/%s is not tied %s in its cluster" % (name, pin, want))
    report.result("spare ties", not faults,
                  "%sinputs tied in their cluster, outputs open, flops on an ungated clock%s" %
                  ("cells not in use with " if routed else "", "; " + "; ".join(faults[:5]) if faults else ""))
    if routed:
        by_master = defaultdict(int)
        by_cluster = defaultdict(lambda: defaultdict(int))
        for name in used:
            master = short_master(placed["components"][name]["master"])
            by_master[master] += 1
            by_cluster[spare_cluster(settings, name)][master] += 1
        report.result("spares in use", not used_faults,
                      "%d of %d cells (%s), by cluster %s, flops on an ungated clock with SE from scan_en%s" %
                      (len(used), total, ", ".join("%s %d" % item for item in sorted(by_master.items())) or "none",
                       "; ".join("%d %s" % (cluster, " ".join("%s %d" % item for item in sorted(masters.items())))
                                 for cluster, masters in sorted(by_cluster.items())) or "none",
                       "; " + "; ".join(used_faults[:5]) if used_faults else ""))

    # Each register against the farthest cell of its nearest cluster
    spans = []
    for cluster, names in sorted(clusters.items()):
        centres = []
        for name in names:
            box = placed_box(placed, placed["components"][name], macros)
            centres.append(((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0))
        spans.append((cluster, min(x for x, _ in centres), min(y for _, y in centres),
                      max(x for x, _ in centres), max(y for _, y in centres)))
    worst = (0.0, None, None)
    registers = 0
    for name, component in placed["components"].items():
        if not netlist.is_flop(name) or spare_cluster(settings, name) is not None:
            continue
        registers += 1
        box = placed_box(placed, component, macros)
        x = (box[0] + box[2]) / 2.0
        y = (box[1] + box[3]) / 2.0
        nearest = min((max(abs(x - x1), abs(x - x2)) + max(abs(y - y1), abs(y - y2)), cluster)
                      for cluster, x1, y1, x2, y2 in spans)
        if nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1])
    report.result("spare distance", registers > 0 and worst[0] <= settings["spare_distance"],
                  "largest distance from a register to the farthest cell of its nearest cluster %.2f um "
                  "(%s to cluster %s) over %d registers, at most %.1f um" %
                  (worst[0], str(worst[1]).replace("\\", ""), worst[2], registers, settings["spare_distance"]))


def spare_clock(netlist, component):
    # Clock port behind a CLK pin through buffers and inverters, None behind a gate
    pin = "CLK"
    for _ in range(64):
        driver = netlist.net_driver.get(netlist.pin_net.get((component, pin)))
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        component = driver[0]
        passing = netlist.single_input(component)
        if passing is None:
            return None
        pin = passing[0]
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def check_sram_places(report, placed, reference, reference_path, settings):
    master = settings["sram_master"]
    ours = {name: component for name, component in placed["components"].items() if component["master"] == master}
    theirs = {name: component for name, component in reference["components"].items()
              if component["master"] == master}
    if not theirs:
        report.result("sram places", False, "no %s in %s" % (master, reference_path))
        return
    moved = []
    for name in sorted(set(ours) | set(theirs)):
        if name not in ours or name not in theirs:
            moved.append("%s only in %s" % (name, "the reference" if name in theirs else "this layout"))
            continue
        here = (ours[name]["x"] / placed["units"], ours[name]["y"] / placed["units"], ours[name]["orient"])
        there = (theirs[name]["x"] / reference["units"], theirs[name]["y"] / reference["units"],
                 theirs[name]["orient"])
        if here != there:
            moved.append("%s at (%.3f, %.3f) %s, reference (%.3f, %.3f) %s" % ((name,) + here + there))
    report.result("sram places", not moved,
                  "%d SRAMs as placed in %s" % (len(theirs), reference_path) if not moved
                  else "%d differ, first %s" % (len(moved), moved[0]))


def main():
    parser = argparse.ArgumentParser(description="Checks the floorplan and scan targets of a placed DEF.")
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    parser.add_argument("--routed", help="routed DEF of an ECO on this placement, for the scan and spare checks")
    parser.add_argument("--sram-reference", help="DEF of a released layout whose SRAM places this one keeps")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        layers, macros = read_lef(settings["lef_files"])
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        designs = [(floorplan, arguments.floorplan), (placed, arguments.placed)]
        reference = read_def(arguments.sram_reference) if arguments.sram_reference else None
        routed = None
        if arguments.routed:
            routed = read_def(arguments.routed)
            designs.append((routed, arguments.routed))
        for design, path in designs:
            unknown = sorted({component["master"] for component in design["components"].values()} - set(macros))
            if unknown:
                raise InputError("%s uses masters that no LEF holds: %s" % (path, " ".join(unknown[:5])))

        check_settings(report, settings)
        check_outline(report, floorplan, macros, settings)
        sram_boxes, pin_edges = check_srams(report, placed, macros, settings)
        check_lanes(report, placed, macros, settings, pin_edges)
        check_halos(report, placed, macros, settings, sram_boxes, pin_edges)
        check_pins(report, placed, settings, sram_boxes)
        check_grid(report, placed)
        if reference is not None:
            check_sram_places(report, placed, reference, arguments.sram_reference, settings)

        # An ECO's spares in use are judged on its routed DEF.
        scan_layout = placed if routed is None else routed
        check_chains(report, scan_layout, macros, settings, routed is not None)
        check_spares(report, scan_layout, macros, settings, routed is not None)
    except InputError as error:
        print("FAIL input                 %s" % error)
        return 2
    except (KeyError, IndexError, ValueError) as error:
        print("FAIL input                 unreadable input: %s %s" % (type(error).__name__, error))
        return 2

    if report.failures:
        print("check_floorplan: %d checks failed" % report.failures)
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

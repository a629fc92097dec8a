#!/usr/bin/env python3
# ============================================================================
# feed_points.py  Supply feed points on the top straps for IR drop
# ============================================================================

import argparse
import re
import sys

# Each rail is fed at points on a grid of this pitch (um) in x and y, as the
# chip's bumps would feed it.
PITCH = 50.0
LAYER = "M9"
NETS = ("VDD", "VSS")

POINT = r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)"
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?" + POINT + r"\s*" + POINT)


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Straps from the DEF
# ----------------------------------------------------------------------------
def read_straps(path, layer, nets):
    """Die box and the centre lines of each net's straps on the layer, in um."""
    try:
        with open(path) as design:
            text = design.read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not section:
        raise InputError("%s has no UNITS, DIEAREA or SPECIALNETS section" % path)
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    straps = {net: [] for net in nets}
    for statement in section.group(0).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or name.group(1) not in straps:
            continue
        for found in SEGMENT.finditer(statement):
            strap_layer, width, x1, y1, x2, y2 = found.groups()
            if strap_layer != layer:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (int(value) / scale for value in (x1, y1, x2, y2))
            straps[name.group(1)].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    for net, lines in straps.items():
        if not lines:
            raise InputError("net %s has no %s straps in %s" % (net, layer, path))
    return die_box, straps


# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
def grid(low, high, pitch):
    """Centres of the pitch-wide tiles that fit the span, centred in it."""
    count = max(1, round((high - low) / pitch))
    middle = (low + high) / 2.0
    return [middle + (index - (count - 1) / 2.0) * pitch for index in range(count)]


def nearest_on(lines, x, y):
    """The point of the nearest centre line to (x, y)."""
    best = None
    for x1, y1, x2, y2 in lines:
        on_x = min(max(x, x1), x2)
        on_y = min(max(y, y1), y2)
        distance = abs(on_x - x) + abs(on_y - y)
        if best is None or distance < best[0]:
            best = (distance, on_x, on_y)
    return best[1], best[2]


def feed_points(die_box, lines, pitch):
    x1, y1, x2, y2 = die_box
    points = []
    for y in grid(y1, y2, pitch):
        for x in grid(x1, x2, pitch):
            point = nearest_on(lines, x, y)
            if point not in points:
                points.append(point)
    return points


def main():
    parser = argparse.ArgumentParser(description="Prints the [power] sources of the sign-off configuration.")
    parser.add_argument("def_file", nargs="?", default="build/flow/final.def")
    parser.add_argument("--pitch", type=float, default=PITCH, help="feed point pitch in um")
    parser.add_argument("--layer", default=LAYER)
    parser.add_argument("--net", action="append", dest="nets", help="supply net (default VDD and VSS)")
    arguments = parser.parse_args()

    try:
        die_box, straps = read_straps(arguments.def_file, arguments.layer, arguments.nets or NETS)
    except InputError as error:
        print("feed_points: %s" % error, file=sys.stderr)
        return 1

    for net, lines in straps.items():
        points = feed_points(die_box, lines, arguments.pitch)
        entries = ",\n".join('  ["%s", %.3f, %.3f]' % (arguments.layer, x, y) for x, y in points)
        print("sources.%s = [\n%s\n]" % (net, entries))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# bad_def.py  Edited copies of a layout DEF for the floorplan check
# ============================================================================

import argparse
import re
import sys

from chains import EditError, chain_spare, skipped_flop

SRAM_MASTER = "fakeregfile_128x64"
TAP_MASTER = re.compile(r"^TAPCELL")


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# DEF sections as lines
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().splitlines()
        self.units = 1000.0
        self.die = None
        self.sections = {}
        section = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                    section = words[0]
                    self.sections[section] = [index, None]
                elif words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words == ["END", section]:
                self.sections[section][1] = index
                section = None
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in self.sections or self.sections[name][1] is None:
                raise EditError("%s has no complete %s section" % (path, name))

    def statements(self, section):
        # (first line, last line, words) of each statement
        first, end = self.sections[section]
        start = None
        words = []
        for index in range(first + 1, end):
            line_words = self.lines[index].split()
            if not line_words:
                continue
            if start is None:
                start = index
            words.extend(line_words)
            if words[-1].endswith(";"):
                yield start, index, words
                start = None
                words = []

    def component(self, name):
        for start, _, words in self.statements("COMPONENTS"):
            if plain(words[1]) == plain(name):
                return start, words
        raise EditError("no component %s" % name)

    def connections(self):
        # Master and pin nets of each component, and the lines of each net
        cells = {}
        nets = {}
        for start, end, words in self.statements("COMPONENTS"):
            cells[words[1]] = (words[2], {})
        for start, end, words in self.statements("NETS"):
            name = words[1]
            nets[name] = (start, end)
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                if words[index + 1] != "PIN":
                    cells[words[index + 1]][1][words[index + 2]] = name
                index += 4
        return cells, nets

    def move_pin(self, nets, component, pin, old_net, new_net):
        pattern = re.compile(r"\s*\( %s %s \)" % (re.escape(component), re.escape(pin)))
        start, end = nets[old_net]
        found = 0
        for index in range(start, end + 1):
            self.lines[index], count = pattern.subn("", self.lines[index])
            found += count
        if found != 1:
            raise EditError("%s of %s found %d times on net %s" % (pin, component, found, old_net))
        start, _ = nets[new_net]
        self.lines[start] = re.sub(r"^(\s*- \S+)", lambda match: "%s ( %s %s )" % (match.group(1), component, pin),
                                   self.lines[start], count=1)

    def set_component(self, index, x, y, orient):
        line = self.lines[index]
        edited, count = re.subn(r"(PLACED|FIXED) \( -?\d+ -?\d+ \) \w+ ;",
                                "\\1 ( %d %d ) %s ;" % (x, y, orient), line)
        if count != 1:
            raise EditError("placement not understood: %s" % line.strip())
        self.lines[index] = edited

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def location(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED"):
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    raise EditError("component %s is not placed" % words[1])


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
def turn(layout, arguments):
    index, words = layout.component(arguments.instance)
    x, y, orient = location(words)
    layout.set_component(index, x, y, arguments.orient)
    return "%s turned from %s to %s at (%d %d)" % (plain(words[1]), orient, arguments.orient, x, y)


def shift(layout, arguments):
    index, words = layout.component(arguments.instance)
    x, y, orient = location(words)
    layout.set_component(index, x + arguments.dx, y + arguments.dy, orient)
    return "%s moved from (%d %d) to (%d %d)" % (plain(words[1]), x, y, x + arguments.dx, y + arguments.dy)


def into_halo(layout, arguments):
    _, macro = layout.component(arguments.macro)
    macro_x, macro_y, _ = location(macro)
    index, words = layout.component(arguments.cell)
    x = macro_x - round(arguments.distance * layout.units)
    y = macro_y + round(arguments.rise * layout.units)
    old = location(words)
    layout.set_component(index, x, y, "N")
    return "%s moved from (%d %d) to (%d %d), %.3f um west of the edge of %s" % (
        plain(words[1]), old[0], old[1], x, y, arguments.distance, plain(macro[1]))


def pin_edge(layout, arguments):
    x1, y1, x2, y2 = layout.die
    for start, end, words in layout.statements("PINS"):
        if plain(words[1]) != arguments.pin:
            continue
        for index in range(start, end + 1):
            match = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", layout.lines[index])
            if not match:
                continue
            x, y = int(match.group(2)), int(match.group(3))
            inset = min(x - x1, x2 - x, y - y1, y2 - y)
            new = {"west": (x1 + inset, y), "east": (x2 - inset, y),
                   "south": (x, y1 + inset), "north": (x, y2 - inset)}[arguments.edge]
            layout.lines[index] = layout.lines[index].replace(match.group(0),
                                                              "%s ( %d %d )" % (match.group(1), new[0], new[1]))
            return "pin %s moved from (%d %d) to (%d %d) on the %s edge" % (arguments.pin, x, y, new[0], new[1],
                                                                          arguments.edge)
    raise EditError("no placed pin %s" % arguments.pin)


def thin(layout, arguments):
    # Drops every n-th standard cell and corrects the section's count. Nets
    # and groups still name the dropped cells, which the outline check does
    # not read.
    step = round(1.0 / arguments.fraction)
    first, end = layout.sections["COMPONENTS"]
    dropped = set()
    kept = 0
    cells = 0
    for start, _, words in layout.statements("COMPONENTS"):
        master = words[2]
        if master == SRAM_MASTER or TAP_MASTER.match(master):
            kept += 1
            continue
        cells += 1
        if cells % step == 0:
            dropped.add(start)
        else:
            kept += 1
    layout.lines = [line for index, line in enumerate(layout.lines) if index not in dropped]
    header = layout.lines[first].split()
    layout.lines[first] = "COMPONENTS %d ;" % kept
    return "%d of %d standard cells dropped, COMPONENTS %s changed to %d" % (len(dropped), cells, header[1], kept)


def skip_scan_flop(layout, arguments):
    cells, nets = layout.connections()
    flop, old_net, new_net, before = skipped_flop(cells, arguments.chain, arguments.position)
    layout.move_pin(nets, flop, "SI", old_net, new_net)
    return "chain %d: SI of %s moved from net %s to net %s, the SI net of %s, which drops out of the chain" % (
        arguments.chain, plain(flop), old_net, new_net, plain(before))


def unstitch_spare(layout, arguments):
    # The chain bypasses its first spare flop, whose SI goes back to its
    # cluster's low tie. The flop still drives its own loads, so it stays in use.
    cells, nets = layout.connections()
    flop, after = chain_spare(cells, arguments.chain, arguments.prefix)
    cluster = re.match(re.escape(arguments.prefix) + r"_\d+_", plain(flop)).group(0)
    ties = [name for name, (master, _) in cells.items()
            if plain(name).startswith(cluster) and master.startswith("TIELO")]
    if len(ties) != 1 or "L" not in cells[ties[0]][1]:
        raise EditError("no single low tie with a net in cluster %s" % cluster.rstrip("_"))
    tie_net = cells[ties[0]][1]["L"]
    chain_net = cells[flop][1]["SI"]
    link_net = cells[after][1]["SI"]
    if link_net != cells[flop][1].get("QN"):
        raise EditError("%s reaches %s through a buffer, which would be left open" % (plain(flop), plain(after)))
    layout.move_pin(nets, after, "SI", link_net, chain_net)
    layout.move_pin(nets, flop, "SI", chain_net, tie_net)
    return "chain %d: SI of %s moved from net %s to net %s, the SI net of %s, whose SI goes to tie net %s" % (
        arguments.chain, plain(after), link_net, chain_net, plain(flop), tie_net)


def drop_cluster(layout, arguments):
    # Drops the cells of one spare cluster, their pins from every net and the
    # nets left without a pin, and corrects both sections' counts.
    prefix = "%s_%02d_" % (arguments.prefix, arguments.cluster)
    dropped_lines = set()
    cells = set()
    for start, end, words in layout.statements("COMPONENTS"):
        if plain(words[1]).startswith(prefix):
            cells.add(words[1])
            dropped_lines.update(range(start, end + 1))
    if not cells:
        raise EditError("no cells of cluster %d" % arguments.cluster)

    pin = re.compile(r"\s*\( (%s) \S+ \)" % "|".join(re.escape(cell) for cell in sorted(cells)))
    dropped_nets = 0
    pins = 0
    for start, end, words in layout.statements("NETS"):
        connections = sum(1 for index in range(2, len(words) - 1) if words[index] == "(")
        found = 0
        edited = {}
        for index in range(start, end + 1):
            edited[index], count = pin.subn("", layout.lines[index])
            found += count
        if not found:
            continue
        pins += found
        if found == connections:
            dropped_lines.update(range(start, end + 1))
            dropped_nets += 1
        else:
            for index, line in edited.items():
                layout.lines[index] = line

    counts = {}
    for section in ("COMPONENTS", "NETS"):
        first = layout.sections[section][0]
        counts[section] = int(layout.lines[first].split()[1])
    layout.lines[layout.sections["COMPONENTS"][0]] = "COMPONENTS %d ;" % (counts["COMPONENTS"] - len(cells))
    layout.lines[layout.sections["NETS"][0]] = "NETS %d ;" % (counts["NETS"] - dropped_nets)
    layout.lines = [line for index, line in enumerate(layout.lines) if index not in dropped_lines]
    return "cluster %d: %d cells and their %d net pins dropped, with the %d nets left without a pin" % (
        arguments.cluster, len(cells), pins, dropped_nets)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Writes an edited copy of a DEF.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("turn", help="give a component another orientation")
    command.add_argument("--instance", required=True)
    command.add_argument("--orient", required=True, choices=["N", "S", "FN", "FS"])
    command.set_defaults(edit=turn)

    command = commands.add_parser("shift", help="move a component by a distance in database units")
    command.add_argument("--instance", required=True)
    command.add_argument("--dx", type=int, default=0)
    command.add_argument("--dy", type=int, default=0)
    command.set_defaults(edit=shift)

    command = commands.add_parser("into-halo", help="move a cell just west of a macro's edge")
    command.add_argument("--cell", required=True)
    command.add_argument("--macro", required=True)
    command.add_argument("--distance", type=float, required=True, help="um west of the macro's edge")
    command.add_argument("--rise", type=float, default=5.4, help="um above the macro's lower edge")
    command.set_defaults(edit=into_halo)

    command = commands.add_parser("pin-edge", help="move a pin to another edge of the die")
    command.add_argument("--pin", required=True)
    command.add_argument("--edge", required=True, choices=["west", "east", "south", "north"])
    command.set_defaults(edit=pin_edge)

    command = commands.add_parser("thin", help="drop a share of the standard cells")
    command.add_argument("--fraction", type=float, required=True)
    command.set_defaults(edit=thin)

    command = commands.add_parser("skip-scan-flop", help="reconnect a chain's flop past the one before it")
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--position", type=int, required=True, help="1 for the flop after scan_in")
    command.set_defaults(edit=skip_scan_flop)

    command = commands.add_parser("unstitch-spare", help="take a chain's first spare flop off the chain")
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--prefix", required=True, help="name prefix of the spare cells")
    command.set_defaults(edit=unstitch_spare)

    command = commands.add_parser("drop-cluster", help="drop the cells of one spare cluster")
    command.add_argument("--prefix", required=True, help="name prefix of the spare cells")
    command.add_argument("--cluster", type=int, required=True)
    command.set_defaults(edit=drop_cluster)

    for command in commands.choices.values():
        command.add_argument("source")
        command.add_argument("target")
    arguments = parser.parse_args()

    try:
        layout = Layout(arguments.source)
        print(arguments.edit(layout, arguments))
        layout.write(arguments.target)
    except (OSError, EditError, KeyError, ValueError) as error:
        print("bad_def: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

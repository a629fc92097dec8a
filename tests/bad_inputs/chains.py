# ============================================================================
# chains.py  Scan chain walk for the bad-input generators
# ============================================================================

import re
from collections import defaultdict

PASSING = re.compile(r"^(BUF|INV|HB)")
INVERTING = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")
OUTPUTS = ("Y", "QN", "Q", "CON", "SN")


class EditError(Exception):
    pass


def net_loads(cells):
    loads = defaultdict(list)
    for name, (_, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
    return loads


def net_drivers(cells):
    drivers = {}
    for name, (_, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
    return drivers


def scan_loads(net, cells, loads):
    # SI pins reached from a net through buffers and inverters
    found = []
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(name)
            elif pin == "A" and PASSING.match(master) and "Y" in pins:
                queue.append(pins["Y"])
    return found


def chain_members(cells, scan_in_net, count):
    loads = net_loads(cells)
    members = []
    net = scan_in_net
    while len(members) < count:
        found = scan_loads(net, cells, loads)
        if len(found) != 1:
            raise EditError("%d SI pins after %s" % (len(found), members[-1] if members else scan_in_net))
        members.append(found[0])
        net = cells[found[0]][1].get("QN")
        if net is None:
            raise EditError("%s has no QN net" % found[0])
    return members


def skipped_flop(cells, chain, position):
    # The flop at this position takes the SI net of the one before it, so the
    # one before drops out of the chain.
    if position < 2:
        raise EditError("position %d: the flop skipped must have one before it" % position)
    members = chain_members(cells, "scan_in[%d]" % chain, position)
    flop, before = members[-1], members[-2]
    return flop, cells[flop][1]["SI"], cells[before][1]["SI"], before


def chain_spare(cells, chain, prefix):
    # First spare flop along a chain, and the flop after it
    loads = net_loads(cells)
    net = "scan_in[%d]" % chain
    previous = None
    while True:
        found = scan_loads(net, cells, loads)
        if len(found) != 1:
            raise EditError("chain %d: %d SI pins after %s" % (chain, len(found), previous or net))
        if previous is not None and previous.lstrip("\\").startswith(prefix + "_"):
            return previous, found[0]
        previous = found[0]
        net = cells[previous][1].get("QN")
        if net is None:
            raise EditError("%s has no QN net" % previous)

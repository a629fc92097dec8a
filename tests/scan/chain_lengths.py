#!/usr/bin/env python3
# ============================================================================
# chain_lengths.py  Chain lengths for the scan shift testbench
# ============================================================================

import argparse
import re
import sys

CHAINS = 16
ROW = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+\S+\s+\S+\s*$")
HEADER = re.compile(r"^chain\s+clock\s+flops\b")
SCAN_FLOP = re.compile(r"^\s*(SDF[HL]x\d+_ASAP7_75t_(?:L|R|SL))\s+(\S+)\s*\(")
SCAN_ENABLE = re.compile(r"\.SE\s*\(\s*(\S+?)\s*\)")


def read_report(path):
    chains = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not HEADER.match(lines[0]):
        raise ValueError("%s: first line is not the chain table header" % path)
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = ROW.match(line)
        if not match:
            raise ValueError("%s:%d: line not understood: %s" % (path, number, line))
        index, clock, flops = int(match.group(1)), match.group(2), int(match.group(3))
        if index in chains:
            raise ValueError("%s:%d: chain %d listed twice" % (path, number, index))
        chains[index] = (clock, flops)
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError("%s: chains %s, expected 0 to %d" % (path, sorted(chains), CHAINS - 1))
    return chains


def scan_flops(path):
    # Name and SE net of each scan flop, whose pins may run over several lines
    with open(path) as netlist:
        name = None
        text = ""
        for line in netlist:
            if name is None:
                match = SCAN_FLOP.match(line)
                if not match:
                    continue
                name = match.group(2).lstrip("\\")
                text = ""
            text += line
            if ";" in line:
                enable = SCAN_ENABLE.search(text)
                yield name, enable.group(1).lstrip("\\") if enable else None
                name = None
    if name is not None:
        raise ValueError("%s ends inside the cell %s" % (path, name))


def count_scan_flops(path, spare_prefix):
    # A spare flop belongs on a chain once a fix has taken its SE off the
    # cluster's tie cells. The others stay off the chains.
    count = 0
    stitched = 0
    spares = 0
    cluster = re.compile(re.escape(spare_prefix) + r"_(\d+)_")
    for name, enable in scan_flops(path):
        if not name.startswith(spare_prefix + "_"):
            count += 1
            continue
        match = cluster.match(name)
        ties = ["%s_%s_%s" % (spare_prefix, match.group(1), level) for level in ("low", "high")] if match else []
        if enable in ties:
            spares += 1
        else:
            stitched += 1
    return count, stitched, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="chain table of the layout flow")
    parser.add_argument("--netlist", required=True, help="netlist whose scan flops are counted")
    parser.add_argument("--out", required=True, help="chain lengths for $readmemh")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells")
    args = parser.parse_args()

    try:
        if not args.spare_prefix:
            raise ValueError("no spare prefix given")
        chains = read_report(args.report)
        flops, stitched, spares = count_scan_flops(args.netlist, args.spare_prefix)
    except (OSError, ValueError) as error:
        print("chain lengths: FAIL %s" % error)
        return 1

    # Every scan flop of the netlist must sit on a chain.
    total = sum(length for _, length in chains.values())
    for index in range(CHAINS):
        clock, length = chains[index]
        print("chain %2d  %-9s %5d flops" % (index, clock, length))
    if stitched:
        print("chains hold %d flops, the netlist has %d scan flops and %d stitched spare flops "
              "besides %d spare flops on ties" % (total, flops, stitched, spares))
    else:
        print("chains hold %d flops, the netlist has %d scan flops besides %d spare flops" % (total, flops, spares))
    if total != flops + stitched:
        print("chain lengths: FAIL the chains and the netlist disagree")
        return 1

    with open(args.out, "w") as out:
        for index in range(CHAINS):
            out.write("%x\n" % chains[index][1])
    return 0


if __name__ == "__main__":
    sys.exit(main())

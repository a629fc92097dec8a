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


def count_scan_flops(path, spare_prefix):
    # Spare flops stay off the chains until a fix stitches them in.
    count = 0
    spares = 0
    with open(path) as netlist:
        for line in netlist:
            match = SCAN_FLOP.match(line)
            if not match:
                continue
            if match.group(2).lstrip("\\").startswith(spare_prefix + "_"):
                spares += 1
            else:
                count += 1
    return count, spares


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
        flops, spares = count_scan_flops(args.netlist, args.spare_prefix)
    except (OSError, ValueError) as error:
        print("chain lengths: FAIL %s" % error)
        return 1

    # Every scan flop of the netlist must sit on a chain.
    total = sum(length for _, length in chains.values())
    for index in range(CHAINS):
        clock, length = chains[index]
        print("chain %2d  %-9s %5d flops" % (index, clock, length))
    print("chains hold %d flops, the netlist has %d scan flops besides %d spare flops" % (total, flops, spares))
    if total != flops:
        print("chain lengths: FAIL the chains and the netlist disagree")
        return 1

    with open(args.out, "w") as out:
        for index in range(CHAINS):
            out.write("%x\n" % chains[index][1])
    return 0


if __name__ == "__main__":
    sys.exit(main())

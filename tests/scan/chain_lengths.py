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
SCAN_FLOP = re.compile(r"^\s*(SDF[HL]x\d+_ASAP7_75t_(?:L|R|SL))\s+\S+\s*\(")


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


def count_scan_flops(path):
    count = 0
    with open(path) as netlist:
        for line in netlist:
            if SCAN_FLOP.match(line):
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="chain table of the layout flow")
    parser.add_argument("--netlist", required=True, help="netlist whose scan flops are counted")
    parser.add_argument("--out", required=True, help="chain lengths for $readmemh")
    args = parser.parse_args()

    try:
        chains = read_report(args.report)
        flops = count_scan_flops(args.netlist)
    except (OSError, ValueError) as error:
        print("chain lengths: FAIL %s" % error)
        return 1

    # Every scan flop of the netlist must sit on a chain.
    total = sum(length for _, length in chains.values())
    for index in range(CHAINS):
        clock, length = chains[index]
        print("chain %2d  %-9s %5d flops" % (index, clock, length))
    print("chains hold %d flops, the netlist has %d scan flops" % (total, flops))
    if total != flops:
        print("chain lengths: FAIL the chains and the netlist disagree")
        return 1

    with open(args.out, "w") as out:
        for index in range(CHAINS):
            out.write("%x\n" % chains[index][1])
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# grade_design.py  Design description of a speed grade
# ============================================================================

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of the release that the grade speeds up")
    parser.add_argument("--clock", default="clk", help="clock port whose period the grade sets")
    parser.add_argument("--period-ns", type=float, required=True, help="the grade's period of that clock")
    parser.add_argument("--sdc", required=True, nargs="+", help="the grade's layout constraints")
    parser.add_argument("--settings", required=True, help="the grade's layout settings")
    parser.add_argument("--out", required=True, help="design description to write")
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)

    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        print("grade_design: %s has no clock %s" % (args.design, args.clock))
        return 1
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    # The bench takes the first clock's period, so the grade's clock leads.
    design["clocks"].remove(clocks[0])
    design["clocks"].insert(0, clocks[0])

    design["flow"] = {"config": args.settings, "sdc": args.sdc}

    missing = [path for path in args.sdc + [args.settings] if not os.path.exists(path)]
    if missing:
        print("grade_design: missing %s" % " ".join(missing))
        return 1
    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

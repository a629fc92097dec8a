#!/usr/bin/env python3
# ============================================================================
# register_names.py  Netlist copy with registers under their RTL names
# ============================================================================

import argparse
import re
import sys

# An escaped instance name that ends in a tag such as $_DFF_P_ or $_DFFE_PP_
TAGGED = re.compile(r"^(\s*\w+\s+)\\(\S+?)\$_[A-Z0-9_]+_(\s)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("out", help="copy with the tags taken off the register names")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        lines = stream.readlines()
    names = set()
    renamed = 0
    for number, line in enumerate(lines):
        match = TAGGED.match(line)
        if not match:
            continue
        name = match.group(2)
        if name in names:
            print("register_names: %s:%d: %s is there twice without its tag" % (args.netlist, number + 1, name))
            return 1
        names.add(name)
        lines[number] = "%s\\%s%s%s" % (match.group(1), name, match.group(3), line[match.end():])
        renamed += 1
    if not renamed:
        print("register_names: no tagged register name in %s" % args.netlist)
        return 1
    with open(args.out, "w") as stream:
        stream.writelines(lines)
    print("register_names: %d registers renamed" % renamed)
    return 0


if __name__ == "__main__":
    sys.exit(main())

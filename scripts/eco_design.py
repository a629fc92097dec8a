#!/usr/bin/env python3
# ============================================================================
# eco_design.py  Design description of a patched source copy
# ============================================================================

import argparse
import json
import os
import sys


def moved(path, source):
    # A path of the project moves into the copy where the copy holds it.
    candidate = os.path.join(source, path)
    return candidate if os.path.exists(candidate) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="patched copy of the sources, from the project root")
    parser.add_argument("--cases", default="tests/cases",
                        help="vector folder of the bench's runs, in the copy where the copy holds it")
    parser.add_argument("--out", required=True, help="design description to write")
    args = parser.parse_args()

    with open(os.path.join(args.source, "design.json")) as stream:
        design = json.load(stream)

    design["files"] = [moved(path, args.source) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.source) for path in bench["files"]]
    cases = moved(args.cases, args.source).rstrip("/")
    bench["data"] = [cases if path.rstrip("/") == "tests/cases" else moved(path, args.source)
                     for path in bench["data"]]
    bench["plusargs"] = ["%s +cases=%s" % (words, cases) for words in bench["plusargs"]]
    design["model"] = moved(design["model"], args.source)

    missing = [path for path in design["files"] + bench["files"] + bench["data"] if not os.path.exists(path)]
    if missing:
        print("eco_design: missing %s" % " ".join(missing))
        return 1
    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

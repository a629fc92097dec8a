#!/usr/bin/env python3
# ============================================================================
# eco_design.py  Design description of a patched source copy
# ============================================================================

import argparse
import json
import os
import sys


DEFAULT_CASES = "tests/cases"


def moved(path, source):
    # A path of the project moves into the copy where the copy holds it.
    candidate = os.path.join(source, path)
    return candidate if os.path.exists(candidate) else path


def release_folder(path, cases, source):
    # The default folder becomes the release's. A run's own folder inside the
    # default one (tests/cases/NAME) becomes the release's folder of that run,
    # tests/cases/RELEASE_NAME for a release in tests/cases/RELEASE, so that
    # the run reads the vectors written for the release's lane count.
    path = path.rstrip("/")
    cases = cases.rstrip("/")
    if path == DEFAULT_CASES:
        path = cases
    elif os.path.dirname(path) == DEFAULT_CASES and cases != DEFAULT_CASES:
        path = "%s_%s" % (cases, os.path.basename(path))
    return moved(path, source).rstrip("/")


def run_words(words, cases, source):
    # A run that names its own folder keeps it, every other run takes the release's.
    parts = words.split()
    if not any(part.startswith("+cases=") for part in parts):
        return "%s +cases=%s" % (words, release_folder(DEFAULT_CASES, cases, source))
    return " ".join("+cases=" + release_folder(part[len("+cases="):], cases, source)
                    if part.startswith("+cases=") else part for part in parts)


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
    bench["data"] = [release_folder(path, args.cases, args.source) for path in bench["data"]]
    bench["plusargs"] = [run_words(words, args.cases, args.source) for words in bench["plusargs"]]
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

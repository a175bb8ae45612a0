#!/usr/bin/env python3
# ============================================================================
# bench_runs.py    File list and run arguments of the sign-off bench
# ============================================================================

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Write the bench and RTL files of a design description as a file list, "
                    "and print each bench run as its name and its arguments.")
    parser.add_argument("design", help="design description (JSON)")
    parser.add_argument("--files", required=True, help="file list to write")
    parser.add_argument("--source", default="",
                        help="folder that replaces the patched copy's folder in every path")
    parser.add_argument("--copy", default="build/eco/src",
                        help="folder of the patched copy in the description")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design.get("bench")
    if not bench or not bench.get("files") or not bench.get("plusargs") or not design.get("files"):
        sys.exit(f"bench_runs: {args.design} has no bench files, runs or design files")

    def moved(path):
        if args.source and path.startswith(args.copy + "/"):
            return args.source + path[len(args.copy):]
        return path

    with open(args.files, "w") as handle:
        for path in bench["files"] + design["files"]:
            handle.write(moved(path) + "\n")

    # A run is named after its test and seed
    names = set()
    for plusargs in bench["plusargs"]:
        test = re.search(r"\+test=(\S+)", plusargs)
        seed = re.search(r"\+seed=(\S+)", plusargs)
        if not test:
            sys.exit(f"bench_runs: run without a test: {plusargs}")
        name = test.group(1) + (f"_seed{seed.group(1)}" if seed else "")
        if name in names:
            sys.exit(f"bench_runs: two runs named {name}")
        names.add(name)
        print(f"{name}\t{plusargs}")


if __name__ == "__main__":
    main()

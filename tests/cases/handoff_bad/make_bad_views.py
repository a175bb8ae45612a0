#!/usr/bin/env python3
# ============================================================================
# make_bad_views.py    Hand-off views with a cut GDS and a wrong LEF
# ============================================================================

import argparse
import os
import re
import sys

# The GDS keeps its first megabyte, which ends inside a cell, and the
# abstract is 5.52 um lower than the die
GDS_BYTES = 1 << 20
WRONG_SIZE = "SIZE 311.04 BY 150.00 ;"


def main():
    parser = argparse.ArgumentParser(description="Copy hand-off views with two faults planted.")
    parser.add_argument("views", help="folder of good hand-off views")
    parser.add_argument("output", help="folder for the bad copy")
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)

    # Unchanged views
    for name in os.listdir(arguments.views):
        if name not in ("celestine_tre.gds", "celestine_tre.lef"):
            os.symlink(os.path.abspath(os.path.join(arguments.views, name)), os.path.join(arguments.output, name))

    # Cut GDS
    with open(os.path.join(arguments.views, "celestine_tre.gds"), "rb") as good:
        head = good.read(GDS_BYTES)
    with open(os.path.join(arguments.output, "celestine_tre.gds"), "wb") as bad:
        bad.write(head)

    # Abstract of the wrong size
    with open(os.path.join(arguments.views, "celestine_tre.lef")) as good:
        text, count = re.subn(r"SIZE\s+[0-9.]+\s+BY\s+[0-9.]+\s*;", WRONG_SIZE, good.read(), count=1)
    if count != 1:
        print("make_bad_views: the abstract has no SIZE")
        return 1
    with open(os.path.join(arguments.output, "celestine_tre.lef"), "w") as bad:
        bad.write(text)

    print(f"make_bad_views: {arguments.output} has a GDS cut at {GDS_BYTES} bytes and {WRONG_SIZE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

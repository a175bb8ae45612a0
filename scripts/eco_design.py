# ============================================================================
# eco_design.py    Design description of the ECO's patched copy
# ============================================================================

"""Writes a design description whose RTL and bench files are the copies."""

import json
import sys

source, copy_dir, target = sys.argv[1:4]
design = json.load(open(source))
design["files"] = ["%s/%s" % (copy_dir, path) for path in design["files"]]
design["bench"]["files"] = ["%s/%s" % (copy_dir, path) for path in design["bench"]["files"]]
with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")

#!/usr/bin/env python3
# ============================================================================
# check_routed_timing.py    Routed slack of the flow's final report
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="final timing report of the layout flow")
args = parser.parse_args()

try:
    lines = open(args.report).read().splitlines()
except OSError as error:
    print("FAIL  report not readable: %s" % error)
    sys.exit(1)

# Sections start with "routed, functional mode" or "routed, shift mode"
section = None
figures = {}
for line in lines:
    if line.startswith("routed, ") and line.endswith(" mode"):
        section = line.split(", ")[1].split()[0]
        continue
    match = re.match(r"^\s+(setup|hold|scan_en_hold)_(?:wns_)?(slow|fast)_ps\s+(-?[0-9.]+)$", line)
    if match and section:
        figures["%s %s %s" % (section, match.group(1), match.group(2))] = float(match.group(3))

# The shift figures count only with the scan enable's own hold slack, which
# shows that scan_en was free when they were taken
expected = ["functional setup slow", "functional hold slow", "functional hold fast",
            "shift setup slow", "shift hold slow", "shift hold fast",
            "shift scan_en_hold slow", "shift scan_en_hold fast"]
failures = 0
for key in expected:
    if key not in figures:
        print("FAIL  %s: no figure in the report" % key)
        failures += 1
    elif figures[key] < 0.0:
        print("FAIL  %s: %.1f ps" % (key, figures[key]))
        failures += 1
    else:
        print("pass  %s: %.1f ps" % (key, figures[key]))

print("check_routed_timing: %s" % ("%d failures" % failures if failures else "met"))
sys.exit(1 if failures else 0)

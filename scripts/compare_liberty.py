#!/usr/bin/env python3
# ============================================================================
# compare_liberty.py    Arc-by-arc difference of two timing models of a block
# ============================================================================

"""Compares the timing arcs of two Liberty models of the same block, such as
release 1.0's and the ECO's, and prints the arcs whose tables moved. A table
pair is compared point by point where both have the same indices, and at the
first point otherwise. The script fails when an arc or a table is in one
model only, or when a file holds no arc."""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")
TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*\(\s*("[^)]*)\)\s*;|(\w+)\s*:\s*([^;]+);')
NUMBER = re.compile(r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def read_arcs(path):
    """Map (pin, related pin, timing type, sense) to {table: (index_1, index_2, values)}."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S).replace("\\\n", " ")
    arcs = {}
    groups = []
    for match in TOKEN.finditer(text):
        if match.group(1):
            groups.append((match.group(1), match.group(2).strip().strip('"'), {}))
        elif match.group(0) == "}":
            if not groups:
                raise SystemExit(f"compare_liberty: unbalanced braces in {path}")
            kind, _, attributes = groups.pop()
            if kind in TABLES and groups:
                groups[-1][2].setdefault("tables", {})[kind] = (
                    attributes.get("index_1"), attributes.get("index_2"),
                    [float(value) for value in NUMBER.findall(attributes.get("values", ""))])
            elif kind == "timing":
                pins = [group[1] for group in groups if group[0] == "pin"]
                if not pins:
                    raise SystemExit(f"compare_liberty: a timing group outside a pin in {path}")
                key = (pins[-1], attributes.get("related_pin", "").strip('"'),
                       attributes.get("timing_type", "").strip(), attributes.get("timing_sense", "").strip())
                arcs[key] = attributes.get("tables", {})
        elif match.group(3) and groups:
            groups[-1][2][match.group(3)] = match.group(4).replace('"', "")
        elif match.group(5) and groups:
            groups[-1][2][match.group(5)] = match.group(6).strip()
    if groups:
        raise SystemExit(f"compare_liberty: unbalanced braces in {path}")
    if not arcs:
        raise SystemExit(f"compare_liberty: no timing arc in {path}")
    return arcs


def main():
    parser = argparse.ArgumentParser(description="Print the timing arcs that moved between two models.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--threshold", type=float, default=1.0, help="smallest change listed, in the model's time unit")
    arguments = parser.parse_args()

    old = read_arcs(arguments.old)
    new = read_arcs(arguments.new)
    failed = False
    for key in sorted(set(old) ^ set(new)):
        print(f"FAIL arc in {'the old' if key in old else 'the new'} model only: {key}")
        failed = True

    moved = []
    compared = 0
    for key in sorted(set(old) & set(new)):
        for table in sorted(set(old[key]) | set(new[key])):
            if table not in old[key] or table not in new[key]:
                print(f"FAIL table {table} of {key} in one model only")
                failed = True
                continue
            old_index, new_index = old[key][table][:2], new[key][table][:2]
            old_values, new_values = old[key][table][2], new[key][table][2]
            if not old_values or not new_values:
                print(f"FAIL table {table} of {key} has no values")
                failed = True
                continue
            compared += 1
            if old_index == new_index and len(old_values) == len(new_values):
                changes = [b - a for a, b in zip(old_values, new_values)]
            else:
                changes = [new_values[0] - old_values[0]]
            largest = max(changes, key=abs)
            if abs(largest) >= arguments.threshold:
                moved.append((abs(largest), key, table, min(changes), max(changes)))

    print(f"arcs {len(old)} old, {len(new)} new; tables compared {compared}; "
          f"moved by {arguments.threshold:g} or more: {len(moved)}")
    for _, (pin, related, kind, sense), table, low, high in sorted(moved, reverse=True):
        print(f"  {pin:<16} {related:<10} {kind:<14} {sense:<16} {table:<16} new - old {low:+.1f} to {high:+.1f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

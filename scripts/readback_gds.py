#!/usr/bin/env python3
# ============================================================================
# readback_gds.py    Read the hand-off GDS back with KLayout
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Read a GDS back and compare its top cell with the die.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--die", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--layer-names", help="KLayout layer properties (.lyp) that name the layers")
    parser.add_argument("--lef", help="abstract whose pins the top cell's labels must equal")
    arguments = parser.parse_args()

    failures = []

    # Read
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:
        print(f"gds: the reader stopped: {error}")
        print(f"gds: FAIL, {arguments.gds} cannot be read")
        return 1

    # Top cell
    top_cells = layout.top_cells()
    names = [cell.name for cell in top_cells]
    print(f"gds: top cells {' '.join(names) or 'none'}")
    if names != [arguments.top]:
        failures.append(f"the only top cell must be {arguments.top}")

    # Outline
    if top_cells:
        box = top_cells[0].dbbox()
        print(f"gds: bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
              f"{box.width():.3f} x {box.height():.3f} um")
        expected = db.DBox(*arguments.die)
        # One database unit of rounding is allowed on each edge
        tolerance = layout.dbu
        if any(abs(found - wanted) > tolerance for found, wanted in
               zip((box.left, box.bottom, box.right, box.top),
                   (expected.left, expected.bottom, expected.right, expected.top))):
            failures.append(f"bounding box differs from the die {expected.left:.3f} {expected.bottom:.3f} "
                            f"{expected.right:.3f} {expected.top:.3f} um")

    # Layers and cells
    names = {}
    if arguments.layer_names:
        with open(arguments.layer_names) as properties:
            for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", properties.read()):
                names[(int(match.group(1)), int(match.group(2)))] = match.group(3).replace(" ", "_")
    layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
    print(f"gds: {len(layers)} layers")
    for layer, datatype in layers:
        print(f"gds:   {layer:>3}/{datatype:<3}  {names.get((layer, datatype), '')}")
    print(f"gds: {layout.cells()} cells, database unit {layout.dbu} um")
    if not layers:
        failures.append("no layers")
    if layout.cells() < 2:
        failures.append("no cells below the top cell")

    # Pin labels against the abstract
    if arguments.lef and top_cells:
        labels = set()
        for index in layout.layer_indexes():
            for shape in top_cells[0].shapes(index).each(db.Shapes.STexts):
                labels.add(shape.text_string)
        with open(arguments.lef) as lef:
            pins = set(re.findall(r"^\s*PIN\s+(\S+)", lef.read(), re.MULTILINE))
        print(f"gds: {len(labels)} pin labels in the top cell, {len(pins)} pins in {arguments.lef}")
        missing = sorted(pins - labels)
        extra = sorted(labels - pins)
        if missing:
            failures.append(f"{len(missing)} pins of the abstract have no label, first {missing[0]}")
        if extra:
            failures.append(f"{len(extra)} labels are no pin of the abstract, first {extra[0]}")

    for failure in failures:
        print(f"gds: FAIL, {failure}")
    if failures:
        return 1
    print("gds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# eco_picture.py    PNG of the ECO's routed layout with its new cells marked
# ============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# GDS layer of ASAP7's M5, drawn dimmed so that the macros and the marks show
M5_LAYER = 50
MARK_LAYER = 999
MARK_COLOR = 0xFF2020
WIRE_COLOR = 0x405070
PLACEMENT = re.compile(r"\s*- (\S+) \S+ \+ (?:PLACED|FIRM|FIXED) \( (-?\d+) (-?\d+) \)")


def marked_cells(def_path, pattern):
    """Lower-left corners in um of the DEF components whose names match."""
    units = None
    corners = []
    name_match = re.compile(pattern)
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = PLACEMENT.match(line)
            if match and name_match.fullmatch(match.group(1)):
                if units is None:
                    raise SystemExit(f"eco_picture: no UNITS line before the components of {def_path}")
                corners.append((int(match.group(2)) / units, int(match.group(3)) / units))
    return corners


def main():
    parser = argparse.ArgumentParser(description="Draw a routed GDS with the cells that a pattern names marked.")
    parser.add_argument("gds")
    parser.add_argument("def_path", metavar="def")
    parser.add_argument("png")
    parser.add_argument("--cells", required=True, help="regular expression over the DEF's component names")
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    corners = marked_cells(arguments.def_path, arguments.cells)
    if not corners:
        raise SystemExit(f"eco_picture: no component of {arguments.def_path} matches {arguments.cells}")

    view = lay.LayoutView()
    view.load_layout(arguments.gds, False)
    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    mark = layout.layer(db.LayerInfo(MARK_LAYER, 0, "eco"))
    for x, y in corners:
        top.shapes(mark).insert(db.DBox(x - 1.0, y - 1.0, x + 2.0, y + 2.0))
    view.add_missing_layers()

    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        if properties.source_layer == MARK_LAYER:
            properties.fill_color = properties.frame_color = MARK_COLOR
            properties.dither_pattern = 0
        elif properties.source_layer == M5_LAYER:
            properties.fill_color = properties.frame_color = WIRE_COLOR
            properties.dither_pattern = 1
        else:
            properties.visible = False
        view.set_layer_properties(layers, properties)
        layers.next()

    view.max_hier_levels = 1
    view.zoom_fit()
    box = top.dbbox()
    view.save_image(arguments.png, arguments.width, round(arguments.width * box.height() / box.width()))
    print(f"eco_picture: {len(corners)} cells marked in {arguments.png}")


if __name__ == "__main__":
    main()

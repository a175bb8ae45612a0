#!/usr/bin/env python3
# ============================================================================
# hold_classes.py    Hold-cell classes and the hold summary
# ============================================================================

import argparse
import os
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
HOLD_LIMIT_PCT = 7.0

END_KINDS = {"scan", "macro", "port", "register", "unknown"}
START_KINDS = {"macro", "port", "register", "select", "constant", "unknown"}
CELL_COLUMNS = ["cell", "master", "origin", "area_um2", "output_pin", "end_kinds", "end_trees",
                "end_example", "start_kinds", "start_trees", "start_example"]


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Class rules
# ----------------------------------------------------------------------------

# A cell's path ends are every endpoint that its output reaches and every
# startpoint that reaches its input, traced through the netlist. The first
# rule that matches takes the cell.

def is_scan_link(cell):
    return "scan" in cell["end_kinds"]


def is_sram_input(cell):
    return "macro" in cell["end_kinds"]


def is_sram_output(cell):
    return "macro" in cell["start_kinds"]


def is_cross_tree(cell):
    registers_at_both_ends = cell["start_trees"] and cell["end_trees"]
    return bool(registers_at_both_ends) and len(cell["start_trees"] | cell["end_trees"]) > 1


def is_aligner_select(cell):
    return "select" in cell["start_kinds"]


def is_port_path(cell):
    return "port" in cell["start_kinds"] or "port" in cell["end_kinds"]


def is_other(cell):
    registers_only = cell["start_kinds"] <= {"register"} and cell["end_kinds"] <= {"register"}
    return registers_only and len(cell["start_trees"] | cell["end_trees"]) == 1


RULES = [
    ("scan_link",      is_scan_link,      "an endpoint is the scan input of a scan flip-flop"),
    ("sram_input",     is_sram_input,     "an endpoint is a macro input pin"),
    ("sram_output",    is_sram_output,    "a startpoint is a macro output"),
    ("cross_tree",     is_cross_tree,     "start and end registers on different trees (core, tx, cfg)"),
    ("aligner_select", is_aligner_select, "a startpoint is a rotation select register of u_aligner"),
    ("port",           is_port_path,      "a startpoint or endpoint is a top port"),
    ("other",          is_other,          "registers of one tree at both ends"),
]
CLASSES = [name for name, _, _ in RULES]


def untraced(cell):
    reasons = []
    if not cell["end_kinds"] or "unknown" in cell["end_kinds"]:
        reasons.append("fanout not traced to endpoints (%s)" % cell["end_example"])
    if not cell["start_kinds"] or "unknown" in cell["start_kinds"]:
        reasons.append("fanin not traced to startpoints (%s)" % cell["start_example"])
    if "none" in cell["end_trees"] | cell["start_trees"]:
        reasons.append("a register with no clock mux behind it")
    return reasons


def classify(cell):
    for name, rule, _ in RULES:
        if rule(cell):
            return name
    return None


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def data_lines(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise InputError("%s not readable: %s" % (path, error.strerror))
    for line_number, line in enumerate(lines, 1):
        if line.strip() and not line.startswith("#"):
            yield line_number, line


def name_set(text, allowed, where):
    names = set() if text == "-" else set(text.split(","))
    if allowed is not None and not names <= allowed:
        raise InputError("%s: unknown kind %s" % (where, ", ".join(sorted(names - allowed))))
    return names


def read_cells(path):
    cells = []
    header = None
    for line_number, line in data_lines(path):
        where = "%s line %d" % (path, line_number)
        fields = line.split("\t")
        if header is None:
            if fields != CELL_COLUMNS:
                raise InputError("%s: header is not %s" % (where, " ".join(CELL_COLUMNS)))
            header = fields
            continue
        if len(fields) != len(CELL_COLUMNS):
            raise InputError("%s not understood, %d fields: %s" % (where, len(fields), line))
        cell = dict(zip(CELL_COLUMNS, fields))
        try:
            cell["area_um2"] = float(cell["area_um2"])
        except ValueError:
            raise InputError("%s: area %s is no number" % (where, cell["area_um2"]))
        if cell["origin"] not in ("repair", "delay"):
            raise InputError("%s: origin %s is neither repair nor delay" % (where, cell["origin"]))
        cell["end_kinds"] = name_set(cell["end_kinds"], END_KINDS, where)
        cell["start_kinds"] = name_set(cell["start_kinds"], START_KINDS, where)
        cell["end_trees"] = name_set(cell["end_trees"], None, where)
        cell["start_trees"] = name_set(cell["start_trees"], None, where)
        cells.append(cell)
    if header is None:
        raise InputError("%s has no header" % path)
    if not cells:
        raise InputError("%s lists no hold cells" % path)
    return cells


def read_classes(path):
    classes = {}
    for line_number, line in data_lines(path):
        fields = line.split("\t")
        if fields == ["class", "cell"]:
            continue
        if len(fields) != 2 or fields[0] not in CLASSES:
            raise InputError("%s line %d not understood: %s" % (path, line_number, line))
        if fields[1] in classes:
            raise InputError("%s line %d classes %s a second time" % (path, line_number, fields[1]))
        classes[fields[1]] = fields[0]
    return classes


# Sections of a session dump and the keys each must hold, in order
DUMP_SECTIONS = {
    "session": ["corner", "mode", "layout", "parasitics", "constraints"],
    "area": ["standard_cell_um2", "hold_cells", "hold_cell_um2"],
    "hold": ["worst_ps", "worst_endpoint", "below_0_ps", "below_10_ps", "below_20_ps"],
    "classes": None,
}


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError("%s: %s is no number" % (where, text))


def slack(text, where):
    return None if text == "-" else number(text, where)


def read_dump(path):
    sections = {}
    section = None
    for line_number, line in data_lines(path):
        where = "%s line %d" % (path, line_number)
        if not line.startswith("  "):
            if line in sections:
                raise InputError("%s: section %s repeated" % (where, line))
            if line != "end" and line not in DUMP_SECTIONS:
                raise InputError("%s not understood: %s" % (where, line))
            section = line
            sections[section] = {}
            continue
        words = line.split()
        if section is None or section == "end":
            raise InputError("%s outside a section: %s" % (where, line))
        if section == "classes":
            if len(words) != 6 or words[0] not in CLASSES:
                raise InputError("%s not understood: %s" % (where, line))
            sections[section][words[0]] = {
                "cells": int(number(words[1], where)),
                "hold_ps": slack(words[2], where), "hold_endpoint": words[3],
                "setup_ps": slack(words[4], where), "setup_endpoint": words[5]}
            continue
        if len(words) != 2 or words[0] not in DUMP_SECTIONS[section]:
            raise InputError("%s not understood: %s" % (where, line))
        sections[section][words[0]] = words[1]
    for name, keys in DUMP_SECTIONS.items():
        if name not in sections:
            raise InputError("%s has no %s section" % (path, name))
        missing = [key for key in keys or [] if key not in sections[name]]
        if missing:
            raise InputError("%s: section %s has no %s" % (path, name, ", ".join(missing)))
    if "end" not in sections:
        raise InputError("%s ends early, with no end line" % path)
    return sections


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def command_classify(args):
    cells = read_cells(args.cells)
    failures = []
    rows = []
    for cell in cells:
        reasons = untraced(cell)
        if reasons:
            failures.append("%s: %s" % (cell["cell"], "; ".join(reasons)))
            continue
        name = classify(cell)
        if name is None:
            failures.append("%s: no class takes it (ends %s on %s, starts %s on %s)" % (
                cell["cell"], ",".join(sorted(cell["end_kinds"])), ",".join(sorted(cell["end_trees"])) or "-",
                ",".join(sorted(cell["start_kinds"])), ",".join(sorted(cell["start_trees"])) or "-"))
            continue
        rows.append((name, cell["cell"]))
    if failures:
        for failure in failures[:20]:
            print("hold_classes: ERROR %s" % failure)
        raise InputError("%d of %d hold cells in %s not classified" % (len(failures), len(cells), args.cells))
    rows.sort(key=lambda row: CLASSES.index(row[0]))
    with open(args.classes, "w") as stream:
        stream.write("class\tcell\n")
        for name, cell in rows:
            stream.write("%s\t%s\n" % (name, cell))
    counts = {name: sum(1 for row in rows if row[0] == name) for name in CLASSES}
    print("hold_classes: %d cells, %s" % (len(rows), ", ".join("%s %d" % item for item in counts.items())))
    return 0


def figure(value, digits=1):
    return "-" if value is None else "%.*f" % (digits, value)


def table(rows, left=(0,)):
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [str(value).ljust(widths[i]) if i in left else str(value).rjust(widths[i])
                 for i, value in enumerate(row)]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def command_summary(args):
    names = ["%s_%s" % (corner, mode) for corner in CORNERS for mode in MODES]
    missing = [name + ".dump" for name in names if not os.path.exists(os.path.join(args.folder, name + ".dump"))]
    if missing:
        raise InputError("%s has no %s" % (args.folder, ", ".join(missing)))

    sessions = {}
    for corner in CORNERS:
        for mode in MODES:
            name = "%s_%s" % (corner, mode)
            dump = read_dump(os.path.join(args.folder, name + ".dump"))
            if dump["session"]["corner"] != corner or dump["session"]["mode"] != mode:
                raise InputError("%s.dump holds %s %s" % (name, dump["session"]["corner"], dump["session"]["mode"]))
            sessions[(corner, mode)] = dump

    # Each session traced and classed the same netlist on its own
    cells = None
    classes = None
    for (corner, mode), dump in sessions.items():
        name = "%s_%s" % (corner, mode)
        session_cells = read_cells(os.path.join(args.folder, name + "_cells.tsv"))
        session_classes = read_classes(os.path.join(args.folder, name + "_classes.tsv"))
        missing = [cell["cell"] for cell in session_cells if cell["cell"] not in session_classes]
        if missing or len(session_classes) != len(session_cells):
            raise InputError("%s_classes.tsv does not class each hold cell once (%s)"
                             % (name, ", ".join(missing[:5]) or "extra cells"))
        if classes is None:
            cells, classes = session_cells, session_classes
        elif session_classes != classes:
            raise InputError("%s classes the hold cells differently from SS_func" % name)
        if sorted(dump["classes"]) != sorted(set(classes.values())):
            raise InputError("%s.dump has figures for %s, but the cells fall in %s" % (
                name, ", ".join(sorted(dump["classes"])), ", ".join(sorted(set(classes.values())))))

    first = sessions[("SS", "func")]
    for key in ("layout", "parasitics"):
        values = {dump["session"][key] for dump in sessions.values()}
        if len(values) != 1:
            raise InputError("the sessions read different %s files: %s" % (key, ", ".join(sorted(values))))
    cell_area = number(first["area"]["standard_cell_um2"], "SS_func.dump")
    hold_area = sum(cell["area_um2"] for cell in cells)
    if abs(hold_area - number(first["area"]["hold_cell_um2"], "SS_func.dump")) > 0.01 \
            or len(cells) != int(first["area"]["hold_cells"]):
        raise InputError("the cell list and the area section of SS_func.dump disagree")

    out = []
    out.append("Hold summary of %s" % first["session"]["layout"])
    out.append("Parasitics %s" % first["session"]["parasitics"])
    for mode in MODES:
        out.append("Constraints (%s) %s" % (mode, sessions[("SS", mode)]["session"]["constraints"]))
    out.append("")

    out.append("Hold by mode and corner (slack in ps, endpoints below each slack)")
    rows = [("mode", "corner", "worst", "below_0", "below_10", "below_20", "worst endpoint")]
    for mode in MODES:
        for corner in CORNERS:
            hold = sessions[(corner, mode)]["hold"]
            rows.append((mode, corner, "%.2f" % number(hold["worst_ps"], corner + mode),
                         hold["below_0_ps"], hold["below_10_ps"], hold["below_20_ps"], hold["worst_endpoint"]))
    out += table(rows, left=(0, 1, 6))
    out.append("")

    share = 100.0 * hold_area / cell_area
    out.append("Hold and delay cells by class, against %.1f um2 of standard cells" % cell_area)
    rows = [("class", "cells", "area_um2", "share_%", "setup_SS_func_ps", "setup_SS_shift_ps")]
    for name in CLASSES:
        members = [cell for cell in cells if classes[cell["cell"]] == name]
        area = sum(cell["area_um2"] for cell in members)
        setups = [sessions[("SS", mode)]["classes"].get(name, {}).get("setup_ps") for mode in MODES]
        rows.append((name, len(members), "%.1f" % area, "%.2f" % (100.0 * area / cell_area),
                     figure(setups[0]), figure(setups[1])))
    rows.append(("total", len(cells), "%.1f" % hold_area, "%.2f" % share, "", ""))
    out += table(rows)
    out.append("  The total is %s the %.0f %% limit." % ("within" if share < HOLD_LIMIT_PCT else "OVER", HOLD_LIMIT_PCT))
    repair = [cell for cell in cells if cell["origin"] == "repair"]
    out.append("  Hold repair cells (hold<N>) %d, %.1f um2; other HB cells %d, %.1f um2."
               % (len(repair), sum(cell["area_um2"] for cell in repair), len(cells) - len(repair),
                  hold_area - sum(cell["area_um2"] for cell in repair)))
    out.append("")

    out.append("Worst hold through each class (ps)")
    rows = [("class",) + tuple("%s_%s" % (corner, mode) for mode in MODES for corner in CORNERS)]
    for name in CLASSES:
        rows.append((name,) + tuple(figure(sessions[(corner, mode)]["classes"].get(name, {}).get("hold_ps"), 2)
                                    for mode in MODES for corner in CORNERS))
    out += table(rows)
    out.append("")

    out.append("Worst setup endpoint through each class at SS")
    rows = [("class", "mode", "endpoint")]
    for name in CLASSES:
        for mode in MODES:
            figures = sessions[("SS", mode)]["classes"].get(name)
            if figures:
                rows.append((name, mode, figures["setup_endpoint"]))
    out += table(rows, left=(0, 1, 2))
    out.append("")

    out.append("Class rules, the first that matches taking the cell")
    for name, _, text in RULES:
        out.append("  %-15s %s" % (name, text))

    summary = args.output or os.path.join(args.folder, "summary.txt")
    with open(summary, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print("\n".join(out))
    print("hold_classes: summary in %s" % summary)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Class the hold cells, or summarize the hold sessions.")
    commands = parser.add_subparsers(dest="command", required=True)
    classify_parser = commands.add_parser("classify", help="class the traced hold cells of one session")
    classify_parser.add_argument("cells", help="cell list written by hold_report.tcl")
    classify_parser.add_argument("classes", help="class list to write")
    summary_parser = commands.add_parser("summary", help="summarize the six sessions in a folder")
    summary_parser.add_argument("folder", help="output folder of the sessions")
    summary_parser.add_argument("--output", help="summary file, summary.txt in the folder by default")
    args = parser.parse_args()
    try:
        return command_classify(args) if args.command == "classify" else command_summary(args)
    except InputError as error:
        print("hold_classes: ERROR %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())

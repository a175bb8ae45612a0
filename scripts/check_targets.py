#!/usr/bin/env python3
# ============================================================================
# check_targets.py    Cell mix and outline targets from DEF
# ============================================================================

import argparse
import glob
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

SLVT_MAX_PCT = 25.0
HOLD_LIMIT_PCT = 7.0            # strictly below
DIE_ASPECT = 2.0
DIE_ASPECT_TOLERANCE = 0.005
UTILIZATION_PCT = 66.0

# The core height is rounded to 2.16 um steps, which moves the utilization of
# a 150 um core by up to 1.5 % of itself, one point at 66 %.
UTILIZATION_TOLERANCE = 1.0

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT_CELL = re.compile(r"_SL$")
DELAY_CELL = re.compile(r"^HB\d")
HOLD_REPAIR_NAME = re.compile(r"(^|/)hold\d+$")

MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL  " + message)


def passed(message):
    print("pass  " + message)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"block": False, "area": 0.0}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["block"] = words[1] == "BLOCK"
            elif name and len(words) >= 4 and words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
    return masters


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) / units for v in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, (y + count_y * step_y) / units))

    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not body:
        sys.exit("check_targets: %s has no COMPONENTS section" % path)
    components = [(name.replace("\\", ""), master)
                  for name, master in re.findall(r"^\s*- (\S+) (\S+)", body.group(1), re.M)]
    return die, rows, components


def standard_cells(components, masters):
    cells = []
    for name, master in components:
        if master not in masters:
            fail("no LEF view of %s (%s)" % (master, name))
        elif not masters[master]["block"] and not PHYSICAL_ONLY.match(master):
            cells.append((name, master))
    return cells


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_slvt(components, masters):
    cells = standard_cells(components, masters)
    if not cells:
        fail("no standard cells")
        return
    slvt = sum(1 for _, master in cells if SLVT_CELL.search(master))
    share = 100.0 * slvt / len(cells)
    message = "SLVT %d of %d standard cells, %.1f %% (at most %.0f %%)" % (slvt, len(cells), share, SLVT_MAX_PCT)
    (fail if share > SLVT_MAX_PCT else passed)(message)


# Hold cells are those that hold repair inserted, which it names hold<N>,
# and every HB cell, the platform's only delay cells, wherever it stands.
def check_hold(components, masters):
    cells = standard_cells(components, masters)
    total = sum(masters[master]["area"] for _, master in cells)
    if total == 0:
        fail("no standard-cell area")
        return
    repair = [(n, m) for n, m in cells if HOLD_REPAIR_NAME.search(n)]
    delay = [(n, m) for n, m in cells if DELAY_CELL.match(m) and not HOLD_REPAIR_NAME.search(n)]
    area = sum(masters[m]["area"] for _, m in repair + delay)
    share = 100.0 * area / total
    print("      hold repair cells %d (%.1f um2), other HB cells %d (%.1f um2)"
          % (len(repair), sum(masters[m]["area"] for _, m in repair),
             len(delay), sum(masters[m]["area"] for _, m in delay)))
    message = "hold and delay cells %.1f of %.1f um2 standard-cell area, %.2f %% (below %.0f %%)" \
        % (area, total, share, HOLD_LIMIT_PCT)
    (fail if share >= HOLD_LIMIT_PCT else passed)(message)


def check_outline(die, rows, components, masters, target_pct):
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    message = "die %.3f x %.3f um, aspect %.3f (%.1f within %.1f %%)" \
        % (width, height, aspect, DIE_ASPECT, 100 * DIE_ASPECT_TOLERANCE)
    (fail if abs(aspect - DIE_ASPECT) > DIE_ASPECT_TOLERANCE * DIE_ASPECT else passed)(message)

    if not rows:
        fail("no placement rows, so no core area")
        return
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = standard_cells(components, masters)
    cell_area = sum(masters[m]["area"] for _, m in cells)
    macro_area = sum(masters[m]["area"] for _, m in components if m in masters and masters[m]["block"])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print("      core %.3f x %.3f um, cells %.1f um2, macros %.1f um2"
          % (core[2] - core[0], core[3] - core[1], cell_area, macro_area))
    message = "starting utilization %.1f %% (%g within %.0f points)" \
        % (utilization, target_pct, UTILIZATION_TOLERANCE)
    (fail if abs(utilization - target_pct) > UTILIZATION_TOLERANCE else passed)(message)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the SLVT share, hold cell share or outline of a DEF.")
    parser.add_argument("check", choices=["slvt", "hold", "outline"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--utilization", type=float, default=UTILIZATION_PCT,
                        help="starting utilization of the outline in percent")
    args = parser.parse_args()

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    masters = read_lef(sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
                       + [os.path.join(lef_dir, macro + ".lef") for macro in MACROS])
    die, rows, components = read_def(args.def_file)

    if args.check == "slvt":
        check_slvt(components, masters)
    elif args.check == "hold":
        check_hold(components, masters)
    else:
        check_outline(die, rows, components, masters, args.utilization)

    if failures:
        print("check_targets %s: %d failures in %s" % (args.check, len(failures), args.def_file))
        return 1
    print("check_targets %s: met" % args.check)
    return 0


if __name__ == "__main__":
    sys.exit(main())

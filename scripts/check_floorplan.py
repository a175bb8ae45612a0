#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    Placed design against the floorplan and scan plan
# ============================================================================

import argparse
import glob
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION_RANGE = (62.0, 74.0)    # percent, placed cells, taps and macros
ASPECT = 2.0                        # die width over height
ASPECT_TOLERANCE = 0.005
MACRO_ORIENTS = {"N", "FN"}         # R0 and MY: pins stay on M4
MACRO_Y_STEP = 48                   # M4 pitch in database units
PIN_ESCAPE_UM = 5.0                 # free room in front of a macro's pin edge
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_PIN_LAYER = "M9"
CHAINS = {"core_clk": 29, "tx_clk": 2, "cfg_clk": 1}
CORE_CHAIN_SPREAD = 0.10

PIN_SIDES = [
    (r"^(desc_|fetch_|frm_|core_clk$|core_rst_n$)", "north"),
    (r"^(line_|tx_clk$|tx_rst_n$)", "south"),
    (r"^cfg_", "west"),
    (r"^scan_", "east"),
]

failures = []


def fail(message):
    failures.append(message)
    print("FAIL  " + message)


def passed(message):
    print("pass  " + message)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# A configuration may include another by its own folder's path, as the
# compact layout's includes the released one; later settings win.
INCLUDE_HERE = "$(dir $(lastword $(MAKEFILE_LIST)))"


def read_config(path):
    settings = {}
    for line in open(path):
        include = re.match(r"^\s*include\s+(.+?)\s*$", line)
        if include:
            name = include.group(1).replace(INCLUDE_HERE, os.path.dirname(os.path.abspath(path)) + "/")
            settings.update(read_config(name))
            continue
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+",
                             text, re.M):
        x, y, count, step = (int(v) for v in match.groups())
        rows.append((x, y, x + count * step))
    heights = sorted({b - a for a, b in zip(sorted({r[1] for r in rows}), sorted({r[1] for r in rows})[1:])})
    row_height = heights[0] if heights else 0
    rows = [(x0, y0, x1, y0 + row_height) for x0, y0, x1 in rows]

    components = []
    body = section(text, "COMPONENTS")
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", body, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components.append({
            "name": name.replace("\\", ""),
            "master": master,
            "placed": place is not None,
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else "",
        })

    pins = []
    body = section(text, "PINS")
    for match in re.finditer(r"^\s*- (\S+) (.*?);", body, re.M | re.S):
        name, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        pins.append({
            "name": name,
            "special": "+ SPECIAL" in rest,
            "layer": layer.group(1) if layer else "",
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
        })
    nets = {}
    body = section(text, "NETS")
    for match in re.finditer(r"^\s*- (\S+)(.*?);", body, re.M | re.S):
        name, rest = match.groups()
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest):
            key = ("PIN", pin) if inst == "PIN" else (inst.replace("\\", ""), pin)
            nets[key] = name
    return units, die, rows, components, pins, nets


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        fail("DEF has no %s section" % name)
        return ""
    return match.group(1)


def read_chains(path):
    chains = {}
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
        header = lines[0].split() if lines else []
        if header != ["chain", "clock", "position", "instance"]:
            fail("chain list %s has no header" % path)
            return chains
        for line in lines[1:]:
            number, clock, position, instance = line.rstrip("\n").split("\t")
            chain = chains.setdefault(int(number), {"clock": clock, "flops": []})
            if chain["clock"] != clock:
                fail("chain %s mixes %s and %s" % (number, chain["clock"], clock))
            chain["flops"].append((int(position), instance.replace("\\", "")))
    return chains


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_outline(units, die, rows, components, sizes):
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    aspect = die_width / die_height
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        fail("die %.2f x %.2f um has aspect %.3f, not %.1f" % (die_width, die_height, aspect, ASPECT))
    else:
        passed("die %.2f x %.2f um, aspect %.3f" % (die_width, die_height, aspect))
    if not rows:
        fail("no placement rows")
        return None
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows))
    width = (core[2] - core[0]) / units
    height = (core[3] - core[1]) / units

    area = 0.0
    for component in components:
        size = sizes.get(component["master"])
        if size is None:
            fail("no LEF size for %s" % component["master"])
            continue
        area += size[0] * size[1]
    utilization = 100.0 * area / (width * height)
    low, high = UTILIZATION_RANGE
    if not low <= utilization <= high:
        fail("utilization %.1f %% outside %.0f to %.0f %%" % (utilization, low, high))
    else:
        passed("utilization %.1f %%" % utilization)
    return core


def check_macros(units, core, rows, components, sizes, halo_um):
    before = len(failures)
    macros = [c for c in components if c["master"].startswith("fake")]
    if len(macros) != 19:
        fail("%d macros placed, 19 expected" % len(macros))
    halo = round(halo_um * units)
    boxes = []
    for macro in macros:
        width, height = (round(v * units) for v in sizes[macro["master"]])
        box = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        boxes.append((macro, box))
        if macro["orient"] not in MACRO_ORIENTS:
            fail("%s is placed %s, only N (R0) and FN (MY) keep its pins on M4"
                 % (macro["name"], macro["orient"]))
        if macro["y"] % MACRO_Y_STEP:
            fail("%s at y %.3f is off the M4 track grid" % (macro["name"], macro["y"] / units))
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            fail("%s lies outside the core" % macro["name"])
        grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for row in rows:
            if overlap(grown, row):
                fail("a row at y %.3f enters the %.2f um keep-out of %s"
                     % (row[1] / units, halo_um, macro["name"]))
                break

    for macro, box in boxes:
        if macro["orient"] not in MACRO_ORIENTS:
            continue
        facing_west = macro["orient"] == "N"
        room = (box[0] - core[0]) if facing_west else (core[2] - box[2])
        for other, other_box in boxes:
            if other is macro or other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            if facing_west and other_box[2] <= box[0]:
                room = min(room, box[0] - other_box[2])
            if not facing_west and other_box[0] >= box[2]:
                room = min(room, other_box[0] - box[2])
        if room < PIN_ESCAPE_UM * units:
            fail("%s has %.2f um in front of its pins, %.1f needed"
                 % (macro["name"], room / units, PIN_ESCAPE_UM))
    if len(failures) == before:
        passed("%d macros R0 or MY, on the M4 track grid, with keep-outs and pin room" % len(macros))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_pins(die, pins):
    before = len(failures)
    count = 0
    for pin in pins:
        if pin["special"] or pin["name"] in ("VDD", "VSS"):
            if pin["layer"] != SUPPLY_PIN_LAYER:
                fail("supply pin %s on %s, not %s" % (pin["name"], pin["layer"], SUPPLY_PIN_LAYER))
            continue
        if pin["x"] is None:
            fail("pin %s is not placed" % pin["name"])
            continue
        if pin["layer"] not in SIGNAL_LAYERS:
            fail("pin %s on %s, above the signal layers" % (pin["name"], pin["layer"]))
        side = edge_of(die, pin["x"], pin["y"])
        wanted = next((s for pattern, s in PIN_SIDES if re.match(pattern, pin["name"])), None)
        if wanted is None:
            fail("pin %s belongs to no interface" % pin["name"])
        elif side != wanted:
            fail("pin %s on the %s edge, not %s" % (pin["name"], side, wanted))
        count += 1
    if count and len(failures) == before:
        passed("%d signal pins on their interface's edge" % count)


def edge_of(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_layers(settings):
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    if low not in SIGNAL_LAYERS or high != SIGNAL_LAYERS[-1]:
        fail("signal routing %s to %s, not within M1 to M7 up to M7" % (low, high))
    else:
        passed("signal routing %s to %s" % (low, high))


def reached(start, nets, sinks, masters):
    """Pins reached from a driver pin through buffers and inverters, with parity."""
    found = {}
    seen = set()
    todo = [(nets.get(start), 0)]
    while todo:
        net, parity = todo.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in sinks.get(net, []):
            master = masters.get(inst, "")
            if not re.match(r"^(BUF|HB|INV|CKINV)", master):
                found[(inst, pin)] = parity
            elif pin == "A":
                todo.append((nets.get((inst, "Y")), parity ^ ("INV" in master)))
    return found


def check_chains(chains, components, nets):
    before = len(failures)
    masters = {c["name"]: c["master"] for c in components}
    sinks = {}
    for key, net in nets.items():
        sinks.setdefault(net, []).append(key)
    if not chains:
        fail("no scan chains")
        return
    if sorted(chains) != list(range(32)):
        fail("chains %s, 0 to 31 expected" % sorted(chains))
    by_clock = {}
    for number, chain in chains.items():
        positions = [p for p, _ in chain["flops"]]
        if positions != list(range(len(positions))):
            fail("chain %d has gaps in its positions" % number)
        by_clock.setdefault(chain["clock"], []).append(len(positions))
        last = max(chain["flops"])[1]
        if re.search(r"[./]meta_q", last):
            fail("chain %d ends on the synchronizer stage %s" % (number, last))
    for clock, count in CHAINS.items():
        lengths = by_clock.get(clock, [])
        if len(lengths) != count:
            fail("%d chains on %s, %d expected" % (len(lengths), clock, count))
        elif lengths:
            print("      %-9s %2d chains of %d to %d flops" % (clock, count, min(lengths), max(lengths)))
    core = by_clock.get("core_clk", [])
    if core:
        if max(core) > (1 + CORE_CHAIN_SPREAD) * min(core):
            fail("core_clk chains from %d to %d flops differ by more than 10 %%" % (min(core), max(core)))
        for clock, lengths in by_clock.items():
            if clock != "core_clk" and lengths and max(lengths) > max(core):
                fail("a %s chain of %d is longer than the longest core chain" % (clock, max(lengths)))

    for number, chain in sorted(chains.items()):
        flops = [name for _, name in sorted(chain["flops"])]
        links = [(("PIN", "scan_in[%d]" % number), (flops[0], "SI"))]
        links += [((a, "QN"), (b, "SI")) for a, b in zip(flops, flops[1:])]
        links.append(((flops[-1], "QN"), ("PIN", "scan_out[%d]" % number)))
        broken = [b for a, b in links if reached(a, nets, sinks, masters).get(b) != 0]
        if broken:
            fail("chain %d is not wired as listed at %s" % (number, " ".join(broken[0])))

    scan_flops = {c["name"] for c in components if re.match(r"^SDF[HL]", c["master"])}
    stitched = [name for chain in chains.values() for _, name in chain["flops"]]
    if len(stitched) != len(set(stitched)):
        fail("a flop stands in two chains")
    if set(stitched) != scan_flops:
        fail("%d scan flops in the layout, %d in the chains" % (len(scan_flops), len(set(stitched))))
    if len(failures) == before:
        passed("%d chains wired through all %d scan flops" % (len(chains), len(scan_flops)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = read_lef_sizes(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))
                           + [os.path.join(platform, m + ".lef")
                              for m in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")])
    settings = read_config(args.config)
    units, die, rows, components, pins, nets = read_def(args.def_file)

    core = check_outline(units, die, rows, components, sizes)
    if core:
        check_macros(units, core, rows, components, sizes, float(settings.get("MACRO_ROWS_HALO_X", "0")))
    check_pins(die, pins)
    check_layers(settings)
    check_chains(read_chains(args.chains), components, nets)

    if failures:
        print("check_floorplan: %d failures" % len(failures))
        return 1
    print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())

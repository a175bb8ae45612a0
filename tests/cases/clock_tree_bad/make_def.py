#!/usr/bin/env python3
# ============================================================================
# make_def.py    Small placed layout with an unbalanced core_clk tree
# ============================================================================

import sys

UNITS = 1000
ROW_HEIGHT = 270
SITE = 54
CHAIN_LENGTH = 40


def main():
    path = sys.argv[1]
    components = []
    nets = {}

    def place(name, master, column, row):
        orient = "N" if row % 2 == 0 else "FS"
        components.append("- %s %s + PLACED ( %d %d ) %s ;"
                          % (name, master, 2160 + column * SITE, 2160 + row * ROW_HEIGHT, orient))

    def connect(net, *pins):
        nets.setdefault(net, []).extend(pins)

    # core_clk reaches one flop at once and two flops and a macro through a
    # long buffer chain, so both its skew and its insertion delay miss
    place("core_near", "DFFHQNx1_ASAP7_75t_R", 10, 0)
    connect("core_clk", ("PIN", "core_clk"), ("core_near", "CLK"))
    previous = "core_clk"
    for index in range(CHAIN_LENGTH):
        name = "core_buffer_%d" % index
        place(name, "BUFx2_ASAP7_75t_R", 20 + 8 * index, 2)
        connect(previous, (name, "A"))
        previous = "core_clk_%d" % index
        connect(previous, (name, "Y"))
    for index in range(2):
        name = "core_far_%d" % index
        place(name, "DFFHQNx1_ASAP7_75t_R", 20 + 8 * CHAIN_LENGTH + 30 * index, 4)
        connect(previous, (name, "CLK"))
    components.append("- core_ram fakeram_256x64 + PLACED ( 60000 10000 ) N ;")
    connect(previous, ("core_ram", "clk"))

    # tx_clk and cfg_clk reach their flops directly
    for clock, count in (("tx_clk", 2), ("cfg_clk", 1)):
        for index in range(count):
            name = "%s_flop_%d" % (clock.split("_")[0], index)
            place(name, "DFFHQNx1_ASAP7_75t_R", 10 + 30 * index, 8 if clock == "tx_clk" else 10)
            connect(clock, (name, "CLK"))

    inputs = ["core_clk", "tx_clk", "cfg_clk", "scan_clk", "scan_mode", "scan_en"]
    pins = ["- %s + NET %s + DIRECTION INPUT + USE SIGNAL\n  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 %d ) N ;"
            % (name, name, 3000 + 1000 * index) for index, name in enumerate(inputs)]
    for name in inputs:
        nets.setdefault(name, []).append(("PIN", name))

    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN clock_tree_bad ;\n")
        handle.write("UNITS DISTANCE MICRONS %d ;\nDIEAREA ( 0 0 ) ( 120000 60000 ) ;\n" % UNITS)
        handle.write("COMPONENTS %d ;\n%s\nEND COMPONENTS\n" % (len(components), "\n".join(components)))
        handle.write("PINS %d ;\n%s\nEND PINS\n" % (len(pins), "\n".join(pins)))
        lines = ["- %s %s ;" % (net, " ".join("( %s %s )" % pin for pin in dict.fromkeys(members)))
                 for net, members in nets.items()]
        handle.write("NETS %d ;\n%s\nEND NETS\nEND DESIGN\n" % (len(lines), "\n".join(lines)))
    print("make_def: %s with a %d-buffer core_clk chain" % (path, CHAIN_LENGTH))


if __name__ == "__main__":
    main()

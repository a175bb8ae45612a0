#!/usr/bin/env python3
# ============================================================================
# make_def.py    Small placed layout with bad clock trees
# ============================================================================

import sys

UNITS = 1000
ROW_HEIGHT = 270
SITE = 54
CHAIN_LENGTH = 40
TX_FLOPS = 2
TX_COLUMN = 1800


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
    place("core_ram_buffer", "BUFx12f_ASAP7_75t_R", 20 + 8 * CHAIN_LENGTH, 6)
    connect(previous, ("core_ram_buffer", "A"))
    components.append("- core_ram fakeram_256x64 + PLACED ( 21000 4000 ) FS ;")
    connect("core_ram_clk", ("core_ram_buffer", "Y"), ("core_ram", "clk"))

    # The input register core_near is clocked far ahead of the mean core_clk
    # arrival
    connect("desc_valid", ("core_near", "D"))

    # tx_clk reaches a distant pair of flops through one hold buffer, so
    # its skew is small but its clock pin slew misses
    place("tx_buffer", "HB1xp67_ASAP7_75t_R", 4, 8)
    connect("tx_clk", ("tx_buffer", "A"))
    for index in range(TX_FLOPS):
        name = "tx_flop_%d" % index
        place(name, "DFFHQNx1_ASAP7_75t_R", TX_COLUMN + 4 * index, 8)
        connect("tx_clk_far", (name, "CLK"))
    connect("tx_clk_far", ("tx_buffer", "Y"))
    connect("line_data[0]", ("tx_flop_0", "QN"))

    # cfg_clk reaches its flop directly
    place("cfg_flop_0", "DFFHQNx1_ASAP7_75t_R", 10, 10)
    connect("cfg_clk", ("cfg_flop_0", "CLK"))
    connect("cfg_ack", ("cfg_flop_0", "QN"))

    inputs = ["core_clk", "tx_clk", "cfg_clk", "scan_clk", "scan_mode", "scan_en", "desc_valid"]
    outputs = ["line_data[0]", "cfg_ack"]
    pins = ["- %s + NET %s + DIRECTION %s + USE SIGNAL\n  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 %d ) N ;"
            % (name, name, "INPUT" if name in inputs else "OUTPUT", 3000 + 1000 * index)
            for index, name in enumerate(inputs + outputs)]
    for name in inputs + outputs:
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

#!/usr/bin/env python3
# ============================================================================
# change_gate.py    Netlist with one AND gate turned into OR
# ============================================================================

import re
import sys

MODULE = "tre_cfg_port"
CELL = "AND2x2_ASAP7_75t_R"
REPLACEMENT = "OR2x2_ASAP7_75t_R"


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()

    module = re.search(r"^module %s\b.*?^endmodule" % MODULE, text, re.M | re.S)
    if not module:
        sys.exit("change_gate: no module %s in %s" % (MODULE, source))
    gate = re.search(r"^(\s*)%s(\s+\S+\s*\()" % CELL, module.group(0), re.M)
    if not gate:
        sys.exit("change_gate: no %s in %s" % (CELL, MODULE))

    start = module.start() + gate.start()
    end = module.start() + gate.end()
    changed = gate.group(1) + REPLACEMENT + gate.group(2)
    with open(target, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print("change_gate: %s%s is now %s" % (MODULE, gate.group(2).strip(" ("), REPLACEMENT))


if __name__ == "__main__":
    main()

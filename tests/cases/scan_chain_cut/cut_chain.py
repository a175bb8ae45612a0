#!/usr/bin/env python3
# ============================================================================
# cut_chain.py    Netlist with one scan chain cut
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Leave the scan input of the middle flop of one chain open.")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    flops = []
    for line in open(args.chains).readlines()[1:]:
        number, clock, position, instance = line.rstrip("\n").split("\t")
        if int(number) == args.chain:
            flops.append((int(position), instance.replace("\\", "")))
    if not flops:
        sys.exit("cut_chain: chain %d is not in %s" % (args.chain, args.chains))
    flop = sorted(flops)[len(flops) // 2][1]

    # Escaped names in the netlist end at the first blank
    text = open(args.netlist).read()
    cell = re.search(r"\\%s\s+\(.*?\);" % re.escape(flop), text, re.S)
    if not cell:
        sys.exit("cut_chain: no instance %s in %s" % (flop, args.netlist))
    cut, count = re.subn(r"\.SI\([^()]*\)", ".SI()", cell.group(0))
    if count != 1:
        sys.exit("cut_chain: %s has no SI connection" % flop)

    with open(args.output, "w") as handle:
        handle.write(text[:cell.start()] + cut + text[cell.end():])
    print("cut_chain: chain %d is open at the scan input of %s" % (args.chain, flop))


if __name__ == "__main__":
    main()

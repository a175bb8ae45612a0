#!/usr/bin/env python3
# ============================================================================
# remove_ports.py    Copy of a netlist without some output ports
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a netlist whose top module lacks the named output ports.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", dest="ports", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(r"^\s*module\s+%s\s*\(" % re.escape(args.top), text, re.M)
    if not start:
        sys.exit("remove_ports: no module %s in %s" % (args.top, args.netlist))
    header_end = text.index(";", start.end())
    body_end = text.index("endmodule", header_end)
    header = text[start.start():header_end + 1]
    body = text[header_end + 1:body_end]

    # Each port becomes a plain wire, so that the cells that drove it keep
    # their connection and only the port itself goes.
    for port in args.ports:
        name = re.escape(port)
        header, listed = re.subn(r"\s*,\s*%s\b(?=\s*[,)])|\b%s\s*,\s*" % (name, name), "", header, count=1)
        body, declared = re.subn(r"^(\s*)output\b(\s*(?:\[[^\]]*\])?\s*)%s\s*;" % name,
                                 r"\1wire\g<2>%s;" % port, body, count=1, flags=re.M)
        if not listed or not declared:
            sys.exit("remove_ports: %s is no output port of %s" % (port, args.top))

    with open(args.output, "w") as handle:
        handle.write(text[:start.start()] + header + body + text[body_end:])
    print("remove_ports: %s without %s" % (args.output, " ".join(args.ports)))


if __name__ == "__main__":
    main()

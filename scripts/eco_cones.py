# ============================================================================
# eco_cones.py    Changed fan-in cones between two synthesized netlists
# ============================================================================

"""Compares one module of two synthesized netlists and writes the patch.

Every end point of the module's logic (a register's data pin, an input of a
submodule, an output port) gets a signature of its fan-in cone, taken back to
register outputs, submodule outputs and the module's inputs: the values of the
cone under 1,536 random input vectors, with the cells' functions read from
Liberty. Each cone input draws the same values in both netlists, because it is
seeded by its name, so a cone that synthesis merely built another way keeps
its signature. The end points whose signature differs are changed, and the
patch holds the new netlist's cone of each, to be built into the routed
database under the module's instance. Equivalence of the final netlist with
the patched RTL is proved separately, so a signature that matched by chance
would still be found.
"""

import argparse
import glob
import gzip
import hashlib
import os
import re
import sys
from collections import OrderedDict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}
FAMILY = re.compile(r"x\d+(p\d+)?f?_ASAP7_75t_(L|R|SL)$")
WORDS = 24
MASK = (1 << 64) - 1


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

def read_functions(patterns):
    """Output pin functions of every cell, as Python expressions."""
    functions = {}
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as library:
                for line in library:
                    match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                    if match:
                        cell = match.group(1)
                        continue
                    match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                    if match and cell and pin:
                        expression = match.group(1)
                        expression = re.sub(r"\)\s+\(", ") & (", expression)
                        expression = expression.replace("!", " ~").replace("*", "&").replace("+", "|")
                        functions.setdefault(cell, {})[pin] = compile(expression.strip(), cell, "eval")
    if not functions:
        sys.exit("eco_cones: no cell functions read from %s" % " ".join(patterns))
    return functions


def seed_values(name):
    """Random words for a cone input, seeded by its name.

    The first eight words have ones and zeros equally likely. The others lean
    towards ones or towards zeros by up to 511 to 1, so that long carry and
    compare chains, whose outputs hang on all their inputs being equal, are
    exercised too.
    """
    digest = b""
    counter = 0
    while len(digest) < 8 * 9 * WORDS:
        digest += hashlib.sha256(("%s %d" % (name, counter)).encode()).digest()
        counter += 1
    draws = [int.from_bytes(digest[8 * i:8 * i + 8], "little") for i in range(9 * WORDS)]
    words = []
    for index in range(WORDS):
        lean = 1 + (index - 8) // 2 if index >= 8 else 0
        value = draws[9 * index]
        for extra in range(1, lean + 1):
            if index % 2:
                value |= draws[9 * index + extra]
            else:
                value &= draws[9 * index + extra]
        words.append(value)
    return tuple(words)


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = OrderedDict()      # name -> (direction, width)
        self.instances = OrderedDict()  # name -> (type, {pin: [bits]})


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def split_bits(text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        bits = []
        for part in split_top(inner):
            bits.extend(split_bits(part))
        return bits
    if re.match(r"^\d+'[bh]", text):
        width, value = text.split("'")
        base = 2 if value[0] == "b" else 16
        number = int(value[1:], base)
        return ["1'b%d" % ((number >> i) & 1) for i in reversed(range(int(width)))]
    return [unescape(text)]


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def read_modules(path, wanted):
    modules = {}
    current = None
    statement = ""
    with open(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            if current is None:
                match = re.match(r"^module\s+(\S+?)\s*\(", stripped)
                if match and match.group(1) in wanted:
                    current = Module(match.group(1))
                    statement = ""
                    skip_header = not stripped.endswith(");")
                    if skip_header:
                        statement = "header"
                continue
            if statement == "header":
                if stripped.endswith(");"):
                    statement = ""
                continue
            if stripped == "endmodule":
                modules[current.name] = current
                current = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            parse_statement(current, statement.strip())
            statement = ""
    missing = set(wanted) - set(modules)
    if missing:
        sys.exit("eco_cones: modules not found in %s: %s" % (path, " ".join(sorted(missing))))
    return modules


def parse_statement(module, text):
    match = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;$", text)
    if match:
        width = int(match.group(3)) - int(match.group(4)) + 1 if match.group(2) else 0
        module.ports[unescape(match.group(5))] = (match.group(1), width)
        return
    if text.startswith("wire ") or text.startswith("assign "):
        if text.startswith("assign "):
            sys.exit("eco_cones: assign statements are not handled: %s" % text[:80])
        return
    match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$", text)
    if not match:
        sys.exit("eco_cones: unparsed statement in %s: %s" % (module.name, text[:100]))
    cell, name, body = match.group(1), unescape(match.group(2)), match.group(3)
    pins = {}
    for part in split_top(body):
        pin_match = re.match(r"^\s*\.(\\\S+\s|\S+?)\s*\((.*)\)\s*$", part, re.S)
        if not pin_match:
            sys.exit("eco_cones: unparsed connection of %s: %s" % (name, part[:80]))
        pin = unescape(pin_match.group(1).strip())
        connection = pin_match.group(2).strip()
        pins[pin] = split_bits(connection) if connection else []
    module.instances[name] = (cell, pins)


def flatten(module, submodules):
    """Inlines the submodules, whose cells take the name INSTANCE/CELL."""
    flat = Module(module.name)
    flat.ports = module.ports
    for name, (cell, pins) in module.instances.items():
        if cell not in submodules:
            flat.instances[name] = (cell, pins)
            continue
        sub = submodules[cell]
        outside = {}
        for pin, bits in pins.items():
            for index, bit in enumerate(port_bits(sub, pin)):
                outside[bit] = bits[index]
        for inner, (inner_cell, inner_pins) in sub.instances.items():
            if inner_cell in submodules:
                sys.exit("eco_cones: nested submodule %s in %s" % (inner_cell, cell))
            mapped = {pin: [outside.get(bit, bit if bit.startswith("1'b") else "%s/%s" % (name, bit))
                            for bit in bits]
                      for pin, bits in inner_pins.items()}
            flat.instances["%s/%s" % (name, inner)] = (inner_cell, mapped)
    return flat


def port_bits(module, port):
    direction, width = module.ports[port]
    if width == 0:
        return [port]
    return ["%s[%d]" % (port, i) for i in reversed(range(width))]


# ----------------------------------------------------------------------------
# Cone signatures
# ----------------------------------------------------------------------------

class Cones:
    """Drivers, signatures and cones of one module."""

    def __init__(self, module, functions):
        self.module = module
        self.functions = functions
        self.driver = {}
        self.endpoints = OrderedDict()  # end point -> net
        inputs = set()
        for port, (direction, width) in module.ports.items():
            for bit in port_bits(module, port):
                if direction == "input":
                    inputs.add(bit)
                else:
                    self.endpoints["port " + bit] = bit
        self.inputs = inputs
        for name, (cell, pins) in module.instances.items():
            sequential = bool(SEQUENTIAL.match(cell))
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index)
                    if pin in OUTPUT_PINS:
                        self.driver[bit] = ("seq" if sequential else "comb", name, pin_bit)
                    elif sequential and pin not in ("CLK", "clk"):
                        self.endpoints["reg %s %s" % (name, pin_bit)] = bit
        self.memo = {}

    def signature(self, net):
        """Values of a net under the random vectors of its cone inputs."""
        if net in self.memo:
            return self.memo[net]
        if net.startswith("1'b"):
            result = tuple(MASK if net.endswith("1") else 0 for _ in range(WORDS))
        elif net in self.inputs:
            result = seed_values("input " + net)
        elif net not in self.driver:
            sys.exit("eco_cones: net %s of %s has no driver" % (net, self.module.name))
        else:
            kind, name, pin = self.driver[net]
            if kind == "seq":
                result = seed_values("%s %s %s" % (kind, name, pin))
            else:
                cell, pins = self.module.instances[name]
                if cell not in self.functions or pin not in self.functions[cell]:
                    sys.exit("eco_cones: no function for %s pin %s" % (cell, pin))
                values = {p: self.signature(bits[0]) for p, bits in pins.items()
                          if p not in OUTPUT_PINS}
                function = self.functions[cell][pin]
                result = tuple(eval(function, {}, {p: v[i] for p, v in values.items()}) & MASK
                               for i in range(WORDS))
        self.memo[net] = result
        return result

    def cone(self, net, cells):
        """Adds the logic cells of a net's cone to cells, in build order."""
        if net.startswith("1'b") or net in self.inputs:
            return
        kind, name, pin = self.driver[net]
        if kind != "comb" or name in cells:
            return
        cell, pins = self.module.instances[name]
        for input_pin, bits in pins.items():
            if input_pin not in OUTPUT_PINS:
                self.cone(bits[0], cells)
        cells[name] = (cell, pins)


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

class Tracer:
    """Follows a net of the top back through buffers and inverters.

    A unit input of the changed module is driven elsewhere, and the routed
    database may keep neither its name nor its polarity, since the router
    folds inverters into the gates that read them. The net is therefore
    traced back to a register output or a top-level port, counting
    inverters, and the patch rebuilds it from there.
    """

    def __init__(self, path, top_name):
        self.path = path
        self.modules = {}
        self.top = self.module(top_name)

    def module(self, name):
        if name not in self.modules:
            self.modules[name] = read_modules(self.path, [name])[name]
        return self.modules[name]

    def trace(self, module, prefix, net, inverted=False):
        if net in module.ports and module.ports[net][0] == "input" and module is self.top:
            return ["port", net, int(inverted)]
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                if net not in bits:
                    continue
                if FAMILY.search(cell) or cell.startswith("fake"):
                    if pin not in OUTPUT_PINS:
                        continue
                    family = FAMILY.sub("", cell)
                    if SEQUENTIAL.match(cell):
                        return ["seq", prefix + name, pin, int(inverted)]
                    if family in ("BUF", "INV"):
                        return self.trace(module, prefix, pins["A"][0], inverted ^ (family == "INV"))
                    sys.exit("eco_cones: unit input net %s%s comes from logic (%s)" % (prefix, net, cell))
                sub = self.module(cell)
                if pin in sub.ports and sub.ports[pin][0] == "output":
                    inner = port_bits(sub, pin)[bits.index(net)]
                    return self.trace(sub, prefix + name + "/", inner, inverted)
        sys.exit("eco_cones: no driver of %s%s" % (prefix, net))


def tcl_word(text):
    return "{" + text + "}"


def leaf(cones, tracer, top_nets, prefix, net):
    """Where the routed database finds a cone input, and whether inverted."""
    if net.startswith("1'b"):
        return ["const", net[-1]]
    if net in cones.inputs:
        return tracer.trace(tracer.top, "", top_nets[net])
    kind, name, pin = cones.driver[net]
    return [kind, prefix + name, pin, 0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()
    functions = read_functions(args.liberty)

    netlists = {}
    for label, path in (("old", args.old), ("new", args.new)):
        top = read_modules(path, [args.top])[args.top]
        names = {args.module}
        module = read_modules(path, names)[args.module]
        subtypes = {cell for cell, pins in module.instances.values() if not FAMILY.search(cell)
                    and not cell.startswith("fake")}
        submodules = read_modules(path, subtypes) if subtypes else {}
        netlists[label] = (top, module, Cones(flatten(module, submodules), functions))

    # Module inputs by the top-level nets that carry them
    top, module, old = netlists["old"]
    instance_type, instance_pins = top.instances[args.instance]
    top_nets = {}
    for port, bits in instance_pins.items():
        for index, bit in enumerate(port_bits(module, port)):
            top_nets[bit] = bits[index]

    new = netlists["new"][2]
    tracer = Tracer(args.old, args.top)
    prefix = args.instance + "/"
    changed = [e for e in new.endpoints if e not in old.endpoints
               or new.signature(new.endpoints[e]) != old.signature(old.endpoints[e])]
    removed = [e for e in old.endpoints if e not in new.endpoints]
    if removed:
        sys.exit("eco_cones: end points only in the old netlist: %s" % " ".join(removed[:10]))
    for endpoint in changed:
        if endpoint not in old.endpoints:
            sys.exit("eco_cones: new end point %s; new registers and ports are not handled" % endpoint)
        if endpoint.startswith("port "):
            sys.exit("eco_cones: output port %s changed; not handled" % endpoint)

    cells = OrderedDict()
    for endpoint in changed:
        new.cone(new.endpoints[endpoint], cells)

    # Nets of the new cells are named by the patch; inputs are leaves
    driven = {bits[0] for cell, pins in cells.values() for pin, bits in pins.items()
              if pin in OUTPUT_PINS and bits}
    leaves = OrderedDict()
    for cell, pins in cells.values():
        for pin, bits in pins.items():
            if pin not in OUTPUT_PINS and bits[0] not in driven:
                leaves[bits[0]] = leaf(new, tracer, top_nets, prefix, bits[0])
    for endpoint in changed:
        net = new.endpoints[endpoint]
        if net not in driven:
            leaves[net] = leaf(new, tracer, top_nets, prefix, net)

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from %s and %s\n" % (args.old, args.new))
        out.write("set eco_instance %s\n" % tcl_word(args.instance))
        out.write("set eco_leaves {\n")
        for net, where in leaves.items():
            out.write("  %s {%s}\n" % (tcl_word(net), " ".join(tcl_word(str(w)) for w in where)))
        out.write("}\nset eco_cells {\n")
        for name, (cell, pins) in cells.items():
            pairs = " ".join("%s %s" % (pin, tcl_word(bits[0])) for pin, bits in pins.items() if bits)
            out.write("  {%s %s {%s}}\n" % (tcl_word(name), cell, pairs))
        out.write("}\nset eco_endpoints {\n")
        for endpoint in changed:
            kind, name, pin = endpoint.split(" ", 2)
            out.write("  {%s %s %s %s}\n" % (kind, tcl_word(name), tcl_word(pin),
                                            tcl_word(new.endpoints[endpoint])))
        out.write("}\n")

    with open(args.summary, "w") as out:
        out.write("module %s (%s)\n" % (args.module, args.instance))
        out.write("end points       %d\n" % len(new.endpoints))
        out.write("changed          %d\n" % len(changed))
        out.write("cone cells       %d\n" % len(cells))
        out.write("cone inputs      %d\n" % len(leaves))
        for endpoint in changed:
            out.write("changed  %s\n" % endpoint)
    print(open(args.summary).read(), end="")


if __name__ == "__main__":
    main()

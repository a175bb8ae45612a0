#!/usr/bin/env python3
# ============================================================================
# crossing_list.py    Crossing list of the hand-off views
# ============================================================================

import argparse
import re
import sys
import textwrap
import tomllib

EXCEPTION_COMMANDS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
                      "set_clock_groups", "set_disable_timing")

# The line FIFO words cross inside the two-clock macros, which carry no
# exception and no [[crossing]] entry, so the list adds them by cell name.
TWO_CLOCK_MACRO = "fakeregfile_64x64"


class ListError(Exception):
    pass


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def split_words(line):
    words = []
    word = ""
    depth = 0
    for character in line:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if word:
        words.append(word)
    return words


def object_query(word, variables):
    if word.startswith("$"):
        value = variables.get(word[1:])
        if not isinstance(value, tuple):
            raise ListError(f"${word[1:]} is not a set of design objects")
        return value
    match = re.fullmatch(r"\[get_(clocks|ports|pins|cells)\s+(.*)\]", word, re.DOTALL)
    if not match:
        raise ListError(f"cannot read the object {word}")
    names = match.group(2).strip().strip("{}").split()
    return (match.group(1), tuple(names))


def read_constraints(path):
    variables = {}
    clock_periods = {}
    exceptions = []
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = split_words(line)
            command = words[0]

            if command == "set" and len(words) == 3:
                name, value = words[1], words[2]
                if re.fullmatch(r"-?[0-9.]+", value):
                    variables[name] = float(value)
                elif re.fullmatch(r"\[get_(pins|cells|ports|clocks)\s.*\]", value, re.DOTALL):
                    variables[name] = object_query(value, variables)

            elif command == "create_clock":
                options = dict(zip(words[1::2], words[2::2]))
                period = options.get("-period", "")
                if period.startswith("$"):
                    clock_periods[period[1:]] = options["-name"]

            elif command in EXCEPTION_COMMANDS:
                exception = {"command": command, "line": number, "text": line}
                position = 1
                while position < len(words):
                    word = words[position]
                    if word in ("-from", "-to", "-through"):
                        exception[word[1:]] = object_query(words[position + 1], variables)
                        position += 2
                        continue
                    if word.startswith("-"):
                        exception.setdefault("flags", []).append(word)
                    elif command in ("set_max_delay", "set_min_delay") and "value" not in exception:
                        exception["value"] = word
                    position += 1
                exceptions.append(exception)
    return variables, clock_periods, exceptions


def base_name(pattern):
    # u_line_fifo/u_write_pointer_sync/meta_q*/D names the register meta_q
    pattern = re.sub(r"/[A-Z]+$", "", pattern)
    return pattern.rstrip("*").replace("/", ".")


def bound_text(exception, variables, clock_periods):
    value = exception["value"]
    if value.startswith("$"):
        name = value[1:]
        delay = f"{variables[name]:g} ps"
        if name in clock_periods:
            delay += f", one {clock_periods[name]} period"
    else:
        delay = f"{float(value):g} ps"
    if "-ignore_clock_latency" in exception.get("flags", []):
        delay += ", clock latency ignored"
    return f"max delay {delay}"


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_instances(path):
    instances = []
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?(\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                instances.append((match.group(1), match.group(2)))
    return instances


def count_registers(instances, dotted_name):
    # A register bit keeps its RTL name, with its index and the synthesis
    # suffix, and is a flip-flop cell
    path = re.escape(dotted_name.replace(".", "/"))
    register = re.compile(path + r"(\[\d+\])?(\$_[A-Z0-9]+_[A-Z0-9]+_)?")
    return sum(1 for cell, name in instances
               if ("DFF" in cell or cell.startswith("SDF")) and register.fullmatch(name))


# ----------------------------------------------------------------------------
# Matching
# ----------------------------------------------------------------------------

def names_of(query, kind):
    if query is None or query[0] != kind:
        return None
    return {base_name(name) for name in query[1]}


def match_crossing(crossing, exception):
    scheme = crossing["scheme"]
    if scheme == "synchroniser":
        to_names = names_of(exception.get("to"), "pins") or names_of(exception.get("to"), "cells")
        return to_names is not None and to_names == set(crossing.get("to", []))
    if scheme == "qualified":
        from_names = names_of(exception.get("from"), "cells")
        return from_names is not None and from_names == set(crossing["from"])
    if scheme == "reset":
        ports = names_of(exception.get("from"), "ports")
        return ports is not None and ports <= set(crossing["from"])
    return False


def side_text(query):
    return ", ".join(base_name(name) for name in query[1])


def build_rows(config, modes, instances):
    rows = []
    main_mode = next(iter(modes))
    for mode, (variables, clock_periods, exceptions) in modes.items():
        for exception in exceptions:
            exception["taken"] = False

        for crossing in config.get("crossing", []):
            if mode not in crossing.get("modes", list(modes)):
                continue
            bounds = [exception for exception in exceptions
                      if exception["command"] == "set_max_delay" and match_crossing(crossing, exception)]
            holds = [exception for exception in exceptions
                     if exception["command"] == "set_false_path" and "-hold" in exception.get("flags", [])
                     and match_crossing(crossing, exception)]
            # A test mode with one clock has no crossing between clocks
            if not bounds and mode != main_mode and "modes" not in crossing:
                continue
            if not bounds:
                raise ListError(f"{mode}: no set_max_delay bounds the crossing from {', '.join(crossing['from'])}")
            for bound in bounds:
                partner = [hold for hold in holds if hold.get("from") == bound.get("from")
                           and hold.get("to") == bound.get("to")]
                if len(partner) != 1:
                    raise ListError(f"{mode}: line {bound['line']} has no matching set_false_path -hold")
                bound["taken"] = partner[0]["taken"] = True

                if crossing["scheme"] == "reset":
                    instance = f"{side_text(bound['from'])} to {side_text(bound['to'])}"
                    counted = [base_name(name) for name in bound["to"][1]]
                else:
                    instance = ", ".join(crossing["from"])
                    counted = list(crossing["from"])
                    if crossing.get("to"):
                        instance += " to " + ", ".join(crossing["to"])
                        counted += crossing["to"]
                if instances is not None:
                    counts = {name: count_registers(instances, name) for name in counted}
                    empty = [name for name, count in counts.items() if count == 0]
                    if empty:
                        raise ListError(f"{mode}: {empty[0]} matches no flip-flop of the netlist")
                    instance += " (" + " + ".join(str(count) for count in counts.values()) + " flip-flops)"

                rows.append({
                    "mode": mode,
                    "instance": instance,
                    "scheme": crossing["scheme"],
                    "bound": bound_text(bound, variables, clock_periods) + ", no hold check",
                    "reason": crossing["reason"],
                })

        left = [exception for exception in exceptions if not exception["taken"]]
        if left:
            raise ListError(f"{mode}: line {left[0]['line']} is an exception of no listed crossing: "
                            f"{left[0]['text']}")
    return rows


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def simple_table(title, headings, widths, rows):
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]

    def add(cells):
        wrapped = [textwrap.wrap(cell, width, break_on_hyphens=False) or [""] for cell, width in zip(cells, widths)]
        for index in range(max(len(column) for column in wrapped)):
            parts = [column[index] if index < len(column) else "" for column in wrapped]
            lines.append("   " + "  ".join(part.ljust(width) for part, width in zip(parts, widths)).rstrip())

    lines.append("   " + rule)
    add(headings)
    lines.append("   " + rule)
    for row in rows:
        add(row)
    lines.append("   " + rule)
    return lines


def section(number, title):
    heading = f"{number} {title}"
    return ["", heading, "=" * len(heading), ""]


def write_list(path, sources, rows, macros, modes):
    lines = [
        ".. " + "=" * 76,
        ".. crossings.rst    Clock domain crossings of celestine_tre",
        ".. " + "=" * 76,
        "",
        *textwrap.wrap(f"Generated by scripts/crossing_list.py from {', '.join(sources)}. Edit those"
                       " sources and rebuild rather than this file.", 78,
                       initial_indent=".. ", subsequent_indent="   ", break_on_hyphens=False),
        "",
        "===========================",
        "Celestine-TRE Crossing List",
        "===========================",
        "",
        "The block has four asynchronous clocks (core_clk, tx_clk, cfg_clk and",
        "scan_clk) and three asynchronous reset inputs. Its crossings are of three",
        "kinds: the Gray pointers of the line FIFO, the request and acknowledge levels",
        "of the register port with the fields that they qualify, and the reset",
        "synchronizers (Celestine-TRE Specification, section 9.3). Instance names are",
        "those of the RTL, and the flip-flop counts are taken from the hand-off",
        "netlist.",
    ]

    # Crossings between clocks
    lines += section(1, "Crossings between clocks")
    lines += [
        "The following table gives each crossing between the functional clocks, its",
        "scheme and the bound that the functional constraints set on it. The scheme",
        "``synchroniser`` is a two-flop synchronizer, and ``qualified`` data is held",
        "stable and used only under a synchronized level.",
        "",
    ]
    clock_rows = [row for row in rows if row["scheme"] != "reset"]
    table = [[f"C{index}", row["instance"], row["scheme"], row["bound"], row["reason"]]
             for index, row in enumerate(clock_rows, 1)]
    for macro_index, (count, names) in enumerate(macros, len(clock_rows) + 1):
        table.append([f"C{macro_index}", f"{names} ({count} {TWO_CLOCK_MACRO} macros)", "two-clock macro",
                      "no exception, each port is timed in its own clock",
                      "line FIFO words, core_clk to tx_clk, read only below the synchronized write "
                      "pointer; the crossing search does not look inside macros"])
    lines += simple_table("Crossings between clocks", ["No.", "Instances", "Scheme", "Bound", "Reason"],
                          [4, 44, 15, 30, 48], table)

    # Resets
    lines += section(2, "Reset synchronizers")
    lines += [
        "The following table gives each path from a reset input to the cleared pair",
        "of a reset synchronizer, in each mode, with its bound.",
        "",
    ]
    reset_rows = [row for row in rows if row["scheme"] == "reset"]
    table = [[f"R{index}", row["instance"], row["mode"], row["bound"], row["reason"]]
             for index, row in enumerate(reset_rows, 1)]
    lines += simple_table("Reset synchronizers", ["No.", "Instances", "Mode", "Bound", "Reason"],
                          [4, 44, 6, 30, 48], table)

    # What the list relies on
    lines += section(3, "Completeness")
    counts = {mode: len([exception for exception in exceptions if exception["command"] == "set_max_delay"])
              for mode, (_, _, exceptions) in modes.items()}
    lines += textwrap.wrap(
        "The list does not show by itself that nothing else crosses. That rests on"
        " the sign-off command's ``crossings`` check, which searches the final netlist in"
        " each mode with its case analysis and fails on any crossing or asynchronous"
        " input that no [[crossing]] entry of the sign-off configuration covers, or"
        " whose structure differs from its scheme. It does not look inside the"
        " macros, so the line FIFO words rest on the read rule of C"
        f"{len(clock_rows) + 1}.", 78)
    lines.append("")
    lines += textwrap.wrap(
        "It also rests on the constraints' exceptions. Every exception in the"
        " functional constraints is one of the bounds above"
        f" ({counts.get('func', 0)} set_max_delay, each with its set_false_path -hold),"
        " and every exception in the shift constraints is a reset bound"
        f" ({counts.get('shift', 0)} set_max_delay). Neither file declares clock"
        " groups, multicycle paths or other false paths, so any other path between"
        " clocks stays timed between their nearest edges, where the sign-off"
        " command's ``slack`` and ``constrained`` checks judge it.", 78)

    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the crossing list from the sign-off entries and the constraints.")
    parser.add_argument("--config", required=True, help="sign-off configuration with [[crossing]] entries")
    parser.add_argument("--sdc", required=True, action="append", metavar="MODE=FILE",
                        help="constraints of one mode, for example func=constraints/func.sdc")
    parser.add_argument("--netlist", help="netlist whose flip-flops and macros are counted")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.config, "rb") as config_file:
            config = tomllib.load(config_file)
        modes = {}
        for item in arguments.sdc:
            mode, _, path = item.partition("=")
            modes[mode] = read_constraints(path)
        instances = read_instances(arguments.netlist) if arguments.netlist else None

        rows = build_rows(config, modes, instances)

        macros = []
        if instances is not None:
            names = sorted(name for cell, name in instances if cell == TWO_CLOCK_MACRO)
            if not names:
                raise ListError(f"the netlist has no {TWO_CLOCK_MACRO}")
            pattern = re.sub(r"\[\d+\]", "[*]", names[0]).replace("/", ".")
            macros.append((len(names), pattern))
    except (ListError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"crossing_list: FAIL, {error}")
        return 1

    sources = [arguments.config] + [item.partition("=")[2] for item in arguments.sdc]
    if arguments.netlist:
        sources.append(f"the netlist {arguments.netlist.split('/')[-1]}")
    write_list(arguments.output, sources, rows, macros, modes)
    print(f"crossing_list: {len(rows) + len(macros)} crossings and reset paths in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

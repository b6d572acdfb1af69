#!/usr/bin/env python3
"""Hand-off SDC of one mode, from its constraints as read at each corner."""

import argparse
import re
import sys
from collections import OrderedDict, defaultdict
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
NUMBER = re.compile(r"^-?\d+(\.\d+)?(e-?\d+)?$")
COLLECTION = re.compile(r"^\[get_(ports|pins|clocks|lib_cells|cells|nets) \{([^{}]*)\}\]$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
CLOCK_COMMANDS = ("create_clock", "create_generated_clock")
SECTIONS = (
    ("Case analysis", ("set_case_analysis", "set_logic_zero", "set_logic_one")),
    ("Clock margins", ("set_clock_uncertainty", "set_clock_latency", "set_clock_transition")),
    ("On-chip variation", ("set_operating_conditions", "set_timing_derate")),
    ("Port drivers and loads", ("set_driving_cell", "set_input_transition", "set_load")),
    ("Limits", ("set_max_transition", "set_max_capacitance", "set_max_fanout")),
)
PORT_DELAYS = ("set_input_delay", "set_output_delay")
COLLECTED = {"Clock margins": "clocks", "On-chip variation": "lib_cells"}


class Failure(Exception):
    pass


def tcl_words(line):
    """Split one command into words, keeping braced and bracketed words whole."""
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
            continue
        start = position
        if line[position] in "{[":
            opening = line[position]
            closing = "}" if opening == "{" else "]"
            depth = 0
            while position < len(line):
                if line[position] == opening:
                    depth += 1
                elif line[position] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            if depth:
                raise Failure(f"unbalanced {opening} in: {line}")
            position += 1
            word = line[start:position]
            if opening == "{":
                word = word[1:-1]
                if not word or re.search(r"\s", word):
                    word = "{" + word + "}"
            words.append(word)
        else:
            while position < len(line) and not line[position].isspace():
                position += 1
            words.append(line[start:position])
    return words


def number(text):
    value = float(text)
    return f"{value:.6f}".rstrip("0").rstrip(".") if value != int(value) else str(int(value))


def normal(word):
    return number(word) if NUMBER.match(word) else word


def read_facts(path):
    facts = {"clocks": OrderedDict(), "ports": OrderedDict()}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] in ("mode", "corner") and len(fields) == 2:
            facts[fields[0]] = fields[1]
        elif fields[0] == "clock" and len(fields) == 6:
            name, pin, mean, early, late = fields[1:]
            facts["clocks"][name] = {"pin": pin, "mean": float(mean), "early": float(early), "late": float(late)}
        elif fields[0] == "port" and len(fields) == 3:
            facts["ports"][fields[1]] = fields[2]
        else:
            raise Failure(f"{path}: unreadable line: {line}")
    if "mode" not in facts or not facts["clocks"]:
        raise Failure(f"{path}: no mode or no clock")
    return facts


def read_constraints(path, clocks):
    """Commands as word lists, with each clock's reference pin replaced by a variable."""
    commands = []
    references = defaultdict(set)
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        words = [normal(word) for word in tcl_words(line)]
        if words[0] in PORT_DELAYS and "-reference_pin" in words:
            at = words.index("-reference_pin")
            clock = COLLECTION.match(words[words.index("-clock") + 1]).group(2)
            if clock not in clocks:
                raise Failure(f"{path}: reference pin on clock {clock}, which has no reference register")
            references[clock].add(words[at + 1])
            words[at + 1] = f"[get_pins $handoff_reference({clock})]"
        if words[0] == "set_timing_derate" and COLLECTION.match(words[-1]):
            kind, names = COLLECTION.match(words[-1]).groups()
            if kind == "lib_cells":
                # Library names carry the corner, so only the cell is named
                words[-1] = "[get_lib_cells {" + " ".join("*/" + name.split("/")[-1] for name in names.split()) + "}]"
        words = [word for word in words if word != "-add_delay"]
        if words[0] == "set_driving_cell":
            # Drop the input transitions of 0, which are the default
            for option in ("-input_transition_rise", "-input_transition_fall"):
                if option in words and words[words.index(option) + 1] == "0":
                    at = words.index(option)
                    del words[at:at + 2]
        commands.append(words)
    for clock, pins in references.items():
        if len(pins) > 1:
            raise Failure(f"{path}: clock {clock} has {len(pins)} reference pins")
    return commands


def port_list(names, ports):
    """Name a port list, a whole bus by its base name and [*]."""
    buses = defaultdict(set)
    for port in ports:
        match = BIT.match(port)
        if match:
            buses[match.group(1)].add(port)
    chosen = set(names)
    words = []
    for name in sorted(names, key=lambda item: (BIT.match(item).group(1), int(BIT.match(item).group(2)))
                       if BIT.match(item) else (item, -1)):
        match = BIT.match(name)
        if match and buses[match.group(1)] <= chosen:
            word = match.group(1) + "[*]"
            if word not in words:
                words.append(word)
        else:
            words.append(name)
    return "[get_ports {" + " ".join(words) + "}]"


def grouped(commands, ports, kind="ports"):
    """Merge commands that differ only in their last collection of the given kind."""
    groups = OrderedDict()
    for words in commands:
        match = COLLECTION.match(words[-1])
        if not match or match.group(1) != kind:
            groups[tuple(words)] = None
            continue
        key = tuple(words[:-1])
        groups.setdefault(key, [])
        groups[key].extend(match.group(2).split())
    lines = []
    for key, names in groups.items():
        if names is None:
            lines.append(" ".join(key))
        elif kind == "ports":
            lines.append(" ".join(key) + " " + port_list(names, ports))
        else:
            lines.append(" ".join(key) + " [get_" + kind + " {" + " ".join(names) + "}]")
    return lines


def assemble(mode, project_sdc, corner_facts, corner_commands):
    reference = corner_facts[CORNERS[0]]
    commands = corner_commands[CORNERS[0]]
    for corner in CORNERS[1:]:
        if sorted(corner_commands[corner]) != sorted(commands):
            raise Failure(f"the constraints of mode {mode} read differently at {CORNERS[0]} and {corner}")
        if list(corner_facts[corner]["clocks"]) != list(reference["clocks"]):
            raise Failure(f"the clocks of mode {mode} differ between {CORNERS[0]} and {corner}")
    ports = list(reference["ports"])
    clocks = list(reference["clocks"])

    # Sort the commands into sections
    clock_lines = [words for words in commands if words[0] in CLOCK_COMMANDS]
    propagated = [words for words in commands if words[0] == "set_propagated_clock"]
    delays = [words for words in commands if words[0] in PORT_DELAYS]
    sections = OrderedDict((title, []) for title, _ in SECTIONS)
    others = []
    for words in commands:
        if words[0] in CLOCK_COMMANDS or words[0] == "set_propagated_clock" or words[0] in PORT_DELAYS:
            continue
        for title, names in SECTIONS:
            if words[0] in names:
                sections[title].append(words)
                break
        else:
            others.append(words)
    for title, names in SECTIONS:
        sections[title].sort(key=lambda words: names.index(words[0]))

    # Bare clock names in the margins become collections
    for title in ("Clock margins",):
        sections[title] = [words[:-1] + ["[get_clocks {" + words[-1] + "}]"]
                           if words[-1] in clocks else words for words in sections[title]]

    # Time with on-chip variation, as sign-off does
    if not any(words[0] == "set_operating_conditions" for words in commands):
        sections["On-chip variation"].insert(0, ["set_operating_conditions", "-analysis_type", "on_chip_variation"])

    text = [f"# Cottbus-DPR hand-off constraints, {mode} mode", "#",
            "# Generated by flow/handoff_sdc.tcl and flow/handoff_sdc.py from",
            f"# {project_sdc} and the routed layout, in OpenROAD. Do not edit.",
            "# Times in ps, loads in fF, the units of the kit's Liberty files.", "#",
            "# The port budgets count from the clock arrival at one register, which sign-off",
            "# takes, at each corner in a session of its own, as the register whose arrival is",
            "# nearest the mean of all registers (macros and clock gates aside). Each corner has",
            "# its own such register, so this file names one for each corner and picks it by the",
            "# corner of the cell libraries read. Read it with the libraries of one corner.",
            "# Clock arrivals of the rising edge, midway between early and late, in ps:", "#",
            f"#   {'clock':<9}{'corner':<8}{'mean':>8}{'at pin':>9}  reference pin"]
    for name in clocks:
        for corner in CORNERS:
            fact = corner_facts[corner]["clocks"][name]
            middle = (fact["early"] + fact["late"]) / 2
            text.append(f"#   {name:<9}{corner:<8}{fact['mean']:>8.3f}{middle:>9.3f}  {fact['pin']}")
    text.append("")

    text.append("# Clocks")
    text += [" ".join(words) for words in clock_lines]
    text += grouped(propagated, ports, "clocks")
    text.append("")
    for title, lines in sections.items():
        if lines:
            text.append(f"# {title}")
            text += grouped(lines, ports, COLLECTED.get(title, "ports"))
            text.append("")

    # Pick the reference registers by corner
    text += ["# Find the corner of the session",
             "set handoff_corners {}",
             "foreach handoff_corner {" + " ".join(CORNERS) + "} {",
             "    if {[llength [get_libs -quiet *_${handoff_corner}_*]] > 0} {",
             "        lappend handoff_corners $handoff_corner",
             "    }",
             "}",
             "if {[llength $handoff_corners] != 1} {",
             f"    error \"cottbus_dpr_{mode}.sdc: read the cell libraries of one corner, "
             "found [llength $handoff_corners]\"",
             "}", "",
             "# Reference registers by corner",
             "array set handoff_reference [dict get {"]
    for corner in CORNERS:
        pairs = " ".join(f"{name} {{{corner_facts[corner]['clocks'][name]['pin']}}}" for name in clocks)
        text.append(f"    {corner} {{{pairs}}}")
    text += ["} [lindex $handoff_corners 0]]", ""]

    # Port budgets by clock and direction, maximum before minimum
    for clock in clocks:
        for command, title in (("set_input_delay", "Inputs"), ("set_output_delay", "Outputs")):
            budgets = defaultdict(list)
            for words in delays:
                if words[0] != command or COLLECTION.match(words[words.index("-clock") + 1]).group(2) != clock:
                    continue
                budgets[tuple(words[:-1])].extend(COLLECTION.match(words[-1]).group(2).split())
            if not budgets:
                continue
            signatures = defaultdict(list)
            for port in ports:
                signature = tuple(sorted((key for key, names in budgets.items() if port in names),
                                         key=lambda key: "-min" in key))
                if signature:
                    signatures[signature].append(port)
            text.append(f"# {title} on {clock}")
            for signature, names in signatures.items():
                for key in signature:
                    text.append(" ".join(key) + " " + port_list(names, ports))
            text.append("")

    # Ports on more than one clock need their later delays added
    clocked = defaultdict(set)
    for words in delays:
        for port in COLLECTION.match(words[-1]).group(2).split():
            clocked[(words[0], port)].add(COLLECTION.match(words[words.index("-clock") + 1]).group(2))
    if any(len(names) > 1 for names in clocked.values()):
        raise Failure("a port has delays on more than one clock, which this generator does not write")

    if others:
        text.append("# Exceptions")
        text += grouped(others, ports)
        text.append("")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--work", type=Path, required=True, help="folder of MODE_CORNER.sdc and .tsv")
    parser.add_argument("--project-sdc", required=True, help="the project's constraints of the mode, for the header")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        corner_facts = {}
        corner_commands = {}
        for corner in CORNERS:
            facts = read_facts(args.work / f"{args.mode}_{corner}.tsv")
            if facts["mode"] != args.mode or facts["corner"] != corner:
                raise Failure(f"{args.mode}_{corner}.tsv holds mode {facts['mode']} at {facts['corner']}")
            corner_facts[corner] = facts
            corner_commands[corner] = read_constraints(args.work / f"{args.mode}_{corner}.sdc", facts["clocks"])
        text = assemble(args.mode, args.project_sdc, corner_facts, corner_commands)
    except (Failure, OSError, ValueError, AttributeError) as error:
        print(f"handoff_sdc: FAIL, {error}", file=sys.stderr)
        return 1
    args.out.write_text(text)
    print(f"handoff_sdc: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

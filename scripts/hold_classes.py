#!/usr/bin/env python3
"""Hold buffers of a routed DEF by class."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CLASSES = ("SRAM inputs", "scan connections", "register port", "other functional paths")

RULES = """\
A chain starts at a hold buffer whose input is not driven by another hold buffer and
takes in every hold buffer that it drives, directly or through other hold buffers. Its
ends are the loads on its buffers' outputs that are not buffers or inverters, found through
any other buffer or inverter (BUF*, HB*, INV*) on the way, and its source is the driver of
its first buffer's input, found back through buffers and inverters the same way. Every
buffer of a chain takes the chain's class, the first of these that fits:
  SRAM inputs             an end is an input pin of a fakeram macro
  scan connections        an end is the SI pin of a scan flop (SDFH*)
  register port           the source or an end is an axi_* port, a cell of the
                          register block (u_regs.*) or a register clocked by reg_clk
                          (behind the clock gate of u_clock_divider)
  other functional paths  any other end"""


class DefError(Exception):
    pass


def fail(message):
    print(f"hold_classes: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# LEF
def read_lefs(paths):
    """Return {master: (area um2, lef class, {pin: direction})}."""
    masters = {}
    for path in paths:
        name = size = pin = None
        lef_class = ""
        pins = {}
        in_definitions = False
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                in_definitions = True
            elif in_definitions:
                in_definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif name is None:
                if words[0] == "MACRO" and len(words) > 1:
                    name, size, pin, lef_class, pins = words[1], None, None, "", {}
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                if size is None:
                    fail(f"{path}:{number}: {name} has no SIZE")
                masters[name] = (size[0] * size[1], lef_class, pins)
                name = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                pins[pin] = None
            elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                pins[pin] = words[1]
            elif words[0] == "CLASS" and pin is None and len(words) > 1:
                lef_class = words[1]
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    fail(f"{path}:{number}: cannot read the SIZE line of {name}")
                size = (float(words[1]), float(words[3]))
        if name is not None:
            fail(f"{path}: MACRO {name} has no END")
    return masters


# DEF
def statements(lines, start, section):
    """Yield (line number, tokens) of each statement of a section up to its END."""
    tokens = []
    first = None
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            if words[1:] != [section]:
                raise DefError(f"line {number}: '{line.strip()}' where END {section} was expected")
            return
        if not tokens:
            if words[0] != "-":
                raise DefError(f"line {number}: cannot read '{line.strip()[:80]}' in {section}")
            first = number
        tokens.extend(words)
        if line.rstrip().endswith(";"):
            yield first, tokens
            tokens = []
    raise DefError(f"{section} from line {start} has no END {section}")


def read_def(path):
    """Return {component: master}, {port: direction} and [(net, [(inst or PIN, pin)])]."""
    components = {}
    ports = {}
    nets = []
    seen = set()
    handle = open(path)
    lines = ((number, line) for number, line in enumerate((line.rstrip("\n") for line in handle), 1)
             if not line.lstrip().startswith("#"))
    ended = False
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword in ("COMPONENTS", "PINS", "NETS"):
            if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                raise DefError(f"line {number}: cannot read '{line.strip()}'")
            declared = int(words[1])
            count = 0
            for first, tokens in statements(lines, number, keyword):
                count += 1
                if keyword == "COMPONENTS":
                    if len(tokens) < 4 or (tokens[3] != "+" and tokens[3] != ";"):
                        raise DefError(f"line {first}: cannot read component '{' '.join(tokens[:6])}'")
                    components[tokens[1]] = tokens[2]
                elif keyword == "PINS":
                    direction = None
                    for index, token in enumerate(tokens[:-1]):
                        if token == "DIRECTION":
                            direction = tokens[index + 1]
                            break
                    if direction is None:
                        raise DefError(f"line {first}: port {tokens[1]} has no DIRECTION")
                    ports[tokens[1]] = direction
                else:
                    nets.append((tokens[1], connections(tokens, first)))
            if count != declared:
                raise DefError(f"{keyword} declares {declared} entries and lists {count}")
            seen.add(keyword)
        elif keyword in ("SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS",
                         "FILLS", "STYLES", "SCANCHAINS", "PINPROPERTIES", "PROPERTYDEFINITIONS"):
            for _ in statements_skipped(lines, number, keyword):
                pass
        elif keyword == "END" and words[1:] == ["DESIGN"]:
            ended = True
            break
        elif keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
                         "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"):
            if not line.rstrip().endswith(";"):
                raise DefError(f"line {number}: cannot read '{line.strip()[:80]}'")
        else:
            raise DefError(f"line {number}: cannot read '{line.strip()[:80]}'")
    handle.close()
    if not ended:
        raise DefError("no END DESIGN, the file is cut short")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in seen:
            raise DefError(f"no {section} section")
    return components, ports, nets


def statements_skipped(lines, start, section):
    for number, line in lines:
        words = line.split()
        if words[:2] == ["END", section]:
            return
        yield number
    raise DefError(f"{section} from line {start} has no END {section}")


def connections(tokens, first):
    """Return the (instance or PIN, pin) pairs of a net statement."""
    pairs = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index) if ")" in tokens[index:] else -1
        group = tokens[index + 1:close]
        if close < 0 or len(group) < 2 or (len(group) > 2 and group[2] != "+"):
            raise DefError(f"line {first}: cannot read a connection of net {tokens[1]}")
        pairs.append((group[0], group[1]))
        index = close + 1
    if index >= len(tokens) or tokens[index] not in ("+", ";"):
        raise DefError(f"line {first}: cannot read net {tokens[1]} after its connections")
    return pairs


# Connectivity
def connectivity(components, ports, nets, masters):
    """Return the driver and the loads of each net, and the nets of each instance pin."""
    driver = {}
    loads = {}
    pin_net = {}
    for net, pairs in nets:
        for inst, pin in pairs:
            if inst == "PIN":
                if pin not in ports:
                    raise DefError(f"net {net} names port {pin}, which PINS does not list")
                is_driver = ports[pin] == "INPUT"
            else:
                if inst not in components:
                    raise DefError(f"net {net} names {inst}, which COMPONENTS does not list")
                master = components[inst]
                if master not in masters:
                    raise DefError(f"no LEF for {master} ({inst})")
                if pin not in masters[master][2]:
                    raise DefError(f"{master} has no pin {pin} ({inst}, net {net})")
                direction = masters[master][2][pin]
                if direction is None:
                    raise DefError(f"pin {pin} of {master} has no DIRECTION in the LEF")
                is_driver = direction == "OUTPUT"
                pin_net[(inst, pin)] = net
            if is_driver:
                if net in driver:
                    raise DefError(f"net {net} has two drivers")
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    return driver, loads, pin_net


def register_clock_cells(components, masters, loads, pin_net):
    """Return the registers behind the clock gate of u_clock_divider."""
    gates = [inst for inst, master in components.items()
             if inst.startswith("u_clock_divider") and master.startswith("ICG")]
    if len(gates) != 1:
        raise DefError(f"expected one clock gate in u_clock_divider, found {len(gates)}")
    start = pin_net.get((gates[0], "GCLK"))
    if start is None:
        raise DefError(f"the clock gate {gates[0]} drives no net")
    registers = set()
    pending = [start]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                continue
            master = components[inst]
            if master.startswith(("SDFH", "DFF", "SDF")) and pin == "CLK":
                registers.add(inst)
            elif master.startswith(("BUF", "INV", "CKINV", "HB", "ICG")):
                for output, direction in masters[master][2].items():
                    if direction == "OUTPUT" and (inst, output) in pin_net:
                        pending.append(pin_net[(inst, output)])
    return registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="routed DEF")
    parser.add_argument("--lef", type=Path, nargs="+", help="LEF files (default: build/platform/lef/*.lef)")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold buffers")
    parser.add_argument("--list", type=Path, help="write every hold buffer with its class and chain to this file")
    args = parser.parse_args()

    lefs = args.lef or sorted((ROOT / "build" / "platform" / "lef").glob("*.lef"))
    if not lefs:
        fail("no LEF files; run make platform or give --lef")
    for path in [args.def_file, *lefs]:
        if not path.is_file():
            fail(f"no file {path}")
    print(f"hold_classes: reading {len(lefs)} LEF files")
    masters = read_lefs(lefs)
    print(f"hold_classes: reading {args.def_file}")
    try:
        components, ports, nets = read_def(args.def_file)
        driver, loads, pin_net = connectivity(components, ports, nets, masters)
        reg_clk_registers = register_clock_cells(components, masters, loads, pin_net)
    except DefError as error:
        fail(f"{args.def_file}: {error}")
    print(f"hold_classes: {len(components)} components, {len(ports)} ports, {len(nets)} nets, "
          f"{len(reg_clk_registers)} registers on reg_clk")

    # Hold buffers and their pins
    holds = sorted(inst for inst in components if inst.startswith(args.prefix))
    problems = []
    hold_pins = {}
    for inst in holds:
        master = components[inst]
        pins = masters[master][2] if master in masters else {}
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        if master not in masters:
            problems.append(f"{inst}: no LEF for {master}")
        elif len(inputs) != 1 or len(outputs) != 1:
            problems.append(f"{inst}: {master} is not a buffer")
        elif (inst, inputs[0]) not in pin_net or (inst, outputs[0]) not in pin_net:
            problems.append(f"{inst}: {master} has an open input or output")
        else:
            hold_pins[inst] = (pin_net[(inst, inputs[0])], pin_net[(inst, outputs[0])])
    if problems:
        for problem in problems:
            print(f"hold_classes: FAIL {problem}", file=sys.stderr)
        fail(f"{len(problems)} hold buffers cannot be followed")
    hold_set = set(hold_pins)

    def is_register_side(inst, pin):
        if inst == "PIN":
            return pin.startswith("axi_")
        return inst.startswith("u_regs.") or inst in reg_clk_registers

    # Pass through the other buffers and inverters, such as those of later repairs and ECOs
    def is_buffer(inst):
        return components[inst].startswith(("BUF", "HB", "INV")) and inst not in hold_set

    def buffer_pins(inst):
        pins = masters[components[inst]][2]
        return ([pin for pin, direction in pins.items() if direction == "INPUT"][0],
                [pin for pin, direction in pins.items() if direction == "OUTPUT"][0])

    def beyond_buffers(net):
        found = []
        passed = set()
        pending = list(loads.get(net, []))
        while pending:
            inst, pin = pending.pop()
            if inst == "PIN" or not is_buffer(inst):
                found.append((inst, pin))
            elif inst not in passed:
                passed.add(inst)
                pending.extend(loads.get(pin_net.get((inst, buffer_pins(inst)[1])), []))
        return found

    def source_of(net):
        source = driver.get(net, (None, None))
        while source[0] not in (None, "PIN") and is_buffer(source[0]):
            source = driver.get(pin_net.get((source[0], buffer_pins(source[0])[0])), (None, None))
        return source

    # Follow each chain from its head
    heads = [inst for inst in holds if source_of(hold_pins[inst][0])[0] not in hold_set]
    chain_of = {}
    undecided = []
    overlaps = {}
    for head in heads:
        members = []
        ends = []
        pending = [head]
        while pending:
            inst = pending.pop()
            if inst in chain_of or inst in members:
                undecided.append(f"{inst}: reached twice from {head}")
                continue
            members.append(inst)
            for load in beyond_buffers(hold_pins[inst][1]):
                if load[0] in hold_set:
                    pending.append(load[0])
                else:
                    ends.append(load)
        source = source_of(hold_pins[head][0])
        fits = []
        for inst, pin in ends:
            if inst != "PIN" and components[inst].startswith("fakeram") and \
                    masters[components[inst]][2].get(pin) == "INPUT":
                fits.append(CLASSES[0])
            elif inst != "PIN" and components[inst].startswith("SDFH") and pin == "SI":
                fits.append(CLASSES[1])
            elif is_register_side(inst, pin):
                fits.append(CLASSES[2])
            else:
                fits.append(CLASSES[3])
        if source[0] is not None and is_register_side(*source):
            fits.append(CLASSES[2])
        if not ends:
            undecided.append(f"{head}: the chain of {len(members)} buffers drives nothing")
            continue
        if source[0] is None:
            undecided.append(f"{head}: the chain's input has no driver")
            continue
        kinds = set(fits)
        category = min(kinds, key=CLASSES.index)
        for other in kinds - {category}:
            overlaps[(category, other)] = overlaps.get((category, other), 0) + len(members)
        for inst in members:
            chain_of[inst] = (category, head, source, ends)
    missing = [inst for inst in holds if inst not in chain_of]
    if undecided or missing:
        for line in undecided:
            print(f"hold_classes: FAIL {line}", file=sys.stderr)
        named = {line.split(":")[0] for line in undecided}
        for inst in [inst for inst in missing if inst not in named][:20]:
            print(f"hold_classes: FAIL {inst} is on no chain from a head", file=sys.stderr)
        fail(f"{len(missing)} hold buffers without a class")

    # Write the table
    print()
    print(RULES)
    print()
    counts = dict.fromkeys(CLASSES, 0)
    areas = dict.fromkeys(CLASSES, 0.0)
    chains = dict.fromkeys(CLASSES, 0)
    for inst, (category, head, _, _) in chain_of.items():
        counts[category] += 1
        areas[category] += masters[components[inst]][0]
        if inst == head:
            chains[category] += 1
    print(f"{'class':24s} {'buffers':>8s} {'chains':>7s} {'area um2':>10s}")
    for category in CLASSES:
        print(f"{category:24s} {counts[category]:8d} {chains[category]:7d} {areas[category]:10.3f}")
    print(f"{'total':24s} {sum(counts.values()):8d} {sum(chains.values()):7d} {sum(areas.values()):10.3f}")
    reach = {}
    shared = 0
    for inst, (category, _, _, ends) in chain_of.items():
        if category != CLASSES[0]:
            continue
        macros = {end[0] for end in ends if end[0] != "PIN" and components[end[0]].startswith("fakeram")}
        for macro in macros:
            reach[macro] = reach.get(macro, 0) + 1
        shared += len(macros) > 1
    if reach:
        print()
        print("SRAM input buffers by the macros that their chain reaches")
        for macro in sorted(reach):
            print(f"  {macro:40s} {reach[macro]:6d}")
        print(f"  {'reaching more than one macro':40s} {shared:6d}")
    if overlaps:
        print()
        print("Buffers whose chain also fits a later class")
        for (category, other), count in sorted(overlaps.items(), key=lambda item: (
                CLASSES.index(item[0][0]), CLASSES.index(item[0][1]))):
            print(f"  {category:24s} also {other:24s} {count:6d}")
    if args.list:
        with open(args.list, "w") as handle:
            for inst in holds:
                category, head, source, ends = chain_of[inst]
                end_text = " ".join(f"{end[0]}/{end[1]}" for end in ends)
                handle.write(f"{inst}\t{components[inst]}\t{category}\t{head}\t{source[0]}/{source[1]}\t{end_text}\n")
        print(f"hold_classes: buffer list in {args.list}")
    print(f"hold_classes: PASS {len(holds)} hold buffers classified")
    return 0


if __name__ == "__main__":
    sys.exit(main())

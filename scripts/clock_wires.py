#!/usr/bin/env python3
"""Clock wire widths of a routed DEF."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

DESCRIPTION = """\
Clock wire length of a routed DEF by net class, layer, width and spacing, checked
against a non-default rule.

A trunk net is a clock net (USE CLOCK) with at least one load, every load of which
is the input of a buffer (a master matching --buffer, BUF* by default). These are the
nets from the clock pin down to the buffers that drive registers, clock gates and
macros, and the nets from each clock gate to the root buffer of the tree below it.
Every other clock net is a leaf net, whose wire is reported but not checked.

A segment has the width and spacing of the rule that its net carries
(NONDEFAULTRULE), those of the LEF where it is marked TAPER or the net carries no
rule, and those of the named rule under TAPERRULE. The checked rule (--rule, read
from the DEF) holds on the layers where it asks more than the LEF. A trunk segment
on such a layer fails where its width or spacing is below the rule's, unless both
ends lie inside a pin shape of a top-level port on that layer (the access into the
port). Vias and patches (RECT) are not counted as wire.

Exit status: 0 when every trunk segment holds the rule, 1 when one does not, 2 when
a file is missing or a line of it cannot be read."""


class Unreadable(Exception):
    pass


def progress(message):
    print(f"clock_wires: {message}", flush=True)


def statements(text, where):
    """Split a section body into statements that begin with '-'."""
    body = text.strip()
    if not body:
        return []
    if not body.endswith(";"):
        raise Unreadable(f"{where}: the last statement has no ';'")
    parts = []
    for part in body[:-1].split(";"):
        words = part.split()
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"{where}: statement '{' '.join(words[:4])}' does not begin with '- NAME'")
        parts.append(words)
    return parts


# LEF

def read_lef(paths):
    """Return the widths and spacings of the routing layers in um, the via layers and the
    pin directions of each macro."""
    widths = {}
    spacings = {}
    routing = set()
    via_layers = {}
    directions = defaultdict(dict)
    for path in paths:
        if not path.is_file():
            raise Unreadable(f"no LEF {path}")
        block = name = pin = None
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if block is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    block, name = words[0], words[0]
                elif words[0] in ("LAYER", "VIA", "MACRO") and len(words) > 1:
                    block, name = words[0], words[1]
                    if block == "VIA":
                        via_layers[name] = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                block = name = pin = None
            elif block == "LAYER" and words[:2] == ["TYPE", "ROUTING"]:
                routing.add(name)
            elif block == "LAYER" and words[0] == "WIDTH" and name not in widths:
                try:
                    widths[name] = float(words[1])
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}:{number}: width of {name} unreadable")
            elif block == "LAYER" and words[0] == "SPACING" and len(words) == 3 and name not in spacings:
                spacings[name] = float(words[1])
            elif block == "VIA" and words[0] == "LAYER":
                via_layers[name].append(words[1])
            elif block == "MACRO" and words[0] == "PIN":
                pin = words[1]
            elif block == "MACRO" and words[0] == "DIRECTION" and pin is not None:
                directions[name][pin] = words[1]
            elif block == "MACRO" and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    layers = {layer: (width, spacings.get(layer, 0.0)) for layer, width in widths.items() if layer in routing}
    return layers, via_layers, directions


# DEF

def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.MULTILINE | re.DOTALL)
    if not match:
        return None, []
    return int(match.group(1)), statements(match.group(2), f"{path}: {name}")


def read_rules(words_list, units, path):
    rules = {}
    for words in words_list:
        name = words[1]
        layers = {}
        position = 2
        while position < len(words):
            if words[position] != "+":
                raise Unreadable(f"{path}: rule {name}: unexpected '{words[position]}'")
            keyword = words[position + 1]
            end = position + 2
            while end < len(words) and words[end] != "+":
                end += 1
            fields = words[position + 2:end]
            if keyword == "LAYER":
                settings = dict(zip(fields[1::2], fields[2::2]))
                if "WIDTH" not in settings:
                    raise Unreadable(f"{path}: rule {name}: layer {fields[0]} has no WIDTH")
                spacing = int(settings["SPACING"]) / units if "SPACING" in settings else None
                layers[fields[0]] = (int(settings["WIDTH"]) / units, spacing)
            elif keyword not in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                raise Unreadable(f"{path}: rule {name}: unknown keyword {keyword}")
            position = end
        rules[name] = layers
    return rules


def read_vias(words_list):
    vias = {}
    for words in words_list:
        layers = []
        for index, word in enumerate(words):
            if word == "RECT" or word == "POLYGON":
                layers.append(words[index + 1])
            elif word == "LAYERS":
                layers.extend(words[index + 1:index + 4])
        vias[words[1]] = layers
    return vias


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_pins(words_list, path):
    """Return {port: direction} and the list of (layer, box) port shapes."""
    directions = {}
    shapes = []
    for words in words_list:
        name = words[1]
        text = " ".join(words)
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        directions[name] = direction.group(1) if direction else "INPUT"
        for port in re.split(r"\+ PORT\b", text):
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            x0, y0, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient not in ORIENTATIONS:
                raise Unreadable(f"{path}: pin {name}: unknown orientation {orient}")
            for layer, ax, ay, bx, by in re.findall(
                    r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* "
                    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [ORIENTATIONS[orient](int(ax), int(ay)), ORIENTATIONS[orient](int(bx), int(by))]
                xs = [x0 + corner[0] for corner in corners]
                ys = [y0 + corner[1] for corner in corners]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return directions, shapes


NET_KEYWORDS_SKIPPED = {"SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FREQUENCY", "XTALK", "FIXEDBUMP", "PROPERTY"}
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def read_net(words, path):
    """Return name, connections, use, rule and the list of wire paths of one net."""
    name = words[1]
    where = f"{path}: net {name}"
    connections = []
    position = 2
    while position < len(words) and words[position] == "(":
        end = words.index(")", position)
        fields = [word for word in words[position + 1:end] if word not in ("+", "SYNTHESIZED")]
        if len(fields) != 2:
            raise Unreadable(f"{where}: connection {' '.join(words[position:end + 1])} unreadable")
        connections.append(tuple(fields))
        position = end + 1
    use = "SIGNAL"
    rule = None
    paths = []
    while position < len(words):
        if words[position] != "+":
            raise Unreadable(f"{where}: unexpected '{words[position]}'")
        keyword = words[position + 1]
        position += 2
        if keyword == "USE":
            use = words[position]
            position += 1
        elif keyword == "NONDEFAULTRULE":
            rule = words[position]
            position += 1
        elif keyword in ROUTING_KEYWORDS:
            position = read_routing(words, position, paths, where)
        elif keyword in NET_KEYWORDS_SKIPPED:
            while position < len(words) and words[position] != "+":
                position += 1
        else:
            raise Unreadable(f"{where}: unknown keyword {keyword}")
    return name, connections, use, rule, paths


def read_routing(words, position, paths, where):
    """Read the wire paths of one routing statement up to the next '+'."""
    while position < len(words) and words[position] != "+":
        if words[position] == "NEW":
            position += 1
        path = {"layer": words[position], "taper": None, "items": []}
        position += 1
        while position < len(words) and words[position] not in ("+", "NEW"):
            word = words[position]
            if word == "TAPER":
                path["taper"] = ""
                position += 1
            elif word == "TAPERRULE":
                path["taper"] = words[position + 1]
                position += 2
            elif word in ("STYLE", "MASK"):
                position += 2
            elif word == "(":
                end = words.index(")", position)
                point = words[position + 1:end]
                if len(point) not in (2, 3):
                    raise Unreadable(f"{where}: point {' '.join(words[position:end + 1])} unreadable")
                path["items"].append(("point", point[0], point[1]))
                position = end + 1
            elif word == "RECT":
                end = words.index(")", position)
                path["items"].append(("rect",))
                position = end + 1
            elif word == "VIRTUAL":
                end = words.index(")", position)
                path["items"].append(("virtual", words[position + 2], words[position + 3]))
                position = end + 1
            elif re.fullmatch(r"[A-Za-z_][\w.\[\]$]*", word):
                path["items"].append(("via", word))
                position += 1
            else:
                raise Unreadable(f"{where}: routing word '{word}' unreadable")
        paths.append(path)
    return position


def segments(path, via_layers, where):
    """Yield (layer, taper, x0, y0, x1, y1) for each straight piece of a wire path."""
    layer = path["layer"]
    last = None
    items = path["items"]
    for index, item in enumerate(items):
        if item[0] == "point" or item[0] == "virtual":
            try:
                x = last[0] if item[1] == "*" else int(item[1])
                y = last[1] if item[2] == "*" else int(item[2])
            except (TypeError, ValueError):
                raise Unreadable(f"{where}: point ( {item[1]} {item[2]} ) unreadable")
            if item[0] == "point" and last is not None and last[2] == layer:
                if x != last[0] and y != last[1]:
                    raise Unreadable(f"{where}: a diagonal wire on {layer}")
                yield layer, path["taper"], last[0], last[1], x, y
            last = (x, y, layer)
        elif item[0] == "via":
            if last is None:
                raise Unreadable(f"{where}: via {item[1]} before any point")
            others = [name for name in via_layers.get(item[1], []) if name != layer]
            if any(later[0] != "rect" for later in items[index + 1:]):
                routing = [name for name in others if name in via_layers.get("__routing__", ())]
                if len(routing) != 1:
                    raise Unreadable(f"{where}: via {item[1]} inside a path, its layers unknown")
                layer = routing[0]
                last = (last[0], last[1], layer)


# Checks

def buffer_inputs(connections, masters, directions, pattern):
    """Count the loads of a net and how many of them are buffer inputs."""
    loads = 0
    buffers = 0
    for instance, pin in connections:
        if instance == "PIN":
            continue
        master = masters.get(instance)
        direction = directions.get(master, {}).get(pin)
        if direction is None:
            raise Unreadable(f"pin {instance}/{pin} ({master}) has no direction in the LEFs")
        if direction == "OUTPUT":
            continue
        loads += 1
        if fnmatch.fnmatchcase(master, pattern):
            buffers += 1
    return loads, buffers


def inside_port(layer, x0, y0, x1, y1, shapes):
    for shape_layer, left, bottom, right, top in shapes:
        if shape_layer == layer and all(left <= x <= right and bottom <= y <= top for x, y in ((x0, y0), (x1, y1))):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", type=Path, help="routed DEF")
    parser.add_argument("--lef", type=Path, nargs="+", required=True,
                        help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--rule", default="clock_double", help="rule the trunk is held to (default clock_double)")
    parser.add_argument("--buffer", default="BUF*", help="masters that count as buffers (default BUF*)")
    parser.add_argument("--nets", action="store_true", help="list every trunk net")
    args = parser.parse_args()

    try:
        return check(args)
    except Unreadable as error:
        print(f"clock_wires: ERROR {error}", file=sys.stderr)
        print("clock_wires: FAIL, the check could not run")
        return 2


def check(args):
    # Read the technology and cells
    lef_layers, via_layers, directions = read_lef(args.lef)
    if not lef_layers:
        raise Unreadable("no routing layers in the LEFs; give the technology LEF")
    via_layers["__routing__"] = set(lef_layers)
    progress(f"{len(lef_layers)} routing layers, {len(directions)} cells from {len(args.lef)} LEF files")

    # Read the design
    if not args.def_file.is_file():
        raise Unreadable(f"no DEF {args.def_file}")
    progress(f"reading {args.def_file}")
    text = args.def_file.read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if not units:
        raise Unreadable(f"{args.def_file} has no UNITS line")
    units = int(units.group(1))
    _, rule_words = section(text, "NONDEFAULTRULES", args.def_file)
    rules = read_rules(rule_words, units, args.def_file)
    if args.rule not in rules:
        raise Unreadable(f"{args.def_file} defines no rule {args.rule}")
    count, component_words = section(text, "COMPONENTS", args.def_file)
    if count is None or count != len(component_words):
        raise Unreadable(f"{args.def_file}: COMPONENTS missing or its count wrong")
    masters = {words[1]: words[2] for words in component_words}
    _, via_words = section(text, "VIAS", args.def_file)
    via_layers.update(read_vias(via_words))
    _, pin_words = section(text, "PINS", args.def_file)
    port_directions, port_shapes = read_pins(pin_words, args.def_file)
    count, net_words = section(text, "NETS", args.def_file)
    if count is None or count != len(net_words):
        raise Unreadable(f"{args.def_file}: NETS missing or its count wrong")
    del text

    # Resolve a rule to the width and spacing that it gives each layer
    def drawn(rule, layer):
        width, spacing = lef_layers[layer]
        if rule is not None and layer in rules[rule]:
            rule_width, rule_spacing = rules[rule][layer]
            return rule_width, spacing if rule_spacing is None else rule_spacing
        return width, spacing

    # Set what the checked rule asks beyond the LEF
    wanted = {}
    for layer in rules[args.rule]:
        if layer in lef_layers and drawn(args.rule, layer) != lef_layers[layer]:
            wanted[layer] = drawn(args.rule, layer)
    if not wanted:
        raise Unreadable(f"rule {args.rule} asks nothing beyond the LEF widths and spacings")
    progress(f"rule {args.rule}: " + ", ".join(f"{layer} width {width:.3f} spacing {spacing:.3f} um"
                                              for layer, (width, spacing) in sorted(wanted.items())))

    # Measure the clock nets
    lengths = defaultdict(float)
    trunk_nets = []
    clock_count = 0
    exempt = 0.0
    for words in net_words:
        name, connections, use, rule, paths = read_net(words, args.def_file)
        if use != "CLOCK":
            for path in paths:
                for _ in segments(path, via_layers, f"{args.def_file}: net {name}"):
                    pass
            continue
        clock_count += 1
        if rule is not None and rule not in rules:
            raise Unreadable(f"net {name} carries rule {rule}, which the DEF does not define")
        loads, buffers = buffer_inputs(connections, masters, directions, args.buffer)
        loads += sum(1 for instance, pin in connections
                     if instance == "PIN" and port_directions.get(pin) != "INPUT")
        net_class = "trunk" if loads > 0 and loads == buffers else "leaf"
        figures = {"name": name, "rule": rule or "-", "held": 0.0, "narrow": 0.0, "close": 0.0, "other": 0.0}
        for path in paths:
            for layer, taper, x0, y0, x1, y1 in segments(path, via_layers, f"{args.def_file}: net {name}"):
                if layer not in lef_layers:
                    raise Unreadable(f"net {name}: layer {layer} is not a routing layer of the LEF")
                if taper is None:
                    width, spacing = drawn(rule, layer)
                elif taper == "":
                    width, spacing = drawn(None, layer)
                elif taper in rules:
                    width, spacing = drawn(taper, layer)
                else:
                    raise Unreadable(f"net {name}: TAPERRULE {taper} is not defined")
                length = (abs(x1 - x0) + abs(y1 - y0)) / units
                state = "-"
                if net_class == "trunk" and layer not in wanted:
                    figures["other"] += length
                elif net_class == "trunk":
                    if width + 1e-9 >= wanted[layer][0] and spacing + 1e-9 >= wanted[layer][1]:
                        state = "held"
                    elif inside_port(layer, x0, y0, x1, y1, port_shapes):
                        state = "port"
                        exempt += length
                    elif width + 1e-9 < wanted[layer][0]:
                        state = "narrow"
                    else:
                        state = "close"
                    if state != "port":
                        figures[state] += length
                lengths[(net_class, layer, round(width, 4), round(spacing, 4), state)] += length
        if net_class == "trunk":
            trunk_nets.append(figures)
    progress(f"{clock_count} clock nets, {len(trunk_nets)} trunk nets, "
             f"{sum(1 for net in trunk_nets if net['rule'] == args.rule)} of them with rule {args.rule}")

    # Report length by class, layer and drawn width
    states = {"-": "", "held": "rule held", "port": "inside a port pin",
              "narrow": "under the rule's width", "close": "under the rule's spacing"}
    print(f"{'class':6} {'layer':6} {'width um':>9} {'spacing um':>11} {'length um':>10}")
    for (net_class, layer, width, spacing, state), length in sorted(lengths.items()):
        print(f"{net_class:6} {layer:6} {width:9.3f} {spacing:11.3f} {length:10.1f}  {states[state]}".rstrip())
    for net_class in ("trunk", "leaf"):
        total = sum(length for key, length in lengths.items() if key[0] == net_class)
        print(f"{net_class:6} {'all':6} {'':9} {'':11} {total:10.1f}")

    # Report the trunk nets
    layers = "/".join(sorted(wanted))
    failing = [net for net in trunk_nets if net["narrow"] + net["close"] > 0]
    if args.nets or failing:
        print(f"{'trunk net':32} {'rule':14} {'held um':>8} {'narrow um':>10} {'spaced um':>10} {'other layers um':>16}")
        for net in sorted(trunk_nets, key=lambda net: net["name"]):
            if args.nets or net in failing:
                print(f"{net['name']:32} {net['rule']:14} {net['held']:8.1f} {net['narrow']:10.1f} "
                      f"{net['close']:10.1f} {net['other']:16.1f}")
    held, narrow, close, other = (sum(net[key] for net in trunk_nets) for key in ("held", "narrow", "close", "other"))
    if held + narrow + close == 0:
        raise Unreadable(f"no trunk wire on {layers}; the DEF is not routed or has no clock tree")
    progress(f"trunk wire on {layers}: {held:.1f} um holds the rule, {narrow:.1f} um is under its width, "
             f"{close:.1f} um under its spacing alone, {exempt:.2f} um inside port pins; "
             f"{other:.1f} um on other layers")
    if failing:
        nets = f"{len(failing)} net" if len(failing) == 1 else f"{len(failing)} nets"
        print(f"clock_wires: FAIL {narrow + close:.1f} um of trunk wire in {nets} is under "
              f"rule {args.rule} ({narrow:.1f} um under its width)")
        return 1
    print(f"clock_wires: PASS every trunk segment on {layers} holds rule {args.rule}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

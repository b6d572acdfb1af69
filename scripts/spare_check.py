#!/usr/bin/env python3
"""Spare cells and revision bits of a routed DEF"""

import argparse
import fnmatch
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

MAP_HEADER = ["cluster", "instance", "master", "kind", "vt", "x_um", "y_um", "tie_net"]
USED_HEADER = ["cluster", "instance", "master", "kind", "function"]
DONT_USE = ["*xp*", "*x1p*"]
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
REVISION_KINDS = ("revision_gate", "revision_inverter", "revision_decode", "revision_tie")
REVISION_BITS = 8
REGISTER_PREFIXES = ("SDFH", "DFF")
SHOWN = 5


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"spare_check: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def progress(message):
    print(f"spare_check: {message}", flush=True)


def base_name(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "", master)


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return VT_NAMES[match.group(1)] if match else "?"


def is_flop(master):
    return master.startswith(REGISTER_PREFIXES)


def listing(items, count=SHOWN):
    items = list(items)
    more = f" and {len(items) - count} more" if len(items) > count else ""
    return "[" + ", ".join(items[:count]) + "]" + more


# Settings

def read_settings(paths):
    """Read the settings files in order, a later file overriding a variable of an earlier one."""
    values = {}
    origin = {}
    for path in paths:
        text = "\n".join(line for line in Path(path).read_text().splitlines() if not line.lstrip().startswith("#"))
        for match in re.finditer(r"^\s*set\s+(\w+)\s+(?:\{([^{}]*)\}|(\S+))", text, re.MULTILINE):
            values[match.group(1)] = (match.group(2) if match.group(2) is not None else match.group(3)).split()
            origin[match.group(1)] = path

    def single(name, convert):
        if name not in values or len(values[name]) != 1:
            raise Unreadable(f"{origin.get(name, ' '.join(paths))}: no single value for {name}")
        try:
            return convert(values[name][0])
        except ValueError:
            raise Unreadable(f"{origin[name]}: {name} {values[name][0]} unreadable")

    mix_words = values.get("spare_mix", [])
    if not mix_words or len(mix_words) % 2:
        raise Unreadable(f"{origin.get('spare_mix', ' '.join(paths))}: spare_mix is missing or not a list of master and count")
    try:
        mix = {master: int(count) for master, count in zip(mix_words[::2], mix_words[1::2])}
    except ValueError:
        raise Unreadable(f"{origin['spare_mix']}: a count of spare_mix is not a number")
    return {
        "mix": mix,
        "reach": single("spare_reach", float),
        "tie_master": single("spare_tie_master", str),
        "inputs_per_tie": single("spare_inputs_per_tie", int),
        "revision_value": single("revision_value", lambda word: int(word, 0)),
        "gate_master": single("revision_gate_master", str),
        "inverter_master": single("revision_inverter_master", str),
        "tie_low": single("revision_tie_low", str),
        "tie_high": single("revision_tie_high", str),
        "revision_from": origin.get("revision_value"),
    }


# LEF sizes and pin directions

def read_lefs(paths):
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
            elif macro is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, directions


# DEF components and net connections

def unescape(name):
    return name.replace("\\", "")


def read_component(words, where, units):
    if len(words) < 3 or words[0] != "-":
        raise Unreadable(f"{where}: component unreadable")
    location = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError
                location = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
            except (IndexError, ValueError):
                raise Unreadable(f"{where}: placement of {words[1]} unreadable")
    return unescape(words[1]), words[2], location


def read_connections(words, where):
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"{where}: net unreadable")
    connections = []
    position = 2
    while position < len(words):
        if words[position] != "(" or ")" not in words[position:]:
            raise Unreadable(f"{where}: net {words[1]}: unexpected '{words[position]}'")
        end = words.index(")", position)
        fields = [word for word in words[position + 1:end] if word not in ("+", "SYNTHESIZED")]
        if len(fields) != 2:
            raise Unreadable(f"{where}: net {words[1]}: connection {' '.join(words[position:end + 1])} unreadable")
        connections.append((unescape(fields[0]), fields[1]))
        position = end + 1
    return unescape(words[1]), connections


def read_def(path):
    """Read the placed components and the pin connections of each net, skipping the wires."""
    units = None
    components = {}
    nets = {}
    counts = {}
    section = None
    statement = None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    if units is None:
                        raise Unreadable(f"{path}:{number}: {words[0]} before the UNITS line")
                    section = words[0]
                    counts[section] = [int(words[1]), 0]
                continue
            if statement is None:
                if words[0] == "END":
                    if words[1:2] != [section]:
                        raise Unreadable(f"{path}:{number}: END {' '.join(words[1:])} inside {section}")
                    section = None
                    continue
                if words[0] != "-":
                    raise Unreadable(f"{path}:{number}: line in {section} does not begin with '- NAME'")
                statement, start, depth, head = [], number, 0, True

            # Keep a net's connections and skip its routing
            if head:
                for word in words:
                    if word == ";" or (section == "NETS" and word == "+" and depth == 0):
                        head = False
                        break
                    depth += (word == "(") - (word == ")")
                    statement.append(word)
            if not line.rstrip().endswith(";"):
                continue
            where = f"{path}:{start}"
            if section == "COMPONENTS":
                name, master, location = read_component(statement, where, units)
                components[name] = (master, location)
            else:
                name, connections = read_connections(statement, where)
                nets[name] = connections
            counts[section][1] += 1
            statement = None
    for name in ("COMPONENTS", "NETS"):
        if name not in counts:
            raise Unreadable(f"{path} has no {name} section")
        if counts[name][0] != counts[name][1]:
            raise Unreadable(f"{path}: {name} announces {counts[name][0]} statements and holds {counts[name][1]}")
    if section is not None or statement is not None:
        raise Unreadable(f"{path} ends inside {section}")
    return components, nets


# Spare map and chain list

def read_map(path):
    rows = {}
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split(",")]
        if header is None:
            if fields != MAP_HEADER:
                raise Unreadable(f"{path}:{number}: header is not {','.join(MAP_HEADER)}")
            header = fields
            continue
        if len(fields) != len(MAP_HEADER):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields, {len(MAP_HEADER)} expected")
        row = dict(zip(MAP_HEADER, fields))
        if not re.fullmatch(r"c\d+|revision", row["cluster"]):
            raise Unreadable(f"{path}:{number}: cluster '{row['cluster']}' is neither cNN nor revision")
        try:
            row["x_um"], row["y_um"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise Unreadable(f"{path}:{number}: location unreadable")
        row["instance"] = unescape(row["instance"])
        if row["instance"] in rows:
            raise Unreadable(f"{path}:{number}: {row['instance']} listed twice")
        rows[row["instance"]] = row
    if header is None:
        raise Unreadable(f"{path} has no header line")
    if not rows:
        raise Unreadable(f"{path} lists no cells")
    return rows


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain" and not line[0].isspace():
            if len(words) != 6 or not words[1].isdigit() or not words[4].isdigit():
                raise Unreadable(f"{path}:{number}: chain line unreadable")
            current = int(words[1])
            chains[current] = []
        elif line[0].isspace() and len(words) == 1 and current is not None:
            chains[current].append(unescape(words[0]))
        else:
            raise Unreadable(f"{path}:{number}: line unreadable")
    if not chains:
        raise Unreadable(f"{path} lists no chains")
    return chains


def read_used(path):
    rows = {}
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split(",")]
        if header is None:
            if fields != USED_HEADER:
                raise Unreadable(f"{path}:{number}: header is not {','.join(USED_HEADER)}")
            header = fields
            continue
        if len(fields) != len(USED_HEADER):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields, {len(USED_HEADER)} expected")
        row = dict(zip(USED_HEADER, fields))
        row["instance"] = unescape(row["instance"])
        if row["instance"] in rows:
            raise Unreadable(f"{path}:{number}: {row['instance']} listed twice")
        rows[row["instance"]] = row
    if header is None:
        raise Unreadable(f"{path} has no header line")
    return rows


# Layout view shared by the checks

class Layout:
    def __init__(self, components, nets, sizes, directions, cells):
        self.components = components
        self.nets = nets
        self.sizes = sizes
        self.directions = directions
        self.cells = cells
        self.pin_net = {}
        for net, connections in nets.items():
            for connection in connections:
                self.pin_net[connection] = net

    def pins(self, instance, direction):
        master = self.components[instance][0]
        if master not in self.directions:
            raise Unreadable(f"{master} of {instance} has no pins in the LEFs")
        return sorted(pin for pin, pin_direction in self.directions[master].items() if pin_direction == direction)

    def drivers(self, net):
        """Connections that can drive a net: output pins and top-level ports."""
        found = []
        for instance, pin in self.nets[net]:
            if instance == "PIN":
                found.append((instance, pin))
                continue
            if instance not in self.components:
                raise Unreadable(f"net {net} connects {instance}, which is not a component")
            master = self.components[instance][0]
            direction = self.directions.get(master, {}).get(pin)
            if direction is None:
                raise Unreadable(f"pin {pin} of {master} ({instance}) has no direction in the LEFs")
            if direction in ("OUTPUT", "INOUT"):
                found.append((instance, pin))
        return found

    def is_open(self, instance, pin):
        net = self.pin_net.get((instance, pin))
        return net is None or len(self.nets[net]) == 1

    def centre(self, instance):
        master, (x, y, orientation) = self.components[instance]
        if master not in self.sizes:
            raise Unreadable(f"{master} of {instance} has no LEF size")
        width, height = self.sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2


# Map against the DEF

def check_map(report, layout, settings):
    print("spare_check: map", flush=True)
    cells = layout.cells
    wrong = []
    absent = 0
    for name, row in cells.items():
        component = layout.components.get(name)
        if component is None or component[1] is None:
            absent += 1
            wrong.append(f"{name} {'missing' if component is None else 'unplaced'}")
        elif component[0] != row["master"]:
            wrong.append(f"{name} is {component[0]}")
        elif any(round(placed * 1000) != round(mapped * 1000)
                 for placed, mapped in zip(component[1][:2], (row["x_um"], row["y_um"]))):
            wrong.append(f"{name} at ({component[1][0]:.3f}, {component[1][1]:.3f})")
    report.result("map placement", not wrong,
                  f"{len(cells) - len(wrong)} of {len(cells)} map cells placed with the map's master and origin "
                  f"{listing(wrong) if wrong else ''}".rstrip())

    unmapped = sorted(name for name in layout.components
                      if name.startswith(("spare_", "revision_")) and name not in cells)
    report.result("map coverage", not unmapped,
                  f"{len(unmapped)} spare or revision components of the DEF missing from the map {listing(unmapped)}")

    spare_kinds = {base_name(master) for master in settings["mix"]}
    revision_masters = {"revision_gate": [settings["gate_master"]], "revision_inverter": [settings["inverter_master"]],
                        "revision_tie": [settings["tie_low"], settings["tie_high"]]}
    wrong = []
    for name, row in cells.items():
        cluster, master, kind = row["cluster"], row["master"], row["kind"]
        if row["vt"] != vt_of(master):
            wrong.append(f"{name} vt {row['vt']}")
        if cluster == "revision":
            if kind not in REVISION_KINDS:
                wrong.append(f"{name} kind {kind}")
            elif kind in revision_masters and master not in revision_masters[kind]:
                wrong.append(f"{name} master {master}")
            elif kind == "revision_gate" and not re.fullmatch(r"revision_gate\d+", name):
                wrong.append(f"{name} name")
            elif kind == "revision_tie" and not re.fullmatch(
                    r"revision_tielo\d+" if master == settings["tie_low"] else r"revision_tiehi\d+", name):
                wrong.append(f"{name} name")
            elif not name.startswith("revision_"):
                wrong.append(f"{name} name")
        elif kind == "tie":
            if not master.startswith("TIELO") or not re.fullmatch(rf"spare_{cluster}_tie\d+", name):
                wrong.append(f"{name} tie {master}")
        elif kind not in spare_kinds or base_name(master) != kind:
            wrong.append(f"{name} kind {kind} master {master}")
        elif not re.fullmatch(rf"spare_{cluster}_{kind.lower()}_\d+", name):
            wrong.append(f"{name} name")
    report.result("map fields", not wrong,
                  f"{len(wrong)} of {len(cells)} rows disagree in kind, vt or name with their master and cluster {listing(wrong)}")
    return absent == 0


# Cluster contents

def check_masters(report, layout, settings, clusters):
    print("spare_check: masters", flush=True)
    mix = Counter(settings["mix"])
    wrong = []
    for cluster, names in sorted(clusters.items()):
        held = Counter(layout.cells[name]["master"] for name in names if layout.cells[name]["kind"] != "tie")
        wrong += [f"{cluster} {held[master]} {base_name(master)} for {mix[master]}"
                  for master in sorted(set(held) | set(mix)) if held[master] != mix[master]]
    short = {text.split()[0] for text in wrong}
    report.result("cluster mix", bool(clusters) and not wrong,
                  f"{len(clusters)} clusters, {len(clusters) - len(short)} with exactly {sum(mix.values())} cells "
                  f"of {len(mix)} masters {listing(wrong) if wrong else ''}".rstrip())

    inputs = {master: sum(1 for direction in layout.directions.get(master, {}).values() if direction == "INPUT")
              for master in mix}
    gate_inputs = sum(count * inputs[master] for master, count in mix.items() if not is_flop(master))
    flop_inputs = sum(count * inputs[master] for master, count in mix.items() if is_flop(master))
    planned = math.ceil(gate_inputs / settings["inputs_per_tie"]) + math.ceil(flop_inputs / settings["inputs_per_tie"])
    wrong = []
    tie_counts = Counter()
    for cluster, names in sorted(clusters.items()):
        ties = [name for name in names if layout.cells[name]["kind"] == "tie"]
        tie_counts[len(ties)] += 1
        if not ties:
            wrong.append(f"{cluster} has no tie")
        wrong += [f"{name} is {layout.cells[name]['master']}" for name in ties
                  if layout.cells[name]["master"] != settings["tie_master"]]
    counts = ", ".join(f"{clusters_with} clusters with {count}" for count, clusters_with in sorted(tie_counts.items()))
    report.result("cluster ties", bool(clusters) and not wrong,
                  f"{counts} {settings['tie_master']} ({gate_inputs} gate and {flop_inputs} flop inputs, "
                  f"{planned} ties planned at {settings['inputs_per_tie']} inputs each) {listing(wrong) if wrong else ''}".rstrip())

    masters = {row["master"] for row in layout.cells.values()}
    masters |= {layout.components[name][0] for name in layout.cells if name in layout.components}
    banned = sorted(master for master in masters if any(fnmatch.fnmatchcase(master, pattern) for pattern in DONT_USE))
    report.result("dont-use", not banned, f"{len(masters)} masters, {len(banned)} match {' '.join(DONT_USE)} {banned}")

    # Report the population
    missing = sorted(master for master in masters if master not in layout.sizes)
    report.result("cell sizes", not missing, f"{len(missing)} map masters without a LEF size {missing}")
    spares = [name for names in clusters.values() for name in names]
    area = sum(math.prod(layout.sizes.get(layout.cells[name]["master"], (0, 0))) for name in spares)
    revision = [name for name, row in layout.cells.items() if row["cluster"] == "revision"]
    revision_area = sum(math.prod(layout.sizes.get(layout.cells[name]["master"], (0, 0))) for name in revision)
    gates = sum(1 for name in spares if layout.cells[name]["kind"] != "tie")
    flops = sum(1 for name in spares if is_flop(layout.cells[name]["master"]))
    vts = Counter(vt_of(layout.cells[name]["master"]) for name in spares)
    progress(f"population: {len(clusters)} clusters, {gates} spare cells ({flops} flops) and {len(spares) - gates} ties, "
             f"{area:.2f} um2; " + ", ".join(f"{vt} {vts[vt]}" for vt in VT_NAMES.values())
             + f"; revision group {len(revision)} cells, {revision_area:.2f} um2")


# Ties and open outputs

def tie_nets(layout, clusters):
    """Map each net that a cluster's tie drives to the tie."""
    found = {}
    for names in clusters.values():
        for name in names:
            if layout.cells[name]["kind"] != "tie":
                continue
            for pin in layout.pins(name, "OUTPUT"):
                net = layout.pin_net.get((name, pin))
                if net is not None:
                    found[net] = (name, pin)
    return found


def check_ties(report, layout, settings, clusters, used):
    print("spare_check: ties", flush=True)
    ties = tie_nets(layout, clusters)
    cluster_of = {name: row["cluster"] for name, row in layout.cells.items()}
    spare = "spare" if used is None else "unused spare"
    used = used or set()

    untied = []
    total = 0
    for cluster, names in sorted(clusters.items()):
        for name in names:
            if layout.cells[name]["kind"] == "tie" or name in used:
                continue
            for pin in layout.pins(name, "INPUT"):
                total += 1
                net = layout.pin_net.get((name, pin))
                if net is None:
                    untied.append(f"{name}/{pin} open")
                elif net not in ties:
                    untied.append(f"{name}/{pin} on {net}")
                elif cluster_of[ties[net][0]] != cluster:
                    untied.append(f"{name}/{pin} tied in {cluster_of[ties[net][0]]}")
                elif layout.drivers(net) != [ties[net]]:
                    untied.append(f"{name}/{pin} on {net} with {len(layout.drivers(net))} drivers")
    report.result("spare inputs tied", total > 0 and not untied,
                  f"{total - len(untied)} of {total} {spare} inputs on a TIELO net of their own cluster "
                  f"{listing(untied) if untied else ''}".rstrip())

    driven = []
    outputs = 0
    for names in clusters.values():
        for name in names:
            if layout.cells[name]["kind"] == "tie" or name in used:
                continue
            for pin in layout.pins(name, "OUTPUT"):
                outputs += 1
                if not layout.is_open(name, pin):
                    driven.append(f"{name}/{pin} on {layout.pin_net.get((name, pin))}")
    report.result("spare outputs open", outputs > 0 and not driven,
                  f"{outputs - len(driven)} of {outputs} {spare} outputs unconnected {listing(driven) if driven else ''}".rstrip())

    outside = []
    largest = 0
    crowded = []
    for net, (tie, pin) in sorted(ties.items()):
        loads = [connection for connection in layout.nets[net] if connection != (tie, pin)]
        largest = max(largest, len(loads))
        if len(loads) > settings["inputs_per_tie"]:
            crowded.append(f"{net} {len(loads)}")
        outside += [f"{net} reaches {instance}/{load_pin}" for instance, load_pin in loads
                    if instance == "PIN" or cluster_of.get(instance) != cluster_of[tie]
                    or layout.cells[instance]["kind"] == "tie"]
    report.result("tie nets", bool(ties) and not outside,
                  f"{len(ties)} tie nets, {len(outside)} loads outside their cluster {listing(outside) if outside else ''}".rstrip())
    report.result("tie fanout", bool(ties) and not crowded,
                  f"at most {largest} inputs on a tie, {settings['inputs_per_tie']} allowed {listing(crowded) if crowded else ''}".rstrip())
    idle = sorted(name for names in clusters.values() for name in names
                  if layout.cells[name]["kind"] == "tie" and all(layout.is_open(name, pin) for pin in layout.pins(name, "OUTPUT")))
    progress(f"{len(idle)} tie cells drive no load {listing(idle, 10) if idle else ''}".rstrip())

    # Compare the map's tie nets
    # A used spare names the tie net still on one of its inputs, or "-" where none is.
    wrong = []
    for name, row in layout.cells.items():
        kind = row["kind"]
        if row["cluster"] != "revision" and kind != "tie":
            nets = {layout.pin_net.get((name, pin)) for pin in layout.pins(name, "INPUT")}
            if name in used:
                tied = nets & set(ties)
                if row["tie_net"] not in (tied or {"-"}):
                    wrong.append(f"{name} {row['tie_net']} for {' or '.join(sorted(tied)) or '-'}")
            elif row["tie_net"] not in nets:
                wrong.append(f"{name} {row['tie_net']}")
        elif kind in ("tie", "revision_tie"):
            outputs = layout.pins(name, "OUTPUT")
            net = layout.pin_net.get((name, outputs[0])) if outputs else None
            if row["tie_net"] != (net or "open"):
                wrong.append(f"{name} {row['tie_net']} for {net or 'open'}")
        elif kind == "revision_gate" and row["tie_net"] != layout.pin_net.get((name, "B2")):
            wrong.append(f"{name} {row['tie_net']} for {layout.pin_net.get((name, 'B2'))}")
    report.result("map tie nets", not wrong, f"{len(wrong)} tie_net fields disagree with the DEF {listing(wrong)}")
    return ties


# Scan chains and clock tree

def check_chains(report, layout, chains, clusters, ties, used):
    print("spare_check: scan chains", flush=True)
    spare = "spare flops" if used is None else "unused spare flops"
    used = used or set()
    flops = sorted(name for names in clusters.values() for name in names
                   if is_flop(layout.cells[name]["master"]) and name not in used)
    listed = {flop for members in chains.values() for flop in members}
    chained = [flop for flop in flops if flop in listed]
    report.result("spare flops off the chains", bool(flops) and not chained,
                  f"{len(chained)} of {len(flops)} {spare} among the {len(listed)} flops of {len(chains)} chains "
                  f"{listing(chained) if chained else ''}".rstrip())
    wrong = []
    for flop in flops:
        for pin in ("CLK", "SE", "SI"):
            net = layout.pin_net.get((flop, pin))
            if net not in ties:
                wrong.append(f"{flop}/{pin} on {net or 'nothing'}")
    report.result("spare flop clock and scan", bool(flops) and not wrong,
                  f"{3 * len(flops) - len(wrong)} of {3 * len(flops)} CLK, SE and SI pins on tie nets "
                  f"{listing(wrong) if wrong else ''}".rstrip())


# Spares that the used list names

def shows_use(layout, name, ties):
    """A spare is in use once an output is connected or an input is off the tie nets."""
    if any(not layout.is_open(name, pin) for pin in layout.pins(name, "OUTPUT")):
        return True
    return any(layout.pin_net.get((name, pin)) not in ties for pin in layout.pins(name, "INPUT"))


def check_used(report, layout, chains, clusters, ties, used):
    print("spare_check: used spares", flush=True)
    cluster_of = {name: row["cluster"] for name, row in layout.cells.items()}
    wrong = {}
    for name, row in sorted(used.items()):
        mapped = layout.cells.get(name)
        if mapped is None:
            wrong[name] = f"{name} not in the map"
        elif mapped["cluster"] == "revision" or mapped["kind"] == "tie":
            wrong[name] = f"{name} is a {mapped['kind']} cell"
        elif any(row[field] != mapped[field] for field in ("cluster", "master", "kind")):
            wrong[name] = f"{name} {row['cluster']} {row['master']} for {mapped['cluster']} {mapped['master']}"
    report.result("used list", not wrong,
                  f"{len(used) - len(wrong)} of {len(used)} used spares in the map with their cluster, master and kind "
                  f"{listing(wrong.values()) if wrong else ''}".rstrip())
    names = sorted(name for name in used if name not in wrong)

    # Compare the list with the layout
    spares = [name for names in clusters.values() for name in names if layout.cells[name]["kind"] != "tie"]
    shown = {name for name in spares if shows_use(layout, name, ties)}
    unlisted = sorted(shown - set(used))
    report.result("used spares listed", not unlisted,
                  f"{len(unlisted)} of the {len(shown)} spares in use in the layout missing from the used list "
                  f"{listing(unlisted) if unlisted else ''}".rstrip())
    idle = [name for name in names if name not in shown]
    report.result("listed spares in use", not idle,
                  f"{len(names) - len(idle)} of {len(names)} listed spares in use in the layout "
                  f"{listing(idle) if idle else ''}".rstrip())
    names = [name for name in names if name in shown]

    # Check the inputs and outputs of the used spares
    wrong = []
    total = 0
    for name in names:
        for pin in layout.pins(name, "INPUT"):
            total += 1
            net = layout.pin_net.get((name, pin))
            drivers = layout.drivers(net) if net is not None else []
            if net is None:
                wrong.append(f"{name}/{pin} open")
            elif net in ties:
                if cluster_of[ties[net][0]] != cluster_of[name]:
                    wrong.append(f"{name}/{pin} tied in {cluster_of[ties[net][0]]}")
                elif drivers != [ties[net]]:
                    wrong.append(f"{name}/{pin} on {net} with {len(drivers)} drivers")
            elif len(drivers) != 1:
                wrong.append(f"{name}/{pin} on {net} with {len(drivers)} drivers")
            elif drivers[0][0] != "PIN" and layout.components[drivers[0][0]][0].startswith("TIE"):
                wrong.append(f"{name}/{pin} on {net} from {drivers[0][0]}")
    report.result("used spare inputs", not wrong,
                  f"{total - len(wrong)} of {total} inputs of used spares on a signal net or a TIELO net of their own "
                  f"cluster {listing(wrong) if wrong else ''}".rstrip())
    wrong = []
    total = 0
    for name in names:
        for pin in layout.pins(name, "OUTPUT"):
            total += 1
            net = layout.pin_net.get((name, pin))
            if net is None or layout.is_open(name, pin):
                wrong.append(f"{name}/{pin} {'on ' + net + ' with no load' if net else 'open'}")
            elif layout.drivers(net) != [(name, pin)]:
                wrong.append(f"{name}/{pin} on {net} with {len(layout.drivers(net))} drivers")
    report.result("used spare outputs", not wrong,
                  f"{total - len(wrong)} of {total} outputs of used spares drive a net with a load "
                  f"{listing(wrong) if wrong else ''}".rstrip())

    # Check the chains and clocks of the used flops
    flops = [name for name in names if is_flop(layout.cells[name]["master"])]
    places = Counter(flop for members in chains.values() for flop in members)
    wrong = [f"{flop} on {places[flop]} chains" for flop in flops if places[flop] != 1]
    report.result("used flops on the chains", not wrong,
                  f"{len(flops) - len(wrong)} of {len(flops)} used spare flops on one chain of the list "
                  f"{listing(wrong) if wrong else ''}".rstrip())
    wrong = []
    for flop in flops:
        net = layout.pin_net.get((flop, "CLK"))
        drivers = layout.drivers(net) if net is not None else []
        if net is None:
            wrong.append(f"{flop}/CLK open")
        elif net in ties or any(instance != "PIN" and layout.components[instance][0].startswith("TIE")
                                for instance, _ in drivers):
            wrong.append(f"{flop}/CLK tied on {net}")
        elif len(drivers) != 1:
            wrong.append(f"{flop}/CLK on {net} with {len(drivers)} drivers")
    report.result("used flop clocks", not wrong,
                  f"{len(flops) - len(wrong)} of {len(flops)} used spare flops with a driven clock pin "
                  f"{listing(wrong) if wrong else ''}".rstrip())


# Reach of the registers

def check_reach(report, layout, settings, clusters):
    print("spare_check: reach", flush=True)
    reach = settings["reach"]
    kinds = list(settings["mix"])
    centres = {}
    for cluster, names in clusters.items():
        by_kind = defaultdict(list)
        for name in names:
            by_kind[layout.cells[name]["master"]].append(layout.centre(name))
        if all(by_kind.get(kind) for kind in kinds):
            centres[cluster] = [by_kind[kind] for kind in kinds]
    registers = sorted(name for name, (master, location) in layout.components.items()
                       if location is not None and is_flop(master) and name not in layout.cells)
    if not registers or not centres:
        report.result("reach", False, f"{len(registers)} registers, {len(centres)} complete clusters")
        return

    # Take the farthest kind of each cluster and the nearest cluster of each register
    results = []
    for name in registers:
        x, y = layout.centre(name)
        best = None
        for cluster, kind_centres in centres.items():
            distance = 0.0
            for points in kind_centres:
                distance = max(distance, min(abs(x - px) + abs(y - py) for px, py in points))
                if best is not None and distance >= best[0]:
                    break
            if best is None or distance < best[0]:
                best = (distance, cluster)
        results.append((best[0], name, best[1]))
    results.sort(reverse=True)
    worst = results[0]
    beyond = [f"{name} {distance:.1f} um" for distance, name, _ in results if distance > reach]
    report.result("reach", not beyond,
                  f"worst register {worst[1]} is {worst[0]:.2f} um from cluster {worst[2]}, reach {reach:g} um, "
                  f"{len(registers)} registers, {len(beyond)} beyond {listing(beyond, 10) if beyond else ''}".rstrip())


def report_reach(layout, settings, clusters, used, path):
    """Report, kind by kind, how far each register is from the nearest unused spare."""
    print("spare_check: reach of the unused spares", flush=True)
    reach = settings["reach"]
    left = defaultdict(list)
    for names in clusters.values():
        for name in names:
            if name not in used:
                left[layout.cells[name]["master"]].append((name, layout.centre(name)))
    registers = sorted(name for name, (master, location) in layout.components.items()
                       if location is not None and is_flop(master) and (name not in layout.cells or name in used))
    centres = {name: layout.centre(name) for name in registers}
    progress(f"{len(registers)} registers, the used spare flops among them")

    lines = []
    for master in settings["mix"]:
        kind = base_name(master)
        spares = left.get(master, [])
        if not spares:
            progress(f"reach {kind}: no unused spare left, {len(registers)} registers beyond {reach:g} um")
            lines += [f"{kind} {name} - -" for name in registers]
            continue
        found = []
        for name in registers:
            x, y = centres[name]
            distance, nearest = min((abs(x - px) + abs(y - py), spare) for spare, (px, py) in spares)
            found.append((distance, name, nearest))
        found.sort(key=lambda item: (-item[0], item[1]))
        beyond = [item for item in found if item[0] > reach]
        worst = found[0]
        progress(f"reach {kind}: {len(spares)} unused, worst register {worst[1]} is {worst[0]:.2f} um from "
                 f"{worst[2]}, {len(beyond)} registers beyond {reach:g} um")
        lines += [f"{kind} {name} {distance:.2f} {nearest}" for distance, name, nearest in beyond]

    # Write every register beyond the reach
    if path is not None:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(
            f"# Registers beyond the spare reach of {reach:g} um, by kind of unused spare\n"
            f"# kind register distance_um nearest_unused_spare\n" + "".join(line + "\n" for line in lines))
        progress(f"{len(lines)} registers and kinds beyond the reach listed in {path}")


# Revision bits

def check_revision(report, layout, settings):
    print("spare_check: revision bits", flush=True)
    flops = defaultdict(list)
    for name in layout.components:
        match = re.fullmatch(r"u_regs\.axi_rdata\[(\d+)\]", name.split("$")[0])
        if match:
            flops[int(match.group(1))].append(name)
    value = 0
    resolved = 0
    for bit in range(REVISION_BITS):
        problem, detail = revision_bit(layout, settings, bit, flops.get(bit, []))
        if problem is None:
            resolved += 1
            value |= detail[1] << bit
            report.result(f"revision bit {bit}", True, detail[0])
        else:
            report.result(f"revision bit {bit}", False, problem)
    wanted = settings["revision_value"]
    if resolved < REVISION_BITS:
        report.result("revision value", False, f"{REVISION_BITS - resolved} bits unresolved, planned 0x{wanted:02X}")
    else:
        report.result("revision value", value == wanted, f"ID[7:0] reads 0x{value:02X}, planned 0x{wanted:02X}")


def revision_bit(layout, settings, bit, names):
    if len(names) != 1:
        return f"{len(names)} flops named u_regs.axi_rdata[{bit}]", None
    flop = names[0]
    net = layout.pin_net.get((flop, "D"))
    if net is None:
        return f"{flop}/D is open", None
    drivers = layout.drivers(net)
    if len(drivers) != 1:
        return f"{flop}/D net {net} has {len(drivers)} drivers", None
    gate, pin = drivers[0]
    row = layout.cells.get(gate)
    if row is None or row["kind"] != "revision_gate" or layout.components[gate][0] != settings["gate_master"] or pin != "Y":
        return f"{flop}/D driven by {gate}/{pin}, not a revision gate {settings['gate_master']}", None

    net = layout.pin_net.get((gate, "B2"))
    drivers = layout.drivers(net) if net is not None else []
    if len(drivers) != 1:
        return f"{gate}/B2 on {net or 'nothing'} with {len(drivers)} drivers", None
    tie = drivers[0][0]
    master = layout.components[tie][0] if tie in layout.components else None
    level = {settings["tie_high"]: 1, settings["tie_low"]: 0}.get(master)
    if layout.cells.get(tie, {}).get("kind") != "revision_tie" or level is None:
        return f"{gate}/B2 driven by {tie} ({master}), not a revision tie", None
    if tie != f"revision_tie{'hi' if level else 'lo'}{bit}":
        return f"{gate}/B2 driven by {tie}, a tie of another bit", None
    other = f"revision_tie{'lo' if level else 'hi'}{bit}"
    if other not in layout.cells or other not in layout.components:
        return f"{other} is missing", None
    if not all(layout.is_open(other, pin) for pin in layout.pins(other, "OUTPUT")):
        return f"{other} drives {layout.pin_net.get((other, layout.pins(other, 'OUTPUT')[0]))}", None
    return None, (f"{flop}/D from {gate}, B2 from {tie} ({level}), {other} open", level)


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells and revision bits of a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--map", required=True, help="spare map (CSV)")
    parser.add_argument("--chains", required=True, help="scan chain list")
    parser.add_argument("--settings", action="append", required=True,
                        help="spare settings (Tcl); a later file overrides the variables of an earlier one")
    parser.add_argument("--used", help="used spares (CSV) of a metal-only change")
    parser.add_argument("--reach-report", help="file for the registers beyond the reach of an unused spare, by kind")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    arguments = parser.parse_args()
    if arguments.reach_report and not arguments.used:
        parser.error("--reach-report needs --used")

    report = Report()
    inputs = [arguments.def_file, arguments.map, arguments.chains] + arguments.settings + arguments.lef
    for path in inputs + ([arguments.used] if arguments.used else []):
        if not Path(path).is_file():
            report.result("input", False, f"{path} is missing")
    if report.failures:
        return 1

    # Read the inputs
    try:
        settings = read_settings(arguments.settings)
        progress(f"revision 0x{settings['revision_value']:02X} planned in {settings['revision_from']}")
        sizes, directions = read_lefs(arguments.lef)
        progress(f"{len(sizes)} cell sizes from {len(arguments.lef)} LEF files")
        progress(f"reading {arguments.def_file}")
        components, nets = read_def(arguments.def_file)
        progress(f"{len(components)} components, {len(nets)} nets")
        cells = read_map(arguments.map)
        chains = read_chains(arguments.chains)
        progress(f"{len(cells)} map cells, {len(chains)} scan chains")
        used = None
        if arguments.used:
            used = read_used(arguments.used)
            progress(f"{len(used)} used spares in {arguments.used}")
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        report.result("read", False, str(error))
        return 1
    except (ValueError, IndexError) as error:
        report.result("read", False, f"a number or field is unreadable ({error})")
        return 1

    try:
        layout = Layout(components, nets, sizes, directions, cells)
        clusters = defaultdict(list)
        for name, row in cells.items():
            if row["cluster"] != "revision":
                clusters[row["cluster"]].append(name)
        if not check_map(report, layout, settings):
            report.result("map", False, "map cells are missing from the DEF, the other checks cannot run")
            return 1
        check_masters(report, layout, settings, clusters)
        used_names = None if used is None else set(used)
        ties = check_ties(report, layout, settings, clusters, used_names)
        check_chains(report, layout, chains, clusters, ties, used_names)

        # Report the reach that a metal-only change leaves, without holding it to the bar
        if used is None:
            check_reach(report, layout, settings, clusters)
        else:
            check_used(report, layout, chains, clusters, ties, used)
            report_reach(layout, settings, clusters, used_names, arguments.reach_report)
        check_revision(report, layout, settings)
    except Unreadable as error:
        report.result("read", False, str(error))

    print(f"spare_check: {'FAILED, ' + str(report.failures) + ' checks' if report.failures else 'passed'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

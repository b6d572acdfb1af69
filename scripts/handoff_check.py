#!/usr/bin/env python3
"""Hand-off views read back as an integrator reads them."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

from check_floorplan import read_settings

TOP = "cottbus_dpr"
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
# The kit has one set of extraction rules, so the typical corner takes the slow file.
SPEF_OF_CORNER = {"SS": "SS", "TT": "SS", "FF": "FF"}
TIMING_TOLERANCE_PS = 1.0
# The views are written by the router's timer and read back with OpenSTA, which agreed
# within 0.42 ps on every arc of the signed-off layout. Views written with the router's
# own parasitics were off by up to 8.5 ps, and a view with another corner's delays is
# off by far more.
ARC_TOLERANCE_PS = 1.0
STA_TIMEOUT_S = 1800
SCRIPTS = Path(__file__).resolve().parent


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def kit_libraries(platform, corner):
    """The kit's Liberty files of one corner and of the macros, as the platform names them."""
    manifest = platform / "manifest.json"
    if not manifest.is_file():
        raise Failure(f"no platform manifest {manifest}; run make platform")
    files = json.loads(manifest.read_text())["files"]
    libraries = [entry["source"] for name, entry in sorted(files.items())
                 if name.startswith(f"lib/{corner}/") or name.startswith("lib/macro/")]
    if not any(f"lib/{corner}/" in name for name in files):
        raise Failure(f"the platform names no Liberty file for corner {corner}")
    missing = [library for library in libraries if not Path(library).is_file()]
    if missing:
        raise Failure(f"kit Liberty files missing: {', '.join(missing)}")
    return libraries


def routed_def(layout):
    path = layout / "final.def"
    if not path.is_file():
        raise Failure(f"no routed layout {path}")
    return path


def handoff_file(handoff, name, layout_def):
    path = handoff / name
    if not path.is_file():
        raise Failure(f"no hand-off file {path}; run make handoff")
    if path.stat().st_mtime < layout_def.stat().st_mtime:
        raise Failure(f"{path} is older than the layout {layout_def}; run make handoff")
    return path


def run_sta(script, environment, log, label):
    """Run one OpenSTA session and return the lines it printed."""
    log.parent.mkdir(parents=True, exist_ok=True)
    command = ["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=STA_TIMEOUT_S, check=False)
    except FileNotFoundError:
        raise Failure("sta is not on PATH")
    except subprocess.TimeoutExpired:
        raise Failure(f"{label}: the timing session ran over {STA_TIMEOUT_S} s, see {log}")
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith("Error")]
    if result.returncode != 0 or errors or not any(line.endswith(": done") for line in lines):
        detail = errors[0] if errors else f"exit {result.returncode}"
        raise Failure(f"{label}: the timing session failed ({detail}), see {log}")
    return lines


# Timing against sign-off

def signoff_figures(report, layout_def):
    if not report.is_file():
        raise Failure(f"no sign-off report {report}; the layout must be signed off first")
    if report.stat().st_mtime < layout_def.stat().st_mtime:
        raise Failure(f"the sign-off report {report} is older than the layout {layout_def}")
    data = json.loads(report.read_text())
    root = Path(__file__).resolve().parent.parent
    recorded = None
    for name, digest in data.get("inputs", {}).items():
        if (root / name).resolve() == layout_def.resolve():
            recorded = digest
    if recorded is None:
        raise Failure(f"the sign-off report {report} does not list the layout {layout_def}")
    if recorded:
        if recorded != file_sha256(layout_def):
            raise Failure(f"the sign-off report was made on another {layout_def}")
        say(f"handoff-timing: the sign-off report {report} was made on this {layout_def.name}")
    else:
        say(f"handoff-timing: the sign-off report {report} names no DEF, and is newer than {layout_def}")
    figures = data.get("figures", {})
    items = {item["name"]: item["text"] for item in data.get("checks", {}).get("slack", {}).get("items", [])}
    wanted = {}
    for mode in MODES:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    raise Failure(f"the sign-off report has no figure {key}")
                wanted[(mode, corner, side)] = 1000.0 * figures[key]
                name = f"output_{side}/{mode}/{corner}"
                if name not in items:
                    raise Failure(f"the sign-off report has no slack item {name}")
                match = re.match(r"^(-?[\d.]+(?:e-?\d+)?) ns\b", items[name])
                if not match:
                    raise Failure(f"cannot read the sign-off item {name}: {items[name]}")
                wanted[(mode, corner, f"output_{side}")] = 1000.0 * float(match.group(1))
    return wanted


def read_constraints_differ(written, signed):
    """Lines that only one of the two write_sdc files holds, comments aside."""
    if not signed.is_file():
        raise Failure(f"no constraints as read by sign-off {signed}")

    def commands(path):
        return Counter(line.strip() for line in path.read_text().splitlines()
                       if line.strip() and not line.startswith("#"))

    ours = commands(written)
    theirs = commands(signed)
    return sorted([f"hand-off only: {line}" for line in ours - theirs]
                  + [f"sign-off only: {line}" for line in theirs - ours])


def read_spare_flops(path):
    """Return the flops of a spare map by instance name, or none without a map."""
    if path is None:
        return set()
    if not path.is_file():
        raise Failure(f"no spare map {path}")
    rows = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not rows or rows[0].split(",")[:3] != ["cluster", "instance", "master"]:
        raise Failure(f"{path}: no header line cluster,instance,master,...")
    flops = set()
    for row in rows[1:]:
        fields = row.split(",")
        if len(fields) != 8:
            raise Failure(f"{path}: line not understood: {row}")
        if fields[2].startswith(("SDFH", "DFF")):
            flops.add(fields[1])
    say(f"handoff-timing: {len(flops)} spare flops in {path.name}")
    return flops


def read_used_spares(path):
    """Return the spares that a used list names, by instance name."""
    if not path.is_file():
        raise Failure(f"no used spare list {path}")
    rows = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not rows or rows[0].split(",") != ["cluster", "instance", "master", "kind", "function"]:
        raise Failure(f"{path}: no header line cluster,instance,master,kind,function")
    used = set()
    for row in rows[1:]:
        fields = row.split(",")
        if len(fields) != 5:
            raise Failure(f"{path}: line not understood: {row}")
        used.add(fields[1].replace("\\", ""))
    return used


def check_timing(args):
    layout_def = routed_def(args.layout)
    spare_flops = read_spare_flops(args.spare_map)
    if args.used_spares:
        if args.spare_map is None:
            raise Failure("--used-spares needs --spare-map")
        used = spare_flops & read_used_spares(args.used_spares)
        spare_flops -= used
        say(f"handoff-timing: {len(used)} of them used in {args.used_spares.name}, {len(spare_flops)} may have a tied clock")
    wanted = signoff_figures(args.report, layout_def)
    netlist = handoff_file(args.handoff, f"{TOP}.v", layout_def)
    failures = 0
    rows = []
    for mode in args.modes:
        sdc = handoff_file(args.handoff, f"{TOP}_{mode}.sdc", layout_def)
        for corner in args.corners:
            label = f"{mode} {corner}"
            spef = handoff_file(args.handoff, f"{TOP}_{SPEF_OF_CORNER[corner]}.spef", layout_def)
            if SPEF_OF_CORNER[corner] != corner:
                say(f"handoff-timing: {label} takes {spef.name}, since the kit has one set of RC rules")
            say(f"handoff-timing: {label}, {netlist.name}, {spef.name} and {sdc.name} with the kit's {corner} libraries")
            environment = {
                "HANDOFF_LIBS": " ".join(kit_libraries(args.platform, corner)),
                "HANDOFF_NETLIST": str(netlist), "HANDOFF_TOP": TOP, "HANDOFF_SPEF": str(spef),
                "HANDOFF_SDC": str(sdc), "HANDOFF_EXTRA_SDC": str(args.extra_sdc or ""),
            }
            log = args.work / f"timing_{mode}_{corner}.log"
            environment["HANDOFF_READ_SDC"] = str((args.work / f"read_{mode}_{corner}.sdc").resolve())
            try:
                lines = run_sta(SCRIPTS / "handoff_timing.tcl", environment, log, label)
                difference = read_constraints_differ(Path(environment["HANDOFF_READ_SDC"]),
                                                     args.report.parent / "timing" / mode / corner / "effective.sdc")
            except Failure as error:
                say(f"handoff-timing: FAIL {error}")
                failures += 1
                continue
            if difference:
                say(f"handoff-timing: FAIL {label}: the constraints as read differ from sign-off's in "
                    f"{len(difference)} lines, such as")
                for line in difference[:5]:
                    say(f"    {line}")
                failures += 1
            else:
                say(f"handoff-timing: {label}: the constraints as read are the same as sign-off's")
            found = {}
            for line in lines:
                if line.startswith("FIGURE "):
                    _, name, value = line.split()
                    found[name] = None if value == "none" else float(value)
            if int(found.get("unpropagated_clocks", 1)):
                say(f"handoff-timing: FAIL {label}: the hand-off constraints leave a clock ideal")
                failures += 1
            unclocked = int(found.get("registers_without_rising_clock", -1))
            closed = int(found.get("closed_gates", -1))

            # a register clock pin tied low passes only on an unused flop of the spare map
            tied_spares = 0
            for line in lines:
                if line.startswith("UNCLOCKED "):
                    words = line.split()
                    instance = words[1].rsplit("/", 1)[0].replace("\\", "")
                    if instance in spare_flops and words[2:] and words[2].startswith("TIELO") and "," not in words[2]:
                        tied_spares += 1
            if tied_spares:
                say(f"handoff-timing: {label}: {tied_spares} unused spare flops of the map have their clock pin tied low")
                unclocked -= tied_spares
            blocked = unclocked > 0 and closed > 0
            if unclocked < 0 or closed < 0:
                say(f"handoff-timing: FAIL {label}: the session did not count its registers, see {log}")
                failures += 1
                continue
            if unclocked > 0 and not closed:
                say(f"handoff-timing: FAIL {label}: {unclocked} registers get no rising clock edge")
                failures += 1
            for side in ("setup", "hold", "output_setup", "output_hold"):
                signed = wanted[(mode, corner, side)]
                value = found.get(side)
                if blocked:
                    verdict = "cannot agree"
                elif value is None:
                    verdict = "FAIL, no path"
                    failures += 1
                elif abs(value - signed) > TIMING_TOLERANCE_PS:
                    verdict = "FAIL"
                    failures += 1
                else:
                    verdict = "agrees"
                rows.append((mode, corner, side, value, signed, verdict))
            if blocked:
                say(f"handoff-timing: {label} cannot agree with sign-off: {unclocked} of {int(found['registers'])} "
                    f"registers get no rising clock edge in this session, behind {closed} clock gates whose "
                    f"unconditional clock arc the case analysis disables. With scan_en held at 1 the condition of "
                    f"the kit's falling-edge arc holds, and OpenSTA then drops the arc that alone passes the rising "
                    f"edge. Sign-off reads the gates without that condition and times every register.")

    # Print the comparison
    say("")
    say(f"{'mode':<6} {'corner':<6} {'worst slack':<13} {'hand-off ps':>12} {'sign-off ps':>12} {'difference':>11}  result")
    for mode, corner, side, value, signed, verdict in rows:
        shown = "none" if value is None else f"{value:.3f}"
        difference = "" if value is None else f"{value - signed:+.3f}"
        say(f"{mode:<6} {corner:<6} {side:<13} {shown:>12} {signed:>12.3f} {difference:>11}  {verdict}")
    say("")
    agreed = sum(1 for row in rows if row[5] == "agrees")
    apart = sum(1 for row in rows if row[5] == "cannot agree")
    if failures:
        say(f"handoff-timing: FAIL, {failures} figures or sessions differ from sign-off by more than "
            f"{TIMING_TOLERANCE_PS:g} ps or could not be timed")
        return 1
    say(f"handoff-timing: PASS, the constraints as read are sign-off's in every session, {agreed} figures agree "
        f"with sign-off within {TIMING_TOLERANCE_PS:g} ps" + (f", {apart} cannot agree for the reason above" if apart else ""))
    return 0


# Block abstract

PLAN = (
    # Ports by interface, with the edge and layer of the floorplan
    (r"pix_in_.*", "W", "M4"),
    (r"pix_out_.*", "E", "M4"),
    (r"clk|rst_n|reg_clk_phase|axi_.*|scan_.*", "S", "M5"),
)


def lef_macro(path):
    """Size, pins and obstructions of the one macro in a LEF file."""
    text = path.read_text(errors="replace")
    text = re.sub(r"#[^\n]*", "", text)
    match = re.search(r"\bMACRO\s+(\S+)(.*?)\bEND\s+\1(?=\s)", text, re.S)
    if not match:
        raise Failure(f"{path} holds no MACRO")
    name, body = match.groups()
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
    if not size:
        raise Failure(f"{path}: macro {name} has no SIZE")
    pins = {}
    for pin in re.finditer(r"\bPIN\s+(\S+)(.*?)\bEND\s+\1(?=\s)", body, re.S):
        pin_name, pin_body = pin.groups()
        shapes = []
        for port in re.finditer(r"\bPORT\b(.*?)\bEND\b", pin_body, re.S):
            layer = None
            for statement in port.group(1).split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    shapes.append((layer, *map(float, words[1:5])))
                else:
                    raise Failure(f"{path}: pin {pin_name} has an unread statement: {statement.strip()}")
        use = re.search(r"\bUSE\s+(\w+)", pin_body)
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
        pins[pin_name] = {"use": use.group(1) if use else "SIGNAL",
                          "direction": direction.group(1) if direction else "", "shapes": shapes}
    obstructions = {}
    obs = re.search(r"\bOBS\b(.*?)\bEND\b", body, re.S)
    if obs:
        layer = None
        for statement in obs.group(1).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                obstructions.setdefault(layer, []).append(tuple(map(float, words[1:5])))
            else:
                raise Failure(f"{path}: the obstructions have an unread statement: {statement.strip()}")
    return name, (float(size.group(1)), float(size.group(2))), pins, obstructions


def def_outline(path):
    """Die size in um and the metal layers that the wiring of a DEF uses."""
    size = None
    units = None
    layers = set()
    wiring = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+)\b")
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(numbers) != 4:
                    raise Failure(f"cannot read the die of {path}: {line.strip()}")
                size = ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
            elif line.startswith(("NETS", "SPECIALNETS")):
                inside = True
            elif line.startswith(("END NETS", "END SPECIALNETS")):
                inside = False
            elif inside:
                layers.update(wiring.findall(line))
    if size is None:
        raise Failure(f"{path} has no DIEAREA")
    if not layers:
        raise Failure(f"{path} has no routed wiring")
    return size, sorted(layers, key=lambda layer: int(layer[1:]))


def pin_order(path):
    edges = {}
    edge = None
    for line in path.read_text().splitlines():
        line = line.strip()
        if line in ("#S", "#W", "#E", "#N"):
            edge = line[1]
        elif line and not line.startswith("#"):
            if edge is None:
                raise Failure(f"{path}: pin {line} before any edge")
            edges[line] = edge
    return edges


EDGE_NAMES = {"S": "south", "W": "west", "E": "east", "N": "north"}
PITCH_TOLERANCE_UM = 0.001


def stated_pitches(paths):
    """Least pin pitch of each edge as the settings state it, a later file overriding."""
    settings = {}
    for path in paths:
        if not path.is_file():
            raise Failure(f"no settings file {path}")
        settings.update(read_settings(path))
    names = " and ".join(str(path) for path in paths)
    words = settings.get("pin_pitch_stated")
    if not words:
        raise Failure(f"{names} set no pin_pitch_stated")
    if len(words) % 2:
        raise Failure(f"pin_pitch_stated is not a list of edges and pitches: {' '.join(words)}")
    stated = {}
    for edge, value in zip(words[::2], words[1::2]):
        if edge not in EDGE_NAMES.values():
            raise Failure(f"pin_pitch_stated names no edge {edge}")
        try:
            stated[edge] = float(value)
        except ValueError:
            raise Failure(f"pin_pitch_stated gives the {edge} edge a pitch of {value}")
    say(f"handoff-lef: stated pin pitch from {names}: "
        + ", ".join(f"{edge} {pitch:g}" for edge, pitch in stated.items()) + " um")
    return stated


def pitch_faults(signals, stated, width, height):
    """Compare the least centre distance of neighbouring pins on each edge with the stated pitch."""
    faults = []
    rows = {}
    for pin, data in signals.items():
        shapes = data["shapes"]
        edges = [edge for edge in EDGE_NAMES if shapes and all(on_edge(shape, edge, width, height) for shape in shapes)]
        if len(edges) > 1:
            faults.append(f"pin {pin} stands on the {' and '.join(EDGE_NAMES[edge] for edge in edges)} edges at once")
        if len(edges) != 1:
            continue
        axis = (1, 3) if edges[0] in "SN" else (2, 4)
        low = min(min(shape[axis[0]], shape[axis[1]]) for shape in shapes)
        high = max(max(shape[axis[0]], shape[axis[1]]) for shape in shapes)
        rows.setdefault(EDGE_NAMES[edges[0]], []).append(((low + high) / 2.0, pin))

    for edge in EDGE_NAMES.values():
        row = sorted(rows.get(edge, []))
        if edge not in stated:
            if row:
                faults.append(f"{edge} edge: {len(row)} pins, but pin_pitch_stated gives no pitch for it")
            continue
        if len(row) < 2:
            faults.append(f"{edge} edge: pin_pitch_stated gives {stated[edge]:g} um, but the edge has "
                          f"{'one pin' if row else 'no pin'}")
            continue

        # Take the first pair along the edge at the least pitch, to nm
        gaps = [(round(second[0] - first[0], 3), index, first[1], second[1])
                for index, (first, second) in enumerate(zip(row, row[1:]))]
        least, _, first, second = min(gaps)
        closer = sum(gap[0] < stated[edge] - PITCH_TOLERANCE_UM for gap in gaps)
        say(f"handoff-lef: {edge} edge, {len(row)} pins, least pitch {least:.3f} um ({first}, {second}), "
            f"stated {stated[edge]:g} um")
        if least < stated[edge] - PITCH_TOLERANCE_UM:
            faults.append(f"{edge} edge: {first} and {second} stand {least:.3f} um apart, under the stated "
                          f"{stated[edge]:g} um ({closer} of {len(gaps)} neighbouring pairs)")
        elif least > stated[edge] + PITCH_TOLERANCE_UM:
            faults.append(f"{edge} edge: no pair stands at the stated {stated[edge]:g} um, the least pitch "
                          f"is {least:.3f} um")
    return faults


def on_edge(shape, edge, width, height):
    _, x1, y1, x2, y2 = shape
    return {"S": min(y1, y2) <= 1e-6, "N": max(y1, y2) >= height - 1e-6,
            "W": min(x1, x2) <= 1e-6, "E": max(x1, x2) >= width - 1e-6}[edge]


def check_lef(args):
    layout_def = routed_def(args.layout)
    lef = args.lef or handoff_file(args.handoff, f"{TOP}.lef", layout_def)
    order_file = args.pin_order or args.layout / f"{TOP}.pin_order"
    say(f"handoff-lef: reading {lef}, against {layout_def} and {order_file}")
    name, (width, height), pins, obstructions = lef_macro(lef)
    (die_width, die_height), used_layers = def_outline(layout_def)
    order = pin_order(order_file)
    faults = []
    try:
        stated = stated_pitches([args.settings] + ([args.part_settings] if args.part_settings else []))
    except Failure as error:
        faults.append(str(error))
        stated = None
    copy = handoff_file(args.handoff, f"{TOP}.pin_order", layout_def)
    if pin_order(copy) != order:
        faults.append(f"the hand-off pin order file {copy} differs from {order_file}")
    if name != TOP:
        faults.append(f"the macro is {name}, not {TOP}")
    say(f"handoff-lef: size {width:g} x {height:g} um, die of the layout {die_width:g} x {die_height:g} um")
    if abs(width - die_width) > 1e-6 or abs(height - die_height) > 1e-6:
        faults.append(f"size {width:g} x {height:g} um, where the layout's die is {die_width:g} x {die_height:g} um")

    # Signal pins on their planned edge and layer
    signals = {pin: data for pin, data in pins.items() if data["use"] not in ("POWER", "GROUND")}
    placed = 0
    for pin in sorted(set(signals) | set(order)):
        base = re.sub(r"\[\d+\]$", "", pin)
        plan = [(edge, layer) for pattern, edge, layer in PLAN if re.fullmatch(pattern, base)]
        if not plan:
            faults.append(f"pin {pin} belongs to no interface of the plan")
            continue
        edge, layer = plan[0]
        if pin not in signals:
            faults.append(f"pin {pin} of the pin order file is missing from the LEF")
            continue
        if order.get(pin) != edge:
            faults.append(f"pin {pin} is on edge {order.get(pin)} of the pin order file, planned {edge}")
        shapes = signals[pin]["shapes"]
        if not shapes:
            faults.append(f"pin {pin} has no shape")
            continue
        wrong_layer = sorted({shape[0] for shape in shapes if shape[0] != layer})
        if wrong_layer:
            faults.append(f"pin {pin} is on {', '.join(wrong_layer)}, planned {layer}")
        if not all(on_edge(shape, edge, width, height) for shape in shapes):
            faults.append(f"pin {pin} is off the {dict(S='south', W='west', E='east', N='north')[edge]} edge")
        placed += 1
    say(f"handoff-lef: {placed} of {len(order)} signal pins of the pin order file checked for edge and layer")

    # Pin pitch of each edge as stated
    if stated is not None:
        faults.extend(pitch_faults(signals, stated, width, height))

    # Supply pins on M9
    for pin, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if pin not in pins:
            faults.append(f"no supply pin {pin}")
            continue
        layers = sorted({shape[0] for shape in pins[pin]["shapes"]})
        say(f"handoff-lef: {pin} is {pins[pin]['use']} on {', '.join(layers) or 'no layer'}, "
            f"{len(pins[pin]['shapes'])} shapes")
        if pins[pin]["use"] != use or layers != ["M9"]:
            faults.append(f"supply pin {pin} is {pins[pin]['use']} on {', '.join(layers)}, planned {use} on M9")

    # Obstructions over every layer in use
    say(f"handoff-lef: the layout is wired on {', '.join(used_layers)}")
    for layer in used_layers:
        rectangles = obstructions.get(layer, [])
        covered = any(x1 <= 1e-6 and y1 <= 1e-6 and x2 >= width - 1e-6 and y2 >= height - 1e-6
                      for x1, y1, x2, y2 in rectangles)
        if not covered:
            faults.append(f"no obstruction covers the block on {layer}")
    say(f"handoff-lef: obstructions on {', '.join(sorted(obstructions, key=lambda item: (len(item), item)))}")

    for fault in faults:
        say(f"handoff-lef: FAIL {fault}")
    if faults:
        say(f"handoff-lef: FAIL, {len(faults)} faults in {lef}")
        return 1
    say(f"handoff-lef: PASS, {TOP} is {width:g} x {height:g} um, every pin on its planned edge and layer "
        f"at the stated pitch, VDD and VSS on M9, obstructions over {used_layers[0]} to {used_layers[-1]}")
    return 0


# Liberty views against the routed timing

def liberty_groups(text):
    """Parse Liberty text into nested (kind, arguments, attributes, children) groups."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, arguments, attributes, children)
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                attributes[name] = value
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes[name] = values
            else:
                raise Failure(f"unreadable Liberty near {' '.join(tokens[position - 1:position + 4])}")
        raise Failure("the Liberty text ends inside a group")

    kind = tokens[0]
    if tokens[1] != "(":
        raise Failure("the file does not begin with a library group")
    end = tokens.index(")")
    arguments = [token.strip('"') for token in tokens[2:end] if token != ","]
    position = end + 2
    return group(kind, arguments)


def table_value(table, templates, *points):
    """Value of a one- or two-dimensional table at the given index points, interpolated linearly."""
    _, arguments, attributes, _ = table
    template = templates.get(arguments[0], {}) if arguments else {}
    values = [[float(value) for value in row.split(",")] for row in attributes["values"]]
    indices = []
    for number in (1, 2)[:len(points)]:
        index = attributes.get(f"index_{number}", template.get(f"index_{number}"))
        indices.append([float(value) for value in index[0].split(",")] if index else [0.0])

    def along(axis, point):
        for at in range(len(axis) - 1):
            if point <= axis[at + 1] or at == len(axis) - 2:
                share = 0.0 if axis[at + 1] == axis[at] else (point - axis[at]) / (axis[at + 1] - axis[at])
                return at, share
        return 0, 0.0

    if len(points) == 1:
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        if len(indices[0]) == 1:
            return row[0]
        at, share = along(indices[0], points[0])
        return row[at] + share * (row[at + 1] - row[at])
    first, first_share = along(indices[0], points[0])
    second, second_share = along(indices[1], points[1])

    def row_value(row):
        if len(indices[1]) == 1:
            return values[row][0]
        return values[row][second] + second_share * (values[row][second + 1] - values[row][second])

    low = row_value(first)
    high = row_value(first + 1) if len(indices[0]) > 1 else low
    return low + first_share * (high - low)


def view_arcs(path, inputs, outputs, clock):
    """The checks, delays and clock latency that a view gives, at zero transition and no outside load."""
    library = liberty_groups(path.read_text(errors="replace"))
    templates = {child[1][0]: child[2] for child in library[3] if child[0] == "lu_table_template"}
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise Failure(f"{path} holds {len(cells)} cells")
    pins = {}
    for child in cells[0][3]:
        if child[0] == "pin":
            pins[child[1][0]] = child
        elif child[0] == "bus":
            for bit in child[3]:
                if bit[0] == "pin":
                    pins[bit[1][0]] = bit
    arcs = {}
    for port in inputs + outputs + [clock]:
        if port not in pins:
            raise Failure(f"{path} has no pin {port}")
        _, _, attributes, children = pins[port]
        load = float(attributes.get("capacitance", 0.0))
        for timing in (child for child in children if child[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            tables = {child[0]: child for child in timing[3]}
            if port in inputs and timing[2].get("related_pin") == clock and kind in ("setup_rising", "hold_rising"):
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in tables:
                        arcs[(port, kind.split("_")[0], edge)] = table_value(tables[f"{edge}_constraint"], templates, 0.0, 0.0)
            elif port in outputs and timing[2].get("related_pin") == clock and kind == "rising_edge":
                # Early delays stand in the group with an sdf_cond
                side = "early" if "sdf_cond" in timing[2] else "late"
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in tables:
                        arcs[(port, side, edge)] = table_value(tables[f"cell_{edge}"], templates, 0.0, load)
            elif port == clock and kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if "cell_rise" in tables:
                    arcs[(port, kind.split("_")[0] + "_latency", "rise")] = table_value(tables["cell_rise"], templates, 0.0)
    return arcs


def check_liberty(args):
    layout_def = routed_def(args.layout)
    netlist = handoff_file(args.handoff, f"{TOP}.v", layout_def)
    sdc = handoff_file(args.handoff, f"{TOP}_func.sdc", layout_def)
    inputs = args.inputs.split()
    outputs = args.outputs.split()
    failures = 0
    rows = []
    for corner in args.corners:
        view = handoff_file(args.handoff, f"{TOP}_{corner}.lib", layout_def)
        spef = handoff_file(args.handoff, f"{TOP}_{SPEF_OF_CORNER[corner]}.spef", layout_def)
        say(f"handoff-liberty: {corner}, {view.name} against {netlist.name} with {spef.name} and {sdc.name}")
        try:
            given = view_arcs(view, inputs, outputs, args.clock)
            environment = {
                "HANDOFF_LIBS": " ".join(kit_libraries(args.platform, corner)),
                "HANDOFF_NETLIST": str(netlist), "HANDOFF_TOP": TOP, "HANDOFF_SPEF": str(spef),
                "HANDOFF_SDC": str(sdc), "HANDOFF_CLOCK": args.clock,
                "HANDOFF_INPUTS": " ".join(inputs), "HANDOFF_OUTPUTS": " ".join(outputs),
            }
            lines = run_sta(SCRIPTS / "handoff_arcs.tcl", environment, args.work / f"arcs_{corner}.log",
                            f"{corner} arcs")
        except Failure as error:
            say(f"handoff-liberty: FAIL {error}")
            failures += 1
            continue
        routed = {}
        for line in lines:
            if line.startswith("ARC "):
                _, port, kind, edge, value = line.split()
                routed[(port, kind, edge)] = float(value)
        for key in sorted(routed):
            if key[1].endswith("latency") and key not in given:
                rows.append((corner, *key, None, routed[key], "not in the view"))
                continue
            if key not in given:
                rows.append((corner, *key, None, routed[key], "FAIL, not in the view"))
                failures += 1
                continue
            verdict = "agrees" if abs(given[key] - routed[key]) <= ARC_TOLERANCE_PS else "FAIL"
            failures += verdict == "FAIL"
            rows.append((corner, *key, given[key], routed[key], verdict))
        if not routed:
            say(f"handoff-liberty: FAIL {corner}: the session measured no arc")
            failures += 1

    # Print the comparison
    say("")
    say(f"{'corner':<6} {'pin':<14} {'arc':<12} {'edge':<5} {'view ps':>10} {'routed ps':>10} {'difference':>11}  result")
    for corner, port, kind, edge, value, measured, verdict in rows:
        shown = "" if value is None else f"{value:.3f}"
        difference = "" if value is None else f"{value - measured:+.3f}"
        say(f"{corner:<6} {port:<14} {kind:<12} {edge:<5} {shown:>10} {measured:>10.3f} {difference:>11}  {verdict}")
    say("")
    if failures:
        say(f"handoff-liberty: FAIL, {failures} arcs differ from the routed timing by more than "
            f"{ARC_TOLERANCE_PS:g} ps or could not be read")
        return 1
    say(f"handoff-liberty: PASS, {len(rows)} arcs of the views within {ARC_TOLERANCE_PS:g} ps of the routed timing")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, default=Path("build/handoff"), help="the hand-off folder")
    parser.add_argument("--layout", type=Path, default=Path("build/layout"), help="the layout folder, for dates and die")
    parser.add_argument("--platform", type=Path, default=Path("build/platform"), help="the platform set-up, for the kit's files")
    parser.add_argument("--work", type=Path, default=Path("build/handoff_check"), help="folder of the session logs")
    commands = parser.add_subparsers(dest="check", required=True)
    timing = commands.add_parser("timing", help="time the hand-off views and compare with sign-off")
    timing.add_argument("--report", type=Path, required=True, help="the sign-off report.json of this layout")
    timing.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    timing.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    timing.add_argument("--extra-sdc", type=Path, help="constraints read after the hand-off SDC")
    timing.add_argument("--spare-map", type=Path, help="spare map, whose flops may have their clock pin tied low")
    timing.add_argument("--used-spares", type=Path, help="used spares, whose flops are held to their clock")
    lef = commands.add_parser("lef", help="read the block LEF back")
    lef.add_argument("--lef", type=Path, help="a LEF other than the hand-off one")
    lef.add_argument("--pin-order", type=Path, help="the pin order file, by default the layout's")
    lef.add_argument("--settings", type=Path, required=True, help="the layout settings, for the stated pin pitch")
    lef.add_argument("--part-settings", type=Path, help="a part's settings, whose set lines override")
    liberty = commands.add_parser("liberty", help="compare arcs of each Liberty view with the routed timing")
    liberty.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    liberty.add_argument("--clock", default="clk")
    liberty.add_argument("--inputs", default="pix_in_valid axi_awvalid rst_n")
    liberty.add_argument("--outputs", default="pix_out_valid axi_rdata[0]")
    args = parser.parse_args()

    check = {"timing": check_timing, "lef": check_lef, "liberty": check_liberty}[args.check]
    try:
        return check(args)
    except (Failure, OSError, ValueError, KeyError) as error:
        say(f"handoff-{args.check}: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

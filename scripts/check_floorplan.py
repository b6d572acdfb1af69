#!/usr/bin/env python3
"""Floorplan and scan plan check"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

MACRO_ORDER = ["table_even", "table_odd", "row_0", "row_1", "row_2", "row_3", "row_4"]
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
EDGE_TOLERANCE = 0.5
SPARE_MAP_HEADER = ["cluster", "instance", "master", "kind", "vt", "x_um", "y_um", "tie_net"]
USED_HEADER = ["cluster", "instance", "master", "kind", "function"]

# Outline frozen at RTL freeze, in um
FROZEN_DIE = (0.0, 0.0, 216.81, 108.27)
FROZEN_CORE = (2.16, 2.16, 214.65, 106.11)

# Macro orientations as the settings name them, and as DEF does
DEF_ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                    "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
ORIENTATION_TEXT = {"N": "unrotated is N", "FN": "mirrored about the vertical axis is FN",
                    "FS": "mirrored about the horizontal axis is FS", "S": "rotated by 180 degrees is S"}


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def list_elements(text):
    """Return the elements of a braced Tcl list, each inner list as its text."""
    elements = []
    depth = 0
    word = ""
    for character in text.strip()[1:-1]:
        if character == "{":
            depth += 1
            if depth == 1:
                continue
        elif character == "}":
            depth -= 1
            if depth == 0:
                elements.append(word)
                word = ""
                continue
        if depth == 0 and character.isspace():
            if word:
                elements.append(word)
            word = ""
        else:
            word += character
    if word:
        elements.append(word)
    return elements


def read_settings(path):
    settings = {}
    lines = Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1

        # Gather a braced value that runs on over the following lines
        opened = re.match(r"\s*set\s+(\w+)\s+(\{.*)$", line)
        if opened and opened.group(2).count("{") > opened.group(2).count("}"):
            text = opened.group(2)
            while text.count("{") > text.count("}") and index < len(lines):
                text += "\n" + lines[index]
                index += 1
            settings[opened.group(1)] = list_elements(text)
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def numbers(settings, name):
    """Return the numbers of a setting, or None where it is missing or not numeric."""
    try:
        return [float(word) for word in settings[name]]
    except (KeyError, ValueError):
        return None


def read_lef_sizes(paths):
    sizes = {}
    macro_pins = {}
    sites = {}
    for path in paths:
        master = None
        site = None
        pin = None
        use = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            # A site is defined on a line of its own; a macro names its site with a semicolon
            if words[0] == "SITE" and len(words) == 2:
                site, master = words[1], None
            elif words[0] == "SIZE" and site:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO":
                master = words[1]
                macro_pins[master] = []
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin, use = words[1], "SIGNAL"
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "RECT" and pin and use == "SIGNAL":
                macro_pins[master].append((float(words[1]), float(words[3])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, macro_pins, sites


def read_layer_pitch(paths, layer):
    """Return the routing pitch of a layer in the LEFs, or None."""
    for path in paths:
        inside = False
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ; ").split()
            if words[:2] == ["LAYER", layer]:
                inside = True
            elif inside and words[:2] == ["END", layer]:
                inside = False
            elif inside and words and words[0] == "PITCH" and len(words) > 1:
                return float(words[-2] if len(words) > 3 and words[-1] == ";" else words[1])
    return None


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "row_sites": [], "die": None, "units": 1000.0}
    section = None
    pin = None
    text = Path(path).read_text()
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = [number / design["units"] for number in numbers[:4]]
        elif words[0] == "ROW":
            units = design["units"]
            x, y = float(words[3]) / units, float(words[4]) / units
            count = int(words[7])
            step = float(words[11]) / units
            design["rows"].append((x, y, x + count * step))
            design["row_sites"].append((x, y, count, step))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
            location = None
            if placed:
                location = (float(placed.group(2)) / design["units"],
                            float(placed.group(3)) / design["units"], placed.group(4))
            design["components"][words[1].replace("\\", "")] = (words[2], location)
        elif section == "PINS":
            if words[0] == "-":
                pin = words[1].replace("\\", "")
                design["pins"][pin] = {"layer": None, "location": None}
            layer = re.search(r"\+ LAYER (\w+)", line)
            if layer and pin and design["pins"][pin]["layer"] is None:
                design["pins"][pin]["layer"] = layer.group(1)
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if placed and pin:
                design["pins"][pin]["location"] = (float(placed.group(2)) / design["units"],
                                                   float(placed.group(3)) / design["units"])
    return design


def core_box(design):
    rows = design["rows"]
    row_height = min(b[1] - a[1] for a, b in zip(rows, rows[1:]) if b[1] > a[1])
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + row_height)


def same_length(first, second):
    return round(first * 1000) == round(second * 1000)


def same_box(box, frozen):
    return len(box) == 4 and all(same_length(a, b) for a, b in zip(box, frozen))


def whole_number(settings, name):
    values = numbers(settings, name)
    if values and len(values) == 1 and values[0] == int(values[0]) and values[0] > 0:
        return int(values[0])
    return None


def make_plan(settings, part, sites):
    """Return the outline and macro plan of the settings with the part's own lines on top."""
    merged = dict(settings, **part)
    plan = {"own_outline": "die_area" in part or "core_area" in part, "grid": None}
    if plan["own_outline"]:
        plan["die"] = tuple(numbers(merged, "die_area") or ())
        plan["core"] = tuple(numbers(merged, "core_area") or ())
    else:
        plan["die"], plan["core"] = FROZEN_DIE, FROZEN_CORE
    if plan["own_outline"] or "core_sites" in merged or "core_rows" in merged:
        plan["grid"] = (whole_number(merged, "core_sites"), whole_number(merged, "core_rows"))
    plan["site"] = sites.get(merged.get("site_name", ["?"])[0])

    # Macro orientations and gaps, in data-flow order
    names = merged.get("macro_orientations", [])
    plan["orientations"] = [DEF_ORIENTATIONS.get(name, name if name in DEF_ORIENTATIONS.values() else None)
                            for name in names] or ["FN"] * len(MACRO_ORDER)
    plan["gaps"] = numbers(merged, "macro_gaps") if names else []
    plan["channel"] = (numbers(merged, "macro_channel") or [None])[0]
    plan["channel_min"] = (numbers(merged, "macro_channel_min") or [None])[0]
    plan["halo"] = (numbers(merged, "macro_halo") or [0.0])[0]
    plan["columns"] = [element.split() for element in merged.get("macro_columns", [])]
    plan["column_gap"] = (numbers(merged, "macro_column_gap") or [0.0])[0]
    utilization = numbers(merged, "start_utilization")
    plan["utilization"] = tuple(utilization) if utilization and len(utilization) == 2 else None
    return plan


def check_settings(report, settings, plan):
    print("check_floorplan: settings", flush=True)
    bottom = settings.get("signal_bottom_layer", ["?"])[0]
    top = settings.get("signal_top_layer", ["?"])[0]
    report.result("routing layers", bottom in SIGNAL_LAYERS and top == "M7",
                  f"signals on {bottom} to {top}, allowed M1 to M7 with M7 on top")
    supply = settings.get("supply_layers", [])
    report.result("supply layers", supply == ["M8", "M9"]
                  and settings.get("supply_pin_layer") == ["M9"],
                  f"supply on {' '.join(supply)}, pins on {' '.join(settings.get('supply_pin_layer', []))}")
    die = tuple(float(word) for word in settings.get("die_area", []))
    core = tuple(float(word) for word in settings.get("core_area", []))
    if not plan["own_outline"]:
        report.result("outline settings", same_box(die, FROZEN_DIE) and same_box(core, FROZEN_CORE),
                      f"die {die}, core {core}, frozen die {FROZEN_DIE}, core {FROZEN_CORE}")
    else:
        # A part's own outline keeps the frozen outline's margin on every side
        kept = FROZEN_CORE[0] - FROZEN_DIE[0]
        margins = ()
        if len(die) == 4 and len(core) == 4:
            margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
        sides = " ".join(f"{margin:.3f}" for margin in margins)
        report.result("outline settings", len(margins) == 4 and all(same_length(margin, kept) for margin in margins),
                      f"die {die}, core {core} of the part, margins {sides} um, {kept:.2f} um kept on every side")
        if len(die) == 4:
            width, height = die[2] - die[0], die[3] - die[1]
            report.result("aspect settings", height > 0 and 1.0 <= width / height <= 2.0,
                          f"die {width:.3f} x {height:.3f} um, width {width / height if height > 0 else 0:.3f} times "
                          f"the height, 1 to 2 with the long side east-west")
    if plan["grid"] is not None:
        sites, rows = plan["grid"]
        site = plan["site"]
        if None in (sites, rows, site) or len(core) != 4:
            report.result("core grid settings", False,
                          f"core_sites {' '.join(settings.get('core_sites', ['unset']))}, core_rows "
                          f"{' '.join(settings.get('core_rows', ['unset']))}, site {site}: the core is not given "
                          "in whole sites and rows")
        else:
            width, height = core[2] - core[0], core[3] - core[1]
            report.result("core grid settings",
                          same_length(width, sites * site[0]) and same_length(height, rows * site[1]),
                          f"core {width:.3f} x {height:.3f} um, {sites} sites of {site[0]} um by {rows} rows of "
                          f"{site[1]} um make {sites * site[0]:.3f} x {rows * site[1]:.3f} um")
    report.result("chain count setting", settings.get("scan_chain_count") == ["8"],
                  f"{' '.join(settings.get('scan_chain_count', []))} chains")
    threads = int(settings.get("thread_count", ["0"])[0])
    report.result("threads", 0 < threads <= 8, f"{threads} threads")

    # Macro plan
    orientations = settings.get("macro_orientations", [])
    gaps = plan["gaps"]
    columns = plan["columns"]
    count = len(columns) if columns else len(MACRO_ORDER)
    readable = None not in plan["orientations"] and len(plan["orientations"]) == count and gaps is not None \
        and (not orientations or len(gaps) == count) and plan["channel_min"] is not None \
        and (orientations or plan["channel"] is not None)
    if orientations:
        placement = f"orientations {' '.join(orientations)}, gaps {' '.join(settings.get('macro_gaps', []))} um"
    else:
        placement = f"every macro FN with an equal channel of at most {plan['channel']} um"
    if not columns:
        report.result("macro plan settings", readable,
                      f"{placement} for {count} macros, pin-side channels at least {plan['channel_min']} um")
        return

    # Columns of stacked macros, each named by its instance patterns from north to south
    patterns = [pattern for column in columns for pattern in column]
    repeated = sorted({pattern for pattern in patterns if patterns.count(pattern) > 1})
    readable = readable and all(columns) and not repeated and plan["m4_pitch"] is not None
    shapes = " ".join("{" + " ".join(column) + "}" for column in columns)
    report.result("macro plan settings", readable,
                  f"{placement} for {count} columns of {len(patterns)} macros ({shapes}), {plan['column_gap']:g} um "
                  f"apart in a column, M4 pitch {plan['m4_pitch']} um, pin-side channels at least {plan['channel_min']} um"
                  + (f", patterns named twice {repeated}" if repeated else ""))


def check_floorplan(report, design, sizes, plan):
    print("check_floorplan: floorplan", flush=True)
    die = design["die"]
    if die is None or not design["rows"]:
        report.result("outline", False, "the DEF has no DIEAREA or no rows")
        return
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    if not plan["own_outline"]:
        report.result("outline", same_box(tuple(die), FROZEN_DIE) and abs(ratio - 2.0) <= 0.02,
                      f"die {width:.3f} x {height:.3f} um at ({die[0]:.3f}, {die[1]:.3f}), aspect {ratio:.3f}, "
                      f"frozen {FROZEN_DIE[2]:.3f} x {FROZEN_DIE[3]:.3f} um")
    else:
        planned = plan["die"]
        planned_size = f"{planned[2] - planned[0]:.3f} x {planned[3] - planned[1]:.3f}" if len(planned) == 4 else "?"
        report.result("outline", same_box(tuple(die), planned) and 1.0 <= ratio <= 2.0,
                      f"die {width:.3f} x {height:.3f} um at ({die[0]:.3f}, {die[1]:.3f}), aspect {ratio:.3f}, "
                      f"planned {planned_size} um of the part, aspect 1 to 2")
    x0, y0, x1, y1 = core_box(design)
    report.result("core", same_box((x0, y0, x1, y1), plan["core"]),
                  f"core rows span ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um, "
                  f"{'frozen' if not plan['own_outline'] else 'planned'} {plan['core']}")
    if plan["grid"] is not None:
        sites, rows = plan["grid"]
        site = plan["site"] or (0.0, 0.0)
        counts = sorted({count for _, _, count, _ in design["row_sites"]})
        steps = sorted({step for _, _, _, step in design["row_sites"]})
        starts = {round(x * 1000) for x, _, _, _ in design["row_sites"]}
        heights = {round((b[1] - a[1]) * 1000) for a, b in zip(design["row_sites"], design["row_sites"][1:])}
        report.result("core grid", len(design["row_sites"]) == rows and counts == [sites] and len(starts) == 1
                      and len(steps) == 1 and same_length(steps[0], site[0]) and heights == {round(site[1] * 1000)},
                      f"{len(design['row_sites'])} rows of {'/'.join(str(count) for count in counts)} sites "
                      f"of {'/'.join(f'{step:.3f}' for step in steps)} um, planned {rows} rows of {sites} sites "
                      f"of {site[0]:.3f} um, rows {site[1]:.3f} um apart with one west end")
    area = 0.0
    missing = set()
    for master, _ in design["components"].values():
        if master not in sizes:
            missing.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * area / ((x1 - x0) * (y1 - y0))
    report.result("cell sizes", not missing, f"{len(missing)} masters without a LEF size {sorted(missing)[:5]}")
    if plan["utilization"] is None:
        report.result("utilization", False, f"{utilization:.2f} % of the core at the floorplan, "
                      "start_utilization does not give a target and a band")
    else:
        target, band = plan["utilization"]
        report.result("utilization", abs(utilization - target) <= band,
                      f"{utilization:.2f} % of the core at the floorplan, target {target:g} +- {band:g}")


def macro_rank(name):
    for rank, key in enumerate(MACRO_ORDER):
        if key in name:
            return rank
    return None


def pin_edge(x, width, orientation, shapes):
    """Return the edge that a macro's signal pins sit on, or None, and the pins' spans."""
    if not shapes or orientation not in ("N", "FN", "S", "FS"):
        return None, []
    mirrored = orientation in ("FN", "S")
    spans = [(x + width - right, x + width - left) if mirrored else (x + left, x + right) for left, right in shapes]
    if min(low for low, _ in spans) >= x + width - 0.1:
        return "east", spans
    if max(high for _, high in spans) <= x + 0.1:
        return "west", spans
    return None, spans


def check_macros(report, design, sizes, macro_pins, plan):
    print("check_floorplan: macros", flush=True)
    x0, y0, x1, y1 = core_box(design)
    halo = plan["halo"] - 0.01
    row_height = min(b[1] - a[1] for a, b in zip(design["rows"], design["rows"][1:]) if b[1] > a[1])
    macros = []
    for name, (master, location) in design["components"].items():
        if master.startswith("fakeram"):
            macros.append((name, master, location))
    if plan["columns"]:
        check_columns(report, design, sizes, macro_pins, plan, macros)
        return
    report.result("macro count", len(macros) == 7, f"{len(macros)} macros")
    if not macros or any(location is None for _, _, location in macros):
        report.result("macro placement", False, "a macro is not placed")
        return
    boxes = []
    placed = []
    for name, master, (x, y, orientation) in macros:
        width, height = sizes[master]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes.append((x, y, x + width, y + height))
        rank = macro_rank(name)
        planned = plan["orientations"][rank] if rank is not None and rank < len(plan["orientations"]) else None
        macro_orientation(report, name, orientation, planned)

        # Pins on the edge that the planned orientation puts them on
        side = macro_pin_edge(report, name, x, width, orientation, planned, macro_pins.get(master, []))
        report.result(f"north edge {name}", abs(y + height - y1) <= row_height,
                      f"top at {y + height:.3f} um, core top {y1:.3f} um, within {row_height:.3f} um")
        placed.append((x, x + width, name, rank, side))

    ranks = [macro_rank(name) for name, _, _ in macros]
    order = [rank for _, rank in sorted(zip([box[0] for box in boxes], ranks))]
    report.result("data-flow order", None not in ranks and order == sorted(order),
                  "west to east: " + " ".join(MACRO_ORDER[rank] if rank is not None else "?" for rank in order))

    # Space west of the first macro and east of each, against the plan
    placed.sort()
    west = [placed[0][0] - x0] + [right[0] - left[1] for left, right in zip(placed, placed[1:])]
    east = west[1:] + [x1 - placed[-1][1]]
    site = plan["site"][0] if plan["site"] else None
    gaps = plan["gaps"]
    if gaps == [] and plan["channel"] is not None:
        widths = sum(right - left for left, right, _, _, _ in placed)
        gaps = [min(plan["channel"], (x1 - x0 - widths) / len(placed))] * len(MACRO_ORDER)
    if site is None or not gaps or len(gaps) != len(MACRO_ORDER) or None in ranks:
        report.result("macro gaps", False, f"no planned gaps or site width to hold the {len(placed)} macros to")
    else:
        report.result(f"west edge {placed[0][2]}", abs(west[0]) <= site + 1e-6,
                      f"west side {west[0]:.3f} um from the core edge, within {site} um")
        off = []
        for (_, _, name, rank, _), space in zip(placed, east):
            last = rank == len(MACRO_ORDER) - 1
            if space < gaps[rank] - site - 1e-6 or (not last and space > gaps[rank] + site + 1e-6):
                off.append(f"{name} {space:.3f}/{gaps[rank]:.3f}")
        planned = " ".join(f"{gap:.3f}".rstrip("0").rstrip(".") for gap in gaps)
        report.result("macro gaps", not off,
                      f"space east of each macro {' '.join(f'{space:.3f}' for space in east)} um, planned {planned} um "
                      f"in data-flow order, the last at least, within {site} um" + (f", off {off}" if off else ""))

    # Channel on the pin side of each macro
    if plan["channel_min"] is None:
        report.result("channels", False, "macro_channel_min is not set")
    else:
        channels = [(east[index] if side == "east" else west[index] if side == "west" else 0.0, name)
                    for index, (_, _, name, _, side) in enumerate(placed)]
        narrowest = min(channels)
        report.result("channels", narrowest[0] >= plan["channel_min"] - 1e-6,
                      f"narrowest channel on a macro's pin side {narrowest[0]:.3f} um at {narrowest[1]}, "
                      f"at least {plan['channel_min']:g} um")

    check_keep_outs(report, design, sizes, boxes, halo)


def check_keep_outs(report, design, sizes, boxes, halo):
    intruders = []
    for name, (master, location) in design["components"].items():
        if master.startswith("fakeram") or location is None or master not in sizes:
            continue
        cx0, cy0 = location[0], location[1]
        cx1, cy1 = cx0 + sizes[master][0], cy0 + sizes[master][1]
        for bx0, by0, bx1, by1 in boxes:
            if cx0 < bx1 + halo and bx0 - halo < cx1 and cy0 < by1 + halo and by0 - halo < cy1:
                intruders.append(name)
    report.result("keep-outs", not intruders,
                  f"{len(intruders)} cells within {halo} um of a macro {intruders[:5]}")


def macro_orientation(report, name, orientation, planned):
    if orientation == planned:
        detail = f"{orientation}, {ORIENTATION_TEXT.get(orientation, 'as planned')}"
    else:
        detail = f"{orientation}, planned {planned} ({ORIENTATION_TEXT.get(planned, 'unknown')})"
    report.result(f"orientation {name}", orientation == planned, detail)


def macro_pin_edge(report, name, x, width, orientation, planned, shapes):
    """Report the pins against the edge that the planned orientation puts them on, and return the edge."""
    side, spans = pin_edge(x, width, orientation, shapes)
    wanted = pin_edge(0.0, width, planned, shapes)[0] if planned else None
    if not spans:
        detail = "no signal pins found" if not shapes else f"pins not placed in orientation {orientation}"
    elif wanted == "west":
        farthest = max(high for _, high in spans) - x
        detail = f"{len(spans)} signal pin shapes, farthest {farthest:.3f} um from the west edge"
    else:
        nearest = min(low for low, _ in spans) - x
        detail = f"{len(spans)} signal pin shapes, nearest {nearest:.3f} um from the west edge"
    report.result(f"pins {wanted or 'on one edge'} {name}", side is not None and side == wanted, detail)
    return side


def short_name(name):
    """Return the macro's name without its hierarchy and macro instance."""
    return name.split(".")[-2] if name.count(".") >= 1 else name


def check_columns(report, design, sizes, macro_pins, plan, macros):
    x0, y0, x1, y1 = core_box(design)
    halo = plan["halo"] - 0.01
    columns = plan["columns"]
    patterns = [pattern for column in columns for pattern in column]
    report.result("macro count", len(macros) == len(patterns),
                  f"{len(macros)} macros, {len(patterns)} planned in {len(columns)} columns")

    # Match each pattern to exactly one macro
    found = {}
    unmatched = []
    for pattern in patterns:
        names = [name for name, _, _ in macros if fnmatch.fnmatchcase(name, pattern)]
        if len(names) == 1:
            found[pattern] = names[0]
        else:
            unmatched.append(f"{pattern} {len(names)}")
    spare = sorted(name for name, _, _ in macros if name not in found.values())
    report.result("macro columns", not unmatched and not spare and len(set(found.values())) == len(patterns),
                  f"{len(found)} of {len(patterns)} patterns match one macro each"
                  + (f", matches {unmatched}" if unmatched else "") + (f", in no column {spare[:5]}" if spare else ""))
    unplaced = [name for name, _, location in macros if location is None]
    if unplaced:
        report.result("macro placement", False, f"{len(unplaced)} macros not placed {unplaced[:5]}")
    if unmatched or spare or unplaced:
        return
    if plan["m4_pitch"] is None or plan["site"] is None:
        report.result("macro stacks", False, "no M4 pitch or site width in the LEFs to hold the stacks to")
        return
    pitch = plan["m4_pitch"]
    site = plan["site"][0]
    gap = plan["column_gap"]
    entries = {name: (master, location) for name, master, location in macros}

    # Orientation and pin edge of each macro, one x to a column, each macro under the one before
    boxes = []
    spans = []
    for index, column in enumerate(columns):
        planned = plan["orientations"][index] if index < len(plan["orientations"]) else None
        top = y1
        above = "the core top"
        space = 0.0
        xs = set()
        left, right, sides = None, None, set()
        for pattern in column:
            name = found[pattern]
            master, (x, y, orientation) = entries[name]
            width, height = sizes[master]
            if orientation in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes.append((x, y, x + width, y + height))
            macro_orientation(report, name, orientation, planned)
            sides.add(macro_pin_edge(report, name, x, width, orientation, planned, macro_pins.get(master, [])))
            drop = top - (y + height)
            on_pitch = abs(y / pitch - round(y / pitch)) <= 1e-6
            planned_space = "abutted" if space == 0.0 else f"{space:g} um under it"
            report.result(f"stack {name}", space - 1e-6 <= drop < space + pitch - 1e-6 and on_pitch,
                          f"top at {y + height:.3f} um, {drop:.3f} um under {above} at {top:.3f} um, bottom at "
                          f"{y:.3f} um {'on' if on_pitch else 'off'} the {pitch:g} um M4 pitch, {planned_space} "
                          "within one pitch")
            top, above, space = y, f"the bottom of {short_name(name)}", gap
            xs.add(round(x * 1000))
            left = x if left is None else min(left, x)
            right = x + width if right is None else max(right, x + width)
        label = " ".join(short_name(found[pattern]) for pattern in column)
        report.result(f"column x {label}", len(xs) == 1,
                      " ".join(f"{value / 1000:.3f}" for value in sorted(xs))
                      + f" um for {len(column)} macro{'s' if len(column) > 1 else ''}, one x planned")
        spans.append((left, right, index, label, sides))

    # Columns west to east in the listed order, which is the data flow
    # The macros are read west to east and north to south, so that a macro of a later
    # column standing west of or above one of an earlier column breaks the order.
    column_of = {found[pattern]: index for index, column in enumerate(columns) for pattern in column}
    placed_columns = {}
    for name in sorted(found.values(), key=lambda name: (entries[name][1][0], -entries[name][1][1])):
        placed_columns.setdefault(round(entries[name][1][0] * 1000), []).append(name)
    sequence = [column_of[name] for x in sorted(placed_columns) for name in placed_columns[x]]
    report.result("column order", sequence == sorted(sequence),
                  "placed west to east: " + " | ".join(" ".join(short_name(name) for name in placed_columns[x])
                                                       for x in sorted(placed_columns))
                  + ", planned " + " | ".join(span[3] for span in spans))

    # Space west of the first column and east of each, against the plan
    placed = sorted(spans)
    west = [placed[0][0] - x0] + [right[0] - left[1] for left, right in zip(placed, placed[1:])]
    east = west[1:] + [x1 - placed[-1][1]]
    gaps = plan["gaps"] or []
    if len(gaps) != len(columns):
        report.result("macro gaps", False, f"{len(gaps)} planned gaps for {len(columns)} columns")
    else:
        report.result(f"west edge {placed[0][3]}", abs(west[0]) <= site + 1e-6,
                      f"west side {west[0]:.3f} um from the core edge, within {site} um")
        off = []
        for (_, _, index, label, _), space in zip(placed, east):
            last = index == len(columns) - 1
            if space < gaps[index] - site - 1e-6 or (not last and space > gaps[index] + site + 1e-6):
                off.append(f"{label} {space:.3f}/{gaps[index]:.3f}")
        planned = " ".join(f"{gap:.3f}".rstrip("0").rstrip(".") for gap in gaps)
        report.result("macro gaps", not off,
                      f"space east of each column {' '.join(f'{space:.3f}' for space in east)} um, planned {planned} um "
                      f"in data-flow order, the last at least, within {site} um" + (f", off {off}" if off else ""))

    # Channel on the pin side of each column
    if plan["channel_min"] is None:
        report.result("channels", False, "macro_channel_min is not set")
    else:
        channels = []
        for position, (_, _, _, label, sides) in enumerate(placed):
            for side in sides:
                channels.append((east[position] if side == "east" else west[position] if side == "west" else 0.0, label))
        narrowest = min(channels)
        report.result("channels", narrowest[0] >= plan["channel_min"] - 1e-6,
                      f"narrowest channel on a column's pin side {narrowest[0]:.3f} um at {narrowest[1]}, "
                      f"at least {plan['channel_min']:g} um")

    check_keep_outs(report, design, sizes, boxes, halo)


def pin_side(location, die):
    x, y = location
    if abs(y - die[1]) <= EDGE_TOLERANCE:
        return "south"
    if abs(y - die[3]) <= EDGE_TOLERANCE:
        return "north"
    if abs(x - die[0]) <= EDGE_TOLERANCE:
        return "west"
    if abs(x - die[2]) <= EDGE_TOLERANCE:
        return "east"
    return "inside"


def bit_of(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def check_pins(report, design):
    print("check_floorplan: pins", flush=True)
    die = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if name not in ("VDD", "VSS")}
    unplaced = [name for name, pin in pins.items() if pin["location"] is None]
    report.result("pins placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:5]}")
    if unplaced:
        return
    side = {name: pin_side(pin["location"], die) for name, pin in pins.items()}
    x_of = {name: pin["location"][0] for name, pin in pins.items()}
    y_of = {name: pin["location"][1] for name, pin in pins.items()}
    width = die[2] - die[0]

    interfaces = {
        "clock": (["clk"], "south"),
        "reset and phase": (["rst_n", "reg_clk_phase"], "south"),
        "register port": ([name for name in pins if name.startswith("axi_")], "south"),
        "scan": ([name for name in pins if name.startswith("scan_")], "south"),
        "pixel input": ([name for name in pins if name.startswith("pix_in_")], "west"),
        "pixel output": ([name for name in pins if name.startswith("pix_out_")], "east"),
    }
    covered = set()
    for interface, (names, wanted) in interfaces.items():
        wrong = [name for name in names if side.get(name) != wanted]
        report.result(f"side {interface}", bool(names) and not wrong,
                      f"{len(names)} pins on the {wanted} edge, {len(wrong)} elsewhere {wrong[:3]}")
        covered.update(names)
    others = sorted(set(pins) - covered)
    report.result("interfaces", not others, f"{len(others)} pins outside the interfaces {others[:5]}")

    if "clk" in pins:
        report.result("clock corner", x_of["clk"] - die[0] <= 0.1 * width,
                      f"clk {x_of['clk']:.2f} um from the south-west corner")
        near = [name for name in ("rst_n", "reg_clk_phase") if name in pins and abs(x_of[name] - x_of["clk"]) > 10.0]
        report.result("reset by the clock", not near, f"rst_n and reg_clk_phase within 10 um of clk {near}")
    axi = interfaces["register port"][0]
    scan = interfaces["scan"][0]
    if axi and scan and "clk" in pins:
        report.result("register port by the clock", min(x_of[name] for name in axi) > x_of["clk"],
                      f"register port starts at {min(x_of[name] for name in axi):.2f} um")
        report.result("scan east of the register port", min(x_of[name] for name in scan) > max(x_of[name] for name in axi),
                      f"scan starts at {min(x_of[name] for name in scan):.2f} um, register port ends at "
                      f"{max(x_of[name] for name in axi):.2f} um")

    buses = {}
    for name in pins:
        base, bit = bit_of(name)
        if bit is not None:
            buses.setdefault(base, []).append((bit, name))
    unordered = []
    for base, bits in buses.items():
        along = [x_of[name] if side[name] in ("south", "north") else y_of[name] for _, name in sorted(bits)]
        if along != sorted(along):
            unordered.append(base)
    report.result("bit order", not unordered, f"{len(buses)} buses, {len(unordered)} out of order {unordered[:5]}")


def read_spare_flops(report, path):
    """Return the scan flops that the spare map lists, or None where the map is unreadable."""
    header = None
    flops = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split(",")]
        if header is None:
            header = fields
            if header != SPARE_MAP_HEADER:
                report.result("spare map", False, f"{path}:{number}: header is not {','.join(SPARE_MAP_HEADER)}")
                return None
        elif len(fields) != len(header):
            report.result("spare map", False, f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            return None
        elif fields[2].startswith("SDFH"):
            flops.add(fields[1].replace("\\", ""))
    if header is None:
        report.result("spare map", False, f"{path} has no header line")
        return None
    return flops


def read_used_spares(report, path):
    """Return the spares that a used list names, or None where the list is unreadable."""
    header = None
    used = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split(",")]
        if header is None:
            header = fields
            if header != USED_HEADER:
                report.result("used spares", False, f"{path}:{number}: header is not {','.join(USED_HEADER)}")
                return None
        elif len(fields) != len(header):
            report.result("used spares", False, f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            return None
        else:
            used.add(fields[1].replace("\\", ""))
    if header is None:
        report.result("used spares", False, f"{path} has no header line")
        return None
    return used


def check_chains(report, design, chains_path, chain_count, spare_flops=None, used=None):
    print("check_floorplan: scan chains", flush=True)
    chains = []
    for line in Path(chains_path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "input": words[2], "output": words[3],
                           "length": int(words[4]), "flops": []})
        elif chains:
            chains[-1]["flops"].append(words[0].replace("\\", ""))
    report.result("chain count", len(chains) == chain_count, f"{len(chains)} chains, {chain_count} planned")
    if not chains:
        return
    lengths = [len(chain["flops"]) for chain in chains]
    report.result("chain balance", max(lengths) - min(lengths) <= 1,
                  f"lengths {min(lengths)} to {max(lengths)}")
    ports = all(chain["input"] == f"scan_in[{chain['index']}]" and chain["output"] == f"scan_out[{chain['index']}]"
                for chain in chains)
    report.result("chain ports", ports, "each chain runs from scan_in[i] to scan_out[i]")
    listed = [flop for chain in chains for flop in chain["flops"]]
    scan_flops = {name for name, (master, _) in design["components"].items() if master.startswith("SDFH")}
    plain_flops = [name for name, (master, _) in design["components"].items()
                   if re.match(r"(DFF|SDFL|DHL|DLL)", master)]
    report.result("full scan", not plain_flops, f"{len(plain_flops)} registers without scan {plain_flops[:5]}")
    spares = ""
    if spare_flops is not None:
        unplaced = sorted(spare_flops - scan_flops)
        report.result("spare flops placed", not unplaced,
                      f"{len(spare_flops)} spare flops in the map, {len(unplaced)} not placed as scan flops {unplaced[:5]}")

        # Hold the used spare flops to the chains like any register
        unused = spare_flops - (used or set())
        if used is not None:
            taken = sorted(spare_flops & used)
            off = [flop for flop in taken if flop not in listed]
            report.result("used spare flops on the chains", not off,
                          f"{len(off)} of {len(taken)} used spare flops off the chains {off[:5]}")
        chained = sorted(unused & set(listed))
        report.result("spare flops off the chains", not chained,
                      f"{len(chained)} of {len(unused)} {'unused ' if used is not None else ''}spare flops in chains {chained[:5]}")
        scan_flops -= unused
        spares = f" outside the {len(unused)} {'unused ' if used is not None else ''}spare flops of the map"
    report.result("chain coverage", len(listed) == len(set(listed)) and set(listed) == scan_flops,
                  f"{len(listed)} flops in chains, {len(scan_flops)} scan flops placed{spares}")


def main():
    parser = argparse.ArgumentParser(description="Hold the layout to the floorplan and scan plan.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--part-settings", nargs="+", action="extend",
                        help="a part's own settings in the order that they are sourced, each file's lines "
                        "overriding --settings and the files before it")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spare-map", help="spare map, whose flops stay off the chains")
    parser.add_argument("--used-spares", help="used spares, whose flops belong on the chains")
    arguments = parser.parse_args()

    report = Report()
    inputs = [arguments.settings] + (arguments.part_settings or [])
    inputs += [arguments.floorplan_def, arguments.placed_def, arguments.chains] + arguments.lef
    if arguments.used_spares and not arguments.spare_map:
        parser.error("--used-spares needs --spare-map")
    for path in inputs + [path for path in (arguments.spare_map, arguments.used_spares) if path]:
        if not Path(path).is_file():
            report.result("input", False, f"{path} is missing")
    if report.failures:
        return 1

    # Take the part's settings over the common ones
    settings = read_settings(arguments.settings)
    part = {}
    if arguments.part_settings:
        layers = " over ".join(reversed(arguments.part_settings))
        print(f"check_floorplan: part settings {layers} over {arguments.settings}", flush=True)
        for path in arguments.part_settings:
            part.update(read_settings(path))
    sizes, macro_pins, sites = read_lef_sizes(arguments.lef)
    plan = make_plan(settings, part, sites)
    plan["m4_pitch"] = read_layer_pitch(arguments.lef, "M4") if plan["columns"] else None
    settings.update(part)

    check_settings(report, settings, plan)
    print(f"check_floorplan: reading {arguments.floorplan_def}", flush=True)
    check_floorplan(report, read_def(arguments.floorplan_def), sizes, plan)
    print(f"check_floorplan: reading {arguments.placed_def}", flush=True)
    placed = read_def(arguments.placed_def)
    if not placed["rows"]:
        report.result("placed rows", False, f"{arguments.placed_def} has no rows")
        return 1
    check_macros(report, placed, sizes, macro_pins, plan)
    check_pins(report, placed)
    spare_flops = None
    if arguments.spare_map:
        print(f"check_floorplan: reading {arguments.spare_map}", flush=True)
        spare_flops = read_spare_flops(report, arguments.spare_map)
        if spare_flops is None:
            spare_flops = set()
    used = None
    if arguments.used_spares:
        print(f"check_floorplan: reading {arguments.used_spares}", flush=True)
        used = read_used_spares(report, arguments.used_spares)
        if used is None:
            used = set()
    check_chains(report, placed, arguments.chains, int(settings.get("scan_chain_count", ["8"])[0]), spare_flops, used)

    print(f"check_floorplan: {'FAILED, ' + str(report.failures) + ' checks' if report.failures else 'passed'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

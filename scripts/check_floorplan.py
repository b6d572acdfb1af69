#!/usr/bin/env python3
"""Floorplan and scan plan check"""

import argparse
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


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    macro_pins = {}
    for path in paths:
        master = None
        pin = None
        use = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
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
    return sizes, macro_pins


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "die": None, "units": 1000.0}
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


def same_box(box, frozen):
    return len(box) == 4 and all(round(a * 1000) == round(b * 1000) for a, b in zip(box, frozen))


def check_settings(report, settings):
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
    report.result("outline settings", same_box(die, FROZEN_DIE) and same_box(core, FROZEN_CORE),
                  f"die {die}, core {core}, frozen die {FROZEN_DIE}, core {FROZEN_CORE}")
    report.result("chain count setting", settings.get("scan_chain_count") == ["8"],
                  f"{' '.join(settings.get('scan_chain_count', []))} chains")
    threads = int(settings.get("thread_count", ["0"])[0])
    report.result("threads", 0 < threads <= 8, f"{threads} threads")


def check_floorplan(report, design, sizes):
    print("check_floorplan: floorplan", flush=True)
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    report.result("outline", same_box(tuple(die), FROZEN_DIE) and abs(ratio - 2.0) <= 0.02,
                  f"die {width:.3f} x {height:.3f} um at ({die[0]:.3f}, {die[1]:.3f}), aspect {ratio:.3f}, "
                  f"frozen {FROZEN_DIE[2]:.3f} x {FROZEN_DIE[3]:.3f} um")
    x0, y0, x1, y1 = core_box(design)
    report.result("core", same_box((x0, y0, x1, y1), FROZEN_CORE),
                  f"core rows span ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um, frozen {FROZEN_CORE}")
    area = 0.0
    missing = set()
    for master, _ in design["components"].values():
        if master not in sizes:
            missing.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * area / ((x1 - x0) * (y1 - y0))
    report.result("cell sizes", not missing, f"{len(missing)} masters without a LEF size {sorted(missing)[:5]}")
    report.result("utilization", abs(utilization - 54.0) <= 1.0,
                  f"{utilization:.2f} % of the core at the floorplan, target 54 +- 1")


def macro_rank(name):
    for rank, key in enumerate(MACRO_ORDER):
        if key in name:
            return rank
    return None


def check_macros(report, design, sizes, macro_pins, halo):
    print("check_floorplan: macros", flush=True)
    x0, y0, x1, y1 = core_box(design)
    macros = []
    for name, (master, location) in design["components"].items():
        if master.startswith("fakeram"):
            macros.append((name, master, location))
    report.result("macro count", len(macros) == 7, f"{len(macros)} macros")
    if not macros or any(location is None for _, _, location in macros):
        report.result("macro placement", False, "a macro is not placed")
        return
    boxes = []
    for name, master, (x, y, orientation) in macros:
        width, height = sizes[master]
        boxes.append((x, y, x + width, y + height))
        report.result(f"orientation {name}", orientation == "FN",
                      f"{orientation}, mirrored about the vertical axis is FN")
        pin_x = [x + width - right if orientation == "FN" else x + left
                 for left, right in macro_pins.get(master, [])]
        facing_east = bool(pin_x) and min(pin_x) >= x + width - 0.1
        report.result(f"pins east {name}", facing_east,
                      f"{len(pin_x)} signal pin shapes, nearest {min(pin_x) - x:.3f} um from the west edge"
                      if pin_x else "no signal pins found")
        report.result(f"north edge {name}", abs(y + height - y1) <= 0.5,
                      f"top at {y + height:.3f} um, core top {y1:.3f} um")

    ranks = [macro_rank(name) for name, _, _ in macros]
    order = [rank for _, rank in sorted(zip([box[0] for box in boxes], ranks))]
    report.result("data-flow order", None not in ranks and order == sorted(order),
                  "west to east: " + " ".join(MACRO_ORDER[rank] if rank is not None else "?" for rank in order))

    by_x = sorted(boxes)
    gaps = [right[0] - left[2] for left, right in zip(by_x, by_x[1:])] + [x1 - by_x[-1][2]]
    report.result("channels", min(gaps) >= 10.0 - 1e-6,
                  f"narrowest channel east of a macro {min(gaps):.3f} um, at least 10 um")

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
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spare-map", help="spare map, whose flops stay off the chains")
    parser.add_argument("--used-spares", help="used spares, whose flops belong on the chains")
    arguments = parser.parse_args()

    report = Report()
    inputs = [arguments.settings, arguments.floorplan_def, arguments.placed_def, arguments.chains] + arguments.lef
    if arguments.used_spares and not arguments.spare_map:
        parser.error("--used-spares needs --spare-map")
    for path in inputs + [path for path in (arguments.spare_map, arguments.used_spares) if path]:
        if not Path(path).is_file():
            report.result("input", False, f"{path} is missing")
    if report.failures:
        return 1

    settings = read_settings(arguments.settings)
    sizes, macro_pins = read_lef_sizes(arguments.lef)
    check_settings(report, settings)
    print(f"check_floorplan: reading {arguments.floorplan_def}", flush=True)
    check_floorplan(report, read_def(arguments.floorplan_def), sizes)
    print(f"check_floorplan: reading {arguments.placed_def}", flush=True)
    placed = read_def(arguments.placed_def)
    halo = float(settings.get("macro_halo", ["0"])[0]) - 0.01
    check_macros(report, placed, sizes, macro_pins, halo)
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

#!/usr/bin/env python3
"""Utilization of a placed or routed DEF."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_floorplan import read_settings  # noqa: E402


def fail(message):
    print(f"utilization: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_lefs(paths):
    """Return {macro: (width, height, class)} and {site: (width, height)} in um."""
    macros = {}
    sites = {}
    for path in paths:
        kind = name = size = None
        lef_class = []
        in_definitions = False
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                in_definitions = True
            elif in_definitions:
                in_definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif name is None:
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    kind, name, size, lef_class = words[0], words[1], None, []
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if size is None:
                    fail(f"{path}: {name} has no SIZE")
                if kind == "MACRO":
                    macros[name] = (size[0], size[1], lef_class)
                else:
                    sites[name] = size
                kind = name = None
            elif words[0] == "CLASS" and kind == "MACRO":
                lef_class = words[1:-1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
    return macros, sites


def read_def(path):
    """Return the database units, the rows and the {component: master} list."""
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if not units:
        fail(f"{path} has no UNITS line")
    rows = [(match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)),
             int(match.group(5)), int(match.group(6)), int(match.group(7)))
            for match in re.finditer(
                r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.MULTILINE)
]
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.MULTILINE)
    if len(components) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return int(units.group(1)), rows, components


def kind_of(master, lef_class):
    if master.startswith("DECAP"):
        return "decap"
    if "WELLTAP" in lef_class or master.startswith("TAPCELL"):
        return "tap"
    if "SPACER" in lef_class or master.startswith("FILLER"):
        return "fill"
    if lef_class and lef_class[0] in ("BLOCK", "RING", "PAD"):
        return "macro"
    return "cell"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="placed or routed DEF")
    bound = parser.add_mutually_exclusive_group(required=True)
    bound.add_argument("--max", type=float, help="highest utilization allowed, percent")
    bound.add_argument("--settings", type=Path, help="layout settings whose routed_utilization_limit is the bound")
    parser.add_argument("--part-settings", type=Path, nargs="+", action="extend",
                        help="a part's own settings in the order that they are sourced, each file's lines "
                        "overriding --settings and the files before it")
    parser.add_argument("--lef", type=Path, nargs="+", help="LEF files (default: build/platform/lef/*.lef)")
    args = parser.parse_args()
    if args.part_settings and not args.settings:
        parser.error("--part-settings needs --settings")

    # bound from the settings, the last part file's line first
    source = ""
    if args.settings:
        parts = args.part_settings or []
        for path in [args.settings] + parts:
            if not path.is_file():
                fail(f"no settings file {path}")
        for path in list(reversed(parts)) + [args.settings]:
            words = read_settings(path).get("routed_utilization_limit")
            if words is None:
                continue
            if len(words) != 1 or not re.fullmatch(r"\d+(\.\d*)?", words[0]):
                fail(f"{path}: routed_utilization_limit {' '.join(words)} is not one number")
            args.max = float(words[0])
            source = f", routed_utilization_limit of {path}"
            break
        else:
            fail("the settings set no routed_utilization_limit")

    lefs = args.lef or sorted((ROOT / "build" / "platform" / "lef").glob("*.lef"))
    if not lefs:
        fail("no LEF files; run make platform or give --lef")
    if not args.def_file.is_file():
        fail(f"no DEF {args.def_file}")
    masters, sites = read_lefs(lefs)
    units, rows, components = read_def(args.def_file)

    # core area: the bounding box of the rows
    if not rows:
        fail(f"{args.def_file} has no rows")
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            fail(f"site {site} is in no LEF")
        site_width, site_height = sites[site]
        width = (count_x - 1) * step_x / units + site_width if count_x > 1 else site_width
        height = (count_y - 1) * step_y / units + site_height if count_y > 1 else site_height
        left = min(left, x / units)
        bottom = min(bottom, y / units)
        right = max(right, x / units + width)
        top = max(top, y / units + height)
    core_area = (right - left) * (top - bottom)

    # cell areas by kind
    areas = {"cell": 0.0, "macro": 0.0, "tap": 0.0, "fill": 0.0, "decap": 0.0}
    counts = dict.fromkeys(areas, 0)
    missing = set()
    for _, master in components:
        if master not in masters:
            missing.add(master)
            continue
        width, height, lef_class = masters[master]
        kind = kind_of(master, lef_class)
        areas[kind] += width * height
        counts[kind] += 1
    if missing:
        fail("no LEF for " + ", ".join(sorted(missing)))

    # report
    used = areas["cell"] + areas["macro"]
    percent = 100.0 * used / core_area
    print(f"utilization: {args.def_file.name}, core {right - left:.2f} x {top - bottom:.2f} um = {core_area:.1f} um2")
    labels = {"cell": "standard cells", "macro": "macros", "tap": "tap cells", "fill": "fill cells", "decap": "decap cells"}
    for kind, label in labels.items():
        note = "" if kind in ("cell", "macro") else "  (counted apart)"
        print(f"  {label:15s} {counts[kind]:7d} {areas[kind]:11.1f} um2{note}")
    with_physical = 100.0 * (used + areas["tap"] + areas["fill"] + areas["decap"]) / core_area
    print(f"  with tap, fill and decap cells: {with_physical:.1f}%")
    verdict = "PASS" if percent <= args.max else "FAIL"
    print(f"utilization: {verdict}, {percent:.1f}% of the core (bound {args.max:.1f}%{source})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

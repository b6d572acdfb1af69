#!/usr/bin/env python3
"""Vt mix of a netlist or DEF: no SLVT cell, and RVT at least 30% of the logic cells."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

MIN_RVT_SHARE = 0.30
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.MULTILINE)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def verilog_instances(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    for match in VERILOG_INSTANCE.finditer(text):
        cell, name = match.groups()
        if cell not in KEYWORDS:
            yield cell, name


def def_instances(text):
    inside = False
    for line in text.splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            match = DEF_COMPONENT.match(line)
            if match:
                yield match.group(2), match.group(1)


def unit_of(name):
    name = name.lstrip("\\").replace("\\", "")
    for separator in (".", "/"):
        if separator in name:
            return name.split(separator, 1)[0]
    return "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="Verilog netlist or DEF")
    parser.add_argument("--by-unit", action="store_true", help="also count by top-level instance")
    args = parser.parse_args()

    if not args.design.is_file():
        print(f"vt_mix: ERROR, no file {args.design}", file=sys.stderr)
        return 2
    text = args.design.read_text(errors="replace")
    is_def = args.design.suffix.lower() == ".def" or text.lstrip().startswith(("VERSION", "DESIGN"))
    instances = def_instances(text) if is_def else verilog_instances(text)
    print(f"vt_mix: reading {args.design} as {'DEF' if is_def else 'Verilog'}")

    # Sort every instance into logic by flavour, physical, macro or other
    logic = Counter()
    physical = Counter()
    macros = Counter()
    others = Counter()
    by_unit = defaultdict(Counter)
    for cell, name in instances:
        match = CELL.match(cell)
        if match and PHYSICAL.match(cell):
            physical[FLAVOURS[match.group(2)]] += 1
        elif match:
            flavour = FLAVOURS[match.group(2)]
            logic[flavour] += 1
            by_unit[unit_of(name)][flavour] += 1
        elif cell.startswith("fakeram"):
            macros[cell] += 1
        else:
            others[cell] += 1

    total = sum(logic.values())
    if total == 0:
        print(f"vt_mix: ERROR, no ASAP7 logic cell in {args.design}", file=sys.stderr)
        return 2

    # Print the mix
    print(f"{'flavour':<10} {'cells':>8} {'share':>7}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:<10} {logic[flavour]:>8} {100.0 * logic[flavour] / total:>6.1f}%")
    print(f"{'logic':<10} {total:>8}")
    print(f"fill, tap and decap cells, counted apart: {sum(physical.values())}")
    print(f"macros: {sum(macros.values())} ({', '.join(f'{count} {cell}' for cell, count in sorted(macros.items())) or 'none'})")
    if others:
        listed = ", ".join(f"{count} {cell}" for cell, count in others.most_common(5))
        print(f"other instances, not counted: {sum(others.values())} ({listed})")

    if args.by_unit:
        print()
        print(f"{'unit':<20} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>6} {'RVT share':>10}")
        for unit in sorted(by_unit):
            counts = by_unit[unit]
            cells = sum(counts.values())
            print(f"{unit:<20} {cells:>8} {counts['RVT']:>8} {counts['LVT']:>8} {counts['SLVT']:>6} "
                  f"{100.0 * counts['RVT'] / cells:>9.1f}%")

    # Judge
    share = logic["RVT"] / total
    faults = []
    if logic["SLVT"]:
        faults.append(f"SLVT cells present: {logic['SLVT']}")
    if logic["SRAM"]:
        faults.append(f"SRAM-flavour cells present: {logic['SRAM']}")
    if share < MIN_RVT_SHARE:
        faults.append(f"RVT is {100.0 * share:.1f}% of the logic cells, below {100.0 * MIN_RVT_SHARE:.0f}%")
    if faults:
        print(f"vt_mix: FAIL, {'; '.join(faults)}")
        return 1
    print(f"vt_mix: PASS, no SLVT cell, RVT {100.0 * share:.1f}% of {total} logic cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())

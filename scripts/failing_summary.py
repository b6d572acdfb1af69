#!/usr/bin/env python3
"""Failing endpoints by unit, and the threshold mix of the worst paths"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ENDPOINT = re.compile(r"^(\S+)\s+\((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\(VIOLATED\)\s*$")
CELL_PIN = re.compile(r"\s\^?v?\s*(\S+)/(\S+)\s+\((\S+_ASAP7_75t_([RLS]L?))\)\s*$")


def unit_of(name):
    return name.split(".")[0] if "." in name else "(top)"


def failing_by_unit(path):
    units = defaultdict(list)
    text = Path(path).read_text()
    for line in text.splitlines():
        match = ENDPOINT.match(line.strip())
        if match:
            units[unit_of(match.group(1))].append(float(match.group(5)))
        elif "VIOLATED" in line:
            raise ValueError(f"{path}: cannot read '{line.strip()}'")
    if not units and "No paths found" not in text and "Endpoint" not in text:
        raise ValueError(f"{path}: neither endpoints nor 'No paths found'")
    return units


def path_mix(path, count):
    mixes = []
    for block in Path(path).read_text().split("Startpoint: ")[1:count + 1]:
        lines = block.splitlines()
        end = next(line.split()[1] for line in lines if line.startswith("Endpoint: "))
        arrival_at = next(index for index, line in enumerate(lines) if "data arrival time" in line)
        cells = {}
        started = False
        for line in lines[:arrival_at]:
            match = CELL_PIN.search(line)
            if not match:
                continue
            instance, pin, master, flavour = match.groups()
            if instance.startswith("clkbuf") or instance.startswith("clock_"):
                continue
            started = True
            cells[instance] = flavour
        if not started:
            raise ValueError(f"{path}: path to {end} lists no cells")
        counts = defaultdict(int)
        for flavour in cells.values():
            counts[{"R": "RVT", "L": "LVT", "SL": "SLVT"}[flavour]] += 1
        slack = next(float(line.split()[0]) for line in lines if line.strip().endswith(("(MET)", "(VIOLATED)")))
        mixes.append((slack, lines[0].split()[0], end, len(cells), counts))
    return mixes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--failing", required=True, help="report_checks -format end of the failing endpoints")
    parser.add_argument("--paths", required=True, help="full report of the worst paths")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    try:
        units = failing_by_unit(args.failing)
        mixes = path_mix(args.paths, args.count)
    except (OSError, ValueError, StopIteration) as error:
        print(f"failing-summary: FAIL {error}")
        return 1
    print("Failing endpoints by unit\n~~~~~~~~~~~~~~~~~~~~~~~~~\n")
    print(".. list-table::\n   :header-rows: 1\n\n   * - Unit\n     - Endpoints\n     - Worst ps\n     - Total ps")
    for unit, slacks in sorted(units.items(), key=lambda item: min(item[1])):
        print(f"   * - {unit}\n     - {len(slacks)}\n     - {min(slacks):.1f}\n     - {sum(slacks):.1f}")
    total = sum(len(slacks) for slacks in units.values())
    print(f"   * - all\n     - {total}\n     - {min((min(s) for s in units.values()), default=0.0):.1f}\n"
          f"     - {sum(sum(s) for s in units.values()):.1f}\n")
    print("Threshold mix of the worst paths\n~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~\n")
    print(".. list-table::\n   :header-rows: 1\n\n   * - Slack ps\n     - Start\n     - End\n     - Cells\n"
          "     - RVT\n     - LVT\n     - SLVT")
    for slack, start, end, cells, counts in mixes:
        print(f"   * - {slack:.1f}\n     - ``{start}``\n     - ``{end}``\n     - {cells}\n"
              f"     - {counts['RVT']}\n     - {counts['LVT']}\n     - {counts['SLVT']}")
    print(f"\nfailing-summary: {total} failing endpoints in {len(units)} units", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())

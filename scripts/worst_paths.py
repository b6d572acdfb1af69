#!/usr/bin/env python3
"""Worst-path table"""

import argparse
import re
import sys
from pathlib import Path

PIN_LINE = re.compile(r"^(?:\s+\S+){0,3}\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
PORT_LINE = re.compile(r"^(?:\s+\S+){0,3}\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((in|out)\)\s*$")


def unit_of(instance):
    if "." in instance:
        return instance.split(".")[0]
    for prefix, name in (("hold", "hold buffer"), ("input", "port buffer"), ("output", "port buffer"),
                         ("clkbuf", "clock tree"), ("clock_macro", "clock tree")):
        if instance.startswith(prefix):
            return name
    return "repair buffer"


def parse_paths(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end_line = next(line for line in lines if line.startswith("Endpoint: "))
        end = end_line.split()[1]
        slack_line = next((line for line in lines if line.strip().endswith(("(MET)", "(VIOLATED)"))), None)
        if slack_line is None:
            raise ValueError(f"path from {start} has no slack line")
        slack = float(slack_line.split()[0])
        arrival_at = next(index for index, line in enumerate(lines) if "data arrival time" in line)
        launch = lines[:arrival_at]
        capture = lines[arrival_at:]

        # Split the launch side into clock and data at the launch point
        data_from = None
        launch_clock = 0.0
        for index, line in enumerate(launch):
            if "input external delay" in line:
                data_from = index + 1
                launch_clock = float(re.findall(r"-?\d+\.\d+", line)[-1])
                break
            match = PIN_LINE.match(line)
            if match and match.group(4) in (f"{start}/CLK", f"{start}/clk"):
                launch_clock = float(match.group(2))
                data_from = index + 1
                launch_instance = match.group(4).rsplit("/", 1)[0]
                break
        if data_from is None:
            raise ValueError(f"path from {start} has no launch point")
        cell = wire = 0.0
        stages = 0
        units = []
        previous = launch_instance if "input external delay" not in launch[data_from - 1] else None
        worst_stage = (0.0, "")
        for line in launch[data_from:]:
            match = PIN_LINE.match(line) or PORT_LINE.match(line)
            if not match:
                continue
            delay = float(match.group(1))
            pin = match.group(4)
            instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
            if match.group(5) in ("in", "out"):
                wire += delay
            elif instance == previous:
                cell += delay
                stages += 1
                if delay > worst_stage[0]:
                    worst_stage = (delay, f"{match.group(5)}")
            else:
                wire += delay
            if "/" in pin:
                unit = unit_of(instance)
                if not units or units[-1] != unit:
                    units.append(unit)
            previous = instance

        # Find the capture clock arrival
        capture_clock = None
        for line in capture:
            match = PIN_LINE.match(line)
            if match and match.group(4) in (f"{end}/CLK", f"{end}/clk"):
                capture_clock = float(match.group(2))
            if "output external delay" in line and capture_clock is None:
                capture_clock = 0.0
        paths.append({"start": start, "end": end, "slack": slack, "cell": cell, "wire": wire,
                      "stages": stages, "units": units, "launch": launch_clock,
                      "capture": capture_clock, "worst": worst_stage})
    return paths


def main():
    parser = argparse.ArgumentParser(description="Summarize the worst paths of a timing report as a table.")
    parser.add_argument("report")
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--title", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.report).read_text()
    try:
        paths = parse_paths(text)
    except (StopIteration, ValueError) as error:
        print(f"worst_paths: cannot read {arguments.report}: {error}", file=sys.stderr)
        return 2
    if len(paths) < arguments.count:
        print(f"worst_paths: {len(paths)} paths in {arguments.report}, {arguments.count} expected", file=sys.stderr)
        return 2
    paths = sorted(paths, key=lambda path: path["slack"])[:arguments.count]

    print(arguments.title)
    print("~" * len(arguments.title))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in (["Slack ps", "Start", "End", "Units crossed", "Cells", "Cell ps", "Wire ps",
                 "Launch clock ps", "Capture clock ps", "Slowest cell"],):
        print("   * - " + "\n     - ".join(row))
    for path in paths:
        capture = "" if path["capture"] is None else f"{path['capture']:.1f}"
        row = [f"{path['slack']:.1f}", f"``{path['start']}``", f"``{path['end']}``", ", ".join(path["units"]),
               str(path["stages"]), f"{path['cell']:.1f}", f"{path['wire']:.1f}", f"{path['launch']:.1f}",
               capture, f"{path['worst'][1]} {path['worst'][0]:.1f}"]
        print("   * - " + "\n     - ".join(row))
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())

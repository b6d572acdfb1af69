#!/usr/bin/env python3
"""Design description of a speed grade, from release 1.3's and the grade's clock setting"""

import argparse
import json
import re
import sys
from pathlib import Path

PERIOD_LINE = re.compile(r"^\s*set\s+::dpr_clk_period\s+(\d+(?:\.\d+)?)\s*$")


def clock_period_ns(path):
    periods = [float(match.group(1)) for line in Path(path).read_text().splitlines()
               if (match := PERIOD_LINE.match(line))]
    if len(periods) != 1:
        raise ValueError(f"{path}: expected one 'set ::dpr_clk_period', found {len(periods)}")
    return periods[0] / 1000.0


def grade_description(base, period_ns, func_sdc):
    description = json.loads(Path(base).read_text())
    clocks = [clock for clock in description["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise ValueError(f"{base}: expected one clock on port clk")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    description["flow"]["sdc"] = [func_sdc]
    return json.dumps(description, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", default="eco/eco2/design.json")
    parser.add_argument("--clock", default="constraints/cottbus_dpr_900_clock.sdc")
    parser.add_argument("--func-sdc", default="constraints/cottbus_dpr_900_func.sdc")
    parser.add_argument("--out", default="grade900/design.json")
    parser.add_argument("--check", action="store_true", help="compare with the file instead of writing it")
    args = parser.parse_args()
    try:
        text = grade_description(args.base, clock_period_ns(args.clock), args.func_sdc)
    except (OSError, ValueError, KeyError) as error:
        print(f"grade-design: FAIL {error}")
        return 1
    if args.check:
        current = Path(args.out).read_text() if Path(args.out).is_file() else None
        if current != text:
            print(f"grade-design: FAIL {args.out} differs from what {args.base} and {args.clock} give")
            return 1
        print(f"grade-design: PASS {args.out} is {args.base} with clk at {clock_period_ns(args.clock)} ns")
        return 0
    Path(args.out).write_text(text)
    print(f"grade-design: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

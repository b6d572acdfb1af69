#!/usr/bin/env python3
"""Clock periods written as literals in the scripts"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIODS = re.compile(r"(?<![\w.])(1\.111|1111|2\.222|2222|1\.25|1250|2\.5|2500)(?:\.0*)?(?![\w.])")
SCANNED = ("Makefile", "constraints/*.sdc", "flow/*.tcl", "flow/*.py", "scripts/*.py", "scripts/*.tcl",
           "scripts/*.mk", "tools/*.mk", "tools/*.tcl", "tools/*.py", "tools/*.sh", "tb/*.mk", "eco/*.mk", "eco/*/*.mk")

# The settings themselves, and the shift mode's port budgets, which are no period
ALLOWED = {
    ("constraints/cottbus_dpr_800_clock.sdc", "1250"),
    ("constraints/cottbus_dpr_900_clock.sdc", "1111"),
    ("constraints/cottbus_dpr_shift.sdc", "2500"),
}


def scan(paths):
    found = []
    for path in paths:
        relative = path.resolve().relative_to(ROOT).as_posix() if path.resolve().is_relative_to(ROOT) else str(path)
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            for match in PERIODS.finditer(line):
                if (relative, match.group(1)) not in ALLOWED:
                    found.append(f"{relative}:{number}: {match.group(1)} in '{line.strip()}'")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*", type=Path, help="files to scan instead of the project's scripts")
    args = parser.parse_args()
    paths = args.files or sorted({path for pattern in SCANNED for path in ROOT.glob(pattern)} - {Path(__file__).resolve()})
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        print(f"period-literals: FAIL missing {' '.join(missing)}")
        return 1
    print(f"period-literals: scanning {len(paths)} files")
    found = scan(paths)
    for line in found:
        print(f"period-literals: FAIL {line}")
    print(f"period-literals: {'PASS' if not found else 'FAILED'}, {len(found)} period literals outside the clock settings")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Bad cases of the spare check"""

import argparse
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
FILES = ("spares.def", "spare_map.csv", "scan_chains.txt")

# Test inputs of spare-check-bad. Each case is the good case of this folder with a few
# edits, each (file, old text, new text), and the check must refuse it with the FAIL line
# that scripts/spares_checks.mk expects of it.
CASES = {
    "untied_input": (
        "input B of spare_c00_nand2x1_0 taken off its tie net and left open",
        [("spares.def", "( spare_c00_nand2x1_0 A ) ( spare_c00_nand2x1_0 B )", "( spare_c00_nand2x1_0 A )")],
    ),
    "spare_on_chain": (
        "spare flop spare_c01_sdfhx1_0 appended to chain 0",
        [("scan_chains.txt", "scan_out[0] 10 false", "scan_out[0] 11 false"),
         ("scan_chains.txt", "  u_stream.in_data_q[4]$_DFF_P_\n", "  u_stream.in_data_q[4]$_DFF_P_\n  spare_c01_sdfhx1_0\n")],
    ),
    "out_of_reach": (
        "register u_stream.in_data_q[4] moved to the north-east corner, far from both clusters",
        [("spares.def", "SDFHx1_ASAP7_75t_R + PLACED ( 64044 5400 )", "SDFHx1_ASAP7_75t_R + PLACED ( 76032 37800 )")],
    ),
    "revision_tie": (
        "B2 of revision_gate0 tied high instead of low, so that ID[7:0] reads 0x03",
        [("spares.def", "( revision_tielo0 L ) ( revision_gate0 B2 )", "( revision_tiehi0 H ) ( revision_gate0 B2 )"),
         ("spare_map.csv", "revision_tiehi0,TIEHIx1_ASAP7_75t_R,revision_tie,RVT,20.790,17.010,open",
          "revision_tiehi0,TIEHIx1_ASAP7_75t_R,revision_tie,RVT,20.790,17.010,revision_bit0"),
         ("spare_map.csv", "revision_tielo0,TIELOx1_ASAP7_75t_R,revision_tie,RVT,20.574,17.010,revision_bit0",
          "revision_tielo0,TIELOx1_ASAP7_75t_R,revision_tie,RVT,20.574,17.010,open")],
    ),
}


def main():
    parser = argparse.ArgumentParser(description="Write the bad cases of the spare check.")
    parser.add_argument("--out", required=True, type=Path, help="folder for one subfolder per case")
    arguments = parser.parse_args()

    for case, (description, edits) in CASES.items():
        texts = {name: (HERE / name).read_text() for name in FILES}
        for name, old, new in edits:
            if texts[name].count(old) != 1:
                print(f"bad_cases: {case}: '{old}' is not found once in {name}", file=sys.stderr)
                return 1
            texts[name] = texts[name].replace(old, new)

        # Mark every file of the case as a test input
        folder = arguments.out / case
        folder.mkdir(parents=True, exist_ok=True)
        for name, text in texts.items():
            (folder / name).write_text(f"# Test input, bad case {case}: {description}\n" + text)
        print(f"bad_cases: {case}: {description}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

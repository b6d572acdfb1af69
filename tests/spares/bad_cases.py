#!/usr/bin/env python3
"""Bad cases of the spare check"""

import argparse
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
FILES = ("spares.def", "spare_map.csv", "scan_chains.txt")
ECO_FILES = FILES + ("used_spares.csv",)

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


# ECO-like case of spare-check-used-bad. Four spares of c00 are used as a metal-only change
# uses them: a NAND2 and an inverter decode two address bits, an AOI21 takes two signals
# and keeps its third input tied, and a spare flop is clocked from clk, takes scan_en and
# joins chain 0. Revision bit 0 moves to its TIEHI, so that ID[7:0] reads 0x03. The case
# passes with spares_settings.tcl, then eco2_settings.tcl, and used_spares.csv.
ECO = (
    "four spares of c00 used, a flop of them on chain 0, and revision bit 0 tied high",
    [("spares.def", "NETS 49 ;", "NETS 53 ;"),
     ("spares.def", "( u_regs.id_select_q$_DFF_P_ CLK ) + USE CLOCK ;",
      "( u_regs.id_select_q$_DFF_P_ CLK ) ( spare_c00_sdfhx1_0 CLK ) + USE CLOCK ;"),
     ("spares.def", "( u_stream.in_data_q\\[4\\]$_DFF_P_ SE ) + USE SCAN ;",
      "( u_stream.in_data_q\\[4\\]$_DFF_P_ SE ) ( spare_c00_sdfhx1_0 SE ) + USE SCAN ;"),
     ("spares.def", "( u_stream.in_data_q\\[3\\]$_DFF_P_ QN ) ( u_stream.in_data_q\\[4\\]$_DFF_P_ SI ) + USE SIGNAL ;",
      "( u_stream.in_data_q\\[3\\]$_DFF_P_ QN ) ( spare_c00_sdfhx1_0 SI ) + USE SIGNAL ;\n"
      "    - eco2_scan ( spare_c00_sdfhx1_0 QN ) ( u_stream.in_data_q\\[4\\]$_DFF_P_ SI ) + USE SIGNAL ;"),
     ("spares.def", "( PIN axi_araddr[2] ) ( revision_decode0 A )", "( PIN axi_araddr[2] ) ( revision_decode0 A ) ( spare_c00_nand2x1_0 A )"),
     ("spares.def", "( PIN axi_araddr[3] ) ( revision_decode0 B )", "( PIN axi_araddr[3] ) ( revision_decode0 B ) ( spare_c00_nand2x1_0 B )"),
     ("spares.def", "( u_regs._1101_ Y ) ( revision_gate1 A1 )", "( u_regs._1101_ Y ) ( revision_gate1 A1 ) ( spare_c00_aoi21x1_0 A2 )"),
     ("spares.def", "END NETS",
      "- eco2_status_n ( spare_c00_nand2x1_0 Y ) ( spare_c00_invx1_0 A ) + USE SIGNAL ;\n"
      "    - eco2_status ( spare_c00_invx1_0 Y ) ( spare_c00_sdfhx1_0 D ) ( spare_c00_aoi21x1_0 A1 ) + USE SIGNAL ;\n"
      "    - eco2_ready_n ( spare_c00_aoi21x1_0 Y ) ( u_regs._1107_ A ) + USE SIGNAL ;\n"
      "END NETS"),
     ("spares.def", "( spare_c00_tie0 L ) ( spare_c00_sdfhx1_0 CLK ) ( spare_c00_sdfhx1_0 D ) ( spare_c00_sdfhx1_0 SE )\n"
      "      ( spare_c00_sdfhx1_0 SI ) ( spare_c00_sdfhx1_1 CLK )", "( spare_c00_tie0 L ) ( spare_c00_sdfhx1_1 CLK )"),
     ("spares.def", "( spare_c00_tie1 L ) ( spare_c00_invx1_0 A ) ", "( spare_c00_tie1 L ) "),
     ("spares.def", "( spare_c00_bufx4_0 A ) ( spare_c00_nand2x1_0 A ) ( spare_c00_nand2x1_0 B )", "( spare_c00_bufx4_0 A )"),
     ("spares.def", "( spare_c00_aoi21x1_0 A1 ) ( spare_c00_aoi21x1_0 A2 ) ( spare_c00_aoi21x1_0 B )", "( spare_c00_aoi21x1_0 B )"),
     ("spares.def", "( revision_tielo0 L ) ( revision_gate0 B2 )", "( revision_tiehi0 H ) ( revision_gate0 B2 )"),
     ("spare_map.csv", "spare_c00_nand2x1_0,NAND2x1_ASAP7_75t_R,NAND2x1,RVT,11.556,10.800,spare_c00_low1",
      "spare_c00_nand2x1_0,NAND2x1_ASAP7_75t_R,NAND2x1,RVT,11.556,10.800,-"),
     ("spare_map.csv", "spare_c00_invx1_0,INVx1_ASAP7_75t_R,INVx1,RVT,10.044,10.800,spare_c00_low1",
      "spare_c00_invx1_0,INVx1_ASAP7_75t_R,INVx1,RVT,10.044,10.800,-"),
     ("spare_map.csv", "spare_c00_sdfhx1_0,SDFHx1_ASAP7_75t_R,SDFHx1,RVT,14.904,10.800,spare_c00_low0",
      "spare_c00_sdfhx1_0,SDFHx1_ASAP7_75t_R,SDFHx1,RVT,14.904,10.800,-"),
     ("spare_map.csv", "revision_tiehi0,TIEHIx1_ASAP7_75t_R,revision_tie,RVT,20.790,17.010,open",
      "revision_tiehi0,TIEHIx1_ASAP7_75t_R,revision_tie,RVT,20.790,17.010,revision_bit0"),
     ("spare_map.csv", "revision_tielo0,TIELOx1_ASAP7_75t_R,revision_tie,RVT,20.574,17.010,revision_bit0",
      "revision_tielo0,TIELOx1_ASAP7_75t_R,revision_tie,RVT,20.574,17.010,open"),
     ("scan_chains.txt", "scan_out[0] 10 false", "scan_out[0] 11 false"),
     ("scan_chains.txt", "  u_stream.in_data_q[3]$_DFF_P_\n", "  u_stream.in_data_q[3]$_DFF_P_\n  spare_c00_sdfhx1_0\n")],
)

# Bad cases of spare-check-used-bad, each the ECO-like case with a few edits
ECO_CASES = {
    "used_unlisted": (
        "spare_c00_aoi21x1_0 used in the layout and left out of the used list",
        [("used_spares.csv", "c00,spare_c00_aoi21x1_0,AOI21x1_ASAP7_75t_R,AOI21x1,ready term with one input left tied\n", "")],
    ),
    "used_flop_off_chain": (
        "used spare flop spare_c00_sdfhx1_0 left out of the chain list",
        [("scan_chains.txt", "scan_out[0] 11 false", "scan_out[0] 10 false"),
         ("scan_chains.txt", "  spare_c00_sdfhx1_0\n", "")],
    ),
    "listed_unused": (
        "spare_c01_nand2x1_0 named in the used list while the layout leaves it tied",
        [("used_spares.csv", "c00,spare_c00_sdfhx1_0,", "c01,spare_c01_nand2x1_0,NAND2x1_ASAP7_75t_R,NAND2x1,spare decode\n"
          "c00,spare_c00_sdfhx1_0,")],
    ),
    "used_clock_tied": (
        "CLK of the used spare flop spare_c00_sdfhx1_0 left on its tie net",
        [("spares.def", "( spare_c00_sdfhx1_0 CLK ) + USE CLOCK ;", "+ USE CLOCK ;"),
         ("spares.def", "( spare_c00_tie0 L ) ", "( spare_c00_tie0 L ) ( spare_c00_sdfhx1_0 CLK ) ")],
    ),
}


def edited(case, texts, edits):
    texts = dict(texts)
    for name, old, new in edits:
        if texts[name].count(old) != 1:
            raise ValueError(f"bad_cases: {case}: '{old}' is not found once in {name}")
        texts[name] = texts[name].replace(old, new)
    return texts


def write(folder, texts, title):
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        (folder / name).write_text(f"# {title}\n" + text)


def main():
    parser = argparse.ArgumentParser(description="Write the bad cases of the spare check.")
    parser.add_argument("--out", required=True, type=Path, help="folder for one subfolder per case")
    arguments = parser.parse_args()

    try:
        # Mark every file of a case as a test input
        good = {name: (HERE / name).read_text() for name in FILES}
        for case, (description, edits) in CASES.items():
            write(arguments.out / case, edited(case, good, edits), f"Test input, bad case {case}: {description}")
            print(f"bad_cases: {case}: {description}")

        # Derive the ECO-like case and its bad cases
        eco = edited("eco", {**good, "used_spares.csv": (HERE / "used_spares.csv").read_text()}, ECO[1])
        write(arguments.out / "eco", eco, f"Test input, ECO-like case: {ECO[0]}")
        print(f"bad_cases: eco: {ECO[0]}")
        for case, (description, edits) in ECO_CASES.items():
            write(arguments.out / case, edited(case, eco, edits), f"Test input, bad case {case}: {description}")
            print(f"bad_cases: {case}: {description}")
    except ValueError as error:
        print(error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Equivalence of a gate netlist to the RTL, by gatesyn ref and eqcheck."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Outputs that the RTL ties low and the scan step drives later
SCAN_OUTPUTS = ["scan_out"]
# reg_clk comes from clk through the clock gate in the divider. eqcheck takes only
# top inputs as clocks and refuses the job if it names reg_clk (exit 4).
CLOCKS = ["clk"]
# Layout cells without function
IGNORED_CELLS = ["TAPCELL_*", "FILLER*", "DECAP*"]


def run(command, cwd=None, log=None):
    print("equiv: " + " ".join(str(word) for word in command), flush=True)
    with open(log, "w") if log else open("/dev/null", "w") as stream:
        process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            stream.write(line)
            sys.stdout.write(line)
        return process.wait()


def remove_output_ports(text, ports):
    """Turn the given output ports of the top module into plain wires."""
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.DOTALL)
    if not header:
        raise SystemExit("equiv: no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) == len(names):
        raise SystemExit(f"equiv: the netlist has none of the ports {ports}")
    start, end = header.span(1)
    text = text[:start] + ", ".join(kept) + text[end:]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){port}\s*;",
                              rf"\1wire\2{port};", text, flags=re.MULTILINE)
        if count != 1:
            raise SystemExit(f"equiv: found {count} declarations of output {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--hints", type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("sources", nargs="+", type=Path)
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = args.work.resolve()
    inputs = work / "in"
    results = work / "out"
    for folder in (inputs, results):
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
    (work / "passed").unlink(missing_ok=True)

    manifest = json.loads((args.platform / "manifest.json").read_text())
    libraries = [str((args.platform / name).resolve()) for name in sorted(manifest["files"])
                 if name.startswith("lib/SS/")]
    libraries += [str((args.platform / name).resolve()) for name in sorted(manifest["files"])
                  if name.startswith("lib/macro/")]

    # Write the reference without the scan outputs
    reference = inputs / "ref.v"
    command = ["gatesyn", "ref", "--top", args.top, "-o", str(reference), "--findings", str(inputs / "ref.findings")]
    for library in libraries:
        command += ["--lib", library]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    command += [str(source.resolve()) for source in args.sources]
    if run(command, log=results / "ref.log") != 0:
        print("equiv: FAIL, the reference could not be written")
        return 1
    findings = (inputs / "ref.findings").read_text().split("\n")
    kinds = sorted({line.split()[0] for line in findings if line.strip()})
    print(f"equiv: reference findings {kinds}")
    loose = {"x", "undriven", "full_case", "parallel_case"} & set(kinds)

    # Copy the netlist without the scan outputs
    netlist = remove_output_ports(args.netlist.read_text(), SCAN_OUTPUTS)
    (inputs / "net.v").write_text(netlist)
    if args.hints:
        shutil.copytree(args.hints.resolve(), inputs / "hints")

    # Write the job
    boxes = "in/ref.v.boxes"
    job = [
        "input_paths:",
        f"  - ['in/ref.v', '{boxes}']",
        f"  - ['in/net.v', '{boxes}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in CLOCKS) + "]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "ignored_cells: [" + ", ".join(f"'{cell}'" for cell in IGNORED_CELLS) + "]",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'out/report.json'",
        "log_file: 'out/eqcheck.log'",
    ]
    if args.hints:
        job.append("hints: ['in/hints']")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    # Prove; only exit 0 passes
    status = run(["eqcheck", "--config", "job.yaml"], cwd=work, log=results / "run.log")
    if status == 0:
        (work / "passed").write_text(f"{args.netlist}\n")
        print(f"equiv: PASS, {args.netlist} is equivalent to the RTL")
        return 0
    meaning = {1: "not equivalent", 2: "no answer", 3: "netlist refused", 4: "job refused", 5: "could not run"}
    print(f"equiv: FAIL, eqcheck exit {status} ({meaning.get(status, 'unknown')}); see {results}")
    return 1


if __name__ == "__main__":
    sys.exit(main())

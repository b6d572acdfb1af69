#!/usr/bin/env python3
"""Scan shift testbench for the stitched netlist."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_DIR = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
COMBINATIONAL_MODELS = ("AO", "INVBUF", "OA", "SIMPLE")
VT_SUFFIXES = ("R", "L")


def fail(message):
    print(f"scan_shift: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    """Return a list of chains, each a dict with index, length, inversions and registers.

    A chain starts with a line 'chain INDEX SCAN_IN SCAN_OUT LENGTH POLARITY', where
    POLARITY is 'true' or 'inverted', or with 'chain INDEX' and KEY VALUE pairs
    (scan_in, scan_out, length, inversions). Its registers may follow, one a line.
    """
    chains = []
    current = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace("=", " ").split()
        if words[0].lower() == "chain":
            if len(words) < 2 or not words[1].isdigit():
                fail(f"{path}:{number}: 'chain' needs an index")
            current = {"index": int(words[1]), "registers": [], "line": number}
            fields = words[2:]
            if len(fields) == 4 and fields[2].isdigit():
                if fields[3] not in ("true", "inverted"):
                    fail(f"{path}:{number}: polarity {fields[3]} is neither 'true' nor 'inverted'")
                current.update(scan_in=fields[0], scan_out=fields[1], length=fields[2],
                               inversions=1 if fields[3] == "inverted" else 0)
            elif len(fields) % 2 == 0:
                for key, value in zip(fields[0::2], fields[1::2]):
                    current[key.lower()] = value
            else:
                fail(f"{path}:{number}: expected SCAN_IN SCAN_OUT LENGTH POLARITY or KEY VALUE pairs")
            chains.append(current)
        elif current is None:
            fail(f"{path}:{number}: register listed before any chain")
        else:
            current["registers"].append(words[0])
    if not chains:
        fail(f"{path} lists no chain")
    for chain in chains:
        listed = len(chain["registers"])
        if "length" in chain:
            chain["length"] = int(chain["length"])
            if listed and listed != chain["length"]:
                fail(f"chain {chain['index']}: length {chain['length']} but {listed} registers listed")
        elif listed:
            chain["length"] = listed
        else:
            fail(f"chain {chain['index']}: no length and no registers")
        if "inversions" not in chain:
            fail(f"chain {chain['index']}: no inversion count")
        chain["inversions"] = int(chain["inversions"])
        chain.setdefault("scan_in", f"scan_in[{chain['index']}]")
        chain.setdefault("scan_out", f"scan_out[{chain['index']}]")
        if chain["length"] < 1:
            fail(f"chain {chain['index']}: empty")
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(len(chains))):
        fail(f"chain indices {indices} are not 0 to {len(chains) - 1}")
    return sorted(chains, key=lambda chain: chain["index"])


def netlist_from_def(def_path, out_dir, platform_tcl):
    """Write the DEF's netlist as Verilog with OpenROAD and return its path."""
    if not Path(platform_tcl).is_file():
        fail(f"no platform file list {platform_tcl}")
    netlist = out_dir / "netlist.v"
    script = out_dir / "write_netlist.tcl"
    script.write_text(
        f"source {{{platform_tcl}}}\n"
        "foreach lef [concat $platform_tech_lef $platform_sc_lefs $platform_macro_lefs] { read_lef $lef }\n"
        f"read_def {{{def_path}}}\n"
        f"write_verilog {{{netlist}}}\n"
    )
    print(f"scan_shift: writing the netlist of {def_path}")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True)
    (out_dir / "write_netlist.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.is_file():
        fail(f"openroad could not write the netlist, see {out_dir / 'write_netlist.log'}")
    return netlist


def read_netlist(path, top):
    """Return the top module's ports {name: (direction, width)} and the cell types used."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.DOTALL):
        modules[match.group(1)] = match.group(2)
    if top not in modules:
        fail(f"no module {top} in {path}")
    body = modules[top]
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
        direction, _, msb, lsb, names = match.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    cell_types = set()
    for body in modules.values():
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.MULTILINE):
            cell_types.add(match.group(1))
    cell_types -= {"module", "input", "output", "inout", "wire", "assign", "reg"}
    return ports, cell_types - set(modules)


def strip_primitives(text):
    return re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.DOTALL | re.MULTILINE)


SEQUENTIAL_TEMPLATES = {
    # scan flops, output inverted
    "SDFH": ("(QN, D, SE, SI, CLK)", "output reg QN; input D, SE, SI, CLK;",
             "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    "SDFL": ("(QN, D, SE, SI, CLK)", "output reg QN; input D, SE, SI, CLK;",
             "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    "DFFHQN": ("(QN, D, CLK)", "output reg QN; input D, CLK;", "always @(posedge CLK) QN <= ~D;"),
    "DFFLQN": ("(QN, D, CLK)", "output reg QN; input D, CLK;", "always @(negedge CLK) QN <= ~D;"),
    "DFFHQ": ("(Q, D, CLK)", "output reg Q; input D, CLK;", "always @(posedge CLK) Q <= D;"),
    "DFFLQ": ("(Q, D, CLK)", "output reg Q; input D, CLK;", "always @(negedge CLK) Q <= D;"),
    # latches, transparent high and low
    "DHL": ("(Q, D, CLK)", "output reg Q; input D, CLK;", "always @(CLK or D) if (CLK) Q <= D;"),
    "DLL": ("(Q, D, CLK)", "output reg Q; input D, CLK;", "always @(CLK or D) if (!CLK) Q <= D;"),
    # clock gate with its latch open while the clock is low
    "ICG": ("(GCLK, ENA, SE, CLK)", "output GCLK; input ENA, SE, CLK; reg open;",
            "always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;"),
}
SEQUENTIAL_SIZES = {
    "SDFH": ["x1", "x2", "x3", "x4"],
    "SDFL": ["x1", "x2", "x3", "x4"],
    "DFFHQN": ["x1", "x2", "x3"],
    "DFFLQN": ["x1", "x2", "x3"],
    "DFFHQ": ["x4"],
    "DFFLQ": ["x4"],
    "DHL": ["x1", "x2", "x3"],
    "DLL": ["x1", "x2", "x3"],
    "ICG": ["x1", "x2", "x2p67DC", "x3", "x4DC", "x4", "x5", "x5p33DC", "x6p67DC", "x8DC"],
}
PHYSICAL_CELLS = ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]


def write_cell_models(out_dir):
    """Write the cell models for both Vt flavours and return their paths."""
    cells = out_dir / "cells"
    cells.mkdir(parents=True, exist_ok=True)
    paths = []

    # copy the kit's combinational models, one copy a flavour
    for group in COMBINATIONAL_MODELS:
        sources = sorted(CELL_DIR.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if not sources:
            fail(f"no {group} models in {CELL_DIR}")
        text = strip_primitives(sources[0].read_text())
        for suffix in VT_SUFFIXES:
            path = cells / f"{group}_{suffix}.v"
            path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            paths.append(path)

    # Register and latch models update by non-blocking assignment. The kit's own
    # models update through primitives in the active region, so a register behind a
    # deeper clock-tree branch could take the new value of its neighbour in zero delay.
    lines = ["`timescale 1ns/1ps"]
    for kind, sizes in SEQUENTIAL_SIZES.items():
        ports, declarations, behaviour = SEQUENTIAL_TEMPLATES[kind]
        for size in sizes:
            for suffix in VT_SUFFIXES:
                lines.append(f"module {kind}{size}_ASAP7_75t_{suffix} {ports};\n  {declarations}\n  {behaviour}\nendmodule")
    for name in PHYSICAL_CELLS:
        for suffix in VT_SUFFIXES:
            lines.append(f"module {name}_ASAP7_75t_{suffix};\nendmodule")
    path = cells / "sequential.v"
    path.write_text("\n".join(lines) + "\n")
    paths.append(path)
    return paths


def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.MULTILINE))
    return names


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def write_bench(path, top, ports, chains, extra_cycles, period_ns, functional_inputs):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    for required in ("clk", "scan_en"):
        if required not in ports:
            fail(f"{top} has no port {required}")

    declarations = []
    connections = []
    drives = []
    scan_in_bases = {port_base(chain["scan_in"]) for chain in chains}
    scan_out_bases = {port_base(chain["scan_out"]) for chain in chains}
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  logic {vector}{name};")
        connections.append(f"    .{name}({name})")
        if direction == "input" and name not in ("clk", "scan_en") and name not in scan_in_bases:
            value = "'x" if functional_inputs == "x" else "'0"
            drives.append(f"    {name} = {value};")

    scan_in_assign = "\n".join(
        f"      {chain['scan_in']} = pattern[{chain['index']}][cycle];" for chain in chains)
    scan_out_read = "\n".join(
        f"      observed[{chain['index']}] = {chain['scan_out']};" for chain in chains)
    unused = sorted(scan_out_bases - set(ports)) + sorted(scan_in_bases - set(ports))
    if unused:
        fail(f"{top} has no port {', '.join(unused)}")

    path.write_text(f"""// Generated by scripts/scan_shift.py; do not edit.

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTS [CHAINS] = '{{{inverts}}};
  localparam int CYCLES = {longest} + {extra_cycles};
  localparam real PERIOD = {period_ns};

{chr(10).join(declarations)}

  {top} dut (
{("," + chr(10)).join(connections)}
  );

  bit pattern [CHAINS][CYCLES];
  logic observed [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int failures = 0;

  initial begin
    logic expected;

    // draw the patterns
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < CYCLES; cycle++)
        pattern[chain][cycle] = $urandom_range(1);

    // functional inputs take no part in the shift
{chr(10).join(drives)}
    clk = 1'b0;
    scan_en = 1'b1;
    $display("scan_shift: %0d chains, %0d shift cycles at %0.1f ns", CHAINS, CYCLES, PERIOD);
    #(PERIOD);

    // shift, comparing each chain once its own length has passed
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
{scan_in_assign}
      #(PERIOD / 4);
{scan_out_read}
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTS[chain];
          compared[chain]++;
          if ($isunknown(observed[chain])) begin
            unknowns[chain]++;
            if (unknowns[chain] <= 3)
              $display("scan_shift: chain %0d cycle %0d: scan_out is %b", chain, cycle, observed[chain]);
          end
          else if (observed[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("scan_shift: chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle,
                       observed[chain], expected);
          end
        end
      end
      #(PERIOD / 4);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end

    // report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d inversions %0s: %0d bits compared, %0d mismatches, %0d unknown",
               chain, LENGTH[chain], INVERTS[chain] ? "odd" : "even", compared[chain], mismatches[chain],
               unknowns[chain]);
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || compared[chain] == 0)
        failures++;
    end
    if (failures != 0)
      $fatal(1, "scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
""")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="stitched netlist (Verilog)")
    source.add_argument("--def", dest="def_file", type=Path, help="stitched layout (DEF)")
    parser.add_argument("--chains", type=Path, required=True, help="chain list")
    parser.add_argument("--out", type=Path, required=True, help="work folder")
    parser.add_argument("--top", default="cottbus_dpr")
    parser.add_argument("--platform-tcl", type=Path, default=ROOT / "build" / "platform" / "platform.tcl")
    parser.add_argument("--model", type=Path, action="append",
                        help="macro model (default: sim/fakeram_*.sv)")
    parser.add_argument("--extra-cycles", type=int, default=256,
                        help="shift cycles beyond the longest chain")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--functional-inputs", choices=("x", "zero"), default="x")
    parser.add_argument("--expected-chains", type=int, default=8)
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # read the chains
    if not args.chains.is_file():
        fail(f"no chain list {args.chains}")
    chains = read_chains(args.chains)
    if len(chains) != args.expected_chains:
        fail(f"{len(chains)} chains in {args.chains}, expected {args.expected_chains}")
    lengths = [chain["length"] for chain in chains]
    print(f"scan_shift: {len(chains)} chains of {min(lengths)} to {max(lengths)} registers")

    # read the netlist
    if args.def_file:
        if not args.def_file.is_file():
            fail(f"no layout {args.def_file}")
        netlist = netlist_from_def(args.def_file.resolve(), out, args.platform_tcl)
    else:
        if not args.netlist.is_file():
            fail(f"no netlist {args.netlist}")
        netlist = args.netlist.resolve()
    ports, cell_types = read_netlist(netlist, args.top)
    print(f"scan_shift: {netlist.name} has {len(ports)} ports and {len(cell_types)} cell types")

    # gather the models and check that every cell has one
    models = args.model or sorted((ROOT / "sim").glob("fakeram_*.sv"))
    if not models:
        fail("no macro models")
    for model in models:
        if not model.is_file():
            fail(f"no macro model {model}")
    cell_models = write_cell_models(out)
    missing = sorted(cell_types - module_names(cell_models + list(models)))
    if missing:
        fail("no model for " + ", ".join(missing))

    # write the bench and the file list
    bench = out / "scan_shift_tb.sv"
    write_bench(bench, args.top, ports, chains, args.extra_cycles, args.period_ns, args.functional_inputs)
    file_list = out / "files.f"
    lines = [f"-v {path}" for path in cell_models]
    lines += [str(model.resolve()) for model in models]
    lines += [str(netlist), str(bench)]
    file_list.write_text("\n".join(lines) + "\n")
    print(f"scan_shift: wrote {bench} and {file_list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

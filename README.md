# Cottbus-DPR

Cottbus-DPR is the dual-pixel Bayer reconstruction block of a camera SoC's image
signal processor. It takes stripes of up to 512 columns from the readout DMA at two
pixels per cycle, applies lens shading to the left and right half of every pixel,
measures the disparity between the halves of every Bayer quad with a running SAD over
17 candidates, and sends demosaic summed pixels in which defocused quads are smoothed
by a guided filter. It is implemented in ASAP7 with the RVT and LVT libraries only
(no SLVT) at 800 MHz, as one flat block of about 33,000 cells and seven SRAM macros.

![placed layout](runs/placed.png)

**Status: not signed off.** The design is placed, with its clock tree built; routing
and the whole sign-off run are open (see the table and `signoff/pending`).

## Targets

| Target | Specification | Measured | From | Status |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, setup uncertainty 35 ps | placed WNS 0, worst path +118 ps (ideal clocks) | placement, commit 8c3d5ea | open until routed sign-off |
| Hold at FF | uncertainty 8 ps | +11 ps after the tree (estimated wires) | clock tree, commit 8c3d5ea | open until routed sign-off |
| Register clock | core / 2, synchronous | generated clock on the divider's gate | constraints | met by construction |
| Insertion delay | 350 ps (clk), 420 ps (reg_clk) | 237 to 257 ps on clk, estimated wires | clock tree, commit 8c3d5ea | open until routed |
| Skew | 80 ps | 20.8 ps at registers, 78.7 ps with SRAM clock pins | clock tree, commit 8c3d5ea | open until routed |
| Port budgets | in 500 ps / out 600 ps pixel, 1.1 / 1.2 ns AXI | in the constraints; early sign-off passes | constraints | open until routed |
| Scan | 8 balanced chains, shift at 100 MHz | 8 chains of 929 to 930 flops; shift simulation passes | placement | met |
| Outline | 2:1 at 54% starting utilization | 216.81 x 108.27 um at 54.06% | floorplan | met |
| Layers | signals M1 to M7, supply M8 and M9 | in the flow settings; floorplan check passes | placement | open until routed |
| Static IR drop | 2% per rail | not run | | open |
| Vt mix | no SLVT, RVT at least 30% of logic cells | 0 SLVT, 80.3% RVT (synthesis); 77.6% (placed) | synthesis and placement | met so far |
| Throughput | at least 1,995 pixels per 1,000 cycles | 2,000 | bench `workload`, commit 5cbc745 | met |
| Latency | two lines plus at most 40 cycles | two lines plus 31 cycles, every row | bench `workload`, commit 5cbc745 | met |
| Size | about 50,000 cells (estimate) | 33,129 cells at 17 candidates, the range's top | synthesis, commit 5cbc745 | corrected, not padded |

Final Vt mix: to be stated from the signed-off netlist; at placement 77.6% RVT,
22.4% LVT, no SLVT.

Flat timing across a hierarchy does not apply: the block is hardened as one flat
level with no partitions, and its sign-off timing is already flat.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the model's self-checks, the sign-off bench with mutants, synthesis, the flow
through placement with the floorplan and scan-plan check, the early sign-off of the
placed layout, equivalence of the placed netlist with the RTL and the Vt check, and
the bad-input runs of the project's own checks.

Other targets: `make synth`, `make equiv`, `make place`, `make cts`, `make
fourstate`, `make scan-shift`, `make clock-check`, `make vt-check`.

`build/` holds every result; it is never committed. Each stage reruns when the
content of its inputs changes.

## Tools

The project needs, on the path: the team's synthesis, place-and-route, simulation
and equivalence tools (see `tools/README.rst`, which names them with their versions
and the steps each runs), OpenROAD and KLayout for pictures and the GDS merge,
Verilator for the testbench, Yosys, Python 3 with NumPy, and the installed `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run
signoff/cottbus_dpr.toml` is signed off.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | the project's simulation models of the SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases, bad inputs of the own checks, four-state bench |
| `constraints/` | SDC by mode |
| `flow/` | platform set-up and layout stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | interface, processing, plan, integration notes, design review |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |

# Cottbus-DPR

Cottbus-DPR is the dual-pixel Bayer reconstruction block of a camera SoC's image
signal processor. It takes stripes of up to 512 columns from the readout DMA at two
pixels per cycle, applies lens shading to the left and right half of every pixel,
measures the disparity between the halves of every Bayer quad with a running SAD over
17 candidates, and sends demosaic summed pixels in which defocused quads are smoothed
by a guided filter, and counts the defocused quads of every frame for autofocus
firmware. It is implemented in ASAP7 with the RVT and LVT libraries only (no SLVT) at
800 MHz, as one flat block of about 33,000 cells and seven SRAM macros.

![routed layout](runs/final.png)

**Status: signed off, release 1.1.** Release 1.1 is release 1.0 with ECO 1, the
read-only register `DEFOCUS_COUNT` and identifier 0x44505202, made as a functional ECO
on release 1.0's routed database (`runs/11_eco1.rst`). `make signoff` from a clean
checkout of commit 02a9644 (tagged `v1.1`) rebuilds release 1.0, applies the ECO, and
ends in SIGNOFF PASS for both configurations (`signoff/cottbus_dpr.toml` and
`signoff/cottbus_dpr_eco1.toml`) with every own check passing on both layouts;
`signoff run signoff/cottbus_dpr_eco1.toml --release` passes on the ECO layout. The
release note is `doc/release_1.1.rst`. Release 1.0 (commit b4d87c9, `v1.0`,
`doc/release_1.0.rst`) is still built and signed off by the same `make signoff`; its
RTL and bench are locked, and the ECO's changes live as patches in `eco/`. Nothing is
open.

## Targets

Figures are those of release 1.1, from the clean-checkout `make signoff` of commit
02a9644; where release 1.0 (commit b4d87c9) differs, its figure follows in brackets.

| Target | Specification | Measured | From | Status |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, setup uncertainty 35 ps | setup slack +107.3 ps (func SS) | sign-off `slack` | met |
| Hold at FF | uncertainty 8 ps | hold slack +6.9 ps in func and in shift (FF) | sign-off `slack` | met |
| ECO paths | the same clock | worst setup through an ECO cell +307.8 ps (SS), worst hold +20.8 ps (FF) | worst-path report on the ECO's sign-off parasitics | met |
| ECO frozen | ports, pins, pin order, outline, placement of release 1.0 kept; no cell moved | 292 cells added (240 of the patch, 52 repair buffers), 0 removed, 0 resized, 0 moved; 407 nets rerouted | sign-off `frozen`, `goals` | met |
| Register clock | core / 2, synchronous | generated clock on the divider's gate, edges 2.5 ns apart from reset | constraints, bench `reset` | met |
| Insertion delay | 350 ps (clk), 420 ps (reg_clk) | 239.8 ps max on clk, 231.4 ps on reg_clk, SS (239.7, 231.2) | own clock script | met |
| Skew | 80 ps | 25.3 ps (own script, SS); 25.1 ps (sign-off) | own clock script, sign-off `clocks` | met |
| Port registers against mean arrival | 30 ps | 13.1 ps | own clock script | met |
| Port budgets | in 500 ps / out 600 ps pixel, 1.1 / 1.2 ns AXI | in the constraints, held by sign-off `sdc`; hand-off SDC reads alone | sign-off `sdc`, `slack`, own hand-off check | met |
| Scan | 8 balanced chains, shift at 100 MHz | 8 chains of 935 to 936 flops (929 to 930); shift simulation of every chain passes on the routed netlist | own scan-shift script | met |
| Outline | 2:1 at 54% starting utilization, fixed at RTL freeze | 216.81 x 108.27 um (23,474 um2) at 54.06%; 56.3% routed (56.1%) | floorplan settings and check, sign-off `goals`, `placement` | met |
| Layers | signals M1 to M7, supply M8 and M9 | no signal wire above M7 | sign-off `routing` | met |
| Clock wiring | double spacing on the trunk (plan) | 1,124.5 um of trunk on M5 and M6, all at the rule | own clock wire script | met |
| Static IR drop | 2% per rail | 1.23% (8.6 mV) worst rail, macros at 3 and 5 mW | sign-off `ir` | met (estimate: typical-only SRAM views) |
| Power | | 56.4 mW on the workload at TT (56.3) | sign-off `power` | estimate |
| DRC and LVS | kit deck, no class beyond a stock block's | 0 violations; LVS clean | sign-off `drc`, `lvs` | met |
| Vt mix | no SLVT, RVT at least 30% of logic cells | 0 SLVT, 86.7% RVT, 13.3% LVT of 36,828 logic cells (86.6% of 36,536) | own Vt script on every netlist | met |
| Throughput | at least 1,995 pixels per 1,000 cycles | 2,000 | bench `workload` | met |
| Latency | two lines plus at most 40 cycles | two lines plus 31 cycles, every row | bench `workload` | met |
| Verification | bench, coverage 90%, mutants 26 of 30 | bench, gate simulation, coverage and mutants pass in both configurations; release 1.1: 28 of 30 with the extra benches, 26 of 30 at a release (release 1.0: 28, and 27 at a release), 20 of 20 control | sign-off `bench`, `gatesim`, `coverage`, `mutants` | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | every view of both releases built and read back alone; func timing equal to sign-off's | own hand-off check | met |
| Size | about 50,000 cells (estimate) | 33,122 cells at 17 candidates, the range's top | synthesis | corrected, not padded |

**Final Vt mix (release 1.1):** 31,944 RVT (86.7%) and 4,884 LVT (13.3%) of 36,828
logic cells, no SLVT cell; the ECO's cells are all RVT. Release 1.0: 31,652 RVT
(86.6%) and 4,884 LVT of 36,536. Taps and filler cells are counted apart.

Flat timing across a hierarchy does not apply: the block is hardened as one flat
level with no partitions, and its sign-off timing is already flat.

Two mutants survive that no test can see: the reset of one SRAM wrapper's read flag is
overwritten within the 8-cycle reset, and the reset value of a search window mark is
shifted out before any output row exists. The stored disparity field of the
line-buffer words, which no port shows, is compared with the model by a probe in the
macro model (`runs/10_stored_disparity.rst`). In release 1.1 the count's bits 12 to 21
are shown only by a 512 x 32,766 frame, which runs as an extra bench; at a release the
sign-off counts the design's own bench alone, where that mutant survives. The hand-off check cannot compare shift
mode timing in OpenSTA, whose reading of the kit's clock gates leaves most registers
unclocked with `scan_en` at 1; it compares the constraints there (`doc/integration.rst`).

## Using the repository

The test command, which CI runs, is

    make ci

It runs the model's self-checks (release and patched), the sign-off bench with
mutants of both configurations, synthesis, the flow through placement with the
floorplan and scan-plan check, the early sign-off of the placed layout, equivalence of
the placed netlist with the RTL and the Vt check, and the bad-input runs of the
project's own checks.

Other targets: `make signoff` (every level to GDS for release 1.0 and the ECO, both
sign-off runs, the own checks of both layouts, the hand-off checks and the worst-path
tables), `make eco1` (the patched copy, its synthesis, the ECO stage and its picture),
`make own-checks-eco1`, `make handoff-eco1`, `make worst-paths-eco1`, `make routed`, `make handoff`,
`make handoff-check`, `make synth`, `make equiv`, `make place`, `make cts`,
`make fourstate`, `make scan-shift`, `make clock-check`, `make clock-wires`,
`make vt-check`, `make store-check`, `make worst-paths`.

`build/` holds every result; it is never committed. Each stage reruns when the
content of its inputs changes.

## Tools

The project needs, on the path: the team's synthesis, place-and-route, simulation
and equivalence tools (see `tools/README.rst`, which names them with their versions
and the steps each runs), OpenROAD and KLayout for pictures and the GDS merge,
Verilator for the testbench, Yosys, Python 3 with NumPy, and the installed `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run
signoff/cottbus_dpr.toml` (release 1.0) and `signoff run signoff/cottbus_dpr_eco1.toml`
(release 1.1) is signed off.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (release 1.0, locked) |
| `eco/` | ECO 1: RTL, bench and model patches, the netlist patch module, its design description |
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

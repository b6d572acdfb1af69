# Cottbus-DPR

Cottbus-DPR is the dual-pixel Bayer reconstruction block of a camera SoC's image
signal processor. It takes stripes of up to 512 columns from the readout DMA at two
pixels per cycle, applies lens shading to the left and right half of every pixel,
measures the disparity between the halves of every Bayer quad with a running SAD over
17 candidates, and sends demosaic summed pixels in which defocused quads are smoothed
by a guided filter. It is implemented in ASAP7 with the RVT and LVT libraries only
(no SLVT) at 800 MHz, as one flat block of about 33,000 cells and seven SRAM macros.

![routed layout](runs/final.png)

**Status: signed off, release 1.0.** `make signoff` from a clean checkout of commit
b4d87c9 (tagged `v1.0`) ends in SIGNOFF PASS with every own check passing, and
`signoff run signoff/cottbus_dpr.toml --release` passes on the same layout; the release
note is `doc/release_1.0.rst`. The RTL is frozen at commit 377250a, and the outline is
fixed at 216.81 x 108.27 um in the floorplan settings. Nothing is open.

## Targets

Figures are from the clean-checkout `make signoff` of commit b4d87c9.

| Target | Specification | Measured | From | Status |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, setup uncertainty 35 ps | setup slack +107.3 ps (func SS) | sign-off `slack` | met |
| Hold at FF | uncertainty 8 ps | hold slack +6.9 ps in func and in shift (FF) | sign-off `slack` | met |
| Register clock | core / 2, synchronous | generated clock on the divider's gate, edges 2.5 ns apart from reset | constraints, bench `reset` | met |
| Insertion delay | 350 ps (clk), 420 ps (reg_clk) | 239.7 ps max on clk, 231.2 ps on reg_clk, SS | own clock script | met |
| Skew | 80 ps | 25.3 ps (own script, SS); 25.1 ps (sign-off) | own clock script, sign-off `clocks` | met |
| Port registers against mean arrival | 30 ps | 13.1 ps | own clock script | met |
| Port budgets | in 500 ps / out 600 ps pixel, 1.1 / 1.2 ns AXI | in the constraints, held by sign-off `sdc`; hand-off SDC reads alone | sign-off `sdc`, `slack`, own hand-off check | met |
| Scan | 8 balanced chains, shift at 100 MHz | 8 chains of 929 to 930 flops; shift simulation of every chain passes on the routed netlist | own scan-shift script | met |
| Outline | 2:1 at 54% starting utilization, fixed at RTL freeze | 216.81 x 108.27 um (23,474 um2) at 54.06%; 56.1% routed | floorplan settings and check, sign-off `goals`, `placement` | met |
| Layers | signals M1 to M7, supply M8 and M9 | no signal wire above M7 | sign-off `routing` | met |
| Clock wiring | double spacing on the trunk (plan) | 1,124.5 um of trunk on M5 and M6, all at the rule | own clock wire script | met |
| Static IR drop | 2% per rail | 1.23% (8.6 mV) worst rail, macros at 3 and 5 mW | sign-off `ir` | met (estimate: typical-only SRAM views) |
| Power | | 56.3 mW on the workload at TT | sign-off `power` | estimate |
| DRC and LVS | kit deck, no class beyond a stock block's | 0 violations; LVS clean | sign-off `drc`, `lvs` | met |
| Vt mix | no SLVT, RVT at least 30% of logic cells | 0 SLVT, 86.6% RVT, 13.4% LVT of 36,536 logic cells | own Vt script on every netlist | met |
| Throughput | at least 1,995 pixels per 1,000 cycles | 2,000 | bench `workload` | met |
| Latency | two lines plus at most 40 cycles | two lines plus 31 cycles, every row | bench `workload` | met |
| Verification | bench, coverage 90%, mutants 26 of 30 | bench, gate simulation, coverage and mutants (28 of 30 with the line-buffer probe, 27 of 30 at a release, 20 of 20 control) pass | sign-off `bench`, `gatesim`, `coverage`, `mutants` | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | every view built and read back alone; func timing equal to sign-off's | own hand-off check | met |
| Size | about 50,000 cells (estimate) | 33,122 cells at 17 candidates, the range's top | synthesis | corrected, not padded |

**Final Vt mix:** 31,652 RVT (86.6%) and 4,884 LVT (13.4%) of 36,536 logic cells, no
SLVT cell; taps and filler cells are counted apart.

Flat timing across a hierarchy does not apply: the block is hardened as one flat
level with no partitions, and its sign-off timing is already flat.

Two mutants survive that no test can see: the reset of one SRAM wrapper's read flag is
overwritten within the 8-cycle reset, and the reset value of a search window mark is
shifted out before any output row exists. The stored disparity field of the
line-buffer words, which no port shows, is compared with the model by a probe in the
macro model (`runs/10_stored_disparity.rst`). The hand-off check cannot compare shift
mode timing in OpenSTA, whose reading of the kit's clock gates leaves most registers
unclocked with `scan_en` at 1; it compares the constraints there (`doc/integration.rst`).

## Using the repository

The test command, which CI runs, is

    make ci

It runs the model's self-checks, the sign-off bench with mutants, synthesis, the flow
through placement with the floorplan and scan-plan check, the early sign-off of the
placed layout, equivalence of the placed netlist with the RTL and the Vt check, and
the bad-input runs of the project's own checks.

Other targets: `make signoff` (every level to GDS, the sign-off run, the own checks,
the hand-off check and the worst-path tables), `make routed`, `make handoff`,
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

# Cottbus-DPR

Cottbus-DPR is the dual-pixel Bayer reconstruction block of a camera SoC's image
signal processor. It takes stripes of up to 512 columns from the readout DMA at two
pixels per cycle, applies lens shading to the left and right half of every pixel,
measures the disparity between the halves of every Bayer quad with a running SAD over
17 candidates, and sends demosaic summed pixels in which defocused quads are smoothed
by a guided filter, and counts the defocused quads of every frame for autofocus
firmware. It is implemented in ASAP7 with the RVT and LVT libraries only (no SLVT) at
800 MHz, as a 900 MHz grade on the same footprint, as a compact 800 MHz part on 80%
of that area, and as a low-power part on the compact footprint. Each is one flat block
of about 33,000 to 35,000 cells and seven SRAM macros, hardened without partitions, so
its sign-off timing is already flat.

![routed layout of the low-power part, release 1.6](runs/low_power.png)

*Routed layout of the low-power part, release 1.6 (commit 0a1cbba):
the seven SRAM macros in pairs along the north edge, each with its clock gate on its
pin side, pixel inputs on the west edge, pixel outputs on the east edge, clock,
register port and scan on the south edge.*

**Status: signed off, release 1.6** (commit 0a1cbba, tagged `v1.6`). The low-power
part is release 1.3's function at the ports at 800 MHz on the compact part's outline,
pins and pin order, with each SRAM clocked through a gate of its own only when accessed
and each shading table read only where its address changes. It draws 49.80 mW on the
workload at TT, 11.5% below the compact part's 56.25 mW. A clean-checkout `make
signoff` of that commit rebuilds releases 1.0 to 1.5 with their routed DEFs equal to the
record `runs/release_defs.txt`, and ends in SIGNOFF PASS for all seven configurations
with every own check passing, in 204 minutes. The low-power layout also passes
`signoff run` with `--release`. The RTL and bench are locked at release 1.0, with ECOs 1
and 2 as patches in `eco/` and the low-power patches in `low_power/`. No sign-off item is
pending.

<!-- target table of the latest part -->
## Targets of the low-power part (release 1.6)

Figures from the clean-checkout `make signoff` of commit 0a1cbba, whose low-power layout
is byte for byte that of the development run in `runs/16_low_power.rst`.

| Target | Specification | Measured | From | Status |
|---|---|---|---|---|
| Power | at most 53.4 mW on the workload at TT | 49.80 mW (release 1.5 56.25 mW; 6.45 mW saved: macro clock gates 3.38, table-read rule 3.00); 25 mW of it the macros' fixed share | sign-off `power`, `goals` | met (estimate) |
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, setup uncertainty 35 ps | setup slack +32.6 ps (func SS) after leakage recovery to a 25 ps margin (+81.3 ps before); enables of the macro gates +322.5 ps | sign-off `slack`, worst paths | met |
| Hold at FF | uncertainty 8 ps | +9.7 ps in func and in shift; hold buffers RVT, 1,683 (release 1.5 1,594): 972 at SRAM inputs (66), 292 on scan connections (976) | sign-off `slack`, hold classes | met |
| Macro clocks | each gate and macro pin within the skew; pin slew 60 ps at TT, Liberty's 227 ps at SS | gates 19 to 38 ps before the registers' mean at SS, macro pins +2 to +22 ps; skew over registers, gates and macro pins 59.7 ps (SS), 29.6 ps (FF); pin slew 22.7 ps TT, 34.1 ps SS | own clock check | met |
| Insertion delay | 350 ps (clk), 420 ps (reg_clk) | 241.0 ps on clk (a macro pin), 226.2 ps on reg_clk (SS); mean arrival of clk 209.5 ps at SS, 128.8 ps at FF (sign-off) | own clock check | met |
| Skew | 80 ps | 23.3 ps registers (own, SS), 22.0 ps (sign-off); port registers within 9.9 ps of the mean | own clock check, sign-off `clocks` | met |
| Footprint | the compact part's ports, pins, pin order and outline | 0 changes each; 175.878 x 106.650 um = 18,757 um2 | sign-off `frozen`, `goals` | met |
| Utilization | 68.1 +- 1% at start, at most 74% routed | 68.18% at start, 70.4% routed | floorplan check, utilization script | met |
| Function | release 1.3's at the ports; `ID` 0x44505203, `LATENCY_EXCESS` 31 | release 1.3's bench passes the patched RTL; two lines plus 31 cycles, 2,000 pixels per 1,000 cycles | sign-off `bench`, `goals` | met |
| Table reads and gated clocks | 16 or 17 reads per 512-column row; a macro clock edge only with an access | 17 even, 16 odd; edges equal accesses in every row; 8 of 8 faults and 119 of 119 patch mutants caught | own bench | met |
| Static IR drop | 2% per rail | 1.18% VDD (8.2 mV), 1.17% VSS; SoC keeps 0.82% | sign-off `ir` | met (estimate) |
| Leakage | recovered after closure | standard cells 9.57 uW at TT (11.74 uW before recovery; release 1.5 9.36 uW) | leakage report | reported |
| Vt mix | no SLVT, RVT at least 30% | 0 SLVT, 94.6% RVT of 36,949 logic cells (release 1.5 95.1%) | own Vt check on every netlist | met |
| Scan | 8 balanced chains, ordered by clock leaf after the tree | 935 to 936 flops; 6,109 of 7,475 connections within one leaf (3,815 before); shift passes on all 8 | own scan-shift check | met |
| Spare cells | every register within 30 um of a cluster holding every kind; `ID[7:0]` 0x03 | 28 clusters, 56 flops, worst reach 28.2 um; 0x03 | own spare check | met |
| DRC and LVS | kit deck | 0 violations; LVS clean | sign-off `drc`, `lvs` | met |
| Verification | bench, coverage 90%, mutants 26 of 30 | coverage 100% lines, 99.7% branches; mutants 28 of 30, 20 of 20 control; equivalence with the part's synthesis | sign-off | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, spare map, IR figures | built from the layout and read back, LEF pins at the stated pitch of each edge | own hand-off check | met |
| Releases 1.0 to 1.5 unchanged | routed DEFs as released | all six equal to `runs/release_defs.txt` | `make def-check` | met |

## Releases

| Part | Release | Commit | Sign-off configuration | Figures |
|---|---|---|---|---|
| 800 MHz part | 1.0 | b4d87c9 | `signoff/cottbus_dpr.toml` | [release note](doc/release_1.0.rst), [sign-off](runs/04_signoff.rst), [worst paths](runs/09_worst_paths.rst) |
| 800 MHz part, ECO 1 | 1.1 | 02a9644 | `signoff/cottbus_dpr_eco1.toml` | [release note](doc/release_1.1.rst), [run record](runs/11_eco1.rst) |
| 800 MHz part, spare cells | 1.2 | 3305e97 | `signoff/cottbus_dpr_spares.toml` | [release note](doc/release_1.2.rst), [run record](runs/12_spares.rst) |
| 800 MHz part, ECO 2 | 1.3 | cbd0d4c | `signoff/cottbus_dpr_eco2.toml` | [release note](doc/release_1.3.rst), [run record](runs/13_eco2.rst) |
| 900 MHz grade | 1.4 | d2c0b7a | `signoff/cottbus_dpr_900.toml` | [release note](doc/release_1.4.rst), [run record](runs/14_grade900.rst) |
| Compact part | 1.5 | 5cd990c | `signoff/cottbus_dpr_compact.toml` | [release note](doc/release_1.5.rst), [run record](runs/15_compact.rst) |
| Low-power part | 1.6 | 0a1cbba | `signoff/cottbus_dpr_low_power.toml` | [release note](doc/release_1.6.rst), [run record](runs/16_low_power.rst) |

Each release is tagged `v1.N`, and its note holds its part's full target table (release
1.3's for the 800 MHz part).

## Using the repository

CI runs `make ci`: the model's self-checks, the sign-off benches with their mutants,
the abandoned-frame bench and its fault, the low-power bench with its faults and the
mutants of the low-power patch, synthesis, the flow through placement with its checks,
the early sign-off, equivalence, the Vt check and the bad-input runs of the own checks.
`make signoff` builds every release to GDS, checks the DEF record of releases 1.0 to
1.5 and runs the seven sign-off configurations with the own, hand-off and worst-path
checks of every layout. Each part builds alone with `make eco1`, `make spares`, `make
eco2`, `make grade900`, `make compact` or `make low-power`, and `make synth`, `make
equiv`, `make routed`, `make def-check`, `make low-power-bench` and `make
power-readings-low-power` are often used alone; the Makefile lists the rest. Results go to `build/`, which is never committed, and
each stage reruns when the content of its inputs changes.

## Tools

The project needs, on the path: the team's synthesis, place-and-route, simulation and
equivalence tools, OpenROAD and KLayout for pictures and the GDS merge, Verilator for
the testbench, Yosys, Python 3 with NumPy, and the installed `signoff` command, which
is the project's sign-off. `tools/README.rst` gives their versions and which tool runs
each step. Only `SIGNOFF PASS` from `signoff run` on a release's configuration (table
above) is signed off.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (release 1.0, locked) |
| `eco/` | ECO 1's RTL, bench and model patches, netlist patch and design description; ECO 2's in `eco/eco2/` |
| `low_power/` | the low-power patches, their make include and design description |
| `sim/` | simulation models of the SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases, bad inputs of the own checks, the four-state and abandoned-frame benches, the low-power part's tests (`tests/low_power/`) |
| `grade900/` | the 900 MHz grade's design description (generated) |
| `constraints/` | SDC by mode, and each part's clock setting |
| `flow/` | platform set-up, layout stages, the ECO, spare and leakage stages, each part's settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | interface, processing, plan, integration notes, design review, release notes |
| `runs/` | run table and records, the record of the released DEFs |
| `tools/` | everything that names the team's tools |

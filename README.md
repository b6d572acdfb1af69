# Cottbus-DPR

Cottbus-DPR is the dual-pixel Bayer reconstruction block of a camera SoC's image
signal processor. It takes stripes of up to 512 columns from the readout DMA at two
pixels per cycle, applies lens shading to the left and right half of every pixel,
measures the disparity between the halves of every Bayer quad with a running SAD over
17 candidates, and sends demosaic summed pixels in which defocused quads are smoothed
by a guided filter, and counts the defocused quads of every frame for autofocus
firmware. It is implemented in ASAP7 with the RVT and LVT libraries only (no SLVT) at
800 MHz, as a 900 MHz grade on the same footprint, and as a compact 800 MHz part on
80% of that area, as one flat block of about 33,000 to 35,000 cells and seven SRAM
macros.

![routed layout of the compact part, release 1.5](runs/compact.png)

*Routed layout of the compact part, release 1.5 (commit 5cd990c): the seven SRAM
macros in pairs along the north edge, pixel inputs on the west edge, pixel outputs on
the east edge, clock, register port and scan on the south edge.*

**Status: signed off, release 1.5.** Release 1.5 is the compact part: release 1.3's
function at 800 MHz laid out again on 175.878 x 106.650 um (18,757 um2, 79.9% of
release 1.3's die area), with release 1.3's ports, pin edges and pin order and the
SRAM clocks scheduled early (`runs/15_compact.rst`); the picture above is its routed
layout. `make signoff` from a clean checkout of commit 5cd990c (tagged `v1.5`)
rebuilds release 1.0, applies ECO 1 (release 1.1), runs the spare stage (release 1.2)
and ECO 2 (release 1.3), builds the 900 MHz grade (release 1.4), checks their five
routed DEFs against the committed record `runs/release_defs.txt` (equal byte for
byte), builds the compact part, and ends in SIGNOFF PASS for all six configurations
(`signoff/cottbus_dpr.toml`, `signoff/cottbus_dpr_eco1.toml`,
`signoff/cottbus_dpr_spares.toml`, `signoff/cottbus_dpr_eco2.toml`,
`signoff/cottbus_dpr_900.toml`, `signoff/cottbus_dpr_compact.toml`) with every own
check passing on every layout, in 152 minutes, and `signoff run
signoff/cottbus_dpr_compact.toml --release` passes on the compact layout. The release
note is `doc/release_1.5.rst`. Releases 1.4 (commit d2c0b7a, `v1.4`), 1.3 (commit
cbd0d4c, `v1.3`), 1.2 (commit 3305e97, `v1.2`), 1.1 (commit 02a9644, `v1.1`) and 1.0
(commit b4d87c9, `v1.0`) are still built unchanged and signed off by the same `make
signoff`; the RTL and bench are locked at release 1.0, and ECOs 1 and 2 live as
patches in `eco/`. No sign-off item is pending; the known misses of the tests are
listed below the targets.

## Targets

### Compact part (release 1.5)

Figures of the compact part, from the clean-checkout `make signoff` of commit
5cd990c, whose compact layout is byte for byte that of the development run in
`runs/15_compact.rst`.

| Target | Specification | Measured | From | Status |
|---|---|---|---|---|
| Die area | at most 80% of release 1.3's (18,779 um2) | 175.878 x 106.650 um = 18,757 um2 (79.9%, 4,717 um2 saved); core 3,177 sites by 379 rows | sign-off `goals`, floorplan check | met |
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, setup uncertainty 35 ps | setup slack +30.3 ps (func SS), after leakage recovery to a 25 ps margin (+86.2 ps before) | sign-off `slack` | met |
| Hold at FF | uncertainty 8 ps | +5.6 ps in func and in shift; hold buffers RVT, 1,594 (release 1.3 1,958), 66 at SRAM inputs (release 1.3 942) | sign-off `slack`, hold classes | met |
| Macro clocks | SRAM clock pins early, skew over registers and macro pins within 80 ps | 18 to 26 ps ahead of the registers' mean at FF, 34 to 50 ps at SS; skew 65.6 ps with macro pins, 28.9 ps registers alone (SS) | own clock script | met (30 ps at FF aimed at) |
| Insertion delay | 350 ps (clk), 420 ps (reg_clk) | 239.6 ps on clk, 241.8 ps on reg_clk (SS); mean arrival of clk 215.9 ps at SS, 136.0 ps at FF (sign-off) | own clock script | met |
| Port registers against mean arrival | 62.5 ps (sign-off), 30 ps (own) | 13.8 ps | sign-off `clocks`, own clock script | met |
| Footprint | release 1.3's ports and pin order | 0 changes each; pins at 0.864 um (south, east) and 0.288 um (west) | sign-off `frozen`, hand-off check | met |
| Utilization | the outline's own: 68.1 +- 1% at start, at most 74% routed | 68.09% at start, 70.4% routed, 58.2% of the placeable rows | floorplan check, utilization script | met |
| Latency | two lines plus 31 cycles, as release 1.3 | two lines plus 31 cycles, every row | sign-off `goals`, bench `workload` | met |
| Static IR drop | 2% per rail | 1.30% VSS (9.1 mV), 1.27% VDD, both at line buffers; SoC keeps 0.70% | sign-off `ir` | met (estimate) |
| Power | | 56.25 mW on the workload at TT (release 1.3 56.35 mW) | sign-off `power` | estimate |
| Leakage | recovered after closure | standard cells 9.36 uW at TT (11.14 uW before recovery; release 1.3 11.51 uW) | leakage report | reported |
| Vt mix | no SLVT, RVT at least 30% | 0 SLVT, 95.1% RVT of 36,751 logic cells | own Vt script on every netlist | met |
| Spare cells | every register within 30 um of a cluster holding every kind; `ID[7:0]` 0x03 | 29 clusters, 58 flops, worst reach 27.2 um; 0x03 | own spare check | met |
| DRC and LVS | kit deck | 0 violations; LVS clean | sign-off `drc`, `lvs` | met |
| Verification | bench, coverage 90%, mutants 26 of 30 | release 1.3's bench; coverage 100% lines, 99.7% branches; mutants 28 of 30 with extra benches, 26 of 30 at a release, 20 of 20 control; equivalence with release 1.3's synthesis | sign-off | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, spare map, IR figures | built from the compact layout and read back, LEF pins at the stated pitch of each edge | own hand-off check | met |
| Releases 1.0 to 1.4 unchanged | routed DEFs as released | all five equal to `runs/release_defs.txt` | `make def-check` | met |

### 900 MHz grade (release 1.4)

Figures of the grade, from the clean-checkout `make signoff` of commit d2c0b7a, whose
grade layout is byte for byte that of the development run in `runs/14_grade900.rst`
and of the clean-checkout run of commit 5cd990c.

| Target | Specification | Measured | From | Status |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.111 ns, setup uncertainty 35 ps | setup slack +30.2 ps (func SS); release 1.3's layout timed so: -31.7 ps | sign-off `slack`; distance report | met |
| Hold at FF | uncertainty 8 ps | +15.0 ps in func and in shift; hold buffers RVT | sign-off `slack` | met |
| Register clock | core / 2 | 450 MHz, edges 2.222 ns apart from reset | constraints, bench `reset` | met |
| Insertion delay | 350 ps (clk), 420 ps (reg_clk) | 239.3 ps on clk, 233.5 ps on reg_clk (SS); mean arrival of clk 214.5 ps at SS, 135.0 ps at FF | own clock script, sign-off `clocks` | met |
| Skew | 80 ps | 25.0 ps clk, 6.4 ps reg_clk (SS); 24.7 ps (sign-off) | own clock script, sign-off `clocks` | met |
| Port registers against mean arrival | 30 ps | 8.8 ps | own clock script | met |
| Footprint | release 1.3's ports, pins, pin order, outline, M8 and M9 | 0 changes each | sign-off `frozen` | met |
| Starting utilization | 54 +- 1% of the fixed core | 54.97%; 57.4% routed | floorplan check, utilization script | met |
| Latency | two lines plus 31 cycles, as release 1.3 | two lines plus 31 cycles, every row | sign-off `goals`, bench `workload` | met |
| Static IR drop | 2% per rail | 1.39% VSS (9.8 mV), 1.34% VDD, both at macros (1.79% VDD before clock buffers were kept off row ends); macros at 3.375 and 5.625 mW | sign-off `ir` | met (estimate) |
| Power | | 63.7 mW on the workload at TT | sign-off `power` | estimate |
| Leakage | recovered after closure | standard cells 9.89 uW at TT (13.59 uW before recovery; release 1.3 11.51 uW) | leakage report | reported |
| Vt mix | no SLVT, RVT at least 30% | 0 SLVT, 95.6% RVT of 40,109 logic cells (83.5% before recovery) | own Vt script on every netlist | met |
| Spare cells | every register within 30 um of a cluster holding every kind; `ID[7:0]` 0x03 | 34 clusters, 68 flops, worst reach 27.7 um; 0x03 | own spare check | met |
| DRC and LVS | kit deck | 0 violations; LVS clean | sign-off `drc`, `lvs` | met |
| Verification | bench, coverage 90%, mutants 26 of 30 | release 1.3's bench at 1.111 ns; coverage 100% lines, 99.7% branches; mutants 28 of 30 with extra benches, 26 of 30 at a release, 20 of 20 control; equivalence with the grade's synthesis | sign-off | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, spare map, IR figures | built from the grade's layout and read back | own hand-off check | met |
| Releases 1.0 to 1.3 unchanged | routed DEFs as released | all four equal to `runs/release_defs.txt` | `make def-check` | met |

### 800 MHz part (releases 1.0 to 1.3)

Figures are those of release 1.3, from the clean-checkout `make signoff` of commit
cbd0d4c, and unchanged in those of commits d2c0b7a and 5cd990c; where release 1.1 (commit 02a9644)
differs, its figure follows in brackets, and release 1.0's (commit b4d87c9) where it
differs from both. Release 1.2 (commit 3305e97) has release 1.3's figures except where
a row names it.


| Target | Specification | Measured | From | Status |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, setup uncertainty 35 ps | setup slack +107.3 ps (func SS) | sign-off `slack` | met |
| Hold at FF | uncertainty 8 ps | hold slack +6.9 ps in func and in shift (FF) | sign-off `slack` | met |
| ECO paths | the same clock | worst setup through an ECO cell +307.8 ps (SS), worst hold +20.8 ps (FF) | worst-path report on the ECO's sign-off parasitics | met |
| ECO frozen | ports, pins, pin order, outline, placement of release 1.0 kept; no cell moved | 292 cells added (240 of the patch, 52 repair buffers), 0 removed, 0 resized, 0 moved; 407 nets rerouted | sign-off `frozen`, `goals` (release 1.1) | met |
| Spare cells | every register within 30 um of a cluster holding every kind; release 1.1 kept | release 1.2: 32 clusters, 576 cells (64 flops), 65.3 um2; worst reach 26.8 um; inputs tied, outputs open, no spare on a chain or clock; `ID[7:0]` 0x02 from tie cells (0x03 in release 1.3) | own spare check | met |
| Spare frozen | ports, pins, pin order, outline, placement, clock tree, M8 and M9 of release 1.1 kept | 597 cells added (the map's 605 less 8 open tie cells), 0 removed, 0 resized, 0 moved; 213 nets rerouted | sign-off `frozen`, `goals` | met |
| Revision paths | the same clocks | worst setup +407.6 ps (SS), worst hold +60.4 ps (FF), release 1.2 | worst-path report on the spare layout's sign-off parasitics | met |
| ECO 2 paths | the same clocks | worst setup through a used spare +352.3 ps (SS), worst hold +58.1 ps (FF) | worst-path report on ECO 2's sign-off parasitics | met |
| ECO 2 frozen | metal and vias only: cells, fill, ports, pins, pin order, outline, clock tree, M8 and M9 of release 1.2 kept | 0 cells moved or resized; 1 added and 1 removed, the bit-0 revision tie cells whose load appeared and went; 38 nets rerouted; clock tree gains the flag's flop as its one sink | sign-off `frozen`, `goals` | met |
| Spares after ECO 2 | release 1.2's 30 um reach, reported after use | 12 gates and 1 flop used from c02 to c04; kinds unused keep 24.5 to 25.6 um; AOI21, AO22, NOR2, NAND2 and OAI21 now up to 49.0, 48.5, 41.8, 35.0 and 34.5 um from the register port | own spare check (reach report) | reported |
| Register clock | core / 2, synchronous | generated clock on the divider's gate, edges 2.5 ns apart from reset | constraints, bench `reset` | met |
| Insertion delay | 350 ps (clk), 420 ps (reg_clk) | 239.9 ps max on clk, 231.5 ps on reg_clk, SS (release 1.2: 239.9, 231.4; 239.8, 231.4; 239.7, 231.2) | own clock script | met |
| Skew | 80 ps | 25.4 ps (own script, SS; 25.3 in release 1.2); 25.1 ps (sign-off) | own clock script, sign-off `clocks` | met |
| Port registers against mean arrival | 30 ps | 13.1 ps | own clock script | met |
| Port budgets | in 500 ps / out 600 ps pixel, 1.1 / 1.2 ns AXI | in the constraints, held by sign-off `sdc`; hand-off SDC reads alone | sign-off `sdc`, `slack`, own hand-off check | met |
| Scan | 8 balanced chains, shift at 100 MHz | 8 chains of 935 to 936 flops (chain 7 holds 936 from release 1.3; 929 to 930 in release 1.0); shift simulation of every chain passes on the routed netlist | own scan-shift script | met |
| Outline | 2:1 at 54% starting utilization, fixed at RTL freeze | 216.81 x 108.27 um (23,474 um2) at 54.06%; 56.6% routed (56.3%; 56.1%) | floorplan settings and check, sign-off `goals`, `placement` | met |
| Layers | signals M1 to M7, supply M8 and M9 | no signal wire above M7 | sign-off `routing` | met |
| Clock wiring | double spacing on the trunk (plan) | 1,124.5 um of trunk on M5 and M6, all at the rule | own clock wire script | met |
| Static IR drop | 2% per rail | 1.23% (8.6 mV) worst rail, macros at 3 and 5 mW | sign-off `ir` | met (estimate: typical-only SRAM views) |
| Power | | 56.3 mW on the workload at TT (release 1.2 56.4; 56.4; 56.3) | sign-off `power` | estimate |
| DRC and LVS | kit deck, no class beyond a stock block's | 0 violations; LVS clean | sign-off `drc`, `lvs` | met |
| Vt mix | no SLVT, RVT at least 30% of logic cells | 0 SLVT, 87.0% RVT, 13.0% LVT of 37,433 logic cells (86.7% of 36,828; 86.6% of 36,536) | own Vt script on every netlist | met |
| Throughput | at least 1,995 pixels per 1,000 cycles | 2,000 | bench `workload` | met |
| Latency | two lines plus at most 40 cycles | two lines plus 31 cycles, every row | bench `workload` | met |
| Verification | bench, coverage 90%, mutants 26 of 30 | bench, gate simulation, coverage and mutants pass in all four configurations; releases 1.1 to 1.3: 28 of 30 with the extra benches, 26 of 30 at a release (release 1.0: 28, and 27 at a release), 20 of 20 control; equivalence proves release 1.2 equal to release 1.1's synthesis and release 1.3 equal to ECO 2's | sign-off `bench`, `gatesim`, `coverage`, `mutants`, `equiv` | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | every view of each release built and read back alone; func timing equal to sign-off's; release 1.2 adds the spare map, release 1.3 the list of used spares | own hand-off check | met |
| Size | about 50,000 cells (estimate) | 33,122 cells at 17 candidates, the range's top | synthesis | corrected, not padded |

**Final Vt mix (release 1.5, the compact part):** 34,956 RVT (95.1%) and 1,795 LVT
(4.9%) of 36,751 logic cells, no SLVT cell, after leakage recovery took 2,391 LVT cells
back to RVT; the LVT cells left are the clock network (1,275), 502 cells of the late
paths and 18 tie cells.

**Final Vt mix (release 1.4, the 900 MHz grade):** 38,348 RVT (95.6%) and 1,761 LVT
(4.4%) of 40,109 logic cells, no SLVT cell, after leakage recovery took 4,760 LVT cells
back to RVT; the LVT cells left are the clock network (1,283), 460 cells of the late
paths and 18 tie cells.

**Final Vt mix (release 1.3):** 32,549 RVT (87.0%) and 4,884 LVT (13.0%) of 37,433
logic cells, no SLVT cell, as in release 1.2, since ECO 2 adds no cell; the spare, tie
and revision cells are all RVT. Release 1.1:
31,944 RVT (86.7%) of 36,828; release 1.0: 31,652 RVT (86.6%) of 36,536. Taps and filler cells are counted apart.

Flat timing across a hierarchy does not apply: the block is hardened as one flat
level with no partitions, and its sign-off timing is already flat.

Two mutants survive that no test can see: the reset of one SRAM wrapper's read flag is
overwritten within the 8-cycle reset, and the reset value of a search window mark is
shifted out before any output row exists. The stored disparity field of the
line-buffer words, which no port shows, is compared with the model by a probe in the
macro model (`runs/10_stored_disparity.rst`). No mutant of the sign-off's draw falls in
ECO 2's logic; each new check of its bench was instead seen to fail on a deliberate
fault of the patched RTL. A second draw (seed 2) on release 1.3 caught the flag stuck
at 0 and left three survivors: the read of `FRAME_COUNT` bits 15:13 (now caught, by a
count to 0xFFFF in the ECO 2 bench), a tail-register write enable whose wrong write is
always overwritten before it is read, and a lost beat in the stream control's table
stage that only a table command in the second cycle after a frame abandoned inside a
row could show. A bench of its own now sweeps table commands and `STATUS` reads around
frames abandoned inside a row after gaps of 0 to 8 cycles (`make table-abandon`, in
CI): it passes on release 1.3's RTL and fails on that mutant (`make
table-abandon-fault`). It runs outside the locked bench, so the sign-off's mutant count
does not see it. In releases 1.1 to 1.3 the count's bits 12 to 21
are shown only by a 512 x 32,766 frame, which runs as an extra bench; at a release the
sign-off counts the design's own bench alone, where that mutant survives. The hand-off check cannot compare shift
mode timing in OpenSTA, whose reading of the kit's clock gates leaves most registers
unclocked with `scan_en` at 1; it compares the constraints there (`doc/integration.rst`).

## Using the repository

The test command, which CI runs, is

    make ci

It runs the model's self-checks (release and patched), the sign-off bench with
mutants of releases 1.0, 1.1 and 1.3 (release 1.2 has release 1.1's bench, and the
grade and the compact part release 1.3's; their lock and design description are read),
the bench of table commands after an abandoned frame and its fault, the check of the
grade's design description and of period literals, synthesis, the flow through
placement with the floorplan and scan-plan check, the early sign-off of the placed layout, equivalence of
the placed netlist with the RTL and the Vt check, and the bad-input runs of the
project's own checks.

Other targets: `make signoff` (every level to GDS for release 1.0, ECO 1, the spare
stage, ECO 2, the 900 MHz grade and the compact part, the DEF record of releases 1.0
to 1.4, the six sign-off runs, the own checks of every layout, the hand-off checks and the worst-path
tables), `make eco1` (the patched copy, its synthesis, the
ECO stage and its picture), `make spares` (the spare stage and its picture), `make
eco2` (the patched copy, its synthesis, the metal-only stage and its picture),
`make grade900` (the grade's synthesis, layout, leakage recovery, spares and
picture), `make compact` (the same for the compact part), `make own-checks-compact`,
`make handoff-compact`, `make handoff-ir-compact`, `make compact-readings` (the
floorplan trials and the 75% outline at placement and global route), `make
compact-hold-readings` (SRAM hold before repair on release 1.3's tree and the compact
part's), `make sram-setup-compact`, `make hold-classes-compact`, `make
table-abandon`, `make own-checks-grade900`, `make handoff-grade900`, `make
grade900-distance`, `make handoff-ir-grade900`, `make def-check`, `make period-literals`,
`make own-checks-eco1`, `make own-checks-spares`, `make own-checks-eco2`, `make
spare-check`, `make spare-check-eco2`, `make handoff-eco1`, `make handoff-spares`,
`make handoff-eco2`, `make worst-paths-eco1`, `make worst-paths-eco2`, `make routed`,
`make handoff`,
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
signoff/cottbus_dpr.toml` (release 1.0), `signoff run signoff/cottbus_dpr_eco1.toml`
(release 1.1), `signoff run signoff/cottbus_dpr_spares.toml` (release 1.2), `signoff
run signoff/cottbus_dpr_eco2.toml` (release 1.3), `signoff run
signoff/cottbus_dpr_900.toml` (release 1.4, the 900 MHz grade) and `signoff run
signoff/cottbus_dpr_compact.toml` (release 1.5, the compact part) is signed off.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (release 1.0, locked) |
| `eco/` | ECO 1: RTL, bench and model patches, the netlist patch module, its design description; `eco/eco2/`: ECO 2's patches and design description |
| `sim/` | the project's simulation models of the SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases, bad inputs of the own checks, four-state bench, the abandoned-frame table bench |
| `grade900/` | the 900 MHz grade's design description (generated) |
| `constraints/` | SDC by mode, and each part's clock setting |
| `flow/` | platform set-up and layout stages, the ECO, spare and metal-only ECO stages, the leakage recovery, the macro clock schedule, the grade's and the compact part's settings and the compact part's trial outlines |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | interface, processing, plan, integration notes, design review |
| `runs/` | run table and records, the record of the released DEFs |
| `tools/` | everything that names the team's tools |

# Cottbus-DPR

Cottbus-DPR is the dual-pixel Bayer reconstruction block of a camera SoC's image
signal processor. It takes stripes of up to 512 columns (1,024 in the wide-stripe
part) from the readout DMA at two pixels per cycle, applies lens shading to the left and right half of every pixel,
measures the disparity between the halves of every Bayer quad with a running SAD over
17 candidates, and sends demosaic summed pixels in which defocused quads are smoothed
by a guided filter, and counts the defocused quads of every frame for autofocus
firmware. It is implemented in ASAP7 with the RVT and LVT libraries only (no SLVT) at
800 MHz, as a 900 MHz grade on the same footprint, as a compact 800 MHz part on 80%
of that area, as a low-power part on the compact footprint, and as a wide-stripe part
for stripes of up to 1,024 columns. Each is one flat block of about 33,000 to 38,000
cells and seven or twelve SRAM macros, hardened without partitions, so its sign-off
timing is already flat.

![routed layout of the wide-stripe part, release 1.7](runs/wide.png)

*Routed layout of the wide-stripe part, release 1.7 (commit a7186d5): the two shading
tables and five line-buffer slot columns along the north edge, each slot's high macro
over its low one, pixel inputs on the west edge, pixel outputs on the east edge,
clock, register port and scan on the south edge.*

**Status: signed off, release 1.7** (commit a7186d5). The wide-stripe
part is release 1.6's function for stripes of up to 1,024 columns at 800 MHz, with each
line-buffer row slot in two 256x64 macros, on a die of 24,408 um2 (limit 25,000 um2),
drawing 66.29 mW on the workload at TT (limit 68 mW). A clean-checkout `make signoff`
of that commit rebuilds releases 1.0 to 1.6 with their routed DEFs equal to the record
`runs/release_defs.txt`, and ends in SIGNOFF PASS for all eight configurations with
every own check passing, in 223 minutes. The wide-stripe layout also passes
`signoff run` with `--release`. The RTL and bench are locked at release 1.0, with ECOs 1
and 2 as patches in `eco/`, the low-power patches in `low_power/` and the wide-stripe
patches in `wide/`. No sign-off item is pending. `signoff/cottbus_dpr_column.limits.toml`
holds the specification's limits for a column part (a tall slot 124.2 um wide); that part
is not built, and no configuration reads the file.

<!-- target table of the latest part -->
## Targets of the wide-stripe part (release 1.7)

Figures from the development run of commit a7186d5 (`runs/17_wide.rst`), whose
routed DEF the clean-checkout `make signoff` of that commit rebuilt byte for byte.

| Target | Specification | Measured | From | Status |
|---|---|---|---|---|
| Stripe width | 64 to 1,024 columns; 512 or less as release 1.6 apart from `ID` | patched bench passes on RTL and netlists; 1,024, 1,022, 770, 578 and 514 columns and the sensor's last 1,024 | sign-off `bench`, `gatesim` | met |
| Die area | at most 25,000 um2, aspect 1 to 2 | 175.878 x 138.780 um = 24,408 um2, 1.27 (low-power part 18,757 um2) | sign-off `goals` | met |
| Power | at most 68 mW on the workload at TT | 66.29 mW (low-power part 49.80 mW); 40 mW of it the macros' fixed share | sign-off `power`, `goals` | met (estimate) |
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, setup uncertainty 35 ps | setup slack +31.0 ps (func SS) after leakage recovery to a 25 ps margin; enables of the macro gates +338.4 ps | sign-off `slack`, worst paths | met |
| Hold at FF | uncertainty 8 ps | +7.9 ps in func, +8.2 ps in shift; hold buffers RVT, 974 (release 1.6 1,683): 123 at SRAM inputs (972), 275 on scan connections (292) | sign-off `slack`, hold classes | met |
| Macro clocks | skew over registers and macro pins 80 ps at SS and FF, gates beside; pin slew 60 ps at TT, 227 ps at SS | 71.8 ps (SS), 45.7 ps (FF); macro pins 23.8 to 48.2 ps before the registers' mean at SS; gates about 40 ps before their pins; pin slew 22.9 ps TT, 33.9 ps SS | own clock check | met |
| Insertion delay | 350 ps (clk), 420 ps (reg_clk) | 259.3 ps on clk, 258.1 ps on reg_clk (SS); mean arrival of clk 226.9 ps at SS, 139.7 ps at FF (sign-off) | own clock check | met |
| Footprint | the compact part's ports and pin order, its pin sides | 0 changes in ports and pin order | sign-off `frozen` | met |
| Utilization | 68 +- 1% at start, at most 74% routed | 68.76% at start, 70.5% routed | floorplan check, utilization script | met |
| Function | `ID` 0x44505204, `LATENCY_EXCESS` 31, 1,995 pixels per 1,000 cycles or more | two lines plus 31 cycles, 2,000 pixels per 1,000 cycles | sign-off `bench`, `goals` | met |
| Own benches | both halves of every slot; faults of the design review refused | 32 or 33 table reads per 1,024-column row; edges equal accesses for all 12 macros; 13 of 13 faults refused; 100 of 104 patch mutants caught, 4 equivalent | own benches on RTL and netlist | met |
| Static IR drop | 2% per rail | 1.21% VDD (8.45 mV), 1.00% VSS; SoC keeps 0.79% | sign-off `ir` | met (estimate) |
| Leakage | recovered after closure | standard cells 9.94 uW at TT (13.01 uW before recovery) | leakage report | reported |
| Vt mix | no SLVT, RVT at least 30% | 0 SLVT, 95.1% RVT of 38,467 logic cells | own Vt check on every netlist | met |
| Scan | 8 balanced chains, ordered by clock leaf after the tree | 1,012 flops each; shift passes on all 8 | own scan-shift check | met |
| Spare cells | every register within 30 um of a cluster holding every kind; `ID[7:0]` 0x04 | 34 clusters, 68 flops, worst reach 26.5 um; 0x04 | own spare check | met |
| DRC and LVS | kit deck | 0 violations; LVS clean | sign-off `drc`, `lvs` | met |
| Verification | bench, coverage 90%, mutants 26 of 30 | coverage 100% lines, 99.7% branches; mutants 28 of 30 (27 of 30 on the own bench at a release), control 100%; the 2 survivors of every bench change no defined port value | sign-off | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, spare map, IR figures | built from the layout and read back | own hand-off check | met |
| Releases 1.0 to 1.6 unchanged | routed DEFs as released | all seven equal to `runs/release_defs.txt` | `make def-check` | met |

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
| Wide-stripe part | 1.7 | a7186d5 | `signoff/cottbus_dpr_wide.toml` | [release note](doc/release_1.7.rst), [run record](runs/17_wide.rst) |

Each release is named by its commit, and its note holds its part's full target table
(release 1.3's for the 800 MHz part).

## Using the repository

CI runs `make ci`: the model's self-checks, the sign-off benches with their mutants,
the abandoned-frame bench and its fault, the low-power and wide-stripe parts' own
benches with their faults and mutants, synthesis, the flow through placement with its
checks, the early sign-off, equivalence, the Vt check and the bad-input runs of the own
checks. `make signoff` builds every release to GDS, checks the DEF record of releases
1.0 to 1.6 and runs the eight sign-off configurations with the own, hand-off and
worst-path checks of every layout. Each part builds alone with `make eco1`, `make
spares`, `make eco2`, `make grade900`, `make compact`, `make low-power` or `make wide`,
and `make synth`, `make equiv`, `make def-check`, `make wide-bench`, `make
wide-readings` and `make power-readings-wide` are often used alone; the Makefile lists
the rest. Results go to `build/`, which is never committed, and each stage reruns when
the content of its inputs changes.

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
| `wide/` | the wide-stripe patches of RTL, bench and model, their make include and design description |
| `sim/` | simulation models of the SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases, bad inputs of the own checks, the four-state and abandoned-frame benches, the low-power and wide-stripe parts' benches (`tests/low_power/`, `tests/wide/`) |
| `grade900/` | the 900 MHz grade's design description (generated) |
| `constraints/` | SDC by mode, and each part's clock setting |
| `flow/` | platform set-up, layout stages, the ECO, spare and leakage stages, each part's settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | interface, processing, plan, integration notes, design review, release notes |
| `runs/` | run table and records, the record of the released DEFs |
| `tools/` | everything that names the team's tools |

# Cottbus-DPR

Cottbus-DPR is the dual-pixel Bayer reconstruction block of a camera SoC's image
signal processor. It takes stripes of up to 512 columns from the readout DMA at two
pixels per cycle, applies lens shading to the left and right half of every pixel,
measures the disparity between the halves of every Bayer quad with a running SAD over
17 candidates, and sends demosaic summed pixels in which defocused quads are smoothed
by a guided filter. It is implemented in ASAP7 with the RVT and LVT libraries only
(no SLVT) at 800 MHz, as one flat block of about 33,000 cells and seven SRAM macros.

![routed layout](runs/final.png)

**Status: signed off** by `signoff run signoff/cottbus_dpr.toml` (SIGNOFF PASS) on the
layout built from commit 377250a, and again by `make signoff` from a clean checkout of
commit 97df8b8 (SIGNOFF PASS, every own check passing, 14 minutes); the run record is
`runs/04_signoff.rst`. The RTL is frozen at commit 377250a: the outline is
fixed at 216.81 x 108.27 um, and later RTL changes need a reason from a report, a
review or a failing test.

## Targets

Figures are from the sign-off run on commit 377250a unless the last column says
otherwise.

| Target | Specification | Measured | From | Status |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, setup uncertainty 35 ps | setup slack +74.7 ps (func SS) | sign-off `slack` | met |
| Hold at FF | uncertainty 8 ps | hold slack +7.2 ps (func FF), +2.3 ps (shift FF) | sign-off `slack` | met, thin in shift |
| Register clock | core / 2, synchronous | generated clock on the divider's gate, edges 2.5 ns apart from reset | constraints, bench `reset` | met |
| Insertion delay | 350 ps (clk), 420 ps (reg_clk) | 241.5 ps max on clk, 239.8 ps on reg_clk, SS | own clock script | met |
| Skew | 80 ps | 22.6 ps (own script, SS); 21.0 ps (sign-off) | own clock script, sign-off `clocks` | met |
| Port registers against mean arrival | 30 ps | 10.5 ps | own clock script | met |
| Port budgets | in 500 ps / out 600 ps pixel, 1.1 / 1.2 ns AXI | in the constraints, held by sign-off `sdc` | sign-off `sdc`, `slack` | met |
| Scan | 8 balanced chains, shift at 100 MHz | 8 chains of 929 to 930 flops; shift simulation of every chain passes on the routed netlist | own scan-shift script | met |
| Outline | 2:1 at 54% starting utilization | 216.81 x 108.27 um at 54.06%; 56.2% routed | floorplan, sign-off `placement` | met |
| Layers | signals M1 to M7, supply M8 and M9 | no signal wire above M7 | sign-off `routing` | met |
| Static IR drop | 2% per rail | 1.23% (8.6 mV) worst rail, macros at 3 and 5 mW | sign-off `ir` | met (estimate: typical-only SRAM views) |
| Power | | 56.4 mW on the workload at TT | sign-off `power` | estimate |
| DRC and LVS | kit deck, no class beyond a stock block's | 0 violations; LVS clean | sign-off `drc`, `lvs` | met |
| Vt mix | no SLVT, RVT at least 30% of logic cells | 0 SLVT, 87.8% RVT, 12.2% LVT of 36,498 logic cells | own Vt script on the final DEF | met |
| Throughput | at least 1,995 pixels per 1,000 cycles | 2,000 | bench `workload` | met |
| Latency | two lines plus at most 40 cycles | two lines plus 31 cycles, every row | bench `workload` | met |
| Verification | bench, coverage 90%, mutants | bench, gate simulation, coverage and mutants (27 of 30, 20 of 20 control) pass | sign-off `bench`, `gatesim`, `coverage`, `mutants` | met |
| Size | about 50,000 cells (estimate) | 33,122 cells at 17 candidates, the range's top | synthesis | corrected, not padded |

**Final Vt mix:** 32,046 RVT (87.8%) and 4,452 LVT (12.2%) of 36,498 logic cells, no
SLVT cell; 3,757 taps and the filler cells are counted apart.

Flat timing across a hierarchy does not apply: the block is hardened as one flat
level with no partitions, and its sign-off timing is already flat.

Three mutants survive that no test at the ports can see: the disparity value stored
in the line-buffer words is never read back to an output, the reset of one SRAM
wrapper's read flag is overwritten within the 8-cycle reset, and the reset value of a
search window mark is shifted out before any output row exists. They are listed in
`runs/04_signoff.rst`.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the model's self-checks, the sign-off bench with mutants, synthesis, the flow
through placement with the floorplan and scan-plan check, the early sign-off of the
placed layout, equivalence of the placed netlist with the RTL and the Vt check, and
the bad-input runs of the project's own checks.

Other targets: `make signoff` (every level to GDS, the sign-off run and the own
checks), `make routed`, `make handoff`, `make synth`, `make equiv`, `make place`, `make cts`, `make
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

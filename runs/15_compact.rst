The compact part
================

The compact part is release 1.3's function at 800 MHz on 79.9% of release 1.3's die
area, a new floorplan, placement, clock tree and route of release 1.3's synthesis
(Plan, Compact part). The flow of commit 120617f ran it under ``build/compact``,
and the sign-off of ``signoff/cottbus_dpr_compact.toml`` below is on that layout. The
stages give the same layout byte for byte when they run again.

Release 1.3's hold buffers and SRAM paths
-----------------------------------------

These readings size the macro clock offset. ``make hold-classes`` sorts every hold
buffer of a routed DEF by the class of its chain: a chain that ends on an SRAM input,
else on a scan flop's SI pin, else one that starts or ends in the register port (an
``axi_*`` port, ``u_regs`` or a register on ``reg_clk``), else other functional paths.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3 buffers
     - Chains
     - Area (um2)
   * - SRAM inputs
     - 942
     - 291
     - 76.0
   * - Scan connections
     - 666
     - 582
     - 51.9
   * - Register port
     - 133
     - 55
     - 12.1
   * - Other functional paths
     - 217
     - 111
     - 19.6
   * - All
     - 1,958
     - 1,039
     - 159.6

Release 1.0's clock tree stage left 832 of these (332 at SRAM inputs), and the repair
on the global routes added the other 1,126 (610 at SRAM inputs). Of the SRAM-input
buffers, 621 drive write-data nets that reach more than one macro, and 563 start in the
register block, which writes the shading tables.

``make compact-hold-readings`` builds release 1.3's tree again on release 1.0's
placement, stops before the timing repair, and reads the hold at FF of every SRAM input
with ``scripts/sram_hold.tcl`` (placement wire estimates, func and shift alike). The
macro clock pins arrived 10.6 to 19.3 ps after the registers' mean at FF, not level
with them, since each macro's buffer adds its own delay to a net one stage above the
flops:

.. list-table::
   :header-rows: 1

   * - Macro
     - Hold at FF before repair (ps)
     - Inputs below 0 / below 10 ps
     - Clock pin against register mean, FF (ps)
   * - ``table_even``
     - -22.8 (``wd_in[28]``)
     - 44 / 49
     - +12.7
   * - ``table_odd``
     - -14.8
     - 41 / 69
     - +19.3
   * - ``row_0``
     - -15.7 (``wd_in[3]``)
     - 27 / 38
     - +11.3
   * - ``row_1``
     - -0.6
     - 2 / 9
     - +10.6
   * - ``row_2``
     - +22.5
     - 0 / 0
     - +16.5
   * - ``row_3``
     - +47.9
     - 0 / 0
     - +13.4
   * - ``row_4``
     - +49.9
     - 0 / 0
     - +14.3
   * - all 636 inputs
     - -22.8, TNS -949.4
     - 114 / 165
     -

``make sram-setup-compact`` times the routed release 1.3 on its sign-off parasitics:
setup at SS into the SRAM inputs keeps 275.1 ps at worst (the even table's
``addr_in[6]``), and out of the read data 728.8 ps; hold at FF keeps 14.2 ps into the
inputs after release 1.3's repair. The paths into the tables bound how early their
clocks may run.

Floorplan trials
----------------

``make compact-readings`` places each arrangement and routes it globally with the
routing stage's capacity, before any detailed route, and ``flow/placement_reading.tcl``
reads it. Timing is ``func`` at SS with the scan flops, clock gates, OCV and
uncertainty in, on ideal clocks.

.. list-table::
   :header-rows: 1

   * - Reading
     - Paired row (chosen)
     - Flat, tables in own channels
     - Paired row at 75%
   * - Core, sites by rows
     - 3,177 by 379
     - 3,370 by 357
     - 3,177 by 354
   * - Die (um), area
     - 175.878 x 106.650, 18,757 um2 (79.9%)
     - 186.300 x 100.710, 18,762 um2 (79.9%)
     - 175.878 x 99.900, 17,570 um2 (74.9%)
   * - Aspect
     - 1.65
     - 1.85
     - 1.76
   * - Starting utilization
     - 68.09%
     - 68.14%
     - 72.89%
   * - Placed cells in the placeable rows
     - 56.3%
     - 56.5%
     - 63.4%
   * - West pin pitch
     - 0.288 um
     - 0.192 um
     - 0.144 um
   * - Setup at placement, WNS / TNS
     - +55.2 / 0 ps
     - +40.2 / 0 ps
     - -0.9 / -1.4 ps
   * - Setup on global routes, WNS / TNS
     - +82.2 / 0 ps
     - +54.2 / 0 ps
     - +30.2 / 0 ps
   * - Global-route overflow
     - 0
     - 2 (M6)
     - 0
   * - Tightest area, share of what detailed routing can fill
     - 105%, (110.6, 62.7) um, below line buffer 2 by its pin edge
     - 110%, (35.3, 67.3) um, over the odd table; 0.4% of the die over 100%
     - 93%
   * - Wire length
     - 249,327 um
     - 260,271 um
     - 255,631 um
   * - Pixel pins to input registers, worst / mean
     - 20.4 / 5.3 um
     - 21.6 / 7.4 um
     - 14.8 / 5.5 um
   * - Line buffers to the search's first stage, worst
     - 147.0 um (to the capture flops 77.1)
     - 144.2 um (65.4)
     - 134.0 um (68.1)

The paired row was chosen. It kept the most setup at placement and on the global
routes, had no overflow and the shorter wire. ``make compact-congestion-pictures``
draws each reading's M4 and M6 usage; the M6 maps are ``runs/compact_congestion_paired.png``
and ``runs/compact_congestion_flat.png``. In the flat outline the tables no longer
face each other: its tightest spot lies over the odd table, which the wires between
the shading datapath and the even table's pins cross on M6, the cause found in the
routing-capacity record, M6 overflows by 2 tracks, and its band of 12.4 um under the
tables packs the 52 pixel inputs at 4 M4 tracks. In the paired row the tightest spot
lies just below line buffer 2, next to its pin edge and the mouth of the channel it
shares with line buffer 3, where M6 runs fullest over the bottom rows of line buffers 1
and 2 as the datapath's wires cross them, and it stays under what detailed routing can
fill. M4, which the macros block, is busiest in the band under the tables. The worst
setup path at placement is in the shading unit in every arrangement: the gain
(``point_gain4`` to ``gain5``) in the paired row, the gain multiply (``pixels5`` to
``shaded6``) in the others.

At 75% of release 1.3's area, at the same placement density of 0.70, the paired row
places its cells at 63.4% of the rows that the macros leave and routes globally
without overflow, but the gain multiply misses setup by 0.9 ps at placement and the
band under the tables shrinks to 10.5 um, which sets the west pins 0.144 um (3 M4
tracks) apart. The shading datapath and the west pitch limit that outline, not
routing.

Attempt 1
---------

The synthesis is release 1.3's (``make compact-synth`` writes the same netlist, md5
57664a1c..., 33,162 cells, 33,155 of them logic). It starts at 68.09% of the compact
core (5,632.7 um2 of cells with the flops counted as scan flops, 6,320.2 um2 of
macros), inside the 68.1 +- 1% band. Setup at SS and hold at FF in ``func`` (shift
alike at FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells with macros (um2)
     - Overflow
   * - Placement
     - +55.2
     - -1.5
     - 12,155
     -
   * - Placement, global route
     - +82.2
     - -1.7
     -
     - 0
   * - Clock tree, before the repair
     - +23.3
     - -39.5
     -
     -
   * - Clock tree, repaired
     - +74.2
     - +10.0
     -
     -
   * - Global route, before the repair
     - +75.8
     - +1.3
     -
     -
   * - Global route, repaired
     - +75.8
     - +10.1
     -
     - 0
   * - Detailed route, extracted
     - +86.2
     - +1.7
     - 12,372
     - 0 router violations
   * - Leakage recovery
     - +25.0
     - +1.7
     - 12,372
     -
   * - Spares, fill
     - +25.0
     - +3.3
     - 12,433
     - 0 router violations

The detailed route met setup and hold, so the routed repair found nothing to do. A
first routed repair topped hold up to the flow's 10 ps margin, as the grade does: it
added 832 buffers, most of them on scan connections that the global-route repair had
left just at 10 ps. The part's routed repair runs only on a miss instead, as in
releases 1.0 to 1.3, and sign-off reads 5.6 ps of hold at FF on this layout. Before the
repair the clock tree's worst hold is a pixel input register at SS (-51.1 ps), whose
budget counts from the mean clock arrival; the repair mends it with the other port
paths.

::

    timing: place func SS setup WNS 55.2 TNS 0.0, hold WNS 8.2 TNS 0.0 ps
    timing: place_grt func SS setup WNS 82.2 TNS 0.0, hold WNS 7.8 TNS 0.0 ps
    timing: grt func SS setup WNS 75.8 TNS 0.0, hold WNS 33.1 TNS 0.0 ps
    routing: 0 violations left by the router
    eco: setup 86.2 ps, hold 1.7 ps, 0 slew, capacitance or fanout violations
    eco: nothing to repair, the routed design is written again unchanged

Macro clocks
------------

The clock tree stage hangs each macro on a buffer by its clock pin and then moves the
buffer's input up the tree (``flow/macro_clocks.tcl``), aiming 30 ps ahead of the
registers' mean at FF while the SS arrival keeps the skew over registers and macro
clock pins within 70 ps on the placement. The taps that it chose, with the offsets it
read on the placement (registers' mean 126.6 ps at FF and 245.4 ps at SS, latest
265.6 ps at SS):

::

    clock: macro u_line_buffer.u_row_0.u_macro tapped from clknet_leaf_0_clk, offset 16.5 ps FF, 49.5 ps SS
    clock: macro u_line_buffer.u_row_1.u_macro tapped from clknet_2_1__f_clk, offset 14.1 ps FF, 39.1 ps SS
    clock: macro u_line_buffer.u_row_2.u_macro tapped from clknet_2_2__f_clk, offset 11.2 ps FF, 35.3 ps SS
    clock: macro u_line_buffer.u_row_3.u_macro tapped from clknet_2_3__f_clk, offset 9.6 ps FF, 31.4 ps SS
    clock: macro u_line_buffer.u_row_4.u_macro tapped from clknet_2_4__f_clk, offset 12.0 ps FF, 38.8 ps SS
    clock: macro u_shading.u_table_even.u_macro tapped from clknet_leaf_0_clk, offset 13.6 ps FF, 45.4 ps SS
    clock: macro u_shading.u_table_odd.u_macro tapped from clknet_leaf_0_clk, offset 11.4 ps FF, 42.2 ps SS

The SS limit binds before the FF target. An earlier tap removes buffer stages, whose
delay is about twice as long at SS as at FF, and adds wire, whose delay is the same at
both, so every picosecond gained at FF costs about three at SS. The 30 ps at FF would
have needed about 90 ps at SS, past the 80 ps skew target with the registers' own
spread.

On the routed layout, with the flow's extraction and without derates (own clock
check), the macro clock pins run ahead of the registers' mean by:

.. list-table::
   :header-rows: 1

   * - Macro
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``table_even``
     - 49.5
     - 34.2
     - 26.1
   * - ``table_odd``
     - 49.7
     - 34.4
     - 26.3
   * - ``row_0``
     - 46.8
     - 31.6
     - 23.6
   * - ``row_1``
     - 44.5
     - 31.9
     - 25.1
   * - ``row_2``
     - 38.5
     - 26.1
     - 19.4
   * - ``row_3``
     - 34.2
     - 23.7
     - 18.2
   * - ``row_4``
     - 41.9
     - 28.0
     - 20.8
   * - Skew, registers and macro pins
     - 65.6
     - 47.1
     - 38.3
   * - Skew, registers alone
     - 28.9
     - 24.1
     - 23.6

On the reading before the repair (``make compact-hold-readings``, placement wire
estimates, the same for both trees), the macros moved 23 to 34 ps earlier at FF
against release 1.3's tree, and the SRAM inputs' hold at FF rose accordingly:

.. list-table::
   :header-rows: 1

   * - Macro
     - Release 1.3: clock pin against register mean, worst input hold (ps)
     - Compact part: clock pin against register mean, worst input hold (ps)
   * - ``table_even``
     - +12.7, -22.8
     - -14.9, +18.0
   * - ``table_odd``
     - +19.3, -14.8
     - -15.1, +18.2
   * - ``row_0``
     - +11.3, -15.7
     - -11.7, +9.2
   * - ``row_1``
     - +10.6, -0.6
     - -20.0, +33.2
   * - ``row_2``
     - +16.5, +22.5
     - -15.1, +39.5
   * - ``row_3``
     - +13.4, +47.9
     - -12.3, +44.5
   * - ``row_4``
     - +14.3, +49.9
     - -14.9, +82.6
   * - SRAM inputs below 0 / below 10 ps
     - 114 / 165 of 636
     - 0 / 1 of 636

Before the repair no SRAM input of the compact part misses hold at FF, and one
(``row_0`` ``ce_in``, +9.2 ps) lies under the 10 ps margin. The registers' hold before repair is a little worse than release 1.3's (worst
-39.5 against -30.0 ps, 169 endpoints below 0 against 117), since the denser rows put
neighbouring flops closer.

Hold buffers by class
---------------------

``make hold-classes-compact`` on the final layouts:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3 buffers (um2)
     - Compact part buffers (um2)
   * - SRAM inputs
     - 942 (76.0)
     - 66 (4.9)
   * - Scan connections
     - 666 (51.9)
     - 976 (78.6)
   * - Register port
     - 133 (12.1)
     - 179 (16.4)
   * - Other functional paths
     - 217 (19.6)
     - 373 (33.1)
   * - All
     - 1,958 (159.6)
     - 1,594 (132.9)

The early macro clocks removed 93% of the SRAM-input buffers. The scan connections
and the other short paths took more buffers than in release 1.3, because the denser
rows shorten the wire from one flop to the next. In all, the part has 364 hold
buffers (26.7 um2) fewer than release 1.3. On the sign-off parasitics
(``make sram-setup-compact``), the worst SRAM-input hold at FF is +18.3 ps (release 1.3
+14.2 ps); it rests on the typical view's flat 50 ps hold, which the derate does not
scale, so it is an estimate. The early table clocks cost setup into the tables, which
keep +94.3 ps at SS (release 1.3 +275.1 ps), and give it to the read data, which keeps
+800.7 ps (+728.8 ps).

Area, utilization and Vt
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Compact part
   * - Die
     - 23,474 um2
     - 18,757 um2 (79.9%, 4,717 um2 saved)
   * - Starting utilization
     - 54.06%
     - 68.09%
   * - Routed utilization with macros
     - 56.6%
     - 70.4%
   * - Standard cells in the placeable rows
     - 40.8%
     - 58.2%
   * - Standard-cell area (sign-off)
     - 6,076.7 um2
     - 6,036.6 um2
   * - Logic cells, RVT share
     - 37,433, 87.0%
     - 36,751, 95.1%
   * - Standard-cell leakage at TT
     - 11.51 uW
     - 9.36 uW after recovery (11.14 uW before)

The placeable rows are the core less the macros and their halos (7,187.6 um2 in both).
The leakage recovery took 2,391 LVT cells back to RVT of the same footprint, in rounds
from the cells with the most slack, while every path kept 25 ps at SS; it kept 502 LVT
cells on late paths and the 1,275 on the clock network. RVT rose from 88.4% to 95.0%
of the routed logic cells, and setup at SS fell from +86.2 to +25.0 ps.

::

    recovery: 2391 cells to RVT, 502 LVT cells kept
    leakage: .../compact/layout/final.def cells 11.14 uW, macros 902.30 uW at TT
    leakage: .../compact/recovery/final.def cells 9.36 uW, macros 902.30 uW at TT

Spares and revision group
-------------------------

The spare stage placed 29 clusters (522 spare and tie cells, 58 of them flops) and the
revision group with 29 cells at 0x03, and routed 159 nets with no router violation.
Every register lies within 27.2 um of a cluster that holds every kind (worst
``u_disparity.right_upper[238]``, cluster c06). The spare check passes at 0x03, and
against release 1.2's 0x02 it is refused.

Sign-off
--------

``signoff run signoff/cottbus_dpr_compact.toml -j 8 --record``: SIGNOFF PASS, 29
checks passed (antenna, rebuilt, levels, faults and record not applicable). The first
run failed only ``record`` (no row in ``runs/signoff.csv``); the recorded run gave the
same figures.

::

    PASS  frozen       2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... synth_cells=33155 die_area_um2=18757 core_area_um2=17556 cell_area_um2=6036.6 wire_length_um=1.8979e+05 power_mw=56.247 period_ns=1.25 setup_slack_ns=0.030276 hold_slack_ns=0.005586 timed_endpoints=33736

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - ``func``
     - +30.3
     - +401.3
     - +589.5
     - +28.5
     - +15.6
     - +5.6
   * - ``shift``
     - +6,872.7
     - +7,062.7
     - +7,165.8
     - +29.3
     - +16.8
     - +5.6

``signoff run signoff/cottbus_dpr_compact.toml --release`` on the same layout ended in
SIGNOFF PASS with 30 checks and nothing open; its mutant draw caught 26 of 30 at a
release (the same four survivors as release 1.3) and 20 of 20 in control logic. The
clean-checkout ``make signoff`` of commit 5cd990c rebuilt the compact layout byte for
byte (md5 29ecf6c3...).

The worst setup path is a reconstruction filter's sum (``pixel_sum_l6`` to
``mean_half_l7``); after the leakage recovery many paths sit at the 25 ps margin. The
worst hold at FF, in both modes, is a scan connection in the disparity search.

.. list-table::
   :header-rows: 1

   * - Clock figure (own clock check, nominal)
     - SS
     - FF
   * - ``clk`` mean arrival
     - 223.7 ps
     - 139.1 ps
   * - ``clk`` insertion (latest register)
     - 239.6 ps
     - 151.1 ps
   * - ``clk`` skew, registers / with macro pins
     - 28.9 / 65.6 ps
     - 23.6 / 38.3 ps
   * - ``reg_clk`` mean arrival, insertion, skew
     - 239.3, 241.8, 5.8 ps
     - 145.1, 147.4, 5.8 ps

Sign-off's port skew keeps every port register within 13.8 ps of its clock's mean.
The static drop is 1.27% on VDD (8.86 mV, at line buffer 1) and 1.30% on VSS (9.1 mV,
at line buffer 0), with the macros at 3 and 5 mW, against release 1.3's 1.23%; the
deepest drop of each rail is at a macro, so the SoC keeps 0.70% (4.9 mV) of the 2%.
Power on the workload at TT is 56.25 mW (release 1.3 56.35 mW).

Worst paths
-----------

``make worst-paths-compact`` times the final layout on the sign-off parasitics
(``build/compact/worst_paths/worst_paths.rst`` holds the full tables). After the
leakage recovery the worst setup paths at SS lie within a few ps of each other across
the reconstruction filter, the disparity cost adders and the shading gain, each with
20 to 28 cells and almost no wire, so the outline's density costs no setup:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Wire (ps)
   * - +30.3
     - ``u_reconstruction.g_pixel[1].u_filter.pixel_sum_l6[3]``
     - ``mean_half_l7[14]``
     - 28
     - 3.2
   * - +31.9
     - ``u_reconstruction.g_pixel[0].u_filter.square_l4[2]``
     - ``square_columns[20]``
     - 20
     - 2.2
   * - +33.0
     - ``u_stream.blend[2]``
     - ``u_reconstruction.blended_l14[26]``
     - 24
     - 10.8
   * - +34.4
     - ``u_disparity.left_upper[208]``
     - ``u_disparity.cost_leave[96]``
     - 23
     - 11.9
   * - +34.7
     - ``u_shading.next_gain4[36]``
     - ``u_shading.gain5[47]``
     - 21
     - 17.5

The worst hold paths at FF, alike in both modes, are scan connections between
neighbouring flops of the disparity search whose clocks come from different leaves:
``left_lower[58]`` to ``left_upper[56]`` keeps +5.6 ps with the launch clock at
123.8 ps and the capture clock at 147.9 ps. The first SRAM input comes at +18.3 ps
(``row_2`` ``wd_in[2]``).

Own checks and hand-off
-----------------------

``make own-checks-compact`` passes on the final layout: Vt mix of the synthesis
(80.8% RVT) and the layout (95.1% RVT, no SLVT), scan shift of all 8 chains (935 and
936 flops), the clock check with the macro clock pins (above), clock wires,
utilization 70.4% against the part's 74%, the floorplan and scan plan with the part's
settings (outline of 3,177 sites by 379 rows, 68.09% in the 68.1 +- 1% band, each
macro's orientation and gap, narrowest pin-side channel 11.954 um), the spare check
at 0x03 and the hold buffers by class. Their bad inputs are refused: release 1.3's
floorplan against the part's settings, the part's layout against the common 60%, a
macro clock 100 ps early, and the part's revision group against 0x02.
``make handoff-check-compact`` reads the compact part's hand-off views back (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, pin order, spare map and IR
figures): timing of each mode and corner as sign-off's, the LEF at 175.878 x 106.65 um
with every pin on its edge and layer at the stated pitch (south 0.864, west 0.288 and
east 0.864 um), Vt mix of every netlist, and the spare map as the layout's. It
passes.

What was not checked
--------------------

- One closing attempt met every bar, so no second arrangement of the datapath was
  tried on the chosen outline.
- The macro clock offset reached 18 to 26 ps at FF, not the 30 ps aimed at, because
  the skew limit at SS binds first; no slower macro buffer was tried to improve the
  ratio.
- The scan connections took 976 hold buffers; no chain order that keeps neighbouring
  flops apart was tried.
- The hold at FF is 5.6 ps at sign-off, under the flow's 10 ps margin, with the 8 ps
  hold uncertainty inside the check.
- The SRAM views are typical only, so every figure at the macros is an estimate.
- The 75% outline was read at placement and global route only.

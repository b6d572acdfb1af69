The low-power part
==================

The low-power part is release 1.3's function at the ports on the compact part's
outline, pins and macro row at 800 MHz, with the low-power patches in the RTL (Plan,
Low-power part). The flow of commit 8f591c9 ran it under ``build/low_power``, and the
sign-off of ``signoff/cottbus_dpr_low_power.toml`` below is on that layout. The stages
give the same layout byte for byte when they run again.

Readings of release 1.5
-----------------------

These readings come from sign-off's power check on release 1.5's routed layout
(``signoff run signoff/cottbus_dpr_compact.toml --only power``, 56.25 mW, release 1.5's
sign-off figure), split by ``make power-readings-compact``
(``scripts/power_readings.py``). Power on the workload (14,435 ns) at TT, by group:

::

    by kind             report  instances.tsv    share
    internal           24.8125        24.8125   44.11%
    switching           5.5224         5.5224    9.82%
    leakage             0.9118         0.9118    1.62%
    fixed macro share        -        25.0000   44.45%
    total              56.2468        56.2468  100.00%

    by group                                    mW    share
    clock                                   4.7226    8.40%
    sequential                              7.0658   12.56%
    combinational                           3.4645    6.16%
    macro                                  40.9940   72.88%
      views' share (instances.tsv)         15.9940   28.44%
      fixed share (macro_mw per instance)  25.0000   44.45%

By unit, summed over the instance report (mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Release 1.5
   * - Shading logic
     - 4,496
     - 1.308
   * - Shading tables (two 256x128 views)
     - 2
     - 4.564
   * - Line buffer logic
     - 2,576
     - 1.080
   * - Line buffers (five 256x64 views)
     - 5
     - 11.430
   * - Disparity search
     - 13,087
     - 3.802
   * - Reconstruction
     - 8,399
     - 3.344
   * - Register block
     - 1,284
     - 0.151
   * - Stream control
     - 1,838
     - 0.337
   * - Register clock gate
     - 2
     - 0.004
   * - Synthesis's clock gates
     - 1,183
     - 2.681
   * - Clock tree buffers (free-running, gated)
     - 74, 15
     - 1.824, 0.111
   * - Macro clock buffers
     - 7
     - 0.106
   * - Hold buffers: SRAM inputs, scan connections, register port, other
     - 66, 976, 179, 373
     - 0.011, 0.085, 0.002, 0.084
   * - Other repair buffers
     - 1,241
     - 0.268
   * - Spares and revision group
     - 551
     - 0.000
   * - ECO 1 counter, top-level logic, port buffers
     - 47, 127, 212
     - 0.006, 0.004, 0.046
   * - Fixed share of the seven macros
     - 7
     - 25.000

Each macro's view draws 2.15 mW of internal power and 0.13 mW of leakage; the fixed
share adds 3 mW to each line buffer and 5 mW to each table. Both views, as the kit's
Liberty gives them, put 1.345 pJ on every rise and fall of ``clk`` with no ``when``
condition, 0.013 pJ on a transition of ``we_in``, ``ce_in``, ``addr_in`` or ``wd_in``
(``wd_in`` under ``we_in`` and under its complement alike) and nothing on ``rd_out``,
with 128.9 uW of leakage. So a macro draws its clock energy on every edge, accessed or
not. Access duty on the workload, the share of cycles with ``ce_in`` high, against
the edges at each clock pin:

::

    instance                        ce_in duty  we_in duty  clk pin rises/s  clk port rises/s
    u_line_buffer.u_row_0.u_macro       0.7981      0.1773          8e+08             8e+08
    u_line_buffer.u_row_3.u_macro       0.7981      0.1330          8e+08             8e+08
    u_shading.u_table_even.u_macro      0.7109      0.0015          8e+08             8e+08
    u_shading.u_table_odd.u_macro       0.7108      0.0014          8e+08             8e+08

(line buffers 1 and 2 as 0, line buffer 4 as 3). Clock gates: 1,184 gates, the
register clock's and 1,183 that synthesis infers. 7,303 of the 7,483 working registers
(97.6%) sit behind one, 180 run free (151 of them in stream control). The register
clock gate's enable has a duty of 0.500; 963 gates with 5,754 registers are enabled
80% of the time (the ``advance`` enables), 44 gates with 256 registers (the table
read-back path) are never enabled on the workload, and 3 in stream control are always
enabled. These readings point to the macro clocks alone: the table clocks run in the 29%
of cycles without an access and, of the cycles with one, in 15 of 16 where the table's
address has not moved; the line buffers' in the 20% of idle cycles. No free-running
register group holds its value for most of the workload, so nothing else was changed.

Changes and their power
-----------------------

Each change was laid out to a routed layout of its own (placement, tree, global and
detailed route, routed repair) before the next, and sign-off's power check ran on it
with the workload (``make low-power-steps low-power-step-power``). The step layouts keep
the scan chains in placement order (``flow/low_power_steps/placement_order.tcl``).

.. list-table::
   :header-rows: 1

   * - Layout
     - Power (mW)
     - Saved (mW)
     - Tables (mW)
     - Line buffers (mW)
   * - Release 1.5 (sign-off)
     - 56.25
     -
     - 4.56
     - 11.43
   * - Macro clock gates (routed, ``build/low_power/step_gates``)
     - 52.87
     - 3.38
     - 3.32
     - 9.26
   * - and the table-read rule (routed, ``build/low_power/step_reads``)
     - 49.87
     - 3.00
     - 0.46
     - 9.26
   * - and the scan order by leaf, leakage recovery, spares (sign-off)
     - 49.80
     - 0.07
     - 0.46
     - 9.26

The gates take each macro's clock pin from 8e8 rises per second to its accesses: the
line buffers to 6.38e8 (0.798), each saving 0.43 mW, and the tables first to their 0.71
duty. The read rule then takes the tables to 3.89e7 and 3.66e7 rises per second (duty
0.049 and 0.046), 0.10 mW of clock energy each. The seven gates draw 0.06 mW.
The scan order took the scan-connection hold buffers from 864 on the step layout
to 292, 0.04 mW; the rest of the last step comes with the new tree and placement.

A first layout drove each macro pin from the small gate (ICGx1) through the compact
part's LVT buffer. The gate and buffer put about 82 ps at SS between the gate's clock
pin and the macro pin, and with the macros scheduled early the gate pins came 113 to
156 ps ahead of the registers' mean: the skew over registers, gates and macro pins was
165.6 ps at SS. The gate was replaced by the strongest gate cell driving the pin alone
(about 40 ps on the routed wires), and the schedule was made to hold the gate's arrival
in the skew too.

Synthesis
---------

The patched RTL synthesizes to 33,277 logic cells and 7 macros, 80.3% RVT, against
release 1.3's 33,155: shading +80 (the two read flags, their 4-bit sums and compares,
and two macro gates), line buffers +1 (five macro gates where the compact part's
five macro buffers came later, in the tree stage), disparity search +26, reconstruction
+30, top +5, register block -4 and stream control -16, the last four from a new
synthesis run of unchanged RTL.

Layout
------

Setup at SS and hold at FF in ``func`` (shift alike at FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Overflow
   * - Placement
     - +134.3
     - -5.3
     -
   * - Placement, global route
     - +141.9
     - -5.9
     - 0
   * - Clock tree, before the repair
     - -19.3
     - -34.9
     -
   * - Clock tree, repaired
     - +73.1
     - +10.1
     -
   * - Global route, repaired
     - +70.2
     - +10.9
     - 0
   * - Detailed route, extracted
     - +81.3
     - +9.8
     - 0 router violations
   * - Leakage recovery
     - +25.1
     - +9.8
     -
   * - Spares, fill
     - +25.1
     - +9.8
     - 0 router violations

The detailed route met setup and hold, so the routed repair had nothing to do. The
tree stage took the seven macro gates off the tree, placed each beside its macro's
clock pin on the pin side and chose its tap:

::

    clock: macro target 94.2 ps FF, not before 194.6 ps SS
    clock: macro u_line_buffer.u_row_0.u_macro tapped from clknet_leaf_31_clk, offset -2.8 ps FF, 2.1 ps SS, tap pin 202.0 ps SS
    clock: macro u_line_buffer.u_row_4.u_macro tapped from clknet_leaf_53_clk, offset -2.0 ps FF, 4.9 ps SS, tap pin 199.1 ps SS
    clock: macro u_shading.u_table_even.u_macro tapped from clknet_leaf_7_clk, offset -10.1 ps FF, -23.3 ps SS, tap pin 223.7 ps SS
    scan: chains ordered by clock leaf, 6109 of 7475 scan connections within one leaf (3815 before), 2 cells of old connections removed

The skew limit binds before the offset. The gate's pin comes about 40 ps before the
macro pin, and the taps one tree level up from the leaf nets bring it 40 to 60 ps ahead
of the registers, so most gates hang on leaf nets, and the macro pins come level with
the registers or after them. A placement limit of 65 ps (a trial from the same
placement) moved two macros earlier and left 828 SRAM-input hold buffers against 923,
with a routed skew of 67.8 ps, so the part keeps 55 ps.

Macro clocks
------------

Own clock check on the routed layout (flow extraction, no derates), in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers' mean
     - Macro gates, from the mean
     - Macro pins, from the mean
     - Skew, registers
     - Skew with gates and macro pins
     - Macro pin slew
   * - SS
     - 218.8
     - -37.6 to -18.8
     - +1.7 to +22.1
     - 23.3
     - 59.7
     - 33.2 to 34.1 (limit 227)
   * - TT
     - 163.6
     - -22.6 to -11.4
     - +5.4 to +16.6
     - 19.0
     - 39.2
     - 22.0 to 22.7 (limit 60)
   * - FF
     - 133.2
     - -14.5 to -6.1
     - +6.8 to +15.1
     - 18.7
     - 29.6
     - 16.2 to 16.9

The largest clock slew of the tree, 84.9 ps at SS, is at the first line buffer's gate
clock pin, on a leaf net. The compact part's macro pins came 18 to 26 ps ahead of the
mean at FF; here they are 7 to 15 ps after it, as in release 1.3 (11 to 19 ps).

Hold buffers by class
---------------------

``make hold-classes-low-power``:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.5 buffers
     - Area (um2)
     - Low-power buffers
     - Area (um2)
   * - SRAM inputs
     - 66
     - 4.9
     - 972
     - 76.0
   * - Scan connections
     - 976
     - 78.6
     - 292
     - 23.4
   * - Register port
     - 179
     - 16.4
     - 132
     - 11.7
   * - Other functional paths
     - 373
     - 33.1
     - 287
     - 25.9
   * - Total
     - 1,594
     - 132.9
     - 1,683
     - 136.9

The scan order by leaf removed 70% of the scan-connection buffers (864 on the step
layout in placement order). The macro clocks,
no longer early, put back release 1.3's SRAM-input buffers (942 there). All hold buffers
are RVT; their power is 0.17 mW.

Area, utilization, Vt and leakage
---------------------------------

The part starts at 68.18% of the compact core (band 68.1 +- 1%) and ends at 70.4%
routed (limit 74%). The leakage recovery took 3,288 LVT cells back to RVT and kept 661
on late paths; cells on the clock network stay. Of the final 36,949 logic cells 94.6%
are RVT and none SLVT (release 1.5: 95.1% of 36,751). Standard-cell leakage at TT is
9.57 uW (11.74 uW before recovery; release 1.5 9.36 uW); the macros leak 902.3 uW.

Spares and revision group
-------------------------

The spare stage placed 28 clusters (504 spare and tie cells, 56 of them flops) and the
29 revision cells at 0x03 in cluster c03, with the part's own spare map. Every register
lies within 28.2 um of a cluster that holds every kind (worst at
``u_line_buffer.beat_l[28]``). 155 nets were routed with 0 violations.

Sign-off
--------

``signoff run signoff/cottbus_dpr_low_power.toml`` on this layout passed every check
but ``record``, which asks for the part's first row in ``runs/signoff.csv``; a run with
``--record`` wrote it, and the run with ``--release`` on the same layout passed:

::

    PASS  mutants      2 of 2 items passed, 938 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cottbus_dpr_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

At a release the mutants are counted on the design's own bench alone: 26 of 30 (one
proved equivalent, one set aside), 20 of 20 in control logic. Figures (ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup func
     - Hold func
     - Setup shift
     - Hold shift
   * - SS
     - +32.6
     - +34.1
     - +6,908.9
     - +34.1
   * - TT
     - +325.1
     - +20.1
     - +7,091.3
     - +20.1
   * - FF
     - +416.0
     - +9.7
     - +7,187.6
     - +9.7

Power on the workload at TT is 49.80 mW (goal at most 53.4 mW; release 1.5 56.25 mW),
6.45 mW or 11.5% less: 18.40 mW internal, 5.48 switching, 0.91 leakage and the 25 mW
fixed share; by group 4.74 clock, 6.87 sequential, 3.46 combinational, 34.72 macro
(9.72 views' share). Mean clock arrival on ``clk`` is 209.5 ps at SS, 157.5 at TT and
128.8 at FF, on ``reg_clk`` 216.6, 160.8 and 129.5; register skew 22.0 ps, port
registers within 9.9 ps of their mean. The static drop is 1.18% on VDD (8.24 mV, at a
leaf clock buffer, ``clkbuf_leaf_49_clk``) and 1.17% on VSS (8.16 mV, at line buffer
0), so the SoC keeps 0.82% of the 2%. Coverage 100% of lines and 99.7% of branches;
mutants 28 of 30 (one proved equivalent, one set aside), 20 of 20 in control;
equivalence proves the routed netlist equal to the part's synthesis; the frozen check
keeps ports, pins, pin order and outline of release 1.5 (0 changes each).

Worst paths
-----------

``make worst-paths-low-power`` on sign-off's parasitics. The worst setup paths at SS
are release 1.5's kinds: the disparity search's cost adders (``left_upper`` to
``cost_enter``, +32.6 ps, 22 cells), the shading gain multiply (``pixels5`` to
``shaded6``, +32.9 ps) and a reconstruction filter's sum (+34.1 ps). The worst hold
paths at FF, alike in both modes, are register-to-register paths in reconstruction and
from the line buffers to the disparity search (+9.7 to +10.4 ps).

Into the macro gates' enables, setup at SS and hold at FF:

::

    setup  +322.5  u_stream.active_first_column[1] -> u_shading.u_table_odd.u_clock_gate.u_icg   10 cells
    setup  +352.6  u_stream.active_first_column[1] -> u_shading.u_table_even.u_clock_gate.u_icg   9 cells
    setup  +457.2  u_stream.beat1[50] -> u_line_buffer.u_row_4.u_clock_gate.u_icg                 7 cells
    setup  +564.5  u_stream.beat1[50] -> u_line_buffer.u_row_3.u_clock_gate.u_icg                 7 cells
    hold    +86.4  u_line_buffer.access_l -> u_line_buffer.u_row_0.u_clock_gate.u_icg

The tables' enables run through the read rule's 4-bit sum of the first column and the
pair, so they keep 322 ps, where a register enable would keep about 900.

Own checks and hand-off
-----------------------

``make own-checks-low-power`` passed: Vt of the synthesis (80.3% RVT) and of the layout
(94.6%, no SLVT), the clock check in both modes at SS, TT and FF with the macro gates
and macro pins (slew limits 60 ps at TT and 227 ps at SS), clock wires, scan shift of
all 8 chains (936 flops in chains 0 to 2, 935 in 3 to 7), utilization, floorplan and
scan plan with the compact part's settings, the spare check at 0x03 and the hold
classes. ``make handoff-check-low-power`` built GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, SDC by mode, pin order, spare map and IR figures from the layout and
read them back: every pin on its edge at the stated pitch, 66 arcs within 1 ps of the
routed timing, view latency on ``clk`` 177.4 to 225.7 ps at SS, 134.3 to 170.3 at TT
and 109.2 to 141.4 at FF.

The own bench (``make low-power-bench``) passes on the patched RTL in 1.6 s: 56 frames,
330 rows, 14,734 beats at the table stage, 1,234 even and 1,193 odd table reads, 176
register-port accesses; the 512-column rows read the even table 17 times and the odd
16. It fails on each of the eight faults (``make low-power-bench-faults``) and catches
all 119 mutants of the patch's logic (``make low-power-mutants``, 65 s).

What was not checked
--------------------

* The power is an estimate: typical-only macro views, zero-delay activity without
  glitches, and the 25 mW fixed share, which no design change moves.
* The 65 ps placement skew limit was read once, as a trial from the same placement by
  hand, and is not rebuilt by make.
* The own bench runs without cell delays, so the gate's latch timing is judged by
  static timing alone; the bench has no netlist run.
* Crosstalk, electromigration and antennas, as for the earlier parts.

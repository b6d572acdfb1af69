The 900 MHz grade
=================

The 900 MHz grade is release 1.3's function synthesized, placed, clocked and routed
again for a 1.111 ns ``clk`` on release 1.3's footprint (Plan, 900 MHz grade). The flow
of commit 641d408 ran it under ``build/grade900``, and the sign-off of
``signoff/cottbus_dpr_900.toml`` below is on that layout. The stages give the same
layout byte for byte when they run again.

Distance
--------

``make grade900-distance`` times release 1.3's routed layout with the grade's
constraints on release 1.3's sign-off parasitics, as a reading with no change. Setup at
SS misses by 31.7 ps at 24 endpoints, and hold at FF keeps 6.9 ps in both modes, as at
800 MHz.

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst (ps)
     - Total (ps)
   * - ``u_shading``
     - 5
     - -31.7
     - -108.6
   * - ``u_disparity``
     - 16
     - -18.6
     - -124.5
   * - ``u_reconstruction``
     - 3
     - -9.5
     - -22.8
   * - all
     - 24
     - -31.7
     - -255.9

The worst paths are the shading unit's gain multiply and the disparity search's cost
adders, 22 to 29 cells each with half or more of them RVT:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - RVT
     - LVT
   * - -31.7
     - ``u_shading.pixels5[14]``
     - ``u_shading.shaded6[25]``
     - 22
     - 12
     - 10
   * - -31.7
     - ``u_shading.pixels5[3]``
     - ``u_shading.shaded6[12]``
     - 23
     - 14
     - 9
   * - -18.6
     - ``u_disparity.left_lower[105]``
     - ``u_disparity.cost_enter[26]``
     - 25
     - 9
     - 16
   * - -15.6
     - ``u_shading.next_gain4[36]``
     - ``u_shading.gain5[47]``
     - 24
     - 15
     - 9
   * - -14.7
     - ``u_disparity.left_upper[208]``
     - ``u_disparity.cost_leave[180]``
     - 29
     - 10
     - 19

The cells count the launching flop. The shading paths carry about 1,040 ps of cells and
4 ps of wire, so the miss is in the logic and not in the placement.

Design description
------------------

``grade900/design.json`` is release 1.3's ``eco/eco2/design.json`` with two changes:
``clk`` at 1.111 ns (``period_ns`` and ``target_ns``) and the grade's ``func``
constraints. Files, bench, data, runs, model and macros are the same. Sign-off's power
check confirms that the workload ran ``clk`` at 1.112 ns against the constraints'
1.111 ns.

Attempt 1
---------

The synthesis of release 1.3's RTL against the grade's constraints has 34,934 cells
(release 1.3's synthesis 33,162), 26% of them LVT, and starts at 54.97% of the fixed
core (5,821.6 um2 of cells with the flops counted as scan flops, 6,320.2 um2 of macros),
inside the 54 +- 1% band. The synthesis reports the ``reg_clk_phase`` output path as its
latest, 53 ps short by its own estimate of the layout; in the layout that path has
181 ps in hand, since the budget counts from the mean clock arrival.

Placement repaired setup with threshold swaps, sizing and pin swaps only. Every stage
of the attempt kept setup at SS above 0:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup ``func`` SS (ps)
     - Hold FF (ps)
     - Cells with macros (um2)
     - Overflow
   * - Placement, before the repair
     - +62.0
     - -2.1
     -
     -
   * - Placement, repaired
     - +117.4
     - -0.1
     - 12,400
     -
   * - Placement, global route
     - +114.5
     - -2.4
     -
     - 1 track on 1 edge (routed with congestion allowed)
   * - Clock tree, before the repair
     - +93.1
     - -28.7
     -
     -
   * - Clock tree, repaired
     - +52.8
     - +10.0
     -
     -
   * - Global route, before the repair
     - +49.1
     - -12.2
     -
     -
   * - Global route, repaired
     - +70.9
     - +10.0
     -
     - 1 track on 1 M6 edge, see below
   * - Detailed route, extracted
     - +67.8
     - +9.4
     - 12,629
     - 0 router violations
   * - Routed repair
     - +67.8 (nothing to repair)
     - +9.4
     - 12,629
     -

Placement runs with ideal clocks, so hold before the tree is not judged. Hold is
repaired at the tree and on the global routes in both modes at SS and FF; the final
layout holds 2,057 hold buffers (release 1.3 1,958), all ``BUFx2`` and ``BUFx4`` RVT,
and no delay cell or SLVT cell. The global route
left one M6 edge one track over its adjusted capacity, in the band kept free over the
odd shading table, where the edge still had free tracks; the detailed route finished
with no violation. The shading multiply and the cost adders, the causes of the
distance, closed by synthesis at the grade's period and the placement repair, so the
attempt met the bar and no second attempt or RTL change was needed.

::

    timing: place_before_repair func SS setup WNS 62.0 TNS 0.0, hold WNS 13.0 TNS 0.0 ps
    timing: place func SS setup WNS 117.4 TNS 0.0, hold WNS 22.2 TNS 0.0 ps
    placement: func SS setup 117.4 ps against the floor of 0.0 ps
    timing: grt func SS setup WNS 70.9 TNS 0.0, hold WNS 34.1 TNS 0.0 ps
    routing: 0 violations left by the router
    timing: route func SS setup WNS 67.8 TNS 0.0, hold WNS 34.3 TNS 0.0 ps
    eco: nothing to repair, the routed design is written again unchanged

Leakage recovery
----------------

The recovery stage took LVT cells off the clock network back to RVT of the same
footprint in rounds, keeping 25 ps of setup slack at SS through every cell:

::

    recovery: 3256 LVT cells may go to RVT, 1283 on the clock network stay
    recovery: guard 200 ps, 374 cells to RVT, 0 taken back, setup WNS 67.8 ps
    recovery: guard 100 ps, 1259 cells to RVT, 0 taken back, setup WNS 67.8 ps
    recovery: guard 50 ps, 769 cells to RVT, 0 taken back, setup WNS 29.0 ps
    recovery: guard 25 ps, 257 cells to RVT, 33 taken back, setup WNS 26.8 ps
    recovery: guard 10 ps, 92 cells to RVT, 90 taken back, setup WNS 25.1 ps
    recovery: guard 0 ps, 7 cells to RVT, 143 taken back, setup WNS 25.1 ps
    recovery: 2758 cells to RVT, 498 LVT cells kept

Leakage is that of the standard cells at TT (``scripts/leakage_report.tcl``); the
macros add 902.3 uW to every figure.

.. list-table::
   :header-rows: 1

   * - Layout
     - Logic cells
     - RVT
     - LVT
     - SLVT
     - Cell leakage at TT (uW)
   * - Release 1.3 (800 MHz)
     - 37,433
     - 32,549 (87.0%)
     - 4,884
     - 0
     - 11.51
   * - Grade, routed, before recovery
     - 38,364
     - 33,807 (88.1%)
     - 4,557
     - 0
     - 11.46
   * - Grade, after recovery
     - 38,364
     - 36,565 (95.3%)
     - 1,799
     - 0
     - 9.65
   * - Grade, final (with spares)
     - 39,005
     - 37,206 (95.4%)
     - 1,799
     - 0
     - 9.72

The LVT cells left are the 1,283 of the clock network (tree buffers, clock gates and
the divider), 498 cells of the late paths, and 18 tie cells, which the stage does not take, since it swaps plain core cells
only. Setup at SS went from +67.8 to +25.1 ps in
the stage's reading, and hold at FF stayed at +9.4 ps.

Spares and revision group
-------------------------

The spare stage of release 1.2 ran on the recovered layout with the grade's settings:
34 clusters (two of them placed for registers that the 21 squares' clusters left out
of reach), 612 spare and tie cells and the 29 cells of the revision group at 0x03, 641
cells added, 179 nets routed, 0 router violations. The worst reach is 27.6 um
(``u_disparity.right_upper[159]`` to ``c18``), and 68 spare flops are on no chain and no
clock. Setup at SS read +24.9 ps after the stage.

Sign-off
--------

``signoff run signoff/cottbus_dpr_900.toml``: SIGNOFF PASS, 29 checks (antenna,
rebuilt, levels and faults not applicable). In ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +30.2
     - +36.7
   * - ``func``
     - TT
     - +363.2
     - +21.5
   * - ``func``
     - FF
     - +459.5
     - +8.8
   * - ``shift``
     - SS
     - +6,862.1
     - +36.7
   * - ``shift``
     - FF
     - +7,161.6
     - +8.8

The worst setup paths (``make worst-paths-grade900``) lie between +30.2 and +32.7 ps
and are the reconstruction filter's sums and the disparity search's deltas, 18 to 21
cells with 3 to 19 ps of wire. The worst hold path at FF in both modes is the scan
input of ``u_reconstruction.g_pixel[0].u_filter.coarse_columns[9]``. Pixel outputs
keep 181.3 ps of setup at SS (``pix_out_eof``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers, nominal arrival (ps)
     - Skew (ps)
     - Mean arrival at sign-off (ps)
   * - ``clk``
     - SS
     - 213.0 to 237.7
     - 24.7
     - 213.0
   * - ``reg_clk``
     - SS
     - 225.4 to 230.7
     - 5.3
     - 219.1
   * - ``clk``
     - FF
     - 127.3 to 153.6
     - 26.3
     - 133.8
   * - ``reg_clk``
     - FF
     - 139.2 to 144.3
     - 5.1
     - 137.1

Insertion delay is within 350 ps on ``clk`` and 420 ps on ``reg_clk``, and skew within
80 ps. The mean arrivals are those of the hand-off constraints, midway between early
and late with the derate; the register ranges come from the own clock check, with the
derates removed.

Power on the workload at TT is 63.55 mW (release 1.3 56.35 mW), of which 46.0 mW is the
macros' scaled figure. Static IR drop is 1.79% on VDD (12.5 mV) and 1.39% on VSS, within
2%. VSS scales from release 1.3's 1.23% as planned. The VDD peak is at
``clkbuf_leaf_22_clk``, a ``BUFx16f`` leaf buffer at (115.3, 71.0) um at the end of a row
segment below the second line buffer, where the rail is fed from one side; 11 rail
nodes there lie beyond 1.5%. Release 1.3 had its worst VDD node at a macro, 1.18%.

Cell area at sign-off is 6,271.1 um2, wire 214,240 um, and final utilization 57.0% of
the core (58% with the spares in the stage's report). The floorplan check passes the
starting 54.97%.

Own checks and hand-off
-----------------------

``make own-checks-grade900``: Vt mix of the synthesis (74.0% RVT) and of the layout
(95.4% RVT, no SLVT), scan shift of all 8 chains (935 and 936 flops), clock check (68
tied spare flops accepted), clock wires, utilization, floorplan and scan plan with the
spare map, and the spare check at 0x03 pass. ``make spare-check-grade900-bad`` refuses
the layout against 0x02. ``make handoff-check-grade900`` passes on the grade's views:
the constraints as read equal sign-off's, 12 timing figures agree within 1 ps (the 12
of shift mode cannot be read in OpenSTA, as in every release), the LEF has every pin on
its planned edge and layer, 66 Liberty arcs agree with the routed timing within 1 ps,
and the three netlists hold no SLVT cell. ``make handoff-ir-grade900`` adds the IR
drop figures of the sign-off to the views.

What was not checked
--------------------

Only one attempt ran, so the later steps of the closing order (placement of the cones,
the clock gates' enables, the ``clk`` to ``reg_clk`` paths) were not tried. The VDD
drop peak at the leaf buffer was left as it is, within the limit. As for every release,
crosstalk, electromigration, glitch power and antennas were not checked, and the SRAM
views are typical only.

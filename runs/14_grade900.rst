The 900 MHz grade
=================

The 900 MHz grade is release 1.3's function synthesized, placed, clocked and routed
again for a 1.111 ns ``clk`` on release 1.3's footprint (Plan, 900 MHz grade). The flow
of commit c56199a ran it under ``build/grade900``, and the sign-off of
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
latest, 53 ps short by its own estimate of the layout; in the layout every output
keeps at least 179.9 ps, since the budget counts from the mean clock arrival.

Placement repaired setup with threshold swaps, sizing and pin swaps only. Every stage
of the attempt kept setup at SS above 0. The figures are those of the recorded run,
with the two changes of the next section in place (setup in ``func`` at SS, hold at FF,
both modes alike at FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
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
     - routed with congestion allowed
   * - Clock tree, before the repair
     - +93.1
     - -28.8
     -
     -
   * - Clock tree, repaired
     - +93.1
     - +10.0
     -
     -
   * - Global route, before the repair
     - +90.6
     - -7.8
     -
     -
   * - Global route, repaired
     - +90.6
     - +10.1
     -
     - 0
   * - Detailed route, extracted
     - +97.7
     - +5.1
     - 12,656
     - 0 router violations
   * - Routed repair (hold to 10 ps)
     - +98.8
     - +12.9
     - 12,720
     - 0 router violations

Placement runs with ideal clocks, so hold before the tree is not judged. Hold is
repaired at the tree, on the global routes and on the routed design, in both modes at
SS and FF, by RVT buffers only. The shading multiply and the cost adders, the causes of
the distance, closed by synthesis at the grade's period and the placement repair, so
the attempt met the bar and no second attempt or RTL change was needed.

::

    timing: place_before_repair func SS setup WNS 62.0 TNS 0.0, hold WNS 13.0 TNS 0.0 ps
    timing: place func SS setup WNS 117.4 TNS 0.0, hold WNS 22.2 TNS 0.0 ps
    placement: func SS setup 117.4 ps against the floor of 0.0 ps
    timing: grt func SS setup WNS 90.6 TNS 0.0, hold WNS 24.9 TNS 0.0 ps
    routing: 0 violations left by the router
    timing: route func FF setup WNS 334.8 TNS 0.0, hold WNS 5.1 TNS 0.0 ps
    eco: setup 97.7 ps, hold 5.1 ps, 0 slew, capacitance or fanout violations
    repair: 1824 nets touched, 828 cells added
    timing: eco func FF setup WNS 336.1 TNS 0.0, hold WNS 12.9 TNS 0.0 ps

Two changes after the first routed run
--------------------------------------

The first run of the attempt, with the flow of commit 641d408, routed and passed
sign-off (setup +30.2 ps, hold +8.8 ps, 63.55 mW), but its VDD drop was 1.79%
(12.5 mV) at ``clkbuf_leaf_22_clk``, against 1.39% on VSS, which scales from release
1.3's 1.23% as the Plan expected. That ``BUFx16f`` leaf buffer sat at the east end of a
row segment in the channel between the first two line buffers, at (115.3, 71.0) um.
The M1 and M2 rails of a segment reach the grid only through the M5 straps that cross
it, every 5.4 um, and the strap beyond the segment's end lies over the next macro, so
that end is fed from one side only. The buffer switches every cycle, and 11 rail nodes
around it lay beyond 1.5%. The next-deepest VDD nodes were also leaf buffers at segment
ends. The SoC would have had 0.21% of the budget left there.

The clock tree stage now moves every clock buffer but the root at least one M5 strap
pitch (5.4 um) from either end of its row segment, or to the middle of a shorter one,
so that a strap feeds it from each side (a grade setting, ``clock_buffer_row_end_keepout``).
It moved 29 buffers. In that run (``signoff run --only ir,slack,power``) the VDD drop
fell to 1.34%, at a macro, and VSS stayed at 1.39%.

The same run left one scan input path at FF with 5.1 ps of hold after extraction,
against the 10 ps that the global-route repair aimed at, and sign-off read +5.0 ps. The
routed repair now also runs where hold is under the flow's 10 ps margin (a grade
setting, ``eco_hold_floor``), and added 828 hold buffers on 1,824 touched nets, routed
with no violation. Sign-off hold is +15.0 ps in both modes. The final layout holds
3,052 hold buffers (release 1.3 1,958), all ``BUFx2`` and ``BUFx4`` RVT; the kit's delay
cells are barred.

Leakage recovery
----------------

The recovery stage took LVT cells off the clock network back to RVT of the same
footprint in rounds, keeping 25 ps of setup slack at SS through every cell:

::

    recovery: 5220 LVT cells may go to RVT, 1283 on the clock network stay
    recovery: guard 200 ps, 1162 cells to RVT, 0 taken back, setup WNS 98.8 ps
    recovery: guard 100 ps, 2358 cells to RVT, 0 taken back, setup WNS 74.4 ps
    recovery: guard 50 ps, 837 cells to RVT, 0 taken back, setup WNS 34.2 ps
    recovery: guard 25 ps, 284 cells to RVT, 33 taken back, setup WNS 25.3 ps
    recovery: guard 10 ps, 109 cells to RVT, 73 taken back, setup WNS 25.2 ps
    recovery: guard 0 ps, 10 cells to RVT, 122 taken back, setup WNS 25.2 ps
    recovery: 4760 cells to RVT, 460 LVT cells kept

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
     - 39,468
     - 32,947 (83.5%)
     - 6,521
     - 0
     - 13.59
   * - Grade, after recovery
     - 39,468
     - 37,707 (95.5%)
     - 1,761
     - 0
     - 9.82
   * - Grade, final (with spares)
     - 40,109
     - 38,348 (95.6%)
     - 1,761
     - 0
     - 9.89

The LVT cells left are the 1,283 of the clock network (tree buffers, clock gates and
the divider), 460 cells of the late paths, and 18 tie cells, which the stage does not
take, since it swaps plain core cells only. Setup at SS went from +98.8 to +25.2 ps in
the stage's reading, and hold at FF from +12.9 to +15.2 ps.

Spares and revision group
-------------------------

The spare stage of release 1.2 ran on the recovered layout with the grade's settings:
34 clusters (two of them placed for registers that the 21 squares' clusters left out
of reach), 612 spare and tie cells and the 29 cells of the revision group at 0x03, 641
cells added, 179 nets routed, 0 router violations. The worst reach is 27.7 um
(``u_disparity.right_upper[159]`` to ``c18``), and the 68 spare flops are on no chain and
no clock. Setup at SS read +25.2 ps after the stage.

Sign-off
--------

``signoff run signoff/cottbus_dpr_900.toml``: SIGNOFF PASS, 29 checks (antenna,
rebuilt, levels and faults not applicable). Worst slack of each mode and corner, ports
included, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +30.2
     - +38.0
   * - ``func``
     - TT
     - +272.6
     - +24.2
   * - ``func``
     - FF
     - +325.3
     - +15.0
   * - ``shift``
     - SS
     - +6,907.9
     - +38.0
   * - ``shift``
     - TT
     - +7,092.7
     - +24.2
   * - ``shift``
     - FF
     - +7,189.9
     - +15.0

The worst setup paths (``make worst-paths-grade900``) lie between +30.2 and +34.0 ps:
the shading multiply (``pixels5`` to ``shaded6``, 18 cells), the disparity search's SAD
and cost adders, and the stream control's blend into the reconstruction, with 2 to 28 ps
of wire. The worst hold paths at FF, +15.0 ps in both modes, are scan inputs. The pixel
outputs keep 179.9 ps of setup at SS (``pix_out_eof``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers, nominal arrival (ps)
     - Skew (ps)
     - Mean arrival at sign-off (ps)
   * - ``clk``
     - SS
     - 214.3 to 239.3
     - 25.0
     - 214.5
   * - ``reg_clk``
     - SS
     - 227.1 to 233.5
     - 6.4
     - 222.0
   * - ``clk``
     - FF
     - 129.7 to 155.4
     - 25.7
     - 135.0
   * - ``reg_clk``
     - FF
     - 141.2 to 147.3
     - 6.1
     - 139.9

Insertion delay is within 350 ps on ``clk`` and 420 ps on ``reg_clk``, and skew within
80 ps. The mean arrivals are sign-off's (midway between early and late, with the
derate; ``clk`` as timed in shift mode, where every register is on it); the register
ranges come from the own clock check, with the derates removed. The port registers
lie within 8.8 ps of the mean, and the SRAM clock pins see 234 to 249 ps at SS.

Power on the workload at TT is 63.71 mW (release 1.3 56.35 mW), of which 46.0 mW is the
macros' scaled figure. Static IR drop is 1.34% on VDD (9.3 mV) and 1.39% on VSS
(9.8 mV), both at macros, within 2%. Cell area at sign-off is 6,361.9 um2, wire
218,575 um, and utilization 57.9% with the macros (own script 57.4%). The floorplan
check passes the starting 54.97%.

Own checks and hand-off
-----------------------

``make own-checks-grade900``: Vt mix of the synthesis (74.0% RVT) and of the layout
(95.6% RVT, no SLVT), scan shift of all 8 chains (935 and 936 flops), clock check (68
tied spare flops accepted), clock wires, utilization, floorplan and scan plan with the
spare map, and the spare check at 0x03 pass. ``make spare-check-grade900-bad`` refuses
the layout against 0x02. ``make handoff-check-grade900`` passes on the grade's views:
the constraints as read equal sign-off's, the timing figures agree with sign-off within
1 ps (those of shift mode cannot be read in OpenSTA, as in every release), the LEF has
every pin on its planned edge and layer, the Liberty arcs agree with the routed timing
within 1 ps, and the three netlists hold no SLVT cell. ``make handoff-ir-grade900`` adds
the IR drop figures of the sign-off to the views.

What was not checked
--------------------

Only one attempt ran, so the later steps of the closing order (placement of the cones,
the clock gates' enables, the ``clk`` to ``reg_clk`` paths) were not tried. The hold
top-up pads every endpoint under 10 ps, so it added more buffers than the misses alone
would need; a smaller floor was not tried. As for every release,
crosstalk, electromigration, glitch power and antennas were not checked, and the SRAM
views are typical only.

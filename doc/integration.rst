Integration notes
=================

Cottbus-DPR is delivered as a hardened block with its layout, timing views,
constraints and pin order. This document lists what the SoC around it must provide.

Integrate release 1.3 where ``clk`` runs at up to 800 MHz, release 1.4, the
900 MHz grade, where it runs at up to 900 MHz (see `900 MHz grade`_), and release 1.5,
the compact part, where the SoC floorplan gives the block at most 80% of release 1.3's
area at 800 MHz (see `Compact part`_). Release 1.3 is release 1.2 with ECO 2, which adds ``STATUS.COUNT_READY``
and changes ``ID`` to 0x44505203 (Plan, ECO 2). ECO 2 was made in the metal and via
layers alone, from release 1.2's spare cells and revision group, so its cells, their
places, the fill, the ports, pins, pin order, outline, macros, clocks, modes and supply
layers are release 1.2's. Release 1.2 is release 1.1 with spare cells in the base
layers and a version byte of ``ID`` that a metal-only change can set (Plan, Spare
cells). Release 1.1 is release 1.0 with ECO 1, which added the read-only register
``DEFOCUS_COUNT`` at 0x06C and changed ``ID`` from 0x44505201 (Plan, ECO 1). The
figures of this document are release 1.0's unless a release is named. ``make
handoff-eco2`` writes the views of release 1.3 into ``build/eco2/handoff/``, with the
spare map and the list of used spares; ``make handoff-spares``, ``make handoff-eco1``
and ``make handoff`` still write those of releases 1.2, 1.1 and 1.0 into
``build/spares/handoff/``, ``build/eco1/handoff/`` and ``build/handoff/``.

Clocks
------

Drive ``clk`` from the SoC clock spine at the block's south-west corner, at up to
800 MHz in functional mode and up to 100 MHz in scan shift. The block makes
``reg_clk`` itself by gating ``clk`` every second cycle.

Gate the SoC's 400 MHz AXI clock for this port from the same spine with
``reg_clk_phase``, with a clock gate of the same kind, so that the AXI master and the
block's register port see the same edges. ``reg_clk_phase`` is a register output,
timed with 600 ps of output budget, and it is high in every cycle that ends with a
``reg_clk`` edge, reset included.

Clock latency
~~~~~~~~~~~~~

The port budgets count from the mean arrival of ``clk`` at the block's registers, so
balance the SoC tree against that figure: the registers that launch into and capture
from the block's ports should see ``clk`` at its pin plus the mean arrival below. The
block's port registers lie within 13.1 ps of its mean at every corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean arrival (ps)
     - ``reg_clk`` mean arrival (ps)
     - ``clk`` registers, nominal late arrival (ps)
     - Timing view's ``clk`` latency, min and max (ps)
   * - SS
     - 218.8
     - 221.4
     - 214.4 to 239.7
     - 186.7, 233.6
   * - TT
     - 165.6
     - 167.6
     - 161.3 to 180.3
     - 141.8, 178.2
   * - FF
     - 136.0
     - 137.7
     - 130.6 to 149.3
     - 116.5, 149.1

The mean arrivals are sign-off's (midway between early and late, with the 5% derate),
the register ranges the project's clock check with the derates removed, and the last
column the latency that each timing view carries. The SRAM clock pins see 243 to 249 ps
at SS. All come from the sign-off run of the release 1.0 commit. On the layout of
release 1.1 every figure of the table lies within 0.3 ps of these (``clk`` mean 218.9,
136.1 ps at FF; registers up to 239.8 ps at SS), and its port registers within 13.1 ps
of the mean.

Reset
-----

Reset the AXI master with ``rst_n``, together with the block. A master that stays out
of reset while the block is reset would wait for a response that never comes. Hold
``rst_n`` low for at least 8 ``clk`` cycles. Out of reset, the first two ``reg_clk``
edges are 2.5 ns apart whichever cycle ``rst_n`` rises in, so the master may be reset
by ``rst_n`` directly or by a registered copy of it.

Pixel stream
------------

The readout DMA sends stripes as the Interface document describes. Between the beat
with ``pix_in_eof`` and the next beat with ``pix_in_sof`` it must leave at least two
line periods plus ``LATENCY_EXCESS`` cycles; on a 4,000-row stripe this costs under
0.1% of throughput. The block drops input that arrives earlier and sets
``ERROR.FLUSH_INPUT``.

Demosaic takes ``pix_out_*`` with no back-pressure. The output latency is two line
periods plus ``LATENCY_EXCESS`` cycles for every row, so demosaic can align this
stream to the phase-detect statistics by a fixed delay.

Software
--------

Load the shading table between frames (``STATUS.FRAME_ACTIVE`` low), write the
geometry and thresholds, commit them, then set ``CONTROL.ENABLE``. To change geometry
between stripes, write and commit the new set while the current stripe runs; the next
frame start takes it, and ``COMMIT_PENDING`` falls.

Autofocus firmware reads ``DEFOCUS_COUNT`` once a frame, after the frame's
``pix_out_eof``; it keeps the count of the last completed frame until the next one
completes, so any read in between returns it. From release 1.3 on, poll
``STATUS.COUNT_READY`` and read ``DEFOCUS_COUNT`` once it is 1. The read that returns
the new count clears the flag, so the next 1 means a newer count, even one equal to
the last. If the flag is already 1 when you read ``DEFOCUS_COUNT`` again, a frame
completed after your previous read was accepted. The flag does not count frames: if
two complete between your reads, the earlier count is lost, so read at least once a
frame. Read ``ID`` to tell release 1.3 (0x44505203) from releases 1.1 and 1.2
(0x44505202, ``STATUS`` bit 3 always 0) and from release 1.0 (0x44505201, SLVERR at
0x06C).

Scan
----

The block has 8 scan chains from ``scan_in[i]`` to ``scan_out[i]``, shifted with
``scan_en`` high at up to 100 MHz. Every scan flop inverts, so a chain of odd length
gives out its input inverted. The chain list of each release is written with its
layout (``build/layout/scan_chains.txt``, ``build/eco1/layout/scan_chains.txt``,
``build/spares/layout/scan_chains.txt``, ``build/eco2/layout/scan_chains.txt``).
Release 1.2 has release 1.1's chains, and its spare flops are on no chain. In release
1.3 the count-ready flag, the spare flop ``spare_c04_sdfhx1_1``, sits in chain 7 between
``u_eco1_defocus.defocus_count[1]`` and ``u_stream.blend[2]``, so chain 7 holds 936
flops and no longer inverts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Release 1.0
     - Releases 1.1 and 1.2
     - Release 1.3
   * - 0, 1
     - 930 flops, true
     - 936 flops, true
     - 936 flops, true
   * - 2, 3
     - 930 flops, true
     - 935 flops, inverted
     - 935 flops, inverted
   * - 4 to 6
     - 929 flops, inverted
     - 935 flops, inverted
     - 935 flops, inverted
   * - 7
     - 929 flops, inverted
     - 935 flops, inverted
     - 936 flops, true

Pins
----

``make handoff`` writes the pin order file (``build/handoff/cottbus_dpr.pin_order``).
It lists the pins of each edge under ``#S``, ``#W``, ``#E`` and ``#N`` in the order in
which they are placed, west to east on the south edge and south to north on the west
and east edges, as the floorplan script placed them. Pixel inputs are on the west edge
on M4 and pixel outputs on the east edge on M4, both in bit order. The clock, reset,
register port and scan pins are on the south edge on M5, the clock at the south-west
corner, where the SoC spine lands.

The pins of each group are placed at a fixed pitch, centre to centre, and the groups of
the south edge are further apart than that:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Pitch in releases 1.0 to 1.4 (um)
     - Pitch in the compact part, release 1.5 (um)
   * - South
     - ``clk``, ``rst_n``, ``reg_clk_phase``, register port
     - M5
     - 0.864
     - 0.864
   * - South
     - Scan
     - M5
     - 1.728
     - 1.728
   * - West
     - Pixel inputs
     - M4
     - 0.336 (7 M4 tracks)
     - 0.288 (6 M4 tracks)
   * - East
     - Pixel outputs
     - M4
     - 0.864
     - 0.864

The pixel inputs stand closer than the other pins because all 52 of them must fit on
the west edge below the shading tables. Plan the SoC's routing to the west edge for
the 0.336 um pitch, or 0.288 um for the compact part.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into ``build/handoff/``. With
this folder and the ASAP7 kit you can place the block, time it flat or as a cell, and
stream it into the SoC layout.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made from
   * - ``cottbus_dpr.gds``
     - Layout with the cells' layouts merged in
     - the routed DEF, by KLayout
   * - ``cottbus_dpr.lef``
     - Abstract, 216.81 x 108.27 um, with the signal pins on M4 and M5, VDD and VSS
       on M9 and an obstruction over the whole block on M1 to M9
     - the routed layout, by the router
   * - ``cottbus_dpr.pin_order``
     - Pins of each edge in order, as placed at the floorplan
     - the floorplan
   * - ``cottbus_dpr.v``
     - Routed netlist, without fill and tap cells
     - the routed layout
   * - ``cottbus_dpr_SS.spef``, ``cottbus_dpr_FF.spef``
     - Parasitics of every routed net
     - the routed DEF, by OpenROAD with the kit's extraction rules
   * - ``cottbus_dpr_func.sdc``, ``cottbus_dpr_shift.sdc``
     - Constraints of the functional and the scan shift mode
     - the project's constraints as read on the routed layout, by OpenROAD
   * - ``cottbus_dpr_SS.lib``, ``cottbus_dpr_TT.lib``, ``cottbus_dpr_FF.lib``
     - Timing view of the block as one cell, for each corner
     - the routed layout, by the router

The kit has one set of extraction rules, so the two SPEF files hold the same
parasitics, and you read the SS file for the TT corner too. They are extracted by
OpenROAD, as at sign-off, because the router's own extraction gives the wires about 10%
more capacitance.

The hand-off of release 1.2 adds ``cottbus_dpr.spare_map.csv``, the spare map (see
Spare cells).

The supply pins are the M9 straps alone. The M8 straps of the block's grid end in
narrow shapes on the east and west edges, which the abstract leaves under the M8
obstruction, so that the SoC's M8 keeps its spacing from them.

Constraints
~~~~~~~~~~~

The hand-off SDC files read alone. They hold the clocks, the generated ``reg_clk``,
the case analysis of ``scan_en``, the uncertainty, the derates, the port drivers and
loads and every port budget as a plain number against its clock, all in ps and fF.
Both set the clocks propagated and time with on-chip variation.

The budgets count from the clock arrival at one register, as they do at sign-off.
Sign-off times each corner in a session of its own, and there takes the register whose
rising-edge arrival, midway between early and late, is nearest the mean of all
registers. That register differs from corner to corner, and a register picked for all
three corners at once was seen to move the fast corner's output slack by 1.75 ps. The
files therefore name the register of each corner (``-reference_pin``) and choose it by
the corner of the cell libraries that the session has read, so you must read the
libraries of one corner before them. The header of each file lists these registers
with their arrival and the mean arrival at each corner. The registers are found on the
routed layout with ``scan_en`` free, because the timer passes no rising edge through a
clock gate of the kit while ``scan_en`` is held at 1.

The timing views are written in a session for each corner, because with several
corners loaded the fast view got the slow clock-to-output delays. Their constraints
leave out the port drivers, since the view would add the clock port's driver into
every arc, and leave ``scan_en`` free, so the views cover both modes. The checks of a
view include the block's 5% derate, while its delay arcs and clock latency leave it
out for your timer to apply.

Trying the views
~~~~~~~~~~~~~~~~

``make handoff-check`` reads the hand-off folder as you would, with the kit's Liberty
files of each corner and the SRAM macros' views, and compares it with the last sign-off
of the same layout. It fails if that report is missing, older than the layout or made
on another DEF, and if any view is older than the layout. It checks the following:

.. list-table::
   :header-rows: 1

   * - Part
     - What is compared
     - Limit
   * - Timing
     - In an OpenSTA session for each mode and corner, with the netlist, the SPEF and
       the hand-off SDC alone: the constraints as read, written back, against those
       that sign-off read, and the worst setup and hold slack, overall and to the
       outputs, against the sign-off report
     - the same constraints, 1 ps
   * - Abstract
     - Size against the routed die, each signal pin on the edge and layer of the plan
       (pixel inputs west and outputs east on M4, the rest south on M5) and in the pin
       order file, the least pitch of the pins on each edge against the pitch stated
       in `Pins`_, VDD and VSS on M9, an obstruction over the die on every layer that
       the routed DEF uses
     - exact, the pitch within 1 nm
   * - Timing views
     - Setup and hold of ``pix_in_valid``, ``axi_awvalid`` and ``rst_n``, clock to
       output of ``pix_out_valid`` and ``axi_rdata[0]`` and the latency of ``clk``,
       at zero transition and no outside load, against the routed timing of the same
       corner measured with zero budgets and no uncertainty
     - 1 ps
   * - Vt mix
     - The synthesized, placed, routed and hand-off netlists
     - no SLVT, RVT at least 30%

The views are written by the router's timer and read back with OpenSTA. On the
signed-off layout every functional figure agreed with sign-off within 0.01 ps and
every view arc within 0.42 ps, while views written with the router's own parasitics
were off by up to 8.5 ps.

Note that the shift mode cannot agree with sign-off in OpenSTA with the kit's Liberty.
With ``scan_en`` held at 1, the condition of a falling-edge arc of the kit's clock
gates holds, and OpenSTA then drops the gate's unconditional arc, which alone passes
the rising edge. The registers behind the gates, the reference registers included,
get no rising clock edge. Sign-off reads the gates without that condition. The check
says so for each shift corner, and there compares only the constraints as read. If you
time the shift mode, use a timer or a Liberty file that passes the clock through an
open gate.

``make handoff-check-bad`` shows that the comparisons fail. It raises the pixel output
budget from 600 to 1000 ps over the functional constraints
(``tests/cases/handoff_budget_bad.sdc``), and moves ``pix_in_valid`` to the south edge
on M5 in a copy of the abstract (``tests/cases/handoff_pin_moved.lef``). Each must be
refused.

The check takes the stated pitch of each edge from ``pin_pitch_stated`` in the layout
settings, which a part's own settings may override (``HANDOFF_PART_SETTINGS``). The
least pitch of an edge must equal the stated one, so a statement that is too wide or
too narrow fails. ``make handoff-check-pitch-bad``, which ``make handoff-check-bad``
runs first, reads release 1.0's abstract against a west pitch stated as 0.864 um
(``tests/cases/handoff_pitch_wide.tcl``) and as 0.288 um
(``tests/cases/handoff_pitch_narrow.tcl``), and expects both to be refused.

Supply
------

The block's supply pins are its M9 straps, VDD and VSS, 1.6 um wide at a 20 um pitch
across the whole block. Connect the SoC grid to every strap. The block was checked
against these figures at sign-off:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Macro power at full activity
     - 3 mW for each 256x64, 5 mW for each 256x128
   * - Block power on the workload, TT
     - 56.4 mW (estimate)
   * - Static IR drop inside the block, fed over every M9 strap
     - 1.23% (8.6 mV) on the worse rail, against 2%

The drop inside the block adds to the SoC grid's own drop up to the M9 straps, so the
SoC's share of the 2% budget is what is left, 0.77% (5.4 mV of the 0.7 V supply at
TT). The drop was analysed with the supply fed over every M9 pin shape of each rail
(30 for VDD, 33 for VSS) and with the macros drawing their specified power, so it is an
estimate. The block draws about 80 mA from VDD on the workload at TT.

Spare cells
-----------

Release 1.2 holds 32 clusters of spare cells, placed so that every register of the
block lies within 30 um (Manhattan) of a cluster holding every kind. A cluster holds two
``INVx1``, an ``INVx3``, a ``BUFx2``, a ``BUFx4``, two ``NAND2x1``, a ``NOR2x1``, an
``AOI21x1``, an ``OAI21x1``, an ``XOR2x1``, an ``AO22x1``, two ``SDFHx1`` and four
``TIELOx1``, all RVT. Every spare input, the flops' ``CLK``, ``D``, ``SE`` and ``SI``
included, is tied low by a tie cell of its cluster, and every output is open, so no
spare toggles and no spare flop is on the clock tree or a chain.

The spare map (``cottbus_dpr.spare_map.csv``) lists every spare, tie and revision cell
with its cluster, instance, master, kind, Vt, origin in um and tie net. Use it to pick
the spares of a metal-only fix: take the nearest cells of the kinds you need, cut their
inputs from the tie net, and wire them on M1 to M7. Clock a spare flop from the nearest
ungated ``clk`` leaf and join it to a chain, which then grows by one flop and changes
polarity. Every cell keeps its place, fill included, and the supply layers M8 and M9
stay, so only the routing layers' masks change.

The version byte ``ID[7:0]`` comes from a revision group by the register port. Each bit
has a ``TIELOx1`` and a ``TIEHIx1`` (``revision_tielo<b>``, ``revision_tiehi<b>``), and
its gate ``revision_gate<b>`` (``AO22x1``) takes the bit from one of them in a read of
``ID``; the other's output is open. To set the byte of a metal-only release, move pin
``B2`` of each changed bit's gate to that bit's other tie cell. Release 1.2 reads 0x02
there, as release 1.1 does, and release 1.3 reads 0x03.

Release 1.3 used 12 gates and one flop of clusters ``c02``, ``c03`` and ``c04``, by
the register port, for the count-ready flag. Its hand-off views carry the spare map of
release 1.3 and the list of used spares (``cottbus_dpr.used_spares.csv``: cluster,
instance, master, kind and what the cell does). The map keeps its columns; a used
spare's ``tie_net`` is the tie net still on one of its inputs, or ``-``. Of the pool,
372 gates and 63 flops are left. Kinds of which the change took the cells of all three
clusters no longer reach every register within 30 um: around the register port, the
stream control and ECO 1's counter, the nearest unused ``AOI21x1`` or ``AO22x1`` is up
to 49 um away, and ``NOR2x1``, ``NAND2x1`` and ``OAI21x1`` up to 42, 35 and 34 um (Run
record of ECO 2). Take those kinds from ``c01``, ``c05`` or ``c14`` for the next fix
there.

Vt mix
------

The routed block holds no SLVT cell. In releases 1.2 and 1.3, 32,549 of its 37,433
logic cells are RVT (87.0%) and 4,884 LVT (13.0%), against the specification's 30% RVT
at least; the 605 spare, tie and revision cells are all RVT, and release 1.3 adds no
cell. Release 1.1 has 31,944 RVT (86.7%)
of 36,828, and the ECO's 292 cells are all RVT. Release 1.0 has 31,652 RVT (86.6%) of 36,536. The
clock tree buffers are LVT. Taps and fillers are counted apart.

900 MHz grade
-------------

Release 1.4 is the 900 MHz grade: release 1.3's function, with the same ports, pin
places and order, outline, macros, supply straps, modes and scan ports, laid out again
for a 900 MHz ``clk``. It takes release 1.3's place in the SoC floorplan. Its cells,
their places, the clock tree and the routing are its own, so use its own views, which
``make handoff-grade900`` writes into ``build/grade900/handoff/`` with its spare map.
After the grade's sign-off, ``make handoff-ir-grade900`` adds its IR drop figures
(``cottbus_dpr.ir_drop.csv``: drop, worst node and its place for each rail).
Everything in this document applies to the grade unless this section says otherwise.

Clocks
~~~~~~

Drive ``clk`` at up to 900 MHz in functional mode and up to 100 MHz in scan shift. The
register port runs on ``reg_clk`` at half of ``clk``, 450 MHz, so gate the SoC's AXI
clock for this port at 450 MHz with ``reg_clk_phase``. The first two ``reg_clk`` edges
out of reset are 2.222 ns apart.

The grade's tree is its own, so balance the SoC's clock to its mean arrivals, not to
release 1.3's:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean arrival (ps)
     - ``reg_clk`` mean arrival (ps)
     - ``clk`` registers, nominal late arrival (ps)
     - Timing view's ``clk`` latency, min and max (ps)
   * - SS
     - 214.5
     - 222.0
     - 214.3 to 239.3
     - 181.5, 233.9
   * - TT
     - 163.4
     - 169.3
     - 160.4 to 185.0
     - 138.3, 184.6
   * - FF
     - 135.0
     - 139.9
     - 129.7 to 155.4
     - 113.6, 157.3

The figures are taken as in the table of `Clock latency`_, from the grade's sign-off,
its clock check and its timing views. Skew at the registers is 25.0 ps on ``clk`` and
6.4 ps on ``reg_clk`` at SS. The block's port registers lie within 8.8 ps of the mean
at every corner, and the SRAM clock pins see 234 to 249 ps at SS.

Ports
~~~~~

The port budgets are the same absolute times as in the 800 MHz part, counted from the
mean clock arrival: pixel inputs 500 ps and outputs 600 ps on ``clk``, register port
inputs 1.1 ns and outputs 1.2 ns on ``reg_clk``. With the shorter period, the block
keeps less inside: 611 ps after a pixel input's budget and 511 ps after a pixel
output's, before uncertainty, and 1.122 ns and 1.022 ns on the register port. At
sign-off the pixel outputs keep 179.9 ps of setup at SS.

Software
~~~~~~~~

The grade reads ``ID`` 0x44505203, as release 1.3, because ``ID`` names the function.
Tell the two parts apart by the SoC's own part number. A later metal-only change on
either part takes the next revision number that neither part has used, so one ``ID``
value always means one function. ``LATENCY_EXCESS`` is 31 cycles in both parts.

Scan
~~~~

The grade has 8 chains (``build/grade900/final/scan_chains.txt``). Chains 0 to 2 hold
936 flops and give out their input true, and chains 3 to 7 hold 935 flops and invert.
Its 68 spare flops are on no chain.

Supply and power
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - 800 MHz part (release 1.3)
     - 900 MHz grade (release 1.4)
   * - Macro power at full activity
     - 3 and 5 mW
     - 3.375 and 5.625 mW
   * - Block power on the workload, TT
     - 56.35 mW
     - 63.71 mW
   * - Standard-cell leakage at TT
     - 11.51 uW
     - 9.89 uW
   * - Static IR drop inside the block
     - 1.23%
     - 1.39% (VSS), 1.34% (VDD)

The macros' leakage (902.3 uW at TT in their views) is the same in both parts. The
grade's deepest drop is at a macro, so the SoC's share of the 2% budget is 0.61%
(4.2 mV of the 0.7 V supply) for the grade.

Spare cells and Vt
~~~~~~~~~~~~~~~~~~

The grade holds 34 clusters of the same mix as release 1.2 (408 gates and 68 flops,
with 136 tie cells), placed by release 1.2's rules: every register lies within 27.7 um
of a cluster holding every kind. None is used. Its revision group reads 0x03. Of its
40,109 logic cells, 38,348 are RVT (95.6%) and 1,761 LVT, with no SLVT: 1,283 on the
clock network (tree buffers, clock gates, divider), 460 on the late paths and 18 tie
cells. A leakage-recovery stage took 4,760 LVT cells back to RVT after timing closure.

Compact part
------------

Release 1.5 is the compact part: release 1.3's function at 800 MHz, with the same
ports, pin edges and pin order, on a die of 175.878 x 106.650 um (18,757 um2, 79.9% of
release 1.3's). Its outline, macro places, pin places, cells, clock tree and routing are
its own, so use its own views, which ``make handoff-compact`` writes into
``build/compact/handoff/`` with its spare map. After its sign-off, ``make
handoff-ir-compact`` adds its IR drop figures. Everything in this document applies to
the compact part unless this section says otherwise.

Outline and pins
~~~~~~~~~~~~~~~~

The core spans (2.16, 2.16) to (173.718, 104.490) um, 3,177 sites by 379 rows. The
seven macros stand along the north edge in pairs facing shared channels, so keep the
SoC's routing over the block on M8 and M9 as before. Each edge keeps release 1.3's pin
order. The south edge places ``clk`` at the south-west corner and the register port
and scan pins at the pitch given in `Pins`_, the west edge the 52 pixel inputs from
4.188 um upward at 0.288 um, and the east edge the 40 pixel outputs at 0.864 um under
the line buffers. The hand-off's LEF gives every pin's place, and its pin order file
the order on each edge.

If a later SoC floorplan has even less room, note that the same arrangement was read
at 75% of release 1.3's area (175.878 x 99.900 um, 17,570 um2) at a placement density
of 0.70, at placement and global route only. It routed globally without overflow, but
the shading unit's gain multiply missed setup by 0.9 ps at placement, and the band
under the shading tables leaves the 52 pixel inputs 0.144 um apart (Run record of the
compact part). Budget for a datapath change or a wider pin pitch below 80%.

Clocks
~~~~~~

Drive ``clk`` at up to 800 MHz in functional mode and up to 100 MHz in scan shift, and
gate the SoC's AXI clock for the register port at 400 MHz with ``reg_clk_phase``, as
for release 1.3. The compact part's tree is its own, so balance the SoC's clock to its
mean arrivals, not to release 1.3's:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean arrival (ps)
     - ``reg_clk`` mean arrival (ps)
     - ``clk`` registers, nominal late arrival (ps)
     - Timing view's ``clk`` latency, min and max (ps)
   * - SS
     - 215.9
     - 232.1
     - 210.7 to 239.6
     - 156.5, 227.2
   * - TT
     - 164.3
     - 173.9
     - 157.6 to 181.7
     - 123.4, 173.8
   * - FF
     - 136.0
     - 142.3
     - 127.5 to 151.1
     - 104.2, 146.4

The figures are taken as in the table of `Clock latency`_, from the compact part's
sign-off, its clock check and its timing views. The SRAM clock pins run 34 to 50 ps ahead of the
registers' mean at SS and 18 to 26 ps at FF, by design, so the skew over registers and
macro clock pins is 65.6 ps at SS, while the registers alone spread over 28.9 ps. The
port registers lie within 13.8 ps of the mean at every corner.

Scan
~~~~

The compact part has 8 chains (``build/compact/final/scan_chains.txt``). Chains 0 to 2
hold 936 flops and give out their input true, and chains 3 to 7 hold 935 flops and
invert. Its 58 spare flops are on no chain.

Supply and power
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Compact part (release 1.5)
   * - Die area
     - 23,474 um2
     - 18,757 um2
   * - Block power on the workload, TT
     - 56.35 mW
     - 56.25 mW
   * - Standard-cell leakage at TT
     - 11.51 uW
     - 9.36 uW
   * - Static IR drop inside the block
     - 1.23%
     - 1.30% (VSS), 1.27% (VDD)

The supply grid has the same design on the smaller outline: VDD and VSS pins on M9 at
a 20 um pitch, 24 VDD and 27 VSS pin shapes. The deepest drop of each rail is at a line
buffer, so the SoC's share of the 2% budget is 0.70% (4.9 mV of the 0.7 V supply) for
the compact part.

Spare cells and Vt
~~~~~~~~~~~~~~~~~~

The compact part holds 29 clusters (522 spare and tie cells, 58 of them flops), placed
by release 1.2's rules: every register lies within 27.2 um of a cluster holding every
kind. None is used. Its revision group reads 0x03, and ``ID`` reads 0x44505203, as in
release 1.3, because ``ID`` names the function. Of its 36,751 logic cells, 95.1% are
RVT, with no SLVT, after leakage recovery took 2,391 LVT cells back to RVT.

Low-power part
--------------

Release 1.6 is the low-power part: release 1.3's function at the ports at 800 MHz,
with the compact part's ports, pins, pin order and outline (175.878 x 106.650 um), so
it drops into the compact part's place without a change to the SoC's floorplan or
routing. Its cells, clock tree and routing are its own, so use its own views, which
``make handoff-low-power`` writes into ``build/low_power/handoff/`` with its spare map.
After its sign-off, ``make handoff-ir-low-power`` adds its IR drop figures. Everything
in this document applies to the low-power part as to the compact part unless this
section says otherwise.

Clocks
~~~~~~

Drive the clocks as for the compact part. Each SRAM macro is clocked through a clock
gate of its own that opens only in a cycle that accesses it, and every gate opens while
``scan_en`` is high. Balance the SoC's clock to the part's own arrivals:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean arrival (ps)
     - ``reg_clk`` mean arrival (ps)
     - ``clk`` registers, nominal late arrival (ps)
     - Timing view's ``clk`` latency, min and max (ps)
   * - SS
     - 209.5
     - 216.6
     - 208.6 to 231.9
     - 177.4, 225.7
   * - TT
     - 157.5
     - 160.8
     - 154.9 to 173.8
     - 134.3, 170.3
   * - FF
     - 128.8
     - 129.5
     - 124.4 to 143.1
     - 109.2, 141.4

The figures are taken as in the table of `Clock latency`_, from the part's sign-off,
its clock check and its timing views. The macro clock pins come level with the
registers' mean or after it (up to 22 ps at SS, 15 ps at FF), and the gates' clock pins
19 to 38 ps before it at SS; the skew over registers, macro gates and macro clock pins
is 59.7 ps at SS. The port registers lie within 9.9 ps of the mean.

Scan
~~~~

The low-power part has 8 chains (``build/low_power/final/scan_chains.txt``), ordered
by clock leaf within each chain after the clock tree. Chains 0 to 2 hold 936 flops and
give out their input true, and chains 3 to 7 hold 935 flops and invert. Its 56 spare
flops are on no chain.

Supply and power
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Compact part (release 1.5)
     - Low-power part (release 1.6)
   * - Block power on the workload, TT
     - 56.25 mW
     - 49.80 mW
   * - Of which the macros' fixed share
     - 25.0 mW
     - 25.0 mW
   * - Standard-cell leakage at TT
     - 9.36 uW
     - 9.57 uW
   * - Macro leakage at TT
     - 902 uW
     - 902 uW
   * - Static IR drop inside the block
     - 1.30% (VSS), 1.27% (VDD)
     - 1.17% (VSS), 1.18% (VDD)

The supply grid is the compact part's. The deepest VDD drop is at a leaf clock buffer
and the deepest VSS drop at line buffer 0, so the SoC's share of the 2% budget is 0.82%
(5.7 mV of the 0.7 V supply). The power saved depends on the traffic: a line buffer
draws its clock energy only in cycles with an input beat, and a table only on a row's
first beat and every 16 beats after, so a stream with gaps or long blanking draws less
than the workload's figure, and a stream of back-to-back frames about the same.

Spare cells and Vt
~~~~~~~~~~~~~~~~~~

The low-power part holds 28 clusters (504 spare and tie cells, 56 of them flops), placed
by release 1.2's rules: every register lies within 28.2 um of a cluster holding every
kind. None is used. Its revision group reads 0x03, and ``ID`` reads 0x44505203. Of its
36,949 logic cells, 94.6% are RVT, with no SLVT.

Wide-stripe part
----------------

Release 1.7 is the wide-stripe part: release 1.6's function for stripes of up to 1,024
columns at 800 MHz, with release 1.3's ports and the compact part's pin edges and pin
order, on a die of its own, 175.878 x 138.780 um (24,408 um2). Its outline, macros,
pins, cells, clock tree and routing are its own, so use its own views, which ``make
handoff-wide`` writes into ``build/wide/handoff/`` with its spare map. After its
sign-off, ``make handoff-ir-wide`` adds its IR drop figures. Everything in this document
applies to the wide-stripe part as to the low-power part unless this section says
otherwise.

Software
~~~~~~~~

``ID`` reads 0x44505204. ``WIDTH`` and ``ACTIVE_WIDTH`` have 11 bits and take even
widths of 64 to 1,024, and ``DEFOCUS_COUNT`` has 24 bits (Interface, Wide-stripe part).
Software written for release 1.6 runs unchanged on stripes of 512 columns or less. To
use the wider stripe, program ``WIDTH`` up to 1,024 and let the stripes overlap by 46
columns (Processing, Stripes): an 8,192-column sensor then takes 9 stripes instead of
18.

Outline and pins
~~~~~~~~~~~~~~~~

The core spans (2.16, 2.16) to (173.718, 136.620) um, 3,177 sites by 498 rows. The
twelve macros stand along the north edge in seven columns, 84 to 85.1 um deep, so keep
the SoC's routing over the block on M8 and M9 as before:

.. list-table::
   :header-rows: 1

   * - Macro
     - Master
     - Lower-left corner (um)
     - Orientation
   * - ``u_shading.u_table_even.u_macro``
     - fakeram_256x128
     - (2.160, 52.608)
     - MY
   * - ``u_shading.u_table_odd.u_macro``
     - fakeram_256x128
     - (30.888, 52.608)
     - R0
   * - ``u_line_buffer.u_row_0_high.u_macro``, ``u_row_0_low``
     - fakeram_256x64
     - (49.788, 94.608), (49.788, 51.504)
     - MY
   * - ``u_line_buffer.u_row_1_high.u_macro``, ``u_row_1_low``
     - fakeram_256x64
     - (78.516, 94.608), (78.516, 51.504)
     - R0
   * - ``u_line_buffer.u_row_2_high.u_macro``, ``u_row_2_low``
     - fakeram_256x64
     - (97.416, 94.608), (97.416, 51.504)
     - MY
   * - ``u_line_buffer.u_row_3_high.u_macro``, ``u_row_3_low``
     - fakeram_256x64
     - (126.144, 94.608), (126.144, 51.504)
     - R0
   * - ``u_line_buffer.u_row_4_high.u_macro``, ``u_row_4_low``
     - fakeram_256x64
     - (145.044, 94.608), (145.044, 51.504)
     - MY

Each edge keeps release 1.3's pin order. The south edge places the 126 clock, reset,
register port and scan pins from 4.188 um (``clk``) to 131.196 um as in the compact
part, the west edge the 52 pixel inputs from 4.188 to 48.252 um at 0.864 um, and the
east edge the 40 pixel outputs from 9.996 to 43.692 um at 0.864 um. The hand-off's LEF
gives every pin's place, and its pin order file the order on each edge.

Clocks
~~~~~~

Drive the clocks as for the low-power part. Each of the twelve macros is clocked
through a gate of its own that opens only in a cycle that accesses it, and every gate
opens while ``scan_en`` is high. Balance the SoC's clock to the part's own arrivals:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean arrival (ps)
     - ``reg_clk`` mean arrival (ps)
     - ``clk`` registers, nominal late arrival (ps)
     - Timing view's ``clk`` latency, min and max (ps)
   * - SS
     - 226.9
     - 245.7
     - 219.7 to 259.3
     - 166.4, 245.7
   * - TT
     - 170.6
     - 184.5
     - 161.7 to 198.1
     - 130.2, 189.7
   * - FF
     - 139.7
     - 150.9
     - 129.5 to 164.4
     - 106.8, 158.9

The figures are taken as in the table of `Clock latency`_, from the part's sign-off,
its clock check and its timing views. The macro clock pins come 23.8 to 48.2 ps before
the registers' mean at SS and 11.8 to 24.9 ps at FF, and the gates' clock pins about
40 ps before their macro pins at SS; the skew over registers and macro clock pins is
71.8 ps at SS and 45.7 ps at FF. The port registers lie within 20.9 ps of the mean.

Scan
~~~~

The part has 8 chains of 1,012 flops each (``build/wide/final/scan_chains.txt``),
ordered by clock leaf within each chain after the clock tree. Each chain gives out its
input true, since 1,012 is even. Its 68 spare flops are on no chain.

Supply and power
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Low-power part (release 1.6)
     - Wide-stripe part (release 1.7)
   * - Block power on the workload, TT
     - 49.80 mW (two 512 x 16 frames)
     - 66.29 mW (two 1,024 x 16 frames)
   * - Of which the macros' fixed share
     - 25.0 mW
     - 40.0 mW
   * - Standard-cell leakage at TT
     - 9.57 uW
     - 9.94 uW
   * - Macro leakage at TT
     - 902 uW
     - 1,547 uW
   * - Static IR drop inside the block
     - 1.17% (VSS), 1.18% (VDD)
     - 1.00% (VSS), 1.21% (VDD)

The supply grid is the low-power part's on the taller outline: M8 and M9 straps 1.6 um
wide at 20 um pitch, the part's supply pins. The deepest VDD drop is at a leaf clock
buffer by the east end of the macro row (``clkbuf_leaf_54_clk``, 8.45 mV) and the
deepest VSS drop in the channel between the first two slot columns (6.98 mV), so the
SoC's share of the 2% budget is 0.79% (5.5 mV of the 0.7 V supply). The line buffers draw
their clock energy only in cycles with an input beat, and only in the half of each slot
that holds the beat's pair, so the power per pixel on a stripe of 512 columns or less is
that of release 1.6 plus the five added macros' fixed share and leakage.

Spare cells and Vt
~~~~~~~~~~~~~~~~~~

The wide-stripe part holds 34 clusters (612 spare and tie cells, 68 of them flops),
placed by release 1.2's rules: every register lies within 26.5 um of a cluster holding
every kind. None is used. Its revision group reads 0x04, and ``ID`` reads 0x44505204.
Of its 38,467 logic cells, 95.1% are RVT, with no SLVT.

What was not checked
--------------------

* Crosstalk: no noise or timing-window analysis was run. The clock trunk carries
  double spacing on M5 and M6.
* Glitch power: the activity comes from a zero-delay simulation.
* Electromigration: the kit gives no current limits, so current density was not
  judged, though the drop analysis writes every segment's current.
* Antennas: the kit has no antenna rules, so none were checked.
* The SRAM views are typical only. The macros' timing at SS and FF is the typical
  view under a 10% derate, and their power is the specified figure, so every figure
  that rests on the macros (their setup, hold and clock-to-output, the power and the
  IR drop) is an estimate.
* The shift mode of the hand-off views cannot be timed in OpenSTA with the kit's
  Liberty (see Trying the views).

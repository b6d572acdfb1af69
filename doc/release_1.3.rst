Release 1.3
===========

Release 1.3 of Cottbus-DPR is commit cbd0d4c. It is release 1.2 with
ECO 2: ``STATUS`` bit 3 ``COUNT_READY`` tells autofocus firmware that
``DEFOCUS_COUNT`` holds a count that no read has returned (Interface, Count ready), and
``ID`` reads 0x44505203. The change was made in the metal and via layers alone, from
release 1.2's spare cells and revision group, on the routed database of release 1.2
(Plan, ECO 2). No cell was added, removed, moved or resized, fill included, and no
port, pin, clock, mode, macro, outline or supply layer changed. Integrate the views of
this release (Integration notes).

How it was signed off
---------------------

``make signoff`` from a clean checkout of the release commit rebuilds release 1.0 from
its locked RTL and signs it off with ``signoff/cottbus_dpr.toml``, applies ECO 1 and
signs release 1.1 off with ``signoff/cottbus_dpr_eco1.toml``, runs the spare stage and
signs release 1.2 off with ``signoff/cottbus_dpr_spares.toml``, and runs ECO 2 on
release 1.2's routed database and signs release 1.3 off with
``signoff/cottbus_dpr_eco2.toml``. It runs the project's own checks on every layout
(Vt mix, four-state reset, scan shift of every chain, clock insertion, skew and port
registers, clock wire rule, utilization, floorplan, the spare check on the spare and
ECO 2 layouts) and their bad inputs, and reads the hand-off views of all four releases
back. It ended in SIGNOFF PASS for all four configurations (28, 29, 29 and 29 checks
passed; the lock check had no lock to compare beside that checkout, and ``signoff
lock`` passes in the working copy), with every own check, every bad-input run and the
hand-off checks of all four releases passing, in 87 minutes. The four routed DEFs are
the same, byte for byte, as those of the development runs. ``signoff run signoff/cottbus_dpr_eco2.toml --release``
on the ECO layout that the clean run rebuilt ended in SIGNOFF PASS (29 checks, 11
minutes) with nothing open.

The configuration of release 1.3 has its own design description (RTL, bench and model
with ECO 1's and ECO 2's patches) and ECO 2's synthesized netlist as the reference.
Its equivalence check proves every register's next state, every output and every macro
input of the ECO layout equal to that netlist; the flag keeps its spare name
(``spare_c04_sdfhx1_1``), so the RTL's register is listed under ``[[retimed]]`` and the
check pairs the two by function. Its frozen check starts from release 1.2's routed
layout and keeps ports, pins, pin order, outline, the base layers and the clock tree,
and holds the layers M8 and M9; the flag's flop is excepted from the clock tree as its
one new sink. It counts one cell added and one removed, the two tie cells of revision
bit 0 whose load appeared and went, none moved or resized, and 38 nets rerouted.

The change
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Spares used
     - 12 gates (3 ``NAND2x1``, 2 ``NOR2x1``, 3 ``AOI21x1``, an ``OAI21x1`` and 3
       ``AO22x1``, some with two inputs joined) and the flop ``spare_c04_sdfhx1_1``,
       from clusters ``c02``, ``c03`` and ``c04`` by the register port
   * - Revision
     - bit 0 moved from ``revision_tielo0`` to ``revision_tiehi0``: ``ID[7:0]`` = 0x03
   * - Flag clock
     - ``clknet_leaf_65_clk``, whose endpoints keep 18.2 ps of FF hold with the flag
       (18.6 ps before); the nearest leaf would have kept 10.4 ps
   * - Scan
     - chain 7 joined between ``u_eco1_defocus.defocus_count[1]`` and
       ``u_stream.blend[2]``: 936 flops, true; the other chains unchanged
   * - Nets
     - 37 routed on M2 to M7 (13 new, 24 whose pins changed), 0 router violations
   * - Spare pool left
     - 372 gates and 63 flops; the reach of each kind is reported (Run record of ECO 2)

The list of used spares, ``cottbus_dpr.used_spares.csv``, and the spare map of release
1.3 are part of the hand-off views.

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.3
     - Release 1.2
   * - Setup, ``func`` at SS (0.63 V, 100 C, 5% OCV)
     - 1.25 ns, 35 ps uncertainty
     - +107.3 ps; +352.3 ps through the change
     - +107.3 ps
   * - Hold at FF, ``func`` and ``shift``
     - 8 ps uncertainty
     - +6.9 ps and +6.9 ps; +58.1 ps through the change
     - +6.9 ps and +6.9 ps
   * - Skew
     - 80 ps
     - 25.1 ps (sign-off)
     - 25.1 ps
   * - Scan
     - 8 balanced chains, shift at 100 MHz
     - 935 to 936 registers, every chain shifts on the routed netlist
     - the same lengths, chain 7 935
   * - Outline
     - fixed at RTL freeze
     - 216.81 x 108.27 um, kept; 56.6% with the macros
     - the same
   * - Static IR drop
     - 2% per rail
     - 1.23% (8.6 mV), estimate
     - the same
   * - Vt mix
     - no SLVT, RVT at least 30%
     - no SLVT, 87.0% RVT (32,549 RVT and 4,884 LVT of 37,433 logic cells)
     - the same
   * - Throughput and latency
     - 1,995 pixels per 1,000 cycles, two lines plus 40 cycles
     - 2,000 pixels, two lines plus 31 cycles
     - the same
   * - DRC, LVS
     - the kit's deck
     - clean
     - clean

The block draws 56.3 mW on the workload at TT (estimate), 56.4 mW in release 1.2.

Targets against measured results
--------------------------------

The table gives every target of the 800 MHz part, releases 1.0 to 1.3. Figures are those
of release 1.3, from the clean-checkout ``make signoff`` of commit cbd0d4c, and
unchanged in those of commits d2c0b7a and 5cd990c; where release 1.1 (commit 02a9644)
differs, its figure follows in brackets, and release 1.0's (commit b4d87c9) where it
differs from both. Release 1.2 (commit 3305e97) has release 1.3's figures except where a
row names it.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - From
     - Status
   * - Core clock, SS 0.63 V 100 C, 5% OCV
     - 1.25 ns, setup uncertainty 35 ps
     - setup slack +107.3 ps (func SS)
     - sign-off ``slack``
     - met
   * - Hold at FF
     - uncertainty 8 ps
     - hold slack +6.9 ps in func and in shift (FF)
     - sign-off ``slack``
     - met
   * - ECO paths
     - the same clock
     - worst setup through an ECO cell +307.8 ps (SS), worst hold +20.8 ps (FF)
     - worst-path report on the ECO's sign-off parasitics
     - met
   * - ECO frozen
     - ports, pins, pin order, outline, placement of release 1.0 kept; no cell moved
     - 292 cells added (240 of the patch, 52 repair buffers), 0 removed, 0 resized, 0
       moved; 407 nets rerouted
     - sign-off ``frozen``, ``goals`` (release 1.1)
     - met
   * - Spare cells
     - every register within 30 um of a cluster holding every kind; release 1.1 kept
     - release 1.2: 32 clusters, 576 cells (64 flops), 65.3 um2; worst reach 26.8 um;
       inputs tied, outputs open, no spare on a chain or clock; ``ID[7:0]`` 0x02 from
       tie cells (0x03 in release 1.3)
     - own spare check
     - met
   * - Spare frozen
     - ports, pins, pin order, outline, placement, clock tree, M8 and M9 of release 1.1
       kept
     - 597 cells added (the map's 605 less 8 open tie cells), 0 removed, 0 resized, 0
       moved; 213 nets rerouted
     - sign-off ``frozen``, ``goals``
     - met
   * - Revision paths
     - the same clocks
     - worst setup +407.6 ps (SS), worst hold +60.4 ps (FF), release 1.2
     - worst-path report on the spare layout's sign-off parasitics
     - met
   * - ECO 2 paths
     - the same clocks
     - worst setup through a used spare +352.3 ps (SS), worst hold +58.1 ps (FF)
     - worst-path report on ECO 2's sign-off parasitics
     - met
   * - ECO 2 frozen
     - metal and vias only: cells, fill, ports, pins, pin order, outline, clock tree, M8
       and M9 of release 1.2 kept
     - 0 cells moved or resized; 1 added and 1 removed, the bit-0 revision tie cells
       whose load appeared and went; 38 nets rerouted; clock tree gains the flag's flop
       as its one sink
     - sign-off ``frozen``, ``goals``
     - met
   * - Spares after ECO 2
     - release 1.2's 30 um reach, reported after use
     - 12 gates and 1 flop used from c02 to c04; kinds unused keep 24.5 to 25.6 um;
       AOI21, AO22, NOR2, NAND2 and OAI21 now up to 49.0, 48.5, 41.8, 35.0 and 34.5 um
       from the register port
     - own spare check (reach report)
     - reported
   * - Register clock
     - core / 2, synchronous
     - generated clock on the divider's gate, edges 2.5 ns apart from reset
     - constraints, bench ``reset``
     - met
   * - Insertion delay
     - 350 ps (clk), 420 ps (reg_clk)
     - 239.9 ps max on clk, 231.5 ps on reg_clk, SS (release 1.2: 239.9, 231.4; 239.8,
       231.4; 239.7, 231.2)
     - own clock script
     - met
   * - Skew
     - 80 ps
     - 25.4 ps (own script, SS; 25.3 in release 1.2); 25.1 ps (sign-off)
     - own clock script, sign-off ``clocks``
     - met
   * - Port registers against mean arrival
     - 30 ps
     - 13.1 ps
     - own clock script
     - met
   * - Port budgets
     - in 500 ps / out 600 ps pixel, 1.1 / 1.2 ns AXI
     - in the constraints, held by sign-off ``sdc``; hand-off SDC reads alone
     - sign-off ``sdc``, ``slack``, own hand-off check
     - met
   * - Scan
     - 8 balanced chains, shift at 100 MHz
     - 8 chains of 935 to 936 flops (chain 7 holds 936 from release 1.3; 929 to 930 in
       release 1.0); shift simulation of every chain passes on the routed netlist
     - own scan-shift script
     - met
   * - Outline
     - 2:1 at 54% starting utilization, fixed at RTL freeze
     - 216.81 x 108.27 um (23,474 um2) at 54.06%; 56.6% routed (56.3%; 56.1%)
     - floorplan settings and check, sign-off ``goals``, ``placement``
     - met
   * - Layers
     - signals M1 to M7, supply M8 and M9
     - no signal wire above M7
     - sign-off ``routing``
     - met
   * - Clock wiring
     - double spacing on the trunk (plan)
     - 1,124.5 um of trunk on M5 and M6, all at the rule
     - own clock wire script
     - met
   * - Static IR drop
     - 2% per rail
     - 1.23% (8.6 mV) worst rail, macros at 3 and 5 mW
     - sign-off ``ir``
     - met (estimate: typical-only SRAM views)
   * - Power
     -
     - 56.3 mW on the workload at TT (release 1.2 56.4; 56.4; 56.3)
     - sign-off ``power``
     - estimate
   * - DRC and LVS
     - kit deck, no class beyond a stock block's
     - 0 violations; LVS clean
     - sign-off ``drc``, ``lvs``
     - met
   * - Vt mix
     - no SLVT, RVT at least 30% of logic cells
     - 0 SLVT, 87.0% RVT, 13.0% LVT of 37,433 logic cells (86.7% of 36,828; 86.6% of
       36,536)
     - own Vt script on every netlist
     - met
   * - Throughput
     - at least 1,995 pixels per 1,000 cycles
     - 2,000
     - bench ``workload``
     - met
   * - Latency
     - two lines plus at most 40 cycles
     - two lines plus 31 cycles, every row
     - bench ``workload``
     - met
   * - Verification
     - bench, coverage 90%, mutants 26 of 30
     - bench, gate simulation, coverage and mutants pass in all four configurations;
       releases 1.1 to 1.3: 28 of 30 with the extra benches, 26 of 30 at a release
       (release 1.0: 28, and 27 at a release), 20 of 20 control; equivalence proves
       release 1.2 equal to release 1.1's synthesis and release 1.3 equal to ECO 2's
     - sign-off ``bench``, ``gatesim``, ``coverage``, ``mutants``, ``equiv``
     - met
   * - Hand-off views
     - GDS, LEF, Liberty, netlist, SPEF, SDC
     - every view of each release built and read back alone; func timing equal to
       sign-off's; release 1.2 adds the spare map, release 1.3 the list of used spares
     - own hand-off check
     - met
   * - Size
     - about 50,000 cells (estimate)
     - 33,122 cells at 17 candidates, the range's top
     - synthesis
     - corrected, not padded

Of release 1.3's 37,433 logic cells, 32,549 are RVT (87.0%) and 4,884 LVT (13.0%), with
no SLVT cell, as in release 1.2, since ECO 2 leaves the cell count unchanged. The spare,
tie and revision cells are all RVT. Release 1.1 has 31,944 RVT (86.7%) of 36,828 logic
cells and release 1.0 31,652 RVT (86.6%) of 36,536. Tap and filler cells are counted
apart.

Verification of the change
--------------------------

The patched bench checks bit 3 of every ``STATUS`` read against a timeline of frames,
reads and resets, reads ``STATUS`` and ``DEFOCUS_COUNT`` after every completed frame,
sweeps reads of both registers around the frame end on both phases of ``reg_clk``, and
its new run ``count_ready`` covers reads of other registers, writes, abandoned frames,
``ENABLE`` cleared before and during the flush, resets mid-frame and during a ``STATUS``
read, two frames without a read, counts of 0 and repeated counts, and ``ID``. Each new
check was seen to fail on a deliberate fault of the patched RTL. Gate simulation runs
the bench on ECO 2's synthesis and on the ECO netlist. Coverage is 100% of lines and
99.7% of branches. Mutants: 28 of 30 with the extra benches, 26 of 30 at a release
(bar 26), 20 of 20 in control logic; no mutant of the draw falls in the new logic. A
second draw (seed 2) caught the flag stuck at 0 (run ``reset``) and left three
survivors outside the change. The read of ``FRAME_COUNT`` bits 15:13 had no test, and
the ``registers`` run now counts frame starts to 0xFFFF and checks the wrap, which
catches it. A tail-register write enable of the line buffer writes a wrong entry that
is always overwritten before it is read, so no port shows it. A lost beat in the
stream control's table stage would only show as a table command accepted in the second
cycle after a frame abandoned inside a row; no test for it has been written, and it
stays a listed miss. The
design review's findings C1 to C10 name their tests (Design review, Release 1.3).

What is not checked
-------------------

The unused spares are not simulated, and the stage's spare-buffer repair did not run,
since no endpoint needed it. The kinds that the change took from the register port's
clusters now reach some registers from up to 49 um. As in release 1.2: crosstalk,
electromigration and glitch power were not analysed, the kit has no antenna rules, the
SRAM views are typical only (so their timing at SS and FF, the power and the IR drop are
estimates), and the hand-off check compares only the constraints of shift mode. The
count's bits 12 to 21 are shown only by an extra bench and bit 22 by no test.

Open items
----------

None.

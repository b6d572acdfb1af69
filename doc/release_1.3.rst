Release 1.3
===========

Release 1.3 of Cottbus-DPR is commit cbd0d4c, tagged ``v1.3``. It is release 1.2 with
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

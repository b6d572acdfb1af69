Release 1.2
===========

Release 1.2 of Cottbus-DPR is commit 3305e97. It is release 1.1
with spare cells in the base layers and a version byte of ``ID`` that a metal-only
change can set, so that the next functional change can be made in the metal layers
alone (Plan, Spare cells). The function is release 1.1's and ``ID`` still reads
0x44505202. The spares were placed on the routed database of release 1.1, and no port,
pin, clock, mode, macro, chain or outline changed, and no release 1.1 cell moved,
changed size or went. Integrate the views of this release (Integration notes).

How it was signed off
---------------------

``make signoff`` from a clean checkout of the release commit rebuilds release 1.0 from
its locked RTL and signs it off with ``signoff/cottbus_dpr.toml``, applies ECO 1 and
signs release 1.1 off with ``signoff/cottbus_dpr_eco1.toml``, runs the spare stage on
release 1.1's routed database and signs the spare layout off with
``signoff/cottbus_dpr_spares.toml``. It runs the project's own checks on every layout
(Vt mix, four-state reset, scan shift of every chain, clock insertion, skew and port
registers, clock wire rule, utilization, floorplan, and the spare check on the spare
layout) and reads the hand-off views of all three releases back. It ended in SIGNOFF
PASS for all three configurations (28, 29 and 29 checks passed; the lock check had no
lock to compare beside that checkout, and ``signoff lock`` passes in the working copy),
with every own check and hand-off check passing, in 78 minutes. The three routed DEFs
are the same, byte for byte, as those of the development runs.
``signoff run signoff/cottbus_dpr_spares.toml --release`` on the spare layout that the
clean run rebuilt ended in SIGNOFF PASS (29 checks, 11 minutes) with nothing open.

The configuration of release 1.2 takes release 1.1's design description and
synthesized netlist, so its equivalence check proves the spare layout's function equal
to release 1.1's. Its frozen check starts from release 1.1's routed layout and keeps
ports, pins, pin order, outline, placement and the clock tree, and holds the layers M8
and M9; the 64 spare flops are excepted from the clock tree as added sinks whose clock
is tied. It counts 597 cells added (the map's 605 less the eight revision tie cells
whose output is open), none removed, resized or moved, and 213 nets rerouted.

Spare population
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clusters
     - 32, on a 30 um grid that follows the registers
   * - Cells
     - 576 (448 spares, 64 of them ``SDFHx1`` flops, and 128 tie cells), 65.3 um2,
       1.1% of release 1.1's logic cell area
   * - Revision group
     - 29 cells, 2.2 um2, ``ID[7:0]`` = 0x02 from its tie cells
   * - Worst reach
     - 26.8 um (Manhattan) from a register to a cluster holding every kind, against
       30 um
   * - Vt
     - all RVT

The spare map, ``cottbus_dpr.spare_map.csv``, is part of the hand-off views.

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.2
     - Release 1.1
   * - Setup, ``func`` at SS (0.63 V, 100 C, 5% OCV)
     - 1.25 ns, 35 ps uncertainty
     - +107.3 ps
     - +107.3 ps
   * - Hold at FF, ``func`` and ``shift``
     - 8 ps uncertainty
     - +6.9 ps and +6.9 ps
     - +6.9 ps and +6.9 ps
   * - Skew
     - 80 ps
     - 25.1 ps (sign-off)
     - 25.1 ps
   * - Scan
     - 8 balanced chains, shift at 100 MHz
     - release 1.1's chains (935 to 936 registers), every chain shifts on the routed
       netlist; spare flops on no chain
     - the same
   * - Outline
     - fixed at RTL freeze
     - 216.81 x 108.27 um, kept; 56.6% with the macros
     - 56.3%
   * - Static IR drop
     - 2% per rail
     - 1.23% (8.6 mV), estimate
     - the same
   * - Vt mix
     - no SLVT, RVT at least 30%
     - no SLVT, 87.0% RVT (32,549 RVT and 4,884 LVT of 37,433 logic cells)
     - 86.7% RVT of 36,828
   * - Throughput and latency
     - 1,995 pixels per 1,000 cycles, two lines plus 40 cycles
     - 2,000 pixels, two lines plus 31 cycles
     - the same
   * - DRC, LVS
     - the kit's deck
     - clean
     - clean

The block draws 56.4 mW on the workload at TT (estimate), as release 1.1 does; the
spares add 0.06 uW of leakage there.

Every target of the 800 MHz part, with the figures of releases 1.0 to 1.3, is listed in
Release 1.3, section Targets against measured results.

Verification of the change
--------------------------

The bench, coverage and mutants are release 1.1's and run on its patched RTL; gate
simulation runs the bench on the spare netlist, including the reads of ``ID``. The
equivalence check proves the spare netlist equal to release 1.1's synthesized RTL. The
project's spare check reads the layout and the map (ties, open outputs, no spare on a
chain or a clock, reach, masters, the revision bits), and is seen to refuse an untied
input, a spare flop on a chain, a register out of reach and a wrong revision tie. The
design review's findings S1 to S7 name their tests (Design review, Release 1.2).
Mutants: 28 of 30 with the extra benches, 26 of 30 at a release, against a bar of 26,
and 20 of 20 in control logic, as in release 1.1.

What is not checked
-------------------

No metal-only fix was tried on this layout, and the spares themselves are not
simulated, since their outputs are open. As in release 1.1: crosstalk,
electromigration and glitch power were not analysed, the kit has no antenna rules, the
SRAM views are typical only (so their timing at SS and FF, the power and the IR drop are
estimates), and the hand-off check compares only the constraints of shift mode. The
count's bits 12 to 21 are shown only by an extra bench and bit 22 by no test, as in
release 1.1.

Open items
----------

None.

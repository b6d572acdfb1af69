Release 1.1
===========

Release 1.1 of Cottbus-DPR is commit 02a9644. It is release 1.0
with ECO 1: the read-only register ``DEFOCUS_COUNT`` at 0x06C, which gives the number
of quads flagged as defocused in the last completed frame, and identifier 0x44505202
(Interface document, Defocused-quad count). The change was made on the routed database
of release 1.0 (Plan, ECO 1), and no port, pin, clock, mode, macro or outline changed.
Integrate the views of this release (Integration notes).

How it was signed off
---------------------

``make signoff`` from a clean checkout of the release commit rebuilds release 1.0 from
its locked RTL, signs it off with ``signoff/cottbus_dpr.toml`` as before, applies the
ECO's patches to a copy, synthesizes the patched RTL and the netlist patch, runs the
ECO stage on the routed release database, and signs the ECO layout off with
``signoff/cottbus_dpr_eco1.toml``. It runs the project's own checks on both layouts
(Vt mix of every netlist, four-state reset, scan shift of every chain, clock
insertion, skew and port registers, clock wire rule, utilization, floorplan) and reads
the hand-off views of both releases back. It ended in SIGNOFF PASS for both
configurations, with every own check passing, in 53 minutes.
``signoff run signoff/cottbus_dpr_eco1.toml --release`` on the ECO layout, which the
clean run rebuilt byte for byte, ended in SIGNOFF PASS (30 checks, 11 minutes) with
nothing open. The release 1.0 layout that the clean run rebuilt is the same DEF, byte
for byte, as that of release 1.0's own clean run.

The ECO configuration's frozen check starts from release 1.0's routed layout and keeps
ports, pins, pin order, outline and placement: 292 cells added (the patch's 240, with
its 46 registers, and 52 buffers of its repair), none removed, resized or moved, and
407 nets rerouted.

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.1
     - Release 1.0
   * - Setup, ``func`` at SS (0.63 V, 100 C, 5% OCV)
     - 1.25 ns, 35 ps uncertainty
     - +107.3 ps; +307.8 ps through the ECO's cells
     - +107.3 ps
   * - Hold at FF, ``func`` and ``shift``
     - 8 ps uncertainty
     - +6.9 ps and +6.9 ps; +20.8 ps through the ECO's cells
     - +6.9 ps and +6.9 ps
   * - Insertion delay, SS
     - 350 ps on ``clk``, 420 ps on ``reg_clk``
     - 239.8 ps and 231.4 ps at most
     - 239.7 ps and 231.2 ps
   * - Skew
     - 80 ps
     - 25.3 ps (project's clock check), 25.1 ps (sign-off)
     - the same
   * - Port budgets
     - pixel 500 ps in, 600 ps out; AXI 1.1 ns in, 1.2 ns out
     - held, port registers within 13.1 ps of the mean arrival
     - the same
   * - Scan
     - 8 balanced chains, shift at 100 MHz
     - 8 chains of 935 to 936 registers (0 and 1 true, 2 to 7 inverted), every chain
       shifts on the routed netlist
     - 929 to 930 registers
   * - Outline
     - fixed at RTL freeze
     - 216.81 x 108.27 um, kept; 56.3% after the ECO
     - 56.1% after routing
   * - Static IR drop
     - 2% per rail
     - 1.23% (8.6 mV), estimate
     - the same
   * - Vt mix
     - no SLVT, RVT at least 30%
     - no SLVT, 86.7% RVT (31,944 RVT and 4,884 LVT of 36,828 logic cells); the
       ECO's cells are all RVT
     - 86.6% RVT of 36,536
   * - Throughput and latency
     - 1,995 pixels per 1,000 cycles, two lines plus 40 cycles
     - 2,000 pixels, two lines plus 31 cycles
     - the same
   * - DRC, LVS
     - the kit's deck
     - clean
     - clean

The block draws 56.4 mW on the workload at TT (estimate), against 56.3 mW for release
1.0.

Every target of the 800 MHz part, with the figures of releases 1.0 to 1.3, is listed in
Release 1.3, section Targets against measured results.

Verification of the change
--------------------------

The ECO's bench is the release bench with the patches of ``eco/``, run on the patched
RTL and, in gate simulation, on the ECO netlist. It checks every read of
``DEFOCUS_COUNT`` against the model's count, the exact cycle in which it changes,
abandoned frames, ``ENABLE`` cleared in the flush, resets, idle gaps, writes and
``ID``, and runs stripes of 512 columns with every quad and with no quad flagged and a
64-column stripe at 0, 10 and 40 cycles of line blanking. The equivalence check
proves the ECO netlist equal to the synthesized patched RTL. The design review's
findings E1 to E5 name their tests (Design review, ECO 1). Mutants: 28 of 30 with the
extra benches, 26 of 30 at a release, against a bar of 26, and 20 of 20 in
control logic.

What is not checked
-------------------

As in release 1.0: crosstalk, electromigration and glitch power were not analysed, the
kit has no antenna rules, the SRAM views are typical only (so their timing at SS and
FF, the power and the IR drop are estimates), and the hand-off check compares only the
constraints of shift mode. The count's bits 12 to 21 are shown only by the 512 x
32,766 frame of an extra bench, which the sign-off does not count at a release, and bit
22 by no test, since no frame that a run can afford reaches 2\ :sup:`22` flagged quads.

Open items
----------

None. The two mutants that survive in every bench are release 1.0's: a wrapper read
flag's reset and a search window mark's reset value.

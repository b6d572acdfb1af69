Release 1.6
===========

Release 1.6 of Cottbus-DPR is commit 0a1cbba. It is the
low-power part: release 1.3's function at the ports, at 800 MHz, on the compact part's
outline (175.878 x 106.650 um), pins, pin order and macro row, drawing 49.80 mW on the
workload at TT where release 1.5 draws 56.25 mW. It clocks each SRAM macro through a
clock gate of its own only in cycles that access it and reads each shading table only
on a row's first beat and where that table's address changes (Plan, Low-power part).
``ID`` reads 0x44505203 and ``LATENCY_EXCESS`` is 31 cycles, as in release 1.3, since
the function at the ports is the same. Integrate the part's own views (Integration
notes, Low-power part); its ports, pins and outline are the compact part's. Releases
1.0 to 1.5 are still built unchanged and signed off by the same ``make signoff``.

How it was signed off
---------------------

``make signoff`` from a clean checkout of the release commit rebuilds and signs off
releases 1.0 to 1.5 as before, compares their six routed DEFs with the committed record
``runs/release_defs.txt`` (all six equal, byte for byte; the record with one digit
changed is refused), builds the low-power part under ``build/low_power`` and signs it
off with ``signoff/cottbus_dpr_low_power.toml``. It runs the project's own checks on
every layout, the low-power part's with the compact part's floorplan settings and the
macro gates in the clock check, and their bad inputs, and reads the hand-off views of
all seven releases back. It ended in SIGNOFF PASS for all seven configurations
(28, 29, 29, 29, 29, 29 and 29 checks passed; the lock check had no lock to compare beside that
checkout, and ``signoff lock`` passes in the working copy), with every own check, every
bad-input run, the DEF record and the hand-off checks passing, in 204 minutes.
The low-power part's routed DEF is the same, byte for byte, as that of the development
run, on which ``signoff run signoff/cottbus_dpr_low_power.toml --release`` ended in
SIGNOFF PASS (30 checks, mutants 26 of 30 at a release, 20 of 20 in control logic) with
nothing open.

The low-power part's configuration includes its locked limits (the compact part's,
with a goal of at most 53.4 mW on the workload), the low-power design description
(release 1.3's bench, data and runs with the patched RTL) and the part's synthesis as
the reference, which equivalence proves the layout equal to. Its frozen check starts
from the compact part's routed layout and keeps ports, pins, pin order and outline
(0 changes each). A goal holds ``LATENCY_EXCESS`` at exactly 31 cycles.

Changes and power
-----------------

The readings of release 1.5's sign-off power report put 25 mW of the 56.25 mW in the
macros' fixed share and 16.0 mW in the macros' views, almost all of it clock energy
that each macro draws on every edge at its clock pin, accessed or not. The line buffers
are accessed in 79.8% of the workload's cycles and the tables in 71.1%, though a table's
address changes only every 16 beats. Each change was laid out and its power read before
the next (Run record of the low-power part):

.. list-table::
   :header-rows: 1

   * - Layout
     - Power (mW)
     - Saved (mW)
   * - Release 1.5
     - 56.25
     -
   * - Macro clock gates
     - 52.87
     - 3.38
   * - and the table-read rule
     - 49.87
     - 3.00
   * - and the scan order by clock leaf (release 1.6)
     - 49.80
     - 0.07

Power saved, by group and unit (mW, release 1.5 to release 1.6):

.. list-table::
   :header-rows: 1

   * - Group or unit
     - Release 1.5
     - Release 1.6
     - Saved
   * - Macro views (internal, switching, leakage)
     - 15.99
     - 9.72
     - 6.27
   * - of which the two tables
     - 4.56
     - 0.46
     - 4.10
   * - of which the five line buffers
     - 11.43
     - 9.26
     - 2.17
   * - Macros' fixed share
     - 25.00
     - 25.00
     - 0
   * - Clock network (group)
     - 4.72
     - 4.74
     - -0.02
   * - Sequential (group)
     - 7.07
     - 6.87
     - 0.19
   * - Combinational (group)
     - 3.46
     - 3.46
     - 0.01
   * - Shading logic
     - 1.31
     - 1.15
     - 0.15
   * - Hold buffers
     - 0.18
     - 0.17
     - 0.01
   * - Macro clock buffers, macro clock gates
     - 0.11, 0
     - 0, 0.06
     - 0.05
   * - Total
     - 56.25
     - 49.80
     - 6.45

Closure
-------

The first layout drove each macro pin from the small gate through the compact part's
LVT buffer; the gate's clock pin then came 113 to 156 ps ahead of the registers' mean
at SS, and the skew over registers, gates and macro pins was 165.6 ps. The macro gate
became the strongest gate cell in a wrapper of its own, driving the pin alone, and the
macro clock schedule holds the gate's arrival within 55 ps of skew on the placement.
The macros then come level with the registers or after them, so the SRAM inputs need
hold buffers again (972, against 66 in release 1.5), while the scan chains, ordered by
clock leaf after the tree, need 292 against 976. The detailed route met setup
(+81.3 ps) and hold with no router violation, the leakage recovery took 3,288 LVT cells
back to RVT with a 25 ps margin, and the spare stage added 28 clusters and the revision
group at 0x03.

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Low-power part (release 1.6)
     - Compact part (release 1.5)
   * - Power on the workload, TT
     - at most 53.4 mW
     - 49.80 mW (estimate)
     - 56.25 mW
   * - Die area
     - at most 18,779 um2, the compact outline
     - 18,757 um2, the compact outline
     - 18,757 um2
   * - Setup, ``func`` at SS (0.63 V, 100 C, 5% OCV)
     - 1.25 ns, 35 ps uncertainty
     - +32.6 ps
     - +30.3 ps
   * - Setup into the macro gates' enables at SS
     -
     - +322.5 ps
     -
   * - Hold at FF, ``func`` and ``shift``
     - 8 ps uncertainty
     - +9.7 ps and +9.7 ps
     - +5.6 ps and +5.6 ps
   * - Hold buffers
     -
     - 1,683 (136.9 um2): 972 SRAM inputs, 292 scan, 132 register port, 287 other
     - 1,594 (132.9 um2): 66, 976, 179, 373
   * - Macro clocks at SS
     - skew over registers, gates and macro pins within 80 ps
     - gates 19 to 38 ps before the registers' mean, macro pins +2 to +22 ps; skew 59.7 ps
     - macro pins 34 to 50 ps before the mean; skew 65.6 ps
   * - Slew at the macro clock pins
     - 60 ps at TT, 227 ps at SS
     - 22.7 ps and 34.1 ps
     -
   * - Insertion delay at SS
     - 350 ps (``clk``), 420 ps (``reg_clk``)
     - 241.0 ps and 226.2 ps
     - 239.6 ps and 241.8 ps
   * - Mean arrival of ``clk``, SS and FF
     - published
     - 209.5 ps and 128.8 ps
     - 215.9 ps and 136.0 ps
   * - Scan
     - 8 balanced chains, shift at 100 MHz
     - 935 to 936 registers, ordered by clock leaf, every chain shifts on the routed
       netlist
     - 935 to 936, in placement order
   * - Utilization
     - 68.1 +- 1% at start, at most 74% routed
     - 68.18% at the floorplan, 70.4% routed
     - 68.09%, 70.4%
   * - Static IR drop
     - 2% per rail
     - 1.18% (VDD, 8.2 mV), 1.17% (VSS), estimate
     - 1.30% (VSS), 1.27% (VDD)
   * - Standard-cell leakage at TT
     -
     - 9.57 uW (11.74 uW before recovery)
     - 9.36 uW
   * - Vt mix
     - no SLVT, RVT at least 30%
     - no SLVT, 94.6% RVT of 36,949 logic cells
     - no SLVT, 95.1% RVT of 36,751
   * - Spare cells
     - every register within 30 um of a cluster holding every kind
     - 28 clusters, worst reach 28.2 um, ``ID[7:0]`` 0x03
     - 29 clusters, 27.2 um, 0x03
   * - Throughput and latency
     - 1,995 pixels per 1,000 cycles, two lines plus 40 cycles (31 held)
     - 2,000 pixels, two lines plus 31 cycles
     - the same
   * - DRC, LVS
     - the kit's deck
     - clean
     - clean

Targets against measured results
--------------------------------

Figures of the low-power part, from the clean-checkout ``make signoff`` of commit
0a1cbba, whose low-power layout is byte for byte that of the development run (Run
record of the low-power part).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - From
     - Status
   * - Power
     - at most 53.4 mW on the workload at TT
     - 49.80 mW (release 1.5 56.25 mW; 6.45 mW saved: macro clock gates 3.38, table-read rule 3.00); 25 mW of it the macros' fixed share
     - sign-off ``power``, ``goals``
     - met (estimate)
   * - Core clock, SS 0.63 V 100 C, 5% OCV
     - 1.25 ns, setup uncertainty 35 ps
     - setup slack +32.6 ps (func SS) after leakage recovery to a 25 ps margin (+81.3 ps before); enables of the macro gates +322.5 ps
     - sign-off ``slack``, worst paths
     - met
   * - Hold at FF
     - uncertainty 8 ps
     - +9.7 ps in func and in shift; hold buffers RVT, 1,683 (release 1.5 1,594): 972 at SRAM inputs (66), 292 on scan connections (976)
     - sign-off ``slack``, hold classes
     - met
   * - Macro clocks
     - each gate and macro pin within the skew; pin slew 60 ps at TT, Liberty's 227 ps at SS
     - gates 19 to 38 ps before the registers' mean at SS, macro pins +2 to +22 ps; skew over registers, gates and macro pins 59.7 ps (SS), 29.6 ps (FF); pin slew 22.7 ps TT, 34.1 ps SS
     - own clock check
     - met
   * - Insertion delay
     - 350 ps (clk), 420 ps (reg_clk)
     - 241.0 ps on clk (a macro pin), 226.2 ps on reg_clk (SS); mean arrival of clk 209.5 ps at SS, 128.8 ps at FF (sign-off)
     - own clock check
     - met
   * - Skew
     - 80 ps
     - 23.3 ps registers (own, SS), 22.0 ps (sign-off); port registers within 9.9 ps of the mean
     - own clock check, sign-off ``clocks``
     - met
   * - Footprint
     - the compact part's ports, pins, pin order and outline
     - 0 changes each; 175.878 x 106.650 um = 18,757 um2
     - sign-off ``frozen``, ``goals``
     - met
   * - Utilization
     - 68.1 +- 1% at start, at most 74% routed
     - 68.18% at start, 70.4% routed
     - floorplan check, utilization script
     - met
   * - Function
     - release 1.3's at the ports; ``ID`` 0x44505203, ``LATENCY_EXCESS`` 31
     - release 1.3's bench passes the patched RTL; two lines plus 31 cycles, 2,000 pixels per 1,000 cycles
     - sign-off ``bench``, ``goals``
     - met
   * - Table reads and gated clocks
     - 16 or 17 reads per 512-column row; a macro clock edge only with an access
     - 17 even, 16 odd; edges equal accesses in every row; 8 of 8 faults and 119 of 119 patch mutants caught
     - own bench
     - met
   * - Static IR drop
     - 2% per rail
     - 1.18% VDD (8.2 mV), 1.17% VSS; SoC keeps 0.82%
     - sign-off ``ir``
     - met (estimate)
   * - Leakage
     - recovered after closure
     - standard cells 9.57 uW at TT (11.74 uW before recovery; release 1.5 9.36 uW)
     - leakage report
     - reported
   * - Vt mix
     - no SLVT, RVT at least 30%
     - 0 SLVT, 94.6% RVT of 36,949 logic cells (release 1.5 95.1%)
     - own Vt check on every netlist
     - met
   * - Scan
     - 8 balanced chains, ordered by clock leaf after the tree
     - 935 to 936 flops; 6,109 of 7,475 connections within one leaf (3,815 before); shift passes on all 8
     - own scan-shift check
     - met
   * - Spare cells
     - every register within 30 um of a cluster holding every kind; ``ID[7:0]`` 0x03
     - 28 clusters, 56 flops, worst reach 28.2 um; 0x03
     - own spare check
     - met
   * - DRC and LVS
     - kit deck
     - 0 violations; LVS clean
     - sign-off ``drc``, ``lvs``
     - met
   * - Verification
     - bench, coverage 90%, mutants 26 of 30
     - coverage 100% lines, 99.7% branches; mutants 28 of 30, 20 of 20 control; equivalence with the part's synthesis
     - sign-off
     - met
   * - Hand-off views
     - GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, spare map, IR figures
     - built from the layout and read back, LEF pins at the stated pitch of each edge
     - own hand-off check
     - met
   * - Releases 1.0 to 1.5 unchanged
     - routed DEFs as released
     - all six equal to ``runs/release_defs.txt``
     - ``make def-check``
     - met

Verification
------------

Release 1.3's bench passes the patched RTL unchanged, with coverage of 100% of lines and
99.7% of branches and 28 of 30 mutants caught (20 of 20 in control logic). Logic that
only saves power changes no output, so the sign-off's mutants cannot judge it; the
part's own bench (``tests/low_power/``) checks the table-read rule and the gated clocks
at the macro pins with a probe bound into both macro models. It passes on the patched
RTL, fails on each of eight faults (a table read on every beat, no read on a row's
first beat, a gate enable tied high, a gate enable one cycle late, for each table and
line buffer) and catches all 119 mutants of the patches' logic.

What is not checked
-------------------

* Power is an estimate: the macro views are typical only, the activity comes from a
  zero-delay simulation without glitches, and the 25 mW fixed share of the macros is
  the limits' figure, which no design change moves.
* The own bench runs on the RTL only, without cell delays; the gates' latch timing is
  judged by static timing.
* At a release the sign-off counts mutants on the design's own bench alone, so the
  count there may differ from the development run's.
* Crosstalk, electromigration and antennas, as for the earlier parts.

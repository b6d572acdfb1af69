Release 1.4
===========

Release 1.4 of Cottbus-DPR is commit d2c0b7a. It is the 900 MHz
grade: release 1.3's function (RTL, bench and model with ECO 1's and ECO 2's patches)
synthesized, placed, clocked and routed again for a 900 MHz ``clk`` and a 450 MHz
register port, on release 1.3's outline, ports, pins, pin order and M8 and M9 supply
straps, so that it takes release 1.3's place in the SoC floorplan (Plan, 900 MHz
grade). ``ID`` reads 0x44505203, as in release 1.3, since it names the function.
Integrate the grade's own views (Integration notes, 900 MHz grade). Releases 1.0 to
1.3, the 800 MHz part, are still built unchanged and signed off by the same ``make
signoff``.

How it was signed off
---------------------

``make signoff`` from a clean checkout of the release commit rebuilds and signs off
releases 1.0 to 1.3 as before, compares their four routed DEFs with the committed
record ``runs/release_defs.txt`` (all four equal, byte for byte; the record with one
digit changed is refused), builds the grade under ``build/grade900`` and signs it off
with ``signoff/cottbus_dpr_900.toml``. It runs the project's own checks on every layout,
the grade's included, and their bad inputs, and reads the hand-off views of all five
releases back. It ended in SIGNOFF PASS for all five configurations (28, 29, 29, 29 and 29 checks passed; the lock
check had no lock to compare beside that checkout, and ``signoff lock`` passes in the
working copy), with every own check, every bad-input run, the DEF record and the
hand-off checks passing, in 124 minutes. The grade's routed DEF is the same, byte
for byte, as that of the development run, on which ``signoff run
signoff/cottbus_dpr_900.toml --release`` ended in SIGNOFF PASS (30 checks, 14 minutes)
with nothing open.

The grade's configuration includes its locked limits (``clk`` at 1.111 ns, ``reg_clk``
at 2.222 ns, the macro power for the drop scaled by 900/800), its own design
description (release 1.3's with ``clk`` at 1.111 ns, so that the power workload runs at
the grade's clock) and the grade's synthesis as the reference, which equivalence
proves the layout equal to. Its frozen check starts from release 1.3's routed layout
and keeps ports, pins, pin order, outline and the layers M8 and M9 (0 changes each). A
goal holds ``LATENCY_EXCESS`` at exactly 31 cycles.

Closure
-------

Timed with the grade's constraints, release 1.3's routed layout missed setup by
31.7 ps at 24 endpoints (the shading multiply, the disparity cost adders and three
reconstruction sums). The grade's synthesis at its own period started at 54.97% of the
fixed core, inside the 54 +- 1% band. The first attempt, with threshold swaps, sizing
and pin swaps at placement, met the bar at every stage before the detailed route
(placed +117.4 ps, global route +90.6 ps at SS) and routed with no violation, so no
second attempt and no RTL change was needed. The first routed run drew 1.79% of VDD
drop at a clock leaf buffer at the end of a row segment in a macro channel, so the
tree stage keeps clock buffers one M5 strap pitch from the ends of their segments, and
the routed repair tops hold up to the flow's 10 ps margin where extraction left less.
A leakage-recovery stage then took 4,760 LVT cells back to RVT while every path kept
25 ps, and the spare stage added 34 clusters and the revision group at 0x03 (Run record
of the 900 MHz grade).

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 900 MHz grade (release 1.4)
     - 800 MHz part (release 1.3)
   * - Setup, ``func`` at SS (0.63 V, 100 C, 5% OCV)
     - 1.111 ns (1.25 ns for the 800 MHz part), 35 ps uncertainty
     - +30.2 ps
     - +107.3 ps
   * - Hold at FF, ``func`` and ``shift``
     - 8 ps uncertainty
     - +15.0 ps and +15.0 ps
     - +6.9 ps and +6.9 ps
   * - Insertion delay at SS
     - 350 ps (``clk``), 420 ps (``reg_clk``)
     - 239.3 ps and 233.5 ps
     - 239.9 ps and 231.5 ps
   * - Skew at SS
     - 80 ps
     - 25.0 ps (``clk``), 6.4 ps (``reg_clk``)
     - 25.4 ps
   * - Mean arrival of ``clk``, SS and FF
     - published
     - 214.5 ps and 135.0 ps
     - 218.8 ps and 136.0 ps
   * - Scan
     - 8 balanced chains, shift at 100 MHz
     - 935 to 936 registers, every chain shifts on the routed netlist
     - the same
   * - Outline and starting utilization
     - 216.81 x 108.27 um, 54 +- 1% of the fixed core
     - kept; 54.97% at the floorplan, 57.4% routed
     - kept; 54.06%, 56.6%
   * - Static IR drop
     - 2% per rail
     - 1.39% (VSS, 9.8 mV), 1.34% (VDD), estimate
     - 1.23%
   * - Power on the workload, TT
     -
     - 63.71 mW (estimate)
     - 56.35 mW
   * - Standard-cell leakage at TT
     -
     - 9.89 uW (13.59 uW before recovery)
     - 11.51 uW
   * - Vt mix
     - no SLVT, RVT at least 30%
     - no SLVT, 95.6% RVT (38,348 RVT and 1,761 LVT of 40,109 logic cells)
     - no SLVT, 87.0% RVT (32,549 of 37,433)
   * - Spare cells
     - every register within 30 um of a cluster holding every kind
     - 34 clusters, worst reach 27.7 um, ``ID[7:0]`` 0x03 from tie cells
     - 32 clusters, 12 gates and 1 flop used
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

Figures of the grade, from the clean-checkout ``make signoff`` of commit d2c0b7a, whose
grade layout is byte for byte that of the development run (Run record of the 900 MHz
grade) and of the clean-checkout run of commit 5cd990c.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - From
     - Status
   * - Core clock, SS 0.63 V 100 C, 5% OCV
     - 1.111 ns, setup uncertainty 35 ps
     - setup slack +30.2 ps (func SS); release 1.3's layout timed so: -31.7 ps
     - sign-off ``slack``; distance report
     - met
   * - Hold at FF
     - uncertainty 8 ps
     - +15.0 ps in func and in shift; hold buffers RVT
     - sign-off ``slack``
     - met
   * - Register clock
     - core / 2
     - 450 MHz, edges 2.222 ns apart from reset
     - constraints, bench ``reset``
     - met
   * - Insertion delay
     - 350 ps (clk), 420 ps (reg_clk)
     - 239.3 ps on clk, 233.5 ps on reg_clk (SS); mean arrival of clk 214.5 ps at SS,
       135.0 ps at FF
     - own clock script, sign-off ``clocks``
     - met
   * - Skew
     - 80 ps
     - 25.0 ps clk, 6.4 ps reg_clk (SS); 24.7 ps (sign-off)
     - own clock script, sign-off ``clocks``
     - met
   * - Port registers against mean arrival
     - 30 ps
     - 8.8 ps
     - own clock script
     - met
   * - Footprint
     - release 1.3's ports, pins, pin order, outline, M8 and M9
     - 0 changes each
     - sign-off ``frozen``
     - met
   * - Starting utilization
     - 54 +- 1% of the fixed core
     - 54.97%; 57.4% routed
     - floorplan check, utilization script
     - met
   * - Latency
     - two lines plus 31 cycles, as release 1.3
     - two lines plus 31 cycles, every row
     - sign-off ``goals``, bench ``workload``
     - met
   * - Static IR drop
     - 2% per rail
     - 1.39% VSS (9.8 mV), 1.34% VDD, both at macros (1.79% VDD before clock buffers
       were kept off row ends); macros at 3.375 and 5.625 mW
     - sign-off ``ir``
     - met (estimate)
   * - Power
     -
     - 63.7 mW on the workload at TT
     - sign-off ``power``
     - estimate
   * - Leakage
     - recovered after closure
     - standard cells 9.89 uW at TT (13.59 uW before recovery; release 1.3 11.51 uW)
     - leakage report
     - reported
   * - Vt mix
     - no SLVT, RVT at least 30%
     - 0 SLVT, 95.6% RVT of 40,109 logic cells (83.5% before recovery)
     - own Vt script on every netlist
     - met
   * - Spare cells
     - every register within 30 um of a cluster holding every kind; ``ID[7:0]`` 0x03
     - 34 clusters, 68 flops, worst reach 27.7 um; 0x03
     - own spare check
     - met
   * - DRC and LVS
     - kit deck
     - 0 violations; LVS clean
     - sign-off ``drc``, ``lvs``
     - met
   * - Verification
     - bench, coverage 90%, mutants 26 of 30
     - release 1.3's bench at 1.111 ns; coverage 100% lines, 99.7% branches; mutants 28
       of 30 with extra benches, 26 of 30 at a release, 20 of 20 control; equivalence
       with the grade's synthesis
     - sign-off
     - met
   * - Hand-off views
     - GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, spare map, IR figures
     - built from the grade's layout and read back
     - own hand-off check
     - met
   * - Releases 1.0 to 1.3 unchanged
     - routed DEFs as released
     - all four equal to ``runs/release_defs.txt``
     - ``make def-check``
     - met

Of the grade's 40,109 logic cells, 38,348 are RVT (95.6%) and 1,761 LVT (4.4%), with no
SLVT cell, after leakage recovery took 4,760 LVT cells back to RVT. The LVT cells left
are the clock network (1,283), 460 cells of the late paths and 18 tie cells.

Verification
------------

The grade runs release 1.3's bench unchanged at its own clock: every bench run, gate
simulation on the grade's synthesis and routed netlist, coverage of 100% of lines and
99.7% of branches, and mutants 28 of 30 with the extra benches, 26 of 30 at a release
(bar 26), 20 of 20 in control logic, the same survivors as release 1.3. The design
review's findings G1 to G10 name their tests (Design review, Release 1.4).

What is not checked
-------------------

Only one closing attempt ran, so the later steps of the closing order were not tried.
The hold top-up pads every endpoint under 10 ps, so it added more buffers (828) than
the misses alone would need; a smaller floor was not tried. The grade's spares are unused
and not simulated. As in release 1.3: crosstalk, electromigration and glitch power were
not analysed, the kit has no antenna rules, the SRAM views are typical only (so their
timing at SS and FF, the power and the IR drop are estimates), and the hand-off check
compares only the constraints of shift mode. The count's bits 12 to 21 are shown only
by an extra bench and bit 22 by no test, and the stream control's table-stage beat
stays a listed miss.

Open items
----------

None.

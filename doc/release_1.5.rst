Release 1.5
===========

Release 1.5 of Cottbus-DPR is commit 5cd990c. It is the compact
part: release 1.3's function (RTL, bench and model with ECO 1's and ECO 2's patches)
and release 1.3's synthesis, placed, clocked and routed again at 800 MHz on a die of
175.878 x 106.650 um, 18,757 um2 or 79.9% of release 1.3's 23,474 um2, with release
1.3's ports, pin edges and pin order (Plan, Compact part). It saves 4,717 um2 of die.
``ID`` reads 0x44505203, as in release 1.3, since it names the function. Integrate the
compact part's own views (Integration notes, Compact part). Releases 1.0 to 1.4 are
still built unchanged and signed off by the same ``make signoff``.

How it was signed off
---------------------

``make signoff`` from a clean checkout of the release commit rebuilds and signs off
releases 1.0 to 1.4 as before, compares their five routed DEFs with the committed
record ``runs/release_defs.txt`` (all five equal, byte for byte; the record with one
digit changed is refused), builds the compact part under ``build/compact`` and signs it
off with ``signoff/cottbus_dpr_compact.toml``. It runs the project's own checks on
every layout, the compact part's with its own floorplan settings, and their bad
inputs, and reads the hand-off views of all six releases back. It ended in SIGNOFF
PASS for all six configurations (28, 29, 29, 29, 29 and 29 checks passed; the lock check had no
lock to compare beside that checkout, and ``signoff lock`` passes in the working
copy), with every own check, every bad-input run, the DEF record and the hand-off
checks passing, in 152 minutes. The compact part's routed DEF is the same,
byte for byte, as that of the development run, on which ``signoff run
signoff/cottbus_dpr_compact.toml --release`` ended in SIGNOFF PASS (30 checks, mutants 26 of 30 at a release with the same four survivors as release 1.3, 20 of 20 in control logic)
with nothing open.

The compact part's configuration includes its locked limits (the block's, with a die
area of at most 18,779 um2 in place of release 1.3's outline band), release 1.3's
design description and the compact part's synthesis as the reference, which
equivalence proves the layout equal to. Its frozen check starts from release 1.3's
routed layout and keeps ports and pin order (0 changes each). A goal holds
``LATENCY_EXCESS`` at exactly 31 cycles.

Closure
-------

Two arrangements were read at placement and global route before any detailed route:
the macros in one row along the north edge in pairs facing shared channels, and a
flatter outline with the tables in channels of their own. The paired row kept more
setup (+55.2 ps placed, +82.2 ps on global routes against +40.2 and +54.2 ps), had no
overflow and the shorter wire, and was chosen (Run record of the compact part). It
starts at 68.09% of its core. The clock tree stage takes each macro's clock from an
earlier point of its tree, which puts the SRAM clock pins 18 to 26 ps ahead of the
registers' mean at FF and 34 to 50 ps at SS, within 65.6 ps of skew over registers and
macro pins; before the repair no SRAM input missed hold at FF, where release 1.3's tree
left 114. The first attempt met every bar: setup +75.8 ps on the repaired global
routes, +86.2 ps routed, with no router violation and hold met, so the routed repair
had nothing to do. The leakage recovery then took 2,391 LVT cells back to RVT while
every path kept 25 ps, and the spare stage added 29 clusters and the revision group at
0x03.

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Compact part (release 1.5)
     - Release 1.3
   * - Die area
     - at most 18,779 um2
     - 18,757 um2 (175.878 x 106.650 um)
     - 23,474 um2
   * - Setup, ``func`` at SS (0.63 V, 100 C, 5% OCV)
     - 1.25 ns, 35 ps uncertainty
     - +30.3 ps
     - +107.3 ps
   * - Hold at FF, ``func`` and ``shift``
     - 8 ps uncertainty
     - +5.6 ps and +5.6 ps
     - +6.9 ps and +6.9 ps
   * - Hold buffers
     -
     - 1,594 (132.9 um2), 66 at SRAM inputs
     - 1,958 (159.6 um2), 942 at SRAM inputs
   * - Insertion delay at SS
     - 350 ps (``clk``), 420 ps (``reg_clk``)
     - 239.6 ps and 241.8 ps
     - 239.9 ps and 231.5 ps
   * - Skew at SS
     - 80 ps
     - 28.9 ps over the registers, 65.6 ps with the macro clock pins
     - 25.4 ps
   * - Mean arrival of ``clk``, SS and FF
     - published
     - 215.9 ps and 136.0 ps
     - 218.8 ps and 136.0 ps
   * - Scan
     - 8 balanced chains, shift at 100 MHz
     - 935 to 936 registers, every chain shifts on the routed netlist
     - the same
   * - Utilization
     - 68.1 +- 1% at start, at most 74% routed (the part's own)
     - 68.09% at the floorplan, 70.4% routed
     - 54.06%, 56.6%
   * - Static IR drop
     - 2% per rail
     - 1.30% (VSS, 9.1 mV), 1.27% (VDD), estimate
     - 1.23%
   * - Power on the workload, TT
     -
     - 56.25 mW (estimate)
     - 56.35 mW
   * - Standard-cell leakage at TT
     -
     - 9.36 uW (11.14 uW before recovery)
     - 11.51 uW
   * - Vt mix
     - no SLVT, RVT at least 30%
     - no SLVT, 95.1% RVT (34,956 RVT and 1,795 LVT of 36,751 logic cells)
     - no SLVT, 87.0% RVT (32,549 of 37,433)
   * - Spare cells
     - every register within 30 um of a cluster holding every kind
     - 29 clusters, worst reach 27.2 um, ``ID[7:0]`` 0x03 from tie cells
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

Figures of the compact part, from the clean-checkout ``make signoff`` of commit 5cd990c,
whose compact layout is byte for byte that of the development run (Run record of the
compact part).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - From
     - Status
   * - Die area
     - at most 80% of release 1.3's (18,779 um2)
     - 175.878 x 106.650 um = 18,757 um2 (79.9%, 4,717 um2 saved); core 3,177 sites by
       379 rows
     - sign-off ``goals``, floorplan check
     - met
   * - Core clock, SS 0.63 V 100 C, 5% OCV
     - 1.25 ns, setup uncertainty 35 ps
     - setup slack +30.3 ps (func SS), after leakage recovery to a 25 ps margin (+86.2
       ps before)
     - sign-off ``slack``
     - met
   * - Hold at FF
     - uncertainty 8 ps
     - +5.6 ps in func and in shift; hold buffers RVT, 1,594 (release 1.3 1,958), 66 at
       SRAM inputs (release 1.3 942)
     - sign-off ``slack``, hold classes
     - met
   * - Macro clocks
     - SRAM clock pins early, skew over registers and macro pins within 80 ps
     - 18 to 26 ps ahead of the registers' mean at FF, 34 to 50 ps at SS; skew 65.6 ps
       with macro pins, 28.9 ps registers alone (SS)
     - own clock script
     - met (30 ps at FF aimed at)
   * - Insertion delay
     - 350 ps (clk), 420 ps (reg_clk)
     - 239.6 ps on clk, 241.8 ps on reg_clk (SS); mean arrival of clk 215.9 ps at SS,
       136.0 ps at FF (sign-off)
     - own clock script
     - met
   * - Port registers against mean arrival
     - 62.5 ps (sign-off), 30 ps (own)
     - 13.8 ps
     - sign-off ``clocks``, own clock script
     - met
   * - Footprint
     - release 1.3's ports and pin order
     - 0 changes each; pins at 0.864 um (south, east) and 0.288 um (west)
     - sign-off ``frozen``, hand-off check
     - met
   * - Utilization
     - the outline's own: 68.1 +- 1% at start, at most 74% routed
     - 68.09% at start, 70.4% routed, 58.2% of the placeable rows
     - floorplan check, utilization script
     - met
   * - Latency
     - two lines plus 31 cycles, as release 1.3
     - two lines plus 31 cycles, every row
     - sign-off ``goals``, bench ``workload``
     - met
   * - Static IR drop
     - 2% per rail
     - 1.30% VSS (9.1 mV), 1.27% VDD, both at line buffers; SoC keeps 0.70%
     - sign-off ``ir``
     - met (estimate)
   * - Power
     -
     - 56.25 mW on the workload at TT (release 1.3 56.35 mW)
     - sign-off ``power``
     - estimate
   * - Leakage
     - recovered after closure
     - standard cells 9.36 uW at TT (11.14 uW before recovery; release 1.3 11.51 uW)
     - leakage report
     - reported
   * - Vt mix
     - no SLVT, RVT at least 30%
     - 0 SLVT, 95.1% RVT of 36,751 logic cells
     - own Vt script on every netlist
     - met
   * - Spare cells
     - every register within 30 um of a cluster holding every kind; ``ID[7:0]`` 0x03
     - 29 clusters, 58 flops, worst reach 27.2 um; 0x03
     - own spare check
     - met
   * - DRC and LVS
     - kit deck
     - 0 violations; LVS clean
     - sign-off ``drc``, ``lvs``
     - met
   * - Verification
     - bench, coverage 90%, mutants 26 of 30
     - release 1.3's bench; coverage 100% lines, 99.7% branches; mutants 28 of 30 with
       extra benches, 26 of 30 at a release, 20 of 20 control; equivalence with release
       1.3's synthesis
     - sign-off
     - met
   * - Hand-off views
     - GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, spare map, IR figures
     - built from the compact layout and read back, LEF pins at the stated pitch of each
       edge
     - own hand-off check
     - met
   * - Releases 1.0 to 1.4 unchanged
     - routed DEFs as released
     - all five equal to ``runs/release_defs.txt``
     - ``make def-check``
     - met

Of the compact part's 36,751 logic cells, 34,956 are RVT (95.1%) and 1,795 LVT (4.9%),
with no SLVT cell, after leakage recovery took 2,391 LVT cells back to RVT. The LVT
cells left are the clock network (1,275), 502 cells of the late paths and 18 tie cells.

Verification
------------

The compact part runs release 1.3's bench unchanged: every bench run, gate simulation
on its synthesis and routed netlist, coverage of 100% of lines and 99.7% of branches,
and mutants 28 of 30 with the extra benches, 26 of 30 at a release (bar 26), 20 of 20
in control logic, the same survivors as release 1.3. A bench of its
own (``make table-abandon``) sweeps table commands and ``STATUS`` reads around frames
abandoned inside a row: it passes on release 1.3's RTL and fails on the stream
control's table-stage mutant that the seed-2 draw left alive (``make
table-abandon-fault``). The design review's findings K1 to K7 name their tests (Design
review, Compact part).

What is not checked
-------------------

Only one closing attempt ran. The macro clock offset reached 18 to 26 ps at FF, not the
30 ps aimed at, since the skew at SS binds first. Hold at FF keeps 5.6 ps at sign-off,
under the flow's 10 ps margin, and the scan connections of the denser rows took 976
hold buffers. The 75% outline was read at placement and global route only. The compact
part's spares are unused and not simulated. As in release 1.3: crosstalk,
electromigration and glitch power were not analysed, the kit has no antenna rules, the
SRAM views are typical only (so their timing at SS and FF, the power and the IR drop
are estimates), and the hand-off check compares only the constraints of shift mode.
The count's bits 12 to 21 are shown only by an extra bench and bit 22 by no test. The
abandoned-frame bench runs outside the locked bench, so the sign-off's mutant count
does not include it.

Open items
----------

None.

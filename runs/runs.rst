Runs
====

One row per run that decided something. Setup slack is at the slow corner and hold at
the fast corner, with 5% OCV and the specification's uncertainty; the commit is that of
the RTL and flow used. From the run with both modes in the flow on, the hold column
gives each mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `First synthesis <01_first_synthesis.rst>`_, 13 candidates
     - 3a04905
     - synthesis
     - -87 (750 ps sizing)
     - -5,247
     -
     -
     -
     - 10,816 with macros
   * - Synthesis, 17 candidates
     - 5cbc745
     - synthesis
     - +182 (flow constraints)
     - 0
     -
     -
     -
     - 11,271 with macros
   * - `Placement <02_placement.rst>`_
     - 8c3d5ea
     - detailed placement
     - 0 (worst +118)
     - 0
     - +10
     - 0.2% of the die
     -
     - 12,174 with macros
   * - `Routing <03_routing.rst>`_
     - a18598b
     - routed, filled, GDS
     - +61.7 (sign-off +74.7)
     - 0
     - +7.3 FF (sign-off +2.3 in shift)
     - 0
     - 0 router, deck clean
     - 12,311 with macros
   * - `Sign-off <04_signoff.rst>`_
     - 377250a
     - SIGNOFF PASS
     - +74.7
     - 0
     - func +7.2, shift +2.3
     - 0
     - 0
     - 12,311 with macros
   * - `Outline frozen <05_outline.rst>`_
     - 3160cb0
     - floorplan
     -
     -
     -
     -
     -
     - die 216.81 x 108.27 um, 54.06% at the floorplan
   * - `Both modes in the flow <06_both_modes.rst>`_, flow's reading
     - b835070
     - routed, ECO
     - +65.4
     - 0
     - func +7.5, shift +7.5
     - 0
     - 0 router
     - not recorded
   * - `Clock wiring rule <07_clock_wiring.rst>`_, flow's reading
     - ddcb5d1
     - routed, ECO
     - +62.0
     - 0
     - func +7.5, shift +7.5
     - 0
     - 0 router; trunk under the rule 0 um
     - not recorded
   * - `Routing capacity <08_routing_capacity.rst>`_ and setup margin, flow's reading
     - ae20d16
     - routed, ECO
     - +92.1
     - 0
     - func +7.7, shift +7.7
     - 0, tightest area 93%
     - 0 router
     - 12,293 with macros
   * - Clean-checkout ``make signoff``
     - 8cc05f9
     - SIGNOFF FAIL (record only), then PASS with the record renewed
     - +107.3
     - 0
     - func +6.9, shift +6.9
     - 0
     - 0
     - 12,293 with macros
   * - Clean-checkout ``make signoff``, `release 1.0 <../doc/release_1.0.rst>`_
     - b4d87c9
     - SIGNOFF PASS, own checks and hand-off check pass; ``--release`` PASS
     - +107.3
     - 0
     - func +6.9, shift +6.9
     - 0
     - 0
     - 12,293 with macros
   * - `Worst paths <09_worst_paths.rst>`_
     - b4d87c9
     - report
     - +107.3
     - 0
     - func +6.9, shift +6.9
     -
     -
     -
   * - `Stored disparity check <10_stored_disparity.rst>`_
     - 88a045a
     - bench, mutants
     -
     -
     -
     -
     -
     - mutants 28 of 30 with the extra bench, 20 of 20 control
   * - `ECO 1 on the routed release <11_eco1.rst>`_, defocused-quad count
     - 0dff150
     - ECO routed, SIGNOFF PASS of the ECO configuration
     - +107.3 (ECO paths +307.8)
     - 0
     - func +6.9, shift +6.9
     - 0
     - 0
     - 12,329 with macros; 292 cells added, 0 moved, 407 nets rerouted
   * - `Spare cells on the routed release <12_spares.rst>`_, release 1.2
     - 698a6c0
     - spares routed, SIGNOFF PASS of the spare configuration
     - +107.3 (revision paths +407.6)
     - 0
     - func +6.9, shift +6.9
     - 0
     - 0
     - 12,397 with macros; 597 cells added, 0 moved, 213 nets rerouted
   * - `ECO 2 in metal on the routed release 1.2 <13_eco2.rst>`_, release 1.3
     - b1809e7
     - metal-only ECO routed, SIGNOFF PASS of the ECO 2 configuration
     - +107.3 (count-ready paths +352.3)
     - 0
     - func +6.9, shift +6.9
     - 0
     - 0
     - 12,397 with macros; 0 cells moved or resized, 1 added and 1 removed (bit-0 revision ties), 38 nets rerouted
   * - `900 MHz grade <14_grade900.rst>`_: release 1.3's layout timed at 1.111 ns (distance)
     - 641d408
     - report
     - -31.7 (24 endpoints)
     - -255.9
     - func +6.9, shift +6.9
     -
     -
     - 12,397 with macros
   * - `900 MHz grade <14_grade900.rst>`_, attempt 1, first run
     - 641d408
     - placed +117.4, global route +70.9, routed +67.8; leakage recovery, spares; SIGNOFF PASS, but VDD drop 1.79% at a leaf buffer at a row end
     - +30.2
     - 0
     - func +8.8, shift +8.8
     - 1 track on 1 M6 edge over the adjusted capacity, free tracks left
     - 0
     - 12,701 with macros; 95.4% RVT after recovery (88.1% before)
   * - `900 MHz grade <14_grade900.rst>`_, attempt 1 with clock buffers off row ends and hold topped up, release 1.4
     - c56199a
     - placed +117.4, global route +90.6, routed +97.7 (hold repaired from +5.1 to +12.9); leakage recovery, spares; SIGNOFF PASS, VDD drop 1.34%
     - +30.2
     - 0
     - func +15.0, shift +15.0
     - 0
     - 0
     - 12,792 with macros; 95.6% RVT after recovery (83.5% before)
   * - Clean-checkout ``make signoff``, `release 1.4 <../doc/release_1.4.rst>`_
     - d2c0b7a
     - SIGNOFF PASS for all five configurations, DEF record of releases 1.0 to 1.3 equal, own and hand-off checks pass; the grade's ``--release`` PASS
     - +30.2 (grade), +107.3 (release 1.3)
     - 0
     - func +15.0, shift +15.0 (grade)
     - 0
     - 0
     - 12,792 with macros (grade)
   * - `Compact part <15_compact.rst>`_, paired row (chosen)
     - bca8877
     - placement, global route
     - +55.2 placed, +82.2 global route
     - 0
     -
     - 0
     -
     - 12,155 with macros, 68.09% at start
   * - `Compact part <15_compact.rst>`_, flat outline, tables in own channels
     - bca8877
     - placement, global route
     - +40.2 placed, +54.2 global route
     - 0
     -
     - 2 (M6)
     -
     - 12,172 with macros, 68.14% at start
   * - `Compact part <15_compact.rst>`_, paired row at 75% of release 1.3's area
     - bca8877
     - placement, global route
     - -0.9 placed, +30.2 global route
     - -1.4 placed, 0 global route
     -
     - 0
     -
     - 12,160 with macros, 72.89% at start
   * - `Compact part <15_compact.rst>`_, attempt 1, routed repair to the 10 ps hold margin
     - bca8877
     - routed repair; not signed off
     - +86.1
     - 0
     - func +12.1, shift +12.1 (flow), 832 buffers added by the repair
     - 0
     - 0
     - 12,372 with macros before the repair
   * - `Compact part <15_compact.rst>`_, attempt 1, routed repair on a miss only, release 1.5
     - 120617f
     - placed +55.2, global route +75.8, routed +86.2 (hold +1.7, no repair needed); leakage recovery, spares; SIGNOFF PASS
     - +30.3
     - 0
     - func +5.6, shift +5.6
     - 0
     - 0
     - 12,433 with macros; 95.1% RVT after recovery (88.4% before)
   * - Clean-checkout ``make signoff``, `release 1.5 <../doc/release_1.5.rst>`_
     - 5cd990c
     - SIGNOFF PASS for all six configurations, DEF record of releases 1.0 to 1.4 equal, own and hand-off checks pass; the compact part's ``--release`` PASS
     - +30.3 (compact), +30.2 (grade), +107.3 (release 1.3)
     - 0
     - func +5.6, shift +5.6 (compact)
     - 0
     - 0
     - 12,433 with macros (compact)
   * - `Low-power part <16_low_power.rst>`_, step: macro clock gates alone, scan in placement order
     - a8aded0
     - routed, power 52.87 mW (release 1.5 56.25)
     - +77.6
     - 0
     - func +7.4, shift +7.5
     - 0
     - 0
     - 12,333 with macros
   * - `Low-power part <16_low_power.rst>`_, step: and the table-read rule, scan in placement order
     - a8aded0
     - routed, power 49.87 mW
     - +63.1
     - 0
     - func +10.0, shift +10.0
     - 0
     - 0
     - 12,339 with macros
   * - `Low-power part <16_low_power.rst>`_, scan order by leaf, release 1.6 candidate
     - 8f591c9
     - placed +134.3, global route +70.2, routed +81.3; leakage recovery, spares; power 49.80 mW; all sign-off checks pass
     - +32.6
     - 0
     - func +9.7, shift +9.7
     - 0
     - 0
     - 12,367 with macros; 94.6% RVT after recovery (85.5% before)
   * - Clean-checkout ``make signoff``, `release 1.6 <../doc/release_1.6.rst>`_
     - 0a1cbba
     - SIGNOFF PASS for all seven configurations, DEF record of releases 1.0 to 1.5 equal, own and hand-off checks pass; the low-power part's ``--release`` PASS
     - +32.6 (low-power), +30.3 (compact), +107.3 (release 1.3)
     - 0
     - func +9.7, shift +9.7 (low-power)
     - 0
     - 0
     - 12,367 with macros (low-power)
   * - `Wide-stripe part <17_wide.rst>`_, reading: stacked slot columns
     - a7186d5
     - global route, overflow 0, tightest 113%
     - +32.1 (placed +39.6)
     - 0
     -
     - 0
     -
     -
   * - `Wide-stripe part <17_wide.rst>`_, reading: two rows of line buffers in slot order
     - a7186d5
     - global route, overflow 0, tightest 107%
     - +43.8 (placed +36.2)
     -
     -
     - 0
     -
     -
   * - `Wide-stripe part <17_wide.rst>`_, run 1: slot macros abutted
     - 319c1d9 (without the gap)
     - routed; 7 shorts and spacing faults at the macro seams, extraction refused
     - +79.1 (global route)
     - 0
     -
     - 0
     - 7
     -
   * - `Wide-stripe part <17_wide.rst>`_, run 2: one halo between the slot macros, skew limit 70 ps
     - 319c1d9
     - routed, spares; sign-off passes, own clock check fails (96.1 ps over registers and macro pins at SS)
     - +26.7
     - 0
     - func +10.2
     - 0
     - 0
     -
   * - `Wide-stripe part <17_wide.rst>`_, run 3: skew limit 50 ps, release 1.7 candidate
     - a7186d5
     - routed, leakage recovery, spares; power 66.29 mW; all sign-off and own checks pass
     - +31.0
     - 0
     - func +7.9, shift +8.2
     - 0
     - 0
     - 16,270 with macros; 95.1% RVT after recovery (84.2% before)
   * - Clean-checkout ``make signoff``, `release 1.7 <../doc/release_1.7.rst>`_
     - a7186d5
     - SIGNOFF PASS for all eight configurations, DEF record of releases 1.0 to 1.6 equal, own and hand-off checks pass; the wide-stripe part's ``--release`` PASS
     - +31.0 (wide-stripe), +32.6 (low-power)
     - 0
     - func +7.9, shift +8.2 (wide-stripe)
     - 0
     - 0
     - 16,270 with macros (wide-stripe)

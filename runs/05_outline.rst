Outline fixed in the floorplan settings
=======================================

Up to commit 11d2a2c the floorplan stage derived the die and core on every run from
the scan netlist's cell area at 54% starting utilization and a 2:1 aspect ratio. Any
change of the netlist (a synthesis setting, a tool version, a later ECO) would then
have moved the outline that the SoC floorplan reserves for the block.

Fix
---

The outline of RTL freeze is now a pair of floorplan settings in ``flow/config.tcl``,
die ``{0 0 216.81 108.27}`` and core ``{2.16 2.16 214.65 106.11}`` (3,935 sites by 385
rows), which ``flow/floorplan.tcl`` lays out as given. The derivation from 54% stays
in the plan document, where the sizes are derived. The floorplan stage prints the
starting utilization that the frozen outline gives for the netlist at hand::

    floorplan: die 216.810 x 108.270 um, core 212.490 x 103.950 um, cells 5621.0 um2, macros 6320.2 um2
    floorplan: starting utilization 54.06% of the frozen core

The floorplan check in CI (``scripts/check_floorplan.py``) holds the settings, the
floorplan DEF's die and the core rows to the frozen outline to the database unit, and
still holds the starting utilization to 54 +- 1%. ``make check-floorplan-outline-bad``
runs it on ``tests/cases/floorplan_other_die.def``, a floorplan DEF 1 um wider, and
expects the refusal::

    check_floorplan: FAIL outline: die 217.810 x 108.270 um at (0.000, 0.000), aspect 2.002 ...
    check-floorplan-outline-bad: refused as expected

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Derived outline (11d2a2c)
     - Frozen outline (3160cb0)
   * - Die
     - 216.81 x 108.27 um
     - 216.81 x 108.27 um
   * - Core
     - 212.49 x 103.95 um
     - 212.49 x 103.95 um
   * - Starting utilization
     - 54.06%
     - 54.06%
   * - Outline after a change of the netlist
     - moves
     - stays, the printed utilization moves

The netlist is unchanged, so the outline and utilization come out as before. The
sign-off's die-area goal (23,470 to 23,478 um2) now holds the same outline from the
locked limits.

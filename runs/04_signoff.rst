Sign-off
========

The whole sign-off run, ``signoff run signoff/cottbus_dpr.toml -j 8 --record``, on the
layout built from commit 377250a (RTL frozen there), took 11 minutes 28 seconds and
ended in SIGNOFF PASS. The figures it recorded are in ``runs/signoff.csv``, which
later runs are held to.

A first whole run on the same layout failed two checks. ``structure`` found four
unread inputs, bits 1:0 of ``axi_awaddr`` and ``axi_araddr``, which the interface
ignores on purpose; they are now listed with that reason. ``record`` had no recorded
figures yet. An earlier run stopped in the netlist reader, because the clock tree
named a buffer and its output net alike (``clock_macro_0``); the nets were renamed and
the layout rebuilt from the tree, with identical timing.

``make signoff`` was then run from a clean checkout of commit 97df8b8 (no build
folder, an empty home folder). It rebuilt the platform, synthesis and every layout
stage to GDS, ran the project's own checks and the whole sign-off run, and ended in
SIGNOFF PASS with 29 checks passed, the figure record included, in 13 minutes 53
seconds. Its own checks printed::

    vt_mix: PASS, no SLVT cell, RVT 80.3% of 33122 logic cells      (synthesized)
    vt_mix: PASS, no SLVT cell, RVT 87.8% of 36498 logic cells      (routed)
    fourstate: PASS
    scan_shift: PASS
    clock_check: PASS
    utilization: PASS, 55.7% of the core (bound 60.0%)

Verdict lines of the recording run:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  placement    4 of 4 items passed, 42 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  crossings    2 of 2 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 161 s
    PASS  lvs          7 of 7 items passed, 163 s
    PASS  parasitics   3 of 3 items passed, 165 s
    PASS  electrical   13 of 13 items passed, 165 s
    PASS  slack        36 of 36 items passed, 166 s
    PASS  corners      11 of 11 items passed, 166 s
    PASS  bench        13 of 13 items passed, 251 s
    PASS  routing      6 of 6 items passed, 284 s
    PASS  equiv        6 of 6 items passed, 340 s
    PASS  exceptions   3 of 3 items passed, 400 s
    PASS  constrained  19 of 19 items passed, 400 s
    PASS  clocks       13 of 13 items passed, 400 s
    PASS  sdc          20 of 20 items passed, 400 s
    PASS  macros       11 of 11 items passed, 414 s
    PASS  rtl          7 of 7 items passed, 440 s
    PASS  power        3 of 3 items passed, 529 s
    PASS  gatesim      20 of 20 items passed, 621 s
    PASS  drc          3 of 3 items passed, 631 s
    PASS  ir           2 of 2 items passed, 672 s
    PASS  mutants      2 of 2 items passed, 681 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cottbus_dpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner (func SS)
     - +74.7 ps
   * - Hold slack, worst (shift FF); func FF
     - +2.3 ps; +7.2 ps
   * - Clock latency, skew, port skew, clock slew at TT
     - 228 ps, 21.0 ps, 6.8 ps, 24.4 ps
   * - Static IR drop, worst rail
     - 1.23% (8.6 mV), estimate
   * - Power on the workload at TT
     - 56.4 mW (macros 41.0 mW, clock 4.9 mW, leakage 0.9 mW), estimate
   * - Die, core
     - 216.81 x 108.27 um, 212.49 x 103.95 um
   * - Utilization after routing
     - 56.2%
   * - Synthesized cells, placed logic cells
     - 33,122; 36,498
   * - Wire length, vias
     - 201,225 um; 322,384
   * - Router violations, DRC violations
     - 0, 0 (22,938 markers in the 13 rules that stock blocks also break, not judged)

The IR drop and power rest on the macros' typical-only views and on the specified
macro power (3 mW for each 256x64, 5 mW for each 256x128), so they are estimates; the
supply is fed over the block's M9 pins, where the SoC grid connects. The equivalence
and RTL checks compare functional mode with ``scan_en`` at 0; 576 of 23,043 compare
points of the RTL check rest on 20,000 random cycles rather than a proof.

The project's own checks on the same layout all pass: the scan shift through the 8
chains of the routed netlist, the four-state reset simulation, the Vt mix (87.8% RVT,
no SLVT), the clock script at every mode and corner (insertion at most 241.5 ps on
``clk`` and 239.8 ps on ``reg_clk``, skew at most 22.6 ps, port registers within
10.5 ps of the mean) and the utilization.

Surviving mutants
-----------------

27 of 30 mutants and 20 of 20 in control logic are caught. The three survivors cannot
be seen at the ports, so no test can catch them:

* ``rtl/dpr_disparity.sv:257``, a disparity bit stuck at 0: the disparity reaches the
  outputs only through the flag, which the search computes from its own magnitude; the
  stored disparity field of the line-buffer word is never read back.
* ``rtl/dpr_sram_256x64.sv:29``, the reset of a wrapper's read flag lost: the macro
  enable is reset, so the flag falls within the 8-cycle reset anyway, and the word it
  would keep is never used after reset.
* ``rtl/dpr_disparity.sv:131``, a bit of a window mark's reset value inverted: the
  first row of every frame shifts it out, and the first beat of every searched row
  reloads the marks, before any output row exists.

Not checked here: glitch power (the activity comes from a zero-delay run), and the
clock's double-width rule on 484 um of M5/M6 clock wire, which the router drew at
minimum width.

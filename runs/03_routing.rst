Clock tree, routing and the timing sign-off
===========================================

The placed design of the previous record through the clock tree, global and detailed
routing, post-route repair, the ECO stage, fill and the GDS merge (``make routed``,
flow at commit a18598b and the macro clock net names of the following commit).

.. image:: final.png

Clock tree
----------

The tree builder placed 132 LVT BUFx12f and BUFx16f buffers. At the slow corner with
extracted wires the ``clk`` registers see 218.9 to 241.5 ps (skew 22.6 ps) and the
``reg_clk`` registers 229.6 to 239.8 ps, against 350 ps and 420 ps; the macros' clock
pins, hung on the register tree, see 239 to 247 ps. The 195 registers on port paths
lie within 10.5 ps of their clock's mean arrival, against 30 ps (the project's clock
script, every mode and corner).

Routing
-------

Without a capacity cut, global routing left one spot near (45, 25) um at 121% of what
the detailed router can fill, at the west end of the register block under the tables.
A uniform 20% cut on M2 to M7 brings it to 99% with no overflow; 30% left one overflow
on M6. The detailed router went from 2,534 violations to 0 in six passes.

The first routed layout then failed the kit's deck in the grid: 72 M7 width markers
(M6 to M9 via stacks left 1.6 um M7 pads, against 0.64 um) and 687 V6 spacing markers
(cuts 34 nm apart, against 45 nm). The grid now carries 0.544 um M7 straps under the M9
straps and steps M6 to M7 to M8 with cut pitches of 0.078 and 0.114 um; the deck then
passed.

Before repair, fast-corner hold missed by 20 ps (TNS -1,380 ps) into the SRAM inputs
and the register port. After the repair round and with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - TNS
     - Hold WNS (ps)
   * - SS
     - +61.7
     - 0
     - +27.5
   * - FF
     - +429.7
     - 0
     - +7.3

The ECO stage found nothing left to repair. After routing the block holds 36,498 logic
cells (5,991 um2), 3,757 taps and 7 macros, 56% of the core; 87.8% of the logic cells
are RVT, 12.2% LVT and none SLVT.

Timing sign-off
---------------

``signoff run --only slack,electrical,clocks,sdc,constrained,exceptions`` passed all
six groups on this layout:

::

    setup_slack_func_SS_ns 0.0747    hold_slack_func_FF_ns 0.0072
    hold_slack_shift_FF_ns 0.0023    clock_skew_ns 0.0210
    clock_latency_ns 0.2282          port_skew_ns 0.0068
    clock_slew_ps 24.4

The worst hold path, +2.3 ps, is in shift mode at the fast corner from
``axi_araddr[4]`` to the register port. The flow times func alone, where that path is
on ``reg_clk``; its margin is thin, and the flow's own two-corner session reads
fast-corner hold about 5 ps better than a session with the fast corner alone.

The kit has no antenna rules, so ``check_antennas`` has nothing to find. The clock's
double-width rule on M5 and M6 could not be held on 484 um of clock wire, which the
router drew at minimum width.

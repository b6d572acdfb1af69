Integration notes
=================

Cottbus-DPR is delivered as a hardened block with its layout, timing views,
constraints and pin order. This document lists what the SoC around it must provide.

Clocks
------

Drive ``clk`` from the SoC clock spine at the block's south-west corner, at up to
800 MHz in functional mode and up to 100 MHz in scan shift. The block makes
``reg_clk`` itself by gating ``clk`` every second cycle.

Gate the SoC's 400 MHz AXI clock for this port from the same spine with
``reg_clk_phase``, with a clock gate of the same kind, so that the AXI master and the
block's register port see the same edges. ``reg_clk_phase`` is a register output,
timed with 600 ps of output budget, and it is high in every cycle that ends with a
``reg_clk`` edge, reset included.

Reset
-----

Reset the AXI master with ``rst_n``, together with the block. A master that stays out
of reset while the block is reset would wait for a response that never comes. Hold
``rst_n`` low for at least 8 ``clk`` cycles. Out of reset, the first two ``reg_clk``
edges are 2.5 ns apart whichever cycle ``rst_n`` rises in, so the master may be reset
by ``rst_n`` directly or by a registered copy of it.

Pixel stream
------------

The readout DMA sends stripes as the Interface document describes. Between the beat
with ``pix_in_eof`` and the next beat with ``pix_in_sof`` it must leave at least two
line periods plus ``LATENCY_EXCESS`` cycles; on a 4,000-row stripe this costs under
0.1% of throughput. The block drops input that arrives earlier and sets
``ERROR.FLUSH_INPUT``.

Demosaic takes ``pix_out_*`` with no back-pressure. The output latency is two line
periods plus ``LATENCY_EXCESS`` cycles for every row, so demosaic can align this
stream to the phase-detect statistics by a fixed delay.

Software
--------

Load the shading table between frames (``STATUS.FRAME_ACTIVE`` low), write the
geometry and thresholds, commit them, then set ``CONTROL.ENABLE``. To change geometry
between stripes, write and commit the new set while the current stripe runs; the next
frame start takes it, and ``COMMIT_PENDING`` falls.

Pins
----

``make handoff`` writes the pin order file (``build/handoff/cottbus_dpr.pin_order``)
with every pin's edge and position. Pixel inputs are on the west edge, pixel outputs
on the east edge, both in bit order; the clock, reset, register port and scan pins are
on the south edge, the clock at the south-west corner.

Hand-off views
--------------

``make handoff`` builds, in ``build/handoff/``, the routed GDS, the block LEF, one
Liberty timing view for each of SS, TT and FF (each written in a session with that
corner alone, from constraints without the driving cells), the routed netlist, the
SPEF and the SDC of both modes.

Supply
------

The block's supply pins are its M9 straps, VDD and VSS, 1.6 um wide at a 20 um pitch
across the whole block. Connect the SoC grid to every strap. The block was checked
against these figures at sign-off:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Macro power at full activity
     - 3 mW for each 256x64, 5 mW for each 256x128
   * - Block power on the workload, TT
     - 56.4 mW (estimate)
   * - Static IR drop inside the block, fed over every M9 strap
     - 1.23% (8.6 mV) on the worse rail, against 2%

The drop inside the block adds to the SoC grid's own drop up to the M9 straps, so the
SoC's share of the 2% budget is what is left, about 0.7%.

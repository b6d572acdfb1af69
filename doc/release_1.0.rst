Release 1.0
===========

Release 1.0 of Cottbus-DPR is commit b4d87c9. It is the routed block
at 800 MHz in ASAP7 with the RVT and LVT libraries only, with the views that chip
integration needs. Later commits change documents only.

How it was signed off
---------------------

``make signoff`` from a clean checkout of the release commit rebuilds synthesis, the
layout from floorplan to ECO, the GDS and the hand-off views, runs the project's own
checks, runs ``signoff run signoff/cottbus_dpr.toml`` and then reads the hand-off views
back. It ended in SIGNOFF PASS with every own check passing, in 23 minutes. An
earlier clean-checkout run of commit 5e54a4b, which differs only in a comment of the
flow constraints and in documents, gave the same routed DEF byte for byte.
``signoff run signoff/cottbus_dpr.toml --release`` on the same layout also ended in
SIGNOFF PASS (28 checks, 10 minutes), with nothing open.

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.0
   * - Setup, ``func`` at SS (0.63 V, 100 C, 5% OCV)
     - 1.25 ns, 35 ps uncertainty
     - +107.3 ps
   * - Hold at FF, ``func`` and ``shift``
     - 8 ps uncertainty
     - +6.9 ps and +6.9 ps
   * - Insertion delay, SS
     - 350 ps on ``clk``, 420 ps on ``reg_clk``
     - 239.7 ps and 231.2 ps at most
   * - Skew
     - 80 ps
     - 25.3 ps (project's clock check), 25.1 ps (sign-off)
   * - Port budgets
     - pixel 500 ps in, 600 ps out; AXI 1.1 ns in, 1.2 ns out
     - held, port registers within 13.1 ps of the mean arrival
   * - Scan
     - 8 balanced chains, shift at 100 MHz
     - 8 chains of 929 to 930 registers, every chain shifts on the routed netlist
   * - Outline
     - 2:1 at 54% starting utilization, fixed at RTL freeze
     - 216.81 x 108.27 um at 54.06%, 56.1% after routing
   * - Layers
     - signals on M1 to M7, supply on M8 and M9
     - held
   * - Static IR drop
     - 2% per rail
     - 1.23% (8.6 mV), estimate
   * - Vt mix
     - no SLVT, RVT at least 30%
     - no SLVT, 86.6% RVT (31,652 RVT and 4,884 LVT of 36,536 logic cells)
   * - Throughput and latency
     - 1,995 pixels per 1,000 cycles, two lines plus 40 cycles
     - 2,000 pixels, two lines plus 31 cycles
   * - DRC, LVS
     - the kit's deck
     - clean

The block draws 56.3 mW on the workload at TT (estimate). The hand-off views and how
they were tried are described in the Integration notes.

Every target of the 800 MHz part, with the figures of releases 1.0 to 1.3, is listed in
Release 1.3, section Targets against measured results.

What is not checked
-------------------

Crosstalk, electromigration and glitch power were not analysed, and the kit has no
antenna rules. The SRAM macros have typical views only, so their timing at SS and FF,
the power and the IR drop are estimates. The shift mode of the hand-off views cannot be
timed in OpenSTA with the kit's Liberty, so the hand-off check compares only its
constraints.

Open items
----------

None. Two mutants survive that no test can see, a wrapper read flag's reset and a
search window mark's reset value. At a release the sign-off counts the design's own
bench alone, so the stuck bit of the stored disparity field, which the bench with the
line-buffer probe catches, survives there too: 27 of 30 mutants are caught, against a
bar of 26, and 20 of 20 in control logic.

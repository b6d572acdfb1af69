Both modes in the flow
======================

Up to commit 11d2a2c placement, the clock tree, the post-route repair and the ECO
timed one set of constraints, ``cottbus_dpr_flow.sdc``, with ``scan_en`` free. The
register port then only ever saw ``reg_clk``, and the shift mode, where every port is
timed against ``clk``, was first seen at sign-off. Its worst hold, +2.3 ps at FF from
``axi_araddr[4]`` into ``u_regs.request_address[2]``, passed without the flow reading
it.

Cause of the shift-mode hold
----------------------------

In shift mode the AXI inputs count from the mean clock arrival of all ``clk``
registers, but the registers of ``u_regs`` sit behind the ``reg_clk`` gate and two
more buffer levels, about 28 ps later than the mean at FF (sign-off's report)::

    0.1257 v input external delay             (reference register at the mean)
    0.1711 v u_regs.request_address[2]$_SDFFE_PP0P_/D
    0.1540 ^ u_regs.request_address[2]$_SDFFE_PP0P_/CLK
    0.0023   slack (MET)

In ``func`` the same inputs count from the ``reg_clk`` registers' own mean, so the
flow's hold repair sized these paths for the smaller need.

The two hold readings
---------------------

The flow's two-corner session and a one-corner session were compared on the signed-off
layout of commit 97df8b8 with the same SPEF. They agree: fast-corner hold is
+7.25 ps in ``func`` and -2.41 ps in ``shift`` either way, so the corners do not mix
here. The 5 ps gap lies elsewhere, in the order of reading. A stage read the
constraints before the parasitics, so the register nearest the mean clock arrival,
which the port budgets count from, was chosen on wires without parasitics
(``u_disparity.column_valid[12]``, whose arrival on the extracted wires lies 5.1 ps
before the mean at FF). Sign-off reads the parasitics first and chooses
``u_reconstruction.g_pixel[1].u_filter.variance_l8[15]``, whose arrival, midway
between early and late, lies 0.03 ps from the mean of 138.3 ps. Shift-mode hold at FF on that layout,
read four ways:

.. list-table::
   :header-rows: 1

   * - Session
     - Parasitics
     - Constraints read
     - Hold, shift, FF (ps)
   * - Flow, two corners
     - flow extraction
     - before the parasitics
     - -2.41
   * - One corner
     - flow extraction
     - before the parasitics
     - -2.41
   * - One corner
     - flow extraction
     - after the parasitics
     - +3.54
   * - One corner
     - sign-off extraction
     - after the parasitics
     - +2.43
   * - Sign-off
     - sign-off extraction
     - after the parasitics
     - +2.32

The reading with the parasitics first is the right one, since it is how sign-off
chooses the register. What remains between the flow's +3.54 ps and sign-off's +2.32 ps
is the extraction: the flow's extractor gives the same layout setup 8 to 13 ps worse
than sign-off's and fast hold up to 1.2 ps better.

Fix
---

``flow/modes.tcl`` reads the cells of both corners and defines four scenes,
``func_SS``, ``func_FF``, ``shift_SS`` and ``shift_FF``, each mode from its own
sign-off constraints file. Placement, the clock tree, global routing with its repair,
the post-route repair and the ECO time and repair all four at once, so a shift-mode
miss is repaired where it arises, and each stage prints setup and hold of every mode
and corner at its end. Every stage loads its parasitics (placement estimates after the
tree, the extracted SPEF in the ECO) before it reads the constraints. The flow file
``cottbus_dpr_flow.sdc`` is now read only through ``cottbus_dpr_func.sdc``, by
synthesis and for the hand-off timing views.

Results
-------

Flow readings of the first layout built this way (``build/layout_dev``, flow of
commit ddcb5d1 with the clock rule of the next record):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup func SS
     - Setup func FF
     - Hold func SS
     - Hold func FF
     - Hold shift SS
     - Hold shift FF
   * - Placement
     - +80.3
     - +472.7
     - +10.6
     - -4.3
     - +10.6
     - -4.3
   * - Clock tree, repaired
     - +40.0
     - +450.5
     - +24.2
     - +10.0
     - +24.2
     - +10.0
   * - Global route, repaired
     - +42.2
     - +459.1
     - +32.6
     - +10.1
     - +32.6
     - +10.1
   * - Routed, extracted
     - +62.0
     - +472.3
     - +33.0
     - +7.5
     - +33.0
     - +7.5
   * - ECO (nothing to repair)
     - +62.0
     - +471.8
     - +33.0
     - +7.5
     - +33.0
     - +7.5

Shift-mode setup is +6,878 ps or more at every stage. The shift-mode hold at FF that the
flow did not see before (-2.41 ps in its own reading of the old layout) is now repaired
to its 10 ps margin at the tree and reads +7.5 ps after routing, the same as ``func``.
Setup in ``func`` at SS is +62.0 ps against +61.7 ps before, so no setup margin was
given away. No path is pulled two ways: the AXI inputs, which take the extra hold
delay in shift mode, keep 853 ps of setup slack in ``func`` at SS.

Sign-off of the layout before (commit 97df8b8) and of the final layout, which also
carries the clock rule, the routing band and the setup margin of the later records
(clean-checkout ``make signoff`` of commit 8cc05f9):

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Before
     - Final
   * - Setup, ``func`` SS
     - +74.7
     - +107.3
   * - Hold, ``func`` SS / FF
     - +26.9 / +7.2
     - +29.8 / +6.9
   * - Hold, ``shift`` SS / FF
     - +26.9 / +2.3
     - +29.8 / +6.9
   * - Worst hold from an AXI input, ``shift`` FF
     - +2.3
     - +23.5
   * - Worst hold from an AXI input, ``func`` FF
     - not read
     - +40.8
   * - Worst setup from an AXI input, ``func`` SS
     - not read
     - +853.2

The worst hold of both modes at FF is now the same scan connection inside
``u_line_buffer`` (see the worst-path record).

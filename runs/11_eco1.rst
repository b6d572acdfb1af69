ECO 1 on the routed release
===========================

ECO 1 adds the defocused-quad count (``DEFOCUS_COUNT``) and identifier 0x44505202 to
the routed database of release 1.0 (Plan, ECO 1). The stage ``flow/eco1.tcl`` ran on
the release's routed database as ``make`` rebuilds it, with the RTL of commit 2ce4661
and the stage of commit 806785a. The sign-off of the ECO configuration below is from
commit 0dff150 on the same layout (its DEF is the same byte for byte in every run of
the stage).

What was added and where
------------------------

The netlist patch is 240 cells: the 46 registers of the counter and the snapshot, as
scan flops, and 194 gates. The repair of the stage added 52 buffers, so 292 cells were
added, none removed, moved or resized. The patch's cells lie between the line buffer's
stage-L registers and the register port by the south edge, most of them next to the
read data registers; the legalizer moved 50 of them up to 6.7 um from the mean of what
they join, and every release cell stayed locked.

.. image:: eco1.png
   :width: 100%

The picture shows the macros, the ECO's cells and the 385 nets that the stage routed.

.. list-table::
   :header-rows: 1

   * - Joined logic
     - Release net or pin
   * - stage-L beat (valid, out_valid, out_row_odd, out_sof)
     - QN of ``u_line_buffer.beat_l[50]``, ``[18]``, ``[17]``, ``[2]``
   * - search flag, frame end
     - QN of ``u_disparity.result_flag``, ``u_reconstruction.pix_out_eof``
   * - reset and advance
     - ``net1408`` and ``net1768``, the taps of true polarity nearest stage L
   * - register port state and address
     - QN of ``u_regs.state[2:0]`` and ``u_regs.request_address[9:0]``
   * - read data and error responses
     - D of ``u_regs.axi_rdata[22:0]``, ``axi_rresp[1]``, ``axi_bresp[1]``, moved
       onto the patch's outputs
   * - clock
     - 8 ungated ``clk`` leaves, 4 to 6 new flops each

Synthesis of the patch first took ``advance`` at time 0 and kept it in the counter's
carry chain. The placed ECO then missed setup by 215 ps at SS, because ``advance``
reaches stage L 395 ps after the clock from its buffer tree. With a 450 ps input delay
on ``advance`` the patch puts it at the end of the counter's logic, and the ECO's worst
setup path has 307.8 ps of slack.

Scan chains
-----------

The 46 new flops went to the chains in groups of 5 or 6, west to east, each group cut
into its chain where the detour is shortest. The chains of the east half run about
100 to 240 um to reach the ECO's flops, all in shift mode.

.. list-table::
   :header-rows: 1

   * - Chain
     - Release 1.0
     - Release 1.1
     - New flops
     - Detour (um)
   * - 0
     - 930, true
     - 936, true
     - 6
     - 41.7
   * - 1
     - 930, true
     - 936, true
     - 6
     - 5.6
   * - 2
     - 930, true
     - 935, inverted
     - 5
     - 21.2
   * - 3
     - 930, true
     - 935, inverted
     - 5
     - 63.5
   * - 4
     - 929, inverted
     - 935, inverted
     - 6
     - 107.5
   * - 5
     - 929, inverted
     - 935, inverted
     - 6
     - 150.2
   * - 6
     - 929, inverted
     - 935, inverted
     - 6
     - 203.8
   * - 7
     - 929, inverted
     - 935, inverted
     - 6
     - 243.1

``make own-checks-eco1`` shifts every chain of the ECO netlist:

::

    scan_shift: 8 chains of 935 to 936 registers
    scan_shift: chain 0 length 936 inversions even: 256 bits compared, 0 mismatches, 0 unknown
    scan_shift: chain 7 length 935 inversions odd: 257 bits compared, 0 mismatches, 0 unknown
    scan_shift: PASS

Timing before and after
-----------------------

The stage's own reading, on the router's extraction, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup placed
     - Setup after
     - Hold before
     - Hold placed
     - Hold after
   * - func SS
     - +92.1
     - -660.3
     - +92.1
     - +30.7
     - +12.2
     - +30.7
   * - func FF
     - +479.0
     - +141.1
     - +472.5
     - +7.7
     - -14.4
     - +7.8
   * - shift SS
     - +6,924.4
     - +6,185.1
     - +6,922.5
     - +30.7
     - +12.2
     - +30.7
   * - shift FF
     - +7,203.1
     - +6,988.2
     - +7,202.3
     - +7.7
     - -14.4
     - +7.8

"Placed" is before the repair, with the new nets estimated and unbuffered: the
snapshot's load enable from ``pix_out_eof`` ran 100 um to 23 loads (27 slew
violations), and the new scan links and the port inputs of the stream control, whose
ungated leaves took new flops, missed hold. The repair added 52 buffers, with every
release cell held by dont_touch, and after the route no limit is broken.

Sign-off of both configurations reads the same worst paths as release 1.0, which the
ECO does not touch:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, func SS (ps)
     - +107.3
     - +107.3
   * - Hold, func and shift FF (ps)
     - +6.9
     - +6.9
   * - Worst setup through an ECO cell, func SS (ps)
     -
     - +307.8 (``u_stream.beat1[50]`` to ``count_q[22]``)
   * - Worst hold through an ECO cell, FF (ps)
     -
     - +20.8 (a scan link through a repair buffer)
   * - Clock insertion max, clk / reg_clk, SS (ps)
     - 239.7 / 231.2
     - 239.8 / 231.4
   * - Skew (project's script / sign-off, ps)
     - 25.3 / 25.1
     - 25.3 / 25.1
   * - Power on the workload, TT (mW)
     - 56.30
     - 56.36
   * - IR drop
     - 1.23%
     - 1.23%
   * - Wire length (um)
     - 202,289
     - 206,057

Frozen check
------------

``signoff run signoff/cottbus_dpr_eco1.toml`` compares the ECO layout with release
1.0's routed DEF and keeps ports, pins, pin order, outline and placement:

::

    PASS  frozen       5 of 5 items passed, 104 s
    PASS  goals        8 of 8 items passed, 0 s
    cells_added 292, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 407

The check counts no fill change, so it needs no exception. Of the 407 rerouted nets,
292 are new and 93 are release nets whose pins changed, which the stage routed again;
the other 22 are release nets, mostly of ``u_stream``, whose wires the detailed router
moved aside while it routed the others. The router left 0 violations after 4 passes
(59, 12, 7, 0).

Sign-off
--------

The ECO configuration ended in SIGNOFF PASS (29 checks, 11 minutes), with gate
simulation of the patched bench on the ECO netlist, equivalence of the ECO netlist
with the synthesized patched RTL, and the rtl check against the patched RTL. Mutants
caught 28 of 30 with the extra benches; the two survivors are the release's, a
wrapper's read flag reset and a search window mark's reset value. Its figures are in
``runs/signoff.csv`` under ``cottbus_dpr_eco1``.

Not done
--------

The scan detour of the east chains was not shortened; a chain order that passes the
ECO's flops would need release chains rewired. The ECO's paths were not timed with
crosstalk, as for the release.

Spare cells on the routed release
=================================

Release 1.2 adds 32 clusters of spare cells and a revision group for ``ID[7:0]`` to the
routed database of release 1.1 (Plan, Spare cells). The stage ``flow/spares.tcl`` ran on
release 1.1's routed database as ``make`` rebuilds it, with the stage of commit bbc97f4.
The sign-off of ``signoff/cottbus_dpr_spares.toml`` below is from commit 698a6c0 on the
same layout (its DEF is the same byte for byte in every run of the stage).

Population and placement
------------------------

The 7,482 registers fall into 21 of the 7 by 3 squares of the 30 um grid. Eleven
squares hold more than 400 registers and get two clusters, so the stage placed 32
clusters at the centroids of their registers, none of them added for reach. Each cluster
is 14 spares and 4 tie cells; legalization with every release cell locked spread a
cluster's cells over at most 3 um around its point, except ``c01`` in the crowded channel
west of the odd shading table, where a spare flop went 7.6 um.

.. image:: spares.png
   :width: 100%

The picture shows the macros, the spare and revision cells and the 171 nets that the
stage routed. The revision group is the larger patch by the register port on the south
edge.

::

    spares: grid of 7 by 3 squares of 30.0 um, 21 hold registers
    spares: 32 clusters, 0 of them for registers out of reach, worst reach 25.6 um before legalization
    spares: 576 spare cells in 32 clusters
    spares: ID read decoded from the register port, reset from net1758
    spares: 29 revision cells in cluster c03, ID[7:0] tied to 0x02
    spares: worst reach 26.8 um, at u_disparity.right_lower[127] (c07)

.. list-table::
   :header-rows: 1

   * - Band (y)
     - Clusters
     - Registers nearest each
     - Farthest register
   * - south, 15 to 32 um
     - ``c00`` to ``c12``, ``c23``
     - 165 to 345
     - 25.5 um
   * - middle, 48 to 58 um
     - ``c13`` to ``c22``, ``c24``
     - 154 to 362
     - 25.5 um
   * - macro channels, 70 to 75 um
     - ``c25`` to ``c31``
     - 25 to 216
     - 22.2 um

Distances in this table are to a cluster's centre; the reach of the Plan takes the
nearest cell of each kind, and its worst is 26.78 um (``u_disparity.right_lower[127]``
to ``c07``, in the disparity search), against 30 um.

Spare map
---------

``build/spares/layout/spare_map.csv`` has 605 rows: 448 spares (64 of them flops) and 128
tie cells in 32 clusters, and the 29 cells of the revision group. Every cell is RVT. The
spares and ties take 65.3 um2, the revision group 2.2 um2.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Masters
   * - Clusters (each)
     - 18
     - 2 ``INVx1``, ``INVx3``, ``BUFx2``, ``BUFx4``, 2 ``NAND2x1``, ``NOR2x1``,
       ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``AO22x1``, 2 ``SDFHx1``, 4 ``TIELOx1``
   * - Revision group
     - 29
     - 8 ``AO22x1`` gates, 8 ``TIELOx1`` and 8 ``TIEHIx1``, 3 ``AND5x1`` and a
       ``NOR2x1`` decoding a read of ``ID``, an ``INVx1``

Each cluster's tie nets are ``low0`` (the two flops' 8 inputs) and ``low1`` to
``low3`` (the gates' 23 inputs, 7 or 8 each), 128 nets in all. ``make spare-check`` reads
the layout and the map:

::

    spare_check: PASS cluster mix: 32 clusters, 32 with exactly 14 cells of 11 masters
    spare_check: PASS spare inputs tied: 992 of 992 spare inputs on a TIELO net of their own cluster
    spare_check: PASS spare outputs open: 448 of 448 spare outputs unconnected
    spare_check: PASS spare flops off the chains: 0 of 64 spare flops among the 7482 flops of 8 chains
    spare_check: PASS spare flop clock and scan: 192 of 192 CLK, SE and SI pins on tie nets
    spare_check: PASS reach: worst register u_disparity.right_lower[127]$_DFFE_PP_ is 26.78 um from cluster c07, reach 30 um, 7482 registers, 0 beyond
    spare_check: PASS revision value: ID[7:0] reads 0x02, planned 0x02

Nets
----

The stage routed 171 nets: 149 new (128 tie nets, 8 revision bit nets, 8 read data
next values and 5 decode nets) and 22 release nets whose pins changed (the QN nets of
``u_regs.request_address[9:0]`` and ``u_regs.state[2:0]``, the reset tap ``net1758``
and the 8 nets that fed the read data D pins and now feed the revision gates). The
router left 0 violations. It also moved 42 release nets aside, none of them a clock
net, so the frozen check counts 213 nets rerouted.

Frozen check and goals
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - ``cells_added``
     - 597
     - 597
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0
     - 0
   * - ``nets_rerouted``
     - 213
     -

The map holds 605 cells. The frozen check counts a cell only with a connected signal
pin, so the eight revision tie cells whose output is open (``revision_tiehi`` of bits
0 and 2 to 7, ``revision_tielo1``) are not counted: 605 - 8 = 597. Ports, pins, pin
order, outline, placement, the clock tree and the layers M8 and M9 are unchanged; the
clock tree check allows the 64 spare flops as the one exception, since they are added
sinks whose clock is tied.

Timing before and after
-----------------------

The stage's own reading, on the router's extraction, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func SS
     - +92.1
     - +92.1
     - +30.7
     - +30.7
   * - func FF
     - +471.2
     - +471.2
     - +7.8
     - +7.8
   * - shift SS
     - +6,922.2
     - +6,920.5
     - +30.7
     - +30.7
   * - shift FF
     - +7,202.3
     - +7,201.6
     - +7.8
     - +7.8

Sign-off, release 1.1 against release 1.2, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.1
     - Setup 1.2
     - Hold 1.1
     - Hold 1.2
   * - func SS
     - +107.3
     - +107.3
     - +29.8
     - +29.8
   * - func TT
     - +436.2
     - +434.7
     - +17.4
     - +17.4
   * - func FF
     - +484.9
     - +485.4
     - +6.9
     - +6.9
   * - shift SS
     - +6,926.2
     - +6,924.7
     - +29.8
     - +29.8
   * - shift TT
     - +7,107.8
     - +7,107.4
     - +17.4
     - +17.4
   * - shift FF
     - +7,203.8
     - +7,203.0
     - +6.9
     - +6.9

Hold at FF, +6.9 ps in both modes, moved by 0.001 ps. Setup moved by up to 1.5 ps, on
port paths only. The worst func TT path is the same in both (``pix_out_valid`` to its
port); its data path is unchanged, but the output budget counts from the register
nearest the clock's mean arrival, and that mean moved by 0.005 ps when a rerouted
neighbour changed a leaf's load by 0.007 fF (``clkbuf_leaf_26_clk``). Sign-off then
took ``u_stream.in_data_q[10]`` in place of a filter register as the reference, which
the clock reaches 1.4 ps earlier, and the budget moved with it. The shift SS figure
(``axi_awvalid`` to ``u_regs.request_data[15]``) moved the same way.

The revision group's paths end at the read data registers on ``reg_clk``. ``make
worst-paths-spares`` times them on the sign-off parasitics: the worst setup path runs
from ``reset_q`` (``clk``) through the reset tap and the decode to
``u_regs.axi_rdata[5]``, +407.6 ps at SS, and the worst hold path is ECO 1's
``defocus_count[2]`` to ``u_regs.axi_rdata[2]`` through ``revision_gate2``, +60.4 ps at
FF in both modes.

Sign-off
--------

The clean-checkout ``make signoff`` of commit 3305e97 (release 1.2) rebuilt this layout
byte for byte and signed it off; excerpt of its run of
``signoff/cottbus_dpr_spares.toml``:

::

    PASS  equiv        6 of 6 items passed, 100 s
    PASS  slack        36 of 36 items passed, 113 s
    PASS  frozen       9 of 9 items passed, 117 s
            note: clock_tree: frozen.except allows 64 changes
    PASS  clocks       13 of 13 items passed, 252 s
    PASS  routing      6 of 6 items passed, 272 s
    PASS  gatesim      22 of 22 items passed, 682 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS cottbus_dpr_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Checks of the spare layout
--------------------------

``make own-checks-spares`` ran on this layout: Vt mix (no SLVT, RVT 87.0% of 37,433
logic cells), scan shift of all 8 chains (935 and 936 flops, release 1.1's), the clock
check (64 spare flops of the map accepted with their clock tied low, every other
register clocked, skew and insertion as in release 1.1), clock wires, utilization
(56.1% of the core, fill aside), the floorplan check with the spare map (7,482 flops on
the chains, 7,546 scan flops placed, 64 of them mapped spares) and the spare check. The
four-state check is release 1.1's RTL run, since the RTL did not change.

Not done
--------

* A metal-only fix was not tried on this layout; the Plan describes one.
* The spares are not simulated: their outputs are open and no test reaches them.
* As for release 1.1: crosstalk, electromigration, glitch power and antennas are not
  checked, and the SRAM views are typical only.

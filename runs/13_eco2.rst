ECO 2 in metal on the routed release 1.2
========================================

Release 1.3 adds ``STATUS.COUNT_READY`` and ``ID`` 0x44505203 (Plan, ECO 2) in the
metal and via layers of release 1.2's routed database, from its spare cells and revision
group. The stage ``flow/eco2.tcl`` ran on release 1.2's routed database as ``make``
rebuilds it (its DEF is release 1.2's byte for byte), with the stage of commit b001bf1.
The sign-off of ``signoff/cottbus_dpr_eco2.toml`` below is from commit b1809e7 on the
same layout.

Spares used
-----------

The stage took 12 gates and one flop from the three clusters of the south band by the
register port and ECO 1's snapshot, and moved revision bit 0. No cluster tie cell lost
its last load.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cluster
     - Used as
     - Function
   * - ``spare_c02_nand2x1_0``
     - ``c02``
     - NAND2
     - not (address bits 9:5 clear and state bits 2:1 set)
   * - ``spare_c02_nand2x1_1``
     - ``c02``
     - NAND2
     - not (state bit 0 clear and out of reset)
   * - ``spare_c02_ao22x1_0``
     - ``c02``
     - OR2 (inputs joined in pairs)
     - no read executing at address bits 9:5 clear
   * - ``spare_c02_nor2x1_0``
     - ``c02``
     - NOR2
     - address bits 1:0 set
   * - ``spare_c02_oai21x1_0``
     - ``c02``
     - NAND2 (``A1`` and ``A2`` joined)
     - not address bits 2:0 = 011
   * - ``spare_c02_aoi21x1_0``
     - ``c02``
     - NOR2 (``A1`` and ``A2`` joined)
     - read of word 0x003 or 0x01B executing out of reset
   * - ``spare_c03_nand2x1_0``
     - ``c03``
     - NAND2
     - not address bits 4:3 clear
   * - ``spare_c03_nor2x1_0``
     - ``c03``
     - NOR2
     - address bits 4:3 set
   * - ``spare_c03_aoi21x1_0``
     - ``c03``
     - NOR2 (``A1`` and ``A2`` joined)
     - address bits 4:3 clear and flag set
   * - ``spare_c03_ao22x1_0``
     - ``c03``
     - AO21 (``B1`` and ``B2`` joined)
     - read data bit 3, with the flag in a read of ``STATUS``
   * - ``spare_c04_aoi21x1_0``
     - ``c04``
     - AOI21
     - flag kept unless a read of ``DEFOCUS_COUNT`` executes
   * - ``spare_c04_ao22x1_0``
     - ``c04``
     - AO21 (``B1`` and ``B2`` joined)
     - next flag: set by the count's load, kept out of reset
   * - ``spare_c04_sdfhx1_1``
     - ``c04``
     - flag register
     - ``D`` the next flag, ``QN`` the flag's inverse, on ``clknet_leaf_65_clk``

``revision_gate0`` moved from ``revision_tielo0`` to ``revision_tiehi0``. The stage
found the snapshot's load enable (``eco1_net098``) as the AND of the reset tree and the
``pix_out_eof`` tree that reaches the ``DEFOCUS_COUNT`` registers, and the reset taps
``net1758`` (the revision group's) and ``net1759`` (nearest the flop).

The first run of the stage gave the flag ``(load_enable & reset_n) | kept``, a wrong
operand order for the AO21, which left the flag set under reset. The equivalence check
could not say so at first (see Equivalence below); evaluating the flop's ``D`` cone
over the port's states and addresses against the RTL found it, and the order was fixed
before the run recorded here.

.. image:: eco2.png
   :width: 100%

The picture shows the south-west of the die: the odd shading table at the top left,
the spare and revision cells, and the wires of the 37 nets that the stage routed.
Clusters ``c02``, ``c03`` and ``c04`` are the three patches with wires, from left to
right; the revision group is by the register port on the south edge.

Nets
----

The stage routed 37 nets on M2 to M7: 13 new (the flag's ``QN`` net and the 12 gate
outputs) and 24 release nets whose pins changed. These are the ``QN`` nets of
``u_regs.request_address[4:0]`` and ``u_regs.state[0]``, the revision group's
``revision_address_high``, ``revision_state_high`` and ``revision_bit0``, the reset
taps ``net1758`` and ``net1759``, the load enable ``eco1_net098``, the release value of
read data bit 3 (``eco1_rdata_next_eco_3``), the leaf ``clknet_leaf_65_clk``, the scan
enable ``net849``, the chain link ``net3793`` and 8 tie nets whose loads went. The
router left 0 violations and moved one more net aside, so the frozen check counts 38
nets rerouted. M8 and M9 are unchanged, and no cell and no fill moved.

Clock leaf
----------

::

    # clk leaves timed for the flag: leaf, distance um, worst FF hold of its endpoints before and with the flag, ps
    clknet_leaf_64_clk 1.2 10.6 10.4 u_eco1_defocus.defocus_count[17]$_SDFFE_PP0P_/SI (func_FF)
    clknet_leaf_65_clk 2.7 18.6 18.2 u_eco1_defocus.defocus_count[19]$_SDFFE_PP0P_/SI (func_FF)
    clknet_leaf_71_clk 5.9 10.2 9.6 u_stream.committed_width[0]$_SDFFE_PP0P_/SI (func_FF)
    clknet_leaf_60_clk 8.2 11.2 9.4 u_eco1_defocus.count_q[14]$_SDFFE_PP0P_/SI (func_FF)
    clknet_leaf_63_clk 8.9 21.3 20.0 u_eco1_defocus.count_q[3]$_SDFFE_PP0P_/SI (func_FF)
    clknet_leaf_68_clk 9.4 18.2 17.8 u_disparity.u_argmin.group_index_q[21]$_SDFFE_PP0P_/SI (func_FF)
    clknet_leaf_70_clk 11.9 12.3 11.4 u_stream.committed_first_column[1]$_SDFFE_PP0P_/SI (func_FF)
    clknet_leaf_62_clk 12.6 11.8 10.5 u_eco1_defocus.count_q[9]$_SDFFE_PP0P_/SI (func_FF)

The nearest leaf keeps only 10.4 ps with the flag, so the stage took the second,
``clknet_leaf_65_clk``, whose endpoints keep 18.2 ps on estimated wires and 18.2 ps on
the routed wires (worst over both modes at FF). The change's own endpoints after the
route:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold, FF
     - Setup, func SS
   * - ``spare_c04_sdfhx1_1/D``
     - +89.2
     - +400.7
   * - ``spare_c04_sdfhx1_1/SI``
     - +86.8
     - +895.6
   * - ``u_stream.blend[2]/SI`` (the next flop of chain 7)
     - +58.0
     - +923.4
   * - ``u_regs.axi_rdata[3]/D``
     - +86.4
     - +330.4

No endpoint came under the repair floor of 10 ps, so no spare buffer was used. The
timing before the route showed 4 slew violations on the new nets' estimated wires;
the routed wires have none, and sign-off ``electrical`` passes.

Chains
------

The flop was cut into chain 7 between ``u_eco1_defocus.defocus_count[1]`` and
``u_stream.blend[2]``, 0.5 um of detour. The chain list was written from the layout by
following each chain from its scan input.

.. list-table::
   :header-rows: 1

   * - Chain
     - Release 1.2
     - Release 1.3
   * - 0, 1
     - 936, true
     - 936, true
   * - 2 to 6
     - 935, inverted
     - 935, inverted
   * - 7
     - 935, inverted
     - 936, true

Scan shift of all 8 chains of the ECO layout passes (``make own-checks-eco2``), and the
floorplan check refuses release 1.2's chain list there (``make check-floorplan-eco2-bad``).

Frozen check and goals
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
     - From the stage's list
   * - ``cells_added``
     - 1
     - 1
     - ``revision_tiehi0``, 0 loads before and 1 after
   * - ``cells_removed``
     - 1
     - 1
     - ``revision_tielo0``, 1 load before and 0 after
   * - ``cells_moved``, ``cells_resized``
     - 0, 0
     - 0
     - no cell added, removed, moved or resized, fill included
   * - ``nets_rerouted``
     - 38
     -
     - 37 routed by the stage and one neighbour

The frozen check counts a cell only while a signal pin is connected, so the two tie
cells of bit 0 are its only figures; every cluster tie cell kept a load. Ports, pins,
pin order, outline, the base layers (the same cells in the same places, fill included),
the clock tree and the layers M8 and M9 are unchanged; the clock tree allows one change,
the flag's flop as a new sink.

Equivalence
-----------

The equivalence check pairs registers by name. The flag keeps its spare name,
``spare_c04_sdfhx1_1``, so the first run left it and the RTL's
``u_eco1_defocus.count_ready`` without a partner, and failed on ``u_regs.axi_rdata[3]``,
which reads it. With the RTL's register listed under ``[[retimed]]`` and the reason,
the check paired the two by function and proved the next state of all 7,483 registers,
every output and every macro input equal to ECO 2's synthesis. A trial with the flop
renamed to the RTL's name also passed, but the flop keeps its spare name, as the Plan
requires. The ``rtl`` check against the patched RTL passes, with the same notes as
release 1.2 (compare points in the disparity search that rest on random cycles).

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
     - +469.7
     - +469.7
     - +7.8
     - +7.8
   * - shift SS
     - +6,920.5
     - +6,920.6
     - +30.7
     - +30.7
   * - shift FF
     - +7,201.6
     - +7,201.6
     - +7.8
     - +7.8

Sign-off, release 1.2 against release 1.3, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.2
     - Setup 1.3
     - Hold 1.2
     - Hold 1.3
   * - func SS
     - +107.3
     - +107.3
     - +29.8
     - +29.8
   * - func TT
     - +434.7
     - +436.0
     - +17.4
     - +17.4
   * - func FF
     - +485.4
     - +486.5
     - +6.9
     - +6.9
   * - shift SS
     - +6,924.7
     - +6,924.4
     - +29.8
     - +29.8
   * - shift TT
     - +7,107.4
     - +7,107.4
     - +17.4
     - +17.4
   * - shift FF
     - +7,203.0
     - +7,204.2
     - +6.9
     - +6.9

The worst paths are release 1.2's. ``make worst-paths-eco2`` times the paths through
the used spares on the sign-off parasitics, one mode and corner a session:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, func SS
     - Hold, FF (func and shift)
   * - read data bit 3
     - +352.3, from the reset register through the read decode and the read-back
     - +89.5, from ``DEFOCUS_COUNT`` bit 3 through the read-back
   * - the flag's ``D``
     - +413.4, from the reset register
     - +89.4, from ``request_address[2]``
   * - the next flop of chain 7
     - +921.6, from the flag
     - +58.1, from the flag

The TT and FF setup figures are port paths whose
budget counts from the register nearest the mean clock arrival, which moves by a
fraction of a picosecond with one more sink. Power is 56.3 mW (56.4 in release 1.2),
IR drop 1.23%, wire 207,097 um (+484 um).

Reach left
----------

The spare check of the ECO layout reports the reach of the unused spares kind by kind.
Kinds that the change did not use keep release 1.2's reach (INVx1 24.9 um, SDFHx1
24.5 um). Taking the NOR2, AOI21, OAI21 and AO22 of three clusters leaves registers of
the register port, the stream control and ECO 1's counter beyond 30 um of those kinds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Unused
     - Worst register
     - Registers beyond 30 um
   * - ``AOI21x1``
     - 29
     - 48.98 um (``u_regs.axi_rdata[13]``)
     - 354
   * - ``AO22x1``
     - 29
     - 48.52 um (``u_regs.axi_rdata[13]``)
     - 344
   * - ``NOR2x1``
     - 30
     - 41.77 um (``u_regs.axi_wready``)
     - 123
   * - ``NAND2x1``
     - 61
     - 34.99 um (``u_regs.request_data[7]``)
     - 34
   * - ``OAI21x1``
     - 31
     - 34.45 um (``u_regs.request_data[7]``)
     - 25

The full list is ``build/eco2/spare_check/reach.txt``. A further metal-only fix in the
register port would take these kinds from ``c01``, ``c05`` or ``c14``.

Checks
------

Sign-off of ``signoff/cottbus_dpr_eco2.toml`` (commit b1809e7, the run that wrote its
rows of ``runs/signoff.csv``), with the lines of the checks that the change bears on:

::

    PASS  slack        36 of 36 items passed, 117 s
    PASS  frozen       9 of 9 items passed, 125 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  bench        15 of 15 items passed, 163 s
    PASS  lvs          7 of 7 items passed, 215 s
    PASS  rtl          7 of 7 items passed, 588 s
    PASS  ir           2 of 2 items passed, 680 s
    PASS  gatesim      24 of 24 items passed, 730 s
    PASS  drc          3 of 3 items passed, 753 s
    PASS  mutants      2 of 2 items passed, 866 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: ... cell_area_um2=6076.7 wire_length_um=2.071e+05 power_mw=56.346 period_ns=1.25 setup_slack_ns=0.1073 hold_slack_ns=0.006861 timed_endpoints=33720
    SIGNOFF PASS cottbus_dpr_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's checks of the ECO layout (``make own-checks-eco2``): Vt mix of the ECO's
synthesis and layout, four-state simulation of the patched RTL, scan shift of all 8
chains, clock check with the map and the used list (63 unused tied flops accepted),
clock wires, utilization, floorplan and spare check, all passing.

The bench of the patched RTL passes its 12 runs, with ``STATUS`` bit 3 checked on
every read (about 2,100 reads) and the new run ``count_ready``; gate simulation runs
them on ECO 2's synthesis and on the ECO netlist. Coverage is 100% of lines and 99.7%
of branches. Mutants: 28 of 30 with the extra benches and 26 of 30 (86.7%) by the design's own
bench, which binds at a release (bar 26), and 20 of 20 in control logic; the two
survivors that the extra benches leave are release 1.0's (an SRAM wrapper's read flag
and a search window mark). No mutant of the sign-off's draw falls in the new
logic, so each new check of the bench was instead seen to fail on a deliberate fault of
the patched RTL (22 faults: clear winning over set, the clear seen at one edge only,
the flag read inverted or at another bit, the clear decoded at another address or
without the state term, no reset term, the read-back without reset, and others).

A second draw of 30 and 20 mutants (``--seed 2``, ``build/signoff/mut_eco2_seed2``)
took one mutant in the new logic, the flag stuck at 0, which run ``reset`` caught. Its
three survivors lie outside the change: the read of ``FRAME_COUNT`` bits 15:13 (the
ECO 2 bench's ``registers`` run now counts frame starts to 0xFFFF, which catches it), a
line-buffer tail write enable whose wrong write is always overwritten before it is
read, and a lost beat in the stream control's table stage that only a table command in
the second cycle after a frame abandoned inside a row would show (no test yet, a listed
miss).

Not checked: the unused spares are not simulated; no metal-only repair buffer was
needed, so the stage's repair path has not run on this layout.

Plan
====

Cottbus-DPR is hardened flat as one level, ``cottbus_dpr``, in ASAP7 with the RVT and
LVT libraries only. This document gives the units, the pipeline, the memories, the
clocks, the floorplan and the budgets that the implementation follows. The ports and
registers are in the Interface document and the arithmetic in the Processing document.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instance
     - Macros
   * - Stream control
     - ``dpr_stream_control``
     - ``u_stream``
     -
   * - Shading
     - ``dpr_shading``
     - ``u_shading``
     - 2 x 256x128 (``u_table_even``, ``u_table_odd``)
   * - Line buffers
     - ``dpr_line_buffer``
     - ``u_line_buffer``
     - 5 x 256x64 (``u_row_0`` to ``u_row_4``)
   * - Disparity search
     - ``dpr_disparity``
     - ``u_disparity``
     -
   * - Reconstruction
     - ``dpr_reconstruction``
     - ``u_reconstruction``
     -
   * - Register port
     - ``dpr_regs``
     - ``u_regs``
     -
   * - Clock divider
     - ``dpr_clock_divider``
     - ``u_clock_divider``
     -

Wrappers hide every kit cell and macro: ``dpr_sram_256x128`` and ``dpr_sram_256x64``
around ``fakeram_256x128`` and ``fakeram_256x64``, and ``dpr_clock_gate`` around the
kit's clock gate cell. The project's own simulation models of both macros are in
``sim/``; in them a write replaces the word, where the kit's models OR it into the old
word.

Pipeline
--------

The datapath advances as one. Stream control raises ``advance`` in every cycle in
which a beat enters the pipeline, and every datapath register loads only then. A beat
is an input beat, a beat of one of the two flush rows, or a padding beat. A gap in the
input therefore holds the whole pipeline, and every alignment between branches (window
taps, the flag delay, the filter delay) is a fixed number of pipeline stages, which is
the same number of beats. Synthesis turns the ``advance`` enables into clock gates.

Each beat carries a descriptor (``dpr_beat_t`` in ``dpr_pkg``) down the pipeline. Its
input role says which row and column pair it brings in (row, pair, line-buffer slot,
edge and flush bits). Its output role says which output beat it completes when it
reaches the output register (output row parity and pair, tail index, markers). The
output role of a beat is the input role of the beat ``SEARCH_DELAY`` beats before it,
moved up two rows, so a pair leaves with the ``SEARCH_DELAY``-th beat after the pair
two rows below it.

After the last beat of every row, stream control inserts padding beats in the cycles
in which no input beat arrives, up to ``PAD_BEATS``, which is enough to bring the last
output role of the row to the output register. A new row's beats take the place of
padding beats that were not sent yet. After ``pix_in_eof`` the frame flush sends the
two flush rows, each started one measured line period after the row before it, and
then the padding.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - 0
     - stream control
     - input register, marker checks, row and pair counters
   * - 1
     - stream control
     - beat descriptor, padding and flush beats, ``advance``
   * - 2
     - shading
     - table point and address, table read
   * - 3
     - shading
     - table read data captured
   * - 4
     - shading
     - gain field selection
   * - 5
     - shading
     - interpolation of four gains
   * - 6
     - shading
     - four 12 x 12 multiplies and rounding
   * - 7 (L)
     - line buffers
     - write the current row, read the four previous rows, one address for all five
   * - L+1
     - line buffers
     - read data on the macro pins
   * - L+2
     - line buffers
     - read data captured in the wrapper, next to the macro
   * - L+3 to L+9
     - disparity search
     - quad luma, entering and leaving costs, cost delta, running SAD, argmin in two
       stages, confidence and flag
   * - L+3 to L+14
     - reconstruction
     - summed pixels and column squares, window sums, variance, normalisation and
       reciprocal, filter output and blend, each for the pair whose window the beat
       completes; the result then waits in a short delay for its flag
   * - L+3 (10)
     - reconstruction
     - output register: the flag selects the blended or the summed pixel

``SEARCH_DELAY`` (``K`` below) is ``M`` + 12 beats, 20 at 17 candidates: the search
needs ``M`` + 3 pairs of look-ahead, and its result leaves the flag stage seven stages
after the capture register, which sits two stages after L. The result for quad
``(j, c)`` is therefore ready in the cycle in which the beat that carries output pair
``c`` of row ``2j`` is at stage L. The filter of pair ``c`` starts when the beat after
input pair ``c`` arrives, which runs ``K`` - 1 beats ahead of the beat that carries
output pair ``c``, so the whole filter fits in that distance and the output register
sits at stage 10. ``PAD_BEATS`` = ``K`` + 8 padding beats bring a row's last output
role to the output register.

The running-SAD accumulator is the only recurrence. Its update adds one precomputed
delta (the entering column's cost minus the cost of the column that leaves the window),
so nothing else sits in the loop.

Line-buffer scheme
------------------

Row ``r`` is written into line buffer ``r`` mod 5 (the slot). While row ``r`` passes
stage L, the four other buffers hold rows ``r``-4 to ``r``-1 and are read at the same
pair address as the write, so no macro is read and written in one cycle. Padding beats
access no macro. The flush rows ``H`` and ``H``\+1 are written like input rows; their
pixel fields are not used.

* The search runs in even rows ``r`` = 2j+2 (``j`` = 0 to ``J``-1, the last in flush row
  ``H``). It reads rows 2j-2 to 2j+1 and finds the result of quad row ``j``.
* The filter of output row ``y`` = ``r``-2 takes rows ``r``-4, ``r``-2 and the current
  row ``r``, with the row replacements of the Processing document.
* In an even row, the beat at stage L with output pair ``c`` writes the search result
  of quad ``(j, c)`` into the flag field of the word it writes, at pair ``c``\+K. The
  last K results of the row have no word left in it; they go into the tail register,
  K entries indexed by ``c`` - (``Q``-K).
* In the odd row that follows, the beat with output pair ``c`` reads that result from
  row ``r``-1 at its own pair address, or from the tail register.

A 64-bit word holds the four shaded halves of a pair (pixel 0 left in bits 12:0,
pixel 0 right in 25:13, pixel 1 left in 38:26, pixel 1 right in 51:39), the signed
disparity in 56:52, the confidence in 60:57, the flag in 61 and two spare bits.

Read timing
~~~~~~~~~~~

A macro's read data is valid only in the cycle after the read, and the pipeline may
hold in that cycle. Each wrapper therefore keeps a capture register that loads the
macro output in every cycle after a read, and gives the next stage the macro output in
the cycle right after the read and the capture register after that.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words
     - Content
   * - ``u_shading/u_table_even``
     - fakeram_256x128
     - 256 x 128
     - even table points
   * - ``u_shading/u_table_odd``
     - fakeram_256x128
     - 256 x 128
     - odd table points
   * - ``u_line_buffer/u_row_0`` to ``u_row_4``
     - fakeram_256x64
     - 256 x 64
     - one row each

For a pair at sensor column ``c``, point ``k`` = ``c`` >> 4 comes from one table and
point ``k``\+1 from the other, so both are read in one cycle. Point 512 does not exist,
so for ``k`` = 511 the odd table's point 511 serves both. The table engine in stream
control reads and writes a point through the same macro ports while no input frame is
active.

The macros have only a typical timing view, so their timing carries a 10% derate, and
figures that rest on it are marked as estimates.

Latency and throughput
----------------------

An output pair leaves with the ``K``-th beat after the input pair two rows below it,
plus the ten stages from the pins to the output register and the input register. With
rows on consecutive cycles the latency is two line periods plus ``K`` + 11 cycles: 31
cycles at 17 candidates, against the budget of 40. The testbench measures it on every
row (``FIGURE latency_excess_cycles``). Every stage takes one beat per cycle, so the
throughput is one beat, two pixels, per cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - port ``clk``
     - 1.25 ns (``func``), 10 ns (``shift``)
     - datapath, macros, stream control
   * - ``reg_clk``
     - output of the gate in ``u_clock_divider``
     - 2.5 ns (``func``)
     - ``u_regs`` and the AXI4-Lite port

``rst_n`` is registered once next to its pin (``reset_q``) and that register resets
both domains. The divider's enable register is also loaded from the pin, so that the
gate is open during reset and closed in the first cycle after it; ``reg_clk`` then has
its edges 2.5 ns apart from the first edge out of reset on. Mode ``func`` holds
``scan_en`` at 0 and mode ``shift`` at 1, with every clock gate open through its test
enable.

Floorplan
---------

The outline is sized from the scan netlist at 54% utilization, 2:1, long side
east-west. The seven macros take 6,320 um2, and the 33,129 cells of the scan netlist
about 5,620 um2 with every flop counted at the size of its scan twin, so the core needs
22,113 um2. With a 2.16 um margin all round and the die twice as wide as tall, the die
width w solves (w - 4.32)(w / 2 - 4.32) = 22,113 um2, and rounding the core to whole
sites (0.054 um) and rows (0.27 um) gives a core of 212.49 x 103.95 um (3,935 sites by
385 rows) and a die of 216.81 x 108.27 um. This outline was frozen at RTL freeze and is
reserved in the SoC floorplan, so the floorplan settings give it as fixed numbers and
the floorplan stage prints the starting utilization that it gives the netlist at hand
(54.06% at freeze). The floorplan script derives every other coordinate from the die
size and the macros' LEF sizes and finds macros and pins by query.

.. list-table::
   :header-rows: 1

   * - Object
     - Place
     - Reason
   * - ``u_table_even``, ``u_table_odd``
     - north edge, west end, 84 um tall
     - shading comes first in the data flow, next to the pixel inputs
   * - ``u_row_0`` to ``u_row_4``
     - north edge east of the tables, 42 um tall
     - line-buffer control and the search below them
   * - macro channels
     - 12 um east of every macro, pins mirrored to face them
     - the wrappers' capture registers and about five hold buffers per input
   * - ``clk``, ``rst_n``, ``reg_clk_phase``
     - south edge at the south-west corner
     - the SoC clock spine lands there
   * - ``axi_*``
     - south edge east of the clock
     - the register block sits in the band under the tables
   * - ``scan_*``
     - south edge east of the AXI pins
     -
   * - ``pix_in_*``
     - west edge, in bit order
     - input register next to shading
   * - ``pix_out_*``
     - east edge, in bit order
     - reconstruction and the output register lie at the east

Clock tree
----------

The tree builder builds the whole tree, below the clock gates too, with a BUFx16f root
by the south-west pin, LVT BUFx12f and BUFx16f buffers, clock wires on M5 and M6 with
their own RC and a double-spacing rule, and a skew bound of 60 ps. The ``reg_clk`` gate
is moved to the centre of its registers first. The macros' clock pins are taken off
the builder's macro tree and hung on the ``clk`` register tree afterwards, each through
its own buffer, so that they are balanced with the registers that feed and take their
data.

The trunk is every clock net whose loads are all buffer inputs: from the pin to the
leaf buffers, and from each clock gate to the root of its own tree. It carries the
rule ``clock_double`` of twice the least spacing on M5 and M6, so that its neighbours
couple less into it. The width stays the layer's own, because the kit allows no M4 to
M7 width that is an even multiple of the least width, and the next legal widths need
vias as wide as the wire. Leaf nets (leaf buffer to registers and clock gates) and the
seven macro clock nets carry no rule, and a trunk net's pin access on M2 to M4 is
exempt, since the rule asks nothing of those layers. ``make clock-wires`` reports the
clock wire by layer and width on the routed layout and fails on a trunk segment under
the rule.

The insertion budget of 350 ps on ``clk`` is shared out by level. The farthest
registers lie about 250 um of wire from the pin.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget (ps)
   * - root buffer by the pin
     - 30
   * - trunk, three buffers and 250 um of M5/M6
     - 130
   * - two levels of cluster buffers
     - 60
   * - clock gate
     - 45
   * - leaf wire and pin
     - 20
   * - margin
     - 65

``reg_clk`` adds the divider's gate and its own small tree, within 420 ps. Ports are
timed from the mean clock arrival at the registers, and every register on a port path
must lie within 30 ps of that mean, which the project's clock script checks.

Power grid
----------

The grid has M1 and M2 rails, straps on M5 and M6, vias through M7, and 1.6 um straps
on M8 and M9 at a 20 um pitch that carry the supply across the block. The block's
supply pins are its M9 straps. The macros' M4 supply bars join the M5 straps.

The static IR-drop limit is 2% of the supply per rail, 14 mV at 0.7 V. The macros
draw 25 mW at full activity (3 mW for each 256x64 and 5 mW for each 256x128), and the
logic is estimated at 30 to 40 mW at 800 MHz, so the rail carries about 90 mA. Fed
over every M9 strap, the grid must keep its resistance from the M9 pins to the
farthest rail under about 0.15 ohm. The
sign-off run measures the drop.

Vt plan
-------

Synthesis maps to RVT and LVT, the tree uses LVT buffers, and a Vt recovery step after
routing may swap LVT cells back to RVT where slack allows. Every netlist must hold no
SLVT cell and at least 30% RVT cells, counted over logic cells; the Vt script checks
both.

Scan chains
-----------

Every register is a scan flop (``SDFH``), stitched after the first global placement
into 8 chains that are strips of the die from west to east. Each chain climbs the west
half of its strip and comes down the east half, so both of its ends lie near the south
edge. The scan flop has only an inverting output, so a chain of odd length inverts what
it shifts. The chain list (``scan_chains.txt`` in the layout folder) names every flop
from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Release 1.0
     - Releases 1.1 and 1.2
     - Release 1.3
   * - 0, 1
     - 930 flops, true
     - 936 flops, true
     - 936 flops, true
   * - 2, 3
     - 930 flops, true
     - 935 flops, inverted
     - 935 flops, inverted
   * - 4 to 6
     - 929 flops, inverted
     - 935 flops, inverted
     - 935 flops, inverted
   * - 7
     - 929 flops, inverted
     - 935 flops, inverted
     - 936 flops, true

Release 1.1 adds the 46 registers of ECO 1: 5 or 6 to each chain, so that the chains
stay balanced within one flop. Release 1.2's spare flops are on no chain. Release 1.3
cuts the count-ready flag, a spare flop, into chain 7.

ECO 1: defocused-quad count
---------------------------

Release 1.1 adds the read-only register ``DEFOCUS_COUNT`` (Interface document,
Defocused-quad count) and identifier 0x44505202. It is made as a functional ECO on the
routed database of release 1.0, which stays as it is and is still built and signed off.
No port, pin, clock, mode, macro or outline changes.

Function
~~~~~~~~

A quad's search result is stored once, at the advance in which the beat that carries
the quad's output in the even row is at line-buffer stage L (``beat_l`` valid, with
``out_valid`` set and ``out_row_odd`` clear): into the line buffer's word, or into the
tail register for the last quads of a row. The counter adds the quad's flag there, so
padding and flush beats count like live ones and the count does not depend on line
blanking. It restarts at the frame's first stored result (``out_sof`` at stage L), so
an abandoned frame's quads never reach the next frame's count. The snapshot takes the
counter while the output register holds ``pix_out_eof``, and the register port reads
the snapshot as a level, like the frame count. By then the counter holds the whole
frame: the last quads are stored in its last even output row, a row before its last
output beat, and the next frame's first result comes two rows after its first input
beat.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Clock
     - Reset
     - Loads
   * - ``u_eco1_defocus.count_q``
     - 23
     - ungated ``clk``
     - ``reset_q``
     - at every stored result, the flag, or the flag alone at the frame's first
   * - ``u_eco1_defocus.defocus_count``
     - 23
     - ungated ``clk``
     - ``reset_q``
     - the counter, at the edge that ends the cycle in which ``pix_out_eof`` is high

Both registers run on the ungated ``clk``, because the datapath's gated tree has no
edge during reset, when ``advance`` is low, or after a frame's last beat. Each has its
own load enable and synchronous reset.

Method
~~~~~~

The locked ``rtl/`` and ``tb/`` stay at release 1.0. ``eco/`` holds the change as
patches on the RTL, the bench and the model, which ``make`` applies to a copy under
``build/eco1/src``; the ECO's design description ``eco/design.json`` names the patched
files, and the patched RTL is synthesized for the equivalence check of the ECO netlist.

The netlist change is a patch module, ``eco/dpr_eco1_patch.sv``, whose ports are the
release nets that the change joins: the stage-L beat registers, the search flag, the
``pix_out_eof`` register, the register port's state and request address, taps of the
reset and ``advance`` buffer trees, and the D inputs of the read data and error
response registers, which it passes on with the new register and identifier folded
in. It instantiates the patched RTL's ``dpr_defocus_count``, so that the ECO's
registers carry the same names as in the synthesized patched RTL. It is synthesized on
its own to RVT cells at 800 ps, with ``advance`` arriving 450 ps into the cycle as it
does from its tree, which gives 240 cells, 46 of them registers.

The ECO stage (``flow/eco1.tcl``) starts from release 1.0's routed database as ``make``
rebuilds it and:

#. finds the joined nets by register name and polarity, and takes the reset and
   ``advance`` taps nearest the line buffer's stage-L registers;
#. creates the patch's cells, with its registers as scan flops under their RTL names
   and its gates and nets named ``eco1_*``, and moves the D pins of the 23 read data
   bits and the two error response bits onto the patched nets;
#. places each cell at the mean of the cells that it joins and legalizes the new cells
   alone, every release cell locked;
#. clocks each new flop from the nearest ungated ``clk`` leaf, at most 6 new flops to a
   leaf, and enables its scan from the nearest ``scan_en`` buffer;
#. shares the new flops out over the 8 chains, west to east, and cuts each chain where
   the detour is shortest;
#. repairs slew, and setup and hold only where they fail, with every release cell held
   by dont_touch, so that the repair buffers nets that the change loads but resizes
   nothing of the release; setup is repaired to 20 ps, under which no release path
   lies;
#. routes the new and changed nets incrementally, places fill again, and prints setup
   and hold of each mode and corner before and after, and the cells added, removed and
   moved.

The ECO has its own sign-off configuration, ``signoff/cottbus_dpr_eco1.toml``, with the
same limits as the block's. Its frozen check starts from release 1.0's routed layout and
keeps ports, pins, pin order, outline and placement, and its goals hold the cells moved
at 0.

Spare cells
-----------

Release 1.2 adds spare cells and makes the version byte of ``ID`` programmable in
metal, so that the next functional change can be made in the metal layers alone. The
function is release 1.1's, and ``ID`` still reads 0x44505202. No port, pin, clock,
mode, macro, chain or outline changes, and no release 1.1 cell moves, changes size or
goes. Release 1.1's routed database is rebuilt by ``make`` and stays signed off.

Kinds
~~~~~

A small fix in this block is an enable, a clear, a decode term, a polarity or a mux
in the register port, stream control or a unit's control path, now and then with a
state bit. Each cluster holds one of each kind below and two of the two commonest. The
dont-use list bars the ``xp`` sizes, so every kind is x1 or larger.

.. list-table::
   :header-rows: 1

   * - Master
     - Count
     - Use in a fix
   * - ``INVx1``
     - 2
     - Polarity, and the select of a mux
   * - ``INVx3``
     - 1
     - Polarity of a net with several loads or a longer wire
   * - ``BUFx2``
     - 1
     - A repeater, or hold delay on a new path
   * - ``BUFx4``
     - 1
     - A repeater for a wire across a channel
   * - ``NAND2x1``
     - 2
     - Enables and decode terms, AND with an inverter
   * - ``NOR2x1``
     - 1
     - Active-low terms, OR with an inverter
   * - ``AOI21x1``
     - 1
     - An enable or clear term added to a signal in one cell
   * - ``OAI21x1``
     - 1
     - The same with the other polarity
   * - ``XOR2x1``
     - 1
     - Polarity select and compare bits (XNOR with an inverter)
   * - ``AO22x1``
     - 1
     - A 2:1 mux with an inverter on the select, since the kit has no MUX2
   * - ``SDFHx1``
     - 2
     - A state or pipeline bit; the design's own scan flop, so a fix keeps full scan
   * - ``TIELOx1``
     - 4
     - Ties

Every spare is RVT, like 87% of the release's logic. An unused spare leaks for the life
of the part, and the paths that a functional fix touches are the RVT control paths; a
fix that needs LVT speed would need new base layers anyway.

Size and grid
~~~~~~~~~~~~~

A fix should reach a spare of every kind within 30 um (Manhattan) of any register, so
that it wires in a few tens of microns on M2 to M5. A square grid leaves every point
within half a pitch of a grid point in each axis, that is within one pitch in Manhattan
distance, so the pitch equals the reach, 30 um. Centred on the core (212.5 by 104.0 um)
the grid has 7 by 3 squares, and every square holds registers, those under the macro
row only in its channels. A register near the core's edge joins the nearest square.

A fix is as likely at any register, so the clusters follow the registers: a square gets
one cluster for every 400 of its registers, rounded up, which keeps the population near
1% of the logic cell area. The square's registers are cut into strips of equal count
from west to east, and each cluster sits at its strip's centroid. This puts two
clusters in the dense squares of the disparity search and reconstruction to the east
and of stream control and the register port in the south-west band, and moves the
clusters of the macro row into the channels where its registers are. Every register
must lie within 27 um of a cluster's point, 3 um less than the reach, to leave room for
legalization; the stage adds a cluster at any register beyond that, and none was
needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Pitch and reach
     - 30 um
   * - Registers per cluster
     - 400
   * - Clusters
     - 32 (21 squares, 11 of them with two)
   * - Cells per cluster
     - 14 spares and 4 tie cells, 2.04 um2
   * - Population
     - 576 cells, 64 of them flops, 65.3 um2
   * - Share of release 1.1's logic cell area (6,009 um2)
     - 1.1%

Release 1.1's routed utilization is 56.3% with the macros counted, and the macro
channels hold 16% to 32% cell area, so the rows have room for a cluster everywhere
outside the macro halos.

Ties and names
~~~~~~~~~~~~~~

Every spare input is tied low through a ``TIELOx1`` of its own cluster, and every
output is left open. The two flops' ``CLK``, ``D``, ``SE`` and ``SI`` share one tie
cell, so no spare flop toggles, none is on a chain and the clock tree is unchanged. The
gates' 23 inputs are packed onto three more tie cells, whole cells at a time, largest
first, up to 8 inputs a tie. The kit's tie cells carry no capacitance limit and the
constraints set no fanout limit, so 8 is a choice: it keeps each tie net inside the
cluster and short, and a fix that takes a gate cuts its inputs from one net.

A spare is named ``spare_<cluster>_<kind>_<n>`` (``spare_c07_nand2x1_1``) and a tie cell
``spare_<cluster>_tie<n>``, on the net ``spare_<cluster>_low<n>``. Clusters are numbered
from ``c00`` in 30 um bands from the south, west to east in each band. Every spare is dont_touch in the flow, so that no
repair or resize takes one. The stage writes the spare map (cluster, instance, master,
Vt, location, tie net), which is part of the hand-off views.

Version byte
~~~~~~~~~~~~

``ID[7:0]`` comes from a revision group of its own in the register port's cluster
(``c03``). For each bit ``b`` the group has a ``TIELOx1``, a ``TIEHIx1`` and an
``AO22x1`` in front of the D pin of read data bit ``b``:

``rdata_next[b] = (rdata_next_release[b] & ~read_id) | (read_id & tie_b)``

One of the two tie cells drives ``tie_b`` and the other's output is open, so that a
later metal-only change flips the bit by moving the gate's input from one tie output
to the other, with no new cell. ``read_id`` is the register port's load of a read of
``ID``: state ``READ_EXECUTE`` (6), word address 0, out of reset. Two ``AND5x1`` gates
decode the request address from its registers' QN pins, a ``NOR2x1`` and a third
``AND5x1`` add the state and a tap of the reset tree, and an ``INVx1`` gives
``~read_id``. The group has 29 cells. The read value is unchanged (0x44505202); the
equivalence check of the release 1.2 netlist against release 1.1's synthesis proves
it, and the bench reads ``ID``. The decode ends at the read data registers on
``reg_clk``; its longest path starts at the reset register on ``clk`` one ``clk``
period earlier and has 407.6 ps of setup slack at SS (Run record of release 1.2).

Metal-only fixes
~~~~~~~~~~~~~~~~

A later fix may change the routing layers M1 to M7 and their vias. Every cell keeps its
master and its place, fill included, and the supply layers M8 and M9 stay. A fix:

#. takes the nearest spares of the kinds it needs and cuts their inputs from the tie
   net;
#. clocks a spare flop from the nearest ungated ``clk`` leaf, as ECO 1 did, and joins
   it to a chain between two flops of that chain (the chain grows by one flop and
   changes polarity, so the chain list and the Integration notes follow);
#. flips a bit of ``ID[7:0]`` by moving the revision gate's ``B2`` to the bit's other
   tie cell;
#. is signed off in a configuration of its own whose ``[frozen]`` table starts from
   release 1.2's routed layout and keeps ``base_layers``, ``clock_tree`` (with the used
   flops excepted as new sinks), ports, pins, pin order and outline, and holds the
   layers M8 and M9.

Method
~~~~~~

The spare stage (``flow/spares.tcl``, settings in ``flow/spares_settings.tcl``) starts
from release 1.1's routed database as ``make`` rebuilds it and:

#. finds the registers by type, groups them by grid square and places the clusters;
#. creates each cluster's spares and tie cells at its point and ties the inputs;
#. decodes a read of ``ID`` from the register port's registers and a reset tap, and
   moves the D pins of read data bits 7:0 onto the revision gates;
#. legalizes the new cells alone, every release cell locked, and measures the reach of
   every register;
#. routes the new and changed nets incrementally, places fill again, copies release
   1.1's chain list and pin order, and prints setup and hold of each mode and corner
   before and after, and the cells added, removed and moved;
#. writes the spare map.

Release 1.2 has its own sign-off configuration, ``signoff/cottbus_dpr_spares.toml``,
with the same limits as the block's, release 1.1's design description and its
synthesized netlist as the reference. Its frozen check starts from release 1.1's routed
layout, keeps ports, pins, pin order, outline, placement and the clock tree and holds
the layers M8 and M9; the spare flops are excepted from the clock tree, since they are
added sinks whose clock is tied. The goals hold the cells moved, resized and removed at
0 and the cells added at the frozen check's figure (Run record of release 1.2).

ECO 2: count-ready flag
-----------------------

Release 1.3 adds ``STATUS.COUNT_READY`` (Interface document, Count ready) and
identifier 0x44505203. It is made in the metal and via layers alone, from release
1.2's spare cells and revision group, on release 1.2's routed database, which stays as
it is and is still built and signed off. No cell is added, removed, moved or resized,
fill included, and no port, pin, clock, mode, macro, outline or supply layer changes.

Function
~~~~~~~~

The flag is one register in the ``clk`` domain, beside the ``DEFOCUS_COUNT`` snapshot
in ``dpr_defocus_count``:

``flag_next = ~rst & (frame_done | (flag & ~count_read))``

``frame_done`` is the snapshot's load (the ``pix_out_eof`` beat), so the flag is set
at the same edge ``E`` as the count, and the set wins over the clear. ``count_read``
comes from the register port: state ``READ_EXECUTE`` (6) with word address 0x01B, a
level of one ``reg_clk`` cycle that the flag sees at two ``clk`` edges. It is timed as
one ``clk`` cycle, like every path between the two clocks, and needs no exception. Bit 3
of ``STATUS`` reads the flag. The RTL change is a patch applied after ECO 1's.

Logic from spares
~~~~~~~~~~~~~~~~~

The stage builds the change from 12 spare gates and one spare flop. The clusters have
no AND or OR gate, so two inputs joined on one net make an ``AOI21x1`` a NOR2, an
``OAI21x1`` a NAND2 and an ``AO22x1`` an AO21 or an OR2. The read decode reuses the
revision group's nets for address bits 9:5 clear and state bits 2:1 set, and its tap of
the reset tree, and takes address bits 4:0 and state bit 0 from the port's registers
at their QN pins. One term (a read of word 0x003 or 0x01B executing, out of reset) is
shared, and address bits 4:3 tell ``STATUS`` from ``DEFOCUS_COUNT``.

.. list-table::
   :header-rows: 1

   * - Net
     - Function
     - Cluster
   * - ``read_common``
     - ``READ_EXECUTE``, out of reset, address bits 9:5 clear and bits 2:0 = 011
     - ``c02`` (6 gates)
   * - ``readback_next``
     - read data bit 3 ahead of the revision gate: the release's value, or the flag in
       a read of ``STATUS``
     - ``c03`` (4 gates)
   * - ``flag_next``
     - ``load_enable | (reset_n & flag & ~(read_common & address bits 4:3 set))``
     - ``c04`` (2 gates and the flop)

The snapshot's load enable (``~rst & frame_done``, an ``AND2`` of ECO 1) is found by
query as the AND of nets of the reset register's and the ``pix_out_eof`` register's
trees that reaches the ``DEFOCUS_COUNT`` registers. The read-back term carries the
reset, as the ``ID`` decode does, so a ``STATUS`` read that executes under reset
returns 0 in bit 3. The flag is stored true: ``D`` takes ``flag_next``, and ``QN``, the
flop's only output, is read as ``~flag``, so equivalence matches it with the RTL's
register. Bit 0 of the revision group moves from ``revision_tielo0`` to
``revision_tiehi0``, so ``ID[7:0]`` reads 0x03.

Clock leaf and chain
~~~~~~~~~~~~~~~~~~~~

A new sink delays every register of its leaf, and ECO 1's new sinks broke hold on the
stream control's port paths until buffers were added. The stage therefore times the
eight ungated ``clk`` leaves nearest the flop with the flop on each, on estimated wires
before the route, and takes the nearest one whose endpoints keep 15 ps of FF hold slack
in both modes. The flop's ``SE`` joins the scan-enable net of its chain neighbour. It
is cut into the link of a 935-flop chain with the shortest detour, so chain 7 grows to
936 flops and its polarity turns true; chains 0 and 1 already hold 936 and are not
eligible. The chain list of release 1.3 is written from the layout.

Repair uses spare buffers only (``BUFx2``, then ``BUFx4``), reconnected in metal, in
front of an endpoint of the change or of the flop's leaf whose FF hold falls under the
flow's hold margin of 10 ps. In release 1.3 no endpoint needed one.

Method
~~~~~~

The stage (``flow/eco2.tcl``, settings in ``flow/eco2_settings.tcl``) starts from
release 1.2's routed database as ``make`` rebuilds it and:

#. finds the nets that it joins by name and by query, and reads release 1.2's spare
   map and chain list;
#. chooses the flag's flop and chain link, and the gates, nearest first, with the
   planned master before a joined-input one and a cost on a choice that takes the last
   loads of a cluster tie cell;
#. lifts each used input off its tie net and connects the gates, the flop and
   revision bit 0;
#. chooses the ``clk`` leaf and repairs hold, as above;
#. routes only the new and changed nets incrementally on M2 to M7, leaves every cell
   and the fill in place, and prints setup and hold of each mode and corner before,
   connected and after;
#. writes the chain list, the spare map of release 1.3 (every row whose connections
   changed is written from the layout) and the list of used spares with what each
   does, and prints the cells added, removed, moved and resized (all 0) and the tie
   cells whose load appeared or went.

Release 1.3 has its own sign-off configuration, ``signoff/cottbus_dpr_eco2.toml``, with
the same limits as the block's, its own design description (``eco/eco2/design.json``)
and the synthesis of the patched RTL as the reference. Its frozen check starts from
release 1.2's routed layout, keeps ports, pins, pin order, outline, ``base_layers`` and
the clock tree, with the flag's flop excepted as a new sink, and holds the layers M8 and
M9. The frozen check counts a cell only while a signal pin is connected, so the move of
bit 0 shows as one cell added (``revision_tiehi0``) and one removed
(``revision_tielo0``); the goals hold these at exactly 1 and the cells moved and
resized at 0. Every cluster tie cell keeps a load.


900 MHz grade
-------------

A faster SoC reads the sensor out at 900 MHz, two pixels a cycle (1.8 Gpixel/s). The
900 MHz grade implements release 1.3's function a second time for that clock, on
release 1.3's outline, ports, pins, pin order and supply straps, so that it takes the
same place in the SoC floorplan. It is a new synthesis, placement, clock tree and route
of the same RTL, not an ECO, and ships as release 1.4. The 800 MHz part (releases 1.0
to 1.3) stays as it is, and ``make signoff`` still builds and signs it off.

What stays
~~~~~~~~~~

The grade has release 1.3's RTL, bench and model (the release RTL with ECO 1's and
ECO 2's patches), so its throughput is two pixels a cycle and ``LATENCY_EXCESS`` is 31
cycles, as in release 1.3. ``ID`` reads 0x44505203, because it names the function and
not the part. Ports, pin places and order, the 216.81 x 108.27 um outline, the seven
macros and their places, the M8 and M9 supply straps, signals on M1 to M7, the clock
structure, the modes and the 8 balanced scan chains shifted at 100 MHz all stay. The
limits are the block's (SS 0.63 V 100 C with 5% OCV, 35 ps setup and 8 ps hold
uncertainty, insertion within 350 ps on ``clk`` and 420 ps on ``reg_clk``, skew within
80 ps, the port budgets as absolute times from the mean clock arrival, static drop
within 2%, no SLVT cell and at least 30% RVT), and the starting utilization is held at
54 +- 1% of the fixed core.

What changes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - 800 MHz part (release 1.3)
     - 900 MHz grade (release 1.4)
   * - ``clk`` period
     - 1.25 ns
     - 1.111 ns
   * - ``reg_clk`` period
     - 2.5 ns (400 MHz)
     - 2.222 ns (450 MHz)
   * - Macro power for the drop analysis
     - 3 and 5 mW
     - 3.375 and 5.625 mW
   * - Clock setting
     - ``constraints/cottbus_dpr_800_clock.sdc``
     - ``constraints/cottbus_dpr_900_clock.sdc``
   * - Design description
     - ``eco/eco2/design.json``
     - ``grade900/design.json``
   * - Flow settings
     - ``flow/config.tcl``
     - ``flow/config.tcl``, then ``flow/grade900.tcl``
   * - Sign-off configuration
     - ``signoff/cottbus_dpr_eco2.toml``
     - ``signoff/cottbus_dpr_900.toml``
   * - Build folder
     - ``build/layout`` to ``build/eco2``
     - ``build/grade900``

Each part's clock period is one setting, in its clock file. The flow constraints read
the 800 MHz file unless a grade's file was read first, and derive ``reg_clk`` from
``clk`` by the divider's edges. The synthesis limit into the SRAMs is the period less
100 ps. The grade's mode, flow and synthesis constraints read its clock file and then
the shared files, and its flow settings read the clock file too, so every stage, the
clock check, the worst-path tables, the hand-off views and the power workload take the
grade's period from that one line. The grade's design description is generated from
release 1.3's with that period (``scripts/grade_design.py``), since sign-off runs the
power workload at the description's period.

The flow files that releases 1.0 to 1.3 read change only where the part's settings
leave their runs as they were. ``runs/release_defs.txt`` records the checksum of each
release's routed DEF, and ``make signoff`` fails if a rebuilt DEF differs from it.

Timing
~~~~~~

The period shrinks by 139 ps. Timed with the grade's constraints, release 1.3's routed
layout misses setup by 31.7 ps at 24 endpoints: the shading unit's gain multiply
(``pixels5`` to ``shaded6``), the disparity search's cost adders (``left_*`` to
``cost_enter`` and ``cost_leave``) and three reconstruction endpoints. Each attempt is
judged at placement, then at global route, before any detailed route. Placement
repairs setup with threshold swaps, sizing and pin swaps only, which keep the cell area
in the utilization band, and stops unless ``func`` SS keeps 0 ps with the scan flops,
clock gates, OCV and uncertainty in. Detailed routing starts only if the repaired
global routes keep 0 ps and have no overflow.

The grade is synthesized against its own constraints, with the same margins as the
800 MHz part (stages sized with a 305 ps setup uncertainty). Its netlist starts at
54.97% of the fixed core, inside the band, so the first attempt takes it, with the
threshold swaps and sizing at placement. Had that attempt missed the bar, the next
would have placed the failing cones with their registers, then turned to the clock
gates' enable paths, which reach a gate early in the tree, and then to the paths
between ``clk`` and ``reg_clk``. Only if three attempts, each with its cause read from
the paths, missed the bar would an RTL change move logic between existing register
stages, with ``LATENCY_EXCESS`` kept at 31.

At the pixel outputs the 600 ps budget leaves 511 ps of the period, and 476 ps after
the uncertainty, for the register's offset from the mean clock arrival, its clock to
output and the wire. The register port's outputs keep 1.022 ns.

Vt and leakage
~~~~~~~~~~~~~~

Synthesis and repair take LVT cells where a path needs them. After the last timing
repair, a leakage-recovery stage on the routed database (``flow/leakage.tcl``) takes
LVT cells back to RVT of the same footprint while every path through them keeps 25 ps
of setup slack at SS. It works in rounds from the cells with the most slack, and takes
back every cell of a round that leaves a path under the margin, since every such path
runs through a cell of that round. Cells on the clock network (tree buffers, clock
gates, the divider) keep their threshold, so that the arrivals stay. A swap changes no
footprint, so no wire moves. The RVT share and the cells' leakage at TT are written
before and after.

Hold
~~~~

More LVT cells make short paths faster. Hold is repaired in both modes at SS and FF,
with the flow's 10 ps margin, by RVT buffers, never SLVT; the kit's delay cells are
fractional sizes, which the platform bars. Extraction reads some hold paths a few ps
shorter than the global-route estimate, so for the grade the routed repair also runs
where hold at FF is under that margin. The worst hold of each mode at FF is recorded.

Clock buffers and the supply
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rails of a row segment reach the grid through the M5 straps that cross it, every
5.4 um. At the end of a segment, by a macro or the core edge, the next strap lies
beyond the row, so the rail there is fed from one side only. A clock buffer switches
every cycle and draws the largest average current of any cell, so in the grade the
tree stage moves every clock buffer but the root at least one strap pitch from either
end of its segment, or to the middle of a shorter one.

Spares and revision group
~~~~~~~~~~~~~~~~~~~~~~~~~

The spare stage of release 1.2 runs on the grade's routed database with its own
settings: every register lies within 30 um of a cluster that holds every kind, inputs
are tied, outputs open, no spare is on a chain or the clock, and the revision group
holds 0x03. A later metal-only change on either part takes the next revision number
that neither part has used, so one ``ID`` value always means one function. The grade's
spare map goes into its hand-off.

Sign-off
~~~~~~~~

``signoff/cottbus_dpr_900.toml`` includes the grade's locked limits (the block's at
1.111 and 2.222 ns, with the scaled macro power), its design description, and the
grade's synthesis as the reference. Its frozen check starts from release 1.3's routed
layout and keeps ports, pins, pin order, outline and the layers M8 and M9. A goal holds
``bench_latency_excess_cycles`` at exactly 31. The project's own checks run on the
grade's layout as on every other, and its hand-off views come from its layout.


Compact part
------------

The SoC's next floorplan gives the block less area. The compact part implements
release 1.3's function a third time, at 800 MHz, on an outline of at most 80% of
release 1.3's die area (18,779 um2), with the same ports, pin edges and pin order. It
is a new floorplan, placement, clock tree and route of the same RTL and synthesis, not
an ECO, and ships as release 1.5. Releases 1.0 to 1.4 stay as they are, and
``make signoff`` still builds and signs them off.

What stays
~~~~~~~~~~

The compact part has release 1.3's RTL, bench and model and release 1.3's synthesis,
so ``ID`` reads 0x44505203 and ``LATENCY_EXCESS`` is 31 cycles. Every target of the
800 MHz part stays: ``clk`` at 1.25 ns and ``reg_clk`` at 2.5 ns at SS 0.63 V 100 C
with 5% OCV, 35 ps setup and 8 ps hold uncertainty, hold met at FF in both modes,
insertion within 350 ps on ``clk`` and 420 ps on ``reg_clk``, skew within 80 ps, the
port budgets from the mean clock arrival, 8 balanced scan chains shifted at 100 MHz,
signals on M1 to M7 and the supply on M8 and M9, static drop within 2% per rail, no
SLVT cell and at least 30% RVT. The seven macros, the clock structure, the clock wiring
rule, the spare clusters and the revision group by release 1.2's rules, and the
grade's leakage recovery with its 25 ps margin stay too.

What changes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Compact part (release 1.5)
   * - Die
     - 216.81 x 108.27 um (23,474 um2)
     - 175.878 x 106.650 um (18,757 um2, 79.9%)
   * - Core
     - 3,935 sites by 385 rows
     - 3,177 sites by 379 rows
   * - Starting utilization
     - 54 +- 1% of the core
     - 68.1 +- 1% of the core
   * - Routed utilization limit
     - 60%
     - 74%
   * - Placement density
     - 0.62
     - 0.70
   * - Macro row
     - each macro mirrored, its 12 um channel east of it
     - macros in pairs around one shared 12 um channel
   * - Macro clock pins
     - balanced with the registers
     - scheduled 30 ps early at FF, within the skew target
   * - West pin pitch
     - 0.336 um
     - 0.288 um
   * - Flow settings
     - ``flow/config.tcl``
     - ``flow/config.tcl``, then ``flow/compact.tcl``
   * - Sign-off configuration
     - ``signoff/cottbus_dpr_eco2.toml``
     - ``signoff/cottbus_dpr_compact.toml``
   * - Build folder
     - ``build/layout`` to ``build/eco2``
     - ``build/compact``

The outline target of this part is its die area, so its starting utilization is the
figure of the chosen outline, held at +- 1% by the floorplan check. The routed cells
fill about 60% of the rows that the macros and their halos leave, against about 41% in
release 1.3, so the placement density rises from 0.62 to 0.70. Orientation and space
of each macro, the outline, the utilization band and limit, the placement density and
the stated pin pitch of each edge are settings with defaults that keep releases 1.0 to
1.4 as they were.

Outline and macro row
~~~~~~~~~~~~~~~~~~~~~

Release 1.3's row of seven macros, each with its own 12 um channel, needs
7 x (16.72 + 12) = 201 um of core width. At 80% of the area a 2:1 core is about 189.5
x 92.6 um: the row does not fit, and the 84 um tables would leave 8.6 um of the west
edge for 52 pixel inputs. The macros therefore stand in pairs whose pin edges face one
shared channel: the even table mirrored (pins east) with the odd table unmirrored
(pins west), line buffers 0 and 1, and 2 and 3, in the same way, and line buffer 4
mirrored with a channel of its own to the east end. Pairs stand two halos (2.16 um)
apart. The row needs 3 x (2 x 16.72 + 12) + (16.72 + 12) + 3 x 2.16 = 171.5 um, so
the core is 3,177 sites (171.558 um) wide, and 379 rows (102.33 um) keep the die at
18,757 um2; 380 rows would exceed the limit. The row keeps the data-flow order west to
east, and pairing the tables also puts the odd table's pins beside the even table's
data. Under the tables a band of 17.2 um holds the west pins and the register block,
and under the line buffers a band of 59 um holds the datapath.

A flatter outline with the tables in their own channels and only the line buffers in
pairs (3,370 sites by 357 rows, 1.85:1) was read against it at placement and global
route. It needs 181.4 um of row, leaves 12.4 um under the tables for the west pins
(0.192 um pitch) and gave less setup slack, a longer wire length and a global-route
overflow, so the paired row was chosen. The figures are in the compact part's run
record.

Pins
~~~~

Pins keep their edges and release 1.3's order on each edge. ``clk`` takes the
south-west corner. The south edge places clock, reset and the register port at
0.864 um and the scan ports at 1.728 um, as before. The west edge spreads the 52 pixel
inputs over the band under the tables at 6 M4 tracks (0.288 um), and the east edge
places the 40 pixel outputs at 0.864 um under the line buffers.

Macro clock schedule
~~~~~~~~~~~~~~~~~~~~

Each SRAM input has a flat 50 ps setup and 50 ps hold in its typical view, and each
read takes 218 ps. The constraints' 10% derate on the typical view scales the read
(``-cell_delay``) but not these checks, so hold is designed against 55 ps, an
estimate. With the macro clock pins level with the registers, an input path needs
about 40 ps of added delay at FF, which release 1.3 bought with hold buffers in the
channels.

In the compact part each macro's clock is taken from an earlier point of the tree. The
clock tree stage first hangs each macro on its own buffer by its clock pin, as before.
It then reads the registers' mean arrival on ``clk`` at FF and their latest arrival at
SS on the placement's wire estimates, and moves each macro buffer to the free-running
tree net that brings the macro clock pin closest to the registers' mean less 30 ps at
FF, while its arrival at SS keeps the skew over registers and macro clock pins within
70 ps (10 ps under the target, for the routed wires). Nets near the macro are tried
first, since wire delay does not scale with the corner and a long tap costs more at
SS than it gains at FF. The offset of each macro and the skew over registers and macro
clock pins are reported by the project's clock check and the run record.

Hold
~~~~

Hold is repaired in both modes at SS and FF with the flow's 10 ps margin, by RVT
buffers only. The early macro clocks take most of the SRAM-input need, so only a few
SRAM inputs keep a buffer, where release 1.3 put several on most of the table and
line-buffer write inputs. The routed repair runs only on a
miss, as in releases 1.0 to 1.3, since topping hold up to the whole margin would put a
buffer on almost every scan connection of the denser rows. The hold buffers by class
(SRAM inputs, scan connections, register port, other paths) are counted by
``make hold-classes`` and compared with release 1.3's.

Grid and drop
~~~~~~~~~~~~~

The supply grid keeps its design (M1 and M2 rails, M5 and M6 straps at 5.4 um, M7, M8
and M9 straps at 20 um, the macros' M4 bars joined to M5) and is laid out again for the
outline by query. Clock buffers other than the root stand at least one M5 strap pitch
(5.4 um) from the ends of their row segments, as in the grade. The macros draw the same
power on less area, so the drop rises against release 1.3's 1.23%; the run record
gives the drop per rail and the share of the 2% left to the SoC.

Spares and revision group
~~~~~~~~~~~~~~~~~~~~~~~~~

The spare stage of release 1.2 runs on the compact part's routed database with its
own settings: every register lies within 30 um of a cluster that holds every kind,
inputs are tied, outputs open, no spare is on a chain or the clock, and the revision
group holds 0x03. The compact part's spare map goes into its hand-off.

Sign-off
~~~~~~~~

``signoff/cottbus_dpr_compact.toml`` includes the compact part's locked limits (the
block's, with a die area of at most 18,779 um2 in place of release 1.3's outline
band), release 1.3's design description and the compact part's synthesis. Its frozen
check starts from release 1.3's routed layout and keeps ports and pin order. A goal
holds ``bench_latency_excess_cycles`` at exactly 31. The project's own checks run on
the compact layout with the part's settings, and its hand-off views come from its
layout.

Low-power part
--------------

The camera's power budget is set by the ISP's sustained readout, so the next part
lowers the block's power on the workload. The low-power part implements release 1.3's
function at the ports on the compact part's outline, pins, pin order and macro row at
800 MHz, and draws at most 53.4 mW on the workload at TT, 5% below the compact part's
56.25 mW. It changes the RTL where the power goes, as a patch of its own, and lays the
block out again. It ships as release 1.6, and releases 1.0 to 1.5 stay as they are.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The compact part's sign-off power report gives 56.25 mW on the workload at TT. Of this,
25.0 mW is the limits' fixed share of the seven macros (3 mW for each 256x64 and 5 mW
for each 256x128 instance), which no design change moves, and 16.0 mW comes from the
macros' own Liberty views. Both views put 1.345 pJ on every transition of ``clk`` with
no condition on ``ce_in``, and 0.013 pJ on a transition of any other input, so each
macro draws 2.15 mW at 800 MHz whether it is accessed or not. The rest of the block
draws 15.2 mW: 4.7 mW in the clock network (free-running tree 1.8 mW, the synthesis's
1,183 clock gates 2.7 mW), 3.8 mW in the disparity search, 3.3 mW in reconstruction,
and 0.9 mW of leakage, nearly all in the macros.

On the workload the line buffers are accessed in 79.8% of the cycles and the tables in
71.1%, but each table's address changes only every 16 beats. The access duty of each
macro, the power of each unit and the enable duty of every clock gate are in the
low-power part's run record (``make power-readings``). 97.6% of the working registers
already sit behind a clock gate, 963 of the 1,184 gates are enabled 80% of the time,
and 44 gates with 256 registers (the table read-back path) are never enabled. No
register group was found that runs free while it holds its value, so the changes
below concern the macros alone.

What stays
~~~~~~~~~~

Every target of the compact part stays: ``clk`` at 1.25 ns and ``reg_clk`` at 2.5 ns
at SS 0.63 V 100 C with 5% OCV, 35 ps setup and 8 ps hold uncertainty, hold met at FF
in both modes, insertion within 350 ps on ``clk`` and 420 ps on ``reg_clk``, skew
within 80 ps, the port budgets, 8 balanced scan chains shifted at 100 MHz, signals on
M1 to M7 and the supply on M8 and M9, static drop within 2% per rail, no SLVT cell and
at least 30% RVT, the compact outline (18,757 um2), and release 1.3's ports and pin
order. ``ID`` reads 0x44505203 and ``LATENCY_EXCESS`` is 31 cycles, since the function
at the ports is release 1.3's.

What changes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Compact part (release 1.5)
     - Low-power part (release 1.6)
   * - Table reads
     - both tables on every input beat
     - each table on the first beat of a row and on each beat where its own address
       changes; the wrapper's held word serves the other beats
   * - Macro clocks
     - free-running at every macro, each pin driven by an LVT buffer
     - each macro clocked through a clock gate of its own, enabled by its access; the
       gate (ICGx8DC, LVT) drives the pin alone
   * - Wrapper capture registers
     - load after a read
     - unchanged
   * - Scan order
     - stitched after global placement, by position
     - ordered again after the clock tree by clock leaf within each chain
   * - RTL
     - release 1.3's
     - release 1.3's with the low-power patches in ``low_power/``
   * - Flow settings
     - ``flow/config.tcl``, then ``flow/compact.tcl``
     - ``flow/config.tcl``, then ``flow/low_power.tcl``, which reads
       ``flow/compact.tcl``
   * - Sign-off configuration
     - ``signoff/cottbus_dpr_compact.toml``
     - ``signoff/cottbus_dpr_low_power.toml``
   * - Build folder
     - ``build/compact``
     - ``build/low_power``

Table-read rule
~~~~~~~~~~~~~~~

With ``h`` the column-pair count of a beat (half the first column plus the beat's
pair), the even table's address is ``(h + 8) / 16`` and the odd table's ``h / 16``,
rounded down. Each moves on once every 16 beats, at different beats. Each table is
read on a beat with an input role when the beat is the first of its row, or when the
low four bits of its own sum (``h + 8`` or ``h``) are zero, which is where its address
differs from the beat before. A 512-column row then makes 16 or 17 reads of each table
instead of 256. The enable is built from stage-1 registers through a 4-bit sum and a
compare.

The wrapper's capture register already holds the last word read, and the stage-3
registers take the wrapper's output on every beat, so a beat that does not read sees
the word that a read would give. That holds only while nothing else has read or written
the macro since, so the first beat of a row always reads. Register-port table commands
are executed only while no frame is active, and reset empties the pipeline, so the
first read after either is a row's first beat. The rule is internal and changes nothing
at the ports (Interface, Shading table access).

Macro clock gates
~~~~~~~~~~~~~~~~~

Each SRAM wrapper passes its macro's clock through ``dpr_macro_clock_gate``, enabled by
the wrapper's ``ce``, so the macro sees a clock edge only in a cycle that accesses it.
The wrapper's pending and capture registers stay on the free-running clock. The
project's clock-gate wrapper holds the smallest gate, which would drive the macro's
25 fF clock pin with about 330 ps of slew at SS. The macro gate therefore has a wrapper
of its own with the strongest gate cell, ICGx8DC (LVT), which drives the pin alone with
about 40 ps of delay and 34 ps of slew at SS on the routed layout. In scan shift the gates open
through their test enable, tied to ``scan_en``, as every clock gate of the design does,
and shift is timed with them.

The enable is the macro's ``ce``: for the line buffers a register and one gate, for the
tables the read rule above. Its setup is timed to the gate's clock pin, which runs
ahead of the macro pin by the gate's delay.

Macro clock schedule
~~~~~~~~~~~~~~~~~~~~

The compact part's schedule moves from the macro buffer to the gate's clock input: the
clock tree stage takes each gate off the tree before the tree is built, puts it on the
side of the macro that its pins face, and hangs it on the free-running tree net that
brings the macro pin closest to the registers' mean less 30 ps at FF, with the gate's
delay included. The gate's clock pin also counts in the skew, and it comes a gate's
delay ahead of the macro pin, so the skew over registers, macro gates and macro clock
pins is held within 55 ps at SS on the placement, since a layout held to 70 ps came
out at 89.3 ps on the routed wires. With the gate's delay and the tree's levels
the macro pins end up level with the registers or a little after them (+7 to +15 ps
at FF), where the compact part had them 18 to 26 ps ahead.

Scan order
~~~~~~~~~~

Scan chains are stitched after global placement by position, as before. After the
clock tree each chain is ordered again within its own flops: it visits the flops leaf
by leaf, taking next the leaf with a flop nearest to where the chain stands, and within
a leaf the nearest flop. A scan connection between flops of one leaf has almost no
skew and needs no hold buffer. Each chain keeps its ports, its flops and its length,
so the chains stay balanced.

Power budget
~~~~~~~~~~~~

From the readings, gating the macro clocks saves each macro's 2.15 mW in its idle
cycles: about 2.2 mW on the line buffers and 1.2 mW on the tables. The read rule then
takes the tables from 71% of the cycles to under 5%, about 2.9 mW more. The gates cost
under 0.1 mW. The part should draw about 50 mW, against 53.4 mW. Each change was judged
on a routed layout of its own with the workload's activity before the next; the figures
are in the run record.

Sign-off
~~~~~~~~

``signoff/cottbus_dpr_low_power.toml`` includes the low-power part's locked limits
(the compact part's with power on the workload at most 53.4 mW), the low-power
design description (release 1.3's with the patched RTL files, the same bench, data and
runs), the part's synthesis and its layout. Its frozen check starts from the compact
part's routed layout and keeps ports, pins, pin order and outline. A goal holds
``bench_latency_excess_cycles`` at exactly 31. The project's own checks run on the
layout with the part's settings, the clock check with the macro gates and macro clock
pins beside the registers and the slew at each macro clock pin at TT and SS.

Wide-stripe part
----------------

Every stripe boundary makes the readout DMA read the overlap columns twice and the ISP
make one more pass (Processing, Stripes). The wide-stripe part takes stripes of up to
1,024 columns, which halves both at the same 1.6 Gpixel/s. It implements release 1.6's
function with the wider stripe, each of the five line-buffer row slots in two 256x64
macros, twelve macros in all, on an outline of its own at the compact part's density
(die at most 25,000 um2), within 68 mW on the workload at 800 MHz. It changes the RTL,
the model and the bench as patches of their own and lays the block out again. It ships
as release 1.7, and releases 1.0 to 1.6 stay as they are.

What stays
~~~~~~~~~~

Every target of the low-power part stays: ``clk`` at 1.25 ns and ``reg_clk`` at 2.5 ns
at SS 0.63 V 100 C with 5% OCV, 35 ps setup and 8 ps hold uncertainty, hold met at FF
in both modes, insertion within 350 ps on ``clk`` and 420 ps on ``reg_clk``, skew
within 80 ps, the port budgets, 8 balanced scan chains shifted at 100 MHz, signals on
M1 to M7 and the supply on M8 and M9, static drop within 2% per rail, no SLVT cell and
at least 30% RVT, release 1.3's ports and pin order. The shading, the disparity search
and reconstruction are unchanged: the table-read rule covers columns up to 8,191 at
any stripe width, and the search's state runs along the row whatever its length. The
macro clock gates with their strong gate cell, the table-read rule, the scan order by
clock leaf, the leakage recovery and the spare clusters stay as in release 1.6.

What changes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Low-power part (release 1.6)
     - Wide-stripe part (release 1.7)
   * - Stripe width
     - 64 to 512 columns, ``WIDTH`` 9:0
     - 64 to 1,024 columns, ``WIDTH`` 10:0 (Interface, Wide-stripe part)
   * - ``DEFOCUS_COUNT``
     - 23 bits
     - 24 bits
   * - ``ID``
     - 0x44505203
     - 0x44505204
   * - Line buffers
     - five 256x64 macros, one per row slot
     - ten 256x64 macros, a low and a high one per row slot
   * - Pair counters, descriptor pair
     - 8 bits
     - 9 bits
   * - Outline
     - 175.878 x 106.650 um (18,757 um2)
     - 175.878 x 138.780 um (24,408 um2)
   * - Macro clock gates in the skew
     - the gates' clock pins held in the skew
     - only registers and macro clock pins held, the gates reported beside them
   * - RTL, model and bench
     - release 1.3's with the low-power patches
     - the low-power part's with the patches in ``wide/``
   * - Flow settings
     - ``flow/low_power.tcl``, which reads ``flow/compact.tcl``
     - ``flow/wide.tcl``, which reads ``flow/low_power.tcl``
   * - Sign-off configuration
     - ``signoff/cottbus_dpr_low_power.toml``
     - ``signoff/cottbus_dpr_wide.toml``
   * - Build folder
     - ``build/low_power``
     - ``build/wide``

The package's ``MAX_WIDTH`` is 1,024, and every width follows from it: 512 pairs in a
9-bit pair, an 11-bit width, a 10-bit pair count, the 8-bit macro address of the
256-word macros, and a 24-bit count from the 65,534 rows. The tail index stays
relative to the row's end. A width of 1,024 has bits 9:1 of its pair count at zero,
as 512 had in release 1.6, so the last-pair and tail compares work in 9 bits.

Two macros per slot
~~~~~~~~~~~~~~~~~~~

Each slot holds a row in two wrappers, ``u_row_<s>_low`` for pairs 0 to 255 and
``u_row_<s>_high`` for pairs 256 to 511, both at address pair mod 256. The pair's bit 8
picks the half. A beat accesses only the macro of its half in each slot, so it still
makes five accesses, and a row write reaches only one macro. Each macro keeps its own
clock gate with its sized gate cell. The stage-L+2 capture registers take the outputs
of all ten wrappers, and the selects that pick a slot's half and put the slots into row
order are registered with them, one-hot over the ten words, so one AND-OR after the
capture registers does both. The macro output still reaches its capture flop through
the wrapper's mux alone. A first version registered the half bit alone and put a
multiplexer in front of the rotation: that one register drove 320 select inputs, and
the placement missed setup by 119 ps on the paths into the search.

Table reads at 1,024 columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule is release 1.6's: each table is read on a row's first beat and where the low
four bits of its own sum are zero, so a 1,024-column row makes 32 reads of a table when
its first pair lies on that table's 16-pair step and 33 otherwise. The half column is at
most 4,095, so the rule holds at the sensor's right edge at any width.

Floorplan
~~~~~~~~~

The twelve macros take 9,831 um2: the tables (16.72 x 84 um) and ten line buffers
(16.72 x 42 um). One row along the north edge would be about 286 um long, wider than
any die of 25,000 um2 with an aspect of at most 2 (223.6 um). Each slot's two macros
therefore stand in one column, the high one over the low one and one halo (1.08 um)
apart, 85.08 um deep, about the tables' depth. The north row keeps the compact part's
columns, lengths and channels: the tables' pair about a shared 12 um channel at the
west end, then slots 0 and 1, and 2 and 3, paired the same way, and slot 4 with its own
channel at the east end, 171.5 um in all. The core keeps the compact part's 3,177
sites, and the macros and the scan netlist's 6,030 um2 of cells (flops at their scan
twin's size) need 22,990 um2 of core at the band's top of 69%, 134.0 um or 497 rows.
498 rows give a core of 171.558 x 134.460 um at 68.8% starting utilization, a die of
175.878 x 138.780 um (24,408 um2, aspect 1.27) with the common 2.16 um margins, and a
band of 49.4 um under the line-buffer columns and 50.5 um under the tables for the datapath,
the register block and the west pins. A gap of one halo between the two macros of a
slot gives the pins at the low macro's top edge room: abutted, the router left 7
shorts and spacing faults on M4 at the seams.

The line buffers in two rows of five in slot order, each slot's halves side by side
about a shared channel where they can (slot 2 split between the ends of the rows), was
read against the stacked columns on the same outline at placement and global route.
Neither reading rules the other out: the stacked columns gave more setup slack at
placement (+39.6 against +36.2 ps) and a shorter reach from the line buffers to the
search (214.7 against 219.6 um), the two rows more at global route (+43.8 against
+32.1 ps), a lower tightest spot (107% against 113% of what detailed routing can fill)
and 1.2 mm less wire, with no overflow in either. The stacked columns were kept, since
they give every slot the same wiring where the rows split slot 2 between the two ends
of the band. The congestion maps of both readings show the 12 um pin channels at
about 20 to 60% of their M4 tracks, fullest at their mouths on the band, so each channel
keeps the compact part's 12 um. The figures are in the wide-stripe part's run record.

Pins keep the compact part's sides and release 1.3's order: the 52 pixel inputs on
the west edge under the tables, now at 0.864 um since the band is 50.5 um tall, the 40
pixel outputs on the east edge under the line buffers at 0.864 um, and clock, reset,
register port and scan on the south edge as before.

Clock schedule
~~~~~~~~~~~~~~

A macro gate's clock pin is a node of the tree, not a sink, so the skew target of
80 ps at SS and FF applies to the registers and the macro clock pins. The gates' clock
pins are reported beside them, and their enables are timed by the clock-gating checks
at SS and FF. Release 1.6 held its gates' clock pins inside the skew, which kept its
macro pins late and put 972 hold buffers on the SRAM inputs against 66 in release 1.5.
Here the schedule brings each macro pin as close to 30 ps before the registers' mean at
FF as the skew over registers and macro pins allows, held within 50 ps at SS on the
placement, since a layout held to 70 ps there, as in the compact part, came out at
96.1 ps on the routed wires. Each gate stands on its macro's pin side and drives
the pin alone. The high macros stand 42 um further from the search than the low ones,
and their read data has about 700 ps to spare at SS, so the extra wire costs nothing
that binds.

Power and drop
~~~~~~~~~~~~~~

Each beat makes five macro accesses, as in release 1.6, so the macros' clock energy per
beat stays. The five added macros add the requirements' fixed share (3 mW each) and
their views' leakage (0.13 mW each), 15.6 mW in all, so the part should draw about
66 mW on the workload of two 1,024 x 16 frames, against 68 mW. The drop analysis
carries 40 mW of fixed macro power, 30 mW of it in the line-buffer columns, over the
M8 and M9 straps at 20 um pitch, and must stay within 2% per rail.

Sign-off
~~~~~~~~

``signoff/cottbus_dpr_wide.toml`` includes the locked limits of the part (the
low-power part's with a die of at most 25,000 um2 and at most 68 mW on the workload),
the part's design description (patched RTL, bench, model data and runs, ``clk`` at
1.25 ns), its synthesis and its layout. Its frozen check starts from the compact
part's routed layout and keeps ports and pin order. A goal holds
``bench_latency_excess_cycles`` at exactly 31. The project's own checks run on the
layout with the part's settings and twelve macros, the clock check with the macro
gates reported beside the registers and macro clock pins.

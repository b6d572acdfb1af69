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
     - quad luma, costs, cost delta, running SAD, argmin in two stages, confidence and flag
   * - L+3 to B
     - reconstruction
     - window, guided filter, delay to the flag
   * - B
     - reconstruction
     - blend
   * - B+1
     - reconstruction
     - output register

``SEARCH_DELAY`` (``K`` below) is ``M`` + 12 beats: the search needs ``M`` + 3 pairs of
look-ahead, and its result leaves the argmin and flag stages seven stages after the
capture register, which sits two stages after L. The result for quad ``(j, c)`` is
therefore ready in the cycle in which the beat that carries output pair ``c`` of row
``2j`` is at stage L.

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

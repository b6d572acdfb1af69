Interface
=========

Cottbus-DPR takes a stripe of a dual-pixel Bayer sensor at two pixels per cycle, and
sends demosaic two summed pixels per cycle, each with a confidence. This document
gives all that you can see at the ports and registers of ``cottbus_dpr``. The pixel
arithmetic is in the Processing document, and the implementation in the Plan.

Ports
-----

Every port is sampled or driven at the rising edge of ``clk``, except the register
port, which works on ``reg_clk`` (``clk`` divided by two inside the block, see
`Register clock`_). Cycle ``n`` of ``clk`` ends at rising edge ``n``, and every edge of
``reg_clk`` is also an edge of ``clk`` and has its number. A beat in cycle ``n`` is on
the pins in that cycle and is sampled at edge ``n``. The block registers its input
pins, so it acts on that beat in cycle ``n`` + 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``clk``
     - 1
     - in
     -
     - Core clock, 800 MHz (900 MHz in the 900 MHz grade, release 1.4)
   * - ``rst_n``
     - 1
     - in
     - clk
     - Synchronous reset, active low, for the whole block
   * - ``pix_in_valid``
     - 1
     - in
     - clk
     - A beat is present
   * - ``pix_in_sof``, ``pix_in_eol``, ``pix_in_eof``
     - 1 each
     - in
     - clk
     - Frame start, line end and frame end markers, read only with ``pix_in_valid``
   * - ``pix_in_data``
     - 48
     - in
     - clk
     - {pixel 1 right, pixel 1 left, pixel 0 right, pixel 0 left}, 12 bits each
   * - ``pix_out_valid``
     - 1
     - out
     - clk
     - An output beat is present
   * - ``pix_out_sof``, ``pix_out_eol``, ``pix_out_eof``
     - 1 each
     - out
     - clk
     - Markers of the output beat, low when ``pix_out_valid`` is low
   * - ``pix_out_data``
     - 36
     - out
     - clk
     - {pixel 1 confidence, pixel 1 sum, pixel 0 confidence, pixel 0 sum}, 4 and 14 bits
   * - ``axi_awaddr``, ``axi_araddr``
     - 12 each
     - in
     - reg_clk
     - Byte address; bits 1:0 are ignored
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``axi_arvalid``, ``axi_rready``
     - 1 each
     - in
     - reg_clk
     - AXI4-Lite handshakes
   * - ``axi_wdata``, ``axi_wstrb``
     - 32, 4
     - in
     - reg_clk
     - Write data and byte strobes
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``
     - 1 each
     - out
     - reg_clk
     - AXI4-Lite handshakes
   * - ``axi_bresp``, ``axi_rresp``, ``axi_rdata``
     - 2, 2, 32
     - out
     - reg_clk
     - Responses (OKAY 0, SLVERR 2) and read data
   * - ``scan_en``
     - 1
     - in
     - clk
     - Scan shift enable; must be low in functional operation
   * - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - clk
     - Scan chain inputs and outputs
   * - ``reg_clk_phase``
     - 1
     - out
     - clk
     - High in each ``clk`` cycle that ends with a rising edge of ``reg_clk``

Input stream
------------

A frame is one stripe of ``HEIGHT`` rows of ``WIDTH`` columns, taken from the sensor
starting at sensor column ``FIRST_COLUMN``. A row is sent as ``WIDTH``/2 beats. Beat
``q`` of row ``y`` carries pixel 0 at stripe column ``2q`` and pixel 1 at ``2q+1``.
Row 0 starts the frame and is an even Bayer row. Each pixel has a left and a right half
value of 12 bits.

The stream is valid-only: there is no ready signal, and every beat with
``pix_in_valid`` high is taken. Beats of one row may have gaps between them, and rows
may have gaps between them. The markers are:

* ``pix_in_sof`` with beat 0 of row 0,
* ``pix_in_eol`` with the last beat of every row,
* ``pix_in_eof`` with the last beat of the last row, together with ``pix_in_eol``.

The geometry registers are authoritative. The block counts beats and rows itself and
checks each marker against its count. Any difference is a marker error (see
`Errors`_).

Output stream
-------------

The output is a frame of the same geometry, one beat for each input beat, in the same
order: row 0 to ``HEIGHT``-1, and beat 0 to ``WIDTH``/2-1 in each row. Output beat
``q`` of row ``y`` holds the summed pixels at stripe columns ``2q`` and ``2q+1`` of row
``y`` and the confidence of their quad, as the Processing document defines them. Both
pixels of a beat belong to one quad and carry the same confidence. The markers follow
the input's rules: ``pix_out_sof`` with the first beat, ``pix_out_eol`` with the last
beat of each row, ``pix_out_eof`` with the last beat of the frame.

Output row ``y`` is computed while input row ``y``\+2 arrives, because its filter
needs the row below it and the disparity search needs both rows of the next quad row.
The last two output rows are computed by the frame flush (see below).

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

When every row arrives on consecutive cycles, each output beat leaves exactly two
input line periods plus a fixed number of cycles, ``LATENCY_EXCESS``, after its input
beat. This holds for every row, the last two included. ``LATENCY_EXCESS`` depends only
on ``NUM_DISPARITIES`` and is at most 40 cycles; the testbench measures it on every
row. It is 31 cycles in every release, the 900 MHz grade included. A line period is the number of cycles from the first beat of one row to the
first beat of the next.

Gaps in the input delay the output by the same number of cycles: the block holds its
pipeline while no beat arrives. The exception is the gap after the last beat of a row.
In its first cycles, up to ``NUM_DISPARITIES``/2 + 20 of them (28 in this design), the
block sends padding
beats through the pipeline, so the output row that the finished row completes leaves
on its own. If the next row starts earlier, its beats take over from the padding, and
a gap inside that row holds the pipeline again. At one beat per cycle in, the output
also carries one beat per cycle, which is two pixels per cycle.

With or without gaps, output beat ``q`` of row ``y`` is on the pins three cycles after
the 28th beat, counting input, padding and flush beats, that follows beat ``q`` of row
``y``\+2 (an internal row for the last two output rows).

Frame flush
~~~~~~~~~~~

After the beat with ``pix_in_eof``, the block runs a frame flush. It generates two
internal rows, ``HEIGHT`` and ``HEIGHT``\+1, which produce output rows ``HEIGHT``-2
and ``HEIGHT``-1. The first internal row starts one measured line period after the
first beat of the last input row, and the second one line period after the first.
The measured line period is the number of cycles from the first beat of row
``HEIGHT``-2 to the first beat of row ``HEIGHT``-1, and saturates at 65,535 cycles.
Internal rows run at one beat per cycle. If the last input row ends one measured
line period or more after its first beat, the first internal row starts in the cycle
after the ``pix_in_eof`` beat. The flush ends with the output beat that carries
``pix_out_eof``. Clearing ``ENABLE`` during the flush does not stop it.

The next ``pix_in_sof`` is accepted from the cycle after ``pix_out_eof``. Any beat
that arrives from the cycle after the ``pix_in_eof`` beat up to and including the
``pix_out_eof`` cycle is dropped and sets the sticky error ``FLUSH_INPUT``. The input
is then ignored until a beat with ``pix_in_sof`` arrives after the flush has ended.
For a DMA that sends lines on consecutive cycles, the next ``pix_in_sof`` must come at
least two line periods plus ``LATENCY_EXCESS`` + 1 cycles after the ``pix_in_eof``
beat.

Enable and frame start
~~~~~~~~~~~~~~~~~~~~~~

A beat with ``pix_in_sof`` starts a frame only while ``CONTROL.ENABLE`` is 1. The frame
takes the committed register set (see `Staging and commit`_) at the end of the cycle
after that beat. While ``ENABLE`` is 0, every input beat is ignored and no error is
set. Clearing ``ENABLE`` during a frame abandons it (see `Abandoned frames`_) without
an error. A write to ``CONTROL`` acts from the beat in the first cycle of its B
response on.

Errors
~~~~~~

The sticky bits of the ``ERROR`` register record the following events while
``ENABLE`` is 1. Each is set at the end of the cycle after the one in which its beat is
on the pins, and stays set until software clears it. A write clears its bits before its
B response. Where a clear and a new event of a bit meet at one ``clk`` edge, the bit
stays set.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Event
   * - 0
     - ``MARKER``
     - During a frame: a beat with ``pix_in_sof`` that is not the frame's first beat,
       ``pix_in_eol`` on a beat that does not end a row or its absence on one that does,
       ``pix_in_eof`` on a beat that does not end the last row or its absence on the one
       that does. Outside a frame (``ENABLE`` set, no flush running): a beat without
       ``pix_in_sof``.
   * - 1
     - ``FLUSH_INPUT``
     - A beat during the frame flush, ``pix_in_sof`` included

A marker error abandons the frame. A beat with ``pix_in_sof`` during a frame sets
``MARKER``, abandons the frame and starts a new one with that beat. A beat with
``pix_in_sof`` that also carries ``pix_in_eol`` or ``pix_in_eof`` starts a frame (it
counts in ``FRAME_COUNT`` and takes the committed set) and abandons it at once with
``MARKER``. A beat without ``pix_in_sof`` outside a frame is ignored. While ``ENABLE``
is 0 no error is set.

Abandoned frames
~~~~~~~~~~~~~~~~

A frame is abandoned by a marker error, or by clearing ``ENABLE``. From the second
cycle after the beat that abandons it, the block sends no output beat of that frame,
and no frame flush runs. For a write that clears ``ENABLE``, the cycle of that beat is
the first cycle of the B response, whether or not a beat is on the pins then. The
frame stops counting as active for table access when ``STATUS.FRAME_ACTIVE`` falls
(see `Registers`_). The input is ignored until the next beat with ``pix_in_sof``, which
starts a new frame. Output beats of an abandoned frame
that were already sent are not withdrawn; the frame has no ``pix_out_eof``.

Register port
-------------

The register port is an AXI4-Lite subordinate with 32-bit data and a 12-bit byte
address. It serves one transfer at a time. The port chooses its next transfer at the
first ``reg_clk`` edge at which it is idle: the write if ``axi_awvalid`` and
``axi_wvalid`` are both high there, else the read. The address and data of a write are
accepted together, in the cycle in which both valids are high. A read is accepted at
the ``reg_clk`` edge ``A`` at which ``axi_arvalid`` and ``axi_arready`` are high, and
returns the value that the register holds in cycle ``A`` + 2. A response waits for
``axi_bready`` or ``axi_rready`` as AXI requires. A response is OKAY unless the table
below says otherwise.

An address that no register decodes returns SLVERR: a read gives 0 and a write changes
nothing. A write to a read-only register is ignored and returns OKAY. A write to a
write-only register acts only on the bytes whose strobe is set; other registers are
written byte by byte as ``axi_wstrb`` gives.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 31:0
     - 0x44505203
     - Block identifier (31:8) and version (7:0); 0x44505201 in release 1.0,
       0x44505202 in releases 1.1 and 1.2, 0x44505203 in release 1.3 and in the
       900 MHz grade (release 1.4), which has release 1.3's function, and
       0x44505204 in the wide-stripe part (release 1.7, see `Wide-stripe part`_). From release 1.2
       on, bits 7:0 can be changed by a metal-only release (Plan, Spare cells). The
       version names the function, not the part: a later metal-only change on either
       part takes the next number that neither part has used
   * - 0x004
     - ``CONTROL``
     - RW
     - 0 ``ENABLE``
     - 0
     - Accept frames
   * - 0x008
     - ``COMMIT``
     - WO
     - 0 ``COMMIT``
     -
     - Writing 1 commits the staged set; SLVERR if the set is refused
   * - 0x00C
     - ``STATUS``
     - RO
     - 0 ``COMMIT_PENDING``, 1 ``FRAME_ACTIVE``, 2 ``FLUSH_ACTIVE``, 3
       ``COUNT_READY``
     - 0
     - See below; bit 3 from release 1.3 (see `Count ready`_)
   * - 0x010
     - ``ERROR``
     - W1C
     - 0 ``MARKER``, 1 ``FLUSH_INPUT``
     - 0
     - Sticky errors; writing 1 clears a bit
   * - 0x014
     - ``FRAME_COUNT``
     - RO
     - 15:0
     - 0
     - Frames started since reset, wrapping. A frame counts at the end of the cycle
       after its ``pix_in_sof`` beat
   * - 0x020
     - ``FIRST_COLUMN``
     - RW, staged
     - 12:0
     - 0
     - Sensor column of the stripe's first pixel, even
   * - 0x024
     - ``WIDTH``
     - RW, staged
     - 9:0
     - 64
     - Columns, even, 64 to 512
   * - 0x028
     - ``HEIGHT``
     - RW, staged
     - 15:0
     - 4
     - Rows, even, 4 to 65,534
   * - 0x02C
     - ``DISPARITY_THRESHOLD``
     - RW, staged
     - 3:0
     - 2
     - Smallest disparity magnitude that can flag a quad
   * - 0x030
     - ``CONFIDENCE``
     - RW, staged
     - 3:0 ``THRESHOLD``, 11:8 ``SHIFT``
     - 4, 4
     - Smallest confidence that can flag a quad, and the confidence scale
   * - 0x034
     - ``FILTER``
     - RW, staged
     - 15:0 ``EPSILON``, 20:16 ``BLEND``
     - 256, 16
     - Filter regularization, and blend weight 0 to 16
   * - 0x040
     - ``TABLE_POINT``
     - RW
     - 8:0
     - 0
     - Table point for the next table command
   * - 0x044 to 0x050
     - ``TABLE_DATA0`` to ``TABLE_DATA3``
     - RW
     - 31:0
     - 0
     - The point's eight gain fields, two per register
   * - 0x054
     - ``TABLE_COMMAND``
     - WO
     - 0 ``WRITE``, 1 ``READ``
     -
     - Writes or reads the point; SLVERR during a frame
   * - 0x060
     - ``ACTIVE_FIRST_COLUMN``
     - RO
     - 12:0
     - 0
     - The geometry that the current or last frame uses
   * - 0x064
     - ``ACTIVE_WIDTH``
     - RO
     - 9:0
     - 64
     -
   * - 0x068
     - ``ACTIVE_HEIGHT``
     - RO
     - 15:0
     - 4
     -
   * - 0x06C
     - ``DEFOCUS_COUNT``
     - RO
     - 22:0
     - 0
     - Quads flagged as defocused in the last completed frame (from release 1.1, see
       `Defocused-quad count`_)

Read-only and unused bits, and write-only registers, read as 0. Staged registers read
back the staged value.

``STATUS.FRAME_ACTIVE`` rises within two cycles after a frame's first beat is on the
pins. It falls at the end of the fourth cycle after the frame's last beat, or of the
third cycle after the beat that abandons it. A frame whose first beat abandons it
(``pix_in_sof`` with ``pix_in_eol`` or ``pix_in_eof``) does not raise it.
``STATUS.FLUSH_ACTIVE`` rises within two cycles after the ``pix_in_eof`` beat is on the
pins and falls in the cycle after ``pix_out_eof``.

Defocused-quad count
~~~~~~~~~~~~~~~~~~~~

``DEFOCUS_COUNT`` is added in release 1.1, so that autofocus firmware can judge focus
once a frame without reading the output stream. It gives the number of quads of the
last completed frame whose ``FLAG(j, q)`` (Processing document, Disparity search) is 1.

* Every quad of the frame counts once, those searched during the flush rows included.
  A quad counts at the advance in which its search result is stored, whatever beat
  carries it then (a live, padding or flush beat), so the count does not depend on
  gaps inside lines or on line blanking. Nothing else counts.
* A frame completes with its ``pix_out_eof`` beat. Let ``E`` be the rising ``clk``
  edge that ends the cycle in which ``pix_out_eof`` is high. ``DEFOCUS_COUNT`` takes
  the frame's count at ``E``. A read whose request is accepted (``axi_arvalid`` and
  ``axi_arready`` high at a ``reg_clk`` edge) at the ``clk`` edge before ``E`` or
  later returns the new count; a read accepted two or more ``clk`` cycles before
  ``E`` returns the previous value. Until the next frame completes, every read
  returns the same value.
* A frame that is abandoned (a marker error, or ``ENABLE`` cleared before the flush
  starts) leaves ``DEFOCUS_COUNT`` unchanged, and its quads never reach it. Clearing
  ``ENABLE`` during the flush does not stop the flush, so that frame completes and its
  count is taken.
* ``rst_n`` clears it to 0. A frame has at most 256 x 32,767 = 8,388,352 quads (512
  columns, 65,534 rows), below 2\ :sup:`23`, so the count never wraps or saturates.
  Bits 31:23 read 0.
* A write is ignored and returns OKAY, as for every read-only register.

The count lives in the ``clk`` domain with the other datapath state, and the register
port reads it as a level, timed as one ``clk`` cycle like every other path between the
two clocks.

Count ready
~~~~~~~~~~~

``STATUS.COUNT_READY`` is added in release 1.3. It is 1 while ``DEFOCUS_COUNT`` holds
a completed frame's count that no read of ``DEFOCUS_COUNT`` has returned, so that
firmware can tell a new count from an old one. Two frames can give the same count, and
``FRAME_COUNT`` counts frames started, not completed.

* It is set at edge ``E`` of every completed frame (see `Defocused-quad count`_),
  whatever the count. A count of 0 and a count equal to the previous one set it too.
* A read of ``DEFOCUS_COUNT`` that returns the new count clears it. A read that
  returns the previous count leaves it set. After any read of ``DEFOCUS_COUNT``,
  ``COUNT_READY`` is therefore 1 exactly when a frame has completed after the returned
  count was taken. Where a set and a clear meet at one ``clk`` edge, the set wins.
* Reads of other registers, every write (``STATUS`` and ``DEFOCUS_COUNT`` are read-only,
  so a write to them is ignored and returns OKAY), an abandoned frame, and clearing
  ``ENABLE`` before the flush starts leave it unchanged. A frame whose flush completes
  after ``ENABLE`` is cleared sets it.
* ``rst_n`` clears it. A read of ``STATUS`` that executes while ``rst_n`` is applied
  returns 0 in every bit, bit 3 included.
* Two frames that complete with no read of ``DEFOCUS_COUNT`` between them leave it set,
  and ``DEFOCUS_COUNT`` holds the later count. The earlier count is lost, and no bit
  records the loss, so firmware must read ``DEFOCUS_COUNT`` once a frame.

The flag lives in the ``clk`` domain beside ``DEFOCUS_COUNT``. A read accepted at
``reg_clk`` edge ``A`` returns the value of cycle ``A`` + 2 (see `Register port`_), and
its clear acts at edges ``A`` + 1 and ``A`` + 2. A frame whose ``E`` falls on either of
those edges therefore wins over the clear. The outcome of a
read accepted ``k`` ``clk`` cycles after ``E`` (``A`` = ``E`` + ``k``) is the same on
both phases of ``reg_clk``:

.. list-table::
   :header-rows: 1

   * - ``k``
     - ``DEFOCUS_COUNT`` read returns
     - ``COUNT_READY`` after the read
     - ``STATUS`` read returns bit 3
   * - -3 or earlier
     - previous count
     - 1, set at ``E``
     - value before ``E``
   * - -2
     - previous count
     - 1, set at ``E``, which wins over the clear at ``A`` + 2
     - value before ``E``
   * - -1
     - new count
     - 0, set at ``E`` = ``A`` + 1, cleared at ``A`` + 2
     - 1
   * - 0 or later
     - new count
     - 0
     - 1, unless a read of ``DEFOCUS_COUNT`` after ``E`` has cleared it

A typical interrupt-free loop polls ``STATUS`` until ``COUNT_READY`` is 1, then reads
``DEFOCUS_COUNT``. The flag is then 0 unless another frame completed after that read
was accepted, in which case the next poll finds it set again with the newer count.

Staging and commit
~~~~~~~~~~~~~~~~~~

The geometry (``FIRST_COLUMN``, ``WIDTH``, ``HEIGHT``), the thresholds
(``DISPARITY_THRESHOLD``, ``CONFIDENCE``) and ``FILTER`` are staged. A write changes
only the staged copy. Writing 1 to ``COMMIT`` checks the staged set and, if it is
legal, copies it into the committed set and sets ``COMMIT_PENDING``. The next frame
start copies the committed set into the active set, which the datapath uses, and
clears ``COMMIT_PENDING``, both at the end of the cycle after the ``pix_in_sof``
beat. A frame start with ``COMMIT_PENDING`` clear keeps the active set. Staged writes
after a commit change nothing that the next frame uses, until they are committed.

A commit is refused with SLVERR, and changes nothing, if ``FIRST_COLUMN`` is odd,
``WIDTH`` is odd or outside 64 to 512, ``HEIGHT`` is odd or below 4,
``FIRST_COLUMN`` plus ``WIDTH`` is over 8,192, or ``BLEND`` is over 16.

Where a commit and a frame start meet:

* A commit whose B response was sent before the ``pix_in_sof`` beat's cycle is taken
  by that frame.
* A commit that takes effect at the same ``clk`` edge as that copy is not taken by
  that frame. The frame takes the set that was committed before, if any, and the new
  commit stays pending for the next frame.
* A commit after that edge is pending for the next frame.

Because the commit takes effect in the core clock domain one or two ``clk`` cycles
before its B response, software must not rely on which frame takes a commit sent
within a few cycles of a frame start; it reads ``COMMIT_PENDING`` and
``FRAME_COUNT`` to find out.

Shading table access
~~~~~~~~~~~~~~~~~~~~

The shading table has 512 points. Point ``k`` holds eight 16-bit gain fields; field
``f`` = 2 x Bayer position + half (see the Processing document) sits in bits
``16(f mod 2)``\+15 to ``16(f mod 2)`` of ``TABLE_DATA(f div 2)``.

Writing ``TABLE_COMMAND`` with ``WRITE`` set stores ``TABLE_DATA0`` to ``TABLE_DATA3``
into point ``TABLE_POINT``. Writing it with ``READ`` set loads the point into
``TABLE_DATA0`` to ``TABLE_DATA3``. The B response is sent once the access has
completed, so a read of ``TABLE_DATA`` after it returns the point. A write with
``axi_wstrb[0]`` low or with neither bit set is no command and returns OKAY, also
during a frame. Otherwise, both bits set returns SLVERR and does nothing.

A table command accepted at ``reg_clk`` edge ``A`` is executed in cycle ``A`` + 3, one
cycle after the one whose value a read accepted at ``A`` returns. It returns SLVERR,
and changes neither the table nor ``TABLE_DATA``, if ``FRAME_ACTIVE`` is 1 in that
cycle or the ``pix_in_sof`` beat of a starting frame is in cycle ``A`` + 2. It is
executed once, whatever the phase of ``reg_clk``.
Padding and flush beats never read the table, so table access during a frame flush
succeeds. The table contents are undefined after power-up and kept through reset.

The low-power part (release 1.6) reads each half of the table only on the first beat
of a row and on the beats where that half's address changes, and uses the word it
holds for the other beats. This is internal and changes nothing at the ports: table
commands between frames, their responses, ``TABLE_DATA`` and every output pixel are as
above, since the first beat of each row reads again after any table command or reset.

Register clock
--------------

``reg_clk`` is ``clk`` passed through a clock gate whose enable toggles every cycle,
so ``reg_clk`` has a rising edge at every second rising edge of ``clk``.
``reg_clk_phase`` is that enable, taken from a register: it is high in every ``clk``
cycle that ends with a rising edge of ``reg_clk``. The SoC gates its AXI clock (400 MHz
with the 800 MHz part, 450 MHz with the 900 MHz grade) from the same clock spine with
``reg_clk_phase``, so both sides of the register port see the same edges.

The two clocks are synchronous, and every path between them is timed as one ``clk``
cycle. All state that the datapath sets or uses (the committed and active sets, the
errors, the frame count and the table access) is in the ``clk`` domain. The register
port reads it as levels, and passes each command (commit, error clear, table command)
by a toggle that the core domain acknowledges, so each acts exactly once.

Reset
-----

``rst_n`` resets the whole block, both clock domains together; there is no reset of
one domain alone. It is synchronous and must be held low for at least 8 ``clk``
cycles. It is registered once next to its pin, and that register resets the rest, so
the reset takes effect one cycle after ``rst_n`` falls and ends one cycle after it
rises.

While the reset acts, the clock gate of ``reg_clk`` is held open, so ``reg_clk``
follows ``clk`` and the register port is reset too. During reset the outputs are:

.. list-table::
   :header-rows: 1

   * - Output
     - Value
   * - ``pix_out_valid``, ``pix_out_sof``, ``pix_out_eol``, ``pix_out_eof``
     - 0
   * - ``pix_out_data``
     - undefined
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid``
     - 0
   * - ``axi_bresp``, ``axi_rresp``, ``axi_rdata``
     - 0
   * - ``reg_clk_phase``
     - 1
   * - ``scan_out``
     - undefined (scan chain contents)

No port accepts a transfer while the logic behind it is in reset: no beat is taken,
and the AXI ready signals are low.

Let ``e0`` be the last ``clk`` edge at which ``rst_n`` is sampled low, and ``e1``,
``e2`` and so on the edges after it. The block leaves reset at ``e1``. ``reg_clk`` has
rising edges at ``e1``, ``e3``, ``e5`` and so on, so its first two edges out of reset
are two ``clk`` periods apart (2.5 ns in the 800 MHz part, 2.222 ns in the 900 MHz
grade); ``reg_clk_phase`` is low in the cycle that ends at ``e2`` and
alternates from there. ``e3`` is the first ``reg_clk`` edge at which the register port
is out of reset. Its ready outputs are registered, so they are low up to ``e3`` and the
first transfer can be accepted at ``e5``. A master may present a transfer from ``e1`` on;
it waits for the ready signals as AXI requires. The pixel input takes beats sampled at
``e2`` or later (``ENABLE`` resets to 0, so in practice the first frame follows a
register write).

A reset in the middle of a transfer ends it: a pending AXI response is dropped, and the
frame in progress is abandoned with no further output. The AXI master must be reset
together with the block (see the Integration notes). The shading table contents are
kept; the line buffers' contents are not used after reset until rewritten.

Scan
----

In shift mode (``scan_en`` high, ``clk`` at up to 100 MHz) the block's registers form
8 chains from ``scan_in[i]`` to ``scan_out[i]``. The chains are balanced within one
register. The scan flops' output inverts, so a chain passes an even or odd number of
inversions as the Plan's scan table gives. ``scan_en`` must be low and stable in
functional operation.

Wide-stripe part
----------------

The wide-stripe part (release 1.7) takes stripes of up to 1,024 columns. Its ports,
streams, markers, errors, register port, shading table, resets and scan are release
1.6's. The table lists every field and rule that differs. A stripe of 512 columns or
less behaves exactly as in release 1.6, apart from ``ID``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.6
     - Wide-stripe part
   * - ``WIDTH`` (0x024), ``ACTIVE_WIDTH`` (0x064)
     - bits 9:0, even, 64 to 512
     - bits 10:0, even, 64 to 1,024; bits 31:11 read 0
   * - Commit refused
     - ``WIDTH`` odd or outside 64 to 512
     - ``WIDTH`` odd or outside 64 to 1,024; the other rules are unchanged, so
       ``FIRST_COLUMN`` plus ``WIDTH`` is still at most 8,192
   * - ``DEFOCUS_COUNT`` (0x06C)
     - bits 22:0
     - bits 23:0; bits 31:24 read 0
   * - ``ID`` (0x000)
     - 0x44505203
     - 0x44505204
   * - Latency
     - two line periods plus 31 cycles
     - two line periods plus 31 cycles, where a line is ``WIDTH``/2 beats

A frame has at most 512 x 32,767 = 16,776,704 quads (1,024 columns, 65,534 rows),
which is above 2\ :sup:`23` and below 2\ :sup:`24`, so ``DEFOCUS_COUNT`` is one bit
wider and still never wraps or saturates. A row of 1,024 columns makes 32 or 33 reads
of each half of the shading table, as the low-power part's rule gives, and nothing of
it is seen at the ports.

Processing
==========

This document defines every output bit of Cottbus-DPR from the input frame, the active
register set and the shading table. The reference model implements it line for line,
and the testbench compares the block against the model. All arithmetic is on unsigned
integers unless a value is called signed. ``>>`` is a shift right that rounds toward
minus infinity, also on signed values.

Notation
--------

The frame has ``H`` rows and ``W`` columns (the active ``HEIGHT`` and ``WIDTH``), and
``Q`` = ``W``/2 column pairs, one per beat. Pixel ``(y, x)`` is at row ``y`` and stripe
column ``x``. Its left and right half values are ``inL(y, x)`` and ``inR(y, x)``, 12 bits
each. Its Bayer position is ``pos(y, x)`` = 2 x (``y`` mod 2) + (``x`` mod 2).

A quad is the 2 x 2 block of pixels at rows ``2j`` and ``2j+1`` and columns ``2i`` and
``2i+1``; ``j`` is its quad row and ``i`` its quad column. Quad column ``i`` is also
beat ``i`` of a row. ``J`` = ``H``/2 is the number of quad rows.

``NUM_DISPARITIES`` is a design parameter (odd, 9 to 17, 17 in this design), and
``M`` = (``NUM_DISPARITIES`` - 1)/2. The candidate disparities are ``d`` = -``M`` to
``M``.

Shading
-------

Each half value is multiplied by a gain that depends on the sensor column, the Bayer
position and the half. The gains come from the 512-point table at a pitch of 16 sensor
columns.

For pixel ``(y, x)``, the sensor column is ``c`` = ``FIRST_COLUMN`` + ``x``, the table
point is ``k`` = ``c`` >> 4 and the fraction is ``f`` = ``c`` mod 16. The next point is
``k1`` = ``k`` + 1, or 511 when ``k`` is 511. For half ``h`` (0 left, 1 right) the field
is ``fd`` = 2 x ``pos(y, x)`` + ``h``, and ``g(k, fd)`` is bits 11:0 of that field of point
``k``, a gain in U1.11 format. Bits 15:12 of a field are stored but not used.

::

    G = (g(k, fd) * (16 - f) + g(k1, fd) * f + 8) >> 4          12 bits
    S = (half * G + 1024) >> 11                                  13 bits

``S`` cannot exceed 8,188, so no clamp is needed. ``SL(y, x)`` and ``SR(y, x)`` are the
shaded left and right halves. The summed pixel is ``P(y, x)`` = ``SL(y, x)`` +
``SR(y, x)``, 14 bits.

Disparity search
----------------

The search finds, for every quad, the horizontal shift between its left and right
halves. Quad luma is the mean of the four shaded halves of one side:

::

    YL(j, i) = (SL(2j, 2i) + SL(2j, 2i+1) + SL(2j+1, 2i) + SL(2j+1, 2i+1)) >> 2
    YR(j, i) = the same with SR                                  13 bits each

The search for quad row ``j`` compares quad rows ``j``-1 and ``j``. For ``j`` = 0, quad
row -1 is replaced by quad row 0. A right-half column outside the stripe is replaced by
the nearest edge column: ``e(n)`` = min(max(``n``, 0), ``Q``-1). The cost of quad column
``i`` at disparity ``d`` is

::

    C(j, i, d) = |YL(j-1, i) - YR(j-1, e(i+d))| + |YL(j, i) - YR(j, e(i+d))|   14 bits

and the sum of absolute differences of quad ``(j, q)`` is taken over a window of eight
quad columns, ``q``-4 to ``q``\+3, cut at the stripe's sides:

::

    SAD(j, q, d) = sum of C(j, i, d) for i = max(0, q-4) to min(Q-1, q+3)   17 bits

The chosen disparity ``D(j, q)`` is the ``d`` with the smallest ``SAD``. Where several
share the smallest value, the one that comes first in the order 0, -1, +1, -2, +2, and
so on to -``M``, +``M`` is chosen. The confidence is how much better that disparity is
than none:

::

    CONF(j, q) = min(15, (SAD(j, q, 0) - SAD(j, q, D(j, q))) >> CONFIDENCE.SHIFT)

and the quad is flagged as defocused where

::

    FLAG(j, q) = |D(j, q)| >= DISPARITY_THRESHOLD  and  CONF(j, q) >= CONFIDENCE.THRESHOLD

Reconstruction
--------------

Every pixel is filtered over its 3 x 3 neighbourhood of the same Bayer color, which is
the pixels ``(y+2a, x+2b)`` for ``a`` and ``b`` in -1, 0, 1. A neighbour row outside the
frame is replaced by row ``y`` and a neighbour column outside the stripe by column
``x``, each axis on its own. This mirrors the frame at the quad level, so a neighbour
keeps the pixel's Bayer position. The nine summed pixels ``P0`` to ``P8`` of the
neighbourhood are the guide and the input of a one-pass guided filter, and ``Pc`` =
``P(y, x)`` is the centre.

::

    gk = Pk >> 4                                                 10 bits each
    s1 = g0 + ... + g8                                           14 bits
    s2 = g0*g0 + ... + g8*g8                                     24 bits
    V  = 9*s2 - s1*s1                                            27 bits, never negative
    N  = V + FILTER.EPSILON                                      27 bits

``V`` is 81 times the variance of the coarse values ``gk``. The ratio ``a`` = ``V``/``N``
is taken with a reciprocal table of 64 entries. If ``N`` is 0, ``a`` is 0. Otherwise,
with ``n`` the position of the highest set bit of ``N`` (0 to 26):

::

    m = N >> (n-6)   if n >= 6, else N << (6-n)                  64 to 127
    v = V >> (n-6)   if n >= 6, else V << (6-n)                  0 to 127
    R(m) = (32768 + m) div (2m)                                  129 to 256, the table
    a = min(256, (v * R(m)) >> 6)                                9 bits, 256 is 1.0

The filter output moves the centre toward the neighbourhood mean by 1 - ``a``:

::

    mean = ((P0 + ... + P8) * 7282 + 32768) >> 16                14 bits
    F    = mean + ((a * (Pc - mean)) >> 8)                       14 bits, signed product

``F`` lies between ``mean`` and ``Pc``, so it needs no clamp.

Output
------

Each output pixel carries the confidence of its quad, ``CONF(y div 2, x div 2)``. Its
value is the summed pixel, blended with the filter output where its quad is flagged:

::

    O = (Pc * (16 - B) + F * B + 8) >> 4    where FLAG(y div 2, x div 2), B = FILTER.BLEND
    O = Pc                                  elsewhere

``pix_out_data`` of output beat ``q`` of row ``y`` is {``CONF``, ``O(y, 2q+1)``, ``CONF``,
``O(y, 2q)``}.

Stripes
-------

A sensor row wider than the block's stripe is processed as several stripes, each a
frame of its own with its own ``FIRST_COLUMN``. Outputs near a stripe's sides use the
edge rules above, so they differ from what a wider stripe would give. Output quad ``q``
depends on input quads ``q``-12 to ``q``\+11 and on nothing further out: its flag and
confidence use ``YL`` over the window ``q``-4 to ``q``\+3 and ``YR`` over that window
shifted by ``d`` = -8 to +8, and reconstruction takes neighbours one quad away on each
side, which lies inside that range. A quad is therefore exact when 12 quads (24
columns) of the stripe lie to its left and 11 quads (22 columns) to its right, and two
neighbouring stripes must overlap by 46 columns, which the readout reads twice.

A stripe of ``W`` columns then gives ``W`` - 46 exact columns, ``W`` - 22 at the
sensor's left end and ``W`` - 24 at its right end. An 8,192-column sensor needs 18
stripes of 512 columns (490 + 16 x 466 + 488 >= 8,192), with 17 overlaps or 782
re-read columns per row (9.5%), and 9 stripes of 1,024 columns (1,002 + 7 x 978 +
1,000 >= 8,192), with 8 overlaps or 368 re-read columns per row (4.5%). Stripes of up
to 1,024 columns (the wide-stripe part, release 1.7) therefore halve the ISP's passes
per frame and cut the re-read columns from 782 to 368 per row.

Worst paths of the final layout
===============================

The tables below are the ten worst setup paths in ``func`` at SS and the five worst
hold paths of each mode at FF, one path to an endpoint, on the final layout. ``make worst-paths`` wrote them: it times the
routed DEF on the sign-off parasitics with each mode's constraints, one OpenROAD
session for each mode and corner, and ``scripts/worst_paths.py`` tabulates the reports.
Cell delay is the sum of the cell arcs of the data path, from the launch register's
clock pin to the endpoint, and wire delay the sum of the net arcs. The clock columns
are the late (setup) or early (hold) arrivals at the launch and capture clock pins.

The tables were written by ``make worst-paths`` in the clean-checkout ``make signoff``
of the release commit b4d87c9 and are copied here unchanged.

Paths
-----

Setup, func, SS
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack ps
     - Start
     - End
     - Units crossed
     - Cells
     - Cell ps
     - Wire ps
     - Launch clock ps
     - Capture clock ps
     - Slowest cell
   * - 107.3
     - ``u_shading.pixels5[14]$_DFFE_PP_``
     - ``u_shading.shaded6[25]$_DFFE_PP_``
     - u_shading
     - 23
     - 1038.0
     - 3.9
     - 241.5
     - 1446.0
     - SDFHx1_ASAP7_75t_L 83.2
   * - 107.4
     - ``u_shading.pixels5[3]$_DFFE_PP_``
     - ``u_shading.shaded6[12]$_DFFE_PP_``
     - u_shading
     - 22
     - 1044.4
     - 3.8
     - 238.1
     - 1447.1
     - FAx1_ASAP7_75t_R 118.7
   * - 120.5
     - ``u_disparity.left_lower[105]$_DFFE_PP_``
     - ``u_disparity.cost_enter[26]$_DFFE_PP_``
     - u_disparity, repair buffer, u_disparity
     - 23
     - 1005.8
     - 15.0
     - 245.1
     - 1446.3
     - SDFHx4_ASAP7_75t_L 97.9
   * - 122.4
     - ``u_disparity.left_lower[105]$_DFFE_PP_``
     - ``u_disparity.cost_enter[25]$_DFFE_PP_``
     - u_disparity, repair buffer, u_disparity
     - 23
     - 1004.4
     - 15.0
     - 245.1
     - 1446.4
     - SDFHx4_ASAP7_75t_L 97.9
   * - 123.6
     - ``u_shading.pixels5[14]$_DFFE_PP_``
     - ``u_shading.shaded6[23]$_DFFE_PP_``
     - u_shading
     - 23
     - 1023.1
     - 3.7
     - 241.5
     - 1446.0
     - SDFHx1_ASAP7_75t_L 83.2
   * - 124.0
     - ``u_shading.next_gain4[36]$_DFFE_PP_``
     - ``u_shading.gain5[47]$_DFFE_PP_``
     - u_shading
     - 23
     - 1045.6
     - 2.2
     - 239.1
     - 1451.3
     - FAx1_ASAP7_75t_L 115.4
   * - 124.5
     - ``u_disparity.left_upper[208]$_DFFE_PP_``
     - ``u_disparity.cost_leave[180]$_DFFE_PP_``
     - u_disparity, repair buffer, u_disparity
     - 27
     - 1023.5
     - 17.4
     - 236.8
     - 1449.6
     - SDFHx2_ASAP7_75t_L 79.5
   * - 124.5
     - ``u_disparity.left_lower[210]$_DFFE_PP_``
     - ``u_disparity.cost_leave[222]$_DFFE_PP_``
     - u_disparity
     - 24
     - 1011.5
     - 14.5
     - 243.7
     - 1448.2
     - SDFHx3_ASAP7_75t_L 118.2
   * - 124.9
     - ``u_shading.pixels5[26]$_DFFE_PP_``
     - ``u_shading.shaded6[38]$_DFFE_PP_``
     - u_shading
     - 23
     - 1022.8
     - 6.3
     - 237.2
     - 1444.8
     - SDFHx2_ASAP7_75t_L 96.7
   * - 126.6
     - ``u_disparity.left_lower[105]$_DFFE_PP_``
     - ``u_disparity.cost_enter[10]$_DFFE_PP_``
     - u_disparity, repair buffer, u_disparity
     - 24
     - 998.9
     - 15.4
     - 245.1
     - 1446.2
     - SDFHx4_ASAP7_75t_L 97.9

Hold, func, FF
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack ps
     - Start
     - End
     - Units crossed
     - Cells
     - Cell ps
     - Wire ps
     - Launch clock ps
     - Capture clock ps
     - Slowest cell
   * - 6.9
     - ``u_line_buffer.tail_q[8]$_DFFE_PP_``
     - ``u_line_buffer.tail_q[20]$_DFFE_PP_``
     - u_line_buffer
     - 1
     - 35.1
     - 0.0
     - 120.0
     - 153.8
     - SDFHx1_ASAP7_75t_R 35.1
   * - 7.0
     - ``u_line_buffer.tail_q[7]$_DFFE_PP_``
     - ``u_line_buffer.tail_q[23]$_DFFE_PP_``
     - u_line_buffer
     - 1
     - 35.2
     - 0.1
     - 120.0
     - 153.8
     - SDFHx1_ASAP7_75t_R 35.2
   * - 7.5
     - ``u_clock_divider.enable_q$_SDFF_PP1_``
     - ``u_stream.pixels1[8]$_DFFE_PP_``
     - u_clock_divider, u_stream
     - 1
     - 35.7
     - 0.0
     - 121.8
     - 149.9
     - SDFHx1_ASAP7_75t_R 35.7
   * - 8.0
     - ``u_disparity.cost_leave[178]$_DFFE_PP_``
     - ``u_disparity.cost_leave[180]$_DFFE_PP_``
     - u_disparity
     - 1
     - 35.5
     - 0.1
     - 122.3
     - 149.9
     - SDFHx1_ASAP7_75t_R 35.5
   * - 8.4
     - ``u_reconstruction.g_pixel[0].u_filter.first_columns[1]$_DFFE_PP_``
     - ``u_reconstruction.g_pixel[0].u_filter.coarse_columns[9]$_DFFE_PP_``
     - u_reconstruction
     - 1
     - 30.6
     - 0.1
     - 124.2
     - 146.6
     - SDFHx1_ASAP7_75t_L 30.6

Hold, shift, FF
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack ps
     - Start
     - End
     - Units crossed
     - Cells
     - Cell ps
     - Wire ps
     - Launch clock ps
     - Capture clock ps
     - Slowest cell
   * - 6.9
     - ``u_line_buffer.tail_q[8]$_DFFE_PP_``
     - ``u_line_buffer.tail_q[20]$_DFFE_PP_``
     - u_line_buffer
     - 1
     - 35.1
     - 0.0
     - 120.0
     - 153.8
     - SDFHx1_ASAP7_75t_R 35.1
   * - 7.0
     - ``u_line_buffer.tail_q[7]$_DFFE_PP_``
     - ``u_line_buffer.tail_q[23]$_DFFE_PP_``
     - u_line_buffer
     - 1
     - 35.2
     - 0.1
     - 120.0
     - 153.8
     - SDFHx1_ASAP7_75t_R 35.2
   * - 7.5
     - ``u_clock_divider.enable_q$_SDFF_PP1_``
     - ``u_stream.pixels1[8]$_DFFE_PP_``
     - u_clock_divider, u_stream
     - 1
     - 35.7
     - 0.0
     - 121.8
     - 149.9
     - SDFHx1_ASAP7_75t_R 35.7
   * - 8.0
     - ``u_disparity.cost_leave[178]$_DFFE_PP_``
     - ``u_disparity.cost_leave[180]$_DFFE_PP_``
     - u_disparity
     - 1
     - 35.5
     - 0.1
     - 122.3
     - 149.9
     - SDFHx1_ASAP7_75t_R 35.5
   * - 8.4
     - ``u_reconstruction.g_pixel[0].u_filter.first_columns[1]$_DFFE_PP_``
     - ``u_reconstruction.g_pixel[0].u_filter.coarse_columns[9]$_DFFE_PP_``
     - u_reconstruction
     - 1
     - 30.6
     - 0.1
     - 124.2
     - 146.6
     - SDFHx1_ASAP7_75t_L 30.6

What limits the setup paths
---------------------------

Every one of the ten paths stays inside one unit, is made of cells, and spends under
2% of its time in wires. None runs from an SRAM or through the argmin tree. Those
paths have more slack, because the SRAM read data are captured in the wrappers
before use and the argmin is split over two stages.

* ``u_shading``, ``pixels5`` to ``shaded6`` (6 of the 10): the 12 x 12 multiplier that
  applies the interpolated gain to a half value. About 23 cells deep: the partial
  products (AND2 and AO21 with fanouts of 5 to 9 on the pixel bits), a carry-save tree
  of FAx1 cells at 40 to 70 ps each, and the final adder of MAJx2, AOI and XOR cells.
* ``u_shading``, ``next_gain4`` and ``point_gain4`` to ``gain5``: the gain interpolation
  between two table points, a small multiply by the column fraction followed by a
  carry chain. One FAx1 sum output driving five loads costs 115 ps.
* ``u_disparity``, ``left_lower`` and ``left_upper`` to ``cost_enter`` and
  ``cost_leave``: the absolute difference of the quad luma that enters or leaves the
  running SAD. The line-buffer word fans out to all 17 candidates right after the read
  (the launch register drives 16 loads and a repair buffer 6 more), then a subtract,
  a sign select that drives 14 loads, and the add into the window cost.

What would change first for a faster speed grade
------------------------------------------------

The limit is logic depth in the shading multipliers, so the first change would be an
extra pipeline stage there: split each 12 x 12 multiplication after the carry-save
tree, and the gain interpolation after its multiply. That adds one cycle of latency to
the shading unit (within the 40-cycle latency excess, which stands at 31) and two
carry-save vectors of registers to each multiplier. The absolute differences of the
search come next: their inputs can be duplicated after the line-buffer read so that
no register drives more than four candidates, and the sign select can move behind a
register. Swapping the cells of these paths to LVT is the quickest step, and the RVT
share of 86.6% leaves room for it against the 30% floor, but it costs standby leakage
and does not shorten the logic depth that sets the limit.

Hold
----

The worst hold paths in ``func`` are scan connections from one register's output to
the next register's scan input, direct and without a cell between, where the capture
register's clock arrives 22 to 34 ps after the launch register's. The flow keeps a
10 ps hold margin, and routing takes about 3 ps of it. The scan connections are timed
in both modes, so the five worst paths in shift mode are the same. The register port's
inputs, which set the worst shift-mode hold (+2.3 ps) before both modes were repaired
in the flow, now keep +23.5 ps.

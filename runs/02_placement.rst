Placement on the designed floorplan
===================================

The 17-candidate netlist (33,129 cells) through floorplan, grid, scan insertion,
global placement, chain stitching and detailed placement (``make layout``, flow at
commit 8c3d5ea).

.. image:: placed.png

The die is 216.81 x 108.27 um at 54.06% utilization of the scan netlist (5,621 um2 of
cells and 6,320 um2 of macros). The tables stand at the west end of the north edge and
the five line buffers east of them, each mirrored with its pins facing a 12 um
channel. Every flop became a scan flop: 8 chains of 929 to 930 flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS at SS, ideal clocks
     - 0 ps (worst path +118.3 ps)
   * - Setup, with global-route wires
     - worst path +108.8 ps
   * - TNS
     - 0
   * - Global-route congestion
     - 8.9% of tracks, 0.2% of the die above capacity
   * - RVT share of logic cells
     - 77.6%

The twenty worst paths all start at one left-luma register of the search
(``u_disparity.left_upper[105]``) and end at the entering-cost registers. About
300 ps of the path is the fan-out of that register to the 17 candidates through a
buffer and an inverter, and the rest a ripple of full adders. Wire delay is small, so
the plan's duplicate luma register is not needed at this slack. The placer leaves the
line-buffer channels mostly empty; timing and congestion do not call for a fence.

The placed layout passes the early sign-off (constraints, exceptions and taps in both
modes) and the project's floorplan and scan-plan check.

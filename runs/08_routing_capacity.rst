Routing capacity over the shading tables
========================================

The two 256x128 shading tables of Cottbus-DPR stand at the west end of the north edge,
the even table at x = 2.16 um and the odd table at x = 30.888 um, both 84 um tall from
y = 22.08 um. Both are mirrored, so their pins face east. The even table's pins face the
12 um channel between the tables and the odd table's pins face the channel east of it.
On the odd table the read data pins lie at y = 22.1 to 58.7 um and the write data pins
at 61.3 to 97.9 um. Over an SRAM its obstruction blocks M1 to M4, so M6 is the only
horizontal routing layer there, and the grid's M6 straps (VDD and VSS, 0.288 um wide,
every 5.4 um) cross it.

The route stage has cut global-route capacity on M2 to M7 by a fifth for one spot near
(45, 25) um. This record finds the cause of that spot and replaces the uniform cut with
a band over the odd table alone. The trials are the route stage of the flow at commit
5efe871 on the clock-tree database of the sign-off layout (the sign-off tree below), on
4 threads. The unchanged stage on 4 threads reproduced the sign-off layout's global-route
and routed timing to the tenth of a picosecond. The band was also tried on the flow at
commit c7f432b, with placement and clock tree rebuilt on the sign-off layout's floorplan
(the current tree below, with both modes and the double-spaced clock rule on every trunk
net).

Cause
-----

Without a cut the global routes fill at most 13.4% of any layer (M4) and leave no
overflow, but the router puts the tightest area at (44.5, 23.9) to (46.7, 26.2) um, at
121% of what the detailed router fills, with 0.2% of the die above 100%. That box lies
inside the odd table, 0.9 to 3.1 um west of its pin edge and 1.8 to 4.1 um above its
bottom edge. The M6 strap pair at 24.13 to 24.80 um takes 13 of the 18 tracks of the two
gcell rows that it crosses, which leaves 92 free M6 tracks in the 16 gcells of the spot.
Global routing put 84 M6 wires there.

The route guides show 356 nets that cross the odd table on M6 (counted at its middle,
x = 39 um): 128 table write data, 68 odd table read data, 123 nets of the shading
datapath, 6 clock nets and 31 others. In the table's lowest strap pitch (22.08 to
27.48 um) 58 nets cross, against 35, 35, 30 and 24 in the next four pitches. Of the 58,

* 23 feed the stage-3 registers ``even_word3``, most from the even table's read muxes,
* 21 join the registers ``next_gain4``, ``point_gain4``, ``pixels4`` and ``pixels5``
  with their logic on the other side of the table,
* 2 join ``odd_word3`` and its logic, 5 carry odd table read data west, 1 is a clock
  net and 6 are others.

46 of them are driven from the channel between the tables. The placer put the even
table's read muxes there, and with them the odd table's capture registers (for example
``u_shading.u_table_odd.capture[12]`` at (25.3, 26.2) um, 22 um from its pin), while
most of the stage-3 and stage-4 registers went east of the odd table, against its halo.
The pipeline that joins the two tables' words thus straddles the odd table, level with
its bottom edge. The tables' pin edge is the cause. The even table's data arrives in the
channel, and the odd table's pins point away from it.

The other suspects were cleared.

* The pin order. No net that crosses the table, and none of the 44 nets on M5 to M7 at
  the spot, reaches a port.
* The register port's fan-in. Its 128 write data nets cross the table at the height of
  the write pins, none in the lowest pitch. Five of the 44 nets at the spot are write
  data, running north on M5 and M7 from their buffers below the table.
* Cells packed against the halo. Rows do end against both halos, but in the band's
  height cell density is 63% in the channel and 74% east of the table, against 65% in
  the rows above and a placement target of 62%. The crowding is on M6 over the SRAM,
  where no cell sits.

Fix
---

``flow/congestion.tcl`` finds the odd table by its master and name and the VDD and VSS
straps on M6 above its bottom edge. It then cuts M6 by 30% in a band that spans the
table and both halos (29.808 to 48.688 um) from the table's bottom edge to the lower
strap of the second pair (29.529 um). The script also holds the procedure that writes
the router's usage of each gcell for the pictures below. The route stage sources it
right after its layer adjustment, which drops from 0.20 to 0.0, and before its first
global route, and writes ``reports/route_congestion_grid.txt`` after that route. The
trials ran the route stage with its layer adjustment and two added lines reading::

    set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer 0.0
    source $root_dir/flow/congestion.tcl
    write_congestion_grid $report_dir/route_congestion_grid.txt

The band took its shape from four trials on the sign-off tree at a 20% cut.

* Ending the band at x = 47.0 um, inside the table, left 2 gcell edges over capacity at
  its east end, which every crossing wire passes on its way to the pins and the cells
  east of the halo.
* A band one strap pitch high sent the wires to the rows just above, at 102%.
* Cutting M5 and M7 as well left one edge over, since the wires climb out of the band on
  them.
* The final shape brought the spot to 98%.

The same band at 20% left the spot at 103% on the current tree, where the
uniform cut leaves it at 102%. At 30% the spot drops out of the tightest areas on both
trees, and the wires that it moves find room on the rest of the layer.

Results
-------

Sign-off tree (flow at 5efe871), slow corner SS and fast corner FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - No cut
     - Uniform 20%
     - Band 30%
   * - Global-route overflow
     - 0
     - 0
     - 0
   * - Tightest area, share of what the detailed router fills
     - 121%, at the spot
     - 99%, at (44.5, 26.2) um
     - 93%, at (151.6, 67.3) um
   * - Die above 100%
     - 0.2%
     - 0.0%
     - 0.0%
   * - M6 wires at the spot, of 92 free tracks
     - 84
     - 61
     - 60
   * - Nets crossing the odd table within the band
     - 72
     - 62
     - 59
   * - Global-route resources on M2 to M7
     - 3,863,509
     - 2,935,517
     - 3,862,119
   * - Global-route wire
     - 264,588 um
     - 264,654 um
     - 264,708 um
   * - Setup WNS SS before repair
     - +41.8 ps
     - +40.8 ps
     - +41.7 ps
   * - Hold WNS FF before repair
     - -20.0 ps
     - -20.0 ps
     - -20.0 ps
   * - Setup WNS SS after repair
     - +42.6 ps
     - +53.3 ps
     - +42.8 ps
   * - Hold WNS SS / FF after repair
     - +32.1 / +10.2 ps
     - +28.9 / +10.3 ps
     - +32.0 / +10.3 ps
   * - Router violations, first pass and left
     - 2,564 and 0
     - 2,534 and 0
     - 2,516 and 0
   * - Routed setup WNS SS / hold WNS FF
     - +50.4 / +7.3 ps
     - +61.7 / +7.3 ps
     - +49.8 / +6.7 ps

Current tree (flow at c7f432b), func mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - No cut
     - Uniform 20%
     - Band 20%
     - Band 30%
   * - Global-route overflow
     - 0
     - 0
     - 0
     - 0
   * - Tightest area
     - 108%, at the spot
     - 102%, at the spot
     - 103%, at the spot
     - 94%, at (44.5, 38.8) um
   * - Setup WNS SS before / after repair
     - +42.0 / +36.8 ps
     - +42.2 / +42.2 ps
     - +42.4 / +42.4 ps
     - +42.3 / +36.8 ps
   * - Hold WNS FF before / after repair
     - -7.4 / +10.1 ps
     - -7.4 / +10.1 ps
     - -7.4 / +10.1 ps
     - -7.4 / +10.1 ps
   * - Routed setup WNS SS / hold WNS FF
     - +41.4 / +7.6 ps
     - +62.0 / +7.5 ps
     - +61.4 / +7.5 ps
     - +40.1 / +7.7 ps

The route stage with the band on the sign-off tree::

    congestion: M6 cut by 30% in {29.808 22.080 48.688 29.529} um over u_shading.u_table_odd.u_macro
    timing: grt_before_repair SS setup WNS 41.7 TNS 0.0, hold WNS 4.3 TNS 0.0 ps
    timing: grt_before_repair FF setup WNS 420.3 TNS 0.0, hold WNS -20.0 TNS -1379.2 ps
    timing: grt SS setup WNS 42.8 TNS 0.0, hold WNS 32.0 TNS 0.0 ps
    timing: grt FF setup WNS 420.3 TNS 0.0, hold WNS 10.3 TNS 0.0 ps
    routing: 0 violations left by the router
    timing: route SS setup WNS 49.8 TNS 0.0, hold WNS 29.8 TNS 0.0 ps
    timing: route FF setup WNS 427.4 TNS 0.0, hold WNS 6.7 TNS 0.0 ps

Before repair every setting times within 1 ps of the others on either tree. After
repair the figures follow the repair round rather than the wires. Uniform cuts of
19, 20 and 21% on the sign-off tree start from +41.1, +40.8 and +40.4 ps and end at
+50.8, +53.3 and +21.2 ps. The 20% cut's advantage after repair comes from one cell on the
worst path (``u_shading._05619_``), which its repair swapped to LVT, where the repairs
with no cut and with the band did not. On
the current tree the routed setup WNS is +62.0 ps at 19% and 20% and +41.2 ps at 21%,
the same as no cut and the 30% band, on a path (``u_shading.pixels5[16]`` to
``shaded6[25]``) that lies 20 um north of the band and that the repair mends in some
runs and not in others. Fast-corner hold after repair lies at +10.1 to +10.3 ps in every
run, against the 10 ps margin, and at +6.7 to +7.7 ps after routing.

.. image:: congestion_before.png

.. image:: congestion_after.png

The pictures show M6 from x = 14 to 70 um and y = 12 to 40 um on the sign-off tree, with
the uniform cut above and the band below. A gcell's colour is what the router takes as
filled on M6 (wires, straps and reserved tracks) over the layer's tracks there, so the
reserved share shows as fill. With the uniform cut the whole table reads 80 to 100%.
With the band only the band does, and the table above it and the cells around it carry
their wires alone. ``flow/picture_congestion.tcl`` draws them in OpenROAD from a layout's
DEF and the gcell usage that the route stage writes. You draw one with
``QT_QPA_PLATFORM=offscreen openroad -exit flow/picture_congestion.tcl``, with
``LAYOUT_DIR`` set to the layout folder. The picture with the uniform cut was drawn from
the unchanged stage with the usage written after its first global route.

In the flow
-----------

The band replaced the uniform cut in the route stage at commit c83ef91, and the ECO
stage, whose repair reroutes in a session of its own, now sets the same band. Because
the slack after repair hung on where a repair of misses happened to stop, the repairs
after the tree and on the global routes now aim at 40 ps of setup slack (commit
ae20d16), so a path such as ``pixels5[16]`` to ``shaded6[25]`` is mended whatever the
wires. On the flow of that commit, placement and tree rebuilt:

.. list-table::
   :header-rows: 1

   * - Figure
     - Uniform 20%, no setup margin (ddcb5d1)
     - Band 30%, 40 ps setup margin (ae20d16)
   * - Global-route overflow
     - 0
     - 0
   * - Tightest area
     - 102%
     - 93%, at (36.5, 38.8) um
   * - Setup WNS SS after the global-route repair, flow's reading
     - +42.2 ps
     - +87.2 ps
   * - Routed setup WNS SS, flow's reading
     - +62.0 ps
     - +92.1 ps
   * - Routed hold WNS FF, both modes, flow's reading
     - +7.5 ps
     - +7.7 ps
   * - Router violations left
     - 0
     - 0
   * - Sign-off setup, ``func`` SS
     -
     - +107.3 ps (clean-checkout run of 8cc05f9)

Not checked
-----------

The sign-off run has seen only the final layout, not the trial layouts above. The band was sized on two trees only and depends on the datapath crossing
the odd table's lowest rows, and other placement seeds were not tried. Turning the odd
table so that its pins face the channel between the tables, where its read data is
used, was not tried, nor was a placement blockage by the halos. The detailed router
left no violations without any cut as well, after six passes on both trees, so the
router's estimate above 100% at the spot has not shown as router violations. On the
current tree the repaired global routes keep one or two slew violations with the
uniform cut and with the band alike, which routing clears.

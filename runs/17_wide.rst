The wide-stripe part
====================

The wide-stripe part is release 1.6's function for stripes of up to 1,024 columns, with
each line-buffer row slot in two 256x64 macros, on an outline of its own at 800 MHz
(Plan, Wide-stripe part). The flow of commit a7186d5 ran it under ``build/wide``, and
the sign-off of ``signoff/cottbus_dpr_wide.toml`` below is on that layout.

Arrangements read
-----------------

``make wide-readings`` places the part's synthesis on the chosen outline (3,177 sites
by 498 rows, 175.878 x 138.780 um) with each arrangement and reads it at placement and
global route (func SS with scan flops, clock gates, OCV and uncertainty):

.. list-table::
   :header-rows: 1

   * - Reading
     - Stacked slot columns (``flow/wide.tcl``)
     - Two rows in slot order (``flow/wide_trials/rows.tcl``)
   * - Setup at placement, WNS / TNS (ps)
     - +39.6 / 0
     - +36.2 / 0
   * - Setup at global route, WNS / TNS (ps)
     - +32.1 / 0
     - +43.8 / 0
   * - Overflow
     - 0
     - 0
   * - Tightest area, share of what detailed routing can fill
     - 113% at (117.4, 58.1) um, 0.3% of the die above 100%
     - 107% at (118.6, 52.4) um, 0.2% of the die above 100%
   * - Wire length after global route
     - 305.0 mm
     - 303.9 mm
   * - Line buffers to the search's first stage, worst
     - 214.7 um (capture flops at most 77.6 um)
     - 219.6 um (capture flops at most 79.2 um)
   * - Pixel inputs to their registers, worst / mean
     - 41.7 / 5.9 um
     - 41.9 / 5.8 um

The fullest gcell of every layer lies at the die's edge, by the pins, in both. The
tightest spot of both lies in the channel east of the third slot column, 7 um above the
band in the stacked columns and at the band's top edge in the rows. Neither reading rules
the other out. The stacked columns were kept, since they give every slot the same
wiring, where the rows split slot 2 between the two ends of the band; the routed layout
below has no overflow and no router violation.

The M4 and M6 congestion maps of both readings (``make wide-congestion-pictures``; the
M6 maps are ``runs/wide_congestion_stacked.png`` and ``runs/wide_congestion_rows.png``)
show the 12 um pin channels at about 20 to 60% of their M4 tracks, fullest at their
mouths on the band, and M6 fullest over the bottom of the middle slot columns just
above the band, where the wires from the channels cross over the macros; the stacked
columns' 113% spot lies there. No channel is full over its length, so the channels keep
the compact part's 12 um. The 1.08 um gap between the macros of a slot carries M4 wires
too.

Two earlier readings on the same outline are not in ``make``. With the macros of a slot
abutted and the half select as a multiplexer after a single registered half bit, the
stacked columns placed at -119.0 ps (the rows at +16.8 ps): that one register drove 320
select inputs in front of the rotation into the search. With the half folded into the
one-hot slot selects, registered at the capture stage (commit 06beb23), the abutted
stacked columns read +40.9 ps placed and +38.7 ps at global route.

Synthesis
---------

The patched RTL synthesizes to 35,020 logic cells and 12 macros, 80.4% RVT, against the
low-power part's 33,277 and 7 (+1,743). Registers rise from 7,483 to 8,096 (+613): the
line buffers from 966 to 1,563 (five more wrappers' capture registers, the capture
stage's second half, and 40 one-hot selects where there were 20), and 16 in stream
control, the register block and the count for the wider pairs, widths and count. The
line-buffer unit grows from 2,778 to 4,553 cells, and the other units move by under 50
cells each from synthesis again. Cell area with macros is 15,071.8 um2 against
11,295.8 um2, of which the five added macros are 3,511.2 um2.

Layout
------

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Result
   * - 1
     - slot macros abutted, skew limit 70 ps on the placement
     - routed +79.1 ps at global route, but the router left 7 shorts and spacing faults
       on M4 at the seam of each stacked pair, between the low macro's top pins and the
       high macro's obstruction and supply bars, and extraction refused the layout
   * - 2
     - one halo (1.08 um) between the macros of a slot
     - 0 router violations, sign-off passed all but the record; the own clock check
       read 96.1 ps of skew over registers and macro clock pins at SS, over 80 ps, with
       ``u_row_1_low`` 72.7 ps before the registers' mean
   * - 3 (the part)
     - skew limit 50 ps on the placement
     - 0 router violations, skew 71.8 ps at SS and 45.7 ps at FF, sign-off passes

In run 3 the schedule brought the macro clock pins 4.0 to 17.3 ps ahead of the
registers' mean at FF on the placement (target 30 ps), held by the 50 ps skew limit at
SS. The tree met setup with +66.9 ps and global route with +151.8 ps, and the router
left 0 violations with hold met, so the routed repair had
nothing to do. The leakage recovery took 4,103 LVT cells back to RVT with its 25 ps
margin and kept 421; setup at SS came to +25.1 ps in the flow's own timing.

Macro clocks
------------

Own clock check on the routed layout (flow extraction, no derates), in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers' mean on ``clk``
     - Macro clock pins
     - Macro gates' clock pins
     - Skew over registers and macro pins
     - Slew at macro clock pins
   * - SS
     - 235.7
     - 187.5 to 211.9 (23.8 to 48.2 ahead)
     - 146.8 to 173.8
     - 71.8
     - 32.7 to 33.9
   * - TT
     - 176.3
     - 144.8 to 160.3
     - 116.2 to 133.5
     - 53.3
     - 21.8 to 22.9
   * - FF
     - 143.6
     - 118.7 to 131.8 (11.8 to 24.9 ahead)
     - 98.8 to 111.3
     - 45.7
     - 15.9 to 17.1

Each gate's clock pin comes 37.4 to 40.9 ps before its macro pin at SS and 19.4 to
21.6 ps at FF. The skew over the registers alone is 39.6 ps at SS and 34.9 ps at FF;
``reg_clk``'s 309 registers lie within 10.3 ps. The slew limits at the macro pins are
60 ps at TT and 227 ps (the macros' own tables) at SS.

Hold buffers by class
---------------------

``make hold-classes-wide``:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.5
     - Release 1.6
     - Wide-stripe part
     - Area (um2)
   * - SRAM inputs
     - 66
     - 972
     - 123
     - 9.2
   * - Scan connections
     - 976
     - 292
     - 275
     - 22.4
   * - Register port
     - 179
     - 132
     - 220
     - 19.5
   * - Other functional paths
     - 373
     - 287
     - 356
     - 31.1
   * - Total
     - 1,594 (132.9 um2)
     - 1,683 (136.9 um2)
     - 974
     - 82.3

With the gates out of the skew the macro pins run early again, so 123 buffers serve the
inputs of twelve macros, against 972 for seven in release 1.6. Run 2, with the macro pins
up to 72.7 ps early at SS, needed 54 there but broke the skew.

Area, utilization, Vt and leakage
---------------------------------

The die is 24,408 um2 (limit 25,000 um2; low-power part 18,757 um2) and the core
23,068 um2. The part starts at 68.76% of its core (band 68 +- 1%) and ends at 70.5%
routed (limit 74%). Of the final 38,467 logic cells 95.1% are RVT and none SLVT
(low-power part 94.6% of 36,949). Standard-cell leakage at TT is 9.94 uW (13.01 uW
before recovery; low-power part 9.57 uW); the twelve macros leak 1,546.8 uW in their
views.

Spares and revision group
-------------------------

The spare stage placed 34 clusters (612 spare and tie cells, 68 of them flops) and the
29 revision cells at 0x04 in cluster c03, with the part's own spare map. Every register
lies within 26.5 um of a cluster that holds every kind (worst at
``u_stream.in_data_q[43]``). 179 nets were routed with 0 violations.

Power
-----

Sign-off's power check on the workload (two 1,024 x 16 frames, 28,515 ns) at TT, and
``make power-readings-wide`` (mW):

.. list-table::
   :header-rows: 1

   * - Item
     - Low-power part
     - Wide-stripe part
   * - Total
     - 49.80
     - 66.29
   * - Internal / switching / leakage
     - 18.40 / 5.48 / 0.91
     - 18.84 / 5.89 / 1.56
   * - Fixed macro share
     - 25.00
     - 40.00
   * - Clock / sequential / combinational
     - 4.74 / 6.87 / 3.46
     - 5.13 / 7.15 / 3.53
   * - Macro group (views' share)
     - 34.72 (9.72)
     - 50.48 (10.48)
   * - Line-buffer macros' views
     - 9.26 (5 macros)
     - 10.02 (10 macros)
   * - Tables' views
     - 0.46
     - 0.46
   * - Line-buffer logic
     - 1.03
     - 1.34
   * - Shading logic
     - 1.15
     - 1.15
   * - Disparity search / reconstruction
     - 3.81 / 3.35
     - 3.76 / 3.34
   * - Synthesis clock gates / free-running tree
     - 2.62 / 1.90
     - 2.71 / 2.22

The limit is 68 mW. Each line-buffer macro is accessed in 40.4% of the cycles (write
18.0% or 13.5%), so its view draws 1.00 mW (0.87 mW on its clock pin, 0.13 mW leakage);
the ten together make the same accesses per beat as release 1.6's five at 79.8%, and the
views' share of the line buffers rises only by the five added leakages. The tables are
accessed in 4.8% and 4.6% of the cycles. 97.7% of the 8,096 working registers sit behind
one of the 1,299 clock gates. The rise over the low-power part is the added fixed share
(15.0 mW), 0.76 mW more in the macros' views (0.64 mW of it the added leakage) and
0.74 mW in the logic and the tree.

Sign-off
--------

``signoff run signoff/cottbus_dpr_wide.toml --record`` on this layout passed every check
and wrote the part's rows of ``runs/signoff.csv``; the run with ``--release`` on the same
layout passed too:

::

    PASS  mutants      2 of 2 items passed, 881 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cottbus_dpr_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults

At a release the mutants are counted on the design's own bench alone: 27 of 30, all of
control logic. The third survivor there, ``u_disparity.result_disparity[3]`` stuck at 0
while the pipeline holds, is refused by the extra benches (the store probe compares
every stored disparity field), which the count at a release leaves out.

Figures (ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup func
     - Hold func
     - Setup shift
     - Hold shift
   * - SS
     - +31.0
     - +31.2
     - +6,843.2
     - +31.8
   * - TT
     - +378.6
     - +16.4
     - +7,048.6
     - +16.9
   * - FF
     - +447.3
     - +7.9
     - +7,160.4
     - +8.2

Hold slack includes the 8 ps hold uncertainty. Mean clock arrival on ``clk`` is 226.9 ps
at SS, 170.6 at TT and 139.7 at FF, on ``reg_clk`` 245.7, 184.5 and 150.9; the latest
register is clocked 259.3 ps after ``clk`` at SS (limit 350 ps), the latest ``reg_clk``
register 258.1 ps (limit 420 ps). Register skew 38.7 ps, port registers within 20.9 ps
of their mean, clock slew at most 30.1 ps. The latest-register figures come from the own
clock check. Coverage 100% of lines and 99.7% of branches.
Mutants 28 of 30 with every bench, all in control logic.

The two survivors cannot change a defined port value:

* ``u_regs.request_address[8]`` stuck at 1 in the compare for ``ACTIVE_WIDTH`` drives
  only bit 0 of the read data, and ``ACTIVE_WIDTH[0]`` is 0 in every reachable state,
  since only an even width can be committed.
* Bit 9 of ``u_disparity.column_valid``'s reset value set gives one extra leave pulse
  in row 0 of the first frame after reset, and the sums it touches are cleared three
  beats after the row-2 search starts, before any output role. It can change
  ``pix_out_data`` only while ``pix_out_valid`` is low, where the Interface defines no
  value.

Both were made by hand and run against every bench run and in a side-by-side simulation
of every output; neither was refused, and no other output differed.

The static drop is 1.21% on VDD (8.45 mV, at the leaf clock buffer
``clkbuf_leaf_54_clk`` by the east end of the macro row) and 1.00% on VSS (6.98 mV, in
the channel between the first two slot columns), so the SoC keeps 0.79% of the 2%.

Worst paths
-----------

On the sign-off parasitics (``make worst-paths-wide``), in ps:

* Setup at SS: +31.0 in reconstruction's filter (``pixel_sum_l6`` to ``mean_half_l7``),
  then +33.2 and +33.4 in reconstruction and shading.
* Hold at FF: +7.9 in func, +8.2 in shift.
* Into the macro clock gates' enables: setup +338.4 at SS (``u_stream.beat1`` to the
  gate of ``u_row_4_high``), hold +128.0 at FF.
* From the high macros' read data: setup +812.1 at SS into the capture stage
  (``u_row_1_high`` to ``word_l2[443]``, through the wrapper's mux alone), hold +136.6
  at FF. All 570 endpoints reached from the high macros' ``rd_out`` are the wrappers'
  hold registers (285) and the capture stage's ``word_l2`` (285), none beyond, so the
  half select comes after the capture registers.
* From the capture stage into the search: setup +48.6 at SS (``word_l2[333]`` to
  ``u_disparity.right_lower[289]``), hold +97.2 at FF.

Picture
-------

``runs/wide.png`` is the routed layout (``make wide-picture``): the tables and the five
slot columns along the north edge, high macros over low ones, the datapath in the band
below.

Not checked
-----------

The items of the Integration notes' list stand: crosstalk, glitch power,
electromigration and antennas are not judged, the SRAM views are typical only, and the
power and drop figures rest on the macros' stated share. The two arrangements were
compared at placement and global route only; the rows arrangement was not routed.

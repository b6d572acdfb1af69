Clock wiring rule
=================

The clock tree of Cottbus-DPR runs from the ``clk`` pin through the root buffer and
three levels of trunk buffers to the cluster buffers, and below each clock gate through
a small tree of its own. The trunk is meant to carry the non-default rule
``clock_double`` on M5 and M6. This record compares the sign-off layout (flow as at
commit 5efe871, routed on 8 threads) with a trial layout routed from the same
placement with the change below (4 threads). The same flow without the change,
rerun on 4 threads, reproduced the sign-off layout's global-route timing to the
tenth of a picosecond.

Checking the trunk
------------------

``scripts/clock_wires.py`` reads a routed DEF and the LEFs and reports the clock wire
by net class, layer, width and spacing. A trunk net is a clock net whose every load is
the input of a buffer, so the trunk runs from the pin to the inputs of the buffers that
drive registers, clock gates and macros, and from each clock gate to the root buffer
of its tree. A segment has the width and spacing of the rule its net carries, unless
it is written as a taper or the net carries none, in which case it has the LEF's. Every
trunk segment on a layer where the rule asks more than the LEF must meet the rule.
Only the access into a top-level port pin is exempt. The script exits 1 on a trunk
segment below the rule and 2 on a file it cannot read. You run it as
``make clock-wires``, and ``make clock-wires-bad`` runs it on
``tests/cases/clock_wires_bad.def``, a small hand-written DEF with one narrow trunk
segment, and expects it to fail.

The sign-off layout has 1,316 clock nets, 27 of them trunk nets::

    clock_wires: 1316 clock nets, 27 trunk nets, 6 of them with rule clock_double
    trunk  M5         0.024       0.024      488.6  under the rule's width
    trunk  M6         0.032       0.032      787.2  under the rule's width
    clock_wires: FAIL 1275.8 um of trunk wire in 17 nets is under rule clock_double (1275.8 um under its width)

Cause
-----

Not one micron of trunk wire was drawn at the rule's width, for two reasons.

The rule asked for twice the least width on M5 and M6 (0.048 and 0.064 um). The
ASAP7 PDK Design Rule Manual allows no M4 to M7 width that is an even multiple of the
least width (rules M4.W.3 and M6.W.3, sections 3.14 and 3.16), and the technology
LEF's width tables for M5 and M6 accordingly jump from 0.024 to 0.12 um and from
0.032 to 0.16 um. The router therefore wrote every M5 and M6 segment of the six ruled
nets as a taper at the least width and without the rule's spacing. The router's log
gives 436 um of such wire. The figure of 484 um in earlier records came from an
earlier layout and is not reproduced by this one.

The rule also reached only six nets. The tree builder (``-apply_ndr half``) rules
the upper half of its levels, and the clock-tree script hands its rule over only to
the nets the builder ruled. The ten nets of the third trunk level (563 um on M5 and
M6), the trees below the register clock gate and the stream gate (275 um) and the
nine clock-gate outputs that feed a tree (2.7 um) never carried the rule.

Two other suspects were cleared. No trunk wire left the clock layers except the
pin access on M2 to M4 (20 um), and the global routes of the trunk lie on M5 and M6
as well. The seven macro clock nets are 2.6 um each, on M2 to M4 only, into the
macros' M4 pins. They are leaf nets, and the rule asks nothing of those layers.

Fix
---

The clock-tree script changes in two places.

* ``clock_double`` keeps the double spacing on M5 and M6 and the layer's own width.
  A wider legal width (0.12 um on M5, 0.16 um on M6) needs vias exactly as wide as
  the wire (rule V4.M5.AUX.2, section 3.15), and the router uses single-cut vias only.
  In a routing probe of the trunk nets alone the router drew such wires on single
  cuts and moved parts of them to M4, so that rule was not pursued.
* After the macro clock buffers are placed, every clock net whose loads are all
  buffer inputs is given ``clock_double``, the definition that the check uses.

The change does not move the trunk off M5 and M6, so no layer setting was added.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off layout
     - With the change
   * - Trunk nets with ``clock_double``
     - 6 of 27
     - 27 of 27
   * - Trunk nets under the rule
     - 17 (1,275.8 um)
     - 0
   * - Trunk wire on M5 (width, spacing)
     - 488.6 um (0.024, 0.024 um)
     - 493.0 um (0.024, 0.048 um)
   * - Trunk wire on M6 (width, spacing)
     - 787.2 um (0.032, 0.032 um)
     - 786.0 um (0.032, 0.064 um)
   * - Trunk pin access on M2 to M4
     - 20.1 um
     - 18.5 um
   * - Leaf clock wire (of it on M7)
     - 14,013.9 um (1,371.5 um)
     - 13,575.7 um (1,422.8 um)
   * - Ruled wire written as a taper
     - 436 um
     - 3 um, on M2 to M4
   * - Router violations left
     - 0
     - 0
   * - Total wire
     - 201,224 um
     - 202,108 um
   * - Setup WNS, SS / FF
     - +61.7 / +429.7 ps
     - +46.3 / +474.2 ps
   * - Hold WNS, SS / FF
     - +27.5 / +7.3 ps
     - +28.6 / +7.0 ps
   * - ``clk`` insertion at SS, mean and max
     - 229.3, 241.5 ps
     - 228.1, 240.2 ps
   * - ``clk`` skew, SS / FF
     - 22.6 / 20.0 ps
     - 22.1 / 20.6 ps

The check on the trial layout::

    clock_wires: trunk wire on M5/M6: 1278.9 um holds the rule, 0.0 um is under its width, 0.0 um under its spacing alone, 0.05 um inside port pins; 18.5 um on other layers
    clock_wires: PASS every trunk segment on M5/M6 holds rule clock_double

The clock tree itself comes out 1 to 1.5 ps earlier with the wider spacing, and its
skew moves by less than a picosecond. Setup WNS at the slow corner fell by 15.4 ps to
+46.3 ps, on another path (``u_reconstruction.g_pixel[1].u_filter.square_columns[20]``).
The change moves the repair after the clock tree onto another course: its starting
WNS differs by 0.2 ps, but it ends at +24.9 ps in place of +44.3 ps. Ruling the
extra nets only after that repair gave the same global-route timing, so the rule's
new definition, not the wider set of nets, sets that course. Fast-corner hold fell by
0.3 ps to +7.0 ps.

In the flow
-----------

The change went into the clock-tree script at commit ddcb5d1, and ``make signoff`` runs
the check. On the final layout (clean-checkout run of commit 8cc05f9, which also
carries the routing band and the setup margin of the next record)::

    trunk  M5         0.024       0.048      438.3  rule held
    trunk  M6         0.032       0.064      686.3  rule held
    clock_wires: trunk wire on M5/M6: 1124.5 um holds the rule, 0.0 um is under its width, 0.0 um under its spacing alone, 0.05 um inside port pins; 14.8 um on other layers
    clock_wires: PASS every trunk segment on M5/M6 holds rule clock_double

That layout signs off with setup +107.3 ps at SS and a ``clk`` skew of 25.1 ps, and the
sign-off's DRC deck finds nothing. The setup loss seen on the trial layout did not
return there, because the repairs now aim at a setup margin. The plan's Clock tree
section states the rule and the exempt segments.

Not checked
-----------

The trial layout itself was not signed off, nor checked by the clock script's shift
mode or at the TT corner. The setup loss on it has not been averaged over other seeds.

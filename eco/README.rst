ECO 1
=====

This folder holds the change of release 1.1, the defocused-quad count (Plan, ECO 1).
The RTL and the testbench of release 1.0 are locked, so the change is kept as patches
on them and on the model, and ``make`` builds release 1.1 from release 1.0 and these
files.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtl.patch``
     - the RTL change: ``dpr_defocus_count`` (new), the stored-result outputs of the
       line buffer, the read and write decode of 0x06C and ``ID`` in ``dpr_regs``, and
       the top level's wiring
   * - ``tb.patch``
     - the bench change: ``ID``, the register map, the count's timeline checked on every
       read, the runs ``defocus`` and ``defocus_long``
   * - ``model.patch``
     - the model's count, the new cases and their generator, the model's self-checks
   * - ``design.json``
     - the ECO's design description, naming the patched RTL, bench, model and cases
   * - ``dpr_eco1_patch.sv``
     - the netlist patch module that the ECO stage adds to the routed release
   * - ``eco1.mk``
     - makes the patched copy

``make eco1-src`` copies ``rtl/``, ``tb/`` and ``model/`` to ``build/eco1/src``,
applies the three patches there with ``patch -p1`` and runs the copy's case generator,
which writes ``build/eco1/src/tests/cases``. It does so again whenever a patch or a
released file changes in content. ``make eco1`` then synthesizes the patched RTL (the
ECO sign-off's ``files.synth``) and the netlist patch, runs the ECO stage
``flow/eco1.tcl`` on release 1.0's routed database, and draws the picture of the ECO's
cells. ``signoff run signoff/cottbus_dpr_eco1.toml`` signs the ECO layout off.

To change the ECO, put a copy of the released files in a folder ``a`` and the edited
files in a folder ``b`` beside it, and write the patch again with ``diff -ruN a b``,
with the dates taken off the ``---`` and ``+++`` lines.

ECO 2
=====

``eco2/`` holds the change of release 1.3, the count-ready flag (Plan, ECO 2). Its
patches are applied after ECO 1's, so that they read as a change of release 1.1's
files.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``eco2/rtl.patch``
     - ``count_ready`` in ``dpr_defocus_count``, the read of ``DEFOCUS_COUNT`` that
       clears it, ``STATUS`` bit 3 and ``ID`` 0x44505203 in ``dpr_regs``, and the
       top level's wiring
   * - ``eco2/tb.patch``
     - the bench change: ``ID``, ``STATUS`` bit 3 checked on every read against a
       timeline, the reads after each frame, the sweeps around the frame end, and the
       run ``count_ready``
   * - ``eco2/model.patch``
     - the model's reference of ``DEFOCUS_COUNT`` and ``COUNT_READY`` over a timeline,
       the table ``count_timing.hex`` and the model's self-checks
   * - ``eco2/design.json``
     - the ECO's design description, naming the patched RTL, bench, model and cases
   * - ``eco2/eco2.mk``
     - makes the patched copy

``make eco2-src`` copies ``rtl/``, ``tb/`` and ``model/`` to ``build/eco2/src``,
applies ECO 1's patches and then ECO 2's there, and runs the copy's case generator.
``make eco2`` then synthesizes the patched RTL (the sign-off's ``files.synth``), runs
the metal-only stage ``flow/eco2.tcl`` on release 1.2's routed database, and draws the
picture of the change. ECO 2 adds no cell, so it has no netlist patch.
``signoff run signoff/cottbus_dpr_eco2.toml`` signs the ECO layout off.

Stored disparity check
======================

The sign-off's mutant sample left three survivors (Sign-off record, section Surviving
mutants). One of them holds bit 3 of the search's result disparity at 0 while the
pipeline stalls (``rtl/dpr_disparity.sv:257``, the hold path of
``result_disparity``). The flag is decided from the magnitude before that register,
so every output word stays right. Only the disparity field of the line-buffer word
changes, and that field is never read back, so the bench could not see it.

The generator now writes ``D(j, q)`` of every case into ``disparity.hex``, and the
bench can be built with a probe that is bound into the 256x64 macro model. It follows
the writes of every frame that is sent whole and compares each stored disparity field
with ``D``. The first version bound the probe in the bench module, and the sign-off's
design check refused it:

::

    FAIL  design       13 of 14 items passed, 14 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/cottbus_dpr_tb.sv:136 bind fakeram_256x64

The probe therefore sits in ``tb/dpr_store_probe.sv``, which the bench of
``design.json`` does not list. ``make store-check`` builds the bench with it and runs
every run, and ``make store-check-fault`` applies the stuck bit to a copy of the RTL
and expects the failure. The sign-off's bench and design checks pass on the bench
files of commit 88a045a (``signoff run --only bench`` and ``--only design``). The
bench check ran all ten runs in 0.62 s of simulation, against 0.71 s before, and
``make store-check`` takes 13 s, most of it the build.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Caught of 30
     - Control, of 20
     - Stuck disparity bit
   * - ``--only mutants``, commit 5efe871
     - the bench of ``design.json``
     - 27
     - 20
     - survived
   * - ``--only mutants``, commit 88a045a
     - the bench of ``design.json``
     - 27
     - 20
     - survived
   * - ``--only mutants``, trial configuration
     - the same, and the probe build as an extra bench (``frames``, ``gaps`` seed 1)
     - 28
     - 20
     - caught by ``test=frames``
   * - ``make store-check-fault``
     - the probe build, every run
     -
     -
     - caught by 3 of 10 runs

The bit is lost only in a stall right before a word that carries a result, which
takes a gap inside a row. The ``frames`` run and both ``gaps`` runs have such gaps and
catch it, and the other runs pass. From the fault run and the run on the RTL:

::

    store_check: test=frames: FAIL, frame 1 (medium) quad row 0 quad 10, line-buffer row 2 pair 30: expected -5, seen -13
    store_check: test=gaps,seed=1: FAIL, frame 2 (medium) quad row 0 quad 13, line-buffer row 2 pair 33: expected 8, seen 0
    store_check: test=gaps,seed=2: FAIL, frame 1 (small) quad row 0 quad 3, line-buffer row 2 pair 23: expected -2, seen -10
    store_check: refused as expected, 3 runs caught the stuck disparity bit

    store_check: test=workload: PASS, 3776 fields compared, 2 frames followed to the end, 5 probes
    store_check: test=errors: PASS, 828 fields compared, 34 frames followed to the end, 5 probes

The sign-off configuration now carries the probe build as an extra bench (commit
c7f432b), and CI runs ``make store-check-fault``. The clean-checkout ``make signoff``
of commit 8cc05f9 caught 28 of 30 mutants and 20 of 20 in control logic, the stuck
disparity bit among them. An extra bench does not count at a release, where the bench
of ``design.json`` alone binds, so a release run counts 27 of 30, still over the bar of
26.

The other two survivors stay as they are. The lost reset of a wrapper's read flag is
covered by the macro enable's reset within the 8 reset cycles, and the inverted reset
bit of a window mark is shifted out by the first row of every frame. Neither shows at
the ports or in a stored word.

Not checked: the probe in a netlist simulation, the confidence, flag and pixel fields
of the stored word, the words that carry no search result (row 0, odd rows and the
first K pairs of a row), and the writes of frames with marker errors or cut short,
which are not followed.

Release 1.7
===========

Release 1.7 of Cottbus-DPR is commit a7186d5. It is the wide-stripe
part: release 1.6's function for stripes of up to 1,024 columns, at 800 MHz, with each
of the five line-buffer row slots in two 256x64 macros (twelve macros in all), on a die
of its own, 175.878 x 138.780 um (24,408 um2), drawing 66.29 mW on the workload at TT
(Plan, Wide-stripe part). ``WIDTH`` and ``ACTIVE_WIDTH`` take 64 to 1,024 columns,
``DEFOCUS_COUNT`` has 24 bits, ``ID`` reads 0x44505204, and a stripe of 512 columns or
less behaves exactly as in release 1.6 apart from ``ID`` (Interface, Wide-stripe part).
Its ports and pin order are release 1.3's, on the compact part's pin sides. Integrate
the part's own views (Integration notes, Wide-stripe part). Releases 1.0 to 1.6 are
still built unchanged and signed off by the same ``make signoff``.

How it was signed off
---------------------

``make signoff`` from a clean checkout of the release commit rebuilds and signs off
releases 1.0 to 1.6 as before, compares their seven routed DEFs with the committed
record ``runs/release_defs.txt``, builds the wide-stripe part under ``build/wide`` with
its two arrangement readings and signs it off with ``signoff/cottbus_dpr_wide.toml``. It
runs the project's own checks on every layout and their bad inputs, reads the hand-off
views of all eight releases back, and runs the part's own benches on its synthesized
netlist and the store check. It ended in SIGNOFF PASS for all eight
configurations (28, 29, 29, 29, 29, 29, 29 and 29 checks passed; the lock check had no
lock to compare beside that checkout, and ``signoff lock`` passes in the working copy),
with the DEF record of releases 1.0 to 1.6 equal byte for byte (the record with one
digit changed is refused), every own check, every bad-input run and the hand-off checks
passing, in 223 minutes. The wide-stripe part's routed DEF is the same, byte for byte,
as that of the development run, on which ``signoff run signoff/cottbus_dpr_wide.toml
--release`` ended in SIGNOFF PASS (30 checks, mutants 27 of 30 at a release, all in
control logic) with nothing open.

The part's configuration includes its locked limits (the low-power part's, with a die of
at most 25,000 um2 and at most 68 mW on the workload), the part's design description
(the patched RTL, bench, model data and runs, ``clk`` at 1.25 ns) and the part's
synthesis as the reference, which equivalence proves the layout equal to. Its frozen
check starts from the compact part's routed layout and keeps ports and pin order
(0 changes each). A goal holds ``LATENCY_EXCESS`` at exactly 31 cycles.

Area and power beside the low-power part
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Low-power part (release 1.6)
     - Wide-stripe part (release 1.7)
   * - Die
     - 175.878 x 106.650 um, 18,757 um2
     - 175.878 x 138.780 um, 24,408 um2
   * - Macros
     - 7 (6,320 um2)
     - 12 (9,831 um2)
   * - Logic cells after synthesis, registers
     - 33,277, 7,483
     - 35,020, 8,096
   * - Logic cells routed, cell area
     - 36,949, 6,047 um2
     - 38,467, 6,439 um2
   * - Utilization at start, routed
     - 68.18%, 70.4%
     - 68.76%, 70.5%
   * - Power on the workload at TT
     - 49.80 mW (two 512 x 16 frames)
     - 66.29 mW (two 1,024 x 16 frames)
   * - Of which the macros' fixed share, their views
     - 25.00, 9.72 mW
     - 40.00, 10.48 mW
   * - Clock, sequential, combinational groups
     - 4.74, 6.87, 3.46 mW
     - 5.13, 7.15, 3.53 mW
   * - Standard-cell leakage at TT
     - 9.57 uW
     - 9.94 uW
   * - RVT share, SLVT cells
     - 94.6%, 0
     - 95.1%, 0

The five added macros add 15 mW of fixed share and 0.64 mW of leakage. Each beat still
makes five macro accesses, one in each slot's half that holds its pair, so the line
buffers' clock energy per beat is release 1.6's.

Closure
-------

The stacked slot columns and the line buffers in two rows of five were read at
placement and global route on the same outline; both routed globally without overflow,
and the stacked columns were kept (Run record of the wide-stripe part). A first RTL took
the half select from one registered bit in front of the slot rotation, and that
register's fanout of 320 cost 119 ps at placement; the half now sits in the one-hot
selects registered at the capture stage. Abutted, the two macros of a slot left the
router 7 faults at the seams, so they stand one halo apart. With the gates' clock pins
out of the skew, the macro pins were scheduled early; held to 70 ps of skew at SS on the
placement, the routed skew came out at 96.1 ps, so the placement holds it to 50 ps,
which gives 71.8 ps at SS and 45.7 ps at FF routed and 123 hold buffers at the SRAM
inputs (972 in release 1.6). The detailed route met setup and hold with no router
violation, the leakage recovery took 4,103 LVT cells back to RVT with its 25 ps margin,
and the spare stage added 34 clusters and the revision group at 0x04.

Targets against measured results
--------------------------------

The README's target table gives the part's figures against its targets, from the
development run of the release commit (Run record of the wide-stripe part), whose
routed DEF the clean-checkout ``make signoff`` rebuilt byte for byte.

Verification
------------

The patched bench passes on the part's RTL and on its synthesized and routed netlists,
with the workload at 1,024 columns (2,000 pixels per 1,000 cycles, latency excess 31),
coverage of 100% of lines and 99.7% of branches, and 28 of 30 mutants caught (27 of 30
on the design's own bench alone, all in control logic). The two survivors change no port
value that the Interface defines (Run record of the wide-stripe part, Sign-off). The
part's own bench (``tests/wide/``) checks both halves of every slot at the macro pins:
32 or 33 table reads per 1,024-column row, clock edges equal to accesses for each of the
twelve macros, every line-buffer word of both halves against the model, the commit rule
at 1,024 and 1,026, ``DEFOCUS_COUNT`` forced past 2\ :sup:`23`, and reset and an
abandoned frame in the second half of a row. It passes on the RTL and on the
synthesized netlist, refuses each of 13 faults (among them both halves accessed on
every beat, the half select from the next beat's pair, the commit rule left at 512 and
``DEFOCUS_COUNT`` left at 23 bits), and catches 100 of 104 mutants of the patch's logic,
the other 4 listed as equivalent with their reason. The half-aware store probe of the
patched bench passes on the RTL and the netlist and refuses a copy that accesses both
halves on every beat. That the half select comes after the capture registers is shown
by the worst paths: every endpoint of the high macros' read data is a capture register.

What is not checked
-------------------

* Power and drop are estimates: the macro views are typical only, the activity comes
  from a zero-delay simulation without glitches, and the 40 mW fixed share of the
  macros is the limits' figure.
* The two arrangements were compared at placement and global route; the rows
  arrangement was not routed.
* The faults of the own bench run on the RTL only; the bench itself also runs on the
  synthesized netlist without cell delays.
* At a release the sign-off counts mutants on the design's own bench alone.
* Crosstalk, electromigration and antennas, as for the earlier parts.

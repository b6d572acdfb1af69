Design review
=============

The plan was reviewed before design work began, by reviewers who had only the
requirements and the plan and worked concrete cases through it. A second review of the
plan added cases 16 to 19. Each row gives the failing case, its severity, the fix or
the reason for none, and the test or run that covers it. Bench runs are named by their
``+test=`` argument (see the testbench's README); runs of the flow have a record in
``runs/``. Every bench run and the figures of the final layout below come from the
clean-checkout ``make signoff`` of commit b4d87c9, release 1.0, which ended in SIGNOFF
PASS.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A one-cycle core event (frame-start load, marker error) falls between two
       ``reg_clk`` edges half the time, and a two-cycle command from the register port
       runs twice.
     - serious
     - All datapath state (active set, sticky errors, frame count, table engine) is in
       the ``clk`` domain. The register port reads levels and sends each command as a
       toggle that the core acknowledges, so it acts once.
     - Bench ``errors`` and ``commit`` (events on both phases), ``table`` (a command
       executes once)
   * - 2
     - The SoC may release reset on the other 400 MHz edge, so its AXI clock and
       ``reg_clk`` are 1.25 ns apart while timing analysis passes.
     - serious
     - Output ``reg_clk_phase`` (the divider's enable register); the SoC gates its AXI
       clock with it (Integration notes).
     - Bench ``reset`` checks ``reg_clk_phase`` from reset on; the port is timed in
       sign-off
   * - 3
     - Padding before the flush made the last two rows leave 57 cycles beyond two
       lines, against a 40-cycle budget.
     - serious
     - Flush rows start one measured line period apart, and padding follows them.
     - Bench ``workload`` measures ``latency_excess_cycles`` on every row, the last
       two included
   * - 4
     - A write of the first column just after the next stripe's frame start shades
       that stripe at the wrong columns, with nothing to show it.
     - serious
     - Staged set, commit, committed set taken whole at the frame start,
       ``COMMIT_PENDING`` and ``FRAME_COUNT``.
     - Bench ``commit``
   * - 5
     - Stages sized at 900 ps leave -7 to -75 ps once clock-to-output, skew and derates
       are counted.
     - serious
     - Budget re-derived (about 940 ps of logic); stages sized at 750 ps, 650 ps into
       an SRAM; placed WNS within 5% of the period, at or above zero before detailed
       routing.
     - Run records Placement on the designed floorplan (placed worst path +118 ps),
       Clock tree, routing and the timing sign-off, and Worst paths of the final
       layout (+107.3 ps at sign-off, release commit)
   * - 6
     - A hand-built trunk with many clock gates reached 84 ps of skew, and insertion to
       the east is 300 to 340 ps against 350.
     - serious
     - The tree builder builds the whole tree with designed settings; compact die;
       insertion budget per tree level.
     - Run record Clock tree, routing and the timing sign-off, and the project's clock
       script on the release layout: insertion at most 239.7 ps, skew at most 25.3 ps
       at every corner
   * - 7
     - A tree within 80 ps of skew can still put west input registers 66 ps before the
       mean, failing the port-register window; reset flops fed from ``rst_n`` are port
       registers.
     - serious
     - Port registers within 30 ps of the mean at every corner; ``rst_n`` registered
       once at its pin.
     - The project's clock script (port registers within 13.1 ps of the mean on the
       release layout) and sign-off's ``clocks`` check, both passing
   * - 8
     - The last 16 sensor columns need point 512; a first column plus width over 8,192
       wraps.
     - minor
     - Point ``k``\+1 clamped to 511; such a geometry refused with SLVERR at commit.
     - Bench ``edges`` (case ``wide``), ``commit`` (refused geometry)
   * - 9
     - The SRAM clock pins could be read as hanging on ``reg_clk``.
     - minor
     - SRAM clock pins are sinks of the ``clk`` tree.
     - The project's clock script lists every macro clock pin on ``clk``
   * - 10
     - A table access in the cycle after the frame's last beat collides with that
       beat's table read.
     - minor
     - A frame is active until its last beat leaves the table stage; padding and flush
       beats never read the tables.
     - Bench ``table`` (commands in each cycle around the last beat)
   * - 11
     - The kit's macro models OR a write into the old word.
     - minor
     - The project's own models replace the word and serve in its simulations and in
       sign-off.
     - Bench ``table`` (every point overwritten) and every frame run (every line
       buffer rewritten each frame)
   * - 12
     - Nothing promises a gap between stripes; a frame start during the flush had two
       outcomes.
     - minor
     - The gap is a DMA requirement (Integration notes); input during the flush is
       dropped with ``FLUSH_INPUT`` until the first frame start after it.
     - Bench ``errors``
   * - 13
     - ``scan_out`` had no functional budget, and shift mode constrained the AXI ports
       against a clock it does not create.
     - minor
     - ``scan_out`` 600 ps in ``func``; AXI ports against ``clk`` in ``shift``; the
       layout times and repairs both modes at both corners.
     - ``signoff run --early`` in both modes, in CI; run record Both modes in the flow
       (worst AXI hold in ``shift`` at FF +23.5 ps on the release layout)
   * - 14
     - An AXI handshake on the reset's first edge is forgotten; a master that is not
       reset waits forever.
     - minor
     - The AXI master is reset with the block (Integration notes).
     - Bench ``reset`` (reset in each cycle of a read and a write)
   * - 15
     - The unit estimates sum to about 41,000 cells at 13 candidates; the tables leave
       only 12 to 25 um beneath them.
     - minor
     - Estimates replaced by the first synthesis; size corrected, not padded; register
       block under the tables.
     - Run record First synthesis and the candidate count
   * - 16
     - Out of reset, the register port and an AXI master released by ``rst_n`` saw
       ``reg_clk`` edges 1.25 ns apart, so the first AXI input could be captured after
       one core cycle.
     - serious
     - The divider closes the gate in the first cycle after the reset ends, so the
       edges out of reset are ``e1``, ``e3``, ``e5``: always 2.5 ns apart, whichever way
       the master is reset.
     - Bench ``reset`` (``reg_clk_phase`` low in the cycle ending at ``e2``, an access
       from ``e1`` on)
   * - 17
     - Staged writes after a commit could change the set that the next frame takes.
     - serious
     - A commit copies the staged set into a committed set in the core domain; the
       frame start takes that copy. A commit in the cycle of a frame start stays
       pending for the next frame.
     - Bench ``commit`` (staged writes after a commit)
   * - 18
     - A truncated frame (early end of frame) kept the frame active for ever, so every
       table access was refused.
     - serious
     - A marker error, or clearing ``ENABLE``, abandons the frame, which then stops
       being active.
     - Bench ``errors`` (early end of frame, then a table access; ``ENABLE`` cleared
       mid-frame)
   * - 19
     - A gap inside a line let the search deliver results in cycles while words are
       written by beats, so flags landed in the wrong words.
     - serious
     - The whole datapath advances only on beats, so every alignment is in beats and a
       gap holds every stage.
     - Bench ``gaps`` and ``frames`` (gaps inside lines, every output compared)

ECO 1
-----

The plan of ECO 1 (defocused-quad count, release 1.1) was reviewed against the
released Interface, Processing and Plan documents and the RTL before the change was
made. Each finding below names the test or run that covers it. Bench runs are those of
the ECO's patched bench (``eco/design.json``); the figures come from the sign-off of
the ECO configuration, ``signoff/cottbus_dpr_eco1.toml``, in the clean-checkout
``make signoff`` of commit 02a9644, release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A 64-column stripe with every quad flagged and 40 cycles of line blanking: the
       results of quads 12 to 31 of each quad row are stored while padding beats are at
       the result stage, so a count that skips padding beats gives 24 where the model
       gives 64.
     - serious
     - A quad counts at the advance in which its result is stored (line buffer word or
       tail register), whatever beat carries it; nothing else counts.
     - Bench ``defocus`` (the 64-column all-flagged stripe at 0, 10 and 40 cycles of
       blanking and with long gaps, the 512-column stripes with all and no quads
       flagged); every run compares the count after each completed frame with the
       model's
   * - E2
     - The datapath's gated tree gets no edge during reset or after a frame's last beat,
       so a snapshot on it would keep its value through a reset, never load at
       ``pix_out_eof``, and lose a clear after an idle gap.
     - serious
     - Counter and snapshot run on ungated ``clk`` leaves, each with its own load
       enable and synchronous reset; the counter restarts at the frame's first stored
       result.
     - Bench ``defocus`` (a reset in mid-frame and in the flush reads 0, the count after
       an idle gap of 2,400 cycles, the exact cycle of change) and ``reset``; ECO stage
       log (clk leaves of the new flops)
   * - E3
     - A write to an address that no register decodes returns SLVERR, and 0x06C was
       undecoded, so a write to the new register would return SLVERR.
     - minor
     - The write-response decode takes 0x06C as a read-only register: OKAY, no change.
     - Bench ``defocus`` and ``registers`` (write returns OKAY and changes nothing; the
       address map sweep)
   * - E4
     - The release's design description names the locked RTL and bench, which expect
       ID 0x44505201 and SLVERR at 0x06C, so gate simulation and the rtl check of the
       ECO netlist would fail against it.
     - minor
     - The ECO configuration has its own design description naming the patched RTL,
       bench and model.
     - Sign-off of the ECO configuration: bench, gatesim, rtl and equiv
   * - E5
     - The chains grow from 929 and 930 to 935 and 936 flops; every scan flop inverts,
       so chains change polarity while the hand-off states the old lengths.
     - minor
     - The Plan's scan table, the chain list and the Integration notes follow the ECO.
     - Scan shift of every chain on the ECO netlist (``make own-checks-eco1``); release
       note

Release 1.2
-----------

The plan of release 1.2 (spare cells and a metal-programmable version byte) was
reviewed against the release 1.1 project (Plan, Interface, Integration notes, the ECO 1
patches and stage, the sign-off configurations and the project's own checks) before the
change was made. Each finding below names the test or run that covers it. The figures
come from the sign-off of ``signoff/cottbus_dpr_spares.toml`` and the project's checks
of the spare layout in the clean-checkout ``make signoff`` named in the release note of
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spare flops with ``CLK`` tied low: the project's clock check lists every
       register clock pin and fails on the unclocked pins in both modes at every
       corner, so ``make signoff`` fails, and the frozen ``clock_tree`` kind counts
       every flop as a sink, so each spare flop shows as a change.
     - serious
     - The clock check accepts an unclocked pin only on a flop of the spare map whose
       clock is driven by a ``TIELO`` cell, and fails on any other. The configuration's
       ``[frozen]`` table excepts the spare flops from ``clock_tree``, with the reason.
     - Clock check of the spare layout (``make own-checks-spares``: 64 tied spare flops
       accepted) and its bad input ``make clock-check-spares-bad`` (an unmapped flop
       with a tied clock fails; in CI); sign-off ``frozen``
   * - S2
     - About 60 ``SDFH`` spares on no chain: the floorplan check requires the chain
       list to hold every ``SDFH*`` flop and fails.
     - serious
     - Chain coverage is every ``SDFH*`` flop less the spare map's flops, and a mapped
       flop on a chain fails; the stage copies release 1.1's chain list into its
       layout folder.
     - Floorplan check and scan shift of every chain on the spare layout (``make
       own-checks-spares``); ``make check-floorplan-spares-bad`` (a flop off the chains
       fails unless the map holds it; in CI)
   * - S3
     - The size was stated three ways that disagree by a factor of two.
     - minor
     - One figure, derived from the 30 um pitch, the registers per cluster and the
       cluster mix: 32 clusters of 18 cells, 576 cells and 64 flops, 1.1% of the logic
       cell area.
     - Plan (Spare cells, Size and grid); the spare check counts the map
   * - S4
     - The base figures were release 1.0's (5,973 um2).
     - minor
     - Release 1.1's figures: 6,009 um2 of logic cells, 36,828 cells.
     - Plan (Spare cells)
   * - S5
     - A goal of ``cells_added`` equal to the spare map's count cannot hold: the
       revision group adds gates and tie cells, and the frozen check counts only cells
       with a connected pin, so an open tie cell does not count.
     - minor
     - The goal is the frozen check's figure for the spares and the revision group,
       reconciled with the map in the run record.
     - Sign-off ``goals``; run record of release 1.2
   * - S6
     - The ``xp`` sizes are on the project's dont-use list.
     - minor
     - Spares at x1 and up; a mux is an ``AO22x1`` with an inverter, since the kit has no
       MUX2.
     - Spare check (masters as planned, no dont-use master)
   * - S7
     - A tie count chosen "so that no tie net breaks a limit" follows from no limit,
       since the tie cells have no capacitance limit and no fanout limit is set; the
       four-state check runs on the RTL, not the layout.
     - minor
     - The tie count is a stated choice (8 inputs a tie); the four-state check is
       release 1.1's RTL run.
     - Plan (Spare cells, Ties and names)

Release 1.3
-----------

The plan of ECO 2 (the count-ready flag, made in metal from release 1.2's spares) was
reviewed against the release 1.2 project (Interface, Plan sections on ECO 1 and spare
cells, Integration notes, the register port RTL, ECO 1's RTL patch, the spare stage and
settings, the run records of ECO 1 and the spares, the spare configuration, and the
spare, clock and floorplan checks) before the change was made. Each finding below names
the test or run that covers it. The figures come from the ECO stage's log and the
sign-off of ``signoff/cottbus_dpr_eco2.toml`` in the clean-checkout ``make signoff``
named in the release note of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The spare check takes the planned revision value from release 1.2's settings
       (0x02), so on the ECO layout it reports that ``ID[7:0]`` reads 0x03 against
       0x02, and the map rows of both bit-0 tie cells no longer match the layout.
     - serious
     - The planned value is per layout: the spare check reads release 1.2's settings,
       then ``flow/eco2_settings.tcl`` (0x03) for the ECO layout. The stage writes
       every map row whose connections changed from the layout.
     - Spare check on both layouts (``make own-checks-spares``, ``make
       own-checks-eco2``); ``make spare-check-eco2-bad`` (the ECO layout against 0x02
       fails) and ``make spare-check-used-bad`` (an ECO-like case against 0x02 fails;
       in CI)
   * - C2
     - The frozen check counts a cell only while a signal pin is connected, so moving
       bit 0 gives ``revision_tiehi0`` its first load and takes the last from
       ``revision_tielo0``, and goals of 0 cells added and removed fail. A cluster tie
       whose gates are all used does the same.
     - serious
     - Goals hold cells moved and resized at 0 and cells added and removed at the
       frozen figures (1 and 1), reconciled with the stage's list of tie cells whose
       load appeared or went. The stage's choice of gates costs a choice that empties
       a cluster tie, and no cluster tie was emptied. ``base_layers`` passes with no
       ``except`` of its own.
     - Sign-off ``frozen`` and ``goals``; the run record's reconciliation
   * - C3
     - Chains 0 and 1 hold 936 flops, so joining one gives 937 and breaks the balance;
       joining a 935-flop chain makes it 936 and true, so release 1.2's chain list
       fails coverage and scan shift, and the hand-off's chain table is wrong.
     - serious
     - Only chains that hold the fewest flops are eligible (chain 7 was joined, 936,
       true); the stage writes the chain list from the layout; the Plan's scan table
       and the Integration notes' chain table gain release 1.3.
     - Scan shift of every chain and the floorplan check on the ECO layout (``make
       own-checks-eco2``); ``make check-floorplan-eco2-bad`` (release 1.2's chain list
       on the ECO layout fails) and ``make check-floorplan-used-bad`` (in CI)
   * - C4
     - A new sink delays every register of its ``clk`` leaf; ECO 1's new sinks broke
       hold on the stream control's port paths, and a path near the register port has
       7.5 ps at FF. Repair allowed only on new nets could leave a release path
       failing.
     - serious
     - The stage times the eight nearest ungated leaves with the flop on each, on
       estimated wires before the route, and takes the nearest whose endpoints keep
       15 ps of FF hold in both modes (the nearest leaf, at 10.6 ps, was passed over).
       Spare-buffer repair may act on a release path of that leaf.
     - The stage's leaf table and its timing of each mode and corner before and after;
       sign-off ``slack`` at FF
   * - C5
     - All four readers of the spare map need its eight columns, and the hand-off check
       would still accept a tied clock on a used flop.
     - minor
     - The map keeps its columns; a separate list of used spares; the clock and
       hand-off checks accept a tied clock only on an unused mapped flop.
     - Hand-off check of release 1.3's views (``make handoff-check-eco2``); ``make
       handoff-check-eco2-bad`` (release 1.2's views with a used flop named fail) and
       ``make clock-check-used-bad`` (in CI)
   * - C6
     - A ``STATUS`` read executing at the first reset edge would load the flag into
       ``axi_rdata[3]``: the reusable state decode has no reset term.
     - minor
     - The read-back term carries the reset, as the ``ID`` decode does.
     - Bench run ``count_ready`` (reset in each cycle of a ``STATUS`` read, and read
       data 0 during reset in every run); sign-off ``equiv``
   * - C7
     - Taking the single-copy kinds (NOR2, AOI21, OAI21) from adjacent clusters can
       leave registers beyond 30 um of a kind, and the plan set no bar after use.
     - minor
     - The 30 um reach is release 1.2's bar. On the ECO layout the reach left is
       reported kind by kind, and the registers beyond 30 um are listed.
     - Spare check of the ECO layout (reach report); run record
   * - C8
     - ``SDFHx1`` has only ``QN``, and a flag stored inverted may not be matched by
       equivalence.
     - minor
     - The flag is stored true. The equivalence check pairs registers by name, so the
       RTL's register is listed under ``[[retimed]]`` (with the reason that the flop
       keeps its spare name), and the check pairs it by function.
     - Sign-off ``equiv`` (every register's next state proved) and ``rtl``
   * - C9
     - "Holds a count that no read of it has returned" is false after reset.
     - minor
     - The Interface says "a completed frame's count".
     - Interface (Count ready); bench runs ``reset`` and ``count_ready`` (flag 0 after
       reset)
   * - C10
     - The changed checks run on every layout in ``make signoff``, and could break
       release 1.2's layout or its bad inputs.
     - minor
     - Each changed check keeps its release 1.2 command line and still passes release
       1.2's layout and refuses its bad inputs.
     - ``make signoff`` (own checks of all four layouts) and CI's bad-input runs

Release 1.4
-----------

The plan of the 900 MHz grade (release 1.3's function laid out again for a 900 MHz
core clock on release 1.3's footprint) was reviewed against release 1.3's project, the
requirements and the 800 MHz limits before the grade's flow was written, by reading
alone. Each finding below names the test or run that covers it. The figures come from
the grade's run record and the sign-off of ``signoff/cottbus_dpr_900.toml`` in the
clean-checkout ``make signoff`` named in the release note of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Release 1.3's design description gives ``clk`` 1.25 ns, and sign-off passes it
       to every bench run, so the power workload would run at 800 MHz while the
       grade's constraints say 900 MHz, and power and drop would read about 11% low.
     - serious
     - The grade has its own design description, ``grade900/design.json``, generated
       from release 1.3's with the grade's clock setting. Bench files, data and runs
       are unchanged.
     - Sign-off ``power`` and ``ir`` of the grade; ``make grade900-design-check`` and
       its bad input (release 1.3's description refused, CI); the descriptions compared
       in the run record
   * - G2
     - A placement gate at 5% of the period would pass a layout 20 to 30 ps short, which
       then fails sign-off after a detailed route.
     - serious
     - Placement repairs setup with threshold swaps, sizing and pin swaps only, and the
       stage stops unless ``func`` SS keeps 0 ps with scan flops, clock gates, OCV and
       uncertainty in. Detailed routing starts only if the repaired global routes keep
       0 ps and have no overflow.
     - Placement and global-route timing of the attempt in the run record; sign-off
       ``slack``
   * - G3
     - A register added to a failing cone would make ``LATENCY_EXCESS`` 32, which the
       bench's "constant and at most 40" passes, while demosaic aligns to 31.
     - serious
     - No RTL change was made. A goal holds ``bench_latency_excess_cycles`` at exactly
       31 in the grade's configuration.
     - Sign-off ``goals`` and bench ``workload`` of the grade
   * - G4
     - Making the period a setting edits files that releases 1.0 to 1.3 read, and no
       record of their routed DEFs existed, so a changed release would go unseen.
     - serious
     - The period is one setting per part (``cottbus_dpr_800_clock.sdc`` and
       ``cottbus_dpr_900_clock.sdc``), read by the flow constraints. The shared flow
       files change only where the part's settings leave the releases' runs as they
       were. ``runs/release_defs.txt`` records the checksum of each release's routed
       DEF, and ``make signoff`` compares each rebuilt DEF with it.
     - ``make def-check`` in ``make signoff`` and its bad input ``def-check-bad`` (one
       digit changed); ``make period-literals`` and its bad input (CI)
   * - G5
     - The floorplan check holds 54 +- 1% of the fixed core, so a resynthesis that
       upsizes across the design fails it.
     - serious
     - The band binds the grade. Its synthesis at the grade's period starts at 54.97%,
       inside the band. Setup at placement was closed by threshold swaps and sizing.
     - Floorplan check of the grade's layout; run record (cell area and utilization)
   * - G6
     - The requirements give the register port at 400 MHz, and the grade runs it at
       450 MHz.
     - minor
     - The Interface and the Integration notes state the grade's register clock.
     - Integration notes; bench ``reset`` in the grade's sign-off
   * - G7
     - The grade reads ``ID`` 0x44505203 like release 1.3, while software was told to
       tell releases apart by ``ID``.
     - minor
     - ``ID`` names the function. A later metal-only change on either part takes the
       next revision number that neither part has used, and the SoC tells the parts
       apart by its own part number.
     - Integration notes; spare check of the grade's layout (revision 0x03) and its bad
       input against 0x02
   * - G8
     - The port budgets count from the mean clock arrival, so 476 ps are left at the
       pixel outputs for the register's offset, clock to output and wire.
     - minor
     - Stated as a risk in the Plan.
     - Sign-off ``sdc`` and ``slack`` of the grade
   * - G9
     - The SoC balances its clock to release 1.3's mean arrival, and a new tree moves
       it.
     - minor
     - The Integration notes give the grade's mean arrivals and insertion delays.
     - Own clock check of the grade; Integration notes
   * - G10
     - ``[frozen]`` kept no supply layer, while the SoC connects at the M9 straps.
     - minor
     - ``[frozen]`` also holds layers M8 and M9.
     - Sign-off ``frozen`` of the grade


Compact part
------------

The plan of the compact part (release 1.3's function on at most 80% of its die area)
was reviewed against release 1.4's project, the requirements, the existing limits and
the SRAM macros' LEF and Liberty views before the part's flow was written, by reading
and arithmetic alone. Each finding below names the test or run that covers it. The
figures come from the compact part's run record and the sign-off of
``signoff/cottbus_dpr_compact.toml`` in the clean-checkout ``make signoff`` named in
the release note of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Removing the SRAM-input hold buffers needs about 50 ps at FF, about 80 ps at SS,
       and with the registers already about 20 ps above their mean the skew over
       registers and macro clock pins would exceed 80 ps. The far line buffers' clock
       pins allow even less.
     - serious
     - The offset is designed at FF and checked at SS: each macro buffer takes the tree
       net nearest the FF target whose SS arrival keeps the skew over registers and
       macro clock pins within 70 ps on the placement. The SRAM-input hold that remains
       keeps buffers at a few inputs (66 in all, against 942 in release 1.3).
     - Own clock check with the macro clock pins on the compact layout; hold buffers by
       class of release 1.3 and the compact part in the run record
       (``make hold-classes-compact``); sign-off ``slack`` at FF in both modes
   * - K2
     - The starting utilization of the outline is about 68% against the floorplan
       check's 54 +- 1%, the routed utilization about 71% against the utilization
       check's 60%, the routed cells about 60% of the placeable rows against a
       placement density of 0.62, and at 75% release 1.0's placed cells alone fill
       about 64% of the rows.
     - serious
     - Starting utilization (68.1 +- 1%), routed utilization limit (74%) and placement
       density (0.70) are the part's own settings, since this part's outline target is
       its die area. The 75% reading runs at the stated density.
     - ``make check-floorplan-compact`` and ``make utilization-compact``, each with its
       bad input (release 1.3's floorplan against the part's settings, the part's
       layout against the common 60%); the 75% reading in the run record
   * - K3
     - The grade's worst VDD drop was a leaf clock buffer at a channel row's end.
       Scaled to this part's power and density such a spot would be near 2%, and
       release 1.3's 1.23% scales to about 1.54%.
     - minor
     - Clock buffers other than the root stand at least one M5 strap pitch from the
       ends of their row segments. The record states the drop inside the block and the
       share of the 2% left to the SoC.
     - Sign-off ``ir`` of the compact part; Integration notes
   * - K4
     - The floorplan script mirrors every macro with its channel to the east, the tree
       stage puts each macro's clock buffer 1.58 um east of its clock pin (inside the
       next macro of a pair), and the floorplan check requires that orientation, a
       10 um channel east of each macro and the 2:1 outline.
     - minor
     - Orientation and space east of each macro, the outline and the utilization limits
       are part settings whose defaults keep releases 1.0 to 1.4 unchanged. The tree
       stage puts the macro buffer on the side the macro's pins face.
     - ``make def-check`` of releases 1.0 to 1.4 in ``make signoff``; floorplan check on
       the compact layout
   * - K5
     - A core of 102.5 um is no whole number of rows, 380 rows give 18,805 um2, over
       the limit, and the band under the tables is 17.2 um.
     - minor
     - The outline is stated in whole sites and rows (3,177 by 379, die 18,757 um2) and
       held by the floorplan check.
     - Floorplan check (core grid, outline, aspect); sign-off ``goals`` (die area)
   * - K6
     - The 10% derate on the typical SRAM view scales the read but not the flat 50 ps
       setup and hold checks, so without hold buffers the FF hold at the SRAM inputs
       rests on an underated typical figure.
     - minor
     - The offset is designed against 55 ps and the figure is marked as an estimate.
     - Worst SRAM-input hold at FF in the run record; sign-off ``slack``
   * - K7
     - The west pins stand 0.336 um apart in releases 1.0 to 1.4 and 0.288 um in the
       compact part, while the Integration notes said that every pin stands at least
       0.864 um apart.
     - minor
     - The Integration notes state the pin pitch of each edge for every part, and each
       part's settings state it for the hand-off check.
     - Hand-off check of the LEF pins against the stated pitch of each edge, with its bad
       input ``handoff-check-pitch-bad`` (the old and a too-narrow statement); Integration
       notes

Low-power part
--------------

The plan of the low-power part (release 1.5's layout with the macro clocks gated and
the tables read only where their address changes) was reviewed against release 1.5's
project, the requirements, the locked limits, the compact part's plan and review and
the kit's SRAM and sequential Liberty views before the part's RTL and flow were
written, by reading and arithmetic alone. Each finding below names the test or run that
covers it. The figures come from the low-power part's run record and the sign-off of
``signoff/cottbus_dpr_low_power.toml`` named in the release note of release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The project's clock-gate wrapper holds only the smallest gate, ICGx1. Driving a
       macro's 25 fF clock pin alone it gives about 330 ps of slew and 170 ps of delay
       at SS, over Liberty's limit and the macro's own slew tables (227 ps), and about
       220 ps at TT against sign-off's clock-pin limit, so every gated macro would fail
       the clock and electrical checks.
     - serious
     - The gate never drives the pin through the small cell: the macro gate has a
       wrapper of its own (``dpr_macro_clock_gate``) with the strongest gate cell,
       ICGx8DC (LVT), placed on the macro's pin side. The schedule counts the gate's
       delay and holds the gate's own arrival within the skew. The slew at every macro
       clock pin is checked at TT (60 ps) and SS (227 ps).
     - Own clock check with macro gates and macro pins, their arrival and slew
       (``make own-checks-low-power``, bad input ``clock-check-gates-bad``); sign-off
       ``clocks`` and ``electrical``
   * - P2
     - A probe that counts accesses at the macro's clock does not see a gate whose
       enable is tied high: the tables are clocked in every cycle while ``ce`` still
       follows the rule, every bench passes, and only the power of a routed layout
       shows the loss.
     - minor
     - The probe counts every rising edge at each macro's clock pin and every access,
       per row, in both macro models, and the bench requires edges equal to accesses,
       with no edge while ``ce_in`` is low.
     - Own bench ``make low-power-bench`` on the patched RTL (pass) and
       ``make low-power-bench-faults`` with the enable tied high and one cycle late
       (fail); ``make low-power-mutants``
   * - P3
     - Each table's address changes every 16 beats, not every 8: the even address is
       ``(h + 8) / 16``, the odd ``h / 16``. Reading both at every point boundary is
       correct but makes 32 or 33 reads per 512-column row where 16 or 17 suffice.
     - minor
     - Each table has its own read flag: the first beat of a row, or a change of its
       own address.
     - Own bench: reads per table and row against the rule (16 or 17 for 512 columns,
       17 even and 16 odd in the bench's 512-column rows)
   * - P4
     - The plan expected little from the line buffers' gates, but the workload also
       holds the reset, the table load, the padding, the flush and the final register
       reads, an estimated 15 to 18% of idle cycles (about 1.6 to 1.9 mW), and the
       budget stood on the tables alone.
     - minor
     - Estimate corrected from the readings: the line buffers are accessed in 79.8% of
       the workload's cycles, so their gates save about 2.2 mW.
     - Macro duties in the run record (``make power-readings-compact``); sign-off
       ``power`` of the step with the gates alone and of the part
   * - P5
     - The enable's setup loss was given as the schedule's offset alone, but the gate's
       clock pin also runs ahead of the macro pin by the gate's delay.
     - minor
     - The gate's arrival is reported and held in the skew; the enable paths are timed
       to the gate's clock pin and listed among the worst paths.
     - Worst gate-enable paths at SS in the run record; sign-off ``slack``

Register-file part (not built)
------------------------------

A derivative was planned with the line buffers in eight two-port register files of the
kit (``fakeregfile_128x64``, 8.36 x 33.6 um): four row slots instead of five, each of
an even-pair and an odd-pair bank, the write one cycle after the read, on at most 95%
of the compact part's die and within the low-power part's 53.4 mW. Its plan was
reviewed by reading and arithmetic alone against release 1.6's project and the kit's
views of both memories. The findings showed that it would save at most about 5% of the
die for at least 9 mW more of the macros' fixed share, so the derivative was withdrawn
and is not built. The rows stand as the reason.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The drop budget of 2 mW per register file extrapolated the two macro figures of
       the requirements (3 mW for 256x64, 5 mW for 256x128) along depth, but both are
       256 words deep and differ only in width. The kit's views give each register-file
       port the same 1.345 pJ per clock edge as the 256x64, so one access per cycle is
       3 mW and both ports 6 mW. The fixed share becomes 8 x 3 + 2 x 5 = 34 mW, not 26,
       and the workload about 59.3 mW against 53.4 mW.
     - serious
     - None: the derivative was withdrawn.
     - Not built
   * - R2
     - The register file has 210 signal pins, not 146 (the 64-bit write mask was left
       out), at 0.144 um pitch on its west edge, twice the 256x64's density. A channel
       shared by two files would serve 420 pins against 278 in the compact part, whose
       tightest spot already read 105% of what detailed routing can fill.
     - serious
     - None: the derivative was withdrawn.
     - Not built
   * - R3
     - The macro row does not shrink: with 12 um channels it is 168.96 um long against
       171.52 um. At 17,819 um2 the die is at most 102.8 um tall, and the band under the
       84 um tables falls from 17.2 to 13.2 um (11.0 um with 13 um channels), below the
       band at which the compact part's 75% reading missed setup. Stacking the files in
       two tiers shortens the row, but the area gained stays about 3 to 5%.
     - serious
     - None: the derivative was withdrawn.
     - Not built
   * - R4
     - A frame start one beat after a row's first beat reads pair 0 in bank 0 while the
       delayed write of the old row's pair 0 lands at the same address, so a read and a
       write of one address share a cycle (the data is not used).
     - minor
     - The pending write would have been dropped in the cycle in which a frame's first
       beat reads.
     - Not built

Wide-stripe part
----------------

The plan of the wide-stripe part (release 1.6's function for stripes of up to 1,024
columns, each line-buffer slot in two 256x64 macros) was reviewed against release
1.6's project, the compact and low-power parts' plans and reviews and the kit's SRAM
views, by reading and arithmetic alone, before the part's RTL and flow were written.
No serious fault was found. The figures come from the wide-stripe part's run record
and the sign-off of ``signoff/cottbus_dpr_wide.toml`` named in the release note of
release 1.7.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Two of the faults first planned for the benches change no behaviour. A 9-bit
       pair wired to the 8-bit macro address keeps bits 7:0, which is the planned
       address (pair 300 gives 44). A half select taken before the capture registers
       delivers the same words as one after them (pair 255 then 256, with and without
       a gap), only over a longer path. No bench can refuse either.
     - minor
     - The benches' faults are both halves of a slot accessed on every beat (a write
       at pair 256 also overwrites pair 0 of that row), the half select taken from the
       next beat's pair, the commit rule left at 512 and ``DEFOCUS_COUNT`` left at 23
       bits. That the select comes after the capture registers is shown by the worst
       paths out of the high macros.
     - Own benches on the part's RTL and netlist (pass) and on each fault (fail):
       ``make wide-bench wide-bench-netlist wide-bench-faults wide-store-check``;
       worst paths out of the high macros' read data (``make worst-paths-wide``)
   * - W2
     - The single-row figure left out the tables: ten line buffers in pairs take about
       238 um and the tables' pair 47.6 um more, about 286 um, while no die of
       25,000 um2 with an aspect of at most 2 is wider than 223.6 um. A single row
       cannot be placed at all.
     - minor
     - Figure corrected. The arrangement read against the stacked slot columns is one
       that fits: the line buffers in two rows of five in slot order.
     - Floorplan readings of both arrangements at placement and global route
       (``make wide-readings``), in the wide-stripe part's run record

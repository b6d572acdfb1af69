diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -33,6 +33,11 @@
    * - ``uniform_defocus_count(FLAG, height)``
      - ``DEFOCUS_COUNT`` of a frame of that height whose quad rows all repeat those of
        ``FLAG``, which must be equal
+   * - ``count_register(events)``
+     - what each read of ``DEFOCUS_COUNT`` and of ``STATUS.COUNT_READY`` returns, from a
+       timeline of completed frames, reads and resets in ``clk`` edges
+   * - ``count_timing()``
+     - the words of ``count_timing.hex``
    * - ``reconstruct(SL, SR, FLAG, CONF, epsilon, blend)``
      - ``O`` and the per-pixel confidence, H x W
    * - ``run_stream(input_beats, config, table, num_disparities)``
@@ -156,6 +161,26 @@
 rows and compares each of its output beats with the case's row of the same place in
 the repetition.
 
+Besides the cases, the generator writes ``tests/cases/count_timing.hex`` from
+``count_register``. It gives the outcome of a read accepted at each ``clk`` edge from
+8 before to 7 after the edge ``E`` that ends a frame's ``pix_out_eof`` cycle (Interface,
+Defocused-quad count), in the same format as the case files, one 2-digit line per
+edge with the earliest first:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Bit
+     - Set when
+   * - 0
+     - a read of ``DEFOCUS_COUNT`` returns the frame's count, not the one before
+   * - 1
+     - ``COUNT_READY`` is still set after that read
+   * - 2
+     - a read of ``STATUS`` shows ``COUNT_READY`` set by the frame
+
+The bench compares its reads around ``E`` with this table.
+
 Note that only the magnitude of the chosen disparity reaches the output, through the
 flag. A tie between ``-d`` and ``+d`` therefore gives the same output words whichever
 is chosen, and ``ties`` tests the order only where the tied magnitudes differ.
@@ -213,7 +238,10 @@
 the refused register sets. The defocused-quad count is checked on a frame with a
 flagged and an unflagged half, at thresholds that flag every quad or none, for the
 largest frame's 8,388,352 quads, for a frame of repeated rows at six times its
-height and through its case file. The self-checks also run the
+height and through its case file. ``count_register`` is checked at the boundary
+around ``E``, where a read that returns the old count meets the set, for counts of 0
+and repeated counts, for two frames without a read between and for resets, and
+``count_timing.hex`` must match it. The self-checks also run the
 model on every case in ``tests/cases/`` and fail if a case is missing, or its expected
 words or its count differ, and they show that the compare function finds a corrupted
 expected word. Run them from the repository root::
diff -ruN a/model/dpr_model.py b/model/dpr_model.py
--- a/model/dpr_model.py
+++ b/model/dpr_model.py
@@ -22,6 +22,8 @@
 TABLE_DIGITS = 32
 COUNT_BITS = 23
 COUNT_DIGITS = 6
+COUNT_OFFSETS = range(-8, 8)
+TIMING_DIGITS = 2
 
 CONFIG_NAMES = ("FIRST_COLUMN", "WIDTH", "HEIGHT", "DISPARITY_THRESHOLD",
                 "CONFIDENCE", "FILTER")
@@ -223,6 +225,55 @@
     return count
 
 
+# Count register
+
+def count_register(events):
+    # Events are ("frame", E, count), with E the clk edge that ends the pix_out_eof
+    # cycle, ("read", A, register) with A the edge that accepts the read, and
+    # ("reset", R) with R the first edge at which the reset acts. Returns, in the order
+    # given, what each read of DEFOCUS_COUNT (the count) and of STATUS (COUNT_READY) gives.
+    ranks = {"reset": 0, "frame": 1, "read": 2}
+    timeline = []
+    for index, event in enumerate(events):
+        if event[0] not in ranks:
+            raise ValueError(f"unknown event {event!r}")
+        if event[0] == "read" and event[2] not in ("DEFOCUS_COUNT", "STATUS"):
+            raise ValueError(f"read of {event[2]}, not of DEFOCUS_COUNT or STATUS")
+
+        # a read accepted at the edge before E already sees the frame
+        seen = event[1] - 1 if event[0] == "frame" else event[1]
+        timeline.append((seen, ranks[event[0]], index, event))
+
+    count = ready = 0
+    values = {}
+    for _, _, index, event in sorted(timeline):
+        if event[0] == "reset":
+            count = ready = 0
+        elif event[0] == "frame":
+            check_bits("DEFOCUS_COUNT", event[2], COUNT_BITS)
+            count, ready = event[2], 1
+        elif event[2] == "DEFOCUS_COUNT":
+            values[index] = count
+            ready = 0
+        else:
+            values[index] = ready
+    return [values[index] for index in sorted(values)]
+
+
+def count_timing(offsets=COUNT_OFFSETS):
+    # One word per offset of a read from E, for a frame whose count differs from the
+    # last one, which was read: bit 0 a read of DEFOCUS_COUNT returns the new count,
+    # bit 1 COUNT_READY is set after that read, bit 2 a read of STATUS sees it set.
+    words = []
+    for offset in offsets:
+        before = [("frame", 10, 1), ("read", 20, "DEFOCUS_COUNT"), ("frame", 100, 2)]
+        count, ready = count_register(before + [("read", 100 + offset, "DEFOCUS_COUNT"),
+                                                ("read", 200, "STATUS")])[1:]
+        seen = count_register(before + [("read", 100 + offset, "STATUS")])[1]
+        words.append(int(count == 2) | ready << 1 | seen << 2)
+    return words
+
+
 # Reconstruction
 
 def neighbourhood(P):
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -407,6 +407,7 @@
 FLAGGED_SHARE = {"defocus_all": 1, "defocus_none": 0, "defocus_narrow": 1,
                  "defocus_rows": 1}
 GENERATED = "generated by model/make_cases.py; rerun it instead of editing this file"
+COUNT_TIMING = "count_timing.hex"
 SEEDS = {name: 7100 + 17 * index for index, name in enumerate(CASES)}
 
 
@@ -452,7 +453,7 @@
     if not folder.exists():
         return
     for entry in sorted(folder.iterdir()):
-        generated = (entry.name == "README.txt" and entry.is_file()) \
+        generated = (entry.name in ("README.txt", COUNT_TIMING) and entry.is_file()) \
             or (entry.is_dir() and (entry / "config.hex").is_file())
         if not generated:
             print(f"keeping {entry}, which is not a generated case")
@@ -547,6 +548,12 @@
               f"{row['beats']} beats, DEFOCUS_COUNT {count}, flagged {row['flagged']}, "
               f"disparity {row['disparity']}, confidence {row['confidence']}")
 
+    # write the register timing around a frame's end
+    timing = model.count_timing()
+    model.write_hex(folder / COUNT_TIMING, timing, model.TIMING_DIGITS, GENERATED)
+    print(f"wrote {folder / COUNT_TIMING}: reads accepted {model.COUNT_OFFSETS[0]} to "
+          f"{model.COUNT_OFFSETS[-1]} clk edges from E")
+
     # write summary and check size
     write_readme(folder, rows, num_disparities)
     size = folder_bytes(folder)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -291,6 +291,42 @@
             self.assertEqual(model.read_case(case)[0], beats)
 
 
+class CountRegister(unittest.TestCase):
+
+    def test_boundary(self):
+        # old count and the flag left set up to E-2, new count and the flag cleared from E-1
+        timing = dict(zip(model.COUNT_OFFSETS, model.count_timing()))
+        self.assertEqual([timing[offset] for offset in range(-3, 3)], [2, 2, 5, 5, 5, 5])
+
+    def test_zero_and_repeated_counts(self):
+        events = [("frame", 10, 0), ("read", 20, "STATUS"), ("read", 30, "DEFOCUS_COUNT"),
+                  ("read", 40, "STATUS"), ("frame", 50, 0), ("read", 60, "STATUS"),
+                  ("read", 70, "DEFOCUS_COUNT"), ("frame", 80, 7), ("read", 90, "DEFOCUS_COUNT"),
+                  ("frame", 100, 7), ("read", 110, "STATUS")]
+        self.assertEqual(model.count_register(events), [1, 0, 0, 1, 0, 7, 1])
+
+    def test_two_frames_without_a_read(self):
+        events = [("frame", 10, 5), ("read", 15, "STATUS"), ("frame", 30, 9),
+                  ("read", 40, "STATUS"), ("read", 50, "DEFOCUS_COUNT"), ("read", 60, "STATUS")]
+        self.assertEqual(model.count_register(events), [1, 1, 9, 0])
+
+    def test_reset(self):
+        events = [("frame", 10, 5), ("reset", 20), ("read", 30, "STATUS"),
+                  ("read", 40, "DEFOCUS_COUNT"), ("frame", 50, 3), ("reset", 49),
+                  ("read", 60, "STATUS")]
+        self.assertEqual(model.count_register(events), [0, 0, 1])
+
+    def test_set_wins(self):
+        # the read that returns the old count meets the set and leaves the flag set
+        events = [("frame", 10, 5), ("read", 20, "DEFOCUS_COUNT"), ("frame", 50, 6),
+                  ("read", 48, "DEFOCUS_COUNT"), ("read", 60, "STATUS")]
+        self.assertEqual(model.count_register(events), [5, 5, 1])
+
+    def test_unknown_read(self):
+        with self.assertRaises(ValueError):
+            model.count_register([("read", 10, "ERROR")])
+
+
 class Cases(unittest.TestCase):
 
     def test_corrupted_expected_detected(self):
@@ -330,6 +366,10 @@
                 self.assertEqual(model.read_defocus_count(folder / name),
                                  result["DEFOCUS_COUNT"])
 
+    def test_count_timing_file(self):
+        path = make_cases.CASES_FOLDER / make_cases.COUNT_TIMING
+        self.assertEqual(model.read_hex(path, model.TIMING_DIGITS), model.count_timing())
+
     def test_flagged_shares(self):
         folder = make_cases.CASES_FOLDER
         for name, share in make_cases.FLAGGED_SHARE.items():

diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -28,8 +28,15 @@
      - ``SL`` and ``SR``, H x W, from 12-bit halves and a 512 x 8 table of 16-bit fields
    * - ``search(SL, SR, num_disparities, disparity_threshold, confidence_threshold, confidence_shift)``
      - ``D``, ``CONF`` and ``FLAG``, J x Q
+   * - ``defocus_count(FLAG)``
+     - ``DEFOCUS_COUNT``, the number of quads whose ``FLAG`` is 1
+   * - ``uniform_defocus_count(FLAG, height)``
+     - ``DEFOCUS_COUNT`` of a frame of that height whose quad rows all repeat those of
+       ``FLAG``, which must be equal
    * - ``reconstruct(SL, SR, FLAG, CONF, epsilon, blend)``
      - ``O`` and the per-pixel confidence, H x W
+   * - ``run_stream(input_beats, config, table, num_disparities)``
+     - every array of the frame and its ``DEFOCUS_COUNT``, from the input beats
    * - ``run_frame(input_beats, config, table, num_disparities)``
      - the H x Q output words of 36 bits, in output order
    * - ``read_num_disparities()``
@@ -46,7 +53,8 @@
     python3 model/dpr_model.py tests/cases/workload output.hex
 
 The script prints the first mismatches with their row, beat and fields, and exits with
-1 if there is any mismatch.
+1 if there is any mismatch. Without an output file it also prints the model's
+``DEFOCUS_COUNT`` and fails if the case's ``defocus_count.hex`` holds another value.
 
 Test cases
 ----------
@@ -121,6 +129,32 @@
      - 3000
      - Shifts beyond the candidate range, ``DISPARITY_THRESHOLD`` at the largest
        candidate, ``THRESHOLD`` 15, ``SHIFT`` 0, ``BLEND`` 1
+   * - ``defocus_all``
+     - 512 x 30
+     - 0
+     - Random texture at a shift of 3 pairs, every quad flagged (3,840)
+   * - ``defocus_none``
+     - 512 x 4
+     - 2560
+     - Random texture at a shift of -1 pair with full confidence, no quad flagged
+   * - ``defocus_narrow``
+     - 64 x 12
+     - 1024
+     - Random texture at a shift of 2 pairs, every quad flagged (192)
+   * - ``defocus_rows``
+     - 512 x 8
+     - 0
+     - Two rows of random texture at a shift of 3 pairs, repeated, every quad flagged
+       (1,024). Its ``uniform.hex`` gives the 512 x 32,766 frame of the same rows,
+       whose count of 4,194,048 (0x3fff00) sets every bit from 8 to 21
+
+The generator stops if one of the last four flags a quad too few or too many, so a
+change of the model or of ``NUM_DISPARITIES`` that breaks their purpose shows at once.
+For ``defocus_rows`` it also checks that the input and output rows repeat every two
+rows, at the case's height and at five times it, where the count must equal
+``uniform_defocus_count``. The bench then sends the tall frame by repeating the case's
+rows and compares each of its output beats with the case's row of the same place in
+the repetition.
 
 Note that only the magnitude of the chosen disparity reaches the output, through the
 flag. A tie between ``-d`` and ``+d`` therefore gives the same output words whichever
@@ -129,9 +163,10 @@
 Case format
 -----------
 
-Each case is a folder with five files that ``$readmemh`` reads. Every line holds one
-value in lower-case hex, zero-padded to its width, without a prefix or a comment. Only
-``disparity.hex`` opens with a comment line that names its generator.
+Each case is a folder with six files that ``$readmemh`` reads, seven in
+``defocus_rows``. Every file opens with a
+comment line that names its generator. Every other line holds one value in lower-case
+hex, zero-padded to its width, without a prefix or a comment.
 
 .. list-table::
    :header-rows: 1
@@ -161,14 +196,26 @@
      - H/2 x W/2
      - 2
      - ``D(j, q)`` of every quad as a 5-bit two's complement field, quad row 0 first
+   * - ``defocus_count.hex``
+     - 1
+     - 6
+     - ``DEFOCUS_COUNT`` after the frame, the number of quads whose ``FLAG`` is 1
+   * - ``uniform.hex``
+     - 2
+     - 8
+     - Only in ``defocus_rows``: ``HEIGHT`` of the tall frame and its ``DEFOCUS_COUNT``
 
 Self-checks
 -----------
 
 The self-checks cover the reciprocal table, the filter ratio and output span, the tie
 order, the edge column, the first quad row, the last table point, the word packing and
-the refused register sets. They also run the model on every case in ``tests/cases/``
-and fail if a case is missing or its expected words differ, and they show that the
-compare function finds a corrupted expected word. Run them from the repository root::
+the refused register sets. The defocused-quad count is checked on a frame with a
+flagged and an unflagged half, at thresholds that flag every quad or none, for the
+largest frame's 8,388,352 quads, for a frame of repeated rows at six times its
+height and through its case file. The self-checks also run the
+model on every case in ``tests/cases/`` and fail if a case is missing, or its expected
+words or its count differ, and they show that the compare function finds a corrupted
+expected word. Run them from the repository root::
 
     python3 -m unittest model/test_model.py
diff -ruN a/model/dpr_model.py b/model/dpr_model.py
--- a/model/dpr_model.py
+++ b/model/dpr_model.py
@@ -20,6 +20,8 @@
 OUTPUT_DIGITS = 9
 CONFIG_DIGITS = 8
 TABLE_DIGITS = 32
+COUNT_BITS = 23
+COUNT_DIGITS = 6
 
 CONFIG_NAMES = ("FIRST_COLUMN", "WIDTH", "HEIGHT", "DISPARITY_THRESHOLD",
                 "CONFIDENCE", "FILTER")
@@ -201,6 +203,26 @@
     return D, CONF, FLAG.astype(np.int64)
 
 
+# Defocused-quad count
+
+def defocus_count(FLAG):
+    count = int(np.count_nonzero(np.asarray(FLAG)))
+    check_bits("DEFOCUS_COUNT", count, COUNT_BITS)
+    return count
+
+
+def uniform_defocus_count(FLAG, height):
+    # The count of a taller frame whose quad rows all repeat quad row 0 of FLAG.
+    FLAG = np.asarray(FLAG)
+    if height % 2 or height < 4:
+        raise ValueError(f"HEIGHT {height} is odd or below 4")
+    if np.any(FLAG != FLAG[0]):
+        raise ValueError("the quad rows of FLAG differ, the frame is not uniform")
+    count = height // 2 * int(np.count_nonzero(FLAG[0]))
+    check_bits("DEFOCUS_COUNT", count, COUNT_BITS)
+    return count
+
+
 # Reconstruction
 
 def neighbourhood(P):
@@ -372,23 +394,28 @@
     D, CONF, FLAG = search(SL, SR, num_disparities, fields["disparity_threshold"],
                            fields["confidence_threshold"], fields["confidence_shift"])
     O, C = reconstruct(SL, SR, FLAG, CONF, fields["epsilon"], fields["blend"])
-    return {"SL": SL, "SR": SR, "D": D, "CONF": CONF, "FLAG": FLAG, "O": O, "C": C}
+    return {"SL": SL, "SR": SR, "D": D, "CONF": CONF, "FLAG": FLAG, "O": O, "C": C,
+            "DEFOCUS_COUNT": defocus_count(FLAG)}
 
 
-def run_frame(input_beats, config, table, num_disparities=None):
+def run_stream(input_beats, config, table, num_disparities=None):
     if num_disparities is None:
         num_disparities = read_num_disparities()
     fields = config_fields(config)
     halves_left, halves_right = unpack_input(input_beats, fields["height"],
                                              fields["width"])
-    result = process_frame(halves_left, halves_right, config, table, num_disparities)
+    return process_frame(halves_left, halves_right, config, table, num_disparities)
+
+
+def run_frame(input_beats, config, table, num_disparities=None):
+    result = run_stream(input_beats, config, table, num_disparities)
     return pack_output(result["O"], result["C"])
 
 
 # Case files
 
-def write_hex(path, values, digits):
-    lines = []
+def write_hex(path, values, digits, header=None):
+    lines = [] if header is None else [f"// {header}\n"]
     for value in values:
         value = int(value)
         if value < 0 or value >= 1 << (4 * digits):
@@ -401,6 +428,8 @@
     values = []
     pattern = re.compile(f"[0-9a-f]{{{digits}}}")
     for number, line in enumerate(Path(path).read_text().splitlines(), 1):
+        if line.startswith("//"):
+            continue
         if not pattern.fullmatch(line):
             raise ValueError(f"{path}:{number}: not {digits} lower-case hex digits")
         values.append(int(line, 16))
@@ -432,13 +461,17 @@
     return [config[name] for name in CONFIG_NAMES] + [num_disparities, 0]
 
 
-def write_case(folder, input_beats, config, table, num_disparities, expected):
+def write_case(folder, input_beats, config, table, num_disparities, expected,
+               defocus=None, header=None):
     folder = Path(folder)
     folder.mkdir(parents=True, exist_ok=False)
-    write_hex(folder / "config.hex", config_words(config, num_disparities), CONFIG_DIGITS)
-    write_hex(folder / "table.hex", table_words(table), TABLE_DIGITS)
-    write_hex(folder / "input.hex", input_beats, INPUT_DIGITS)
-    write_hex(folder / "expected.hex", expected, OUTPUT_DIGITS)
+    write_hex(folder / "config.hex", config_words(config, num_disparities), CONFIG_DIGITS,
+              header)
+    write_hex(folder / "table.hex", table_words(table), TABLE_DIGITS, header)
+    write_hex(folder / "input.hex", input_beats, INPUT_DIGITS, header)
+    write_hex(folder / "expected.hex", expected, OUTPUT_DIGITS, header)
+    if defocus is not None:
+        write_hex(folder / "defocus_count.hex", [defocus], COUNT_DIGITS, header)
 
 
 def read_case(folder):
@@ -454,6 +487,16 @@
     return input_beats, config, table, num_disparities, expected
 
 
+def read_defocus_count(folder):
+    path = Path(folder) / "defocus_count.hex"
+    if not path.is_file():
+        return None
+    values = read_hex(path, COUNT_DIGITS)
+    if len(values) != 1:
+        raise ValueError(f"{path}: {len(values)} lines, 1 expected")
+    return values[0]
+
+
 # Comparison
 
 def compare_words(expected, actual):
@@ -488,18 +531,27 @@
     arguments = parser.parse_args()
 
     input_beats, config, table, num_disparities, expected = read_case(arguments.case)
+    count_error = False
     if arguments.output:
         actual = read_hex(arguments.output, OUTPUT_DIGITS)
         source = arguments.output
     else:
-        actual = run_frame(input_beats, config, table, num_disparities)
+        result = run_stream(input_beats, config, table, num_disparities)
+        actual = pack_output(result["O"], result["C"])
         source = "model"
+
+        # compare the defocused-quad count with the case's, where it has one
+        stored = read_defocus_count(arguments.case)
+        count = result["DEFOCUS_COUNT"]
+        count_error = stored is not None and stored != count
+        print(f"{arguments.case}: model: DEFOCUS_COUNT {count}"
+              + ("" if stored is None else f", case file {stored}"))
     mismatches = compare_words(expected, actual)
     for mismatch in mismatches[:arguments.limit]:
         print(describe_mismatch(mismatch, config["WIDTH"] // 2))
     print(f"{arguments.case}: {source}: {len(expected)} words, "
           f"{len(mismatches)} mismatches")
-    return 1 if mismatches else 0
+    return 1 if mismatches or count_error else 0
 
 
 if __name__ == "__main__":
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -319,6 +319,68 @@
     return config, table, halves
 
 
+def textured_scene(rng, height, width, low=300, high=3800, length=2):
+    # Random texture, smoothed a little so that a shift keeps its quad luma.
+    padded = width + 2 * PAD
+    scene = low + (high - low) * rng.random((height, padded))
+    if length > 1:
+        texture = smooth_noise(rng, (height, padded), length)
+        scene = np.clip(2000 + 700 * texture, low, high)
+    return scene * colour_scale(height, padded)
+
+
+def case_defocus_all(rng, num_disparities):
+    # One shift beyond DISPARITY_THRESHOLD over texture strong enough to pass the
+    # confidence threshold up to the stripe's sides.
+    width, height = 512, 30
+    scene = textured_scene(rng, height, width)
+    shift = np.full((height, width), 3)
+    halves = make_halves(scene, shift, rng, 4.0)
+    config = model.make_config(0, width, height, disparity_threshold=2,
+                               confidence_threshold=3, confidence_shift=4, epsilon=256,
+                               blend=10)
+    return config, random_table(rng, 1900, 2200), halves
+
+
+def case_defocus_none(rng, num_disparities):
+    # Texture held within one pair of the focal plane, so every quad has a clear
+    # disparity below DISPARITY_THRESHOLD.
+    width, height, first_column = 512, 4, 2560
+    scene = textured_scene(rng, height, width)
+    shift = np.full((height, width), -1)
+    halves = make_halves(scene, shift, rng, 4.0,
+                         vignetting_attenuation(first_column, height, width))
+    config = model.make_config(first_column, width, height)
+    return config, vignetting_table(), halves
+
+
+def case_defocus_narrow(rng, num_disparities):
+    # Every quad flagged in the narrowest stripe, so that most quad results of a row
+    # are stored by the padding beats after it when the line blanking is long.
+    width, height, first_column = 64, 12, 1024
+    scene = textured_scene(rng, height, width)
+    shift = np.full((height, width), 2)
+    halves = make_halves(scene, shift, rng, 4.0)
+    config = model.make_config(first_column, width, height, disparity_threshold=2,
+                               confidence_threshold=3, confidence_shift=4, blend=14)
+    return config, random_table(rng, 1900, 2200), halves
+
+
+def case_defocus_rows(rng, num_disparities):
+    # Two rows of random texture at a shift of 3 pairs, repeated down the frame, so
+    # that every quad row has the same flags and outputs. The bench repeats them
+    # further for the tall frame of UNIFORM_HEIGHT rows.
+    width, height = 512, 8
+    scene = textured_scene(rng, 2, width)
+    shift = np.full((2, width), 3)
+    left, right = make_halves(scene, shift, rng, 4.0)
+    halves = (np.tile(left, (height // 2, 1)), np.tile(right, (height // 2, 1)))
+    config = model.make_config(0, width, height, disparity_threshold=2,
+                               confidence_threshold=3, confidence_shift=4, epsilon=256,
+                               blend=10)
+    return config, random_table(rng, 1900, 2200), halves
+
+
 CASES = {
     "workload": case_workload,
     "small": case_small,
@@ -331,7 +393,20 @@
     "ties": case_ties,
     "borders": case_borders,
     "limits": case_limits,
+    "defocus_all": case_defocus_all,
+    "defocus_none": case_defocus_none,
+    "defocus_narrow": case_defocus_narrow,
+    "defocus_rows": case_defocus_rows,
 }
+
+# The tall frame of defocus_rows, 512 x 32,766: its count, 16,383 x 256 = 0x3fff00,
+# sets every bit from 8 to 21.
+UNIFORM_CASES = {"defocus_rows": 32766}
+
+# cases that must flag every quad, or none
+FLAGGED_SHARE = {"defocus_all": 1, "defocus_none": 0, "defocus_narrow": 1,
+                 "defocus_rows": 1}
+GENERATED = "generated by model/make_cases.py; rerun it instead of editing this file"
 SEEDS = {name: 7100 + 17 * index for index, name in enumerate(CASES)}
 
 
@@ -345,11 +420,34 @@
     if D.size and (D.min() < -limit or D.max() >= limit):
         raise SystemExit(f"{folder}: disparity outside {DISPARITY_BITS} signed bits")
     mask = (1 << DISPARITY_BITS) - 1
-    lines = ["// generated by model/make_cases.py; rerun it instead of editing this file\n"]
+    lines = [f"// {GENERATED}\n"]
     lines += [f"{int(d) & mask:02x}\n" for d in D.ravel()]
     (folder / "disparity.hex").write_text("".join(lines))
 
 
+def write_uniform(folder, name, config, table, num_disparities, left, right, result):
+    # Check on the model that the rows repeat with a period of two, at the case's height
+    # and at five times it, and write the tall frame's HEIGHT and DEFOCUS_COUNT.
+    height, width = left.shape
+    output = np.asarray(model.pack_output(result["O"], result["C"])).reshape(height, -1)
+    if (np.any(left != np.tile(left[:2], (height // 2, 1)))
+            or np.any(output != np.tile(output[:2], (height // 2, 1)))):
+        raise SystemExit(f"{name}: input or output rows do not repeat every two rows")
+    taller = dict(config, HEIGHT=5 * height)
+    repeated = model.process_frame(np.tile(left, (5, 1)), np.tile(right, (5, 1)), taller,
+                                   table, num_disparities)
+    repeated_output = np.asarray(model.pack_output(repeated["O"], repeated["C"]))
+    if (np.any(repeated_output.reshape(5 * height, -1) != np.tile(output, (5, 1)))
+            or repeated["DEFOCUS_COUNT"]
+            != model.uniform_defocus_count(result["FLAG"], 5 * height)):
+        raise SystemExit(f"{name}: a taller frame does not repeat the case's rows")
+    tall = UNIFORM_CASES[name]
+    model.config_fields(dict(config, HEIGHT=tall))
+    count = model.uniform_defocus_count(result["FLAG"], tall)
+    model.write_hex(folder / "uniform.hex", [tall, count], model.CONFIG_DIGITS, GENERATED)
+    return tall, count
+
+
 def clear_folder(folder):
     if not folder.exists():
         return
@@ -430,13 +528,23 @@
             raise SystemExit(f"{name}: {len(input_beats)} beats, over {MAX_BEATS}")
         if model.run_frame(input_beats, config, table, num_disparities) != expected:
             raise SystemExit(f"{name}: stream words disagree with the frame arrays")
+        count = result["DEFOCUS_COUNT"]
+        if name in FLAGGED_SHARE and count != FLAGGED_SHARE[name] * result["FLAG"].size:
+            raise SystemExit(f"{name}: {count} of {result['FLAG'].size} quads flagged, "
+                             f"{'all' if FLAGGED_SHARE[name] else 'none'} expected")
         model.write_case(folder / name, input_beats, config, table, num_disparities,
-                         expected)
+                         expected, count, GENERATED)
         write_disparity(folder / name, result["D"])
+        if name in UNIFORM_CASES:
+            tall, tall_count = write_uniform(folder / name, name, config, table,
+                                             num_disparities, left, right, result)
+            print(f"wrote {folder / name / 'uniform.hex'}: {config['WIDTH']} x {tall}, "
+                  f"{tall * config['WIDTH'] // 2} beats, DEFOCUS_COUNT {tall_count} "
+                  f"(0x{tall_count:06x})")
         row = describe(name, config, result)
         rows.append(row)
         print(f"wrote {folder / name}: {row['geometry']} at column {row['first_column']}, "
-              f"{row['beats']} beats, flagged {row['flagged']}, "
+              f"{row['beats']} beats, DEFOCUS_COUNT {count}, flagged {row['flagged']}, "
               f"disparity {row['disparity']}, confidence {row['confidence']}")
 
     # write summary and check size
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -224,6 +224,73 @@
         self.assertEqual(sums, [int(2 * value) for value in halves[:, 0::2].ravel()])
 
 
+class DefocusCount(unittest.TestCase):
+
+    def setUp(self):
+        # shift 3 in the left half of the stripe, in focus in the right half
+        rng = np.random.default_rng(5)
+        height, width, shift = 8, 64, 3
+        scene = rng.integers(0, 4096, size=(height, width + 16))
+        self.left = scene[:, 8:8 + width]
+        self.right = self.left.copy()
+        self.right[:, :32] = scene[:, 8 - 2 * shift:8 - 2 * shift + 32]
+
+    def frame(self, **registers):
+        config = model.make_config(0, 64, 8, **registers)
+        return model.process_frame(self.left, self.right, config, flat_table(), NUM_DISPARITIES)
+
+    def test_count_of_flags(self):
+        result = self.frame()
+        FLAG = result["FLAG"]
+        self.assertTrue(np.all(FLAG[:, 4:12] == 1))
+        self.assertTrue(np.all(FLAG[:, 20:28] == 0))
+        self.assertEqual(result["DEFOCUS_COUNT"], sum(int(flag) for flag in FLAG.ravel()))
+
+    def test_all_and_none(self):
+        result = self.frame(disparity_threshold=0, confidence_threshold=0)
+        self.assertEqual(result["DEFOCUS_COUNT"], 4 * 32)
+        M = (NUM_DISPARITIES - 1) // 2
+        self.assertEqual(self.frame(disparity_threshold=M + 1)["DEFOCUS_COUNT"], 0)
+        self.assertEqual(self.frame(confidence_threshold=15, confidence_shift=15)["DEFOCUS_COUNT"], 0)
+
+    def test_count_follows_thresholds(self):
+        # A higher threshold can only remove flags.
+        counts = [self.frame(disparity_threshold=t)["DEFOCUS_COUNT"] for t in range(10)]
+        self.assertEqual(counts, sorted(counts, reverse=True))
+        self.assertEqual(counts[0], self.frame(disparity_threshold=0)["FLAG"].sum())
+
+    def test_largest_frame_fits(self):
+        # 256 x 32,767 quads is the largest frame, below 2^23.
+        self.assertEqual(model.defocus_count(np.ones((32767, 256))), 8388352)
+        with self.assertRaises(AssertionError):
+            model.defocus_count(np.ones((32768, 256)))
+
+    def test_uniform_frame(self):
+        # rows repeated every two rows give the same count per quad row at any height
+        rng = np.random.default_rng(9)
+        left = np.tile(rng.integers(0, 4096, size=(2, 64)), (4, 1))
+        right = np.roll(left, 6, axis=1)
+        config = model.make_config(0, 64, 8, disparity_threshold=0, confidence_threshold=0)
+        short = model.process_frame(left, right, config, flat_table(), NUM_DISPARITIES)
+        tall = model.process_frame(np.tile(left, (6, 1)), np.tile(right, (6, 1)),
+                                   dict(config, HEIGHT=48), flat_table(), NUM_DISPARITIES)
+        self.assertEqual(model.uniform_defocus_count(short["FLAG"], 48), tall["DEFOCUS_COUNT"])
+        self.assertEqual(model.uniform_defocus_count(short["FLAG"], 65534), 32767 * 32)
+        with self.assertRaises(ValueError):
+            model.uniform_defocus_count(self.frame()["FLAG"] * np.arange(4)[:, None], 8)
+
+    def test_count_file(self):
+        with tempfile.TemporaryDirectory() as folder:
+            case = Path(folder) / "count"
+            beats = [0] * 128
+            model.write_case(case, beats, model.make_config(0, 64, 4), flat_table(),
+                             NUM_DISPARITIES, [0] * 128, 0x5a5a5, make_cases.GENERATED)
+            lines = (case / "defocus_count.hex").read_text().splitlines()
+            self.assertEqual(lines, [f"// {make_cases.GENERATED}", "05a5a5"])
+            self.assertEqual(model.read_defocus_count(case), 0x5a5a5)
+            self.assertEqual(model.read_case(case)[0], beats)
+
+
 class Cases(unittest.TestCase):
 
     def test_corrupted_expected_detected(self):
@@ -257,8 +324,19 @@
                 input_beats, config, table, num_disparities, expected = \
                     model.read_case(folder / name)
                 self.assertEqual(num_disparities, NUM_DISPARITIES)
-                actual = model.run_frame(input_beats, config, table, num_disparities)
+                result = model.run_stream(input_beats, config, table, num_disparities)
+                actual = model.pack_output(result["O"], result["C"])
                 self.assertEqual(model.compare_words(expected, actual), [])
+                self.assertEqual(model.read_defocus_count(folder / name),
+                                 result["DEFOCUS_COUNT"])
+
+    def test_flagged_shares(self):
+        folder = make_cases.CASES_FOLDER
+        for name, share in make_cases.FLAGGED_SHARE.items():
+            with self.subTest(case=name):
+                config = model.read_case(folder / name)[1]
+                quads = config["WIDTH"] // 2 * config["HEIGHT"] // 2
+                self.assertEqual(model.read_defocus_count(folder / name), share * quads)
 
 
 if __name__ == "__main__":

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -2,11 +2,12 @@
 =========
 
 The testbench ``cottbus_dpr_tb`` checks ``cottbus_dpr`` at its ports against the
-Interface document. It sends the frames of the cases in ``tests/cases/`` and compares
-every output beat with the case's expected words, which the reference model computes
-from the Processing document. It also acts as the SoC on the register port and checks
-the registers, the shading table access, the staging and commit rules, the marker
-errors, the frame flush and the reset.
+Interface document. It sends the frames of the cases in ``build/eco1/src/tests/cases/``
+and compares every output beat with the case's expected words, and ``DEFOCUS_COUNT``
+with the case's count, which the reference model computes from the Processing
+document. It also acts as the SoC on the register port and checks the registers, the
+shading table access, the staging and commit rules, the marker errors, the frame flush
+and the reset.
 
 The bench is built from two files. ``cottbus_dpr_tb.sv`` holds the clock, the design
 and two small processes. ``dpr_tb_pkg.sv`` holds the state and the class
@@ -62,13 +63,21 @@
 * that the output markers are low while ``pix_out_valid`` is low, and that no output
   beat of an abandoned frame leaves more than two cycles after the event that
   abandoned it,
+* that every read of ``DEFOCUS_COUNT`` returns OKAY and the count of the case whose
+  ``pix_out_eof`` came last, or 0 after a reset. Let ``e`` be the cycle with
+  ``pix_out_eof``: a read accepted at the edge that ends cycle ``e``-1 or a later one
+  must return the frame's count, and one accepted at the edge that ends ``e``-2 or an
+  earlier one the count before it. An abandoned frame changes nothing. The log ends
+  with the number of reads so checked,
 * a watchdog, which ends the run with ``BENCH FAIL`` after a bound on the cycle count.
 
 Runs
 ----
 
 Each run is selected with ``+test=NAME``. ``+seed=N`` (default 1) seeds the bench's own
-random numbers.
+random numbers. In every run, ``DEFOCUS_COUNT`` is read after each frame that is
+checked whole, and in a sequence of frames that read falls into the next frame, which
+must still show the count of the frame before.
 
 .. list-table::
    :header-rows: 1
@@ -96,8 +105,9 @@
        ``LATENCY_EXCESS`` of the end of the row two below it.
      - 3, 11, 19
    * - ``registers``
-     - Reset value of every register, byte-strobed writes and read-back of every RW
-       register, ignored writes to RO registers, address bits 1:0 ignored, SLVERR with
+     - Reset value of every register, ``ID`` 0x44505202 and ``DEFOCUS_COUNT`` among
+       them, byte-strobed writes and read-back of every RW register, ignored writes to
+       RO registers, address bits 1:0 ignored, SLVERR with
        read data 0 at each of the 1,003 unmapped addresses and no change anywhere, a
        write and a read presented in one cycle (the read returns the new value),
        responses held while ``axi_bready`` and ``axi_rready`` stay low, and the sticky
@@ -168,6 +178,35 @@
        beat is compared, and every row must be complete within ``LATENCY_EXCESS`` of
        the end of the row two below it.
      - 19
+   * - ``defocus``
+     - ``DEFOCUS_COUNT`` of the 512-column stripes with every quad flagged (3,840) and
+       with none, and of the 64-column stripe with every quad flagged (192) at line
+       blanking of 0, 10 and 40 cycles and with long gaps, each frame after one with
+       another count. A read is accepted in each cycle from 6 before to 3 after the
+       ``pix_out_eof`` cycle of frames whose count differs from the one before, on both
+       ``reg_clk`` phases, and must return the old count up to ``e``-2 and the new one
+       from ``e``-1. A read held over ``pix_out_eof`` keeps the old count. The count
+       stays after a frame abandoned by a marker error or by clearing ``ENABLE``, and
+       after input while ``ENABLE`` is 0. A frame whose flush runs with ``ENABLE``
+       cleared counts. A reset in the middle of a frame and one during the flush give
+       0. The count holds over an idle gap of 2,400 cycles and during the next frame,
+       and writes to it, also in one cycle with a read, are ignored with OKAY.
+     -
+   * - ``defocus_long``
+     - The rows of ``defocus_rows`` repeated to the 512 x 32,766 frame that its
+       ``uniform.hex`` names (8,388,096 beats back to back), between two frames of the
+       case at its own height. Every output beat is compared with the case's row of
+       the same place in the repetition, and ``DEFOCUS_COUNT`` must read 4,194,048
+       (0x3fff00), which sets every bit from 8 to 21. After the tall frame every one of
+       the 1,024 word addresses is read: the registers return their values and the
+       unmapped addresses SLVERR with 0, so an upper count bit decoded at another
+       address shows.
+     -
+
+The ``defocus_long`` run takes about 18 s, so it is not one of the runs of
+``design.json``, which gate simulation and the mutants repeat many times. The ECO's
+sign-off configuration runs it as an extra bench, which counts for coverage and
+mutants.
 
 Findings 5, 6, 7 and 9 are covered by timing and clock tree runs, 13 by the sign-off
 of both modes, and 15 by the synthesis record. The numbers are those of the Design
@@ -199,7 +238,9 @@
 The probe reads inside the design, which the sign-off does not allow in the bench that
 ``design.json`` names, so it sits in a file of its own that only ``make store-check``
 compiles in. That target builds the bench with the probe in ``build/store_check`` and
-runs every run of ``design.json``. Without the probe a run prints ``stored disparity:
+runs every run of ``design.json``. The ECO's sign-off configuration builds the patched
+bench with the probe as an extra bench and runs ``frames`` and ``gaps`` with seed 1 on
+it, as the release's does. Without the probe a run prints ``stored disparity:
 not checked`` and compares nothing. The probe depends on the macro model's module and
 pin names (``ce_in``, ``we_in``, ``addr_in``, ``wd_in``), on the word format and on the
 order of the writes, but not on the wrappers' hierarchy names, which synthesis
@@ -210,20 +251,23 @@
 Running a test
 --------------
 
-Build the bench from the project's root with the RTL, the project's memory models
-and, for your own runs, the kit's sequential cells, which model its clock gate:
+Build the bench from the project's root with the patched RTL and bench that ``make
+eco1-src`` writes, the project's memory models and, for your own runs, the kit's
+sequential cells, which model its clock gate:
 
 .. code-block:: sh
 
+   make eco1-src
+   src=build/eco1/src
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
      --top-module cottbus_dpr_tb -Mdir build/tb/obj -o Vcottbus_dpr_tb \
-     rtl/dpr_pkg.sv $(ls rtl/*.sv | grep -v dpr_pkg.sv) \
+     $src/rtl/dpr_pkg.sv $(ls $src/rtl/*.sv | grep -v dpr_pkg.sv) \
      sim/fakeram_256x64.sv sim/fakeram_256x128.sv \
      -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
-     tb/dpr_tb_pkg.sv tb/cottbus_dpr_tb.sv
+     $src/tb/dpr_tb_pkg.sv $src/tb/cottbus_dpr_tb.sv
 
 Run a test from the project's root, because the case files are read by paths
-relative to it:
+relative to it. ``+cases=DIR`` reads them from another folder:
 
 .. code-block:: sh
 
diff -ruN a/tb/dpr_tb_pkg.sv b/tb/dpr_tb_pkg.sv
--- a/tb/dpr_tb_pkg.sv
+++ b/tb/dpr_tb_pkg.sv
@@ -21,7 +21,8 @@
   localparam logic [11:0] ADDR_ACTIVE_FIRST_COLUMN = 12'h060;
   localparam logic [11:0] ADDR_ACTIVE_WIDTH = 12'h064;
   localparam logic [11:0] ADDR_ACTIVE_HEIGHT = 12'h068;
-  localparam logic [31:0] ID_VALUE = 32'h4450_5201;
+  localparam logic [11:0] ADDR_DEFOCUS_COUNT = 12'h06C;
+  localparam logic [31:0] ID_VALUE = 32'h4450_5202;
 
   // register bits
   localparam int COMMIT_PENDING = 0;
@@ -36,7 +37,7 @@
   localparam int KIND_RO = 0;
   localparam int KIND_RW = 1;
   localparam int KIND_W1C = 2;
-  localparam int REGISTER_COUNT = 19;
+  localparam int REGISTER_COUNT = 20;
 
   // responses and transfers
   localparam logic [1:0] OKAY = 2'd0;
@@ -56,14 +57,15 @@
   localparam int GAP_LONG = 3;
 
   // sizes and limits
-  localparam int MAX_CASES = 12;
-  localparam int MAX_BEATS = 4096;
+  localparam int MAX_CASES = 16;
+  localparam int MAX_BEATS = 8192;
   localparam int TABLE_POINTS = 512;
   localparam int RECORDS = 4;
   localparam int RESET_CYCLES = 8;
   localparam int LATENCY_EXCESS_LIMIT = 40;
   localparam int ERROR_LIMIT = 40;
   localparam logic [63:0] SENTINEL = 64'hFEED_0000_0000_0000;
+  localparam int DEFOCUS_HISTORY = 16;
 
   // line-buffer word and the following of its writes
   localparam int DISPARITY_LSB = 52;
@@ -169,6 +171,7 @@
   int sequence_length;
 
   // test cases
+  string case_folder;
   string case_name [MAX_CASES];
   int case_total;
   logic [31:0] case_config [MAX_CASES][8];
@@ -179,10 +182,13 @@
   int case_first_column [MAX_CASES];
   int case_width [MAX_CASES];
   int case_height [MAX_CASES];
+  int case_rows [MAX_CASES];
   int case_pairs [MAX_CASES];
   int case_beats [MAX_CASES];
+  logic [22:0] case_defocus [MAX_CASES];
 
-  string path_list [5] = '{"config.hex", "table.hex", "input.hex", "expected.hex", "disparity.hex"};
+  string path_list [6] = '{"config.hex", "table.hex", "input.hex", "expected.hex", "disparity.hex",
+                           "defocus_count.hex"};
   logic [63:0] scratch_words [MAX_BEATS];
   logic [135:0] scratch_points [TABLE_POINTS];
 
@@ -195,6 +201,14 @@
   int store_total;
   int store_frames;
 
+  // DEFOCUS_COUNT as the bench expects it: each change takes effect for reads
+  // accepted from its cycle on, newest last; frame -1 marks a reset
+  longint defocus_from [$];
+  logic [22:0] defocus_value [$];
+  int defocus_frame [$];
+  string defocus_what [$];
+  int defocus_reads;
+
   // reset control
   int reset_left;
   bit random_start;
@@ -294,6 +308,7 @@
                    cycle, store_frame, store_writes, store_words(record_slot[store_frame % RECORDS]));
         end
       end
+      $display("DEFOCUS_COUNT: %0d reads checked against the model's count", defocus_reads);
       if (error_count == 0)
         $display("BENCH PASS");
       else
@@ -365,7 +380,7 @@
       slot = case_total;
       case_total++;
       case_name[slot] = name;
-      folder = {"tests/cases/", name, "/"};
+      folder = {case_folder, name, "/"};
       foreach (path_list[i]) begin
         path = {folder, path_list[i]};
         if (!file_present(path)) begin
@@ -386,6 +401,7 @@
       case_width[slot] = int'(case_config[slot][1]);
       case_height[slot] = int'(case_config[slot][2]);
       case_pairs[slot] = case_width[slot] / 2;
+      case_rows[slot] = case_height[slot];
       beats = case_pairs[slot] * case_height[slot];
       case_beats[slot] = beats;
       if (case_width[slot] < 64 || case_width[slot] > 512 || case_width[slot] % 2 != 0
@@ -425,6 +441,18 @@
         case_disparity[slot][i] = scratch_words[i][4:0];
       end
 
+      // read the defocused-quad count
+      scratch_words[0] = SENTINEL;
+      $readmemh({folder, "defocus_count.hex"}, scratch_words, 0, 0);
+      if (!words_loaded({folder, "defocus_count.hex"}, 1))
+        finish_bench();
+      if (scratch_words[0][63:23] != 0 || scratch_words[0] > 64'(case_pairs[slot] * case_height[slot] / 2)) begin
+        fail($sformatf("%sdefocus_count.hex holds %0d, more than the frame's quads", folder,
+                       scratch_words[0]));
+        finish_bench();
+      end
+      case_defocus[slot] = scratch_words[0][22:0];
+
       // read the shading table
       for (int i = 0; i < TABLE_POINTS; i++)
         scratch_points[i] = {8'hFF, 128'h0};
@@ -436,8 +464,61 @@
         end
         case_table[slot][i] = scratch_points[i][127:0];
       end
-      note($sformatf("case %s: %0d x %0d from column %0d, %0d beats", name,
-                     case_width[slot], case_height[slot], case_first_column[slot], beats));
+      note($sformatf("case %s: %0d x %0d from column %0d, %0d beats, DEFOCUS_COUNT %0d", name,
+                     case_width[slot], case_height[slot], case_first_column[slot], beats,
+                     case_defocus[slot]));
+    endtask
+
+    // Beat of the case files that a frame beat repeats. A frame taller than its case
+    // repeats the case's rows from row 0.
+    static function automatic int stored_beat(input int slot, input int beat);
+      return ((beat / case_pairs[slot]) % case_rows[slot]) * case_pairs[slot] + beat % case_pairs[slot];
+    endfunction
+
+    // Reads the tall frame of a uniform case: its HEIGHT and DEFOCUS_COUNT.
+    static task automatic load_uniform(input int slot, output int height, output logic [22:0] count);
+      string path;
+      path = {case_folder, case_name[slot], "/uniform.hex"};
+      if (!file_present(path)) begin
+        fail($sformatf("case file %s cannot be opened", path));
+        finish_bench();
+      end
+      scratch_words[0] = SENTINEL;
+      scratch_words[1] = SENTINEL;
+      $readmemh(path, scratch_words, 0, 1);
+      if (!words_loaded(path, 2))
+        finish_bench();
+      height = int'(scratch_words[0][31:0]);
+      count = scratch_words[1][22:0];
+      if (scratch_words[0][63:16] != 0 || height % 2 != 0 || height < case_height[slot]
+          || scratch_words[1] > 64'(case_pairs[slot] * height / 2)) begin
+        fail($sformatf("%s holds HEIGHT %0d and DEFOCUS_COUNT %0d, which do not fit the case", path,
+                       scratch_words[0], scratch_words[1]));
+        finish_bench();
+      end
+    endtask
+
+    // Adds a case that sends the rows of another one repeated up to the given height.
+    static task automatic repeat_case(input int slot, input int height, input logic [22:0] count,
+                                      output int tall_slot);
+      tall_slot = case_total;
+      case_total++;
+      case_name[tall_slot] = $sformatf("%s x %0d", case_name[slot], height);
+      case_config[tall_slot] = case_config[slot];
+      case_config[tall_slot][2] = height;
+      case_table[tall_slot] = case_table[slot];
+      case_input[tall_slot] = case_input[slot];
+      case_expected[tall_slot] = case_expected[slot];
+      case_disparity[tall_slot] = case_disparity[slot];
+      case_first_column[tall_slot] = case_first_column[slot];
+      case_width[tall_slot] = case_width[slot];
+      case_height[tall_slot] = height;
+      case_rows[tall_slot] = case_rows[slot];
+      case_pairs[tall_slot] = case_pairs[slot];
+      case_beats[tall_slot] = case_pairs[slot] * height;
+      case_defocus[tall_slot] = count;
+      note($sformatf("case %s: rows 0 to %0d repeated, %0d beats, DEFOCUS_COUNT %0d (0x%06h)",
+                     case_name[tall_slot], case_rows[slot] - 1, case_beats[tall_slot], count, count));
     endtask
 
     static function automatic int first_point(input int slot);
@@ -554,6 +635,7 @@
       if (!reset_history[0] && reset_history[1] && !random_start) begin
         reset_window_reported = 1'b0;
         monitor_abandon_all(cycle + 1);
+        defocus_change(cycle + 1, 23'd0, -1);
       end
       if (!reset_checks_armed) begin
         phase_previous = reg_clk_phase;
@@ -692,6 +774,8 @@
         master_result.rdata = axi_rdata;
         master_need_r = 1'b0;
         master_read_open = 1'b0;
+        if (master_read_address[11:2] == ADDR_DEFOCUS_COUNT[11:2])
+          defocus_read_check(master_result.ar_cycle, axi_rresp, axi_rdata);
       end
 
       // finish or time out the transfer
@@ -848,22 +932,66 @@
         fail($sformatf("frame %0d row %0d pair %0d: markers sof %0d eol %0d eof %0d, expected %0d %0d %0d",
                        monitor_frame, position / pairs, position % pairs, pix_out_sof, pix_out_eol,
                        pix_out_eof, position == 0, expected_eol, expected_eof));
-      if (pix_out_data != case_expected[slot][position]) begin
+      if (pix_out_data != case_expected[slot][stored_beat(slot, position)]) begin
         record_mismatches[index]++;
         if (record_mismatches[index] <= 4)
           fail($sformatf("%s row %0d pair %0d: got %s, expected %s", case_name[slot],
                          position / pairs, position % pairs, beat_fields(pix_out_data),
-                         beat_fields(case_expected[slot][position])));
+                         beat_fields(case_expected[slot][stored_beat(slot, position)])));
       end
-      record_out_cycle[index][position] = cycle;
+      if (position < MAX_BEATS)
+        record_out_cycle[index][position] = cycle;
       record_last_out_cycle[index] = cycle;
       record_out_count[index]++;
       if (pix_out_eof) begin
         record_done[index] = 1'b1;
+        defocus_change(cycle - 1, case_defocus[slot], monitor_frame);
         monitor_frame = -1;
       end
     endfunction
 
+    // A frame's count is read by every read accepted at the clk edge before the one that
+    // ends its pix_out_eof cycle, or later.
+    static function automatic void defocus_change(input longint from_cycle, input logic [22:0] value,
+                                                  input int frame);
+      defocus_from.push_back(from_cycle);
+      defocus_value.push_back(value);
+      defocus_frame.push_back(frame);
+      if (frame < 0)
+        defocus_what.push_back($sformatf("the reset in cycle %0d", from_cycle - 1));
+      else
+        defocus_what.push_back($sformatf("frame %0d (%s), pix_out_eof in cycle %0d", frame,
+                                         case_name[record_slot[frame % RECORDS]], from_cycle + 1));
+      if (defocus_from.size() > DEFOCUS_HISTORY) begin
+        void'(defocus_from.pop_front());
+        void'(defocus_value.pop_front());
+        void'(defocus_frame.pop_front());
+        void'(defocus_what.pop_front());
+      end
+    endfunction
+
+    // Index into the history of the value that a read accepted at the edge that ends
+    // the given cycle returns, or -1 before the first reset.
+    static function automatic int defocus_entry(input longint accepted);
+      for (int i = defocus_from.size() - 1; i >= 0; i--)
+        if (defocus_from[i] <= accepted)
+          return i;
+      return -1;
+    endfunction
+
+    static function automatic void defocus_read_check(input longint accepted, input logic [1:0] response,
+                                                      input logic [31:0] data);
+      int entry;
+      entry = defocus_entry(accepted);
+      if (entry < 0)
+        return;
+      defocus_reads++;
+      if (response != OKAY || data !== {9'd0, defocus_value[entry]})
+        fail($sformatf("DEFOCUS_COUNT read accepted in cycle %0d returned %s with %0d (0x%08h), expected %0d from %s",
+                       accepted, response_name(response), data, data, defocus_value[entry],
+                       defocus_what[entry]));
+    endfunction
+
     // Beats of the frame up to allowed_until are still compared; any later one is an error.
     static function automatic void abandon_frame(input int id, input longint allowed_until);
       int index;
@@ -971,7 +1099,7 @@
       if (row % 2 == 0 && row >= 2 && pair >= search_delay(slot)) begin
         quad_row = row / 2 - 1;
         quad = pair - search_delay(slot);
-        expected = case_disparity[slot][quad_row * pairs + quad];
+        expected = case_disparity[slot][(quad_row % (case_rows[slot] / 2)) * pairs + quad];
         seen = word[DISPARITY_LSB +: 5];
         if (seen !== expected) begin
           error_count++;
@@ -1157,7 +1285,8 @@
         15: begin name = "TABLE_DATA3"; address = 12'h050; kind = KIND_RW; mask = 32'hFFFF_FFFF; reset_value = 32'h0; end
         16: begin name = "ACTIVE_FIRST_COLUMN"; address = ADDR_ACTIVE_FIRST_COLUMN; kind = KIND_RO; mask = 32'h1FFF; reset_value = 32'h0; end
         17: begin name = "ACTIVE_WIDTH"; address = ADDR_ACTIVE_WIDTH; kind = KIND_RO; mask = 32'h3FF; reset_value = 32'd64; end
-        default: begin name = "ACTIVE_HEIGHT"; address = ADDR_ACTIVE_HEIGHT; kind = KIND_RO; mask = 32'hFFFF; reset_value = 32'd4; end
+        18: begin name = "ACTIVE_HEIGHT"; address = ADDR_ACTIVE_HEIGHT; kind = KIND_RO; mask = 32'hFFFF; reset_value = 32'd4; end
+        default: begin name = "DEFOCUS_COUNT"; address = ADDR_DEFOCUS_COUNT; kind = KIND_RO; mask = 32'h7F_FFFF; reset_value = 32'h0; end
       endcase
     endfunction
 
@@ -1336,8 +1465,9 @@
         markers = {beat == 0, beat % pairs == pairs - 1, beat == beats - 1};
         if (beat == bad_beat)
           markers ^= flip;
-        put_beat(markers[2], markers[1], markers[0], case_input[slot][beat]);
-        record_in_cycle[index][beat] = cycle;
+        put_beat(markers[2], markers[1], markers[0], case_input[slot][stored_beat(slot, beat)]);
+        if (beat < MAX_BEATS)
+          record_in_cycle[index][beat] = cycle;
         if (beat % pairs == 0) begin
           if (beat > 0 && cycle - row_start_cycle > record_longest_period[index])
             record_longest_period[index] = cycle - row_start_cycle;
@@ -1389,10 +1519,12 @@
         @(negedge clk);
     endtask
 
-    // Checks the count and the comparison of a frame whose output has ended.
+    // Checks the count and the comparison of a frame whose output has ended, and reads
+    // DEFOCUS_COUNT, which the master compares with the model's count.
     static task automatic check_frame(input int id, input string label);
       int index;
       int slot;
+      string count_text;
       wait_frame_done(id);
       index = id % RECORDS;
       slot = record_slot[index];
@@ -1405,14 +1537,37 @@
       else if (record_mismatches[index] > 0)
         fail($sformatf("%s: frame %0d (%s) has %0d mismatching beats", label, id,
                        case_name[slot], record_mismatches[index]));
-      else
-        note($sformatf("%s: %s %0d x %0d, all %0d output beats match", label, case_name[slot],
-                       case_width[slot], case_height[slot], case_beats[slot]));
+      else begin
+        defocus_after_frame(id, count_text);
+        note($sformatf("%s: %s %0d x %0d, all %0d output beats match, %s", label, case_name[slot],
+                       case_width[slot], case_height[slot], case_beats[slot], count_text));
+      end
       if (record_store[index] == STORE_ARMED || record_store[index] == STORE_FOLLOWING)
         fail($sformatf("%s: frame %0d (%s) wrote %0d of its %0d line-buffer words", label, id,
                        case_name[slot], store_frame == id ? store_writes : 0, store_words(slot)));
     endtask
 
+    // Reads DEFOCUS_COUNT after a frame has ended. The read may fall into a later frame,
+    // which must not have ended yet.
+    static task automatic defocus_after_frame(input int id, output string text);
+      transfer_t result;
+      int entry;
+      transfer(TRANSFER_READ, 12'h0, 32'h0, 4'h0, ADDR_DEFOCUS_COUNT, result);
+      entry = defocus_entry(result.ar_cycle);
+      if (result.status != STATUS_DONE || entry < 0)
+        text = "DEFOCUS_COUNT not read";
+      else if (defocus_frame[entry] != id) begin
+        text = $sformatf("DEFOCUS_COUNT read after %s", defocus_what[entry]);
+        if (defocus_frame[entry] >= 0 && defocus_frame[entry] < id)
+          fail($sformatf("frame %0d: DEFOCUS_COUNT read after its end, bench history at %s", id,
+                         defocus_what[entry]));
+      end
+      else if (frame_serial > id + 1 && sof_driven_frame > id)
+        text = $sformatf("DEFOCUS_COUNT %0d, read during the next frame", result.rdata);
+      else
+        text = $sformatf("DEFOCUS_COUNT %0d", result.rdata);
+    endtask
+
     static task automatic run_frame(input int slot, input int gap_mode, input string label,
                              output int id);
       send_frame(slot, gap_mode, 1'b0, -1, 3'b000, -1, 1'b1, id);
@@ -2518,6 +2673,7 @@
                                input logic [2:0] flip, input int limit, input logic phase);
       int id;
       int count;
+      logic [31:0] data;
       int index;
       longint error_cycle;
       string label;
@@ -2536,6 +2692,8 @@
       check_errors(ERROR_MARKER, label);
       check_register(ADDR_STATUS, 32'h0, $sformatf("%s: STATUS", label));
       check_register(ADDR_FRAME_COUNT, count + 1, $sformatf("%s: FRAME_COUNT", label));
+      reg_read(ADDR_DEFOCUS_COUNT, data);
+      note($sformatf("%s: DEFOCUS_COUNT %0d after the abandoned frame", label, data));
       clear_errors();
       run_frame(slot, GAP_NONE, $sformatf("frame after %s", label), id);
     endtask
@@ -2895,6 +3053,360 @@
       check_errors(32'h0, "reset");
     endtask
 
+    // Sends frames of two cases in turn and presents a read of DEFOCUS_COUNT in each
+    // cycle around pix_out_eof, on both reg_clk phases. A read accepted at the clk edge
+    // before the one that ends the pix_out_eof cycle, or later, must return the frame's
+    // count, and one accepted earlier the count before it.
+    static task automatic defocus_boundary(input int first_slot, input int second_slot);
+      int slots [2];
+      longint span [2];
+      int id;
+      int next_id;
+      int slot;
+      int pick;
+      int relative;
+      int old_seen [int];
+      int new_seen [int];
+      logic [22:0] previous_count;
+      logic [22:0] expected;
+      longint predicted;
+      longint eof_cycle;
+      transfer_t result;
+      string label;
+      slots[0] = first_slot;
+      slots[1] = second_slot;
+
+      // measure each case's cycles from pix_in_sof to pix_out_eof
+      for (int i = 0; i < 2; i++) begin
+        commit_case(slots[i]);
+        align_phase(1'b0);
+        send_frame(slots[i], GAP_NONE, 1'b1, -1, 3'b000, -1, 1'b1, id);
+        wait_output_eof(id);
+        check_frame(id, $sformatf("defocus boundary, %s measured", case_name[slots[i]]));
+        span[i] = record_last_out_cycle[id % RECORDS] - record_sof_cycle[id % RECORDS];
+        note($sformatf("defocus boundary: %s ends %0d cycles after its pix_in_sof", case_name[slots[i]],
+                       span[i]));
+      end
+      previous_count = case_defocus[slots[1]];
+
+      // sweep the read over the change
+      for (int phase = 0; phase < 2; phase++) begin
+        for (int delay = -10; delay <= 2; delay++) begin
+          pick = case_defocus[slots[0]] == previous_count ? 1 : 0;
+          slot = slots[pick];
+          commit_case(slot);
+          align_phase(logic'(phase));
+          next_id = frame_serial;
+          fork
+            begin
+              send_frame(slot, GAP_NONE, 1'b1, -1, 3'b000, -1, 1'b1, id);
+              wait_output_eof(id);
+            end
+            begin
+              wait_sof_driven(next_id);
+              predicted = record_sof_cycle[next_id % RECORDS] + span[pick];
+              wait_until(predicted + delay);
+              transfer(TRANSFER_READ, 12'h0, 32'h0, 4'h0, ADDR_DEFOCUS_COUNT, result);
+            end
+          join
+          wait_frame_done(id);
+          eof_cycle = record_last_out_cycle[id % RECORDS];
+          relative = int'(result.ar_cycle - eof_cycle);
+          expected = relative >= -1 ? case_defocus[slot] : previous_count;
+          label = $sformatf("DEFOCUS_COUNT read accepted %0d cycles from pix_out_eof of %s (sof on phase %0d)",
+                            relative, case_name[slot], phase);
+          if (eof_cycle != predicted)
+            fail($sformatf("%s: pix_out_eof in cycle %0d, %0d cycles off the measured span", label,
+                           eof_cycle, eof_cycle - predicted));
+          if (result.status != STATUS_DONE || result.rresp != OKAY || result.rdata !== {9'd0, expected})
+            fail($sformatf("%s: returned %0d, expected %0d (%s count)", label, result.rdata, expected,
+                           relative >= -1 ? "new" : "old"));
+          else
+            note($sformatf("%s: %0d, the %s count", label, result.rdata, relative >= -1 ? "new" : "old"));
+          if (relative >= -1)
+            new_seen[relative] = 1;
+          else
+            old_seen[relative] = 1;
+          check_frame(id, $sformatf("defocus boundary frame, read at %0d", relative));
+          previous_count = case_defocus[slot];
+        end
+      end
+      if (!old_seen.exists(-3) || !old_seen.exists(-2) || !new_seen.exists(-1) || !new_seen.exists(0))
+        fail("defocus boundary: the sweep missed a read accepted 3, 2, 1 or 0 cycles before pix_out_eof ends");
+      else
+        note($sformatf("defocus boundary: old count up to 2 cycles before E in %0d offsets, new count from 1 cycle before E in %0d offsets",
+                       old_seen.num(), new_seen.num()));
+    endtask
+
+    static task automatic test_defocus();
+      int all_slot;
+      int none_slot;
+      int narrow_slot;
+      int small_slot;
+      int id;
+      int next_id;
+      int pairs;
+      logic [31:0] data;
+      longint predicted;
+      longint span;
+      transfer_t result;
+      load_case("defocus_all", all_slot);
+      load_case("defocus_none", none_slot);
+      load_case("defocus_narrow", narrow_slot);
+      load_case("small", small_slot);
+      check_register(ADDR_ID, ID_VALUE, "ID");
+      check_register(ADDR_DEFOCUS_COUNT, 32'h0, "DEFOCUS_COUNT after reset");
+      enable_frames();
+
+      // the stripes, each after a frame with another count
+      sequence_length = 0;
+      add_frame(all_slot, GAP_NONE, 0);
+      add_frame(none_slot, GAP_NONE, 0);
+      add_frame(narrow_slot, GAP_BLANKING, 0);
+      add_frame(small_slot, GAP_NONE, 0);
+      add_frame(narrow_slot, GAP_BLANKING, 10);
+      add_frame(none_slot, GAP_BLANKING, 3);
+      add_frame(narrow_slot, GAP_BLANKING, 40);
+      add_frame(small_slot, GAP_BLANKING, 40);
+      add_frame(narrow_slot, GAP_LONG, 0);
+      add_frame(all_slot, GAP_RANDOM, 0);
+      run_sequence("defocus");
+      check_register(ADDR_DEFOCUS_COUNT, case_defocus[all_slot], "DEFOCUS_COUNT after the stripes");
+
+      // the change, read in each cycle around it
+      table_load(narrow_slot);
+      table_load(small_slot);
+      defocus_boundary(narrow_slot, small_slot);
+      pairs = case_pairs[narrow_slot];
+
+      // a read held over the change keeps the count before it
+      commit_case(narrow_slot);
+      run_frame(narrow_slot, GAP_NONE, "defocus frame to time the held read", id);
+      span = record_last_out_cycle[id % RECORDS] - record_sof_cycle[id % RECORDS];
+      commit_case(small_slot);
+      run_frame(small_slot, GAP_NONE, "defocus frame before a held read", id);
+      commit_case(narrow_slot);
+      next_id = frame_serial;
+      fork
+        begin
+          send_frame(narrow_slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, id);
+          wait_output_eof(id);
+        end
+        begin
+          wait_sof_driven(next_id);
+          predicted = record_sof_cycle[next_id % RECORDS] + span;
+          wait_until(predicted - 40);
+          transfer_held(TRANSFER_READ, 12'h0, 32'h0, 4'h0, ADDR_DEFOCUS_COUNT, 48, result);
+          check_held(TRANSFER_READ, result, predicted, 32'(case_defocus[small_slot]),
+                     "DEFOCUS_COUNT read held over pix_out_eof");
+        end
+      join
+      check_frame(id, "defocus frame under a held read");
+
+      // a frame abandoned by a marker error leaves the count, and its quads do not reach
+      // the next frame's
+      commit_case(small_slot);
+      run_frame(small_slot, GAP_NONE, "defocus frame before an abandoned one", id);
+      commit_case(narrow_slot);
+      send_frame(narrow_slot, GAP_NONE, 1'b0, case_beats[narrow_slot] - pairs - 1, 3'b001,
+                 case_beats[narrow_slot] - pairs, 1'b1, id);
+      abandon_frame(id, record_error_cycle[id % RECORDS] + 2);
+      wait_until(record_error_cycle[id % RECORDS] + 3 * pairs + 60);
+      check_errors(ERROR_MARKER, "defocus frame with eof at the end of its row 10");
+      clear_errors();
+      check_register(ADDR_DEFOCUS_COUNT, case_defocus[small_slot],
+                     "DEFOCUS_COUNT after a frame abandoned by a marker error");
+      run_frame(narrow_slot, GAP_NONE, "defocus frame after an abandoned one", id);
+
+      // ENABLE cleared during a frame
+      commit_case(small_slot);
+      next_id = frame_serial;
+      fork
+        send_frame(small_slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, id);
+        begin
+          wait_sof_driven(next_id);
+          wait_cycles(3 * case_pairs[small_slot]);
+          write_response(ADDR_CONTROL, 32'h0, 4'hF, result);
+          abandon_frame(next_id, result.b_cycle + 2);
+        end
+      join
+      wait_cycles(3 * case_pairs[small_slot] + 60);
+      check_register(ADDR_DEFOCUS_COUNT, case_defocus[narrow_slot],
+                     "DEFOCUS_COUNT after ENABLE was cleared during a frame");
+      enable_frames();
+      run_frame(small_slot, GAP_NONE, "defocus frame after ENABLE was set again", id);
+
+      // ENABLE cleared during the flush: the frame completes and counts
+      commit_case(narrow_slot);
+      send_frame(narrow_slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, id);
+      wait_cycles(4);
+      write_response(ADDR_CONTROL, 32'h0, 4'hF, result);
+      if (result.aw_cycle < record_last_in_cycle[id % RECORDS] + 3 || record_done[id % RECORDS])
+        fail("defocus: ENABLE was not cleared inside the flush");
+      read_status(data);
+      if (!data[FLUSH_ACTIVE])
+        fail("defocus: FLUSH_ACTIVE clear after ENABLE was cleared during the flush");
+      check_register(ADDR_DEFOCUS_COUNT, case_defocus[small_slot],
+                     "DEFOCUS_COUNT during a flush with ENABLE cleared");
+      wait_output_eof(id);
+      check_frame(id, "defocus frame whose flush ran with ENABLE cleared");
+      check_register(ADDR_DEFOCUS_COUNT, case_defocus[narrow_slot],
+                     "DEFOCUS_COUNT after a flush with ENABLE cleared");
+
+      // input while ENABLE is 0 leaves the count
+      commit_case(small_slot);
+      send_frame(small_slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b0, id);
+      wait_cycles(3 * case_pairs[small_slot] + 60);
+      check_register(ADDR_DEFOCUS_COUNT, case_defocus[narrow_slot],
+                     "DEFOCUS_COUNT after a frame sent while ENABLE is 0");
+      enable_frames();
+      check_errors(32'h0, "defocus");
+
+      // reset in the middle of a frame and during the flush
+      next_id = frame_serial;
+      fork
+        send_frame(small_slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, id);
+        begin
+          wait_sof_driven(next_id);
+          wait_cycles(3 * case_pairs[small_slot] + 3);
+          reset_and_check("in the middle of a frame after counted frames", -1);
+        end
+      join
+      wait_cycles(2 * case_pairs[small_slot] + 60);
+      check_register(ADDR_DEFOCUS_COUNT, 32'h0, "DEFOCUS_COUNT after a reset in the middle of a frame");
+      commit_case(narrow_slot);
+      enable_frames();
+      run_frame(narrow_slot, GAP_NONE, "defocus frame after a reset", id);
+      send_frame(narrow_slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, id);
+      wait_cycles(pairs + 5);
+      reset_and_check("during the flush of a counted frame", -1);
+      check_register(ADDR_DEFOCUS_COUNT, 32'h0, "DEFOCUS_COUNT after a reset during the flush");
+      commit_case(small_slot);
+      enable_frames();
+      run_frame(small_slot, GAP_NONE, "defocus frame after a reset during the flush", id);
+
+      // an idle gap between frames, and reads during the next one
+      for (int i = 0; i < 4; i++) begin
+        wait_cycles(600);
+        check_register(ADDR_DEFOCUS_COUNT, case_defocus[small_slot],
+                       $sformatf("DEFOCUS_COUNT %0d cycles into an idle gap", 600 * (i + 1)));
+      end
+      commit_case(narrow_slot);
+      next_id = frame_serial;
+      fork
+        send_frame(narrow_slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, id);
+        begin
+          wait_sof_driven(next_id);
+          for (int i = 0; i < 4; i++) begin
+            wait_cycles(2 * pairs);
+            check_register(ADDR_DEFOCUS_COUNT, case_defocus[small_slot],
+                           "DEFOCUS_COUNT during the frame after an idle gap");
+          end
+        end
+      join
+      wait_output_eof(id);
+      check_frame(id, "defocus frame after an idle gap");
+
+      // writes are ignored with OKAY
+      reg_write_expect(ADDR_DEFOCUS_COUNT, 32'hFFFF_FFFF, 4'hF, OKAY, "write of ones to DEFOCUS_COUNT");
+      check_register(ADDR_DEFOCUS_COUNT, case_defocus[narrow_slot], "DEFOCUS_COUNT after a write of ones");
+      reg_write_expect(ADDR_DEFOCUS_COUNT, 32'h0, 4'hF, OKAY, "write of 0 to DEFOCUS_COUNT");
+      check_register(ADDR_DEFOCUS_COUNT, case_defocus[narrow_slot], "DEFOCUS_COUNT after a write of 0");
+      transfer(TRANSFER_WRITE_READ, ADDR_DEFOCUS_COUNT + 12'h2, 32'h0, 4'hF, ADDR_DEFOCUS_COUNT + 12'h1, result);
+      if (result.bresp != OKAY || result.rresp != OKAY || result.rdata != 32'(case_defocus[narrow_slot]))
+        fail($sformatf("DEFOCUS_COUNT written and read in one cycle: %s/%s with %0d",
+                       response_name(result.bresp), response_name(result.rresp), result.rdata));
+      check_register(ADDR_ID, ID_VALUE, "ID at the end");
+      check_errors(32'h0, "defocus");
+      note("DEFOCUS_COUNT holds the count of the last completed frame");
+    endtask
+
+    // Sends the rows of defocus_rows repeated to a frame whose count reaches every bit from
+    // 8 to 21, compares every output beat, and then reads every address of the port.
+    static task automatic test_defocus_long();
+      int rows_slot;
+      int tall_slot;
+      int tall_height;
+      int id;
+      int count;
+      int mapped;
+      logic [22:0] tall_count;
+      logic [31:0] expected [logic [11:0]];
+      logic [127:0] pattern;
+      logic [11:0] address;
+      transfer_t result;
+      load_case("defocus_rows", rows_slot);
+      load_uniform(rows_slot, tall_height, tall_count);
+      repeat_case(rows_slot, tall_height, tall_count, tall_slot);
+      watchdog_limit = cycle + case_beats[tall_slot] + 200000;
+      check_register(ADDR_DEFOCUS_COUNT, 32'h0, "DEFOCUS_COUNT after reset");
+      table_load(rows_slot);
+      enable_frames();
+      read_frame_count(count);
+
+      // the case at its own height
+      commit_case(rows_slot);
+      run_frame(rows_slot, GAP_NONE, "defocus_long: the case's own frame", id);
+
+      // the tall frame
+      commit_case(tall_slot);
+      pattern = {random_word(), random_word(), random_word(), random_word()};
+      table_stage(TABLE_POINTS - 1, pattern);
+      note($sformatf("defocus_long: %s, %0d beats back to back", case_name[tall_slot],
+                     case_beats[tall_slot]));
+      run_frame(tall_slot, GAP_NONE, "defocus_long: tall frame", id);
+      check_errors(32'h0, "defocus_long");
+
+      // Read every word address, because a wrong decode of DEFOCUS_COUNT can move its
+      // upper bits to another address. Unmapped ones return SLVERR with 0.
+      expected[ADDR_ID] = ID_VALUE;
+      expected[ADDR_CONTROL] = 32'h1;
+      expected[ADDR_COMMIT] = 32'h0;
+      expected[ADDR_STATUS] = 32'h0;
+      expected[ADDR_ERROR] = 32'h0;
+      expected[ADDR_FRAME_COUNT] = count + 2;
+      expected[ADDR_FIRST_COLUMN] = case_config[tall_slot][0];
+      expected[ADDR_WIDTH] = case_config[tall_slot][1];
+      expected[ADDR_HEIGHT] = case_config[tall_slot][2];
+      expected[ADDR_DISPARITY_THRESHOLD] = case_config[tall_slot][3];
+      expected[ADDR_CONFIDENCE] = case_config[tall_slot][4];
+      expected[ADDR_FILTER] = case_config[tall_slot][5];
+      expected[ADDR_TABLE_POINT] = TABLE_POINTS - 1;
+      for (int i = 0; i < 4; i++)
+        expected[ADDR_TABLE_DATA0 + 12'(4 * i)] = pattern[32 * i +: 32];
+      expected[ADDR_TABLE_COMMAND] = 32'h0;
+      expected[ADDR_ACTIVE_FIRST_COLUMN] = case_config[tall_slot][0];
+      expected[ADDR_ACTIVE_WIDTH] = case_config[tall_slot][1];
+      expected[ADDR_ACTIVE_HEIGHT] = case_config[tall_slot][2];
+      expected[ADDR_DEFOCUS_COUNT] = {9'd0, tall_count};
+      mapped = 0;
+      for (int word = 0; word < 1024; word++) begin
+        address = 12'(4 * word);
+        if (address_mapped(address) != expected.exists(address))
+          fail($sformatf("defocus_long: the bench's map and its expected values disagree at 0x%03h", address));
+        transfer(TRANSFER_READ, 12'h0, 32'h0, 4'h0, address, result);
+        if (!expected.exists(address)) begin
+          if (result.status != STATUS_DONE || result.rresp != SLVERR || result.rdata !== 32'h0)
+            fail($sformatf("defocus_long: read of unmapped 0x%03h after the tall frame returned %s with 0x%08h",
+                           address, response_name(result.rresp), result.rdata));
+        end
+        else begin
+          mapped++;
+          if (result.status != STATUS_DONE || result.rresp != OKAY || result.rdata !== expected[address])
+            fail($sformatf("defocus_long: read of 0x%03h after the tall frame returned %s with 0x%08h, expected 0x%08h",
+                           address, response_name(result.rresp), result.rdata, expected[address]));
+        end
+      end
+      note($sformatf("defocus_long: %0d registers and %0d unmapped addresses read after the tall frame",
+                     mapped, 1024 - mapped));
+
+      // back to the case's own count
+      commit_case(rows_slot);
+      run_frame(rows_slot, GAP_NONE, "defocus_long: the case's own frame after the tall one", id);
+      check_register(ADDR_DEFOCUS_COUNT, case_defocus[rows_slot], "DEFOCUS_COUNT after the tall frame's successor");
+      check_errors(32'h0, "defocus_long");
+    endtask
+
     // Runs the test named by +test
     static task automatic main();
       int seed;
@@ -2953,6 +3465,14 @@
       store_total = 0;
       store_frames = 0;
 
+      if (!$value$plusargs("cases=%s", case_folder))
+        case_folder = "build/eco1/src/tests/cases";
+      case_folder = {case_folder, "/"};
+      defocus_from.delete();
+      defocus_value.delete();
+      defocus_frame.delete();
+      defocus_what.delete();
+      defocus_reads = 0;
       if (!$value$plusargs("test=%s", test_name))
         test_name = "workload";
       if (!$value$plusargs("seed=%d", seed))
@@ -3008,6 +3528,16 @@
           start_block();
           test_gaps();
         end
+        "defocus": begin
+          watchdog_limit = 120000;
+          start_block();
+          test_defocus();
+        end
+        "defocus_long": begin
+          watchdog_limit = 200000;
+          start_block();
+          test_defocus_long();
+        end
         default:
           fail($sformatf("unknown test %s", test_name));
       endcase

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -2,12 +2,12 @@
 =========
 
 The testbench ``cottbus_dpr_tb`` checks ``cottbus_dpr`` at its ports against the
-Interface document. It sends the frames of the cases in ``build/eco1/src/tests/cases/``
+Interface document. It sends the frames of the cases in ``build/eco2/src/tests/cases/``
 and compares every output beat with the case's expected words, and ``DEFOCUS_COUNT``
 with the case's count, which the reference model computes from the Processing
-document. It also acts as the SoC on the register port and checks the registers, the
-shading table access, the staging and commit rules, the marker errors, the frame flush
-and the reset.
+document. It also acts as the SoC on the register port and checks the registers,
+``STATUS.COUNT_READY``, the shading table access, the staging and commit rules, the
+marker errors, the frame flush and the reset.
 
 The bench is built from two files. ``cottbus_dpr_tb.sv`` holds the clock, the design
 and two small processes. ``dpr_tb_pkg.sv`` holds the state and the class
@@ -69,15 +69,22 @@
   must return the frame's count, and one accepted at the edge that ends ``e``-2 or an
   earlier one the count before it. An abandoned frame changes nothing. The log ends
   with the number of reads so checked,
+* that ``COUNT_READY`` (``STATUS`` bit 3) in every read of ``STATUS`` follows the same
+  history. The read sees the last frame whose count a read of ``DEFOCUS_COUNT``
+  accepted at the same edge would return. Bit 3 must be 1 if no reset came after that
+  frame and no read of ``DEFOCUS_COUNT`` has returned its count, and 0 otherwise. The
+  log ends with the number of reads so checked and how many of them expected the bit
+  set,
 * a watchdog, which ends the run with ``BENCH FAIL`` after a bound on the cycle count.
 
 Runs
 ----
 
 Each run is selected with ``+test=NAME``. ``+seed=N`` (default 1) seeds the bench's own
-random numbers. In every run, ``DEFOCUS_COUNT`` is read after each frame that is
-checked whole, and in a sequence of frames that read falls into the next frame, which
-must still show the count of the frame before.
+random numbers. In every run, ``STATUS``, ``DEFOCUS_COUNT`` and ``STATUS`` again are
+read after each frame that is checked whole, so ``COUNT_READY`` is seen set by the
+frame and cleared by the read of its count. In a sequence of frames these reads fall
+into the next frame, which must still show the count of the frame before.
 
 .. list-table::
    :header-rows: 1
@@ -105,7 +112,7 @@
        ``LATENCY_EXCESS`` of the end of the row two below it.
      - 3, 11, 19
    * - ``registers``
-     - Reset value of every register, ``ID`` 0x44505202 and ``DEFOCUS_COUNT`` among
+     - Reset value of every register, ``ID`` 0x44505203 and ``DEFOCUS_COUNT`` among
        them, byte-strobed writes and read-back of every RW register, ignored writes to
        RO registers, address bits 1:0 ignored, SLVERR with
        read data 0 at each of the 1,003 unmapped addresses and no change anywhere, a
@@ -118,7 +125,9 @@
        value: ``FRAME_COUNT`` over a frame start, ``STATUS`` over the last input beat
        and over ``pix_out_eof``, ``ERROR`` over a marker error, the OKAY of a commit over
        the frame start that takes it, and the SLVERR of a table command over the end of
-       the frame that refused it.
+       the frame that refused it. Start beats back to back, one per cycle, bring
+       ``FRAME_COUNT`` to 0xFFFF, so that every bit is seen set, and one more wraps it
+       to 0.
      - 1
    * - ``table``
      - Single points written and read back. A command acts once: a later write of
@@ -182,15 +191,18 @@
      - ``DEFOCUS_COUNT`` of the 512-column stripes with every quad flagged (3,840) and
        with none, and of the 64-column stripe with every quad flagged (192) at line
        blanking of 0, 10 and 40 cycles and with long gaps, each frame after one with
-       another count. A read is accepted in each cycle from 6 before to 3 after the
+       another count. A read is accepted in each cycle from 6 before to 7 after the
        ``pix_out_eof`` cycle of frames whose count differs from the one before, on both
        ``reg_clk`` phases, and must return the old count up to ``e``-2 and the new one
-       from ``e``-1. A read held over ``pix_out_eof`` keeps the old count. The count
-       stays after a frame abandoned by a marker error or by clearing ``ENABLE``, and
-       after input while ``ENABLE`` is 0. A frame whose flush runs with ``ENABLE``
-       cleared counts. A reset in the middle of a frame and one during the flush give
-       0. The count holds over an idle gap of 2,400 cycles and during the next frame,
-       and writes to it, also in one cycle with a read, are ignored with OKAY.
+       from ``e``-1. The read of ``STATUS`` that follows must show ``COUNT_READY`` as the
+       model's ``count_timing.hex`` gives for the offset: still set after a read that
+       returned the old count, clear after one that returned the new. A read held over
+       ``pix_out_eof`` keeps the old count. The count stays after a frame abandoned by a
+       marker error or by clearing ``ENABLE``, and after input while ``ENABLE`` is 0. A
+       frame whose flush runs with ``ENABLE`` cleared counts. A reset in the middle of a
+       frame and one during the flush give 0. The count holds over an idle gap of 2,400
+       cycles and during the next frame, and writes to it, also in one cycle with a read,
+       are ignored with OKAY.
      -
    * - ``defocus_long``
      - The rows of ``defocus_rows`` repeated to the 512 x 32,766 frame that its
@@ -202,6 +214,24 @@
        unmapped addresses SLVERR with 0, so an upper count bit decoded at another
        address shows.
      -
+   * - ``count_ready``
+     - ``STATUS.COUNT_READY``. A frame sets it, and it stays set over reads of the
+       1,023 other word addresses, two reads of ``STATUS``, writes of ones to the
+       read-only registers (``STATUS`` and ``DEFOCUS_COUNT`` among them) and of their
+       own values to the others, writes to ``COMMIT``, ``TABLE_COMMAND`` and an
+       unmapped address, and a write to ``DEFOCUS_COUNT`` in one cycle with a read of
+       ``STATUS``. A read of ``DEFOCUS_COUNT`` at 0x06F clears it. Two frames without a
+       read between leave it set with the later count, which is 0, and a repeated count
+       of 0 and of 19 sets it again. Frames abandoned by a marker error or by clearing
+       ``ENABLE``, and a frame sent while ``ENABLE`` is 0, leave it set or clear and
+       leave the count. A frame whose flush runs with ``ENABLE`` cleared sets it, and
+       ``STATUS`` in that flush shows ``FLUSH_ACTIVE`` without it. A read of ``STATUS``
+       is accepted in each cycle from 6 before to 7 after ``pix_out_eof`` on both
+       ``reg_clk`` phases and must show the bit as ``count_timing.hex`` gives. A reset
+       in the middle of a frame clears it, and so does a reset in each cycle of a
+       read of ``STATUS`` with the bit set: a read answered before the reset returns
+       0x8, the read data are 0 while the reset acts, and ``STATUS`` reads 0 after it.
+     -
 
 The ``defocus_long`` run takes about 18 s, so it is not one of the runs of
 ``design.json``, which gate simulation and the mutants repeat many times. The ECO's
@@ -252,13 +282,13 @@
 --------------
 
 Build the bench from the project's root with the patched RTL and bench that ``make
-eco1-src`` writes, the project's memory models and, for your own runs, the kit's
+eco2-src`` writes, the project's memory models and, for your own runs, the kit's
 sequential cells, which model its clock gate:
 
 .. code-block:: sh
 
-   make eco1-src
-   src=build/eco1/src
+   make eco2-src
+   src=build/eco2/src
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
      --top-module cottbus_dpr_tb -Mdir build/tb/obj -o Vcottbus_dpr_tb \
      $src/rtl/dpr_pkg.sv $(ls $src/rtl/*.sv | grep -v dpr_pkg.sv) \
diff -ruN a/tb/dpr_tb_pkg.sv b/tb/dpr_tb_pkg.sv
--- a/tb/dpr_tb_pkg.sv
+++ b/tb/dpr_tb_pkg.sv
@@ -22,12 +22,14 @@
   localparam logic [11:0] ADDR_ACTIVE_WIDTH = 12'h064;
   localparam logic [11:0] ADDR_ACTIVE_HEIGHT = 12'h068;
   localparam logic [11:0] ADDR_DEFOCUS_COUNT = 12'h06C;
-  localparam logic [31:0] ID_VALUE = 32'h4450_5202;
+  localparam logic [31:0] ID_VALUE = 32'h4450_5203;
 
   // register bits
   localparam int COMMIT_PENDING = 0;
   localparam int FRAME_ACTIVE = 1;
   localparam int FLUSH_ACTIVE = 2;
+  localparam int COUNT_READY = 3;
+  localparam logic [31:0] STATUS_COUNT_READY = 32'h8;
   localparam logic [31:0] ERROR_MARKER = 32'h1;
   localparam logic [31:0] ERROR_FLUSH_INPUT = 32'h2;
   localparam logic [31:0] COMMAND_WRITE = 32'h1;
@@ -66,6 +68,8 @@
   localparam int ERROR_LIMIT = 40;
   localparam logic [63:0] SENTINEL = 64'hFEED_0000_0000_0000;
   localparam int DEFOCUS_HISTORY = 16;
+  localparam int COUNT_OFFSET_FIRST = -8;
+  localparam int COUNT_OFFSETS = 16;
 
   // line-buffer word and the following of its writes
   localparam int DISPARITY_LSB = 52;
@@ -209,6 +213,19 @@
   string defocus_what [$];
   int defocus_reads;
 
+  // COUNT_READY as the bench expects it: set from each frame's entry above, clear after
+  // a reset and after the last read of DEFOCUS_COUNT, accepted in the given cycle
+  longint count_read_cycle;
+  int ready_reads;
+  int ready_set_reads;
+
+  // check_frame reads STATUS and DEFOCUS_COUNT
+  bit frame_count_reads;
+
+  // the model's outcome of a read at each offset from E, the earliest first
+  logic [2:0] count_timing [COUNT_OFFSETS];
+  bit count_timing_loaded;
+
   // reset control
   int reset_left;
   bit random_start;
@@ -309,6 +326,8 @@
         end
       end
       $display("DEFOCUS_COUNT: %0d reads checked against the model's count", defocus_reads);
+      $display("COUNT_READY: %0d reads of STATUS checked against the count's timeline, %0d of them set",
+               ready_reads, ready_set_reads);
       if (error_count == 0)
         $display("BENCH PASS");
       else
@@ -776,6 +795,8 @@
         master_read_open = 1'b0;
         if (master_read_address[11:2] == ADDR_DEFOCUS_COUNT[11:2])
           defocus_read_check(master_result.ar_cycle, axi_rresp, axi_rdata);
+        else if (master_read_address[11:2] == ADDR_STATUS[11:2])
+          count_ready_check(master_result.ar_cycle, axi_rdata[COUNT_READY]);
       end
 
       // finish or time out the transfer
@@ -982,6 +1003,7 @@
     static function automatic void defocus_read_check(input longint accepted, input logic [1:0] response,
                                                       input logic [31:0] data);
       int entry;
+      count_read_cycle = accepted;
       entry = defocus_entry(accepted);
       if (entry < 0)
         return;
@@ -992,6 +1014,57 @@
                        defocus_what[entry]));
     endfunction
 
+    // A read of STATUS sees the newest entry of the history that a read of DEFOCUS_COUNT
+    // accepted in the same cycle would return. COUNT_READY is set if that entry is a
+    // frame's and no read of DEFOCUS_COUNT has been accepted since its cycle.
+    static function automatic void count_ready_check(input longint accepted, input logic ready);
+      int entry;
+      logic expected;
+      entry = defocus_entry(accepted);
+      if (entry < 0)
+        return;
+      expected = defocus_frame[entry] >= 0 && defocus_from[entry] > count_read_cycle;
+      ready_reads++;
+      if (expected)
+        ready_set_reads++;
+      if (ready !== expected)
+        fail($sformatf("STATUS read accepted in cycle %0d shows COUNT_READY %0d, expected %0d after %s and the last DEFOCUS_COUNT read, accepted in cycle %0d",
+                       accepted, ready, expected, defocus_what[entry], count_read_cycle));
+    endfunction
+
+    // Reads the model's count_timing.hex once.
+    static task automatic load_count_timing();
+      string path;
+      if (count_timing_loaded)
+        return;
+      path = {case_folder, "count_timing.hex"};
+      if (!file_present(path)) begin
+        fail($sformatf("file %s cannot be opened", path));
+        finish_bench();
+      end
+      for (int i = 0; i < COUNT_OFFSETS; i++)
+        scratch_words[i] = SENTINEL;
+      $readmemh(path, scratch_words, 0, COUNT_OFFSETS - 1);
+      if (!words_loaded(path, COUNT_OFFSETS))
+        finish_bench();
+      for (int i = 0; i < COUNT_OFFSETS; i++) begin
+        if (scratch_words[i][63:3] != 0) begin
+          fail($sformatf("%s line %0d does not fit 3 bits", path, i + 2));
+          finish_bench();
+        end
+        count_timing[i] = scratch_words[i][2:0];
+      end
+      count_timing_loaded = 1'b1;
+    endtask
+
+    static function automatic logic [2:0] count_timing_at(input int offset);
+      if (offset < COUNT_OFFSET_FIRST || offset >= COUNT_OFFSET_FIRST + COUNT_OFFSETS) begin
+        fail($sformatf("a read %0d cycles from E is outside count_timing.hex", offset));
+        return 3'bxxx;
+      end
+      return count_timing[offset - COUNT_OFFSET_FIRST];
+    endfunction
+
     // Beats of the frame up to allowed_until are still compared; any later one is an error.
     static function automatic void abandon_frame(input int id, input longint allowed_until);
       int index;
@@ -1269,7 +1342,7 @@
       case (index)
         0: begin name = "ID"; address = ADDR_ID; kind = KIND_RO; mask = 32'hFFFF_FFFF; reset_value = ID_VALUE; end
         1: begin name = "CONTROL"; address = ADDR_CONTROL; kind = KIND_RW; mask = 32'h1; reset_value = 32'h0; end
-        2: begin name = "STATUS"; address = ADDR_STATUS; kind = KIND_RO; mask = 32'h7; reset_value = 32'h0; end
+        2: begin name = "STATUS"; address = ADDR_STATUS; kind = KIND_RO; mask = 32'hF; reset_value = 32'h0; end
         3: begin name = "ERROR"; address = ADDR_ERROR; kind = KIND_W1C; mask = 32'h3; reset_value = 32'h0; end
         4: begin name = "FRAME_COUNT"; address = ADDR_FRAME_COUNT; kind = KIND_RO; mask = 32'hFFFF; reset_value = 32'h0; end
         5: begin name = "FIRST_COLUMN"; address = ADDR_FIRST_COLUMN; kind = KIND_RW; mask = 32'h1FFF; reset_value = 32'h0; end
@@ -1547,12 +1620,21 @@
                        case_name[slot], store_frame == id ? store_writes : 0, store_words(slot)));
     endtask
 
-    // Reads DEFOCUS_COUNT after a frame has ended. The read may fall into a later frame,
-    // which must not have ended yet.
+    // Reads STATUS, DEFOCUS_COUNT and STATUS again after a frame has ended, unless a test
+    // turns this off. The master compares the count and COUNT_READY with the bench's
+    // timeline. The reads may fall into a later frame, which must not have ended yet.
     static task automatic defocus_after_frame(input int id, output string text);
       transfer_t result;
+      transfer_t status_before;
+      transfer_t status_after;
       int entry;
+      if (!frame_count_reads) begin
+        text = "DEFOCUS_COUNT not read";
+        return;
+      end
+      transfer(TRANSFER_READ, 12'h0, 32'h0, 4'h0, ADDR_STATUS, status_before);
       transfer(TRANSFER_READ, 12'h0, 32'h0, 4'h0, ADDR_DEFOCUS_COUNT, result);
+      transfer(TRANSFER_READ, 12'h0, 32'h0, 4'h0, ADDR_STATUS, status_after);
       entry = defocus_entry(result.ar_cycle);
       if (result.status != STATUS_DONE || entry < 0)
         text = "DEFOCUS_COUNT not read";
@@ -1566,6 +1648,8 @@
         text = $sformatf("DEFOCUS_COUNT %0d, read during the next frame", result.rdata);
       else
         text = $sformatf("DEFOCUS_COUNT %0d", result.rdata);
+      text = $sformatf("%s, COUNT_READY %0d before and %0d after", text, status_before.rdata[COUNT_READY],
+                       status_after.rdata[COUNT_READY]);
     endtask
 
     static task automatic run_frame(input int slot, input int gap_mode, input string label,
@@ -2114,9 +2198,28 @@
       note("ERROR bits are sticky and clear on a written 1");
       held_responses(small_slot);
       check_register(ADDR_FRAME_COUNT, 32'd4, "FRAME_COUNT after four frames");
+
+      // count starts up to 0xFFFF and over the wrap
+      send_starts(32'hFFFF - 4);
+      check_register(ADDR_FRAME_COUNT, 32'hFFFF, "FRAME_COUNT after 65,535 frame starts");
+      send_starts(1);
+      check_register(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after its wrap");
+      check_errors(ERROR_MARKER, "start beats back to back");
+      clear_errors();
+      note("FRAME_COUNT counts every start to 0xFFFF and wraps to 0");
       check_errors(32'h0, "registers");
     endtask
 
+    // Sends a start beat in each of count cycles. Every start after the first is a
+    // marker error, and the last carries eol, so that no frame stays open.
+    static task automatic send_starts(input int count);
+      for (int i = 0; i < count; i++) begin
+        @(negedge clk);
+        put_beat(1'b1, i == count - 1, 1'b0, {random_word(), random_word()});
+      end
+      wait_cycles(8);
+    endtask
+
     // Holds bready or rready low while the register behind the response changes: the
     // response must keep the value that it showed first.
     static task automatic held_responses(input int slot);
@@ -3053,11 +3156,14 @@
       check_errors(32'h0, "reset");
     endtask
 
-    // Sends frames of two cases in turn and presents a read of DEFOCUS_COUNT in each
-    // cycle around pix_out_eof, on both reg_clk phases. A read accepted at the clk edge
-    // before the one that ends the pix_out_eof cycle, or later, must return the frame's
-    // count, and one accepted earlier the count before it.
-    static task automatic defocus_boundary(input int first_slot, input int second_slot);
+    // Sends frames of two cases in turn and presents a read of DEFOCUS_COUNT or of STATUS
+    // in each cycle around pix_out_eof, on both reg_clk phases. A read of DEFOCUS_COUNT
+    // accepted at the clk edge before the one that ends the pix_out_eof cycle, or later,
+    // must return the frame's count, and one accepted earlier the count before it. A
+    // read of STATUS follows it, and COUNT_READY in that read, or in the read of STATUS
+    // in the sweep, must be as the model's count_timing.hex gives for the offset.
+    static task automatic defocus_boundary(input int first_slot, input int second_slot,
+                                           input logic [11:0] register);
       int slots [2];
       longint span [2];
       int id;
@@ -3069,12 +3175,17 @@
       int new_seen [int];
       logic [22:0] previous_count;
       logic [22:0] expected;
+      logic [2:0] timing;
       longint predicted;
       longint eof_cycle;
       transfer_t result;
+      transfer_t status_result;
       string label;
+      string name;
       slots[0] = first_slot;
       slots[1] = second_slot;
+      name = register == ADDR_DEFOCUS_COUNT ? "DEFOCUS_COUNT" : "STATUS";
+      load_count_timing();
 
       // measure each case's cycles from pix_in_sof to pix_out_eof
       for (int i = 0; i < 2; i++) begin
@@ -3082,10 +3193,10 @@
         align_phase(1'b0);
         send_frame(slots[i], GAP_NONE, 1'b1, -1, 3'b000, -1, 1'b1, id);
         wait_output_eof(id);
-        check_frame(id, $sformatf("defocus boundary, %s measured", case_name[slots[i]]));
+        check_frame(id, $sformatf("%s boundary, %s measured", name, case_name[slots[i]]));
         span[i] = record_last_out_cycle[id % RECORDS] - record_sof_cycle[id % RECORDS];
-        note($sformatf("defocus boundary: %s ends %0d cycles after its pix_in_sof", case_name[slots[i]],
-                       span[i]));
+        note($sformatf("%s boundary: %s ends %0d cycles after its pix_in_sof", name,
+                       case_name[slots[i]], span[i]));
       end
       previous_count = case_defocus[slots[1]];
 
@@ -3106,36 +3217,57 @@
               wait_sof_driven(next_id);
               predicted = record_sof_cycle[next_id % RECORDS] + span[pick];
               wait_until(predicted + delay);
-              transfer(TRANSFER_READ, 12'h0, 32'h0, 4'h0, ADDR_DEFOCUS_COUNT, result);
+              transfer(TRANSFER_READ, 12'h0, 32'h0, 4'h0, register, result);
+              if (register == ADDR_DEFOCUS_COUNT)
+                transfer(TRANSFER_READ, 12'h0, 32'h0, 4'h0, ADDR_STATUS, status_result);
             end
           join
           wait_frame_done(id);
           eof_cycle = record_last_out_cycle[id % RECORDS];
           relative = int'(result.ar_cycle - eof_cycle);
+          timing = count_timing_at(relative);
           expected = relative >= -1 ? case_defocus[slot] : previous_count;
-          label = $sformatf("DEFOCUS_COUNT read accepted %0d cycles from pix_out_eof of %s (sof on phase %0d)",
-                            relative, case_name[slot], phase);
+          label = $sformatf("%s read accepted %0d cycles from pix_out_eof of %s (sof on phase %0d)",
+                            name, relative, case_name[slot], phase);
           if (eof_cycle != predicted)
             fail($sformatf("%s: pix_out_eof in cycle %0d, %0d cycles off the measured span", label,
                            eof_cycle, eof_cycle - predicted));
-          if (result.status != STATUS_DONE || result.rresp != OKAY || result.rdata !== {9'd0, expected})
-            fail($sformatf("%s: returned %0d, expected %0d (%s count)", label, result.rdata, expected,
-                           relative >= -1 ? "new" : "old"));
+          if (result.status != STATUS_DONE || result.rresp != OKAY)
+            fail($sformatf("%s: not answered with OKAY", label));
+          else if (register == ADDR_DEFOCUS_COUNT) begin
+            if (result.rdata !== {9'd0, expected} || timing[0] != (relative >= -1))
+              fail($sformatf("%s: returned %0d, expected %0d (%s count, the model's %s)", label,
+                             result.rdata, expected, relative >= -1 ? "new" : "old",
+                             timing[0] ? "new" : "old"));
+            else if (status_result.status != STATUS_DONE || status_result.ar_cycle < eof_cycle
+                     || status_result.rdata[COUNT_READY] !== timing[1])
+              fail($sformatf("%s: %0d, the %s count, then STATUS 0x%01h accepted in cycle %0d, expected COUNT_READY %0d",
+                             label, result.rdata, relative >= -1 ? "new" : "old", status_result.rdata[3:0],
+                             status_result.ar_cycle, timing[1]));
+            else
+              note($sformatf("%s: %0d, the %s count, then COUNT_READY %0d", label, result.rdata,
+                             relative >= -1 ? "new" : "old", status_result.rdata[COUNT_READY]));
+          end
+          else if (result.rdata[COUNT_READY] !== timing[2])
+            fail($sformatf("%s: STATUS 0x%01h, expected COUNT_READY %0d", label, result.rdata[3:0],
+                           timing[2]));
           else
-            note($sformatf("%s: %0d, the %s count", label, result.rdata, relative >= -1 ? "new" : "old"));
+            note($sformatf("%s: COUNT_READY %0d", label, result.rdata[COUNT_READY]));
           if (relative >= -1)
             new_seen[relative] = 1;
           else
             old_seen[relative] = 1;
-          check_frame(id, $sformatf("defocus boundary frame, read at %0d", relative));
+          check_frame(id, $sformatf("%s boundary frame, read at %0d", name, relative));
           previous_count = case_defocus[slot];
         end
       end
-      if (!old_seen.exists(-3) || !old_seen.exists(-2) || !new_seen.exists(-1) || !new_seen.exists(0))
-        fail("defocus boundary: the sweep missed a read accepted 3, 2, 1 or 0 cycles before pix_out_eof ends");
+      if (!old_seen.exists(-3) || !old_seen.exists(-2) || !new_seen.exists(-1) || !new_seen.exists(0)
+          || !new_seen.exists(1) || !new_seen.exists(2))
+        fail($sformatf("%s boundary: the sweep missed a read accepted from 3 cycles before to 2 after pix_out_eof ends",
+                       name));
       else
-        note($sformatf("defocus boundary: old count up to 2 cycles before E in %0d offsets, new count from 1 cycle before E in %0d offsets",
-                       old_seen.num(), new_seen.num()));
+        note($sformatf("%s boundary: reads at %0d offsets up to 2 cycles before E and at %0d from 1 cycle before E",
+                       name, old_seen.num(), new_seen.num()));
     endtask
 
     static task automatic test_defocus();
@@ -3176,7 +3308,7 @@
       // the change, read in each cycle around it
       table_load(narrow_slot);
       table_load(small_slot);
-      defocus_boundary(narrow_slot, small_slot);
+      defocus_boundary(narrow_slot, small_slot, ADDR_DEFOCUS_COUNT);
       pairs = case_pairs[narrow_slot];
 
       // a read held over the change keeps the count before it
@@ -3407,6 +3539,246 @@
       check_errors(32'h0, "defocus_long");
     endtask
 
+    // Reads STATUS, DEFOCUS_COUNT and STATUS again: STATUS as given before the count is
+    // read, and with COUNT_READY clear after it.
+    static task automatic check_count_read(input logic [31:0] status, input logic [22:0] count,
+                                           input string what);
+      check_register(ADDR_STATUS, status, $sformatf("%s: STATUS", what));
+      check_register(ADDR_DEFOCUS_COUNT, {9'd0, count}, $sformatf("%s: DEFOCUS_COUNT", what));
+      check_register(ADDR_STATUS, status & ~STATUS_COUNT_READY,
+                     $sformatf("%s: STATUS after DEFOCUS_COUNT was read", what));
+    endtask
+
+    // Sends a frame of the active set with pix_in_eof at the end of its second-to-last
+    // row, which abandons it with MARKER.
+    static task automatic abandon_by_marker(input int slot, input string what);
+      int id;
+      int pairs;
+      pairs = case_pairs[slot];
+      send_frame(slot, GAP_NONE, 1'b0, case_beats[slot] - pairs - 1, 3'b001,
+                 case_beats[slot] - pairs, 1'b1, id);
+      abandon_frame(id, record_error_cycle[id % RECORDS] + 2);
+      wait_until(record_error_cycle[id % RECORDS] + 3 * pairs + 60);
+      check_errors(ERROR_MARKER, what);
+      clear_errors();
+    endtask
+
+    // Sends a frame of the active set and clears ENABLE in the middle of it.
+    static task automatic abandon_by_enable(input int slot);
+      int id;
+      int next_id;
+      transfer_t result;
+      next_id = frame_serial;
+      fork
+        send_frame(slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, id);
+        begin
+          wait_sof_driven(next_id);
+          wait_cycles(3 * case_pairs[slot]);
+          write_response(ADDR_CONTROL, 32'h0, 4'hF, result);
+          abandon_frame(next_id, result.b_cycle + 2);
+        end
+      join
+      wait_cycles(3 * case_pairs[slot] + 60);
+    endtask
+
+    static task automatic test_count_ready();
+      int small_slot;
+      int narrow_slot;
+      int none_slot;
+      int id;
+      int next_id;
+      int length;
+      int answered;
+      int dropped;
+      int unaccepted;
+      int kind;
+      string name;
+      logic [11:0] address;
+      logic [31:0] mask;
+      logic [31:0] reset_value;
+      logic [31:0] data;
+      longint start;
+      transfer_t result;
+      load_case("small", small_slot);
+      load_case("defocus_narrow", narrow_slot);
+      load_case("defocus_none", none_slot);
+      check_register(ADDR_ID, ID_VALUE, "ID");
+      check_register(ADDR_STATUS, 32'h0, "STATUS after reset");
+      table_load(small_slot);
+      table_load(narrow_slot);
+      table_load(none_slot);
+      enable_frames();
+
+      // Check frames without the reads of check_frame, because they clear the flag.
+      frame_count_reads = 1'b0;
+
+      // set by a frame and kept over reads of every other address
+      commit_case(small_slot);
+      run_frame(small_slot, GAP_NONE, "count_ready first frame", id);
+      check_register(ADDR_STATUS, STATUS_COUNT_READY, "STATUS after the first frame");
+      check_register(ADDR_STATUS, STATUS_COUNT_READY, "STATUS read again");
+      for (int word = 0; word < 1024; word++) begin
+        address = 12'(4 * word);
+        if (address != ADDR_DEFOCUS_COUNT)
+          transfer(TRANSFER_READ, 12'h0, 32'h0, 4'h0, address, result);
+      end
+      check_register(ADDR_STATUS, STATUS_COUNT_READY, "STATUS after reads of the 1,023 other word addresses");
+
+      // kept over writes: ones to the read-only registers, their own values to the others
+      for (int i = 0; i < REGISTER_COUNT; i++) begin
+        register_info(i, name, address, kind, mask, reset_value);
+        if (kind == KIND_RW)
+          reg_read(address, data);
+        else
+          data = kind == KIND_RO ? 32'hFFFF_FFFF : 32'h0;
+        reg_write_expect(address, data, 4'hF, OKAY, $sformatf("write to %s", name));
+        check_register(ADDR_STATUS, STATUS_COUNT_READY, $sformatf("STATUS after a write to %s", name));
+      end
+      reg_write_expect(ADDR_STATUS, 32'h0, 4'hF, OKAY, "write of 0 to STATUS");
+      reg_write_expect(ADDR_DEFOCUS_COUNT, 32'h0, 4'hF, OKAY, "write of 0 to DEFOCUS_COUNT");
+      reg_write_expect(ADDR_COMMIT, 32'h0, 4'hF, OKAY, "write of 0 to COMMIT");
+      reg_write_expect(ADDR_TABLE_COMMAND, 32'h0, 4'hF, OKAY, "write of 0 to TABLE_COMMAND");
+      reg_write_expect(12'h018, 32'hFFFF_FFFF, 4'hF, SLVERR, "write to unmapped 0x018");
+      transfer(TRANSFER_WRITE_READ, ADDR_DEFOCUS_COUNT, 32'hFFFF_FFFF, 4'hF, ADDR_STATUS, result);
+      if (result.bresp != OKAY || result.rresp != OKAY || result.rdata !== STATUS_COUNT_READY)
+        fail($sformatf("write to DEFOCUS_COUNT with a read of STATUS in one cycle: %s/%s with 0x%08h",
+                       response_name(result.bresp), response_name(result.rresp), result.rdata));
+      check_register(ADDR_STATUS, STATUS_COUNT_READY, "STATUS after the writes");
+
+      // cleared by a read of DEFOCUS_COUNT, here at the last byte of its word
+      transfer(TRANSFER_READ, 12'h0, 32'h0, 4'h0, ADDR_DEFOCUS_COUNT + 12'h3, result);
+      if (result.rresp != OKAY || result.rdata !== 32'(case_defocus[small_slot]))
+        fail($sformatf("DEFOCUS_COUNT read at 0x06F: %s with %0d", response_name(result.rresp),
+                       result.rdata));
+      check_register(ADDR_STATUS, 32'h0, "STATUS after DEFOCUS_COUNT was read at 0x06F");
+      note("COUNT_READY is set by a frame, kept over other reads and writes, and cleared by a read of DEFOCUS_COUNT");
+
+      // two frames without a read between: the later count, which is 0, and the flag set
+      commit_case(narrow_slot);
+      run_frame(narrow_slot, GAP_NONE, "count_ready frame of 192 quads", id);
+      commit_case(none_slot);
+      run_frame(none_slot, GAP_NONE, "count_ready frame of 0 quads after it", id);
+      check_count_read(STATUS_COUNT_READY, case_defocus[none_slot], "two frames without a read between");
+
+      // repeated counts set it again
+      run_frame(none_slot, GAP_NONE, "count_ready second frame of 0 quads", id);
+      check_count_read(STATUS_COUNT_READY, case_defocus[none_slot], "a repeated count of 0");
+      commit_case(small_slot);
+      run_frame(small_slot, GAP_NONE, "count_ready frame of 19 quads", id);
+      check_count_read(STATUS_COUNT_READY, case_defocus[small_slot], "a count after 0");
+      run_frame(small_slot, GAP_NONE, "count_ready second frame of 19 quads", id);
+      check_count_read(STATUS_COUNT_READY, case_defocus[small_slot], "a repeated count of 19");
+
+      // abandoned frames leave the flag, set or clear, and the count
+      commit_case(narrow_slot);
+      run_frame(narrow_slot, GAP_NONE, "count_ready frame before abandoned ones", id);
+      abandon_by_marker(narrow_slot, "frame abandoned with COUNT_READY set");
+      check_count_read(STATUS_COUNT_READY, case_defocus[narrow_slot], "a frame abandoned by a marker error with COUNT_READY set");
+      abandon_by_marker(narrow_slot, "frame abandoned with COUNT_READY clear");
+      check_count_read(32'h0, case_defocus[narrow_slot], "a frame abandoned by a marker error with COUNT_READY clear");
+      run_frame(narrow_slot, GAP_NONE, "count_ready frame before ENABLE is cleared", id);
+      abandon_by_enable(narrow_slot);
+      check_count_read(STATUS_COUNT_READY, case_defocus[narrow_slot], "ENABLE cleared during a frame with COUNT_READY set");
+      enable_frames();
+      abandon_by_enable(narrow_slot);
+      send_frame(narrow_slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b0, id);
+      wait_cycles(3 * case_pairs[narrow_slot] + 60);
+      check_count_read(32'h0, case_defocus[narrow_slot],
+                       "ENABLE cleared during a frame and a frame sent with ENABLE 0, COUNT_READY clear");
+      enable_frames();
+      check_errors(32'h0, "count_ready");
+
+      // ENABLE cleared during the flush: the frame completes and sets the flag
+      commit_case(small_slot);
+      send_frame(small_slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, id);
+      wait_cycles(4);
+      write_response(ADDR_CONTROL, 32'h0, 4'hF, result);
+      if (result.aw_cycle < record_last_in_cycle[id % RECORDS] + 3 || record_done[id % RECORDS])
+        fail("count_ready: ENABLE was not cleared inside the flush");
+      read_status(data);
+      if (!data[FLUSH_ACTIVE] || data[COUNT_READY])
+        fail($sformatf("count_ready: STATUS 0x%01h in a flush with ENABLE cleared, expected FLUSH_ACTIVE without COUNT_READY",
+                       data[3:0]));
+      wait_output_eof(id);
+      check_frame(id, "count_ready frame whose flush ran with ENABLE cleared");
+      check_count_read(STATUS_COUNT_READY, case_defocus[small_slot], "a flush with ENABLE cleared");
+      enable_frames();
+
+      // reads of STATUS around the set
+      frame_count_reads = 1'b1;
+      defocus_boundary(narrow_slot, small_slot, ADDR_STATUS);
+      frame_count_reads = 1'b0;
+
+      // reset in the middle of a frame with the flag set
+      commit_case(small_slot);
+      run_frame(small_slot, GAP_NONE, "count_ready frame before a reset", id);
+      next_id = frame_serial;
+      fork
+        send_frame(small_slot, GAP_NONE, 1'b0, -1, 3'b000, -1, 1'b1, id);
+        begin
+          wait_sof_driven(next_id);
+          wait_cycles(3 * case_pairs[small_slot] + 3);
+          reset_and_check("in the middle of a frame with COUNT_READY set", -1);
+        end
+      join
+      wait_cycles(2 * case_pairs[small_slot] + 60);
+      check_count_read(32'h0, 23'd0, "a reset in the middle of a frame");
+
+      // Reset in each cycle of a read of STATUS with the flag set. While the reset acts,
+      // the read data must be 0, as every run checks.
+      commit_case(small_slot);
+      enable_frames();
+      run_frame(small_slot, GAP_NONE, "count_ready frame before the timed read", id);
+      align_phase(1'b1);
+      start = cycle;
+      transfer(TRANSFER_READ, 12'h0, 32'h0, 4'h0, ADDR_STATUS, result);
+      if (result.rdata !== STATUS_COUNT_READY)
+        fail($sformatf("count_ready: STATUS 0x%08h before the resets, expected COUNT_READY alone", result.rdata));
+      length = int'(result.done_cycle - start) + 2;
+      answered = 0;
+      dropped = 0;
+      unaccepted = 0;
+      for (int offset = 0; offset <= length; offset++) begin
+        if (offset > 0) begin
+          commit_case(small_slot);
+          enable_frames();
+          run_frame(small_slot, GAP_NONE, $sformatf("count_ready frame before a reset %0d cycles into a read", offset), id);
+        end
+        align_phase(1'b1);
+        fork
+          transfer(TRANSFER_READ, 12'h0, 32'h0, 4'h0, ADDR_STATUS, result);
+          begin
+            wait_cycles(offset);
+            reset_and_check($sformatf("%0d cycles into a read of STATUS with COUNT_READY set", offset), -1);
+          end
+        join
+        if (result.status == STATUS_DONE) begin
+          answered++;
+          if (result.rdata !== STATUS_COUNT_READY)
+            fail($sformatf("count_ready: STATUS read answered before a reset %0d cycles into it: 0x%08h, expected COUNT_READY alone",
+                           offset, result.rdata));
+        end
+        else if (result.ar_cycle >= 0)
+          dropped++;
+        else
+          unaccepted++;
+      end
+      if (answered == 0 || dropped == 0)
+        fail($sformatf("count_ready: of the reads of STATUS under reset, %0d were answered and %0d accepted and dropped",
+                       answered, dropped));
+      else
+        note($sformatf("count_ready: reads of STATUS with a reset: %0d answered, %0d accepted and dropped, %0d not accepted",
+                       answered, dropped, unaccepted));
+
+      // a frame after the resets
+      commit_case(small_slot);
+      enable_frames();
+      frame_count_reads = 1'b1;
+      run_frame(small_slot, GAP_NONE, "count_ready frame after the resets", id);
+      check_register(ADDR_ID, ID_VALUE, "ID at the end");
+      check_errors(32'h0, "count_ready");
+    endtask
+
     // Runs the test named by +test
     static task automatic main();
       int seed;
@@ -3466,13 +3838,18 @@
       store_frames = 0;
 
       if (!$value$plusargs("cases=%s", case_folder))
-        case_folder = "build/eco1/src/tests/cases";
+        case_folder = "build/eco2/src/tests/cases";
       case_folder = {case_folder, "/"};
       defocus_from.delete();
       defocus_value.delete();
       defocus_frame.delete();
       defocus_what.delete();
       defocus_reads = 0;
+      count_read_cycle = -1;
+      ready_reads = 0;
+      ready_set_reads = 0;
+      frame_count_reads = 1'b1;
+      count_timing_loaded = 1'b0;
       if (!$value$plusargs("test=%s", test_name))
         test_name = "workload";
       if (!$value$plusargs("seed=%d", seed))
@@ -3495,7 +3872,7 @@
           test_frames();
         end
         "registers": begin
-          watchdog_limit = 60000;
+          watchdog_limit = 130000;
           start_block();
           test_registers();
         end
@@ -3538,6 +3915,11 @@
           start_block();
           test_defocus_long();
         end
+        "count_ready": begin
+          watchdog_limit = 120000;
+          start_block();
+          test_count_ready();
+        end
         default:
           fail($sformatf("unknown test %s", test_name));
       endcase

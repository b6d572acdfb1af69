diff -ruN a/rtl/cottbus_dpr.sv b/rtl/cottbus_dpr.sv
--- a/rtl/cottbus_dpr.sv
+++ b/rtl/cottbus_dpr.sv
@@ -102,6 +102,8 @@
   logic [9:0]   active_width;
   logic [15:0]  active_height;
   logic [22:0]  defocus_count;
+  logic         count_ready;
+  logic         count_read;
 
   dpr_regs u_regs (
     .reg_clk                     (reg_clk),
@@ -152,7 +154,9 @@
     .active_first_column         (active_first_column),
     .active_width                (active_width),
     .active_height               (active_height),
-    .defocus_count               (defocus_count)
+    .defocus_count               (defocus_count),
+    .count_ready                 (count_ready),
+    .count_read                  (count_read)
   );
 
   // Stream control
@@ -338,7 +342,9 @@
     .result_first  (result_first),
     .result_flag   (result_flag),
     .frame_done    (pix_out_eof),
-    .defocus_count (defocus_count)
+    .count_read    (count_read),
+    .defocus_count (defocus_count),
+    .count_ready   (count_ready)
   );
 
   // Scan chains are stitched in the layout.
diff -ruN a/rtl/dpr_defocus_count.sv b/rtl/dpr_defocus_count.sv
--- a/rtl/dpr_defocus_count.sv
+++ b/rtl/dpr_defocus_count.sv
@@ -1,9 +1,9 @@
 // Defocused-quad count
 
 // Counts the quads whose FLAG is 1, at the advance in which each quad's result is
-// stored, and keeps the count of the last completed frame for the register port.
-// Both registers run on the ungated clk: the datapath's gated tree has no edge during
-// reset or after a frame's last beat.
+// stored, and keeps the count of the last completed frame for the register port, with
+// a flag that a new count is waiting. The registers run on the ungated clk: the
+// datapath's gated tree has no edge during reset or after a frame's last beat.
 module dpr_defocus_count (
   input  logic         clk,
   input  logic         rst,
@@ -17,8 +17,12 @@
   // the frame's pix_out_eof beat is on the output port
   input  logic         frame_done,
 
-  // count of the last completed frame
-  output logic [22:0]  defocus_count
+  // the register port executes a read of DEFOCUS_COUNT, a level of the reg_clk domain
+  input  logic         count_read,
+
+  // count of the last completed frame, and whether a read has returned it
+  output logic [22:0]  defocus_count,
+  output logic         count_ready
 );
 
   logic        stored;
@@ -48,4 +52,16 @@
     end
   end
 
+  // A new count sets the flag, a read that returns it clears it. The read is seen at
+  // both clk edges of its reg_clk cycle, and a frame that ends at either edge wins.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      count_ready <= 1'b0;
+    end else if (frame_done) begin
+      count_ready <= 1'b1;
+    end else if (count_read) begin
+      count_ready <= 1'b0;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/dpr_regs.sv b/rtl/dpr_regs.sv
--- a/rtl/dpr_regs.sv
+++ b/rtl/dpr_regs.sv
@@ -64,8 +64,12 @@
   input  logic [9:0]                active_width,
   input  logic [15:0]               active_height,
 
-  // defocused quads of the last completed frame, a level of the core domain
-  input  logic [22:0]               defocus_count
+  // defocused quads of the last completed frame and its flag, levels of the core domain
+  input  logic [22:0]               defocus_count,
+  input  logic                      count_ready,
+
+  // a read of DEFOCUS_COUNT executes, which clears the flag
+  output logic                      count_read
 );
 
   // register map, word addresses
@@ -92,7 +96,7 @@
   localparam logic [9:0] ADDRESS_ACTIVE_HEIGHT       = 10'h01A;
   localparam logic [9:0] ADDRESS_DEFOCUS_COUNT       = 10'h01B;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4450_5202;
+  localparam logic [31:0] BLOCK_ID = 32'h4450_5203;
 
   localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
   localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
@@ -167,7 +171,7 @@
       ADDRESS_ID:                  read_value = BLOCK_ID;
       ADDRESS_CONTROL:             read_value[0] = enable;
       ADDRESS_COMMIT:              read_value = '0;
-      ADDRESS_STATUS:              read_value[2:0] = {flush_active, frame_active, commit_pending};
+      ADDRESS_STATUS:              read_value[3:0] = {count_ready, flush_active, frame_active, commit_pending};
       ADDRESS_ERROR:               read_value[1:0] = errors;
       ADDRESS_FRAME_COUNT:         read_value[15:0] = frame_count;
       ADDRESS_FIRST_COLUMN:        read_value[12:0] = staged_first_column;
@@ -192,6 +196,8 @@
 
   assign table_request_data = {table_data[3], table_data[2], table_data[1], table_data[0]};
 
+  assign count_read = (state == STATE_READ_EXECUTE) & (request_address == ADDRESS_DEFOCUS_COUNT);
+
   // serve one transfer at a time
   always_ff @(posedge reg_clk) begin
     if (rst) begin

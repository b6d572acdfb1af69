diff -ruN a/rtl/cottbus_dpr.sv b/rtl/cottbus_dpr.sv
--- a/rtl/cottbus_dpr.sv
+++ b/rtl/cottbus_dpr.sv
@@ -101,6 +101,7 @@
   logic [12:0]  active_first_column;
   logic [9:0]   active_width;
   logic [15:0]  active_height;
+  logic [22:0]  defocus_count;
 
   dpr_regs u_regs (
     .reg_clk                     (reg_clk),
@@ -150,7 +151,8 @@
     .frame_count                 (frame_count),
     .active_first_column         (active_first_column),
     .active_width                (active_width),
-    .active_height               (active_height)
+    .active_height               (active_height),
+    .defocus_count               (defocus_count)
   );
 
   // Stream control
@@ -261,6 +263,8 @@
   logic [4*SHADED_BITS-1:0]     current_l2;
   logic                         out_flag_l2;
   logic [CONFIDENCE_BITS-1:0]   out_confidence_l2;
+  logic                         result_store;
+  logic                         result_first;
 
   dpr_line_buffer u_line_buffer (
     .clk               (clk),
@@ -278,7 +282,9 @@
     .row_m1            (row_m1),
     .current_l2        (current_l2),
     .out_flag_l2       (out_flag_l2),
-    .out_confidence_l2 (out_confidence_l2)
+    .out_confidence_l2 (out_confidence_l2),
+    .result_store      (result_store),
+    .result_first      (result_first)
   );
 
   // Disparity search
@@ -322,6 +328,19 @@
     .pix_out_data   (pix_out_data)
   );
 
+  // Defocused-quad count
+
+  dpr_defocus_count u_eco1_defocus (
+    .clk           (clk),
+    .rst           (reset_q),
+    .advance       (advance),
+    .result_store  (result_store),
+    .result_first  (result_first),
+    .result_flag   (result_flag),
+    .frame_done    (pix_out_eof),
+    .defocus_count (defocus_count)
+  );
+
   // Scan chains are stitched in the layout.
   assign scan_out = '0;
 
diff -ruN a/rtl/dpr_defocus_count.sv b/rtl/dpr_defocus_count.sv
--- a/rtl/dpr_defocus_count.sv
+++ b/rtl/dpr_defocus_count.sv
@@ -0,0 +1,51 @@
+// Defocused-quad count
+
+// Counts the quads whose FLAG is 1, at the advance in which each quad's result is
+// stored, and keeps the count of the last completed frame for the register port.
+// Both registers run on the ungated clk: the datapath's gated tree has no edge during
+// reset or after a frame's last beat.
+module dpr_defocus_count (
+  input  logic         clk,
+  input  logic         rst,
+  input  logic         advance,
+
+  // a quad's result is stored at this advance, with its flag; the frame's first quad
+  input  logic         result_store,
+  input  logic         result_first,
+  input  logic         result_flag,
+
+  // the frame's pix_out_eof beat is on the output port
+  input  logic         frame_done,
+
+  // count of the last completed frame
+  output logic [22:0]  defocus_count
+);
+
+  logic        stored;
+  logic [22:0] count_q;
+
+  assign stored = advance & result_store;
+
+  // Running count of the current frame. It restarts at the frame's first stored
+  // result, so an abandoned frame's quads never reach the next frame's count.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      count_q <= '0;
+    end else if (stored && result_first) begin
+      count_q <= {22'd0, result_flag};
+    end else if (stored && result_flag) begin
+      count_q <= count_q + 23'd1;
+    end
+  end
+
+  // The count of a completed frame, taken at the clk edge that ends its pix_out_eof
+  // beat. 256 x 32,767 quads at most, so the count never wraps.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      defocus_count <= '0;
+    end else if (frame_done) begin
+      defocus_count <= count_q;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/dpr_line_buffer.sv b/rtl/dpr_line_buffer.sv
--- a/rtl/dpr_line_buffer.sv
+++ b/rtl/dpr_line_buffer.sv
@@ -24,7 +24,12 @@
   output logic [WORD_BITS-1:0]          row_m1,
   output logic [4*SHADED_BITS-1:0]      current_l2,
   output logic                          out_flag_l2,
-  output logic [CONFIDENCE_BITS-1:0]    out_confidence_l2
+  output logic [CONFIDENCE_BITS-1:0]    out_confidence_l2,
+
+  // a quad's search result is stored at this advance (line buffer word or tail
+  // register), and it is the frame's first quad
+  output logic                          result_store,
+  output logic                          result_first
 );
 
   localparam int SLOTS = 5;
@@ -125,6 +130,11 @@
     .rdata (rdata[4])
   );
 
+  // Every quad's result is stored once, at the advance in which its output beat in the
+  // even row is at stage L: into the line buffer word, or into the tail register.
+  assign result_store = beat_l.valid & beat_l.out_valid & ~beat_l.out_row_odd;
+  assign result_first = beat_l.out_sof;
+
   // Tail register
 
   logic [SEARCH_DELAY-1:0][MARK_BITS-1:0] tail_q;
diff -ruN a/rtl/dpr_regs.sv b/rtl/dpr_regs.sv
--- a/rtl/dpr_regs.sv
+++ b/rtl/dpr_regs.sv
@@ -62,7 +62,10 @@
   input  logic [15:0]               frame_count,
   input  logic [12:0]               active_first_column,
   input  logic [9:0]                active_width,
-  input  logic [15:0]               active_height
+  input  logic [15:0]               active_height,
+
+  // defocused quads of the last completed frame, a level of the core domain
+  input  logic [22:0]               defocus_count
 );
 
   // register map, word addresses
@@ -87,8 +90,9 @@
   localparam logic [9:0] ADDRESS_ACTIVE_FIRST_COLUMN = 10'h018;
   localparam logic [9:0] ADDRESS_ACTIVE_WIDTH        = 10'h019;
   localparam logic [9:0] ADDRESS_ACTIVE_HEIGHT       = 10'h01A;
+  localparam logic [9:0] ADDRESS_DEFOCUS_COUNT       = 10'h01B;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4450_5201;
+  localparam logic [31:0] BLOCK_ID = 32'h4450_5202;
 
   localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
   localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
@@ -181,6 +185,7 @@
       ADDRESS_ACTIVE_FIRST_COLUMN: read_value[12:0] = active_first_column;
       ADDRESS_ACTIVE_WIDTH:        read_value[9:0] = active_width;
       ADDRESS_ACTIVE_HEIGHT:       read_value[15:0] = active_height;
+      ADDRESS_DEFOCUS_COUNT:       read_value[22:0] = defocus_count;
       default:                     read_decoded = 1'b0;
     endcase
   end
@@ -260,7 +265,8 @@
             ADDRESS_FRAME_COUNT,
             ADDRESS_ACTIVE_FIRST_COLUMN,
             ADDRESS_ACTIVE_WIDTH,
-            ADDRESS_ACTIVE_HEIGHT: begin
+            ADDRESS_ACTIVE_HEIGHT,
+            ADDRESS_DEFOCUS_COUNT: begin
             end
             ADDRESS_CONTROL: begin
               if (request_strobe[0]) begin

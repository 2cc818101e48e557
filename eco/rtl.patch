diff -ruN a/rtl/cwd_top.sv b/rtl/cwd_top.sv
--- a/rtl/cwd_top.sv
+++ b/rtl/cwd_top.sv
@@ -119,6 +119,7 @@
   logic [23:0] token_q;
   logic [23:0] token_i;
   logic        clear_counts;
+  logic        clip_relay;
 
   cwd_top_sequencer u_sequencer (
     .clk           (clk),
@@ -154,6 +155,7 @@
     .bist_done      (bist_done),
     .bist_pass      (bist_pass),
     .fail_map       (fail_map),
+    .clip_relay     (clip_relay),
     .ctrl_beam      (ctrl_beam),
     .ctrl_out_shift (ctrl_out_shift),
     .ctrl_settle    (ctrl_settle),
@@ -518,7 +520,8 @@
     .settle      (ctrl_settle),
     .dop_write   (sample_write),
     .dop_i       (sample_i),
-    .dop_q       (sample_q)
+    .dop_q       (sample_q),
+    .clip_relay  (clip_relay)
   );
 
   // output buffer and port
diff -ruN a/rtl/cwd_top_decoder.sv b/rtl/cwd_top_decoder.sv
--- a/rtl/cwd_top_decoder.sv
+++ b/rtl/cwd_top_decoder.sv
@@ -13,6 +13,7 @@
   input  logic        bist_done,
   input  logic        bist_pass,
   input  logic [39:0] fail_map,
+  input  logic        clip_relay,
   output logic [3:0]  ctrl_beam,
   output logic [3:0]  ctrl_out_shift,
   output logic [3:0]  ctrl_settle,
@@ -239,11 +240,22 @@
     end
   end
 
+  // output clip flag; a clip in the cycle of CLEAR is kept
+  logic out_clip;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      out_clip <= 1'b0;
+    end else begin
+      out_clip <= clip_relay | (out_clip & ~clear_packet);
+    end
+  end
+
   // register read
   logic [31:0] read_data;
   logic [15:0] status_word;
 
-  assign status_word = {6'd0, bist_pass, bist_done, 2'd0, bist_access_seen, bad_opcode_seen,
+  assign status_word = {6'd0, bist_pass, bist_done, 1'b0, out_clip, bist_access_seen, bad_opcode_seen,
                         packet_cut_seen, start_refused_seen, frame_error_seen, active};
 
   always_comb begin
diff -ruN a/rtl/cwd_top_wall.sv b/rtl/cwd_top_wall.sv
--- a/rtl/cwd_top_wall.sv
+++ b/rtl/cwd_top_wall.sv
@@ -12,7 +12,8 @@
   input  logic [3:0]         settle,
   output logic               dop_write,
   output logic [23:0]        dop_i,
-  output logic [23:0]        dop_q
+  output logic [23:0]        dop_q,
+  output logic               clip_relay
 );
 
   // dop_write is raised this many cycles after fir_valid, which sets the
@@ -261,4 +262,20 @@
     end
   end
 
+  // clip of a delivered output, in the cycle after the output register's load,
+  // relayed to the status register in the decoder
+  logic out_range;
+  logic clip_load;
+
+  assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+  assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clip_relay <= 1'b0;
+    end else begin
+      clip_relay <= clip_load & out_range;
+    end
+  end
+
 endmodule

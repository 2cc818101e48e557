diff -ruN a/designs/cwd_top.json b/designs/cwd_top.json
--- a/designs/cwd_top.json
+++ b/designs/cwd_top.json
@@ -50,7 +50,7 @@
     "data": [
       "tests/cases/*.memh"
     ],
-    "seconds": 27,
+    "seconds": 34,
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
@@ -63,7 +63,8 @@
       "+test=dropout",
       "+test=stall",
       "+test=config",
-      "+test=rounding"
+      "+test=rounding",
+      "+test=clip"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/tb/cwd_top_tb.sv b/tb/cwd_top_tb.sv
--- a/tb/cwd_top_tb.sv
+++ b/tb/cwd_top_tb.sv
@@ -46,6 +46,11 @@
   localparam int ACQ_RESET = 7;
   localparam int ACQ_ROUND_TIE = 8;
   localparam int ACQ_ROUND_BELOW = 9;
+  localparam int ACQ_CLIP_START = 10;
+  localparam int ACQ_CLIP_Q_0 = 11;
+  localparam int ACQ_CLIP_I_0 = 12;
+  localparam int ACQ_CLIP_Q_1 = 13;
+  localparam int ACQ_CLIP_I_1 = 14;
 
   localparam logic [3:0] OP_NOP = 4'd0;
   localparam logic [3:0] OP_WRITE_COEF = 4'd1;
@@ -71,6 +76,7 @@
   localparam int ST_PACKET_CUT = 3;
   localparam int ST_BAD_OPCODE = 4;
   localparam int ST_BIST_ACCESS = 5;
+  localparam int ST_OUT_CLIP = 6;
   localparam int ST_BIST_DONE = 8;
   localparam int ST_BIST_PASS = 9;
 
@@ -85,6 +91,11 @@
   localparam int SPINE_CYCLE = 34;
   localparam int BIST_CYCLES = 5194;
 
+  // A READ_REG of STATUS sampled this many edges after the sb_frame beat of frame 512m + 511 is the first to see a
+  // clip of output m on I, and on Q. The wall filter loads its I and Q output registers one edge earlier.
+  localparam int CLIP_I_EDGE = 68;
+  localparam int CLIP_Q_EDGE = 70;
+
   // sequencer output register to the partition pins, and accumulator to the spine adder's input register
   localparam int STROBE_LATENCY = STROBE_CYCLE - SEQUENCER_CYCLE;
   localparam int PSUM_LATENCY = SPINE_CYCLE - ACCUMULATOR_CYCLE;
@@ -140,10 +151,53 @@
   logic [111:0] coef [0:PATTERNS*144-1];
   logic [13:0] tone [0:1023];
 
+  // written by model/gen_cases.py --clip for TAPS = 8: the records of clip_start, clip_q_0, clip_i_0, clip_q_1 and
+  // clip_i_1 as words 0 to 11, the output count, settle and 3 outputs, each output with the model's clip of I in bit
+  // 48 and of Q in bit 49
+  localparam int CLIP_CASES_COUNT = 5;
+  localparam int CLIP_FIELDS = 17;
+  localparam logic [63:0] CLIP_CASES [CLIP_CASES_COUNT][CLIP_FIELDS] = '{
+    '{64'h0000000000000000, 64'h0000000000000003, 64'h0000000000000800, 64'h0000000000000000,
+      64'h0000000000004000, 64'h000000000000c333, 64'h0000000000001200, 64'h0000000000000000,
+      64'h0000000000000003, 64'h000000000000000a, 64'h0000000000000001, 64'h0000000000000000,
+      64'h0000000000000001, 64'h0000000000000008, 64'h0001800000000000, 64'h0000000000000000,
+      64'h0000000000000000},
+    '{64'h000000000000000b, 64'h0000000000000003, 64'h000000000000000b, 64'h00000000000a2b20,
+      64'h000000000000139e, 64'h0000000000000000, 64'h0000000000000600, 64'h0000000000000000,
+      64'h0000000000000003, 64'h000000000000000a, 64'h0000000000000577, 64'h0000000000000000,
+      64'h0000000000000003, 64'h0000000000000000, 64'h0000000000000000, 64'h00000e9217f6bb74,
+      64'h00027fffff800000},
+    '{64'h000000000000000b, 64'h0000000000000003, 64'h000000000000000b, 64'h00000000000a2b2f,
+      64'h000000000000139e, 64'h0000000000000000, 64'h0000000000000600, 64'h0000000000000000,
+      64'h0000000000000003, 64'h000000000000000a, 64'h000000000000019b, 64'h0000000000000000,
+      64'h0000000000000003, 64'h0000000000000000, 64'h0000000000000000, 64'h00000e9236f6bb61,
+      64'h00017fffff800000},
+    '{64'h000000000000000b, 64'h0000000000000003, 64'h000000000000001b, 64'h00000000000a0678,
+      64'h000000000000f282, 64'h0000000000000000, 64'h0000000000000600, 64'h0000000000000000,
+      64'h0000000000000003, 64'h0000000000000015, 64'h00000000000005b3, 64'h0000000000000000,
+      64'h0000000000000003, 64'h0000000000000000, 64'h0000000000000000, 64'h00000f61caf663a5,
+      64'h00027fffff800000},
+    '{64'h000000000000000b, 64'h0000000000000003, 64'h000000000000001b, 64'h00000000000a0673,
+      64'h000000000000f281, 64'h0000000000000000, 64'h0000000000000600, 64'h0000000000000000,
+      64'h0000000000000003, 64'h0000000000000015, 64'h0000000000000558, 64'h0000000000000000,
+      64'h0000000000000003, 64'h0000000000000000, 64'h0000000000000000, 64'h00000f61baf663ad,
+      64'h00017fffff800000}
+  };
+
   initial begin
     $readmemh("tests/cases/top_acq.memh", acq);
     $readmemh("tests/cases/coef_beats.memh", coef);
     $readmemh("tests/cases/tone.memh", tone);
+    for (int c = 0; c < CLIP_CASES_COUNT; c++) begin
+      for (int k = 0; k < TOP_RECORD; k++)
+        acq[(ACQ_CLIP_START + c) * TOP_RECORD + k] = '0;
+      for (int k = 0; k < 12; k++)
+        acq[(ACQ_CLIP_START + c) * TOP_RECORD + k] = CLIP_CASES[c][k];
+      acq[(ACQ_CLIP_START + c) * TOP_RECORD + 24] = CLIP_CASES[c][12];
+      acq[(ACQ_CLIP_START + c) * TOP_RECORD + 25] = CLIP_CASES[c][13];
+      for (int k = 14; k < CLIP_FIELDS; k++)
+        acq[(ACQ_CLIP_START + c) * TOP_RECORD + OUTPUT_OFFSET + k - 14] = CLIP_CASES[c][k];
+    end
   end
 
   // clock and cycle count
@@ -651,8 +705,22 @@
       ctrl_beam = data[3:0];
   endtask
 
+  // clips of delivered outputs, each as the edge from which a READ_REG of STATUS sees it; a CLEAR sampled at an
+  // edge removes those seen by then, and a reset removes all
+  longint clip_due [$];
+
+  function automatic bit clip_seen(longint edge_of);
+    foreach (clip_due[k])
+      if (clip_due[k] <= edge_of)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   task automatic clear();
     send_cfg(header(OP_CLEAR, 3'd0, 4'd0, 4'd0, 4'd0, 8'd0, 32'd0));
+    for (int k = clip_due.size() - 1; k >= 0; k--)
+      if (clip_due[k] <= sample_edge)
+        clip_due.delete(k);
   endtask
 
   task automatic nop();
@@ -840,6 +908,10 @@
           word = rec(r, OUTPUT_OFFSET + m - settle);
           doppler_expect.push_back(make_expect(word[47:24], word[23:0], exact, cycle_after(sample_edge, OUTPUT_LATENCY), m));
           output_frame_edge.push_back(sample_edge);
+          if (word[48])
+            clip_due.push_back(sample_edge + CLIP_I_EDGE);
+          if (word[49])
+            clip_due.push_back(sample_edge + CLIP_Q_EDGE);
         end
       end
     end
@@ -885,6 +957,7 @@
     ctrl_beam = 4'd0;
     reset_low_edge = cycle + 1;
     reset_high_edge = 64'h3FFF_FFFF_FFFF_FFFF;
+    clip_due.delete();
     repeat (low_edges) @(negedge clk);
     rst_n = 1'b1;
     reset_high_edge = cycle + 1;
@@ -1268,7 +1341,9 @@
     write_reg(REG_NCO_INC, 32'h0);
     $display("acquisition C of zero samples at the highest gain");
     acquire_zero(512 * 5 + 4, 0);
-    read_reg(REG_STATUS, 32'h0, 1'b1, 24'hFFFFFE);
+
+    // the model clips output 2 of A on I and of B on Q
+    read_reg(REG_STATUS, 32'h1 << ST_OUT_CLIP, 1'b1, 24'hFFFFFE);
     drain();
   endtask
 
@@ -1528,6 +1603,147 @@
     drain();
   endtask
 
+  // output clip flag
+
+  task automatic idle_until(longint edge_of);
+    while (sample_edge + 1 < edge_of)
+      idle(1);
+  endtask
+
+  task automatic place(longint edge_of);
+    if (sample_edge != edge_of)
+      fail($sformatf("packet sampled at edge %0d, meant for %0d", sample_edge, edge_of));
+  endtask
+
+  // clip is what the run expects, which must agree with the model's clips
+  task automatic read_status(bit clip, bit exact = 1'b1);
+    read_reg(REG_STATUS, 32'(clip) << ST_OUT_CLIP, exact);
+    if (clip_seen(sample_edge) != clip)
+      fail($sformatf("the model's clips give out_clip %0d for the read at edge %0d", !clip, sample_edge));
+  endtask
+
+  task automatic read_status_at(longint edge_of, bit clip, bit exact = 1'b1);
+    idle_until(edge_of);
+    read_status(clip, exact);
+    place(edge_of);
+  endtask
+
+  task automatic clear_at(longint edge_of);
+    idle_until(edge_of);
+    clear();
+    place(edge_of);
+  endtask
+
+  // edge of the sb_frame beat of frame 512m + 511 for the last output m sent
+  function automatic longint last_frame_edge();
+    return output_frame_edge[output_frame_edge.size() - 1];
+  endfunction
+
+  task automatic end_acquisition(longint frame_edge);
+    nop();
+    place(frame_edge + 16);
+  endtask
+
+  task automatic run_clip();
+    longint frame_edge;
+    start_up();
+
+    // CTRL at its reset value: outputs 2 to 7 clip while the wall filter rings after the start, but are withheld
+    // and leave the flag clear, and output 8 clips on I
+    $display("start transient with settle at its reset value");
+    load_pattern(0, int'(rec(ACQ_CLIP_START, 1)));
+    write_reg(REG_WALL_A1, rec32(ACQ_CLIP_START, 4));
+    write_reg(REG_WALL_A2, rec32(ACQ_CLIP_START, 5));
+    read_reg(REG_CTRL, 32'h800);
+    drain();
+    acquire(ACQ_CLIP_START, int'(rec(ACQ_CLIP_START, 6)));
+    frame_edge = last_frame_edge();
+    end_acquisition(frame_edge);
+    read_status_at(frame_edge + CLIP_I_EDGE - 1, 1'b0);
+    read_status_at(frame_edge + CLIP_I_EDGE, 1'b1);
+    drain();
+
+    // a reset in the middle of an acquisition clears the flag
+    $display("reset during an acquisition");
+    acquire(ACQ_CLIP_START, 8);
+    apply_reset(4);
+    idle(7);
+    read_status(1'b0);
+    read_reg(REG_CTRL, 32'h800);
+    drain();
+
+    // output 2 with I on the limit and Q one past it: the flag rises with Q alone, and stays clear after a CLEAR
+    // while the rounding register still holds Q
+    $display("I on the limit and Q one past it, out_shift 0");
+    setup(ACQ_CLIP_Q_0);
+    drain();
+    acquire(ACQ_CLIP_Q_0, int'(rec(ACQ_CLIP_Q_0, 6)));
+    frame_edge = last_frame_edge();
+    end_acquisition(frame_edge);
+    read_status_at(frame_edge + CLIP_I_EDGE, 1'b0);
+    read_status_at(frame_edge + CLIP_Q_EDGE - 1, 1'b0);
+    read_status_at(frame_edge + CLIP_Q_EDGE, 1'b1);
+    clear();
+    read_status(1'b0);
+    drain();
+
+    // I one past the limit and Q on it: a CLEAR in the cycle of the I clip leaves the flag set, and one in the
+    // cycle of the Q load clears it
+    $display("I one past the limit and Q on it, out_shift 0");
+    setup(ACQ_CLIP_I_0);
+    drain();
+    acquire(ACQ_CLIP_I_0, int'(rec(ACQ_CLIP_I_0, 6)));
+    frame_edge = last_frame_edge();
+    end_acquisition(frame_edge);
+    clear_at(frame_edge + CLIP_I_EDGE - 1);
+    read_status_at(frame_edge + CLIP_I_EDGE, 1'b1);
+    clear_at(frame_edge + CLIP_Q_EDGE - 1);
+    read_status_at(frame_edge + CLIP_Q_EDGE, 1'b0);
+    drain();
+
+    // with the port stalled, four replies and outputs 0 and 1 wait and the three reads reserve the last entries,
+    // so output 2 is lost after its clip has set the flag
+    $display("I on the limit and Q one past it, out_shift 1, output lost");
+    setup(ACQ_CLIP_Q_1);
+    drain();
+    @(negedge clk);
+    dop_ready = 1'b0;
+    for (int k = 0; k < 4; k++)
+      read_reg(REG_CTRL, rec32(ACQ_CLIP_Q_1, 2), 1'b0);
+    acquire(ACQ_CLIP_Q_1, int'(rec(ACQ_CLIP_Q_1, 6)), 1'b0);
+    void'(doppler_expect.pop_back());
+    frame_edge = last_frame_edge();
+    end_acquisition(frame_edge);
+    read_status_at(frame_edge + CLIP_I_EDGE, 1'b0, 1'b0);
+    read_status_at(frame_edge + CLIP_Q_EDGE - 1, 1'b0, 1'b0);
+    read_status_at(frame_edge + CLIP_Q_EDGE, 1'b1, 1'b0);
+    idle_until(frame_edge + OUTPUT_LATENCY + 8);
+    expect_status_beat(1, 0);
+    @(negedge clk);
+    dop_ready = 1'b1;
+    drain();
+    read_reg(REG_LOST, 32'h1);
+    read_status(1'b1);
+    clear();
+    read_status(1'b0);
+    read_reg(REG_LOST, 32'h0);
+    drain();
+
+    // a CLEAR at once after the acquisition comes before the clip of its last output
+    $display("I one past the limit and Q on it, out_shift 1, CLEAR at the end");
+    setup(ACQ_CLIP_I_1);
+    drain();
+    acquire(ACQ_CLIP_I_1, int'(rec(ACQ_CLIP_I_1, 6)));
+    frame_edge = last_frame_edge();
+    clear();
+    place(frame_edge + 16);
+    read_status_at(frame_edge + CLIP_I_EDGE - 1, 1'b0);
+    read_status_at(frame_edge + CLIP_I_EDGE, 1'b1);
+    clear_at(frame_edge + CLIP_Q_EDGE - 1);
+    read_status_at(frame_edge + CLIP_Q_EDGE, 1'b0);
+    drain();
+  endtask
+
   // run selection
   initial begin
     string test;
@@ -1547,6 +1763,7 @@
       "stall": run_stall();
       "config": run_config();
       "rounding": run_rounding();
+      "clip": run_clip();
       default: fail($sformatf("no run called %s", test));
     endcase
     idle(10);

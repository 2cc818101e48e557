# mutants of the output clip flag of release 1.1, each a replacement in a copy of the patched tree's RTL
#
# A record is a line "name file catcher" followed by the original text, one "- " line for each of its lines, and
# the replacement, one "+ " line for each. The original must occur exactly once in the file. The catcher is the
# bench run expected to catch the mutant, which eco/mutants.py runs first, or "proof CASE" for a mutant that no
# legal input shows and that a case of eco/proof_relay.py answers.
#
# Stuck at 0 of each register is the same replacement as its next-state operator stuck at 0 and is listed once.
# A register inverted loads the inverted value and resets to 1, which is what its readers see of an inverted
# output. The patch's lines in cwd_top.sv are ports and wiring and hold no operator, constant or register.

# wall filter: range of the rounded value
range_above_inverted rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = ~(shifted > OUT_MAX) | (shifted < OUT_MIN);
range_above_stuck0 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = 1'b0 | (shifted < OUT_MIN);
range_above_stuck1 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = 1'b1 | (shifted < OUT_MIN);
range_below_inverted rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | ~(shifted < OUT_MIN);
range_below_stuck0 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | 1'b0;
range_below_stuck1 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | 1'b1;
range_or_inverted rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = ~((shifted > OUT_MAX) | (shifted < OUT_MIN));
range_or_stuck0 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = 1'b0;
range_or_stuck1 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = 1'b1;

# wall filter: each bit of the two limits in the range test
range_max_bit0 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh1)) | (shifted < OUT_MIN);
range_max_bit1 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh2)) | (shifted < OUT_MIN);
range_max_bit2 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh4)) | (shifted < OUT_MIN);
range_max_bit3 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh8)) | (shifted < OUT_MIN);
range_max_bit4 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh10)) | (shifted < OUT_MIN);
range_max_bit5 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh20)) | (shifted < OUT_MIN);
range_max_bit6 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh40)) | (shifted < OUT_MIN);
range_max_bit7 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh80)) | (shifted < OUT_MIN);
range_max_bit8 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh100)) | (shifted < OUT_MIN);
range_max_bit9 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh200)) | (shifted < OUT_MIN);
range_max_bit10 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh400)) | (shifted < OUT_MIN);
range_max_bit11 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh800)) | (shifted < OUT_MIN);
range_max_bit12 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh1000)) | (shifted < OUT_MIN);
range_max_bit13 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh2000)) | (shifted < OUT_MIN);
range_max_bit14 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh4000)) | (shifted < OUT_MIN);
range_max_bit15 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh8000)) | (shifted < OUT_MIN);
range_max_bit16 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh10000)) | (shifted < OUT_MIN);
range_max_bit17 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh20000)) | (shifted < OUT_MIN);
range_max_bit18 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh40000)) | (shifted < OUT_MIN);
range_max_bit19 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh80000)) | (shifted < OUT_MIN);
range_max_bit20 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh100000)) | (shifted < OUT_MIN);
range_max_bit21 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh200000)) | (shifted < OUT_MIN);
range_max_bit22 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh400000)) | (shifted < OUT_MIN);
range_max_bit23 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh800000)) | (shifted < OUT_MIN);
range_max_bit24 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh1000000)) | (shifted < OUT_MIN);
range_max_bit25 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh2000000)) | (shifted < OUT_MIN);
range_max_bit26 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh4000000)) | (shifted < OUT_MIN);
range_max_bit27 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh8000000)) | (shifted < OUT_MIN);
range_max_bit28 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh10000000)) | (shifted < OUT_MIN);
range_max_bit29 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh20000000)) | (shifted < OUT_MIN);
range_max_bit30 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh40000000)) | (shifted < OUT_MIN);
range_max_bit31 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh80000000)) | (shifted < OUT_MIN);
range_max_bit32 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh100000000)) | (shifted < OUT_MIN);
range_max_bit33 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh200000000)) | (shifted < OUT_MIN);
range_max_bit34 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh400000000)) | (shifted < OUT_MIN);
range_max_bit35 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh800000000)) | (shifted < OUT_MIN);
range_max_bit36 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh1000000000)) | (shifted < OUT_MIN);
range_max_bit37 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh2000000000)) | (shifted < OUT_MIN);
range_max_bit38 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh4000000000)) | (shifted < OUT_MIN);
range_max_bit39 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh8000000000)) | (shifted < OUT_MIN);
range_max_bit40 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > (OUT_MAX ^ 41'sh10000000000)) | (shifted < OUT_MIN);
range_min_bit0 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh1));
range_min_bit1 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh2));
range_min_bit2 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh4));
range_min_bit3 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh8));
range_min_bit4 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh10));
range_min_bit5 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh20));
range_min_bit6 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh40));
range_min_bit7 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh80));
range_min_bit8 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh100));
range_min_bit9 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh200));
range_min_bit10 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh400));
range_min_bit11 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh800));
range_min_bit12 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh1000));
range_min_bit13 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh2000));
range_min_bit14 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh4000));
range_min_bit15 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh8000));
range_min_bit16 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh10000));
range_min_bit17 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh20000));
range_min_bit18 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh40000));
range_min_bit19 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh80000));
range_min_bit20 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh100000));
range_min_bit21 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh200000));
range_min_bit22 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh400000));
range_min_bit23 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh800000));
range_min_bit24 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh1000000));
range_min_bit25 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh2000000));
range_min_bit26 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh4000000));
range_min_bit27 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh8000000));
range_min_bit28 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh10000000));
range_min_bit29 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh20000000));
range_min_bit30 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh40000000));
range_min_bit31 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh80000000));
range_min_bit32 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh100000000));
range_min_bit33 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh200000000));
range_min_bit34 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh400000000));
range_min_bit35 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh800000000));
range_min_bit36 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh1000000000));
range_min_bit37 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh2000000000));
range_min_bit38 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh4000000000));
range_min_bit39 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh8000000000));
range_min_bit40 rtl/cwd_top_wall.sv test-clip
-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
+   assign out_range = (shifted > OUT_MAX) | (shifted < (OUT_MIN ^ 41'sh10000000000));

# wall filter: load cycles past the settle count
load_running_and_inverted rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = ~(running & (step == 7'd8 | step == 7'd10)) & (output_count >= settle_count_limit);
load_running_and_stuck0 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = 1'b0 & (output_count >= settle_count_limit);
load_running_and_stuck1 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = 1'b1 & (output_count >= settle_count_limit);
load_step8_inverted rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (~(step == 7'd8) | step == 7'd10) & (output_count >= settle_count_limit);
load_step8_stuck0 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (1'b0 | step == 7'd10) & (output_count >= settle_count_limit);
load_step8_stuck1 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (1'b1 | step == 7'd10) & (output_count >= settle_count_limit);
load_step10_inverted rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (step == 7'd8 | ~(step == 7'd10)) & (output_count >= settle_count_limit);
load_step10_stuck0 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (step == 7'd8 | 1'b0) & (output_count >= settle_count_limit);
load_step10_stuck1 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (step == 7'd8 | 1'b1) & (output_count >= settle_count_limit);
load_steps_or_inverted rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (~(step == 7'd8 | step == 7'd10)) & (output_count >= settle_count_limit);
load_steps_or_stuck0 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (1'b0) & (output_count >= settle_count_limit);
load_steps_or_stuck1 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (1'b1) & (output_count >= settle_count_limit);
load_settle_and_inverted rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = ~(running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit));
load_settle_and_stuck0 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = 1'b0;
load_settle_and_stuck1 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = 1'b1;
load_settle_inverted rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (~(output_count >= settle_count_limit));
load_settle_stuck0 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (1'b0);
load_settle_stuck1 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (1'b1);

# wall filter: each bit of the two load steps
load_step8_bit0 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (step == 7'd9 | step == 7'd10) & (output_count >= settle_count_limit);
load_step8_bit1 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (step == 7'd10 | step == 7'd10) & (output_count >= settle_count_limit);
load_step8_bit2 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (step == 7'd12 | step == 7'd10) & (output_count >= settle_count_limit);
load_step8_bit3 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (step == 7'd0 | step == 7'd10) & (output_count >= settle_count_limit);
load_step8_bit4 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (step == 7'd24 | step == 7'd10) & (output_count >= settle_count_limit);
load_step8_bit5 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (step == 7'd40 | step == 7'd10) & (output_count >= settle_count_limit);
load_step8_bit6 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (step == 7'd72 | step == 7'd10) & (output_count >= settle_count_limit);
load_step10_bit0 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (step == 7'd8 | step == 7'd11) & (output_count >= settle_count_limit);
load_step10_bit1 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (step == 7'd8 | step == 7'd8) & (output_count >= settle_count_limit);
load_step10_bit2 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (step == 7'd8 | step == 7'd14) & (output_count >= settle_count_limit);
load_step10_bit3 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (step == 7'd8 | step == 7'd2) & (output_count >= settle_count_limit);
load_step10_bit4 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (step == 7'd8 | step == 7'd26) & (output_count >= settle_count_limit);
load_step10_bit5 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (step == 7'd8 | step == 7'd42) & (output_count >= settle_count_limit);
load_step10_bit6 rtl/cwd_top_wall.sv test-clip
-   assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);
+   assign clip_load = running & (step == 7'd8 | step == 7'd74) & (output_count >= settle_count_limit);

# wall filter: relay register
relay_and_inverted rtl/cwd_top_wall.sv test-clip
-       clip_relay <= clip_load & out_range;
+       clip_relay <= ~(clip_load & out_range);
relay_and_stuck0 rtl/cwd_top_wall.sv test-clip
-       clip_relay <= clip_load & out_range;
+       clip_relay <= 1'b0;
relay_and_stuck1 rtl/cwd_top_wall.sv test-clip
-       clip_relay <= clip_load & out_range;
+       clip_relay <= 1'b1;
relay_inverted rtl/cwd_top_wall.sv test-clip
-       clip_relay <= 1'b0;
-     end else begin
-       clip_relay <= clip_load & out_range;
+       clip_relay <= 1'b1;
+     end else begin
+       clip_relay <= ~(clip_load & out_range);
relay_stuck1 rtl/cwd_top_wall.sv test-clip
-       clip_relay <= 1'b0;
-     end else begin
-       clip_relay <= clip_load & out_range;
+       clip_relay <= 1'b1;
+     end else begin
+       clip_relay <= 1'b1;
relay_reset_value rtl/cwd_top_wall.sv test-clip
-       clip_relay <= 1'b0;
+       clip_relay <= 1'b1;
relay_reset_inverted rtl/cwd_top_wall.sv test-clip
-     if (!rst_n) begin
-       clip_relay <= 1'b0;
+     if (rst_n) begin
+       clip_relay <= 1'b0;
relay_reset_always rtl/cwd_top_wall.sv test-clip
-     if (!rst_n) begin
-       clip_relay <= 1'b0;
+     if (1'b1) begin
+       clip_relay <= 1'b0;
relay_reset_lost rtl/cwd_top_wall.sv proof relay_reset4
-     if (!rst_n) begin
-       clip_relay <= 1'b0;
+     if (1'b0) begin
+       clip_relay <= 1'b0;

# decoder: flag register
flag_or_inverted rtl/cwd_top_decoder.sv test-clip
-       out_clip <= clip_relay | (out_clip & ~clear_packet);
+       out_clip <= ~(clip_relay | (out_clip & ~clear_packet));
flag_or_stuck0 rtl/cwd_top_decoder.sv test-clip
-       out_clip <= clip_relay | (out_clip & ~clear_packet);
+       out_clip <= 1'b0;
flag_or_stuck1 rtl/cwd_top_decoder.sv test-clip
-       out_clip <= clip_relay | (out_clip & ~clear_packet);
+       out_clip <= 1'b1;
flag_hold_inverted rtl/cwd_top_decoder.sv test-clip
-       out_clip <= clip_relay | (out_clip & ~clear_packet);
+       out_clip <= clip_relay | ~(out_clip & ~clear_packet);
flag_hold_stuck0 rtl/cwd_top_decoder.sv test-clip
-       out_clip <= clip_relay | (out_clip & ~clear_packet);
+       out_clip <= clip_relay | 1'b0;
flag_hold_stuck1 rtl/cwd_top_decoder.sv test-clip
-       out_clip <= clip_relay | (out_clip & ~clear_packet);
+       out_clip <= clip_relay | 1'b1;
flag_clear_inverted rtl/cwd_top_decoder.sv test-clip
-       out_clip <= clip_relay | (out_clip & ~clear_packet);
+       out_clip <= clip_relay | (out_clip & ~(~clear_packet));
flag_clear_stuck0 rtl/cwd_top_decoder.sv test-clip
-       out_clip <= clip_relay | (out_clip & ~clear_packet);
+       out_clip <= clip_relay | (out_clip & 1'b0);
flag_clear_stuck1 rtl/cwd_top_decoder.sv test-clip
-       out_clip <= clip_relay | (out_clip & ~clear_packet);
+       out_clip <= clip_relay | (out_clip & 1'b1);
flag_inverted rtl/cwd_top_decoder.sv test-clip
-       out_clip <= 1'b0;
-     end else begin
-       out_clip <= clip_relay | (out_clip & ~clear_packet);
+       out_clip <= 1'b1;
+     end else begin
+       out_clip <= ~(clip_relay | (out_clip & ~clear_packet));
flag_stuck1 rtl/cwd_top_decoder.sv test-clip
-       out_clip <= 1'b0;
-     end else begin
-       out_clip <= clip_relay | (out_clip & ~clear_packet);
+       out_clip <= 1'b1;
+     end else begin
+       out_clip <= 1'b1;
flag_reset_value rtl/cwd_top_decoder.sv test-clip
-       out_clip <= 1'b0;
+       out_clip <= 1'b1;
flag_reset_inverted rtl/cwd_top_decoder.sv test-clip
-     if (!rst_n) begin
-       out_clip <= 1'b0;
+     if (rst_n) begin
+       out_clip <= 1'b0;
flag_reset_always rtl/cwd_top_decoder.sv test-clip
-     if (!rst_n) begin
-       out_clip <= 1'b0;
+     if (1'b1) begin
+       out_clip <= 1'b0;
flag_reset_lost rtl/cwd_top_decoder.sv test-clip
-     if (!rst_n) begin
-       out_clip <= 1'b0;
+     if (1'b0) begin
+       out_clip <= 1'b0;

# decoder: the constant bits of the status word's new line
status_bit7 rtl/cwd_top_decoder.sv test-clip
-   assign status_word = {6'd0, bist_pass, bist_done, 1'b0, out_clip, bist_access_seen, bad_opcode_seen,
+   assign status_word = {6'd0, bist_pass, bist_done, 1'b1, out_clip, bist_access_seen, bad_opcode_seen,
status_bit10 rtl/cwd_top_decoder.sv test-clip
-   assign status_word = {6'd0, bist_pass, bist_done, 1'b0, out_clip, bist_access_seen, bad_opcode_seen,
+   assign status_word = {6'd1, bist_pass, bist_done, 1'b0, out_clip, bist_access_seen, bad_opcode_seen,
status_bit11 rtl/cwd_top_decoder.sv test-clip
-   assign status_word = {6'd0, bist_pass, bist_done, 1'b0, out_clip, bist_access_seen, bad_opcode_seen,
+   assign status_word = {6'd2, bist_pass, bist_done, 1'b0, out_clip, bist_access_seen, bad_opcode_seen,
status_bit12 rtl/cwd_top_decoder.sv test-clip
-   assign status_word = {6'd0, bist_pass, bist_done, 1'b0, out_clip, bist_access_seen, bad_opcode_seen,
+   assign status_word = {6'd4, bist_pass, bist_done, 1'b0, out_clip, bist_access_seen, bad_opcode_seen,
status_bit13 rtl/cwd_top_decoder.sv test-clip
-   assign status_word = {6'd0, bist_pass, bist_done, 1'b0, out_clip, bist_access_seen, bad_opcode_seen,
+   assign status_word = {6'd8, bist_pass, bist_done, 1'b0, out_clip, bist_access_seen, bad_opcode_seen,
status_bit14 rtl/cwd_top_decoder.sv test-clip
-   assign status_word = {6'd0, bist_pass, bist_done, 1'b0, out_clip, bist_access_seen, bad_opcode_seen,
+   assign status_word = {6'd16, bist_pass, bist_done, 1'b0, out_clip, bist_access_seen, bad_opcode_seen,
status_bit15 rtl/cwd_top_decoder.sv test-clip
-   assign status_word = {6'd0, bist_pass, bist_done, 1'b0, out_clip, bist_access_seen, bad_opcode_seen,
+   assign status_word = {6'd32, bist_pass, bist_done, 1'b0, out_clip, bist_access_seen, bad_opcode_seen,

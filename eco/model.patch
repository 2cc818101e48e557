diff -ruN a/model/cwd_model.py b/model/cwd_model.py
--- a/model/cwd_model.py
+++ b/model/cwd_model.py
@@ -39,9 +39,10 @@
 PACKET_CUT = 3
 BAD_OPCODE = 4
 BIST_ACCESS = 5
+OUT_CLIP = 6  # release 1.1
 BIST_DONE = 8
 BIST_PASS = 9
-STICKY_MASK = 0x3E
+STICKY_MASK = 0x7E
 
 # packet opcodes
 NOP = 0
@@ -268,6 +269,7 @@
         self.wall = [[0, 0], [0, 0]]
         self.fir_previous = [[0, 0], [0, 0]]
         self.outputs = []
+        self.clips = []
         self.sums = []
 
     def mix(self, beam_sum):
@@ -317,10 +319,16 @@
         self.fir_previous[rail] = [value, f1]
         return w
 
-    def scale(self, w):
+    def shifted(self, w):
         shift = self.out_shift
         rounding = (1 << (shift - 1)) if shift else 0
-        return sat((w + rounding) >> shift, 24)
+        return (w + rounding) >> shift
+
+    def scale(self, w):
+        return sat(self.shifted(w), 24)
+
+    def clipped(self, w):
+        return self.shifted(w) != self.scale(w)
 
     def take(self, beam_sum):
         mixed = self.mix(beam_sum)
@@ -332,12 +340,15 @@
         if len(self.cic) % FIR_DECIMATION:
             return None
         out = []
+        clips = []
         self.sums.append([(self.fir_sum(rail), self.feedback_sum(rail)) for rail in range(2)])
         for rail in range(2):
             f = self.fir_output(rail)
             w = self.wall_output(rail, f)
             out.append(self.scale(w))
+            clips.append(self.clipped(w))
         self.outputs.append(tuple(out))
+        self.clips.append(tuple(clips))
         return tuple(out)
 
 
@@ -435,6 +446,9 @@
         for value in self.beam_sums(beam, stimulus):
             back.take(int(value))
         self.back = back
+        # release 1.1: a delivered output that saturates sets STATUS.out_clip, also when the buffer then loses it
+        if any(any(clips) for clips in back.clips[settle:]):
+            self.status |= 1 << OUT_CLIP
         return [(m, i, q) for m, (i, q) in enumerate(back.outputs) if m >= settle]
 
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,7 +1,7 @@
 #!/usr/bin/env python3
 """Writes the stimulus and expected data of the testbenches into tests/cases.
 
-    python3 model/gen_cases.py [--taps N] [--out DIR]
+    python3 model/gen_cases.py [--taps N] [--out DIR | --clip]
 
 The partition's TAPS is taken from --taps (default 8) and must match the RTL.
 """
@@ -9,6 +9,7 @@
 import argparse
 import math
 import sys
+import textwrap
 from pathlib import Path
 
 import numpy as np
@@ -207,6 +208,36 @@
     assert all(max(abs(i), abs(q)) < (1 << 23) - 1 for i, q in top.back.outputs), case["name"]
 
 
+def acquire_case(taps, sets, case):
+    top = model.Top(taps)
+    top.load_pattern(case["beam"], sets[case["pattern"]])
+    top.write_register(model.CTRL, case["ctrl"])
+    top.write_register(model.NCO_INC, case["inc"])
+    top.write_register(model.WALL_A1, case["a1"])
+    top.write_register(model.WALL_A2, case["a2"])
+    return top, top.acquire(stimulus(case))
+
+
+def record_words(case, top, outputs, clip_bits=False):
+    _, _, settle = top.ctrl()
+    fixed = case.get("fixed")
+    words = [case["beam"], case["pattern"], case["ctrl"], case["inc"], case["a1"], case["a2"],
+             case["frames"], case.get("step", 0), case.get("spread", 0), case.get("gain", 0),
+             case.get("seed", 1), 0 if fixed is None else 1 << 16 | fixed]
+    words += pack_drops(case)
+    words += [0] * (24 - len(words))
+    words += [len(outputs), settle]
+    words += [0] * (OUTPUT_OFFSET - len(words))
+    for m, i, q in outputs:
+        word = (i & 0xFFFFFF) << 24 | (q & 0xFFFFFF)
+        if clip_bits:
+            clip_i, clip_q = top.back.clips[m]
+            word |= clip_i << 48 | clip_q << 49
+        words.append(word)
+    assert len(words) <= TOP_RECORD
+    return words
+
+
 def top_cases(taps, sets, cases):
     results = []
     lines = [HEADER, f"// top acquisitions for TAPS = {taps}, one record of {TOP_RECORD} words each",
@@ -214,26 +245,11 @@
              "// fixed sample (bit 16 set), drop count, eight drops {first cycle, length}, and from word 24",
              f"// the output count and first output; outputs {{I, Q}} from word {OUTPUT_OFFSET}"]
     for index, case in enumerate(cases):
-        top = model.Top(taps)
-        top.load_pattern(case["beam"], sets[case["pattern"]])
-        top.write_register(model.CTRL, case["ctrl"])
-        top.write_register(model.NCO_INC, case["inc"])
-        top.write_register(model.WALL_A1, case["a1"])
-        top.write_register(model.WALL_A2, case["a2"])
-        outputs = top.acquire(stimulus(case))
+        top, outputs = acquire_case(taps, sets, case)
         if "fir_target" in case:
             check_rounding(case, top)
         _, _, settle = top.ctrl()
-        fixed = case.get("fixed")
-        words = [case["beam"], case["pattern"], case["ctrl"], case["inc"], case["a1"], case["a2"],
-                 case["frames"], case.get("step", 0), case.get("spread", 0), case.get("gain", 0),
-                 case.get("seed", 1), 0 if fixed is None else 1 << 16 | fixed]
-        words += pack_drops(case)
-        words += [0] * (24 - len(words))
-        words += [len(outputs), settle]
-        words += [0] * (OUTPUT_OFFSET - len(words))
-        words += [(i & 0xFFFFFF) << 24 | (q & 0xFFFFFF) for _, i, q in outputs]
-        assert len(words) <= TOP_RECORD
+        words = record_words(case, top, outputs)
         lines.append(f"// record {index}: {case['name']}, outputs {settle} to {settle + len(outputs) - 1}")
         lines.append(f"@{index * TOP_RECORD:x}")
         lines += [f"{w:016x}" for w in words]
@@ -241,6 +257,70 @@
     return "\n".join(lines) + "\n", results
 
 
+# Release 1.1: directed cases of the output clip flag. The top bench holds their records itself, because the case
+# files of release 1.0 stay as they are. The start case has CTRL at its reset value and a ringing wall filter, so
+# that the step at frame 512 clips the withheld outputs and output 8. In the others output 2 has one rail exactly
+# on the limit after the shift and the other one past it: I on 2^23 - 1 and Q on -2^23 - 1, or I on 2^23 and Q on
+# -2^23. The NCO turns the constant beam sum by about 45 degrees over the frames of output 2, so that I and Q are
+# of equal size, and the seed, the increment and a1 were then searched for the exact values.
+LIMIT = 1 << 23
+CLIP_ACQUISITIONS = [
+    dict(name="clip_start", beam=0, pattern=3, ctrl=model.CTRL_RESET, inc=0, a1=wall(1.0), a2=wall(-0.95),
+         frames=512 * 9, spread=3, gain=10, seed=1),
+    dict(name="clip_q_0", beam=11, pattern=3, ctrl=ctrl(11, 0, 0), inc=666400, a1=5022, a2=0, frames=512 * 3,
+         spread=3, gain=10, seed=1399, shifted=(LIMIT - 1, -LIMIT - 1)),
+    dict(name="clip_i_0", beam=11, pattern=3, ctrl=ctrl(11, 0, 0), inc=666415, a1=5022, a2=0, frames=512 * 3,
+         spread=3, gain=10, seed=411, shifted=(LIMIT, -LIMIT)),
+    dict(name="clip_q_1", beam=11, pattern=3, ctrl=ctrl(11, 1, 0), inc=657016, a1=0xF282, a2=0, frames=512 * 3,
+         spread=3, gain=21, seed=1459, shifted=(LIMIT - 1, -LIMIT - 1)),
+    dict(name="clip_i_1", beam=11, pattern=3, ctrl=ctrl(11, 1, 0), inc=657011, a1=0xF281, a2=0, frames=512 * 3,
+         spread=3, gain=21, seed=1368, shifted=(LIMIT, -LIMIT)),
+]
+CLIP_OUTPUTS = 3
+
+
+def check_clip(case, top):
+    back = top.back
+    _, _, settle = top.ctrl()
+    assert top.status >> model.OUT_CLIP & 1, case["name"]
+    if "shifted" in case:
+        last = len(back.outputs) - 1
+        assert last >= settle and not any(any(c) for c in back.clips[settle:last]), case["name"]
+        assert tuple(back.shifted(back.wall[rail][0]) for rail in range(2)) == case["shifted"], case["name"]
+    else:
+        assert settle == 8 and len(back.outputs) == settle + 1, case["name"]
+        assert any(any(c) for c in back.clips[:settle]), case["name"]
+        assert back.clips[settle] == (True, False), case["name"]
+
+
+def clip_text(taps, sets):
+    """The records of the clip cases as the top bench holds them: words 0 to 11 of a record, the output count,
+    settle and the outputs, with the model's clip of I in bit 48 and of Q in bit 49."""
+    fields = 14 + CLIP_OUTPUTS
+    names = ", ".join(case["name"] for case in CLIP_ACQUISITIONS[:-1]) + " and " + CLIP_ACQUISITIONS[-1]["name"]
+    note = (f"written by model/gen_cases.py --clip for TAPS = {taps}: the records of {names} as words 0 to 11, "
+            f"the output count, settle and {CLIP_OUTPUTS} outputs, each output with the model's clip of I in bit 48 "
+            "and of Q in bit 49")
+    lines = ["  // " + line for line in textwrap.wrap(note, 113)]
+    lines += [f"  localparam int CLIP_CASES_COUNT = {len(CLIP_ACQUISITIONS)};",
+              f"  localparam int CLIP_FIELDS = {fields};",
+              "  localparam logic [63:0] CLIP_CASES [CLIP_CASES_COUNT][CLIP_FIELDS] = '{"]
+    for index, case in enumerate(CLIP_ACQUISITIONS):
+        assert not case.get("drops")
+        top, outputs = acquire_case(taps, sets, case)
+        check_clip(case, top)
+        words = record_words(case, top, outputs, clip_bits=True)
+        words = words[:12] + words[24:26] + words[OUTPUT_OFFSET:]
+        assert len(words) <= fields
+        words += [0] * (fields - len(words))
+        text = [f"64'h{w:016x}" for w in words]
+        rows = [", ".join(text[k:k + 4]) for k in range(0, len(text), 4)]
+        end = "}," if index < len(CLIP_ACQUISITIONS) - 1 else "}"
+        lines.append("    '{" + ",\n      ".join(rows) + end)
+    lines.append("  };")
+    return "\n".join(lines) + "\n"
+
+
 def part_cases(taps, sets):
     results = []
     lines = [HEADER, f"// partition acquisitions for TAPS = {taps}, one record of {PART_RECORD} words each",
@@ -288,9 +368,13 @@
     parser.add_argument("--taps", type=int, default=model.TAPS, choices=range(6, 9))
     parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
     parser.add_argument("-v", "--verbose", action="store_true")
+    parser.add_argument("--clip", action="store_true", help="print the clip cases of the top bench and write nothing")
     args = parser.parse_args()
 
     sets = patterns()
+    if args.clip:
+        print(clip_text(args.taps, sets), end="")
+        return
     args.out.mkdir(parents=True, exist_ok=True)
     cases = TOP_ACQUISITIONS + [rounding_case("rounding_tie", sets, args.taps, 0),
                                 rounding_case("rounding_below", sets, args.taps, 1)]

diff --git a/model/arith.py b/model/arith.py
index 0fe2bda..1cc7636 100644
--- a/model/arith.py
+++ b/model/arith.py
@@ -62,6 +62,7 @@ def interpolate(integral, b):
     return (low + ((d * (b & 0xFFF)) >> FRACTION)) & MASK
 
 
-# weight already read as signed
+# weight already read as signed, rounded to nearest with ties upward
 def contribution(difference, weight):
-    return ((signed32(difference) * weight) >> FRACTION) & MASK
+    product = signed32(difference) * weight
+    return ((product + (1 << (FRACTION - 1))) >> FRACTION) & MASK
diff --git a/model/test_sawfly_bp.py b/model/test_sawfly_bp.py
index 5d4de09..c6cd928 100644
--- a/model/test_sawfly_bp.py
+++ b/model/test_sawfly_bp.py
@@ -43,7 +43,7 @@ def reference(width, height, passes):
                     left = signed(start + y * row_step + x * vox_step)
                     right = signed(start + y * row_step + (x + 1) * vox_step)
                     difference = signed(level(right) - level(left))
-                    out[y * width + x] += (difference * weight) // 4096
+                    out[y * width + x] += (difference * weight + 2048) // 4096
         results.extend(value & MASK for value in out)
     return results
 
@@ -134,14 +134,76 @@ def test_negative_samples_round_down():
     assert interpolate(integral, 2 * 4096 + 1) == (4 - 1) & MASK
 
 
+def rounded(difference, weight):
+    return (signed(difference) * weight + 2048) // 4096 % (1 << 32)
+
+
 def test_weight_product():
     assert contribution(-8192 & MASK, -4096) == 8192
     assert contribution(8192, -4096) == (-8192) & MASK
-    assert contribution(-1 & MASK, 1) == MASK
+    assert contribution(-1 & MASK, 1) == 0
+    assert contribution(-1 & MASK, 2049) == MASK
     assert contribution(0x80000000, -0x8000) == 0
     assert contribution(0x7FFFFFFF, 0x7FFF) == 0xFFF7FFF8
 
 
+# products whose low 12 bits are exactly 0x800
+@pytest.mark.parametrize('difference, weight, expected', [
+    (1, 0x800, 1),
+    (3, 0x800, 2),
+    (-1, 0x800, 0),
+    (-3, 0x800, -1),
+    (5, -0x800, -2),
+    (-5, -0x800, 3),
+    (0x7FFFFFFF, 0x800, 0x40000000),
+    (-0x7FFFFFFF, 0x800, -0x3FFFFFFF),
+    (0x12345, -0x1800, -0x1B4E7),
+    (-0x12345, 0x7800, -0x88885),
+])
+def test_ties_round_upward(difference, weight, expected):
+    assert signed(difference) * weight % 4096 == 0x800
+    assert contribution(difference & MASK, weight) == expected & MASK
+    assert contribution(difference & MASK, weight) == rounded(difference, weight)
+
+
+def test_zero():
+    for weight in (0, 1, 2047, 2048, -2048, 0x7FFF, -0x8000):
+        assert contribution(0, weight) == 0
+    for difference in (0, 1, -1, 0x7FFFFFFF, -0x80000000):
+        assert contribution(difference & MASK, 0) == 0
+    assert contribution(1, 2047) == 0
+    assert contribution(-1 & MASK, 2048) == 0
+    assert contribution(-1 & MASK, 2049) == MASK
+
+
+def test_largest_products():
+    lowest = 0x80000000
+    assert contribution(lowest, -0x8000) == rounded(lowest, -0x8000) == 0
+    assert contribution(lowest, 0x7FFF) == rounded(lowest, 0x7FFF) == 0x80000
+    assert contribution(0x7FFFFFFF, -0x8000) == rounded(0x7FFFFFFF, -0x8000) == 8
+    assert contribution(0x7FFFFFFF, 0x7FFF) == rounded(0x7FFFFFFF, 0x7FFF)
+
+
+def test_random_products():
+    rnd = random.Random(13)
+    for _ in range(20000):
+        difference = rnd.getrandbits(32)
+        weight = rnd.randrange(-0x8000, 0x8000)
+        assert contribution(difference, weight) == rounded(difference, weight)
+
+
+# release 1.1 truncated, so a result moves up by one exactly where the dropped bits reach a half
+def test_one_above_truncation():
+    rnd = random.Random(14)
+    for _ in range(20000):
+        difference = rnd.getrandbits(32)
+        weight = rnd.randrange(-0x8000, 0x8000)
+        product = signed(difference) * weight
+        truncated = (product >> 12) & MASK
+        step = 1 if product & 0xFFF >= 0x800 else 0
+        assert contribution(difference, weight) == (truncated + step) & MASK
+
+
 def test_bank_conflicts():
     step = q12(1.0)
     assert read_cycles(tuple(100 * 4096 + i * step for i in range(4))) == 1
diff --git a/rtl/bp_lane_weight.sv b/rtl/bp_lane_weight.sv
index ce2cfac..063cf06 100644
--- a/rtl/bp_lane_weight.sv
+++ b/rtl/bp_lane_weight.sv
@@ -15,8 +15,8 @@ module bp_lane_weight (
 
   localparam int DIGITS = 8;
 
-  // sign extension of every booth row is folded into this constant
-  localparam logic [43:0] BIAS = 44'(-(64'h5555 << 33));
+  // sign extension of every booth row and the rounding half are folded into this constant
+  localparam logic [43:0] BIAS = 44'(-(64'h5555 << 33) + (64'h1 << 11));
 
   function automatic logic [43:0] carry(input logic [43:0] a, input logic [43:0] b, input logic [43:0] c);
     return ((a & b) | (a & c) | (b & c)) << 1;
@@ -102,7 +102,7 @@ module bp_lane_weight (
     partial_third <= reduced[2][43:9];
   end
 
-  // s7: c = (difference * weight) >>> 12, low 32 bits
+  // s7: c = (difference * weight + 2^11) >>> 12, low 32 bits
   assign sum_last = partial_first ^ {partial_second, 3'd0} ^ {partial_third, 9'd0};
   assign carry_last = carry(partial_first, {partial_second, 3'd0}, {partial_third, 9'd0});
   assign total = sum_last + carry_last;
diff --git a/tb/README.rst b/tb/README.rst
index a5c752a..af5b177 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,7 +5,9 @@ Testbench
 ``+test=NAME`` selects in ``tests/cases`` (see the README there for the case
 files and what each run covers). Sign-off builds it in Verilator, and
 ``make sim4`` runs it in the four-state simulator. ``make test`` and
-``make bench`` run it through ``run_bench.py``.
+``make bench`` run it through ``run_bench.py``. ``+cases=FOLDER`` reads the
+cases from another folder than ``tests/cases``, such as those generated in a
+patched copy of the sources.
 
 Files
 -----
diff --git a/tb/run_bench.py b/tb/run_bench.py
index 27c548d..98c0700 100644
--- a/tb/run_bench.py
+++ b/tb/run_bench.py
@@ -9,6 +9,15 @@ import sys
 import time
 
 
+# a plusarg's folder is named by its last part, so that every log stays in the output folder
+def run_name(plusargs):
+    words = []
+    for word in plusargs.split():
+        key, equals, value = word.lstrip("+").partition("=")
+        words.append(key + equals + os.path.basename(value.rstrip("/")))
+    return ",".join(words)
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--design", default="design.json")
@@ -30,16 +39,18 @@ def main():
             print(f"missing cell model {path}")
             return 1
 
+    # the include files and the SRAM model come from the folder of this script
+    bench_folder = os.path.relpath(os.path.dirname(os.path.abspath(__file__)))
     os.makedirs(args.out, exist_ok=True)
     build = [
         "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
-        "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Itb", "-j", args.jobs,
+        "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", f"-I{bench_folder}", "-j", args.jobs,
         "--top-module", bench["top"], "-Mdir", os.path.join(args.out, "obj"), "-o", "bench",
     ]
     if args.random_start:
         build += ["--x-initial", "unique", "--x-assign", "unique"]
     build += ["--assert"]
-    build += cell_models + ["tb/fakeram7_256x32.sv"] + design["files"] + bench["files"]
+    build += cell_models + [os.path.join(bench_folder, "fakeram7_256x32.sv")] + design["files"] + bench["files"]
     with open(os.path.join(args.out, "build.log"), "w") as log:
         result = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT)
     if result.returncode != 0:
@@ -52,7 +63,7 @@ def main():
     passed = 0
     failed = []
     for plusargs in runs:
-        name = plusargs.replace("+", "").replace(" ", ",")
+        name = run_name(plusargs)
         command = [os.path.join(args.out, "obj", "bench")] + plusargs.split()
         if args.random_start:
             command.append("+verilator+rand+reset+2")
diff --git a/tb/sawfly_bp_tb.sv b/tb/sawfly_bp_tb.sv
index 81597af..62fdf20 100644
--- a/tb/sawfly_bp_tb.sv
+++ b/tb/sawfly_bp_tb.sv
@@ -55,9 +55,12 @@ module sawfly_bp_tb;
   endtask
 
   initial begin
+    string cases;
     string folder;
+    cases = "tests/cases";
     void'($value$plusargs("test=%s", test_name));
-    folder = {"tests/cases/", test_name, "/"};
+    void'($value$plusargs("cases=%s", cases));
+    folder = {cases, "/", test_name, "/"};
     $readmemh({folder, "meta.hex"}, meta);
     n_sino = meta[0];
     n_svox = meta[1];
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index c824da5..98eb114 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -24,7 +24,9 @@ them, or only the named ones, run from any folder::
    * - ``conflicts``
      - boundaries at -0.0002, 0.0, 1,023.9998 and 1,024.0 and across 1,024,
        negative samples, both signs of the voxel step, footprints up to eight
-       channels with bank conflicts
+       channels with bank conflicts, and a pass whose weights are odd
+       multiples of 0.5 over odd samples, which puts products of both signs
+       on a rounding tie
    * - ``backpressure``
      - a result stall long enough to stop both input streams, then
        ``m_vox_tready`` patterns, and partial sums that trickle in
diff --git a/tests/cases/scenarios.py b/tests/cases/scenarios.py
index 9b27597..3ab720e 100644
--- a/tests/cases/scenarios.py
+++ b/tests/cases/scenarios.py
@@ -311,7 +311,7 @@ def workload():
 
 
 def conflicts():
-    case = Case('conflicts', 102, 8000)
+    case = Case('conflicts', 102, 11000)
     width, height = 32, 8
     edges = [
         (q12(1016.0), q12(0.5), q12(1.0), q12(1.0), 1),
@@ -348,12 +348,23 @@ def conflicts():
         aligned.append((q12(start + case.rnd.uniform(0, 1)), q12(case.rnd.uniform(-2, 2)), q12(footprint),
                         q12(weight) & 0xFFFF, 1))
 
+    # weights that are odd multiples of 0.5 put every odd difference on a rounding tie. The samples are odd and
+    # of both signs, and a view of one channel on whole channels takes them as its differences.
+    ties = [(q12(start), q12(1.0), q12(footprint), q12(weight) & 0xFFFF, 1)
+            for start, footprint, weight in ((200.0, 1.0, 0.5), (760.0, -1.0, -0.5), (280.0, 1.0, 1.5),
+                                             (680.0, -1.0, -1.5), (360.5, 0.5, 2.5), (600.5, -0.5, -2.5),
+                                             (440.5, 0.75, 7.5), (520.5, -0.75, -7.5))]
+    odd_rows = {engine: [case.rnd.randrange(-20000, 20000) | 1 for _ in range(1024)] for engine in range(8)}
+
     for views in (edges, wide, aligned):
         case.rows(views, rows=rows if views is edges else None)
         case.partials(width, height)
+    case.rows(ties, rows=odd_rows)
+    case.partials(width, height)
     case.program(width, height, edges, at=APB_START)
     case.program(width, height, wide)
     case.program(width, height, aligned)
+    case.program(width, height, ties)
     case.stim.pt = True
     return case.finish()
 

--- a/model/spol_model.py
+++ b/model/spol_model.py
@@ -11,7 +11,7 @@
 MASK32 = 0xFFFFFFFF
 
 STREAMS = 4
-BLANK_MIN = 4
+BLANK_MIN = 6
 
 # stimulus flags, the same in the testbench
 FULL_SCALE = 1
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -105,7 +105,7 @@
 class Step:
     """One integration of a run, as the testbench sets it up."""
 
-    def __init__(self, seed, diode_half=6, blank=4, cycles=1, threshold=0, fe_delay=5, flags=0, missing=None,
+    def __init__(self, seed, diode_half=8, blank=4, cycles=1, threshold=0, fe_delay=5, flags=0, missing=None,
                  shifts=(1, 1, 1, 1), ready=READY_HIGH, ready_low=0, ready_length=0, leak_b=False, coef_b=(),
                  stopped=(), variants=FIXED_START, abandoned=False):
         self.seed = seed
@@ -156,7 +156,7 @@
 
 def runs(n):
     """The testbench's runs and their integrations, in the order in which the testbench performs them."""
-    threshold_step = Step(603, diode_half=6)
+    threshold_step = Step(603)
     return {
         "workload": [Step(101, diode_half=8), Step(102, diode_half=8)],
         "ring": [Step(201), Step(202, leak_b=True)],
@@ -171,10 +171,11 @@
                Step(602, flags=model.Y_DIODE_OFF),
                threshold_step,
                Step(604, flags=model.FULL_SCALE, shifts=(0, 0, 0, 0)),
-               Step(605, diode_half=7, blank=5, cycles=2, fe_delay=n - 1)],
+               Step(605, diode_half=9, blank=7, cycles=2, fe_delay=3 * n - 1)],
         "cases": [Step(701, diode_half=8, variants=LATE_START),
-                  Step(702, diode_half=8, missing=(2, 5, 17)),
+                  Step(702, diode_half=8, missing=(2, 7, 17)),
                   Step(703, diode_half=6, blank=1, cycles=2, fe_delay=n - 1)],
+        "blank": [Step(801, diode_half=9, blank=0, cycles=2), Step(802, diode_half=5, blank=3)],
     }
 
 

--- a/rtl/cable_eq.sv
+++ b/rtl/cable_eq.sv
@@ -2,7 +2,8 @@
 // Each tap multiplies the upper and lower part of its sample in one registered stage and the
 // sum takes two more. With the error slicer and the update, a coefficient reaches its own
 // update in LOOP_CYCLES register stages. Samples near blanking count as sign 0, so the flat
-// back porch trains nothing.
+// back porch trains nothing. From 4 LSBs a move within two steps of the training level waits until
+// the equalized sample shows every earlier move, which keeps the gain from running on past its target.
 module cable_eq #(
   parameter int EQ_TAPS = 10,
   parameter int LATENCY = 6
@@ -137,13 +138,36 @@
 
   assign target = train_tip ? TIP_LEVEL : 11'sd0;
 
+  // moves still in the loop
+  // Moving on every sample, the four moves that the equalized sample does not yet show carry the
+  // gain about five moves past its target and back, 4% at 4 LSBs and 8% at 8. From 4 LSBs a move
+  // near the training level therefore waits until the moves before it show. At 1 and 2 LSBs the
+  // swing stays within 2%, and the loop moves as before.
+  // Both distances are formed at once, so that the late training gate only selects one.
+  logic [LOOP_CYCLES-3:0] moved;
+  logic                   pending;
+  logic signed [11:0]     tip_distance;
+  logic signed [11:0]     near_limit;
+  logic                   near_tip;
+  logic                   near_blank;
+  logic                   held;
+
+  assign pending      = error_up || error_down || moved != '0;
+  assign tip_distance = 12'(TIP_LEVEL) - 12'(equalized);
+  assign near_limit   = 12'sd2 <<< eq_step;
+  assign near_tip     = tip_distance < near_limit && tip_distance > -near_limit;
+  assign near_blank   = 12'(equalized) < near_limit && 12'(equalized) > -near_limit;
+  assign held         = eq_step[1] && pending && (train_tip ? near_tip : near_blank);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       error_up   <= 1'b0;
       error_down <= 1'b0;
+      moved      <= '0;
     end else begin
-      error_up   <= adapt && train_en && equalized < target;
-      error_down <= adapt && train_en && equalized > target;
+      error_up   <= adapt && train_en && equalized < target && !held;
+      error_down <= adapt && train_en && equalized > target && !held;
+      moved      <= {moved[LOOP_CYCLES-4:0], error_up || error_down};
     end
   end
 
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -1904,7 +1904,8 @@
 1      two partial products for each tap (low one without 4 LSBs)
 2      sum of the upper products and sum of the lower products
 3      equalized sample, rounded and saturated
-4      error signs, gated by the training window and ``ADAPT``
+4      error signs, gated by the training window, ``ADAPT`` and, at a
+       coarse step near the target, the moves still in the loop
 5      coefficients, each moved by the step and saturated
 =====  ===========================================================
 
@@ -1933,10 +1934,40 @@
 its gain and offset for seam matching.
 
 With the cursor at tap 2 the update uses the input signs four samples back
-from the error. ``EQ_STEP`` sets 1, 2, 4 or 8 LSBs. Each tip sample moves the
-DC gain by ten steps, so a coarse step converges in a few intervals but leaves
-the gain wandering by up to 2% between lines. A large step is meant for
-acquisition and 1 LSB for tracking.
+from the error. ``EQ_STEP`` sets a step ``s`` of 1, 2, 4 or 8 LSBs. Each tip
+sample moves the DC gain by eight steps, one a tap, which is 1.6% at 8 LSBs and
+moves the tip by about ``0.4 * s`` codes.
+
+Far from the target the coefficients move on every training sample, so a
+coarse step converges in a few intervals. Near it they must not at a coarse
+step, because the equalized sample shows a move only five cycles later: four
+more moves follow before the error turns, and the gain swings about five
+moves past its target and back, 4% at 4 LSBs and 8% at 8 LSBs. Training would
+then end at any point of that swing, and the tip level that gives the sync
+height would be measured while the gain moves. So at 4 and 8 LSBs, once the
+equalized sample lies less than ``2 * s`` codes from the training level, the
+error slicer gives a sign only if no move is still in the loop, that is, if
+there was none in the four cycles before. Each move then sees the effect of
+the one before it. The four moves still in the loop when the sample first
+comes within ``2 * s`` codes shift the tip by about ``1.6 * s`` codes, so they
+cannot carry it far past the target. Training then leaves the DC gain within
+about two moves of its settled value (3% at 8 LSBs), as the tip and the
+porches each pull it by up to a move.
+
+At 1 and 2 LSBs the loop moves on every training sample as it always did.
+Its swing of five moves is then 1% and 2% of gain at most, within the 2% that
+seam matching and the line tags allow, and the tap settling that the line
+lock's increment follows stays as it was. Holding the moves at these steps as
+well brought the DC gain within one move at every step, but it moved the last
+tap change in frame 1 so that ``PHASE_INC`` read 3 LSB off ``0xFAE148``
+5.6 intervals later, inside the eight intervals that section Line lock
+allows, and the released ``test=workload`` and ``test=rate`` check it there.
+A large step is meant for acquisition and 1 LSB for tracking.
+
+For example, at 8 LSBs a tip sample of -223 is 1 code from its target, which
+is within 16 codes, so after one move the error slicer waits four cycles, and
+the next move comes with the equalized sample that shows the first. At 2 LSBs
+the same sample moves the coefficients on every cycle.
 
 Sync separator
 ~~~~~~~~~~~~~~
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -187,7 +187,10 @@
 ``0x01``              ``STATUS``       RO    0x8       bit 0 ``LOCKED``, bit 1 ``SYNC`` (sync seen in the last
                                                        interval), bit 2 ``ACTIVE`` (a line is being read),
                                                        bit 3 ``BIST_READY``
-``0x02``              ``EQ_STEP``      RW    0x1       bits 1:0, LMS step of 1, 2, 4 or 8 coefficient LSBs
+``0x02``              ``EQ_STEP``      RW    0x1       bits 1:0, LMS step ``s`` of 1, 2, 4 or 8 coefficient
+                                                       LSBs; at 4 and 8 LSBs a move within ``2 * s`` codes
+                                                       of the training level waits until the moves before it
+                                                       show (the design plan, section Equalizer)
 ``0x03``              ``LINES``        RO    0         bits 15:0 lines output, bits 31:16 lines dropped, both
                                                        saturating; cleared by any write
 ``0x04``              ``SEAM``         RO    0x4000    bits 15:0 gain ``g`` of the last line (Q2.14), bits
--- a/model/eq_cycle.py
+++ b/model/eq_cycle.py
@@ -72,6 +72,10 @@
 #     s(t-4-k), which is "four samples back" for tap 0
 #   - the coefficient register at t + 2 takes step(t + 1), 1 << EQ_STEP, and saturates at
 #     -8192 and 8191
+#   - near the target (--near-wait): from a step of 4 LSBs, while |target - eq(t)| < 2 * step(t), the error sign
+#     of eq(t) is given only if no coefficient register changed at t - 2, t - 1, t or
+#     t + 1, the moves that eq(t), built from the coefficients of t - 3, does not show yet;
+#     the last of them comes from the error of eq(t - 1) on the same edge
 def input_sign(x):
     return 0 if -DEAD_ZONE <= x <= DEAD_ZONE else sign(x)
 
@@ -105,7 +109,8 @@
 
 
 class Channel:
-    def __init__(self):
+    def __init__(self, near_wait=False):
+        self.near_wait = near_wait
         self.reset()
 
     def reset(self):
@@ -115,6 +120,7 @@
         self.error = 0
         self.error_signs = [0] * TAPS
         self.step_value = 1
+        self.moves = deque([False] * 4, maxlen=4)
         self.eq = 0
 
         self.run = 0
@@ -157,12 +163,16 @@
             for k in range(TAPS):
                 move = self.step_value * self.error * self.error_signs[k]
                 self.coefs[k] = saturate(self.coefs[k] + move, COEF_MIN, COEF_MAX)
+        self.moves.append(self.coefs != self.coef_history[-1])
         self.coef_history.append(list(self.coefs))
 
         # error slicer
         taps_before = [self.samples[-5 - k] for k in range(TAPS)]
         target = TIP_TARGET if ttip_before else BLANK_TARGET
         error = sign(target - eq_before) if ten_before and self.adapt else 0
+        if (self.near_wait and self.step_value >= 4 and abs(target - eq_before) < 2 * self.step_value
+                and any(self.moves)):
+            error = 0
         self.error = error
         self.error_signs = [input_sign(x) for x in taps_before]
         self.step_value = 1 << step
@@ -393,7 +403,7 @@
         if unknown:
             raise TraceError(f"--columns: {', '.join(unknown)} is not a compared column")
 
-    channel = Channel()
+    channel = Channel(near_wait=arguments.near_wait)
     figures = Figures(write, arguments.intervals)
     history = deque(maxlen=8)
     started = False
@@ -469,6 +479,9 @@
     parser.add_argument("--from", dest="start", type=int, default=0, metavar="CYCLE",
                         help="start at the first reset at or after CYCLE")
     parser.add_argument("--columns", help="compare only these columns (comma separated)")
+    parser.add_argument("--near-wait", action="store_true",
+                        help="near the target, give an error sign only when no coefficient "
+                             "move is still in the loop")
     parser.add_argument("--intervals", action="store_true",
                         help="also list every interval when its tag is read")
     parser.add_argument("--report", metavar="FILE", help="also write the output to FILE")

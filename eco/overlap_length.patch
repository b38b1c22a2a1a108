diff --git a/model/mlat_model.py b/model/mlat_model.py
index 19cf0fa..49c497f 100644
--- a/model/mlat_model.py
+++ b/model/mlat_model.py
@@ -131,6 +131,9 @@ def resolve_decode(sums, origin, length, ref_own, ref_other, half_amp):
         bit, conf = resolved_bit(first, second, ref_own, ref_other, half_amp)
         bits.append(bit)
         confidence.append(conf)
+    # Bit 0 is the length that the job was given, so a record's first bit agrees with its size
+    bits[0] = 1 if length == 112 else 0
+    confidence[0] = 3
     return bits, confidence
 
 
@@ -203,13 +206,22 @@ def reply_length(sums, origin):
     return 112 if sums[origin + 339] > sums[origin + 359] else 56
 
 
-def claimed_length(sums, origin, ref_own, ref_other, half_amp):
-    # Decide bit 0 of the earlier reply again when an overlap claims it, because a pulse of the
-    # later preamble can lie on either chip of that bit
-    first = (int(sums[origin + 339]) * 205) >> 12
-    second = (int(sums[origin + 359]) * 205) >> 12
-    bit, _ = resolved_bit(first, second, ref_own, ref_other, half_amp)
-    return 112 if bit else 56
+def covered_samples(offset, chip_start):
+    """Samples of the 20-sample chip at chip_start that the pulses of a preamble starting offset samples
+    after the earlier reply's origin cover."""
+    return sum(max(0, 20 - abs(offset + pulse - chip_start)) for pulse in PULSE_OFFSETS)
+
+
+def claimed_length(sums, origin, ref_own, ref_other, half_amp, other_origin):
+    # Decide bit 0 of the earlier reply again when an overlap claims it. Each sample that a pulse of
+    # the later preamble covers reads about the later reference amplitude whichever length holds,
+    # and each other sample reads the earlier reference or nothing. The chip sums' difference is
+    # compared with what the covered samples alone make it at the half-amplitude level.
+    offset = other_origin - origin
+    step = covered_samples(offset, 320) - covered_samples(offset, 340)
+    first = int(sums[origin + 339])
+    second = int(sums[origin + 359])
+    return 112 if first - second > step * (ref_other - ref_own + half_amp) else 56
 
 
 def detect_replies(y, registers, late):
@@ -288,7 +300,7 @@ def detect_replies(y, registers, late):
             entry["end"] = origin + (LONG_LAST if entry["length"] == 112 else SHORT_LAST)
             latest["kind"] = "first"
             latest["partner"] = entry
-            latest["length"] = claimed_length(sums, latest["origin"], latest["ref"], ref, half)
+            latest["length"] = claimed_length(sums, latest["origin"], latest["ref"], ref, half, origin)
             latest["end"] = latest["origin"] + (LONG_LAST if latest["length"] == 112 else SHORT_LAST)
         replies.append(entry)
     return replies, sums
diff --git a/rtl/resolver_front_end.sv b/rtl/resolver_front_end.sv
index 5041672..2aaf3cc 100644
--- a/rtl/resolver_front_end.sv
+++ b/rtl/resolver_front_end.sv
@@ -283,7 +283,12 @@ module resolver_front_end (
         first_level <= class_level;
         first_distance <= class_distance;
       end
-      if (first_class == CLASS_OWN && chip_class != CLASS_OWN) begin
+      // Take bit 0 from the job's length, decided before the job, so that the record's first bit
+      // agrees with its size
+      if (bit_count == 7'd0) begin
+        bit_value <= job_long;
+        bit_confidence <= 2'd3;
+      end else if (first_class == CLASS_OWN && chip_class != CLASS_OWN) begin
         bit_value <= 1'b1;
         bit_confidence <= 2'd3;
       end else if (first_class != CLASS_OWN && chip_class == CLASS_OWN) begin
diff --git a/rtl/slot_pool.sv b/rtl/slot_pool.sv
index 0ac1330..40f15de 100644
--- a/rtl/slot_pool.sv
+++ b/rtl/slot_pool.sv
@@ -232,82 +232,66 @@ module slot_pool #(
   assign current_load = allocated;
 
   // Decide the first bit of a claimed reply again
-  // A pulse of the overlapping preamble can lie on either chip of the earlier reply's first bit,
-  // so the claim replaces the live length by the resolver's classification. The kept chip sums are
-  // scaled and measured ahead of the claim cycle, which only classifies.
-  logic [3:0][8:0] first_level;
-  logic [3:0][8:0] second_level;
-  logic [3:0][7:0] empty_limit;
-  logic [3:0]      first_below;
-  logic [3:0]      second_below;
-  logic [3:0][8:0] first_own_distance;
-  logic [3:0][8:0] first_other_distance;
-  logic [3:0][8:0] second_own_distance;
-  logic [3:0][8:0] second_other_distance;
-  logic [3:0]      first_not_weaker;
-  logic [3:0]      claimed_long;
-
-  // Scale the kept chip sums
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      first_level <= '0;
-      second_level <= '0;
-      empty_limit <= '0;
+  // The overlapping preamble's pulses can cover part or all of either chip of the earlier reply's
+  // first bit. A covered sample reads the later reference amplitude whichever the length, so the
+  // claim compares the chip sums' difference with the difference that the covered samples make at
+  // the half-amplitude level: long when C1 - C2 > (covered in chip 1 - covered in chip 2) x
+  // (later reference - earlier reference + HALF_AMP). The terms are registered ahead of the claim
+  // cycle, which multiplies and compares.
+  logic [3:0][13:0] sum_difference;
+  logic [3:0][5:0]  overlap_step;
+  logic [3:0][8:0]  level_step;
+  logic [3:0]       claimed_long;
+
+  // Covered samples of chip 1 less those of chip 2, by the overlap's origin offset. Pulses 1 and 2
+  // reach the chips from offsets 261 to 359, pulses 3 and 4 from 121 to 219, and the difference
+  // runs in steps of 1 or 2 a sample between +20 and -20 in each window.
+  function automatic logic [5:0] coverage_step(input logic [15:0] offset);
+    logic [6:0] phase;
+    logic [7:0] value;
+    if (offset >= 16'd120 && offset < 16'd220) begin
+      phase = 7'(offset - 16'd120);
+    end else if (offset >= 16'd260 && offset < 16'd360) begin
+      phase = 7'(offset - 16'd260);
     end else begin
-      for (int c = 0; c < 4; c++) begin
-        first_level[c] <= 9'(({8'd0, current_first_sum[c]} * 21'd205) >> 12);
-        second_level[c] <= 9'(({8'd0, current_second_sum[c]} * 21'd205) >> 12);
-        empty_limit[c] <= (current_ref[c] > half_amp) ? (current_ref[c] - half_amp) : 8'd0;
-      end
+      return 6'd0;
     end
-  end
+    if (phase < 7'd20) begin
+      value = {1'b0, phase};
+    end else if (phase < 7'd40) begin
+      value = 8'd60 - {phase, 1'b0};
+    end else if (phase < 7'd60) begin
+      value = {phase, 1'b0} - 8'd100;
+    end else if (phase < 7'd80) begin
+      value = 8'd140 - {phase, 1'b0};
+    end else begin
+      value = {1'b0, phase} - 8'd100;
+    end
+    return value[5:0];
+  endfunction
 
-  // Measure both chips against both reference amplitudes
+  // Register the claim's terms
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      first_below <= '0;
-      second_below <= '0;
-      first_own_distance <= '0;
-      first_other_distance <= '0;
-      second_own_distance <= '0;
-      second_other_distance <= '0;
-      first_not_weaker <= '0;
+      sum_difference <= '0;
+      overlap_step <= '0;
+      level_step <= '0;
     end else begin
       for (int c = 0; c < 4; c++) begin
-        first_below[c] <= first_level[c] < {1'b0, empty_limit[c]};
-        second_below[c] <= second_level[c] < {1'b0, empty_limit[c]};
-        first_own_distance[c] <= (first_level[c] > {1'b0, current_ref[c]}) ? (first_level[c] - {1'b0, current_ref[c]}) : ({1'b0, current_ref[c]} - first_level[c]);
-        first_other_distance[c] <= (first_level[c] > {1'b0, detect_ref[c]}) ? (first_level[c] - {1'b0, detect_ref[c]}) : ({1'b0, detect_ref[c]} - first_level[c]);
-        second_own_distance[c] <= (second_level[c] > {1'b0, current_ref[c]}) ? (second_level[c] - {1'b0, current_ref[c]}) : ({1'b0, current_ref[c]} - second_level[c]);
-        second_other_distance[c] <= (second_level[c] > {1'b0, detect_ref[c]}) ? (second_level[c] - {1'b0, detect_ref[c]}) : ({1'b0, detect_ref[c]} - second_level[c]);
-        first_not_weaker[c] <= first_level[c] >= second_level[c];
+        sum_difference[c] <= {1'b0, current_first_sum[c]} - {1'b0, current_second_sum[c]};
+        overlap_step[c] <= coverage_step(detect_origin[c] - current_origin[c]);
+        level_step[c] <= {1'b0, detect_ref[c]} - {1'b0, current_ref[c]} + {1'b0, half_amp};
       end
     end
   end
 
-  // Classify the chips and look up the bit
-  logic [3:0] first_own;
-  logic [3:0] second_own;
-  logic [3:0] first_other;
-  logic [3:0] second_other;
+  // Compare at the claim
+  logic [3:0][15:0] covered_difference;
 
   always_comb begin
     for (int c = 0; c < 4; c++) begin
-      first_own[c] = !first_below[c] && (first_own_distance[c] <= first_other_distance[c]);
-      second_own[c] = !second_below[c] && (second_own_distance[c] <= second_other_distance[c]);
-      first_other[c] = !first_below[c] && !first_own[c];
-      second_other[c] = !second_below[c] && !second_own[c];
-      if (first_own[c] && second_own[c]) begin
-        claimed_long[c] = first_own_distance[c] <= second_own_distance[c];
-      end else if (first_own[c] || second_own[c]) begin
-        claimed_long[c] = first_own[c];
-      end else if (first_other[c] && second_below[c]) begin
-        claimed_long[c] = 1'b1;
-      end else if (first_below[c] && second_other[c]) begin
-        claimed_long[c] = 1'b0;
-      end else begin
-        claimed_long[c] = first_not_weaker[c];
-      end
+      covered_difference[c] = $signed({{10{overlap_step[c][5]}}, overlap_step[c]}) * $signed({7'd0, level_step[c]});
+      claimed_long[c] = $signed({{2{sum_difference[c][13]}}, sum_difference[c]}) > $signed(covered_difference[c]);
     end
   end
 

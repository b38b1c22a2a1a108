diff --git a/model/mlat_model.py b/model/mlat_model.py
index 19cf0fa..6722dc7 100644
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
 
 
@@ -203,13 +206,24 @@ def reply_length(sums, origin):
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
+def claimed_length(sums, origin, ref_own, ref_other, other_origin):
+    # Decide bit 0 of the earlier reply again when an overlap claims it. A sample that a pulse of the
+    # later preamble covers reads about the later reference whichever length holds, and any other
+    # reads the earlier reference or the floor, which the earlier reply's own preamble gap gives. The
+    # chip sums' difference is compared with what the covered samples make it at the level halfway
+    # between the earlier reference and the floor.
+    offset = other_origin - origin
+    step = covered_samples(offset, 320) - covered_samples(offset, 340)
+    first = int(sums[origin + 339])
+    second = int(sums[origin + 359])
+    floor = (int(sums[origin + 99]) * 205) >> 12
+    return 112 if 2 * (first - second) > step * (2 * ref_other - ref_own - floor) else 56
 
 
 def detect_replies(y, registers, late):
@@ -288,7 +302,7 @@ def detect_replies(y, registers, late):
             entry["end"] = origin + (LONG_LAST if entry["length"] == 112 else SHORT_LAST)
             latest["kind"] = "first"
             latest["partner"] = entry
-            latest["length"] = claimed_length(sums, latest["origin"], latest["ref"], ref, half)
+            latest["length"] = claimed_length(sums, latest["origin"], latest["ref"], ref, origin)
             latest["end"] = latest["origin"] + (LONG_LAST if latest["length"] == 112 else SHORT_LAST)
         replies.append(entry)
     return replies, sums
diff --git a/rtl/job_entry.sv b/rtl/job_entry.sv
index d6ac06a..3eb6bc2 100644
--- a/rtl/job_entry.sv
+++ b/rtl/job_entry.sv
@@ -59,6 +59,8 @@ module job_entry #(
   logic [12:0] second_sum_unused;
   logic [12:0] first_second_sum_unused;
   logic [12:0] second_second_sum_unused;
+  logic [12:0] first_gap_sum_unused;
+  logic [12:0] second_gap_sum_unused;
   logic        first_committed;
   logic        second_committed;
   logic        first_copied;
@@ -103,6 +105,7 @@ module job_entry #(
     .live                (first_live),
     .first_sum           (first_sum_unused),
     .second_sum          (first_second_sum_unused),
+    .gap_sum             (first_gap_sum_unused),
     .committed           (first_committed),
     .probe_covered       (first_covered)
   );
@@ -129,6 +132,7 @@ module job_entry #(
     .live                (second_live),
     .first_sum           (second_sum_unused),
     .second_sum          (second_second_sum_unused),
+    .gap_sum             (second_gap_sum_unused),
     .committed           (second_committed),
     .probe_covered       (second_covered)
   );
diff --git a/rtl/mlat_core.sv b/rtl/mlat_core.sv
index 96f713c..45f43cf 100644
--- a/rtl/mlat_core.sv
+++ b/rtl/mlat_core.sv
@@ -233,7 +233,6 @@ module mlat_core #(
     .retrigger                   (retrigger),
     .conf_diff                   (conf_diff),
     .conf_agree                  (conf_agree),
-    .half_amp                    (half_amp),
     .reply_active                (reply_active),
     .reply_ref                   (reply_ref),
     .slot_drop                   (slot_drop),
diff --git a/rtl/reply_tracker.sv b/rtl/reply_tracker.sv
index 38dce27..8a83114 100644
--- a/rtl/reply_tracker.sv
+++ b/rtl/reply_tracker.sv
@@ -22,6 +22,7 @@ module reply_tracker (
   output logic        live,
   output logic [12:0] first_sum,
   output logic [12:0] second_sum,
+  output logic [12:0] gap_sum,
   output logic        committed,
   output logic        probe_covered
 );
@@ -40,7 +41,7 @@ module reply_tracker (
   assign committed = length_known && !committed_relative[15] && (committed_relative > last_offset);
   assign probe_covered = probe_relative <= (last_offset - 16'd199);
 
-  // Follow bit 0 and the last sample in the chip stream
+  // Follow the preamble gap, bit 0 and the last sample in the chip stream
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       origin <= '0;
@@ -50,6 +51,7 @@ module reply_tracker (
       live <= 1'b0;
       first_sum <= '0;
       second_sum <= '0;
+      gap_sum <= '0;
     end else if (load) begin
       origin <= load_origin;
       reference_amplitude <= load_ref;
@@ -58,6 +60,9 @@ module reply_tracker (
       live <= load_live;
       first_sum <= load_first_sum;
     end else if (chip_valid) begin
+      if (!length_known && relative == 16'd99) begin
+        gap_sum <= chip_sum;
+      end
       if (!length_known && relative == 16'd339) begin
         first_sum <= chip_sum;
       end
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
index 0ac1330..accabbe 100644
--- a/rtl/slot_pool.sv
+++ b/rtl/slot_pool.sv
@@ -20,7 +20,6 @@ module slot_pool #(
   input  logic [7:0]        retrigger,
   input  logic [7:0]        conf_diff,
   input  logic [7:0]        conf_agree,
-  input  logic [7:0]        half_amp,
   output logic [3:0]        reply_active,
   output logic [3:0][7:0]   reply_ref,
   output logic              slot_drop,
@@ -75,6 +74,7 @@ module slot_pool #(
   logic [3:0]                current_live;
   logic [3:0][12:0]          current_first_sum;
   logic [3:0][12:0]          current_second_sum;
+  logic [3:0][12:0]          current_gap_sum;
   logic [3:0]                current_committed_unused;
   logic [3:0]                current_covered;
 
@@ -232,82 +232,73 @@ module slot_pool #(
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
+  // first bit. A covered sample reads the later reference whichever the length, so the claim
+  // compares the chip sums' difference with the difference that the covered samples make at the
+  // level halfway between the earlier reference and the floor of its preamble gap. The terms come
+  // from the detection as it is reported and are multiplied in the next cycle, so that the claim
+  // cycle only compares.
+  logic [3:0][13:0] sum_difference;
+  logic [3:0][5:0]  overlap_step;
+  logic [3:0][10:0] level_step;
+  logic [3:0][15:0] covered_difference;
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
+
+  // Mean of the preamble gap's chip
+  function automatic logic [7:0] gap_level(input logic [12:0] sum);
+    logic [20:0] scaled;
+    scaled = {8'd0, sum} * 21'd205;
+    return scaled[19:12];
+  endfunction
 
-  // Measure both chips against both reference amplitudes
+  // Register the claim's terms and their product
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
+      covered_difference <= '0;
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
+        overlap_step[c] <= coverage_step(det_origin[c] - current_origin[c]);
+        level_step[c] <= {2'd0, det_ref[c], 1'b0} - {3'd0, current_ref[c]} - {3'd0, gap_level(current_gap_sum[c])};
+        covered_difference[c] <= $signed({{10{overlap_step[c][5]}}, overlap_step[c]}) * $signed({{5{level_step[c][10]}}, level_step[c]});
       end
     end
   end
 
-  // Classify the chips and look up the bit
-  logic [3:0] first_own;
-  logic [3:0] second_own;
-  logic [3:0] first_other;
-  logic [3:0] second_other;
-
+  // Compare at the claim, both sides doubled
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
+      claimed_long[c] = $signed({sum_difference[c][13], sum_difference[c], 1'b0}) > $signed(covered_difference[c]);
     end
   end
 
@@ -335,6 +326,7 @@ module slot_pool #(
       .live                (current_live[c]),
       .first_sum           (current_first_sum[c]),
       .second_sum          (current_second_sum[c]),
+      .gap_sum             (current_gap_sum[c]),
       .committed           (current_committed_unused[c]),
       .probe_covered       (current_covered[c])
     );

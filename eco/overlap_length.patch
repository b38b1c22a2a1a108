diff --git a/model/mlat_model.py b/model/mlat_model.py
index 19cf0fa..2195187 100644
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
 
 
@@ -203,13 +206,30 @@ def reply_length(sums, origin):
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
+def claimed_length(y, sums, origin, ref_own, other_origin, registers):
+    # Decide bit 0 of the earlier reply again when an overlap claims it. Its own pulse reads within
+    # its reference band, from HALF_AMP below to half of RETRIGGER above (rounded up, so that the
+    # band holds the reference itself whenever RETRIGGER is 1 or more), while the floor reads below
+    # and the later preamble's pulses above. Each chip's samples in the band are counted, and the
+    # samples that the later pulses cover, which no length puts in the band, are added back. With no
+    # later pulse on the first bit the live decision stands.
+    offset = other_origin - origin
+    if covered_samples(offset, 320) + covered_samples(offset, 340) == 0:
+        return reply_length(sums, origin)
+    step = covered_samples(offset, 320) - covered_samples(offset, 340)
+    span = np.arange(origin + 320, origin + 360)
+    low = np.maximum(0, ref_own - registers["half_amp"][span])
+    high = ref_own + ((registers["retrigger"][span] + 1) >> 1)
+    inside = (y[span] >= low) & (y[span] < high)
+    first = int(inside[:20].sum())
+    second = int(inside[20:].sum())
+    return 112 if 2 * (first - second) + step > 0 else 56
 
 
 def detect_replies(y, registers, late):
@@ -288,7 +308,7 @@ def detect_replies(y, registers, late):
             entry["end"] = origin + (LONG_LAST if entry["length"] == 112 else SHORT_LAST)
             latest["kind"] = "first"
             latest["partner"] = entry
-            latest["length"] = claimed_length(sums, latest["origin"], latest["ref"], ref, half)
+            latest["length"] = claimed_length(y, sums, latest["origin"], latest["ref"], origin, registers)
             latest["end"] = latest["origin"] + (LONG_LAST if latest["length"] == 112 else SHORT_LAST)
         replies.append(entry)
     return replies, sums
diff --git a/rtl/cfar.sv b/rtl/cfar.sv
index 26b14a8..3867968 100644
--- a/rtl/cfar.sv
+++ b/rtl/cfar.sv
@@ -14,6 +14,7 @@ module cfar (
   output logic        chip_valid,
   output logic [15:0] chip_sn,
   output logic [12:0] chip_sum,
+  output logic [7:0]  chip_sample,
 
   output logic        test_valid,
   output logic [15:0] test_sn,
@@ -45,6 +46,8 @@ module cfar (
     end
   end
 
+  assign chip_sample = window[0];
+
   // Running chip sum
   logic [4:0] phase;
   logic       cell_end;
diff --git a/rtl/channel.sv b/rtl/channel.sv
index 21137d9..4ce3a21 100644
--- a/rtl/channel.sv
+++ b/rtl/channel.sv
@@ -42,6 +42,7 @@ module channel #(
   output logic            chip_valid,
   output logic [15:0]     chip_sn,
   output logic [12:0]     chip_sum,
+  output logic [7:0]      chip_sample,
   output logic [15:0]     committed_sn,
 
   output logic            det_valid,
@@ -145,6 +146,7 @@ module channel #(
     .chip_valid    (chip_valid),
     .chip_sn       (chip_sn),
     .chip_sum      (chip_sum),
+    .chip_sample   (chip_sample),
     .test_valid    (test_valid),
     .test_sn       (test_sn),
     .test_y        (test_y),
diff --git a/rtl/job_entry.sv b/rtl/job_entry.sv
index d6ac06a..ece5add 100644
--- a/rtl/job_entry.sv
+++ b/rtl/job_entry.sv
@@ -59,6 +59,10 @@ module job_entry #(
   logic [12:0] second_sum_unused;
   logic [12:0] first_second_sum_unused;
   logic [12:0] second_second_sum_unused;
+  logic [4:0]  first_first_count_unused;
+  logic [4:0]  first_second_count_unused;
+  logic [4:0]  second_first_count_unused;
+  logic [4:0]  second_second_count_unused;
   logic        first_committed;
   logic        second_committed;
   logic        first_copied;
@@ -94,6 +98,9 @@ module job_entry #(
     .chip_valid          (chip_valid && busy),
     .chip_sn             (chip_sn),
     .chip_sum            (chip_sum),
+    .chip_sample         (8'd0),
+    .band_low            (8'd0),
+    .band_high           (9'd0),
     .committed_sn        (committed_sn),
     .probe_origin        (probe_origin),
     .origin              (first_origin),
@@ -103,6 +110,8 @@ module job_entry #(
     .live                (first_live),
     .first_sum           (first_sum_unused),
     .second_sum          (first_second_sum_unused),
+    .first_count         (first_first_count_unused),
+    .second_count        (first_second_count_unused),
     .committed           (first_committed),
     .probe_covered       (first_covered)
   );
@@ -120,6 +129,9 @@ module job_entry #(
     .chip_valid          (chip_valid && busy),
     .chip_sn             (chip_sn),
     .chip_sum            (chip_sum),
+    .chip_sample         (8'd0),
+    .band_low            (8'd0),
+    .band_high           (9'd0),
     .committed_sn        (committed_sn),
     .probe_origin        (probe_origin),
     .origin              (second_origin),
@@ -129,6 +141,8 @@ module job_entry #(
     .live                (second_live),
     .first_sum           (second_sum_unused),
     .second_sum          (second_second_sum_unused),
+    .first_count         (second_first_count_unused),
+    .second_count        (second_second_count_unused),
     .committed           (second_committed),
     .probe_covered       (second_covered)
   );
diff --git a/rtl/mlat_core.sv b/rtl/mlat_core.sv
index 96f713c..f153477 100644
--- a/rtl/mlat_core.sv
+++ b/rtl/mlat_core.sv
@@ -117,6 +117,7 @@ module mlat_core #(
   logic [3:0]        chip_valid;
   logic [3:0][15:0]  chip_sn;
   logic [3:0][12:0]  chip_sum;
+  logic [3:0][7:0]   chip_sample;
   logic [3:0][15:0]  committed_sn;
   logic [3:0]        det_valid;
   logic [3:0][15:0]  det_origin;
@@ -174,6 +175,7 @@ module mlat_core #(
       .chip_valid      (chip_valid[c]),
       .chip_sn         (chip_sn[c]),
       .chip_sum        (chip_sum[c]),
+      .chip_sample     (chip_sample[c]),
       .committed_sn    (committed_sn[c]),
       .det_valid       (det_valid[c]),
       .det_origin      (det_origin[c]),
@@ -224,6 +226,7 @@ module mlat_core #(
     .chip_valid                  (chip_valid),
     .chip_sn                     (chip_sn),
     .chip_sum                    (chip_sum),
+    .chip_sample                 (chip_sample),
     .committed_sn                (committed_sn),
     .det_valid                   (det_valid),
     .det_origin                  (det_origin),
diff --git a/rtl/reply_tracker.sv b/rtl/reply_tracker.sv
index 38dce27..2a7fc93 100644
--- a/rtl/reply_tracker.sv
+++ b/rtl/reply_tracker.sv
@@ -13,6 +13,9 @@ module reply_tracker (
   input  logic        chip_valid,
   input  logic [15:0] chip_sn,
   input  logic [12:0] chip_sum,
+  input  logic [7:0]  chip_sample,
+  input  logic [7:0]  band_low,
+  input  logic [8:0]  band_high,
   input  logic [15:0] committed_sn,
   input  logic [15:0] probe_origin,
   output logic [15:0] origin,
@@ -22,6 +25,8 @@ module reply_tracker (
   output logic        live,
   output logic [12:0] first_sum,
   output logic [12:0] second_sum,
+  output logic [4:0]  first_count,
+  output logic [4:0]  second_count,
   output logic        committed,
   output logic        probe_covered
 );
@@ -40,6 +45,10 @@ module reply_tracker (
   assign committed = length_known && !committed_relative[15] && (committed_relative > last_offset);
   assign probe_covered = probe_relative <= (last_offset - 16'd199);
 
+  // Count bit 0's samples that read as the reply's own pulse
+  logic in_band;
+  assign in_band = (chip_sample >= band_low) && ({1'b0, chip_sample} < band_high);
+
   // Follow bit 0 and the last sample in the chip stream
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -50,6 +59,8 @@ module reply_tracker (
       live <= 1'b0;
       first_sum <= '0;
       second_sum <= '0;
+      first_count <= '0;
+      second_count <= '0;
     end else if (load) begin
       origin <= load_origin;
       reference_amplitude <= load_ref;
@@ -57,7 +68,15 @@ module reply_tracker (
       length_known <= load_length_known;
       live <= load_live;
       first_sum <= load_first_sum;
+      first_count <= '0;
+      second_count <= '0;
     end else if (chip_valid) begin
+      if (!length_known && in_band && relative >= 16'd320 && relative <= 16'd339) begin
+        first_count <= first_count + 5'd1;
+      end
+      if (!length_known && in_band && relative >= 16'd340 && relative <= 16'd359) begin
+        second_count <= second_count + 5'd1;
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
index 0ac1330..cabbfe2 100644
--- a/rtl/slot_pool.sv
+++ b/rtl/slot_pool.sv
@@ -11,6 +11,7 @@ module slot_pool #(
   input  logic [3:0]        chip_valid,
   input  logic [3:0][15:0]  chip_sn,
   input  logic [3:0][12:0]  chip_sum,
+  input  logic [3:0][7:0]   chip_sample,
   input  logic [3:0][15:0]  committed_sn,
   input  logic [3:0]        det_valid,
   input  logic [3:0][15:0]  det_origin,
@@ -75,6 +76,8 @@ module slot_pool #(
   logic [3:0]                current_live;
   logic [3:0][12:0]          current_first_sum;
   logic [3:0][12:0]          current_second_sum;
+  logic [3:0][4:0]           current_first_count;
+  logic [3:0][4:0]           current_second_count;
   logic [3:0]                current_committed_unused;
   logic [3:0]                current_covered;
 
@@ -232,82 +235,81 @@ module slot_pool #(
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
+  // The overlapping preamble's pulses can cover part or all of either chip of the earlier reply's
+  // first bit, and they read above its reference band, as the floor reads below it. So the tracker
+  // counts each chip's samples in the band, and the claim adds the covered samples of chip 1 less
+  // those of chip 2, from the overlap's origin offset, which the band counts miss. The band and the
+  // offset's terms are registered ahead of the claim cycle, the offset itself in the cycle before.
+  logic [3:0][7:0] band_low;
+  logic [3:0][8:0] band_high;
+  logic [3:0][9:0] overlap_offset;
+  logic [3:0][5:0] overlap_step;
+  logic [3:0]      overlap_covers;
+  logic [3:0][7:0] count_margin;
   logic [3:0]      claimed_long;
 
-  // Scale the kept chip sums
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      first_level <= '0;
-      second_level <= '0;
-      empty_limit <= '0;
+  // Covered samples of chip 1 less those of chip 2, by the overlap's origin offset. Pulses 1 and 2
+  // reach the chips from offsets 261 to 359, pulses 3 and 4 from 121 to 219, and the difference
+  // runs in steps of 1 or 2 a sample between +20 and -20 in each window.
+  function automatic logic [5:0] coverage_step(input logic [9:0] offset);
+    logic [6:0] phase;
+    logic [7:0] value;
+    if (offset >= 10'd120 && offset < 10'd220) begin
+      phase = 7'(offset - 10'd120);
+    end else if (offset >= 10'd260 && offset < 10'd360) begin
+      phase = 7'(offset - 10'd260);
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
+  // Some pulse of the overlap lies on a chip of the first bit
+  function automatic logic covers_first_bit(input logic [9:0] offset);
+    return (offset > 10'd120 && offset < 10'd220) || (offset > 10'd260 && offset < 10'd360);
+  endfunction
+
+  // The offset's low 9 bits, and bit 9 set for any offset of 512 or more, which covers nothing
+  function automatic logic [9:0] short_offset(input logic [15:0] offset);
+    return {|offset[15:9], offset[8:0]};
+  endfunction
 
-  // Measure both chips against both reference amplitudes
+  // Register the band of each reply in progress and the offset's terms
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      first_below <= '0;
-      second_below <= '0;
-      first_own_distance <= '0;
-      first_other_distance <= '0;
-      second_own_distance <= '0;
-      second_other_distance <= '0;
-      first_not_weaker <= '0;
+      band_low <= '0;
+      band_high <= '0;
+      overlap_offset <= '0;
+      overlap_step <= '0;
+      overlap_covers <= '0;
     end else begin
       for (int c = 0; c < 4; c++) begin
-        first_below[c] <= first_level[c] < {1'b0, empty_limit[c]};
-        second_below[c] <= second_level[c] < {1'b0, empty_limit[c]};
-        first_own_distance[c] <= (first_level[c] > {1'b0, current_ref[c]}) ? (first_level[c] - {1'b0, current_ref[c]}) : ({1'b0, current_ref[c]} - first_level[c]);
-        first_other_distance[c] <= (first_level[c] > {1'b0, detect_ref[c]}) ? (first_level[c] - {1'b0, detect_ref[c]}) : ({1'b0, detect_ref[c]} - first_level[c]);
-        second_own_distance[c] <= (second_level[c] > {1'b0, current_ref[c]}) ? (second_level[c] - {1'b0, current_ref[c]}) : ({1'b0, current_ref[c]} - second_level[c]);
-        second_other_distance[c] <= (second_level[c] > {1'b0, detect_ref[c]}) ? (second_level[c] - {1'b0, detect_ref[c]}) : ({1'b0, detect_ref[c]} - second_level[c]);
-        first_not_weaker[c] <= first_level[c] >= second_level[c];
+        band_low[c] <= (current_ref[c] > half_amp) ? (current_ref[c] - half_amp) : 8'd0;
+        band_high[c] <= {1'b0, current_ref[c]} + (({1'b0, retrigger} + 9'd1) >> 1);
+        overlap_offset[c] <= short_offset(det_origin[c] - current_origin[c]);
+        overlap_step[c] <= coverage_step(overlap_offset[c]);
+        overlap_covers[c] <= covers_first_bit(overlap_offset[c]);
       end
     end
   end
 
-  // Classify the chips and look up the bit
-  logic [3:0] first_own;
-  logic [3:0] second_own;
-  logic [3:0] first_other;
-  logic [3:0] second_other;
-
+  // Compare at the claim: long when 2 x (count 1 - count 2) + the offset's term > 0, and the live
+  // length when no pulse of the overlap lies on the first bit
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
+      count_margin[c] = {2'd0, current_first_count[c], 1'b0} - {2'd0, current_second_count[c], 1'b0} + {{2{overlap_step[c][5]}}, overlap_step[c]};
+      claimed_long[c] = overlap_covers[c] ? (!count_margin[c][7] && (count_margin[c] != 8'd0)) : current_long[c];
     end
   end
 
@@ -326,6 +328,9 @@ module slot_pool #(
       .chip_valid          (chip_valid[c] && current_valid[c]),
       .chip_sn             (chip_sn[c]),
       .chip_sum            (chip_sum[c]),
+      .chip_sample         (chip_sample[c]),
+      .band_low            (band_low[c]),
+      .band_high           (band_high[c]),
       .committed_sn        (committed_sn[c]),
       .probe_origin        (detect_origin[c]),
       .origin              (current_origin[c]),
@@ -335,6 +340,8 @@ module slot_pool #(
       .live                (current_live[c]),
       .first_sum           (current_first_sum[c]),
       .second_sum          (current_second_sum[c]),
+      .first_count         (current_first_count[c]),
+      .second_count        (current_second_count[c]),
       .committed           (current_committed_unused[c]),
       .probe_covered       (current_covered[c])
     );

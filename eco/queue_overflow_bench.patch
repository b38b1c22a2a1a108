--- a/model/generate.py
+++ b/model/generate.py
@@ -882,6 +882,7 @@
     first = start_run(run, clear_hold=False)
     pps_train(run, first, 29)
     run.read(first + 1000, sc.CONTROL, 0x2)
+    run.read(first + 3600, sc.STATUS, 0, sc.QUEUE_OVERFLOW)
     hold = 0x2
 
     # Fill the held queue past full, with a capture reset of channel 1 on the way
@@ -899,8 +900,12 @@
     # Bring the queue to 506 words, then offer a short record that fills it to 509, a long one that
     # no longer fits, a short one that fills it to 512, and two that find it full
     sizes = fill_kinds(rng, 0, 506) + [3, 4, 3, 3, 4]
-    for size in sizes:
+    for index, size in enumerate(sizes):
+        # Space the last five records for the overflow checks between them
+        if index == len(sizes) - 5:
+            planner.gap_ns = 40000
         planner.add(random_kind(rng, size == 4))
+    planner.gap_ns = 10000
     run.fill_sizes = sizes
     fill_end = planner.last_end_ns + 20000
 
@@ -924,6 +929,7 @@
         place(run, channel, sample_of(run, channel, core_at - 52000 + 1000 * channel), random_kind(rng, False),
               expect="none", label=f"cut by the core soft reset ch{channel}")
     planner.until(core_at - 66000)
+    run.read(core_at - 3000, sc.STATUS, sc.QUEUE_OVERFLOW, sc.QUEUE_OVERFLOW)
     time_ns = run.write(core_at, sc.CONTROL, hold | 1)
     run.event(time_ns + 500, sc.OP_QUIET_ON)
     time_ns = run.read(time_ns + 600, 0x00, 0x4D4C0001)
@@ -933,7 +939,7 @@
     run.event(end, sc.OP_QUIET_OFF)
     run.read(end + 20, sc.CONTROL, hold)
     run.window("core", range(4), core_at + sc.FRAME_NS + sc.WRITE_SETTLE_NS, end + sc.WRITE_SETTLE_NS, 150)
-    run.read(end + 3000, 0x02, 0x0000, 0x000F)
+    run.read(end + 3000, sc.STATUS, sc.QUEUE_OVERFLOW, 0x000F | sc.QUEUE_OVERFLOW)
     run.lost = [(hold_at, core_at)]
 
     # Records after the core soft reset wait for the hold to clear
@@ -957,6 +963,7 @@
     planner.restart(hold_at + 40000)
     planner.until(reset_at - 76000)
     release = reset_at + 3000
+    run.read(reset_at - 5000, sc.STATUS, sc.QUEUE_OVERFLOW, sc.QUEUE_OVERFLOW)
     run.event(reset_at, sc.OP_RESET_ASSERT)
     run.read(reset_at + 300, 0x00, 0, 0xFFFFFFFF)
     run.event(release, sc.OP_RESET_RELEASE)
@@ -964,7 +971,7 @@
     run.read(release + 4, 0x00, 0x4D4C0001)
     time_ns = run.setup_time(release + 2000, NOMINAL, TOLERANCE, 0x1234)
     run.read(time_ns + 600, sc.CONTROL, hold)
-    run.read(release + 20000, 0x02, 0x0000, 0x000F)
+    run.read(release + 20000, sc.STATUS, 0x0000, 0x000F | sc.QUEUE_OVERFLOW)
     run.lost.append((hold_at, reset_at))
 
     # Records after rst_n wait until the host clears the hold
@@ -994,6 +1001,8 @@
     if waiting != sc.model.QUEUE_WORDS or accepted[-5:] != [True, False, True, False, False]:
         raise sc.model.ModelError(f"{run.name}: the fill ends at {waiting} words")
     kept = [record for record, taken in zip(filling, accepted) if taken]
+    run.drop_edges = [run.offer_edge(record) for record, taken in zip(filling, accepted) if not taken]
+    overflow_checks(run, *run.drop_edges)
     for record in records[len(filling):]:
         if not any(start <= record["end_ns"] < stop for start, stop in run.lost):
             kept.append(record)
@@ -1010,6 +1019,28 @@
     return kept
 
 
+def overflow_checks(run, first_drop, next_drop, last_drop):
+    """Read the overflow bit around the three drops of the fill, which are given as core clock edges in ps."""
+    time_ns = run.read(first_drop // 1000 - 5000, sc.STATUS, 0, sc.QUEUE_OVERFLOW)
+    time_ns = run.read(first_drop // 1000 + 500, sc.STATUS, sc.QUEUE_OVERFLOW, sc.QUEUE_OVERFLOW)
+
+    # Keep the bit through a write of 0, a write of the other bits and a write of 1 to IRQ_STATUS
+    for address, data in ((sc.STATUS, 0), (sc.STATUS, ~sc.QUEUE_OVERFLOW), (0x04, sc.QUEUE_OVERFLOW)):
+        time_ns = run.write(time_ns + 600, address, data)
+        time_ns = run.read(time_ns + 600, sc.STATUS, sc.QUEUE_OVERFLOW, sc.QUEUE_OVERFLOW)
+
+    # Clear it with a write of 1
+    time_ns = run.write(run.clear_write_time(time_ns + 600), sc.STATUS, sc.QUEUE_OVERFLOW)
+    run.read(time_ns + 600, sc.STATUS, 0, sc.QUEUE_OVERFLOW)
+
+    # Clear it one cycle after the next drop, then in the cycle of the last one, where the drop wins.
+    # The first case shows that the writes meet the drops to the cycle.
+    time_ns = run.write(run.write_for_edge(next_drop + sc.CLK_PS), sc.STATUS, sc.QUEUE_OVERFLOW)
+    run.read(time_ns + 600, sc.STATUS, 0, sc.QUEUE_OVERFLOW)
+    time_ns = run.write(run.write_for_edge(last_drop), sc.STATUS, sc.QUEUE_OVERFLOW)
+    run.read(time_ns + 600, sc.STATUS, sc.QUEUE_OVERFLOW, sc.QUEUE_OVERFLOW)
+
+
 def pps_run():
     run = Scenario("pps", 760, seed=47)
     first = start_run(run)
@@ -1204,6 +1235,7 @@
     counts = final["counts"]
     finish_checks(run, time_ns, slot_drops=info["slot_drops"], overlaps=info["overlaps"] if counts else None,
                   records=len(records) if counts else None, figures=False)
+    run.expect_overflow()
     run.write_files(directory, COMMAND, records)
     if name in SWEEP_RUNS:
         with open(f"{directory}/{name}.truth.txt", "w") as handle:
--- a/model/scenario.py
+++ b/model/scenario.py
@@ -58,6 +58,13 @@
 RESET_CYCLES = 117500000
 RESET_TOL_CYCLES = 11750
 
+STATUS = 0x02
+QUEUE_OVERFLOW = 0x800
+
+# A slot offers its record once 64 samples have passed its last chip, and the queue takes its first
+# word FIRST_WORD_CYCLES later
+TAIL_SAMPLES = 64
+
 
 def xorshift_noise(seed, count, span):
     state = seed & 0xFFFFFFFF
@@ -86,6 +93,7 @@
         self.drop_bursts = []
         self.levels_set = []
         self.pps_rises = []
+        self.drop_edges = []
         self.nominal_samples = RESET_SAMPLES
         self.tol_samples = RESET_TOL_SAMPLES
         self.notes = []
@@ -640,9 +648,82 @@
             reply["decoded"] = decoded
             reply["end_ns"] = int(end_ns)
             records.append({"words": words, "stamp_ignored": stamp_ignored, "channel": channel,
-                            "sample": int(indices[reply["origin"]]), "kind": kind, "end_ns": int(end_ns)})
+                            "sample": int(indices[reply["origin"]]), "kind": kind, "end_ns": int(end_ns),
+                            "last_sample": int(indices[reply["end"]])})
             epoch_info["replies"].append(("record", reply))
 
+    # Queue overflow
+
+    def clock_edge_after(self, time_ps, what):
+        """First core clock edge after time_ps, refused when the two lie within 1 ns."""
+        edge = CLK_FIRST_RISE_PS + ((time_ps - CLK_FIRST_RISE_PS) // CLK_PS + 1) * CLK_PS
+        if min(edge - time_ps, time_ps - edge + CLK_PS) < 1000:
+            raise model.ModelError(f"{self.name}: {what} too close to a core clock edge")
+        return edge
+
+    def write_edge(self, write_ns):
+        """Core clock edge at which a register takes the data of a write frame."""
+        last_bit_ps = (write_ns + SPI_FIRST_RISE_NS + 47 * SPI_BIT_NS) * 1000
+        return self.clock_edge_after(last_bit_ps, f"write at {write_ns} ns") + 2 * CLK_PS
+
+    def clear_write_time(self, time_ns):
+        """Earliest write start from time_ns whose last bit lies clear of the core clock edges."""
+        while True:
+            try:
+                self.write_edge(time_ns)
+                return time_ns
+            except model.ModelError:
+                time_ns += 1
+
+    def write_for_edge(self, edge_ps):
+        """Start of a write frame whose data a register takes at the core clock edge edge_ps."""
+        last_bit_ps = edge_ps - 2 * CLK_PS - CLK_PS // 2
+        write_ns = last_bit_ps // 1000 - SPI_FIRST_RISE_NS - 47 * SPI_BIT_NS
+        assert self.write_edge(write_ns) == edge_ps
+        return write_ns
+
+    def offer_edge(self, record):
+        """Core clock edge at which the record queue takes or drops a record."""
+        if (record["words"][0] >> 59) & 1:
+            raise model.ModelError(f"{self.name}: no offer time for a record that attempts a repair")
+        long_reply = len(record["words"]) == 4
+        written_ps = int(self.edge_times(record["channel"])[record["last_sample"] + TAIL_SAMPLES + 1])
+        first = self.clock_edge_after(written_ps, f"end of the record at {record['end_ns']} ns")
+        return first + FIRST_WORD_CYCLES[long_reply] * CLK_PS
+
+    def overflow_changes(self):
+        # Sort a drop after a clear at the same edge, since the drop wins
+        changes = [(time * 1000, 0, 0) for time, op, arg, data, mask in self.events if op == OP_RESET_ASSERT]
+        changes += [(self.write_edge(time), 0, 0) for time, op, arg, data, mask in self.events
+                    if op == OP_WRITE and arg == STATUS and data & QUEUE_OVERFLOW]
+        changes += [(edge, 1, 1) for edge in self.drop_edges]
+        return sorted(changes)
+
+    def expect_overflow(self):
+        """Give every read of STATUS the queue overflow bit, set by drops and cleared by writes and rst_n.
+
+        A read that already names the bit must agree with it.
+        """
+        changes = self.overflow_changes()
+        events = []
+        for time, op, arg, data, mask in self.events:
+            if op == OP_READ and arg == STATUS:
+                start_ps = time * 1000
+                if any(start_ps <= edge <= start_ps + FRAME_NS * 1000 for edge, order, value in changes):
+                    raise model.ModelError(f"{self.name}: queue overflow changes during the STATUS read at {time} ns")
+                value = 0
+                for edge, order, change in changes:
+                    if edge < start_ps:
+                        value = change
+                expect = QUEUE_OVERFLOW if value else 0
+                if mask & QUEUE_OVERFLOW and (data & QUEUE_OVERFLOW) != expect:
+                    raise model.ModelError(f"{self.name}: STATUS read at {time} ns expects queue overflow "
+                                           f"{int(not value)}, the model gives {value}")
+                data = (data & ~QUEUE_OVERFLOW) | expect
+                mask |= QUEUE_OVERFLOW
+            events.append((time, op, arg, data, mask))
+        self.events = events
+
     # Results
 
     def finish(self, time_ns):

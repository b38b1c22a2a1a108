diff --git a/model/generate.py b/model/generate.py
index 4e5b843..6e7d24c 100644
--- a/model/generate.py
+++ b/model/generate.py
@@ -217,10 +217,10 @@ def workload_run():
 
 
 def overlaps_run():
-    run = Scenario("overlaps", 1500, seed=7)
+    run = Scenario("overlaps", 1500 + 100 + sweep_us(len(first_bit_cases())), seed=7)
     rng = run.rng
     first = start_run(run)
-    pps_train(run, first, 7)
+    pps_train(run, first, int(run.duration_ns // SECOND_NS))
     base = first + 5000
 
     run.write(first + 2500, 0x03, 0x010)
@@ -264,6 +264,9 @@ def overlaps_run():
         for channel, (offset, kind) in enumerate(cases):
             sample = sample_of(run, channel, when + 1700 * channel)
             pair(run, channel, sample, kind, random_kind(rng), offset, label=f"first bit {offset}")
+
+    # A sample of the first-bit sweep, each pair's lengths checked against the sent ones
+    overlap_sweep(run, first_bit_cases(), True, base + 1260000)
     run.event(run.duration_ns - 42000, sc.OP_IRQ, 0, 1)
     run.closing = [(0x29, 0, 0, 0xFFFF), (0x28, 0, 0, 0xFFFF), (0x2B, 0, 0, 0xFFFF), (0x04, 0x010, 0, 0x010)]
     run.final = {"time": run.duration_ns - 40000, "figures": "redecode", "counts": False}
@@ -886,6 +889,97 @@ def pps_run():
     return run
 
 
+# Earlier and later pulse amplitude above the floor, in ADC counts. Companded by 4, the later
+# reference exceeds the earlier by 25, 30, 50, 100 and 30, from one step above the RETRIGGER margin of
+# 24. The last pair's earlier reply lies 25 above the floor, and the run lowers CFAR_OFFSET to 16 so
+# that it is detected.
+SWEEP_PAIRS = ((240, 340), (160, 280), (300, 500), (200, 600), (100, 220))
+SWEEP_CFAR_OFFSET = {(100, 220): 16}
+SWEEP_HALVES = (range(201, 301), range(301, 400))
+SWEEP_SPACING = 5800
+
+
+def overlap_sweep(run, cases, check_length, start_ns):
+    """Place one overlapped pair per case (offset, earlier amplitude, later amplitude, earlier long).
+
+    Pairs follow each other on a channel SWEEP_SPACING samples apart, which clears the earlier reply
+    read as long and the later one, so that a wrong length cannot reach the next pair.
+    """
+    rng = run.rng
+    starts = [sample_of(run, channel, start_ns + 3000 * channel) for channel in range(4)]
+    run.sweep = []
+    for index, (offset, amplitude_x, amplitude_y, long_first) in enumerate(cases):
+        channel = index % 4
+        sample = starts[channel]
+        while not (clear_of_flags(run, channel, sample) and clear_of_flags(run, channel, sample + offset)):
+            sample += 150
+        label = f"sweep {offset} {amplitude_x}/{amplitude_y} ch{channel}"
+        expect_first = {"kind": "first"}
+        expect_second = {"kind": "second"}
+        kind_second = random_kind(rng, index % 2 == 0)
+        if check_length:
+            expect_first["long"] = int(long_first)
+            expect_second["long"] = int(kind_second in LONG_KINDS)
+        earlier = place(run, channel, sample, random_kind(rng, long_first), amplitude_x, expect=expect_first,
+                        label=f"{label} first")
+        later = place(run, channel, sample + offset, kind_second, amplitude_y, expect=expect_second,
+                      label=f"{label} second", low_phase=True)
+        run.sweep.append((offset, amplitude_x, amplitude_y, earlier, later))
+        starts[channel] = sample + SWEEP_SPACING + int(rng.integers(0, 40))
+
+
+def sweep_us(count):
+    return (count // 4 + 1) * SWEEP_SPACING * 25 / 1000
+
+
+def sweep_run(amplitudes, long_first, half):
+    amplitude_x, amplitude_y = amplitudes
+    offsets = SWEEP_HALVES[half]
+    name = f"sweep_{amplitude_x}_{amplitude_y}_{'long' if long_first else 'short'}_{half + 1}"
+    run = Scenario(name, 270 + sweep_us(len(offsets)), seed=1000 + amplitude_x + amplitude_y + 7 * half + long_first)
+    first = start_run(run)
+    pps_train(run, first, int(run.duration_ns // SECOND_NS))
+    start_ns = first + 5000
+    if amplitudes in SWEEP_CFAR_OFFSET:
+        run.write(first + 2000, 0x10, SWEEP_CFAR_OFFSET[amplitudes])
+        start_ns = first + 30000
+    cases = [(offset, amplitude_x, amplitude_y, long_first) for offset in offsets]
+    overlap_sweep(run, cases, False, start_ns)
+    run.final = {"time": run.duration_ns - 40000, "figures": "redecode", "counts": True}
+    return run
+
+
+def first_bit_cases():
+    # A sample of the sweep for the bench: every fifth offset, the amplitude pairs that need no
+    # register change and both lengths in turn
+    pairs = [pair for pair in SWEEP_PAIRS if pair not in SWEEP_CFAR_OFFSET]
+    cases = []
+    for index, offset in enumerate(range(201, 400, 5)):
+        amplitude_x, amplitude_y = pairs[index % len(pairs)]
+        cases.append((offset, amplitude_x, amplitude_y, (index // len(pairs)) % 2 == 0))
+    return cases
+
+
+def sweep_truth(run, records):
+    """One line per sweep reply: channel, stamp, role, offset, amplitudes, transmitted length and bits."""
+    by_sample = {}
+    for record in records:
+        by_sample.setdefault((record["channel"], record["sample"]), []).append(record)
+    lines = []
+    for offset, amplitude_x, amplitude_y, earlier, later in run.sweep:
+        for role, entry in (("first", earlier), ("second", later)):
+            found = [record for sample in (entry["sample"] - 1, entry["sample"])
+                     for record in by_sample.get((entry["channel"], sample), [])]
+            if len(found) != 1:
+                raise sc.model.ModelError(f"{run.name}: {entry['label']} gave {len(found)} records")
+            stamp = found[0]["words"][0] & ((1 << 48) - 1)
+            bits = entry["bits"]
+            value = int("".join(str(bit) for bit in bits), 2)
+            lines.append(f"{entry['channel']} {stamp:012x} {role} {offset} {amplitude_x} {amplitude_y} "
+                         f"{len(bits)} {value:0{len(bits) // 4}x}")
+    return lines
+
+
 NOMINAL_SAMPLES_ADDRESS = 0x18
 BIST_CONTROL_ADDRESS = 0x30
 BIST_CYCLES = 5200
@@ -906,6 +1000,13 @@ RUNS = {
     "pps": pps_run,
 }
 
+SWEEP_RUNS = {}
+for _pair in SWEEP_PAIRS:
+    for _long in (True, False):
+        for _half in range(len(SWEEP_HALVES)):
+            _name = f"sweep_{_pair[0]}_{_pair[1]}_{'long' if _long else 'short'}_{_half + 1}"
+            SWEEP_RUNS[_name] = (lambda pair=_pair, long_first=_long, half=_half: sweep_run(pair, long_first, half))
+
 
 def hold_bad_run():
     """The threshold run as a case that the testbench must fail on its hold and order checks."""
@@ -934,7 +1035,7 @@ BAD_CASES = {
 
 
 def generate(name, directory):
-    run = RUNS[name]() if name in RUNS else BAD_CASES[name]()
+    run = {**RUNS, **SWEEP_RUNS, **BAD_CASES}[name]()
     records, info = run.expected()
     run.verify(info)
     if hasattr(run, "post"):
@@ -952,6 +1053,12 @@ def generate(name, directory):
                   records=len(records) if counts else None, figures=False)
     run.expect_overflow()
     run.write_files(directory, COMMAND, records)
+    if name in SWEEP_RUNS:
+        with open(f"{directory}/{name}.truth.txt", "w") as handle:
+            handle.write(f"# Generated by {COMMAND}, run {name}; do not edit\n")
+            handle.write("# channel stamp role offset amplitude_first amplitude_second length bits\n")
+            for line in sweep_truth(run, records):
+                handle.write(line + "\n")
     long_count = sum(1 for record in records if len(record["words"]) == 4)
     lines = [f"{name}: {len(records)} records ({long_count} long), {info['overlaps']} overlaps, "
              f"{info['slot_drops']} slot drops, {info['ignored']} ignored matches"]
@@ -967,6 +1074,8 @@ def main():
     parser.add_argument("--jobs", type=int, default=2)
     arguments = parser.parse_args()
     names = arguments.runs or list(RUNS) + list(BAD_CASES)
+    if arguments.runs == ["sweep"]:
+        names = list(SWEEP_RUNS)
     print(f"generating {' '.join(names)}", flush=True)
     with multiprocessing.Pool(arguments.jobs) as pool:
         waiting = [pool.apply_async(generate, (name, arguments.out)) for name in names]
diff --git a/model/sweep_check.py b/model/sweep_check.py
new file mode 100644
index 0000000..8e8c745
--- /dev/null
+++ b/model/sweep_check.py
@@ -0,0 +1,120 @@
+#!/usr/bin/env python3
+# Overlap sweep length check
+
+import argparse
+import collections
+import re
+import sys
+
+RECORD = re.compile(r"record \d+: ch \d (?:long|short), matched: word0 ([0-9a-f]{16}) word1 ([0-9a-f]{16}) "
+                    r"word2 ([0-9a-f]{16}) word3 ([0-9a-f]{16})")
+UNEXPECTED = re.compile(r"\] ERROR unexpected record: word0 ([0-9a-f]{16}) word1 ([0-9a-f]{16}) word2 ([0-9a-f]{16}) "
+                        r"word3 ([0-9a-f]{16})")
+
+
+def read_truth(path):
+    replies = []
+    with open(path) as handle:
+        for line in handle:
+            if line.startswith("#") or not line.strip():
+                continue
+            channel, stamp, role, offset, first, second, length, bits = line.split()
+            replies.append({"channel": int(channel), "stamp": int(stamp, 16), "role": role, "offset": int(offset),
+                            "pair": f"{first}/{second}", "length": int(length), "bits": int(bits, 16)})
+    return replies
+
+
+def read_log(path):
+    records = []
+    verdict = None
+    with open(path) as handle:
+        for line in handle:
+            match = RECORD.search(line) or UNEXPECTED.search(line)
+            if match:
+                records.append([int(word, 16) for word in match.groups()])
+            if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
+                verdict = line.strip()
+    return records, verdict
+
+
+def record_bits(words, long_reply):
+    # Data bits lie in word2 and the top 48 bits of word3, first bit highest
+    if long_reply:
+        return (words[2] << 48) | (words[3] >> 16)
+    return words[2] >> 8
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--cases", required=True)
+    parser.add_argument("--logs", required=True)
+    parser.add_argument("--summary", required=True)
+    parser.add_argument("runs", nargs="+")
+    arguments = parser.parse_args()
+
+    failures = []
+    wrong_length = collections.Counter()
+    wrong_bits = collections.Counter()
+    pairs = collections.Counter()
+    rows = []
+    for run in arguments.runs:
+        print(f"sweep check: {run}", flush=True)
+        truth = read_truth(f"{arguments.cases}/{run}.truth.txt")
+        records, verdict = read_log(f"{arguments.logs}/{run}.log")
+        if verdict is None:
+            failures.append(f"{run}: the bench gave no verdict")
+        elif not verdict.startswith("BENCH PASS"):
+            failures.append(f"{run}: {verdict}")
+        by_key = collections.defaultdict(list)
+        for words in records:
+            by_key[(words[0] >> 62, words[0] & ((1 << 48) - 1))].append(words)
+        used = set()
+        for reply in truth:
+            key = (reply["channel"], reply["stamp"])
+            pairs[(reply["pair"], reply["role"])] += 1
+            found = by_key.get(key, [])
+            if len(found) != 1:
+                failures.append(f"{run}: ch{reply['channel']} offset {reply['offset']} {reply['role']} reply gave "
+                                f"{len(found)} records")
+                continue
+            used.add(key)
+            words = found[0]
+            long_reply = (words[0] >> 61) & 1
+            if long_reply != (reply["length"] == 112):
+                wrong_length[(reply["pair"], reply["role"], reply["offset"])] += 1
+                rows.append(f"{run} ch{reply['channel']} offset {reply['offset']} {reply['pair']} {reply['role']}: "
+                            f"sent {reply['length']} bits, recorded {'112' if long_reply else '56'}")
+            elif record_bits(words, long_reply) != reply["bits"]:
+                wrong_bits[(reply["pair"], reply["role"])] += 1
+        extra = [key for key in by_key if key not in used]
+        if extra:
+            failures.append(f"{run}: {len(extra)} records match no sweep reply")
+
+    lengths = sum(wrong_length.values())
+    with open(arguments.summary, "w") as handle:
+        handle.write(f"runs {len(arguments.runs)}, replies {sum(pairs.values())}, wrong lengths {lengths}\n")
+        handle.write("pair role replies wrong_length wrong_bits_at_right_length\n")
+        for pair, role in sorted(pairs):
+            count = sum(value for key, value in wrong_length.items() if key[:2] == (pair, role))
+            handle.write(f"{pair} {role} {pairs[(pair, role)]} {count} {wrong_bits[(pair, role)]}\n")
+        bands = collections.Counter()
+        for (pair, role, offset), value in wrong_length.items():
+            bands[(pair, 20 * (offset // 20))] += value
+        handle.write("wrong lengths by 20-sample band of the offset\n")
+        for (pair, band), value in sorted(bands.items()):
+            handle.write(f"{pair} offsets {band}-{band + 19}: {value}\n")
+        for row in rows:
+            handle.write(row + "\n")
+        for failure in failures:
+            handle.write("FAIL " + failure + "\n")
+    with open(arguments.summary) as handle:
+        print(handle.read(), end="")
+    if lengths or failures:
+        print(f"SWEEP FAIL {lengths} wrong lengths, {len(failures)} other failures")
+        return 1
+    print("SWEEP PASS no wrong length")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff --git a/tb/mlat_tb.sv b/tb/mlat_tb.sv
index 99e2e33..d2c0862 100644
--- a/tb/mlat_tb.sv
+++ b/tb/mlat_tb.sv
@@ -546,8 +546,9 @@ module mlat_tb;
       end
     end
     if (found)
-      $display("[%0t ns] record %0d: ch %0d %s, matched", $time / 1000, received, words[255:254],
-               words[253] ? "long" : "short");
+      $display("[%0t ns] record %0d: ch %0d %s, matched: word0 %016x word1 %016x word2 %016x word3 %016x",
+               $time / 1000, received, words[255:254], words[253] ? "long" : "short",
+               words[255:192], words[191:128], words[127:64], words[63:0]);
     else
       report_error($sformatf("unexpected record: word0 %016x word1 %016x word2 %016x word3 %016x",
                              words[255:192], words[191:128], words[127:64], words[63:0]));

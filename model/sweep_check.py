#!/usr/bin/env python3
# Overlap sweep length check

import argparse
import collections
import re
import sys

RECORD = re.compile(r"record \d+: ch \d (?:long|short), matched: word0 ([0-9a-f]{16}) word1 ([0-9a-f]{16}) "
                    r"word2 ([0-9a-f]{16}) word3 ([0-9a-f]{16})")
UNEXPECTED = re.compile(r"\] ERROR unexpected record: word0 ([0-9a-f]{16}) word1 ([0-9a-f]{16}) word2 ([0-9a-f]{16}) "
                        r"word3 ([0-9a-f]{16})")


def read_truth(path):
    replies = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            channel, stamp, role, offset, first, second, length, bits = line.split()
            replies.append({"channel": int(channel), "stamp": int(stamp, 16), "role": role, "offset": int(offset),
                            "pair": f"{first}/{second}", "length": int(length), "bits": int(bits, 16)})
    return replies


def read_log(path):
    records = []
    verdict = None
    with open(path) as handle:
        for line in handle:
            match = RECORD.search(line) or UNEXPECTED.search(line)
            if match:
                records.append([int(word, 16) for word in match.groups()])
            if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
                verdict = line.strip()
    return records, verdict


def record_bits(words, long_reply):
    # Data bits lie in word2 and the top 48 bits of word3, first bit highest
    if long_reply:
        return (words[2] << 48) | (words[3] >> 16)
    return words[2] >> 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()

    failures = []
    wrong_length = collections.Counter()
    wrong_bits = collections.Counter()
    pairs = collections.Counter()
    rows = []
    for run in arguments.runs:
        print(f"sweep check: {run}", flush=True)
        truth = read_truth(f"{arguments.cases}/{run}.truth.txt")
        records, verdict = read_log(f"{arguments.logs}/{run}.log")
        if verdict is None:
            failures.append(f"{run}: the bench gave no verdict")
        elif not verdict.startswith("BENCH PASS"):
            failures.append(f"{run}: {verdict}")
        by_key = collections.defaultdict(list)
        for words in records:
            by_key[(words[0] >> 62, words[0] & ((1 << 48) - 1))].append(words)
        used = set()
        for reply in truth:
            key = (reply["channel"], reply["stamp"])
            pairs[(reply["pair"], reply["role"])] += 1
            found = by_key.get(key, [])
            if len(found) != 1:
                failures.append(f"{run}: ch{reply['channel']} offset {reply['offset']} {reply['role']} reply gave "
                                f"{len(found)} records")
                continue
            used.add(key)
            words = found[0]
            long_reply = (words[0] >> 61) & 1
            if long_reply != (reply["length"] == 112):
                wrong_length[(reply["pair"], reply["role"], reply["offset"])] += 1
                rows.append(f"{run} ch{reply['channel']} offset {reply['offset']} {reply['pair']} {reply['role']}: "
                            f"sent {reply['length']} bits, recorded {'112' if long_reply else '56'}")
            elif record_bits(words, long_reply) != reply["bits"]:
                wrong_bits[(reply["pair"], reply["role"])] += 1
        extra = [key for key in by_key if key not in used]
        if extra:
            failures.append(f"{run}: {len(extra)} records match no sweep reply")

    lengths = sum(wrong_length.values())
    with open(arguments.summary, "w") as handle:
        handle.write(f"runs {len(arguments.runs)}, replies {sum(pairs.values())}, wrong lengths {lengths}\n")
        handle.write("pair role replies wrong_length wrong_bits_at_right_length\n")
        for pair, role in sorted(pairs):
            count = sum(value for key, value in wrong_length.items() if key[:2] == (pair, role))
            handle.write(f"{pair} {role} {pairs[(pair, role)]} {count} {wrong_bits[(pair, role)]}\n")
        bands = collections.Counter()
        for (pair, role, offset), value in wrong_length.items():
            bands[(pair, 20 * (offset // 20))] += value
        handle.write("wrong lengths by 20-sample band of the offset\n")
        for (pair, band), value in sorted(bands.items()):
            handle.write(f"{pair} offsets {band}-{band + 19}: {value}\n")
        for row in rows:
            handle.write(row + "\n")
        for failure in failures:
            handle.write("FAIL " + failure + "\n")
    with open(arguments.summary) as handle:
        print(handle.read(), end="")
    if lengths or failures:
        print(f"SWEEP FAIL {lengths} wrong lengths, {len(failures)} other failures")
        return 1
    print("SWEEP PASS no wrong length")
    return 0


if __name__ == "__main__":
    sys.exit(main())

# Reply processing reference model

import numpy as np

import modes

DEFAULT_REGISTERS = {
    "cfar_offset": 24,
    "half_amp": 16,
    "retrigger": 24,
    "conf_diff": 16,
    "conf_agree": 12,
    "compand": tuple((32 * segment, 16) for segment in range(8)),
}

PULSE_OFFSETS = (0, 40, 140, 180)
ABOVE_ONES = (0, 5, 10, 15, 40, 45, 50, 55, 140, 145, 150, 155, 180, 185, 190, 195)
ABOVE_ZEROS = (-1, 30, 100, 170)
SHORT_LAST = 2559
LONG_LAST = 4799
CANDIDATES = 5


class ModelError(Exception):
    pass


def compand(x, table):
    x = np.asarray(x, dtype=np.int64)
    segment = x >> 7
    base = np.array([entry[0] for entry in table], dtype=np.int64)[segment]
    slope = np.array([entry[1] for entry in table], dtype=np.int64)[segment]
    return np.minimum(255, base + (((x & 127) * slope) >> 6))


def chip_sums(y):
    total = np.concatenate(([0], np.cumsum(y)))
    sums = np.zeros(len(y), dtype=np.int64)
    index = np.arange(19, len(y))
    sums[19:] = total[index + 1] - total[index - 19]
    return sums


def thresholds(y, offset):
    # offset is an array per sample, read at the end of each cell
    cell_count = len(y) // 20
    cells = y[:cell_count * 20].reshape(cell_count, 20).sum(axis=1)
    published = np.full(cell_count, 255, dtype=np.int64)
    for k in range(20, cell_count):
        total = cells[k - 20:k - 12].sum() + cells[k - 7:k + 1].sum()
        value = (((int(total) >> 4) * 205) >> 12) + int(offset[20 * k + 19])
        published[k] = min(255, value)
    threshold = np.full(len(y), 255, dtype=np.int64)
    for k in range(20, cell_count):
        start = 20 * (k + 1)
        threshold[start:start + 20] = published[k]
    return threshold


def edge_reads(y, origin, half_amp):
    edges = []
    amplitudes = []
    found_all = True
    for offset in PULSE_OFFSETS:
        start = origin + offset
        amplitude = int(y[start + 4:start + 12].sum()) >> 3
        level = max(0, amplitude - half_amp)
        edge = None
        for index in range(start - 4, start + 9):
            if y[index] >= level and y[index - 1] < level:
                step = int(y[index] - y[index - 1])
                frac = min(15, max(0, (16 * (level - int(y[index - 1]))) // step))
                edge = 16 * (index - 1 - origin) + frac
                break
        if edge is None:
            found_all = False
            edge = 16 * (start - 1 - origin)
        edges.append(edge)
        amplitudes.append(amplitude)
    ref = sum(amplitudes) >> 2
    mean = (edges[0] + (edges[1] - 640) + (edges[2] - 2240) + (edges[3] - 2880)) >> 2
    return ref, mean, found_all


def live_decode(sums, origin, length, ref, conf_diff, conf_agree):
    bits = []
    confidence = []
    for k in range(length):
        first = int(sums[origin + 339 + 40 * k])
        second = int(sums[origin + 359 + 40 * k])
        strong = max((first * 205) >> 12, (second * 205) >> 12)
        high = 1 if abs(first - second) >= 20 * conf_diff else 0
        low = 1 if abs(strong - ref) <= conf_agree else 0
        bits.append(1 if first > second else 0)
        confidence.append(2 * high + low)
    return bits, confidence


def resolved_bit(first, second, ref_own, ref_other, half_amp):
    """Decide one bit of reply X from its two chip levels, with Y the other reply of the pair."""
    empty_below = max(0, ref_own - half_amp)

    def classify(level):
        if level < empty_below:
            return "E"
        if abs(level - ref_own) <= abs(level - ref_other):
            return "X"
        return "Y"

    class_first = classify(first)
    class_second = classify(second)
    if class_first == "X" and class_second != "X":
        return 1, 3
    if class_first != "X" and class_second == "X":
        return 0, 3
    if class_first == "X" and class_second == "X":
        return (1 if abs(first - ref_own) <= abs(second - ref_own) else 0), 1
    if class_first == "Y" and class_second == "E":
        return 1, 0
    if class_first == "E" and class_second == "Y":
        return 0, 0
    return (1 if first >= second else 0), 0


def resolve_decode(sums, origin, length, ref_own, ref_other, half_amp):
    bits = []
    confidence = []
    for k in range(length):
        first = (int(sums[origin + 339 + 40 * k]) * 205) >> 12
        second = (int(sums[origin + 359 + 40 * k]) * 205) >> 12
        bit, conf = resolved_bit(first, second, ref_own, ref_other, half_amp)
        bits.append(bit)
        confidence.append(conf)
    # Bit 0 is the length that the job was given, so a record's first bit agrees with its size
    bits[0] = 1 if length == 112 else 0
    confidence[0] = 3
    return bits, confidence


SINGLE_TABLES = {56: modes.single_bit_syndromes(56), 112: modes.single_bit_syndromes(112)}


def repair(bits, confidence):
    length = len(bits)
    syndrome = modes.syndrome(bits)
    format_number = modes.value_of(bits[:5])
    if format_number not in (11, 17, 18):
        return list(bits), syndrome, 0, 0
    mask = 0xFFFF80 if format_number == 11 else 0xFFFFFF
    if syndrome & mask == 0:
        return list(bits), syndrome, 0, 0
    table = SINGLE_TABLES[length]
    order = sorted(range(length), key=lambda position: (confidence[position], position))
    order = [position for position in order if confidence[position] < 3]
    if format_number == 11:
        order = [position for position in order if position < length - 7]
    candidates = order[:CANDIDATES]
    flips = None
    for position in candidates:
        if (table[position] ^ syndrome) & mask == 0:
            flips = [position]
            break
    if flips is None:
        for first in range(len(candidates)):
            for second in range(first + 1, len(candidates)):
                a, b = candidates[first], candidates[second]
                if (table[a] ^ table[b] ^ syndrome) & mask == 0:
                    flips = [a, b]
                    break
            if flips:
                break
    fixed = list(bits)
    for position in flips or []:
        fixed[position] ^= 1
    return fixed, modes.syndrome(fixed), 1, len(flips or [])


def record_words(channel, long_reply, overlapped, attempted, changed, time_valid, ref,
                 stamp, syndrome, low_count, bits):
    word0 = ((channel << 62) | (long_reply << 61) | (overlapped << 60) | (attempted << 59)
             | (changed << 57) | (time_valid << 56) | (ref << 48) | stamp)
    word1 = (syndrome << 40) | (low_count << 32)
    padded = bits + [0] * (128 - len(bits))
    word2 = modes.value_of(padded[:64])
    word3 = modes.value_of(padded[64:112]) << 16
    words = [word0, word1, word2]
    if long_reply:
        words.append(word3)
    return words


QUEUE_WORDS = 512


def queue_accepts(sizes, waiting=0):
    """Accept each record, in arrival order, only if it fits whole, while nothing leaves."""
    accepted = []
    for size in sizes:
        fits = waiting + size <= QUEUE_WORDS
        accepted.append(fits)
        if fits:
            waiting += size
    return accepted, waiting


def reply_length(sums, origin):
    return 112 if sums[origin + 339] > sums[origin + 359] else 56


def covered_samples(offset, chip_start):
    """Samples of the 20-sample chip at chip_start that the pulses of a preamble starting offset samples
    after the earlier reply's origin cover."""
    return sum(max(0, 20 - abs(offset + pulse - chip_start)) for pulse in PULSE_OFFSETS)


def claimed_length(y, sums, origin, ref_own, other_origin, registers):
    # Decide bit 0 of the earlier reply again when an overlap claims it. Its own pulse reads within
    # its reference band, from HALF_AMP below to half of RETRIGGER above (rounded up, so that the
    # band holds the reference itself whenever RETRIGGER is 1 or more), while the floor reads below
    # and the later preamble's pulses above. Each chip's samples in the band are counted, and the
    # samples that the later pulses cover, which no length puts in the band, are added back. With no
    # later pulse on the first bit the live decision stands.
    offset = other_origin - origin
    if covered_samples(offset, 320) + covered_samples(offset, 340) == 0:
        return reply_length(sums, origin)
    step = covered_samples(offset, 320) - covered_samples(offset, 340)
    span = np.arange(origin + 320, origin + 360)
    low = np.maximum(0, ref_own - registers["half_amp"][span])
    high = ref_own + ((registers["retrigger"][span] + 1) >> 1)
    inside = (y[span] >= low) & (y[span] < high)
    first = int(inside[:20].sum())
    second = int(inside[20:].sum())
    return 112 if 2 * (first - second) + step > 0 else 56


def detect_replies(y, registers, late):
    """Find matches, classify them and return reply entries in detection order.

    registers maps names to per-sample arrays. late gives the delay (samples) after which the
    detector sees a reply as in progress, measured from its match sample, and after which it
    sees it as ended, or None for the rule as written (from the origin to the last sample).
    """
    count = len(y)
    sums = chip_sums(y)
    base = thresholds(y, registers["cfar_offset"])
    replies = []
    holdoff = 5
    while True:
        threshold = base.copy()
        for reply in sorted(replies, key=lambda entry: entry["origin"]):
            if reply["kind"] not in ("single", "first", "second"):
                continue
            if late is None:
                start, stop = reply["origin"], reply["end"]
            else:
                start, stop = reply["origin"] + 199 + late[0], reply["end"] + late[1]
            start = max(start, 0)
            stop = min(stop, count - 1)
            if stop < start:
                continue
            span = slice(start, stop + 1)
            raised = np.minimum(255, reply["ref"] + registers["retrigger"][span] - registers["half_amp"][span])
            threshold[span] = np.maximum(base[span], raised)
        above = y > threshold
        last_origin = count - 200
        if last_origin <= holdoff:
            break
        origins = np.arange(holdoff, last_origin)
        match = np.ones(len(origins), dtype=bool)
        for offset in ABOVE_ONES:
            match &= above[origins + offset]
        for offset in ABOVE_ZEROS:
            match &= ~above[origins + offset]
        hits = np.nonzero(match)[0]
        if len(hits) == 0:
            break
        origin = int(origins[hits[0]])
        detect = origin + 199
        holdoff = origin + 200
        half = int(registers["half_amp"][detect])
        ref, mean, found_all = edge_reads(y, origin, half)
        entry = {"origin": origin, "detect": detect, "ref": ref, "mean": mean, "edges_found": found_all}
        if ref < 1:
            entry["kind"] = "unreported"
            replies.append(entry)
            continue
        active = [reply for reply in replies
                  if reply["kind"] in ("single", "first", "second")
                  and reply["origin"] <= detect <= reply["end"]]
        if not active:
            if origin + 360 >= count:
                entry["kind"] = "cut"
                entry["end"] = origin + LONG_LAST
            else:
                entry["kind"] = "single"
                entry["length"] = reply_length(sums, origin)
                entry["end"] = origin + (LONG_LAST if entry["length"] == 112 else SHORT_LAST)
            replies.append(entry)
            continue
        latest = max(active, key=lambda reply: reply["origin"])
        if ref < latest["ref"] + int(registers["retrigger"][detect]):
            entry["kind"] = "ignored"
        elif len(active) > 1 or latest["kind"] != "single":
            entry["kind"] = "lost"
        else:
            entry["kind"] = "second"
            entry["partner"] = latest
            entry["length"] = reply_length(sums, origin)
            entry["end"] = origin + (LONG_LAST if entry["length"] == 112 else SHORT_LAST)
            latest["kind"] = "first"
            latest["partner"] = entry
            latest["length"] = claimed_length(y, sums, latest["origin"], latest["ref"], origin, registers)
            latest["end"] = latest["origin"] + (LONG_LAST if latest["length"] == 112 else SHORT_LAST)
        replies.append(entry)
    return replies, sums


def decode_reply(reply, sums, registers):
    length = reply["length"]
    end = reply["end"]
    if reply["kind"] == "single":
        bits, confidence = live_decode(sums, reply["origin"], length, reply["ref"],
                                       int(registers["conf_diff"][end]), int(registers["conf_agree"][end]))
    else:
        other = reply["partner"]
        bits, confidence = resolve_decode(sums, reply["origin"], length, reply["ref"], other["ref"],
                                          int(registers["half_amp"][end]))
    low_count = sum(1 for value in confidence if value != 3)
    fixed, syndrome, attempted, changed = repair(bits, confidence)
    return {"bits": fixed, "raw_bits": bits, "confidence": confidence, "syndrome": syndrome,
            "attempted": attempted, "changed": changed, "low_count": low_count}

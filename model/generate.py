#!/usr/bin/env python3
# Bench case generator

import argparse
import multiprocessing
import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import modes
import scenario as sc
from scenario import Scenario

COMMAND = "python3 model/generate.py"
NOMINAL = 8000
TOLERANCE = 200
SECOND_NS = NOMINAL * 25


def start_run(run, seconds=0x2A5A0, clear_hold=True):
    run.event(0, sc.OP_RESET_ASSERT)
    run.event(400, sc.OP_RESET_RELEASE)
    run.window("rst", range(4), -1000, 500, 150)
    time_ns = run.read(1000, 0x00, 0x4D4C0001)
    time_ns = run.setup_time(time_ns, NOMINAL, TOLERANCE, seconds)
    first = run.pps_at(time_ns + 1000)

    # Clear the output hold that rst_n sets, long before the first record
    if clear_hold:
        run.write(time_ns + 600, sc.CONTROL, 0)
    return first


def pps_train(run, first, count, skip=()):
    times = []
    for index in range(1, count + 1):
        if index in skip:
            continue
        times.append(run.pps_at(first + index * SECOND_NS))
    return times


def sample_of(run, channel, time_ns):
    return run.sample_at(channel, time_ns)


def weak_positions(rng, count, low, high):
    return sorted(int(value) for value in rng.choice(np.arange(low, high), size=count, replace=False))


def weak_reply(run, channel, sample, bits, amplitude, positions, label, expect):
    # Put a slightly stronger pulse in the wrong chip, so the bit flips with low confidence
    weak = {position: (amplitude - 24, amplitude - 8) for position in positions}
    entry = run.reply(channel, sample, bits, amplitude, weak=weak, label=label)
    entry["expect"] = expect
    return entry


def formats_run():
    run = Scenario("formats", 760, seed=11)
    rng = run.rng
    first = start_run(run)
    pps_train(run, first, 3)
    time_ns = first + 6000
    plan = [
        [("DF11", {"ic": 1}), ("DF17", {"weak": 1}), ("DF20", {"weak": 2}), ("DF5", {})],
        [("DF11", {"ic": 3}), ("DF17", {"weak": 2}), ("DF4", {}), ("DF18", {})],
        [("DF11", {"weak": 1}), ("DF20", {"weak": 1}), ("DF17", {}), ("DF11", {"ic": 0})],
        [("DF11", {"weak": 2}), ("DF18", {"weak": 1}), ("DF17", {"weak": 0, "amp": 130}), ("DF20", {})],
    ]
    for channel in range(4):
        when = time_ns + 2000 * channel
        for kind, options in plan[channel]:
            if kind == "DF11":
                bits = modes.df11(5, int(rng.integers(1, 1 << 24)), options.get("ic", 0))
            else:
                bits = modes.random_reply(rng, kind)
            amplitude = options.get("amp", int(rng.integers(160, 420)))
            sample = sample_of(run, channel, when)
            count = options.get("weak", 0)
            label = f"{kind} ch{channel} {options}"
            if count:
                high = 49 if kind == "DF11" else len(bits) - 1
                positions = weak_positions(rng, count, 8, high)
                repairable = kind in ("DF11", "DF17", "DF18")
                expect = {"kind": "single", "attempted": int(repairable), "changed": count if repairable else 0,
                          "correct": int(repairable)}
                weak_reply(run, channel, sample, bits, amplitude, positions, label, expect)
            else:
                entry = run.reply(channel, sample, bits, amplitude, label=label)
                entry["expect"] = {"kind": "single", "attempted": 0, "changed": 0, "correct": 1}
            when += (len(bits) * 1000 + 8000 + 20000 + int(rng.integers(0, 9000)))
    confident_repair_cases(run, time_ns + 500000)
    ordered_repair_case(run, time_ns + 545000)
    run.final = {"time": run.duration_ns - 30000, "figures": None, "counts": True}
    return run


def altered_df11(rng, position):
    # Invert one format bit of a reply whose parity holds, so that a DF11 arrives with the syndrome
    # of that bit
    sent = 11 ^ (1 << (4 - position))
    bits = modes.with_parity(modes.bits_of(sent, 5) + modes.bits_of(int(rng.integers(0, 1 << 27)), 27), 0)
    bits[position] ^= 1
    return bits


def clear_sample(run, channel, time_ns):
    sample = sample_of(run, channel, time_ns)
    while not clear_of_flags(run, channel, sample):
        sample += 150
    return sample


def confident_repair_cases(run, time_ns):
    """DF11 replies whose altered format bit is decided with confidence 3, so repair must leave it."""
    rng = run.rng
    expect = {"attempted": 1, "changed": 0, "correct": 1}

    # Slot with every bit confident
    entry = run.reply(0, clear_sample(run, 0, time_ns), altered_df11(rng, 3), 300, label="confident DF11 ch0")
    entry["expect"] = {"kind": "single", **expect}

    # Slot with two faded bits, each decided right
    bits = altered_df11(rng, 2)
    weak = {position: (300 - 152, 0) for position in weak_positions(rng, 2, 8, 49)}
    entry = run.reply(2, clear_sample(run, 2, time_ns + 3000), bits, 300, weak=weak, label="two faded DF11 ch2")
    entry["expect"] = {"kind": "single", **expect, "low_min": 2}

    # Job whose only weak bits lie under the later preamble, in the last seven bits
    sample = clear_sample(run, 1, time_ns + 6000)
    while not clear_of_flags(run, 1, sample + 2320):
        sample += 150
    entry = run.reply(1, sample, altered_df11(rng, 0), 200, label="confident job DF11 ch1")
    entry["expect"] = {"kind": "first", "long": 0, **expect}
    place(run, 1, sample + 2320, "DF5", 420, expect={"kind": "second", "long": 0}, low_phase=True,
          label="confident job second ch1")


def ordered_repair_case(run, time_ns):
    """Job on channel 3 whose two wrong bits are the last two of its five least confident ones, ahead
    of many more low-confidence bits, so repair finds them only through the confidence order."""
    amplitude = 200
    later_amplitude = 400

    # Decide six early bits right with confidence 1, then three right and two wrong with confidence 0
    weak = {position: (amplitude, amplitude - 24) for position in range(8, 20, 2)}
    weak.update({position: (later_amplitude, 0) for position in (21, 26, 31)})
    weak.update({position: (0, later_amplitude) for position in (36, 41)})
    sample = clear_sample(run, 3, time_ns)
    entry = run.reply(3, sample, modes.random_reply(run.rng, "DF17"), amplitude, weak=weak,
                      label="ordered repair first ch3")
    entry["expect"] = {"kind": "first", "long": 1, "attempted": 1, "changed": 2, "correct": 1}

    # Align the later reply's chips with the earlier one's, so the overlap adds only right bits
    place(run, 3, sample + 2320, "DF11", later_amplitude, expect={"kind": "second", "long": 0},
          low_phase=True, label="ordered repair second ch3")


SHORT_KINDS = ("DF11", "DF4", "DF5")
LONG_KINDS = ("DF17", "DF18", "DF20")


def place(run, channel, sample, kind, amplitude=None, expect=None, low_phase=False, label=None, phase=None):
    bits = modes.random_reply(run.rng, kind)
    if amplitude is None:
        amplitude = int(run.rng.integers(160, 400))
    entry = run.reply(channel, sample, bits, amplitude, phase=phase, low_phase=low_phase,
                      label=label or f"{kind} ch{channel} at {sample}")
    if expect is not None:
        entry["expect"] = expect
    return entry


def last_sample(entry):
    return entry["sample"] + (4799 if len(entry["bits"]) == 112 else 2559)


def pair(run, channel, sample, kind_first, kind_second, offset, amplitude=None, label=""):
    rng = run.rng
    if amplitude is None:
        amplitude = int(rng.integers(150, 260))
    first = place(run, channel, sample, kind_first, amplitude,
                  expect={"kind": "first", "long": int(kind_first in LONG_KINDS)},
                  label=f"{label} first ch{channel} at {sample}")
    second = place(run, channel, sample + offset, kind_second, amplitude + int(rng.integers(150, 260)),
                   expect={"kind": "second", "long": int(kind_second in LONG_KINDS)}, low_phase=True,
                   label=f"{label} second ch{channel}")
    return first, second


def random_kind(rng, long_reply=None):
    if long_reply is None:
        long_reply = rng.random() < 0.5
    kinds = LONG_KINDS if long_reply else SHORT_KINDS
    return kinds[int(rng.integers(0, len(kinds)))]


def clear_of_flags(run, channel, sample):
    if not hasattr(run, "flag_cache"):
        run.flag_cache = {}
    if channel not in run.flag_cache:
        run.flag_cache[channel] = run.flagged_samples(channel, run.edge_times(channel))
    return all(not (sample - 20 <= flag <= sample + 300) for flag in run.flag_cache[channel])


def clear_of_first_bit(offset):
    # Move a random overlap whose preamble pulses would fall on the earlier reply's first bit.
    # A pulse that covers only part of a chip there can mislead the length decision, so the
    # overlaps run places such pulses on whole chips instead.
    if 201 <= offset <= 219 or 261 <= offset <= 359:
        return offset + 160
    return offset


def busy_traffic(run, channel, sample, stop_sample, pair_share=0.75):
    """Fill a channel with overlapped pairs and single replies, back to back."""
    rng = run.rng
    placed = []
    while True:
        while not clear_of_flags(run, channel, sample):
            sample += 150
        if rng.random() < pair_share:
            kind_first = random_kind(rng)
            last = 4799 if kind_first in LONG_KINDS else 2559
            offset = clear_of_first_bit(int(rng.integers(201, last - 199 + 1)))
            while not clear_of_flags(run, channel, sample + offset):
                offset = clear_of_first_bit(int(rng.integers(201, last - 199 + 1)))
            entries = pair(run, channel, sample, kind_first, random_kind(rng), offset)
        else:
            entries = (place(run, channel, sample, random_kind(rng), expect={"kind": "single"}),)
        end = max(last_sample(entry) for entry in entries)
        if end > stop_sample:
            for entry in entries:
                run.replies.remove(entry)
            break
        placed.extend(entries)
        sample = end + int(rng.integers(450, 900))
    return placed


def finish_checks(run, time_ns, slot_drops=0, overlaps=None, records=None, figures=True):
    """Add the closing register checks and the end of the run."""
    if figures and overlaps:
        run.event(time_ns, sc.OP_FIGURE_REDECODE)
        time_ns += sc.FRAME_NS + 600
    for channel in range(4):
        if channel in getattr(run, "dropping", ()):
            run.event(time_ns + 600, sc.OP_READ_NONZERO, 0x24 + channel, 0, 0xFFFF)
            time_ns += 600 + sc.FRAME_NS
            continue
        time_ns = run.read(time_ns + 600, 0x24 + channel, 0, 0xFFFF)
    time_ns = run.read(time_ns + 600, 0x28, slot_drops, 0xFFFF)
    if overlaps is not None:
        time_ns = run.read(time_ns + 600, 0x2B, overlaps, 0xFFFF)
    if records is not None:
        time_ns = run.read(time_ns + 600, 0x2A, records, 0xFFFF)
    for address, value, expect, mask in getattr(run, "closing", ()):
        if value is not None:
            time_ns = run.write(time_ns + 600, address, value)
        time_ns = run.read(time_ns + 600, address, expect, mask)
    run.finish(time_ns + 600)


def workload_run():
    run = Scenario("workload", 3100, seed=5)
    first = start_run(run)
    pps_train(run, first, 13)
    stop_ns = run.duration_ns - 90000
    for channel in range(4):
        sample = sample_of(run, channel, first + 4000 + 9000 * channel)
        busy_traffic(run, channel, sample, sample_of(run, channel, stop_ns))
    run.final = {"time": run.duration_ns - 60000, "figures": "all", "counts": True}
    run.end_ns = run.duration_ns - 20000
    return run


def overlaps_run():
    run = Scenario("overlaps", 1500 + 100 + sweep_us(len(first_bit_cases())), seed=7)
    rng = run.rng
    first = start_run(run)
    pps_train(run, first, int(run.duration_ns // SECOND_NS))
    base = first + 5000

    run.write(first + 2500, 0x03, 0x010)

    # Earliest and latest second preamble in a long reply
    sample = sample_of(run, 0, base)
    earliest, _ = pair(run, 0, sample, "DF17", "DF11", 201, label="earliest")
    earliest["expect"]["correct"] = 1
    sample = sample_of(run, 1, base)
    pair(run, 1, sample, "DF20", "DF17", 4600, label="latest")

    # One overlap on two adjacent sectors, then on all four within 6 us
    when = base + 250000
    for channel in (2, 3):
        pair(run, channel, sample_of(run, channel, when + 1500 * channel), "DF18", "DF5", 1300, label="adjacent")
    when = base + 420000
    for channel in range(4):
        pair(run, channel, sample_of(run, channel, when + 1700 * channel), "DF17", "DF17", 2100, label="four")

    # Freed slot taken by another channel before the second job runs
    when = base + 640000
    sample = sample_of(run, 0, when)
    first_entry, second_entry = pair(run, 0, sample, "DF11", "DF20", 400, label="reuse")
    reuse = sample_of(run, 3, when + 25 * 3200)
    place(run, 3, reuse, "DF18", 520, expect={"kind": "single"}, label="reuse third")

    # Weaker preamble inside a reply is ignored, a third one is lost
    when = base + 640000
    sample = sample_of(run, 1, when)
    entry = place(run, 1, sample, "DF17", 200, expect={"kind": "single"}, label="ignored host")
    place(run, 1, sample + 1500, "DF11", 200 + 56, low_phase=True, label="ignored weak")
    sample = sample_of(run, 2, when)
    pair(run, 2, sample, "DF20", "DF18", 500, amplitude=150, label="lost")
    place(run, 2, sample + 1300, "DF4", 150 + 200 + 200, low_phase=True, label="lost third")

    # Second preamble's pulse on a whole chip of the earlier reply's first bit: pulse 2 on chip 1
    # and pulse 1 on chip 2, then pulse 1 on chip 1 and pulse 2 on chip 2, each under a long and
    # a short earlier reply
    for when, cases in ((base + 900000, ((280, "DF17"), (280, "DF11"), (340, "DF20"), (340, "DF5"))),
                        (base + 1060000, ((320, "DF4"), (320, "DF18"), (300, "DF11"), (300, "DF17")))):
        for channel, (offset, kind) in enumerate(cases):
            sample = sample_of(run, channel, when + 1700 * channel)
            pair(run, channel, sample, kind, random_kind(rng), offset, label=f"first bit {offset}")

    # A sample of the first-bit sweep, each pair's lengths checked against the sent ones
    overlap_sweep(run, first_bit_cases(), True, base + 1260000)
    run.event(run.duration_ns - 42000, sc.OP_IRQ, 0, 1)
    run.closing = [(0x29, 0, 0, 0xFFFF), (0x28, 0, 0, 0xFFFF), (0x2B, 0, 0, 0xFFFF), (0x04, 0x010, 0, 0x010)]
    run.final = {"time": run.duration_ns - 40000, "figures": "redecode", "counts": False}
    return run


def clocks_run():
    run = Scenario("clocks", 1000, seed=9)
    for channel, period in enumerate((24960, 25040, 24992, 25008)):
        run.set_period(channel, period)
    first = start_run(run)
    pps_train(run, first, 4)
    for channel in range(4):
        sample = sample_of(run, channel, first + 6000 + 7000 * channel)
        busy_traffic(run, channel, sample, sample_of(run, channel, first + 750000), pair_share=0.5)
    time_ns = first + 2 * SECOND_NS + 30000
    for channel in range(4):
        time_ns = run.read(time_ns, 0x20 + channel, run.pps_period(channel, time_ns), 0x3FFFFFF) + 600
    time_ns = run.read(time_ns, 0x02, 0x000F, 0x00FF)
    run.final = {"time": run.duration_ns - 35000, "figures": "redecode", "counts": True}
    return run


def traffic_with_breaks(run, channel, start_ns, stop_ns, breaks, pair_share=0.6):
    """Busy traffic with a reply cut by each break (reset start, reset end in ns)."""
    rng = run.rng
    time_ns = start_ns
    for break_start, break_end in sorted(breaks) + [(stop_ns, None)]:
        if break_end is None:
            busy_traffic(run, channel, sample_of(run, channel, time_ns), sample_of(run, channel, stop_ns),
                         pair_share)
            break
        long_reply = rng.random() < 0.5
        lead = 110000 if long_reply else 50000
        busy_traffic(run, channel, sample_of(run, channel, time_ns),
                     sample_of(run, channel, break_start - lead - 15000), pair_share)
        place(run, channel, sample_of(run, channel, break_start - lead), random_kind(rng, long_reply),
              expect="none", label=f"cut ch{channel} at {break_start}")
        time_ns = max(break_end, break_start - lead + (120000 if long_reply else 64000)) + 25000


def timebase_run():
    run = Scenario("timebase", 1000, seed=13)
    rng = run.rng
    first = start_run(run)
    second = pps_train(run, first, 4, skip=(2,))
    p2, p4, p5 = second

    run.write(first + 3000, 0x03, 0x00A)

    # Stop channel 1 for 30 us
    stop = sample_of(run, 1, first + 50000)
    run.add_segment(1, stop, 25000, 30000000)
    place(run, 1, sample_of(run, 1, first + 95000), "DF11", expect={"kind": "single"}, label="after stop")
    run.read(first + 170000, 0x02, 0x000D, 0x000F)

    # Edge of a reply before the flagged sample, detection after it
    flags = run.flagged_samples(2, run.edge_times(2))
    flag = [value for value in flags if value > sample_of(run, 2, p2 - 5000)][0]
    place(run, 2, flag - 100, "DF17", expect={"kind": "single"}, label="edge before flag")
    run.read(p2 + 15000, 0x02, 0x000F, 0x000F)
    for channel in (0, 1, 3):
        place(run, channel, sample_of(run, channel, p2 + 20000 + 9000 * channel), random_kind(rng),
              expect={"kind": "single"}, label=f"second two ch{channel}")

    # Missing PPS: every channel free-runs, then rejoins
    for channel in range(4):
        place(run, channel, sample_of(run, channel, p2 + 225000 + 8000 * channel), random_kind(rng),
              expect={"kind": "single"}, label=f"free second ch{channel}")
    run.event(p2 + 299000, sc.OP_IRQ, 0, 1)
    run.read(p2 + 300000, 0x02, 0x00FF, 0x00FF)
    run.read(p2 + 303000, 0x04, 0xF03, 0xF03)
    end = run.write(p2 + 306000, 0x04, 0xF02)
    run.event(end + 500, sc.OP_IRQ, 0, 0)
    run.read(p2 + 309000, 0x02, 0x000F, 0x00FF)
    run.read(p2 + 312000, 0x04, 0x001, 0xF03)
    for channel in range(4):
        place(run, channel, sample_of(run, channel, p4 + 6000 + 8000 * channel), random_kind(rng, False),
              expect={"kind": "single"}, label=f"after return ch{channel}")

    # Drop samples on channel 3 with a burst of fast clock edges
    burst = sample_of(run, 3, p4 + 105000)
    run.add_segment(3, burst, 5000)
    run.add_segment(3, burst + 400, 25000)
    run.drop_bursts.append((3, burst, burst + 400))
    run.dropping = (3,)
    after = p4 + 116000
    run.event(after - 500, sc.OP_IRQ, 0, 1)
    run.read(after, 0x02, 0x0007, 0x000F)
    run.event(after + 2600, sc.OP_READ_NONZERO, 0x24 + 3, 0, 0xFFFF)
    run.read(after + 5200, 0x04, 0x008, 0x008)
    place(run, 3, sample_of(run, 3, after + 9000), "DF11", expect={"kind": "single"}, label="after drops")
    place(run, 3, sample_of(run, 3, p5 + 8000), "DF18", expect={"kind": "single"}, label="after drops and PPS")
    run.read(p5 + 5000, 0x02, 0x000F, 0x000F)
    run.final = {"time": run.duration_ns - 50000, "figures": None, "counts": True}
    return run


def capture_run():
    run = Scenario("capture", 1010, seed=19)
    first = start_run(run)
    pps_train(run, first, 4)
    starts = [first + 240000 + 70000 * channel for channel in range(4)]
    for channel in range(4):
        start = starts[channel]
        traffic_with_breaks(run, channel, first + 5000 + 4000 * channel, first + 780000,
                            [(start, start + 8000)])
    for channel, start in enumerate(starts):
        time_ns = run.write(start, 0x01, 1 << (4 + channel))
        time_ns = run.read(time_ns + 600, 0x20 + channel, 0, 0x3FFFFFF)
        if channel < 3:
            run.event(time_ns + 600, sc.OP_READ_NONZERO, 0x20 + channel + 1, 0, 0x3FFFFFF)
        time_ns += 600 + sc.FRAME_NS
        end = run.write(time_ns + 600, 0x01, 0)
        run.window("capture", (channel,), start + sc.FRAME_NS + sc.WRITE_SETTLE_NS,
                   end + sc.WRITE_SETTLE_NS, 150)
        run.read(end + 3000, 0x02, 0, 1 << channel)
    run.read(first + 790000, 0x02, 0x000F, 0x000F)

    # Capture resets in the cycle before a short record's offer, then during the offer of a short and
    # a long record, each of these followed by a record of another channel
    cut_in_offer(run, 1, None, first + 788000, False, -1)
    cut_in_offer(run, 0, 1, first + 805000, True, 2)
    cut_in_offer(run, 2, 3, first + 815000, False, 0)
    run.final = {"time": run.duration_ns - 40000, "figures": "redecode", "counts": False}
    return run


def cut_in_offer(run, channel, witness, time_ns, long_reply, cycle):
    """Reset a channel's capture side in the given cycle of its record's offer to the queue, for 3 us,
    and end a short reply on the witness channel, if any, 8 us after the release.

    The record is kept whole when the reset comes in the offer, from cycle 0, and lost before it.
    """
    rng = run.rng
    expect = {"kind": "single", "attempted": 0} if cycle >= 0 else "none"
    entry = place(run, channel, sample_of(run, channel, time_ns), random_kind(rng, long_reply),
                  expect=expect, label=f"offered ch{channel}", phase=0.0)
    start = run.offer_reset_time(channel, last_sample(entry), long_reply, cycle)
    run.write(start, sc.CONTROL, 1 << (4 + channel))
    end = run.write(start + 3000, sc.CONTROL, 0)
    run.window("capture", (channel,), start + sc.FRAME_NS + sc.WRITE_SETTLE_NS, end + sc.WRITE_SETTLE_NS, 150,
               offered=(entry["sample"], start))
    if witness is None:
        return
    sample = sample_of(run, witness, end + 8000) - 2559
    place(run, witness, sample, random_kind(rng, False), expect={"kind": "single"},
          label=f"after the cut offer ch{witness}")


def reset_in_frame(run, time_ns):
    # Assert rst_n between the 2nd and 3rd rising edges of a frame and release it between the 6th and 7th
    assert_ns = time_ns + sc.SPI_FIRST_RISE_NS + 3 * sc.SPI_BIT_NS // 2
    release_ns = time_ns + sc.SPI_FIRST_RISE_NS + 11 * sc.SPI_BIT_NS // 2
    run.event(assert_ns, sc.OP_RESET_ASSERT)
    run.event(release_ns, sc.OP_RESET_RELEASE)
    run.window("rst", range(4), assert_ns, release_ns + 100, 150)


def frames_cut_by_reset(run, time_ns, seconds):
    """Cut a write of HALF_AMP and a read of ID by rst_n while the host finishes each frame, then set
    the time registers and clear the output hold again."""
    # Write through rst_n, which leaves HALF_AMP at its reset value
    reset_in_frame(run, time_ns)
    time_ns = run.write(time_ns, 0x11, 0x5A)
    time_ns = run.read(time_ns + 600, 0x11, 16)

    # Read through rst_n, which returns 0
    reset_in_frame(run, time_ns + 600)
    time_ns = run.read(time_ns + 600, 0x00, 0)
    time_ns = run.read(time_ns + 600, 0x00, 0x4D4C0001)

    # Set the chip up as before
    time_ns = run.setup_time(time_ns, NOMINAL, TOLERANCE, seconds)
    return run.write(time_ns + 600, sc.CONTROL, 0)


def spi_run():
    run = Scenario("spi", 900, seed=29)
    rng = run.rng
    first = start_run(run)
    pps_train(run, first, 4)

    # Frames cut short, each followed at once by a whole frame
    time_ns = first + 3000
    run.event(time_ns, sc.OP_ABORT, 0x10, 99, 47)
    time_ns = run.read(time_ns + 47 * 40 + 20, 0x00, 0x4D4C0001)
    run.event(time_ns + 600, sc.OP_ABORT, 0x80 | 0x00, 0, 20)
    time_ns = run.read(time_ns + 600 + 20 * 40 + 20, 0x10, 24)

    # Register write and read back, unlisted and read-only addresses
    time_ns = run.write(time_ns + 600, 0x03, 0x001)
    time_ns = run.read(time_ns + 600, 0x03, 0x001, 0xFFF)
    time_ns = run.write(time_ns + 600, 0x05, 0xFFFFFFFF)
    time_ns = run.read(time_ns + 600, 0x05, 0)
    time_ns = run.read(time_ns + 600, 0x7F, 0)
    time_ns = run.write(time_ns + 600, 0x00, 0x12345678)
    time_ns = run.read(time_ns + 600, 0x00, 0x4D4C0001)
    time_ns = run.read(time_ns + 600, NOMINAL_SAMPLES_ADDRESS, NOMINAL, 0x3FFFFFF)
    time_ns = run.read(time_ns + 600, 0x19, TOLERANCE, 0x3FFFFFF)
    time_ns = run.read(time_ns + 600, 0x2A, 0, 0xFFFF)

    # Traffic, with reads in between
    traffic_end = first + 255000
    for channel in range(4):
        busy_traffic(run, channel, sample_of(run, channel, time_ns + 6000 + 3000 * channel),
                     sample_of(run, channel, traffic_end), 0.5)
    run.event(first + 1000 + SECOND_NS, sc.OP_IRQ, 0, 1)
    run.read(first + 4000 + SECOND_NS, 0x04, 0x001, 0x001)
    end = run.write(first + 7000 + SECOND_NS, 0x04, 0x001)
    run.event(end + 1000, sc.OP_IRQ, 0, 0)
    run.read(end + 1500, 0x04, 0x000, 0x001)
    run.read(end + 5000, 0x00, 0x4D4C0001)
    run.read(end + 8000, 0x1C, 0x2A5A1, 0x3FFFF)

    # Frames that rst_n cuts while every channel is quiet
    time_ns = frames_cut_by_reset(run, traffic_end + 35000, 0x2A5A1)

    # Change the processing registers while every channel is quiet
    time_ns += 600
    settings = [(0x10, 30), (0x11, 20), (0x13, 10), (0x14, 6), (0x12, 24), (0x0F, (40 << 8) | 180)]
    for address, value in settings:
        time_ns = run.write(time_ns, address, value) + 600
        mask = 0x3FFF if address < 0x10 else 0xFF
        time_ns = run.read(time_ns, address, value, mask) + 600
    for segment in range(7):
        time_ns = run.read(time_ns, 0x08 + segment, (16 << 8) | (32 * segment), 0x3FFF) + 600

    # Read the settings again, each after a write with other data
    for address, value in settings:
        mask = 0x3FFF if address < 0x10 else 0xFF
        time_ns = run.read(time_ns, address, value, mask) + 600
    time_ns = run.write(time_ns, 0x2A, 0) + 600
    time_ns = run.read(time_ns, 0x2A, 0, 0xFFFF) + 600

    # Traffic with the new settings, one reply in the top companding segment
    place(run, 0, sample_of(run, 0, time_ns + 30000), "DF17", 840, expect={"kind": "single"}, label="top segment")
    for channel in range(4):
        busy_traffic(run, channel, sample_of(run, channel, time_ns + 200000 + 3000 * channel),
                     sample_of(run, channel, first + 820000), 0.5)
    run.final = {"time": run.duration_ns - 40000, "figures": "redecode", "counts": False}
    return run


def bist_run():
    run = Scenario("bist", 760, seed=31)
    first = start_run(run)
    pps_train(run, first, 3)
    start = first + 240000
    hold_ns = BIST_CYCLES * sc.CLK_PS // 1000
    for channel in range(4):
        traffic_with_breaks(run, channel, first + 5000 + 4000 * channel, first + 700000,
                            [(start, start + hold_ns + 25000)])
    run.write(start - 3000, 0x03, 0x004)
    time_ns = run.write(start, BIST_CONTROL_ADDRESS, 1)
    run.event(time_ns + 300, sc.OP_IRQ, 0, 0)
    run.event(time_ns + 500, sc.OP_QUIET_ON)
    run.read(time_ns + 600, 0x02, 0x100, 0x700)
    run.read(time_ns + 3200, 0x31, 0x20000, 0x303FF)
    run.event(time_ns + hold_ns - 5000, sc.OP_QUIET_OFF)
    run.window("bist", range(4), time_ns + sc.WRITE_SETTLE_NS, time_ns + sc.WRITE_SETTLE_NS + hold_ns, 3000)
    after = time_ns + hold_ns + 6000
    run.read(after, 0x31, 0x10000, 0x303FF)
    run.read(after + 2600, 0x02, 0x200, 0x70F)
    run.event(after - 500, sc.OP_IRQ, 0, 1)
    run.read(after + 5200, 0x04, 0x004, 0x004)
    run.read(first + 2 * SECOND_NS + 10000, 0x02, 0x20F, 0x70F)
    run.final = {"time": run.duration_ns - 40000, "figures": "redecode", "counts": False}
    return run


def faded_reply(run, channel, sample, kind, count=3):
    # Send a few bits at a level well below the preamble, so they lose their agreement confidence
    bits = modes.random_reply(run.rng, kind)
    amplitude = int(run.rng.integers(300, 400))
    positions = weak_positions(run.rng, count, 8, len(bits) - 1)
    weak = {position: (amplitude - 152, 0) for position in positions}
    entry = run.reply(channel, sample, bits, amplitude, weak=weak, label=f"faded {kind} ch{channel}")
    entry["expect"] = {"kind": "single", "attempted": 0, "changed": 0, "correct": 1, "low_min": count}
    return entry


def pool_run(repair_offset=3935):
    run = Scenario("pool", 980, seed=37)
    first = start_run(run)
    pps_train(run, first, 3)

    # Four replies at once, then channel 2 again while the other three still hold their slots
    when = first + 5000
    for channel, delay, kind in ((0, 0, "DF17"), (2, 3000, "DF11"), (1, 6000, "DF18"), (3, 9000, "DF20")):
        faded_reply(run, channel, sample_of(run, channel, when + delay), kind)
    faded_reply(run, 2, sample_of(run, 2, when + 77000), "DF17")

    # Slot of an overlapped reply taken by another channel while its job runs
    when = first + 220000
    sample = sample_of(run, 2, when)
    pair(run, 2, sample, "DF17", "DF11", 4000, label="reused slot")
    place(run, 0, sample_of(run, 0, when + 115800), "DF18", expect={"kind": "single"}, label="slot taker")

    # Reject preambles whose sample before pulse 1 lies one step above the threshold, at two
    # offsets so that the threshold is once even and once odd
    when = first + 470000
    for offset in (24, 25):
        if offset != 24:
            run.write(when - 10000, 0x10, offset)
        for channel in range(4):
            sample = sample_of(run, channel, when + 3000 * channel)
            threshold = run.threshold_at(channel, sample - 1)
            entry = run.reply(channel, sample, [], 300, phase=0.0, label=f"gap above ch{channel} T {threshold}")
            entry["expect"] = "none"
            run.set_sample(channel, sample - 1, 4 * (threshold + 1) + 1)
        when += 25000
    run.write(when, 0x10, 24)

    # Overlap that needs a repair of the earlier reply
    when = first + 540000
    earlier, _ = pair(run, 3, sample_of(run, 3, when), "DF17", "DF17", repair_offset, label="repair")
    earlier["expect"].update({"attempted": 1, "changed": 2, "correct": 1})

    # Capture reset in the cycle in which a match would take the last free slot
    cancelled_match_case(run, first + 780000)
    run.final = {"time": run.duration_ns - 40000, "figures": "redecode", "counts": True}
    return run


# Core cycles from the first edge after channel 0's match sample is written to the cycle in which
# the pool allocates its slot, in the cancelled match case. The detector's report waits for its
# edge reads from the buffer, so this was measured in simulation for that case alone, and a change
# to the detector or the pool's pipeline must be carried here.
CANCELLED_MATCH_CYCLES = 118


def cancelled_match_case(run, time_ns):
    """Capture reset of channel 0 in the cycle in which its match would take the last free slot,
    with channel 2's match one cycle later, which must still find that slot free."""
    # Hold three slots: channel 3's finished reply, the one that follows it at once, and channel 1's
    sample = sample_of(run, 3, time_ns)
    held = place(run, 3, sample, "DF11", 200, expect={"kind": "single", "long": 0}, label="held slot ch3")
    following = place(run, 3, last_sample(held) - 198, "DF11", 296, expect={"kind": "single", "long": 0},
                      phase=0.0, label="following slot ch3")
    place(run, 1, sample_of(run, 1, time_ns + 4000), "DF11", expect={"kind": "single", "long": 0},
          label="busy slot ch1")

    # Match channels 0 and 2 before channel 3's finished reply leaves its slot
    match_ns = int(run.edge_times(3)[following["sample"]]) // 1000 + 500
    cancelled = place(run, 0, sample_of(run, 0, match_ns), "DF11", 300, label="cancelled match ch0")
    place(run, 2, sample_of(run, 2, match_ns) + 2, "DF11", 300, expect={"kind": "single", "long": 0},
          label="last slot ch2")

    # Time the CONTROL write so that the reset reaches the pool in the allocation cycle
    written_ps = int(run.edge_times(0)[cancelled["sample"] + 200])
    first_edge_ps = sc.CLK_FIRST_RISE_PS + ((written_ps - sc.CLK_FIRST_RISE_PS) // sc.CLK_PS + 1) * sc.CLK_PS
    allocation_ps = first_edge_ps + CANCELLED_MATCH_CYCLES * sc.CLK_PS
    last_bit_ps = allocation_ps - 7 * sc.CLK_PS // 2
    write_ns = last_bit_ps // 1000 - sc.SPI_FIRST_RISE_NS - 47 * sc.SPI_BIT_NS
    if run.control_edge(write_ns) != allocation_ps - sc.CLK_PS:
        raise sc.model.ModelError(f"{run.name}: CONTROL write at {write_ns} ns misses the allocation cycle")
    start = run.write(write_ns, sc.CONTROL, 0x10)
    release = clear_release(run, start + 62000)
    run.write(release, sc.CONTROL, 0)
    _, end_ns = run.capture_release(0, release)
    run.window("capture", (0,), start, end_ns, 10)


def empty_in_reply(entry, sample):
    """True when the reply puts no pulse on the sample."""
    offset = sample - entry["sample"]
    if offset < 0 or offset >= 320 + 40 * len(entry["bits"]):
        return True
    if offset < 320:
        return all(not (pulse <= offset < pulse + 20) for pulse in (0, 40, 140, 180))
    bit = entry["bits"][(offset - 320) // 40]
    return (bit == 1) != ((offset - 320) % 40 < 20)


def faint_pair(run, channel, sample, kind):
    # Put the gap samples of the later preamble on empty chips of the earlier reply, so that only
    # the two levels decide whether it matches
    first = place(run, channel, sample, kind, 14, expect={"kind": "first", "long": int(kind in LONG_KINDS)},
                  label=f"faint first ch{channel}", phase=0.0)
    offset = int(run.rng.integers(600, 1200))
    while not all(empty_in_reply(first, sample + offset + gap) for gap in (-1, 30, 100, 170)):
        offset += 1
    second = place(run, channel, sample + offset, "DF11", 18, expect={"kind": "second", "long": 0},
                   label=f"faint second ch{channel}", phase=0.0)
    return first, second


def clear_release(run, time_ns):
    """Move a CONTROL write forward until every channel's release is clear of clock edges."""
    for _ in range(200):
        try:
            for channel in range(4):
                run.capture_release(channel, time_ns)
            return time_ns
        except sc.model.ModelError:
            time_ns += 3
    raise sc.model.ModelError("no clear release time")


# Chains of replies in which a preamble's gap sample, or the sample before its pulse 1 (-1), lands
# on the last sample of the reply before it. Each step names that reply: a slot's reply, or the
# first or second reply of an overlapped pair. Slot steps 170 and 100 take a second slot before the
# reply before them has left its own, so channel 3 starts only after channel 0 has taken both, and
# the pool of four is never found full.
LAST_SAMPLE_CHAINS = (
    (0, 0, (("slot", 170), ("slot", 100), ("first", 30), ("slot", -1))),
    (1, 3000, (("first", 170), ("first", 100), ("slot", 30))),
    (2, 6000, (("first", -1), ("second", 170), ("second", 100))),
    (3, 135000, (("second", -1), ("second", 30))),
)


def last_sample_plan(steps):
    """Offset, length, level and kind of each reply of a chain, and the last samples it tests.

    A reply that starts inside another is 24 log units above it, and an overlap 30 above the reply
    it overlaps, so that its pulses clear the raised threshold and its edges the pulses below.
    """
    replies = [{"offset": 0, "long": steps[0][0] == "first", "level": 100, "kind": "single"}]
    ends = []
    for index, (role, gap) in enumerate(steps):
        earlier = replies[-1]
        target = earlier
        if role != "slot":
            earlier["kind"] = "first"
            later = {"offset": earlier["offset"] + 400, "long": False, "level": earlier["level"] + 30,
                     "kind": "second"}
            replies.append(later)
            if role == "second":
                target = later
        end = target["offset"] + (4799 if target["long"] else 2559)
        following = index + 1 < len(steps) and steps[index + 1][0] == "first"
        replies.append({"offset": end - gap, "long": following, "level": target["level"] + 24, "kind": "single"})
        ends.append(end)
    return replies, ends


def last_sample_chain(run, channel, start_ns, steps):
    """Place a chain clear of PPS flags, and return its first sample and the last samples it tests."""
    replies, ends = last_sample_plan(steps)
    sample = sample_of(run, channel, start_ns)
    while not all(clear_of_flags(run, channel, sample + reply["offset"]) for reply in replies):
        sample += 150
    for reply in replies:
        kinds = LONG_KINDS if reply["long"] else SHORT_KINDS

        # Draw a reply whose last bit is 0, which puts a pulse on its last sample
        bits = [1]
        while bits[-1] != 0:
            bits = modes.random_reply(run.rng, kinds[int(run.rng.integers(0, len(kinds)))])
        origin = sample + reply["offset"]
        entry = run.reply(channel, origin, bits, 4 * reply["level"], phase=0.0,
                          label=f"last sample {reply['kind']} ch{channel} at {origin}")
        entry["expect"] = {"kind": reply["kind"], "long": int(reply["long"])}
    return sample, [sample + end for end in ends]


def check_last_samples(run, channel, samples):
    """Refuse a chain whose tested last samples would not be above the plain threshold anyway."""
    _, values = run.adc_values(channel, max(samples) + 1)
    margins = []
    for sample in samples:
        level = int(sc.model.compand(values[sample:sample + 1], sc.model.DEFAULT_REGISTERS["compand"])[0])
        threshold = run.threshold_at(channel, sample)
        if level <= threshold:
            raise sc.model.ModelError(f"{run.name}: last sample {sample} of channel {channel} at {level} is "
                                      f"not above the threshold {threshold}")
        margins.append(level - threshold)
    return margins


def threshold_run():
    run = Scenario("threshold", 800, seed=41)
    run.floor = [0, 0, 0, 0]
    run.noise_span = 1
    run.allow_missing_edges = True
    first = start_run(run)
    pps_train(run, first, 3)

    # Overlap faint replies at a zero CFAR offset
    # The earlier reply's ref plus RETRIGGER stays below HALF_AMP, so the raised threshold clamps
    # to 0 and the later preamble at level 4 is matched against the plain threshold.
    time_ns = run.write(first + 2000, 0x10, 0) + 600
    run.write(time_ns, 0x12, 1)
    for channel in range(4):
        sample = sample_of(run, channel, first + 26000 + 3000 * channel)
        faint_pair(run, channel, sample, random_kind(run.rng, False))
    time_ns = run.write(first + 150000, 0x10, 24) + 600
    run.write(time_ns, 0x12, 24)

    # Release the capture resets under strong preambles
    # Each channel publishes its first threshold two samples after the preamble's origin, so the
    # match comes two samples late and most bits lose their agreement confidence. A release one
    # sample earlier would match one sample late, with every bit confident.
    next_pps = first + SECOND_NS
    start = run.write(next_pps - 9000, 0x01, 0xF0)
    release = clear_release(run, next_pps - 5600)
    run.write(release, 0x01, 0)
    for channel in range(4):
        sample, end_ns = run.capture_release(channel, release)
        run.window("capture", (channel,), start, end_ns, 10)
        entry = place(run, channel, sample + 418, "DF17", 700, label=f"first threshold ch{channel}", phase=0.0)
        entry["detected_late"] = 2
        entry["expect"] = {"kind": "single", "correct": 1, "attempted": 0, "low_min": 20}
    run.read(next_pps + 6000, 0x02, 0x000F, 0x000F)

    # Put gap samples on the last samples of replies, timing the chains from channel 0's
    lead_ns = None
    margins = []
    for channel, delay_ns, steps in LAST_SAMPLE_CHAINS:
        start_ns = first + 345000 if lead_ns is None else lead_ns + delay_ns
        sample, ends = last_sample_chain(run, channel, start_ns, steps)
        if lead_ns is None:
            lead_ns = int(run.edge_times(channel)[sample]) // 1000
        margins += check_last_samples(run, channel, ends)
    run.notes.append(f"{len(margins)} gap samples on last samples, {min(margins)} to {max(margins)} "
                     f"above the plain threshold")
    run.final = {"time": run.duration_ns - 40000, "figures": "redecode", "counts": True}
    return run


class Planner:
    """Place single replies on all four channels so that their ends lie at least gap_ns apart.

    The queue then accepts the records in the order of their ends, whatever the back end's delay.
    """

    def __init__(self, run, start_ns, gap_ns=10000):
        self.run = run
        self.gap_ns = gap_ns
        self.edges = [run.edge_times(channel) for channel in range(4)]
        self.free = [sample_of(run, channel, start_ns + 3000 * channel) for channel in range(4)]
        self.last_end_ns = 0
        self.blocks = []
        self.end_blocks = []

    def time_of(self, channel, sample):
        return int(self.edges[channel][sample + 1]) // 1000

    def block(self, channels, start_ns, end_ns):
        """Keep every reply of these channels out of the span."""
        self.blocks.append((tuple(channels), start_ns, end_ns))

    def block_ends(self, start_ns, end_ns):
        """Let no reply end in the span."""
        self.end_blocks.append((start_ns, end_ns))

    def restart(self, start_ns):
        for channel in range(4):
            self.free[channel] = max(self.free[channel], sample_of(self.run, channel, start_ns + 3000 * channel))

    def fit(self, channel, kind):
        length = 4799 if kind in LONG_KINDS else 2559
        sample = self.free[channel]
        for _ in range(1000):
            begin_ns = self.time_of(channel, sample)
            end_ns = self.time_of(channel, sample + length)
            moved = False
            if end_ns < self.last_end_ns + self.gap_ns:
                sample += (self.last_end_ns + self.gap_ns - end_ns) // 25 + 1
                moved = True
            for channels, start_ns, stop_ns in self.blocks:
                if channel in channels and begin_ns < stop_ns and end_ns > start_ns:
                    sample = sample_of(self.run, channel, stop_ns) + 1
                    moved = True
            for start_ns, stop_ns in self.end_blocks:
                if start_ns <= end_ns <= stop_ns:
                    sample += (stop_ns - end_ns) // 25 + 2
                    moved = True
            if not clear_of_flags(self.run, channel, sample):
                sample += 150
                moved = True
            if not moved:
                return sample, end_ns
        raise sc.model.ModelError(f"{self.run.name}: no room for a reply on channel {channel}")

    def add(self, kind):
        choices = [(self.fit(channel, kind), channel) for channel in range(4)]
        (sample, end_ns), channel = min(choices, key=lambda item: (item[0][1], item[1]))
        entry = place(self.run, channel, sample, kind, expect={"kind": "single"},
                      label=f"{kind} ch{channel} ending {end_ns}")
        self.free[channel] = last_sample(entry) + int(self.run.rng.integers(450, 600))
        self.last_end_ns = end_ns
        return end_ns

    def until(self, stop_ns, long_share=0.35):
        while True:
            kind = random_kind(self.run.rng, self.run.rng.random() < long_share)
            if min(self.fit(channel, kind)[1] for channel in range(4)) > stop_ns:
                return
            self.add(kind)


def fill_kinds(rng, waiting, target):
    """Pick record sizes, at random, that bring the queue to exactly target words."""
    kinds = []
    reachable = lambda words: words == 0 or words in (3, 4) or words >= 6
    while waiting < target:
        if target - waiting > 30:
            size = 4 if rng.random() < 0.35 else 3
        else:
            options = [size for size in (3, 4) if reachable(target - waiting - size)]
            size = options[int(rng.integers(0, len(options)))]
        kinds.append(size)
        waiting += size
    return kinds


def queue_run():
    run = Scenario("queue", 6000, seed=43)
    rng = run.rng
    first = start_run(run, clear_hold=False)
    pps_train(run, first, 29)
    run.read(first + 1000, sc.CONTROL, 0x2)
    hold = 0x2

    # Fill the held queue past full, with a capture reset of channel 1 on the way
    planner = Planner(run, first + 4000)
    capture_at = first + 1500000
    planner.block((1,), capture_at - 60000, capture_at + 40000)
    place(run, 1, sample_of(run, 1, capture_at - 55000), random_kind(rng, False), expect="none",
          label="cut by the capture reset")
    time_ns = run.write(capture_at, sc.CONTROL, hold | 1 << 5)
    time_ns = run.read(time_ns + 600, 0x21, 0, 0x3FFFFFF)
    end = run.write(time_ns + 600, sc.CONTROL, hold)
    run.read(end + 20, sc.CONTROL, hold)
    run.window("capture", (1,), capture_at + sc.FRAME_NS + sc.WRITE_SETTLE_NS, end + sc.WRITE_SETTLE_NS, 150)

    # Bring the queue to 506 words, then offer a short record that fills it to 509, a long one that
    # no longer fits, a short one that fills it to 512, and two that find it full
    sizes = fill_kinds(rng, 0, 506) + [3, 4, 3, 3, 4]
    for size in sizes:
        planner.add(random_kind(rng, size == 4))
    run.fill_sizes = sizes
    fill_end = planner.last_end_ns + 20000

    # Read the count, then let the records go, holding them once more while they leave
    run.accepted_read = run.read(fill_end, 0x2A, 0, 0xFFFF) - sc.FRAME_NS
    run.fill_end = fill_end
    time_ns = run.read(fill_end + 2600, sc.CONTROL, hold)
    release = run.write(time_ns + 600, sc.CONTROL, 0)
    run.write(release + 30000, sc.CONTROL, hold)
    run.write(release + 60000, sc.CONTROL, 0)
    planner.restart(release)
    planner.block_ends(0, release + 40000)

    # Hold the output again and let records wait, then lose them to a core soft reset
    hold_at = release + 150000
    planner.block_ends(hold_at - 10000, hold_at + sc.FRAME_NS + 10000)
    run.write(hold_at, sc.CONTROL, hold)
    core_at = hold_at + 150000
    planner.block(range(4), core_at - 60000, core_at + 60000)
    for channel in range(4):
        place(run, channel, sample_of(run, channel, core_at - 52000 + 1000 * channel), random_kind(rng, False),
              expect="none", label=f"cut by the core soft reset ch{channel}")
    planner.until(core_at - 66000)
    time_ns = run.write(core_at, sc.CONTROL, hold | 1)
    run.event(time_ns + 500, sc.OP_QUIET_ON)
    time_ns = run.read(time_ns + 600, 0x00, 0x4D4C0001)
    time_ns = run.read(time_ns + 600, 0x20, 0, 0x3FFFFFF)
    time_ns = run.read(time_ns + 600, 0x1A, round(NOMINAL * 25000 / sc.CLK_PS))
    end = run.write(time_ns + 600, sc.CONTROL, hold)
    run.event(end, sc.OP_QUIET_OFF)
    run.read(end + 20, sc.CONTROL, hold)
    run.window("core", range(4), core_at + sc.FRAME_NS + sc.WRITE_SETTLE_NS, end + sc.WRITE_SETTLE_NS, 150)
    run.read(end + 3000, 0x02, 0x0000, 0x000F)
    run.lost = [(hold_at, core_at)]

    # Records after the core soft reset wait for the hold to clear
    planner.restart(end + 40000)
    clear_at = end + 200000
    planner.block_ends(clear_at - 10000, clear_at + sc.FRAME_NS + 10000)
    planner.until(clear_at + 100000)
    run.write(clear_at, sc.CONTROL, 0)

    # Hold again and lose the waiting records to rst_n; rst_n sets the hold itself
    hold_at = planner.last_end_ns + 30000
    run.write(hold_at, sc.CONTROL, hold)
    reset_at = hold_at + 150000
    for rise in run.pps_rises:
        if reset_at - 20000 < rise < reset_at + 30000:
            reset_at = rise + 30000
    planner.block(range(4), reset_at - 70000, reset_at + 60000)
    for channel in range(4):
        place(run, channel, sample_of(run, channel, reset_at - 60000 + 1000 * channel), random_kind(rng, False),
              expect="none", label=f"cut by rst_n ch{channel}")
    planner.restart(hold_at + 40000)
    planner.until(reset_at - 76000)
    release = reset_at + 3000
    run.event(reset_at, sc.OP_RESET_ASSERT)
    run.read(reset_at + 300, 0x00, 0, 0xFFFFFFFF)
    run.event(release, sc.OP_RESET_RELEASE)
    run.window("rst", range(4), reset_at, release + 100, 150)
    run.read(release + 4, 0x00, 0x4D4C0001)
    time_ns = run.setup_time(release + 2000, NOMINAL, TOLERANCE, 0x1234)
    run.read(time_ns + 600, sc.CONTROL, hold)
    run.read(release + 20000, 0x02, 0x0000, 0x000F)
    run.lost.append((hold_at, reset_at))

    # Records after rst_n wait until the host clears the hold
    planner.restart(release + 40000)
    count_at = release + 250000
    planner.until(count_at - 20000)
    run.waiting_read = run.read(count_at, 0x2A, 0, 0xFFFF) - sc.FRAME_NS
    run.waiting_span = (release, count_at)
    run.write(count_at + 2600, sc.CONTROL, 0)
    run.post = queue_records
    run.final = {"time": count_at + 100000, "figures": None, "counts": False}
    return run


def queue_records(run, records):
    """Keep the records that the queue accepts and sends, and fill in the counts read."""
    records = sorted(records, key=lambda record: record["end_ns"])
    for earlier, later in zip(records, records[1:]):
        if later["end_ns"] - earlier["end_ns"] < 9000:
            raise sc.model.ModelError(f"{run.name}: records end {earlier['end_ns']} and {later['end_ns']} "
                                      f"too close for their order to be known")
    filling = [record for record in records if record["end_ns"] < run.fill_end]
    sizes = [len(record["words"]) for record in filling]
    if sizes != run.fill_sizes:
        raise sc.model.ModelError(f"{run.name}: the fill gave {len(sizes)} records, not the planned {len(run.fill_sizes)}")
    accepted, waiting = sc.model.queue_accepts(sizes)
    if waiting != sc.model.QUEUE_WORDS or accepted[-5:] != [True, False, True, False, False]:
        raise sc.model.ModelError(f"{run.name}: the fill ends at {waiting} words")
    kept = [record for record, taken in zip(filling, accepted) if taken]
    for record in records[len(filling):]:
        if not any(start <= record["end_ns"] < stop for start, stop in run.lost):
            kept.append(record)
    for record in kept:
        record["ordered"] = 1
    first, last = run.waiting_span
    waiting_count = sum(1 for record in records if first < record["end_ns"] < last)
    run.events = [event for event in run.events if event[0] not in (run.accepted_read, run.waiting_read)]
    run.read(run.accepted_read, 0x2A, sum(accepted), 0xFFFF)
    run.read(run.waiting_read, 0x2A, waiting_count, 0xFFFF)
    lost = len(records) - len(filling) - (len(kept) - sum(accepted))
    run.notes.append(f"{len(filling)} records offered to the held queue, {sum(accepted)} accepted, "
                     f"{len(filling) - sum(accepted)} dropped, {lost} lost to resets, {waiting_count} waiting after rst_n")
    return kept


def pps_run():
    run = Scenario("pps", 760, seed=47)
    first = start_run(run)
    pps_train(run, first, 3)
    second = first + SECOND_NS
    for rise in run.pps_rises:
        if abs(rise - second) < 100:
            second = rise

    # Release every capture reset about 1 us into a PPS pulse
    start = run.write(second - 9000, sc.CONTROL, 0xF0) - sc.FRAME_NS
    release = clear_release(run, second - 1020)
    run.write(release, sc.CONTROL, 0)
    for channel in range(4):
        sample, end_ns = run.capture_release(channel, release)
        run.window("capture", (channel,), start + sc.FRAME_NS + sc.WRITE_SETTLE_NS, end_ns, 10)
        traffic_with_breaks(run, channel, first + 5000 + 4000 * channel, first + 700000,
                            [(start, end_ns + 1000)])

    # The pulse is no edge, so time stays invalid until the next PPS
    run.read(second + 8000, 0x02, 0x0000, 0x000F)
    run.read(second + SECOND_NS + 10000, 0x02, 0x000F, 0x000F)
    time_ns = second + SECOND_NS + 13000
    for channel in range(4):
        time_ns = run.read(time_ns, 0x20 + channel, 0, 0x3FFFFFF) + 600
    time_ns = second + 2 * SECOND_NS + 10000
    for channel in range(4):
        time_ns = run.read(time_ns, 0x20 + channel, run.pps_period(channel, time_ns), 0x3FFFFFF) + 600
    run.final = {"time": run.duration_ns - 40000, "figures": "redecode", "counts": True}
    return run


# Earlier and later pulse amplitude above the floor, in ADC counts. Companded by 4, the later
# reference exceeds the earlier by 25, 30, 50, 100 and 30, from one step above the RETRIGGER margin of
# 24. The last pair's earlier reply lies 25 above the floor, and the run lowers CFAR_OFFSET to 16 so
# that it is detected.
SWEEP_PAIRS = ((240, 340), (160, 280), (300, 500), (200, 600), (100, 220))
SWEEP_CFAR_OFFSET = {(100, 220): 16}
SWEEP_HALVES = (range(201, 301), range(301, 400))
SWEEP_SPACING = 5800


def overlap_sweep(run, cases, check_length, start_ns):
    """Place one overlapped pair per case (offset, earlier amplitude, later amplitude, earlier long).

    Pairs follow each other on a channel SWEEP_SPACING samples apart, which clears the earlier reply
    read as long and the later one, so that a wrong length cannot reach the next pair.
    """
    rng = run.rng
    starts = [sample_of(run, channel, start_ns + 3000 * channel) for channel in range(4)]
    run.sweep = []
    for index, (offset, amplitude_x, amplitude_y, long_first) in enumerate(cases):
        channel = index % 4
        sample = starts[channel]
        while not (clear_of_flags(run, channel, sample) and clear_of_flags(run, channel, sample + offset)):
            sample += 150
        label = f"sweep {offset} {amplitude_x}/{amplitude_y} ch{channel}"
        expect_first = {"kind": "first"}
        expect_second = {"kind": "second"}
        kind_second = random_kind(rng, index % 2 == 0)
        if check_length:
            expect_first["long"] = int(long_first)
            expect_second["long"] = int(kind_second in LONG_KINDS)
        earlier = place(run, channel, sample, random_kind(rng, long_first), amplitude_x, expect=expect_first,
                        label=f"{label} first")
        later = place(run, channel, sample + offset, kind_second, amplitude_y, expect=expect_second,
                      label=f"{label} second", low_phase=True)
        run.sweep.append((offset, amplitude_x, amplitude_y, earlier, later))
        starts[channel] = sample + SWEEP_SPACING + int(rng.integers(0, 40))


def sweep_us(count):
    return (count // 4 + 1) * SWEEP_SPACING * 25 / 1000


def sweep_run(amplitudes, long_first, half):
    amplitude_x, amplitude_y = amplitudes
    offsets = SWEEP_HALVES[half]
    name = f"sweep_{amplitude_x}_{amplitude_y}_{'long' if long_first else 'short'}_{half + 1}"
    run = Scenario(name, 270 + sweep_us(len(offsets)), seed=1000 + amplitude_x + amplitude_y + 7 * half + long_first)
    first = start_run(run)
    pps_train(run, first, int(run.duration_ns // SECOND_NS))
    start_ns = first + 5000
    if amplitudes in SWEEP_CFAR_OFFSET:
        run.write(first + 2000, 0x10, SWEEP_CFAR_OFFSET[amplitudes])
        start_ns = first + 30000
    cases = [(offset, amplitude_x, amplitude_y, long_first) for offset in offsets]
    overlap_sweep(run, cases, False, start_ns)
    run.final = {"time": run.duration_ns - 40000, "figures": "redecode", "counts": True}
    return run


def first_bit_cases():
    # A sample of the sweep for the bench: every fifth offset, the amplitude pairs that need no
    # register change and both lengths in turn
    pairs = [pair for pair in SWEEP_PAIRS if pair not in SWEEP_CFAR_OFFSET]
    cases = []
    for index, offset in enumerate(range(201, 400, 5)):
        amplitude_x, amplitude_y = pairs[index % len(pairs)]
        cases.append((offset, amplitude_x, amplitude_y, (index // len(pairs)) % 2 == 0))
    return cases


def sweep_truth(run, records):
    """One line per sweep reply: channel, stamp, role, offset, amplitudes, transmitted length and bits."""
    by_sample = {}
    for record in records:
        by_sample.setdefault((record["channel"], record["sample"]), []).append(record)
    lines = []
    for offset, amplitude_x, amplitude_y, earlier, later in run.sweep:
        for role, entry in (("first", earlier), ("second", later)):
            found = [record for sample in (entry["sample"] - 1, entry["sample"])
                     for record in by_sample.get((entry["channel"], sample), [])]
            if len(found) != 1:
                raise sc.model.ModelError(f"{run.name}: {entry['label']} gave {len(found)} records")
            stamp = found[0]["words"][0] & ((1 << 48) - 1)
            bits = entry["bits"]
            value = int("".join(str(bit) for bit in bits), 2)
            lines.append(f"{entry['channel']} {stamp:012x} {role} {offset} {amplitude_x} {amplitude_y} "
                         f"{len(bits)} {value:0{len(bits) // 4}x}")
    return lines


NOMINAL_SAMPLES_ADDRESS = 0x18
BIST_CONTROL_ADDRESS = 0x30
BIST_CYCLES = 5200


RUNS = {
    "formats": formats_run,
    "workload": workload_run,
    "overlaps": overlaps_run,
    "clocks": clocks_run,
    "timebase": timebase_run,
    "capture": capture_run,
    "spi": spi_run,
    "bist": bist_run,
    "pool": pool_run,
    "threshold": threshold_run,
    "queue": queue_run,
    "pps": pps_run,
}

SWEEP_RUNS = {}
for _pair in SWEEP_PAIRS:
    for _long in (True, False):
        for _half in range(len(SWEEP_HALVES)):
            _name = f"sweep_{_pair[0]}_{_pair[1]}_{'long' if _long else 'short'}_{_half + 1}"
            SWEEP_RUNS[_name] = (lambda pair=_pair, long_first=_long, half=_half: sweep_run(pair, long_first, half))


def hold_bad_run():
    """The threshold run as a case that the testbench must fail on its hold and order checks."""
    run = threshold_run()
    run.name = "hold_bad"

    # Clear the hold with a frame that the testbench does not follow
    clear = min(event for event in run.events if event[1] == sc.OP_WRITE and event[2] == sc.CONTROL)
    run.events.remove(clear)
    run.event(clear[0], sc.OP_ABORT, sc.CONTROL, 0, 48)
    run.post = reversed_records
    return run


def reversed_records(run, records):
    # List the records in the reverse of their order and ask for that order
    for record in records:
        record["ordered"] = 1
        record["end_ns"] = -record["end_ns"]
    return records


BAD_CASES = {
    "hold_bad": hold_bad_run,
}


def generate(name, directory):
    run = {**RUNS, **SWEEP_RUNS, **BAD_CASES}[name]()
    records, info = run.expected()
    run.verify(info)
    if hasattr(run, "post"):
        records = run.post(run, records)
    final = run.final
    time_ns = final["time"]
    if final["figures"] and info["overlaps"]:
        run.event(time_ns, sc.OP_FIGURE_REDECODE)
        time_ns += sc.FRAME_NS + 600
    if final["figures"] == "all":
        run.event(time_ns, sc.OP_FIGURE_DROPS)
        time_ns += 6 * (sc.FRAME_NS + 600)
    counts = final["counts"]
    finish_checks(run, time_ns, slot_drops=info["slot_drops"], overlaps=info["overlaps"] if counts else None,
                  records=len(records) if counts else None, figures=False)
    run.write_files(directory, COMMAND, records)
    if name in SWEEP_RUNS:
        with open(f"{directory}/{name}.truth.txt", "w") as handle:
            handle.write(f"# Generated by {COMMAND}, run {name}; do not edit\n")
            handle.write("# channel stamp role offset amplitude_first amplitude_second length bits\n")
            for line in sweep_truth(run, records):
                handle.write(line + "\n")
    long_count = sum(1 for record in records if len(record["words"]) == 4)
    lines = [f"{name}: {len(records)} records ({long_count} long), {info['overlaps']} overlaps, "
             f"{info['slot_drops']} slot drops, {info['ignored']} ignored matches"]
    lines += [f"  note: {note}" for note in sorted(set(run.notes))]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", help="runs to generate, all by default")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                       "tests", "cases"))
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    names = arguments.runs or list(RUNS) + list(BAD_CASES)
    if arguments.runs == ["sweep"]:
        names = list(SWEEP_RUNS)
    print(f"generating {' '.join(names)}", flush=True)
    with multiprocessing.Pool(arguments.jobs) as pool:
        waiting = [pool.apply_async(generate, (name, arguments.out)) for name in names]
        for result in waiting:
            print(result.get(), flush=True)


if __name__ == "__main__":
    main()

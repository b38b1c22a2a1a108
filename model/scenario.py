# Bench run description and expected results

import numpy as np

import mlat_model as model

CLK_PS = 8511
CLK_FIRST_RISE_PS = 4255
SPI_BIT_NS = 40
SPI_FIRST_RISE_NS = 20
FRAME_NS = 20 + 48 * SPI_BIT_NS
PPS_WIDTH_NS = 2000
SAMPLE_PS = 25000
WRITE_SETTLE_NS = 100

OP_WRITE = 0x01
OP_READ = 0x02
OP_READ_NONZERO = 0x03
OP_RESET_ASSERT = 0x04
OP_RESET_RELEASE = 0x05
OP_PPS_HIGH = 0x06
OP_PPS_LOW = 0x07
OP_ABORT = 0x08
OP_FIGURE_REDECODE = 0x09
OP_FIGURE_DROPS = 0x0A
OP_IRQ = 0x0B
OP_QUIET_ON = 0x0C
OP_QUIET_OFF = 0x0D
OP_END = 0x0E
OP_READ_PRINT = 0x0F

HOST_OPS = (OP_WRITE, OP_READ, OP_READ_NONZERO, OP_ABORT, OP_FIGURE_REDECODE, OP_FIGURE_DROPS,
            OP_READ_PRINT)

REGISTER_NAMES = {
    0x08: ("compand", 0), 0x09: ("compand", 1), 0x0A: ("compand", 2), 0x0B: ("compand", 3),
    0x0C: ("compand", 4), 0x0D: ("compand", 5), 0x0E: ("compand", 6), 0x0F: ("compand", 7),
    0x10: ("cfar_offset", None), 0x11: ("half_amp", None), 0x12: ("retrigger", None),
    0x13: ("conf_diff", None), 0x14: ("conf_agree", None),
}

CONTROL = 0x01
NOMINAL_SAMPLES = 0x18
TOL_SAMPLES = 0x19
NOMINAL_CYCLES = 0x1A
TOL_CYCLES = 0x1B
SECONDS = 0x1C
BIST_CONTROL = 0x30

# Core cycles from the first edge after a slot's hand-off sample is written to the edge at which the
# queue takes the record's first word, short and long, for a record that needs no repair. The
# specification leaves this latency to the back end, so a change to its pipeline must be carried
# here, or the capture run's offer cases miss.
FIRST_WORD_CYCLES = {False: 18, True: 25}

RESET_SAMPLES = 40000000
RESET_TOL_SAMPLES = 4000
RESET_CYCLES = 117500000
RESET_TOL_CYCLES = 11750


def xorshift_noise(seed, count, span):
    state = seed & 0xFFFFFFFF
    values = np.empty(count, dtype=np.int64)
    for index in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        values[index] = ((state >> 8) % span) - span // 2
    return values


class Scenario:
    def __init__(self, name, duration_us, seed=1):
        self.name = name
        self.duration_ns = int(duration_us * 1000)
        self.rng = np.random.default_rng(seed)
        self.floor = [120, 124, 116, 128]
        self.noise_span = 7
        self.seeds = [0x1234567 + 7919 * channel + seed for channel in range(4)]
        self.start_ps = [2000 + 3100 * channel for channel in range(4)]
        self.segments = [[(0, SAMPLE_PS, 0)] for _ in range(4)]
        self.replies = []
        self.events = []
        self.windows = []
        self.drop_bursts = []
        self.levels_set = []
        self.pps_rises = []
        self.nominal_samples = RESET_SAMPLES
        self.tol_samples = RESET_TOL_SAMPLES
        self.notes = []
        self.spec_only = False
        self.allow_missing_edges = False
        self.end_ns = self.duration_ns - 5000

    # Clocks

    def set_period(self, channel, period_ps):
        assert period_ps % 4 == 0
        self.segments[channel] = [(0, period_ps, 0)]

    def add_segment(self, channel, sample, period_ps, pre_delay_ps=0):
        assert period_ps % 4 == 0
        self.segments[channel].append((sample, period_ps, pre_delay_ps))
        self.segments[channel].sort()

    def edge_times(self, channel):
        # rising edge of each sample, in ps
        count = 0
        segments = self.segments[channel]
        times = []
        start = self.start_ps[channel]
        horizon = self.duration_ns * 1000 + 10 * SAMPLE_PS
        for index, (sample, period, pre_delay) in enumerate(segments):
            start += pre_delay
            next_sample = segments[index + 1][0] if index + 1 < len(segments) else None
            if next_sample is None:
                number = max(0, (horizon - start) // period + 1)
            else:
                number = next_sample - sample
            assert sample == count
            block = start + period // 4 + period * np.arange(number, dtype=np.int64)
            times.append(block)
            start += period * number
            count += number
        return np.concatenate(times)

    def sample_at(self, channel, time_ns):
        edges = self.edge_times(channel)
        return int(np.searchsorted(edges, time_ns * 1000))

    def capture_release(self, channel, write_ns):
        """First sample taken after the CONTROL write at write_ns ends a capture reset, and a time in ns
        halfway between its rising edge and the next.

        CONTROL changes at the third core clock edge after the last spi_sclk rising edge. The read side
        leaves reset three core edges later, the write side two ADC edges after that, and the sample
        that rises next is the first one written into the FIFO.
        """
        last_bit_ps = (write_ns + SPI_FIRST_RISE_NS + 47 * SPI_BIT_NS) * 1000
        first_clock_ps = CLK_FIRST_RISE_PS + ((last_bit_ps - CLK_FIRST_RISE_PS) // CLK_PS + 1) * CLK_PS
        read_release_ps = first_clock_ps + 5 * CLK_PS
        edges = self.edge_times(channel)
        index = int(np.searchsorted(edges, read_release_ps, side="right"))

        # Refuse a write whose release comes too close to a clock edge to be known
        if min(first_clock_ps - last_bit_ps, last_bit_ps - first_clock_ps + CLK_PS) < 1000:
            raise model.ModelError(f"{self.name}: CONTROL write at {write_ns} ns too close to a core clock edge")
        if min(edges[index] - read_release_ps, read_release_ps - edges[index - 1]) < 2000:
            raise model.ModelError(f"{self.name}: capture release at {write_ns} ns too close to a channel "
                                   f"{channel} edge")
        sample = index + 2
        return sample, int(edges[sample] + (edges[sample + 1] - edges[sample]) // 2) // 1000

    # Host actions

    def event(self, time_ns, op, arg=0, data=0, mask=0):
        self.events.append((int(time_ns), op, arg, data & 0xFFFFFFFF, mask & 0xFFFFFFFF))

    def write(self, time_ns, address, data):
        self.event(time_ns, OP_WRITE, address, data)
        return time_ns + FRAME_NS

    def cut_by_reset(self, time_ns):
        """Whether rst_n is low at a rising edge of spi_sclk in a whole frame that starts at time_ns.

        Such a frame writes nothing, because rst_n clears the frame logic and what follows the release
        is short of 48 bits.
        """
        first = time_ns + SPI_FIRST_RISE_NS
        last = first + 47 * SPI_BIT_NS
        low_since = None
        for time, op, arg, data, mask in sorted(self.events, key=lambda item: item[0]):
            if op == OP_RESET_ASSERT and low_since is None:
                low_since = time
            elif op == OP_RESET_RELEASE and low_since is not None:
                if low_since <= last and time > first:
                    return True
                low_since = None
        return low_since is not None and low_since <= last

    def read(self, time_ns, address, expect, mask=0xFFFFFFFF):
        self.event(time_ns, OP_READ, address, expect, mask)
        return time_ns + FRAME_NS

    def pps(self, time_ns):
        self.pps_rises.append(int(time_ns))
        self.event(time_ns, OP_PPS_HIGH)
        self.event(time_ns + PPS_WIDTH_NS, OP_PPS_LOW)

    def setup_time(self, time_ns, nominal_samples, tol_samples, seconds):
        self.nominal_samples = nominal_samples
        self.tol_samples = tol_samples
        nominal_cycles = round(nominal_samples * SAMPLE_PS / CLK_PS)
        time_ns = self.write(time_ns + 600, NOMINAL_SAMPLES, nominal_samples)
        time_ns = self.write(time_ns + 600, TOL_SAMPLES, tol_samples)
        time_ns = self.write(time_ns + 600, NOMINAL_CYCLES, nominal_cycles)
        time_ns = self.write(time_ns + 600, TOL_CYCLES, nominal_cycles // 20)
        time_ns = self.write(time_ns + 600, SECONDS, seconds)
        return time_ns

    def window(self, kind, channels, start_ns, end_ns, uncertainty_ns, offered=None):
        self.windows.append({"kind": kind, "channels": tuple(channels), "start": start_ns,
                             "end": end_ns, "uncertainty": uncertainty_ns, "offered": offered})

    # Record offer

    def offer_start(self, channel, last_sample, long_reply):
        """Core clock edge, in ps, that starts the offer of a slot record to the queue.

        The slot hands its record to the back end 64 samples after the reply's last sample, and the
        offer's first cycle ends at the edge at which the queue takes the first word.
        """
        write_ps = int(self.edge_times(channel)[last_sample + 64 + 1])
        first_clock_ps = CLK_FIRST_RISE_PS + ((write_ps - CLK_FIRST_RISE_PS) // CLK_PS + 1) * CLK_PS
        if min(first_clock_ps - write_ps, write_ps - first_clock_ps + CLK_PS) < 1000:
            raise model.ModelError(f"{self.name}: channel {channel} hand-off too close to a core clock edge")
        return first_clock_ps + (FIRST_WORD_CYCLES[long_reply] - 1) * CLK_PS

    def control_edge(self, write_ns):
        """Core clock edge, in ps, at which a CONTROL write takes effect."""
        last_bit_ps = (write_ns + SPI_FIRST_RISE_NS + 47 * SPI_BIT_NS) * 1000
        first_clock_ps = CLK_FIRST_RISE_PS + ((last_bit_ps - CLK_FIRST_RISE_PS) // CLK_PS + 1) * CLK_PS
        if min(first_clock_ps - last_bit_ps, last_bit_ps - first_clock_ps + CLK_PS) < 1000:
            raise model.ModelError(f"{self.name}: CONTROL write at {write_ns} ns too close to a core clock edge")
        return first_clock_ps + 2 * CLK_PS

    def offer_kept(self, channel, last_sample, long_reply, window):
        """True when a capture reset reaches the back end during the record's offer, False when it
        comes while the back end still moves or checks the record.

        The queue takes an offered record whole, so it is expected as usual, and a record that the
        reset finds before its offer gives none. A reset that reaches the back end at any other time
        is refused, because it would test neither.
        """
        offer_ps = self.offer_start(channel, last_sample, long_reply)
        cycle = (self.control_edge(window["offered"][1]) - offer_ps) // CLK_PS
        words = 4 if long_reply else 3
        busy = (14 if long_reply else 7) + 1
        if not -busy <= cycle <= words - 2:
            raise model.ModelError(f"{self.name}: capture reset of channel {channel} in cycle {cycle} "
                                   f"of the offer, outside the back end's work on the record")

        # Keep the back end free for the record, or its offer comes later
        end_ps = self.edge_times(channel)[last_sample + 1]
        for entry in self.replies:
            other = entry["sample"] + (model.LONG_LAST if len(entry["bits"]) == 112 else model.SHORT_LAST)
            if entry["channel"] == channel and abs(other - last_sample) <= 1:
                continue
            other_ps = self.edge_times(entry["channel"])[other + 1]
            if abs(other_ps - end_ps) < 10000000:
                raise model.ModelError(f"{self.name}: {entry['label']} ends too close to the offered record")
        return cycle >= 0

    def offer_reset_time(self, channel, last_sample, long_reply, cycle):
        """CONTROL write time, in ns, whose capture reset reaches the back end in the given cycle of the
        record's offer, counted from 0."""
        offer_ps = self.offer_start(channel, last_sample, long_reply)
        last_bit_ps = offer_ps + cycle * CLK_PS - 5 * CLK_PS // 2
        return last_bit_ps // 1000 - SPI_FIRST_RISE_NS - 47 * SPI_BIT_NS

    # Replies

    def reply(self, channel, sample, bits, amplitude, phase=None, weak=None, label="", low_phase=False):
        if phase is None:
            phase = self.clear_phase(amplitude)
            if low_phase:
                phase = float(self.rng.uniform(0.0, min(1.0, 12.0 / (amplitude / 4.0))))
        entry = {"channel": channel, "sample": int(sample), "bits": list(bits), "amplitude": amplitude,
                 "phase": phase, "weak": dict(weak or {}), "label": label}
        self.replies.append(entry)
        return entry

    def clear_phase(self, amplitude):
        # Keep the leading ramp sample well clear of the threshold, which lies 24 to 36 above the floor.
        rise = amplitude / 4.0
        low = min(1.0, 12.0 / rise)
        high = min(1.0, 44.0 / rise)
        width = low + (1.0 - high)
        pick = float(self.rng.uniform(0.0, width))
        return pick if pick < low else high + (pick - low)

    def envelope(self, channel, count):
        level = np.zeros(count, dtype=np.float64)
        for entry in self.replies:
            if entry["channel"] != channel:
                continue
            bits = entry["bits"]
            length = 360 + 40 * len(bits)
            chips = np.zeros(length + 2, dtype=np.float64)
            amplitude = entry["amplitude"]
            for offset in model.PULSE_OFFSETS:
                chips[offset + 1:offset + 21] = amplitude
            for index, bit in enumerate(bits):
                first = 320 + 40 * index + 1
                second = first + 20
                if index in entry["weak"]:
                    right, wrong = entry["weak"][index]
                    chips[first:first + 20] = right if bit else wrong
                    chips[second:second + 20] = wrong if bit else right
                else:
                    chips[first if bit else second:(first if bit else second) + 20] = amplitude
            phase = entry["phase"]
            shaped = (1.0 - phase) * chips[:-1] + phase * chips[1:]
            start = entry["sample"] - 1
            stop = min(count, start + len(shaped))
            if start >= count:
                continue
            level[start:stop] = np.maximum(level[start:stop], shaped[:stop - start])
        return level

    def adc_values(self, channel, count):
        base = np.rint(self.floor[channel] + self.envelope(channel, count)).astype(np.int64)
        noise = xorshift_noise(self.seeds[channel], count, self.noise_span)
        for level_channel, sample, value in self.levels_set:
            if level_channel == channel and sample < count:
                base[sample] = value - noise[sample]
        return base, np.clip(base + noise, 0, 1023)

    def set_sample(self, channel, sample, value):
        # Give one sample an exact ADC value, noise included
        self.levels_set.append((channel, int(sample), int(value)))

    def threshold_at(self, channel, sample):
        """Threshold that applies to a sample of the channel's last epoch, with the reset companding table."""
        edges = self.edge_times(channel)
        count = int(np.searchsorted(edges, self.duration_ns * 1000)) - 2
        write_times = edges[1:count + 1]
        _, x_values = self.adc_values(channel, count)
        registers = self.registers_for(write_times)
        keep = np.ones(count, dtype=bool)
        for window in self.windows:
            if channel in window["channels"]:
                first = int(np.searchsorted(write_times, window["start"] * 1000))
                last = int(np.searchsorted(write_times, window["end"] * 1000, side="right"))
                keep[first:last] = False
                keep[:first] = False
        indices = np.nonzero(keep)[0]
        y = model.compand(x_values[indices], model.DEFAULT_REGISTERS["compand"])
        threshold = model.thresholds(y, registers["cfar_offset"][indices])
        return int(threshold[int(np.searchsorted(indices, sample))])

    # Time base

    def core_seconds(self, time_ns):
        """Core SECONDS just after time_ns, from resets, writes, PPS edges and missing-PPS advances."""
        actions = []
        for time, op, arg, data, mask in self.events:
            if op == OP_RESET_RELEASE:
                actions.append((time, 0, None))
            elif op == OP_WRITE and arg in (SECONDS, NOMINAL_CYCLES, TOL_CYCLES) and not self.cut_by_reset(time):
                actions.append((time + FRAME_NS + WRITE_SETTLE_NS, 1, (arg, data)))
        for time in self.pps_rises:
            actions.append((time + 20, 2, None))
        actions.sort(key=lambda item: item[0])
        seconds = 0
        nominal = RESET_CYCLES
        tolerance = RESET_TOL_CYCLES
        reference = 0
        changes = []
        for time, kind, value in actions:
            if time > time_ns:
                break
            while (time - reference) * 1000 // CLK_PS >= nominal + tolerance:
                reference += (nominal * CLK_PS) // 1000
                seconds += 1
                changes.append(reference + tolerance * CLK_PS // 1000)
            if kind == 0:
                seconds, nominal, tolerance, reference = 0, RESET_CYCLES, RESET_TOL_CYCLES, time
            elif kind == 1:
                if value[0] == SECONDS:
                    seconds = value[1] & 0x3FFFF
                elif value[0] == NOMINAL_CYCLES:
                    nominal = value[1]
                else:
                    tolerance = value[1]
            else:
                if (time - reference) * 1000 // CLK_PS >= nominal // 2:
                    seconds += 1
                    changes.append(time)
                reference = time
        while (time_ns - reference) * 1000 // CLK_PS >= nominal + tolerance:
            reference += (nominal * CLK_PS) // 1000
            seconds += 1
            changes.append(reference + tolerance * CLK_PS // 1000)
        return seconds & 0x3FFFF, changes

    # Sample streams

    def register_changes(self):
        changes = []
        for time, op, arg, data, mask in self.events:
            if op == OP_RESET_ASSERT:
                changes.append((time, "reset", None))
            elif op == OP_WRITE and arg in REGISTER_NAMES and not self.cut_by_reset(time):
                changes.append((time + FRAME_NS + WRITE_SETTLE_NS, arg, data))
        changes.sort(key=lambda item: item[0])
        return changes

    def registers_for(self, write_times):
        count = len(write_times)
        names = ("cfar_offset", "half_amp", "retrigger", "conf_diff", "conf_agree")
        arrays = {name: np.full(count, model.DEFAULT_REGISTERS[name], dtype=np.int64) for name in names}
        tables = [(0, model.DEFAULT_REGISTERS["compand"])]
        current = {name: model.DEFAULT_REGISTERS[name] for name in names}
        table = list(model.DEFAULT_REGISTERS["compand"])
        for time, arg, data in self.register_changes():
            first = int(np.searchsorted(write_times, time * 1000))
            if arg == "reset":
                current = {name: model.DEFAULT_REGISTERS[name] for name in names}
                table = list(model.DEFAULT_REGISTERS["compand"])
            else:
                name, segment = REGISTER_NAMES[arg]
                if name == "compand":
                    table[segment] = (data & 0xFF, (data >> 8) & 0x3F)
                else:
                    current[name] = data & 0xFF
            for name in names:
                arrays[name][first:] = current[name]
            tables.append((first, tuple(table)))
        arrays["tables"] = tables
        arrays["changes"] = [int(np.searchsorted(write_times, time * 1000))
                             for time, arg, data in self.register_changes()]
        return arrays

    def flagged_samples(self, channel, edges):
        flags = []
        for rise in self.pps_rises:
            rise_ps = rise * 1000
            index = int(np.searchsorted(edges, rise_ps, side="right"))
            if index >= len(edges) - 2:
                continue
            if edges[index] - rise_ps < 1500 or (index > 0 and rise_ps - edges[index - 1] < 1500):
                raise model.ModelError(f"{self.name}: PPS at {rise} ns too close to channel {channel} edge")
            if edges[index] > (rise + PPS_WIDTH_NS) * 1000 - 1500:
                self.notes.append(f"channel {channel} misses the PPS at {rise} ns")
                continue
            # The first stage takes the PPS at edge index, the second stage shows it at index + 1,
            # and the logic after the second stage sees it at index + 2, which writes sample index + 1.
            flags.append(index + 1)
        return flags

    def flags_outside_resets(self, channel, flags, boundaries, write_times):
        """Drop the flags of PPS edges that a reset window hides from the channel.

        A PPS that rises while the channel is held, and is still high when it leaves reset, gives no
        flag. A rise that falls near either end of a window cannot be placed, so it is refused.
        """
        kept = []
        for flag in flags:
            hidden = False
            for first, last, window in boundaries:
                margin = window["uncertainty"] // 25 + 8
                if first - margin <= flag < last + margin:
                    if flag < first + margin or flag >= last - margin:
                        raise model.ModelError(f"{self.name}: PPS flag {flag} of channel {channel} too close "
                                               f"to a reset window")
                    hidden = True
            if not hidden:
                kept.append(flag)
        for rise in self.pps_rises:
            for first, last, window in boundaries:
                start_ps = write_times[min(first, len(write_times) - 1)]
                end_ps = write_times[min(last, len(write_times) - 1)]
                if rise * 1000 < start_ps <= (rise + PPS_WIDTH_NS) * 1000 and end_ps < (rise + PPS_WIDTH_NS) * 1000:
                    raise model.ModelError(f"{self.name}: PPS at {rise} ns spans a whole reset window")
        return kept

    def evaluate(self, variant):
        records = []
        info = {"channels": [], "slot_drops": 0, "overlaps": 0, "ignored": 0}
        for channel in range(4):
            info["channels"].append(self.evaluate_channel(channel, variant, records, info))
        return records, info

    def evaluate_channel(self, channel, variant, records, info):
        edges = self.edge_times(channel)
        limit = int(np.searchsorted(edges, self.duration_ns * 1000)) - 2
        edges = edges[:limit + 2]
        write_times = edges[1:limit + 1]
        count = limit
        base, x_values = self.adc_values(channel, count)
        registers = self.registers_for(write_times)
        flags = self.flagged_samples(channel, edges)

        # Accepted samples and epochs
        keep = np.ones(count, dtype=bool)
        boundaries = []
        for window in self.windows:
            if channel not in window["channels"]:
                continue
            shift_start, shift_end = variant.get("window", (0, 0))
            start = (window["start"] + shift_start * window["uncertainty"]) * 1000
            end = (window["end"] + shift_end * window["uncertainty"]) * 1000
            first = int(np.searchsorted(write_times, start))
            last = int(np.searchsorted(write_times, end, side="right"))
            keep[first:last] = False
            boundaries.append((first, last, window))
        clears = []
        for burst_channel, first, last in self.drop_bursts:
            if burst_channel != channel:
                continue
            mode = variant.get("drop", 0)
            span = np.arange(first + 9, last)
            dropped = span[::2] if mode == 0 else span[: int(0.7 * len(span))]
            keep[dropped] = False
            clears.append(int(dropped[0]))
        for sample, period, pre_delay in self.segments[channel]:
            if pre_delay > 150000:
                clears.append(sample)
        flags = self.flags_outside_resets(channel, flags, boundaries, write_times)
        for flag in flags:
            if not keep[flag]:
                raise model.ModelError(f"{self.name}: flagged sample {flag} of channel {channel} not accepted")

        epochs = []
        start = 0
        for first, last, window in sorted(boundaries, key=lambda item: item[0]):
            epochs.append((start, first, window))
            start = last
        epochs.append((start, count, None))

        channel_info = {"epochs": [], "flags": flags}
        for epoch_start, epoch_stop, closing in epochs:
            indices = np.nonzero(keep[epoch_start:epoch_stop])[0] + epoch_start
            if len(indices) < 500:
                continue
            self.evaluate_epoch(channel, variant, indices, x_values, registers, write_times, flags, clears,
                                closing, records, info, channel_info)
        return channel_info

    def evaluate_epoch(self, channel, variant, indices, x_values, registers, write_times, flags, clears,
                       closing, records, info, channel_info):
        length = len(indices)
        y = np.zeros(length, dtype=np.int64)
        tables = registers["tables"]
        for position, (first, table) in enumerate(tables):
            stop = tables[position + 1][0] if position + 1 < len(tables) else len(x_values)
            mask = (indices >= first) & (indices < stop)
            y[mask] = model.compand(x_values[indices[mask]], table)
        per_sample = {name: registers[name][indices] for name in
                      ("cfar_offset", "half_amp", "retrigger", "conf_diff", "conf_agree")}
        replies, sums = model.detect_replies(y, per_sample, variant.get("late"))

        # Time-valid events in sample numbers of this epoch
        position_of = {int(sample): number for number, sample in enumerate(indices)}
        flag_numbers = [position_of[flag] for flag in flags if flag in position_of]
        clear_numbers = []
        for sample in clears:
            number = int(np.searchsorted(indices, sample))
            if 0 < number < length:
                clear_numbers.append(number)
        events = sorted([(number, 1) for number in flag_numbers] + [(number, 0) for number in clear_numbers])

        def valid_at(number):
            state = 0
            for position, kind in events:
                if position <= number:
                    state = kind
            return state

        if closing is None:
            closing_ns = self.end_ns - 30000
            margin_ns = 0
        else:
            closing_ns = closing["start"] - closing["uncertainty"]
            margin_ns = 10000 if closing["kind"] == "capture" else 20000

        change_numbers = [int(np.searchsorted(indices, sample)) for sample in registers["changes"]]
        for reply in replies:
            if reply["kind"] in ("single", "first", "second") and reply["end"] < length:
                for number in change_numbers:
                    if reply["origin"] - 500 <= number <= reply["end"] + 300 and 0 < number < length:
                        raise model.ModelError(f"{self.name}: register write during a reply on channel {channel}")

        epoch_info = {"first": int(indices[0]), "flags": flag_numbers, "replies": []}
        channel_info["epochs"].append(epoch_info)
        for reply in replies:
            kind = reply["kind"]
            if kind == "ignored":
                info["ignored"] += 1
                continue
            if kind == "lost":
                info["slot_drops"] += 1
                continue
            if kind in ("unreported",):
                raise model.ModelError(f"{self.name}: unreported match on channel {channel}")
            if kind == "second":
                info["overlaps"] += 1
            if kind == "cut" or reply["end"] >= length:
                epoch_info["replies"].append(("killed", reply))
                continue
            end_ns = write_times[indices[reply["end"]]] // 1000
            offered = closing["offered"] if closing is not None else None
            if offered is not None and abs(int(indices[reply["origin"]]) - offered[0]) <= 1:
                if not self.offer_kept(channel, int(indices[reply["end"]]), reply["length"] == 112, closing):
                    epoch_info["replies"].append(("killed", reply))
                    continue
            elif end_ns + margin_ns > closing_ns:
                raise model.ModelError(
                    f"{self.name}: channel {channel} reply at sample {indices[reply['origin']]} ends at "
                    f"{end_ns} ns, too close to the reset at {closing_ns} ns")
            if not reply["edges_found"] and not self.allow_missing_edges:
                raise model.ModelError(f"{self.name}: edge missing in channel {channel} reply at "
                                       f"sample {indices[reply['origin']]}")
            detect = reply["detect"]
            near = [position for position, kind_event in events if detect - 2 <= position <= detect + 24]
            if near:
                raise model.ModelError(f"{self.name}: time-valid change near the detection on channel "
                                       f"{channel} at sample {indices[detect]}")
            time_valid = valid_at(detect)
            stamp = 0
            stamp_ignored = 1
            edge_number = reply["origin"] + (reply["mean"] >> 4)
            if time_valid:
                before = [number for number in flag_numbers if number <= edge_number]
                if not before:
                    raise model.ModelError(f"{self.name}: no flagged sample before the edge on channel {channel}")
                flag = before[-1]
                if any(flag < position <= detect for position, kind_event in events if kind_event == 0):
                    raise model.ModelError(f"{self.name}: time-valid cleared inside a stamp on channel {channel}")
                flag_ns = write_times[indices[flag]] // 1000
                seconds, changes = self.core_seconds(flag_ns + 30)
                if any(flag_ns <= change <= flag_ns + 300 for change in changes):
                    raise model.ModelError(f"{self.name}: seconds change near the flag on channel {channel}")
                sub = edge_number - flag
                limit = self.nominal_samples + self.tol_samples
                if sub >= limit:
                    rolls = (sub - limit) // self.nominal_samples + 1
                    sub -= rolls * self.nominal_samples
                    seconds += rolls
                stamp = ((seconds & 0x3FFFF) << 30) | ((sub & 0x3FFFFFF) << 4) | (reply["mean"] & 15)
                stamp_ignored = 0
            decoded = model.decode_reply(reply, sums, per_sample)
            words = model.record_words(channel, 1 if reply["length"] == 112 else 0,
                                       0 if kind == "single" else 1, decoded["attempted"], decoded["changed"],
                                       time_valid, reply["ref"], stamp, decoded["syndrome"],
                                       decoded["low_count"], decoded["bits"])
            reply["sample"] = int(indices[reply["origin"]])
            reply["decoded"] = decoded
            reply["end_ns"] = int(end_ns)
            records.append({"words": words, "stamp_ignored": stamp_ignored, "channel": channel,
                            "sample": int(indices[reply["origin"]]), "kind": kind, "end_ns": int(end_ns)})
            epoch_info["replies"].append(("record", reply))

    # Results

    def finish(self, time_ns):
        self.end_ns = int(time_ns)
        self.event(time_ns, OP_END)
        assert self.end_ns <= self.duration_ns
        busy_until = 0
        for time, op, arg, data, mask in sorted(self.events, key=lambda item: item[0]):
            if op not in HOST_OPS + (OP_END,):
                continue
            if time < busy_until:
                raise model.ModelError(f"{self.name}: host action at {time} ns overlaps the one before")
            length = {OP_ABORT: 40 * mask, OP_FIGURE_DROPS: 5 * FRAME_NS}.get(op, FRAME_NS)
            busy_until = time + length

    def expected(self):
        variants = [{}, {"late": (40, 3)}, {"late": (80, 0)}, {"window": (-1, -1)}, {"window": (1, 1)},
                    {"window": (-1, 1)}, {"window": (1, -1)}, {"drop": 1}]
        if self.spec_only:
            variants = [variant for variant in variants if "late" not in variant]
        reference = None
        for variant in variants:
            records, info = self.evaluate(variant)
            key = sorted((tuple(record["words"]), record["stamp_ignored"]) for record in records)
            if reference is None:
                reference = (records, info, key)
            elif key != reference[2]:
                first = set(reference[2])
                other = set(key)
                raise model.ModelError(f"{self.name}: records depend on {variant}: "
                                       f"{len(first - other)} only in nominal, {len(other - first)} only in variant")
            elif (info["slot_drops"], info["overlaps"]) != (reference[1]["slot_drops"], reference[1]["overlaps"]):
                raise model.ModelError(f"{self.name}: counts depend on {variant}")
        return reference[0], reference[1]

    def stimulus_lines(self):
        lines = []
        for channel in range(4):
            lines.append((0x01 << 120) | (channel << 112) | (self.floor[channel] << 96)
                         | (self.noise_span << 88) | ((self.seeds[channel] & 0xFFFFFFFF) << 56)
                         | self.start_ps[channel])
            for sample, period, pre_delay in self.segments[channel]:
                lines.append((0x02 << 120) | (channel << 112) | (sample << 80) | (period << 56) | pre_delay)
        for time, op, arg, data, mask in sorted(self.events, key=lambda item: item[0]):
            lines.append((0x04 << 120) | (op << 112) | (arg << 104) | (time << 64) | (data << 32) | mask)
        lines.append(0xFF << 120)
        return lines

    def level_runs(self):
        lines = []
        for channel in range(4):
            edges = self.edge_times(channel)
            count = int(np.searchsorted(edges, self.duration_ns * 1000))
            base, _ = self.adc_values(channel, count)
            changed = np.nonzero(base != self.floor[channel])[0]
            position = 0
            while position < len(changed):
                sample = int(changed[position])
                value = int(base[sample])
                stop = position
                while (stop < len(changed) and changed[stop] == sample + (stop - position)
                       and base[changed[stop]] == value and stop - position < 63):
                    stop += 1
                lines.append((channel << 38) | (sample << 16) | ((stop - position) << 10) | value)
                position = stop
        return lines

    def write_files(self, directory, command, records):
        header = f"// Generated by {command}, run {self.name}; do not edit\n"
        with open(f"{directory}/{self.name}.stim.hex", "w") as handle:
            handle.write(header)
            for line in self.stimulus_lines():
                handle.write(f"{line:032x}\n")
        with open(f"{directory}/{self.name}.levels.hex", "w") as handle:
            handle.write(header)
            for line in self.level_runs():
                handle.write(f"{line:010x}\n")
        with open(f"{directory}/{self.name}.records.hex", "w") as handle:
            handle.write(header)
            for record in sorted(records, key=lambda item: item["end_ns"]):
                words = record["words"] + [0] * (4 - len(record["words"]))
                value = 0x80 | (record.get("ordered", 0) << 1) | record["stamp_ignored"]
                for word in words:
                    value = (value << 64) | word
                handle.write(f"{value:066x}\n")

    def pps_at(self, time_ns):
        """Move a PPS edge forward until it is clear of every channel's rising edges."""
        all_edges = [self.edge_times(channel) for channel in range(4)]
        time_ns = int(time_ns)
        for _ in range(200):
            good = True
            for edges in all_edges:
                index = int(np.searchsorted(edges, time_ns * 1000))
                near = [abs(int(edges[position]) - time_ns * 1000) for position in (index - 1, index)
                        if 0 <= position < len(edges)]
                if near and min(near) < 2500:
                    good = False
            if good:
                self.pps(time_ns)
                return time_ns
            time_ns += 3
        raise model.ModelError("no clear PPS time")

    def pps_period(self, channel, time_ns):
        edges = self.edge_times(channel)
        flags = [flag for flag in self.flagged_samples(channel, edges) if edges[flag + 1] <= time_ns * 1000 - 200000]
        return flags[-1] - flags[-2]

    def verify(self, info):
        """Check that every placed reply was seen as its description expects."""
        seen = {}
        for channel, channel_info in enumerate(info["channels"]):
            for epoch in channel_info["epochs"]:
                for state, reply in epoch["replies"]:
                    if state == "record":
                        seen.setdefault(channel, []).append(reply)
        for entry in self.replies:
            expect = entry.get("expect")
            if expect is None:
                continue
            anchor = entry["sample"] + entry.get("detected_late", 0)
            matches = [reply for reply in seen.get(entry["channel"], [])
                       if anchor - 1 <= reply["sample"] <= anchor]
            if expect == "none":
                if matches:
                    raise model.ModelError(f"{self.name}: {entry['label']} should give no record")
                continue
            if len(matches) != 1:
                raise model.ModelError(f"{self.name}: {entry['label']} gave {len(matches)} records")
            reply = matches[0]
            decoded = reply["decoded"]
            actual = {"kind": reply["kind"], "attempted": decoded["attempted"], "changed": decoded["changed"],
                      "correct": int(decoded["bits"] == entry["bits"]), "low": decoded["low_count"],
                      "long": int(reply["length"] == 112)}
            for key, value in expect.items():
                if key == "low_min":
                    if actual["low"] < value:
                        raise model.ModelError(f"{self.name}: {entry['label']} low count {actual['low']}")
                elif actual[key] != value:
                    raise model.ModelError(f"{self.name}: {entry['label']} {key} is {actual[key]}, "
                                           f"expected {value}")

"""Reference of the block's receive chain, from the correlator to the timing loop."""

import functools
import os
import re
from dataclasses import dataclass, field

import numpy as np

import sequences as nr

TIMELINE_FIRST_SPACING = 63
CAPTURE_SAMPLES = 1280
CAPTURE_LEAD = 127 + 8
TRACKER_HALF_SPAN = 64
# The model captures a beam two SSB periods ahead when its capture one period ahead would start less than this
# many samples into its window. The tracker confirms a window's last peaks 65 samples after the window end, and the
# block defers a beam whose start has passed when its table arrives, a few samples later; the case generator keeps
# every first-period start out of the span from 40 samples to this bound, where the two could differ.
TABLE_READY = 104
# The block takes a predicted peak of the same NID2 within this many cycles of the previous table's last capture two
# periods ahead for the same SSB, and starts that beam's capture two periods ahead earlier or later by its move
GUARD_CYCLES = 8192
# A move over one period of less than this many samples either way is extrapolated when no move over two is known
SMALL_MOVE_SAMPLES = 4
TRACKER_EXCLUSION = 512
TABLE_ENTRIES = 8
SSS_GROUP = 8
DMRS_GROUP = 4
HISTORY_RECORDS = 256
STEERING_SEGMENTS = 4
BILLION = 10 ** 9
REPLICA_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "replica.txt")


# Replica table

def compute_replica(offsets):
    """4-bit I/Q replica c[rate][n2, f, k] = Q(p[127-k] exp(j 2 pi f_hz (127-k) / fs)), rate 0 7.68, 1 3.84 Msps.

    One scale for every table puts the largest PSS sample magnitude over the three NID2 at 7, values are rounded
    half up and clipped to -7..7.
    """
    lag = 127 - np.arange(128)
    pss = [np.fft.ifft(np.bincount([nr.bin_of(k) for k in range(nr.PSS_FIRST, nr.PSS_FIRST + nr.PSS_LENGTH)],
                                   weights=nr.pss(nid2), minlength=nr.FFT_SIZE))[:128] for nid2 in range(3)]
    scale = 7.0 / max(np.abs(p).max() for p in pss)
    table = np.zeros((2, 3, offsets, 128), dtype=complex)
    for rate, spacing in enumerate((16, 32)):
        fs = nr.sample_rate(spacing)
        for nid2 in range(3):
            for f_idx in range(offsets):
                value = pss[nid2][lag] * np.exp(2j * np.pi * nr.offset_hz(f_idx, offsets) * lag / fs) * scale
                table[rate, nid2, f_idx] = (np.clip(np.floor(value.real + 0.5), -7, 7)
                                            + 1j * np.clip(np.floor(value.imag + 0.5), -7, 7))
    return table, "computed from its definition"


def read_replica(path, offsets):
    """Read the replica listing: lines 'freq_offsets rate nid2 f_idx tap I Q'."""
    table = np.zeros((2, 3, offsets, 128), dtype=complex)
    seen = np.zeros((2, 3, offsets, 128), dtype=bool)
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = [int(value) for value in line.split()]
            if len(fields) != 7:
                raise ValueError(f"{path}: expected 7 columns, got {line!r}")
            count, rate, nid2, f_idx, tap, i_value, q_value = fields
            if count != offsets:
                continue
            table[rate, nid2, f_idx, tap] = i_value + 1j * q_value
            seen[rate, nid2, f_idx, tap] = True
    if not seen.all():
        raise ValueError(f"{path}: no complete table for {offsets} offsets")
    return table, "tests/cases/replica.txt"


def load_replica(offsets):
    if os.path.exists(REPLICA_FILE):
        return read_replica(REPLICA_FILE, offsets)
    return compute_replica(offsets)


def rtl_parameter(file_name, pattern):
    """A value that the model must share with the RTL, read from the source so that the two cannot drift apart."""
    path = os.path.join(os.path.dirname(REPLICA_FILE), "..", "..", "rtl", file_name)
    with open(path) as handle:
        match = re.search(pattern, handle.read())
    if not match:
        raise ValueError(f"rtl/{file_name}: no match for {pattern!r}")
    return int(match.group(1))


def rtl_acc_shift():
    """ACC_SHIFT of the correlator lane, so that powers and PEAK_THRESHOLD use the RTL's scale."""
    return rtl_parameter("pss_lane.v", r"localparam\s+ACC_SHIFT\s*=\s*(\d+)")


def rtl_freq_offsets():
    """Default of the top level's FREQ_OFFSETS, the number of correlator offsets that the block is built with."""
    offsets = rtl_parameter("wetzlar_otas.v", r"parameter\s+FREQ_OFFSETS\s*=\s*(\d+)")
    if offsets not in (3, 5, 7):
        raise ValueError(f"rtl/wetzlar_otas.v: FREQ_OFFSETS {offsets} is not 3, 5 or 7")
    return offsets


# Block configuration

@dataclass
class Config:
    frame_cycles: int
    ssb_period: int
    threshold: int
    lmax: int
    pattern: int
    offsets: int
    holdover_frames: int = 8
    deadband: int = 8
    hf_timeout: int = 4
    acc_shift: int = 3
    corr_enable: list = field(default_factory=list)
    enable: list = field(default_factory=list)
    half_frame_bit: int = 0
    threshold_times: list = field(default_factory=list)
    process_samples: int = 400
    record_samples: int = 400


def timeline(cycles):
    return TIMELINE_FIRST_SPACING + np.asarray(cycles, dtype=np.int64)


# Correlator

def correlate(iq, spacings, replica, acc_shift):
    """Combined power P[n2, f, n] and per-sample best offset, integer arithmetic."""
    count = len(iq)
    x = iq[..., 0] + 1j * iq[..., 1]
    size = 1 << int(np.ceil(np.log2(count + 128)))
    spectrum = np.fft.fft(x, size, axis=0)
    slow = np.asarray(spacings) >= 24
    offsets = replica.shape[2]
    power = np.zeros((3, offsets, count), dtype=np.int64)
    for rate in (0, 1):
        use = slow if rate else ~slow
        if not use.any():
            continue
        for nid2 in range(3):
            for f_idx in range(offsets):
                taps = np.fft.fft(np.conj(replica[rate, nid2, f_idx]), size)
                acc = np.fft.ifft(spectrum * taps[:, None], axis=0)[:count]
                re_part = np.round(acc.real).astype(np.int64) >> acc_shift
                im_part = np.round(acc.imag).astype(np.int64) >> acc_shift
                re_part = np.clip(re_part, -32768, 32767)
                im_part = np.clip(im_part, -32768, 32767)
                combined = (re_part * re_part + im_part * im_part).sum(axis=1)
                power[nid2, f_idx, use] = combined[use]
    best_f = power.argmax(axis=1)
    best_power = power.max(axis=1)
    return power, best_power, best_f


# Peak tracker

def threshold_per_sample(config, count):
    levels = np.full(count, config.threshold, dtype=np.int64)
    for index, value in sorted(config.threshold_times):
        levels[min(index, count):] = value
    return levels


def local_maxima(values, threshold):
    count = len(values)
    padded = np.concatenate([np.full(TRACKER_HALF_SPAN, -1, dtype=np.int64), values,
                             np.full(TRACKER_HALF_SPAN, -1, dtype=np.int64)])
    windows = np.lib.stride_tricks.sliding_window_view(padded, TRACKER_HALF_SPAN)
    earlier = windows[:count].max(axis=1)
    later = windows[TRACKER_HALF_SPAN + 1:TRACKER_HALF_SPAN + 1 + count].max(axis=1)
    return np.nonzero((values > threshold) & (values > earlier) & (values >= later))[0]


def make_windows(times, config, count):
    """Search windows: burst number, timeline span and enable segment of each."""
    windows = []
    for segment, (first, last) in enumerate(config.enable):
        last = min(last, count)
        if first >= last:
            continue
        final_time = int(times[last - 1])
        start = int(times[first])
        burst = 0
        while start <= final_time:
            end = start + config.ssb_period
            windows.append({"segment": segment, "burst": burst, "start": start, "end": end,
                            "closed": end <= final_time})
            burst += 1
            start = end
    return windows


def track_peaks(best_power, best_f, times, spacings, config, windows):
    count = len(times)
    for window in windows:
        window["tables"] = {nid2: [] for nid2 in range(3)}
    for nid2 in range(3):
        for n in local_maxima(best_power[nid2], threshold_per_sample(config, count)):
            window = find_window(windows, times[n])
            if window is None:
                continue
            segment_first, segment_last = config.enable[window["segment"]]
            if not segment_first <= n < segment_last:
                continue
            entry = {"time": int(times[n]), "power": int(best_power[nid2, n]), "f_idx": int(best_f[nid2, n]),
                     "sample": int(n), "spacing": int(spacings[n])}
            insert_entry(window["tables"][nid2], entry)
    return windows


def find_window(windows, time):
    for window in windows:
        if window["start"] <= time < window["end"]:
            return window
    return None


def insert_entry(table, entry):
    for position, other in enumerate(table):
        if abs(entry["time"] - other["time"]) <= TRACKER_EXCLUSION * entry["spacing"]:
            if entry["power"] > other["power"]:
                table[position] = entry
            return
    if len(table) < TABLE_ENTRIES:
        table.append(entry)
        return
    weakest = min(range(len(table)), key=lambda position: table[position]["power"])
    if entry["power"] > table[weakest]["power"]:
        table[weakest] = entry


# Beam sequencer and capture

def schedule_captures(windows, times, spacings, config):
    captures = []
    skipped = []
    buffer_free = [0, 0]
    last_end = -1
    count = len(times)
    # NID2 and predicted peak of the last capture two periods ahead of the previous table
    guard = None
    # Ranks of the previous table that were not served, served first in the next one
    starved = set()
    for position, window in enumerate(windows[:-1]):
        following = windows[position + 1]
        if following["segment"] != window["segment"] or not window["closed"]:
            guard = None
            starved = set()
            continue
        previous_guard, guard = guard, None
        previous_starved, starved = starved, set()
        tables = window["tables"]
        strongest = max(range(3), key=lambda nid2: max([e["power"] for e in tables[nid2]], default=-1))
        beams = sorted(tables[strongest], key=lambda entry: entry["time"])
        # every report of the window carries the strongest peak's power, not its own beam's
        window_power = max([entry["power"] for entry in beams], default=0)
        # A beam whose capture one period ahead would start before the window's tables reach the sequencer, or
        # whose SSB one period ahead the previous table captured two periods ahead, is captured two periods ahead,
        # after the table's other beams
        plans = []
        for beam_number, entry in enumerate(beams):
            periods = 1
            shift = 0
            if entry["time"] + config.ssb_period - CAPTURE_LEAD * entry["spacing"] < \
                    following["start"] + TABLE_READY * entry["spacing"]:
                periods = 2
            move = None
            if previous_guard is not None and previous_guard[0] == strongest and \
                    abs(entry["time"] + config.ssb_period - previous_guard[1]) < GUARD_CYCLES:
                periods = 2
                move = entry["time"] + config.ssb_period - previous_guard[1]
                small = SMALL_MOVE_SAMPLES * entry["spacing"]
                if previous_guard[2] is not None:
                    shift = move + previous_guard[2]
                elif -small <= move < small:
                    shift = move
            plans.append((periods, beam_number, entry, shift, move))
        # predicted peak of the table's last capture one period ahead
        last_first = None
        # Peak one period ahead of the table's first starved beam that waits for the second pass. A beam captured
        # one period ahead that would overlap its capture two periods ahead is left for it, unless starved itself.
        pending = None
        served = set()
        for periods, beam_number, entry, shift, move in plans:
            if periods == 2 and beam_number in previous_starved and pending is None:
                pending = (beam_number, entry["time"] + config.ssb_period)
        for periods, beam_number, entry, shift, move in sorted(plans, key=lambda plan: plan[0]):
            predicted = entry["time"] + periods * config.ssb_period
            cap_time = predicted + shift - CAPTURE_LEAD * entry["spacing"]
            span = CAPTURE_SAMPLES * entry["spacing"]
            if periods == 1 and pending is not None and beam_number > pending[0] and \
                    beam_number not in previous_starved and abs(entry["time"] - pending[1]) < span:
                skipped.append((following["burst"], entry))
                continue
            if periods == 2 and last_first is not None and abs(predicted - last_first) < span:
                # the same SSB as the capture one period ahead counts as served, another one as skipped
                if abs(predicted - last_first) < GUARD_CYCLES:
                    served.add(beam_number)
                else:
                    skipped.append((following["burst"] + 1, entry))
                continue
            first = int(np.searchsorted(times, cap_time))
            if first + CAPTURE_SAMPLES > count:
                served.add(beam_number)
                continue
            free = [b for b in (0, 1) if buffer_free[b] <= cap_time]
            if not free or cap_time < last_end:
                skipped.append((following["burst"], entry))
                continue
            served.add(beam_number)
            end_time = int(times[first + CAPTURE_SAMPLES - 1])
            release = end_time + config.process_samples * entry["spacing"]
            record_time = end_time + config.record_samples * entry["spacing"]
            buffer_free[free[0]] = release
            last_end = end_time
            if periods == 2:
                guard = (strongest, predicted, move)
            else:
                last_first = predicted
            captures.append({"burst": following["burst"] + periods - 1, "segment": following["segment"],
                             "nid2": strongest, "periods": periods, "measured_time": entry["time"],
                             "f_idx": entry["f_idx"], "peak_time": predicted, "cap_time": cap_time,
                             "first_sample": first, "end_time": end_time, "record_time": record_time,
                             "beam": beam_number, "spacing": int(spacings[first]), "power": window_power})
        starved = set(range(len(beams))) - served
    return captures, skipped


# FFT and detectors

@functools.lru_cache(maxsize=None)
def sss_table():
    table = np.zeros((3, 336, 127))
    for nid2 in range(3):
        for nid1 in range(336):
            table[nid2, nid1] = nr.sss(nid1, nid2)
    return table


def group_metric(products, group):
    starts = np.arange(0, products.shape[-1], group)
    sums = np.add.reduceat(products, starts, axis=-1)
    return (np.abs(sums) ** 2).sum(axis=(0, -1))


def detect(iq, capture, config):
    first = capture["first_sample"]
    spacing = capture["spacing"]
    window = iq[first:first + CAPTURE_SAMPLES, :, 0] + 1j * iq[first:first + CAPTURE_SAMPLES, :, 1]
    fs = nr.sample_rate(spacing)
    f_hz = nr.offset_hz(capture["f_idx"], config.offsets)
    window = window * np.exp(-2j * np.pi * f_hz * np.arange(CAPTURE_SAMPLES) / fs)[:, None]
    bins = np.zeros((4, 4, nr.SSB_SUBCARRIERS), dtype=complex)
    for symbol in range(4):
        start = 8 + 274 * symbol
        spectrum = np.fft.fft(window[start:start + nr.FFT_SIZE], axis=0)
        bins[symbol] = spectrum[[nr.bin_of(k) for k in range(nr.SSB_SUBCARRIERS)]].T

    nid2 = capture["nid2"]
    sss_bins = bins[2][:, nr.PSS_FIRST:nr.PSS_FIRST + nr.PSS_LENGTH]
    sss_metric = group_metric(sss_bins[:, None, :] * sss_table()[nid2][None, :, :], SSS_GROUP)
    order = np.argsort(sss_metric)[::-1]
    nid1 = int(order[0])
    cell_id = 3 * nid1 + nid2

    positions = nr.dmrs_positions(cell_id)
    dmrs_bins = np.array([bins[symbol][:, k] for symbol, k in positions]).T
    references = np.array([nr.pbch_dmrs(cell_id, i_bar) for i_bar in range(8)])
    dmrs_metric = group_metric(dmrs_bins[:, None, :] * np.conj(references)[None, :, :], DMRS_GROUP)
    dmrs_order = np.argsort(dmrs_metric)[::-1]
    i_bar = int(dmrs_order[0])

    if config.lmax == 8:
        ssb_index, half_frame, hf_known = i_bar, config.half_frame_bit, 0
    else:
        ssb_index, half_frame, hf_known = i_bar % 4, i_bar // 4, 1
    return {
        "nid1": nid1, "i_bar": i_bar, "ssb_index": ssb_index, "half_frame": half_frame, "hf_known": hf_known,
        "sss_margin": float(sss_metric[order[0]] / max(sss_metric[order[1]], 1e-9)),
        "dmrs_margin": float(dmrs_metric[dmrs_order[0]] / max(dmrs_metric[dmrs_order[1]], 1e-9)),
        "bins": bins,
    }


# Report words

def ssb_report_words(capture, result, quality=0):
    rate = 1 if capture["spacing"] >= 24 else 0
    word0 = (0x1 << 60 | (capture["burst"] & 0xFF) << 52 | capture["nid2"] << 50 | result["nid1"] << 41
             | result["ssb_index"] << 35 | (result["half_frame"] & result["hf_known"]) << 34 | result["hf_known"] << 33
             | capture["f_idx"] << 30 | rate << 29 | (quality & 0xFFFF))
    word1 = (capture["peak_time"] & 0xFFFFFFFF) << 32 | (capture["power"] & 0xFFFFFFFF)
    return [word0, word1]


def pbch_header_word(capture, result):
    return (0x2 << 60 | (capture["burst"] & 0xFF) << 52 | capture["nid2"] << 50 | result["nid1"] << 41
            | result["ssb_index"] << 35 | 576)


def correction_report_word(state, osc_corr, frame_corr):
    return 0x3 << 60 | state << 58 | (osc_corr & 0xFFFFFF) << 32 | (frame_corr & 0xFFFFFFFF)


# Timing loop

def frame_boundary(capture, result, config):
    """Every record is placed one SSB_PERIOD after its measured peak, also a capture two periods ahead."""
    offset = nr.peak_offset_samples(config.pattern, result["ssb_index"], capture["spacing"]) * capture["spacing"]
    placed = capture["peak_time"] - (capture["periods"] - 1) * config.ssb_period
    return placed - offset - result["half_frame"] * (config.frame_cycles // 2)


def wrap_error(value, frame_cycles):
    half = frame_cycles // 2
    return (value + half) % frame_cycles - half


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fit_drift(records, frame_cycles):
    """The loop's integer least-squares fit over the history (position x, frame number n), newest record last.

    Returns the drift in ppb, or None when the fit does not update.
    """
    newest = records[-1]
    count = sum_u = sum_uu = sum_y = sum_uy = 0
    for r in records:
        u = signed(r["n"] - newest["n"], 16)
        if not -1023 <= u <= 0:
            continue
        y = signed(r["x"] - newest["x"] - u * frame_cycles, 32)
        if not -(1 << 23) <= y < 1 << 23:
            continue
        count += 1
        sum_u += u
        sum_uu += u * u
        sum_y += y
        sum_uy += u * y
    denominator = count * sum_uu - sum_u * sum_u
    numerator = count * sum_uy - sum_u * sum_y
    if count < 4 or denominator == 0:
        return None
    q1 = min((abs(numerator) << 22) // denominator, (1 << 35) - 1)
    slope = min((q1 + 1) // 2, (1 << 34) - 1)
    q2 = (1 << 35) - 1 if frame_cycles == 0 else min(((slope * 5 ** 9) >> 11) // frame_cycles, (1 << 35) - 1)
    magnitude = min((q2 + 1) // 2, (1 << 23) - 1)
    return -magnitude if numerator < 0 else magnitude


class TimingLoop:
    """Event model of the loop against the local frame of the frame timer (timeline units).

    A wrap is the timeline time of the frame-start cycle, in which the counter reads 0. The loop sees a wrap only
    through the first sample at or after it, so wraps after the last sample are never seen. Only stored captures
    reach the loop. The steering phase is kept exactly, in units of 1e-9 cycle, as segments of constant applied
    oscillator correction that start at a wrap sample.
    """

    def __init__(self, config, first_wrap, times):
        self.config = config
        self.times = np.asarray(times, dtype=np.int64)
        self.last_sample_time = int(self.times[-1])
        self.wraps = []
        self.next_wrap = first_wrap
        self.last_wrap = first_wrap - config.frame_cycles
        self.pending = None
        self.blocked_wraps = 0
        self.state = 0
        self.records = []
        self.osc_corr = 0
        self.segments = [{"start": None, "time": 0, "phase": 0, "osc": 0}]
        self.frame_count = 0
        self.corrections = []
        self.frame_error = 0
        self.drift = 0
        self.frames_without_record = 0
        self.states = []

    def steering_phase(self, time):
        """Steering phase at a timeline time in whole cycles, rounded half up, or None before the oldest segment."""
        for segment in self.segments:
            if segment["start"] is None or segment["start"] <= time:
                return (segment["phase"] + BILLION // 2 + segment["osc"] * (time - segment["time"])) // BILLION
        return None

    def advance(self, time):
        time = min(time, self.last_sample_time)
        while self.next_wrap <= time:
            wrap = self.next_wrap
            length = self.config.frame_cycles

            # The wrap sample takes its own step with the old correction
            wrap_sample = int(self.times[np.searchsorted(self.times, wrap)])
            newest = self.segments[0]
            newest["phase"] += newest["osc"] * (wrap_sample - newest["time"])
            newest["time"] = wrap_sample
            if self.pending is not None:
                correction = self.pending
                self.pending = None
                self.segments.insert(0, {"start": wrap_sample, "time": wrap_sample, "phase": newest["phase"],
                                         "osc": correction["osc_corr"]})
                del self.segments[STEERING_SEGMENTS:]
                length += correction["frame_corr"]
                self.blocked_wraps = 1
            elif self.blocked_wraps:
                self.blocked_wraps -= 1
            self.last_wrap = wrap
            self.wraps.append(wrap)
            self.frame_count = (self.frame_count + 1) & 0xFFFF
            self.next_wrap = wrap + length
            self.frames_without_record += 1
            if self.state == 1 and self.frames_without_record >= self.config.holdover_frames:
                self.state = 2
                self.states.append(("holdover", wrap))

    def corr_enabled(self, time):
        enabled = False
        for start_time, value in self.config.corr_enable:
            if start_time <= time:
                enabled = value
        return enabled

    def record(self, time, boundary, measured_time):
        """A record arriving at time, with its donor frame boundary and measured peak time; None if ignored."""
        self.advance(time)
        phase = self.steering_phase(measured_time)
        if phase is None:
            return None, None
        self.frames_without_record = 0
        if self.state == 2:
            self.states.append(("leave", time))
            self.state = 1
        error = wrap_error(boundary - self.last_wrap, self.config.frame_cycles)
        self.frame_error = error
        frame = (self.frame_count + (boundary - self.last_wrap - error) // self.config.frame_cycles) & 0xFFFF
        x = (boundary - phase) & 0xFFFFFFFF
        self.records.append({"x": x, "n": frame, "time": time, "error": error})
        self.records = self.records[-HISTORY_RECORDS:]
        drift = fit_drift(self.records, self.config.frame_cycles)
        if drift is not None:
            self.drift = drift
            self.osc_corr = -drift
            if self.state == 0:
                self.state = 1
        request = None
        if self.corr_enabled(time) and abs(error) > self.config.deadband and self.pending is None \
                and self.blocked_wraps == 0:
            request = {"frame_corr": int(error), "osc_corr": int(self.osc_corr), "time": time,
                       "state": self.state}
            self.pending = request
            self.corrections.append(request)
        return error, request


def run(iq, spacings, cycles, config, replica):
    """Full receive chain. Returns a dict with windows, captures, results and the loop."""
    times = timeline(cycles)
    power, best_power, best_f = correlate(iq, spacings, replica, config.acc_shift)
    windows = make_windows(times, config, len(iq))
    track_peaks(best_power, best_f, times, spacings, config, windows)
    captures, skipped = schedule_captures(windows, times, spacings, config)
    results = [detect(iq, capture, config) for capture in captures]
    return {"times": times, "power": power, "best_power": best_power, "best_f": best_f, "windows": windows,
            "captures": captures, "skipped": skipped, "results": results}


def run_loop(outcome, config, first_wrap, end_time):
    times = outcome["times"]
    loop = TimingLoop(config, first_wrap, times[times <= end_time])
    pairs = sorted(zip(outcome["captures"], outcome["results"]), key=lambda pair: pair[0]["record_time"])
    for capture, result in pairs:
        if not capture["stored"]:
            continue
        error, _ = loop.record(capture["record_time"], frame_boundary(capture, result, config),
                               capture["measured_time"])
        capture["frame_error"] = error
    loop.advance(end_time)
    return loop

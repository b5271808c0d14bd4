"""Reference model of the Coruh-CORR correlator."""

from collections import deque, namedtuple

import numpy as np

# Sizes
LAGS = 1024
SWEEP_CYCLES = 128
LANES = 8
SEGMENT_CHIPS = 260
PHOTONS_PER_SWEEP = 5
QUEUE_DEPTH = 16
ECHO_DEPTH = 16
LAST_START = 120
PEAK_EXCLUSION = 6
ACC_MAX = 32767
ACC_MIN = -32768
COUNTER_MAX = 0xFFFF
RANGE_BITS = 26
CODE_LENGTH_MIN = 260
CODE_LENGTH_RESET = 1023
PEAK_MIN_LAG_MAX = 1024
ID_VALUE = 0x434F5252

# Register map
REG_ID = 0x0000
REG_CONTROL = 0x0001
REG_STATUS = 0x0002
REG_CODE_LENGTH = 0x0003
REG_NEAR_GATE = 0x0004
REG_RANGE_OFFSET = 0x0005
REG_WINDOW = 0x0006
REG_CODE_RESTARTS = 0x0007
REG_WINDOWS_DROPPED = 0x0008
REG_CLOSES_IGNORED = 0x0009
REG_PEAK_MIN_LAG = 0x000A
REG_PEAK_THRESHOLD = 0x0010
REG_NEAR_DROPS = 0x0014
REG_QUEUE_DROPS = 0x0018
REG_STALE_DROPS = 0x001C
REG_PHOTONS_LOADED = 0x0020
REG_CODE = 0x1000
REG_CODE_WORDS = 0x400
REG_CORRELOGRAM = 0x4000
REG_CORRELOGRAM_WORDS = 0x2000

STATUS_RUNNING = 0x1
STATUS_ACCESS_ERROR = 0x2
STATUS_LAST_BANK = 0x4

CONTROL_RUN = 0x1
CONTROL_READ_CLEARS = 0x2

# Counters with access R/WC, in address order
COUNTER_ADDRESSES = ([REG_CODE_RESTARTS, REG_WINDOWS_DROPPED, REG_CLOSES_IGNORED]
                     + [base + channel for base in (REG_NEAR_DROPS, REG_QUEUE_DROPS, REG_STALE_DROPS,
                                                    REG_PHOTONS_LOADED) for channel in range(4)])

# The specification fixes the order of events but not every pipeline delay behind them. Counter
# increments, the window number and the running flag are allowed this many cycles of skew (before,
# after) against the model's own event times, and a read must see no change inside that band.
COUNTER_SKEW = (2, 12)
STATE_SKEW = (2, 4)

# STATUS.RUNNING stays high this long after the last sweep ends.
RUNNING_TAIL = 24

# Threshold and minimum lag reach the partitions at a sweep start from a write landing anywhere in
# this band around it (a write more than 16 cycles ahead is certain to hold).
SAMPLE_BAND = (16, 16)

# Records timing, from the latency table of the specification (the last record about 62 cycles
# after the last sweep ends) with margin: a window is taken or dropped by peak_refine within
# DECISION_SPAN cycles of the end of its last sweep, and its records are in echo_out between
# RECORDS_EARLIEST and RECORDS_LATEST cycles after it (eight more for the second window of a
# double close).
DECISION_SPAN = 64
RECORDS_EARLIEST = 8
RECORDS_LATEST = 100


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rw_readback(address, data, read_clears=False):
    """Read-back value of an RW register after a write of data, or None for other addresses.

    read_clears gives the design of ECO 2, whose CONTROL has READ_CLEARS in bit 1.
    """
    data &= 0xFFFFFFFF
    if address == REG_CONTROL:
        return data & (CONTROL_RUN | CONTROL_READ_CLEARS if read_clears else CONTROL_RUN)
    if address == REG_CODE_LENGTH:
        return max(data & 0x7FFF, CODE_LENGTH_MIN)
    if address == REG_NEAR_GATE:
        return data & 0x7FFF
    if address == REG_PEAK_MIN_LAG:
        return min(data & 0x7FF, PEAK_MIN_LAG_MAX)
    if address == REG_RANGE_OFFSET:
        return signed(data, RANGE_BITS) & 0xFFFFFFFF
    if REG_PEAK_THRESHOLD <= address < REG_PEAK_THRESHOLD + 4:
        return signed(data, 16) & 0xFFFFFFFF
    return None


# Code and correlation

def code_signs(bits):
    return 2 * np.asarray(bits, dtype=np.int64) - 1


def chip_weight(chip, fraction, lag, signs):
    length = len(signs)
    emitted = 32 * chip + fraction - 8 * lag - 16
    index = emitted >> 5
    phase = emitted & 31
    return (32 - phase) * int(signs[index % length]) + phase * int(signs[(index + 1) % length])


def photon_weights(chip, fraction, signs):
    length = len(signs)
    lags = np.arange(LAGS, dtype=np.int64)
    emitted = 32 * chip + fraction - 8 * lags - 16
    index = emitted >> 5
    phase = emitted & 31
    return (32 - phase) * signs[index % length] + phase * signs[(index + 1) % length]


def code_segment(chip, fraction, signs):
    length = len(signs)
    base = (chip - 257 + (fraction >> 4)) % length
    return signs[(base + np.arange(SEGMENT_CHIPS)) % length]


def segment_weights(chip, fraction, signs):
    """Weights formed the way the partition forms them, from the 260-chip segment."""
    segment = code_segment(chip, fraction, signs)
    weights = np.zeros(LAGS, dtype=np.int64)
    for cycle in range(SWEEP_CYCLES):
        window = segment[254 - 2 * cycle:258 - 2 * cycle]
        for lane in range(LANES):
            g = fraction - 8 * lane - 16
            index = (g >> 5) + 3 - (fraction >> 4)
            phase = g & 31
            weights[LANES * cycle + lane] = (32 - phase) * window[index] + phase * window[index + 1]
    return weights


def saturate(values):
    return np.clip(values, ACC_MIN, ACC_MAX)


def accumulate(batch_sums):
    bank = np.zeros(LAGS, dtype=np.int64)
    for batch in batch_sums:
        bank = saturate(bank + batch)
    return bank


def order_free(weight_rows):
    """True when saturating accumulation gives the same result in every batch order."""
    if not weight_rows:
        return True
    rows = np.array(weight_rows)
    positive = np.where(rows > 0, rows, 0).sum(axis=0)
    negative = np.where(rows < 0, rows, 0).sum(axis=0)
    bounded = (positive <= ACC_MAX) & (negative >= ACC_MIN)
    return bool(np.all(bounded | (positive == 0) | (negative == 0)))


# Peak picking

Peak = namedtuple("Peak", "value position lag left center right saturated")


def peak_candidates(values, threshold, min_lag):
    v = [int(x) for x in values]
    last = LAGS - 1
    candidates = []

    # local maxima
    for j in range(LAGS):
        left = v[j - 1] if j > 0 else v[1]
        right = v[j + 1] if j < last else v[last - 1]
        if v[j] < ACC_MAX and v[j] >= left and v[j] > right and v[j] > threshold and j >= min_lag:
            candidates.append(Peak(v[j], j, j, left, v[j], right, False))

    # saturated runs
    j = 0
    while j < LAGS:
        if v[j] != ACC_MAX:
            j += 1
            continue
        start = j
        while j + 1 < LAGS and v[j + 1] == ACC_MAX:
            j += 1
        end = j
        middle = (start + end) // 2
        if ACC_MAX > threshold and middle >= min_lag:
            left = v[start - 1] if start > 0 else None
            right = v[end + 1] if end < last else None
            if left is None and right is None:
                left = right = ACC_MAX
            elif left is None:
                left = right
            elif right is None:
                right = left
            candidates.append(Peak(ACC_MAX, end, middle, left, ACC_MAX, right, True))
        j += 1
    return candidates


def rank_peaks(candidates):
    ordered = sorted(candidates, key=lambda peak: (-peak.value, peak.position))
    if not ordered:
        return [None, None]
    first = ordered[0]
    for peak in ordered[1:]:
        if abs(peak.position - first.position) > PEAK_EXCLUSION:
            return [first, peak]
    return [first, None]


def pick_peaks(values, threshold, min_lag):
    return rank_peaks(peak_candidates(values, threshold, min_lag))


# Refinement and records

def fit_offset(left, center, right):
    a = center - left
    b = center - right
    magnitude = 32 * abs(a - b) // (a + b)
    offset = magnitude if a > b else -magnitude
    return max(-32, min(32, offset))


def fine_lag(peak):
    if peak.saturated:
        return 64 * peak.lag
    return 64 * peak.lag + fit_offset(peak.left, peak.center, peak.right)


def range_field(fine, range_offset):
    return (fine * 1125 // 256 + range_offset) & ((1 << RANGE_BITS) - 1)


def encode_record(last, found, saturated, rank, channel, window, amplitude, range_value):
    return ((int(last) << 63) | (int(found) << 62) | (int(saturated) << 61) | (rank << 60)
            | (channel << 58) | ((window & 0xFFFF) << 42) | ((amplitude & 0xFFFF) << 26)
            | (range_value & ((1 << RANGE_BITS) - 1)))


def decode_record(word):
    return dict(last=word >> 63 & 1, found=word >> 62 & 1, saturated=word >> 61 & 1,
                rank=word >> 60 & 1, channel=word >> 58 & 3, window=word >> 42 & 0xFFFF,
                amplitude=signed(word >> 26, 16), range=signed(word, RANGE_BITS))


def window_records(window, peaks, range_offset):
    """Eight records of a window from its two ranked peaks per channel (None: not found)."""
    records = []
    for channel in range(4):
        for rank in range(2):
            peak = peaks[channel][rank] if peaks is not None else None
            last = channel == 3 and rank == 1
            if peak is None:
                records.append(encode_record(last, 0, 0, rank, channel, window, 0, 0))
            else:
                records.append(encode_record(last, 1, peak.saturated, rank, channel, window,
                                             peak.center, range_field(fine_lag(peak), range_offset)))
    return records


# Timeline simulation

class AmbiguousTiming(Exception):
    """The outcome depends on timing that the specification leaves open."""


class Track:
    """A register whose writes take effect at a time known only to a window of cycles.

    Changes and queries made by register accesses carry the access's place in the program, which
    orders them exactly; other queries are ordered by time alone.
    """

    def __init__(self, name, value):
        self.name = name
        self.initial = value
        self.changes = []

    def set(self, lo, hi, value, sequence=None):
        self.changes.append((lo, hi, value, sequence))

    def at(self, cycle):
        return self.over(cycle, cycle)

    def values(self, lo, hi, sequence=None):
        """Every value that a use somewhere in cycles lo..hi can see."""
        possible = {self.initial}
        for change_lo, change_hi, new, change_sequence in self.changes:
            if sequence is not None and change_sequence is not None:
                if change_sequence < sequence:
                    possible = {new}
            elif change_hi < lo:
                possible = {new}
            elif change_lo <= hi:
                possible = possible | {new}
        return possible

    def over(self, lo, hi, sequence=None):
        possible = self.values(lo, hi, sequence)
        if len(possible) > 1:
            raise AmbiguousTiming(f"{self.name} used in cycles {lo}..{hi} while a change to it lands")
        return possible.pop()


def counter_name(address):
    if address == REG_CODE_RESTARTS:
        return "CODE_RESTARTS"
    if address == REG_WINDOWS_DROPPED:
        return "WINDOWS_DROPPED"
    if address == REG_CLOSES_IGNORED:
        return "CLOSES_IGNORED"
    offset = address - REG_NEAR_DROPS
    return f"{('NEAR_DROPS', 'QUEUE_DROPS', 'STALE_DROPS', 'PHOTONS_LOADED')[offset // 4]}[{offset % 4}]"


def count_events(events, lo, hi, skew, name):
    """Number of events certainly before a sample window, checking that none falls inside it."""
    before, after = skew
    count = 0
    for event_lo, event_hi in events:
        if event_hi + after < lo:
            count += 1
        elif event_lo - before <= hi:
            raise AmbiguousTiming(f"{name} changes near cycles {lo}..{hi} (event {event_lo}..{event_hi})")
    return count


Timing = namedtuple("Timing", "queue_latency round_robin_start")

# Photon delays from hit to the queue head and the server's first channel that the specification
# leaves to the design; a case file must give the same outcome for all of them.
TIMINGS = (Timing(1, 0), Timing(4, 1), Timing(10, 2), Timing(1, 3), Timing(10, 0), Timing(6, 3))

Photon = namedtuple("Photon", "index hit channel fraction")


def tdc_stamped(hits):
    """Indices of the hits that the TDC stamps: the earliest of each channel in each cycle.

    Later hits on a channel in the same cycle are lost in the TDC and counted nowhere, while a hit
    in the next cycle is stamped however close it follows.
    """
    first = {}
    for index, (cycle, channel, fraction) in enumerate(hits):
        key = (cycle, channel)
        if key not in first or fraction < hits[first[key]][2]:
            first[key] = index
    return set(first.values())


def simulate(timeline, timing=TIMINGS[0], photons_per_sweep=PHOTONS_PER_SWEEP, read_clears=False):
    """Run a stimulus timeline through the model, at photons_per_sweep slots a bank.

    timeline holds lists of events in bench cycles: hits (cycle, channel, fraction), starts and
    closes (cycle of the strobe), ready (cycle, level), writes and reads (lo, hi, address, data or
    mask, place in the program) with lo..hi the cycles in which the access can take effect, and
    end (last cycle). It may also hold ranged, the numbers of counter reads whose count may be
    given as a range (low, high), and totals, entries (address, read numbers) whose reads must
    add up to an exact count. read_clears gives the design of ECO 2, in which a counter read
    while CONTROL.READ_CLEARS is 1 clears that counter.
    """
    end = timeline["end"]
    photons = [Photon(index, cycle, channel, fraction)
               for index, (cycle, channel, fraction) in enumerate(timeline["hits"])]

    # configuration registers whose writes act at once
    control = Track("CONTROL", 0)
    run_field = Track("CONTROL.RUN", 0)
    clear_field = Track("CONTROL.READ_CLEARS", 0)
    near_gate = Track("NEAR_GATE", 0)
    range_offset = Track("RANGE_OFFSET", 0)
    thresholds = [Track(f"PEAK_THRESHOLD[{channel}]", 0) for channel in range(4)]
    min_lag = Track("PEAK_MIN_LAG", 0)
    code_length = Track("CODE_LENGTH", CODE_LENGTH_RESET)
    access_error = Track("ACCESS_ERROR", 0)
    last_bank = Track("LAST_BANK", 0)
    for lo, hi, address, data, sequence in timeline["writes"]:
        if address == REG_CONTROL:
            value = rw_readback(address, data, read_clears)
            control.set(lo, hi, value, sequence)
            run_field.set(lo, hi, value & CONTROL_RUN, sequence)
            clear_field.set(lo, hi, value & CONTROL_READ_CLEARS, sequence)
        elif address == REG_NEAR_GATE:
            near_gate.set(lo, hi, rw_readback(address, data), sequence)
        elif address == REG_RANGE_OFFSET:
            range_offset.set(lo, hi, signed(data, RANGE_BITS), sequence)
        elif REG_PEAK_THRESHOLD <= address < REG_PEAK_THRESHOLD + 4:
            thresholds[address - REG_PEAK_THRESHOLD].set(lo, hi, signed(data, 16), sequence)
        elif address == REG_PEAK_MIN_LAG:
            min_lag.set(lo, hi, rw_readback(address, data), sequence)

    def sampled(track, cycle):
        return track.over(cycle - SAMPLE_BAND[0], cycle + SAMPLE_BAND[1])

    # events by cycle
    captures = {}
    stamped = tdc_stamped(timeline["hits"])
    for photon in photons:
        if photon.hit + 2 > end:
            raise ValueError("hit after the end of the timeline")
        if photon.index in stamped:
            captures.setdefault(photon.hit + 2, []).append(photon)
    start_edges = {cycle + 1 for cycle in timeline["starts"]}
    close_edges = {}
    for cycle in timeline["closes"]:
        close_edges[cycle + 1] = close_edges.get(cycle + 1, 0) + 1
    accesses = {}
    for kind in ("writes", "reads"):
        for number, (lo, hi, address, data, sequence) in enumerate(timeline[kind]):
            accesses.setdefault(hi, []).append((kind, number, lo, hi, address, data, sequence))

    # chip count phases: (edge of the code start, length, uncertainty in cycles)
    phases = [(-1, CODE_LENGTH_RESET, 8)]
    ram = {}
    ram_version = [0]
    code_cache = {}

    def chip_count(cycle):
        for edge, length, uncertainty in reversed(phases):
            if edge + 1 <= cycle:
                if length is None or uncertainty:
                    raise AmbiguousTiming(f"chip count unknown in cycle {cycle}")
                return (cycle - edge - 1) % length
        raise AmbiguousTiming(f"chip count unknown in cycle {cycle}")

    def restart_counts(edge):
        """Whether a code start counts as a restart, or None when the count is unknown."""
        for phase_edge, length, uncertainty in reversed(phases):
            if phase_edge + 1 <= edge:
                if length is None:
                    return None
                nominal = edge - phase_edge - 1
                on_wrap = [n % length == length - 1
                           for n in range(nominal - uncertainty, nominal + uncertainty + 1)]
                if any(on_wrap) and not all(on_wrap):
                    return None
                return not on_wrap[0]
        return None

    def signs_now(cycle):
        length = code_length.at(cycle)
        key = (length, ram_version[0])
        if key not in code_cache:
            bits = np.zeros(length, dtype=np.int64)
            for chip in range(length):
                word = ram.get(chip >> 5)
                if word is None:
                    raise AmbiguousTiming(f"chip {chip} of the code was never written")
                bits[chip] = word >> (chip & 31) & 1
            code_cache[key] = code_signs(bits)
        return code_cache[key]

    # run state
    running = False
    run_intervals = []
    window_number = 0
    window_changes = []
    loading_window = None
    previous_last = False
    # A window takes the bank that the last closed window with a sweep did not use (bank 0 before
    # any), so a window abandoned by a stop and its restart share a bank and the closed
    # correlogram stays in bank LAST_BANK.
    window_bank = {}
    closed_bank = None
    closes_in_sweep = {}
    windows = {}
    sweeps = []
    banks = [[None, None] for _ in range(4)]
    queues = [deque() for _ in range(4)]
    tags = {}
    fates = {index: ("lost", cycle) for index, (cycle, _, _) in enumerate(timeline["hits"])
             if index not in stamped}
    entries = {}
    loading = []
    loading_count = [0] * 4
    busy_until = 0
    round_robin = timing.round_robin_start
    weight_cache = {}
    max_occupancy = [0] * 4

    events = {name: [[] for _ in range(4)] for name in ("near", "queue", "stale", "loaded")}
    events["closes_ignored"] = []
    events["restarts"] = []
    events["restarts_unknown"] = []
    read_values = {}

    def status_running(lo, hi, intervals):
        """STATUS.RUNNING over cycles lo..hi, or None where it may change inside them."""
        before, after = STATE_SKEW
        state = 0
        for start, stop in intervals:
            fall = stop + RUNNING_TAIL
            for edge in (start, fall):
                if edge - before <= hi and lo <= edge + after:
                    return None
            if start + after < lo and hi < fall - before:
                state = 1
        return state

    # An access counts as running while RUN or STATUS.RUNNING is 1. A run start may still lie
    # ahead when the access is taken, so every decision is checked again at the end.
    access_checks = []

    def running_over(lo, hi, sequence):
        intervals = run_intervals + ([(run_started, end + 1)] if running else [])
        state = status_running(lo, hi, intervals)
        if state is None:
            raise AmbiguousTiming(f"an access in cycles {lo}..{hi} meets a change of STATUS.RUNNING")
        outcome = {run | state for run in run_field.values(lo, hi, sequence)}
        if len(outcome) > 1:
            raise AmbiguousTiming(f"an access in cycles {lo}..{hi} meets a change of CONTROL.RUN")
        state = min(outcome)
        access_checks.append((lo, hi, sequence, state))
        return state == 1

    def weights_of(photon, cycle):
        if photon.index not in weight_cache:
            signs = signs_now(cycle)
            weight_cache[photon.index] = photon_weights(chip_of[photon.index], photon.fraction, signs)
        return weight_cache[photon.index]

    chip_of = {}
    run_started = None
    for cycle in range(end + 1):
        sweep = cycle // SWEEP_CYCLES

        # sweep boundary
        if cycle % SWEEP_CYCLES == 0:
            run_bit = run_field.at(cycle)
            if running:
                pending_last = closes_in_sweep.get(sweep - 1, 0) > 0
                if not run_bit and not pending_last:
                    running = False
                    run_intervals.append((run_started, cycle))
                    for channel in range(4):
                        for photon in queues[channel]:
                            fates[photon.index] = ("emptied", cycle)
                        queues[channel].clear()
                    for photon in loading:
                        fates[photon.index] = ("unswept", cycle)
                    loading = []
                    loading_window = None
                else:
                    owner = loading_window
                    first = previous_last
                    if first:
                        window_bank[owner] = 0 if closed_bank is None else 1 - closed_bank
                    bank = window_bank[owner]
                    for channel in range(4):
                        batch = [photon for photon in loading if photon.channel == channel]
                        total = np.zeros(LAGS, dtype=np.int64)
                        for photon in batch:
                            total = total + weights_of(photon, cycle)
                            fates[photon.index] = ("swept", owner, sweep)
                        if first:
                            banks[channel][bank] = saturate(total)
                        else:
                            banks[channel][bank] = saturate(banks[channel][bank] + total)
                    sweeps.append(dict(sweep=sweep, window=owner, first=first, last=pending_last,
                                       photons=[photon.index for photon in loading]))
                    if pending_last:
                        windows[owner]["values"] = [banks[channel][bank].copy() for channel in range(4)]
                        windows[owner]["thresholds"] = [sampled(track, cycle) for track in thresholds]
                        windows[owner]["min_lag"] = sampled(min_lag, cycle)
                        windows[owner]["bank"] = bank
                        closed_bank = bank
                        last_bank.set(windows[owner]["close_cycle"],
                                      cycle + SWEEP_CYCLES + RUNNING_TAIL + STATE_SKEW[1], bank)
                    previous_last = pending_last
                    loading = []
                    loading_count = [0] * 4
                    loading_window = window_number
            elif run_bit:
                running = True
                run_started = cycle
                bank = 0 if closed_bank is None else 1 - closed_bank
                window_bank[window_number] = bank
                for channel in range(4):
                    banks[channel][bank] = np.zeros(LAGS, dtype=np.int64)
                sweeps.append(dict(sweep=sweep, window=window_number, first=True, last=False, photons=[]))
                previous_last = False
                loading = []
                loading_count = [0] * 4
                loading_window = window_number
                for channel in range(4):
                    for photon in queues[channel]:
                        fates[photon.index] = ("emptied", cycle)
                    queues[channel].clear()

        # code start strobes
        if cycle in start_edges:
            counted = restart_counts(cycle)
            if counted is None:
                events["restarts_unknown"].append(cycle)
            elif counted:
                events["restarts"].append((cycle, cycle))
            phases.append((cycle, code_length.at(cycle), 0))

        # window-close strobes
        for _ in range(close_edges.get(cycle, 0)):
            if running and run_field.at(cycle):
                accepted = closes_in_sweep.get(sweep, 0)
                if accepted < 2:
                    windows[window_number] = dict(number=window_number, close_sweep=sweep,
                                                  close_cycle=cycle, second=accepted == 1)
                    window_number += 1
                    window_changes.append((cycle, cycle))
                    closes_in_sweep[sweep] = accepted + 1
                else:
                    events["closes_ignored"].append((cycle, cycle))

        # photon capture and gate
        for photon in captures.get(cycle, []):
            intervals = run_intervals + ([(run_started, end + 1)] if running else [])
            if status_running(cycle, cycle, intervals) != int(running):
                raise AmbiguousTiming(f"photon captured in cycle {cycle} as STATUS.RUNNING changes")
            if not running:
                fates[photon.index] = ("discarded", cycle)
                continue
            chip = chip_count(cycle - 1)
            chip_of[photon.index] = chip
            if chip < near_gate.at(cycle):
                fates[photon.index] = ("near", cycle)
                events["near"][photon.channel].append((cycle, cycle))
                continue
            tags[photon.index] = window_number
            entries.setdefault(cycle + timing.queue_latency, []).append(photon)

        # queue entry
        for photon in entries.pop(cycle, []):
            queue = queues[photon.channel]
            if not running:
                fates[photon.index] = ("emptied", cycle)
            elif len(queue) >= QUEUE_DEPTH:
                fates[photon.index] = ("queue", cycle)
                events["queue"][photon.channel].append((cycle, cycle))
            else:
                queue.append(photon)
                max_occupancy[photon.channel] = max(max_occupancy[photon.channel], len(queue))

        if running:
            # stale heads
            for channel in range(4):
                queue = queues[channel]
                if queue and 4 <= (tags[queue[0].index] - loading_window) % 8 <= 7:
                    photon = queue.popleft()
                    fates[photon.index] = ("stale", cycle)
                    events["stale"][channel].append((cycle, cycle))

            # code server
            if cycle % SWEEP_CYCLES <= LAST_START and cycle >= busy_until:
                for step in range(4):
                    channel = (round_robin + step) % 4
                    queue = queues[channel]
                    if (queue and (tags[queue[0].index] - loading_window) % 8 == 0
                            and loading_count[channel] < photons_per_sweep):
                        photon = queue.popleft()
                        weights_of(photon, cycle)
                        loading.append(photon)
                        loading_count[channel] += 1
                        events["loaded"][channel].append((cycle, cycle))
                        fates[photon.index] = ("loaded", loading_window, sweep)
                        busy_until = cycle + 3
                        round_robin = (channel + 1) % 4
                        break

        # register accesses that depend on the run state
        for kind, number, lo, hi, address, data, sequence in accesses.get(cycle, []):
            is_code = REG_CODE <= address < REG_CODE + REG_CODE_WORDS
            is_correlogram = REG_CORRELOGRAM <= address < REG_CORRELOGRAM + REG_CORRELOGRAM_WORDS
            if kind == "writes":
                if address == REG_STATUS and data & STATUS_ACCESS_ERROR:
                    access_error.set(lo, hi, 0, sequence)
                if address == REG_CODE_LENGTH or is_code or is_correlogram:
                    if running_over(lo, hi, sequence):
                        access_error.set(lo, hi, 1, sequence)
                    elif address == REG_CODE_LENGTH:
                        old = code_length.over(lo, hi, sequence)
                        new = rw_readback(address, data)
                        code_length.set(lo, hi, new, sequence)
                        if new != old:
                            phases.append((lo, None, 0))
                    elif is_code:
                        ram[address - REG_CODE] = data & 0xFFFFFFFF
                        ram_version[0] += 1
            elif is_code or is_correlogram:
                if running_over(lo, hi, sequence):
                    access_error.set(lo, hi, 1, sequence)
                    read_values[number] = 0
                elif is_code:
                    value = ram.get(address - REG_CODE)
                    if value is None:
                        raise AmbiguousTiming(f"read of CODE word {address - REG_CODE:#x} never written")
                    read_values[number] = value
                else:
                    offset = address - REG_CORRELOGRAM
                    channel, bank, lag = offset >> 11, offset >> 10 & 1, offset & 0x3FF
                    values = banks[channel][bank]
                    if values is None:
                        raise AmbiguousTiming(f"correlogram bank {bank} of channel {channel} undefined")
                    read_values[number] = int(values[lag]) & 0xFFFFFFFF

    if running:
        run_intervals.append((run_started, end + 1))
    for lo, hi, sequence, decided in access_checks:
        state = status_running(lo, hi, run_intervals)
        if state is None or {run | state for run in run_field.values(lo, hi, sequence)} != {decided}:
            raise AmbiguousTiming(f"an access in cycles {lo}..{hi} meets a run start")
    for channel in range(4):
        for photon in queues[channel]:
            fates[photon.index] = ("queued", end)
    for cycle_photons in entries.values():
        for photon in cycle_photons:
            fates[photon.index] = ("entering", end)

    # records and echo_out
    ready_changes = sorted(timeline["ready"])

    closed = [windows[number] for number in sorted(windows)]
    for window in closed:
        last_end = SWEEP_CYCLES * (window["close_sweep"] + 2)
        window["decision"] = (last_end, last_end + DECISION_SPAN)
        if window["second"]:
            window["peaks"] = None
            offset = 0
        else:
            if "values" not in window:
                raise AmbiguousTiming(f"window {window['number']} has no last sweep in the timeline")
            window["peaks"] = [pick_peaks(window["values"][channel], window["thresholds"][channel],
                                          window["min_lag"]) for channel in range(4)]
            offset = range_offset.over(last_end, last_end + RECORDS_LATEST)
        window["records"] = window_records(window["number"], window["peaks"], offset)

    def ready_from(cycle):
        """Level of echo_ready in a cycle and the cycle of its next change."""
        level, following = 1, None
        for change_cycle, change_level in ready_changes:
            if change_cycle <= cycle:
                level = change_level
            else:
                following = change_cycle
                break
        return level, following

    def records_left(cycle, schedule):
        """Records that have left echo_out by a cycle, given the cycles they become available."""
        left = 0
        t = schedule[0] if schedule else cycle + 1
        while left < len(schedule) and t <= cycle:
            if schedule[left] > t:
                t = schedule[left]
                continue
            level, following = ready_from(t)
            if level:
                left += 1
                t += 1
            elif following is None:
                break
            else:
                t = following
        return left

    kept_late = []
    kept_early = []
    expected = []
    dropped_events = []
    for window in closed:
        decide_lo, decide_hi = window["decision"]
        occupancy_max = len(kept_late) - records_left(decide_lo, kept_late)
        occupancy_min = len(kept_early) - records_left(decide_hi, kept_early)
        keep_surely = ECHO_DEPTH - occupancy_max >= 8
        drop_surely = ECHO_DEPTH - occupancy_min < 8
        if keep_surely == drop_surely:
            raise AmbiguousTiming(f"window {window['number']} may or may not find room in echo_out")
        window["kept"] = keep_surely
        if keep_surely:
            expected.extend(window["records"])
            lag = 8 if window["second"] else 0
            kept_late.extend(decide_lo + RECORDS_LATEST + lag + i for i in range(8))
            kept_early.extend(decide_lo + RECORDS_EARLIEST + lag + i for i in range(8))
        else:
            dropped_events.append(window["decision"])

    # register reads
    def register_value(address, lo, hi, sequence, mask):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return control.over(lo, hi, sequence)
        if address == REG_STATUS:
            value = 0
            if mask & STATUS_RUNNING:
                run = status_running(lo, hi, run_intervals)
                if run is None:
                    raise AmbiguousTiming(f"STATUS.RUNNING changes near cycles {lo}..{hi}")
                value |= run
            if mask & STATUS_ACCESS_ERROR:
                value |= access_error.over(lo, hi, sequence) << 1
            if mask & STATUS_LAST_BANK:
                value |= last_bank.over(lo, hi) << 2
            return value
        if address == REG_CODE_LENGTH:
            return code_length.over(lo, hi, sequence)
        if address == REG_NEAR_GATE:
            return near_gate.over(lo, hi, sequence)
        if address == REG_PEAK_MIN_LAG:
            return min_lag.over(lo, hi, sequence)
        if address == REG_RANGE_OFFSET:
            return range_offset.over(lo, hi, sequence) & 0xFFFFFFFF
        if address == REG_WINDOW:
            return count_events(window_changes, lo, hi, STATE_SKEW, "WINDOW") & 0xFFFF
        if address in COUNTER_ADDRESSES:
            low, high = counter_count(address, lo, hi, counter_start(address, sequence))
            if low != high:
                raise AmbiguousTiming(f"{counter_name(address)} changes near cycles {lo}..{hi}")
            return low
        if REG_PEAK_THRESHOLD <= address < REG_PEAK_THRESHOLD + 4:
            return thresholds[address - REG_PEAK_THRESHOLD].over(lo, hi, sequence) & 0xFFFFFFFF
        return 0

    # Counters. A write to a counter's address clears it, and so does a read of it while
    # READ_CLEARS is 1. The port performs one access at a time, so clears and reads are ordered
    # by their place in the program, and an event counts after a clear in its own cycle.
    def counter_events(address):
        if address == REG_CODE_RESTARTS:
            return events["restarts"]
        if address == REG_WINDOWS_DROPPED:
            return dropped_events
        if address == REG_CLOSES_IGNORED:
            return events["closes_ignored"]
        offset = address - REG_NEAR_DROPS
        return events[("near", "queue", "stale", "loaded")[offset // 4]][offset % 4]

    clears = {address: [] for address in COUNTER_ADDRESSES}
    for lo, hi, address, data, sequence in timeline["writes"]:
        if address in clears:
            clears[address].append((lo, hi, sequence))
    for lo, hi, address, mask, sequence in timeline["reads"]:
        if address in clears and clear_field.over(lo, hi, sequence):
            clears[address].append((lo, hi, sequence))

    def counter_start(address, sequence):
        """The last clear of a counter before the access at sequence, or None."""
        earlier = [clear for clear in clears[address] if clear[2] < sequence]
        return max(earlier, key=lambda clear: clear[2]) if earlier else None

    def counter_count(address, lo, hi, start):
        """Fewest and most events in a counter read in cycles lo..hi after the clear start."""
        before, after = COUNTER_SKEW
        if address == REG_CODE_RESTARTS:
            for edge in events["restarts_unknown"]:
                if edge <= hi and (start is None or edge + after >= start[0]):
                    raise AmbiguousTiming("CODE_RESTARTS read after a code start with the count unknown")
        low = high = 0
        for event_lo, event_hi in counter_events(address):
            first, last = event_lo - before, event_hi + after
            if first > hi or (start is not None and last < start[0]):
                continue
            high += 1
            if last < lo and (start is None or first > start[1]):
                low += 1
        if address >= REG_PHOTONS_LOADED:
            return low & 0xFFFFFFFF, high & 0xFFFFFFFF
        return min(low, COUNTER_MAX), min(high, COUNTER_MAX)

    reads = []
    ranged = timeline.get("ranged", set())
    for number, (lo, hi, address, mask, sequence) in enumerate(timeline["reads"]):
        if number in ranged:
            if address not in COUNTER_ADDRESSES:
                raise ValueError(f"ranged read {number} of {address:#06x}, which is no counter")
            low, high = counter_count(address, lo, hi, counter_start(address, sequence))
            reads.append((low & mask, high & mask))
            continue
        if number in read_values:
            value = read_values[number]
        else:
            value = register_value(address, lo, hi, sequence, mask)
        reads.append(value & mask)

    # A total covers consecutive clearing reads of one counter, with no other clear between them,
    # and is the count from the clear before the first to the last.
    totals = []
    for address, numbers in timeline.get("totals", []):
        accesses = [timeline["reads"][number] for number in numbers]
        sequences = [access[4] for access in accesses]
        between = [clear for clear in clears[address] if sequences[0] <= clear[2] <= sequences[-1]]
        if (sorted(clear[2] for clear in between) != sequences
                or any(access[2] != address for access in accesses)):
            raise ValueError(f"total of {counter_name(address)} over reads that are not its only clears")
        low, high = counter_count(address, accesses[-1][0], accesses[-1][1],
                                  counter_start(address, sequences[0]))
        if low != high:
            raise AmbiguousTiming(f"total of {counter_name(address)} changes near its last read")
        totals.append(low)

    return dict(records=expected, reads=reads, totals=totals, windows=closed, sweeps=sweeps,
                fates=fates, chips=chip_of, max_occupancy=max_occupancy, run_intervals=run_intervals,
                banks=banks, events=events, dropped=dropped_events)


def simulate_all(timeline, timings=TIMINGS, photons_per_sweep=PHOTONS_PER_SWEEP, read_clears=False):
    """Simulate under every allowed timing and check that the visible outcome is the same.

    A ranged read takes the widest range over the timings, and totals must agree.
    """
    results = [simulate(timeline, timing, photons_per_sweep, read_clears) for timing in timings]
    reference = results[0]
    ranged = timeline.get("ranged", set())
    for timing, result in zip(timings[1:], results[1:]):
        if result["records"] != reference["records"]:
            raise AmbiguousTiming(f"records depend on the photon timing ({timing})")
        for number in ranged:
            (low, high), (other_low, other_high) = reference["reads"][number], result["reads"][number]
            reference["reads"][number] = (min(low, other_low), max(high, other_high))
        if result["reads"] != reference["reads"]:
            differing = [i for i, (a, b) in enumerate(zip(result["reads"], reference["reads"]))
                         if a != b and i not in ranged]
            if differing:
                raise AmbiguousTiming(f"reads {differing} depend on the photon timing ({timing})")
        if result["totals"] != reference["totals"]:
            raise AmbiguousTiming(f"totals depend on the photon timing ({timing})")
    reference["max_occupancy"] = [max(result["max_occupancy"][channel] for result in results)
                                  for channel in range(4)]
    return reference

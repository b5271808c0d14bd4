"""Self-test of the reference model against worked examples of the specification."""

import numpy as np
import pytest

import coruh_model as model
import gen_cases


def flat(value=0):
    return np.full(model.LAGS, value, dtype=np.int64)


# Refinement and range

def test_fit_example_of_the_specification():
    peak = model.Peak(200, 40, 40, 100, 200, 150, False)
    assert model.fit_offset(100, 200, 150) == 10
    assert model.fine_lag(peak) == 2570
    assert model.range_field(model.fine_lag(peak), 0) == 11293


def test_fit_rounds_towards_zero_and_keeps_its_sign():
    assert model.fit_offset(150, 200, 100) == -10
    assert model.fit_offset(120, 200, 120) == 0
    assert model.fit_offset(200, 200, 0) == -32
    assert model.fit_offset(0, 200, 200) == 32


def test_range_wraps_to_26_bits_with_a_negative_offset():
    assert model.range_field(0, -4500) == (1 << 26) - 4500
    assert model.range_field(64 * 1023, 0) == 64 * 1023 * 1125 // 256
    saturated = model.Peak(model.ACC_MAX, 13, 11, 5, model.ACC_MAX, 7, True)
    assert model.fine_lag(saturated) == 64 * 11


# Peak picking

def test_peak_example_of_the_specification():
    values = flat()
    values[300], values[301], values[304], values[700] = 180, 170, 120, 150
    rank_0, rank_1 = model.pick_peaks(values, 0, 0)
    assert (rank_0.lag, rank_0.left, rank_0.right) == (300, 0, 170)
    assert rank_1.lag == 700


def test_second_maximum_within_six_lags_is_skipped():
    values = flat()
    values[300], values[301], values[700] = 180, 170, 150
    values[304] = 160
    assert [peak.lag for peak in model.pick_peaks(values, 0, 0)] == [300, 700]
    values[304] = 0
    values[306] = 160
    assert [peak.lag for peak in model.pick_peaks(values, 0, 0)] == [300, 700]
    values[306] = 0
    values[307] = 160
    assert [peak.lag for peak in model.pick_peaks(values, 0, 0)] == [300, 307]


def test_ties_go_to_the_lower_position():
    values = flat()
    values[100] = values[500] = values[900] = 50
    assert [peak.lag for peak in model.pick_peaks(values, 0, 0)] == [100, 500]


def test_end_lags_mirror_their_neighbour():
    values = flat()
    values[0], values[1] = 40, 30
    values[1023], values[1022] = 60, 10
    rank_0, rank_1 = model.pick_peaks(values, 0, 0)
    assert (rank_0.lag, rank_0.left, rank_0.right) == (1023, 10, 10)
    assert (rank_1.lag, rank_1.left, rank_1.right) == (0, 30, 30)
    assert model.fit_offset(rank_0.left, rank_0.center, rank_0.right) == 0


def test_threshold_and_minimum_lag():
    values = flat(-100)
    values[50], values[600] = -20, -60
    rank_0, rank_1 = model.pick_peaks(values, -50, 0)
    assert rank_0.lag == 50 and rank_1 is None
    assert model.pick_peaks(values, -50, 51) == [None, None]
    assert model.pick_peaks(values, -50, 50)[0].lag == 50
    assert model.pick_peaks(values, -20, 0) == [None, None]


def test_minimum_lag_of_1024_keeps_every_lag_out():
    values = flat()
    values[1023], values[1022], values[10:14] = 60, 10, model.ACC_MAX
    assert model.pick_peaks(values, 0, model.PEAK_MIN_LAG_MAX) == [None, None]
    rank_0, rank_1 = model.pick_peaks(values, 0, model.LAGS - 1)
    assert rank_0.lag == 1023 and rank_1 is None


def test_rank_1_skips_a_larger_maximum_near_rank_0():
    values = flat()
    values[100], values[105], values[110] = 50, 60, 70
    rank_0, rank_1 = model.pick_peaks(values, 0, 0)
    assert (rank_0.lag, rank_1.lag) == (110, 100)


def test_saturated_runs():
    values = flat()
    values[10:14] = model.ACC_MAX
    values[9], values[14] = 500, 700
    (run, _) = model.pick_peaks(values, 0, 0)
    assert run == model.Peak(model.ACC_MAX, 13, 11, 500, model.ACC_MAX, 700, True)
    assert model.pick_peaks(values, 0, 12) == [None, None]
    assert model.pick_peaks(values, model.ACC_MAX, 0) == [None, None]

    values = flat()
    values[0:3] = model.ACC_MAX
    values[3] = 9
    run = model.pick_peaks(values, 0, 0)[0]
    assert (run.position, run.lag, run.left, run.right) == (2, 1, 9, 9)
    run = model.pick_peaks(flat(model.ACC_MAX), 0, 0)[0]
    assert (run.position, run.lag, run.left, run.right) == (1023, 511, model.ACC_MAX, model.ACC_MAX)


# Correlation

def test_one_photon_worked_by_hand():
    bits = np.zeros(260, dtype=np.int64)
    bits[4] = 1
    bits[257] = 1
    signs = model.code_signs(bits)

    # c = 5, f = 20, lag 3: T = 180, E = 180 - 24 - 16 = 140, chip 4 and phase 12,
    # so w = 20 * s[4] + 12 * s[5] = 20 - 12 = 8
    assert model.chip_weight(5, 20, 3, signs) == 8
    assert model.photon_weights(5, 20, signs)[3] == 8

    # c = 0, f = 3, lag 10: E = 3 - 80 - 16 = -93, chip -3 (257) and phase 3,
    # so w = 29 * s[257] + 3 * s[258] = 29 - 3 = 26
    assert model.chip_weight(0, 3, 10, signs) == 26
    assert model.photon_weights(0, 3, signs)[10] == 26


@pytest.mark.parametrize("length", [260, 261, 1023, 32767])
def test_segment_method_gives_the_same_weights(length):
    rng = np.random.default_rng(length)
    signs = model.code_signs(rng.integers(0, 2, length))
    photons = [(257, 3), (256, 20), (0, 0), (length - 1, 31)]
    photons += [(int(rng.integers(0, length)), int(rng.integers(0, 32))) for _ in range(8)]
    for chip, fraction in photons:
        assert np.array_equal(model.segment_weights(chip, fraction, signs),
                              model.photon_weights(chip, fraction, signs))


def test_accumulation_saturates_per_batch():
    batches = [flat(30000), flat(5000), flat(-4000)]
    assert model.accumulate(batches)[0] == 32767 - 4000
    assert model.accumulate([flat(-30000), flat(-5000)])[0] == -32768
    assert model.order_free([flat(32), flat(-32)])
    assert not model.order_free([flat(32000), flat(1000), flat(-1000)])


# Records and registers

def test_record_fields():
    peak = model.Peak(-7, 12, 12, -20, -7, -9, False)
    empty = [None, None]
    records = model.window_records(0x1234, [empty, [None, peak], empty, empty], -100)
    assert len(records) == 8 and records[-1] >> 63 == 1
    fields = model.decode_record(records[3])
    assert fields == dict(last=0, found=1, saturated=0, rank=1, channel=1, window=0x1234,
                          amplitude=-7, range=(64 * 12 + model.fit_offset(-20, -7, -9)) * 1125 // 256 - 100)
    assert records[0] == (0x1234 << 42)


def test_register_fields():
    assert model.rw_readback(model.REG_CODE_LENGTH, 100) == 260
    assert model.rw_readback(model.REG_CODE_LENGTH, 0x8005) == 260
    assert model.rw_readback(model.REG_CODE_LENGTH, 0xFFFFFFFF) == 0x7FFF
    assert model.rw_readback(model.REG_RANGE_OFFSET, 0x02000000) == 0xFE000000
    assert model.rw_readback(model.REG_PEAK_THRESHOLD + 2, 0x00018000) == 0xFFFF8000
    assert model.rw_readback(model.REG_CONTROL, 0xFFFFFFFE) == 0
    assert model.rw_readback(model.REG_WINDOW, 5) is None
    assert model.rw_readback(model.REG_PEAK_MIN_LAG, 0xFFFFFFFF) == 1024
    assert model.rw_readback(model.REG_PEAK_MIN_LAG, 0x401) == 1024
    assert model.rw_readback(model.REG_PEAK_MIN_LAG, 0x3FF) == 1023
    assert model.rw_readback(model.REG_PEAK_MIN_LAG, 0x800) == 0


# Timeline

def small_run(hits, closes):
    """A 260-chip code, one code start, RUN, then the given hits and closes after the first sweep."""
    bits = np.random.default_rng(7).integers(0, 2, 260)
    prog = gen_cases.Program("test")
    prog.write(model.REG_CODE_LENGTH, 260)
    prog.code(gen_cases.code_image(bits))
    prog.at(prog.hi + 4)
    prog.start()
    start = prog.lo
    first = gen_cases.run_correlator(prog)
    schedule = gen_cases.Schedule()
    base = gen_cases.sweep_start(first + 2)
    for offset, channel, fraction in hits:
        schedule.add(base + offset, "hit", channel, fraction)
    for offset in closes:
        schedule.add(base + offset, "close")
    schedule.run(prog)
    prog.end(drain=1000)
    return model.simulate_all(prog.timeline), model.code_signs(bits), start, base


def test_one_photon_window():
    result, signs, start, base = small_run([(10, 2, 13)], [700])
    window = result["windows"][0]
    chip = (base + 10 - start - 1) % 260
    assert np.array_equal(window["values"][2], model.photon_weights(chip, 13, signs))
    assert not window["values"][0].any()
    assert len(result["records"]) == 8


def test_tdc_stamps_the_earliest_hit_of_a_cycle():
    # 20 and 4 on channel 2 in one cycle give the photon at 4, given second; 31 and 0 in the two
    # cycles after it give two photons 1/32 of a cycle apart.
    hits = [(10, 2, 20), (10, 2, 4), (11, 2, 31), (12, 2, 0)]
    result, signs, start, base = small_run(hits, [700])
    assert [result["fates"][index][0] for index in range(4)] == ["lost", "swept", "swept", "swept"]
    expected = sum(model.photon_weights((base + offset - start - 1) % 260, fraction, signs)
                   for offset, _, fraction in hits[1:])
    assert np.array_equal(result["windows"][0]["values"][2], expected)


def test_hits_in_one_cycle_at_one_fraction_are_refused():
    prog = gen_cases.Program("test")
    prog.at(100)
    prog.hit(0, 7)
    prog.hit(1, 7)
    prog.hit(0, 8)
    with pytest.raises(ValueError):
        prog.hit(0, 7)


def test_double_close_and_stale_photon():
    # The photon hit in the cycle of the first close falls in window 1, which has no sweep; one
    # hit in the next cycle belongs to window 2. The third close is ignored.
    result, _, _, _ = small_run([(10, 0, 1), (700, 1, 5), (701, 2, 6)], [700, 702, 704])
    numbers = [record >> 42 & 0xFFFF for record in result["records"]]
    assert numbers == [0] * 8 + [1] * 8
    assert all(record >> 62 & 1 == 0 for record in result["records"][8:])
    fates = [result["fates"][index] for index in range(3)]
    assert [fate[0] for fate in fates] == ["swept", "stale", "swept"]
    assert fates[0][1] == 0 and fates[2][1] == 2
    assert len(result["events"]["closes_ignored"]) == 1


def test_windows_dropped_whole_while_echo_ready_is_low():
    bits = np.random.default_rng(9).integers(0, 2, 260)
    prog = gen_cases.Program("test")
    prog.ready(0)
    prog.write(model.REG_CODE_LENGTH, 260)
    prog.code(gen_cases.code_image(bits))
    prog.at(prog.hi + 4)
    prog.start()
    first = gen_cases.run_correlator(prog)
    schedule = gen_cases.Schedule()
    for step in range(4):
        schedule.add(gen_cases.sweep_start(first + 2 + 2 * step) + 5, "close")
    schedule.add(gen_cases.sweep_start(first + 14), "ready", 1)
    schedule.add(gen_cases.sweep_start(first + 16) + 5, "close")
    schedule.run(prog)
    prog.end(drain=1000)
    result = model.simulate_all(prog.timeline)
    assert [window["kept"] for window in result["windows"]] == [True, True, False, False, True]
    numbers = [record >> 42 & 0xFFFF for record in result["records"]]
    assert numbers == [0] * 8 + [1] * 8 + [4] * 8


# Banks, stops and the running flag

def stop_run(actions):
    """A 260-chip code and a run whose program continues with actions(prog, schedule, first)."""
    bits = np.random.default_rng(11).integers(0, 2, 260)
    prog = gen_cases.Program("test")
    prog.write(model.REG_CODE_LENGTH, 260)
    prog.code(gen_cases.code_image(bits))
    prog.at(prog.hi + 4)
    prog.start()
    clock = gen_cases.Clock(prog.lo, 260)
    first = gen_cases.run_correlator(prog)
    schedule = gen_cases.Schedule()
    actions(prog, schedule, first, clock)
    prog.end(drain=400)
    result = model.simulate_all(prog.timeline)
    return prog, result


def reads_of(prog, result, address):
    return [result["reads"][number] for _, number, op, read_address, _ in prog.read_slots
            if read_address == address and op != gen_cases.OP_POLL]


def test_bank_skips_a_window_without_sweep():
    # windows 0 (bank 0) and 1 (bank 1) with the empty window 2 between the closes of one sweep,
    # a stop, then window 3 after a restart in bank 0
    def actions(prog, schedule, first, clock):
        schedule.add(gen_cases.sweep_start(first + 3) + 5, "close")
        schedule.add(gen_cases.sweep_start(first + 6) + 5, "close")
        schedule.add(gen_cases.sweep_start(first + 6) + 7, "close")
        schedule.call(gen_cases.sweep_start(first + 6) + 20, lambda: prog.write(model.REG_CONTROL, 0))
        schedule.run(prog)
        stop = gen_cases.sweep_start(first + 8)
        prog.at(stop + 60)
        prog.read(model.REG_STATUS)
        first = gen_cases.run_correlator(prog)
        schedule.add(gen_cases.sweep_start(first + 2) + 5, "close")
        schedule.call(gen_cases.sweep_start(first + 2) + 20, lambda: prog.write(model.REG_CONTROL, 0))
        schedule.run(prog)
        prog.at(gen_cases.sweep_start(first + 4) + 60)
        prog.read(model.REG_STATUS)

    prog, result = stop_run(actions)
    assert [window.get("bank") for window in result["windows"]] == [0, 1, None, 0]
    assert reads_of(prog, result, model.REG_STATUS) == [model.STATUS_LAST_BANK, 0]
    assert len(result["records"]) == 32


def test_stop_with_no_close_pending_ends_the_sweep_in_progress():
    def actions(prog, schedule, first, clock):
        schedule.add(gen_cases.sweep_start(first + 2) + 5, "close")
        schedule.call(gen_cases.sweep_start(first + 5) + 30, lambda: prog.write(model.REG_CONTROL, 0))
        schedule.run(prog)
        stop = gen_cases.sweep_start(first + 6)
        prog.at(stop + 2)
        prog.read(model.REG_CODE + 1, 0xFFFF)
        prog.at(stop + 60)
        prog.read(model.REG_STATUS)

    prog, result = stop_run(actions)
    first = result["sweeps"][0]["sweep"]
    assert result["run_intervals"][0][1] == gen_cases.sweep_start(first + 6)
    assert [sweep["window"] for sweep in result["sweeps"] if sweep["last"]] == [0]
    assert len(result["records"]) == 8
    assert reads_of(prog, result, model.REG_CODE + 1) == [0]
    assert reads_of(prog, result, model.REG_STATUS) == [model.STATUS_ACCESS_ERROR]


def test_run_set_before_the_first_sweep_counts_as_running():
    bits = np.random.default_rng(5).integers(0, 2, 260)
    prog = gen_cases.Program("test")
    prog.write(model.REG_CODE_LENGTH, 260)
    prog.code(gen_cases.code_image(bits))
    gen_cases.run_correlator(prog, before_sweeps=lambda: prog.read(model.REG_CODE + 2, 0xFFFF))
    prog.read(model.REG_STATUS, mask=model.STATUS_ACCESS_ERROR)
    prog.end(drain=100)
    result = model.simulate_all(prog.timeline)
    assert reads_of(prog, result, model.REG_CODE + 2) == [0]
    assert reads_of(prog, result, model.REG_STATUS) == [model.STATUS_ACCESS_ERROR]


def test_correlogram_write_while_stopped_is_ignored_without_error():
    def actions(prog, schedule, first, clock):
        schedule.add(gen_cases.sweep_start(first + 2) + 5, "close")
        schedule.call(gen_cases.sweep_start(first + 2) + 20, lambda: prog.write(model.REG_CONTROL, 0))
        schedule.hits(1, [(gen_cases.sweep_start(first + 1) + 9, 3)])
        schedule.run(prog)
        prog.at(gen_cases.sweep_start(first + 4) + 60)
        prog.read(model.REG_CORRELOGRAM + 0x800 + 7)
        prog.write(model.REG_CORRELOGRAM + 0x800 + 7, 0x5555)
        prog.read(model.REG_CORRELOGRAM + 0x800 + 7)
        prog.read(model.REG_STATUS)

    prog, result = stop_run(actions)
    before, after = reads_of(prog, result, model.REG_CORRELOGRAM + 0x800 + 7)
    assert before == after and before != 0
    assert reads_of(prog, result, model.REG_STATUS) == [0]


def test_photon_in_the_running_tail_is_left_open():
    def actions(prog, schedule, first, clock):
        schedule.call(gen_cases.sweep_start(first + 2) + 30, lambda: prog.write(model.REG_CONTROL, 0))
        schedule.hits(0, [(gen_cases.sweep_start(first + 3) + 10, 3)])
        schedule.run(prog)

    with pytest.raises(model.AmbiguousTiming):
        stop_run(actions)


# Saturation run

def pattern_weights(pattern, shift):
    signs = model.code_signs(gen_cases.pattern_bits(pattern))
    chip_residue, fraction = gen_cases.shifted_kind(shift)
    return model.photon_weights(16 * 21 + chip_residue, fraction, signs)


@pytest.mark.parametrize("shift", [0, 1, 2, 3, 5, 47, 63, 23.5])
def test_a_kind_moves_the_pattern_by_its_shift(shift):
    base = pattern_weights(gen_cases.RUN_PATTERN, 0)
    moved = pattern_weights(gen_cases.RUN_PATTERN, shift)
    if shift == int(shift):
        assert np.array_equal(moved, np.roll(base, int(shift)))
    else:
        assert np.array_equal(2 * moved, np.roll(base, int(shift)) + np.roll(base, int(shift) + 1))


def test_a_mixture_saturates_only_the_lags_all_its_kinds_saturate():
    single = [pattern_weights(gen_cases.RUN_PATTERN, shift) == 32 for shift in range(3)]
    values = sum(pattern_weights(gen_cases.RUN_PATTERN, shift) * count
                 for shift, count in zip(range(3), (342, 341, 341)))
    saturated = model.saturate(values) == model.ACC_MAX
    assert np.array_equal(saturated, single[0] & single[1] & single[2])
    assert saturated.any() and values.max() == 32 * 1024


def test_a_triangle_photon():
    weights = pattern_weights(gen_cases.TRIANGLE_PATTERN, 22)
    assert list(weights[17:28]) == [-32, -32, -16, 0, 16, 32, 16, 0, -16, -32, -32]
    assert np.count_nonzero(weights != -32) == 7 * 16


def test_photons_held_for_a_later_window_fill_the_queue():
    # after the close, 20 photons of the next window wait for its first loading sweep: the queue
    # keeps 16 and drops 4, and the 16 are swept in the next two sweeps
    hits = [(702 + index, 0, index) for index in range(20)]
    result, _, _, _ = small_run(hits, [700])
    assert len(result["events"]["queue"][0]) == 4
    fates = [result["fates"][index][0] for index in range(20)]
    assert fates == ["swept"] * 16 + ["queue"] * 4


# Size parameter

def sized_timeline(hits, closes):
    """The program of small_run, for simulation at any size."""
    bits = np.random.default_rng(7).integers(0, 2, 260)
    prog = gen_cases.Program("test")
    prog.write(model.REG_CODE_LENGTH, 260)
    prog.code(gen_cases.code_image(bits))
    prog.at(prog.hi + 4)
    prog.start()
    first = gen_cases.run_correlator(prog)
    schedule = gen_cases.Schedule()
    base = gen_cases.sweep_start(first + 2)
    for offset, channel, fraction in hits:
        schedule.add(base + offset, "hit", channel, fraction)
    for offset in closes:
        schedule.add(base + offset, "close")
    schedule.run(prog)
    prog.end(drain=1000)
    return prog.timeline, base


def sized_run(hits, closes, photons_per_sweep):
    timeline, base = sized_timeline(hits, closes)
    return model.simulate_all(timeline, photons_per_sweep=photons_per_sweep), base


def loads_by_sweep(result, channel):
    counts = {}
    for cycle, _ in result["events"]["loaded"][channel]:
        counts[cycle // model.SWEEP_CYCLES] = counts.get(cycle // model.SWEEP_CYCLES, 0) + 1
    return [counts[sweep] for sweep in sorted(counts)]


@pytest.mark.parametrize("photons_per_sweep, batches", [(5, [5, 5, 5, 1]), (8, [8, 8])])
def test_held_photons_load_p_a_sweep(photons_per_sweep, batches):
    # 16 photons held for the next window leave the queue P a sweep from its first loading sweep
    hits = [(702 + index, 0, index) for index in range(16)]
    result, _ = sized_run(hits, [700], photons_per_sweep)
    assert loads_by_sweep(result, 0) == batches
    assert [result["fates"][index][0] for index in range(16)] == ["swept"] * 16


@pytest.mark.parametrize("photons_per_sweep", [5, 8])
def test_overload_loads_exactly_p_a_sweep(photons_per_sweep):
    # twelve photons a channel in every sweep: under every timing each sweep loads P of them on
    # every channel, and the queue overflows. Which photons are loaded depends on the timing.
    hits = [(sweep * model.SWEEP_CYCLES + 4 + 10 * slot, channel, (slot + channel) % 32)
            for sweep in range(8) for slot in range(12) for channel in range(4)]
    timeline, _ = sized_timeline(hits, [8 * model.SWEEP_CYCLES + 60])
    for timing in model.TIMINGS:
        result = model.simulate(timeline, timing, photons_per_sweep)
        for channel in range(4):
            assert loads_by_sweep(result, channel)[1:8] == [photons_per_sweep] * 7
            assert result["events"]["queue"][channel]


def stale_change_timeline(photons_per_sweep):
    # Window 1 has 16 photons a channel and no sweep; window 2 gets P photons a channel in
    # cycles 8 on of its only loading sweep, behind 16 stale heads, and closes in that sweep.
    hits = [(10 + index, channel, (index + 3 * channel) % 32)
            for channel in range(4) for index in range(model.QUEUE_DEPTH)]
    change = model.SWEEP_CYCLES
    hits += [(change + 8 + index, channel, (7 * index + channel) % 32)
             for channel in range(4) for index in range(photons_per_sweep)]
    return sized_timeline(hits, [4, 40, change + 40])


def test_change_behind_16_stale_heads_loads_p_8_in_one_sweep():
    timeline, base = stale_change_timeline(8)
    result = model.simulate_all(timeline, photons_per_sweep=8)
    stale = [cycle - base - model.SWEEP_CYCLES for channel in range(4)
             for cycle, _ in result["events"]["stale"][channel]]
    assert len(stale) == 4 * model.QUEUE_DEPTH and max(stale) == model.QUEUE_DEPTH - 1
    loads = [cycle - base - model.SWEEP_CYCLES for channel in range(4)
             for cycle, _ in result["events"]["loaded"][channel]]
    assert len(loads) == 32 and 100 <= max(loads) <= model.LAST_START
    fates = [result["fates"][index][:2] for index in range(4 * model.QUEUE_DEPTH, len(result["fates"]))]
    assert fates == [("swept", 2)] * 32
    assert [record >> 42 & 0xFFFF for record in result["records"]] == [0] * 8 + [1] * 8 + [2] * 8


def test_change_behind_16_stale_heads_leaves_photons_at_p_10():
    # the specification's limit: at P = 10 the last start after 16 stale heads would come past
    # cycle 120, so under every timing some photons of the single-sweep window go stale
    timeline, _ = stale_change_timeline(10)
    for timing in model.TIMINGS:
        result = model.simulate(timeline, timing, 10)
        fates = [result["fates"][index][0]
                 for index in range(4 * model.QUEUE_DEPTH, len(result["fates"]))]
        assert 0 < fates.count("stale") < 40 and fates.count("swept") + fates.count("stale") == 40
    with pytest.raises(model.AmbiguousTiming):
        model.simulate_all(timeline, photons_per_sweep=10)


def test_saturation_slots_follow_the_size():
    assert gen_cases.used_slots(5) == {0, 1, 3, 4, 6}
    assert gen_cases.used_slots(8) == set(range(8))


# Counter clears: a write to a counter (ECO 1), and a read while READ_CLEARS is 1 (ECO 2)

def starts_program(control=None):
    """A program that gives CODE_RESTARTS code starts off the wrap while stopped."""
    prog = gen_cases.Program("test")
    prog.at(100)
    prog.start()
    if control is not None:
        prog.write(model.REG_CONTROL, control)
    return prog


def give_starts(prog, count, spacing=30):
    for _ in range(count):
        prog.at(prog.hi + spacing)
        prog.start()
    prog.at(prog.hi + 40)


def counter_reads(prog, read_clears, address=model.REG_CODE_RESTARTS):
    prog.end(drain=100)
    result = model.simulate_all(prog.timeline, read_clears=read_clears)
    return [value for (_, number, _, read_address, _), value
            in zip(prog.read_slots, [result["reads"][slot[1]] for slot in prog.read_slots])
            if read_address == address], result


def test_a_counter_write_clears_that_counter_alone():
    prog = starts_program()
    give_starts(prog, 3)
    prog.read(model.REG_CODE_RESTARTS)
    prog.write(model.REG_CODE_RESTARTS, 0xFFFF_FFFF)
    prog.read(model.REG_CODE_RESTARTS)
    give_starts(prog, 2)
    prog.read(model.REG_CODE_RESTARTS)
    prog.read(model.REG_CONTROL)
    values, _ = counter_reads(prog, read_clears=False)
    assert values == [4, 0, 2]


def test_a_read_with_read_clears_returns_the_count_and_clears_it():
    prog = starts_program(model.CONTROL_READ_CLEARS)
    give_starts(prog, 3)
    for _ in range(2):
        prog.read(model.REG_CODE_RESTARTS)
    give_starts(prog, 2)
    prog.read(model.REG_CODE_RESTARTS)
    prog.read(model.REG_CONTROL)
    values, result = counter_reads(prog, read_clears=True)
    assert values == [4, 0, 2]
    assert result["reads"][-1] == model.CONTROL_READ_CLEARS


def test_reads_do_not_clear_without_read_clears_or_before_eco_2():
    # CONTROL = 3 in a design without ECO 2 keeps only RUN, and a write of RUN alone sets
    # READ_CLEARS to 0 in one with it
    for read_clears, control in ((False, 0xFFFF_FFFE), (True, 0x0000_0000), (True, 0xFFFF_FFFD)):
        prog = starts_program(control)
        give_starts(prog, 2)
        for _ in range(2):
            prog.read(model.REG_CODE_RESTARTS)
        values, _ = counter_reads(prog, read_clears=read_clears)
        assert values == [3, 3]
    assert model.rw_readback(model.REG_CONTROL, 0xFFFF_FFFF) == 1
    assert model.rw_readback(model.REG_CONTROL, 0xFFFF_FFFF, read_clears=True) == 3
    assert model.rw_readback(model.REG_CONTROL, 0xFFFF_FFFD, read_clears=True) == 1


def test_a_write_of_run_alone_stops_the_clears():
    prog = starts_program(model.CONTROL_READ_CLEARS)
    give_starts(prog, 2)
    prog.read(model.REG_CODE_RESTARTS)
    give_starts(prog, 1)
    prog.write(model.REG_CONTROL, 0)
    prog.read(model.REG_CONTROL)
    for _ in range(2):
        prog.read(model.REG_CODE_RESTARTS)
    values, result = counter_reads(prog, read_clears=True)
    assert values == [3, 1, 1]


def test_other_addresses_clear_nothing():
    prog = starts_program(model.CONTROL_READ_CLEARS)
    give_starts(prog, 2)
    for address in gen_cases.flipped_addresses(model.REG_CODE_RESTARTS):
        if not model.REG_CODE <= address < model.REG_CORRELOGRAM + model.REG_CORRELOGRAM_WORDS:
            prog.read(address)
    prog.read(model.REG_CODE_RESTARTS)
    values, _ = counter_reads(prog, read_clears=True)
    assert values == [3]
    assert 0x0107 in gen_cases.flipped_addresses(model.REG_CODE_RESTARTS)
    assert model.REG_NEAR_DROPS + 3 not in gen_cases.flipped_addresses(model.REG_CODE_RESTARTS)


def test_an_event_near_a_clear_is_counted_on_one_side_only():
    # A code start lands while a clearing read may be performed: an exact read refuses it, a
    # frame read gives the range, and the sum of the frame reads is exact.
    def program(frames):
        prog = starts_program(model.CONTROL_READ_CLEARS)
        give_starts(prog, 2)
        read = prog.frame_read if frames else prog.read
        prog.at(prog.hi + 10)
        prog.start()
        prog.at(prog.lo + 1)
        read(model.REG_CODE_RESTARTS)
        prog.at(prog.hi + 80)
        read(model.REG_CODE_RESTARTS)
        if frames:
            prog.total(model.REG_CODE_RESTARTS)
        prog.end(drain=100)
        return prog

    with pytest.raises(model.AmbiguousTiming):
        model.simulate_all(program(False).timeline, read_clears=True)
    prog = program(True)
    result = model.simulate_all(prog.timeline, read_clears=True)
    ranges = [result["reads"][number] for number in sorted(prog.timeline["ranged"])]
    assert ranges == [(3, 4), (0, 1)]
    assert result["totals"] == [4]


def test_a_16_bit_counter_stops_at_65535_and_counts_from_0_after_a_clear():
    timeline = dict(hits=[], starts=list(range(100, 100 + model.COUNTER_MAX + 64)), closes=[],
                    ready=[], writes=[(5, 6, model.REG_CONTROL, model.CONTROL_READ_CLEARS, 0)],
                    reads=[])
    last = 100 + model.COUNTER_MAX + 64
    timeline["reads"] = [(last + 20, last + 30, model.REG_CODE_RESTARTS, 0xFFFF_FFFF, 1),
                         (last + 70, last + 80, model.REG_CODE_RESTARTS, 0xFFFF_FFFF, 2)]
    timeline["starts"] += [last + 45]
    timeline["end"] = last + 100
    result = model.simulate(timeline, read_clears=True)
    assert result["reads"] == [model.COUNTER_MAX, 1]


def test_frame_reads_run_beside_the_program():
    # A frame read holds the register port but not the program, so hits go on while it runs,
    # and the next plain access waits for it.
    prog = gen_cases.Program("test")
    prog.at(200)
    prog.frame_read(model.REG_PHOTONS_LOADED)
    prog.at(210)
    prog.hit(0, 3)
    prog.read(model.REG_ID)
    prog.total(model.REG_PHOTONS_LOADED)
    assert prog.timeline["reads"][0][:2] == (200 + gen_cases.EFFECT_MIN, 200 + gen_cases.EFFECT_MAX)
    assert prog.timeline["reads"][1][:2] == (210 + gen_cases.EFFECT_MIN,
                                             200 + gen_cases.ACCESS_MAX + gen_cases.EFFECT_MAX)
    with pytest.raises(ValueError):
        prog.poll(model.REG_QUEUE_DROPS, 0xFFFF, 0, 300, 300)

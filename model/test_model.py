import math
import pathlib
import sys

import pytest

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases
import mcrx_model as mm
from stimulus import (DPMR_FS1, DPMR_FS2, DPMR_FS3, Timeline, Transmission, dpmr_header, dpmr_payload,
                      pattern_to_symbols, random_symbols, render_frames)


def run_periods(timeline, carriers, setup=(), dpmr=(), seed=1):
    model = mm.Model()
    model.write(mm.CARRIER_ENABLE, sum(1 << c for c in carriers))
    if dpmr:
        model.write(mm.CARRIER_DPMR, sum(1 << c for c in dpmr))
    for address, data in setup:
        model.write(address, data)
    frames = timeline.frames(carriers, seed=seed)
    passes = []
    for period, start in enumerate(timeline.starts):
        model.run_frames(frames[start:start + timeline.lengths[period]])
        passes.append(mm.decode_pass(model.boundary()))
    return model, passes


def symbol_errors(symbols, sent):
    return sum(1 for decided, expected in zip(symbols, sent) if expected is not None and decided != expected)


DPMR_SETUP = (
    (mm.PATTERN_LOW, DPMR_FS1 & 0xFFFFFFFF), (mm.PATTERN_HIGH, DPMR_FS1 >> 32),
    (mm.PATTERN_LOW + 2, DPMR_FS2), (mm.PATTERN_HIGH + 2, 0),
    (mm.PATTERN_LOW + 4, DPMR_FS3), (mm.PATTERN_HIGH + 4, 0),
    (mm.PATTERN_CONTROL, gen_cases.DPMR_PATTERN_CONTROL),
    (mm.SYNC_THRESHOLD, gen_cases.thresholds(*gen_cases.DPMR_THRESHOLDS)),
)


# discriminator

def test_cordic_phase_and_magnitude():
    rng = np.random.default_rng(3)
    radius = rng.uniform(6000, 32000, 4000)
    angle = rng.uniform(-math.pi, math.pi, 4000)
    i_samples = np.round(radius * np.cos(angle)).astype(np.int64)
    q_samples = np.round(radius * np.sin(angle)).astype(np.int64)
    z, magnitude = mm.cordic(i_samples, q_samples)
    exact = np.arctan2(q_samples, i_samples) * 65536 / (2 * math.pi)
    error = (z - exact + 32768) % 65536 - 32768
    assert np.max(np.abs(error)) <= 6
    gain = np.prod([math.sqrt(1 + 4.0 ** -step) for step in range(14)])
    expected = np.minimum(255, np.hypot(i_samples, q_samples) * gain / 256)
    assert np.max(np.abs(magnitude - expected)) <= 1.5


def test_full_deviation_frequency_sample():
    step = 2 * math.pi * 1944 / 38400
    phases = step * np.arange(8)
    z, _ = mm.cordic(np.round(16000 * np.cos(phases)), np.round(16000 * np.sin(phases)))
    frequency = (np.diff(z) + 32768) % 65536 - 32768
    assert np.all(np.abs(frequency - 3318) <= 3)


# clean signals

def test_clean_dmr_burst_decided():
    timeline = Timeline([1152, 1152], seed=11)
    timeline.dmr_burst(0, 0, 6, 0, sync=mm.DMR_PATTERNS[0])
    timeline.dmr_burst(16, 1, 6, -2, sync=mm.DMR_PATTERNS[2], amplitude=(5000.0, 20000.0))
    _, passes = run_periods(timeline, (0, 16))
    for period, carrier, pattern in ((0, 0, 0), (1, 16, 2)):
        fields, symbols, qualities = passes[period][carrier]
        assert (fields["valid"], fields["found"], fields["pattern"], fields["count"]) == (1, 1, pattern, 108)
        assert symbol_errors(symbols, timeline.expected[(period, carrier)]) == 0
        assert max(qualities[54:]) <= 1
        assert abs(fields["level"] - 64 * 3318 // 32) < 300


def test_clean_dpmr_decided():
    timeline = Timeline([1152, 1152, 1152], seed=12)
    call = dpmr_header(timeline.rng) + dpmr_payload(timeline.rng, True) + dpmr_payload(timeline.rng, False)
    timeline.dpmr_transmission(0, 0, 2, 6, call)
    _, passes = run_periods(timeline, (0,), setup=DPMR_SETUP, dpmr=(0,))
    fields, _, _ = passes[0][0]
    assert (fields["valid"], fields["found"], fields["pattern"], fields["dpmr"]) == (1, 1, 0, 1)
    for period in (1, 2):
        fields, symbols, _ = passes[period][0]
        assert (fields["valid"], fields["count"]) == (1, 72)
        assert symbol_errors(symbols, timeline.expected[(period, 0)]) == 0
    assert passes[2][0][0]["found"] == 1 and passes[2][0][0]["pattern"] == 1


# timing

def test_dmr_timing_offset_recovered():
    offsets = (-20, -5, 3, 7, 8, 13)
    timeline = Timeline([1152] * len(offsets), seed=13)
    for period, offset in enumerate(offsets):
        timeline.dmr_burst(0, period, 6, offset, sync=mm.DMR_PATTERNS[1])
    model, passes = run_periods(timeline, (0,))
    committed = [phase for _, carrier, _, phase in model.commits if carrier == 0]
    assert committed == list(offsets)
    for period in range(len(offsets)):
        fields, symbols, _ = passes[period][0]
        assert fields["found"] == 1
        assert symbol_errors(symbols[54:], timeline.expected[(period, 0)][54:]) == 0


def test_dpmr_phase_recovered():
    timeline = Timeline([1152, 1152], seed=14)
    timeline.dpmr_transmission(5, 0, 10, 10, dpmr_header(timeline.rng) + random_symbols(timeline.rng, 60))
    model, _ = run_periods(timeline, (5,), setup=DPMR_SETUP, dpmr=(5,))
    assert [phase for _, carrier, _, phase in model.commits if carrier == 5] == [10]


def test_first_half_after_idle_from_four_phases():
    carriers = (0, 1, 16, 17)
    timeline = Timeline([1152], seed=15)
    for carrier, offset in zip(carriers, (-4, -2, 0, 2)):
        timeline.dmr_burst(carrier, 0, 6, offset, sync=mm.DMR_PATTERNS[0])
    _, passes = run_periods(timeline, carriers)
    for carrier in carriers:
        fields, symbols, _ = passes[0][carrier]
        assert fields["found"] == 1
        assert symbol_errors(symbols, timeline.expected[(0, carrier)]) == 0


def test_compaction_takes_each_symbol_from_its_own_sample():
    model = mm.Model()
    row = np.arange(112) % 256
    cases = ((-32, -4, 0), (-28, -3, -4), (-14, -2, 2), (-9, -1, 0), (-5, 0, -4), (-3, 0, -2), (-1, 0, 0), (0, 0, 0),
             (1, 0, 2), (3, 1, -4), (6, 1, -2), (10, 1, 2), (26, 3, 2), (31, 4, 0))
    for phase, step, choice in cases:
        assert 8 * step + choice - phase in (0, 1)
        model.slot[0] = row
        model._compact(0, phase)
        byte_offset, shift = {-4: (0, 0), -2: (0, 4), 0: (1, 0), 2: (1, 4)}[choice]
        wanted = [((int(row[2 * (k + step) + byte_offset]) >> shift) & 0xF) << 4 if 0 <= k + step <= 53 else 0
                  for k in range(54)]
        assert list(model.slot[0][:54]) == wanted


def held_first_half(timeline, period, carrier, timing):
    """Sets the first-half symbols that the four phases do not hold to None."""
    even = timing + (timing & 1)
    step = (even + 4) // 8
    expected = timeline.expected[(period, carrier)]
    for k in range(54):
        if not 0 <= k + step <= 53:
            expected[k] = None


def test_first_half_after_idle_at_far_offsets():
    timings = (-28, -20, -14, 6, 10, 14, 20, 26)
    carriers = (0, 1, 2, 3, 16, 17, 18, 19)
    timeline = Timeline([1152], seed=25)
    for carrier, timing in zip(carriers, timings):
        timeline.dmr_burst(carrier, 0, 6, timing, sync=mm.DMR_PATTERNS[0], noise=40.0)
        held_first_half(timeline, 0, carrier, timing)
    model, passes = run_periods(timeline, carriers)
    assert sorted(phase for _, _, _, phase in model.commits) == sorted(timings)
    for carrier in carriers:
        fields, symbols, _ = passes[0][carrier]
        assert fields["found"] == 1
        assert symbol_errors(symbols, timeline.expected[(0, carrier)]) == 0


def test_idle_second_half_waits_for_the_commit():
    timeline = Timeline([8 * (6 + 77) - 28 + 8] + [16] * 11 + [1152], seed=26)
    timeline.dmr_burst(0, 0, 6, -28, sync=mm.DMR_PATTERNS[1], noise=40.0)
    timeline.dmr_burst(0, 12, 6, 0, sync=mm.DMR_PATTERNS[2], noise=40.0)
    model, passes = run_periods(timeline, (0,))
    assert [phase for _, _, _, phase in model.commits] == [-28, 0]
    fields, symbols, _ = passes[12][0]
    assert (fields["found"], fields["parity"]) == (1, 0)
    assert symbol_errors(symbols, timeline.expected[(12, 0)]) == 0

    # no second-half symbol of the kept offset lands before the commit, so the slot buffer is that of a
    # kept offset whose second half starts after the last frame
    frames = np.random.default_rng(28).integers(0, 1 << 32, size=(8 * (6 + 78), 64))
    slots = []
    for kept in (-28, 0):
        model = mm.Model()
        model.write(mm.CARRIER_ENABLE, 0x1)
        model.dmr_offset[0][0] = kept
        model.run_frames(frames)
        assert model.idle[0] and not model.committed[0]
        slots.append(model.slot[0:2].copy())
    assert np.array_equal(slots[0], slots[1])


def test_dpmr_commit_holds_its_phase_in_an_idle_period():
    timeline = Timeline([1152] * 3, seed=32)
    for carrier, timing in ((0, 14), (16, 15)):
        payload = random_symbols(timeline.rng, 5) + pattern_to_symbols(DPMR_FS2, 12) + random_symbols(timeline.rng, 200)
        timeline.dpmr_transmission(carrier, 0, 0, timing, payload, noise=40.0)
    model, passes = run_periods(timeline, (0, 16), setup=DPMR_SETUP, dpmr=(0, 16))

    # the correlator takes dPMR samples on even frames, so the peak at 15 commits at 14 here
    assert [(carrier, phase) for _, carrier, _, phase in model.commits] == [(0, 14), (16, 14)]
    assert model.dpmr_phase[0] == 14 and model.dpmr_phase[16] == 14
    for carrier in (0, 16):
        assert passes[0][carrier][0]["found"] == 1
        for period in (1, 2):
            fields, symbols, _ = passes[period][carrier]
            assert (fields["valid"], fields["found"]) == (1, 0)
            assert symbol_errors(symbols, timeline.expected[(period, carrier)]) == 0


def test_timeslots_keep_their_own_timing():
    timeline = Timeline([1152] * 4, seed=16)
    for period in range(4):
        offset = -3 if period % 2 == 0 else 4
        timeline.dmr_burst(0, period, 6, offset, sync=mm.DMR_PATTERNS[0], offset_hz=150.0 * (1 - 2 * (period % 2)))
    _, passes = run_periods(timeline, (0,))
    for period in (2, 3):
        fields, symbols, _ = passes[period][0]
        assert fields["parity"] == period % 2
        assert symbol_errors(symbols, timeline.expected[(period, 0)]) == 0
    assert passes[2][0][0]["dc"] > 0 > passes[3][0][0]["dc"]


# decision pass

def test_superframe_decided_from_loop_state():
    timeline = Timeline([1152 if period % 2 else 64 for period in range(14)], seed=17)
    for burst in range(6):
        timeline.dmr_burst(3, 1 + 2 * burst, 6, 0, sync=mm.DMR_PATTERNS[0] if burst == 0 else None)
    _, passes = run_periods(timeline, (3,))
    for burst in range(6):
        fields, symbols, _ = passes[1 + 2 * burst][3]
        assert (fields["valid"], fields["found"]) == (1, int(burst == 0))
        assert symbol_errors(symbols, timeline.expected[(1 + 2 * burst, 3)]) == 0
    assert passes[13][3][0]["valid"] == 0


def test_superframe_as_one_call():
    timeline = Timeline([64] + [1072 if period % 2 else 16 for period in range(1, 14)], seed=22)
    periods = [1 + 2 * burst for burst in range(6)]
    timeline.dmr_call(3, periods, 6, -2, [mm.DMR_PATTERNS[1]] + [None] * 5, noise=40.0)
    model, passes = run_periods(timeline, (3,))
    assert [phase for _, carrier, _, phase in model.commits if carrier == 3] == [-2]
    for index, period in enumerate(periods):
        fields, symbols, _ = passes[period][3]
        assert (fields["valid"], fields["found"]) == (1, int(index == 0))
        assert symbol_errors(symbols, timeline.expected[(period, 3)]) == 0
    with pytest.raises(ValueError):
        Timeline([64, 1075, 16, 1075], seed=23).dmr_call(3, [1, 3], 6, 0, [mm.DMR_PATTERNS[1], None])


def test_faded_branch_gets_low_weight():
    timeline = Timeline([1152], seed=18)
    timeline.dmr_burst(0, 0, 6, 0, sync=mm.DMR_PATTERNS[0], amplitude=(12000.0, 2134.0))
    _, passes = run_periods(timeline, (0,))
    assert passes[0][0][0]["weight"] > 240


def test_weights_across_the_range():
    timeline = Timeline([1152], seed=24)
    carriers = (0, 1, 2, 3)
    amplitudes = ((gen_cases.ZERO_POWER_AMPLITUDE, 9000.0), gen_cases.branch_amplitudes(9000.0, -10.0),
                  gen_cases.branch_amplitudes(9000.0, 10.0), (9000.0, gen_cases.ZERO_POWER_AMPLITUDE))
    for carrier, amplitude in zip(carriers, amplitudes):
        timeline.dmr_burst(carrier, 0, 6, 0, sync=mm.DMR_PATTERNS[0], amplitude=amplitude, noise=10.0)
    _, passes = run_periods(timeline, carriers)
    weights = [passes[0][carrier][0]["weight"] for carrier in carriers]
    assert weights[0] == 0 and weights[3] == 256
    assert 15 <= weights[1] <= 30 and 226 <= weights[2] <= 241
    for carrier in carriers:
        assert symbol_errors(passes[0][carrier][1], timeline.expected[(0, carrier)]) == 0


def test_output_words_of_disabled_and_silent_carriers():
    model = mm.Model()
    model.write(mm.CARRIER_ENABLE, 0x2)
    model.run_frames(np.zeros((8, 64), dtype=np.int64))
    words = model.boundary()
    assert words[0:16] == [0] * 16
    assert words[16] == (1 << 25) | (1 << 20)
    assert words[32:48] == [2 << 20] + [0] * 15
    assert words[17:32] == [0] * 15


def test_dpmr_symbol_zero_banking():
    model = mm.Model()
    model.write(mm.CARRIER_ENABLE, 0x1)
    model.write(mm.CARRIER_DPMR, 0x1)
    model.boundary()
    model._write_dpmr(0, 0, 100, 100)
    assert model.slot[0][72] == 100 and model.slot[0][0] == 0
    model.slot[0:2, 0] = 156
    entry = model.loop[0][0]
    entry.valid, entry.level, entry.weight = True, 6400, 128
    fields, symbols, _ = mm.decode_pass(model.boundary())[0]
    assert (fields["valid"], fields["parity"], symbols[0]) == (1, 1, 3)
    model._write_dpmr(0, 0, 100, 100)
    assert model.slot[0][0] == 100


def test_dpmr_bank_toggles_whatever_parity_load():
    model = mm.Model()
    model.write(mm.CARRIER_ENABLE, 0x1)
    model.write(mm.CARRIER_DPMR, 0x1)
    entry = model.loop[0][0]
    entry.valid, entry.level, entry.weight = True, 6400, 128
    candidate = {"frame": 32, "period": 0, "pattern": 1, "corr": (400, 400), "power": (100, 100)}
    for period, value in enumerate((156, 100, 156, 100)):
        model.write(mm.CONTROL, 0x2)
        model._write_dpmr(0, 0, value, value)
        model._commit(0, dict(candidate, period=period), 6)
        bank = period % 2
        assert model.slot[0][72 if bank else 0] == value
        assert model.records[0][0 if bank else 1] & 1 and not model.records[0][bank]
        fields, symbols, _ = mm.decode_pass(model.boundary())[0]
        assert (fields["found"], fields["parity"], symbols[0]) == (1, 0, 3 if value == 100 else -3)
    assert model.parity == 0 and model.bank == 0
    model.boundary()
    model.write(mm.CONTROL, 0x1)
    assert model.bank == 0


# sync decision

def correlations(carrier, values):
    table = np.zeros((mm.STREAMS, 4), dtype=np.int64)
    for index, (branch_a, branch_b) in enumerate(values):
        table[2 * carrier, index] = branch_a
        table[2 * carrier + 1, index] = branch_b
    return table


def test_threshold_follows_best_pattern_length():
    model = mm.Model()
    used = np.ones((mm.CARRIERS, 4), dtype=bool)
    twelve = [False, True, False, False]
    thresholds = model.registers.sync_thresholds()

    # 1,300 passes the 24-symbol threshold, and a doubled 12-symbol 1,300 fails its own
    model._sync(0, 10, correlations(0, [(650, 650), (0, 0), (0, 0), (0, 0)]), used, twelve, thresholds, 6)
    assert model.candidate[0]["value"] == 1300
    model.candidate[0] = None
    model._sync(0, 10, correlations(0, [(0, 0), (325, 325), (0, 0), (0, 0)]), used, twelve, thresholds, 6)
    assert model.candidate[0] is None
    model._sync(0, 10, correlations(0, [(0, 0), (400, 400), (0, 0), (0, 0)]), used, twelve, thresholds, 6)
    assert model.candidate[0]["value"] == 1600 and model.candidate[0]["pattern"] == 1

    # the best pattern decides which threshold applies, even where another pattern passes its own
    model.candidate[0] = None
    model._sync(0, 10, correlations(0, [(560, 560), (350, 350), (0, 0), (0, 0)]), used, twelve, thresholds, 6)
    assert model.candidate[0] is None


def test_better_candidate_restarts_commit_count():
    model = mm.Model()
    used = np.ones((mm.CARRIERS, 4), dtype=bool)
    twelve = [False] * 4
    thresholds = model.registers.sync_thresholds()
    offset = 6
    frame = 8 * (offset + 77)
    sequence = [1200, 1150, 1300, 0, 0, 0]
    for step, value in enumerate(sequence):
        model._sync(0, frame + step, correlations(0, [(value // 2, value // 2)] + [(0, 0)] * 3), used, twelve,
                    thresholds, offset)
    assert model.commits == [] and model.candidate[0]["frame"] == frame + 2
    model._sync(0, frame + 6, correlations(0, [(0, 0)] * 4), used, twelve, thresholds, offset)
    assert model.commits == [(0, 0, frame + 2, 2)]
    assert model.dmr_offset[0][0] == 2 and model.records[0][1] & 1


def test_dropped_commit_writes_nothing():
    model = mm.Model()
    model.dmr_offset[0][0] = 5
    for frame in (8 * (6 + 77) + 32, 8 * (6 + 77) - 33):
        model._commit(0, {"frame": frame, "period": 0, "pattern": 1, "corr": (400, 400), "power": (100, 100)}, 6)
    assert model.records[0] == [0, 0] and model.records[1] == [0, 0]
    assert model.dmr_offset[0][0] == 5 and not model.committed[0]
    model.boundary()
    assert model.dmr_count[0][0] == 7


def test_new_offset_takes_effect_from_next_frame():
    model = mm.Model()
    model.write(mm.CARRIER_ENABLE, 0x1)
    model.dmr_count[0][0] = 0
    model._update_idle()
    offset = 6

    # the commit at burst symbol 78 moves d from 0 to 2, and that frame is still stored with d = 0
    model.frame_in_period = 8 * (offset + 78)
    model.candidate[0] = {"frame": 8 * (offset + 77) + 2, "period": 0, "pattern": 0, "corr": (400, 400),
                          "power": (100, 100), "uses": 3, "value": 1200}
    model.slot[0:2] = 0x55
    model.run_frames(np.zeros((1, 64), dtype=np.int64))
    assert model.dmr_offset[0][0] == 2
    assert model.slot[0][54] != 0x55 and model.slot[1][54] != 0x55
    model.slot[0:2] = 0x55
    model.run_frames(np.zeros((1, 64), dtype=np.int64))
    assert model.slot[0][54] == 0x55
    model.run_frames(np.zeros((1, 64), dtype=np.int64))
    assert model.slot[0][54] != 0x55


def test_disabled_carrier_keeps_its_state():
    model = mm.Model()
    model.write(mm.CARRIER_ENABLE, 0x1)
    model.records[2] = [0, 0x123]
    model.records[3] = [0, 0x321]
    entry = model.loop[1][0]
    entry.valid, entry.dc, entry.level, entry.weight, entry.count = True, 77, 6000, 100, 2
    model.dmr_offset[1] = [-3, 4]
    model.dmr_count[1] = [2, 6]
    model.run_frames(np.ones((40, 64), dtype=np.int64) * 0x10000000)
    words = model.boundary()
    assert words[16:32] == [1 << 20] + [0] * 15
    assert model.records[2] == [0, 0x123] and model.records[3] == [0, 0x321]
    assert (entry.valid, entry.dc, entry.level, entry.weight, entry.count) == (True, 77, 6000, 100, 2)
    assert model.dmr_offset[1] == [-3, 4] and model.dmr_count[1] == [2, 6]


def test_invalid_burst_carries_entry_weight():
    model = mm.Model()
    model.write(mm.CARRIER_ENABLE, 0x3)
    entry = model.loop[1][0]
    entry.valid, entry.dc, entry.level, entry.weight, entry.count = True, 50, 6000, 200, 5
    words = model.boundary()
    header = mm.decode_pass(words)
    assert header[0][0]["valid"] == 0 and header[0][0]["weight"] == 0 and words[15] == 0
    assert header[1][0]["valid"] == 0 and header[1][0]["weight"] == 200 and words[31] == 0
    assert (entry.dc, entry.level, entry.weight, entry.count) == (50, 6000, 200, 6)
    assert not model.loop[0][0].valid


def test_short_period_keeps_unwritten_positions():
    model = mm.Model()
    model.write(mm.CARRIER_ENABLE, 0x1)
    model.dmr_count[0][0] = 0
    model._update_idle()
    model.slot[0:2] = 0x55
    model.run_frames(np.ones((64, 64), dtype=np.int64) * 0x10000000)
    written = [k for k in range(54) if 8 * (6 + k) < 64]
    assert written == [0, 1]
    assert all(model.slot[0][k] != 0x55 for k in written)
    assert all(value == 0x55 for value in model.slot[0][2:108])


# stimulus

def test_first_frame_turned_to_phase_zero():
    timeline = Timeline([64], seed=19)
    timeline.dmr_burst(0, 0, 6, 0, sync=mm.DMR_PATTERNS[0], start_phase=(2.0, -1.0))
    words = timeline.frames((0, 5), seed=20)[0]
    for word in (words[0], words[32], words[5], words[37]):
        in_phase = mm.signed(int(word) >> 16, 16)
        quadrature = mm.signed(int(word), 16)
        assert in_phase > 0 and abs(quadrature) <= 1


def test_overlapping_transmissions_refused():
    timeline = Timeline([1152, 1152], seed=21)
    timeline.dmr_burst(0, 0, 6, 0, sync=mm.DMR_PATTERNS[0])
    timeline.dmr_burst(1, 1, 1, 0, sync=mm.DMR_PATTERNS[0])
    with pytest.raises(ValueError):
        timeline.dmr_burst(0, 1, 1, -4, sync=mm.DMR_PATTERNS[0])


# registers and case files

def test_register_file():
    registers = mm.RegisterFile()
    assert registers.read(mm.ID) == 0x4D435258
    assert registers.pattern(0) == 0x755FD7DF75F7
    for data, stored in ((0, 1), (12, 11), (0x13, 3), (0x1F, 11)):
        registers.write(mm.BURST_OFFSET, data)
        assert registers.read(mm.BURST_OFFSET) == stored
    registers.write(mm.PATTERN_CONTROL, 0xFFFFFFFF)
    assert registers.read(mm.PATTERN_CONTROL) == 0x7777
    registers.values[mm.IRQ_STATUS] = 0x7
    registers.write(mm.IRQ_STATUS, 0x5)
    assert registers.read(mm.IRQ_STATUS) == 0x2
    registers.write(mm.CONTROL, 0x6)
    assert registers.read(mm.CONTROL) == 0x6
    assert registers.read(mm.SYNC_THRESHOLD) == 0x0640044C
    assert registers.sync_thresholds() == (1100, 1600)
    registers.write(mm.SYNC_THRESHOLD, 0xFFFFFFFF)
    assert registers.read(mm.SYNC_THRESHOLD) == 0x1FFF1FFF


def test_filter_busy_max_cleared_by_writes_only():
    model = mm.Model()
    assert model.read(mm.FILTER_BUSY_MAX) == 0 and model.read(mm.LANE_BUSY_LAST) == 0
    model.write(mm.CARRIER_ENABLE, 0x1)
    model.run_frames(np.zeros((2, 64), dtype=np.int64))
    for address in (mm.FILTER_BUSY_MAX, mm.LANE_BUSY_LAST):
        with pytest.raises(ValueError):
            model.read(address)
    model.write(mm.FILTER_BUSY_MAX, 0x1234)
    assert model.read(mm.FILTER_BUSY_MAX) == 0
    assert model.read(mm.FILTER_BUSY_MAX) == 0
    model.write(mm.LANE_BUSY_LAST, 0)
    with pytest.raises(ValueError):
        model.read(mm.LANE_BUSY_LAST)


def test_parity_load():
    model = mm.Model()
    model.write(mm.CONTROL, 0x2)
    model.boundary()
    assert model.parity == 0 and model.read(mm.CONTROL) == 0
    model.boundary()
    assert model.parity == 1


def test_soft_reset_clears_parity_and_keeps_parity_load():
    model = mm.Model()
    model.boundary()
    assert model.parity == 1
    model.write(mm.CONTROL, 0x2)
    model.write(mm.CONTROL, 0x1)
    assert model.parity == 0
    model.write(mm.CONTROL, 0x0)
    assert model.read(mm.CONTROL) == 0x2
    model.boundary()
    assert model.parity == 0 and model.read(mm.CONTROL) == 0
    model.chip_reset()
    model.boundary()
    assert model.parity == 1


def test_frame_spacing_follows_enabled_carriers():
    case = gen_cases.Case("spacing", "")
    for mask, spacing in ((0xFFFFFFFF, 2200), (0x00010001, 356), (0x80000000, 476), (0x00030000, 484),
                          (0x0000FFFF, 2200), (0x7FFF7FFF, 2148), (0, 240)):
        case.model.write(mm.CARRIER_ENABLE, mask)
        assert case.spacing() == spacing


def test_case_files(tmp_path):
    gen_cases.generate(["spi"], tmp_path, False)
    folder = tmp_path / "spi"
    lines = {name: (folder / name).read_text().splitlines() for name in ("frames.hex", "script.hex", "expect.hex")}
    for name, content in lines.items():
        assert content[0].startswith("// generated by model/gen_cases.py")
    script = [int(line, 16) for line in lines["script.hex"][1:]]
    opcodes = (gen_cases.FRAME, gen_cases.DROP, gen_cases.WRITE_IN_FRAME, gen_cases.STROBE_WITH_WRITE)
    frames = sum(1 for word in script if word >> 56 in opcodes)
    expects = sum(1 for word in script if word >> 56 == gen_cases.EXPECT)
    assert script[-1] >> 56 == gen_cases.END
    assert len(lines["frames.hex"]) - 1 == 64 * frames
    assert len(lines["expect.hex"]) - 1 == 512 * expects
    first = (folder / "expect.hex").read_text()
    gen_cases.generate(["spi"], tmp_path, False)
    assert (folder / "expect.hex").read_text() == first


CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def replay(folder):
    """Runs a case's script through a fresh model, as the bench runs it through the chip."""
    def words(name):
        return [int(line, 16) for line in (folder / name).read_text().splitlines() if not line.startswith("//")]

    frames = np.array(words("frames.hex"), dtype=np.int64).reshape(-1, 64)
    expected = words("expect.hex")
    model = mm.Model()
    frame = 0
    pending = []
    checked = 0
    boundaries = []
    for command in words("script.hex"):
        opcode = command >> 56
        address = (command >> 32) & 0x7F
        if opcode in (gen_cases.FRAME, gen_cases.DROP):
            if opcode == gen_cases.FRAME:
                pending.append(frame)
            frame += 1
            continue
        model.run_frames(frames[pending])
        pending = []
        if opcode == gen_cases.STROBE:
            boundaries.append(model.boundary())
        elif opcode == gen_cases.WRITE:
            model.write(address, command & 0xFFFFFFFF)
        elif opcode == gen_cases.READ:
            assert model.read(address) == command & 0xFFFFFFFF
        elif opcode == gen_cases.EXPECT:
            assert boundaries[-1 - (command & 0xFF)] == expected[512 * checked:512 * checked + 512], (
                f"{folder.name}: pass {checked} differs from the model; rerun python3 model/gen_cases.py --out tests/cases")
            checked += 1
        elif opcode == gen_cases.MARK:
            if command & 0xFF == gen_cases.MARK_CHIP_RESET:
                model.chip_reset()
            elif command & 0xFF == gen_cases.MARK_MBIST_REFUSED:
                model.mbist_request()
            elif command & 0xFF == gen_cases.MARK_CLOCK_HELD:
                model.run_cut_frame(frames[frame], gen_cases.HELD_CARRIERS)
                frame += 1
        elif opcode == gen_cases.WRITE_IN_FRAME:
            model.run_frames(frames[[frame]])
            frame += 1
            model.write(address, command & 0xFFFFFFFF)
        elif opcode == gen_cases.STROBE_WITH_WRITE:
            model.run_frames(frames[[frame]])
            frame += 1
            boundaries.append(model.boundary())
            model.write(address, command & 0xFFFFFFFF)
        elif opcode == gen_cases.END:
            break
        else:
            assert opcode in (gen_cases.WAIT, gen_cases.POLL)
    assert opcode == gen_cases.END
    assert frame == len(frames) and 512 * checked == len(expected)


@pytest.mark.parametrize("name", sorted(gen_cases.RUNS))
def test_committed_case_matches_model(name):
    replay(CASES / name)


# register writes, long periods and cut frames

def test_write_in_frame_takes_effect_from_next_frame():
    case = gen_cases.Case("timed write", "")
    model = case.model
    model.write(mm.CARRIER_ENABLE, 0xF << 12)
    model.write(mm.BURST_OFFSET, 1)
    model.dmr_count[15][0] = 0
    model._update_idle()
    model.slot[30:32] = 0x55
    frames = np.ones((26, 64), dtype=np.int64) * 0x10000000
    for index in range(24):
        case.frame(frames[index])
    case.frame_with_write(frames[24], mm.BURST_OFFSET, 2, gen_cases.OFFSET_WRITE_DELAY)
    assert model.frame_in_period == 25 and model.registers[mm.BURST_OFFSET] == 2
    assert all(model.slot[stream][2] != 0x55 for stream in (30, 31))
    assert all(model.slot[stream][1] != 0x55 for stream in (30, 31))
    model.slot[30:32, 1:3] = 0x55
    case.frame(frames[25])
    case.wait(1)
    assert all(model.slot[stream][1] == 0x55 for stream in (30, 31))
    with pytest.raises(ValueError):
        case.frame_with_write(frames[25], mm.BURST_OFFSET, 1, case.spacing())


def test_write_after_strobe_leaves_the_pass_and_the_spacing():
    case = gen_cases.Case("write after strobe", "")
    frames = np.ones((3, 64), dtype=np.int64) * 0x10000000
    case.frame(frames[0], after=3000)
    case.frame(frames[1], after=3000)
    case.frame_then_strobe(frames[2], 56, after=3000, write=(mm.CARRIER_ENABLE, 0xFFFFFFFE, 43))
    assert case.script[1] & 0xFFFFFF == 3000 - (gen_cases.WRITE_LEAD - 56 - 43)
    assert case.script[2] >> 56 == gen_cases.STROBE_WITH_WRITE
    assert mm.decode_pass(case.passes[-1][1])[0][0]["enabled"] == 1
    assert not case.model.registers.enabled(0)
    case.frame(frames[0], after=3000)
    with pytest.raises(ValueError):
        case.frame_then_strobe(frames[1], 56, after=3000, write=(mm.CARRIER_ENABLE, 0xFFFFFFFF, 300))


def test_long_period_stores_nothing_past_frame_1151():
    model = mm.Model()
    model.write(mm.CARRIER_ENABLE, 0x3)
    model.write(mm.CARRIER_DPMR, 0x2)
    model.dmr_count[0][0] = 0
    model.dpmr_count[1] = 0
    model._update_idle()
    rng = np.random.default_rng(21)
    model.run_frames(rng.integers(0, 1 << 32, size=(1152, 64)))
    slot = model.slot.copy()
    model.run_frames(rng.integers(0, 1 << 32, size=(1148, 64)))
    assert model.frame_in_period == 2300 and not model.warnings
    assert np.array_equal(model.slot, slot)

    # a commit past frame 1,151 is dropped for DMR and records position 71 for dPMR
    candidate = {"period": 0, "pattern": 1, "corr": (400, 400), "power": (100, 100)}
    model._commit(0, dict(candidate, frame=2100), 6)
    model._commit(1, dict(candidate, frame=2100), 6)
    assert model.records[0] == [0, 0] and model.dmr_offset[0][0] == 0
    assert (model.records[2][1] >> 3) & 0x7F == 71 and model.dpmr_phase[1] == 2100 % 16


def test_cut_frame_counted_and_not_processed():
    model = mm.Model()
    model.write(mm.CARRIER_ENABLE, 0x1_0001)
    model.dmr_count[16][0] = 0
    model._update_idle()
    rng = np.random.default_rng(22)
    frames = rng.integers(0, 1 << 32, size=(80, 64))
    model.run_frames(frames[:70])
    history = model.history.copy()
    expired = model.expired.copy()
    previous_z = model.previous_z.copy()
    power = model.power.copy()
    slot = model.slot.copy()
    model.run_cut_frame(frames[70], range(4))
    assert model.frame_in_period == 71
    for stream in (32, 33):
        assert model.history[stream][-1] == expired[stream]
        assert np.array_equal(model.history[stream][:-1], history[stream][1:])
        assert model.expired[stream] == history[stream][0]
        assert model.previous_z[stream] == previous_z[stream] and model.power[stream] == power[stream]
    assert np.array_equal(model.slot[32:34], slot[32:34])
    assert model.previous_z[0] != previous_z[0] and model.power[0] != power[0]
    assert model.registers[mm.CARRIER_ENABLE] == 0x1_0001

    # the next frame's sample is the phase step from the last sample received, and the cut frame's place
    # holds the sample of frame 6
    model.run_frames(frames[71:72])
    words = frames[:72, 16]
    z, _ = mm.cordic([mm.signed(word >> 16, 16) for word in words], [mm.signed(word, 16) for word in words])
    steps = [0] + [((int(z[t]) - int(z[t - 1]) + 32768) & 0xFFFF) - 32768 for t in range(1, 72)]
    steps[70] = steps[6]
    steps[71] = ((int(z[71]) - int(z[69]) + 32768) & 0xFFFF) - 32768
    assert list(model.history[32]) == steps[9:72]

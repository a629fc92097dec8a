# ============================================================================
# test_fse_model.py  tests of the reference model
# ============================================================================

import math
import random

import pytest

import fse_model as fm
import gen_cases

# ============================================================================
# Stimulus and reference sums
# ============================================================================

CLEAN = dict(rho_x=1.0, rho_y=1.0, noise=0.0)
NOISY = dict(rho_x=0.9, rho_y=0.9, noise=0.05)

CLEAN_TOLERANCE = 8          # 1/1024 sample, one kind alone, within 4 samples
COMBINED_TOLERANCE = 12      # all three kinds, I/Q skews within 1/4 sample
NOISY_TOLERANCE = 24         # correlation 0.9 and noise, 16 frames


def run(frames, lanes=2, **options):
    model = fm.FseModel(lanes)
    return model.run_window(fm.window_beats(frames), len(frames), **options)


def estimate(xiq=0, yiq=0, xy=0, seed=1, frames=16, lanes=2, unwrap=True, **signal):
    spec = fm.skew_spec(xiq, yiq, xy, **signal)
    result = run(fm.synth_frames(spec, frames, seed), lanes, unwrap=unwrap)
    return [item.skew for item in result.fits]


def pair_reference(frames, lanes, pair):
    """Sum of a pair's statistics over the frames in which a lane takes it."""
    total = [[0, 0] for _ in range(fm.STATISTICS)]
    slot = pair % fm.SLOTS
    for index, (x_bins, y_bins) in enumerate(frames):
        phase = index & 1
        takers = [lane for lane in range(lanes) if fm.lane_slot(lane, phase) == slot]
        if not takers:
            continue
        beat = fm.frame_beats(x_bins, y_bins)[pair // fm.SLOTS]
        for stat, value in enumerate(fm.slot_statistics(beat, slot)):
            total[stat][0] += value[0] * len(takers)
            total[stat][1] += value[1] * len(takers)
    return [tuple(item) for item in total]


def random_frames(frames, seed, peak=480):
    return fm.synth_frames(fm.skew_spec(300, -200, 500), frames, seed, peak)


# ============================================================================
# CORDIC
# ============================================================================

def test_atan_table_matches_definition():
    assert fm.atan_table() == fm.ATAN_TABLE


def test_cordic_square_boundary_weight_and_phase():
    edge = range(fm.CORDIC_MIN, fm.CORDIC_MAX + 1)
    points = set()
    for value in edge:
        points.update({(value, fm.CORDIC_MIN), (value, fm.CORDIC_MAX),
                       (fm.CORDIC_MIN, value), (fm.CORDIC_MAX, value)})
    assert len(points) == 4 * 2047

    largest = 0
    worst_phase = 0
    for xr, xi in points:
        phase, weight = fm.cordic(xr, xi)
        largest = max(largest, weight)
        ideal = math.atan2(xi, xr) / (2 * math.pi) * 16384
        error = (phase - ideal + 8192) % 16384 - 8192
        worst_phase = max(worst_phase, abs(error))
    assert largest <= fm.WEIGHT_MAX
    assert 2380 <= largest <= 2400
    assert worst_phase < 12


def test_cordic_dense_grid():
    for xr in range(fm.CORDIC_MIN, fm.CORDIC_MAX + 1, 7):
        for xi in range(fm.CORDIC_MIN, fm.CORDIC_MAX + 1, 7):
            phase, weight = fm.cordic(xr, xi)
            assert 0 <= weight <= fm.WEIGHT_MAX
            assert -8192 <= phase <= 8191
            assert (weight == 0) == (xr == 0 and xi == 0)


def test_cordic_quadrants():
    # Quarter turn is 4096 units
    assert fm.cordic(1000, 0)[0] in range(-8, 9)
    assert fm.cordic(0, 1000)[0] in range(4096 - 8, 4096 + 9)
    assert fm.cordic(0, -1000)[0] in range(-4096 - 8, -4096 + 9)
    assert abs(abs(fm.cordic(-1000, 0)[0]) - 8192) <= 8
    assert fm.cordic(700, 700)[0] in range(2048 - 8, 2048 + 9)
    assert fm.cordic(0, 0)[1] == 0
    assert fm.cordic(0, 1)[1] > 0 and fm.cordic(-1, 0)[1] > 0


# ============================================================================
# Tap format and lane mapping
# ============================================================================

def test_beat_bit_positions():
    frames = fm.zero_frames(1)
    x_bins, y_bins = frames[0]
    x_bins[5] = (1, 0)           # beat 1, slot 1, tap_xk_i
    y_bins[fm.mirror_bin(6)] = (0, -1)   # beat 1, slot 2, tap_ym_q
    beats = fm.frame_beats(x_bins, y_bins)
    words = [fm.pack_beat(beat) for beat in beats]
    assert words[0] == 1 << 320
    assert words[1] == (1 << (280 + 10)) | (0x3FF << 20)
    for word, beat in zip(words, beats):
        assert fm.unpack_beat(word) == beat
    assert all(word == 0 for word in words[2:])


def test_mirror_of_pair_zero_is_bin_zero():
    frames = fm.zero_frames(1)
    x_bins, y_bins = frames[0]
    x_bins[0] = (5, -3)
    x_bins[1] = (7, 0)
    x_bins[511] = (0, 9)
    beats = fm.frame_beats(x_bins, y_bins)
    assert beats[0].buses["xm_i"][0] == 5 and beats[0].buses["xm_q"][0] == -3
    assert beats[0].buses["xm_i"][1] == 0 and beats[0].buses["xm_q"][1] == 9
    xi, xq = fm.separate((5, -3), (5, -3))
    assert xi == (10, 0) and xq == (-6, 0)


def test_statistics_match_complex_definition():
    rng = random.Random(17)
    for _ in range(2000):
        xk, xm, yk, ym = (complex(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(4))
        xi = xk + xm.conjugate()
        xq = -1j * (xk - xm.conjugate())
        yi = yk + ym.conjugate()
        yq = -1j * (yk - ym.conjugate())
        expected = [xi * xq.conjugate(), yi * yq.conjugate(), xk * yk.conjugate()]
        buses = {name: [0] * fm.SLOTS for name in fm.BUS_NAMES}
        for name, value in zip(("xk", "xm", "yk", "ym"), (xk, xm, yk, ym)):
            buses[name + "_i"][3] = int(value.real)
            buses[name + "_q"][3] = int(value.imag)
        stats = fm.slot_statistics(fm.Beat(False, buses), 3)
        assert [complex(*value) for value in stats] == expected


@pytest.mark.parametrize("lanes", [1, 2, 3])
@pytest.mark.parametrize("window", [16, 17])
def test_lane_mapping_against_direct_sums(lanes, window):
    frames = random_frames(window, seed=11)
    accumulation = fm.accumulate(fm.window_beats(frames), window, lanes)
    for pair in range(fm.PAIRS):
        reference = pair_reference(frames, lanes, pair)
        for stat in range(fm.STATISTICS):
            assert fm.read_pair(accumulation, stat, pair) == reference[stat], (pair, stat)


@pytest.mark.parametrize("lanes", [1, 2, 3])
def test_exponent_covers_every_final_word(lanes):
    window = 17
    for pair in (0, 5, 6, 7, 200):
        frames = fm.tone_frames(window, pair, (300, -200), (-150, 90))
        accumulation = fm.accumulate(fm.window_beats(frames), window, lanes)
        for stat in range(fm.STATISTICS):
            expected = 0
            for lane in range(lanes):
                for word in accumulation.words[lane][stat]:
                    expected |= fm.ones_magnitude(word[0]) | fm.ones_magnitude(word[1])
            assert accumulation.mag_or[stat] == expected, (pair, stat)
            taken = lanes >= 2 or pair % 2 == 0
            assert (expected != 0) == taken


# ============================================================================
# Skew recovery
# ============================================================================

@pytest.mark.parametrize("lanes", [2, 3])
@pytest.mark.parametrize("kind", [0, 1, 2])
def test_each_kind_recovered_clean(kind, lanes):
    for skew in range(-4096, 4097, 512):
        injected = [0, 0, 0]
        injected[kind] = skew
        measured = estimate(*injected, seed=1, lanes=lanes, **CLEAN)
        assert abs(measured[kind] - skew) <= CLEAN_TOLERANCE, (skew, measured)
        for other in range(3):
            if other != kind and abs(skew) <= 256:
                assert abs(measured[other]) <= CLEAN_TOLERANCE, (skew, measured)


@pytest.mark.parametrize("lanes", [2, 3])
@pytest.mark.parametrize("kind", [0, 1, 2])
def test_each_kind_recovered_noisy(kind, lanes):
    for skew in range(-4096, 4097, 1024):
        injected = [0, 0, 0]
        injected[kind] = skew
        measured = estimate(*injected, seed=2, lanes=lanes, **NOISY)
        assert abs(measured[kind] - skew) <= NOISY_TOLERANCE, (skew, measured)


@pytest.mark.parametrize("lanes", [2, 3])
def test_combined_skews_recovered(lanes):
    rng = random.Random(5)
    for seed in range(6):
        injected = [rng.randint(-256, 256), rng.randint(-256, 256), rng.randint(-4096, 4096)]
        measured = estimate(*injected, seed=seed, lanes=lanes, **CLEAN)
        for value, target in zip(measured, injected):
            assert abs(value - target) <= COMBINED_TOLERANCE, (injected, measured)


def test_skew_saturates():
    assert estimate(40000, seed=1, **CLEAN)[0] == 32767
    assert estimate(-40000, seed=1, **CLEAN)[0] == -32768


SMALL_SKEW_SEEDS = range(300, 340)
SMALL_SKEW_BOUND = 8         # 1/1024 sample, spec 2.8
SMALL_SKEW_MISSES = {}        # (lanes, seed) -> reason, for runs that miss the bound


def small_skew_cases():
    for lanes in (2, 3):
        for seed in SMALL_SKEW_SEEDS:
            reason = SMALL_SKEW_MISSES.get((lanes, seed))
            marks = [pytest.mark.xfail(strict=True, raises=AssertionError, reason=reason)] if reason else []
            yield pytest.param(lanes, seed, marks=marks, id=f"lanes{lanes}-seed{seed}")


@pytest.mark.parametrize("lanes, seed", list(small_skew_cases()))
def test_small_skews_are_not_lost(lanes, seed):
    for kind in range(3):
        for skew in (10, -10):
            injected = [0, 0, 0]
            injected[kind] = skew
            spec = fm.skew_spec(*injected, **CLEAN)
            result = run(fm.synth_frames(spec, 16, seed), lanes)
            measured = result.fits[kind].skew
            assert result.registers["NOSLOPE"] == 0, (kind, skew)
            assert measured != 0 and (measured > 0) == (skew > 0), (kind, skew, measured)
            assert abs(measured - skew) <= SMALL_SKEW_BOUND, (kind, skew, measured)


def test_large_skew_needs_unwrapping():
    unwrapped = estimate(1536, seed=4, shape=fm.flat_shape, **CLEAN)[0]
    wrapped = estimate(1536, seed=4, unwrap=False, shape=fm.flat_shape, **CLEAN)[0]
    assert abs(unwrapped - 1536) <= CLEAN_TOLERANCE
    assert -1400 <= wrapped <= -1000

    # Flat weights give the figure of the hand analysis
    pairs = range(fm.PAIRS)
    records = [fm.PairRecord(p, 0, 0, 0, 0, fm.wrap14(48 * p), fm.WEIGHT_MIN, None) for p in pairs]
    sums = fm.regression_sums(records, unwrap=False)
    assert fm.solve(sums, 1)[3] == -1189
    sums = fm.regression_sums(records, unwrap=True)
    assert fm.solve(sums, 1)[3] == 1536


def test_anti_phase_reads_zero():
    result = run(fm.synth_frames(fm.skew_spec(0, 0, 0, rho_x=-0.9, rho_y=-0.9, noise=0.05), 16, 6))
    for stat in (0, 1):
        assert abs(result.fits[stat].skew) <= NOISY_TOLERANCE
        weighted = [r for r in result.fits[stat].pairs if r.weight > 200]
        assert len(weighted) > 100
        assert all(abs(r.phase) > 8192 - 1500 for r in weighted)
    assert abs(result.fits[2].skew) <= NOISY_TOLERANCE


# ============================================================================
# Polarization rotation
# ============================================================================

def test_xy_skew_unchanged_by_polarization_rotation():
    base = fm.skew_spec(0, 0, 700, rho_x=0.6, rho_y=0.6, noise=0.0)
    frames = fm.synth_float_frames(base, 16, 21)
    reference = fm.float_statistics(frames)[2]
    skew = fm.float_skew(reference)
    assert abs(skew - 700) < 1e-6

    rng = random.Random(8)
    for _ in range(4):
        rotation = fm.random_unitary(rng)
        spec = fm.skew_spec(0, 0, 700, rho_x=0.6, rho_y=0.6, noise=0.0, rotation=rotation)
        rotated = fm.float_statistics(fm.synth_float_frames(spec, 16, 21))[2]
        ratio = rotated[40] / reference[40]
        assert abs(ratio - 1) > 0.05
        assert all(abs(r - ratio * v) <= 1e-9 * abs(ratio * v) for r, v in zip(rotated, reference))
        assert abs(fm.float_skew(rotated) - skew) <= 1e-9 * abs(skew)

        # Bit-exact path on the quantized signal stays within the clean accuracy
        result = run(fm.quantize_frames(fm.synth_float_frames(spec, 16, 21))[0])
        assert abs(result.fits[2].skew - 700) <= CLEAN_TOLERANCE


# ============================================================================
# No slope (R2)
# ============================================================================

def skewed_model(lanes=2):
    model = fm.FseModel(lanes)
    frames = fm.synth_frames(fm.skew_spec(900, -700, 500, **CLEAN), 16, 9)
    model.run_window(fm.window_beats(frames), 16, gain=0x00, loop=True, loops=0x7)
    assert all(word != 0 for word in model.delays)
    return model


def test_zero_input_gives_no_slope():
    model = skewed_model()
    before = model.delays
    result = model.run_window(fm.window_beats(fm.zero_frames(16)), 16, gain=0x00, loop=True, loops=0x7)
    assert [item.noslope for item in result.fits] == [True] * 3
    assert [item.exponent for item in result.fits] == [0] * 3
    assert all(item.sums[0] == 0 for item in result.fits)
    assert result.registers["NOSLOPE"] == 0x700
    assert [result.registers[name] for name in ("SKEW_XIQ", "SKEW_YIQ", "SKEW_XY")] == [0] * 3
    assert model.delays == before


def test_single_tone_gives_no_slope():
    model = skewed_model()
    before = model.delays
    frames = fm.tone_frames(16, 37, (300, -200), (-150, 90))
    result = model.run_window(fm.window_beats(frames), 16, gain=0x00, loop=True, loops=0x7)
    for item in result.fits:
        assert item.sums[0] > 0 and item.denominator == 0 and item.noslope
        assert sum(1 for record in item.pairs if record.weight) == 1
    assert result.registers["NOSLOPE"] == 0x700
    assert model.delays == before


def test_floor_blocks_weak_statistic():
    frames = fm.synth_frames(fm.skew_spec(300, 0, 0, **CLEAN), 16, 10)
    plain = run(frames)
    s0 = plain.fits[0].sums[0]
    assert not plain.fits[0].noslope and plain.fits[0].denominator > 0
    assert run(frames, floor=s0).fits[0].noslope is False
    blocked = run(frames, floor=s0 + 1)
    assert blocked.fits[0].noslope and blocked.fits[0].skew == 0


# ============================================================================
# Odd window, peak in group 2 (R3)
# ============================================================================

def test_odd_window_peak_in_group_2():
    window = 17
    peak = 102
    frames = fm.synth_frames(fm.skew_spec(200, 100, -300, **CLEAN), window, 13, peak=120)
    fm.set_pair(frames, peak, (400, 300), (350, 250))
    result = run(frames)
    accumulation = result.accumulation

    for pair in range(fm.PAIRS):
        assert fm.pair_additions(accumulation, pair) == (9 if pair % 4 < 2 else 8)

    for item in result.fits:
        for record in item.pairs:
            assert fm.CORDIC_MIN <= record.xr <= fm.CORDIC_MAX
            assert fm.CORDIC_MIN <= record.xi <= fm.CORDIC_MAX
            assert record.weight <= fm.WEIGHT_MAX

    # An exponent from frame W-1 alone (groups 0 and 1) misses the peak
    last_frame = 0
    for lane in range(2):
        for address in range(64):
            word = accumulation.words[lane][0][address]
            last_frame |= fm.ones_magnitude(word[0]) | fm.ones_magnitude(word[1])
    short_exponent = fm.block_exponent(last_frame, 2)
    assert short_exponent < result.fits[0].exponent
    re, im = fm.read_pair(accumulation, 0, peak)
    assert max(abs(re >> short_exponent), abs(im >> short_exponent)) > fm.CORDIC_MAX


def test_odd_window_three_lanes():
    window = 17
    peak = 102
    frames = fm.synth_frames(fm.skew_spec(200, 100, -300, **CLEAN), window, 13, peak=120)
    steady = [(list(x_bins), list(y_bins)) for x_bins, y_bins in frames]
    steady = run(fm.set_pair(steady, peak, (400, 300), (350, 250)), lanes=3)

    for pair in range(fm.PAIRS):
        assert fm.pair_additions(steady.accumulation, pair) == (17, 9, 17, 8)[pair % 4]

    # Lane 2 writes group 2 in frame W-1, so a steady peak is seen there
    last_frame = gen_cases.final_writes(steady.accumulation, 0, 0)
    assert fm.block_exponent(last_frame, 3) == steady.fits[0].exponent

    # A peak in odd frames only sits in lane 0's word, last written in frame W-2
    fm.set_pair(frames[1::2], peak, (400, 300), (350, 250))
    result = run(frames, lanes=3)
    first = result.accumulation.words[0][0][(1 << 6) | (peak >> 2)]
    second = result.accumulation.words[2][0][(0 << 6) | (peak >> 2)]
    assert abs(first[0]) > 4 * abs(second[0])
    short_exponent = fm.block_exponent(gen_cases.final_writes(result.accumulation, 0, 0), 3)
    assert short_exponent < result.fits[0].exponent
    re, im = fm.read_pair(result.accumulation, 0, peak)
    assert max(abs(re >> short_exponent), abs(im >> short_exponent)) > fm.CORDIC_MAX
    record = result.fits[0].pairs[peak]
    assert fm.CORDIC_MIN <= record.xr <= fm.CORDIC_MAX and fm.CORDIC_MIN <= record.xi <= fm.CORDIC_MAX
    assert record.weight == max(r.weight for r in result.fits[0].pairs)


# ============================================================================
# Peak at 45 degrees (R4)
# ============================================================================

def test_peak_at_45_degrees():
    frames = fm.synth_frames(fm.skew_spec(200, 100, -300, **CLEAN), 16, 14, peak=60)
    fm.set_pair(frames, 45, *fm.PEAK45_BINS)
    result = run(frames)
    record = result.fits[0].pairs[45]
    assert record.re == record.im == 8 * 131040
    assert (1 << 20) - 1024 <= record.re < 1 << 20
    assert result.fits[0].exponent == 10
    assert record.xr == record.xi == 1023
    assert record.weight == max(r.weight for r in result.fits[0].pairs)
    assert 2300 <= record.weight <= fm.WEIGHT_MAX
    assert abs(record.phase - 2048) <= 8

    # Bounding the parts instead would give 4095 + 4095j, far past 12 bits
    part_bound = 4095 * math.sqrt(2) * 1.6468
    assert part_bound > 9000


# ============================================================================
# Three lanes (R5)
# ============================================================================

def test_three_lanes_pair_sum_and_guard_bit():
    window = 16
    peak = 40
    frames = fm.synth_frames(fm.skew_spec(200, 100, -300, **CLEAN), window, 15, peak=120)
    fm.set_pair(frames, peak, (400, 300), (350, 250))
    result = run(frames, lanes=3)
    accumulation = result.accumulation

    for pair in range(fm.PAIRS):
        expected = 16 if pair % 2 == 0 else 8
        assert fm.pair_additions(accumulation, pair) == expected

    first = accumulation.words[0][0][(0 << 6) | (peak >> 2)]
    second = accumulation.words[2][0][(1 << 6) | (peak >> 2)]
    assert first == second
    bits = accumulation.mag_or[0].bit_length()
    assert bits == max(fm.ones_magnitude(part) for part in first).bit_length()
    assert result.fits[0].exponent == bits - 9

    re, im = fm.read_pair(accumulation, 0, peak)
    assert (re, im) == (2 * first[0], 2 * first[1])
    assert max(abs(re >> (bits - 10)), abs(im >> (bits - 10))) > fm.CORDIC_MAX
    assert fm.CORDIC_MIN <= re >> (bits - 9) <= fm.CORDIC_MAX
    for item in result.fits:
        assert all(record.weight <= fm.WEIGHT_MAX for record in item.pairs)

    two_lanes = run(frames, lanes=2)
    for pair in range(1, fm.PAIRS, 2):
        assert fm.read_pair(accumulation, 1, pair) == fm.read_pair(two_lanes.accumulation, 1, pair)


def test_three_lanes_peak_at_45_degrees():
    frames = fm.synth_frames(fm.skew_spec(200, 100, -300, **CLEAN), 16, 14, peak=60)
    fm.set_pair(frames, 46, *fm.PEAK45_BINS)
    result = run(frames, lanes=3)
    record = result.fits[0].pairs[46]
    first = result.accumulation.words[0][0][(1 << 6) | (46 >> 2)]
    second = result.accumulation.words[2][0][(0 << 6) | (46 >> 2)]
    assert first == second == (8 * 131040, 8 * 131040)
    assert record.re == record.im == (1 << 21) - 512
    assert result.accumulation.mag_or[0].bit_length() == 20
    assert result.fits[0].exponent == 11
    assert record.xr == record.xi == 1023
    assert record.re >> 10 > fm.CORDIC_MAX
    assert 2300 <= record.weight <= fm.WEIGHT_MAX
    assert abs(record.phase - 2048) <= 8


def test_longest_window_stays_in_range():
    strongest = [(-512, -512)] * fm.BINS
    beats = fm.frame_beats(strongest, list(strongest)) * fm.WINDOW_MAX
    accumulation = fm.accumulate(beats, fm.WINDOW_MAX, 3)
    re, im = fm.read_pair(accumulation, 0, 8)
    assert (re, im) == (1024 * (1 << 20), 0)
    assert fm.block_exponent(accumulation.mag_or[0], 3) == 21
    item = fm.fit_statistic(accumulation, 0, 1)
    assert all(record.weight <= fm.WEIGHT_MAX for record in item.pairs)


# ============================================================================
# Fit arithmetic
# ============================================================================

def test_unwrap_clamp_and_zero_weight():
    records = [fm.PairRecord(0, 0, 0, 0, 0, 8000, 40, None),
               fm.PairRecord(1, 0, 0, 0, 0, -8000, 0, None),
               fm.PairRecord(2, 0, 0, 0, 0, -8100, 40, None)]
    fm.regression_sums(records)
    assert records[0].unwrapped == 8000
    assert records[1].unwrapped is None
    assert records[2].unwrapped == 8000 + 16384 - 16100

    steep = [fm.PairRecord(p, 0, 0, 0, 0, fm.wrap14(6000 * p), fm.WEIGHT_MIN, None)
             for p in range(fm.PAIRS)]
    fm.regression_sums(steep)
    values = [record.unwrapped for record in steep]
    assert values[43] == 258000
    assert values[44:] == [fm.UNWRAP_MAX] * (fm.PAIRS - 44)


def test_weight_below_floor_counts_as_zero():
    # Words of one unit or less give the CORDIC weights 0, 1 and 14
    small = {fm.cordic(xr, xi)[1] for xr in (-1, 0, 1) for xi in (-1, 0, 1)}
    assert small == {0, 1, 14}

    line = [fm.wrap14(150 * p) for p in range(fm.PAIRS)]

    def fitted(weight, phase):
        records = records_of(line, [600] * fm.PAIRS)
        records[100].weight, records[100].phase = weight, phase
        sums = fm.regression_sums(records)
        return sums, fm.roughness_sum(records), [record.unwrapped for record in records]

    # A low weight with a wild phase changes nothing
    empty = fitted(0, 0)
    assert empty[2][100] is None and empty[1] == 2 * 600 * 150
    for weight in (1, 14, 15, 31):
        assert fitted(weight, fm.wrap14(line[100] + 8000)) == empty, weight
    counted = fitted(32, fm.wrap14(line[100] + 8000))
    assert counted[0] != empty[0] and counted[1] > 0 and counted[2][100] is not None

    # The same in a fit, with one word cut to a single unit after the exponent
    frames = fm.synth_frames(fm.skew_spec(300, -200, 500, **CLEAN), 16, 20)
    accumulation = run(frames, lanes=3).accumulation
    exponent = fm.block_exponent(accumulation.mag_or[0], 3)
    fits = []
    for word in ((0, 0), (1 << exponent, 1 << exponent)):
        for location in (fm.pair_location(130, 3), fm.second_location(130, 3)):
            if location is not None:
                accumulation.words[location[0]][0][location[1]] = word
                word = (0, 0)
        fits.append(fm.fit_statistic(accumulation, 0, 1))
    assert fits[1].pairs[130].weight == 14
    assert fits[1].sums == fits[0].sums and fits[1].roughness == fits[0].roughness
    assert fits[1].skew == fits[0].skew


def test_regression_sums_worst_case_fit_48_bits():
    for sign in (1, -1):
        records = [fm.PairRecord(p, 0, 0, 0, 0, fm.wrap14(sign * 8191 * p), fm.WEIGHT_MAX, None)
                   for p in range(fm.PAIRS)]
        sums = fm.regression_sums(records)
        assert all(fm.fits_signed(value, 48) for value in sums)
        assert abs(sums[4]) > 1 << 44


def test_round_half_even():
    cases = {(5, 2): 2, (7, 2): 4, (-5, 2): -2, (-7, 2): -4, (9, 4): 2, (11, 4): 3,
             (-9, 4): -2, (-11, 4): -3, (1, 3): 0, (2, 3): 1, (-2, 3): -1}
    for (numerator, denominator), expected in cases.items():
        assert fm.round_half_even(numerator, denominator) == expected


def test_solver_ties_floor_and_zero_denominator():
    # Two pairs 64 bins apart: 32 N / D is the phase step over two
    for step, expected in ((1, 0), (3, 2), (-1, 0), (-3, -2), (5, 2), (7, 4), (2, 1)):
        records = [fm.PairRecord(0, 0, 0, 0, 0, 0, fm.WEIGHT_MIN, None),
                   fm.PairRecord(64, 0, 0, 0, 0, step, fm.WEIGHT_MIN, None)]
        numerator, denominator, noslope, skew = fm.solve(fm.regression_sums(records), 1)
        assert 2 * 32 * numerator == step * denominator
        assert not noslope and skew == expected
    assert fm.solve((0, 0, 0, 0, 0), 0)[2:] == (True, 0)
    assert fm.solve((256, 0, 0, 0, 0), 257)[2:] == (True, 0)
    assert fm.solve((1, 5, 25, 3, 15), 1)[2:] == (True, 0)


def test_loop_filter():
    every = 0x7
    assert fm.loop_update((0, 0, 0, 0), (100, -100, 40), 0x33, True, every) == (6 + 2, -6 + 2, -7 - 2, 7 - 2)
    assert fm.loop_update((0, 0, 0, 0), (-1, -1, -1), 0x77, True, every) == (-2, 0, 0, 2)
    assert fm.loop_update((2000, -2000, 5, 5), (200, 0, 0), 0x00, True, every) == (2047, -2048, 5, 5)
    assert fm.loop_update((7, 8, 9, 10), (1000, 1000, 1000), 0x00, False, every) == (7, 8, 9, 10)
    assert fm.loop_update((7, 8, 9, 10), (0, 0, 0), 0x00, True, every) == (7, 8, 9, 10)

    # Reset LOOPEN runs the XY loop alone
    assert fm.LOOPS_RESET == 0x4
    assert fm.loop_update((0, 0, 0, 0), (100, -100, 40), 0x33, True) == (2, 2, -2, -2)


def test_register_values():
    model = fm.FseModel(2)
    frames = fm.synth_frames(fm.skew_spec(-900, 700, -500, **CLEAN), 16, 16)
    result = model.run_window(fm.window_beats(frames), 16, gain=0x00, loop=True)
    registers = result.registers
    skews = [item.skew for item in result.fits]
    assert skews[0] < 0 and skews[1] > 0 and skews[2] < 0
    assert registers["SKEW_XIQ"] == skews[0] + (1 << 32)
    assert registers["SKEW_YIQ"] == skews[1]
    exps = [item.exponent for item in result.fits]
    assert registers["EXP"] == exps[0] | exps[1] << 8 | exps[2] << 16
    assert registers["DLY_XI"] == model.delays[0] & 0xFFFFFFFF
    assert registers["DLY_XI"] >> 12 == 0xFFFFF
    assert registers["FITS"] == 1


def test_window_register_clamp():
    assert [fm.window_frames(value) for value in (0, 15, 16, 17, 1024, 1025, 2047, 0x800)] == \
        [16, 16, 16, 17, 1024, 1024, 1024, 16]


# ============================================================================
# Coherence test and loop enables (C3, C4)
# ============================================================================

WORD_HOLD = 0                # change of a delay word on balanced traffic, spec 2.10
TRACK_RESIDUAL = 48          # residual skew after eight windows of W = 16 at GAIN 0x11
SIDEBAND_RESIDUAL = 16       # the same on a band at one side of the carrier, spec 2.10


def records_of(phases, weights):
    return [fm.PairRecord(p, 0, 0, 0, 0, phase, weight, None)
            for p, (phase, weight) in enumerate(zip(phases, weights))]


def residual(target, words):
    return (target[0] + words[1] - words[0], target[1] + words[3] - words[2],
            target[2] + (words[2] + words[3] - words[0] - words[1]) / 2)


def track(spec, seeds, lanes=3, frames=16, **options):
    """Run windows whose signal the front end corrects by the words of the window before."""
    model = fm.FseModel(lanes)
    results = []
    for seed in seeds:
        frames_now = fm.synth_frames(fm.corrected_spec(spec, model.delays), frames, seed)
        results.append(model.run_window(fm.window_beats(frames_now), frames, loop=True, **options))
    return model, results


def test_roughness_sum_by_hand():
    # Weighted pairs only, first term at the third, steps and differences wrapped
    phases = [100, 5, 300, 700, 8000, -8000, -7900]
    weights = [64, 31, 96, 160, 224, 352, 416]
    steps = [100, 200, 400, 7300, fm.wrap14(-16000), 100]
    differences = [fm.wrap14(b - a) for a, b in zip(steps[1:], steps[2:])]
    assert differences == [200, 6900, fm.wrap14(-16000 - 7300), fm.wrap14(100 + 16000 - 16384)]
    expected = sum(w * abs(d) for w, d in zip(weights[3:], differences))
    assert fm.roughness_sum(records_of(phases, weights)) == expected

    # A straight line that wraps adds nothing, a random phase adds about 4096 a weight
    line = records_of([fm.wrap14(3000 * p) for p in range(fm.PAIRS)], [70] * fm.PAIRS)
    assert fm.roughness_sum(line) == 0
    rng = random.Random(3)
    noise = records_of([rng.randint(-8192, 8191) for _ in range(fm.PAIRS)], [fm.WEIGHT_MIN] * fm.PAIRS)
    assert 3500 * 254 * fm.WEIGHT_MIN < fm.roughness_sum(noise) < 4700 * 254 * fm.WEIGHT_MIN

    # Largest sum stays below 2^33 and within 8192 S0
    worst = records_of([8192 * (p & 1) - 8192 * (p >> 1 & 1) for p in range(fm.PAIRS)],
                       [fm.WEIGHT_MAX] * fm.PAIRS)
    total = fm.roughness_sum(worst)
    assert total > 1 << 32 and total <= fm.LIMIT_OFF * fm.WEIGHT_MAX * fm.PAIRS


def test_limit_compare_is_strict():
    records = records_of([0, 0, 0, 100, 0], [32, 32, 32, 32, 0])
    roughness = fm.roughness_sum(records)
    assert roughness == 3200
    assert not fm.is_incoherent(roughness, 128, 25)
    assert fm.is_incoherent(roughness, 128, 24)
    assert fm.is_incoherent(roughness, 128, (1 << 14) + 24)
    assert not fm.is_incoherent(0, 0, 0)

    # Same compare inside a fit, one unit of LIMIT either side of R / S0
    frames = fm.synth_frames(fm.balanced_spec(300, -200, 500), 16, 41)
    item = run(frames, lanes=3, limit=fm.LIMIT_OFF).fits[0]
    roughness, s0 = item.roughness, item.sums[0]
    assert roughness % s0 != 0
    above = roughness // s0
    assert run(frames, lanes=3, limit=above).fits[0].incoherent
    assert not run(frames, lanes=3, limit=above + 1).fits[0].incoherent

    # Only the low 14 bits of COHERE count
    assert run(frames, lanes=3, limit=(1 << 14) + above).fits[0].incoherent


def test_balanced_traffic_holds_the_words():
    model = fm.FseModel(3)
    start = fm.synth_frames(fm.skew_spec(600, -400, 700), 16, 50)
    model.run_window(fm.window_beats(start), 16, gain=0x00, loop=True, loops=0x7)
    held = model.delays
    assert all(word != 0 for word in held)

    for seed in range(60):
        frames = fm.synth_frames(fm.balanced_spec(400, -300, 512), 16, 2000 + seed)
        result = model.run_window(fm.window_beats(frames), 16, loop=True, loops=0x7)
        assert [item.incoherent for item in result.fits] == [True] * 3, seed
        assert result.registers["NOSLOPE"] == 0x7700
        assert all(item.sums[0] > 0 and item.denominator > 0 for item in result.fits)
        assert all(abs(word - old) <= WORD_HOLD for word, old in zip(model.delays, held)), seed


def test_balanced_traffic_longer_windows():
    for seed in range(6):
        frames = fm.synth_frames(fm.balanced_spec(400, -300, 512), 64, 2100 + seed)
        result = run(frames, lanes=3, loop=True)
        assert result.registers["NOSLOPE"] == 0x7700, seed


@pytest.mark.parametrize("seed, target", [(0, (300, -250, 900)), (1, (-350, 200, -700)),
                                          (2, (150, 380, 1100))])
def test_loops_converge_on_spectral_asymmetry(seed, target):
    spec = fm.skew_spec(*target, circular=True, carrier=110, shape=fm.narrow_shape)
    model, results = track(spec, range(100 * seed, 100 * seed + 8), gain=0x11, loops=0x7)
    assert all(result.registers["NOSLOPE"] == 0 for result in results)
    remaining = residual(target, model.delays)
    assert all(abs(value) <= SIDEBAND_RESIDUAL for value in remaining), (target, remaining)


def test_loops_converge_on_correlated_iq():
    target = (350, -280, 900)
    spec = fm.skew_spec(*target, rotation=fm.random_unitary(random.Random(70)))
    model, results = track(spec, range(300, 308), gain=0x11, loops=0x7)
    assert all(result.registers["NOSLOPE"] == 0 for result in results)
    assert all(abs(value) <= TRACK_RESIDUAL for value in residual(target, model.delays))


def test_circular_iq_gives_no_iq_slope_and_the_xy_loop_acts():
    rng = random.Random(80)
    for seed in range(8):
        spec = fm.skew_spec(300, -250, 700, circular=True, rotation=fm.random_unitary(rng))
        model = fm.FseModel(3)
        result = model.run_window(fm.window_beats(fm.synth_frames(spec, 16, 400 + seed)), 16,
                                  gain=0x11, loop=True, loops=0x7)
        fits = result.fits
        assert fits[0].incoherent and fits[1].incoherent and not fits[2].incoherent, seed
        assert result.registers["NOSLOPE"] == 0x3300
        assert abs(fits[2].skew - 700) <= 64, (seed, fits[2].skew)
        step = fits[2].skew >> 2
        assert model.delays == (step, step, -step, -step)


@pytest.mark.parametrize("loops", range(8))
def test_each_loop_enable_alone(loops):
    frames = fm.synth_frames(fm.skew_spec(300, -250, 600), 16, 90)
    model = fm.FseModel(3)
    result = model.run_window(fm.window_beats(frames), 16, gain=0x00, loop=True, loops=loops)
    skews = [item.skew for item in result.fits]
    assert all(value != 0 for value in skews) and result.registers["NOSLOPE"] == 0
    ax, ay, axy = (value >> 1 if loops >> stat & 1 else 0 for stat, value in enumerate(skews))
    assert model.delays == (ax + axy, -ax + axy, ay - axy, -ay - axy)

    # The master enable still rules, and the skews are shown either way
    held = fm.FseModel(3)
    off = held.run_window(fm.window_beats(frames), 16, gain=0x00, loop=False, loops=loops)
    assert held.delays == (0, 0, 0, 0) and [item.skew for item in off.fits] == skews


def test_limit_8192_turns_the_test_off():
    for limit in (fm.LIMIT_OFF, 0x3FFF):
        model = fm.FseModel(3)
        previous = model.delays
        for seed in range(4):
            frames = fm.synth_frames(fm.balanced_spec(400, -300, 512), 16, 2200 + seed)
            result = model.run_window(fm.window_beats(frames), 16, loop=True, limit=limit, loops=0x7)
            assert result.registers["NOSLOPE"] == 0, (limit, seed)
            assert all(item.roughness <= fm.LIMIT_OFF * item.sums[0] for item in result.fits)
            assert model.delays != previous
            previous = model.delays


def test_status_keeps_incoherent_apart_from_noslope():
    frames = fm.synth_frames(fm.skew_spec(300, -200, 100, circular=True), 16, 95)
    plain = run(frames, lanes=3)
    assert plain.registers["NOSLOPE"] == 0x3300
    s0 = plain.fits[2].sums[0]
    weak = run(frames, lanes=3, floor=s0 + 1)
    assert weak.registers["NOSLOPE"] == 0x3700
    assert not weak.fits[2].incoherent and weak.fits[2].skew == 0


# ============================================================================
# Committed vectors
# ============================================================================

# Imported here and not at the top, whose import lines are context of
# ECO 1's patch
import gen_skews_cases


def case_folders(folder, skip=()):
    return sorted(path for path in folder.iterdir() if path.is_dir() and path.name not in skip)


def check_case_files(folder, lanes):
    config = [int(line, 16) for line in (folder / "config.hex").read_text().split()]
    beats = [int(line, 16) for line in (folder / "beats.hex").read_text().split()]
    expect = (folder / "expect.hex").read_text().split()
    built_for = int(folder.name[5]) if folder.name.startswith("lanes") else lanes
    assert len(config) == 10 and config[0] == built_for
    assert config[8] < 1 << 14 and config[9] < 1 << 3
    assert config[6] == len(beats) and len(expect) == 9 * config[5]
    assert all(len(line) == 8 for line in expect)
    assert all(word >> 321 == 0 for word in beats)
    starts = [index for index, word in enumerate(beats) if word >> 320]
    assert len(starts) * fm.BEATS == len(beats)
    assert starts == list(range(0, len(beats), fm.BEATS))


def test_committed_vectors_are_current():
    folders = case_folders(gen_cases.CASES_DIR, gen_cases.OTHER_FOLDERS)
    assert [path.name for path in folders] == sorted(case.name for case in gen_cases.cases() + gen_cases.directed_cases())
    for folder in folders:
        check_case_files(folder, gen_cases.DEFAULT_LANES)

    assert gen_cases.check(gen_cases.CASES_DIR) == []


def test_skews_vectors_are_current():
    skews_folder = gen_skews_cases.default_folder()
    folders = case_folders(skews_folder)
    assert [path.name for path in folders] == sorted(gen_skews_cases.SKEWS_CASES)
    for folder in folders:
        check_case_files(folder, gen_cases.DEFAULT_LANES)

    assert gen_skews_cases.check(skews_folder) == []


# The other releases' folders are written by their own patched generators,
# which check them. Here each is held to the format and its lane count.
@pytest.mark.parametrize("name", sorted(gen_cases.OTHER_FOLDERS))
def test_other_vector_folders_are_well_formed(name):
    folders = case_folders(gen_cases.CASES_DIR / name)
    assert folders and (gen_cases.CASES_DIR / name / "README.rst").is_file()
    for folder in folders:
        check_case_files(folder, gen_cases.OTHER_FOLDERS[name])


def test_bench_cases_use_default_lanes():
    lanes = {case.name: case.lanes for case in gen_cases.cases() + gen_cases.directed_cases()}
    others = [value for value in range(1, 4) if value != gen_cases.DEFAULT_LANES]
    for name, value in lanes.items():
        if name.startswith("lanes"):
            assert name == f"lanes{value}_basic" and value in others
        else:
            assert value == gen_cases.DEFAULT_LANES, name
    assert sorted(value for name, value in lanes.items() if name.startswith("lanes")) == others

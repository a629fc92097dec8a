#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  testbench vectors from the reference model
# ============================================================================

import argparse
import math
import filecmp
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

import fse_model as fm

REPOSITORY = Path(__file__).resolve().parent.parent
CASES_DIR = REPOSITORY / "tests" / "cases"
BUILD_DIR = REPOSITORY / "build" / "model"

DEFAULT_LANES = 3

CLEAN = dict(rho_x=1.0, rho_y=1.0, noise=0.0)
NOISY = dict(rho_x=0.9, rho_y=0.9, noise=0.05)


# ============================================================================
# Cases
# ============================================================================

@dataclass
class Case:
    name: str
    purpose: str
    windows: list                  # frames of each window
    signals: list                  # one frame builder per window
    lanes: int = DEFAULT_LANES
    gain: int = 0x33
    floor: int = 1
    loop: bool = True
    limit: int = fm.LIMIT_RESET
    window_register: int = None    # WINDOW before the first window
    window_update: int = 0         # WINDOW written during the first window
    check: object = None           # asserts the case still shows its figure
    figures: object = None         # text for the README
    results: list = field(default_factory=list)
    loops: int = field(kw_only=True)     # LOOPEN, stated by every case


# ============================================================================
# Signals
# ============================================================================

def skewed(xiq, yiq, xy, seed, **signal):
    options = dict(CLEAN)
    options.update(signal)
    return lambda frames: fm.synth_frames(fm.skew_spec(xiq, yiq, xy, **options), frames, seed)


class Tracked:
    """Signal seen through the front end, which delays each tributary by its word."""

    def __init__(self, spec, seed):
        self.spec = spec
        self.seed = seed

    def __call__(self, frames, delays=(0, 0, 0, 0)):
        return fm.synth_frames(fm.corrected_spec(self.spec, delays), frames, self.seed)


def balanced(xiq, yiq, xy, seed):
    return lambda frames: fm.synth_frames(fm.balanced_spec(xiq, yiq, xy), frames, seed)


def circular(xiq, yiq, xy, seed, **signal):
    spec = fm.skew_spec(xiq, yiq, xy, circular=True, **signal)
    return lambda frames: fm.synth_frames(spec, frames, seed)


def sideband(xiq, yiq, xy, seed, rotation):
    """Polarized, circular I and Q, band on one side of the carrier, tracked by the loop."""
    spec = fm.skew_spec(xiq, yiq, xy, circular=True, carrier=110, shape=fm.narrow_shape,
                        rotation=rotation)
    return Tracked(spec, seed)


def with_peak(builder, pair, x_bin, x_mirror, phase=None):
    """Overwrite one pair in every frame, or in the frames of one sweep phase."""
    def build(frames):
        output = builder(frames)
        fm.set_pair(output if phase is None else output[phase::2], pair, x_bin, x_mirror)
        return output
    return build


def y_band_only(builder, first, last):
    """Y carries only pairs first..last, so its statistics have few weights."""
    def build(frames):
        output = builder(frames)
        for _, y_bins in output:
            for pair in range(fm.PAIRS):
                if not first <= pair <= last:
                    y_bins[pair] = (0, 0)
                    y_bins[fm.mirror_bin(pair)] = (0, 0)
        return output
    return build


def tributary_bins(xi, xq):
    """Bins X(k) and X(N-k) whose tributaries are the integer pairs XI and XQ."""
    assert (xi[0] + xq[1]) % 2 == 0 and (xi[1] + xq[0]) % 2 == 0
    a, c = (xi[0] - xq[1]) // 2, (xi[0] + xq[1]) // 2
    b, d = (xi[1] + xq[0]) // 2, (xq[0] - xi[1]) // 2
    assert fm.separate((a, b), (c, d)) == (tuple(xi), tuple(xq))
    return (a, b), (c, d)


def rotated_tributaries(amplitude, phase):
    """XI real and XQ = XI exp(-j phase), rounded to a valid pair, so XI XQ* turns by phase."""
    angle = 2 * math.pi * phase / 16384
    xq_re = round(amplitude * math.cos(angle))
    xq_im = round(-amplitude * math.sin(angle))
    xi = (amplitude + ((amplitude + xq_im) & 1), xq_re & 1)
    return xi, (xq_re, xq_im)


def phase_walk_frames(frames, x_steps, y_steps, amplitude=200):
    """Every pair at one level, the phase of XIQ and YIQ stepping from pair to pair.

    A step list holds (last pair, step) runs, so the phase can walk up to one clamp and
    back down to the other.
    """
    def phases(runs):
        output, phase, pair = [0], 0, 1
        for last, steps in runs:
            while pair <= last:
                phase += steps[pair % len(steps)]
                output.append(phase)
                pair += 1
        assert len(output) == fm.PAIRS
        return output

    x_phases, y_phases = phases(x_steps), phases(y_steps)
    output = []
    for _ in range(frames):
        x_bins = [(0, 0)] * fm.BINS
        y_bins = [(0, 0)] * fm.BINS
        for pair in range(1, fm.PAIRS):
            for bins, phase in ((x_bins, x_phases[pair]), (y_bins, y_phases[pair])):
                bin_k, bin_m = tributary_bins(*rotated_tributaries(amplitude, phase))
                bins[pair], bins[fm.mirror_bin(pair)] = bin_k, bin_m
        output.append((x_bins, y_bins))
    return output


def narrow_y(builder, x_levels, y_levels, y_frames=None):
    """Y carries a few low pairs only, at small levels, beside a full X spectrum.

    With y_frames set, only the first y_frames frames carry Y at all.
    """
    def build(frames):
        output = builder(frames)
        for index, (x_bins, y_bins) in enumerate(output):
            y_bins[:] = [(0, 0)] * fm.BINS
            if y_frames is not None and index >= y_frames:
                y_levels_now = {}
            else:
                y_levels_now = y_levels
            for bins, levels in ((x_bins, x_levels), (y_bins, y_levels_now)):
                for pair, (amplitude, phase) in levels.items():
                    bin_k, bin_m = tributary_bins(*rotated_tributaries(amplitude, phase))
                    bins[pair], bins[fm.mirror_bin(pair)] = bin_k, bin_m
        return output
    return build


# ============================================================================
# Figures and checks
# ============================================================================

def skews(result):
    return [item.skew for item in result.fits]


def exps(result):
    return [item.exponent for item in result.fits]


def noslope(result):
    return (result.registers["NOSLOPE"] >> 8) & 0x7


def incoherent(result):
    return result.registers["NOSLOPE"] >> 12


def delays(result):
    names = ("DLY_XI", "DLY_XQ", "DLY_YI", "DLY_YQ")
    return [fm.to_signed(result.registers[name], 32) for name in names]


def listed(values):
    return ", ".join(str(value) for value in values)


def final_writes(accumulation, stat, phase):
    """One's complement OR of the words last written in frames of one phase."""
    gathered = 0
    for lane in range(accumulation.lanes):
        for address in range(phase << 6, (phase << 6) + fm.BEATS):
            word = accumulation.words[lane][stat][address]
            gathered |= fm.ones_magnitude(word[0]) | fm.ones_magnitude(word[1])
    return gathered


def group_additions(accumulation, first_pair):
    return [fm.pair_additions(accumulation, first_pair + group) for group in range(fm.SLOTS)]


def check_exponent_misses_peak(result, peak):
    # An exponent gathered in frame W-1 alone must overflow the peak
    accumulation = result.accumulation
    item = result.fits[0]
    last_frame = final_writes(accumulation, 0, (accumulation.frames - 1) & 1)
    short_exponent = fm.block_exponent(last_frame, accumulation.lanes)
    re, im = fm.read_pair(accumulation, 0, peak)
    assert max(abs(re >> short_exponent), abs(im >> short_exponent)) > fm.CORDIC_MAX
    assert item.exponent > short_exponent
    assert item.pairs[peak].weight == max(record.weight for record in item.pairs)


def check_exponent_rule(result):
    headroom = 9 if result.accumulation.lanes == 3 else 10
    for stat, item in enumerate(result.fits):
        bits = result.accumulation.mag_or[stat].bit_length()
        assert item.exponent == max(0, bits - headroom)


def check_skew_small(results):
    values = skews(results[0])
    assert values[0] > 0 and values[1] < 0 and values[2] > 0
    assert all(abs(value - target) <= 8 for value, target in zip(values, (10, -12, 14)))


def check_skew_large(results):
    assert abs(skews(results[0])[0] - 1536) <= 6
    assert delays(results[0]) == [0, 0, 0, 0]
    wrapped = fm.fit_statistic(results[0].accumulation, 0, 1, unwrap=False).skew
    assert abs(wrapped - 1536) > 1024


def check_anti_phase(results):
    assert all(abs(value) <= 12 for value in skews(results[0]))
    for item in results[0].fits[:2]:
        weighted = [record for record in item.pairs if record.weight > 200]
        assert len(weighted) > 100
        assert all(abs(record.phase) > 8192 - 1500 for record in weighted)


def check_no_slope(results):
    assert noslope(results[0]) == 0 and delays(results[0]) != [0, 0, 0, 0]
    assert noslope(results[1]) == 7 and skews(results[1]) == [0, 0, 0]
    assert delays(results[1]) == delays(results[0])


def check_zero(results):
    check_no_slope(results)
    assert exps(results[1]) == [0, 0, 0]


def check_tone(results):
    check_no_slope(results)
    assert group_additions(results[1].accumulation, 36) == [16, 8, 16, 8]
    for item in results[1].fits:
        assert [record.pair for record in item.pairs if fm.counted(record)] == [38]


def check_odd_peak(results):
    assert group_additions(results[0].accumulation, 100) == [17, 9, 17, 8]
    check_exponent_misses_peak(results[0], 102)


def check_peak45(results):
    result = results[0]
    accumulation = result.accumulation
    peak = result.fits[0].pairs[46]
    assert peak.re == peak.im == 16 * 131040
    assert accumulation.mag_or[0].bit_length() == 20 and exps(result)[0] == 11
    assert peak.xr == peak.xi == fm.CORDIC_MAX
    assert peak.re >> 10 > fm.CORDIC_MAX
    assert peak.weight == max(record.weight for record in result.fits[0].pairs)


def check_converge(results):
    assert delays(results[0]) != [0, 0, 0, 0]
    for result in results[1:]:
        assert skews(result) == [0, 0, 0] and noslope(result) == 0
        assert delays(result) == delays(results[0])


def check_window_change(results, first_signal):
    first, second = results
    assert group_additions(first.accumulation, 0) == [20, 10, 20, 10]
    assert group_additions(second.accumulation, 0) == [16, 8, 16, 8]

    # A window cut to 16 frames by the mid-window write must not match
    beats = fm.window_beats(first_signal(20)[:16])
    cut = fm.FseModel(first.accumulation.lanes).run_window(beats, 16, gain=0x22, loop=True)
    assert [cut.registers[name] for name in fm.EXPECT_ORDER] != \
        [first.registers[name] for name in fm.EXPECT_ORDER]


def check_workload(results):
    final = delays(results[-1])
    assert max(final) == 2047 and min(final) == -2048
    assert all(noslope(result) == 0 for result in results)
    assert all(0 not in skews(result) for result in results)


def check_floor(results):
    result = results[0]
    assert noslope(result) == 0b110
    assert all(item.denominator > 0 for item in result.fits)
    weight_sums = [item.sums[0] for item in result.fits]
    assert weight_sums[0] >= 60000 > max(weight_sums[1:])


def check_lanes1(results):
    for result in results:
        check_exponent_rule(result)
        for item in result.fits:
            assert all(record.weight == 0 for record in item.pairs if record.pair & 1)


def check_lanes2(results):
    assert group_additions(results[0].accumulation, 0) == [8, 8, 8, 8]
    assert group_additions(results[1].accumulation, 100) == [9, 9, 8, 8]
    for result in results:
        check_exponent_rule(result)
    check_exponent_misses_peak(results[1], 102)


def check_clamp(results):
    fits = results[0].fits
    for item in fits[:2]:
        reached = [record.unwrapped for record in item.pairs if fm.counted(record)]
        assert reached.count(fm.UNWRAP_MAX) >= 3 and reached.count(fm.UNWRAP_MIN) >= 3
        assert abs(item.skew) < 32767
    assert noslope(results[0]) == 0
    # Without the clamp the unwrapped phase would pass the limits by far
    free = fm.fit_statistic(results[0].accumulation, 0, 1, unwrap=False)
    assert free.skew != skews(results[0])[0]


def check_narrow(results):
    fits = results[0].fits
    assert noslope(results[0]) == 0
    assert fits[0].denominator > 1 << 40
    # Y levels of 5 and 4 keep both weights above the floor of 32
    assert fits[1].denominator < 1 << 12 and fits[1].sums[2] & 0xFF
    assert [record.pair for record in fits[1].pairs if fm.counted(record)] == [1, 2]
    assert fits[2].denominator < 1 << 20
    assert all(abs(value) < 32767 for value in skews(results[0]))


def check_balanced_hold(results):
    first = results[0]
    assert noslope(first) == 0 and incoherent(first) == 0 and delays(first) != [0, 0, 0, 0]
    for result in results[1:]:
        assert incoherent(result) == 7 and noslope(result) == 7
        assert skews(result) == [0, 0, 0]
        assert all(item.sums[0] > 0 and item.denominator > 0 for item in result.fits)
        assert delays(result) == delays(first)


def residual(result, target):
    words = delays(result)
    return (target[0] + words[1] - words[0], target[1] + words[3] - words[2],
            target[2] + (words[2] + words[3] - words[0] - words[1]) / 2)


def check_sideband(results, target):
    assert all(noslope(result) == 0 for result in results)
    before = [abs(value) for value in target]
    for result in results:
        after = [abs(value) for value in residual(result, target)]
        assert all(a < b or a <= 48 for a, b in zip(after, before)), (after, before)
        before = after
    assert max(before) <= 48, before


def check_circular_xy(results, target):
    for result in results:
        assert incoherent(result) == 0b011 and noslope(result) == 0b011
        assert skews(result)[:2] == [0, 0] and abs(skews(result)[2] - target) <= 64
        words = delays(result)
        assert words[0] == words[1] and words[2] == words[3] == -words[0]
    assert delays(results[-1])[0] != delays(results[0])[0] != 0


def check_loopen(results, loops):
    result = results[0]
    assert noslope(result) == 0 and all(value != 0 for value in skews(result))
    words = delays(result)
    moved = (words[0] - words[1], words[2] - words[3], words[0] + words[1] - words[2] - words[3])
    for stat in range(3):
        assert (moved[stat] != 0) == bool(loops >> stat & 1), (loops, words)


def check_coherence_off(results):
    previous = [0, 0, 0, 0]
    for result in results:
        assert noslope(result) == 0 and incoherent(result) == 0
        assert all(item.roughness > fm.LIMIT_RESET * item.sums[0] for item in result.fits)
        assert delays(result) != previous
        previous = delays(result)


def first_window_figures(results):
    result = results[0]
    return (f"skews {listed(skews(result))}, EXP {listed(exps(result))}, "
            f"NOSLOPE {noslope(result)}, INCOHERENT {incoherent(result)}, "
            f"delay words {listed(delays(result))}")


def roughness_figures(result):
    return listed(f"{item.roughness / item.sums[0]:.0f}" if item.sums[0] else "-" for item in result.fits)


def window_figures(results, first=1):
    return "; ".join(f"window {index + 1}: skews {listed(skews(result))}, NOSLOPE {noslope(result)}, "
                     f"INCOHERENT {incoherent(result)}, R/S0 {roughness_figures(result)}, "
                     f"delay words {listed(delays(result))}"
                     for index, result in enumerate(results) if index >= first)


# ============================================================================
# Case table
# ============================================================================

CIRCULAR_ROTATION = ((0.6, -0.48 + 0.64j), (0.48 + 0.64j, 0.6))
SIDEBAND_ROTATION = ((0.8, 0.36 - 0.48j), (-0.36 - 0.48j, 0.8))


def cases():
    change_first = skewed(-250, 350, -600, 111)
    sideband_target = (300, -250, 600)
    sideband_signal = sideband(*sideband_target, 165, SIDEBAND_ROTATION)
    return [
        Case("skew_small", "R1: skews of 10/1024 to 14/1024 sample of each kind",
             [16], [skewed(10, -12, 14, 101)], gain=0x00,
             loops=0x7, check=check_skew_small, figures=first_window_figures),
        Case("skew_large", "Second review, case 1: XIQ skew of +1.5 sample needs unwrapping, loop off",
             [16], [skewed(1536, 0, 0, 102, shape=fm.flat_shape)], loop=False,
             loops=0x7, check=check_skew_large,
             figures=lambda r: (first_window_figures(r) + "; XIQ skew without unwrapping "
                                f"{fm.fit_statistic(r[0].accumulation, 0, 1, unwrap=False).skew}")),
        Case("anti_phase", "I and Q anti-correlated at zero skew, phase near half a turn",
             [16], [skewed(0, 0, 0, 103, **dict(NOISY, rho_x=-0.9, rho_y=-0.9))],
             loops=0x7, check=check_anti_phase, figures=first_window_figures),
        Case("zero", "R2: all-zero tap after a skewed window",
             [16, 16], [skewed(600, -400, 300, 104), lambda frames: fm.zero_frames(frames)],
             gain=0x00, loops=0x7, check=check_zero,
             figures=lambda r: (f"window 2: NOSLOPE {noslope(r[1])}, EXP {listed(exps(r[1]))}, "
                                f"delay words held at {listed(delays(r[1]))}")),
        Case("tone", "R2: one bin pair only (pair 38, group 2) after a skewed window",
             [16, 16], [skewed(-600, 400, -300, 105),
                        lambda frames: fm.tone_frames(frames, 38, (300, -200), (-150, 90))],
             gain=0x00, loops=0x7, check=check_tone,
             figures=lambda r: (f"window 2: NOSLOPE {noslope(r[1])}, EXP {listed(exps(r[1]))}, "
                                f"delay words held at {listed(delays(r[1]))}")),
        Case("odd_peak", "R3: odd window, strong pair 102 (group 2) in odd frames only",
             [17], [with_peak(lambda frames: fm.synth_frames(
                 fm.skew_spec(200, 100, -300, **CLEAN), frames, 106, peak=300),
                 102, (400, 300), (350, 250), phase=1)],
             loops=0x7, check=check_odd_peak,
             figures=lambda r: (first_window_figures(r) +
                                f"; pair 102 weight {r[0].fits[0].pairs[102].weight}")),
        Case("peak45", "R4 and R5: pair 46 at 45 degrees, pair sum of two words at 2^20 - 256, "
             "coherence test off",
             [16], [with_peak(lambda frames: fm.synth_frames(
                 fm.skew_spec(200, 100, -300, **CLEAN), frames, 107, peak=300),
                 46, *fm.PEAK45_BINS)],
             limit=fm.LIMIT_OFF, loops=0x7, check=check_peak45,
             figures=lambda r: (first_window_figures(r) +
                                f"; pair 46 weight {r[0].fits[0].pairs[46].weight}")),
        Case("converge", "R11: skewed window, then two windows of exactly zero skew",
             [16, 16, 16], [skewed(400, -300, 200, 108), lambda frames: fm.flat_phase_frames(frames, 109),
                            lambda frames: fm.flat_phase_frames(frames, 110)],
             gain=0x11, loops=0x7, check=check_converge,
             figures=lambda r: (f"windows 2 and 3: skews {listed(skews(r[1]))} and "
                                f"{listed(skews(r[2]))}, delay words held at {listed(delays(r[-1]))}")),
        Case("window_change", "R12: WINDOW written from 20 to 16 during the first window",
             [20, 16], [change_first, skewed(-250, 350, -600, 112)],
             gain=0x22, window_register=20, window_update=16,
             loops=0x7, check=lambda results: check_window_change(results, change_first),
             figures=lambda r: f"windows of 20 and 16 frames, final delay words {listed(delays(r[-1]))}"),
        Case("workload", "Throughput (fit_cycles): eight windows back to back, delay words saturate",
             [16] * 8, [skewed(400, -300, 700, 113 + index) for index in range(8)],
             gain=0x00, loops=0x7, check=check_workload,
             figures=lambda r: (f"skews of window 1 {listed(skews(r[0]))}, "
                                f"final delay words {listed(delays(r[-1]))}")),
        Case("floor", "R2: FLOOR above the weight sum of the Y statistics only",
             [16], [y_band_only(skewed(300, -200, 100, 121), 20, 27)], floor=60000,
             loops=0x7, check=check_floor,
             figures=lambda r: (first_window_figures(r) + "; weight sums "
                                f"{listed(item.sums[0] for item in r[0].fits)}")),
        Case("clamp", "Unwrapped phases of XIQ and YIQ walk to one clamp and on to the other, "
             "coherence test off",
             [16], [lambda frames: phase_walk_frames(
                 frames, [(40, [7000, 7600, 6400]), (120, [-7000, -6400, -7600]), (160, [7000]),
                          (255, [2500, -2500, 200, -200])],
                 [(40, [-7000]), (120, [7000, 7800, 6200]), (160, [-7000, -6000, -8000]),
                  (255, [-2500, 2500, -300, 300])])],
             gain=0x00, limit=fm.LIMIT_OFF, loops=0x7, check=check_clamp,
             figures=lambda r: (first_window_figures(r) + "; XIQ pairs at the upper and lower clamp "
                                f"{sum(p.unwrapped == fm.UNWRAP_MAX for p in r[0].fits[0].pairs)}, "
                                f"{sum(p.unwrapped == fm.UNWRAP_MIN for p in r[0].fits[0].pairs)}")),
        Case("narrow", "Y in pairs 1 and 2 of two frames only: denominators of very different size",
             [16], [narrow_y(skewed(300, -200, 100, 151), {1: (120, 0), 2: (120, 400)}, {1: (5, 0), 2: (4, 460)},
                              y_frames=2)],
             loops=0x7, check=check_narrow,
             figures=lambda r: (first_window_figures(r) + "; denominators "
                                f"{listed(item.denominator for item in r[0].fits)}")),
        Case("balanced_hold", "Skewed window, then balanced traffic: every statistic incoherent, words held",
             [16] * 4, [skewed(400, -300, 600, 161)] + [balanced(400, -300, 600, 162 + index)
                                                         for index in range(3)],
             loops=0x7, check=check_balanced_hold,
             figures=lambda r: f"window 1: delay words {listed(delays(r[0]))}; " + window_figures(r)),
        Case("sideband", "Circular I/Q, band on one side of the carrier, loops converge over four windows",
             [16] * 4, [sideband_signal] * 4, gain=0x11,
             loops=0x7, check=lambda results: check_sideband(results, sideband_target),
             figures=lambda r: window_figures(r, 0)),
        Case("circular_xy", "Circular I/Q, polarized X/Y: XIQ and YIQ incoherent, the XY loop acts",
             [16] * 2, [circular(300, -250, 600, 171 + index, rotation=CIRCULAR_ROTATION)
                        for index in range(2)],
             gain=0x11, loops=0x7, check=lambda results: check_circular_xy(results, 600),
             figures=lambda r: window_figures(r, 0)),
        Case("loopen_xiq", "LOOPEN = 0x1: only the XIQ loop moves the words",
             [16], [skewed(300, -250, 600, 181)], gain=0x00, loops=0x1,
             check=lambda results: check_loopen(results, 0x1), figures=first_window_figures),
        Case("loopen_yiq", "LOOPEN = 0x2: only the YIQ loop moves the words",
             [16], [skewed(300, -250, 600, 182)], gain=0x00, loops=0x2,
             check=lambda results: check_loopen(results, 0x2), figures=first_window_figures),
        Case("loopen_xy", "LOOPEN = 0x4: only the XY loop moves the words",
             [16], [skewed(300, -250, 600, 183)], gain=0x00, loops=0x4,
             check=lambda results: check_loopen(results, 0x4), figures=first_window_figures),
        Case("coherence_off", "LIMIT = 8192 on balanced traffic: the test is off and the words walk",
             [16] * 3, [balanced(400, -300, 600, 191 + index) for index in range(3)],
             limit=fm.LIMIT_OFF, loops=0x7, check=check_coherence_off,
             figures=lambda r: window_figures(r, 0)),
        Case("lanes1_basic", "LANES = 1: groups 0 and 2 only, windows of 16 and 17",
             [16, 17], [skewed(300, -200, 500, 131), skewed(300, -200, 500, 132)],
             lanes=1, gain=0x11, window_register=16, window_update=17,
             loops=0x7, check=check_lanes1,
             figures=lambda r: f"{first_window_figures(r)}; window 2: skews {listed(skews(r[1]))}"),
        Case("lanes2_basic", "LANES = 2: windows of 16 and 17, pair 102 strong in the second",
             [16, 17], [skewed(300, -200, 500, 141),
                        with_peak(lambda frames: fm.synth_frames(
                            fm.skew_spec(300, -200, 500, **CLEAN), frames, 142, peak=300),
                            102, (400, 300), (350, 250))],
             lanes=2, gain=0x11, window_register=16, window_update=17,
             loops=0x7, check=check_lanes2,
             figures=lambda r: (f"{first_window_figures(r)}; window 2: skews {listed(skews(r[1]))}, "
                                f"EXP {listed(exps(r[1]))}")),
    ]


# ============================================================================
# Directed cases of the fit engine
# ============================================================================

def sparse_frames(frames, x_levels, y_levels):
    """Only the listed pairs carry signal, each as (amplitude, phase) of its XIQ or YIQ."""
    output = []
    for _ in range(frames):
        x_bins = [(0, 0)] * fm.BINS
        y_bins = [(0, 0)] * fm.BINS
        for bins, levels in ((x_bins, x_levels), (y_bins, y_levels)):
            for pair, (amplitude, phase) in levels.items():
                bin_k, bin_m = tributary_bins(*rotated_tributaries(amplitude, phase))
                bins[pair], bins[fm.mirror_bin(pair)] = bin_k, bin_m
        output.append((x_bins, y_bins))
    return output


RETURN_X = [(41, [7600, 7000, 7600]), (53, [-7000, -6400, -7600]), (62, [7000, 7600, 6400]),
            (255, [311, 128, 61, -172])]
RETURN_Y = [(41, [7600, 6400, 7000]), (55, [-7000, -6400, -7600]), (64, [7000, 7600, 6400]),
            (255, [246, 36, -340, 355])]

TIE_X = {27: (73, 20977), 32: (133, 25380), 37: (137, 29010), 42: (104, 32992), 47: (90, 36650),
         52: (135, 40854), 57: (145, 44637), 62: (110, 48516), 67: (142, 52955), 72: (112, 56365)}

SATURATE_X = {96: (65, 908), 98: (99, 8109)}
SATURATE_Y = {54: (44, -3261), 55: (44, -7390)}

TURN = 16384


def check_clamp_return(results):
    # Each IQ statistic clamps at the maximum, falls four turns or more and climbs
    # two turns or more again without reaching either clamp.
    for stat, item in enumerate(results[0].fits[:2]):
        weighted = [record for record in item.pairs if record.weight]
        last = max(index for index, record in enumerate(weighted) if record.unwrapped == fm.UNWRAP_MAX)
        after = [record.unwrapped for record in weighted[last + 1:]]
        lowest = min(after)
        assert lowest <= fm.UNWRAP_MAX - 4 * TURN
        assert max(after[after.index(lowest):]) >= lowest + 2 * TURN
        assert fm.UNWRAP_MAX not in after and fm.UNWRAP_MIN not in after
        assert abs(item.skew) < 32767
        if stat == 0:
            assert weighted[last].phase < 0
    assert noslope(results[0]) == 0


def check_solver_tie(results):
    # 32 N / D lies so close below a rounding tie that a divisor only 32 smaller
    # rounds the other way, with D between 2^32 and 2^40.
    item = results[0].fits[0]
    numerator, denominator = item.numerator, item.denominator
    assert 1 << 32 <= denominator < 1 << 40 and (denominator >> 5) & 1
    assert fm.round_half_even(32 * numerator, denominator - 32) != item.skew
    assert abs(item.skew) < 32767
    assert noslope(results[0]) == 0b110


def check_solver_saturate(results):
    # |N| is just above a power of 256 and needs more than ten bits above D, so the
    # quotient is far outside the skew range, positive for XIQ and negative for YIQ.
    for item, limit in zip(results[0].fits[:2], (32767, -32768)):
        magnitude = abs(item.numerator)
        top = (magnitude.bit_length() - 1) // 8
        assert magnitude >> (8 * top) == 1
        assert magnitude.bit_length() - item.denominator.bit_length() > 10
        assert item.skew == limit
    assert noslope(results[0]) == 0b100


def check_coherence_edge(results):
    # LIMIT lies within one weight sum above the roughness of YIQ and below that of XIQ,
    # so XIQ is INCOHERENT and YIQ is not.
    xiq, yiq = results[0].fits[:2]
    limit = EDGE_LIMIT
    assert 0 < xiq.roughness - limit * xiq.sums[0] < xiq.sums[0]
    assert 0 <= limit * yiq.sums[0] - yiq.roughness < yiq.sums[0]
    assert incoherent(results[0]) & 0b011 == 0b001
    assert skews(results[0])[0] == 0 and skews(results[0])[1] != 0


EDGE_LIMIT = 21


def directed_cases():
    return [
        Case("coherence_edge", "LIMIT 21, between the R/S0 of YIQ (20.5) and of XIQ (21.7): "
             "only XIQ INCOHERENT",
             [16], [skewed(300, -200, 100, 171)], limit=EDGE_LIMIT, loops=0x7,
             check=check_coherence_edge,
             figures=lambda r: (first_window_figures(r) + "; R/S0 " + listed(
                 f"{item.roughness / item.sums[0]:.2f}" for item in r[0].fits))),
        Case("clamp_return", "XIQ and YIQ clamp high (XIQ on a negative phase), fall four turns and climb two back",
             [16], [lambda frames: phase_walk_frames(frames, RETURN_X, RETURN_Y)],
             gain=0x00, loops=0x7, check=check_clamp_return,
             figures=lambda r: (first_window_figures(r) + "; XIQ lowest after the clamp "
                                f"{min(p.unwrapped for p in r[0].fits[0].pairs[42:] if p.weight)}")),
        Case("solver_tie", "XIQ slope a hair below a rounding tie, D between 2^32 and 2^40",
             [16], [lambda frames: sparse_frames(frames, TIE_X, {})], loops=0x7,
             check=check_solver_tie,
             figures=lambda r: (first_window_figures(r) +
                                f"; XIQ N {r[0].fits[0].numerator}, D {r[0].fits[0].denominator}")),
        Case("solver_saturate", "Two weighted pairs a step apart: slopes far outside the skew range, N just above 256^4 in magnitude",
             [16], [lambda frames: sparse_frames(frames, SATURATE_X, SATURATE_Y)], loops=0x7,
             check=check_solver_saturate,
             figures=lambda r: (first_window_figures(r) + "; N "
                                f"{listed(item.numerator for item in r[0].fits[:2])}, D "
                                f"{listed(item.denominator for item in r[0].fits[:2])}")),
    ]


# ============================================================================
# Writers
# ============================================================================

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def build_case(case, folder):
    window_register = case.window_register if case.window_register is not None else case.windows[0]
    assert fm.window_frames(window_register) == case.windows[0]
    if case.window_update:
        assert all(fm.window_frames(case.window_update) == frames for frames in case.windows[1:])
    else:
        assert all(frames == case.windows[0] for frames in case.windows)

    # Expected values come from the beats as written
    model = fm.FseModel(case.lanes)
    beat_text = ""
    expect = []
    for frames, signal in zip(case.windows, case.signals):
        built = signal(frames, model.delays) if isinstance(signal, Tracked) else signal(frames)
        text = hex_lines((fm.pack_beat(beat) for beat in fm.window_beats(built)), 81)
        beats = [fm.unpack_beat(int(line, 16)) for line in text.split()]
        assert len(beats) == frames * fm.BEATS
        beat_text += text
        result = model.run_window(beats, frames, gain=case.gain, floor=case.floor, loop=case.loop,
                                  limit=case.limit, loops=case.loops)
        case.results.append(result)
        expect.extend(result.registers[name] for name in fm.EXPECT_ORDER)
    if case.check:
        case.check(case.results)

    lines = beat_text.split()
    config = [case.lanes, window_register, case.gain, case.floor, 1 | int(case.loop) << 1,
              len(case.windows), len(lines), case.window_update, case.limit, case.loops]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "config.hex").write_text(hex_lines(config, 8))
    (folder / "beats.hex").write_text(beat_text)
    (folder / "expect.hex").write_text(hex_lines(expect, 8))


def simple_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def readme(case_list):
    purposes = [("Case", "LANES", "LOOPEN", "W", "K", "Purpose")]
    figures = [("Case", "Figures of expect.hex")]
    for case in case_list:
        purposes.append((case.name, str(case.lanes), f"0x{case.loops:x}", listed(case.windows),
                         str(len(case.windows)), case.purpose))
        figures.append((case.name, case.figures(case.results)))

    text = [
        ".. generated by model/gen_cases.py",
        "",
        "Test vectors",
        "============",
        "",
        "Each folder holds the stimulus and the expected register values of one",
        "testbench case, written by the reference model (model/gen_cases.py) in",
        "three files of hexadecimal words, one a line. beats.hex holds one valid",
        "tap beat a line (bit 320 frame start, then the eight tap buses from",
        "tap_xk_i at bits 319:280 down to tap_ym_q at bits 39:0). expect.hex holds",
        "nine values after each window's dly_valid, in the order SKEW_XIQ,",
        "SKEW_YIQ, SKEW_XY, EXP, STATUS bits 14:8 (NOSLOPE << 8 | INCOHERENT << 12),",
        "DLY_XI, DLY_XQ, DLY_YI and DLY_YQ. The beats of a window are presented",
        "after the previous window's dly_valid, so no beat of the file falls in a",
        "drain or a fit. config.hex holds the ten words below.",
        "",
    ]
    text += simple_table([("Word", "Contents"),
                          ("0", "LANES of the design that the case is written for"),
                          ("1", "WINDOW before the first window"),
                          ("2", "GAIN"),
                          ("3", "FLOOR"),
                          ("4", "CTRL (EN in bit 0, LOOP in bit 1)"),
                          ("5", "number of windows"),
                          ("6", "number of lines of beats.hex"),
                          ("7", "WINDOW written during the first window, 0 for none"),
                          ("8", "COHERE (LIMIT of the coherence test)"),
                          ("9", "LOOPEN")])
    text += [
        "",
        "Run `python3 model/gen_cases.py` to write the files again and",
        "`python3 model/gen_cases.py --check` to compare them with a fresh run.",
        "",
        "Every case except lanes1_basic and lanes2_basic is written for the",
        f"design's default LANES = {DEFAULT_LANES}, with which the testbench instantiates it.",
        "Those two cases need the design built with LANES = 1 and 2. With three",
        "lanes, pairs of groups 0 and 2 are accumulated by two lanes and the",
        "exponent keeps a guard bit, which the figures below reflect.",
        "",
        "The cases are listed below. LOOPEN is the value that the case writes,",
        "W gives the frames of each window and K the number of windows. LOOPEN",
        "resets to 0x4 (the XY loop alone), so a case that needs the I/Q loops",
        "writes 0x7.",
        "",
    ]
    text += simple_table(purposes)
    text += [
        "",
        "The figures below are read from expect.hex, with the roughness R/S0 of",
        "each statistic from the model's run. Skews are in 1/1024 sample in the",
        "order XIQ, YIQ, XY, EXP and R/S0 in the same order, NOSLOPE and INCOHERENT",
        "as bit masks with bit s for statistic s, and delay words in the order XI,",
        "XQ, YI, YQ.",
        "",
    ]
    text += simple_table(figures)
    return "\n".join(text) + "\n"


def generate(destination):
    case_list = cases() + directed_cases()
    for case in case_list:
        build_case(case, destination / case.name)
    (destination / "README.rst").write_text(readme(case_list))
    return case_list


# ============================================================================
# Check against the committed vectors
# ============================================================================

# Vector folders inside the release's folder that other runs and releases
# own, with the lane count of the design that reads them. Their own
# generators check them, so the release's check leaves them out.
OTHER_FOLDERS = {"skews": 3, "lanes2": 2, "lanes2_skews": 2}


def relative_files(folder, skip=()):
    return sorted(str(path.relative_to(folder)) for path in folder.rglob("*")
                  if path.is_file() and path.relative_to(folder).parts[0] not in skip)


def compare(reference, fresh, skip=()):
    problems = []
    if not reference.is_dir():
        return [f"{reference} is missing"]
    committed = relative_files(reference, skip)
    generated = relative_files(fresh)
    for name in sorted(set(generated) - set(committed)):
        problems.append(f"missing: {name}")
    for name in sorted(set(committed) - set(generated)):
        problems.append(f"not generated: {name}")
    for name in sorted(set(committed) & set(generated)):
        if not filecmp.cmp(reference / name, fresh / name, shallow=False):
            old = (reference / name).read_text().splitlines()
            new = (fresh / name).read_text().splitlines()
            line = next((index for index, pair in enumerate(zip(old, new)) if pair[0] != pair[1]),
                        min(len(old), len(new)))
            problems.append(f"differs: {name} from line {line + 1}")
    return problems


def check(folder):
    # Scratch space in the build folder where there is one
    scratch_root = None
    if BUILD_DIR.parent.is_dir():
        BUILD_DIR.mkdir(exist_ok=True)
        scratch_root = BUILD_DIR
    with tempfile.TemporaryDirectory(dir=scratch_root) as scratch:
        generate(Path(scratch))
        return compare(folder, Path(scratch), OTHER_FOLDERS)


def main():
    parser = argparse.ArgumentParser(description="Write or check the testbench vectors.")
    parser.add_argument("--dir", type=Path, default=CASES_DIR, help="vector folder")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with --dir")
    arguments = parser.parse_args()

    if not arguments.check:
        for case in generate(arguments.dir):
            print(f"{case.name:14s} lanes {case.lanes}  W {listed(case.windows):20s} "
                  f"{sum(case.windows) * fm.BEATS:6d} beats")
        return 0

    problems = check(arguments.dir)
    for problem in problems:
        print(problem)
    if problems:
        print(f"{arguments.dir}: FAIL on {len(problems)} files, first {problems[0]}")
        return 1
    print(f"{arguments.dir}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

Two-lane derivative fse_lanes2: patch on release 1.2's sources

Applies to the copy of the frozen sources with eco/eco1.patch. It sets the
default of LANES to 2 in the RTL and in the internal checks, and makes the
vector generator write and check its cases at the lane count of the design.
Written by diff -ruN from release 1.2's copy to the derivative's.

diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,6 +9,7 @@
 import sys
 import tempfile
 from dataclasses import dataclass, field
+from functools import partial
 from pathlib import Path
 
 import fse_model as fm
@@ -17,7 +18,12 @@
 CASES_DIR = REPOSITORY / "tests" / "cases"
 BUILD_DIR = REPOSITORY / "build" / "model"
 
-DEFAULT_LANES = 3
+DEFAULT_LANES = 2
+
+
+def cases_folder(lanes):
+    """Release 1.2's folder holds the three-lane cases, any other lane count has its own inside it."""
+    return CASES_DIR if lanes == 3 else CASES_DIR / f"lanes{lanes}"
 
 CLEAN = dict(rho_x=1.0, rho_y=1.0, noise=0.0)
 NOISY = dict(rho_x=0.9, rho_y=0.9, noise=0.05)
@@ -233,6 +239,20 @@
     return [fm.pair_additions(accumulation, first_pair + group) for group in range(fm.SLOTS)]
 
 
+# Additions of groups 0 to 3 in a window of W frames. Lanes 0 and 1 take groups 0 and 1
+# in even frames and groups 2 and 3 in odd frames, and lane 2 takes group 2 in even
+# frames and group 0 in odd frames.
+ADDITIONS = {
+    16: {3: [16, 8, 16, 8], 2: [8, 8, 8, 8]},
+    17: {3: [17, 9, 17, 8], 2: [9, 9, 8, 8]},
+    20: {3: [20, 10, 20, 10], 2: [10, 10, 10, 10]},
+}
+
+
+def additions_expected(result):
+    return ADDITIONS[result.frames][result.accumulation.lanes]
+
+
 def check_exponent_misses_peak(result, peak):
     # An exponent gathered in frame W-1 alone must overflow the peak
     accumulation = result.accumulation
@@ -287,7 +307,7 @@
 
 def check_tone(results):
     check_no_slope(results)
-    assert group_additions(results[1].accumulation, 36) == [16, 8, 16, 8]
+    assert group_additions(results[1].accumulation, 36) == additions_expected(results[1])
     for item in results[1].fits:
         assert [record.pair for record in item.pairs if fm.counted(record)] == [38]
 
@@ -297,7 +317,7 @@
 
 
 def check_odd_peak(results):
-    assert group_additions(results[0].accumulation, 100) == [17, 9, 17, 8]
+    assert group_additions(results[0].accumulation, 100) == additions_expected(results[0])
     check_exponent_misses_peak(results[0], 102)
 
 
@@ -305,10 +325,19 @@
     result = results[0]
     accumulation = result.accumulation
     peak = result.fits[0].pairs[46]
-    assert peak.re == peak.im == 16 * 131040
-    assert accumulation.mag_or[0].bit_length() == 20 and exps(result)[0] == 11
-    assert peak.xr == peak.xi == fm.CORDIC_MAX
-    assert peak.re >> 10 > fm.CORDIC_MAX
+    if accumulation.lanes == 3:
+        assert peak.re == peak.im == 16 * 131040
+        assert accumulation.mag_or[0].bit_length() == 20 and exps(result)[0] == 11
+        assert peak.xr == peak.xi == fm.CORDIC_MAX
+        assert peak.re >> 10 > fm.CORDIC_MAX
+    else:
+        # One word of 8 x 131040 = 2^20 - 256: the truncated shift by 10 gives 1023, and
+        # a rounded one would leave the CORDIC range
+        assert accumulation.lanes == 2
+        assert peak.re == peak.im == 8 * 131040
+        assert accumulation.mag_or[0].bit_length() == 20 and exps(result)[0] == 10
+        assert peak.xr == peak.xi == fm.CORDIC_MAX
+        assert (peak.re + (1 << 9)) >> 10 > fm.CORDIC_MAX
     assert peak.weight == max(record.weight for record in result.fits[0].pairs)
 
 
@@ -321,8 +350,8 @@
 
 def check_window_change(results, first_signal):
     first, second = results
-    assert group_additions(first.accumulation, 0) == [20, 10, 20, 10]
-    assert group_additions(second.accumulation, 0) == [16, 8, 16, 8]
+    assert group_additions(first.accumulation, 0) == additions_expected(first)
+    assert group_additions(second.accumulation, 0) == additions_expected(second)
 
     # A window cut to 16 frames by the mid-window write must not match
     beats = fm.window_beats(first_signal(20)[:16])
@@ -463,42 +492,45 @@
 CIRCULAR_ROTATION = ((0.6, -0.48 + 0.64j), (0.48 + 0.64j, 0.6))
 SIDEBAND_ROTATION = ((0.8, 0.36 - 0.48j), (-0.36 - 0.48j, 0.8))
 
+PEAK45_WORDS = {3: "pair sum of two words", 2: "one word"}
 
-def cases():
+
+def cases(lanes=DEFAULT_LANES):
+    case = partial(Case, lanes=lanes)
     change_first = skewed(-250, 350, -600, 111)
     sideband_target = (300, -250, 600)
     sideband_signal = sideband(*sideband_target, 165, SIDEBAND_ROTATION)
     return [
-        Case("skew_small", "R1: skews of 10/1024 to 14/1024 sample of each kind",
+        case("skew_small", "R1: skews of 10/1024 to 14/1024 sample of each kind",
              [16], [skewed(10, -12, 14, 101)], gain=0x00,
              loops=0x7, check=check_skew_small, figures=first_window_figures),
-        Case("skew_large", "Second review, case 1: XIQ skew of +1.5 sample needs unwrapping, loop off",
+        case("skew_large", "Second review, case 1: XIQ skew of +1.5 sample needs unwrapping, loop off",
              [16], [skewed(1536, 0, 0, 102, shape=fm.flat_shape)], loop=False,
              loops=0x7, check=check_skew_large,
              figures=lambda r: (first_window_figures(r) + "; XIQ skew without unwrapping "
                                 f"{fm.fit_statistic(r[0].accumulation, 0, 1, unwrap=False).skew}")),
-        Case("anti_phase", "I and Q anti-correlated at zero skew, phase near half a turn",
+        case("anti_phase", "I and Q anti-correlated at zero skew, phase near half a turn",
              [16], [skewed(0, 0, 0, 103, **dict(NOISY, rho_x=-0.9, rho_y=-0.9))],
              loops=0x7, check=check_anti_phase, figures=first_window_figures),
-        Case("zero", "R2: all-zero tap after a skewed window",
+        case("zero", "R2: all-zero tap after a skewed window",
              [16, 16], [skewed(600, -400, 300, 104), lambda frames: fm.zero_frames(frames)],
              gain=0x00, loops=0x7, check=check_zero,
              figures=lambda r: (f"window 2: NOSLOPE {noslope(r[1])}, INCOHERENT {incoherent(r[1])}, "
                                 f"EXP {listed(exps(r[1]))}, delay words held at {listed(delays(r[1]))}")),
-        Case("tone", "R2: one bin pair only (pair 38, group 2) after a skewed window",
+        case("tone", "R2: one bin pair only (pair 38, group 2) after a skewed window",
              [16, 16], [skewed(-600, 400, -300, 105),
                         lambda frames: fm.tone_frames(frames, 38, (300, -200), (-150, 90))],
              gain=0x00, loops=0x7, check=check_tone,
              figures=lambda r: (f"window 2: NOSLOPE {noslope(r[1])}, INCOHERENT {incoherent(r[1])}, "
                                 f"EXP {listed(exps(r[1]))}, delay words held at {listed(delays(r[1]))}")),
-        Case("odd_peak", "R3: odd window, strong pair 102 (group 2) in odd frames only",
+        case("odd_peak", "R3: odd window, strong pair 102 (group 2) in odd frames only",
              [17], [with_peak(lambda frames: fm.synth_frames(
                  fm.skew_spec(200, 100, -300, **CLEAN), frames, 106, peak=300),
                  102, (400, 300), (350, 250), phase=1)],
              loops=0x7, check=check_odd_peak,
              figures=lambda r: (first_window_figures(r) +
                                 f"; pair 102 weight {r[0].fits[0].pairs[102].weight}")),
-        Case("peak45", "R4 and R5: pair 46 at 45 degrees, pair sum of two words at 2^20 - 256, "
+        case("peak45", "R4 and R5: pair 46 at 45 degrees, " + PEAK45_WORDS[lanes] + " at 2^20 - 256, "
              "coherence test off",
              [16], [with_peak(lambda frames: fm.synth_frames(
                  fm.skew_spec(200, 100, -300, **CLEAN), frames, 107, peak=300),
@@ -506,28 +538,28 @@
              limit=fm.LIMIT_OFF, loops=0x7, check=check_peak45,
              figures=lambda r: (first_window_figures(r) +
                                 f"; pair 46 weight {r[0].fits[0].pairs[46].weight}")),
-        Case("converge", "R11: skewed window, then two windows of exactly zero skew",
+        case("converge", "R11: skewed window, then two windows of exactly zero skew",
              [16, 16, 16], [skewed(400, -300, 200, 108), lambda frames: fm.flat_phase_frames(frames, 109),
                             lambda frames: fm.flat_phase_frames(frames, 110)],
              gain=0x11, loops=0x7, check=check_converge,
              figures=lambda r: (f"windows 2 and 3: skews {listed(skews(r[1]))} and "
                                 f"{listed(skews(r[2]))}, delay words held at {listed(delays(r[-1]))}")),
-        Case("window_change", "R12: WINDOW written from 20 to 16 during the first window",
+        case("window_change", "R12: WINDOW written from 20 to 16 during the first window",
              [20, 16], [change_first, skewed(-250, 350, -600, 112)],
              gain=0x22, window_register=20, window_update=16,
              loops=0x7, check=lambda results: check_window_change(results, change_first),
              figures=lambda r: f"windows of 20 and 16 frames, final delay words {listed(delays(r[-1]))}"),
-        Case("workload", "Throughput (fit_cycles): eight windows back to back, delay words saturate",
+        case("workload", "Throughput (fit_cycles): eight windows back to back, delay words saturate",
              [16] * 8, [skewed(400, -300, 700, 113 + index) for index in range(8)],
              gain=0x00, loops=0x7, check=check_workload,
              figures=lambda r: (f"skews of window 1 {listed(skews(r[0]))}, "
                                 f"final delay words {listed(delays(r[-1]))}")),
-        Case("floor", "R2: FLOOR above the weight sum of the Y statistics only",
+        case("floor", "R2: FLOOR above the weight sum of the Y statistics only",
              [16], [y_band_only(skewed(300, -200, 100, 121), 20, 27)], floor=60000,
              loops=0x7, check=check_floor,
              figures=lambda r: (first_window_figures(r) + "; weight sums "
                                 f"{listed(item.sums[0] for item in r[0].fits)}")),
-        Case("clamp", "Unwrapped phases of XIQ and YIQ walk to one clamp and on to the other, "
+        case("clamp", "Unwrapped phases of XIQ and YIQ walk to one clamp and on to the other, "
              "coherence test off",
              [16], [lambda frames: phase_walk_frames(
                  frames, [(40, [7000, 7600, 6400]), (120, [-7000, -6400, -7600]), (160, [7000]),
@@ -538,50 +570,50 @@
              figures=lambda r: (first_window_figures(r) + "; XIQ pairs at the upper and lower clamp "
                                 f"{sum(p.unwrapped == fm.UNWRAP_MAX for p in r[0].fits[0].pairs)}, "
                                 f"{sum(p.unwrapped == fm.UNWRAP_MIN for p in r[0].fits[0].pairs)}")),
-        Case("narrow", "Y in pairs 1 and 2 of two frames only: denominators of very different size, "
+        case("narrow", "Y in pairs 1 and 2 of two frames only: denominators of very different size, "
              "coherence test off",
              [16], [narrow_y(skewed(300, -200, 100, 151), {1: (120, 0), 2: (120, 400)}, {1: (5, 0), 2: (4, 460)},
                               y_frames=2)],
              limit=fm.LIMIT_OFF, loops=0x7, check=check_narrow,
              figures=lambda r: (first_window_figures(r) + "; denominators "
                                 f"{listed(item.denominator for item in r[0].fits)}")),
-        Case("balanced_hold", "Skewed window, then balanced traffic: every statistic incoherent, words held",
+        case("balanced_hold", "Skewed window, then balanced traffic: every statistic incoherent, words held",
              [16] * 4, [skewed(400, -300, 600, 161)] + [balanced(400, -300, 600, 162 + index)
                                                          for index in range(3)],
              loops=0x7, check=check_balanced_hold,
              figures=lambda r: f"window 1: delay words {listed(delays(r[0]))}; " + window_figures(r)),
-        Case("sideband", "Circular I/Q, band on one side of the carrier, loops converge over four windows",
+        case("sideband", "Circular I/Q, band on one side of the carrier, loops converge over four windows",
              [16] * 4, [sideband_signal] * 4, gain=0x11,
              loops=0x7, check=lambda results: check_sideband(results, sideband_target),
              figures=lambda r: window_figures(r, 0)),
-        Case("circular_xy", "Circular I/Q, polarized X/Y: XIQ and YIQ incoherent, the XY loop acts",
+        case("circular_xy", "Circular I/Q, polarized X/Y: XIQ and YIQ incoherent, the XY loop acts",
              [16] * 2, [circular(300, -250, 600, 171 + index, rotation=CIRCULAR_ROTATION)
                         for index in range(2)],
              gain=0x11, loops=0x7, check=lambda results: check_circular_xy(results, 600),
              figures=lambda r: window_figures(r, 0)),
-        Case("loopen_xiq", "LOOPEN = 0x1: only the XIQ loop moves the words",
+        case("loopen_xiq", "LOOPEN = 0x1: only the XIQ loop moves the words",
              [16], [skewed(300, -250, 600, 181)], gain=0x00, loops=0x1,
              check=lambda results: check_loopen(results, 0x1), figures=first_window_figures),
-        Case("loopen_yiq", "LOOPEN = 0x2: only the YIQ loop moves the words",
+        case("loopen_yiq", "LOOPEN = 0x2: only the YIQ loop moves the words",
              [16], [skewed(300, -250, 600, 182)], gain=0x00, loops=0x2,
              check=lambda results: check_loopen(results, 0x2), figures=first_window_figures),
-        Case("loopen_xy", "LOOPEN = 0x4: only the XY loop moves the words",
+        case("loopen_xy", "LOOPEN = 0x4: only the XY loop moves the words",
              [16], [skewed(300, -250, 600, 183)], gain=0x00, loops=0x4,
              check=lambda results: check_loopen(results, 0x4), figures=first_window_figures),
-        Case("sparse_tones", "Skewed window, then three tones: every statistic too sparse, words held (release 1.1 "
+        case("sparse_tones", "Skewed window, then three tones: every statistic too sparse, words held (release 1.1 "
              "passes a wrong XY slope)",
              [16] * 2, [skewed(400, -300, 600, 201), tones(TONE_BINS, TONE_XY, 46, CIRCULAR_ROTATION)],
              loops=0x4, check=check_sparse_tones,
              figures=lambda r: (window_figures(r, 0) + "; window 2 terms " + listed(item.terms for item in r[1].fits)
                                 + f", XY skew under the test of R alone {release_1_1_skew(r[1].fits[2])}")),
-        Case("x_only", "X alone for two windows, then Y in eight pairs, then both: each statistic judged on its own "
+        case("x_only", "X alone for two windows, then Y in eight pairs, then both: each statistic judged on its own "
              "count",
              [16] * 4, [without_y(skewed(300, -200, 500, 211)), without_y(skewed(-250, 150, 400, 212)),
                         y_band_only(skewed(300, -200, 500, 213), 20, 27), skewed(300, -200, 500, 214)],
              gain=0x11, loops=0x7, check=check_x_only,
              figures=lambda r: window_figures(r, 0) + "; terms " + "; ".join(
                  listed(item.terms for item in result.fits) for result in r)),
-        Case("coherence_off", "LIMIT = 8192 on balanced traffic: the test is off and the words walk",
+        case("coherence_off", "LIMIT = 8192 on balanced traffic: the test is off and the words walk",
              [16] * 3, [balanced(400, -300, 600, 191 + index) for index in range(3)],
              limit=fm.LIMIT_OFF, loops=0x7, check=check_coherence_off,
              figures=lambda r: window_figures(r, 0)),
@@ -620,6 +652,28 @@
     return output
 
 
+def like_three_lanes(builder, lanes):
+    """At two lanes, odd pairs keep their level in the first half of the window only.
+
+    Three lanes sum a pair of groups 0 and 2 in every frame and the others in every
+    other frame, while two lanes sum every pair in every other frame. Halving the frames
+    of groups 1 and 3 restores the ratio of the words, and with the exponent one lower
+    the fit engine reads the values of the three-lane case.
+    """
+    if lanes == 3:
+        return builder
+
+    def build(frames):
+        assert lanes == 2 and frames % 4 == 0
+        output = builder(frames)
+        for x_bins, y_bins in output[frames // 2:]:
+            for bins in (x_bins, y_bins):
+                for pair in range(1, fm.PAIRS, 2):
+                    bins[pair] = bins[fm.mirror_bin(pair)] = (0, 0)
+        return output
+    return build
+
+
 def line_frames(frames, x_pairs, y_pairs, x_slope, y_slope, amplitude=200):
     """Listed pairs only, the phase of XIQ and of YIQ a line through 0 at pair 0.
 
@@ -749,18 +803,19 @@
     assert wrong is not None and abs(wrong - TONE_XY) > 4096 and wrong >> 4 != 0
 
 
-def check_coherence_edge(results):
+def check_coherence_edge(results, limit):
     # LIMIT lies within one weight sum above the roughness of YIQ and below that of XIQ,
     # so XIQ is INCOHERENT and YIQ is not.
     xiq, yiq = results[0].fits[:2]
-    limit = EDGE_LIMIT
     assert 0 < xiq.roughness - limit * xiq.sums[0] < xiq.sums[0]
     assert 0 <= limit * yiq.sums[0] - yiq.roughness < yiq.sums[0]
     assert incoherent(results[0]) & 0b011 == 0b001
     assert skews(results[0])[0] == 0 and skews(results[0])[1] != 0
 
 
-EDGE_LIMIT = 21
+# Seed, LIMIT and the R/S0 of YIQ and XIQ of coherence_edge by lane count. Two lanes
+# take the first seed after 171 whose R/S0 lie a tenth or more either side of LIMIT.
+EDGE_CASES = {3: (171, 21, "20.5", "21.7"), 2: (183, 17, "16.2", "17.8")}
 
 TONE_BINS = (20, 103, 228)
 TONE_XY = -3442
@@ -775,33 +830,37 @@
 TERM_LIMIT = 0x1FFF
 
 
-def directed_cases():
+def directed_cases(lanes=DEFAULT_LANES):
+    case = partial(Case, lanes=lanes)
+    edge_seed, edge_limit, edge_yiq, edge_xiq = EDGE_CASES[lanes]
     return [
-        Case("coherence_edge", "LIMIT 21, between the R/S0 of YIQ (20.5) and of XIQ (21.7): "
-             "only XIQ INCOHERENT",
-             [16], [skewed(300, -200, 100, 171)], limit=EDGE_LIMIT, loops=0x7,
-             check=check_coherence_edge,
+        case("coherence_edge", f"LIMIT {edge_limit}, between the R/S0 of YIQ ({edge_yiq}) and of XIQ "
+             f"({edge_xiq}): only XIQ INCOHERENT",
+             [16], [skewed(300, -200, 100, edge_seed)], limit=edge_limit, loops=0x7,
+             check=lambda results: check_coherence_edge(results, edge_limit),
              figures=lambda r: (first_window_figures(r) + "; R/S0 " + listed(
                  f"{item.roughness / item.sums[0]:.2f}" for item in r[0].fits))),
-        Case("clamp_return", "XIQ and YIQ clamp high (XIQ on a negative phase), fall four turns and climb two back",
+        case("clamp_return", "XIQ and YIQ clamp high (XIQ on a negative phase), fall four turns and climb two back",
              [16], [lambda frames: phase_walk_frames(frames, RETURN_X, RETURN_Y)],
              gain=0x00, loops=0x7, check=check_clamp_return,
              figures=lambda r: (first_window_figures(r) + "; XIQ lowest after the clamp "
                                 f"{min(p.unwrapped for p in r[0].fits[0].pairs[42:] if p.weight)}")),
-        Case("solver_tie", "XIQ slope a hair below a rounding tie, D between 2^32 and 2^40, coherence test off",
-             [16], [lambda frames: sparse_frames(frames, TIE_X, {})], limit=fm.LIMIT_OFF, loops=0x7,
+        case("solver_tie", "XIQ slope a hair below a rounding tie, D between 2^32 and 2^40, coherence test off",
+             [16], [like_three_lanes(lambda frames: sparse_frames(frames, TIE_X, {}), lanes)],
+             limit=fm.LIMIT_OFF, loops=0x7,
              check=check_solver_tie,
              figures=lambda r: (first_window_figures(r) +
                                 f"; XIQ N {r[0].fits[0].numerator}, D {r[0].fits[0].denominator}")),
-        Case("terms_threshold", "XIQ, YIQ and XY with 13 to 17 terms of R, pairs 0 to 2 weighted in windows 3 "
+        case("terms_threshold", "XIQ, YIQ and XY with 13 to 17 terms of R, pairs 0 to 2 weighted in windows 3 "
              "and 4, LIMIT 8191",
              [16] * 4, [lambda frames, x=x, y=y: line_frames(frames, x, y, *TERM_SLOPES) for x, y in TERM_WINDOWS],
              gain=0x11, limit=TERM_LIMIT, loops=0x7, check=check_terms,
              figures=lambda r: window_figures(r, 0) + "; terms " + "; ".join(
                  listed(item.terms for item in result.fits) for result in r)),
-        Case("solver_saturate", "Two weighted pairs a step apart: slopes far outside the skew range, N just above 256^4 in magnitude, "
+        case("solver_saturate", "Two weighted pairs a step apart: slopes far outside the skew range, N just above 256^4 in magnitude, "
              "COHERE 0x3FFF",
-             [16], [lambda frames: sparse_frames(frames, SATURATE_X, SATURATE_Y)], limit=0x3FFF, loops=0x7,
+             [16], [like_three_lanes(lambda frames: sparse_frames(frames, SATURATE_X, SATURATE_Y), lanes)],
+             limit=0x3FFF, loops=0x7,
              check=check_solver_saturate,
              figures=lambda r: (first_window_figures(r) + "; N "
                                 f"{listed(item.numerator for item in r[0].fits[:2])}, D "
@@ -863,7 +922,37 @@
     return lines
 
 
-def readme(case_list):
+LANE_NOTES = {
+    3: [
+        "Run `python3 model/gen_cases.py` to write the files again and",
+        "`python3 model/gen_cases.py --check` to compare them with a fresh run.",
+        "",
+        "Every case except lanes1_basic and lanes2_basic is written for the",
+        "design's default LANES = 3, with which the testbench instantiates it.",
+        "Those two cases need the design built with LANES = 1 and 2. With three",
+        "lanes, pairs of groups 0 and 2 are accumulated by two lanes and the",
+        "exponent keeps a guard bit, which the figures below reflect.",
+    ],
+    2: [
+        "These are the cases of the two-lane design, written by the generator",
+        "of the sources patched for two lanes. Run `make fse_lanes2-cases` to",
+        "write the files again and `make fse_lanes2-cases-check` to compare them",
+        "with a fresh run.",
+        "",
+        "Every case except lanes1_basic is written for the design's default",
+        "LANES = 2, with which the testbench instantiates it. lanes1_basic needs",
+        "the design built with LANES = 1. With two lanes, each pair is",
+        "accumulated by one lane in every other frame, so a window of W frames",
+        "gives it about W/2 additions, and the exponent keeps no guard bit, which",
+        "the figures below reflect. In solver_tie and solver_saturate, pairs of",
+        "groups 1 and 3 carry their level in the first half of the window only.",
+        "Their words then stand in the ratio of the three-lane case, and the fit",
+        "engine reads the same values.",
+    ],
+}
+
+
+def readme(case_list, lanes):
     purposes = [("Case", "LANES", "LOOPEN", "W", "K", "Purpose")]
     figures = [("Case", "Figures of expect.hex")]
     for case in case_list:
@@ -900,16 +989,7 @@
                           ("7", "WINDOW written during the first window, 0 for none"),
                           ("8", "COHERE (LIMIT of the coherence test)"),
                           ("9", "LOOPEN")])
-    text += [
-        "",
-        "Run `python3 model/gen_cases.py` to write the files again and",
-        "`python3 model/gen_cases.py --check` to compare them with a fresh run.",
-        "",
-        "Every case except lanes1_basic and lanes2_basic is written for the",
-        f"design's default LANES = {DEFAULT_LANES}, with which the testbench instantiates it.",
-        "Those two cases need the design built with LANES = 1 and 2. With three",
-        "lanes, pairs of groups 0 and 2 are accumulated by two lanes and the",
-        "exponent keeps a guard bit, which the figures below reflect.",
+    text += [""] + LANE_NOTES[lanes] + [
         "",
         "The cases are listed below. LOOPEN is the value that the case writes,",
         "W gives the frames of each window and K the number of windows. LOOPEN",
@@ -931,11 +1011,11 @@
     return "\n".join(text) + "\n"
 
 
-def generate(destination):
-    case_list = cases() + directed_cases()
+def generate(destination, lanes=DEFAULT_LANES):
+    case_list = cases(lanes) + directed_cases(lanes)
     for case in case_list:
         build_case(case, destination / case.name)
-    (destination / "README.rst").write_text(readme(case_list))
+    (destination / "README.rst").write_text(readme(case_list, lanes))
     return case_list
 
 
@@ -974,20 +1054,20 @@
     return problems
 
 
-def check(folder):
+def check(folder, lanes=DEFAULT_LANES):
     # Scratch space in the build folder where there is one
     scratch_root = None
     if BUILD_DIR.parent.is_dir():
         BUILD_DIR.mkdir(exist_ok=True)
         scratch_root = BUILD_DIR
     with tempfile.TemporaryDirectory(dir=scratch_root) as scratch:
-        generate(Path(scratch))
-        return compare(folder, Path(scratch), OTHER_FOLDERS)
+        generate(Path(scratch), lanes)
+        return compare(folder, Path(scratch), OTHER_FOLDERS if lanes == 3 else ())
 
 
 def main():
     parser = argparse.ArgumentParser(description="Write or check the testbench vectors.")
-    parser.add_argument("--dir", type=Path, default=CASES_DIR, help="vector folder")
+    parser.add_argument("--dir", type=Path, default=cases_folder(DEFAULT_LANES), help="vector folder")
     parser.add_argument("--check", action="store_true",
                         help="regenerate into a temporary folder and compare with --dir")
     arguments = parser.parse_args()
diff -ruN a/model/test_fse_model.py b/model/test_fse_model.py
--- a/model/test_fse_model.py
+++ b/model/test_fse_model.py
@@ -943,12 +943,14 @@
 
 
 def test_committed_vectors_are_current():
-    folders = case_folders(gen_cases.CASES_DIR, gen_cases.OTHER_FOLDERS)
-    assert [path.name for path in folders] == sorted(case.name for case in gen_cases.cases() + gen_cases.directed_cases())
+    # Release 1.2's folder holds the three-lane cases, whatever the default lane count
+    release = gen_cases.cases_folder(3)
+    folders = case_folders(release, gen_cases.OTHER_FOLDERS)
+    assert [path.name for path in folders] == sorted(case.name for case in gen_cases.cases(3) + gen_cases.directed_cases(3))
     for folder in folders:
-        check_case_files(folder, gen_cases.DEFAULT_LANES)
+        check_case_files(folder, 3)
 
-    assert gen_cases.check(gen_cases.CASES_DIR) == []
+    assert gen_cases.check(release, 3) == []
 
 
 def test_skews_vectors_are_current():
@@ -972,11 +974,11 @@
 
 
 def test_bench_cases_use_default_lanes():
+    # lanes1_basic and lanes2_basic keep their own lane counts, whatever the default
     lanes = {case.name: case.lanes for case in gen_cases.cases() + gen_cases.directed_cases()}
-    others = [value for value in range(1, 4) if value != gen_cases.DEFAULT_LANES]
     for name, value in lanes.items():
         if name.startswith("lanes"):
-            assert name == f"lanes{value}_basic" and value in others
+            assert name == f"lanes{value}_basic"
         else:
             assert value == gen_cases.DEFAULT_LANES, name
-    assert sorted(value for name, value in lanes.items() if name.startswith("lanes")) == others
+    assert sorted(value for name, value in lanes.items() if name.startswith("lanes")) == [1, 2]
diff -ruN a/rtl/fse.sv b/rtl/fse.sv
--- a/rtl/fse.sv
+++ b/rtl/fse.sv
@@ -3,7 +3,7 @@
 // ============================================================================
 
 module fse #(
-  parameter int LANES = 3
+  parameter int LANES = 2
 ) (
   input  logic        clk,
   input  logic        rst_n,
diff -ruN a/tb/fse_checks.sv b/tb/fse_checks.sv
--- a/tb/fse_checks.sv
+++ b/tb/fse_checks.sv
@@ -6,7 +6,7 @@
 
 module fse_checks;
 
-  localparam int LANES      = 3;
+  localparam int LANES      = 2;
   localparam int LANE_QUIET = 12;
   localparam int SLOT_QUIET = 8;
   localparam real RESET_QUIET_NS = 150.0;

# Burgundy-FSE, release 1.6

Burgundy-FSE is the front-end skew estimator of an 800G coherent DSP. It taps
the chromatic-dispersion FFT of the neighbouring equalizer, fits the phase
slope of three cross-spectral statistics over a window of 16 to 1,024 frames,
and drives the four 12-bit delay words of the receiver's fractional-delay
filters. It is a flat ASAP7 macro with a core clock of 1.125 GHz, an APB3 port
on its own 100 MHz clock, three product lanes and nine 128x64 two-port SRAMs,
and the chip carries two copies. The repository builds five configurations:
the block `fse` (release 1.1), ECO 1 `fse_eco1` (1.2), the 1.2 GHz speed grade
`fse_1200` (1.3), the two-lane derivative `fse_lanes2` with six SRAMs (1.4),
and the low-power respin `fse_lp`, released as 1.5 and revised as 1.6 with
its clock tree balanced.

<img src="doc/fse_lp_layout.png" width="300" alt="Routed layout of the low-power respin">

The respin's routed layout of release 1.6 (runs T10 and S11): the fit engine
in the north band, the three lanes beside their SRAM columns, the SRAM port
gates and the wire cells of the hung clock branches marked.

## Status

**Releases 1.6 and 1.4 are signed off. Releases 1.1 to 1.3 are not signed
off.** The verdicts below are those of sign-off run S13 (`make signoff`,
clean checkout of commit 4df5da9) and of release run R7 (`make signoff
SIGNOFF_ARGS=--release`, clean clone of the release commit 7f5110a). Release
1.5 rebuilds from its release commit a62bea5 (release run R6).

| Configuration | Release | Layout | S13, commit 4df5da9 | R7, commit 7f5110a |
|---|---|---|---|---|
| `signoff/fse.toml` | 1.1, frozen RTL and scripts | `build/flow` | SIGNOFF OPEN, 29 passed, open: mutants | SIGNOFF FAIL, 29 passed, failed: mutants |
| `signoff/fse_eco1.toml` | 1.2, ECO 1 in metal on 1.1 | `build/eco1/flow` | SIGNOFF OPEN, 30 passed, open: mutants | SIGNOFF FAIL, 30 passed, failed: mutants |
| `signoff/fse_1200.toml` | 1.3, 1.2 at 0.833 ns in 1.2's slot | `build/fse_1200/flow` | SIGNOFF OPEN, 30 passed, open: mutants | SIGNOFF FAIL, 30 passed, failed: mutants |
| `signoff/fse_lanes2.toml` | 1.4, 1.2 at `LANES` = 2 in its own outline | `build/fse_lanes2/flow` | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed |
| `signoff/fse_lp.toml` | 1.6, 1.2 with gated SRAM clocks in 1.2's slot, tree balanced | `build/fse_lp/flow` | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 31 passed |

Every own check passes on the five layouts, 46 in all in S13 and 42 in R7,
and both runs rebuilt all 76 views of releases 1.1 to 1.4 and 1.6 with the
release notes' checksums. In S13 the `rtl` item leaves out of its pairing
only the loop filter's carry rows, high carry bytes and low-byte sums,
which synthesis re-encodes, and the delay words are proved register by
register. Each configuration's own checks include the proof of its
synthesized netlist against its RTL. R7 ran with the earlier entry, which
left the whole loop filter out of the pairing (run record "Retimed
registers of the rtl item, runs Q1 to Q3"). Releases 1.1 to 1.3 miss only
the command's general mutant bar, 25 of 30 caught where 26 are needed, with
the same five survivors in each draw. These change no output, the command
cannot decide them on this design and its testbench may not reach inside
the block, so the item stands in `signoff/pending` as a fault of the
command, and `make bench-checks` stands in with checks on internal signals.

## Targets and results

The figures below are those of run S13, from the sign-off command and the
own checks. They equal those of runs S9 to S12 for releases 1.2 to 1.4 and
of runs T10, S11 and S12 for 1.6, and release 1.1's are the `fse` rows of
`runs/signoff.csv`. Release 1.5's stand in the release notes.

| Target | Specification | 1.6 `fse_lp`, S13 | 1.4 `fse_lanes2`, S13 | 1.3 `fse_1200`, S13 | 1.2 `fse_eco1`, S13 | Status |
|---|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, setup uncertainty 27 ps | 0.889 ns (0.833 ns for 1.3) | setup +53.6 ps SS, +174.5 ps FF | +71.2 ps SS, +179.3 ps FF | +18.8 ps SS, +146.3 ps FF | +47.2 ps SS, +169.6 ps FF | met |
| Hold at SS and FF, uncertainty 8 ps, func and shift | >= 0 | +36.0 ps SS, +11.0 ps FF | +34.5 ps SS, +8.5 ps FF | +25.8 ps SS, +8.6 ps FF | +18.1 ps SS, +5.1 ps FF | met |
| Port budgets: tap, delay words, APB and scan | 578 / 400 ps (542 / 375 ps for 1.3), 4.5 ns | worst path a tap input | worst path a tap input | worst path a tap input | worst path a tap input | met |
| Static IR drop, fed at the chip's contact plan | <= 2% (14 mV) | 0.46% VDD, 0.45% VSS | 0.58% VDD, 0.51% VSS | 0.53% VDD, 0.46% VSS | 0.52% VDD, 0.47% VSS | met, estimate |
| SLVT share | <= 35% | 0.1% (80 of 59,164) | 0.03% (14 of 47,595 cells) | 0.5% (272 of 58,785) | 0.4% (238 of 58,611) | met |
| Outline 1.6 tall to 1 wide, 53% starting utilization | 19,900 to 20,040 um2, 16,250 to 16,600 um2 (1.4) | 111.942 x 179.010 um, 54.5% | 101.304 x 162.000 um (16,411 um2), 53.0% | 111.942 x 179.010 um (20,039 um2), 54.5% | the same outline, 54.4% | met |
| Cells, planned about 52,000 | <= 104,000 | 51,097 synthesized, 59,164 final | 41,855 synthesized, 47,595 placed | 51,122 synthesized, 58,785 placed | 50,819 synthesized, 58,611 placed | met |
| SRAM macros | six at two lanes, nine at three | nine | six | nine | nine | met |
| Power at the workload, TT | <= 72.0 mW (1.5, 1.6) | 64.17 mW, leakage 1.17 mW | 67.6 mW, leakage 0.78 mW | 103.2 mW, leakage 1.17 mW | 98.08 mW, leakage 1.17 mW | met (1.6), recorded |
| Fit time, last beat to `dly_valid` | <= 960 cycles | 889 cycles | 889 cycles | 889 cycles | 889 cycles | met |
| Slew, capacitance, port buffers | Liberty and SDC | no violation | no violation | no violation | no violation | met |
| Clock slew at every tree pin, corner and mode | <= 60 ps | 56.7 ps (SS) | 53.3 ps (SS) | 54.4 ps (SS) | 53.8 ps (SS) | met |
| Port registers from the mean clock arrival | <= 30 ps | 8.7 ps | 6.5 ps | 11.9 ps | 13.1 ps | met |
| Register clock skew at SS | 20 ps (the tree's aim, a limit for 1.6) | 16.7 ps | 15.6 ps | 20.6 ps | 21.6 ps | met (1.6, 1.4), missed (1.1 to 1.3), no limit there |
| Mean `clk` insertion SS / FF (clock offset) | within 10 ps of 1.2 (1.3, 1.6) | 292.8 / 175.6 ps | 251.3 / 144.3 ps, its own | 289.9 / 172.3 ps | 290.2 / 171.5 ps | met |
| Spare cells, register to nearest cluster | <= 29 um (28.5 um for 1.3) | 33 clusters, 26.5 um | 31 clusters, 26.8 um | 33 clusters, 26.6 um | 33 clusters, 26.4 um | met |
| Pins on tracks, at least 0.288 um apart | every edge (1.4) | south 0.192 um | west 0.288, south 0.288 um, west span 93.3 um | south 0.192 um | south 0.192 um | met (1.4), open (1.1 to 1.3, 1.6) |
| Signals on M1 to M7, grid on M8 and M9, DRC, LVS | no violation | routing check passes, 0 router violations, DRC and LVS pass | the same | the same | the same | met |
| Testbench on RTL and both netlists, coverage | all runs pass, >= 90% | pass on 1.2's vectors, 99.4% lines, 98.6% branches | pass on the two-lane vectors, 99.4%, 98.6% | pass at 0.833 ns, 99.4%, 98.6% | pass, 99.4%, 98.6% | met |
| Mutants caught, the command's bar | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 26 of 30, 19 of 20 | 25 of 30, 19 of 20 | 25 of 30, 19 of 20 | met (1.6, 1.4), open (command) |
| Final netlist against its RTL, committed LEF and Liberty against the rebuilt ones | proof, equal, Liberty within 1% | pass | pass | pass | pass | met |

No timing exception covers a tap, fit-loop, SRAM or clock-gate path
(specification, section 8.1). The SRAMs have a typical timing view only, so
paths through them, power and IR drop are estimates. Each SRAM counts at its
Liberty power plus 2.0 mW (about 8.2 mW), so the drop is an upper bound for
the contact plan of the integration notes, section 6.1.

## Testing

The test command, which CI runs through `.ci/run` after installing the
model's Python packages, is

    make ci

It runs the model's tests, checks the committed vectors against a fresh run
of the model, and runs the testbench through the sign-off command with its
coverage, mutants and internal checks. It synthesizes and places release 1.1,
holds the placed design to the floorplan and scan targets, runs the command's
early constraint check on the placed DEF and proves the placed netlist equal
to the RTL. On ECO 1's patched copy it runs the model's tests, the vector
check, the testbench with coverage and mutants, and the new cases on the
frozen RTL, which must fail. Last, it checks the two-lane vectors and runs
the `lock`, `design` and `bench` items of the grade, the derivative and the
respin. Timed alone in a fresh clone with an empty home folder, CI took
19 min 29 s (commit 400ab40, run record "CI timed alone"). It assumes four
cores: the layout and simulation items pin themselves to CPUs 0 to 3 with
4 threads, and the sign-off items run 4 jobs.

CI leaves to `make signoff` everything after global placement of release 1.1:
routing, the other four layouts, every timing, layout, power, DRC and LVS item
of the command, the coverage and mutants of the grade, the derivative and the
respin, the `frozen` tables and goals of the grade and the respin, the
derivative's model tests and proof, the internal checks of the respin's gates,
and the own checks on each routed layout (floorplan, clock report, scan shift
through all 16 chains, four-state reset simulation, SLVT share, views,
exceptions, the proof of each synthesized netlist against its RTL, the
derivative's SRAM count).
`make bad-checks`, which shows each own check failing on bad inputs, and
`make fse_lp-gate-copies` run outside both. The block is flat, so no timing
across a hierarchy is needed. `make signoff-fse`, `signoff-eco1`,
`signoff-fse_1200`, `signoff-fse_lanes2` and `signoff-fse_lp` run one
configuration. The targets of each configuration stand in `flow/flow.mk`,
`signoff.mk`, `eco/eco1.mk` and `flow/fse_*.mk`, and `build/` may be a link to
a folder outside the checkout.

## Required tools

- `signoff`, the sign-off command, whose SIGNOFF PASS alone signs a configuration off
- the synthesis, layout, simulation and equivalence tools of `tools/README.rst`, with their versions and steps
- OpenROAD (pictures), ImageMagick (the README's picture), KLayout (GDS merge), Verilator and Python 3.11 with pytest
- the ASAP7 platform of OpenROAD-flow-scripts, read where it is installed (`$FLOW_HOME/platforms/asap7`)

## Documents

- `doc/specification.rst`, the specification with its floorplan, clocking, budgets and derivations
- `doc/interface.rst`, the ports and registers, enough to verify from
- `doc/integration.rst`, notes for the chip's top level
- `doc/design_review.rst`, the review findings and what covers each
- `doc/release_notes.rst`, what each release changed, its hand-off files with the checksums that `make` writes (`doc/release_checksums_*.rst`), verdicts and open items
- `doc/*.png`, the routed layouts, and the 33 spare clusters (`doc/fse_spares.png`, `doc/fse_eco1_spares.png`, the latter with the 35 cells that ECO 1 uses in a second colour)
- `runs/runs.rst`, the runs table, with a record (`runs/*.rst`) of each run that decided something
- `runs/signoff.csv`, the sign-off command's record figures of each configuration

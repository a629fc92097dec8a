# Burgundy-FSE, release 1.2

Burgundy-FSE is the front-end skew estimator of an 800G coherent DSP. It taps
the chromatic-dispersion FFT of the neighbouring equalizer, forms three
cross-spectral statistics per bin pair over a window of 16 to 1,024 frames,
fits the phase slope of each, and drives the four 12-bit delay words of the
receiver's fractional-delay filters. It is a flat ASAP7 macro with a core clock
of 1.125 GHz, an APB3 port on its own 100 MHz clock, three product lanes and
nine 128x64 two-port SRAMs. The chip carries two copies.

<img src="doc/fse_layout.png" width="200" alt="Routed layout">

The picture shows the routed block of release 1.1 (run S5), which release
1.2 keeps but for a few wires: the fit engine in the north band, and from
west to east lane 0, lane 2 and lane 1, each beside its column of three
SRAMs. `doc/fse_eco1_spares.png` shows the 33 clusters of spare cells, with
the 35 cells that ECO 1 uses in a second colour.

**Status: release 1.2, not signed off.** Release 1.2 is release 1.1 with
ECO 1, a minimum count of roughness terms in the coherence test
(specification, section 2.9.1), made in the metal and via layers alone with
spare cells. `make signoff` builds release 1.1 from the frozen RTL and
scripts, makes ECO 1 on its routed database, and signs off both layouts,
each with its own configuration. The table below gives the verdicts of
sign-off run S7 (commit 16c5122, a clean checkout, `make signoff
SIGNOFF_ARGS=--record`).

| Configuration | Layout | S7 verdict | Open |
|---|---|---|---|
| `signoff/fse.toml` | release 1.1, `build/flow` | SIGNOFF OPEN, 27 passed | general mutant bar, 25 of 30 (the command's) |
| `signoff/fse_eco1.toml` | release 1.2, `build/eco1/flow` | SIGNOFF OPEN, 28 passed | general mutant bar, 25 of 30 (the command's) |

In both, every check but the general mutant bar passes, and every own check
passes on both layouts. The mutant bar catches 25 of 30 where 26 are needed,
with the same five survivors in each draw, none in ECO 1's logic. They
change no output of the block, the sign-off command cannot decide them on
this design, and its testbench may not reach inside the block, so the item
stands in `signoff/pending` as a fault of the command for both
configurations, and `make bench-checks` stands in with checks on internal
signals (section "Own checks"). In the configuration of ECO 1 the
`frozen` check holds placement, base layers, ports, pins, pin order,
outline, clock tree and grid layers to the 1.1 database, with no cell added,
removed or moved, and `equiv` and `rtl` prove the ECO's layout equal to the
patched RTL. The release run R3 repeated both configurations at the release
bars from a clean clone of the release commit 6a602c6, rebuilt every view of
both releases with the checksums of the release notes, and ends in SIGNOFF
FAIL on the mutant item for both (28 and 29 checks passed). The release notes (`doc/release_notes.rst`) give the
hand-off files of releases 1.2, 1.1 and 1.0 with their checksums, the
verdicts and every open item.

The RTL of release 1.1 is frozen at commit 3c06f63, with `LANES` = 3, and
the outline at 111.942 x 179.010 um (20,039 um2). Release 1.1 added 33
clusters of spare cells, has every layout stage estimate and extract with
the sign-off's resistances, and holds both clock trees to 60 ps of slew
(specification, sections 6.5, 7.6 and 8).

## ECO 1

A statistic with few weighted pairs gives the roughness sum few terms, and
release 1.1 passed some such statistics with wrong slopes (three tones at
W = 16 in 155 of 200 model windows, 34 of them wrong by up to 6,461 units).
Release 1.2 also marks a statistic INCOHERENT when its roughness sum received
fewer than 16 terms, where it would otherwise give a slope, unless the test
is off (COHERE.LIMIT of 8192 or more). No register, field or port changes.

The change stands as the patch `eco/eco1.patch` (RTL, model, testbench and
test vectors), which make applies to a copy of the sources in
`build/eco1/src`. The ECO stage `eco/eco1.tcl` reads the routed database of
release 1.1, takes the cells of `eco/eco1_cells.tcl` from the nearest free
spares, cuts their inputs from the tie cells, stitches the six spare flops
into scan chains and routes the touched nets incrementally. Its database,
DEF, GDS, netlist and views go to `build/eco1`, and the views of release 1.2
are committed in `views/eco1`. The run record "ECO 1 in metal, trials X1 to
X5, runs S6 and S7" gives the cells, layers, nets, wires and paths, and section
"Review of ECO 1" of the design review the faults that the review found.

## Loop protection and signal conditions

Each skew is measured from a second-order statistic of one bin pair. On a
balanced dual-polarization signal (X and Y independent, circular and of equal
power, I and Q independent with a symmetric spectrum) no such statistic
carries a skew, so the requirement of a Stokes-space statistic that does not
change under polarization rotation is met only in the sense of the
specification, section 2.10: the X/Y statistic carries its skew through a
polarized component or polarization-dependent loss, and the I/Q statistics
through spectral asymmetry such as a carrier offset. Normal traffic comes
close to the balanced case. Every fit therefore tests the phase of each
statistic for coherence (register COHERE) and gives no slope and no loop
step where the phase does not follow a line. Each loop has its own enable
(register LOOPEN), and only the X/Y loop is on after reset, because the
test passes wrong I/Q slopes at long windows on some carrier offsets
(specification, sections 2.9 and 2.10).

The accuracy figures of the specification, section 2.8, rest on a polarized
signal whose I and Q are correlated (a band coherence of about 1 for every
statistic). The coherence figures of section 2.9 name the signal of each
row, and the model's tests show the delay words held exactly over 60
windows of balanced traffic.

## Targets and results

The figures are those of release 1.2, from the configuration of ECO 1 in
sign-off run S7 (`make signoff SIGNOFF_ARGS=--record` on commit 16c5122,
built from a clean checkout), and from the project's own checks on the same
layout. Release 1.1's configuration gave the figures of S5 in the same run,
and the release notes compare the two layouts. `runs/` records each run, and
`runs/eco1.rst` records ECO 1.

| Target | Specification | Measured, release 1.2 (S7) | Status |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 0.889 ns | setup slack +47.2 ps (SS), +169.6 ps (FF) | met |
| Hold at SS and FF, 8 ps uncertainty, func and shift | >= 0 | +18.1 ps SS, +5.1 ps FF | met |
| Slew, capacitance, port buffers | Liberty and SDC | no violation | met |
| Fit time, last beat to dly_valid | <= 960 cycles | 889 cycles | met |
| Cells (planned about 52,000) | <= 104,000 | 50,819 synthesized from the patched RTL, 58,611 placed with 495 spare cells, 35 of them used by ECO 1 | met |
| Spare cells, register to nearest cluster | <= 29 um (specification) | 33 clusters, 26.43 um | met |
| ECO 1 in metal: cells added, removed, moved | 0 | 0, 0, 0; 66 nets rerouted on M1 to M7 | met |
| SLVT share | <= 35% | 0.4% (238 of 58,611 cells) | met |
| Outline, 1.6 tall to 1 wide, 53% starting utilization | 19,900 to 20,040 um2 | 111.942 x 179.010 um (20,039 um2), 54.4% at the floorplan | met |
| Signals on M1 to M7, grid on M8 and M9 | | routing check passes | met |
| Static IR drop, fed at the chip's contact plan | <= 2% (14 mV) | 0.52% (3.64 mV) VDD, 0.47% (3.27 mV) VSS | met, estimate |
| Port registers against the mean clock arrival | <= 30 ps | 14.3 ps | met |
| Clock slew at every tree pin, every corner and mode | <= 60 ps | 53.8 ps (SS) | met |
| Register clock skew at SS | 20 ps (the tree's aim) | 21.6 ps | missed by 1.6 ps, no limit |
| DRC, LVS, routing | no violation | 0 router violations, DRC and LVS pass | met |
| Testbench on RTL and both netlists, coverage | all runs pass, >= 90% | pass, 99.4% lines, 98.6% branches | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20 | open (command) |
| Equivalence and RTL match of the final netlist | proof | pass, against the patched RTL | met |
| Committed LEF and Liberty equal to the rebuilt ones | equal, Liberty within 1% | pass (`views/eco1`) | met |

The SRAMs have a typical timing view only, so every path through them is an
estimate, as are power and IR drop. The sign-off counts each SRAM at its
Liberty power plus 2.0 mW (about 8.2 mW), above the 2.0 mW of the
requirements, so the drop is an upper bound. The drop holds for the contact
plan of the integration notes, section 6.1, which the chip must build.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the model's tests, checks the committed test vectors against a fresh
run of the model, runs the testbench with its coverage and mutants through the
sign-off command and the internal checks of the testbench, synthesizes the
RTL, places it, holds the placed design to the floorplan and scan targets,
runs the sign-off command's early constraint check on the placed DEF, and
proves the placed netlist equal to the RTL. It then applies the patch of
ECO 1 to a copy of the sources and runs the patched model's tests, the
check of the patched vectors, the patched testbench with its coverage and
mutants, and the new cases on the frozen RTL, where they must fail.

The other targets are listed below.

| Target | Result |
|---|---|
| `make model`, `make cases` | model tests, test vectors written again |
| `make bench`, `make mutants`, `make coverage` | testbench runs through the sign-off command |
| `make bench-checks` | every testbench run with the checks on internal signals |
| `make synth`, `make equiv` | synthesis into `build/synth/` and its proof against the RTL |
| `make place`, `make route`, `make eco`, `make final`, `make gds` | layout stages into `build/flow/`, each restarted when its inputs' content changes |
| `make views`, `make views-update`, `make views-check` | hand-off views in `build/views/`, the committed views in `views/` written again, the timing models checked against the block |
| `make release-notes` | checksums of the views in `doc/release_checksums.rst` |
| `make signoff` | release 1.1 and ECO 1 to GDS and views, the sign-off run of each configuration and every own check on both layouts |
| `make eco1-src`, `make eco1-synth`, `make eco1-equiv` | the patched sources in `build/eco1/src`, their synthesis and its proof |
| `make eco1`, `make eco1-gds`, `make eco1-views`, `make eco1-picture` | ECO 1 on the routed 1.1 database, its GDS, views and picture in `build/eco1` |
| `make eco1-bench`, `make eco1-mutants`, `make eco1-frozen-rtl` | the patched testbench through the sign-off command, and the new cases on the frozen RTL, where they must fail |
| `make eco1-check CHECK=name` | one own check on the ECO's layout |
| `make eco1-views-update`, `make eco1-release-notes` | the committed views of release 1.2 and their checksums |
| `make bad-checks` | every own check run on bad inputs, each of which must fail |

Make `build/` a link to a folder outside the checkout if builds should be
kept apart from it.

## Required tools

- `signoff`, the sign-off command. Only its SIGNOFF PASS signs the block off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step that each one runs.
- OpenROAD (pictures), KLayout (GDS merge), Verilator and Python 3.11 with
  pytest. The ASAP7 platform of OpenROAD-flow-scripts is read where it is
  installed (`$FLOW_HOME/platforms/asap7`).

## Own checks

The sign-off command does not measure a few targets, so the project checks them
itself. `scripts/check_floorplan.py` holds the layout to the floorplan and scan
targets and to the reach of the spare cell clusters (specification, section
6.5), `scripts/clock_report.tcl` measures the clock-tree slew, skew and
insertion delay at each corner and mode, `tests/scan/` shifts patterns through
all 16 chains of the routed netlist, `tests/reset/` checks that no control
output is unknown after reset in a four-state simulation,
`scripts/slvt_share.py` counts the SLVT share, `tb/fse_checks.sv` checks on
internal signals when each clock gate closes, on which edge an SRAM write
lands and what `apb_prdata` shows after `apb_presetn`, and
`scripts/views_check.tcl` compares the timing models with the block. On
the layout of ECO 1 the floorplan check also counts the spare cells in use
and requires each used spare flop to be on a scan chain with `scan_en` on
its SE, the scan shift runs through the longer chains, and the reset
simulation runs on the patched RTL. Each
check was seen to fail on bad inputs (`make bad-checks`, run record "Own
checks on bad inputs"). The block is flat, so no timing across a hierarchy
is needed.

## Documents

- `doc/specification.rst`, the specification with its floorplan, clocking and
  timing budgets
- `doc/interface.rst`, the ports and registers, enough to verify from
- `doc/integration.rst`, notes for the chip's top level
- `doc/design_review.rst`, the review findings and what covers each
- `runs/runs.rst`, the runs table, and a record of each run that decided something

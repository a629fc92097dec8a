# Burgundy-FSE, release 1.1

Burgundy-FSE is the front-end skew estimator of an 800G coherent DSP. It taps
the chromatic-dispersion FFT of the neighbouring equalizer, forms three
cross-spectral statistics per bin pair over a window of 16 to 1,024 frames,
fits the phase slope of each, and drives the four 12-bit delay words of the
receiver's fractional-delay filters. It is a flat ASAP7 macro with a core clock
of 1.125 GHz, an APB3 port on its own 100 MHz clock, three product lanes and
nine 128x64 two-port SRAMs. The chip carries two copies.

<img src="doc/fse_layout.png" width="200" alt="Routed layout">

The picture shows the routed block of run S5: the fit engine in the north
band, and from west to east lane 0, lane 2 and lane 1, each beside its column
of three SRAMs. `doc/fse_spares.png` marks the 33 clusters of spare cells in
the placed block.

**Status: release 1.1, not signed off.** The last full sign-off run (S5) passes every check
of the block but one. The general mutant bar catches 25 of 30 where 26 are
needed, and the five survivors change no output of the block. The sign-off
command cannot decide them on this design and its testbench may not reach
inside the block, so the item stands in `signoff/pending` as a fault of the
command, and `make bench-checks` stands in with checks on internal signals
(section "Own checks"). Every own check passes on the layout of S5. The
release run R2 rebuilt release 1.1 from a clean clone of its release commit
b8d0cab with the same views and figures, and ends in SIGNOFF FAIL at the
release bars on that one item. The release notes (`doc/release_notes.rst`) give the hand-off files of releases
1.1 and 1.0 with their checksums, the verdicts and every open item.

Release 1.1 rebuilds the layout of release 1.0 from the same RTL, outline
and pins. It adds 33 clusters of spare cells for metal-only fixes, has every
layout stage estimate and extract with the sign-off's resistances, holds
both clock trees to 60 ps of slew at every pin and corner, and gives the tap
inputs more hold margin (specification, sections 6.5, 7.6 and 8).

The RTL was reopened once after its first freeze (commit af65fd0) for the
loop protection below, and is frozen again at commit 3c06f63, with `LANES`
= 3. The outline is held at the frozen 111.942 x 179.010 um (20,039 um2).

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

The figures come from sign-off run S5 (`make signoff SIGNOFF_ARGS=--record`
on commit 66e2096, built from a clean checkout) and the project's own checks
on the same layout. `runs/` records each run, and `runs/signoff_s5.rst`
compares S5 with S4, the run of release 1.0.

| Target | Specification | Measured (S5) | Status |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 0.889 ns | setup slack +46.9 ps (SS), +169.4 ps (FF) | met |
| Hold at SS and FF, 8 ps uncertainty, func and shift | >= 0 | +17.7 ps SS, +5.2 ps FF (+8.9 ps FF in func) | met |
| Slew, capacitance, port buffers | Liberty and SDC | no violation | met |
| Fit time, last beat to dly_valid | <= 960 cycles | 889 cycles | met |
| Cells (planned about 52,000) | <= 104,000 | 50,855 synthesized, 58,611 placed with 495 spare cells | met |
| Spare cells, register to nearest cluster | <= 29 um (specification) | 33 clusters, 26.43 um | met |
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
| Equivalence and RTL match of the final netlist | proof | pass | met |
| Committed LEF and Liberty equal to the rebuilt ones | equal, Liberty within 1% | pass | met |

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
proves the placed netlist equal to the RTL.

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
| `make signoff` | the layout to GDS, the views, the full sign-off run and every own check |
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
`scripts/views_check.tcl` compares the timing models with the block. Each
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

# Burgundy-FSE, release 1.5

Burgundy-FSE is the front-end skew estimator of an 800G coherent DSP. It taps
the chromatic-dispersion FFT of the neighbouring equalizer, forms three
cross-spectral statistics per bin pair over a window of 16 to 1,024 frames,
fits the phase slope of each, and drives the four 12-bit delay words of the
receiver's fractional-delay filters. It is a flat ASAP7 macro with a core clock
of 1.125 GHz, an APB3 port on its own 100 MHz clock, three product lanes and
nine 128x64 two-port SRAMs. The chip carries two copies. Release 1.3 is its
speed grade at 1.2 GHz for a faster bin of the DSP, release 1.4 its
two-lane derivative with six SRAMs for a second chip, and release 1.5 its
low-power respin, with every SRAM port clocked only when it is used.

<img src="doc/fse_lp_layout.png" width="200" alt="Routed layout of the low-power respin">

The picture shows the routed layout of release 1.5 (runs T9 and S10), the
low-power respin: the fit engine in the north band, the three lanes beside
their SRAM columns, and the SRAM port gates with their leaves and delay
cells marked beside each macro's clock pins. `doc/fse_lanes2_layout.png`
shows the derivative, `doc/fse_1200_layout.png` the speed grade and
`doc/fse_eco1_spares.png` the 33 clusters of spare cells of release 1.2,
with the 35 cells that ECO 1 uses in a second colour.

**Status: releases 1.5 and 1.4 signed off; releases 1.1 to 1.3 not signed
off.** Five layouts are built and signed off, each with its own
configuration: release 1.1 from the frozen RTL and scripts, release 1.2 as
ECO 1 in metal on release 1.1's routed database, release 1.3, the speed
grade `fse_1200`, which is release 1.2's RTL laid out again at a `clk`
period of 0.833 ns in release 1.2's slot, release 1.4, the two-lane
derivative `fse_lanes2`, release 1.2's RTL at `LANES` = 2 in its own
outline, and release 1.5, the low-power respin `fse_lp`, release 1.2's RTL
with gated SRAM clocks in release 1.2's slot. The table below gives the
verdicts of sign-off run S10 (commit b172a67, a clean checkout, `make
signoff SIGNOFF_ARGS=--record`).

| Configuration | Layout | S10 verdict | Open |
|---|---|---|---|
| `signoff/fse.toml` | release 1.1, `build/flow` | SIGNOFF OPEN, 28 passed | general mutant bar, 25 of 30 (the command's) |
| `signoff/fse_eco1.toml` | release 1.2, `build/eco1/flow` | SIGNOFF OPEN, 29 passed | general mutant bar, 25 of 30 (the command's) |
| `signoff/fse_1200.toml` | release 1.3, `build/fse_1200/flow` | SIGNOFF OPEN, 29 passed | general mutant bar, 25 of 30 (the command's) |
| `signoff/fse_lanes2.toml` | release 1.4, `build/fse_lanes2/flow` | SIGNOFF PASS, 29 passed | none |
| `signoff/fse_lp.toml` | release 1.5, `build/fse_lp/flow` | SIGNOFF PASS, 30 passed | none |

Every own check passes on each of the five layouts. In the first three,
every check but the general mutant bar passes. The mutant bar catches 25 of 30 where 26 are
needed, with the same five survivors in each draw. They change no output of
the block, the sign-off command cannot decide them on this design, and its
testbench may not reach inside the block, so the item stands in
`signoff/pending` as a fault of the command for each configuration, and
`make bench-checks` stands in with checks on internal signals (section "Own
checks"). The release run R6 repeated the five configurations at the
release bars from a clean clone of the release commit a62bea5, rebuilt
every view of the five releases with the checksums of the release notes,
and ends in SIGNOFF PASS for the respin (31 passed) and the derivative (30
passed) and in SIGNOFF FAIL on the mutant item alone for releases 1.1 to
1.3 (29, 30 and 30 passed). The derivative's draw passes the bar with 26 of 30 and the
respin's with 28 of 30. The release notes (`doc/release_notes.rst`) give
the hand-off files of releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 with their
checksums, the verdicts and every open item.

The RTL of release 1.1 is frozen at commit 3c06f63, with `LANES` = 3, and
the outline at 111.942 x 179.010 um (20,039 um2). Release 1.1 added 33
clusters of spare cells, has every layout stage estimate and extract with
the sign-off's resistances, and holds both clock trees to 60 ps of slew
(specification, sections 6.5, 7.6 and 8).

## Low-power respin

Release 1.5 recovers power from release 1.2 for the chip's production
stepping: 64.1 mW at the workload instead of 98.1 mW, against a goal of at
most 72 mW, with release 1.2's function, ports, latencies, outline, pins,
grid and clock offset (specification, section 12). Each SRAM port's clock
passes a clock gate of its own in the SRAM wrapper, enabled by the port's
enable, so that it takes 8,192 of the workload's 17,880 edges. The read
register beside each macro has a gate of its own, open in the cycle after
each read and at a first-sweep clear, so that the lane gates close for the
fit. Its sources are release 1.2's with `eco/fse_lp.patch`, which also
gives the internal checks the open cycles of every new gate, and make
applies it to a copy in `build/fse_lp/src`. It has its own design
description, settings (`flow/fse_lp.tcl`, read after the block's) and
sign-off configuration, with a `frozen` table against release 1.2's DEF and
goals on the clock arrivals, and the block's flow scripts build it in
`build/fse_lp`. Its views are committed in `views/fse_lp`.

Each SRAM port gate stands beside its macro's clock pin and hangs on the
register tree through a wire cell, with its delay cells and a leaf below
it. The respin's tree came out 16 ps shorter than release 1.2's, so one
delay cell at the root keeps the mean insertion within 4.8 ps of release
1.2's. The run record "Low-power respin, netlist N9, layouts L1 to L4 and
sign-off run T9" gives the power breakdown of release 1.2 that chose the
changes, the trials and the figures against release 1.2, and section
"Review of the low-power respin" of the design review the faults that the
review found and what covers each.

## Two-lane derivative

Release 1.4 takes the estimator at the size that the requirements first
planned: two lanes and six SRAMs, every group of bin pairs with about W/2
additions a window, at the block's clock and port budgets (specification,
section 11). Its sources are release 1.2's with `eco/fse_lanes2.patch`,
which sets the default of `LANES` to 2 in the RTL and in the internal
checks and makes the vector generator lane-aware. The patched model writes
every case of release 1.2 at two lanes into `tests/cases_lanes2`. The
derivative has its own design description, settings (`flow/fse_lanes2.tcl`,
read after the block's), contact plan (`signoff/fse_lanes2_contacts.toml`,
written from its DEF) and sign-off configuration, and the block's flow
scripts build it in `build/fse_lanes2`. Its views are committed in
`views/fse_lanes2`.

The outline, 101.304 x 162.000 um, follows from the two-lane netlist at
53%. The six SRAMs stand in three columns of two at the chip's contact
pitch of 32.4 um, by lane and statistic, which leaves an 80 um north band
for the fit engine, and a column of the chip's contacts stands over each.
The 324 tap pins span 93.3 um at the minimum pitch. The run record
"Two-lane derivative, netlist N8, layouts F1 to F3 and sign-off run T7"
gives the trials, the comparison with two columns of three and the figures
against release 1.2, and section "Review of the two-lane derivative" of the
design review the faults that the review found and what covers each.

## Speed grade 1200

Release 1.3 runs `clk` at 0.833 ns, with the tap budget at 542 ps and the
delay-word budget at 375 ps, their share of the shorter cycle, and keeps
every other target of the block (specification, section 10). Its RTL,
testbench and vectors are release 1.2's, the frozen sources with the patch
of ECO 1, so the count of terms is ordinary logic. It has its own
constraints (`constraints/fse_1200_func.sdc`, `constraints/fse_1200_shift.sdc`),
design description (`build/fse_1200/design.json`, written by
`scripts/grade_design.py`) and layout settings (`flow/fse_1200.tcl`, read
after the block's), and the block's flow scripts build it in
`build/fse_1200`. Its views are committed in `views/fse_1200`.

What the chip sees of the block is release 1.2's: the outline, pin shapes
and pin order, the M8, V8 and M9 grid (held by the `frozen` table against
release 1.2's DEF), the abstract `fse.lef` (the same file), the SRAM places
and the clock offset (the mean `clk` insertion within 10 ps of release 1.2's,
held by the clock report and two goals). The trial synthesis at 0.833 ns
added 0.15% of area, and the first layout met every timing item, with SLVT
on 0.5% of the cells. The run record "Speed grade 1200, netlist N7, layout
K1 and sign-off run T6" compares the grade with release 1.2 path class by
path class, and section "Review of speed grade 1200" of the design review
gives the faults that the review found and what covers each.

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

The figures are those of sign-off run S10 (`make signoff
SIGNOFF_ARGS=--record` on commit b172a67, built from a clean checkout), from
the sign-off command and the project's own checks on each layout. They
equal those of S9 for releases 1.2 to 1.4 and those of run T9 in the
working checkout for release 1.5. `runs/` records each run,
`runs/fse_lp.rst` the respin, `runs/fse_lanes2.rst` the derivative,
`runs/fse_1200.rst` the grade and `runs/eco1.rst` ECO 1.

| Target | Specification | Release 1.5 (`fse_lp`) | Release 1.4 (`fse_lanes2`) | Release 1.3 (`fse_1200`) | Release 1.2 (`fse_eco1`) | Status |
|---|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 0.889 ns (1.5, 1.4, 1.2), 0.833 ns (1.3) | setup +46.5 ps (SS), +168.3 ps (FF) | +71.2 ps (SS), +179.3 ps (FF) | +18.8 ps (SS), +146.3 ps (FF) | +47.2 ps (SS), +169.6 ps (FF) | met |
| Tap budget, delay-word budget | 578 / 400 ps (1.5, 1.4, 1.2), 542 / 375 ps (1.3) | worst path a tap input | worst path a tap input | worst path a tap input | worst path a tap input | met |
| Hold at SS and FF, 8 ps uncertainty, func and shift | >= 0 | +33.5 ps SS, +7.3 ps FF | +34.5 ps SS, +8.5 ps FF | +25.8 ps SS, +8.6 ps FF | +18.1 ps SS, +5.1 ps FF | met |
| Clock-gating checks of the gates' enables, SS and FF, both modes | >= 0 | new gates +196.7 ps setup SS, +75.8 ps hold FF | pass | pass | pass | met |
| Power at the workload, TT | <= 72.0 mW (1.5) | 64.07 mW, leakage 1.17 mW | 67.6 mW, leakage 0.78 mW | 103.2 mW, leakage 1.17 mW | 98.08 mW, leakage 1.17 mW | met (1.5), recorded |
| Slew, capacitance, port buffers | Liberty and SDC | no violation | no violation | no violation | no violation | met |
| Fit time, last beat to dly_valid | <= 960 cycles | 889 cycles | 889 cycles | 889 cycles | 889 cycles | met |
| Cells (planned about 52,000) | <= 104,000 | 51,073 synthesized, 58,777 final | 41,855 synthesized, 47,595 placed, six SRAMs | 51,122 synthesized, 58,785 placed | 50,819 synthesized, 58,611 placed | met |
| Spare cells, register to nearest cluster | <= 29 um (1.5, 1.4, 1.2), 28.5 um (1.3) | 33 clusters, 26.5 um | 31 clusters, 26.8 um | 33 clusters, 26.6 um | 33 clusters, 26.4 um | met |
| Outline, 1.6 tall to 1 wide, 53% starting utilization | 16,250 to 16,600 um2 (1.4), 19,900 to 20,040 um2 | 111.942 x 179.010 um, 54.5% | 101.304 x 162.000 um (16,411 um2), 53.0% | 111.942 x 179.010 um (20,039 um2), 54.5% | the same outline, 54.4% | met |
| Slot of release 1.2 (1.3 and 1.5) | unchanged (`frozen`), SRAM places held | unchanged, abstract the same file, nine SRAMs in place | — | unchanged, abstract the same file | — | met |
| Clock offset, mean `clk` insertion SS / FF | 1.4: its own; 1.3 and 1.5: within 10 ps of 1.2 | 295.0 / 173.9 ps | 251.3 / 144.3 ps | 289.9 / 172.3 ps | 290.2 / 171.5 ps | met |
| SLVT share | <= 35% | 0.1% (81 of 58,777) | 0.03% (14 of 47,595 cells) | 0.5% (272 of 58,785) | 0.4% (238 of 58,611) | met |
| Pins on tracks, at least 0.288 um apart | every edge (1.4) | south 0.192 um | west 0.288, south 0.288 um, west span 93.3 um | south 0.192 um | south 0.192 um | met (1.4), open (1.1 to 1.3, 1.5) |
| Signals on M1 to M7, grid on M8 and M9 | | routing check passes | routing check passes | routing check passes | routing check passes | met |
| Static IR drop, fed at the chip's contact plan | <= 2% (14 mV) | 0.46% VDD, 0.42% VSS | 0.58% VDD, 0.51% VSS | 0.53% VDD, 0.46% VSS | 0.52% VDD, 0.47% VSS | met, estimate |
| Port registers against the mean clock arrival | <= 30 ps | 11.4 ps | 6.5 ps | 11.9 ps | 13.1 ps | met |
| Clock slew at every tree pin, every corner and mode | <= 60 ps | 56.7 ps (SS) | 53.3 ps (SS) | 54.4 ps (SS) | 53.8 ps (SS) | met |
| Register clock skew at SS | 20 ps (the tree's aim) | 27.9 ps | 15.6 ps | 20.6 ps | 21.6 ps | met (1.4), missed, no limit |
| DRC, LVS, routing | no violation | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | the same | the same | met |
| Testbench on RTL and both netlists, coverage | all runs pass, >= 90% | pass on release 1.2's vectors, 99.4% lines, 98.6% branches | pass on the two-lane vectors, 99.4%, 98.6% | pass at 0.833 ns, 99.4%, 98.6% | pass, 99.4%, 98.6% | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 26 of 30, 18 of 20 | 25 of 30, 19 of 20 | 25 of 30, 19 of 20 | met (1.5, 1.4), open (command) |
| Equivalence and RTL match of the final netlist | proof | pass, against the respin's RTL | pass, against the derivative's RTL | pass | pass, against the patched RTL | met |
| Committed LEF and Liberty equal to the rebuilt ones | equal, Liberty within 1% | pass (`views/fse_lp`) | pass (`views/fse_lanes2`) | pass (`views/fse_1200`) | pass (`views/eco1`) | met |

No timing exception covers a tap, fit-loop, SRAM or clock-gate path in any
configuration (`make exceptions-report`, specification, section 8.1), and
neither the speed grade nor the respin adds an exception.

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
mutants, and the new cases on the frozen RTL, where they must fail. It
runs the speed grade's `lock`, `design` and `bench` items, so the patched
testbench runs at 0.833 ns. Last, it applies the derivative's patch, checks
the two-lane vectors against a fresh run of the patched model, and runs the
derivative's `lock`, `design` and `bench` items on its two-lane RTL, and
the respin's `lock`, `design` and `bench` items on its patched RTL. A dry
run of CI in a fresh clone with an empty home folder took 21 min 20 s
(commit a62bea5, beside the release run R6).

CI leaves to `make signoff` everything after global placement of release
1.1: routing, ECO 1's layout, the synthesis and layout of the grade, the
derivative and the respin, every timing, layout, power, DRC and LVS item of
the sign-off command on the five layouts, the coverage and mutants of the
grade, the derivative and the respin, the `frozen` tables and goals of the
grade and the respin, the derivative's model tests and proof, the
internal checks of the respin's gates (`make fse_lp-check
CHECK=bench-checks`), and the own checks on the routed layouts (floorplan
check of the grade, the derivative and the respin, clock report, scan
shift, reset simulation, SLVT share, views check, exceptions report and the
derivative's SRAM count). `make fse_lp-gate-copies` and `make bad-checks`
run outside both.

The other targets are listed below.

| Target | Result |
|---|---|
| `make model`, `make cases` | model tests, test vectors written again |
| `make bench`, `make mutants`, `make coverage` | testbench runs through the sign-off command |
| `make bench-checks` | every testbench run with the checks on internal signals |
| `make synth`, `make equiv` | synthesis into `build/synth/` and its proof against the RTL |
| `make place`, `make route`, `make eco`, `make final`, `make gds` | layout stages into `build/flow/`, each restarted when its inputs' content changes |
| `make views`, `make views-update`, `make views-check` | hand-off views in `build/views/`, the committed views in `views/` written again, the timing models checked against the block |
| `make release-notes` | checksums of the views of release 1.1 in `doc/release_checksums_1_1.rst` |
| `make signoff` | release 1.1, ECO 1, the speed grade, the derivative and the respin to GDS and views, the sign-off run of each configuration and every own check on each layout. `make signoff-fse`, `signoff-eco1`, `signoff-fse_1200`, `signoff-fse_lanes2` and `signoff-fse_lp` run one configuration |
| `make power-groups POWER_LEVEL=build/signoff/NAME` | the sign-off's instance power of one configuration by SRAM, unit, clock tree, gates and other cells, with the clock edges of each SRAM port |
| `make path-classes`, `make exceptions-report` | the worst setup and hold of each class of paths, and the endpoints that each timing exception covers |
| `make eco1-src`, `make eco1-synth`, `make eco1-equiv` | the patched sources in `build/eco1/src`, their synthesis and its proof |
| `make eco1`, `make eco1-gds`, `make eco1-views`, `make eco1-picture` | ECO 1 on the routed 1.1 database, its GDS, views and picture in `build/eco1` |
| `make eco1-bench`, `make eco1-mutants`, `make eco1-frozen-rtl` | the patched testbench through the sign-off command, and the new cases on the frozen RTL, where they must fail |
| `make eco1-check CHECK=name` | one own check on the ECO's layout |
| `make eco1-views-update`, `make eco1-release-notes` | the committed views of release 1.2 and their checksums |
| `make fse_1200-synth`, `make fse_1200-equiv` | the speed grade's synthesis at 0.833 ns into `build/fse_1200/synth` and its proof against the RTL |
| `make fse_1200-place`, `make fse_1200`, `make fse_1200-gds`, `make fse_1200-views`, `make fse_1200-picture` | the grade's layout stages, GDS, views and picture in `build/fse_1200` |
| `make fse_1200-bench` | the grade's `lock`, `design` and `bench` items |
| `make fse_1200-check CHECK=name` | one own check on the grade's layout |
| `make fse_1200-views-update`, `make fse_1200-release-notes` | the committed views of release 1.3 and their checksums |
| `make fse_lanes2-src`, `make fse_lanes2-cases`, `make fse_lanes2-cases-check`, `make fse_lanes2-model` | the derivative's patched sources in `build/fse_lanes2/src`, its vectors written again or checked, its model tests |
| `make fse_lanes2-synth`, `make fse_lanes2-equiv` | the derivative's synthesis at two lanes into `build/fse_lanes2/synth` and its proof against its RTL |
| `make fse_lanes2-place`, `make fse_lanes2`, `make fse_lanes2-gds`, `make fse_lanes2-views`, `make fse_lanes2-picture` | the derivative's layout stages, GDS, views and picture in `build/fse_lanes2` |
| `make fse_lanes2-compare` | the three-column and two-column floorplans at their first global placement |
| `make fse_lanes2-contacts` | the derivative's contact plan written again from its DEF |
| `make fse_lanes2-bench`, `make fse_lanes2-mutants`, `make fse_lanes2-check CHECK=name` | the derivative's testbench and mutants through the sign-off command, one own check on its layout |
| `make fse_lanes2-views-update`, `make fse_lanes2-release-notes` | the committed views of release 1.4 and their checksums |
| `make fse_lp-src`, `make fse_lp-synth`, `make fse_lp-equiv` | the respin's patched sources in `build/fse_lp/src`, its synthesis and its proof against its RTL |
| `make fse_lp-place`, `make fse_lp`, `make fse_lp-gds`, `make fse_lp-views`, `make doc/fse_lp_layout.png` | the respin's layout stages, GDS, views and picture with the port gates marked in `build/fse_lp` |
| `make fse_lp-bench`, `make fse_lp-mutants`, `make fse_lp-check CHECK=name` | the respin's testbench and mutants through the sign-off command, one own check on its layout |
| `make fse_lp-gate-copies` | the internal checks of the new gates on five hand-made copies of the RTL, each of which must fail |
| `make fse_lp-views-update`, `make fse_lp-release-notes` | the committed views of release 1.5 and their checksums |
| `make bad-checks` | every own check run on bad inputs, each of which must fail |

Make `build/` a link to a folder outside the checkout if builds should be
kept apart from it.

## Required tools

- `signoff`, the sign-off command. Only its SIGNOFF PASS signs the block off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step that each one runs.
- OpenROAD (pictures), ImageMagick (the README's picture), KLayout (GDS
  merge), Verilator and Python 3.11 with pytest. The ASAP7 platform of OpenROAD-flow-scripts is read where it is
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
simulation runs on the patched RTL. On the speed grade the clock report
also holds the mean `clk` insertion within 10 ps of release 1.2's, and
the floorplan check holds the grade's spare reach of 28.5 um. On the
derivative the floorplan check takes the SRAM columns by lane and
statistic, the regions and the column pitch from its settings and holds
every pin edge to the minimum pitch and the west pins to their span, and
`make fse_lanes2-srams` counts six SRAMs in its RTL, synthesized netlist
and final netlist. On the respin the floorplan check holds the nine SRAM
places to release 1.2's DEF, the clock report holds the mean `clk`
insertion within 10 ps of release 1.2's, the reset simulation watches every
SRAM clock pin, and the respin's copy of `tb/fse_checks.sv` holds each SRAM
port to one clock edge in every enabled cycle and none in any other, each
read register to the cycles after a read or a first-sweep clear, and the
lane gates closed from the last beat's write to `dly_valid`.
`scripts/exception_endpoints.tcl` lists the endpoints that each timing
exception covers, in each mode, and fails where one is a tap, fit-loop,
SRAM or clock-gate endpoint. Each check was seen to fail on bad inputs (`make bad-checks`, run record "Own
checks on bad inputs"). The block is flat, so no timing across a hierarchy
is needed.

## Documents

- `doc/specification.rst`, the specification with its floorplan, clocking and
  timing budgets
- `doc/interface.rst`, the ports and registers, enough to verify from
- `doc/integration.rst`, notes for the chip's top level
- `doc/design_review.rst`, the review findings and what covers each
- `doc/release_notes.rst`, the releases with their hand-off files,
  checksums, verdicts and open items
- `runs/runs.rst`, the runs table, and a record of each run that decided something

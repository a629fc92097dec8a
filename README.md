# Burgundy-FSE

Burgundy-FSE is the front-end skew estimator of an 800G coherent DSP. It taps
the chromatic-dispersion FFT of the neighbouring equalizer, forms three
cross-spectral statistics per bin pair over a window of 16 to 1,024 frames,
fits the phase slope of each, and drives the four 12-bit delay words of the
receiver's fractional-delay filters. It is a flat ASAP7 macro with a core clock
of 1.125 GHz, an APB3 port on its own 100 MHz clock, three product lanes and
nine 128x64 two-port SRAMs. The chip carries two copies.

<img src="doc/fse_layout.png" width="200" alt="Routed layout">

The picture shows the routed block of run S3: the fit engine in the north
band, and from west to east lane 0, lane 2 and lane 1, each beside its column
of three SRAMs.

**Status: not signed off.** The last full sign-off run (S3) ends in SIGNOFF
FAIL on two open items, the general mutant bar and the static IR drop with
the bump feed points. Both stand in `signoff/pending` with their figures and
causes, and in the table below.

The RTL is frozen at commit af65fd0, with `LANES` = 3. The frozen outline is
111.942 um wide and 179.010 um tall (20,039 um2).

## Targets and results

The figures come from sign-off run S3 (`signoff run signoff/fse.toml
--record` on commit eab7125, built from a clean checkout) and the project's
own checks on the same layout. `runs/` records each run.

| Target | Specification | Measured (S3) | Status |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 0.889 ns | setup slack +36.2 ps (SS), +161.2 ps (FF) | met |
| Hold at SS and FF, 8 ps uncertainty, func and shift | >= 0 | +28.1 ps SS, +7.2 ps FF | met |
| Slew, capacitance, port buffers | Liberty and SDC | no violation | met |
| Fit time, last beat to dly_valid | <= 960 cycles | 889 cycles | met |
| Cells (planned about 52,000) | <= 104,000 | 48,622 synthesized, 55,839 placed | met |
| SLVT share | <= 35% | 0.3% | met |
| Outline, 1.6 tall to 1 wide, 53% starting utilization | | 111.942 x 179.010 um, 53.5% at the floorplan | met |
| Signals on M1 to M7, grid on M8 and M9 | | routing check passes | met |
| Static IR drop, SRAMs at 2.0 mW, fed on the M9 straps at a 50 um pitch | <= 2% | 3.46% VDD, 4.26% VSS | open |
| Port registers against the mean clock arrival | <= 30 ps | 25.5 ps | met |
| Clock slew at register pins, typical | <= 60 ps | 40.9 ps | met |
| DRC, LVS, routing | no violation | 0 router violations, DRC and LVS pass | met |
| Testbench on RTL and both netlists, coverage | all runs pass, >= 90% | pass | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 80% (24 of 30), 80% (16 of 20) | open |
| Equivalence and RTL match of the final netlist | proof | pass | met |

The SRAMs have a typical timing view only, so every path through them is an
estimate, as are power and IR drop, which count each SRAM at its Liberty
power plus 2.0 mW.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the model's tests, checks the committed test vectors against a fresh
run of the model, runs the testbench with its coverage and mutants through the
sign-off command, synthesizes the RTL, places it, holds the placed design to the
floorplan and scan targets, runs the sign-off command's early constraint check
on the placed DEF, and proves the placed netlist equal to the RTL.

The other targets are listed below.

| Target | Result |
|---|---|
| `make model` | model tests |
| `make bench`, `make mutants`, `make coverage` | testbench runs through the sign-off command |
| `make synth`, `make equiv` | synthesis into `build/synth/` and its proof against the RTL |
| `make place`, `make route`, `make final`, `make gds` | layout stages into `build/flow/`, each restarted when its inputs' content changes |
| `make views` | hand-off views in `build/views/`: LEF, Liberty and SPEF per corner, netlist, SDC per mode, GDS |
| `make signoff` | the layout to GDS, the full sign-off run and every own check |

Make `build/` a link to a folder outside the checkout if builds should be
kept apart from it.

## Required tools

- `signoff`, the sign-off command. Only its SIGNOFF PASS signs the block off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step that each one runs.
- OpenROAD (pictures and hand-off views), KLayout (GDS merge), Verilator and
  Python 3.11 with pytest. The ASAP7 platform of OpenROAD-flow-scripts is read
  where it is installed (`$FLOW_HOME/platforms/asap7`).

## Own checks

The sign-off command does not measure a few targets, so the project checks them
itself. `scripts/check_floorplan.py` holds the layout to the floorplan and scan
targets, `scripts/clock_report.tcl` measures the clock-tree slew, skew and
insertion delay at each corner and mode, `tests/scan/` shifts patterns through
all 16 chains of the routed netlist, `tests/reset/` checks that no control
output is unknown after reset in a four-state simulation, and
`scripts/slvt_share.py` counts the SLVT share. The block is flat, so no timing
across a hierarchy is needed.

## Documents

- `doc/specification.rst`, the specification with its floorplan, clocking and
  timing budgets
- `doc/interface.rst`, the ports and registers, enough to verify from
- `doc/integration.rst`, notes for the chip's top level
- `doc/design_review.rst`, the review findings and what covers each
- `runs/runs.rst`, the runs table, and a record of each run that decided something

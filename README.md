# Burgundy-FSE

Burgundy-FSE is the front-end skew estimator of an 800G coherent DSP. It taps
the chromatic-dispersion FFT of the neighbouring equalizer, forms three
cross-spectral statistics per bin pair over a window of 16 to 1,024 frames,
fits the phase slope of each, and drives the four 12-bit delay words of the
receiver's fractional-delay filters. It is a flat ASAP7 macro with a core clock
of 1.125 GHz, an APB3 port on its own 100 MHz clock, three product lanes and
nine 128x64 two-port SRAMs. The chip carries two copies.

<img src="doc/fse_layout.png" width="200" alt="Routed layout">

The picture shows the routed block of run S2: the fit engine in the north
band, and from west to east lane 0, lane 2 and lane 1, each beside its column
of three SRAMs.

**Status: not signed off.** The last full sign-off run (S2) ends in SIGNOFF
FAIL. Every open item is listed in `signoff/pending` with its figure and cause,
and in the table below.

## Targets and results

The figures come from sign-off run S2 (`signoff run signoff/fse.toml` on
commit af65fd0, built from a clean checkout) and the project's own checks on
the same layout, unless the table names another run. `runs/` records each run.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 0.889 ns | setup slack +99.7 ps (func, SS) | met |
| Hold at SS and FF, 8 ps uncertainty, func | >= 0 | +17.8 ps SS, +3.9 ps FF | met |
| Hold in scan shift | >= 0 | -74.0 ps SS, -48.6 ps FF (16 scan-in paths) | open |
| Slew, capacitance, port buffers | Liberty and SDC | 92 pins over the slew limit, 93 ports without a buffer | open |
| Fit time, last beat to dly_valid | <= 960 cycles | 889 cycles | met |
| Cells (planned about 52,000) | <= 104,000 | 48,622 synthesized, 55,857 placed | met |
| SLVT share | <= 35% | 0.4% | met |
| Outline, 1.6 tall to 1 wide, 53% starting utilization | | 111.942 x 179.010 um, 53.0% at the floorplan | met |
| Signals on M1 to M7, grid on M8 and M9 | | routing check passes | met |
| Static IR drop, SRAMs at 2.0 mW | <= 2% | 0.71% fed at the M9 pins; the bump feed points are not yet configured | open |
| Port registers against the mean clock arrival | <= 30 ps | 16.2 ps | met |
| Clock slew at register pins, typical | <= 60 ps | 38.6 ps | met |
| DRC, LVS, routing | no violation | 0 router violations, DRC and LVS pass | met |
| Coverage of lines and branches | >= 90% | passes | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 70% and 65% | open |
| RTL matches the final netlist | proof or random cycles | passes once the loop filter's merged carry rows are listed as retimed (rtl check rerun on the S2 layout) | met |

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the model's tests, checks the committed test vectors against a fresh
run of the model, runs the testbench with its mutants through the sign-off
command, synthesizes the RTL, places it, holds the placed design to the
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

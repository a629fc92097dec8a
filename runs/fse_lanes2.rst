=====================================================================
Two-lane derivative, netlist N8, layouts F1 to F3 and sign-off run T7
=====================================================================

The two-lane derivative ``fse_lanes2`` is release 1.2 at ``LANES`` = 2 with
six SRAMs in an outline of its own (specification, section 11). Netlist N8
is the derivative's RTL, release 1.2's sources with ``eco/fse_lanes2.patch``,
synthesized under the block's constraints. Layouts F1 to F3 are N8 taken
through the block's flow with the derivative's settings
(``flow/fse_lanes2.tcl``) at three stages of those settings, 4 threads on
CPUs 0 to 7, in a working checkout. F0 is the two-column arrangement placed
once for comparison. Run T7 is the sign-off of F3's layout with
``signoff/fse_lanes2.toml`` and every own check, in the same checkout, at
commit a37eb61 with the documents not yet written.

1 Sources, testbench and vectors
================================

The patch sets the default of ``LANES`` to 2 in ``rtl/fse.sv`` and in the
internal checks (``tb/fse_checks.sv``), and makes the vector generator and
the model's tests lane-aware. The locked testbench runs unchanged. The
generator's check of the two-lane folder passes, and fails on a copy with
one line of ``peak45/expect.hex`` changed::

   make fse_lanes2-cases-check
   .../tests/cases_lanes2: PASS

   differs: peak45/expect.hex from line 5
   /tmp/l2bad: FAIL

Run from the same patched generator with its default lane count set back to
3, it writes a folder identical to release 1.2's 88 files, which the patched
model's tests also check (165 tests pass). The internal checks pass on all
12 runs of the derivative's design description on its RTL, and each counts
the clock edges of six SRAMs: the workload run gives 214,560 edges over
17,880 cycles, two pins of six SRAMs on every cycle. The fit takes 889
cycles in every window of the workload, as in release 1.2.

2 Trial synthesis
=================

N8 is compared below with N6, release 1.2's netlist at the same period.
Synthesis reports its worst slack at the sign-off's derate of 1.05 on
estimated wires and ideal clocks.

=============================================  ==================  ==================
Figure                                         N6 (three lanes)    N8 (two lanes)
=============================================  ==================  ==================
Cells / registers                              50,828 / 14,116     41,861 / 11,950
Standard-cell area at the floorplan            8,037 µm²           6,710.1 µm²
SRAMs                                          9, 2,528.1 µm²      6, 1,685.4 µm²
Worst slack in synthesis                       +68.7 ps            +83.0 ps
Cells in LVT / RVT / SLVT                      7.3 / 92.2 / 0.5%   7.3 / 92.0 / 0.6%
Netlist SHA-256 prefix                         ``f3e45a2e46f4``    ``3c32f1b0594c``
=============================================  ==================  ==================

The fit engine holds 6,993 of N8's 11,950 registers. The outline follows
from N8 by the rule of the specification, section 6.1: 8,395.5 µm² at 53%
gives a die 101.25 µm wide, one site more (101.304 µm) closes the east column
on the pin grid, and the height is 162.0 µm (16,411 µm²).

3 Layouts F1 to F3
==================

Each layout was judged at placement and global route, from the worst paths
by class (``make path-classes``), the fill of each region as the placer
reports it, the congestion report and the placed picture.

F1 had the columns by lane and statistic at the contact pitch and a Stokes
region whose gates were those that its registers alone reach. Its lane 0
region was filled to 98% at global placement (lane 1 83%, Stokes 41%), and
global routing ended with two congested edges on M6 at the middle column's
pin edge, near y = 70 µm. The nets there were the SXY partial-product rows
of lane 1, made in the lane's region from its bin values and carried across
the middle column to their registers. The flow went on to the router, which
cleared them (F1 routed with +69.5 ps and no violation), and the global-route
stage now stops on any congested edge.

F2 put every gate that feeds only Stokes registers into the Stokes region,
so that the 80 bits of each lane's bin values cross the column instead.
Global routing had no congested edge, and the Stokes region took 676 µm² of
cells (489 in F1). The worst setup at placement fell from +75.9 to +39.6 ps
on ``tap_frame_start``: its flop, whose loads spread over both lanes, was
placed 49.6 µm from the west edge, and the tap input's buffer drove the rest
of the wire with 157 ps of slew.

F3 adds a region for the flops behind the tap inputs, the tap strip along
the west pin span. The 322 flops take 23% of it, and the tap input recovered.

==========================  ==========  ==========  ==========
Stage, setup SS / hold FF   F1          F2          F3
==========================  ==========  ==========  ==========
Placement                   +75.9       +39.6       +84.5
Clock tree                  +51.9/8.6   +11.7/8.1   +61.1/6.8
Global route                +62.2/11.8  +22.7/9.6   +62.3/8.5
Congested gcell edges       2           0           0
Final                       +69.5/11.6  not routed  +70.7/8.3
==========================  ==========  ==========  ==========

At F3's first global placement the placer reports the fill below, which
counts the buffer strips and halos as blocked. The lane regions hold about
65 points more than the block's 45% (design review, row L7), and the fit
band's edge was left where the specification puts it, since every class of
path kept over 60 ps after routing and the floorplan check's buffer strips
held at 50% or less.

=================  ===========  ========
Region             Cells        Fill
=================  ===========  ========
Lane 0             1,184 µm²    89.9%
Lane 1             1,183 µm²    76.0%
Stokes             880 µm²      56.5%
Tap strip          127 µm²      23.1%
Outside regions    5,429 µm²    66.8%
=================  ===========  ========

4 Two columns against three
===========================

F0 places the six SRAMs in two columns of three, one a lane as in the
block (``flow/fse_lanes2_two_columns.tcl``), which leaves a north band of
47 µm. With lane regions its global placement stops (GPL-0301): the cells
outside the regions fill 101.7% of the fit band and the strip below the
stack. Without regions it places, and ``make fse_lanes2-compare`` gives both
arrangements at their first global placement, before any repair, with a
trial global route.

======================================  ==================  ==================
Figure                                  Three columns (F3)  Two columns (F0)
======================================  ==================  ==================
Fill outside the lane regions           66.8%               66.9% (no regions)
Congested gcell edges, trial route      0                   90
Worst setup by class, before repair:
  separation                            +67.1 ps            -179.5 ps
  products                              +77.4 ps            -51.2 ps
  accumulation                          +14.4 ps            -162.4 ps
  fit accumulators                      -338.4 ps           -152.0 ps
  solver                                -150.8 ps           -150.9 ps
======================================  ==================  ==================

The fit classes are unrepaired high-fanout nets in both and recover in the
repair. The lanes of F0 spread over the die without regions, and its routing
overflows. Three columns were kept.

5 Sign-off run T7
=================

T7 ran ``make signoff-fse_lanes2`` on F3 in 14 minutes::

   SIGNOFF FAIL fse_lanes2 (not signed off): 29 passed; failed: record;
   not applicable: frozen, antenna, levels, faults
   PASS  check-floorplan
   PASS  clock-report
   PASS  scan-shift
   PASS  reset-x
   PASS  slvt-share
   PASS  bench-checks
   PASS  views-check
   PASS  exceptions-report
   PASS  fse_lanes2-srams

The record item fails because ``runs/signoff.csv`` had no row for the
derivative before a run with ``--record``. The mutant item passes with 26 of
30 mutants killed (86.7%) and 18 of 20 control mutants (90%). Its survivors
are 8, 13 and 14, of the same kind as the block's undecided survivors
(``signoff/pending``), 15, the write clock of one SRAM inverted, which the
port-level bench cannot see, and control mutants 92 and 98 of the fit
accumulators. No test was added for them in this run. The own check of the
SRAM count reads::

   SRAMs: RTL 6 (214560 clock edges of two pins over 17880 cycles), synthesized 6, final 6
   PASS srams: 6 in each

6 Against release 1.2
=====================

The table compares T7 with release 1.2 in run S8. Slacks and power are the
sign-off's, clock figures the clock report's.

=============================================  ==================  ==================
Figure                                         Release 1.2, S8     Derivative, T7
=============================================  ==================  ==================
Cells synthesized / placed                     50,819 / 58,611     41,855 / 47,595
Cell area after routing, SRAMs apart           9,739 µm²           8,094 µm²
Die, utilization after routing                 20,039 µm², 63.7%   16,411 µm², 62.2%
Setup, func SS / shift SS                      +47.2 / +555.9 ps   +71.2 / +550.6 ps
Hold, func FF / shift FF                       +5.1 / +5.1 ps      +8.5 / +8.5 ps
Mean ``clk`` insertion, SS / FF                290.2 / 171.5 ps    251.3 / 144.3 ps
Register skew at SS                            21.6 ps             15.6 ps
Largest clock-tree slew at SS                  53.8 ps             53.3 ps
SRAM clock pins from the mean, SS              -5.7 to +7.0 ps     -1.6 to +14.8 ps
Static IR drop, VDD / VSS                      0.52% / 0.46%       0.58% / 0.51%
Power at the workload, TT                      98.1 mW             67.6 mW
of which the SRAMs                             73.7 mW             49.1 mW
Leakage                                        1.17 mW             0.78 mW
SLVT share                                     0.5%                0.03% (14 cells)
Wire length                                    305,272 µm          233,729 µm
Fit time in the workload                       889 cycles          889 cycles
=============================================  ==================  ==================

The worst path of each class on F3, from ``make path-classes`` on the final
layout (the router's timer, within 3 ps of the sign-off's):

=====================  ==============  ===============
Class                  Setup SS (ps)   Hold FF (ps)
=====================  ==============  ===============
tap inputs             +68.5           +24.1
``tap_grp`` outputs    +99.4           +38.2
``dly_`` outputs       +125.8          +41.4
SRAM read              +512.8          +172.5
SRAM write             +304.9          +21.0
separation             +72.8           +15.9
products               +156.4          +13.8
accumulation           +105.0          +13.1
CORDIC                 +142.8          +12.0
fit accumulators       +74.4           +10.6
solver                 +103.9          +12.8
loop filter            +107.9          +14.2
APB and registers      +120.4          +9.0
=====================  ==============  ===============

7 SRAM clock pins
=================

The clock report now follows each SRAM clock pin back to the tree net that
it shares and splits its offset into the branch point's and the branch's
own delay. The latest pin of F3 at SS is lane 0's YIQ SRAM, +14.8 ps::

   macro g_lane[0].u_accum.g_stat[1].u_sram.u_macro/rclk 266.1 ps, +14.8 from the mean
         branch of 2 cells from sram_clock_delay_1_0/A at -50.0 ps from the mean, 64.8 ps in the branch

Its leaf hangs on a tree net 50 ps ahead of the mean through the wire cell
alone. The flow accepts a leaf with one cell in its chain up to 15 ps after
the mean (``sram_clock_tolerance``) before it moves the leaf up the tree, so
a spread of up to +15 ps is the flow's rule, not a fault of extraction. The
same report on the grade's layout of S8 at SS gives -6.5 to +19.0 ps, and
its latest pins (lane 2's SXY and lane 1's YIQ SRAMs) hang on tree nets 72
to 82 ps ahead of the mean through a wire cell and one delay cell, with 91
to 100 ps in the branch. On the grade's placed tree (``7_cts.odb``,
estimated wires) the same pins already stood +17.3 and +18.1 ps late, so
the offset comes from the tree stage's one-cell chains at its 15 ps
tolerance and from the later repairs that moved the registers' mean, not
from the routed wires.

8 Not checked
=============

- The two-column arrangement was compared at its first global placement
  only, since its placement stage needs lane regions (section 4).
- Survivor 15 and the control survivors 92 and 98 got no new test.
- The IR drop counts each SRAM at its typical Liberty power plus 2.0 mW,
  as in the block, and the SRAMs have a typical view only.

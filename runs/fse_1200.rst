===========================================================
Speed grade 1200, netlist N7, layout K1 and sign-off run T6
===========================================================

The speed grade is release 1.2 closed at a ``clk`` period of 0.833 ns in
release 1.2's slot (specification, section 10). Netlist N7 is the RTL of
release 1.2, the frozen sources with ``eco/eco1.patch``, synthesized under
``constraints/fse_1200_func.sdc``. Layout K1 is N7 taken through the flow of
release 1.1 with the grade's settings (``flow/fse_1200.tcl``), 4 threads on
CPUs 4 to 7, in a working checkout. Run T6 is the sign-off of K1's layout
with ``signoff/fse_1200.toml`` and every own check, in the same checkout.
K1 closed at the first attempt, so no second layout was built.

1 Sources, testbench and vectors
================================

The grade runs release 1.2's testbench and vectors unchanged. The table
gives their SHA-256 prefixes at commit 28b857f, from which S8 built the
grade, and at release 1.2's commit 6a602c6, after ``make eco1-src`` applied
the patch. The vectors are the 88 files of ``tests/cases`` in the patched
copy, hashed in name order.

=====================================  ======================  ======================
File                                   Release 1.2             Grade (28b857f)
=====================================  ======================  ======================
``tb/fse_tb.sv``                       ``7566574bbcbf9eaf``    ``7566574bbcbf9eaf``
``tb/fse_checks.sv``                   ``2c909827de762467``    ``2c909827de762467``
``eco/eco1.patch``                     ``a528c31538cc4afe``    ``a528c31538cc4afe``
patched ``tb/fse_tb.sv``               ``10062b29ed963464``    ``10062b29ed963464``
patched ``tests/cases``, 88 files      ``12715ac171327b46``    ``12715ac171327b46``
=====================================  ======================  ======================

The testbench's runs are those of release 1.2's design description, which
the grade's description copies with the period of ``clk`` set to 0.833 ns.

2 Trial synthesis
=================

The trial synthesis decides whether the grade fits the frozen outline (design
review, row G1). It is compared below with N6, the same RTL synthesized at
0.889 ns as the reference of ECO 1. Synthesis builds with a late cell derate
of 1.10 and reports its worst slack at the sign-off's 1.05, on estimated
wires and ideal clocks. The utilization is that of the floorplan check, the
synthesized cells and SRAMs over the core.

=============================================  ==================  ==================
Figure                                         N6 (0.889 ns)       N7 (0.833 ns)
=============================================  ==================  ==================
Cells / registers                              50,828 / 14,116     51,131 / 14,116
Area with SRAMs                                10,516.2 µm²        10,532.0 µm²
Worst slack in synthesis                       +68.7 ps            +38.5 ps
Cells in LVT / RVT / SLVT                      7.3 / 92.2 / 0.5%   12.0 / 87.3 / 0.7%
Starting utilization, floorplan check          54.4% (layout 1.2)  54.5%
Netlist SHA-256 prefix                         ``f3e45a2e46f4``    ``b3128032ed19``
=============================================  ==================  ==================

N7 is 0.6% more cells and 0.15% more area than N6. Synthesis met 0.833 ns by
choosing faster cells, not by a larger structure, and no register changed.
At the floorplan the cells and SRAMs take 10,583.4 µm² of the 19,414.9 µm²
core, 54.5%, within the band of 53% ± 2 points, and the cells may still grow
by about 95 µm² before the check fails. The grade therefore keeps release
1.2's outline and netlist structure, and closes by placement and sizing.

The worst paths of each class at placement (K1, estimated wires, ideal
clocks, ``make path-classes PATHS_ESTIMATE=1`` on ``6_place.odb``) are
compared with the placement of release 1.1 rebuilt in the same checkout.
Placement repairs every path to its 10 ps margin, so these figures show
where the grade keeps its slack rather than how much it will keep.

====================  ==================  ==================
Class                 Release 1.1 (ps)    K1 (ps)
====================  ==================  ==================
Tap inputs            +42.5               +47.4
``tap_grp`` outputs   +127.6              +106.7
``dly_`` outputs      +177.0              +151.5
SRAM read             +526.1              +474.1
Separation            +109.6              +146.4
Products              +162.7              +124.3
Accumulation          +107.4              +84.4
CORDIC                +155.9              +107.0
Fit accumulators      +125.1              +103.9
Solver                +139.8              +103.4
Loop filter           +124.9              +85.1
====================  ==================  ==================

The tap inputs stay the worst class, as in release 1.1. Their budget falls
by 20 ps (264 against 284 ps), and every other class keeps at least 84 ps at
placement, so the figures that decide the grade are the tap inputs after
the clock tree, where their budget counts from the mean clock arrival.

3 Layout K1
===========

The table gives the router's own timing of each stage of K1 against the same
stages of release 1.1 rebuilt in the same checkout: setup at SS, hold at FF,
in ``func``. From the clock tree on, clocks are propagated.

============  ======================  ======================
Stage         Release 1.1             K1
============  ======================  ======================
Placement     +42.5 ps                +47.4 ps
Clock tree    +17.0 / +5.1 ps         +18.0 / +6.8 ps
Global route  +26.9 / +6.8 ps         +1.8 / +10.6 ps
Routing       +33.5 / +10.2 ps        +10.4 / +9.4 ps
Final         +49.2 / +10.2 ps        +23.7 / +9.4 ps
============  ======================  ======================

Global routing ended with no overflow (the tightest gcell at 84% of what
detailed routing can fill), and detailed routing with no violation. At
global route the grade met setup by 1.8 ps, on the tap inputs, within the
flow's limit for detailed routing (-10 ps), and routing and the final
stage's repair brought it to +23.7 ps. The flow chose SLVT for 272 cells
(0.5%, against 238 or 0.4% in release 1.2) and LVT for 2,078, and no SLVT or
LVT was placed by hand.

The worst paths of each class on the final layout, with extracted wires, are
below (``make path-classes``), against release 1.2's layout of run S7.

====================  =====================  =====================  =====================  =====================
Class                 Setup SS, 1.2 (ps)     Setup SS, K1 (ps)      Hold FF, 1.2 (ps)      Hold FF, K1 (ps)
====================  =====================  =====================  =====================  =====================
Tap inputs            +46.3                  +22.2                  +16.9                  +15.5
``tap_grp`` outputs   +81.4                  +70.3                  +38.2                  +40.5
``dly_`` outputs      +132.8                 +157.3                 +35.8                  +42.4
SRAM read             +495.6                 +438.6                 +169.8                 +171.1
SRAM write            +288.8                 +281.1                 +22.1                  +19.9
Separation            +76.8                  +34.9                  +12.7                  +16.5
Products              +162.3                 +106.1                 +14.4                  +14.4
Accumulation          +93.5                  +92.9                  +5.0                   +11.7
CORDIC                +143.3                 +80.7                  +7.9                   +11.9
Fit accumulators      +65.6                  +57.0                  +9.3                   +12.4
Solver                +127.7                 +93.2                  +12.1                  +12.0
Loop filter           +112.4                 +126.7                 +13.4                  +9.4
APB and registers     +165.0                 +171.4                 +10.2                  +12.0
====================  =====================  =====================  =====================  =====================

Hold is in ``func``. The hold figures of the register classes are those of
scan links into the class (SI pins), which ``func`` times because the scan
flop's SI arc does not depend on SE. The fit accumulators keep 57.0 ps of
setup with their one-cycle loops and no exception, and the SRAM read path
438.6 ps.

4 Sign-off run T6
=================

T6 ran ``make signoff-fse_1200`` on K1 in the working checkout::

   SIGNOFF FAIL fse_1200 (not signed off): 29 passed; failed: mutants, record;
   not applicable: antenna, levels, faults

The mutant item catches 25 of 30 with the five survivors of releases 1.1
and 1.2 (8, 13, 14, 16 and 17), which the command leaves undecided, and now
stands in ``signoff/pending`` for the grade as for the other two
configurations. The record item failed because ``runs/signoff.csv`` had no
row for the grade yet. ``frozen`` passed every item against the DEF of
release 1.2 (ports, pins, pin order, outline, and the shapes of M8, V8 and
M9), and both clock-arrival goals passed. Every own check passed:
check-floorplan, clock-report (with the clock offset against release 1.2),
scan-shift, reset-x, slvt-share, bench-checks and views-check, and
exceptions-report on the same layout.

The grade is compared below with release 1.2 in run S7. Timing is the
sign-off's, on its own extraction, clock figures come from the clock report
(``make fse_1200-check CHECK=clock-report``), and the rest from the
sign-off's report.

==============================================  ======================  ======================
Figure                                          Release 1.2 (S7)        Grade (T6)
==============================================  ======================  ======================
Period of ``clk``                               0.889 ns                0.833 ns
Setup slack, func, SS / TT / FF                 +47.2 / +127.4 /        +18.8 / +102.8 /
                                                +169.6 ps               +146.3 ps
Setup slack, shift, SS                          +555.9 ps               +434.7 ps
Hold slack, func, SS / FF                       +34.5 / +5.1 ps         +25.8 / +8.6 ps
Hold slack, shift, SS / FF                      +18.1 / +5.1 ps         +25.8 / +8.6 ps
Worst setup path                                tap input               tap input
                                                (``tap_yk_i[30]``)      (``tap_yk_q[4]``)
Worst hold path at FF                           ECO 1's scan link       scan link in the loop
                                                into ``chunks[49]``     filter (``word[1][7]``)
Clock-tree slew at SS, largest                  53.8 ps                 54.4 ps
Register skew, SS / FF                          21.6 / 13.8 ps          20.6 / 13.8 ps
``clk`` insertion, mean, SS / FF                290.2 / 171.5 ps        289.9 / 172.3 ps
``clock_arrival_clk_func``, SS / FF (command)   0.267 / 0.159 ns        0.268 / 0.161 ns
``apb_pclk`` insertion, mean, SS / FF           146.9 / 88.4 ps         117.1 / 68.3 ps
Port registers from the mean, SS                +13.1 ps                +11.9 ps
SRAM clock pins from the mean, SS               -5.7 to +7.0 ps         -6.5 to +19.0 ps
Static IR drop, VDD / VSS                       0.520% / 0.467%         0.534% / 0.464%
Power at the workload, TT                       98.08 mW                103.20 mW
Leakage, TT                                     1.172 mW                1.173 mW
SLVT share                                      0.4% (238 cells)        0.5% (272 cells)
Cells placed / synthesized                      58,611 / 50,819         58,785 / 51,122
Cell area / utilization                         9,739.3 µm² / 63.7%     9,760.6 µm² / 63.8%
Wire length                                     305,272 µm              311,024 µm
==============================================  ======================  ======================

Setup at SS fell by 28.4 ps, of which 20 ps is the tap budget and the rest
the tighter repair of a layout closed 56 ps faster. The tap inputs stay the
worst class with +18.8 ps. Power rose by 5.2%, against 6.7% for the clock,
because the 2.0 mW that the sign-off adds to each SRAM (18 mW in all) and
the leakage do not scale with the clock. The rest rose by 6.5%.

The clock offset that the chip applies (the mean ``clk`` insertion) moved
by -0.3 ps at SS and +0.8 ps at FF. The ``apb_pclk`` tree is 30 ps shorter
at SS, which moves no budget of the 4.5 ns APB ports by more than that. The
SRAM clock pins spread further from the mean at SS (+19.0 ps on the
latest), and their worst paths keep +281.1 ps of setup and +19.9 ps of
hold.

5 Margins
=========

Hold at FF is +8.6 ps in both modes, on a scan link inside the loop filter
(``u_fit.u_loop.word[1][4]`` to ``word[1][7]`` SI), against release 1.2's
+5.1 ps on ECO 1's scan link. The thin links of release 1.2 were traced on
the grade: ECO 1's spare flops are unused in the grade (the count is
ordinary logic), and ``scan_en`` reaches its worst SE pin with +30.1 ps of
hold at FF in ``shift``, against +5.4 ps in release 1.2. The worst
functional data pin holds +11.9 ps (``apb_pwdata[17]``) and the worst tap
input +12.8 ps. The grade's hold margin is the flow's 5 ps beyond the
sign-off's 8 ps uncertainty, and it is met with 3.6 ps over.

The tree's skew aim of 20 ps at SS, which the grade keeps from the block, is
missed by 0.6 ps on the clock report (20.6 ps, release 1.2 21.6 ps), and
met by the sign-off's own count (19.2 ps, release 1.2 20.6 ps). Of the
14,136 registers, 95% lie within 294.4 ps, and the spread ends on one side
at the tap registers of slot 1 (up to 301.8 ps, 11.9 ps after the mean,
which helps the tap inputs' setup) and on the other at capture registers of
the fit engine (281.2 ps). The tree builder's settings were tried against
that spread in release 1.1 (run record "Register clock skew, from run S3 to
run E1") and none balanced it, so no setting was tried again here, and the
figure is listed as open.

The SRAM clock pins spread from -6.5 to +19.0 ps around the mean ``clk``
arrival at SS, against -5.7 to +7.0 ps in release 1.2. The clock report,
which now follows each SRAM clock pin back to the tree net it shares, gives
the cause on the layout of S8 (rebuilt with the same database checksum)::

   macro g_lane[2].u_accum.g_stat[2].u_sram.u_macro/wclk  309.0 ps, +19.0 from the mean
         branch of 3 cells from sram_clock_delay_8_1/A at -72.1 ps from the mean, 91.1 ps in the branch
   macro g_lane[1].u_accum.g_stat[1].u_sram.u_macro/wclk  307.7 ps, +17.7 from the mean
         branch of 3 cells from sram_clock_delay_4_1/A at -82.4 ps from the mean, 100.1 ps in the branch

The four SRAMs over +15 ps hang on tree nets 72 to 82 ps ahead of the mean
through the shortest chain the flow builds, a wire cell and one delay cell,
and their branches take 89 to 100 ps. The tree stage accepts such a leaf up
to 15 ps after the mean before it moves the leaf up the tree
(``sram_clock_tolerance``). On the placed tree (``7_cts.odb``, estimated
wires) the same two pins stood +17.3 and +18.1 ps late, so the spread comes
from that tolerance and from the repairs after the tree, which moved the
registers' mean, not from the routed wires. The grade's tree nets lie
otherwise than release 1.2's, whose leaves found nets whose lead the chain
matched more closely. The SRAM paths keep +281 ps of setup and +19.9 ps of
hold, and no limit binds the spread.

6 Not checked
=============

K1 and T6 ran in a working checkout. Sign-off run S8 built the grade again
in a clean checkout and gave the same figures (run record "Sign-off run
S8"). Every path through an SRAM rests on its typical view and is an
estimate. No second layout of the grade was tried, since the first met
every timing item, so the skew of section 5 rests on the tree of release
1.1's settings alone.

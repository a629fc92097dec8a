===================================================================
Low-power respin, netlist N9, layouts L1 to L4 and sign-off run T9
===================================================================

The low-power respin ``fse_lp`` is release 1.2 with its SRAM clocks gated
by access, in release 1.2's slot (specification, section 12). Netlist N9 is
the respin's RTL, release 1.2's sources with ``eco/fse_lp.patch``,
synthesized under the block's constraints. Layouts L1 to L4 are N9 taken
through the block's flow with the respin's settings (``flow/fse_lp.tcl``) in
a working checkout, 4 threads on CPUs 4 to 7. Run T8 is the sign-off of L2
and run T9 that of L4, each with ``signoff/fse_lp.toml`` and every own check,
in the same checkout at commit 7295657 with the documents not yet written.
Release 1.2's figures are those of run S9.

1 Where release 1.2's power goes
================================

``make power-groups POWER_LEVEL=...`` groups the sign-off's instance power
of run S9's ``fse_eco1`` at the workload (typical corner, 17,880 ``clk``
cycles) by the SRAMs' own view, the 2.0 mW that the limits count for each
SRAM, flops by unit, clock-tree cells, clock gates and other gates. The
groups add up to the command's 98.08 mW and to its own clock, sequential,
combinational and macro figures within 0.01 mW. The script fails on a
truncated table (bad input ``power_table_cut``).

The activity that the sign-off simulates gives each SRAM clock pin 17,880.5
rising edges, one in every cycle, and each port's enable 8,192 cycles. The
SRAM's view charges 1.345 pJ at each rising and each falling clock edge, so
6.05 of the 6.19 mW of each SRAM's own view is clock. Clocked only when
enabled, each SRAM would draw 2.91 mW and the block 68.6 mW. The lanes'
flops and their tree draw about 4.8 mW in the fit's cycles, because the lane
gates stay open for the read registers. Every other group is small or
already gated, so the respin changes these two and nothing else.

2 Sources and internal checks
=============================

The locked testbench runs unchanged on the patched RTL. ``make
fse_lp-check CHECK=bench-checks`` passes all 12 runs with the patched
internal checks. The workload run counts 147,519 SRAM clock edges in
160,893 port cycles judged (nine SRAMs, two ports) and 82,944 read register
edges, and 7,048 ``clk`` edges of fits with the lanes shut.

Three checks failed on the first runs and were fixed in the checks, not in
the design. The SRAM check judged the enables from time 0, when the core
reset has not yet reached the lanes (``write enable unknown`` at 0.889 ns);
it now starts at the third edge of the core reset, which clears both port
enables through the fit's registered unit reset. The lane check counted the
edges of the last beat from 1, while the specification counts from 0, so it
flagged edge 8, the last write. A ``read_done`` register with a reset missed
the read register's edge after a read in the cycle before a reset, seen in
``rst_core``, ``rst_both`` and ``gates``; it now has no reset, as the read
enable is low in reset anyway.

``make fse_lp-gate-copies`` breaks one gate in each of five copies and runs
``+test=windows`` with the checks, each failing as below::

   PASS sram_gate_open: SRAM of lane 0, statistic 0: 1 write clock edges in a cycle with the write enable at 0 (at 3.556 ns)
   PASS word_gate_early: SRAM of lane 0, statistic 0: 1 read register edges in a cycle that follows no read and no clear (at 1693.545 ns)
   PASS word_gate_no_clear: SRAM of lane 0, statistic 0: 0 read register edges in a cycle that follows a read or clears (at 1694.434 ns)
   PASS sram_gate_reset: SRAM of lane 0, statistic 0: 1 write clock edges in a cycle with the write enable at 0 (at 3.556 ns)
   PASS lane_gate_open: lane 0 clock edge at edge 10 of the last beat, after its write (at 2664.778 ns)

The four-state reset simulation watches all 18 SRAM clock pins and finds
none unknown after reset on the RTL and on the final netlist. A copy with
one write gate's enable unknown when idle fails it (bad input
``sram_clock_unknown``).

3 Trial synthesis
=================

N9 is compared below with N6, release 1.2's netlist, both at 0.889 ns.
Synthesis reports its worst slack on estimated wires and ideal clocks.

=============================================  ==================  ==================
Figure                                         N6, release 1.2     N9, respin
=============================================  ==================  ==================
Cells                                          50,828              51,106
Registers                                      14,116              14,125
Clock gates                                    10                  37
Area with the SRAMs                            10,516.2 µm²        10,534.3 µm²
LVT / RVT / SLVT                               7.3 / 92.2 / 0.5%   12.3 / 87.3 / 0.4%
Worst slack                                    +68.7 ps            +71.6 ps
Utilization in release 1.2's outline           54.4%               54.5%
=============================================  ==================  ==================

The 27 gates and 9 ``read_done`` registers and the logic that synthesis
mapped differently add 18.2 µm², and synthesis chose LVT for more of the
cells, which the layout's sizing later set again (3.1% LVT, 0.1% SLVT in the
final netlist). The floorplan check puts the start at 54.5% of the core,
inside its band of 53% ± 2. The netlist is proved equal to the respin's RTL
with its nine SRAMs as boxes (``make fse_lp-equiv``, EQUIVALENT, 11 s).

4 Layouts
=========

L1. The flow placed each SRAM port gate beside its clock pin and hung it on
the tree through a wire cell, with delay cells below the gate and no leaf.
The tree stage's timing showed the gate driving the 25 fF pin with 309.7 ps
of slew and 136.8 ps of delay, so that pins with no delay cell still came
late. L1 was stopped at global route (setup +31.2 ps, no overflow).

L2. Each gate now drives its pin through a BUFx8 leaf of its own, and the
tree net arrives at least 90 ps before the mean. The SRAM pins came within
-9 to +15 ps of the mean at the tree stage. Global route gave +33.8 ps
setup and +10.8 ps hold with no overflow, and the routed database +39.6 /
+11.9 ps. Its sign-off T8 passed every item of the command but ``record``
(64.07 mW), and the clock report failed the clock offset::

   insertion clk        14145 registers, min  270.3 mean  279.5 max  298.6 ps, skew  28.3 ps
   FAIL clock offset: mean insertion of clk 279.5 ps, -10.7 ps from the reference 290.2 ps, limit 10.0 ps

Grouped by the gate above each register, every subtree of L2 arrived 8 to
13 ps earlier than in release 1.2, the fit engine's 7,006 registers by 13
ps (274.5 against 287.7 ps mean), so the tree's upper levels were shorter,
not one subtree. The tree stage's mean was 282.6 ps against release 1.2's
299.0 ps at the same stage.

L3. Delay cells at the root now make the tree stage's mean up to release
1.2's 299.0 ps. One BUFx4 added 25.5 ps there, and the final mean came out
305.5 ps, +15.3 ps from the offset.

L4. A BUFx6f at the root adds 15.4 ps (282.6 to 298.0 ps at the tree stage).
The routed database has +45.3 ps setup and +11.4 ps hold by the router's
timer, and the clock report puts the mean at +4.8 ps (SS) and +2.4 ps (FF)
from release 1.2's. The first sign-off of L4 stopped in its netlist items
because the root cell and its output net had the same name, which the
netlist reader refuses. The net was renamed, L4 built again, and T9 signed
it off.

=====  =======================================  ==========  ==========  ==========  ==========
Run    Stage and change                         Setup SS    Hold FF     Overflow    Offset SS
=====  =======================================  ==========  ==========  ==========  ==========
L1     global route, gates drive the pins       +31.2 ps    +6.7 ps     0           —
L2     final, leaf below each gate              +39.6 ps    +11.9 ps    0           -10.7 ps
L3     final, BUFx4 at the root                 +32.7 ps    +10.2 ps    0           +15.3 ps
L4     final, BUFx6f at the root                +45.3 ps    +11.4 ps    0           +4.8 ps
=====  =======================================  ==========  ==========  ==========  ==========

The slack of L2 to L4 is the router's own timing of the routed database
after its repair, and that of L1 the global route's.

5 Sign-off run T9
=================

::

   SIGNOFF FAIL fse_lp (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

``record`` fails because ``runs/signoff.csv`` has no row for ``fse_lp`` yet,
which a run with ``--record`` writes. Every own check passes: floorplan
(with the nine SRAM places equal to release 1.2's DEF), clock report,
scan shift, reset, SLVT share, bench-checks, views check and the exceptions
report (no tap, fit-loop, SRAM or clock-gate endpoint under an exception).
The command's mutant draw of the respin catches 28 of 30, with survivors 8
and 17 (the same faults as in releases 1.1 to 1.3), and 19 of 20 control
mutants, with control survivor 98 (section 7). Its mutant 13 holds a read
register gate's enable at 0 and is caught, and mutant 16, the inverted gated
write clock of an SRAM, is now caught at the ports.

The respin against release 1.2 (S9):

=================================================  ====================  ====================
Figure                                             Release 1.2, S9       Respin, T9
=================================================  ====================  ====================
Power at the workload, TT                          98.08 mW              64.07 mW
Setup, ``func`` SS / FF                            +47.2 / +169.6 ps     +46.5 / +168.3 ps
Setup, ``shift`` SS / FF                           +555.9 / +741.3 ps    +554.7 / +737.2 ps
Hold, ``func`` SS / FF                             +34.5 / +5.1 ps       +38.7 / +10.6 ps
Hold, ``shift`` SS / FF                            +18.1 / +5.1 ps       +33.5 / +7.3 ps
Mean ``clk`` insertion, SS / FF (clock report)     290.2 / 171.5 ps      295.0 / 173.9 ps
``clk`` arrival, SS / FF (the command's)           0.267 / 0.159 ns      0.273 / 0.162 ns
Register skew, SS (clock report)                   21.6 ps               27.9 ps
Skew (the command's)                               20.6 ps               24.4 ps
Largest clock-tree slew, SS                        53.8 ps               56.7 ps
SRAM clock pins from the mean, SS                  -5.7 to +7.0 ps       -7.1 to +14.2 ps
Static IR drop, VDD / VSS                          0.52% / 0.47%         0.46% / 0.42%
Leakage                                            1.17 mW               1.17 mW
Cells, synthesized / final                         50,796 / 58,611       51,073 / 58,777
Cell area, final                                   9,739 µm²             9,757 µm²
SLVT share                                         0.4% (238 cells)      0.1% (81 cells)
Wire length                                        305,272 µm            307,568 µm
Fit time in the workload                           889 cycles            889 cycles
=================================================  ====================  ====================

Synthesized cells are the command's count without buffers and ties, and
final cells the SLVT check's count without fill, tap and decap cells.

The power by group, before and after:

=================================  ==================  ==================
Group                              Release 1.2, S9     Respin, T9
=================================  ==================  ==================
SRAMs, their own view              55.67 mW            26.16 mW
SRAMs, counted at 2.0 mW each      18.00 mW            18.00 mW
Flops, fit engine                  4.37 mW             4.38 mW
Flops, lanes 0 to 2                9.02 mW             6.02 mW
Flops, tap and the rest            1.08 mW             0.95 mW
Clock-tree cells                   5.47 mW             4.15 mW
Clock gates                        0.02 mW             0.05 mW
Other gates                        4.46 mW             4.37 mW
Total                              98.08 mW            64.07 mW
=================================  ==================  ==================

Each SRAM port now takes 8,192 rising edges in the workload, one in each of
its enabled cycles, against 17,880 before. Its clock-tree cells include the
18 wire cells, 18 leaves and 35 delay cells of the SRAM ports (0.31 mW),
most of which switch only with their port.

The worst path of each class on L4, from ``make path-classes`` on the final
layout (the router's timer), against release 1.2's layout:

=====================  ==============  ==============  ==============  ==============
Class                  Setup SS, 1.2   Setup SS, L4    Hold FF, 1.2    Hold FF, L4
=====================  ==============  ==============  ==============  ==============
tap inputs             +46.3           +40.9           +16.9           +12.5
``tap_grp`` outputs    +81.4           +85.0           +38.2           +44.5
``dly_`` outputs       +132.8          +181.8          +35.8           +47.4
SRAM read              +495.6          +503.8          +169.8          +172.7
SRAM write             +288.8          +328.9          +22.1           +15.0
separation             +76.8           +71.9           +12.7           +15.2
products               +162.3          +153.1          +14.4           +12.2
accumulation           +93.5           +85.5           +5.0            +12.6
CORDIC                 +143.3          +144.6          +7.9            +12.4
fit accumulators       +65.6           +57.8           +9.3            +11.4
solver                 +127.7          +121.0          +12.1           +13.4
loop filter            +112.4          +105.9          +13.4           +13.5
APB and registers      +165.0          +80.2           +10.2           +11.6
clock-gate enables     +56.1           +50.6           +128.8          +75.8
=====================  ==============  ==============  ==============  ==============

The clock-gate class is the sign-off's clock-gating check on each gate's
enable, ``func`` mode. Its worst setup in both layouts is a tap slot gate.
The respin's new gates have at least +196.7 ps setup at SS (an SRAM write
gate, from ``write_valid``) and +75.8 ps hold at FF (an SRAM read gate, from
the fit's ``rd_en``). The read registers' hold from the gated ``rclk`` is
+172.7 ps (SRAM read class). Release 1.2's hold figures are those of run S7
in the speed grade's record, whose layout S9 rebuilt unchanged.

6 SRAM clock pins and skew
==========================

The clock report follows each SRAM clock pin back to the gate's output and
splits its offset into the branch point's and the branch's own delay. The
latest pin at SS is lane 1's SXY write port, +14.2 ps::

   macro g_lane[1].u_accum.g_stat[2].u_sram.u_macro/wclk 309.2 ps, +14.2 from the mean
         branch of 1 cells from sram_gate_leaf_11/A at -32.1 ps from the mean

Its gate hangs on a tree net that brought the pin within the tree stage's
15 ps tolerance with no delay cell, and a delay cell (about 18 ps at SS)
would have taken it further below the mean than it lies above. The spread of
-7.1 to +14.2 ps is this rounding to whole delay cells plus the difference
between the tree stage's estimate and extraction, as in the grade (run record
"Speed grade 1200", section 5). The SRAM paths keep +328.9 ps setup into the
macro and +15.0 ps hold.

The register skew at SS is 27.9 ps, against the tree's aim of 20 ps and
release 1.2's 21.6 ps. By gate, the fit engine's registers arrive 5 ps
before the mean and the read registers behind the new ``u_word_gate`` gates
up to 19 ps after it: the tree builder hangs those small gates at its leaf
level and builds a subtree below each. The port registers stay within
11.4 ps of the mean, and the command's clock checks pass (skew 24.4 ps by
its count). The aim is listed as missed in the release notes; no trial
against it was run.

7 Mutant survivors
==================

The respin's draw leaves 8, 17 and control 98, the same faults as in
releases 1.1 to 1.4. For 98 no input reaches a difference (run record
"Mutant survivors after S3", section 4, corrected there to the sum row
alone). The fault acts only in cycles with no valid term, each fit streams
its 768 terms without a gap, the rows are masked by ``load_first`` before a
statistic's first term, and in the cycle after its last term the
conversion takes both rows at the edge of the fault's first write. A
hand-made copy with it passes all 12 runs with the internal checks in each
of releases 1.1 to 1.4. 8 and 17 are the block's undecided survivors.

The derivative's control survivor 92 (``rise`` of statistic 2's
unwrapping clamp held at 1 in copy 2 of the loop, ``fse_rsum.sv``), also in
the draws of releases 1.1 to 1.3, where ``clamp_return`` caught it by one
unit, is caught at the ports by a second window of ``skew_large`` in the
skews run. Its walk climbs to the upper clamp, falls three turns or more,
climbs back by wraps and stays near the clamp phase, found by a seeded search
against a simulation of ``fse_rsum`` with and without the fault. It moves
SKEW_XIQ by 61 and SKEW_YIQ by 56 units at three lanes and by 46 and 42 at
two. The run reads its own folders (``tests/cases_skews`` and
``tests/cases_lanes2_skews``, written by ``model/gen_skews_cases.py``), whose
other cases and first window equal the released files, which stay as they
are. A hand-made copy with the fault fails the new run in all four earlier
configurations and passes the released vectors of 1.4, and the clean RTL
passes it. The derivative's own mutant run with the new run catches 92
(control draw 19 of 20, general draw 26 of 30).

The derivative's survivor 15 (16 in releases 1.1 to 1.3), lane 0's
statistic-1 SRAM write clock inverted, lands every write half a cycle early
with the same address and data. A read of that address at the edge that
ends the cycle would show it, and none comes: the address is read again
only a sweep later, the first sweep reads nothing, and the fit reads after
the drain. No port shows it; the internal checks catch it in each
configuration. In the respin's draw the same fault on the gated write clock
(mutant 16) is caught at the ports. No new clock gate
is left undecided by the draw: mutant 13 (a read register gate held closed)
is caught by the testbench, and the five hand-made copies of section 2
show the internal checks catching each gate held open or opened in the
wrong cycle.

8 Not run and weak points
=========================

- The power at W = 1024 was not simulated. The integration notes give an
  estimate from the workload's activity.
- The skew aim of 20 ps is missed (27.9 ps) and was not worked on.
- The tree stage's target of 299.0 ps is release 1.2's estimate at that
  stage. A change of the tree that moves the estimate and the extraction
  apart differently would need it set again.
- The hand-made copies run one testbench run (``windows``) each.

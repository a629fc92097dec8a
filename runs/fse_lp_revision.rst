===========================================================================
Hand-off revision of the respin, layouts L5 to L14 and sign-off run T10
===========================================================================

Release 1.6 keeps the respin's RTL, netlist N9 and its proof, and changes
only the tree of ``clk`` below the root, with what the timing repair after
it moves (specification, section 12.8). Layouts L5 to L14 are N9 taken
through the block's flow with the respin's settings in a working checkout,
4 threads on CPUs 4 to 7, each from the floorplan. Their placement is that
of release 1.5 (the placed DEF of L5 equals L4's). Run T10 is the sign-off
of L14 with ``signoff/fse_lp.toml`` and every own check, in the same
checkout at commit 400ab40 with the documents not yet written. Layout L4
and its sign-off T9 are release 1.5 (run record "Low-power respin, netlist
N9, layouts L1 to L4 and sign-off run T9").

1 Registers by branch in release 1.5
====================================

The clock report now lists the registers of ``clk`` by the gate above them.
On L4 at SS, with the extracted wires, against the mean of 295.0 ps:

======================================  =========  ======================
Branch                                  Registers  From the mean, ps
======================================  =========  ======================
fit engine (``u_fit_icg``)              7,006      -9.0 to +5.6, mean -4.8
read registers (nine ``u_word_gate``)   576        +3.9 to +18.9
lanes (three ``u_icg``)                 5,862      -3.5 to +8.9
tap slots (four ``u_gate``)             320        +5.6 to +11.4
register file gates (two)               174        +3.2 to +10.3
no gate                                 207        +1.2 to +13.5
======================================  =========  ======================

The tree stage's estimate of the same database (7_cts, placement
parasitics) put the fit engine 5.5 ps before the other registers and
extraction put it 9.1 ps before them, so the fit branch routes 3.6 ps
earlier against the rest than the tree stage sees it. The read registers
route as estimated, within 1.3 ps. With every read register on the mean,
the fit branch's -9.0 ps and the late end of the others (+13.5 ps) still
leave about 20 ps.

2 Trials
========

L5 hung the fit engine's gate and the nine read-register gates again by
arrival right after the tree: each gate is taken off its net and hung,
through a wire cell beside a tree net's driver, on the nearest net and
cell size that bring its registers' mean to that of the other registers
plus an offset. The gates were hung before the SRAM port gates, whose wire
cells then loaded the same nets, and the read registers of lane 1 came out
9 to 11 ps later than the tree stage had put them. Skew 24.0 ps.

L6 hangs the branches after the SRAM port gates, and sizes the root buffer
(a BUFx8 for the tree builder's BUFx12f) for the clock offset in place of
the delay cell. Skew 18.3 ps, but the fit branch came out at +0.3 ps, its
targets having been set against a mean that the hanging itself moved by
1.7 ps. L7 adds a second pass and every size from BUFx2: a BUFx3 drove
63.2 ps of slew into a gate's clock pin (limit 60). L8 bounded that slew at
40 ps at the tree stage and put the delay cell back at the root, and the
fit engine's gate then had no option within the bound and stayed where the
tree builder hung it (21.6 ps).

L9 to L12 refined the choice. The slew bound at the gate's clock pin is
45 ps at the tree stage, a choice is scored with the widening of the other
registers' range, and three passes settle the gates that share nets. The
fit engine has one net within reach, the root net, and its two nearest
options lay 3.6 ps before and after its target (L9, 21.4 ps). L10 tapped
the root net partway along, which slowed the whole tree and put the tap
slots up to +14.3 ps late (21.5 ps), and L11 tapped it beside one of its
loads, at its far end, where the slew reached 61.0 ps. L12 sizes the buffer
that each hung gate drives (the branch's first stage) as well, which gives
the fit engine steps of about 1 ps, and bounds the slew at the loads of the
tapped net. It met every slew but left the tap slots late again (21.5 ps).

L13 hangs the four tap slot gates by arrival as well and adds a trim on
the routed wires to the ECO stage: where the skew at SS is above 18 ps, the
wire cell ahead of the gate of the earliest or latest register, or its
first stage, takes the size that narrows the skew most, one change at a
time, and the changed cells are routed again. On L12's routed database the
trim took 21.2 to 19.2 ps, 20.2 ps after routing again, and a second pass
left 19.5 ps by the clock report. L13 needed one change (18.1 to 16.3 ps
routed). L14 sizes the root for
287.0 ps at the tree stage (a BUFx10), which puts the mean 2.6 ps above
release 1.2's. Its ECO found 16.8 ps and changed nothing.

The figures below are the clock report's on the final databases, at SS
unless marked, and the router's own setup and hold after its ECO.

=====  ==========================================  =======  ========  ========  =======  ========  ========
Run    Change                                      Skew SS  Skew FF   Mean SS   Slew     Setup SS  Hold FF
=====  ==========================================  =======  ========  ========  =======  ========  ========
L4     release 1.5                                 27.9     17.0      +4.8      56.7     +45.3     +11.4
L5     fit and read gates hung before the SRAMs    24.0     14.1      +4.2      56.4     +48.1     +11.4
L6     hung after the SRAM gates, root BUFx8       18.3     13.2      -0.8      55.8     +51.4     +11.2
L7     second pass, sizes from BUFx2               18.6     13.3      -0.9      63.2     +47.6     +11.4
L8     slew bound, root delay cell                 21.6     13.3      +4.9      56.7     +51.4     +11.4
L9     root BUFx8 again, more sizes                21.4     15.3      -1.0      55.5     +44.6     +11.3
L10    taps along the net                          21.5     13.0      +4.8      59.6     +55.0     +11.4
L11    taps beside the net's loads                 18.0     13.1      +5.4      61.0     +49.6     +11.6
L12    first stage sized, bound on net's loads     21.5     13.3      +3.6      56.2     +48.9     +10.8
L13    tap slots hung, ECO trim                    15.9     10.9      +4.8      56.5     +48.8     +11.0
L14    root BUFx10 for 287.0 ps                    16.7     13.3      +2.6      56.7     +53.0     +11.7
=====  ==========================================  =======  ========  ========  =======  ========  ========

Skew and mean are in ps, the mean against release 1.2's 290.2 ps at SS.
Slew is the largest at any tree pin at SS, in ps. The results scatter by
about 3 ps between layouts that differ little, because the routed clock
nets differ from the tree stage's estimate by as much. The three means of
the plan (the read registers, the fit branch and the tap slots each hung by
arrival, with the root set again) and the routed trim bring the skew under
the limit with 3.3 ps to spare.

3 Sign-off run T10
==================

T10 signed L14 off::

   SIGNOFF PASS fse_lp: 31 passed; not applicable: antenna, levels, faults

and every own check passes (floorplan, clock report with the skew limit,
scan shift, four-state reset, SLVT share, internal checks, views,
exceptions). The clock report at SS::

   insertion clk        14145 registers, min  284.8 mean  292.8 max  301.5 ps, skew  16.7 ps
   PASS register skew: clk 16.7 ps, limit 20.0 ps
   PASS clock offset: mean insertion of clk 292.8 ps, +2.6 ps from the reference 290.2 ps, limit 10.0 ps
   PASS port registers: 373, worst +8.7 ps from the mean at u_tap.g_slot\[3\].g_used.data_q\[42\]$_DFF_P_/CLK, limit 30 ps

The table compares T10 with release 1.5 (T9, which S10 repeated).

==============================================  ======================  ======================
Figure                                          Release 1.5, T9         Release 1.6, T10
==============================================  ======================  ======================
Register skew at SS / FF                        27.9 / 17.0 ps          16.7 / 13.3 ps
Mean ``clk`` insertion, SS / FF                 295.0 / 173.9 ps        292.8 / 175.6 ps
Command's clock arrival, SS / FF                0.2727 / 0.1622 ns      0.2688 / 0.1623 ns
Command's clock skew                            24.4 ps                 16.3 ps
Largest tree slew, SS                           56.7 ps                 56.7 ps
Port registers from the mean                    +11.4 ps                +8.7 ps
SRAM clock pins from the mean, SS               -7.1 to +14.2 ps        -11.9 to +10.3 ps
Setup slack, ``func``, SS / FF                  +46.5 / +168.3 ps       +53.6 / +174.5 ps
Setup slack, ``shift``, SS / FF                 +554.7 / +737.2 ps      +600.9 / +760.9 ps
Hold slack, ``func``, SS / FF                   +38.7 / +10.6 ps        +36.0 / +11.0 ps
Hold slack, ``shift``, SS / FF                  +33.5 / +7.3 ps         +36.0 / +11.0 ps
Power at the workload, TT                       64.07 mW                64.17 mW
of which the clock tree                         4.15 mW                 4.21 mW
Static IR drop, VDD                             0.46%                   0.46%
Leakage                                         1.17 mW                 1.17 mW
Cells synthesized, placed                       51,097, 58,777          51,097, 59,164
Hold buffers                                    2,730                   3,133
Wire length                                     307,568 um              307,975 um
Mutants, general / control                      28 of 30 / 19 of 20     28 of 30 / 19 of 20
==============================================  ======================  ======================

By branch at SS, T10 puts the fit engine at -5.6 to +7.9 ps from the mean,
the read registers at -2.0 to +6.6 ps, the lanes at -8.0 to +6.0 ps and
the tap slots at +2.6 to +8.7 ps. The earliest register is lane 1's, the
latest one of tap slot 3. The 14 wire cells of the hung branches take
0.115 mW, and 403 more hold buffers 0.05 mW, within the 0.5 mW allowed.

The SRAM clock pins spread over 22.3 ps, against 21.3 ps in release 1.5.
Their gates are hung against the mean before the branches are, and the
branches' wire cells and the tap slots' moves raise the mean by about 6 ps
at the tree stage, so the earliest pins lie up to 11.9 ps before it. The
rest is the rounding to whole delay cells of section 6 of the respin's
record. The SRAM paths keep +322.6 ps setup into the macro and +17.9 ps
hold.

4 Path classes against L4
=========================

The worst path of each class from ``make path-classes`` on the final
layout (the router's timer, extracted wires), T10 against L4 as its run
record gives it. The single paths below were read on L4's database as run
S10 built it again.

===================  ============  =============  ===========  ============
Class                Setup SS, L4  Setup SS, T10  Hold FF, L4  Hold FF, T10
===================  ============  =============  ===========  ============
tap inputs           +40.9         +52.4          +12.5        +9.9
``tap_grp`` outputs  +85.0         +84.0          +44.5        +47.1
``dly_`` outputs     +181.8        +167.6         +47.4        +47.9
SRAM read            +503.8        +505.6         +172.7       +172.3
SRAM write           +328.9        +322.6         +15.0        +17.9
separation           +71.9         +68.8          +15.2        +15.5
products             +153.1        +159.4         +12.2        +12.3
accumulation         +85.5         +68.7          +12.6        +13.6
CORDIC               +144.6        +144.0         +12.4        +12.3
fit accumulators     +57.8         +90.0          +11.4        +11.7
solver               +121.0        +105.3         +13.4        +13.4
loop filter          +105.9        +103.8         +13.5        +13.5
APB and registers    +80.2         +137.7         +11.6        +11.9
clock-gate enables   +50.6         +69.4          +75.8        +74.1
===================  ============  =============  ===========  ============

Hold is shown in ``func``. In ``shift`` every class but APB and registers
has the same worst path, and that class rises from +6.3 to +11.1 ps. Three
setup losses are larger than the 12.6 ps between L3 and L4:

- accumulation, -16.8 ps: the worst path runs from lane 1's read register
  ``old_word[51]`` to ``chunks[80]``. Its output also feeds a register
  read multiplexer 58 um away, which L4's repair split off with an
  inverter and T10's left on the net (12.6 fF of wire, 243 ps of slew,
  188.8 ps from clock to output against 109.1 ps). The clocks are not the
  cause: the read register's clock arrives 14.3 ps earlier than in L4.
- solver, -15.7 ps: the worst path runs from ``digit_up[5]`` to
  ``digit_down[0]``, which held +132.1 ps in L4. Its clocks arrive within
  0.7 ps of L4's at both ends, and its data arrives 27.3 ps later, because
  L4's repair had put an LVT OR2 and an XNOR2x1 on it (``remap4802``,
  ``remap4803``) where T10's repair left RVT cells (``remap7552``,
  ``remap7553``). The class keeps +105.3 ps.
- ``dly_`` outputs, -14.2 ps: the data arrives as before (547.0 against
  547.8 ps), and the required time falls, because the constraints take
  the register nearest the mean as the output budget's reference, now
  one in lane 2 instead of tap slot 1, with 6.8 ps less common clock path
  and an earlier derated arrival. The budget itself is unchanged.

The read registers' launched hold paths lose nothing visible: the SRAM
read class holds +172.3 ps and the accumulation class +13.6 ps, since the
read registers moved against their lanes by less than their hold margin.
The worst hold at FF by the command is +11.0 ps in both modes, against
+10.6 and +7.3 ps in release 1.5.

5 Not run and weak points
=========================

- Layouts L5 to L14 were stopped only after routing, each taking about
  four minutes, so every idea was judged on routed figures and not at
  global route alone.
- The hang of a gate is judged on the tree stage's estimate, which routes
  differently by up to about 3 ps; the routed trim covers the rest only
  where a gate's wire cell or first stage can move its registers, and not
  the registers with no gate (207) or the lanes.
- The SRAM port gates are hung before the branches, so their pins lie up
  to 11.9 ps before the mean. Hanging them after the branches loaded the
  branches' nets in L5. No limit binds these pins.
- The fit branch's offset of 0 rests on L6 to L9, where it routed 3.3 to
  3.6 ps earlier against the rest than the tree stage estimated.
- The root buffer is a BUFx10 for the mean, where the tree builder put a
  BUFx12f. Its net is the tree's longest, and its far end has 56.7 ps of
  slew at SS.

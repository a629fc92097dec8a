==========================
Burgundy-FSE release notes
==========================

--------------
1 Release 1.6
--------------

Release 1.6 is the hand-off revision of the low-power respin ``fse_lp``,
the layout that the chip takes for its production stepping. It replaces
release 1.5 in the respin's level, with the same RTL, netlist, proof,
constraints, placement, ports and slot, and a clock tree of ``clk`` built
for the 20 ps of register skew at SS that release 1.5 missed (specification,
sections 12.8 and 12.9, and integration notes, section 13). Release 1.5
rebuilds from its release commit a62bea5, and its files and checksums stay
in section 6. Releases 1.1 to 1.4 are unchanged, and ``make`` still builds
them with the checksums of section 6.

The changes against release 1.5 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Changed in release 1.6
     - Reason
   * - The fit engine's gate, the nine read-register gates and the four tap
       slot gates hung again by arrival after the tree, each through a sized
       wire cell with its first stage sized, against the mean of the other
       registers
     - The tree builder hung the read-register gates at its leaf level (up
       to +18.9 ps), the fit branch routes 3.6 ps earlier than the tree
       stage sees it, and the tap slots stood up to +11.4 ps late, so no one
       of them alone brings the skew to 20 ps
   * - The root buffer sized for the clock offset (a BUFx10) in place of
       release 1.5's delay cell at the root
     - The hung branches raise the mean by about 6 ps at the tree stage;
       the mean stays 2.6 ps above release 1.2's at SS
   * - A trim of the routed branches in the ECO stage where the skew at SS
       is above 18 ps
     - The routed tree differs from the tree stage's estimate by up to about
       3 ps a branch
   * - The clock report lists the registers by the gate above them and
       fails the respin above 20 ps of register skew at SS, with the bad
       input ``clock_skew``
     - The aim is a setting of the respin alone; releases 1.1 to 1.3 keep
       their recorded 21.6 and 20.6 ps
   * - The vector folders of the derivative and of the skews run moved
       under ``tests/cases`` (``lanes2``, ``skews``, ``lanes2_skews``),
       byte for byte, with the model's test, the vector checks, the
       generators, the ECO's design rule, the derivative's patch and its
       power workload following them, and the bad input
       ``case_misplaced``
     - The requirements keep every project-written input under
       ``tests/cases``. Each release's check compares exactly the files that
       it owns. The derivative's runs are now named ``cases=lanes2`` and
       the skews runs ``cases=skews`` and ``cases=lanes2_skews``
   * - A short README, with what each release changed in these notes
     - The requirements ask for a short one
   * - CI timed alone in a fresh clone, item by item
     - Its earlier figures were measured beside release runs

The figures of the respin's layout against release 1.5, from run T10 (run
record "Hand-off revision of the respin, layouts L5 to L14 and sign-off run
T10"), are given below.

============================================  ========================  ========================
Figure                                        Release 1.5, T9           Release 1.6, T10
============================================  ========================  ========================
Register skew at SS / FF                      27.9 ps / 17.0 ps         16.7 ps / 13.3 ps
Mean ``clk`` insertion, SS / FF               295.0 ps / 173.9 ps       292.8 ps / 175.6 ps
Setup slack, ``func``, SS                     +46.5 ps                  +53.6 ps
Hold slack at FF, ``func`` / ``shift``        +10.6 ps / +7.3 ps        +11.0 ps / +11.0 ps
Largest clock-tree slew at SS                 56.7 ps                   56.7 ps
SRAM clock pins from the mean at SS           -7.1 to +14.2 ps          -11.9 to +10.3 ps
Power at the workload, TT                     64.07 mW                  64.17 mW
Static IR drop, VDD / VSS                     0.46% / 0.42%             0.46% / 0.45%
Placed cells                                  58,777                    59,164
Wire length                                   307,568 um                307,975 um
============================================  ========================  ========================

**Release 1.6 is signed off.** The respin's configuration ends in SIGNOFF
PASS with 30 passed in sign-off run S11, from a clean clone of commit
afe2155, with every own check passing on its layout, the register skew
limit of the clock report among them (section 7). S11 built the same layout
database and views as T10, and its figures equal T10's. Its mutant draw
passes the general bar with 28 of 30. The same run rebuilt releases 1.1 to
1.4 with every figure, power and view as in S10, the bench runs of the
moved folders renamed (run record "Sign-off run S11"). Release run R7, from
the release commit 7f5110a, ends in SIGNOFF PASS for the respin with 31
passed at the release bars, its lock and record items among them, and
rebuilt all 76 views of releases 1.1 to 1.4 and 1.6 with the checksums of
section 6 (run record "Release run R7").

--------------
2 Release 1.5
--------------

Release 1.5 is the low-power respin ``fse_lp`` of release 1.2 for the
chip's production stepping, whose power budget is tighter: release 1.2 with
each SRAM port's clock gated by its enable, in release 1.2's slot at
0.889 ns (specification, section 12, and integration notes, section 12).
It draws 64.1 mW at the workload instead of 98.1 mW, against a goal of at
most 72 mW. Releases 1.1 to 1.4 are unchanged, and ``make`` still builds
them with the checksums of section 6.

The respin's RTL is release 1.2's, the frozen sources with
``eco/eco1.patch`` and ``eco/fse_lp.patch`` applied to a copy. Its function,
ports, latency at every port and register, vectors and workload are
release 1.2's. The changes against release 1.2 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Changed in release 1.5
     - Reason
   * - A clock gate for each SRAM port in the SRAM wrapper, enabled by the
       port's enable, with no reset term
     - 5.4 of each SRAM's 5.5 pJ a cycle is clock, and each port is used in
       8,192 of the workload's 17,880 cycles
   * - A gate of its own for the read register beside each macro, open in
       the cycle after each read and at a first-sweep clear
     - the lane gates can close for the fit
   * - Lane gates closed from the cycle after the fit's start to
       ``dly_valid``
     - the lanes' flops and tree drew 4.8 mW in the fit's cycles
   * - SRAM port gates beside their clock pins, leaves and delay cells
       below them, a delay cell at the tree's root
     - the SRAM pins arrive with the registers' mean, the delay cells switch
       only with their port, and the mean insertion stays at the chip's
       clock offset
   * - Netlist, placement, clock tree, routing, parasitics, timing models,
       GDS
     - a new layout, which the chip's timing and LVS must read

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Kept from release 1.2
     - How it is held
   * - Function, ports, latencies, registers, resets, modes, firmware
       interface
     - the locked testbench, release 1.2's vectors and workload, run
       unchanged on the patched RTL and both netlists, and the equivalence
       proof against the patched RTL
   * - Outline, pins, pin order, M8, V8 and M9, SRAM places, abstract
     - the ``[frozen]`` table against release 1.2's DEF, the floorplan check
       of the SRAM places, and an abstract equal to release 1.2's file
   * - Clock offset
     - goals on the command's clock arrivals and the clock report's offset
       check, within 10 ps of release 1.2's
   * - Clock period, uncertainties, port budgets, grid, contact plan, 60 ps
       clock slew, 16 scan chains, 29 um spare reach, 5 ps hold margin
     - the block's constraints and settings, which the respin's settings
       file extends only for the SRAM gates and the root

The respin's sources stand in ``build/fse_lp/src``, where ``make`` applies
``eco/fse_lp.patch`` to a copy of release 1.2's. The patch also gives the
internal checks the open cycles of every new gate. The respin has its own
design description, layout settings (``flow/fse_lp.tcl``, read after the
block's) and sign-off configuration. The block's flow scripts build it in
``build/fse_lp``, and its views are committed in ``views/fse_lp``.

Each SRAM port gate stands beside its macro's clock pin and hangs on the
register tree through a wire cell, with its delay cells and a leaf below it.
The respin's tree came out 16.4 ps shorter than release 1.2's at the tree
stage, so one delay cell at the root keeps the mean insertion within 4.8 ps
of release 1.2's at SS (specification, section 12.6, and integration notes,
section 12.2).

On the respin's layout the reset simulation also watches every SRAM clock
pin. The respin's copy of the internal checks holds each SRAM port to one
clock edge in every enabled cycle and none in any other, each read register
to the cycles after a read or a first-sweep clear, and the lane gates closed
from the last beat's write to ``dly_valid``. The run record "Low-power
respin, netlist N9, layouts L1 to L4 and sign-off run T9" gives the power
breakdown of release 1.2 that chose the changes and the trials, and section
"Review of the low-power respin" of the design review gives the faults that
the review found and what covers each.

The respin is compared with release 1.2 below, release 1.2 from run S9 and
the respin from run T9 in a working checkout (run record "Low-power
respin, netlist N9, layouts L1 to L4 and sign-off run T9"). Clock figures
come from the project's clock report and the rest from the sign-off.

============================================  ========================  ========================
Figure                                        Release 1.2 (S9)          Release 1.5 (T9)
============================================  ========================  ========================
Power at the workload, TT                     98.08 mW                  64.07 mW
SRAM clock edges a port in the workload       17,880                    8,192
Cells synthesized / final                     50,796 / 58,611           51,073 / 58,777
Setup slack, func, SS / FF                    +47.2 ps / +169.6 ps      +46.5 ps / +168.3 ps
Setup slack, shift, SS                        +555.9 ps                 +554.7 ps
Hold slack, func, SS / FF                     +34.5 ps / +5.1 ps        +38.7 ps / +10.6 ps
Hold slack, shift, FF                         +5.1 ps                   +7.3 ps
Largest clock-tree slew at SS                 53.8 ps                   56.7 ps
Register clock skew at SS                     21.6 ps                   27.9 ps
Mean ``clk`` insertion, SS / FF               290.2 ps / 171.5 ps       295.0 ps / 173.9 ps
Static IR drop, VDD / VSS                     0.52% / 0.47%             0.46% / 0.42%
Leakage, TT                                   1.17 mW                   1.17 mW
SLVT share                                    0.4%                      0.1%
Cell area                                     9,739 um2                 9,757 um2
Wire length                                   305,272 um                307,568 um
Fit time in the workload                      889 cycles                889 cycles
============================================  ========================  ========================

**Release 1.5 is signed off.** The respin's configuration ends in SIGNOFF
PASS with 30 passed in sign-off run S10, from a clean clone of commit
b172a67, and with 31 passed at the release bars in release run R6, from the
release commit a62bea5, with every own check passing on its layout in both
(section 7). S10 built
the same layout database and views as T9, and its figures equal T9's. Its
mutant draw passes the general bar with 28 of 30. The register skew misses
the tree's aim of 20 ps (section 8).

--------------
3 Release 1.4
--------------

Release 1.4 is the two-lane derivative ``fse_lanes2`` for a second chip,
whose skews drift more slowly: release 1.2 at ``LANES`` = 2, with six SRAMs
in an outline of its own, at the block's clock and port budgets
(specification, section 11, and integration notes, section 11). Every group
of bin pairs takes about W/2 additions in a window of W frames. Releases
1.1, 1.2 and 1.3 are unchanged, and ``make`` still builds them with the
checksums of section 6.

The derivative's RTL is release 1.2's, the frozen sources with
``eco/eco1.patch`` and ``eco/fse_lanes2.patch`` applied to a copy, which
sets the default of ``LANES`` to 2. Its vectors are every case of release
1.2 written again at two lanes by the patched model. The changes against
release 1.2 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Changed in release 1.4
     - Reason
   * - ``LANES`` = 2, six SRAMs, every group about W/2 additions
     - the size that the requirements first planned, for a chip whose
       skews drift more slowly
   * - Outline 101.304 x 162.000 um (16,411 um2)
     - sized from the two-lane netlist at 53% (specification, section 11.2)
   * - Three SRAM columns of two, by lane and statistic, at the contact
       pitch of 32.4 um, with a Stokes region for both lanes' SXY logic
     - room for the fit engine in an 80 um north band, and a contact column
       over each SRAM column
   * - West pins over 93.312 um at 0.288 um, south centre pins clear of the
       scan pair
     - 324 tap pins need more edge than the 67.2 um stack
   * - Contact plan with its first column at x = 31.198 um, M9 straps moved
       by 1.768 um
     - a contact column over each SRAM column, two straps under each pad
   * - Netlist, placement, clock tree, routing, parasitics, timing models,
       GDS, abstract
     - a new layout, which the chip's timing and LVS must read, and a new
       clock offset
   * - Vectors in ``tests/cases_lanes2`` (``tests/cases/lanes2`` since release
       1.6), checked by the patched generator
     - the figures of release 1.2's checks are three-lane facts

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Kept from release 1.2
     - How it is held
   * - Function, ports, widths, registers, resets, modes, firmware interface
     - the RTL of release 1.2 with the one default changed, and the locked
       testbench, run unchanged on the two-lane vectors
   * - Clock period, uncertainties and port budgets
     - the block's constraint files, read unchanged
   * - Grid layers, widths and pitches, the 60 ps clock slew, the 20 ps
       skew aim, 16 scan chains, the 29 um spare reach, the 5 ps hold margin
     - the block's settings, which the derivative's settings file overrides
       only for the floorplan, pins and M9 offset

The derivative has its own design description, layout settings
(``flow/fse_lanes2.tcl``, read after the block's), contact plan
(``signoff/fse_lanes2_contacts.toml``, written from its DEF) and sign-off
configuration. The block's flow scripts build it in ``build/fse_lanes2``,
and its views are committed in ``views/fse_lanes2``. On its layout the
floorplan check takes the SRAM columns by lane and statistic, the regions
and the column pitch from its settings, and holds every pin edge to the
minimum pitch and the west pins to their span. ``make fse_lanes2-srams``
counts six SRAMs in its RTL, synthesized netlist and final netlist. The run
record "Two-lane derivative, netlist N8, layouts F1 to F3 and sign-off run
T7" gives the trials, the comparison with two columns of three and the
figures against release 1.2, and section "Review of the two-lane
derivative" of the design review gives the faults that the review found and
what covers each.

**Release 1.4 is signed off.** The derivative's configuration ends in
SIGNOFF PASS in sign-off run S9 and at the release bars in release run R5,
from the release commit 9d97ee6, with every own check passing on its layout
(section 7). It is the first configuration of the project that the command
signs off. Its mutant draw passes the bar
with 26 of 30 (section 8 lists the survivors).

The derivative is compared with release 1.2 below, both from run S9, which
built release 1.1, ECO 1 on it, the grade and the derivative in a clean
checkout. Clock figures come from the project's clock report and the rest
from the sign-off.

============================================  ========================  ========================
Figure                                        Release 1.2 (S9)          Release 1.4 (S9)
============================================  ========================  ========================
Lanes, SRAMs                                  3, 9                      2, 6
Outline                                       111.942 x 179.010 um      101.304 x 162.000 um
Cells synthesized / placed                    50,819 / 58,611           41,855 / 47,595
Setup slack, func, SS / FF                    +47.2 ps / +169.6 ps      +71.2 ps / +179.3 ps
Setup slack, shift, SS                        +555.9 ps                 +550.6 ps
Hold slack, func, SS / FF                     +34.5 ps / +5.1 ps        +34.5 ps / +8.5 ps
Largest clock-tree slew at SS                 53.8 ps                   53.3 ps
Register clock skew at SS                     21.6 ps                   15.6 ps
Mean ``clk`` insertion, SS / FF               290.2 ps / 171.5 ps       251.3 ps / 144.3 ps
Static IR drop, VDD / VSS                     0.52% / 0.47%             0.58% / 0.51%
Power at the workload, TT                     98.08 mW                  67.64 mW
Leakage, TT                                   1.17 mW                   0.78 mW
SLVT share                                    0.4%                      0.03%
Cell area                                     9,739 um2                 8,094 um2
Wire length                                   305,272 um                233,729 um
Fit time in the workload                      889 cycles                889 cycles
============================================  ========================  ========================

The worst setup path is a tap input in both. The derivative's insertion
delay is 39 ps shorter at SS, so the chip that carries it applies its own
clock offset (integration notes, section 11.4).

--------------
4 Release 1.3
--------------

Release 1.3 is the speed grade ``fse_1200`` of release 1.2 for the faster
bin of the DSP: the same function, RTL, registers, ports and firmware
interface, closed at a ``clk`` period of 0.833 ns (1.2 GHz) in release
1.2's slot of the chip floorplan. The tap budget stays at 65% of the cycle
(542 ps) and the delay-word budget at 45% (375 ps), and every other target
is the block's (specification, section 10, and integration notes, section 10).
Releases 1.1 and 1.2 are unchanged, and ``make`` still builds them with the
checksums of section 6.

The grade's RTL is release 1.2's, the frozen sources with ``eco/eco1.patch``
applied to a copy, synthesized at 0.833 ns under the grade's own
constraints and laid out afresh by the block's flow with the grade's
settings. What the chip sees of the block is kept, and the rest follows
from the new netlist, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Kept from release 1.2
     - How it is held
   * - Outline, pin shapes and pin order, M8, V8 and M9 grid
     - ``frozen`` against the DEF of release 1.2. The abstract
       ``fse.lef`` is the same file as release 1.2's
   * - SRAM columns and places, lower grid layers
     - the same floorplan and grid scripts and settings. The SRAMs' places
       and the special nets of the two DEFs are identical
   * - Clock offset, the mean ``clk`` insertion at SS and FF
     - within 10 ps of release 1.2's, by the clock report and two goals of
       the grade's configuration. The grade's is -0.3 ps and +0.8 ps off
   * - Function, ports, registers, testbench and vectors
     - the RTL and locked testbench of release 1.2, run at 0.833 ns

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Changed in release 1.3
     - Reason
   * - ``clk`` period 0.833 ns, tap budget 542 ps, delay-word budget
       375 ps (``constraints/fse_1200_func.sdc``)
     - the faster bin, with the budgets at their share of the cycle
   * - Netlist, placement, sizing, threshold flavours, clock tree below
       the root, routing
     - laid out again at the new period. Synthesis met it with 0.15% more
       area (netlist N7), and the flow chose SLVT for 0.5% of the cells
   * - Spare reach 28.5 um, in 33 clusters placed around the grade's
       registers
     - a spare wire may take a twentieth of the shorter cycle
       (specification, section 10.5)
   * - Netlist, parasitics, timing models, resolved constraints and GDS
     - a new layout, which the chip's timing and LVS must read

The grade's design description ``build/fse_1200/design.json`` is written
by ``scripts/grade_design.py``, and its layout settings ``flow/fse_1200.tcl``
are read after the block's. The block's flow scripts build it in
``build/fse_1200``, and its views are committed in ``views/fse_1200``. In
its RTL the count of terms of ECO 1 is ordinary logic. Its first layout (K1)
met every timing item, so no placement or sizing setting was changed. On its
layout the floorplan check holds every register within the spare reach of
28.5 um. The run record "Speed grade 1200, netlist N7, layout K1 and
sign-off run T6" compares the grade with release 1.2 path class by path
class, and section "Review of speed grade 1200" of the design review gives
the faults that the review found and what covers each.

**Release 1.3 is not signed off.** The grade's configuration ends in
SIGNOFF OPEN in sign-off run S8 on one item, the general mutant bar, with
the same five survivors as releases 1.1 and 1.2, and release run R4, from
the release commit f87d1c5, ends in SIGNOFF FAIL on it (sections 7 and 8). Every other check, the
``frozen`` table and both clock-arrival goals pass, and every own check
passes on the grade's layout.

The grade is compared with release 1.2 below, both from run S8, which built
release 1.1, ECO 1 on it, and the grade in a clean checkout. Clock figures
come from the project's clock report and the rest from the sign-off.

============================================  ========================  ========================
Figure                                        Release 1.2 (S8)          Release 1.3 (S8)
============================================  ========================  ========================
Period of ``clk``                             0.889 ns                  0.833 ns
Setup slack, func, SS / FF                    +47.2 ps / +169.6 ps      +18.8 ps / +146.3 ps
Setup slack, shift, SS                        +555.9 ps                 +434.7 ps
Hold slack, func, SS / FF                     +34.5 ps / +5.1 ps        +25.8 ps / +8.6 ps
Hold slack, shift, SS / FF                    +18.1 ps / +5.1 ps        +25.8 ps / +8.6 ps
Largest clock-tree slew at SS                 53.8 ps                   54.4 ps
Register clock skew at SS                     21.6 ps                   20.6 ps
Mean ``clk`` insertion, SS / FF               290.2 ps / 171.5 ps       289.9 ps / 172.3 ps
Port registers from the mean arrival          13.1 ps                   11.9 ps
Static IR drop, VDD / VSS                     0.52% / 0.47%             0.53% / 0.46%
Power at the workload, TT                     98.08 mW                  103.20 mW
Leakage, TT                                   1.17 mW                   1.17 mW
SLVT share                                    0.4%                      0.5%
Placed cells                                  58,611                    58,785
Cell area                                     9,739 um2                 9,761 um2
Wire length                                   305,272 um                311,024 um
============================================  ========================  ========================

The worst setup path of both is a tap input, whose budget fell by 20 ps.
The worst hold of the grade is a scan link inside the loop filter, at
+8.6 ps, and ``scan_en`` keeps +30.1 ps of hold at every SE pin, where
release 1.2 held +5.1 ps on ECO 1's scan link and +5.4 ps from
``scan_en``. The register skew misses the tree's aim of 20 ps by 0.6 ps
(section 8).

--------------
5 Release 1.2
--------------

Release 1.2 hands Burgundy-FSE to chip integration with ECO 1, the first
functional change after release 1.1. It adds a minimum count of roughness
terms to the coherence test, so that a statistic with fewer than 18
weighted pairs, which release 1.1 could pass with a wrong slope, reads
INCOHERENT and moves no delay word (specification, section 2.9.1). No
register, field, reset value or port changes, and firmware written for
release 1.1 runs unchanged. Software cannot tell a statistic that the count
marked from one that the roughness marked.

In release 1.1 a signal of three tones passed the XY test at W = 16 in 155
of 200 windows of the reference model, 34 of them with a wrong slope of up
to 6,461 units (specification, section 2.9.1). Release 1.2 marks a statistic
INCOHERENT where its roughness sum received fewer than 16 terms and it would
otherwise give a slope. A ``COHERE.LIMIT`` of 8192 or more turns the count
off with the comparison of R.

The change was made in metal and vias alone, on the routed database of
release 1.1 as ``make`` builds it, with 35 of its spare cells (6 flops and
29 gates from seven clusters). No cell was added, removed or moved, and the
outline, pins, abstract, placement, base layers, clock tree and grid layers
V7 to M9 are those of release 1.1, as the sign-off's ``frozen`` check shows.
The masks of M1 to M7 and V1 to V6 change. The frozen RTL and flow of
release 1.1 are unchanged, the RTL and test changes stand as the patch
``eco/eco1.patch``, and the ECO stage is ``eco/eco1.tcl`` (run record "ECO
1 in metal, trials X1 to X5, runs S6 and S7").

The patch holds the changes to the RTL, the model, the testbench and the
test vectors, and ``make`` applies it to a copy of the sources in
``build/eco1/src``. The ECO stage reads the routed database of
release 1.1, takes the cells of ``eco/eco1_cells.tcl`` from the nearest free
spares, cuts their inputs from the tie cells, stitches the six spare flops
into scan chains and routes the touched nets incrementally. Its database,
DEF, GDS, netlist and views go to ``build/eco1``, and the views of release
1.2 are committed in ``views/eco1``. On the ECO's layout the floorplan check
also counts the spare cells in use and requires each used spare flop to be
on a scan chain with ``scan_en`` on its SE, the scan shift runs through the
longer chains, and the reset simulation runs on the patched RTL. Section
"Review of ECO 1" of the design review gives the faults that the review
found and what covers each.

**Release 1.2 is not signed off.** Both configurations end in SIGNOFF OPEN
in sign-off run S7 on the same single item, the general mutant bar, with the
same five survivors, none in the logic that ECO 1 touches. The release bars
allow no open item, so release run R3, from the release commit 6a602c6,
ends in SIGNOFF FAIL on that item for both (sections 7 and 8).

The figures of the two layouts are compared below, both from run S7, which
built release 1.1 and then ECO 1 on it. Clock slew and skew come from the
project's clock report, and the frozen figures from the sign-off's
``frozen`` check.

============================================  ========================  ========================
Figure                                        Release 1.1 (S7, fse)     Release 1.2 (S7, fse_eco1)
============================================  ========================  ========================
Setup slack, func, SS / FF                    +46.9 ps / +169.4 ps      +47.2 ps / +169.6 ps
Setup slack, shift, SS                        +555.5 ps                 +555.9 ps
Hold slack, func, SS / FF                     +34.5 ps / +8.9 ps        +34.5 ps / +5.1 ps
Hold slack, shift, SS / FF                    +17.7 ps / +5.2 ps        +18.1 ps / +5.1 ps
Largest clock-tree slew at SS                 53.8 ps                   53.8 ps
Register clock skew at SS                     21.6 ps                   21.6 ps
Port registers from the mean arrival          14.3 ps                   14.3 ps
Static IR drop, VDD                           0.52%                     0.52%
Power at the workload, TT                     98.07 mW                  98.08 mW
Wire length                                   304,764 um                305,272 um
Registers                                     14,110                    14,116
Cells added, removed, resized, moved          —                         0, 0, 0, 0
Nets rerouted                                 —                         66
============================================  ========================  ========================

The worst hold at FF in ``func`` fell to +5.1 ps on the scan link from a
spare flop of ECO 1 to the scan flop after it, which the ECO made (run
record, section 4). The worst hold at FF in ``shift`` is on the same link.
The paths of the new count keep at least +159.5 ps of setup at SS in the
ECO stage's timing.

----------------
6 Hand-off files
----------------

``make release-notes`` writes the checksum table of a views build, ``make
eco1-release-notes`` that of release 1.2, ``make fse_1200-release-notes``
that of release 1.3, ``make fse_lanes2-release-notes`` that of release 1.4
and ``make fse_lp-release-notes`` that of release 1.6. The table of release
1.6 comes from the views of the respin's layout in run S11, built in a
clean clone of commit afe2155, the same files as those of run T10 in the
working checkout. The abstract ``fse.lef`` is the same file as that of
releases 1.0 to 1.3 and 1.5, and the netlists, parasitics, resolved
constraints, timing models and GDS are new against release 1.5. Its
constraint sources are the block's, and its reference model is release
1.2's.

.. include:: release_checksums_1_6.rst

Release 1.5 rebuilds from its release commit a62bea5, from which release run
R6 built every view below again. ``make fse_lp-release-notes`` at that
commit writes this table. The table of release 1.5 comes from the views of the respin's layout in run S10, built in a
clean clone of commit b172a67, the same files as those of run T9 in the
working checkout. The abstract ``fse.lef`` is the same file as that of
releases 1.0 to 1.3, and the netlists, parasitics, resolved constraints,
timing models and GDS are new. Its constraint sources are the block's. The
reference model of release 1.5 is that of release 1.2.

.. include:: release_checksums_1_5.rst

The table of release 1.4 comes from the views of the derivative's
layout in run S9, built in a clean clone of commit a37eb61. Every view is
new, the abstract included, since the outline, pins and M9 straps are the
derivative's own. Its constraint sources are the block's
``fse_common.sdc``, ``fse_func.sdc`` and ``fse_shift.sdc``. The reference
model of release 1.4 is the model of ``build/fse_lanes2/src``, release
1.2's with the lane-aware generator and tests.

.. include:: release_checksums_1_4.rst

The table of release 1.3 comes from the views of the
grade's layout in run S8, built in a clean clone of commit 28b857f. The
abstract ``fse.lef`` is the same file as that of releases 1.0, 1.1 and 1.2,
and the netlists, parasitics, resolved constraints, timing models and GDS
are new. The grade's constraint sources, ``fse_1200_func.sdc`` and
``fse_1200_shift.sdc``, go with the block's common and shift constraints,
which they read. The reference model of release 1.3 is that of release 1.2.

.. include:: release_checksums_1_3.rst

The table of release 1.2 comes from the views of the ECO's layout in run
S7, built in a clean clone of commit 16c5122. The netlists, parasitics,
resolved constraints, timing models and GDS are new against release 1.1.
The reference model of release 1.2 is the patched ``model/fse_model.py`` in
``build/eco1/src``. R3 and S8 built the same files again.

.. include:: release_checksums_1_2.rst

The views of release 1.1 came from run S5, built in a clean clone of commit
66e2096, and its release run R2 (commit b8d0cab) gave the same files. S7,
R3 and S8 built them again with the same checksums.

.. include:: release_checksums_1_1.rst

The views of release 1.0 came from run S4, built in a clean clone of commit
e85530c, and its release run R1 (commit 29887e7) gave the same files. Their
checksums are kept as ``make release-notes`` wrote them then.

.. include:: release_checksums_1_0.rst

------------------
7 Sign-off verdict
------------------

The verdicts of the last whole sign-off runs and of the release bars are
given below. Every run was made in a clean clone with ``make signoff`` at
the pinned thread counts (``FLOW_CPUS=0-3``, 4 layout threads, ``-j 8``).
S8, R4 and S9 ran beside the locked limits, testbench and patch, so their
``lock`` item passes where earlier runs had it not applicable.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Run
     - Command
     - Verdict
   * - R7, commit 7f5110a (1.1)
     - ``make signoff SIGNOFF_ARGS=--release``
     - SIGNOFF FAIL fse (not signed off): 29 passed; failed: mutants; not
       applicable: frozen, antenna, levels, faults
   * - R7, commit 7f5110a (1.2)
     - the same run, configuration of ECO 1
     - SIGNOFF FAIL fse_eco1 (not signed off): 30 passed; failed: mutants;
       not applicable: antenna, levels, faults
   * - R7, commit 7f5110a (1.3)
     - the same run, configuration of the speed grade
     - SIGNOFF FAIL fse_1200 (not signed off): 30 passed; failed: mutants;
       not applicable: antenna, levels, faults
   * - R7, commit 7f5110a (1.4)
     - the same run, configuration of the derivative
     - SIGNOFF PASS fse_lanes2: 30 passed; not applicable: frozen, antenna,
       levels, faults
   * - R7, commit 7f5110a (1.6)
     - the same run, configuration of the respin
     - SIGNOFF PASS fse_lp: 31 passed; not applicable: antenna, levels,
       faults
   * - S11, commit afe2155 (1.1)
     - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF OPEN fse (not signed off): 28 passed; open: mutants; not
       applicable: frozen, antenna, levels, faults, record
   * - S11, commit afe2155 (1.2)
     - the same run, configuration of ECO 1
     - SIGNOFF OPEN fse_eco1 (not signed off): 29 passed; open: mutants; not
       applicable: antenna, levels, faults, record
   * - S11, commit afe2155 (1.3)
     - the same run, configuration of the speed grade
     - SIGNOFF OPEN fse_1200 (not signed off): 29 passed; open: mutants; not
       applicable: antenna, levels, faults, record
   * - S11, commit afe2155 (1.4)
     - the same run, configuration of the derivative
     - SIGNOFF PASS fse_lanes2: 29 passed; not applicable: frozen, antenna,
       levels, faults, record
   * - S11, commit afe2155 (1.6)
     - the same run, configuration of the respin
     - SIGNOFF PASS fse_lp: 30 passed; not applicable: antenna, levels,
       faults, record
   * - R6, commit a62bea5 (1.1)
     - ``make signoff SIGNOFF_ARGS=--release``
     - SIGNOFF FAIL fse (not signed off): 29 passed; failed: mutants; not
       applicable: frozen, antenna, levels, faults
   * - R6, commit a62bea5 (1.2)
     - the same run, configuration of ECO 1
     - SIGNOFF FAIL fse_eco1 (not signed off): 30 passed; failed: mutants;
       not applicable: antenna, levels, faults
   * - R6, commit a62bea5 (1.3)
     - the same run, configuration of the speed grade
     - SIGNOFF FAIL fse_1200 (not signed off): 30 passed; failed: mutants;
       not applicable: antenna, levels, faults
   * - R6, commit a62bea5 (1.4)
     - the same run, configuration of the derivative
     - SIGNOFF PASS fse_lanes2: 30 passed; not applicable: frozen, antenna,
       levels, faults
   * - R6, commit a62bea5 (1.5)
     - the same run, configuration of the respin
     - SIGNOFF PASS fse_lp: 31 passed; not applicable: antenna, levels,
       faults
   * - S10, commit b172a67 (1.1)
     - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF OPEN fse (not signed off): 28 passed; open: mutants; not
       applicable: frozen, antenna, levels, faults, record
   * - S10, commit b172a67 (1.2)
     - the same run, configuration of ECO 1
     - SIGNOFF OPEN fse_eco1 (not signed off): 29 passed; open: mutants; not
       applicable: antenna, levels, faults, record
   * - S10, commit b172a67 (1.3)
     - the same run, configuration of the speed grade
     - SIGNOFF OPEN fse_1200 (not signed off): 29 passed; open: mutants; not
       applicable: antenna, levels, faults, record
   * - S10, commit b172a67 (1.4)
     - the same run, configuration of the derivative
     - SIGNOFF PASS fse_lanes2: 29 passed; not applicable: frozen, antenna,
       levels, faults, record
   * - S10, commit b172a67 (1.5)
     - the same run, configuration of the respin
     - SIGNOFF PASS fse_lp: 30 passed; not applicable: antenna, levels,
       faults, record
   * - R5, commit 9d97ee6 (1.1)
     - ``make signoff SIGNOFF_ARGS=--release``
     - SIGNOFF FAIL fse (not signed off): 29 passed; failed: mutants; not
       applicable: frozen, antenna, levels, faults
   * - R5, commit 9d97ee6 (1.2)
     - the same run, configuration of ECO 1
     - SIGNOFF FAIL fse_eco1 (not signed off): 30 passed; failed: mutants;
       not applicable: antenna, levels, faults
   * - R5, commit 9d97ee6 (1.3)
     - the same run, configuration of the speed grade
     - SIGNOFF FAIL fse_1200 (not signed off): 30 passed; failed: mutants;
       not applicable: antenna, levels, faults
   * - R5, commit 9d97ee6 (1.4)
     - the same run, configuration of the derivative
     - SIGNOFF PASS fse_lanes2: 30 passed; not applicable: frozen, antenna,
       levels, faults
   * - S9, commit a37eb61 (1.1)
     - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF OPEN fse (not signed off): 28 passed; open: mutants; not
       applicable: frozen, antenna, levels, faults, record
   * - S9, commit a37eb61 (1.2)
     - the same run, configuration of ECO 1
     - SIGNOFF OPEN fse_eco1 (not signed off): 29 passed; open: mutants; not
       applicable: antenna, levels, faults, record
   * - S9, commit a37eb61 (1.3)
     - the same run, configuration of the speed grade
     - SIGNOFF OPEN fse_1200 (not signed off): 29 passed; open: mutants; not
       applicable: antenna, levels, faults, record
   * - S9, commit a37eb61 (1.4)
     - the same run, configuration of the derivative
     - SIGNOFF PASS fse_lanes2: 29 passed; not applicable: frozen, antenna,
       levels, faults, record
   * - R4, commit f87d1c5 (1.1)
     - ``make signoff SIGNOFF_ARGS=--release``
     - SIGNOFF FAIL fse (not signed off): 29 passed; failed: mutants; not
       applicable: frozen, antenna, levels, faults
   * - R4, commit f87d1c5 (1.2)
     - the same run, configuration of ECO 1
     - SIGNOFF FAIL fse_eco1 (not signed off): 30 passed; failed: mutants;
       not applicable: antenna, levels, faults
   * - R4, commit f87d1c5 (1.3)
     - the same run, configuration of the speed grade
     - SIGNOFF FAIL fse_1200 (not signed off): 30 passed; failed: mutants;
       not applicable: antenna, levels, faults
   * - S8, commit 28b857f (1.1)
     - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF OPEN fse (not signed off): 28 passed; open: mutants; not
       applicable: frozen, antenna, levels, faults, record
   * - S8, commit 28b857f (1.2)
     - the same run, configuration of ECO 1
     - SIGNOFF OPEN fse_eco1 (not signed off): 29 passed; open: mutants; not
       applicable: antenna, levels, faults, record
   * - S8, commit 28b857f (1.3)
     - the same run, configuration of the speed grade
     - SIGNOFF OPEN fse_1200 (not signed off): 29 passed; open: mutants; not
       applicable: antenna, levels, faults, record
   * - S7, commit 16c5122 (1.1)
     - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF OPEN fse (not signed off): 27 passed; open: mutants; not
       applicable: lock, frozen, antenna, levels, faults, record
   * - S7, commit 16c5122 (1.2)
     - the same run, configuration of ECO 1
     - SIGNOFF OPEN fse_eco1 (not signed off): 28 passed; open: mutants; not
       applicable: lock, antenna, levels, faults, record
   * - R3, commit 6a602c6 (1.1)
     - ``make signoff SIGNOFF_ARGS=--release``
     - SIGNOFF FAIL fse (not signed off): 28 passed; failed: mutants; not
       applicable: lock, frozen, antenna, levels, faults
   * - R3, commit 6a602c6 (1.2)
     - the same run, configuration of ECO 1
     - SIGNOFF FAIL fse_eco1 (not signed off): 29 passed; failed: mutants;
       not applicable: lock, antenna, levels, faults
   * - S5, commit 66e2096 (1.1)
     - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF OPEN fse (not signed off): 27 passed; open: mutants; not
       applicable: lock, frozen, antenna, levels, faults, record
   * - R2, commit b8d0cab (1.1)
     - ``make signoff``
     - SIGNOFF OPEN fse (not signed off): 28 passed; open: mutants; not
       applicable: lock, frozen, antenna, levels, faults
   * - R2, commit b8d0cab (1.1)
     - ``signoff run signoff/fse.toml --release``
     - SIGNOFF FAIL fse (not signed off): 28 passed; failed: mutants; not
       applicable: lock, frozen, antenna, levels, faults
   * - S4, commit e85530c (1.0)
     - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF OPEN fse (not signed off): 27 passed; open: mutants; not
       applicable: lock, frozen, antenna, levels, faults, record
   * - R1, commit 29887e7 (1.0)
     - ``make signoff``
     - SIGNOFF OPEN fse (not signed off): 28 passed; open: mutants; not
       applicable: lock, frozen, antenna, levels, faults
   * - R1, commit 29887e7 (1.0)
     - ``signoff run signoff/fse.toml --release``
     - SIGNOFF FAIL fse (not signed off): 28 passed; failed: mutants; not
       applicable: lock, frozen, antenna, levels, faults

Every own check of ``make signoff`` passes on the layouts of S4, R1, S5,
R2, S7 and R3: check-floorplan, clock-report, scan-shift, reset-x, slvt-share,
bench-checks and views-check, and on the ECO's layout also eco1-equiv (run
records "Sign-off run S4", "Release run R1", "Sign-off run S5", "Release
run R2" and "ECO 1 in metal, trials X1 to X5, runs S6 and S7"). R2 rebuilt
every view of release 1.1 with the checksums of section 6, and its record
check repeats the figures of S5. S7 rebuilt release 1.1 with the same views
and figures, and R3, from the release commit 6a602c6 of 1.2, rebuilt the
views of both releases with the checksums of section 6, with both record
checks passing.

R6, from the release commit a62bea5 of 1.5, rebuilt all 76 views of the
five releases with the checksums of section 6, with the five record checks
and every own check passing (run record "Release run R6").

S10 ran every own check on the five layouts, and every one passes (run
record "Sign-off run S10"). It rebuilt all 61 views of releases 1.1 to 1.4
with the checksums of section 6, its figures of the four equal those of S9,
and the respin's views and figures equal those of run T9 in the working
checkout.

R5, from the release commit 9d97ee6 of 1.4, rebuilt all 61 views of the
four releases with the checksums of section 6, with the four record checks
and every own check passing (run record "Release run R5").

S9 ran every own check on the four layouts, with the derivative's count of
SRAMs added on its own, and every one passes (run record "Sign-off run
S9"). It rebuilt all 46 views of releases 1.1, 1.2 and 1.3 with the
checksums of section 6, its figures of the three equal those of S8, and the
derivative's figures equal those of run T7 in the working checkout. The
make target ``signoff`` reported a failure for the derivative although its
verdict was SIGNOFF PASS and every own check passed, because it compared the
whole verdict line with the words SIGNOFF PASS. The comparison now takes the
first two words.

S8 ran every own check on the three layouts of releases 1.1, 1.2 and 1.3,
with exceptions-report added on each, and every one passes (run record
"Sign-off run S8"). It rebuilt every view of releases 1.1 and 1.2 with the
checksums of section 6, and its figures of both equal those of S7. R4, from
the release commit f87d1c5 of 1.3, rebuilt all 46 views of the three
releases with the checksums of section 6, with the three record checks and
every own check passing (run record "Release run R4").

------------
8 Open items
------------

The items below are open in releases 1.6, 1.5, 1.4, 1.3, 1.2 and 1.1,
with the figures of runs S8, S9 and S10, which equal each other for
releases 1.1 to 1.4, of runs T9 and S10 for release 1.5 and of run T10 for
release 1.6. The first stands in ``signoff/pending`` for the configurations
of releases 1.1 to 1.3, and the others are margins or limits of the design
that no check of the command fails on. Releases 1.4 to 1.6 pass the mutant
bar, and their survivors are listed below with the rest.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Item
     - Limit
     - S8
     - Cause
   * - Mutants caught, general bar, all three configurations
     - 26 of 30
     - 25 of 30
     - The five survivors change no output: the APB read-data clear in
       reset, a lane and the fit clock gate held open, one SRAM's write
       clock inverted, and a read of another of the 11 equal copies of the
       solver's byte-shift register. The patched sources draw the same five
       for releases 1.2 and 1.3, none in the logic of ECO 1. The command's
       proof leaves them undecided and its testbench may not reach inside
       the block, so ``make bench-checks`` stands in, on the sources and at
       the period of each release.
   * - Mutant survivors, release 1.4
     - 26 of 30 (met)
     - 26 of 30, 18 of 20 control
     - The derivative's draw leaves four general survivors, 8, 13 and 14 of
       the kinds above and 15, one SRAM's write clock inverted, and control
       mutants 92 and 98 in the fit accumulators' loop and load logic. A
       second window of ``skew_large`` in the skews run now catches 92 in
       every configuration (19 of 20 control in the derivative's own mutant
       run). No port shows 15 or 98 (run record "Low-power respin",
       section 7).
   * - Mutant survivors, releases 1.5 and 1.6
     - 26 of 30 (met)
     - 28 of 30, 19 of 20 control
     - The respin's draw leaves 8 and 17 of the kinds above and control
       mutant 98. Its mutants on the new gates are caught.
   * - SRAM clock pins, release 1.6
     - none
     - -11.9 to +10.3 ps from the mean at SS
     - The SRAM port gates are hung against the mean before the branches
       raise it by about 6 ps at the tree stage, and their delay cells come
       in whole steps of about 18 ps. Their paths keep +322.6 ps of setup
       and +17.9 ps of hold (release 1.5: -7.1 to +14.2 ps).
   * - South pins of releases 1.1 to 1.3, 1.5 and 1.6
     - 0.288 um, the pin pitch
     - 0.192 um
     - ``clk`` stands 0.192 um from ``scan_out[7]`` and 0.240 um from
       ``scan_in[7]`` on M5, because the centre pins were placed without
       regard to the scan pair under the middle of the south edge. The
       floorplan check found it when it began to judge pin pitch with the
       derivative, and it reports the figure for the block. The routing and
       DRC pass, and the released layouts stay as they are. Release 1.4
       keeps every pin at 0.288 um or more. Releases 1.5 and 1.6 keep
       release 1.2's pins, so the item stands for them as well.
   * - Register clock skew at SS
     - 20 ps, the tree's aim
     - 21.6 ps (1.1, 1.2), 20.6 ps (1.3), 15.6 ps (1.4, met), 27.9 ps (1.5),
       16.7 ps (1.6, met)
     - The spread runs from capture registers of the fit engine to the tap
       registers and follows the placement around the tap strip. The tree
       builder's settings did not balance it in release 1.1, so none was
       tried again for the grade. No limit of the specification or of the
       sign-off binds it, the sign-off's own count gives 19.2 ps for the
       grade, and the port registers lie within 11.9 ps of the mean
       (13.1 ps in releases 1.1 and 1.2). In release 1.5 the tree builder
       hangs the nine small read register gates at its leaf level, so their
       registers arrive up to 19 ps after the mean, and the fit engine's
       5 ps before it. The command counts 24.4 ps, and the port registers
       lie within 11.4 ps of the mean. Release 1.6 meets the aim with those
       gates, the fit engine's and the tap slots' hung by arrival, and the
       clock report fails its layout above 20 ps.
   * - Hold at FF in ``func``, release 1.2
     - 0
     - +5.1 ps
     - ECO 1's scan link from the flop of count bit 3 to the scan flop
       after it holds 5.1 ps, at the flow's hold margin of 5 ps, where
       release 1.1 held +8.9 ps in ``func``. The block's worst hold in
       ``shift`` was +5.2 ps already. Release 1.3 holds +8.6 ps in both
       modes.
   * - I/Q loops at long windows
     - none
     - wrong slopes pass
     - On a carrier offset over a spectrum with a symmetric core, the
       coherence test passes wrong I/Q slopes from windows of 64 frames on
       (specification, section 2.10). LOOPEN therefore resets to the X/Y
       loop alone, and firmware cannot read the test's margin.
   * - Narrow bands of 18 to 48 bins
     - none
     - wrong slopes pass
     - Such a band has 16 terms or more and a smooth phase, so it passes
       the test of release 1.2, and its slope spreads over a short band. In
       the reference model it gave wrong slopes of up to 1,997 units
       (specification, section 2.9.1). Inputs with 17 or fewer weighted
       pairs, open in release 1.1, read INCOHERENT in release 1.2.
   * - A sparse statistic against a rough one
     - none
     - not told apart
     - STATUS.INCOHERENT does not show whether the count or the roughness
       set it, and neither R, S0 nor the count can be read.

The spare cells, which no fix had used in release 1.1, carry ECO 1 in
release 1.2, and 460 of the 495 remain free.

------------------------------
9 Estimates and partial checks
------------------------------

The figures below rest on estimates or on checks that ran in part, and they
stay so in the release unless the kit changes.

- The SRAM has a typical Liberty view only, so every path through an SRAM at
  SS and FF, and the SRAM part of the power and IR drop, is an estimate.
  The sign-off counts each SRAM at its Liberty power plus 2.0 mW, above the
  2.0 mW of the requirements, so the IR drop of 0.52% on VDD and 0.47% on
  VSS is an upper bound, and it holds for the contact plan of the
  integration notes, section 6.1. The derivative's drop of 0.58% and 0.51%
  holds for its own plan (integration notes, section 11.3). The respin's
  64.07 mW and its drop of 0.46% and 0.42% rest on the same view, whose
  clock energy the gates save.
- The respin's power at W = 1024, about 99.7 mW against about 100.6 mW for
  release 1.2, is an estimate from the activity of the W = 16 workload and
  was not simulated (integration notes, section 12.1).
- The platform has no SRAM layout, so the GDS holds nine empty SRAM cells
  (six in release 1.4), and DRC and LVS treat the SRAMs as black boxes.
- The sign-off DRC of ASAP7 checks a die of this size on a sample of its
  windows (44 of 216), and its LVS traces metal and vias to the cells' pins
  without extracting devices, because the kit has no LVS deck.
- The kit has one set of extraction rules, so the three SPEF files hold the
  same parasitics.

--------------
10 Release 1.1
--------------

Release 1.1 hands Burgundy-FSE to chip integration again as a hard macro,
placed twice on the chip, one copy per optical channel. It is the layout of
release 1.0 built once more on the same RTL (frozen at commit 3c06f63, with
``LANES`` = 3), the same outline of 111.942 x 179.010 um (20,039 um2) and
the same pins, so the abstract ``fse.lef`` is the same file. The netlist,
GDS, parasitics, resolved constraints and timing models are new. Release 1.0
stays buildable from its commit 29887e7.

**Release 1.1 is not signed off.** Sign-off run S5 ends in SIGNOFF OPEN on
the same single item as release 1.0, the general mutant bar, and the
release bars of the sign-off command allow no open item, so release run R2
ends in SIGNOFF FAIL on that item (sections 7 and 8).

The changes are listed below with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - 33 clusters of 15 spare cells, within 29 um of every register
       (specification, section 6.5; integration notes, section 2.4)
     - Release 1.0 had none, so a fix after tape-out would have needed new
       placement and every mask. A small fix now needs new metal and via
       masks only.
   * - Every layout stage estimates and extracts with the sign-off's layer
       and cut resistances (specification, section 8)
     - The stages read M1 to M4 up to 2.2 times more resistive than the
       sign-off, and the extractions of routing, of the final stage and of
       the hand-off parasitics read the cuts at a thousandth of the
       sign-off's value. The SPEF files of release 1.1 carry the sign-off's
       cut resistances.
   * - Both clock trees held to 60 ps of slew at every pin, corner and mode
       (``set_max_transition -clock_path`` in the constraints; specification,
       section 7.6)
     - Release 1.0 had 62 pins over 60 ps at SS, at most 69.6 ps, where the
       tree was meant to meet 60 ps. The clock insertion at SS rose from
       267.6 to 290.2 ps (mean), and the timing models' arcs moved with it.
   * - A 12 um wire between each tap input's buffer and its pin register,
       and the ECO stage's tap buffer sizing checked again after routing
       (specification, section 8)
     - Hold at FF was 3.4 ps on a tap input whose buffer was already the
       slowest. Every tap input now keeps more than the block's worst hold
       of 8.9 ps in ``func``.
   * - The starting utilization defined as the synthesized cells and SRAMs
       over the core, without the tap cells (specification, section 6.1)
     - The floorplan check judged the figure with the taps, 54.95% against
       its limit of 55%, although the outline was sized without them. It
       now judges 54.4%.

The figures of the two releases are compared below, from sign-off runs S4
and S5. Clock slew and skew come from the project's clock report.

============================================  ========================  ========================
Figure                                        Release 1.0 (S4)          Release 1.1 (S5)
============================================  ========================  ========================
Placed cells                                  57,773                    58,611, 495 of them spare
Setup slack, func, SS                         +79.0 ps                  +46.9 ps
Hold slack, FF, func / shift                  +3.4 ps / +3.4 ps         +8.9 ps / +5.2 ps
Largest clock-tree slew at SS                 69.6 ps                   53.8 ps
Register clock skew at SS                     12.8 ps                   21.6 ps
Static IR drop, VDD / VSS                     0.52% / 0.54%             0.52% / 0.47%
Power at the workload, TT                     97.4 mW                   98.1 mW
Wire length                                   297,827 um                304,764 um
============================================  ========================  ========================

Setup fell because the stages now repair to their margins on estimates that
match the sign-off, and because of the tap inputs' wire. The register skew
rose above the tree's aim of 20 ps, which no limit binds (section 8).


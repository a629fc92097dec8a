====
Runs
====

The layout runs below take the block at ``LANES`` = 3, with nine SRAMs, from
the floorplan towards the GDS. Each run name is used by the records in this
folder. Runs L3-01 to L3-10 read netlist N1, runs L3-11 to L3-14 read
netlist N2, runs L3-15 to L3-18 and L3-23 read netlist N3, and runs L3-19 to
L3-22 read netlist N4 (section 2). Runs L3-01 to L3-14 used 4 threads and
runs L3-15 to L3-23 used 3.

Runs S1 to S13 are whole sign-off runs, each in a clean checkout of the
commit named with it, and R1 to R7 are the release runs of releases 1.0,
1.1, 1.2, 1.3, 1.4, 1.5 and 1.6. S1 took the layout of L3-15 and S2 that of L3-19. S3 took a
layout built from N4 by the flow of its own commit, which repairs slew and
hold in both modes and buffers every port. S4 took a layout built from N5 by
the flow of its own commit, with the grid closed against the chip's contact
plan, the ECO stage and the clock tree built for skew. S5 took a layout
built from N5 by the flow of release 1.1, with spare cells, the sign-off's
resistances in every stage and the clock trees held to 60 ps of slew.
S6 and S7 built release 1.1 as S5 did, then ECO 1 on its routed database,
and signed off both layouts, each with its configuration. R3 repeated S7 at
the release bars from the release commit of 1.2.

Runs E0, D1 and E1 tried the ECO stage and the new clock tree, and runs IR-1
to IR-3 the power grid, each on N4 in a working checkout (run records "ECO
stage, runs E0, D1 and E1" and "IR drop and power grid"). Trials SP0 to SP5
tried the spare cells of release 1.1 on N5 in a working checkout, each with
4 threads (run record "Spare cells, trials SP0 to SP5"). Runs T4 and T5 are
sign-off runs of N5 in a working checkout, T4 before and T5 after the
outline was held at its frozen size. Runs E0 to T5 used 4 threads.

Trials P1 to P6, I1 and I2 built the layout of release 1.1 from N5 in a
working checkout with 4 threads, P1 to P6 without and I1 and I2 with the
spare cells (run record "Parasitics, clock slew and tap hold, trials P1 to
P6"). Their rows give the router's own timing of the final database in
``func``, and SO-P6 the sign-off timing of P6's layout.

Trials X1 to X5 ran ECO 1 on the routed database of release 1.1, rebuilt in
a working checkout from N5 with the flow of release 1.1, each with 4 threads
(run record "ECO 1 in metal, trials X1 to X5, runs S6 and S7"). Their rows give the
ECO stage's own timing on extracted wires. N6 is the patched RTL of ECO 1,
synthesized as the reference of its equivalence checks, and no layout is
built from it.

N7 is the RTL of N6 synthesized at the speed grade's period of 0.833 ns
under its own constraints (``make fse_1200-synth``). K1 is the grade's
layout, N7 through the flow of release 1.1 with the grade's settings, in a
working checkout with 4 threads, and T6 its sign-off run there (run record
"Speed grade 1200, netlist N7, layout K1 and sign-off run T6"). S8 built
release 1.1, ECO 1 and the grade in a clean checkout and signed off the
three layouts (run record "Sign-off run S8"), and R4 repeated it at the
release bars from the release commit of 1.3 (run record "Release run R4").

N8 is the RTL of N6 with the derivative's patch, ``LANES`` = 2 and six
SRAMs, synthesized at 0.889 ns under the block's constraints (``make
fse_lanes2-synth``). F1 to F3 are the derivative's layouts, N8 through the
block's flow with three stages of the derivative's settings, in a working
checkout with 4 threads, F0 the two-column arrangement placed once for
comparison, and T7 the sign-off run of F3 there (run record "Two-lane
derivative, netlist N8, layouts F1 to F3 and sign-off run T7").

N9 is the RTL of N6 with the respin's patch, the SRAM ports and read
registers gated (``make fse_lp-synth``). L1 to L4 are the respin's layouts,
N9 through the block's flow with four stages of the respin's settings, in a
working checkout with 4 threads, T8 the sign-off run of L2 there and T9
that of L4 (run record "Low-power respin, netlist N9, layouts L1 to L4 and
sign-off run T9"). L5 to L14 are the layouts of release 1.6, N9 through the
same flow with its clock tree built again, in a working checkout with 4
threads, and T10 the sign-off run of L14 there (run record "Hand-off
revision of the respin, layouts L5 to L14 and sign-off run T10").

Q1 to Q3 ran the sign-off's ``rtl`` item alone on the five layouts of
releases 1.1 to 1.4 and 1.6, rebuilt in a working checkout, with the loop
filter's entry under ``[[retimed]]`` as before, without it and narrowed to
its carry rows (run record "Retimed registers of the rtl item, runs Q1 to
Q3"). S12 and S13 signed off the same five layouts with the narrowed
patterns, in one entry and in two.

The RTL was first frozen at commit af65fd0, reopened once for the loop
protection, and frozen again at commit 3c06f63 (netlist N5). The outline is
that of S3, a die of 111.942 x 179.010 µm (20,039 µm²) around a core of
109.782 x 176.850 µm (19,415 µm²), held fixed since.

1 Results
=========

The table gives the last stage that each run reached and its figures there.
WNS and TNS are setup figures at the slow corner (SS, 0.63 V, 100 C) and hold
is the worst hold slack over the slow and the fast corner (FF). Before the
clock tree the clocks are ideal and hold is not repaired, so no hold figure is
given. Placement and clock-tree figures rest on estimated wires, global-route
figures on the global routes, and routed figures on extraction. Area is the
cell and SRAM area with the utilization of the core. A dash means that the
figure was not taken in that run. The rows of S1 to S3 give the sign-off
timing on extracted wires, WNS and TNS in ``func`` and hold over both modes,
the overflow of their layout's global route and the DRC violations that the
sign-off judges.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (µm², %)
   * - L3-01
     - placement
     - +49.1
     - 0
     - —
     - —
     - —
     - —
   * - L3-02
     - first placement, stopped (GPL-0301)
     - —
     - —
     - —
     - —
     - —
     - —
   * - L3-03
     - placement
     - −676.8
     - −10,674.9
     - —
     - —
     - —
     - —
   * - L3-04
     - placement
     - +1.1
     - 0
     - —
     - —
     - —
     - —
   * - L3-05
     - placement
     - −55.5
     - −77.2
     - —
     - —
     - —
     - —
   * - L3-06
     - placement
     - +28.5
     - 0
     - —
     - —
     - —
     - 10,724, 60
   * - L3-07
     - clock tree
     - +24.1
     - 0
     - +8.1
     - —
     - —
     - 11,090, 62
   * - L3-08
     - clock tree
     - +1.5
     - 0
     - −0.1
     - —
     - —
     - 11,431, 64
   * - L3-09
     - detailed route, stopped
     - +39.7 (global route)
     - 0
     - +8.0
     - 0
     - about 900
     - —
   * - L3-10
     - detailed route
     - +30.5 (global route)
     - 0
     - +6.6
     - 0
     - 2,826
     - —
   * - L3-11
     - detailed route
     - +68.6 (global route)
     - 0
     - +10.2
     - 0
     - 2,826
     - 11,792, 62
   * - L3-12
     - detailed route
     - +91.2
     - 0
     - +5.8
     - 0
     - 0
     - 11,787, 62
   * - L3-13
     - fill, stopped (DPL-0050)
     - —
     - —
     - —
     - —
     - —
     - —
   * - L3-14
     - GDS
     - +85.0
     - 0
     - +4.9
     - 0
     - 0
     - 11,782, 62
   * - L3-15
     - GDS
     - +26.8
     - 0
     - +8.1
     - 0
     - 0
     - 9,913, 61
   * - L3-16
     - GDS
     - +24.9
     - 0
     - +11.2
     - 0
     - 0
     - —
   * - L3-17
     - GDS
     - +31.3
     - 0
     - +6.7
     - 0
     - 0
     - 9,902, 61
   * - L3-18
     - GDS
     - +31.5
     - 0
     - +6.0
     - 0
     - —
     - —
   * - L3-19
     - GDS
     - +95.7
     - 0
     - +8.5
     - 0
     - 0
     - 11,966, 62
   * - L3-20
     - GDS
     - +76.8
     - 0
     - −1.2
     - 0
     - 0
     - 11,972, 62
   * - L3-21
     - GDS
     - +21.6
     - 0
     - +8.2
     - 0
     - 0
     - 11,940, 61
   * - L3-22
     - GDS
     - +36.4
     - 0
     - +8.3
     - 0
     - 0
     - 11,965, 62
   * - L3-23
     - GDS
     - +29.6
     - 0
     - +10.1
     - 0
     - 0
     - 9,858, 61
   * - S1 (a04f3e4)
     - sign-off
     - +32.9
     - 0
     - −75.1
     - 0
     - 0
     - 9,913, 61
   * - S2 (af65fd0)
     - sign-off
     - +99.7
     - 0
     - −74.0
     - 0
     - 0
     - 11,966, 62
   * - S3 (eab7125)
     - sign-off
     - +36.2
     - 0
     - +7.2
     - 0
     - 0
     - 11,965, 62
   * - E0
     - ECO, nothing to fix, final DEF equal to S3's
     - +36.2
     - 0
     - +7.2
     - 0
     - 0
     - 11,965, 62
   * - D1
     - ECO repair of a damaged copy of E0
     - +15.2
     - 0
     - +7.2
     - —
     - —
     - —
   * - E1
     - GDS, new clock tree and ECO
     - +75.0
     - 0
     - +6.2
     - 0
     - 0
     - 11,949, 62
   * - IR-3
     - GDS, grid of the contact plan
     - +33.4
     - 0
     - +4.1
     - 0
     - 0
     - —
   * - T4
     - sign-off, die of 20,575 µm²
     - +66.6
     - 0
     - +3.1
     - 0
     - 0
     - 12,184, 61
   * - T5
     - sign-off
     - +79.0
     - 0
     - +3.4
     - 0
     - 0
     - 12,153, 63
   * - S4 (e85530c)
     - sign-off
     - +79.0
     - 0
     - +3.4
     - 0
     - 0
     - 12,153, 63
   * - R1 (29887e7)
     - release bars
     - +79.0
     - 0
     - +3.4
     - 0
     - 0
     - 12,153, 63
   * - SP0
     - final database, no spare cells
     - +79.4
     - 0
     - +4.1
     - 0
     - 0
     - 12,153, 63
   * - SP1
     - GDS, 33 spare clusters
     - +87.4
     - 0
     - +4.3
     - 0
     - 0
     - 12,242, 63
   * - SP2
     - final database, 2 spare flops a cluster
     - +66.3
     - 0
     - +8.2
     - 0
     - 0
     - 12,263, 63
   * - SP3
     - final database, 1 spare flop a cluster
     - +81.8
     - 0
     - +1.0
     - 0
     - 0
     - 12,195, 63
   * - SP4
     - final database, spare flops off the clock
     - +64.5
     - 0
     - +7.1
     - 0
     - 0
     - 12,261, 63
   * - SP5
     - final database, no spare flops
     - +48.5
     - 0
     - +0.8
     - 0
     - 0
     - 12,186, 63
   * - P1
     - final database, sign-off resistances, clock-path slew limit
     - +76.4
     - 0
     - +6.0
     - 0
     - —
     - —
   * - P2
     - final database, BUFx6f wire driver on SRAM chains
     - +68.3
     - 0
     - +6.1
     - 0
     - —
     - —
   * - P3
     - final database, BUFx16f SRAM leaves, shift setup repair
     - +50.4
     - 0
     - +5.7
     - 0
     - —
     - —
   * - P4
     - final database, tap leaves one level up (dropped)
     - +82.4
     - 0
     - -41.8
     - 0
     - —
     - —
   * - P5
     - final database, 12 um tap wire
     - +51.4
     - 0
     - +6.1
     - 0
     - —
     - —
   * - P6
     - final database, tap pairs held firm
     - +40.8
     - 0
     - +9.1
     - 0
     - —
     - —
   * - SO-P6
     - sign-off timing and clocks of P6
     - +36.9
     - 0
     - +9.2
     - 0
     - —
     - —
   * - I1
     - final database, P6 with spare clusters
     - +39.1
     - 0
     - +5.5
     - 0
     - —
     - —
   * - I2
     - final database, tap buffers stepped back after routing
     - +39.0
     - 0
     - +8.4
     - 0
     - —
     - —
   * - S5 (66e2096)
     - sign-off
     - +46.9
     - 0
     - +5.2
     - 0
     - 0
     - 12,267, 63
   * - R2 (b8d0cab)
     - release bars
     - +46.9
     - 0
     - +5.2
     - 0
     - 0
     - 12,267, 63
   * - S7 (16c5122), fse
     - sign-off, release 1.1
     - +46.9
     - 0
     - +5.2
     - 0
     - 0
     - 12,267, 63
   * - S7 (16c5122), fse_eco1
     - sign-off, ECO 1
     - +47.2
     - 0
     - +5.1
     - 0
     - 0
     - 12,267, 63
   * - R3 (6a602c6), fse
     - release bars, release 1.1
     - +46.9
     - 0
     - +5.2
     - 0
     - 0
     - 12,267, 63
   * - R3 (6a602c6), fse_eco1
     - release bars, ECO 1
     - +47.2
     - 0
     - +5.1
     - 0
     - 0
     - 12,267, 63

   * - S8 (28b857f), fse
     - sign-off, release 1.1
     - +46.9
     - 0
     - +5.2
     - 0
     - 0
     - 12,267, 63
   * - S8 (28b857f), fse_eco1
     - sign-off, ECO 1
     - +47.2
     - 0
     - +5.1
     - 0
     - 0
     - 12,267, 63
   * - S8 (28b857f), fse_1200
     - sign-off, speed grade
     - +18.8
     - 0
     - +8.6
     - 0
     - 0
     - 12,289, 63

   * - R4 (f87d1c5), fse
     - release bars, release 1.1
     - +46.9
     - 0
     - +5.2
     - 0
     - 0
     - 12,267, 63
   * - R4 (f87d1c5), fse_eco1
     - release bars, ECO 1
     - +47.2
     - 0
     - +5.1
     - 0
     - 0
     - 12,267, 63
   * - R4 (f87d1c5), fse_1200
     - release bars, speed grade
     - +18.8
     - 0
     - +8.6
     - 0
     - 0
     - 12,289, 63

   * - K1
     - final database, speed grade at 0.833 ns
     - +23.7
     - 0
     - +9.4
     - 0
     - 0
     - 12,393, 64
   * - T6, fse_1200
     - sign-off, speed grade, working checkout
     - +18.8
     - 0
     - +8.6
     - 0
     - 0
     - 12,289, 63

   * - S9 (a37eb61), fse
     - sign-off, release 1.1
     - +46.9
     - 0
     - +5.2
     - 0
     - 0
     - 12,267, 63
   * - S9 (a37eb61), fse_eco1
     - sign-off, ECO 1
     - +47.2
     - 0
     - +5.1
     - 0
     - 0
     - 12,267, 63
   * - S9 (a37eb61), fse_1200
     - sign-off, speed grade
     - +18.8
     - 0
     - +8.6
     - 0
     - 0
     - 12,289, 63
   * - S9 (a37eb61), fse_lanes2
     - sign-off, derivative
     - +71.2
     - 0
     - +8.5
     - 0
     - 0
     - 9,779, 62

   * - S10 (b172a67), fse
     - sign-off, release 1.1
     - +46.9
     - 0
     - +5.2
     - 0
     - 0
     - 12,267, 63
   * - S10 (b172a67), fse_eco1
     - sign-off, ECO 1
     - +47.2
     - 0
     - +5.1
     - 0
     - 0
     - 12,267, 63
   * - S10 (b172a67), fse_1200
     - sign-off, speed grade
     - +18.8
     - 0
     - +8.6
     - 0
     - 0
     - 12,289, 63
   * - S10 (b172a67), fse_lanes2
     - sign-off, derivative
     - +71.2
     - 0
     - +8.5
     - 0
     - 0
     - 9,779, 62
   * - S10 (b172a67), fse_lp
     - sign-off, respin
     - +46.5
     - 0
     - +7.3
     - 0
     - 0
     - 12,285, 63

   * - S13 (4df5da9), fse
     - sign-off, release 1.1
     - +46.9
     - 0
     - +5.2
     - 0
     - 0
     - 12,267, 63
   * - S13 (4df5da9), fse_eco1
     - sign-off, ECO 1
     - +47.2
     - 0
     - +5.1
     - 0
     - 0
     - 12,267, 63
   * - S13 (4df5da9), fse_1200
     - sign-off, speed grade
     - +18.8
     - 0
     - +8.6
     - 0
     - 0
     - 12,289, 63
   * - S13 (4df5da9), fse_lanes2
     - sign-off, derivative
     - +71.2
     - 0
     - +8.5
     - 0
     - 0
     - 9,779, 62
   * - S13 (4df5da9), fse_lp
     - sign-off, respin of release 1.6
     - +53.6
     - 0
     - +11.0
     - 0
     - 0
     - 12,311, 63

   * - S12 (a482bd8), fse
     - sign-off, release 1.1
     - +46.9
     - 0
     - +5.2
     - 0
     - 0
     - 12,267, 63
   * - S12 (a482bd8), fse_eco1
     - sign-off, ECO 1
     - +47.2
     - 0
     - +5.1
     - 0
     - 0
     - 12,267, 63
   * - S12 (a482bd8), fse_1200
     - sign-off, speed grade
     - +18.8
     - 0
     - +8.6
     - 0
     - 0
     - 12,289, 63
   * - S12 (a482bd8), fse_lanes2
     - sign-off, derivative
     - +71.2
     - 0
     - +8.5
     - 0
     - 0
     - 9,779, 62
   * - S12 (a482bd8), fse_lp
     - sign-off, respin of release 1.6
     - +53.6
     - 0
     - +11.0
     - 0
     - 0
     - 12,311, 63

   * - R7 (7f5110a), fse
     - release bars, release 1.1
     - +46.9
     - 0
     - +5.2
     - 0
     - 0
     - 12,267, 63
   * - R7 (7f5110a), fse_eco1
     - release bars, ECO 1
     - +47.2
     - 0
     - +5.1
     - 0
     - 0
     - 12,267, 63
   * - R7 (7f5110a), fse_1200
     - release bars, speed grade
     - +18.8
     - 0
     - +8.6
     - 0
     - 0
     - 12,289, 63
   * - R7 (7f5110a), fse_lanes2
     - release bars, derivative
     - +71.2
     - 0
     - +8.5
     - 0
     - 0
     - 9,779, 62
   * - R7 (7f5110a), fse_lp
     - release bars, respin of release 1.6
     - +53.6
     - 0
     - +11.0
     - 0
     - 0
     - 12,311, 63

   * - S11 (afe2155), fse
     - sign-off, release 1.1
     - +46.9
     - 0
     - +5.2
     - 0
     - 0
     - 12,267, 63
   * - S11 (afe2155), fse_eco1
     - sign-off, ECO 1
     - +47.2
     - 0
     - +5.1
     - 0
     - 0
     - 12,267, 63
   * - S11 (afe2155), fse_1200
     - sign-off, speed grade
     - +18.8
     - 0
     - +8.6
     - 0
     - 0
     - 12,289, 63
   * - S11 (afe2155), fse_lanes2
     - sign-off, derivative
     - +71.2
     - 0
     - +8.5
     - 0
     - 0
     - 9,779, 62
   * - S11 (afe2155), fse_lp
     - sign-off, respin of release 1.6
     - +53.6
     - 0
     - +11.0
     - 0
     - 0
     - 12,311, 63

   * - R6 (a62bea5), fse
     - release bars, release 1.1
     - +46.9
     - 0
     - +5.2
     - 0
     - 0
     - 12,267, 63
   * - R6 (a62bea5), fse_eco1
     - release bars, ECO 1
     - +47.2
     - 0
     - +5.1
     - 0
     - 0
     - 12,267, 63
   * - R6 (a62bea5), fse_1200
     - release bars, speed grade
     - +18.8
     - 0
     - +8.6
     - 0
     - 0
     - 12,289, 63
   * - R6 (a62bea5), fse_lanes2
     - release bars, derivative
     - +71.2
     - 0
     - +8.5
     - 0
     - 0
     - 9,779, 62
   * - R6 (a62bea5), fse_lp
     - release bars, respin
     - +46.5
     - 0
     - +7.3
     - 0
     - 0
     - 12,285, 63

   * - R5 (9d97ee6), fse
     - release bars, release 1.1
     - +46.9
     - 0
     - +5.2
     - 0
     - 0
     - 12,267, 63
   * - R5 (9d97ee6), fse_eco1
     - release bars, ECO 1
     - +47.2
     - 0
     - +5.1
     - 0
     - 0
     - 12,267, 63
   * - R5 (9d97ee6), fse_1200
     - release bars, speed grade
     - +18.8
     - 0
     - +8.6
     - 0
     - 0
     - 12,289, 63
   * - R5 (9d97ee6), fse_lanes2
     - release bars, derivative
     - +71.2
     - 0
     - +8.5
     - 0
     - 0
     - 9,779, 62

   * - F1
     - final database, derivative, lane regions by drivers
     - +69.5
     - 0
     - +11.6
     - 2
     - 0
     - —
   * - F2
     - global route, derivative, Stokes region by loads
     - +22.7
     - 0
     - +9.6
     - 0
     - —
     - —
   * - F3
     - final database, derivative, with the tap strip
     - +70.7
     - 0
     - +8.3
     - 0
     - 0
     - 9,779, 62
   * - T7, fse_lanes2
     - sign-off, derivative, working checkout
     - +71.2
     - 0
     - +8.5
     - 0
     - 0
     - 9,779, 62

   * - L1
     - global route, respin, gates driving the SRAM pins
     - +31.2
     - 0
     - +6.7
     - 0
     - —
     - —
   * - L2
     - final database, respin, a leaf below each gate
     - +39.6
     - 0
     - +11.9
     - 0
     - 0
     - —
   * - T8, fse_lp
     - sign-off of L2, working checkout, clock offset -10.7 ps
     - +52.3
     - 0
     - +9.2
     - 0
     - 0
     - 12,288, 63
   * - L3
     - final database, respin, BUFx4 at the root
     - +32.7
     - 0
     - +10.2
     - 0
     - 0
     - —
   * - L4
     - final database, respin, BUFx6f at the root
     - +45.3
     - 0
     - +11.4
     - 0
     - 0
     - —
   * - T9, fse_lp
     - sign-off of L4, working checkout
     - +46.5
     - 0
     - +7.3
     - 0
     - 0
     - 12,285, 63
   * - L5
     - final database, revision, fit and read gates hung before the SRAM gates
     - +48.1
     - 0
     - +11.4
     - 0
     - 0
     - —
   * - L6
     - final database, revision, hung after the SRAM gates, root BUFx8
     - +51.4
     - 0
     - +11.2
     - 0
     - 0
     - —
   * - L7
     - final database, revision, second pass, clock slew 63.2 ps
     - +47.6
     - 0
     - +11.4
     - 0
     - 0
     - —
   * - L8
     - final database, revision, slew bound, root delay cell
     - +51.4
     - 0
     - +11.4
     - 0
     - 0
     - —
   * - L9
     - final database, revision, more cell sizes, root BUFx8
     - +44.6
     - 0
     - +11.3
     - 0
     - 0
     - —
   * - L10
     - final database, revision, taps along the root net
     - +55.0
     - 0
     - +11.4
     - 0
     - 0
     - —
   * - L11
     - final database, revision, taps beside loads, clock slew 61.0 ps
     - +49.6
     - 0
     - +11.6
     - 0
     - 0
     - —
   * - L12
     - final database, revision, first stage sized, skew 21.5 ps
     - +48.9
     - 0
     - +10.8
     - 0
     - 0
     - —
   * - L13
     - final database, revision, tap slots hung, ECO trim, skew 15.9 ps
     - +48.8
     - 0
     - +11.0
     - 0
     - 0
     - —
   * - L14
     - final database, revision, root BUFx10, skew 16.7 ps
     - +53.0
     - 0
     - +11.7
     - 0
     - 0
     - —
   * - T10, fse_lp
     - sign-off of L14, working checkout
     - +53.6
     - 0
     - +11.0
     - 0
     - 0
     - 12,311, 63

   * - X1
     - ECO 1 routed, count at stage e
     - -83.4
     - —
     - +3.4
     - 0
     - 0
     - —
   * - X2
     - ECO 1 routed, count at stage f, one scan link buffered
     - +49.2
     - 0
     - +5.2
     - 0
     - 0
     - —
   * - X3
     - ECO 1 routed, QN nets named after the registers
     - +49.2
     - 0
     - +5.2
     - 0
     - 0
     - —
   * - X4
     - ECO 1 routed, flops storing the complement
     - +49.2
     - 0
     - +5.0
     - 0
     - 0
     - —
   * - X5
     - ECO 1 routed, QN nets under the RTL's register names
     - +49.2
     - 0
     - +5.0
     - 0
     - 0
     - —

2 Netlists
==========

All seven netlists were synthesized at ``LANES`` = 3 with the project's
synthesis make variable (``$(call SYNTHESIZE,DIR,3)``). N2 was made from a copy
of the RTL taken into the run's own folder, because the RTL in the checkout was
being changed during the runs, and the layout and its equivalence proof must
read the same sources. N3 and N4 were made in clean checkouts of the RTL as
committed at the time, N4 after the fit engine's logic was shortened. N5
is the RTL of commit 3c06f63, with the loop protection, and S4 made it again
in a clean checkout with the same checksum. N6 is the RTL of N5 with the
patch of ECO 1 (``make eco1-synth``), synthesized from the patched copy in
``build/eco1/src``. N7 is the same RTL synthesized at 0.833 ns under
``constraints/fse_1200_func.sdc`` (``make fse_1200-synth``). N8 is the
derivative's RTL at two lanes, from the copy in ``build/fse_lanes2/src``
(``make fse_lanes2-synth``). N9 is the respin's RTL, from the copy in
``build/fse_lp/src`` (``make fse_lp-synth``).

.. list-table::
   :header-rows: 1

   * - Netlist
     - RTL (SHA-256 prefix of the sources in file-list order)
     - Cells
     - Registers
     - Area with SRAMs (µm²)
     - Netlist SHA-256 prefix
   * - N1
     - not kept
     - 43,848
     - 12,229
     - 9,481
     - ``fa5ba3a9367f``
   * - N2
     - ``ed02e58d3277``
     - 47,476
     - 13,299
     - 10,081
     - ``10a4144e028c``
   * - N3
     - ``ebda5edb503f``
     - 39,120
     - 9,666
     - 8,536
     - ``5c1d7fb1d18b``
   * - N4
     - ``7c56d70c2494``
     - 48,631
     - 13,667
     - 10,231
     - ``32cafa5f6855``
   * - N5
     - ``d5a824ac9bc0``
     - 50,864
     - 14,110
     - 10,513
     - ``f2aa16a0ea2d``
   * - N6
     - ``29f7a339e820``
     - 50,828
     - 14,116
     - 10,516
     - ``f3e45a2e46f4``
   * - N7
     - ``29f7a339e820``
     - 51,131
     - 14,116
     - 10,532
     - ``b3128032ed19``
   * - N8
     - ``020b8d9410f6``
     - 41,861
     - 11,950
     - 8,361
     - ``3c32f1b0594c``
   * - N9
     - ``6d6cd951735e``
     - 51,106
     - 14,125
     - 10,534
     - ``71f8f57f58b4``

3 Equivalence runs
==================

The proofs below compare a netlist with the RTL in the equivalence checker,
with ``scan_en`` held at 0 and, for layout netlists, ``scan_out`` taken off
both sides (the make target ``equiv-placed``).

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Against
     - Result
     - Time
   * - EQ-01
     - placed netlist of L3-10 (from N1)
     - RTL of the checkout at the time of the proof
     - not equivalent (2,403 registers without partner)
     - 2 min
   * - EQ-02
     - N2
     - RTL ``ed02e58d3277``
     - equivalent
     - 14 s
   * - EQ-03
     - placed netlist of L3-11
     - RTL ``ed02e58d3277``
     - equivalent
     - 48 s
   * - EQ-04
     - placed netlist of L3-14
     - RTL ``ed02e58d3277``
     - equivalent
     - 34 s
   * - EQ-05
     - placed netlist of L3-17
     - RTL ``ebda5edb503f``
     - equivalent
     - 29 s
   * - EQ-06
     - placed netlist of L3-22
     - RTL ``7c56d70c2494``
     - equivalent
     - 26 s
   * - EQ-07
     - placed netlist of L3-23
     - RTL ``ebda5edb503f``
     - equivalent
     - 31 s
   * - EQ-08
     - N8, the derivative's synthesized netlist (``make fse_lanes2-equiv``)
     - RTL ``020b8d9410f6``, registers free, six SRAMs as boxes
     - equivalent
     - 10 s
   * - EQ-09
     - N9, the respin's synthesized netlist (``make fse_lp-equiv``)
     - RTL ``6d6cd951735e``, registers free, nine SRAMs as boxes
     - equivalent
     - 11 s

4 Records
=========

The runs that decided something have a record of their own.

.. list-table::
   :header-rows: 1

   * - Record
     - Runs
     - Decision
   * - ``layout_lane_regions.rst``
     - L3-01 to L3-06
     - lane regions from the registers' cones, fit band at 36% of the core
   * - ``layout_sram_clocks.rst``
     - L3-07 to L3-09
     - regions released before legalization, SRAM clock leaves balanced by delay cells
   * - ``layout_sram_orientation.rst``
     - L3-09 to L3-12
     - every SRAM column at R0, pin edges on the 0.144 µm track grid
   * - ``layout_final.rst``
     - L3-13, L3-14
     - fillers of every flavour; figures of the layout at every stage and corner
   * - ``layout_equivalence.rst``
     - EQ-01 to EQ-04
     - the layout proves against the RTL copy that it was synthesized from
   * - ``layout_signoff_repairs.rst``
     - L3-15 to L3-23
     - a buffer at every port, one hold buffer for each tap input at most
       30 µm before its flop, slew and hold repaired in the shift mode too
   * - ``signoff_s1_s2.rst``
     - S1, S2
     - accesses set up in the APB end's reset end with ``pslverr``, the loop
       filter listed as retimed
   * - ``signoff_s3.rst``
     - S3
     - shift hold, slew and port buffers closed, IR drop at the feed points
       and the general mutant bar still failing
   * - ``views_check.rst``
     - S3, S4
     - hand-off views built from the sign-off layout and repeated exactly,
       timing models within 1.1 ps of the block at every port and corner
   * - ``layout_eco.rst``
     - E0, D1, E1
     - the ECO stage on the routed database, which repeats exactly and reports
       when it has nothing to fix, tap hold buffers left at their size
   * - ``clock_skew.rst``
     - S3, E1
     - SRAM delay chains beside their driver, register skew at SS from
       42.8 to 19.9 ps
   * - ``ir_grid.rst``
     - S3, IR-1 to IR-3
     - the IR check fed at the chip's contact plan, wider M5 straps and
       stacks of eight rows over the SRAM columns
   * - ``mutants_closure.rst``
     - M1, M2
     - directed cases for the solver's shift and the unwrapping clamp, and
       checks on internal signals for the survivors that no port shows
   * - ``own_checks.rst``
     - S3
     - every own check fails on a bad input, two of them after a fix
   * - ``signoff_s4.rst``
     - T4, T5, S4
     - the outline held at its frozen size, the mutant survivors that change
       no output listed as a fault of the command
   * - ``release_r1.rst``
     - R1
     - release 1.0 rebuilt from a clean clone with the views of S4, not
       signed off at the release bars because of the mutant item
   * - ``spare_cells.rst``
     - SP0 to SP5
     - 33 clusters of tied spare cells within 29 µm of every register, the
       spare flops on the clock tree, the register skew left open at 20.5 ps
   * - ``layout_p_trials.rst``
     - P1 to P6, SO-P6, I1, I2
     - every stage on the sign-off's resistances, the clock trees held to
       60 ps of slew at every corner, a wire and firm placement for the tap
       inputs' hold, tap buffers stepped back after the ECO's routing
   * - ``signoff_s5.rst``
     - S5
     - release 1.1, every check passed but the mutant item, with setup,
       hold, clock slew, skew, IR drop, power and wire length against S4
   * - ``release_r2.rst``
     - R2
     - release 1.1 rebuilt from a clean clone with the views of S5, not
       signed off at the release bars because of the mutant item
   * - ``eco1.rst``
     - X1 to X5, S6, S7, R3
     - ECO 1 in metal with 35 spare cells: the count moved one stage for
       setup, the flops store their registers' complement for equivalence,
       both layouts signed off but for the mutant item, release 1.2
   * - ``fse_1200.rst``
     - N7, K1, T6
     - the speed grade at 0.833 ns in release 1.2's slot, closed at the
       first layout, with the cause of its SRAM clock spread
   * - ``signoff_s8.rst``, ``release_r4.rst``
     - S8, R4
     - the three configurations of release 1.3, open on the mutant item
       alone, every view equal to the release notes' checksums
   * - ``signoff_s9.rst``
     - S9
     - the four configurations, the derivative signed off, every view of
       releases 1.1 to 1.3 equal to the release notes' checksums
   * - ``release_r5.rst``
     - R5
     - release 1.4 signed off at the release bars, releases 1.1 to 1.3
       failing on the mutant item alone, all 61 views equal to the release
       notes' checksums
   * - ``fse_lanes2.rst``
     - N8, F0 to F3, T7
     - the two-lane derivative: three SRAM columns by lane and statistic
       against two, a Stokes region by loads, the tap strip, its sign-off
       against release 1.2
   * - ``signoff_s10.rst``
     - S10
     - the five configurations, the derivative and the respin signed off,
       every view of releases 1.1 to 1.4 equal to the release notes'
       checksums, the respin's equal to T9's
   * - ``release_r6.rst``
     - R6
     - releases 1.5 and 1.4 signed off at the release bars, releases 1.1 to
       1.3 failing on the mutant item alone, all 76 views equal to the
       release notes' checksums
   * - ``fse_lp.rst``
     - N9, L1 to L4, T8, T9
     - the low-power respin: release 1.2's power by group, SRAM ports and
       read registers gated, a leaf below each port gate, a delay cell at
       the root for the clock offset, its sign-off against release 1.2
   * - ``signoff_s11.rst``
     - S11
     - the five configurations, the derivative and the respin of release
       1.6 signed off, every figure and view of releases 1.1 to 1.4 equal
       to S10's with the moved folders' runs renamed
   * - ``release_r7.rst``
     - R7
     - releases 1.6 and 1.4 signed off at the release bars, releases 1.1 to
       1.3 failing on the mutant item alone, all 76 views of 1.1 to 1.4 and
       1.6 equal to the release notes' checksums
   * - ``ci_time.rst``
     - CI at 400ab40
     - CI timed alone in a fresh clone, item by item: 19 min 29 s
   * - ``fse_lp_revision.rst``
     - L5 to L14, T10
     - the respin's hand-off revision: registers by branch, the fit engine's,
       read-register and tap slot gates hung by arrival, the root sized,
       a routed trim, its sign-off and path classes against release 1.5
   * - ``rtl_retimed.rst``
     - Q1 to Q3
     - the ``rtl`` item with the whole loop filter, nothing and the carry
       rows under ``[[retimed]]``: 116 to 124 registers without a partner,
       all in the carry rows, the delay words paired again
   * - ``signoff_s12.rst``
     - S12, S13
     - the five configurations with the narrowed ``[[retimed]]`` entry and
       the proof of each synthesized netlist among the own checks, every
       figure and view equal to S11's

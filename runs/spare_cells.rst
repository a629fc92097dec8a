=================================
Spare cells, trials SP0 to SP5
=================================

Release 1.1 of the layout adds clusters of spare cells, so that the next
small fix can be made in metal alone (specification, section 6.5). The
placement step lays them out after its global placement
(``flow/spares.tcl``), and the floorplan check holds the placed DEF to the
29 µm reach of the specification. Every trial below read the netlist N5 and
used 4 threads on 4 pinned cores.

1 Trials
========

SP1 is the flow of commit 407f2df, built from the floorplan to the GDS. SP0
is the flow of commit be251ab, without spares, built again in a scratch
folder for comparison. SP2 to SP5 changed one thing in a scratch copy of
SP1's flow to find what moves the clock tree (section 4).

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Trial
     - Layout
     - Checks run
   * - SP0
     - no spare cells
     - the flow's own timing, register arrivals at SS
   * - SP1
     - 33 clusters of 15 cells, 3 spare flops each, on the clock nets before
       the tree
     - floorplan check, bad input, placed equivalence, scan shift, clock
       report, sign-off ``structure``, ``rtl``, ``equiv``, ``placement``,
       ``clocks``, ``gatesim``, ``slack``, ``electrical``, ``routing``
   * - SP2
     - as SP1 with 2 spare flops a cluster
     - register arrivals at SS
   * - SP3
     - as SP1 with 1 spare flop a cluster
     - register arrivals at SS
   * - SP4
     - as SP1 with the spare flops' clock pins tied low, off the tree
     - register arrivals at SS
   * - SP5
     - as SP1 without spare flops
     - register arrivals at SS

2 Layout of SP1
===============

The placement step found the lane regions, the tap strip, the fit band and
the APB pins after global placement, cut each region into a grid whose
centres reach every point within 25 µm, and added two clusters on the south
edge below the SRAM columns for registers beyond that reach. Its log reads:

.. code-block:: text

   Spares: 33 clusters of 15 cells, 495 cells of 70.25 um2, reach 25.0 um from the cluster points

The floorplan check (``make check-floorplan``) on the placed DEF gave:

.. code-block:: text

   PASS spare cells            33 clusters, 15 cells each in the settings, 495 cells of 70.25 um2, 0.89% of the 55412 cells and 0.75% of their area
   PASS spare ties             inputs tied in their cluster, outputs open, flops on an ungated clock
   PASS spare distance         largest distance from a register to the farthest cell of its nearest cluster 26.27 um (u_fit.u_rsum.term_wpp[0][14]$_DFF_P_ to cluster 24) over 14110 registers, at most 29.0 um
   check_floorplan: all checks passed

The same check on the final DEF read 26.51 µm. In the final layout the 495
spares are 0.85% of the 58,397 standard cells and 0.72% of their 9,714 µm².
The check was seen to fail once on a bad input, a copy of the placed DEF
without the cells of cluster 12 (case ``spares_dropped`` of ``make
bad-checks``, in which all 18 cases failed as they must):

.. code-block:: text

   FAIL spare cells            32 clusters, 15 cells each in the settings, 480 cells of 68.12 um2, 0.87% of the 55397 cells and 0.73% of their area; clusters 12 missing
   FAIL spare distance         largest distance from a register to the farthest cell of its nearest cluster 30.73 um (g_lane[2].u_sep.tributary_y[20]$_DFF_P_ to cluster 2) over 14110 registers, at most 29.0 um

3 Spares through the stages
===========================

The spare cells of each stage's DEF were counted and compared with the
placed ones, and the dont_touch flags were read from each stage's database.
The gates and tie cells kept dont_touch in every stage, and the spare flops
stayed free.

.. list-table::
   :header-rows: 1

   * - Stage
     - Spare cells
     - Resized or removed
     - Moved
     - Tied inputs, driven outputs
     - Spare flop clocks
   * - placement
     - 495
     - 0
     - —
     - 957, 0
     - 96 on the ``clk`` port net, 3 on ``apb_pclk``
   * - clock tree and its repair
     - 495
     - 0
     - 70, at most 3.94 µm
     - 957, 0
     - 99 on leaf nets of BUFx4 to BUFx12f, none behind a gate
   * - global route and its repair
     - 495
     - 0
     - none more
     - 957, 0
     - as after the tree
   * - detailed route and routed repair
     - 495
     - 0
     - none more
     - 957, 0
     - as after the tree
   * - ECO
     - 495
     - 0
     - none more
     - 957, 0
     - as after the tree
   * - finish
     - 495
     - 0
     - none more
     - 957, 0
     - as after the tree

No stage resized or removed a spare cell, the free flops included, so
nothing had to be added to the flow to keep them. The only movement was the
legalization after the clock tree, which made room for the tree's buffers.

4 Timing and clock tree
=======================

The table compares the final layouts of SP0 and SP1. Timing is the flow's
own final report on its extraction. Insertion and skew are the arrivals at
the register clock pins at the slow corner on extracted wires, read as the
project's clock report reads them (for SP1 the clock report itself).

.. list-table::
   :header-rows: 1

   * - Figure
     - SP0
     - SP1
   * - Standard cells, area (um2)
     - 57,773, 9,625
     - 58,397, 9,714
   * - Setup, func SS (ps)
     - +79.4
     - +87.4
   * - Hold, func FF (ps)
     - +4.1
     - +4.3
   * - Hold, shift SS (ps)
     - +31.0
     - +23.9
   * - ``clk`` register insertion at SS, min / max (ps)
     - 262.1 / 274.9
     - 274.2 / 294.7
   * - Register skew at SS (ps)
     - 12.8
     - 20.5
   * - Router, antenna and wiring faults
     - 0, 0, 0
     - 0, 0, 0

The register skew of SP1 lies 0.5 ps above the 20 ps that the tree is built
for. Its earliest registers are in the fit engine (``u_fit.second_a``) and
its latest in the tap slots (``u_tap.g_slot[0]``), the spread that the run
record "Register clock skew, from run S3 to run E1" left open. SP2 to SP5
show that the skew follows the placement rather than the spare sinks:

.. list-table::
   :header-rows: 1

   * - Trial
     - Spare flops on the clock
     - Register skew at SS (ps)
   * - SP1
     - 99
     - 20.5
   * - SP2
     - 66
     - 22.8
   * - SP3
     - 33
     - 21.8
   * - SP4
     - none (flops present, clock pins tied)
     - 17.8
   * - SP5
     - none (no flops)
     - 22.2

Clusters of gates alone move the skew as far as clusters with flops on the
clock, so taking the spare flops off the tree would not bring the skew back
to that of SP0. The spare flops therefore stay on the tree, and the skew is
left to the clock tree stage.

5 Checks
========

``make equiv-placed`` proved the placed netlist of SP1 equal to the RTL
(``Verdict: EQUIVALENT (exit 0)``), and ``make scan-shift`` passed on its
final netlist:

.. code-block:: text

   chains hold 14110 flops, the netlist has 14110 scan flops besides 99 spare flops
   16 passed, 0 failed
   PASS scan-shift

The sign-off runs were ``signoff run signoff/fse.toml --only
structure,rtl,equiv,placement,clocks,gatesim --out build/so_spares -j 4`` and
``--only slack,electrical,routing --out build/so_spares_timing``. Every check
passed, and no configuration entry was needed for the spares:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 37 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  gatesim      24 of 24 items passed, 404 s
   PASS  rtl          6 of 6 items passed, 413 s
   PASS  clocks       16 of 16 items passed, 840 s
   PASS  electrical   13 of 13 items passed, 284 s
   PASS  slack        36 of 36 items passed, 286 s
   PASS  routing      6 of 6 items passed, 361 s

The ``equiv`` check proved 14,110 of 14,110 registers, so the spare flops,
which drive nothing, are not compared. Setup at SS was +88.4 ps and hold at
FF +3.8 ps in ``func``, hold at SS +22.5 ps in ``shift``, and the port
registers lay within 11.9 ps of the mean arrival.

6 Not checked
=============

The register skew at SS is 20.5 ps, above the 20 ps of the tree, and stays
open for the clock tree stage. No whole sign-off run was made on SP1, so
DRC, LVS, antennas, power, IR drop, the hand-off views and the committed
timing models have not seen the spares. The views in ``views/`` are those
of release 1.0. No metal fix was made with the spare cells, so the 29 µm
reach rests on the calculation of the specification and on the slack of
SP1, not on a routed fix. SP2 to SP5 were read at the slow corner only.

7 In release 1.1
================

The clusters went into release 1.1 together with the flow changes of the
run record "Parasitics, clock slew and tap hold, trials P1 to P6". Sign-off
run S5 built them from a clean checkout and passed every check with them
but the mutant item, which does not depend on the layout. It laid out the
same 33 clusters by region as SP1, with the largest register distance at
26.43 µm after placement, and its register skew at SS was 21.6 ps (run
record "Sign-off run S5"). The views in ``views/`` are now those of S5.

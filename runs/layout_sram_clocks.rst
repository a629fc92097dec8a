================================================
Clock tree and SRAM clock leaves, L3-07 to L3-09
================================================

The nine SRAMs take ``clk`` without a clock gate, while almost every register
sits behind a clock gate (three lanes, the fit engine, the register file and
the tap slots). Their clock pins (``rclk`` and ``wclk``, 25 fF each) are taken
off the clock net before the tree is built, so that the tree builder makes no
macro tree of its own, and each SRAM gets a leaf buffer of its own afterwards.
These runs decided how that leaf is hung and balanced. All three read the
placement of L3-06.

1 Leaf on the nearest register leaf
===================================

L3-07 hung each SRAM's buffer (BUFx6f) on the input net of the nearest tree
buffer that drove any clock pin. Those were mostly the buffers that drive the
clock gates, near the root, so the SRAM pins came early. The clock report on
the estimated wires gave at the typical corner:

.. code-block:: text

   insertion clk        12171 sinks, min  110.2 mean  244.1 max  304.3 ps, skew 194.0 ps
   macro     g_lane\[1\].u_accum.g_stat\[0\].u_sram.u_macro/rclk  111.5 ps, -132.6 from the mean, slew 134.8 ps
   FAIL slew: 1442 pins over 60.0 ps

Most of the 1,442 pins were register clock pins in the lanes, with slews of
up to 118 ps at the typical corner.

2 Leaf by arrival, regions still in place
=========================================

L3-08 built the tree with a slew aim of 60 ps and hung each leaf (now
BUFx12f) on the tree net whose arrival came nearest to the registers' mean,
priced by distance. Only about 80 registers are ungated, and their nets lie
far from the SRAMs, so the leaves took long wires: 421 ps of slew at a leaf
input and SRAM pins 30 to 258 ps late at the slow corner. The tree builder
itself reported latencies of 279.4 to 380.1 ps, a skew of 100.7 ps and up to
196.1 ps of slew at a register.

The register with that slew (``g_lane[1].u_sep.tributary_y[10]``) hung on a
leaf buffer placed in the south band beside lane 1's column, 100 µm away from
the lane's clock gate. The lane regions of the floorplan were still in the
database, and the placer keeps every cell that is no member out of a region,
so the tree's buffers, and the repair's, could not be placed among the lanes'
registers. Hold repair then had to make room in full rows, and that took the
worst setup slack from +20.9 to −0.1 ps.

3 Fix
=====

L3-09 removes the lane regions (with the buffer strips) right after the final
global placement, so that legalization, the tree and the repairs may place
cells among the lanes. The SRAM leaf now hangs on the nearest net of the
SRAM's own tree that arrives at least 30 ps before the registers' mean, and
BUFx2 delay cells go in ahead of it, one at a time with a new estimate after
each, until the pins come within half a cell's delay of the mean. A leaf that
comes later than 15 ps moves one level up the tree first. The table compares
the three runs after setup and hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree skew, by the tree builder (ps)
     - Largest register slew, slow (ps)
     - SRAM pins from the mean (ps)
     - WNS (ps)
     - Hold (ps)
   * - L3-07
     - 91.9
     - 111.4
     - −134 to −6 (typical)
     - +24.1
     - +8.1
   * - L3-08
     - 100.7
     - 196.1
     - +30 to +258 (slow)
     - +1.5
     - −0.1
   * - L3-09
     - 10.5
     - 59.4
     - −8.2 to +15.1 (slow)
     - +36.2
     - +5.1

L3-09's clock report on estimated wires passed at every corner: 48.5 ps of
largest register slew at the typical corner, and the port registers of the
tap and the delay words within 7.7 ps of the mean. The same scheme gave the
final layout (L3-14) SRAM pins within −8.2 and +18.9 ps of the mean at the
slow corner on extracted wires.

4 Not checked
=============

The SRAM has a typical view only, so its clock pin load and its 50 ps hold
are the same at every corner. The delay chains (1 to 8 cells a SRAM in
L3-14) are balanced at the slow corner on estimated wires only, and their
spread at the fast corner was read from the clock report, not aimed at.

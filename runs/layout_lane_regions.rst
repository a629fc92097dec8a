=============================================
Lane regions and the fit band, L3-01 to L3-06
=============================================

These runs placed netlist N1 (nine SRAMs) in a die of 107.8 x 172.5 µm, sized
by the outline rule (1.6 tall to 1 wide, 53% of the core for cells, taps and
SRAMs at the floorplan). They decided how the lanes' logic is held beside its
own SRAM pins and how much of the core is left above the SRAM stack for the
fit engine.

1 Lanes mixed without regions
=============================

L3-01 placed three SRAM columns (lane 0 facing west, lane 2 back to back with
it facing east, lane 1 facing east) with no placement regions and 28% of the
core's height above the stack. It met setup at placement (WNS +49.1 ps), but
the picture showed lane 2's separation and products in the top of lane 0's
region, west of the columns, and lane 0's logic pushed into the centre and
the south band. The placer puts a lane's products between the tap and the
lane's accumulators, and for the lanes away from the tap that is in another
lane's region.

2 Regions of registers only
===========================

L3-02 held each lane's registers (the cells that synthesis names after the
lane) to a region from the south edge to the top of the stack. The first
placement stopped:

.. code-block:: text

   [ERROR GPL-0301] Utilization 109.670 % exceeds 100% in region top-level.

The placer keeps other cells out of a region, and the lanes' unnamed gates
were left to the rest of the core. L3-03 cut the regions to the height of the
stack, placed, and missed by far, because the gates between a lane's
registers sat outside its region:

.. code-block:: text

   slack   stages  startpoint                           endpoint
   -676.8  4       g_lane[1].u_sep.tap_word[76]$_DFF_P_  g_lane[1].u_sep.tributary_x[84]$_DFF_P_

3 Regions of the registers' cones
=================================

From L3-04 on, a gate belongs to a lane when the registers of that lane alone
reach it (a forward sweep from every register and SRAM over the gates). About
7,800 cells of 1,245 µm² fall to each lane. The regions steer global placement
only. L3-04 placed all lanes in their regions, but the fit engine was crowded
into a band of 28% of the core's height (placement density raised to 0.70)
and met setup by 1.1 ps. The band was widened in two steps.

.. list-table::
   :header-rows: 1

   * - Run
     - Fit band share
     - Placement density
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - L3-04
     - 0.28
     - 0.70
     - +1.1
     - 0
     - ``u_fit.magnitude[40]`` to ``u_fit.exps[7]``
   * - L3-05
     - 0.32
     - 0.67
     - −55.5
     - −77.2
     - ``u_fit.capture_b[32]`` to ``u_fit.first_sum[0][5]``
   * - L3-06
     - 0.36
     - 0.71
     - +28.5
     - 0
     - ``u_fit.tag_enable[2][3]`` to ``u_fit.capture_a[0]``

L3-05 shows that single placements scatter by some 50 ps here, so the choice
of 0.36 rests on L3-06 and on the area: with 0.36 the band holds the fit
engine at about half density, and the lanes' regions are about 45% full.
The south band is then about 7 µm tall, which holds the window control, the
register file and the synchronizers. The floorplan check counts the share of
each lane's registers that lie in its region. In L3-06 all of them did (100%
for each lane), against a limit of 95%.

4 Not checked
=============

L3-01 to L3-06 stopped at placement, so their slacks are figures of ideal
clocks on estimated wires. Routability of these placements was not judged.
Netlist N1 was synthesized from RTL that was changed later, so none of these
placements was proved equal to the RTL.

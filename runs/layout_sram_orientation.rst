=============================================
SRAM orientation and pin grid, L3-09 to L3-12
=============================================

The first floorplan stood lane 2's column back to back with lane 0's, its
pins facing east, and turned lane 1's column to face east as well. These runs
show that the router cannot reach pins that face east, and moved every column
to R0.

1 Failure
=========

L3-09 (east-facing columns mirrored, MY) routed globally with no overflow and
+39.7 ps of setup slack, but detailed routing stayed at 785 to 947 violations
from its fourth to its tenth iteration and was stopped. Almost all were on M4
at the pin edges of the two mirrored columns:

.. code-block:: text

   Viol/Layer          M2     M4     V4     M5     V5
   Metal Spacing        8    713      0      4      0
   NS Metal             0    133      0      0      0

   violation type: Fixed Spacing
     srcs: net:_012230_ net:
     bbox = (48.5960, 8.6880) - (48.6130, 8.7120) on Layer M4

The pins of the west-facing column (lane 0) had none. Their wires came in on
M4 from the west and ended on the pins. At the east-facing pins the router
dropped a VIA45 on the M5 track inside each pin, and the via's M4 pad (±23 nm)
ran past the pin's inner edge, 13 to 17 nm from the end of the SRAM's own M4 supply
rails (which stop 48 nm from each long edge) and near the obstruction.

2 Attempts
==========

L3-10 put the pin edge of every column on a grid of 0.144 µm (the common
pitch of the M3 and M5 tracks) at a phase that leaves an M3 track just
outside the pins. L3-11 (netlist N2) turned the east-facing columns by 180°
(R180) instead of mirroring them, raised by half an M4 pitch to keep the pins
on track. Both ended the same way, with 2,826 violations left after the
router's last round (1,572 metal spacing, 630 end-of-line spacing, 318 corner
spacing and 306 end-of-line keep-out, all on M4). The router put them at
places 27 markers at a time, such as x 48.79 to 48.85 µm, y 10.13 to 11.45 µm,
and named pins hemmed in by obstructions or supply wires as the cause. The
places lay at x = 48.79 to 48.85 and 82.05 to 82.12 µm in L3-10, and at 49.79
to 49.85 and 84.21 to 84.26 µm in L3-11: the inner side of the pins of
both east-facing columns, whichever way they were turned. The router's access
to pins on the east edge of this macro goes through vias alone.

3 Fix
=====

L3-12 places all three columns at R0, each facing west into its own lane
region: lane 0 beside the tap strip, lane 2 in the centre, lane 1 in the east
with its column closing the core's east edge. Lanes 0 and 2, which are added
pair by pair in the readout, stay next to each other. The lane regions now
lie between the tap and their SRAMs, so no lane's data from the tap crosses
its own SRAMs. The pin edges stay on the 0.144 µm grid.

.. list-table::
   :header-rows: 1

   * - Run
     - Columns
     - Router violations
     - Routed WNS (ps)
     - Routed hold (ps)
   * - L3-09
     - R0, MY, MY
     - about 900 (stopped)
     - —
     - —
   * - L3-10
     - R0, MY, MY on the pin grid
     - 2,826
     - —
     - —
   * - L3-11
     - R0, R180, R180 on the pin grid
     - 2,826
     - —
     - —
   * - L3-12
     - R0, R0, R0 on the pin grid
     - 0
     - +91.2
     - +5.8

L3-12 left a 0.172 µm sliver of rows between lane 1's column and the core's
east edge, and the floorplan check failed on the end caps there:

.. code-block:: text

   FAIL sram halo              382 cells inside the 1.08 um halo: PHY_EDGE_ROW_100_3_Right_100 ...

The last column now stands as near to the core's edge as the pin grid allows,
and the floorplan stops if the sliver could hold a site (0.054 µm). In L3-14
the sliver is 0.028 µm, and the check passes.

4 Not checked
=============

No phase of the pin grid was found that lets the router reach east-facing
pins of this macro, and not every phase was tried. Whether the kit's DRC deck
agrees with the router's spacing markers at those pins was not checked, since
no east-facing layout reached a GDS.

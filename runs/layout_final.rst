=============================================
Layout to GDS at three lanes, L3-13 and L3-14
=============================================

L3-14 takes netlist N2 from the floorplan to the GDS with the flow as it
stands: three SRAM columns at R0, lane regions for global placement, clock
trees with SRAM leaf buffers, global and detailed routing, fillers, the final
database, DEF and netlist, and the GDS merged in KLayout. It ran with 4
threads, pinned to 4 cores.

1 Filler cells
==============

L3-13 stopped at the first filler placement, which named the RVT fillers
only:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for LVTN.

Each threshold flavour has its own implant layer, and a gap next to an LVT
cell takes an LVT filler. The fillers of all three flavours are now named.
An earlier try of the same run put lane 1's column past the core's east edge
to leave no row sliver, and the floorplan refused it (MPL-0034), so the
column stops at the edge instead (see the orientation record).

2 Outline
=========

The die is sized from the synthesized area at 53% of the core. The table
gives the outline of L3-14.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 111.078 x 177.660 µm (1.60 tall to 1 wide)
   * - Core
     - 19,115 µm², 1.08 µm inside the die
   * - Cells and SRAMs at the floorplan
     - 7,604 + 2,528 µm², 53.0% of the core
   * - SRAM stack
     - 12.96 to 113.76 µm, 36% of the core's height above it
   * - SRAM columns (R0, pins west)
     - lane 0 at x 32.922, lane 2 at 67.194, lane 1 at 101.610 µm
   * - Lane regions
     - 25.95 µm wide, about 7,800 cells of 1,245 µm² each
   * - Cells after routing, without taps and fillers
     - 54,434, SRAMs included
   * - Cell and SRAM area after routing
     - 11,782 µm², 62% of the core

3 Timing by stage and corner
============================

The slacks below are the worst of every path group at each corner. Placement
runs on the slow corner alone with ideal clocks. The later figures come from
one session with both corners, on estimated wires after the tree, on the
global routes, and on extraction after detailed routing. The hold margin of
the repair is 5 ps at both corners, and the SRAM inputs carry the 50 ps hold
of the macro's view at both.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ps)
     - Hold, slow (ps)
     - Setup, fast (ps)
     - Hold, fast (ps)
     - TNS (ps)
   * - Placement
     - +114.6
     - —
     - —
     - —
     - 0
   * - Clock tree
     - +74.3
     - +25.5
     - +178.6
     - +7.4
     - 0
   * - Global route
     - +82.2
     - +25.1
     - +177.2
     - +4.7
     - 0
   * - Detailed route, final
     - +85.0
     - +21.5
     - +179.3
     - +4.9
     - 0

Hold repair after the tree added 2,461 buffers for 924 endpoints, and 38 more
after global routing. The global routes hold no overflow; M4 is the fullest
layer at 25.8% of its tracks, and the wire length is 396,619 µm. Detailed
routing ended with no violation, and the final check of the filled layout
found no router violation, no wiring fault and no antenna violation (the
kit's LEF has no antenna rules).

4 Clock trees
=============

The clock report reads the final database with extracted wires, one session
for each mode and corner. The figures of the functional mode are below, and
the shift mode gives the same, as both clocks run through the same trees.

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion, min / mean / max (ps)
     - clk register skew (ps)
     - apb_pclk insertion, mean (ps)
     - Largest register slew (ps)
     - Port registers from the mean (ps)
   * - Slow
     - 266.1 / 278.8 / 293.9
     - 27.9
     - 123.8
     - 59.8
     - +12.5
   * - Typical
     - 192.8 / 202.8 / 214.8
     - 22.0
     - 91.9
     - 41.7
     - +10.2
   * - Fast
     - 151.0 / 160.0 / 170.2
     - 19.2
     - 74.0
     - 34.8
     - +8.0

The constraints set no clock-path slew limit, so the report holds register
and SRAM clock pins to 60 ps at the typical corner, and all pass. The SRAM
clock pins arrive between −8.2 and +18.9 ps of the registers' mean at the
slow corner, with slews of 46 to 50 ps. The report was seen to fail twice on
bad inputs: with an extra ``set_max_transition 20 -clock_path`` in a copy of
the functional constraints (13,997 pins over 20 ps), and on a copy of the
database whose SRAM leaf buffers were swapped to BUFx2 (18 SRAM clock pins at
up to 158 ps at the typical corner, on estimated wires).

5 Stage times
=============

The times below are wall times of the make targets of L3-14.

.. list-table::
   :header-rows: 1

   * - Target
     - Time (s)
   * - ``floorplan``
     - 1.1
   * - ``pdn``
     - 0.8
   * - ``scan`` (flop swap, first placement, stitching)
     - 4.8
   * - ``place``
     - 15.9
   * - ``cts``
     - 14.8
   * - ``groute``
     - 9.6
   * - ``route``
     - 18.3
   * - ``final`` (fillers, final files, checks, extraction)
     - 9.8
   * - ``gds``
     - 13.8
   * - ``routed-picture``
     - 9.4
   * - ``clock-report`` (six sessions)
     - 28
   * - ``equiv-placed``
     - 34

6 Not checked
=============

Sign-off was not run on this layout, so none of its checks (timing with its
own extraction, DRC, LVS, IR drop, power) has a result yet. The SRAM has a
typical view only, so every path through it is an estimate, at both corners.
The GDS holds an empty cell for each SRAM, as the platform has no layout for
it. The layout was made from a copy of the RTL that has since changed in the
checkout. The share of SLVT cells after repair was not counted.

==============================
Burgundy-FSE integration notes
==============================

--------
1 Block
--------

Burgundy-FSE (top module ``fse``) is a flat ASAP7 hard macro that estimates
the front-end skews of one optical channel and drives the four
fractional-delay filters of the receiver front end. The chip carries two
copies, one per optical channel. Each holds 58,611 cells as placed, nine
two-port SRAMs (``fakeregfile_128x64``) and a power grid up to M9. The
function and formats are given in the specification, and the ports,
registers and resets in the interface document. Both documents go to the chip team with the
reference model and the views of section 8.

The two copies are the same macro with the same views. Each has its own tap
from its channel's equalizer and its own delay words to its channel's front
end. The copies may share ``clk``, ``apb_pclk``, the resets, the APB bus (with
an ``apb_psel`` each) and ``scan_en``, because each copy synchronizes its
resets and its register handshake itself.

Release 1.2 is the layout of release 1.1 with ECO 1, the minimum count of
roughness terms (specification, section 2.9.1), made in the metal and via
layers M1 to M7 and V1 to V6 with 35 of its spare cells. No cell was added,
removed or moved, and the outline, pins, abstract, clock tree and grid are
those of release 1.1. The netlist, parasitics, timing models and GDS of
release 1.2 are new, and the chip's timing and LVS must read them. Release
1.2's views come from sign-off run S7, the whole sign-off run of both
configurations in a clean clone of commit 16c5122, in which ``make
eco1-views`` built them from the ECO's layout. The abstract and timing
models committed in ``views/eco1/`` equal them. The figures of these notes
come from the layout of release 1.1 in S5 and S7, which gave the same
layout, where ECO 1 leaves them as they were, and the release notes compare
both releases. Figures of earlier runs are named with their run. The block
is not signed off, and the release notes list what is open.

Release 1.3 is the speed grade of release 1.2 for a ``clk`` period of
0.833 ns, for the faster bin of the DSP. It has the same function, ports,
abstract and clock offset and takes the same slot, with its own netlist,
parasitics, timing models and GDS. Section 10 gives what differs for the
chip, and the sections before it hold for release 1.3 where section 10
does not say otherwise.

Release 1.4 is the two-lane derivative of release 1.2 for a second chip,
with six SRAMs in an outline of its own. Its ports, registers and budgets
are release 1.2's, and its outline, pins, contact plan, clock offset and
views are its own. Section 11 gives what differs for the chip.

------------
2 Placement
------------

2.1 Outline and orientation
===========================

The outline is a rectangle of 111.942 x 179.010 µm (20,039 µm²), which the
abstract declares as a block. Both copies must be placed in R0, with the
lower left corner on a multiple of 0.432 µm in x and of 2.160 µm in y. On
that grid every signal pin lies on a track of the chip's M4 or M5 (offset
0.012 µm, pitch 0.048 µm) and the block stays on the site and row grid
(0.054 µm and 0.270 µm). Mirrored copies are not allowed, because the
outline is not a whole number of track pitches wide or tall, so a mirrored
copy would put its pins between the chip's tracks.

2.2 Halo and routing over the block
===================================

The chip must keep its cells at least 2.16 µm (eight rows) from the outline
on every edge, so that their pins and vias stay clear of the ends of the wires
that land on the block's pins, 324 of them on the west edge alone. The
block's own cells stand 1.08 µm inside the outline. Where the two copies face
each other, their halos may abut, or a channel of at least 14 µm must be left
between them, because the tap cell insertion leaves shorter rows beside a
macro without taps.

No signal of the chip may cross the block. The abstract blocks M1 to M8 over
the whole outline, since the block routes its signals on M1 to M7 and its
grid on M8, and it blocks M9 everywhere but on the supply straps. Signals
reach each pin from outside the outline on the pin's own layer. The chip's
supply lands on the M9 straps from above (section 6).

2.3 Pins
========

The signal pins are 0.024 µm wide and reach 0.240 µm into the outline, each
on a track of its layer. They sit on three edges as listed below, with
coordinates in µm from the lower left corner. Every bus has bit 0 at its
west or south end, and the ports of one row follow each other in the order
given.

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 10 20

   * - Edge
     - Ports, from south or west
     - Pins
     - Layer
     - Span (µm)
   * - West
     - ``tap_xk_i``, ``tap_xm_i``, ``tap_xk_q``, ``tap_xm_q``
     - 160
     - M4
     - y = 13.116 to 62.604
   * - West
     - ``tap_frame_start``, ``tap_grp``, ``tap_valid``
     - 4
     - M4
     - y = 62.892 to 63.804
   * - West
     - ``tap_yk_i``, ``tap_ym_i``, ``tap_yk_q``, ``tap_ym_q``
     - 160
     - M4
     - y = 64.140 to 113.628
   * - East
     - ``dly_valid``, ``dly_xi``, ``dly_xq``, ``dly_yi``, ``dly_yq``
     - 49
     - M4
     - y = 114.396 to 177.276
   * - South
     - ``apb_paddr``, ``apb_pclk``, ``apb_penable``, ``apb_presetn``,
       ``apb_psel``, ``apb_pwdata``, ``apb_pwrite``, ``apb_prdata``,
       ``apb_pready``, ``apb_pslverr``
     - 83
     - M5
     - x = 4.476 to 31.836
   * - South
     - ``scan_en``, ``clk``, ``rst_n``
     - 3
     - M5
     - x = 55.404 to 56.556
   * - South
     - ``scan_in[i]`` and ``scan_out[i]``, in pairs 0.432 µm apart
     - 32
     - M5
     - x = 3.516 to 108.444

The west pins stand at a 0.288 µm pitch or more (0.311 µm on average), so the
tap wires arrive as a dense bus on M4. The pair of chain 15, on
``apb_pclk``, sits among the APB pins at x = 28.320 and 28.752 µm.

VDD and VSS have pins on M9 only. Each net has 20 straps of 1.6 µm at a 5.4
µm pitch, from y = 1.071 to 177.939 µm, with the first VSS strap at x = 2.98
µm and the first VDD strap at x = 5.68 µm.

2.4 Spare cells
===============

From release 1.1 the block holds 33 clusters of spare cells, so that a
small fix after tape-out needs new masks for the metal and via layers of
the block only. Every register lies within 29 µm of a cluster (the
specification, section 6.5, gives the kinds and the reach). The cells are
named ``spare_NN_KIND_M`` by cluster, their inputs are tied within the
cluster and their outputs are open. The spare flops already sit on an
ungated leaf of the ``clk`` tree (those of the cluster beside the APB pins
on ``apb_pclk``), so a fix wires only their data and outputs. They are on no
scan chain. A fix that must be tested in scan cuts one chain near the
cluster and takes the spare flop into it, which makes that chain one flop
longer.

A metal fix leaves the outline, the pins and the abstract as they are. The
block's netlist, parasitics, timing models and GDS change and are handed
over again, and the chip's timing and LVS must read the new ones.

ECO 1 of release 1.2 took 35 cells of seven clusters (spare_04, 18, 19, 20,
22, 23 and 26): 6 flops, 4 XOR2x1, 5 OAI21x1, 6 NAND2x1, 2 NOR2x1, 10 INVx1
and 2 AOI22x1. The other 460 spare cells are free, with their inputs tied,
and the file ``build/eco1/flow/used_spares.txt`` of a release build names
the used ones. The six flops joined scan chains 1, 2, 3 and 6 (section 4).

--------------------
3 Clocks and resets
--------------------

3.1 Clocks
==========

The block has two clocks, asynchronous to each other, with their pins on the
south edge. Their periods in the two modes are listed below.

============  ========  =========  =====================================================
Clock         func      shift      Domain
============  ========  =========  =====================================================
``clk``       0.889 ns  10 ns      tap, lanes, SRAMs, window control, fit, loop filter,
                                   register file
``apb_pclk``  10 ns     10 ns      APB end of the register handshake
============  ========  =========  =====================================================

The clock report (``make clock-report``) gives the insertion delays below on
the layout of S5, from each clock pin to the registers, late and with the 5%
derate, with the pin driven by a ``BUFx4_ASAP7_75t_L`` as the constraints
state. The two modes give the same figures.

=======  ===================================  ===================================
Corner   ``clk`` min / mean / max (ps)        ``apb_pclk`` min / mean / max (ps)
=======  ===================================  ===================================
SS       281.7 / 290.2 / 303.3                145.3 / 146.9 / 148.5
TT       207.4 / 214.3 / 223.1                109.2 / 109.9 / 110.9
FF       164.6 / 171.5 / 178.4                87.7 / 88.4 / 89.0
=======  ===================================  ===================================

The registers behind the tap and delay-word pins lie within 13.1 ps of the
mean arrival of ``clk`` at every corner, and the SRAM clock pins within
7.0 ps of it. Every pin of both trees has at most 53.8 ps of slew at SS.
The ``clk`` insertion is about 23 ps longer than in release 1.0 (267.6 ps
mean at SS in S4), because the tree is now held to 60 ps of slew at every
pin. The timing models carry the same tree as clock tree path arcs
from the pin, without the driving cell.

3.2 Resets
==========

``rst_n`` resets the core and ``apb_presetn`` the APB end. Both are active
low and asynchronous at the pins, and each enters two-flop synchronizers in
both clock domains. Each must be held low for at least 30 ns (three
``apb_pclk`` periods, more than 33 ``clk`` periods), and both clocks must run
while it is low, or the reset does not reach the logic. The two may overlap
in any order and for any length, and either may be given alone, with the
effects that the interface document gives in section 8. Inside the block each
reset pin is bounded to its first synchronizer flop within 0.889 ns and has
no hold check, so the chip's reset nets need no timing relation to either
clock.

----------------
4 Modes and scan
----------------

The block has a functional mode and a scan shift mode, as listed below.

=========  ==============================  ==========================================
Mode       Clocks                          ``scan_en``
=========  ==============================  ==========================================
``func``   ``clk`` 0.889 ns,               held at 0
           ``apb_pclk`` 10 ns
``shift``  both 10 ns                      free, timed at 4.5 ns from both clocks
=========  ==============================  ==========================================

``scan_en`` drives the scan enable of every flop and the test enable of every
clock gate, so ``scan_en`` = 1 opens every clock gate. It reaches all of them
through a buffer tree and must settle more than one functional period before
a ``clk`` edge at SS (section 5.1). The block has full
scan in 16 chains, stitched in the layout. Chain i runs from ``scan_in[i]``
to ``scan_out[i]`` and holds flops of one clock only, so no lockup latch is
needed. The chains of release 1.2 (run S7) are listed below. ECO 1 stitched
six spare flops into chains 1, 2, 3 and 6, which held 936, 935, 936 and 936
flops in releases 1.0 and 1.1. The other 93 spare flops are on no chain
(section 2.4).

================================  ============  ==========
Chains                            Shift clock   Flops each
================================  ============  ==========
0, 5, 7, 10, 12                   ``clk``       935
4, 8, 9, 11, 13, 14               ``clk``       936
1, 3, 6                           ``clk``       937
2                                 ``clk``       938
15                                ``apb_pclk``  76
================================  ============  ==========

The chip's test logic must shift chain 15 with ``apb_pclk`` and the others
with ``clk``. Each ``scan_out`` pin is the chain's last flop ANDed with
``scan_en``, so it is 0 in ``func``, where the paths from ``scan_in`` are
false.

-----------------------------------
5 Timing models and constraints
-----------------------------------

5.1 Timing models
=================

The timing model of each corner is a Liberty file: ``fse_slow.lib`` for SS
(0.63 V, 100 C), ``fse_typical.lib`` for TT (0.70 V, 25 C) and
``fse_fast.lib`` for FF (0.77 V, 0 C). Each is written in a session of its
own corner, so its clock-to-output arcs are its own, and it must be read with
the chip's libraries of that corner. A model holds mode ``func``. It has setup
and hold arcs from every input that reaches a register to that register's
clock pin, and early and late clock-to-output arcs to every output.
``scan_en``, ``scan_in`` and ``scan_out``, which ``func`` holds constant,
carry the arcs of the same constraints with ``scan_en`` free. There is no
model of ``shift``. The scan pins' arcs hold there too, since no arc depends
on the period, but the other arcs are those of ``func``, and a free
``scan_en`` changes the clock gates' arcs (by 14 ps on a hold arc of
``apb_penable`` at SS in run S3).

The arcs count from the block's clock pins, so they contain the block's clock
tree. They carry the block's on-chip variation (5% early and late on cells
and nets, 10% on the SRAMs' delays), so the chip must not derate the block's
instances again, for example with ``set_timing_derate -cell_delay -early 1.0
-late 1.0`` on the block's library cell. Clock uncertainty is left out, and
the chip applies its own. The models leave out the items below.

- ``rst_n`` and ``apb_presetn`` have setup arcs only, because they have no
  hold check in the block (section 3.2).
- ``apb_paddr[1:0]`` and ``apb_pwdata[31:21]`` reach no register and carry no
  arc.
- The bounds on the paths between the two clocks inside the block are not in
  the models, since no such path reaches a pin.

The figures below are those of the models with 20 ps on every input, the
inputs at the clock edge at the block's pin and 3 fF on every output, in
ps, from the views of S5 as the views check reads them. Every setup, hold
and clock-to-output figure of every port agreed with the block's own timing
on the same layout and parasitics within 0.9 ps in S5 (1.2 ps in S4, run
record "Views check on runs S3 and S4").

========================================  ======  ======  =====
Figure                                        SS      TT     FF
========================================  ======  ======  =====
``tap_xk_i[0]`` setup                      -98.9   -84.9  -78.0
``tap_xk_i[0]`` hold                       183.9   142.5  121.4
``tap_grp[0]`` clock-to-output, late       458.5   324.9  248.4
``tap_grp[0]`` clock-to-output, early      392.9   283.1  218.2
``dly_xi[0]`` clock-to-output, late        462.5   330.6  255.6
``dly_xi[0]`` clock-to-output, early       389.5   281.5  219.3
``apb_psel`` setup                         458.0   293.7  204.5
``apb_psel`` hold                           17.2    20.5   25.1
``apb_prdata[0]`` clock-to-output, late    542.7   385.1  292.7
``apb_prdata[0]`` clock-to-output, early   400.5   279.6  209.2
``scan_en`` setup to ``clk``              1351.7   926.8  692.1
``scan_en`` hold to ``clk``                216.5   160.1  130.4
========================================  ======  ======  =====

5.2 Constraints
===============

``fse_func.sdc`` and ``fse_shift.sdc`` are the committed constraints of each
mode as the timer holds them on the routed layout with its parasitics at all
three corners, resolved to numbers in ps and fF. They hold no ``source``
command and no path, and serve a flat timing run of the block's netlist with
the SPEF of a corner. The port budgets in them name the reference register of
this layout (the one nearest the mean clock arrival at every corner), so they
are written again for every layout by ``make views``. The committed
constraints go beside them in ``constraints/``, with the reason of every
exception. They read the sign-off command's helper to place the budgets, so
they cannot be read alone.

5.3 Port budgets
================

The block is closed against the budgets below. The input and output delays of
``func`` count from the clock edge as it arrives at the block's registers, at
the register nearest their mean arrival, not from the clock pin.

=========================================  ========  ======================  =======================
Ports                                      Clock     Input delay, max / min  Output delay, max / min
=========================================  ========  ======================  =======================
``tap_*`` inputs                           clk       578 / 0 ps              none
``tap_grp``                                clk       none                    578 / 0 ps
``dly_*``                                  clk       none                    400 / 0 ps
``apb_*``                                  apb_pclk  4.5 / 0 ns              4.5 / 0 ns
``scan_in``, ``scan_out``, chains 0 to 14  clk       4.5 / 0 ns              4.5 / 0 ns
``scan_in``, ``scan_out``, chain 15        apb_pclk  4.5 / 0 ns              4.5 / 0 ns
``scan_en``                                both      4.5 / 0 ns              none
=========================================  ========  ======================  =======================

The budgets assume that the chip clocks the neighbours' registers in step
with the block's registers. The chip's clock tree must therefore reach the
block's ``clk`` pin earlier than the equalizer's tap registers and the front
end's registers by the block's own insertion delay (section 3.1). With that,
the equalizer has 578 ps of the 889 ps cycle from its register to a tap pin,
and from ``tap_grp`` to its register, and the front end has 400 ps from a
``dly_*`` pin to its register. Every input is driven by a
``BUFx4_ASAP7_75t_L`` in the constraints and every output drives 3 fF. The tap
inputs and ``tap_grp`` are registered at the pin with no logic between, and
the ``dly_*`` words come straight from flops.

---------
6 Power
---------

6.1 Supply pins and contacts
============================

The block has one supply pair, VDD and VSS, with pins on M9 only. Each net
has 20 straps of 1.6 um on M9 at a 5.4 um pitch, running the core's full
height (y = 1.07 to 177.94 um). The block's grid beneath them is given in the
specification, section 9.

Pad is the only layer above M9, so the chip reaches these pins only through
contacts from its Pad layer. The block is closed against the contact plan
below, which is aligned to the block's lower left corner. The chip must draw
these contacts on each copy at these positions. Each contact is a square Pad
pad whose V9 cuts land on every M9 strap of its net that lies wholly under
it, which is two straps a pad.

==========  ================================================================
Item        Plan
==========  ================================================================
Pad         10 x 10 um, centred on the positions below
Columns     4, at x = 7.83 + 32.4 i um (i = 0 to 3)
Rows        11, at y = 8.1 + 16.2 j um (j = 0 to 10)
Nets        VDD where i + j is even, VSS where it is odd, 22 pads a net
==========  ================================================================

Columns 1 to 3 stand over the three SRAM columns, which draw three quarters
of the block's current, and column 0 feeds the tap strip and lane 0. The
current of each contact in sign-off run S5 is given below, with each SRAM at
its typical Liberty power plus 2.0 mW, as ``scripts/feed_points.py
--currents`` sums it from the current reports of the run's IR check. A pad
over an SRAM column carries the most.

======  ==============  =============  ============
Net     All 22 pads     Mean per pad   Most in one
======  ==============  =============  ============
VDD     140.1 mA        6.4 mA         14.8 mA
VSS     140.2 mA        6.4 mA         13.1 mA
======  ==============  =============  ============

A different plan must be checked again with ``scripts/feed_points.py`` and
the sign-off's IR check before it is used. The drop grows quickly with the
distance from an SRAM column to its nearest contact: fed at points on a
50 um grid, which left the east column 25 um from the nearest point, the
block dropped 24.2 mV on VDD and 29.8 mV on VSS (run S3).

6.2 IR drop and power
=====================

The static IR drop of the block may be at most 2% on VDD and on VSS at the
typical corner, 14 mV of 0.7 V on each net, from the chip's contacts on the
M9 pins to the cell and SRAM supply pins. The chip's own drop, through its
package, bumps, Pad layer and V9 contacts, comes on top of the block's
figure, and the chip's grid must be sized for the sum.

The figures of one copy at the typical corner, at the power of the
testbench's workload run, are given below from sign-off run S5. The run
record "IR drop and power grid" gives the runs that led to the grid. The SRAM power rests on the macro's typical view and
is an estimate. The sign-off counts each SRAM at its Liberty power plus
2.0 mW, 8.2 mW a macro, which is above the 2.0 mW that the requirements
state, so the drop figures are upper bounds for 2.0 mW a macro.

==============================================  ==========================
Figure                                          S5
==============================================  ==========================
Power, each SRAM at Liberty plus 2.0 mW         98.1 mW, 140.1 mA at 0.7 V
of which the nine SRAMs                         73.7 mW
Power, each SRAM at exactly 2.0 mW              42.4 mW, 60.6 mA at 0.7 V
Static IR drop, VDD                             3.64 mV (0.52%)
Static IR drop, VSS                             3.27 mV (0.47%)
==============================================  ==========================

The figure at exactly 2.0 mW a macro is the run's power with the nine SRAMs'
73.7 mW replaced by 18.0 mW. It was computed from the run's figures, and no
power or IR drop run was made at that count. The two copies draw about
196 mW at the sign-off's count and 85 mW at 2.0 mW a macro. Release 1.0
(run S4) drew 97.4 mW and dropped 3.62 mV on VDD and 3.80 mV on VSS.

------------
7 Estimates
------------

The SRAM macro has a typical Liberty view only. The block's timing uses it at
every corner with a 10% derate on its delays (0.90 early, 1.10 late) in place
of the cells' 5%, and its 50 ps setup and hold are not derated. Its 218 ps
read, its setup and hold and its clock pin load are the same at SS, TT and FF.
Every slack of a path through an SRAM is therefore an estimate. No path from
or to a pin passes an SRAM, so the arcs of the timing models rest on the
standard cells alone, but the closure of the block rests on the SRAM view.

The SRAM power is that of the same typical view plus 2.0 mW a macro, so the
power and IR drop figures of section 6 are estimates too. The platform has no
layout of the SRAM, so ``fse.gds`` holds an empty cell for each of the nine
macros. The chip's GDS merge must put the macro's layout into them, and a DRC
or LVS of the block alone treats the SRAMs as black boxes. The kit has one
set of extraction rules, so the three SPEF files hold the same parasitics and
the corners differ in their cell libraries only.

-----------------
8 Hand-off files
-----------------

``make views`` builds every view below from the sign-off layout into
``build/views``, first running whatever stage of the layout flow is out of
date. The layout is taken from the make variables ``VIEWS_DB`` and
``VIEWS_GDS`` (by default ``build/flow/final.odb`` and
``build/flow/final.gds``), so a later stage can name its own output. Every
session runs on one thread, and two builds from one layout give the same
files. The hand-off files are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - File
     - Contents
     - Kept
   * - ``fse.gds``
     - merged GDS as sign-off reads it, with empty SRAM cells and its dates set to zero
     - built
   * - ``fse.lef``
     - abstract: outline, pins, M9 supply pins, obstructions
     - ``views/``
   * - ``fse_slow.lib``, ``fse_typical.lib``, ``fse_fast.lib``
     - timing models of mode ``func``, one a corner
     - ``views/``
   * - ``fse.v``
     - routed netlist without taps and fillers
     - built
   * - ``fse_lvs.v``
     - routed netlist with every cell and the supply connections, for LVS at the chip
     - built
   * - ``fse_slow.spef``, ``fse_typical.spef``, ``fse_fast.spef``
     - parasitics of the routed layout, one a corner
     - built
   * - ``fse_func.sdc``, ``fse_shift.sdc``
     - constraints of each mode, resolved
     - built
   * - ``constraints/``
     - the committed constraints
     - copied
   * - ``doc/specification.rst``, ``doc/interface.rst``
     - specification, and the ports, registers and resets
     - committed
   * - ``model/fse_model.py``
     - bit-exact reference model
     - committed

The abstract and the timing models are committed in ``views/``, where each
file's banner names the make target that writes it. ``make views-update``
copies them from a new build, and every sign-off run compares them with the
build (``rebuilt``). No other view is committed. ``make views-check`` checks
the timing models against the block (section 5.1) and the text views for
``source`` commands and absolute paths.

The release build runs ``make views`` and ``make views-check`` on the final
layout. ``make release-notes`` then writes a table of the SHA-256 of every
view and of the layout database, which the release notes include.

The files of release 1.2 are the same list, built from the layout of ECO 1.
``make eco1-views`` builds them into ``build/eco1/views``, ``make
eco1-views-update`` copies the abstract and the timing models into
``views/eco1/``, which the configuration of ECO 1 compares with the build,
and ``make eco1-release-notes`` writes their checksums. The reference model
of release 1.2 is ``model/fse_model.py`` with the patch of ECO 1, which
``make eco1-src`` applies in ``build/eco1/src``; the committed model is that
of release 1.1.

The files of release 1.3 are the same list again, built from the speed
grade's layout. ``make fse_1200-views`` builds them into
``build/fse_1200/views``, with the grade's constraint files and the block's
common and shift constraints, which they read, in ``constraints/``. ``make
fse_1200-views-update`` copies the abstract and the timing models into
``views/fse_1200/``, which the grade's configuration compares with the
build, and ``make fse_1200-release-notes`` writes their checksums into
``doc/release_checksums_1_3.rst``. The reference model of release 1.3 is
that of release 1.2.

-------------------------------------
9 Skew loops and signal conditions
-------------------------------------

The block measures each skew from a second-order statistic of one bin pair,
so each loop can act only when the channel's signal gives its statistic a
mean. The X/Y loop needs a polarized component or polarization-dependent
loss. The I/Q loops need spectral asymmetry, such as a band on one side of
the carrier, or a correlation of I and Q. Balanced dual-polarization traffic, with X and Y
independent, circular and of equal power and a symmetric spectrum, carries
no skew in any statistic. The requirement of a Stokes-space statistic that
does not change under polarization rotation is therefore met only for a
signal with a polarized component (specification, section 2.10), and normal
traffic comes close to the balanced case.

Every fit tests the phase of each statistic for coherence (specification,
section 2.9). A statistic whose phase does not follow a line over the band
is INCOHERENT. It then reads NOSLOPE and a skew of 0, and it moves no delay
word, so the words keep the values that the last coherent windows gave them.
With the reset LIMIT of 1536 the reference model rejected every window of
balanced traffic without a carrier offset that it was given, up to
W = 1024. The conditions under which each loop acts, by window length, are
given in the specification, section 2.10.

Release 1.2 adds a minimum count of roughness terms to the test
(specification, section 2.9.1). No register, field, reset value or port
changes, so firmware written for release 1.1 runs unchanged. A statistic
with fewer than 18 weighted pairs that release 1.1 passed with a slope now
reads INCOHERENT and NOSLOPE and moves no word. In the reference model this
changed no window of the signals with a full band, and it took the slope from every
three-tone window that release 1.1 passed.

The test has three limits that firmware must allow for.

- R and S0 cannot be read. STATUS shows only whether a statistic passed, so
  firmware cannot see its margin to LIMIT and cannot tell a coherent slope
  from a wrong one that passed.
- At long windows the test passes the I/Q statistics of traffic with weak
  spectral asymmetry, and their slopes are wrong. Balanced traffic with a
  carrier offset of 20 bins passed in all 20 I/Q windows of W = 1024 that
  the model ran, each with a wrong slope, and the largest would have moved
  the words by 1,244 units at the reset gains.
- A statistic with few weighted pairs gives the roughness few terms to
  judge. From release 1.2 a statistic whose roughness received fewer than
  16 terms (fewer than 18 weighted pairs) is INCOHERENT where it would
  otherwise give a slope, so a few tones or a band of up to 17 bins hold
  the words. STATUS.INCOHERENT does not say whether the roughness or the
  count set it. A band of 18 to 48 bins passes both, and in the reference
  model it gave slopes up to 1,997 units (about two samples) off, from the
  spread of a slope over a short band (specification, section 2.9.1).

A wrong slope that passes is not bounded by the test. At the reset GAIN the
step of each statistic is at most 32768 / 16 = 2048 units, and a word adds
an I/Q step and the X/Y step, so one window can drive a word from 0 to full
scale.

Firmware should use the registers as follows.

- Keep COHERE at its reset value. A higher LIMIT passes weaker statistics
  but lets balanced traffic through sooner. A LIMIT of 8192 or more turns
  the test off, the count of terms included, and is meant only for a known
  coherent signal.
- Keep LOOPEN at its reset value of 0x4 (the XY loop alone) unless the
  channel's traffic is known to carry the spectral asymmetry or I/Q
  correlation that the I/Q loops need, with a band coherence of 0.6 or more
  (specification, section 2.10). A band on one side of the carrier, or I
  and Q correlated by the transmitter, qualifies. A carrier offset on a
  symmetric spectrum does not, whatever the window length. CTRL.LOOP
  remains the master enable of all three loops.
- Read STATUS.INCOHERENT, STATUS.NOSLOPE and the SKEW registers after each
  fit. They show the result of every statistic whatever LOOPEN holds, so a
  disabled loop can be watched. A slope that stays consistent over several
  windows is some evidence of a coherent statistic, but it is not proof,
  because a wrong slope of a long window can repeat from window to window.
- A longer window lowers the roughness of a coherent statistic and widens
  the range in which a loop acts. It also slows the loop, and it lets the
  I/Q statistics of weakly asymmetric traffic pass with wrong slopes.
- COHERE and LOOPEN are latched when a window arms, like GAIN and FLOOR, so
  a write takes effect with the next window.

--------------------------------
10 Speed grade 1200, release 1.3
--------------------------------

Release 1.3 is the speed grade ``fse_1200``: the function, RTL, registers,
ports and firmware interface of release 1.2, laid out again for a ``clk``
period of 0.833 ns (specification, section 10). It takes release 1.2's slot
of the chip floorplan unchanged. Its abstract ``views/fse_1200/fse.lef`` is
the same file as release 1.2's, so the outline, the pin shapes and pin order
and the M9 supply straps with their pins are equal, and the placement grid,
halo and contact plan of sections 2 and 6.1 hold as written. The netlist,
parasitics, timing models, constraints and GDS are new and must be read by
the chip's timing and LVS. The views come from sign-off run S8, in which
``make fse_1200-views`` built them from the grade's layout.

10.1 Budgets
============

The grade is closed against the budgets below, which keep the tap and
delay-word budgets at their share of the cycle. Every other budget of
section 5.3 holds, and the inputs are driven and the outputs loaded as
there.

=======================  ========  ===============================  ===============================
Ports                    Clock     Release 1.2, max / min           Grade 1200, max / min
=======================  ========  ===============================  ===============================
``clk`` period           —         0.889 ns                         0.833 ns
``tap_*`` inputs         clk       578 / 0 ps input delay           542 / 0 ps input delay
``tap_grp``              clk       578 / 0 ps output delay          542 / 0 ps output delay
``dly_*``                clk       400 / 0 ps output delay          375 / 0 ps output delay
=======================  ========  ===============================  ===============================

The equalizer thus has 542 ps of the 833 ps cycle from its register to a
tap pin and from ``tap_grp`` to its register, and the front end 375 ps from
a ``dly_*`` pin to its register.

10.2 Clock offset
=================

The chip may keep the clock offset of release 1.2 (section 5.3), because
the grade's mean ``clk`` insertion lies within 1 ps of it. The clock report
gives the figures below on the layout of S8, in ps.

=======  ===================================  ===================================
Corner   ``clk`` min / mean / max             ``apb_pclk`` min / mean / max
=======  ===================================  ===================================
SS       281.2 / 289.9 / 301.8                116.0 / 117.1 / 118.0
TT       207.8 / 214.7 / 223.5                85.3 / 86.2 / 86.8
FF       166.1 / 172.3 / 180.0                67.6 / 68.3 / 69.1
=======  ===================================  ===================================

The ``apb_pclk`` tree is 30 ps shorter at SS than release 1.2's (146.9 ps
mean), which the 4.5 ns budgets of the APB ports absorb. The registers
behind the tap and delay-word pins lie within 11.9 ps of the mean arrival
of ``clk`` at every corner, and every pin of both trees has at most 54.4 ps
of slew at SS.

10.3 Timing models and constraints
==================================

The timing models ``views/fse_1200/fse_slow.lib``, ``fse_typical.lib`` and
``fse_fast.lib`` are written as section 5.1 states, each in a session of its
own corner, and hold mode ``func`` at 0.833 ns. The resolved constraints
``fse_func.sdc`` and ``fse_shift.sdc`` of the grade's views carry its
budgets. The figures below are those of the models as the views check
reads them on the layout of S8, with 20 ps on every input and 3 fF on every
output, in ps. Every figure of every port agreed with the block's own
timing within 1.0 ps.

========================================  ======  ======  =====
Figure                                        SS      TT     FF
========================================  ======  ======  =====
``tap_xk_i[0]`` setup                      -88.3   -78.6  -73.0
``tap_xk_i[0]`` hold                       173.7   137.7  118.8
``tap_grp[0]`` clock-to-output, late       429.3   312.5  244.6
``tap_grp[0]`` clock-to-output, early      371.9   272.4  214.4
``dly_xi[0]`` clock-to-output, late        489.8   347.2  267.1
``dly_xi[0]`` clock-to-output, early       406.3   294.9  230.2
``apb_psel`` setup                         527.3   349.1  248.2
``apb_psel`` hold                           15.5    20.3   19.6
``apb_prdata[0]`` clock-to-output, late    678.4   460.8  336.1
``apb_prdata[0]`` clock-to-output, early   377.3   254.9  185.3
``scan_en`` setup to ``clk``               968.6   631.5  440.4
``scan_en`` hold to ``clk``                174.9   129.4  106.4
========================================  ======  ======  =====

10.4 Power and IR drop
======================

The grade draws more power at its faster clock. The figures of one copy at
the typical corner, at the power of the workload run, are given below from
sign-off run S8, counted as in section 6.2, with the contact plan of
section 6.1.

==============================================  ==========================
Figure                                          S8
==============================================  ==========================
Power, each SRAM at Liberty plus 2.0 mW         103.2 mW, 147.4 mA at 0.7 V
of which the nine SRAMs                         77.3 mW
Power, each SRAM at exactly 2.0 mW              43.9 mW, 62.7 mA at 0.7 V
Leakage                                         1.17 mW
Static IR drop, VDD                             3.74 mV (0.53%)
Static IR drop, VSS                             3.25 mV (0.46%)
==============================================  ==========================

The figure at exactly 2.0 mW a macro was computed from the run's figures as
in section 6.2. The two copies draw about 206 mW at the sign-off's count and
88 mW at 2.0 mW a macro.

------------------------------------
11 Two-lane derivative, release 1.4
------------------------------------

Release 1.4 is the two-lane derivative ``fse_lanes2`` for a second chip:
the function, registers, ports and firmware interface of release 1.2 at
``LANES`` = 2, with six SRAMs in an outline of its own (specification,
section 11). Its ports, widths, clocks, resets, modes, port budgets and
register map are those of sections 3 to 5, and everything that the layout
builds is new: outline, pin places, contact plan, clock tree and insertion
delay, netlist, parasitics, timing models and GDS. The views come from
``make fse_lanes2-views`` and are committed in ``views/fse_lanes2``. The
figures of this section come from the derivative's layout F3 in sign-off run
T7 (run record "Two-lane derivative, netlist N8, layouts F1 to F3 and
sign-off run T7").

11.1 Coverage and settling
==========================

With two lanes every group of bin pairs takes about W/2 additions in a
window of W frames, where release 1.2 gives groups 0 and 2 W additions and
groups 1 and 3 about W/2. Each statistic of groups 0 and 2 therefore sums
half the terms of release 1.2 in the same window, and its variance from the
signal's noise is about twice as large. For the noise of release 1.2 in
those groups, the chip must use windows about twice as long, and a loop
then moves at half the rate in windows of the same length. Groups 1 and 3
sum as in release 1.2. The fit takes 889 cycles after the last beat of a
window, as in release 1.2 (the workload of the derivative's vectors). The
coherence test, its limits and the firmware's use of COHERE and LOOPEN are
those of section 9. At two lanes no pair has two words to add, so the
exponent takes no guard bit (specification, section 2.4), and EXP reads one
lower than in release 1.2 for words of the same size.

11.2 Outline, pins and placement
================================

The outline is 101.304 x 162.000 um (16,411 um2), with the core 1.08 um
inside it, on the placement grid and row orientation of section 2.1. The
halo and the routing over the block are those of section 2.2. The pins keep
the edges, layers and order of section 2.3, at these places.

=====  =====  =====  ================================================================
Edge   Pins   Layer  Places
=====  =====  =====  ================================================================
West   324    M4     ``tap_*`` from y = 13.116 to 106.140 um at 0.288 um, in the bus,
                     bit and slot order of section 2.3
East   49     M4     ``dly_*`` along the north band, from y = 80.988 um up
South  118    M5     APB pins from x = 3.18 um, ``scan_en``, ``clk`` and ``rst_n``
                     at 50.076, 51.180 and 51.468 um, each scan pair under its chain
=====  =====  =====  ================================================================

Every pin stands on a track of its layer, at least 0.288 um from its
neighbours. The 31 spare clusters of section 2.4 are placed again around
the derivative's registers, within 29 um of each.

11.3 Contacts, power and IR drop
================================

The chip's contacts are 10 um pads on a checkerboard at 32.4 um by 16.2 um,
VDD at the first, as in section 6.1, with the first at (31.198, 8.100) um
from the block's lower left corner. The three columns of contacts, at
x = 31.198, 63.598 and 95.998 um, stand centred over the three SRAM
columns, 10 rows high, 15 pads for each net. Each pad lands on two M9 straps
of its net, which stand 1.768 um east of release 1.2's, at 1.6 um wide on a
5.4 um pitch. The plan as the sign-off reads it is
``signoff/fse_lanes2_contacts.toml``.

==============================================  ==========================
Figure, one copy at TT, workload                T7
==============================================  ==========================
Power, each SRAM at Liberty plus 2.0 mW         67.6 mW, 96.6 mA at 0.7 V
of which the six SRAMs                          49.1 mW
Leakage                                         0.78 mW
Static IR drop, VDD                             4.08 mV (0.58%)
Static IR drop, VSS                             3.55 mV (0.51%)
==============================================  ==========================

11.4 Clock offset
=================

The derivative's mean insertion delay differs from release 1.2's, so a chip
that carries it applies its own clock offset. The clock report gives the
figures below on the layout of T7, in ps.

=======  ===================================  ===================================
Corner   ``clk`` min / mean / max             ``apb_pclk`` min / mean / max
=======  ===================================  ===================================
SS       242.6 / 251.3 / 258.2                112.5 / 114.6 / 116.1
TT       175.5 / 182.8 / 188.7                84.6 / 86.4 / 88.1
FF       136.9 / 144.3 / 149.7                69.3 / 70.5 / 72.1
=======  ===================================  ===================================

The sign-off counts the mean arrival of ``clk`` at 0.231 ns at SS and
0.134 ns at FF. The registers behind the tap and delay-word pins lie within
6.5 ps of the mean at every corner, and every pin of both trees has at most
53.3 ps of slew at SS.

11.5 Budgets, timing models and constraints
===========================================

The budgets are those of section 5.3, at a ``clk`` period of 0.889 ns. The
timing models ``views/fse_lanes2/fse_slow.lib``, ``fse_typical.lib`` and
``fse_fast.lib`` are written each in a session of its own corner, and hold
mode ``func``. The resolved constraints of the views are the block's. The
figures below are those of the models as the views check reads them, with
20 ps on every input and 3 fF on every output, in ps. Every one of 950
figures a corner agreed with the block's own timing within 0.6 ps.

========================================  ======  ======  =====
Figure                                        SS      TT     FF
========================================  ======  ======  =====
``tap_xk_i[0]`` setup                      -39.8   -41.5  -42.6
``tap_xk_i[0]`` hold                       118.2    94.6   83.2
``tap_grp[0]`` clock-to-output, late       388.1   275.5  210.6
``tap_grp[0]`` clock-to-output, early      336.1   240.3  184.5
``dly_xi[0]`` clock-to-output, late        410.7   291.3  223.4
``dly_xi[0]`` clock-to-output, early       344.4   246.9  191.0
``apb_psel`` setup                         414.9   274.5  199.2
``apb_psel`` hold                           21.3    24.5   24.1
``apb_prdata[0]`` clock-to-output, late    661.9   451.7  331.8
``apb_prdata[0]`` clock-to-output, early   358.1   245.5  181.6
``scan_en`` setup to ``clk``               835.8   586.4  444.5
``scan_en`` hold to ``clk``                139.2   102.3   83.5
========================================  ======  ======  =====

------------------------------------
12 Low-power respin, release 1.5
------------------------------------

Release 1.5 is the low-power respin ``fse_lp``: the function, RTL
registers, ports, latencies and firmware interface of release 1.2, with
each SRAM port's clock gated by its enable, the read register beside each
macro on a gate of its own, and the lane gates closed for the fit
(specification, section 12). It takes release 1.2's slot of the chip
floorplan unchanged. Its abstract ``views/fse_lp/fse.lef`` is the same file
as release 1.2's, so the outline, the pin shapes and pin order and the M9
supply straps with their pins are equal, and the placement grid, halo and
contact plan of sections 2 and 6.1 hold as written. The netlist,
parasitics, timing models, constraints and GDS are new and must be read by
the chip's timing and LVS. The views come from run T9, in which ``make
fse_lp-views`` built them from the respin's layout.

12.1 Power at the workload
==========================

The figures of one copy at the typical corner, at the power of the
workload run (eight windows of W = 16 frames back to back), are given below
from sign-off run T9, counted as in section 6.2, with the contact plan of
section 6.1.

==============================================  ==========================  ==========================
Figure                                          Release 1.2, S9             Respin, T9
==============================================  ==========================  ==========================
Power, each SRAM at Liberty plus 2.0 mW         98.1 mW, 140.1 mA at 0.7 V  64.1 mW, 91.5 mA at 0.7 V
of which the nine SRAMs                         73.7 mW                     44.2 mW
Power, each SRAM at exactly 2.0 mW              42.4 mW, 60.6 mA at 0.7 V   37.9 mW, 54.2 mA at 0.7 V
Leakage                                         1.17 mW                     1.17 mW
Static IR drop, VDD                             3.64 mV (0.52%)             3.22 mV (0.46%)
Static IR drop, VSS                             3.27 mV (0.47%)             2.94 mV (0.42%)
==============================================  ==========================  ==========================

The two copies draw about 128 mW at the sign-off's count, against 196 mW
with release 1.2.

The saving depends on the window. At W = 16 the fit takes 889 of every
1,913 cycles of a window and each SRAM port is clocked in 46% of the
workload's cycles. At W = 1024 a window is 65,536 accumulation cycles and
889 fit cycles, every SRAM port is used in nearly every cycle, and the lanes
are busy for all but 1.3% of the time, so the gates save little. An
estimate at W = 1024, which was not simulated, puts release 1.2 at about
100.6 mW and the respin at about 99.7 mW. It was made from the workload's
activity of run S9: each gate's open share was scaled to the longer window
(lane gates open throughout, the fit gate 1.3% of the time, the slot gates
as the frame pattern gives), the flops' power was split into a clock part
(1.19 fJ an edge, from the spare flops) and a data part scaled with the
share of accumulation or fit cycles, each gate followed the unit of the
flops it feeds, and the SRAM view, leakage and the 2.0 mW count were kept.
The accumulators' upper bits toggle more over 1,024 frames than over 16, so
the estimate is more likely 1 to 2 mW low than high. The SRAM figures rest
on the SRAM's typical-only view and are estimates.

12.2 Clock offset
=================

The chip may keep the clock offset of release 1.2 (section 5.3), because
the respin's mean ``clk`` insertion lies within 4.8 ps of it at SS and
2.4 ps at FF. The clock report gives the figures below on the layout of T9,
in ps.

=======  ===================================  ===================================
Corner   ``clk`` min / mean / max             ``apb_pclk`` min / mean / max
=======  ===================================  ===================================
SS       286.0 / 295.0 / 313.9                106.4 / 107.6 / 108.6
TT       210.5 / 217.5 / 231.4                78.8 / 79.7 / 80.6
FF       167.7 / 173.9 / 184.7                62.7 / 63.4 / 64.3
=======  ===================================  ===================================

The ``apb_pclk`` tree is 39 ps shorter at SS than release 1.2's (146.9 ps
mean), which the 4.5 ns budgets of the APB ports absorb. The registers
behind the tap and delay-word pins lie within 11.4 ps of the mean arrival
of ``clk`` at every corner, and every pin of both trees has at most 56.7 ps
of slew at SS.

12.3 Timing models and constraints
==================================

The budgets are those of section 5.3, at a ``clk`` period of 0.889 ns. The
timing models ``views/fse_lp/fse_slow.lib``, ``fse_typical.lib`` and
``fse_fast.lib`` are written each in a session of its own corner, and hold
mode ``func``. The resolved constraints of the views are the block's. The
figures below are those of the models as the views check reads them on the
layout of T9, with 20 ps on every input and 3 fF on every output, in ps.
Every one of 950 figures a corner agreed with the block's own timing within
1.1 ps.

========================================  ======  ======  =====
Figure                                        SS      TT     FF
========================================  ======  ======  =====
``tap_xk_i[0]`` setup                     -105.4   -89.8  -81.6
``tap_xk_i[0]`` hold                       195.0   150.5  127.0
``tap_grp[0]`` clock-to-output, late       443.8   322.3  251.7
``tap_grp[0]`` clock-to-output, early      382.6   280.0  219.7
``dly_xi[0]`` clock-to-output, late        493.3   350.6  268.8
``dly_xi[0]`` clock-to-output, early       415.2   299.2  231.7
``apb_psel`` setup                         656.0   427.9  307.6
``apb_psel`` hold                            3.6    11.6   14.1
``apb_prdata[0]`` clock-to-output, late    692.1   480.9  359.7
``apb_prdata[0]`` clock-to-output, early   381.7   260.0  189.3
``scan_en`` setup to ``clk``              1369.3   930.4  687.3
``scan_en`` hold to ``clk``                190.8   138.0  110.8
========================================  ======  ======  =====

13 Hand-off revision, release 1.6
---------------------------------

Release 1.6 replaces release 1.5 in the respin's level ``fse_lp``. Its
function, RTL, synthesized netlist, constraints, ports and placement are
those of release 1.5, and only the tree of ``clk`` below the root and what
the timing repair after it moves have changed (specification, section
12.8). It takes the same slot. Its abstract ``views/fse_lp/fse.lef`` is the
same file as release 1.5's and release 1.2's, so sections 2 and 6.1 hold as
written. The netlist, parasitics, timing models and GDS are new and must be
read again by the chip's timing and LVS. The views come from run T10.

13.1 Clock offset
=================

The chip keeps release 1.2's clock offset (section 5.3). The mean ``clk``
insertion of release 1.6 lies 2.6 ps above it at SS and 4.1 ps at FF, and
the register skew at SS falls from 27.9 to 16.7 ps. The clock report gives
the figures below on the layout of T10, in ps.

=======  ===================================  ===================================
Corner   ``clk`` min / mean / max             ``apb_pclk`` min / mean / max
=======  ===================================  ===================================
SS       284.8 / 292.8 / 301.5                106.7 / 108.2 / 109.0
TT       210.2 / 217.8 / 223.9                78.9 / 80.1 / 80.8
FF       168.5 / 175.6 / 181.8                62.7 / 63.7 / 64.5
=======  ===================================  ===================================

The registers behind the tap and delay-word pins lie within 8.7 ps of the
mean arrival of ``clk`` at every corner, and every pin of both trees has at
most 56.7 ps of slew at SS. The sign-off's clock arrivals are 0.2688 ns at
SS and 0.1623 ns at FF, against 0.2727 and 0.1622 ns for release 1.5.

13.2 Timing models and power
============================

The timing models are written as in section 12.3. The figures below are
those of the models of release 1.5 (run T9) and release 1.6 (run T10) as
the views check reads them, with 20 ps on every input and 3 fF on every
output, in ps. Every one of 950 figures a corner agreed with the block's own
timing within 1.1 ps.

========================================  ==============  ==============  ==============  ==============
Figure                                    SS, 1.5         SS, 1.6         FF, 1.5         FF, 1.6
========================================  ==============  ==============  ==============  ==============
``tap_xk_i[0]`` setup                     -105.4          -98.3           -81.6           -79.3
``tap_xk_i[0]`` hold                      195.0           185.2           127.0           124.6
``tap_grp[0]`` clock-to-output, late      443.8           438.3           251.7           253.1
``tap_grp[0]`` clock-to-output, early     382.6           376.9           219.7           219.9
``dly_xi[0]`` clock-to-output, late       493.3           491.7           268.8           272.1
``dly_xi[0]`` clock-to-output, early      415.2           415.9           231.7           234.7
``apb_psel`` setup                        656.0           640.4           307.6           305.7
``apb_psel`` hold                         3.6             3.6             14.1            14.1
``apb_prdata[0]`` clock-to-output, late   692.1           701.3           359.7           354.6
``apb_prdata[0]`` clock-to-output, early  381.7           388.7           189.3           192.7
``scan_en`` setup to ``clk``              1369.3          1000.1          687.3           505.7
``scan_en`` hold to ``clk``               190.8           195.4           110.8           120.6
========================================  ==============  ==============  ==============  ==============

The tap and delay-word figures move by at most 9.8 ps, within the budgets
of section 5.3. The setup of ``scan_en`` to ``clk`` falls by 369 ps at SS
because the repair buffered the scan enable's tree differently, and stays
far inside its 4.5 ns budget.

The power at the workload is 64.17 mW at the sign-off's count (release 1.5:
64.07 mW), of which 44.16 mW the nine SRAMs, with 1.17 mW of leakage, and
the static IR drop 3.23 mV on VDD (0.46%) and 3.18 mV on VSS (0.45%), with
the contact plan of section 6.1. The estimate at W = 1024 of section 12.1
holds within the 0.1 mW that the revision adds.

=====================================
Synthesis at one, two and three lanes
=====================================

The block was synthesized at each allowed value of ``LANES`` to compare its
size with the planned 52,000 cells. The three runs read the same RTL (the
sources of ``rtl/files.f``, whose concatenation has the SHA-256 prefix
``24037a6e0ea2``), the functional constraints and the slow-corner Liberty of
the LVT, RVT and SLVT cells. Synthesis built for a late cell derate of 1.10,
5% above the sign-off derate, and reported at 1.05. No logic was added or
left out to move the count.

1 Commands
==========

Each run was started from the repository's root with the synthesis variable
of ``tools/tools.mk``, four threads each:

.. code-block:: sh

   $(SYNTH) tools/synth.tcl build/synth_l1 1
   $(SYNTH) tools/synth.tcl build/synth    2
   $(SYNTH) tools/synth.tcl build/synth_l3 3

Each netlist was then proved equal to its RTL with ``$(call PROVE,DIR)``,
and all three proofs passed.

2 Size
======

The table gives the synthesized netlists. The cell count includes the SRAM
macros, and the standard-cell area leaves them out.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - SRAMs
     - Standard-cell area (µm²)
     - SRAM area (µm²)
     - SLVT share
   * - 1
     - 21,167
     - 4,676
     - 3
     - 3,193
     - 826
     - 8.1%
   * - 2
     - 29,396
     - 6,506
     - 6
     - 4,442
     - 1,651
     - 7.0%
   * - 3
     - 35,859
     - 8,176
     - 9
     - 5,504
     - 2,477
     - 8.5%

``LANES`` = 3 is nearest to 52,000 cells, and it is still 31% short of it.
The planned ``LANES`` = 2 gives 29,396 cells, 43% below the plan, and its
standard-cell area of 4,442 µm² is a little over half of the 8,000 µm² that
the plan sized the floorplan for. The count is far from 52,000 at every lane
count. Scan insertion, the clock tree and timing repair will add cells in the
layout, but not the 23,000 that two lanes lack. Note that three lanes also
bring nine SRAMs in place of the six that the requirements name.

3 Timing at two lanes
=====================

The synthesis estimate of the layout (wires, clock tree and port buffers)
meets the 889 ps clock with 2 ps to spare at the synthesis derate. The
synthesis timer's own report, at the sign-off derate with ideal clocks, wires
by fan-out alone and high-fanout nets not yet buffered, gives:

.. code-block:: text

   worst slack -36.1070
   total negative slack -1339.2749

The 76 failing endpoints fall into the groups below, worst first.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Start
     - Count
     - Worst slack (ps)
     - Path
   * - ``u_fit.u_solve.product``
     - ``u_fit.u_solve.issue_b``
     - 19
     - −36
     - operand flop with fan-out 15 and 150 ps slew, then a product and its carry, 20 levels
   * - ``u_fit.u_loop.dly_xi``
     - ``u_fit.u_loop.dly_xi``
     - 8
     - −33
     - three-term sum of the delay word and both increments, then saturation, 18 levels
   * - ``g_lane[*].u_prod.u_sxy``
     - ``g_lane[*].u_sep.bin_k``
     - 11
     - −33
     - operand bit with fan-out 20 and an inverter with fan-out 24, then a product tree, 19 levels
   * - ``u_fit.u_rsum.term_wpu``, ``first_wu``, ``term_wpp``, ``first_wp``
     - ``u_fit.u_rsum.first_pair``, ``phase_weight``, ``phase_pair``
     - 25
     - −30
     - select with fan-out 53, then the weighted term's product and carry, 17 levels
   * - ``u_fit.u_cordic.x``
     - ``u_fit.u_cordic.y``
     - 4
     - −18
     - sign bit with fan-out 38, then a 13-bit ripple of full adders
   * - ``g_lane[*].u_prod.u_xiq``, ``u_yiq``
     - ``g_lane[*].u_sep.tributary_x``, ``tributary_y``
     - 9
     - −15
     - product tree of the cross-spectrum

Most paths start at a register with a large fan-out, whose slew costs 80 to
120 ps before the first gate. The layout will buffer these nets, so part of
the miss is the report's, and the rest is logic depth. The fixes that suit the
RTL are a copy of each such operand or select register (one for each half of
its readers) in ``fse_solve``, ``fse_rsum``, ``fse_prod`` and
``fse_cordic``, and a pipeline register between the three-term sum and the
saturation of each delay word in ``fse_loop``. The failing ``fse_rsum``
endpoints are the product stages of the weighted terms. The carry-save
accumulators of the five sums and the lanes' read-modify-write paths are not
among the failing endpoints.

4 Not checked
=============

No layout was run, so the slacks above are synthesis figures. The SRAM has a
typical view only, so every path through it is an estimate. The SLVT share is
that of the synthesized netlist and will move with repair. The cell counts
are those of the RTL at the hash above, which was still being changed while
these runs were made.

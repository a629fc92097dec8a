=====================================================================
Slew, port buffers and shift-mode hold at sign-off, L3-15 to L3-23
=====================================================================

L3-15 is the layout of the committed flow, built from netlist N3 in a clean
checkout, and the layout of sign-off run S1. That run failed it on three
items that the layout flow causes, among failures of the bench that lie
outside the layout. The RTL changed while these runs were made, so the
committed flow was built again from netlist N4 (L3-19, the layout of run S2),
and failed the same three items (record "Sign-off runs S1 and S2"). The other runs take the
changed flow and differ only in where the tap port buffers stand. Every run
used 3 threads pinned to 3 cores.

1 Failures of the committed flow
================================

The full sign-off run of L3-15 reported:

.. code-block:: text

   fail slew/func/SS: 27 pins over; worst rebuffer448/A 0.3516 ns (at most 0.32), rebuffer449/A 0.3516 ns (at most 0.32)
   fail slew/shift/SS: 27 pins over; worst rebuffer448/A 0.3516 ns (at most 0.32), rebuffer449/A 0.3516 ns (at most 0.32)
   fail port_buffers: 99 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], apb_paddr[6], apb_paddr[7], apb_paddr[8] and 94 more
   fail hold/shift/SS: -0.075105 ns (at least 0), scan_in[11] to g_lane[1].u_prod.u_xiq.g_part[0].g_first_row[1].g_bit[6].g_stored.stored$_DFF_P_/SI; 17 of 29714 endpoints miss, by 1.058 ns in all
   fail hold/shift/TT: -0.056513 ns (at least 0), scan_in[11] to g_lane[1].u_prod.u_xiq.g_part[0].g_first_row[1].g_bit[6].g_stored.stored$_DFF_P_/SI; 17 of 29714 endpoints miss, by 0.7753 ns in all
   fail hold/shift/FF: -0.049313 ns (at least 0), scan_in[11] to g_lane[1].u_prod.u_xiq.g_part[0].g_first_row[1].g_bit[6].g_stored.stored$_DFF_P_/SI; 17 of 29714 endpoints miss, by 0.6668 ns in all

The 27 pins lie on two nets of the ``scan_en`` buffer tree: an INVx1
(``rebuffer446``) driving ten INVx4, at 0.350 ns, and an INVx2
(``rebuffer417``) driving seven, at 0.322 ns. The electrical repair built that
tree once, after global placement, on estimated wires and with no margin, and
it met the limit there. Every later repair ran with ``scan_en`` under its
functional case analysis, and the resizer leaves such nets alone, so the tree
was never repaired on real wires. In L3-19 the same tree broke the limit at
92 SE pins, by up to 0.390 ns.

The 99 ports were 65 APB ports (``apb_presetn`` among them), ``rst_n``, the
16 ``scan_in`` and 16 ``scan_out`` ports and ``scan_en``. The flow placed no
port buffers, and only the tap inputs (through their hold buffers) and the
ports that synthesis had buffered passed. ``scan_en`` and ``scan_out`` are
constant in ``func``, so port buffering under the functional constraints
would pass them by too.

The 17 hold misses were the 16 ``scan_in`` ports into the first flop of each
chain and one SE pin that sat on the ``scan_en`` port net. Hold was repaired
under the functional constraints alone, where ``scan_in`` has a false path and
``scan_en`` a case analysis.

2 Fix
=====

After the final global placement the flow releases ``scan_en`` and puts a
buffer on every input and output port. The buffer of each tap input becomes
an HB4xp67 hold buffer, the one cell between the pin and its flop that the
specification allows, and it and its two nets are marked so that no repair
adds to them. The electrical repair then keeps 20% of each slew limit in
hand. At the clock tree and at global routing, after the functional repair,
the flow reads the shift constraints over the functional ones (dropping the
case analysis on ``scan_en`` and the false path from ``scan_in`` first),
repairs slew and hold, reads the functional constraints again and repairs
setup. After detailed routing each mode is checked on extracted wires and
repaired where it misses. The final summary gives both modes.

3 Tap buffer place
==================

The HB4xp67 alone delays about as much at FF as the tap registers need for
hold, with a minimum input delay of 0 at the registers' mean clock arrival
and the 5% derates. The wire that it drives adds the margin, and at SS it
costs setup and slew, since the cell is weak. The tap registers stand 23 to
35 µm from their pins on average, and those of ``tap_valid`` and
``tap_frame_start`` up to 117 µm. The runs below tried the buffer at the pin,
beside the flop, halfway, and at the pin but at most 30 µm before the flop.
The table gives the sign-off slacks of the tap paths and of the whole block.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Tap buffer
     - Tap setup, SS (ps)
     - Tap hold, FF (ps)
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - L3-15
     - N3
     - 2 to 5 hold buffers
     - +53.3
     - +18.1
     - +32.9
     - +7.3
   * - L3-16
     - N3
     - at the pin
     - +28.5
     - +12.0
     - +28.5
     - +10.8
   * - L3-17
     - N3
     - beside the flop
     - +69.0
     - +5.8
     - +38.5
     - +5.8
   * - L3-18
     - N3
     - halfway
     - +61.5
     - +3.9
     - +37.8
     - +3.9
   * - L3-23
     - N3
     - at most 30 µm before the flop
     - +63.6
     - +15.2
     - +33.4
     - +9.9
   * - L3-19
     - N4
     - 2 or 3 hold buffers
     - +99.7
     - +3.9
     - +99.7
     - +3.9
   * - L3-20
     - N4
     - beside the flop
     - —
     - −1.2 (flow)
     - —
     - —
   * - L3-21
     - N4
     - at the pin
     - +14.0
     - +6.7
     - +14.0
     - +6.7
   * - L3-22
     - N4
     - at most 30 µm before the flop
     - +36.2
     - +7.2
     - +36.2
     - +7.2

L3-20 was not signed off, because the flow's own hold at FF already missed at
the tap inputs, which no repair may touch. At the pin, the buffers of
``tap_valid`` and ``tap_frame_start`` drive 66 to 117 µm and bound setup.
The flow keeps the last form (L3-22 and L3-23), since the smaller of its two
tap margins was the largest on both netlists. The tap's hold at FF moved by
several ps between runs with the placement and the clock tree. The committed
flow's hold buffers gave the tap 3.9 ps at FF on N4.

4 Results
=========

The table compares sign-off of the committed flow (L3-19) and of the changed
flow (L3-22), both on N4, the netlist of the current RTL. Slacks are the worst
over all endpoints of the mode and corner.

.. list-table::
   :header-rows: 1

   * - Item
     - L3-19
     - L3-22
   * - Slew, func and shift, SS
     - 92 pins over, worst 0.3899 ns
     - none over, worst 0.2414 ns
   * - Port buffers
     - 93 ports without
     - none without
   * - Setup, func, SS / TT / FF (ps)
     - +99.7 / +156.3 / +187.5
     - +36.2 / +116.5 / +161.2
   * - Hold, func, SS / TT / FF (ps)
     - +17.8 / +6.8 / +3.9
     - +28.1 / +16.5 / +7.2
   * - Setup, shift, SS / TT / FF (ps)
     - +261.0 / +495.6 / +627.0
     - +261.4 / +496.7 / +625.8
   * - Hold, shift, SS / TT / FF (ps)
     - −74.0 / −57.5 / −48.6
     - +28.1 / +16.5 / +7.2
   * - Hold from the scan ports, shift, FF (ps)
     - −48.6
     - +18.6
   * - Cells between tap pin and flop
     - 2 or 3
     - 1
   * - Tap pin to flop, mean distance (µm)
     - 23.0
     - 23.3
   * - Hold buffers
     - 3,202
     - 2,715
   * - Cell and SRAM area (µm², % of core)
     - 11,966, 62
     - 11,965, 62

Setup at SS is now bound by ``tap_valid`` into its register, 110 µm from the
pin, where L3-19 had its worst path at the tap as well. The shift-mode setup
slack is the path from ``scan_en`` to ``scan_out``. L3-22 has 476 port
buffers, 322 of them the tap's HB4xp67, and 0.3% SLVT cells. Its placed
netlist proves equivalent to the RTL (EQ-06), and its floorplan check and
clock report pass.

On N3 the changed flow (L3-23) passed the same items, and its placed netlist
proves equivalent to that RTL (EQ-07). The table compares it with L3-15.

.. list-table::
   :header-rows: 1

   * - Item
     - L3-15
     - L3-23
   * - Slew, func and shift, SS
     - 27 pins over, worst 0.3516 ns
     - none over, worst 0.2131 ns
   * - Port buffers
     - 99 ports without
     - none without
   * - Setup, func, SS / TT / FF (ps)
     - +32.9 / +130.8 / +169.0
     - +33.4 / +138.0 / +179.7
   * - Hold, func, SS / TT / FF (ps)
     - +27.9 / +12.4 / +7.3
     - +25.0 / +16.5 / +9.9
   * - Hold, shift, SS / TT / FF (ps)
     - −75.1 / −56.5 / −49.3
     - +25.0 / +16.5 / +9.9
   * - Cell and SRAM area (µm², % of core)
     - 9,913, 61
     - 9,858, 61

5 Run times
===========

The times below are wall times of each make target from an empty flow folder
on N4, with 3 threads and cores. Synthesis of N4 took 17 s.

.. list-table::
   :header-rows: 1

   * - Target
     - L3-19 (s)
     - L3-22 (s)
   * - ``pdn``, ``scan``
     - 5.7
     - 4.6
   * - ``place``
     - 19.9
     - 16.3
   * - ``cts``
     - 18.7
     - 27.7
   * - ``groute``
     - 10.1
     - 15.6
   * - ``route``
     - 16.2
     - 19.5
   * - ``final``
     - 8.5
     - 11.3
   * - ``gds``
     - 11.6
     - 8.9

Sign-off of ``slack`` and ``electrical`` took about 4 minutes on each layout.

6 Not checked
=============

Only the ``slack`` and ``electrical`` checks of sign-off ran on the changed
flow's layouts. DRC, LVS, power, IR drop, the gate-level bench and the other
checks have no result on them. Hold at FF is thin at the tap inputs (+7.2 ps
on N4), and the flow cannot repair it there, since their buffers are fixed.
The IR drop check has no feed points in the sign-off configuration yet.
``scripts/feed_points.py`` prints them from the final DEF (eight a net on
the M9 straps at a 50 µm pitch for the N4 die), but they have not been
through the IR drop check.

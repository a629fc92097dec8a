================
Sign-off run S3
================

1 Run
=====

S3 is a whole run of the sign-off command (``signoff run signoff/fse.toml
-j 8 --record``) in a clean checkout of commit eab7125, on a layout built in
that checkout by the committed flow. The RTL has not changed since commit
af65fd0, so the layout reads netlist N4, as in S2. Three commits separate the
run from S2, and they are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - Change
   * - 06c1901
     - the layout flow repairs the slew of the ``scan_en`` tree on routed
       wires, buffers every port and repairs hold in ``shift`` as well as in
       ``func``
   * - 5d6d629
     - the IR check feeds each supply net at 8 points on its M9 straps, at a
       50 µm pitch, in place of the 20 M9 pin straps
   * - ade7f6a
     - the cases clamp and narrow join ``+test=degenerate``, and
       ``+test=rst_core`` cuts a register read with a core reset

The run took about 14 minutes. The lock check printed N/A, as in S1 and S2,
because the checkout had no locked limits beside it. The verdict line of the
run is given below.

::

   SIGNOFF FAIL fse (not signed off): 23 passed; failed: mutants, ir, slack,
   electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels,
   faults

Two checks fail on the design itself: ``ir`` and the general bar of
``mutants``. The checks ``slack``, ``electrical`` and ``record``, and the
control bar of ``mutants``, fail only on rows of the list of open items
(``signoff/pending``) under which nothing fails any more. The bench, coverage,
gate-level simulation, both equivalence checks, DRC, LVS, routing, power,
clocks and constraints pass.

2 Failing checks
================

2.1 IR drop
-----------

Both nets miss the check's limit of 2% (14 mV), and they exceed the block's
own share of 7 mV three to four times (specification, section 9). The run reported::

   FAIL  ir           0 of 2 items passed, 652 s
        fail drop/VDD: 3.458 % (at most 2), 24.2 mV at g_lane[1].u_accum.g_stat[1].u_sram.u_macro (106.654, 63.504)
        fail drop/VSS: 4.2569 % (at most 2), 29.8 mV at g_lane[1].u_accum.g_stat[1].u_sram.u_macro (106.654, 63.12)
        note: static, with ideal supplies: VDD at the 8 points of power.sources; VSS at the 8 points of power.sources

The worst drop lies on the SRAM of statistic 1 of lane 1, in the east column,
24.6 µm (VDD) and 27.3 µm (VSS) east of the nearest feed point. The feed
points stand at x = 33.48 and 82.08 µm for VDD and 30.78 and 79.38 µm for
VSS, so the east column lies beyond the last column of points. S2 fed the same
grid along the whole length of its M9 pins and gave 5.0 mV (0.71%) at nearly
the same power (97.8 mW). In S3 even the least drop of any cell is 4.6 mV on
VDD, and the mean drop is 10.6 mV on VDD and 12.7 mV on VSS. Most of the
increase therefore lies in the spread of about 17 mA from each feed point
through the M9 and M8 meshes.

The SRAMs add to it. The check takes each macro at 8.2 mW, the 6.2 mW that its
typical Liberty view gives at the activity of the workload run plus the
2.0 mW a macro of the sign-off limits. The nine draw 73.7 mW of the 97.3 mW,
about four times the 18 mW on which the budget of the specification,
section 9, rests. How the drop divides between the levels of the grid has not
been worked out, and no fix has been tried.

2.2 Mutants
-----------

The run reported the lines below. Long survivor notes are shortened where
``...`` stands.

::

   FAIL  mutants      1 of 3 items passed, 819 s
        fail pending/control: nothing fails under the pending row fse:mutants:control: remove the row
        fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent); see build/signoff/fse/mutants/mutants.csv
        note: survivor 8 (all): rtl/fse_apb.sv:109: u_apb_rst.rst_n_sync stuck at 1 as the condition of 'rdata <= '0;', in the logic of u_apb.rdata
        note: survivor 13 (all): rtl/fse.sv:210: 'core_rst | lane_busy' stuck at 1 in 'core_rst | lane_busy | fit_busy', in the logic of lane_gate_en
        note: survivor 14 (all): rtl/fse_icg.sv:12: u_fit_icg.en stuck at 1 at pin ENA of u_fit_icg.u_cell
        note: survivor 16 (all): rtl/fse_sram.sv:15: ... inverted at pin wclk of g_lane[0].u_accum.g_stat[1].u_sram.u_macro
        note: survivor 27 (all): rtl/fse_solve.sv:555: ... stuck at 0 ..., in the logic of u_fit.u_solve.d_shifted
        note: survivor 28 (all): rtl/fse_solve.sv:520: u_fit.u_solve.magnitude_lead[0] stuck at 0
        note: survivor 92 (control): rtl/fse_rsum.sv:355: u_fit.u_rsum.gen_loop[2].rise stuck at 1 ...
        note: survivor 97 (control): rtl/fse_rsum.sv:713: bit 2 of 'load_valid[index]' stuck at 1 ...
        note: survivor 104 (control): rtl/fse_rsum.sv:355: the value after 'end else if (fall) begin' stuck at 1 ...
        note: survivor 108 (control): rtl/fse_rsum.sv:356: bit 0 of 'f_phase[13] ? 6'sd16 : 6'sd15' stuck at 1 ...

The mutants keep their numbers and changes from S2, so the draw is the same.
The new cases catch the six that commit ade7f6a aimed at (7, 17, 22, 90, 98
and 107), which lifts both bars by three mutants. The general bar is 24 of 30
(80%) against 85%, and the control bar 16 of 20 (80%) against 70%.

The six general survivors are listed below by kind. No bench case catches
any of them yet.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Survivors
     - Change
   * - 13, 14
     - a clock gate held open (the lanes' gate, the fit engine's gate), which
       changes power and no value that the bench reads
   * - 16
     - the write clock of one SRAM inverted
   * - 8
     - the APB end's read data kept out of its reset
   * - 27, 28
     - the solver's normalizing shift, in the shift of D (27) and in the
       leading byte of the magnitude (28)

The four control survivors sit in the clamp of the phase unwrapping (92, 104,
108) and in a load enable of the regression sums (97).

2.3 Rows of the open-item list
------------------------------

The rows below were written after S2 for failures that S3 no longer shows. The
sign-off command fails a row that no failure matches.

::

   FAIL  electrical   13 of 15 items passed, 131 s
        fail pending/slew/*: nothing fails under the pending row fse:electrical:slew/*: remove the row
        fail pending/port_buffers: nothing fails under the pending row fse:electrical:port_buffers: remove the row
   FAIL  slack        36 of 37 items passed, 132 s
        fail pending/hold/shift/*: nothing fails under the pending row fse:slack:hold/shift/*: remove the row
   FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row fse:record: remove the row
        note: 14 figures were written to runs/signoff.csv, not compared

Every timing and electrical item passes. The items of the run's report give
the figures below (item, result, text).

::

   setup/func/SS          pass  0.036204 ns (at least 0), tap_valid to u_tap.valid_q$_DFF_P_/D
   hold/func/FF           pass  0.007219 ns (at least 0), tap_xk_i[7] to u_tap.g_slot[0].g_used.data_q[77]$_DFF_P_/D
   hold/shift/SS          pass  0.028078 ns (at least 0), u_fit.u_loop.word[1][3]$_SDFFE_PP0P_/QN to u_fit.u_loop.sum_row[1][4]$_DFF_P_/SI
   hold/shift/FF          pass  0.007219 ns (at least 0), tap_xk_i[7] to u_tap.g_slot[0].g_used.data_q[77]$_DFF_P_/D
   output_setup/shift/SS  pass  0.26136 ns (at least 0), scan_en to scan_out[11]
   slew/shift/SS          pass  0 pins over; worst g_lane[0].u_icg.u_cell/SE 0.2414 ns (at most 0.32)
   port_buffers           pass  0 ports meet logic with no buffer or pad between

Hold from the ``scan_in`` pins, the ``scan_en`` tree's slew and the port
buffers are therefore closed by commit 06c1901. Setup at SS fell from
+99.7 ps to +36.2 ps, and its worst path now runs from ``tap_valid`` through
the hold buffer of that port to its pin register. The rows for slew, port
buffers, shift hold, the control mutants and the record are to be removed.
The general mutant row still quotes S2, and the row on the IR feed points no
longer applies, since the points are configured and the check fails
(section 2.1). The figures that ``--record`` wrote to ``runs/signoff.csv`` in
the checkout are not yet committed.

3 Comparison with S2
====================

The table compares the two runs. Clock skew comes from the project's clock
report, and all other figures from the sign-off command.

.. list-table::
   :header-rows: 1

   * - Figure
     - S2
     - S3
   * - Synthesized cells
     - 48,622
     - 48,622
   * - Placed cells
     - 55,857
     - 55,839
   * - Die (µm)
     - 111.942 x 179.010
     - 111.942 x 179.010
   * - Setup slack, func SS (ps)
     - +99.7
     - +36.2
   * - Hold slack, func FF (ps)
     - +3.9
     - +7.2
   * - Hold slack, shift SS (ps)
     - -74.0
     - +28.1
   * - Hold slack, shift FF (ps)
     - -48.6
     - +7.2
   * - Pins over the slew limit at SS (worst, ps)
     - 92 (390)
     - 0 (241)
   * - Ports without a buffer
     - 93
     - 0
   * - Registers proved against the RTL
     - 116 without a partner
     - all 13,715
   * - fit_cycles
     - 889
     - 889
   * - Power (mW)
     - 97.8
     - 97.3
   * - IR drop, VDD / VSS (%)
     - 0.71, fed at the M9 pins
     - 3.46 / 4.26, fed at 8 points
   * - Mutants caught, general
     - 21 of 30
     - 24 of 30
   * - Mutants caught, control
     - 13 of 20
     - 16 of 20
   * - Register clock skew, SS (ps)
     - 21.0
     - 42.8

The ``rtl`` check passes because the loop filter's registers are listed under
``[[retimed]]`` since S2. The register skew doubled while the clock tree
lost 142 of its 1,148 pins, and it is now above the 20 ps that the tree
builder is given. No check limits it, and the port registers stay within
8.5 ps of the mean arrival. Its cause has not been looked into.

4 Own checks
============

The project's own checks ran on the layout of S3 in the same checkout after
the run (``make -k check-floorplan clock-report scan-shift reset-x slvt-share
FLOW_CPUS=4-7``), and all five pass. Their main figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - Floorplan
     - die 111.942 x 179.010 µm (1.599 to 1), 53.5% utilization at the
       floorplan, SRAM columns at x = 33.210, 67.770 and 102.474 µm, all R0,
       13,667 flops in 16 chains
   * - Clock report
     - every mode and corner. At SS the ``clk`` registers arrive at 268.5 to
       311.4 ps (mean 283.2 ps) and the SRAM clock pins -9.4 to +12.8 ps from
       the mean. The worst register clock slew is 41.3 ps at TT (limit 60 ps),
       and the port registers lie within 8.5 ps of the mean (limit 30 ps).
   * - Scan shift
     - all 16 chains of the routed netlist with no mismatch, 906 or 907 flops
       on ``clk`` and 76 on ``apb_pclk``
   * - Four-state reset
     - RTL and routed netlist, no unknown value at any of the 10 outputs in
       246 samples over 200 ns after both resets
   * - SLVT share
     - 167 of 55,839 cells, 0.3% against 35%

5 Open items
============

The items below remain open after S3.

- The static IR drop is 24.2 mV on VDD and 29.8 mV on VSS against 14 mV for
  the check and 7 mV for the block (section 2.1).
- Six general mutants survive, and the general bar is 80% against 85%
  (section 2.2).
- The open-item list still names failures of S2, and ``runs/signoff.csv`` is
  not committed (section 2.3).
- The register clock skew at SS rose from 21.0 ps to 42.8 ps (section 3).
- The hand-off views have not been built from the layout of S3.

Some checks ran only in part, as the run's notes say. The DRC deck ran on 44 of
the die's 216 windows, and 19,219 markers in 12 rules that stock blocks break
too were not judged. LVS traced the metal and vias to the cells' pins, since
the kit has no LVS deck, and extracted no device. The antenna check does not
apply, because the kit has no antenna rules. Both equivalence checks compare
with ``scan_en`` at 0 and leave out ``scan_out``, which the scan-shift check
covers. Every path through an SRAM, and the SRAM part of the power and IR
figures, rests on the macro's typical view and is an estimate.

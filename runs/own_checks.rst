==========================
Own checks on bad inputs
==========================

The project's own checks cover what the sign-off command does not measure.
``make check-floorplan`` holds the placed DEF and the flow's settings to the
floorplan and scan targets, ``make clock-report`` measures clock-tree slew and
port-register skew on the final database in both modes at three corners,
``make slvt-share`` counts SLVT cells, ``make scan-shift`` shifts patterns
through all 16 chains of the final netlist, and ``make reset-x`` runs the
four-state reset simulation on the RTL and on the final netlist. Each check
was run on the layout of run S3 and then on bad inputs made from that
layout's files, on which it must fail.

1 Run
=====

Every run used one copy of the build folder of run S3 (RTL of commit af65fd0,
netlist N4). The checksums of the synthesis inputs and of every layout stage
matched the copy, so no stage was rebuilt, and the dates of the stage
databases stayed those of S3. ``make -n`` cannot show this, because it
counts every checksum recipe as run and lists every stage after it. The
checks and their make targets are those of commit 2b755b2, unchanged since,
and they ran on one core with the commands below.

::

   make check-floorplan clock-report slvt-share scan-shift reset-x
   make bad-checks

``make bad-checks`` makes each bad input under ``build/bad`` with the
generators in ``tests/bad_inputs``, runs the check on it through the check's
make variables, and fails when a check passes or fails without one of its
own failure lines. The whole target took 3 min 42 s, of which the three clock
cases took about 3 min.

2 Runs on the S3 layout
=======================

The table below gives the pass line of each check on the unchanged S3 files.

.. list-table::
   :header-rows: 1
   :widths: 16 30 46 8

   * - Check
     - Inputs (run S3)
     - Pass line
     - Exit
   * - check-floorplan
     - ``1_floorplan.def``, ``6_place.def``, ``flow/settings.tcl``
     - ``check_floorplan: all checks passed`` after 26 PASS lines, with
       utilization 53.5% and 16 chains of 906, 907 and 76 flops
     - 0
   * - clock-report
     - ``final.odb``, ``constraints/fse_func.sdc`` and ``fse_shift.sdc``
     - ``clock report: all checks passed`` in all six sessions. At the
       typical corner ``PASS slew: 13685 pins at most 60.0 ps`` and
       ``PASS port registers: 373, worst +5.7 ps from the mean at
       u_tap.start_q$_DFF_P_/CLK, limit 30 ps``
     - 0
   * - slvt-share
     - ``final.def``
     - ``slvt share: PASS 0.3% SLVT, limit 35%`` (167 of 55,839 cells)
     - 0
   * - scan-shift
     - ``final.v``, ``scan_chains.rpt``
     - ``scan shift: PASS`` and ``PASS scan-shift``, 16 chains and 13,667
       flops with no mismatch
     - 0
   * - reset-x
     - ``rtl/files.f``, ``final.v``
     - ``reset: PASS`` on the RTL and on the netlist, then ``PASS reset-x``,
       10 outputs known in 246 samples over 200 ns
     - 0

3 Bad inputs
============

Each bad input below is a copy of an S3 file, edited by the generator named
and written by ``make build/bad/CASE/FILE`` (``make bad-inputs`` writes all
of them). The exit code is that of the check, as make reports it for the
recipe. Make itself exits 2 in every case.

.. list-table::
   :header-rows: 1
   :widths: 12 11 27 40 10

   * - Case
     - Check
     - Bad input, made by
     - Failure seen
     - Exit
   * - sram_turned
     - check-floorplan
     - ``6_place.def`` with the SRAM of lane 0, statistic 1 turned from N to
       FN (``bad_def.py turn``)
     - ``FAIL sram column 0 turn R0 with pins facing west; turned otherwise:
       g_lane\[0\].u_accum.g_stat\[1\].u_sram.u_macro``
     - 1
   * - cell_in_halo
     - check-floorplan
     - ``6_place.def`` with ``u_tap.start_q`` moved 0.5 µm west of that
       SRAM's edge, inside its 1.08 µm halo (``bad_def.py into-halo``)
     - ``FAIL sram halo 1 cells inside the 1.08 um halo:
       u_tap.start_q$_DFF_P_``
     - 1
   * - pin_west
     - check-floorplan
     - ``6_place.def`` with pin ``dly_valid`` moved from the east edge to
       the west edge (``bad_def.py pin-edge``)
     - ``FAIL pin sides west 324, east 48 above the SRAMs, south 118;
       misplaced: dly_valid (west at 0.12, 114.40)``
     - 1
   * - chain_broken_def
     - check-floorplan
     - ``6_place.def`` with the SI pin of the second flop of chain 3 moved
       to the first flop's SI net (``bad_def.py skip-scan-flop``)
     - ``FAIL scan chains 15 chains ...; chain 3: 2 SI pins after scan_in;
       906 scan flops in no chain``
     - 1
   * - cells_removed
     - check-floorplan
     - ``1_floorplan.def`` without every tenth standard cell, 4,862 of
       48,622 (``bad_def.py thin``)
     - ``FAIL utilization 49.5% at the floorplan (cells, taps and SRAMs
       9608.6 um2 over core 19414.9 um2), target 53% +-2``
     - 1
   * - utilization_setting
     - check-floorplan
     - ``flow/settings.tcl`` with ``utilization`` set to 0.60 (``sed``)
     - ``FAIL settings utilization 0.60, target 0.53``
     - 1
   * - def_cut
     - check-floorplan
     - ``6_place.def`` without its last 50 lines (``head``)
     - ``FAIL input DEF file build/bad/def_cut/6_place.def ends inside its
       NETS section``
     - 2
   * - clock_slew
     - clock-report
     - copy of ``constraints`` with ``set_max_transition 50 -clock_path
       [all_clocks]`` added to ``fse_common.sdc``
     - ``FAIL slew: 5934 pins over 50.0 ps`` at the slow corner (worst
       78.1 ps at ``clkbuf_0_clk/A``) and ``FAIL slew: 1 pins over 50.0 ps``
       at the typical and fast corners, in both modes
     - 1
   * - clock_pin_root
     - clock-report
     - ``final.odb`` with the clock pin of ``u_tap.start_q`` moved from
       ``clknet_leaf_11_clk`` to the root net ``clknet_0_clk``
       (``move_clock_pin.tcl``)
     - ``FAIL port registers: 373, worst -209.7 ps from the mean at
       u_tap.start_q$_DFF_P_/CLK, limit 30 ps`` at the slow corner, -153.5
       and -122.0 ps at the typical and fast corners, in both modes
     - 1
   * - clock_db_cut
     - clock-report
     - first 1,000,000 bytes of ``final.odb`` (``head``)
     - every session stops reading the database, and the target prints
       ``clock report func slow: no report`` and the same for the other five
     - 1
   * - slvt_swapped
     - slvt-share
     - ``final.v`` with 22,169 cells swapped evenly to SLVT, 40.0% in all
       (``bad_netlist.py slvt``)
     - ``slvt share: FAIL 40.0% SLVT, limit 35%``
     - 1
   * - slvt_cut
     - slvt-share
     - first 250,000 of the 280,109 lines of ``final.v`` (``head``)
     - ``slvt share: FAIL build/bad/slvt_cut/final.v has no endmodule``
     - 1
   * - slvt_def_cut
     - slvt-share
     - first 100,000 lines of ``final.def`` (``head``)
     - ``slvt share: FAIL build/bad/slvt_def_cut/final.def declares 301986
       components and lists 98504``
     - 1
   * - scan_flop_skipped
     - scan-shift
     - ``final.v`` with the SI pin of the second flop of chain 3 moved to
       the first flop's SI net (``bad_netlist.py skip-scan-flop``)
     - chain 3 shows 525 mismatches in 972 bits from cycle 906,
       ``15 passed, 1 failed``, ``scan shift: 1 of 16 chains failed``,
       ``FAIL scan-shift``
     - 1
   * - scan_report_cut
     - scan-shift
     - ``scan_chains.rpt`` without its last three rows (``head``)
     - ``chain lengths: FAIL ...: chains [0, 1, ..., 12], expected 0 to
       15``, ``FAIL scan-shift``
     - 1
   * - reset_tied_off
     - reset-x
     - ``final.v`` with the reset input of ``u_fit.u_loop.word[0][1]``
       (pin B of gate ``_055932_``, net ``net907``, 1 in reset) tied to
       ``1'b0`` (``bad_netlist.py drop-reset``)
     - the RTL passes, and on the netlist ``dly_xi`` is unknown in all 246
       samples from 50.001 ns, ``9 passed, 1 failed``, ``reset: 1 of 10
       outputs unknown after reset``, ``FAIL reset-x``
     - 1
   * - reset_cut
     - reset-x
     - first 250,000 lines of ``final.v`` (``head``)
     - the simulator stops at a syntax error in the netlist, and the report
       ends ``FAIL reset-x``
     - 1

The chain cases break the chain in two ways at once. The skipped flop drops
out, so chain 3 is one flop short of its 906 in the chain table, and its
predecessor's SI net drives two SI pins. The scan shift sees only the first
effect and the floorplan check sees both.

4 Defects found
===============

Two checks passed on a file cut short. The floorplan check read each DEF
section until its END line, or until the end of the file, and never compared
what it read with the counts that the section headers declare. A placed DEF
missing its last 48 nets and its END lines passed every check, and so did a
placed DEF with one net left out (the net of ``tap_ym_q[9]``). The reader
now needs ``END DESIGN``, the end of every section and as many statements as
each header declares, and fails the file as an input error otherwise (commit
02cdf69).

The SLVT count read a Verilog netlist line by line and counted the instance
headers it recognized, without looking for the end of the module. A netlist
cut off after 250,000 lines passed at 0.3% over 49,584 of the 55,839 cells,
and a netlist with one instance header split over two lines passed at 55,838
cells. The reader now needs ``endmodule`` at the end and one named instance
for each statement closed by ``);`` after the port list (commit 55130bf).

The table below gives both checks' results before and after the fix. The
before runs used the scripts of commit dac8966.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Input
     - Before
     - After
   * - ``6_place.def`` without its last 50 lines
     - ``check_floorplan: all checks passed``, exit 0
     - ``FAIL input ... ends inside its NETS section``, exit 2
   * - ``6_place.def`` without the net of ``tap_ym_q[9]``
     - ``check_floorplan: all checks passed``, exit 0
     - ``FAIL input ... declares 59123 NETS and lists 59122``, exit 2
   * - ``final.v``, first 250,000 lines
     - ``slvt share: PASS 0.3% SLVT, limit 35%``, exit 0
     - ``slvt share: FAIL ... has no endmodule``, exit 1
   * - ``final.v`` with the header of ``output3372`` on two lines
     - ``slvt share: PASS 0.3% SLVT, limit 35%`` (55,838 cells), exit 0
     - ``slvt share: FAIL ... closes 55848 statements and names 55847
       instances``, exit 1

The clock report's make target did not fail wrongly, but it left the reports
of the last run in place. A session that died before writing its report
would have been listed with the old report's lines, next to the failure. The
target now removes the old reports first (commit 2b755b2). The same commit
gives ``check-floorplan`` the variables ``CHECK_FLOORPLAN``,
``CHECK_PLACED`` and ``CHECK_SETTINGS``, and ``clock-report`` the variables
``CLOCK_DB``, ``CLOCK_CONSTRAINTS`` and ``CLOCK_DIR``. The other three
targets already had variables for their inputs.

5 Weaknesses and items not checked
==================================

The floorplan check reads the placed DEF, which holds no signal routing.
Its test for signal nets above M7 therefore cannot fail at that stage, and
the routed layers rest on the sign-off command's routing check.

The constraints set no clock-path slew limit. At the slow and fast corners
the clock report then prints slews without a limit, and at the typical
corner it holds only register and macro clock pins to 60 ps. The input of
the root buffer ``clkbuf_0_clk`` reaches 61.6 ps at the typical corner and
78.1 ps at the slow corner in S3 and is held to no limit. The report's only
skew limit is the 30 ps at port registers. The skew of the whole core tree
(42.8 ps at the slow corner in S3) is printed but not checked.

The moved clock pin of ``clock_pin_root`` has no wire of its own, so the
extraction reports the root net as open. The case shows that the report
fails on a port register's arrival, not that the extraction of that pin is
right.

The cases ``def_cut``, ``clock_db_cut``, ``slvt_cut``, ``slvt_def_cut``,
``scan_report_cut`` and ``reset_cut`` show that a check refuses an input it
cannot read. They test no target. In every reset case the RTL half of
``reset-x`` still passes, because only the netlist was edited.

The generators find their objects by the names of the S3 layout
(``u_tap.start_q``, ``u_fit.u_loop.word[0][1]``, ``u_fit.unit_rst[6]``, the
SRAM of lane 0, statistic 1, and chain 3). On a layout in which a name or
the chain order has changed, a generator stops with an error, and
``make bad-checks`` fails on it.

Only the S3 layout was used, which predates the reopened RTL. ``make
bad-checks`` is not part of CI or of ``make signoff``, and the sign-off
command was not run for this record.

6 Checks added for the speed grade
==================================

Two checks came with the speed grade, and both were run on bad inputs made
from the layout of release 1.1 as rebuilt in a working checkout of commit
28b857f, with the other 19 cases (``make bad-checks``, 21 cases, every one
failing as it must).

- The clock report compares the mean insertion of ``clk`` at SS and FF with
  a reference given in ``CLOCK_OFFSET``, within ``CLOCK_OFFSET_TOLERANCE``
  (10 ps). The grade's reference is release 1.2's, 290.2 and 171.5 ps.
  Case ``clock_offset`` gives release 1.1's layout a reference 20 ps below
  its own mean::

     clock_offset     exit 1   FAIL clock offset: mean insertion of clk 290.2 ps,
                               +20.0 ps from the reference 270.2 ps, limit 10.0 ps

- ``make exceptions-report`` lists the endpoints that each timing exception
  of a mode covers, and fails when one is a tap, fit-loop or SRAM endpoint,
  when it finds no exception, or when it cannot load the layout. Case
  ``exception_on_tap`` adds a false path to the pin register of
  ``tap_frame_start``::

     exception_on_tap exit 1   FAIL exception 7 at fse_common.sdc:123 covers 1 tap,
                               fit-loop or SRAM endpoints

The report's other two failures (no exception, a database that cannot be
loaded) were seen once by hand, on a truncated database and on constraints
with the exceptions taken out, and are not cases of ``make bad-checks``.
The report counts the SE pins of protected registers that the crossing
bounds cover in ``shift`` apart (2,243 in release 1.2 and the grade),
because ``scan_en`` has an input delay on both clocks, and does not fail on
them.

7 Checks added for the two-lane derivative
==========================================

The checks below came with the derivative. They were run on bad inputs
with the other 21 cases in a working checkout of commit a37eb61 (``make
bad-checks``, 24 cases, every one failing as it must), the floorplan cases
on release 1.1's layout and the SRAM count on the derivative's netlist.

- The floorplan check takes the SRAM columns by their members (lane and
  statistic) where the settings list them, the registers of each region by
  the settings' patterns, and the column pitch. It judges the pitch and
  tracks of the pins on every edge and the span of the west pins. The
  block's south edge has ``clk`` 0.192 µm from ``scan_out[7]`` (releases
  1.1 to 1.3), so its south edge is held to the minimum pitch only where the
  settings clear the centre pins (``south_centre_clear``), and the check
  reports the figure otherwise. Cases ``pin_pitch_setting`` and
  ``pin_span_setting`` give the block's layout settings that claim the
  cleared south edge and a span of 120 µm::

     pin_pitch_setting exit 1  FAIL pin pitch  closest pins west 0.288, east 1.296,
                               south 0.192 um, at least 0.288, ...; south pins 0.192 um apart
     pin_span_setting  exit 1  FAIL west pin span  tap pins over 100.512 um, 100.800 with a
                               pitch at the ends, at least 120.000

- ``make fse_lanes2-srams`` counts the SRAMs of the RTL (the clock edges of
  the SRAM pins in the internal checks' summary of the workload run, over
  two pins and the run's cycles), of the synthesized netlist and of the
  final netlist, and fails unless each is six. Case ``srams_dropped``
  leaves one SRAM out of the synthesized netlist::

     srams_dropped     exit 1  FAIL srams: 6 expected in each

- The clock report follows each SRAM clock pin back to the tree net it
  shares and gives the branch point's offset and the branch's delay, and
  the spread of the macro clock pins. These lines are figures and fail
  nothing.

The global-route stage of the flow now stops when its last route leaves a
congested gcell edge, since the incremental route ends without an error on
one. It stopped on no layout of releases 1.1 to 1.3, whose rebuilt views
kept their checksums.

8 Checks added for the low-power respin
=======================================

The checks below came with the respin. They were run on bad inputs with
the other 24 cases in the working checkout from which commit 87c8e5b was
made (``make bad-checks``, 28 cases, every one failing as it must), the
floorplan case
on release 1.1's layout against an edited copy of release 1.2's DEF, the
reset case on the respin's RTL, the exceptions case on release 1.1's layout
and the power case on the table of run T9. ``power_table_cut`` first exited
1 without a line that the case runner reads as a failure; the script's
message now reads as the other checks'.

- The floorplan check holds the SRAM places (name, origin and orientation)
  to a released DEF where ``CHECK_SRAM_REFERENCE`` names one, release 1.2's
  for the respin. Case ``sram_moved`` moves one SRAM of the reference a row
  up::

     sram_moved          exit 1  FAIL sram places  1 differ, first g_lane\[0\].u_accum.g_stat\[1\].u_sram.u_macro
                                 at (33.210, 46.560) N, reference (33.210, 46.830) N

- The four-state reset simulation binds a checker into every SRAM model and
  fails on an unknown value at an SRAM clock pin after reset, or when no pin
  was watched. Case ``sram_clock_unknown`` is the respin's RTL with one
  write gate's enable unknown whenever the port is idle::

     sram_clock_unknown  exit 1  FAIL reset-x

- The exceptions report also counts clock-gate enables (ENA pins) among the
  protected endpoints, and fails where no gate is found. Case
  ``exception_on_gate`` cuts a lane gate's enable from timing::

     exception_on_gate   exit 1  FAIL exception 7 at fse_common.sdc:123 covers 1 tap, fit-loop, SRAM or clock-gate endpoints

- ``make power-groups`` fails where the groups do not add up to the
  command's figure, a line of the table does not parse or a column is
  missing. Case ``power_table_cut`` cuts the table in mid-line::

     power_table_cut     exit 1  power groups: FAIL build/bad/power_table_cut/instances.tsv:178195: 1 fields, the header has 6

- The respin's internal checks are run on five hand-made copies of its RTL
  by ``make fse_lp-gate-copies``, outside ``make bad-checks`` (run record
  "Low-power respin", section 2).

The path classes report gained the clock-gate enables as a class of their
own, and the reset simulation's SRAM watch passes on releases 1.1 to 1.4,
whose SRAM clocks are ``clk`` itself.

9 Checks added for the hand-off revision
========================================

The checks below came with release 1.6. They were run on their bad inputs
with the other 28 cases in the working checkout of run T10 (``make
bad-checks``, 30 cases, every one failing as it must).

- The clock report lists the registers of each clock by the gate above them
  and, where ``CLOCK_SKEW_LIMIT`` names a limit for a corner, fails a
  register skew of ``clk`` above it. The respin sets 20 ps at SS. Case
  ``clock_skew`` holds the block's layout, whose tree was built to no such
  limit, to the respin's::

     clock_skew           exit 1   FAIL register skew: clk 21.6 ps, limit 20.0 ps

- The vector checks compare exactly the files that a release owns, and
  leave out the folders under ``tests/cases`` that other runs and releases
  own. Case ``case_misplaced`` is a copy of ``tests/cases`` with one of the
  derivative's cases moved out of ``lanes2`` into release 1.1's folder::

     case_misplaced       exit 1   build/bad/case_misplaced/cases: FAIL on 3 files, first not generated: x_only/beats.hex

10 Proofs of the synthesized netlists
=====================================

Each configuration's own checks in ``make signoff`` include the proof of its
synthesized netlist against its RTL with registers free (``equiv``,
``eco1-equiv``, ``fse_1200-equiv``, ``fse_lanes2-equiv`` and
``fse_lp-equiv``). The proof job was run once by hand on a copy of release
1.1's synthesized netlist in which the inverter before the D pin of
``u_fit.u_loop.word[3][0]`` was replaced by a buffer, and it failed with
exit 1 and a difference at the output ``dly_yq[0]`` (excerpt in
``tools/logs.rst``). The case is not among those of ``make bad-checks`` (run record "Retimed
registers of the rtl item, runs Q1 to Q3").

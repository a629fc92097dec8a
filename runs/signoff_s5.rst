================
Sign-off run S5
================

1 Run
=====

S5 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
66e2096, with ``build/`` linked to an empty folder and an empty ``HOME``.
The make target synthesized the RTL, ran the layout flow to GDS with the
ECO stage (``FLOW_CPUS=0-3``, 4 threads), built the hand-off views, ran the
sign-off command (``signoff run signoff/fse.toml -j 8 --record``, version
1.6d) and then every own check, in 20 minutes. The command wrote
``runs/signoff.csv``, which is committed with this record. The RTL is the
one frozen at commit 3c06f63 (netlist N5, the same checksum), and the
outline and pins are those of release 1.0. The changes since S4 are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Commit
     - Change
   * - abf67e3
     - ``set_max_transition 60 -clock_path`` on both clock trees in both
       modes
   * - 8bcf48e
     - every stage estimates and extracts with the sign-off's layer and cut
       resistances, BUFx6f wire drivers and BUFx16f leaves on the SRAM clock
       chains, setup repair in shift mode before routing, a figure report
       for each stage
   * - 936dc8e, 0c03b0c
     - a 12 um wire between each tap buffer and its pin register, held firm;
       tap buffers stepped back where their routed hold falls below the
       floor; the floorplan check judges the starting utilization without
       the tap cells
   * - 407f2df to 503664f
     - 33 clusters of spare cells after the final global placement, held by
       the floorplan check to 29 um from every register (run record "Spare
       cells, trials SP0 to SP5")
   * - 66e2096
     - the committed timing models written again from this flow's layout

The layout of S5 equals that of the working checkout's build of the same
commit (the same ``final.def``).

2 Result
========

The command's summary and the own checks, as ``make signoff`` printed them:

::

   SIGNOFF OPEN fse (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record
   PASS  check-floorplan
   PASS  clock-report
   PASS  scan-shift
   PASS  reset-x
   PASS  slvt-share
   PASS  bench-checks
   PASS  views-check

The mutant line reads as in S4:

::

   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The command, version 1.6d as in S4, draws the same 30 mutants and leaves
the same five survivors (8, 13, 14, 16 and 17) undecided by its proof. A
run of the mutant check alone on the RTL, before the layout work of this
release, gave the same figures. The row in ``signoff/pending`` stays, with
its figures from S5.

Every other check passes. ``make signoff`` exits with an error, because its
verdict is not SIGNOFF PASS. The table compares S4 and S5. Clock slew, skew
and insertion come from the project's clock report, the rest from the
command.

============================================  ========================  ========================
Figure                                        S4                        S5
============================================  ========================  ========================
Cells after synthesis                         50,855                    50,855
Placed cells (fill and taps aside)            57,773                    58,611, of them 495 spare
Spare cells                                   none                      33 clusters, 70.3 um2
Cell area                                     9,625 um2                 9,739 um2
Setup slack, func, SS                         +79.0 ps                  +46.9 ps
Hold slack, func, FF                          +3.4 ps                   +8.9 ps
Hold slack, shift, FF                         +3.4 ps                   +5.2 ps
Worst tap input hold, FF                      +3.4 ps                   over +8.9 ps
Largest clock-tree slew at SS, any pin        69.6 ps (62 pins over)    53.8 ps (none over)
Largest register clock slew at SS             62.0 ps                   53.8 ps
Register clock skew at SS                     12.8 ps                   21.6 ps
Port registers from the mean, SS              +7.2 ps                   +13.1 ps
Static IR drop, VDD / VSS                     0.52% / 0.54%             0.52% / 0.47%
Power at the workload, TT                     97.4 mW                   98.1 mW
Wire length                                   297,827 um                304,764 um
Router violations, DRC violations             0, 0                      0, 0
SLVT share                                    0.3%                      0.4%
============================================  ========================  ========================

3 Timing
========

The worst setup path at SS runs from ``tap_yk_i[30]`` to its pin register
(+46.9 ps), through the tap buffer and its wire. In the ECO stage's own
timing the paths from elsewhere keep +56.2 ps, and every tap input keeps at
least +15.0 ps of hold at FF, its floor. The stages now repair to their margins on estimates that
match the sign-off's resistances, so less slack is left over than in S4,
where the platform's values made M1 to M4 look up to 2.2 times more
resistive. The worst hold path at FF in ``func`` runs from ``apb_paddr[7]``
to its register (+8.9 ps), and in ``shift`` from ``scan_en`` to the SE pin
of a product register of lane 2 (+5.2 ps). No tap input limits hold any
more.

Each stage's worst setup at SS and hold at FF, beside the sign-off:

=========  ===========  ===========  ============  ============  ============
Placement  Clock tree   Global       Detailed      ECO           Sign-off
                        route        route
=========  ===========  ===========  ============  ============  ============
+42.5 / -  +17.0 / 5.1  +26.9 / 6.8  +33.5 / 10.2  +49.2 / 10.2  +46.9 / 8.9
=========  ===========  ===========  ============  ============  ============

The ECO stage reads the sign-off's setup within 2.3 ps and its hold within
1.3 ps. The earlier stages read setup 14 to 30 ps lower, for the causes
found in trial P6 (run record "Parasitics, clock slew and tap hold,
trials P1 to P6", section 5): their worst paths are tap inputs whose
buffers the ECO stage sizes afterwards (53 in S5, one of them stepped back
after routing), and the global-route estimate reads those buffers' wires
slower than their extraction. Placement times ideal clocks.

4 Clock tree
============

The clock report passes at every corner in both modes. Its figures at the
slow corner in ``func``:

::

   slew tree    1218 pins, worst   53.4 ps at clkbuf_leaf_122__014688_/Y
   slew sink   14227 pins, worst   53.8 ps at u_fit.u_solve.n_nonzero\[4\]$_DFF_P_/CLK
   PASS slew: 15445 pins at most 60.0 ps
   insertion clk        14130 registers, min  281.7 mean  290.2 max  303.3 ps, skew  21.6 ps
   PASS port registers: 373, worst +13.1 ps from the mean at u_tap.g_slot\[2\].g_used.data_q\[53\]$_DFF_P_/CLK, limit 30 ps

The register count includes the 99 spare flops. The skew of 21.6 ps is
1.6 ps above the 20 ps that the tree is built for. No limit binds it, and
the command's own skew figure is 20.6 ps. Its spread runs from the fit
engine to the tap slots, as in run E1, and the spare cells' trials showed
that it follows the placement (run record "Spare cells, trials SP0 to
SP5"). It is left open.

5 Spare cells
=============

The floorplan check of S5 reads:

::

   PASS spare cells            33 clusters, 15 cells each in the settings, 495 cells of 70.25 um2, 0.89% of the 55350 cells and 0.75% of their area
   PASS spare ties             inputs tied in their cluster, outputs open, flops on an ungated clock
   PASS spare distance         largest distance from a register to the farthest cell of its nearest cluster 26.43 um (u_fit.u_solve.d_carry[30]$_DFFE_PP_ to cluster 25) over 14110 registers, at most 29.0 um

The 55,350 cells are those of the placed database, before the clock tree
and the later repairs. The equivalence, structure, rtl, gatesim and scan
items of the command pass with the spares in the final netlist, and the
scan shift passes through all 16 chains with the 99 spare flops counted
apart. No configuration entry was needed for them.

6 Not run
=========

- The release bars are run on the release layout and recorded with the
  release (run record "Release run R2").
- ``make bad-checks`` is not part of ``make signoff``. It ran in the working
  checkout on the layout of this commit's flow, where every case failed as
  it must, the new ones for the spare clusters among them.
- The DRC of the sign-off ran on 44 of the die's 216 windows and treats the
  SRAMs as black boxes, and the kit has no LVS deck for devices.
- The SRAM has a typical view only, so the SRAM paths, the power and the IR
  drop are estimates.
- No metal fix was made with the spare cells. The reach of 29 um rests on
  the calculation of the specification, section 6.5.

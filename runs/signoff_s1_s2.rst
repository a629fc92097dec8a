==============================
Sign-off runs S1 and S2
==============================

1 Runs
======

Both runs are whole runs of the sign-off command (``signoff run
signoff/fse.toml -j 8``) on layouts built by ``make final gds`` in a clean
checkout, so that they read only committed files. The lock check printed N/A
in both, because that checkout had no locked limits beside it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - RTL
     - Verdict
     - Checks failed
   * - S1
     - a04f3e4
     - lanes pipelined for margin, first fit engine
     - FAIL
     - bench, coverage, mutants, gatesim, slack, electrical, record
   * - S2
     - af65fd0
     - fit engine shortened, APB reset edge fixed
     - FAIL
     - mutants, rtl, slack, electrical, record

2 S1
====

The testbench failed ``rst_apb`` and ``rst_both``, so coverage and mutants
could not run and gate-level simulation failed the same two runs::

   fail run/test=rst_apb: BENCH FAIL rst_apb: first access after an APB reset:
        no pslverr (cycle 381 after rst_n, 2 after apb_presetn)

The interface document requires an access set up in the first two cycles
after ``apb_presetn`` rises to end with ``pslverr`` and no effect. The APB end
held it and then performed it. Commit c3f58d1 drops such a setup phase and
answers the access with an error once the APB end leaves its reset.

3 S2
====

Bench, coverage and gate-level simulation pass. Four checks still fail.

- ``slack``: hold in mode ``shift`` misses by 74.0 ps at SS and 48.6 ps at FF
  on 16 paths from ``scan_in`` to the first flop of a chain. The flow repairs
  hold with the functional constraints only, in which ``scan_in`` has a false
  path, so these paths were never repaired.
- ``electrical``: 92 pins exceed the slow corner's slew limit of 320 ps (worst
  390 ps at the SE pins of CORDIC registers on the scan-enable tree), and 93
  ports reach logic with no buffer.
- ``mutants``: 21 of 30 general mutants (70%, 85% needed) and 13 of 20 control
  mutants (65%, 70% needed) are caught. Most survivors sit in the clamp of the
  phase unwrapping, which no bench case reaches.
- ``rtl``: 116 registers of the loop filter's carry-save rows have no
  one-to-one partner in the netlist. The synthesized netlist is proved equal
  to the RTL with registers free (``make equiv``, exit 0), so the loop filter
  is listed under ``[[retimed]]``.

The table compares the two runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - S1
     - S2
   * - Synthesized cells
     - 39,111
     - 48,622
   * - Placed cells
     - 45,454
     - 55,857
   * - Die (µm)
     - 102.438 x 163.890
     - 111.942 x 179.010
   * - Setup slack, func SS (ps)
     - +32.9
     - +99.7
   * - Hold slack, func FF (ps)
     - +7.3
     - +3.9
   * - Hold slack, shift SS (ps)
     - -75.1
     - -74.0
   * - fit_cycles
     - 849
     - 889
   * - Power (mW)
     - 94.4
     - 97.8
   * - IR drop, fed at the M9 pins (%)
     - 1.20
     - 0.71

The power includes 73.7 mW that the SRAMs' Liberty and the 2.0 mW per macro
give together, so it and the IR drop rest on the SRAMs' typical view and are
estimates. The IR drop was fed over the block's M9 pin shapes. The
specification's feed points on the M9 straps at a 50 µm pitch were not yet
configured in these runs.

The project's own checks on the S2 layout all pass: floorplan and scan targets,
clock report (register skew 18.2 ps at SS, worst register clock slew 60 ps or
less at every corner), scan shift through all 16 chains, the four-state reset
simulation on RTL and netlist, and an SLVT share of 0.4%.

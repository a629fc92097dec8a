==========================
Mutant survivors after S3
==========================

1 Runs
======

Sign-off run S3 left ten mutants alive, six of the general draw and four of
the control draw. Two runs of the function checks followed on the RTL with
the coherence test and the loop enables, each as ``signoff run
signoff/fse.toml -j 4 --only lock,design,bench,coverage,mutants --out
build/signoff/mut`` on four cores. M1 ran on commit e46b39f and M2 on commit
b4bae36, which adds the case coherence_edge. Each took about 10 minutes
(bench 84 s, coverage 92 s, mutants 394 s in M2). The figures are given
below.

========  ===================  ===================  ================  ================
Run       General draw         Control draw         Lines covered     Branches covered
========  ===================  ===================  ================  ================
S3        80%, 24 of 30        80%, 16 of 20        99.2%             97.7%
M1        86.7%, 26 of 30      90%, 18 of 20        99.4%             98.6%
M2        86.7%, 26 of 30      95%, 19 of 20        99.4%             98.6%
========  ===================  ===================  ================  ================

The bars are 85% and 70%. In both runs one more mutant of the general draw
was proved equivalent and replaced (rtl/fse_rsum.sv:242, a constant bit of
``high_step == 3'b110``). M2 reported::

   pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   fail pending/all: nothing fails under the pending row fse:mutants:all: remove the row

The mutants check fails only on that row of ``signoff/pending``, which is
now stale. The draw of the new RTL keeps the numbers of S3 but for two
mutants of the unwrapping clamp, which moved from 104 and 108 to 105 and
109, and the regression load enable, which moved from 97 to 98.

2 Survivors and their tests
===========================

The table gives each survivor of S3 and of M1, its number in M2 and the test
that catches it now.

.. list-table::
   :header-rows: 1
   :widths: 10 10 36 44

   * - S3
     - M2
     - Change
     - Caught by
   * - 27
     - 27
     - a byte-shift term of the divisor (bit 5 of D when its top byte is 4)
     - ``+test=degenerate``, case solver_tie: delay words 61b9e5000000 for
       61a9e6000000
   * - 28
     - 28
     - bit 0 of the lead byte of \|N\| stuck at 0
     - ``+test=degenerate``, case solver_saturate: delay words 003ffd90e6f2
       for 7ff8018007ff
   * - 92
     - 92
     - flag o >= 14 of unwrapping loop copy 2 stuck at 1
     - ``+test=degenerate``, case clamp_return: SKEW_YIQ 0x2f07 for 0x2f08
   * - 104
     - 105
     - flag o >= 14 of loop copy 3 stuck at 1
     - ``+test=degenerate``, case clamp_return: SKEW_XIQ 0x331a for 0x3321
   * - 108
     - 109
     - offset of loop copy 4 at 17 after a clamp on a negative phase
     - ``+test=degenerate``, case clamp_return: SKEW_XIQ 0x32bb for 0x3321
   * - (new)
     - 94
     - previous low half of the raw step loaded on unweighted pairs
     - ``+test=coherence``, case coherence_edge: delay words 000000000000
       for 000000ff300d
   * - 8
     - 8
     - read-data register of the APB end not cleared by its reset
     - ``make bench-checks``, assertion on ``u_apb.rdata`` in ``+test=rst_apb``
   * - 13
     - 13
     - lane clock gates held open
     - ``make bench-checks``, lane gate rule
   * - 14
     - 14
     - fit clock gate held open
     - ``make bench-checks``, fit gate rule
   * - 16
     - 16
     - write clock of one SRAM inverted
     - ``make bench-checks``, SRAM clock rule
   * - 97
     - 98
     - bits 12 to 17 of the S2 rows loaded when no term is valid
     - none, no input reaches it (section 4)

The five cases of the fit engine were found by reading the RTL. The solver
mutants need a quotient whose rounding depends on the low bits of a
byte-shifted D (solver_tie, 32N/D a hair below a tie, D between 2^32 and
2^40) and a slope far outside the skew range with \|N\| just above a power
of 256 (solver_saturate). The loop copies 2 to 4 of the unwrapping differ
from copy 1 only after a clamp at the maximum from which the phase falls
four turns or more and climbs back (clamp_return). The walk of clamp_return
was chosen among random walks of that shape by running them against hand
copies of the RTL with each fault. The roughness fault shows only where
LIMIT lies within one weight sum of R/S0 (coherence_edge). Each old
survivor was first seen caught with the S3 mutant netlist under the
simulator and Verilator, and then by the draw of M1 and M2.

3 Survivors that no port shows
==============================

Mutants 8, 13, 14 and 16 change nothing at the ports under the interface's
reset rules. The logic behind each clock gate gives the same results with
the gate open, a write that lands half a cycle early meets no read of its
word, and a read-data register that misses its clear is cleared by the
next edges of a reset of minimum length. The specification now states
what each must do (sections 2.3, 7.2 and 7.4), and ``tb/fse_checks.sv``
checks it on internal signals, bound into the testbench.

The sign-off command refuses a testbench that reaches inside the design
(``bench/inside``, seen to fail on a bind statement), and its mutant netlist
is flattened, so these checks cannot run in its draw. ``make bench-checks``
runs every run of ``design.json`` with them in the simulator (also in
``make ci``, about 10 s). All twelve runs pass there, and also under
Verilator with the checks compiled in. Hand-made RTL copies with each of
the four faults, on the merged RTL, pass ``+test=rst_apb`` without the
checks and fail it with them, in the simulator and under Verilator::

   lane_gate: lane 0 clock edge with no beat in the lane and no fit (model state 0)
   fit_gate:  fit clock edge outside a fit (model state 0)
   sram_wclk: SRAM of lane 0, statistic 1: write clock out of phase with clk
   apb_rdata: APB read-data register not 0 after a cycle of its reset

The four stay survivors of the sign-off draw, which the general bar allows
(26 of 30).

4 Survivor 98
=============

Mutant 98 (97 in S3) loads bits 12 to 17 of the S2 sum row (not the carry
row, as first written here) in every cycle, not only when a term is valid. The readout reads the 768 accumulators
without a gap, so inside a statistic every cycle carries a valid term. The
extra loads fall in the cycles before the first term of a fit, which the
first term of each statistic clears, and in the cycle after the last term,
in which the conversion takes the rows as they stood before that edge. No
input reaches a difference, and no test can catch it. The proof of the
sign-off command did not decide it within its time. The same fault, number
98, stands in the control draws of releases 1.1 to 1.5, and a hand-made copy
with it passes all 12 runs with the internal checks in each configuration
(run record "Low-power respin", section 7).

5 Not run and weak points
=========================

- Gate-level simulation was not run with the new testbench (``--only``
  left it out), nor the rest of the sign-off.
- The internal checks count only in ``make bench-checks``, not in the
  sign-off figures.
- clamp_return catches mutant 92 by one unit of SKEW_YIQ, because copy 2
  governs the low four bits of the clamp phase. A change of the walk or of
  the unwrapping RTL can lose it, and the next mutant run must show it
  caught again.
- coherence_edge tests the comparison on one side for each of two
  statistics, and the fault of mutant 94 showed on YIQ only.
- The clock gate rules allow 12 cycles after a beat, a fit or a reset, and
  150 ns after a reset for the register file, so a gate that closes a few
  cycles late would pass.

=================================================
ECO 1 in metal, trials X1 to X5, runs S6 and S7
=================================================

ECO 1 adds the minimum count of roughness terms of release 1.2
(specification, section 2.9.1) to the routed database of release 1.1, in
the metal and via layers alone, with the spare cells of that release
(specification, section 6.5). The stage is ``eco/eco1.tcl`` with the cells
of ``eco/eco1_cells.tcl``, and it reads ``build/flow/final.odb`` as ``make``
builds it. The RTL change stands as the patch ``eco/eco1.patch``, which
make applies to a copy of the sources in ``build/eco1/src``. Trials X1 to
X5 ran the stage on the database of run S5's commit, rebuilt in a working
checkout (the same database, by checksum, as S5 and R2), each with 4
threads on 4 pinned cores. S6 and S7 are whole sign-off runs of both
configurations in a clean clone, and R3 the release run (section 5).

1 Why the change was made
=========================

The patched testbench and vectors, run on the frozen RTL of release 1.1
(``make eco1-frozen-rtl``), fail in the two runs that hold the new cases.
The first failing window of each is the reason for the change.

::

   frozen RTL fails coherence as expected: BENCH FAIL coherence: sparse_tones
     window 1: delay words at dly_valid 088088f78f78, expected 025025fdbfdb
   frozen RTL fails degenerate as expected: BENCH FAIL degenerate:
     terms_threshold window 0: delay words at dly_valid 007f87009069,
     expected 000000000000

In ``sparse_tones`` three tones pass the comparison of R in release 1.1
with an X/Y skew of 1594 units where -3442 was injected, and the X/Y loop
steps every delay word 99 units past the value that release 1.2 holds
(0x088 against 0x025 in DLY_XI). Release 1.2 reads INCOHERENT for all three
statistics and holds the words.

2 Trials
========

Each trial changed one thing after reading the failing paths or the
failing check of the one before.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Trial
     - Change
     - Result
   * - X1
     - count at stage e of the sums, from the next state of f_rough_used
     - routed with 0 violations, setup at SS -83.4 ps on the held result's
       flop: the term flag arrives at 718 ps and the count's carry chain
       crosses five clusters after it
   * - X2
     - count at stage f, from the registered term flag and the valid, first
       and last flags of that stage (the RTL moved with it)
     - setup as release 1.1 (+49.2 ps in the stage's own timing), one scan
       link held 3.7 ps at FF and took a spare BUFx2. The sign-off's
       ``equiv`` found the six spare flops without a partner. Its reference
       had been synthesized from the frozen RTL, because the synthesis make
       variable did not yet pass the patched file list, and the registers
       of the solver differed from it
   * - X3
     - the reference synthesized again from the patched RTL, and the QN net
       of each spare flop named after its register in that netlist
     - the registers paired, but with the wrong polarity: the flops store
       the true count, and the sign-off reads a QN-only flop's state as its
       D value, so its QN carries the complement of the named register
   * - X4
     - each flop stores the complement of its register's next state, so
       that its QN carries the register's value
     - ``equiv`` proves the layout, but ``rtl`` found no RTL register for
       the six flops, since synthesis appends tags (``$_DFFE_PP_``) to the
       names that the QN nets carried. Listed under ``[[retimed]]``, the
       six left ``rtl`` to random runs, in which the fit engine never
       reaches the solver, and the check could not run
   * - X5
     - the QN nets carry the RTL's register names, and the reference of
       ``equiv`` keeps those names without the tags
       (``scripts/register_names.py``)
     - ``equiv`` and ``rtl`` both prove the layout, ``frozen`` passes with
       no cell added, removed or moved, own checks pass

A tone (one weighted bin, D = 0) read INCOHERENT under the rule as first
written, where release 1.1 gives NOSLOPE alone. The rule therefore applies
only where the solver would give a slope (S0 at FLOOR or above and D not
zero), and the existing case ``tone`` keeps its STATUS (design review, row
E4).

3 The change in the layout
==========================

The stage finds the free spares by query, takes each new cell, in the
order of ``eco/eco1_cells.tcl``, from the free spare of its master nearest
to the nets that it joins, cuts the used inputs from the tie cells, moves
the two loads of ``rough_above``'s QN that form NOSLOPE, INCOHERENT and the
zero skew onto the merged flag, stitches each used flop into the chain of
the nearest scan flop of the core clock, and routes the touched nets. The
table gives the cells of X5 by cluster (``build/eco1/flow/eco1.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Cluster
     - Region
     - Cells used
   * - spare_20
     - fit band
     - INVx1 x1, NAND2x1 x2, OAI21x1 x1: the merge into the solver's
       comparison of R
   * - spare_26
     - fit band
     - SDFHx1 (count bit 0), XOR2x1, OAI21x1, NAND2x1, INVx1 x2
   * - spare_22
     - fit band
     - SDFHx1 x2 (count bit 1, overflow), XOR2x1, OAI21x1, NAND2x1,
       NOR2x1 x2, INVx1 x2, AOI22x1
   * - spare_18
     - fit band
     - SDFHx1 (count bit 2), XOR2x1, OAI21x1, NAND2x1, INVx1 x2
   * - spare_04
     - lane 0
     - SDFHx1 (count bit 3), XOR2x1, OAI21x1, NAND2x1, INVx1
   * - spare_23
     - fit band
     - SDFHx1 (held result), AOI22x1, INVx1
   * - spare_19
     - fit band
     - INVx1 (the held result's complement for the solver)

The fix takes 35 cells, 6 flops and 29 gates: 4 XOR2x1, 5 OAI21x1, 6
NAND2x1, 2 NOR2x1, 10 INVx1 and 2 AOI22x1. The floorplan check counts them
as in use ("spares in use", ``make eco1-check CHECK=check-floorplan``). The
six flops joined chains 1, 2, 3 and 6, each ahead of the scan flop nearest
to it. The chains then hold 935, 937, 938, 937, 936, 935, 937, 935, 936,
936, 935, 936, 935, 936, 936 and 76 flops (chains 0 to 15), and
``build/eco1/flow/scan_chains.rpt`` gives their ends. Every link from a
spare flop held 5.0 ps or more at FF in X5, so no link took a buffer.

::

   ECO 1: scan, count0   on chain 2 at position 520 of 938
   ECO 1: scan, count1   on chain 2 at position 361 of 938
   ECO 1: scan, over     on chain 2 at position 363 of 938
   ECO 1: scan, count2   on chain 1 at position 662 of 937
   ECO 1: scan, count3   on chain 3 at position 694 of 937
   ECO 1: scan, enough   on chain 6 at position 402 of 937

The router took the 66 touched nets again with 0 violations, 0 wiring
faults and 0 antenna violations. The sign-off's ``frozen`` check of X5
counts 66 nets rerouted and 0 cells added, removed, resized or moved, and
holds placement, base layers, ports, pins, pin order, outline, the clock
tree and the grid layers V7, M8, V8 and M9. The same check, run once with
every layer listed as frozen (a scratch copy of the configuration), gives
the changes on each layer below. Each change is one net's wire or via on
that layer.

=====  =========  =====  =========
Layer  Changes    Layer  Changes
=====  =========  =====  =========
M1     61         V1     61
M2     66         V2     62
M3     62         V3     36
M4     36         V4     14
M5     14         V5     6
M6     6          V6     4
M7     4          V7     0
M8     0          V8     0
M9     0
=====  =========  =====  =========

The 66 nets are the 35 new nets of the fix (29 named ``eco1_*`` and the
six flops' QN nets, named after their registers, such as
``u_fit.u_rsum.term_count[0]``), the 12 tie nets of the clusters whose
inputs were taken, the nets that the fix reads (the QN nets of f_valid,
f_first, f_last, f_rough_used, below_floor, d_zero, limit_held[13] and
rough_above, ``_013786_``, ``_013785_``, ``_013930_``, ``_010692_``,
``_009644_``, ``_009643_``, ``_007468_`` and ``_009642_``), the six scan
links that now run through a spare flop (``_002581_``, ``_004391_``,
``_004843_``, ``_006629_``, ``_007403_`` and ``_010695_``) and the five
scan-enable nets that the flops joined (``net496``, ``net523``, ``net544``,
``net589`` and ``net7222``). The list comes from the NETS sections of the
two DEF files, compared net by net.

No path of release 1.1 needed a spare in place of one of its own gates.
The merge adds an OAI21x1 and an INVx1 to the paths from the comparison of
R to the solver's results, which kept +66.0 ps of hold at FF and at least
+258.1 ps of setup at SS, and the count's own paths start from registers.

The new wires are much faster than the estimate of the specification,
section 6.5.1, which takes every wire as M2 over its Manhattan length from
an X1 driver. The router put the long ones on M4 to M7. The longest wires
of X5 at SS, from the stage's timing, are given below.

.. list-table::
   :header-rows: 1
   :widths: 18 34 16 16 16

   * - Net
     - Load
     - Length (µm)
     - Routed (ps)
     - Estimate (ps)
   * - f_first_n
     - spare_04_OAI21x1_0/A2
     - 70.2
     - 9.2
     - 102.0
   * - f_valid_n
     - spare_04_OAI21x1_0/A1
     - 65.0
     - 8.5
     - 93.9
   * - carry4
     - spare_22_AOI22x1_0/B2
     - 47.6
     - 3.9
     - 68.1
   * - over_next
     - spare_23_AOI22x1_0/A2
     - 47.4
     - 4.0
     - 67.9
   * - f_first_n
     - spare_18_OAI21x1_0/A2
     - 43.9
     - 8.2
     - 62.9
   * - few
     - spare_20_NAND2x1_0/A
     - 25.6
     - 2.7
     - 37.8

All 65 new connections are listed in ``eco1.rpt``. None is slower than its
estimate, and the slowest takes 9.2 ps.

4 Paths through the fix
=======================

The paths into each new flop and out of the merged flag, in the stage's
timing of X5, are given below, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Path
     - End
     - Setup (ps)
     - Hold (ps)
   * - f_valid to count bit 0
     - spare_26_SDFHx1_1/D
     - +548.5
     - +51.2
   * - f_rough_used to count bit 1
     - spare_22_SDFHx1_1/D
     - +496.9
     - +50.1
   * - f_rough_used to count bit 2
     - spare_18_SDFHx1_1/D
     - +420.3
     - +50.6
   * - f_rough_used to count bit 3
     - spare_04_SDFHx1_1/D
     - +336.7
     - +50.4
   * - f_rough_used to the overflow
     - spare_22_SDFHx1_2/D
     - +262.0
     - +45.4
   * - f_rough_used to the held result
     - spare_23_SDFHx1_1/D
     - +159.5
     - +47.3
   * - held result through the merge to the solver
     - u_fit.u_solve.skew[2]
     - +258.1
     - —
   * - rough_above through the merge
     - u_fit.u_solve.incoherent
     - —
     - +66.0

The carry chain of the count from the registered term flag sets the worst
of them, +159.5 ps at SS. The worst hold of the block at FF in ``func``
fell from +10.2 to +5.0 ps in the stage's timing, on the scan link from
count bit 3 to the scan flop after it, which the ECO added.

5 Sign-off runs
===============

S6 ran ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
d86829e. Release 1.1's configuration ended as S5 did. In the configuration
of ECO 1 the ``power`` and ``ir`` checks could not run, because the
patched bench's runs carry their vectors' folder and are named
``test=workload,cases=cases``, which the setting ``workload =
"test=workload"`` did not name. With the setting named as the bench names
the run, both passed on the same layout (0.52% drop, 98.08 mW), and every
other check and own check passed as in S7.

S7 ran ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
16c5122 and wrote both configurations' figures to ``runs/signoff.csv``. The
ECO's layout is the same file as that of X5 and S6 (DEF checksum
``f93262cd``). The verdicts are given below.

::

   SIGNOFF OPEN fse (not signed off): 27 passed; open: mutants; not applicable:
     lock, frozen, antenna, levels, faults, record
   SIGNOFF OPEN fse_eco1 (not signed off): 28 passed; open: mutants; not
     applicable: lock, antenna, levels, faults, record

Every own check passed on both layouts: check-floorplan, clock-report,
scan-shift, reset-x, slvt-share, bench-checks and views-check, and on the
ECO's layout also eco1-equiv. The lines of the ECO's checks that differ
from release 1.1 are given below.

::

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  goals        6 of 6 items passed
   PASS spares in use          35 of 495 cells (AOI22x1 2, INVx1 10, NAND2x1 6,
     NOR2x1 2, OAI21x1 5, SDFHx1 6, XOR2x1 4) ... flops on an ungated clock
     with SE from scan_en
   scan shift: PASS (16 passed, 0 failed)

The floorplan check was seen to fail once on a bad input of the ECO's
layout, the routed DEF with the flop of count bit 1 taken off chain 2
(case ``spare_unstitched`` of ``make bad-checks``, in which all 19 cases
failed as they must):

::

   FAIL scan chains ... spare flops in use (chain:flops) 1:1 2:1 3:1 6:1;
     1 scan flops in no chain, such as spare_22_SDFHx1_1

The figures of the two layouts in S7 are compared below. Release 1.1's are
those of S5, and clock slew and skew come from the clock report.

==========================================  ======================  ======================
Figure                                      Release 1.1 (S7)        ECO 1 (S7)
==========================================  ======================  ======================
Setup slack, func, SS / FF                  +46.9 / +169.4 ps       +47.2 / +169.6 ps
Setup slack, shift, SS                      +555.5 ps               +555.9 ps
Hold slack, func, SS / FF                   +34.5 / +8.9 ps         +34.5 / +5.1 ps
Hold slack, shift, SS / FF                  +17.7 / +5.2 ps         +18.1 / +5.1 ps
Largest clock-tree slew at SS               53.8 ps                 53.8 ps
Register clock skew at SS                   21.6 ps                 21.6 ps
Port registers from the mean arrival        14.3 ps                 14.3 ps
Static IR drop, VDD / VSS                   0.52% / 0.47%           0.52% / 0.47%
Power at the workload, TT                   98.07 mW                98.08 mW
Wire length                                 304,764 um              305,272 um
Registers                                   14,110                  14,116
Coverage, lines / branches                  99.4% / 98.6%           99.4% / 98.6%
Mutants, general / control                  25 of 30 / 19 of 20     25 of 30 / 19 of 20
Cells added, removed, resized, moved        —                       0, 0, 0, 0
Nets rerouted                               —                       66
==========================================  ======================  ======================

The fix leaves the clock tree, the IR drop and the power as they were. The
worst hold at FF fell to +5.1 ps in both modes, on the scan link from
count bit 3's flop (spare_04) to the scan flop after it. That link held
5.0 ps in the ECO stage's timing, at the flow's hold margin of 5 ps, so the
stage gave it no buffer. The worst setup slack moved by +0.3 ps, which was
not traced further.

6 Release run R3
================

R3 ran ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of the
release commit 6a602c6, which records S7's figures in
``runs/signoff.csv``. It built release 1.1 and ECO 1 again and ran both
configurations at the release bars, each with its record check. The
verdicts are given below.

::

   SIGNOFF FAIL fse (not signed off): 28 passed; failed: mutants; not
     applicable: lock, frozen, antenna, levels, faults
   SIGNOFF FAIL fse_eco1 (not signed off): 29 passed; failed: mutants; not
     applicable: lock, antenna, levels, faults

The release bars allow no open item, so the mutant item, open in S7 as a
fault of the command, fails both. The record check passed in both (16 of
16 figures within 2% in ``fse_eco1``), and every own check passed on both
layouts. All 12 views of each release that R3 built, compared one by one,
have the SHA-256 of the release notes' tables: those of release 1.2 from S7
and those of release 1.1 from S5.

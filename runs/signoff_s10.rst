================
Sign-off run S10
================

S10 ran ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
b172a67, placed beside the locked files so that the sign-off's ``lock``
item compares them, with ``build/`` linked to an empty folder and the
pinned thread counts (4 layout threads on ``FLOW_CPUS=4-11``, ``-j 8``).
It built release 1.1 from the frozen RTL and scripts, ECO 1 on its routed
database, the speed grade, the two-lane derivative and the low-power
respin, and signed off the five layouts, each with its own configuration
and every own check, in 96 min, beside a CI dry run for its first 20 min.
Its figures are the rows of ``runs/signoff.csv``, to which it added the
respin's.

1 Verdicts
==========

The verdict of each configuration::

   SIGNOFF OPEN fse (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN fse_eco1 (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record
   SIGNOFF OPEN fse_1200 (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record
   SIGNOFF PASS fse_lanes2: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS fse_lp: 30 passed; not applicable: antenna, levels, faults, record

Every own check passed on each of the five layouts: check-floorplan,
clock-report, scan-shift, reset-x, slvt-share, bench-checks, views-check
and exceptions-report, with eco1-equiv on ECO 1's layout and
fse_lanes2-srams on the derivative's. The make target exits with an error
because three configurations end in SIGNOFF OPEN.

2 Releases 1.1 to 1.4 built again
=================================

The respin's changes to the flow scripts and checks leave the builds of
releases 1.1 to 1.4 as they were: the port gates and the root cell are off
in the block's settings. ``make release-notes`` and the targets of each
release, run in the clone after the sign-off, wrote every one of the 61
views of releases 1.1 to 1.4 and their layout databases with the SHA-256 of
the release notes' tables, and the figures of the four configurations equal
those of S9 (the record file kept their rows unchanged).

The skews run of every configuration now reads its own folder, with the
second window of ``skew_large``. The mutant draws of releases 1.1 to 1.3
give the same figures as in S9 (25 of 30, 19 of 20 control), and the
derivative's draw now catches control mutant 92 (26 of 30, 19 of 20
control, against 18 of 20 in S9).

3 The respin
============

S10 built the respin in the clean clone with the same netlist (N9), the
same layout database (SHA-256 ``51cc3ca03a04``) and the same 15 views as
L4 and T9 in the working checkout, and every figure of its record equals
T9's. Its checksums are the release notes' table of release 1.5, written
by ``make fse_lp-release-notes`` in the clone. The run record "Low-power
respin, netlist N9, layouts L1 to L4 and sign-off run T9" gives the figures
against release 1.2.

===============
Sign-off run S9
===============

S9 ran ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
a37eb61, placed beside the locked files so that the sign-off's ``lock``
item compares them, with ``build/`` linked to an empty folder and the
pinned thread counts (``FLOW_CPUS=0-3``, 4 layout threads, ``-j 8``). It
built release 1.1 from the frozen RTL and scripts, ECO 1 on its routed
database, the speed grade and the two-lane derivative, and signed off the
four layouts, each with its own configuration and every own check, in
73 min. Its figures are the rows of ``runs/signoff.csv``, to which it added
the derivative's.

1 Verdicts
==========

The verdict of each configuration::

   SIGNOFF OPEN fse (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN fse_eco1 (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record
   SIGNOFF OPEN fse_1200 (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record
   SIGNOFF PASS fse_lanes2: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed on each of the four layouts: check-floorplan,
clock-report, scan-shift, reset-x, slvt-share, bench-checks, views-check
and exceptions-report, with eco1-equiv on ECO 1's layout and
fse_lanes2-srams on the derivative's.

The make target ended with an error for the derivative although its
verdict was SIGNOFF PASS and its own checks passed. ``signoff-run``
compared the whole verdict line with ``SIGNOFF PASS``, so no configuration
could pass it. The comparison now takes the line's first two words
(``signoff.mk``). It had never been met before, since no earlier
configuration passed.

2 Releases 1.1 to 1.3 built again
=================================

The derivative's changes to the flow scripts and checks left the builds of
releases 1.1, 1.2 and 1.3 as they were. Every one of the 46 views that S9
built for them has the SHA-256 of the release notes' tables, and the
figures of the three configurations equal those of S8 (the record file
kept their rows unchanged).

3 The derivative
================

S9 built the derivative in the clean clone with the same netlist (N8), the
same final DEF and the same committed views as F3 and T7 in the working
checkout, and every figure of its record equals T7's. Its checksums are
the release notes' table of release 1.4, written by ``make
fse_lanes2-release-notes`` in the clone. The run record "Two-lane
derivative, netlist N8, layouts F1 to F3 and sign-off run T7" gives the
figures against release 1.2.

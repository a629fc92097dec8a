================
Release run R7
================

R7 ran ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of the
release commit 7f5110a of 1.6, beside the locked files, with ``build/``
linked to an empty folder and the pinned thread counts (4 layout threads on
``FLOW_CPUS=0-3``, ``-j 8``), alone on the machine, in 93 min.

1 Verdicts
==========

::

   SIGNOFF FAIL fse (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL fse_eco1 (not signed off): 30 passed; failed: mutants; not applicable: antenna, levels, faults
   SIGNOFF FAIL fse_1200 (not signed off): 30 passed; failed: mutants; not applicable: antenna, levels, faults
   SIGNOFF PASS fse_lanes2: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS fse_lp: 31 passed; not applicable: antenna, levels, faults

At the release bars nothing may be open, so the pending mutant item of
releases 1.1 to 1.3 fails, as in R4 to R6. The derivative and the respin of
release 1.6 pass every check, their record items among them. The ``lock``
and ``record`` items pass for all five configurations (16 of 16 record
items each, the respin's against the row that S11 wrote), and every own
check passes on each of the five layouts, 42 in all, the respin's register
skew limit among them.

2 Views
=======

``make release-notes`` and the targets of each release, run in the clone
after the sign-off, wrote all 76 views of releases 1.1 to 1.4 and 1.6 (15,
15, 16, 15 and 15 files, with their layout databases) with the SHA-256 of
the release notes' tables. Only the line that names the commit differs.
Release 1.5's views rebuild from its own release commit a62bea5 (run R6).

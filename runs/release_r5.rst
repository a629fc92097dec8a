================
Release run R5
================

R5 ran ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of the
release commit 9d97ee6 of 1.4, beside the locked files, with ``build/``
linked to an empty folder and the pinned thread counts (``FLOW_CPUS=0-3``,
4 layout threads, ``-j 8``), in 73 min. A first start of R5 stopped in ECO
1's source copy when the machine's disk filled (``md5sum: write error``),
and the run was started again from an empty folder after old build folders
were removed. Only the second run is recorded.

1 Verdicts
==========

::

   SIGNOFF FAIL fse (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL fse_eco1 (not signed off): 30 passed; failed: mutants; not applicable: antenna, levels, faults
   SIGNOFF FAIL fse_1200 (not signed off): 30 passed; failed: mutants; not applicable: antenna, levels, faults
   SIGNOFF PASS fse_lanes2: 30 passed; not applicable: frozen, antenna, levels, faults

At the release bars nothing may be open, so the pending mutant item of
releases 1.1 to 1.3 fails, as in R4. The derivative passes every check,
its record item among them. The ``lock`` and ``record`` items pass for all
four configurations (16 of 16 record items each), and every own check
passes on each of the four layouts, with ``eco1-equiv`` on ECO 1's and
``fse_lanes2-srams`` on the derivative's. The make target
``signoff-fse_lanes2`` ended without error, the first time a configuration
passed it since its verdict comparison was corrected.

2 Views
=======

R5 built all 61 views of releases 1.1, 1.2, 1.3 and 1.4, and every one has
the SHA-256 of the release notes' tables (15, 15, 16 and 15 files).

===========================
Sign-off runs S12 and S13
===========================

S12 ran ``make signoff`` in a clean clone of commit a482bd8, placed beside
the locked files so that the sign-off's ``lock`` item compares them, with
``build/`` linked to an empty folder and the pinned thread counts (4 layout
threads on ``FLOW_CPUS=0-3``, ``-j 8``). From its 7th to its 22nd minute a
CI run of commit 92e401c in a fresh clone shared the machine with it, and in
its first 4 minutes the last ``rtl`` runs of Q1 and Q3. It built release 1.1
from the frozen RTL and scripts, ECO 1 on its routed database, the speed
grade, the two-lane derivative and the respin of release 1.6, and signed off
the five layouts, each with its own configuration and every own check, in 69
min.

Against S11 it changes two things. Each configuration's ``[[retimed]]``
entry names only ``carry_row``, ``high_carry`` and ``low`` of the loop
filter, and each configuration's own checks include the proof of its
synthesized netlist against its RTL (run record "Retimed registers of the
rtl item, runs Q1 to Q3").

S13 repeated S12 in a clean clone of commit 4df5da9, in 58 min, with the
same patterns split into two entries, one for ``carry_row`` and
``high_carry`` and one for ``low``, each with its own reason. From its 1st
to its 14th minute a CI run of the same commit shared the machine with it.
Its verdicts, own checks, ``rtl`` counts, figures, respin database and views
equal S12's in every line below.

1 Verdicts
==========

The verdict of each configuration, the same in S12 and S13::

   SIGNOFF OPEN fse (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults
   SIGNOFF OPEN fse_eco1 (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults
   SIGNOFF OPEN fse_1200 (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults
   SIGNOFF PASS fse_lanes2: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS fse_lp: 31 passed; not applicable: antenna, levels, faults

The ``record`` item passes in each, since S12 ran without ``--record``, so
each configuration counts one item more than in S11. The make target exits
with an error because three configurations end in SIGNOFF OPEN. The mutant
item of releases 1.1 to 1.3 gives 25 of 30 with the same five survivors,
so its ``tool:`` rows stand.

2 The rtl item and the own checks
=================================

The ``rtl`` item passes in each configuration with every point proved, as
Q3 found on the same layouts. Its ``registers`` item reads as below.

==============  ==================================================
Configuration   ``registers``
==============  ==================================================
``fse``         14136 of 14136 next states proved equal to the RTL
``fse_eco1``    14142 of 14142
``fse_1200``    14142 of 14142
``fse_lanes2``  11976 of 11976
``fse_lp``      14169 of 14169
==============  ==================================================

Every own check passed on the five layouts, 46 in all: check-floorplan,
clock-report, scan-shift, reset-x, slvt-share, bench-checks, views-check
and exceptions-report on each, with ``equiv``, ``eco1-equiv``,
``fse_1200-equiv``, ``fse_lanes2-equiv`` and ``fse_lp-equiv`` on their own
layouts and ``fse_lanes2-srams`` on the derivative's.

3 Figures and views
===================

Every figure that the ``record`` item compares equals S11's: setup +46.9,
+47.2, +18.8, +71.2 and +53.6 ps at SS, hold +5.2, +5.1, +8.6, +8.5 and
+11.0 ps at FF, power 98.073, 98.076, 103.197, 67.637 and 64.173 mW. The
respin's database has the SHA-256 ``7158e3a7a64f`` of release 1.6, and all
76 views of releases 1.1 to 1.4 and 1.6 in the clone equal the release
notes' checksums.

===============
Sign-off run S8
===============

S8 ran ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
28b857f, placed beside the locked files so that the sign-off's ``lock``
item compares them, with ``build/`` linked to an empty folder and the
pinned thread counts (``FLOW_CPUS=0-3``, 4 layout threads, ``-j 8``). It
built release 1.1 from the frozen RTL and scripts, ECO 1 on its routed
database, and the speed grade from release 1.2's RTL, and signed off the
three layouts, each with its own configuration and every own check, in
52 min. Its figures are the rows of ``runs/signoff.csv``.

1 Verdicts
==========

The verdict of each configuration and its own checks::

   SIGNOFF OPEN fse (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN fse_eco1 (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record
   SIGNOFF OPEN fse_1200 (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record

   PASS  check-floorplan    PASS  clock-report    PASS  scan-shift    PASS  reset-x
   PASS  slvt-share         PASS  bench-checks    PASS  views-check   PASS  exceptions-report

Every own check passed on each of the three layouts, and ``eco1-equiv`` on
ECO 1's. The one open item of each configuration is the general mutant bar,
25 of 30 with the five survivors of every earlier draw, which
``signoff/pending`` lists as a fault of the command.

2 Releases 1.1 and 1.2 built again
==================================

The grade's changes to the flow (a settings file and constraint files of
its own, synthesis taking its constraints as an argument) left the builds
of releases 1.1 and 1.2 as they were. Every one of the 15 views of each
release that S8 built has the SHA-256 of the release notes' tables, and the
figures of both configurations equal those of S7 but for the RTL
simulation's run time.

3 The grade
===========

S8 built the grade in the clean clone with the same netlist (N7), layout
and views as K1 and T6 in the working checkout: the committed views in
``views/fse_1200`` pass the ``rebuilt`` item, and every figure of the
sign-off equals T6's but for the RTL simulation's run time. The run record
"Speed grade 1200, netlist N7, layout K1 and sign-off run T6" gives them
against release 1.2.

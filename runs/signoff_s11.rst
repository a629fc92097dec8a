================
Sign-off run S11
================

S11 ran ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
afe2155, placed beside the locked files so that the sign-off's ``lock``
item compares them, with ``build/`` linked to an empty folder and the
pinned thread counts (4 layout threads on ``FLOW_CPUS=0-3``, ``-j 8``),
alone on the machine but for a run of ``make bad-checks`` and two timing
reports in its first minutes. It built release 1.1 from the frozen RTL and scripts, ECO 1 on
its routed database, the speed grade, the two-lane derivative and the
respin of release 1.6, and signed off the five layouts, each with its own
configuration and every own check, in 100 min. Its figures are the rows of
``runs/signoff.csv``, of which it changed the respin's alone.

1 Verdicts
==========

The verdict of each configuration::

   SIGNOFF OPEN fse (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN fse_eco1 (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record
   SIGNOFF OPEN fse_1200 (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record
   SIGNOFF PASS fse_lanes2: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS fse_lp: 30 passed; not applicable: antenna, levels, faults, record

Every own check passed on each of the five layouts, 42 in all:
check-floorplan, clock-report, scan-shift, reset-x, slvt-share,
bench-checks, views-check and exceptions-report, with eco1-equiv on ECO 1's
layout and fse_lanes2-srams on the derivative's. The respin's clock report
now holds its register skew to 20 ps at SS. The make target exits with an
error because three configurations end in SIGNOFF OPEN. The mutant item of
releases 1.1 to 1.3 was tried again and gives 25 of 30 with the same
survivors, so its ``tool:`` rows stand.

2 Releases 1.1 to 1.4 against run S10
===============================================  =======================================  =================================
Configuration                                    S10                                      S11
===============================================  =======================================  =================================
``fse``, ``fse_eco1``, ``fse_1200``, ``fse_lp``  ``test=skews,cases=cases_skews``         ``test=skews,cases=skews``
``fse_lanes2``, all other runs                   ``cases=cases_lanes2``                   ``cases=lanes2``
``fse_lanes2``, skews run                        ``test=skews,cases=cases_lanes2_skews``  ``test=skews,cases=lanes2_skews``
===============================================  =======================================  =================================

The derivative's power workload is therefore named ``cases=lanes2`` in its
configuration. ``make release-notes`` and the targets of each release, run
in the clone after the sign-off, wrote every one of the 61 views of
releases 1.1 to 1.4 with the SHA-256 of the release notes' tables.

3 The respin
============

S11 built the respin of release 1.6 in the clean clone with the same
netlist (N9), the same layout database (SHA-256 ``7158e3a7a64f``) and the
same views as L14 and T10 in the working checkout, and its figures equal
T10's. Against S10 it changes the respin's layout figures alone, and the
same 36 bench runs, with the skews run renamed as above. Its checksums are
the release notes' table of release 1.6, written by ``make
fse_lp-release-notes`` in the clone. The run record "Hand-off revision of
the respin, layouts L5 to L14 and sign-off run T10" gives the figures
against release 1.5.

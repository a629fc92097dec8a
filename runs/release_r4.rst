==============
Release run R4
==============

R4 ran ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of the
release commit f87d1c5 of release 1.3, which records S8's figures in
``runs/signoff.csv``, beside the locked files, with ``build/`` linked to an
empty folder and the pinned thread counts (``FLOW_CPUS=0-3``, 4 layout
threads, ``-j 8``), in 52 min. It built release 1.1, ECO 1 and the speed
grade again and ran the three configurations at the release bars, each
with its record check. The verdicts are given below.

::

   SIGNOFF FAIL fse (not signed off): 29 passed; failed: mutants; not
     applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL fse_eco1 (not signed off): 30 passed; failed: mutants; not
     applicable: antenna, levels, faults
   SIGNOFF FAIL fse_1200 (not signed off): 30 passed; failed: mutants; not
     applicable: antenna, levels, faults

The release bars allow no open item, so the mutant item, open in S8 as a
fault of the command, fails all three, with the same five survivors. The
``lock`` and ``record`` items passed in each (16 of 16 figures within 2%),
and every own check passed on each layout: check-floorplan, clock-report,
scan-shift, reset-x, slvt-share, bench-checks, views-check and
exceptions-report, with eco1-equiv on ECO 1's layout. All 46 views that R4
built, compared one by one, have the SHA-256 of the release notes' tables:
15 of release 1.1 from S5, 15 of release 1.2 from S7 and 16 of release 1.3
from S8.

The continuous-integration script ran on the same commit in a fresh clone
with an empty ``HOME`` (``bash .ci/run``, beside R4, with the layout pinned
to CPUs 8 to 11) and passed in 17 min 23 s, of which the speed grade's
``lock``, ``design`` and ``bench`` items took under a minute.

==================
Release run R2
==================

R2 built release 1.1 from a clean clone of the release commit b8d0cab, with
``build/`` linked to an empty folder and an empty ``HOME``, by
``make signoff`` and ``make views`` alone (``FLOW_CPUS=0-3``, 4 layout
threads, ``-j 8``), and then ran the release bars on that layout with
``signoff run signoff/fse.toml -j 8 --release``.

The release commit changes only documents and run records since commit
66e2096 of S5, and the layout repeats exactly. Every one of the 15 views
of ``make views`` has the SHA-256 that ``doc/release_checksums.rst`` gives
for S5's views, and the record check of ``make signoff`` compares the 14
figures of ``runs/signoff.csv`` and passes:

::

   SIGNOFF OPEN fse (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults
   PASS  check-floorplan
   PASS  clock-report
   PASS  scan-shift
   PASS  reset-x
   PASS  slvt-share
   PASS  bench-checks
   PASS  views-check

The release bars allow no open item, so the mutant item that
``signoff/pending`` lists fails there, and release 1.1 is not signed off:

::

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL fse (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, levels, faults

The survivors are those of S4 and S5 (run record "Sign-off run S4",
section 4). Every other check passes at the release bars with S5's
figures: setup +46.9 ps at SS, hold +5.2 ps at FF, static IR drop 0.52% on
VDD and 0.47% on VSS, die 20,039 um2, 889 fit cycles. The same commit
passed a run of ``bash .ci/run`` in a fresh clone with an empty ``HOME`` in
12 minutes.

===============================
CI timed alone, commit 400ab40
===============================

CI aims at 20 minutes. Its earlier dry runs took 21 min 20 s (commit
a62bea5) and 17 min 23 s, each beside a release run on the other cores of
the machine, so neither is its own time. It was therefore timed alone, with
nothing else running on the machine's 15 cores, in a fresh clone of commit
400ab40 with an empty home folder and ``build`` linked to an empty folder.
Each item of ``make ci`` ran as its own ``make`` call in the order of the
``ci`` target, after the Python packages of ``.ci/run``. The layout and
simulation items pin themselves to CPUs 0 to 3 with 4 threads, and the
sign-off items run 4 jobs (``JOBS``), so CI assumes four cores.

The times below are wall-clock seconds.

===================  =======  ============================================================
Item                 Seconds  What it runs
===================  =======  ============================================================
Python packages      2        ``pip install -r model/requirements.txt``
``model``            61       the model's tests
``cases-check``      5        the committed vectors against a fresh run
``mutants``          366      lock, design, bench, coverage and mutants of the block
``bench-checks``     9        the internal checks on every run of the RTL
``check-floorplan``  37       synthesis, the flow to placement, the floorplan check
``early``            101      the command's early constraint check on the placed DEF
``equiv-placed``     24       the proof of the placed netlist against the RTL
``eco1-ci``          436      ECO 1's model, vectors, bench, coverage, mutants, frozen RTL
``fse_1200-ci``      40       the grade's lock, design and bench
``fse_lanes2-ci``    45       the derivative's vectors, lock, design and bench
``fse_lp-ci``        43       the respin's lock, design and bench
Total                1,169    19 min 29 s
===================  =======  ============================================================

Every item passed. CI is under its aim alone, so its items stay in one
sequence and none is run side by side. Beside a release run it may still
take longer, as before. ECO 1's items and the block's mutants take two
thirds of the time, most of it in their mutant runs.

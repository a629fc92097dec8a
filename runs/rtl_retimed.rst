================================================
Retimed registers of the rtl item, runs Q1 to Q3
================================================

The sign-off's ``rtl`` item compares the final netlist with the RTL register
by register. A register named under ``[[retimed]]`` is not paired by name,
and what it feeds is left to the item's random runs. Since run S2 every
configuration named the whole loop filter (``u_fit.u_loop.*``), 425 register
bits of the RTL, although its reason spoke of the carry-save rows alone. The
pattern took in the four delay words (``word``, 48 bits), ``dly_valid``,
``total``, ``apply``, ``high_sum``, ``sum_row`` and the stage flags. The
reason cited the proof of the synthesized netlist against the RTL with
registers free, which ``make signoff`` ran as an own check for ECO 1 alone.

1 Runs
======

Q1 to Q3 each ran ``signoff run CONFIG --only rtl -j 4`` on the five
layouts of a working checkout at commit 8af7e02, whose views equal the
release notes' checksums of releases 1.1 to 1.4 and 1.6 (76 files) and whose
respin database has the SHA-256 ``7158e3a7a64f`` of release 1.6. Q1 used the
entry as committed, Q2 no entry, and Q3 the narrowed entry, which names
``carry_row``, ``high_carry`` and ``low`` (136 bits).

The table below gives the ``registers`` item of each run.

==============  ===================  ===========================  ===================
Configuration   Q1, whole loop       Q2, no entry                 Q3, narrowed
==============  ===================  ===========================  ===================
``fse``         14,158 proved, 98 s  116 of 14,556 differ, 192 s  14,136 proved, 84 s
``fse_eco1``    14,164 proved, 80 s  124 of 14,130 differ, 164 s  14,142 proved, 94 s
``fse_1200``    14,164 proved, 75 s  124 of 14,130 differ, 179 s  14,142 proved, 91 s
``fse_lanes2``  11,998 proved, 83 s  116 of 12,559 differ, 195 s  11,976 proved, 90 s
``fse_lp``      14,191 proved, 84 s  124 of 14,157 differ, 179 s  14,169 proved, 74 s
==============  ===================  ===========================  ===================

Q1 and Q3 pass with every output (85), register, clock, reset and macro
input (1,314, or 876 for the derivative) proved, and neither prints the note
of random runs. Q3 counts 22 register points fewer than Q1 in each
configuration. The report does not list the pairs, so the registers behind
that difference were not found.

2 Registers without a partner
=============================

Q2 shows which registers need the entry. In every configuration they are
the loop filter's carry rows, the carry bytes taken from them and the
low-byte sums, and no other register of the loop filter::

   differs registers u_fit.u_loop.carry_row[0][10]      56 bits
   differs registers u_fit.u_loop.high_carry[0][0]      32 bits
   differs registers u_fit.u_loop.low[0][0]             28 bits (fse, fse_lanes2)

In ECO 1, the grade and the respin, 27 bits of ``low`` differ, 5 bits of
``low`` and 4 of ``high_carry`` are unmatched, and bit 0 of each carry row
has no partner in the netlist and bit 16 none in the RTL. The delay words,
``dly_valid``, ``total``, ``sum_row`` and ``high_sum`` prove in Q2 without
an entry. Q2 also leaves 39, 36 and 1 points outside the loop filter
undecided in ``fse``, ``fse_lanes2`` and ``fse_lp``. Q3 proves them.

The item's list of points that are not proved (``points.txt``) is the same
in Q1 and Q3: the two bits ``u_fit.u_cordic.gen_y[12].y[1:0]``, which are
only in the RTL. The table below gives, for each group of the loop filter,
whether the entry names it, so that it is not paired by name, or whether it
is paired and compared.

=========================================================  ====  =====  ======
Registers                                                  Bits  Q1     Q3
=========================================================  ====  =====  ======
``take_*``, ``step_valid``, ``step_enable``                  61  named  paired
``sum_row``                                                  68  named  paired
``carry_row``                                                64  named  named
``low``                                                      36  named  named
``high_sum``                                                 36  named  paired
``high_carry``                                               36  named  named
``total``                                                    68  named  paired
``low_valid``, ``total_valid``, ``apply``, ``low_enable``     7  named  paired
``word``, the delay words                                    48  named  paired
``dly_valid``                                                 1  named  paired
=========================================================  ====  =====  ======

3 Fix
=====

Each configuration names ``carry_row`` and ``high_carry`` in one entry and
``low`` in a second, each with its own reason. The ``rtl`` item with the two
entries gave the same counts and points as Q3 on the same layouts. Each
configuration's proof of its synthesized netlist against its RTL with
registers free (``equiv``, ``eco1-equiv``, ``fse_1200-equiv``,
``fse_lanes2-equiv``, ``fse_lp-equiv``) is among its own checks in ``make
signoff``. Each proof passed in the working checkout in under 10 s (exit 0,
registers free). On a copy of release 1.1's synthesized netlist in which the
inverter before the D pin of ``word[3][0]`` was replaced by a buffer, the
same proof job ended with exit 1 and a difference at the output
``dly_yq[0]`` (excerpt in ``tools/logs.rst``).

No RTL, constraint or layout changed. Sign-off run S12 ran the whole
sign-off with the narrowed patterns in one entry, and S13 with the two
entries (run record "Sign-off runs S12 and S13").

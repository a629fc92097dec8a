===============================
Views check on runs S3 and S4
===============================

1 Run S3
========

The hand-off views were built with ``make views`` from the layout of sign-off
run S3 (its ``final.odb`` and ``final.gds``, netlist N4) with the scripts of
commit 4405d8f, on one core with one thread a session. ``make views-check``
then timed them in the sign-off timer at SS, TT and FF. For each corner it
reads the views'
netlist with the corner's SPEF, then a wrapper around the corner's timing
model, with 20 ps on every input, the 3 fF loads of the constraints, input
delays of 0 on the clock edge at the clock pin and no uncertainty. A setup
requirement is then the period less the setup slack, a hold requirement the
negated hold slack, and a clock-to-output the arrival at the output. The
block side takes the derates and case analysis of ``fse_func.sdc``, and the
false hold path of the two reset pins. Every port is compared, 950 figures a
corner, and a difference over 2 ps fails.

The views of S3's own build, written by the view script as it stood before
these changes (commit a64acce), were checked the same way. They fail 255
figures at every corner, and the new ones pass at every corner. The lines
below are from the SS report before the change.

::

   apb_psel         apb_pclk  setup      513.8     504.6    +9.3 FAIL
   tap_grp[0]       clk       max        371.9     390.3   -18.4 FAIL
   tap_grp[0]       clk       min        355.1     337.4   +17.7 FAIL
   scan_en          clk       setup       none    1527.9       - FAIL
   FAIL apb_paddr[5]     hold   liberty -8.2 block -27.0

2 Causes and fixes
==================

**Derates on the output arcs.** The model writer keeps the 5% derates of the
constraints in its setup and hold checks, but leaves them off the
clock-to-output and clock tree arcs. Every output was therefore about 5% early
on the late side and 5% late on the early side, up to 26.0 ps at
``dly_xi[11]`` at SS, which hides hold misses at the chip. The view script now
reads the late and early derates that the timer holds and scales those delay
tables by them, the early groups (``sdf_cond``, ``min_clock_tree_path``) by
0.95 and the others by 1.05, leaving the slews. It stops if the cells and
nets ever get different factors, which one scale could not cover. The Liberty
header states the factors.

**Inputs that switch together.** The router's timer adds delay at a gate
whose inputs carry one signal, as if they switched together. At SS it put
8.7 ps on the ``AO32x1`` behind ``apb_psel`` (excerpt in ``tools/logs.rst``),
which sign-off's timer does not do, and the models read up to
12.6 ps more setup and 18.8 ps more hold at ``apb_paddr[5]``. A hook in
``tools/`` turns that timing off in the model sessions, and with it the router
read the ``apb_psel`` path within 0.15 ps of sign-off's timer.

**No arcs at the scan pins.** ``func`` holds ``scan_en`` at 0 and makes
``scan_in`` a false path, so the models had no arc at ``scan_en`` or
``scan_in`` and none to ``scan_out``. A model written with ``scan_en`` free
has them, but it changes other arcs too, because the clock gates' arcs depend
on their SE pin (the first entry of the fall hold of ``apb_penable`` moved
from -6.7 to +7.5 ps). Each corner's session now writes both models and takes
``scan_en``, ``scan_in`` and ``scan_out`` from the second, with their table
templates under new names, and every other pin from ``func``.

Four faults of the views themselves were mended on the way.

- The abstract blocked M9 over the supply straps as well (one rectangle from
  x = 2.98 to 109.88 µm) and carried implant layers. It now blocks M1 to M8
  over the whole outline and M9 only between the straps.
- The SPEF of each corner came from an extraction of its own, and the slow
  and fast files differed in 682 lines. One extraction now serves all three.
- The GDS carried the date of its writing. Its dates are now zero, and the
  layout equals the sign-off GDS (KLayout's layout comparison, 170 cells).
- The constraints were written without parasitics, in a session of the slow
  corner. They now read the SPEF at all three corners, and the reference
  registers of the port budgets changed to ``u_apb.rdata[11]`` and
  ``u_tap.g_lane[1].stage_data[10]``.

3 Figures
=========

The table gives each named figure of the check in ps, for the block and for
the models before and after the fixes. The block's figures did not change.

======  =============  ========  ======  ======  ======  ======
Corner  Port           Clock     Figure   Block  Before   After
======  =============  ========  ======  ======  ======  ======
SS      tap_xk_i[0]    clk       setup    -83.1   -83.1   -83.1
SS      tap_xk_i[0]    clk       hold     164.2   164.1   164.1
SS      apb_psel       apb_pclk  setup    504.6   513.8   504.7
SS      apb_psel       apb_pclk  hold      14.8    14.8    14.8
SS      tap_grp[0]     clk       max      390.3   371.9   390.5
SS      tap_grp[0]     clk       min      337.4   355.1   337.3
SS      dly_xi[0]      clk       max      412.9   393.6   413.3
SS      dly_xi[0]      clk       min      343.8   361.6   343.5
SS      apb_prdata[0]  apb_pclk  max      454.0   433.0   454.6
SS      apb_prdata[0]  apb_pclk  min      273.0   287.4   273.0
SS      scan_en        clk       setup   1527.9    none  1527.4
SS      scan_en        clk       hold     133.1    none   132.9
SS      scan_en        apb_pclk  setup   1208.5    none  1208.1
SS      scan_en        apb_pclk  hold     -60.5    none   -60.6
TT      tap_xk_i[0]    clk       setup    -75.0   -75.0   -75.0
TT      tap_xk_i[0]    clk       hold     128.0   128.0   128.0
TT      apb_psel       apb_pclk  setup    332.8   339.1   332.6
TT      apb_psel       apb_pclk  hold      19.2    19.3    19.3
TT      tap_grp[0]     clk       max      283.0   269.7   283.2
TT      tap_grp[0]     clk       min      247.8   260.7   247.6
TT      dly_xi[0]      clk       max      296.7   282.8   296.9
TT      dly_xi[0]      clk       min      251.1   264.2   251.0
TT      apb_prdata[0]  apb_pclk  max      310.7   296.5   311.3
TT      apb_prdata[0]  apb_pclk  min      190.6   200.7   190.6
TT      scan_en        clk       setup   1040.1    none  1039.8
TT      scan_en        clk       hold     100.1    none   100.1
TT      scan_en        apb_pclk  setup    809.0    none   809.0
TT      scan_en        apb_pclk  hold     -37.2    none   -37.1
FF      tap_xk_i[0]    clk       setup    -68.4   -68.4   -68.4
FF      tap_xk_i[0]    clk       hold     108.4   108.4   108.4
FF      apb_psel       apb_pclk  setup    240.7   246.0   240.8
FF      apb_psel       apb_pclk  hold      19.0    19.0    19.0
FF      tap_grp[0]     clk       max      221.7   211.2   221.8
FF      tap_grp[0]     clk       min      194.0   204.0   193.8
FF      dly_xi[0]      clk       max      230.1   219.4   230.4
FF      dly_xi[0]      clk       min      197.6   207.8   197.5
FF      apb_prdata[0]  apb_pclk  max      231.2   220.6   231.6
FF      apb_prdata[0]  apb_pclk  min      143.4   150.9   143.4
FF      scan_en        clk       setup    767.1    none   767.2
FF      scan_en        clk       hold      85.4    none    85.5
FF      scan_en        apb_pclk  setup    587.3    none   587.3
FF      scan_en        apb_pclk  hold     -23.5    none   -23.5
======  =============  ========  ======  ======  ======  ======

Over all ports the largest difference of each kind, in ps and with its port,
is given below.

======  ====================  ==================  ====================  ==================
Corner  Setup                 Hold                Output, late          Output, early
======  ====================  ==================  ====================  ==================
SS      -0.5, scan_en         -0.2, scan_en       +1.1, apb_prdata[19]  -0.7, dly_valid
TT      -0.3, scan_en         -0.1, apb_paddr[3]  +0.6, apb_prdata[0]   -0.3, dly_yq[0]
FF      -0.1, apb_pwdata[12]  +0.1, apb_paddr[3]  +0.5, apb_prdata[9]   -0.3, scan_out[11]
======  ====================  ==================  ====================  ==================

The causes of these remaining differences, all under the tolerance, were not
traced.

4 Repeat and comparison
=======================

A second ``make views`` into another folder gave the same SHA-256 for all 15
files, the GDS included. ``signoff run signoff/fse.toml --only rebuilt``
compared the committed abstract and models with the build and passed all four
items. The check's first part, no ``source`` command and no absolute path in
the text views, failed as intended when pointed at ``constraints/fse_common.sdc``.

5 Run S4
========

Sign-off run S4 (``make signoff SIGNOFF_ARGS=--record`` in a clean checkout
of commit e85530c, with the RTL as frozen again at commit 3c06f63) built the
views from its own ``final.odb`` and ``final.gds`` with the view scripts of
section 2, and ran ``make views-check`` on them as one of the project's
checks. The check passed at every corner with 950 figures a corner, and it
found no ``source`` command and no absolute path in the 11 text views. The
sign-off's ``rebuilt`` check found the abstract and the three models in
``views/`` equal to those of the build, so the committed views are those of
S4. The port budgets of the resolved constraints now name
``u_fit.u_rsum.h_rough[1][22]`` on ``clk`` and ``u_core_rst_apb.rst_n_meta``
on ``apb_pclk`` as their reference registers. The signal pins and the supply
straps of the abstract are those of S3.

The table gives the named figures of the check in ps, with the block's
figures of S3 from section 3 beside them. The difference is the model's
figure less the block's, as the check prints it from the unrounded figures.

======  =============  ========  ======  ========  ========  ========  ==========
Corner  Port           Clock     Figure  Block S3  Block S4  Model S4  Difference
======  =============  ========  ======  ========  ========  ========  ==========
SS      tap_xk_i[0]    clk       setup      -83.1     -76.4     -76.3        +0.0
SS      tap_xk_i[0]    clk       hold       164.2     159.2     159.2        +0.0
SS      apb_psel       apb_pclk  setup      504.6     544.5     544.5        +0.1
SS      apb_psel       apb_pclk  hold        14.8       8.0       8.0        +0.0
SS      tap_grp[0]     clk       max        390.3     388.7     389.1        +0.3
SS      tap_grp[0]     clk       min        337.4     335.2     335.2        +0.0
SS      dly_xi[0]      clk       max        412.9     416.5     417.1        +0.6
SS      dly_xi[0]      clk       min        343.8     349.4     349.3        -0.1
SS      apb_prdata[0]  apb_pclk  max        454.0     457.1     457.9        +0.7
SS      apb_prdata[0]  apb_pclk  min        273.0     319.4     319.3        -0.1
SS      scan_en        clk       setup     1527.9    1530.9    1530.7        -0.2
SS      scan_en        clk       hold       133.1      58.9      58.8        -0.0
SS      scan_en        apb_pclk  setup     1208.5    1282.2    1282.2        -0.0
SS      scan_en        apb_pclk  hold       -60.5    -120.9    -120.9        +0.0
TT      tap_xk_i[0]    clk       setup      -75.0     -69.6     -69.7        -0.1
TT      tap_xk_i[0]    clk       hold       128.0     123.3     123.4        +0.1
TT      apb_psel       apb_pclk  setup      332.8     358.6     358.5        -0.0
TT      apb_psel       apb_pclk  hold        19.2      16.2      16.2        +0.0
TT      tap_grp[0]     clk       max        283.0     279.2     279.5        +0.3
TT      tap_grp[0]     clk       min        247.8     243.8     243.9        +0.0
TT      dly_xi[0]      clk       max        296.7     296.1     296.4        +0.3
TT      dly_xi[0]      clk       min        251.1     251.4     251.3        -0.1
TT      apb_prdata[0]  apb_pclk  max        310.7     313.9     314.5        +0.5
TT      apb_prdata[0]  apb_pclk  min        190.6     227.1     227.1        -0.0
TT      scan_en        clk       setup     1040.1    1027.9    1028.0        +0.0
TT      scan_en        clk       hold       100.1      54.4      54.3        -0.0
TT      scan_en        apb_pclk  setup      809.0     858.4     858.4        +0.0
TT      scan_en        apb_pclk  hold       -37.2     -86.5     -86.5        +0.0
FF      tap_xk_i[0]    clk       setup      -68.4     -66.1     -66.2        -0.1
FF      tap_xk_i[0]    clk       hold       108.4     105.3     105.4        +0.1
FF      apb_psel       apb_pclk  setup      240.7     254.3     254.3        -0.0
FF      apb_psel       apb_pclk  hold        19.0      17.6      17.6        +0.0
FF      tap_grp[0]     clk       max        221.7     216.4     216.6        +0.2
FF      tap_grp[0]     clk       min        194.0     189.4     189.3        -0.1
FF      dly_xi[0]      clk       max        230.1     228.1     228.4        +0.3
FF      dly_xi[0]      clk       min        197.6     195.0     195.0        +0.1
FF      apb_prdata[0]  apb_pclk  max        231.2     231.0     231.4        +0.5
FF      apb_prdata[0]  apb_pclk  min        143.4     172.1     172.1        -0.0
FF      scan_en        clk       setup      767.1     746.7     746.9        +0.1
FF      scan_en        clk       hold        85.4      55.4      55.3        -0.0
FF      scan_en        apb_pclk  setup      587.3     618.8     619.1        +0.3
FF      scan_en        apb_pclk  hold       -23.5     -66.0     -66.0        +0.0
======  =============  ========  ======  ========  ========  ========  ==========

The block's figures moved with the new layout, most at the hold of
``scan_en`` to ``clk`` (133.1 to 58.9 ps at SS), at the hold of ``apb_psel``
(14.8 to 8.0 ps at SS) and at the early output of ``apb_prdata[0]``. These
moves were not traced to their paths. Over all ports the largest difference
of each kind, in ps and with its port, is given below.

======  ====================  ====================  ====================  ====================
Corner  Setup                 Hold                  Output, late          Output, early
======  ====================  ====================  ====================  ====================
SS      -0.2, scan_en         +0.2, apb_pwdata[8]   +1.2, apb_prdata[9]   -0.4, dly_yq[9]
TT      -0.2, apb_pwdata[3]   +0.1, apb_paddr[2]    +0.7, dly_yq[11]      -0.2, dly_yq[11]
FF      -0.1, apb_paddr[2]    +0.1, apb_paddr[3]    +0.5, apb_prdata[0]   -0.1, apb_prdata[11]
======  ====================  ====================  ====================  ====================

6 Run S5
========

Sign-off run S5 (``make signoff SIGNOFF_ARGS=--record`` in a clean checkout
of commit 66e2096, release 1.1) built the views from its own layout and ran
``make views-check`` on them. The check passed at every corner with 950
figures a corner, worst differences below.

::

   slow:     setup -0.1 ps at apb_paddr[2], hold +0.1 ps at apb_paddr[2], max +0.9 ps at apb_prdata[16], min -0.3 ps at dly_valid
   typical:  setup -0.2 ps at apb_penable, hold +0.1 ps at apb_paddr[5], max +0.8 ps at apb_prdata[17], min -0.3 ps at tap_grp[1]
   fast:     setup -0.1 ps at apb_pwdata[13], hold +0.1 ps at apb_paddr[4], max +0.4 ps at apb_prdata[2], min -0.2 ps at scan_out[14]

The sign-off's ``rebuilt`` check found the committed abstract and models
equal to those of the build. The abstract is the same file as in S4. The
models differ from those of S4, because the clock insertion at SS rose by
about 23 ps and the tap inputs have their new wire: at SS the setup of
``tap_xk_i[0]`` reads -98.9 ps (-76.3 in S4), its hold 183.9 ps (159.2),
and the late clock-to-output of ``tap_grp[0]`` 458.5 ps (389.1).

7 Not checked
=============

- The figures were compared at one input slew (20 ps) and one load (3 fF)
  only, and the models' minimum period and pulse width arcs were not
  compared.
- The repeat of section 4 (a second ``make views`` into another folder) was
  made on the layout of S3 and not on that of S4.
- The abstract was read by OpenROAD's LEF reader (493 pins, 129 obstruction
  shapes), but no chip placed or routed it.
- The netlist with taps and fillers was not compared with the GDS, and the
  resolved constraints were not timed again in a whole sign-off run.
- The models cover no path through an SRAM, but the block's own closure rests
  on the SRAM's typical view at every corner, so its figures are estimates.

====================================================
Parasitics, clock slew and tap hold, trials P1 to P6
====================================================

Trials P1 to P6 rebuilt the layout of release 1.0 from its frozen netlist N5
(commit 3c06f63) with the stage scripts changed one step at a time. Each ran
the whole flow from the floorplan to the final database in a working
checkout, with 4 threads on 4 pinned cores, in about three minutes. The
sign-off figures of P6 come from ``signoff run --only
parasitics,slack,electrical,clocks`` on its layout (run SO-P6).

1 Parasitics
============

The stages sourced the platform's RC script and nothing else. Its layer
resistances are not those of the extraction rules that the sign-off uses,
and its cut resistances reach the database at a thousandth of their value.
The table gives the resistance of each routing layer at its minimum width.

=======  ==================  ==========================
Layer    Platform (ohm/um)   Extraction rules (ohm/um)
=======  ==================  ==========================
M1       70.4                31.3
M2       46.2                29.7
M3       36.3                31.3
M4       20.3                18.0
M5       19.3                19.0
M6       11.9                11.9
M7       12.5                12.5
=======  ==================  ==========================

The estimates of placement, the clock tree and global routing take the cut
values of ``set_layer_rc -via`` in the session's units, which were right
(17.2 ohm for V1). Setting the database's cuts a thousand times higher or
lower left the global-route estimate of the S4 layout at +50.5 ps of setup
and -0.50 ps of hold, so only the extractions read the database's values.
Those are the extractions of detailed routing, of the final stage and of the
hand-off parasitics, which therefore saw the cuts at 0.0172 ohm. On the
final layout of S4 the router's extraction read setup +79.4 ps and hold
+4.1 ps that way, +77.4 ps and +4.5 ps with the cuts at the sign-off's
values, and the sign-off +79.0 ps and +3.4 ps.

Every stage now calls one procedure of the settings after loading its
database. It takes the platform's capacitances, sets each layer's
resistance from the extraction rules and each cut's from the sign-off's
values, for the estimates and in the database, and estimates unrouted
signal wires with the values of M2 and M3. The clock report and the view
writer use the same procedure.

2 Clock slew
============

The constraints now hold every pin of both clock trees to 60 ps of slew at
every corner (``set_max_transition 60 -clock_path``). The clock report of the
S4 layout then fails at the slow corner in both modes, with 62 pins over
the limit.

::

   FAIL slew: 62 pins over 60.0 ps
          69.6 ps  sram_clock_leaf_6/A
          68.2 ps  sram_clock_delay_6_0/Y
          65.6 ps  clkbuf_3_0__f_clk/A
          64.5 ps  sram_clock_leaf_4/A
          63.8 ps  clkbuf_3_1__f_clk/A
          63.3 ps  sram_clock_delay_4_0/Y
          62.0 ps  u_fit.byte_lengths\[5\]$_DFFE_PP_/CLK

The nets behind these pins were read on the extracted S4 layout. Three
causes showed.

- The root net of ``clk`` (BUFx12f, 11 loads, 204 um of wire) and a fit-band
  leaf (BUFx6f, 44 registers, 48 um) were built against the tree's aim at the
  register pins alone. With the limit in the constraints the tree builder
  keeps every tree net under it, and in P1 the trunk and the leaves stayed
  under 57 ps, for about 20 ps more insertion delay.
- The last cell of each SRAM delay chain, a BUFx2 beside the tree net's
  driver, drives the wire to the SRAM's leaf buffer, up to 104 um. It gave
  up to 117 ps at the leaf's input in P1. From P2 on it is a BUFx6f, which
  gave 59.6 ps at the longest wire.
- The SRAM leaf, a BUFx12f on two clock pins of 25 fF, drove its own output
  to 61 ps (61.9 ps in S4). From P3 on it is a BUFx16f.

P2 also showed the shift mode reaching the router with 10.8 ps on the bound
from ``scan_en`` to ``scan_out``, because the stages repaired only hold in
shift mode. From P3 on the clock-tree and global-route stages repair setup
in shift mode too, and P3 met that bound with 507 ps. The clock report of
P3 passed at every corner and mode, with the largest slew 56.4 ps at the
slow corner.

3 Hold at the tap inputs
========================

In S4 the worst hold path at FF ran from ``tap_xm_i[23]`` through its
HB4xp67, the slowest hold buffer, to its pin register, with 3.4 ps. In P3
the same kind of path read 5.7 ps.

::

                 143.0  clock network delay (propagated)
          0.0    144.4  v tap_xm_i[39] (in)
   0.6   41.7    186.1  v input3188/Y (HB4xp67_ASAP7_75t_R)
                 170.1  clock network delay at the pin register
                   8.0  clock uncertainty
                   1.9  library hold time
                   6.1  slack (MET)

The buffer drove 0.6 fF, since the pin register stood beside it. The
register's clock comes 1.5 ps after the mean at FF, so there is no skew to
win back by a small change, and the tap inputs had over 70 ps of setup at
SS. Two ways were tried.

- P4 hung each leaf that clocks pin registers alone one level up the tree
  (32 of 33 leaves). The next net up then carried 32 leaves along the west
  edge, with up to 323 ps of slew, and the pin registers came 117 ps late.
  This was dropped.
- P5 placed each tap buffer at least 12 um from its pin register. In the
  Liberty at FF an HB4xp67 takes about 4.2 ps more per fF, so 2 fF of wire
  gives some 8 ps. Every later legalizer pulled the pairs together again,
  and hold stayed at 6.1 ps. P6 holds the buffer and its register firm
  once they stand apart, and the worst tap input then had 14.3 ps of hold.

The ECO stage then sizes a tap buffer down where setup needs it, keeping
hold at least at the worst tap input's. In P6 it resized 31 buffers.

4 Results
=========

The table gives each trial's figures from the router's own timing of its
final layout, and the clock report's largest slew at the slow corner.

=====  ============  ==========  =========================  ================
Trial  Setup SS      Hold FF     Largest clock slew, SS      Change
       (ps)          (ps)        (ps)
=====  ============  ==========  =========================  ================
S4     +79.4         +4.1        69.6 (62 pins over 60)      release 1.0
P1     +76.4         +6.0        117.4 (16 pins over)        resistances,
                                                             clock-path limit
P2     +68.3         +6.1        61.6 (9 pins over)          BUFx6f wire driver
P3     +50.4         +5.7        56.4                        BUFx16f leaf,
                                                             shift setup repair
P4     +82.4         -41.8       323.0                       tap leaves moved up
P5     +51.4         +6.1        56.1                        12 um tap wire
P6     +40.8         +9.1        56.2                        tap pairs held firm
=====  ============  ==========  =========================  ================

Setup fell from P2 to P3 mostly through the matched resistances. The stages
repair to margins of 5 to 10 ps on estimates that no longer read M1 to M4
up to 2.2 times too resistive, so less slack is left over. The worst path
of P3 was an 11-bit ripple of full adders in the separation of lane 1
(+50.4 ps). In P6 the worst setup paths are tap inputs with their new wire.

5 Stage figures against the sign-off
====================================

Each stage now writes its worst setup at SS and hold at FF in ``func``. The
table sets them beside the sign-off of the same layout. The S4 row is read
from the worst-slack lines of its logs, which take both corners, and the
sign-off figure from run S4. The P6 row is from its figure reports and run
SO-P6. Placement has ideal clocks and loads the slow corner alone.

=======  =========  ===========  ============  ===========  ===========  ============
Layout   Placement  Clock tree   Global        Detailed     ECO          Sign-off
                                 route         route
=======  =========  ===========  ============  ===========  ===========  ============
S4       +41.2 / -  +25.1 / 3.9  +49.6 / -0.5  +58.7 / 4.1  +79.4 / 4.1  +79.0 / 3.4
P6       +40.4 / -  +14.0 / 7.9  +22.5 / 10.0  +31.1 / 9.1  +40.8 / 9.1  +36.9 / 9.2
=======  =========  ===========  ============  ===========  ===========  ============

The ECO and the sign-off now agree within 4 ps of setup and 0.1 ps of
hold. The earlier stages differ by more than 10 ps in setup, and the worst
endpoints of each stage, read from its database, show why.

- From the clock tree to detailed routing every worst path is a tap input.
  At the tree stage ``tap_valid`` and ``tap_frame_start`` lead with 14.8 and
  19.0 ps. Their buffers, like every tap buffer, stay the slowest hold buffer
  until the ECO stage sizes them, so the gap up to the ECO is made by the
  ECO's own change (31 buffers in P6) and not by the estimates.
- The global-route estimate prices the wires that these weak buffers drive
  below their extraction. ``tap_yk_i[10]`` read +27.2 ps at global route and
  +39.1 ps routed, before any change to its path.
- Placement times ideal clocks. On the same final layout of P6 the
  placement estimate reads +36.1 ps and the extraction +42.1 ps, so the
  estimate itself lies within 6 ps. On the final layout of S4 it read
  +46.9 ps with the platform's values, +51.1 ps with the new ones, against
  +77.4 ps extracted.

6 Tap buffers after the ECO's routing
=====================================

Trials I1 and I2 built the layout of P6 with the spare cells of trial SP1
added (run record "Spare cells"). In I1 the ECO stage sized 46 tap buffers
against a hold floor of 10.4 ps, the worst tap input before sizing, and the
block's hold at FF ended at 5.5 ps on ``tap_yk_i[12]``. Its buffer had gone
from HB4xp67 to HB2xp67 with an expected setup of +69.0 ps and hold of
+14.7 ps, and the same swap on the routed database of I1 repeats those
figures. Once the stage had routed the buffer's nets anew, the path read
+99.2 ps and +5.5 ps, so the new wire, not the timer, moved it.

The stage now reads every tap input again after that routing, and a tap
input below the floor steps back to the next slower buffer and is routed
again, until none is below it. In I2 three buffers stepped back
(``tap_yk_i[12]`` to HB3xp67, ``tap_yk_i[33]`` and ``tap_ym_i[39]`` to
HB4xp67) in one pass, and the block ended at +39.0 ps of setup and +8.4 ps
of hold, with every tap input at 10.4 ps or more.

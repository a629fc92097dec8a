==========================
Burgundy-FSE specification
==========================

--------
1 Design
--------

Burgundy-FSE measures the front-end skews of one optical channel of the
coherent receiver and drives the four fractional-delay filters that remove
them. It is a flat ASAP7 macro, top module ``fse``, with a core clock ``clk``
at 1.125 GHz (0.889 ns) and an APB3 port on its own clock ``apb_pclk`` at
100 MHz, asynchronous to ``clk``. The chip carries one block per optical
channel, two in all.

The block taps the chromatic-dispersion FFT of the neighbouring equalizer.
Every valid tap beat carries four mirror bin pairs (bin k and bin 512 - k) of
a 512-point frame, for both polarizations, as 10-bit I and Q. Each product
lane takes one bin pair a cycle, recovers the four tributary spectra XI, XQ,
YI and YQ, forms three statistics and adds them into its own SRAMs over a
window of 16 to 1024 frames. After the window the fit engine reads all 768
accumulators once, takes a phase and a weight per bin pair, and fits a phase
slope for each statistic. The loop filter turns the three slopes into four
12-bit delay words. Ports, registers and protocols are given in the
Burgundy-FSE interface document.

The parameter ``LANES`` (1 to 3, planned at 2) sets the number of product
lanes, and section 5 gives its effect. The units below are one module each
and follow the data from west to east. The stage counts are design targets.

.. list-table::
   :header-rows: 1
   :widths: 16 26 46 12

   * - Unit
     - Module
     - Function
     - Stages
   * - Tap
     - ``fse_tap``
     - pin registers, frame and beat count, sweep phase, slot select,
       ``tap_grp``
     - 2
   * - Separation
     - ``fse_sep``
     - tributary spectra, exact 11-bit sums
     - 1
   * - Products
     - ``fse_prod``, ``fse_cmul``
     - three statistics per bin pair, exact
     - 3
   * - Accumulator
     - ``fse_accum``, ``fse_sram``
     - read, register, add, write
     - 3
   * - Window control
     - ``fse_ctrl``
     - window states, settings latched at arm, hand-over to the fit
     - none
   * - Fit
     - ``fse_fit``, ``fse_cordic``, ``fse_rsum``
     - readout, block exponent, CORDIC, unwrapping, five sums
     - about 24
   * - Solver
     - ``fse_solve``
     - three slopes, sequential
     - at most 150
   * - Loop filter
     - ``fse_loop``
     - delay words
     - 2
   * - Registers
     - ``fse_apb``, ``fse_regs``
     - APB3 slave, register file, register handshake
     - none
   * - Wrappers
     - ``fse_sram``, ``fse_icg``, ``fse_sync``, ``fse_rst_sync``
     - SRAM macro, clock gate, level synchronizer, reset synchronizer
     - none

---------------------------
2 Data path and formats
---------------------------

2.1 Tap and tributary separation
================================

Tap samples are 10-bit two's complement. For bin pair p (0 to 255) the tap
gives X(k) = a + jb with k = p, and the mirror X(512 - k) = c + jd. For p = 0
the mirror is bin 0 again. The separation stage forms the tributary spectra
as below, and YI and YQ follow from Y in the same way.

::

   XI = (a + c) + j(b - d)      = X(k) + conj(X(512 - k))
   XQ = (b + d) + j(c - a)      = -j (X(k) - conj(X(512 - k)))

With a, b, c and d in [-512, 511], the sums lie in [-1024, 1022] and the
differences in [-1023, 1023]. Each part is therefore exact in 11-bit two's
complement.

2.2 Statistics
==============

Each lane forms three complex statistics per bin pair. They are listed below
with the bound on each real and imaginary part.

==========  ======  ===========================  ===============
Statistic   Name    Definition                   Part bound
==========  ======  ===========================  ===============
0           XIQ     XI * conj(XQ)                2^21
1           YIQ     YI * conj(YQ)                2^21
2           SXY     X(k) * conj(Y(k))            2^19
==========  ======  ===========================  ===============

A part of a product of two complex values is the sum of two real products.
With 11-bit parts each product is at most 1024 x 1024 = 2^20 in magnitude, so
a part of XIQ or YIQ is at most 2^21. SXY takes 10-bit parts, and its parts
are at most 2 x 512^2 = 2^19. A part of 2^21 needs 23 bits signed, and the
products are kept exact at that width.

SXY is defined from the tributaries as ((XI + jXQ)/2) * conj((YI + jYQ)/2).
Because XI + jXQ = 2X(k) exactly, the RTL forms it from the registered tap
values of bin k. This specification takes the Stokes parameters as
S2 = 2 Re(X Y*) and S3 = -2 Im(X Y*), so SXY = (S2 - jS3)/2, the X/Y Stokes
component of bin k.

A delay of XQ behind XI by tau samples turns the XIQ of bin k by
exp(+j 2 pi k tau / 512). YIQ behaves the same way for YQ behind YI, and SXY
for Y behind X. All three statistics therefore carry a phase slope in k that
is proportional to their skew, with the same factor (section 2.8).

The X/Y skew is taken from SXY because of the way SXY responds to a rotation
of the polarization. Consider a polarized signal (one Jones vector for all
bins) that passes a fixed, frequency-independent Jones matrix before the
receiver front end adds its skews. Changing that matrix multiplies the SXY
of every bin by one complex constant. The constant shifts the phase of all
bins by the same amount, which the fit's intercept absorbs, and scales all
weights by the same factor, so the weighted slope and the X/Y skew do not
change. SXY itself is not invariant. Its magnitude and phase follow the
polarization state, and it vanishes when the state lies on the X or the Y
axis, where the X/Y skew cannot be measured. The block exponent and the
truncated CORDIC can move the fixed-point result by a rounding step. The
property is therefore tested in floating point by a model test (model/test_fse_model.py)
that rotates the state at random and checks that each injected skew is
recovered.

2.3 Accumulation
================

Each lane has one SRAM (``fakeregfile_128x64``, 128 words of 64 bits) per
statistic. A word holds the real part in bits 63:32 and the imaginary part in
bits 31:0, each 32-bit two's complement. Frame f of a window has the sweep
phase f mod 2, and the pair that a lane takes in beat c of that frame is kept
at address {phase, c}, with the phase as the most significant of the 7 bits.
Every address is therefore visited once in each two-frame sweep.

The first sweep of a window (frames 0 and 1) writes the statistic without
reading. Every later visit writes the old word plus the statistic. A window
of W frames, at most 1024, gives a word at most 512 additions of at most 2^21,
so a part stays within 512 x 2^21 = 2^30 < 2^31 and cannot overflow. SXY stays
within 2^28.

With an odd W, groups 0 and 1 are taken in (W + 1)/2 frames and groups 2 and
3 in (W - 1)/2 frames, because the last frame has phase 0. The fit treats all
groups alike, and their weights differ in about that ratio.

The read of an address and its write are 3 cycles apart, and the address is
visited again only after 128 valid beats. No forwarding is needed, and the
read and write ports never meet on one address in one cycle. The readout of a
window starts only after the last write has left the lane pipeline
(section 3).

2.4 Block exponent
==================

The fit shifts each accumulator word right by a block exponent, one per
statistic. The exponent is gathered while the window runs, so that the fit
reads each word only once. For every write in frames W-2 and W-1, which holds
the final write of each address, the lanes OR together the one's-complement
magnitudes ``re ^ {32{re[31]}}`` and ``im ^ {32{im[31]}}`` of each
statistic. The result over all lanes is a 32-bit vector M_s per statistic s.

Let b be the bit length of M_s (0 if M_s = 0, else the index of the highest
set bit plus 1). Every part v of the final words then satisfies
-2^b <= v <= 2^b - 1. The exponent is e = max(0, b - 10), and the CORDIC
inputs are xr = re >>> e and xi = im >>> e (arithmetic shift, rounding toward
minus infinity), both in [-1024, 1023].

The shift is chosen so that the weight, CORDIC gain included, fits its 12
bits. After the pre-rotation of section 2.5 both inputs are at most 1024 in
magnitude, and the vector length is at most 1024 x sqrt(2) = 1448. The 14
CORDIC iterations have a gain of 1.6468, which gives a weight of at most 2385,
and 2389 with truncation over all 2^22 input pairs. One bit less of shift
would allow 2896 x 1.6468 = 4770 at 45 degrees, past 4095. The rule therefore
bounds the magnitude, not the parts alone.

With ``LANES`` = 3, a pair of groups 0 and 2 has two words, which the fit adds
part by part in 33-bit arithmetic. Each word may reach 2^30, and the sum may
then reach 2^31, which needs the 33rd bit. A sum of two parts lies in
[-2^(b+1), 2^(b+1) - 2], so the exponent takes one guard bit,
e = max(0, b - 9), which keeps the shifted sum in [-1024, 1023].

A part is at most 2^30, which bounds b at 31 and e at 21 (22 with three
lanes). The EXP register gives each e in 5 bits.

2.5 CORDIC
==========

The CORDIC works in vectoring mode on a 16-bit angle register z with 65536
units a turn, wrapping around. All updates of one iteration use the old x and
y.

::

   if xr < 0:  x = -xr, y = -xi, z = 32768
   else:       x =  xr, y =  xi, z = 0

   for i = 0 .. 13:
     if y >= 0:  x = x + (y >>> i),  y = y - (x >>> i),  z = z + A[i]
     else:       x = x - (y >>> i),  y = y + (x >>> i),  z = z - A[i]

   phase  = (z as 16-bit signed) >>> 2     14 bits, 16384 units a turn
   weight = x                              12-bit unsigned

The angle table holds A[i] = round-half-up(65536 x atan(2^-i) / (2 pi)).

======  ======  ======  ======  ======  ======  ======
A[0]    A[1]    A[2]    A[3]    A[4]    A[5]    A[6]
8192    4836    2555    1297    651     326     163
A[7]    A[8]    A[9]    A[10]   A[11]   A[12]   A[13]
81      41      20      10      5       3       1
======  ======  ======  ======  ======  ======  ======

The phase is truncated from z and lies in [-8192, 8191]. A zero word gives
weight 0.

2.6 Phase unwrapping
====================

The phase is unwrapped in readout order within each statistic, before it
enters the sums. A reference (r_raw, r_unw) starts at (0, 0) for pair 0. For
each pair with a weight other than 0 the fit forms the values below and then
sets r_raw = phase and r_unw = u. A pair with weight 0 adds nothing and leaves
the reference as it was.

::

   d = wrap14(phase - r_raw)              14-bit two's complement, [-8192, 8191]
   u = clamp(r_unw + d, -262144, 262143)

Unwrapping is needed for large skews. A skew of +1.5 samples between XI and
XQ turns the phase by 32 x 1.5 = 48 units a pair (section 2.8), so the raw
phase passes 8191 at pair 171 and wraps by a whole turn. A fit of the wrapped
phases gives a wrong slope. After unwrapping, the step between two weighted
pairs is again 48 units, well inside half a turn.

The rule is correct while the true phase step between two weighted pairs is
less than half a turn (8192 units). At the largest skew that the 16-bit
result can give (32 samples) the step between adjacent pairs is 1024 units,
and 2048 between the pairs two apart that one lane sees. The clamp at 2^18
covers that skew, whose phase at pair 255 is 32 x 32 x 255 = 261120 units, so
u is a 19-bit signed value.

2.7 Regression sums
===================

The fit accumulates five sums per statistic over p = 0 to 255, one term of
each per cycle, in 48-bit signed registers that are cleared at the start of
each statistic. Each sum is exact. The bounds below follow from w <= 4095,
p <= 255, u within [-2^18, 2^18), sum(p) = 32640 and sum(p^2) = 5559680.

=====  ==============  =======================================  =========
Sum    Term            Bound                                    Below
=====  ==============  =======================================  =========
S0     w               256 x 4095 = 1048320                     2^20
S1     w p             4095 x 32640 = 133660800                 2^27
S2     w p^2           4095 x 5559680 = 22766889600             2^35
S3     w u             256 x 4095 x 2^18                        2^38
S4     w p u           4095 x 32640 x 2^18                      2^45
=====  ==============  =======================================  =========

S3 and S4 are signed, and S4 needs 46 bits with its sign, which leaves two
bits of the 48 spare. Each accumulator loop (adder, clear and register)
closes in one cycle, because the solver takes the sums on the cycle after the
last pair. No multicycle path is used.

2.8 Solver
==========

For each statistic the solver forms the weighted least-squares slope of u
over p, in phase units per bin pair, as N / D with the terms below.

::

   N = S0 * S4 - S1 * S3        |N| < 2^66
   D = S0 * S2 - S1 * S1        0 <= D < 2^55

D is the weighted variance of p times S0^2 and cannot be negative. A delay
of tau samples turns bin p by 2 pi p tau / 512, which is 2^14 p tau / 512 =
32 p tau phase units. One sample of skew therefore gives 32 phase units per
bin, and a skew in units of 1/1024 sample is 1024 tau = 32 x N / D. The
result is

::

   skew = sat16(RNE(32 * N / D))

where RNE rounds the exact rational value to the nearest integer, ties to
even, and sat16 saturates to [-32768, 32767] (about 32 samples). Rounding is
done once, after the factor 32, and the result keeps its 1/1024 sample
resolution. Rounding N / D first would read any skew under 16/1024 sample as
0.

A statistic gives no slope when S0 < FLOOR or D = 0. Its NOSLOPE bit is then
set, its skew is 0 and its loop increment is 0. D is 0 when all weight sits
on one bin pair or when there is none (an all-zero tap). FLOOR resets to 1, so
S0 = 0 gives no slope, and a larger value rejects windows with little signal.
FLOOR has 21 bits, which covers the full range of S0.

The signs of the three skews are listed below.

==========  ==================================
Skew        Positive value means
==========  ==================================
XIQ         XQ lags XI
YIQ         YQ lags YI
XY          Y lags X
==========  ==================================

The solver is sequential and uses no bit-serial multiplier. It finishes
within 150 cycles after the last pair of its statistic, and the solution of
statistic s overlaps the readout of statistic s + 1, so only the last
statistic's solution adds to the fit time.

The model's tests measure the accuracy on synthetic windows of 16 frames
(bins scaled to a peak of 480, five seeds, skews swept in steps of 128/1024
sample). The table below gives the largest error that the tests allow.

=========================================================================  ==============
Signal                                                                     Error (1/1024)
=========================================================================  ==============
One kind of skew alone within 4 samples, I and Q fully correlated          8
All three kinds together, I/Q skews within 1/4 sample                      12
I/Q correlation 0.9, noise about 23 dB below the signal                    24
=========================================================================  ==============

The floor in every arithmetic shift biases the skews by about -1 to
-2/1024 sample. I/Q skews beyond about half a sample disturb the X/Y
estimate by hundreds of units, and within 1/4 sample by at most 5/1024.

2.9 Loop filter
===============

Once per completed fit the loop filter updates the four delay words from the
three skews. The gains are kiq = GAIN[2:0] and kxy = GAIN[6:4], latched when
the window arms, and each step is an arithmetic shift.

::

   ax  = skew_xiq >>> (kiq + 1)
   ay  = skew_yiq >>> (kiq + 1)
   axy = skew_xy  >>> (kxy + 1)

   dly_xi = sat12(dly_xi + ax + axy)
   dly_xq = sat12(dly_xq - ax + axy)
   dly_yi = sat12(dly_yi + ay - axy)
   dly_yq = sat12(dly_yq - ay - axy)

A gain field k gives a loop gain of 2^-(k+1), and the reset value of GAIN
(0x33) gives 1/16 on both loops. A statistic without slope contributes 0. The
shift rounds toward minus infinity, so a negative skew smaller than the step
still moves the words by one unit, while a positive one leaves them alone.
The words are 12-bit signed in units of 1/1024 sample, saturated to
[-2048, 2047], and reset to 0. The signs move the words against the measured
skew when a larger word delays its tributary further. If the latched
CTRL.LOOP is 0 the words keep their values. The strobe ``dly_valid`` follows
every completed fit, whether the words change or not.

2.10 Formats
============

The formats of the data path are summarized below.

========================  ==========================================================
Quantity                  Format
========================  ==========================================================
Tap sample                10-bit two's complement I and Q
Tributary spectrum        11-bit parts, exact
Statistic                 complex, parts within 23 bits signed, exact
Accumulator word          two 32-bit two's complement parts in 64 bits
Pair sum (three lanes)    33-bit parts
Block exponent            5 bits per statistic
CORDIC input              11-bit signed parts, [-1024, 1023]
Phase                     14-bit signed, 16384 units a turn, truncated
Weight                    12-bit unsigned, at most 2389
Unwrapped phase           19-bit signed, clamped
Regression sums           48-bit signed, exact
Skew                      16-bit signed, 1/1024 sample, RNE, saturated
Loop gains                powers of two, 2^-1 to 2^-8
Delay word                12-bit signed, 1/1024 sample, saturated
========================  ==========================================================

----------------
3 Window control
----------------

The window controller (``fse_ctrl``) runs one window at a time through the
states below, each shown with its STATUS bits.

========  ===============  ==========================================================
State     STATUS bits      Function
========  ===============  ==========================================================
IDLE      none             CTRL.EN is 0, the tap is ignored
ARMED     ARMED            waits for a frame start to open a window
ACCUM     ACCUM            accumulates W frames
DRAIN     FIT              waits until the last write has left the lanes
FIT       FIT              readout, solver and loop filter
========  ===============  ==========================================================

Writing CTRL.EN = 1 moves IDLE to ARMED, and clearing it moves ARMED back to
IDLE. In ARMED the first valid beat with ``tap_frame_start`` = 1 is beat 0 of
frame 0. It arms the window, and its slots for phase 0 are captured and
accumulated. At that beat WINDOW, GAIN, FLOOR and CTRL.LOOP are latched for
the whole window and its fit. WINDOW is taken as 16 below 16 and as 1024
above 1024. A later write takes effect at the next arm, which keeps a
shorter window written in mid-window from being missed by the frame count.

In ACCUM every frame must be exactly 64 valid beats. The window ends after the
64th beat of frame W-1, and the controller moves to DRAIN. DRAIN waits until
the last write has left the lane pipeline, and then FIT reads the
accumulators, solves the three slopes and updates the delay words. The cycle
of ``dly_valid`` ends FIT, and the controller returns to ARMED if CTRL.EN is
1, else to IDLE. No frame start is skipped after a completed fit. Frame
starts and beats during DRAIN and FIT are ignored.

A window aborts in either of two cases:

- a frame start on a beat other than beat 0 of a frame,
- a valid beat without frame start after the 64th beat of frames 0 to W-2.

An abort gives no fit and no ``dly_valid``, and it sets the sticky STATUS.ABORT
bit. The accumulator contents are discarded, because the next window starts
with a first sweep that writes without reading. ``tap_grp`` returns to 0 and
the controller goes to ARMED if CTRL.EN is 1, else to IDLE. The first frame
start after the aborting beat is let pass in either state, and a window can
arm only at a later one. The equalizer may have been told the wrong slots for
a frame that starts just after the abort, because ``tap_grp`` still had the
aborted window's value when that frame start was presented.

Clearing CTRL.EN during a window does not stop it. The window and its fit
complete with ``dly_valid``, and no new window arms.

------------
4 Throughput
------------

Two lanes take each of the 256 bin pairs once in each two-frame sweep
(128 valid beats). A window costs W x 64 valid beats of accumulation plus the
readout and fit, during which the tap is ignored. The testbench measures the
readout and fit as ``fit_cycles`` (interface document, section 3), from the
capture of the window's last beat at the pins to ``dly_valid``, and the limit
is 960 cycles. The budget below adds up the stages.

=======================================================  ===========
Stage                                                    Cycles
=======================================================  ===========
Tap, separation, products and accumulator (last write)   about 10
Readout, one pair a cycle, 3 x 256 pairs                 768
SRAM read and read register                              2
Fit pipeline (exponent shift, CORDIC, unwrapping, sums)  about 24
Solver of statistic 2                                    at most 150
Loop filter and strobe                                   2
Total                                                    at most 956
=======================================================  ===========

With the solver at its limit the total leaves 4 cycles of margin. The
solver must therefore aim for far fewer cycles than 150. The measured figure is
printed by the workload run of the testbench (``+test=workload``) and kept
in the run records.

--------
5 Sizing
--------

``LANES`` sets the size of the block. Each lane brings three SRAMs and takes
one bin pair a cycle. The coverage of the three values is given below for a
window of W frames, with the additions that each pair receives.

=====  =====  =====================  ==============================================
LANES  SRAMs  Slots taken per frame  Additions per pair in W frames
=====  =====  =====================  ==============================================
1      3      1                      groups 0 and 2 about W/2, groups 1 and 3 none
2      6      2                      every group about W/2
3      9      3                      groups 0 and 2 W, groups 1 and 3 about W/2
=====  =====  =====================  ==============================================

With one lane, lane 0 takes groups 0 and 2, and groups 1 and 3 read as zero
words. With three lanes, lane 2 takes group 2 in phase 0 and group 0 in phase
1, opposite to lane 0, so groups 0 and 2 get twice the additions of groups 1
and 3 (section 2.4 gives the guard bit). The planned size is 52,000 cells at
two lanes. Trial synthesis counts the cells, and ``LANES`` is set to the value
nearest to that plan. The run records give the cell count.

-----------
6 Floorplan
-----------

The outline is a rectangle 1.6 times as tall as it is wide, sized for 53%
starting utilization. Utilization counts the standard cells, taps and macros
over the core area. The core area is (cell area + macro area) / 0.53, its
width is the square root of that area divided by 1.6, and its height is 1.6
times its width. Each macro is 8.36 um by 33.6 um (281 um2), and six take
1685 um2. The cell area comes from trial synthesis, and the run records give
the resulting core and die size.

The floorplan follows the data flow. The regions are given below for
``LANES`` = 2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - West strip, about 8 um
     - tap pin registers beside their pins, slots interleaved along the edge
   * - West half, below the fit band
     - lane 0 (separation, products, accumulator adders)
   * - Centre
     - two SRAM columns of three macros, back to back and vertically
       centred. The west column is lane 0's, placed R0 with its pins facing
       west. The east column is lane 1's, placed MY with its pins facing
       east.
   * - East half, below the fit band
     - lane 1, fed from the west strip through one pipeline stage over the
       SRAMs
   * - North band, about 34 um
     - fit engine, solver and loop filter, with the loop filter at the east
   * - South band
     - window control, register file, synchronizers

A column of three macros is 100.8 um tall before its halo, which sets a lower
bound on the core height together with the north and south bands. The macros
block M1 to M4 only, and signals cross them on M5 to M7. Their signal pins all
lie on one long edge, on M4, and each macro keeps a halo for pin access and
hold buffers. Another value of ``LANES`` removes or adds one column and its
lane region.

The pins are placed by edge as listed below.

=====  =====================================================================
Edge   Pins
=====  =====================================================================
West   ``tap_*`` inputs and ``tap_grp``
East   ``dly_*``, in the north part beside the loop filter
South  ``clk``, ``rst_n``, ``apb_*``, ``scan_*``
=====  =====================================================================

----------------------------
7 Clocks, resets and scan
----------------------------

7.1 Clocks and modes
====================

``clk`` clocks everything except the APB end of the register handshake,
which runs on ``apb_pclk``. The two clocks are asynchronous. The block has
two modes, given below.

=====  ==========  ==========  ===================================================
Mode   clk         apb_pclk    scan_en
=====  ==========  ==========  ===================================================
func   0.889 ns    10 ns       held at 0
shift  10 ns       10 ns       free, timed with 4.5 ns input delay
=====  ==========  ==========  ===================================================

In ``func`` the path from ``scan_in`` carries a false path with its written
reason, because the SI setup and hold arcs of the ASAP7 scan flop do not
depend on SE. In ``shift`` mode ``scan_en`` is left free, so that the enable
does not keep one value in every mode.

7.2 Resets
==========

``rst_n`` resets the core and ``apb_presetn`` the APB end. Both are active
low and asynchronous at the pins. Each is synchronized into both clock
domains by a two-flop synchronizer (``fse_rst_sync``), four in all, and used
as a synchronous reset, because ASAP7 has no scan flop with an asynchronous
reset. The synchronized reset is ORed into every clock-gate enable, so that
flops behind a closed gate are reset too. What each reset does at the ports,
and its minimum length, are given in the interface document, section 8.

7.3 Clock-domain crossings
==========================

Apart from the resets, only register accesses pass between the domains, by
a toggle handshake. The crossings and their schemes are listed below.

=====================================  ==============  ===============================
Signal                                 Direction       Scheme
=====================================  ==============  ===============================
``rst_n``                              pin to both     reset synchronizer, two flops
``apb_presetn``                        pin to both     reset synchronizer, two flops
``req`` toggle                         APB to core     two-flop synchronizer
``ack`` toggle                         core to APB     two-flop synchronizer
held address, write data, direction    APB to core     qualified by synchronized req
read-data hold register                core to APB     qualified by synchronized ack
=====================================  ==============  ===============================

7.4 Clock gating
================

Clock gates (``fse_icg`` around ``ICGx1_ASAP7_75t_L``) serve each lane, the
fit engine, the tap data registers of each slot and the register file. The SE
pin of each gate is driven by ``scan_en``, which is otherwise unused in the
RTL. The lane gates also open while the fit reads the SRAMs, because the
read-data register beside each macro is behind them.

7.5 Scan
========

The block has full scan in 16 chains, from ``scan_in[i]`` to ``scan_out[i]``.
Each chain holds flops of one clock only, so no lockup latch is needed. The
chains are stitched in the layout flow, and ``scan_out`` is ANDed with
``scan_en`` there to hold it at 0 in ``func``. In the RTL ``scan_out`` is tied to 0
and ``scan_in`` has no load. The run records give the chain lengths.

7.6 Clock tree
==============

The ``clk`` tree is built in LVT cells from the south-edge ``clk`` pin. The
register tree is balanced, and the port registers lie within 30 ps of the
mean arrival. Each SRAM has two clock pins (read and write) of 25 fF each.
Each macro gets a leaf buffer of its own on the register tree, sized for its
load and balanced with the registers, instead of a separate macro tree.

----------------
8 Timing budgets
----------------

Timing is closed for setup at SS, 0.63 V, 100 C with 27 ps setup uncertainty
and 5% OCV, and for hold at SS and FF with 8 ps hold uncertainty. The SRAM
has a typical view only and takes a 10% derate. SLVT cells are held to 35% of
the cells, and LVT is unrestricted. The budgets below follow from the
targets.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Path
     - Budget
     - Plan
   * - Tap pin to first flop
     - 889 - 578 - 27 = 284 ps, less setup and port-register skew
     - flop at the pin, one buffer at most
   * - ``tap_grp`` flop to pin
     - 889 - 578 - 27 = 284 ps, less clock-to-Q
     - flop at the pin
   * - ``dly_*`` flop to pin
     - 889 - 400 - 27 = 462 ps, less clock-to-Q
     - flops near the east edge
   * - APB and scan ports
     - 10 - 4.5 = 5.5 ns
     - on ``apb_pclk``, or the shift clock
   * - SRAM read to register
     - 218 ps + 10% = 240 ps, plus wire and setup, within 862 ps
     - register beside the macro pins, add in the next cycle
   * - SRAM inputs
     - 50 ps setup at the macro, derated by 10%
     - address and data registered in the lane
   * - Fit accumulators
     - 48-bit add, clear and register in one cycle
     - carry-save loop or parallel-prefix adder
   * - Multipliers, CORDIC
     - one adder level per stage
     - pipelined in the RTL

The clock arrival at a port register helps an input and is lost by an
output, so the tree to the ``tap_grp`` and ``dly_*`` registers is kept short.
Hold on the tap inputs is timed at FF with a minimum input delay of 0. There
the input wire must cover the clock arrival at the pin registers, and any
hold buffer is paid for out of the 284 ps setup budget at SS. The design
review lists this budget as open. No timing exception covers the tap or the
fit loops.

-----------------------------
9 Power grid and IR drop
-----------------------------

The power grid is planned layer by layer as below. Signals use M1 to M7 and
the grid alone uses M8 and M9.

======  ============  ===========================================================
Layer   Direction     Use
======  ============  ===========================================================
M1, M2  along rows    standard-cell rails
M5      vertical      straps, also over the SRAMs to reach their M4 supply pins
M6      horizontal    straps
M8      horizontal    mesh
M9      vertical      mesh, with the block's supply pins
======  ============  ===========================================================

The static drop is judged with each SRAM at 2.0 mW and the logic at the power
of the workload run. The block is fed at points on its M9 straps at a pitch
of 50 um per rail, as the chip's bumps would feed it. The limit is 2% on VDD
and 2% on VSS, 14 mV of the 0.7 V typical supply on each net. The block is
flat, and the whole limit is divided between the levels of its grid as
below.

========================================================  =====
Level                                                     Share
========================================================  =====
M9 and M8 mesh, from the feed points to the M8 crossings  4 mV
M6 and M5 straps and vias, down to M4 and M2              6 mV
M2 and M1 rails and vias, to the cell pins                4 mV
Total, on each net                                        14 mV
========================================================  =====

An SRAM draws 2.0 mW / 0.7 V = 2.9 mA over 281 um2, about 7.1 uW/um2, which
is several times the density of the logic. The straps near the SRAM
columns therefore carry the largest currents. Their pitch is an open budget in the
design review. The first routed grid sets it, and the run records give the
drop.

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

The parameter ``LANES`` (1 to 3) sets the number of product lanes. It is
set to 3 for this block, so the block holds nine SRAMs (section 5). The units
below are one module each and follow the data from west to east. The stage
counts of the tap and the lanes are those of the RTL. The fit engine is
pipelined for the 889 ps clock, and its latency is given as a share of the
measured throughput in section 4.

.. list-table::
   :header-rows: 1
   :widths: 16 26 46 12

   * - Unit
     - Module
     - Function
     - Stages
   * - Tap
     - ``fse_tap``
     - pin registers, frame and beat count, sweep phase, slot select
       register of each lane, ``tap_grp``
     - 2
   * - Separation
     - ``fse_sep``
     - receive register, tributary spectra in exact 11-bit sums
     - 2
   * - Products
     - ``fse_prod``, ``fse_cmul``
     - three statistics per bin pair, radix-4 Booth products in two
       carry-save stages, exact
     - 2
   * - Accumulator
     - ``fse_accum``, ``fse_sram``
     - read, read register, two-cycle add, write
     - 4
   * - Window control
     - ``fse_ctrl``
     - window states, settings latched at arm, hand-over to the fit
     - none
   * - Fit
     - ``fse_fit``, ``fse_cordic``, ``fse_rsum``
     - readout, block exponent, CORDIC, unwrapping, five sums
     - pipelined
   * - Solver
     - ``fse_solve``
     - three slopes, sequential
     - 61 cycles
   * - Loop filter
     - ``fse_loop``
     - delay words
     - 5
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
property is therefore tested in floating point by a test of the reference
model that rotates the state at random and checks that each injected skew
is recovered. The invariance holds only for a signal with a polarized
component, and section 2.10 gives the signals on which each statistic carries
its skew at all.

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
3 in (W - 1)/2 frames, because the last frame has phase 0. With three lanes
groups 0 and 2 are both taken in W frames, since lane 2 takes them in the
opposite phases, and the additions of groups 0 to 3 for W = 17 are 17, 9, 17
and 8. The fit treats all groups alike, and their weights differ in about
that ratio.

Every lane runs the same pipeline, and every stage advances in each clock
cycle while a beat is in flight. The table below gives the register that
each ``clk`` edge loads for one beat, counted from edge 0, which captures the
beat at the pins.

=====  ==========================================================================
Edge   Register loaded
=====  ==========================================================================
0      pin registers of the tap
1      slot select register of the lane, in the tap
2      receive register, in the lane's region
3      tributary spectra (separation sums)
4      first carry-save stage of the products, SRAM read address taken
5      statistic as a sum row and a carry row, read register beside the macro
6      old word and both rows in one carry-save level, 6-bit chunk sums
7      chunk carries resolved, write word
8      SRAM write
=====  ==========================================================================

The read of an address and its write are therefore 4 cycles apart, and the
address is visited again only after 128 valid beats. No forwarding is needed,
and the read and write ports never meet on one address in one cycle. A
write of the first sweep reads nothing, and its read register is cleared. The
window control starts the fit with edge 8 of the window's last beat, so the
readout reads no word before its last write (section 3).

Both clock pins of every SRAM take ``clk`` itself, with no clock gate and no
inversion. A write whose enable, address and word are presented in a cycle
therefore lands at the rising edge that ends that cycle (edge 8 above), and
the read port samples its address at a rising edge as well. Because the read
and the write of a word are 4 cycles apart, a write that landed half a cycle
early would change no result, so the testbench checks the phase of both clock
pins of all nine SRAMs directly (section 7.4).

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
lanes). The EXP register gives each e in 5 bits. The register that gathers
M_s has no reset, because the writes of the first sweep clear it and the
final writes follow in frames W-2 and W-1, which come after the first sweep
for every W of 16 or more.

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

A weight below 32 (weight[11:5] all 0) is counted as weight 0 by the
unwrapping, the regression sums and the coherence test (sections 2.6, 2.7
and 2.9). The CORDIC gives such weights to words whose magnitude after the
exponent is below 13 to 19 units. The out-of-band pairs of a statistic
mostly truncate to words of -1, 0 and +1, which give a weight of 14 and a
phase that the truncation sets rather than the signal. Without the floor
those pairs walk the unwrapped phase and bias the slope (section 2.10).

2.6 Phase unwrapping
====================

The phase is unwrapped in readout order within each statistic, before it
enters the sums. A reference (r_raw, r_unw) starts at (0, 0) for pair 0. For
each weighted pair, which is a pair with a weight of 32 or more (section
2.5), the fit forms the values below and then sets r_raw = phase and
r_unw = u. Any other pair adds nothing and leaves the reference as it was.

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
each statistic. The term w is the weight of a weighted pair and 0 for any
other pair. Each sum is exact. The bounds below follow from w <= 4095,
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

A statistic gives no slope when S0 < FLOOR, when D = 0 or when it is
INCOHERENT (section 2.9). Its NOSLOPE bit is then set, its skew is 0 and its
loop increment is 0. D is 0 when all weight sits on one bin pair or when
there is none (an all-zero tap). FLOOR resets to 1, so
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

The solver is sequential and uses no bit-serial multiplier. It must finish
within 150 cycles after the last pair of its statistic, and it takes 61. The
solution of statistic s overlaps the readout of statistic s + 1, so only the
last statistic's solution adds to the fit time.

The accuracy of the fixed-point estimate was measured with the reference
model on synthetic windows of 16 frames, with the bins scaled to a peak of
480, at the reset LIMIT and with the weight floor of section 2.5
(``model/accuracy_figures.py``). The table below gives the largest error
found in each sweep at two and at three lanes. Every sweep uses a polarized
signal (X equal to Y, no rotation) with a symmetric spectrum, in which I and
Q of each polarization are correlated. A clean signal has I and Q fully
correlated and no noise, and a noisy one has a correlation of 0.9 and noise
about 23 dB below the signal. XIQ and YIQ therefore carry their skews
through that correlation, at a band coherence of about 1 (section 2.10),
and the figures do not describe traffic with independent I and Q. The
single-kind sweeps use seeds 0 to 4 and skews from -4096 to +4096/1024
sample in steps of 128. The combined sweeps use seeds 0 to 59, each with
I/Q skews drawn within 1/4 sample and an X/Y skew within 4 samples. The
small-skew sweep uses seeds 300 to 339 with +10 and -10/1024 sample of each
kind (240 runs at each lane count). None of the 4620 windows gave NOSLOPE,
also with the count of terms of release 1.2 (section 2.9.1).

The two no-floor columns give the same sweeps with every weight other than 0
counted (``model/accuracy_figures.py --weight-min 1``), as the fit worked
before the floor.

====================================================================  =======  =======  ========  ========
Sweep                                                                 LANES 2  LANES 3  No floor  No floor
                                                                                        LANES 2   LANES 3
====================================================================  =======  =======  ========  ========
One kind alone, clean, error of that kind                             5        7        9         14
One kind alone, clean, within 1/4 sample                              4        4        8         13
Small skews of 10/1024 sample, clean                                  3        3        6         9
All three kinds, clean, error of the X/Y skew                         5        6        8         14
All three kinds, clean, every skew                                    5        6        10        16
One kind alone, noisy                                                 18       17       22        24
All three kinds, noisy                                                28       26       29        30
====================================================================  =======  =======  ========  ========

All errors are in units of 1/1024 sample. The floor removes the
out-of-band pairs whose words truncate to one unit, and it matters most at
three lanes, where the exponent's guard bit leaves the CORDIC one bit less
of each word.

The small-skew bound is 8/1024 sample at both lane counts, with no skew
reading 0 or taking the wrong sign and no NOSLOPE. The model's test runs
exactly the seed set above, and every run meets the bound.

The model's other tests check a subset of the remaining sweeps at two and
at three lanes, with fewer seeds and coarser steps, against limits of 8 for
one kind alone, 12 for all three kinds and 24 for a noisy signal, and they
pass. Those sweeps are narrower than the ones above, so these test limits
are not a bound on the error. I/Q skews beyond about half a sample disturb
the X/Y estimate by hundreds of units.

2.9 Coherence test
==================

A slope means something only where the phase of a statistic follows a line
over the band. The fit therefore sums the roughness of the raw phase of each
statistic and gives no slope where it is too large. The test adds no pass
over the accumulators and leaves the five regression sums as they are.

The weighted pairs of a statistic (weight 32 or more, section 2.5) are taken
in readout order, exactly as the unwrapping of section 2.6 takes them. For
the n-th of them (n = 1, 2, ...) the fit forms step_n, which is the
unwrapping step d of section 2.6, with phase_0 = 0. From the third such pair
on it adds ``w_n * |d_n|`` to the roughness sum R, which is cleared at the
start of each statistic. Any other pair adds nothing and is not counted.

The test also counts the terms that R received, and a statistic with fewer
than T = 16 of them is INCOHERENT too, where it would otherwise give a slope
(section 2.9.1).

::

   step_n = wrap14(phase_n - phase_(n-1))        phase_0 = 0
   d_n    = wrap14(step_n - step_(n-1))          n >= 3
   R      = sum over n >= 3 of w_n |d_n|
   terms  = max(0, n - 2)                        n weighted pairs

   SPARSE     = (terms < 16) and (S0 >= FLOOR) and (D != 0) and (LIMIT < 8192)
   INCOHERENT = (R > LIMIT * S0) or SPARSE       LIMIT = COHERE[13:0]
   NOSLOPE    = (S0 < FLOOR) or (D = 0) or INCOHERENT

R and LIMIT x S0 are exact unsigned integers. ``|d_n|`` is at most 8192, and
at most 254 pairs add a term of at most 4095 x 8192, so R < 2^33. LIMIT is below
2^14 and S0 below 2^20, so LIMIT x S0 < 2^34. Every term of R is at most
8192 w_n and the first two weighted pairs add to S0 alone, so R <= 8192 x S0
always, and a LIMIT of 8192 or more turns the test off, the count included.
The comparison of R is made for every statistic, whatever S0 and D are. A
statistic that is INCOHERENT gives NOSLOPE, a skew of 0 and a loop increment
of 0 (sections 2.8 and 2.11). STATUS shows INCOHERENT apart from NOSLOPE, so
that software can tell a weak statistic from an incoherent one. STATUS does
not show whether R or the count set INCOHERENT, so software cannot tell a
sparse statistic from a rough one. R, S0 and the count cannot be read, so
software cannot see how close a statistic came to LIMIT or to T.

R / S0 is a weighted mean of the second difference of the phase. A phase
that follows a line with independent errors of standard deviation sigma
gives a mean ``|d|`` of about 1.95 sigma, and a phase that is random over the
turn gives about 4096. The reset LIMIT of 1536 (0x600) therefore passes a
statistic whose phase lies within roughly 790 units (17 degrees) rms of a
line.

The reset value was chosen with the reference model at ``LANES`` = 3 on the
seeded windows of the table below, which ``model/coherence_figures.py``
prints. It runs seeds 0 to 199 at W = 16, 0 to 59 at W = 32, 0 to 29 at
W = 64, 0 to 14 at W = 128 and 0 to 9 at W = 1024 for each signal, with
skews drawn at random within 1/4 sample for the I/Q kinds and 4 samples for
the X/Y kind. Every signal but the balanced ones passes a random Jones
matrix, and the noise is relative to the signal in each tributary. A partly
polarized signal adds a polarized field with the given share of the power
to independent circular X and Y fields. A window counts as wrong when its
skew is more than 256 units from the injected one. Each cell gives the
windows that pass the test at LIMIT = 1536, those of them with a wrong
slope, and the windows run, summed over XIQ and YIQ in the I/Q rows. The
figures were taken with the weight floor of section 2.5 and, from release
1.2, with the count of section 2.9.1. The count changes no cell of the
table, because every window of these signals has 157 terms or more in each
statistic.

.. list-table::
   :header-rows: 1
   :widths: 30 6 12 10 10 10 10 10

   * - Signal
     - Stat
     - R / S0
     - W = 16
     - W = 32
     - W = 64
     - W = 128
     - W = 1024
   * - Polarized, I/Q correlation 0.9, noise 0.05
     - I/Q
     - 76 to 4231
     - 294/0/400
     - 96/0/120
     - 57/0/60
     - 28/0/30
     - 19/0/20
   * -
     - XY
     - 20 to 993
     - 200/0/200
     - 60/0/60
     - 30/0/30
     - 15/0/15
     - 10/0/10
   * - Polarized, I/Q correlation 0.9, noise 0.2
     - I/Q
     - 94 to 4435
     - 215/0/400
     - 81/0/120
     - 54/0/60
     - 26/0/30
     - 19/0/20
   * -
     - XY
     - 54 to 3840
     - 192/0/200
     - 58/0/60
     - 30/0/30
     - 13/0/15
     - 10/0/10
   * - Balanced (circular, independent X and Y)
     - all
     - 3482 to 4700
     - 0/0/600
     - 0/0/180
     - 0/0/90
     - 0/0/45
     - 0/0/30
   * - Balanced, carrier offset 20 bins
     - I/Q
     - 980 to 3780
     - 0/0/400
     - 0/0/120
     - 0/0/60
     - 0/0/30
     - 20/20/20
   * -
     - XY
     - 3551 to 4599
     - 0/0/200
     - 0/0/60
     - 0/0/30
     - 0/0/15
     - 0/0/10
   * - Partly polarized, circular, polarized share 0.75
     - XY
     - 126 to 3766
     - 144/0/200
     - 54/0/60
     - 30/0/30
     - 12/0/15
     - 10/0/10
   * - Partly polarized, share 0.5
     - XY
     - 242 to 4154
     - 0/0/200
     - 21/0/60
     - 25/0/30
     - 11/0/15
     - 10/0/10
   * - Partly polarized, share 0.25
     - XY
     - 538 to 4411
     - 0/0/200
     - 0/0/60
     - 0/0/30
     - 0/0/15
     - 9/0/10
   * - Polarized, circular, carrier offset 40 bins
     - I/Q
     - 532 to 3838
     - 0/0/400
     - 0/0/120
     - 2/2/60
     - 27/27/30
     - 20/19/20
   * - Polarized, circular, carrier offset 80 bins
     - I/Q
     - 322 to 3707
     - 0/0/400
     - 26/25/120
     - 60/60/60
     - 28/28/30
     - 20/16/20
   * - Polarized, circular, band on one side of the carrier
     - I/Q
     - 16 to 1939
     - 400/3/400
     - 120/2/120
     - 60/0/60
     - 29/1/30
     - 20/0/20

The I/Q statistics of every circular signal without a carrier offset (the
balanced and partly polarized rows) lie between 3379 and 4700, and the XY
statistic of every carrier row passes in every window with no wrong slope.
At the 2560 first proposed, 345 of the 400 polarized I/Q windows at W = 16
pass with 4 wrong, 397 of the 400 I/Q windows with a carrier offset of
80 bins pass with 384 wrong, and 107 of the XY windows with a share of 0.5
pass with 24 wrong. At 1536 no window of the polarized, balanced and partly
polarized rows passes with a wrong slope.

A wrong slope can move the delay words a long way. At the reset GAIN (0x33)
the step of each statistic is its skew shifted right by 4 bits, so it
reaches 32768 / 16 = 2048 units, and each word adds the step of an I/Q
statistic and that of the X/Y statistic (section 2.11). One window can
therefore take a word from 0 to either end of its range. The limit is kept
well below the lowest balanced figure for that reason, at the cost of
rejecting weaker statistics at short windows.

A carrier offset on a spectrum that is symmetric over most of its band (the
model's spectrum of section 2.8, flat to 150 bins) leaves the pairs near the
carrier without I/Q signal. Their random phases break the unwrapping of the
I/Q statistics and give wrong slopes, while R / S0 falls with the window
length. The test rejects these windows at W = 16, but it passes most of
them from W = 64 on at any LIMIT that keeps the polarized rows. Balanced
traffic with a carrier offset of 20 bins fails the test up to W = 128, and
at W = 1024 its I/Q statistics read R / S0 of 980 to 1173 and pass in all
20 windows, every one with a wrong slope. The largest of those slopes is
19,867 units from the injected skew and gives a step of 1,244 units at the
reset GAIN. The I/Q loops must therefore stay disabled on such traffic
(section 2.10).

On the band at one side of the carrier the test passes 3 wrong I/Q windows
of 400 at W = 16, 2 of 120 at W = 32 and 1 of 30 at W = 128 (seed 7, XIQ
1,623 units off at R / S0 = 536). In each the I/Q statistic is weak, so its
exponent is small and out-of-band pairs keep weights above 32 with random
phases. The floor of section 2.5 is a fixed weight and does not remove
them, and the light noisy pairs walk the unwrapped phase by whole turns
while adding little to R.

2.9.1 Count of terms
~~~~~~~~~~~~~~~~~~~~

R needs enough terms to judge a phase. With two weighted pairs R is 0
whatever their phases, and with three it holds one term. In release 1.1 a
signal of three narrow-band tones in random bins from 1 to 255 (circular,
polarized, random Jones matrix) passed the XY test at W = 16 in 155 of 200
windows, 34 of them with a wrong slope of up to 6,461 units off. Once
software sets CTRL.LOOP, such a window steps the delay words by up to 2,048
units at the reset gains.

Release 1.2 therefore counts, for each statistic, the weighted pairs from
the third on, which are exactly the pairs that add a term to R. The count is
cleared by the first pair of each statistic and advanced by each pair that
adds a term, both at one pipeline stage, so that no term is lost when pairs
0 to 2 are weighted. Its result is held from the statistic's last pair until
the solver forms INCOHERENT, about 70 cycles later, while the next statistic
is already being counted, so every statistic is judged on its own terms. A
count of 4 bits and an overflow flag decide whether T = 16 terms were
reached.

The count marks only a statistic that would otherwise give a slope. A
statistic below FLOOR keeps NOSLOPE alone, so that a weak statistic still
reads apart from an incoherent one. An all-zero tap (S0 = 0) and a single
tone (D = 0) read NOSLOPE without INCOHERENT, as in release 1.1. A LIMIT of
8192 or more turns the count off with the comparison of R. The directed
testbench cases of the solver that need slopes from 2 to 10 weighted pairs
run with it off for that reason.

T was chosen with the reference model (``model/coherence_figures.py
--sparse``) on two kinds of sparse signal, each circular and polarized
with a random Jones matrix. A tone signal has K single bins at random from
1 to 255, and a narrow band has B adjacent bins at a random place. Each
signal ran seeds 0 to 199 at W = 16, with skews drawn as for the table
above. The table below gives, for each signal and the stated statistic, the
fewest and most terms of a window, then the windows that pass at the reset
LIMIT and those of them with a wrong slope, first for the comparison of R
alone (release 1.1) and then with the count (release 1.2), and the largest
error among the wrong ones.

==========  ====  =======  ==============  =============  ===========  =============
Signal      Stat  Terms    R alone         Largest error  With count   Largest error
==========  ====  =======  ==============  =============  ===========  =============
K = 3       XY    1        155/34          6461           0/0          0
K = 4       XY    2        127/19          4628           0/0          0
K = 6       XY    4        126/11          3321           0/0          0
K = 8       XY    6        129/5           3007           0/0          0
K = 12      XY    10       151/1           2477           0/0          0
K = 16      XY    14       180/1           2655           0/0          0
K = 17      XY    15       183/1           2676           0/0          0
K = 18      XY    16       189/1           2722           189/1        2722
K = 19      XY    16 - 17  187/0           0              187/0        0
K = 20      XY    18       193/0           0              193/0        0
B = 4       YIQ   2        198/173         32970          0/0          0
B = 8       XIQ   6        198/99          15520          0/0          0
B = 16      YIQ   14       197/26          2537           0/0          0
B = 17      YIQ   15       197/26          2580           0/0          0
B = 18      YIQ   16       197/19          1997           197/19       1997
B = 20      YIQ   17 - 18  197/12          1867           197/12       1867
B = 32      YIQ   29 - 30  197/6           539            197/6        539
B = 48      YIQ   45 - 46  198/2           628            198/2        628
B = 64      YIQ   61 - 62  198/0           0              198/0        0
==========  ====  =======  ==============  =============  ===========  =============

The tone rows give the XY statistic, which passes most often with a wrong
slope. Their I/Q statistics pass with at most 4 wrong windows of 200, all
at 6 terms or fewer. From K = 19 no tone window of any statistic passed
with a wrong slope, and with K = 18 one XY window of 189 did, at 16 terms.
T = 16 removes every other wrong tone slope, and it needs no more than the
4-bit count. The narrow-band rows give the statistic with the most wrong
windows. Every narrow-band statistic with 15 terms or fewer reads
INCOHERENT. A wider band keeps a few wrong slopes, because its phase does
follow a line (R / S0 stays small) and the error is the spread of a slope
over a short band, which the floating-point fit of the same window shares.
That spread falls with the band width, and no count that a few bits hold
would remove it. Bands of a few tens of bins remain outside what the test
protects.

The count changes no window of the coherence table above, whose fewest
terms are 157 (band on one side of the carrier) and 191 or more in every
other signal. A run of ``model/coherence_figures.py -j 4`` (5 min 15 s on
four processes, against 1 min 25 s for the ``--sparse`` table above) lists
every window that the comparison of R alone passes and the count marks
INCOHERENT. All 869 of them are tone windows, all with one term. The table
below counts them by statistic and window length, together with those of
them that had a wrong slope.

======  ================  ================  ================  =====================
W       XIQ               YIQ               XY                Largest XY error
======  ================  ================  ================  =====================
16      200 (3 wrong)     199 (1 wrong)     155 (34 wrong)    6461
32      60                60 (2 wrong)      49 (11 wrong)     4760
64      30                30                21 (3 wrong)      7425
128     15                15                9 (2 wrong)       2939
1024    10                10                6 (1 wrong)       4479
======  ================  ================  ================  =====================

The windows run were 200, 60, 30, 15 and 10 at W = 16 to 1024, for each
statistic. Every one of these windows now reads INCOHERENT and NOSLOPE and
leaves the delay words as they were.

2.9.2 Release 1.2 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 differs from release 1.1 only in the count of section 2.9.1.
No register, field, reset value or port changes. The outcome of a
statistic in each release is given below.

=========================================================  ===================  ===================
Statistic                                                  Release 1.1          Release 1.2
=========================================================  ===================  ===================
R > LIMIT x S0, LIMIT below 8192                           INCOHERENT, NOSLOPE  INCOHERENT, NOSLOPE
R passes, S0 >= FLOOR, D != 0, fewer than 16 terms         slope                INCOHERENT, NOSLOPE
R passes, S0 >= FLOOR, D != 0, 16 terms or more            slope                slope
R passes, S0 < FLOOR or D = 0                              NOSLOPE              NOSLOPE
LIMIT of 8192 or more, S0 >= FLOOR, D != 0                 slope                slope
=========================================================  ===================  ===================

A statistic that turns INCOHERENT under the count reads a skew of 0 and
adds no loop increment, as any INCOHERENT statistic does. Software sees
only STATUS.INCOHERENT, and cannot tell whether R or the count set it.

2.10 Signal conditions
======================

Each statistic is the mean of a second-order product of one bin pair, so it
carries a skew only where the signal gives that product a mean other than 0.
On a balanced dual-polarization signal, with X and Y independent, circular
and of equal power, and I and Q independent with a symmetric spectrum, the
means are E[X(k) Y*(k)] = 0 and E[XI XQ*] = j (P(k) - P(512 - k)) = 0 for
every rotation of the polarization, where P is the power spectrum. No
second-order statistic of one bin pair carries a skew on such a signal.

The requirement of a Stokes-space statistic for the X/Y skew that does not
change under polarization rotation is therefore met only in the sense of
section 2.2. The slope of SXY does not change under a rotation of a signal
that has a polarized component, and SXY carries the X/Y skew through that
component or through polarization-dependent loss. XIQ and YIQ carry their
skews through spectral asymmetry, such as a carrier offset, or through a
correlation of I and Q. On a balanced signal every statistic is INCOHERENT
(section 2.9), its loop increment is 0 and the delay words keep their
values.

The strength of a statistic is given by its band coherence, taken over the
pairs p of its band.

::

   G = sum over p of |E[a b*]|  /  sum over p of sqrt(E|a|^2 E|b|^2)

   (a, b) = (XI, XQ) for XIQ, (YI, YQ) for YIQ, (X(k), Y(k)) for SXY

With circular I and Q, G of XIQ is ``sum |P(k) - P(512 - k)| / sum (P(k) +
P(512 - k))``, which a carrier offset raises. For a polarization whose I and
Q have a correlation rho it is the magnitude of rho. For SXY it is the degree of
polarization when the state lies midway between the X and Y axes, and it
falls to 0 when the state lies on either axis. On the model's spectrum (flat
to 150 bins, section 2.8) a carrier offset of 20 bins gives G = 0.10, one of
40 bins G = 0.20 and one of 80 bins G = 0.32. A band that lies on one side
of the carrier (the model's narrow spectrum, flat to 50 bins, at an offset
of 110 bins) gives G near 1. The loops act under the conditions below, read
from the windows of section 2.9 at the reset LIMIT and grouped by G.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Statistic
     - W
     - Acts
     - Gives NOSLOPE
   * - XIQ, YIQ
     - 16
     - G >= 0.6 in 904 of 922 windows
     - every window with G < 0.5
   * - XIQ, YIQ
     - 64
     - G >= 0.4 in every window
     - every window with G < 0.1
   * - XIQ, YIQ
     - 1024
     - G >= 0.1 in every window
     - every window with G < 0.1
   * - SXY
     - 16
     - G >= 0.6 in 1133 of 1141 windows
     - every window with G < 0.5
   * - SXY
     - 64
     - G >= 0.4 in every window
     - every window with G < 0.3
   * - SXY
     - 1024
     - G >= 0.1 in every window
     - every window with G < 0.1

Between the two columns a statistic gives a slope in some windows and
NOSLOPE in others. A longer window lowers R / S0 of a coherent statistic and
leaves that of a balanced signal near 4096, so it widens the range in which
a loop acts. The 3 I/Q windows at W = 16 that act with a wrong slope all
come from the band at one side of the carrier, and no XY window acts with a
wrong slope. At W = 64 and more the I/Q statistics with G from 0.1 to 0.4,
which are the carrier offsets on a spectrum with a symmetric core, pass the
test with wrong slopes. At W = 1024 all 70 such windows pass and 55 of them
are wrong (section 2.9). An I/Q loop that acts at a long window therefore
does not show that its statistic is coherent. The I/Q loops are reliable
only where G is 0.6 or more, or where the I/Q signal covers the whole band
that carries power, and even the band at one side of the carrier passed 6
wrong I/Q windows of 630 (section 2.9).

LOOPEN therefore resets to 0x4, the XY loop alone. Firmware sets bits 0 and
1 only for traffic whose I/Q statistics have G of 0.6 or more, such as a
band at one side of the carrier or correlated I and Q, and it cannot check
that condition from the registers, because R and S0 cannot be read.

On the band at one side of the carrier the out-of-band pairs of the I/Q
statistics truncate to words of one unit. Before the weight floor of
section 2.5 their weights of 14 walked the unwrapped phase and biased the
I/Q slopes. At W = 64 and zero skew (three seeds each, ``coherence_figures.py
--bias``) the floor takes that bias from +46 to +116 units to -5 to +3 at
+110 bins, and from -37 to -17 units to -4 to +3 at -110 bins. The XY slope
reads -8 to +18 units either way. The model's test of the loops on that
signal holds the residual skew to 16 units after eight windows, against 48
on a correlated signal. On a balanced signal the model's test holds every
delay word to exactly its value before the balanced windows (60 windows of
W = 16 at the reset gains, with every loop enabled). The accuracy figures of
section 2.8 rest on a signal with a band coherence of about 1 for every
statistic.

2.11 Loop filter
================

Once per completed fit the loop filter updates the four delay words from the
three skews. The gains are kiq = GAIN[2:0] and kxy = GAIN[6:4], latched when
the window arms, and each step is an arithmetic shift. The loop of
statistic s is enabled by LOOPEN[s], also latched at the arm, and a disabled
loop gives a step of 0.

::

   ax  = LOOPEN[0] ? skew_xiq >>> (kiq + 1) : 0
   ay  = LOOPEN[1] ? skew_yiq >>> (kiq + 1) : 0
   axy = LOOPEN[2] ? skew_xy  >>> (kxy + 1) : 0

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
skew when a larger word delays its tributary further. CTRL.LOOP is the
master enable. If the latched CTRL.LOOP is 0 the words keep their values
whatever LOOPEN holds. The SKEW registers show the slopes whatever LOOPEN
and CTRL.LOOP hold. The strobe ``dly_valid`` follows
every completed fit, whether the words change or not.

2.12 Formats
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
Roughness sum R           33-bit unsigned, exact
LIMIT x S0                34-bit unsigned, exact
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
accumulated. The window settings (WINDOW, GAIN, FLOOR, COHERE, LOOPEN and
CTRL.LOOP) follow
the register file in every cycle of IDLE and ARMED, and from the arming beat
on they hold the values that the register file had in that beat's cycle,
for the whole window and its fit. WINDOW is taken as 16 below 16 and as
1024 above 1024. A later write takes effect at the next arm, which keeps a
shorter window written in mid-window from being missed by the frame count.

In ACCUM every frame must be exactly 64 valid beats. The window ends after the
64th beat of frame W-1, and the controller moves to DRAIN. DRAIN waits until
the last write has left the lane pipeline. The controller follows every
taken beat through the seven lane stages after the pin register, and it
gives the fit its start with edge 8 of the last beat (section 2.3), which is
the edge that writes the last word. FIT then reads the accumulators, solves
the three slopes and updates the delay words. The cycle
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

With three lanes, lanes 0 and 1 take each of the 256 bin pairs once in each
two-frame sweep (128 valid beats), and lane 2 takes groups 0 and 2 a second
time. A window costs W x 64 valid beats of accumulation plus the readout
and fit, during which the tap is ignored. The testbench measures the readout
and fit as ``fit_cycles`` (interface document, section 3), from the capture
of the window's last beat at the pins to ``dly_valid``, and the limit is 960
cycles. The table below splits the measured figure into its parts.

=======================================================  ===========
Part                                                     Cycles
=======================================================  ===========
Last beat at the pins to the fit's start (last write)    8
Readout, one pair a cycle, 3 x 256 pairs                 768
SRAM read and fit pipeline after the last pair, strobe   47
Solver of statistic 2                                    61
Loop filter                                              5
Total, measured                                          889
=======================================================  ===========

From the fit's start to ``dly_valid`` the fit takes 881 cycles. The total was
measured by the workload run of the top-level testbench (``+test=workload``)
in sign-off run S4, at three lanes, on the RTL as frozen again at commit
3c06f63 with the coherence test of section 2.9. Every window of that run took
889 cycles, as in sign-off run S3 before the test was added, so the test
adds no cycle. The total leaves 71 cycles of margin below the limit. With
this pipeline the solver could therefore take at most 132 cycles before the
limit is reached, which is less than the 150 cycles of section 2.8.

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
and 3 (section 2.4 gives the guard bit).

The block was first sized at two lanes and 52,000 cells, with ``LANES`` to
be set to the value whose trial synthesis comes nearest to that count.
Trial synthesis of one RTL at each value gave the netlists below (run record
"Synthesis at one, two and three lanes", section 2). The cell counts include
the SRAMs, and the areas are those of the synthesized netlists.

=====  ======  =========  ==============================  ===============
LANES  Cells   Registers  Standard-cell area (um2)        SRAM area (um2)
=====  ======  =========  ==============================  ===============
1      21,167  4,676      3,193                           826
2      29,396  6,506      4,442                           1,651
3      35,859  8,176      5,504                           2,477
=====  ======  =========  ==============================  ===============

Three lanes come nearest to 52,000 cells, so ``LANES`` is 3. The block
therefore holds nine SRAM macros instead of the six that the requirements
name for two lanes. The requirements accept nine macros with three lanes.
The third lane adds a third SRAM column to the floorplan, three SRAM clock
leaves and a third of the SRAM power to the static IR drop (24.6 mW of
73.7 mW in sign-off run S4, section 9), and it needs the pair adder and the
guard bit of section 2.4.

The lanes were then pipelined for layout margin (receive registers, the
two-stage Booth products and the two-cycle add of section 2.3), and the fit
engine was reworked for timing. The netlist of the RTL as first frozen at
commit af65fd0 (N4 in the run table "Runs", section 2) has 48,622 cells with
13,667 registers, as sign-off run S3 counts them. The RTL was reopened once
for the coherence test, the LOOPEN register and the weight floor (sections
2.5 and 2.9) and frozen again at commit 3c06f63. Its netlist has 50,855 cells
with 14,110 registers, as sign-off run S4 counts them. After scan, the clock
tree, timing repair, routing and the ECO stage, the layout of S4 holds 57,773
standard cells besides the nine SRAMs, without taps and fillers, which is 11%
above the planned 52,000 (55,839 in S3). The layout of sign-off run S5, on
the same netlist, holds 58,611, of which 495 are spare cells (section 6.5).

-----------
6 Floorplan
-----------

6.1 Outline
===========

The outline is a rectangle 1.6 times as tall as it is wide, sized for 53%
starting utilization. Starting utilization is the area of the standard cells
of the synthesized netlist plus the area of the nine SRAMs, over the core
area, as the floorplan holds them before any cell is added. It leaves out
the tap cells, which the floorplan adds, and every cell that later stages
add (port and repair buffers, the clock tree, scan output gates, spare cells
and fillers). With a core margin m of 1.08 um
and the aspect ratio a = 1.6, the die width W solves

::

   (W - 2m) (a W - 2m) = (cell area + SRAM area) / 0.53

and is rounded to the site width (0.054 um). The width is then raised by
whole sites until the east SRAM column closes the core's east edge
(section 6.3), and the die height a W is rounded to the row height
(0.270 um). Each macro is 8.36 um by 33.6 um (281 um2), so nine take
2,528 um2. The outline was sized this way at the first RTL freeze (commit
af65fd0, run S3) and is held fixed from then on. The cells of the loop
protection (sections 2.5 and 2.9) therefore raise the starting utilization
instead of the outline. The table below gives the outline of sign-off run S3
and of sign-off run S4, which took the RTL as frozen again at commit 3c06f63.

=================================  =========================  =========================
Figure                             Run S3                     Run S4
=================================  =========================  =========================
Die                                111.942 x 179.010 um,      111.942 x 179.010 um,
                                   20,039 um2                 20,039 um2
Core                               109.782 x 176.850 um,      109.782 x 176.850 um,
                                   19,415 um2                 19,415 um2
Cells and SRAMs at the floorplan   7,754 + 2,528 um2, 53.0%   8,037 + 2,528 um2, 54.4%
                                   of the core                of the core
The same with the tap cells        10,387 um2, 53.5%          10,669 um2, 55.0%
Cells and SRAMs after routing      11,965 um2, 62%            12,258 um2, 63%
SRAM stack                         y = 12.96 to 113.76 um     y = 12.96 to 113.76 um
North band above the stack         64.2 um, 36% of the        64.2 um, 36% of the
                                   core's height              core's height
=================================  =========================  =========================

Sign-off run S5 (release 1.1) has the floorplan of S4. After routing its
cells and SRAMs take 12,267 um2 (63%), the spare cells included.

The starting utilization of run S4 lies 1.4 points above the 53% that the
outline was sized for. The project's floorplan check judged the figure with
the tap cells against 53% within 2 points up to run S4, where it read
54.95%, although the outline was sized without them. It now judges the
starting utilization as defined above, 54.4%, against 53% within 2 points,
and reports the figure with the tap cells beside it.

6.2 Regions
===========

Every SRAM column is placed R0, with its pins facing west into its own lane
region, so each lane's logic lies between the tap and the lane's SRAM
pins. The regions are the same in runs S3 and S4, and they are listed below
from west to east, followed by the bands above and below the SRAM stack.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region (x in um)
     - Contents
   * - Tap strip, 1.08 to 7.08
     - tap pin registers beside their pins, slots interleaved along the edge
   * - Lane 0, 7.08 to 33.21
     - receive registers, separation, products and accumulator add of lane 0
   * - SRAM column, 33.21 to 41.57
     - the three SRAMs of lane 0
   * - Lane 2, 41.57 to 67.77
     - lane 2, beside lane 0, since the fit adds the words of the two
   * - SRAM column, 67.77 to 76.13
     - the three SRAMs of lane 2
   * - Lane 1, 76.13 to 102.47
     - lane 1
   * - SRAM column, 102.47 to 110.83
     - the three SRAMs of lane 1, closing the core's east edge
   * - North band, above the stack
     - fit engine, solver and loop filter, with the ``dly_*`` pins at its
       east end
   * - Below the stack
     - window control, register file, synchronizers, and the south-edge pins

The lane regions are about 26 um wide. In run S4 each holds about 8,030
cells of 1,250 um2 (about 7,800 cells of 1,245 um2 in S3), which fills it to
about 45%. A gate belongs to a lane when the registers of that lane alone
reach it. The regions steer global placement only and are removed before
legalization, so that the clock tree and the repair can place buffers among
the lanes' registers (run record "Clock tree
and SRAM clock leaves, L3-07 to L3-09", section 3). The north band was
widened from 28% to 36% of the core's height to give the fit engine room
(run record "Lane regions and the fit band, L3-01 to L3-06", section 3).

The tap data of lane 2 cross lane 0's column, and those of lane 1 cross two
columns. The macros block M1 to M4 only, so these wires run on M5 to M7, and
each has a whole cycle from the slot select register in the tap to the
lane's receive register.

6.3 SRAM columns
================

Columns that face east (MY, or R180 raised by half an M4 pitch) were tried
first, with the pins of lane 2 back to back with lane 0's. The router could
not reach their pins. It left 2,826 spacing faults on M4 at the inner side
of the east-facing pins, where the M4 pads of its vias came too near the
macro's M4 supply rails, while the west-facing pins had none. With every
column at R0 the detailed route ended with no violation (run record "SRAM
orientation and pin grid, L3-09 to L3-12", sections 1 to 3).

Each column keeps the rules below.

- The three macros of a column stand in one stack whose base lies on a
  2.16 um grid, which keeps every SRAM pin on an M4 track.
- The pin edge lies on a 0.144 um grid (the common pitch of the M3 and M5
  tracks) at the phase that leaves an M3 track 9 nm outside the pins.
- Rows stop 1.08 um from each macro edge, for pin access.
- A strip 5.4 um wide beside each pin edge is held to 50% placement density
  for the read registers and the hold buffers of the SRAM inputs.
- The east column stands as near to the core's east edge as the pin grid
  allows, and the sliver of rows left there must be narrower than one site
  (0.028 um in runs S3 and S4).

The signal pins of the macro all lie on its west edge, on M4, and signals
cross the macros on M5 to M7.

6.4 Pins
========

The pins are placed by edge as listed below, each on a routing track of its
layer.

=====  =====  =====  ==================================================================
Edge   Pins   Layer  Placement
=====  =====  =====  ==================================================================
West   324    M4     ``tap_*`` along the height of the SRAM stack, bus by bus with the
                     four slots of each bit adjacent, ``tap_valid``,
                     ``tap_frame_start`` and ``tap_grp`` at the middle
East   49     M4     ``dly_*`` along the north band, beside the loop filter
South  118    M5     ``clk``, ``rst_n`` and ``scan_en`` at the middle, the APB pins
                     from 4% of the width, each scan pair under its chain's strip
=====  =====  =====  ==================================================================

The west pins take 100.8 um at a pitch of 0.311 um, against a minimum of
0.288 um, so the west edge could take about 26 more pins beside the stack.

6.5 Spare cells
===============

The layout holds clusters of spare cells, so that a small fix after tape-out
can be made in the metal and via layers alone, without new placement. Each
cluster holds the cells below, from which one cluster can build a small
change of state, such as a flag with its set and clear or a two-bit counter.
All are RVT cells of the flow's cell set, the flavour of the block's flops.
The scan flop is placed by hand, as the scan swap places the block's flops.

=========  =====  =========================  ================================
Cell       Count  Inputs held at             Use in a fix
=========  =====  =========================  ================================
SDFHx1     3      D, SI and SE low           state bits
NAND2x1    2      high                       logic, or an inverter
NOR2x1     2      low                        logic, or an inverter
INVx1      2      low                        inversion
BUFx2      1      low                        drive of a longer wire
AOI22x1    1      low                        with an inverter, a 2:1 mux
OAI21x1    1      A1 and A2 low, B high      logic
XOR2x1     1      low                        compare, toggle
TIELOx1    1                                 holds the low inputs
TIEHIx1    1                                 holds the high inputs
=========  =====  =========================  ================================

Every input is held by a tie cell of its own cluster at its non-controlling
level, so a fix that takes one input of a gate leaves the gate passing it (a
NAND2 or NOR2 with one input taken is an inverter). Outputs are left open. A
cluster of 15 cells takes 2.13 um2. The gates, the tie cells and their nets
are dont_touch. The flops are left free, because a dont_touch flop stops the
clock tree builder.

6.5.1 Distance to a cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix runs from a register to a cluster and back to a register, so it adds
two wires of up to the distance L and its spare gates to a path that was
timed without them. The two wires may take one tenth of the 889 ps cycle at
the slow corner, 88.9 ps, or 44.4 ps each. Each wire is taken as driven by
an X1 gate and loaded by one gate input, and as M2 over its whole length,
since M2 has the higher resistance and capacitance of the two layers that a
short fix uses. The figures come from the kit's SS Liberty files (0.63 V,
100 C), the sign-off extraction's resistance and the platform's
capacitance (section 8).

==============================================================  ===================
Figure                                                          Value
==============================================================  ===================
Drive R of NAND2x1, rise delay per load between 23.04 and       6.38 kohm
46.08 fF at 40 ps input slew (NOR2x1, INVx1 and XOR2x1 alike)
Input capacitance C of NAND2x1                                  0.92 fF
M2 wire r and c (M3: 31.3 ohm/um, 0.154 fF/um)                  29.7 ohm/um,
                                                                0.1845 fF/um
==============================================================  ===================

With the distributed wire in its Elmore form, one wire of L um takes

::

   t(L) = R (c L + C) + r c L^2 / 2
        = 6.38 (0.1845 L + 0.92) + 0.0297 x 0.1845 L^2 / 2
        = 5.87 + 1.177 L + 0.00274 L^2   ps

   t(L) = 44.4 ps  gives  L = 30.6 um

The limit is set at 29 um, which also holds with the platform's higher M2
resistance of 46.2 ohm/um (29.6 um). Every register must therefore lie
within 29 um of the farthest cell of its
nearest cluster, measured as the Manhattan distance between cell centres. A
fix that adds one spare gate (27 ps for a NAND2x1 at SS with a small load)
and two such wires adds about 116 ps to its path. In the routed layout of
trial SP1, 98% of the register data pins keep more than that of setup slack
at SS (95% keep more than 176 ps), which leaves room for routes longer than
the Manhattan distance. A path with less slack needs a fix that replaces one
of its own gates.

6.5.2 Layout of the clusters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clusters are laid out after the final global placement, from the lane
regions, the tap strip, the fit band and the APB pins found in the database.
Each region is cut into a grid of equal cells with a cluster at the centre
of each, such that every point of the region lies within 25 um of a centre.
The 4 um below the limit are kept for legalization and for the extent of a
cluster, whose cells stand in two rows. Registers that global placement put
beyond that reach get clusters of their own. The clusters of sign-off run
S5, the same as those of trial SP1, are listed below by region.

==================================================  ========  ==========
Region                                              Clusters  Clock
==================================================  ========  ==========
Lane 0, lane 1 and lane 2                           5 each    ``clk``
Tap strip                                           3         ``clk``
Fit band                                            12        ``clk``
Beside the APB pins on the south edge               1         ``apb_pclk``
South edge below the SRAM columns, added for reach  2         ``clk``
==================================================  ========  ==========

The 33 clusters hold 495 cells of 70.25 um2, which is 0.84% of the 58,611
standard cells of the final layout of S5 and 0.72% of their area of
9,739 um2. The largest distance from a register to the farthest cell of its
nearest cluster is 26.43 um after placement in S5 (26.27 um in SP1, and
26.51 um in SP1's final layout). The project's floorplan check holds the
placed layout to the 29 um,
to the cells of each cluster and to their ties. In SP1 every stage from
placement to the final database kept all 495 spare cells with their masters,
ties and open outputs. The legalization after the clock tree moved 70 of them
by at most 3.9 um.

6.5.3 Clock and scan of a spare flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops join the ungated clock net before the tree is built, so the
tree builder balances them as sinks. In SP1 each one sits on a leaf net of
the ``clk`` tree, behind no clock gate, and the flops of the APB cluster on
the ``apb_pclk`` tree. A fix that uses a spare flop therefore needs no clock
wiring, only its D and its output.

The chains are stitched before the final placement, so the spare flops are
on no chain, with SI and SE held low. A spare flop used in a fix is then
neither loaded nor observed in scan test, and faults that only it captures
go untested. The fix can stitch it in with metal alone. One chain is cut
between two of its flops near the cluster, the spare flop is put between
them (QN to SI, as the chains run), and its SE is moved from the tie cell to
the ``scan_en`` net. That chain then grows by one flop and one inversion, so
its length in the chain report and the scan patterns are written again.

The spare cells move the clock tree like any change of the placement. The
register skew at the slow corner was 12.8 ps without spares and 20.5 ps in
SP1, 0.5 ps above the 20 ps that the tree is built for (section 7.6). Trials
with 2 or 1 flops a cluster gave 22.8 and 21.8 ps, spare flops off the
clock gave 17.8 ps, and clusters with no flop at all 22.2 ps. The skew
therefore follows the placement rather than the spare sinks, and it lies, as
before, between the early fit engine branch and the late tap slots.

6.5.4 ECO 1
~~~~~~~~~~~

Release 1.2 is the layout of release 1.1 with the count of terms of section
2.9.1 made in the metal and via layers M1 to M7 and V1 to V6, with spare
cells alone. No cell is added, removed or moved, and the grid layers V7, M8,
V8 and M9 keep their shapes. The count and its held result take 6 spare
flops and 29 spare gates (4 XOR2x1, 5 OAI21x1, 6 NAND2x1, 2 NOR2x1, 10
INVx1 and 2 AOI22x1) from seven clusters, five of the fit band, one of lane
0's region and the one beside the solver. The merge takes the place of the
solver's own comparison of R at the two gates that form NOSLOPE, INCOHERENT
and the zero skew, and the loop of the comparison keeps its register.

Each flop stores the complement of its RTL register's next state, so that
its QN, the only output of the flop, carries the register's value under
the register's name. The count runs one pipeline stage after the stage that
marks a term, from registered flags, because the next state of the term
flag arrives about 720 ps into the cycle at SS and left no room for the
count's carry chain across the clusters. The six flops joined scan chains
1, 2, 3 and 6 as section 6.5.3 describes, and section 7.5 gives the chains
of release 1.2.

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
flops behind a closed gate are reset too. Some units, the window control
among them, take the core reset through one more register, one ``clk`` cycle
later than the rest of the core, which keeps their load enables off the
reset net of the whole block. What each reset does at the ports, and its minimum length,
are given in the interface document, section 8.

The APB end clears its read-data register at the first ``apb_pclk`` edge at
which its synchronized reset is high, also when a read would have completed
at that edge, and ``apb_prdata`` is gated to 0 while that reset is high. The
register must be 0 from the second cycle of the reset on. With a reset of
the minimum length the gate alone would hide a register that missed its
clear, because the register also takes 0 at every later edge that completes
no read, so the testbench checks the register itself (section 7.4).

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
RTL. A gate passes the rising edge that ends a ``clk`` cycle only when its
enable is high in that cycle. The cycles in which each gate is open are
listed below. Every gate is also open in the core reset and in the cycle
after it, so that the flops behind it are reset.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Gate
     - Open in the cycles
   * - Lane l (``g_lane[l].u_icg``)
     - a beat taken by the window is in the tap's pin register or in one of
       the seven lane stages after it, or the fit is busy (from the cycle
       after its start to the cycle of ``dly_valid``), because the read
       register beside each macro is behind the lane gate
   * - Fit engine (``u_fit_icg``)
     - the cycle of the fit's start, and every cycle in which the fit is busy
   * - Slot s of the tap (``u_tap.g_slot[s].g_used.u_gate``)
     - the next state is ARMED and slot s is taken in phase 0, or the next
       state is ACCUM and slot s is taken in the phase of the beat now at
       the pins
   * - Register access (``u_regs.u_access_icg``)
     - the cycle in which the core end performs a register access
   * - Fit results (``u_regs.u_fit_icg``)
     - the cycle of ``dly_valid``

Every gate must be closed in all other cycles. The logic behind each gate
gives the same results with the gate held open, so no result at the ports
shows a gate that fails to close, and the rules below are checked on the
gated clocks themselves. In IDLE and ARMED, from 12 cycles after the last
window beat, fit or core reset, no lane or fit clock edge comes. In IDLE,
DRAIN and FIT no slot clock edge comes, and in ARMED none on a slot that
phase 0 does not take. A beat of a frame of phase p clocks no slot that
phase p does not take (slot 3 in phase 0 and slot 1 in phase 1, with three
lanes). The register access clock gives no edge while no transfer is in
flight on the APB port and no reset has ended in the last 150 ns, and the
fit-result clock gives none outside the cycle of ``dly_valid``.

The testbench checks these rules, the phase of the SRAM clock pins (section
2.3) and the read-data register of the APB end (section 7.2) with the
internal checks of ``tb/fse_checks.sv``, which are bound into it and reach
inside the RTL. The sign-off command runs the testbench at its ports alone,
so ``make bench-checks`` runs every testbench run with these checks in the
simulator.

7.5 Scan
========

The block has full scan in 16 chains, from ``scan_in[i]`` to ``scan_out[i]``.
Each chain holds flops of one clock only, so no lockup latch is needed.
Chains 0 to 14 hold the ``clk`` flops and chain 15 the ``apb_pclk`` flops.
The layout flow swaps every flop for its scan twin after the floorplan and
stitches the chains by location after a first global placement. Each
``clk`` chain runs north and back south through an upright strip of the die,
so both of its ends lie near its pins on the south edge. The last flop of
each chain drives ``scan_out`` through an AND gate with ``scan_en``, which
holds ``scan_out`` at 0 in ``func``. In the RTL ``scan_out`` is tied to 0 and
``scan_in`` has no load. In sign-off runs S4 and S5 the 14,110 flops form chains of
935 or 936 flops on ``clk`` and one of 76 flops on ``apb_pclk``. The spare
flops of section 6.5 are on no chain. In release 1.2 the six spare flops of
ECO 1 joined chains 1, 2, 3 and 6 (section 6.5.4), which then hold 937,
938, 937 and 937 flops, 14,116 flops in all.

7.6 Clock tree
==============

The ``clk`` and ``apb_pclk`` trees are built from the south-edge clock pins
in LVT buffers (BUFx4, BUFx6f, BUFx8 and BUFx12f, with a BUFx12f root), for
a skew of at most 20 ps at the register clock pins at the slow corner. The
constraints hold every pin of both trees (buffers, clock gates, delay cells
and the clock pins of registers and SRAMs) to 60 ps of slew at every corner
in both modes (``set_max_transition 60 -clock_path``), and the tree is built
to meet that at the slow corner. The port registers must lie within 30 ps of
the mean arrival of the registers.

The nine SRAMs take ``clk`` without a clock gate, and each has two clock
pins (read and write) of 25 fF each. Their pins are taken off the clock net
before the tree is built, so that the tree builder makes no macro tree of its
own. Each SRAM then gets a BUFx16f leaf buffer of its own, placed beside its
clock pins outside the halo and driving those two pins alone. The leaf hangs
on the nearest net of the ungated tree that arrives at least 30 ps before
the registers' mean, behind a chain of delay cells placed beside that net's
driver. The chain has at least one cell, so the tree net carries one small
input and none of the wire to the SRAM. Its last cell, a BUFx6f, drives the
wire to the leaf, which is up to about 100 um long, and BUFx2 cells ahead of
it are added until the SRAM pins arrive within half a cell's delay of the
mean. The layout of sign-off run S5 needed 2 to 8 cells a SRAM, 40 in all.
A BUFx2 on that wire and a BUFx12f leaf, as in release 1.0, gave up to
117 ps and 61 ps of slew at the slow corner (run record "Parasitics, clock
slew and tap hold, trials P1 to P6", section 2).

The project's clock report of the layout of S5 (``make clock-report``), on
extracted wires, gives the figures below in ``func``. Its slews hold in
``shift`` as well, where the same tree is timed at 100 MHz.

=======  =========================  ==========  ===============  ==========  ==============
Corner   clk insertion, min / mean  clk skew    apb_pclk         Largest     Port registers
         / max (ps)                 (ps)        insertion, mean  slew, any   from the mean
                                                (ps)             tree pin    (ps)
                                                                 (ps)
=======  =========================  ==========  ===============  ==========  ==============
Slow     281.7 / 290.2 / 303.3      21.6        146.9            53.8        +13.1
Typical  207.4 / 214.3 / 223.1      15.7        109.9            41.8        +8.8
Fast     164.6 / 171.5 / 178.4      13.8        88.4             38.3        +6.5
=======  =========================  ==========  ===============  ==========  ==============

Every one of the 15,445 tree pins of each mode and corner lies under 60 ps.
The largest slew at the slow corner is 53.8 ps, at a register of the solver
(``u_fit.u_solve.n_nonzero[4]``). The SRAM clock pins arrive between -5.7 and
+7.0 ps of the registers' mean at the slow corner, with slews of 37.8 to
38.8 ps, and between -5.3 and +4.8 ps at the fast corner.

The register skew at the slow corner is 21.6 ps, 1.6 ps above the 20 ps
that the tree is built for. No limit of this specification or of the
sign-off binds it, and the port registers stay within 13.1 ps of the mean.
The earliest registers are those of the fit engine and the latest those of
the tap slots, as in run E1 below. The spare flops (section 6.5) and the tap
inputs' buffers, which stand firm from placement on (section 8), move the
placement around the tap strip, and the skew follows the placement (run
record "Spare cells, trials SP0 to SP5").

The tree was rebuilt for skew in run E1, on the netlist of the first freeze,
which met the 20 ps at the slow corner with 0.1 ps to spare (19.9 ps). There
the earliest registers were those of the fit engine, whose branch leaves the
root through its own clock gate and spans the fit band with nets of up to
190 µm on M6 and M7. Routed, that branch arrived about 17 ps earlier than the
tree builder estimated, against 10 to 12 ps for the other branches, and the
latest registers were those of the tap slots (run record "Register clock
skew, from run S3 to run E1").

----------------
8 Timing budgets
----------------

Timing is closed for setup at SS, 0.63 V, 100 C with 27 ps setup uncertainty
and 5% OCV, and for hold at SS and FF with 8 ps hold uncertainty. The SRAM has
a typical view only and takes a 10% derate on its delays. SLVT cells are held
to 35% of the cells, and LVT is unrestricted. The budgets below follow from
the targets.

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
   * - ``scan_en`` to ``scan_out`` in ``shift``
     - 10 - 4.5 - 4.5 - 0.027 = 0.973 ns
     - the AND gate at each chain's end, fed from the ``scan_en`` net
   * - SRAM read to register
     - 218 ps + 10% = 240 ps, plus wire and setup, within 862 ps
     - register beside the macro pins, two-cycle add after it
   * - SRAM inputs
     - 50 ps setup at the macro, not derated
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
hold buffer is paid for out of the 284 ps setup budget at SS. No timing
exception covers the tap or the fit loops.

Each tap input has one buffer between its pin and its pin register, the
slowest hold buffer (HB4xp67), which no repair may change before the ECO
stage. From release 1.1 the buffer stands at least 12 um from its register,
and both cells are held firm from placement on, because every legalizer
pulled such a pair together again. In the Liberty at FF the buffer takes
about 4.2 ps more per fF of load, so the wire of about 2 fF adds some 8 ps
of hold at FF, for some 15 ps of setup at SS. Moving the pin registers'
clock one buffer level earlier was tried instead, and failed on the tree's
structure (run record "Parasitics, clock slew and tap hold, trials P1 to
P6", section 3). The ECO stage sizes a tap buffer down where its setup
falls short of the paths from elsewhere, as long as its hold stays at least
at that of the worst tap input before sizing, and checks that again after
routing the resized buffer's nets.

Every layout stage estimates and extracts with the sign-off's resistances.
Each routing layer takes the extraction rules' resistance at its minimum
width (M1 to M7: 31.3, 29.7, 31.3, 18.0, 19.0, 11.9 and 12.5 ohm/um), each
cut the value that the sign-off sets (V1 to V3 17.2 ohm, V4 and V5 11.8,
V6 and V7 8.2, V8 and V9 6.3), and the platform gives the capacitances.
Unrouted signal wires are estimated at the mean of M2 and M3, and clock
wires at M5's values.

In sign-off run S5, with extracted wires, the routed layout meets setup at
SS with 46.9 ps of slack in ``func``, on a tap input
(``tap_yk_i[30]``) through its buffer and wire. Hold at FF is met with
8.9 ps in ``func``, from ``apb_paddr[7]`` to its register, and with 5.2 ps in
``shift``, from ``scan_en`` to a scan enable pin in lane 2, and no tap input
limits it. The path from ``scan_en`` to ``scan_out`` meets its bound with
555.5 ps at SS. Every timing item of the sign-off passes in both modes at
every corner. SLVT cells make up 0.4% of the 58,611 cells.

Release 1.0 (sign-off run S4) met setup with 79.0 ps and hold with 3.4 ps,
both on tap inputs. Its stages estimated M1 to M4 as up to 2.2 times more
resistive than the sign-off extracts them, so the repairs left more setup
slack over, and its tap inputs had no wire to their pin registers. Sign-off
run S3, on the netlist of the first freeze, met setup with 36.2 ps and hold
with 7.2 ps (run record "Sign-off run S3", section 2.3). Every path through
an SRAM rests on its typical view and is an estimate.

8.1 Timing exceptions
=====================

The constraints hold seven path exceptions, each with its reason written
beside it. Six stand in the common constraints and bound the two reset pins
and the crossings between ``clk`` and ``apb_pclk`` in both modes. The
seventh removes ``scan_in`` from timing in ``func``. The case analysis that
holds ``scan_en`` at 0 in ``func`` sets a constant and is not a path
exception. The bounds are the shorter of the two periods, 0.889 ns in
``func`` (0.833 ns in the speed grade) and 10 ns in ``shift``.

The exceptions and the endpoints that each covers in the layout of release
1.2 are listed below, as counted by ``make exceptions-report``. The report
finds with the timer every path that an exception names, before any
exception is set, and counts the endpoint pins of those paths: register data
pins (D), scan inputs (SI), scan enables (SE) of registers and clock gates,
and output ports.

===  =====================================  =====  ========  =================================================  ====================================
No.  Exception                              Modes  func /    Endpoints covered                                  Reason
                                                   shift
===  =====================================  =====  ========  =================================================  ====================================
1    ``set_max_delay`` from ``rst_n`` and   both   4 / 4     D of the first flop of each reset synchronizer     The reset pins are asynchronous and
     ``apb_presetn``, ignoring clock                         (``u_core_rst``, ``u_core_rst_apb``,               only the wire to the first stage is
     latency                                                 ``u_apb_rst``, ``u_apb_rst_core``), 1 each         bounded.
2    ``set_false_path -hold`` from          both   4 / 4     the same 4 pins as No. 1                           A pin with no clock has no hold
     ``rst_n`` and ``apb_presetn``                                                                              check at the synchronizer.
3    ``set_max_delay`` from ``clk`` to      both   33 / 110  D of the APB read-data register ``u_apb.rdata``    The handshake holds the read data
     ``apb_pclk``, ignoring clock latency                    (32) and of the ``ack`` synchronizer (1). In       until the APB end has seen the
                                                             ``shift`` also SE of the 76 ``apb_pclk`` flops     ``ack`` toggle, so the path is only
                                                             and ``scan_out[15]``.                              bounded.
4    ``set_max_delay`` from ``apb_pclk``    both   91 /      D of the core end of the register handshake in     The handshake holds address and
     to ``clk``, ignoring clock latency            14,156    ``u_regs`` (configuration 57, read-data hold 32,   write data until the core end has
                                                             ``abort`` 1, ``req`` synchronizer 1). In           seen the ``req`` toggle, so the path
                                                             ``shift`` also SE of the 14,040 ``clk`` flops and  is only bounded.
                                                             10 clock gates and ``scan_out[0]`` to ``[14]``.
5    ``set_false_path -hold`` from ``clk``  both   33 / 110  the same pins as No. 3                             As No. 3, with no hold check.
     to ``apb_pclk``
6    ``set_false_path -hold`` from          both   91 /      the same pins as No. 4                             As No. 4, with no hold check.
     ``apb_pclk`` to ``clk``                       14,156
7    ``set_false_path`` from ``scan_in``    func   16 / 0    SI of the 16 chain heads (4 in each lane, 3 in     The SI arcs of the scan flop do not
                                                             the fit engine, 1 in ``u_apb``)                    depend on SE, and no data is taken
                                                                                                                from SI in ``func``.
===  =====================================  =====  ========  =================================================  ====================================

In ``shift`` the input delay of ``scan_en`` is given on both clocks (section
7.1), so its path to each SE pin and ``scan_out`` gate is launched once by
each clock. Exceptions 3 to 6 cover the launch by the far clock. The launch
by the register's own clock is timed at the 10 ns period with setup and hold
checks, so every SE pin keeps its own check.

No tap, fit-loop or SRAM endpoint is among those covered. The report counts
the pins below as protected, and fails when an exception covers one of
them, when it finds no exception or when it cannot load the layout.

- the data pins of every ``u_tap`` register and of the 322 registers that
  the tap inputs reach, and the ``tap_grp`` outputs
- the data pins of the 1,058 loop registers of the fit engine, which are the
  carry-save rows and conversion registers of the five regression sums and
  of the roughness sum, the state of the phase unwrapping, and the rows and
  delay words of the loop filter
- the SRAM input pins, and the data pins of the 576 read registers that the
  SRAM read data reaches

The SE pins of the same registers fall under exceptions 4 and 6 in
``shift``, through ``scan_en`` alone. These are 609 pins in ``u_tap`` (its
registers and slot clock gates), 1,058 in the fit loops and 576 at the SRAM
read registers, 2,243 in all. The report reads no parasitics, because the
paths that an exception names do not depend on the wires. Its runs on the
final layouts of sign-off run S7 (``make exceptions-report`` with
``EXC_DB`` set to each database) gave the figures below.

============================  =====  ===============  ===================  ======================
Layout                        Mode   Timed endpoints  Covered (distinct)   Tap, fit-loop or SRAM
============================  =====  ===============  ===================  ======================
Release 1.1, run S7           func   28,690           272 (144)            none
Release 1.1, run S7           shift  42,842           28,528 (14,264)      none
Release 1.2 (ECO 1), run S7   func   28,702           272 (144)            none
Release 1.2 (ECO 1), run S7   shift  42,860           28,540 (14,270)      none
Speed grade, run S8           func   28,702           272 (144)            none
Speed grade, run S8           shift  42,860           28,540 (14,270)      none
============================  =====  ===============  ===================  ======================

An endpoint is timed in a mode when the timer finds a constrained setup or
hold path to it there, and a covered endpoint is counted once for each
exception that covers it. The six spare flops of ECO 1 add their SE pins to
exceptions 4 and 6, and their pins account for the 12 more timed endpoints
of release 1.2 in ``func`` (D and SI) and the 18 more in ``shift`` (D, SI
and SE). Summed over the two modes the figures are those of the sign-off
(run S7): 28,812 covered of 71,562 timed endpoints for release 1.2 and
28,800 of 71,532 for release 1.1. The sign-off's count of 8 exceptions takes
in the case analysis on ``scan_en``, which it lists among the exceptions,
beside the seven path exceptions.

The speed grade (section 10) reads the same seven exceptions through its
own constraint files, which read the common constraints, with 0.833 ns as
the shorter period in ``func``, and adds none. Its rows come from ``make
fse_1200-check CHECK=exceptions-report`` on the grade's layout in run S8,
and it covers the same endpoints as release 1.2, whose six spare flops the
grade has as ordinary registers. ``make signoff`` runs the report on each
of the three layouts.

------------------------
9 Power grid and IR drop
------------------------

9.1 Grid
========

The power grid of the layout is given below layer by layer. Signals use M1
to M7, and the grid alone uses M8 and M9. Widths, spacings and pitches are
those of each net's straps.

======  ============  =======================================================================
Layer   Direction     Use
======  ============  =======================================================================
M1, M2  along rows    standard-cell rails, 0.018 um, joined to the M5 straps
M5      vertical      straps of 0.120 um at a 5.4 um pitch, with an extra pair beside an SRAM
                      column where the rails end more than 1 um from the nearest pair, and
                      over every SRAM straps of 0.216 um at a 1.35 um pitch that reach its
                      M4 supply rails
M6      horizontal    straps of 0.288 um at a 5.4 um pitch, outside the SRAM columns
M8      horizontal    mesh of 1.6 um straps at a 5.4 um pitch, joined to the M5 straps by
                      via stacks of 4 x 1 cuts a level, and of 8 x 3 cuts a level over the
                      SRAMs
M9      vertical      mesh of 1.6 um straps at a 5.4 um pitch, 20 for VDD and 20 for VSS,
                      which are the block's supply pins
======  ============  =======================================================================

The grid over the SRAMs is sized for their current. At the count of
section 9.2 a macro draws 8.2 mW, 11.7 mA at 0.7 V over 281 um2, or about
29 uW/um2, which is over ten times the density of the logic. Over each macro
six M5 straps of each net meet six M8 straps, so each of 36 via stacks
carries about 0.33 mA. With the cut resistances of the sign-off (11.8 ohm for
V5, 8.2 ohm for V6 and V7), a stack of 24 cuts a level has 1.2 ohm and drops
about 0.4 mV, where one of 4 cuts a level had 7.1 ohm and 2.3 mV. Eight rows
are the most whose M6 pad stays within the 640 nm maximum width of M6. A
strap of 0.216 um takes three columns of cuts and is an odd multiple of the
M5 minimum width, as the DRC deck requires.

The rows stop 1.08 um short of each SRAM column, and the regular M5 pitch
does not follow the columns. Where the nearest pair stands back from a row
end, the 0.018 um rails feed the cells at the end (the SRAM clock leaves and
read registers on a pin edge) from one side only, over up to 5.4 um. The
flow therefore adds a pair 0.2 um inside every row end that lies more than
1 um from the nearest pair. Four of the six sides of the three columns get
one.

9.2 Static IR drop
==================

The static drop is judged at the typical corner at the power of the workload
run. It must be at most 2% on VDD and 2% on VSS, 14 mV of the 0.7 V supply on
each net, from the chip's contacts on the M9 pins to the cell and SRAM supply
pins. The chip's own drop, through its package, bumps, Pad layer and V9
contacts, adds to this figure, and the chip must allow for it (integration
notes, section 6).

Each SRAM counts at its typical Liberty power at the workload's activity plus
2.0 mW, because the sign-off adds that figure to the view's own power. That
is 8.2 mW a macro, above the 2.0 mW of the requirements, so the figure is
conservative. It rests on the macro's typical view and is an estimate.

Pad is the only layer above M9, so the chip can feed the M9 straps only at
its contacts. The check therefore feeds each net at the contact plan of the
integration notes, section 6, with each pad taken as points along every M9
strap of its net under the pad. ``scripts/feed_points.py`` writes the points
into ``signoff/fse_contacts.toml`` from the final DEF. The figure covers the
spread through the M9 and M8 meshes and everything below them.

The runs below show the drop on each net as the feed and the grid changed
(run record "IR drop and power grid"). S3 fed each net at 8 points on its M9
straps at a 50 um pitch, so the east SRAM column lay 25 um from the nearest
feed, and about 20 mV of its drop lay in the M9 and M8 spread. IR-1 to IR-3
read the netlist of the first freeze. Sign-off run S4 took the RTL as frozen
again at commit 3c06f63 through the whole flow with the grid of section 9.1,
fed at the contact plan, and S5 the same netlist with the layout of release
1.1.

=====  ===================================  ==================  =======  ===============  ===============
Run    Layout                               Feed                Power    VDD              VSS
=====  ===================================  ==================  =======  ===============  ===============
S3     S3                                   8 points a net      97.3 mW  24.2 mV (3.46%)  29.8 mV (4.26%)
IR-1   S3                                   contact plan        97.3 mW  7.56 mV (1.08%)  7.37 mV (1.05%)
IR-2   rebuilt, SRAM straps and stacks      contact plan        97.6 mW  6.05 mV (0.86%)  5.35 mV (0.76%)
IR-3   rebuilt, grid of section 9.1         contact plan        97.6 mW  3.46 mV (0.49%)  3.23 mV (0.46%)
S4     S4, grid of section 9.1              contact plan        97.4 mW  3.62 mV (0.52%)  3.80 mV (0.54%)
S5     S5, grid of section 9.1              contact plan        98.1 mW  3.64 mV (0.52%)  3.27 mV (0.47%)
=====  ===================================  ==================  =======  ===============  ===============

In run S5 the worst drop on VDD lies at a leaf buffer of the ``clk`` tree
(``clkbuf_leaf_0_clk`` at 52.9, 98.0 um, in lane 2's region) and on VSS at
another (79.1, 72.4 um, in lane 1's region). In run S4 it lay at the root
buffer of the ``clk`` tree (``clkbuf_0_clk`` at 57.2, 91.0 um) on VDD and at
a cell beside it on VSS. The worst SRAM drops 3.0 mV on VDD and 2.5 mV on VSS, as
in IR-3. The block thus uses about a quarter of the 14 mV, and at the chip
the two drops add.

-------------------
10 Speed grade 1200
-------------------

The speed grade ``fse_1200`` is release 1.2 closed at a ``clk`` period of
0.833 ns (1.2 GHz) for a faster bin of the DSP, and is released as 1.3. Its
function, RTL, registers and ports are those of release 1.2, and it drops
into release 1.2's slot of the chip floorplan: the outline, pin positions
and pin order, the SRAM columns, the M8, V8 and M9 grid on which the
chip's supply contacts land, and the clock offset that the chip applies are
kept. Releases 1.1 and 1.2 are built unchanged beside it.

10.1 Targets
============

Every target of the block holds for the grade but the core period and the
two edge budgets, which keep their share of the cycle, as the chip budgets
every block of the faster bin. The targets that differ are listed below.

============================================  ===============  ===============
Target                                        Release 1.2      Grade 1200
============================================  ===============  ===============
``clk`` period at SS, 0.63 V, 100 C, 5% OCV   0.889 ns         0.833 ns
Setup and hold uncertainty                    27 ps, 8 ps      27 ps, 8 ps
``tap_*`` input and output delay (65%)        578 ps           542 ps
``dly_*`` output delay (45%)                  400 ps           375 ps
``apb_*``, ``scan_*``, ``apb_pclk``, shift    4.5, 10, 10 ns   4.5, 10, 10 ns
Fit time, last beat to ``dly_valid``          960 cycles       960 cycles
============================================  ===============  ===============

The uncertainties stand for jitter and skew and do not scale with the
period. The SLVT share, IR drop, routing layers, cell count and outline are
the block's. The fit time is a count of cycles and stays at 889 cycles.

10.2 Budgets
============

The budgets of section 8 at 0.833 ns are given below. No timing exception
covers the tap or the fit loops, and the grade adds no exception anywhere.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Path
     - Budget
     - Release 1.2
   * - Tap pin to first flop
     - 833 - 542 - 27 = 264 ps, less setup and port-register skew
     - 284 ps
   * - ``tap_grp`` flop to pin
     - 833 - 542 - 27 = 264 ps, less clock-to-Q
     - 284 ps
   * - ``dly_*`` flop to pin
     - 833 - 375 - 27 = 431 ps, less clock-to-Q
     - 462 ps
   * - SRAM read to register
     - 833 - 27 - 240 = 566 ps for wire, setup and the first carry-save level
     - 622 ps
   * - Fit accumulators
     - 48-bit add, clear and register in one cycle of 833 ps
     - 889 ps

In run S5 the worst tap input kept +46.9 ps at 0.889 ns and every other
path +56.2 ps or more, so at 0.833 ns the tap inputs start with about 27 ps
and the rest of the block near 0 ps. The grade closes by placement and
sizing at the new period, not by a larger netlist.

10.3 Sources and constraints
============================

The grade's RTL is release 1.2's: the frozen sources with the patch of ECO 1
applied to a copy (section 6.5.4), in which the count of terms is ordinary
logic. The testbench and vectors are those of release 1.2 and run at
0.833 ns. The grade has files of its own, so that synthesis, layout, the
testbench and the power check all see its period, and the files of releases
1.1 and 1.2 do not change.

=====================================  ======================================================
File                                   Content
=====================================  ======================================================
``constraints/fse_1200_func.sdc``      ``func`` at 833 ps, with the tap and delay-word
                                       budgets of section 10.1 and the block's common
                                       constraints
``constraints/fse_1200_shift.sdc``     ``shift``, which reads the block's shift constraints
``flow/fse_1200.tcl``                  the grade's layout settings by stage, read after the
                                       block's
``build/fse_1200/design.json``         the design description of release 1.2 with a period
                                       of 0.833 ns, written by ``scripts/grade_design.py``
``signoff/fse_1200.toml``              sign-off with the grade's limits
=====================================  ======================================================

The same flow scripts build the block, ECO 1's base and the grade. The only
layout setting that the grade changes is the spare reach of section 10.5.

10.4 Layout
===========

The grade is laid out afresh from its own netlist by the block's flow. What
the chip sees of the block is kept, as listed below with its reason, and
the sign-off's ``frozen`` check holds the first four items to the DEF of
release 1.2.

- Outline, pin shapes and pin order. The side pins are spread along the
  SRAM stack, so they stay only while the stack stays.
- The M8, V8 and M9 grid, with 20 straps a net on M9 at a 5.4 um pitch, on
  which the chip's contacts land (integration notes, section 6.1).
- The SRAM columns where release 1.2 places them, each under a contact
  column of the IR plan. The floorplan check holds their places.
- The clock offset (section 10.6).

Placement, sizing, the threshold flavour of each cell and the clock tree
below its root follow from the new netlist, since the flow places, sizes and
repairs it against 0.833 ns. The layout of the grade's first run (K1) met
every timing item of the sign-off, so no placement or sizing setting was
changed, and the flow placed SLVT on 272 cells (0.5%, against the cap of
35%). The grid is drawn by the same script on the same floorplan, so its
lower layers are those of release 1.2 too: the special nets of the two DEFs
are identical, as are the places of the nine SRAMs. The abstract of the
grade is the same file as that of release 1.2.

10.5 Spare cells
================

The grade carries the 33 spare clusters of release 1.1 (section 6.5),
placed again around its own registers. The reach of section 6.5.1 gives
each of a fix's two wires one twentieth of the cycle, 41.65 ps at 0.833 ns::

   5.87 + 1.177 L + 0.00274 L^2 = 41.65 ps  gives  L = 28.5 um

The reach is set to 28.5 um (``flow/fse_1200.tcl``), and the floorplan check
holds every register of the grade within it. With the platform's higher M2
resistance the same wire gives 27.6 um. In the grade's layout the farthest
register lies 26.6 um from the farthest cell of its nearest cluster, within
both.

10.6 Clock tree, offset and margins
===================================

The chip's clock offset equals the block's mean insertion delay of ``clk``
(integration notes, section 3.1), and the port budgets count from the mean
arrival inside the block, where the sign-off cannot see a change of it. The
grade therefore keeps the mean insertion within 10 ps of release 1.2's
figures, 290.2 ps at SS and 171.5 ps at FF by the clock report. The clock
report holds it (``CLOCK_OFFSET``), and goals on the sign-off's
``clock_arrival_clk_func_SS_ns`` and ``clock_arrival_clk_func_FF_ns`` hold
it within 10 ps of release 1.2's 0.267 ns and 0.159 ns by the command's own
count. The tree is built by the block's settings, with a slew of at most
60 ps at SS on both trees.

The grade keeps the block's aims: at least the flow's 5 ps of hold beyond
the 8 ps uncertainty at FF in both modes, and a register skew of 20 ps at
SS.

10.7 Results
============

The figures below are those of the grade's layout in sign-off run S8 (run
record "Speed grade 1200, netlist N7, layout K1 and sign-off run T6").

=============================================  ==================
Figure                                         Grade, run S8
=============================================  ==================
Setup slack, ``func``, SS                      +18.8 ps, tap input
Hold slack at FF, ``func`` and ``shift``       +8.6 ps, a scan link
Mean ``clk`` insertion, SS / FF                289.9 / 172.3 ps
Register skew at SS                            20.6 ps
Largest clock-tree slew at SS                  54.4 ps
Static IR drop, VDD / VSS                      0.534% / 0.464%
Power at the workload, TT                      103.2 mW
SLVT share                                     0.5%
=============================================  ==================

Hold is met with 3.6 ps beyond the 5 ps margin. The skew misses its aim by
0.6 ps, between the tap registers of slot 1 at the late end and capture
registers of the fit engine at the early end, and is listed as open in the
release notes. No limit binds it, and the port registers lie within 11.9 ps
of the mean.

----------------------
11 Two-lane derivative
----------------------

The derivative ``fse_lanes2`` is release 1.2 at two lanes and six SRAMs,
for a second chip whose skews drift more slowly, and is released as 1.4.
Every group of bin pairs takes about W/2 additions in a window of W frames
(section 5), and every target of the block holds at the block's clock and
port budgets. Only its outline is its own, sized from its netlist. Releases
1.1 to 1.3 are built unchanged beside it.

11.1 Sources
============

The testbench instantiates ``fse`` without parameters, and the sign-off
bench accepts no override, so the derivative's sources are release 1.2's
(the frozen sources with ``eco/eco1.patch``) with the further patch
``eco/fse_lanes2.patch``. It sets the default of ``LANES`` to 2 in
``rtl/fse.sv`` and in the internal checks' copy of the lane count
(``tb/fse_checks.sv``). Nothing else in the RTL changes. The same patch makes
the vector generator's own checks follow the lane count, and the patched
generator writes every case of release 1.2 at two lanes, the workload
included, into ``tests/cases/lanes2``. Its checks at two lanes are listed
below. Release 1.2's vectors do not change.

==================  ===================================  ===================================
Case                Three lanes                          Two lanes
==================  ===================================  ===================================
``tone``, W 16      additions 16, 8, 16, 8 by group      8, 8, 8, 8
``odd_peak``, W 17  17, 9, 17, 8                         9, 9, 8, 8
``window_change``   20, 10, 20, 10, then 16, 8, 16, 8    10, 10, 10, 10, then 8, 8, 8, 8
``peak45``          pair sum 16 x 131,040, EXP 11        one word 8 x 131,040, EXP 10, the
                                                         shift truncates to 1,023
==================  ===================================  ===================================

Three further cases needed two-lane inputs. ``coherence_edge`` takes seed
183 with LIMIT 17 at two lanes, since the values of seed 171 leave no whole
LIMIT between the two statistics. In ``solver_tie`` and ``solver_saturate``
the pairs of groups 1 and 3 carry their signal in the first half of the
window only, which keeps the words' ratio of three lanes with an exponent one
lower, so that the fit engine reads the three-lane inputs.

The derivative has its own design description (``build/fse_lanes2/design.json``,
written by ``scripts/eco_design.py`` and ``scripts/grade_design.py``), whose
runs point at the two-lane vectors, and its own mutant draw, coverage and
equivalence proof against its patched RTL. Its constraints are the block's
(``constraints/fse_func.sdc`` and ``fse_shift.sdc``). Its own files are
listed below.

========================================  ===================================================
File                                      Content
========================================  ===================================================
``eco/fse_lanes2.patch``                  ``LANES`` = 2 in the RTL and the internal checks,
                                          the lane-aware generator and model tests
``tests/cases/lanes2``                    the two-lane vectors, 29 cases
``tests/cases/lanes2_skews``              the two-lane vectors of the skews run, 3 cases
``flow/fse_lanes2.tcl``                   the derivative's layout settings, read after the
                                          block's
``flow/fse_lanes2_two_columns.tcl``       the two-column arrangement, for the comparison
``signoff/fse_lanes2.toml``               sign-off with the derivative's limits
``signoff/fse_lanes2_contacts.toml``      the contact plan, written from the derivative's DEF
========================================  ===================================================

11.2 Outline
============

The outline follows the rule of section 6.1 from the derivative's netlist.
The trial synthesis at two lanes and 0.889 ns (run record "Two-lane
derivative", section 2) gave 6,710.1 um2 of standard cells at the floorplan
and six SRAMs of 1,685.4 um2. At 53% that is a die 101.25 um wide, raised by
one site to 101.304 um so that the east column closes the core's east edge
with a sliver of 0.046 um, and 162.0 um tall.

====================================  ==============================
Figure                                Derivative
====================================  ==============================
Die                                   101.304 x 162.000 um, 16,411 um2
Core                                  99.144 x 159.840 um, 15,847 um2
Cells and SRAMs at the floorplan      6,710.1 + 1,685.4 um2, 53.0%
SRAM stack                            y = 12.96 to 80.16 um
North band above the stack            80.8 um, 50% of the core's height
====================================  ==============================

11.3 Regions and SRAM columns
=============================

The fit engine does not shrink with the lanes and needs about 5,200 um2 of
placed cells, so the six SRAMs stand in three columns of two, which leave
the north band of about 80 um, where two columns of three would leave
47 um. Every column faces west (R0), as in the block (section 6.3), and the
columns are taken by lane and statistic. The regions are listed below from
west to east.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region (x in um)
     - Contents
   * - Tap strip, 1.08 to 7.08
     - the flops behind the tap inputs, along the west pin span
   * - Lane 0, 7.08 to 27.02
     - receive registers, separation, XIQ and YIQ products and accumulators
       of lane 0
   * - SRAM column, 27.02 to 35.38
     - lane 0's XIQ and YIQ SRAMs
   * - Stokes, 35.38 to 59.42
     - the SXY products and accumulators of both lanes, with the gates that
       feed only them
   * - SRAM column, 59.42 to 67.78
     - the SXY SRAMs of lanes 0 and 1
   * - Lane 1, 67.78 to 91.82
     - lane 1
   * - SRAM column, 91.82 to 100.18
     - lane 1's XIQ and YIQ SRAMs, closing the core's east edge
   * - North band, above the stack
     - fit engine, solver and loop filter, with the ``dly_*`` pins at its
       east end

The columns stand at the contact pitch of 32.4 um, back from the east one,
with centres at 31.198, 63.598 and 95.998 um, so that a column of the
chip's contacts lies over each (section 11.5). The rules of section 6.3 for
the stack's base, the pin grid, the halo and the buffer strips hold.

The separation output of lane 0 crosses the west column to the Stokes
region, and that of lane 1 crosses the middle column, on M5 to M7 with a
whole cycle each. A gate whose loads are only Stokes registers belongs to
the Stokes region, so that each lane's bin values (80 bits) cross a column,
not the wider partial products of the SXY multipliers. Where these gates
stood in the lanes' regions, global routing left two congested edges on M6
at the middle column's pin edge. Global placement also holds the flops
behind the tap inputs to the tap strip. Without it, the flop of
``tap_frame_start``, whose loads spread over both lanes, was pulled 49.6 um
from the west edge, and the tap input kept 39.6 ps at placement against
84.5 ps with the strip (run record "Two-lane derivative", section 3).

11.4 Pins
=========

The pins keep the edges, layers and order of section 6.4. The 324 tap pins
at the minimum pitch of 0.288 um need 93.3 um of edge, more than the
67.2 um stack, so the west pins span 93.312 um from the stack's base
(12.96 um) into the north band's west end, at exactly the minimum pitch.
On the south edge ``clk``, ``rst_n`` and ``scan_en`` step east along the M5
tracks until they stand the minimum pitch clear of the scan pair under the
middle of the edge. The floorplan check judges the pitch and tracks of every
edge and the span of the west pins.

11.5 Grid and contacts
======================

The grid keeps the layers, widths and pitches of section 9.1 and is drawn
again for the outline. The chip's contacts (10 um pads at 32.4 um by
16.2 um) stand with their first column at x = 31.198 um, centred over the
west SRAM column, so that each SRAM column has a contact column over it. The
M9 straps move 1.768 um east of the block's phase, so that each contact
covers two straps of its net as in the block. The contact plan
``signoff/fse_lanes2_contacts.toml`` is written from the derivative's DEF
by ``scripts/feed_points.py --over-srams`` and is stated in the integration
notes, section 11.

11.6 Clock tree, scan and spare cells
=====================================

The clock tree is built by the block's settings (section 7.6): LVT buffers,
at most 60 ps of slew at SS on every tree pin, a skew aim of 20 ps, and a
leaf of its own for each SRAM. The derivative's insertion delay is its own
and is given to the chip as its clock offset (integration notes, section
11). The 16 scan chains stay, balanced with 791 or 792 flops on each ``clk``
chain and 76 on the ``apb_pclk`` chain. The spare clusters of
section 6.5 are laid out again for the outline, 31 clusters at the block's
reach of 29 um.

Hold is repaired at FF in both modes with the flow's margin of 5 ps beyond
the 8 ps uncertainty. The derivative keeps the same aims as the block: the
5 ps hold margin and a register skew of 20 ps at SS.

11.7 Results
============

The figures below are those of the derivative's layout F3 in run T7 (run
record "Two-lane derivative, netlist N8, layouts F1 to F3 and sign-off run
T7"), the sign-off's for slack, power and IR drop and the clock report's for
the tree.

=============================================  ======================
Figure                                         Derivative, run T7
=============================================  ======================
Setup slack, ``func``, SS                      +71.2 ps
Hold slack at FF, ``func`` and ``shift``       +8.5 ps
Mean ``clk`` insertion, SS / FF                251.3 / 144.3 ps
Register skew at SS                            15.6 ps
Largest clock-tree slew at SS                  53.3 ps
SRAM clock pins from the mean at SS            -1.6 to +14.8 ps
Static IR drop, VDD / VSS                      0.58% / 0.51%
Power at the workload, TT                      67.6 mW
SLVT share                                     0.03%
Fit time in the workload                       889 cycles
=============================================  ======================

Hold is met with 3.5 ps beyond the 5 ps margin, and the skew meets its aim.
The SRAM clock pins lie within the 15 ps that the tree stage allows a leaf
with a one-cell chain.

-------------------
12 Low-power respin
-------------------

The respin ``fse_lp`` is release 1.2 with its SRAM clocks gated by access,
for the chip's production stepping, whose power budget is tighter. It keeps
release 1.2's function, ports, latency at every port and register, outline,
pin positions, grid and clock offset at 0.889 ns, and is released as 1.5.
Releases 1.1 to 1.4 are built unchanged beside it.

12.1 Where the power goes
=========================

The sign-off's instance power of release 1.2 at the workload (run S9) is
grouped below by ``scripts/power_groups.py``. The workload is the testbench's
run ``test=workload``, eight windows of 16 frames back to back, in 17,880
``clk`` cycles at the typical corner. Each SRAM port is enabled in 8,192 of
them and was clocked in all 17,880.

=================================  ========  =======
Group                              Cells     mW
=================================  ========  =======
SRAMs, their own view              9         55.67
SRAMs, counted at 2.0 mW each      9         18.00
Flops, fit engine                  7,006     4.37
Flops, lanes 0, 1 and 2            6,168     9.02
Flops, tap, registers and rest     1,035     1.08
Clock-tree buffers                 599       5.47
Clock gates                        10        0.02
Other gates                        42,822    4.46
Total                                        98.08
=================================  ========  =======

The SRAM view charges 1.345 pJ at each rising and each falling edge of
``rclk`` and of ``wclk``, which is 6.05 of the 6.19 mW of each SRAM's own
view. Clocked only in its enabled cycles, each SRAM would draw 2.91 mW, and
the block about 68.6 mW. The lane gates were open for the whole fit, 889 of
every 1,913 cycles of a window of 16 frames, because the read registers
were behind them, and the lanes' flops and tree draw about 4.8 mW in those
cycles. These two are the only groups worth a change. The fit engine's own
flops are already behind its gate, and the tap's behind the slot gates.

12.2 Gated SRAM ports
=====================

Each SRAM port's clock passes through a clock gate of its own in the SRAM
wrapper (``u_sram.u_read_gate`` and ``u_sram.u_write_gate``), enabled by the
port's enable in the same cycle. The gate passes exactly the rising edge at
which the port reads or writes, and a port whose enable is low does nothing
at an edge, so no result changes. This amends section 2.3, whose clock pins
take ``clk`` itself. The write of edge 8 and the read of edge 4 keep their
edges, and the phase of both pins follows ``clk``.

The port gates take no reset term, which amends the rule of sections 7.2
and 7.4 for them. Nothing behind them is reset, and both enables are low in
the core reset from its third edge on (the write enable after one lane
edge, the read enable after the fit's registered unit reset), so a port
takes no edge in reset. ``scan_en`` drives the SE pin as on every other
gate, so that the ports clock in every shift cycle.

12.3 Read registers
===================

The read register beside each macro loads one edge after each read of its
port, accumulation and fit alike, and loads zero at the first sweep's clear
(``m3_clear``), when it reads nothing. It has a gate of its own
(``g_stat[s].u_word_gate``) on ``clk``, open in the cycle after each read and
in the cycle of a first-sweep clear. A register ``read_done`` on ``clk``
holds the port's read enable for the cycle after the read. Neither takes a
reset, since the read enable is low in reset.

12.4 Lane gates
===============

With the read registers on gates of their own, no lane register needs a
clock during the fit, and the lane gate's enable is the core reset or a beat
in flight. The lane gates close from the cycle after the fit's start, which
edge 8 of the window's last beat gives (section 2.3), to ``dly_valid``, and
stay open for every beat in flight as before.

12.5 Gates and their open cycles
================================

The respin's gates are listed below with the cycles in which each is open.
Rows not listed are those of section 7.4, unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Gate
     - Open in the cycles
   * - Lane l (``g_lane[l].u_icg``)
     - a beat taken by the window is in the tap's pin register or in one of
       the seven lane stages after it, and the core reset
   * - SRAM read port (``g_lane[l].u_accum.g_stat[s].u_sram.u_read_gate``)
     - the cycle in which the port reads (an accumulation read at edge 4 or
       a fit read), and in ``shift``
   * - SRAM write port (``g_lane[l].u_accum.g_stat[s].u_sram.u_write_gate``)
     - the cycle in which the port writes (edge 8), and in ``shift``
   * - Read register (``g_lane[l].u_accum.g_stat[s].u_word_gate``)
     - the cycle after each read of its port, and the cycle of a
       first-sweep clear

The internal checks of the respin's copy of ``tb/fse_checks.sv`` hold every
gate to its table. Each SRAM port takes one rising edge in every cycle whose
enable is high and none in any other, reset included, judged from the third
edge of the first core reset. Each read register takes an edge in exactly
the cycles after a read of its port and at a first-sweep clear. No lane
clock edge comes after edge 8 of a window's last beat until ``dly_valid``.
Each check was seen to fail on a hand-made copy of the RTL (``make
fse_lp-gate-copies``), listed below with the first report of each.

==========================  =================================================
Copy                        Fault
==========================  =================================================
``sram_gate_open``          the SRAM write gates held open
``word_gate_early``         the read register's gate open in the cycle of
                            the read instead of the cycle after
``word_gate_no_clear``      the read register's gate without the first
                            sweep's clear
``sram_gate_reset``         the SRAM write gates with the core reset as a
                            term
``lane_gate_open``          the lane gates open for the whole fit, as in
                            release 1.2
==========================  =================================================

The four-state reset simulation watches every SRAM clock pin through a
checker bound into the SRAM model and fails on an unknown value after
reset.

12.6 Layout in release 1.2's slot
=================================

The respin is laid out again by the block's flow with the settings of
``flow/fse_lp.tcl``, read after the block's. The outline, pin shapes and pin
order and the M8, V8 and M9 grid are held to release 1.2's DEF by the
sign-off's ``[frozen]`` table, the SRAM places by the floorplan check
against the same DEF, and the mean ``clk`` insertion by goals on the
command's clock arrivals (0.257 to 0.277 ns at SS and 0.149 to 0.169 ns at
FF) and by the clock report's offset check (release 1.2's 290.2 and
171.5 ps, within 10 ps). Placement, sizing, the lower grid layers and the
clock tree below the root change. The spare clusters are laid out again at
the block's reach of 29 um.

Each SRAM port gate is placed beside its macro's clock pin, outside the
halo, and held there once legalized. The tree builder meets neither the
gates nor the SRAM pins. Once the register tree stands, each gate hangs on
the nearest net of the ungated tree that arrives at least 90 ps before the
mean of the registers, through a BUFx6f beside that net's driver, and
drives its pin through a BUFx8 leaf of its own. An ICGx1 on the pin's
25 fF gave 310 ps of slew. Delay cells (BUFx2) go in between the gate and
the leaf until the pin comes within half a cell's delay of the mean, so that
they switch only when the port is used, and a pin that comes more than
15 ps late with no delay cell moves its gate one level up. The read register
gates and the lane gates are nodes of the register tree as built.

The respin's tree came out 16.4 ps shorter than release 1.2's at the tree
stage, in every subtree, which put its mean insertion 10.7 ps below the
chip's clock offset at sign-off. A BUFx6f between the clock port and the
tree's root buffer brings the tree stage's mean up to release 1.2's
299.0 ps there (``cts_insertion_target``). The block's settings leave the
port gates and the root cell out, so releases 1.1 to 1.4 build unchanged.

Hold is repaired at FF in both modes with the flow's margin of 5 ps beyond
the 8 ps uncertainty. No timing exception is added, and the exceptions
report finds no tap, fit-loop, SRAM or clock-gate endpoint under one. Each
gate's enable is timed by the sign-off's clock-gating checks at SS and FF in
both modes. The write word, address and enable keep their setup to the gated
``wclk``, and the read register its hold from the gated ``rclk``.

12.7 Results
============

The figures below are those of the respin's layout L4 in run T9 (run
record "Low-power respin, netlist N9, layouts L1 to L4 and sign-off run
T9"), the sign-off's for slack, power and IR drop and the clock report's for
the tree.

=============================================  ======================  ======================
Figure                                         Release 1.2, S9         Respin, T9
=============================================  ======================  ======================
Power at the workload, TT                      98.08 mW                64.07 mW
of which the SRAMs' own view                   55.67 mW                26.16 mW
Setup slack, ``func``, SS                      +47.2 ps                +46.5 ps
Hold slack at FF, ``func`` / ``shift``         +5.1 / +5.1 ps          +10.6 / +7.3 ps
Clock-gate enables of the new gates, SS / FF   —                       +196.7 / +75.8 ps
Mean ``clk`` insertion, SS / FF                290.2 / 171.5 ps        295.0 / 173.9 ps
Register skew at SS                            21.6 ps                 27.9 ps
Largest clock-tree slew at SS                  53.8 ps                 56.7 ps
SRAM clock pins from the mean at SS            -5.7 to +7.0 ps         -7.1 to +14.2 ps
Static IR drop, VDD / VSS                      0.52% / 0.47%           0.46% / 0.42%
Leakage                                        1.17 mW                 1.17 mW
SLVT share                                     0.4%                    0.1%
Fit time in the workload                       889 cycles              889 cycles
=============================================  ======================  ======================

The SRAM clock pins lie within the 15 ps that the tree stage allows, and
their spread is the rounding to whole delay cells plus the difference
between the tree stage's estimate and extraction. The register skew misses
the 20 ps aim: the tree builder hangs the small read register gates at its
leaf level and builds a subtree below each, so their registers arrive up to
19 ps after the mean, and the fit engine's 5 ps before it. Release 1.6 meets
the aim (section 12.8).

12.8 Clock tree of release 1.6
==============================

Release 1.6 keeps the respin's RTL, netlist N9 and its proof, its
constraints and its placement, and builds the tree of ``clk`` again below
the root for the 20 ps of register skew at SS of section 7.6. In release
1.5 the skew was 27.9 ps. Three groups of registers set it, so the 20 ps is
budgeted across them:

- the nine read registers (576 registers behind ``u_word_gate``), which the
  tree builder hung at its leaf level, +3.9 to +18.9 ps from the mean;
- the fit engine (7,006 registers behind ``u_fit_icg``), -9.0 to +5.6 ps,
  whose branch routes about 3.6 ps earlier against the others than the tree
  stage estimates;
- the tap slots (320 registers behind the four ``u_gate``), +5.6 to
  +11.4 ps, with the registers behind no gate up to +13.5 ps.

With every read register on the mean, the fit branch and the late end of
the others still span about 20 ps. Each of the three groups' gates is
therefore hung again once the SRAM port gates stand (``cts_branch_offsets``
in ``flow/fse_lp.tcl``). A gate leaves its net and is hung, through a wire
cell beside the driver or one of the loads of a tree net, on the nearest
ungated net and cell size that bring the mean of its registers to the mean
of the other registers plus the branch's offset, and the buffer that the
gate drives takes the size that comes nearest. The offsets are 0 for the
fit branch and the tap slots and +0.7 ps for the read registers, the fit
branch's figure leaving it about 3.5 ps before the others once routed,
where its internal spread of about 14 ps fits inside theirs. A choice must
keep 45 ps of slew at the tree stage at the gate's clock pin and at the
loads of the net that it taps, and is scored with what it widens the other
registers' range by. Three passes settle gates that share nets.

The hung branches raise the mean by about 6 ps at the tree stage, so the
root buffer takes the size that brings the mean before them nearest
287.0 ps (``cts_insertion_target``), a BUFx10, in place of release 1.5's
delay cell. The SRAM port gates are hung before the branches against the
mean as it then stands, since their wire cells load the same nets.

The ECO stage trims the routed tree where the skew at SS is above 18 ps
(``eco_skew_limit`` of 20 ps less a 2 ps margin): the wire cell or first
stage of the gate above the earliest or the latest register takes the size
that narrows the skew most, one change at a time while 50 ps of slew holds
at the pins that it drives, and the changed cells are routed again. The
clock report fails the respin above 20 ps at SS (``LP_CLOCK_SKEW_LIMIT``),
a setting of the respin alone. Releases 1.1 to 1.3 keep their 21.6 and
20.6 ps. The block's settings leave the hung branches, the root sizing and
the trim out, so releases 1.1 to 1.4 build unchanged.

12.9 Results of release 1.6
===========================

The figures below are those of layout L14 in run T10 (run record "Hand-off
revision of the respin, layouts L5 to L14 and sign-off run T10"), the
sign-off's for slack, power and IR drop and the clock report's for the
tree, against release 1.5's layout in run T9.

=============================================  ======================  ======================
Figure                                         Release 1.5, T9         Release 1.6, T10
=============================================  ======================  ======================
Register skew at SS / FF                       27.9 / 17.0 ps          16.7 / 13.3 ps
Mean ``clk`` insertion, SS / FF                295.0 / 173.9 ps        292.8 / 175.6 ps
Largest clock-tree slew at SS                  56.7 ps                 56.7 ps
Port registers from the mean at SS             +11.4 ps                +8.7 ps
SRAM clock pins from the mean at SS            -7.1 to +14.2 ps        -11.9 to +10.3 ps
Setup slack, ``func``, SS                      +46.5 ps                +53.6 ps
Hold slack at FF, ``func`` / ``shift``         +10.6 / +7.3 ps         +11.0 / +11.0 ps
Power at the workload, TT                      64.07 mW                64.17 mW
Static IR drop, VDD / VSS                      0.46% / 0.42%           0.46% / 0.45%
Leakage                                        1.17 mW                 1.17 mW
SLVT share                                     0.1%                    0.1%
Wire length                                    307,568 um              307,975 um
=============================================  ======================  ======================

The skew is met with 3.3 ps to spare. The earliest register is one of
lane 1's (-8.0 ps) and the latest one of tap slot 3's (+8.7 ps). The SRAM
clock pins spread by 22.3 ps, because their gates are hung before the
branches raise the mean, plus the rounding to whole delay cells of
section 12.6. Their paths keep +322.6 ps of setup into the macro and
+17.9 ps of hold.

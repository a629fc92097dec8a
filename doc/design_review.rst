==========================
Burgundy-FSE design review
==========================

The plan of the block was reviewed before design work began, by working
concrete cases through it and recomputing its budgets. The plan was then
fixed for each fault, and no requirement was eased. The change to three
lanes, nine SRAMs and a new floorplan, the closure changes, ECO 1 and the
speed grade 1200 were later reviewed the same way.

The Status column says "passes" only where a committed run shows it. Run S3
is the whole sign-off run of commit eab7125 (run record "Sign-off run S3"),
on the RTL as first frozen at commit af65fd0. Run S4 is the whole sign-off
run of commit e85530c (run record "Sign-off run S4"), on the RTL as frozen
again at commit 3c06f63 after the loop protection of section 3. Every
testbench run passes in S4, on the RTL and in gate-level simulation of the
synthesized and the routed netlist, and the reference model's tests pass at
that commit. S4 passes every check but the general mutant bar, which stands
in the list of open items as a fault of the command. The rows of sections 1 and 2 give the results of S3, and S4
passes the same checks and testbench runs unless the row says otherwise.
The project's own checks ran on the layouts of S3 and S4 and pass.

--------------------
1 Review of the plan
--------------------

Rows R1 to R12 come from the review of the plan, rows S1 to S3 from a second
review of the plan, and rows B1 and B2 are the two budgets that the review
left open. The table below gives each failing case with its severity, the
fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 20 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - XQ lags XI by 0.01 sample, a slope of 0.32 phase units a bin.
       Rounding N/D to whole units reads 0, and every skew under 16/1024
       sample reads 0.
     - serious
     - Round once after the factor, skew = RNE(32 N/D), saturated to 16 bits.
       Each statistic's factor and sign are stated.
     - model test of small injected skews at two and three lanes,
       ``+test=skews`` (case skew_small)
     - model test passes, ``+test=skews`` passes in run S3
   * - R2
     - An all-zero tap, or a tone that leaves weight on one bin pair, gives
       D = 0. The divider returns all ones and the loop drives the delay
       words to the rail.
     - serious
     - D = 0 or S0 below FLOOR gives no slope, a NOSLOPE bit and a zero
       loop increment.
     - model tests of a zero tap, a single tone and the floor,
       ``+test=degenerate`` (cases zero, tone and floor)
     - model tests pass, ``+test=degenerate`` passes in run S3
   * - R3
     - W = 17 leaves groups 0 and 1 one addition ahead. An exponent taken in
       the last sweep sees frame 16 alone, misses groups 2 and 3, and a
       strong group-2 bin overflows its weight.
     - serious
     - Gather the exponent over the final write of each address, in
       frames W-2 and W-1, and state the uneven addition count.
     - model tests of an odd window at two and three lanes,
       ``+test=windows`` (case odd_peak)
     - model tests pass, ``+test=windows`` passes in run S3
   * - R4
     - The largest word at 45 degrees with both parts near 2^20. An exponent
       that fits each part in 12 bits allows a magnitude of 5791, and 9537
       with the CORDIC gain, past 4095.
     - serious
     - Shift the parts into [-1024, 1023], so the weight with the gain of
       1.6468 stays at or below 2389.
     - model tests at 45 degrees at two and three lanes, ``+test=windows``
       (case peak45)
     - model tests pass, ``+test=windows`` passes in run S3
   * - R5
     - Three lanes, W = 1024, steady signal. The two words of a group-0 pair
       are each near the exponent's bound, so their sum needs 13 bits of
       weight and reaches 2^31 in a 32-bit adder.
     - serious
     - A 33-bit pair adder and one guard bit in the exponent at three
       lanes, with the 2:1 addition count stated.
     - model tests of the pair sum and the guard bit at three lanes, and
       ``+test=windows`` (case peak45, whose pair 46 of group 2 sums two
       words near 2^20 at three lanes). The vectors lanes2_basic and
       lanes1_basic cover the other sizes and need a design built with
       that ``LANES``.
     - model tests pass, ``+test=windows`` passes in run S3, no run at one
       or two lanes set up
   * - R6
     - W = 16, the neighbour restarts in frame 3 and a frame start comes at
       beat 40. The new frame's first beat is lost behind gated slots or
       later beats land 40 addresses off, and the fit still updates the
       words. A 65-beat frame adds its extra beat onto another pair.
     - serious
     - A frame start off beat 0, or none on beat 0, aborts the window with
       sticky ABORT, no fit and no ``dly_valid``. Idle and armed lanes take
       the first frame's phase.
     - ``+test=frames`` (short frame, long frame, frame start during the
       readout)
     - ``+test=frames`` passes in run S3
   * - R7
     - A write completes, then ``rst_n`` alone clears the core end of the
       handshake. After the reset the synchronized request differs from
       the acknowledge and the write is replayed into the reset registers.
       A ``rst_n`` pulse shorter than one ``apb_pclk`` period is never seen by
       the APB end.
     - serious
     - Each reset is synchronized into both domains, the core end loads its
       acknowledge from the request during either reset, a pending access
       ends with ``apb_pslverr``, and each reset lasts at least 3 ``apb_pclk``
       periods.
     - ``+test=rst_core``, ``+test=rst_apb`` (each reset alone at each step
       of the handshake, and an access in the first cycle after it)
     - ``+test=rst_core`` and ``+test=rst_apb`` pass in run S3
   * - R8
     - A write opens the register file's clock gate for one cycle, then
       ``rst_n`` pulses while the gate is closed and WINDOW keeps its written
       value. A reset in mid-window freezes the lanes' valid bits behind a
       closed gate, and they are written as first-sweep words at the next
       arm.
     - serious
     - The synchronized reset is ORed into every clock-gate enable.
     - ``+test=gates`` (each reset with each gate closed), four-state
       reset simulation
     - ``+test=gates`` passes in run S3, and the four-state reset
       simulation passes on its RTL and routed netlist
   * - R9
     - Each SRAM clock pin is 25 fF, so a macro adds 50 fF. Hung on an
       existing BUFx4 leaf after the tree, its slew at TT rises from about
       38 ps to 130 ps against a 60 ps limit, and the leaf's flops arrive
       about 60 ps late at SS.
     - serious
     - Each SRAM gets a leaf buffer of its own, sized for its load and
       balanced with the registers.
     - sign-off checks clocks and electrical, the project's clock report at
       each corner and mode (row A3)
     - clocks passes in run S3, every electrical item passes (worst slew
       241 ps at SS against 320 ps), and the clock report of S3 passes
   * - R10
     - The ASAP7 scan flop's SI arcs do not depend on SE, so with SE at 0
       the path from ``scan_in`` is timed on ``clk`` against a 4.5 ns input
       delay and fails by about 3.6 ns. With ``scan_en`` held in both modes
       the enable keeps one value in every mode, which sign-off rejects.
     - serious
     - A false path from ``scan_in`` in ``func`` with its written reason.
       ``scan_en`` is free in ``shift`` and timed at 4.5 ns.
     - early sign-off run, and sign-off checks sdc, constrained and
       exceptions in both modes
     - sdc, constrained and exceptions pass in run S3
   * - R11
     - Once the loop has converged, a zero increment changes no word, so no
       strobe comes and the ``fit_cycles`` figure never ends.
     - minor
     - ``dly_valid`` follows every completed fit.
     - ``+test=converge`` (case converge) and ``+test=workload``, printing
       ``fit_cycles``
     - ``+test=converge`` and ``+test=workload`` pass in run S3,
       ``fit_cycles`` 889
   * - R12
     - WINDOW is written from 1024 to 16 at frame 600. An equality compare
       misses until the counter wraps, and the window runs 1040 frames.
     - minor
     - WINDOW, GAIN, FLOOR and CTRL.LOOP are latched when the window arms.
     - ``+test=windows`` (case window_change)
     - ``+test=windows`` passes in run S3
   * - S1
     - A skew of +1.5 samples between XI and XQ turns the phase by 48 units a
       bin pair. The raw phase wraps at pair 171, and a fit of wrapped
       phases gives a wrong slope.
     - serious
     - Unwrap the phase in readout order before the sums, with the
       unwrapped value clamped to 19 bits.
     - model test with a +1.5 sample skew, ``+test=skews`` (cases
       skew_large and anti_phase)
     - model test passes, ``+test=skews`` passes in run S3
   * - S2
     - Both resets overlap while both ends of the handshake copy each other.
       ``req`` and ``ack`` swap through the synchronizers, and the reset that
       ends first leaves them unequal, so an access is replayed or the APB
       end waits for ever.
     - serious
     - Only the core end copies. The APB end is reset by its own reset
       alone, clears ``req`` and starts no access until the synchronized
       ``ack`` equals ``req``.
     - ``+test=rst_both`` (both resets in each order, in each cycle of a
       transfer, from a random start state)
     - ``+test=rst_both`` passes in run S3
   * - S3
     - A window aborts, and the next frame start is presented while
       ``tap_grp`` still holds the aborted window's value. The equalizer
       holds the slots that the new window would capture.
     - serious
     - ``tap_grp`` returns to 0, the first frame start after the abort is
       let pass and the window arms at a later one.
     - ``+test=frames`` (frame start in the cycles after an abort)
     - ``+test=frames`` passes in run S3
   * - B1
     - Static IR drop with each SRAM at 2.0 mW. The SRAMs draw several times
       the logic's power density, so the drop depends on the strap pitch
       near the SRAM columns (M8 crossings about 10 um apart there).
     - open budget
     - The grid has M8 and M9 straps every 5.4 um over the whole core
       (rows A4 and A5).
     - sign-off check ir, 2% on VDD and on VSS
     - failed in run S3, 3.46% (24.2 mV) on VDD and 4.26% (29.8 mV) on VSS,
       worst at an SRAM of the east column. Passes in run S4 with the
       grid and feed of row C1, 0.52% (3.62 mV) on VDD and 0.54% (3.80 mV)
       on VSS
   * - B2
     - Hold on the tap inputs at FF with a minimum input delay of 0. The
       clock arrival at the pin registers must be covered by the input wire
       or by hold buffers, which cost setup in the 284 ps budget at SS.
     - open budget
     - The tree keeps the port registers within 30 ps of the mean arrival,
       and hold is repaired at FF.
     - sign-off check slack, hold at FF and setup at SS
     - every slack item passes in run S3, hold at FF +7.2 ps and setup at
       SS +36.2 ps, both on tap inputs, and in run S4, hold at FF +3.4 ps
       and setup at SS +79.0 ps, both on tap inputs

-------------------------------------
2 Review of the change to three lanes
-------------------------------------

Trial synthesis set ``LANES`` to 3 (specification, section 5), which brings
nine SRAMs, and the floorplan changed to three SRAM columns, all facing
west, with the lanes in the order 0, 2 and 1 from west to east
(specification, section 6). The cases below were worked through that sizing
and the floorplan of L3-14 by arithmetic and from the run records. Rows A5
and A6 are faults. In the other rows the case held, and the row says why.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 20 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - A1
     - Area and pins. N2 gives 7,604 um2 of cells and 2,528 um2 of SRAM, so
       the core is 108.918 x 175.5 um. Across it lie the 6.0 um tap strip,
       three columns of 8.36 um and three lane regions of about 26 um, each
       about 45% full. The stack of 100.8 um under a north band of 62.8 um
       leaves 11.9 um below it. The 324 west pins fit along the stack at a
       0.311 um pitch against the minimum of 0.288 um, the 49 east pins
       along the north band at 1.28 um, and the 118 south pins along 111 um.
     - held
     - none needed
     - floorplan check (outline, columns, regions, halo, pin sides, scan)
     - floorplan check of the layout of run S3 passes
   * - A2
     - Tap to the far lane. Lane 1's receive register lies 68 to 95 um east
       of the tap strip, past the columns of lanes 0 and 2, which block M1
       to M4. Its 90 wires (80 data, 7 address, 3 flags) and lane 2's cross
       lane 0's column on M6, 180 wires against about 1,300 M6 tracks that
       the grid leaves over its 100.8 um. Each wire is a register-to-register
       path with a whole cycle, and 100 um of M6 is about 1.2 kOhm and
       18 fF, some 10 ps of wire delay.
     - held
     - none needed
     - routed timing, global route overflow
     - setup passes in run S3 (+36.2 ps at SS), routing passes, and its
       global route has no overflow
   * - A3
     - Nine SRAM clock leaves. Eighteen clock pins of 25 fF hang in pairs on
       nine BUFx12f leaves of their own, each behind 1 to 8 BUFx2 delay
       cells. In L3-14 they arrive -8.2 to +18.9 ps from the registers' mean
       at SS with 46 to 50 ps of slew. The late end costs the SRAM read path
       18.9 ps of 889. The SRAM inputs need the view's 50 ps of hold, the
       clock's lateness and 8 ps of uncertainty in data delay at FF, which
       hold repair added.
     - held
     - none needed
     - the project's clock report at each corner and mode, sign-off checks
       clocks and slack
     - clock report of run S3 passes (SRAM clock pins -9.4 to +12.8 ps from
       the mean at SS), clocks passes, hold at FF +7.2 ps
   * - A4
     - IR with nine SRAMs at 2.0 mW each. They draw 18 mW, 2.9 mA each at
       0.7 V. Over each macro about 36 via stacks from M5 to the M8 mesh
       carry 80 uA each, which with the flow's via resistances drops about
       0.6 mV a stack and 0.2 mV along the M5 strap. The SRAM path takes
       about 1 mV of the 4 mV that its level of the grid is given.
     - held, by estimate
     - none needed
     - sign-off check ir at the workload's power
     - failed in run S3, 24.2 mV on VDD and 29.8 mV on VSS, worst at the SRAM
       of statistic 1 of lane 1, with each SRAM at 8.2 mW. The estimate
       left out the M9 and M8 spread from the feed points (row C1). Passes
       in run S4
   * - A5
     - IR budget between levels. The specification gave the whole 2%
       (14 mV) to the levels of the block's grid, and sign-off feeds
       the block over its M9 pins. On the chip the drop of the chip's grid
       from its bumps to those pins adds to it, so a block at its limit
       leaves the chip's grid no drop at all, and any drop of the chip's
       grid puts the total over 2%.
     - serious
     - The block takes 7 mV (1%) from its M9 pins down, and the chip's grid
       the other 7 mV (specification, section 9, and the integration
       notes).
     - sign-off check ir, its ``ir_drop_mv`` figure read against 7 mV on
       each net
     - failed in run S3, 24.2 mV on VDD and 29.8 mV on VSS against 7 mV.
       The split was dropped for the whole 2% and replaced by row C2
   * - A6
     - Scan ports in ``shift``. The layout repairs hold with the functional
       constraints alone, where ``scan_in`` has a false path, so no path
       from a ``scan_in`` pin to its chain head is repaired. In ``shift``
       the sign-off timing of L3-14 finds hold at ``scan_in[11]`` to the
       head of chain 11 (a product register of lane 1) at -76.5 ps at SS,
       with 20 endpoints failing. ``scan_en``, timed from both clocks,
       reaches ``scan_out[15]`` through chain 15's output gate and misses
       setup by 42.6 ps at SS.
     - serious
     - Repair hold and slew with the ``shift`` constraints as well, after
       the clock tree, global route and detailed route, and buffer every
       port (commit 06c1901).
     - sign-off check slack in ``shift`` at SS, TT and FF, and the scan
       shift simulation
     - fixed by commit 06c1901. In run S3 hold in ``shift`` passes at
       +28.1 ps at SS and +7.2 ps at FF, ``scan_en`` to ``scan_out`` at
       +261.4 ps at SS, and scan shift passes on all 16 chains
   * - A7
     - Lane pipeline hazard. The new pipeline reads an address at edge 4
       and writes it at edge 8 after the beat's capture, and the address
       comes back 128 beats later. The fit's start leaves with the last
       write's edge, so its first read comes at least one cycle later.
       ``fit_cycles`` grows to 849 against the limit of 960.
     - held
     - none needed
     - ``+test=workload`` and every testbench run, whose SRAM model returns
       unknown data on a read of the address written in the same cycle
     - ``+test=workload`` and every other testbench run pass in run S3,
       ``fit_cycles`` 889 with the fit engine of commit af65fd0

---------------------------------
3 Review of the closure changes
---------------------------------

Rows C1 to C4 come from a review of run S3 and of the plan for its closure.
Rows D1 to D4 come from a review of the loop protection that fixes C3 and
C4, which worked signals of a real receiver through the specification,
sections 2.5 to 2.11, and the reference model. The fixes of D1 and D2 went
into the RTL before it was frozen again. The table below gives each case
with its severity, the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 20 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - Run S2 fed the IR check along the whole M9 pins and gave 5.0 mV. Run
       S3 fed it at eight points a net and gave 24.2 mV on VDD and 29.8 mV on
       VSS. The difference lies in the block's own M9 and M8 spread, which no
       chip can feed along the pins, because Pad is the only layer above M9.
     - serious
     - Feed the check at the contacts that the chip commits to (integration
       notes, section 6.1), one contact column over every SRAM column, and
       close the grid against that feed with wider M5 straps and via stacks
       of eight rows over the SRAM columns (specification, section 9).
     - sign-off check ir with those sources, the integration notes' contact
       plan
     - passes in run S4, 0.52% (3.62 mV) on VDD and 0.54% (3.80 mV)
       on VSS, fed at the 44 contacts of the plan
   * - C2
     - The check passes up to 14 mV while the specification read the block
       against a 7 mV share, so a block at 13 mV signs off and reaches about
       20 mV with the chip's share.
     - serious
     - The block is judged against the whole 2% from the chip's contacts
       down, the split is dropped, and the chip's own drop comes on top
       (integration notes, section 6.2). Row A5 is replaced by this row.
     - sign-off check ir
     - passes in run S4 against 14 mV
   * - C3
     - Independent X and Y of equal power, true X/Y skew +512, 12 windows of
       16 frames. SKEW_XY reads from -19,072 to +13,532 with no NOSLOPE, and
       the delay words walk towards the rails. No second-order statistic of
       one bin pair carries a skew on such a signal.
     - serious
     - A coherence test for each statistic with its limit in COHERE, and an
       enable for each loop in LOOPEN (specification, section 2.9). The
       deviation from the requirement is stated in the specification,
       section 2.10, the integration notes and the README.
     - model tests of balanced traffic over 60 windows and of converging
       polarized signals, ``+test=coherence`` (cases balanced_hold,
       sideband, circular_xy, loopen_xiq, loopen_yiq, loopen_xy,
       coherence_off, coherence_edge)
     - model tests pass at commit e85530c, ``+test=coherence`` passes in
       run S4 on the RTL and both netlists
   * - C4
     - Circular I and Q with a symmetric spectrum give E[XI conj(XQ)] = 0,
       while the accuracy sweeps used an I/Q correlation of 0.9. With
       circular I/Q the I/Q words moved about 1,500 units in one window.
     - serious
     - The coherence test of C3 covers the I/Q loops. The specification
       states the signal condition of each statistic, and each accuracy
       figure names the signal that it rests on (sections 2.8 and 2.10).
     - model test with circular I/Q, case circular_xy
     - model test passes at commit e85530c, ``+test=coherence`` passes in
       run S4
   * - D1
     - A band on one side of the carrier, 16 frames, 200 seeds. Out-of-band
       words truncate to -1, 0 or +1, for which the CORDIC gives a weight of
       14 or 15 and a noise phase. Those pairs walk the unwrapped phase and
       bias the I/Q slopes, and 22 of 400 windows pass the test with a wrong
       slope.
     - serious
     - A pair whose weight is below 32 counts as a pair of weight 0
       (specification, section 2.5). The same seeds then give 3 wrong
       windows of 400.
     - model test of the weight floor, case sideband in ``+test=coherence``
     - model test passes at commit e85530c, ``+test=coherence`` passes in
       run S4. The band at one side of the carrier still passed 6 wrong
       I/Q windows of 630 in the model (specification, section 2.9)
   * - D2
     - Balanced traffic with a carrier offset of 20 bins at 1,024 frames.
       The I/Q statistics pass the test in every window with wrong slopes of
       up to 19,867 units, and LOOPEN enabled the I/Q loops after reset.
     - serious
     - LOOPEN resets to the X/Y loop alone. The specification, section 2.10,
       and the integration notes give the I/Q loops' failure at long windows
       with its figures, and state that firmware cannot read R or S0.
     - register tests of ``+test=regs`` (reset values)
     - ``+test=regs`` passes in run S4. The I/Q loops still act on wrong
       slopes at long windows when firmware enables them on such traffic
   * - D3
     - Three tones and no traffic. With three weighted pairs R has a single
       term, and the X/Y statistic passes with wrong slopes.
     - minor
     - None in the design. The specification states that inputs with fewer
       than about 16 weighted pairs are outside what the test protects.
     - none
     - stated, not tested
   * - D4
     - The documents said that one wrong slope moves the words by about
       1,200 units. The step of one statistic is at most 2,048 units at the
       reset gains, and a word can go from 0 to full scale in one window.
     - minor
     - The bound is stated (specification, section 2.9).
     - none
     - fixed in the documents

-----------------
4 Review of ECO 1
-----------------

The plan of ECO 1 (specification, section 2.9.1) was reviewed by reading
the plan, the specification of the fit engine and the coherence test, the
register map and the fit engine's RTL. Rows E1 to E5 come from that review.
Run S7 is the whole sign-off run of both configurations, release 1.1 and
ECO 1, in a clean clone of commit 16c5122 (run record "ECO 1 in metal,
trials X1 to X5, runs S6 and S7"). The testbench runs below are those of the patched
sources, run by the sign-off command in the configuration of ECO 1.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 20 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The count is cleared with R, about 70 cycles before the solver forms
       INCOHERENT. On an X-only polarized signal XIQ would be judged on
       YIQ's count of 0, and after XY the read pointer wraps with invalid
       pair-0 tags, which would clear a count on the free clock in every
       window.
     - serious
     - The count's result is held in a flop of its own from the
       statistic's last pair to the solver's result, the clear is
       qualified by the valid flag, and the held result is merged where the
       solver takes R's comparison.
     - case x_only in ``+test=coherence`` (X alone in two windows in a row,
       then Y in 8 pairs, then both), ``equiv`` and ``rtl`` of the ECO's
       layout
     - passes in run S7
   * - E2
     - A count written in the gated fit clock is proved as enable-held,
       while the spare flops on the free clock take their next state in
       every cycle, so register-by-register equivalence fails.
     - serious
     - The patch writes the count, its overflow and the held result on the
       ungated ``clk`` with explicit holds. The flops store the complement
       of each register and carry its name on their QN net.
     - ``equiv`` and ``rtl`` of the configuration of ECO 1
     - both prove the layout in run S7
   * - E3
     - A term is marked at stage f and R's clear acts at stage h. With pairs
       0 to 2 weighted, pair 2's term would be lost, so 18 weighted pairs
       would count 15.
     - minor
     - The count is cleared and advanced at one stage, from the registered
       flags of stage f.
     - case terms_threshold in ``+test=degenerate`` (13 to 17 terms, pairs
       0 to 2 weighted in two windows, 15 and 16 terms at the threshold),
       model tests
     - passes in run S7
   * - E4
     - An all-zero tap gives S0 = 0 and a count of 0, and STATUS.INCOHERENT
       would read 7 where release 1.1 gives 0. A single tone has S0 at or
       above FLOOR and D = 0, and would read INCOHERENT too.
     - minor
     - The count applies only where the solver would give a slope: S0 at or
       above FLOOR and D not zero.
     - cases zero and tone in ``+test=degenerate`` with their STATUS
       values, model tests
     - passes in run S7
   * - E5
     - The directed cases narrow, solver_tie and solver_saturate expect
       slopes from 2 to 10 weighted pairs, and would read NOSLOPE under the
       count, leaving the solver's small-D, tie and saturation logic
       unobserved.
     - minor
     - These cases run with COHERE.LIMIT of 8192 or more, which turns the
       count off, and terms_threshold covers the count itself.
     - the three cases in ``+test=degenerate``, the mutant item of the
       configuration of ECO 1
     - the cases pass in run S7. The mutant item catches 25 of 30, the same
       five survivors as release 1.1, none in the solver's small-D, tie or
       saturation logic

Row D3 of section 3, three tones with one term of R, is fixed by ECO 1 in
release 1.2: every such window of the model reads INCOHERENT (specification,
section 2.9.1), and case sparse_tones in ``+test=coherence`` shows it.

----------------------------
5 Review of speed grade 1200
----------------------------

The plan of the speed grade (specification, section 10) and its limits were
reviewed by reading the plan, the limits of the block and of the grade, the
floorplan, clocking and budgets of the specification, the constraints, the
flow's settings, and the run records of S5 and ECO 1. The first draft let
the floorplan, SRAM columns, grid and tree be redesigned freely, and said
nothing of the grade's own constraints. Rows G1 to G6 come from that review.
Run T6 is the sign-off of the grade's first layout in a working checkout,
and run S8 the whole sign-off run of the three configurations in a clean
clone (run records "Speed grade 1200, netlist N7, layout K1 and sign-off
run T6" and "Sign-off run S8").

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 20 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The core is 19,415 µm², and the floorplan check allows at most 55%,
       so the cells of a new netlist may grow to 8,150 µm² beside the
       SRAMs' 2,528 µm². A netlist 1.5% larger than release 1.2's fails the
       check on every landing.
     - serious
     - Trial synthesis at 0.833 ns first, and closure by placement, sizing
       and SLVT cells, not by a larger netlist.
     - the trial synthesis N7 and the floorplan check of the grade
     - N7 has 0.15% more area than N6 and starts at 54.5%. The check
       passes in T6 and S8
   * - G2
     - The side pins are spread over the SRAM stack's height, so raising
       the stack by one 2.16 µm step moves all 373 side pins. The contact
       columns of the IR plan sit over the SRAM columns, and a column
       25 µm from its feed dropped 3.46% and 4.26% in run S3.
     - serious
     - The SRAM columns stay where release 1.2 places them, by the same
       floorplan scripts and settings.
     - ``frozen`` ports, pins and pin order against the 1.2 DEF, the
       floorplan check's SRAM columns, the ``ir`` item
     - passes in T6 and S8. The SRAMs' places and the abstract equal
       release 1.2's, and the drop is 0.53% on VDD
   * - G3
     - The chip applies an offset equal to the block's mean insertion
       (290.2 ps at SS, 171.5 ps at FF), and the port budgets count from
       the mean inside the block, so the sign-off cannot see a change. A
       tree with 260 ps of insertion would capture the tap 30 ps early at
       SS, and at FF launch ``tap_grp`` and ``dly_`` 18 ps early.
     - serious
     - The mean insertion stays within 10 ps of release 1.2's at SS and FF.
     - the clock report with ``CLOCK_OFFSET`` at both corners, goals on
       ``clock_arrival_clk_func_SS_ns`` and ``_FF_ns``
     - passes in T6 and S8: 289.9 and 172.3 ps, -0.3 and +0.8 ps from
       release 1.2
   * - G4
     - The spare reach of 29 µm gives each spare wire 44.4 ps, a twentieth
       of 889 ps. At 833 ps the share is 41.65 ps, which the wire model
       gives at 28.5 µm.
     - minor
     - The grade's reach is derived again for its cycle (28.5 µm).
     - the floorplan check's spare distance on the grade
     - passes in T6 and S8, farthest register 26.6 µm
   * - G5
     - Synthesis read the block's functional constraints by name (889, 578
       and 400 ps), and the design description carried 0.889 ns, so the
       testbench would run at 0.889 ns and the power check would find the
       clock 6.7% off. Editing those files would change releases 1.1 and
       1.2.
     - minor
     - The grade has its own constraint files and design description, and
       synthesis takes the constraints as an argument.
     - the ``sdc``, ``bench`` and ``power`` items of the grade, the
       checksums of releases 1.1 and 1.2 rebuilt
     - passes in T6 and S8 (bench and power at 0.833 ns). S8 rebuilt every
       view of 1.1 and 1.2 with the release notes' checksums
   * - G6
     - The integration notes fix 20 straps a net on M9 at a 5.4 µm pitch,
       and the chip's pads land on two straps each.
     - minor
     - M8, V8 and M9 stay as release 1.2 builds them.
     - ``frozen`` layers M8, V8 and M9 against the 1.2 DEF
     - passes in T6 and S8. The special nets of the two DEFs are identical

The port budgets (tap 264 ps, ``dly_`` 431 ps), the slacks of run S5 carried
to 0.833 ns, the SRAM read path (566 ps), the order in which the limits
bind, and the SLVT leakage and IR drop were found sound by reading.

-------------------------------------
6 Review of the two-lane derivative
-------------------------------------

The plan of the two-lane derivative (specification, section 11) and its
limits were reviewed by reading the plan, the block's limits, the
specification's sizing, floorplan, pin, grid and IR sections, the flow's
floorplan, macro, pin and grid scripts, the floorplan check, the
contact-plan script, the testbench, its internal checks, the vector
generator and the run records, against a trial synthesis at ``LANES`` = 2.
The first draft kept the RTL as it was, wrote the vectors into the block's
folder and left the flow scripts and the contact plan unchanged. Rows L1 to
L7 come from that review. Run T7 is the sign-off of the derivative's layout
F3 in a working checkout (run record "Two-lane derivative, netlist N8,
layouts F1 to F3 and sign-off run T7").

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 20 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - ``rtl/fse.sv`` sets ``LANES`` = 3, the testbench instantiates
       ``fse`` without parameters and the sign-off bench refuses an
       override, while only synthesis takes the lane count from make. A
       six-SRAM netlist would be proved against a nine-SRAM RTL, and the
       case ``lanes2_basic`` fails against the three-lane guard bit.
     - serious
     - ``eco/fse_lanes2.patch`` sets the default to 2 on a copy of release
       1.2's sources.
     - the derivative's ``bench`` and ``equiv`` items, ``make
       fse_lanes2-equiv``, and the own check ``fse_lanes2-srams``
     - passes in T7: bench 16 of 16, equivalence 6 of 6, the proof
       EQUIVALENT with six SRAM boxes, six SRAMs in RTL, netlist and layout
   * - L2
     - ``tb/fse_checks.sv`` sets ``LANES`` = 3 and reaches ``g_lane[2]``,
       which does not exist at two lanes, so the internal checks stop at
       elaboration.
     - serious
     - The same patch sets the checks' lane count to 2 in the copy. The
       locked file stays.
     - the derivative's bench-checks, with the clock edges of six SRAMs in
       their summary
     - passes in T7, 12 of 12 runs. The workload counts 214,560 SRAM clock
       edges in 17,880 cycles, two pins of six SRAMs
   * - L3
     - ``flow/macros.tcl`` stops on three columns of two lanes, the pin
       script spreads 324 west pins over the 67.2 µm stack at 0.207 µm,
       and the floorplan check wants one lane a column and 95% of a lane's
       registers in one region, which the shared Stokes column breaks.
     - serious
     - Columns by lane and statistic, a Stokes region, a west pin span of
       at least 93.3 µm and the check's rules, all from the derivative's
       settings (``flow/fse_lanes2.tcl``). The block's settings keep the
       old behaviour.
     - the floorplan check on the derivative's placed DEF, with the new
       items column pitch, pin pitch and west pin span, and the view
       checksums of releases 1.1 to 1.3
     - passes in T7: three columns of 2 at 32.4 µm, every region 99.7%
       or more, pins 0.288 µm apart over 93.312 µm. A rebuild of 1.1, 1.2
       and 1.3 with the changed scripts gave every view and database of the
       release notes
   * - L4
     - The contact script places pads at x = 7.83 + 32.4 i, so on a
       101.3 µm die the east SRAM column stands 14.2 µm from the nearest
       pad. Run S3 dropped 3.46% and 4.26% with a column 25 µm from its
       feed.
     - serious
     - The SRAM columns stand at the 32.4 µm contact pitch, the contact
       grid's first column is centred over the west one
       (``feed_points.py --over-srams``), and the M9 straps move so that
       each pad covers two straps of its net.
     - the ``ir`` item with ``signoff/fse_lanes2_contacts.toml``
     - passes in T7: 0.58% on VDD, 0.51% on VSS, 15 pads a net with 180
       points each
   * - L5
     - ``model/gen_cases.py`` asserts three-lane figures (additions of
       ``tone``, ``odd_peak`` and ``window_change``, and the ``peak45`` sum
       of two words with EXP 11).
     - serious
     - The checks follow the lane count, and ``peak45`` at two lanes checks
       the rounding case of one word alone. ``coherence_edge``,
       ``solver_tie`` and ``solver_saturate`` also needed two-lane inputs
       (specification, section 11.1).
     - the generator's check of the derivative's folder (``make
       fse_lanes2-cases-check``), the patched model's tests
     - passes. The check fails on a changed vector line, and the patched
       generator at three lanes writes release 1.2's folder exactly
   * - L6
     - Written into ``tests/cases``, the two-lane vectors would overwrite
       release 1.2's 88 files and fail the vectors' check.
     - minor
     - The vectors go to ``tests/cases_lanes2``, and the derivative's design
       description points its runs there.
     - the vectors' check of both folders, the checksums of releases 1.2
       and 1.3
     - passes. ``make cases-check``, ``eco1-cases-check`` and
       ``fse_lanes2-cases-check`` pass, and the rebuilt views of 1.2 and
       1.3 equal the release notes'
   * - L7
     - About 2,500 µm² of lane cells in 4,130 µm², less the 50% strips at
       the SRAM pins, fills the lane regions to about 70%.
     - minor
     - The fill of each region is measured at placement, with the two
       arrangements compared, before the fit band's edge is moved.
     - the placement comparison's fill, worst paths by class and global
       route overflow (``make fse_lanes2-compare``)
     - measured: lane 0 90%, lane 1 76%, Stokes 57% by the placer's count.
       Every class kept over 60 ps of setup after routing and the buffer
       strips held 50%, so the band's edge stays. Two columns overflowed
       the fit band (101.7%)

The outline, the north bands of both arrangements, the pin room on the east
and south edges, the fit time, the accumulator range at W = 1,024, the lane
crossings, the port budgets, the SRAM read path, the clock tree, the 29 µm
spare reach and the cell ceiling were found sound by reading.

-----------------------------------
7 Review of the low-power respin
-----------------------------------

The plan of the low-power respin (specification, section 12) and its limits
were reviewed by reading the plan, the requirements, the specification's
accumulation, window control, reset, clock-gating, scan, clock-tree and
budget sections, the SRAM wrapper, the accumulator, the clock-gate wrapper,
the top level, the internal checks, the flow's clock scripts, the
constraints, the speed grade's configuration and the SRAM's Liberty view.
The first draft opened the read register's gate in the cycles in which its
port reads, left the new gates under the rule that every gate is open in
reset, keyed the closed lane gate to the fit's state, and held the SRAM
places by the ``[frozen]`` table. Rows P1 to P4 come from that review. Run
T9 is the sign-off of the respin's layout L4 in a working checkout (run
record "Low-power respin, netlist N9, layouts L1 to L4 and sign-off run
T9").

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 20 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - The port reads on ``m2_read``, and the read register loads zero on
       ``m3_clear`` or the SRAM's word one edge after the read. A gate open
       only in the read cycles never clears the register for the first
       sweep, so each first write adds the word that the last fit read, and
       keyed to the port's enable it passes the read edge, so the fit
       would take pair p - 2's word.
     - serious
     - The read register's gate is open in the cycle after each read of its
       port (``read_done``) and in the cycle of a first-sweep clear.
     - the locked testbench on the patched RTL and both netlists, and the
       internal check of read register edges with the copies
       ``word_gate_early`` and ``word_gate_no_clear``
     - passes in T9: bench 16 of 16, gate-level runs 24 of 24, 82,944 read
       register edges checked in the workload. Both copies fail the check
   * - P2
     - The synchronized reset ORed into every gate's enable (sections 7.2
       and 7.4) gives at least four SRAM clock edges with both enables low
       in each reset of the minimum length, which breaks the check of no
       edge outside an enabled cycle.
     - minor
     - The SRAM port gates take no reset term, and section 12.2 amends
       the rule for them.
     - the internal check of one edge per enabled cycle through every reset
       of the testbench, the copy ``sram_gate_reset``, and the four-state
       reset simulation of the SRAM clock pins
     - passes in T9. The check runs from the third edge of the first core
       reset through every later reset, the copy fails it, and no SRAM
       clock pin is unknown after reset on the RTL or the final netlist
   * - P3
     - The testbench sets its fit state as the window's last beat is
       driven, while the lane gate must pass edges 0 to 8 of that beat, the
       last of which writes the last word. A rule keyed to the fit state
       fails in every window.
     - minor
     - The lane gate is judged closed from the cycle after the fit's start
       (edge 8 of the last beat) to ``dly_valid``.
     - the internal lane check on every window, and the copy
       ``lane_gate_open``
     - passes in T9 (7,048 fit edges with the lanes shut in the workload).
       The copy with release 1.2's lane gate fails at edge 10
   * - P4
     - The ``[frozen]`` table reaches the SRAMs only through its placement
       item, which fails on any start cell moved, and the respin moves the
       read registers and rebuilds the SRAM clock leaves.
     - minor
     - The table keeps the speed grade's items (ports, pins, pin order,
       outline, M8, V8 and M9), and the floorplan check holds the SRAM
       places against release 1.2's DEF.
     - the respin's ``frozen`` item and the floorplan check's ``sram
       places``, with the bad input ``sram_moved``
     - passes in T9: frozen 7 of 7, nine SRAMs as placed in release 1.2.
       The bad input fails

The power figure (5.38 pJ of clock a cycle and 0.13 mW of leakage a macro,
each port clocked in 8,192 of about 17,900 workload cycles, 2.90 mW a
macro, 68.5 mW for the block against the 72 mW goal), the gate enables'
setup at SS and hold at FF, the area of 27 gates in the slot's headroom, the
shift of the mean insertion when 576 read registers move behind their gates
(about 1 ps), the lane gate's closing after the last write, a ``WINDOW``
write mid-window, scan shift with the gates open by ``scan_en``, and each
reset alone were found sound by reading. The shift of the mean insertion
came out larger in the layout, for another cause: the tree as a whole was
built 16 ps shorter (specification, section 12.6).

8 Review of the hand-off revision
---------------------------------

The plan of release 1.6 (specification, section 12.8) was reviewed by
reading the plan, the requirements, the respin's run record, the tree stage
and the respin's settings, the clock report, the specification's clock-tree
and respin sections, the sign-off configurations, the vector folder rule,
the model's tests, the make files and CI. The first draft balanced the read
registers alone for a 20 ps skew, held setup and hold to within 2 ps of
release 1.5, listed only the vector checks and design descriptions as
following the moved folders, and took CI's 21 min 20 s as its own time.
Rows H1 to H4 come from that review. Run T10 is the sign-off of the
revision's layout L14 in a working checkout (run record "Hand-off revision
of the respin, layouts L5 to L14 and sign-off run T10").

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 20 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - At release 1.5's mean of 295.0 ps the fit engine's registers reach
       about -8.9 ps and the port registers up to +11.4 ps, so with every
       read register on the mean the skew is still about 20.3 ps, as
       release 1.2's 21.6 ps and the grade's 20.6 ps show.
     - serious
     - The 20 ps is budgeted across the read registers, the fit branch and
       the tap slots, each hung by arrival with its own offset, the root is
       sized again with them, a routed trim in the ECO takes the rest, and
       the clock report's skew limit is a setting of the respin alone.
     - the clock report on the respin's layout in ``make signoff``, with
       the bad input ``clock_skew``
     - passes in T10: 16.7 ps at SS, mean +2.6 ps from release 1.2's. The
       bad input fails at 21.6 ps
   * - H2
     - Layouts L3 and L4 differ only in the root cell, and their routed
       setup differs by 12.6 ps. Hold is repaired to the flow's 5 ps
       margin, so a rebuilt tree at +6 ps would fail a rule of 2 ps from
       release 1.5's +10.6 and +7.3 ps.
     - serious
     - Setup and hold are judged at the sign-off's limits with the flow's
       margins, and the run record gives each path class against L4 with
       the cause of any loss beyond the L2 to L4 spread.
     - the respin's timing items, and the path classes in the run record
     - passes in T10: setup +53.6 ps, hold +11.0 ps at FF in both modes.
       Three classes lose 14 to 17 ps of setup, each with its cause in the
       run record, section 4
   * - H3
     - The model's test of the committed vectors takes every subfolder of
       ``tests/cases`` for a case, the ECO's design rule maps a run's
       folder by the name ``tests/cases_NAME``, and the derivative's power
       workload names ``cases=cases_lanes2``, so moved folders fail
       ``make model``, feed the derivative's skews run the three-lane
       vectors and leave its power item with no run.
     - serious
     - The test, the vector checks, the generators' defaults, the rule,
       the design descriptions, make targets, the derivative's patch and
       the power workload follow the folders, and the checks compare
       exactly the files that each release owns.
     - ``make ci``, the bad input ``case_misplaced``, and the clean
       sign-off run of release 1.6
     - ``make ci`` passes and the bad input fails. In S11 every figure,
       power and view of the four earlier configurations equals S10's, with
       the same 36 bench runs each, renamed with their folders (the
       derivative's ``cases=lanes2``)
   * - H4
     - CI's 21 min 20 s was measured beside release run R6 on eight other
       cores, and the run beside R4 took 17 min 23 s, while the flow and
       bench items pin to the same four cores.
     - minor
     - CI is timed alone in a fresh clone, item by item, and is run side by
       side only if it is then over its aim.
     - the timed dry run in the README
     - CI alone in a fresh clone of commit 400ab40 with an empty home
       folder took 19 min 29 s, under its aim, so its items stay in one
       sequence

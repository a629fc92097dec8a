==========================
Burgundy-FSE design review
==========================

The plan of the block was reviewed before design work began, by working
concrete cases through it and recomputing its budgets. The plan was then
fixed for each fault, and no requirement was eased. Rows R1 to R12 come from
the review of the plan, rows S1 to S3 from a second review of the plan, and
rows B1 and B2 are the two budgets that the review left open. The table below
gives each failing case with its severity, the fix and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 22 8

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
     - model test of small injected skews, ``+test=skews`` (case
       skew_small)
     - planned
   * - R2
     - An all-zero tap, or a tone that leaves weight on one bin pair, gives
       D = 0. The divider returns all ones and the loop drives the delay
       words to the rail.
     - serious
     - D = 0 or S0 below FLOOR gives no slope, a NOSLOPE bit and a zero
       loop increment.
     - ``+test=degenerate`` (cases zero and tone)
     - planned
   * - R3
     - W = 17 leaves groups 0 and 1 one addition ahead. An exponent taken in
       the last sweep sees frame 16 alone, misses groups 2 and 3, and a
       strong group-2 bin overflows its weight.
     - serious
     - Gather the exponent over the final write of each address, in
       frames W-2 and W-1, and state the uneven addition count.
     - ``+test=windows`` (case odd_peak)
     - planned
   * - R4
     - The largest word at 45 degrees with both parts near 2^20. An exponent
       that fits each part in 12 bits allows a magnitude of 5791, and 9537
       with the CORDIC gain, past 4095.
     - serious
     - Shift the parts into [-1024, 1023], so the weight with the gain of
       1.6468 stays at or below 2389.
     - model test at 45 degrees, ``+test=skews`` (case peak45)
     - planned
   * - R5
     - Three lanes, W = 1024, steady signal. The two words of a group-0 pair
       are each near the exponent's bound, so their sum needs 13 bits of
       weight and reaches 2^31 in a 32-bit adder.
     - serious
     - A 33-bit pair adder and one guard bit in the exponent at three
       lanes, with the 2:1 addition count stated.
     - model test at three lanes, and the testbench case lanes3_basic if
       trial synthesis chooses three lanes
     - planned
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
     - planned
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
     - planned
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
     - planned
   * - R9
     - Each SRAM clock pin is 25 fF, so a macro adds 50 fF. Hung on an
       existing BUFx4 leaf after the tree, its slew at TT rises from about
       38 ps to 130 ps against a 60 ps limit, and the leaf's flops arrive
       about 60 ps late at SS.
     - serious
     - Each SRAM gets a leaf buffer of its own, sized for its load and
       balanced with the registers.
     - sign-off checks clocks and electrical, the project's clock-slew
       measurement at each corner and mode
     - planned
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
     - planned
   * - R11
     - Once the loop has converged, a zero increment changes no word, so no
       strobe comes and the ``fit_cycles`` figure never ends.
     - minor
     - ``dly_valid`` follows every completed fit.
     - ``+test=workload`` with a converged loop (case converge), printing
       ``fit_cycles``
     - planned
   * - R12
     - WINDOW is written from 1024 to 16 at frame 600. An equality compare
       misses until the counter wraps, and the window runs 1040 frames.
     - minor
     - WINDOW, GAIN, FLOOR and CTRL.LOOP are latched when the window arms.
     - ``+test=windows`` (case window_change)
     - planned
   * - S1
     - A skew of +1.5 samples between XI and XQ turns the phase by 48 units a
       bin pair. The raw phase wraps at pair 171, and a fit of wrapped
       phases gives a wrong slope.
     - serious
     - Unwrap the phase in readout order before the sums, with the
       unwrapped value clamped to 19 bits.
     - model test with a +1.5 sample skew, ``+test=skews`` (cases
       skew_large and anti_phase)
     - planned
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
     - planned
   * - S3
     - A window aborts, and the next frame start is presented while
       ``tap_grp`` still holds the aborted window's value. The equalizer
       holds the slots that the new window would capture.
     - serious
     - ``tap_grp`` returns to 0, the first frame start after the abort is
       let pass and the window arms at a later one.
     - ``+test=frames`` (frame start in the cycles after an abort)
     - planned
   * - B1
     - Static IR drop with each SRAM at 2.0 mW. The SRAMs draw several times
       the logic's power density, so the drop depends on the strap pitch
       near the SRAM columns (M8 crossings about 10 um apart there).
     - open budget
     - The first routed grid sets the strap pitch, and the run records
       give the drop.
     - sign-off check ir, 2% on VDD and on VSS
     - planned
   * - B2
     - Hold on the tap inputs at FF with a minimum input delay of 0. The
       clock arrival at the pin registers must be covered by the input wire
       or by hold buffers, which cost setup in the 284 ps budget at SS.
     - open budget
     - The first clock tree keeps the port-register tree short, and the
       run records give hold and setup slack on the tap inputs.
     - sign-off check slack, hold at FF and setup at SS
     - planned

======================
Burgundy-FSE interface
======================

-------
1 Ports
-------

The block ``fse`` has a tap port from the equalizer's FFT on the west edge,
the delay words to the receiver front end on the east edge, and the clocks,
resets, APB3 port and scan ports on the south edge. The port budgets are
derived in the specification, section 8. The west-edge ports are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 28 6 9 8 49

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``tap_valid``
     - in
     - 1
     - clk
     - the cycle carries a beat
   * - ``tap_frame_start``
     - in
     - 1
     - clk
     - the beat is beat 0 of a frame (read only with ``tap_valid``)
   * - ``tap_xk_i``, ``tap_xk_q``
     - in
     - 40 each
     - clk
     - X(k) of four slots, real and imaginary parts, k = p
   * - ``tap_xm_i``, ``tap_xm_q``
     - in
     - 40 each
     - clk
     - X(512 - p) of four slots, the mirror bin (bin 0 for p = 0)
   * - ``tap_yk_i``, ``tap_yk_q``
     - in
     - 40 each
     - clk
     - Y(k), as for X
   * - ``tap_ym_i``, ``tap_ym_q``
     - in
     - 40 each
     - clk
     - Y(512 - p), as for X
   * - ``tap_grp``
     - out
     - 2
     - clk
     - slots that the lanes take in the next frame (0 or 2)

The east-edge ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 6 9 8 49

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``dly_xi``, ``dly_xq``, ``dly_yi``, ``dly_yq``
     - out
     - 12 each
     - clk
     - delay words, two's complement, 1/1024 sample
   * - ``dly_valid``
     - out
     - 1
     - clk
     - one-cycle strobe after every completed fit

The south-edge ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 6 9 12 45

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - clock
     - core clock, 0.889 ns
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low, asynchronous
   * - ``apb_pclk``
     - in
     - 1
     - clock
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - none
     - APB reset, active low, asynchronous
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb_pclk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - apb_pclk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb_pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb_pclk
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - apb_pclk
     - transfer end and error response
   * - ``scan_en``
     - in
     - 1
     - either, in shift
     - scan enable, held at 0 in ``func``
   * - ``scan_in``
     - in
     - 16
     - either, in shift
     - chain inputs, one per chain
   * - ``scan_out``
     - out
     - 16
     - either, in shift
     - chain outputs, 0 in ``func``

---------------
2 Tap interface
---------------

2.1 Beats and frames
====================

A beat is a ``clk`` cycle in which ``tap_valid`` is 1. Only beats count, and
``tap_valid`` may be 0 between any two beats for any number of cycles. A frame
is 64 beats. Its first beat, beat 0, has ``tap_frame_start`` = 1, and beats 1
to 63 have it at 0. ``tap_frame_start`` is read only in beats.

Slot s of a 40-bit tap bus is bits 10s+9 to 10s, a 10-bit two's complement
value. In beat c (0 to 63) of a frame, slot s carries bin pair p = 4c + s.
The ``_k`` buses carry bin p and the ``_m`` buses the mirror bin 512 - p, so
that slot 0 of beat 0 carries bin 0 on both. The ``_i`` buses carry the real
part and the ``_q`` buses the imaginary part. Bin group g = p mod 4 is the
slot number, so one slot carries one group for a whole frame.

2.2 Slots and lanes
===================

Frame f of a window has sweep phase f mod 2, and each lane takes one slot per
frame according to that phase. The slots taken in each phase are listed
below.

=====  ========  ======  =================  =================
Phase  tap_grp   Lane 0  Lane 1 (LANES>=2)  Lane 2 (LANES=3)
=====  ========  ======  =================  =================
0      0         slot 0  slot 1             slot 2
1      2         slot 2  slot 3             slot 0
=====  ========  ======  =================  =================

The data of a slot that no lane takes in a frame are ignored and may take any
value, so the equalizer may hold them. The block is built with ``LANES`` = 3
and takes three slots in every frame. The equalizer presents slot
2 - ``tap_grp`` as well, because ``tap_grp`` names only the slots of lanes 0
and 1, so it may hold slot 3 in phase 0 and slot 1 in phase 1.

2.3 Bin-group select
====================

``tap_grp`` is twice the phase that the lanes take in the next frame, so it
is 0 or 2 and bit 0 is always 0. It comes straight from a flop. The slots of
a frame are named by the value of ``tap_grp`` in the cycle in which that
frame's frame-start beat is presented at the pins. Its values are listed
below.

==============================================  =========================
Condition                                       tap_grp
==============================================  =========================
core reset, IDLE, ARMED, DRAIN, FIT             0
frame f of a window, f = 0 to W-2               2 x ((f + 1) mod 2)
frame W-1, the last of the window               0
after an abort                                  0
==============================================  =========================

In the last frame the next frame that the lanes take is frame 0 of a later
window, which has phase 0. ``tap_grp`` changes no later than the third cycle
after the beat that causes the change is presented (the beat that arms, the
frame-start beat of the next frame, or the aborting beat). It then holds until
the next such beat, which comes at least 64 cycles later.

2.4 Beats taken and ignored
===========================

What the block does with a beat depends on the window state (specification,
section 3). The outcome of each kind of beat is given below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - State
     - Beat with frame start
     - Beat without frame start
   * - core reset
     - ignored
     - ignored
   * - IDLE
     - ignored
     - ignored
   * - ARMED
     - arms the window as beat 0 of frame 0, except the first frame start
       after an abort, which is let pass
     - ignored
   * - ACCUM, after beat 63 of frames 0 to W-2
     - beat 0 of the next frame, taken
     - aborts the window
   * - ACCUM, any other beat
     - aborts the window
     - taken
   * - DRAIN, FIT
     - ignored
     - ignored

The window ends with beat 63 of frame W-1, and later beats are ignored until
the next window arms. The first frame start after an aborting beat is let
pass whether the block is then in IDLE or in ARMED.

A frame start presented in the cycle after ``dly_valid`` or later arms the
next window when CTRL.EN is 1. One presented before the cycle of
``dly_valid`` is ignored, and one presented in that cycle may either arm or
be ignored. A frame start presented after the completion (``apb_pready``) of
the write that sets CTRL.EN can arm, and one presented before the write's
setup phase is ignored.

---------------
3 Delay words
---------------

The delay words ``dly_xi``, ``dly_xq``, ``dly_yi`` and ``dly_yq`` are 12-bit
two's complement values in units of 1/1024 sample, driven straight from
flops. They change only in a cycle in which ``dly_valid`` is 1, which is the
first cycle in which the new words are at the pins, and hold their values
otherwise. They are 0 after reset and while the core is in reset.

``dly_valid`` is a one-cycle strobe after every completed fit. It comes also
when CTRL.LOOP or every bit of LOOPEN was 0 at the arm or when no word
changes, so the words may be
equal before and after the strobe. No strobe follows an aborted window or a
window cut by a core reset.

The throughput figure ``fit_cycles`` is the number of ``clk`` cycles from the
edge that captures the window's last beat at the pins to the edge after which
``dly_valid`` is 1. It is at most 960. The specification, section 4, gives
the figure measured in sign-off run S4 and its parts.

-------------
4 APB3 port
-------------

The register port follows AMBA 3 APB with wait states and the error
response. The address is a 12-bit byte address with bits 1:0 ignored, data
are 32 bits and there are no byte strobes. The block takes the address, the
write data and the direction when the access starts, and the master holds
them stable for the whole access, as APB3 requires.

``apb_pready`` is 1 only in the cycle that completes an access, and
``apb_pslverr`` is valid only in that cycle and 0 otherwise. ``apb_prdata``
carries the read value in the completing cycle of a read without error and is
0 in every other cycle.

In ``func`` a normal access has three wait states. The request reaches the
core end, is performed and is acknowledged within four ``clk`` cycles, well
inside one ``apb_pclk`` period, and the acknowledge then takes two
``apb_pclk`` cycles through its synchronizer. The master must still wait for
``apb_pready``, because the count grows after an APB reset (section 8.3) and
with a slower ``clk`` (section 8.1).

An access completes with ``apb_pslverr`` = 1 in the cases below:

- its setup phase falls while the APB end sees the core reset, and it then
  completes in its first access-phase cycle with no effect,
- it is in flight when the APB end first sees the core reset, and it then
  waits for its acknowledge, which the core end returns in reset too, and
  completes when that arrives,
- its setup phase falls while the APB end is in its own reset, or it was
  in flight as the APB end entered its own reset and the master still holds
  it afterwards. ``apb_pready`` stays 0 in the reset, and the access
  completes one cycle after the APB end leaves its reset, with no further
  effect.

In the second case a write may have been performed before the core end saw
the reset, and its effect is then lost with the reset. In the third case a
write in flight may or may not have been performed before the core end saw
the APB reset, and it is never performed afterwards. No other access gets an
error. Addresses without a register read 0 and ignore writes, and writes to
read-only registers are ignored, all with ``apb_pslverr`` = 0 and normal
wait states.

-----------
5 Registers
-----------

The registers are 32 bits wide, and bits without a field read 0 and ignore
writes. The register map is given below.

.. list-table::
   :header-rows: 1
   :widths: 9 13 12 48 18

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:0] identifier
     - 0x4653_4501
   * - 0x004
     - CTRL
     - RW
     - [0] EN, [1] LOOP
     - 0
   * - 0x008
     - WINDOW
     - RW
     - [10:0] W, the window in frames, taken as 16 below 16 and as 1024
       above 1024
     - 16
   * - 0x00C
     - GAIN
     - RW
     - [2:0] KIQ, [6:4] KXY
     - 0x33
   * - 0x010
     - FLOOR
     - RW
     - [20:0] floor for S0
     - 1
   * - 0x014
     - STATUS
     - RO, bit 4 W1C
     - [0] ARMED, [1] ACCUM, [2] FIT (drain or fit), [4] ABORT (sticky),
       [10:8] NOSLOPE of the last fit, bit s for statistic s,
       [14:12] INCOHERENT of the last fit, bit s for statistic s
     - 0
   * - 0x018
     - FITS
     - RO
     - [15:0] completed fits, wrapping
     - 0
   * - 0x01C
     - EXP
     - RO
     - [4:0] e of statistic 0, [12:8] of statistic 1, [20:16] of
       statistic 2, of the last fit
     - 0
   * - 0x020
     - SKEW_XIQ
     - RO
     - [31:0] skew of statistic 0, 16 bits sign-extended
     - 0
   * - 0x024
     - SKEW_YIQ
     - RO
     - [31:0] skew of statistic 1, 16 bits sign-extended
     - 0
   * - 0x028
     - SKEW_XY
     - RO
     - [31:0] skew of statistic 2, 16 bits sign-extended
     - 0
   * - 0x030
     - DLY_XI
     - RO
     - [31:0] ``dly_xi``, 12 bits sign-extended
     - 0
   * - 0x034
     - DLY_XQ
     - RO
     - [31:0] ``dly_xq``, 12 bits sign-extended
     - 0
   * - 0x038
     - DLY_YI
     - RO
     - [31:0] ``dly_yi``, 12 bits sign-extended
     - 0
   * - 0x03C
     - DLY_YQ
     - RO
     - [31:0] ``dly_yq``, 12 bits sign-extended
     - 0
   * - 0x040
     - COHERE
     - RW
     - [13:0] LIMIT of the coherence test, 8192 and above turn it off
     - 0x0600
   * - 0x044
     - LOOPEN
     - RW
     - [0] loop of XIQ, [1] loop of YIQ, [2] loop of XY
     - 0x4

WINDOW reads back the 11 bits as written, and the clamp applies when a window
arms. COHERE reads back its 14 bits as written. WINDOW, GAIN, FLOOR, COHERE,
LOOPEN and CTRL.LOOP are latched when a window arms and hold for that window
and its fit. CTRL.EN is read live by the window control. STATUS bits 2:0
show the current state (all 0 in IDLE). Writing 1 to STATUS bit 4 clears
ABORT, and the other bits of a STATUS write are ignored. FITS, EXP, SKEW_*,
STATUS.NOSLOPE and STATUS.INCOHERENT are loaded in the cycle of
``dly_valid``, and a statistic without slope reads 0 in its SKEW register.
A statistic that is INCOHERENT also has its NOSLOPE bit set (specification,
section 2.9).

INCOHERENT of statistic s is set when its roughness sum exceeds LIMIT x S0,
or when the sum received fewer than 16 terms while S0 reaches FLOOR, D is
not 0 and LIMIT is below 8192 (specification, section 2.9). The second cause
is new in release 1.2. STATUS does not show which cause set the bit, so
software cannot tell a sparse statistic from a rough one. The count never
marks a statistic below FLOOR or with D = 0, so an all-zero tap and a single
tone read NOSLOPE without INCOHERENT, as in release 1.1. A LIMIT of 8192 or
more turns off both causes.

The increment from the slope of statistic s is used only when the latched
CTRL.LOOP is 1 and the latched LOOPEN[s] is 1. LOOPEN resets to the XY loop
alone, and software sets bits 0 and 1 only for traffic with the spectral
asymmetry or I/Q correlation that the I/Q loops need (specification, section
2.10). The SKEW registers and STATUS show every fit result whatever LOOPEN
holds, so software can watch a statistic whose loop is disabled. The DLY registers
read the delay words live. An abort changes none of the fit results.

---------------------
6 Register crossing
---------------------

The registers live in the ``clk`` domain, and the APB end reaches them by a
toggle handshake. The APB end holds the address, the write data and the
direction in ``apb_pclk`` flops and toggles ``req``. The core end
synchronizes ``req`` in two flops, performs the access in one ``clk`` cycle
when the synchronized ``req`` differs from its ``ack`` flop, captures read
data into a hold register and sets ``ack`` equal to ``req``. The APB end
synchronizes ``ack`` in two flops and completes the access when the
synchronized ``ack`` equals ``req``. The held data and the read-data hold
register are stable whenever the other side samples them.

Only one access is in flight at a time. A register that the core updates
changes in one ``clk`` cycle, so a read returns its value before or after a
simultaneous update, never a mix of fields. Registers read in separate
accesses may belong to different fits if a fit completes between them, and
reading FITS before and after shows whether one did.

--------------------------
7 Requests that meet
--------------------------

Where two requests can meet on one register or resource, the outcome is given
below, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write of WINDOW, GAIN, FLOOR, COHERE, LOOPEN or CTRL.LOOP during a
       window
     - the register takes the new value at once, the running window and its
       fit keep the latched values, and the next window to arm takes the new
       ones
   * - Such a write performed in the cycle of the arming beat
     - the order is free, and the window takes all fields of a register
       either before or after the write
   * - Write clearing CTRL.EN during a window (ACCUM, DRAIN or FIT)
     - the window and its fit complete with ``dly_valid``, and the block then
       goes to IDLE
   * - Write clearing CTRL.EN in ARMED
     - the block goes to IDLE and no window arms, but a frame start in the
       same cycle may arm first (the order is free)
   * - Read of STATUS, FITS, EXP or SKEW_* in the cycle in which a fit
       loads them
     - the value before or the value after, never a mix
   * - Read of DLY_* in the cycle of ``dly_valid``
     - the word before or the word after
   * - Write of 1 to STATUS.ABORT in the cycle of a new abort
     - the set wins and ABORT reads 1
   * - Write of 0 to STATUS.ABORT in any cycle
     - no effect
   * - SRAM read and write ports of one macro
     - never the same address in one cycle (specification, section 2.3)
   * - Readout of the fit and accumulation of a window
     - never overlap, because the readout starts after the last write has
       left the lanes and the next window arms only after ``dly_valid``
   * - Frame start during DRAIN or FIT
     - ignored
   * - Access during a core reset or an APB reset
     - section 8

-----------
8 Resets
-----------

8.1 Length and overlap
======================

``rst_n`` and ``apb_presetn`` are active low and asynchronous at the pins.
Each must be held low for at least 3 ``apb_pclk`` periods (30 ns) in ``func``,
which covers more than 33 ``clk`` periods. These rules, and those of section
4, hold for a ``clk`` period from 0.833 ns to 10 ns with ``apb_pclk`` at 10
ns, with the same minimum length, and a normal access then has at most 6 wait
states (3 up to a ``clk`` period of 2.5 ns). Both clocks must run while a
reset pin is low, because each pin reaches the logic only through the two-flop
synchronizers of both domains and acts as a synchronous reset. The two resets
may overlap in any order and for any length. A reset reaches the logic of each
domain within 3 cycles of that domain's clock after the pin falls, and leaves
it 2 or 3 cycles after the pin rises. Some parts of the core take the reset
through one more register of their own, one ``clk`` cycle later. No port
accepts a transfer while the logic behind it is in reset.

8.2 One domain alone
====================

A reset of one domain alone affects the block as listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Part
     - ``rst_n`` alone
     - ``apb_presetn`` alone
   * - Tap
     - ignored, ``tap_grp`` is 0
     - unaffected, a running window continues
   * - Delay words
     - 0, ``dly_valid`` is 0
     - unaffected
   * - Registers
     - all reset to the values of section 5
     - keep their values
   * - Window and fit
     - a running window or fit is dropped without ABORT and without
       ``dly_valid``, the next window starts with a first sweep that writes
       without reading, and a frame start still to be let pass after an
       abort (section 2.4) is forgotten
     - unaffected
   * - APB port
     - a new access completes in its first access-phase cycle with
       ``apb_pslverr`` = 1, and one in flight waits for its acknowledge and
       completes with ``apb_pslverr`` = 1
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0, and an
       access whose setup phase fell in the reset or before it completes
       with ``apb_pslverr`` = 1 after the reset if the master still holds it
   * - Core end of the handshake
     - loads ``ack`` from the synchronized ``req`` and performs no access
     - loads ``ack`` from the synchronized ``req`` and performs no access
   * - APB end of the handshake
     - not reset
     - ``req`` is 0, the held access is a read of address 0x000

After ``rst_n`` the block is in IDLE with CTRL.EN at 0, so the tap stays
ignored until software sets CTRL.EN.

8.3 Handshake rules in reset
============================

The two ends of the handshake follow the rules below, so that no access is
replayed after a reset and neither end waits for ever.

- The core end loads ``ack`` from the synchronized ``req`` in every cycle.
  While it sees either reset (its own synchronized ``rst_n``, or
  ``apb_presetn`` synchronized into ``clk``), a change of ``req`` is taken
  without an access.
- The APB end is reset only by its own reset. Its reset sets ``req`` to 0,
  the held direction to read and the held address to 0x000, and it never
  copies the acknowledge. It starts no access until the synchronized
  ``ack`` equals ``req``.
- While the APB end is in its own reset, ``apb_pready``, ``apb_pslverr`` and
  ``apb_prdata`` are 0, and a setup phase is not taken. An access phase
  whose setup phase the APB end has not taken outside its reset may belong
  to a transfer started before the reset, so it is answered with
  ``apb_pslverr`` = 1 one cycle after the reset ends and is never started.
  After the reset ``apb_prdata`` stays 0 until a read completes, also when
  a read was completing as the reset reached the APB end, whose data are
  dropped (specification, section 7.2).
- While the APB end sees the core reset (``rst_n`` synchronized into
  ``apb_pclk``), a new access completes in its first access-phase cycle with
  ``apb_pslverr`` = 1 and has no effect. An access in flight when the APB end
  first sees the core reset waits for its acknowledge and completes with
  ``apb_pslverr`` = 1.
- An APB reset of minimum length can end before the core end sees ``req``
  return to 0. The core end then performs one read of ID (0x000), which has
  no effect, and the APB end waits for that acknowledge before its next
  access.

8.4 Accesses around a reset
===========================

The outcome of an access or a beat that meets a reset edge is given below.
Cycle 1 is the ``apb_pclk`` cycle in which the reset pin rises.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Access in flight when ``rst_n`` falls
     - completes normally if its acknowledge returns before the APB end sees
       the core reset (a write is then undone by the reset), or waits for
       its acknowledge and completes with ``apb_pslverr`` = 1 and no effect.
       The order is free.
   * - Access in flight when ``apb_presetn`` falls
     - a write may or may not have been performed, and it is not performed
       after the reset. ``apb_pready`` stays 0 in the reset, and if the
       master still holds the access afterwards it ends with
       ``apb_pslverr`` = 1. If the master drops the access when the pin
       falls, the APB end may still complete it until the reset reaches it,
       with ``apb_pready`` = 1 and, for a read, its data on ``apb_prdata``
       while ``apb_psel`` is 0.
   * - Access with its setup phase in cycle 1 or 2 after ``rst_n``
     - completes in its first access-phase cycle with ``apb_pslverr`` = 1
       and has no effect
   * - Access with its setup phase in cycle 1 or 2 after ``apb_presetn``,
       or during that reset
     - ``apb_pready`` is 0 until the APB end leaves its reset, then the
       access completes with ``apb_pslverr`` = 1 and has no effect
   * - Access with its setup phase in cycle 3 after either reset
     - either of the above or normal, depending on the synchronizer
   * - Access with its setup phase in cycle 4 or later
     - normal, with extra wait states after an APB reset until the
       synchronized ``ack`` equals ``req``
   * - Beat after ``rst_n`` rises, before software sets CTRL.EN
     - ignored, because the block is in IDLE

An access that completes with an error after a reset can be repeated at
once.

-------------
9 Scan ports
-------------

In ``func`` the scan ports take no part in operation. ``scan_en`` must be
held at 0, ``scan_in`` is ignored and ``scan_out`` is 0, because each chain's
last flop reaches its ``scan_out`` pin through an AND gate with ``scan_en``.
In ``shift`` both clocks run at 10 ns, ``scan_en`` = 1 selects the scan path
of all flops and opens all clock gates, and chain i shifts from
``scan_in[i]`` to ``scan_out[i]``. Each chain holds flops of one clock only.
Chains 0 to 14 shift on ``clk`` and chain 15 on ``apb_pclk``. The
specification, section 7.5, gives the chain lengths.

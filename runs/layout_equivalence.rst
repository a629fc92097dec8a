=================================================
Equivalence of the placed netlist, EQ-01 to EQ-04
=================================================

The make target ``equiv-placed`` writes the netlist of the placed database
(without taps), takes ``scan_out`` off a copy of it and off a reference of
the RTL, and proves the two equal with ``scan_en`` held at 0. The netlist then
holds the scan flops, the stitched chains, the gates on ``scan_out`` and the
buffers and resized cells of placement. The commands are in ``tools/``.

1 Failure
=========

EQ-01 proved the placed netlist of L3-10, made from netlist N1, against the
RTL of the checkout, which had been changed after N1 was synthesized. The
proof found the two not equivalent: 2,403 registers had no partner, and 7,621
compared points differed, the APB read data among them.

The RTL had gained registers (N2 has 1,070 more than N1), so the difference
was the RTL's, not the layout's. A proof of a layout must read the sources
that its netlist was synthesized from.

2 Fix
=====

The RTL was copied into the run's own folder, N2 was synthesized from the
copy, and both the synthesis job and ``equiv-placed`` read that copy
(``FLOW_RTL`` names its file list; the default is ``rtl/files.f``).

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - RTL
     - Result
     - Time
   * - EQ-01
     - placed, L3-10 (N1)
     - checkout, changed after N1
     - not equivalent
     - 2 min
   * - EQ-02
     - N2 (synthesis)
     - copy ``ed02e58d3277``
     - equivalent
     - 14 s
   * - EQ-03
     - placed, L3-11 (N2)
     - copy ``ed02e58d3277``
     - equivalent
     - 48 s
   * - EQ-04
     - placed, L3-14 (N2)
     - copy ``ed02e58d3277``
     - equivalent
     - 34 s

The passes name their terms: mode replace with registers free,
``scan_en`` = 0, ``control_rule: off`` (glitches on clocks and resets not
looked for), and the nine SRAMs compared at their pins.

3 Not checked
=============

The routed netlist (``final.v``) was not proved. The proofs hold only with
``scan_en`` at 0, so the shift path through the chains is left to the scan
shift simulation.

Top: isolation, ECO stage and closing
=====================================

The routed top of the previous pass missed setup by 0.040 ns at sign-off
(``u_axil.strobe_write`` to ``u_regs.read_data``, run top_timing6) and had two
drivers over the 300 fF limit, while the flow read +0.158 ns. Reading both
extractions into one session showed the cause. Sign-off's slow corner writes
its SPEF with ``*C_UNIT 1.12 PF``, so every wire weighs 12% more, and the
path runs through four nets of 180 to 237 fF driven by size-1 gates. That
path read +0.425 ns in the flow and -0.139 ns on sign-off's parasitics. A
uniform setup margin wide enough for it would have reworked the whole top.

The ECO stage (``make DESIGN=monal_pe eco``, between route and finish) therefore
times the routed database on the router's extraction with sign-off's unit
for each corner:

1. ``flow/monal_pe/eco.tcl``, func at the slow corner (1.12). Every driver of a
   net over its capacitance or slew limit, read with 3% more again, takes the
   next drive strength of its kind; then ``repair_timing -setup`` resizes
   cells only, and the touched nets are routed again incrementally.
2. ``flow/common/eco_hold.tcl``, hold at the fast corner in every mode with
   setup kept at the slow one (runs/hold_eco.rst; until top_run26 this pass
   read shift at the fast corner only). It mends the capture paths from the
   pixel FIFO to the core flops, which the functional flow never repairs
   because the two clocks are asynchronous there.

Both passes take under a minute each and end with no router violations.

A macro drives many nets, and the first pass used to buffer whichever of
its outputs came last rather than the one over its limit. On top_run27 the
map SRAMs' ``A_DOUT[12]`` and ``A_DOUT[56]`` were over, the buffers went
elsewhere, and sign-off's electrical check failed on
``u_image.u_map_odd.g_512x64.u_macro/A_DOUT[13]`` at 65.04 fF against 64
(top_check27, shift at the slow corner). Each output over its limit now
gets its own buffer, and the check passes (top_check27b, 28 of 28).

Reading the new layouts also showed that repairs had put VDD buffers on 62
of the 116 partition outputs ahead of their clamps, and had remapped one
clamp into other gates. A buffer there has a floating input while VDD_SRCH
is off. The clamps and the partition output nets are now dont_touch from the
floorplan on, each clamp is placed at its pin after global placement, and
the 16 clamped scan outputs get their port buffer behind the clamp.
``make supplies`` checks that each partition output loads only its clamp.

.. list-table:: Sign-off timing of the top (slow setup, fast hold, ns)
   :header-rows: 1

   * - Run
     - Layout
     - Setup
     - Hold
     - Electrical
   * - top_timing6
     - previous pass
     - -0.040
     - +0.053
     - 2 pins over capacitance
   * - top_timing7
     - first ECO, clamps kept
     - met
     - met
     - 2 clamps over capacitance, 16 ports without a buffer
   * - top_timing8
     - clamp port buffers
     - met
     - -0.015 (shift)
     - 2 pins over slew
   * - top_timing10
     - new RTL, hold pass added
     - +0.060
     - +0.106
     - 2 pins over slew (2.54 ns against 2.507), 1 over capacitance
       (301.1 fF)

The flow's own slack after the ECO (``make modes``, top_run10): func setup
+0.145 ns, hold +0.101 ns at the fast corner; shift setup +3.902 ns. The
flat timing of the whole hierarchy (``make flat_timing``, on the same
layout, sign-off's capacitance factors): func slow setup +0.066 ns, hold
+0.058 ns at the fast corner in func and shift, every mode passing.

SRAM read paths and the via resistance
--------------------------------------

The layout with the rail stacks removed (top_run17) missed setup by
0.085 ns on two u_map_odd read paths (top_check17). The paths leave the
512x64 macro 6.88 ns after its clock; their capture flops stand beside the
logic that reads them, up to 960 um from the pins, and every path that
those flops launch had over 3 ns in hand. Moving the flops to the pins did
not route (top_run18, top_run19; runs/signoff.rst).

1. Useful skew (``flow/monal_pe/cts_skew.tcl``, in the clock tree stage).
   Each capture flop of an SRAM read path with under 0.6 ns of placed
   setup slack, whose own paths have over 2 ns, is clocked through a delay
   gate and a buffer of its own. top_run20: 70 flops (63 of u_map_odd, 7
   of u_map_even) on 22 branches. A trial on top_run17's clock-tree
   database, timed on the placement's estimate, had moved the worst read
   path from +0.234 to +0.881 ns. Sign-off slack passed in every mode and
   corner (top_check20), and the clock check passes (33 of 33,
   top_check22).
2. top_check20 then found one SRAM data-in pin at 0.599 ns of slew against
   its 0.5952 ns limit, which the ECO had read at 0.390 ns. Extracting the
   same database both ways showed why: the flow's layer RC settings give
   every cut layer a tenth of the kit LEF's resistance (Via1 to Via4 2 ohm
   against 20), the database keeps those values, and sign-off restores the
   kit's. On that net the wire resistance came to 444 ohm in the ECO's
   view and 1,626 ohm in sign-off's. The ECO now sets the kit's cut
   resistances before it extracts (``flow/monal_pe/eco_vias.tcl``), and a
   driver with no stronger size gets a repeater halfway to the load pins
   that break the limit. The flat timing check extracts the final
   databases the same way (``scripts/kit_spef.tcl``).
3. With the kit's via resistance the ECO starts from -0.746 ns and ends at
   +0.078 ns (top_run21); a second detailed routing call closed the one
   short that the first left. Sign-off found a clamp at 302.1 fF of its
   300 fF limit (top_check21): clamps are not to be touched, so the ECO
   now buffers every load of such a net beside the clamp instead.
4. top_run22 (committed files): ECO end +0.083 ns in its own view;
   sign-off top_check22 setup +0.238 ns, hold +0.130 ns, electrical 28 of
   28, clocks 33 of 33.

Top from placement to GDS
=========================

``make DESIGN=monal_pe finish`` at 8 threads took the placed top through the
clock tree, global and detailed routing, fill and the GDS merge with the SRAM
and partition GDS. Repair runs at both corners after the tree with the
constraints read again, and shift mode has its own scenes so that hold is
repaired there too (the FIFO crossings missed shift hold by 0.45 to 0.78 ns
before). Wires over 1 mm are buffered before global routing, and a diode
stands beside every partition input and every gate a partition drives (656).

.. list-table:: Flow's own timing, one session a mode and corner (ns)
   :header-rows: 1

   * - Stage
     - func setup / hold
     - srch_off setup / hold
     - shift setup / hold
   * - clock tree
     - 0.105 / 0.079
     - 0.105 / 0.079
     - 4.860 / 0.079
   * - global route
     - 0.082 / 0.042
     - 0.082 / 0.042
     - 4.000 / 0.042
   * - routed, extracted
     - 0.158 / 0.058
     - 0.158 / 0.058
     - 4.007 / 0.058

The sign-off command reads more wire than the flow: its clock latency is
2.0 ns against the flow's 1.1 ns, and routed setup reads 0.1 to 0.4 ns
worse. Five runs tried repair margins against that:

.. list-table:: Sign-off timing runs
   :header-rows: 1

   * - Run
     - Change
     - Setup func slow
     - Hold fast
     - Electrical
   * - top_timing
     - no margins
     - -0.144
     - +0.071
     - 3 pins over capacitance
   * - top_timing2
     - 15% capacitance and slew, 0.15 ns setup
     - +0.070
     - +0.084
     - 2 pins over slew
   * - top_timing3
     - 40% slew, new partition views
     - -0.264
     - not recorded
     - 1 pin over capacitance
   * - top_timing4
     - 15% slew and the 1 mm wire rule
     - -0.375
     - not recorded
     - slew, capacitance, no buffer on scan_in[6]
   * - top_timing5
     - 0.3 ns setup margin
     - -0.040
     - +0.053
     - 2 pins over capacitance

top_timing2 passed setup but was built on partition views that have since
been replaced. In top_timing5 two endpoints miss (``u_axil.strobe_write`` to
``u_regs.read_data``, -0.055 ns in all) and two weak gates drive long nets
(an ``and2_1`` drives 236 fF at 1.15 ns). The clock check passes: insertion
2.03 ns, skew 0.206 ns, port skew 0.115 ns, clock slew 106 ps at typical.
The partitions' flops sit at 1.05 to 1.6 ns against 1.06 to 1.15 ns for the
top's flops, no longer 2 ns early as in a first trial with default tree
settings.

Global routing reported nothing over physical capacity but ended 37,679
tracks over the derated capacity, tightest (151%) at the east junction of
spine and band. Detailed routing converged to no violation on Metal2 to
Metal5, and antennas are clean. The layout group of the sign-off command
passes on it (top_layout1)::

    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         9 of 9 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       19 of 19 items passed
    figures: die_area_um2=7.7152e+06 core_area_um2=7.2561e+06 cell_area_um2=9.064e+05 wire_length_um=4.4875e+06

Not run on the top: power, IR drop, DRC, LVS, the strict antenna deck. The
run-to-run spread of setup was about 0.3 ns across these trials, so the
margins are still being tuned; the remaining misses are for an ECO stage on
the routed database.

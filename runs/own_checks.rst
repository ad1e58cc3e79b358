Own checks of the final layouts
===============================

These are the project's checks of what the sign-off command does not judge,
run with ``make supplies flat_timing utilization scan_shift netlist_xcheck
netlist_bist netlist_power`` on the layouts of top_run22 and the partition of
part_whole2 (run own_checks22; own_checks15 before it, on top_run15). Each was seen to fail on a bad input, as the
commit that added it records. All passed.

Flat timing
-----------

The top with the partition's netlist in all four copies, each copy with its
own parasitics, one session a mode and corner (``scripts/flat_timing.tcl``).
Each level's wires are extracted again from its final database with the
kit's via resistances (``scripts/kit_spef.tcl``) and scaled to sign-off's
corner capacitance (1.12 slow, 0.88 fast)::

    func slow setup 0.083 tns 0.000 hold 0.206 hold_tns 0.000
    func fast setup 2.148 tns 0.000 hold 0.023 hold_tns 0.000
    srch_off slow setup 0.083 tns 0.000 hold 0.331 hold_tns 0.000
    srch_off fast setup 2.148 tns 0.000 hold 0.111 hold_tns 0.000
    shift slow setup 3.337 tns 0.000 hold 0.206 hold_tns 0.000
    shift fast setup 6.005 tns 0.000 hold 0.023 hold_tns 0.000

Hold at the fast corner is +0.023 ns flat, against +0.130 ns at sign-off on
the partition's Liberty view (top_whole4); the two time the partition
differently, flat here and through its view at sign-off.
Supplies
--------

Every partition cell is on VDD_SRCH and VSS, every top cell and clamp on VDD
and VSS, and each of the 116 partition outputs loads only its own clamp
(``scripts/check_supplies.py``)::

    partitions logic cells            VDD_SRCH  VSS       104260
    top        clamp cells            VDD       VSS          116
    top        logic cells            VDD       VSS        48586
    top        partition copies       VDD_SRCH  VSS            4

Utilization
-----------

Standard-cell area over the core less macros and their 10 um halos: 53.6%
in the partition and 67.2% in the top, against the plan's 62% at the first
synthesis (``scripts/check_utilization.py``).

Scan shift
----------

A different LFSR sequence through every chain of the final netlists arrives
intact after exactly the chain's traced length::

    PASS scan chains of search_partition: 4 chains, 4253 flops
    PASS scan chains of monal_pe: 24 chains, 25636 flops
    PASS scan shift: 24 chains, 1484 shifts

Four-state simulation of the final netlist
------------------------------------------

::

    netlist_xcheck   XMON PASS: 3396 samples of 8624 always-on registers (1508 with a
                     reset), no unknown register or output
    netlist_bist     BENCH PASS (bench run bist, BIST over AXI4-Lite)
    netlist_power    POWERX PASS: 8 power cycles (power_search) and 3 (power, with a
                     supply fault and a 16-template search on the rebroadcast map),
                     partition outputs unknown while off; XMON PASS, no unknown
                     always-on register or output

Before the RTL fixes of this pass, netlist_xcheck failed on the RESULT
registers and netlist_power on the supply fault (doc/design_review.rst, last
section).

Weaknesses
----------

- The scan shift runs at zero delay with all clocks in phase; setup and hold
  of the shift paths are left to the shift mode's timing.
- The four-state runs use one seed. After the first power-up, partition
  registers without a reset keep their values across power cycles; only the
  outputs and the banks are made unknown. The kit's SRAM model does not
  corrupt memory on an unknown enable.
- Flat timing extracts with the kit's via resistances and scales the
  capacitance by the corner's factor, as sign-off does, but with the
  nominal rules only: the kit's rules have no max or min RC corner.
- The supply check reads DEF connections, not the drawn rails; LVS covers
  those.

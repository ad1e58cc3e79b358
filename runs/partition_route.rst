Partition from placement to GDS
===============================

``make DESIGN=search_partition finish views`` at 8 threads took the placed
partition through the clock tree, routing, antenna repair, fill, the GDS
merge and the timing views. The sign-off command then ran its timing,
layout and deck groups on the result (runs ``part_timing7``,
``part_layout4`` and ``part_decks`` under ``build/signoff-runs``).

Power grid
----------

Metal5 runs horizontally, like the Metal1 rails, so a Metal1-to-Metal5
connect found no crossing and the grid tool left every rail unconnected
(PDN-0179). A stripe lying on a rail also blocked that rail's via stack to
TopMetal1. The Metal5 stripes now sit mid-row across the whole partition,
clear of both rails; every rail stacks straight up to the TopMetal1 straps,
and the stripes tie to the straps. The strap pitch went from 75.6 to 37.8
um a net. A vectorless estimate of our own (input activity 0.2, about 120
mW, fed at every strap) fell from 1.75% to 0.22% of drop; that is not the
sign-off ir check, which has not run (below).

Clock tree and repair
---------------------

The first routed run failed sign-off with setup at -0.287 ns, four SRAM
read-data pins over their 64 fF limit and a clock-pin slew of 267 ps. Two
causes:

- The tree builder legalizes its buffers before any hook runs, so the
  buffers of the band registers sat at the band's east end and drove up to
  650 um. Clock buffers whose sinks all lie in one band, and buffers that
  drive only one band's SRAM pins, are now moved to their pins, and the band
  fences are dropped right after, so that later repairs place their own
  buffers freely.
- The sign-off slow corner has about 12% more wire capacitance than the
  flow's extraction. Routing repair now keeps 0.15 ns of setup margin and 12%
  of capacitance margin. A trial with 15% on slew and capacitance took setup
  from +0.14 to -1.1 ns in three rounds and overflowed the incremental
  global route; it was stopped.

.. list-table:: Flow's own timing (slow setup, fast hold, 5% derates)
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
     - TNS
   * - placed and repaired
     - +0.268
     - +0.188
     - +0.095
     - 0
   * - clock tree
     - +0.424
     - +0.162
     - +0.041
     - 0
   * - routed and filled
     - +0.518
     - +0.166
     - +0.062
     - 0

The tree has 4,261 sinks and 784 buffers, with a latency of 792 to 920 ps;
hold repair added 134 cells. Global routing still reported an overflow of
500 tracks on 428 gcell edges (GRT-9038) when detailed routing started,
against our rule of routing only without overflow; the router resolved it
and left no violation and no antenna fault, but the congestion at the band
ends has not been read and stays open.

.. list-table:: Sign-off, first routed run and final run
   :header-rows: 1

   * - Item
     - First
     - Final
   * - setup, func, slow
     - -0.287 ns
     - +0.702 ns
   * - hold, func, fast
     - +0.061 ns
     - +0.083 ns
   * - SRAM read-data capacitance
     - 4 pins over 64 fF
     - pass
   * - clock-pin slew, typical
     - 267 ps
     - 117 ps

Excerpt of the final runs::

    part_timing7: corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions PASS
      setup_slack_ns 0.702  hold_slack_ns 0.083  clock_latency_ns 0.943  clock_skew_ns 0.38  port_skew_ns 0.242
    part_layout4: placement, macros, grid, routing, antenna PASS
      router_violations 0  utilisation_pct 65.2  placed_cells 26,206
    part_decks: drc PASS, lvs PASS (SRAMs as black boxes)

Not checked: power and IR drop (the workload runs in the top's bench, which
failed on the final netlist when these were first tried; see the bench
record), metal density, and the partition's drop fed only where the top's
combs meet its pins.

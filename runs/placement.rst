Placement of both levels
========================

Both levels were placed on the designed floorplan with ``make
DESIGN=search_partition place`` and ``make DESIGN=monal_pe place`` (8 and 4
threads). Timing is the flow's own report after placement: slow corner
(1.08 V, 125 C) for setup, fast corner for hold, 5% derates early and late,
240 ps setup and 50 ps hold uncertainty, parasitics estimated from
placement, ideal clocks.

Partition
---------

The outline came from the first synthesis plus the scan flops (797,987 um2
of cells and macros) at 62% on the plan's aspect ratio: a die of 1,514.40 x
861.84 um against the plan's 1,475 x 835. The four banks stand in a column
at the west side with fenced bands for the aligners; the bands are 186 um
tall and about 27% full, and no other cell is placed in them. Pins sit on
the east edge between 13.8 and 313.8 um from the south edge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - after global and detailed placement
     - -0.603
     - -2.047
     - -0.412
     - -0.177
   * - after repair
     - +0.148
     - 0
     - +0.164
     - +0.097

The worst path before repair ran from the minimum tree's level 4 through two
12-bit compare-and-select levels to ``score_tx``; sizing closed it. After
repair the worst path is the ``u_bank2`` read into its capture flop, through
a repair buffer that the legalizer left 780 um from the pin. That buffer also
left one capacitance violation (0.14 pF against 0.06 on ``A_DOUT[2]``) at
placement.

Top
---

The die is 3,401.76 x 2,268.00 um (7.72 mm2), set so that the top's own
cells fill 62% of the rows left beside the partitions and SRAMs; with the
partition outline above, 3:2 and the band, the spine comes out at about 293
um instead of the plan's 200. The die is 33% over the mission's estimate of
5.8 mm2, because the four partitions alone take 5.22 mm2.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - TNS (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - stand-in partition views, before repair
     - -3.480
     - -353.3
     - -0.547
     - -0.231
   * - stand-in partition views, after repair
     - +0.183
     - 0
     - +0.080
     - +0.015
   * - partition views from its own flow, after repair
     - +0.140
     - 0
     - +0.084
     - +0.005

The worst placed paths are the read manager's address add
(``u_fetch.turn`` to ``mem_araddr``, a ripple chain of about 20 stages), the
sorter's held score into the list, and the ``u_map_odd`` read, whose 6.81 ns
clock-to-data at the slow corner leaves the margin that the clock tree has
to keep. Shift mode had +4.58 ns and srch_off the same slack as func in the
first run; the second run reports func only.

Not checked at this stage: clock tree, routing, IR drop, and timing with
extracted parasitics.

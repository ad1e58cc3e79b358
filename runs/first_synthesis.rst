First synthesis and the window size
===================================

Both levels were synthesized at full size with ``WINDOW_ROWS`` = 4, before
the scan swap, by ``make DESIGN=search_partition synth`` and ``make
DESIGN=monal_pe synth`` at the commits that added the two flows (the
partition at "Partition flow: constraints, floorplan, power grid, scan swap
and placement", the top at "Top flow: constraints by mode, band and spine
floorplan, tap grid and placement"). The top reads the partition as a macro.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (macros included)
     - Registers
     - Standard-cell area (um2)
     - Macro area (um2)
     - Plan
   * - search_partition
     - 21,437
     - 4,253
     - 363,532
     - 372,722 (4 SRAMs)
     - 24,000
   * - monal_pe
     - 39,532
     - 8,588
     - about 702,000
     - 536,054 (5 SRAMs) and 4 partitions
     - 26,000

``WINDOW_ROWS`` stays at 4. It is the largest value the requirements accept,
and the partition at 4 is already 11% under its estimate, so no accepted
value comes nearer 24,000. The top is 52% over its estimate: the image
pipeline alone gave about 17,600 cells in a trial synthesis, and the top
holds 8,588 flip-flops, many of them enable registers whose multiplexers
(about 7,400 ``a22oi`` cells) the estimate did not count. The corrected
planned sizes are 21,400 cells a partition and 39,500 in the top, 125,000
in all, against the mission's 122,000; the top stays under its ceiling of
52,000 cells.

Scan adds 14.5 um2 a flop (``dfrbpq_1`` to ``sdfrbpq_1``), 61,718 um2 in a
partition.

Not done at this step: inference of clock gates in synthesis. Only the
instantiated gates (the AXI4-Lite divider and the four partition clocks)
exist, so the enable multiplexers remain in the count.

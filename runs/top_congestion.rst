Top congestion and the map read paths
=====================================

The top's global route ended far over capacity, and its detailed routing
was the longest step of the flow. We read the congestion report of the
global route (``congestion_post_repair_timing.rpt``, one entry a crowded
gcell edge with the nets that cross it), binned it by 200 x 100 um, and
counted the nets that cross vertical lines through the band on the placed
DEF.

Cause
-----

In top_run23 (first build with the flow parasitics at the kit's values,
floorplan of top_run22) 90% of the overflow was horizontal, in the strip
between the two macro rows of the band, from x = 1,200 to 2,700 um. The
worst bins were east of the spine, between ``u_cand`` and ``u_map_odd``::

    (2400, 1000) H 2600    (1800, 1000) H 2160    (2000, 1000) H 1839
    (2400, 1100) H 2349    (1800, 1100) H 1993    (2000, 1100) H 1704

Both macros stood beside the spine, with their pins facing that 131 um
strip. Everything east of them (about 11,000 cells of the sorter, refine,
search and registers) reached the spine through the strip, which also
carried both macros' buses and about 3,300 cells placed inside it. At
x = 2,400 um, 651 nets crossed the strip at placement.

Fix
---

``u_map_odd`` must stay at the spine, because the chamfer, the broadcast and
the memory window read both map halves. ``u_cand`` is read only by the
sorter and the refine, so it moved to the east end of the band's south row,
and the AXI4-Lite pins moved to the east edge above it. The logic east of
the spine then has an area of about 710 x 260 um under ``u_map_odd`` that is
open to the spine over its full height.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Global route overflow (tracks, gcell edges, edges short)
     - Detailed route
     - Flow slack func slow / fast hold (ns)
   * - top_run23
     - ``u_cand`` beside the spine
     - 17,898 on 9,687, 1,858 short
     - 10 min 48 s; 14,688 report lines of violations after the fifth pass
     - not recorded
   * - top_run24
     - ``u_cand`` at the east end
     - 8,663 on 5,621, 491 short
     - 17 s; no violation after the fifth pass
     - +0.096 / +0.101
   * - top_trial24b
     - top_run24 with a soft placement blockage over the middle 51 um of
       the west strip
     - 13,663 on 7,891, 908 short
     - not judged
     - not judged

The soft blockage pushed the chamfer's cells out of the west strip, and
their wires to the macro pins then crossed it twice, so the overflow rose.
It was left out.

What remains
------------

top_run24 still ends 8,663 tracks over the derated capacity (Metal2 at 0.65,
Metal3 at 0.5, Metal4 and Metal5 at 0.15). Most of it lies in the west strip
between ``u_map_even`` and ``u_sil`` near the spine (x = 1,200 to 1,600 um),
where both macros' buses run to the chamfer and the broadcast. Detailed
routing clears it in 17 s with no violation, so the derating is more than
the router needs there, but the global route itself is not free of
overflow.

Map read paths and the useful skew
----------------------------------

The map SRAMs' read data leaves the macros 6.9 ns after the clock at the
slow corner, and its capture registers (``u_image.u_map_even.rdata``,
``u_image.u_map_odd.rdata``) stand in the band beside the chamfer and the
broadcast, which read both halves. In top_run24 the clock tree gives 110 of
them a later clock through a delay branch (``cts_skew.tcl``, about 0.65 ns).
We tried the new floorplan without those branches:

.. list-table::
   :header-rows: 1

   * - Run
     - Useful skew
     - Map read capture, worst flow slack (ns)
     - Func slow setup, flow (ns)
   * - top_run24
     - 110 registers on 34 branches
     - +0.485 (``u_map_even.rdata[63]``)
     - +0.096
   * - top_trial24c
     - none, the tree balanced
     - +0.280 (``u_map_odd.rdata[62]``)
     - -0.146 (``u_image.u_frame.held_data[31]``)

Without the branches the map reads meet setup, so the floorplan removed
their need. The trial still failed elsewhere: the ECO's hold pass in shift
mode at the fast corner put three delay cells on the pixel frame path
above, which the setup pass had left with at least 0.101 ns, and nothing timed it
again at the slow corner. The capture registers were also still far from
their pins (median 260 um, at most 1,031 um, from the placed DEF). We kept
the branches for this layout. A balanced tree needs the hold pass to keep
setup at the slow corner, which is open.

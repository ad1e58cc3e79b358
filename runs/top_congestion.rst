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

Capture flops at the pins
-------------------------

The branches are gone (``cts_skew.tcl`` and its call in the clock tree
hook), and the tree is balanced for the capture registers. Instead a hook
before the first global placement (``place_captures.tcl``) finds the map
halves' capture registers from the macros' ``A_DOUT`` pins, through at most
two buffers or inverters, and puts each in one of the three rows just outside
the halo, under its pin. Neighbours take turns in the three rows, since a
flop (16.8 um) is wider than the pin pitch (12.1 um). The registers stay
fixed through both global placements and are released before detailed
placement, which leaves them legal and within 36 um of their pins. They go
in before the first placement rather than after it, so that the readers
are placed around them and the scan chains, stitched by location after
that placement, link them with their neighbours at the pins.

The registers take three rows of about 540 um along each macro edge, next to
the halo, so the middle of the strip stays open. In top_run18 the overflow
came from the channel under ``u_map_odd`` that ``u_cand`` closed at the
time, and that channel is gone. top_run19 moved them in the ECO, into a
routed layout, while here they stand at the pins before any wire is drawn.

The runs below are at the route stage (no ECO), func mode with the scan
controls held, setup at the slow corner and hold at the fast one, on the
same wire capacitance factors as the stage reports. route_trial3 is the top
of main at 5858aa2 (partition views with the input buffers at their pins)
with its files unchanged; route_trial12 adds this change. route_trial1 and
route_trial2 are the same pair on the views of part_run23 (86c63c4).

.. list-table::
   :header-rows: 1

   * - Run
     - Capture distance to the pin, median / worst (um)
     - Map read setup, placement / tree / global route / route (ns)
     - Func setup, tree / route (ns)
     - Func hold, tree / route (ns)
     - Overflow (tracks)
   * - route_trial1
     - 250 / 1,021
     - +0.239 / +0.565 / +0.338 / +0.485
     - +0.171 / +0.097
     - +0.082 / +0.082
     - 8,663
   * - route_trial2
     - 19 / 39
     - +0.660 / +0.534 / +0.509 / +0.526
     - +0.139 / -0.189
     - +0.079 / +0.076
     - 9,485
   * - route_trial3
     - 144 / 890
     - +0.180 / +0.548 / +0.508 / +0.455
     - +0.548 / -0.184
     - +0.080 / +0.043
     - 17,508
   * - route_trial12
     - 18 / 35
     - +0.661 / +0.526 / +0.268 / +0.361
     - +0.268 / -0.462
     - +0.082 / +0.069
     - 10,681

Without skew the map reads keep about 0.5 ns at every stage (0.27 ns at
global route in route_trial12, ``u_map_even.rdata[60]``). The paths that
the capture registers launch keep at least 1.4 ns at the route stage.

At the route stage route_trial12 reads 0.28 ns worse than route_trial3, on
the same paths: the chamfer's ``backward`` select into its word registers
and the ``u_map_odd`` write data, a buffer tree of ``sg13g2_buf_1`` cells
that drive up to 0.15 pF each after detailed routing. The route stage's own
repair, on its extraction without the 12% of the slow corner, ends these
runs at +0.294 ns (route_trial3) and +0.238 ns (route_trial12). Over three
placement seeds the route-stage slack spreads from -0.46 to +0.10 ns with
the change and from -0.41 to -0.30 ns without it and without the skew
(below), so the difference lies within what a new placement moves.
Detailed routing ends with no violation in all four runs.

On the final layout
~~~~~~~~~~~~~~~~~~~

top_run29 is the top of release 1.2 with this change, the ECO stage of
runs/hold_eco.rst and the partition of part_run24. The ECO takes the route
stage's -0.377 ns to +0.113 ns in func and srch_off at the slow corner.
Against top_run26, the release 1.1 top with the delay branches (map reads
timed on the final database in func at the slow corner, extraction scaled
by 1.12; distances from the database; skew from sign-off's clocks check):

.. list-table::
   :header-rows: 1

   * - Figure
     - top_run26 (skew branches)
     - top_run29 (at the pins, balanced)
   * - Capture distance to the pin, median / worst (um)
     - 250 / 1,021 (route_trial1, the same files)
     - 19 / 37
   * - Worst map read setup, ``u_map_even`` / ``u_map_odd`` (ns)
     - +0.485 / +0.802
     - +0.576 / +0.551
   * - Sign-off clock skew at the slow corner (ns)
     - 1.036 (top_whole7)
     - 0.119 (top_check29)

No branch was needed: the last useful skew in the tree is gone.

The west strip
--------------

On main's views the global route ends 17,508 tracks over (route_trial3),
and 58% of it lies in the strip between ``u_map_even`` and ``u_sil``
(x = 760 to 1,545 um). With the capture registers at the pins it ends
10,681 over, 73% of it in that strip. Every overflowing edge still has free
tracks::

    [INFO GRT-9038] Overflow: 10681 tracks on 6135 gcell edges, 442 edges short of tracks.
    [INFO GRT-9010] 6225 gcell edges exceed the adjusted capacity by 14193 tracks; all have free tracks.

The strip is 131 um, 18 gcells, and each gcell edge there carries 21 to 23
tracks at the derating, about 400 in all. From the global routes of
route_trial12, 548 signal nets and 5 clock nets cross x = 1,450 um inside
the strip:

.. list-table::
   :header-rows: 1

   * - Nets at x = 1,450 um
     - Count
   * - both ends in the strip
     - 236
   * - from the strip to the spine, some also in the strip
     - 169
   * - from the strip to the east of the spine
     - 73
   * - others (macro pins, the band west of the macros)
     - 70

The nets with both ends in the strip are mostly the chamfer's. Its word
registers (``init_current``, ``init_next``, ``neighbour_current``,
``neighbour_next``), 256 flops with their mirror multiplexers, spread over
x = 930 to 1,560 um, its result and control registers stand at x = 660 to
860 um, and its silhouette row buffers stand in the spine south of the band.
Every word bit is loaded from bit i and bit 15 - i of both map halves (the
backward pass mirrors the nibbles), so the datapath meets all of both
macros' pins, and each of its select lines spans the whole spread. The nets
to the east are ``u_map_odd``'s read data into the chamfer and the
chamfer's write data into ``u_map_odd``. The bare minimum through the
strip, both macros' read and write data and their addresses, is about 290
nets.

These floorplan changes were tried on top of the capture registers, each
for a reason read off the map. None lowered the overflow beyond what a new
placement seed moves it (the three seeds of each setup are below):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Reason
     - Overflow (tracks)
     - Route-stage func setup (ns)
   * - route_trial6
     - ``u_sil`` in R0, pins down, 40 um above the partition
     - its read data goes to the row buffers and the refine in the spine
       south; a plain channel may be 40 um
     - 8,987, detailed routing 4 min 47 s
     - -0.535
   * - route_trial7
     - ``u_map_even`` in MY and ``u_sil`` in R180, bit 0 at the spine
     - the chamfer's pixel logic and the broadcast start at nibble 0
     - 10,571; the chamfer stayed where it was
     - -0.090
   * - route_trial9
     - both rows 2 um from the partitions instead of 10 um, strip 147 um
     - the two gaps carry almost no wires
     - 9,060
     - -0.397
   * - route_trial5
     - the chamfer's word and control registers and the broadcast's held to
       a region in the spine
     - their traffic to ``u_map_odd``
     - global route stopped, 2,067 nets across the strip's edge against
       787 tracks
     - not routed
   * - route_trial8
     - as route_trial5 with their logic (466 registers, 3,281 cells)
     - as above
     - global route stopped (15,807)
     - not routed
   * - route_trial10
     - as route_trial8 with the row buffers, and the 2 um gaps
     - as above
     - global route stopped (86,158)
     - not routed
   * - route_trial11
     - through bus stage 2 held to the south spine, and the 2 um gaps
     - the plan puts it there, and it takes 1,300 cells of the spine band
     - 17,525
     - -0.190

Seeds (``-random_seed`` of global placement, the other settings unchanged):

.. list-table::
   :header-rows: 1

   * - Setup
     - Seed 1
     - Seed 2
     - Seed 3
   * - files of main, no skew
     - 15,098 / -0.405 (route_trial19)
     - 9,972 / -0.304 (route_trial13)
     - 9,917 / -0.298 (route_trial16)
   * - capture registers at the pins
     - 10,681 / -0.462 (route_trial12)
     - 7,690 / -0.291 (route_trial14)
     - 10,437 / +0.104 (route_trial17)
   * - and 2 um gaps
     - 9,060 / -0.397 (route_trial9)
     - 11,029 and a Metal5 short over ``u_map_odd`` that the router left
       (route_trial15)
     - 6,587 / -0.334 (route_trial18)
   * - and bit 0 at the spine
     - 10,571 / -0.090 (route_trial7)
     - 9,742 / -0.405 (route_trial20)
     - 9,767 / -0.196 (route_trial21)

Each cell gives overflow in tracks / route-stage func setup in ns.

The regions failed because the placer filled the places they emptied: with
the chamfer at the spine its row buffers moved to the band's west end and
``u_crop`` into the strip, and the router counted 1,180 nets across the
strip's edge against 787 tracks. The 2 um gaps and the mirrored pins are
not taken: their gain is within the seeds' spread, and one seed of the gaps
left a short that the router could not clear.

What holds the overflow
-----------------------

The chamfer's datapath sits in the strip because the spine's part of the
band is full (through bus stage 2, the read manager, the memory window and
the crop's divider take most of its 135,000 um2), and the band west of the
macros holds the capture, frame and binning logic. The chamfer's datapath
and the broadcast are about 3,700 cells, so in the strip's 111 um of rows
they stretch over about 900 um, and their word and select nets cross the
strip's east end, where the overflow peaks. Moving them takes room at the
spine that the placer gives up only when other blocks are held elsewhere,
and holding blocks in regions made the global route worse each time. The
strip then carries about 550 nets at its east end against about 400 tracks
at the derating, so the global route stays over there. Detailed routing
clears it (no violation, 39 s in route_trial12).

The layout of release 1.2 (top_run29, the same files with the isolation
control's path group in the constraints) ends global route 8,697 tracks
over the derated capacity on 5,403 edges, against 8,663 for release 1.1
(top_run26) and 17,508 for top_run27; detailed routing ends with no
violation. The ECO, finish and sign-off figures of that layout are in
"On the final layout" above and in runs/signoff.rst.

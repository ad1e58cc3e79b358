Supplies
========

Exit criterion 2 asks that the static drop of each rail, at 1.25 times the
peak workload, stay within 2% when the top's and the partition's drops are
added, with each net fed only at its own six taps, and that every partition
cell be on VDD_SRCH and every clamp on VDD. The drop runs are sign-off's
(``ir`` check, static, the typical corner, the activity of the workload's
peak window); the sum is ``make ir_sum``. The top's run feeds each net at its
six taps and takes each partition copy as a load at its measured power; the
partition's run feeds VDD_SRCH and VSS at the 1,120 points where the top's
combs meet its straps. Drop scales with current, so the 1.25 column is the
measured drop times 1.25.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top (top_whole11)
     - Partition (part_whole10)
     - Sum at the workload
     - Sum at 1.25 times the workload
     - Limit
   * - VDD
     - 8.820 mV
     - not on VDD
     - 8.820 mV, 0.735%
     - 11.03 mV, 0.919%
     - 2%
   * - VDD_SRCH
     - 11.500 mV
     - 0.750 mV
     - 12.250 mV, 1.021%
     - 15.31 mV, 1.276%
     - 2%
   * - VSS
     - 10.200 mV
     - 0.422 mV
     - 10.622 mV, 0.885%
     - 13.28 mV, 1.106%
     - 2%

Power in the window: 266.71 mW for the top with its four partitions at
51.00 mW each (top_whole11 and part_whole10, in signoff_clean2, on the
layouts top_run34 and part_run26). ``make ir_sum`` on the two runs' ``ir``
folders (limit 1.6% at the workload, which is 2% at 1.25 times)::

    net          top mV  partition mV   sum mV   sum %
    VDD_SRCH     11.500         0.750   12.250   1.021
    VSS          10.200         0.422   10.622   0.885
    IR SUM PASS

The TopMetal2 rows of the ring are 8 um wide since top_run34 (10 um
before), to keep 5 um between them (runs/tm2_spacing.rst), and the comb
fingers and band stripes moved within their pitch. With them the top's drop
rose on every net: VDD from 8.622 to 8.820 mV, VDD_SRCH from 10.300 to
11.500 mV and VSS from 9.550 to 10.200 mV.

Release 1.4 (top_whole10, part_whole8, 266.71 mW) read VDD 8.622 mV,
VDD_SRCH 11.050 mV and VSS 9.972 mV in sum, 0.898%, 1.151% and 1.039% at
1.25 times the workload.

Release 1.3 (top_whole9, part_whole7, 266.84 mW) read VDD 8.490 mV,
VDD_SRCH 11.050 mV and VSS 10.002 mV in sum, 0.884%, 1.151% and 1.042% at
1.25 times the workload.

Release 1.2 (top_whole8, part_whole5, 266.66 mW) read VDD 8.610 mV,
VDD_SRCH 11.050 mV and VSS 10.391 mV in sum, 0.897%, 1.151% and 1.082% at
1.25 times the workload.

Release 1.1 (top_whole7, part_whole4, 262.05 mW) read VDD 8.600 mV,
VDD_SRCH 10.653 mV and VSS 9.734 mV in sum, 0.896%, 1.110% and 1.014% at
1.25 times the workload. The partition's own drop rose with its input
buffers at the pins, which now drive the long wires, and its power with
them.

The taps now at the die edge (below) feed VDD_SRCH and VSS from further
along the edge than before, which raised the top's drop on VDD_SRCH from
7.70 mV and on VSS from 8.50 mV (top_whole5, taps inside the ring rows);
VDD stayed at 8.6 mV.

``make ir_sum`` adds only the nets that both levels carry; VDD is the top's
alone, and its drop above is read from the top run's ``VDD.voltage.csv``.

Connections
-----------

The supply check (``make supplies``, ``scripts/check_supplies.py``, on
top_run24 and part_run23, again on top_run26, top_run29 and top_run31, and
on top_run33 and part_run25 with the counts below, own_checks30) reads every
instance's supply pins in both final DEFs::

    level      cells                  power     ground     count
    partitions SRAMs                  VDD_SRCH  VSS           16
    partitions antenna diodes         VDD_SRCH  VSS          540
    partitions fill and decap cells   VDD_SRCH  VSS       157004
    partitions logic cells            VDD_SRCH  VSS       107632
    top        SRAMs                  VDD       VSS            5
    top        antenna diodes         VDD       VSS          729
    top        clamp cells            VDD       VSS          116
    top        fill and decap cells   VDD       VSS        50957
    top        logic cells            VDD       VSS        48774
    top        partition copies       VDD_SRCH  VSS            4
    partition ports fed by the top: VDD_SRCH from VDD_SRCH, VSS from VSS
    SUPPLY CHECK PASS

It reads DEF connections, not drawn rails. Sign-off's LVS of the top's GDS
(top_whole5) compares 100,068 instances, 49,787 nets and 530 ports with
0 opens, 0 shorts and 0 port faults, with the partition checked at its edge
(``macro/search_partition: 0 faults at the macro's edge``) and inside by its
own run (part_whole3, LVS 10 of 10). With the taps at the die edge the LVS
passes again (top_whole7, 13 of 13, the partition inside by part_whole4),
and so does the ``grid`` check at both levels (9 of 9, 7 of 7): every supply
pin is on a supply net, and each net is in one piece and can be fed from
outside.

Taps at the die edge
--------------------

Up to top_run24 each net's taps were 20 um pieces of its own ring row on
TopMetal2, VDD outermost, then VSS and VDD_SRCH, and the three middle taps
stood at one place along the edge. TopMetal2 is the kit's top metal and the
abstract blocks every layer below it, so a chip strap arriving at the edge
could reach only the VDD taps. Since top_run25 every tap runs from its own
row out to the die edge, and the outer rows are cut 3 um clear of it
(``flow/monal_pe/pdn_taps.tcl``). A piece of an outer row left between two
cuts without a via is removed.

The first arrangement (top_run25) put the middle taps side by side at the
spine's centre. Its VSS and VDD_SRCH cuts parted the VDD row's east spine
straps from the middle VDD tap, and sign-off read 1.143% (13.7 mV) of VDD
drop at the spine's south end, against the top's 1.0% (top_taps1)::

    FAIL  ir           2 of 3 items passed, 3020 s
            fail drop/VDD: 1.143 % (at most 1), 13.7 mV at rebuffer7889 (1584.85, 354.988)

In top_run26 the middle VDD tap is back at the spine's centre, between its
straps, and the VSS and VDD_SRCH middle taps stand just outside the span of
the outer rows' spine vias (VSS east, VDD_SRCH west), so no cut parts a row
from its middle tap. The corner groups keep VDD nearest the corner. The
router and sign-off's grid check pass on both (grid 9 of 9), and the drop
is in the table above.

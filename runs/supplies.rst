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
     - Top (top_whole5)
     - Partition (part_whole3)
     - Sum at the workload
     - Sum at 1.25 times the workload
     - Limit
   * - VDD
     - 8.630 mV
     - not on VDD
     - 8.630 mV, 0.719%
     - 10.79 mV, 0.899%
     - 2%
   * - VDD_SRCH
     - 7.698 mV
     - 0.553 mV
     - 8.251 mV, 0.688%
     - 10.31 mV, 0.860%
     - 2%
   * - VSS
     - 8.502 mV
     - 0.394 mV
     - 8.896 mV, 0.741%
     - 11.12 mV, 0.927%
     - 2%

Power in the window: 262.0 mW for the top with its four partitions at
50.08 mW each (top_whole5, part_whole3). ``make ir_sum`` on the two runs'
``ir`` folders (limit 1.6% at the workload, which is 2% at 1.25 times)::

    net          top mV  partition mV   sum mV   sum %
    VDD_SRCH      7.700         0.553    8.253   0.688
    VSS           8.500         0.394    8.894   0.741
    IR SUM PASS

``make ir_sum`` adds only the nets that both levels carry; VDD is the top's
alone, and its drop above is read from the top run's ``VDD.voltage.csv``.

Connections
-----------

The supply check (``make supplies``, ``scripts/check_supplies.py``, on
top_run24 and part_run23) reads every instance's supply pins in both final
DEFs::

    level      cells                  power     ground     count
    partitions SRAMs                  VDD_SRCH  VSS           16
    partitions antenna diodes         VDD_SRCH  VSS          536
    partitions fill and decap cells   VDD_SRCH  VSS       155916
    partitions logic cells            VDD_SRCH  VSS       102964
    top        SRAMs                  VDD       VSS            5
    top        antenna diodes         VDD       VSS          715
    top        clamp cells            VDD       VSS          116
    top        fill and decap cells   VDD       VSS        50246
    top        logic cells            VDD       VSS        48982
    top        partition copies       VDD_SRCH  VSS            4
    partition ports fed by the top: VDD_SRCH from VDD_SRCH, VSS from VSS
    SUPPLY CHECK PASS

It reads DEF connections, not drawn rails. Sign-off's LVS of the top's GDS
(top_whole5) compares 100,068 instances, 49,787 nets and 530 ports with
0 opens, 0 shorts and 0 port faults, with the partition checked at its edge
(``macro/search_partition: 0 faults at the macro's edge``) and inside by its
own run (part_whole3, LVS 10 of 10). Sign-off's ``grid`` check passes at
both levels (9 of 9, 7 of 7): every supply pin is on a supply net, and each
net is in one piece and can be fed from outside.

A chip strap can reach only the outer ring's taps as drawn: the three nets'
taps on each edge lie in concentric ring sides on TopMetal2, the kit's top
metal, and the abstract LEF blocks TopMetal1 under them. This is open.

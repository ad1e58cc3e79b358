Hand-off views
==============

Chip integration takes both levels as hard blocks: the top ``monal_pe`` with
its four partition copies, and ``search_partition`` on its own. Each level
is handed off as GDS, abstract LEF, Liberty at the slow, typical and fast
corners, the netlist, SPEF at each corner, one SDC a mode, and its pin and
tap maps. The top adds the power intent. ``make -f scripts/handoff.mk
handoff_views handoff_check`` gathers them into ``build/handoff`` and reads
each one back as integration will read it, with one log for each check in
``build/handoff_work``.

Run handoff1 read the layouts of part_run23 and top_run23, and handoff2
(``make handoff``) the signed-off layouts, part_run23 and top_run24. Both
wrote every view, and 17 of the 18 checks passed: the power intent failed on
its isolation signal. Since then the hand-off's power intent is written for
the netlist (``scripts/handoff_upf.py``, below), and handoff3 on the same
layouts passed all 18 checks (``HANDOFF PASS: 18 checks of build/handoff``)
in 2 min 23 s at 4 threads. handoff4 (``make handoff``) on part_run23 and
top_run26, whose supply taps reach the die edge, passed all 18 checks as
well; the LEF check compared the 18 tap shapes of the top with its DEF.

What each check reads
---------------------

.. list-table::
   :header-rows: 1

   * - View
     - Check
     - Read by
     - handoff1
   * - GDS
     - one top cell named for the level, its extent equal to the LEF's
       SIZE, and no empty cell placed by the level. The top's copy of the
       partition must equal the partition's GDS (shapes by layer, placed
       cells, extent)
     - KLayout (``scripts/check_handoff_gds.py``)
     - pass, both levels
   * - Abstract LEF
     - SIZE against the final DEF's die area, every pin's direction, use,
       layers and shapes against the DEF's pins, and an obstruction over
       the wiring's extent on every routing layer the DEF wires
     - ``scripts/check_handoff_lef.py``
     - pass, both levels
   * - Liberty
     - each corner read with no message, a cell named for the level in a
       library ``LEVEL_CORNER``, the signal pins and directions of the LEF,
       and ``pg_pin`` groups equal to the LEF's supply pins
     - OpenSTA (``scripts/check_handoff_liberty.tcl``)
     - pass, both levels
   * - SPEF
     - C_UNIT of the corner, no message from ``read_spef`` on the
       netlist, and no unannotated or partly annotated driver in
       ``report_parasitic_annotation``
     - OpenSTA (``scripts/check_handoff_spef.tcl``)
     - pass, 6 of 6
   * - SDC
     - each mode read with no message on the netlist and its slow
       SPEF, as the routed sessions of the flow read it
     - OpenSTA (``scripts/check_handoff_sdc.tcl``)
     - pass, 5 of 5
   * - UPF
     - read on the top's netlist with the kit's LEF and Liberty and both
       abstracts. Every supply, set, domain, isolation, level shifter and
       power state of the file must be taken by the router, every domain
       element and isolation signal must be in the netlist, the supply
       ports must equal the top abstract's supply pins, and each domain
       instance's supply pins its supply set
     - the router (``scripts/check_handoff_upf.tcl``)
     - fail (passes in handoff3, on the netlist's power intent)

The netlist of each level is written again from its final database, with
the antenna diodes that the flow's ``6_final.v`` leaves out, so that it
names every node of the SPEF. Read on ``6_final.v``, the partition's SPEF
gives 800 warnings (``net port_diode_15 not found``). Extraction uses the
kit's via resistances from ``flow/common/layer_rc.tcl`` and the flow's
extraction rules, and each corner's copy carries the corner's factor in its
C_UNIT line (1.12, 1.0 and 0.88).

Lines from the logs of handoff1::

    search_partition: SIZE 1514.4 BY 861.84, 166 pins, 404 pin shapes, obstructions on
      Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, wiring on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    monal_pe: SIZE 3401.76 BY 2268.0, 530 pins, 545 pin shapes, obstructions on
      Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2, wiring on the same layers
    monal_pe slow: cell monal_pe of monal_pe_slow, 527 signal pins, supply pins VDD VDD_SRCH VSS
    search_partition slow: C_UNIT 1.12 PF, 26132 nets, 0 unannotated drivers,
      4 drivers with nothing on their net
    monal_pe slow: C_UNIT 1.12 PF, 49784 nets, 0 unannotated drivers,
      8 drivers with nothing on their net
    search_partition: 253964 shapes of its own, 314104 placed cells, the same as in
      build/handoff/gds/search_partition.gds
    HANDOFF UPF FAIL monal_pe: isolation iso_srch_outputs: its signal clamp_pass is no
      net or port of the netlist

The drivers with nothing on their net are tie cells (``sg13g2_tielo``) that
the layout left without a load: 4 in the partition and 8 in the top. Such a
net has no wire to extract, so the SPEF check lists these and lets them
pass. A driver with any load and no parasitics fails it. In each top mode
``check_setup`` reports one unconstrained endpoint, the forwarded clock
output ``axil_aclk``, which is expected.

The isolation signal
--------------------

The power intent names the clamp enable ``clamp_pass``, the net of that
name in the top's RTL. Synthesis does not keep the name: in the final
netlist of top_run24, traced back from pin B of the 116 clamp gates through
the layout's buffers, the enable comes from 15 separate gates, because
synthesis copied the logic that drives it. The router reads the file
without a message, because it does not look the signal up, but a tool that
applies the power intent to the netlist finds no ``clamp_pass``, and no
single net could take its place. With one of those nets (``_00424_``) in its
place the check passes, which shows that the check itself works. The 15 gates are inverters, and every clamp gate's way back through
buffers and inverters ends at one net, ``_00416_`` (the output of an
``sg13g2_a21oi_2``), through an odd number of inverters. The hand-off's
power intent is therefore written for the netlist by
``scripts/handoff_upf.py``, which traces that way from pin B of every clamp
gate, requires one root and one parity, and names the root with the sense
turned over (``-isolation_signal _00416_ -isolation_sense high``). It fails
on a netlist without clamp gates (seen on the partition's netlist). The
committed ``constraints/monal_pe.upf`` keeps the RTL's name.

OpenROAD's ``read_upf`` (26Q2) was tried first on the same netlist and
stopped at the second line of the file (``invalid command name
"upf_version"``). It knows the domain, isolation, level shifter and switch
commands only, so the check runs in the router, which runs every command
of the file and writes back what it took (``write_upf``).

Bad inputs
----------

Each check was run once on a spoiled copy of a hand-off file and failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - LEF
     - SIZE 1514.4 BY 860.00
     - ``SIZE 1514.4 BY 860.0 against die 1514.4 by 861.84``
   * - LEF
     - ``bist_done`` moved up by 0.42 um
     - ``pin bist_done: 1 shapes only in the LEF ...``
   * - LEF
     - pin ``bist_done`` deleted
     - ``1 pins of the layout not in the LEF``
   * - LEF
     - obstruction on Metal5 deleted, or cut to half the die
     - ``layer Metal5 has wiring but no obstruction``, ``obstructions on
       Metal5 do not cover its wiring``
   * - LEF
     - a ``PROPERTY`` line in the macro; the DEF cut off at 20 MB; no
       file
     - ``unparsed line``, ``unparsed wire``, ``No such file or directory``
   * - Liberty
     - ``direction : inptu``
     - ``1453 messages while reading``
   * - Liberty
     - pin ``bist_done`` renamed; ``pg_pin("VSS")`` renamed
     - pins missing and extra; ``supply pins {GND VDD_SRCH} against the
       LEF's {VDD_SRCH VSS}``
   * - Liberty
     - file cut off at 300 kB; no file
     - ``unterminated string constant``, ``cannot read file``
   * - SPEF
     - the flow's ``6_final.v`` as netlist
     - ``800 messages, first: ... net port_diode_15 not found``
   * - SPEF
     - the typical SPEF read as slow
     - ``C_UNIT '1.0' ..., expected 1.12 PF``
   * - SPEF
     - one ``*D_NET`` removed
     - ``1 drivers without full parasitics``
   * - SPEF
     - file cut off at 30 MB; no file
     - ``syntax error``, ``can't be read``
   * - SDC
     - a delay on port ``no_such_port``
     - ``port 'no_such_port' not found``
   * - SDC
     - ``set_lod`` for ``set_load``; the clock on a port ``clock``; no
       file
     - ``invalid command name "set_lod"``, ``core_clk is a virtual clock
       and reaches no register``, ``cannot open``
   * - UPF
     - domain element ``u_part9``
     - ``no instance u_part9 in the netlist``
   * - UPF
     - ``create_supply_nett``; the port VDD_SRCH not created; no file
     - ``not parsed``, ``There is no supply port VDD_SRCH``, ``can't be
       read``
   * - UPF
     - VDD_SRCH renamed VDD_SEARCH throughout
     - supply ports against the abstract's pins, and each partition copy's
       supply pins against its set
   * - GDS
     - file cut off at 10 MB; no file; the LEF's SIZE off
     - ``Unexpected end-of-file``, ``Unable to open file``, extent against
       the abstract
   * - GDS
     - the partition's GDS with its own Metal1 shapes removed
     - ``search_partition: its shapes by layer differ``

With no layout to read (``HANDOFF_BUILD`` naming an empty folder), no view
could be made and ``handoff_check`` failed naming all 18 checks.

Not checked
-----------

- The Liberty views' timing against flat timing is compared pin by pin by
  ``make compare_boundary`` (``scripts/compare_boundary.py``), whose table
  is ``build/compare/boundary.rst``; no record in ``runs/`` holds it yet.
- Every SDC sources the sign-off command's helper ``/opt/signoff/sdc.tcl``
  for its port budgets, so integration needs that file to read them.
- The SDC check reads the files; it does not judge the constraints.
- The maps in ``build/handoff`` are written from the final DEFs. The
  committed ``doc/maps/monal_pe_pins.rst`` differs from them on the east
  edge for this layout, until ``make maps`` is run again.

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
its isolation signal. handoff3 on the same layouts passed all 18 checks with
a power intent rewritten for the netlist (below) in 2 min 23 s at 4
threads, and so did handoff4 (``make handoff``) on part_run23 and top_run26,
whose supply taps reach the die edge. The LEF check compared the 18 tap
shapes of the top with its DEF.

Up to handoff4 every SDC was the project's constraint files put together,
and these source the sign-off command's helper for their port budgets, so
integration could not read them. Since handoff5 each SDC is written out in
plain commands on the final layout and timed against the project's own
constraints at the slow and fast corners, which adds ten checks (below).
handoff5 (``make handoff`` on part_run23 and top_run26) passed all 28 checks
in 13 min 46 s.

For handoff6 the top was laid out again from synthesis with the isolation
control kept under its RTL name (top_iso1, below), and the hand-off's power
intent is ``constraints/monal_pe.upf`` as committed. The partition was laid
out again as well, since its stages hash the synthesis script and the tool
settings that changed, and came out as part_run23: the same DEF, LEF and Liberty, and a GDS that differs only in
its dates. handoff6 (``make handoff`` on part_run23 and top_iso1) passed all
28 checks (``HANDOFF PASS: 28 checks of build/handoff``) in 11 min 58 s at
4 threads. Writing the five SDCs took 2 min 45 s and their twenty timing
sessions about 7 min. CI runs ``make handoff`` under ``-j 3``.

handoff7 is ``make handoff`` on the layouts of release 1.2 (part_run24 and
top_run29, where the name is kept by the top's constraints) and passed all
28 checks (``HANDOFF PASS: 28 checks of build/handoff``). ``clamp_pass``
reached 116 of 116 clamp gates in the file's sense. Worst slack through the
constraints as sign-off reads them and through the hand-off SDC (ns, the
difference in ps):

=================  ========  ======  =================  ====  ================  ====
Level              Mode      Corner  Setup              ps    Hold              ps
=================  ========  ======  =================  ====  ================  ====
search_partition   func      slow    1.2186 / 1.2186    0.0   0.2270 / 0.2241   -2.8
search_partition   func      fast    2.9845 / 2.9826    -1.9  0.1184 / 0.1184   0.0
search_partition   shift     slow    21.9124 / 21.9103  -2.1  0.2270 / 0.2241   -2.8
search_partition   shift     fast    22.9845 / 22.9826  -1.9  0.1184 / 0.1184   0.0
monal_pe           func      slow    0.1114 / 0.1114    0.0   0.3485 / 0.3477   -0.8
monal_pe           func      fast    2.1757 / 2.1743    -1.3  0.1017 / 0.1017   0.0
monal_pe           srch_off  slow    0.1114 / 0.1114    0.0   0.3485 / 0.3477   -0.8
monal_pe           srch_off  fast    2.1757 / 2.1743    -1.3  0.1017 / 0.1017   0.0
monal_pe           shift     slow    4.7320 / 4.7316    -0.4  0.3485 / 0.3477   -0.8
monal_pe           shift     fast    6.5056 / 6.5043    -1.3  0.1016 / 0.1016   0.0
=================  ========  ======  =================  ====  ================  ====

What each check reads
---------------------

.. list-table::
   :header-rows: 1

   * - View
     - Check
     - Read by
     - Result
   * - GDS
     - one top cell named for the level, its extent equal to the LEF's
       SIZE, and no empty cell placed by the level. The top's copy of the
       partition must equal the partition's GDS (shapes by layer, placed
       cells, extent)
     - KLayout (``scripts/check_handoff_gds.py``)
     - pass, both levels, handoff1 to handoff6
   * - Abstract LEF
     - SIZE against the final DEF's die area, every pin's direction, use,
       layers and shapes against the DEF's pins, and an obstruction over
       the wiring's extent on every routing layer the DEF wires
     - ``scripts/check_handoff_lef.py``
     - pass, both levels, handoff1 to handoff6
   * - Liberty
     - each corner read with no message, a cell named for the level in a
       library ``LEVEL_CORNER``, the signal pins and directions of the LEF,
       and ``pg_pin`` groups equal to the LEF's supply pins
     - OpenSTA (``scripts/check_handoff_liberty.tcl``)
     - pass, both levels, handoff1 to handoff6
   * - SPEF
     - C_UNIT of the corner, no message from ``read_spef`` on the
       netlist, and no unannotated or partly annotated driver in
       ``report_parasitic_annotation``
     - OpenSTA (``scripts/check_handoff_spef.tcl``)
     - pass, 6 of 6, handoff1 to handoff6
   * - SDC
     - each mode read alone with no message on the netlist and its slow
       SPEF. No line outside a comment may source a file, read an
       environment variable or call the sign-off helper
     - OpenSTA (``scripts/check_handoff_sdc.tcl``)
     - pass, 5 of 5, handoff1 to handoff6 (the rule on sourced files since
       handoff5)
   * - SDC timing
     - worst setup and worst hold of each mode at the slow and the fast
       corner, with the hand-off SDC alone and with the project's
       constraints as sign-off reads them, on the hand-off netlist and
       SPEF. Each pair must agree within 5 ps
     - OpenSTA for the SDC, OpenROAD for the constraints
       (``scripts/check_handoff_timing.tcl``)
     - pass, 10 of 10, handoff5 and handoff6
   * - UPF
     - read on the top's netlist with the kit's LEF and Liberty and both
       abstracts. Every supply, set, domain, isolation, level shifter and
       power state of the file must be taken by the router, every domain
       element must be in the netlist, the supply ports must equal the top
       abstract's supply pins, and each domain instance's supply pins its
       supply set. The isolation signal must be a net that reaches the
       other input of every clamp gate on the domain's outputs through
       buffers and inverters alone, in the file's sense
     - the router (``scripts/check_handoff_upf.tcl``)
     - fail in handoff1 and handoff2, pass from handoff3 on (the way to the
       clamps since handoff6)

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

Stand-alone SDCs
----------------

Sign-off reads the committed constraints with its helper sourced, and the
helper's ``at_mean_arrival`` sets each port budget against the register
clock pin whose clock arrival is nearest the mean of all registers on that
clock, once the tree is built. Integration has neither the helper nor the
flag that says the tree is built. ``scripts/handoff_sdc.tcl`` therefore
reads the constraints of each mode in OpenROAD on the hand-off netlist with
its slow and fast SPEF, with the mode's variables set (``SCAN_HELD=1`` in
func and srch_off) and the helper left out, and answers ``at_mean_arrival``
itself. It propagates the clocks, takes every rising-edge register clock
pin of the clock at both corners (macros and clock gates left out, as
sign-off does), and picks the pin whose latency, midway between early and
late, stays nearest the mean at both corners, that is, whose larger
distance of the two is smallest. The constraints are
then written out with ``write_sdc``: the clocks propagated, the variables
and case analysis resolved, and every port delay with ``-reference_pin``
naming that pin. A register on a falling edge or a latch on such a clock
stops the script, since only rising edges are measured. The head of each
file names the script, the constraint files, the variables and the pins.

.. list-table:: Reference pins of handoff6
   :header-rows: 1

   * - Level and modes
     - Clock
     - Reference pin
     - Registers
     - Mean slow, fast (ns)
     - Largest distance from the mean (ps)
   * - search_partition, func and shift
     - core_clk
     - ``u_rotate.rows[115]$_DFF_P_/CLK``
     - 4,253
     - 0.8928, 0.4176
     - 1.3
   * - monal_pe, every mode
     - core_clk
     - ``u_refine.result_template[105]$_DFFE_PP0P_/CLK``
     - 7,364
     - 1.9381, 0.8619
     - 0.3
   * - monal_pe, every mode
     - pix_clk
     - ``u_image.u_capture.u_fifo.wr_binary[3]$_DFFE_PP0P_/CLK``
     - 1,151
     - 0.7214, 0.2977
     - 0.1

The east ports are timed on the forwarded clock ``axil_aclk``, which
reaches no register, so their budgets count from the ``axil_aclk`` pin as
in the constraints.

Each SDC is then timed in one session a corner by
``scripts/check_handoff_timing.tcl``, once in OpenROAD with the constraints
as sign-off reads them (helper sourced, ``clock_tree_built`` set, the mode's
variables, clocks propagated and the SPEF read again after the
constraints), and once in OpenSTA with the hand-off SDC alone. Both read the
same netlist and SPEF and take sign-off's analysis settings (on-chip
variation, recovery and removal checks, clock gating checks). The first
runs in OpenROAD because the helper leaves out the macros there by their
LEF. In OpenSTA it counts the SRAMs' clock pins in the mean, and on
part_run23 it then picked another pin and read hold 1.3 ps apart.

.. list-table:: Worst slack of handoff6 (ns), constraints as sign-off reads them against the hand-off SDC
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup
     - Setup, SDC
     - Difference (ps)
     - Hold
     - Hold, SDC
     - Difference (ps)
   * - search_partition
     - func
     - slow
     - 1.1586
     - 1.1593
     - +0.6
     - 0.1487
     - 0.1467
     - -2.0
   * - search_partition
     - func
     - fast
     - 2.6736
     - 2.6723
     - -1.3
     - 0.0344
     - 0.0344
     - 0.0
   * - search_partition
     - shift
     - slow
     - 21.1586
     - 21.1593
     - +0.6
     - 0.1487
     - 0.1467
     - -2.0
   * - search_partition
     - shift
     - fast
     - 22.6736
     - 22.6723
     - -1.3
     - 0.0344
     - 0.0344
     - 0.0
   * - monal_pe
     - func
     - slow
     - 0.0941
     - 0.0941
     - 0.0
     - 0.2868
     - 0.2876
     - +0.8
   * - monal_pe
     - func
     - fast
     - 2.2444
     - 2.2444
     - 0.0
     - 0.1166
     - 0.1166
     - 0.0
   * - monal_pe
     - srch_off
     - slow
     - 0.0941
     - 0.0941
     - 0.0
     - 0.2868
     - 0.2876
     - +0.8
   * - monal_pe
     - srch_off
     - fast
     - 2.2444
     - 2.2444
     - 0.0
     - 0.1166
     - 0.1166
     - 0.0
   * - monal_pe
     - shift
     - slow
     - 5.2258
     - 5.2259
     - +0.1
     - 0.2868
     - 0.2876
     - +0.8
   * - monal_pe
     - shift
     - fast
     - 6.6845
     - 6.6846
     - +0.1
     - 0.1166
     - 0.1166
     - 0.0

The differences come from the reference pin. Sign-off times one corner a
session and takes the pin nearest that corner's mean, while the hand-off
file names one pin for both corners, so a budget moves by the distance
between the two pins' latencies. On top_run26 (handoff5) the top's core_clk
pin lay up to 2.6 ps from a corner's mean, and the top read up to 2.7 ps apart
(hold at the slow corner, setup -2.6 ps at the fast one). The partition read
as in handoff6. The limit of 5 ps is set in ``scripts/handoff.mk``.

The isolation signal
--------------------

The power intent names the clamp enable ``clamp_pass``, the net of that
name in the top's RTL, which drives pin B of the 116 clamp gates
(``u_clamp0`` to ``u_clamp3``). Up to top_run26 synthesis did not keep the
name. It built the complement as ``_00416_`` (an ``sg13g2_a21oi``) and
copied it into 15 inverters, behind which the layout added its buffers, so
no net of the netlist carried the RTL's name and a tool that applies the
power intent to the netlist found no ``clamp_pass``. handoff3 to handoff5
therefore handed off a power intent rewritten for the netlist, with the
root of that tree in its place (``-isolation_signal _00416_
-isolation_sense high``), while the committed file kept the RTL's name.

Synthesis now keeps the net. The top's functional constraints name it in a
path group (``group_path -name isolation_control -through [get_nets
clamp_pass]``), which changes no timing, and synthesis keeps the name of a
net that its constraints name while it may still put buffers and inverters
behind it. A first trial kept the net with no buffers at all
(``set_dont_touch``). Synthesis's own estimate then missed the 8 ns clock
by 1.27 ns through the 116 loads on one gate, where the release netlist met
it with 0.24 ns to spare, and since it then aims lower for the whole design
that netlist was not laid out. With buffers allowed the estimate met the
clock with 0.03 ns to spare. The trial top_iso1 passed the name to
synthesis from its settings; the layouts of release 1.2 (top_run29 on) have
it from the constraints, which leaves the partition's synthesis inputs as
they were.

top_iso1 was laid out from that netlist with the flow unchanged. Its
``clamp_pass`` is the output of an ``sg13g2_a21o_2`` and reaches pin B of
all 116 clamp gates through 37 buffers and inverters of synthesis and of
the router's repair, 2 to 6 cells deep and with an even number of inverters
on every way. The router gives new names to the nets behind the buffers it
adds and leaves the driver's net its name, so the layout needed no setting
of its own. The final netlist is equivalent to the RTL (``make
DESIGN=monal_pe equiv``), and its slack is
that of top_run26 within the spread of a new layout:

.. list-table:: Worst slack of the top (ns)
   :header-rows: 1

   * - Layout
     - func setup, slow (flow)
     - func hold, fast (flow)
     - func setup, slow (hand-off)
     - func hold, fast (hand-off)
     - shift setup, slow (hand-off)
   * - top_run26
     - +0.096
     - +0.101
     - +0.0651 (handoff5)
     - +0.1007 (handoff5)
     - +5.2993 (handoff5)
   * - top_iso1
     - +0.095
     - +0.117
     - +0.0941 (handoff6)
     - +0.1166 (handoff6)
     - +5.2258 (handoff6)

The flow figures come from ``make DESIGN=monal_pe modes``, the hand-off
figures from the constraints as sign-off reads them on the hand-off
netlist and SPEF.

The hand-off's power intent is now ``constraints/monal_pe.upf`` copied
unchanged, and in handoff6 the copy equals the committed file byte for
byte. The UPF check follows the way from the named net to the clamps: in
handoff6 ``clamp_pass`` reached 116 of 116 clamp gates in the file's sense
(low). A first run on top_iso1 had kept handoff5's rewritten file, which
was newer than the committed one, and its check passed on ``_00416_`` with
sense high, by then an inverter right behind ``clamp_pass``. The copy
therefore also depends on ``scripts/handoff.mk``.

OpenROAD's ``read_upf`` (26Q2) was tried first on the same netlist and
stopped at the second line of the file (``invalid command name
"upf_version"``). It knows the domain, isolation, level shifter and switch
commands only, so the check runs in the router, which runs every command
of the file and writes back what it took (``write_upf``).

Bad inputs
----------

Each check was run once on a spoiled copy of a hand-off file and failed.
The files were handoff1's where no other run is named.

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
   * - SDC
     - handoff6's func file replaced by the constraint files put together,
       as up to handoff4
     - ``sources a file: source /opt/signoff/sdc.tcl``, ``reads the
       environment: set ::env(SCAN_HELD) 1``, ``asks the sign-off helper:
       set outside [at_mean_arrival core_clk]``
   * - SDC timing
     - the same file, func at the slow corner
     - setup +45.9 ps and hold +103.0 ps apart, because read alone its
       budgets count from the clock's edge and not from the tree
   * - SDC timing
     - handoff5's func file with a setup uncertainty of 0.25 ns on core_clk
     - ``worst setup differs by more than 5.0 ps`` (-10.0 ps)
   * - SDC timing
     - handoff5's func file with every ``-reference_pin`` removed
     - ``worst hold differs by more than 5.0 ps`` (-1,899.5 ps)
   * - SDC timing
     - handoff5's func file cut off at 20 kB; the result of the sign-off
       reading spoiled
     - ``incomplete command at end of file``, ``sign-off timing not read``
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
   * - UPF
     - handoff6's file with the signal ``clamp_pas``
     - ``its signal clamp_pas is no net of the netlist``
   * - UPF
     - handoff6's file with the sense high
     - ``clamp_pass reaches 116 of 116 clamp gates in the wrong sense``
   * - UPF
     - handoff6's file naming ``net10320``, a branch of the tree behind
       ``clamp_pass``
     - ``net10320 does not reach 110 of 116 clamp gates``
   * - GDS
     - file cut off at 10 MB; no file; the LEF's SIZE off
     - ``Unexpected end-of-file``, ``Unable to open file``, extent against
       the abstract
   * - GDS
     - the partition's GDS with its own Metal1 shapes removed
     - ``search_partition: its shapes by layer differ``

With no layout to read (``HANDOFF_BUILD`` naming an empty folder), no view
could be made and ``handoff_check`` failed naming all 18 checks, and with
the SDC timing all 28.

Not checked
-----------

- The Liberty views' timing against flat timing is compared pin by pin by
  ``make compare_boundary`` (``scripts/compare_boundary.py``), whose table
  is ``build/compare/boundary.rst``; no record in ``runs/`` holds it yet.
- The SDC timing compares the worst setup and hold of each mode and
  corner. A budget on a port away from the worst paths could differ and
  still pass.
- The SDCs are resolved and timed at the slow and fast corners. The
  typical corner is not timed.
- The reading as sign-off does it is the project's own session, set up as
  the sign-off command's timing session is, on the hand-off netlist and
  SPEF rather than sign-off's own extraction of the DEF. The sign-off
  command itself has not timed the hand-off SDCs.
- The SDC check reads the files; it does not judge the constraints.
- top_iso1 has not been through sign-off. The flow's slack by mode, the
  equivalence check and the hand-off checks are its only checks so far.
- The maps in ``build/handoff`` are written from the final DEFs. The
  committed ``doc/maps/monal_pe_pins.rst`` differs from them on the east
  edge for this layout, until ``make maps`` is run again.

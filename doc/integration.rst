Monal-PE integration
====================

Monal-PE goes onto the chip as one hard block, ``monal_pe``, with its four
search partitions already inside it. The chip feeds it three supply nets at
its north and south edges, a core clock, a pixel clock and three resets, and
it drives the AXI4-Lite clock back out to its east neighbour. The chip also
owns the switch of VDD_SRCH, which the block asks for on ``srch_pwr_req``.
Ports and registers are in "Monal-PE interface" and the reasons behind the
numbers below in "Monal-PE specification". Figures that change with each
layout (pin spans, tap places, slack, clock latency, power, static drop) are
not repeated here. They stand in the generated maps in ``doc/maps`` and in
the run records in ``runs/``.


Placement
---------

The outline is fixed by the flow settings, not by the layout. The partition's
outline is set in ``flow/search_partition/config.mk``, and the top's is
derived from it in ``flow/monal_pe/config.mk``. The top's core is two
partitions and the spine wide and two partitions and the band tall, the die
is 3:2, and margins of 40.32 um (west, east) and 41.58 um (north, south) hold
the supply ring.

====================  ===================  ==============  ==========================
Level                 Outline (um)         Area (um2)      Goal ``die_area_um2`` max
====================  ===================  ==============  ==========================
``monal_pe``          3,401.76 x 2,268.00  7,715,192       7,748,000
``search_partition``  1,514.40 x 861.84    1,305,170       1,354,000
====================  ===================  ==============  ==========================

The goals are locked in ``signoff/monal_pe.limits.toml`` and
``signoff/search_partition.limits.toml``, which also derive them. The spine
is 292.32 um wide and the band 461.16 um tall, both centred on the die.

The block is delivered in R0 with its origin at the south-west corner, and
the pin sides below assume that it is placed so. They expect the memory
controller to the north, the downlink compressor to the south, the camera to
the west and the AXI4-Lite manager to the east. Signal pins stand
on Metal2 on the north and south edges, within the width of the spine, and on
Metal3 on the west and east edges, within the height of the band.

=====  =======================================================  ======
Edge   Ports                                                    Layer
=====  =======================================================  ======
north  ``clk``, ``rst_n``, ``mem_*``, ``thru_in_*``             Metal2
south  ``thru_out_*``, ``scan_in``, ``scan_out``, ``scan_en``,  Metal2
       ``test_mode``
west   ``pix_*``                                                Metal3
east   ``axil_*`` (with ``axil_aclk`` and ``axil_rst_n``),      Metal3
       ``irq``, ``srch_pwr_req``, ``srch_pwr_good``
=====  =======================================================  ======

The span of every pin is in ``doc/maps/monal_pe_pins.rst``.


Supplies
--------

VDD feeds the top's cells, its SRAMs and the partition clamps, VDD_SRCH feeds
the four partitions, and VSS is common. Both supplies are at 1.2 V, so the
block has no level shifters.

The three nets run in a ring around the core, on TopMetal1 along the west and
east sides, 10 um wide with 2 um between them, and on TopMetal2 along the
north and south sides, 8 um wide with 5 um between them, as the kit's rule
TM2.bR asks beside TopMetal2 lines wider than 5 um. VDD is the outer row, VSS the middle one and VDD_SRCH
the inner one. Each net has six supply pins, its taps: TopMetal2 pieces
20 um wide that run from the net's own ring row straight out to the die
edge, three on the north edge and three on the south. The outer rows are
cut 3 um clear of each tap that passes them, so every tap meets the edge
alone and a chip strap of its net, run north-south on TopMetal2 up to the
edge, lands on it without crossing another net. On each edge the nine taps
stand in three groups: near the west corner, at the middle of the spine and
near the east corner, with VDD nearest the corner. The
tap places are in ``doc/maps/monal_pe_taps.rst``, and they are the same on
both edges.

The chip is expected to bring one strap of the tap's own net to every one of
the 18 taps. Inside the block, the corner taps feed the ring's TopMetal1 sides
and the middle taps feed the spine's straps and the inner backbones of the
partitions' combs (``flow/monal_pe/pdn.tcl``, ``flow/monal_pe/pdn_taps.tcl``).
Sign-off's static drop takes the middle of each tap as an ideal source
(``signoff/monal_pe_sources.toml``), so the chip's straps must deliver the
full supply at every tap. The abstract view blocks every layer up to
TopMetal2 over the whole die (``flow/common/write_views.tcl``), so the tap
shapes are the only place where the chip can connect, and its straps must
end at the die edge.

The partitions are fed only from inside the block. The top's TopMetal2 combs
land on the partitions' TopMetal1 straps (``doc/maps/search_partition_taps.rst``),
and the chip never connects to a partition.

The power intent is ``constraints/monal_pe.upf``. PD_TOP is on VDD and PD_SRCH
(``u_part0`` to ``u_part3``) is on VDD_SRCH. The isolation of PD_SRCH's
outputs is the RTL's clamps, kit AND gates on VDD in the parent, which clamp
to 0 while ``clamp_pass`` is low, so nothing is to be inserted for it. The
power state table has two states, ``run`` (both on) and ``search_off``
(VDD_SRCH off), and no state with VDD off.

The block's power on the peak window of the workload and its static drop at
the taps are recorded with the whole sign-off runs in ``runs/signoff.rst``
(top_whole8 for the block, part_whole5 for one partition, release 1.2).


Clocks
------

======================  ==============================================  ==========  =====
Clock                   Source                                          func,       shift
                                                                        srch_off
======================  ==============================================  ==========  =====
core_clk                port ``clk``                                    8 ns        40 ns
axil_clk                ``u_axil_gate``, core_clk on every other edge   16 ns       40 ns
                        (on every edge in test_mode)
axil_aclk               axil_clk forwarded on the port ``axil_aclk``    16 ns       40 ns
pix_clk                 port ``pix_clk``, asynchronous to ``clk``       40 ns       40 ns
======================  ==============================================  ==========  =====

Every clock is timed with 240 ps of setup and 50 ps of hold uncertainty and a
5% derate on cell and wire delays. In shift the tester drives ``pix_clk`` in
phase with ``clk``, and the two are timed together.

The east neighbour must clock its AXI4-Lite manager from the ``axil_aclk``
pin, because the east ports are timed against that pin and every east output
leaves a flop on axil_clk. The timing views carry its delay from ``clk`` as
an arc but cannot express the division, so the chip's constraints must
declare ``axil_aclk`` at that pin as a clock generated from ``clk`` with the
edges 1, 2 and 5 of ``clk`` (``-edges {1 2 5}``), high for 4 ns of every
16, as ``constraints/monal_pe_func.sdc`` does.

``axil_aclk`` stops low while ``rst_n`` and ``axil_rst_n`` are both asserted,
and it starts again a few core_clk edges after either is released, once the
divider's reset synchronizer lets go. The manager's own reset must therefore
not need this clock. Either reset alone leaves it running.


Port budgets
------------

The budgets are the delays outside the block, measured from the mean arrival
of the reference clock at the block's registers (the hand-off SDCs name one
register whose arrival lies at that mean). The maximum is what the chip may
spend. An input must stay stable until the minimum has passed, and an output
may change as soon as the edge arrives. The constraints drive every input
with a ``sg13g2_buf_4`` and load every output with 10 fF.

.. list-table:: Port budgets in func and srch_off
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input min, max (ns)
     - Output min, max (ns)
   * - ``mem_*``
     - north
     - core_clk
     - 0.2, 4.0
     - 0.0, 4.0
   * - ``thru_in_*``, ``thru_out_*``
     - north, south
     - core_clk
     - 0.2, 4.4
     - 0.0, 4.4
   * - ``pix_valid``, ``pix_sof``, ``pix_data``
     - west
     - pix_clk
     - 0.2, 16.0
     - (no outputs)
   * - ``axil_*`` (not ``axil_aclk``, ``axil_rst_n``), ``irq``,
       ``srch_pwr_req``
     - east
     - axil_aclk
     - 0.2, 7.2
     - 0.0, 7.2
   * - ``scan_en``, ``test_mode``, ``scan_in[23:1]``, ``scan_out[23:1]``
     - south
     - core_clk
     - 0.2, 4.0
     - 0.0, 4.0
   * - ``scan_in[0]``, ``scan_out[0]``
     - south
     - pix_clk
     - 0.2, 4.0
     - 0.0, 4.0
   * - ``rst_n``, ``axil_rst_n``, ``srch_pwr_good``
     - north, east
     - core_clk
     - asynchronous
     - (inputs only)
   * - ``pix_rst_n``
     - west
     - pix_clk
     - asynchronous
     - (input only)

The asynchronous inputs are bounded to 8.0 ns from the pin to their
synchronizers and have no hold check. In func, ``test_mode`` is held at 0,
and sign-off also holds ``scan_en`` at 0. srch_off is func with the partition
clock gates disabled and the clamps closed.

In shift every port has 0.2, 16.0 ns as an input and 0.0, 16.0 ns as an
output. The reference clock stays as above, except that ``rst_n`` and
``axil_rst_n`` are timed on core_clk and ``pix_rst_n`` on pix_clk, since
test_mode takes them straight to the flops. ``srch_pwr_good`` keeps its
bound.


Resets
------

Each reset pin is active low, asserted asynchronously and released through a
two-flop synchronizer on its own clock. The lengths count edges of a running
clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 16 core_clk cycles (128 ns)
     - Every core_clk register, the power sequencer (partitions clamped, in
       reset, ``srch_pwr_req`` low), both sides of the pixel FIFO and the
       beats on the through bus. The AXI4-Lite side sees it at axil_aclk
       edges through a two-flop synchronizer: its ready outputs are low from
       the third edge, and accesses around the reset are answered as the
       ``rst_n`` row of "Monal-PE interface", Resets, says.
   * - ``axil_rst_n``
     - 4 axil_aclk cycles (64 ns)
     - The AXI4-Lite handshake and holding registers only.
   * - ``pix_rst_n``
     - 4 pix_clk cycles (160 ns at 25 MHz)
     - The pixel side and the whole pixel FIFO. A frame being taken is
       aborted and counted, and a frame being dropped is counted as dropped
       only.

The chip must reset the template store's read channel with ``rst_n``, because
read data still in flight cannot be told from new data. Each reset may be
asserted alone or together with the others. After the AXI4-Lite reset the
port holds its ready signals low for two axil_aclk edges. In test_mode the synchronizers pass the
pins straight through, so the tester holds all three pins high while it
shifts.


Switching VDD_SRCH
------------------

The block never switches VDD_SRCH itself. It asks the chip's switch with
``srch_pwr_req`` and learns the state of the rail from ``srch_pwr_good``, in a
four-phase handshake. ``srch_pwr_req`` leaves a flop on axil_clk and is reset
only by ``rst_n``. ``srch_pwr_good`` is asynchronous. It reaches the power
sequencer through a two-flop synchronizer on core_clk, and it also gates the
clamps directly, so its fall closes them at once.

.. list-table::
   :header-rows: 1

   * - Step
     - Block
     - Chip's switch
   * - Turn on
     - Software writes POWER.on = 1. The sequencer raises ``srch_pwr_req``
       and waits for ``srch_pwr_good``.
     - Closes the switch and raises ``srch_pwr_good`` once VDD_SRCH is up.
   * - Start
     - Once the synchronizer passes power-good, the partition clock runs
       with the reset held for 8 cycles. Then the reset and the clamps are
       released, a valid map is broadcast again (1,024 cycles) and the
       sequencer reports ON (IRQ power_on).
     - Keeps the rail up and ``srch_pwr_good`` high.
   * - Turn off
     - Software writes POWER.on = 0. After any search, broadcast or BIST, the
       sequencer clamps, stops the partition clock and asserts the partition
       reset, one cycle apart, then lowers ``srch_pwr_req``.
     - Opens the switch and lowers ``srch_pwr_good``.
   * - Off
     - The sequencer reaches OFF once it sees ``srch_pwr_good`` low (IRQ
       power_off). Only then may it raise ``srch_pwr_req`` again.
     - Keeps ``srch_pwr_good`` low until the next request.

The block sets no limit on how long the switch takes either way. The bench's
switch model (``tb/monal_power_switch.sv``) raises power-good 400 ns after the
request and lowers it 1 us after the request falls.

If the chip must take VDD_SRCH away on its own, or the rail fails, the switch
must lower ``srch_pwr_good`` while the rail is still above the cells'
functional limit, since that fall is what closes the clamps. The sequencer
then lowers ``srch_pwr_req``, clears POWER.on and stays OFF until software
asks again. A search running at that moment is abandoned without
search_done or refine_done, and the RESULT registers keep the last refine;
software starts the search again after the next power-up. ``srch_pwr_good`` must not pulse low while the rail is good. A
pulse too short for the synchronizer closes the clamps for its length without
the sequencer seeing it, and a score or BIST result crossing the clamps then
is lost unnoticed.

After ``rst_n`` the request is low and the sequencer waits for
``srch_pwr_good`` to be low before anything else, so a switch that is still
on at reset must turn off first. In test_mode ``srch_pwr_req`` is forced high,
and the switch must then power VDD_SRCH.


Through bus
-----------

The 128-bit valid/ready bus from the memory controller to the downlink
compressor crosses the block in exactly two register stages on core_clk.
Stage 1 (``u_thru_stage1``) is a full register slice with a skid register
at the north pins, and stage 2 (``u_thru_stage2``) is the same at the south
pins, so ``thru_in_ready`` and ``thru_out_valid`` both leave flops. A beat
taken at the north pins on one edge leaves the south pins after the next, and
the bus carries a beat every cycle while ``thru_out_ready`` is high. It is on
VDD and stays live in srch_off. ``rst_n`` empties both stages, and
``thru_in_ready`` is low during the reset.

On the memory port the block issues only 4-beat INCR bursts of 4-byte
words. The template store must answer within 16 cycles for a search to run at
full rate.


Test
----

The design has full scan with 24 chains, each inside one clock and one
supply. The chains are stitched in layout, so their lengths come from the
final netlists. ``tb/scan/scan_chains.py`` traces them and ``make scan_shift``
shifts a pattern through every one. The counts below are from own_checks22
(25,636 flops in all).

=================================  =========================  ================  ========
Chains                             Flops                      Clock             Supply
=================================  =========================  ================  ========
0                                  1,151                      pix_clk           VDD
1                                  109                        axil_clk          VDD
2 to 7                             7,364, 1,227 or 1,228      core_clk          VDD
                                   each
8 + 4p to 11 + 4p (partition p)    4,253 a partition, 1,063   core_clk, gated   VDD_SRCH
                                   or 1,064 each
=================================  =========================  ================  ========

A full load takes as many shifts as the longest chain has flops, 49.1 us at
the shift clock. A shift goes as follows.

1. Power VDD and VDD_SRCH. test_mode forces ``srch_pwr_req`` high, and it
   also opens the clamps and the partition clock gates and lets ``rst_n``
   reach the partitions, so the partitions must be powered.
2. Hold ``rst_n``, ``axil_rst_n`` and ``pix_rst_n`` high.
3. Set ``test_mode`` and ``scan_en`` high. ``scan_en`` is also the test
   enable of every clock gate, so axil_clk and the partition clocks follow
   ``clk``.
4. Clock ``clk`` and ``pix_clk`` together at the shift period. The shift
   bench (``tb/scan/scan_shift_tb.sv``) drives ``scan_in`` and samples
   ``scan_out`` on the falling edge, half a period from either rising edge.
   Placing the tester's strobe within the cycle is discussed in "The
   Fundamentals of Digital Semiconductor Testing", chapter "Functional
   Testing", section "Developing Output Strobe Timing".

``scan_out`` is defined only while ``test_mode`` is high.

The memories have no test pins. Each level has a March C- BIST engine, and
software runs it over AXI4-Lite in functional mode, with ``test_mode`` and
``scan_en`` low.

1. To include the 16 partition banks, turn the partitions on first (POWER.on
   = 1, then wait for IRQ power_on). Otherwise their bits are set in
   BIST_NOTRUN.
2. Make sure capture, chamfer, broadcast, search, refine and the memory
   window are idle and no power change is pending, or the request is refused
   with ERROR.bist_refused.
3. Write the BIST bit of COMMAND.
4. Wait for IRQ bist_done, or for STATUS.bist_done. The plan estimates about
   5,120 core cycles, with all macros of a level in parallel. No run has
   measured it.
5. Read the 21 fail bits and the done bit in BIST_STATUS, and BIST_NOTRUN.

A BIST run overwrites the macros and clears ``sil_valid``, ``map_valid`` and
``map_loaded``, so a frame must be captured or a silhouette loaded again
afterwards. The register addresses and bits are in "Monal-PE interface",
section Registers.


Hand-off
--------

``make handoff`` collects into ``build/handoff`` and reads back, as
integration will read them, the GDS, abstract LEF, slow, typical and fast
Liberty views, netlist, SPEF at each corner and one SDC a mode of both
levels, the power intent and the pin and tap maps (runs/handoff.rst). The
Liberty views model func only (``test_mode`` and ``scan_en`` at 0). They
carry an output load but no driving cell, their delay arcs carry no derate,
and their setup and hold arcs carry the 5% derates of the data and clock
paths inside (runs/partition_view.rst), so the chip applies its own drivers
and derates to delay arcs only. They are written from
``constraints/monal_pe_views.sdc`` and ``constraints/search_partition_views.sdc``.
The netlists hold the antenna diodes, which the SPEF names. The power
intent is ``constraints/monal_pe.upf`` itself. Synthesis keeps the RTL's
``clamp_pass`` as a net, and the layout only adds buffers and inverters
behind it, with an even number of inverters on every way to a clamp gate,
so the isolation signal has one name in the RTL and in every netlist.

Each SDC is written out in plain commands for its level's final layout, one
a mode, so OpenSTA reads it with nothing else. The mode's settings are
resolved, the clocks are propagated, and the mean clock arrival behind each
port budget is given as the register clock pin whose arrival lies nearest
it at the slow and fast corners (``-reference_pin``). The head of each file
names those pins and the script that wrote it. Timed alone, each SDC gives
the worst setup and hold of the project's own constraints within 5 ps at
both corners (handoff6). The files name cells of the layout, so they are
written again with every new layout.


Not covered
-----------

The project does not define the following.

- Strap widths, the current each tap may carry, and the chip's share of the
  static drop up to the taps. The block's budget of 1.0% (top) and 0.6%
  (partition) assumes ideal sources at the taps.
- Dynamic drop, decoupling and the in-rush current when VDD_SRCH is switched
  on.
- Limits on the switch's turn-on and turn-off times, and the order of VDD
  against VDD_SRCH at chip power-up and power-down.
- Placement in any orientation other than R0.
- Clock quality at ``clk`` and ``pix_clk`` (duty cycle, jitter) beyond the
  setup uncertainty that the constraints allow.
- Timing views for srch_off and shift. Those modes are timed only on the
  netlist and SPEF with their constraints.
- Scan capture: its timing mode, test patterns and fault coverage, and the
  time to wait after raising ``test_mode`` before VDD_SRCH may be assumed up.
- The kit's extra DRC rules over the top, which sign-off leaves out for a
  design of over 10,000 cells (``signoff/monal_pe.toml``).

Monal-PE design review
======================

The plan was reviewed before design work by working concrete cases through
it, and each finding below was shown with a failing case. R1 to R13 come from
the review of the first plan, and S1 to S6 from the review of the later
changes to capture, refine and power control. Severity S is serious and M
moderate. The last column names the bench run or layout run that must show
the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 5 32 32 26

   * - ID
     - Sev
     - Failing case
     - Fix
     - Test or run
   * - R1
     - S
     - The refine of search 1 overlaps search 2, but there was one sorter
       list and it did not keep tx and ty. Search 2 cleared or displaced
       the candidates of search 1, and the refine fetched the templates
       of search 2 with its window.
     - Sorter records are (score, template, tx, ty) and are cleared when
       a search is accepted. At the end of a search the eight records are
       copied, with wx, wy, both bases and a search number, into the
       refine's own list.
     - workload, with search 2 on other templates and another window and
       scoring lower. Refine 1 must equal the model of search 1 alone.
   * - R2
     - S
     - Binning read the 160 sums out of the single-port row accumulator
       in 320 cycles while a word arrived every 20 cycles. An 8-entry
       FIFO overflowed by about 8 words in every group of four rows.
     - No readout pass. The fourth row's read and add passes the sum on
       without writing back. The FIFO has 16 entries and an overflow
       error.
     - workload, camera without line blanking and a distinct value in
       every pixel, all 160 x 128 sums checked, assertion on FIFO
       overflow
   * - R3
     - S
     - A broadcast could overlap a search, asking a bank to read and
       write in one cycle. A rebroadcast could send the map during a
       chamfer or before any map existed, and a search started during the
       rebroadcast read unknown rows.
     - ``map_valid`` is set at the end of a chamfer. A broadcast waits
       for a search to end, a rebroadcast waits for a chamfer and sends
       only a valid map, and the sequencer reports ON only after the
       rebroadcast.
     - power_search
   * - R4
     - S
     - A pixel reset alone moved only the write pointer, so the core side
       read 15 stale entries and the writer overwrote unread ones. A core
       reset alone did the same from the other side.
     - Either reset clears the whole FIFO, each synchronized into the
       other domain. Start of frame travels as a 65th bit, and a cut
       frame is aborted and counted.
     - reset_pix, reset_core
   * - R5
     - S
     - A core reset alone with the partitions on reset the sequencer,
       which dropped and raised ``srch_pwr_req`` within a few cycles
       while power-good was still high and released the clamps as the
       switch turned off.
     - Four-phase handshake on ``srch_pwr_req`` and ``srch_pwr_good``.
       The sequencer resets to WAIT_OFF: clamped, clock stopped,
       partition reset asserted, request low, waiting for power-good to
       fall.
     - reset_core in each sequencer state and mid-search, power, with a
       switch that takes 1 us to turn off
   * - R6
     - S
     - A partition of 1,325 x 768 um left 14.8 um2 a cell at 62%. Scan
       flops of 63.5 um2 and a mux and XOR datapath need about 19 um2 a
       cell, which would have meant about 80% utilization.
     - First outline 3,150 x 2,100 um with a 200 um spine and partitions
       of 1,475 x 835 um. It is set again from the first synthesis at
       62%, and the result is reported against the 5.8 mm2 estimate.
     - first synthesis, floorplan check
   * - R7
     - S
     - Lanes, shadow and rotation placed in bands A and B filled them to
       about 100%, and about 836 nets had to leave each band through
       about 560 tracks at its inner end.
     - The bands hold only capture flops, hold registers and aligners.
       Rotation, lanes, shadow and the minimum tree sit in the inner
       area, and about 330 nets leave a band.
     - partition placement: band utilization and global route without
       overflow at the band ends
   * - R8
     - S
     - Over a partition the top owns only TopMetal2, which is horizontal,
       so no top wire carried VDD_SRCH or VSS north to south. The
       partition's pins, fed from one end, dropped about 0.68%. The
       workload also spent 1.64 million cycles on capture and only about
       4,000 at the peak.
     - Interleaved TopMetal2 combs of VDD_SRCH and VSS over each
       partition, with north-south backbones beside it. The partition's
       own IR run is fed only where the combs touch its pins. FIGURE
       lines set the power window on the peak.
     - partition IR, top IR, flat IR sum, all on the peak window
   * - R9
     - M
     - The band's south row of macros stood in front of most of the
       partitions' pin edge, which left about 104 um for the pins of all
       four copies.
     - Partition pins on the inner vertical edge, facing the spine, at
       the end nearest the band.
     - floorplan check (no partition pin under a macro or keep-out), top
       placement with global route
   * - R10
     - M
     - With 16-beat bursts in turn, partition 3 started 48 cycles late,
       and the 2,150-cycle goal held only for a store latency of at most
       37 cycles, which was not stated.
     - 4-beat bursts, so partition 3 starts 12 cycles late, and a stated
       store latency of at most 16 cycles.
     - workload, FIGURE search_cycles with the store at its longest
       latency
   * - R11
     - M
     - Registers on ``axil_clk`` written by core strobes lost the strobes
       of odd core cycles, and core units acting on two-cycle
       ``axil_clk`` strobes acted twice.
     - Registers that core logic writes or acts on are on ``core_clk``.
       Only the AXI4-Lite handshake is on ``axil_clk``, and strobes
       between the two are qualified by the divider phase.
     - review: search, refine and a dropped frame started on each divider
       phase, with an assertion on the divider enable
   * - R12
     - M
     - BIST started during a search or in ``srch_off`` hung on clamped
       done bits or passed untested banks. After BIST every map read zero
       while a search still named a best template.
     - BIST and the memory window start only when every engine is idle.
       Banks are tested only while ON and read as not run otherwise. The
       functional enable is held low around ``A_BIST_EN`` changes, and
       BIST clears the map and silhouette flags.
     - bist: BIST in each sequencer state and engine phase, then a
       search. A refusal bit, no hang and no false pass.
   * - R13
     - M
     - ``irq`` and ``srch_pwr_req`` from ``core_clk`` registers had about
       20 ps of the 8 ns period left against the 7.2 ns outside budget.
     - Every east output is registered on ``axil_clk`` and timed against
       the forwarded ``axil_aclk``, which leaves 8.8 ns.
     - top placement, slow-corner setup in func and ``srch_off``
   * - S1
     - S
     - A search could start on an old or half-written map: frame 2
       captured while ``map_valid`` stayed set from frame 1, or a SEARCH
       10 cycles after the chamfer while the broadcast was still writing
       the banks.
     - An accepted frame clears ``map_valid`` and ``map_loaded`` at its
       first word. SEARCH needs ``map_loaded``, which is set only at the
       end of the broadcast of the current map.
     - review
   * - S2
     - S
     - A second search that ended during the first refine had nowhere to
       put its candidates.
     - Its records wait in the sorter (``list_pending``) and SEARCH is
       refused until they are copied. The silhouette stays in use until
       every search made on it has been refined.
     - refine_overlap
   * - S3
     - S
     - With search off, one frame was captured and every later one
       dropped, because the silhouette stayed in use until a refine that
       never came.
     - The silhouette is in use only while a chamfer, search, pending
       list or refine uses it. At any other time an armed capture
       replaces it.
     - srch_off
   * - S4
     - S
     - Scan shift, or ``axil_rst_n`` alone, dropped ``srch_pwr_req`` and
       cut VDD_SRCH.
     - The request's flop is reset by the core reset only, and the output
       is forced high in ``test_mode``.
     - review
   * - S5
     - S
     - A core reset alone left an AXI4-Lite access without an answer, and
       old template beats in the store could arrive after it.
     - After a core reset the AXI4-Lite side answers an access it held
       with SLVERR. The interface requires the store's read channel to be
       reset with ``rst_n``.
     - review, reset_core
   * - S6
     - M
     - A power-off request during BIST left BIST without an end.
     - A power-off request waits for BIST to end, and BIST is refused
       while a power-off request is pending.
     - review, bist

Some cases were not worked through in either review. Where each stands now:

* The top's reset synchronizers during scan shift are handled. In test_mode
  they pass the reset pins straight through, and the tester holds the pins
  high during shift. The scan shift simulation covers it.
* A core reset with beats in flight on the through bus is handled. The beats
  are lost, as "Monal-PE interface", section Resets, states, and reset_core
  drives the bus during the reset.
* A template count of zero is refused with ``count_invalid``. The review run
  covers it.
* A search with fewer than eight candidates gives fewer records, and
  RESULT_INFO gives their number. The review run covers it.
* Coordinates beyond 0 to 127 after translation are computed in 10 bits. A
  map value outside counts 15 and a silhouette pixel outside counts as clear.
  The review run covers it.
* East-west congestion in the band's logic strip is still open. The global
  route of the top placement will show it.
* Hold on the partition ports at the fast corner is still open and is
  checked by the flat timing across the hierarchy.
* The partition's clock latency against the top's tree is still open. The
  partition's insertion delay is a limit kept by the project, the top's tree
  is balanced to it, and the flat timing checks the result.
* Hold repair into the SRAM pins, up to about 6,000 cells, is not in the cell
  estimates and is still open. Partition placement and top placement measure
  it against the outline.

Four-state simulation of the final netlist found two more faults, both
fixed in the RTL:

* The RESULT registers had no reset, so a read before the first refine
  returned unknown data on ``axil_rdata`` with ``axil_rvalid`` high. They now
  reset to 0, as "Monal-PE interface", section Registers, states. The X
  check after reset covers it.
* A fall of ``srch_pwr_good`` while the partitions were powered left the
  clamps open for the two synchronizer stages and the sequencer's register,
  so a collapsing supply reached ``u_fetch`` and ``u_search`` through them.
  Power-good now closes the clamps directly, ahead of the synchronizer. The
  power-cycle simulation of the netlist covers it.

Reading the hand-off views found a fault in the top's power grid, fixed in
its tap script:

* The VSS and VDD_SRCH taps lay in the ring's middle and inner TopMetal2
  rows, behind the VDD row, and the three middle taps stood at one place
  along the edge. TopMetal2 is the kit's top metal and the abstract blocks
  every layer below it, so a chip strap could reach only the VDD taps. Each
  tap now runs from its own row out to the die edge through a cut in the
  outer rows, and the taps of one edge stand apart. The grid, DRC and LVS
  checks of the top's sign-off and its static drop at the taps cover it.

Clock gating
------------

A first draft of the clock gating planned for release 2.0 gated whole units
on their busy flags and on the schedule of other units. Working cases
through it found four serious faults. The plan now gates only groups of
registers on their own load conditions, and each fault has runs that must
pass on the gated RTL and netlists. The runs of ``tb/gating`` are
``make gating_sim`` (RTL, in CI) and ``make gating_sim GATING_DESIGN=netlist``
(final netlists); the others are runs of the function bench.

.. list-table::
   :header-rows: 1
   :widths: 5 5 32 32 26

   * - ID
     - Sev
     - Failing case
     - Fix
     - Test or run
   * - G1
     - S
     - The image unit gated during a search stopped ``u_sil`` reads for
       the overlapping refine, stopped the pixel FIFO's read side (an
       overflow after about 320 cycles, the frame not counted) and lost
       an ARM pulse. The sorter gated between searches never cleared
       ``list_pending``, so SEARCH was refused for ever.
     - No gate opens on a unit's busy flag or on another unit's schedule.
       Each enable is its own registers' load condition.
     - workload and refine_overlap (refine during search 2, a third
       search); ``overlap_frame`` of ``tb/gating`` (ARM and a frame
       during search 1 and during search 2 with refine 1 running:
       FRAMES counts the dropped frames, refines 1 to 3 equal the model,
       search 3 starts)
   * - G2
     - S
     - Pulses set on the edge where a busy flag falls (the broadcast's
       ``done`` and ``map_wr_valid`` of word 1023, ``evt_search_done``,
       ``list_load``, ``frame_end``) stayed high when the gate closed.
       ``part_min_tree`` left unclocked after ``sums_valid`` gave an
       unknown score after power-on.
     - Registers written in every cycle stay on the free clock.
     - power from seeds 1 to 3 on the RTL and the netlist (rtl_power,
       netlist_power); ``power_events`` of ``tb/gating``, seeds 1 to 3
       (a broadcast while ON, a search, power cycles with rebroadcast and
       SEARCH at once, every interrupt cleared and read back)
   * - G3
     - S
     - Registered ready outputs froze: ``pt_ready`` never rose if its
       FIFO's gate waited for a push, and ``mem_rready`` stuck at 1 after
       an abort with bursts in flight left ``outstanding`` non-zero and
       ``search_busy`` high.
     - Handshake registers stay on the free clock.
     - ``fault_in_flight`` of ``tb/gating`` (a supply fault in cycles with
       exactly eight bursts outstanding, then a search that matches the
       model); power (a fault during a 16-template search)
   * - G4
     - S
     - BIST through request-only enables: ``bist_start`` cleared the map
       and silhouette flags a cycle before ``bist_en`` rose, so the clear
       was lost; ``bist_en_q`` missed its edge, so the first window write
       after BIST was dropped; the window read's two-cycle capture left
       ``image_pending`` set.
     - The SRAM wrappers' control, ``img_schedule``'s flags and the window
       read pipeline stay on the free clock.
     - bist (SEARCH refused after BIST until a new map); ``bist_window`` of
       ``tb/gating`` (BIST then a window write and read-back on each of the
       five window memories, a read first after BIST, a new map and a
       search)

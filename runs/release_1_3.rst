Release 1.3: six faults of the top level
========================================

Release 1.3 mends six faults in the top level's RTL and one clock
constraint that was weaker than the circuit. The partition is unchanged,
and its layout was rebuilt from the same files with the same figures as
part_run24. Each fault got a test that fails before its mend and passes
after it: bench runs that fail on the RTL of c801d0d (73c5939, 77a93a0), a
four-state check (f39b4e5), and for the clock the hand-off SDC check
(6bcf090). The mends are at d6f09c9 and 9fb86e4. The RTL freeze was lifted
for these mends alone.

Faults, causes and mends
------------------------

Records handed to the refine
  At a search's end the records reach the refine through registered steps:
  list_pending clears, then a one-cycle ``list_load``, then the refine
  leaves IDLE. STATUS and every acceptance rule built "in use" and "idle"
  from the busy flags alone, and ``engines_idle`` had no ``list_pending``
  term, so for one or two cycles BIST, MW_CMD, LOAD_DONE and a frame start
  were accepted and STATUS read idle (0x0001_8254). We now count the cycle
  of ``list_load`` as refine busy (``top_refine``) and keep the engines busy
  while a list is pending (``top_regs``).

BIST and the image memories
  A running BIST holds every functional enable of the macros low, but the
  silhouette's in-use term had no BIST term, so a frame or LOAD_DONE under
  a BIST lost its memory accesses. The term now holds ``bist_start`` and
  ``bist_busy`` in the top and in the register file. The bench also showed
  that a frame whose first word reaches frame control in the cycle of the
  BIST command was taken beside the BIST, and a sweep found the same for a
  map broadcast that starts in that cycle, so a frame start or a broadcast
  start in that cycle now refuses the BIST.

Bursts across 4 KB
  The bases held bits 31:2 and the fetch added a 16-byte burst offset, so a
  base 4, 8 or 12 bytes below a 4 KB boundary gave bursts across it. The
  bases now hold bits 31:4 (3:0 read 0), every burst starts on a 16-byte
  boundary, and ``mem_araddr[3:0]`` is tied to 0 (listed as a constant
  output in the sign-off configuration with that reason).

Core reset into the AXI4-Lite handshake
  The AXI4-Lite side took the core reset through a reset synchronizer that
  asserts at once, and the ready outputs, strobe, interrupt and power
  request followed it between two edges of axil_aclk. The side now takes
  ``rst_n`` through a two-flop ``monal_sync`` on axil_clk, clears those
  flops at its edges, and answers each access two edges after it has taken
  the core's data, with SLVERR if the synchronizer shows the reset by then.
  The core's read data register lost its reset, so a core reset never
  changes it between core edges: a reset that spoils the data began at
  least 8 ns before the synchronizer samples. Every access is now answered
  four axil_aclk cycles after its handshake, two more than before. The
  constraints give the reason for the paths from ``rst_n`` into the side.

RESULT registers past the record count
  The sorter's list has no reset and the refine copied all of it, so
  RESULT_4 to RESULT_7 after a 4-record refine read power-up or older
  contents (unknown in four-state simulation). A first mend masked those
  fields at the register read (d6f09c9). The bench then passed, but the
  four-state check, which runs a four-record refine from reset, showed the
  result registers themselves unknown on the netlist (its monitor fails
  ``u_refine.result_ex[10] has a reset and is unknown``), so the mend moved
  to the cause at 9fb86e4: the refine's list copy takes 0 for every entry
  past the record count, and the read mask went.

Duty of axil_clk
  The constraints declared axil_clk with ``-divide_by 2`` (high 8 ns of
  16), but the gate passes one whole high phase of clk in two periods
  (high 4 ns). Both constraint files now use ``-edges {1 2 5}``, and the
  integration notes say so. The hand-off SDC check now requires each high
  phase of axil_clk and axil_aclk to be one high phase of clk. It fails the
  hand-off SDC written with ``-divide_by 2``::

      axil_clk: rises at 0.000 ns, high for 8.000 ns of 16.000 ns
      HANDOFF SDC FAIL monal_pe func: axil_clk is high for 8.000 ns, but the gate passes one high phase of clk (4.000 ns)

  and passes the new one in func, srch_off and shift (own_checks29).

Bench runs before and after
---------------------------

The runs were each run alone in the simulator on the RTL of c801d0d
(before) and of d6f09c9 (after). They ride on existing entries of
``design.json``, which holds at most 12 (``+test`` takes a list).

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Run
     - First failure before the mend
     - After
   * - handover
     - list copy at store latency 8, BIST with its handshake 4 cycles
       before the irq of refine 4: accepted, ERROR 0x00 where it should
       hold 0x02 (and refine 5: RESULT_0_B 0x00000015, expected
       0x01024415)
     - BENCH PASS
   * - bist_images
     - frame with pix_sof 31 cycles before the BIST handshake: a frame was
       taken while the BIST ran; LOAD_DONE 10 cycles after the BIST
       handshake, partitions off: LOAD_DONE not refused, map row 0 word 0
       reads 0, expected all ones
     - BENCH PASS
   * - reset_core_edge
     - east outputs changed 0.5 ns after a rising edge of axil_aclk
       (rst_n 0)
     - BENCH PASS
   * - burst_boundary
     - TEMPLATE_BASE: 0x00700ff4 written reads 0x00700ff4, expected
       0x00700ff0; template store: burst of 4 beats at 0x0000affc crosses
       a 4 KB boundary
     - BENCH PASS
   * - result_clear
     - refine of 4 records after 8: RESULT_4_A 0x07300001 beyond 4
       records, expected 0
     - BENCH PASS

The broadcast sweep of ``bist_images`` (77a93a0) was seen to fail
on a copy of the mended RTL without the broadcast term in the BIST
acceptance::

    LOAD_DONE during a rebroadcast, BIST in the broadcast's first cycle: STATUS 0x00018a20 shows broadcast_busy and bist_busy together

After a plain LOAD_DONE the broadcast always starts in the divider phase
in which no register access acts, so the sweep reaches that cycle through a
rebroadcast whose power-good comes one core cycle later. The RESULT check
of ``result_clear`` is part of the bench's shared results check, so every
run that reads results now checks it. The four-state check after reset
(``tb/gate/monal_pe_xcheck_tb.sv``) adds a four-record refine and requires
every bit of RESULT_4 to RESULT_7 known.

Layout and sign-off
-------------------

The first layout of the mended top (top_run30, RTL of d6f09c9) met timing
(flow ECO check +0.182/+0.093 ns, sign-off +0.207/+0.107 ns in top_check30)
and was replaced when the RESULT mend moved into the refine. The release's
layout is top_run31, on part_run25's views:

.. list-table::
   :header-rows: 1

   * - Figure
     - top_run29 (release 1.2)
     - top_run31 (release 1.3)
   * - Flow ECO check, setup at slow / hold at fast
     - +0.113 / +0.102 ns
     - +0.090 / +0.105 ns
   * - Sign-off setup / hold
     - +0.199 / +0.111 ns (top_whole8)
     - +0.258 / +0.110 ns (top_whole9)
   * - Flat timing setup / hold
     - +0.113 / +0.102 ns
     - +0.090 / +0.105 ns
   * - Global-route overflow
     - 8,697 on 5,403 edges
     - 8,250 on 5,133 edges
   * - Synthesized cells / placed logic cells
     - 39,635 / 49,284
     - 39,811 / 48,864
   * - Power, peak window
     - 266.66 mW
     - 266.84 mW

Both levels end in SIGNOFF PASS in whole runs that recorded their figures
(part_whole7, top_whole9; runs/signoff.rst), and again under ``--release``
(part_release4, top_release4). The own checks of the final layouts pass
(own_checks29, with the BIST runs with the layout's delays in sdf5;
runs/own_checks.rst), and so do the six
power-cycle runs of the netlists (power7). ``.ci/run`` from a clean clone of
f39b4e5 ended with exit 0 in 31 minutes (ci4). The bench change of c9a5f2a
(a window for the east-output monitor, taken only by the runs with the
layout's delays) came after the whole runs; the function checks ran
again on 984cfa4 (top_func5: bench 16 of 16, coverage, and mutants 26 of
30 and 17 of 20 pass).

Not run
-------

``make signoff`` from a clean checkout of the release: signoff_clean2 was
stopped, and its steps ran on the working build instead. The gate-level
runs with the layout's delays, the power-cycle runs and flat timing rest on
the netlists and extraction of top_run31 and part_run25 only.

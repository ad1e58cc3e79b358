Testbench in the sign-off simulator
===================================

The bench first ran only in the four-state simulator, where ten of its
twelve runs passed once the sorter and reset faults were fixed. The sign-off
command runs it in Verilator, and there three problems showed in turn.

Build time
  Verilator copies every task that waits on time into each place that calls
  it. The test sequences became one coroutine of 97,556 lines, and the first
  build took 26 minutes (a 756 MB C++ file in its earliest form). With the
  sequences as class methods the build takes about 2.5 minutes.

Sampling of the register port
  The forwarded clock ``axil_aclk`` comes from a clock gate. Verilator woke
  the bench on its rising edge after the design's flops on that clock had
  updated, so the bench saw responses a cycle early or not at all, and every
  run stopped at its first register write ("AXI4-Lite write to 0x020 got no
  response"). The manager now samples each handshake at the falling edge
  before the rising edge that takes it. Each delayed nonblocking assignment
  in a task also ran as a wait of its own there, which shifted the manager
  past a falling edge and made it write twice; it now waits once and then
  assigns.

A reset between sample and edge
  With the early sample, an rst_n that dropped the ready signals between the
  sample and the edge made the manager drop valid on a transfer that never
  happened (reset_all, rst_n 2 and 3 cycles into an access). Such a sample
  is now withdrawn. This was a protocol fault of the bench; the four-state
  simulator showed it too.

.. list-table:: Sign-off bench check, ``--only design,bench``
   :header-rows: 1

   * - Run folder
     - Runs passed
     - First failure
   * - top_bench1
     - 0 of 12
     - AXI4-Lite write to 0x020 got no response
   * - top_bench2
     - 0 of 12
     - AXI4-Lite write response without a request
   * - top_bench3
     - 7 of 12
     - east outputs changed while axil_aclk was low (check sampled at the
       edge)
   * - top_bench4
     - 11 of 12
     - reset_all: AXI4-Lite write to 0x020 got no response
   * - resetall_fix, top_function1
     - 12 of 12
     - none

The twelve runs take 77 to 93 s together in Verilator, over the 40 s that
the sign-off command advises, which slows the mutant check (17 minutes) and
will slow gate-level simulation. The workload run, with its full frame at
the 40 ns pixel clock, is most of it. ``FIGURE search_cycles`` is 2,103
cycles (goal at most 2,150); the design's own SEARCH_CYCLES register reads
2,094.

Excerpt of ``top_function1``::

    PASS  design       14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught
    figures: bench_search_cycles=2103 bench_peak_start_ns=1.3573e+07 bench_peak_end_ns=1.3601e+07

Mutants
-------

The mutant check (``--only mutants``, about 14 to 17 minutes at 6 threads)
caught 24 of 30 over all modules in top_function1 and 25 of 30 in
mutants_tb_final, after a search in refine_overlap that puts partition 3's
best translation in lanes 24 and 25; the bar is 26. The control draw passes
at 15 of 20. The five survivors of the all-modules draw:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test through the pins catches it yet
   * - monal_clamp.sv:11, the clamp of partition 0's bist_done passing while
       clamped
     - It opens only a fail bit that the top masks while the partitions are
       off; a difference needs a failing bank, so a faulty memory.
   * - img_crop.sv:83, the end-of-word condition of the crop stuck at 1
     - The extra writes hit the same address and the full word overwrites
       them at columns 63 and 127; only a frame aborted mid-row shows it, and
       the specification leaves u_sil undefined after an abort.
   * - monal_pe.sv:272, the divider's reset input stuck
     - The divider toggles from any state in a two-state run; only a
       four-state or gate-level run would show the unknown.
   * - monal_bist.sv:111, partition 0 bank 0 BIST enable in the wrong state
     - A good memory passes either way; only the bank's contents change, and
       BIST clears map_valid, so they are never read again.
   * - top_bist_ctrl.sv:78, partition 1 bank 1 fail bit stuck at 0
     - Only a faulty memory would set the bit.

The control survivors (a skid register without reset in the through bus, the
AXI4-Lite hold flag, the fetch queue count, the refine's work count and a
step of the power sequencer) are not yet answered; a core reset while the
through bus is held back with its skid register full is the likely test for
the first. The bench's twelve runs now take 67 s together.

Second pass
-----------

Four checks were added to existing runs, from the specification: the
divider stops while rst_n and axil_rst_n are both asserted (every run),
writes whose address and data arrive apart around a whole read (review), a
store at 40 cycles while a search overlaps a refine (refine_overlap), and a
directed search in review whose templates win at lanes 22 and 36 in every
partition. Mutant runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - All modules
     - Control
   * - mutwork run1
     - monal_pe
     - 26 of 30 (86.7%)
     - 17 of 20
   * - top_whole1
     - monal_pe
     - pass
     - pass
   * - top_whole4
     - monal_pe
     - 26 of 30 (86.7%)
     - 17 of 20 (85.0%); survivors 4, 9, 18, 29, 91, 102, 103
   * - pmut run1
     - search_partition
     - 27 of 30 (90%)
     - 15 of 20
   * - part_whole2
     - search_partition
     - pass
     - pass

Newly caught at the top: the divider's reset input (15), the AXI4-Lite hold
flag (94) and the fetch queue count (96). In the partition: lane 22's sum bit
(12) and lane 36's accumulator bit (16). The catch of 16 depends on the
store's odd latency of 41 cycles, which leaves an even gap between two
points; a change of the read manager's cadence could lose it. Still not
caught, with the reason: the two BIST survivors and the masked fail bits need
a failing memory; the skid register without reset (91) is cleared by the two
synchronizer edges before its output is used; the refine's work count (102)
loads only while the refine is idle; the power request's step (103) falls
two cycles early, which the specification leaves free; a stale score_valid in
the partition's minimum tree (31) is cleared in the eight clocked cycles of
RESET_HOLD before the clamps open.

The resets now fall 1 ns after the start, so that registers with an
asynchronous reset take it before the first clock edge from any start state,
and the AXI4-Lite model counts responses only once its reset has been
asserted. Sign-off's gate-level bench then passed from random and all-ones
starts (part_gatesim3, part_whole2). One RTL assertion (the partition's
point FIFO overflow check) was seen to fire from a random start before the
change; the 1 ns edge removes that case too. The twelve runs take about 70 s.

Release 1.4: engines own the memories from their start decision
===============================================================

Release 1.4 mends one fault of the top level at its cause. Every engine's
busy flag rises one core cycle after the engine is decided to start, and
the acceptance rules read only the busy flags, so for one or two cycles an
engine that was already starting looked idle. Release 1.3 closed that gap
for a BIST command against a frame or broadcast start. The same gap
remained for the memory window against a map broadcast, and for BIST,
frames, LOAD_DONE and SEARCH around the end and start of a frame. The
partition is unchanged and keeps its layout (part_run25). The tests came
first (3e2c8cc) and fail on the RTL of 341f175; the mend is e5e8c25. The
RTL freeze was lifted for this mend alone.

Fault, cause and mend
---------------------

Memory window against a broadcast
  The register file accepts MW_CMD when ``engines_idle`` and the window is
  not busy, and the window's request reaches the macro two cycles later.
  A broadcast that the schedule starts in the next cycle (the power-up
  rebroadcast, or the broadcast after a chamfer with the partitions ON)
  then finds its first map read replaced by the window's address, since
  the window has priority at the macro, and the broadcast sends that word
  to every partition. An MW_CMD in the broadcast's own first cycle met its
  second read in the same way. The broadcast now waits while a window
  access is accepted or running (``window_active`` into ``broadcast_free``
  in ``img_schedule``), which holds it back by at most four cycles, and
  ``engines_idle`` in the register file now holds the start terms of the
  frame, of the chamfer at a frame's end and of the broadcast, so MW_CMD in
  such a cycle is refused.

End of a frame
  ``capture_busy`` falls in the cycle of ``frame_end`` and ``chamfer_busy``
  rises a cycle later. A BIST in that cycle ran beside the chamfer, which
  then set map_valid with a map of a silhouette that the BIST had
  overwritten, and a frame judged in that cycle was taken beside the
  chamfer. ``frame_end`` now refuses BIST and MW_CMD (through
  ``engines_idle``), a LOAD_DONE, and a frame (``img_frame``).

Start of a frame
  A LOAD_DONE that acted in the cycle in which a frame was taken started
  the chamfer beside the capture, and so did a SEARCH from one cycle
  before to one cycle after it: ``search_start`` was not in the
  silhouette's in-use term, and map_loaded clears two cycles after the
  frame is taken. The LOAD_DONE is now refused in that cycle, SEARCH is
  refused while a frame is taken or a capture runs, and ``search_start``
  is in the in-use term of the top and of the register file.

The interface states the rule once, at the head of Requests that meet, with
the new rows of its table.

Bench runs before and after
---------------------------

Both runs were run alone in the simulator on the RTL of 341f175 (before)
and of e5e8c25 (after), with the bench of 3e2c8cc. They ride on the bench
entries of ``power`` and ``reset_axil``.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Run
     - First failures before the mend
     - After
   * - window_broadcast
     - six of 20 accesses, first: power-up rebroadcast, MW_CMD read of
       u_map_even acting 1 cycle before the broadcast's first cycle
       (handshake 8.5 cycles after srch_pwr_good rose): RESULT_0_A
       0x80000000, expected 0x85a00000
     - BENCH PASS, 20 accesses, 13 refused
   * - engine_edges
     - one-word frames judged -5, 0, 5 cycles from the end of a full frame:
       2 dropped, 1 aborted, ARM clear; BIST in the cycle in which a full
       frame ends: accepted, and map_ready followed (IRQ_STATUS 0x01);
       LOAD_DONE acting 1 cycle before a one-word frame is judged: frame and
       command both taken; SEARCH acting 1 cycle after, in the cycle of and
       1 cycle before a one-word frame is judged: frame and command both
       taken
     - BENCH PASS

window_broadcast sweeps MW_CMD reads and writes of u_map_even over each
core cycle from 3 before to 3 after the rebroadcast's first cycle, at both
divider phases (the switch's delay is 404 or 412 ns), and a read and a
write of u_map_odd, and reads and writes from 1 before to 1 after the
first cycle of the broadcast that follows a chamfer. Where the bench saw an
engine busy, only a refusal passes, and where every engine was idle, only a
done access passes; these two stricter checks cannot fail on the old RTL,
and were each seen to fail once on a copy of the mended RTL with the
window made to ignore a running broadcast, and with it made to wait for the
power sequencer. engine_edges runs the pixel clock at the core period, so
that a full frame ends a fixed number of cycles after its pix_sof, finds
that cycle with three full frames, and sweeps BIST from 2 before to 2
after it and one-word frames from 9 before to 9 after it over five more.
A first form of the mend refused SEARCH only in the cycle in which a frame
was taken. engine_edges failed on it one cycle later (SEARCH acting 1
cycle after a one-word frame is judged: frame and command both taken),
which is why SEARCH is now refused while a capture runs.

Known weaknesses of the runs: the broadcast after a chamfer is tried at
three offsets only (a chamfer costs about 1.5 s of the run), a window write
in that case shows the fault only because the macro's output after the
chamfer differs from the word, u_map_odd cannot meet a broadcast read at
the offsets tried, the full frames of engine_edges run at five times the
interface's pixel rate with the through bus idle, and engine_edges takes
about a minute of the simulator, over the bench's 40 s.

The sign-off command's mutation run of top_whole10 left one new survivor,
the register file's in-use term stuck at 1 (``rtl/top_regs.sv:198``), which
lets SEARCH or BIST start beside a LOAD_DONE in the same COMMAND write. The
review run now writes each pair once with the block otherwise ready
(54ae89d), and fails on a copy of the RTL with that mutation::

    LOAD_DONE with SEARCH, STATUS after the write: register 0x008 reads 0x000182d4, expected 0x00000008 under mask 0x000008d8
    LOAD_DONE with SEARCH: ERROR 0x40, expected 0x01

Layout and sign-off
-------------------

The first layout of the mend (top_run32) was replaced when SEARCH also
came to wait for a running capture. The release's layout is top_run33, on
part_run25's views:

.. list-table::
   :header-rows: 1

   * - Figure
     - top_run31 (release 1.3)
     - top_run33 (release 1.4)
   * - Flow ECO check, setup at slow / hold at fast
     - +0.090 / +0.105 ns
     - +0.126 / +0.101 ns
   * - Sign-off setup / hold
     - +0.258 / +0.110 ns (top_whole9)
     - +0.319 / +0.108 ns (top_whole10)
   * - Flat timing setup / hold
     - +0.090 / +0.105 ns
     - +0.126 / +0.101 ns
   * - Global-route overflow
     - 8,250 on 5,133 edges
     - 9,113 on 5,597 edges
   * - Synthesized cells / placed cells
     - 39,811 / 49,706
     - 39,998 / 49,619
   * - Clock skew
     - 0.171 ns
     - 0.120 ns
   * - Power, peak window
     - 266.84 mW
     - 266.71 mW

The partition's whole run (part_whole8, with ``--record``) passed with the
figures of the record. It was given a folder of its own, so the top's
whole run (top_whole10, with ``--record``) read the partition's older
report in its default folder and failed the levels check alone::

    FAIL  levels       0 of 1 items passed, 0 s
            fail search_partition: build/signoff/search_partition/report.json says PASS, but changed since: rtl/img_frame.sv, rtl/img_schedule.sv, rtl/monal_image.sv, rtl/top_regs.sv, rtl/monal_pe.sv

Its other 29 checks passed and its figures were recorded. The release runs
then went to the default folders, the partition first, and both end in
SIGNOFF PASS: part_release5 (30 passed, record 17 of 17) and top_release5
(31 passed, record 18 of 18, levels passed, mutants 26 of 30 and 17 of
20). The own checks of the final layouts pass but one (own_checks30, runs/own_checks.rst): BIST with
the layout's delays at the fast corner fails on two setup checks of the
pixel FIFO's read pointer, which its own reset holds at that edge (a probe
run showed the reset net low from 898,764.622 ns to 898,997.514 ns). The
verdict's waivers do not cover that case, so it stays a listed miss. The
six power-cycle runs of the netlists (power8, seeds 1 to 3 of power and
power_search) pass, with every partition register and bank word unknown
at each of the 10 and 17 supply changes and no unknown always-on register
or output.
``.ci/run`` from a clean clone of 54ae89d ended with exit 0 in 19 minutes
(ci6).

Not run
-------

``make signoff`` from a clean checkout of the release: its steps ran one by
one on the working build. The gate-level runs with the layout's delays, the
power-cycle runs and flat timing rest on the netlists and extraction of
top_run33 and part_run25 only. The power-cycle runs took the bench of
3e2c8cc, without the review check of 54ae89d, which they do not run.

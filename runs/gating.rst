Clock-gating runs and the equivalence with release 1.2
======================================================

Release 2.0 will clock groups of enable registers through clock gates. Two
checks for it stand on release 1.2 first, so that the gated design is judged
against runs that pass today: the bench of ``tb/gating``, which drives the
cases of faults G1 to G4 ("Monal-PE design review", section Clock gating),
and ``make DESIGN=LEVEL equiv_release``, which proves a level's synthesized
netlist equal to the RTL of release 1.2.

Clock-gating bench
------------------

``tb/gating/gating_tb.sv`` instantiates the function bench's models
unchanged and runs one case a run (``+test=NAME +seed=N``), ending in
``GATING PASS NAME`` or ``GATING FAIL NAME: N errors``. It checks results
against the model, register reads against exact values, and unknown bits on
read data, control outputs and every valid partition score.

=================  ====  ====================================================
Run                Row   What it drives
=================  ====  ====================================================
overlap_frame      G1    ARM and a 256-pixel frame during search 1, ARM and a
                         128-pixel frame during search 2 while refine 1 runs,
                         a SEARCH refused while the list is pending, refines
                         1 to 3, search 3
power_events       G2    a broadcast while ON, a search, power cycles with the
(seeds 1 to 3)           rebroadcast and SEARCH at the first ON, every
                         interrupt cleared and read back at once and 16
                         cycles later
fault_in_flight    G3    a supply fault in cycles with exactly eight bursts
                         outstanding at the port (store latency 40), then a
                         search that completes and matches the model
bist_window        G4    BIST with a map loaded, SEARCH refused until a new
                         map, a window write and read-back first after BIST on
                         each of the five window memories, a read first after
                         BIST
=================  ====  ====================================================

The function bench drives parts of these cases (refine_overlap, power, bist;
the rows of the design review name them). None of its runs writes ARM or
sends a frame while a search is busy, reaches eight bursts in flight at a
supply fault (at most five in seeds 1 to 3), or writes a window memory first
after BIST and reads it back.

Results on release 1.2:

===========  ======================================  =====================
Run          Design                                  Result
===========  ======================================  =====================
gating1      RTL (8b22a2c), six runs one at a time   6 of 6 GATING PASS,
                                                     4 min 21 s
gating2      final netlists of part_run24 and        6 of 6 GATING PASS,
             top_run29                               28 min 37 s
gating3      RTL at the landing of the bench,        6 of 6 PASS,
             ``make -j 3 gating_sim``                ``gating_sim PASS (rtl)``
===========  ======================================  =====================

The bench was seen to fail on faults written into copies of the RTL, one
line each (run gating_faults). Three of them pass the function bench:

=====================  =============================================  ==================
Fault                  First line of the gating run                   Function bench
=====================  =============================================  ==================
ARM ignored while      ``ARM during search 1: 0x008 reads             refine_overlap,
search_busy            0x000180d4`` (8 errors)                        review, workload
                                                                      pass
FIFO read held while   ``frame during search 1, one more frame        refine_overlap,
search_busy            dropped: 0x02c reads 0x00000000`` (4 errors)   review, workload
                                                                      pass
list_pending cleared   ``list of search 2 copied: 0x008 reads         refine_overlap,
only while running     0x00018655`` (45 errors)                       workload fail
search_done stuck      ``IRQ_STATUS 0x02 right after clearing 0x02``  power, review fail
                       (22 errors)
broadcast done and     ``u_part0 score xxxxx with unknown bits``      power fails
word 1023 stuck        (162 errors)
minimum tree loaded    ``u_part0 score xxxxx with unknown bits``      power fails
only on sums_valid     (105 errors)
pt_ready updated only  ``search_done: IRQ_STATUS 0x00 lacks 0x02``    power fails
on push or pop         (178 errors)
outstanding counted    ``fault 0, search_busy: STATUS bit 7 not 0     power fails
off only while         after 2000 cycles`` (175 errors)
running
BIST clear lost        ``flags after BIST: 0x008 reads 0x00019254``   bist fails
                       (54 errors)
first access after     ``memory 0 after BIST: memory 0 word 0 reads   bist passes
BIST dropped           0000000000000000, expected 000000005a3cf0f1``
                       (5 errors)
=====================  =============================================  ==================

Not checked: the partition state is not lost across power cycles in these
runs (``rtl_power`` and ``netlist_power`` do that); no fault was written for
refine reads of ``u_sil`` stopped during the overlap, or for the window read
leaving ``image_pending`` set, which are seen only through results and later
commands; overlap_frame, fault_in_flight and bist_window run one seed. In
Verilator's two-state simulation the bench builds and passes, and its
unknown-value checks do nothing.

Equivalence with release 1.2
----------------------------

``make DESIGN=LEVEL equiv_release`` takes the RTL and file list of
``GOLDEN_REF`` (the tag v1.2) from git into the build folder, synthesizes
them with the flow's synthesis script into word-level form, and proves the
level's synthesized netlist equal to it: registers free, outputs compared
from the first cycle, clock gates read as the enables of their registers,
``scan_en`` held at 0, clears taken at the clock edge. Only a proof passes;
no answer fails the target. What the keys leave out is written in the job
template: scan shift (left to the shift simulations), glitches on clocks and
resets and the clears' own timing (left to sign-off), and bits that the
release's synthesis removed as unread (two at the top, listed by the run).

Registers are not paired one to one. A paired proof fails on the design it
is for: a gated group with an asynchronous reset has its reset in the gate's
enable, so its data pin differs from the release's while the clear holds the
register, which changes no value.

============  ===========================================  =================================
Run           Design                                       Result
============  ===========================================  =================================
eqrel1        search_partition, netlist of the landing      EQUIVALENT (exit 0)
              against v1.2 (same RTL)
eqrel1        monal_pe, the same                            EQUIVALENT (exit 0)
eqrel_bad     monal_pe, a gated copy of the RTL whose        NOT-EQUIVALENT (exit 1):
              through-bus output gate lacks                 ``the designs differ at
              ``main_free`` in its enable                    thru_out_data[106] in frame 10``
============  ===========================================  =================================

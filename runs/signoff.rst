Whole sign-off runs
===================

Each level was run whole with ``signoff run signoff/LEVEL.toml -j 8 --record``
(the partition first at ``-j 4``). ``runs/signoff.csv`` holds the recorded
figures. The excerpts below are the verdict lines of each run.

part_whole1 (search_partition, layout of 22:59, RTL of 00:30)
-------------------------------------------------------------

26 checks passed; gatesim and mutants failed::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from ones: %Error: top_search.sv:234:
            Assertion failed in monal_pe_tb.dut.u_search.g_check[1].score_held_once
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    figures: setup_slack_ns=0.70174 hold_slack_ns=0.083441 power_mw=48.901

From an all-ones start the bench's resets were low from time 0, so the
reset synchronizers took their asynchronous reset only at the first clock
edge, where the search's assertion sampled the start state. The resets now
fall 1 ns after the start, and the AXI4-Lite model counts responses only
once its reset has been asserted. ``--only bench,gatesim`` then passed
(part_gatesim3: gatesim 24 of 24). A directed search in the review run now
makes lanes 22 and 36 win in every partition, which catches mutants 12 and
16 (partition mutant run pmut run1: 27 of 30, control 15 of 20). The
partition's static drop on the peak window, fed at the 1,120 crossings of
the top's comb teeth with each of its supply nets, is 0.419 mV (0.035%).

part_whole2 (search_partition, same layout, bench of 03:20)
-----------------------------------------------------------

Signed off::

    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS search_partition: 28 passed; not applicable: frozen, rebuilt,
    levels, goals, faults, record

Figures: setup +0.702 ns (func, slow), hold +0.083 ns (fast), power 48.9 mW
on the peak window of the workload, static drop 0.419 mV (0.035%), 20,032
logic cells.

top_whole1 (monal_pe, layout top_run12)
---------------------------------------

The run stopped with status 2 after the mutants check, while the top was
being rebuilt under it, so DRC and the project group have no result::

    PASS  slack        69 of 69 items passed
    PASS  electrical   (28 of 29; the one fail was the stale pending row)
    PASS  crossings    12 of 12 items passed
    PASS  equiv, rtl, coverage, bench, routing, antenna, grid, macros,
          placement, power, clocks, constrained, exceptions, sdc, corners,
          parasitics
    PASS  mutants      2 of 2 items passed
    FAIL  structure    13 constant outputs not listed (mem_arlen, mem_arsize,
                       mem_arburst; now listed with the interface's reason)
    FAIL  gatesim      the AXI4-Lite model flagged a random start state
                       at time 0 (fixed as above)
    FAIL  ir           drop/VDD: 1.5182 % (at most 1), 18.2 mV at _41484_ (2125.33, 1066.29)
    ERROR lvs          inside/search_partition: nothing shows that this macro is clean

The VDD drop grew along the spine from 7.7 mV at the taps to 17.6 mV at the
band, so the spine's 2.2 um TopMetal1 straps carried the band's current from
the middle taps. They are now 16 um wide. The LVS error asks for the
partition's own passing whole run, which part_whole2 provides.

top_whole2 (monal_pe, layout top_run15)
---------------------------------------

Every check that had reported when this record was written passed except
LVS::

    PASS  lock, design, size, structure (7 of 7), crossings (12 of 12),
          equiv, rtl, grid, placement, coverage, antenna, bench, parasitics,
          corners, exceptions, clocks, constrained, sdc, routing, power,
          macros
    PASS  electrical   28 of 28 items passed
    PASS  slack        69 of 69 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    ERROR lvs          13 of 14 items passed
            error inside/search_partition: nothing shows that this macro is
            clean: give its SPICE as netlist, or give its gds and sign that
            off first

The top's [[macro]] for the partition named the GDS copy among its views,
whose header dates differ from the file that part_whole2 signed off. It now
names that file and that run's report, and ``--only lvs,levels`` passes
(top_lvs2)::

    PASS  lvs          13 of 13 items passed
            note: black boxes, not checked inside: search_partition (passed in
            build/signoff/search_partition/report.json)
    PASS  levels       1 of 1 items passed

DRC of the top, with the kit's extra rules, was still running when this
record was written, so the top has no whole run with a verdict yet.

Its IR check passed on all three nets: VDD 8.42 mV (0.70%), VSS 3.62 mV
(0.30%), and VDD_SRCH 0.000 mV, because the partitions counted at 0 W while
the macro had no report. With the report named, ``--only power,ir`` (top_ir3)
counts each partition at the 48.9 mW of its own run (257 mW in all) and
fails::

    FAIL  ir           2 of 3 items passed
            fail drop/VDD_SRCH: 1.0638 % (at most 1), 12.8 mV at u_part0 (800.16, 1795.5)

The VDD_SRCH row in ``signoff/pending`` carries it. With the partition's
0.419 mV the two levels together drop 13.2 mV (1.10%) against 1.6%.

top_whole3 (monal_pe, layout top_run16, stopped after DRC)
----------------------------------------------------------

top_ir3 had shown no current in the middle taps of VDD_SRCH. The grid
builder had dropped the inner comb backbones, which lay over the spine's VDD
straps, and had cut the ring's TopMetal1 sides next to every partition, which
stood 3 um from the ring, so each partition drew its 48.9 mW from its corner
tap alone. In top_run16 the backbones stand in gaps of the spine's straps and
the ring is 4.5 um off the core (the router's own drop analysis of the grid:
12.1 mV before, 7.1 mV after). top_check16 passed slack (setup +0.026 ns,
hold +0.112 ns) and electrical (28 of 28). The whole run then passed every
check up to DRC, IR among them, whose only fail was the pending row that no
longer had anything to carry::

    PASS  slack        69 of 69 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          13 of 13 items passed
    PASS  power        4 of 4 items passed
    FAIL  ir           3 of 4 items passed
            fail pending/*: nothing fails under the pending row monal_pe:ir: remove the row
    FAIL  drc          3 of 6 items passed
            fail rule/M5.b: 1 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 um.' at (2654.76, 1341.53)
            fail rule/TV1.a: 20 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 um' at (2653.19, 1205.70) and 19 more
            fail rule/TV1.b: 80 of '5.21. TV1.b : Min. TopVia1 space: 0.42 um' at (2653.61, 933.64) and 79 more
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

Every DRC marker lay at x = 2652 to 2657 um, where a VSS TopMetal1 strap
straddles the east edge of u_cand and u_map_odd: the SRAM grid's Metal5
stripes ran on across the strap over the rows, and the rails' via stacks to
the same strap overlapped their vias. The 13 such stacks are now removed
after the grid is built (``flow/monal_pe/pdn_stacks.tcl``), and the pending
row is gone. The run was stopped there, before mutants.

top_check17 (monal_pe, layout top_run17, grid with the rail stacks removed)
---------------------------------------------------------------------------

``--only slack,electrical``: electrical 28 of 28; slack 67 of 69::

    FAIL  slack        67 of 69 items passed
            fail setup/func/slow_1p08V_125C: -0.085447 ns, u_image.u_map_odd.g_512x64.u_macro/A_DOUT[51]
            to u_image.u_map_odd.rdata[51]$_DFF_P_/D; 2 of 18469 endpoints miss, by 0.1255 ns in all
    figures: setup_slack_ns=-0.085447 hold_slack_ns=0.10512

The two misses (rdata[51] and rdata[57]) are SRAM read paths whose capture
flops the placer left 840 to 960 um from their pins. Two mends were tried and
neither routed: all 288 capture flops at their pins after global placement
(top_run18: the channel between u_cand and u_map_odd had 1,278 nets to carry
across 790 tracks, 25,651 tracks of global overflow), and in the ECO stage
the late ones only (top_run19: 49 flops at 0.25 ns of margin left 7,745
router violations, 15 at 0.12 ns left 2,816). The miss stands in
signoff/pending. The DRC fix of top_run17 (the removed rail stacks) has no
sign-off DRC run yet: the ``--only drc,lvs`` run top_decks17 lost its GDS to
the next rebuild and reported no verdict.

top_check20 to top_check22 (monal_pe, layouts top_run20 to top_run22)
----------------------------------------------------------------------

``--only slack,electrical,clocks``, each with its own ``--out``. The read
capture flops of the map SRAMs now take a later clock (useful skew, see
runs/top_eco.rst), and the ECO extracts with the kit's via resistances.

* top_check20 (skew only): slack 69 of 69 items (setup +0.154 ns, hold
  +0.106 ns); electrical failed on one SRAM data-in pin,
  ``u_image.u_map_odd.g_512x64.u_macro/A_DIN[36]`` at 0.5991 ns against
  0.5952 ns.
* top_check21 (ECO with the kit's via resistance and repeaters): setup
  +0.232 ns; electrical failed on one clamp,
  ``u_clamp1.u_bist_fail.g_bit[2].u_and/X`` at 302.1 fF against 300 fF.
* top_check22 (clamp net buffered; the committed files)::

    PASS  electrical   28 of 28 items passed, 260 s
    PASS  clocks       33 of 33 items passed, 476 s
    figures: period_ns=8 setup_slack_ns=0.23782 hold_slack_ns=0.12989

  Slack passed all 69 timing items there too; its one failing item was the
  stale pending row, which was then removed.

top_whole4 (monal_pe, whole run, layout top_run22)
--------------------------------------------------

``signoff run signoff/monal_pe.toml -j 8 --record --out build/signoff/monal_pe``
on the top built from the committed files, with the partition of
part_whole2 (48 minutes)::

    PASS  slack        69 of 69 items passed, 491 s
    PASS  electrical   28 of 28 items passed, 486 s
    PASS  clocks       33 of 33 items passed, 1316 s
    PASS  ir           3 of 3 items passed, 1700 s
    PASS  lvs          13 of 13 items passed, 1780 s
    PASS  drc          3 of 3 items passed, 1908 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 2269 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=7.7152e+06 power_mw=257.31 period_ns=8 setup_slack_ns=0.23782 hold_slack_ns=0.12989
    SIGNOFF PASS monal_pe: 30 passed; not applicable: frozen, rebuilt, faults, record

Every other check passed as well (lock, design, size, structure, placement,
crossings, grid, equiv, bench, antenna, coverage, parasitics, corners,
exceptions, constrained, sdc, routing, macros, rtl, gatesim, power, levels,
goals). Figures from its report: worst static drop 0.72% (8.66 mV) over
the three nets at 257.3 mW with each partition at its own run's 48.9 mW;
DRC 0 markers on the kit's main rules; mutants 86.7% of 30 and 85.0% of 20
in control logic (its notes list the seven survivors); coverage 98.8% of lines and 98.0% of branches; clock
latency 2.19 ns and clock skew 0.96 ns at the slow corner, the skew
including the later clock of the SRAM read capture flops. The bench took
89 s in all. ``runs/signoff.csv`` holds the recorded figures.

part_whole3 (search_partition, whole run, layout part_run23)
------------------------------------------------------------

``signoff run signoff/search_partition.toml -j 6 --record --out build/signoff/search_partition``
on the partition built from the committed files with the flow's parasitics
at the kit's values (37 minutes)::

    PASS  antenna      1 of 1 items passed, 755 s
    PASS  electrical   19 of 19 items passed, 793 s
    PASS  slack        42 of 42 items passed, 793 s
    PASS  clocks       10 of 10 items passed, 890 s
    PASS  lvs          10 of 10 items passed, 897 s
    PASS  drc          3 of 3 items passed, 1566 s
    PASS  mutants      2 of 2 items passed, 1928 s
    PASS  ir           2 of 2 items passed, 2225 s
    figures: ... die_area_um2=1.3052e+06 cell_area_um2=4.662e+05 power_mw=50.08 setup_slack_ns=1.344 hold_slack_ns=0.081562
    SIGNOFF PASS search_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Static drop 0.046% (0.553 mV, VDD_SRCH); mutants 90.0% of 30 and 75.0% of
20 in control logic.

top_whole5 (monal_pe, whole run, layout top_run24)
--------------------------------------------------

``signoff run signoff/monal_pe.toml -j 8 --record --out build/signoff/monal_pe``
on the top built from the committed files, with the partition of
part_whole3 (25 minutes)::

    PASS  antenna      1 of 1 items passed, 236 s
    PASS  electrical   28 of 28 items passed, 328 s
    PASS  slack        69 of 69 items passed, 331 s
    PASS  clocks       33 of 33 items passed, 526 s
    PASS  lvs          13 of 13 items passed, 1080 s
    PASS  drc          3 of 3 items passed, 1101 s
    PASS  ir           3 of 3 items passed, 1236 s
    PASS  mutants      2 of 2 items passed, 1428 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... die_area_um2=7.7152e+06 power_mw=262.05 period_ns=8 setup_slack_ns=0.13604 hold_slack_ns=0.1147
    SIGNOFF PASS monal_pe: 30 passed; not applicable: frozen, rebuilt, faults, record

Worst static drop 0.719% (8.63 mV, VDD) at 262.0 mW; mutants 86.7% of 30
and 85.0% of 20 in control logic; clock skew 1.036 ns at the slow corner,
including the later clock of the map read capture registers; the bench
took 52 s in all.

Burn-down of the rebuilt layouts
--------------------------------

The layouts rebuilt with the flow's parasitics at the kit's values
(part_run23, top_run24) failed no class at sign-off, so no fix was needed
in this pass:

===========================  ===================  ===================
Class                        part_whole3          top_whole5
===========================  ===================  ===================
Setup                        +1.344 ns            +0.136 ns
Hold                         +0.082 ns            +0.115 ns
Slew, capacitance, fanout    19 of 19             28 of 28
Antennas                     pass                 pass
Router DRC                   0 (flow)             0 (flow)
Static drop                  0.046%               0.719%
Deck DRC                     3 of 3               3 of 3, main rules
LVS                          10 of 10             13 of 13
===========================  ===================  ===================

Before the floorplan change, top_run23 reached the same classes clean in
the flow, after 10 min 48 s of detailed routing (runs/top_congestion.rst);
it was not signed off. The own checks' miss is the partition view's hold at
14 pins (runs/partition_view.rst).

Release 1.0 (part_release1, top_release1)
-----------------------------------------

``signoff run signoff/LEVEL.toml -j 8 --release`` at both levels, after the
whole runs above had recorded their figures, on the same layouts
(part_run23, top_run24)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS search_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 880 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS monal_pe: 31 passed; not applicable: frozen, rebuilt, faults

The partition's release took 23 minutes and the top's 20. Every figure lay
within 2% of ``runs/signoff.csv``. The stage inputs of both layouts hash the
same at the tagged commit as when they were built, so ``make`` rebuilds
nothing there.

Release 1.1 layouts (part_whole4, top_whole7)
---------------------------------------------

The top's supply taps were moved out to the die edge (top_run26,
runs/supplies.rst). The partition's stages had been rebuilt meanwhile from
the same inputs under a changed make include, which gives the same views
and figures but a new GDS file, so the partition was signed off again
first, with ``signoff run signoff/search_partition.toml -j 8 --record --out
build/signoff/search_partition`` (part_whole4, 27 minutes)::

    PASS  drc          3 of 3 items passed, 1069 s
    PASS  mutants      2 of 2 items passed, 1262 s
    PASS  ir           2 of 2 items passed, 1630 s
    figures: ... die_area_um2=1.3052e+06 ... power_mw=50.08 period_ns=8 setup_slack_ns=1.344 hold_slack_ns=0.081562
    SIGNOFF PASS search_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal part_whole3's: static drop 0.046%, mutants 90.0% of 30
and 75.0% of 20 in control logic.

A first whole run of the top on top_run26 (top_whole6) was stopped after
its LVS and levels checks had failed because the partition's GDS was not
yet covered by a run of its own (``nothing shows that this macro is
clean``); every check that had reported before that passed, the static
drop included. The top was then run whole again after part_whole4 with
``signoff run signoff/monal_pe.toml -j 8 --record --out build/signoff/monal_pe``
(top_whole7, 29 minutes)::

    PASS  slack        69 of 69 items passed, 351 s
    PASS  clocks       33 of 33 items passed, 742 s
    PASS  lvs          13 of 13 items passed, 1320 s
    PASS  ir           3 of 3 items passed, 1325 s
    PASS  drc          3 of 3 items passed, 1375 s
    PASS  mutants      2 of 2 items passed, 1707 s
    figures: ... die_area_um2=7.7152e+06 ... power_mw=262.05 period_ns=8 setup_slack_ns=0.13604 hold_slack_ns=0.1147
    SIGNOFF PASS monal_pe: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup, hold and power equal top_whole5's, since the taps lie outside the
core and the rest of the layout was rebuilt unchanged. The worst static
drop is now 0.843% (10.1 mV, VDD_SRCH), against 0.719% before; mutants
86.7% of 30 and 85.0% of 20 in control logic, with the bench's new supply
fault during a search; the bench took 63 s in all (52 s before, the new
fault adds a search and a power-up).


Release 1.1 (part_release2, top_release2)
-----------------------------------------

``signoff run signoff/LEVEL.toml -j 8 --release`` at both levels, after
part_whole4 and top_whole7 had recorded their figures, on the same layouts
(part_run23, top_run26)::

    PASS  drc          3 of 3 items passed, 366 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS search_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 1135 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS monal_pe: 31 passed; not applicable: frozen, rebuilt, faults

The partition's release took 27 minutes and the top's 25, side by side with
the gate-level power-cycle runs.


Release 1.2 layouts
-------------------

The partition's input buffers now stand at their pins and its ECO stage
repairs hold in every mode with setup kept (part_run24,
runs/partition_view.rst, runs/hold_eco.rst). ``signoff run
signoff/search_partition.toml -j 8 --record --out
build/signoff/search_partition`` (part_whole5, 30 minutes)::

    PASS  slack        42 of 42 items passed, 584 s
    PASS  drc          3 of 3 items passed, 1150 s
    PASS  mutants      2 of 2 items passed, 1166 s
    PASS  power        3 of 3 items passed, 1712 s
    PASS  ir           2 of 2 items passed, 1783 s
    figures: ... cell_area_um2=4.7835e+05 wire_length_um=1.7855e+06 power_mw=50.902 period_ns=8 setup_slack_ns=1.3977 hold_slack_ns=0.14617
    SIGNOFF PASS search_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against part_whole4, setup is +1.398 ns (+1.344), hold +0.146 ns (+0.082),
power 50.90 mW (50.08) and wire length 1.79 m (1.62), since each input
buffer now drives the wire from its pin to its loads. The worst drop is
0.063% (VDD_SRCH); mutants 27 of 30 and 15 of 20 in control logic, as before.

The top of release 1.2 (top_run29: the capture registers of the map reads
at their pins with the tree balanced, the hold ECO in every mode, the
isolation control kept by name, on part_run24's views) was run whole with
``signoff run signoff/monal_pe.toml -j 8 --record --out
build/signoff/monal_pe`` (top_whole8, 24 minutes, beside the gate-level
power-cycle runs)::

    PASS  slack        69 of 69 items passed, 280 s
    PASS  clocks       33 of 33 items passed, 456 s
    PASS  ir           3 of 3 items passed, 1040 s
    PASS  drc          3 of 3 items passed, 1109 s
    PASS  mutants      2 of 2 items passed, 1426 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... synth_cells=39635 die_area_um2=7.7152e+06 ... power_mw=266.66 period_ns=8 setup_slack_ns=0.19926 hold_slack_ns=0.11142 ...
    SIGNOFF PASS monal_pe: 30 passed; not applicable: frozen, rebuilt, faults, record

Against top_whole7: setup +0.199 ns (+0.136), hold +0.111 ns (+0.115),
clock skew at the slow corner 0.119 ns (1.036 ns with the delay branches),
power 266.66 mW (262.05), worst drop 0.857% on VDD_SRCH (0.843%), mutants
26 of 30 and 17 of 20 in control logic, as before.


Release 1.2 (part_release3, top_release3)
-----------------------------------------

``signoff run signoff/LEVEL.toml -j 8 --release`` at both levels, each
after the level's whole run had recorded its figures, on the same layouts
(part_run24, top_run29), the partition's beside the top's layout work and
the top's beside the gate-level power-cycle runs::

    PASS  drc          3 of 3 items passed, 462 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS search_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 1017 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS monal_pe: 31 passed; not applicable: frozen, rebuilt, faults

The partition's release took 30 minutes and the top's 27.

Release 1.2 from a clean checkout (signoff_clean1)
--------------------------------------------------

``make signoff NUM_CORES=8`` in a fresh clone of commit 8b22a2c, with its own
``build`` folder, ran from 20:27:59 to 23:56:34 on 2026-12-24 (3 h 29 min) on
this 15-core, 48 GB machine and ended with exit 0
(log excerpts below are from that run's output). It built both layouts from
the committed files (about 6 minutes), ran the two whole sign-offs one after
the other beside the six gate-level power-cycle runs (at most four at a time),
then the project's own checks::

    SIGNOFF PASS search_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
      setup_slack_ns=1.3977 hold_slack_ns=0.14617 power_mw=50.902 die_area_um2=1.3052e+06
    SIGNOFF PASS monal_pe: 30 passed; not applicable: lock, frozen, rebuilt, faults
      setup_slack_ns=0.19926 hold_slack_ns=0.11142 power_mw=266.66 die_area_um2=7.7152e+06
    PASS  record       17 of 17 items passed / 18 of 18 items passed
    netlist_power_power_search_seed1..3 PASS, netlist_power_power_seed1..3 PASS
    FLAT TIMING PASS (func slow setup 0.113, func fast hold 0.102)
    SUPPLY CHECK PASS / IR SUM PASS / UTILIZATION CHECK PASS (both levels)
    PASS scan shift: 24 chains, 1484 shifts / netlist_xcheck PASS / netlist_bist PASS
    HANDOFF PASS: 28 checks
    sdf_scan_* PASS (both levels, both corners), sdf_bist_slow PASS (3 waived), sdf_bist_fast PASS
    BOUNDARY PASS: no pin reads more than 0.020 ns better through the view

Both levels reproduced part_whole5 and top_whole8 exactly (slacks, power,
die). The lock item reads "not applicable" in the clone, which has no locked
copy beside it; ``signoff lock`` in the working tree passes (LOCK PASS, 0 of
9 locked files changed). The power_search runs took
about 25 minutes each and the power runs about 2 hours each, and the own
checks ran after the last of them. The lowest available memory while it ran
was 8.5 GB, with other work beside it (a one-minute log of the machine's
free memory).


Release 1.3 layouts
-------------------

The partition is unchanged and was rebuilt as part_run25, equal to
part_run24. The top carries the six mends of release 1.3
(runs/release_1_3.rst) and was laid out again as top_run31. Both were run
whole on the working build, the partition first, each with
``signoff run signoff/LEVEL.toml -j 8 --record --out
build/signoff/LEVEL``, beside the gate-level power-cycle runs and the
project's own checks. The partition (part_whole7, 31 minutes)::

    PASS  slack        42 of 42 items passed, 125 s
    PASS  drc          3 of 3 items passed, 1068 s
    PASS  mutants      2 of 2 items passed, 1216 s
    PASS  power        3 of 3 items passed, 1524 s
    PASS  ir           2 of 2 items passed, 1595 s
    figures: ... power_mw=50.997 period_ns=8 setup_slack_ns=1.3977 hold_slack_ns=0.14617 ...
    SIGNOFF PASS search_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup, hold, area and drop equal part_whole5. The power of the peak window
is 50.997 mW against 50.902, because the top's workload now places that
window 26 us later (the AXI4-Lite answers take two axil_aclk cycles more).

The top (top_whole9, 27 minutes)::

    PASS  slack        69 of 69 items passed, 500 s
    PASS  clocks       33 of 33 items passed, 797 s
    PASS  power        4 of 4 items passed, 975 s
    PASS  ir           3 of 3 items passed, 1193 s
    PASS  drc          3 of 3 items passed, 1392 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1591 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... synth_cells=39811 die_area_um2=7.7152e+06 ... power_mw=266.84 period_ns=8 setup_slack_ns=0.25832 hold_slack_ns=0.10972 ...
    SIGNOFF PASS monal_pe: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Top, release 1.2 (top_whole8) and release 1.3 (top_whole9)
   :header-rows: 1

   * - Figure
     - top_whole8
     - top_whole9
   * - Setup at the slow corner
     - +0.199 ns
     - +0.258 ns
   * - Hold at the fast corner
     - +0.111 ns
     - +0.110 ns
   * - Clock skew at the slow corner
     - 0.119 ns
     - 0.171 ns
   * - Synthesized cells
     - 39,635
     - 39,811
   * - Logic cells (buffers and ties aside)
     - 36,216
     - 36,577
   * - Power, peak window
     - 266.66 mW
     - 266.84 mW
   * - Worst drop, VDD, VDD_SRCH, VSS
     - 0.718%, 0.857%, 0.831%
     - 0.707%, 0.859%, 0.799%
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

The figures of runs/signoff.csv were then those of part_whole7 and top_whole9.
``signoff run signoff/LEVEL.toml -j 8 --release`` then passed at both
levels on the same layouts, the partition's in 22 minutes (part_release4)
and the top's in 28 (top_release4), beside the power-cycle runs::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS search_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS monal_pe: 31 passed; not applicable: frozen, rebuilt, faults

No ``make signoff`` from a clean checkout was run for release 1.3. One was
started from 6bcf090 (signoff_clean2), and its partition run passed, but it
was stopped when the RESULT mend moved into the refine. Each step of
``make signoff`` then ran on the working build: the two whole runs above,
the six power-cycle runs of the netlist, and the own checks.

Release 1.4 layouts
-------------------

The partition is unchanged and keeps part_run25. The top carries the mend
of release 1.4 (runs/release_1_4.rst) and was laid out again as top_run33.
The partition's whole run with ``--record`` (part_whole8, 30 minutes, -j 4)
went to a folder of its own and passed with the figures of the record::

    PASS  slack        42 of 42 items passed, 516 s
    PASS  mutants      2 of 2 items passed, 1693 s
    SIGNOFF PASS search_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's whole run with ``--record`` (top_whole10, 47 minutes, -j 4) then
read the partition's report in its default folder, which predates the
RTL of release 1.4, and failed the levels check alone; every other check
passed and its figures went into runs/signoff.csv::

    PASS  slack        69 of 69 items passed, 789 s
    PASS  drc          3 of 3 items passed, 1080 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  ir           3 of 3 items passed, 1694 s
    PASS  mutants      2 of 2 items passed, 2659 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail search_partition: build/signoff/search_partition/report.json says PASS, but changed since: rtl/img_frame.sv, rtl/img_schedule.sv, rtl/monal_image.sv, rtl/top_regs.sv, rtl/monal_pe.sv
    figures: ... synth_cells=39998 ... power_mw=266.71 period_ns=8 setup_slack_ns=0.31889 hold_slack_ns=0.10834 ...
    SIGNOFF FAIL monal_pe (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record

.. list-table:: Top, release 1.3 (top_whole9) and release 1.4 (top_whole10)
   :header-rows: 1

   * - Figure
     - top_whole9
     - top_whole10
   * - Setup at the slow corner
     - +0.258 ns
     - +0.319 ns
   * - Hold at the fast corner
     - +0.110 ns
     - +0.108 ns
   * - Clock skew at the slow corner
     - 0.171 ns
     - 0.120 ns
   * - Synthesized cells
     - 39,811
     - 39,998
   * - Logic cells (buffers and ties aside)
     - 36,577
     - 36,658
   * - Power, peak window
     - 266.84 mW
     - 266.71 mW
   * - Worst drop, VDD, VDD_SRCH, VSS
     - 0.707%, 0.859%, 0.799%
     - 0.719%, 0.859%, 0.796%
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 16 of 20

The figures of runs/signoff.csv are now those of part_whole8, equal to
part_whole7's, and of top_whole10. The control survivor that top_whole10 added (the register file's in-use
term) got a bench check at 54ae89d. ``signoff run signoff/LEVEL.toml
--release``, in the default folders, then passed at both levels on the same
layouts with the bench of 54ae89d, the partition's in 31 minutes with -j 4
(part_release5) and the top's in 25 minutes with -j 8 (top_release5)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS search_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 1460 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS monal_pe: 31 passed; not applicable: frozen, rebuilt, faults

The top's mutation run there caught 26 of 30 and 17 of 20.

No ``make signoff`` from a clean checkout was run for release 1.4; each of
its steps ran on the working build (part_whole8, top_whole10, part_release5,
top_release5, power8, own_checks30).

TopMetal2 spacing and the held-in-clear rows (signoff_clean2)
--------------------------------------------------------------

The top's grid keeps the kit's TM2.bR since aa89626 (runs/tm2_spacing.rst),
and the verdict of the runs with the layout's delays has the held-in-clear
rows since a1ac9fc (runs/own_checks.rst). ``make signoff NUM_CORES=4`` ran in
a fresh clone of 6e2b072 with its own ``build`` folder, from 17:09:55 on
2026-12-26, with the layouts and runs of the working build beside it. It built both layouts from the committed files in about 7
minutes (equal to part_run26 and top_run34), then ran the two whole
sign-offs one after the other (part_whole10, top_whole11) beside the six
power-cycle runs of the netlist and the runs with the layout's delays::

    SIGNOFF PASS search_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
      power_mw=50.997 setup_slack_ns=1.3977 hold_slack_ns=0.14617 die_area_um2=1.3052e+06
    PASS  drc          4 of 4 items passed (own/tm2_wide_space: 2 rules ran; deck: 590 KLayout rules)
    PASS  record       18 of 18 items passed
    SIGNOFF PASS monal_pe: 30 passed; not applicable: lock, frozen, rebuilt, faults
      synth_cells=39998 power_mw=266.71 setup_slack_ns=0.31649 hold_slack_ns=0.10834 die_area_um2=7.7152e+06
    sdf_scan_monal_pe_fast, _slow, sdf_scan_search_partition_fast, _slow PASS
    sdf_bist_slow PASS, sdf_bist_fast PASS (2 held-in-clear, 1 scan-enable-low waived)
    netlist_power_power_search_seed1..3 PASS, netlist_power_power_seed1..3 PASS
    FLAT TIMING PASS / SUPPLY CHECK PASS / IR SUM PASS / UTILIZATION CHECK PASS (both levels)
    TM2.bR in monal_pe: 11172 polygons, 162 wide parts, 0 markers / WIDE SPACE PASS
    PASS scan shift: 24 chains, 1481 shifts / 4 chains, 1320 shifts
    XCHECK PASS / XMON PASS / netlist_bist PASS
    HANDOFF PASS: 28 checks
    BOUNDARY PASS: no pin reads more than 0.020 ns better through the view

It ended with exit 0 at 21:07:15 (3 h 57 min). The power runs took about
2 h 30 min each; the last of them started at 18:10 and ended at 20:48, and the own checks after it took 19
minutes. The power-cycle runs kept the counts of power8 (power_search: 8
power cycles, 17 changes, 211,228 samples; power: 4 cycles, 10 changes,
335,661, 334,994 and 336,584 samples).

The top's mutation run caught 26 of 30 and 17 of 20, the partition's 27 of
30 and 15 of 20. The top's static drop rose with the narrower ring rows
(runs/supplies.rst). The lock item reads "not applicable" in the clone.

On the working build, with the same layouts, ``signoff run
signoff/LEVEL.toml --release`` in the default folders: the partition's
(part_release6, -j 4) ended in SIGNOFF PASS, 30 passed, record 17 of
17; then the top's (top_release6, -j 8) ended in SIGNOFF PASS, 31 passed,
record 18 of 18, levels on part_release6, mutants 26 of 30 and 17 of 20.
Both ran beside the power-cycle runs and the runs with the layout's delays
of signoff_clean2, and the top's bench took 142 s there (114 s in
top_whole11, 84 s in top_whole10 on a quieter machine)::

    PASS  drc          4 of 4 items passed, 1484 s
    PASS  mutants      2 of 2 items passed, 2188 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS monal_pe: 31 passed; not applicable: frozen, rebuilt, faults

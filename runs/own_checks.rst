Own checks of the final layouts
===============================

These are the project's checks of what the sign-off command does not judge,
run with ``make supplies flat_timing utilization scan_shift netlist_xcheck
netlist_bist netlist_power`` on the layouts of top_run22 and the partition of
part_whole2 (run own_checks22; own_checks15 before it, on top_run15). Each was seen to fail on a bad input, as the
commit that added it records. All passed. On the release 1.1 layouts
(part_run23 and top_run26, run own_checks26) flat timing, supplies,
utilization, scan shift, X after reset and BIST pass again: utilization
53.5% and 67.7%, 24 chains of the top and 4 of the partition intact. The
flat setup figure first given here for own_checks26, +0.135 ns, was the
flow's slack of top_run25, copied in error. Flat timing run again on a
rebuild of part_run23 and top_run26 from commit 86c63c4 (own_checks27,
``make flat_timing``) reads::

    func slow setup 0.096 tns 0.000 hold 0.171 hold_tns 0.000
    func fast setup 2.188 tns 0.000 hold 0.035 hold_tns 0.000
    srch_off slow setup 0.096 tns 0.000 hold 0.317 hold_tns 0.000
    srch_off fast setup 2.188 tns 0.000 hold 0.101 hold_tns 0.000
    shift slow setup 5.299 tns 0.000 hold 0.171 hold_tns 0.000
    shift fast setup 6.670 tns 0.000 hold 0.035 hold_tns 0.000
    FLAT TIMING PASS

so release 1.1 has flat setup +0.096 ns (func and srch_off at the slow
corner) and hold +0.035 ns (fast corner).

On the layouts of release 1.2 (part_run24 and top_run29, run own_checks28)
``make compare_boundary``, which runs flat timing first, reads::

    func slow setup 0.113 tns 0.000 hold 0.348 hold_tns 0.000
    func fast setup 2.175 tns 0.000 hold 0.102 hold_tns 0.000
    srch_off slow setup 0.113 tns 0.000 hold 0.348 hold_tns 0.000
    srch_off fast setup 2.175 tns 0.000 hold 0.102 hold_tns 0.000
    shift slow setup 4.740 tns 0.000 hold 0.348 hold_tns 0.000
    shift fast setup 6.505 tns 0.000 hold 0.102 hold_tns 0.000
    largest view gain +0.002 ns: u_part2/pt_ready hold in func at slow
    BOUNDARY PASS: no pin reads more than 0.020 ns better through the view

and the supply and utilization checks pass with the counts in
runs/supplies.rst (67.7% at the top, 54.9% in the partition). Scan shift,
X after reset and BIST on the final netlists pass as well (``make
scan_shift netlist_xcheck netlist_bist``)::

    PASS scan shift: 4 chains, 1320 shifts
    PASS scan shift: 24 chains, 1484 shifts
    XCHECK PASS: 1098 through bus beats sent, 1096 delivered
    XMON PASS: 3396 samples of 8624 always-on registers (1508 with a reset), no unknown register or output
    netlist_bist PASS

On the layouts of release 1.3 (part_run25 and top_run31, run own_checks29,
``make -k flat_timing supplies utilization scan_shift netlist_xcheck
netlist_bist handoff sdf_sim compare_boundary`` and then ``make ir_sum``)::

    func slow setup 0.090 tns 0.000 hold 0.355 hold_tns 0.000
    func fast setup 2.218 tns 0.000 hold 0.105 hold_tns 0.000
    srch_off slow setup 0.090 tns 0.000 hold 0.355 hold_tns 0.000
    srch_off fast setup 2.218 tns 0.000 hold 0.105 hold_tns 0.000
    shift slow setup 6.322 tns 0.000 hold 0.258 hold_tns 0.000
    shift fast setup 7.213 tns 0.000 hold 0.105 hold_tns 0.000
    largest view gain +0.002 ns: u_part0/bist_fail[3] hold in func at slow
    BOUNDARY PASS: no pin reads more than 0.020 ns better through the view
    SUPPLY CHECK PASS
    UTILIZATION CHECK PASS search_partition
    UTILIZATION CHECK PASS monal_pe
    PASS scan shift: 4 chains, 1320 shifts
    PASS scan shift: 24 chains, 1481 shifts
    XCHECK PASS: 21872 through bus beats sent, 21867 delivered
    XMON PASS: 67412 samples of 8612 always-on registers (1476 with a reset), no unknown register or output
    netlist_bist PASS
    HANDOFF PASS: 28 checks of /work/main/build/handoff
    IR SUM PASS

Utilization is 67.4% at the top and 54.9% in the partition. The four-state
run now takes a four-record search and refine from reset through the memory
window (runs/release_1_3.rst), which is why it sends more through bus beats.
With the layout's delays, scan shift of both levels passes at both
corners. The BIST runs at first failed on the bench's new east-output
monitor, which wanted each change in the time step of its edge (``BENCH
FAIL 368000: east outputs changed 1.2 ns after a rising edge of axil_aclk``
at the slow corner). With the window of c9a5f2a (8.8 ns, the axil_aclk
period less the 7.2 ns budget) both pass (sdf5)::

    sdf_bist_slow PASS
      258 timing violations, 258 of them before 8 ns, 0 later ones waived
    sdf_bist_fast PASS
      0 timing violations, 0 of them before 8 ns, 0 later ones waived

On the layouts of release 1.4 (part_run25 and top_run33, run own_checks30,
the same command, then ``make ir_sum`` on the folders of top_whole10 and
part_whole8)::

    func slow setup 0.126 tns 0.000 hold 0.341 hold_tns 0.000
    func fast setup 2.252 tns 0.000 hold 0.101 hold_tns 0.000
    srch_off slow setup 0.126 tns 0.000 hold 0.341 hold_tns 0.000
    srch_off fast setup 2.252 tns 0.000 hold 0.101 hold_tns 0.000
    shift slow setup 6.126 tns 0.000 hold 0.341 hold_tns 0.000
    shift fast setup 7.130 tns 0.000 hold 0.101 hold_tns 0.000
    largest view gain +0.002 ns: u_part1/pt_ready hold in func at slow
    BOUNDARY PASS: no pin reads more than 0.020 ns better through the view
    SUPPLY CHECK PASS
    UTILIZATION CHECK PASS search_partition
    UTILIZATION CHECK PASS monal_pe
    PASS scan shift: 4 chains, 1320 shifts
    PASS scan shift: 24 chains, 1481 shifts
    XCHECK PASS: 21872 through bus beats sent, 21867 delivered
    XMON PASS: 67412 samples of 8612 always-on registers (1476 with a reset), no unknown register or output
    netlist_bist PASS
    HANDOFF PASS: 28 checks of /work/main/build/handoff
    IR SUM PASS

Utilization is 67.3% at the top and 54.9% in the partition. Scan shift with
the layout's delays passes for both levels at both corners, and so does the
slow BIST run. The fast BIST run fails, and stays a listed miss::

    waived (line 15, scan-enable-low): $setup negedge SCD of ...u_fifo.g_pointer_sync[0].u_wr_to_rd.data_out$_DFF_PP0_ at 898764.905 ns, short by 28 ps
    pin not identified: ...u_fifo.rd_binary[1]$_DFFE_PP0P_: 2 SETUP checks of 125 ps in the SDF
    pin not identified: ...u_fifo.rd_binary[2]$_DFFE_PP0P_: 2 SETUP checks of 126 ps in the SDF
    3 timing violations, 0 of them before 8 ns, 1 later ones waived
    sdf_bist_fast FAIL: 2 timing violations (2 $setup), first $setup at ...u_fifo.rd_binary[1]$_DFFE_PP0P_ (sg13g2_sdfrbpq_2) at 898764.902 ns, short by 17 ps

The bench's BIST run pulses pix_rst_n, and the pixel FIFO's read side takes
that reset asynchronously. In a probe run of the same simulation with a
monitor on the read side's reset net (not committed), that net fell at
898,764.622 ns and rose again at 898,997.514 ns. The read pointer's D pins
(fed by ``rd_gray``, which the same net resets) changed about 0.11 ns before
the clock edge at 898,765.010 ns, while the capturing registers were held in
reset by that same net, so their capture was overridden and the bench
passed. Neither the scan-enable-low nor the reset-assertion row covers
this case (the latter asks for a D driven by a flop whose D is tied high),
and the verdict failed. The held-in-clear rows are meant for it, but this
run has not been repeated with the probe.
The run of release 1.3's layouts showed no violation at this pulse, since
it depends on where the pulse falls against the clock at the fast corner.

On the layouts of top_run34 and part_run26 (run own_checks31, ``make -k
layout_checks wide_space scan_shift netlist_xcheck netlist_bist handoff
compare_boundary`` with the ``ir`` folders of top_whole11 and part_whole10)
every check passes::

    func slow setup 0.127 tns 0.000 hold 0.341 hold_tns 0.000
    func fast setup 2.247 tns 0.000 hold 0.101 hold_tns 0.000
    srch_off slow setup 0.127 tns 0.000 hold 0.341 hold_tns 0.000
    srch_off fast setup 2.247 tns 0.000 hold 0.101 hold_tns 0.000
    shift slow setup 6.125 tns 0.000 hold 0.341 hold_tns 0.000
    shift fast setup 7.130 tns 0.000 hold 0.101 hold_tns 0.000
    FLAT TIMING PASS
    SUPPLY CHECK PASS
    VDD_SRCH     11.500         0.750   12.250   1.021
    VSS          10.200         0.422   10.622   0.885
    IR SUM PASS
    UTILIZATION CHECK PASS search_partition (54.9%)
    UTILIZATION CHECK PASS monal_pe (67.3%)
    TM2.bR in monal_pe: 11172 polygons, 162 wide parts, 0 markers
    WIDE SPACE PASS
    PASS scan shift: 4 chains, 1320 shifts
    PASS scan shift: 24 chains, 1481 shifts
    XCHECK PASS: 21872 through bus beats sent, 21867 delivered
    XMON PASS: 67412 samples of 8612 always-on registers (1476 with a reset), no unknown register or output
    netlist_bist PASS
    HANDOFF PASS: 28 checks of /work/main/build/handoff
    largest view gain +0.002 ns: u_part0/pt_ready hold in func at slow
    BOUNDARY PASS: no pin reads more than 0.020 ns better through the view

The runs with the layout's delays on the same layouts, now with the clear
probe, all pass (sdfprobe2 and sdf_work1 on the working build, and again
in signoff_clean2). The fast BIST run meets the same three violations at the
bench's pix_rst_n pulse as own_checks30 and accepts each by a row::

    waived (line 25, held-in-clear): $setup negedge D or posedge D of monal_pe_tb.dut.u_image.u_capture.u_fifo.rd_binary[1]$_DFFE_PP0P_ at 898764.901 ns, short by 16 ps
    waived (line 25, held-in-clear): $setup negedge D or posedge D of monal_pe_tb.dut.u_image.u_capture.u_fifo.rd_binary[2]$_DFFE_PP0P_ at 898764.900 ns, short by 16 ps
    waived (line 23, scan-enable-low): $setup negedge SCD of monal_pe_tb.dut.u_image.u_capture.u_fifo.g_pointer_sync[0].u_wr_to_rd.data_out$_DFF_PP0_ at 898764.905 ns, short by 27 ps
    sdf_bist_fast PASS

In the record, RESET_B of ``rd_binary[1]`` fell at 898,764.627 ns and rose
at 898,997.520 ns, across the clock edge at 898,765.010 ns and the window's
end at 898,805.010 ns. The slow BIST run accepts nothing: its 751
violations all lie in the first clock period. The probe records 1,792
RESET_B pins at the top and lists 23,832 as tied high; with it the fast BIST
run took 42 minutes (9.8 without it) and the slow one 53 minutes, beside
other runs.

Flat timing
-----------

The top with the partition's netlist in all four copies, each copy with its
own parasitics, one session a mode and corner (``scripts/flat_timing.tcl``).
Each level's wires are extracted again from its final database with the
kit's via resistances (``scripts/kit_spef.tcl``) and scaled to sign-off's
corner capacitance (1.12 slow, 0.88 fast)::

    func slow setup 0.083 tns 0.000 hold 0.206 hold_tns 0.000
    func fast setup 2.148 tns 0.000 hold 0.023 hold_tns 0.000
    srch_off slow setup 0.083 tns 0.000 hold 0.331 hold_tns 0.000
    srch_off fast setup 2.148 tns 0.000 hold 0.111 hold_tns 0.000
    shift slow setup 3.337 tns 0.000 hold 0.206 hold_tns 0.000
    shift fast setup 6.005 tns 0.000 hold 0.023 hold_tns 0.000

Hold at the fast corner is +0.023 ns flat, against +0.130 ns at sign-off on
the partition's Liberty view (top_whole4); the two time the partition
differently, flat here and through its view at sign-off.
Supplies
--------

Every partition cell is on VDD_SRCH and VSS, every top cell and clamp on VDD
and VSS, and each of the 116 partition outputs loads only its own clamp
(``scripts/check_supplies.py``)::

    partitions logic cells            VDD_SRCH  VSS       104260
    top        clamp cells            VDD       VSS          116
    top        logic cells            VDD       VSS        48586
    top        partition copies       VDD_SRCH  VSS            4

Utilization
-----------

Standard-cell area over the core less macros and their 10 um halos: 53.6%
in the partition and 67.2% in the top, against the plan's 62% at the first
synthesis (``scripts/check_utilization.py``).

Scan shift
----------

A different LFSR sequence through every chain of the final netlists arrives
intact after exactly the chain's traced length::

    PASS scan chains of search_partition: 4 chains, 4253 flops
    PASS scan chains of monal_pe: 24 chains, 25636 flops
    PASS scan shift: 24 chains, 1484 shifts

Four-state simulation of the final netlist
------------------------------------------

::

    netlist_xcheck   XMON PASS: 3396 samples of 8624 always-on registers (1508 with a
                     reset), no unknown register or output
    netlist_bist     BENCH PASS (bench run bist, BIST over AXI4-Lite)
    netlist_power    POWERX PASS: 8 power cycles (power_search) and 3 (power, with a
                     supply fault and a 16-template search on the rebroadcast map),
                     partition outputs unknown while off; XMON PASS, no unknown
                     always-on register or output

Before the RTL fixes of this pass, netlist_xcheck failed on the RESULT
registers and netlist_power on the supply fault (doc/design_review.rst, last
section). netlist_power has since been run again with the partitions' state
lost while off, on the rebuilt netlists (next section).

Power cycles with the partition state lost
------------------------------------------

While VDD_SRCH is off, each of the four partition copies loses its state.
Every one of its 4,253 registers and 1,024 bank words becomes unknown, and
so do its outputs (``tb/gate/search_partition_power_x.sv``, bound into
``search_partition``). A kit flop is made unknown through its model's
notifier, because a forced output would go back to the stored value on
release. Its reset pin is held unknown while the supply is off, so a
partition reset held through the cycle takes hold only when the supply
returns, as on silicon. The state is scrambled again at every clock or reset
edge that a copy sees while off and once more when power-good returns, and
the copies' own assertions are off in between. Each change of VDD_SRCH is
logged with the count of each copy, and the run fails if a copy kept a
register or a word::

    POWERX NOTE 414268000: VDD_SRCH on, unknown in u_part0 to u_part3: registers
        4253 4253 4253 4253 of 4253, bank words 1024 1024 1024 1024 of 1024
    POWERX NOTE 414348000: partition reset released, registers still unknown
        4022 4022 4022 4022 of 4253
    POWERX NOTE 428484000: VDD_SRCH off, unknown in u_part0 to u_part3: registers
        4253 4253 4253 4253 of 4253, bank words 1024 1024 1024 1024 of 1024

The runs were ``make -f tools/netlist_sim.mk netlist_power POWER_SEEDS=N
SIM_THREADS=1`` for seeds 1, 2 and 3, on the netlists of part_run23 and
top_run23 (power1), with the logs in ``build/gate_sim/netlist_power/seedN``. All six passed.
On part_run23 and top_run24 (power2) power_search passed from all three
seeds, and the power runs had not ended when that release was recorded.

Since then the power run also cuts the supply while a 16-template search
runs, at a point that the seed sets (1,265 cycles into the search for
seed 1, 955 for seed 2, 1,489 for seed 3), and checks that the search is
abandoned without search_done or refine_done, that the RESULT registers
keep the last refine, and that the next power-up rebroadcasts the map for a
16-template search that matches the model. The idle times between the
cycles are drawn from the seed as well. On the release 1.1 netlists
(part_run23 and top_run26, run power5, ``make -f tools/netlist_sim.mk
netlist_power POWER_SEEDS=N POWER_RUNS="power power_search"
XSIM_DIR=build/gate_sim_power5 SIM_THREADS=2`` for N = 1, 2, 3 side by
side) the results are:

.. list-table::
   :header-rows: 1

   * - Run
     - Power cycles
     - Changes of VDD_SRCH checked
     - Registers unknown at each reset release, each copy
     - XMON samples (seeds 1, 2, 3)
     - Verdict
   * - power (supply fault during a search, supply fault when idle,
       16-template searches on the rebroadcast map)
     - 4
     - 10
     - 4,022 of 4,253
     - 317,771; 317,130; 318,694
     - BENCH, POWERX and XMON PASS, every seed
   * - power_search
     - 8
     - 17
     - 4,022 of 4,253
     - 200,996 each
     - BENCH, POWERX and XMON PASS, every seed

``netlist_power PASS`` ended each seed's make. A gate-level seed of power
took about 2 h at two threads and one of power_search about 40 minutes. The same runs on the RTL
(``make -f tools/netlist_sim.mk rtl_power``) give the same counts in 12 s a
run and a seed.

On the release 1.2 netlists (part_run24 and top_run29, run power6) the six
runs went side by side in folders of their own (``make -j 6 -k
netlist_power``, 17:07 on 2026-12-24), beside the top's whole sign-off and
release. The three power runs passed with the same counts as power5 (XMON
samples 317,771, 317,130 and 318,694; 4 power cycles, 10 changes) in about
1 h 50 min. The three power_search runs were stopped at 17:35, when memory
ran short during the top's release run (six simulations of 4 to 7 GB
each beside sign-off left 2.3 GB), and were run again side by side at
19:09 (``make -j 3 -k netlist_power_power_search_seed1 ...``), ending at
19:39 with BENCH, POWERX (8 power cycles, 17 changes) and XMON (200,996
samples) PASS from every seed.

On the release 1.3 netlists (part_run25 and top_run31, run power7, ``make
-j 4 -k netlist_power``, from 12:20 on 2026-12-25, beside the whole
sign-offs and the own checks) the three power_search runs passed with
BENCH, POWERX (8 power cycles, 17 changes) and XMON (211,228 samples) PASS
in about 50 minutes each, and the three power runs with POWERX (4 power
cycles, 10 changes) and XMON (335,661, 334,994 and 336,584 samples) PASS in
about 2 hours each.

On the release 1.4 netlists (part_run25 and top_run33, run power8, ``make
-j 4 -k netlist_power_power_seed1 ...`` with the three power runs first,
from 17:53 on 2026-12-25, beside the whole sign-offs and the own checks)
all six passed with the same counts as power7: power_search with POWERX
(8 power cycles, 17 changes) and XMON (211,228 samples), power with POWERX
(4 power cycles, 10 changes) and XMON (335,661, 334,994 and 336,584
samples), the power runs ending at about 19:30.

The new check was seen to fail on the RTL with the search's abort turned
off (``running && abort`` made false in a copy of ``top_search.sv``)::

    BENCH FAIL 1084268000: search abandoned after the supply fault: STATUS bit 7 not 0 after 2000 cycles (0x00000294)
    BENCH FAIL 1182028000: search after the fault during a search: RESULT_1_A 0x8420000a, expected 0x85da0009

At the reset release the 79 registers with a reset and 152 loaded during
the reset hold have values. The others stay unknown until the search
writes them, and XMON found no unknown always-on register or output in any
run. The seed sets the netlist's start state, the always-on SRAM words and
the through-bus traffic.

The check was seen to fail with the map banks made unknown again at the
first window after each power-up, as if the rebroadcast had been skipped
(``+powerx_skip_map``)::

    make -f tools/netlist_sim.mk netlist_power_power_seed1 POWER_SEEDS=1 SIM_THREADS=1 \
        XSIM_DIR=build/gate_sim/demo_skip_map POWER_PLUSARGS=+powerx_skip_map

    XMON FAIL 369576000: always-on register u_search.held_score[0] was known and became unknown
    BENCH FAIL 467948000: search after the first power-up: RESULT_0_A 0x80000000, expected 0x85d40009

It also fails on the RTL with the registers made unknown again when the
partition reset is released, as if it had been withheld
(``+powerx_withhold_reset``, folder ``build/gate_sim/demo_withhold_reset``)::

    XMON FAIL 356198000: always-on register u_fetch.ready_q[0] has a reset and is unknown
    BENCH FAIL 685388000: search after the first power-up: IRQ_STATUS 0x00 lacks 0x02 after 40000 cycles

The count fails in turn when a register is left out of the loss. With the
lane accumulators taken out of the RTL run's list
(``build/gate_sim/demo_kept_register``)::

    POWERX FAIL 1: VDD_SRCH off at the start: u_part0 kept 768 registers and 0 bank words

The RTL runs (``make -f tools/netlist_sim.mk rtl_power``, logs in
``build/gate_sim/rtl_power/seedN``) used to fail on one bench line at time 0::

    BENCH FAIL 0: east outputs changed while axil_aclk was low (now 00000000000)

The RTL runs start every register at 0, so the east outputs change at time
0, and the clock's start value counted as a falling edge of axil_aclk, which
armed the check. The bench now arms it only after time 0, and the RTL runs
of power and power_search pass from seeds 1, 2 and 3 (12 s each). CI runs
them on every landing; the netlist runs stay in ``make signoff``.

Test with layout delays
-----------------------

The scan shift and the memory BIST were run on the final netlists of both
levels, first at zero delay and then with the layout's delays at the slow
and the fast corner. The results below are from run sdf2 (``make sdf_sim``
on part_run23 and top_run24); run sdf1 on part_run23 and top_run23 and run
sdf3 on the release 1.1 layouts (part_run23 and top_run26) gave the same
verdicts (``PASS sdf_sim``: scan of both levels and BIST, each at the slow
and the fast corner).

On the release 1.2 layouts (part_run24 and top_run29, run sdf4) the scan
runs of both levels and BIST at the fast corner pass, and BIST at the slow
corner ends in BENCH PASS but failed the timing-check verdict of that time
on three violations at one instant, when the bench pulses ``pix_rst_n`` after
the capture::

    sdf_bist_slow FAIL: 3 timing violations (3 $setup), first $setup at
      monal_pe_tb.dut.u_image.u_capture.u_rd_reset.stage1$_DFF_PN0_ (sg13g2_sdfrbpq_1)
      at 864246.028 ns, short by 32 ps

The simulator's report names the instance and the kind of check, not the
pin. The verdict now finds the pin and edge in the SDF that the run applied:
the check of that instance and kind whose limit, in the values that the run
simulates, equals the reported limit to the picosecond; where no pin fits,
the violation fails, and where several fit, only a row that names all of
them can accept it. It then accepts a violation only where a row of
``tb/gate/sdf_waivers.tsv`` names its check, edge and pin and the row's
condition holds in the final netlists or in the run's record of the flops'
clears. Four rows stand, each with its reason in the file:

- ``$setup`` on SCD (either edge), in a run that holds ``scan_en`` low from
  start to end, on a flop whose SCE the verdict traces through buffers alone
  to that port. With SCE low the cell's multiplexer selects D; the kit's
  cell model checks SCD whatever SCE is. Only the BIST runs give the verdict
  ``--scan-enable-low scan_en``: the function bench gives ``scan_en`` no
  value but 0.
- ``$setup`` on the falling edge of D of a ``stage2`` flop whose D is the Q
  of a flop with its D tied high (so that Q falls only under that flop's
  asynchronous reset), where both flops' RESET_B are one net through
  buffers alone: the reset synchronizer's assertion, which the same reset
  overrides at that edge. The rising edge, at the reset's release, is clocked
  and stays checked.
- ``$setup`` and ``$hold`` (a row each) on D, SCD or SCE, either edge, of
  any flop whose own RESET_B pin was 0 in the same run from before the
  earlier of the check's two events until one clear window after the later
  one. A flop held in its clear through the clock edge is forced to 0
  whatever it would capture. The window is the run's longest clock period,
  40 ns in every run (the shift clock, and pix_clk in the BIST runs, longer
  than axil_aclk's 16 ns), so it reaches past the next rising edge of every
  running clock. The SDF's removal limit is no use here, because it is
  negative for every flop of the partition's files (-0.096 to -0.059 ns
  fast, -0.304 to -0.140 ns slow, in ``build/sdf_probe``) and would end the
  window before the edge.

The record comes from a probe module that ``tb/gate/clear_probe.py``
writes from the final netlists into each run's folder, and that the
simulator runs as a second top beside the bench. It writes RESET_B of every
flop at time 0 and at each change, in ps, and an end line when the run
finishes (``clear_record.txt``). A flop whose RESET_B comes from a tie-high
cell through buffers is only named as tied, because a reference to a cell's
pin slows the simulation of that cell. The verdict fails a run whose record
is missing, holds a line it cannot read or has no end line. It refuses the
row where the pin is 1 or unknown at any time of the window, where the flop
is tied or not in the record, and where the record ends before the window
closes.

Run again on sdf4's simulation outputs (run sdf4b, the verdict alone), the
three are::

    waived (line 15, scan-enable-low): $setup negedge SCD of ...u_rd_reset.stage1$_DFF_PN0_ at 864246.028 ns, short by 32 ps
    waived (line 16, reset-assertion): $setup negedge D of ...u_rd_reset.stage2$_DFF_PN0_ at 864246.045 ns, short by 45 ps
    waived (line 15, scan-enable-low): $setup negedge SCD of ...u_frame.bin_data[48]$_DFFE_PP_ at 864246.045 ns, short by 45 ps
    255 timing violations, 252 of them before 8 ns, 3 later ones waived
    sdf_bist_slow PASS

and the other five runs of sdf4 pass the new verdict too. It was seen to
fail on bad inputs built from sdf4's files (folder ``/tmp/sdfbad``, not
kept): without ``--scan-enable-low`` (the two SCD rows not waived); with
``--scan-enable-low test_mode`` (SCE reaches ``scan_en``, not
``test_mode``); with stage2's limit changed to that of its rising D edge (no
waiver row); with a limit that no check of the instance has (pin not
identified); with a copy of the top netlist where ``stage1``'s D is a
synchronizer's output instead of the tie cell (not tied high); and with a
copy where ``stage2``'s RESET_B is another reset net (different resets).
Each ended in ``sdf_bist_slow FAIL``.

At zero delay ``scan_shift`` passes every chain (24 chains of the top, 1,484
shifts, and the partition's 4) and ``netlist_bist`` ends in BENCH PASS (run
folders ``build/sdf_sim/zero/scan`` and ``build/sdf_sim/zero/gate_sim``).

The runs with delays are ``make sdf_sim``. The router
writes one SDF a level and corner from the final database
(``scripts/write_sdf.tcl``): the corner's Liberty, the functional constraints
with scan left free, and wires extracted at the kit's via resistances and
scaled by the corner's capacitance factor, as ``corner_spef.tcl`` does for
the views. The slow corner simulates the late values of its file and the
fast corner the early ones. Before the simulation the files are adjusted
(``tb/gate/sdf_prepare.py``):

- The top's file times each partition copy as one cell of its Liberty view.
  Those cells are dropped, and every copy (``u_part0`` to ``u_part3``) runs
  the partition's netlist with the partition's own file.
- The simulator applies a wire delay at the load pin only, so the 652 wires
  that cross a copy's pins are written again from driver to load, with the
  two levels' parts added.
- The kit's SRAM Liberty has no read arc from the BIST clock, and the model
  then returns BIST reads 1 ns after the clock instead of about 5.2 ns at the
  slow corner. Each SRAM gets its functional read arcs for the BIST clock
  too, since both pins are on the same clock net.
- Wires to the antenna diodes, which 6_final.v leaves out, and to the
  level's own output ports are dropped, so the simulator must apply every
  entry left, and the verdict checks that it does (``tb/gate/sdf_check.py``).

Every timing check puts an unknown on the flop that fails it and is written
to a report. A run passes with the bench's pass line and no violation after
its first clock period. The scan shift runs at the bench's 40 ns, the
period of the shift constraints, and the BIST at 8 ns with the pixel clock at
its constrained 40 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Result
     - Timing violations
   * - scan_search_partition_slow
     - slow
     - PASS scan shift: 4 chains, 1,320 shifts
     - none
   * - scan_search_partition_fast
     - fast
     - PASS scan shift: 4 chains, 1,320 shifts
     - none
   * - scan_monal_pe_slow
     - slow
     - PASS scan shift: 24 chains, 1,484 shifts
     - none
   * - scan_monal_pe_fast
     - fast
     - PASS scan shift: 24 chains, 1,484 shifts
     - none
   * - bist_slow
     - slow
     - BENCH PASS, all 21 SRAMs run
     - none after 8 ns, 1,103 at the first edge
   * - bist_fast
     - fast
     - BENCH PASS, all 21 SRAMs run
     - none

The run folders are ``build/sdf_sim/RUN``, with the SDF in
``build/sdf_sim/sdf`` and the adjusted files in ``build/sdf_sim/sim``. The
whole set took 20 minutes, of which the BIST took 9 minutes at the slow
corner and 7.5 at the fast one.

Two matters of the benches came up. The bench modules drive the design's
inputs 1 ns after the clock edge at the pin, while the constraints time
those inputs from the mean clock arrival at the top's registers, which is
2.04 ns at the slow corner (0.93 ns fast). At the slow corner the registers
therefore took the new value at the same edge: without the change below the
BIST failed on the through bus from 388 ns on, with 2,355 setup violations
on the through-bus registers in its first 20 us
(``build/sdf_sim/bist_slow_no_input_delay``). The memory-port, through-bus
and pixel inputs now get their clock's mean arrival added to their wire
(core_clk 2.04 and 0.93 ns, pix_clk 0.61 and 0.27 ns), which puts the
bench's change 1 ns after that arrival, inside the constraints' 0.2 to 4.0 ns.
The AXI4-Lite manager runs on the forwarded clock and gets no delay.

The scan bench sets its clock to 0 in an initial block at time 0. With the
delays annotated, its stimulus took that first change from unknown as a
falling edge, the word sent before the loop was overwritten, and every chain
lost its first bit (``FAIL scan shift: 4 of 4 chains wrong``,
``build/sdf_sim/race/scan_search_partition_slow.log``). The bench now sets the
clock's start value in its declaration (``logic clk = 1'b0``), which makes
no event at time 0.

The verdict was seen to fail on bad inputs. The BIST at the slow corner with
a 5 ns clock stopped at the limit of 20,000 timing violations, 19,550 of
them after its first period (``build/sdf_sim/fail_period``). The top's scan
shift on the router's files as written passes the bench, but fails the
verdict on 715 wires and 116 cell arcs of the top and 134 wires in each copy
that the simulator left unapplied (``build/sdf_sim/fail_raw_sdf``).

Not checked, or checked only in part:

- Violations before the end of the first clock period are counted apart.
  At the slow corner there are 1,103 setup violations, all at the first
  clock edge (5.7 to 6.2 ns) on partition registers without a reset (lane
  sums, FIFO entries), where the settling from the unknown start meets that
  edge. There are none at the fast corner.
- At the slow corner the simulator reports one pair of negative check limits
  on each of the 21 SRAMs that it cannot realize with delayed signals. How it
  then times that pair is not stated in its help.
- The SDF holds no on-chip variation derate and no clock uncertainty, so
  the margins are wider than in static timing.
- The wires to the level's own outputs are left out (at most 0.11 ns at the
  top), and so is test_mode's wire into the partitions, which has no load
  inside them.
- Only the BIST run of the bench is simulated with delays, with one seed.

Weaknesses
----------

- The scan shift runs at zero delay with all clocks in phase; setup and hold
  of the shift paths are left to the shift mode's timing.
- netlist_xcheck and netlist_bist use one seed. The power runs' seeds change
  the start state but not the sequence, so the power cycles come at the same
  times in each. No run loses VDD_SRCH while a search is running: the power
  run's supply fault comes after its search and refine have ended.
- The partition state is lost at the instant power-good changes, not over
  the ramp of the supply. The kit's SRAM model does not corrupt memory on
  an unknown enable, which matters only while a copy is powered, since the
  banks are unknown while it is off.
- The RTL power runs take the partition's register names from its netlist,
  so a register that synthesis removed would keep its value there.
- Flat timing extracts with the kit's via resistances and scales the
  capacitance by the corner's factor, as sign-off does, but with the
  nominal rules only: the kit's rules have no max or min RC corner.
- The supply check reads DEF connections, not the drawn rails; LVS covers
  those.

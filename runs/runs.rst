Runs
====

One line for each run that decided something. Timing is the worst slack in
ns: setup at the slow corner and hold at the fast one, 5% derates, 240 ps
and 50 ps uncertainty. "Flow" figures are the layout tool's own reports;
"sign-off" figures come from the sign-off command with its own extraction.
Overflow is the global router's, in tracks. Records: first_synthesis.rst,
placement.rst, partition_route.rst, top_route.rst, top_eco.rst, bench.rst,
signoff.rst, release_1_3.rst, release_1_4.rst, tm2_spacing.rst.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - first synthesis
     - search_partition
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 736,254 um2 cells and macros
   * - first synthesis
     - monal_pe
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 39,532 cells
   * - partition placement (flow)
     - search_partition
     - placement
     - +0.148
     - 0
     - +0.097
     - n/a
     - n/a
     - die 1,514.40 x 861.84 um
   * - top placement, stand-in views (flow)
     - monal_pe
     - placement
     - +0.183
     - 0
     - +0.015
     - n/a
     - n/a
     - die 3,401.76 x 2,268.00 um
   * - top placement, partition views (flow)
     - monal_pe
     - placement
     - +0.140
     - 0
     - +0.005
     - n/a
     - n/a
     - same die
   * - part_timing (sign-off)
     - search_partition
     - GDS
     - -0.287
     - not recorded
     - +0.061
     - not recorded
     - 0
     - same die
   * - part_timing7, part_layout4, part_decks (sign-off)
     - search_partition
     - GDS
     - +0.702
     - 0
     - +0.083
     - 500 at global route
     - 0 (router), DRC and LVS pass
     - 65.2% utilisation
   * - part_power2 (sign-off)
     - search_partition
     - GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power 32.1 mW, IR within 0.6%
   * - top_timing (sign-off)
     - monal_pe
     - GDS
     - -0.144
     - not recorded
     - +0.071
     - not recorded
     - 0 (router)
     - same die
   * - top_timing5 (sign-off)
     - monal_pe
     - GDS
     - -0.040
     - -0.055
     - +0.053
     - 37,679 over derated capacity
     - 0 (router)
     - same die
   * - top_timing10 (sign-off), after the ECO stage
     - monal_pe
     - GDS
     - +0.060
     - 0
     - +0.106
     - about 18,000 over derated capacity
     - 0 (router)
     - 2 pins over slew, 1 over capacitance
   * - part_whole1 (sign-off, whole)
     - search_partition
     - GDS
     - +0.702
     - 0
     - +0.083
     - n/a
     - DRC and LVS pass
     - gatesim and mutants fail; power 48.9 mW, IR 0.035%
   * - top_whole1 (sign-off, whole, stopped after mutants)
     - monal_pe
     - GDS
     - +0.061
     - 0
     - +0.106
     - n/a
     - DRC not reached
     - VDD drop 1.52%, structure and gatesim fail
   * - top_whole2 (sign-off, whole; layout top_run15)
     - monal_pe
     - GDS
     - +0.054
     - 0
     - +0.101
     - n/a
     - LVS: partition not shown clean (fixed in top_lvs2); DRC not reported
     - VDD_SRCH drop counted without the partitions' power
   * - top_whole3 (sign-off, whole to DRC; layout top_run16)
     - monal_pe
     - GDS
     - +0.026
     - 0
     - +0.112
     - n/a
     - DRC 101 markers (rail stacks under SRAM grid vias); LVS pass
     - IR passes on all three nets
   * - top_check17 (sign-off, slack and electrical; layout top_run17)
     - monal_pe
     - GDS
     - -0.085
     - -0.126
     - +0.105
     - n/a
     - not run
     - 2 SRAM read paths miss
   * - top_run18 (flow, capture flops at the SRAM pins after placement)
     - monal_pe
     - global route
     - not timed
     - not timed
     - not timed
     - 25,651
     - not routed
     - reverted
   * - top_run19 (flow, late capture flops moved in the ECO)
     - monal_pe
     - detailed route
     - not timed
     - not timed
     - not timed
     - n/a
     - 7,745 (49 flops), 2,816 (15 flops) router violations
     - not committed
   * - top_check20 (sign-off; layout top_run20, useful skew)
     - monal_pe
     - GDS
     - +0.154
     - 0
     - +0.106
     - 25,222 over derated capacity
     - 0 (router)
     - 1 SRAM pin over slew (0.599 against 0.5952 ns)
   * - top_check21 (sign-off; layout top_run21, ECO with the kit's via resistance)
     - monal_pe
     - GDS
     - +0.232
     - 0
     - +0.127
     - same as top_run20
     - 0 (router)
     - 1 clamp over capacitance (302.1 against 300 fF)
   * - top_check22 (sign-off; layout top_run22, clamp net buffered)
     - monal_pe
     - GDS
     - +0.238
     - 0
     - +0.130
     - same as top_run20
     - 0 (router)
     - electrical 28 of 28, clocks 33 of 33
   * - part_run23 (flow parasitics at the kit's values in every stage; per-corner views with derated check arcs)
     - search_partition
     - GDS
     - +1.157 (func slow, flow)
     - 0
     - +0.035 (func fast, flow)
     - n/a
     - 0 (router)
     - flow 0.15 ns under sign-off on setup (runs/flow_parasitics.rst)
   * - part_check23 (sign-off timing groups; layout part_run23)
     - search_partition
     - GDS
     - +1.344
     - 0
     - +0.082
     - n/a
     - n/a
     - slack, electrical, clocks, parasitics pass
   * - top_run23 (flow parasitics at the kit's values; floorplan of top_run22)
     - monal_pe
     - GDS
     - +0.129 (func slow, flow)
     - 0
     - +0.100 (func fast, flow)
     - 17,898 over derated capacity
     - 0 (router, after 10 min 48 s)
     - views without derated checks; 3,934 boundary pin checks over 20 ps
   * - top_run24 (u_cand at the east end of the band; derated partition views)
     - monal_pe
     - GDS
     - +0.096 (func slow, flow)
     - 0
     - +0.101 (func fast, flow)
     - 8,663 over derated capacity
     - 0 (router, 17 s)
     - runs/top_congestion.rst; 14 boundary pin checks over 20 ps
   * - top_trial24b (top_run24 with a soft blockage in the west strip)
     - monal_pe
     - GDS
     - not judged
     - not judged
     - not judged
     - 13,663 over derated capacity
     - not judged
     - left out
   * - top_trial24c (top_run24 without useful skew)
     - monal_pe
     - GDS
     - -0.146 (func slow, flow)
     - -0.146
     - +0.099 (func fast, flow)
     - 9,019 over derated capacity
     - 0 (router)
     - map reads +0.280; a hold delay chain of the ECO breaks a pixel frame path
   * - top_check24 (sign-off timing groups; layout top_run24)
     - monal_pe
     - GDS
     - +0.136
     - 0
     - +0.115
     - same as top_run24
     - n/a
     - slack 69 of 69, electrical 28 of 28, clocks 33 of 33, skew 1.036 ns
   * - top_run25 (taps run out to the die edge through cuts in the outer rings; first arrangement)
     - monal_pe
     - GDS
     - +0.135 (func slow, flow)
     - 0
     - +0.102 (func fast, flow)
     - 8,580 over derated capacity
     - 0 (router)
     - runs/supplies.rst; the middle taps' cuts parted the east spine straps from the VDD tap
   * - top_taps1 (sign-off of top_run25 from a second checkout: grid, routing, antenna, power, ir, drc, lvs)
     - monal_pe
     - GDS
     - not run
     - not run
     - not run
     - n/a
     - grid 9 of 9, routing 6 of 6
     - VDD drop 1.143% against the top's 1%; drc, lvs and levels failed because that checkout did not find the partition's sign-off (runs/supplies.rst)
   * - top_run26 (middle VDD tap back at the spine's centre, VSS and VDD_SRCH taps outside the spine's vias)
     - monal_pe
     - GDS
     - +0.096 (func slow, flow)
     - 0
     - +0.101 (func fast, flow)
     - 8,663 over derated capacity
     - 0 (router)
     - flat timing setup +0.096, hold +0.035 (own_checks27); same boundary misses as top_run24
   * - part_trial24 (part_run23 with the input buffers at their pins and a hold ECO; second checkout)
     - search_partition
     - GDS
     - +0.848 (func slow, flow)
     - 0
     - +0.112 (func fast, flow, after the ECO; -0.020 before)
     - n/a
     - 0 (router)
     - input pin capacitance 0.138 to 0.008 pF on map_wr_data[3]; not adopted (runs/partition_view.rst)
   * - top_trial27 (top_run26's files on part_trial24's views; second checkout)
     - monal_pe
     - GDS
     - -0.199 (func slow, flat)
     - -0.228
     - +0.105 (func fast, flat)
     - not judged
     - not judged
     - boundary PASS (largest view gain +0.002 ns); the shift-mode hold ECO's delay cells broke a func path
   * - part_whole4 (whole sign-off; layout part_run23, rebuilt unchanged)
     - search_partition
     - GDS
     - +1.344
     - 0
     - +0.082
     - n/a
     - 0
     - SIGNOFF PASS, 29 passed; drop 0.046%
   * - top_whole6 (whole sign-off; layout top_run26; stopped)
     - monal_pe
     - GDS
     - slack 69 of 69 passed
     - 0
     - passed
     - n/a
     - not reported
     - lvs and levels failed before part_whole4 covered the partition's new GDS; ir passed
   * - top_whole7 (whole sign-off; layout top_run26)
     - monal_pe
     - GDS
     - +0.136
     - 0
     - +0.115
     - n/a
     - 0, main rules
     - SIGNOFF PASS, 30 passed; drop 0.843% (VDD_SRCH); 262.05 mW
   * - part_release2 (release sign-off; layout part_run23)
     - search_partition
     - GDS
     - +1.344
     - 0
     - +0.082
     - n/a
     - 0
     - SIGNOFF PASS, 30 passed, record 17 of 17
   * - top_release2 (release sign-off; layout top_run26)
     - monal_pe
     - GDS
     - +0.136
     - 0
     - +0.115
     - n/a
     - 0, main rules
     - SIGNOFF PASS, 31 passed, record 18 of 18; release 1.1
   * - own_checks27 (flat timing of part_run23 and top_run26 rebuilt from 86c63c4)
     - both
     - GDS
     - +0.096 (func and srch_off slow, flat)
     - 0
     - +0.035 (fast, flat)
     - n/a
     - n/a
     - corrects the +0.135 ns given for own_checks26 (runs/own_checks.rst)
   * - part_run24 (input buffers at their pins; hold ECO in every mode with setup kept)
     - search_partition
     - GDS
     - +1.218 (func slow, ECO check)
     - 0
     - +0.118 (fast, ECO check; -0.003 before, 527 cells)
     - 209 over derated capacity
     - 0 (router)
     - map_wr_data[3] pin 0.0064 pF in the slow view (runs/partition_view.rst, runs/hold_eco.rst)
   * - top_run27 (top on part_run24's views; hold ECO in every mode with setup kept)
     - monal_pe
     - GDS
     - +0.051 (func and srch_off slow, ECO check)
     - 0
     - +0.100 (fast, ECO check; -0.159 in shift before, 305 cells)
     - 17,508 over derated capacity
     - 0 (router)
     - flat timing setup +0.051, hold +0.100; compare_boundary PASS, largest view gain +0.002 ns; rerun with the limit fix for macro outputs (runs/top_eco.rst)
   * - top_trial28 (the old shift-only hold ECO on top_run27's ECO input)
     - monal_pe
     - ECO
     - +0.050 (func slow)
     - 0
     - +0.100 (shift fast, 280 cells)
     - n/a
     - 0 (router)
     - 8 held_data D endpoints taken below the 0.3 ns margin, worst 0.165 ns from 1.325 (runs/hold_eco.rst)
   * - top_check27, top_check27b (sign-off slack and electrical; layout top_run27)
     - monal_pe
     - GDS
     - +0.191
     - 0
     - +0.109
     - n/a
     - n/a
     - electrical failed on A_DOUT[13] at 65.04 fF before the ECO's macro-output fix, passed after (28 of 28)
   * - part_check24 (sign-off slack and electrical; layout part_run24)
     - search_partition
     - GDS
     - +1.398
     - 0
     - +0.146
     - n/a
     - n/a
     - slack 42 of 42, electrical 19 of 19
   * - route_trial1 (top_run26's files to the route stage, on part_run23's views)
     - monal_pe
     - route
     - +0.097 (func slow, route stage)
     - 0
     - +0.082 (func fast, route stage)
     - 8,663 over derated capacity
     - 0 (router)
     - same as top_run26; map read capture registers 250 um from their pins (median)
   * - route_trial2 (route_trial1 with the capture registers at their pins, the tree balanced)
     - monal_pe
     - route
     - -0.189 (func slow, route stage)
     - -0.286
     - +0.076 (func fast, route stage)
     - 9,485 over derated capacity
     - 0 (router)
     - map reads +0.526; capture registers 19 um from their pins (median), 39 um at most
   * - route_trial3 (files of 5858aa2, on the partition views with the input buffers at the pins)
     - monal_pe
     - route
     - -0.184 (func slow, route stage)
     - -0.959
     - +0.043 (func fast, route stage)
     - 17,508 over derated capacity
     - 0 (router)
     - map reads +0.455 with 129 registers on 61 delay branches; capture registers 144 um (median)
   * - route_trial12 (route_trial3 with the capture registers at their pins, the tree balanced)
     - monal_pe
     - route
     - -0.462 (func slow, route stage)
     - -2.388
     - +0.069 (func fast, route stage)
     - 10,681 over derated capacity
     - 0 (router)
     - taken; map reads +0.361; capture registers 18 um (median), 35 um at most; runs/top_congestion.rst
   * - route_trial5 to route_trial11 and route_trial13 to route_trial21 (floorplan trials and placement seeds)
     - monal_pe
     - route, or global route where it stopped
     - -0.535 to +0.104 (func slow, route stage)
     - not compared
     - +0.030 to +0.083 (func fast, route stage)
     - 6,587 to 17,525; three runs with placement regions stopped in global route
     - 0 (router), but one short left in route_trial15
     - none taken; runs/top_congestion.rst
   * - top_run28 (top_run27 with the capture registers at their pins and no skew branches)
     - monal_pe
     - GDS
     - +0.036 (func and srch_off slow, ECO check)
     - 0
     - +0.098 (fast, ECO check; -0.359 in shift before, 327 cells)
     - not recorded
     - 0 (router)
     - route stage -0.462, +0.037 after the setup ECO
   * - top_run29 (top_run28 with clamp_pass named in a path group of the constraints)
     - monal_pe
     - GDS
     - +0.113 (func and srch_off slow, ECO check)
     - 0
     - +0.102 (fast, ECO check; -0.434 in shift before, 568 cells)
     - 8,697 over derated capacity
     - 0 (router)
     - release 1.2 layout; flat timing setup +0.113, hold +0.102; compare_boundary PASS (+0.002 ns); capture registers 19 um from their pins (median)
   * - top_check29 (sign-off slack, electrical, clocks, constraints, crossings; layout top_run29)
     - monal_pe
     - GDS
     - passed
     - 0
     - passed
     - n/a
     - n/a
     - clock skew 0.119 ns at the slow corner
   * - part_release3 (release sign-off; layout part_run24)
     - search_partition
     - GDS
     - +1.398
     - 0
     - +0.146
     - n/a
     - 0
     - SIGNOFF PASS, 30 passed, record 17 of 17
   * - top_whole8 (whole sign-off; layout top_run29)
     - monal_pe
     - GDS
     - +0.199
     - 0
     - +0.111
     - n/a
     - 0, main rules
     - SIGNOFF PASS, 30 passed; drop 0.857% (VDD_SRCH); 266.66 mW; skew 0.119 ns
   * - handoff7 (make handoff; part_run24, top_run29)
     - both
     - hand-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - HANDOFF PASS, 28 checks; hand-off SDCs within 2.8 ps of the constraints
   * - own_checks28 (flat timing, boundary, supplies, utilization; part_run24, top_run29)
     - both
     - GDS
     - +0.113 (func and srch_off slow, flat)
     - 0
     - +0.102 (fast, flat)
     - n/a
     - n/a
     - BOUNDARY PASS, largest view gain +0.002 ns; SUPPLY CHECK PASS; utilization 67.7% and 54.9%
   * - top_release3 (release sign-off; layout top_run29)
     - monal_pe
     - GDS
     - +0.199
     - 0
     - +0.111
     - n/a
     - 0, main rules
     - SIGNOFF PASS, 31 passed, record 18 of 18; release 1.2
   * - sdf4 (scan shift and BIST with the layout's delays; part_run24, top_run29)
     - both
     - gate-level
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scan of both levels passes at both corners, BIST passes at fast; BIST at slow fails the timing-check verdict on 3 checks at a pix_rst_n pulse (runs/own_checks.rst)
   * - power6 (power-cycle runs of the release 1.2 netlists, seeds 1 to 3, side by side)
     - both
     - gate-level
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power and power_search PASS from every seed; power_search stopped once for memory and run again
   * - sdf4b (the verdict of the SDF runs, now naming each violation's pin, on sdf4's simulation outputs)
     - both
     - gate-level
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - all six runs PASS; BIST at slow: 3 violations after 8 ns waived (two on unselected scan data pins, one on a reset synchronizer's second stage at the reset's assertion)
   * - signoff_clean1 (make signoff NUM_CORES=8 from a clean checkout of 8b22a2c, 20:28 to 23:57)
     - both
     - GDS
     - +0.199
     - 0
     - +0.111
     - n/a
     - 0, main rules
     - both SIGNOFF PASS (record 17/17, 18/18), six power-cycle runs PASS, own checks PASS (flat +0.113/+0.102, handoff 28, sdf_sim, BOUNDARY PASS); exit 0 in 3 h 29 min; release 1.2, tag v1.2
   * - gating1, gating2, gating3 (clock-gating bench, tb/gating; RTL of 8b22a2c, final netlists of part_run24 and top_run29, RTL at its landing)
     - both
     - RTL, gate-level
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6 of 6 GATING PASS in each (4 min 21 s RTL, 28 min 37 s netlists); seen to fail on ten injected faults (gating_faults)
   * - eqrel1, eqrel_bad (equivalence of the synthesized netlist with the RTL of v1.2)
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - EQUIVALENT at both levels on the same RTL; NOT-EQUIVALENT on a gated copy with one enable term dropped
   * - part_run25 (the partition rebuilt from the committed files of release 1.3, runs/release_1_3.rst)
     - search_partition
     - GDS
     - +1.218 (func slow, ECO check)
     - 0
     - +0.118 (fast, ECO check)
     - 209 over derated capacity
     - 0 (router)
     - equal to part_run24 in every figure; the partition's RTL is unchanged
   * - top_run30 (release 1.3 RTL of d6f09c9 and its constraints, on part_run25's views)
     - monal_pe
     - GDS
     - +0.182 (func and srch_off slow, ECO check)
     - 0
     - +0.093 (fast, ECO check)
     - 12,925 over derated capacity on 7,324 edges
     - 0 (router)
     - sign-off slack, electrical, clocks, crossings, constraints (top_check30): setup +0.207, hold +0.107; replaced by top_run31
   * - top_func2, top_func3 (function checks on the RTL of d6f09c9 with the bench of 73c5939 and 77a93a0)
     - monal_pe
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench 16 of 16, coverage, mutants 26 of 30 and 17 of 20 pass in each
   * - signoff_clean2 (make signoff from a clean checkout of 6bcf090, stopped at 12:08)
     - both
     - GDS
     - +1.398 (partition)
     - 0
     - +0.146 (partition)
     - n/a
     - 0
     - partition SIGNOFF PASS (record 17 of 17, 50.997 mW); the top's run passed every check it reached; netlist_xcheck FAIL (unknown data registers in the new short refine, runs/release_1_3.rst); stopped when the RESULT mend moved into the refine
   * - top_run31 (release 1.3 RTL of 9fb86e4, on part_run25's views)
     - monal_pe
     - GDS
     - +0.090 (func and srch_off slow, ECO check)
     - 0
     - +0.105 (fast, ECO check)
     - 8,250 over derated capacity on 5,133 edges
     - 0 (router)
     - release 1.3 layout; sign-off slack, electrical, clocks (top_check31): setup +0.258, hold +0.110, clock skew 0.171 ns
   * - top_func4 (function checks on the RTL of 9fb86e4)
     - monal_pe
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench 16 of 16, coverage, mutants 26 of 30 and 17 of 20 pass
   * - ci4 (.ci/run from a clean clone of f39b4e5, 12:15 to 12:46, beside other runs)
     - both
     - GDS
     - passed
     - 0
     - passed
     - n/a
     - 0
     - exit 0 in 31 minutes
   * - part_whole7 (whole sign-off with --record; layout part_run25)
     - search_partition
     - GDS
     - +1.398
     - 0
     - +0.146
     - n/a
     - 0
     - SIGNOFF PASS, 29 passed; 50.997 mW; release 1.3
   * - top_whole9 (whole sign-off with --record; layout top_run31)
     - monal_pe
     - GDS
     - +0.258
     - 0
     - +0.110
     - n/a
     - 0, main rules
     - SIGNOFF PASS, 30 passed; 266.84 mW, clock skew 0.171 ns, mutants 26 of 30 and 17 of 20; release 1.3
   * - own_checks29 (flat timing, boundary, supplies, utilization, scan shift, X after reset, BIST, hand-off, ir_sum; part_run25, top_run31)
     - both
     - GDS
     - +0.090 (func and srch_off slow, flat)
     - 0
     - +0.105 (fast, flat)
     - n/a
     - n/a
     - every check PASS (BOUNDARY +0.002 ns, HANDOFF 28, utilization 67.4% and 54.9%) but the BIST runs with the layout's delays, which failed on the bench's east-output monitor (see sdf5)
   * - sdf5 (BIST with the layout's delays, with the monitor's window of c9a5f2a)
     - both
     - gate-level
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - sdf_bist_slow and sdf_bist_fast PASS, no violation after 8 ns, none waived
   * - eqrel3 (equivalence of the partition's synthesized netlist with the RTL of v1.2)
     - search_partition
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - EQUIVALENT
   * - part_release4 (release sign-off; layout part_run25)
     - search_partition
     - GDS
     - +1.398
     - 0
     - +0.146
     - n/a
     - 0
     - SIGNOFF PASS, 30 passed, record 17 of 17; release 1.3
   * - top_func5 (function checks at 984cfa4, the bench with the east-output window)
     - monal_pe
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lock, design, bench 16 of 16, coverage, mutants 26 of 30 and 17 of 20 pass
   * - top_release4 (release sign-off; layout top_run31)
     - monal_pe
     - GDS
     - +0.258
     - 0
     - +0.110
     - n/a
     - 0, main rules
     - SIGNOFF PASS, 31 passed, record 18 of 18; release 1.3
   * - power7 (power-cycle runs of the release 1.3 netlists, seeds 1 to 3, side by side)
     - both
     - gate-level
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power and power_search PASS from every seed
   * - ci5 (.ci/run from a clean clone of 558a6dd, 15:08 to 15:30)
     - both
     - GDS
     - passed
     - 0
     - passed
     - n/a
     - 0
     - exit 0 in 22 minutes
   * - top_run32 (release 1.4 RTL before SEARCH waited for a capture, on part_run25's views)
     - monal_pe
     - GDS
     - +0.062 (func and srch_off slow, ECO check)
     - 0
     - +0.103 (fast, ECO check)
     - 8,094 over derated capacity on 4,867 edges
     - 0 (router)
     - sign-off slack, electrical, clocks (top_check32): setup +0.246, hold +0.111; replaced by top_run33 when SEARCH also waits for a capture
   * - top_run33 (release 1.4 RTL of e5e8c25, on part_run25's views)
     - monal_pe
     - GDS
     - +0.126 (func and srch_off slow, ECO check)
     - 0
     - +0.101 (fast, ECO check)
     - 9,113 over derated capacity on 5,597 edges
     - 0 (router)
     - release 1.4 layout; sign-off slack, electrical, clocks (top_check33): setup +0.319, hold +0.108
   * - part_whole8 (whole sign-off with --record, own --out; layout part_run25, bench of 3e2c8cc)
     - search_partition
     - GDS
     - +1.398
     - 0
     - +0.146
     - n/a
     - 0
     - SIGNOFF PASS, 29 passed; 50.997 mW, mutants 27 of 30 and 15 of 20; figures equal to the record. Its own --out left the partition's default report folder stale for the top's levels check
   * - top_whole10 (whole sign-off with --record; layout top_run33)
     - monal_pe
     - GDS
     - +0.319
     - 0
     - +0.108
     - n/a
     - 0, main rules
     - SIGNOFF FAIL in levels alone (the partition's report in its default folder predates the RTL change); 29 passed, figures recorded: 266.71 mW, synth cells 39,998, mutants 26 of 30 and 16 of 20 (survivor 107, now caught by 54ae89d)
   * - own_checks30 (flat timing, boundary, supplies, utilization, scan shift, X after reset, BIST, hand-off, ir_sum, layout delays; part_run25, top_run33)
     - both
     - GDS
     - +0.126 (func and srch_off slow, flat)
     - 0
     - +0.101 (fast, flat)
     - n/a
     - n/a
     - every check PASS (BOUNDARY +0.002 ns, HANDOFF 28, utilization 67.3% and 54.9%, IR sum on top_whole10 and part_whole8) but sdf_bist_fast, FAIL on two setup checks of read-pointer registers held in reset (runs/own_checks.rst)
   * - power8 (power-cycle runs of the release 1.4 netlists, seeds 1 to 3, side by side)
     - both
     - gate-level
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power and power_search PASS from every seed
   * - sdfprobe (the fast BIST run with the layout's delays again, with a monitor on the pixel FIFO's read-side reset net; not committed)
     - monal_pe
     - gate-level
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the reset net is low from 898,764.622 to 898,997.514 ns, across the clock edge of the two failing setup checks; BENCH PASS
   * - part_release5 (release sign-off in the default folder; layout part_run25, bench of 54ae89d)
     - search_partition
     - GDS
     - +1.398
     - 0
     - +0.146
     - n/a
     - 0
     - SIGNOFF PASS, 30 passed, record 17 of 17; release 1.4
   * - ci6 (.ci/run from a clean clone of 54ae89d, 19:19 to 19:39, beside the partition's release run)
     - both
     - GDS
     - passed
     - 0
     - passed
     - n/a
     - 0
     - exit 0 in 19 minutes; mutants at the top 26 of 30 and 17 of 20
   * - top_release5 (release sign-off in the default folder; layout top_run33, bench of 54ae89d)
     - monal_pe
     - GDS
     - +0.319
     - 0
     - +0.108
     - n/a
     - 0, main rules
     - SIGNOFF PASS, 31 passed, record 18 of 18, levels on part_release5, mutants 26 of 30 and 17 of 20; release 1.4
   * - ci7 (.ci/run from a clean clone of 5c04425, 20:20 to 20:39)
     - both
     - GDS
     - passed
     - 0
     - passed
     - n/a
     - 0
     - exit 0 in 18 minutes
   * - part_run26 (the partition rebuilt from the committed files of aa06d51 on a new machine)
     - search_partition
     - GDS
     - +1.218 (func slow, ECO check)
     - 0
     - +0.118 (fast, ECO check)
     - 209 over derated capacity
     - 0 (router)
     - equal to part_run25 in every figure
   * - top_run33r (release 1.4's top rebuilt from aa06d51, for the TopMetal2 spacing; not kept)
     - monal_pe
     - GDS
     - +0.126 (func and srch_off slow, ECO check)
     - 0
     - +0.101 (fast, ECO check)
     - 9,113 over derated capacity on 5,597 edges
     - 0 (router); 78 TM2.bR markers (own deck)
     - equal to top_run33; TM2.bR broken by the ring rows, the comb finger pairs and the band stripe pairs (runs/tm2_spacing.rst)
   * - top_run34 (TopMetal2 ring rows 8 um at 5 um, fingers 7 um and stripes 9 um apart; on part_run26's views)
     - monal_pe
     - GDS
     - +0.127 (func and srch_off slow, ECO check)
     - 0
     - +0.101 (fast, ECO check)
     - 9,113 over derated capacity on 5,597 edges
     - 0 (router); 0 TM2.bR markers
     - overflow and flow slacks as top_run33, 49,615 placed cells (49,619 in top_run33); the layout of this state
   * - part_whole9 (whole sign-off in the default folder, working build; layout part_run26)
     - search_partition
     - GDS
     - +1.398
     - 0
     - +0.146
     - n/a
     - 0
     - SIGNOFF PASS, 30 passed; 50.997 mW
   * - top_drc2 (sign-off --only drc on top_run34, after part_whole9)
     - monal_pe
     - GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0, main rules and own TM2.bR deck
     - drc PASS: own/tm2_wide_space, 590 kit rules with no marker (top_drc1, before part_whole9, stopped at the partition's missing report)
   * - sdfprobe2 (the runs with the layout's delays on top_run34 with the clear probe, working build)
     - both
     - gate-level
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - partition scan fast and slow PASS; top BIST fast PASS, its three violations accepted (two held-in-clear, one scan-enable-low), 42 min against 9.8 min without the probe; then sdf_work1: top scan fast and slow, partition scan fast and slow and top BIST slow PASS
   * - own_checks31 (own checks on top_run34 and part_run26, working build; ir folders of signoff_clean2)
     - both
     - GDS
     - +0.127 (func and srch_off slow, flat)
     - 0
     - +0.101 (fast, flat)
     - n/a
     - 0 TM2.bR markers
     - every check PASS (BOUNDARY +0.002 ns, HANDOFF 28, utilization 67.3% and 54.9%, IR SUM, WIDE SPACE)
   * - part_release6 (release sign-off in the default folder, working build; layout part_run26)
     - search_partition
     - GDS
     - +1.398
     - 0
     - +0.146
     - n/a
     - 0
     - SIGNOFF PASS, 30 passed, record 17 of 17
   * - top_release6 (release sign-off in the default folder, working build; layout top_run34)
     - monal_pe
     - GDS
     - +0.316
     - 0
     - +0.108
     - n/a
     - 0, main rules and own TM2.bR deck
     - SIGNOFF PASS, 31 passed, record 18 of 18, levels on part_release6, mutants 26 of 30 and 17 of 20; bench 142 s beside other runs
   * - signoff_clean2 (make signoff NUM_CORES=4 in a fresh clone of 6e2b072; whole runs part_whole10 and top_whole11 inside)
     - both
     - GDS
     - +1.398 / +0.316
     - 0
     - +0.146 / +0.108
     - 9,113 (top, as top_run34)
     - 0, main rules and own TM2.bR deck
     - exit 0 in 3 h 57 min (17:09:55 to 21:07:15): both levels SIGNOFF PASS (top 266.71 mW, mutants 26 of 30 and 17 of 20), six power-cycle runs PASS, every SDF run PASS, every own check PASS
   * - ci8 (.ci/run from a clean clone of 093e944, 21:12 to 21:39)
     - both
     - GDS
     - passed
     - 0
     - passed
     - n/a
     - 0
     - exit 0 in 26 minutes, WIDE SPACE PASS among the own checks

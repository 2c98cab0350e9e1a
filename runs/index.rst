Runs
====

Every figure below names its run, and each run that decided something has a record beside this table.
Slack is in ps at the slow corner, hold at the fast corner, and area in um2 as each run reported it: standard cells alone after synthesis and placement repair, cells and macros where it says so.
Figures that include a macro rest on the typical-only fakeram views and are estimates.
The attempts on each target that sign-off still misses are gathered in closure_attempts.rst.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - S1
     - 87323cb
     - synthesis
     - -191.8 (ideal)
     - -235,950
     - -10.3
     - not run
     - not run
     - 11,797
     - s1_first_synthesis.rst
   * - P1
     - 4f3ea2c
     - detailed placement
     - -4,122.5
     - -35,297,169
     - not run
     - not run
     - not run
     - not read
     - p1_first_placement.rst
   * - P2
     - 3e59285
     - detailed placement
     - -808.8
     - -3,346,142
     - not run
     - not run
     - not run
     - 16,035
     - p1_first_placement.rst
   * - P3
     - 90eff4b
     - detailed placement
     - -371.8
     - -447,796
     - not run
     - not run
     - not run
     - not read
     - p3_command_copies_and_tag_move.rst
   * - P4
     - b740566 (RTL 90eff4b)
     - detailed placement
     - -63.5
     - -4,822
     - not run
     - not run
     - not run
     - 47,426 with macros
     - p4_setup_repair.rst
   * - P5
     - 2cb7a55
     - detailed placement
     - -56.4
     - -19,973
     - not run
     - not run
     - not run
     - 47,900 with macros
     - p5_registered_fill_write.rst
   * - B1
     - 43b4696 (placement of P2)
     - global route
     - -445
     - -2,243,000
     - -151
     - 0
     - not run
     - not read
     - b1_trial_clock_tree_and_global_route.rst
   * - P6a
     - aee7e3c
     - detailed placement
     - -38.9
     - -3,122
     - not run
     - not run
     - not run
     - not read
     - p6_registered_decisions.rst
   * - P6b
     - 006c913
     - detailed placement
     - -31.2
     - -528
     - not run
     - not run
     - not run
     - not read
     - p6_registered_decisions.rst
   * - P6c
     - 29a2cc0
     - detailed placement
     - -12.0
     - -215
     - not run
     - not run
     - not run
     - not read
     - p6_registered_decisions.rst
   * - P6
     - 708c445
     - detailed placement
     - -27.9
     - -510
     - not run
     - not run
     - not run
     - 47,912 with macros
     - p6_registered_decisions.rst
   * - P7a
     - 7d91532, 2 threads
     - detailed placement
     - -14.8
     - -273
     - not run
     - not run
     - not run
     - not read
     - b2_first_full_pass.rst
   * - P7
     - 7d91532, 8 threads
     - detailed placement
     - -29.0
     - -362
     - not run
     - not run
     - not run
     - 47,912 with macros
     - b2_first_full_pass.rst
   * - B2 tree
     - e3f003c (placement of P7)
     - clock tree and repair
     - -91.7
     - -8,181
     - -3.6
     - not run
     - not run
     - 49,388 with macros
     - b2_first_full_pass.rst
   * - B2 route
     - e3f003c (placement of P7)
     - global route and repair
     - -231.9
     - -144,924
     - -15.5
     - 0
     - not run
     - 49,652 with macros
     - b2_first_full_pass.rst
   * - P8
     - 101dd98, 12 threads
     - detailed placement
     - -62.9
     - -23,911
     - not run
     - not run
     - not run
     - not read
     - b3_port_ready_at_data.rst
   * - B3 tree
     - 82b82c2 (placement of P8)
     - clock tree and repair
     - -186.1
     - -250,625
     - -2.3
     - not run
     - not run
     - not read
     - b3_port_ready_at_data.rst
   * - P9
     - 7c0ede5, 10 threads
     - detailed placement
     - -14.8
     - -273
     - not run
     - not run
     - not run
     - not read
     - b3_port_ready_at_data.rst
   * - B4 tree
     - 7c0ede5 (placement of P9)
     - clock tree and repair
     - -108.2
     - -6,939
     - +3.3
     - not run
     - not run
     - not read
     - b3_port_ready_at_data.rst
   * - B4 route
     - 7c0ede5 (tree of B4)
     - global route, before its repairs
     - -172.6
     - -147,660
     - -111.7
     - 0
     - not run
     - not read
     - b4_routed.rst
   * - B4
     - e0fb79e (routing of 566cbff)
     - detailed route, fill, GDS, whole sign-off run
     - -232.9
     - -178,500
     - -84.4
     - 0
     - 0 (router, drc deck)
     - 18,589 (cells, sign-off)
     - b4_routed.rst
   * - E1
     - e68c2dd (routed design of B4)
     - post-route ECO repairs, before their routing
     - -87.5 (global-route estimate on changed nets)
     - -3,500
     - -47.5
     - not run
     - not run
     - not read
     - e1_post_route_eco.rst
   * - N1
     - 95f2d56 (netlist of B4)
     - latency and workload runs on the routed netlist, slow-corner delays
     - misses at 0.943 ns, passes at 1.25 ns
     - not read
     - not run
     - not run
     - not run
     - not read
     - b4_netlist_latency.rst
   * - N2
     - 86fdb4d (netlist of B4)
     - latency and workload runs on the routed netlist, slow-corner delays, outputs sampled at the end of the output budget
     - misses at 0.943 and 1.0 ns, passes at 1.1 ns
     - not read
     - not run
     - not run
     - not run
     - not read
     - b4_netlist_latency.rst
   * - S2
     - f0a5a7b
     - synthesis, each unit and the block
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 13,043
     - s2_cell_count.rst
   * - C1
     - 9d3082d (RTL 0b435f0)
     - detailed placement; tree built, balance stopped
     - -8.1 (placed)
     - -87
     - not run
     - not run
     - not run
     - not read
     - c2_tree_on_global_route.rst
   * - C2
     - f86f365 (RTL 0b435f0, grid 5a85ed4)
     - global route, before its repairs
     - -341.2
     - -122,555
     - -172.8
     - 0
     - not run
     - not read
     - c2_tree_on_global_route.rst
   * - D1
     - 6870e8f (RTL 0b435f0, placement of C2)
     - final database and GDS, without the ECO stage
     - -89.1 (final report; -60.6 at global route)
     - -17,394
     - -38.5 (final report)
     - 0
     - 0 after detailed routing
     - 49,452 with macros (global route)
     - d1_split_gates.rst
   * - T1
     - 06c3c6d (trees on C2's placement)
     - tree stage only, six variants
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not reported
     - e2_e3_post_route_eco.rst
   * - T2
     - da36a40 with copies of 16 registers without trees and 60 um buffers (not on main)
     - tree stage through the balance
     - -86.9 (after the repair at placement parasitics)
     - -1,472
     - 1.2 (same)
     - not run
     - not run
     - not reported
     - e2_e3_post_route_eco.rst
   * - E2
     - 06c3c6d (D1's routed design)
     - ECO repairs; detailed route killed for memory
     - -40.5 (after repair, extracted and estimated)
     - -203
     - 5.0 (after repair)
     - not reported
     - not reached
     - not reported
     - e2_e3_post_route_eco.rst
   * - E3
     - 36f9a14 (D1's routed design)
     - ECO repairs; detailed route stopped in its third pass (DRT-1231)
     - -60.0 (after repair); -46.5 on global route
     - -605
     - 5.0 (after repair)
     - not reported
     - 4,544 after the second pass
     - not reported
     - e2_e3_post_route_eco.rst
   * - E3b
     - d3d3fd9 (E3's repaired database)
     - ECO route with the retry; stopped by hand in its first pass, which repeated E3's
     - not measured
     - not measured
     - not measured
     - not reported
     - 14,884 at 80% of the first pass, as in E3
     - not reported
     - e2_e3_post_route_eco.rst
   * - E4
     - ea4d5af (E3's repaired database)
     - ECO route with one net's wires destroyed first; stopped again in its third pass (DRT-1231 on another pin), retried, and lost with the machine during the retry's third pass
     - not measured
     - not measured
     - not measured
     - not reported
     - 4,550 after the second pass; 8,998 after the retry's second
     - not reported
     - e2_e3_post_route_eco.rst
   * - R1
     - bf3ea87 (RTL 0b435f0, a clean build folder)
     - global route with repairs; detailed route stopped at its start in favour of R2
     - -121.9 (global route, after repair)
     - -4,613
     - 1.6
     - 0
     - not reached
     - 49,561 with macros (global route)
     - r1_r2_leaf_buffers.rst
   * - R2
     - 4e5fa14 (R1's placement, leaf buffers moved)
     - final database, GDS, views and sign-off (SIGNOFF OPEN, 25 passed), without the ECO stage
     - -85.3 (final report and sign-off; -56.1 at global route)
     - -21,558
     - -16.6 (final report); -17.0 (sign-off)
     - 0
     - 0 after detailed routing
     - 49,464 with macros (global route)
     - r1_r2_leaf_buffers.rst
   * - E5
     - 58bd433 (R2's routed database)
     - ECO repairs; stopped in the setup repair by GRT-0228 in the resizer's incremental global route
     - -48.6 (setup repair's last line)
     - -1,757
     - -21.2 (after the stretch step)
     - GRT-0228 on one edge
     - not reached
     - not reported
     - e2_e3_post_route_eco.rst
   * - G1
     - 8fa99f1 with the estimate's M2 to M7 capacitance raised by 15% (not on main; R2's tree)
     - global route; stopped in its hold repair for memory
     - -88.4 (setup repair's last line, raised estimate)
     - -3,853
     - -31.1 (hold repair's last line)
     - not reached
     - not reached
     - not reported
     - g1_estimate_correlation.rst
   * - V1
     - 8fa99f1 (a clean clone, an empty build folder), release 1.0
     - final database, GDS, views, netlist latency and sign-off (SIGNOFF OPEN, 25 passed), without the ECO stage
     - -132.0 (final report and sign-off; -69.8 at global route)
     - -29,638
     - -18.9
     - 0
     - 0 after detailed routing
     - 49,469 with macros (global route)
     - v1_release.rst
   * - Y1
     - 2bbc99c to dc29be7 (synthesis only, RTL of 0b435f0)
     - synthesis, run three or four times in each of seven variants of the script
     - not timed
     - not timed
     - not timed
     - not reached
     - not reached
     - 98,671 cells (old script), 99,195 (dc29be7, the same in four of four runs)
     - y1_k1_k2_repeatable_synthesis_and_repairs.rst
   * - Y2
     - 587f03c and the script after it (synthesis only)
     - synthesis, 14 runs in build folders of 19 to 38 characters
     - not timed
     - not timed
     - not timed
     - not reached
     - not reached
     - 98,950 cells in every run; 587f03c: one netlist for each path length; after: one netlist in six of six
     - y1_k1_k2_repeatable_synthesis_and_repairs.rst
   * - Y3
     - cf8a40a with the scripts of 7c81632 (synthesis only)
     - synthesis, five runs of byte-identical inputs on one machine
     - not timed
     - not timed
     - not timed
     - not reached
     - not reached
     - 98,423 cells in every run; three different netlists (two on 24 December, one in the four runs of 25 December)
     - y3_synthesis_repeat.rst
   * - K1
     - 8fa99f1 with the tie cells of c5d6283 and margins at global route (not on main), from V1's stitched database
     - global route; stopped in ``repair_design`` at global route after 40 minutes
     - -207.2 (global route, before the repairs)
     - -131,562
     - -47.4 at FF (before the repairs)
     - not reached
     - not reached
     - not reported
     - y1_k1_k2_repeatable_synthesis_and_repairs.rst
   * - K2
     - RTL of 9a21e00, flow of c5d6283 with a 25 ps setup margin at global route (not on main)
     - global route; stopped in its hold repair, once its setup repair had ended
     - -49.2 (setup repair's last line)
     - -580
     - not reported at the setup repair's end
     - none
     - not reached
     - not reported
     - y1_k1_k2_repeatable_synthesis_and_repairs.rst
   * - K3
     - c7d69d8 (main's flow), K2's tree database
     - global route with repairs
     - -49.2
     - -495
     - +6.7 at SS, -6.1 at FF
     - none
     - not reached
     - 49,150 with macros (global route)
     - y1_k1_k2_repeatable_synthesis_and_repairs.rst
   * - K4
     - 21606f4 (main's flow with the slew margin at global route), K2's tree database
     - final database and GDS, without sign-off
     - -39.2 (final report; -49.9 at global route)
     - -3,548
     - -8.4
     - none
     - 0 after detailed routing
     - 49,190 with macros (global route)
     - y1_k1_k2_repeatable_synthesis_and_repairs.rst
   * - V2
     - cef9711 (release build attempt, clean clone, 11 threads)
     - sign-off; SIGNOFF FAIL on the final netlist (two output ports with two drivers), not a release
     - -50.4 (sign-off; -26.4 at global route)
     - -3,952
     - -9.0 (-5.3 at SS)
     - none
     - 0 after detailed routing
     - 121,338 placed cells
     - v2_release_attempt.rst
   * - V3
     - f257ad0 (release 1.1 build, clean clone, 11 threads)
     - sign-off; SIGNOFF OPEN (25 passed; slack, clocks, electrical open)
     - -50.4 (sign-off; -26.4 at global route)
     - -3,952
     - -9.0 (-5.3 at SS)
     - none
     - 0 after detailed routing
     - 121,338 placed cells
     - v3_release.rst
   * - W1
     - 02a855e (main's flow rebuilt on the replacement machine, 11 threads)
     - global route with repairs; placement differs from V3's
     - -29.4 (global route)
     - -211
     - +0.2 (1,633 hold buffers)
     - none
     - not run
     - not read
     - w1_w2_leaf_balance.rst
   * - W2
     - 4f603f7 (the leaf balance), W1's repaired tree, 8 threads
     - global route with repairs
     - -65.6 (global route; register paths -1.9, outputs -7.2)
     - -364
     - +2.9 (1,653 hold buffers)
     - none
     - not run
     - not read
     - w1_w2_leaf_balance.rst
   * - V4
     - 4f603f7 (the leaf balance; clean clone, 11 threads)
     - sign-off; SIGNOFF FAIL only on the stale electrical pending row (25 passed; slack, clocks open), not a release
     - -50.4 (sign-off; 233 endpoints; -65.6 at global route)
     - -2,796
     - -10.9 (TT and SS met)
     - none
     - 0 after detailed routing
     - 121,347 placed cells
     - v4_pass.rst
   * - E6
     - 8d9a5a1 and later (threshold swap ECO stage), V4's routed database
     - ECO stage, fill and final database; not signed off
     - -40.9 (final report)
     - -97
     - -44.8 (-10.1 at SS)
     - none
     - unchanged wires
     - 121,347 placed cells
     - v4_pass.rst
   * - M1
     - cf8a40a, ``MISS_ENTRIES`` 4 to 8, bench ``test=workload``
     - RTL simulation
     - not run
     - not run
     - not run
     - not run
     - not run
     - 2.67 to 4.00 lines a cycle
     - m1_miss_table_size.rst
   * - V5
     - cf8a40a (the RTL mends; clean clone), tree stage of 7c81632, 11 threads; sign-off and own steps at 079c4ac (release 1.2)
     - sign-off, SIGNOFF OPEN
     - -41.0 (sign-off and final report; -5.9 at global route)
     - -3,757
     - -7.7 (1,036 hold buffers)
     - none
     - 0 after detailed routing (5 h 37 min)
     - 98,423 synthesised cells; 120,002 placed cells
     - v5_release_build.rst
   * - T1
     - 3824933 and a415e97, each also with ``lock_fill_written`` changed (copies outside the repository)
     - RTL simulation, sign-off's bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - bench 16 of 16 as committed; with ``write_slot || out_lock`` both new tests fail on all six clusters, with ``out_lock`` alone ``test=lock_fill_unwritten`` does, and the eleven other runs pass
     - t1_lock_fill_written_mutant.rst

Attempts on the open sign-off targets
=====================================

Pass R2's sign-off (RTL of 0b435f0, flow of 4e5fa14, routed without the ECO stage) leaves eight targets of the block open, and the release build V1 of the same RTL and flow leaves the same eight (runs/v1_release.rst).
Since then the bus layers and the cell count have been closed by the plan and the specification, as their sections say, so six remain open.
Runs K1 to K3 judged further changes at global route only, and K4 was routed and put through ``make signoff`` as a development pass (runs/y1_k1_k2_repeatable_synthesis_and_repairs.rst).
V2, the release build of cef9711, routed and reached sign-off but failed it on a netlist fault and is not a release (runs/v2_release_attempt.rst); its figures are given beside K4's where they differ.
The best figures below are K4's, R2's or D1's, as named; K4 is a development pass of main's flow, not a release. V1 is better than R2 on outputs (-14.1 ps), port-register skew (64.5 ps) and the clock tree budgets (136.6 and 625.1 ps), and worse on setup (-132.0 ps) and slew.
For each of them this record gives the bar, the best figure and every attempt that a run record in this folder describes, with its cause, what it gave and the record that holds the detail.

An attempt is a change that was run for a reason that a record states.
Runs that only measured are named in the text and get no row.
The post-route ECO runs E1 to E5 repaired routed designs, and none of them finished a route, so none gave a routed result.
Their figures are the stage's log lines before routing, with the changed nets timed on the global router's estimate.
Where a record gives no figure, the table says "not measured".

Setup slack is in ps at the slow corner (SS, 0.63 V, 100 C, with OCV), and hold slack at the corner named.
Sign-off figures come from ``signoff run`` in ``make signoff`` on the routed design with extracted parasitics.
Setup and hold figures over the whole design include paths at the SRAM macros, which are timed on the typical-only fakeram abstracts, so they are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - bar
     - best figure
     - attempts recorded
   * - setup at SS, outputs included
     - slack of 0 or more at 943 ps with 28 ps of setup uncertainty
     - -39.2 ps over 299 endpoints, outputs -15.9 ps over 14 (K4, development sign-off, estimates)
     - 22, of which B4, D1, R2 and K4 reached sign-off
   * - hold at FF, TT and SS
     - met at every corner
     - -8.4 ps at FF, -0.5 ps at TT, met at SS (K4, development sign-off, estimates)
     - 12, of which B4, D1 and R2 reached sign-off; K4 measured it with no change aimed at it
   * - port-register skew of ``clk``
     - 47.2 ps from the port registers' mean arrival
     - 38.0 ps (V2) and 41.8 ps (K4), none over, with no change aimed at it; neither is a release; R2 read 84.8 ps, D1 67.8 ps
     - 6
   * - clock slew at TT
     - 60 ps
     - 14 pins over, worst 112.4 ps (R2, sign-off); K4 14 pins, worst 125.5 ps
     - 4
   * - signal slew at SS
     - 0.32 ns
     - 3 pins over, worst 0.345 ns (K4, development sign-off)
     - four distinct changes (D1, the ECO repair of E1 to E5, K1's tie cells and K4's margins), of which D1's and K4's (with the tie cells) were routed
   * - clock tree budgets
     - spread 94.3 ps, insertion 565.8 ps at SS
     - 91.7 and 560.6 ps (K4, extracted, development pass, within both); R2 read 175.4 and 637.9 ps, D1 145.5 and 615.6 ps
     - 9
   * - bus nets on their planned layers
     - no bus net more than 20 um off its bus's layers, and no stretch over 100 um
     - V1 under the plan of 50cc97d: no net off its layers, one bank read stretch of 103.2 um
     - layers closed by the plan's return row (50cc97d); two changes on the stretch limit (E3 and E5, K1), neither measured by the check
   * - cell count
     - about 49,000 (requirements), about 99,000 synthesised and 125,000 placed (specification)
     - 123,077 placed (R2, sign-off), 98,649 synthesised (S2)
     - two, both in S1; closed by the specification's corrected plan (S2), and sign-off's size check passes

Setup at the slow corner
------------------------

The core clock is 943 ps at SS with 28 ps of setup uncertainty, and the cluster ports have 400 ps of input delay and 450 ps of output delay.
Slack must be 0 or more.

R2's sign-off reads -85.3 ps over 1,093 of 44,862 endpoints (-21.5 ns in all), worst from ``u_fetch5.out_valid_reg`` to ``u_fetch5.u_way1.u_macro/we_in``.
That path ends at a fakeram macro, so the figure is an estimate.
The outputs read -30.0 ps over 7 of 1,807 endpoints (``u_fetch3.out_data[171]_reg`` to ``cluster3_rsp_line[171]``).
The first routed figures, B4's, were -232.9 ps and -117.9 ps at the outputs.

.. list-table::
   :header-rows: 1

   * - run
     - change and its cause
     - what it gave
     - record
   * - P2
     - Fanout and wire length limits in placement repair (3e59285). In P1 the repair had buffered the 19,157 loads of ``scan_en`` as one chain of about fifty buffers.
     - Placed WNS -4,122.5 ps (P1) to -808.8 ps (P2). Port out -162.6 ps (P1) to -158.7 ps (P2).
     - p1_first_placement.rst
   * - P3
     - Port decisions worked out ahead of the ready inputs, arbitration decisions registered a cycle ahead, a copy of the command line and op for each fetch unit, and the tag macros moved to the channel mouth (90eff4b). P2's port inputs passed about 22 gate levels after their input delay, and one store control register drove all six fetch units (2,636 failing paths at 6be8e2b).
     - Placed WNS -808.8 ps (P2), -731.9 ps (6be8e2b), -371.8 ps (P3). Port out -158.7 ps (P2) to -22.3 ps (P3).
     - p3_command_copies_and_tag_move.rst
   * - P4
     - Setup repair after design repair at placement (``repair_timing -setup``, b740566), with SLVT allowed in it alone. The flow had no setup repair.
     - Placed WNS -371.8 ps (P3) to -63.5 ps (P4), TNS -447,796 ps to -4,822 ps, failing endpoints 4,183 to 377. The repair reached -27.0 ps and legalisation took back 36 ps.
     - p4_setup_repair.rst
   * - P5
     - The output register's line compare and pseudo-LRU bit registered for both tag-word candidates, a command line copy in each unit and the command owner registered (2cb7a55). P4's worst paths ran through these decisions.
     - Placed WNS -63.5 ps (P4) to -56.4 ps (P5), TNS -4,822 ps to -19,973 ps, failing endpoints 377 to 1,085.
     - p5_registered_fill_write.rst
   * - P6a to P6c
     - Decisions registered at their source, one failing family at a time (aee7e3c, 006c913, 29a2cc0), each new register with an assertion against the value it replaces. P5's worst families were the command line copy into the miss table, the entries into the ``rsp_line`` selects and the coalescer's station heads.
     - Placed WNS -56.4 ps (P5), -38.9 ps (P6a), -31.2 ps (P6b), -12.0 ps (P6c), inside the placement bound of -47 ps. The repeat at 708c445 gave -27.9 ps (P6), which is the spread between repair runs.
     - p6_registered_decisions.rst
   * - B2 route
     - Clocks made propagated before each stage's estimate (e3f003c), macro branches tapped five levels up, and the gates released for the repair after global route. B2's first tree read -46.6 ps after repair and -320.3 ps at global route, since every stage after the tree had timed clock nets without wires.
     - -91.7 ps after the tree's repairs and -231.9 ps after the repairs at global route (TNS -144,924 ps). HB4 hold cells of 113 to 119 ps at SS on paths with little setup slack made the loss. Detailed routing was stopped in its second pass, so there is no sign-off figure.
     - b2_first_full_pass.rst
   * - B2 tree
     - Trial: every clock gate with more than 24 registers copied (599 copies of 104 gates) and legalised beside its registers. A gate's enable loses 150 to 215 ps to the gate's early clock.
     - -556 ps after the tree, and the repair made no progress in 15 minutes. Stopped, not measured further.
     - b2_first_full_pass.rst
   * - B3 tree
     - ``rsp_ready`` and ``wake_ready`` moved from the reply and output gates' enables to a select at their flops' data (101dd98), 5,381 more cells. B2's worst path after every repair was the reply gate's enable from ``rsp_ready``.
     - Placement -29.0 ps (P7) to -62.9 ps (P8). After the tree's repairs -91.7 ps (B2 tree) to -186.1 ps (B3 tree), with the worst paths moved to the miss-table gate enables. Worse at every stage and taken back (ea2336b).
     - b3_port_ready_at_data.rst
   * - B4
     - Hold repaired with plain buffers after global route (8026027), because B2's HB4 cells cost setup.
     - The setup repair at global route ended at -114.6 ps (1,626 endpoints), against -231.9 ps (B2 route). The hold repair was stopped to fit the session and detailed routing took the unrepaired global route, so sign-off read -232.9 ps (3,207 of 44,278 endpoints) and -117.9 ps at the outputs (201 of 1,807). The tree, balanced on placement parasitics, had come apart at global route.
     - b4_routed.rst
   * - E1
     - ECO stage on B4's routed design: extraction, ``repair_design``, setup and hold repair on the extracted wires, then the changed nets routed again. B4 carried no repair at global route.
     - -232.9 ps (B4) to -201.4 ps after ``repair_design`` and -87.5 ps after setup repair (TNS -183.4 ns to -2.9 ns). Routing was stopped in its first pass in both runs, so there is no routed result.
     - e1_post_route_eco.rst
   * - C2
     - Tree balanced on a global route (f86f365), a tree buffer beside each clock port pin, and a power grid for the tag macros (5a85ed4). B4's branches came apart once routed (spread 87 ps placed, 210 ps extracted), and u_fetch4's late output gate set the worst paths.
     - At global route before its repairs -341.2 ps (C2) against -172.6 ps (B4 route), and -131.0 ps over 15 endpoints after setup repair, worst the reply gate's enable from ``rsp_ready``. Not routed.
     - c2_tree_on_global_route.rst
   * - D1
     - Every gate over 48 registers split into copies that clock about 43 registers lying together (49 gates, 269 copies), every gate an ICGx4, and the balance moved after the repair on placement parasitics. C2's misses after repair were gate enables from late port inputs, with the gate clocked up to 373 ps before its registers.
     - -60.6 ps after the repairs at global route (C2: -131.0 ps). Sign-off -89.1 ps over 881 endpoints and -59.4 ps at the outputs (22), against -232.9 ps and -117.9 ps (B4).
     - d1_split_gates.rst
   * - E2
     - ECO stage of 06c3c6d on D1's routed design, with the repairs and detailed routing in one session.
     - -89.1 ps (D1) to -40.5 ps after setup repair (TNS -17.4 ns to -0.20 ns, 13 endpoints), worst the enable of ``u_fetch1.u_gate_skid.u_icg_part5``. The router was killed for memory (49.0 GB) ten minutes into its first pass, so there is no routed result.
     - e2_e3_post_route_eco.rst
   * - E3
     - The ECO stage split into two make stages, the route in a separate session at 8 threads, and a stretch step for the bus plan. E2's router had run out of memory in the repairs' session.
     - -60.0 ps after setup repair, and -46.5 ps with every net on its global route. The stretch step cost the ``wake_ready`` enables about 20 ps against E2. The route stopped in its third pass with DRT-1231 on ``u_fetch6.skid_line[244]_reg/SI``, so there is no routed result.
     - e2_e3_post_route_eco.rst
   * - E3b
     - E3's repaired database routed again with the route stage of d3d3fd9, which retries after DRT-1231.
     - The first pass repeated E3's counts, and the run was stopped at 80% of that pass. Not measured, no routed result.
     - e2_e3_post_route_eco.rst
   * - E4
     - E3's repaired database routed after the wires of the net that stopped E3 were destroyed (``ECO_ROUTE_PRE_RIP``, ea4d5af).
     - Stopped in its third pass with DRT-1231 on ``u_fetch5.g_entry[4].mask[11]_reg/SE``. The retry routed from the first pass again and was lost with the build machine in the retry's third pass. Not measured, no routed result.
     - e2_e3_post_route_eco.rst
   * - R2
     - Every register leaf buffer more than 10 um (``LEAF_MOVE_DISTANCE``) from the middle of its registers moved to that middle (4e5fa14). The cause was D1's hold and clock slew misses, and setup moved with them.
     - -56.1 ps after the repairs at global route, against -121.9 ps (R1) and -60.6 ps (D1). Sign-off -85.3 ps over 1,093 endpoints and -30.0 ps at the outputs (7), against -89.1 ps and -59.4 ps (D1).
     - r1_r2_leaf_buffers.rst
   * - E5
     - ECO repairs of 58bd433 on R2's routed design, to see where the repairs stand on the new tree before a route is tried.
     - -85.3 ps (R2) to -48.6 ps (TNS -1.76 ns) after 650 iterations of setup repair, worst the enable of ``u_fetch3.u_gate_skid.u_icg``. GRT-0228 in the resizer's incremental global route then stopped the stage, so there is no repaired database and no routed result.
     - e2_e3_post_route_eco.rst
   * - G1
     - The global-route stage on R2's tree with the estimate's capacitance on M2 to M7 raised by 15%. On R2's routed netlist, 856 of the 1,016 failing endpoints among the 3,000 worst passed on the global-route estimate, because long nets carried 15% more capacitance once routed.
     - Before the repairs -328.1 ps (R2: -313.7 ps), after setup repair -88.4 ps over 275 endpoints on the raised estimate (R2: -55.4 ps over 340 on the platform's). The hold repair inserted 1,608 buffers without ending and was stopped for memory. Not routed.
     - g1_estimate_correlation.rst
   * - K3
     - The core reset's second flop copied for each of the nine units that it resets (9a21e00), with the repeatable synthesis and the tie cells. In V1's sign-off 219 of the 1,414 failing endpoints, the worst among them, started at the single reset flop.
     - At global route after the repairs -49.2 ps, TNS -495.0 ps, against -69.8 ps and -2,241.9 ps (V1); after the repair on the tree -103.1 ps against -115.4 ps. Not routed.
     - y1_k1_k2_repeatable_synthesis_and_repairs.rst
   * - K2
     - K3 with the setup repair at global route working to a 25 ps margin, for the 856 of 1,016 endpoints that G1 found passing on the estimate.
     - The setup repair ended at -49.2 ps over 51 endpoints (TNS -580.2 ps), against K3's -49.3 ps over 12 (TNS -420.5 ps). Not kept, not routed.
     - y1_k1_k2_repeatable_synthesis_and_repairs.rst

   * - K4
     - K3's tree through the global route stage with the 20% slew and capacitance margins of 21606f4, routed at 11 threads and put through ``make signoff`` as a development pass (RTL of 9a21e00 with the reset copies and the tie cells).
     - Sign-off -39.2 ps over 299 of 44,875 endpoints (TNS -3.4 ns; worst ``u_coalescer.station_line[2][37]_reg`` to ``u_coalescer.head_same[5][2]_reg``), outputs -15.9 ps over 14, against -132.0 ps over 1,400 and -14.1 ps over 14 (V1). Routing gained about 10 ps on the global route's -49.9 ps. Its crossings check failed on the reset copies, which 9ff1cda rebuilt as a third level.
     - y1_k1_k2_repeatable_synthesis_and_repairs.rst
   * - V3
     - The release build of f257ad0 (release 1.1), V2's design with its netlist fault mended; no change aimed at setup.
     - Sign-off -50.4 ps over 321 endpoints, outputs -39.3 ps (5), as V2.
     - v3_release.rst
   * - U1
     - One tree buffer in front of each register leaf that captures failing paths, where its launched paths, hold, the latest arrival and the port-register bar leave room (a probe on V2's repaired global-route database). Every failing register path is launched later than captured.
     - 15 of 47 such leaves qualified; routed again -112.0 ps against -75.0 ps before the buffers on the same fresh route. Not kept.
     - v3_release.rst
   * - U2
     - The builder's ``-sink_clustering_levels 2``, for the tree's last level, which drives up to 22 leaves.
     - The tree database was byte for byte the flow's: the builder does not use the option in this mode. Stopped.
     - v3_release.rst
   * - U3
     - Each last-level tree buffer with more than 8 leaves cloned on its own input net, one clone per group of 8 leaves that lie together, at the group's middle. On V2's routed design the leaf stage took 38.6 ps (median) from a parent under 10 um away and 52.5 ps from one 30 to 45 um away.
     - After the repairs at global route -77.0 ps, TNS -497 ps, 1,696 hold buffers, against V3's -26.4 ps, -144 ps and 1,115. Not kept, not routed.
     - v3_release.rst
   * - W2
     - Each ungated leaf of ``clk`` brought to the balance's branch target with tree buffers in front of it, timed on the balance stage's global route (4f603f7). On W1's tree the ungated leaves spread from 506 to 565 ps, later the more leaves their parent drives.
     - At global route after the repairs, against W1: register paths -1.9 against -5.5 ps, outputs -7.2 against -25.4 ps, inputs -2.9 against -9.4 ps, the ``wake_ready`` gate enables -68.6 against -29.8 ps from that path's data buffering; 87 tree buffers, 1,653 hold buffers against 1,633. Kept, and routed in V4.
     - w1_w2_leaf_balance.rst
   * - V4
     - W2's leaf balance, routed and signed off (clean clone of 4f603f7).
     - Sign-off -50.4 ps over 233 endpoints (TNS -2.80 ns), against V3's -50.4 ps over 321 (-3.95 ns); worst ``u_coalescer.wr_done_reg`` to ``u_coalescer.ready[1][3]_reg``; outputs -32.2 ps (7). Kept.
     - v4_pass.rst
   * - E6
     - The threshold swap ECO on V4's routed database: cells swapped to faster R, L or SL twins only, which share every wire, so nothing is routed again; hold-critical cells, the tree and the barred families kept.
     - In the final report of its own fill and final stages -40.9 ps, TNS -96.7 ps, against -50.4 ps and -2,894.9 ps; hold broke, -44.8 ps at FF and -10.1 ps at SS (V4: -10.9 ps, met), through swapped flops into the data macros, which the stage's own timing did not show. Not kept (``ECO_STAGE`` stays 0).
     - v4_pass.rst

K4's sign-off paths were read for their cause (its timing reports at SS, function mode).
Of its 313 failing setup endpoints (the 299 registers and 14 outputs), 130 run from one coalescer station line register to another and 74 more start at a station line; the rest are spread over the fetch units' command and tag registers and six cluster outputs.
The five worst paths, all in the coalescer, have data paths of about 870 ps through some twenty gates, and each is launched 75 to 92 ps later than it is captured: the launching registers (``station_line`` bits 35 to 37) sit on leaves under one half of the register tree, one of which (``clkbuf_leaf_325_clk_regs``) takes 72 ps from the level above, where its neighbours take about 40, and the capturing registers sit under the other half.
On those paths the skew alone is twice the miss.
A probe outside the repository (OpenROAD on K4's final database with its extracted SPEF and the flow's constraints, which read the flow's final figures, -39.2 ps and TNS -3,547.9 ps) listed the 315 failing setup paths at SS: 292 run from register to register, and on every one of them the launching register's clock arrives later than the capturing register's by more than the miss (by 37.7 to 107.2 ps, median 70.6 ps); 235 of them lie inside the coalescer.
The same probe on V2's final database (runs/v2_release_attempt.rst; the flow's figures -50.4 ps and TNS -4,014.7 ps) gives the same picture: 314 of its 325 failing paths run from register to register, every one launched later than captured by more than its miss (29.3 to 100.8 ps, median 65.8 ps), 243 of them inside the coalescer.
So the class is a clock arrival fault more than a logic depth fault: K4's clock report (spread 91.7 ps against the budget of 94.3) is within its budget, but the registers that these paths join sit at its two ends.
No change has been run on it yet. The candidates are a balance that also bounds the arrival spread among registers of one unit, and a later capture clock on the coalescer's early leaves.

At R2's global route the setup repair ended at -55.1 ps on an output gate's enable from ``wake_ready``, the class in which D1 measured about 130 ps of port wire and 63 ps of ICGx4 setup time, and routing then cost R2 about 30 ps more on the macro input paths.
The fix named in D1's record is an RTL change that opens the output gate for either outcome and lets a hold select at the register's input take the port's decision (B3 tree tried a change of this kind on both ready inputs before the gates were split, and it was taken back).
A setup repair after the hold repair, limited so as not to break hold, is named in R2's record and has not been tried.

Hold
----

Hold must be met at FF, TT and SS.
R2's sign-off reads -17.0 ps at FF over 151 of 43,834 endpoints (worst ``cluster4_req_thread[3]`` to ``u_fetch4.lookup_thread[3]_reg/D``), -6.9 ps at TT (6 endpoints) and -0.3 ps at SS (1).
D1 met hold at SS and read -38.5 ps at FF and -21.9 ps at TT.

.. list-table::
   :header-rows: 1

   * - run
     - change and its cause
     - what it gave
     - record
   * - B1
     - Hold repair after a trial tree on P2's placement, with a 25 ps margin. About 10,000 endpoints failed at the fast corner, 7,350 scan inputs and 2,664 SRAM write-data pins whose 50 ps hold time comes from the fakeram abstract (an estimate).
     - Stopped with RSZ-0060 after 22,874 hold buffers. -94 ps after the repair (worst path only) and -151 ps at global route.
     - b1_trial_clock_tree_and_global_route.rst
   * - B2 route
     - Clocks made propagated before each stage's estimate (e3f003c). B2's first tree read hold met after repair and -262.5 ps at the fast corner at global route, since the repairs had timed clock nets without wires.
     - -3.6 ps after the tree's repairs, -99.5 ps at global route and -15.5 ps after its repair. The HB4 cells that mended hold cost setup (-231.9 ps).
     - b2_first_full_pass.rst
   * - B4
     - Hold repaired with plain buffers after global route (8026027), since the HB4 cells of B2 cost setup.
     - At FF -110.5 ps when the repair started and -82.0 ps after about 35 minutes, when it was stopped to fit the session. Routed without it, sign-off read -84.4 ps at FF (642 endpoints), -66.9 ps at TT (373) and -40.6 ps at SS (257). The worst path captures behind the late branch of ``u_fetch4.u_gate_out``.
     - b4_routed.rst
   * - E1
     - ECO hold repair with buffers alone on B4's extracted design.
     - FF -84.4 ps (B4) to -47.5 ps and SS -40.6 ps to -12.0 ps. The repair ended with RSZ-0064 at 305 endpoints, TT was not timed, and there is no routed result.
     - e1_post_route_eco.rst
   * - C2
     - Tree balanced on a global route (f86f365), because B4's tree came apart at global route and set its worst hold paths.
     - +7.9 ps at SS and +5.0 ps at FF after the tree's repairs (1,045 hold buffers). At global route before repair -165.2 ps at SS and -172.8 ps at FF, against -111.7 ps at FF (B4 route), and the repair stood at -159 ps when the record was written. Not routed.
     - c2_tree_on_global_route.rst
   * - D1
     - Split clock gates, and the balance judged on the global route that the repairs then use.
     - At global route -51.2 ps at SS and -77.6 ps at FF before repair, +10.0 ps and -29.7 ps after it (109 hold buffers). Sign-off -38.5 ps at FF (80 endpoints), -21.9 ps at TT (5) and met at SS, against -84.4, -66.9 and -40.6 ps (B4).
     - d1_split_gates.rst
   * - E2
     - ECO hold repair on D1's extracted design.
     - -52.5 ps at SS and -49.5 ps at FF (D1, as the stage timed it) to +11.9 ps and +5.0 ps, with no failing hold endpoint before routing. The router was killed for memory, so there is no routed result.
     - e2_e3_post_route_eco.rst
   * - E3
     - The same repairs with the stretch step, and the route in a separate session.
     - +11.9 ps at SS and +5.0 ps at FF after hold repair, and +10.0 ps and -15.9 ps with every net on its global route. The route stopped with DRT-1231, so there is no routed result.
     - e2_e3_post_route_eco.rst
   * - E3b
     - E3's repaired database routed again with the DRT-1231 retry.
     - Stopped in its first pass. Not measured, no routed result.
     - e2_e3_post_route_eco.rst
   * - E4
     - E3's repaired database routed after destroying the wires of the net that stopped E3.
     - Stopped again with DRT-1231, and the retry was lost with the build machine. Not measured, no routed result.
     - e2_e3_post_route_eco.rst
   * - R2
     - Leaf buffers moved to the middle of their registers (4e5fa14). D1's worst hold paths sat behind a leaf buffer 40 to 54 um from all twelve of its registers.
     - At global route before repair -41.4 ps at FF (TNS -6.4 ns) against -67.9 ps (R1, TNS -13.3 ns), and 561 hold buffers against 880 (R1). Sign-off -17.0 ps at FF (151), -6.9 ps at TT (6) and -0.3 ps at SS (1), against -38.5 ps, -21.9 ps and met (D1).
     - r1_r2_leaf_buffers.rst
   * - E5
     - ECO repairs on R2's routed design.
     - After ``repair_design`` -13.1 ps at SS and -21.2 ps at FF, against -0.3 ps and -16.6 ps on R2's extracted design. GRT-0228 stopped the stage in setup repair, before the hold repair ran. No routed result.
     - e2_e3_post_route_eco.rst

   * - V2
     - No change aimed at hold; the release build of cef9711.
     - Sign-off -9.0 ps at FF (16), -6.0 ps at TT (4) and -5.3 ps at SS (2), after 1,115 hold buffers at global route that left -0.3 ps at FF; hold at SS went from +10.7 ps at global route to -5.3 ps once routed (worst ``u_fetch5.out_data[193]_reg`` to a scan input). Not a release.
     - v2_release_attempt.rst
   * - K4
     - No change aimed at hold: K3's tree and its hold repair at global route (1,383 buffers), routed.
     - Sign-off -8.4 ps at FF over 23 endpoints and -0.5 ps at TT over 2, met at SS (+6.3 ps), against -18.9 ps (173), -4.5 ps (1) and met (V1). Worst ``u_fetch4.out_data[160]_reg`` to a scan input of the same unit.
     - y1_k1_k2_repeatable_synthesis_and_repairs.rst

The worst FF path on R2 starts at a cluster input, whose hold margin at the port is the constraints' minimum input delay of 0, and a hold repair late in the flow can cost setup (65 ps in R1).
The records name the ECO stage's hold repair on the extracted design as the fix. It met hold before routing on D1 (E2, E3), but no ECO result has been routed.

Port-register skew
------------------

Every port register of ``clk`` must lie within 47.2 ps of the port registers' mean clock arrival at SS.
R2's sign-off puts 86 of 3,613 port registers over, the worst 84.8 ps from the mean (``u_fetch4.g_line_select[10].fill_shown_reg`` at 600.1 ps against 515.2 ps), with 74.0 ps at TT and 67.3 ps at FF.
D1's sign-off was closer at 67.8 ps with 58 over, but its build folder was not kept.
The first sign-off figure was B4's, 122.8 ps with 381 of 3,617 over, on a tree balanced on placement parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - change and its cause
     - what it gave
     - record
   * - B1
     - Every branch of a trial tree balanced to the latest one. The stock tree builder left 245 ps of spread over the 8,178 registers on cluster port paths.
     - 59 ps at SS and 36 ps at FF. B2 later found that these stages had timed clock nets without wires, so the figure is not comparable.
     - b1_trial_clock_tree_and_global_route.rst
   * - B2 tree
     - Clocks made propagated before every estimate (e3f003c), and the macro branches tapped five levels up and delayed like a gated branch.
     - Clock report on the repaired tree at placement parasitics: port registers at FF spread over 87.6 ps (3,600 registers). No sign-off figure.
     - b2_first_full_pass.rst
   * - C2
     - Tree balanced on a global route (f86f365), with a tree buffer beside the clock port pin. B4's tree came apart once routed.
     - The balance left the branch means between about 640 and 729 ps on its own route, and the stage's route put them at 582.3 to 874.7 ps after the repair had moved cells and cloned a gate. Not routed, port skew not measured.
     - c2_tree_on_global_route.rst
   * - D1
     - Split clock gates, the balance after the repair on placement parasitics, and no gate cloning in setup repair (b0e3d5c).
     - Branch means 516.3 to 625.5 ps at the stage's global route. Sign-off 67.8 ps with 58 of 3,616 over, against 122.8 ps and 381 (B4).
     - d1_split_gates.rst
   * - T2
     - Tree stage through the balance on C2's placement with gate copies of 16 registers that have no tree of their own and 60 um between tree buffers (not on main). T1 had named this tree for the clock classes.
     - Port registers up to 70.0 ps from their mean after the balance at the placement estimate, against 45.9 ps (D1, same estimate). 348 of 1,019 branches stayed late. Not in a pass.
     - e2_e3_post_route_eco.rst
   * - R2
     - Leaf buffers moved to the middle of their registers (4e5fa14), for clock slew and hold.
     - Port registers after the balance at the placement estimate spread over 125.6 ps against 137.0 ps (R1). Sign-off 84.8 ps with 86 over, against 67.8 ps and 58 (D1).
     - r1_r2_leaf_buffers.rst

   * - V2
     - No change aimed at the skew; the release build of cef9711.
     - Sign-off 38.0 ps at SS with none of 3,614 port registers over (32.0 ps at TT, 30.2 ps at FF): the item passed on a second placement. Not a release.
     - v2_release_attempt.rst
   * - K4
     - No change aimed at the skew: the tree of 4e5fa14 on the netlist of 9a21e00, routed.
     - Sign-off 41.8 ps at SS with none of 3,619 port registers over the 47.2 ps bar (33.1 ps at TT, 27.9 ps at FF), against 64.5 ps with 103 over (V1). The item passes on this pass; whether it holds for another placement has not been measured.
     - y1_k1_k2_repeatable_synthesis_and_repairs.rst

The latest port registers on R2 are u_fetch4's ``fill_shown`` flags, about 85 ps after the mean, which R2's record reads as a balance fault.
The balance evens branch means only, on a global-route estimate, and the moved leaves lengthen the wire from the level above. The next step named is a balance that times the moved leaves on their routed length.

Clock slew at TT
----------------

No register clock pin may see more than 60 ps of slew at TT.
R2's sign-off finds 14 of 20,069 pins over, worst 112.4 ps at ``u_fetch4.reply_thread[0]_reg/CLK``.
B4's sign-off found 102 pins over, worst 132.0 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change and its cause
     - what it gave
     - record
   * - C2
     - A tree buffer beside each clock port pin (9d3082d), since in B4 the port wire cost 60 ps and a 148 ps slew. After C2, every clock gate an ICGx4.
     - Rebuilt on C2's placement, the reply gate of u_fetch3 drove its branch root with a 45 ps slew in 47 ps, instead of 148 ps and 81 ps. C2 was not routed, so the slew at sign-off was not measured.
     - c2_tree_on_global_route.rst
   * - D1
     - C2's changes in a routed pass, with the split clock gates (made for setup).
     - Sign-off 382 pins over, worst 163.2 ps, against 102 and 132.0 ps (B4). The split gates' branches are shallow, and some of their leaf buffers stand far from their registers.
     - d1_split_gates.rst
   * - E3
     - Tries 1 to 4 with the ECO clock step (``flow/eco_clock.tcl``) on D1's routed design: leaf buffers moved and some made BUFx24, early branches delayed and late leaves tapped higher.
     - Try 2 moved 157 leaf buffers and made 29 BUFx24, then ``repair_design`` ran 20 minutes in its first iteration. Try 4 stalled in the maze routing of the touched tree nets. Both were stopped and the step is off (``ECO_CLOCK`` = 0). Not measured.
     - e2_e3_post_route_eco.rst
   * - R2
     - Every register leaf buffer more than 10 um from the middle of its registers moved to that middle before the long branches are repeated (4e5fa14). On R1's tree 257 of 1,890 such buffers stood up to 94.8 um away.
     - Register clock pins over 60 ps at SS after the balance, placement estimate: 340 (R1) to 24 (R2), 99th percentile 81.6 ps to 27.8 ps. Sign-off at TT 14 pins over, worst 112.4 ps, against 382 and 163.2 ps (D1).
     - r1_r2_leaf_buffers.rst

   * - K4
     - No change aimed at clock slew, routed.
     - Sign-off at TT 14 pins over, worst 125.5 ps at ``u_ring_node.cmd_data[86]_reg/CLK``, against 23 and 119.9 ps (V1). That leaf buffer (a BUFx12 on a gated ``ring_clk`` branch) stands at the east end of its 16 registers, which span 82 um.
     - y1_k1_k2_repeatable_synthesis_and_repairs.rst

The pins left are leaves whose registers lie far apart (u_fetch4's reply and skid thread registers), where the middle is near none of them, and registers on nets that drive tree buffers too, which the move leaves alone.
No record names a fix for these leaves beyond the next tree named after T1 (gate copies of about 16 registers driving them directly, repeaters about 60 um apart), which no pass has used.

Signal slew
-----------

Signal pins must stay within 0.32 ns of slew at SS.
R2's sign-off finds 152 pins over at SS, worst 3.061 ns at ``u_coalescer.bank_higher[1][1]_reg/D``, and 27 at TT and FF.
R2 made no change aimed at these pins. B4's sign-off found 387 at SS, worst 2.458 ns, and 12 scan ports that met logic with no buffer.

.. list-table::
   :header-rows: 1

   * - run
     - change and its cause
     - what it gave
     - record
   * - C2
     - A buffer beside every scan port that met a flop directly (26, 9d3082d, not kept since ddbc4a2), with the restitch stage giving the scan ports their buffers. B4 had 12 of 32 scan ports without one.
     - 0 scan ports without a buffer at D1's sign-off, and the port buffer item has passed since. The slew misses are a separate item.
     - c2_tree_on_global_route.rst
   * - D1
     - The repair at global route run to its end (211 buffers on 124 nets with slew violations). B4's slew misses were long nets that its skipped repair would have buffered.
     - Sign-off 204 pins over at SS, worst 3.189 ns, and 32 at TT and FF, against 387 and 2.458 ns (B4).
     - d1_split_gates.rst
   * - E1
     - ECO ``repair_design`` with a 10% margin on B4's extracted design.
     - Slew violations 387 (B4) to 26, and 30 after the setup and hold repairs. No routed result.
     - e1_post_route_eco.rst
   * - E2
     - ECO repairs on D1's extracted design.
     - 204 (D1) to 26. The router was killed for memory, so there is no routed result.
     - e2_e3_post_route_eco.rst
   * - E3
     - ECO repairs on D1's extracted design, with the route in a separate session.
     - 204 (D1) to 26. The route stopped with DRT-1231, so there is no routed result.
     - e2_e3_post_route_eco.rst
   * - E3b
     - E3's repaired database routed again with the DRT-1231 retry.
     - Not measured, no routed result.
     - e2_e3_post_route_eco.rst
   * - E4
     - E3's repaired database routed after destroying the wires of the net that stopped E3.
     - Not measured, no routed result.
     - e2_e3_post_route_eco.rst
   * - E5
     - ECO repairs on R2's extracted design.
     - 152 (R2) to 26 after ``repair_design``. GRT-0228 stopped the stage in setup repair, so there is no repaired database.
     - e2_e3_post_route_eco.rst
   * - K1
     - A tie cell for every tie load in the placement repair (c5d6283): V1's single tie-low net reached 122 pins and made 26 of its 169 misses at SS, the worst four at 3.3 to 3.5 ns. With it, ``repair_design`` at global route with 20% slew and capacitance margins, because G1 found long nets about 15% heavier once routed.
     - On the global-route estimate before the repairs, 652 slew misses with none on a tie net, against 682 with 26 on the tie net (V1). The margins were not measured: the repair at global route runs the global router again for every repeater and had written nothing after 40 minutes, so it was stopped. The tie cells are in the flow, and the margins came in later without the wire length limit (K4). Not routed.
     - y1_k1_k2_repeatable_synthesis_and_repairs.rst
   * - K4
     - The 20% slew and capacitance margins of K1 at global route without its wire length limit, whose repeaters were what made K1's repair slow (21606f4).
     - 343 nets repaired against 133 (K3), in about 10 minutes, at no cost in setup or hold that the global route shows; no slew miss left on the estimate in either. Routed and signed off as a development pass: 3 pins over at SS, worst 0.345 ns at ``u_fetch5.u_gate_out.u_icg_part5/SE`` (the scan enable), against 169 and 3.519 ns (V1); 2 pins at TT and FF.
     - y1_k1_k2_repeatable_synthesis_and_repairs.rst

Four distinct changes are recorded against the slew misses themselves: the repair at global route (D1), the ECO stage's repair (E1 to E5), the tie cells (K1) and the margins at global route (K4).
D1's and K4's have routed results, and K4 carries the tie cells too; the ECO rows are one change run on three designs.
The pins left on K4 are scan enable pins of clock gates in fetch unit 5, at most 25 ps over the limit. The fix named is the ECO stage, which needs a route that ends within a session, and a route whose first pass does not work over the whole die would make it affordable, but none has been found in this OpenROAD (E5).

Clock tree budgets
------------------

The spread of ``clk`` over all registers is budgeted at 94.3 ps and its latest arrival at 565.8 ps at SS, a tenth and 60% of the period ("Litija-ISC specification", Clocks, resets and test), and ``make clock_report`` holds the extracted design to both.
R2 reads 175.4 ps and 637.9 ps.
D1 read 145.5 ps and 615.6 ps, and B4 209.5 ps and 718.1 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change and its cause
     - what it gave
     - record
   * - B1
     - Every branch balanced to the latest one on a trial tree.
     - 59 ps at SS with a mean insertion of 474 ps, on clock nets that had no wires (found in B2).
     - b1_trial_clock_tree_and_global_route.rst
   * - B2 tree
     - Clocks made propagated before every estimate (e3f003c), and the macro branches tapped five levels up.
     - Clock report at placement parasitics: spread 139.0 ps, insertion 718.8 ps. The builder's delay buffers sit in chains at the root, and the tree is about 650 ps deep before the balance.
     - b2_first_full_pass.rst
   * - C1
     - Repeaters on every clock net over 100 um, and every branch balanced to the latest one.
     - Branch means 504 to 835 ps on the global route (median 683 ps), and the latest branch would have put 620 buffers in front of the others. Stopped.
     - c2_tree_on_global_route.rst
   * - C2
     - Balance on a global route (f86f365), which moves late gates up the tree and chains early branches to the median. B4 spread over 87 ps placed and 210 ps extracted.
     - Branch means 498.2 to 825.1 ps as built, 503.7 to 729.2 ps after 37 gates were moved, and 582.3 to 874.7 ps at the stage's global route after the repair had moved cells. Not routed.
     - c2_tree_on_global_route.rst
   * - D1
     - Split clock gates, the balance moved after the repair on placement parasitics, and no gate cloning.
     - Registers at 497.1 to 631.7 ps at the stage's global route (spread 134.6 ps). Extracted 145.5 ps and 615.6 ps, against 209.5 ps and 718.1 ps (B4).
     - d1_split_gates.rst
   * - T1
     - Tree stage alone on C2's placement in six variants of gate copy size, tree below the copies, buffer distance and delay buffer derate. D1's ungated tree starts with five delay buffers (145 ps).
     - Placement estimate at SS: D1's tree as built 222.8 ps spread and 608.7 ps latest, the best variant (copies of 16, 60 um) 179.2 ps and 563.1 ps. Not balanced, not routed.
     - e2_e3_post_route_eco.rst
   * - T2
     - T1's best tree taken through the balance.
     - After the balance at the placement estimate 128.4 ps and 557.8 ps, against 107.6 ps and 578.0 ps (D1). It meets the insertion budget there but not the spread, with 348 of 1,019 branches left late. Not in a pass.
     - e2_e3_post_route_eco.rst
   * - E3
     - ECO clock step alone on D1's routed design, with the non-default rule taken off all 802 tree nets (a script outside the repository).
     - Registers at 512.2 to 640.2 ps on global-route parasitics against 470.1 to 615.6 ps extracted (D1), so the spread falls from 145.5 ps to about 128 ps and the insertion is not comparable. The step stays off until it has run through detailed routing with the tree's rules handled.
     - e2_e3_post_route_eco.rst
   * - R2
     - Leaf buffers moved to the middle of their registers (4e5fa14), for clock slew and hold.
     - Extracted 175.4 ps and 637.9 ps, against 145.5 ps and 615.6 ps (D1). At the placement estimate after the balance 162.4 ps against 137.0 ps (R1).
     - r1_r2_leaf_buffers.rst
   * - V2
     - No change aimed at the tree; the release build of cef9711.
     - Extracted spread 113.9 ps and latest register 560.5 ps at SS (clock report of ef8a0e9 run on its final database), so the spread of K4 did not repeat on another placement. Not a release.
     - v2_release_attempt.rst
   * - K4
     - No change aimed at the tree: the tree of 4e5fa14 on the netlist of 9a21e00, routed (development pass).
     - Extracted spread 91.7 ps and latest register 560.6 ps at SS (``make clock_report`` in its ``make signoff``), within the budgets of 94.3 and 565.8 ps, against 136.6 and 625.1 ps (V1); 67.7 ps at FF. Whether this holds for another placement has not been measured.
     - y1_k1_k2_repeatable_synthesis_and_repairs.rst

The tree builder makes one tree to the clock gates and one to the ungated registers and delays the second by five or six buffers (about 160 ps), which sets the insertion delay.
The balance evens branch means only, on a global-route estimate, and R2's moved leaves lengthen the wires from the level above.
The records name T1's tree (gate copies of about 16 registers driving them directly, repeaters about 60 um apart, fewer delay buffers at the ungated root) with a balance rewritten for a thousand shallow branches, and for R2's tree a balance that times the moved leaves on their routed length.

Bus nets on their planned layers
--------------------------------

The bus plan check fails a routed bus net with more than 20 um off its bus's layers, and a stretch of more than 100 um between repeaters.
On R2 one return bus net (``net19913``) has 21.2 um on M7, off the plan's layers, and every stretch is inside the limit (longest bank read stretch 94.7 um).
The check's results by pass:

.. list-table::
   :header-rows: 1

   * - run
     - result of the bus plan check
     - record
   * - P6
     - Fails, since the return stations sit near their clusters rather than at the centre.
     - p6_registered_decisions.rst
   * - B4
     - Fails with 3,102 nets more than 20 um off their buses' layers (bank read 3,081, ring 21), since the router was given no layers for the buses.
     - b4_routed.rst
   * - D1
     - Fails on a stretch of ``rd_out[138]`` of 104.2 um, one failure for each bank.
     - d1_split_gates.rst
   * - R2
     - Fails on ``net19913`` with 21.2 um on M7.
     - r1_r2_leaf_buffers.rst

.. list-table::
   :header-rows: 1

   * - run
     - change and its cause
     - what it gave
     - record
   * - E3
     - A stretch step after ``repair_design`` that buffers a net halfway to loads more than 95 um (``ECO_MAX_STRETCH``) from its driver, for D1's four 104.2 um stretches. Nets that end on a clock pin or a clock gate are left alone.
     - 69 nets buffered, at a cost of about 20 ps on the ``wake_ready`` enables. The route stopped with DRT-1231, so the check was not run on it.
     - e2_e3_post_route_eco.rst
   * - E5
     - The same step on R2's extracted design.
     - 68 nets buffered, setup TNS -20.3 ns to -26.3 ns with 250 more failing endpoints. GRT-0228 stopped the stage, so there is no result for the check.
     - e2_e3_post_route_eco.rst
   * - K1
     - The placement's wire length limit of 80 um given to ``repair_design`` at global route as well, for V1's stretch of 103.2 um from a repeater that the placement repair had made.
     - Stopped after 40 minutes in that repair, which routes again for every repeater. No result for the check.
     - y1_k1_k2_repeatable_synthesis_and_repairs.rst

The layer miss was closed by rewriting the plan's return row to what the router does (50cc97d), since the router cannot be given a layer range for chosen nets, and a return leg on M7 is no slower: every return data bit keeps at least 556 ps of setup slack at SS on V1's routed database.
The return bus may now use M2 to M7, and the check on V1's final database passes every layer item and fails only on the bank read stretch (four failures, one net).
Two attempts were made on the stretch limit (the stretch step, run in E3 and E5, and the wire length limit at global route in K1), and the check has measured neither, so this target has two attempts recorded.
K3, main's flow at c7d69d8, holds the whole plan on its global-route database (longest bank read stretch 92.0 um, bank 1 ``rd_out[99]``), through a new placement rather than a change aimed at the stretch.
K4, K3's tree with the margins of 21606f4 at global route, fails one bank read stretch on its final database: 104.1 um on bank 3 ``rd_out[95]`` (``wire17930`` to ``_106758_``); its global-route repairs placed 439 buffers where K3's placed 184.
A stretch depends on cell positions alone, which detailed routing does not move: V1's global-route database already showed the 103.2 um stretch that its final database failed on.
D1's long stretch went away in R2 through R1's new placement, not through a change aimed at it.
The layer failures of B4 were cleared by rewriting the plan's layer rows from B4's routed design (0 of 14,778 bus nets off their layers, README.md, Status), and no run record describes that change.
This OpenROAD gives no net a layer range of its own (README.md, Status), and the records name no fix for ``net19913``. For the stretch step, E5's record names one: it should take only the planned buses' nets.

Cell count
----------

The requirements estimate about 49,000 standard cells as placed.
"Litija-ISC specification", Floorplan, Size, corrects this from the measured breakdown to about 99,000 synthesised and about 125,000 placed.
R2 places 123,077 standard cells (sign-off's placed_cells), and S2 synthesised 98,649 from the RTL of 0b435f0 (Yosys reports 98,671 with the 22 macros).
B4 placed 122,355 and D1's final netlist held 123,230.

.. list-table::
   :header-rows: 1

   * - run
     - change and its cause
     - what it gave
     - record
   * - S1
     - Area-oriented mapping. The delay mapping builds the crossbar's one-hot selects from two-input gates.
     - The crossbar alone 17,791 to 8,909 cells, but the flat block only 88,044 to 83,806 cells and 550 um2 less. The delay mapping was kept. S2 later found the crossbar at 5,737 cells in the flat block, so the two-input selects belong to the crossbar synthesised alone.
     - s1_first_synthesis.rst
   * - S1
     - ``MISS_ENTRIES`` of 4 in place of 8.
     - A fetch unit alone 10,110 cells at 4 entries and 11,715 at 8, about 78,000 for the block. Not taken. The reason given at S1 (an entry held five cycles, so 0.8 fills a cycle per cluster at 4 entries) understated the entry's life, which is about nine cycles; run M1 measured 2.67 lines a cycle for the block at 4 entries, and 4.00 at 7 and 8.
     - s1_first_synthesis.rst
   * - S2
     - The count measured by unit and kind, to correct the plan.
     - Six fetch units 80,442 against 29,000, the coalescer 8,177 against 4,500, the crossbar 5,737 against 11,000. B4's back end took 98,228 cells to 122,355, with 14,452 from placement repair, 2,707 from the tree, 100 from setup repair and 6,868 hold cells.
     - s2_cell_count.rst

Two attempts at a smaller count are recorded, both in S1 and neither kept, and S2 corrected the plan instead of the design.
The target is closed on that correction: the plan is the specification's, corrected from the measured breakdown without padding or cutting function, and V1's 123,110 placed cells lie within its 125,000.
Sign-off's own size check passes on V1 with 89,424 cells, buffers and ties aside, against at most 147,000 for the 98,000 of the locked limits.
The count comes from the seven 256-bit line registers of each fetch unit with their selects, the inverter that each QN-only flop needs, and the back end's tree, repair and hold cells.
The only reduction named is the 265 cells that reach no register, macro or port (0.3%), which S2 leaves for the RTL.

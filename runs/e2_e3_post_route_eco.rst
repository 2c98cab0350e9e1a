E2 to E5: the ECO stage on D1's and R2's routed designs
=======================================================

Runs E2 and E3 take the routed database of pass D1 (``5_2_drt.odb``: RTL of 0b435f0, C2's placement, flow of 6870e8f, routed clean in 13 passes) through the post-route ECO stage, which had not yet run to its end on any design.
The back end below the ECO stage is D1's, unchanged; every make ran with D1's placement stamp, so that no earlier stage was built again.

E2: the ECO stage as at 06c3c6d
-------------------------------

E2 ran ``flow/eco.tcl`` of 06c3c6d at 11 threads: extraction in a session of its own, repairs on the extracted wires, then detailed routing of the changed nets in the same session.
Its repairs, from the stage's own lines (slow corner for setup; the SPEF of the routed input for every net that the repairs left alone):

.. list-table::
   :header-rows: 1

   * - figure
     - D1 routed (extracted)
     - after ``repair_design``
     - after setup repair
     - after hold repair
   * - setup WNS at SS (ps)
     - -89.1
     - -89.1
     - -40.5
     - -40.5
   * - setup TNS at SS (ns)
     - -17.4
     - -12.6
     - -0.20
     - -0.20
   * - hold WNS at SS / FF (ps)
     - -52.5 / -49.5
     - -52.5 / -49.5
     - -52.5 / -49.5
     - 11.9 / 5.0
   * - failing setup / hold endpoints
     - 901 / 86
     - 781 / 87
     - 13 / 87
     - 13 / 0
   * - slew violations
     - 204
     - 26
     - 26
     - 26

The repairs added 553 cells, resized 330 and removed 25, and changed 2,030 nets (2,042 left to route).
The worst endpoint left after setup repair was the enable of ``u_fetch1.u_gate_skid.u_icg_part5`` (-40.5 ps); that gate is clocked at about 346 ps, its registers at 470 to 517 ps, so its enable's setup is judged against an early clock.

The detailed router then started in the same session, on top of the repairs' timer, parasitics and global route, and the kernel killed it for want of memory (49.0 GB resident) ten minutes into its first pass.
E2 has no routed result.

What changed for E3
-------------------

- The ECO stage is two make stages: ``5_3_eco_repair`` (``flow/eco.tcl``: extraction, repairs, legalisation, incremental global route, rip-up of the changed nets, and the repairs timed again on global-route parasitics) and ``5_3_eco`` (``flow/eco_route.tcl``: detailed routing in a fresh session, the router's violations, antennas and timing on the extracted result).
  The route runs at ``ECO_ROUTE_THREADS`` = 8, pinned, since D1's first routing stage peaked at 46.0 GB of 47 at 11 threads.
- A stretch step after ``repair_design``: a net whose driver's pin lies more than 95 um (``ECO_MAX_STRETCH``) from some of its loads gets a buffer halfway to those loads, for the bus plan's 100 um stretch (D1: four bank read nets at 104.2 um).
  Nets that end on a clock pin or a clock gate are left alone.
- A clock step (``flow/eco_clock.tcl``) is written and is off by default (``ECO_CLOCK`` = 0), for the reasons in the tries below.

The tries of E3
---------------

Each try ran ``make 5_3_eco_repair.odb`` at 11 threads from D1's ``5_2_drt.odb``; the extraction of the input took 2.5 to 5.3 minutes each time.

.. list-table::
   :header-rows: 1

   * - try
     - what ran
     - what happened
   * - 1
     - clock step, ``repair_design -max_wire_length 80``
     - the clock step took every buffer whose loads were registers for a tree leaf, data buffers too, and moved 2,098 of them; the stage then stopped, because the new tree nets had no guides (``grt::have_routes``). Fixed: a leaf's loads must be clock pins, and the incremental route starts before any edit.
   * - 2
     - as 1, fixed
     - 157 leaf buffers moved and 29 made BUFx24; 17 early gated branches and 7 early leaves delayed by a tree buffer, 119 late leaves tapped a level higher. ``repair_design`` was still in its first iteration after 20 minutes (1.5 minutes in E2), and the run was stopped.
   * - 3
     - as 2, without the wire length limit, with the stretch step
     - signal 11 in ``GlobalRouter::updateDirtyRoutes`` at the first repair: the clock step had removed the tree buffers that it left idle while the incremental route was open. They are now removed after the route ends.
   * - 4
     - as 3, fixed
     - ``repair_design`` was still in its first iteration after 10 minutes; a stack taken with gdb showed it in FastRoute's maze routing (``mazeRouteMSMD``) under ``updateDirtyRoutes``, routing the touched tree nets. Stopped.
   * - 5
     - ``ECO_CLOCK`` = 0
     - signal 11 in ``dbBlock::makeNewInstName`` at the stretch step's first ``insert_buffer``, which had been given no cell or net name. Names are now given.
   * - 6
     - as 5, fixed
     - 103 nets got a stretch buffer. After setup repair, -60.0 ps (36 endpoints) against E2's -40.5 ps, worst at ``u_fetch4.u_gate_out.u_icg_part4/ENA``: the step had buffered the enable nets that the copies of a split gate share. Stopped in hold repair; nets that end on a clock gate are now left alone.
   * - 7
     - as 6, fixed
     - started, and stopped by a read error (``invalid command name "clockonds"``): a comment of ``flow/eco.tcl`` was edited while the session was reading the script. Nothing in the flow changed from it.
   * - 8
     - as 7
     - E3 as recorded below.

A trial of the clock step alone ran by hand on the same input (``5_2_drt.odb`` with E3's extracted SPEF, 4 threads, a script outside the repository that sources ``flow/eco_clock.tcl``), with the non-default rule taken off all 802 tree nets before the incremental route started.
The incremental global route of the touched nets then took 4 s.
Timed on global-route parasitics for every net, the registers of clk arrived at 512.2 to 640.2 ps (mean 561.6 ps), against 470.1 to 615.6 ps (mean 543.6 ps) on the extracted routed design; the two estimates differ (D1's record puts the global-route estimate about 30 ps late on the whole), so the trial shows the spread falling from 145.5 to about 128 ps, not the insertion.
The clock step stays off until it has run through detailed routing with the rules handled; taking the rules off every tree net is not a step the flow takes without that run.

E3
--

E3's repairs, from the stage's own lines (slow corner for setup; the SPEF of the routed input for every net that the repairs left alone, the global router's estimate for the changed ones):

.. list-table::
   :header-rows: 1

   * - figure
     - D1 routed (extracted)
     - after ``repair_design``
     - after the stretch step
     - after setup repair
     - after hold repair
     - every net on its global route
   * - setup WNS at SS (ps)
     - -89.1
     - -89.1
     - -89.1
     - -60.0
     - -60.0
     - -46.5
   * - setup TNS at SS (ns)
     - -17.4
     - -12.6
     - -13.7
     - -0.61
     - -0.61
     - -0.86
   * - hold WNS at SS / FF (ps)
     - -52.5 / -49.5
     - -52.5 / -49.5
     - 7.4 / -38.5
     - 7.4 / -38.5
     - 11.9 / 5.0
     - 10.0 / -15.9
   * - failing setup / hold endpoints
     - 901 / 86
     - 781 / 87
     - 822 / 84
     - 26 / 84
     - 26 / 0
     - 69 / 17
   * - slew violations
     - 204
     - 26
     - 26
     - 26
     - 26
     - 26

The stretch step buffered 69 nets.
The repairs added 619 cells, resized 425 and removed 26, and 2,369 nets were left to route.
The worst endpoint after setup repair is the enable of ``u_fetch4.u_gate_out.u_icg_part4`` (-60.0 ps), of the ``wake_ready`` class; E2, without the stretch step, ended at -40.5 ps, so the step costs that class about 20 ps, most likely through a buffer on a long net ahead of the enable logic, which does not end on the gate itself.
The class needs the RTL change that D1's record names in any case.

The last column times every net on its global route, the routed ones too, so it is a second estimate and not the routed result.

E3's detailed routing (``flow/eco_route.tcl`` of 36f9a14, 8 threads, a session of its own, 2,388 nets to route) did not finish:

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - violations after it
     - peak memory
   * - 1 (every tile of the die, as in run E1)
     - 50 min
     - 17,324
     - 44.5 GB
   * - 2
     - 59 min
     - 4,544
     - 44.8 GB
   * - 3
     - stopped 7.5 min in, at about a fifth of the pass
     - 4,477 when it stopped
     - 42.4 GB

The router stopped with ``[ERROR DRT-1231] Pin u_fetch6.skid_line\[244\]_reg/SI does not have access point``, two hours after it started, and the stage failed without a routed database.
That pin's net (``_011043_``, from ``u_fetch6.skid_line[240]_reg``) was not touched by the repairs and kept its wires, and no cell that the ECO added, resized or moved lies within 3 um or a row of the flop (a comparison of ``5_2_drt.odb`` with ``5_3_eco_repair.odb`` by a script outside the repository: 1,044 such cells in all).
The kit's notes for ASAP7 describe the same stop on untouched nets and its remedy: destroy the wires of the nets named and route again.
``flow/eco_route.tcl`` now does that after this run: on a router error it reads the last DRT-1231 pin from the stage's own log, destroys the wires of that pin's net and routes again, at most three times (``ECO_ROUTE_RETRIES``), and it stops with the router's error when the log names no such pin or names one already handled.
The parser was run on E3's log (it finds ``u_fetch6.skid_line\[244\]_reg/SI``) and on a log without the error (it finds none); the retry itself has not run, and each retry starts the route again from its first pass.

Tree experiments (T1)
---------------------

The remaining clock classes (spread, insertion, port-register skew) come from the tree as built.
T1 ran the tree stage alone (a copy of ``flow/cts.tcl`` outside the repository, with extra builder options) on C2's placement at 4 threads, and timed clk with the clock report at the placement estimate, slow corner:

.. list-table::
   :header-rows: 1

   * - variant
     - min (ps)
     - mean (ps)
     - max (ps)
     - spread (ps)
   * - x0: D1's tree as built (48 registers a gate copy, the builder's default buffer distance)
     - 385.8
     - 521.7
     - 608.7
     - 222.8
   * - x1: as x0, the gated nets left without a tree (each copy drives its 43 or 44 registers)
     - 408.4
     - 522.1
     - 593.5
     - 185.1
   * - x2: copies of 16 registers (1,032 gated nets), no tree below them
     - 409.2
     - 527.3
     - 606.3
     - 197.1
   * - x3: as x2, ``-distance_between_buffers 100``
     - 339.2
     - 508.2
     - 570.8
     - 231.7
   * - x4: as x3, ``-delay_buffer_derate 0``
     - 339.2
     - 508.2
     - 570.8
     - 231.7
   * - x5: as x2, ``-distance_between_buffers 60 -delay_buffer_derate 0``
     - 383.9
     - 484.7
     - 563.1
     - 179.2

The paths behind these figures:

- In D1's tree the latest register sits behind 17 cells. The ungated registers' tree (``clk_regs``, 4,018 registers) starts with five delay buffers from the port buffer to the core's middle (145 ps), which the builder adds to meet the gates' tree, then runs ten levels, with a repeater on most branches and a 120 um wire from a BUFx16f to a leaf at the west end.
- The gates' tree (369 gates in D1) runs nine levels to a gate, three of them delay buffers, then the gate and two levels below it.
- A BUFx12 stage costs 25 to 35 ps at the slow corner, and a 100 um branch 66 to 94 ps.
- An ICGx4 that drives 44 registers itself takes 88 ps (x1), so a gate drives its registers directly only at about 16 (x2).
- ``-delay_buffer_derate 0`` changed nothing here (x4 equals x3).

The next tree is therefore: gate copies of about 16 registers that drive them directly, a repeater distance of about 60 um, and fewer delay buffers at the ungated tree's root; it is to be judged after the balance stage on a global route, which T1 did not reach.

E3b
---

E3b routed E3's repaired database (``5_3_eco_repair.odb``, unchanged, since its stamp did not change) with the route stage of d3d3fd9, at 8 threads.
Its first pass repeated E3's count for count (10,084 violations at half of the pass, 10,935 at 60%, as in E3), so the router at a pinned thread count repeats exactly, and it would have met the same DRT-1231 in its third pass about two hours in; the retry's second route could not have ended within the session.
E3b was stopped by hand at 80% of its first pass, and has no result.

Tree trial T2, through the balance
----------------------------------

T2 ran the whole tree stage (tree, restitch, repair, balance on a global route) on C2's placement at 8 threads, in a build folder of its own, with two changes to ``flow/cts.tcl`` and ``flow/backend.mk`` that are not on main: gate copies of 16 registers (``MAX_GATE_SINKS``) whose gated nets get no tree of their own (``set_cts_config -skip_nets``), and ``-distance_between_buffers 60``.
D1's figures are from its own stages of the same flow, with copies of 48 registers and the builder's distance.

.. list-table::
   :header-rows: 1

   * - figure
     - D1
     - T2
   * - gate copies
     - 269 (from 49 gates), 370 branches
     - 928 (from 104 gates), 1,019 branches
   * - setup after the repair at placement parasitics (WNS, TNS)
     - -73.4 ps, -9.5 ns
     - -86.9 ps, -1.5 ns
   * - branch means as built, on the balance's global route
     - 497.3 to 708.0 ps, median 573.4 ps
     - 461.3 to 614.9 ps, median 528.6 ps
   * - branch means after late gates were tapped higher
     - 497.5 to 627.8 ps, median 563.2 ps (51 gates)
     - 472.7 to 636.6 ps, median 537.4 ps (83 gates)
   * - branches still late at the balance's end
     - 107 (117 buffers added)
     - 348 (338 buffers added)
   * - clk registers after the balance, placement estimate (clock report)
     - 470.4 to 578.0 ps, mean 524.5 ps, spread 107.6 ps
     - 429.5 to 557.8 ps, mean 490.9 ps, spread 128.4 ps
   * - port registers, same
     - 484.5 to 570.1 ps, 45.9 ps from their mean at most
     - 429.5 to 557.8 ps, 70.0 ps from their mean at most

T2's tree comes 20 ps earlier at its latest register and 34 ps earlier on the mean, and meets the insertion budget at the placement estimate, but its spread is 21 ps wider.
The balance stage was written for a few hundred branches of two levels.
With a thousand shallow ones, moving a late gate higher leaves it later than before (the latest branch mean rose from 614.9 to 636.6 ps), and a third of the branches stay late.
The balance needs changing for this tree before the tree goes into a pass. T2 did not reach the global route stage, so its figures are not comparable with D1's at global route (latest register 631.7 ps there).

E4
--

E4 routed E3's repaired database (``5_3_eco_repair.odb``, whose stamp was unchanged) with the route stage of ea4d5af at 8 threads, after destroying the wires of the net that stopped E3 (``_011043_``, found from ``u_fetch6.skid_line\[244\]_reg/SI`` by ``ECO_ROUTE_PRE_RIP``); 2,389 nets were left to route.
It was started with ``make .../6_final.gds`` on C2's placement stamp, so that a routed result would go on through fill, the final database and GDS.

.. list-table::
   :header-rows: 1

   * - pass (stage log)
     - E3
     - E4
   * - 1
     - 17,324 violations, 50 min
     - 17,324 at the pass's 100% line and 18,183 after it, 46.8 min, peak 45.3 GB
   * - 2
     - 4,544
     - 4,550
   * - 3
     - DRT-1231 on ``u_fetch6.skid_line\[244\]_reg/SI``, 7.5 min in
     - DRT-1231 on ``u_fetch5.g_entry\[4\].mask\[11\]_reg/SE``, about 20 min in
   * - retry, pass 1
     - not reached
     - 22,651
   * - retry, pass 2
     - not reached
     - 8,998
   * - retry, pass 3
     - not reached
     - started about 3 h 35 min after the route began; no later line was read

The second stop was on another pin without an access point, the scan enable of a miss table register, whose net (``net13490``) the repairs had not touched either.
The retry did as written: it destroyed that net's wires and routed again from the first pass, which started from more violations (22,651), since the scan enable net is large.
The session ended while the retry's third pass was running, and the machine was then replaced, so E4's stage log, its databases and any result were lost with the build folder; whether the retry ended is not known.

What E4 shows:

- destroying one net's wires before the route moved the stop, not away: each new route of this repaired database met a pin without access in its third pass, on a net that the ECO had not touched;
- each stop costs a whole new route of about two and a half hours at 8 threads, so this ECO route does not fit in a session unless it ends at its first try;
- no ECO result has been routed in E1 to E4.

E5: the ECO repairs on R2
-------------------------

E5 ran the ECO stage's repairs (``5_3_eco_repair``, flow of 58bd433, 11 threads) on pass R2's routed database (runs/r1_r2_leaf_buffers.rst), to see where the repairs stand on the new tree before a route is tried.
Its lines (slow corner for setup):

.. list-table::
   :header-rows: 1

   * - figure
     - R2 routed (extracted)
     - after ``repair_design``
     - after the stretch step
   * - setup WNS at SS (ps), TNS (ns)
     - -85.3, -21.6
     - -85.3, -20.3
     - -85.3, -26.3
   * - hold WNS at SS / FF (ps)
     - -0.3 / -16.6
     - -13.1 / -21.2
     - -13.1 / -21.2
   * - failing setup / hold endpoints
     - 1,100 / 151
     - 1,056 / 153
     - 1,306 / 151
   * - slew violations
     - 152
     - 26
     - 26

The stretch step buffered 68 nets, and it again cost setup (TNS -20.3 to -26.3 ns, 250 more failing endpoints).
The setup repair reached -48.6 ps (TNS -1.76 ns) after 650 iterations, its worst endpoint the enable of ``u_fetch3.u_gate_skid.u_icg`` from a late port input, when the resizer's incremental global route stopped the stage::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (840, 219) usage=65535 limit=3300
    Error: eco.tcl, 146 GRT-0228

The usage of 65,535 is the largest 16-bit count, so the router's edge counter ran over on one edge during the repair's own rerouting.
This is a fault in the repair's incremental global route, not a congested design (R2's global route had no overflow); it has not been looked into further, and E5 left no repaired database.

Open after E5
-------------

- No ECO result is routed, so R2's sign-off (without the ECO stage) is the latest, and every class that it leaves open stays open.
- The repairs' incremental global route stopped with GRT-0228 (an edge count of 65,535) on R2 (E5).
- The ECO stage's route: E4 met a second pin without access after the first was handled, so the retry alone does not make the route end within a session; a route whose first pass does not work over the whole die would make the stage affordable, and none has been found in this OpenROAD.
- The stretch step costs the ``wake_ready`` enables about 20 ps; it should take only the planned buses' nets, or the enables need the RTL change named in D1's record first.
- The clock step: run through detailed routing with the tree's rules handled.
- The tree for the next pass (T1): gate copies of about 16 registers driving them directly, a repeater distance of about 60 um, and fewer delay buffers at the ungated tree's root, judged after the balance stage at global route.
- The restitch named a scan port buffer's net like the buffer, so the ECO's SPEF reader could not place the buffer's nets (STA-1652 on ``scan_in_buffer_7``) and those 16 nets were timed without their wires in the ECO; from bf3ea87 the net is named ``<buffer>_net``, first used by pass R1.

Y1, K1 and K2: repeatable synthesis, tie cells, reset copies and repair margins
================================================================================

Pass V1, the release build, did not repeat pass R2 although both were built from the same committed files, because synthesis named some merged nets differently (runs/v1_release.rst).
Y1 finds the cause in synthesis and removes it.
K1 and K2 then judge, at global route, the fixes that V1's sign-off reports ask for: a tie cell for every tie load, a margin on the repairs at global route, and copies of the core reset flop.
Neither was routed, so neither has a sign-off figure.

Y1: synthesis run again from identical inputs
---------------------------------------------

Each variant of the synthesis script was run three or four times side by side on the RTL of 0b435f0 (the RTL of V1), each in a build folder of its own, and the netlists were compared by checksum.
Yosys 0.69 runs its ``opt_clean`` and ``opt_expr`` passes on up to 15 threads and the elaboration (``read_slang``) on 16, as seen in the process's thread count during each pass.

.. list-table::
   :header-rows: 1

   * - variant
     - runs
     - different netlists
   * - the script of 8fa99f1
     - 3
     - 2, neither V1's nor R2's
   * - with ``YOSYS_MAX_THREADS=1``
     - 3
     - 3
   * - with address randomisation off (``setarch -R``)
     - 3
     - 2, one of them V1's
   * - ``read_slang --threads 1`` and ``YOSYS_MAX_THREADS=1``
     - 4
     - 4
   * - RTLIL of one elaboration read in a new process, threads as built
     - 4
     - 2
   * - RTLIL of one elaboration read in a new process, ``YOSYS_MAX_THREADS=1``
     - 4
     - 1
   * - the committed script (dc29be7): elaboration in a process of its own, synthesis with ``YOSYS_MAX_THREADS=1``
     - 4
     - 1 (99,195 cells), and the same elaborated RTLIL in all four

Design dumps taken after each step of four runs of the old script were the same after elaboration and after the generic synthesis, and first differed after the register naming step (``splitnets``, ``rename``, ``opt -purge``).
The threaded passes alone do not explain it, since one thread still gave three netlists in three runs; the elaboration leaves state in the process that the dumps do not show and that later passes depend on.
So the RTL is now elaborated by flow/synth_read.tcl in a Yosys process of its own, which writes RTLIL, and synthesis reads that in a second process on one thread (dc29be7).
The new script maps the same RTL to 99,195 cells, against 98,671 with the old one, with the same 20,197 flops, clock gates, macros and tie cells and 324 more buffers.
The synthesis takes about 175 s instead of 105 s.

The placement stages repeat at a fixed thread count: K1 (below), run at 11 threads from V1's stitched database with only the tie cells added, read exactly V1's figures after placement (WNS -12.3 ps, TNS -384.3 ps) and after the repair on the tree (-115.4 ps, TNS -6,059.4 ps). No byte comparison of the databases was made.

K1: tie cells, and margins on the repair at global route
--------------------------------------------------------

V1's worst slew misses at sign-off sat on one net: synthesis leaves a single tie-low cell (``hilomap -singleton``), and its net reached 122 pins in all six fetch units and the coalescer (96 tag macro data pins, 22 buffers and four ``u_coalescer.bank_higher`` flops), 636 fF in all, with a slew of 3.5 ns at every corner.
The resizer leaves nets from tie cells alone, so no repair had touched it.
26 of V1's 169 slew misses at SS, and its worst four (3.3 to 3.5 ns), were loads of that net.
The placement repair now gives every tie load a tie cell of its own (``repair_tie_fanout``, c5d6283).

K1 took V1's stitched database (8fa99f1, 11 threads, as V1) through the tree to global route with that change and two more at global route: ``repair_design`` with 20% slew and capacitance margins, because run G1 found nets of 10 to 40 fF about 15% heavier once routed than on the estimate, and with the placement's wire length limit of 80 um, for V1's bank read stretch of 103.2 um.

.. list-table::
   :header-rows: 1

   * - figure
     - V1
     - K1
   * - tie cells after placement repair
     - 1 tie-low, 1 tie-high
     - 123 tie-low, 7 tie-high (122 and 6 added)
   * - placement, setup WNS and TNS
     - -12.3 ps, -384.3 ps
     - -12.3 ps, -384.3 ps
   * - after the repair on the tree
     - -115.4 ps, TNS -6,059.4 ps
     - -115.4 ps, TNS -6,059.4 ps
   * - global route before its repairs, setup and FF hold
     - -230.1 ps, TNS -118.0 ns; -68.5 ps
     - -207.2 ps, TNS -131.6 ns; -47.4 ps
   * - slew misses on the same estimate, before the repairs (a probe outside the repository)
     - 682, the worst four the tie net's flops at 3.3 to 3.5 ns, 26 on the tie net
     - 652, none on a tie net, the worst the ring node's clock gate enables at 1.04 ns
   * - slew misses after the repairs, same probe
     - 37, of them 26 on the tie net
     - not reached

The tie cells change nothing in timing before the global route, and the balance and the global route then differ from V1's because the route is no longer the same.

K1 was stopped after 40 minutes in its ``repair_design`` at global route, with no line written since its start.
A stack of the process showed the resizer making a repeater for a long wire and, for its parasitics, running the global router again on the changed nets (``RepairDesign::repairNetWire``, ``makeRepeater``, ``EstimateParasitics::ensureWireParasitic``, ``GlobalRouter::updateDirtyRoutes``, ``FastRouteCore::run``).
Each repeater thus costs a global route, and with the wire length limit and the margins the repair has far more nets to take than V1's 148.
The wire length limit is not in the flow, and the margins came in alone after K4 (below); the first try of K2 stopped at the same place and was restarted without them.

K2 and K3: reset copies, and a setup margin at global route
-----------------------------------------------------------

V1's sign-off found 219 of its 1,414 failing setup endpoints, and its worst path (-132.0 ps to ``u_store_control.gen_counter[5].count_q[19]_reg``), behind the single flop ``u_core_reset.rst_reg``, whose buffer tree reached every unit.
The RTL now copies that flop once for each unit that it resets, nine in all, each kept through synthesis (9a21e00).

K2 is a new build folder at 8 threads from the RTL of 9a21e00 with the flow of c5d6283 (the new synthesis script and the tie cells).
Its first try carried K1's margins at global route and was stopped in the same ``repair_design`` after 20 minutes.
It was then run again from its tree database with the stock ``repair_design`` and one change: the setup repair at global route works to a margin of 25 ps, because G1 found 856 of R2's 1,016 failing endpoints passing on the global-route estimate.
K3 is the same tree database through the stock global route stage of c7d69d8, which is main's flow, so that the margin is judged against it.
The stages before the setup repair are the same in K2 and K3, line for line.

.. list-table::
   :header-rows: 1

   * - stage (stage log lines)
     - V1
     - K3 (K2 where it differs)
   * - synthesis
     - 98,671 cells
     - 98,950 cells
   * - placement
     - WNS -12.3 ps, TNS -384.3 ps
     - WNS -21.6 ps, TNS -300.0 ps
   * - after the repair on the tree
     - -115.4 ps, TNS -6,059.4 ps
     - -103.1 ps, TNS -1,346.8 ps
   * - balance: branch means after tapping, target, branches still late
     - 481.2 to 645.4 ps, 572.5 ps, 107
     - 468.2 to 608.5 ps, 537.6 ps, 62
   * - global route before its repairs, setup and FF hold
     - -230.1 ps, TNS -118.0 ns; -68.5 ps
     - -289.3 ps, TNS -31.1 ns; -43.0 ps
   * - ``repair_design`` at global route
     - 148 nets, 243 buffers
     - 133 nets, 184 buffers
   * - setup repair, resizer's last line
     - -68.9 ps over 33 endpoints
     - -49.3 ps over 12 endpoints, TNS -420.5 ps (K2 with the 25 ps margin: -49.2 ps over 51 endpoints, TNS -580.2 ps)
   * - hold repair
     - 1,133 endpoints, 1,716 buffers
     - 1,179 endpoints, 1,320 buffers
   * - after the repairs and the route of the changed nets
     - -69.8 ps, TNS -2,241.9 ps; hold +10.4 ps at SS, -0.5 ps at FF
     - -49.2 ps, TNS -495.0 ps; hold +6.7 ps at SS, -6.1 ps at FF (TNS -10.3 ps)
   * - design area, overflow
     - 49,469 um2, none
     - 49,150 um2, none

The reset copies take the reset paths out of the critical set.
On the global-route estimate after the repairs (a probe outside the repository, flow constraints, slow corner), V1's single reset flop has 0.9 ps of setup slack to its worst endpoint, and sign-off found -132.0 ps there once routed; K3's nine copies have 162.3 to 522.4 ps (the fetch unit copies 162.3 to 363.4 ps, the store control's 266.0 ps).
The worst endpoint after K3's setup repair is the enable of ``u_fetch3.u_gate_skid.u_icg``, the clock gate enable class that D1 to R2 also ended on.
K3's global route took 50 minutes.
The margin of K2 gave no better worst slack and left more failing endpoints at the end of its setup repair, so it is not in the flow, and K2 was stopped in its hold repair.
K3 has not been routed; whether its 20 ps gain at global route survives extraction is not known.
The bus plan check passes on K3's global-route database, every bus within its stretch limit (bank read longest 92.0 um), where V1's global-route database already failed on the 103.2 um stretch of its final one.

K4: a slew margin at global route, without the wire length limit
----------------------------------------------------------------

K1's stack showed the time going into repeaters for long wires, so K4 keeps only the margins: K3's tree database through the global route stage with ``repair_design -slew_margin 20 -cap_margin 20`` (``GRT_SLEW_MARGIN``), for the nets that the estimate passes and extraction does not.
V1's estimate after its repairs showed 37 slew misses, 26 of them on the tie net, where its sign-off found 169.

.. list-table::
   :header-rows: 1

   * - figure (stage log lines, global route stage)
     - K3
     - K4
   * - ``repair_design``
     - 133 nets, 184 buffers, about 5 minutes
     - 343 nets, 439 buffers and 200 cells resized, about 10 minutes
   * - after ``repair_design``
     - -225.5 ps, TNS -29.8 ns
     - -240.5 ps, TNS -29.4 ns
   * - setup repair, resizer's last line
     - -49.3 ps over 12 endpoints
     - -50.0 ps over 12 endpoints
   * - hold repair
     - 1,320 buffers
     - 1,383 buffers
   * - after the repairs
     - -49.2 ps, TNS -495.0 ps; FF hold -6.1 ps
     - -49.9 ps, TNS -514.2 ps; FF hold -6.2 ps
   * - slew misses on the estimate after the repairs (the probe of K1)
     - none listed
     - none listed

The margin costs nothing that the global route can see, and what it gains can only be seen once routed, so it is in the flow from 21606f4 for the next pass.
K4 was then routed at 11 threads (``make final`` in its work tree): clean after 9 passes in 143 minutes (53,201 violations after the first pass and 11,789 after the second, against V1's 63,111 and 14,973), peak 43.6 GB, then fill, final database and GDS.
The flow's final report, on the extracted parasitics of the final stage, reads:

.. list-table::
   :header-rows: 1

   * - figure (``6_final.log``)
     - V1
     - K4
   * - setup at the slow corner
     - -132.0 ps, TNS -29,638.2 ps
     - -39.2 ps, TNS -3,547.9 ps
   * - hold at the fast corner
     - -18.9 ps, TNS -1,005.9 ps
     - -8.4 ps, TNS -60.4 ps
   * - hold at the slow corner
     - +0.4 ps
     - +6.3 ps

V1's final report gave exactly its sign-off figures for setup and FF hold, but K4 has not been through ``signoff run``, so these are not sign-off figures, and its slew, clock and bus plan results were not measured.

Y2: the netlist followed the length of the build folder's path
----------------------------------------------------------------

Y1's four runs of the committed script used build folders whose paths had the same length.
Three later syntheses of the same committed inputs (one input stamp, one elaborated RTLIL) gave three different netlists of 98,950 cells each: K3's (build folder ``/work/k4/build/litija_isc``), the release build's (``/work/rel2/build/litija_isc``) and a sign-off checkout's (``/work/k4s/build/litija_isc``).
Y2 ran the script of 587f03c again, up to five runs side by side, from one elaborated RTLIL in build folders chosen by path length:

.. list-table::
   :header-rows: 1

   * - script
     - build folders (runs)
     - netlists
   * - 587f03c
     - five paths of 19 characters, from two checkouts (5)
     - 1, none of the three above
   * - 587f03c
     - two paths of 26 characters (2)
     - 1, the sign-off checkout's (also 26 characters)
   * - 587f03c
     - a path of 19 characters with 54 more characters in the environment (1)
     - the 19-character netlist
   * - work folder as the current folder, relative names (this commit)
     - paths of 19, 27 (twice) and 38 characters from one checkout, one of 19 from a second checkout and the default build folder of a clone five folders deep (38 characters) (6)
     - 1

So the old script's netlist depended on the length of the paths that Yosys itself stores: the work folder's Liberty copies, the elaborated RTLIL and the abc script and constraint files, all named under the build folder.
The length of the environment did not matter, and neither did the characters of a path of equal length.
The synthesis process now changes into its work folder and names every file that it reads or gives to abc relatively; only its two outputs, written last, keep their full paths (flow/synth.tcl).
The cell count is unchanged (98,950).
Builds of any commit before this one repeat only in a build folder whose path has the same length, which for the release build of 587f03c is ``/work/rel2/build/litija_isc`` (27 characters).

K4 sign-off
-----------

K4's final database was then put through ``make signoff`` (``signoff run`` and the project's own checks) in its work tree, on a copy of its build folder, so that no stage ran again: the tree holds 587f03c's flow on the RTL and tests of ed5151b, and every stage stamp matched.
It is a development pass, not a release build, and its figures are not the README's targets.
``signoff run`` ended SIGNOFF FAIL: 24 checks passed; crossings and record failed; slack, clocks and electrical stayed open under their pending rows.

.. list-table::
   :header-rows: 1

   * - item (sign-off)
     - V1
     - K4
   * - setup at SS
     - -132.0 ps, 1,400 endpoints, TNS -29.6 ns
     - -39.2 ps, 299 of 44,875 endpoints, TNS -3.4 ns; worst ``u_coalescer.station_line[2][37]_reg`` to ``u_coalescer.head_same[5][2]_reg``
   * - outputs at SS
     - -14.1 ps, 14 endpoints
     - -15.9 ps, 14 of 1,807 (``u_fetch5.out_data[209]_reg`` to ``cluster5_rsp_line[209]``)
   * - hold at FF, TT, SS
     - -18.9 ps (173), -4.5 ps (1), met
     - -8.4 ps (23), -0.5 ps (2), +6.3 ps; worst ``u_fetch4.out_data[160]_reg`` to a scan input
   * - port-register skew of ``clk``
     - 64.5 ps, 103 over 47.2 ps
     - within the bar (the item passes)
   * - clock pins over 60 ps slew at TT
     - 23, worst 119.9 ps
     - 14, worst 125.5 ps at ``u_ring_node.cmd_data[86]_reg/CLK``
   * - signal slew at SS
     - 169 pins, worst 3.519 ns
     - 3 pins, worst 0.345 ns at ``u_fetch5.u_gate_out.u_icg_part5/SE`` (the scan enable)
   * - ports without a buffer
     - none
     - 4: ``cluster6_req_thread[0]`` to ``[2]`` and ``cluster6_wake_ready``
   * - crossings
     - pass
     - fail: the core reset synchroniser's first stage feeds the nine unit copies
   * - wire length, IR drop, power (estimates)
     - 1.89 m
     - 1.78 m, 1.73% of VDD, 157.4 mW

The crossings failure is a design fault that 9a21e00 brought in: the nine copies of the core reset's second flop each took the first stage's output, so a metastable first stage could release the units on different cycles.
Sign-off's crossings check reads the final netlist, and no earlier run after 9a21e00 had reached it.
The copies now form a third level behind a single second stage (9ff1cda), and the interface's core reset starts and ends three edges after ``rst_n`` instead of two.
The ports without a buffer are inputs whose loads sit beside their pins, so no repair buffered their wire; since cef9711 the tree stage's restitch gives every switching port without one a buffer beside its pin (9 on K4's tree database).
The record check fails because K4's figures differ from the release's in runs/signoff.csv, as a pass that is not the release must.

The project's own steps of the same ``make signoff`` ended 7 passed, 2 failed: ``signoff run`` (above) and the bus plan check, which fails one bank read stretch of 104.1 um (bank 3 ``rd_out[95]``, ``wire17930`` to ``_106758_``) against 100 um.
The scan shift, four-state and floorplan checks pass; the SLVT share is 1.7% (2,010 of 121,630 cells); the clock report is within both budgets at the slow corner (``clk`` spread 91.7 ps over all registers and 81.0 ps over the port registers, latest register 560.6 ps, against 94.3 and 565.8 ps; spread 67.7 ps at the fast corner); the hand-off views are written and read back; and the netlist runs with slow-corner delays at 0.943 ns give 4 hit and 8 miss cycles on every cluster, with 271.47 Gb/s on each port and 4 fills a cycle.

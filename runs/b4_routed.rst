B4: routed pass and first whole sign-off run
=============================================

Run B4 took the RTL of 29a2cc0 (the freeze point) through the flow of 7c0ede5: placement P9, clock tree, balance, restitching and repair, global route with repair, detailed routing, fill, final database and GDS, then ``make signoff``.
Placement, tree and global route ran at 10 threads, detailed routing and the later stages at 12.
Setup is at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner, with the flow's SDC, OCV derates and uncertainty, unless a line says otherwise.

Tree and repair
---------------

Placement P9 gave WNS -14.8 ps and TNS -273 ps (run record b3_port_ready_at_data.rst).
The tree stage, from its log::

    cts: clk latest branch 595.7 ps, ungated mean 557.2 ps from 1 tree roots, 214 buffers added
    timing: tree slow setup WNS -243.1 ps TNS -81135.9 ps, hold WNS -88.7 ps TNS -29706.2 ps
    timing: setup_repair slow setup WNS -84.0 ps TNS -704.6 ps, hold WNS -88.7 ps TNS -29740.6 ps
    timing: hold_repair slow setup WNS -84.0 ps TNS -6432.8 ps, hold WNS 5.5 ps TNS 0.0 ps
    timing: repaired slow setup WNS -108.2 ps TNS -6938.8 ps, hold WNS 5.5 ps TNS 0.0 ps
    timing: repaired fast setup WNS 137.4 ps TNS 0.0 ps, hold WNS 3.3 ps TNS 0.0 ps

Global route
------------

Global route ended with no overflow, using 29.9% of the derated resources (M2 36.8%, M3 33.4%, M4 40.6%, M5 22.6%, M6 32.3%, M7 4.1%) and 2,121,137 um of wire over 126,412 nets.
The stage then repaired on global-route parasitics::

    timing: global_route slow setup WNS -172.6 ps TNS -147660.0 ps, hold WNS -67.4 ps TNS -9320.0 ps
    timing: global_route fast setup WNS 109.9 ps TNS 0.0 ps, hold WNS -111.7 ps TNS -24336.5 ps
    timing: design_repair slow setup WNS -209.7 ps TNS -148051.1 ps, hold WNS -67.4 ps TNS -9284.0 ps

The setup repair worked for about 45 minutes and ended at WNS -114.6 ps and TNS -17.3 ns with 1,626 failing endpoints (the resizer's last line), against -231.9 ps after the whole repair in B2, where hold had used HB cells::

    final |      16 |    2114 |      184 |      3 |   135 |    +0.0% | -114.596 |   -17290.0 |   -29903.3 |   1626 | u_fetch4.g_entry\[3\].u_gate.u_icg/ENA

Hold at the fast corner read -110.5 ps over 1,155 endpoints when its repair started.
That repair, with buffers only, had reached -82.0 ps and TNS -10.6 ns after about 35 minutes, and was slowing.
It was stopped there, so that detailed routing, the final database and the whole sign-off run could end within the session.
The repaired database was never written, and detailed routing took the database that the stage writes straight after global route (``DRT_INPUT=build/litija_isc/5_1_grt_unrepaired.odb``, 566cbff).
So the routed design of B4 carries no repair on global-route parasitics: its timing is the tree's as built, with setup at -172.6 ps and hold at -111.7 ps on the global-route estimate (the ``global_route`` lines above).

Detailed routing
----------------

Detailed routing ran at 12 threads and ended clean after eight passes, in 2 h 17 min, with a peak of 46.0 GB on a machine of 47 GB::

    [INFO DRT-0267] cpu time = 23:57:02, elapsed time = 02:16:49, memory = 38146.20 (MB), peak = 46012.23 (MB)
    route: 0 violations after detailed route
    route: 0 antenna violations

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations after it
     - 59,913
     - 13,860
     - 11,510
     - 633
     - 76
     - 3
     - 3
     - 0

The first pass took 47 minutes, the second 39 and the third 26.
Most of the first pass's violations were on M2 (20,118 end-of-line keep-out, 6,687 shorts), where the cells' pins are reached.
The routed design has 1,863,917 um of signal wire and 1,635,590 vias.
The peak came in the second pass; at 46 GB of 47 nothing else can run beside the router, and a larger block or more threads would not fit.

Routed layout
-------------

.. image:: ../doc/images/b4_routed.png

Drawn by flow/layout_image.py from the final database: the logic cells' area in grey (fill, decap and taps left out, so rows with fill alone are white), signal wires by layer (M2 and M3 grey, M4 red, M5 green, M6 light blue, M7 yellow), then the macros' outlines on top (store banks dark blue, data macros purple, tag macros orange) and the pins in red.
Long horizontal M6 buses cross the whole width, over the banks and the cluster macros, and M4 and M5 carry the local wiring of the logic between the macros.
M7 is used mostly in two columns between the banks and the middle band; its wires keep off the reserved tracks (the floorplan check below).
The logic sits in the middle band and around the macros; the corners at the west and east ends and the channels north and south of the middle hold fill alone.

Sign-off
--------

The first ``make signoff`` (flow of 566cbff) found three faults of the project's own, mended before the second:

- 5,414 supply pins of 2,707 kept tree buffers were on no net (grid failed, and ir could not count their current)::

      fail pins: 5414 supply pins are on no net of their kind (global_connect ties cells that were added late): clkbuf_regs_0_clk/VDD, ...

  global_connect leaves a dont_touch cell alone, and the tree's buffers are kept from the tree on; the fill stage now releases them for the connection (e0fb79e);
- the flow's final report read setup -22.2 ps where sign-off read -232.9 ps: extract_parasitics fills the database only, and the report timed pin loads without wires (one net read 4.39 fF there and 8.64 fF in sign-off). The final report, the views and the clock report now read the SPEF back after extraction (e0fb79e), and the final report then gave sign-off's figures exactly::

      timing: final slow setup WNS -232.9 ps TNS -183371.0 ps, hold WNS -40.6 ps TNS -4606.0 ps
      timing: final fast setup WNS 130.2 ps TNS 0.0 ps, hold WNS -84.4 ps TNS -16651.2 ps

- the scan shift run failed on chain 0 (40 of 1,975 bits wrong): the kit's flops are primitives that change their output in the clock's own instant, so behind the tree a flop on a deeper branch took its neighbour's new value. Each flop's output now has 20 ps in the run's cell models (d3970bf), and all 16 chains then passed on the same netlist.

The second ``make signoff`` (started at e0fb79e, with ``SIGNOFF_RECORD=--record``, which wrote runs/signoff.csv; its scan shift step ran the script as committed in d3970bf while the run went on) rebuilt fill, the final database and the GDS, and ended the whole run::

    SIGNOFF FAIL litija_isc (not signed off): 24 passed; failed: ir, electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both modes, func and shift, were timed at SS, TT and FF.
Passed: lock, design, bench, coverage, mutants, gatesim (24 runs on the synthesised and final netlists), size, equiv, rtl, structure, crossings, placement, macros, grid, routing, drc, lvs, corners, parasitics, power (156.0 mW, of which 131.8 mW is the fakeram macros' own figure, an estimate), sdc, constrained, exceptions and goals.
Its misses, each now a row of signoff/pending (electrical and ir were added after the run, so they read FAIL here and not OPEN)::

    fail setup/func/SS: -0.23288 ns (at least 0), u_coalescer.read_valid[1]_reg/QN to u_crossbar.gen_station[5].data_q[166]_reg/D; 3207 of 44278 endpoints miss, by 178.5 ns in all
    fail output_setup/func/SS: -0.1179 ns (at least 0), u_fetch4.out_data[194]_reg/QN to cluster4_rsp_line[194]; 201 of 1807 endpoints miss, by 4.966 ns in all
    fail hold/func/FF: -0.084448 ns (at least 0), u_fetch4.compare_thread[4]_reg/QN to u_fetch4.out_mask[13]_reg/D; 642 of 43250 endpoints miss, by 16.65 ns in all
    fail hold/func/TT: -0.066894 ns (at least 0), u_fetch4.compare_thread[4]_reg/QN to u_fetch4.out_mask[13]_reg/D; 373 of 43250 endpoints miss, by 9.662 ns in all
    fail hold/func/SS: -0.040645 ns (at least 0), u_fetch4.skid_line[180]_reg/QN to u_fetch4.out_data[231]_reg/SI; 257 of 43250 endpoints miss, by 4.606 ns in all
    fail port_skew/func/SS/clk: 0.12281 ns (at most 0.04715), u_fetch4.out_mask[12]_reg/CLK at 0.6744, mean 0.5516; 381 of 3617 port registers over
    fail slew/func/TT: 131.99 ps (at most 60), u_fetch2.g_entry[0].mask[5]_reg/CLK; 102 of 19913 pins over
    fail slew/func/SS: 387 pins over; worst u_coalescer.bank_higher[2][2]_reg/D 2.458 ns (at most 0.32), u_coalescer.bank_higher[0][0]_reg/D 2.172 ns (at most 0.32)
    fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_in[15], scan_in[7], scan_in[8], scan_out[10], scan_out[11] and 7 more
    fail drop/VDD: 8.3799 % (at most 3), 58.7 mV at u_fetch1.u_tags.u_macro (28.095, 125.904)
    fail drop/VSS: 9.01 % (at most 3), 63.1 mV at u_fetch1.u_tags.u_macro (28.095, 125.52)

The shift mode's hold misses are the same paths as func's.
The slew misses are long nets that the skipped repair after global route would have buffered.
The scan stitching joins the scan ports straight to the chains' end flops and inserts no port buffer; 12 of the 32 scan ports were left so, and where the other 20 got their buffers was not read.
The drop is at the pins of the six tag macros alone; sign-off's voltage list puts every other pin within 1.9% (13.1 mV on VDD at ``clkbuf_5_23_0_clk_regs``, the next worst). Why the grid reaches the tag macros so poorly has not been looked into.

The project's own checks ran after it on the same routed database (``make signoff``; the bus plan check by hand afterwards, see below):

.. list-table::
   :header-rows: 1

   * - check
     - result on the routed design
     - bad input, seen to fail
   * - scan shift (Icarus, all 16 chains of the final netlist)
     - pass, 1,975 bits compared
     - chain 3 cut: failed, as it must
   * - four-state run of the final netlist
     - pass after 173 clock edges
     - the run without a reset failed, as it must
   * - floorplan (outline, pins, macros, keep-outs, chains, M7 reservation)
     - pass: 47.77% at the floorplan, 3.0000:1, 2,795 of 2,795 reserved M7 tracks blocked, 0 of 1,265 M7 signal wire positions on them
     - 9 of 9 bad inputs caught
   * - SLVT share
     - pass: 1,489 of 122,355 cells (1.2%)
     - the 33% case failed, as it must
   * - clock budgets (extracted, slow corner)
     - fail: spread 209.5 ps against 94.3, insertion 718.1 ps against 565.8
     - the 0.1% budget failed, as it must
   * - bus plan
     - fail: 3,102 nets with more than 20 um off their buses' layers (bank read 3,081, ring 21); stations, stages, lengths and stretches hold
     - 11 of 11 bad inputs caught

In ``make signoff`` the bus plan's self-test crashed on the routed database: its M8 case made a second wire for a net that the router had already wired, and the encoder was handed nothing.
The case now replaces the routed wire (the commit after d3970bf), and the self-test and the plain check were then run on the final database by hand, not through make: a make target on it would have asked for the stage chain with the default ``DRT_INPUT``, and such a call started a new global route in the build folder, which was stopped, but only after it had written over ``5_1_grt_unrepaired.odb`` (at 4 threads).
So the database that B4 routed is no longer in the build folder; the routed, filled and final databases of B4 are unchanged.
The router was given no layers for the buses, so the bank read nets take M2 and M3 near their ends for more than the plan's 20 um.


Timing on the routed design
---------------------------

Sign-off's worst setup path, at the slow corner, runs from ``u_coalescer.read_valid[1]_reg`` (clocked at 584 ps on the ungated tree) to ``u_crossbar.gen_station[5].data_q[166]_reg`` (clocked at 529 ps behind station 5's gate); its last cell, an AO221x1, drives 42.3 fF of wire with a 0.56 ns slew (0.75 ns at the flop, 96 ps of setup)::

     1   42.3399    0.5572    0.1600    1.3954 ^ _101219_/Y (AO221x1_ASAP7_75t_L)
                    0.7488    0.1854    1.5807 ^ u_crossbar.gen_station[5].data_q[166]_reg/D (SDFHx1_ASAP7_75t_L)
                                       -0.2329   slack (VIOLATED)

That net is one of those that the repair after global route buffers; it was not applied in B4.
The worst hold path at the fast corner, ``u_fetch4.compare_thread[4]_reg`` to ``u_fetch4.out_mask[13]_reg/D`` (-84.4 ps), captures on the late branch behind ``u_fetch4.u_gate_out`` that the next section takes apart.

Why the tree comes apart at global route
----------------------------------------

The tree is built, balanced and repaired on placement parasitics, with clock wires estimated on M5.
On global-route parasitics some of its nets carry two to three times the wire capacitance of that estimate, so its branches no longer arrive together.
A light OpenROAD session on the unrepaired global-route database (``report_net`` under each estimate, and the worst path) shows it on the worst setup path, ``u_fetch4.out_mask[13]_reg`` to ``u_fetch4.g_line_select[3].fill_shown_reg``:

.. list-table::
   :header-rows: 1

   * - net (driver)
     - loads
     - wire cap, placement (fF)
     - wire cap, global route (fF)
     - driver delay, placement / global route (ps)
   * - ``wire14525`` (BUFx16f)
     - 4
     - 25.5
     - 42.3
     - 20.1 / 19.7
   * - ``clknet_leaf_24_clk`` (``clkbuf_leaf_24_clk``)
     - 2
     - 9.7
     - 29.8
     - 76.2 / 124.5
   * - ``clknet_2_2__leaf_u_fetch4.out_clk``
     - 5
     - 15.8
     - 27.4
     - 32.7 / 32.7
   * - ``clknet_leaf_0_clk_regs``
     - 6
     - 6.0
     - 6.5
     - 70.3 / 104.1

The launching register sits below the output gate ``u_fetch4.u_gate_out``, whose branch is reached through ``clkbuf_leaf_24_clk`` and three ``clkbuf_skew`` buffers 45 um away.
Its clock arrives at 611 ps on the placement estimate and at 778 ps on global route, while the capturing register, on the ungated tree, moves only from 542 to 588 ps.
The worst hold misses at the fast corner end on the same late-branch registers (``u_fetch4.out_mask[16]_reg/D`` first, from the repair's log); their paths were not read.
So setup and hold at global route are set mostly by the tree, not by the logic: the tree has to be balanced, and its repair judged, on routed clock nets (global-route parasitics at least) before any signal repair.
This was not done in B4.

What follows
------------

- Balance the tree on routed clock nets: route the clock nets first, estimate them from that route, and balance the branches and the macro groups there before any signal repair; then judge setup and hold on global-route parasitics with the tree fixed.
- Write the repair after detailed routing as a scripted ECO stage on the routed database (extracted parasitics, repair, incremental global route, detailed route of the touched nets), so that hold is mended where it is measured.
- Keep the repair on global-route parasitics short: in B4 the hold repair with buffers alone could not keep pace with a tree that had come apart.

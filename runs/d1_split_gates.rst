D1: split clock gates and a balance after the repair
====================================================

At run C2's global route every setup miss left after repair was the enable of a clock gate from a late port input (``rsp_ready``, ``wake_ready``), 131.7 ps at worst.
Each such gate clocked a whole 256-bit line, 256 to 299 registers on a tree of its own, so the tree clocked it up to 373 ps before its registers, while the port's input budget counts from the registers' clock.
Pass D1 splits those gates by location and moves the balance after the repair on placement parasitics, so that the balance is judged on the same global route that the repairs then use.

What went in
------------

D1 took run C2's placement (RTL of 0b435f0, C2's netlist, the power grid of 5a85ed4) and the flow of 7fc9d3d, 2d76757 and d06390a:

- every clock gate is an ICGx4 before the tree is built (ad7d497);
- a gate over 48 registers (``MAX_GATE_SINKS``) gets copies that share its clock, enable and test enable, each clocking a group of about 43 registers that lie together; 49 gates got 269 copies;
- the stages after the tree run in the order tree, restitch, repair on placement parasitics, balance on a global route, global route with its repairs;
- the repair after the tree leaves the gates free for their enable nets and bars ICG cells, since it stopped (RSZ-3006) on a split gate's enable net that ended on kept copies;
- the balance releases the tree buffers that the repair kept and keeps every tree buffer again at its end, since removing an idle kept buffer stopped it (ODB-0362);
- no setup repair clones gates, and the balance repeats the long branches of the gates it moves (b0e3d5c, first run here).

The split gates
---------------

On the tree as built (placement estimate, slow corner), a gate now clocks its registers 95 ps after its own clock pin on average (358 groups of 40 to 48 registers, 84 to 158 ps).
The reply gate of u_fetch3 is clocked at 380 to 446 ps and its registers at about 536 ps; at C2's global route the single gate was clocked at 287.9 ps and its registers at about 660 ps.
The latest register of clk came at 608.7 ps on the tree as built (C2: 637.7 ps).

The balance
-----------

.. list-table::
   :header-rows: 1

   * - step (D1, slow corner, global-route estimate)
     - branch means of clk
     - median
   * - tree as built (370 branches)
     - 497.3 to 708.0 ps
     - 573.4 ps
   * - after 51 gates were moved up (16 idle buffers removed)
     - 497.5 to 627.8 ps
     - 563.2 ps
   * - chains added to the early branches
     - 117 buffers, target 563.2 ps, 107 branches left up to a buffer delay (31.1 ps) late
     -
   * - the stage's own global route after its repairs
     - 516.3 to 625.5 ps, single registers 497.1 to 631.7 ps
     - 561.5 ps

The repairs at global route now move the branch means by little: the widest branch moved from 627.8 to 625.5 ps, where in C2 the repair between the balance and the route moved them from 504-729 ps to 582-875 ps.
The spread over all registers (134.6 ps) and the latest arrival (631.7 ps) are still over the tree's own budgets of 94.3 and 565.8 ps.
The tree builder makes two trees, one to the 370 gates and one to the ungated registers, and delays the second by five or six buffers (about 160 ps) to meet the first; that sets the insertion delay.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage of D1
     - setup WNS / TNS at SS
     - hold WNS at SS / FF
     - notes
   * - tree, placement estimate, before repair
     - -445.2 ps / -64.2 ns
     - -121.7 / -81.4 ps
     -
   * - after setup repair
     - -64.7 ps / -7.6 ns
     - -121.7 / -81.4 ps
     - 60 buffers in, 13 out, 1,415 cells resized
   * - after hold repair
     - -73.4 ps / -9.5 ns
     - +8.3 / -3.0 ps
     - 1,800 hold buffers; 681 s for the stage
   * - global route, before its repairs
     - -233.2 ps / -133.3 ns
     - -51.2 / -77.6 ps
     - no overflow, 30.29% of the resources, 2,137,775 um of wire
   * - after ``repair_design``
     - -197.9 ps / -110.6 ns
     - -51.2 / -77.6 ps
     - 211 buffers on 124 nets with slew violations
   * - after setup and hold repair
     - -60.6 ps / -1.5 ns
     - +10.0 / -29.7 ps
     - 293 buffers in, 89 out, 1,466 cells resized, 109 hold buffers; 52% utilisation

C2 at the same points: -341.2 ps before and -131.0 ps after the setup repair, hold -172.8 ps at FF before repair and -159 ps when the session ended.
The stage took 79 minutes, of which the setup repair took about 30 and the hold repair about 32.
The hold repair inserted buffers for about 500 iterations without lowering the total negative slack (-1.06 ns) before it found its way down to -0.11 ns.

The worst setup path before repair ended on an AND3x1 with a 0.37 ns slew on 24 fF inside u_fetch4's miss table (``command_line_equal`` to ``g_entry[5].mask``), which the repairs mend.

Paths by class at global route, after repair
--------------------------------------------

The setup misses left are two classes, both at the ports:

- the enables of u_fetch6's and u_fetch4's output gates from ``wake_ready``, -60.6 ps at worst (six copies of u_fetch6.u_gate_out, three of u_fetch4.u_gate_out);
- ``cluster3_rsp_line`` outputs from u_fetch3's output register, -53.2 ps at worst.

The worst enable path (slow corner):

.. code-block:: text

     561.2 ^ u_fetch5.g_buffer[0].data[84]_reg/CLK   (mean register arrival, where the port's budget starts)
     961.2 v input external delay                    400 ps
    1004.9 v cluster6_wake_ready (in)
    1037.4 v wire14331/Y (BUFx12f, 27.8 fF of wire from the port)
    1135.5 ^ _149771_/Y (INVx5, 98.1 ps behind that wire)
    1316.2 ^ u_fetch6.u_gate_out.u_icg_part5/ENA
    1346.8 ^ u_fetch6.u_gate_out.u_icg_part5/CLK     (the gate's clock at 403.8 ps)
     -63.1   library setup time (ICGx4)
     -60.6   slack (VIOLATED)

The gate is now clocked 157 ps before the mean register arrival, against 373 ps in C2, so the split took out most of the class.
What is left is the wire from the port to the enable logic (about 130 ps before the first gate of the logic) and the ICGx4's setup time of 63 ps.

The worst hold endpoints at FF are scan inputs of u_crossbar's return station 3 (-29.7 ps at ``gen_station[3].data_q[158]_reg/SI``).
That register is clocked late because the tree builder put its leaf buffer (``clkbuf_2_0__f_u_crossbar.gen_station[3].station_clk_part5``) 40 to 54 um from all twelve of its registers, which gives its clock pin a 0.15 ns slew at FF and 50 ps of wire delay.

Detailed routing
----------------

Detailed routing took the repaired database (``5_1_grt.odb``) at 11 threads, with nothing else heavy beside it, and ended clean after 13 passes in 3 h 45 min::

    [INFO DRT-0267] cpu time = 37:30:15, elapsed time = 03:45:24, memory = 38079.19 (MB), peak = 46022.20 (MB)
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
     - 6 to 11
     - 12
   * - violations after it
     - 60,873
     - 15,435
     - 12,921
     - 633
     - 92
     - 28
     - 21 to 1
     - 0
   * - time
     - 52 min
     - 83 min
     - 47 min
     - 27 min
     - 4 min
     - 5 min
     - about 5 min
     -

B4 ended after eight passes in 2 h 17 min at 12 threads, from 59,913, 13,860 and 11,510 violations after its first three.
D1's second and third passes took about twice as long for about as many violations, and its peak was the same 46.0 GB at one thread fewer, so this design takes no more than 11 threads here.
The routed design has 1,889,482 um of signal wire and 1,661,855 vias.

D1 was taken to fill, the final database and GDS without the ECO stage (``ECO_STAGE=0``, 3bc6be3), so that it is measured at sign-off as routed.
The first sign-off run stopped on the final netlist: Yosys could not read it, because the restitch stage names each scan port buffer and its net alike (``scan_out_buffer_10``).
The final stage now gives such nets a suffix (6870e8f, 26 nets), and its own report on the extracted design then read::

    timing: final slow setup WNS -89.1 ps TNS -17394.3 ps, hold WNS 5.1 ps TNS 0.0 ps
    timing: final fast setup WNS 170.2 ps TNS 0.0 ps, hold WNS -38.5 ps TNS -325.0 ps

B4's final report gave -232.9 ps and -84.4 ps at the same points.

Routed layout
-------------

.. image:: ../doc/images/d1_routed.png

Drawn by flow/layout_image.py from D1's final database, with the colours of B4's picture: logic cells' area in grey, signal wires by layer (M2 and M3 grey, M4 red, M5 green, M6 light blue, M7 yellow), store banks dark blue, data macros purple and tag macros orange.

Sign-off
--------

``make signoff ECO_STAGE=0`` with ``SIGNOFF_RECORD=--record`` (started at 6870e8f, which wrote runs/signoff.csv) ended the ``signoff run``::

    SIGNOFF FAIL litija_isc (not signed off): 24 passed; failed: ir; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ir check failed only on its pending row from B4 (``nothing fails under the pending row litija_isc:ir: remove the row``), so the row is removed.
The drop on D1 is 15.4 mV on VDD (2.2%, at ``clkbuf_5_22_0_clk_regs``) and 10.6 mV on VSS (1.5%), against 58.7 and 63.1 mV at the tag macros on B4; these rest on the fakeram power and are estimates.
Equivalence, the gate-level runs, drc, lvs, routing, grid, macros and the rest passed with the split gates.

.. list-table::
   :header-rows: 1

   * - class
     - B4 (sign-off)
     - D1 (sign-off, no ECO stage)
   * - setup, func, SS
     - -232.9 ps, 3,207 endpoints, -178.5 ns
     - -89.1 ps, 881 endpoints, -17 ns
   * - output setup, func, SS
     - -117.9 ps, 201 endpoints
     - -59.4 ps, 22 endpoints
   * - hold, FF / TT / SS
     - -84.4 / -66.9 / -40.6 ps
     - -38.5 (80 endpoints) / -21.9 (5) / met
   * - port-register skew, clk, SS
     - 122.8 ps, 381 of 3,617 over 47.2 ps
     - 67.8 ps, 58 of 3,616 over
   * - clock slew at TT
     - 102 pins over 60 ps, worst 132.0 ps
     - 382 pins over, worst 163.2 ps
   * - signal slew at SS
     - 387 pins over, worst 2.458 ns
     - 204 pins over, worst 3.189 ns
   * - scan ports without a buffer
     - 12
     - 0
   * - static IR drop, VDD / VSS
     - 8.4% / 9.0%
     - 2.2% / 1.5%
   * - power (estimate)
     - 156.0 mW
     - 157.7 mW

The sign-off lines::

    fail setup/func/SS: -0.089127 ns (at least 0), u_fetch5.out_valid_reg/QN to u_fetch5.u_way1.u_macro/we_in; 881 of 44862 endpoints miss, by 17 ns in all
    fail output_setup/func/SS: -0.059355 ns (at least 0), u_fetch3.out_data[188]_reg/QN to cluster3_rsp_line[188]; 22 of 1807 endpoints miss, by 0.3963 ns in all
    fail hold/func/FF: -0.03848 ns (at least 0), u_crossbar.gen_station[3].data_q[175]_reg/QN to u_crossbar.gen_station[3].data_q[158]_reg/SI; 80 of 43834 endpoints miss, by 0.3255 ns in all
    fail port_skew/func/SS/clk: 0.067809 ns (at most 0.04715), u_fetch4.g_line_select[4].fill_shown_reg/CLK at 0.5777, mean 0.5099; 58 of 3616 port registers over
    fail slew/func/TT: 163.15 ps (at most 60), u_fetch1.g_buffer[0].data[87]_reg/CLK; 382 of 20069 pins over
    fail slew/func/SS: 204 pins over; worst u_coalescer.bank_higher[1][1]_reg/D 3.189 ns (at most 0.32), u_coalescer.bank_higher[2][2]_reg/D 3.111 ns (at most 0.32)

The clock slew misses grew from 102 to 382 pins: the split gates' branches are shallow, and some of their leaf buffers stand far from their registers, as the hold path above shows.
The signal slew misses are long nets that the repair at global route left and that the ECO stage repairs on the extracted design; it was not run here.
The project's own checks then ran on D1's final database in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result on D1
   * - scan shift (all 16 chains of the final netlist)
     - pass; the run with chain 3 cut failed, as it must
   * - four-state run of the final netlist
     - pass; the run without a reset failed, as it must
   * - floorplan
     - pass, 47.85% of the fixed core at the floorplan; all 10 bad inputs caught
   * - bus plan
     - fail: one stretch of ``rd_out[138]`` from the banks runs 104.2 um, from the repeater ``wire19019`` to ``u_crossbar.gen_station[3].data_q[138]_reg``, against the plan's 100 um (4 failures, one for each bank); all 13 bad inputs caught
   * - SLVT share
     - pass: 3,221 of 123,230 cells (2.6%)
   * - clock budgets (extracted, slow corner)
     - fail: clk spread 145.5 ps against 94.3 ps and insertion 615.6 ps against 565.8 ps; port registers 499.0 to 615.6 ps, mean 540.8 ps
   * - views, netlist latency runs
     - still running when this was written


What comes next
---------------

- The ECO stage on D1's routed database (``5_2_drt.odb``), then fill, the final database and sign-off again.
- The restitch should name a scan port buffer's net apart from the buffer, so that the final stage has nothing to rename.
- The leaf buffers: a buffer that drives registers alone should stand at the middle of its registers (a script change is written, not yet run); this is the likely cause of most of the clock slew misses and of the worst hold paths.
- The ``wake_ready`` enables: the wire from the port costs about 130 ps before the enable logic, and the ICGx4 takes 63 ps of setup. If the ECO stage cannot close them, the output gate's enable can be made independent of ``wake_ready`` (the gate opens for either case, and a hold select on the register's input takes the port's decision), an RTL change whose reason is the path above.
- The tree's insertion delay: the builder's two trees and its delay buffers between them (about 160 ps) keep the latest register at 632 ps against a budget of 565.8 ps.

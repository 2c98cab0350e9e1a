V4: the leaf balance routed, and the threshold swap ECO
=======================================================

V4 is ``make signoff THREADS=11 SIGNOFF_RECORD=--record`` on a clean clone of 4f603f7 with an empty build folder, run from 01:46 to about 07:10 on 24 December 2026.
It carries the leaf balance of runs/w1_w2_leaf_balance.rst, and every stage up to global route equals W1 and W2 line for line.
Detailed routing was clean after its stubborn tiles passes in 2 h 52 min.

Its ``signoff run`` ended SIGNOFF FAIL: 25 checks passed, slack and clocks stayed open under their pending rows, and electrical failed on one item only, because nothing failed under its pending row any more::

    fail pending/* : nothing fails under the pending row litija_isc:electrical: remove the row

So V4 closes the electrical class, but the verdict of this build is FAIL, and V4 is not a release; release 1.1 (V3) stands.
The row is removed on main after V4, and its ``--record`` row was not committed.

.. image:: ../doc/images/v4_routed.png

The picture is V4's final database, drawn by ``flow/layout_image.py`` in the style of the README's picture of V3.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - class (sign-off)
     - V4 (4f603f7)
     - V3 (release 1.1)
   * - setup at SS
     - -50.4 ps, 233 of 44,877 endpoints, 2.80 ns in all; worst ``u_coalescer.wr_done_reg`` to ``u_coalescer.ready[1][3]_reg``
     - -50.4 ps, 321, 3.95 ns
   * - outputs at SS
     - -32.2 ps, 7 of 1,807 (``cluster2_rsp_line[196]``)
     - -39.3 ps, 5
   * - hold at FF / TT / SS
     - -10.9 ps (7) / met (+0.7 ps) / met (+6.2 ps)
     - -9.0 ps (16) / -6.0 ps (4) / -5.3 ps (2)
   * - clock pins over 60 ps slew at TT
     - 4, worst 72.6 ps at ``u_fetch2.g_line_select[12].fill_shown_reg/CLK``
     - 11, worst 117.0 ps
   * - signal slew at SS, port buffers
     - no pin over, every scan port meets a buffer (electrical closed)
     - 3 pins, worst 0.328 ns
   * - port-register skew
     - passes
     - passes
   * - static IR drop, power (estimates)
     - 1.94%, 157.8 mW
     - 1.55% and 1.47%, 156.9 mW
   * - placed cells
     - 121,347
     - 121,338

The worst FF hold path runs from ``u_crossbar.gen_station[3].data_q[228]_reg`` to the scan input of ``u_fetch5.skid_line[246]_reg``.
The flow's final report reads the same setup and hold figures as sign-off, and puts the ``wake_ready`` gate enable (``u_fetch1.u_gate_out.u_icg/ENA``) second at -42.9 ps, where it read -68.6 ps at global route.
The steps of ``make signoff`` after ``signoff run`` ended 7 passed and 2 failed (``signoff run`` and the clock budgets): the scan shift run (1,986 bits on 16 chains), the four-state run, the floorplan check (1,128 M7 signal wire positions, none on a reserved track), the bus plan check (bank read at 30.0% on M2 and M3, every stretch within 100 um), the SLVT check (1.4%), the views (13 of 13 damaged views caught) and the netlist latency runs pass.
The clock report reads a ``clk`` spread of 109.4 ps against 94.3 ps and a latest register at 574.2 ps against 565.8 ps at the slow corner (V3: 113.9 and 560.5 ps); the fast corner is within both.

.. list-table:: Latency runs on V4's routed netlist, slow-corner delays, 0.943 ns
   :header-rows: 1

   * - cluster
     - hit cycles
     - fill cycles
     - fill margin
   * - 1
     - 4
     - 8
     - 57 ps
   * - 2
     - 4
     - 8
     - 21 ps
   * - 3
     - 4
     - 8
     - 53 ps
   * - 4
     - 4
     - 8
     - 67 ps
   * - 5
     - 4
     - 8
     - 36 ps
   * - 6
     - 4
     - 8
     - 53 ps

Every port transfers 271.47 Gb/s in the workload run.

The threshold swap ECO on V4 (E6)
---------------------------------

E6 ran the new stage ``5_3_swap`` (``flow/eco_swap.tcl``) on V4's routed database, in a work tree of main at 8 threads, with V4's build folder copied so that no earlier stage ran again.
The stage extracts the routed design, keeps the tree, the barred cell families and every cell within 25 ps of a hold miss, and lets ``repair_timing`` swap cells to a faster threshold twin only (R, L and SL cells of one function share outline, pins and metal), then fails unless every change is such a swap.
Its lines, on the extracted routed wires with the flow's constraints::

    eco: routed slow setup WNS -50.4 ps TNS -2894.9 ps, hold WNS 6.2 ps TNS 0.0 ps
    eco: routed fast setup WNS 158.0 ps TNS 0.0 ps, hold WNS -10.9 ps TNS -19.6 ps
    eco: routed 242 setup and 7 hold endpoints fail, 0 slew and 0 capacitance violations
    eco: setup_swap slow setup WNS -42.8 ps TNS -132.5 ps, hold WNS 6.2 ps TNS 0.0 ps
    eco: setup_swap fast setup WNS 158.0 ps TNS 0.0 ps, hold WNS -10.9 ps TNS -19.6 ps
    eco: setup_swap 19 setup and 7 hold endpoints fail, 0 slew and 0 capacitance violations

The stage swapped 286 cells. Its own figures after the swaps are read on the input's SPEF, read again after the swaps, and they are wrong for hold: the fill and final stages that followed, which extract the swapped design afresh, read::

    timing: final slow setup WNS -40.9 ps TNS -96.7 ps, hold WNS -10.1 ps TNS -10.1 ps
    timing: final fast setup WNS 159.1 ps TNS 0.0 ps, hold WNS -44.8 ps TNS -291.6 ps

So the swaps took the coalescer's setup class out (the worst path left is the ``wake_ready`` gate enable at -40.9 ps, whose cells are SL already), but made hold fail at SS and worse at FF.
The worst SS hold path runs from ``u_fetch3.out_data[45]_reg``, now ``SDFHx1_ASAP7_75t_SL``, through an SL inverter into ``wd_in[45]`` of a data macro, whose hold time is 50 ps.
Several swaps on one path add up, so a cell that kept 25 ps of hold before any swap is no safe choice, and the stage's timing after its swaps did not show it.
The cause of the wrong figures inside the stage (most likely the swapped cells' nets left without parasitics after the SPEF was read again) was not looked into.
E6 is not kept: ``ECO_STAGE`` stays 0.

Faults met on the way:

- the first run on V4 stopped with signal 11 in the global router's ``addDirtyNet``, called from a swap, because the router's callbacks were on the database without its grid; the stage now opens an incremental global route on the routed design's guides first and never closes it;
- a trial on W1's global-route database showed the resizer making a hold buffer (``HB4xp67_ASAP7_75t_R``) a ``BUFx4_ASAP7_75t_SL``, a cell of another family; the stage's twin check stopped on it, as it must, and the barred families are kept since;
- the hold rounds, which slow data cells of failing hold paths to their slower twins, stopped on V4 with ``invalid command name "NULL"`` while reading the hold paths, and on the global-route estimate they read hold worse after each swap, because the timer drops a swapped cell's net parasitics; they are off (``ECO_SWAP_HOLD_ROUNDS`` = 0) and hold is not repaired by the stage.

Not done
--------

- The ECO's database was not taken through ``signoff run``; its figures above are the flow's final report, which matched sign-off on V4's unswapped design (-50.4 ps, FF hold -10.9 ps in both).
- The next step for the stage is a hold check on a fresh extraction after the swaps, with the swaps that break hold taken back, or a hold keep that counts the whole path.
- ``ECO_STAGE`` stays 0 by default, so no clean build has run the swap stage yet.
- FF hold (7 endpoints, worst -10.9 ps), the ``wake_ready`` gate enable, four clock pins over the slew limit and the clock spread stay open.

B2: first full pass
===================

The RTL of 29a2cc0 was taken from synthesis through placement, clock tree, routing, fill and GDS with the flow of e3f003c, and the whole sign-off run was made on the result.
Setup is at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner, with the flow's SDC, OCV derates and uncertainty.
Every OpenROAD stage ran at 10 threads; placement ran at 8.

Placement
---------

Run P7 is the placement of 7d91532 (the RTL and flow of P6) at 8 threads: WNS -29.0 ps and TNS -362 ps, against -27.9 and -510 ps for P6 at 4 threads.
A placement of the same commit at 2 threads (P7a, made for the bus plan) gave -14.8 and -273 ps.

.. list-table::
   :header-rows: 1

   * - class (ps)
     - P6
     - P7
   * - port in
     - -7.2
     - -4.1
   * - port out
     - +0.7
     - +0.3
   * - hit cycle
     - +487.9
     - +486.2
   * - miss request
     - +410.1
     - +411.4
   * - arbitration
     - +73.2
     - +70.6
   * - bank read
     - +162.5
     - +154.3
   * - return
     - +703.8
     - +705.8

A first try at P7 placed a netlist left over from an older RTL (90,688 cells, WNS -69.7 ps), because the floorplan's first stage did not depend on the synthesised netlist.
It now does (27e507a).

Clocks without wires
--------------------

The first tree on P7 looked good after repair, with setup at -46.6 ps and hold met, but global route then read::

    timing: global_route slow setup WNS -320.3 ps TNS -196963.1 ps, hold WNS -284.2 ps TNS -51996.8 ps
    timing: global_route fast setup WNS 85.9 ps TNS 0.0 ps, hold WNS -262.5 ps TNS -161612.8 ps

The macros' clocks arrived at 640 to 830 ps, and one tree net (``delaynet_68_clk``, three loads spread over 100 um) carried 49 fF.
The same net read 3.5 fF in the stages after the tree, which is its pins alone.
The resizer's placement estimate leaves the nets of ideal clocks without wires, and every stage after the tree had read the SDC, with clocks still ideal, before estimating.
The balance, the hold and setup repair and the clock report had all worked on a tree with no wire delay, and the trial B1 had the same fault.
Each stage now makes the clocks propagated before it estimates (e3f003c), and the net then reads 21 fF.

The macro branches were also too late once their wires counted: tapped two levels above a register leaf, they reached the fetch macros 100 to 200 ps after the registers.
They are now tapped five levels up and delayed to the latest branch like a gated branch.
The repair after global route also stopped at once, since the resizer will not buffer a net that ends on a kept clock gate::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_crossbar.gen_station\[3\].u_gate.enable

The gates are now released for that repair, with their sizes held by dont_use.

Clock tree and repair
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - tree, balanced
     - -261.7 / -123,071
     - -98.3 / -204,807
   * - after setup and hold repair
     - -91.7 / -8,181
     - -3.6 / -3.9
   * - global route
     - -189.4 / -171,603
     - -99.5 / -20,296
   * - global route, before repair
     - -189.4 / -171,603
     - -99.5 / -20,296
   * - global route, after repair and incremental route
     - -231.9 / -144,924
     - -15.5 / -813

The repair after the tree ended at the clock gates' enables.
A gate sits a level above its registers and has a subtree of its own below it, so its clock pin is reached 150 to 215 ps before its registers, and an ICGx1 takes 75 to 94 ps of setup at the slow corner.
The worst path after the tree runs from ``cluster4_wake_ready`` (400 ps outside) through five gates to ``u_fetch4.u_gate_out.u_icg/ENA`` and misses by 261.7 ps; the reply gate's enable, which takes ``rsp_ready``, is the worst path after every repair::

    final |  186 | 1872 | 254 | 1 | 191 | +0.0% | -113.049 | -327.7 | -771.9 | 27 | u_fetch3.u_gate_reply.u_icg/ENA

After setup repair on global-route parasitics only 27 endpoints failed, with TNS -0.8 ns.
Hold repair then put HB4 delay cells on paths with little setup slack, and those cells take 113 to 119 ps at the slow corner against about 25 at the fast one.
One such path (``u_fetch4.g_entry[7].mask[28]`` to ``g_line_select[9].fill_shown``) carries two of them and misses setup by 231.9 ps, and TNS rose to -145 ns.
Detailed routing was started on that database, since a new global route and repair take about an hour.

A trial that copied every clock gate with more than 24 registers (599 copies of 104 gates) and legalised them beside their registers was stopped: the enables then fanned out to a dozen gates each, setup after the tree read -556 ps, and repair made no progress in 15 minutes.

Clock tree
----------

``make clock_report`` on the repaired tree (placement parasitics, clocks propagated) gave::

    clock: clk      slow   all              19564    579.8    642.6    718.8    139.0     76.2
    clock: FAIL clk spread 139.0 ps over the limit of 94.3 ps at slow
    clock: FAIL clk insertion 718.8 ps over the limit of 565.8 ps at slow
    clock: clk      fast   port              3600    347.7    380.0    435.3     87.6     55.3

The tree builder puts its latency buffers (``delaybuf_*``) in chains at the root and drives leaf buffers up to 100 um away from their last stage, so the tree is about 650 ps deep before the balance adds its own buffers.

Detailed routing
----------------

Detailed routing of the global-route database ran at 12 threads.
Its first pass took 48 minutes and peaked at 43.6 GB, and it ended with 60,079 violations::

    [INFO DRT-0267] cpu time = 08:43:50, elapsed time = 00:48:21, memory = 39376.80 (MB), peak = 43566.50 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 60079 violations.

The second pass was still short of 20% after 18 minutes, and the machine had no memory left for any other run.
The router was stopped there, since the database already carried the setup loss from the HB cells, and the machine was given to the next pass with both faults mended.
So fill, GDS, the final extraction and the sign-off run were not reached in B2, and nothing in it is a sign-off figure.
Whether the block routes clean, and in how many passes, is still open.

What follows
------------

Run B2 gave two changes, made after RTL freeze with that reason:

- the reply and output registers' clock gates open for either outcome of ``rsp_ready`` and ``wake_ready``, and those inputs select at the flops' data (101dd98);
- hold is repaired with plain buffers after global route (8026027).

Still open from B2: the tree builder's latency chains, which make the tree about 650 ps deep and leave 139 ps of spread, and the router's memory and time at this size.

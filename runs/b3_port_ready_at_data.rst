B3: port ready inputs at the flops' data
========================================

Run B3 took the two changes that run B2 called for (101dd98, with the flow of 82b82c2) through placement, clock tree and repair, to see whether moving ``rsp_ready`` and ``wake_ready`` from the reply and output gates' enables to their flops' data select would pay for itself.
It ran at 12 threads.

The change costs 5,381 cells in synthesis (103,631 against 98,250), one 2:1 select per reply and output flop, and each ready input now drives about 560 selects in its fetch unit.

.. list-table::
   :header-rows: 1

   * - stage
     - B2 WNS / TNS (ps)
     - B3 WNS / TNS (ps)
   * - placement
     - -29.0 / -362
     - -62.9 / -23,911
   * - tree, balanced
     - -261.7 / -123,071
     - -331.5 / -416,343
   * - after setup and hold repair
     - -91.7 / -8,181
     - -186.1 / -250,625
   * - hold after repair (fast)
     - -3.6
     - -2.3

At placement, with ideal clocks, the ready inputs' fan-out shows at once::

    timing: port_in       slack   -60.3 ps  cluster4_rsp_ready -> u_fetch4.reply_line[242]_reg/D

After the tree the worst paths are no longer the reply and output gates but the miss-table entry gates, whose enables come from the tag macro's compare::

    Startpoint: u_fetch6.u_tags.u_macro
    Endpoint: u_fetch6.g_entry[2].u_gate.u_icg
       -331.5   slack (VIOLATED)

The tree was also deeper than in B2 (latest branch 735.1 ps against 651.0), so part of the loss is the tree's own spread.
The change made the run worse at every stage, so it was taken back (ea2336b), and the RTL stands again at its freeze point, 29a2cc0.
Global route and detailed routing were not run for B3.

What the two runs show together is that every clock gate whose enable arrives late in the cycle loses 150 to 215 ps to the gate's early clock, whichever input makes it late.
The next pass needs either gates placed and clocked beside their registers with a shallow subtree, which the trial in B2 did not achieve, or enables registered a cycle earlier.

``make clock_report`` on the B3 tree gave a spread of 162.0 ps and an insertion of 821.8 ps at the slow corner, against 139.0 and 718.8 ps in B2, and its 1 ps budget case failed as it must.

Run B4 then started the flow of 7c0ede5 on the reverted RTL.
Its placement (P9, 10 threads) gave WNS -14.8 ps and TNS -273 ps, and its tree and repair::

    timing: tree slow setup WNS -243.1 ps TNS -81135.9 ps, hold WNS -88.7 ps TNS -29706.2 ps
    timing: setup_repair slow setup WNS -84.0 ps TNS -704.6 ps, hold WNS -88.7 ps TNS -29740.6 ps
    timing: hold_repair slow setup WNS -84.0 ps TNS -6432.8 ps, hold WNS 5.5 ps TNS 0.0 ps
    timing: repaired slow setup WNS -108.2 ps TNS -6938.8 ps, hold WNS 5.5 ps TNS 0.0 ps

Hold repair with the HB cells after the tree also costs setup (TNS from -0.7 to -6.4 ns), as it did after global route in B2.
Its global route had not finished when this record was written.

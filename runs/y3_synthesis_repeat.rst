Y3: synthesis of identical inputs gave three netlists on one machine
====================================================================

Runs Y1 and Y2 (y1_k1_k2_repeatable_synthesis_and_repairs.rst) split elaboration and synthesis into two Yosys processes and found one netlist in every repeat after that.
Y3 shows that this does not hold in every case.

All runs below synthesised the RTL of cf8a40a with the scripts of 7c81632 (``flow/synth_read.tcl``, ``flow/synth.tcl``, ``flow/config.mk``; synthesis on one thread), on the machine that was booted at 17:30 on 24 December 2026 and ran all of them.
The synthesis stamp of the V5 build and of the main build was the same (0224387e), so their inputs were byte for byte the same.

.. list-table::
   :header-rows: 1

   * - run
     - when
     - where
     - netlist (md5 of ``1_synth.v``)
     - cells
   * - V5's synthesis
     - 24 December, 17:44
     - /work/rel6/build/litija_isc
     - 01ef259d
     - 98,423
   * - the main build's synthesis
     - 24 December, 18:29
     - /var/cache/litija_main/litija_isc
     - 5a5fc1f1
     - 98,423
   * - the V5 clone at dd48ca1 (only the bench's arguments in design.json differ)
     - 25 December, 00:10
     - /work/rel6/build/litija_isc
     - differs from V5's by 454 diff lines (overwritten before its checksum was taken)
     - 98,423
   * - two side by side, main's design.json
     - 25 December, 00:18
     - /tmp/sr1, /tmp/sr2
     - 35bf8acb, both
     - 98,423
   * - one with the design.json of 7c81632
     - 25 December, 00:24
     - /tmp/sr3
     - 35bf8acb
     - 98,423

The elaborated RTLIL (``elaborated.il``) was the same in the four runs of 25 December (d78b8499); that of the two runs of 24 December was not kept.
The statistics of all five netlists are the same line for line, and the netlists differ only in which of several equal nets a buffer reads or drives (121 diff lines between the main build's netlist and 35bf8acb, 454 between V5's and 35bf8acb).
So the netlists are the same logic, but the placement, which follows the netlist's order and names, need not repeat.

What this rules out: the bench's arguments in design.json (the runs of 7c81632's and of main's design.json agree), the build folder's path (/tmp/sr1 and /tmp/sr2 agree), and the elaboration's parse order.
What it does not find: the cause of the difference between the two runs of 24 December. Both ran while other builds were loading the machine; the four of 25 December ran beside one detailed routing run only. The cause was not looked into further.

Consequences:

- The V5 build went on from its own netlist: after the 00:10 run, V5's netlist, statistics and stamp were put back from copies and the clone was reset to 7c81632, so that the stamps of every later stage matched and detailed routing started from V5's global route.
- The synthesis stamp no longer counts design.json's bench entries (b906a54), so a change of the tests alone does not synthesise again.
- A rebuild from an empty build folder may not repeat a pass's placement exactly; a pass's figures stand only for its own build.

S1: first synthesis at full size
================================

The whole RTL at commit 87323cb was synthesised flat at the slow corner (``make synth``, 122 to 132 s) with ``MISS_ENTRIES`` = 8.
Timing was read in OpenSTA with the functional constraints, ideal clocks and no wires.
Macro timing rests on the typical-only fakeram views, so every figure that includes a macro is an estimate.

.. list-table::
   :header-rows: 1

   * - unit, synthesised alone
     - cells
     - flops
     - cell area (um2)
     - plan's estimate (cells)
   * - ``fetch_unit``, each of six
     - 11,715
     - 2,704
     - 1,606
     - 4,800
   * - ``fill_crossbar``
     - 17,791
     - 1,602
     - 1,851
     - 11,000
   * - ``miss_coalescer``
     - 8,305
     - 700
     - 927
     - 4,500
   * - ``store_control`` and ``ring_node``
     - 2,809
     - 627
     - 374
     - 4,500
   * - whole block, flat
     - 88,044 (80,043 without buffers)
     - 19,157
     - 11,797
     - 49,000

The count is 1.8 times the plan's.
Flops hold most of it: each fetch unit keeps seven 256-bit lines (reply, reply skid, fill register, three fill-buffer entries, fill output register), which the plan's estimate left out apart from the credit storage.
ASAP7's scan-ready flops have only an inverted output, which costs 15,440 inverters, and the delay-oriented mapping builds the crossbar's one-hot selects from two-input gates.
An area-oriented mapping of the crossbar alone halved it (17,791 to 8,909 cells), but over the flat block it saved only 4,238 cells (83,806) and 550 um2, so the delay mapping was kept.

``MISS_ENTRIES`` is 8.
Synthesised alone, a fetch unit has 10,110 cells at 4 entries, 11,715 at 8 and 13,607 at 12, so 4 would come nearest 49,000, at about 78,000 cells.
Four entries cannot reach the fill rate, though: an entry lives at least five cycles from its miss to its fill, so four entries give at most 0.8 fills a cycle per cluster before any queueing, against the 0.67 that four lines a cycle need, and the tables then hold too few lines for the banks to find a cluster with a credit every cycle.
Eight entries give the scheduler that choice, and the workload run measured 4.0 lines a cycle with them.
The five cycles above are too few: an entry is held for about nine, from the ``req_ready`` decision that counts its lookup until its fill leaves the fill register, and run M1 (the bench's all-miss window with 4 to 8 entries) measured 2.67, 3.34, 3.76, 4.00 and 4.00 lines a cycle for the block with 4, 5, 6, 7 and 8 entries.

Worst setup slack was -191.8 ps, over 2,681 endpoints.
Almost all of it starts at ``clusterN_rsp_ready`` (2,668 endpoints, -191.8 ps) and ``clusterN_wake_ready`` (862 endpoints, -97.2 ps), which pass about 22 gate levels of the fetch unit's port logic after their 400 ps input delay.
The worst path between registers was -52.1 ps, from the tag macro to the fetch unit's held tag word.
The other classes had room: hit cycle +260 ps, arbitration +310 ps, output ports +176 ps, miss request +629 ps, bank read +586 ps, return +734 ps.

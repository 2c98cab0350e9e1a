M1: fill rate against the miss-table size
=========================================

M1 ran the bench's ``test=workload`` on the RTL of cf8a40a with ``MISS_ENTRIES`` set to 4, 5, 6, 7 and 8 in a copy of ``rtl/litija_isc.sv``, built by Verilator with the options of sign-off's bench, seed 1, at 0.943 ns.
Its all-miss window has every cluster miss every cycle on lines of its own, spread evenly over the four banks, with ``rsp_ready`` and ``wake_ready`` at 1, and reports the block's fills over 1,200 cycles.

.. list-table::
   :header-rows: 1

   * - ``MISS_ENTRIES``
     - fills in 1,200 cycles
     - hits in the window
     - lines a cycle, block
     - fills a cycle, one cluster
   * - 4
     - 3,204
     - 0
     - 2.670
     - 0.45
   * - 5
     - 4,002
     - 0
     - 3.335
     - 0.56
   * - 6
     - 4,506
     - 196
     - 3.755
     - 0.63
   * - 7
     - 4,800
     - 0
     - 4.000
     - 0.67
   * - 8
     - 4,800
     - 0
     - 4.000
     - 0.67

An entry is held from the ``req_ready`` decision that counts its lookup until its fill leaves the fill register, about nine cycles, so a cluster's 0.67 fills a cycle need about six entries before any queueing.
The specification's old derivation (five cycles, so 0.8 fills a cycle at 4 entries) is corrected in its section "Sizes and margins".
With 6 entries some of the window's requests hit lines still cached from earlier in the run, so that run does not miss every cycle.
Only this evenly spread pattern was run; a window whose misses crowd into fewer banks was not, and 8 entries are kept.

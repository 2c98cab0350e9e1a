V2: a release build that failed sign-off on its netlist
=========================================================

V2 is ``make signoff THREADS=11 SIGNOFF_RECORD=--record`` on a clean clone of cef9711 with an empty build folder, meant as release 1.1.
It ran from 12:43 to about 17:00 on 23 December 2026, detailed routing included (2 h 14 min, clean after 9 passes, peak 42.9 GB).
Its ``signoff run`` ended SIGNOFF FAIL, because the tree stage of cef9711 wrote two output ports' buffers into a netlist that joins the port to the driver's net as well, and the project's four-state step failed because its testbench at cef9711 still expected the core reset of the old RTL.
So V2 is not a release and is not tagged; release 1.0 (V1) stands, and runs/signoff.csv keeps V1's figures.
The row that ``--record`` wrote in the clone was not committed.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage (stage log lines)
     - V2
     - K4 (development pass)
     - V1
   * - synthesis
     - 99,044 cells, 112 s
     - 98,950 cells
     - 98,671 cells
   * - placement
     - WNS -36.2 ps, TNS -461.8 ps
     - see y1_k1_k2_repeatable_synthesis_and_repairs.rst
     - -12.3 ps, -384.3 ps
   * - leaf buffers moved to their registers' middle
     - 195 of 1,886 (62.5 um away at most)
     - 
     - 258 of 1,886 (94.9 um)
   * - restitch
     - 31 scan port buffers and 3 other port buffers
     - 35 scan port buffers (no others before cef9711)
     - 
   * - tree repair on placement parasitics
     - setup -103.1 ps, hold +9.3 ps at SS and +4.6 ps at FF
     - -103.1 ps (K3's tree)
     - -115.4 ps, +9.6 ps and +1.8 ps
   * - global route, before its repairs
     - -190.6 ps, TNS -27.9 ns; hold -34.8 ps at FF
     - 
     - -230.1 ps, TNS -118.0 ns; -68.5 ps
   * - design repair at global route
     - 431 buffers on 257 nets; -125.7 ps
     - 439 buffers
     - 
   * - hold repair
     - 1,115 buffers
     - 1,383 buffers
     - 1,716 buffers
   * - after the repairs and the route of the changed nets
     - -26.4 ps, TNS -144.2 ps; hold +10.7 ps at SS, -0.3 ps at FF
     - -49.9 ps, TNS -514.2 ps; -6.2 ps at FF
     - -69.8 ps, TNS -2.2 ns; -0.5 ps at FF
   * - detailed route
     - 0 violations after 9 passes (54,254 after the first, 11,249 after the second), 134 minutes, peak 42.9 GB
     - 0 after 9 passes, 143 minutes, 43.6 GB
     - 0 after 8 passes, 180 minutes, 45.9 GB
   * - final report
     - setup -50.4 ps, TNS -4.0 ns; hold -5.3 ps at SS, -9.4 ps at FF
     - -39.2 ps, TNS -3.5 ns; +6.3 ps at SS, -8.4 ps at FF
     - -132.0 ps, TNS -29.6 ns; +0.4 ps at SS, -18.9 ps at FF

V2 reached global route 23 ps better than K4 (-26.4 against -49.9 ps) with fewer hold buffers (1,115 against 1,383), and then lost 24 ps in routing where K4 gained 10.
Its placement and netlist differ from K4's (the reset's third level, the port buffers and 11 threads from the start, where K4 placed at 8), so the two are not one design routed twice.

Sign-off
--------

``signoff run`` (runs in the clone's build folder, not committed) ended SIGNOFF FAIL: 22 checks passed; structure, equiv and rtl failed; slack, clocks and electrical stayed open under the pending rows of cef9711.

.. list-table::
   :header-rows: 1

   * - class (sign-off)
     - V2
     - K4 (development pass)
     - V1 (release 1.0)
   * - setup at SS
     - -50.4 ps, 321 of 44,877 endpoints, TNS -4.0 ns; worst ``u_coalescer.head_same[4][3]_reg`` to ``u_coalescer.ready[2][1]_reg``
     - -39.2 ps, 299
     - -132.0 ps, 1,400
   * - outputs at SS
     - -39.3 ps, 5 of 1,807 (``cluster5_rsp_line[86]``)
     - -15.9 ps, 14
     - -14.1 ps, 14
   * - hold at FF / TT / SS
     - -9.0 ps (16) / -6.0 ps (4) / -5.3 ps (2); worst at FF and TT from ``scan_in[13]``
     - -8.4 ps (23) / -0.5 ps (2) / met
     - -18.9 ps (173) / -4.5 ps (1) / met
   * - port-register skew of ``clk`` at SS
     - 38.0 ps, none of 3,614 over 47.2 ps
     - 41.8 ps, none over
     - 64.5 ps, 103 over
   * - clock pins over 60 ps slew at TT
     - 11, worst 117.0 ps at ``u_fetch5.g_line_select[14].fill_shown_reg/CLK``
     - 14, worst 125.5 ps
     - 23, worst 119.9 ps
   * - signal slew at SS
     - 3 pins, worst 0.328 ns at ``u_fetch1.g_line_select[2].fill_shown_reg/SI``
     - 3 pins, 0.345 ns
     - 169 pins, 3.519 ns
   * - ports without a buffer
     - none (the item passes)
     - 4
     - none
   * - crossings
     - pass (the third reset level of 9ff1cda)
     - fail
     - pass
   * - structure, equiv, rtl
     - fail: ``cluster6_rsp_hit`` and ``cluster6_rsp_valid`` have two drivers and a loop in the final netlist
     - pass
     - pass
   * - placed cells, wire, power, IR drop (estimates)
     - 121,338; 1.74 m; 156.9 mW; 1.55% of VDD
     - 121,630; 1.78 m; 157.4 mW; 1.73%
     - 123,110; 1.89 m; 157.6 mW; 1.43% VDD

The project's own steps: scan shift, floorplan and SLVT share (1.3%, 1,531 of 121,338 cells) pass; the four-state run fails; the bus plan check fails one item, the bank read bus with 30.3% of its wire on M2 and M3 against at most 30%, with every stretch inside the limit.
The clock report step failed before it measured anything: cef9711 exported ``CLOCK_PORTS`` for the restitch, and the clock report reads a variable of that name as its port groups, so it stopped with "no register of clk is on a path to or from ring_clk" (its run with a 1 ps budget, which must fail on the spread, failed on the same error, so the step failed rather than passed).
ef8a0e9 renames the restitch's variable to ``CLOCK_INPUTS``; the clock report of ef8a0e9 run on V2's final database afterwards reads, at the slow corner on extracted parasitics, a ``clk`` spread of 113.9 ps over all registers (81.7 ps over the port registers) against the budget of 94.3 ps, and a latest register at 560.5 ps within 565.8 ps; the fast corner is within budget (spread 84.3 ps).
The views were written and read back (13 of 13 damaged views caught).
The netlist latency runs failed: cluster 6 gave no measurement and the bench failed on the faulty netlist.
``make signoff`` ended 4 passed, 5 failed (``signoff run``, four-state, bus plan, clocks, netlist latency).

The netlist fault
-----------------

The restitch of cef9711 gives a switching port without a buffer a buffer beside its pin.
For an output it moved the port to a new net on the buffer's output and left the port's name on the driver's net.
``write_verilog`` writes a net that carries a port's name as that port, so the final netlist drove ``cluster6_rsp_hit`` and ``cluster6_rsp_valid`` both from their drivers and from their buffers, whose inputs were the ports themselves.
The database itself was connected as intended; only the netlist written from it was wrong, and sign-off's structure, equiv and rtl checks and the four-state run on the final netlist all read that netlist.
K4 had no such port, since its restitch added no buffers but the scan ports', whose nets were named apart by the chain stitch.

69431ee renames the driver's net apart and gives the port's name to the buffer's output net; restitch on V2's tree database then writes a netlist with each buffer between its driver and its port.
As a check of the rest of V2's netlist, the two renames were made by hand on a copy of V2's final database (a probe outside the repository) and ``signoff run --only structure,equiv,rtl`` was run on it from a checkout of 69431ee: structure, equiv and rtl passed (6 of 6 items each).
The four-state run of 105f93d passes on the netlist of that copy after 173 edges.

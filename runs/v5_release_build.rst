V5: the build of the mended RTL
===============================

V5 is ``make signoff THREADS=11 SIGNOFF_RECORD=--record`` on a clean clone of cf8a40a (the three RTL mends) with an empty build folder, started at 17:38 on 24 December 2026.
Synthesis gave 98,423 cells (V4: 99,044), and placement read -16.9 ps (TNS -210.7 ps).

The tree stage stopped on DPL-0036: the builder had put ``clkbuf_leaf_19_clk``, a buffer that drives four gate copies, at y = 181.5 um, above the core's top row at 179.6 um, where the legaliser finds no site.
A probe that wrote the database before legalisation showed the cell there, and its four sinks at y = 148 to 154 um.
A first change (4e34bc4) assumed a leaf middle on a macro and moved 33 buffers to their nearest register, and the same cell still failed, so it was reverted.
7c81632 brings any cell that lies past the core's edge inside it before legalising, and the stage then passed with one cell moved.
The clone was pulled to 7c81632 and ``make signoff`` continued from the placement, whose inputs are unchanged (content stamps).

.. list-table::
   :header-rows: 1

   * - stage
     - V5 (cf8a40a, tree of 7c81632)
     - V4 (4f603f7)
   * - tree repair, setup at SS
     - -47.1 ps, TNS -283.5 ps
     - not compared
   * - global route, after repairs, setup at SS
     - -5.9 ps, TNS -24.7 ps; worst ``u_fetch1.u_gate_out.u_icg/ENA``
     - -65.6 ps, TNS -364 ps (W2)
   * - global route, FF hold, hold buffers
     - -1.5 ps, 1,036
     - +2.9 ps, 1,653 (W2)
   * - overflow
     - none
     - none

The global route stage took 84 minutes (5,057 s), and detailed routing started at 20:54 at 11 threads.
Its first pass ended with 54,181 violations after about 80 minutes, and at 22:53 its second pass was 30% through after 32 minutes, at 41 GB.
At that rate detailed routing alone would end after the working session that started the build, so V5 has no routed database, final stage or sign-off yet.
Its global-route database and stamps are kept in the build folder, so ``make signoff`` in a clone of main with that folder restarts at detailed routing.

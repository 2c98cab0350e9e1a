R1 and R2: a clean rebuild, and leaf buffers at their registers
================================================================

The build folder that held pass D1 and runs E2 to E4 was not kept when the build machine was replaced, so no routed database of the current RTL was left.
Pass R1 builds the design again from a clean build folder; pass R2 takes R1's placement with one change to the tree stage.
Both ran at 11 threads up to the tree stage (R2 at 4), one beside the other, on this machine.

R1: the flow of bf3ea87 from a clean build folder
--------------------------------------------------

R1 is D1's flow (RTL of 0b435f0) with the scan port buffers' nets named apart from the buffers (bf3ea87), run with ``make build/litija_isc/5_2_drt.odb`` and no placement stamp of its own, so that every stage ran from the committed files.
D1 had taken C2's placement; R1 placed the design anew.

.. list-table::
   :header-rows: 1

   * - stage of R1 (stage log lines)
     - figure
   * - synthesis
     - 98,671 cells, 91 s (S2: 98,649)
   * - floorplan
     - core 532.17 x 177.39 um, 48.11% against 48%; 2,795 of 8,383 M7 tracks reserved
   * - stitching
     - 19,698 flops on ``clk`` in 15 chains (14 of 1,314 and one of 1,302) and 371 on ``ring_clk``
   * - placement
     - setup WNS -15.3 ps, TNS -245.5 ps (C2: -8.1 ps, -87 ps)
   * - tree, repair on placement parasitics (446 s)
     - setup -69.5 ps, TNS -11.6 ns; hold +7.1 ps at SS and +3.4 ps at FF
   * - balance on a global route (855 s)
     - 370 branch means 506.3 to 639.2 ps as built, 512.5 to 651.4 ps after tapping, 122 chain buffers, 92 branches still late
   * - global route, before its repairs
     - setup -329.9 ps, TNS -151.3 ns; hold -44.9 ps at SS, -67.9 ps at FF (D1: -233.2 ps, -133.3 ns, -77.6 ps at FF)
   * - after ``repair_design``
     - setup -279.9 ps, TNS -133.8 ns
   * - after the setup repair (resizer's last line)
     - -56.9 ps, the enable of ``u_fetch6.u_gate_out.u_icg_part6`` (the ``wake_ready`` class)
   * - after the hold repair and the route of the changed nets (4,331 s for the stage)
     - setup -121.9 ps, TNS -4.6 ns; hold +15.0 ps at SS, +1.6 ps at FF; 880 hold buffers on 1,808 endpoints, cells moved up to 42.0 um by legalisation

The hold repair cost R1 65 ps of setup: the resizer's setup repair ended at -56.9 ps, and after 880 hold buffers and their legalisation the stage read -121.9 ps.
D1 needed 109 hold buffers at this point and lost none.
R1's detailed routing was started and stopped three minutes in, once R2's global route was better (below); R1's databases up to the global route were kept aside.

R2: leaf buffers at the middle of their registers
-------------------------------------------------

D1's worst hold paths sat behind a leaf buffer that the tree builder had put 40 to 54 um from all twelve of its registers (runs/d1_split_gates.rst), and D1's sign-off found 382 clock pins over the 60 ps slew at TT.
On R1's tree the builder left 257 of 1,890 register leaf buffers more than 10 um from the middle of their registers, the farthest 94.8 um.
R2 (flow of 4e5fa14, first run from a work tree of its own on R1's placement stamp) moves each tree buffer that drives registers alone, and stands more than ``LEAF_MOVE_DISTANCE`` (10 um) from its registers' middle, to that middle before the long branches are repeated and the tree legalised; the tree buffer one level up then drives the longer wire.

Clock pins of registers, slow corner, placement estimate (a probe script outside the repository, the same script on both databases):

.. list-table::
   :header-rows: 1

   * - figure
     - R1
     - R2
   * - register clock pins over 60 ps, after the tree stage
     - 343 (165 over 100 ps)
     - 24 (3 over 100 ps)
   * - same, after the balance
     - 340 (165 over 100 ps), worst 148.2 ps
     - 24 (3 over 100 ps), worst 150.7 ps
   * - 99th percentile of the slew after the balance
     - 81.6 ps
     - 27.8 ps

The 24 pins left are leaves whose registers lie far apart (``u_fetch4`` reply and skid thread registers), where the middle is near none of them, and a few registers on nets that drive tree buffers too, which the step leaves alone.

The clock report (``make clock_report``, placement estimate) after the balance:

.. list-table::
   :header-rows: 1

   * - clk at the slow corner
     - R1
     - R2
   * - port registers: earliest, mean, latest, spread
     - 456.9, 528.6, 593.8, 137.0 ps
     - 468.3, 529.4, 593.8, 125.6 ps
   * - all registers: earliest, mean, latest, spread
     - 456.9, 528.4, 593.8, 137.0 ps
     - 431.5, 531.5, 593.8, 162.4 ps
   * - fast corner, all registers, spread
     - 93.8 ps
     - 110.2 ps

R2's earliest registers are 44 flops of ``u_crossbar.gen_station[3]`` behind ``u_icg_part5``, the gate that the balance found 83.1 ps late on its global route and tapped higher; at the placement estimate that branch now comes early.
The balance judges on a global route and the clock report on the placement estimate, so this spread is to be read again on the routed design.

At the global route stage (stage log lines, slow corner for setup):

.. list-table::
   :header-rows: 1

   * - figure
     - D1
     - R1
     - R2
   * - tree stage, after the repair on placement parasitics (before the balance)
     - -73.4 ps, -9.5 ns
     - -69.5 ps, -11.6 ns
     - -85.5 ps, -15.1 ns
   * - global route, setup before repair
     - -233.2 ps, -133.3 ns
     - -329.9 ps, -151.3 ns
     - -313.7 ps, -183.6 ns
   * - hold before repair, SS / FF
     - -51.2 / -77.6 ps
     - -44.9 / -67.9 ps
     - -47.3 / -41.4 ps (FF TNS -6.4 ns against R1's -13.3 ns)
   * - setup repair's last line
     - 
     - -56.9 ps
     - -55.1 ps (``u_fetch6.u_gate_out.u_icg_part6/ENA``)
   * - hold buffers
     - 109
     - 880 (1,808 endpoints)
     - 561 (1,174 endpoints)
   * - after all repairs: setup WNS, TNS
     - -60.6 ps, -1.5 ns
     - -121.9 ps, -4.6 ns
     - -56.1 ps, -1.4 ns
   * - after all repairs: hold SS / FF
     - +10.0 / -29.7 ps
     - +15.0 / +1.6 ps
     - +10.2 / -4.8 ps (TNS -22.6 ps)
   * - overflow, resources used
     - 0, 30.29%
     - 0
     - 0, 30.43%, 2,145,382 um of wire
   * - stage time
     - 79 min
     - 72 min
     - 69 min

R2 is as good as D1 at global route on setup, far better on hold and clock slew, and clearly better than R1, so R2's global route went on to detailed routing in the main build folder (its databases and stamps copied there; the stamps were unchanged, so only ``5_2_drt`` ran again).

R2 routed
---------

Detailed routing took R2's repaired global route (``5_1_grt.odb``) at 11 threads, with nothing else heavy beside it, and ended clean after eight passes in 2 h 56 min (``5_2_drt.odb: 10562 s``)::

    [INFO DRT-0267] cpu time = 29:08:55, elapsed time = 02:51:47, memory = 39985.54 (MB), peak = 44943.42 (MB)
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
     - 5, 6
     - 7
   * - violations after it, R2
     - 51,393
     - 14,061
     - 12,051
     - 760
     - 59
     - 13, 13
     - 0
   * - time, R2
     - 38 min
     - 57 min
     - 44 min
     - about 25 min
     - 
     - 
     - 
   * - violations after it, D1
     - 60,873
     - 15,435
     - 12,921
     - 633
     - 92
     - 28, 21
     - 0 after pass 12

The routed design has 1,894,492 um of signal wire (M2 319,796, M3 478,469, M4 459,917, M5 288,150, M6 314,049, M7 34,108 um; none on M1, M8 or M9) and 1,660,303 vias.
R2 was taken to fill, the final database and GDS without the ECO stage (``ECO_STAGE=0``), and the final stage renamed no net (the restitch of bf3ea87 names the port buffers' nets apart).
Its own report on the extracted design::

    timing: final slow setup WNS -85.3 ps TNS -21557.8 ps, hold WNS -0.3 ps TNS -0.3 ps
    timing: final fast setup WNS 159.9 ps TNS 0.0 ps, hold WNS -16.6 ps TNS -492.3 ps

D1's final report read -89.1 ps (TNS -17.4 ns) for setup and -38.5 ps at FF for hold, so the routed setup is as before, with 4 ps less WNS and 4 ns more TNS, and the worst hold at FF is 22 ps smaller.
Setup again lost about 30 ps between the global route (-56.1 ps) and the extracted routed design.

.. image:: ../doc/images/r2_routed.png

Drawn by flow/layout_image.py from R2's final database, with the colours of D1's picture.

Sign-off of R2
--------------

``make signoff ECO_STAGE=0`` with ``SIGNOFF_RECORD=--record`` (flow of 4a4383b, which equals 4e5fa14's back end; runs/signoff.csv) ended the ``signoff run``::

    SIGNOFF OPEN litija_isc (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing item is under a pending row, and every other check passed, ir among them (D1 failed ir only on a stale pending row).

.. list-table::
   :header-rows: 1

   * - class
     - D1 (sign-off, no ECO stage)
     - R2 (sign-off, no ECO stage)
   * - setup, func, SS
     - -89.1 ps, 881 endpoints, -17 ns
     - -85.3 ps, 1,093 endpoints, -21.5 ns
   * - output setup, func, SS
     - -59.4 ps, 22 endpoints
     - -30.0 ps, 7 endpoints
   * - hold, FF / TT / SS
     - -38.5 (80 endpoints) / -21.9 (5) / met
     - -17.0 (151) / -6.9 (6) / -0.3 (1)
   * - port-register skew, clk, SS
     - 67.8 ps, 58 of 3,616 over 47.2 ps
     - 84.8 ps, 86 of 3,613 over (74.0 ps at TT, 67.3 ps at FF)
   * - clock slew at TT
     - 382 pins over 60 ps, worst 163.2 ps
     - 14 pins over, worst 112.4 ps
   * - signal slew at SS / TT and FF
     - 204 / 32 pins over, worst 3.189 ns
     - 152 / 27 pins over, worst 3.061 ns
   * - static IR drop, VDD / VSS (estimate)
     - 2.2% / 1.5%
     - 1.55% (10.8 mV at clkbuf_skew_173) / 1.82% (12.7 mV at clkbuf_skew_181)
   * - power (estimate)
     - 157.7 mW
     - 157.7 mW
   * - placed standard cells
     - 123,230 (final netlist)
     - 123,077 (sign-off's placed_cells)

The sign-off lines::

    fail setup/func/SS: -0.085295 ns (at least 0), u_fetch5.out_valid_reg/QN to u_fetch5.u_way1.u_macro/we_in; 1093 of 44862 endpoints miss, by 21.47 ns in all
    fail output_setup/func/SS: -0.029995 ns (at least 0), u_fetch3.out_data[171]_reg/QN to cluster3_rsp_line[171]; 7 of 1807 endpoints miss, by 0.07177 ns in all
    fail hold/func/FF: -0.017047 ns (at least 0), cluster4_req_thread[3] to u_fetch4.lookup_thread[3]_reg/D; 151 of 43834 endpoints miss, by 0.4955 ns in all
    fail port_skew/func/SS/clk: 0.084811 ns (at most 0.04715), u_fetch4.g_line_select[10].fill_shown_reg/CLK at 0.6001, mean 0.5152; 86 of 3613 port registers over
    fail slew/func/TT: 112.42 ps (at most 60), u_fetch4.reply_thread[0]_reg/CLK; 14 of 20069 pins over
    fail slew/func/SS: 152 pins over; worst u_coalescer.bank_higher[1][1]_reg/D 3.061 ns (at most 0.32), u_coalescer.bank_higher[3][3]_reg/D 3.003 ns (at most 0.32)

The leaf move did what it was for: the clock slew misses fell from 382 to 14, hold at FF from -38.5 to -17.0 ps, and the output misses from 22 to 7.
The port registers are further from their mean (84.8 ps against 67.8 ps), and the latest of them are u_fetch4's ``fill_shown`` flags, about 85 ps after the mean; that is a balance fault to read on R2's routed tree.
The worst hold path at FF now starts at a cluster input (``cluster4_req_thread[3]``), whose hold margin at the port is the constraints' minimum input delay of 0.
The project's own checks then ran on R2's final database in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result on R2
   * - scan shift (all 16 chains of the final netlist, 1,995 bits)
     - pass; the run with chain 3 cut failed, as it must
   * - four-state run of the final netlist
     - pass after 173 clk edges; the run without a reset failed, as it must
   * - floorplan
     - pass: 47.85% of the fixed core at the floorplan, 2,795 of 2,795 reserved M7 tracks blocked, 0 of 1,657 M7 signal wire positions on them; every bad input caught
   * - bus plan
     - fail: one return bus net (``net19913``) has 21.2 um on M7, off the plan's layers (D1 failed instead on a 104.2 um stretch, which R2 does not have: longest bank read stretch 94.7 um); all 13 bad inputs caught
   * - SLVT share
     - pass: 3,803 of 123,077 cells (3.1%); the bad case failed, as it must
   * - clock budgets (extracted, slow corner)
     - fail: clk spread 175.4 ps against 94.3 ps and insertion 637.9 ps against 565.8 ps (all registers 462.4 to 637.9 ps, mean 549.1 ps; port registers 494.7 to 637.9 ps, mean 542.9 ps); fast corner spread 119.2 ps (D1: 145.5 and 615.6 ps at the slow corner)

   * - hand-off views (``make views``)
     - pass: GDS, abstract, Liberty at the slow and fast corners, SPEF, netlist and both SDC files read back with 1,945 ports each; 18,476 M7 shapes of the layout under the abstract's M7 strips; the slowest output in the models is ``cluster3_rsp_line[167]``, 952.5 ps slow and 528.6 ps fast at the smallest load; 13 of 13 damaged views caught; the pin order equals doc/pin_order.rst
   * - netlist latency runs (final netlist, slow-corner SDF, 0.943 ns, outputs sampled at 0.493 ns)
     - pass: every cluster hit 4 and fill 8 cycles (bounds 4 and 9), fill data settled 0.423 to 0.471 ns after the edge (margins 22 to 70 ps); the workload run gives 271.47 Gb/s of hits on every port and 4 fill lines a cycle

Latency on R2's routed netlist (``make netlist-latency``, in the same ``make signoff``; delays at the slow corner from the extracted final database, the clock advanced by the mean register arrival of 522.9 ps)::

    port         hits  hit  misses  reply  fills  fill  hit settle  fill settle  fill margin
    cluster1     1424    4       8      3      8     8    0.431 ns     0.441 ns     0.052 ns
    cluster2     1424    4       8      3      8     8    0.396 ns     0.450 ns     0.043 ns
    cluster3     1424    4       8      3      8     8    0.441 ns     0.471 ns     0.022 ns
    cluster4     1424    4       8      3      8     8    0.424 ns     0.436 ns     0.057 ns
    cluster5     1424    4       8      3      8     8    0.416 ns     0.451 ns     0.042 ns
    cluster6     1424    4       8      3      8     8    0.390 ns     0.423 ns     0.070 ns
    netlist_latency: PASS

On B4's netlist (run N2) the fills of clusters 1 to 5 settled 16 to 62 ps after the sample point; on R2 every fill settles at least 22 ps before it, in line with R2's output misses falling to 7.
``make signoff`` ended with 7 of its 9 steps passed: the bus plan and clock budget checks failed, as above.

The leaf move made the tree's spread and its latest register worse on the extracted design (175.4 against 145.5 ps, 637.9 against 615.6 ps), as the placement estimate after the balance had shown (162.4 against 137.0 ps): moved leaves lengthen the wire from the level above, and the balance, judged on a global route, does not bring every branch back.
So R2 trades tree spread for leaf slew and hold; a balance that times the moved leaves on their routed length is the next step for this class.

Open after R2's global route
----------------------------

- The setup misses at global route are the ``wake_ready`` enables of the output gates (-55 ps), as in D1; the RTL change named in D1's record is still the fix for that class.
- The hold repair's buffers and their legalisation can cost setup (65 ps in R1); a setup repair after the hold repair, limited so as not to break hold, has not been tried.
- The balance over-taps a branch whose global-route estimate differs from its placement estimate (station 3 above).

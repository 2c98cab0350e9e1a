B4: bench latency runs on the routed netlist
============================================

The bench's latency run (``test=latency``: divergent threads hitting on every cluster, a lone miss at a time from each cluster in turn, the farthest clusters too) and its workload run (``test=workload``) were run on the final netlist of run B4 in Icarus 13, with the slow corner's delays.
The netlist is ``6_final.v`` of B4 (RTL of 29a2cc0), and the delays come from an SDF that OpenROAD wrote from B4's ``6_final.odb`` and its extracted ``6_final.spef`` (``verify/netlist_sdf.tcl``), with the SS libraries at 0.63 V and 100 C and the fakeram views, which are typical-only.
The bench is that of fa6f2e2.

How the run is built
--------------------

``scripts/netlist_latency.py`` builds and runs the simulation, and ``verify/netlist.mk`` calls it:

.. code-block:: none

    make netlist-latency NETSIM_PERIOD_NS=1.25     # SDF, slow corner, latency and workload
    make netlist-latency-zero                      # no delays, 20 ps at each flop output
    make netlist-latency-self-test                 # the check on its two bad cases

Icarus cannot take this SDF through ``$sdf_annotate``.
It mis-scales the SDF's ``TIMESCALE 1ps`` (a 35 ps path of a small case had not switched 10 ns later), it rejects ``COND`` entries and IOPATHs to one bit of a bus, it applies a wire delay at a bus pin to the whole bus, and it finds each instance by a linear search of the flat top. On this netlist the wire entries, which come first, were still being read after seven minutes, and without them a fifth of the cell entries had been read after four.
The script therefore reads the SDF itself and sets each instance's path delays as parameters of the cell model, which keeps one path for each input and output pair.
The SDF values are changed as follows:

- state-dependent delays of one arc are folded to the largest, for rise and fall separately;
- each wire's delay (the larger of rise and fall) is added to the paths of the cell that it drives, from that pin, or, where the wire is its driver's only load, to the paths of the driver;
- the OCV derates are removed before the SDF is written, and the macros read in 218 ps, the fakeram view's figure (an estimate);
- timing checks are dropped, so a flop takes whatever its pin holds at the clock edge, without a setup or hold window.

The wires that fit neither rule are left out:

.. list-table::
   :header-rows: 1

   * - wires
     - count
     - mean
     - largest
   * - folded into the cell they drive
     - 230,126
     - 3.4 ps
     - 266.3 ps
   * - folded into their driver
     - 17,662
     - 2.9 ps
     - 178.9 ps
   * - left out at flop data pins
     - 45,972
     - 1.9 ps
     - 775.3 ps
   * - left out at macro inputs
     - 2,407
     - 97.2 ps
     - 3,704.2 ps
   * - left out at output ports
     - 15
     - 12.3 ps
     - 24.8 ps
   * - left out elsewhere
     - 146
     - 15.9 ps
     - 75.9 ps

The largest wires at macro inputs are the tie cell that holds the unused bits [27:12] of the tag words, whose delay does not matter.

The bench drives its ports at its clock edge and samples them at the falling edge, while the block's registers see the clock after the tree.
The sign-off constraints place the cluster's clock at the mean arrival over the registers, so the run does the same: the clock pin's two loads move to a net of their own, and the monitor drives that net 560.0 ps ahead of the bench clock, the mean arrival of ``clk`` over 19,564 register clock pins at the slow corner (``report_clock_latency`` on the same database gives 448.3 ps to 718.1 ps).
The pin's first edge would fall before time 0, so it is given at 0.2 ns.

The store load goes through the ring at 100 MHz and takes about 20,000 of the latency run's 25,222 edges.
While the ring loads the store and every port is idle, the monitor raises the clock period to 10 ns, and it lowers it again by at most 15% an edge.
The latency run then takes about 6,300 edges, of which about 4,200 are at 10 ns.
The store load saw 47 busy answers at the slower clock instead of none, which the bench retries.
The latency windows, the hit window and the fill window all run at the run's period.

Icarus cannot compile four constructs of the bench, so the run uses a copy with each rewritten: two declarations that follow their first use are moved ahead of it, the two outputs of ``choose_request`` pass through module variables, ``preload`` and ``run_mixed`` become static tasks (``size()`` of a queue in an automatic task crashes vvp while it loads), and the test selection's ``case`` on a string becomes an ``if`` chain.
Each rewrite must match exactly once, or the build stops.

A monitor of its own (``verify/netlist_latency_monitor.sv``) watches the six ports and counts each hit reply, miss reply and fill in the bench's latency windows, in edges from the request's transfer, as the bench does.
The check requires BENCH PASS, both figures, a monitor line for every cluster, and the monitor's worst hit and fill to equal the bench's figures and printed fills.
It holds hits and miss replies to 4 edges, fills to 9, each cluster's hit window to one hit a cycle and the fill window to 4 lines a cycle.
It was seen to fail on both of its bad cases: a latency log whose cluster4 fill takes 10 cycles (``MISS cluster4 fill 10 cycles, bound 9``), and one without ``FIGURE hit_cycles``.

Results
-------

The runs were made at the block's period and at three longer ones.

.. list-table:: slow-corner SDF runs by period
   :header-rows: 1

   * - period
     - latency run
     - workload run
   * - 0.943 ns
     - fails: fills carry wrong bits and unknowns on clusters 1 to 4 (8, 6, 8 and 3 fills), and the bench stops after 25 errors
     - passes on its counts: 1,900 hits in 1,900 cycles on every cluster, 4.000 fills a cycle; every line it reads is unknown (below)
   * - 1.0 ns
     - fails: wrong fills on clusters 1 to 5 (5, 2, 8, 8 and 2), stopped after 25 errors
     - not run
   * - 1.1 ns
     - fails: the 8 fills of cluster4 carry wrong bits, every other check passes
     - not run
   * - 1.25 ns
     - passes
     - passes

The first wrong fill at 0.943 ns, and the line it should have carried::

    BENCH FAIL t=39515000 edge=4253 cluster1 fill of line 0x000003d0 carries e1d767c379d762fXX3XX2cc6e3cc97c7X72307ce2e130c5cc35939861c598438, expected e1d767c379d762f363132cc6e3cc97c7e72307ce2e130c5cc35939861c598438

The latencies stayed within their bounds in every window reached, at every period: 4 for hits, 3 for miss replies and 8 for fills.
Only the data failed, and it failed at the ports.
The monitor notes, for each cycle in which a fill or a hit reply is offered, when ``rsp_line`` last changes after the clock edge, and whether that is after the bench's sample at the falling edge.
Every wrong fill is such a late cycle: 8, 6, 8 and 3 late fill cycles on clusters 1 to 4 at 0.943 ns, and 8 on cluster4 at 1.1 ns, exactly the fills that the bench rejected.

.. list-table:: latest change of rsp_line after the clock edge, slow-corner SDF (latency run, 1.25 ns)
   :header-rows: 1

   * - port
     - hit cycles
     - fill cycles
   * - cluster1
     - 0.413 ns
     - 0.525 ns
   * - cluster2
     - 0.419 ns
     - 0.510 ns
   * - cluster3
     - 0.435 ns
     - 0.526 ns
   * - cluster4
     - 0.423 ns
     - 0.556 ns
   * - cluster5
     - 0.391 ns
     - 0.538 ns
   * - cluster6
     - 0.404 ns
     - 0.486 ns

The bench samples at half the period, 0.472 ns at 0.943 ns, and the cluster's output budget of 450 ps leaves 0.493 ns.
The fill output path of clusters 1 to 5 is over both, at the nominal slow corner without OCV, which agrees with sign-off's output miss on B4 (201 of 1,807 output endpoints, worst -117.9 ps from ``u_fetch4.out_data[194]_reg`` to ``cluster4_rsp_line[194]``).
The hit replies settle within 0.435 ns on every port.

.. list-table:: latency run, slow-corner SDF, 1.25 ns
   :header-rows: 1

   * - port
     - hits in the windows
     - worst hit (bound 4)
     - miss replies
     - worst miss reply (bound 4)
     - fills
     - worst fill (bound 9)
   * - cluster1
     - 1,424
     - 4
     - 8
     - 3
     - 8
     - 8
   * - cluster2
     - 1,424
     - 4
     - 8
     - 3
     - 8
     - 8
   * - cluster3
     - 1,424
     - 4
     - 8
     - 3
     - 8
     - 8
   * - cluster4
     - 1,424
     - 4
     - 8
     - 3
     - 8
     - 8
   * - cluster5
     - 1,424
     - 4
     - 8
     - 3
     - 8
     - 8
   * - cluster6
     - 1,424
     - 4
     - 8
     - 3
     - 8
     - 8

In the workload run at 1.25 ns every cluster returned 1,900 hits in the 1,900 cycles of the hit window, and the fill window took 4,800 fills in 1,200 cycles (``FIGURE fill_lines_per_cycle 4.000``).
One hit a cycle is 271.47 Gb/s at 943 ps, and the bench prints ``FIGURE hit_gbps 204.800`` at 1.25 ns because it divides by the run's own period.
The same counts at 0.943 ns give ``FIGURE hit_gbps 271.474``.
The workload loads nothing into the store, and in Icarus the macros start unknown, so every line that it reads is unknown (``rsp_line`` held ``xxxx...`` through the hit window of the run without delays).
Its data checks then compare unknown with unknown, and its passes, at 0.943 ns too, show the counts of hits and fills alone.

Without delays, at 0.943 ns, both runs pass with the same figures as at 1.25 ns: every cluster hits in 4, replies to a miss in 3 and fills in 8, with 1,900 hits in 1,900 cycles and 4.000 fills a cycle.

.. list-table:: run times
   :header-rows: 1

   * - run
     - edges
     - time
   * - ``make netlist-latency NETSIM_PERIOD_NS=1.25``, alone on the machine, in all
     - 
     - 8 min 9 s
   * - of which the SDF (OpenROAD, 2.4 GB)
     -
     - 2 min 29 s
   * - of which the SDF read, the netlist annotated and compiled
     -
     - 36 s
   * - of which the latency run
     - 6,313
     - 87 s
   * - of which the workload run
     - 4,697
     - 232 s
   * - latency, no delays, 0.943 ns
     - 25,222
     - 219 s
   * - workload, no delays, 0.943 ns
     - 6,568
     - 209 s

Three runs side by side took about twice as long each.

What the run leaves open
------------------------

- The latency run passes on every cluster at 1.25 ns and fails at 0.943, 1.0 and 1.1 ns, where fills reach the port after the bench samples them although every latency is within its bound. The exit criterion is therefore not met on B4's netlist at the block's period.
- With no setup or hold window at the flops and macros, a path that misses by less than the cell's own setup time passes here. A pass in this run does not show that timing is met, and sign-off's timing stands.
- The fast corner was not run, so B4's hold misses (-84.4 ps at FF) are not exercised.
- Folding state-dependent delays to the largest and taking the larger of a wire's rise and fall adds delay. The 45,972 wires into flop data pins and the 2,407 into macro inputs that were left out take it away (a mean of 97.2 ps at the macro inputs).
- A clock pin's wire is added to the flop's clock-to-output path, so the flop launches at the right time but samples its data that much early.
- The clock is placed at the mean arrival over all registers (560.0 ps), where sign-off puts the port registers' mean at 551.6 ps. Inputs are driven at the clock edge with no delay, so the input budget of 400 ps is not exercised, and only ``rsp_line`` is watched for late settling; the other outputs are checked only through the bench.
- The store load runs at a 10 ns clock, so the ring's commands are not run at speed in this run.
- The workload run reads only unknown lines in Icarus, so its data is not checked; loading its lines as the latency run does would give it data to check.
- The netlist runs use a rewritten copy of the bench. The copy goes away once the bench itself declares ``reply_counter`` and ``reply_counter_known`` before use, returns ``choose_request``'s thread and line without output arguments, and selects its test without a ``case`` on a string, and once vvp no longer crashes on ``size()`` in an automatic task.

Run N2: outputs sampled at the end of the output budget
--------------------------------------------------------

The sections above describe run N1, in which the bench sampled the cluster outputs at the falling edge, 0.472 ns after the edge at 0.943 ns.
The cluster outputs have an output delay of 450 ps in the functional mode, counted from the mean clock arrival at the registers, so sign-off lets an output settle until the period less 450 ps (0.493 ns at 0.943 ns).
N1 therefore sampled 21 ps earlier than the specification requires, and a netlist that met its output timing could still have failed it.

Sample point
~~~~~~~~~~~~

From 86fdb4d the bench copy samples the seven cluster outputs once a cycle, the period less the output delay after the bench clock edge, which the clock advance already places at the registers' mean clock arrival.
The output delay is the largest functional ``output_ns`` over every cluster output in the sign-off configuration and the limits file that it includes (0.450 ns), and the script passes it to the simulation as ``+output_delay_ns``.
The period in force at each edge is used, so the point is 9.55 ns after the edge while the store loads at 10 ns.
The monitor samples at the same event and judges ``rsp_line`` settling against it.
It also counts every sample that does not come once a cycle within 1.1 ps of its point.
The check fails on any such sample, and on a log whose point differs from the run's period less the configured delay.
The bench itself still samples at the falling edge in its RTL runs.

The zero-delay run (``make netlist-latency-zero``) uses the same copy and samples at the same point.
Its outputs change 20 ps after the edge, so the point decides nothing there.
On B4's netlist at 0.943 ns both of its runs passed again: every cluster hit in 4 cycles, replied to a miss in 3 and filled in 8, and the workload gave 1,900 hits in 1,900 cycles on every cluster and 4.000 fills a cycle.

Each bad case of ``make netlist-latency-self-test`` failed with its own line:

.. list-table::
   :header-rows: 1

   * - case
     - line that the check printed
   * - ``netlist_latency_fill_10_cycles.txt``
     - ``MISS cluster4 fill 10 cycles, bound 9``
   * - ``netlist_latency_no_hit_figure.txt``
     - ``UNREAD netlist_latency_no_hit_figure.txt: FIGURE hit_cycles found 0 times``
   * - ``netlist_latency_fill_after_budget.txt``
     - ``MISS cluster2 rsp_line settled after the output budget's sample point (0.493 ns) in 0 hit and 6 fill cycles, latest 0.509 ns``
   * - ``netlist_latency_sampled_at_falling_edge.txt``
     - ``UNREAD netlist_latency_sampled_at_falling_edge.txt: outputs sampled 0.472 ns after the edge, the output budget gives 0.493 ns``
   * - ``netlist_latency_sample_off_point.txt``
     - ``UNREAD netlist_latency_sample_off_point.txt: 2 of 6313 output samples off the budget point``

The monitor's count of misplaced samples was tried on a small stand-in for the bench, which is not in the repository.
A sample 10 ps early, 10 ps late or after the next edge was counted in every cycle, and a sample at its point in none, through 53 edges of the slower load clock.
The check also stopped on a missing sign-off configuration and on one without a functional output budget for the cluster ports.

Results
~~~~~~~

N2 ran B4's ``6_final.v`` with an SDF written again from copies of B4's ``6_final.odb`` and ``6_final.spef``.
It came out at the same size as N1's (134,701,074 bytes), with the clock at 560.0 ps as before, and the bench is that of 5715c2b.

.. code-block:: none

    make netlist-latency NETSIM_DIR=$DIR NETSIM_ODB=$DIR/6_final.odb NETSIM_SPEF=$DIR/6_final.spef \
      NETSIM_NETLIST=$DIR/6_final.v NETSIM_PERIOD_NS=0.943 THREADS=1
    make netlist-latency-zero NETSIM_DIR=$DIR NETSIM_NETLIST=$DIR/6_final.v NETSIM_PERIOD_NS=0.943

At 0.943 ns the latency run still fails.
The bench stops after 25 errors, which it reached in cluster4, so clusters 5 and 6 were not measured by ``make netlist-latency``.
A second latency run, on a copy of the bench whose ``MAX_ERRORS`` was raised to 1,000 by ``sed`` outside the repository, reached every cluster.
Its figures for clusters 1 to 4 equal those of the first run, and the table gives them for all six.

.. list-table:: latency run N2, slow-corner SDF, 0.943 ns, outputs sampled at 0.493 ns
   :header-rows: 1

   * - port
     - hits
     - worst hit (bound 4)
     - worst miss reply (bound 4)
     - worst fill (bound 9)
     - latest rsp_line change, hit cycles
     - latest rsp_line change, fill cycles
     - fill margin to the point
     - late fill cycles
     - fills the bench rejected
   * - cluster1
     - 1,424
     - 4
     - 3
     - 8
     - 0.412 ns
     - 0.524 ns
     - -31 ps
     - 5
     - 5
   * - cluster2
     - 1,424
     - 4
     - 3
     - 8
     - 0.418 ns
     - 0.509 ns
     - -16 ps
     - 4
     - 4
   * - cluster3
     - 1,424
     - 4
     - 3
     - 8
     - 0.434 ns
     - 0.525 ns
     - -32 ps
     - 8
     - 8
   * - cluster4
     - 1,424
     - 4
     - 3
     - 8
     - 0.422 ns
     - 0.555 ns
     - -62 ps
     - 8
     - 8
   * - cluster5
     - 1,424
     - 4
     - 3
     - 8
     - 0.390 ns
     - 0.537 ns
     - -44 ps
     - 8
     - 8
   * - cluster6
     - 1,424
     - 4
     - 3
     - 8
     - 0.403 ns
     - 0.485 ns
     - 8 ps
     - 0
     - 0

Every latency is within its bound, and only the data fails.
Every fill that the bench rejected is a late cycle, and no fill that settled before the point was wrong.
The first rejected fill::

    BENCH FAIL t=39515000 edge=4253 cluster1 fill of line 0x000003d0 carries e1d767c379d762f3631X2cc6e3cc97c7e72307ce2e130c5cc35939861c598438, expected e1d767c379d762f363132cc6e3cc97c7e72307ce2e130c5cc35939861c598438

.. list-table:: late fill cycles at 0.943 ns before and after the move
   :header-rows: 1

   * - port
     - N1, sampled at the falling edge (0.472 ns)
     - N2, sampled at the budget point (0.493 ns)
   * - cluster1
     - 8
     - 5
   * - cluster2
     - 6
     - 4
   * - cluster3
     - 8
     - 8
   * - cluster4
     - 3 (the bench stopped)
     - 8
   * - cluster5
     - not reached
     - 8 (second run)
   * - cluster6
     - not reached
     - 0 (second run)

The workload run at 0.943 ns passed on its counts, as in N1, with 1,900 hits in 1,900 cycles on every cluster and 4.000 fills a cycle, and its data is still unchecked.

At the longer periods the point moves with the period, and the verdicts differ from N1's.

.. list-table:: N2 at the other periods, slow-corner SDF
   :header-rows: 1

   * - period
     - sample point
     - latency run
     - workload run
   * - 1.0 ns
     - 0.550 ns
     - fails: the 8 fills of cluster4 settle at 0.556 ns and are rejected, every other check passes (N1: wrong fills on clusters 1 to 5)
     - passes on its counts
   * - 1.1 ns
     - 0.650 ns
     - passes, 94 ps in hand on cluster4's fills (N1: the 8 fills of cluster4 rejected)
     - passes on its counts

These periods only place the miss, and a pass at 1.1 ns does not meet the exit criterion, which holds at the block's period.
By these figures the run would pass from about 1.006 ns (cluster4's latest fill change plus the output delay), which was not run.

.. list-table:: N2 run times, two runs side by side
   :header-rows: 1

   * - run
     - time
     - largest process
   * - ``make netlist-sdf`` alone, 2 threads
     - 1 min 29 s
     - 2.4 GB
   * - ``make netlist-latency NETSIM_PERIOD_NS=0.943``, 1 thread, in all
     - 5 min 55 s
     - 2.4 GB
   * - of which the SDF read, the netlist annotated and compiled
     - 24 s
     -
   * - of which the latency run (5,315 edges, stopped after 25 errors)
     - 52 s
     -
   * - of which the workload run (5,452 edges)
     - 180 s
     -
   * - latency run with ``MAX_ERRORS`` at 1,000 (6,404 edges), with its build
     - 1 min 12 s
     - 1.8 GB
   * - ``make netlist-latency-zero``, 0.943 ns, in all
     - 3 min 33 s
     - 1.4 GB
   * - ``make netlist-latency NETSIM_PERIOD_NS=1.1``, in all
     - 5 min 4 s
     - 2.4 GB

What N2 leaves open
~~~~~~~~~~~~~~~~~~~

- The latency run still fails at 0.943 ns on clusters 1 to 5, so the exit criterion is not met on B4's netlist. The fill output paths settle 16 to 62 ps after the budget point, which agrees with sign-off's output miss on B4.
- The run takes neither the 28 ps setup uncertainty nor the OCV derates that sign-off applies to the same paths, so a fill that settles less than 28 ps before the point passes here and fails there. Cluster6 (0.485 ns against 0.493 ns) is such a port.
- The point comes from the specification's output budget in the sign-off configuration. The SDC sets the same 450 ps, but a tighter SDC delay would not move the point.
- Icarus rounds each half of the 0.943 ns period to 0.472 ns at its 1 ps precision, so the run's clock is 944 ps (1,000 edges took 944.0 ns). The point stays 0.493 ns after the launching edge, but the registers' clock comes 561 ps ahead of the bench edge instead of 560, so the settling figures at 0.943 ns are 1 ps early (0.555 ns for cluster4, 0.556 ns at 1.0 and 1.1 ns).
- Only ``rsp_line`` is timed for late settling. The other cluster outputs are sampled at the same point and judged only through the bench.
- The figures for clusters 5 and 6 at 0.943 ns come from a run on a bench copy changed outside the repository, not from ``make netlist-latency``.
- The items that N1 leaves open still stand.

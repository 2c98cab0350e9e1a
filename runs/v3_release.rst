V3: release 1.1
===============

V3 is ``make signoff THREADS=11 SIGNOFF_RECORD=--record`` on a clean clone of f257ad0 with an empty build folder, run from 18:00 on 23 December 2026 to about 23:20, detailed routing included (2 h 46 min, clean after 9 passes, peak 43.4 GB).
Its ``signoff run`` ended SIGNOFF OPEN: 25 checks passed, and slack, clocks and electrical are open under the pending rows.
The project's own steps ended 7 passed, 2 failed (bus plan and clock budgets).
f257ad0 is tagged ``v1.1``, and runs/signoff.csv holds V3's ``--record`` row.

Every stage log line of V3 up to the final report equals V2's (runs/v2_release_attempt.rst): the netlist, the placement, the tree, the repairs at global route (-26.4 ps, 1,115 hold buffers), the violation counts of every routing pass and the final report (-50.4 ps).
The commits between cef9711 and f257ad0 change only the port buffer's net names, the restitch's variable name, the four-state testbench and records, so V3 is V2's design with its netlist fault mended.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - class (sign-off)
     - V3 (release 1.1)
     - V1 (release 1.0)
   * - setup at SS
     - -50.4 ps, 321 of 44,877 endpoints, TNS -3.95 ns; worst ``u_coalescer.head_same[4][3]_reg`` to ``u_coalescer.ready[2][1]_reg``
     - -132.0 ps, 1,400
   * - outputs at SS
     - -39.3 ps, 5 of 1,807 (``cluster5_rsp_line[86]``)
     - -14.1 ps, 14
   * - hold at FF / TT / SS
     - -9.0 ps (16) / -6.0 ps (4) / -5.3 ps (2)
     - -18.9 ps (173) / -4.5 ps (1) / met
   * - port-register skew of ``clk``
     - passes (within 47.2 ps; 38.0 ps on V2's equal database)
     - 64.5 ps, 103 over
   * - clock pins over 60 ps slew at TT
     - 11, worst 117.0 ps at ``u_fetch5.g_line_select[14].fill_shown_reg/CLK``
     - 23, worst 119.9 ps
   * - signal slew at SS
     - 3 pins, worst 0.328 ns at ``u_fetch1.g_line_select[2].fill_shown_reg/SI``
     - 169 pins, 3.519 ns
   * - structure, equiv, rtl, crossings, port buffers
     - pass
     - pass (no port buffer item then)
   * - static IR drop (estimate)
     - 1.55% VDD, 1.47% VSS
     - 1.43%, 1.72%
   * - synthesis cells, wire, power (estimate)
     - 99,022 (sign-off's synthesis); 1.74 m; 156.9 mW
     - 98,649; 1.89 m; 157.6 mW

The own steps of ``make signoff``:

- pass: scan shift (1,986 bits on 16 chains; the run with a cut chain fails), four-state (after 173 edges; the run without a reset fails), floorplan (0 of 1,006 M7 signal wire positions on reserved tracks), SLVT share (1.3%, 1,531 of 121,338 cells), views (made and read back, 13 of 13 damaged views caught), netlist latency and workload runs on the routed netlist with slow-corner SDF at 0.943 ns (every cluster: hit 4, fill 8, fill margins 13 to 70 ps, 271.47 Gb/s);
- fail: bus plan, the bank read bus with 30.3% of its wire on M2 and M3 against at most 30% (every stretch within 100 um; the self-test catches 13 of 13 bad inputs);
- fail: clock budgets, ``clk`` spread 113.9 ps at the slow corner against 94.3 ps (latest register 560.5 ps within 565.8 ps; 81.7 ps over the port registers); the fast corner is within budget (84.3 ps).

Cause read from V2's routed design
----------------------------------

A probe outside the repository read V2's final database (the DEF for the tree's cell positions and nets, and the failing setup paths at SS timed on the extracted SPEF with the flow's constraints, the same report as in runs/closure_attempts.rst, Setup).

Where the launch and capture clock paths of the 325 failing setup paths part:

.. list-table::
   :header-rows: 1

   * - last common tree cell
     - paths
   * - ``clkbuf_0_clk_regs``, the first split of the register tree
     - 122
   * - ``clkbuf_port_clk...``, the port buffer (gated or macro branch against the register tree)
     - 37
   * - a buffer two levels above the leaves (``clkbuf_3_*_1``, ``clkbuf_5_*_0``)
     - 99
   * - others
     - 67

The register tree ends in buffers (``clkbuf_5_*_0``) that each drive up to 22 leaf buffers; 28 of them drive more than 8.
The leaf buffers were moved to their registers' middle after the builder had placed them (4e5fa14), so their distance from the buffer above ranges from 1.8 to 69.1 um.
The delay of the leaf stage, from the buffer above to the leaf buffer's output, follows that distance (each leaf's smallest stage delay over the failing paths that pass through it):

.. list-table::
   :header-rows: 1

   * - distance from the buffer above
     - leaves
     - leaf stage delay, min / median / max (ps)
   * - under 10 um
     - 22
     - 29.7 / 38.6 / 47.1
   * - 10 to 20 um
     - 31
     - 33.7 / 44.5 / 61.4
   * - 20 to 30 um
     - 17
     - 35.7 / 49.5 / 55.1
   * - 30 to 45 um
     - 12
     - 44.6 / 52.5 / 87.7
   * - 45 um and more
     - 6
     - 52.2 / 54.0 / 64.1

The worst setup path (-50.4 ps) is launched through ``clkbuf_5_15_0_clk_regs`` (22 leaves, 46.8 ps) and ``clkbuf_leaf_65_clk_regs`` (22.0 um from it, 57.5 ps), and captured through ``clkbuf_5_24_0_clk_regs`` (39.0 ps) and ``clkbuf_leaf_312_clk_regs`` (15.0 um, 42.4 ps); every stage on the launch side is slower than its counterpart.
The worst hold path at SS (-5.3 ps) is captured behind ``clkbuf_leaf_309_clk_regs``, 69.1 um from ``clkbuf_5_24_0_clk_regs``, whose stage takes 67.2 ps.

Changes tried on this cause at global route
-------------------------------------------

None of these is in the flow; each was judged before detailed routing, on V2's databases, which equal V3's.

U1, leaves delayed by their slack (a probe outside the repository).
V2's repaired global-route database was routed again at 4 threads (setup -75.0 ps, TNS -2.93 ns; the same database read -26.4 ps in its own stage, whose route was incremental, so a fresh global route alone moves the worst slack by about 50 ps).
Of the 47 register leaves that capture failing paths, a leaf got one tree buffer in front of it (about 28 ps at SS) where the paths that its registers launch kept 15 ps beyond that delay, its hold slack allowed it, it stayed below the latest register's arrival and, for port registers, below the port registers' mean plus 37 ps (the bar of 47.2 ps less a margin).
Only 15 leaves qualified: the leaves of the worst paths also launch failing or nearly failing paths, so a leaf-wide delay cannot help them.
Routed again after the 15 buffers: -112.0 ps, TNS -4.23 ns, worse than before.
Its setup repair ran for more than an hour on 191 failing endpoints and was stopped; U1 left no repaired result.

U2, the builder's own multi-level clustering.
``clock_tree_synthesis -sink_clustering_levels 2`` in the tree stage gave a tree database byte for byte equal to the flow's: in this mode, where sinks are clustered by the buffer's maximum load, the builder does not use the option.
The run was stopped after its tree stage.

U3, the last level's buffers cloned by location (a flow change in a work tree, not on main).
In the tree stage, after the leaf move, a tree buffer driving more than 8 leaf buffers got clones on its own input net, one for each group of 8 leaves that lie together (the clock gates' split by halving), each placed at its group's middle, so that no level is added.
24 of 409 leaf parents were cloned (29 clones).
It ran the tree, repair, balance and global route stages on V3's placement at 4 threads:

.. list-table::
   :header-rows: 1

   * - stage line
     - U3
     - V3
   * - tree repair on placement parasitics
     - -102.6 ps, TNS -671 ps
     - -103.1 ps, TNS -779 ps
   * - balance, ``clk`` branch means after tapping
     - 460.3 to 585.8 ps, 66 branches still late
     - 457.5 to 580.9 ps, 59 still late
   * - global route, before its repairs
     - -259.5 ps, TNS -33.5 ns; hold -36.0 ps at FF, TNS -5.9 ns
     - -190.6 ps, TNS -27.9 ns; -34.8 ps, TNS -3.4 ns
   * - after the repairs at global route
     - -77.0 ps, TNS -497 ps; FF hold -2.0 ps; 1,696 hold buffers
     - -26.4 ps, TNS -144 ps; -0.3 ps; 1,115

Worse at global route on setup, hold and hold buffers, so it is not kept and was not routed.
Why it is worse was not read from its paths; the clones load the level above more, which may be the cause (reasoning, not measured).

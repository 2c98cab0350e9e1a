W1 and W2: the ungated leaves of clk balanced at the tree stage
===============================================================

W1 is main's flow of 02a855e built from an empty build folder to the global route stage at 11 threads, on the machine that replaced the one of V3.
W2 is W1's repaired tree database taken through the balance and global route stages of 4f603f7 at 8 threads, with the leaf balance below.
Neither was routed; V4 routes the change (runs/v4_release.rst).

W1 does not repeat V3
---------------------

W1's synthesis gives V3's netlist (99,044 cells), but its placement and everything after it differ from V2 and V3, whose stage logs were equal line for line.
The checkout path and the build folder path have the lengths of V3's, so the machine is what changed; the cause inside placement was not looked into.

.. list-table::
   :header-rows: 1

   * - stage line
     - W1
     - V2 and V3
   * - placement
     - WNS -27.6 ps, TNS -445.7 ps
     - -36.2 ps, -461.8 ps
   * - leaf buffers moved to their registers' middle
     - 192 of 1,889 (70.5 um away at most)
     - 195 of 1,886 (62.5 um)
   * - global route, before its repairs
     - -191.0 ps, TNS -24.3 ns; FF hold -30.9 ps
     - -190.6 ps, -27.9 ns; -34.8 ps
   * - after the repairs at global route
     - -29.4 ps, TNS -210.5 ps; 1,633 hold buffers
     - -26.4 ps, -144.2 ps; 1,115

So a figure of V3 can be compared with a later pass only as another placement of the same netlist.

Cause
-----

A probe outside the repository timed W1's tree database (``4_1_cts.odb``) on a fresh global route at the slow corner and took the mean clock arrival of each register leaf's flops.
The 381 leaves of the ungated tree (4,026 registers) spread from 505.8 to 565.0 ps (5% to 95%: 512.0 to 555.5 ps).
Their mean follows the number of leaves that their parent drives (correlation 0.65) and the leaf's distance from its parent (0.59).
Parents that drive 5 to 8 leaves reach them at 507 to 516 ps on average, and parents that drive 15 to 22 at 544 to 560 ps.
The builder balanced the tree before the flow moved each leaf buffer to its registers, so this stage is not balanced by anyone.
On V3's routed design every failing register-to-register setup path was launched through a slower leaf stage than it was captured (runs/v3_release.rst).

Fix
---

The balance stage (``flow/cts_balance.tcl``) now times every leaf of the ungated tree of ``clk`` on its global route, and puts tree buffers in front of a leaf whose mean arrival lies more than half a buffer before the branch target (the median branch mean, as for the gated branches), one buffer for each buffer delay.
The ungated tree's roots get no chain of their own any more on ``clk``.
On W2's tree the stage added 87 buffers in front of early leaves, and 25 leaves stayed more than half a buffer late::

    cts: clk target 538.3 ps, ungated mean 532.2 ps from 1 tree roots, 133 buffers to add, 72 branches still late
    cts: clk 381 ungated leaves from 502.7 to 569.9 ps, 87 buffers to add, 25 leaves still late

Result at global route
----------------------

The worst slack of each class after the repairs, from the stage's own global route (the database's stored route, read by a probe outside the repository, which gives the stage's own worst slack).
The classes are the endpoint's kind and the start's: clock gate enable, cluster input, cluster output, and register to register.

.. list-table::
   :header-rows: 1

   * - class (SS, after the repairs at global route)
     - W1
     - W2 (leaf balance)
   * - clock gate enable
     - -29.8 ps, 12 endpoints, TNS -140.7 ps
     - -68.6 ps, 14, -392.1 ps
   * - cluster output
     - -25.4 ps, 3, -34.5 ps
     - -7.2 ps, 1, -7.2 ps
   * - cluster input to a register
     - -9.4 ps, 8, -12.3 ps
     - -2.9 ps, 13, -19.4 ps
   * - register to register
     - -5.5 ps, 8, -28.6 ps
     - -1.9 ps, 6, -2.7 ps
   * - whole design
     - -29.4 ps, TNS -210.5 ps
     - -65.6 ps, TNS -363.9 ps
   * - hold buffers; FF hold after repair
     - 1,633; +0.2 ps
     - 1,653; +2.9 ps

The worst clock gate enable is the same path in both (``cluster1_wake_ready`` to ``u_fetch1.u_gate_out.u_icg/ENA``), with the same clock on both sides (the gate's clock at 1,298 ps against 1,297 ps, the port's reference register at 539.6 ps against 538.9 ps).
W2 loses 39 ps on that path's data side alone, in two inverters of the port's buffering (``_135384_`` 56.6 against 36.9 ps, ``_162062_`` 70.1 against 38.5 ps), which the setup repair left sized differently; the leaf balance does not touch that path.
Every other class improved.

The global route does not show the class that failed V3's sign-off: on W1 the worst register-to-register path reads -5.5 ps there, where V3's routed design read -50.4 ps inside the coalescer.
The change was therefore taken to a routed result in V4 rather than judged further here.

Not checked
-----------

- W2 ran its two stages at 8 threads and W1 at 11, so the two repairs need not have taken the same steps apart from the change.
- The leaves that stay late (25) are left as they are; nothing taps them higher.

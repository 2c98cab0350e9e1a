Design review
=============

The architecture plan was reviewed before design work from the requirements and the plan alone, and a second time later from the same two documents.
Each finding was shown with a concrete case.
The table gives the failing case, its severity, the fix that the specification carries (or the reason for none), and the test, model case or run that covers it.
Bench runs are named by their plusargs (``test=...``), and model cases by their Murphi file.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Set s holds X and Y. Misses to A and B read {X, Y}. Fill A writes {X, A}, then fill B writes {B, Y} from its stale copy, so a request for Y hits and returns A's line. A lock set between a lookup and its fill is cleared the same way, since the tag macro has no write mask.
     - high
     - Each miss-table entry keeps its set's tag word, updated by every tag write to that set, with a bypass in the compare cycle. A fill picks its victim from that word, skips the write if the line is present, and writes that word.
     - ``formal/fetch_pipeline.m`` (fails without the copies or the bypass); ``test=replacement``; ``test=locks``
   * - R2
     - A cluster holds ``rsp_ready`` low over a miss reply while ``wake_ready`` is high, so the fill transfers first and the thread parks after its only wakeup.
     - high
     - A fill is offered only after the miss replies of every thread in its mask have transferred. A reply and a fill at one edge count reply first.
     - ``formal/fetch_pipeline.m``; ``test=backpressure``
   * - R3
     - With every request missing, lookups and fills share the single-ported tag macro, which gives at most 3 lines a cycle against 4.
     - high
     - Fills never take a lookup's macro cycle. They are written from the write buffer in cycles without a lookup, or delivered uncached.
     - ``test=workload`` (``fill_lines_per_cycle``)
   * - R4
     - Misses at edges 0 and 1 and a hit accepted at edge 6 push the hit to edge 11 when fills take the macros.
     - high
     - Fills never take lookup cycles. A fill can take ``rsp_line`` ahead of a hit, which then takes 4 cycles, and ``req_ready`` drops for one cycle to recover.
     - ``test=latency``; ``test=mixed``
   * - R5
     - A merged entry waits for one cluster's credit while another bank's line for the other cluster becomes ready, and both reads meet at one return station.
     - high
     - At most one read a cycle includes a given cluster, by rotating priority between banks.
     - ``formal/miss_protocol.m``; ``test=banks``
   * - R6
     - The tag macro is not cleared by reset, so the first request after reset can hit on garbage and every set can read as locked.
     - high
     - Each fetch unit writes zero to its 64 tag words after the core reset with ``req_ready`` at 0. Locks are lost on a core reset.
     - ``test=core_reset``; gate-level runs from random and all-ones starts
   * - R7
     - With a toggle handshake and separate resets, a ring reset runs an all-zero command and a core reset repeats the last one.
     - high
     - Four-phase request and acknowledge with idle 0 on both sides. After either reset each side waits for the other to be idle, and a request seen after a core reset is acknowledged without being run, as dropped unless its command had run before the reset.
     - ``test=core_reset``; ``test=ring_reset``
   * - R8
     - A fill read before a store write waits behind ``wake_ready``, an invalidate runs, and the old line is then written as valid.
     - medium
     - An invalidate marks every outstanding miss-table and write-buffer entry as not to be cached.
     - ``test=ring``
   * - R9
     - The rotated banks' supply stripes ran parallel to the M5 straps, so each bank missed a supply.
     - high
     - The banks are no longer rotated (see S4), so their M4 stripes cross the M5 straps like every other macro's.
     - grid check of the first routed run
   * - R10
     - A bank's address pins lie at one end of its pin face, and facing the wrong end to the centre lengthens the arbitration stage's wires to about 175 um.
     - high
     - Each bank is turned so that its address end sits at mid-height, nearest the centre.
     - placed timing of the arbitration class (runs/)
   * - R11
     - Fill credits covering the six-cycle loop need line storage that the estimates left out.
     - medium
     - Five credits a cluster with five places in the fetch unit (see S3). About 3,600 cells more than the first estimate.
     - cell count of the first synthesis (runs/)
   * - R12
     - One sustained run cannot give 271 Gb/s of hits while fills take port cycles.
     - medium
     - The workload run has a miss-free hit window of at least 1,800 cycles and a separate all-miss fill window.
     - ``test=workload``

Cases left to the specification
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - case
     - outcome
     - covered by
   * - A lock of a line in a set whose two ways are locked by other lines.
     - Refused, with the *refused* bit of the reply register set.
     - ``test=locks``
   * - A request from a thread that is already parked.
     - A protocol error of the cluster, asserted by the testbench on its own stimulus.
     - assertion in the testbench
   * - A cluster that holds ``wake_ready`` low.
     - Reads go to the clusters of an entry that hold a credit, and the rest stay in the entry, so other clusters' reads from the same bank go on.
     - ``formal/miss_protocol.m``; ``test=backpressure``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Two fills wait in the write buffer for one set after their miss entries are freed. The first writes {A, Y}, and the second, from its stale copy {X, Y}, writes {X, B}, so X hits and returns A's line. An invalidate also misses such buffered fills.
     - high
     - Each write-buffer entry holds its own tag word, with the same updates, compare-cycle bypass and invalidate marking as a miss-table entry.
     - ``formal/fetch_pipeline.m`` (fails without the write-buffer updates); model case ``collision_stale_tag_word``; ``test=replacement``
   * - S2
     - A fill is offered while ``wake_ready`` is 0 and then withdrawn for a hit, so a cluster that raises ``wake_ready`` one cycle after seeing ``wake_valid`` never takes it.
     - high
     - Once offered, a fill holds with its mask and line until it transfers, and hits wait behind it.
     - ``test=backpressure``
   * - S3
     - Five credits allow five reads while the fetch unit has four places, so the return station would have to hold across about 240 um.
     - high
     - The fill buffer has three entries, so the five credits have five places in the fetch unit, and return stations never hold.
     - ``formal/miss_protocol.m``; ``test=backpressure``
   * - S4
     - The banks were rotated by 90 degrees, which FinFET SRAMs do not allow.
     - high
     - Every macro is upright (R0, R180, MX or MY). Each gap between cluster pairs holds two banks side by side, one flush north and one flush south.
     - floorplan check in CI
   * - S5
     - A core reset of 10 cycles can be missed by the ring domain, so the core sees the old request still high after its reset and runs the command again.
     - high
     - After a core reset the store control acknowledges any request that it sees high without running it, as dropped unless a flag kept over the reset shows that its command had run, and runs nothing until it has seen the request low.
     - ``test=core_reset``
   * - S6
     - One thread misses while its cluster's other threads hit every cycle, and the fill waits behind hits until edge 13.
     - high
     - A fill takes ``rsp_line`` ahead of a hit, which then takes 4 cycles, and ``req_ready`` drops once to recover.
     - ``test=latency`` (divergent threads with hits)

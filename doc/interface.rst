Litija-ISC interface
====================

Litija-ISC serves microcode lines to the six engine clusters of one quadrant.
Each cluster has one fetch port on the core clock ``clk``.
A daisy-chained byte ring on ``ring_clk`` loads the shared store, locks and unlocks lines, invalidates a cluster's cache and reads miss counters.
Everything that a cluster or the ring master can observe is specified here.
Internal structure is in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - core clock, 943 ps; every cluster port is sampled and driven on its rising edge
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous to ``clk`` at the pin; synchronised inside by two flops
   * - ``ring_clk``
     - in
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - ring reset, active low, synchronised inside to ``ring_clk``
   * - ``scan_en``
     - in
     - scan shift enable; 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan chains 0 to 14 on ``clk``, chain 15 on ``ring_clk``

A reset must be held for at least four cycles of its own clock.
At power-up, ``rst_n`` must stay low until the ring reset has acted (two ``ring_clk`` edges after ``ring_rst_n`` falls).
After that, either reset can be asserted and released alone, in any order.
The internal ring reset starts two ``ring_clk`` edges after ``ring_rst_n`` falls and ends two edges after it rises. The internal core reset starts three ``clk`` edges after ``rst_n`` falls and ends three edges after it rises: a two-flop synchroniser, then one copy of its output flop for each unit.

Core reset
   Counting the first rising ``clk`` edge after ``rst_n`` falls as edge 1, ``req_ready`` is 0 as sampled at edge 4 and at every edge after it, so no request transfers at edge 4.
   ``rsp_valid`` and ``wake_valid`` are 0 as sampled from edge 5 on, so a reply or a fill that was offered can still transfer at edge 4.
   Every other outstanding request, reply, miss and fill is dropped.
   Threads that were parked are never woken, so a cluster must treat all of its threads as free after a core reset.
   Lock bits, cached lines, pseudo-LRU state and miss counters are lost.
   The shared store keeps its contents.
   After the internal reset ends, each fetch unit writes zero to its 64 tag words, and ``req_ready`` stays 0 until that is done (at most 70 ``clk`` cycles after ``rst_n`` rises).
   A ring command that is pending when the core reset starts is dropped and reported with the *dropped* status.
   A request that the core's synchroniser shows in the last ``clk`` cycle of the internal core reset (the cycle that ends at the third edge after ``rst_n`` rises) is not run after the reset, and a request that appears later runs.
   A command that the core had already started may complete or be dropped.
   A command that had run before the reset (a WRITE that wrote the store, or an UNLOCK, INVALIDATE or COUNT that finished) reports *dropped* at 0, and a LOCK that had run reports *dropped*, because its lock is lost with the reset.
   No command is run twice.

Ring reset
   From the third ``ring_clk`` edge after ``ring_rst_n`` falls, ``ring_out_frame`` and ``ring_out_data`` are 0, and incoming bytes are neither taken nor forwarded.
   After the ring reset ends, the ring node ignores the ring until it has seen ``ring_in_frame`` low for one cycle, so a frame that was cut by the reset is dropped whole.
   ``ring_in_frame`` at 0 at the first ``ring_clk`` edge after the internal ring reset ends counts as that cycle, so a header at the next edge is taken.
   A command that the ring node had handed to the core before its reset may complete or be dropped, and its reply is lost.
   The cluster ports are not affected by a ring reset.

Cluster fetch ports
-------------------

``N`` is 1 to 6.
Every signal is sampled or driven on the rising edge of ``clk``.
A transfer takes place at an edge where both its valid and ready are 1.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``clusterN_req_valid``
     - in
     - 1
     - a request is offered
   * - ``clusterN_req_ready``
     - out
     - 1
     - the request can be taken at this edge
   * - ``clusterN_req_line``
     - in
     - 10
     - line address; a line is 32 bytes, and bits [1:0] select the store bank
   * - ``clusterN_req_thread``
     - in
     - 5
     - thread tag
   * - ``clusterN_rsp_valid``
     - out
     - 1
     - a reply is offered
   * - ``clusterN_rsp_ready``
     - in
     - 1
     - the cluster takes the reply
   * - ``clusterN_rsp_hit``
     - out
     - 1
     - 1 for a hit reply, 0 for a miss reply
   * - ``clusterN_rsp_thread``
     - out
     - 5
     - thread tag of the reply
   * - ``clusterN_rsp_line``
     - out
     - 256
     - line data of a hit reply, or of a fill while ``wake_valid`` is 1; microword 0 is bits [63:0]
   * - ``clusterN_wake_valid``
     - out
     - 1
     - a fill is offered
   * - ``clusterN_wake_ready``
     - in
     - 1
     - the cluster takes the fill
   * - ``clusterN_wake_mask``
     - out
     - 32
     - threads woken by this fill; bit ``t`` is thread ``t``

Requests and replies
~~~~~~~~~~~~~~~~~~~~

Every request that transfers gets exactly one reply, and the replies of one port transfer in request order.
A hit reply has ``rsp_hit`` = 1 and carries the line on ``rsp_line``.
A miss reply has ``rsp_hit`` = 0, carries no line, and parks its thread.
A parked thread is woken by exactly one fill, whose mask has the thread's bit set and whose line on ``rsp_line`` is the line that the thread asked for.

Once ``rsp_valid`` is 1, it stays 1 and ``rsp_hit``, ``rsp_thread`` and, for a hit, ``rsp_line`` hold until the reply transfers.
Once ``wake_valid`` is 1, it stays 1 and ``wake_mask`` and ``rsp_line`` hold until the fill transfers.
A hit reply and a fill are never offered in the same cycle, because they share ``rsp_line``.
A miss reply and a fill can be offered and can transfer in the same cycle.
``req_ready`` can fall in any cycle, and it does not depend on ``req_valid`` in the same cycle.

A fill is first offered in the cycle after the edge at which the last miss reply of a thread in its mask transferred.

The cluster must keep these rules, and the testbench asserts them:

- Once ``req_valid`` is 1, it stays 1 and ``req_line`` and ``req_thread`` hold until the request transfers.
- A thread has at most one request between its transfer and the transfer of its reply.
- A parked thread sends no request until its fill has transferred.
- ``rsp_ready`` and ``wake_ready`` may depend on ``rsp_valid`` and ``wake_valid``.
  A cluster that holds ``wake_ready`` low also holds back its own later hit replies, because an offered fill keeps ``rsp_line``.

Latency
~~~~~~~

Latency is counted in ``clk`` edges from the edge at which the request transfers to the edge at which its reply or fill transfers.
The bounds hold while the cluster keeps ``rsp_ready`` and ``wake_ready`` at 1.

.. list-table::
   :header-rows: 1

   * - event
     - edges
     - condition
   * - hit reply
     - 3, or 4 when a fill took the port ahead of it
     - always
   * - miss reply
     - 3, or 4 when a fill took the port ahead of it
     - always
   * - fill of a miss
     - at most 9
     - no other miss and no ring WRITE in the block within 9 cycles, whatever the hit traffic of any cluster; a LOCK that fetches a line and a fill still owed to an earlier miss count as other misses
   * - fill of a miss under contention
     - no bound in edges
     - every fill arrives while the cluster keeps ``rsp_ready`` and ``wake_ready`` at 1; at most 7 earlier misses of the same cluster have their requests sent ahead of it

Each miss reply that does not merge into an outstanding miss of its line, and each LOCK that fetches an absent line, makes the fetch unit send one request for that line to the shared store.
A cluster's requests are sent in the order in which their misses were taken, which is the order of their miss replies.
A LOCK counts after the requests that its cluster took before ``req_ready`` fell for it, and ahead of those taken after.
Since the miss table holds eight lines, a miss has at most 7 outstanding misses of the same cluster sent ahead of it, and no later miss is sent before it.

No bound in edges is stated under contention, because the wait in the shared store depends on the other clusters' misses and fill credits.
A sent request waits in its cluster's input station, in order, until its bank's line table takes it.
The stations compete for a bank by a priority that moves on by one cluster every cycle, whether or not a request was taken.
A full table takes no new line while one of its lines can be read, and a line leaves the table only once it has been read for every cluster that waits for it.
A cluster that holds ``wake_ready`` low therefore keeps its lines in the table.
Within one bank, the fills of a cluster's misses transfer in the order in which the misses were taken, because the input station and the bank's line table keep that order.
A line that another cluster or a LOCK also asked for while the miss was outstanding is left out of this rule, since its miss may have joined an older read.
Fills from different banks can transfer in any order.

A fill that is ready takes ``rsp_line`` ahead of a hit reply that is ready in the same cycle, and that hit reply and the replies behind it move one edge later.
The fetch unit then drops ``req_ready`` for one cycle, which lets the replies catch up.
Until they have caught up, a further fill waits for a cycle whose reply carries no line.

Throughput
~~~~~~~~~~

A port can take one request and transfer one hit reply every cycle with no gaps, for as long as its requests hit, which is 256 bits a cycle or 271 Gb/s at 1.06 GHz.
The block fills up to four lines a cycle, one from each bank, and up to one a cycle on each port.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two threads of one cluster miss on one line before its fill has reached the fetch unit
     - the second merges into the first's miss entry; one fill wakes both
   * - a thread misses on a line whose fill has already reached the fetch unit but is not yet in the cache
     - a new miss entry and a new bank read; the thread is woken by the second fill; the line is written into the cache at most once
   * - a lookup of a line whose fill is being written into the cache in the same cycle
     - a hit if the write's compare-cycle bypass sees it, otherwise one of the two rows above; either outcome is correct and the order is free
   * - two clusters miss on one line in the same cycle
     - one bank read; both fills are offered at the same edge if both clusters hold a fill credit
   * - two clusters miss on one line in consecutive cycles
     - the second joins the first's bank read if that has not been issued, otherwise it gets a read of its own
   * - misses to two lines in one bank, in the same cycle
     - one read a cycle; the order between clusters is free, and the bound of 9 applies only to the first
   * - misses to four lines in four banks for one cluster
     - one read a cycle reaches the cluster; the other banks serve other clusters meanwhile, and a miss of another cluster in one of these banks has no bound in edges (fill of a miss under contention)
   * - a lock, unlock or invalidate of a cluster while it has misses outstanding
     - the fills still reach their threads; after an invalidate, fills that were outstanding when it ran are not cached
   * - a store write to a line whose fill is in flight
     - the fill carries the line as it was at its bank read, which is before or after the write; the order is free
   * - a store write to a line that a cluster caches
     - the cached copy stays as it was until an invalidate or replacement; store writes never update caches
   * - a request from a parked thread
     - a protocol error of the cluster; the block's behaviour is undefined and the testbench fails
   * - a cluster holds ``rsp_ready`` low
     - replies wait in order; ``req_ready`` falls once the reply buffer could overflow; fills for threads whose miss replies are held wait too
   * - a cluster holds ``wake_ready`` low
     - its offered fill waits, and its hit replies wait behind it; bank reads for that cluster stop once its five fill credits are used; reads for other clusters, from the same banks too, go on

Replacement and locks
~~~~~~~~~~~~~~~~~~~~~

Each fetch unit is a two-way cache of 64 sets.
Line address bits [5:0] select the set, and bits [9:6] are the tag.
A fill is written into an invalid way first, otherwise into the way that pseudo-LRU names, and never into a locked way.
With both ways of the set locked, the line reaches its threads and is not cached.
The fill of a LOCK that no thread waits for is not offered at the port.
A fill that finds its line already in the set is not written again.
Fills are written into the cache only in cycles without a lookup, so a line that misses while requests arrive every cycle may be delivered uncached.

Ring
----

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``ring_in_data``
     - in
     - 8
     - byte from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - 1 on every byte of a frame
   * - ``ring_out_data``
     - out
     - 8
     - byte to the next node
   * - ``ring_out_frame``
     - out
     - 1
     - 1 on every byte of a frame

Each node registers the ring once, so a byte leaves ``ring_out`` one ``ring_clk`` edge after it arrives.
Frames are separated by at least one cycle with ``ring_in_frame`` at 0.
Outside frames ``ring_out_data`` is 0.

Header
~~~~~~

The first byte of a frame is its header.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7
     - ``done``
     - 0 on a frame that no node has served yet
   * - 6:5
     - ``hop``
     - nodes still to pass before the addressed node
   * - 4:2
     - ``op``
     - command, below
   * - 1:0
     - ``status``
     - written by the addressed node: 0 taken, 1 busy, 2 unknown command

A node forwards a frame with ``done`` = 1 unchanged.
It forwards a frame with ``done`` = 0 and ``hop`` above 0 with ``hop`` one lower.
A frame with ``done`` = 0 and ``hop`` = 0 is for this node.
The node forwards it with ``done`` = 1 and its status, and serves it.
A command other than READ is busy, and is not run, while an earlier command of this node has not completed.

Commands
~~~~~~~~

Byte ``k`` follows the header by ``k`` cycles.
A cluster byte holds 0 to 5 for clusters 1 to 6 in bits [2:0], and the other bits are 0.
A cluster byte of any other value runs nothing and sets the *malformed* bit of the reply register.
A line address is two bytes, bits [7:0] first, then bits [9:8] in bits [1:0].
Bits [7:2] of its second byte are ignored.

.. list-table::
   :header-rows: 1

   * - op
     - name
     - bytes after the header
     - action
   * - 0
     - NOP
     - any
     - none; status taken
   * - 1
     - WRITE
     - line (2), data (32)
     - writes the line into the shared store; data byte 0 is line bits [7:0]
   * - 2
     - LOCK
     - cluster (1), line (2)
     - locks the line in that cluster's cache, fetching it first if it is absent
   * - 3
     - UNLOCK
     - cluster (1), line (2)
     - clears the line's lock bit if the line is present
   * - 4
     - INVALIDATE
     - cluster (1)
     - clears every unlocked line of that cluster, and marks its outstanding fills as not to be cached
   * - 5
     - COUNT
     - cluster (1)
     - copies that cluster's miss counter into the reply register
   * - 6
     - READ
     - 5 bytes, overwritten
     - the node replaces bytes 1 to 5 with the reply register as they pass
   * - 7
     - none
     - any
     - status unknown command, also while a command runs; nothing is run

A frame that is taken but ends before its last byte, or goes on past it, runs nothing, and sets the *malformed* bit of the reply register.
READ is served from the ring domain at once, so it is never busy.

Reply register
~~~~~~~~~~~~~~

READ returns these five bytes.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - meaning
   * - 1
     - 0
     - *busy*: a command is running
   * - 1
     - 1
     - *refused*: the last LOCK found both ways of its set locked by other lines, and locked nothing
   * - 1
     - 2
     - *dropped*: the last command was dropped by a core reset
   * - 1
     - 3
     - *malformed*: the last command frame had the wrong length
   * - 1
     - 7:4
     - 0
   * - 2 to 5
     - 7:0
     - the miss counter copied by the last COUNT, bits [7:0] first

A command frame that is taken clears bits 1 to 3 and sets *busy*.
A NOP changes no bit of the reply register.
Bits 1 to 3 and bytes 2 to 5 take the running command's result when the core answers, while *busy* stays 1 until the handshake is idle again two or three ``ring_clk`` cycles later, so a READ can show a result with *busy* set.
The ring reset clears the reply register.

Lock, unlock and invalidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

LOCK of a line that is present sets its lock bit.
LOCK of a line that is locked already changes nothing.
LOCK of an absent line in a set with a way that is not locked fetches the line like a miss, and writes it into that way with its lock bit set; the command completes when the line is written.
LOCK of an absent line in a set whose two ways are locked sets *refused* and changes nothing.
UNLOCK of an absent or unlocked line changes nothing.
INVALIDATE leaves locked lines in place.
While a command works on a cluster's tags, that cluster's ``req_ready`` is 0.

Miss counters
~~~~~~~~~~~~~

Each cluster has a 32-bit counter of the lookups that answered with a miss reply.
It wraps at 2^32 and is cleared by the core reset.
COUNT copies it at the cycle that the core runs the command, so replies that are in flight may or may not be counted.

Scan
----

In shift mode (``scan_en`` = 1, both clocks at 10 ns) chain ``k`` shifts from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 14 are on ``clk`` and chain 15 on ``ring_clk``.
The scan flops of ASAP7 have an inverting output, so the value at ``scan_out[k]`` is the value at ``scan_in[k]`` inverted once for every odd flop count, as the chain list that the flow writes states.
In functional operation ``scan_en`` is 0 and ``scan_in`` is ignored.

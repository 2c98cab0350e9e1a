Litija-ISC specification
========================

Litija-ISC holds the microcode of one engine quadrant of the router network processor.
Six cluster fetch units each cache 4 KB of microcode for the 32 threads of their cluster, and a 32 KB shared store of four banks backs them.
A miss parks only its thread.
Misses from all clusters are merged by line, queued by bank, read once and broadcast to every cluster that waits for the line.
A byte ring on its own clock loads the store, locks lines and reads miss counters.
The block is flat, in ASAP7, at 1.06 GHz, with about 49,000 standard cells and 22 SRAM macros.

The port behaviour is defined in "Litija-ISC interface".
This document covers the units, their pipeline, the floorplan, the clocks and the budgets.
Miss handling follows the miss status holding registers of "Performance/Area Efficiency in Chip Multiprocessors with Micro-caches", section 3.5, and line locking follows the way management of "Towards Dynamic Cache and Bandwidth Invasion", section 2.1.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - count
     - contents
   * - ``litija_isc``
     - 1
     - top: reset synchronisers, units, scan ports
   * - ``fetch_unit``
     - 6
     - 2-way cache of 64 sets, miss table of ``MISS_ENTRIES`` entries, reply path, fill path and write buffer, tag clear and command engine
   * - ``miss_coalescer``
     - 1
     - six input stations, a line table for each bank, arbitration, fill credits, store write port
   * - ``store_bank``
     - 4
     - one 256x256 store macro
   * - ``fill_crossbar``
     - 1
     - four bank buses to six return stations
   * - ``store_control``
     - 1
     - core side of the ring handshake, command dispatch, miss counters
   * - ``ring_node``
     - 1
     - ring framing on ``ring_clk``, command and reply registers, ring side of the handshake
   * - ``sram_64x256``, ``sram_64x28``, ``sram_256x256``
     - 12, 6, 4
     - wrappers of ``fakeram7_64x256``, ``fakeram7_64x28`` and ``fakeram7_256x256``
   * - ``clock_gate``
     - as used
     - wrapper of ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``
   * - ``sync_cell``, ``reset_sync``
     - as used
     - two-flop synchroniser of a level, and of a reset; the core reset's synchroniser is followed by a third level of nine flops, one for each unit that it resets, so that each is placed among its own unit's registers while the synchroniser's first stage feeds its second stage alone

The SRAM macros register the address on the rising edge and give read data 218 ps after it (typical view).
On a cycle with ``ce_in`` = 0 the read data holds, and on a write it is undefined, so the logic uses read data only in the cycle after a read.

Pipeline
--------

Edge 0 is the edge at which a request transfers.

.. list-table::
   :header-rows: 1

   * - edge
     - step
     - unit
   * - 0
     - request register
     - fetch unit
   * - 1
     - tag macro and both data macros take the set index; miss table compare starts
     - fetch unit
   * - 2
     - tag compare, way select, reply register; on a miss, merge into or allocate a miss entry, and load the miss request register
     - fetch unit
   * - 3
     - reply transfers at the port; miss request in the coalescer's input station
     - port, centre
   * - 4
     - merge by line, bank table (bypassed when empty), arbitration and fill credit check; bank macro takes the address
     - centre
   * - 5
     - bank read, 4:1 select, return station
     - bank to the cluster's reach
   * - 6
     - fill register
     - fetch unit
   * - 7
     - fill output register, wake mask from the miss table
     - fetch unit
   * - 8
     - fill transfers at the port
     - port

The round trip has three register stations: the input station at the centre, the return station in the cluster's reach, and the fill register in the fetch unit.
The return station sits near its cluster, so the long wire from the banks falls in the bank read cycle and the return cycle is short (see the bus plan).

Fetch unit
----------

Cache
~~~~~

Each way has a 64x256 data macro.
The 64x28 tag macro holds one tag word a set, both ways in one word, since the macro has no write mask.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - way 0 tag (line bits [9:6])
   * - 4
     - way 0 valid
   * - 5
     - way 0 lock
   * - 9:6
     - way 1 tag
   * - 10
     - way 1 valid
   * - 11
     - way 1 lock
   * - 27:12
     - written 0

Pseudo-LRU is one flop a set, naming the way to replace next.
A hit and a fill set it to the other way.
LOCK and UNLOCK leave it unchanged, apart from the fill of a LOCK that fetches its line, which sets it like any fill.
A hit is written one cycle after its compare, so that the hit compare does not reach the 64 flop enables.
A fill written to the same set in the hit's compare cycle cancels that hit, as it would have overwritten it, and every reader of the flops applies a pending hit itself.

Lookup
~~~~~~

A request is registered at edge 0, the tag macro and both data macros take the set index at edge 1, and the compare stage registers the reply at edge 2.
The miss table is compared with the request register one cycle early, and the result is carried into the compare stage.

The compare stage holds its lookup while both the reply register and the skid hold a reply.
This is decided from the registers alone, even when the reply transfers at that edge, to keep ``rsp_ready`` out of the macro enables.
No macro is enabled while the lookup holds, so its read data stay on the macro outputs.

Tag words held outside the macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every write of a tag word rewrites both ways, so any copy of a set's word that a later write will use must be kept current.
Each miss-table entry, each fill buffer entry and the fill output register hold their set's tag word, taken at lookup.
Every tag write to a set (fill, lock, unlock, invalidate) also updates the copies of that set.
A tag write in a lookup's compare cycle is bypassed into that lookup.
A fill picks its victim from its own copy, skips the write if the line is already present in it, and writes that copy back.
The output register keeps its copy in two registers, the word that it would load and the word that it holds, and a flop set by the load picks between them in the next cycle, so ``wake_ready`` never reaches the copy.
The compare of its line with that word, the flag that both ways are valid and locked, and the pseudo-LRU bit of its set are kept the same way, as a pair of registers for the two candidates, so a fill write starts from flops.
For the loaded candidate the compare and the flag are worked out at each source (the fill register and each buffer entry) and then selected by the buffer head.
An invalidate marks every miss-table entry, buffer entry and output register that holds a fill when it runs as not to be cached.

Miss table
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - line
     - 10
     - line address of the miss
   * - mask
     - 32
     - threads waiting for the line
   * - tags
     - 12
     - the set's tag word
   * - lock
     - 1
     - the fill is written with its lock bit set
   * - uncached
     - 1
     - the fill is delivered and not written

A lookup that misses on a line in the table sets its thread's bit in that entry.
Otherwise it allocates the lowest free entry, and one miss request leaves for the coalescer.
A free entry copies the compare stage's tag word in every cycle, so that the copy is in place when the entry is allocated.
``req_ready`` falls before a request could find the table full, counting the lookups already in the pipeline and a LOCK's allocation in the cycle of its decision.
The number of free entries is kept as a registered thermometer that moves by one place for each entry freed or taken, with the compare stage's allocation applied last, so ``req_ready`` never waits on a count of the table.

An entry is freed when its fill leaves the fill register.
A lookup that merges into the entry in that cycle is added to the fill's mask by a bypass.
A lookup that misses on the line after that allocates a new entry, and the second fill finds the line present and is not written again.

Miss requests
~~~~~~~~~~~~~

Each allocated entry sends one miss request, its line address, to the coalescer's input station.
The fetch unit sends at most one request a cycle, and only while it holds one of its four station credits.
Entries whose requests have not left wait in a send queue of entry numbers, in the order in which they were allocated by lookups and LOCK commands, and the request at its head goes first.
A lookup that allocates an entry while the queue is empty and a credit is held sends its request from the compare stage in the same cycle, and its entry does not enter the queue.
Requests therefore leave in allocation order.

An entry in the queue has no fill on its way, so it cannot be freed, and the queue never holds more than ``MISS_ENTRIES`` entries.
The queue has one slot for each entry, with head and tail pointers and a flag that it is not empty.
The tail slot is written with the number of the lowest free entry in every cycle that has a free entry, and is taken into the queue by moving the tail pointer.
Only the tail pointer and the flag then wait on the hit compare.
The request's line is selected by the head slot, from flops.

Fill path
~~~~~~~~~

A fill passes the fill register, then the fill output register, which drives ``wake_mask`` and, while ``wake_valid`` is 1, ``rsp_line``.
The fill's miss entry is found as the fill enters the fill register and the match is registered, so the mask, tag word and flags read from the entry do not wait on a line compare.
The entry cannot change while the fill waits, because only that fill frees it and no second entry can hold its line before then.
A three-entry fill buffer between them holds fills that cannot reach the port yet.
The five places (fill register, three buffer entries, output register) match the five fill credits that the coalescer holds for the cluster, so a return station never has to hold.
A credit is returned when a fill leaves the output register.

The fill register passes its fill on at the first edge at which the buffer has a free entry before the output register takes the buffer's head, or the buffer is empty.
A full buffer therefore keeps the fill for one more cycle even when the output register takes a fill at that edge.
The credits still leave the fill register empty before the next fill arrives, which an assertion checks in every bench run.

Write buffer
~~~~~~~~~~~~

The fill output register is also the write buffer.
A fill stays in it after its transfer until it has been written into the cache, in a cycle with no lookup, so a fill never takes a lookup's macro cycle.
A fill that is not to be cached, finds its line present or finds both ways locked is not written, and leaves once it has transferred.
A fill whose place is needed by the next fill before it has been written leaves unwritten, and so is delivered uncached.
A fill for a LOCK never leaves unwritten: while one is in the output register or about to enter it, ``req_ready`` is 0 until it has been written.

Port arbitration
~~~~~~~~~~~~~~~~

A hit reply is ready at edge 2.
A fill that is ready in the same cycle takes ``rsp_line`` first, and the hit reply stays in the reply register, not offered, until the fill has transferred.
The lookup behind it goes to the skid register.
The fetch unit then holds ``req_ready`` low for one cycle, which empties the skid three cycles later.
While the skid holds a reply, a fill goes to the port only in a cycle whose reply carries no line.
Once offered, a reply or a fill holds until it transfers.

The fill is offered only after the miss replies of every thread in its mask have transferred, which a per-thread pending-reply bit tracks.
A miss reply that transfers clears its bit in the register one cycle later, and the offer applies that clear from the registered thread, so the decision is the same as with an immediate clear.
A fill that would go from the fill register straight to the output register is held back one cycle while the compare stage holds a lookup of the same line.
That lookup can merge into the fill through the bypass, and its miss reply is not out yet.

``rsp_valid``, ``wake_valid`` and ``req_ready`` are computed from registered state for each of the four outcomes of ``rsp_ready`` and ``wake_ready`` at the edge, and those two inputs pick one at the end.
Within each outcome the decision is also made with and without a hit in the reply that the compare stage passes on, and the hit compare picks last, because it comes from the tag macro late in the cycle.
``req_valid`` picks in the same way between the values of ``req_ready`` with and without a request.
A thread that merges into a fill as it goes straight to the output register is added to the mask last, and the offer ignores it, because the same-line hold already keeps that fill back.
The select of ``rsp_line`` comes from 16 copies of ``wake_valid``, one for every 16 bits, so that every port bit is driven from flops through one multiplexer.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - drives
   * - reply register (``reply_line``, ``reply_thread``, ``reply_hit``)
     - 262
     - ``rsp_line`` while ``wake_valid`` is 0, ``rsp_thread``, ``rsp_hit``
   * - skid (``skid_line``, ``skid_thread``, ``skid_hit``)
     - 262
     - the reply register
   * - fill output register (``out_data``, ``out_mask``)
     - 288
     - ``rsp_line`` while ``wake_valid`` is 1, ``wake_mask``
   * - ``rsp_valid``, ``wake_valid``, ``req_ready``
     - 3
     - the port valids and ready
   * - ``rsp_line`` select copies
     - 16
     - 16 bits of ``rsp_line`` each

Reset
~~~~~

After the core reset the fetch unit writes zero to its 64 tag words, with ``req_ready`` held at 0.

Commands
~~~~~~~~

LOCK, UNLOCK and INVALIDATE arrive from the store control and run one at a time.
The fetch unit copies the command's line and op in every idle cycle, and a command works from that copy, which the store control keeps unchanged until the command is done.
A command first waits until the request register and the compare stage are empty, with ``req_ready`` at 0 from the cycle after it arrives until it finishes or waits for a LOCK fill.

LOCK and UNLOCK read the set's tag word, register it in the next cycle and decide in the cycle after, so the tag write bus and the miss table never wait on the macro read.
The compare of the command's line with that word is registered with it.
The compare with the miss-table lines is registered a cycle before it is used, which holds because no lookup allocates an entry between the drain and the decision.
UNLOCK clears the lock bit of a present line and completes.
LOCK of a present line sets its lock bit and completes, and LOCK in a set whose two ways are locked by other lines is refused at once.
LOCK of an absent line with a miss entry in flight marks that entry for locking.
Otherwise LOCK allocates a miss entry with the lock flag and no thread.
Its fill is written with the lock bit set, and the command completes when that write is done.
The fill is refused, and nothing is locked, when it is not to be cached or its set has no way that it may replace by then.
A LOCK of a line whose miss entry is marked not to be cached waits until that fill has left the fill register, and then allocates a new entry, so that the invalidate is kept.

INVALIDATE marks every outstanding fill as not to be cached, then reads, registers and rewrites each of the 64 tag words in turn (three cycles a set), clearing the valid bit of every way that is not locked.

Miss coalescer and bank arbiter
-------------------------------

Each cluster's miss requests enter a four-entry input station at the centre.
The fetch unit holds four station credits and gets one back each time an entry leaves the station.
Each cycle, each bank takes at most one new line from the heads of the stations, and stations that carry the same line in that cycle merge into one entry with a cluster mask.
A miss for a line that is already in its bank's table and not yet fully read joins that entry.
A station that loses a bank conflict keeps its head and retries the next cycle.

Each bank's table issues at most one read a cycle, for its oldest entry that can go.
An entry can go when at least one cluster in its mask holds a fill credit.
A read goes to the clusters of the entry that hold a fill credit and are not taken by another bank's read in the same cycle.
Clusters that are left out stay in the entry, which is read again later, so one cluster that holds ``wake_ready`` low delays only itself.
Banks whose reads would meet at one cluster take turns by rotating priority.
Each cluster has five fill credits.
A ring WRITE takes the next cycle of its bank ahead of reads.
When no entry of a table can go, the line chosen from the stations goes to the bank in the same cycle, and the clusters that this read does not reach are stored in the table, or stay in their stations while the table is full.

Arbitration stage
~~~~~~~~~~~~~~~~~

The bank address, ``ce_in`` and ``we_in`` must reach macro pins about 100 um from the centre logic at edge 4, so the decisions that the address select needs are registered one cycle ahead.
Each of these registers is loaded from the next state of the tables, the stations and the fill credits, and holds the value that its source would give in the current cycle.
The arbitration therefore decides as if it worked from the tables directly.
Assertions in the coalescer compare every bit with its source in each simulated cycle.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - set when
   * - ``ready``
     - one for each table entry
     - the entry is valid and a cluster in its mask holds a fill credit, counting this cycle's grants and returned credits
   * - ``head_bank``
     - four for each station, one-hot
     - the station holds a line, in the bank named by line bits [1:0]
   * - ``chosen``
     - six for each bank
     - the station's head wins its bank among the station heads by the rotating priority
   * - ``head_same``
     - one for each pair of stations
     - the two heads hold the same line in bits [9:2]
   * - ``has_credit``, ``credit_many``
     - two for each cluster
     - the cluster holds at least one, and at least two, fill credits

A bank address is a three-way select: the ring WRITE line, otherwise the line of the oldest entry whose ``ready`` bit is set, otherwise the chosen station head.
Age comes from the table's age matrix, which is also a register.
``ce_in`` is raised for any of the three without waiting for the grant.
The grant mask, which depends on the fill credits and on the other banks, is worked out in parallel and registered beside the address as ``read_mask``.
A read whose clusters are all taken by other banks' reads leaves with an empty mask and ``read_valid`` low, so its bank cycle is lost and its entry stays in the table.

A station head is compared with the entries of its own bank's table in parallel with the choice between stations.
The chosen line is then not on the merge and station pop paths.
The three lines that can be a station's next head (the head, the second entry and the incoming miss) are compared with those of every other station ahead of the pops, which then only select the ``head_same`` bit.
Only bits [9:2] are compared, because a merge needs both heads in the chosen bank.
The credit flags let the next ``has_credit`` follow from the grants and the returned credit without a count.

Fill crossbar
-------------

The bank macro's read data, with the entry's line address and cluster mask registered beside the bank address, is selected for each cluster whose bit is set and is registered in that cluster's return station at edge 5.
At most one bank a cycle reads for a given cluster, so each return station has a one-hot 4:1 select.
A return station never holds.

Ring node and store control
---------------------------

The ring node parses frames, forwards bytes and holds a command (op, cluster, line and 32 data bytes) and the reply register in the ``ring_clk`` domain.
Commands cross to ``clk`` as held data, qualified by a four-phase request and acknowledge whose idle state is 0 on both sides.
The command registers are not reset, and are written only while the handshake is idle.
The store control copies op, cluster and line when it sees the request, and the shared store takes the WRITE data within eight ``clk`` cycles of that.
The reply (status and counter) crosses back as held data qualified by the acknowledge.

After either reset, each side waits for the other side to be idle before it starts anything.
The synchronisers are not reset, so at the end of a core reset the store control sees the request as it stands.
A request that the store control's synchroniser shows in the last ``clk`` cycle of the internal core reset is acknowledged and not run, and the store control runs nothing until it has seen the request low, so a command is never repeated.
A request that appears later runs.
The acknowledge reports *dropped* unless the command had run before the reset, which a flag that the core reset does not clear records until the request falls: a WRITE from the edge at which the store takes it, and an UNLOCK, INVALIDATE or COUNT when it finishes.
A LOCK that ran is reported *dropped*, because the caches and locks are lost with the core reset.
A request that falls while its command runs was withdrawn by a ring reset.
That command finishes without an acknowledge, so that a stale acknowledge never answers the ring node's next request.
After a ring reset, the ring node raises no request until the acknowledge has fallen, and ignores the ring until ``ring_in_frame`` has been low for one cycle.
Each request and acknowledge passes a two-flop ``sync_cell``, and every crossing path has a maximum delay of one core period.
The Murphi model of the miss protocol found both of these reset cases, and its fixed version holds them.

The store control also holds one 32-bit miss counter for each cluster.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - line
     - 256 bits
     - four 64-bit microwords
   * - hit bandwidth of a port
     - 271 Gb/s
     - one 256-bit line a cycle at 1.06 GHz
   * - fill rate of the block
     - 4 lines a cycle
     - one read a cycle from each of four banks
   * - fill credits of a cluster
     - 5
     - the loop from a bank read to the returned credit is six cycles; five credits give 5/6 = 0.83 fills a cycle against the 4/6 = 0.67 that four lines a cycle across six clusters need
   * - fill places in a fetch unit
     - 5
     - fill register, three-entry fill buffer and fill output register, one for each credit
   * - station credits of a cluster
     - 4
     - a miss request reaches the station one edge after it leaves, and the credit needs two more edges to return; four entries keep one request a cycle flowing
   * - miss-table entries
     - ``MISS_ENTRIES`` = 8 (7 or more meets the fill rate)
     - an entry is held from the ``req_ready`` decision that counts its lookup until its fill leaves the fill register, about nine cycles, so a cluster's share of four lines a cycle (0.67 fills) needs about six entries before any queueing in the banks; in the bench's all-miss window (each cluster misses every cycle on its own lines, spread evenly over the banks) the block fills 2.67, 3.34, 3.76, 4.00 and 4.00 lines a cycle with 4, 5, 6, 7 and 8 entries (run M1)

Floorplan
---------

The core is a 3:1 rectangle, long side east to west, sized for 48% utilisation at the first placement (standard cells after the scan swap, taps and the 22 macros).
The macros take 30,372 um\ :sup:`2` (twelve 64x256 at 33.25 by 46.8 um, four 256x256 at 33.25 by 84 um, six 64x28 at 14.63 by 6 um).
With about 8,000 um\ :sup:`2` of cells the core would be about 490 by 163 um.
The first synthesis gave 13,177 um\ :sup:`2` of cells after the scan swap, and a core of 524.88 by 174.96 um (run P1).
The figures of each run are in runs/.

Every macro is upright (R0, R180, MX or MY), because the fins and gates of a FinFET SRAM run one way only.
The fakeram pins are all on one face of each macro, on M4, with the read data at one end of that face, the write data in the middle and the address, enables and clock at the other end.
Each macro covers M1 to M4 over its whole area.

.. list-table::
   :header-rows: 1

   * - band, south to north
     - contents
   * - south edge, 46.8 um
     - west to east: cluster 4 pair, bank 2 beside bank 0's column, cluster 5 pair, bank 3 beside bank 1's column, cluster 6 pair
   * - middle, about 69 um
     - fetch logic of clusters 4 to 6 at their channels' mouths; at the centre the coalescer, the crossbar's select, the ring node and the store control, with each cluster's return station towards its own channel; fetch logic of clusters 1 to 3 at their channels' mouths
   * - north edge, 46.8 um
     - west to east: cluster 1 pair, bank 0, cluster 2 pair, bank 1, cluster 3 pair

A cluster pair is its two data macros with their pins facing each other across a 25 um channel, 91.5 um in all.
The read-data ends face the middle band, so the way select, the reply register, the fill output register and the write buffer sit at the channel's mouth, where they can spread into the middle band.
The channel's edge end carries only the addresses and the reply wires to the port pins.
The tag macro sits in the middle band against the mouth end of way 0, with its pins towards the channel, because its read feeds the tag compare, the miss table and the port control, which all sit at the mouth.
North pairs use MY (way 0, west) and R0 (way 1, east), and south pairs R180 and MX.
Tag macros use MY in the north and R180 in the south.
Pairs 1 and 4 are flush with the west edge, pairs 3 and 6 with the east edge, and pairs 2 and 5 are centred.

A bank is 84 um tall, more than the middle band.
Each gap between pairs holds two banks side by side, one flush north and one flush south, 5 um apart.
At the planned 163 um core the two would overlap by 5 um in height, and the slot between them is then a routing channel without cells.
The first synthesis gave a 175 um core, where the two banks clear each other by 7 um in height.
They were kept side by side, so that each bank's address face has room in front of it and the floorplan does not depend on the final cell area.
In the west gap, bank 0 (north, R180) backs onto pair 1, and bank 2 (south, MY) follows it.
The east gap mirrors this, with bank 1 (north, MX) backing onto pair 3 and bank 3 (south, R0) nearer the centre.
All four banks face the centre, and each is turned so that its address end is at mid-height, nearest the arbitration logic.
The far bank of each gap faces the space above or below the near bank.
The width is 3 x 91.5 + 2 x (2 x 33.25 + 5) = 417.5 um, which leaves 53.7 um in front of each near bank at the 524.88 um core of run P1.

Each cluster's ports lie on its own pair's stretch of edge on M5, request ports nearest the channel.
``clk`` and ``rst_n`` are at the middle of the south edge, among cluster 5's request pins.
``ring_in_*``, ``ring_clk``, ``ring_rst_n``, ``scan_in`` and ``scan_en`` are on the west edge, and ``ring_out_*`` and ``scan_out`` on the east edge, at the middle band's height.

The chip keeps every third M7 track over the block for its own buses, so the flow blocks those tracks and signals use two thirds of M7.
No signal goes above M7.

Size
~~~~

The requirements estimate the block at about 49,000 standard cells as placed, beside its 22 macros.
The estimate gives 29,000 cells to the six fetch units, 11,000 to the fill crossbar, 4,500 to the miss coalescer and 4,500 to the ring node and store control.
The units specified here need about twice that.
The planned size is about 99,000 standard cells after synthesis and about 125,000 as placed, with the clock tree, repair and hold buffers.
Both figures are built from measured counts, and no function was added or left out to move them.

Each synthesised cell below is counted in the unit whose registers, clock gates, macros or ports its output reaches, and in the shared row when it reaches more than one unit (run S2, flat synthesis of the RTL of 0b435f0 with ``MISS_ENTRIES`` = 8).

.. list-table::
   :header-rows: 1

   * - unit
     - requirements' estimate
     - run S2
     - reason
   * - ``fetch_unit``, six: line registers and their selects
     - none
     - 35,388
     - Each unit holds seven 256-bit lines in flops (reply, skid, fill register, three fill-buffer entries and fill output register), which is 1,792 flops, and 4,106 cells load them, select the hit way and drive ``rsp_line``. These 5,898 cells a unit already exceed the 4,833 that the estimate gives a whole unit.
   * - ``fetch_unit``, six: miss table, tag words and control
     - 29,000
     - 45,054
     - Eight miss entries of 54 bits with their merge and allocation, the tag word copies that every write to a set keeps current, 64 pseudo-LRU flops, 32 pending-reply bits, and the port decisions worked out for each outcome of ``rsp_ready``, ``wake_ready`` and the hit compare.
   * - ``miss_coalescer``
     - 4,500
     - 8,177
     - Six four-entry input stations, four line tables of four entries with their age matrices, the fill credits, and the arbitration decisions registered a cycle ahead (749 flops).
   * - ``fill_crossbar``
     - 11,000
     - 5,737
     - Six 266-bit return stations (1,602 flops), with one AO32 and one AO221 cell for nearly every bit's one-hot 4:1 select.
   * - ``ring_node`` and ``store_control``
     - 4,500
     - 2,600
     - The 32-byte WRITE buffer, the command and reply registers and six 32-bit miss counters (698 flops).
   * - shared between units, reset synchronisers and scan port ties
     - none
     - 1,693
     - Mostly the store's address and write data, which reach a bank macro and the coalescer or the ring node (1,138 cells). The row also holds 265 cells whose outputs reach no register, macro or port, left behind by the kept nets of the fetch units' port logic.
   * - synthesised
     - 49,000
     - 98,649
     -

.. list-table::
   :header-rows: 1

   * - kind of cell
     - run S2
     - note
   * - flops
     - 20,069
     - 12,544 of them hold 256-bit lines: 10,752 in the fetch units, 1,536 in the return stations and 256 in the ring node's WRITE buffer.
   * - inverters
     - 16,684
     - 12,102 are driven by a flop. In ASAP7 the scan flops (``SDFH*``) and the flops that have a scan twin (``DFFHQN*``) have only an inverted output, so synthesis gives every flop whose true output is read an inverter. The scan swap then replaces flop for flop and adds no cell.
   * - buffers
     - 9,223
     -
   * - other logic
     - 52,567
     -
   * - clock gates
     - 104
     -
   * - tie cells
     - 2
     -
   * - total
     - 98,649
     -

The back end adds about a quarter to the synthesised count.
Run B4 placed 98,228 synthesised cells (RTL of 29a2cc0) and ended with 122,355.

.. list-table::
   :header-rows: 1

   * - stage (run B4)
     - cells added
     - where
   * - placement repair
     - 14,452
     - Buffers for long wires, fanout and slew. Of the routed design's 14,585 repair buffers, 6,079 sit in the fetch units and 5,518 feed the return stations, 4,957 of them on the bank read buses.
   * - clock tree and branch balancing
     - 2,707
     - Tree, macro branch and delay buffers, and long-wire buffers on clock nets.
   * - setup repair after the tree
     - 100
     -
   * - hold repair
     - 6,868
     - 1,900 on scan shift paths into the flops' scan inputs, 1,728 on the data macros' write data and the rest on functional paths, nearly all in the fetch units.
   * - post-route ECO (run E1, on the routed design of B4)
     - 2,713
     - Slew, setup and hold repair, net of 115 cells removed. The ECO's routing was not finished.

The planned placed count is the synthesised count of run S2 with these additions, 98,649 + 14,452 + 2,707 + 100 + 6,868 + 2,713 = 125,489.
Run B4 still misses setup and hold, so the back end's share will move with timing closure.
Sign-off takes 98,000 cells, twice the requirements' estimate, as the planned count and holds synthesis to 1.5 times that (147,000), which run S2 meets.

.. list-table::
   :header-rows: 1

   * - area
     - value
     - run
   * - standard cells, synthesised
     - 13,043 um\ :sup:`2`
     - S2
   * - standard cells after the scan swap (``SDFHx1`` at 0.3645 um\ :sup:`2` for ``DFFHQNx1`` at 0.2916 um\ :sup:`2`)
     - 14,506 um\ :sup:`2`
     - S2
   * - macros (estimate, from the fakeram abstracts)
     - 30,372 um\ :sup:`2`
     - abstracts
   * - utilisation at the floorplan, cells, taps and macros (estimate)
     - 47.77%
     - B4, floorplan check
   * - standard cells, routed
     - 18,589 um\ :sup:`2`
     - B4, sign-off
   * - cells and macros over the 94,401.6 um\ :sup:`2` core, routed (estimate)
     - 51.9%
     - B4

Clocks, resets and test
-----------------------

``clk`` enters at the middle of the south edge and drives a balanced tree from the centre of the core, with the SRAM clock pins on the register tree.
Each unit's macros hang on one branch of their own, taken five tree levels above the nearest register leaf, and every branch (each clock gate's registers, the ungated registers and each unit's macros) is delayed to the mean arrival of the latest one.
The spread of ``clk`` over all registers is budgeted at a tenth of the period (94 ps) and its latest arrival at 60% of the period (566 ps), since 5% OCV on two unshared branches of that length costs up to 6% of the cycle.
``ring_clk`` drives only the ring node and the ring side of the handshake.
Each reset is synchronised in its own domain by two flops and acts synchronously.
The core reset's second stage drives one copy for each unit and also clears the fetch units' ``req_ready`` flops, so that ``req_ready`` is 0 at the edge at which the copies reset the units.

Full scan has 16 chains, stitched by location: chains 0 to 14 on ``clk`` and chain 15 on ``ring_clk``, so no chain crosses domains and none ends on a synchroniser's first stage.
Once the tree is built, each chain keeps its flops and is stitched again leaf by leaf, so that most shift paths join two flops on one clock buffer and need no hold buffer.
Flops are swapped to ``SDFHx*`` by the flow, because its own scan insertion fails on ASAP7.
Wide registers are gated through ``clock_gate``, whose test enable is ``scan_en``.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, thin M7 straps on the block's own M7 tracks to carry the via stacks from M6 to M8, and an M8 and M9 mesh with the block's supply pins on M9.
Every macro's M4 supply stripes run east to west and are joined by the M5 straps that cross it.
The static drop limit is 3% on each rail.

.. list-table::
   :header-rows: 1

   * - item
     - power (estimate)
   * - 256x256 bank
     - 6 mW each, 24 mW
   * - 64x256 data macro
     - 3 mW each, 36 mW
   * - 64x28 tag macro
     - 1 mW each, 6 mW
   * - standard cells
     - from the workload run

Timing budget
-------------

At SS, 0.63 V and 100 C the period is 943 ps, less 28 ps of setup uncertainty.
The SRAM views are typical-only abstracts, so their 218 ps read is taken as 240 ps with a 10% derate, and every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - port input to request register
     - 400 ps outside, about 500 ps inside
   * - reply or fill output register to port
     - 450 ps outside, about 460 ps inside
   * - hit cycle: SRAM read, tag compare, way select, reply register
     - about 670 ps for the logic and the channel's wires
   * - miss request register to the coalescer's input station, up to about 250 um
     - wire and one flop
   * - arbitration: station heads and bank tables to the bank address, about 100 um
     - about 600 ps after derates
   * - bank read, 4:1 select, return station, up to about 450 um
     - 240 ps macro, about 650 ps for the select and the repeated wire
   * - return station to fill register, up to about 80 um
     - wire only

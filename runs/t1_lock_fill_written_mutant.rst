T1: the bench against a LOCK that ends on any fill write
=========================================================

The fault
---------

A one-line change of ``rtl/fetch_unit.sv`` (line 830 at cc67eb1 and after) is not caught by the bench of cc67eb1:

.. code-block:: text

   old: assign lock_fill_written = write_slot && out_lock;
   new: assign lock_fill_written = write_slot || out_lock;

``lock_fill_written`` ends a LOCK that waits for its fill (state ``CmdWaitFill``), and ``lock_fill_refused``, read in the same cycle, gives its *refused* flag.
With the change, the LOCK also ends

1. at the cache write of any other fill while it waits, with *refused* taken from that fill: set when that fill finds no way that it may replace (a fill that is not to be cached owes no write);
2. as soon as its own fill is in the output register, before the write, with *refused* taken from the fill as it stands then.

The interface says that the command completes when the line is written (interface, section Lock, unlock and invalidate), so both are faults at the ports.
With the change, every bench run passes but the one that holds the tests below (table below), so the tests before them show neither form.

The tests
---------

Both run in the bench run ``test=locks,lock_last_entry,lock_jammed_fills,lock_fill_unwritten``, on each of the six clusters.

``test=lock_jammed_fills`` (``lock_beside_jammed_fills`` in ``tb/litija_isc_tb.sv``) catches the first form:

- INVALIDATE the cluster, then LOCK two absent lines of set 61, so that both of its ways are locked;
- with ``wake_ready`` held low, send five misses of other lines of set 61; their fills take the output register, the three buffer places and the fill register, which is every fill credit;
- LOCK an absent line of set 62 (line 0x33e); once ``req_ready`` has fallen for the LOCK and risen again as it waits for its fill, raise ``wake_ready`` ten cycles later;
- each held fill then enters the output register owing a cache write that finds no way to replace, and only after them does the LOCK's own fill arrive;
- the LOCK must not be refused; a line of set 61 must miss; after three misses of set 62 the locked line must hit; the three lines are unlocked.

``test=lock_fill_unwritten`` (``lock_fill_unwritten``) catches the second form.
The specification says that a fill is written in a cycle with no lookup and that a LOCK completes when its fill's write is done (specification, sections Write buffer and Commands), so a LOCK must not complete while its fill cannot be written:

- INVALIDATE the cluster; with ``wake_ready`` held low, send five misses of sets 56 to 60, whose fills take every fill place;
- LOCK line 0x33e; once it waits for its fill, hold ``rsp_ready`` low and send five misses of the LOCK's bank, so that their fills come after the LOCK's; the held miss replies fill the reply register, the skid register and the compare stage, which stalls the lookups;
- 20 cycles later raise ``wake_ready``: the held fills pass, and the LOCK's fill enters the output register, where it cannot be written;
- release ``rsp_ready`` 800 cycles after that; the ring must report the LOCK done after the release, not refused, and the locked line must hit after three misses of its set.

A lookup cannot show the second form instead: while a LOCK fill is in the output register ``req_ready`` is 0 until it has been written (specification, section Write buffer), so a lookup of the line that the bench sends once the LOCK is reported done is taken only after the write, and hits.

Runs
----

All on the machine booted on 26 December 2026, with sign-off's own Verilator command lines.
The bench of a415e97 adds ``test=lock_fill_unwritten``; the changed RTL was built outside the repository from sign-off's build command with a changed copy of ``rtl/`` in /tmp, and never written to ``rtl/``.

.. list-table::
   :header-rows: 1

   * - RTL and bench
     - bench run
     - result
   * - 3824933 as committed
     - ``signoff run signoff/litija_isc.toml --only lock,design,bench`` (all twelve runs)
     - bench 16 of 16 items passed; the twelve runs' wall times add up to 8.3 s
   * - 3824933, RTL with the change above
     - each of the twelve plusargs entries of ``design.json``, ``+verilator+seed+1``
     - eleven BENCH PASS; ``test=locks,lock_last_entry,lock_jammed_fills`` BENCH FAIL 6 errors, ``cluster1 LOCK of line 0x33e refused after fills of a set with both ways locked passed`` and the same for clusters 2 to 6; ``+test=locks,lock_last_entry`` alone passes
   * - 3824933, whole CI on a clean clone with an empty HOME (``env -i HOME=... PATH="$PATH" bash .ci/run``)
     - ``make ci``
     - 9 passed, 0 failed, about 18 minutes
   * - a415e97, which adds ``test=lock_fill_unwritten``, as committed
     - ``signoff run signoff/litija_isc.toml --only lock,design,bench``
     - bench 16 of 16 items passed; wall times add up to 12.9 s with two builds running beside it; the LOCK of ``test=lock_fill_unwritten`` reported done 150 or 151 edges after the replies' release on each cluster
   * - the same, RTL with the change above
     - each of the twelve plusargs entries
     - eleven BENCH PASS; ``test=locks,lock_last_entry,lock_jammed_fills,lock_fill_unwritten`` BENCH FAIL 12 errors: the six above, and ``cluster1 LOCK of line 0x33e reported done at edge 54100, while replies held since before its fill arrived kept that fill from being written (released at edge 54690)`` and the same for clusters 2 to 6
   * - the same, RTL with ``assign lock_fill_written = out_lock;`` (the second form alone)
     - each of the twelve plusargs entries
     - eleven BENCH PASS; the locks run BENCH FAIL 6 errors, the six ``reported done`` messages of ``test=lock_fill_unwritten``

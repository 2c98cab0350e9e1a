T1: the bench against a LOCK that ends on any fill write
=========================================================

The fault
---------

A one-line change of ``rtl/fetch_unit.sv`` (line 830 at cc67eb1 and at 3824933) passed every test in CI on cc67eb1:

.. code-block:: text

   old: assign lock_fill_written = write_slot && out_lock;
   new: assign lock_fill_written = write_slot || out_lock;

``lock_fill_written`` ends a LOCK that waits for its fill (state ``CmdWaitFill``), and ``lock_fill_refused``, read in the same cycle, gives its *refused* flag.
With the change, the LOCK also ends

1. at the cache write of any other fill while it waits, with *refused* taken from that fill: set when the fill is not to be cached or finds no way that it may replace;
2. as soon as its own fill is in the output register, before the write, with *refused* taken from the fill as it stands then.

The interface says that the command completes when the line is written (interface, section Lock, unlock and invalidate), so both are faults at the ports.
With the change, every bench run of 3824933 but ``test=locks,lock_last_entry,lock_jammed_fills`` passes (table below), so before this test no run showed either form.

The test
--------

``test=lock_jammed_fills`` (``lock_beside_jammed_fills`` in ``tb/litija_isc_tb.sv``), run in the bench run ``test=locks,lock_last_entry,lock_jammed_fills``, does this for each of the six clusters:

- INVALIDATE the cluster, then LOCK two absent lines of set 61, so that both of its ways are locked;
- with ``wake_ready`` held low, send five misses of other lines of set 61; their fills take the output register, the three buffer places and the fill register, which is every fill credit;
- LOCK an absent line of set 62 (line 0x33e); once ``req_ready`` has fallen for the LOCK and risen again as it waits for its fill, raise ``wake_ready`` ten cycles later;
- each held fill then enters the output register owing a cache write that finds no way to replace, and only after them does the LOCK's own fill arrive;
- the LOCK must not be refused; a line of set 61 must miss; after three misses of set 62 the locked line must hit; the three lines are unlocked.

This catches the first form of the fault above.
The second form alone (the LOCK ending before its own fill's write, with the same flags) is not tested: the ring's reply reaches the bench tens of ``clk`` cycles after the core answers, and in that time the write is done unless lookups fill every cycle, which no test arranges while watching for the reply.

Runs
----

All on the machine booted on 26 December 2026, with sign-off's own Verilator command lines.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench run
     - result
   * - 3824933 as committed
     - ``signoff run signoff/litija_isc.toml --only lock,design,bench`` (all twelve runs)
     - bench 16 of 16 items passed; the twelve runs' wall times add up to 8.3 s; ``test=locks,lock_last_entry,lock_jammed_fills`` 1.4 s
   * - 3824933 with the change above, built outside the repository from sign-off's build command with the changed copy of ``rtl/``
     - ``+test=lock_jammed_fills``
     - BENCH FAIL 6 errors: ``cluster1 LOCK of line 0x33e refused after fills of a set with both ways locked passed``, and the same for clusters 2 to 6
   * - the same changed RTL
     - ``+test=locks,lock_last_entry``
     - BENCH PASS, so the tests before this one do not catch it
   * - the same changed RTL
     - each of the twelve plusargs entries of ``design.json``, ``+verilator+seed+1``
     - eleven BENCH PASS; ``test=locks,lock_last_entry,lock_jammed_fills`` BENCH FAIL 6 errors

The change was applied to a copy in /tmp and never to ``rtl/``.

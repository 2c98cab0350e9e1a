Litija-ISC integration notes
============================

Litija-ISC is a flat hard block, placed once in each engine quadrant of the chip.
It serves the six clusters of its quadrant through six fetch ports on the core clock ``clk``, and it joins the chip's register ring through ``ring_in`` on its west edge and ``ring_out`` on its east edge, on ``ring_clk``.
It contains about 123,000 standard cells (123,110 placed in pass V1, taps and fill left out) and 22 fakeram SRAM macros, and it uses M1 to M9, with the chip's own buses allowed on every third M7 track over it.
Port behaviour is defined in "Litija-ISC interface", and the units, floorplan and clocks in "Litija-ISC specification".

The block is **not signed off**.
Release 1.1 (commit f257ad0, tag ``v1.1``) is pass V3, ``make signoff`` on a clean clone of that commit with an empty build folder (run record "V3: release 1.1").
These notes have not yet been rewritten from V3's views: the figures below are release 1.0's.
V3 changes them as follows, each from V3's sign-off or from the clock report in its ``make signoff``: setup -50.4 ps and outputs -39.3 ps at SS (V1: -132.0 and -14.1 ps), hold -9.0 ps at FF, -6.0 ps at TT and -5.3 ps at SS; port-register skew of ``clk`` within its 47.2 ps bar (V1: 64.5 ps); latest ``clk`` register 560.5 ps and spread 113.9 ps at the slow corner, extracted (V1: 625.1 and 136.6 ps); static IR drop 1.55% on ``VDD`` and 1.47% on ``VSS``, and 156.9 mW (estimates); the same outline, pin order (1,945 pins, read back from V3's abstract) and chains (16, 1,986 bits shifted).
Release 1.0 (commit 8fa99f1, tag ``v1.0``) is pass V1, ``make signoff`` on a clean clone of that commit with an empty build folder and the post-route ECO stage off.
The figures below are those of pass V1 unless another run is named, and an older figure is kept, with its run, only where V1 did not measure the item.
V1 was built from the same RTL (0b435f0) and flow as pass R2, the routed design before it, but it did not repeat R2, because synthesis named some merged nets differently and every later stage followed a different path (run record "V1: the release build", section "It did not repeat R2").
A clean rebuild of release 1.0 can therefore differ from V1's figures.
The views are made again from the final database of each later routed run.
Figures that rest on the fakeram abstracts (macro timing, power and static drop) are estimates.

Hand-off views
--------------

``make views`` writes the views from the final database into the build folder's ``views`` directory, then reads each one back in a fresh session and compares its pins with the ports of the netlist.
The same check also makes damaged copies of the views (a pin removed, renamed or moved, the M7 columns closed or blocked, M7 strips too thin to cover the block's metal, a fast model copied from the slow one) and must see each copy fail before it passes the views.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
     - read back by
   * - layout
     - ``litija_isc.gds``
     - KLayout, with the kit's layer map (the flow's GDS stage)
     - KLayout: top cell, a label on a pin shape for every port, die area as in the abstract
   * - abstract
     - ``litija_isc.lef``
     - OpenROAD ``write_abstract_lef``, with M7 blocked track by track
     - OpenROAD: pins and directions, each pin on its planned edge, supply pins on M9, reserved M7 tracks open, and every M7 shape of the layout under an M7 obstruction
   * - pin list
     - ``litija_isc_pins.txt``
     - OpenROAD, from the database's pins
     - every port at the centre of its pin in the abstract, and the source of the pin order table below
   * - netlist
     - ``litija_isc.v``
     - OpenROAD ``write_verilog``, without fill, decap and tap cells
     - the reference for every comparison
   * - timing models
     - ``litija_isc_slow.lib``, ``litija_isc_fast.lib``
     - OpenROAD ``write_timing_model``, one session a corner
     - OpenSTA: pins and directions, supply pins, a clock arc on every cluster output and a setup or hold arc on every cluster input, every output faster at the fast corner
   * - parasitics
     - ``litija_isc_slow.spef``, ``litija_isc_fast.spef``
     - OpenROAD ``extract_parasitics``
     - ports compared with the netlist
   * - constraints
     - ``litija_isc_func.sdc``, ``litija_isc_shift.sdc``
     - OpenSTA ``write_sdc`` after reading each mode's constraints
     - OpenSTA on the netlist, every object found, both clocks at the mode's period, every port named

ASAP7 has one set of extraction rules, so the two SPEF files are the same file.
In pass V1, as in pass R2 and run B4, every view passed its read-back and all thirteen damaged copies failed, as they must (``make views``, with ``readback.txt`` in the views directory listing each result).
The slowest output in V1's models is ``cluster5_rsp_line[137]``, 962.1 ps slow and 574.0 ps fast at the smallest load (R2: ``cluster3_rsp_line[167]``, 952.5 ps and 528.6 ps).

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 536.49 x 181.71 um (97,485.6 um\ :sup:`2`), origin at the south-west corner
   * - core
     - 532.17 x 177.39 um, 2.16 um inside the die on every side
   * - orientation of the views
     - R0, long side east to west
   * - macros
     - all 22 upright inside the core, none within 2.16 um of the die edge

The pins sit on the block's own routing tracks, which start from the die's south-west corner with the kit's offsets (M5 every 0.048 um from x = 0.012 um, M6 every 0.064 um from y = 0.016 um, M7 every 0.064 um from x = 0.016 um).
If the chip's tracks start from its origin with the same offsets, the block's origin must lie on a multiple of 0.192 um in x and of 0.064 um in y, so that every pin and every reserved M7 track falls on a chip track.
A pin off the chip's tracks may have no access point for the router.

The views are drawn for R0 and only R0 has been checked.
A mirrored placement (MY) swaps the ring's west and east edges and moves the reserved M7 columns, so it must be checked against the chip's own ring order and M7 track grid before it is used.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - north
     - M5
     - ``cluster1_*`` to ``cluster3_*``, west to east
   * - south
     - M5
     - ``cluster4_*`` to ``cluster6_*``, west to east, with ``clk`` and ``rst_n`` among cluster 5's request pins at the middle of the edge
   * - west
     - M6
     - ``ring_in_data``, ``ring_in_frame``, ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``scan_in``
   * - east
     - M6
     - ``ring_out_data``, ``ring_out_frame``, ``scan_out``
   * - all of the die
     - M9
     - ``VDD`` and ``VSS``

Each cluster's pins lie on its own pair of data macros' stretch of edge: ``rsp_line`` bits 0 to 127 over way 0, bits 128 to 255 over way 1, and the wake mask, handshakes, request and reply control in the channel between them.
An M5 pin is 0.024 um wide and reaches 0.096 um into the die.
An M6 pin is 0.032 um wide and reaches 0.128 um into the die.
Every pin ends on the die edge, and the chip reaches it from outside the block.

Pin order
~~~~~~~~~

Pins are numbered from west to east on the north and south edges and from south to north on the east and west edges.
Positions are pin centres in um from the die's south-west corner, x on the north and south edges and y on the east and west edges.
A row covers a run of bits of one bus at one pitch.

.. include:: pin_order.rst

Clocks
------

``clk`` (943 ps in function, 10 ns in shift) enters on the south edge and drives a balanced tree from the centre of the core.
``ring_clk`` (10 ns, asynchronous to ``clk``) drives only the ring node, whose 371 flops form scan chain 15.
No clock is generated or divided inside the block, and no clock leaves it.

The cluster port budgets count from the mean clock arrival at the block's own port registers, not from the ``clk`` pin.
The chip must therefore clock its cluster registers later than the block's ``clk`` pin by about that mean insertion delay, so that both sides of a cluster port see the same edge.
The timing models carry the insertion delay as clock tree path arcs on ``clk`` and ``ring_clk``, which a clock tree tool can take as the pin's latency.

.. list-table:: Clock arrival at the registers, from the clock pin, in ps (extracted parasitics)
   :header-rows: 1

   * - clock, registers
     - corner
     - earliest
     - mean
     - latest
     - run, source
   * - ``clk``, 3,600 port registers
     - slow
     - 518.9
     - 552.0
     - 625.1
     - V1, clock report
   * - ``clk``, 19,720 registers
     - slow
     - 488.5
     - 557.6
     - 625.1
     - V1, clock report
   * - ``clk``, 3,612 port registers
     - slow
     - 
     - 523.5
     - 588.0 (the farthest from the mean)
     - V1, sign-off (``port_skew``)
   * - ``clk``, 3,600 port registers
     - fast
     - 313.5
     - 341.9
     - 409.8
     - V1, clock report
   * - ``ring_clk``, 87 port registers
     - slow
     - 417.3
     - 435.6
     - 447.4
     - V1, clock report
   * - ``ring_clk``, 87 port registers
     - fast
     - 262.9
     - 278.4
     - 289.1
     - V1, clock report
   * - ``clk``, model clock tree path, rise
     - slow
     - 446.1
     - 
     - 585.7
     - V1, timing model
   * - ``clk``, model clock tree path, rise
     - fast
     - 281.8
     - 
     - 393.9
     - V1, timing model

In pass V1 the tree reaches its latest register at 625.1 ps with a spread of 136.6 ps at the slow corner, and its spread is 112.0 ps at the fast corner.
R2 reached 637.9 ps with a spread of 175.4 ps, and D1, before the leaf buffers were moved to their registers, 615.6 ps and 145.5 ps (both at the slow corner).

The clock report and sign-off select the port registers in their own ways, and their means differ by 28.5 ps in V1 (28 ps in R2, 31 ps in D1, 40 ps in B4).
The cause has not been looked into.
The chip should balance to the model's figures of the closing run.
In pass V1 the port registers of ``clk`` are spread over 106.2 ps at the slow corner (clock report).
Sign-off finds 103 of 3,612 more than the 47.2 ps that it allows from their mean (523.5 ps), the worst 64.5 ps (``u_fetch4.g_line_select[10].fill_shown_reg`` at 588.0 ps), and 139 over at both TT (57.4 ps) and FF (60.4 ps).
R2 had 86 of 3,613 over at SS, the worst 84.8 ps, and D1 58 over, 67.8 ps.
Until that is mended, no choice of latency at the chip makes every cluster port meet its budget.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain.
Both are active low, asynchronous at the pin and synchronised inside by two flops of their own clock, and each must be held for at least four cycles of that clock.
The core reset then passes a third level, one flop for each of the nine units that it resets, so it takes effect one ``clk`` edge later than the ring reset does on ``ring_clk``.
At power-up, ``rst_n`` must stay low until the ring reset has acted (two ``ring_clk`` edges after ``ring_rst_n`` falls), because until then the ring node's framing and command registers hold their power-up values and can raise a command request that a core out of reset would run.
After that, either reset can be asserted and released alone, in any order.
The interface document, section "Clocks and resets", gives what each reset does at the ports.

.. list-table::
   :header-rows: 1

   * - event
     - ports
   * - fourth ``clk`` edge after ``rst_n`` falls
     - ``req_ready`` is 0 as sampled at this edge on every cluster port, so no request transfers
   * - fifth ``clk`` edge after ``rst_n`` falls
     - ``rsp_valid`` and ``wake_valid`` are 0 as sampled at this edge on every cluster port
   * - ``rst_n`` rises
     - ``req_ready`` stays 0 while each fetch unit clears its 64 tag words, at most 70 ``clk`` cycles
   * - third ``ring_clk`` edge after ``ring_rst_n`` falls
     - ``ring_out_frame`` and ``ring_out_data`` are 0 and incoming bytes are dropped
   * - ``ring_rst_n`` rises
     - the ring node waits for one cycle of ``ring_in_frame`` at 0 before it takes a frame

After either reset, each side of the ring handshake waits until the other side is idle, so no ring command is run twice.
The shared store keeps its contents over both resets, and a core reset loses the caches, the locks and the miss counters.
Each reset pin is timed as an asynchronous input, bounded by one core period (943 ps) to its synchroniser, with no hold check.

Port budgets and the timing model
---------------------------------

.. list-table:: Outside delays of the constraints, in ps, against the mean register arrival of the clock
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input (min, max)
     - output (min, max)
   * - ``cluster*``
     - func and shift
     - ``clk``
     - 0, 400
     - 0, 450
   * - ``ring_in*``, ``ring_out*``
     - func and shift
     - ``ring_clk``
     - 0, 5,000
     - 0, 5,000
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - shift
     - ``clk``
     - 0, 5,000
     - 0, 5,000
   * - ``scan_in[15]``, ``scan_out[15]``
     - shift
     - ``ring_clk``
     - 0, 5,000
     - 0, 5,000
   * - ``scan_in``, ``scan_out``
     - func
     - as in shift
     - 0, 100
     - 0, 100

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output carries 4 fF.
``scan_en`` is held by case analysis (0 in func, 1 in shift).
The function-mode figures of the scan ports are nominal, since nothing samples the chains outside shift.
Pass V1 misses the output budget on 14 of 1,807 outputs, by up to 14.1 ps (``cluster5_rsp_line[137]`` from ``u_fetch5.out_data[137]_reg`` at the slow corner, sign-off).
R2 missed it on 7 outputs by up to 30.0 ps, D1 on 22 by up to 59.4 ps.

The timing models are written from the routed database and the function-mode constraints, one OpenROAD session for each corner, so that each holds its own corner's delays alone.
Each model holds:

- for each input, a setup and a hold margin against the rising edge of its clock at the clock pin, for rising and falling data, the worst over the flops that the input reaches, with no dependence on the input slew
- for each output, a clock-to-output table over the output load (seven points), built from the latest arrival only
- the earliest and latest clock tree path of ``clk`` and ``ring_clk``
- the pin capacitance of each input, wire inside the block included
- ``VDD`` and ``VSS`` as supply pins at the corner's voltage

It holds no driving cell (the constraints' drivers are left out, so that the chip adds its own), no outside delays and no derates.
The chip's own derates then act on the model's arcs as on any cell.
``scan_en`` has no arc, because it is a constant in function mode, and the reset pins have setup arcs alone.
Shift mode is not modelled, so scan timing at the chip uses the netlist, the SPEF and ``litija_isc_shift.sdc``.

Because the clock-to-output arcs hold the latest arrival only, a hold check at the receiving cluster against the fast model is optimistic by up to the spread of the port registers' clock (96.2 ps at the fast corner in pass V1, clock report, against 109.0 ps in pass R2).
Hold at the cluster ports must therefore be checked flat, with the netlist, the SPEF and ``litija_isc_func.sdc``.

.. list-table:: Model figures in ps, as written in the timing models of pass V1 (cluster ports, the larger of rise and fall, outputs at the smallest load of their tables)
   :header-rows: 1

   * - figure
     - slow (SS, 0.63 V, 100 C)
     - fast (FF, 0.77 V, 0 C)
   * - latest clock-to-output
     - 962.1 (``cluster5_rsp_line[137]``)
     - 574.0 (``cluster5_rsp_line[137]``)
   * - smallest clock-to-output
     - 703.8 (``cluster2_rsp_valid``)
     - 418.5 (``cluster2_rsp_valid``)
   * - largest setup time
     - -82.6 (``cluster4_rsp_ready``)
     - -36.8 (``cluster4_rsp_ready``)
   * - largest hold time
     - 457.9 (``cluster4_req_thread[3]``)
     - 295.5 (``cluster4_req_thread[3]``)
   * - ``ring_clk`` clock tree path, earliest and latest, rise
     - 354.0, 416.7
     - 233.4, 271.1

The table is written by ``scripts/model_figures.py`` from the two timing models.

The constraint files are the block's constraints as OpenSTA read them on the final database, with every procedure that they call resolved into plain SDC commands.
Their outside delays refer to a register clock pin inside the block whose arrival is the mean (``-reference_pin``), so they serve only a flat analysis with the block's netlist and SPEF.
The reasons for the exceptions are written in the block's own constraint files, which the generated files name in their first line.

Scan
----

Full scan has 16 chains, all shifted with ``scan_en`` at 1 and both clocks at 10 ns.
``scan_en`` reaches about 19,000 flops and the flow bounds it to half a shift period (5 ns), so it must change only between shift cycles.

.. list-table:: Chains as stitched at placement (pass V1; the restitch after the tree reorders flops within each chain)
   :header-rows: 1

   * - chains
     - clock
     - flops in each
     - ``scan_out`` against ``scan_in``
   * - 0 to 13
     - ``clk``
     - 1,314
     - not inverted
   * - 14
     - ``clk``
     - 1,302
     - not inverted
   * - 15
     - ``ring_clk``
     - 371
     - inverted

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``.
No chain crosses between the clocks.
The chain list that the flow writes beside the final database names every flop in shift order.
A shift simulation of the final netlist of pass V1 passed all 16 chains (1,995 bits).
The same run with chain 3 cut at ``u_fetch2.skid_line[42]_reg`` failed with 23 of the 1,995 bits wrong, as it must, and R2, D1 and B4 passed and failed in the same way.

Power
-----

``VDD`` and ``VSS`` are on M9 only, in stripes 1.6 um wide that run north to south over the whole height of the die and end on both the north and the south edge.
There are 50 ``VSS`` stripes from x = 3.36 um to x = 532.56 um and 49 ``VDD`` stripes from x = 6.56 um to x = 524.96 um (left edges), each every 10.8 um (read from the abstract of pass V1, the grid of 5a85ed4; B4 had 25 of each every 21.6 um).
The block's M8 straps run east to west under them every 10.8 um and are not pins.
Each tag macro has a grid of its own from M5 to M8 over its pins, which meets these stripes.
M8 and M9 are covered whole by the block, so the chip's own power straps must meet these stripes at the north and south edges, at the same positions and width.

.. list-table:: Macro power (estimates, from the specification)
   :header-rows: 1

   * - macro
     - each
     - in the block
   * - ``fakeram7_256x256`` store bank
     - 6 mW
     - 24 mW
   * - ``fakeram7_64x256`` data macro
     - 3 mW
     - 36 mW
   * - ``fakeram7_64x28`` tag macro
     - 1 mW
     - 6 mW

Sign-off gives 157.6 mW for the whole block on the bench workload in pass V1, an estimate (R2 and D1: 157.7 mW; B4: 156.0 mW, of which 131.8 mW was the fakeram views' own figure).

The specification holds the static drop to 3% on each rail and does not divide it between the chip and the block.
Since the drops add, the chip's own drop to the block's M9 stripes must come out of the same 3%.
In the sign-off of the block alone, pass V1 drops 1.43% on ``VDD`` (10.0 mV, worst at ``clkbuf_skew_101``) and 1.72% on ``VSS`` (12.1 mV, at ``u_crossbar.gen_station[3].u_gate.u_icg_part5``), an estimate on the fakeram power (R2: 1.55% and 1.82%; D1: 2.2% and 1.5%).
That leaves the chip 1.57% of ``VDD`` and 1.28% of ``VSS`` down to the block's M9 stripes.
On the grid of run B4 the drop was 8.38% and 9.01% at the supply pins of the six tag macros, which their own grids now reach.

Reserved M7 tracks and keep-outs
--------------------------------

The chip routes its own buses on every third M7 track over the block.
The block's M7 tracks lie every 0.064 um from x = 0.016 um, and the reserved ones are every 0.192 um from x = 0.016 um, 2,795 tracks in all (2,795 of 8,383 blocked at the floorplan of pass V1, as in R1 and B4).
The chip's M7 track grid must therefore fall on the block's when the block is placed.
The block keeps every signal wire and power strap off these tracks, and the floorplan check held the routed designs of run B4 and passes D1, R2 and V1 to it (V1: 0 of 1,665 M7 signal wire positions on a reserved track; R2: 0 of 1,657).

The abstract covers every layer from M1 to M9, and the threshold implant layers, over the whole die, except on M7.
There it blocks each of the block's own tracks with a strip of the wire width (0.032 um) over the full height and leaves the reserved tracks open.
A chip wire on a reserved track then lies 0.032 um from the strips on either side, the M7 spacing for wires up to 0.032 um wide.
A single strip over two tracks would count as wide metal and ask 0.072 um, which the column cannot give.
The read-back checks that every M7 shape of the layout lies under these strips (18,802 shapes in pass V1, 18,476 in pass R2), so the abstract hides no block metal.
The chip's router can use the reserved tracks and nothing else over the block.
Inside the die, the 2.16 um between the die edge and the core holds no cells, and the chip must place nothing of its own there.
No further keep-out around the block has been derived.

Open items
----------

These misses stand in the sign-off's pending list, each with the cause and next step that its run record names.

.. list-table::
   :header-rows: 1

   * - item
     - figure (pass V1, sign-off, unless named)
     - effect at the chip
   * - setup and hold
     - setup -132.0 ps at SS (1,400 endpoints), outputs -14.1 ps (14 of 1,807), hold -18.9 ps at FF (173 endpoints) and -4.5 ps at TT (1), met at SS
     - the timing models carry these paths' clock-to-output and margins, so they will change
   * - port registers and clock slew
     - port registers up to 64.5 ps from their mean at SS (103 of 3,612 over the 47.2 ps bar), 23 clock pins over 60 ps at TT (worst 119.9 ps)
     - the chip cannot balance every cluster port to its budget
   * - electrical
     - 169 pins over the slew limit at SS (worst 3.52 ns) and 55 at TT and FF, and every scan port meets a buffer
     - none at the ports
   * - clock tree budgets
     - spread 136.6 ps against 94.3 ps and insertion 625.1 ps against 565.8 ps at the slow corner, spread 112.0 ps at the fast corner (extracted, clock report)
     - the insertion delay in the models will change
   * - bus plan
     - one bank read stretch of 103.2 um against 100 um (``wire19514`` to ``u_crossbar.gen_station[3].data_q[125]_reg``, counted once for each of the four banks) and one return bus net with 22.2 um on M7, off the plan's layers (bus plan check)
     - none at the ports
   * - cell count
     - 123,110 placed standard cells against the requirements' 49,000 (the specification's corrected plan: about 125,000 placed)
     - area and leakage above the requirements' figure

The static drop passed on V1, as on R2 and D1 (see Power).
The post-route ECO stage is off in release 1.0, because it has given no routed result in runs E1 to E5.

The views themselves have these limits:

- the timing models are in function mode only, hold the latest clock-to-output only, and carry the fakeram typical-only macro timing
- the SPEF of both corners comes from the kit's one set of extraction rules
- the read-back compares names, directions, edges, pin positions and the M7 columns, and does not compare the models' figures with a flat timing run of the block
- the abstract has been routed to only in a small OpenROAD trial outside the checks (the block at x = 30.72 um, y = 40.448 um in a 600 x 262.44 um die, eight nets), where detailed routing reached four block pins and put a net that crosses the block on a reserved M7 track with no violation, but global routing reported 319 overflows on M3 for that net and ran only with ``-allow_congestion``
- in the same trial with the block at y = 40.5 um, off the chip's M6 tracks, the router found no access point for ``ring_in_frame`` (DRT-0073)

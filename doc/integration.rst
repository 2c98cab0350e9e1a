Litija-ISC integration notes
============================

Litija-ISC is a flat hard block, placed once in each engine quadrant of the chip.
It serves the six clusters of its quadrant through six fetch ports on the core clock ``clk``, and it joins the chip's register ring through ``ring_in`` on its west edge and ``ring_out`` on its east edge, on ``ring_clk``.
It contains about 123,000 standard cells (123,077 placed in pass R2, taps and fill left out) and 22 fakeram SRAM macros, and it uses M1 to M9, with the chip's own buses allowed on every third M7 track over it.
Port behaviour is defined in "Litija-ISC interface", and the units, floorplan and clocks in "Litija-ISC specification".

The block is **not signed off**.
Every figure below names the run that gave it.
The figures are those of pass R2 (RTL of 0b435f0, flow of 4e5fa14, routed without the post-route ECO stage, sign-off started at 4a4383b), the routed design before V1, where R2 measured them, and otherwise those of pass D1, its predecessor, as named.
Release 1.0 (8fa99f1) is pass V1, whose figures are given in the README and in runs/v1_release.rst; V1 was not a repeat of R2, because synthesis named some merged nets differently. The timing model table below is V1's, and the other figures here are still R2's where they say so, since V1's were not yet carried into these notes.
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
On pass R2, as on run B4, every view passed its read-back and all thirteen damaged copies failed, as they must (``make views``, with ``readback.txt`` in the views directory listing each result); R2's slowest output in the models is ``cluster3_rsp_line[167]``, 952.5 ps slow and 528.6 ps fast at the smallest load.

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
     - 494.7
     - 542.9
     - 637.9
     - R2, clock report
   * - ``clk``, 19,720 registers
     - slow
     - 462.4
     - 549.1
     - 637.9
     - R2, clock report
   * - ``clk``, 3,613 port registers
     - slow
     - 
     - 515.2
     - 600.1 (the farthest from the mean)
     - R2, sign-off (``port_skew``)
   * - ``clk``, 3,600 port registers
     - fast
     - 301.7
     - 336.8
     - 410.6
     - R2, clock report
   * - ``ring_clk``, 87 port registers
     - slow
     - 392.3
     - 421.2
     - 434.5
     - R2, clock report
   * - ``ring_clk``, 87 port registers
     - fast
     - 251.3
     - 272.6
     - 284.3
     - R2, clock report
   * - ``clk``, model clock tree path, rise
     - slow
     - 409.6
     - 
     - 619.4
     - B4, timing model
   * - ``clk``, model clock tree path, rise
     - fast
     - 251.2
     - 
     - 426.5
     - B4, timing model

D1's tree reached its latest register at 615.6 ps with a spread of 145.5 ps; R2's leaf buffers, moved to their registers, make it 637.9 ps and 175.4 ps (slow corner).

The clock report and sign-off select the port registers in their own ways, and their means differ by 28 ps in R2 (31 ps in D1, 40 ps in B4).
The cause has not been looked into.
The chip should balance to the model's figures of the closing run.
The port registers of ``clk`` are spread over 116.6 ps at the slow corner in pass D1; in pass R2 sign-off finds 86 of 3,613 more than the 47.2 ps that it allows from their mean (515.2 ps), the worst 84.8 ps (``u_fetch4.g_line_select[10].fill_shown_reg`` at 600.1 ps; D1: 58 over, 67.8 ps; B4: 381 over, 122.8 ps).
Until that is mended, no choice of latency at the chip makes every cluster port meet its budget.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain.
Both are active low, asynchronous at the pin and synchronised inside by two flops of their own clock, and each must be held for at least four cycles of that clock.
The chip can assert and release them in any order, and either one alone.
The interface document, section "Clocks and resets", gives what each reset does at the ports.

.. list-table::
   :header-rows: 1

   * - event
     - ports
   * - third ``clk`` edge after ``rst_n`` falls
     - ``req_ready``, ``rsp_valid`` and ``wake_valid`` are 0 on every cluster port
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
Pass R2 misses the output budget on 7 of 1,807 outputs, by up to 30.0 ps (``cluster3_rsp_line[171]`` from ``u_fetch3.out_data[171]_reg`` at the slow corner, sign-off; D1: 22 outputs, 59.4 ps; B4: 201 outputs, 117.9 ps).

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

Because the clock-to-output arcs hold the latest arrival only, a hold check at the receiving cluster against the fast model is optimistic by up to the spread of the port registers' clock (109.0 ps at the fast corner in pass R2; 175.0 ps in run B4).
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

.. list-table:: Chains as stitched at placement (pass R1, RTL of 0b435f0; the restitch after the tree reorders flops within each chain)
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
A shift simulation of the final netlist of pass R2 passed all 16 chains (1,995 bits), and the same run with chain 3 cut failed, as it must (D1 and B4 likewise).

Power
-----

``VDD`` and ``VSS`` are on M9 only, in stripes 1.6 um wide that run north to south over the whole height of the die and end on both the north and the south edge.
There are 50 ``VSS`` stripes from x = 3.36 um to x = 532.56 um and 49 ``VDD`` stripes from x = 6.56 um to x = 524.96 um (left edges), each every 10.8 um (the grid of 5a85ed4, read from the power grid database of pass R1; B4 had 25 of each every 21.6 um).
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

Sign-off gives 157.7 mW for the whole block on the bench workload (passes R2 and D1; B4: 156.0 mW, of which 131.8 mW was the fakeram views' own figure), an estimate.

The specification holds the static drop to 3% on each rail and does not divide it between the chip and the block.
Since the drops add, the chip's own drop to the block's M9 stripes must come out of the same 3%.
In the sign-off of the block alone, pass R2 drops 1.55% on ``VDD`` (10.8 mV, worst at ``clkbuf_skew_173``) and 1.82% on ``VSS`` (12.7 mV, at ``clkbuf_skew_181``), an estimate on the fakeram power (D1: 2.2% and 1.5%).
That leaves the chip about 1.4% of ``VDD`` and 1.2% of ``VSS`` down to the block's M9 stripes.
On the grid of run B4 the drop was 8.38% and 9.01% at the supply pins of the six tag macros, which their own grids now reach.

Reserved M7 tracks and keep-outs
--------------------------------

The chip routes its own buses on every third M7 track over the block.
The block's M7 tracks lie every 0.064 um from x = 0.016 um, and the reserved ones are every 0.192 um from x = 0.016 um, 2,795 tracks in all (2,795 of 8,383 blocked at the floorplan of pass R1, as in B4).
The chip's M7 track grid must therefore fall on the block's when the block is placed.
The block keeps every signal wire and power strap off these tracks, and the floorplan check held the routed designs of run B4, pass D1 and pass R2 to it (R2: 0 of 1,657 M7 signal wire positions on a reserved track).

The abstract covers every layer from M1 to M9, and the threshold implant layers, over the whole die, except on M7.
There it blocks each of the block's own tracks with a strip of the wire width (0.032 um) over the full height and leaves the reserved tracks open.
A chip wire on a reserved track then lies 0.032 um from the strips on either side, the M7 spacing for wires up to 0.032 um wide.
A single strip over two tracks would count as wide metal and ask 0.072 um, which the column cannot give.
The read-back checks that every M7 shape of the layout lies under these strips (18,476 shapes in pass R2, 15,004 in run B4), so the abstract hides no block metal.
The chip's router can use the reserved tracks and nothing else over the block.
Inside the die, the 2.16 um between the die edge and the core holds no cells, and the chip must place nothing of its own there.
No further keep-out around the block has been derived.

Open items
----------

These misses stand in the sign-off's pending list, each with the cause and next step that its run record names.

.. list-table::
   :header-rows: 1

   * - item
     - figure (pass R2, sign-off, unless named)
     - effect at the chip
   * - setup and hold
     - setup -85.3 ps at SS (1,093 endpoints), outputs -30.0 ps (7 of 1,807), hold -17.0 ps at FF (151 endpoints, from cluster inputs), -6.9 ps at TT (6) and -0.3 ps at SS (1)
     - the timing models carry these paths' clock-to-output and margins, so they will change
   * - port registers and clock slew
     - port registers up to 84.8 ps from their mean (86 of 3,613 over the 47.2 ps bar), 14 clock pins over 60 ps at TT (worst 112.4 ps)
     - the chip cannot balance every cluster port to its budget
   * - electrical
     - 152 pins over the slew limit at SS (worst 3.06 ns); every scan port meets a buffer
     - none at the ports
   * - clock tree budgets
     - spread 145.5 ps against 94.3 ps, insertion 615.6 ps against 565.8 ps (pass D1, slow, extracted, clock report)
     - the insertion delay in the models will change
   * - bus plan
     - one return bus net with 21.2 um on M7, off the plan's layers; every stretch within 100 um
     - none at the ports
   * - cell count
     - 123,077 placed standard cells against the requirements' 49,000 (the specification's corrected plan: about 125,000 placed)
     - area and leakage above the requirements' figure

The static drop passed on R2 and D1 (see Power), and no post-route ECO result has been routed yet (runs E2 to E4).

The views themselves have these limits:

- the timing models are in function mode only, hold the latest clock-to-output only, and carry the fakeram typical-only macro timing
- the SPEF of both corners comes from the kit's one set of extraction rules
- the read-back compares names, directions, edges, pin positions and the M7 columns, and does not compare the models' figures with a flat timing run of the block
- the abstract has been routed to only in a small OpenROAD trial outside the checks (the block at x = 30.72 um, y = 40.448 um in a 600 x 262.44 um die, eight nets), where detailed routing reached four block pins and put a net that crosses the block on a reserved M7 track with no violation, but global routing reported 319 overflows on M3 for that net and ran only with ``-allow_congestion``
- in the same trial with the block at y = 40.5 um, off the chip's M6 tracks, the router found no access point for ``ring_in_frame`` (DRT-0073)

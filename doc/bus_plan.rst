Litija-ISC bus plan
===================

Five kinds of bus cross the core of Litija-ISC: the bank read buses from the four store banks to the six return stations, the return buses from each station to its fetch unit's fill register, the miss requests and the fill credits between the fetch units and the coalescer, and the ring.
Each bus goes from one register station to the next within one cycle.
Each return station is placed with its own cluster, beside that cluster's fill register, so the 256-bit line crosses the middle band once, on the bank read bus, and the return leg is a few microns long.
A station at the centre would add six 267-bit return buses of up to 250 um to the bank read buses in the middle band.
The bus plan check (``scripts/check_bus_plan.py``) holds a placed or routed database to the limits given here.
Floorplan names (middle band, pair, bank gap, near and far bank) are those of the specification, section "Floorplan".

The station areas and the placed figures come from two placements of commit 7d91532, whose RTL and flow are those of run P6, each at its stitched stage (``3_2_stitch.odb``) and after detailed placement (``3_place.odb``).
Placement A was run with 2 threads and placement B with 8, and they gave a placed WNS of -14.8 and -29.0 ps and a TNS of -272.9 and -361.8 ps (P6 gave -27.9 and -510 ps).
Figures without a letter are those of A.
The layers, the bank read length and the routed timing come from run B4: its placement (``3_place.odb``), its final database and the SPEF that sign-off read, timed at the slow corner with the flow's constraints.
Every figure of the bank read bus rests on the fakeram abstracts (pin positions and a typical-only read delay), so it is an estimate.

Buses
-----

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - from
     - to
   * - bank read
     - 4 x 256 data, and 8 line, 1 valid and 6 mask bits of each read
     - ``rd_out`` of ``u_bank0`` to ``u_bank3``, and ``u_coalescer.read_line_q``, ``read_valid``, ``read_mask_q``
     - the six return stations, ``u_crossbar.gen_station[c].data_q``, ``line_q`` and ``u_crossbar.fill_valid[c]``
   * - return
     - 6 x (256 data, 10 line, 1 valid)
     - the return stations
     - ``u_fetchN.fill_reg_data``, ``fill_reg_line``, ``fill_reg_valid``
   * - miss request
     - 6 x (10 line, 1 valid)
     - ``u_fetchN.miss_line``, ``miss_valid``
     - the four slots of the coalescer's input station, ``u_coalescer.station_line[c]``, ``station_valid[c]``
   * - credit
     - 6 x 2
     - ``u_fetchN.fill_credit`` and ``u_coalescer.miss_credit[c]``
     - ``u_coalescer.credit_count[c]``, ``has_credit[c]``, ``credit_many[c]``, and ``u_fetchN.station_credits``
   * - ring
     - 9 in, 9 out
     - ``ring_in_data``, ``ring_in_frame`` (west edge)
     - ``ring_out_data``, ``ring_out_frame`` (east edge), through ``u_ring_node.ring_out_data`` and ``u_ring_node.in_frame``

``c`` is the cluster number less one.
Synthesis keeps one flop for ``in_frame`` and ``ring_out_frame``, because they have the same next state.
The return bus carries no wake mask, because the fill output cycle reads the mask from the fetch unit's own miss table.
The select of each station (``read_valid`` and ``read_mask_q``) reaches all 267 bits of the station, and the check follows it to the valid bit and to line bits 2 to 9, which every bank drives.

Register stations
-----------------

Every bus is one register stage: its sink is reached from its source with no register between them.
The round trip of a miss therefore keeps the three stations of the specification's pipeline (input station, return station, fill register).

.. list-table::
   :header-rows: 1

   * - station
     - registers
     - area
   * - return station N
     - ``u_crossbar.gen_station[c]`` (``data_q``, ``line_q``), ``u_crossbar.fill_valid[c]``
     - reach N
   * - fill register N
     - ``u_fetchN.fill_reg_data``, ``fill_reg_line``, ``fill_reg_valid``
     - reach N
   * - miss register and credit flops of cluster N
     - ``u_fetchN.miss_line``, ``miss_valid``, ``fill_credit``, ``station_credits``
     - reach N or the centre
   * - coalescer credit flop of cluster N
     - ``u_coalescer.miss_credit[c]``
     - reach N or the centre
   * - input station and credit counter of cluster N
     - ``u_coalescer.station_line[c]``, ``station_valid[c]``, ``credit_count[c]``, ``has_credit[c]``, ``credit_many[c]``
     - the centre
   * - bank read registers, ring node
     - ``u_coalescer.read_line_q``, ``read_valid``, ``read_mask_q``, ``u_ring_node.ring_out_data``, ``in_frame``
     - the centre
   * - ring ports
     - ``ring_in_*``, ``ring_out_*``
     - west edge, east edge

The centre is the middle band, between the north and south rows of data macros, from the face of bank 0 to the face of bank 1 (the far banks).
The reach of a cluster is its own side of the core (north for clusters 1 to 3) up to the far row of data macros, over the west half of the core for clusters 1 and 4, the east half for clusters 3 and 6, and from the middle of the west bank gap to the middle of the east bank gap for clusters 2 and 5.
The check finds these areas from the macros.
On both placements the centre is x 126.9 to 409.6 um and y 49.0 to 132.7 um, reach 1 is x 2.2 to 268.2 um and y 49.0 to 179.6 um, and reach 5 is x 129.4 to 407.1 um and y 2.2 to 132.7 um.

The miss registers and credit flops sit between their fetch unit and the coalescer, so either area holds them.
Placement puts them beside the coalescer, and one bit of cluster 3's miss register lies at x 266.9 um, just west of reach 3.
The coalescer's credit flop ``miss_credit[c]`` is the source of the credit leg into the fetch unit, whose only load is the unit's ``station_credits``, so it may lie anywhere between the two as well.
CI's placement of commit 9a21e00 (4 threads) put ``u_coalescer.miss_credit[5]_reg`` at x 421.0 um, 11.4 um east of the centre and towards cluster 6's credit flops, which lie at x 365.5 to 426.5 um.

Station position and the cycle budget
-------------------------------------

The bank read cycle holds the macro read, the 4:1 select and the wire to the station.
The cycle is 915 ps after the 28 ps setup uncertainty.
The station's setup takes 24 ps with a clean slew at its input, and the macro gives ``rd_out`` 239.8 ps after its clock (fakeram typical view, estimate), which leaves 651 ps for the select and the wire.

The bank read length is set from the routed wires of run B4.
Its 313 bank read legs of 400 um or more were timed from ``rd_out`` to the station flop, once on B4's placement with placement parasitics and once on the routed design with the extracted SPEF.
Each leg splits into the repeated wire, from ``rd_out`` to the first select gate, and the select, from that gate's input to the flop.

.. list-table:: Bank read legs of 400 um or more, run B4, slow corner, ps per 100 um of end-to-end length (median and worst)
   :header-rows: 1

   * - part
     - placed
     - routed
   * - repeated wire
     - 63.8, 74.6
     - 71.0, 101.3
   * - select
     - 40.4, 49.9
     - 47.0, 70.8
   * - whole leg
     - 104.9, 118.4
     - 117.4, 155.4

Routing made the repeated wire 11% slower at the median and 36% slower at the worst.
On the slowest routed leg (``u_bank1`` to return station 4, 407.7 um) its pin-to-pin wire delay rose from 79.0 to 178.3 ps.
The select nets of B4 were never repaired on routed parasitics, because the repair after global route was stopped (see the record of run B4), so the routed select figure is not the flow's.
The limit therefore takes each leg's routed repeated wire with its placed select.
The worst leg is then 141.5 ps per 100 um, and 651 ps carries 460 um, so the bank read limit is 460 um.
The same rule on the placed figures alone gave 550 um, and placements A and B of 7d91532 gave the earlier limit of 520 um.

The return cycle holds only the wire from the station to the fill register.
It leaves 781 ps after the setup and the station flop's clock to output (60 to 110 ps measured), which carries 635 um at 123 ps per 100 um, so the return leg may be up to 630 um.
On the routed design of B4 every return leg has at least 387.2 ps of slack at the slow corner (cluster 4).
The miss request and credit buses have logic at their ends, so their limits are the length of their worst path plus its slack at 123 ps per 100 um: 360 um for the miss request (cluster 4 in A, 9.7 um at +434.4 ps) and 500 um for the credits (cluster 1 ``fill_credit`` in B, 29.3 um at +591.1 ps).
The ring has 5 ns inside its 10 ns period, and the same rule gives 3,700 um (``ring_in_frame``, 347.8 um at +4,194 ps), so its length does not limit the floorplan.

A station anywhere in its reach keeps its return leg well inside 630 um.
The reach does not bound the bank read leg by itself, because the outer corners of reaches 1, 3, 4 and 6 lie up to 585 um from the far banks' ``rd_out`` pins, which are at the outer end of each bank's face.
The check therefore holds the length of every bus as well as the areas.

Clock skew between a bank macro and a station is not in the limit, and every 10 ps of it takes 7 um off.
In B4 the tree clocks the banks 39.5 to 70.2 ps after the stations that their long legs reach (56.7 ps at the median), which would take the limit to about 420 um.
That skew and the unrepaired select nets are why 19 of the 313 legs of 400 um or more miss the routed cycle (worst -70.9 ps, ``u_bank1`` to return station 4, with 52.8 ps of setup behind a 220.5 ps select), and why the worst data path of the bus misses by 145.1 ps (``u_bank2`` to return station 6, 277.8 um, whose last select gate drives 42.3 fF with a 0.75 ns slew).
The select path from ``u_coalescer.read_valid[1]`` into that station ends on the same gate and misses by 232.9 ps, the design's worst setup path.
Both are listed with the design's setup misses, and the check's length limit does not cover them.

.. list-table:: Worst path of each leg at the slow corner with placement parasitics, placement A of 7d91532 (slack in ps)
   :header-rows: 1

   * - cluster
     - bank read leg, A
     - slack A (ps)
     - slack B (ps)
     - return leg, A
     - slack A (ps)
     - slack B (ps)
   * - 1
     - bank 1, 412.5 um
     - 163.0
     - 154.3
     - 67.5 um
     - 693.0
     - 708.3
   * - 2
     - bank 0, 219.5 um
     - 234.8
     - 238.3
     - 3.8 um
     - 748.9
     - 755.8
   * - 3
     - bank 0, 385.7 um
     - 194.8
     - 185.3
     - 75.7 um
     - 683.2
     - 705.8
   * - 4
     - bank 1, 424.1 um
     - 170.9
     - 172.0
     - 9.0 um
     - 723.5
     - 741.2
   * - 5
     - bank 1, 303.0 um
     - 267.5
     - 266.5
     - 20.4 um
     - 769.6
     - 766.4
   * - 6
     - bank 0, 411.5 um
     - 168.6
     - 170.6
     - 11.9 um
     - 736.5
     - 739.2

The tightest path of the bank read bus is the select, not the data: ``u_coalescer.read_valid[0]`` reaches ``line_q`` of return station 4 through 13 buffers with +34.6 ps in A and +16.1 ps in B.
Each ``read_valid`` and ``read_mask_q`` bit drives a select gate in every bit of the stations it serves, which are spread across the core.
The flow's ``bank_read`` path class starts at the macro clock and does not report these paths.

Repeater spacing
----------------

Timing repair at placement buffers any wire longer than 80 um (the flow's ``MAX_WIRE_LENGTH``).
On 144 bank read paths of A (6 bits from each bank to each station) it used 277 buffer-to-buffer stages over 16,044 um, 57.9 um a stage on average and 80.2 um at most, with ``BUFx12f`` (209), ``BUFx6f`` (103), ``BUFx16f`` (97) and ``BUFx4f`` (33).

.. list-table::
   :header-rows: 1

   * - wire model
     - delay per 100 um of repeated wire
   * - the flow's average signal RC
     - 85.6 ps
   * - M5
     - 75.8 ps
   * - M6
     - 71.0 ps

Detailed placement moves the repeaters after repair, so the check allows 100 um from a driver pin to a load pin on any bus path (the stretch).
The longest stretch is 84.6 um in A and 84.4 um in B, and 85.3 um on the routed design of B4, where the bank read stretches average 40.7 um.
Every cell on a path counts, including the crossbar's select gates and the fetch unit's inverters after the station flops' inverted outputs.
No spacing sweep was run, so the spacing that gives the least delay for these buffers is not known.

Layers
------

M2, M4 and M6 run east to west, and M3, M5 and M7 north to south.
The router gives every signal net the same layers, M2 to M7, and the tree's nets M4 to M7, so a bus cannot be held to layers of its own (see below).
The plan's layers are therefore those that run B4's router chose, measured on its final database.

.. list-table:: Routed wire of each bus, run B4 (share of the bus's wire on each layer, %)
   :header-rows: 1

   * - bus
     - nets
     - wire (um)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - bank read
     - 9,964
     - 613,013
     - 6.3
     - 18.5
     - 27.6
     - 22.1
     - 22.5
     - 3.1
   * - return
     - 3,721
     - 22,656
     - 24.2
     - 42.7
     - 21.2
     - 7.1
     - 4.8
     - 0.0
   * - miss request
     - 835
     - 9,236
     - 32.3
     - 31.8
     - 28.2
     - 3.1
     - 4.6
     - 0
   * - credit
     - 138
     - 807
     - 18.8
     - 22.8
     - 39.2
     - 1.7
     - 17.6
     - 0
   * - ring
     - 120
     - 5,320
     - 18.6
     - 4.8
     - 38.1
     - 3.6
     - 34.4
     - 0.5

The long runs of the bank read bus lie on M4 to M6, east to west on M4 and M6 and into the stations on M5.
The nets that leave the bank pins run a median of 21 um on M3 along the bank's face, where the pin leaves on M4 and the wire turns north or south (21.1 mm of the bus's 113.6 mm of M3).
The rest of its M2 and M3 lies at the select gates and repeaters.
A quarter of the bus's wire is on M2 and M3, and 3,081 of its 9,964 nets have more than 20 um there.
The ring takes the same layers.
The return, miss request and credit buses are local runs of tens of microns and stay on M2 to M6 in B4 (10 um of the return bus is on M7).
Where a return station lies some way from its fill register, though, the router lifts a leg of the return bus to M7.
Pass R2 put 21.2 um of one return net on M7, and pass V1 22.2 um of ``net19652``, a leg of about 60 um between two repeaters on the path from ``u_crossbar.gen_station[5].data_q[230]_reg`` to ``u_fetch6.fill_reg_data[230]_reg``.
No net can be given a layer range of its own (see below), so the return bus may use M7 too.
M7 carries less resistance than M2 to M5 and less capacitance than any other signal layer (see the table below), so a return leg on it is no slower.
On V1's routed database, timed at the slow corner with the flow's constraints and sign-off's parasitics, every one of the 1,536 return data bits keeps at least 556 ps of setup slack (median 763 ps), and the path through ``net19652`` keeps 708 ps.

So the bank read, return and ring buses may use M2 to M7, and the miss request and credit buses M2 to M6.
The bank read bus must keep at most 30% of its wire on M2 and M3, because the length limit above was derived from B4's routed wire with 24.8% there.
The other buses have no such share, since their timing does not rest on it.
Each net may have 20 um on other layers, for the climb from the M1 cell pins.
No signal goes above M7.
The chip keeps every third M7 track over the block, so the flow blocks those tracks and the floorplan check holds routed wires off them.

.. list-table:: Wire resistance and capacitance of the kit's layers (the platform's layer table)
   :header-rows: 1

   * - layer
     - ohm per um
     - fF per um
   * - M2
     - 46.2
     - 0.185
   * - M3
     - 36.3
     - 0.154
   * - M4
     - 20.3
     - 0.189
   * - M5
     - 19.3
     - 0.172
   * - M6
     - 11.9
     - 0.176
   * - M7
     - 12.5
     - 0.147

Weighted by B4's mix, the bank read wire has 22.5 ohm and 0.174 fF per um.
Its own M4 to M7 part alone would have 17.2 ohm and 0.178 fF per um, so M2 and M3 raise the bus's wire resistance by 31%.
On the routed legs of 400 um or more the pin-to-pin wire delay is a third of the repeated wire (100.2 of 296.0 ps at the median).
If that delay followed the resistance, the bus on M4 to M7 alone would gain at most a quarter of it, about 24 ps at the median leg and 43 ps on the worst (estimate).
The gain is smaller in fact, because the M2 and M3 pieces lie near pins, where little capacitance hangs behind them.
It would not close the legs that miss the routed cycle, which lose more to the skew and to the select.

Every one of the 1,024 bank read bits crosses the core's centre line, because each bank serves stations on both sides.
With the select and a few tens of miss, credit and ring bits, that is about 1,100 east-west bits against 1,744 M4 tracks in the middle band (83.7 um) and 2,772 M6 tracks over the core's height, less about 7% of M6 for the power straps.
The macros cover M1 to M4 only, so M6 runs over them.

Layers of a single net
~~~~~~~~~~~~~~~~~~~~~~

The installed OpenROAD (26Q2) has no layer range for a chosen net, in global or in detailed routing.
This was read from the tool's own commands and from the global router's source, and tried on copies of B4's databases.

- ``set_routing_layers`` takes one range for signal nets and one for clock nets, and ``global_route`` has no option that names nets or layers.
- ``detailed_route`` takes one bottom and one top layer for the whole design, and otherwise follows the global route's guides.
- A non-default rule (``create_ndr``, ``assign_ndr``) sets width, spacing and vias for each layer, and the global router reads it only to count the tracks that a net uses (``GlobalRouter::computeTrackConsumption``).
  OpenDB's net and rule objects hold no layer range.
- The global router takes each net's range from the signal or clock range, raised to its pins' layers (``GlobalRouter::getNetLayerRange``), and its Python object can read that range but not set it.
- An incremental route reroutes only nets whose pins moved (``GlobalRouter::updateDirtyNets``).
  On the global route that B4's build folder holds (B4's tree database routed again at 4 threads), 294 bank read nets were marked changed, by disconnecting and reconnecting a pin, while the lowest routing layer was raised to M4, and the router logged ``rerouting 0 nets``.
- Guides can be edited and read back (``write_guides``, ``read_guides``).
  The router does not route the edited nets, so their new layers are never weighed against the room that the other nets took, and it estimates no parasitics from read guides (GRT-0008), which the repair after global route needs.
- A net of clock type that ends on no register clock pin takes the clock range (``GlobalRouter::isNonLeafClock``), so the bus nets can be pushed towards M4 to M7 by typing them as clock nets for the global route alone.
  This was tried on a copy of B4's tree database with the flow's layer settings, pin access and global route (1 thread), with the 10,908 bank read and ring nets typed as clock nets for the route and typed back after it.
  The route ended without overflow, at 30.1% of the derated resources and with 1.0% more wire than the global route that B4's build folder holds (29.9%, 4 threads).
  It moved only part of the bank read bus: M2 and M3 fell from 31.2% to 18.2% of its guide length, and M7 rose from 2.6% to 5.5%.
  The router still reported 2,813 clock nets, as without the typing.
  Any net that the repair after global route touches is routed again on the signal range, and detailed routing, which took 46 GB of the machine's 47 GB in B4, was not run on the trial.
  The typing was therefore not put into the flow.

Check
-----

The check reads the table below.
For every bit it finds the source and each sink by name, and walks back from each sink through combinational cells to the source.
It fails when a name matches nothing, a sink cannot be reached within the stated register stages, a station lies outside its area, or a source and sink are further apart than the length.
Once timing repair has added its repeaters it also fails a stretch over the limit.
On a routed database it also fails a bus net without wires, a net with more than the stated wire off its bus's layers, and a bus with more than its share of wire on M2 and M3.
The share is taken over every net that the check walked through, and a share of 100% holds nothing.
The check takes the stage from the database: it is routed when any signal net has wires, and repaired when it holds cells that neither synthesis nor the floorplan stages named.

.. list-table:: Check limits
   :header-rows: 1

   * - bus
     - stages
     - length (um)
     - stretch (um)
     - layers
     - off layers (um)
     - M2 and M3 (%)
   * - ``bank_read``
     - 1
     - 460
     - 100
     - M2, M3, M4, M5, M6, M7
     - 20
     - 30
   * - ``return``
     - 1
     - 630
     - 100
     - M2, M3, M4, M5, M6, M7
     - 20
     - 100
   * - ``miss_request``
     - 1
     - 360
     - 100
     - M2, M3, M4, M5, M6
     - 20
     - 100
   * - ``credit``
     - 1
     - 500
     - 100
     - M2, M3, M4, M5, M6
     - 20
     - 100
   * - ``ring``
     - 1
     - 3700
     - 100
     - M2, M3, M4, M5, M6, M7
     - 20
     - 100

.. list-table::
   :header-rows: 1

   * - database
     - where it runs
     - held
   * - ``3_2_stitch.odb``, before timing repair
     - CI
     - names, stages, station areas, lengths
   * - ``3_place.odb``
     - ``make bus-plan``
     - as above, and stretches
   * - ``6_final.odb``
     - ``make signoff``
     - as above, and layers

The self-test runs the check on copies of the database, each with one fault, and passes only when each fault gives a failure that the unchanged database does not give.
The faults are a return station bit moved to the far corner, an input station bit moved to the far corner, a bank read length limit of 100 um, a bus name that the check does not know, a fill register under another name, a second register on a return bit, a return cell moved across the core (with the stretch held even before repair), a return net routed on M8, and a bank read net routed on M2 under an M2 and M3 share of 10%.
The last two give the net a wire of their own, so that they also run on a placed database.
It also reads four broken check limits tables from ``tests/cases`` (an unknown column, an unparsed row, a bus on M8 and a share of 120%), and each must be refused for its own fault.

Results
-------

The check and its self-test were run on three databases of run B4 (with a single thread each): the stitched database that CI checks, the placed database and the final routed database.
Each passes, and the self-test catches all 13 bad inputs on each.

.. list-table:: Run B4
   :header-rows: 1

   * - database
     - bank read, worst end to end
     - bank read, longest stretch
     - M2 and M3, bank read
     - nets over 20 um off their layers
   * - ``3_2_stitch.odb``
     - 447.2 um
     - not held (343.9 um)
     - not routed
     - not routed
   * - ``3_place.odb``
     - 446.2 um
     - 84.6 um
     - not routed
     - not routed
   * - ``6_final.odb``
     - 446.8 um
     - 85.3 um
     - 24.8% (30% allowed)
     - 0 of 14,778

The worst bank read leg ends at return station 4 in each (from ``u_bank1`` on the routed database), 12.8 um inside the limit on the stitched database.
On the routed database the other buses keep their worst legs at 75.7 um (return, cluster 3), 97.0 um (miss request, cluster 3), 127.4 um (credit, cluster 4 ``fill_credit``) and 353.3 um (ring), and their longest stretches at 74.8, 63.8, 49.9 and 75.9 um.
Before the layer rows were rewritten, the same database failed with 3,102 nets more than 20 um off their layers (3,081 of the bank read bus and 21 of the ring).

The two placements of 7d91532 passed the earlier table, whose bank read limit was 520 um, with the self-test's 11 bad inputs of that time.
They were not run against the rewritten table; their worst bank read legs (446.2 um in A, 445.6 um in B) lie inside 460 um.

.. list-table:: Placements A and B of 7d91532
   :header-rows: 1

   * - bus
     - paths
     - end to end, worst, A and B
     - longest stretch after repair, A and B
     - buffers and inverters on the paths after repair, A
   * - bank read
     - 6,768
     - 446.2 and 445.6 um (bank 1 to return station 4)
     - 84.6 and 84.4 um
     - 5,636: ``BUFx12f`` 2,550, ``BUFx6f`` 1,788, ``BUFx16f`` 652, ``BUFx4f`` 499, others 99
   * - return
     - 1,602
     - 75.7 and 61.6 um (cluster 3)
     - 74.5 and 61.1 um
     - 1,592: 1,542 ``INVx1`` after the stations' inverted outputs, 50 ``BUFx2``
   * - miss request
     - 264
     - 95.1 and 98.0 um (cluster 3)
     - 63.6 and 68.3 um
     - 194
   * - credit
     - 48
     - 128.0 and 108.0 um (cluster 4 ``fill_credit``)
     - 49.9 and 45.6 um
     - 8
   * - ring
     - 18
     - 353.3 and 351.6 um (``ring_in`` to the ring node)
     - 75.6 and 75.2 um
     - 82

Over the four databases of 7d91532 the return stations span x 53.6 to 218.3 um for clusters 1 and 4, 202.0 to 326.1 um for clusters 2 and 5 and 328.5 to 465.1 um for clusters 3 and 6, and each fill register lies with its station.
The input stations, credit counters, bank read registers and ring node lie within x 178.7 to 363.4 um and y 75.9 to 110.9 um.
No station moved by more than 1.3 um between the stitched and the placed database of A.
Every station lies at least 21.8 um inside its area (input station 2 in A, credit counter 3 and cluster 3's miss register in B), and every return station at least 46.7 um (return station 4, against the core's centre line).
On the routed database of B4 every station lies at least 21.9 um inside its area (input station 2) and every return station at least 47.0 um (return station 4).

Open points
~~~~~~~~~~~

- The areas were set from two placements of one netlist, so a placement with other settings or another netlist can move a station out of them.
- The bank read limit rests on one routed design, whose select nets were never repaired on routed parasitics; its select part is taken from the placement instead.
  A routed design with that repair will show whether 460 um holds, and a placement whose worst leg grows by 13 um fails CI.
- The share of 30% rests on one routed design; no other route has been measured.
- The check measures end-to-end distance, not routed length, and holds no clock skew; the routed cycle of B4 misses on 19 legs within the limit.
- Before timing repair the stretches of the bank read and ring buses are well over 100 um, so the stretch limit says nothing about them in CI.
- The layer rows describe what the router does and hold no layer that the plan would choose, because the router cannot be given one for these nets.

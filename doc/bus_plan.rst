Litija-ISC bus plan
===================

Five kinds of bus cross the core of Litija-ISC: the bank read buses from the four store banks to the six return stations, the return buses from each station to its fetch unit's fill register, the miss requests and the fill credits between the fetch units and the coalescer, and the ring.
Each bus goes from one register station to the next within one cycle.
Each return station is placed with its own cluster, beside that cluster's fill register, so the 256-bit line crosses the middle band once, on the bank read bus, and the return leg is a few microns long.
A station at the centre would add six 267-bit return buses of up to 250 um to the bank read buses in the middle band.
The bus plan check (``scripts/check_bus_plan.py``) holds a placed or routed database to the limits given here.
Floorplan names (middle band, pair, bank gap, near and far bank) are those of the specification, section "Floorplan".

The figures below come from two placements of commit 7d91532, whose RTL and flow are those of run P6, each at its stitched stage (``3_2_stitch.odb``) and after detailed placement (``3_place.odb``).
Placement A was run with 2 threads and placement B with 8, and they gave a placed WNS of -14.8 and -29.0 ps and a TNS of -272.9 and -361.8 ps (P6 gave -27.9 and -510 ps).
Figures without a letter are those of A.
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
   * - input station and credit counter of cluster N
     - ``u_coalescer.station_line[c]``, ``station_valid[c]``, ``credit_count[c]``, ``has_credit[c]``, ``credit_many[c]``, ``miss_credit[c]``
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

Station position and the cycle budget
-------------------------------------

The bank read cycle holds the macro read, the 4:1 select and the wire to the station.
The cycle is 915 ps after the 28 ps setup uncertainty.
The station's setup takes 24 ps and the macro gives ``rd_out`` 239.8 ps after its clock (fakeram typical view, estimate), which leaves 651 ps for the select and the wire.
On the bank read legs of 400 um or more that part took 113 to 118 ps per 100 um in A and 108 to 123 ps in B, with the select gate and the branching of the fan-out included.
At 123 ps per 100 um (bank 1 to return station 1 in B, 403.3 um in 496 ps), 651 ps carries 529 um, so the bank read limit is 520 um.

The return cycle holds only the wire from the station to the fill register.
It leaves 781 ps after the setup and the station flop's clock to output (60 to 110 ps measured), which carries 635 um at the same rate, so the return leg may be up to 630 um.
The miss request and credit buses have logic at their ends, so their limits are the length of their worst path plus its slack at 123 ps per 100 um: 360 um for the miss request (cluster 4 in A, 9.7 um at +434.4 ps) and 500 um for the credits (cluster 1 ``fill_credit`` in B, 29.3 um at +591.1 ps).
The ring has 5 ns inside its 10 ns period, and the same rule gives 3,700 um (``ring_in_frame``, 347.8 um at +4,194 ps), so its length does not limit the floorplan.

A station anywhere in its reach keeps its return leg well inside 630 um.
The reach does not bound the bank read leg by itself, because the outer corners of reaches 1, 3, 4 and 6 lie up to 585 um from the far banks' ``rd_out`` pins, which are at the outer end of each bank's face.
The check therefore holds the length of every bus as well as the areas.
Clock skew between a bank macro and a station is not in these figures, and every 10 ps of it takes 8 um off the bank read limit.

.. list-table:: Worst path of each leg at the slow corner with placement parasitics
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
The longest stretch is 84.6 um in A and 84.4 um in B.
Every cell on a path counts, including the crossbar's select gates and the fetch unit's inverters after the station flops' inverted outputs.
No spacing sweep was run, so the spacing that gives the least delay for these buffers is not known.

Layers
------

M4 and M6 run east to west and M5 and M7 north to south.
The bank read bus leaves the bank pins on M4, runs east to west on M4 and M6 and turns north or south into the stations on M5 and M7.
The ring crosses the core on the same layers.
The return, miss request and credit buses are local runs of tens of microns, so they are kept to M2 to M6 and M7 is left to the two buses that cross the core.
No signal goes above M7.
The chip keeps every third M7 track over the block, so the flow blocks those tracks and the floorplan check holds routed wires off them.

Every one of the 1,024 bank read bits crosses the core's centre line, because each bank serves stations on both sides.
With the select and a few tens of miss, credit and ring bits, that is about 1,100 east-west bits against 1,744 M4 tracks in the middle band (83.7 um) and 2,772 M6 tracks over the core's height, less about 7% of M6 for the power straps.
The macros cover M1 to M4 only, so M6 runs over them.

Check
-----

The check reads the table below.
For every bit it finds the source and each sink by name, and walks back from each sink through combinational cells to the source.
It fails when a name matches nothing, a sink cannot be reached within the stated register stages, a station lies outside its area, or a source and sink are further apart than the length.
Once timing repair has added its repeaters it also fails a stretch over the limit, and on a routed database a bus net without wires or with more than the stated wire off its layers (for the climb from the M1 cell pins and M4 macro pins).
The check takes the stage from the database: it is routed when any signal net has wires, and repaired when it holds cells that neither synthesis nor the floorplan stages named.

.. list-table:: Check limits
   :header-rows: 1

   * - bus
     - stages
     - length (um)
     - stretch (um)
     - layers
     - off layers (um)
   * - ``bank_read``
     - 1
     - 520
     - 100
     - M4, M5, M6, M7
     - 20
   * - ``return``
     - 1
     - 630
     - 100
     - M2, M3, M4, M5, M6
     - 20
   * - ``miss_request``
     - 1
     - 360
     - 100
     - M2, M3, M4, M5, M6
     - 20
   * - ``credit``
     - 1
     - 500
     - 100
     - M2, M3, M4, M5, M6
     - 20
   * - ``ring``
     - 1
     - 3700
     - 100
     - M4, M5, M6, M7
     - 20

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
   * - a routed database
     - by hand
     - as above, and layers

The self-test runs the check on copies of the database, each with one fault, and passes only when each fault gives a failure that the unchanged database does not give.
The faults are a return station bit moved to the far corner, an input station bit moved to the far corner, a bank read length limit of 100 um, a bus name that the check does not know, a fill register under another name, a second register on a return bit, a return cell moved across the core (with the stretch held even before repair), and a return net routed on M8.
It also reads three broken check limits tables from ``tests/cases`` (an unknown column, an unparsed row and a bus on M8) and must refuse each.

Results
-------

All four databases pass, and the self-test catches all 11 bad inputs on each.
Layers were not checked, since none of them is routed.

.. list-table::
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

Over the four databases the return stations span x 53.6 to 218.3 um for clusters 1 and 4, 202.0 to 326.1 um for clusters 2 and 5 and 328.5 to 465.1 um for clusters 3 and 6, and each fill register lies with its station.
The input stations, credit counters, bank read registers and ring node lie within x 178.7 to 363.4 um and y 75.9 to 110.9 um.
No station moved by more than 1.3 um between the stitched and the placed database of A.
Every station lies at least 21.8 um inside its area (input station 2 in A, credit counter 3 and cluster 3's miss register in B), and every return station at least 46.7 um (return station 4, against the core's centre line).
The longest bank read leg is 74 um inside its limit.

The areas and lengths were set from these two placements of one netlist, so a placement with other settings or another netlist can move a station out of them.
The rates behind the lengths differ by 5 ps per 100 um between A and B, so the lengths are estimates with about that spread.
The layer limits have not yet met a routed database, so it is not known whether 20 um covers the pin climbs of the bank read nets, which have a select gate or a repeater every 58 um.
Before timing repair the stretches of the bank read and ring buses are well over 100 um, so the stretch limit says nothing about them in CI.

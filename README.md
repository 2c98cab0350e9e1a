# Litija-ISC

Litija-ISC holds the microcode of one engine quadrant of a router network processor.
Six cluster fetch units each cache 4 KB for the 32 threads of their cluster (two ways, 64 sets of 32-byte lines, a miss table of eight entries), and a 32 KB shared store of four banks backs them.
Misses from all clusters are merged by line, queued by bank, read once and broadcast to every waiting cluster.
A byte ring on its own 100 MHz clock loads the store, locks lines and reads miss counters.
The block is flat ASAP7 at 1.06 GHz (943 ps) with 22 SRAM macros.

![routed layout of pass R2](doc/images/r2_routed.png)

The picture is the routed final database of pass R2 (RTL of 0b435f0, R1's placement, flow of 4e5fa14, without the ECO stage; drawn by flow/layout_image.py): the logic cells' area in grey, signal wires by layer (M2 and M3 grey, M4 red, M5 green, M6 light blue, M7 yellow), then the outlines of the store banks (dark blue), data macros (purple) and tag macros (orange) on top.
Long M6 buses run across the middle band and over the macros, and M7 carries mostly short north-south wires in the middle band between the inner banks.

## Status

The design is **not signed off**.
The last whole sign-off run is that of pass D1 (RTL of 0b435f0, routed without the ECO stage, sign-off started at 6870e8f with `--record`): SIGNOFF FAIL with 24 checks passed; slack, clocks and electrical open, and ir failed only because its pending row from B4 was still listed, while the drop itself passed (runs/signoff.csv, runs/d1_split_gates.rst).
D1 splits every clock gate over 48 registers by location and balances the tree after the repair on placement parasitics; setup at SS went from B4's -232.9 ps to -89.1 ps and hold at FF from -84.4 to -38.5 ps.

D1's build folder, with its routed database and run E4's ECO route, was not kept when the build machine was replaced, so every figure of D1 and E4 below stands only in its record.
Pass R1 rebuilt the design from a clean build folder at bf3ea87 (D1's flow with the scan port buffers' nets named apart from the buffers) up to its global route, where its hold repair (880 buffers) left setup at -121.9 ps.
Pass R2 (4e5fa14) takes R1's placement and moves each tree leaf buffer that stood more than 10 um from its registers to their middle (257 of 1,890, up to 94.8 um away): register clock pins over 60 ps fell from 340 to 24 at the slow corner's placement estimate, and at global route after repair setup is -56.1 ps (D1: -60.6) with hold -4.8 ps at FF (D1: -29.7), no overflow (runs/r1_r2_leaf_buffers.rst).
R2 routed clean in eight passes (2 h 56 min at 11 threads, 0 violations, 0 antenna violations) and was taken to fill, the final database and GDS without the ECO stage; its final report on the extracted design reads setup -85.3 ps (TNS -21.6 ns) and hold -16.6 ps at FF and -0.3 ps at SS, against D1's -89.1 ps, -38.5 ps and +5.1 ps (runs/r1_r2_leaf_buffers.rst).
R2's whole sign-off run was started on that final database at 4a4383b's flow; until its record lands, the targets below are still D1's.

**RTL freeze** was declared at 29a2cc0.
One change has been made since, for a reason from the bench: a miss could wait behind later misses of its own cluster (469 cycles in the fairness run), since a fetch unit sent its misses in entry order.
Misses now leave oldest first (0b435f0), the interface states the order rule, every bench run checks it at each fill, and `test=miss_order` fails on the old order; the fairness run's longest wait fell to 54 cycles.

Closed:
- specification, interface, design review, bus plan, integration notes and the generated pin order in doc/;
- both Murphi models pass (`make model`), the fetch pipeline model now follows the fetch unit as built (write buffer, command cycles, oldest-first send), and every model variant fails with its own message (`make model-variants`);
- every bench run passes on the RTL of 0b435f0, with the latency, bandwidth and fill-rate goals met; coverage is 100% of lines and branches; mutants catch 26 of 30 over all modules and 17 of 20 in control logic;
- the fixed outline of the locked limits (die 536.49 by 181.71 um, 97,486 um2), held by the floorplan check;
- the bus plan check passes on B4's routed design against the plan as rewritten from it (0 of 14,778 bus nets off their layers; this OpenROAD gives no net a layer range of its own);
- the hand-off views (GDS, abstract, Liberty at the slow and fast corners, SPEF, netlist, SDC of both modes) are made by `make views` and each is read back and compared with the netlist's ports, with 13 damaged views caught (on B4's final database);
- static IR drop at 2.2% on VDD and 1.5% on VSS on D1's routed design with the grid of 5a85ed4 (sign-off, an estimate on the fakeram power);
- on the routed design of D1 (sign-off), as on B4's: drc, lvs, routing, grid, placement, macros, gate-level runs, equivalence, RTL match, structure, crossings, corners, parasitics, power, sdc, constrained, exceptions, mutants and goals pass; on D1 the scan shift, four-state, floorplan and SLVT checks pass too (2.6% SLVT), while the views and the netlist latency runs were still running at this commit.

Open, each with its figure in signoff/pending:
- setup -89.1 ps at SS (881 endpoints), outputs -59.4 ps (`cluster3_rsp_line`) and hold -38.5 ps at FF (80 endpoints) on D1's routed design, which has not yet had its ECO stage; at global route the misses left were the output gates' enables from `wake_ready` (port wire and the gate's setup time) and the `cluster3_rsp_line` outputs, and the hold misses sit behind leaf buffers that the tree builder put 40 to 54 um from their registers;
- clocks on D1: port registers up to 67.8 ps from their mean (58 of 3,616 over 47.2 ps) and 382 clock pins over the 60 ps slew at TT (worst 163.2 ps);
- electrical on D1: 204 pins over the slew limit at SS (worst 3.19 ns), long nets that the ECO stage's repair is meant to buffer; every scan port now meets a buffer;
- the post-route ECO stage has repaired D1's routed design but no ECO result is routed yet: in run E2 its repairs left setup at -40.5 ps (13 endpoints, the clock gates' enables) with hold met, and its router, started in the repair session, was killed for want of memory; the stage now routes in a session of its own, and in run E3 (with a step that buffers stretches over 95 um for the bus plan, -60.0 ps after repair) the router stopped in its third pass, after two hours, with DRT-1231 on a pin whose net the repairs had not touched; the stage now destroys such a net's wires and routes again; run E3b, E3's repairs routed with that retry, repeated E3's first pass count for count and was stopped; run E4, with that net's wires destroyed before the route, stopped in its third pass on another pin without access (a scan enable), and its retry, a whole new route, was lost with the build machine during its third pass, so no ECO result has been routed and the ECO route does not fit in a session unless it ends at its first try (runs/e2_e3_post_route_eco.rst);
- the latency run on B4's routed netlist misses at 0.943 ns because fills settle after the end of the output budget, and passes at 1.1 ns (run N2); D1's netlist has not been run yet at the time of this commit;
- the clock tree is over its own budgets: spread 145.5 ps and insertion 615.6 ps on D1's extracted design (clock report), against 94.3 and 565.8 ps; tree trials at the tree stage (T1) cut the latest register from 608.7 to 563.1 ps at the placement estimate with gate copies of 16 registers that drive them directly and a 60 um repeater distance; through the balance stage (T2) that tree met the insertion budget at the placement estimate (557.8 ps) but spread 128.4 ps, since the balance stage leaves a third of its 1,019 branches late, and no pass has used it yet;
- the bus plan check fails on D1's routed design on one stretch of the bank read bus (`rd_out[138]`, 104.2 um against the plan's 100 um), which the check passed on B4;
- the cell count: the specification plans about 99,000 synthesised and 125,000 placed cells from the measured breakdown (section Size), against the requirements' 49,000.

## Targets

| target | required | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV | 943 ps | setup WNS -89.1 ps, 881 of 44,862 endpoints, 17 ns in all; outputs -59.4 ps (22 of 1,807) | D1, sign-off (without the ECO stage) |
| hold | met at every corner | WNS -38.5 ps at FF (80 endpoints), -21.9 ps at TT (5), met at SS | D1, sign-off |
| hit latency | 4 cycles at most | 4; 4 on every cluster of B4's routed netlist at 0.943 ns (slow-corner delays), where fills settle late on clusters 1 to 5; the run passes at 1.1 ns | bench `test=latency`, 0b435f0; N2 |
| miss latency, farthest cluster, with hits | 9 cycles at most | 8; 8 on every cluster of B4's routed netlist at 0.943 ns, with the late settling above | bench `test=latency`, 0b435f0; N2 |
| hit bandwidth of each port | 271 Gb/s | 271.47 Gb/s | bench `test=workload`, 0b435f0 |
| fill rate of the block | 4 lines a cycle | 4.000 | bench `test=workload`, 0b435f0 |
| wait of a miss behind its own cluster | at most 7 earlier misses (interface) | fairness run: longest wait 54 cycles (469 before 0b435f0) | bench `test=fairness,miss_order`, 0b435f0 |
| outline | die area at most 97,486 um2 (locked), 3:1 at 48% | die 536.49 x 181.71 um (97,486 um2), core 3.0000:1, 48.11% at the floorplan | C2, floorplan stage (outline of 1910c0e) |
| cells | about 49,000 (requirements); about 99,000 synthesised and 125,000 placed (specification, section Size, corrected from run S2) | 98,649 synthesised; 123,230 standard cells in D1's final netlist (taps and fill left out) | D1, sign-off and final netlist |
| SLVT share | 32% at most | 2.6% (3,221 of 123,230 cells) | D1, SLVT check |
| signal layers, M7 reservation | M1 to M7, every third M7 track free | 2,795 of 2,795 reserved M7 tracks blocked, 0 of 1,265 M7 signal wire positions on them; the router put no wire on M8 or M9 | B4, floorplan check and router |
| clock tree | spread 94 ps, insertion 566 ps (own budgets) | spread 145.5 ps, insertion 615.6 ps at the slow corner, extracted; port registers up to 67.8 ps from their mean, 382 clock pins over 60 ps slew at TT | D1, clock report; D1, sign-off |
| static IR drop | 3% per rail | 2.2% VDD (15.4 mV), 1.5% VSS (10.6 mV), on the fakeram power (estimate) | D1, sign-off |
| power | | 157.7 mW on the bench workload (estimate) | D1, sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks passed; slack, clocks and electrical open; ir failed only on its stale pending row (the drop passed, and the row is now removed). CI on a clean clone of b813017 with an empty HOME: 9 passed, 0 failed (about 22 minutes) | D1, sign-off; CI |

Figures that include the SRAMs rest on the typical-only fakeram abstracts and are estimates.
The runs are recorded in runs/index.rst.

## Building and testing

The project needs the machine's own tools: `signoff` (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.
`make model` also needs Debian's `rumur`, which it installs when missing.

The test command is `make ci`, which `.ci/run` calls after installing its packages.

| command | what it does |
|---|---|
| `make ci` | lock, design, bench, coverage and mutants through `signoff`; the model's tests; synthesis; the four-state netlist run; the flow through global placement and scan stitching; `signoff run --early` on that database; the floorplan and bus plan checks with their self-tests; the netlist latency check's self-test |
| `make place` | synthesis, floorplan, pins, macros, power grid, M7 reservation, scan swap, placement with repair, stitching, and the placement timing report by path class |
| `make cts route final views` | clock tree, routing, fill, final database and GDS, hand-off views |
| `make signoff` | everything above from a clean checkout, the whole `signoff run`, then the scan shift, four-state, floorplan, bus plan, SLVT and clock checks on the routed design, the hand-off views with their read-back, and the netlist latency runs (`SIGNOFF_RECORD=--record` writes runs/signoff.csv) |
| `make clock_report` | skew and insertion delay of each clock at the slow and fast corners, held to their budgets |
| `make views`, `make pin-table` | the hand-off views from the final database, each read back and compared with the netlist's ports; the pin order table for doc/pin_order.rst |
| `make netlist-latency` | the bench's latency and workload runs on the routed netlist with slow-corner delays, per cluster |
| `make model`, `make model-variants` | the two Murphi models, and each variant that must fail, outside CI |
| `make four-state`, `make scan-shift`, `make vt-share` | the project's own checks; each also runs the bad input it must fail on |

## Documents

| document | contents |
|---|---|
| doc/specification.rst | units, pipeline, floorplan, clocks, power, budgets |
| doc/interface.rst | ports, ring frames and registers, latency, and the outcome wherever requests meet |
| doc/design_review.rst | both reviews of the plan and what covers each finding |
| doc/models.rst | the Murphi models, what they check and what they leave out |
| doc/bus_plan.rst | layers, register stations and repeater spacing of each long bus |
| doc/integration.rst, doc/pin_order.rst | the block as the chip team sees it: outline, pins, clocks, resets, budgets, scan, supplies, reserved tracks |
| runs/index.rst | the runs table and a record of each run that decided something |

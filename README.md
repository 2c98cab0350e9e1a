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
The last whole sign-off run is that of pass R2 (RTL of 0b435f0, flow of 4e5fa14, routed without the ECO stage; `make signoff ECO_STAGE=0` started at 4a4383b with `--record`): SIGNOFF OPEN with 25 checks passed and slack, clocks and electrical open, each under its pending row (runs/signoff.csv, runs/r1_r2_leaf_buffers.rst).
R2 is D1's flow (split clock gates, balance on a global route) from a clean build folder, with two changes: the scan port buffers' nets are named apart from the buffers (bf3ea87), and every tree leaf buffer that stood more than 10 um from its registers is moved to their middle (4e5fa14; 257 of 1,890, up to 94.8 um away).
Against D1's sign-off, R2 takes clock slew misses at TT from 382 pins to 14, hold at FF from -38.5 to -17.0 ps, output misses from -59.4 ps (22) to -30.0 ps (7) and signal slew misses from 204 to 152, with setup at -85.3 ps (D1: -89.1 ps) and port-register skew worse (84.8 ps against 67.8 ps).
R2 routed clean in eight passes in 2 h 56 min at 11 threads; the build folder that held D1 and the ECO runs E2 to E4 was not kept when the build machine was replaced, so R2 was built from the committed files alone (pass R1 up to placement, then R2).

**RTL freeze** was declared at 29a2cc0.
One change has been made since, for a reason from the bench: a miss could wait behind later misses of its own cluster (469 cycles in the fairness run), since a fetch unit sent its misses in entry order.
Misses now leave oldest first (0b435f0), the interface states the order rule, every bench run checks it at each fill, and `test=miss_order` fails on the old order; the fairness run's longest wait fell to 54 cycles.

Closed:
- specification, interface, design review, bus plan, integration notes and the generated pin order in doc/;
- both Murphi models pass (`make model`), the fetch pipeline model now follows the fetch unit as built (write buffer, command cycles, oldest-first send), and every model variant fails with its own message (`make model-variants`);
- every bench run passes on the RTL of 0b435f0, with the latency, bandwidth and fill-rate goals met; coverage is 100% of lines and branches; mutants catch 26 of 30 over all modules and 17 of 20 in control logic;
- the fixed outline of the locked limits (die 536.49 by 181.71 um, 97,486 um2), held by the floorplan check;
- the bus plan check passes on B4's routed design against the plan as rewritten from it (0 of 14,778 bus nets off their layers; this OpenROAD gives no net a layer range of its own);
- the hand-off views (GDS, abstract, Liberty at the slow and fast corners, SPEF, netlist, SDC of both modes) are made by `make views` and each is read back and compared with the netlist's ports, with 13 damaged views caught (on R2's final database, as on B4's);
- static IR drop at 1.55% on VDD and 1.82% on VSS on R2's routed design (sign-off, an estimate on the fakeram power);
- on R2's routed design (sign-off): drc, lvs, routing, grid, placement, macros, gate-level runs, equivalence, RTL match, structure, crossings, corners, parasitics, power, ir, sdc, constrained, exceptions, bench, coverage, mutants, size, design, lock and goals pass; the scan shift run (16 chains) and the four-state run pass on R2's final netlist; the floorplan check (0 of 1,657 M7 signal wire positions on reserved tracks) and the SLVT check (3.1%) pass on R2; on R2 the hand-off views are made and read back (13 of 13 damaged views caught), and the latency and workload runs on the routed netlist with slow-corner delays pass at 0.943 ns on every cluster (hit 4, fill 8, fills settling 22 to 70 ps before the output budget's end).

Open, each with its figure in signoff/pending:
- setup -85.3 ps at SS (1,093 endpoints; worst `u_fetch5.out_valid_reg` to the way macro's `we_in`), outputs -30.0 ps (7, `cluster3_rsp_line`) and hold -17.0 ps at FF (151 endpoints, from cluster inputs) on R2's routed design without the ECO stage; at global route the misses left were the output gates' enables from `wake_ready` (-56 ps: port wire and the gate's setup time, for which D1's record names an RTL change), and routing cost about 30 ps more;
- clocks on R2: port registers up to 84.8 ps from their mean (86 of 3,613 over 47.2 ps; u_fetch4's `fill_shown` flags are the latest) and 14 clock pins over the 60 ps slew at TT (worst 112.4 ps);
- electrical on R2: 152 pins over the slew limit at SS (worst 3.06 ns at `u_coalescer.bank_higher[1][1]_reg/D`), long nets that the ECO stage's repair is meant to buffer; every scan port meets a buffer;
- the post-route ECO stage has never produced a routed result: on D1 its repairs reached -40.5 ps with hold met (E2), but E2's router was killed for memory, and E3 and E4 stopped in their third pass with DRT-1231 on pins of nets that the repairs had not touched; E4's retry, a whole new route, was lost with the build machine, so the ECO route does not fit in a session unless it ends at its first try; on R2 (E5) the repairs reached -48.6 ps before the resizer's incremental global route stopped with GRT-0228 (runs/e2_e3_post_route_eco.rst);
- the clock tree is over its own budgets: spread 175.4 ps and insertion 637.9 ps on R2's extracted design, against 94.3 and 565.8 ps (D1: 145.5 and 615.6 ps; R2's moved leaves trade spread for leaf slew and hold); tree trials T1 and T2 (gate copies of 16 registers, 60 um repeaters) met the insertion budget at the placement estimate but not the spread, and no pass has used them;
- the bus plan check fails on R2's routed design on one return bus net with 21.2 um on M7, off the plan's layers; every stretch is within the plan's 100 um (D1 failed on a 104.2 um stretch);
- the cell count: the specification plans about 99,000 synthesised and 125,000 placed cells from the measured breakdown (section Size), against the requirements' 49,000; R2 places 123,077.

## Targets

| target | required | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV | 943 ps | setup WNS -85.3 ps, 1,093 of 44,862 endpoints, 21.5 ns in all; outputs -30.0 ps (7 of 1,807) | R2, sign-off (without the ECO stage) |
| hold | met at every corner | WNS -17.0 ps at FF (151 endpoints), -6.9 ps at TT (6), -0.3 ps at SS (1) | R2, sign-off |
| hit latency | 4 cycles at most | 4; 4 on every cluster of R2's routed netlist at 0.943 ns with slow-corner delays | bench `test=latency`, 0b435f0; R2, netlist latency run |
| miss latency, farthest cluster, with hits | 9 cycles at most | 8; 8 on every cluster of R2's routed netlist at 0.943 ns, fills settling 22 to 70 ps before the output budget's end | bench `test=latency`, 0b435f0; R2, netlist latency run |
| hit bandwidth of each port | 271 Gb/s | 271.47 Gb/s, also on R2's routed netlist | bench `test=workload`, 0b435f0; R2, netlist workload run |
| fill rate of the block | 4 lines a cycle | 4.000 | bench `test=workload`, 0b435f0 |
| wait of a miss behind its own cluster | at most 7 earlier misses (interface) | fairness run: longest wait 54 cycles (469 before 0b435f0) | bench `test=fairness,miss_order`, 0b435f0 |
| outline | die area at most 97,486 um2 (locked), 3:1 at 48% | die 536.49 x 181.71 um (97,486 um2), core 3.0000:1, 48.11% at the floorplan | R1, floorplan stage (outline of 1910c0e) |
| cells | about 49,000 (requirements); about 99,000 synthesised and 125,000 placed (specification, section Size, corrected from run S2) | 98,671 synthesised in the flow (98,649 in sign-off's own synthesis); 123,077 placed standard cells | R1, synthesis; R2, sign-off |
| SLVT share | 32% at most | 3.1% (3,803 of 123,077 cells) | R2, SLVT check |
| signal layers, M7 reservation | M1 to M7, every third M7 track free | 2,795 of 2,795 reserved M7 tracks blocked, 0 of 1,657 M7 signal wire positions on them; the router put no wire on M1, M8 or M9 | R2, floorplan check and router |
| clock tree | spread 94 ps, insertion 566 ps (own budgets) | spread 175.4 ps, insertion 637.9 ps at the slow corner, extracted (D1: 145.5 and 615.6 ps); port registers up to 84.8 ps from their mean, 14 clock pins over 60 ps slew at TT | R2, clock report and sign-off |
| static IR drop | 3% per rail | 1.55% VDD (10.8 mV), 1.82% VSS (12.7 mV), on the fakeram power (estimate) | R2, sign-off |
| power | | 157.7 mW on the bench workload (estimate) | R2, sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks passed; slack, clocks and electrical open under their pending rows. CI on a clean clone of d93e65e with an empty HOME: 9 passed, 0 failed (about 17 minutes) | R2, sign-off; CI |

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

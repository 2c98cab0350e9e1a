# Litija-ISC

Litija-ISC holds the microcode of one engine quadrant of a router network processor.
Six cluster fetch units each cache 4 KB for the 32 threads of their cluster (two ways, 64 sets of 32-byte lines, a miss table of eight entries), and a 32 KB shared store of four banks backs them.
Misses from all clusters are merged by line, queued by bank, read once and broadcast to every waiting cluster.
A byte ring on its own 100 MHz clock loads the store, locks lines and reads miss counters.
The block is flat ASAP7 at 1.06 GHz (943 ps) with 22 SRAM macros.

![routed layout of run B4](doc/images/b4_routed.png)

The picture is the routed final database of run B4 (RTL of 29a2cc0, routed by the flow of 566cbff, filled and finished by that of e0fb79e; drawn by flow/layout_image.py as at 4dfedd1): the logic cells' area in grey (rows holding fill alone are white), signal wires by layer (M2 and M3 grey, M4 red, M5 green, M6 light blue, M7 yellow), then the outlines of the store banks (dark blue), data macros (purple) and tag macros (orange) on top.
Long M6 buses run across the middle band and over the macros; M7 carries mostly the two columns between the banks and the middle band, off the reserved tracks.
The logic sits in the middle band and around the macros, and the west and east ends and the channels beside the north and south cluster macros hold fill alone.

## Status

The design is **not signed off**.
The last whole sign-off run is that of run B4 (RTL of 29a2cc0): its routed, filled GDS passed drc, lvs, routing, grid, placement, macros, equivalence, RTL match, gate-level runs, crossings and the constraint checks, and missed timing, clocks, slew and static IR drop (runs/signoff.csv, runs/b4_routed.rst).
Since B4 the RTL, the floorplan, the power grid, the tree and the flow have changed.
Pass D1 (flow of 7fc9d3d to d06390a, on C2's placement of the current RTL) splits every clock gate over 48 registers by location and balances the tree after the repair on placement parasitics; at its global route, after repair, setup is -60.6 ps (24 endpoints) and hold at FF -29.7 ps, against -131.0 and -159 ps in C2 (runs/d1_split_gates.rst). D1 is in detailed routing at this commit.
So every figure below from a routed design is still B4's.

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
- on the routed design of B4 (sign-off): drc, lvs, routing, grid, placement, macros, gate-level runs, equivalence, RTL match, structure, crossings, corners, parasitics, power, sdc, constrained and exceptions pass, and so do the scan shift, four-state, floorplan and SLVT checks.

Open, each with its figure in signoff/pending:
- setup (-232.9 ps) and hold (-84.4 ps), port-register skew (122.8 ps against 47.2) and clock slew, on B4's routed design. The tree was the main cause. Pass D1 gives -60.6 ps and -29.7 ps at global route after repair, with branch means from 516 to 626 ps on that route; its setup misses left are the enables of the output gates from `wake_ready` (the wire from the port and the gate's setup time) and `cluster3_rsp_line` outputs, and its worst hold endpoints sit behind a leaf buffer that the tree builder put 40 to 54 um from its registers (runs/d1_split_gates.rst);
- electrical: 387 slew violations and 12 scan ports without a buffer on B4; the restitch now inserts the port buffers (26 in C2), which no sign-off run has seen yet;
- static IR drop of 8.4% and 9.0% on B4 at the tag macros; the grid is fixed in the flow (1.48% and 1.28% by OpenROAD's own analysis, an estimate) but not yet signed off;
- the post-route ECO stage (5_3_eco) is in the flow; its repairs took B4's setup from -232.9 to -87.5 ps and FF hold from -84.4 to -47.5 ps before routing (run E1), but its routing of the touched nets has not been run to the end;
- the latency run on B4's routed netlist with slow-corner delays, its outputs sampled where the output budget ends (0.493 ns), misses at 0.943 ns because fills on clusters 1 to 5 settle 16 to 62 ps after that point, and passes at 1.1 ns with every cluster within both bounds (run N2, runs/b4_netlist_latency.rst);
- the clock tree is over its own budgets (spread 209.5 ps, insertion 718.1 ps on B4);
- the cell count: the specification now plans about 99,000 synthesised and 125,000 placed cells from the measured breakdown (section Size), against the requirements' 49,000.

## Targets

| target | required | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV | 943 ps | setup WNS -232.9 ps, TNS -178.5 ns, 3,207 of 44,278 endpoints | B4, sign-off |
| hold | met at every corner | WNS -84.4 ps at FF (642 endpoints), -66.9 ps at TT, -40.6 ps at SS | B4, sign-off |
| hit latency | 4 cycles at most | 4; 4 on every cluster of B4's routed netlist at 0.943 ns (slow-corner delays), where fills settle late on clusters 1 to 5; the run passes at 1.1 ns | bench `test=latency`, 0b435f0; N2 |
| miss latency, farthest cluster, with hits | 9 cycles at most | 8; 8 on every cluster of B4's routed netlist at 0.943 ns, with the late settling above | bench `test=latency`, 0b435f0; N2 |
| hit bandwidth of each port | 271 Gb/s | 271.47 Gb/s | bench `test=workload`, 0b435f0 |
| fill rate of the block | 4 lines a cycle | 4.000 | bench `test=workload`, 0b435f0 |
| wait of a miss behind its own cluster | at most 7 earlier misses (interface) | fairness run: longest wait 54 cycles (469 before 0b435f0) | bench `test=fairness,miss_order`, 0b435f0 |
| outline | die area at most 97,486 um2 (locked), 3:1 at 48% | die 536.49 x 181.71 um (97,486 um2), core 3.0000:1, 48.11% at the floorplan | C2, floorplan stage (outline of 1910c0e) |
| cells | about 49,000 (requirements); about 99,000 synthesised and 125,000 placed (specification, section Size, corrected from run S2) | 98,649 synthesised (S2, f0a5a7b); 122,355 placed in the routed design of B4 | S2; B4, sign-off |
| SLVT share | 32% at most | 1.2% (1,489 of 122,355 cells) | B4, SLVT check |
| signal layers, M7 reservation | M1 to M7, every third M7 track free | 2,795 of 2,795 reserved M7 tracks blocked, 0 of 1,265 M7 signal wire positions on them; the router put no wire on M8 or M9 | B4, floorplan check and router |
| clock tree | spread 94 ps, insertion 566 ps (own budgets) | spread 209.5 ps, insertion 718.1 ps at the slow corner, extracted | B4, clock report |
| static IR drop | 3% per rail | 8.4% VDD, 9.0% VSS at the tag macros (estimate); with the grid of 5a85ed4, 1.48% and 1.28% by OpenROAD's own analysis on B4's placement (estimate, not sign-off) | B4, sign-off; 5a85ed4 |
| power | | 156.0 mW on the bench workload (estimate) | B4, sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks passed; ir and electrical failed (their rows were added to signoff/pending after the run); slack and clocks open. CI on a clean clone of d20cd09 with an empty HOME: 9 passed, 0 failed (about 19 minutes) | B4, sign-off; CI |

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

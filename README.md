# Litija-ISC

Litija-ISC holds the microcode of one engine quadrant of a router network processor.
Six cluster fetch units each cache 4 KB for the 32 threads of their cluster (two ways, 64 sets of 32-byte lines, a miss table of eight entries), and a 32 KB shared store of four banks backs them.
Misses from all clusters are merged by line, queued by bank, read once and broadcast to every waiting cluster.
A byte ring on its own 100 MHz clock loads the store, locks lines and reads miss counters.
The block is flat ASAP7 at 1.06 GHz (943 ps) with 22 SRAM macros.

![layout of run B2 at global route](doc/images/b2_global_route.png)

The picture is the globally routed placement of run B2 (commit e3f003c; cell density in grey, drawn by flow/layout_image.py): cluster pairs 1 to 3 along the north edge and 4 to 6 along the south edge, each with its tag macro (orange) at the channel's mouth, and the four store banks (dark blue) standing upright in the two gaps, facing the centre.
The placer pulls most of the logic into the middle band between the banks, away from the outer pairs.

## Status

The design is **not signed off**.
Its first full pass (run B2) placed the RTL of 29a2cc0, built and repaired its clock tree and routed it globally with no overflow; detailed routing was stopped after its first pass (60,079 violations, 43.6 GB), so fill, GDS and the whole sign-off run have not yet run on a routed design.
**RTL freeze** is declared at commit 29a2cc0, the last commit that changed rtl/.
A later RTL change must give its reason (a report, a review or a failing test) in its commit message.
One change was tried since, for a reason from run B2 (the reply and output gates' enables from `rsp_ready` and `wake_ready` cannot meet a gate's early clock): moving those inputs to the flops' data select made every stage worse in run B3, so it was reverted (ea2336b) and rtl/ is again as at 29a2cc0.

Closed:
- specification, interface, design review and bus plan in doc/;
- both Murphi models pass (`make model`);
- every bench run passes on the RTL, with the latency, bandwidth and fill-rate goals met;
- coverage is 100% of lines and branches, with two reasoned exclusions, and runs in CI;
- mutants catch 26 of 30 over all modules and 17 of 20 in control logic;
- the bus plan check holds the stitched and placed design to the plan, and runs in CI on the stitched database;
- synthesis, floorplan, pins, power grid, M7 reservation, scan swap, stitching, placement with repair, clock tree, restitching along the tree, repair after the tree, global route with repair; the floorplan check, four-state run, scan shift run, SLVT check and clock budget report, each seen to fail on a bad input.

Open:
- setup misses by 231.9 ps at global route (run B2): hold repair put HB delay cells on setup-critical paths (mended in 8026027, not yet rerun), and clock gates whose enables arrive late (from `rsp_ready`, `wake_ready` or the tag compare) miss by 113 ps or more, since a gate's clock arrives 150 to 215 ps before its registers;
- detailed routing has not finished: its first pass on B2 took 48 minutes and 43.6 GB and left 60,079 violations, so fill, GDS, the whole `signoff run` and the own checks on a routed design have not run;
- the clock tree is 719 ps deep with a spread of 139 ps at the slow corner, over its budgets of 566 and 94 ps;
- the cell count is about 2.5 times the planned 49,000 (run S1 says why);
- a single miss can wait behind later misses of its own cluster (469 cycles were seen with that cluster flooding one bank), since a fetch unit sends its misses in entry order.

## Targets

| target | required | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV | 943 ps | WNS -231.9 ps, TNS -144.9 ns at global route (after the tree and repair: -91.7 ps, -8.2 ns) | B2, e3f003c |
| hold at FF | met | WNS -15.5 ps, TNS -0.8 ns at global route | B2, e3f003c |
| hit latency | 4 cycles at most | 4 | bench `test=latency`, fa6f2e2 |
| miss latency, farthest cluster, with hits | 9 cycles at most | 8 | bench `test=latency`, fa6f2e2 |
| hit bandwidth of each port | 271 Gb/s | 271.47 Gb/s | bench `test=workload`, fa6f2e2 |
| fill rate of the block | 4 lines a cycle | 4.000 | bench `test=workload`, fa6f2e2 |
| outline | 3:1 at 48% | 532.17 x 177.39 um, 48.03% at the floorplan | P7 |
| cells | about 49,000 | 98,250 synthesised, 126,096 at global route | B2 |
| SLVT share | 32% at most | 2.7% at global route | B2 |
| signal layers, M7 reservation | M1 to M7, every third M7 track free | 2,795 of 8,383 M7 tracks blocked; global route used M2 to M7, M7 at 3.8%; detailed routing not finished | B2 |
| clock tree | spread 94 ps, insertion 566 ps (own budgets) | spread 139.0 ps, insertion 718.8 ps at the slow corner | B2 |
| static IR drop | 3% per rail | not run | |
| sign-off | SIGNOFF PASS | not run on a routed design; CI on a clean clone of 9c3e819: 8 passed, 0 failed (lock, design, bench, coverage, mutants, model, synthesis, four-state, flow to stitching, early sign-off, floorplan, bus plan) | CI |

Figures that include the SRAMs rest on the typical-only fakeram abstracts and are estimates.
The runs are recorded in runs/index.rst.

## Building and testing

The project needs the machine's own tools: `signoff` (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.
`make model` also needs Debian's `rumur`, which it installs when missing.

The test command is `make ci`, which `.ci/run` calls after installing its packages.

| command | what it does |
|---|---|
| `make ci` | lock, design, bench, coverage and mutants through `signoff`; the model's tests; synthesis; the four-state netlist run; the flow through global placement and scan stitching; `signoff run --early` on that database; the floorplan and bus plan checks with their self-tests |
| `make place` | synthesis, floorplan, pins, macros, power grid, M7 reservation, scan swap, placement with repair, stitching, and the placement timing report by path class |
| `make cts route final views` | clock tree, routing, fill, final database and GDS, hand-off views |
| `make signoff` | everything above from a clean checkout, the whole `signoff run`, then the scan shift, four-state, floorplan, bus plan, SLVT and clock checks on the routed design (`SIGNOFF_RECORD=--record` writes runs/signoff.csv) |
| `make clock_report` | skew and insertion delay of each clock at the slow and fast corners, held to their budgets |
| `make model` | the two Murphi models, outside CI |
| `make four-state`, `make scan-shift`, `make vt-share` | the project's own checks; each also runs the bad input it must fail on |

## Documents

| document | contents |
|---|---|
| doc/specification.rst | units, pipeline, floorplan, clocks, power, budgets |
| doc/interface.rst | ports, ring frames and registers, latency, and the outcome wherever requests meet |
| doc/design_review.rst | both reviews of the plan and what covers each finding |
| doc/models.rst | the Murphi models, what they check and what they leave out |
| doc/bus_plan.rst | layers, register stations and repeater spacing of each long bus |
| runs/index.rst | the runs table and a record of each run that decided something |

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
Run B4 took the RTL of 29a2cc0 through every stage to a routed, filled GDS, and `make signoff` ran the whole `signoff run` on it in both modes, then the project's own checks; the run is recorded in runs/signoff.csv and runs/b4_routed.rst.
Detailed routing ended with no violation in 2 h 17 min (46.0 GB peak), and sign-off's drc, lvs, routing, grid, placement, macros, equivalence, RTL match, gate-level runs, crossings and constraint checks pass.
Timing, clocks, slew and static IR drop do not.
To end within one session, run B4 routed the global route before its repairs (`DRT_INPUT`, 566cbff): the setup and hold repair on global-route parasitics took over 80 minutes and was stopped, so the routed design carries none of it.
**RTL freeze** is declared at commit 29a2cc0, the last commit that changed rtl/.
A later RTL change must give its reason (a report, a review or a failing test) in its commit message.
One change was tried since, for a reason from run B2 (the reply and output gates' enables from `rsp_ready` and `wake_ready` cannot meet a gate's early clock): moving those inputs to the flops' data select made every stage worse in run B3, so it was reverted (ea2336b) and rtl/ is again as at 29a2cc0.

Closed:
- specification, interface, design review and bus plan in doc/;
- both Murphi models pass (`make model`);
- every bench run passes on the RTL, with the latency, bandwidth and fill-rate goals met;
- coverage is 100% of lines and branches, with two reasoned exclusions, and runs in CI;
- mutants catch 26 of 30 over all modules and 17 of 20 in control logic;
- the whole flow from synthesis to GDS, with detailed routing clean;
- on the routed design of B4 (sign-off): drc, lvs, routing, grid, placement, macros, gate-level runs, equivalence, RTL match, structure, crossings, corners, parasitics, power, sdc, constrained and exceptions pass;
- the project's own checks on the routed design: scan shift through all 16 chains, four-state run, floorplan with the M7 reservation and SLVT share pass, each seen to fail on a bad input.

Open, each with its figure in signoff/pending:
- setup misses by 232.9 ps at the slow corner (3,207 endpoints) and hold by 84.4 ps at the fast corner (642 endpoints) on the routed design (B4, sign-off). The tree is built and balanced on placement parasitics, and once its nets are routed the output gate's branch of u_fetch4 arrives about 190 ps after the ungated registers; the repairs after global route were not applied; clock gates whose enables come late (`rsp_ready`, `wake_ready`, the tag compare) miss as in B2;
- clocks: port registers up to 122.8 ps from their mean arrival (bar 47.2 ps) and 102 clock pins over the 60 ps slew at the typical corner;
- electrical: 387 pins over the slew limit at the slow corner, on long nets that the skipped repair would have buffered, and 12 scan ports that meet a flop with no buffer;
- static IR drop of 8.4% on VDD and 9.0% on VSS against 3%, at the pins of the six tag macros; every other pin is within 1.9% (an estimate, on the fakeram abstracts);
- the bus plan check holds stations, stages, lengths and stretches on the routed design, but 3,102 bus nets run more than 20 um off their planned layers (the router was given no layers for them);
- the clock tree is over its own budgets (spread 209.5 ps against 94, insertion 718.1 ps against 566, extracted), and the placed cell count is about 2.5 times the planned 49,000;
- a single miss can wait behind later misses of its own cluster (469 cycles were seen with that cluster flooding one bank), since a fetch unit sends its misses in entry order.

## Targets

| target | required | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV | 943 ps | setup WNS -232.9 ps, TNS -178.5 ns, 3,207 of 44,278 endpoints | B4, sign-off |
| hold | met at every corner | WNS -84.4 ps at FF (642 endpoints), -66.9 ps at TT, -40.6 ps at SS | B4, sign-off |
| hit latency | 4 cycles at most | 4 | bench `test=latency`, fa6f2e2 |
| miss latency, farthest cluster, with hits | 9 cycles at most | 8 | bench `test=latency`, fa6f2e2 |
| hit bandwidth of each port | 271 Gb/s | 271.47 Gb/s | bench `test=workload`, fa6f2e2 |
| fill rate of the block | 4 lines a cycle | 4.000 | bench `test=workload`, fa6f2e2 |
| outline | 3:1 at 48% | 532.17 x 177.39 um, 3.0000:1, 47.77% at the floorplan | B4, floorplan check |
| cells | about 49,000 | 98,228 synthesised, 122,355 placed in the routed design | B4, sign-off |
| SLVT share | 32% at most | 1.2% (1,489 of 122,355 cells) | B4, SLVT check |
| signal layers, M7 reservation | M1 to M7, every third M7 track free | 2,795 of 2,795 reserved M7 tracks blocked, 0 of 1,265 M7 signal wire positions on them; the router put no wire on M8 or M9 | B4, floorplan check and router |
| clock tree | spread 94 ps, insertion 566 ps (own budgets) | spread 209.5 ps, insertion 718.1 ps at the slow corner, extracted | B4, clock report |
| static IR drop | 3% per rail | 8.4% VDD, 9.0% VSS at the tag macros (estimate) | B4, sign-off |
| power | | 156.0 mW on the bench workload (estimate) | B4, sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks passed; ir and electrical failed (their rows were added to signoff/pending after the run); slack and clocks open. CI on a clean clone of 8619ac2 with an empty HOME: 8 passed, 0 failed | B4, sign-off; CI |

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

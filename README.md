# Litija-ISC

Litija-ISC holds the microcode of one engine quadrant of a router network processor.
Six cluster fetch units each cache 4 KB for the 32 threads of their cluster (two ways, 64 sets of 32-byte lines, a miss table of eight entries), and a 32 KB shared store of four banks backs them.
Misses from all clusters are merged by line, queued by bank, read once and broadcast to every waiting cluster.
A byte ring on its own 100 MHz clock loads the store, locks lines and reads miss counters.
The block is flat ASAP7 at 1.06 GHz (943 ps) with 22 SRAM macros.

![routed layout of pass V3](doc/images/v3_routed.png)

The picture is the routed final database of pass V3, the build of release 1.1 (drawn by flow/layout_image.py): the logic cells' area in grey, signal wires by layer (M2 and M3 grey, M4 red, M5 green, M6 light blue, M7 yellow), then the outlines of the store banks (dark blue), data macros (purple) and tag macros (orange) on top.
Long M6 buses run across the middle band and over the macros, and M7 carries mostly short north-south wires in the middle band between the inner banks.

## Status

The design is **not signed off**.

**Release 1.1** is commit f257ad0, tagged `v1.1`.
Its release build, pass V3, is `make signoff THREADS=11 SIGNOFF_RECORD=--record` on a clean clone of that commit with an empty build folder (runs/v3_release.rst, runs/signoff.csv).
It ended SIGNOFF OPEN with 25 checks passed and slack, clocks and electrical open, each under its pending row; the steps of `make signoff` ended 7 passed and 2 failed (bus plan, clock budgets).
Every figure in the targets table below is V3's unless another run is named.
V3's failing setup paths are launched later than they are captured, and the tree's leaf stage grows with the leaf's distance from its parent; three changes on that cause were judged at global route on V3's databases and none is kept (runs/v3_release.rst: leaves delayed by their slack, the builder's multi-level clustering, which it ignores here, and the last level cloned by location, -77.0 ps against -26.4 ps).
V3's stage logs equal those of V2 (below) line for line up to the final report, since the commits in between mend only V2's netlist fault and records.

**Since release 1.1** (runs/w1_w2_leaf_balance.rst, runs/v4_pass.rst):
- main's flow rebuilt on the machine that replaced V3's (run W1) gives V3's netlist but another placement, so V3's figures are not repeated exactly; the build repeats on one machine (V4's stages equal W1's and W2's);
- the balance stage brings each ungated leaf of `clk` to the branch target with tree buffers in front of the early ones (4f603f7), because the leaves spread over about 60 ps on the global route, later the more leaves their parent drives (run W2);
- **pass V4**, `make signoff THREADS=11 SIGNOFF_RECORD=--record` on a clean clone of 4f603f7 with an empty build folder, routed clean and reads setup -50.4 ps over 233 endpoints (TNS -2.80 ns, V3: 321 and -3.95 ns), outputs -32.2 ps (7), FF hold -10.9 ps (7) with TT and SS met, 4 clock pins over the slew limit (V3: 11) and no signal pin over it (V3: 3); its `signoff run` ended SIGNOFF FAIL, because nothing failed under the electrical pending row any more, so V4 is not a release and its `--record` row was not committed; the row is removed since;
- a threshold swap ECO stage on the routed design (`ECO_STAGE=swap`, flow/eco_swap.tcl, off by default) swaps cells between their R, L and SL twins only, which share every wire and pin shape, so no net is routed again; on V4's routed database (run E6) the final report after it reads setup -40.9 ps (TNS -0.10 ns, against -2.89 ns), but hold broke (-44.8 ps at FF, -10.1 ps at SS) on paths through swapped flops into the data macros, which the stage's own timing after the swaps did not show, so it is not kept; its hold rounds are off, since they stopped on V4.

**Release 1.0** is commit 8fa99f1, tagged `v1.0`, built as pass V1 (runs/v1_release.rst): SIGNOFF OPEN with setup -132.0 ps over 1,400 endpoints, outputs -14.1 ps, FF hold -18.9 ps, port-register skew 64.5 ps (103 over), 23 clock slew pins and 169 signal slew pins.
V1 did not repeat pass R2, the routed design before it, because the synthesis script of that time named merged nets differently from run to run (fixed in dc29be7 and c6995ef, below), so a clean rebuild of release 1.0 can differ from V1's figures.

**Between release 1.0 and release 1.1** the following changed on main (runs/y1_k1_k2_repeatable_synthesis_and_repairs.rst):
- synthesis repeats exactly (dc29be7, c6995ef): the RTL is elaborated in a Yosys process of its own and synthesised in a second one on a single thread, after the old script gave two to four different netlists in every three or four runs from identical inputs (run Y1); the second process works inside its work folder with relative file names, because its netlist still followed the length of the build folder's path (run Y2: one netlist for each path length before, one netlist in six of six runs from paths of 19 to 38 characters after); the placement stages already repeat at a fixed thread count;
- every tie load gets a tie cell of its own in the placement repair (c5d6283), because V1's single tie-low net made 26 of its 169 slew misses at SS, the worst four at 3.3 to 3.5 ns;
- the core reset is copied for each of the nine units that it resets (9a21e00), because 219 of V1's 1,414 failing setup endpoints, its worst path among them, started at the one flop; the copies first took the synchroniser's first stage, which sign-off's crossings check failed on K4, so since 9ff1cda they form a third level behind a single second stage, and the core reset acts one `clk` edge later at the ports (interface, section "Clocks and resets"; the four-state run follows it since 105f93d);
- the bus plan lets the return bus use M7 (50cc97d) and the coalescer's credit flops lie between the centre and their cluster (c7d69d8), each with its reason in doc/bus_plan.rst;
- `repair_design` at global route keeps a 20% slew and capacitance margin (21606f4), for the long nets that the estimate passes and extraction does not;
- every switching port gets a buffer beside its pin at the tree stage if repair gave it none (cef9711), because K4 left four inputs of cluster 6 driving logic; an output's buffer takes the port's net name (69431ee) and the step's clock list has a name of its own (ef8a0e9), after V2 showed both faults;
- two tests answer two surviving mutants (a1cf014).

Run K3 took main's flow of c7d69d8 through global route at 8 threads: after the repairs there it reads setup -49.2 ps (TNS -495.0 ps) and FF hold -6.1 ps with 1,320 hold buffers, against V1's -69.8 ps (TNS -2,241.9 ps), -0.5 ps and 1,716, with no overflow.
Run K4 (K3's tree with the slew margin of 21606f4, RTL of 9a21e00) was routed clean at 11 threads and put through `make signoff` as a development pass, not a release: setup -39.2 ps over 299 endpoints (TNS -3.4 ns), outputs -15.9 ps (14), hold -8.4 ps at FF (23) and -0.5 ps at TT (2), port-register skew within its bar (41.8 ps), the clock tree within both of its budgets (spread 91.7 ps, latest register 560.6 ps), 14 clock pins and 3 signal pins over their slew limits, against V1's -132.0 ps over 1,400, -14.1 ps, -18.9 ps, 64.5 ps, 136.6 and 625.1 ps, 23 and 169; its own steps ended 7 passed, 2 failed (`signoff run`, and the bus plan on one bank read stretch of 104.1 um).
On every one of K4's 292 failing register-to-register setup paths the launch clock arrives after the capture clock by more than the miss (median 70.6 ps), 235 of them inside the coalescer (runs/closure_attempts.rst, Setup).
Its `signoff run` ended SIGNOFF FAIL on crossings (the reset copies, fixed in 9ff1cda) and on the record of V1's figures, with slack, clocks and electrical open; electrical also listed four cluster 6 inputs without a port buffer, and cef9711 gives every such port a buffer at the tree stage; on V2 (below) sign-off's port buffer item passes, but the output ports' net names broke V2's netlist, which 69431ee fixes.
At global route the wire length limit is not in the flow, because the repair there routes again for every repeater, which stopped K1 after 40 minutes, and neither is a 25 ps setup margin, which gave no better worst slack (K2); the 20% slew and capacitance margin is (21606f4).

**Release build V2** of cef9711 (`make signoff THREADS=11 SIGNOFF_RECORD=--record` on a clean clone with an empty build folder) did not become a release (runs/v2_release_attempt.rst).
It routed clean and reads setup -50.4 ps over 321 endpoints, outputs -39.3 ps (5), hold -9.0 ps at FF (16), -6.0 ps at TT (4) and -5.3 ps at SS (2), port-register skew 38.0 ps (within its bar), 11 clock pins and 3 signal pins over their slew limits, and crossings pass.
But its `signoff run` ended SIGNOFF FAIL: the tree stage of cef9711 left the names of two output ports (`cluster6_rsp_hit`, `cluster6_rsp_valid`) on their drivers' nets, so the final netlist drove each port twice, and structure, equiv and rtl failed; the four-state step failed too, since its testbench at cef9711 still expected the old reset timing.
Its clock report step stopped on a variable name that cef9711 reused (fixed in ef8a0e9; run afterwards, V2's `clk` spread is 113.9 ps against 94.3 ps), and the netlist latency runs failed on cluster 6. 69431ee and 105f93d fix the netlist and the testbench; with the two nets renamed by hand on a copy of V2's final database, structure, equiv and rtl pass and the four-state run passes.
V2 is not tagged; V3, the release build of f257ad0, is V2 with the fault mended.

**RTL freeze** was declared at 29a2cc0.
Three changes have been made since, each for a reason from a report.
A miss could wait behind later misses of its own cluster (469 cycles in the bench's fairness run), since a fetch unit sent its misses in entry order.
Misses now leave oldest first (0b435f0), the interface states the order rule, every bench run checks it at each fill, and `test=miss_order` fails on the old order; the fairness run's longest wait fell to 54 cycles.
The core reset is copied for each unit (9a21e00), for the setup paths of V1's sign-off named above, and the copies became a third level behind the synchroniser (9ff1cda) for sign-off's crossings check.

Closed:
- specification, interface, design review, bus plan, integration notes and the generated pin order in doc/;
- both Murphi models pass (`make model`), the fetch pipeline model follows the fetch unit as built (write buffer, command cycles, oldest-first send), and every model variant fails with its own message (`make model-variants`);
- every bench run passes on the RTL of 9ff1cda, with the latency, bandwidth and fill-rate goals met; coverage is 100% of lines and branches; mutants catch 26 of 30 over all modules and 19 of 20 in control logic, with one more of each draw proved equivalent (`signoff run --only lock,design,bench,mutants,coverage` on 02a855e, as CI's on 105f93d; 18 of 20 on 9a21e00); `test=full_table` and `test=bank_turns` were written for two survivors of the draw on 9a21e00 and each fails on its mutant;
- the fixed outline of the locked limits (die 536.49 by 181.71 um, 97,486 um2), held by the floorplan check;
- the cell count: the specification corrects the requirements' estimate of about 49,000 to about 99,000 synthesised and 125,000 placed cells from the measured breakdown (section Size, run S2); V3 places 121,338, and sign-off's size check passes (V1: 89,424 cells, buffers and ties aside, against at most 147,000 for the 98,000 of the locked limits);
- synthesis repeats exactly from identical inputs in any build folder from c6995ef on (runs Y1 and Y2); from dc29be7 to 587f03c it repeats only in build folders whose paths have the same length, because the old script's netlist followed the length of the paths that Yosys stores (run Y2);
- on V3 (sign-off): lock, design, bench, coverage, mutants, gate-level runs, size, equivalence, RTL match, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions and goals pass (25), and the port-register skew and port buffer items pass inside the open clocks and electrical checks;
- on V4 (sign-off of a clean clone of 4f603f7): the same 25 checks pass, and every item of electrical passes; its own steps pass the scan shift run (1,986 bits on 16 chains), the four-state run, the floorplan check, the bus plan check, the SLVT check, the hand-off views (made and read back, 13 of 13 damaged views caught) and the latency and workload runs on the routed netlist with slow-corner delays at 0.943 ns (every cluster: hit 4, fill 8, fill margins 21 to 67 ps, 271.47 Gb/s); `make signoff` ended 7 passed, 2 failed (`signoff run`, clock budgets);
- on V3 (the steps of `make signoff`): the scan shift run (16 chains, 1,986 bits), the four-state run, the floorplan check (0 of 1,006 M7 signal wire positions on reserved tracks) and the SLVT check (1.3%) pass; the hand-off views are made and read back with 13 of 13 damaged views caught; the latency and workload runs on the routed netlist with slow-corner delays pass at 0.943 ns on every cluster.

Open (the sign-off items each with its figure in signoff/pending, and runs/closure_attempts.rst lists the attempts on each):
- setup -50.4 ps at SS on V4 (233 endpoints, TNS -2.80 ns; worst `u_coalescer.wr_done_reg` to `u_coalescer.ready[1][3]_reg`), outputs -32.2 ps (7, `cluster2_rsp_line[196]`) and hold -10.9 ps at FF (7, a crossbar station flop to a scan input), met at TT and SS; the failing register paths are launched later than they are captured (runs/v3_release.rst), the `wake_ready` clock gate enable is second at -42.9 ps, and the threshold swap ECO (E6) reached -40.9 ps but broke hold (runs/v4_pass.rst);
- clocks: 4 clock pins over the 60 ps slew at TT on V4 (worst 72.6 ps; V3: 11, 117.0 ps); port-register skew passes;
- the electrical class is closed on V4 (no pin over the slew limit, every scan port meets a buffer), but V4's verdict was FAIL on its stale pending row, which is removed since, so no release build has yet closed it;
- the post-route ECO: the routed ECO stage has never produced a routed result (E2 killed for memory, E3 and E4 stopped by DRT-1231 on pins of untouched nets, E5 stopped by GRT-0228 in the resizer's incremental global route; runs/e2_e3_post_route_eco.rst), and the threshold swap stage, which routes nothing, broke hold on V4 (E6); both are off by default;
- the clock tree is over both budgets on V4: spread 109.4 ps against 94.3 ps and latest register 574.2 ps against 565.8 ps at the slow corner, extracted (`make clock_report` in V4's `make signoff`; V3: 113.9 and 560.5 ps); the leaf balance adds its buffers in front of early leaves, and 25 leaves stayed late;
- the bus plan check passes on V4's final database (bank read bus at 30.0% on M2 and M3, at most 30%; every stretch within 100 um), where it failed on V3 at 30.3%, so the share has no margin;
- release 1.0 was built with the old synthesis script, so a clean rebuild of 8fa99f1 can differ from V1's figures;
- doc/integration.rst and its timing model table still carry release 1.0's (V1's) measured figures; V3's and V4's views were made and read back, but the notes were not rewritten from them;
- the testbench leaves five mutants of the draw on 9ff1cda alive (`signoff run --only lock,design,bench,mutants,coverage` on 02a855e). For each, no stimulus within the interface's rules was found that changes an output, so no test was added; this is reasoning, with a port comparison, not a proof:
  - `station_higher_next` (coalescer, bit 0 of `d + CLUSTERS - station_turn_next` stuck at 0 for cluster 2) decides only whether cluster 2 outranks cluster 4, whose rank always differs by two, so the compare is the same for all eight turn values;
  - `bypass[1]` ignoring a write to bank 1 changes nothing, because the write clears `granted[1]`, and `bypass` reaches state only together with `granted` or a picked entry;
  - the reset value of `entry_uncached` in fetch unit 5 is read only for a valid entry, and the allocation that makes it valid clears the flag;
  - the inverted clock of fetch unit 3's entry 7 gate loads the line and mask half a cycle early with the values of the next rising edge; the line is read only once the entry is valid, and the mask's one live read, a merge as the entry's fill arrives, also gets the thread from the fill merge bypass;
  - a hit reply of fetch unit 2 clearing its thread's pending bit shows only with two requests of one thread outstanding, which the interface forbids and the bench fails on.

  Each mutant was compared with the design on every output at both clock edges over the twelve bench runs and three directed cases kept out of the bench (a merge into that entry 7 as its fill arrives, a LOCK that allocates it, and twelve WRITEs to bank 1 in cycles that a waiting station head wanted), with no difference. Sign-off's proof ran out of time on four of them, and on the inverted gate clock it reported a difference on its own cut model, which neither the reasoning nor the comparison reproduced; that mutant stays open. The bench never loads that entry by a LOCK or merges into it as its fill arrives, and gives a WRITE a cycle wanted by a waiting station head only once (bank 2, `test=core_reset`). The store control's `cmd_op` reset value, a survivor on 9a21e00, is proved equivalent by sign-off's mutants check on 9ff1cda;
- `test=backpressure` says that twelve misses fill bank 0's line table, but by reasoning on the miss table only three lines reach it, so its full-table case does not test a full table (`test=full_table` does); `test=bank_turns` releases its bursts on four cycle phases, which assumes that the bank priority rotates every cycle.

## Targets

All figures are pass V3's, the release build of f257ad0 (release 1.1), unless another run is named.
Pass V4, `make signoff` on a clean clone of 4f603f7 (not a release, since its verdict was FAIL on the stale electrical pending row), reads: setup -50.4 ps over 233 endpoints (2.80 ns), outputs -32.2 ps (7), hold -10.9 ps at FF (7) and met at TT and SS, 4 clock pins over the slew limit (worst 72.6 ps), no signal pin over it, clock spread 109.4 ps and latest register 574.2 ps, bus plan passed at 30.0%, SLVT 1.4% (1,754 of 121,347 cells), IR drop 1.94% and 157.8 mW (estimates), and 1,128 M7 signal wire positions, none on a reserved track (runs/v4_pass.rst).

| target | required | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV | 943 ps | setup WNS -50.4 ps, 321 of 44,877 endpoints, 3.95 ns in all; outputs -39.3 ps (5 of 1,807) | V3, sign-off (V1: -132.0 ps, 1,400) |
| hold | met at every corner | WNS -9.0 ps at FF (16 endpoints), -6.0 ps at TT (4), -5.3 ps at SS (2) | V3, sign-off (V1: -18.9, -4.5 ps, met) |
| hit latency | 4 cycles at most | 4; 4 on every cluster of V3's routed netlist at 0.943 ns with slow-corner delays | bench `test=latency`, 0b435f0; V3, netlist latency run |
| miss latency, farthest cluster, with hits | 9 cycles at most | 8; 8 on every cluster of V3's routed netlist at 0.943 ns, fills settling 13 to 70 ps before the output budget's end | bench `test=latency`, 0b435f0; V3, netlist latency run |
| hit bandwidth of each port | 271 Gb/s | 271.47 Gb/s, also on V3's routed netlist | bench `test=workload`, 0b435f0; V3, netlist workload run |
| fill rate of the block | 4 lines a cycle | 4.000 | bench `test=workload`, 0b435f0; V3, sign-off |
| wait of a miss behind its own cluster | at most 7 earlier misses (interface) | fairness run: longest wait 54 cycles (469 before 0b435f0) | bench `test=fairness,miss_order`, 0b435f0 |
| outline | die area at most 97,486 um2 (locked), 3:1 at 48% | die 536.49 x 181.71 um (97,486 um2), core 3.0000:1 | V3, sign-off and floorplan check |
| cells | about 49,000 (requirements); about 99,000 synthesised and 125,000 placed (specification, section Size, corrected from run S2) | 99,044 synthesised in the flow (99,022 in sign-off's own synthesis); 121,338 placed cells | V3, synthesis, SLVT check and sign-off |
| SLVT share | 32% at most | 1.3% (1,531 of 121,338 cells) | V3, SLVT check |
| signal layers, M7 reservation | M1 to M7, every third M7 track free | 2,795 of 2,795 reserved M7 tracks blocked, 0 of 1,006 M7 signal wire positions on them; no net above M7 | V3, floorplan check and sign-off |
| clock tree | spread 94 ps, insertion 566 ps (own budgets); port-register skew 47.2 ps; clock slew 60 ps at TT | spread 113.9 ps, latest register 560.5 ps at the slow corner, extracted; port-register skew passes; 11 clock pins over 60 ps at TT (worst 117.0 ps) | V3, clock report and sign-off |
| signal slew | 0.32 ns at SS | 3 pins over (worst 0.328 ns) | V3, sign-off |
| static IR drop | 3% per rail | 1.55% VDD, 1.47% VSS, on the fakeram power (estimate) | V3, sign-off |
| power | | 156.9 mW on the bench workload (estimate) | V3, sign-off |
| bus plan | bank read at most 30% on M2 and M3, no stretch over 100 um | 30.3% on M2 and M3; every stretch within 100 um | V3, bus plan check |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks passed; slack, clocks and electrical open under their pending rows; `make signoff` steps 7 passed, 2 failed (bus plan, clock budgets), about 320 minutes | V3, sign-off |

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

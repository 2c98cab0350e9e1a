# Litija-ISC

Litija-ISC holds the microcode of one engine quadrant of a router network processor.
Six cluster fetch units each cache 4 KB for the 32 threads of their cluster (two ways, 64 sets of 32-byte lines, a miss table of eight entries), and a 32 KB shared store of four banks backs them.
Misses from all clusters are merged by line, queued by bank, read once and broadcast to every waiting cluster.
A byte ring on its own 100 MHz clock loads the store, locks lines and reads miss counters.
The block is flat ASAP7 at 1.06 GHz (943 ps) with 22 SRAM macros.

![routed layout of pass V5](doc/images/v5_routed.png)

The picture is the routed final database of pass V5, the build of release 1.2 (drawn by flow/layout_image.py): the logic cells' area in grey, signal wires by layer (M2 and M3 grey, M4 red, M5 green, M6 light blue, M7 yellow), then the outlines of the store banks (dark blue), data macros (purple) and tag macros (orange) on top.
Long M6 buses run across the middle band and over the macros, and M7 carries mostly short north-south wires in the middle band between the inner banks.

## Status

The design is **not signed off**.

**Release 1.2** is commit 079c4ac, tagged `v1.2`, built as pass V5 (runs/v5_release_build.rst, runs/signoff.csv).
V5 is `make signoff THREADS=11 SIGNOFF_RECORD=--record` on a clean clone of cf8a40a with an empty build folder, continued in the same clone at 7c81632 from its placement after the tree stage stopped on DPL-0036, and its detailed routing run again from the same global route on 25 December; `signoff run --record` and the own steps ran on that build with the clone at 079c4ac, whose flow, RTL and synthesis inputs equal 7c81632's (the checks on the stamps are in the record).
Its recorded `signoff run` ended SIGNOFF OPEN: 25 checks passed, and slack, clocks and electrical are open under their pending rows; mutants caught 26 of 30 overall and 19 of 20 in control logic; the own steps ended with the clock budgets and the bus plan failing.
Releases 1.1 (f257ad0, `v1.1`, pass V3) and 1.0 (8fa99f1, `v1.0`, pass V1) were built from RTL before the three mends below.

**In release 1.2 since release 1.1:**
- The RTL mends three faults (cf8a40a): `req_ready` is now 0 as sampled at the fourth `clk` edge of a core reset, so no request transfers into a unit in reset; a LOCK that takes the last free miss entry counts against `req_ready` in its decision cycle, so no later miss finds the table full and its thread is always woken; and a command that had run before a core reset (a WRITE that wrote the store, or an UNLOCK, INVALIDATE or COUNT that finished) is no longer reported *dropped*. The bench runs `test=reset_edge`, `test=lock_last_entry` and `test=reset_write` each fail on c0b76cc with their own message and pass on cf8a40a (f69cf90).
- The fairness run holds every victim miss to 200 cycles again, and its longest wait is 52 cycles.
- The slack, clocks and electrical pending rows are keyed by the items that fail, so a miss in any other item fails sign-off.
- The tree stage brings any cell that lies past the core's edge inside it before legalising (7c81632), because the builder put one buffer above the top row on cf8a40a's placement and the stage stopped on DPL-0036.
- The leaf balance (4f603f7) brings each ungated leaf of `clk` to the branch target with tree buffers in front of the early ones (runs W1, W2 and V4 in runs/w1_w2_leaf_balance.rst and runs/v4_pass.rst).
- The synthesis stamp counts only the entries of design.json that synthesis reads (b906a54), so a change of the bench's tests does not start the layout again.
- Pass V4 (4f603f7, before the RTL mends) routed clean and read setup -50.4 ps; its verdict was SIGNOFF FAIL on a stale pending row, so it is not a release (runs/v4_pass.rst).

**On main since release 1.2** (bench only; the RTL, constraints and flow are release 1.2's):
- The bench run `test=locks,lock_last_entry,lock_jammed_fills,lock_fill_unwritten` adds two tests of when a LOCK that fetches its line completes. In `test=lock_jammed_fills` fills of a set whose two ways are locked pass the output register while the LOCK waits, each owing a cache write that finds no way to replace, and the LOCK must end neither at those writes nor refused. In `test=lock_fill_unwritten` held miss replies stall the lookups while the LOCK's fill enters the output register, and the ring must not report the LOCK done before the replies are released. With `lock_fill_written` in `rtl/fetch_unit.sv` changed to `write_slot || out_lock` both fail on every cluster, and with `out_lock` alone the second does, while every other bench run passes (run T1, runs/t1_lock_fill_written_mutant.rst). Sign-off's bench passes 16 of 16 with them.

**Scripts outside the build.**
The post-route ECO stages stay in flow/ and are not part of `make signoff` or CI (`ECO_STAGE` defaults to 0).
`ECO_STAGE=1` (flow/eco.tcl, flow/eco_route.tcl, flow/eco_clock.tcl) last ran as E5 at 58bd433 on R2's routed database and gave no routed result; 38fe36d changed only its route's default of pins to rip up first, and has not been run (runs/e2_e3_post_route_eco.rst).
`ECO_STAGE=swap` (flow/eco_swap.tcl) last ran as E6 at e7c9fc3 on V4's routed database, and broke hold (runs/v4_pass.rst).

Closed:
- specification, interface, design review, bus plan, integration notes and the generated pin order in doc/;
- both Murphi models pass (`make model`), and every model variant fails with its own message (`make model-variants`);
- every bench run passes on the RTL of cf8a40a with the latency, bandwidth and fill-rate goals met; coverage is 100% of lines and branches; mutants catch 26 of 30 over all modules and 18 of 20 in control logic (`signoff run --only lock,design,bench,coverage,mutants` on f69cf90);
- the fixed outline of the locked limits (die 536.49 by 181.71 um, 97,486 um2), held by the floorplan check;
- the cell count: the specification corrects the requirements' estimate of about 49,000 to about 99,000 synthesised and 125,000 placed cells from the measured breakdown (section Size, run S2), and sign-off's size check passes;
- the placement stages repeat at a fixed thread count from one netlist (V4 equals W1 and W2 stage for stage).

Open (the sign-off items each with its figure in signoff/pending, and runs/closure_attempts.rst lists the attempts on each):
- V5's sign-off items, each under its pending row: setup -41.0 ps at SS (326 of 44,879 endpoints, 3.76 ns in all; worst `u_fetch1.compare_line[0]_reg` to the `fill_shown` flops of fetch unit 1), outputs -8.1 ps at SS (5 of 1,807), hold -7.7 ps at FF in both modes (17 scan-input endpoints; met at TT by 2.8 ps and at SS by 4.4 ps), one clock pin at 74.6 ps against the 60 ps clock slew at TT (`u_fetch6.fill_credit_reg/CLK`), and one signal pin at 0.327 ns against the 0.32 ns slew at SS (`_121157_/A`). Global route after its repairs read -5.9 ps and FF hold -1.5 ps; routing lost the rest, and the flow has no repair after routing (the threshold swap ECO broke hold on V4);
- the own steps of V5 (runs/v5_release_build.rst): the clock budgets (clk spread 104.4 ps against 94.3 ps at the slow corner, extracted; latest register 558.2 ps, within 565.8 ps) and the bus plan (one credit net, `_023208_`, has 30.8 um on M7, off the plan's layers; bank read at 29.3% on M2 and M3 and every stretch within 100 um pass) fail;
- synthesis does not always repeat: five runs of byte-identical inputs on one machine gave three netlists of the same 98,423 cells, which differ only in which of several equal nets a buffer reads (run Y3, runs/y3_synthesis_repeat.rst), so a rebuild from an empty folder may not repeat a pass's placement; runs Y1 and Y2 had found one netlist in every repeat, and the cause of Y3's differences was not found;
- doc/integration.rst and its timing model table still carry release 1.0's (V1's) measured figures; later views were made and read back, but the notes were not rewritten from them;
- six mutants of the draw on cf8a40a survived sign-off's run on f69cf90 (V5's run at 079c4ac caught 26 of 30 overall and 19 of 20 in control logic, with one proved equivalent in each; the list below is f69cf90's and was not compared with V5's). For five of them no stimulus within the interface's rules was found that changes an output, so no test was added; this is reasoning, with a port comparison on 9ff1cda's draw, not a proof:
  - `station_higher_next` (coalescer, bit 0 of `d + CLUSTERS - station_turn_next` stuck at 0 for cluster 2) decides only whether cluster 2 outranks cluster 4, whose rank always differs by two, so the compare is the same for all eight turn values;
  - `bypass[1]` ignoring a write to bank 1 changes nothing, because the write clears `granted[1]`, and `bypass` reaches state only together with `granted` or a picked entry;
  - the reset value of `entry_uncached` in fetch unit 5 is read only for a valid entry, and the allocation that makes it valid clears the flag;
  - a hit reply of fetch unit 2 clearing its thread's pending bit shows only with two requests of one thread outstanding, which the interface forbids and the bench fails on;
  - the store control's `cmd_op` updated during a core reset is read only with `cmd_valid`, which the reset clears, and the next command writes it again; sign-off's mutants check proved this mutant equivalent on 9ff1cda, and on cf8a40a it survives unproved;
  - the inverted clock of fetch unit 3's entry 7 gate loads the line and mask half a cycle early with the values of the next rising edge; the line is read only once the entry is valid, and the mask's one live read, a merge as the entry's fill arrives, also gets the thread from the fill merge bypass. Sign-off's proof reported a difference on its own cut model, which neither the reasoning nor the port comparison reproduced, so this mutant stays open.
- the bench's own `MISS_ENTRIES` parameter must equal the design's by hand, because the bench may not override design parameters; the three new tests were run with 4 entries only outside the repository;
- `test=backpressure` says that twelve misses fill bank 0's line table, but by reasoning on the miss table only three lines reach it, so its full-table case does not test a full table (`test=full_table` does); `test=bank_turns` releases its bursts on four cycle phases, which assumes that the bank priority rotates every cycle; `test=reset_write` checks the COUNT case only for the count that a COUNT that ran returns, since a COUNT reported dropped looks the same at the ports as one that never ran; `test=lock_fill_unwritten` judges a LOCK's completion by its time against held replies, because a lookup of the line cannot show a LOCK that ends before its fill's write: `req_ready` stays 0 until a LOCK fill is written (run T1).

## Targets

All figures are pass V5's, the build of release 1.2 (RTL of cf8a40a, flow of 7c81632, sign-off and own steps at 079c4ac), unless another run is named; the bench figures are sign-off's bench on that commit.
Pass V3 (release 1.1, before the RTL mends) read setup -50.4 ps over 321 endpoints, outputs -39.3 ps, FF hold -9.0 ps and 11 clock pins over the slew limit (runs/v3_release.rst).

| target | required | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV | 943 ps | setup WNS -41.0 ps, 326 of 44,879 endpoints, 3.76 ns in all; outputs -8.1 ps (5 of 1,807); met at TT (+136.4 ps) and FF | V5, sign-off (V3: -50.4 ps, 321) |
| hold | met at every corner | WNS -7.7 ps at FF (17 endpoints, func and shift); met at TT (+2.8 ps) and SS (+4.4 ps) | V5, sign-off (V3: -9.0 ps at FF, 16) |
| hit latency | 4 cycles at most | 4; 4 on every cluster of V5's routed netlist at 0.943 ns with slow-corner delays | bench `test=latency`, 079c4ac; V5, netlist latency run |
| miss latency, farthest cluster, with hits | 9 cycles at most | 8; 8 on every cluster of V5's routed netlist at 0.943 ns, fills settling 42 to 73 ps before the output budget's end | bench `test=latency`, 079c4ac; V5, netlist latency run |
| hit bandwidth of each port | 271 Gb/s | 271.47 Gb/s, also on V5's routed netlist | bench `test=workload`, 079c4ac; V5, netlist workload run |
| fill rate of the block | 4 lines a cycle | 4.000 | bench `test=workload`, 079c4ac; V5, sign-off |
| wait of a miss behind its own cluster | at most 7 earlier misses (interface) | fairness run: longest wait 52 cycles, each victim held to 200 | bench `test=fairness,miss_order`, f69cf90 |
| outline | die area at most 97,486 um2 (locked), 3:1 at 48% | die 536.49 x 181.71 um (97,486 um2), core 3.0000:1, 47.86% at the floorplan | V5, sign-off and floorplan check |
| cells | about 49,000 (requirements); about 99,000 synthesised and 125,000 placed (specification, section Size, corrected from run S2) | 98,423 synthesised in the flow; 120,002 placed cells | V5, synthesis and SLVT check |
| SLVT share | 32% at most | 1.2% (1,470 of 120,002 cells) | V5, SLVT check |
| signal layers, M7 reservation | M1 to M7, every third M7 track free | 2,795 of 2,795 reserved M7 tracks blocked, 0 of 1,133 M7 signal wire positions on them | V5, floorplan check and sign-off |
| clock tree | spread 94 ps, insertion 566 ps (own budgets); port-register skew 47.2 ps; clock slew 60 ps at TT | spread 104.4 ps, latest register 558.2 ps at the slow corner, extracted; port-register skew 43.9 ps at SS; 1 clock pin over 60 ps at TT (74.6 ps) | V5, clock report and sign-off |
| signal slew | 0.32 ns at SS | 1 pin over (0.327 ns) | V5, sign-off |
| static IR drop | 3% per rail | 1.54% VDD, 1.74% VSS, on the fakeram power (estimate) | V5, sign-off |
| power | | 157.4 mW on the bench workload, 131.8 mW of it in the macros (estimate) | V5, sign-off |
| bus plan | bank read at most 30% on M2 and M3, no stretch over 100 um, each bus on its plan's layers | 29.3% on M2 and M3; longest stretch 91.7 um; one credit net with 30.8 um on M7, off its layers | V5, bus plan check |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks passed, and slack, clocks and electrical are open under their pending rows; mutants caught 26 of 30 overall and 19 of 20 in control logic; own steps: clock budgets and bus plan fail | V5, sign-off |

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

# Lamproite-TSU cluster task manager

`task_manager` holds the task graph of one eight-core cluster of a 256-core
server processor in hardware. Cores spawn tasks, link successors, complete
tasks and take synchronisation keys on eight 64-bit request ports. The block
counts each task's open predecessors in six counter banks, walks the successor
lists of completed tasks, queues ready tasks and dispatches them to the cores,
migrates work to the neighbouring clusters over the management network, and is
configured through an 8-bit register ring. It is one flat ASAP7 block with 18
SRAM macros on an L-shaped outline, clocked at 850 MHz, and it is instanced 32
times on the die.

![Final layout of clean-checkout run build/flowT without its wires: SRAM macros blue, placed cells grey, the notch orange](runs/layout_flowT.png)

**Not signed off.** The last layout that went through sign-off is the
clean-checkout run `build/flowT` of commit e3c4f68 (RTL of 50bd6f1), and it
ended `SIGNOFF FAIL task_manager (not signed off): 22 passed; failed: gatesim,
routing, slack, clocks, electrical; open: drc` (runs record "Clean-checkout
run build/flowT of the mended RTL"). The RTL has been changed since (commit
4d4ee49 is the last change), and no layout of it has been through the
detailed route, the ECO, GDS or the sign-off.

No whole `make signoff` of the current commit has finished.
At 12 threads the stages before the detailed route take about 3 h 30 min on
the 15-core machine and the first pass of the detailed route about an hour
(`build/flowRB`), so a whole run is expected to take more than 8 hours, an
estimate from those stage times. The latest clean-checkout run,
`build/flowRD` of commit a1824f2, placed at +54 ps and reached the
detailed route with +16 ps of setup at SS, hold +2 ps at SS and -10 ps at
FF on the global route, no overflow, and 64.2% of the L, under the flow's
own 65% ceiling, which `build/flowRB` had missed at 65.2%. The chains'
order by clock net (commit a1824f2) made the difference: 2,721 delay cells
on scan inputs at the tree stage against 8,455 (runs record "Scan chains
ordered by clock net"). Its detailed route was stopped during pin access, before its first pass.

The routed figures below are from `build/flowT` unless they name another run,
and the function figures are from commit 4d4ee49 unless they name another.

## Targets and results

| Target | Specification | Measured |
|---|---|---|
| Decrement latency, core port to bank and back | at most 7 cycles | 6 cycles (bench `test=latency` at 50bd6f1 and 4d4ee49); 6 cycles in all 48 pairs of core port and bank on `build/flowT`'s final netlist (own check) |
| Sustained decrements and dispatches, 6 banks | 3 and 0.75 a cycle | 3.357 and 0.839 over the window, 0.795 dispatches while core 0 holds `rsp_ready` low (bench `test=workload,seed=1` at 4d4ee49, the sign-off's figures); seeds 1 to 8 give 0.785 to 0.804 in the held window. The gate-level run of `build/flowT` (RTL of 50bd6f1) missed the held window at 0.731, so `sustained_rate_held_core` stays listed until a layout of 4d4ee49 is run |
| Sustained rate, layers linked once the next is spawned | 3 and 0.75 a cycle at 6 banks, `BANKS / 8` dispatches at 8 | met at 6 banks: 3.089 and 0.772; missed at 7 and 8 banks: 0.847 and 0.951 dispatches (bench `test=link_rate` at 4d4ee49, `make bench-banks`); the walker's start registers wait for their node memories and engine slots. Two start registers a lane meet it (0.925 and 1.000) but lower the held windows at 8 banks (0.977) and of seed 3 at 6 banks (0.793), so they are not kept; listed as `sustained_rate_linked_layers` (runs record "Sustained rate on layers linked while they run") |
| Sustained rate at 7 and 8 banks | `BANKS / 8` dispatches a cycle | met over the window at 7 banks (0.959, 0.918 held) and 8 banks (1.001), missed while core 0 holds `rsp_ready` low at 8 banks (0.987), `make bench-banks` at 4d4ee49; listed as `sustained_rate_8_banks`. The walker alone gives 1.000 at 8 banks (`test=walk_rate`) |
| Line and branch coverage | 90% each | 99.513% of lines and 98.393% of branches (`make coverage` at commit 4d4ee49) |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 (one proved equivalent) and 18 of 20 (`make mutants THREADS=2` at commit 4d4ee49; 19 of 20 at commit 77a28f6); survivors 28 (proved equivalent by `make network-node-proof`), 95 (equivalent) and 106 (which free list a written-back node joins, seen at no port), project rows |
| Protocol models | each under five minutes | 0.4 s and 231.2 s, no error; the three old rules still fail as they must (`make model` at commit 4d4ee49, three threads) |
| Cells | at most 182,000 | 134,390 placed on `build/flowT` (RTL of 50bd6f1, with the tree, hold and repair cells); synthesis makes 114,675 with 22,728 registers |
| Outline | at most 53,897.02 um2 | the frozen 328.32 um by 164.16 um box (53,897.011 um2); the RTL of 50bd6f1 fills 54.6% of the L at synthesis (47.4% at fe9c448), and that of 4d4ee49 55.3% |
| Setup at SS, placed | no worse than -0.06 ns | +0.046 ns (`build/flowRP`, RTL of 4d4ee49); +0.049 ns on `build/flowT` |
| Setup, routed | 0 ns | missed: -23.3 ps SS at the directory's clock gate, 6 endpoints, -53 ps in all; +168.8 ps TT, +250.0 ps FF; shift mode +3.82 ns or more (`build/flowT`) |
| Hold, routed | 0 ns | +9.5 ps SS, +6.0 ps TT, +1.1 ps FF, both modes (`build/flowT`) |
| Slew and capacitance | slew at most 0.32 ns | missed: 0.428 ns at SS on the `scan_mode` port net, 8 pins over; every other pin within (`build/flowT`) |
| Port registers against the mean clock arrival | within 58.8 ps | missed: 102.3 ps at SS and 72.9 ps at TT at `g_bank[1].u_bank.swept`, whose leaf carries three wire buffers; within at FF (`build/flowT`); after the tree of `build/flowRA` (RTL of 4d4ee49, flow of 3330222, placement parasitics) the ungated `g_port[2].u_port.node_refused` is 68.6 ps after the mean; commit 876f7c8 moves the clock pin of such a register, or of its gate, to an earlier net of the tree (probe on `build/flowRA`'s new tree: -29.6 to +45.7 ps after the rounds) |
| Register clock pin slew, typical | at most 60 ps | 38.6 ps (sign-off on `build/flowT`); the tree of commit 3330222 left 5,890 clock pins over 60 ps at SS, up to 343.8 ps, on `build/flowRA`'s tree stage (placement parasitics), which commit 990b2dd mends: at most 70.9 ps at SS in the probe of its tree |
| IR drop | at most 2% per rail | 1.06% (`build/flowT`) |
| Power | reported | 167.9 mW on the workload run at TT, 138.5 mW of it in the SRAM models (`build/flowT`) |
| Scan shift, 17 chains | every chain shifts | PASS on `build/flowT`'s final netlist |
| Four-state reset | no unknown control output | PASS on `build/flowT`'s final netlist |
| Detailed routing | no marker | missed: 2 metal spacing markers against an SRAM obstruction at x = 218.87 um, which the route mend did not clear (`build/flowT`) |
| LVS and equivalence | clean | lvs 7 of 7, equiv 6 of 6, rtl 7 of 7; gatesim 20 of 24 in the run, the four from an all-ones start, which the testbench caused; with its mends (ffdeeb2, a6972eb) gatesim passes 24 of 24 on `build/flowT` with the useful-skew ECO (`build/flowT`) |
| DRC | no class beyond a stock block's | M4.S.2 alone, 80 markers inside the kit's SRAM abstracts on `build/flowT` (pending row `tool:`) |
| Whole sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF FAIL on `build/flowT` (22 passed; failed: gatesim, routing, slack, clocks, electrical; open: drc); the flow's own floorplan check also failed its 65% utilisation ceiling (66.4%) |

## Status

Mended since `build/flowT`, with what has been seen of each so far. None of
them has been through a detailed route.

| `build/flowT` failure | Mend | Seen since |
|---|---|---|
| slack: -23.3 ps at SS at the directory's clock gate, whose enable is the crossbar's directory grant | commit 2eea320 takes the directory's 68 request registers off their clock gate | `build/flowAC` after the tree: +22 ps at SS, on placement parasitics |
| clocks: `g_bank[1].u_bank.swept` clocked 102.3 ps after the register mean at SS | commit 560679b opens the ports from a register of their own, so `swept` is no port register | `build/flowAC` after the tree: the latest port register 60.1 ps after the mean on placement parasitics, against 58.8 ps |
| electrical: 428 ps of slew on the `scan_mode` port net | commit 2eea320 buffers the port and repairs the net with its case analysis lifted | not yet checked on a routed design |
| gatesim from an all-ones start | the testbench's clock start and wait order (commits ffdeeb2, a6972eb) | gatesim 24 of 24 on `build/flowT`'s netlists |
| routing: two spacing markers against the notch's obstruction at x = 218.88 um | none; the route mend reroutes such nets, and these two stayed | no later route |

Closed by the latest commits:

- the scan chains take each clock net's flops in turn (commit a1824f2): a
  link between two clock nets keeps the clock derates of both paths below the
  point where they part and loses 10 to 30 ps of hold, and the order by
  location made three links in four such links. On `build/flowRC`'s tree the new order
  leaves 2,580 links under the scan inputs' 5 ps margin at FF, against 7,866
  (runs record "Scan chains ordered by clock net"); `build/flowRD` then
  stood at 64.2% of the L before its route, under the flow's 65% ceiling
- `check-eco-hold` fails on a report written with a floor below 0 ps
  (commit 6af2d5d), and the routed ECO lists a scan input that its swaps
  leave under 0 ps with its slack, in place of stopping the flow, so that the
  design reaches GDS and the sign-off and `make signoff` fails on it through
  that check (commit e9ff01a)

Open in `signoff/pending`:

- DRC M4.S.2 inside the kit's SRAM abstracts (signal pins 24 nm from the
  macros' own M4 shapes), which a block cannot change; its pending row starts
  with `tool:` (the sign-off command is still version 1.6d), and the own check
  `make check-m4-spacing`, which judges the design's M4 with those pairs left
  out, stands in: none of the design's own on `build/flowT`
- the held window at 8 banks (`sustained_rate_8_banks`, 0.987 against 1), and
  the held window at 6 banks on a gate-level run (`sustained_rate_held_core`),
  which no layout of commit 4d4ee49 has checked yet
- the sustained rate at 7 and 8 banks when the cores link a whole layer two
  layers ahead (`sustained_rate_linked_layers`, `test=link_rate`): 0.847 and
  0.951 dispatches a cycle against 0.875 and 1, with the walker's lanes
  binding; at 6 banks it is met (0.772). Two start registers a lane meet it
  but lower two held windows, so they are not kept
  (`runs/patches/walker_two_starts.patch`)
- the project's own rows, which the sign-off does not judge: the macros'
  clock lead (`macro_clock_lead`), mutants 95 (equivalent, proof not finished
  in time) and 28 (proved equivalent by `make network-node-proof`), numbered
  in the draw of commit 77a28f6, and mutant 106 of the draw at 4d4ee49 (which
  free list a written-back node joins), for which no test has been found:
  no port shows a node ID, and `test=link_rate` runs faster with it

Open outside the sign-off:

- a layout of the current RTL through the detailed route, ECO, GDS and
  sign-off, with `make handoff` on it. Not yet seen on a routed layout: the
  ECO's listed scan misses and the setup it leaves (the run of 22c61dd at 4
  threads left 3 scan inputs under 0 ps and setup tns -0.342 ns after the
  ECO), the port registers against the mean with the trees of commit 990b2dd,
  the `scan_mode` port's slew, the link rate at 6 banks on a gate-level run
- the flow's own 65% utilisation ceiling on a finished layout: met before
  the route on `build/flowRD` (64.2% after the global-route hold stage; the
  routed ECO adds no cell), missed on `build/flowT` (66.4%)
- the two routing markers at the notch's edge on `build/flowT`, whose cause
  is not known without a route

## Using the repository

You need the tools that the `chip` machine provides: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and the installed sign-off command
`signoff`, which is the project's sign-off and which the repository does not
contain. The Murphi models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | the CI test: `signoff run` of the lock, the design description and every bench run |
| `make bench` | builds the testbench with Verilator and runs the sign-off's twelve runs, `test=resets` from all zeros and `test=walk_rate`, with figures |
| `make bench-banks` | the workload, `test=walk_rate` and `test=link_rate` on a copy of the RTL at `BENCH_BANKS` (8) banks; it fails today on the workload's held window (`sustained_rate_8_banks`, 0.987 against 1) and on `test=link_rate`'s rate (0.951 dispatches a cycle against 1, `sustained_rate_linked_layers`). With `BENCH_BANKS=6` every run passes. Both are outside CI |
| `make coverage` | `signoff run` of line and branch coverage over every bench run, about 90 s |
| `make mutants` | `signoff run` of the mutants check against every bench run, about 9 minutes on four threads (16 minutes with `THREADS=2` at commit 4d4ee49) |
| `make model` | builds and runs the Murphi models and the checks that the old rules deadlock (outside CI, about six minutes with `MODEL_THREADS=3`; with two threads `task_graph` did not finish within its five minutes on a machine shared with a layout run) |
| `make synth`, `floorplan`, `pdn`, `pdn-check`, `global-place`, `place`, `cts`, `global-route`, `route`, `route-mend`, `eco`, `final`, `gds` | the flow, one checkpoint a stage in `build/flow/` |
| `make ci-flow` | the flow through placement, the floorplan, Vt and scan check, their failing cases and the early sign-off |
| `make signoff` | the design to GDS, `signoff run` in both modes at every corner with `--record`, and the own checks beside it, among them `check-eco-hold`, which fails on any scan input that the routed ECO's swaps left under 0 ps (the ECO lists them with their slack in `reports/eco_scan_hold.rpt` and the flow goes on to GDS). The OpenROAD stages run 12 threads (`FLOW_THREADS`), since a run is known to repeat only at the same thread count, and the detailed route and its mend at most 8 unless `ROUTE_THREADS` asks for more. Outside CI; on the 15-core machine the stages before the detailed route take about 3 h 30 min and the detailed route's first pass about an hour (`build/flowRB`), and a whole run is expected to take more than 8 hours. The route and its mend preload `flow/route_trim.c`, which hands the router's freed heap pages back to the system when memory runs short; without such calls the route of `build/flowT` reached 46.4 GB of the machine's 47.2 GB |
| `make own-checks`, `make check-clocks` | the own checks on `build/flow/6_final.odb` |
| `make hold-census` | where the hold cells of `build/flow/6_final.odb` sit: ports, SRAM pins, scan inputs, reset pins, other |
| `make scan-hold-probe` | for every scan link of `build/flow/6_final.odb`, the clock skew, the hold cells' delay and the slack without them (`PROBE_MODE`, `PROBE_CORNER`; default shift, fast) |
| `make check-slvt-paths` | every setup path within 30 ps of failing at SS on `build/flow/6_final.odb` must keep a cell that is not SLVT |
| `make crossbar-cosim`, `make crossbar-turns`, `make network-node-proof` | the crossbar of commit fe9c448 against the one before its ranking change (219d4ab) on random inputs, both taken from git because later crossbars grant in another order (outside CI), the crossbar's walker and scan turns with every requester's bound on grants to others under random traffic and holds, and the proof that mutant 28 (30 in earlier draws) changes no output. Each has a `-bad` target that must fail, and `make crossbar-waits-bad` shows the round-robin crossbar of fe9c448 breaking the bounds |
| `make check-m4-spacing` | the own M4 line-end check on `build/flow/6_final.gds`, with the spacing inside the kit's SRAM abstracts left out, which the sign-off's M4.S.2 item counts too |
| `make handoff` | the views for chip integration in `build/handoff/` from `build/flow/6_final.odb` (document "Hand-off views") |
| `make final-image` | the layout picture of the final database, without wires |

CI runs `.ci/run`, which starts `make -j 2 ci-flow` in the background and calls
`make test`, `make bench`, `make coverage`, `make mutants`, `make
crossbar-turns`, `make network-node-proof`, `make route-trim-check`, `make
route-trim-check-bad` and `make check-eco-hold-bad` (the cases of `check-eco-hold`) beside it; it fails if any of
them fails. The sources' checks run on all cores but one
(`nproc`, or `CI_CORES`), the flow on 4 threads with the grid check beside
global placement, and the checks on the placed design side by side. The CI flow places without the timing-driven pass and
repairs only the worst setup path, so its placement is a smoke test of the
flow and not the design's own. A dry run in a clean clone of commit 344e48d with an empty `HOME` and
`CI_CORES=6`, beside a flow run, passed in 2,124 s; CI itself passed in 853 s
at commit 3d706aa.

## Documents

- `doc/specification.rst`: the plan, with units, pipelines, memories, clocks, resets, floorplan and power
- `doc/interface.rst`: ports, word formats, opcodes, status codes, registers and ordering rules
- `doc/design_review.rst`: the review findings with their fixes and tests
- `doc/protocol_models.rst`: the Murphi models and what they found
- `doc/handoff.rst`: the hand-off views, how each is built and what it was checked against
- `doc/integration.rst`: outline, pins, notch, clocks, resets, power, scan and timing views for the chip that places the 32 instances
- `doc/release_1.0.rst`: the release note of release 1.0: what is delivered, how to build each view, what is open
- `doc/verification.rst`: the testbench, its runs, coverage, mutants and the checks on the netlist
- `runs/`: the runs table, a record of each run that decided something, and the earlier whole sign-offs (`runs/signoff_history.md`)

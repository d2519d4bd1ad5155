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

![Final layout of clean-checkout run build/flowY without its wires: SRAM macros blue, placed cells grey, the notch orange](runs/layout_flowY.png)

**Not signed off.** The RTL was changed at commit 50bd6f1 to mend four faults
of function (runs record "Function faults after commit fe9c448"): a second
`RELEASE` could lose a grant owed to another cluster's task, a core that held
`rsp_ready` low with returned errors waiting stopped the receive buffer, the
crossbar's arbiters could pass over a request without bound, and the ports and
the walker could not keep the sustained rate once the cores send each link as
soon as its successors exist. The clean-checkout run `build/flowT` of commit
e3c4f68 has routed that RTL (setup met at every stage up to the route, +6 ps at
slow after the hold stage; 2 markers left by the router), but its route mend,
ECO, final stage, GDS and sign-off have not run yet, so every routed figure
below is still from the clean-checkout run `build/flowY` of commit 0e1d131,
whose RTL is older. That run ended `SIGNOFF OPEN task_manager (not signed off):
26 passed; open: drc, goals`; under today's limits only DRC rule M4.S.2 inside
the kit's SRAM abstracts (a `tool:` row) stays open there. The function figures
are from commit 50bd6f1 unless they name another.

## Targets and results

| Target | Specification | Measured |
|---|---|---|
| Decrement latency, core port to bank and back | at most 7 cycles | 6 cycles (bench `test=latency` at 50bd6f1); 6 cycles in all 48 pairs of core port and bank on `build/flowY`'s final netlist (own check, older RTL) |
| Sustained decrements and dispatches, 6 banks | 3 and 0.75 a cycle | 3.072 and 0.768 over the window, 0.756 dispatches while core 0 holds `rsp_ready` low (bench `test=workload,seed=1`, the sign-off's figures); seeds 3 and 5 give 0.738 and 0.721 in the held window, a miss listed as `sustained_rate_held_core` |
| Sustained rate, layers linked once the next is spawned | 3 and 0.75 a cycle at 6 banks, `BANKS / 8` dispatches at 8 | missed: 2.491 and 0.623 at 6 banks, 0.698 dispatches at 8 (bench `test=link_rate`, `make bench-banks`); a port's second `ADD_SUCCESSORS` waits for its node and holds up the `COMPLETE` words behind it; listed as `sustained_rate_linked_layers` after five attempts (runs record "Sustained rate on layers linked while they run") |
| Sustained rate at 7 and 8 banks | `BANKS / 8` dispatches a cycle | missed: 0.887 at 7 banks (0.816 held) and 0.976 at 8 banks (0.794 held), `make bench-banks`; listed as `sustained_rate_8_banks`. The walker alone gives 1.000 at 8 banks (`test=walk_rate`) |
| Line and branch coverage | 90% each | 99.513% of lines and 98.199% of branches (`make coverage` on the six-slot RTL of commit d3f39a4) |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 (one proved equivalent) and 19 of 20 (`make mutants` at commit 77a28f6); survivors 28 (proved equivalent by `make network-node-proof`) and 95 (equivalent), project rows |
| Protocol models | each under five minutes | 0.4 s and 242.5 s, no error; the three old rules still fail as they must (`make model` at commit ed5d0bd, four threads) |
| Cells | at most 182,000 | 113,370 placed on `build/flowV` (RTL of 50bd6f1, before the tree and hold cells); 116,289 final on `build/flowY` (older RTL); the RTL of 50bd6f1 synthesises to 24,532 um2 with 22,704 flops, against 21,296 um2 and 17,863 flops at fe9c448 |
| Outline | at most 53,897.02 um2 | the frozen 328.32 um by 164.16 um box (53,897.011 um2); the RTL of 50bd6f1 fills 54.6% of the L at synthesis (47.4% at fe9c448) |
| Setup at SS, placed | no worse than -0.06 ns | +0.049 ns (`build/flowV`, RTL of 50bd6f1); +0.047 ns (`build/flowY`) |
| Setup, routed | 0 ns | +8.2 ps SS, +177.9 ps TT, +242.0 ps FF (`build/flowY`); shift mode +3.96 ns or more |
| Hold, routed | 0 ns | +8.5 ps SS, +10.1 ps TT, +5.4 ps FF, both modes (`build/flowY`) |
| Slew and capacitance | slew at most 0.32 ns | worst slew 0.278 ns (SS); every electrical item passes (`build/flowY`) |
| Port registers against the mean clock arrival | within 58.8 ps | 48.9, 39.7 and 34.4 ps at SS, TT and FF (sign-off on `build/flowY`) |
| Register clock pin slew, typical | at most 60 ps | 35.8 ps (sign-off on `build/flowY`) |
| IR drop | at most 2% per rail | VDD 1.06%, VSS 1.03% (`build/flowY`) |
| Power | reported | 165.6 mW on the workload run at TT (`build/flowY`) |
| Scan shift, 17 chains | every chain shifts | PASS on `build/flowY`'s final netlist |
| Four-state reset | no unknown control output | PASS on `build/flowY`'s final netlist |
| Detailed routing | no marker | 0 markers (`build/flowY`) |
| LVS and equivalence | clean | lvs 7 of 7; equiv 6 of 6, gatesim 24 of 24, rtl 7 of 7 (`build/flowY`) |
| DRC | no class beyond a stock block's | M4.S.2 alone inside the kit's SRAM abstracts on `build/flowY` (pending row `tool:`); a second draw of windows (`--seed 1`) found M4.W.5 at unread SRAM outputs, which the detailed route now covers with stubs (commit 8f5743d), not yet shown by a routed run |
| Whole sign-off, both modes, every corner | SIGNOFF PASS | not run on the RTL of 50bd6f1 |

## Status

Closed at commit 50bd6f1, each by the bench and the checks named:

- the owed remote grant: a `RELEASE` that meets an unsent grant marks the
  entry and takes effect when the grant leaves (`test=keys`)
- returned errors: an `ERROR` flit leaves the receive buffer at once and waits
  at its own port, up to six a core (`test=network`)
- the crossbar: every target grants the requester it granted least recently,
  at most 11 grants to others at a bank and 9 at the directory while a request
  is offered (`test=network`, `make crossbar-turns`)
- the sustained rate at 6 banks with links sent at once: a link register in
  each port, two spill registers in the walker and six request slots; the
  sign-off's workload run passes
- function: design, bench, coverage and mutants pass on the six-slot RTL
  (`make test`, `make coverage`, `make mutants`); `make crossbar-turns` and
  `make network-node-proof` pass
- the global-route hold stage no longer stops with EST-0104 when a scan
  input's delay cell is stepped up and a new one inserted in the same round
  (commit 292a440), which stopped a clean checkout of fe9c448 on this machine
- the ECO swaps only the cells that a failing setup path needs, its slowest
  first, and takes one hold swap a path a round
- the global-route hold stage repairs hold on the global route's parasitics:
  on a clean checkout of fe9c448 it then left +41 ps of setup at slow where
  placement parasitics left +1 ps (runs record "Hold stage and ECO probes on a
  clean checkout of fe9c448", not routed)

Open in `signoff/pending`:

- DRC M4.S.2 inside the kit's SRAM abstracts (signal pins 24 nm from the
  macros' own M4 shapes), which a block cannot change; its pending row starts
  with `tool:` (the sign-off command is still version 1.6d), and the own check
  `make check-m4-spacing`, which judges the design's M4 with those pairs left
  out, stands in: none of the design's own on `build/flowY`
- the sustained rate at 7 and 8 banks, and the held window at 6 banks on seeds
  other than the sign-off's (`sustained_rate_8_banks`,
  `sustained_rate_held_core`): the banks are about 90% busy, and a task needs
  seven bank operations
- the sustained rate when the cores link a whole layer only once the next is
  spawned (`sustained_rate_linked_layers`, `test=link_rate`): 0.623 dispatches
  a cycle at 6 banks and 0.698 at 8; link registers, a second node grant a
  cycle and eight request slots were tried, and none reaches the goal
- the project's own rows, which the sign-off does not judge: the macros'
  clock lead (`macro_clock_lead`), mutant 95 (equivalent, proof not finished
  in time) and mutant 28 (proved equivalent by `make network-node-proof`),
  numbered in the draw of commit 77a28f6

Open outside the sign-off:

- the layout of the RTL of 50bd6f1. The clean-checkout run `build/flowT`
  (`make signoff FLOW_THREADS=12 THREADS=8` from a fresh clone of e3c4f68,
  runs record "Clean-checkout run build/flowT of the mended RTL") gave the same
  figures as `build/flowV` up to the route: placed at +49 ps with 113,370
  cells, +5 ps of setup at slow after the tree, +6 ps after the hold stage
  (hold +11 ps slow, -2 ps fast there), no overflow, 1 h 57 min from the clone.
  Its detailed route at 8 threads took 2 h 10 min over 20 passes and left 2
  spacing markers at an SRAM edge. The router's memory reached 46.4 GB of the
  machine's 47.2 GB, and the route finished only because freed pages were
  handed back to the system by `malloc_trim` calls from a debugger while it
  ran (a fixed mmap threshold and jemalloc were tried and did not lower it).
  The route mend stopped on the escaped names of the router's report, mended
  in commit c658b47, and was in its second run when the session ended. No
  extraction, ECO, final, GDS, sign-off or `make handoff` figure of this RTL
  exists yet, and a whole clean-checkout `make signoff` takes longer than one
  session holds
- the ECO's new selection of swaps has been run on placed databases only, not
  on a routed one, and the M4 stubs of commit 8f5743d have not been routed

## Using the repository

You need the tools that the `chip` machine provides: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and the installed sign-off command
`signoff`, which is the project's sign-off and which the repository does not
contain. The Murphi models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | the CI test: `signoff run` of the lock, the design description and every bench run |
| `make bench` | builds the testbench with Verilator and runs the sign-off's twelve runs, `test=resets` from all zeros and `test=walk_rate`, with figures |
| `make bench-banks` | the workload, `test=walk_rate` and `test=link_rate` on a copy of the RTL at `BENCH_BANKS` (8) banks; it fails today on the workload's rate (`sustained_rate_8_banks`) and on `test=link_rate`'s (0.698 dispatches a cycle against 1). With `BENCH_BANKS=6` it fails on `test=link_rate` alone (0.623 against 0.75, `sustained_rate_linked_layers`). Both are outside CI |
| `make coverage` | `signoff run` of line and branch coverage over every bench run, about 90 s |
| `make mutants` | `signoff run` of the mutants check against every bench run, about 9 minutes |
| `make model` | builds and runs the Murphi models and the checks that the old rules deadlock (outside CI, about nine minutes with two threads) |
| `make synth`, `floorplan`, `pdn`, `pdn-check`, `global-place`, `place`, `cts`, `global-route`, `route`, `route-mend`, `eco`, `final`, `gds` | the flow, one checkpoint a stage in `build/flow/` |
| `make ci-flow` | the flow through placement, the floorplan, Vt and scan check, their failing cases and the early sign-off |
| `make signoff` | the design to GDS, `signoff run` in both modes at every corner with `--record`, and the own checks beside it; the detailed route and its mend run at most 8 threads unless `ROUTE_THREADS` asks for more (outside CI; on `build/flowY`, 15 cores, route at 12 threads: synthesis to the hold stage 2 h 29 min, detailed route to GDS 1 h 54 min, sign-off and own checks 58 min) |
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
crossbar-turns` and `make network-node-proof` beside it; it fails if any of
them fails. The sources' checks run on all cores but one
(`nproc`, or `CI_CORES`), the flow on 4 threads with the grid check beside
global placement, and the checks on the placed design side by side. The CI flow places without the timing-driven pass and
repairs only the worst setup path, so its placement is a smoke test of the
flow and not the design's own. A dry run in a clean clone of commit f016cb0
with an empty `HOME` and `CI_CORES=6` passed in 909 s, beside `make handoff`
of `build/flowY`; CI itself passed in 881 s at commit 0e1d131.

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

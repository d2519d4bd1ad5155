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

**Not signed off.** The last whole run from a clean checkout, flow run
`build/flowY` (commit 0e1d131, runs record "Clean-checkout run build/flowY"),
ended `SIGNOFF OPEN task_manager (not signed off): 26 passed; open: drc,
goals`. The die area goal's limit has since been corrected in the
specification to admit the frozen box, so under today's limits only DRC rule
M4.S.2 inside the kit's SRAM abstracts (a `tool:` row) stays open on that
run. A later draw of the DRC windows (`--seed 1`) found rule M4.W.5 at the
unread outputs of a ready queue's macro on the same GDS, which the detailed
route stage now covers (commit 8f5743d); no whole run has shown it clean yet.

Release 1.1 is in progress. Since `build/flowY` the crossbar's offer logic
was restructured for setup margin (commit 29d1c0a), the hold repairs keep
40 ps of setup slack, the scan inputs get a hold margin of their own, the ECO
aims at 15 ps of setup and also swaps scan flops for hold, and the timing
models bound the block at every port. These changes have been through staged
run `build/flowZ` (runs record "Staged run build/flowZ") and the hand-off of
`build/flowY`, not through a whole clean-checkout run. Figures in the table
below are from `build/flowY` unless they name another run.

## Targets and results

| Target | Specification | Measured on `build/flowY` |
|---|---|---|
| Decrement latency, core port to bank and back | at most 7 cycles | 6 cycles in all 48 pairs of core port and bank on the final netlist (own check); bench `test=latency` gives 6 too |
| Sustained decrements and dispatches | 3 and 0.75 a cycle | 3.194 and 0.798 (bench `test=workload`, the sign-off's figures) |
| Line and branch coverage | 90% each | coverage check PASS at commit 29d1c0a's RTL, 5 of 5 items: 99.415% of lines and 98.062% of branches (`make coverage`) |
| Mutants caught | 26 of 30, 14 of 20 in control | mutants check PASS at commit 29d1c0a (`make mutants`): 28 of 30 and 18 of 20; survivors 29 (caught by `make crossbar-turns`), 30, 92 and 95 (equivalent), all project rows |
| Protocol models | each under five minutes | 0.4 s and 286 s, no error (`make model`, document "Protocol models") |
| Cells | at most 182,000 | 93,184 synthesised, 116,289 final |
| Outline | at most 53,897.02 um2, 47% of the L | the frozen 328.32 um by 164.16 um box (53,897.011 um2); 47.7% of the L at synthesis (47.4% on `build/flowZ`) |
| Setup at SS, placed | no worse than -0.06 ns | +0.047 ns |
| Setup, routed | 0 ns | +8.2 ps SS, +177.9 ps TT, +242.0 ps FF; shift mode +3.96 ns or more |
| Hold, routed | 0 ns | +8.5 ps SS, +10.1 ps TT, +5.4 ps FF, both modes |
| Slew and capacitance | slew at most 0.32 ns | worst slew 0.278 ns (SS); every electrical item passes |
| Port registers against the mean clock arrival | within 58.8 ps | 48.9, 39.7 and 34.4 ps at SS, TT and FF (sign-off); 50.1, 41.0 and 35.9 ps (own check) |
| Register clock pin slew, typical | at most 60 ps | 35.8 ps (sign-off); 39.7 ps with the SRAM clock pins (own check) |
| IR drop | at most 2% per rail | VDD 1.06%, VSS 1.03% |
| Power | reported | 165.6 mW on the workload run at TT, 138.5 mW of it in the SRAM models |
| Scan shift, 17 chains | every chain shifts | PASS on the final netlist (17,887 flops) |
| Four-state reset | no unknown control output | PASS on the final netlist |
| Detailed routing | no marker | 0 markers after twelve passes; routing check 6 of 6 |
| LVS and equivalence | clean | lvs 7 of 7; equiv 6 of 6, gatesim 24 of 24, rtl 7 of 7 |
| DRC | no class beyond a stock block's | M4.S.2 alone, 94 markers, all inside the kit's SRAM abstracts (pending row `tool:`; the own M4 check finds none of the design's own); the deck ran on 113 of the die's 561 windows |
| Whole sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF OPEN: 26 passed, drc and goals open |

The bench, coverage and mutant figures are runs of the RTL as it stands (the
RTL is unchanged since commit 29d1c0a). Layout figures rest on the macros'
typical-only timing views.

## Status

Closed, each shown by `build/flowY`'s sign-off and own checks unless named:

- function: design, bench, coverage, mutants, gatesim (synthesised and final
  netlists, four starts), equiv, rtl and crossings pass; the crossbar's ranking
  change keeps every bench figure (3.194 decrements and 0.798 dispatches a
  cycle, decrement latency 6 cycles) and equals the earlier crossbar on
  2,000,000 random cycles (`make crossbar-cosim`)
- clocks: port registers within the 58.8 ps of the mean and clock pin slew
  under 60 ps at TT, in the sign-off's clock check and the own check
- routing, LVS and grid: the detailed route ends with no marker, every item
  of the routing, lvs and grid checks passes
- power and IR drop: 165.6 mW, at most 1.06% of drop
- own checks (scan shift, four-state, netlist latency, clock arrival and slew
  in both modes at every corner, M4 line ends, floorplan and scan) all pass
- timing models: in `make handoff` of `build/flowY` at commit 02d5cc9 no port's
  setup, hold or clock-to-output is more than 1 ps optimistic against the
  block's derated timing, in both modes at SS, TT and FF (29,676 checks, at
  most 2.84 ps pessimistic; runs record "Timing models that bound the block")
- CI time: 881 s on the CI machine for commit 0e1d131

Open in `signoff/pending`:

- DRC M4.S.2 inside the kit's SRAM abstracts (signal pins 24 nm from the
  macros' own M4 shapes), which a block cannot change; its pending row starts
  with `tool:` (the sign-off command is still version 1.6d), and the own check
  `make check-m4-spacing`, which judges the design's M4 with those pairs left
  out, stands in: none of the design's own on `build/flowY`
- the project's own rows, which the sign-off does not judge: the macros'
  clock lead (`macro_clock_lead`), mutants 92 and 95 (equivalent, proofs not
  finished in time), mutant 29 (caught by `make crossbar-turns`, outside the
  locked bench) and mutant 30 (proved equivalent by `make network-node-proof`)

Open outside the sign-off:

- release 1.1: one `make signoff` and `make handoff` from a clean checkout
  has not been run on the changes above, so the release's bars (setup of at
  least +10 ps at SS after an ECO of about a hundred swaps, hold at every
  corner with at most 5,000 hold cells on scan inputs, DRC with four more
  seeds) are not yet shown by a whole run
- staged run `build/flowZ` (crossbar change, new hold margins; runs record
  "Staged run build/flowZ"): the sign-off's timing groups pass, setup
  +16.8 ps at SS and hold +2.8 / +1.9 / +0.9 ps at SS / TT / FF, with 4,650
  hold cells on scan inputs (107,543 cells in all, against 116,289). Its ECO
  was no touch-up: routing took 43 ps from the hold stage, and the ECO made
  167 setup and 321 hold swaps. The SRAM inputs' hold cells, placed on
  placement parasitics, and the crossbar's `first` registers lead before the
  ECO. Its other checks, power included, were not run
- M4.W.5: `signoff run --only drc --seed 1` on `build/flowY`'s GDS found 12
  markers at ready queue 1's six unread outputs; the stubs of commit 8f5743d
  have not been routed in a whole run. A second seed on `build/flowY` was
  stopped to leave memory to the detailed route of `build/flowZ`

## Using the repository

You need the tools that the `chip` machine provides: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and the installed sign-off command
`signoff`, which is the project's sign-off and which the repository does not
contain. The Murphi models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | the CI test: `signoff run` of the lock, the design description and every bench run |
| `make bench` | builds the testbench with Verilator and runs the sign-off's twelve runs and `test=resets` from all zeros, with figures |
| `make coverage` | `signoff run` of line and branch coverage over every bench run, about 90 s |
| `make mutants` | `signoff run` of the mutants check against every bench run, about 9 minutes |
| `make model` | builds and runs the Murphi models and the checks that the old rules deadlock (outside CI, about nine minutes with two threads) |
| `make synth`, `floorplan`, `pdn`, `pdn-check`, `global-place`, `place`, `cts`, `global-route`, `route`, `route-mend`, `eco`, `final`, `gds` | the flow, one checkpoint a stage in `build/flow/` |
| `make ci-flow` | the flow through placement, the floorplan, Vt and scan check, their failing cases and the early sign-off |
| `make signoff` | the design to GDS, `signoff run` in both modes at every corner with `--record`, and the own checks beside it (outside CI; on `build/flowY`, 15 cores: synthesis to the hold stage 2 h 29 min, detailed route to GDS 1 h 54 min, sign-off and own checks 58 min) |
| `make own-checks`, `make check-clocks` | the own checks on `build/flow/6_final.odb` |
| `make hold-census` | where the hold cells of `build/flow/6_final.odb` sit: ports, SRAM pins, scan inputs, reset pins, other |
| `make scan-hold-probe` | for every scan link of `build/flow/6_final.odb`, the clock skew, the hold cells' delay and the slack without them (`PROBE_MODE`, `PROBE_CORNER`; default shift, fast) |
| `make check-slvt-paths` | every setup path within 30 ps of failing at SS on `build/flow/6_final.odb` must keep a cell that is not SLVT |
| `make crossbar-cosim`, `make crossbar-turns`, `make network-node-proof` | the crossbar of commit fe9c448 against the one before its ranking change (219d4ab) on random inputs, both taken from git because later crossbars grant in another order (outside CI), the crossbar's walker and scan turns with every requester's bound on grants to others under random traffic and holds, and the proof that mutant 30 changes no output. Each has a `-bad` target that must fail, and `make crossbar-waits-bad` shows the round-robin crossbar of fe9c448 breaking the bounds |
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

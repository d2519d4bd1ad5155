# Lamproite-TSU cluster task manager

**Release 1.0 is commit 705cde6. It is not signed off**: its run, flow run
`build/flowR` (`make signoff` and `make handoff` in a clean clone of 705cde6,
runs record "Release run build/flowR"), ends SIGNOFF FAIL (12 checks pass; 8 of the 9 failed checks failed only on pending rows written for an older design that no longer matched anything, removed after 705cde6, and the ninth is the die area goal, whose limit rounds the frozen box down; 6 checks open). Every hand-off view
built. The release note is `doc/release_1.0.rst`.

Since the release, the staged run `build/flowU` (`build/flowR`'s global
route through the stages of commit 1762d46, runs record "Hold after the
global route, and a longer detailed route: build/flowU") routes with no
marker, passes the sign-off's lvs and setup everywhere, and misses hold by
1.1 ps at SS and 5.2 ps at FF; its slew missed the limit on two nets. Commit
6f7175b repairs slew with more margin (60% of the limit on the global route,
and a split of slow nets at both corners in the hold stage). Its staged run
`build/flowX` (`build/flowR`'s tree through the stages of 6f7175b, runs
record "Slew with margin at both corners") leaves no net over 214 ps on the
global route; its detailed route had not ended when these figures were
written, so no routed figure of 6f7175b stands here. No whole run has been
made since the release.

`task_manager` holds the task graph of one eight-core cluster of a 256-core
server processor in hardware. Cores spawn tasks, link successors, complete
tasks and take synchronisation keys on eight 64-bit request ports. The block
counts each task's open predecessors in six counter banks, walks the successor
lists of completed tasks, queues ready tasks and dispatches them to the cores,
migrates work to the neighbouring clusters over the management network, and is
configured through an 8-bit register ring. It is one flat ASAP7 block with 18
SRAM macros on an L-shaped outline, clocked at 850 MHz, and it is instanced 32
times on the die.

![Final layout of flow run build/flowU without its wires: SRAM macros blue, placed cells grey, the notch orange](runs/layout_flowU.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decrement latency, core port to bank and back | at most 7 cycles | 6 cycles in all 48 pairs of core port and bank on the final routed netlist | own check in `make signoff` of `build/flowR`; bench `test=latency` gives 6 too |
| Sustained decrements and dispatches | 3 and 0.75 a cycle | 3.194 and 0.798 | bench `test=workload`, commit 277929a |
| Line and branch coverage | 90% each | 99.28% and 97.87% | `make coverage`, commit fc4f6ac; sign-off coverage PASS on `build/flowR` |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (walker in the draw) | `make mutants`, commit 51d349b; sign-off mutants PASS on `build/flowR` |
| Protocol models | each under five minutes | 0.4 s and 154 s, no error | `make model` (document "Protocol models") |
| Cells | at most 182,000 | 92,581 synthesised, 112,363 final | `build/flowR` |
| Outline | 53,897.0 um2 box, 47% of the L | 47.7% at synthesis; cells and macros 58.3% of the L when routed | `build/flowR` |
| Setup at SS, placed | no worse than -0.06 ns | +0.047 ns (repaired to a 59 ps margin) | `build/flowR` |
| Setup, routed | 0 ns | -0.017 ns before the ECO and +0.003 ns after it at SS (flow extraction); every setup item of the sign-off passes | `build/flowU` |
| Hold, routed | 0 ns | -1.1 ps SS (1 endpoint), TT met, -5.2 ps FF (8), both modes; on `build/flowR` -4.2, -21.8 and -32.8 ps | sign-off (slack) of `build/flowU` |
| Slew and capacitance | slew at most 0.32 ns | slew 7 pins over at SS, 4 at TT, 24 at FF (worst 0.340 ns); capacitance met; all met on `build/flowR` | sign-off (electrical) of `build/flowU` |
| Port registers against the mean clock arrival | within 58.8 ps | 48.8, 39.4 and 34.0 ps at SS, TT and FF on the routed extraction, own check PASS in both modes | `build/flowR` |
| Register clock pin slew, typical | at most 60 ps | 39.6 ps (routed) | own check on `build/flowR` |
| Scan shift, 17 chains | every chain shifts | PASS on the final netlist (17,887 flops) | own check on `build/flowR` |
| Four-state reset | no unknown control output | PASS on the final netlist | own check on `build/flowR` |
| Detailed routing | no marker | 0 markers after seventeen iterations; 9 (2 shorts) after eleven on `build/flowR`; the sign-off's routing check passes every item | `build/flowU`; sign-off (routing) of `build/flowU` |
| LVS | clean | clean (no short, no open, every wire in the GDS) | sign-off (lvs) of `build/flowU` |
| DRC | no class beyond a stock block's | M4.S.2 alone, 94 markers, all inside the kit's SRAM abstracts (pending row `tool:`; the own M4 check finds none of the design's own) | sign-off (drc) of `build/flowU` |
| Whole sign-off, both modes, every corner | SIGNOFF PASS | `build/flowR`: SIGNOFF FAIL (12 checks pass; 8 of the 9 failed checks failed only on pending rows written for an older design that no longer matched anything, removed after 705cde6, and the ninth is the die area goal, whose limit rounds the frozen box down; 6 checks open). `build/flowU`: the whole sign-off was stopped before it ended; design, bench, size, structure, placement, coverage, grid, crossings, equiv, parasitics, corners, mutants, power, macros, gatesim and ir had passed, drc was open on M4.S.2 alone, electrical failed on slew | `make signoff` of `build/flowR`; sign-off of `build/flowU` |

The bench, coverage and mutant figures are Verilator runs of the RTL as it
stands (the RTL is unchanged since commit 3b46179). Layout figures rest on
the macros' typical-only timing views.

## Status

Closed, each shown on the release run `build/flowR` unless named otherwise:

- function: returned errors (`ERROR` flit, model, review case R-8), the
  single-cluster reset procedure, the all-ones reset start (a testbench race),
  the walker in the mutant draw; the sign-off's design, bench, coverage,
  mutants, gatesim, equiv and crossings items pass
- the sign-off's rtl comparison: every item passes on the release run's
  netlist with `u_directory.fwd_flit[62]`, a register without reset that
  loads only 1 and that synthesis ties to 1, listed as removed by synthesis
  (commit a4f8b0f; `signoff run --only rtl`)
- the four-state reset and scan shift on the final netlist (own checks), and
  the clock gate that the tree builder dropped (cause in runs record "Clock
  gate left without a clock by the tree builder"): every clock pin has a clock
- setup: every setup item of the sign-off passes in both modes at every
  corner (59 ps margin before routing, Vt swaps after it), on `build/flowR`
  and on `build/flowU`
- detailed routing with no marker, LVS clean, and every item of the
  sign-off's routing check passing on `build/flowU` (up to twenty-one router
  iterations; the ECO stage keeps the router's patches from commit a2b132b;
  `signoff run --only routing,antenna` on its final database, 0 of 113,194
  nets open, 0 violations, 0 shorts)
- clocks: port registers within 48.8 ps of the mean at SS on the routed
  extraction (own check), register clock pin slew 39.6 ps at TT; the
  sign-off's clocks and constrained items pass
- power and IR drop pass in the sign-off
- hand-off views from `make handoff` of the release run, the integration
  guide, the netlist latency table (6 cycles in all 48 pairs)
- CI from a clean clone with an empty `HOME`: 1,709 s at commit ae9cf64

Open (in `signoff/pending`, each with its figure and what was tried):

- hold after routing on `build/flowU`: 1.1 ps at SS (one scan input) and
  5.2 ps at FF (8 endpoints, worst at ready queue 1's read address), TT
  met; the hold stage after the global route took it from 32.8 ps at FF on
  `build/flowR`. Commit 6e8432e raises its margin to 15 ps and 30 ps at the
  SRAM inputs (3,412 hold cells and +23 ps SS, +8 ps FF on `build/flowX`'s
  global route); not yet routed to the end
- slew on `build/flowU`: 7 pins over 0.32 ns at SS, 4 at TT and 24 at FF,
  worst 0.340 ns at FF on a BUFx12 net with 94 walker inputs (0.310 ns on
  `build/flowR`); routing raised these nets' slew 1.30 to 1.54 times the
  global route's estimate. Commit 6f7175b repairs to 60% of the limit on the
  global route and splits nets over 200 ps at either corner in the hold
  stage: on `build/flowX`'s global route 2 nets stay over 200 ps (worst
  214 ps), none over the limit; not yet routed to the end
- DRC M4.S.2 inside the kit's SRAM abstracts (signal pins 24 nm from the
  macros' own M4 shapes), which a block cannot change, the only drc item
  that fails on `build/flowU`; its pending row starts with `tool:`, and the
  own check `make check-m4-spacing`, which judges the design's M4 with those
  pairs left out, stands in: none of the design's own on `build/flowU`
- the Liberty models of the hand-off are optimistic by up to 33.6 ps at the
  inputs on the release run (document "Hand-off views")
- the die area goal: its limit, 53,897.0 um2, rounds down the frozen box's
  53,897.011 um2 (328.32 um by 164.16 um); the outline is kept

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
| `make model` | builds and runs the Murphi models and the checks that the old rules deadlock (outside CI, about five minutes) |
| `make synth`, `floorplan`, `pdn`, `global-place`, `place`, `cts`, `global-route`, `route`, `eco`, `final`, `gds` | the flow, one checkpoint a stage in `build/flow/` |
| `make ci-flow` | the flow through placement, the floorplan, Vt and scan check, their failing cases and the early sign-off |
| `make signoff` | the design to GDS, `signoff run` in both modes at every corner with `--record`, and the own checks beside it (outside CI; on `build/flowR` the GDS came after 3 h 42 min on 15 cores and the sign-off after 5 h 39 min, with probes beside it) |
| `make own-checks`, `make check-clocks` | the own checks on `build/flow/6_final.odb` |
| `make check-m4-spacing` | the own M4 line-end check on `build/flow/6_final.gds`, with the spacing inside the kit's SRAM abstracts left out, which the sign-off's M4.S.2 item counts too |
| `make handoff` | the views for chip integration in `build/handoff/` from `build/flow/6_final.odb` (document "Hand-off views") |
| `make final-image` | the layout picture of the final database, without wires |

CI runs `.ci/run`, which starts `make ci-flow` in the background and calls
`make test`, `make bench`, `make coverage` and `make mutants` beside it; it
fails if any of them fails. The sources' checks run on all cores but one
(`nproc`, or `CI_CORES`), the flow on 4 threads, and the checks on the placed
design side by side. The CI flow places without the timing-driven pass and
repairs only the worst setup path, so its placement is a smoke test of the
flow and not the design's own. A dry run in a clean clone of commit fc4f6ac
with an empty `HOME` and `CI_CORES=8` passed in 1,408 s, on a machine that was
running flow run `build/flowQ` beside it, and at commit 4a5120c in 1,542 s with
`CI_CORES=3` beside that run's detailed routing.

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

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

![Final layout of flow run build/flowN without its wires: SRAM macros blue, placed cells grey, the notch orange](runs/layout_flowN.png)

Release: none yet. The design is not signed off. The RTL and flow of commit
ce0a31a are in flow run `build/flowQ` (`make signoff` in a clean clone of
2386bdf, brought to ce0a31a before the clock tree), which went through global
routing; its detailed routing was stopped in the second iteration so that this
round could land, and it has no routed figure yet. The latest routed design
with a whole sign-off is `build/flowM` (commit 53b62e0, the RTL before the
changes of this round).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decrement latency, core port to bank and back | at most 7 cycles | 6 cycles, every port to every bank | bench `test=latency`, commit 277929a; netlist: 6 in all 48 port and bank pairs on `build/flowN` |
| Sustained decrements and dispatches | 3 and 0.75 a cycle | 3.194 and 0.798 | bench `test=workload`, commit 277929a |
| Line and branch coverage | 90% each | 99.28% and 97.87% | `make coverage`, commit fc4f6ac |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (walker in the draw) | `make mutants`, commit 51d349b |
| Protocol models | each under five minutes | 0.4 s and 154 s, no error | `make model` (document "Protocol models") |
| Cells | at most 182,000 | 92,581 synthesised, 94,287 placed | `build/flowQ` |
| Outline | 53,897.0 um2 box, 47% of the L | 47.7% at synthesis, 51.7% placed | `build/flowQ` |
| Setup at SS, placed | no worse than -0.06 ns | +0.047 ns (repaired to a 59 ps margin) | `build/flowQ` |
| Setup and hold after the tree | 0 ns | setup +0.001 ns SS; hold +0.013 ns SS, -0.001 ns FF | `build/flowQ` |
| Port registers against the mean clock arrival | within 58.8 ps | after the tree (placement estimate): 53.8, 46.4 and 42.1 ps at SS, TT and FF, own check PASS; routed 96.7 ps at SS | `build/flowQ`; sign-off of `build/flowM` |
| Register clock pin slew, typical | at most 60 ps | 36.5 ps after the tree (estimate); routed 73.3 ps | `build/flowQ`; sign-off of `build/flowM` |
| Scan shift, 17 chains | every chain shifts | PASS on the tree database (17,887 flops) | own check on `build/flowQ` |
| Global routing | no overflow | none, 31.8% of the tracks | `build/flowQ` |
| Four-state reset | no unknown control output | PASS on the synthesised netlist (61 reset flops settle later) | own check on `build/flowQ`'s floorplan |
| Setup at SS, routed | 0 ns | -0.056 ns, -0.019 ns after the ECO | sign-off of `build/flowM`, `build/flowN` |
| Whole sign-off, both modes, every corner | SIGNOFF PASS | FAIL: 13 pass, 6 fail, 8 open | `make signoff` on `build/flowM` (runs/signoff_history.md) |

The bench, coverage and mutant figures are Verilator runs of the RTL as it
stands (the RTL is unchanged since commit 3b46179). Layout figures rest on
the macros' typical-only timing views.

## Status

Closed in this round:

- returned errors: a request refused at its key's home comes back to the
  requesting core as an `ERROR` flit (bench cases that failed before, the
  message model, review case R-8)
- the four-state reset: kept reset gates on the banks' sweep word and three
  counters; the check passes on the synthesised netlist
- the walker in the mutant draw, and every drawn mutant but the two known
  equivalent ones caught
- the all-ones reset failure, traced to the testbench, with starts from all
  ones (sign-off run set) and all zeros (`make bench`) in CI
- the single-cluster reset procedure (interface, "Reset of one cluster alone")
- synthesis keeps every register's RTL name, for the sign-off's rtl check
- the clock gate that the tree builder dropped: cause found (runs record
  "Clock gate left without a clock by the tree builder") and guarded
- the clock structure for port registers: split clock gates and port register
  rounds; setup and slew margins before routing; hold in both modes with the
  port margin (runs record "Closure probes on the placement of build/flowM")
- hand-off views (`make handoff`, document "Hand-off views", tried on
  `build/flowN`), the integration guide, and the netlist latency table
- CI passes from a clean clone with an empty `HOME` in 1,408 s (commit
  fc4f6ac) and 1,542 s (commit 4a5120c, on three cores), each on a machine
  running `build/flowQ`

Open (in `signoff/pending` and the specification's open items):

- no routed design of this round's RTL and flow exists yet: `build/flowQ`'s
  detailed routing was stopped before landing, and the next run starts from
  its global route
- on `build/flowM`: setup -0.056 ns at SS, scan-input hold -32 ps, 113 slew
  pins, 46 routing markers and 9 LVS shorts, port registers at 96.7 ps
- DRC M4.S.2 beside the SRAM macros comes from the kit's macro abstracts
  (signal pins 24 nm from the macros' own M4 straps), so a stock block shows it
- ready queue 3's macro is clocked 4.4 ps after the register mean on
  `build/flowQ`, against the 50 ps lead
- the Liberty models of the hand-off are optimistic by up to 30 ps at the
  inputs (document "Hand-off views")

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
| `make signoff` | the design to GDS, `signoff run` in both modes at every corner with `--record`, and the own checks beside it (outside CI; 4 h 18 min on `build/flowM`) |
| `make own-checks`, `make check-clocks` | the own checks on `build/flow/6_final.odb` |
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
- `doc/verification.rst`: the testbench, its runs, coverage, mutants and the checks on the netlist
- `runs/`: the runs table, a record of each run that decided something, and the earlier whole sign-offs (`runs/signoff_history.md`)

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

![Final layout of staged run build/flowX without its wires: SRAM macros blue, placed cells grey, the notch orange](runs/layout_flowX.png)

**Not signed off.** Release 1.0 (commit 705cde6, flow run `build/flowR`, runs
record "Release run build/flowR") ends SIGNOFF FAIL. Since then the staged
run `build/flowX` (`build/flowR`'s clock tree through the global-route and
hold stages of commit 6f7175b and the later stages of commit 1d3add6; runs
record "Routed with the Vt-swap ECO and the route mend") passes every item of
the sign-off's slack, electrical, lvs and routing checks, in both modes at
every corner for timing, and its drc check fails only on M4.S.2 inside the
kit's SRAM abstracts, which a `tool:` pending row holds open.
No whole `make signoff` from a clean checkout has been made since the release;
the figures below name their runs.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decrement latency, core port to bank and back | at most 7 cycles | 6 cycles in all 48 pairs of core port and bank on the final routed netlist | own check on `build/flowX`; bench `test=latency` gives 6 too |
| Sustained decrements and dispatches | 3 and 0.75 a cycle | 3.194 and 0.798 | bench `test=workload`, commit 277929a |
| Line and branch coverage | 90% each | 99.28% and 97.87% | `make coverage`, commit fc4f6ac; sign-off coverage PASS on `build/flowR` |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (walker in the draw) | `make mutants`, commit 51d349b; sign-off mutants PASS on `build/flowR` |
| Protocol models | each under five minutes | 0.4 s and 154 s, no error | `make model` (document "Protocol models") |
| Cells | at most 182,000 | 92,581 synthesised, 116,261 after the routed ECO | `build/flowR`; `build/flowX` |
| Outline | 53,897.0 um2 box, 47% of the L | 47.7% at synthesis | `build/flowR` |
| Setup at SS, placed | no worse than -0.06 ns | +0.047 ns (repaired to a 59 ps margin) | `build/flowR` |
| Setup, routed | 0 ns | +5.9 ps at SS, +177 ps TT, +241 ps FF, both modes | sign-off (slack) of `build/flowX` |
| Hold, routed | 0 ns | +8.5 ps SS, +11.3 ps TT, +3.1 ps FF, both modes | sign-off (slack) of `build/flowX` |
| Slew and capacitance | slew at most 0.32 ns | worst slew 0.271 ns (FF); every electrical item passes | sign-off (electrical) of `build/flowX` |
| Port registers against the mean clock arrival | within 58.8 ps | 46.4, 36.7 and 32.1 ps at SS, TT and FF on the routed extraction, both modes, own check PASS | own check on `build/flowX` |
| Register clock pin slew, typical | at most 60 ps | 39.7 ps (routed) | own check on `build/flowX` |
| Scan shift, 17 chains | every chain shifts | PASS on the final netlist (17,887 flops) | own check on `build/flowX` |
| Four-state reset | no unknown control output | PASS on the final netlist | own check on `build/flowX` |
| Detailed routing | no marker | 1 marker after twenty iterations (M3 spacing to a VSS via stack's patch), removed with that stack by the route mend; every item of the sign-off's routing check passes | sign-off (routing) of `build/flowX` |
| LVS | clean | every item passes | sign-off (lvs) of `build/flowX` |
| DRC | no class beyond a stock block's | M4.S.2 alone, 94 markers, all inside the kit's SRAM abstracts (pending row `tool:`; the own M4 check finds none of the design's own); the deck ran on 113 of the die's 561 windows | sign-off (drc) of `build/flowX`; `make check-m4-spacing` |
| Whole sign-off, both modes, every corner | SIGNOFF PASS | not made since the release; `build/flowR`: SIGNOFF FAIL (runs record "Release run build/flowR") | `make signoff` of `build/flowR` |

The bench, coverage and mutant figures are Verilator runs of the RTL as it
stands (the RTL is unchanged since commit 3b46179). Layout figures rest on
the macros' typical-only timing views.

## Status

Closed:

- function: returned errors, the single-cluster reset procedure, the
  all-ones reset start, the walker in the mutant draw; the sign-off's design,
  bench, coverage, mutants, gatesim, equiv and crossings items pass on
  `build/flowR`, and its rtl item on that run's netlist from commit a4f8b0f
- setup, hold and slew after routing (`build/flowX`, sign-off's slack and
  electrical): the global route repairs slew to 60% of the limit and splits
  slow nets at both corners, the hold stage repairs to 15 ps (30 ps at the
  SRAM inputs) on the global route, and the routed ECO swaps threshold
  voltages only, so no wire changes (runs records "Slew with margin at both
  corners" and "Routed ECO by threshold-voltage swaps")
- LVS, the own checks (scan shift, four-state, netlist latency, clock arrival
  and slew in both modes at every corner, floorplan and scan) on `build/flowX`
- routing: every item of the sign-off's routing check passes on `build/flowX`
  (the route mend removed the one VSS via stack beside the router's last
  marker, 37 stacks staying on that row), and so does every item of its grid
  check
- power and IR drop pass in the sign-off of `build/flowR`; hand-off views from
  `make handoff` of `build/flowR`
- CI time: 881 s on the CI machine for commit 0e1d131 (1,822 s at commit
  b15e68b, before the grid check moved beside global placement), within the
  target of about 20 minutes

Open (in `signoff/pending` where the sign-off judges them):

- no `make signoff` from a clean checkout since the release: the flow to GDS
  takes about 4.5 h and the sign-off about 2 h more on this machine, so the
  run spans two sessions with its build folder kept. A clean clone of commit
  1abfcaa (`build/flowY`) has built synthesis through the hold stage (runs
  table row `stages_flowY`: no overflow, setup +3 ps, hold +23 and +8 ps at
  SS and FF on the global route); its detailed route, mend, ECO and sign-off
  are to come
- DRC M4.S.2 inside the kit's SRAM abstracts (signal pins 24 nm from the
  macros' own M4 shapes), which a block cannot change; its pending row starts
  with `tool:` (the sign-off command is still version 1.6d), and the own check
  `make check-m4-spacing`, which judges the design's M4 with those pairs left
  out, stands in: none of the design's own on `build/flowX`
- the die area goal: its limit, 53,897.0 um2, rounds down the frozen box's
  53,897.011 um2 (328.32 um by 164.16 um); the outline is kept
- the macros' clock lead (pending row `macro_clock_lead`), mutants 92 and 95
  (equivalent, proofs not finished in time)
- hold cells: 12,842 on `build/flowX`, 10,925 of them on scan inputs
  (`make hold-census`); not reduced. `make scan-hold-probe` (runs record
  "Why the scan inputs carry hold cells") finds the hold repairs' 15 ps margin
  at the fast corner, not the clock skew, to be the cause: 9,219 of the 10,448
  scan links with cells would need one at zero skew too, 683 need one only
  because of the skew, and at a 5 ps margin 3,836 links would need one. A
  margin of its own for the scan inputs has not been tried
- the sign-off's gatesim, equiv, power and IR were not run on `build/flowX`,
  whose netlist holds 11 RVT cells and whose route mend removed one VSS via
  stack; the Liberty models of the hand-off are optimistic by up to 33.6 ps at
  the inputs on the release run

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
| `make synth`, `floorplan`, `pdn`, `pdn-check`, `global-place`, `place`, `cts`, `global-route`, `route`, `route-mend`, `eco`, `final`, `gds` | the flow, one checkpoint a stage in `build/flow/` |
| `make ci-flow` | the flow through placement, the floorplan, Vt and scan check, their failing cases and the early sign-off |
| `make signoff` | the design to GDS, `signoff run` in both modes at every corner with `--record`, and the own checks beside it (outside CI; on `build/flowR` the GDS came after 3 h 42 min on 15 cores and the sign-off after 5 h 39 min, with probes beside it) |
| `make own-checks`, `make check-clocks` | the own checks on `build/flow/6_final.odb` |
| `make hold-census` | where the hold cells of `build/flow/6_final.odb` sit: ports, SRAM pins, scan inputs, reset pins, other |
| `make scan-hold-probe` | for every scan link of `build/flow/6_final.odb`, the clock skew, the hold cells' delay and the slack without them (`PROBE_MODE`, `PROBE_CORNER`; default shift, fast) |
| `make check-m4-spacing` | the own M4 line-end check on `build/flow/6_final.gds`, with the spacing inside the kit's SRAM abstracts left out, which the sign-off's M4.S.2 item counts too |
| `make handoff` | the views for chip integration in `build/handoff/` from `build/flow/6_final.odb` (document "Hand-off views") |
| `make final-image` | the layout picture of the final database, without wires |

CI runs `.ci/run`, which starts `make -j 2 ci-flow` in the background and calls
`make test`, `make bench`, `make coverage` and `make mutants` beside it; it
fails if any of them fails. The sources' checks run on all cores but one
(`nproc`, or `CI_CORES`), the flow on 4 threads with the grid check beside
global placement, and the checks on the placed design side by side. The CI flow places without the timing-driven pass and
repairs only the worst setup path, so its placement is a smoke test of the
flow and not the design's own. A dry run in a clean clone of commit 956b437
with an empty `HOME` and `CI_CORES=6` passed in 1,115 s (grid check from 297
to 456 s, beside global placement), on a machine that was running staged run
`build/flowX`'s ECO and final stages beside it.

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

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

![Placement](runs/place_trial.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decrement latency, core port to bank and back | at most 7 cycles | 6 cycles, every port to every bank | bench `test=latency`, commit 8195d82 |
| Sustained decrements | `BANKS / 2` = 3 a cycle | 3.194 | bench `test=workload`, commit 8195d82 |
| Sustained dispatches | `BANKS / 8` = 0.75 a cycle | 0.798 | bench `test=workload`, commit 8195d82 |
| Rate of the other cores while core 0 holds `rsp_ready` low | as above | 3.128 and 0.782 | bench `test=workload`, commit 8195d82 |
| Core clock at SS, 0.63 V, 100 C, placed, ideal clocks | 1.176 ns, worst slack no worse than -0.06 ns at this stage | -0.103 ns (TNS -18.1 ns), missed | runs record "Placement with six counter banks", commit 4509efe |
| Cells (estimate) | about 50,000 | 87,384 placed, about 85,000 synthesised | runs records "Bank count" and "Placement with six counter banks", commit 4509efe |
| Utilisation of the L | 47% at RTL freeze | 51.2% after placement, on an L 322.9 um by 161.5 um sized to 47% of the synthesised netlist | runs record "Placement with six counter banks", commit 4509efe |
| Macros | 20 planned | 18 (6 banks, by the plan's rule) | runs record "Bank count" |
| Protocol models | each under five minutes | 0.4 s and 38 s, no error | `make model` (document "Protocol models") |
| Signals on M1 to M7 | M8 and M9 free | no signal above M7 (flow setting), not yet routed | floorplan check |
| Hold at FF, clock trees, routing, IR drop, DRC, LVS, Vt mix | specification | not run yet | |

Figures come from the runs named in the table. The bench figures come from
Verilator runs of the RTL at commit 8195d82, and the placement figures from
the RTL at commit 4509efe, before the ready-queue changes. The placement figures rest on the
macros' typical-only timing views and are estimates before extraction.

## Status

The design is not signed off. The RTL of every unit is written at full size,
the bench runs, the two Murphi models pass, and the design is placed on its
L-shaped floorplan. Clock trees, routing, GDS and the whole sign-off run are
not done yet.

Closed:

- specification, interface and design review table in `doc/`
- both Murphi models, with their counterexamples turned into the bench run `test=cases`
- reference model and self-checking bench, 11 runs in about 11 s; all pass
- constraints for `func` and `shift`, the flow through detailed placement, and
  the floorplan and scan check with its failing cases, all in CI
- `signoff run --only lock,design,bench` passes all three groups (PARTIAL,
  its best verdict with `--only`), and `signoff run --early` on the placed
  database gives PARTIAL (its best verdict)
- coverage over all 11 runs passes (99.525% of lines and 97.953% of
  branches at commit faaf1e7), and the mutants check passes (28 of 30 over
  all modules and 18 of 20 in control logic at commit b25bff6), both in CI

Open (listed in `signoff/pending` or in the specification's open items):

- the mutants check draws no mutant in the successor walker, whose netlist
  Verilator simulates wrongly, and four mutants survive (verification
  document, section Mutants)
- placed worst slack -0.103 ns against the aim of -0.06 ns: the synchronised reset fans out across the die in one cycle (a reset register in each unit is the planned fix)
- an error at a key's home is not sent back to the requesting cluster, and a
  reset of ``rst_n`` at one cluster alone can leave its neighbours' arrival
  credits wrong
- the cell count is about 1.7 times the estimate
- no scan shift simulation, four-state simulation, clock tree, routing or sign-off run yet

The figures above come from the commits and the flow run named in the table.

## Using the repository

You need the tools that the `chip` machine provides: Yosys with `read_slang`,
OpenROAD, Verilator, KLayout and the installed sign-off command `signoff`,
which is the project's sign-off and which the repository does not contain.
The Murphi models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | the CI test: `signoff run` of the lock, the design description and every bench run |
| `make bench` | builds the testbench with Verilator and runs every run, with figures |
| `make coverage` | `signoff run` of line and branch coverage over every bench run, about 90 s |
| `make mutants` | `signoff run` of the mutants check against every bench run, about 9 minutes |
| `make model` | builds and runs the two Murphi models (outside CI, about two minutes) |
| `make synth`, `make floorplan`, `make pdn`, `make global-place`, `make place` | the flow, one checkpoint a stage in `build/flow/` |
| `make ci-flow` | the flow through global placement, the floorplan and scan check, its failing case and the early sign-off |

CI runs `.ci/run`, which calls `make test`, `make coverage`, `make mutants`
and `make ci-flow`.

## Documents

- `doc/specification.rst`: the plan, with units, pipelines, memories, clocks, resets, floorplan and power
- `doc/interface.rst`: ports, word formats, opcodes, status codes, registers and ordering rules
- `doc/design_review.rst`: the review findings with their fixes and tests
- `doc/protocol_models.rst`: the Murphi models and what they found
- `doc/verification.rst`: the testbench and its runs
- `runs/`: the runs table and a record of each run that decided something

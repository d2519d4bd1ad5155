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

![Placement of commit faaf1e7 (flow run build/flowC): macros black, cells grey, the notch orange](runs/place_faaf1e7.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decrement latency, core port to bank and back | at most 7 cycles | 6 cycles, every port to every bank | bench `test=latency`, commit c50f64b |
| Sustained decrements | `BANKS / 2` = 3 a cycle | 3.194 | bench `test=workload`, commit c50f64b |
| Sustained dispatches | `BANKS / 8` = 0.75 a cycle | 0.798 | bench `test=workload`, commit c50f64b |
| Rate of the other cores while core 0 holds `rsp_ready` low | as above | 3.128 and 0.782 | bench `test=workload`, commit c50f64b |
| Line and branch coverage | 90% each | 99.5% and 98.0% | `make coverage`, commit faaf1e7 RTL (runs at b3fc65f) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (walker kept out, see Open) | `make mutants`, commit b25bff6 |
| Core clock at SS, 0.63 V, 100 C, placed, ideal clocks | worst slack no worse than -0.06 ns | -0.075 ns (TNS -9.9 ns), missed | runs record "Placement with a reset copy for each unit", commit faaf1e7 |
| Core clock after the tree, SS | 0 ns | setup -0.108 ns, hold -0.090 ns (FF -0.077 ns) | runs record "First clock trees", flow run `build/flowC` |
| Port registers against the mean clock arrival | within 59 ps | 111 ps on the first tree, 60 ps on the second | runs record "First clock trees" |
| Register clock pin slew, typical | at most 60 ps | 106 ps on the first tree, 44 ps on the second | runs record "First clock trees" |
| Cells (estimate) | about 50,000 | 93,176 placed; 108,472 after the tree and hold repair (4,386 clock and 10,196 hold buffers) | runs record "Placement with a reset copy for each unit" |
| Utilisation of the L | 47% at RTL freeze | 52.9% placed; the netlist of faaf1e7 fills the 161.46 um L to 48.6% at synthesis | same record |
| Macros | 20 planned | 18 (6 banks, by the plan's rule) | runs record "Bank count" |
| Protocol models | each under five minutes | 0.5 s and 171 s, no error | `make model` (document "Protocol models") |
| Scan shift through all 17 chains, netlist latency | every chain shifts, 7 cycles | pass, 6 cycles, on the tree database of faaf1e7 with its hold buffers | `make own-checks CHECK_DB=build/flowC/5_cts.odb` (document "Verification", section "Checks on the netlist") |
| Four-state reset (DR-6) | no control output unknown | fails, see Open | same |
| Netlist size, structure and clock crossings | at most 150,000 cells; nothing unlisted | pass, 90,722 synthesised cells | `signoff run --only size,structure,crossings` on the tree database of `build/flowC` |
| Routing, GDS, IR drop, DRC, LVS, whole sign-off | specification | global routing started, with overflow; nothing after it has run | runs record "First global route" |

Figures come from the runs named in the table. The bench, coverage and mutant
figures come from Verilator runs of the RTL, which has not changed since
commit faaf1e7. The placement and tree figures come from the flow run of that
RTL and rest on the macros' typical-only timing views, with wires estimated
from placement.

## Status

The design is not signed off. The RTL of every unit is written at full size,
the bench passes all 11 runs, coverage and mutants pass their bars, the two
Murphi models pass, and the design is placed and has its clock trees. Routing,
the GDS and the whole sign-off run are not finished.

Closed:

- specification, interface and design review table in `doc/`, with the cases
  R-1 to R-7 of a second reading of the plan
- both Murphi models, with their counterexamples turned into the bench run `test=cases`
- reference model and self-checking bench, 11 runs in about 8 s; all pass
- ready tasks that find the queues full are flagged in their record and queued
  later by a record scan, migrated tasks need an arrival credit at the
  neighbour, and grants owed to other clusters wait in the directory entry,
  so receiving never waits for sending
- constraints for `func` and `shift`, the flow through placement and the
  floorplan, Vt and scan check with their failing cases, coverage and mutants,
  all in CI
- the flow stages for the clock trees (SRAM clocks hung about 50 ps early),
  setup and hold repair, global and detailed routing, fill and stream-out, and
  `make signoff`
- own checks: scan shift, four-state reset and latency on the netlist, clock
  arrival and slew at every mode and corner, each with a failing case

Open (listed in `signoff/pending` or in the specification's open items):

- placed worst slack -0.075 ns at faaf1e7 against -0.06 ns: the key
  directory's SRAM write data, and after the tree the directory's stage into
  the crossbar's clock gates
- the first clock tree misses the port register limit (111 ps) and the clock
  slew limit (106 ps), and 10,196 hold buffers leave misses of up to 90 ps;
  the second tree's settings are committed for the next run
- global routing of the first full netlist was stopped after 19 extra
  iterations with overflow left, so detailed routing, the GDS and the whole
  sign-off have not run (runs record "First global route")
- the four-state check fails: synthesis turned the reset of the banks' sweep
  word into logic that is 0 only in two-valued simulation
- the mutants check keeps the walker out, because Verilator simulates the
  netlist of one part-select wrongly (a `tool:` row), and four mutants survive
- an error at a key's home is not sent back to the requesting cluster, and a
  reset of ``rst_n`` at one cluster alone can leave its neighbours' arrival
  credits wrong
- the cell count is about 1.9 times the estimate
- the RTL is not frozen, and the outline is not yet derived from a frozen netlist

## Using the repository

You need the tools that the `chip` machine provides: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and the installed sign-off command
`signoff`, which is the project's sign-off and which the repository does not
contain. The Murphi models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | the CI test: `signoff run` of the lock, the design description and every bench run |
| `make bench` | builds the testbench with Verilator and runs every run, with figures |
| `make coverage` | `signoff run` of line and branch coverage over every bench run, about 90 s |
| `make mutants` | `signoff run` of the mutants check against every bench run, about 9 minutes |
| `make model` | builds and runs the two Murphi models (outside CI, about five minutes) |
| `make synth`, `floorplan`, `pdn`, `global-place`, `place`, `cts`, `global-route`, `route`, `final`, `gds` | the flow, one checkpoint a stage in `build/flow/` |
| `make ci-flow` | the flow through placement, the floorplan, Vt and scan check, their failing cases and the early sign-off |
| `make signoff` | the design to GDS, `signoff run` in both modes at every corner with `--record`, and the own checks (outside CI) |
| `make own-checks`, `make check-clocks` | the own checks on `build/flow/6_final.odb` |

CI runs `.ci/run`, which calls `make test` and `make coverage`, then `make
mutants` beside `make ci-flow`.

## Documents

- `doc/specification.rst`: the plan, with units, pipelines, memories, clocks, resets, floorplan and power
- `doc/interface.rst`: ports, word formats, opcodes, status codes, registers and ordering rules
- `doc/design_review.rst`: the review findings with their fixes and tests
- `doc/protocol_models.rst`: the Murphi models and what they found
- `doc/verification.rst`: the testbench, its runs, coverage, mutants and the checks on the netlist
- `runs/`: the runs table and a record of each run that decided something

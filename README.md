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

![Routed layout of the fourth design, built by make signoff from a clean checkout (flow run build/flowM): M2 blue drawn over the other layers, the notch orange](runs/route_flowM.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decrement latency, core port to bank and back | at most 7 cycles | 6 cycles, every port to every bank | bench `test=latency`, commit 53b62e0 |
| Sustained decrements | `BANKS / 2` = 3 a cycle | 3.194 | bench `test=workload`, commit 53b62e0 |
| Sustained dispatches | `BANKS / 8` = 0.75 a cycle | 0.798 | bench `test=workload`, commit 53b62e0 |
| Rate of the other cores while core 0 holds `rsp_ready` low | as above | 3.128 and 0.782 | bench `test=workload`, commit c50f64b |
| Line and branch coverage | 90% each | 99.5% and 98.2% | `make coverage`, commit 53b62e0 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (walker kept out, see Open) | `make mutants`, commit 53b62e0 |
| Core clock at SS, 0.63 V, 100 C, placed, ideal clocks | worst slack no worse than -0.06 ns | -0.003 ns (TNS -0.011 ns) with a buffer at every port; +0.001 ns without them | flow run `build/flowM` (commit 53b62e0); `build/flowK` (800684f) |
| Core clock after the tree, SS | 0 ns | setup -0.003 ns (TNS -0.020 ns); hold +0.020 ns at SS and +0.009 ns at FF | flow run `build/flowM` |
| Hold repair | few cells | 3,795 hold cells and 2 HB4xp67 on scan inputs (2,458 on `build/flowK`) | flow run `build/flowM` |
| Port registers against the mean clock arrival | within 58.8 ps | routed, sign-off: 96.7 ps at SS (630 of 4,124 over), 67.0 ps at TT (20 over); own check 105.1 ps SS, 72.3 ps TT, 54.5 ps FF; mode shift within 500 ps | `make signoff` on `build/flowM`; early port registers get clock buffers from commit f8899b1 (probe: 92.5 to 36.7 ps early) |
| Register clock pin slew, typical | at most 60 ps | 73.3 ps, 6 of 17,553 pins over (sign-off) | `make signoff` on `build/flowM` |
| Cells (estimate) | about 50,000 | 91,767 placed | flow run `build/flowM` |
| Utilisation of the L | 47% at RTL freeze | 47.1% at synthesis on the derived outline (328.32 um by 164.16 um, 53,897.0 um2 box); 50.8% placed | runs record "RTL freeze and the derived outline", flow run `build/flowM` |
| Macros | 20 planned | 18 (6 banks, by the plan's rule) | runs record "Bank count" |
| Protocol models | each under five minutes | 0.5 s and 171 s, no error | `make model` (document "Protocol models") |
| Scan shift through all 17 chains | every chain shifts | FAIL: ten flops of chains 9, 10 and 12 on no clock (a clock gate that the tree builder left unconnected) | `make signoff` on `build/flowM` |
| Netlist latency | 7 cycles | 6 cycles | `make signoff` on `build/flowM` |
| Four-state reset (DR-6) | no control output unknown | FAIL: 2,619 unknown control outputs in the first 260 cycles | `make signoff` on `build/flowM` |
| Global routing | no overflow | none, 30.3% of the tracks used | flow run `build/flowM` |
| Detailed routing | no violation | 45 violations after six iterations (12 on `build/flowK`) | flow run `build/flowM` |
| Core clock, routed, sign-off's extraction | 0 ns | setup -0.056 ns at SS (247 endpoints); after the ECO -0.019 ns (24 endpoints); hold -0.032 ns SS, -0.007 ns FF (scan inputs) | `make signoff` on `build/flowM`; `signoff run --only slack,electrical` on `build/flowN` (ECO of commit 68ece72) |
| Static IR drop | 2% of the supply | not measured on `build/flowM` (its activity run fails); 1.06% and 1.03% on `build/flowK` | sign-off, sections below |
| Whole sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF FAIL: 13 checks pass, 6 fail, 8 open (section "Whole sign-off of the fourth routed design") | `make signoff` on `build/flowM` |

Figures come from the runs named in the table. Flow run `build/flowM` is
`make signoff FLOW_THREADS=12 THREADS=8` in a fresh clone of commit 53b62e0
with an empty `HOME` and an empty `build/`; `build/flowN` is its routed
database taken through the ECO stage of commit 68ece72 (runs record "Fourth
routed design"). The bench, coverage and mutant figures come from Verilator
runs of the RTL of commit 53b62e0, which is the RTL as it stands. The layout
figures rest on the macros' typical-only timing views.

## Status

The design is not signed off. Closed in this round: the reset synchroniser's
first stage feeds only its second stage, with a rank of one copy for each unit
behind it; a buffer at every data port; an ECO stage that swaps cells on
failing setup paths to SLVT on the routed design without rerouting; clock
buffers for early port registers; a guard on the tree; CI's flow beside its
other checks; and `make signoff`, run end to end from a clean checkout for the
first time (flow run `build/flowM`, 3 hours to GDS, then the sign-off command
and the own checks).

That run's own scan shift check found a fault in the layout: the tree builder
left the clock pin of one clock gate (`u_walker.cell_31889`) unconnected, so
ten registers of core port 6 and the walker have no clock. The sign-off run
fails on it in structure, crossings, equivalence, constraints, gate-level
simulation, power and IR. The flow now puts such a pin back on the tree and
stops if one stays open (commit 0662ff3); the routed designs `build/flowM` and
`build/flowN` keep the fault, and the run that carries the fix (`build/flowP`,
commit 0662ff3, from `build/flowM`'s placement) was in detailed routing when
these figures were written: after the tree it timed at -0.003 ns setup and
+0.004 ns hold at SS, -0.001 ns hold at FF, and its global route had no
overflow (runs record "Fourth routed design").

Apart from that fault, `build/flowM` is the best routed design so far: hold
met after the tree, no global-route overflow, 45 routing violations, setup
-0.056 ns at SS by the sign-off's extraction, and -0.019 ns after the ECO.

Closed:

- specification, interface and design review table in `doc/`, with the cases
  R-1 to R-7 of a second reading of the plan
- both Murphi models, with their counterexamples turned into the bench run `test=cases`
- reference model and self-checking bench, 11 runs in about 8 s; all pass
- constraints for `func` and `shift`, the flow through placement and the
  floorplan, Vt and scan check with their failing cases, coverage and mutants,
  all in CI; a clean-clone CI run with an empty `HOME` took 1,463 s with the
  flow beside the other checks (commit 4831dd8), and passed again at commit
  030bb27 in 2,215 s on a machine that was running two more flows, and at
  commit 058f99d in 1,963 s on 10 cores (`CI_CORES=10`) of a machine at a
  mean load of 14
- RTL freeze at faaf1e7 with one change since, for a sign-off report: the
  reset synchroniser (commit 53b62e0, runs record "RTL freeze and the derived
  outline"); the outline 328.32 um by 164.16 um, a box of 53,897.0 um2, which
  the synthesised netlist fills to 47.1%
- the flow stages to GDS, with an ECO stage after detailed routing, and
  `make signoff`, run end to end from a clean checkout (`build/flowM`)
- own checks: scan shift, four-state reset and latency on the netlist, clock
  arrival and slew at every mode and corner, each with a failing case
- the whole sign-off on a routed design, both modes, every corner, with its
  figures recorded in `runs/signoff.csv` (`build/flowM`)
- placed setup within the target: -0.003 ns at SS on `build/flowM`
- global routing without overflow; hold met after the tree (`build/flowM`)
- the sign-off's crossings check: the reset synchroniser and its rank pass
  (one item fails, on the ten unclocked registers)

Open (listed in `signoff/pending` or in the specification's open items):

- the clock gate left without a clock by the tree builder on `build/flowM`
  and `build/flowN`, fixed in the flow from commit 0662ff3 but not yet in a
  routed design
- setup at SS: -0.056 ns on `build/flowM`, -0.019 ns after the ECO
  (`build/flowN`, 24 endpoints, crossbar queue 3's `kind` into queue 2's
  `offer`), the arbitration loop that the frozen RTL keeps in one cycle
- hold: scan inputs miss by up to 32 ps at SS and 7 ps at FF (`scan_in[14]`
  and `scan_in[3]` into their first flops), and removal of `ring_rst_n` in
  shift mode by 21 ps
- routing: 45 violations left by the detailed router; LVS finds 9 shorts
- electrical: 113 pins over the 0.32 ns slew limit at SS, worst 0.411 ns in the
  walker; the ECO repairs no slew
- clocks: port registers up to 96.7 ps from the mean at SS (early ones get
  buffers from commit f8899b1; late ones sit behind clock gates whose leaves
  carry long-wire buffers), and 6 register clock pins over 60 ps of slew
- `test=resets` fails when every flop starts at one, on the synthesised
  netlist and on the RTL of commit 53b62e0 alike (after `rst_n` alone in
  mid-traffic a task is dispatched to core 3 while not ready), and passes with
  the earlier two-stage reset synchroniser: the release rank's later release
  exposes it; cause not traced, and the bench's run set has only the random
  start of that run
- the four-state check fails on the reset of the banks' sweep counter (a kept
  reset gate in synthesis did not clear it; runs record "Probes on the third
  routed design")
- the mutants check keeps the walker out, because Verilator simulates the
  netlist of one part-select wrongly (a `tool:` row, tried again this round),
  and four mutants survive
- an error at a key's home is not sent back to the requesting cluster, and a
  reset of ``rst_n`` at one cluster alone can leave its neighbours' arrival
  credits wrong
- the cell count is about 1.8 times the estimate (91,767 placed)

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
| `make synth`, `floorplan`, `pdn`, `global-place`, `place`, `cts`, `global-route`, `route`, `eco`, `final`, `gds` | the flow, one checkpoint a stage in `build/flow/` |
| `make ci-flow` | the flow through placement, the floorplan, Vt and scan check, their failing cases and the early sign-off |
| `make signoff` | the design to GDS, `signoff run` in both modes at every corner with `--record`, and the own checks beside it (outside CI; 4 h 18 min on `build/flowM`) |
| `make own-checks`, `make check-clocks` | the own checks on `build/flow/6_final.odb` |

CI runs `.ci/run`, which starts `make ci-flow` in the background and calls
`make test`, `make coverage` and `make mutants` beside it; it fails if any of
the four fails. The sources' checks run on all cores but one (`nproc`, or
`CI_CORES`), the flow on 4 threads, and the checks on the placed design side
by side. Detailed placement is the longest step, because its setup repair
after the placement without the timing-driven pass took 857 s in the run at
commit 058f99d.

## Documents

- `doc/specification.rst`: the plan, with units, pipelines, memories, clocks, resets, floorplan and power
- `doc/interface.rst`: ports, word formats, opcodes, status codes, registers and ordering rules
- `doc/design_review.rst`: the review findings with their fixes and tests
- `doc/protocol_models.rst`: the Murphi models and what they found
- `doc/integration.rst`: outline, pins, notch, clocks, resets, power, scan and timing views for the chip that places the 32 instances
- `doc/verification.rst`: the testbench, its runs, coverage, mutants and the checks on the netlist
- `runs/`: the runs table and a record of each run that decided something

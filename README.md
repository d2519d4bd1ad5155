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

## Whole sign-off of the fourth routed design

`make signoff FLOW_THREADS=12 THREADS=8` in a fresh clone of commit 53b62e0,
with an empty `HOME` and an empty `build/` (flow run `build/flowM`): the
design to GDS in 3 hours, then `signoff run signoff/task_manager.toml -j 8
--record --out build/signoff/full` in both modes at every corner beside the
own checks; 4 hours 18 minutes in all, exit status 2. Verdict: SIGNOFF FAIL,
13 checks passed, 6 failed, 8 open (on the pending list of that commit). The
figures it recorded are in `runs/signoff.csv`. Results as the run printed
them:

| Check | Result |
|---|---|
| design, bench, size, placement, grid | PASS: 14, 15, 2, 4 and 7 items |
| coverage, parasitics, corners, macros, exceptions, sdc, mutants, goals | PASS: 5, 3, 11, 15, 3, 21, 3 and 3 items |
| structure | FAIL: 6 of 7 items (one undriven pin, `u_walker.cell_31889.CLK`) |
| equiv | FAIL: 5 of 6 items (the clocks of 10 of 17,563 registers differ from the synthesised netlist) |
| constrained | FAIL: 14 of 19 items (10 register clock pins with no clock, 30 unconstrained endpoints) |
| gatesim | FAIL: 15 of 22 items (six runs on the final netlist; `test=resets` on the synthesised netlist when every flop starts at one, which the RTL of 53b62e0 fails too) |
| power, ir | ERROR: the activity run, `test=workload` on the final netlist, fails |
| crossings | open: 5 of 7 items (10 registers with no clock; 20 crossings from `rst_n` to the release rank, which the configuration names from commit 2853c6f, after which a crossings run on the same design lists none) |
| slack | open: 35 of 45 items (setup -0.0556 ns at SS, 247 of 37,141 endpoints; hold -0.032 ns SS, -0.016 ns TT, -0.007 ns FF at scan inputs; removal of `ring_rst_n` in shift mode -0.021 ns) |
| clocks | open: 12 of 16 items (port registers 96.7 ps from the mean at SS and 67.0 ps at TT; 6 register clock pins over 60 ps of slew at TT, worst 73.3 ps) |
| electrical | open: 7 of 13 items (113 pins over the 0.32 ns slew limit at SS, worst 0.411 ns; every port has its buffer) |
| routing | open: 4 of 16 items (46 markers, 43 of them at x 150 to 170 um, y 80 to 100 um) |
| lvs | open: 6 of 7 items (9 shorts) |
| drc | open: 3 of 4 items (94 markers of M4.S.2 in 113 of 561 windows) |
| rtl | open: 2 of 6 items (24 of 603 outputs and 1,533 register next states differ; pairing not traced) |
| lock, frozen, rebuilt, antenna, levels, faults, record | N/A |

The structure, equivalence, constraint, gate-level, power and IR failures,
and one item each of crossings, clocks and rtl, come from one fault: the tree
builder left the clock pin of clock gate `u_walker.cell_31889` unconnected,
which the own scan shift check found first (see Status).

Own checks in the same run: scan shift FAIL (the trace finds ten flops of
chains 9, 10 and 12 on no clock); four-state FAIL (2,619 unknown control
outputs in the first 260 cycles); netlist latency PASS (6 cycles against 7);
clock check FAIL in mode func at slow (105.1 ps) and typical (72.3 ps), PASS
at fast (54.5 ps) and in mode shift. The floorplan and scan check on the
final database failed on the same ten flops, and also on the keep-out (99.3%
at the inside corner) and the bank channels (80%), because it counted the fill
cells there; from commit a45ef4d it leaves fill and decap out of
those densities, and on the same database it then reads 32.4% at the inside
corner and 36.6 to 37.9% in the channels, passes them, and still fails the
scan chains.

ECO on the same routed design (`build/flowN`, commit 68ece72, then
`signoff run --only slack,electrical`): 1,764 cells swapped to SLVT, setup
-0.0188 ns at SS (24 endpoints, 0.23 ns in all), hold and slew as before.

## Sign-off run of the first routed design

`signoff run signoff/task_manager.toml -j 8 --record --out build/signoff/full2`
on flow run `build/flowE5d` (the frozen RTL, routed with violations left),
started at commit c21410a, both modes at every corner, 80 minutes. Verdict:
SIGNOFF FAIL. The figures it recorded are in `runs/signoff.csv`. Results as
the run printed them:

| Check | Result |
|---|---|
| lock, design, bench | PASS: 2, 14 and 15 items |
| size, structure, placement | PASS: 2, 7 and 4 items |
| coverage, grid, crossings, equiv | PASS: 5, 7, 7 and 6 items |
| macros, power, parasitics, corners, gatesim, mutants | PASS: 15, 4, 3, 11, 22 and 3 items |
| exceptions, constrained, sdc, goals | PASS: 3, 19, 21 and 3 items |
| lvs | open: 6 of 7 items passed (290 shorts) |
| electrical | open: 0 of 13 items passed (5,836 pins over the slew limit, 71 drivers over capacitance) |
| slack | open: 30 of 45 items passed (setup -0.763 ns at SS, hold -0.051 ns) |
| ir | open: 1 of 2 items passed (VSS 2.37% against 2%) |
| drc | open: 3 of 18 items passed |
| rtl | open: 3 of 6 items passed (466 outputs and 15,455 register next states differ; 948 RTL registers unpaired) |
| routing | FAIL: 4 of 41 items passed (39,971 router violations, 10,473 shorts) |
| clocks | FAIL: 12 of 16 items passed (port registers 107 ps from the mean at SS, 240 clock pins over 60 ps of slew at TT) |
| antenna, frozen, rebuilt, levels, faults, record | N/A |

"Open" marks a failure that `signoff/pending` lists; routing and clocks were
added to that list after the run, so the run's verdict counts them as failed.

Own checks on the same database: scan shift PASS (17 chains); four-state FAIL
(2,628 unknown control outputs after reset, X-pessimism in the sweep word's
reset); netlist latency PASS (worst decrement 6 cycles against 7); clock arrival
FAIL in mode func at slow (a port register 113.4 ps from the mean) and
typical (77.4 ps), PASS at fast (57.1 ps), and FAIL in mode shift, where
OpenSTA stops the clock at every clock gate whose test enable is held at 1
(listed in `signoff/pending`).

## Sign-off of the third routed design

`signoff run signoff/task_manager.toml -j 10 --only
size,equiv,structure,crossings,placement,macros,grid,power,ir,lvs,corners,parasitics,slack,clocks,electrical,routing
--out build/signoff/flowK_layout` on flow run `build/flowK`, started at commit
bded458 with `build/flow` pointing at it. The lines below are as the run printed
them; the run took 43 minutes and ended SIGNOFF FAIL (crossings, and ir on
its stale pending row, failed; the rest that failed is on the pending list).
It reported 160.9 mW of power.

| Check | Result |
|---|---|
| size, structure, placement, grid, equiv | PASS: 2, 7, 4, 7 and 6 items |
| macros, parasitics, corners, power | PASS: 15, 3, 11 and 4 items |
| crossings | FAIL: 6 of 7 items passed (the reset synchroniser's first stage feeds the 20 second-stage copies that synthesis now keeps) |
| lvs | open: 6 of 7 items passed (one short, net12825 to net14094) |
| electrical | open: 10 of 13 items passed (28 pins over the slew limit at SS in both modes, worst 0.355 ns against 0.32 ns; 80 ports meet logic with no buffer) |
| ir | 2 of 3 items passed: VDD drops 1.06% (7.4 mV) and VSS 1.03% (7.2 mV), both at bank 4's macro, against 2%; the third item failed only because the pending list still held an IR row, which this commit removes |
| routing | open: 4 of 12 items passed (the router's 12 markers: end-of-line keep-out, end-of-line spacing and metal spacing on M2 to M4, and the one M3 short, at three places) |
| clocks | open: 14 of 16 items passed (port registers 91.9 ps from the mean at SS and 62.8 ps at TT against 58.8 ps, `g_port[6].u_port.in_valid`; the clock slew items pass) |
| slack | open: 34 of 45 items passed (setup -0.076 ns at SS, 441 of 37,170 endpoints; output setup -0.019 ns; hold -0.027 ns at SS, -0.019 ns at TT, -0.034 ns at FF; removal of `ring_rst_n` in shift mode -0.040 ns) |

Own checks on the same final database: the clock check (`scripts/check_clocks.tcl`,
the flow's own extraction) fails in mode func at slow (port register
`g_port[6].u_port.in_valid` 100.0 ps from the mean, against 58.8 ps) and
typical (67.8 ps) and passes at fast (50.5 ps); mode shift passes at every
corner. `make own-checks CHECK_DB=build/flowK/6_final.odb`: scan shift PASS
(17 chains, 17,539 flops), netlist latency PASS (worst decrement 6 cycles
against 7), four-state FAIL (2,628 unknown control outputs in the first 259
cycles after reset; 65 flops with a synchronous reset unknown as `rst_n`
rises).

## Sign-off of the second routed design

`signoff run signoff/task_manager.toml -j 12 --only
structure,placement,grid,macros,lvs,parasitics,corners,electrical,slack,ir,clocks,routing
--out build/signoff/flowH_layout` on flow run `build/flowH`, started at commit
4fb9165. The lines below are as the run printed them when this commit was made;
the checks not listed had not reported.

| Check | Result |
|---|---|
| placement, structure, grid, macros | PASS: 4, 7, 7 and 15 items |
| parasitics, corners | PASS: 3 and 11 items |
| lvs | open: 6 of 7 items passed (222 shorts) |
| electrical | open: 0 of 13 items passed (4,481 pins over the slew limit at SS, worst 0.879 ns; 16 to 17 drivers over capacitance) |
| slack | open: 32 of 45 items passed (setup -0.429 ns at SS, 3,325 of 37,144 endpoints; -0.179 ns at TT; -0.040 ns at FF; output setup -0.229 ns; hold -0.039 ns at SS, -0.037 ns at FF; removal of `rst_n` in shift mode -0.054 ns) |
| ir | open: 0 of 2 items passed (VDD 2.29%, VSS 2.26% against 2%, both at bank 1's macro) |

The worst setup path runs from `u_reset.stage2_n[0]`, the one reset
synchroniser flop that synthesis had left of 20 copies, to a clock gate enable
in the key directory. The pending rows name the first routed design's figures,
so the run marks these failures as open under them.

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
- `doc/verification.rst`: the testbench, its runs, coverage, mutants and the checks on the netlist
- `runs/`: the runs table and a record of each run that decided something

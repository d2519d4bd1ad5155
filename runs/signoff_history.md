# Sign-off runs of the earlier routed designs

Each section below was written when its run ended, with the figures of that run. The newest design's
figures are in the README.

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


## Release run build/flowR

`make signoff FLOW_THREADS=12 THREADS=8` in a fresh clone of commit 705cde6 (release 1.0), with an empty
`HOME` and an empty `build/`: SIGNOFF FAIL, 12 checks passed. Its groups, the causes of its failures and the
layout of the fixed ECO stage (`build/flowS`) are in runs record "Release run build/flowR"; the figures it
recorded are in `runs/signoff.csv`.

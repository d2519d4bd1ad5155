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

**Not signed off: SIGNOFF OPEN.** One `make signoff` from a clean checkout
(flow run `build/flowY`, commit 0e1d131, runs record "Clean-checkout run
build/flowY") ends `SIGNOFF OPEN task_manager (not signed off): 26 passed;
open: drc, goals`. Every check passes but those two, and each fails only on an
item of `signoff/pending`: DRC rule M4.S.2 inside the kit's SRAM abstracts
(a `tool:` row) and the die area goal, whose limit rounds the frozen outline's
area down. Every figure below is from that run unless it names another. The
commits after 0e1d131 change records, documents and the reasons in
`signoff/pending` (not its keys), and add an analysis probe with two make
targets; no stage script, constraint or sign-off configuration changed.

## Targets and results

| Target | Specification | Measured on `build/flowY` |
|---|---|---|
| Decrement latency, core port to bank and back | at most 7 cycles | 6 cycles in all 48 pairs of core port and bank on the final netlist (own check); bench `test=latency` gives 6 too |
| Sustained decrements and dispatches | 3 and 0.75 a cycle | 3.194 and 0.798 (bench `test=workload`, the sign-off's figures) |
| Line and branch coverage | 90% each | coverage check PASS, 5 of 5 items; 99.28% and 97.87% at commit fc4f6ac (`make coverage`) |
| Mutants caught | 26 of 30, 14 of 20 in control | mutants check PASS; survivors 92 and 95, both equivalent (project rows) |
| Protocol models | each under five minutes | 0.4 s and 154 s, no error (`make model`, document "Protocol models") |
| Cells | at most 182,000 | 93,184 synthesised, 116,289 final |
| Outline | 53,897.0 um2 box, 47% of the L | the frozen 328.32 um by 164.16 um box (53,897.011 um2, goal open); 47.7% of the L at synthesis |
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
RTL is unchanged since commit 3b46179). Layout figures rest on the macros'
typical-only timing views.

## Status

Closed, each shown by `build/flowY`'s sign-off and own checks unless named:

- function: returned errors, the single-cluster reset procedure, the
  all-ones reset start, the walker in the mutant draw; design, bench,
  coverage, mutants, gatesim (synthesised and final netlists, four starts),
  equiv, rtl and crossings pass
- setup, hold and slew after routing: the global route repairs slew to 60% of
  the limit and splits slow nets at both corners, the hold stage repairs to
  15 ps (30 ps at the SRAM inputs), and the routed ECO swaps threshold voltages
  only (72 cells to SLVT here), so no wire changes (runs records "Slew with
  margin at both corners" and "Routed ECO by threshold-voltage swaps")
- clocks: port registers within the 58.8 ps of the mean and clock pin slew
  under 60 ps at TT, in the sign-off's clock check and the own check
- routing, LVS and grid: the detailed route ends with no marker, every item
  of the routing, lvs and grid checks passes
- power and IR drop: 165.6 mW, at most 1.06% of drop
- own checks (scan shift, four-state, netlist latency, clock arrival and slew
  in both modes at every corner, M4 line ends, floorplan and scan) all pass
- CI time: 881 s on the CI machine for commit 0e1d131 (1,822 s at commit
  b15e68b, before the grid check moved beside global placement), within the
  target of about 20 minutes

Open (in `signoff/pending`):

- DRC M4.S.2 inside the kit's SRAM abstracts (signal pins 24 nm from the
  macros' own M4 shapes), which a block cannot change; its pending row starts
  with `tool:` (the sign-off command is still version 1.6d), and the own check
  `make check-m4-spacing`, which judges the design's M4 with those pairs left
  out, stands in: none of the design's own on `build/flowY`
- the die area goal: its limit, 53,897.0 um2, rounds down the frozen box's
  53,897.011 um2 (328.32 um by 164.16 um); the outline is kept
- the macros' clock lead (project row `macro_clock_lead`: the same leads as
  release run `build/flowR`; ready queue 3's macro is clocked 4.4 ps after
  the register mean and directory way 1 only 25.2 ps before it, against an
  intended lead of 50 ps), mutants 92 and 95 (equivalent, proofs not
  finished in time); these are the project's own rows, which the
  sign-off does not judge

Open outside the sign-off:

- hold cells: 12,842 on `build/flowY`, 10,925 of them on scan inputs
  (`make hold-census`); not reduced (runs record "Why the scan inputs carry
  hold cells"). `make scan-hold-probe` finds the hold repairs' 15 ps margin at
  the fast corner, not the clock skew, to be the cause: a scan flop's
  clock-to-output exceeds its scan input's hold time by about 12 ps at FF, so
  9,238 links would need a cell at zero skew too and 673 need one only
  because of the skew. The margin is what the estimate's error asks: routing
  takes up to 17 ps of hold from a scan link at FF (9.7 ps at the 99.9th
  percentile). Taking out the 657 cells whose links the probe estimated at
  15 ps or more without them left those links at 9.6 to 15.3 ps on the
  estimate, so they too serve the margin; nothing was adopted. Fewer cells
  need a better estimate before routing or a routed repair that can add delay

- the hand-off views: `make handoff` on `build/flowY` built every view, each
  timing model in a run of its own corner and mode; against the block, its
  Liberty models differ by up to 33.7 ps at the 120 sampled port checks, 90
  of them optimistic (33.6 ps on release run `build/flowR`), since the model
  carries no on-chip variation; the document "Hand-off views" gives the
  margins a chip must leave and still quotes `build/flowR`'s figures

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
| `make signoff` | the design to GDS, `signoff run` in both modes at every corner with `--record`, and the own checks beside it (outside CI; on `build/flowY`, 15 cores: synthesis to the hold stage 2 h 29 min, detailed route to GDS 1 h 54 min, sign-off and own checks 58 min) |
| `make own-checks`, `make check-clocks` | the own checks on `build/flow/6_final.odb` |
| `make hold-census` | where the hold cells of `build/flow/6_final.odb` sit: ports, SRAM pins, scan inputs, reset pins, other |
| `make scan-hold-probe` | for every scan link of `build/flow/6_final.odb`, the clock skew, the hold cells' delay and the slack without them (`PROBE_MODE`, `PROBE_CORNER`; default shift, fast) |
| `make check-slvt-paths` | every setup path within 30 ps of failing at SS on `build/flow/6_final.odb` must keep a cell that is not SLVT |
| `make crossbar-cosim`, `make crossbar-turns`, `make network-node-proof` | the ranked crossbar against the one before it on random inputs, the crossbar's walker and scan turns, and the proof that mutant 30 changes no output (each has a `-bad` target that must fail) |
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

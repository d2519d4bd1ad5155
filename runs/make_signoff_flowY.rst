Clean-checkout run build/flowY
==============================

Flow run ``build/flowY`` is one ``make signoff`` from a clean checkout, made in two parts because the whole
run is longer than a working session on this machine. A fresh clone of commit 1abfcaa, with an empty
``build/``, ran ``make build/flow/5_1_hold.odb FLOW_THREADS=12 GRT_ALLOW_OVERFLOW=1`` (synthesis through
the global-route hold stage, runs table row ``stages_flowY``). The clone was then brought to commit 0e1d131
by a fast-forward, whose changes touch none of the prerequisites of those stages (``make -n
build/flow/6_final.gds`` listed only the detailed route, the route mend, the extraction and ECO, the grid
check and the final stage), and ran ``make signoff FLOW_THREADS=12 THREADS=8`` with an empty ``HOME``
from 19:28:47 to 22:21:12. Nothing else ran in the clone; two probes read its final database beside the
sign-off (below). Every figure in this record is from that run's logs and reports unless it names another
run. The commits after 0e1d131 change only records, the README and the scan-link probe
(``flow/scan_hold_probe.tcl`` and its make targets), none of them an input of the flow or of the sign-off.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN task_manager (not signed off): 26 passed; open: drc, goals; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Every check of the sign-off passes but two, and each of those two fails only on an item under its pending
row:

.. code-block:: text

   PASS  lock, design, bench, size, structure, placement, grid, equiv, crossings, coverage, lvs,
         electrical, parasitics, slack, corners, macros, power, ir, gatesim, exceptions, constrained,
         clocks, sdc, mutants, routing, rtl
   OPEN  drc    3 of 4 items passed: rule/M4.S.2, 94 markers from (79.29, 123.42), inside the kit's SRAM
                abstracts (pending row starting 'tool:')
   OPEN  goals  3 of 4 items passed: die_area_um2 53897 (at most 53897), the frozen 328.32 um by
                164.16 um box (pending row: the limit misstates the requirements)
   N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults, record
   figures: setup_slack_ns=0.008234 hold_slack_ns=0.005426 power_mw=165.62 wire_length_um=1.1972e+06
            synth_cells=93184 cell_area_um2=18209 timed_endpoints=78731 exceptions=16

``runs/signoff.csv`` holds the figures that ``--record`` wrote in this run.

Timing and electrical, from the sign-off's report:

=======  ===============  ================  ===================  ================================
corner   setup, func      hold, both modes  worst slew           IR drop
=======  ===============  ================  ===================  ================================
SS       +8.2 ps          +8.5 ps           0.278 ns (0.32)      VDD 1.06%, VSS 1.03% (2%), at TT
TT       +177.9 ps        +10.1 ps          0.265 ns
FF       +242.0 ps        +5.4 ps           0.263 ns
=======  ===============  ================  ===================  ================================

The shift mode's setup slack is 3.96 ns to 4.38 ns (its output budgets at the 10 ns shift period); the
worst setup path at SS runs from ``u_walker.swept`` to a port's clock gate enable, the worst hold paths are
``scan_in[7]`` into its first flop (SS, TT) and ``u_dispatch.left_stolen`` into a port register's scan
input (FF). Power on the workload run at TT: 165.6 mW, of which 138.5 mW in the SRAM macros' models and
12.2 mW in the clock. The sign-off's clock check: port registers within 48.9, 39.7 and 34.4 ps of the
mean arrival at SS, TT and FF (limit 58.8), register clock pin slew 35.8 ps at TT (limit 60). Equivalence:
603 of 603 outputs, 17,911 registers and 2,052 macro inputs proved equal to the synthesised netlist.
Gatesim: all twelve bench runs pass on the synthesised and the final netlist from all four starts. rtl:
7 of 7 items, 223 of 57,847 compare points resting on 20,000 random cycles (the tool's note). The mutants
check passes with survivors 92 and 95 (project rows ``mutant_92`` and ``mutant_95``: equivalent mutants).

Stages
------

From the synthesis through the hold stage (clone of 1abfcaa):

.. code-block:: text

   flow: synthesised area 21433 um2, 47.7% of this L, filling an L of height 165.4 um to 47%
   flow: placed wns 0.047 ns, tns 0.000 ns, hold 0.030 ns
   flow: 94287 cells, 2.2% SLVT
   flow: after the tree at slow, setup wns 0.001 ns, hold wns 0.013 ns
   flow: after the tree at fast, setup wns 0.257 ns, hold wns -0.001 ns
   flow: global route overflow 0 gcell tracks in the congestion report
   flow: global route at slow, setup wns 0.015 ns
   flow: before hold repair at slow, hold wns -0.018 ns
   flow: before hold repair at fast, hold wns -0.031 ns
   global-route: overflow 0 after hold repair

Detailed routing took 1 h 35 min on twelve threads (peak 42.7 GB) and ended clean after its
twelfth pass:

.. code-block:: text

   violations after each pass: 62234 19382 17660 1647 369 159 100 55 52 23 8 8 0
   flow: route mend, 0 markers in build/flow/reports/drt_violations.rpt
   flow: route mend left 0 markers

So the route mend stage (commit 15eb286 and after) ran once and changed nothing. The routed ECO on the
flow's own extraction:

.. code-block:: text

   flow: eco before at slow, setup wns -0.013 ns, hold wns 0.006 ns
   flow: eco before at fast, setup wns 0.253 ns, hold wns 0.003 ns
   flow: eco round 1, 31 failing endpoints, 65 cells swapped to SLVT, setup wns 0.000 ns at slow
   flow: eco round 2, 8 failing endpoints, 7 cells swapped to SLVT, setup wns 0.008 ns at slow
   flow: eco swapped 0 slew drivers to SLVT
   flow: eco swapped 0 cells one step slower for hold, 0 undone for slew
   flow: eco 116289 cells, 3.8% SLVT, 0 RVT
   flow: final at slow, setup wns 0.008 ns, hold wns 0.006 ns
   flow: final at fast, setup wns 0.253 ns, hold wns 0.003 ns

The GDS was written at 21:22:57, 1 h 54 min after the detailed route began. The final design has no RVT
cell: on the flow's extraction no hold path came within the ECO's 2 ps margin (hold +6 ps at slow, +3 ps
at fast), so the hold swaps of commit bd0719a had nothing to do, and none of build/flowX's 11 RVT cells is
in this design.

Own checks on the final database
--------------------------------

``make signoff`` ran them beside the sign-off command; all passed:

.. code-block:: text

   scan-shift: PASS, 17 chains in 309 s
   four-state: PASS in 88 s
   netlist-latency: PASS, worst decrement 6 cycles against the bound of 7, in 272 s
   check-clocks: PASS in modes func and shift at slow, typical and fast
   check-clocks: clk func slow insertion mean 415.5 ps (335.3 to 482.5), port registers within 50.1 ps of the mean (limit 58.8)
   check-clocks: clk func typical insertion mean 307.4 ps (252.0 to 356.2), port registers within 41.0 ps of the mean (limit 58.8)
   check-clocks: clk func fast insertion mean 246.7 ps (203.0 to 286.2), port registers within 35.9 ps of the mean (limit 58.8)
   check-clocks: worst slew at a register clock pin 39.7 ps at g_bank[0].u_bank.u_records.u_macro/rclk  (typical)
   check-m4: M4.S.2 marker edges over all M4 1184, inside the macros 1184, left to the design 0
   check: 26618 um2 of cells and macros on 44914 um2 of L, 59.3%
   check: 4456 of 116289 cells are SLVT, 3.8%
   check: all floorplan and scan checks passed

Probes beside the sign-off, on the same final database: ``make hold-census`` (12,842 hold cells, 10,925 of
them on scan inputs in 10,459 chains, 840 at ports, 20 at SRAM pins, 1,057 on other data pins, none at
reset pins; the same counts as build/flowX, whose stages up to the hold stage ran the same scripts) and
the scan-link probe at FF in mode shift (runs record "Why the scan inputs carry hold cells"):

.. code-block:: text

   scan-hold: shift FF, 17762 register-to-register scan links, 125 scan inputs fed by a port or a latch
   scan-hold: skew capture minus launch: min -66.9, median 0.0, 95th percentile 16.1, max 63.0 ps
   scan-hold: margin 15.0 ps; links that meet it without hold cells: 7851 (789 hold cells on them)
   scan-hold: links that need hold cells only because of the skew: 673 (611 hold cells)
   scan-hold: links that need hold cells at zero skew too: 9238 (9508 hold cells)

What stays open
---------------

- drc: rule M4.S.2, the 94 markers inside the kit's SRAM abstracts, under the pending row whose reason
  starts with ``tool:``; the own M4 check finds none of the design's own.
- goals: the die area limit rounds down the frozen outline's area, under its pending row; the outline is
  kept as frozen.
- The project's own rows: ``macro_clock_lead`` (the tree stage logged the same leads as build/flowR: ready
  queue 3's macro 4.4 ps after the register mean, directory way 1 25.2 ps ahead, banks 0 and 2 35.2 and
  32.8 ps ahead, against 50 ps), ``mutant_92`` and ``mutant_95``.
- The hold cells on scan inputs are not reduced (see the probe above).
- The document "Hand-off views" still quotes release run build/flowR's figures.

Hand-off
--------

``make -j4 handoff HANDOFF_RUN=flowY`` in the same clone after the sign-off (22:25 to 22:36, rc 0) built
every view, each timing model in an OpenROAD run of its own corner and mode. From its notes:

.. code-block:: text

   Clock insertion delay from the pin to the mean register arrival, ps (budgets in the SDC include it):
     func  SS: clk 365.0, ring_clk 163.5
     func  TT: clk 273.1, ring_clk 121.7
     func  FF: clk 221.3, ring_clk 97.8
   Timing model against the block (timing_model_check.tsv): 120 port checks, largest
   difference 33.7 ps, 90 where the model is optimistic.

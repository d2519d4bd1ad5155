Routed with the Vt-swap ECO and the route mend: build/flowX
===========================================================

Staged run ``build/flowX`` takes release run ``build/flowR``'s database after the tree (``5_cts.odb``; the
scripts of every stage up to it are unchanged since commit 705cde6) through the global-route and hold
stages of commit 6f7175b (runs record "Slew with margin at both corners"), then, in the same clone, through
the detailed route, the route mend, the ECO, the final stage and the GDS (``make build/flow/6_final.gds
FLOW_THREADS=12``, the earlier stages' files marked up to date). The hold stage's database was made by the
stage of 6f7175b; commit b61ab27 changed only how strictly ``flow/slew_split.tcl`` reads its report, so it
was not run again. The stages after the detailed route ran twice: first with commit c4921f0 (the first
pass below), then with commit 1d3add6, whose route mend also removes the stack's minimum-area patch and
whose ECO (from commit 956b437) keeps a 5 ps setup margin (the final pass). It is not a run from a clean
checkout. Every figure below is from its logs and reports unless another run is named.

Detailed route
--------------

Twenty iterations in 2 h 30 min on 12 threads, peak 42.8 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7, 8
     - 9 to 18
     - 19, 20
   * - Markers at its end
     - 51,169
     - 17,742
     - 16,393
     - 1,666
     - 436
     - 128
     - 53
     - 42
     - 2
     - 1
   * - Minutes
     - 42.8
     - 39.0
     - 28.4
     - 14.7
     - 3.6
     - 2.3
     - 1.4
     - 2.2, 1.8
     - 0.1 to 6.5
     - 0.9, 0.1

The marker left:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:net11114 net:VSS
   	bbox = (125.6250, 56.1430) - (125.6400, 56.1770) on Layer M3

The VSS shapes there belong to the via stack that joins the M2 rail at y 56.16 um to the M5 stripe at
x 125.52 to 125.64 um (``VIA23_1_3_36_36``, ``VIA34_1_2_58_52``, ``VIA45_1_2_58_58``, whose ``VIA34`` M3
enclosure ends at x 125.626 um) and to the M3 minimum-area patch that the grid generator gave it (see
below).

Route mend
----------

The first form of the mend stage (commit 15eb286) destroyed ``net11114``'s wires and ran the router
again. On the routed database the router stopped in its pin access with DRT-1231 at
``g_bank[3].u_bank.hand_entry[66]$_SDFFE_PP0P_/SE``, a scan-enable pin of a net that had not been touched
(``net19583``); with that net's wires destroyed as well (commit e8ad00c, the run started by hand with
that net listed), it stopped again at ``u_crossbar.g_queue[7].g_slots.payload[77]$_SDFFE_PP0P_/SE``
(``net19682``). The two runs took 11 and 21 minutes and up to 40 GB before stopping, and nothing showed how
many more pins would follow, so the marker is mended at the supply side (commit c4921f0):

.. code-block:: text

   flow: route mend, 1 markers in build/flow/reports/drt_violations.rpt
   flow: route mend, Metal Spacing on M3 between net11114 and VSS: removed the supply via stack at 125.580 56.160 um (VIA45_1_2_58_58, VIA34_1_2_58_52, VIA23_1_3_36_36), 37 stacks of that kind left on the row
   flow: route mend left 0 markers

The rail keeps its other stacks one stripe pitch (5.4 um) away on each side. The stage does not run the
router again after removing a stack, so "0 markers" is the stage's own count. On the first pass the
sign-off's routing check, which reads the wires back from the layout, still found the marker:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 2304 s
           fail rules/Metal_Spacing/M3: 1 in build/signoff/drcX/routing/violations.txt: VSS and net11114 at 125.632 56.160 um

The final DEF showed why: the grid generator gives each stack an M3 minimum-area patch
(``NEW M3 34 + SHAPE DRCFILL ( 125535 56160 ) ( 125625 56160 )``), a shape of its own beside the vias, and
the patch had stayed. From commit 1d3add6 the stage removes the stack's M3 and M4 patches with its vias:

.. code-block:: text

   flow: route mend, Metal Spacing on M3 between net11114 and VSS: removed the supply via stack at 125.580 56.160 um (VIA45_1_2_58_58, VIA34_1_2_58_52, VIA23_1_3_36_36, M3 DRCFILL), 37 stacks of that kind left on the row

Routed ECO
----------

Final pass (ECO of commit 956b437, 5 ps setup margin):

.. code-block:: text

   flow: eco before at slow, setup wns -0.013 ns, hold wns 0.009 ns
   flow: eco before at fast, setup wns 0.250 ns, hold wns 0.000 ns
   flow: eco round 5, 2 failing endpoints, 2 cells swapped to SLVT, setup wns 0.006 ns at slow
   flow: eco swapped 67 cells to SLVT
   flow: eco swapped 0 slew drivers to SLVT
   flow: eco hold round 1, 5 endpoints under 2 ps, 11 of 11 candidates swapped one step slower, hold wns 0.009 ns slow, 0.002 ns fast
   flow: eco hold, 0 endpoints under 0 ps left
   flow: eco after at slow, setup wns 0.006 ns, hold wns 0.009 ns
   flow: eco after at fast, setup wns 0.250 ns, hold wns 0.002 ns
   flow: eco 116261 cells, 3.8% SLVT, 11 RVT

The first pass (ECO of c4921f0, no setup margin) swapped 45 cells to SLVT and ended at setup 0.000 ns at the
slow corner, hold the same. No net came over 300 ps on the routed extraction in either pass, so the slew
margins of 6f7175b held through routing, and the hold stage's margins left five endpoints within 2 ps,
which eleven swaps to a slower flavour mended.

Hold cells
----------

``make hold-census`` (commit 20a7e6e) on the hold stage's database: 12,842 hold cells, 10,925 of them in
10,459 chains on scan inputs (the shift paths, whose data leave one register's output for the next
register's scan input directly, so the clock skew between neighbours on a chain is all that hold sees),
840 at ports, 20 at SRAM pins and 1,057 on other data pins; none at reset pins. The chains are stitched by
location before the tree; ordering each chain by clock leaf after the tree is the change that would attack
the scan hold cells at their cause, and it has not been tried.

The sign-off's slack, electrical and lvs, first pass
----------------------------------------------------

``signoff run signoff/task_manager.toml -j 8 --only slack,electrical,lvs`` on the first pass's final
database and GDS (747 s):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 503 s
   FAIL  electrical   13 of 14 items passed, 744 s
           fail pending/*: nothing fails under the pending row task_manager:electrical: remove the row
   FAIL  slack        45 of 46 items passed, 746 s
           fail pending/*: nothing fails under the pending row task_manager:slack: remove the row
   figures: period_ns=1.176 setup_slack_ns=9e-05 hold_slack_ns=0.003062

Every timing and electrical item passes; each check failed only on its pending row, which had nothing left
to fail under, and both rows are removed.

.. list-table::
   :header-rows: 1

   * - Sign-off, both modes
     - SS
     - TT
     - FF
   * - Setup, func
     - +0.09 ps
     - +177.0 ps
     - +240.7 ps
   * - Hold, func and shift
     - +8.5 ps
     - +11.3 ps
     - +3.1 ps
   * - Worst slew (limit 0.32 ns)
     - 0.269 ns
     - 0.266 ns
     - 0.271 ns

Against staged run ``build/flowU`` (the sign-off of the same items): hold -1.1 ps at SS and -5.2 ps at FF
became +8.5 and +3.1 ps, and slew 0.340 ns at FF became 0.271 ns, the worst now at a bank's logic input
(``g_bank[4].u_bank.cell_5379/B1``). Setup at SS passes by 0.09 ps: the first pass's setup swaps stopped
at zero on the flow's extraction, so the design carried no setup margin into sign-off, and commit 956b437
gives the swaps a 5 ps margin.

The sign-off on the final pass
------------------------------

Three runs side by side on the final pass's database and GDS (commit 1d3add6 in the clone, the pending
rows of that commit): ``--only slack,electrical,lvs -j 4`` (859 s), ``--only routing,antenna -j 4``
(1131 s) and ``--only drc -j 6`` (1267 s).

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 594 s
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row task_manager:electrical: remove the row
   FAIL  slack        45 of 46 items passed, 859 s
           fail pending/*: nothing fails under the pending row task_manager:slack: remove the row
   figures: period_ns=1.176 setup_slack_ns=0.005868 hold_slack_ns=0.003062
   N/A   antenna      the kit has no antenna rules
   PASS  routing      6 of 6 items passed, 1131 s
   OPEN  drc          3 of 4 items passed, 1267 s
           fail rule/M4.S.2: 94 of 'Min. horizontal spacing between M4 : 40nm' at (79.29, 123.42) in task_manager, ... [open: tool: ...]
           note: the deck ran on 113 of the die's 561 windows; --seed draws others
           note: 67193 markers lie in 17 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Sign-off, both modes
     - SS
     - TT
     - FF
   * - Setup, func
     - +5.9 ps
     - +177.0 ps
     - +240.7 ps
   * - Setup, shift
     - +3,956 ps
     - +4,222 ps
     - +4,376 ps
   * - Hold, func and shift
     - +8.5 ps
     - +11.3 ps
     - +3.1 ps
   * - Worst slew (limit 0.32 ns)
     - 0.269 ns
     - 0.266 ns
     - 0.271 ns

Every slack, electrical, lvs and routing item passes. The drc check's only failing item is M4.S.2, the
same count as on ``build/flowU`` (94, the first three at the places that the row names), held open by
its ``tool:`` pending row; the
sign-off command is version 1.6d, as when the row was written. The pending rows ``task_manager:slack`` and
``task_manager:electrical`` are removed after this run.

``--only grid -j 6`` on the same database, after the route mend's removal of one VSS stack:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 167 s

The own checks on the final pass's database (``make own-checks``, ``make check-clocks``,
``make check-m4-spacing``, the floorplan and scan check, ``make hold-census``):

.. code-block:: text

   scan-shift: PASS, 17 chains in 487 s
   four-state: PASS in 129 s
   netlist-latency: PASS, worst decrement 6 cycles against the bound of 7, in 393 s
   check-clocks: clk func slow insertion mean 418.0 ps (333.9 to 488.2), port registers within 46.4 ps of the mean (limit 58.8)
   check-clocks: clk func typical insertion mean 309.4 ps (252.3 to 360.9), port registers within 36.7 ps of the mean (limit 58.8)
   check-clocks: worst slew at a register clock pin 39.7 ps at g_bank[0].u_bank.u_records.u_macro/rclk
   check-clocks: clk func fast insertion mean 248.4 ps (205.6 to 290.5), port registers within 32.1 ps of the mean (limit 58.8)
   check-m4: M4.S.2 marker edges over all M4 1184, inside the macros 1184, left to the design 0
   check: all floorplan and scan checks passed
   census: total    12842 hold cells in  12267 chains

``check-clocks`` passed in all six runs (modes func and shift, corners slow, typical and fast).

Not run on ``build/flowX``: the sign-off's design, bench, coverage and mutants checks (the RTL is
unchanged since commit 3b46179, and they passed on ``build/flowR``), and its gatesim, equiv, rtl, power,
ir, structure, clocks and the other layout checks that only the whole run makes. A whole ``make signoff``
from a clean checkout is the next step.

Hold after the global route, and a longer detailed route: build/flowU
=====================================================================

Flow run ``build/flowU`` takes release run ``build/flowR``'s database after global routing
(``5_1_grt.odb``; the scripts of every stage up to it are unchanged since commit 705cde6) through the stages
of commit 1762d46: the new hold stage ``5_1_hold`` (``flow/grt_hold.tcl``), detailed routing with up to
twenty-one iterations, the ECO stage with its extraction in a session of its own (commit a2b132b), fill and
the final database, and the GDS. It ran as ``make signoff FLOW_THREADS=12 THREADS=8`` in a clone of those
files, with the earlier stages' files taken from ``build/flowR`` and marked up to date. It is a staged run,
not a run from a clean checkout. Every figure below is from its logs and reports.

Cause
-----

``build/flowR`` missed hold after routing by 34.4 ps at the fast corner, worst from ``u_dispatch.head[32]``
into ready queue 3's macro read address, whose setup slack at the slow corner was 99 ps on the same
extraction. The tree stage's reports show that endpoint clear of hold. The global-route stage read the slow
corner alone and repaired slew and setup there; those repairs made paths faster, and no stage repaired hold
after them. A trial that read both corners in the global-route session stopped: its ``repair_design`` on the
global route's parasitics was still in its first pass after 35 minutes, where one corner takes under two.

Fix
---

A stage of its own after the global route reads both corners, repairs hold on placement parasitics as the
tree stage does (10 ps margin, ``scan_en`` free, a hold cell may take a path's setup slack down to 20 ps),
legalises, and routes globally again for the detailed router. The detailed router may run twenty-one
iterations: on ``build/flowR`` its eleventh and last still took the markers from 72 to 9.

.. code-block:: text

   flow: before hold repair at slow, hold wns -0.001 ns
   flow: before hold repair at fast, hold wns -0.031 ns
   [INFO RSZ-0046] Found 438 endpoints with hold violations.
       final |       0 |     422 |            0 |    +0.2% |  10.001 |   0.000 | u_walker.g_dec[3].entry[21]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 422 hold buffers.
   flow: global route after hold repair at slow, setup wns 0.013 ns, hold wns 0.020 ns
   flow: global route after hold repair at fast, setup wns 0.268 ns, hold wns 0.005 ns
   global-route: overflow 0 after hold repair

The stage took 13 minutes on twelve threads.

Detailed routing
----------------

Detailed routing took 2 h 16 min on twelve threads (peak 42.0 GB) and ended with no violation after
seventeen iterations:

.. code-block:: text

   violations after each iteration: 60026 17735 15371 1256 285 121 35 9 9 1 1 1 1 0
   [INFO DRT-0267] cpu time = 22:45:33, elapsed time = 02:15:47, memory = 34372.71 (MB), peak = 42029.10 (MB)

ECO and final timing (flow extraction)
--------------------------------------

.. code-block:: text

   flow: eco before at slow, setup wns -0.017 ns, hold wns -0.001 ns
   flow: eco before at fast, setup wns 0.281 ns, hold wns -0.010 ns
   flow: eco swapped 39 cells to SLVT
   flow: eco after at slow, setup wns 0.003 ns, hold wns -0.001 ns
   flow: eco 112785 cells, 3.9% SLVT
   flow: final at slow, setup wns 0.003 ns, hold wns -0.001 ns
   flow: final at fast, setup wns 0.281 ns, hold wns -0.010 ns

The hold misses left at the fast corner on the flow's extraction (the final stage's report lists ten
endpoints below zero, the eleventh at +7.3 ps):

=====================================================  ==================================  ========
From                                                   To                                  Slack ps
=====================================================  ==================================  ========
``u_dispatch.head[15]``, ``[13]``, ``[11]``            ready queue 1's macro read address  -10.0, -8.6, -7.4
``g_port[6].u_port.events[3]``                         ``u_dispatch.disp_entry[400]``      -3.5 (-1.1 at slow)
``u_migration.tx_data[33]``                            ``u_walker.pool_write[3]``          -2.2
``u_dispatch.left_stolen``                             ``g_port[7].u_port.entry_data[340]`` -1.5
``u_dispatch.product_id[10]``, ``[8]``                 ``u_dispatch.disp_entry[429]``, ``[425]``  -0.8, -0.8
``u_walker.list_op[21]``                               ``u_walker.list_word[47]``          -0.7
``g_port[1].u_port.slot_busy[1]``                      ``g_port[1].u_port.in_slot[0]``     -0.5
=====================================================  ==================================  ========

None of them was below 4.5 ps on the global route after the hold stage, so routing moved them by 5 to
15 ps. Ready queue 1's macro hangs on a branch of the main tree apart from the registers' subtree
(``clkbuf_leaf_146_clk`` and ``clkbuf_macro_11``), so its input paths share no clock path with their launch
registers, and they moved most.

Before and after
----------------

=====================================  ==========================  ==========================
Item                                   ``build/flowR``             ``build/flowU``
=====================================  ==========================  ==========================
Hold at fast, flow extraction          -34.4 ps                    -10.0 ps
Hold at slow, flow extraction          -4.2 ps                     -1.1 ps
Setup at slow after the ECO            +1 ps (86 SLVT swaps)       +3 ps (39 SLVT swaps)
Detailed router markers                9 (2 shorts), 11 iterations 0, 17 iterations
Cells                                  112,363                     112,785
=====================================  ==========================  ==========================

Sign-off
--------

``signoff run --only slack,lvs,drc`` ran beside the whole sign-off of ``make signoff``; the whole one was
stopped at the end of the session, before its routing, ir, rtl, clocks and constraint checks ended.

.. code-block:: text

   OPEN  slack        41 of 45 items passed
         fail hold/func/SS: -0.001068 ns, g_port[6].u_port.events[3] to u_dispatch.disp_entry[400]/SI; 1 endpoint
         fail hold/func/FF: -0.005244 ns, u_dispatch.head[15] to ready queue 1's macro raddr_in[0]; 8 endpoints
         (the same in mode shift; hold at TT and every setup item pass)
   FAIL  lvs          7 of 8 items passed   (the one failure: the pending row for the old shorts, now removed)
   OPEN  drc          3 of 4 items passed
         fail rule/M4.S.2: 94 markers, all inside the kit's SRAM abstracts (own M4 check: 0 of the design's own)

From the whole sign-off before it was stopped: design, bench, size, structure, placement, coverage, grid,
crossings, equiv, parasitics, corners, mutants, power, macros, gatesim and ir passed, drc was open on M4.S.2 alone
(as in the run above); electrical failed on slew:

.. code-block:: text

   fail slew/func/SS: 7 pins over; worst place10871/A 0.3305 ns (at most 0.32)
   fail slew/func/TT: 4 pins over; worst clone29842/A 0.3209 ns (at most 0.32)
   fail slew/func/FF: 24 pins over; worst clone29842/A 0.3403 ns (at most 0.32)

The FF misses sit on one net, a BUFx12 (``place15598``) that drives 90 walker inputs, which read 0.310 ns on
``build/flowR``; the stages repair slew at the slow corner alone, and the global route's estimate showed no
violation at either corner (judged on ``build/flowR``'s global route with commit 6e8432e's hold stage).

Own checks on the final database
--------------------------------

All passed. ``make signoff`` starts them beside the sign-off command, but in this staged run they were run
by hand after it, with the same make targets: GNU make does not hand its ``-o`` options to the recipes'
own make calls, so the first of them began to rebuild the synthesis netlist from the upstream stages'
files and was stopped before it wrote anything; the upstream files were then marked up to date in stage
order.

.. code-block:: text

   scan-shift: PASS, 17 chains in 541 s            (1,091 or 1,092 flops a clk chain, 420 on ring_clk)
   four-state: PASS in 187 s
   netlist-latency: PASS, worst decrement 6 cycles against the bound of 7, in 465 s
   check-clocks: PASS in both modes at slow, typical and fast
     clk func slow insertion mean 415.4 ps, port registers within 46.1 ps of the mean (limit 58.8)
     clk func typical insertion mean 307.3 ps, port registers within 35.9 ps of the mean
     clk func fast insertion mean 246.7 ps, port registers within 31.3 ps of the mean
   check-m4: M4.S.2 marker edges over all M4 1184, inside the macros 1184, left to the design 0
   check: all floorplan and scan checks passed      (58.4% of the L, 3.9% SLVT)

Layout picture: ``runs/layout_flowU.png``.

The sign-off's routing check
----------------------------

The whole sign-off of ``build/flowU`` was stopped before its routing check ended. The check was run again
on its own afterwards, as ``signoff run signoff/task_manager.toml -j 4 --only routing,antenna`` on the same
final database, which keeps the detailed router's patches (the ECO stage of commit a2b132b). It took
1,617 s:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   FAIL  routing      6 of 7 items passed, 1617 s
           fail pending/*: nothing fails under the pending row task_manager:routing: remove the row
   items: inside (0 signal nets wholly outside the die), opens (0 of 113194 signal nets open),
          rules (0 violations), shorts (0 shorts), top_layer and top_supply_layer (0 nets above M7)
   figures: wire_length_um=1.1754e+06, vias 1517874, router_violations 0

Every item of the check passes; its one failure is the pending row that no longer matched anything, which
is removed. On release run ``build/flowR``, whose ECO stage lost the router's patches, the same check had
counted corner spacing and end-of-line markers on M2 to M7.

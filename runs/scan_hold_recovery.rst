Recovering the hold cells on the scan inputs
============================================

The clean-checkout run ``build/flowY`` ends with 12,842 hold cells, 10,925 of them in front of scan inputs
(runs record "Why the scan inputs carry hold cells"). At the fast corner a scan flop's clock-to-output
barely exceeds its scan input's hold time, and the hold repairs before routing gave every endpoint a margin
of 10 ps (after the tree) and 15 ps (on the global route) on placement parasitics, so nearly every link got
an HB4xp67 of about 35 ps. The margin covered the estimate's worst error: routing took up to 17 ps of hold
from one link.

This record covers two changes and their trials. The repairs before routing now give the scan inputs a
margin of their own, 5 ps, with a delay cell sized to the shortfall (commit 44db517). After routing, the
ECO's hold swaps also slow the launching scan flop of a link that routing left short, and the ECO stops if a
scan input still misses hold (commits 4c620cd and 8dd1fa7). The margin is derived in the draft section
"Hold margin of the scan inputs" for the specification.

Hold stages before routing: staged run build/flowYh
---------------------------------------------------

Staged run ``build/flowYh`` takes ``build/flowY``'s database after the tree's setup repair
(``5_0_setup.odb``; the scripts of every stage up to it are those of commit 0e1d131) through the tree's hold
repairs, the global route and the global-route hold stage with the scripts of commit 44db517, as
``make build/flow/5_1_hold.odb FLOW_THREADS=3``. (The tree stage ran on the working copy a few minutes before
that commit, which added only a check for a scan input net without a driver.) It is a staged run, not a run
from a clean checkout, and it was not routed. The five stages took 2 h 35 min on three threads, half an
hour of it paused while the routed trial below ran.

Tree stage, functional mode, then the scan inputs:

.. code-block:: text

   flow: 17887 scan inputs get a hold margin of their own
   [INFO RSZ-0046] Found 2047 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1667 hold buffers.
   flow: hold mend round 1, 4460 scan inputs to mend and 0 other endpoints below 5.0 ps
   flow: hold mend added 4607 delay cells and stepped 3237 up a size

``build/flowY``'s tree stage had found 10,140 endpoints and inserted 9,253 HB cells. Mode ``shift`` added 4
repair cells and 4 scan cells (hold +22 ps at slow, +5 ps at fast after it), and the mend after the tree
found no scan input under 0 ps:

.. code-block:: text

   flow: after the tree at slow, setup wns 0.028 ns, hold wns 0.009 ns
   flow: after the tree at fast, setup wns 0.257 ns, hold wns 0.004 ns

Global route and its hold stage:

.. code-block:: text

   flow: global route at slow, setup wns 0.016 ns
   global-route: overflow 0
   [INFO RSZ-0046] Found 1018 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 781 hold buffers.
   flow: hold mend round 1, 245 scan inputs to mend and 0 other endpoints below 5.0 ps
   flow: hold mend added 139 delay cells and stepped 115 up a size
   flow: global route after hold repair at slow, setup wns 0.007 ns, hold wns 0.008 ns
   flow: global route after hold repair at fast, setup wns 0.257 ns, hold wns -0.003 ns
   flow: global route after hold repair, 0 slew and capacitance violations at both corners
   global-route: overflow 0 after hold repair

``build/flowY``'s stage had inserted 3,412 cells and read +23 ps (slow) and +8 ps (fast) there. The
fast corner's -3 ps on the global route's parasitics is at scan inputs: the four worst endpoints, from
-2.6 ps (``u_migration.refusal_flit[87]``, behind an HB1xp67) to -0.1 ps, which the repair had mended to
5 ps on the placement estimate. Routing is expected to take such links further (below).

``make hold-census`` on each stage's ``5_1_hold.odb``, and the cells' count and area (standard cells
without the taps, summed from the masters in a session of their own; 18,209 um2 matches the sign-off's
cell area on ``build/flowY``):

==========================  ==============  ==============
hold stage database         build/flowY     build/flowYh
==========================  ==============  ==============
hold cells, scan inputs     10,925          4,748
hold cells, ports           840             841
hold cells, macros          20              21
hold cells, other           1,057           1,597
hold cells, total           12,842          7,207
cells                       116,289         110,650
cell area                   18,209.3 um2    17,471.4 um2
hold cells' area            1,310.6 um2     576.5 um2
SLVT share of cells         3.8%            4.0%
==========================  ==============  ==============

The scan inputs' cells on ``build/flowYh`` are 2,831 HB1xp67, 909 HB2xp67, 586 HB3xp67 and 424 HB4xp67
(and 2 BUFx2), where ``build/flowY``'s were HB4xp67 but one. The other endpoints' cells rose by 540: a
repair cell that serves a flop's data input and the next flop's scan input together counted as a scan
cell on ``build/flowY``, and the repairs now meet the two apart. ``build/flowY``'s final database holds the
same hold cells as its hold stage (12,842, 10,925 on scan inputs).

``make scan-hold-probe`` with ``PROBE_SPEF`` empty (placement estimate, mode ``shift``), one corner a session:

.. code-block:: text

   scan-hold: shift FF, 17758 register-to-register scan links, 129 scan inputs fed by a port or a latch
   scan-hold: margin 15.0 ps; links that meet it without hold cells: 7317 (0 hold cells on them)
   scan-hold: links that need hold cells at zero skew too: 9939 (4626 hold cells)

No scan link at FF holds 15 ps or more with a cell on it, where ``build/flowY``'s same stage had 670 such
cells. Worst and median slack of the scan links:

=======  ===================================  ==============================
corner   build/flowYh scan links,             build/flowY, same stage,
         worst and median slack               worst and median slack
=======  ===================================  ==============================
FF       4.8 ps, 14.3 ps                      14.9 ps, 34.2 ps
TT       6.9 ps, 23.3 ps                      21.3 ps, 50.7 ps
SS       7.8 ps, 40.3 ps                      26.7 ps, 78.7 ps
=======  ===================================  ==============================

Each link's estimated slack, less the loss that routing brought the same link on ``build/flowY`` (its
estimate at the hold stage less its final extraction, 17,762 links, each corner probed on its own), gives
the links expected after routing under 0 ps and under the ECO's 2 ps; beside it, the count expected from
the whole distribution of the loss rather than the link's own:

=======  ===================  ===================  ====================================
corner   under 0 ps           under 2 ps           under 0 ps after a 6.9 ps swap
         (distribution)       (distribution)       (distribution)
=======  ===================  ===================  ====================================
FF       28 (30)              103 (89)             0.3
TT       2 (4)                6 (13)               0.0
SS       0 (0)                1 (1)                0.0
=======  ===================  ===================  ====================================

Those are the links that the ECO's swaps must take, about a hundred at FF, none of which is expected to
stay under 0 ps. These are predictions, not routed figures.

Repair after routing
--------------------

Two repairs were tried on a copy of ``build/flowY``'s routed database (``5_2_mend.odb``) and its own
extraction (``5_3_eco_before.spef``), both read at the slow and fast corners. That design holds every scan
link at 5.4 ps or more, so each trial asked for a higher margin to find links to repair. Read with
``scan_en`` free, 296 scan inputs and 97 other endpoints were under 13.5 ps.

Delay cells, routed again (not adopted)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A session script (not committed) gave each of the 296 scan inputs a delay cell sized to its shortfall plus
3 ps, placed it beside its flop with every other cell locked, took the wires off the changed nets, routed
them globally (``global_route -start_incremental`` and ``-end_incremental``) and ran ``detailed_route``, three
threads:

.. code-block:: text

   flow: route hold, 296 scan inputs and 97 other endpoints under 13.5 ps
   flow: route hold added 296 delay cells (3 HB2xp67, 293 HB1xp67)
   max displacement            2.2 u
   flow: route hold, 592 nets to route again
   [INFO DRT-0084]   Complete 70366 groups.          (pin access, about 25 minutes)
   [INFO DRT-0184] Done with 617127 vertical wires in 12 frboxes and 452940 horizontal wires in 6 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.

The router took the whole design through pin access and track assignment, as a first route does, and
its first iteration grew from 6.8 GB to 18.2 GB in two minutes, as ``build/flowY``'s own detailed route did
on its way to 36.7 GB. The trial was stopped there, 36 minutes in (19.2 GB peak), to keep the machine's
memory for the run beside it. A routed repair that adds cells therefore costs a detailed route of the
whole design, as the runs records "Probes on the third routed design: port buffers, port register clocks,
the routed ECO and a kept reset gate" (section "ECO on the routed design")
and "Release run build/flowR" (section "Hold ECO probe") found for the ECO.

Swaps of the launching scan flop (adopted)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Swapping the driver of each of 80 of those scan inputs one threshold voltage slower, one at a time, gave
its link 3.6 to 11.7 ps (median 8.1 ps) at the worst corner: 6.9 ps and more for an SDFHx1 going from LVT to
RVT, 5.6 ps and more for an HB4xp67; setup at the slow corner did not move. The ECO stage, run on the same
copy with ``ECO_HOLD_MARGIN=13.5`` on one thread (the working copy just before commit 4c620cd, which only
added the counts of scan inputs and scan flops to two report lines):

.. code-block:: text

   flow: eco hold round 1, 412 endpoints under 13.5 ps, 579 of 582 candidates swapped one step slower, hold wns 0.023 ns slow, 0.010 ns fast
   flow: eco hold round 2, 26 endpoints under 13.5 ps, 8 of 8 candidates swapped one step slower, hold wns 0.023 ns slow, 0.010 ns fast
   flow: eco hold round 3, 19 endpoints under 13.5 ps, 0 of 0 candidates swapped one step slower, hold wns 0.023 ns slow, 0.010 ns fast
   flow: eco swapped 584 cells one step slower for hold, 0 undone for slew
   flow: eco after at slow, setup wns 0.005 ns, hold wns 0.023 ns
   flow: eco after at fast, setup wns 0.253 ns, hold wns 0.010 ns
   flow: eco 116289 cells, 3.8% SLVT, 568 RVT

It took 20 minutes (3.2 GB), most of it in the timing update after each swap; at the flow's margin of 2 ps
``build/flowY`` has no endpoint to swap. No wire changed, so the extraction stays valid, and
``make scan-hold-probe`` on the result with that extraction (mode ``shift``, FF) against ``build/flowY``'s
final database:

=========================  ==============  ================
scan links                 build/flowY     after the swaps
=========================  ==============  ================
under 10 ps                29              0
under 13.5 ps              144             4
under 15 ps                317             77
worst                      5.4 ps          11.5 ps
=========================  ==============  ================

1,035 links moved, some by up to -1.6 ps beside a swapped flop. The committed stage (commit 082c4e2) on
the same copy with ``ECO_HOLD_MARGIN=10``, about as many scan links as ``build/flowYh`` is expected to bring
(below 2 ps, FF):

.. code-block:: text

   flow: eco hold round 1, 80 endpoints under 10.0 ps (67 scan inputs), 127 of 127 candidates swapped one step slower, hold wns 0.014 ns slow, 0.010 ns fast
   flow: eco hold round 2, 1 endpoints under 10.0 ps (0 scan inputs), 0 of 0 candidates swapped one step slower, hold wns 0.014 ns slow, 0.010 ns fast
   flow: eco swapped 127 cells one step slower for hold (66 scan flops), 0 undone for slew
   flow: eco hold, 0 scan inputs under 0 ps left
   flow: eco after at slow, setup wns 0.008 ns, hold wns 0.014 ns
   flow: eco after at fast, setup wns 0.253 ns, hold wns 0.010 ns
   flow: eco 116289 cells, 3.8% SLVT, 124 RVT

It took 5 min 50 s on one thread. At its own 2 ps it reproduces ``build/flowY``'s ECO (72 SLVT swaps, no
hold swap, setup +8 ps, hold +6 and +3 ps). The stop on scan inputs (commit 8dd1fa7)
was seen to fire on the same copy with its floor raised (``ECO_SCAN_FLOOR=12``):

.. code-block:: text

   flow: eco hold left at scan input u_migration.refusal_flit[54]$_SDFFE_PP0P_/SI at 5.5 ps
   Error: eco.tcl, 234 eco: 146 scan inputs under 12 ps after the swaps

What was not run
----------------

- ``build/flowYh`` was not routed, so no routed, extracted or signed-off figure exists for the new margin:
  hold in modes ``func`` and ``shift`` at SS, TT and FF, setup, slew, clocks and routing are known only up
  to the global route. The routed outcome above is a prediction from ``build/flowY``'s losses.
- The ECO's scan-flop swaps ran only on ``build/flowY``'s routed database, at a margin raised to 13.5 ps,
  not on a design repaired to the new margin, and the sign-off did not read their result.
- The delay-cell repair with rerouting was stopped in the router's first iteration; its routed result,
  markers and slack were never seen.
- A margin for each link from its skew (the loss's 99th percentile is 4.0 ps for links within 5 ps of
  skew and 7.6 to 9.0 ps beyond) was not tried.
- A scan-input mend on the global route's parasitics, at the end of the global-route hold stage, to 2 ps
  (the mend above, each round between ``global_route -start_incremental`` and ``-end_incremental``) was run
  once from ``build/flowYh``'s ``5_1_grt.odb``. After the slew splits it found 16 scan inputs under 2 ps on
  the global route, and its first round stopped the session (``[ERROR EST-0104] inconsistent parasitics
  state``). It was taken out again; the figures above are from the stage without it.
- The delays of HB3xp67 and HB4xp67 at SS were not measured.

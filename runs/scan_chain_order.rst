Scan chains ordered by clock net
================================

The tree hold stage of ``build/flowRB`` put 8,455 delay cells on scan inputs, about 900 um2 and 2% of the L,
which left the design over the flow's own 65% ceiling. This record finds their cause and the change that
followed (the chains' order in ``flow/scan_stitch.tcl``).

Run build/flowRC
----------------

A clean clone of commit 5dda1f9, ``make signoff FLOW_THREADS=12 THREADS=8`` with an empty ``HOME``, started at
00:36. Its scripts up to the ECO are those of ``build/flowRB``, and it was stopped by hand at 02:20 in its tree
hold stage, once the probe below had read its tree. Times: synthesis 6 min, global placement 45 min
(``4_1_global.odb`` at 01:27), the tree at 01:35 and its setup repair 30 min (``5_0_setup.odb`` at 02:05).

The cause
---------

``flow/scan_hold_probe.tcl`` on the tree setup database (``5_0_setup.odb``, no hold cells yet), mode ``shift``,
fast corner, placement parasitics, margin 5 ps, joined with each flop's clock net before the tree (the root
``clk`` or a clock gate's output, 397 nets):

.. code-block:: text

   scan-hold: shift FF, 22786 register-to-register scan links, 100 scan inputs fed by a port or a latch
   scan-hold: margin 5.0 ps; links that meet it without hold cells: 14944 (0 hold cells on them)

=====================================  =======  =====================  =================
links                                  count    slack at SI, median    under 5 ps
=====================================  =======  =====================  =================
within the root net                    2,273    +19.7 ps               140
within one gated net                   3,116    +17.5 ps               118
between the root and a gated net       2,287    -11.2 ps               1,900
between two gated nets                 15,110   +8.4 ps                5,660
=====================================  =======  =====================  =================

The location order put three links in four between two clock nets. The probe's skew column (capture less
launch, latest arrivals) is near zero on all four kinds, so the loss is not the tree's balance: the
constraints derate every clock path by 5% early and late, and only the part below the point where the two
clock paths part stays in a hold check. Within one net that part is a leaf or two; between nets it starts at
the root or at a gate's branch, about 400 ps of latency.

The change
----------

Within a domain the flops are grouped by clock net and by a 20 um tile of the 10 um band, the groups follow
the serpentine by their centre, and each group's flops follow a serpentine of 2.16 um bands. The same
database was stitched again both ways (locations of ``5_0_setup.odb``, clock nets from
``4_place.odb``) and probed as above:

=========================  ==================  ==================
                           location order      clock-net order
=========================  ==================  ==================
links between clock nets   17,403              3,642
links under 5 ps           7,866               2,580
scan wire, Manhattan       71.9 mm             104.0 mm
link, median / 99th pct.   2.48 / 9.2 um       2.86 / 19.7 um
=========================  ==================  ==================

The order by clock net leaves a third of the links that need a cell, at the cost of 32 mm of scan wire,
about 2% of the design's wire.

Run build/flowRD
----------------

A clean clone of commit a1824f2, ``make signoff FLOW_THREADS=12 THREADS=8`` with an empty ``HOME``, started at
02:21. The placement repeats ``build/flowRB``'s up to the stitching, which now runs after global placement in
the new order.

.. code-block:: text

   flow: placed wns 0.054 ns, tns 0.000 ns, hold 0.028 ns
   flow: cell and macro area 26734 um2, 59.5% of the L
   flow: after the tree and setup repair, wns 0.035 ns, tns 0.000 ns
   flow: hold mend added 2721 delay cells and stepped 2175 up a size
   flow: after the tree at slow, setup wns 0.018 ns, hold wns 0.011 ns
   flow: after the tree at fast, setup wns 0.268 ns, hold wns 0.004 ns

The probe on its tree setup database agrees with the trial above: 2,570 links under 5 ps, 3,611 of 22,771
links between clock nets. The floorplan check (``scripts/check_floorplan.tcl``) on the tree hold database
(``5_0_hold.odb``), in a session of its own, read 28,578 um2 of cells and macros on the 44,914 um2 of the L,
63.6%. Against ``build/flowRB``, whose placement and tree stages gave the figures of the staged run
``build/flowRA`` (runs record "Staged run build/flowRA: smaller clock trees and late port registers"), at the
same database:

==============================  ========================  ======================
                                build/flowRB, flowRA      build/flowRD
==============================  ========================  ======================
setup at SS after the tree      +19 ps                    +18 ps
hold at SS / FF after the tree  +9 / 0 ps                 +11 / +4 ps
scan delay cells, tree stage    8,455                     2,721
cells and macros, tree stage    28,989 um2, 64.54%        28,578 um2, 63.6%
==============================  ========================  ======================

The area of ``build/flowRA`` comes from ``flow/tree_probe.tcl`` and that of ``build/flowRD`` from the floorplan
check; the global-route hold stage below compares both runs with the floorplan check.

Its global route and the global-route hold stage, against ``build/flowRB`` (runs record "Clean-checkout run
build/flowRB and the routed ECO's stop on scan inputs"), with the floorplan check on each run's
``5_1_hold.odb``:

.. code-block:: text

   flow: global route at slow, setup wns 0.029 ns
   flow: hold mend added 195 delay cells and stepped 275 up a size
   flow: global route after hold repair at slow, setup wns 0.016 ns, hold wns 0.002 ns
   flow: global route after hold repair at fast, setup wns 0.264 ns, hold wns -0.010 ns
   global-route: overflow 0 after hold repair
   check: 28854 um2 of cells and macros on 44914 um2 of L, 64.2%
   check: all floorplan and scan checks passed

==================================  ======================  ======================
                                    build/flowRB            build/flowRD
==================================  ======================  ======================
global route, setup at SS           +14 ps                  +29 ps
after its hold stage, setup at SS   +14 ps                  +16 ps
hold at SS / FF                     +10 / -8 ps             +2 / -10 ps
overflow                            0                       0
cells and macros                    29,292 um2, 65.2%       28,854 um2, 64.2%
floorplan check                     utilisation failed      all passed
==================================  ======================  ======================

The order by clock net brings the design under the flow's 65% ceiling at the last stage before routing, with
no loss of setup and no overflow. The hold figures are the stage's own estimate on the global route, which the
routed ECO repairs with its swaps, as on ``build/flowRB``.

The detailed route of ``build/flowRD`` started at 05:48 and was stopped at 05:52 during pin access, so what
routing takes from the links in the new order, the ECO's scan misses, GDS and the sign-off are not yet seen.

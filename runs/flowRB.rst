Clean-checkout run build/flowRB and the routed ECO's stop on scan inputs
========================================================================

``make signoff`` on a clean checkout of commit 22c61dd, run on two machines at that commit's default thread
count, ended at the routed ECO (as given from those runs; their logs are not in this project):

.. code-block:: text

   flow: eco round 1, 183 failing endpoints, 93 cells swapped to SLVT, setup wns -0.030 ns at slow
   flow: eco after, setup tns -0.342 ns
   Error: eco.tcl, 423 eco: 3 scan inputs under 0 ps after the swaps
   make: *** [flow/flow.mk:224: build/flow/5_3_eco.odb] Error 1

The stage stopped the flow by design when a scan input still missed hold after its swaps, so the design never
reached GDS and the sign-off never ran. From commit e9ff01a the ECO writes such scan inputs with their slack
to ``reports/eco_scan_hold.rpt``, writes its database, and the flow goes on to GDS; ``make signoff`` runs the
own check ``check-eco-hold``, which fails on any scan input in that report, on a line it cannot read, on a count
that does not match the lines and on a missing report. ``make check-eco-hold-bad`` shows those four failures
and a clean report passing. ``FLOW_THREADS`` now defaults to 12, the count of the runs whose figures the
README gives, since a run is known to repeat only at the same thread count.

Run build/flowRB
----------------

A clean clone of commit 22c61dd, ``make signoff FLOW_THREADS=12 THREADS=8`` with an empty ``HOME`` on the
15-core machine, started at 16:42. At 19:24, with the global route done, the clone was moved to commit
e9ff01a, whose changes touch no prerequisite of a stage before the ECO; the make that was running had read
the old ``flow/flow.mk``, so its ``make signoff`` recipe does not call ``check-eco-hold``.

Stage figures from the run's log (slow corner on the stages' own parasitics, estimates):

==========================  =========  ============================================================
stage (database, time)      setup wns  other figures
==========================  =========  ============================================================
placement (17:31)           +46 ps     hold +24 ps; 59.5% of the L (26,733 um2)
tree setup stage (18:00)    +31 ps
tree hold stage (18:17)                8,455 scan hold delay cells, 7,805 cells stepped up a size
after the tree (18:32)      +19 ps     hold +9 ps at slow, 0 ps at fast; fast setup +268 ps
global route (19:17)        +14 ps     overflow 0
global-route hold (20:14)   +14 ps     hold +10 ps at slow, -8 ps at fast; 479 delay cells, 759
                                       stepped up; no slew or capacitance violation; overflow 0
==========================  =========  ============================================================

The placement, the tree and its port rounds gave the same figures as ``build/flowRA`` (runs record "Staged run
build/flowRA: smaller clock trees and late port registers"), whose flow was the same. The stages took longer
than ``build/flowT``'s: 3 h 32 min from the clone to the detailed route against 1 h 57 min, of which the global
route took 45 min and its hold stage 57 min (22 and 30 min on ``build/flowT``).

The floorplan check (``scripts/check_floorplan.tcl``) on the global-route hold database, run in a session of
its own: 29,292 um2 of cells and macros on the 44,914 um2 of the L, 65.2%, over the check's 65% ceiling; 3.2%
SLVT cells; the keep-outs, pins, macro orientation and channel density passed.

The detailed route started at 20:14 on 8 threads. Its first pass took 56 min 37 s (``build/flowT``: 28 min 50 s)
and ended with 80,273 violations (``build/flowT``: 76,966) at a peak of 43.4 GB, with 1,421,401 um of wire; the
router's memory trim was called once, at 21:03 (resident 40.8 GB to 5.0 GB with 6.8 GB available). The second
pass was running when this record was written, so the run has no routed figures, ECO, GDS or sign-off.

The ECO script on a database without wires
------------------------------------------

The ECO of commit e9ff01a was run on the run's tree hold database (``5_0_hold.odb``) with placement
parasitics in place of the routed extraction, which tests the script's path and not routed figures. With
``ECO_HOLD_MARGIN=-20`` it swapped 20 cells in four hold rounds, listed 484 scan inputs under 0 ps on that
estimate in its report (worst -31.8 ps), printed its MISS line, wrote its database and ended with exit code 0.
``scripts/check_eco_hold.py`` on that report failed with ``484 scan inputs under 0 ps after the routed ECO,
worst -31.8 ps``.

A last lever for a scan link was tried in the same script: the capturing scan flop one threshold voltage
slower, kept only where its scan input's hold slack rose. All three such swaps in that run were refused by
that test. The three scan inputs are the first of their chains, fed from ``scan_in`` ports through a port
buffer. A session that made the swaps on the three flops (SDFHx1, LVT to RVT) read each scan input's hold
slack 0.6, 1.4 and 2.2 ps lower after its swap (it read the constraints without the flow's setting for a built
tree, so its slacks are not the stage's; only their change is given). The lever is not kept.

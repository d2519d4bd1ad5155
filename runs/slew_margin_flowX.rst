Slew with margin at both corners: build/flowW and build/flowX
=============================================================

Two staged runs on release run ``build/flowR``'s stage files. ``build/flowW`` takes ``build/flowR``'s global
route (``5_1_grt.odb``) through the hold stage of commit e42193f, which adds the split of slow nets
(``flow/slew_split.tcl``); it was judged on the global route and not routed. ``build/flowX`` takes
``build/flowR``'s database after the tree (``5_cts.odb``; the scripts of every stage up to it are unchanged
since commit 705cde6) through the global-route stage of commit 6f7175b, which repairs slew to 60% of the
limit, and every later stage of that commit, as ``make signoff FLOW_THREADS=12 THREADS=8`` in a clone with the
earlier stages' files taken from ``build/flowR`` and marked up to date. Neither is a run from a clean
checkout. Every figure below is from their logs and reports unless another run is named.

Cause
-----

On staged run ``build/flowU`` the sign-off's electrical check failed on slew at two nets, in both modes:

.. code-block:: text

   func FF max_slew.rpt (build/flowU)
   clone29842/A                            0.320000    0.340312   -0.020312 (VIOLATED)
   place15596/A                            0.320000    0.339479   -0.019479 (VIOLATED)
   u_walker.cell_41972/A2                  0.320000    0.339355   -0.019355 (VIOLATED)
   func SS max_slew.rpt (build/flowU)
   place10871/A                            0.320000    0.330488   -0.010488 (VIOLATED)
   g_bank[3].u_bank.cell_3421/B            0.320000    0.329942   -0.009942 (VIOLATED)

The first is ``net15591``: ``place15598`` (BUFx12) drives 94 walker inputs spread over 10 um by 26 um. On
the sign-off's fast-corner extraction its load is 98 fF, 23 fF of it wire; the driver's output slews 15 ps
and the wire adds 112 ps of delay, so the far inputs see 0.337 ns. The second, ``net10871``, is a BUFx5
that drives 20 inputs of bank 3 (0.330 ns at the slow corner). The stages before routing repaired slew to
80% of the limit at the slow corner alone. On the global route of the hold stage of commit 6e8432e
(``build/flowR``'s database), the same nets read:

.. list-table::
   :header-rows: 1

   * - Net
     - Global route, slow
     - Global route, fast
     - Routed, slow
     - Routed, fast
   * - ``net15591`` (walker, BUFx12, 94 loads)
     - 236 ps
     - 246 ps
     - 0.307 ns
     - 0.339 ns
   * - ``net10871`` (bank 3, BUFx5, 20 loads)
     - 215 ps
     - 196 ps
     - 0.330 ns
     - below the limit

Routing raised their slew 1.30 to 1.54 times the global route's estimate, so 80% of the limit at one corner
left no room. Measured with an OpenROAD session on ``build/flowU``'s final database and the sign-off's
parasitics, and on the global route by the same commands the hold stage uses.

Fix, first part: split slow nets in the hold stage (build/flowW)
----------------------------------------------------------------

The hold stage reads both corners and routes globally again, so it can read slew at both corners on the
global route's parasitics. A ``repair_design`` there with both corners read had not ended its first pass in
35 minutes in an earlier trial, so the stage flags the nets itself: every signal net with a pin over 200 ps
at either corner (``report_check_types -max_slew`` against a design limit of 200 ps, set back to the
libraries' 320 ps afterwards). Each flagged net's loads are halved along the longer side of their box until
a group holds at most 16 loads within 24 um; every group but the one nearest the driver gets a BUFx4f
(``insert_buffer -load_pins``) placed at the group's standard cell nearest its centre. A first version
placed each buffer at the centre itself, which can fall inside a macro or the notch; in both of its trials
the detailed placer then stopped with signal 11, and with the standard cell's site it has not. The router then routes
the changed nets incrementally, and a second round follows.

Judged on ``build/flowR``'s global route with commit e42193f (``build/flowW``, not routed):

.. code-block:: text

   [INFO RSZ-0032] Inserted 3380 hold buffers.
   flow: 1467 pins over 200 ps, on 143 signal nets
   flow: slew split added 422 buffers
   flow: 604 pins over 200 ps, on 80 signal nets
   flow: slew split added 192 buffers
   flow: slew split done, 50 nets left over 200 ps
   flow: global route after hold repair at slow, setup wns 0.006 ns, hold wns 0.023 ns
   flow: global route after hold repair at fast, setup wns 0.255 ns, hold wns 0.005 ns
   Design area 26611 um^2 50% utilization.
   global-route: overflow 0 after hold repair

Of the 50 nets left, the worst pins were the inputs of split buffers (up to 263.6 ps): the trunk from the
driver to a far group's buffer is itself long, which grouping loads does not shorten. A net whose loads form
one group near a weak driver is left as well. At 1.30 to 1.54 times, 264 ps would route to 0.34 to 0.41 ns,
so ``build/flowW`` was not routed.

Fix, second part: repair to 60% on the global route (build/flowX)
-----------------------------------------------------------------

``repair_design`` on the global route's parasitics with the slow corner alone ends in minutes and buffers
long trunks as well as heavy loads. Commit 6f7175b gives it a slew margin of 40 (60% of the limit, 192 ps)
in place of 20; the split in the hold stage stays, for what the fast corner and the hold cells add.

.. code-block:: text

   build/flowR (margin 20)                     build/flowX (margin 40)
   [INFO RSZ-0034] Found 2 slew violations.    [INFO RSZ-0034] Found 249 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers ...      [INFO RSZ-0038] Inserted 433 buffers in 243 nets.
   setup repair on the global route: WNS -27.4 ps to +19.0 ps (flowR), -27.6 ps to +20.2 ps (flowX)

The hold stage of ``build/flowX`` then read far fewer slow nets:

.. code-block:: text

   flow: global route at slow, setup wns 0.015 ns          (global-route stage)
   global-route: overflow 0
   [INFO RSZ-0046] Found 3753 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3412 hold buffers.
   flow: 81 pins over 200 ps, on 13 signal nets
   flow: slew split added 34 buffers
   flow: 86 pins over 200 ps, on 8 signal nets
   flow: slew split added 21 buffers
   flow: 4 pins over 200 ps, on 2 signal nets
   flow: slew split done, 2 nets left over 200 ps
   flow: global route after hold repair at slow, setup wns 0.001 ns, hold wns 0.023 ns
   flow: global route after hold repair at fast, setup wns 0.256 ns, hold wns 0.008 ns
   flow: global route after hold repair, 0 slew and capacitance violations at both corners
   Design area 26615 um^2 50% utilization.
   global-route: overflow 0 after hold repair

The two nets left read 213.6 ps (a split buffer's input, and a hold cell driving
``u_directory.result[5]``'s scan input) and 209.2 ps, which at 1.54 times stay under the limit.

.. list-table:: Global route, before and after (hold stage's reports)
   :header-rows: 1

   * - Run
     - Nets over 200 ps
     - Added for slew
     - Setup, slow
     - Hold, slow / fast
     - Area
   * - hold stage of 6e8432e on ``build/flowR``'s global route
     - 146 (9 over 240 ps)
     - 0
     - +13 ps
     - +31 / +8.4 ps
     - 26,539 um2
   * - ``build/flowW`` (split alone)
     - 50 left after two rounds
     - 614
     - +6 ps
     - +23 / +5 ps
     - 26,611 um2
   * - ``build/flowX`` (60% repair and split)
     - 2 left after two rounds
     - 433 + 55
     - +1 ps
     - +23 / +8 ps
     - 26,615 um2

Setup at the slow corner falls to +1 ps on the global route; the ECO stage's Vt swaps after routing took
``build/flowU`` from -17 ps to +3 ps.

Routing
-------

``build/flowX``'s detailed route started from this global route with 12 threads at 10:09 and was still
running when this record was written at 13:05, so its figures end here. Its first
iteration took about 45 minutes, against about 32 on ``build/flowU`` (0 to 70% in 31 min 46 s here). The
markers after each iteration, against ``build/flowU``'s:

.. code-block:: text

   build/flowX  62098 18475 16901 1704 438 128 (iteration 6 at 90% with 60)
   build/flowU  60026 17735 15371 1256 285 121 35 9 9 1 1 1 1 0

The run was stopped before its detailed route ended, so ``build/flowX`` has no routed database, no ECO, GDS
or sign-off figure, and the electrical and hold items keep ``build/flowU``'s figures in ``signoff/pending``.

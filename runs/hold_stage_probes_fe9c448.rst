Hold stage and ECO probes on a clean checkout of fe9c448
========================================================

Staged run ``build/flowH`` is a clean checkout of commit fe9c448 on a new machine of 15 cores, built with
``make global-route FLOW_THREADS=8`` and an empty ``HOME``. Placement and the tree matched ``build/flowZ``
(placed +55 ps, 92,174 cells, global route +41 ps against +44). Its global-route hold stage stopped:

.. code-block:: text

   flow: hold mend round 2, 11 scan inputs to mend and 0 other endpoints below 5.0 ps
   [ERROR EST-0104] inconsistent parasitics state

A trace showed the error at the first ``insert_buffer`` after a ``replace_cell`` that stepped a delay cell
up in the same round. The mend now steps every cell first, estimates again and then inserts (commit
292a440); with it the stage ran to the end (probe C). Putting ``-net`` back on ``insert_buffer``, as
``build/flowZ`` had it, did not help (probe B).

Hold repair on global-route parasitics
--------------------------------------

Probes C and D run the global-route hold stage on ``build/flowH``'s ``5_1_grt.odb`` at four threads. C is the
stage as committed at 292a440, whose repair reads placement parasitics. D routes globally first and repairs
on the global route's parasitics (commit 438f225). Figures are read on the global route at the stage's end.

==========================================  =====================  =====================
                                            C (placement)          D (global route)
==========================================  =====================  =====================
hold buffers from ``repair_timing``         268                    416
scan-input delay cells added / stepped      137 / 94               335 / 335
setup at slow                               +1 ps                  +41 ps
hold at slow / fast                         +13 / -3 ps            +13 / +2 ps
repair time                                 not logged             13 min
==========================================  =====================  =====================

C's worst path runs from ``u_directory.home_cluster[3]`` through two HB4xp67 cells (136 ps each at SS) into
``u_directory.g_way[3].u_entries.u_macro/wd_in[24]``: the repair had read 40 ps of setup to spare on
placement parasitics. Neither probe was routed in detail.

ECO selection
-------------

The ECO's setup swaps now take each failing path's slowest cells first, a fifth of each cell's delay
expected as gain, until the shortfall is covered; the hold swaps take one cell a path a round, the launching
scan flop first on a scan link (commits 8cd5dfe and ed5d0bd). Both were compared with the rules of fe9c448 on
unrouted databases of ``build/flowH``, with raised aims to give them work:

========================================================  ===============  ===============
probe                                                     fe9c448 rules    new rules
========================================================  ===============  ===============
setup, placement, aim 75 ps (330 endpoints)               2,202 swaps,     125 swaps,
                                                          +77 ps           +75 ps
hold, hold stage C on placement parasitics, margin 4 ps   2,268 swaps,     1,807 swaps,
                                                          346 scan misses  302 scan misses
========================================================  ===============  ===============

The hold probe is harsher than a routed ECO (the fast corner read -23 ps on placement parasitics there),
and neither rule has been run on a routed database.

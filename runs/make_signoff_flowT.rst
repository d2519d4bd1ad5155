Clean-checkout run build/flowT of the mended RTL
================================================

Flow run ``build/flowT`` is ``make signoff FLOW_THREADS=12 THREADS=8`` from a fresh clone of commit e3c4f68
(the RTL of 50bd6f1, with the four function faults mended), with an empty ``build/`` and an empty ``HOME``,
started at 02:00:20 UTC. No other flow ran beside it. Every figure here is from that run's logs unless it
names another run.

Stages up to the detailed route
-------------------------------

Every stage from synthesis through the global-route hold stage printed the same figures as
``build/flowV`` (commit 65e675b, whose scripts up to that stage are the same; runs record "Clean-checkout
run build/flowV of the mended RTL"), so the stages repeat at a fixed thread count:

.. code-block:: text

   flow: synthesised area 24532 um2, 54.6% of this L, filling an L of height 177.0 um to 47%
   flow: placed wns 0.049 ns, tns 0.000 ns, hold 0.023 ns
   flow: 113370 cells, 0.4% SLVT
   flow: after the tree at slow, setup wns 0.005 ns, hold wns -0.042 ns
   flow: after the tree at fast, setup wns 0.262 ns, hold wns -0.031 ns
   flow: global route at slow, setup wns 0.010 ns
   flow: hold mend added 625 delay cells and stepped 698 up a size
   flow: global route after hold repair at slow, setup wns 0.006 ns, hold wns 0.011 ns
   flow: global route after hold repair at fast, setup wns 0.263 ns, hold wns -0.002 ns
   flow: global route after hold repair, 0 slew and capacitance violations at both corners
   global-route: overflow 0 after hold repair
   flow: 24 unread SRAM outputs covered by M4 stubs

Times, from the databases' dates: synthesis 3 min (02:03), global placement 31 min (02:34), repair and
detailed placement 3 min, the tree 2 min, the setup repair after the tree 12 min, the three hold stages of
the tree 14 min (5_cts.odb at 03:05), the global route and its repair 22 min (03:27) and the global-route
hold stage 30 min (03:57): 1 h 57 min from the clone to the detailed route. ``build/flowV`` took 3 h 36 min
for the same stages with a second flow run beside it.

The detailed router's memory
----------------------------

The first detailed route started at 03:57 at 8 threads (commit 858cd69). Pin access and track assignment
took about 7 minutes; the router's first pass took 28 min 50 s and ended with 76,966 violations at a peak of
42,977 MB by the router's own count. The resident size climbed through the first pass in steps (14.8 GB at
10% of it, 26.8 GB at 20%, 40.6 GB at 80%) and reached 46.4 GB of the machine's 47.2 GB (no swap) 30% into
the second pass.

A call of the C library's ``malloc_trim(0)`` into the running router from ``gdb`` then brought the
resident size from 46.4 GB to 29.2 GB: 17.2 GB of it were pages that the router had freed and the
allocator had kept. A second such call, 8 minutes later, left every thread of the router waiting on a
lock (the call had been made on a thread that was itself inside the allocator), and that route was
stopped at 04:53, 40% into its second pass. Its log is kept as ``logs/5_2_route_stopped.log``.

Commit 8abff80 then ran the route with the allocator's mmap threshold fixed at 128 KiB
(``MALLOC_MMAP_THRESHOLD_``), on the reasoning that the workers' large arrays would then be mapped
and unmapped one by one. The route was started again from the hold-stage database at 04:53 in the same
clone, brought to 8abff80, which changes no prerequisite of any earlier stage. It gave the same violation
counts as the first attempt and the same resident size (14.6 GB at 10% of the first pass, against 14.8 GB):
the fixed threshold did not lower the router's memory.

From 05:22 the router was kept below the machine's memory by calling ``malloc_trim(0)`` from ``gdb``
whenever less than 7 GB was free, with ``unwind-on-timeout`` set so that a call that waits more than 60 s
is unwound and the same call made on the next thread; a test program of nine threads that allocate
without pause showed such calls on a thread inside the allocator time out and unwind, and the program go
on, every time. Each call and its effect is listed below. These calls change no result of the router:
they only return freed pages to the system.

From 05:22 to 06:40 the watch made 24 calls on the route; 14 of them handed back between 2.9 and 35.0 GB
(for example 41.7 to 6.7 GB at 06:22), the others little, since the router's own use then stood near
42 to 44 GB. Two calls timed out on the router's first thread and were unwound, and the same call on the
second thread returned. The lowest free memory read before a call was 4.0 GB. The router's own peak
was 44,141 MB.

The detailed route, attempt of 04:53
------------------------------------

Twenty passes in 2 h 10 min 26 s of routing (14 h 55 min of processor time), after pin access and track
assignment of about 8 min. Violations after each pass:

.. code-block:: text

   76966 23383 21476 2024 648 248 163 111 63 16 9 9 3 3 2 2 2 2 2 2

The first two passes gave the same counts as the attempt of 03:57 (76,966, and 62,392 at 30% of the second
pass in both), so neither the fixed mmap threshold nor the calls into the allocator changed what the router
did. The route ended at 07:11 with two markers, both metal spacing between a signal wire and the
obstruction of an SRAM macro's edge at x = 218.88 um: one on M2 (net ``u_ring.cfg[67]``) and one on M4
(net ``u_ring.config_value[22]``). build/flowY's route at 12 threads (commit 0e1d131) ended clean after
13 passes in 1 h 35 min.

The route mend
--------------

The route mend stage stopped at once on the first marker: the router's report writes net names with
escaped brackets (``u_ring.cfg\[67\]...``), and the mend read its sources as a Tcl list, which dropped
the backslashes, so the name matched no net of the database. Commit c658b47 splits the sources at white
space and looks the name up as written and with the escapes removed. Run again in the same clone, the
mend's first run stopped on DRT-1231 (a pin without an access point) at the scan input of
``u_crossbar.g_queue[6].g_slots.payload[285]``, whose net was listed for the next run as the stage intends,
and its second run started at 07:30. The mend's router rose to 40.0 GB by 20% of its first run's pass, so
the same watch called into it too (07:26 and 07:27, 43.5 to 23.0 GB).

A test on the same hold-stage database with jemalloc preloaded (5.3.0, the system's package) held 14.1 GB
at 10% of the first pass (against 14.6 GB with the C library's allocator) and 27.8 GB four minutes in; it
was stopped there for the machine's memory while the mend ran beside it. It does not lower the router's
memory enough to matter, and the flow does not use it.

What this run has not yet done
------------------------------

The session ended the run in the route mend's second run. No extraction, ECO, final, GDS, sign-off or
hand-off figure of the RTL of 50bd6f1 exists. The routed database of this run (``5_2_route.odb``, commit
8abff80's scripts, which differ from c658b47 only in the mend and the route's environment) is the start
for the next one, if the build folder survives; otherwise a clean checkout takes about 2 h to the route,
2 h 20 min for the route and about 1 h 30 min from the route to the end of the sign-off, more than one
session holds. The router's memory is near the machine's: the route of 03:57 had reached 46.4 GB of 47.2 GB
before the first call into the allocator, so a route at 8 threads without such a watch may not finish on
this machine, and one at more threads is not expected to.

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

The route mend, ECO and final stages
------------------------------------

The same clone, brought to commit 42ab195 (its flow scripts are those of c658b47), was run again from the
routed database at 14:02 UTC on the next day with ``make signoff FLOW_THREADS=12 THREADS=8`` and the same
malloc_trim watch beside it. The mend's first run stopped on DRT-1231 at the same scan input as before and
listed its net; the second run destroyed the wires of the three nets and routed them again in 36 min
(peak 44,069 MB, 24 calls of the watch, the lowest free memory before a call 3.0 GB), and it left the same
two markers:

.. code-block:: text

   flow: route mend, wires of u_ring.cfg\[67\]$_SDFFE_PP0P__QN destroyed (10 guides kept)
   flow: route mend, wires of u_ring.config_value\[22\]$_DFFE_PP__QN destroyed (18 guides kept)
   flow: route mend, wires of u_crossbar.g_queue\[6\].g_slots.payload\[30\]$_SDFFE_PP0P__QN destroyed (31 guides kept)
   flow: route mend left 2 markers

The routed design lost 41 ps of setup against the global-route hold stage's estimate, and the ECO's
threshold-voltage swaps recovered 12 ps of it:

.. code-block:: text

   flow: eco before at slow, setup wns -0.035 ns, hold wns -0.005 ns
   flow: eco before at fast, setup wns 0.264 ns, hold wns -0.008 ns
   flow: eco round 5, 26 failing endpoints, 0 cells swapped to SLVT, setup wns -0.023 ns at slow
   flow: eco slew, 2 signal nets over the 320 ps limit after the swaps
   flow: eco after at slow, setup wns -0.023 ns, hold wns 0.010 ns
   flow: eco after at fast, setup wns 0.264 ns, hold wns 0.002 ns
   flow: eco 134390 cells, 3.1% SLVT, 536 RVT
   flow: final at slow, setup wns -0.023 ns, hold wns 0.010 ns

The GDS was written at 15:17:52. The final design holds 134,390 cells against 116,289 in ``build/flowY``,
whose RTL was older.

Sign-off
--------

``make signoff`` ended with:

.. code-block:: text

   SIGNOFF FAIL task_manager (not signed off): 22 passed; failed: gatesim, routing, slack, clocks,
   electrical; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Failed and open items
   :header-rows: 1

   * - Item
     - Finding
     - Cause, as read from the design
   * - slack
     - setup -23.3 ps at SS, 6 of 48,655 endpoints, -53 ps in all
     - the directory's request registers are gated by one clock gate (split in three) whose enable is the
       crossbar's directory grant; the gate is clocked 228 ps before ``u_directory.fwd_valid``, which
       launches the path through the crossbar's arbiter
   * - clocks
     - port skew 102.3 ps at SS and 72.9 ps at TT against 58.8, at ``g_bank[1].u_bank.swept``
     - the register's leaf net carries three wire buffers (``max_length20841``, ``wire20840`` and
       ``wire20807``), so its clock arrives 501 ps against a mean of 399 ps
   * - electrical
     - slew 428 ps at SS against 320 ps at ``cell_3031/A`` and ``cell_9234/A1``
     - the ``scan_mode`` port drives three cells 75 um apart without a buffer: the port buffers and the
       electrical repair skip a net held by case analysis
   * - routing
     - two metal spacing markers (M2 and M4) at x = 218.87 um
     - the router's two markers against an SRAM obstruction, which the mend did not clear
   * - gatesim
     - ``test=network`` and ``test=workload,seed=1`` fail from an all-ones start, on the synthesised and
       the final netlist
     - ``test=network`` fails the same way on the RTL from all ones (``+verilator+rand+reset+1``): task
       1460 of the router-buffer case is never dispatched. The workload run misses its held window
       (``sustained_rate_held_core``)
   * - drc (open)
     - M4.S.2, 80 markers in the 113 windows drawn, from (79.29, 121.12) um
     - the SRAM abstracts, as before (the ``tool:`` row)

The flow's own checks in the same run: ``check-clocks`` failed on the same register (106.0 ps at slow, 75.6 ps
at typical), ``check-m4-spacing`` found none of the design's own M4 pairs, and the floorplan and scan check
failed twice. Utilisation was 66.4% (29,822 um2 on 44,914 um2) against the check's ceiling of 65%. Its scan
chain check failed 501 registers "on no clock": they were the registers that the ECO had swapped to RVT,
which the check read without their Liberty. Commit 9831ad3 reads the RVT views there, and the check then
passes on this database; the utilisation stays over.

Useful skew in the ECO
----------------------

Probes on the ECO's database, timed on the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Change
     - Setup at SS
     - Hold at SS / FF
   * - the ECO as run
     - -23.3 ps
     - +9.5 / +2.0 ps
   * - the three launching registers to SLVT
     - -21.6 ps
     - +9.5 / +2.0 ps
   * - and the four copies of the clock gate to SLVT
     - -13.8 ps
     - +8.2 / +0.9 ps
   * - and the gate's leaf buffer and the buffer above it to LVT
     - -3.7 ps
     - +8.2 / +0.9 ps

Commit fbd4d7c makes that a step of the ECO (swaps on the capture clock path under clock buffers with at most
256 clock pins below them, each kept only if setup rises and hold stays). Run on this design in a scratch
folder it kept 6 of 8 swaps and left -15.5 ps (total -29 ps); the leaf buffer drives four clock gates with
more pins below them and was not tried. A copy of the clone brought to fbd4d7c ran the ECO with that step, the final stage, the GDS and
``make signoff THREADS=6`` (16:07 to 17:39 UTC). The sign-off read the same -15.5 ps (5 endpoints, -29 ps in all)
and failed the same five items; hold was unchanged (+1.1 ps at FF). The own netlist checks (scan shift,
four-state, latency) could not build there, since the cell models had no SLVT clock gate; commit f4f9761 adds
the SLVT and RVT clock gates to them. Commit 2eea320 takes the directory's 68 request registers off the
clock gate instead, so that their enable is timed to the registers' own clock (synthesis then makes 396 clock
gates against 397), and gives ``scan_mode`` its port buffer and electrical repair.

What is open
------------

The failure from an all-ones start was the testbench's. Both bench clocks were declared without a value, so
from all ones they started high, the first falling edge came at time 0, and ``rst_n`` and ``ring_rst_n`` were
released one edge early (cycle 15 against 16). The clock domains then ran about three cycles apart from the
default start, and in that timing the router-buffer case deadlocked itself: task 1460 was queued for core 0,
which had spent its four credits on tasks 1461, 1462, 1465 and 1466 (cycles 25471 to 25489), and the case
waited for 1460 before completing any other. The same case also failed from the default start with
``+ring_phase_ps`` between 0 and 750. Commit ffdeeb2 starts both clocks low in their declarations, and commit
a6972eb completes the case's tasks in the order they are dispatched; with both, ``test=network``, ``keys``,
``errors``, ``review``, ``cases``, ``limits`` and ``random,seed=3`` pass from all ones and from all zeros on
the RTL, and ``test=network`` passes at every ring phase from 0 to 4,750 ps in steps of 250 ps. On the
copy with the useful-skew ECO, brought to commit 52fef9e, ``signoff run --only gatesim`` then passed 24 of 24
items on the synthesised and the final netlist (1,620 s), and ``make -f flow/checks.mk own-checks`` passed:
scan shift of 17 chains, four-state, and a worst decrement of 6 cycles in all 48 pairs.

The late port register is not specific to this placement: the tree stage of the next run, ``build/flowAA``,
reports ``g_bank[0].u_bank.swept`` 114.8 ps after the register mean, and its clock-gate moves do not reach it.
Each bank's ``swept`` register drives ``req_ready`` of every port through ``open_ports``, so all six are port
registers, and they sit in the banks far from the ports' clock leaves. Commit 560679b opens the ports from a
register of their own instead (one cycle later, 261 cycles after ``rst_n``), ``build/flowAA`` was stopped at
its setup stage, and ``build/flowAB`` starts from a clean checkout of that commit.

This layout of the RTL of 50bd6f1 does not sign off. The flow changes of commit 2eea320 act before placement,
so the next layout starts from a clean checkout. The malloc_trim watch is replaced by
``flow/route_trim.c`` (commit 4aec7ba), which the route and the mend preload.

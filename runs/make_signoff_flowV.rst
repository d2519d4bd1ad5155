Clean-checkout run build/flowV of the mended RTL
================================================

Flow run ``build/flowV`` is ``make signoff FLOW_THREADS=12 THREADS=8`` from a fresh clone of commit 65e675b
(the RTL of 50bd6f1, with the four function faults mended), with an empty ``build/`` and an empty ``HOME``,
started at 14:29:49. It ran synthesis through the global-route hold stage unattended. Its detailed route
was stopped in its second pass, for the reason below, and the route was started again at 8 threads in the
same clone with commit 858cd69's ``flow/flow.mk``, which changes only the threads of the detailed route and
its mend. No routed, final or sign-off figure of this RTL exists yet. Every figure here is from that run's
logs unless it names another run.

Stages
------

.. code-block:: text

   flow: synthesised area 24532 um2, 54.6% of this L, filling an L of height 177.0 um to 47%
   flow: cells need 54.6% of the rows, placing at density 0.60
   flow: placed wns 0.049 ns, tns 0.000 ns, hold 0.023 ns
   flow: 113370 cells, 0.4% SLVT
   flow: after the tree and setup repair, wns 0.005 ns, tns 0.000 ns
   flow: after the tree at slow, setup wns 0.005 ns, hold wns -0.042 ns
   flow: after the tree at fast, setup wns 0.262 ns, hold wns -0.031 ns
   global-route: overflow 0
   flow: global route at slow, setup wns 0.010 ns
   flow: before hold repair at slow, hold wns -0.053 ns
   flow: before hold repair at fast, hold wns -0.040 ns
   flow: hold left at u_dispatch.g_queue[1].u_queue.u_macro/raddr_in[0]
   flow: hold mend added 625 delay cells and stepped 698 up a size
   flow: slew split done, 14 nets left over 200 ps
   flow: global route after hold repair at slow, setup wns 0.006 ns, hold wns 0.011 ns
   flow: global route after hold repair at fast, setup wns 0.263 ns, hold wns -0.002 ns
   flow: global route after hold repair, 0 slew and capacitance violations at both corners
   global-route: overflow 0 after hold repair
   flow: 24 unread SRAM outputs covered by M4 stubs

Synthesis to the tree's database took 1 h 58 min (14:29 to 16:27), the global route and its repair 38 min,
and the hold stage 1 h 0 min; the hold stage's repair inserted 980 hold buffers. Up to the tree the figures
equal those of staged run build/flowB (same RTL and the same scripts up to that stage), so the stages repeat
at a fixed thread count. build/flowB's tree taken through the global route and the hold stage of 65e675b at
3 threads beside this run printed the same figures up to the hold mend (+10 ps after the global route's
repair, hold -53 and -40 ps before the hold repair, 625 delay cells and 698 steps) and was stopped there. The hold stage on the global route's parasitics (commit 438f225) and its EST-0104
fix (292a440) ran here for the first time on a clean checkout and stopped on nothing.

Compared with fe9c448 (staged run build/flowH on the same scripts up to the tree, runs record "Hold stage
and ECO probes on a clean checkout of fe9c448"), setup at slow is +5 ps after the tree against +40 ps, and
+6 ps after the hold stage against +41 ps in probe D. Setup is met at every stage, but with little margin
for the detailed route, which took 43 ps from the hold stage on build/flowZ. The ECO on the routed database
is the stage that must make up the difference.

Where setup binds after the tree
--------------------------------

The tree stage's report (``reports/cts_setup_slow.txt`` of build/flowB, which is the same database) gives
the worst path at +5.3 ps: from ``u_directory.fwd_valid`` through the directory's forward hold
(``hold_forward``), the crossbar's directory arbiter (the least-recently-granted pick and the AND-OR
select of the winner's entry), the directory's set comparison in ``req_ready``, and back into the crossbar
as ``granted``, which enables the clock gate of the directory arbiter's order bits
(``u_crossbar.cell_27677``, whose ``ENA`` is ``g_arbiter[6].granted`` in the synthesised netlist). The path
takes 885 ps from the register's clock pin to the enable. ``flow/setup_endpoints_probe.tcl`` on the same
database ranked 43 endpoints within 40 ps (its slacks read the slow corner alone and are not the stage's
own, see its header): the clock gates of the directory arbiter, crossbar queue 7's payload inputs, bank 0 to
2 clock gates and operand registers, a few core response outputs, and two directory registers. No other
unit's paths come within 40 ps.

The detailed route at 12 threads
--------------------------------

The first pass took 40 minutes and ended with 76,383 violations (62,234 on build/flowY). Its peak was
44,131 MB by the router's own count, and the process held 45.4 GiB resident of the machine's 47 GiB, which
has no swap; the second pass had printed nothing 38 minutes later. build/flowY, with 116,289 cells,
routed all 13 passes in 1 h 35 min at 12 threads with a peak of 42.7 GB. The run was stopped there, the
log kept as ``logs/5_2_route_12threads.log``, and commit 858cd69 limits the detailed route and the route
mend to 8 threads unless ``ROUTE_THREADS`` asks for more. The route at 8 threads on the same hold-stage
database is below.

The detailed route at 8 threads
-------------------------------

Started at 19:34 in the same clone (``make route FLOW_THREADS=12``, which runs the router at 8 threads).
Pin access took 11 min 24 s (8 min 12 s at 12 threads). The router holds its pass reports in its log's
buffer, so only the process's resident size was read: 21.7 GB at 19:54 and 32.5 GB at 20:09. The session's
end stopped the route there, before its first pass reported; whether 8 threads keep the peak clear of the
machine's memory is not yet known.

What stays open
---------------

- The routed design, the ECO, the final stage, the GDS, ``make signoff`` and ``make handoff`` of this RTL.
  The hold-stage database of this run is the start for the route: commit 858cd69 changes no prerequisite of
  the stages before it.
- Whether the ECO's swaps (commits 8cd5dfe and ed5d0bd) make up the setup that routing takes; they have
  been run on placed databases only.
- The M4 stubs on the 24 unread SRAM outputs (commit 8f5743d) have not yet been seen in a routed run.

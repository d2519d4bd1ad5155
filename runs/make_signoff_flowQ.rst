Fifth routed design (build/flowQ)
=================================

Flow run ``build/flowQ`` is ``make signoff FLOW_THREADS=12 THREADS=8`` started at 14:48 in a fresh clone
of commit 2386bdf with an empty ``HOME`` and an empty ``build/``. Before its clock tree stage the clone was
brought forward to commit ce0a31a, which changes the tree's repair script (the port register rounds, see
runs record "Closure probes on the placement of build/flowM") and adds checks and records that no earlier
stage reads. Every stage from the tree on therefore ran with the scripts of ce0a31a, and the stages before
it are those that a clean checkout of ce0a31a would make. The RTL is that of commit 3b46179 (returned errors,
kept reset gates, the walker's node insert), synthesised with the memories mapped first.

Stages
------

.. code-block:: text

   flow: synthesised area 21433 um2, 47.7% of this L, filling an L of height 165.4 um to 47%
   flow: placed wns 0.047 ns, tns 0.000 ns, hold 0.030 ns
   flow: 94287 cells, 2.2% SLVT
   flow: split 162 clock gates wider than 30 um into 878 more copies
   flow: 19120 clock pins, 0 connected again after the tree, none left open
   flow: port registers round 3, -28.6 ps (g_port[7].u_port.entry_full[5]...) to 43.7 ps (u_crossbar.g_queue[7].g_slots.valid[0]...)
   flow: after the tree and setup repair, wns 0.028 ns, tns 0.000 ns
   [INFO RSZ-0032] Inserted 9253 hold buffers.
   flow: shift mode at slow after repair, hold wns 0.031 ns
   flow: after the tree at slow, setup wns 0.001 ns, hold wns 0.013 ns
   flow: after the tree at fast, setup wns 0.257 ns, hold wns -0.001 ns
   flow: global route overflow 0 gcell tracks in the congestion report
   flow: global route at slow, setup wns 0.017 ns

=================================  ===========================  ===========================
figure                             build/flowM (53b62e0)        build/flowQ (ce0a31a)
=================================  ===========================  ===========================
cells after synthesis              91,200                       92,581
placed setup at SS                 -0.003 ns                    +0.047 ns
cells placed, SLVT share           91,767, 0.2%                 94,287, 2.2%
clock pins left open by the tree   1 (u_walker.cell_31889)      0
port registers after the tree      -92.1 to +72.0 ps (flowP)    -28.6 to +43.7 ps
setup after the tree at SS         -0.003 ns                    +0.001 ns
hold after the tree, SS and FF     +0.020 and +0.009 ns         +0.013 and -0.001 ns
global route overflow              0 (30.3%)                    0 (31.8%)
setup on the global route at SS    -0.016 ns                    +0.017 ns
=================================  ===========================  ===========================

The port register figures are the tree repair's own, at SS on the placement estimate; ``build/flowP``'s are
given for ``build/flowM``'s placement, since ``build/flowM`` measured them only after routing. The hold
repair took the setup margin that the tree stage had left (+0.028 to +0.001 ns at SS), and one endpoint stayed
below zero at FF (``g_port[1].u_port.entry_data[250]``, -1 ps). Ready queue 3's macro was clocked 4.4 ps after
the register mean, against the 50 ps lead.

Own checks on the tree database
-------------------------------

The own clock and scan shift checks were run on ``5_cts.odb`` with wires estimated from the placement
(``scripts/check_clocks.tcl`` one mode and corner a run, and ``make -f flow/checks.mk scan-shift`` with
``CHECK_DB`` set to it):

.. code-block:: text

   check-clocks: clk func slow insertion mean 413.3 ps (343.4 to 477.0), port registers within 53.8 ps of the mean (limit 58.8)
   check-clocks: clk func typical insertion mean 315.8 ps (260.9 to 367.6), port registers within 46.4 ps of the mean (limit 58.8)
   check-clocks: clk func fast insertion mean 261.4 ps (215.0 to 307.6), port registers within 42.1 ps of the mean (limit 58.8)
   check-clocks: worst slew at a register clock pin 36.5 ps at u_dispatch.g_queue[0].u_queue.u_macro/rclk
   check-clocks: worst clock slew 85.8 ps at clkbuf_macro_6/A over 31868 pins
   trace: 17887 flops on 17 chains, 17887 scan flops in the design
   scan-shift: PASS, 17 chains in 532 s

Both modes pass at every corner on this estimate. ``build/flowM``'s final database, with routed parasitics,
failed the same clock check at 105.1 ps (SS) and 72.3 ps (TT), and its scan shift failed on the ten
unclocked registers. The worst clock slew is at the input of a macro's clock buffer, not at a register.

Detailed routing
----------------

Detailed routing began at 17:21 on twelve threads. Its first iteration left 60,557 violations (55,521 on
``build/flowM``) in 35 minutes, at 40.4 GB. The run was stopped during the second iteration at 18:29,
because it could not reach the ECO stage and the sign-off before this round had to land; the global route
database ``5_1_grt.odb`` is where the next run starts. No routed figure of ``build/flowQ`` exists.

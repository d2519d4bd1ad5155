Closure probes on the placement of build/flowM
==============================================

Each class of miss of the routed design ``build/flowM`` was tried first at the earliest stage that shows it,
on that run's own placement (netlist of commit 53b62e0) and with the flow scripts of the working tree that
became commit 2386bdf. Every probe ran beside other work on this machine, so its run time is only a rough
guide.

Setup margin before routing
---------------------------

The routed design missed setup by 0.056 ns at SS although its placement met -0.003 ns: the repair stopped at
zero, and the routed parasitics are about 50 ps slower than the placement estimate. Detailed placement was
run again from ``build/flowM``'s global placement with ``repair_timing -setup -setup_margin 59`` (5% of the
period) and with slew and capacitance repaired to 80% of their limits.

.. code-block:: text

   [INFO RSZ-0094] Found 567 endpoints with setup violations.
       final |  0 | 1740 | 79 | 5 | 99 | +0.1% | 57.451 | -3838.0 | 0.0 | 13 | u_crossbar.g_queue\[2\]...offer\[3\]
   flow: placed wns 0.056 ns, tns 0.000 ns, hold 0.030 ns
   flow: 91888 cells, 1.6% SLVT

================================  ==================  ======================
placement of build/flowM          margin 0 (flowM)    margin 59 ps (probe)
================================  ==================  ======================
worst setup slack at SS           -0.003 ns           +0.056 ns
total negative slack              -0.011 ns           0
cells                             91,767              91,888
SLVT share                        0.2%                1.6%
run time of the stage             about 3 min         18.6 min (loaded machine)
================================  ==================  ======================

Split clock gates
-----------------

Port registers behind a clock gate were clocked late, because a gate whose registers spread over 100 um
drives them through the long-wire buffers of the tree's wire repair. The tree was built again with every
clock gate wider than 30 um split into copies at the centres of its register groups (``flow/cts.tcl``).

.. code-block:: text

   flow: split 167 clock gates wider than 30 um into 857 more copies
   flow: 18746 clock pins, 0 connected again after the tree, none left open

The own clock check (``scripts/check_clocks.tcl``, mode func, slow corner, placement estimate) was run on
each tree before any repair:

===================================  ======================  ======================
tree on build/flowM's placement      whole gates (flowP)     split gates (probe)
===================================  ======================  ======================
clk insertion, mean (range)          436.6 ps (350-557)      395.2 ps (320-460)
port registers from the mean         86.6 ps                 64.3 ps
worst clock slew                     84.6 ps                 58.8 ps
===================================  ======================  ======================

Port register rounds
--------------------

After the tree, leaves with port registers more than 30 ps early get a BUFx4f, and clock gates with port
registers more than 30 ps late are moved one level up the tree (``flow/cts_repair.tcl``). On the split-gate
tree, at SS on the placement estimate:

.. code-block:: text

   flow: port registers round 1, -70.7 ps (...) to 62.2 ps (...), 41 leaf nets with early ones, 33 clock gates with late ones
   flow: port registers round 2, -48.5 ps (...) to 57.8 ps (...), 14 leaf nets with early ones, 17 clock gates with late ones
   flow: port registers round 3, -30.8 ps (...) to 42.4 ps (...), 2 leaf nets with early ones, 9 clock gates with late ones
   flow: port registers round 4, -29.2 ps (...) to 29.8 ps (...), 0 leaf nets with early ones, 0 clock gates with late ones
   flow: 57 clock buffers delay early port registers, 59 clock gate moves take late ones earlier

The first try moved the gates with the database's own calls before the round's buffers were inserted, and
OpenROAD stopped on ``[ERROR EST-0104] inconsistent parasitics state`` at the next ``insert_buffer``. The
moves now use the timing tool's pin commands and come after the buffers.

Hold in mode shift
------------------

The removal of ``ring_rst_n`` at its synchroniser is timed in mode shift alone, since mode func declares the
pin asynchronous, and the scan inputs missed hold after routing. ``flow/cts_shift_hold.tcl`` was run on the
hold-repaired tree of ``build/flowP`` (commit 0662ff3, from ``build/flowM``'s placement):

.. code-block:: text

   flow: shift mode at slow before repair, hold wns -0.046 ns
   flow: shift mode at fast before repair, hold wns -0.031 ns
   [INFO RSZ-0046] Found 44 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 19 hold buffers.
   flow: port hold scan_in[0] at 26.7 ps, delay cell on ...
   flow: port hold rst_n at 11.3 ps, delay cell on ...
   flow: shift mode at slow after repair, hold wns 0.018 ns
   flow: shift mode at fast after repair, hold wns 0.010 ns

Macro branches
--------------

Ready queue 3's macro was clocked 4.4 ps after the register mean on ``build/flowQ``'s tree, and five other
macros led by less than 38 ps, against 50 ps. On that tree, each macro left late by the hanging rounds was
fed from the tree net up to 150 um away whose arrival, less 0.2 ps a micron of buffered wire, came nearest to
its target, and ``repair_clock_nets -max_wire_length 40`` then buffered the new wires:

.. code-block:: text

   flow: 6 macros given a branch of their own
   flow: u_dispatch.g_queue\[3\].u_queue.u_macro clocked 104.5 ps ahead of the register mean, from net19052
   flow: u_dispatch.g_queue\[2\].u_queue.u_macro clocked -17.8 ps ahead of the register mean, from net19072
   flow: u_directory.g_way\[0\].u_entries.u_macro clocked -3.5 ps ahead of the register mean, from net19078
   flow: u_directory.g_way\[3\].u_entries.u_macro clocked 99.9 ps ahead of the register mean, from net19076

The wire repair buffered the other macros' feeds too, and the leads spread from -17.8 to 104.5 ps, wider than
before (-4.4 to 61.7 ps). The step was not adopted. A branch of its own needs its delay set after the wire is
buffered, a round at a time, which was not tried.

Not checked in these probes: any of them through routing (flow run ``build/flowQ`` carries them all), the
hold slack of mode func after the shift repair, and the power of the 857 extra clock gates.

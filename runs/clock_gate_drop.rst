Clock gate left without a clock by the tree builder
===================================================

On flow run ``build/flowM`` (netlist of commit 53b62e0) the clock pin of clock gate
``u_walker.cell_31889`` was left unconnected after clock tree synthesis, so the ten registers
``g_port[6].u_port.node_taken[9:0]`` behind it had no clock. The own scan shift check found it on the
final database, and it made the sign-off's structure, equiv, constrained, gatesim, power and IR checks fail.
Commit 0662ff3 added a guard to the tree stage: a clock pin left open goes on the nearest leaf of the tree
that now clocks its old net, and any pin still open stops the flow. On ``build/flowP`` (the same placement)
the guard reconnected the pin to ``clknet_leaf_20_clk``.

Cause
-----

The tree was built again from the placement of ``build/flowM`` with the tree stage of commit 0662ff3, with
one change at a time and with prints of the pin's net after each command (two threads, about three minutes
a run). The pin is already open right after ``clock_tree_synthesis``. The tool's own sink count shows the
loss:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 312 sinks.
   [INFO CTS-0098] Clock net "clk"
   [INFO CTS-0099]  Sinks 311
   probe: after_cts: u_walker.cell_31889/CLK net NULL
   probe: after_cts: u_walker.cell_31889 at 168334 92069 MY CLK pin 168820 92225
   probe: after_cts: u_walker.cell_18350 at 168335 92069 R0 CLK pin 168820 92225

Before it builds the tree, ``clock_tree_synthesis`` moves every clock gate to the centre of the box around
its registers. ``u_walker.cell_31889`` clocks port 6's ``node_taken`` and ``u_walker.cell_18350`` clocks
port 3's. The two boxes differ but have the same centre (168334, 92069 dbu). The tool moves the second gate
by one database unit to keep the instances apart, but the gates are mirrored (MY and R0), so their clock
pins land on the same point. The tree builder keys its sinks by location, so one gate goes into its leaf
twice and the other into none. The upstream source that was read for this may differ from the installed
build in detail; the symptom and the counts are from the installed tool.

.. list-table::
   :header-rows: 1

   * - Tree run
     - Change
     - Pin after the tree
     - ``clk`` sinks out of in
   * - base
     - none
     - open
     - 311 of 312
   * - norepair
     - no ``-repair_clock_nets``
     - open
     - 311 of 312
   * - nodummy
     - ``-dont_use_dummy_load``
     - open
     - 311 of 312
   * - noinsdelay
     - ``-no_insertion_delay``
     - open
     - 3,143 of 3,144
   * - noclustering
     - no sink clustering options
     - open
     - 311 of 312
   * - keepsram
     - SRAM clock pins left on ``clk``
     - open
     - 339 of 340
   * - fixicg
     - every clock gate fixed during the tree
     - connected
     - 312 of 312
   * - holddup
     - only ``u_walker.cell_31889`` fixed
     - connected
     - 312 of 312

No option of the command turns the move off. Fixing every gate during the tree avoids the drop but raised
the setup skew from 261 to 346 ps in these runs. No reported issue of the tool matches this case exactly; the
closest is OpenROAD issue 9313, where a clock buffer placed on a sink's position loses that sink in the same
location-keyed table.

Fix
---

The guard of commit 0662ff3 stays. Commit 2386bdf splits every clock gate whose registers spread wider than
30 um before the tree (see the specification, "Clock structure"), which changes the gates that the tool moves.
On ``build/flowM``'s placement the tree with the split gates connected every one of its 18,746 clock pins
without the guard's help. A pair of gates with the same centre can still happen, so the guard remains the
protection, and it stops the flow when a pin stays open.

Not done: the targeted fix (fixing one gate of each pair with the same centre during the tree) was tried on
the tree alone and not carried through routing.

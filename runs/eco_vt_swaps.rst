Routed ECO by threshold-voltage swaps
=====================================

Commit bd0719a extends the routed ECO stage (``flow/eco.tcl``), which until then swapped LVT cells on failing
setup paths to SLVT, with two more passes that keep every wire:

- slew: the driver of each signal net with a pin over 300 ps at either corner, on the flow's extraction of
  the routed design, is swapped from LVT to SLVT;
- hold: each combinational cell of a path that misses hold by less than 2 ps at either corner is swapped one
  step slower (SLVT to LVT, LVT to RVT), one at a time, and kept only while setup at the slow corner stays at
  or above zero. Registers, clock gates and clock cells keep their flavour. A swap that takes a net over
  300 ps is undone.

An ASAP7 cell and its other-Vt twins share footprint and pins, so no net is routed again. The RVT views are
read by the stages that read the ECO's database (``flow/rvt.tcl``): the ECO, the final stage, the GDS and the
picture, the clock check, the cell models of the netlist checks and the hand-off.

Probe on build/flowU's routed database
--------------------------------------

The ECO of bd0719a was run, outside make, on staged run ``build/flowU``'s routed database
(``5_2_route.odb``, stages of commit 1762d46) and its flow extraction (``5_3_eco_before.spef``), in a folder of
its own with two threads, followed by the final stage, the GDS stream and the clock check (mode func at the
fast corner) on its result. The figures are the flow's own extraction; the sign-off did not read this
database.

.. code-block:: text

   flow: eco before at slow, setup wns -0.017 ns, hold wns -0.001 ns
   flow: eco before at fast, setup wns 0.281 ns, hold wns -0.010 ns
   flow: eco round 1, 14 failing endpoints, 39 cells swapped to SLVT, setup wns 0.003 ns at slow
   flow: 37 pins over 300 ps, on 3 signal nets
   flow: eco slew, driver place10872 of net10871 swapped to SLVT
   flow: eco slew, driver place15367 of net15360 swapped to SLVT
   flow: eco slew, 0 signal nets over the 320 ps limit after the swaps
   flow: eco hold round 1, 33 endpoints under 2 ps, 52 of 52 candidates swapped one step slower, hold wns 0.010 ns slow, -0.002 ns fast
   flow: eco hold left -2.1 ps at u_dispatch.g_queue[1].u_queue.u_macro/raddr_in[0]
   flow: eco hold left -1.1 ps at u_dispatch.g_queue[1].u_queue.u_macro/raddr_in[3]
   flow: eco after at slow, setup wns 0.003 ns, hold wns 0.010 ns
   flow: eco after at fast, setup wns 0.281 ns, hold wns -0.002 ns
   flow: eco 112785 cells, 3.9% SLVT, 52 RVT
   flow: final at slow, setup wns 0.003 ns, hold wns 0.010 ns
   flow: final at fast, setup wns 0.281 ns, hold wns -0.002 ns
   check-clocks: PASS in mode func at fast

.. list-table::
   :header-rows: 1

   * - build/flowU, flow extraction
     - ECO of commit 1762d46
     - ECO of commit bd0719a
   * - Setup at SS
     - +3 ps
     - +3 ps
   * - Hold at SS
     - -1 ps
     - +10 ps
   * - Hold at FF
     - -10 ps
     - -2.1 ps (2 inputs of ready queue 1's read address)
   * - Nets over 320 ps
     - 2
     - 0
   * - RVT cells
     - 0
     - 52

On ``build/flowU`` the sign-off read hold at -1.1 ps at SS and -5.2 ps at FF where the flow's extraction
read -1 and -10 ps, so the flow's fast-corner figure is the more pessimistic there. The two inputs left
are reached only through cells that are RVT after the swaps; only a delay cell, which needs a reroute,
would add more.

Three faults of the first versions, each seen in this probe and fixed before the commit:

- Read after the timing graph was built, the RVT Liberty stopped the session at the first swap (signal 6 in
  the graph's edge table); read before ``read_db``, the RVT LEF was lost, since ``read_db`` replaces the
  libraries that the platform's LEF made, and no swap was found. The ECO reads both after the database and
  before the constraints.
- Swapping while reading the paths found before the swap stopped the session (signal 11): the candidates are
  now all taken from the paths first.
- The platform holds two SIMPLE RVT libraries at FF, and the one named with the 211120 release declares the
  library of the 250407 release. Each RVT library is taken by the name of the LVT library's release, as the
  sign-off does; seven XOR, XNOR and half-adder cells whose arcs differ between the RVT corners (STA-1111)
  are left out of the swaps.

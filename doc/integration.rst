Integration guide
=================

The task manager is placed 32 times on the die, once for each eight-core
cluster. Each instance is the same flat ASAP7 block, ``task_manager``, on an
L-shaped outline, with the cluster's L2 controller in the notch of the L. The
block's eight cores abut its south edge in core order, the management network
router faces its west edge, and the register ring enters and leaves on the
notch's inner vertical edge. This guide gives what you need to place the
instances, feed their clocks, resets and supplies, test them, and time them
with the hand-off views (document "Hand-off views").

The clock figures come from the clean-checkout run ``build/flowY`` (commit
0e1d131, ``make signoff`` from a clean checkout, SIGNOFF OPEN with only DRC
M4.S.2 inside the kit's SRAM abstracts and the die area goal open; runs record
"Clean-checkout run build/flowY"), whose ``make handoff`` built the views that
match them. Unless a figure names another run, the others come from flow run
``build/flowN``: the routed database of flow run ``build/flowM`` (commit
53b62e0) taken through the ECO stage of commit 68ece72, which is not signed
off and keeps the fault that the tree builder left one clock gate without a
clock (``u_walker.cell_31889``, ten registers); ``build/flowY`` has a clock at
every clock pin.

Release 1.0 (commit 705cde6, flow run ``build/flowR``) has its own views. Its
hand-off notes give the clock references that its integration constraints
use: ``clk`` 366.6, 274.2 and 222.4 ps and ``ring_clk`` 162.8, 121.3 and
97.6 ps from the pin to the mean register arrival at SS, TT and FF. Its own
clock check on the routed extraction puts the ``clk`` registers' mean at
416.4, 308.1 and 247.6 ps (335.6 to 485.4, 251.3 to 358.5 and 202.6 to
288.7 ps) with the constraints' driving cell and derates, and every clock pin
of that database has a clock. The scan chain table below is that run's. The
other figures below have not been measured again on it.

Outline
-------

The die of the block is the bounding box of the L, with its origin at the
south-west corner. The notch is the north-east corner of the box.

.. list-table::
   :header-rows: 1

   * - Item
     - Size and place
   * - bounding box
     - 328.32 um by 164.16 um, 53,897.0 um2
   * - notch
     - x from 218.88 um to 328.32 um, y from 82.08 um to 164.16 um (109.44 um by 82.08 um, 8,982.8 um2)
   * - the L
     - 44,914.2 um2
   * - core area
     - inset 1.08 um (four rows) from every edge, rows of 0.27 um

The width is a whole multiple of the 0.054 um site and of every vertical
layer's pitch (0.036 um on M1 and M3, 0.048 um on M5, 0.064 um on M7, 0.08 um
on M9), and the height is 608 rows and a whole multiple of every horizontal
layer's pitch. An instance placed with its origin on a multiple of 8.64 um in
x and in y, the least common multiple of those pitches, the site and an even
number of rows, keeps the block's tracks and rows on the chip's when the
chip's are made from the chip's origin as the platform makes them. The block
was built, extracted and checked in orientation R0 only. A mirrored instance
puts its pins off the chip's tracks (the M5 tracks lie 0.012 um from the
origin on a 0.048 um pitch) and moves the notch to another corner, and no
mirrored view has been checked.

Pins
----

Every signal pin sits on one of three edges. The north edge, the east edge and
the notch's horizontal edge carry no pins, so another instance or a chip block
can abut them. The spans below are the pin centres in ``build/flowN``'s DEF.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge and layer
     - Span
   * - ``core<k>_*`` (``k`` from 0 to 7)
     - 132 for each core
     - south, M5
     - core ``k`` in the ``k``-th eighth of the edge, west to east, from core 0 at x 19.93 to 32.51 um to core 7 at x 287.87 to 300.44 um
   * - ``clk``, ``rst_n``
     - 2
     - south, M5
     - x 164.12 um and 164.22 um, in a 4 um gap between core 3 and core 4
   * - ``mgmt_*``
     - 132
     - west, M4
     - y 79.16 to 155.87 um
   * - ``scan_*``
     - 36
     - west, M4
     - y 29.44 to 32.80 um
   * - ``ring_*``
     - 20
     - notch's inner vertical edge (x 218.88 um), M4
     - y 83.05 to 90.35 um, 0.384 um apart, in the order ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0]`` to ``[7]``, ``ring_out_valid``, ``ring_out_data[0]`` to ``[7]`` from south to north
   * - ``VDD``, ``VSS``
     - 31 straps each
     - M7, over the whole L
     - see Power

The south and west pins are 0.024 um by 0.084 um and touch the die edge. The
ring pins are 0.3 um long and end on the notch edge. The pin order table of
the hand-off views gives every shape.

The notch and the L2 controller
-------------------------------

The block holds no cell, pin, wire or strap in the notch. Its database covers
the notch with a hard placement blockage and an obstruction on every routing
layer, and its abstract leaves the notch free on every layer. The L2
controller may therefore use the whole notch, on every layer from M1 to M9.

Over the L the abstract obstructs M1 to M7, apart from a window of one minimum
spacing around each pin, and leaves M8 and M9 free for the chip's power grid.
Do not route chip signals over the L, because the block's parasitics were
extracted with nothing above M7 and a wire there adds coupling that its timing
does not include. The kit's technology LEF has no overlap layer, so the
abstract's ``SIZE`` is the bounding box and the L is given only by the
obstructions. Your placer must allow the L2 controller to overlap the block's
bounding box inside the notch.

The block's shapes run up to the notch's edges. Its rows end on the inner
vertical edge, and its rails and signal wires come within 0.04 um of both
edges (in ``build/flowN``'s DEF, M1 wire centres reach x 218.853 um and
y 82.035 um). Keep the L2 controller's shapes at least one minimum spacing of each
layer from those edges, which a router that honours the abstract's
obstructions does.

The ring pins leave the block eastward on M4 into the notch, and the wires to
the neighbouring instances' ring pins must be routed through it. Leave them a
corridor along the inner vertical edge from y 82.08 um. The 20 pins take
7.3 um of the edge. The ``ring_clk`` tree starts at its pin on that edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Function period
     - Shift period
     - Registers
   * - ``clk``
     - south edge, between core 3 and core 4
     - 1.176 ns (850 MHz)
     - 10 ns
     - everything but the ring node
   * - ``ring_clk``
     - notch's inner vertical edge
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - 10 ns
     - ring node, register copies, ring side of both handshakes

Both trees are built inside the block. The block's port budgets count from a
reference clock arrival inside it, the mean arrival at its registers as the
sign-off's constraint helper computes it (``mean_clock_arrival``), so balance
the chip's ``clk`` tree to that reference rather than to the pin. The edge at
an instance's ``clk`` pin must lead the clock of the cores that abut it, and
of its router port, by the ``clk`` reference in the second column below. The
hand-off's constraints at the pins add the same figures to every port budget.

.. list-table:: Clock arrivals of clean-checkout run ``build/flowY``
   :header-rows: 1

   * - Corner
     - Reference of the constraints, ``clk`` and ``ring_clk``
     - ``clk`` at the registers, derated, mean (min to max)
     - ``ring_clk`` at the registers, derated, mean (min to max)
     - Port registers from the ``clk`` mean, at most
   * - SS (0.63 V, 100 C)
     - 365.0 ps, 163.5 ps
     - 415.5 ps (335.3 to 482.5)
     - 197.6 ps (173.5 to 204.7)
     - 50.1 ps
   * - TT (0.7 V, 25 C)
     - 273.1 ps, 121.7 ps
     - 307.4 ps (252.0 to 356.2)
     - 144.5 ps (128.4 to 149.9)
     - 41.0 ps
   * - FF (0.77 V, 0 C)
     - 221.3 ps, 97.8 ps
     - 246.7 ps (203.0 to 286.2)
     - 114.4 ps (102.9 to 118.8)
     - 35.9 ps

The reference is the insertion delay from an ideal edge at the pin to the
mean register arrival, as ``make handoff`` measured it on ``build/flowY``'s
final database, one OpenROAD run a corner and mode with only that corner's
Liberty, and the functional constraints without their driving cells. The
other columns are the own clock check's (``make check-clocks``) on the same
database and the flow's extraction: the late arrival of the rising edge at the
clock pin of every register (17,507 on ``clk``, 422 on ``ring_clk``), with the
constraints' derates and the BUFx4 driver at the pin, so they exceed the
reference. With the driver at the pin, the same helper that gives the
reference (``mean_clock_arrival``) puts the ``clk`` means at 386.1, 286.5 and
230.4 ps and the ``ring_clk`` means at 182.0, 133.6 and 106.2 ps; the
sign-off's clock check reports the same SS figures. The extraction has one process model, so the three corners differ
in their cells only. Mode ``shift`` uses the same trees, and the clock check
found the same arrivals in both modes.

The 18 SRAM clock pins are clocked ahead of the registers on purpose, to
meet the macros' 50 ps input hold. On the tree stage's estimates at SS they
lead the register mean by 41.6 ps on average and by -4.4 to 61.7 ps each:
ready queue 3's macro is clocked 4.4 ps after the mean and directory way 1
only 25.2 ps before it. Their input hold rests on hold cells, and the
sign-off passes hold at every corner.

The port registers are meant to arrive within 5% of the period (58.8 ps) of
the mean; the sign-off's clock check on ``build/flowY`` puts them within
48.9, 39.7 and 34.4 ps at SS, TT and FF. The hand-off's timing models carry
each port's own clock delay, so use them, not the mean, for port timing.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Released
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles, with both clocks running
     - on the third ``clk`` edge after it rises (two synchroniser stages, then one release flop for each unit)
   * - ``ring_rst_n``
     - ``ring_clk``
     - 8 ``ring_clk`` cycles, with both clocks running
     - on the second ``ring_clk`` edge after it rises

Both resets are asserted at once, without a clock edge, and asserting
``rst_n`` lowers every ``core<k>_req_ready`` at once through the release
flops' asynchronous clear. Every unit of the ``clk`` domain leaves reset on
the same edge, because its release flop samples the settled second stage. The
two resets need no order between them, and each may be asserted alone. The
ring clock must run for the ports to open, because after ``rst_n`` the block
sweeps its memories for 256 cycles and reloads every configuration register from the
ring domain, and every ``req_ready`` stays low until the cycle after both have ended (261
``clk`` cycles after ``rst_n`` rises in bench run ``test=resets``). After
power-up, software numbers the ring with an enumerate packet and writes the
configuration (document "Task manager interface", section "Configuration
ring").

The router port that faces an instance must be reset with the instance's
``rst_n``, because a credit link can't be reset from one end. It must return
its first credit on ``mgmt_tx_credit`` no earlier than 32 ``clk`` cycles after
``rst_n`` rises at the block, so that the block's synchroniser has released
its credit counter first. Flits in flight at a reset are lost.

A reset of one cluster alone affects its neighbours in two ways:

- ``rst_n`` alone keeps the ring node running, but it loses the tasks in
  flight between the cluster and its neighbours with their arrival credits. A
  neighbour left without credits never migrates a task to the cluster again.
  Software must follow the procedure of document "Task manager interface",
  section "Reset of one cluster alone", which clears the neighbour's enable
  bit for the cluster, waits, resets the cluster and sets the bit again.
- ``ring_rst_n`` alone stops the cluster's ring node. While it is low, and
  until its release, the node sends nothing, so every packet that reaches it
  is lost, including packets for the clusters behind it. Reset a ring node
  only while the ring is idle.

Power
-----

The block's supply pins are its M7 straps. Below them the block has its own
grid down to the rails.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Use
   * - M7
     - 0.544 um
     - 10.8 um (a VSS and a VDD strap, 0.48 um apart)
     - supply pins, vertical, from the south edge to the north edge, or to the notch's foot east of x 218.88 um
   * - M6
     - 0.288 um
     - 5.4 um
     - horizontal straps
   * - M5
     - 0.12 um
     - 5.4 um, 1.8 um over the macros
     - vertical straps
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails under the rows

The VSS straps are centred at x = 2.08 um + k * 10.8 um and the VDD straps
1.024 um east of them. There are 31 of each. Of these, 21 VSS and 20 VDD
straps run the full height, and the 10 VSS and 11 VDD straps under the notch
end at y 82.01 um.

The chip's grid uses M8 and M9 over the block. Run horizontal M8 straps of
both rails across the block and drop V7 vias onto every M7 strap of the same
rail that they cross. The block has no shape on M8 or M9 and adds nothing to
connect. The sign-off's power check of ``build/flowY`` reported 165.6 mW for
one instance on the workload run at TT (138.5 mW of it in the SRAM macros'
models, 12.2 mW in the clock), about 237 mA at 0.7 V, or about 5.3 W for the
32 instances.

The static IR drop allowed within the block is 2% of the supply a rail (14 mV
at 0.7 V), from the block's M7 pins to its cells. The chip's own drop in M8,
M9 and the vias onto M7 adds to it, so your grid must hold the M7 straps to
the chip's share of the budget. The sign-off's IR check of ``build/flowY``
measured 1.06% on VDD and 1.03% on VSS (7.42 and 7.24 mV), both at bank 4's
macro, with the supplies ideal at the M7 pin shapes. The strap pitches were
derived from an estimate of 1.1% a rail (specification, section "Power grid").

Scan
----

Scan is full, with 16 chains in the ``clk`` domain and one in the ``ring_clk``
domain, so no chain crosses between clocks. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. Every scan flop inverts, since it has only
a ``QN`` output.

.. list-table:: Chains of ``build/flowR``
   :header-rows: 1

   * - Chains
     - Shift clock
     - Flops
     - Inversions
   * - 0, 3, 6, 9, 12
     - ``clk``
     - 1,091 each
     - 1,091 each
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14, 15
     - ``clk``
     - 1,092 each
     - 1,092 each
   * - 16
     - ``ring_clk``
     - 420
     - 420
   * - all
     -
     - 17,887
     -

The lengths were traced in ``build/flowR``'s final database by the own scan
shift check, which found every scan flop on a chain and no chain that forks or
loops, and then shifted a pattern through each of the 17 chains of the final
netlist with both resets high and with both low, without a wrong bit.
``build/flowN``'s chains were shorter (17,539 flops), and ten of its flops sat
behind a clock gate without a clock. A chain with an odd number of inversions
returns its pattern inverted.

.. list-table:: Test controls
   :header-rows: 1

   * - Pin
     - Functional mode
     - Shift
     - Capture
   * - ``scan_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0

``scan_mode`` high takes both resets straight from their pins in place of the
synchronisers, so the tester controls them as inputs. The two synchronisers'
flops have an asynchronous reset and are on no chain. ``scan_en`` also drives
the test pin of every clock gate, so every chain shifts whatever the
functional enables are. Shift both clocks at 10 ns. The shift constraints give
every port 2.5 ns of budget on each side, the ring ports and chain 16's on
``ring_clk`` and the others on ``clk``. Only shifting has been checked:
capture, the chains' order and a tester's clocks have not.

Timing views
------------

The block is timed in two modes at three corners of the ASAP7 libraries, on
one extraction.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - modes
     - ``func`` (``scan_mode`` and ``scan_en`` 0) and ``shift`` (both 1)
   * - corners
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), with LVT and SLVT cells, and RVT combinational cells where the routed ECO mended hold (from commit bd0719a)
   * - parasitics
     - one extraction with the platform's rules, which hold one process model, so no RC corner is modelled
   * - on-chip variation
     - cell and net delays derated 0.95 early and 1.05 late, and the SRAM macros' cell delays 0.90 early and 1.10 late
   * - uncertainty
     - 35 ps setup and 8 ps hold, on both clocks in both modes
   * - drivers and loads
     - BUFx4 on every input, and 4 fF on core and scan outputs, 12 fF on management outputs and 8 fF on ring outputs

.. list-table:: Port budgets from the constraints' reference arrival, as maximum input and output delay (the minimum is 0)
   :header-rows: 1

   * - Ports
     - ``func``
     - ``shift``
   * - ``core<k>_*``
     - 470 ps on ``clk``
     - 2,500 ps on ``clk``
   * - ``mgmt_*``
     - 650 ps on ``clk``
     - 2,500 ps on ``clk``
   * - ``ring_in_*``, ``ring_out_*``
     - 2,250 ps on ``ring_clk``
     - 2,500 ps on ``ring_clk``
   * - ``scan_in``, ``scan_out`` 0 to 15
     - 294 ps on ``clk``
     - 2,500 ps on ``clk``
   * - ``scan_in[16]``, ``scan_out[16]``
     - 1,250 ps on ``ring_clk``
     - 2,500 ps on ``ring_clk``

``rst_n`` and ``ring_rst_n`` are bounded to one period of their clock from the
pin to the synchroniser, with no hold check. Paths between ``clk`` and
``ring_clk`` are bounded to one ``clk`` period (one shift period in
``shift``), with no hold check, because every crossing passes a two-flop
synchroniser or held handshake data.

Time setup and hold with the model of every corner, since the block's worst
setup is at SS and its worst hold at FF (table below), and use the ``shift``
models for test mode.
Before you read the constraints at the pins, set ``task_manager_corner`` to
the corner of the model.

Read each model with its early copy (``read_liberty -min``) and keep the
on-chip variation above on every cell and net, the model instances included,
as the constraints at the pins set it: 0.95 early and 1.05 late on delays, and
no derate on timing checks. Under that convention the models bound the
block's own derated timing at every port, in both modes and at every corner:
no setup or hold at an input, and no longest or shortest clock-to-output at
an output, is more than 1 ps optimistic (document "Hand-off views", section
"Model check"). On ``build/flowY`` (commit 0e1d131) they are pessimistic by
at most 2.8 ps, on the shortest clock-to-output at SS, and by 0.05 ps at the
median. The paths into and out of the block need no margin for the models. A
chip that times the models without derates, or with other ones, must scale
their clock-to-output arcs itself.

The three SRAM macros of the platform (``fakeram_256x64``,
``fakeregfile_128x64``, ``fakeregfile_64x64``) have one timing view, at 0.7 V
and 25 C, which serves every corner, with the wider derate above. Any figure
on a path that starts or ends at a macro is therefore an estimate at SS and
FF, as the sign-off notes. These rest on it:

- the block's internal setup and hold at SS and FF on the macros' read and
  write paths, among them the counter banks' read-modify-write
- the macros' clock lead over the registers, which is meant to cover their
  50 ps input hold and is -4.4 to 61.7 ps at SS on ``build/flowY``'s tree
  stage
- the macros' share of power and so of the IR drop (138.5 of 165.6 mW on
  ``build/flowY``)

The port timing does not rest on it. On ``build/flowN`` every path from a data
input ends at a scan flop or a clock gate, and every path to an output starts
at a flop or at ``rst_n`` or ``scan_mode`` (into ``core<k>_req_ready``), so no
port path passes through a macro. The insertion delays above do not rest on it
either.

.. list-table:: Slack of ``build/flowY`` (the sign-off's slack check, its own extraction)
   :header-rows: 1

   * - Mode
     - SS setup, hold
     - TT setup, hold
     - FF setup, hold
   * - ``func``
     - +0.008 ns, +0.008 ns
     - +0.178 ns, +0.010 ns
     - +0.242 ns, +0.005 ns
   * - ``shift``
     - +3.956 ns, +0.008 ns
     - +4.223 ns, +0.010 ns
     - +4.377 ns, +0.005 ns

The shift mode's setup figures are its output budgets at the 10 ns shift
period. The worst hold paths end at scan inputs (``scan_in[7]`` into its first
flop at SS and TT, a register-to-register scan link at FF), and ``ring_rst_n``
and ``rst_n`` meet removal in mode ``shift`` by 50 ps or more. Hold at the
block's ports rests on the constraints' reference arrival: the chip must
deliver ``scan_in`` and the resets no earlier than the constraints assume.
``build/flowN``, the source of the other figures, missed hold at those scan
inputs by up to 34 ps and removal of ``ring_rst_n`` by 21 ps.

What was not measured
---------------------

- Nothing at chip level: no instance has been placed beside a core, a router
  or an L2 controller, and no chip grid, abutted wiring or coupling from
  above M7 has been timed or extracted.
- Electromigration in any run.
- The macros' timing at SS and FF, for which the platform has no view.
- RC corners, since the extraction rules hold one process model.
- A mirrored instance, and the ring's wiring between instances.
- Scan capture and the chains' order.

Hand-off views
==============

The task manager is placed 32 times on the die, one instance for each
eight-core cluster, with the cluster's L2 controller in the notch of each
instance. Chip integration receives the views below, all made from the final
database of one routed run and its neighbouring files. You build them with::

    make handoff FLOW_DIR=build/flow HANDOFF_RUN=<run name>

The views are written to ``build/handoff`` (``HANDOFF_DIR``), which is never
committed. The rules in ``flow/handoff.mk`` read ``FLOW_DIR`` and never
rebuild a flow stage: every input (``6_final.odb``, ``6_final.def``,
``6_final.gds``, ``6_final.v``) must already be there, the GDS no older than
the DEF, or the target stops with the missing file named. Each step prints
its progress, and the target fails when a view can't be made or fails its
check. OpenROAD runs with two threads (``HANDOFF_THREADS``). On flowN the
corner runs were seen at 2.8 GB each, and ``make -j2 handoff`` took 29 minutes
with two of them at once; on ``build/flowY`` ``make -j4 handoff`` took 11.5
minutes, and with the models bound at every port
``make -j3 handoff HANDOFF_THREADS=1`` took 15.3 minutes.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
     - Checked by
   * - ``task_manager.gds``
     - Layout, cells merged
     - ``make gds`` (``flow/stream_gds.py``), copied by ``flow/handoff_gds.py``
     - one top cell inside the die, no shape in the notch, a layout for every
       cell but the SRAM macros
   * - ``task_manager.def``
     - Routed design
     - ``write_def`` from the database
     - written in the same run as the netlists
   * - ``task_manager.lef``
     - Abstract
     - ``write_abstract_lef``, redrawn by ``flow/handoff_lef.py``
     - ``flow/handoff_check_lef.py``, and read back by OpenROAD without a
       warning
   * - ``task_manager_pins.tsv``
     - Pin order
     - ``flow/handoff_lef.tcl`` from the database
     - the abstract check compares every pin with it
   * - ``task_manager.v``, ``task_manager.pg.v``
     - Netlist as placed and routed, with scan, without and with supplies
     - ``write_verilog``, ``write_verilog -include_pwr_gnd``
     - ``flow/handoff_check_netlist.py``
   * - ``task_manager_SS.spef``, ``_TT``, ``_FF``
     - Parasitics
     - ``extract_parasitics``, one run a corner
     - every loaded net annotated
   * - ``task_manager_func_SS.lib`` and the other five
     - Timing model, per mode and corner, with the longest clock-to-output
     - ``write_timing_model``, one run a mode and corner, each arc then moved
       onto the block's derated timing by ``flow/handoff_bound.py``
     - the model check below
   * - ``task_manager_func_SS_early.lib`` and the other five
     - Early copy of each model, with the shortest clock-to-output, for hold
       (``read_liberty -min``)
     - ``flow/handoff_bound.py``
     - the model check below
   * - ``task_manager_func.sdc``, ``task_manager_shift.sdc``
     - Constraints at the pins
     - ``flow/handoff_sdc.py`` from ``constraints/func.sdc`` and ``shift.sdc``
     - read on each model without a warning
   * - ``timing_model_check.tsv``
     - Model against the block at every port
     - ``flow/handoff_compare.py``
     - fails if a model is optimistic by more than 1 ps or a port is timed
       on one side only
   * - ``NOTES.txt``
     - The notes that go with the views
     - ``flow/handoff_notes.py``
     - fails if a view is missing or empty

GDS and DEF
-----------

The GDS is the one that ``make gds`` streams from ``6_final.def``: the DEF
read with the technology's layer map, and the standard cells' layouts merged
in. The platform's SRAM macros (``fakeram_256x64``, ``fakeregfile_128x64``,
``fakeregfile_64x64``) have no GDS, so they stay abstracts, drawn from their
LEF pins and obstructions. The notes say so for the chip's merge. The DEF
reader draws the notch's placement blockage as one box on a layer that no layer
map names (31/0). The copy leaves that box out, and keeps the die area box
(235/0), which covers the bounding box.

Abstract
--------

``write_abstract_lef`` covers the bounding box on every occupied layer, the
notch included, because the notch's own routing obstructions count as
occupied. With them M8, M9 and Pad are obstructed as well, and every pin lies
under an obstruction. The hand-off abstract keeps the tool's pins and draws
the obstructions again: the L alone, on M1 to M7, with a window of one
minimum spacing around each pin shape. M8 and M9 stay free over the whole
block for the chip's grid. The kit's technology LEF has no OVERLAP layer, so
the L is given by the obstructions, and ``SIZE`` is the bounding box of
328.32 um by 164.16 um. A chip placer must therefore allow the L2 controller
to overlap the block's bounding box inside the notch.

The check reads the outline from ``flow/outline.tcl`` and fails unless:

- no obstruction or pin shape on any layer covers any part of the notch,
- M1 to M7 are obstructed over the whole L apart from openings at pins,
- M8, M9 and Pad carry no obstruction,
- every pin is on its edge and layer (cores, ``clk`` and ``rst_n`` on the
  south edge on M5, management and scan on the west edge on M4, the ring on
  the notch's vertical edge on M4, ``VDD`` and ``VSS`` on M7 with their power
  and ground use), touches that edge, is left open by the obstructions, and
  has the shape that the pin table gives.

``make handoff-check-bad`` shows the check failing on two inputs: the tool's
own abstract, and the hand-off abstract with one 1 um2 M3 obstruction added
in the notch. The same target shows the GDS check failing on a layout with an
M3 box in the notch, the parasitics check failing on a list of
unannotated drivers that names the loaded ``clk`` port, and the model check
failing on an optimistic model (see "Model check").

Pin order
---------

``task_manager_pins.tsv`` has one row for each pin shape: edge (``south``,
``west``, ``north``, ``notch_vertical``, ``notch_horizontal``, ``east``, or
``top`` for the supply straps), order along the edge (west to east, or south
to north), pin, direction, use, layer, centre and corners in um. The supply
pins are the M7 straps, one row each.

Netlists
--------

``task_manager.v`` holds every cell with a signal pin, so fill, decap and tap
cells are left out. ``task_manager.pg.v`` holds every cell, each joined to
``VDD`` and ``VSS``, for LVS. Both are the scan-inserted netlist as placed and
routed, with the clock trees and repair buffers.

Parasitics
----------

Each corner's SPEF is extracted in its own OpenROAD run with the platform's
rules (``rcx_patterns.rules`` of the ASAP7 platform, used in place), as
``flow/final.tcl`` does and as sign-off extracts. The rules hold one process
model, so the slow file is not at a maximum RC nor the fast one at a minimum:
the three files carry the same RC, and they differ only in name. The cut
resistances are the database's, which are those sign-off sets. The drivers
left unannotated drive no net wire (1,270 ``clkload`` cells of the clock
trees, 24 unused SRAM outputs, 13 further cells and 4 unread
``mgmt_rx_data`` inputs).

Timing models
-------------

Each model is written by ``write_timing_model`` in a run that reads only that
corner's Liberty and SPEF, since with several corners loaded a fast view takes
the slow delays. The mode's constraints are read without their driving cells,
because the model would otherwise fold the clock driver's delay into every
arc. The sequential Liberty is a run-time copy without the clock gate's
``when`` condition, as sign-off times it. The supply pins are then written as
``pg_pin`` groups by ``flow/handoff_liberty.py``, since the tool gives them
as plain inputs.

The model as written does not bound the block. ``write_timing_model`` sets the
constraints' derates aside while it times the block
(``MakeTimingModel::saveSdc`` in OpenSTA's source), so its setup and hold
values carry no on-chip variation, and it builds each clock-to-output arc from
the latest arrival alone, so the shortest path to an output is lost. Every arc
is therefore moved onto the block's own derated timing:

#. The run that writes the model also times every port of the routed block,
   with the derates, driving cells and loads of the mode's constraints. Each
   port gets a budget of zero against its own clock. The outputs are timed at
   the constraints' loads, at the seven loads of the model's tables and midway
   between them, and at the quarter points in between.
#. The model as written is timed in the same way in a wrapper, read as the
   chip reads it (see the model check below).
#. ``flow/handoff_bound.py`` takes the difference in slack at each port, for a
   rising and a falling transition, and moves the arc by it. A setup or hold
   value moves by the difference itself, because a derate on cell delays
   leaves timing checks alone. A clock-to-output table gets an entry at each
   of the seven loads and the six midway, and at the constraints' load: the
   model as written there, moved by the difference there divided by the
   derate that the integration constraints put on the model's delay (1.05
   late, 0.95 early). Where the
   block falls short of the straight line between two entries at a quarter
   point, both entries move by the shortfall. Every value keeps 0.05 ps on the
   safe side for rounding.

A chip adds the output load to the model pin's own capacitance (up to 2.6 fF)
when it looks a table up, so the block is timed at each table load less that
capacitance. Where the model as written has a check for one transition only
and the block times the other too (the functional mode's setup of ``rst_n``
and ``ring_rst_n`` on a falling edge), the other is added, moved by the
block's own difference between the two.

The model holds the longest clock-to-output and its early copy the shortest,
and both hold the same checks. Read the pair as
``read_liberty -max task_manager_func_SS.lib`` and
``read_liberty -min task_manager_func_SS_early.lib``, with the derates of the
integration constraints on every cell delay, the models' included. Without
them the clock-to-output arcs read 5% short for setup and 5% long for hold.

Constraints at the pins
-----------------------

The block's budgets count from the mean clock arrival at its registers. The
integration constraints count from the clock edge at the block's pin: the
insertion delay from the pin to the mean register arrival, measured with an
ideal edge at the pin, is added to every input delay and taken from every
output delay. Each file holds the insertion delay of every corner. Set
``task_manager_corner`` to ``SS``, ``TT`` or ``FF`` before reading (``SS`` by
default). Clocks, uncertainty, case analysis, driving cells, loads, derates,
the reset bounds and the crossing exceptions are the block's own. The derates
on the SRAM models are left out, since those cells are inside the block.

Model check
-----------

Each model is linked in a wrapper with one instance, with its early copy as
the minimum library, and read with the integration constraints of its corner.
Every port is then timed against the same zero budgets as the routed block
was in the run that wrote the model, so the block's slack less the model's is
the model's pessimism in ps. ``flow/handoff_compare.py`` takes it for setup
and hold at every input against the clock that captures it, and for the
longest and shortest clock-to-output at every output, each for a rising and a
falling transition, at the constraints' loads and at the 25 loads from 1.44
to 92.16 fF. It fails, and ``make handoff`` with it, where a model is
optimistic by more than 1 ps or a port is timed on one side only.
``timing_model_check.tsv`` lists every check at the constraints' loads.

Every pin of a model has one clock, the one that ``write_timing_model`` found
capturing or launching it, and the zero budgets follow that clock on both
sides. A second clock at a port of the block would show as a difference in
slack, and ``flow/handoff_bound.py`` stops on a pin with two clocks. Paths
from an input straight to an output are left out on both sides. The
functional mode has none, and the shift mode has one from ``rst_n`` to each
``core<k>_req_ready`` output, the reset's asynchronous path.

``make handoff-check-model-bad``, which ``make handoff`` also runs, shows the
check failing on a copy of the functional SS model with the setup of
``core3_req_valid`` 5 ps shorter and the early clock-to-output of
``mgmt_rx_credit`` 5 ps later.

The runs of the routed block give the worst slack of the sign-off of the same
database (``build/flowY``'s whole sign-off) to within 1.6 ps, which
confirms that they read the same parasitics and constraints:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, hand-off run (ns)
     - Setup, sign-off (ns)
     - Hold, hand-off run (ns)
     - Hold, sign-off (ns)
   * - func, SS
     - 0.0082
     - 0.0082
     - 0.0079
     - 0.0085
   * - func, TT
     - 0.1779
     - 0.1779
     - 0.0117
     - 0.0101
   * - func, FF
     - 0.2426
     - 0.2420
     - 0.0054
     - 0.0054
   * - shift, SS
     - 3.9555
     - 3.9555
     - 0.0079
     - 0.0085
   * - shift, TT
     - 4.2229
     - 4.2229
     - 0.0117
     - 0.0101
   * - shift, FF
     - 4.3770
     - 4.3770
     - 0.0054
     - 0.0054

The worst hold path at SS and TT in the sign-off starts at ``scan_in[7]``,
whose budget counts from the reference register that ``at_mean_arrival``
picks. The hand-off run reads the constraints without the driving cells, so
its pick may differ from sign-off's. The differences were not traced further.

The insertion delay from the clock pins of ``build/flowY``, measured with an
ideal edge at the pin, is the same in both modes:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 365.0
     - 273.1
     - 221.3
   * - ``ring_clk``
     - 163.5
     - 121.7
     - 97.8

The check of ``build/flowY`` (commit 0e1d131), run by
``make -j3 handoff FLOW_DIR=build/flowY HANDOFF_RUN=flowY HANDOFF_THREADS=1``
on that run's database, found no check where a model is optimistic by more
than 1 ps. The table gives the pessimism at the constraints' loads, in ps, the
worst of each kind of check and the median of all of them:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Checks
     - Setup
     - Hold
     - Longest clock-to-output
     - Shortest clock-to-output
     - Median
   * - func, SS
     - 4,944
     - 0.06
     - 0.06
     - 0.46
     - 2.84
     - 0.05
   * - func, TT
     - 4,944
     - 0.06
     - 0.05
     - 0.48
     - 2.20
     - 0.05
   * - func, FF
     - 4,944
     - 0.06
     - 0.05
     - 0.49
     - 1.85
     - 0.05
   * - shift, SS
     - 4,948
     - 0.06
     - 0.06
     - 0.46
     - 2.84
     - 0.05
   * - shift, TT
     - 4,948
     - 0.06
     - 0.05
     - 0.48
     - 2.20
     - 0.05
   * - shift, FF
     - 4,948
     - 0.06
     - 0.05
     - 0.49
     - 1.85
     - 0.05

The 0.05 ps of the median is the rounding guard. The shortest clock-to-output
is the most pessimistic, because the block's arrival against load bends
between two loads of a table, and both entries around the bend move by the
block's shortfall at the quarter point. At the loads of the tables the worst
and the median are the same as above, and at the quarter points the models are
pessimistic by up to 3.1 ps at SS. The only checks below zero are the added
falling edges of ``rst_n`` and ``ring_rst_n`` in the functional mode, 0.07 ps
optimistic at SS and 0.03 ps at TT.

Before these steps the models as written, with the early copies that edited
their tables, were optimistic by more than 1 ps in 3,700 of the 4,942
functional checks at SS, by up to 36.7 ps on hold and 25.8 ps on the shortest
clock-to-output. The runs record "Timing models that bound the block" gives
the comparison.

Open items
----------

- The setup and hold values are scalars, as ``write_timing_model`` writes
  them. They hold for the edge that the BUFx4 driver of the integration
  constraints gives at the data and clock pins, and the block was not timed
  at another slew.
- The resets' setup follows the integration constraints' bound from the pin
  (``set_max_delay -ignore_clock_latency``). The functional SS model gives
  ``rst_n`` a setup of 294.5 ps, the path to the release flops and their
  recovery, where the model as written gave -33.6 ps against the clock at the
  pin. A chip that checks the reset against that clock reads it one insertion
  delay pessimistic.
- The shift models' combinational arcs from ``rst_n`` to the
  ``core<k>_req_ready`` outputs are left as written and are not checked.
- With ideal clocks a chip reads the models' clock tree arcs, which were not
  moved. The check times propagated clocks, as the integration constraints
  set them.
- Between the quarter points and above 92.16 fF the tables were not checked.
- The integration constraints fold the nominal insertion delay into the
  budgets, while the block's own budgets count from a derated clock arrival.
  Timed on the model, flowN's sampled ports' slack therefore differed from the
  block's by up to 68 ps at SS, the model's own differences included
  (``mgmt_rx_credit``: 396.8 ps on the block, 328.6 ps on the model, and
  ``core0_req_ready``: 7.7 ps against -37.7 ps).
- The slow, typical and fast SPEF carry the same RC, since the platform's
  extraction rules hold one model. A maximum and minimum RC corner needs rules
  that the platform does not ship.
- The SRAM macros have no GDS and only a typical Liberty view, so the GDS holds
  their abstracts, and the models' paths through them are estimates.
- The abstract gives the L through its obstructions alone. It was read back
  by OpenROAD but not yet placed in a chip floorplan or routed to, so the pin
  windows of one spacing are untried with a chip router.
- The views of ``build/flowY`` come from a clean checkout's ``make signoff``
  (commit 0e1d131), which ends SIGNOFF OPEN: every timing item passes, and
  DRC M4.S.2 inside the kit's SRAM abstracts and the die area goal stay
  open. That comparison of slack on the model was not repeated on
  ``build/flowY``.
- The GDS copy was checked for its top cell, outline, notch and cell layouts
  only. DRC and LVS of the block are sign-off's checks and were not run here.

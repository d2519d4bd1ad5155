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
minutes.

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
     - Timing model, per mode and corner
     - ``write_timing_model``, one run a mode and corner
     - the model check below
   * - ``task_manager_func_SS_early.lib`` and the other five
     - Early copy of each model, for hold (``read_liberty -min``)
     - ``flow/handoff_early.py``
     - the model check below
   * - ``task_manager_func.sdc``, ``task_manager_shift.sdc``
     - Constraints at the pins
     - ``flow/handoff_sdc.py`` from ``constraints/func.sdc`` and ``shift.sdc``
     - read on each model without a warning
   * - ``timing_model_check.tsv``
     - Model against the block at sampled ports
     - ``flow/handoff_compare.py``
     - fails if a port is timed on one side only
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
M3 box in the notch, and the parasitics check failing on a list of
unannotated drivers that names the loaded ``clk`` port.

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

``write_timing_model`` builds each clock-to-output arc from the latest arrival
at the output alone, so a shorter path to the same output is lost and hold at
the receiving logic would read optimistic. The same run therefore finds the
latest and the earliest arrival at every output from each clock, with derates
and loads taken off as the model writer does, and ``flow/handoff_early.py``
takes the difference off each arc's delay table in a copy of the model. Read
the pair as ``read_liberty -max task_manager_func_SS.lib`` and
``read_liberty -min task_manager_func_SS_early.lib``. The early copy's checks
and transitions are those of the model.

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
the minimum library, read with the integration constraints of its corner, and
timed at sampled ports. Its figures are set
beside those of the routed block, timed in the same run that wrote the model,
with the block's own constraints and drivers. The figures follow the
definitions of ``write_timing_model``, in ps from the clock edge where it
enters the block: setup is the data delay less the capture clock delay plus the
check, hold the capture clock delay less the data delay plus the check, and
clock-to-output the arrival at the output.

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

The table below gives the functional mode from the clean-checkout run
``build/flowY``, made by ``make handoff HANDOFF_RUN=flowY`` in that run's
clone. The difference is the model's figure less the block's. All figures are
in ps, and ``timing_model_check.tsv`` also holds the shift mode, the scan
ports and every block and model figure.

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - SS block
     - SS model
     - SS difference
     - TT difference
     - FF difference
   * - ``core0_req_data[0]``
     - setup
     - -138.0
     - -161.5
     - -23.5
     - -18.4
     - -15.2
   * - ``core0_req_data[0]``
     - hold
     - 247.7
     - 220.2
     - -27.5
     - -18.9
     - -14.4
   * - ``core3_req_valid``
     - setup
     - -8.5
     - -30.6
     - -22.1
     - -16.3
     - -13.6
   * - ``core3_req_valid``
     - hold
     - 246.9
     - 213.6
     - -33.3
     - -23.0
     - -17.9
   * - ``core7_rsp_ready``
     - setup
     - -2.1
     - -29.2
     - -27.1
     - -21.2
     - -17.7
   * - ``core7_rsp_ready``
     - hold
     - 264.4
     - 235.4
     - -29.0
     - -19.8
     - -15.0
   * - ``mgmt_rx_data[5]``
     - setup
     - -168.8
     - -192.6
     - -23.8
     - -18.5
     - -15.2
   * - ``mgmt_rx_data[5]``
     - hold
     - 288.9
     - 260.9
     - -28.0
     - -19.3
     - -15.4
   * - ``mgmt_tx_credit``
     - setup
     - -56.3
     - -82.2
     - -25.9
     - -20.2
     - -17.8
   * - ``mgmt_tx_credit``
     - hold
     - 251.7
     - 221.5
     - -30.2
     - -20.8
     - -15.8
   * - ``ring_in_data[3]``
     - setup
     - 274.3
     - 246.9
     - -27.4
     - -20.2
     - -15.9
   * - ``ring_in_data[3]``
     - hold
     - 79.9
     - 62.5
     - -17.4
     - -11.9
     - -8.9
   * - ``core0_req_ready``
     - clock-to-output, longest
     - 981.8
     - 985.3
     - +3.5
     - +3.8
     - +3.8
   * - ``core0_req_ready``
     - clock-to-output, shortest
     - 618.4
     - 622.5
     - +4.1
     - +3.9
     - +2.7
   * - ``core3_rsp_data[10]``
     - clock-to-output, longest
     - 994.7
     - 998.4
     - +3.7
     - +3.7
     - +3.6
   * - ``core3_rsp_data[10]``
     - clock-to-output, shortest
     - 560.8
     - 562.6
     - +1.8
     - +2.8
     - +3.0
   * - ``core7_rsp_valid``
     - clock-to-output, longest
     - 696.1
     - 698.8
     - +2.7
     - +3.7
     - +3.6
   * - ``core7_rsp_valid``
     - clock-to-output, shortest
     - 545.4
     - 549.2
     - +3.8
     - +3.8
     - +3.4
   * - ``mgmt_tx_valid``
     - clock-to-output, longest
     - 613.5
     - 639.1
     - +25.6
     - +18.0
     - +13.7
   * - ``mgmt_tx_valid``
     - clock-to-output, shortest
     - 530.0
     - 547.4
     - +17.4
     - +13.8
     - +11.2
   * - ``mgmt_rx_credit``
     - clock-to-output, longest
     - 641.4
     - 666.8
     - +25.4
     - +17.9
     - +12.3
   * - ``mgmt_rx_credit``
     - clock-to-output, shortest
     - 548.7
     - 565.9
     - +17.2
     - +13.7
     - +12.3
   * - ``ring_out_data[2]``
     - clock-to-output, longest
     - 363.9
     - 379.3
     - +15.4
     - +10.9
     - +7.8
   * - ``ring_out_data[2]``
     - clock-to-output, shortest
     - 311.5
     - 322.1
     - +10.6
     - +8.6
     - +7.5

Three differences stand out, and the shift mode shows the same pattern:

- Setup and hold at the inputs are 9 to 34 ps smaller in the model than in
  the block, across both modes and all corners, and both are optimistic. The
  difference grows with the insertion delay, from FF to SS. OpenSTA's source
  of ``write_timing_model`` (``MakeTimingModel::saveSdc``) moves the
  constraints' derates aside while it times the block, so the model carries no
  on-chip variation on the clock tree or on the input paths.
- The longest clock-to-output is 3 to 26 ps larger in the model, which is
  pessimistic. It is largest on the management outputs, which carry the
  largest load (12 fF). The cause was not traced.
- The shortest clock-to-output, read from the early copy, is 1 to 17 ps
  larger in the model, which is optimistic for hold at the receiving logic,
  and largest on the management outputs as above. OpenSTA's source builds the
  clocked arc from the latest arrival at the output alone. Without the early
  copy, the model gave up to 315 ps more at SS, in a run of ``make handoff`` on
  flowN before the copy was added (``core0_req_ready``: 971.5 ps against the
  block's 656.9 ps). With it, ``core0_req_ready`` read 663.7 ps there, and
  on ``build/flowY`` it reads 622.5 ps against the block's 618.4 ps at SS.

Open items
----------

- The early copies are made by editing the model's clock-to-output tables
  with arrivals from the same run, not by the model writer. They were checked
  only at the sampled outputs of the table above. Where in doubt, hold at the
  block's outputs can also be taken from the output ``-min`` budgets of the
  integration constraints, which the block's own sign-off holds.
- The models carry no on-chip variation at the inputs, and the shortest
  clock-to-output stays up to 17 ps optimistic. A chip must leave the margins
  of ``build/flowY``'s check (34 ps at SS at the inputs, 17 ps at the
  outputs) on the paths into and out of the block, for example as extra clock
  uncertainty.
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

Release 1.0
===========

Release 1.0 of the cluster task manager is commit 705cde6. Its run is flow run
``build/flowR``: ``make signoff FLOW_THREADS=12 THREADS=8`` and then
``make -j2 handoff HANDOFF_RUN=flowR`` in a fresh clone of 705cde6, with an
empty ``HOME`` and an empty ``build/``. The runs record "Release run build/flowR"
gives its stages, the sign-off's items and the hand-off's checks. Commits
after 705cde6 add records, documents, the own M4 line-end check, the removal of
pending rows and of one allowance that the release run found stale, and the
fix of the ECO stage (commit a2b132b), which changes the routed database and
has not been through a whole run.

Status
------

Release 1.0 is **not signed off**. The release run ends SIGNOFF FAIL (12 checks pass; 8 of the 9 failed checks failed only on pending rows written for an older design that no longer matched anything, removed after 705cde6, and the ninth is the die area goal, whose limit rounds the frozen box down; 6 checks open).

- Passing in the sign-off: design, bench, size, placement, coverage, mutants,
  equivalence, crossings, grid, macros, electrical (slew, capacitance and
  fanout), parasitics, corners, clocks, constrained endpoints, exceptions,
  constraints, gate-level simulation, power and IR drop. Several of them
  show as failed in the run only because a pending row or an allowance
  written before it no longer matched anything.
- Passing in the own checks on the final database: scan shift through the 17
  chains, the four-state reset, the decrement latency on the final netlist (6
  cycles in all 48 pairs of core port and bank, against 7), the clock arrival
  and slew check in both modes at every corner (port registers within 48.8 ps
  of the mean at SS against 58.8), and the floorplan and scan checks.
- Setup passes at every corner in both modes. Hold misses (see below).

What is delivered
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - How to build or run it
   * - RTL of ``task_manager`` (SystemVerilog, one flat block with 18 SRAM
       macros)
     - ``rtl/``
     - read by every check and by ``make synth``
   * - Specification, interface, design review, protocol models,
       verification plan
     - ``doc/``
     - documents
   * - Testbench with its twelve sign-off runs, coverage and mutants
     - ``tb/``, ``signoff/``
     - ``make test``, ``make bench``, ``make coverage``, ``make mutants``
   * - Murphi models of the network and task graph protocols
     - ``model/``
     - ``make model``
   * - Constraints, modes ``func`` and ``shift``
     - ``constraints/``
     - read by the flow and the sign-off
   * - Flow, RTL to GDS, one checkpoint a stage
     - ``flow/``, ``scripts/``
     - ``make signoff`` (whole run, about 5 h on 15 cores) or the stage
       targets in the README
   * - GDS and routed DEF
     - ``build/handoff/task_manager.gds``, ``task_manager.def``
     - ``make handoff`` after ``make signoff``
   * - LEF abstract with the notch free on every layer
     - ``build/handoff/task_manager.lef``
     - ``make handoff``
   * - Liberty timing models at SS, TT and FF, both modes, with their early
       copies for hold
     - ``build/handoff/task_manager_<mode>_<corner>.lib``
     - ``make handoff``
   * - Netlists as routed, without and with supply connections
     - ``build/handoff/task_manager.v``, ``task_manager.pg.v``
     - ``make handoff``
   * - SPEF at each corner
     - ``build/handoff/task_manager_<corner>.spef``
     - ``make handoff``
   * - Constraints for integration, one a mode
     - ``build/handoff/task_manager_<mode>.sdc``
     - ``make handoff``
   * - Pin table
     - ``build/handoff/task_manager_pins.tsv``
     - ``make handoff``
   * - Integration guide
     - ``doc/integration.rst``
     - document

Document "Hand-off views" says how each view is made and checked, and
document "Integration guide" how to place, clock, reset, supply, test and time
the 32 instances.

What is open
------------

Each item below is a row of ``signoff/pending`` with its figure and what was
tried.

- Hold after routing misses by 4.2 ps at SS, 21.8 ps at TT and 32.8 ps at
  FF, in both modes. The worst path ends at ready queue 3's macro, whose
  clock comes 4.4 ps after the register mean instead of 50 ps ahead; the
  others end at scan inputs and port data registers. The flow has no routed
  hold repair yet.
- The detailed router left 9 markers, 2 of them shorts that LVS finds. The
  sign-off's routing check counted corner spacing and end-of-line markers on
  the final database without the router's patches; it has not run on a
  database that keeps them.
- The die area goal's limit, 53,897.0 um2, rounds down the frozen outline's
  53,897.011 um2 (328.32 um by 164.16 um), so the frozen outline fails it;
  the outline is kept and the item is on the pending list.
- The release run's ECO stage dropped the router's patches, which caused the
  DRC classes V1.M2.EN.2, M2.S.6, M3.S.6 and V1.S.3 and the wires that LVS
  missed in the GDS. Commit a2b132b fixes the stage.
- M4.S.2 markers lie inside the kit's SRAM abstracts (signal pins 24 nm from
  the macros' own straps), which the block cannot change; 7 pairs of the
  design's own wires break the same rule.
- The sign-off's rtl comparison differs at one register,
  ``u_migration.forward_flit[62]``.
- The Liberty models are optimistic by up to 33.6 ps at the inputs against
  the block's own timing; an integrator keeps the margins that document
  "Hand-off views" gives.
- The models, SPEF and GDS of this release come from the database without
  the router's patches, so they will move slightly once the fixed stage runs.

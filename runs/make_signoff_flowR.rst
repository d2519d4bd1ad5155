Release run build/flowR
=======================

Flow run ``build/flowR`` is the run of release 1.0: ``make signoff FLOW_THREADS=12 THREADS=8`` started at
18:59 in a fresh clone of commit 705cde6 with an empty ``HOME`` and an empty ``build/``, and then
``make -j2 handoff HANDOFF_RUN=flowR`` in the same clone. Nothing else ran in the clone. Every figure below
is from that run's logs and reports unless it names another run.

Stages
------

Synthesis, placement, the clock tree and its repairs and global routing gave the same results as flow run
``build/flowQ`` (the placed DEF of both runs has the same checksum):

.. code-block:: text

   flow: synthesised area 21433 um2, 47.7% of this L, filling an L of height 165.4 um to 47%
   flow: placed wns 0.047 ns, tns 0.000 ns, hold 0.030 ns
   flow: 94287 cells, 2.2% SLVT
   flow: 19120 clock pins, 0 connected again after the tree, none left open
   flow: after the tree at slow, setup wns 0.001 ns, hold wns 0.013 ns
   flow: after the tree at fast, setup wns 0.257 ns, hold wns -0.001 ns
   flow: global route overflow 0 gcell tracks in the congestion report
   flow: global route at slow, setup wns 0.017 ns

Detailed routing took 99 minutes on twelve threads (peak 43.1 GB) and ran all eleven iterations:

.. code-block:: text

   violations after each iteration: 60557 18935 16501 1675 490 183 112 73 72 72 9
   left: M2 short 1, M3 end-of-line 1, M3 spacing 2, M3 eolKeepOut 3, M4 spacing 1, M5 short 1

The ECO stage (threshold-voltage swaps) on the flow's extraction of the routed design:

.. code-block:: text

   flow: eco before at slow, setup wns -0.022 ns, hold wns -0.004 ns
   flow: eco before at fast, setup wns 0.279 ns, hold wns -0.034 ns
   flow: eco swapped 86 cells to SLVT
   flow: eco after at slow, setup wns 0.001 ns, hold wns -0.004 ns
   flow: eco 112363 cells, 4.0% SLVT

The run reached the GDS at 22:41, 3 h 42 min after it began; the sign-off and the own checks ran after it.

Own checks on the final database
--------------------------------

All passed (``make signoff`` runs them beside the sign-off command):

.. code-block:: text

   scan-shift: PASS, 17 chains in 354 s                       (17,887 flops, both reset levels)
   FOUR-STATE PASS                                            (0 unknown control outputs)
   netlist-latency: PASS, worst decrement 6 cycles against the bound of 7, in 346 s   (48 pairs)
   check-clocks: PASS in both modes at slow, typical and fast (routed extraction)
   check: all floorplan and scan checks passed                (58.3% of the L, 4.0% SLVT)

The clock check on the routed parasitics:

=========  ====================  ===========================  ===============================
corner     ``clk`` mean          port registers from the mean  register clock pin slew, worst
=========  ====================  ===========================  ===============================
SS         416.4 ps              48.8 ps (limit 58.8)          53.5 ps
TT         308.1 ps              39.4 ps (limit 58.8)          39.6 ps (limit 60)
FF         247.6 ps              34.0 ps (limit 58.8)          32.5 ps
=========  ====================  ===========================  ===============================

``build/flowM``'s final database had failed the same check at 105.1 ps (SS) and 72.3 ps (TT) with 73.3 ps
of clock pin slew at TT. The worst register clock pin slew is at a bank's SRAM clock pin.

The decrement latency table on the final netlist is 6 cycles in each of the 48 pairs of eight core ports
and six banks.

Sign-off
--------

``signoff run signoff/task_manager.toml -j 8 --record`` on the final database, as ``make signoff`` runs it,
ended SIGNOFF FAIL (12 checks pass; 8 of the 9 failed checks failed only on pending rows written for an older design that no longer matched anything, removed after 705cde6, and the ninth is the die area goal, whose limit rounds the frozen box down; 6 checks open). Its groups:

.. code-block:: text

   PASS  design, bench, size, placement, coverage, grid, mutants, macros, parasitics, corners, exceptions, sdc
   FAIL  equiv, crossings, electrical, gatesim, power, constrained, clocks, ir  (stale pending rows only)
   FAIL  goals        die_area_um2: 53897 (at most 53897)
   OPEN  structure    (stale constant_output allowance only)
   OPEN  slack, lvs, drc, rtl, routing
   N/A   lock (no lock beside the clone), frozen, rebuilt, antenna, levels, faults, record
   SIGNOFF FAIL task_manager (not signed off): 12 passed; failed: gatesim, equiv, crossings, power, ir, clocks,
   electrical, constrained, goals; open: rtl, structure, routing, drc, lvs, slack
   figures: power_mw=165.51 setup_slack_ns=0.001345 hold_slack_ns=-0.032805 wire_length_um=1.1905e+06
   timed_endpoints=78731

The groups shown as FAIL because "nothing fails under the pending row" (equiv, crossings, electrical,
gatesim, power, constrained, clocks, ir) pass on this design: their rows had been written for
``build/flowM`` and were removed after 705cde6, as was the structure group's allowance for a constant
``mgmt_tx_data[63]``, which the ``ERROR`` flit (type 0x8) now drives. The items that fail on the design:

.. code-block:: text

   slack  hold/func/SS -0.004176 ns, u_dispatch.head[32] to ready queue 3's macro raddr_in[2]; 2 endpoints
   slack  hold/func/TT -0.021832 ns, same path; 12 endpoints
   slack  hold/func/FF -0.032805 ns, same path; 43 endpoints (mode shift the same)
   lvs    shorts: net10880 to net11227, two payload registers of crossbar queue 5
   lvs    gds/wires: 21 wires, vias or pins of the database missing from the GDS, on M2
   drc    V1.M2.EN.2 32728, M3.S.6 4273, M2.S.6 1052, M4.S.2 100, V1.S.3 37, M2.S.2 3, gds/wires
   rtl    registers: u_migration.forward_flit[62]
   routing corner spacing on M2 to M7: 2430, 12367, 5835, 626, 20, 2; end-of-line keep-out and spacing on M2 to M4: 86

Power and IR (the activity run on the final netlist): 165.51 mW; VDD drops 1.06% and VSS 1.03% at worst,
against 2%.

The die area goal fails because its limit, 53,897.0 um2, rounds down the area of the outline frozen at RTL
freeze: 328.32 um by 164.16 um is 53,897.0112 um2. The outline is kept, and the item is on the pending list.
The routing check's markers were counted on the final database without the router's patches; the check was
not run on ``build/flowS``.

The layout with the fixed ECO stage (build/flowS)
--------------------------------------------------

Flow run ``build/flowS`` takes ``build/flowR``'s routed database (``5_2_route.odb``) through the ECO, final
and GDS stages of commit a2b132b, in a clone of that commit, and ran
``signoff run ... --only drc,lvs --out build/signoff/layout`` on it:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 429 s
           fail shorts: 2 shorts: net10880 to net11227, u_crossbar.g_queue[5].g_slots.payload[159]$_SDFFE_PP0P__QN
                to u_crossbar.g_queue[5].g_slots.payload[243]$_SDFFE_PP0P__QN
   OPEN  drc          3 of 4 items passed, 1473 s
           fail rule/M4.S.2: 94 of 'Min. horizontal spacing between M4 : 40nm' at (79.29, 123.42) ...
   check-m4: M4.S.2 marker edges over all M4 1184, inside the macros 1184, left to the design 0
   check-m4: PASS

With the patches kept, every DRC class but M4.S.2 is gone, the GDS holds every wire of the database, and
the 94 M4.S.2 markers are those inside the kit's SRAM abstracts (the same 94 as on ``build/flowM``); the
own M4 check finds none of the design's own, so the 7 pairs on ``build/flowR``'s GDS came from the lost
patches too. The 2 shorts are the router's. ``build/flowS`` is not a whole run and its sign-off covered drc
and lvs alone.


Cause of the new DRC classes: the ECO session's extraction
----------------------------------------------------------

``build/flowM``'s GDS had none of the markers V1.M2.EN.2, M2.S.6, M3.S.6 and V1.S.3. Reading the
databases of this run:

.. code-block:: text

   5_2_route.odb (as routed)         197,724 patch shapes (RECT in the routed DEF), 0 bare V1-V2 stacks
   5_3_eco.odb (after the ECO)             0 patch shapes, 40,001 stacked VIA12 VIA23 with only the via pads on M2
   5_2_route.odb, read and extracted         0 patch shapes, 40,001 bare stacks (a session that only extracts)

``extract_parasitics`` rewrites the wires of the database that it reads and drops the router's patches,
the short shapes that extend a via's metal to the minimum area and end-of-line rules. The ECO stage
extracted and then wrote its database in the same session, so the final database, its DEF and the GDS
lost every patch. ``build/flowM`` had no ECO stage; its final stage writes the database before it
extracts. The fix (commit after this record's) runs the extraction in a session of its own
(``flow/extract_routed.tcl``), which writes only the SPEF; the ECO session reads that SPEF. It has not been
through a whole run yet.

Own M4 line-end check
---------------------

``make check-m4-spacing`` (added after 705cde6, so not part of this run's ``make signoff``) on this run's
GDS:

.. code-block:: text

   check-m4: 18 macro instances, 570778 M4 shapes
   check-m4: M4.S.2 marker edges over all M4 1198, inside the macros 1184, left to the design 14

The 1,184 marker edges inside the macros are the kit's abstracts' own (592 pairs over the die). Seven pairs
belong to the design's wires, at x 224 to 245 um near the south edge among them.

Hand-off
--------

``make -j2 handoff`` ran from 22:41 to 23:06 (rc 0) and built every view: GDS (229 MB), DEF, LEF abstract
(1,248 pins, the notch free), netlists with and without supplies, SPEF at SS, TT and FF, Liberty models of
both modes at three corners with their early copies, the integration SDC of each mode and the pin table.
From its notes:

.. code-block:: text

   Clock insertion delay from the pin to the mean register arrival, ps (budgets in the SDC include it):
     func  SS: clk 366.6, ring_clk 162.8
     func  TT: clk 274.2, ring_clk 121.3
     func  FF: clk 222.4, ring_clk 97.6
   Timing model against the block (timing_model_check.tsv): 120 port checks, largest
   difference 33.6 ps, 90 where the model is optimistic.

The models carry the ECO database's parasitics, which lack the patches (above); the patches add a little
capacitance, so the models and SPEF will move slightly once the fix runs.

Hold ECO probe (not adopted)
----------------------------

The routed hold misses at FF sit at the read addresses of dispatch queue 3's macro (the macro clocked
4.4 ps after the register mean), at scan inputs of registers and at a few port data registers. A probe
script on this run's ``5_3_eco.odb`` repaired hold in mode func on the flow's extraction, placed the new
cells with all others locked, took the wires off the changed nets, and routed them again
(``global_route -start_incremental``/``-end_incremental``, then ``detailed_route``):

- hold margin 8 ps: 609 endpoints, 565 delay cells, 1,130 nets to route again; the incremental global route
  stopped with congestion (GRT-0116);
- hold margin 2 ps: 98 endpoints, 89 delay cells, 178 nets; with ``-allow_congestion`` the detailed router
  started, but worked through the whole design and reached 36 GB in its first iteration while the sign-off
  ran beside it, and was stopped to keep the sign-off alive.

The probe also extracted and wrote its database in one session, so it would have lost the patches too. A
hold ECO stage is the next step for the hold misses, run alone on the machine.

First routed design: the frozen RTL to GDS
==========================================

What was run
------------

The RTL of commit faaf1e7 (frozen, see "RTL freeze and the derived outline") through every stage of the flow
on the derived outline of 164.16 um by 328.32 um, in flow run ``build/flowE``. Synthesis was not repeated:
the run starts from the synthesised netlist of flow run ``build/flowC``, made by the same scripts from the
same RTL. Placement, the clock trees and their repair ran with ``make`` from the scripts of commit c9e1a8a;
global routing and the later stages ran the stage scripts directly with openroad (named below), on six to
fourteen threads.

Placement
---------

Global placement is routability-driven at density 0.60 (the cells need 42.9% of the rows). Placed, at the
slow corner with ideal clocks::

    flow: placed wns -0.121 ns, tns -51.210 ns, hold 0.005 ns
    flow: 93643 cells, 4.6% SLVT
    flow: cell and macro area 23101 um2, 51.4% of the L

The placement of the same netlist without routability-driven placement on the 161.46 um outline
(``build/flowC``) had -0.075 ns and -9.88 ns. The spreading that removes most of the overflow (see
"Global-route probes of the frozen RTL") costs 46 ps of worst slack and 41 ns of TNS. The worst paths run
from the key directory's ``fwd_valid`` and ``stage`` through the crossbar's arbitration back into
``stage`` and into the queues' ``offer`` registers. The floorplan and scan check passes on the placed
database (51.4% of the L, 4.6% SLVT, both bank channels at 42% to 43%, 17 chains).

Clock trees and their repair
----------------------------

The tree is built with the settings of the second tree (``flow/cts.tcl``). The 18 SRAM clock pins were hung
on the register tree from buffers fed by tree nets within 50 um: 16 of them lead the register mean
(397.8 ps at the slow corner) by 18 to 64 ps, while directory way 1 is clocked 67.5 ps after it and
bank 3 4 ps after it, since no early enough net lies within 50 um of them.

::

    flow: after the tree and setup repair, wns -0.206 ns, tns -62.298 ns
    flow: after the tree at slow, setup wns -0.206 ns, hold wns -0.013 ns
    flow: after the tree at fast, setup wns 0.171 ns, hold wns -0.016 ns

With the HB1xp67 to HB4xp67 hold cells free for hold repair, hold repair found 9,604 endpoints with
hold misses (worst -110 ps, most of them scan inputs) and ended at -16 ps with 9,007 HB4xp67 cells (3.8%
more cell area; the repair's own summary line says 295, a count of the database gives 9,007). The first
tree had needed 10,196 plain buffers and still missed by 90 ps, the second 14,980 and missed by 40 ps.
After the tree the database holds 114,343 instances: 108,025 without the 6,318 taps and end caps, of them
16,491 buffers (clock, repair and SRAM clock buffers), 9,007 hold cells, 17,543 flops and 320 clock gates.

Global routing
--------------

Four global routes of the tree database were started; the last one is the run's:

- ``flow/global_route.tcl`` at commit c9e1a8a (30 extra iterations, repair after it): stopped after 21
  iterations in 80 minutes, overflow not removed.
- the same with five extra iterations: the router took the non-default rule off a few clock nets at a
  time (GRT-0273) and started its iterations again, seven times in 29 iterations; stopped.
- with the clock nets' non-default rule taken off first (671 nets) and five extra iterations: the first
  route and the iterations took 25 minutes and left 6,053 overflows; the incremental route after
  ``repair_design`` (357 slew and 35 capacitance misses, 725 buffers) then ran for over half an hour
  without ending, and was stopped.
- the same without the repair (``flow/global_route.tcl`` at commit 804e6f7, in ``build/flowE5d``): the
  database of this run.

Its congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              915415        462847           50.56%             4 /  0 / 1140
    M3             1265366        718981           56.82%             1 /  5 / 60
    M4              974717        474111           48.64%             5 /  0 / 3323
    M5             1258731        524752           41.69%             1 /  4 / 41
    M6              947850        454749           47.98%             5 /  0 / 1459
    M7              955991        172387           18.03%             1 /  2 / 30
    Total          6318070       2807827           44.44%            17 / 11 / 6053

The overflow lies where the probes put it (20 um bins of the report): 2,750 over the ready-queue column at
x 145.8 um, 1,330 over banks 0 and 4, and 850 along the south edge at x 100 to 180 um; 4,466 of the 6,053
are in gcells over macros. It is a listed miss; the run goes on to detailed routing with it.

Detailed routing
----------------

``flow/detail_route.tcl`` (commit 034f36d) on 14 threads, from the global route of ``build/flowE5d``. A first
start bounded at 20 iterations was stopped in its first iteration when the time for twenty became clear
(27 minutes and 38 GB for the first alone); the run was started again bounded at three, and the router ran
iterations 0 to 3 (``-droute_end_iter 3`` counts from 0), in 2 hours 20 minutes. The machine has 47 GB; a 16 GB swap file was
added during the second iteration, when the router's memory reached 46 GB. Violations after each iteration:

=========  ==========  ========
iteration  violations  minutes
=========  ==========  ========
0          106,581     28
1          64,407      36
2          70,970      36
3          41,021      41
=========  ==========  ========

After the last iteration, by kind: 17,904 end-of-line keep-out, 11,947 shorts (most on M2 to M4 and M6),
4,043 metal spacing, 4,042 end-of-line, 2,948 cut spacing and 137 others. They lie everywhere, not only over the
overflowing gcells: the global route's overflow and the crowded lower layers leave the router no room to
repair them in so few iterations. The layout is therefore not clean, and every check that reads its wires
fails; the run's purpose was to take one routed design through the whole sign-off.

Final stage and GDS
-------------------

``flow/final.tcl`` (commit 4d379e1: the first start stopped on DPL-0050, since LVT fill alone cannot stand
beside SLVT cells) filled the rows, wrote ``6_final.odb``, ``.def`` and ``.v``, extracted the wires with the
platform's rules and timed both corners::

    flow: final at slow, setup wns -0.763 ns, hold wns -0.043 ns
    flow: final at fast, setup wns -0.087 ns, hold wns -0.043 ns
    flow: final setup tns -773.232 ns

The worst setup paths run from the walker's ``dec_valid[5]`` into bank 5's operand registers, on wires that
the router took round the congestion over banks 0 and 4; on the tree database with estimated wires the
worst was -0.206 ns. ``flow/stream_gds.py`` wrote ``6_final.gds`` in two minutes. The picture shows the
routed layout, drawn by ``flow/layout_image.py`` from ``6_final.def`` with the routing layers shown (M2 blue,
M3 green, M4 red, M5 yellow, M6 violet, M7 cyan, the notch orange):

.. image:: route_flowE5d.png

Sign-off
--------

``signoff run signoff/task_manager.toml -j 14 --record --out build/signoff/full`` was started on this run at
18:17 and had reported 25 of its 34 checks 42 minutes later; the README's section "Sign-off run" lists them.
Failing: slack, electrical, LVS (290 shorts), DRC, IR (VSS 2.37%) and rtl (the comparison with the RTL, not traced). Each has a row in ``signoff/pending``
with its figures. The other nine checks, the verdict and the recorded figures were not in when this record
was written.

First clock trees
=================

What was run
------------

The flow stages ``cts``, ``cts_repair`` and ``cts_hold`` on ``build/flowC``, the placement of commit
faaf1e7 (runs record "Placement with a reset copy for each unit"), with the scripts of commit 92c5998.
The tree of that run is built with a BUFx24 root and no limit on leaf clusters. A second tree with the
settings of commit c50f64b (BUFx12f root, leaf clusters of 16 within 30 um, clock wires over 40 um
buffered) was built from the same placement in ``build/flowD`` and measured before repair. The clock
figures come from ``scripts/check_clocks.tcl`` with wires estimated from placement.

SRAM clocks
-----------

The 28 SRAM clock pins are taken off before the tree and each macro gets a BUFx4f beside its pins, fed
from the ungated tree net that gives it the lead. The first attempt, which connected the pins straight to
the nearest tree net, found no ungated net within 60 um of the directory's macros, and its gated candidates
would have clocked a macro behind another unit's enable. Five rounds of measuring and moving the buffer
inputs bring every macro to 42 to 62 ps ahead of the register mean (slow corner, placement wires).

Results
-------

::

    flow: mean clk arrival at 16411 registers 374.7 ps
    flow: after the tree and setup repair, wns -0.108 ns, tns -3.230 ns
    [INFO RSZ-0032] Inserted 10196 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    flow: after the tree at slow, setup wns -0.108 ns, hold wns -0.090 ns
    flow: after the tree at fast, setup wns 0.186 ns, hold wns -0.077 ns

================================================  ================  ================
figure (typical corner unless named)              first tree        second tree
================================================  ================  ================
clk insertion, mean (lowest to highest)           327 (254 to 439)  320 (278 to 392)
port registers, worst distance from the mean      111 ps            60 ps
register clock pin slew, worst                    106 ps            44 ps
limit on both                                     59 ps, 60 ps      59 ps, 60 ps
setup WNS, TNS after repair (slow)                -0.108, -3.24 ns  not repaired yet
hold WNS after repair (slow, fast)                -0.090, -0.077    not repaired yet
================================================  ================  ================

Setup repair took 38 minutes with the slow corner alone. The same repair with both corners loaded had not
finished after 45 minutes and was stopped, so setup is repaired at the slow corner and hold at both.
The first hold repair stopped after 1,191 buffers because scan_en, left free for the shift paths, failed
setup at every scan flop's enable. With scan_en's setup paths left out of that session, 10,196 hold
buffers went in, most of them on scan paths.

The hold misses that remain are gated registers that launch into ungated ones on scan paths. The first
tree clocks a walker engine's gated flops at 290 ps and the walker's list head at 443 ps (slow), because
a leaf buffer of the ungated tree drives a long wire (83 ps). The same leaves give the port registers'
spread, led by the walker's ``swept`` flag at 111 ps from the mean, and the core port input slots'
106 ps of slew. The worst setup path after the tree runs from the key directory's stage register to a
crossbar clock gate's enable (-108 ps), which loses the gated branch's insertion delay.

What is open
------------

The routed design of this session is built on the first tree, so its clock misses stand. The second tree
is the next run's start: it meets the slew limit and comes within 1 ps of the port limit before repair.
The SRAM clock buffers of the first tree are fed over long wires (245 ps of slew at their inputs), since the
choice weighed arrival over distance. The directory's stage register into the crossbar's clock gates is
the next RTL path to cut.

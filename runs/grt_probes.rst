Global-route probes of the frozen RTL
=====================================

What was run
------------

Short global routes (``pin_access``, then ``global_route`` with three extra iterations and
``-allow_congestion``, writing the congestion report) on placed databases of the RTL of commit faaf1e7, to
read where the overflow lies before committing to a full run. Each probe is named after its database. The
report's overflowing gcells (0.57 um squares) were summed in 20 um bins and split by the gcell's capacity:
a capacity under 12 tracks marks a gcell over a macro, where M1 to M4 are blocked and M6 is the only
horizontal layer.

Results
-------

========================================  ==========  ===========  ===========  =========================
database                                  adjustment  overflow     horizontal   where
========================================  ==========  ===========  ===========  =========================
flowD, after the tree and hold repair      0.25 all    46,364       28,760       x 80-180 um, y 0-80 um
flowE, placed, routability-driven          0.25 all    20,178       19,583       over the ready queues and
                                                                                 banks 0 and 4
flowE, placed, routability-driven          0.25 M2-M4  5,649        --           same places
                                           0.05 M5-M7
flowG, placed, queues below the notch      0.25 M2-M4  21,274       --           over and between the
                                           0.05 M5-M7                            moved queues
========================================  ==========  ===========  ===========  =========================

(flowD is the placement of ``build/flowC`` with the second tree settings; flowE is the first placement on the
frozen outline, with routability-driven global placement at density 0.60.)

On flowE with a quarter of every layer kept back, 14,300 of the 20,178 overflows lay in gcells over macros:
over the left column of ready queues (x 145.8-154.2 um, y 22-78 um, 7,300), over the bank macros 0 and 4
(x 129.4-137.8 um, y 96-163 um, 3,600) and over walker node memory 3. The buses between the crossbar, which
was placed at x 107-248 um, and the bank array cross those macros on M6 alone. Keeping back a twentieth of
M5 to M7 in place of a quarter (those layers carry no pin access) cut the overflow to 5,649: 3,000 over the
left queue column, 840 over banks 0 and 4, and 700 along the south edge at x 100-160 um.

What it decided
---------------

- ``flow/global_route.tcl`` keeps back a quarter of M2 to M4 and a twentieth of M5 to M7.
- Moving the ready queues was tried and undone. In flow run ``build/flowG`` they stood below the notch,
  centred 30 um east of the inside corner, where the dispatch logic had been placed (its median cell at
  x 211 um, y 65 um). That placement (global placement at density 0.51 with the router's congestion
  estimate) left 21,274 overflows with a twentieth of M5 to M7 kept back, 17,000 of them over and between
  the moved queues: the east-west buses of the south bar cross the queues' 56 um column wherever it
  stands. The floorplan keeps the queues in the middle of the south bar, where fewer of those buses pass.

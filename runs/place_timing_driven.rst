Ready queues out of the arm's mouth, and timing-driven placement
===============================================================

What was run
------------

The second routed design (runs record "Second routed design", flow run ``build/flowH``) left 893 of its
1,416 global-route overflows over ready queue 3, which stood in the arm's mouth below the inside corner
(x 219 to 243 um), and placed at -0.067 ns against the aim of -0.06 ns. Flow run ``build/flowI``, the
netlist that keeps the reset synchroniser's copies (synthesis of commit 4a980b8), placed at -0.101 ns on the
same floorplan, its worst path being ``core7_req_ready``: from port 7's held request through the crossbar's
ready and back to the pin, with 470 ps of the period given to the core outside.

Five probes ran on that netlist, each in its own folder in ``/var/cache`` outside the repository, with the
committed floorplan, power-grid, global- and detailed-placement stages (four threads) and one change. Each
was then globally routed as the runs record "Floorplan probes on the frozen outline" describes (legalised,
no pin access, three extra iterations, a quarter of M2 to M4 and a twentieth of M5 to M7 kept back), and
the overflows of its congestion report summed in 20 um bins.

Results
-------

======  ===========================================================  ==========  ========  =========================
probe   change                                                       placed WNS  overflow  largest bins (um)
======  ===========================================================  ==========  ========  =========================
v4      the floorplan of ``build/flowH`` (runs record "Floorplan     -0.067 [1]_ 1,620     x 220-240, y 80-100
        probes on the frozen outline")
w8      v4, global placement timing-driven                           +0.001      0         none
w9      v4 with the east queue pair at x 262 to 299 um               -0.119      841       x 140-160, y 40-80 (480)
w10     v4 with the east queue pair against the arm's east edge      -0.078      829       x 140-160, y 40-80 (476)
w11     w10 with the west queue pair moved from x 157 to x 172 um    -0.127      461       x 140-160, y 0-40 (185)
======  ===========================================================  ==========  ========  =========================

.. [1] v4's netlist was that of ``build/flowE``; the other probes ran the netlist of ``build/flowI``.

Out of the arm's mouth, the east queue pair no longer stands in the buses to cores 4 to 7, and the overflow
halves (w9, w10). The rest lies west of queue 0, where the crossbar's wiring meets the west pair; moved
15 um east (w11) the pair leaves that stream, and the overflow halves again.

Without the timing-driven pass, the placed slack moved between -0.078 ns and -0.149 ns with changes that
touch no path: flow run ``build/flowJ``, the w10 floorplan with the macro straps of the power grid
(below) and otherwise the same stages, placed at -0.149 ns (TNS -78.1 ns, 94,134 cells). With it, the
placer ran repair_design at two overflow points (iterations 270 and 2,005), kept its changes (the first
removed 10,285 buffers and inserted 6,763 where the placed wires need them), and weighted the nets of the
worst paths. The probe w8 placed at +0.001 ns with TNS 0, in 90,609 cells with 0.2% SLVT against 94,246 and 4.4%
without it, and its global route used 29.3% of the tracks against 40.8% to 47.0% for the others, with no
overflow. Its global-route setup, before any repair, was -0.274 ns against -0.807 ns (w10) and -0.923 ns
(w11). The timing-driven pass took the probe's global placement from about 6 to about 30 minutes on four
threads.

The power grid's macro straps were judged by their power-grid stage alone (``/var/cache`` probe on the w9
floorplan): with M5 straps of the macro grid 1.8 um apart, joined to M6, pdngen dropped 14 vias (M2 to M5,
along the rail at y 34.02 um beside the walker row), against 103 M4 to M5 vias at the edges of bank 1 and
queue 1 without them; both grids report every shape connected.

What it decided
---------------

- ``flow/global_place.tcl`` places timing-driven (``GPL_TIMING_DRIVEN=1``, the default); the CI flow leaves
  the pass out (``GPL_TIMING_DRIVEN=0``) to stay near its time, since its checks judge the floorplan, the
  chains and the constraints rather than the slack.
- ``flow/floorplan.tcl`` puts the east queue pair against the arm's east edge.
- ``flow/pdn.tcl`` gives the macro grid M5 straps 1.8 um apart, joined to the M6 straps.

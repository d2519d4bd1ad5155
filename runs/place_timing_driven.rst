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

Flow run build/flowK
--------------------

The committed flow of commit 800684f (floorplan, grid and timing-driven placement), with the netlist of
flow run ``build/flowI``, through placement and the trees on eight threads (``make FLOW_THREADS=8``); the
hold stage ran again with the scripts of commit 1f86ecf after two stops (below), and global routing with
those of commit 574fce3.

::

    flow: placed wns 0.001 ns, tns 0.000 ns, hold 0.011 ns
    flow: 90526 cells, 0.2% SLVT
    flow: cell and macro area 22728 um2, 50.6% of the L
    flow: after the tree and setup repair, wns -0.010 ns, tns -0.038 ns
    flow: hold mend round 1, 266 scan inputs to mend and 11 other endpoints below 0
    flow: hold mend round 2, 1 scan inputs to mend and 11 other endpoints below 0
    flow: after the tree at slow, setup wns -0.010 ns, hold wns -0.003 ns
    flow: after the tree at fast, setup wns 0.226 ns, hold wns -0.017 ns
    flow: after the tree, setup tns -0.089 ns

The floorplan and scan check (``make check-floorplan``) and the early sign-off pass on the placed database:
bank channels at 33.6% to 35.3% cells, the inside corner at 27.2%, 0.2% SLVT. The same checks of the CI
flow (``make ci-flow``) pass on the placement without the timing-driven pass (flow run ``build/flowJ``).

Hold repair after the tree found 10,060 endpoints, added 2,191 cells and stopped (RSZ-0064) with scan
inputs down to -51 ps. The mend then put one HB4xp67 on each of 267 scan inputs. Eleven endpoints are left:
ten write-data pins of directory way 2, whose macro is clocked 38.6 ps after the register mean, and one
core port register. Twice OpenROAD stopped on an assertion in the timing graph in the mend: first when
``find_timing_paths`` followed the repair in one session, then, in a session of its own, when the mend read
an endpoint's setup slack with ``get_property slack_max`` (the same script stopped build/flowL, a copy of
this run with the west queue pair at x 172 um, which was then left). The mend now reads no setup slack and
mends scan inputs only.

The tree's clock check, wires estimated from placement (``scripts/check_clocks.tcl`` on ``5_cts.odb``):
mode func fails at slow (port register ``g_port[6].u_port.in_valid`` 84.0 ps from the mean clk arrival of
437.1 ps, against 58.8 ps) and typical (62.8 ps), and passes at fast (52.8 ps); mode shift passes at every
corner against its 500 ps. The worst clock-pin slew is 80.4 ps at typical, at ready queue 1's ``rclk``,
which its hung BUFx4f drives.

Global routing, with pin access::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              915430        398687           43.55%             0 /  0 / 0
    M3             1266625        589655           46.55%             0 /  0 / 0
    M4              974915        356063           36.52%             0 /  0 / 0
    M5             1237751        258525           20.89%             0 /  0 / 0
    M6              947387        279121           29.46%             0 /  0 / 0
    M7              955991         29369            3.07%             0 /  0 / 0
    Total          6298099       1911420           30.35%             0 /  0 / 0

No overflow, against 1,416 on build/flowH, with 1,329,484 um of wire. With no overflow the stage repaired
on the global route's parasitics: repair_design found nothing to mend, and repair_timing took the 316
failing endpoints to 29 (71 buffers, 496 resized)::

    flow: global route at slow, setup wns -0.021 ns
    flow: global route, setup tns -0.261 ns

The worst path runs from the key directory's ``stage[1]`` to crossbar queue 4's ``offer``, the arbitration
loop that the specification's open items name.

Detailed routing, fill and GDS of build/flowK
---------------------------------------------

``flow/detail_route.tcl`` (six iterations) on fourteen threads, 1 h 13 min, peak 41.7 GB::

    iteration   0       1       2       3     4    5
    violations  54,197  13,881  12,556  736   44   12

The 12 left are six end-of-line keep-outs, three metal spacings, two end-of-line spacings and one short,
against 2,809 (930 shorts) on build/flowH. The final stage (``flow/final.tcl``, the flow's own extraction)::

    flow: final at slow, setup wns -0.076 ns, hold wns -0.016 ns
    flow: final at fast, setup wns 0.223 ns, hold wns -0.035 ns
    flow: final setup tns -8.973 ns

against -0.429 ns, -0.040 ns and -290.6 ns on build/flowH. The worst setup path runs from crossbar queue
5's ``kind`` to bank 1's operand (-0.076 ns), and the worst hold is at directory way 2's write data at FF
(-0.035 ns), the macro that the tree clocks late. GDS was streamed (``make gds``). The picture, drawn by
``flow/layout_image.py`` from the final DEF, shows M2 (blue) over the other layers, the notch orange:

.. image:: route_flowK.png

Checks on the routed design
---------------------------

``signoff run signoff/task_manager.toml -j 10 --only size,equiv,structure,crossings,placement,macros,grid,power,ir,lvs,corners,parasitics,slack,clocks,electrical,routing --out build/signoff/flowK_layout``, as it printed (the bracketed pending texts cut)::

    PASS  size         2 of 2 items passed, 62 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  placement    4 of 4 items passed, 75 s
    PASS  grid         7 of 7 items passed, 120 s
    FAIL  crossings    6 of 7 items passed, 154 s
            fail reset/rst_n: rst_n to u_reset.stage1_n: stage 1 of 2 (u_reset.stage1_n) must feed one flip-flop of its own clock and nothing else, and feeds u_reset.stage2_n[0], u_reset.stage2_
    PASS  equiv        6 of 6 items passed, 156 s
    PASS  macros       15 of 15 items passed, 453 s
    OPEN  lvs          6 of 7 items passed, 503 s
            fail shorts: 1 shorts: net12825 to net14094
    PASS  parasitics   3 of 3 items passed, 776 s
    OPEN  electrical   10 of 13 items passed, 776 s
            fail slew/func/SS: 28 pins over; worst place13729/A 0.3552 ns (at most 0.32), place13735/A 0.3549 ns (at most 0.32)
            fail slew/shift/SS: 28 pins over; worst place13729/A 0.3552 ns (at most 0.32), place13735/A 0.3549 ns (at most 0.32)
            fail port_buffers: 80 ports meet logic with no buffer or pad between: core0_req_data[60], core0_req_data[61], core0_req_data[62], core0_req_data[63], core1_req_data[60] and 75 more
    OPEN  slack        34 of 45 items passed, 781 s
            fail setup/func/SS: -0.076032 ns (at least 0), u_crossbar.g_queue[5].g_slots.kind[10]$_SDFFE_PP0P_/QN to g_bank[1].u_bank.op_data[19]$_SDFFE_PP0P_/D; 441 of 37170 endpoints miss, by 
            fail output_setup/func/SS: -0.019294 ns (at least 0), g_port[7].u_port.in_data[53]$_SDFFE_PP0P_/QN to core7_req_ready; 2 of 619 endpoints miss, by 0.02795 ns in all
            fail hold/func/SS: -0.027242 ns (at least 0), scan_in[14] to u_walker.g_hand[4].store[3][59]$_DFFE_PP_/SI; 8 of 37167 endpoints miss, by 0.07408 ns in all
            fail hold/func/TT: -0.019399 ns (at least 0), u_directory.held_entry[48]$_DFFE_PP_/QN to u_directory.g_way[2].u_entries.u_macro/wd_in[48]; 52 of 37167 endpoints miss, by 0.3248 ns in
            fail hold/func/FF: -0.033652 ns (at least 0), u_directory.held_entry[48]$_DFFE_PP_/QN to u_directory.g_way[2].u_entries.u_macro/wd_in[48]; 169 of 37167 endpoints miss, by 1.172 ns in
            fail removal/shift/SS: -0.039594 ns (at least 0), ring_rst_n to u_ring_reset.stage2_n$_DFF_PN0_/RESETN; 9 of 23 endpoints miss, by 0.1114 ns in all
            fail hold/shift/SS: -0.027242 ns (at least 0), scan_in[14] to u_walker.g_hand[4].store[3][59]$_DFFE_PP_/SI; 8 of 37167 endpoints miss, by 0.07408 ns in all
            fail removal/shift/TT: -0.03144 ns (at least 0), ring_rst_n to u_ring_reset.stage2_n$_DFF_PN0_/RESETN; 13 of 23 endpoints miss, by 0.145 ns in all
            fail hold/shift/TT: -0.019399 ns (at least 0), u_directory.held_entry[48]$_DFFE_PP_/QN to u_directory.g_way[2].u_entries.u_macro/wd_in[48]; 52 of 37167 endpoints miss, by 0.3248 ns i
            fail removal/shift/FF: -0.027756 ns (at least 0), ring_rst_n to u_ring_reset.stage2_n$_DFF_PN0_/RESETN; 13 of 23 endpoints miss, by 0.138 ns in all
            fail hold/shift/FF: -0.033652 ns (at least 0), u_directory.held_entry[48]$_DFFE_PP_/QN to u_directory.g_way[2].u_entries.u_macro/wd_in[48]; 169 of 37167 endpoints miss, by 1.172 ns i
    PASS  corners      11 of 11 items passed, 781 s
    PASS  power        4 of 4 items passed, 807 s
    FAIL  ir           2 of 3 items passed, 1299 s
            fail pending/*: nothing fails under the pending row task_manager:ir: remove the row
            fail shorts: 1 shorts: net12825 to net14094
    OPEN  routing      4 of 12 items passed, 2217 s
            fail rules/Lef58EolKeepOut/M2: 3 in /var/cache/lamproite/build/signoff/flowK_layout/routing/violations.txt: net12699 and u_crossbar.g_queue[4].g_slots.payload[44]$_SDFFE_PP0P__QN at 
            fail rules/Lef58EolKeepOut/M4: 3 in /var/cache/lamproite/build/signoff/flowK_layout/routing/violations.txt: net12825 and net14094 at 227.493 47.232 um, net12825 and net14094 at 227.4
            fail rules/Lef58SpacingEndOfLine/M2: 1 in /var/cache/lamproite/build/signoff/flowK_layout/routing/violations.txt: net12699 and u_crossbar.g_queue[4].g_slots.payload[44]$_SDFFE_PP0P__
            fail rules/Lef58SpacingEndOfLine/M4: 1 in /var/cache/lamproite/build/signoff/flowK_layout/routing/violations.txt: net12825 and net14094 at 227.493 47.244 um
            fail rules/Metal_Spacing/M2: 1 in /var/cache/lamproite/build/signoff/flowK_layout/routing/violations.txt: net12699 and u_crossbar.g_queue[4].g_slots.payload[44]$_SDFFE_PP0P__QN at 17
            fail rules/Metal_Spacing/M3: 2 in /var/cache/lamproite/build/signoff/flowK_layout/routing/violations.txt: VSS and net17243 at 141.777 64.284 um, VSS and u_crossbar.g_queue[10].g_slot
            fail rules/Short/M3: 1 in /var/cache/lamproite/build/signoff/flowK_layout/routing/violations.txt: net12825 and net14094 at 227.457 47.349 um
            fail shorts: 1 shorts: net12825 to net14094 on M3 at 227.457 47.320 um
    OPEN  clocks       14 of 16 items passed, 2550 s
            fail port_skew/func/SS/clk: 0.091913 ns (at most 0.0588), g_port[6].u_port.in_valid$_SDFF_PP0_/CLK at 0.32, mean 0.4119; 278 of 4121 port registers over
            fail port_skew/func/TT/clk: 0.062786 ns (at most 0.0588), g_port[6].u_port.in_valid$_SDFF_PP0_/CLK at 0.2422, mean 0.305; 15 of 4121 port registers over

The run ended SIGNOFF FAIL after 43 minutes: crossings failed, and ir failed only on its pending row, whose
IR miss had gone (VDD 1.06%, VSS 1.03% at bank 4's macro); the pending list drops that row.

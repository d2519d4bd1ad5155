run,commit_or_state,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth_unit_split,929b041 with working-tree RTL,synthesis,,,,,,22448,units mapped one by one after flat coarse synthesis; 100868 cells; see synth_flat.rst
synth_flat,929b041 with working-tree RTL,synthesis,,,,,,21425,flat mapping; 89986 cells; see synth_flat.rst
place_trial_unit_ties,929b041 with working-tree RTL,detailed placement,-0.518,-164.976,-0.002,,,25372,trial outline; units mapped alone; one tie net of 936 loads with a 10.7 ns slew; see place_trial.rst
place_trial_flat,929b041 with working-tree RTL,detailed placement,-0.036,-0.925,-0.001,,,23657,trial outline; flat mapping; one tie cell per load; 72.4% of the L; see place_trial.rst
gpl_derived_172,929b041 with working-tree RTL,global placement,,,,,,,L of height 172 um at 47% of an older netlist; bank channels 41.3% and 43.5%; detailed placement stopped by hand
place_trial_180cf11,180cf11,detailed placement,-0.119,-46.615,-0.003,,,23844,trial outline; 94466 cells; 4.8% SLVT; 73.0% of the L; check fails utilisation; early sign-off passes; see place_trial.rst
place_derived_167,180cf11,detailed placement,-0.034,-5.250,0.005,,,23867,L of height 167 um at 47%; 51.3% of the L; floorplan and scan check passes; see place_trial.rst
synth_banks_6_7,180cf11,synthesis,,,,,,,BANKS 6: 84168 cells; BANKS 7: 89787 cells; the plan's rule picks 6; see bank_count.rst
place_derived_161_6banks,00ab24f,detailed placement,-0.109,-27.942,0.011,,,22261,BANKS 6; L of height 161.46 um; 87582 cells; 51.2% of the L; worst path walker node grant into core port 6 response entry; see place_derived.rst
place_banks6_trial,3460c4c,detailed placement,-0.062,-4.035,0.004,,,22263,6 banks; trial outline; 87785 cells; 68.1% of the L; check fails utilisation; see place_banks6.rst
place_banks6_00ab24f,00ab24f,detailed placement,-0.134,-45.231,0.011,,,22239,6 banks; L of height 161.46 um; worst path core port register to core1_req_ready; see place_banks6.rst
place_banks6_4509efe,4509efe,detailed placement,-0.103,-18.067,0.007,,,22231,6 banks; L of height 161.46 um; all floorplan and scan checks and early sign-off pass; worst path the synchronised reset; see place_banks6.rst
place_reset_copies_6ec61fc,6ec61fc,detailed placement,-0.054,-14.399,0.007,,,22260,reset synchroniser second stage copied for each unit; 87566 cells; see place_reset_copies.rst
place_faaf1e7,faaf1e7,detailed placement,-0.075,-9.882,0.005,,,22991,ready-queue scan and network rules; 93176 cells; 52.9% of the L; worst path key directory write data; see place_reset_copies.rst
cts_first_faaf1e7,faaf1e7 flow at 92c5998,clock tree and repair,-0.108,-3.237,-0.090,,,,first tree; SRAM clocks 42 to 62 ps ahead; 10196 hold buffers; port registers 111 ps from the mean; register clock slew 106 ps at TT; see cts_first.rst
grt_first_faaf1e7,faaf1e7 flow at 8cc37a2,global route,,,,not removed after 19 extra iterations,,,108472 cells; stopped after 85 minutes; see grt_first.rst
probe_grt_flowE,faaf1e7 flow at c9e1a8a,global route probe of the placement,,,,20178 (5649 with M5-M7 at 0.05),,,routability-driven placement on the frozen outline; overflow over the ready queues and banks 0 and 4; see grt_probes.rst
place_flowG_queues_moved,faaf1e7 flow at c9e1a8a with the queues below the notch,global route probe of the placement,-0.128,-25.100,-0.001,21274,,23298,ready queues moved below the notch; overflow moved with them; undone; see grt_probes.rst
place_flowF_density051,faaf1e7 flow at c9e1a8a with density 0.51,detailed placement failed,-0.191,,,,,,global placement at density 0.51 with the router's estimate; detailed placement failed (DPL-0036); not pursued
place_frozen_flowE,faaf1e7 flow at c9e1a8a,detailed placement,-0.121,-51.210,0.005,,,23101,frozen outline 164.16 um; routability-driven; 93643 cells; 51.4% of the L; see route_frozen.rst
cts_frozen_flowE,faaf1e7 flow at c9e1a8a,clock tree and repair,-0.206,-63.530,-0.016,,,,9007 HB4xp67 hold cells; hold -0.013 ns slow and -0.016 ns fast; see route_frozen.rst
grt_frozen_flowE5d,faaf1e7 flow at 804e6f7,global route,,,,6053,,,clock nets without their non-default rule; five extra iterations; no repair after it; see route_frozen.rst
route_frozen_flowE5d,faaf1e7 flow at 4d379e1,detailed route and final stage,-0.763,-773.232,-0.043,6053,41021,,four detailed-routing iterations; routed setup at SS from the flow's own extraction; sign-off: slack electrical lvs drc ir fail; see route_frozen.rst
probe_floorplan_v0,faaf1e7 flow at f537e9e,global route probe of the global placement,,,,4566,,,first routed design's floorplan; legalised without repair; no pin access; see floorplan_probes.rst
probe_floorplan_v2,faaf1e7 flow at f537e9e with bank and queue rows,global route probe of the global placement,,,,3304,,,banks in one row on the north edge; queues in one row centred on the die; see floorplan_probes.rst
probe_floorplan_v4,faaf1e7 flow at f537e9e with the queue row at x 200 um,global route probe of the global placement,,,,1620,,,the floorplan taken; other probes (queue row alone 6067; density 0.50 4646; density 0.70 5493; row at x 185 um 3873) in floorplan_probes.rst
place_flowH,faaf1e7 flow at 2e7493a,detailed placement,-0.067,-13.482,0.004,,,23234,frozen outline; 94303 cells; 4.8% SLVT; 51.7% of the L; floorplan and scan check and early sign-off pass; see floorplan_probes.rst
cts_flowH,faaf1e7 flow at 2e7493a,clock tree and repair,-0.277,-24.016,0.009,,,,bank and queue rows; 8895 HB4xp67 hold cells; hold met at both corners; worst path the merged reset synchroniser flop to clock gate enables; see route_rows.rst
grt_flowH,faaf1e7 flow at 2e7493a,global route,-0.318,-96.830,,1416,,,893 overflows over ready queue 3 at the gateway below the notch; see route_rows.rst
route_flowH,faaf1e7 flow at 2caa859,detailed route and final stage,-0.429,-290.621,-0.040,1416,2809,,six detailed-routing iterations in 2 h 8 min; 930 shorts; routed setup at SS from the flow's own extraction (-0.006 ns at FF); see route_rows.rst
cts_flowI,4a980b8 synthesis with faaf1e7 RTL,clock tree and repair,-0.122,-34.494,-0.039,,,23087,reset synchroniser copies kept; placed -0.101 ns; hold repair stopped (RSZ-0064) after 2605 hold cells; global route running at the time of the record; see route_rows.rst
probe_w8,4a980b8 synthesis with faaf1e7 RTL; flow of 4a980b8 and timing-driven global placement,placement and global-route probe,0.001,0.000,0.010,0,,22753,queue row of build/flowH; 90609 cells 0.2% SLVT; probe global route 29.3% of tracks; see place_timing_driven.rst
probe_w10,4a980b8 synthesis with faaf1e7 RTL; flow of 4a980b8 with the east queue pair against the arm's east edge,placement and global-route probe,-0.078,-22.068,0.007,829,,23083,overflow west of queue 0; see place_timing_driven.rst
probe_w11,4a980b8 synthesis with faaf1e7 RTL; w10 with the west queue pair at x 172 um,placement and global-route probe,-0.127,-63.385,0.005,461,,,see place_timing_driven.rst
place_flowJ,4a980b8 synthesis with faaf1e7 RTL; floorplan and grid of 800684f without timing-driven placement,placement,-0.149,-78.051,0.006,,,,94134 cells; see place_timing_driven.rst
place_flowK,4a980b8 synthesis with faaf1e7 RTL; flow of 800684f,placement,0.001,0.000,0.011,,,22728,90526 cells 0.2% SLVT; 50.6% of the L; floorplan check and early sign-off pass
cts_flowK,4a980b8 synthesis with faaf1e7 RTL; flow of 1f86ecf,clock tree and repair,-0.010,-0.089,-0.017,,,,2191 hold cells and 267 HB4xp67 on scan inputs; hold -0.003 ns at SS; 11 hold endpoints left
grt_flowK,4a980b8 synthesis with faaf1e7 RTL; flow of 574fce3,global route and repair,-0.021,-0.261,,0,,,30.4% of tracks; 1329484 um of wire; repair on the global route took 316 failing endpoints to 29; see place_timing_driven.rst
route_flowK,4a980b8 synthesis with faaf1e7 RTL; flow of 574fce3,detailed route and final stage,-0.076,-8.973,-0.035,0,12,,six detailed-routing iterations in 1 h 13 min (54197 to 12); one short; routed setup at SS from the flow's own extraction (+0.223 ns at FF); hold -0.016 ns at SS; see place_timing_driven.rst
probe_buffer_ports,4a980b8 synthesis with faaf1e7 RTL; build/flowK global placement; detail_place.tcl of 53b62e0,placement,0.001,0.000,0.029,,,,1228 port buffers; 91797 cells; see eco_probes.rst
probe_port_clocks,4a980b8 synthesis with faaf1e7 RTL; build/flowK tree; cts_repair.tcl of f8899b1,clock tree and setup repair,-0.012,-0.043,,,,,78 clock buffers on early port registers: -92.5 to -36.7 ps from the register mean at SS; late side 73.6 ps left; see eco_probes.rst
probe_eco_reroute,4a980b8 synthesis with faaf1e7 RTL; build/flowK route; buffer and sizing ECO,ECO detailed route stopped,,,,,,,835 cells changed and 1290 nets to reroute; router reached 44.5 GB with 2.2 million violations at 30% of its first iteration; see eco_probes.rst
probe_eco_vt,4a980b8 synthesis with faaf1e7 RTL; build/flowK route; eco.tcl of 68ece72,ECO by threshold-voltage swap,-0.007,-0.028,-0.035,,,,3109 LVT cells swapped to SLVT (4.7% SLVT); setup -0.076 ns before; hold at FF unchanged; see eco_probes.rst
place_flowM,53b62e0 make signoff from a clean checkout,placement,-0.003,-0.011,0.030,,,22831,91767 cells 0.2% SLVT; 1230 port buffers; 50.8% of the L; see make_signoff_flowM.rst
cts_flowM,53b62e0 make signoff from a clean checkout,clock tree and repair,-0.003,-0.020,0.009,,,,3795 hold cells and 2 HB4xp67 on scan inputs; hold +0.020 ns at SS; one clock gate left without a clock by the tree builder; see make_signoff_flowM.rst
grt_flowM,53b62e0 make signoff from a clean checkout,global route and repair,-0.016,-0.243,,0,,,30.3% of tracks; 1329603 um of wire
route_flowM,53b62e0 make signoff from a clean checkout,detailed route and final stage,-0.056,-5.496,-0.008,0,45,,six iterations in 1 h 33 min (55521 to 45); flow's own extraction; sign-off setup -0.0556 ns at SS; whole sign-off FAIL; see make_signoff_flowM.rst
eco_flowN,build/flowM route with eco.tcl of 68ece72,ECO by threshold-voltage swap,-0.019,-0.231,-0.008,0,45,,1764 cells swapped to SLVT (3.5% SLVT); sign-off setup -0.0188 ns at SS (24 endpoints); see make_signoff_flowM.rst
probe_place_margin,build/flowM global placement with detail_place of 2386bdf,placement with a 59 ps setup margin,0.056,0.000,0.030,,,,91888 cells 1.6% SLVT; 18.6 min on a loaded machine; see closure_probes.rst
probe_tree_split,build/flowM placement with cts.tcl of 2386bdf,clock tree with split clock gates,,,,,,,167 gates split into 857 more; insertion 395.2 ps (320-460) against 436.6 (350-557); port registers 64.3 ps from the mean against 86.6; clock slew 58.8 ps against 84.6; see closure_probes.rst
probe_port_rounds,probe_tree_split with cts_repair of ce0a31a,port register rounds after the tree,,,,,,,-70.7..+62.2 ps to -29.2..+29.8 ps after four rounds; 57 buffers and 59 gate moves; see closure_probes.rst
probe_shift_hold,build/flowP 5_0_hold with cts_shift_hold of 2386bdf,hold repair in mode shift,,,0.018,,,,shift hold -0.046 to +0.018 ns at SS and -0.031 to +0.010 ns at FF; 19 hold buffers and 2 port delay cells; see closure_probes.rst
place_flowQ,2386bdf make signoff from a clean clone (ce0a31a from the tree on),placement,0.047,0.000,0.030,,,23213,94287 cells 2.2% SLVT; 51.7% of the L; 59 ps setup margin
cts_flowQ,ce0a31a (flowQ),clock tree and setup repair,0.028,0.000,,,,,162 gates split into 878 more; port registers -28.6..+43.7 ps from the mean at SS (estimate); 69 buffers and 9 gate moves; ready queue 3 clocked 4.4 ps after the mean
ci_dry_fc4f6ac,fc4f6ac clean clone with an empty HOME and CI_CORES=8,CI,,,,,,,all checks passed in 1408 s on a machine running build/flowQ
hold_flowQ,ce0a31a (flowQ),hold repair in both modes and mend,0.001,0.000,-0.001,,,,9253 hold buffers reported in mode func (+3.8% area) and 12 in mode shift; 65 scan-input and 5 port delay cells; hold +0.013 ns SS and -0.001 ns FF (one endpoint left at g_port[1] entry_data[250])
grt_flowQ,ce0a31a (flowQ),global route and repair,0.017,0.000,,0,,26194,31.8% of tracks; 1394493 um of wire; repair to a 59 ps margin
ci_dry_4a5120c,4a5120c clean clone with an empty HOME and CI_CORES=3,CI,,,,,,,all checks passed in 1542 s beside build/flowQ's detailed routing
checks_cts_flowQ,ce0a31a (flowQ) 5_cts.odb,own clock and scan shift checks on the tree,,,,,,,clock check PASS in both modes at every corner on the placement estimate (port registers 53.8/46.4/42.1 ps at SS/TT/FF; register clock pin slew 36.5 ps at TT); scan shift PASS through 17 chains of 17887 flops
route_flowQ,ce0a31a (flowQ),detailed route (stopped),,,,,,,first iteration 60557 violations in 35 min at 40.4 GB; stopped in the second iteration at 18:29 before landing; no routed figure
route_flowR,705cde6 (flowR; release run),detailed route,,,,,9,,eleven iterations in 99 min at 43.1 GB peak: 60557 18935 16501 1675 490 183 112 73 72 72 9; 2 shorts left
eco_flowR,705cde6 (flowR),ECO Vt swaps on the flow extraction,0.001,0.000,-0.034,,,,86 cells to SLVT (4.0% SLVT of 112363); hold -0.004 SS and -0.034 FF left; the session's extraction dropped all 197724 router patches
checks_flowR,705cde6 (flowR) 6_final.odb,own checks in make signoff,,,,,,,scan shift PASS 17 chains; four-state PASS; netlist latency 6 cycles in 48 pairs; clocks PASS both modes all corners (port registers 48.8/39.4/34.0 ps); floorplan and scan PASS
handoff_flowR,705cde6 (flowR),make -j2 handoff,,,,,,,every view built in 25 min; timing model check 120 ports with largest difference 33.6 ps
check_m4_flowR,4d460c5 on flowR's GDS,own M4 line-end check,,,,,14,,1184 marker edges inside the macros left out; 7 pairs of the design's own
eco_split_flowS,a2b132b on flowR's 5_2_route.odb (flowS),ECO with extraction in its own session,0.001,0.000,-0.034,,,,197724 patches kept and 0 bare V1-V2 stacks; same 86 swaps
hold_eco_probe_flowR,probe on flowR's 5_3_eco.odb,routed hold repair and incremental route,,,,,,,margin 8 ps: 565 cells and GRT-0116 congestion; margin 2 ps: 89 cells and 178 nets whose detailed route reached 36 GB in its first iteration; stopped
rtl_retimed_flowR,a4f8b0f on flowR's netlist,signoff run --only rtl,,,,,,,every item passes with u_directory.fwd_flit[62] listed as removed by synthesis; 179 of 57847 points on 20000 random cycles; no difference in 64 random runs
grt_two_corners_trial,trial on flowR's 5_cts.odb,global-route stage reading both corners,,,,,,,stopped: repair_design on the global route's parasitics still in its first pass after 35 min
grt_hold_flowU,1762d46 on flowR's 5_1_grt.odb (flowU),hold stage after the global route,0.013,,0.005,0,,26237,438 endpoints below 10 ps (-31 ps at FF on placement parasitics); 422 hold buffers; hold +20 ps SS on the global route
route_flowU,1762d46 (flowU),detailed route,,,,,0,,17 iterations in 2 h 16 min on 12 threads; peak 42.0 GB
eco_flowU,1762d46 (flowU),ECO and final (flow extraction),0.003,0.000,-0.010,,,,39 SLVT swaps; 112785 cells; 3.9% SLVT; hold -0.001 ns at SS
signoff_key_flowU,1762d46 (flowU),signoff run --only slack lvs drc,,,-0.0052,,94,,setup passes every item; hold -1.1 ps SS (1 endpoint) and -5.2 ps FF (8); TT met; lvs clean; drc M4.S.2 alone (94 inside the SRAM abstracts)
checks_flowU,1762d46 (flowU) 6_final.odb,own checks,,,,,,,scan shift PASS; four-state PASS; netlist latency 6 cycles; clocks PASS (port registers 46.1/35.9/31.3 ps); M4 check PASS with 0 design pairs; floorplan and scan PASS
grt_hold15_flowR,6e8432e on flowR's 5_1_grt.odb,hold stage at 15 ps and 30 ps at SRAM inputs,0.013,,0.008,0,,26539,3719 endpoints below the margins; 3380 hold buffers; hold +31 ps SS on the global route; not routed
signoff_routing_flowU,1762d46 (flowU) 6_final.odb,signoff run --only routing antenna,,,,,0,,routing: inside opens rules shorts top_layer top_supply_layer all pass (0 of 113194 signal nets open; 0 violations; 0 shorts); antenna not applicable (the kit has no antenna rules); 1617 s at -j 4; the pending row task_manager:routing had nothing to fail under and is removed
grt_slewsplit_flowW,e42193f on flowR's 5_1_grt.odb,hold stage with split of nets over 200 ps at either corner,0.006,,0.005,0,,26611,3380 hold buffers; split rounds 143 nets (422 buffers) and 80 nets (192 buffers); 50 nets left over 200 ps (worst 263.6 ps at split buffers' inputs fed by long trunks); 0 pins over 0.32 ns at either corner on the global route; not routed; see slew_margin_flowX.rst
grt_slew60_flowX,6f7175b on flowR's 5_cts.odb,global route (slew repaired to 60%) and hold stage,0.001,,0.008,0,,26615,global route: 249 slew violations at 60% repaired with 433 buffers (2 at 80% on flowR); setup -27.6 to +20.2 ps then +15 ps; hold stage: 3753 endpoints and 3412 hold buffers; split rounds 13 nets (34 buffers) and 8 nets (21 buffers); 2 nets left over 200 ps (worst 213.6 ps); hold +23 ps SS and +8 ps FF; see slew_margin_flowX.rst
eco_vt_flowU_probe,bd0719a ECO on flowU 5_2_route.odb,routed ECO and final stage (flow extraction),0.003,0.000,-0.002,,,,"39 setup swaps to SLVT; 2 slew drivers to SLVT (nets over 320 ps 2 to 0); 52 hold swaps one step slower (52 RVT); hold +10 ps SS and -2.1 ps FF (was -1 and -10); final stage, GDS and check-clocks func fast pass; not read by the sign-off; see eco_vt_swaps.rst"
route_flowX,6f7175b hold stage on flowR's 5_cts.odb,detailed route (20 iterations),,,,0,1,,"2 h 30 min on 12 threads, peak 42.8 GB; markers 51169 17742 16393 1666 436 128 53 42 42 2 ... 2 1 1; left 1 M3 spacing between net11114 and a VSS via stack's M3 patch; see routed_flowX.rst"
signoff_key_flowX_pass1,c4921f0 mend and ECO on route_flowX,signoff run --only slack electrical lvs,0.00009,,0.003062,,,,"every slack and electrical item passes in both modes at every corner (setup SS +0.09 ps; hold SS +8.5 TT +11.3 FF +3.1 ps; worst slew 0.271 ns); lvs 7 of 7; pending rows task_manager:slack and task_manager:electrical removed; see routed_flowX.rst"
signoff_drc_flowX_pass1,c4921f0 mend and ECO on route_flowX,signoff run --only drc routing antenna,,,,,1,,"routing 5 of 6: the M3 spacing at the removed VSS stack's M3 DRCFILL patch, which the mend of c4921f0 left; drc 3 of 4, M4.S.2 94 markers open under its tool row as on flowU; antenna not applicable; fixed in 1d3add6"
eco_flowX_final,1d3add6 mend and 956b437 ECO on route_flowX,route mend and routed ECO (flow extraction),0.006,0.000,0.002,,0,26615,"mend removed the VSS stack at 125.580 56.160 um with its M3 DRCFILL patch (37 stacks left on the row); 67 setup swaps to SLVT; 0 nets over 300 ps; 11 hold swaps one step slower (11 RVT); 116261 cells; see routed_flowX.rst"
signoff_flowX_final,1d3add6 on route_flowX,signoff run --only slack electrical lvs / routing antenna / drc / grid,0.005868,,0.003062,,0,,"every slack and electrical item passes in both modes at every corner (setup SS +5.9 TT +177.0 FF +240.7 ps; hold SS +8.5 TT +11.3 FF +3.1 ps; worst slew 0.271 ns); lvs 7 of 7; routing 6 of 6; antenna not applicable; drc 3 of 4 with M4.S.2 94 markers open under its tool row; grid 7 of 7; see routed_flowX.rst"
stages_flowY,clean clone of 1abfcaa (make build/flow/5_1_hold.odb FLOW_THREADS=12),synthesis through the hold stage,0.003,,0.008,0,,26618,"first part of a clean-checkout make signoff, stopped before the detailed route: placed wns +0.047 ns; global route overflow 0 and setup +15 ps; hold stage 3412 hold buffers, 5 nets left over 200 ps, 0 slew or capacitance violations, setup +3 ps SS, hold +23 ps SS and +8 ps FF; to be continued with make signoff in the same clone"
ci_0e1d131,0e1d131 CI on the CI machine,CI,,,,,,,all checks passed in 881 s
scan_hold_probe_flowX,build/flowX final database (make scan-hold-probe at commit after 2da831c),probe,,,,,,,"mode shift, FF: 17,762 scan links, 10,448 with hold cells (10,908 cells); at the hold repairs' 15 ps margin 9,219 links need a cell at zero skew too and 683 only because of the skew; at 5 ps 3,836 links need one; SS and TT in runs/scan_hold_probe.rst"
route_flowY,0e1d131 in the clean clone (stages to the hold stage from 1abfcaa),detailed route (12 passes),,,,0,0,,"1 h 35 min on 12 threads, peak 42.7 GB; markers 62234 19382 17660 1647 369 159 100 55 52 23 8 8 0; route mend found 0 markers and changed nothing; see make_signoff_flowY.rst"
eco_flowY,0e1d131 on route_flowY,routed ECO (flow extraction),0.008,0.000,0.003,,0,26618,"72 setup swaps to SLVT (before: setup -13 ps at slow); 0 nets over 300 ps; 0 hold swaps; 116289 cells, 3.8% SLVT, 0 RVT; GDS 1 h 54 min after the route began; see make_signoff_flowY.rst"
signoff_flowY,0e1d131 clean-checkout make signoff (build/flowY),signoff run --record (whole),0.008234,,0.005426,,0,,"SIGNOFF OPEN: 26 checks pass; open drc (M4.S.2 94 markers in the kit's SRAM abstracts, tool row) and goals (die area limit rounds the frozen box down); setup SS +8.2 TT +177.9 FF +242.0 ps; hold SS +8.5 TT +10.1 FF +5.4 ps; worst slew 0.278 ns; IR 1.06%/1.03%; power 165.6 mW; own checks all pass; see make_signoff_flowY.rst"
scan_hold_probe_flowY,build/flowY final database (f016cb0 probe),probe,,,,,,,"mode shift, SS TT FF: 10,448 scan links carry 10,908 hold cells; with every link kept at 10 ps at every corner 4,130 of them are not needed (5 ps: 6,598; 15 ps: 806); FF binds on 9,824 links; see scan_hold_probe.rst"
ci_dry_f016cb0,f016cb0 clean clone with an empty HOME and CI_CORES=6,CI,,,,,,,all checks passed in 909 s beside make handoff of build/flowY
handoff_flowY,0e1d131 on build/flowY (make -j4 handoff HANDOFF_RUN=flowY),hand-off views,,,,,,,"every view built in 11.5 min; clk insertion 365.0 273.1 221.3 ps at SS TT FF; timing models against the block: 120 port checks, largest difference 33.7 ps, 90 optimistic"
scan_hold_est_flowY,build/flowY 5_1_hold.odb (placement estimate) against its routed tables,probe,,,,,,,"hold slack that routing took from each scan link: FF median -0.1 p99 6.3 p99.9 9.7 max 17.2 ps; SS max 24.7; TT max 18.6; the worst routed link at FF lost 10 ps (15.4 to 5.4); see scan_hold_probe.rst"
scan_hold_trim_flowY,build/flowY 5_1_hold.odb (flow/scan_hold_trim_probe.tcl),probe,,,,,,,"657 scan-link hold cells whose links the probe estimated at 15.1 ps or more without them taken out: those links at 9.6 to 15.3 ps on the estimate (median 14.1), 0 below 0 ps, 655 below 15 ps; the probe's slack without cells 0.2 to 6.3 ps optimistic; not adopted"
handoff_models_bound,02d5cc9 on build/flowY (make -j3 handoff HANDOFF_RUN=flowY HANDOFF_THREADS=1),hand-off views,,,,,,,"every view built in 15.3 min; timing models bound the block at every port: 29676 checks at the constraints' loads in both modes at SS TT FF, none optimistic by more than 1 ps, pessimism at most 2.84 ps (median 0.05 ps); the previous models failed 3700 of 4942 functional SS checks; see timing_models_bound.rst"
stages_flowYh,44db517 from build/flowY's 5_0_setup.odb (make build/flow/5_1_hold.odb FLOW_THREADS=3),tree hold repair through the hold stage,0.007,0.000,-0.003,0,,25880,"scan inputs mended to 5 ps with HB1xp67 to HB4xp67; hold stage 7207 hold cells (4748 on scan inputs) against build/flowY's 12842 (10925); 110650 cells, 17471 um2 of cells against 116289 and 18209; hold -3 ps FF on the global route at scan inputs; not routed; see scan_hold_recovery.rst"
route_hold_trial_flowY,build/flowY 5_2_mend.odb with 296 delay cells at scan inputs (session script),incremental detailed route,,,,,,,"592 nets without wires; the router took the whole design through pin access (25 min) and track assignment, and its first iteration grew to 18 GB in 2 min; stopped at 36 min, 19.2 GB peak; not adopted; see scan_hold_recovery.rst"
eco_scan_swap_flowY,4c620cd ECO on build/flowY 5_2_mend.odb with ECO_HOLD_MARGIN=13.5,routed ECO (flow extraction),0.005,0.000,0.010,,,26618,"412 endpoints under 13.5 ps, 584 swaps one step slower (568 RVT); shift FF scan links under 13.5 ps from 144 to 4, worst 5.4 to 11.5 ps; 20 min on one thread; see scan_hold_recovery.rst"
eco_flowY_8dd1fa7,8dd1fa7 ECO on build/flowY 5_2_mend.odb,routed ECO (flow extraction),0.008,0.000,0.003,,,26618,"same result as eco_flowY (72 SLVT swaps, 0 hold swaps, 0 scan inputs under 0 ps); with ECO_SCAN_FLOOR=12 it stopped on 146 scan inputs as it must"
scan_hold_est_flowYh,build/flowYh 5_1_hold.odb (placement estimate) against build/flowY's per-link routing loss,probe,,,,,,,"scan links at FF worst 4.8 median 14.3 ps (build/flowY 14.9 and 34.2); expected after routing under 0 ps: FF 30, TT 4, SS 0; under 2 ps: FF 89, TT 13, SS 1; after one 6.9 ps flop swap 0.3 under 0 ps; prediction only; see scan_hold_recovery.rst"
eco_scan_swap10_flowY,082c4e2 ECO on build/flowY 5_2_mend.odb with ECO_HOLD_MARGIN=10,routed ECO (flow extraction),0.008,0.000,0.010,,,26618,"80 endpoints under 10 ps (67 scan inputs); 127 swaps one step slower (66 scan flops, 124 RVT); all endpoints but one at 10 ps or more; setup unchanged; 5 min 50 s on one thread; see scan_hold_recovery.rst"
coverage_29d1c0a,RTL of 29d1c0a (make coverage THREADS=2),coverage,,,,,,,"PASS 5 of 5 items: lines 99.415% (2211 of 2224), branches 98.062% (1012 of 1032); crossbar.sv:342-343 (the walker and scan turn) uncovered by the bench, exercised by make crossbar-turns"
mutants_29d1c0a,29d1c0a (make mutants THREADS=4),mutants,,,,,,,"PASS in 484 s: 28 of 30 (1 proved equivalent), 18 of 20 in control; survivors 29, 30, 92, 95 (project rows)"
stages_flowZ,72a9c94 to 5_0_setup then ab95102 (clean clone; make build/flow/5_1_hold.odb FLOW_THREADS=12),synthesis through the hold stage,0.022,0.000,0.000,0,,25507,"crossbar ranking change: 91859 cells at synthesis; placed +55 ps (0.3% SLVT), tree +53, after the tree's hold repairs +40, global route +44, hold stage +22 ps; scan-input hold cells 4650 of 6882; see staged_flowZ.rst"
route_flowZ,ab95102 on build/flowZ (detailed route and mend),detailed route,-0.021,-0.116,-0.006,0,0,25507,"0 markers after 13 iterations, 1 h 40 min at 12 threads; routing took 43 ps of setup at slow; flow extraction"
eco_flowZ,ab95102 on build/flowZ (ECO and final stage),ECO,0.017,0.000,0.001,0,0,25507,"167 setup swaps to SLVT, 321 hold swaps one step slower (174 scan flops); 107543 cells, 2.9% SLVT, 319 RVT"
signoff_timing_flowZ,ab95102 on build/flowZ (signoff run --only slack electrical parasitics corners),sign-off timing,0.0168,0.000,0.0009,,,,"slack 45 of 45, electrical 13 of 13; setup SS TT FF +16.8 +194.5 +261.1 ps; hold +2.8 +1.9 +0.9 ps both modes; make check-slvt-paths PASS (12 endpoints within 30 ps)"
drc_seed1_flowY,0e1d131 on build/flowY (signoff run --only drc --seed 1),DRC,,,,,,,"FAIL: M4.W.5 12 markers at ready queue 1's unread outputs rdata_out[58..63], M4.S.2 136 markers in the SRAM abstracts (pending tool: row); stubs added in 8f5743d; seed 2 stopped unfinished to leave memory to routing"
flowH_place,fe9c448 clean checkout (FLOW_THREADS=8),placement,0.055,0.000,0.030,,,,92174 cells 0.3% SLVT; same as build/flowZ
flowH_grt,fe9c448 clean checkout (FLOW_THREADS=8),global route,0.041,0.000,,0,,,grt_hold then stopped with EST-0104 in the scan-input mend
probe_C_grt_hold,292a440 hold stage on build/flowH 5_1_grt,global-route hold,0.001,,-0.003,0,,,repair on placement parasitics; 268 hold buffers; see hold_stage_probes_fe9c448.rst
probe_D_grt_hold,438f225 hold stage on build/flowH 5_1_grt,global-route hold,0.041,,0.002,0,,,repair on global-route parasitics; 416 hold buffers; see hold_stage_probes_fe9c448.rst
flowB_place,50bd6f1 clean checkout (FLOW_THREADS=12),placement,0.049,0.000,0.023,,,,113370 cells 0.4% SLVT; synthesis 24532 um2 22704 flops; stopped at the global route by the end of the session
flowB_tree,50bd6f1 clean checkout (FLOW_THREADS=12),tree,0.005,,-0.042,,,,after the tree at slow before the hold repairs; fe9c448 gave +0.040; paths not read
flowV_place,65e675b clean checkout (FLOW_THREADS=12),placement,0.049,0.000,0.023,,,,113370 cells 0.4% SLVT; same as flowB; see make_signoff_flowV.rst
flowV_tree,65e675b clean checkout (FLOW_THREADS=12),tree,0.005,0.000,-0.042,,,,after the tree at slow before the hold repairs; worst path directory fwd_valid to the directory arbiter's clock gate enable
flowV_grt,65e675b clean checkout (FLOW_THREADS=12),global route,0.010,0.000,,0,,,after the global route's repair of slew and setup
flowV_hold,65e675b clean checkout (FLOW_THREADS=12),global-route hold,0.006,,-0.002,0,,,hold +0.011 slow and -0.002 fast; 980 hold buffers and 625 scan delay cells; 14 nets over 200 ps and none over the limit
flowV_route12,65e675b clean checkout (FLOW_THREADS=12),detailed route,,,,,76383,,first pass at 12 threads took 40 min at 45.4 GiB resident; stopped in the second pass; route limited to 8 threads in 858cd69
flowT_place,e3c4f68 clean checkout (FLOW_THREADS=12),placement,0.049,0.000,0.023,,,,113370 cells 0.4% SLVT; same figures as flowV; see make_signoff_flowT.rst
flowT_hold,e3c4f68 clean checkout (FLOW_THREADS=12),global-route hold,0.006,,-0.002,0,,,same figures as flowV; 1 h 57 min from the clone to the route
flowT_route,8abff80 in the clone of e3c4f68 (ROUTE_THREADS=8),detailed route,,,,,2,,20 passes in 2 h 10 min; peak 44141 MB; kept under the machine's memory by malloc_trim calls; 2 M2/M4 spacing markers at an SRAM edge
flowT_mend,42ab195 in the clone of e3c4f68 (ROUTE_THREADS=8),route mend,,,,,2,,two runs (DRT-1231 on the first); 36 min; peak 44069 MB; the two SRAM-edge markers stay
flowT_eco,42ab195 in the clone of e3c4f68,routed ECO,-0.023,-0.053,0.002,,,,from -0.035 after the route; 188 SLVT swaps; 134390 cells 3.1% SLVT 536 RVT
flowT_signoff,42ab195 in the clone of e3c4f68,sign-off,-0.0233,-0.0534,0.0011,,80,21413,SIGNOFF FAIL: gatesim routing slack clocks electrical failed; drc open (M4.S.2 tool row); 22 passed; see make_signoff_flowT.rst
flowT_eco_skew,fbd4d7c on flowT's mended database (scratch folder),routed ECO,-0.0155,-0.029,0.002,,,,useful-skew step kept 6 of 8 swaps; not signed off
flowT_skew_signoff,fbd4d7c in a copy of flowT's clone,sign-off,-0.0155,-0.029,0.0011,,80,21413,SIGNOFF FAIL with the same five items; useful-skew step in the ECO
flowT_gatesim,52fef9e in a copy of flowT's clone (useful-skew ECO),gate-level and own checks,,,,,,,gatesim 24 of 24 with the testbench mends; own checks pass with the SLVT clock gate models
flowAA_place,95484b8 clean checkout (FLOW_THREADS=12),placement,0.053,0.000,0.023,,,,114217 cells 0.5% SLVT; stopped at the setup stage after the tree for commit 560679b
flowAB_place,560679b clean checkout (FLOW_THREADS=12),placement,0.056,0.000,0.022,,,,113736 cells 0.7% SLVT; the session ended the run after placement
flowAC_place,3d706aa clean checkout (FLOW_THREADS=12) with f4150e8's padding fix from the repair stage,placement,0.056,0.000,0.022,,,26527,113736 cells 0.7% SLVT; 59.1% of the L; detailed placement stopped with signal 11 before f4150e8; see flowAC_tree_area.rst
flowAC_cts,f4150e8 in the clone of 3d706aa,clock tree and hold stages,0.022,0.000,0.001,,,29673,66.1% of the L; 7257 tree cells 1662 um2; 7243 scan hold delay cells; latest port register 60.1 ps after the mean (estimate)
flowAC_hold,f4150e8 in the clone of 3d706aa,global-route hold,0.023,,-0.011,0,,29970,66.7% of the L; stopped as the detailed route started
flowRP_place,3330222 staged (RTL of 4d4ee49; placement FLOW_THREADS=4),placement,0.046,0.000,0.024,,,26733,115299 cells 1.1% SLVT; 59.5% of the L; see flowRP_tree.rst
flowRP_shift,3330222 staged (FLOW_THREADS=12),clock tree and hold stages,0.035,,,,,29269,65.2% of the L; 937 small gated nets left to their gates; port registers -30.0 to +68.6 ps (node_refused; estimate)
flowRA_place,6c598ef clean checkout (FLOW_THREADS=12),placement,0.046,0.000,0.024,,,26733,115299 cells 1.1% SLVT; 59.5% of the L; same figures as flowRP; see flowRA_tree.rst
flowRA_cts_3330222,6c598ef clean checkout (flow of 3330222),clock tree and hold stages,0.031,0.000,-0.000,,,29270,65.17% of the L; tree 995 um2 (2999 BUFx12f); 5890 register clock pins over 60 ps of slew at SS (largest 343.8 ps) behind unbuffered ICGx1 gates; port registers -30.0 to +68.6 ps (estimate)
flowRA_grt_3330222,6c598ef clean checkout (flow of 3330222),global route,0.044,,,0,,29373,65.40% of the L; global-route hold stage stopped at 14:53 after adding 612 delay cells
probe_tree_bufx4,990b2dd's cts.tcl on flowRA's placement (probe),clock tree,,,,,,27624,tree 599 um2 (5718 BUFx4 88 BUFx8); arrival 515/557/593 ps; clock pin slew at most 70.9 ps at SS; see flowRA_tree.rst
probe_port_rounds,876f7c8's port rounds on flowRA's tree of 990b2dd (probe; the same in the run),clock tree setup stage,,,,,,,port registers -29.6 to +45.7 ps from the mean at SS on placement parasitics (estimate); 990b2dd's gate moves gave -71.5 to +165.8; see flowRA_tree.rst
flowRA_setup,876f7c8 staged in the clone of 6c598ef (tree of 990b2dd),clock tree setup stage,0.031,0.000,,,,28081,62.52% of the L before hold repair; tree 609 um2; port registers -29.6 to +45.7 ps; clock pin slew at most 71.8 ps at SS (152 pins over 60 ps at SS); estimates
flowRA_hold,876f7c8 staged in the clone of 6c598ef (tree of 990b2dd),clock tree hold stage,,,,,,28989,64.54% of the L; 8455 scan hold delay cells (907.5 um2 of hold cells); clock pin slew at most 71.4 ps at SS; estimates
flowRB_place,clean checkout of 22c61dd (FLOW_THREADS=12),placement,0.046,0.000,0.024,,,26733,59.5% of the L; same as flowRA_place; see flowRB.rst
flowRB_cts,clean checkout of 22c61dd (FLOW_THREADS=12),clock tree,0.019,0.000,0.000,,,,hold +9 ps at slow and 0 ps at fast; 8455 scan hold delay cells at the tree hold stage; see flowRB.rst
flowRB_grt,clean checkout of 22c61dd (FLOW_THREADS=12),global route,0.014,0.000,,0,,,see flowRB.rst
flowRB_grt_hold,clean checkout of 22c61dd (FLOW_THREADS=12),global route hold stage,0.014,0.000,-0.008,0,,29292,hold +10 ps at slow and -8 ps at fast; 65.2% of the L (floorplan check over its 65% ceiling); see flowRB.rst
probe_eco_listed_miss,e9ff01a's eco.tcl on flowRB's 5_0_hold.odb with placement parasitics and ECO_HOLD_MARGIN=-20 (probe),routed ECO script,0.100,0.000,-0.032,,,,484 scan inputs under 0 ps on that estimate listed in the report; exit 0 and database written; check_eco_hold.py failed on the report as it must; 3 capturing-flop swaps all refused; see flowRB.rst
flowRC_setup,clean checkout of 5dda1f9 (FLOW_THREADS=12),clock tree setup stage,,,,,,,stopped by hand in the tree hold stage; scan links on 5_0_setup: 7866 under 5 ps at FF (shift) with the location order and 2580 with the clock-net order; see scan_chain_order.rst
flowRD_place,clean checkout of a1824f2 (FLOW_THREADS=12),placement,0.054,0.000,0.028,,,26734,59.5% of the L; 115306 cells 1.1% SLVT; chains ordered by clock net; see scan_chain_order.rst
flowRD_cts,clean checkout of a1824f2 (FLOW_THREADS=12),clock tree,0.018,0.000,0.004,,,28578,63.6% of the L at the tree hold stage; 2721 scan delay cells (8455 on flowRB); hold +11 ps slow and +4 ps fast
flowRD_grt,clean checkout of a1824f2 (FLOW_THREADS=12),global route,0.029,0.000,,0,,,see scan_chain_order.rst
flowRD_grt_hold,clean checkout of a1824f2 (FLOW_THREADS=12),global route hold stage,0.016,0.000,-0.010,0,,28854,hold +2 ps at slow and -10 ps at fast; 64.2% of the L (floorplan check passes; 65.2% on flowRB); detailed route started 05:48 and was stopped during pin access; see scan_chain_order.rst

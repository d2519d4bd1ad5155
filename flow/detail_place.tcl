# Repair and detailed placement

source flow/platform.tcl
source flow/outline.tcl
source flow/measure.tcl
source flow/units.tcl
read_db $flow_dir/4_1_global.odb
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# A buffer at each data port, which the sign-off's electrical check asks for (build/flowK: 80 ports met logic
# directly). The clock ports are left to the trees. Lift the case analysis on scan_mode for this and the
# electrical repair below, since both skip a net held constant: on build/flowT its port drove three cells
# 75 um apart, and the sign-off read 428 ps of slew there against 320.
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
puts "flow: [llength [get_cells -quiet input*]] input and [llength [get_cells -quiet output*]] output port buffers"

# Repair slew, capacitance, fanout and long wires with a fifth of each limit kept back. Routed parasitics
# exceed the placement estimate, and on build/flowM 113 pins passed the slew limit after routing although
# both repairs before it had met it.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_mode]

# Repair setup to 5% of the period, trying SLVT where LVT is too slow. The routed design of build/flowM came
# out 53 ps worse than its placement (-0.003 to -0.056 ns), and a repair that stops at zero leaves that to
# the routed ECO. The CI flow repairs the worst path alone, to zero, to keep within its time.
set setup_margin [expr {[info exists ::env(PLACE_SETUP_MARGIN)] ? $::env(PLACE_SETUP_MARGIN) : 59}]
set repair_tns [expr {[info exists ::env(PLACE_REPAIR_TNS)] ? $::env(PLACE_REPAIR_TNS) : 100}]
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/place_hold.txt
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "flow: placed wns %.3f ns, tns %.3f ns, hold %.3f ns" \
  [expr {$wns / 1000.0}] [expr {$tns / 1000.0}] [expr {$hold / 1000.0}]]

# Share of SLVT cells
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
puts [format "flow: %d cells, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]

# Cells of each unit and utilisation of the L
set report [open $report_dir/place_units.txt w]
set counts [unit_cells $flow_dir/units.tsv]
foreach unit [concat $units other] {
  set count [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}]
  set plan [expr {[dict exists $unit_plan $unit] ? [dict get $unit_plan $unit] : "-"}]
  set line [format "unit %-17s %6d cells, plan %6s" $unit $count $plan]
  puts "flow: $line"
  puts $report $line
}
close $report
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set area [expr {$area / $dbu / $dbu}]
puts [format "flow: cell and macro area %.0f um2, %.1f%% of the L" $area [expr {100.0 * $area / $outline_area}]]

write_db $flow_dir/4_place.odb
write_def $flow_dir/4_place.def
puts "flow: wrote $flow_dir/4_place.odb"

# Fill, extraction and final timing

set ::flow_corners {slow fast}
source flow/platform.tcl
source flow/outline.tcl
# The routed ECO may have swapped cells to RVT for hold: their views are read with the others, before the
# database (flow/eco.tcl)
source flow/rvt.tcl
read_rvt_views
read_db $flow_dir/5_3_eco.odb
set block [ord::get_db_block]

# Remove a scan_out tie-low that a stitch left behind
source flow/dead_logic.tcl
for {set index 0} {$index < 17} {incr index} {
  set net [$block findNet "scan_out\[$index\]"]
  if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    puts "flow: removed [remove_dead_drivers $net] cells left on the old scan_out\[$index\] net"
  }
}

# Fill the rows' gaps and join the new cells to the supplies
# Every flavour's fill, since the filler follows the Vt of its neighbours (DPL-0050 with LVT fill alone)
set fill_masters {}
foreach vt {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Save the layout before extraction
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
puts "flow: wrote $flow_dir/6_final.odb"

# Extract and time at both corners
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef $flow_dir/6_final.spef
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/final_setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $report_dir/final_hold_$corner.txt
  set wns [sta::worst_slack -corner $corner -max]
  set hold [sta::worst_slack -corner $corner -min]
  puts [format "flow: final at %s, setup wns %.3f ns, hold wns %.3f ns" $corner \
    [expr {$wns / 1000.0}] [expr {$hold / 1000.0}]]
}
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "flow: final setup tns %.3f ns" [expr {$tns / 1000.0}]]
report_clock_skew > $report_dir/final_skew.txt
report_design_area

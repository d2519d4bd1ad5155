# Probe: every setup endpoint within 40 ps at the slow corner on a database after the tree, one line each
#
# Run in OpenROAD from the repository with the flow's variables (TOP, FLOW_DIR, PLATFORM_DIR, FLOW_THREADS,
# FLOW_LIB_DIR): it reads $FLOW_DIR/5_cts.odb, the functional constraints with the tree built, the placement
# estimate and propagated clocks, prints "EP slack_ps endpoint" for each endpoint under 40 ps, then the
# worst path of group clk in full. It reads the slow corner alone and not the flow's clock-wire setting, so
# its slacks are not the tree stage's own: on clean checkout build/flowB (commit 50bd6f1) its worst was
# 12.9 ps where the tree stage's report read 5.3 ps. It serves to rank endpoints, not to judge them.

source flow/platform.tcl
read_db $flow_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 40]
if {[llength $paths] == 0} {
  puts "probe: no setup endpoint within 40 ps"
}
foreach path_end $paths {
  set pins [[$path_end path] pins]
  puts "EP [format %.1f [expr {[$path_end slack] * 1e12}]] [get_full_name [lindex $pins 0]]"
}
report_checks -path_delay max -group_path_count 1 -path_group clk -fields {fanout cap slew} \
  -format full_clock_expanded

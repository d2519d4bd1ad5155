# Timing model at every port

set handoff_dir $::env(HANDOFF_DIR)
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set late_lib $::env(HANDOFF_LIB)
set early_lib $::env(HANDOFF_EARLY_LIB)
set out $::env(HANDOFF_PORTS)
set process [dict get {slow SS typical TT fast FF} $corner]
set work $handoff_dir/work
source flow/handoff_ports.tcl

# Read the abstract, the model and the library of the drivers that the constraints name. Without an early
# copy, the model serves both sides.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $handoff_dir/task_manager.lef
source $platform_dir/liberty_suppressions.tcl
read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${process}_nldm_*.lib*]
if {$early_lib eq ""} {
  read_liberty $late_lib
} else {
  read_liberty -max $late_lib
  read_liberty -min $early_lib
}
read_verilog $work/task_manager_top.v
link_design task_manager_top
puts "handoff: linked [file tail $late_lib][expr {$early_lib eq "" ? "" : " and [file tail $early_lib]"}]"

# Read the integration constraints at this corner, and stop on any warning they raise
set task_manager_corner $process
utl::teeStringBegin
read_sdc $handoff_dir/task_manager_$mode.sdc
set log [utl::teeStringEnd]
set warnings [regexp -all -line {^\[WARNING [A-Z]+-[0-9]+\]} $log]
if {$warnings} {
  utl::error FLW 120 "task_manager_$mode.sdc raised $warnings warnings on the model"
}
set_propagated_clock [all_clocks]
puts [format "handoff: model %s %s worst setup %.4f ns, hold %.4f ns" $mode $process \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Time every port against the plain budgets that the block was timed against
set ports [model_ports $late_lib]
plain_port_budgets $ports
write_port_slacks $ports [model_loads $late_lib] $out

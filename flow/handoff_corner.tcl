# Parasitics, timing model and clock latency at one corner and mode

set flow_dir $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set process [dict get {slow SS typical TT fast FF} $corner]
set work $handoff_dir/work
source flow/handoff_ports.tcl
source flow/handoff_unannotated.tcl

proc one_file {pattern} {
  set found [glob -nocomplain $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 110 "[llength $found] files match $pattern, and exactly one must"
  }
  return [lindex $found 0]
}

# Read this corner's Liberty alone. The sequential libraries are the run-time copies without the clock gate's
# when condition (see handoff.mk). The SRAM models have one view, which serves every corner.
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    # Each flavour from the LVT library's release: the platform holds two SIMPLE RVT libraries at FF
    set lvt [one_file $platform_dir/lib/NLDM/asap7sc7p5t_${group}_LVT_${process}_nldm_*.lib*]
    read_liberty [string map [list _LVT_ _${vt}_] $lvt]
  }
}
# Registers are LVT or SLVT: the routed ECO swaps only combinational cells to RVT
foreach vt {LVT SLVT} {
  read_liberty [one_file $work/lib/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib]
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $flow_dir/6_final.odb
puts "handoff: read $flow_dir/6_final.odb at $process for mode $mode"

# Extract in the functional run, and read the same file in the shift run. The platform's rules hold one
# process model (index 0), so the slow, typical and fast files come from the same RC.
set spef $handoff_dir/task_manager_$process.spef
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  puts "handoff: wrote $spef"
}
read_spef $spef
report_parasitic_annotation
sta::redirect_file_begin $work/unannotated_${mode}_$process.txt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
check_unannotated $work/unannotated_${mode}_$process.txt

# Read the mode's constraints without their driving cells, because write_timing_model would fold the clock
# driver's delay into every arc. The drivers are set again below for the block's own figures.
set ::clock_tree_built 1
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc constraints/$mode.sdc
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

# Measure the insertion delay from each clock pin with an ideal edge
set latency [open $work/latency_${mode}_$process.tsv w]
puts $latency "clock\tinsertion_ps\tmean_arrival_with_driver_ps"
set insertion {}
foreach clock {clk ring_clk} {
  dict set insertion $clock [mean_clock_arrival $clock]
}

# Write the timing model, whose supply pins handoff_liberty.py rewrites
set model $work/model_${mode}_$process.lib
write_timing_model -library_name task_manager_${mode}_$process -cell_name task_manager $model
puts "handoff: wrote $model"

# The block as signed off: drivers on the inputs and the worst slack
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
foreach clock {clk ring_clk} {
  set with_driver [mean_clock_arrival $clock]
  puts $latency [format "%s\t%.1f\t%.1f" $clock [dict get $insertion $clock] $with_driver]
  puts [format "handoff: %s insertion %.1f ps from its pin, mean register arrival %.1f ps with the driver" \
    $clock [dict get $insertion $clock] $with_driver]
}
close $latency
set slack [open $work/slack_${mode}_$process.tsv w]
puts $slack "check\tslack_ns"
puts $slack [format "setup\t%.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $slack [format "hold\t%.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $slack
puts [format "handoff: %s %s worst setup %.4f ns, hold %.4f ns" $mode $process \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Time every port of the block with its derates and drivers, against the same plain budgets as the model
set ports [model_ports $model]
plain_port_budgets $ports
write_port_slacks $ports [model_loads $model] $work/ports_block_${mode}_$process.tsv

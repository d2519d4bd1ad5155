# Global placement

source flow/platform.tcl
source flow/outline.tcl
source flow/measure.tcl
read_db $flow_dir/3_pdn.odb
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# One tie cell for each constant input, since a single tie net to hundreds of pins carries a slew that STA
# passes on to every gate it feeds. Global placement moves the new cells onto the rows.
repair_tie_fanout -max_fanout 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -max_fanout 1 TIEHIx1_ASAP7_75t_L/H

# Spread the cells at 60%, or five points above the share of the rows that they need
set movable 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set movable [expr {$movable + double([$master getWidth]) * [$master getHeight]}]
  }
}
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + double([$box dx]) * [$box dy]}]
}
set need [expr {$movable / $rows}]
set target_density [expr {min(0.97, max(0.60, $need + 0.05))}]
puts [format "flow: cells need %.1f%% of the rows, placing at density %.2f" [expr {100 * $need}] $target_density]
# Routability-driven: the placer estimates the wire demand of each bin and widens the cells where it exceeds
# the tracks. Without it the first full netlist put 1.8 times the mean pin count into bins beside the first
# bank channel, and global routing could not remove its overflow there.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
# Timing-driven: at two overflow points the placer runs repair_design, keeps its buffers, and weights the nets
# of the worst paths. On the netlist of commit 4a980b8 it took the placed worst slack at SS from -0.101 ns to
# +0.001 ns (flow runs build/flowI and the probe of runs record "Ready queues out of the arm's mouth"), for
# about 25 more minutes on four threads. GPL_TIMING_DRIVEN=0 leaves it out, as the CI flow does for time.
set timing_driven [expr {[info exists ::env(GPL_TIMING_DRIVEN)] ? $::env(GPL_TIMING_DRIVEN) : 1}]
if {$timing_driven} {
  global_placement -density $target_density -routability_driven -timing_driven
} else {
  global_placement -density $target_density -routability_driven
  puts "flow: timing-driven placement left out (GPL_TIMING_DRIVEN=0)"
}

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Stop on any endpoint the constraints leave untimed
source flow/check_constraints.tcl

# Cell density in each counter bank channel
set report [open $report_dir/channel_density.txt w]
set index 0
foreach box [bank_channels] {
  set density [cell_density $box]
  set line [format "channel %d x %.2f-%.2f um: density %.1f%%" $index \
    [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 2] / double($dbu)}] [expr {100 * $density}]]
  puts "flow: $line"
  puts $report $line
  incr index
}
set line [format "inside corner: density %.1f%%" [expr {100 * [cell_density [lmap value $corner_box {expr {round($value * $dbu)}}]]}]]
puts "flow: $line"
puts $report $line
close $report

# Drop the partial blockage at the inside corner, which the detailed placer would take as a hard one
# Legalisation keeps the corner at about the density that global placement gave it.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

write_db $flow_dir/4_1_global.odb
puts "flow: wrote $flow_dir/4_1_global.odb"

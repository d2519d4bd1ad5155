# Clock trees

set ::flow_corners {slow fast}
source flow/platform.tcl
source flow/measure.tcl
read_db $flow_dir/4_place.odb
read_constraints constraints/func.sdc 1
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Estimate clock wires on M5, where the tree is routed, rather than at the platform's average
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the net before the tree is built. The builder would put them on a tree of
# their own, clocked far ahead of the registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "flow: took [llength $macro_clock_pins] SRAM clock pins off the tree"

# Build the trees for the registers and clock gates
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 -repair_clock_nets

# Buffer clock wires over 40 um. The builder leaves the leaves behind a clock gate as long as the spread of
# the gated registers, and those reached 110 ps of slew at the typical corner, against 60 ps.
repair_clock_nets -max_wire_length 40

# Keep the macro clock pins to hang after the tree
set pins [open $flow_dir/5_0_macro_clocks.txt w]
foreach entry $macro_clock_pins {
  lassign $entry iterm net_name
  puts $pins "[[$iterm getInst] getName] [[$iterm getMTerm] getName] $net_name"
}
close $pins

write_db $flow_dir/5_0_tree.odb
puts "flow: wrote $flow_dir/5_0_tree.odb"

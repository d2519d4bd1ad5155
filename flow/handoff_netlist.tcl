# Netlists and DEF of the routed block

set flow_dir $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
read_db $flow_dir/6_final.odb
set block [ord::get_db_block]
puts "handoff: read $flow_dir/6_final.odb"

# Write the DEF from the database, ahead of any extraction
write_def $handoff_dir/task_manager.def
puts "handoff: wrote $handoff_dir/task_manager.def"

# Count the cells that have no signal pin: fill, decap and tap cells
set physical {}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts [$master getName]
}
dict for {name count} $counts {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { lappend physical $name }
}
set physical_count 0
foreach name $physical { incr physical_count [dict get $counts $name] }
puts "handoff: [llength [$block getInsts]] instances, $physical_count of them physical only ([llength $physical] masters)"

# Write the logical netlist without the physical-only cells, and the supply netlist with every cell for LVS
write_verilog -remove_cells $physical $handoff_dir/task_manager.v
write_verilog -include_pwr_gnd $handoff_dir/task_manager.pg.v
puts "handoff: wrote $handoff_dir/task_manager.v and $handoff_dir/task_manager.pg.v"

set counts_file [open $handoff_dir/work/netlist_counts.tsv w]
puts $counts_file "instances\t[llength [$block getInsts]]"
puts $counts_file "physical_only\t$physical_count"
puts $counts_file "ports\t[llength [$block getBTerms]]"
close $counts_file

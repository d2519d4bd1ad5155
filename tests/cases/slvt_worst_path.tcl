# Worst setup path SLVT end to end

# Run as: CASE_IN=final.odb CASE_SPEF=final.spef CASE_OUT=broken.odb openroad -no_init -exit tests/cases/slvt_worst_path.tcl
set ::env(CHECK_DB) $::env(CASE_IN)
set ::env(CHECK_SPEF) $::env(CASE_SPEF)
source scripts/slow_corner_timing.tcl
set db [ord::get_db]

# Swap every LVT cell of the worst path after its launching register to its SLVT twin, again on the path
# that is then worst to the same endpoint, until that path is SLVT end to end
set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
set endpoint [get_full_name [$path_end pin]]
set swapped 0
for {set round 1} {$round <= 20} {incr round} {
  set path_end [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint] -group_path_count 1 \
    -endpoint_path_count 1] 0]
  set insts {}
  foreach point [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $point]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[llength $insts] == 0 || [lindex $insts end] ne $inst} {
      lappend insts $inst
    }
  }
  set start 0
  for {set i 0} {$i < [llength $insts] - 1} {incr i} {
    if {[[[lindex $insts $i] getMaster] isSequential]} {
      set start [expr {$i + 1}]
    }
  }
  set count 0
  foreach inst [lrange $insts $start end-1] {
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_L [$master getName]]} continue
    set twin [$db findMaster "[string range [$master getName] 0 end-1]SL"]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr count
  }
  incr swapped $count
  if {$count == 0} break
}
puts [format "case: %d cells on the worst paths to %s swapped to SLVT, %.1f ps left" $swapped $endpoint \
  [expr {[$path_end slack] * 1e12}]]

write_db $::env(CASE_OUT)

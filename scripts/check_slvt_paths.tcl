# Setup paths near failing that are SLVT end to end

# Run in OpenROAD with CHECK_DB, CHECK_SPEF, CHECK_WINDOW_PS and PLATFORM_DIR. Every endpoint whose setup
# slack at the slow corner in mode func lies within the window must have at least one combinational cell on
# its worst path that is not SLVT, so that a threshold-voltage swap can still speed it up.
set window_ps $::env(CHECK_WINDOW_PS)
source scripts/slow_corner_timing.tcl

# Walk the worst path of each endpoint in the window
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
puts [format "check-slvt: worst setup slack %.1f ps at SS, to %s" [expr {[$worst slack] * 1e12}] \
  [get_full_name [$worst pin]]]
set paths [find_timing_paths -path_delay max -slack_max $window_ps -group_path_count 20000 -endpoint_path_count 1]
puts "check-slvt: [llength $paths] endpoints within $window_ps ps"
set all_slvt 0
set cells_seen 0
foreach path_end $paths {
  # Take the cells after the launching register, the clock network left out
  set insts {}
  foreach point [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $point]
    if {$iterm eq "NULL" || $iterm eq ""} continue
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
  set combinational 0
  set other_vt 0
  foreach inst [lrange $insts $start end-1] {
    if {[[$inst getMaster] isBlock]} continue
    incr combinational
    incr cells_seen
    if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr other_vt
    }
  }
  if {$combinational > 0 && $other_vt == 0} {
    incr all_slvt
    if {$all_slvt <= 10} {
      puts [format "check-slvt: %.1f ps to %s, %d cells, every one SLVT" [expr {[$path_end slack] * 1e12}] \
        [get_full_name [$path_end pin]] $combinational]
    }
  }
}
puts "check-slvt: $cells_seen cells on those paths, $all_slvt paths SLVT end to end"
if {$all_slvt > 0} {
  puts "check-slvt: FAIL"
  exit 1
}
puts "check-slvt: PASS"

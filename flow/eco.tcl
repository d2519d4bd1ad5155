# ECO on the routed design: threshold-voltage swaps on the failing setup paths
#
# Setup is read on the flow's own extraction of the routed design, and each LVT cell on a failing path is
# swapped for its SLVT twin, a round at a time. An ASAP7 cell and its SLVT twin share their footprint and
# pins, so the wires stay as routed and no net is routed again. On build/flowK the routed design missed setup
# by 76 ps at the slow corner after a route whose parasitics the repairs before it could only estimate.
#
# A repair that adds or resizes cells needs its nets routed again, and the detailed router then takes the
# whole design through its first iteration: a probe on build/flowK that rerouted the 1,290 nets of 835 new and
# changed cells reached 44 GB a third of the way through, and with every net given new guides by a global
# route in the same session it counted 2.2 million violations there. So buffers and sizing stay with the
# stages before routing, and a hold or slew miss left here is reported, not repaired.

set ::flow_corners {slow fast}
source flow/platform.tcl
read_db $flow_dir/5_2_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# Timing on the extraction of the routed design, scan_en held at 0 as in functional mode. The extraction ran
# in a session of its own (flow/extract_routed.tcl), since extract_parasitics drops the router's patches from
# the database that it reads, and this session writes the database. A swap keeps every pin where it was, so
# the parasitics stay valid after it.
read_spef $flow_dir/5_3_eco_before.spef

proc eco_report {label} {
  foreach corner {slow fast} {
    set wns [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    puts [format "flow: eco %s at %s, setup wns %.3f ns, hold wns %.3f ns" $label $corner \
      [expr {$wns / 1000.0}] [expr {$hold / 1000.0}]]
  }
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "flow: eco %s, setup tns %.3f ns" $label [expr {$tns / 1000.0}]]
}
eco_report before

# Cells of the clock trees keep their flavour, so that the trees' balance stays as built
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set swapped 0
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 3000 -endpoint_path_count 1]
  if {[llength $paths] == 0} break
  set candidates [dict create]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} continue
      set inst [$db_pin getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
      dict set candidates [$inst getName] $base
    }
  }
  set count 0
  dict for {name base} $candidates {
    set inst [$block findInst $name]
    if {[clock_cell $inst]} continue
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} continue
    if {[$twin getWidth] != [[$inst getMaster] getWidth] || [$twin getHeight] != [[$inst getMaster] getHeight]} {
      continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
    incr count
  }
  incr swapped $count
  set wns [sta::worst_slack -corner slow -max]
  puts [format "flow: eco round %d, %d failing endpoints, %d cells swapped to SLVT, setup wns %.3f ns at slow" \
    $round [llength $paths] $count [expr {$wns / 1000.0}]]
  if {$count == 0} break
}
puts "flow: eco swapped $swapped cells to SLVT"
eco_report after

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
puts [format "flow: eco %d cells, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]

write_db $flow_dir/5_3_eco.odb
puts "flow: wrote $flow_dir/5_3_eco.odb"

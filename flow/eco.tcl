# ECO on the routed design: threshold-voltage swaps on the failing setup paths, at the drivers of slow nets
# and, back to LVT, on paths that miss hold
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
# stages before routing, and a hold or slew miss that a swap cannot mend is reported, not repaired.

set ::flow_corners {slow fast}
source flow/platform.tcl
read_db $flow_dir/5_2_mend.odb
set block [ord::get_db_block]
# The RVT views, for the hold swaps below, read before the timing graph is built: read after it, replace_cell
# with one of their cells stopped the session (signal 6 in the graph's edge table). Read before the database,
# the RVT LEF is lost, since read_db replaces the libraries that the platform's LEF made.
source flow/rvt.tcl
read_rvt_views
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

# The swaps aim at 15 ps at the slow corner, for the release's 10 ps at sign-off. The flow's extraction read
# within 0.2 ps of the sign-off on build/flowX (0 against +0.09 ps) and build/flowY (+8 against +8.2 ps).
set setup_margin 15

# Each failing path gets only the swaps that it needs, its slowest cells first. A swap is expected to take a
# fifth of the cell's delay on the path, and a cell that another path of the round already takes counts for
# both. On build/flowZ, which swapped every LVT cell of each failing path, 23 endpoints took 160 swaps. On the
# placement of commit fe9c448 with the aim raised to 75 ps (330 endpoints under it), the old rule swapped 2,202
# cells in one round and this one 125 in seven, to +77 and +75 ps.
set swap_gain 0.2
proc eco_pin_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
proc eco_path_cells {pins} {
  set cells {}
  for {set i 0} {$i + 1 < [llength $pins]} {incr i} {
    set output [sta::sta_to_db_pin [lindex $pins $i]]
    set input [sta::sta_to_db_pin [lindex $pins [expr {$i + 1}]]]
    if {$output eq "NULL" || $output eq "" || $input eq "NULL" || $input eq ""} continue
    if {![$output isOutputSignal] || [$input getInst] ne [$output getInst] || [[$input getMTerm] getName] eq "CLK"} {
      continue
    }
    set delay [expr {[eco_pin_arrival [lindex $pins $i]] - [eco_pin_arrival [lindex $pins [expr {$i + 1}]]]}]
    lappend cells [list [[$output getInst] getName] $delay]
  }
  return [lsort -real -decreasing -index 1 $cells]
}
proc eco_twin {name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base] || [clock_cell $inst]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return ${base}_ASAP7_75t_SL
}

set swapped 0
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 3000 \
    -endpoint_path_count 1]
  if {[llength $paths] == 0} break

  # Choose the swaps path by path, the worst path first. The slack and pins of every path are taken before any
  # arrival is read, since reading one rebuilds the paths (signal 11 in a probe that read them in turn).
  set endpoints [llength $paths]
  set path_pins [lmap path_end $paths { list [expr {[$path_end slack] * 1e12}] [[$path_end path] pins] }]
  unset paths
  set chosen [dict create]
  foreach entry $path_pins {
    lassign $entry slack pins
    set need [expr {$setup_margin - $slack}]
    set cells [eco_path_cells $pins]
    foreach cell $cells {
      lassign $cell name delay
      if {[dict exists $chosen $name]} {
        set need [expr {$need - $swap_gain * $delay}]
      }
    }
    foreach cell $cells {
      if {$need <= 0} break
      lassign $cell name delay
      if {[dict exists $chosen $name]} continue
      set twin [eco_twin $name]
      if {$twin eq ""} continue
      dict set chosen $name $twin
      set need [expr {$need - $swap_gain * $delay}]
    }
  }

  # Swap the chosen cells
  dict for {name twin} $chosen {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
  }
  set count [dict size $chosen]
  incr swapped $count
  set wns [sta::worst_slack -corner slow -max]
  puts [format "flow: eco round %d, %d failing endpoints, %d cells swapped to SLVT, setup wns %.3f ns at slow" \
    $round $endpoints $count [expr {$wns / 1000.0}]]
  if {$count == 0} break
}
puts "flow: eco swapped $swapped cells to SLVT"

# Useful skew where the swaps stop short of the margin. On build/flowT (commit e3c4f68) the three copies of the
# crossbar's grant clock gate kept -23, -13 and -9 ps after every cell of their enable paths was SLVT: a clock
# gate is clocked about 230 ps before the registers that launch its enable. For each endpoint still under the
# margin, the capture clock is made later by swapping the SLVT buffers of its clock path, the leaf first, to
# LVT, and the endpoint's clock gate and the launching register go to SLVT. Every swap keeps footprint and
# pins. A swap is kept only if the slow corner's worst setup slack does not fall and its total negative slack
# or worst slack rises, while hold at both corners stays at or above the hold margin or its value before.
# A clock buffer with more than 256 clock pins of registers and macros below it stays, so that the skew moves
# for few registers. On build/flowT's database this step kept 6 of 8 swaps and took the worst setup slack at
# slow from -23.3 to -15.5 ps (total -53 to -29 ps), with hold unchanged.
proc eco_clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [$driver getInst]
    }
  }
  return ""
}
proc eco_clock_sinks {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {![$sink isInputSignal]} continue
      if {[clock_cell [$sink getInst]]} {
        incr count [eco_clock_sinks [$sink getInst]]
      } else {
        incr count
      }
      if {$count > 256} {
        return $count
      }
    }
  }
  return $count
}
proc eco_skew_candidates {path_end} {
  set candidates {}
  set block [ord::get_db_block]
  set pins [[$path_end path] pins]
  set endpoint [sta::sta_to_db_pin [$path_end pin]]
  if {$endpoint eq "NULL" || $endpoint eq ""} {
    return {}
  }
  set capture [$endpoint getInst]
  if {[regexp {^ICG.*_ASAP7_75t_L$} [[$capture getMaster] getName]]} {
    lappend candidates [list [$capture getName] SL]
  }
  set launch [sta::sta_to_db_pin [lindex $pins 0]]
  if {$launch ne "NULL" && $launch ne "" && [[$launch getMTerm] getName] eq "CLK"} {
    if {[regexp {^(SDF|DFF).*_ASAP7_75t_L$} [[[$launch getInst] getMaster] getName]]} {
      lappend candidates [list [[$launch getInst] getName] SL]
    }
  }
  set clock_pin [$capture findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return $candidates
  }
  set driver [eco_clock_driver $clock_pin]
  while {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master] || [eco_clock_sinks $driver] > 256} break
    if {[string match *_ASAP7_75t_SL $master]} {
      lappend candidates [list [$driver getName] L]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set driver [eco_clock_driver $input]
  }
  return $candidates
}
proc eco_try_swap {name flavour hold_margin} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(SL|L)$} $master _ASAP7_75t_$flavour target
  set twin [[ord::get_db] findMaster $target]
  if {$target eq $master || $twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} {
    return 0
  }
  set setup_before [sta::worst_slack -corner slow -max]
  set tns_before [sta::total_negative_slack_cmd max]
  set hold_before [list [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
  set setup_after [sta::worst_slack -corner slow -max]
  set tns_after [sta::total_negative_slack_cmd max]
  set keep [expr {$setup_after >= $setup_before && ($setup_after > $setup_before || $tns_after > $tns_before)}]
  foreach corner {slow fast} before $hold_before {
    if {[sta::worst_slack -corner $corner -min] < min($hold_margin, $before)} {
      set keep 0
    }
  }
  if {!$keep} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    return 0
  }
  puts [format "flow: eco skew, %s %s to %s, setup wns %.1f ps at slow" $name $master $target $setup_after]
  return 1
}
set skew_hold_margin 2
set skewed 0
set skew_tried [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 50 -endpoint_path_count 1]
  if {[llength $paths] == 0} break
  set candidates {}
  foreach path_end $paths {
    foreach candidate [eco_skew_candidates $path_end] {
      if {![dict exists $skew_tried [lindex $candidate 0]]} {
        dict set skew_tried [lindex $candidate 0] 1
        lappend candidates $candidate
      }
    }
  }
  unset paths
  if {[llength $candidates] == 0} break
  set count 0
  foreach candidate $candidates {
    incr count [eco_try_swap {*}$candidate $skew_hold_margin]
  }
  incr skewed $count
  puts [format "flow: eco skew round %d, %d of %d candidates kept, setup wns %.3f ns at slow" $round $count \
    [llength $candidates] [expr {[sta::worst_slack -corner slow -max] / 1000.0}]]
}
puts "flow: eco skew kept $skewed swaps"

# Slew: the driver of a signal net with a pin over 300 ps at either corner is swapped to SLVT, which keeps its
# footprint and pins. On staged run build/flowU two nets that the stages had repaired on estimated parasitics
# slewed 0.330 and 0.339 ns once routed, against the 0.32 ns limit; 300 ps leaves 20 ps for the sign-off's
# own extraction. A stronger driver shortens its output's transition, not the wire's share, so a net that
# stays over the limit is reported.
source flow/slew_split.tcl
set slew_swapped 0
foreach net [slew_flag_nets 300] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq ""} continue
    set inst [$db_pin getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [clock_cell $inst]} continue
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} continue
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
    puts "flow: eco slew, driver [$inst getName] of [get_full_name $net] swapped to SLVT"
    incr slew_swapped
  }
}
puts "flow: eco swapped $slew_swapped slew drivers to SLVT"
set over [llength [slew_flag_nets 320]]
puts "flow: eco slew, $over signal nets over the 320 ps limit after the swaps"

# Hold: a routed design keeps its wires, so a hold miss is mended only by making a path's cells slower in
# place. Each combinational cell of a path that misses hold by less than a 2 ps margin at either corner is
# swapped one step up in threshold voltage (SLVT to LVT, LVT to RVT: the same footprint and pins), one at a
# time, and kept only if the setup slack at the slow corner stays at or above the setup margin (or the value
# before the swap, if that was already below it). Registers, clock gates and clock cells keep their flavour. On
# build/flowU the flow's extraction read hold at -1 ps at the slow corner and -10 ps at the fast one, and the
# sign-off -1.1 and -5.2 ps; those paths held no SLVT cell, and their hold buffers are LVT. The XOR, XNOR and
# half-adder cells stay too: the platform's RVT library at FF, which the sign-off reads as well, is of a later
# release than at SS for those seven cells, and their arcs differ between the corners (STA-1111).
#
# A scan link also gets its launching scan flop swapped. The scan inputs are repaired before routing to a
# margin of 5 ps, below the most that routing takes from a link, and most links have no hold cell to swap:
# on build/flowY's routed database an SDFHx1 going from LVT to RVT gave its link at least 6.9 ps at the
# binding corner. ECO_HOLD_MARGIN overrides the 2 ps margin for probes.
set hold_margin 2
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set slower {SL L L R}
set hold_swapped {}
set hold_tried {}
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} break
  # Every candidate is taken from the paths before any swap: a swap rebuilds the paths, and reading one found
  # before it stopped the session (signal 11)
  # Each path takes one swap a round, the launching scan flop of a scan link first, since that one swap gives
  # a link more than the margin. On build/flowZ, which swapped every candidate of each path, 175 endpoints took
  # 321 swaps.
  set candidates {}
  foreach path_end $paths {
    set endpoint [sta::sta_to_db_pin [$path_end pin]]
    set scan_link [expr {$endpoint ne "NULL" && $endpoint ne "" && [[$endpoint getMTerm] getName] eq "SI"}]
    set path_candidates {}
    foreach pin [[$path_end path] pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || $db_pin eq ""} continue
      set inst [$db_pin getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[dict exists $hold_tried $name/$master]} continue
      if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} continue
      set scan_launch [expr {$scan_link && [string match SDF* $base] && $inst ne [$endpoint getInst]}]
      if {([regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TIE|XOR2|XNOR2|HAxp5)} $base] && !$scan_launch) || [clock_cell $inst]} {
        continue
      }
      set target ${base}_ASAP7_75t_[dict get $slower $vt]
      set twin [[ord::get_db] findMaster $target]
      if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} continue
      if {$scan_launch} {
        set path_candidates [linsert $path_candidates 0 [list $name $master $target]]
      } else {
        lappend path_candidates [list $name $master $target]
      }
    }
    if {[llength $path_candidates] > 0} {
      lassign [lindex $path_candidates 0] name master
      dict set hold_tried $name/$master 1
      lappend candidates [lindex $path_candidates 0]
    }
  }
  set endpoints [llength $paths]
  set scan_endpoints [llength [lsearch -all -exact [lmap path_end $paths { get_property [$path_end pin] lib_pin_name }] SI]]
  unset paths
  set count 0
  foreach candidate $candidates {
    lassign $candidate name master target
    set setup_before [sta::worst_slack -corner slow -max]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
    if {[sta::worst_slack -corner slow -max] < min($setup_margin, $setup_before)} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      continue
    }
    if {![dict exists $hold_swapped $name]} {
      dict set hold_swapped $name $master
    }
    incr count
  }
  puts [format "flow: eco hold round %d, %d endpoints under %.1f ps (%d scan inputs), %d of %d candidates swapped one step slower, hold wns %.3f ns slow, %.3f ns fast" \
    $round $endpoints $hold_margin $scan_endpoints $count [llength $candidates] [expr {[sta::worst_slack -corner slow -min] / 1000.0}] \
    [expr {[sta::worst_slack -corner fast -min] / 1000.0}]]
  if {[llength $candidates] == 0} break
}
# A slower cell drives its net more weakly: a swap that takes a net over 300 ps is undone
set undone 0
foreach net [slew_flag_nets 300] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq ""} continue
    set name [[$db_pin getInst] getName]
    if {[dict exists $hold_swapped $name]} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $hold_swapped $name]] 0]
      dict unset hold_swapped $name
      incr undone
    }
  }
}
set registers [llength [lsearch -all -glob [dict values $hold_swapped] SDF*]]
puts "flow: eco swapped [dict size $hold_swapped] cells one step slower for hold ($registers scan flops), $undone undone for slew"
set misses [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1]
puts "flow: eco hold, [llength $misses] endpoints under 0 ps left"
foreach path_end [lrange $misses 0 9] {
  puts [format "flow: eco hold left %.1f ps at %s" [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]]]
}
unset misses

# Scan inputs under 0 ps after the swaps, the swaps being their last repair. They are written with their
# slack to reports/eco_scan_hold.rpt, and the stage goes on, so that the design still reaches GDS and the
# sign-off reads its figures; make signoff's check-eco-hold fails on any scan input that the report lists.
# ECO_SCAN_FLOOR raises the floor, so that the check can be seen to fail on a routed database.
set scan_floor 0
if {[info exists ::env(ECO_SCAN_FLOOR)] && $::env(ECO_SCAN_FLOOR) ne ""} {
  set scan_floor $::env(ECO_SCAN_FLOOR)
}
set scan_misses {}
foreach path_end [find_timing_paths -path_delay min -slack_max $scan_floor -group_path_count 30000 -endpoint_path_count 1] {
  if {[get_property [$path_end pin] lib_pin_name] eq "SI"} {
    lappend scan_misses [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
  }
}
puts "flow: eco hold, [llength $scan_misses] scan inputs under $scan_floor ps left"
set scan_report [open $report_dir/eco_scan_hold.rpt w]
puts $scan_report "eco-scan-hold: [llength $scan_misses] scan inputs under $scan_floor ps"
foreach miss $scan_misses {
  lassign $miss pin slack
  puts $scan_report [format "miss %s %.1f ps" $pin $slack]
}
close $scan_report
foreach miss [lrange $scan_misses 0 9] {
  puts [format "flow: eco hold left at scan input %s at %.1f ps" {*}$miss]
}
if {[llength $scan_misses] > 0} {
  puts "flow: eco MISS, [llength $scan_misses] scan inputs under $scan_floor ps after the swaps, listed in $report_dir/eco_scan_hold.rpt"
}
eco_report after

# Shares of SLVT and RVT cells
set slvt 0
set rvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  } elseif {[string match *_R $master]} {
    incr rvt
  }
}
puts [format "flow: eco %d cells, %.1f%% SLVT, %d RVT" $cells [expr {100.0 * $slvt / $cells}] $rvt]

write_db $flow_dir/5_3_eco.odb
puts "flow: wrote $flow_dir/5_3_eco.odb"

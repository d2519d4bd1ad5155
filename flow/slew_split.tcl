# Nets whose slew on the global route's parasitics comes near the limit, split by location
#
# The stages before repair slew to 80% of the limit at the slow corner alone. On staged run build/flowU two
# nets that passed that way slewed over the 0.32 ns limit after routing: a BUFx12 driving 94 walker inputs
# spread over 26 um (0.339 ns at the fast corner, where its 98 fF of load and the wire's resistance left a
# 15 ps slew at the driver and 112 ps of wire delay), and a BUFx5 driving 20 inputs of bank 3 (0.330 ns at
# the slow corner). repair_design at both corners on the global route's parasitics did not end in 35 minutes,
# so this stage flags the nets itself, at both corners, and gives each far group of loads a buffer of its own.
#
# slew_flag_nets: signal nets (STA objects) with a pin whose slew on the loaded parasitics is above threshold
# (ps) at any corner, clock nets left out
proc slew_flag_nets {threshold} {
  set limit_report [file join $::report_dir slew_split_flagged.txt]
  set_max_transition $threshold [current_design]
  report_check_types -max_slew -violators > $limit_report
  # The libraries' own limit (320 ps) binds again once the design's limit is back above it
  set_max_transition 320 [current_design]
  set report [open $limit_report]
  set nets {}
  set lines 0
  while {[gets $report line] >= 0} {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      # A violator's line that this reading does not take is an error, not a net left out
      if {[string match *VIOLATED* $line]} {
        error "slew_flag_nets: cannot read the slew report's line: $line"
      }
      continue
    }
    incr lines
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      set pin [get_ports -quiet $pin_name]
    }
    if {[llength $pin] != 1} {
      error "slew_flag_nets: cannot find pin $pin_name of the slew report"
    }
    if {[sta::is_clock $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} continue
    dict set nets [get_full_name $net] $net
  }
  close $report
  puts "flow: $lines pins over $threshold ps, on [dict size $nets] signal nets"
  return [dict values $nets]
}

# Split a list of {pin x y inst} (pin an STA object, x and y in um, inst the database instance of a standard cell
# or empty for a macro) in halves along its longer side until each part holds at most max_loads
# and spans at most max_span um (half perimeter)
proc slew_bisect {items max_loads max_span} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || ([llength $items] <= $max_loads && $dx + $dy <= $max_span)} {
    return [list $items]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [slew_bisect [lrange $sorted 0 [expr {$half - 1}]] $max_loads $max_span] \
    [slew_bisect [lrange $sorted $half end] $max_loads $max_span]]
}

# Give every group of a flagged net's loads but the one nearest the driver a buffer of its own, placed at the
# group's standard cell nearest the group's centre. A net whose loads form one group near the driver is
# left, and listed.
proc slew_split_nets {nets max_loads max_span buffer_master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell [lindex [get_lib_cells */$buffer_master] 0]
  if {$cell eq ""} {
    error "slew_split_nets: no library cell $buffer_master"
  }
  set added 0
  set left {}
  foreach net $nets {
    set net_name [get_full_name $net]
    if {[llength [get_ports -quiet -of_objects $net]] > 0} {
      lappend left "$net_name (a port's net)"
      continue
    }
    set driver {}
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        error "slew_split_nets: pin [get_full_name $pin] has no database pin"
      }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set entry [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {[[[$iterm getInst] getMaster] isBlock] ? "" : [$iterm getInst]}]]
      if {[$iterm isOutputSignal]} {
        set driver $entry
      } elseif {[$iterm isInputSignal]} {
        lappend loads $entry
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      lappend left "$net_name (no driver or no load)"
      continue
    }
    set groups [slew_bisect $loads $max_loads $max_span]
    # The group nearest the driver stays on the driver's net
    set nearest -1
    set nearest_distance 1e30
    set centres {}
    foreach group $groups {
      set cx [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
      lappend centres [list $cx $cy]
      set distance [expr {abs($cx - [lindex $driver 1]) + abs($cy - [lindex $driver 2])}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest [expr {[llength $centres] - 1}]
      }
    }
    if {[llength $groups] == 1 && $nearest_distance <= $max_span / 2.0} {
      lappend left "$net_name ([llength $loads] loads in one group [format %.1f $nearest_distance] um from its driver)"
      continue
    }
    set index 0
    foreach group $groups centre $centres {
      if {$index == $nearest && [llength $groups] > 1} {
        incr index
        continue
      }
      incr index
      incr added
      # The buffer goes where the group's standard cell nearest its centre stands, which lies in a row: a
      # centre can fall inside a macro or the notch, and the detailed placer then stopped (signal 11)
      set site {}
      set site_distance 1e30
      foreach item $group {
        set inst [lindex $item 3]
        if {$inst eq ""} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix / double($dbu) - [lindex $centre 0]) + abs($iy / double($dbu) - [lindex $centre 1])}]
        if {$distance < $site_distance} {
          set site_distance $distance
          set site [list [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}]]
        }
      }
      set location [expr {$site eq "" ? {} : [list -location $site]}]
      insert_buffer -buffer_cell $cell -net $net -load_pins [lmap item $group { lindex $item 0 }] {*}$location \
        -buffer_name slew_split_$added -net_name slew_split_net_$added
    }
    puts [format "flow: slew split %s (%d loads) into %d groups" $net_name [llength $loads] [llength $groups]]
  }
  foreach entry $left {
    puts "flow: slew split left $entry"
  }
  puts "flow: slew split added $added buffers"
  return $added
}

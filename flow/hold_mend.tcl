# Hold at the scan inputs, and the endpoints that repair_timing -hold leaves (RSZ-0064)

# Hold margin (ps) of the scan inputs (SI) before routing, at every corner. The other endpoints keep the
# repairs' own margins. The figure is derived in the specification, section "Hold margin of the scan inputs".
set scan_hold_margin 5

# Delay cells for the scan inputs, in order of delay
set scan_hold_ladder {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

proc is_hold_cell {inst} {
  return [regexp {^(hold|hold_mend_|port_hold_)[0-9]+$} [$inst getName]]
}

# A scan input below the margin gets a delay cell of its own, the smallest of the ladder, and each round
# that leaves it short steps that cell one size up; an HB4xp67 that is still short gets a second cell. A
# cell about as long as the shortfall leaves little slack beyond the margin, where one HB4xp67 (35 ps at the
# fast corner) was three times the median shortfall on build/flowY. Its one setup path, from the previous flop
# of the chain, belongs to the shift mode's 10 ns period, so the delay costs no functional setup. Other
# endpoints are reported and left to the repair after routing: reading their setup slack here
# (get_property slack_max) stopped OpenROAD on an assertion in the timing graph (build/flowK).
proc mend_hold {rounds {margin 0}} {
  set ladder [lmap name $::scan_hold_ladder { lindex [get_lib_cells */${name}_ASAP7_75t_L] 0 }]
  set top [expr {[llength $ladder] - 1}]
  set added 0
  set stepped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 30000 -endpoint_path_count 1]
    set scan {}
    set other {}
    foreach path $paths {
      set pin [$path pin]
      if {[get_property $pin lib_pin_name] eq "SI"} {
        lappend scan $pin
      } else {
        lappend other [get_full_name $pin]
      }
    }
    puts [format "flow: hold mend round %d, %d scan inputs to mend and %d other endpoints below %.1f ps" \
      $round [llength $scan] [llength $other] $margin]
    if {[llength $scan] == 0} break

    # Step the delay cells up first and estimate again before any new cell goes in. An insert_buffer right
    # after a replace_cell stopped the global-route hold stage with EST-0104 (inconsistent parasitics state)
    # on a clean checkout of commit fe9c448.
    set inserts {}
    foreach pin $scan {
      set net [[sta::sta_to_db_pin $pin] getNet]
      set output [$net getFirstOutput]
      if {$output ne "NULL" && [llength [$net getITerms]] == 2 && [is_hold_cell [$output getInst]]} {
        set driver [$output getInst]
        set step [lsearch $::scan_hold_ladder [string map {_ASAP7_75t_L ""} [[$driver getMaster] getName]]]
        if {$step >= 0 && $step < $top} {
          replace_cell [get_cells [$driver getName]] [lindex $ladder [expr {$step + 1}]]
          incr stepped
          continue
        }
      }
      lappend inserts $pin
    }
    estimate_parasitics -placement

    # Give each remaining scan input a delay cell of its own
    foreach pin $inserts {
      incr added
      insert_buffer -buffer_cell [lindex $ladder 0] -load_pins [list $pin] \
        -buffer_name hold_mend_$added -net_name hold_mend_net_$added
    }
    estimate_parasitics -placement
  }
  foreach name $other {
    puts "flow: hold left at $name"
  }
  puts "flow: hold mend added $added delay cells and stepped $stepped up a size"
}

# Input ports whose hold slack is below the margin, mended with one delay cell behind the port buffer each round
# The routed clock reaches a port's first register later than the placement estimate, by 30 to 40 ps at the
# slow corner on build/flowM (scan_in[14] at -32 ps after routing), so a port path is given that much more
# slack here than the repair's margin. The cell delays every load of the port buffer, which for these ports
# have setup slack to spare: the scan inputs' paths belong to the shift period and the reset pins are bounded
# by a maximum delay of one period.
proc mend_port_hold {port_pattern margin rounds} {
  set cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_L] 0]
  set block [ord::get_db_block]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set low {}
    foreach port [get_ports $port_pattern] {
      set paths [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} continue
      set slack [get_property [lindex $paths 0] slack]
      if {$slack < $margin} {
        lappend low [list [get_full_name $port] $slack]
      }
    }
    puts [format "flow: port hold round %d, %d ports below %.0f ps" $round [llength $low] $margin]
    if {[llength $low] == 0} break
    foreach entry $low {
      lassign $entry name slack
      # Delay the port buffer's output net, or the port net where the port has no buffer
      set net [$block findNet $name]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            set net [$output getNet]
          }
        }
      }
      incr added
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name port_hold_$added \
        -net_name port_hold_net_$added
      puts [format "flow: port hold %s at %.1f ps, delay cell on %s" $name $slack [$net getName]]
    }
    estimate_parasitics -placement
  }
  puts "flow: port hold mend added $added delay cells"
}

# Hold endpoints that repair_timing -hold leaves (RSZ-0064), mended one delay cell at a time
# A scan input (SI) gets an HB4xp67: its one setup path, from the previous flop of the chain, belongs to the
# shift mode's 10 ns period, so the delay costs no functional setup. Another endpoint gets an HB1xp67 where
# its setup slack at the slow corner is over 80 ps, more than the cell adds there; the rest are reported.
proc mend_hold {rounds} {
  set long [lindex [get_lib_cells */HB4xp67_ASAP7_75t_L] 0]
  set short [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1]
    set mend {}
    set other {}
    foreach path $paths {
      set pin [$path pin]
      if {[get_property $pin lib_pin_name] eq "SI"} {
        lappend mend $pin $long
      } elseif {[get_property $pin slack_max] > 80.0} {
        lappend mend $pin $short
      } else {
        lappend other [get_full_name $pin]
      }
    }
    puts [format "flow: hold mend round %d, %d endpoints to mend and %d left below 0" \
      $round [expr {[llength $mend] / 2}] [llength $other]]
    if {[llength $mend] == 0} break
    foreach {pin cell} $mend {
      incr added
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -buffer_name hold_mend_$added -net_name hold_mend_net_$added
    }
    estimate_parasitics -placement
  }
  foreach name $other {
    puts "flow: hold left at $name"
  }
  puts "flow: hold mend added $added delay cells"
}

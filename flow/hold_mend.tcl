# Hold endpoints that repair_timing -hold leaves (RSZ-0064), mended one delay cell at a time
# A scan input (SI) gets an HB4xp67: its one setup path, from the previous flop of the chain, belongs to the
# shift mode's 10 ns period, so the delay costs no functional setup. Other endpoints are reported and left to
# the repair after routing: reading their setup slack here (get_property slack_max) stopped OpenROAD on an
# assertion in the timing graph (build/flowK).
proc mend_hold {rounds} {
  set cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_L] 0]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1]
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
    puts [format "flow: hold mend round %d, %d scan inputs to mend and %d other endpoints below 0" \
      $round [llength $scan] [llength $other]]
    if {[llength $scan] == 0} break
    foreach pin $scan {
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

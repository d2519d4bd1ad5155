# Port timing as the chip sees it

# Ports sampled for the comparison of the timing model with the routed block
set sample_ports {
  func {core0_req_data[0] core3_req_valid core7_rsp_ready mgmt_rx_data[5] mgmt_tx_credit ring_in_data[3]
        core0_req_ready core3_rsp_data[10] core7_rsp_valid mgmt_tx_valid mgmt_rx_credit ring_out_data[2]}
  shift {scan_in[0] scan_in[9] scan_in[16] core2_req_data[7] scan_out[0] scan_out[9] scan_out[16] core5_rsp_data[1]}
}

# Setup and hold at an input and clock-to-output at an output, in ps from the clock edge where it enters the
# block. The definitions are those of write_timing_model: setup is the data delay less the capture clock's
# delay plus the check, hold the capture clock's delay less the data delay plus the check. The start point's
# own arrival (its driver and budget) is taken off.
proc port_timing {port} {
  set rows {}
  set direction [get_property [get_ports $port] direction]
  foreach {side check} {max setup min hold} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
    }
    set end [lindex $ends 0]
    if {$end eq "" || [$end is_unconstrained]} {
      lappend rows [list $port $check none "" ""]
      continue
    }
    set clock [get_name [get_property $end endpoint_clock]]
    if {$direction eq "input"} {
      set start [sta::time_ui_sta [get_property [lindex [get_property $end points] 0] arrival]]
      set data [expr {[$end data_arrival_time] - $start}]
      if {$check eq "setup"} {
        set value [expr {$data - [$end target_clk_delay] + [$end margin]}]
      } else {
        set value [expr {[$end target_clk_delay] - $data + [$end margin]}]
      }
    } else {
      set clock [get_name [get_property $end startpoint_clock]]
      set check [expr {$check eq "setup" ? "clock_to_output_max" : "clock_to_output_min"}]
      set value [$end data_arrival_time]
    }
    lappend rows [list $port $check $clock [format %.1f [expr {$value * 1e12}]] [format %.1f [expr {[$end slack] * 1e12}]]]
  }
  return $rows
}

proc write_port_timing {mode file} {
  set out [open $file w]
  puts $out "port\tcheck\tclock\tvalue_ps\tslack_ps"
  foreach port [dict get $::sample_ports $mode] {
    foreach row [port_timing $port] {
      puts $out [join $row \t]
    }
  }
  close $out
  puts "handoff: wrote $file"
}

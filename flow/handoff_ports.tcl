# Port timing as the chip sees it

# Read the clock of every timed pin of a model written by write_timing_model, and the capacitance of each
# output pin, which the chip adds to the port's load when it looks the model's tables up
proc model_ports {lib} {
  set clocks {}
  set capacitances {}
  set pin ""
  set output 0
  set file [open $lib]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
      set related ""
      set output 0
    } elseif {[regexp {^\s*bus\(} $line]} {
      # A bus group gives its own direction and capacitance ahead of its first pin
      set pin ""
      set output 0
    } elseif {$pin ne "" && [regexp {^\s*direction : output;} $line]} {
      set output 1
    } elseif {$output && [regexp {^\s*capacitance : ([\d.]+);} $line -> capacitance]} {
      dict set capacitances $pin $capacitance
    } elseif {[regexp {^\s*related_pin : "(\w+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (setup_rising|hold_rising|rising_edge);} $line]} {
      dict set clocks $pin $related
    }
  }
  close $file
  if {![dict size $clocks]} {
    utl::error FLW 150 "no clocked pin in $lib"
  }
  return [list $clocks $capacitances]
}

# Inputs that are not clock sources
proc data_inputs {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend inputs $port
    }
  }
  return $inputs
}

# Put every timed port on a budget of zero against its own clock, so that the block and the model, each with
# its own constraints, are timed against the same edges. Paths from an input straight to an output are
# counted, then left out on both sides: the functional models carry none, and the shift models' arcs from
# rst_n are the reset's asynchronous path.
proc plain_port_budgets {ports} {
  set clocks [lindex $ports 0]
  set ends [find_timing_paths -from [data_inputs] -to [all_outputs] -path_delay min_max -group_path_count 10000 \
    -endpoint_path_count 1]
  set starts {}
  foreach end $ends {
    dict incr starts [get_full_name [get_property $end startpoint]]
  }
  puts "handoff: [llength $ends] paths from an input straight to an output, left out, from: [dict keys $starts]"
  set_false_path -from [data_inputs] -to [all_outputs]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {![dict exists $clocks $name]} continue
    set clock [dict get $clocks $name]
    set command [expr {[get_property $port direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
    foreach side {-max -min} {
      $command 0 -clock [get_clocks $clock] $side $port
    }
  }
}

# Write any timed path at a port that has no clocked pin in the model. The slack property of such a port can
# read finite with no path through it, so its paths are searched instead.
proc write_unclocked_port {out port load} {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set count 0
  foreach {side check} {max late min early} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    foreach end $ends {
      if {[$end is_unconstrained]} continue
      puts $out [format "%s\t%s\tnone\tboth\t%s\t\t%.2f" $name $check $load [expr {[$end slack] * 1e12}]]
      incr count
    }
  }
  return $count
}

# Read the loads of the model's clock-to-output tables
proc model_loads {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp {variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)} $text -> loads]} {
    utl::error FLW 151 "no load index in $lib"
  }
  return [lmap load [split $loads ,] {string trim $load}]
}

# Write the worst slack of every port, for each side and transition, in ps. The outputs are timed at the
# constraints' loads first (load "sdc"), then at each load of the model's tables and midway between them,
# and at the quarter points (marked "~"), where the bounded model's tables interpolate. Each load is less
# the output pin's own capacitance, and the index column gives the load at which the chip looks the model up.
proc write_port_slacks {ports loads file} {
  lassign $ports clocks capacitances
  set out [open $file w]
  puts $out "port\tcheck\tclock\ttransition\tload\tindex_ff\tslack_ps"
  set count 0
  foreach port [data_inputs] {
    set name [get_full_name $port]
    if {![dict exists $clocks $name]} {
      incr count [write_unclocked_port $out $port sdc]
      continue
    }
    foreach {side check} {max setup min hold} {
      foreach edge {rise fall} {
        set slack [get_property $port slack_${side}_$edge]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
          puts $out [format "%s\t%s\t%s\t%s\tsdc\t\t%.2f" $name $check [dict get $clocks $name] $edge $slack]
          incr count
        }
      }
    }
  }
  set passes sdc
  foreach load $loads next [lrange $loads 1 end] {
    lappend passes [format "%.5f" $load]
    if {$next ne ""} {
      set middle [expr {($load + $next) / 2}]
      lappend passes [format "~%.5f" [expr {($load + $middle) / 2}]] [format "%.5f" $middle] \
        [format "~%.5f" [expr {($middle + $next) / 2}]]
    }
  }
  foreach load $passes {
    set indices {}
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set capacitance [expr {[dict exists $capacitances $name] ? [dict get $capacitances $name] : 0.0}]
      if {$load eq "sdc"} {
        set index [expr {[sta::port_ext_pin_cap $port max] * 1e15 + $capacitance}]
      } else {
        set value [string trimleft $load ~]
        set_load [expr {max($value - $capacitance, 0.0)}] $port
        set index [expr {max($value, $capacitance)}]
      }
      dict set indices $name $index
    }
    foreach port [all_outputs] {
      set name [get_full_name $port]
      if {![dict exists $clocks $name]} {
        incr count [write_unclocked_port $out $port $load]
        continue
      }
      foreach {side check} {max clock_to_output_max min clock_to_output_min} {
        foreach edge {rise fall} {
          set slack [get_property $port slack_${side}_$edge]
          if {[string is double -strict $slack] && abs($slack) < 1e6} {
            puts $out [format "%s\t%s\t%s\t%s\t%s\t%.4f\t%.2f" $name $check [dict get $clocks $name] $edge $load \
              [dict get $indices $name] $slack]
            incr count
          }
        }
      }
    }
  }
  close $out
  puts "handoff: wrote $file, $count port slacks"
}

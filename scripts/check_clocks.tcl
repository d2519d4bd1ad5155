# Clock arrival check

# Run in OpenROAD with CHECK_DB, CHECK_MODE (func or shift), CHECK_CORNER (slow, fast or typical) and, after
# routing, CHECK_SPEF. One corner is loaded a session, so that no corner's delays leak into another's.
set db $::env(CHECK_DB)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set spread_pct [expr {[info exists ::env(CHECK_SPREAD_PCT)] ? $::env(CHECK_SPREAD_PCT) : 5.0}]
set platform_dir $::env(PLATFORM_DIR)
set failures 0
proc fail {message} {
  puts "check-clocks: FAIL $message"
  incr ::failures
}

# Read the layout and one corner's Liberty, with RVT, which the routed ECO may swap in for hold
foreach file [list $db] {
  if {![file exists $file]} {
    puts "check-clocks: FAIL $file is missing"
    exit 1
  }
}
set process [dict get {slow SS fast FF typical TT} $corner]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
source $platform_dir/liberty_suppressions.tcl
foreach group {AO INVBUF OA SIMPLE SEQ} {
  set lvt [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_LVT_${process}_nldm_*.lib*]
  if {[llength $lvt] != 1} {
    puts "check-clocks: FAIL expected one $group LVT library at $process, found [llength $lvt]"
    exit 1
  }
  # Each flavour from the LVT library's release: the platform holds two SIMPLE RVT libraries at FF
  foreach vt {LVT SLVT RVT} {
    read_liberty [string map [list _LVT_ _${vt}_] [lindex $lvt 0]]
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $db

# Read the mode's constraints with the tree built, and the parasitics if there are any
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, as the shift mode holds
# scan_en, and the registers behind the gates would have no arrival. The delay of a gate's clock arc does not
# depend on its enables, so the arrivals are measured with scan_en free; scan_mode keeps the mode's value.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "check-clocks: scan_en left free in mode shift, for the arrivals behind the clock gates"
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    puts "check-clocks: FAIL $::env(CHECK_SPEF) is missing"
    exit 1
  }
  read_spef $::env(CHECK_SPEF)
  puts "check-clocks: read $::env(CHECK_SPEF)"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "check-clocks: no parasitics given, wires estimated from placement"
}
sta::worst_slack_cmd max

# Late arrival of the rising edge at a clock pin
proc arrival {pin} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Registers that capture from an input port or launch to an output port. Test controls, resets and
# clocks are left out because they reach every register and carry no port timing.
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_mode)$} $name]} continue
  lappend data_inputs $port
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
puts "check-clocks: [dict size $port_registers] port registers in mode $mode"

# Arrivals, insertion delay and port register spread for each clock
set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-8s %-6s %-8s %9s %9s %9s %9s %9s %7s" clock mode corner registers mean_ps min_ps max_ps \
  port_spread_ps limit_ps]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set limit [expr {$period * $spread_pct / 100.0}]
  set arrivals {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set value [arrival $pin]
    if {$value eq ""} {
      fail "$clock_name has no arrival at [get_full_name $pin]"
      continue
    }
    dict set arrivals [get_full_name [get_cells -of_objects $pin]] $value
  }
  if {[dict size $arrivals] == 0} {
    fail "$clock_name reaches no register"
    continue
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathfunc::double [expr [join $values +]]] / [llength $values]}]
  set spread 0.0
  set worst ""
  dict for {name value} $arrivals {
    if {![dict exists $port_registers $name]} continue
    set offset [expr {abs($value - $mean)}]
    if {$offset > $spread} {
      set spread $offset
      set worst $name
    }
  }
  puts $report [format "%-8s %-6s %-8s %9d %9.1f %9.1f %9.1f %9.1f %7.1f" $clock_name $mode $corner \
    [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $spread $limit]
  puts [format "check-clocks: %s %s %s insertion mean %.1f ps (%.1f to %.1f), port registers within %.1f ps of the mean (limit %.1f)" \
    $clock_name $mode $corner $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $spread $limit]
  if {$spread > $limit} {
    fail [format "%s port register %s is %.1f ps from the mean, over %.1f ps" $clock_name $worst $spread $limit]
  }
}

# Slew on the clock network, held to the SDC's clock-path limit where it sets one
set clock_limit ""
set sdc [open constraints/$mode.sdc]
foreach line [split [read $sdc] "\n"] {
  if {![string match "set_max_transition*" [string trim $line]]} continue
  if {![regexp {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)} $line -> value]} {
    fail "unparsed line in constraints/$mode.sdc: $line"
    continue
  }
  if {[string match "*-clock_path*" $line]} {
    set clock_limit $value
  }
}
close $sdc
set worst_slew 0.0
set worst_pin ""
set worst_sink_slew 0.0
set worst_sink ""
set clock_pins 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    incr clock_pins
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {[get_property $pin is_register_clock] && $slew > $worst_sink_slew} {
      set worst_sink_slew $slew
      set worst_sink [get_full_name $pin]
    }
  }
}
puts [format "check-clocks: worst slew at a register clock pin %.1f ps at %s" $worst_sink_slew $worst_sink]
puts $report [format "register clock pin slew at %s: worst %.1f ps at %s" $corner $worst_sink_slew $worst_sink]
if {$clock_pins == 0} {
  fail "no clock network pins found"
}
puts $report [format "clock slew at %s: worst %.1f ps at %s" $corner $worst_slew $worst_pin]
puts [format "check-clocks: worst clock slew %.1f ps at %s over %d pins" $worst_slew $worst_pin $clock_pins]
if {$clock_limit ne "" && $worst_slew > $clock_limit} {
  fail [format "clock slew %.1f ps at %s is over the SDC's %.1f ps" $worst_slew $worst_pin $clock_limit]
}
close $report

if {$failures > 0} {
  puts "check-clocks: $failures failures in mode $mode at $corner"
  exit 1
}
puts "check-clocks: PASS in mode $mode at $corner"

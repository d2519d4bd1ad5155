# Probe: take out the hold cells of listed scan links and time the scan inputs again
#
# Run in OpenROAD with TRIM_DB (a database after the hold stage), TRIM_LIST (a file of scan flop names, one
# a line, as flow/scan_hold_probe.tcl writes them) and the flow's variables (TOP, FLOW_DIR, PLATFORM_DIR,
# FLOW_THREADS). It reads both corners as the hold repairs do, on the placement estimate with the clock on
# M5 and scan_en free, removes every hold cell on the listed links whose chain serves that scan input
# alone, and reports the hold slack at the scan inputs before and after. It writes a database only where
# TRIM_OUT names one, for flow/scan_hold_probe.tcl to read. It fails if
# the list is empty, names a flop that is not in the database, or no cell comes out.

set flops {}
set list_file [open $::env(TRIM_LIST)]
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend flops [string trim $line]
  }
}
close $list_file
if {[llength $flops] == 0} {
  puts "trim: FAIL $::env(TRIM_LIST) lists no scan flop"
  exit 1
}

set ::flow_corners {slow fast}
source flow/platform.tcl
read_db $::env(TRIM_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/func.sdc 1
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_false_path -setup -from [get_ports scan_en]

proc is_hold_cell {inst} {
  return [regexp {^(hold|hold_mend_|port_hold_)[0-9]+$} [$inst getName]]
}
proc in_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# Hold slack at every scan input, worst over both corners, in ps
proc si_report {label} {
  set worst ""
  set below_zero 0
  set below_margin 0
  foreach pin [get_pins -quiet */SI] {
    set slack [expr {[sta::time_ui_sta [get_property $pin slack_min]] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr below_zero
    }
    if {$slack < 15} {
      incr below_margin
    }
  }
  puts [format "trim: %s, scan inputs: worst hold %.1f ps, %d below 0 ps, %d below 15 ps" $label $worst \
    $below_zero $below_margin]
  foreach corner {slow fast} {
    puts [format "trim: %s at %s, hold wns %.1f ps, setup wns %.1f ps" $label $corner \
      [expr {[sta::worst_slack -corner $corner -min]}] [expr {[sta::worst_slack -corner $corner -max]}]]
  }
}

set cells_before 0
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    incr cells_before
  }
}
si_report before

set names {}
set shared 0
foreach flop $flops {
  set inst [$block findInst $flop]
  if {$inst eq "NULL"} {
    puts "trim: FAIL $flop is not in $::env(TRIM_DB)"
    exit 1
  }
  set net [[$inst findITerm SI] getNet]
  set chain {}
  set alone 1
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_hold_cell [$driver getInst]]} break
    if {[load_count $net] != 1} {
      set alone 0
    }
    lappend chain [[$driver getInst] getName]
    set net [in_net [$driver getInst]]
  }
  if {!$alone} {
    incr shared
    continue
  }
  lappend names {*}$chain
}
puts "trim: [llength $flops] links listed, [llength $names] hold cells on them, $shared links left as their chains are shared"
if {[llength $names] == 0} {
  puts "trim: FAIL no hold cell to take out"
  exit 1
}
# remove_buffers takes the names as separate arguments: with no argument, or one that matches nothing as
# it reads it, it strips every buffer of the design (a first run of this probe, which passed the list as one
# argument, took out all 30,934). It is called only with the list, and the probe fails unless exactly the
# listed cells came out.
set insts_before [llength [$block getInsts]]
remove_buffers {*}$names
set insts_after [llength [$block getInsts]]
set cells_after 0
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    incr cells_after
  }
}
set gone [expr {$insts_before - $insts_after}]
puts "trim: hold cells $cells_before before, $cells_after after; $gone instances taken out"
if {$gone != [llength $names] || $cells_before - $cells_after != [llength $names]} {
  puts "trim: FAIL [llength $names] hold cells were to come out, and $gone instances did"
  exit 1
}
estimate_parasitics -placement
si_report after
if {[info exists ::env(TRIM_OUT)] && $::env(TRIM_OUT) ne ""} {
  write_db $::env(TRIM_OUT)
  puts "trim: wrote $::env(TRIM_OUT)"
}

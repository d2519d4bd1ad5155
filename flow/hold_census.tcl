# Where the hold cells sit: each chain of hold cells by what it serves
#
# Run in OpenROAD with CENSUS_DB (a database after the hold repairs) and CENSUS_REPORT. A hold cell is an
# instance that a hold repair made: hold<n>, as repair_timing -hold names them, or hold_mend_<n> and
# port_hold_<n> from flow/hold_mend.tcl (insert_buffer appends a number to the name given). Cells in series form a chain; a chain is counted once by its source and its sinks:
#   ports   fed by an input port or its port buffer, or feeding an output port or its buffer
#   macros  feeding an SRAM macro's pin
#   scan    feeding a scan flop's scan input (SI)
#   reset   feeding an asynchronous set or reset pin
#   other   feeding data pins of registers or logic
# A chain that feeds several kinds is counted under the first kind of that list. The script fails if it
# finds no hold cell, or a hold cell without a driver or a load.

source flow/platform.tcl
read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
set report_path $::env(CENSUS_REPORT)

proc is_hold_cell {inst} {
  return [regexp {^(hold|hold_mend_|port_hold_)[0-9]+$} [$inst getName]]
}

# The net driven by an instance's output, and the instance's input net
proc out_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc in_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set hold_cells {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    lappend hold_cells $inst
  }
}
if {[llength $hold_cells] == 0} {
  puts "census: FAIL no hold cell in $::env(CENSUS_DB)"
  exit 1
}

set kinds {ports macros scan reset other}
foreach kind $kinds {
  dict set chains $kind 0
  dict set cells $kind 0
}
set seen {}
foreach inst $hold_cells {
  # Start at the head of the chain: walk back while the driver is a hold cell
  set head $inst
  while 1 {
    set net [in_net $head]
    if {$net eq "NULL"} {
      puts "census: FAIL hold cell [$head getName] has no input net"
      exit 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_hold_cell [$driver getInst]]} break
    set head [$driver getInst]
  }
  if {[dict exists $seen [$head getName]]} continue
  dict set seen [$head getName] 1
  # Source of the chain
  set source_net [in_net $head]
  set from_port [expr {[llength [$source_net getBTerms]] > 0}]
  set driver [$source_net getFirstOutput]
  if {$driver ne "NULL" && [string match input* [[$driver getInst] getName]]} {
    set from_port 1
  }
  # Walk the chain forward, a tree of hold cells, collecting the sinks
  set size 0
  set sinks {}
  set to_port 0
  set queue [list $head]
  while {[llength $queue] > 0} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr size
    set net [out_net $cell]
    if {$net eq "NULL"} {
      puts "census: FAIL hold cell [$cell getName] has no output net"
      exit 1
    }
    if {[llength [$net getBTerms]] > 0} {
      set to_port 1
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set load [$iterm getInst]
      if {[is_hold_cell $load]} {
        lappend queue $load
      } else {
        lappend sinks $iterm
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      puts "census: FAIL hold cell [$cell getName] drives nothing"
      exit 1
    }
  }
  set found {}
  if {$from_port || $to_port} {
    lappend found ports
  }
  foreach iterm $sinks {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$load getMaster] isBlock]} {
      lappend found macros
    } elseif {[string match output* [$load getName]]} {
      lappend found ports
    } elseif {$pin eq "SI"} {
      lappend found scan
    } elseif {$pin in {SETN RESETN SET RESET}} {
      lappend found reset
    } else {
      lappend found other
    }
  }
  foreach kind $kinds {
    if {$kind in $found} {
      dict incr chains $kind
      dict incr cells $kind $size
      break
    }
  }
}

set report [open $report_path w]
set total_cells 0
set total_chains 0
foreach kind $kinds {
  set line [format "census: %-7s %6d hold cells in %6d chains" $kind [dict get $cells $kind] [dict get $chains $kind]]
  puts $line
  puts $report $line
  incr total_cells [dict get $cells $kind]
  incr total_chains [dict get $chains $kind]
}
set line [format "census: %-7s %6d hold cells in %6d chains" total $total_cells $total_chains]
puts $line
puts $report $line
close $report
if {$total_cells != [llength $hold_cells]} {
  puts "census: FAIL counted $total_cells of [llength $hold_cells] hold cells"
  exit 1
}

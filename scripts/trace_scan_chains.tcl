# Scan chain trace

# Run as: TRACE_DB=build/flow/6_final.odb TRACE_OUT=chains.txt openroad -no_init -exit scripts/trace_scan_chains.tcl
# Each line of TRACE_OUT gives a chain's scan_in index, scan_out index, clock, flop count and the number of
# inversions between its ports.
set input $::env(TRACE_DB)
if {![file exists $input]} {
  utl::error FLW 210 "no database at $input"
}
puts "trace: reading $input"
read_db $input
set block [ord::get_db_block]

# Cells that a chain may pass through: each gives its input pin, output pin and whether it inverts
proc passage {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^SDF} $name] && $pin eq "SI"} {
    if {[$master findMTerm QN] ne "NULL"} {
      return {flop QN 1}
    }
    return {flop Q 0}
  }
  if {[regexp {^(BUF|HB)} $name] && $pin eq "A"} {
    return {buffer Y 0}
  }
  if {[regexp {^INV} $name] && $pin eq "A"} {
    return {buffer Y 1}
  }
  return {}
}

# Every scan input, scan output or scan cell that a net reaches through buffers and inverters
proc chain_loads {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
      lappend found [list port $index $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set step [passage $iterm]
    if {$step eq ""} continue
    lassign $step kind output invert
    set inversions_after [expr {$inversions + $invert}]
    if {$kind eq "flop"} {
      lappend found [list flop [$iterm getInst] $inversions_after]
      continue
    }
    set next [[[$iterm getInst] findITerm $output] getNet]
    if {$next ne "NULL"} {
      lappend found {*}[chain_loads $next $inversions_after]
    }
  }
  return $found
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return "[[$inst getMaster] getName]"
    }
  }
  return "none"
}

# Follow each chain from its scan input
set problems {}
set table {}
set index 0
while {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set clocks {}
  set visited [dict create]
  set end ""
  while {$net ne "NULL"} {
    set loads [chain_loads $net $inversions]
    if {[llength $loads] != 1} {
      lappend problems "chain $index: net [$net getName] after $length flops reaches [llength $loads] scan pins or ports"
      break
    }
    lassign [lindex $loads 0] kind item inversions
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $visited [$item getName]]} {
      lappend problems "chain $index: [$item getName] is reached twice"
      break
    }
    dict set visited [$item getName] 1
    incr length
    set clock [clock_root [$item findITerm CLK]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    lassign [passage [$item findITerm SI]] kind output
    set net [[$item findITerm $output] getNet]
  }
  if {$end ne ""} {
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk ring_clk}} {
      lappend problems "chain $index: flops on clocks [join $clocks {, }]"
    }
    lappend table [list $index $end [join $clocks ,] $length $inversions]
    puts "trace: chain $index from scan_in\[$index\] to scan_out\[$end\] on [join $clocks ,]: $length flops, $inversions inversions"
  } elseif {$net eq "NULL"} {
    lappend problems "chain $index: ends unconnected after $length flops"
  }
  incr index
}
if {$index == 0} {
  lappend problems "no scan_in port"
}

# Every scan flop must be on exactly one chain
set on_chains 0
foreach entry $table {
  incr on_chains [lindex $entry 3]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
puts "trace: $on_chains flops on [llength $table] chains, $scan_flops scan flops in the design"
if {$on_chains != $scan_flops} {
  lappend problems "$scan_flops scan flops in the design, $on_chains on the chains"
}

foreach problem $problems {
  puts "trace: $problem"
}
if {[llength $problems] > 0} {
  utl::error FLW 211 "scan chain trace found [llength $problems] problems"
}
set out [open $::env(TRACE_OUT) w]
foreach entry $table {
  puts $out [join $entry " "]
}
close $out
puts "trace: [llength $table] chains written to $::env(TRACE_OUT)"

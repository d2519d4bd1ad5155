# Floorplan and scan check

# Run as: CHECK_DB=build/flow/4_place.odb openroad -no_init -exit scripts/check_floorplan.tcl (a .def works too)
source flow/platform.tcl
source flow/outline.tcl
source flow/measure.tcl

set input $::env(CHECK_DB)
if {![file exists $input]} {
  utl::error FLW 100 "no placed design at $input"
}
# Read the RVT views too, since the routed ECO's hold swaps put RVT cells in the design; without their
# Liberty a swapped register has no clock
source flow/rvt.tcl
if {[file extension $input] eq ".def"} {
  read_rvt_views
  read_def $input
} else {
  read_db $input
  read_rvt_views
}
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
puts "check: reading $input"

# Limits
# Utilisation of the L: the outline is set at 47% from the synthesised area, and scan, taps and repair only add to
# it, so less than 45% means the outline is too large. Above 65% legalisation and routing start to lose timing.
set utilisation_min 0.45
set utilisation_max 0.65
# Channels: a bank channel is at least 20 um wide, any other macro's pin edge faces at least 10 um of free space.
# Two banks share each channel of the bank row, and at 20 um the channels hold under 40% cells after placement.
set bank_channel_min 20.0
set macro_channel_min 10.0
# Bank channels above 70% cell density leave too few tracks for the pins of the four banks around them.
set channel_density_max 0.70
set chain_count 17
# Leakage: SLVT at most 35% of the standard cells
set slvt_max_pct 35.0

set failures 0
proc verdict {name problems} {
  upvar failures failures
  if {[llength $problems] == 0} {
    puts "check: $name passed"
    return
  }
  foreach problem [lrange $problems 0 19] {
    puts "check: $name: $problem"
  }
  if {[llength $problems] > 20} {
    puts "check: $name: [expr {[llength $problems] - 20}] more"
  }
  puts "check: $name FAILED"
  incr failures
}

set die_top [expr {round($die_height * $dbu)}]
set die_right [expr {round($die_width * $dbu)}]
set notch_left [expr {round($notch_x * $dbu)}]
set notch_bottom [expr {round($notch_y * $dbu)}]
proc in_notch {x1 y1 x2 y2} {
  upvar notch_left notch_left notch_bottom notch_bottom
  return [expr {$x2 > $notch_left && $y2 > $notch_bottom}]
}

# Utilisation of the L
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set utilisation [expr {$area / $outline_area}]
puts [format "check: %.0f um2 of cells and macros on %.0f um2 of L, %.1f%%" $area $outline_area [expr {100 * $utilisation}]]
set problems {}
if {$utilisation < $utilisation_min || $utilisation > $utilisation_max} {
  lappend problems [format "utilisation %.1f%% lies outside %.0f%% to %.0f%%" [expr {100 * $utilisation}] \
    [expr {100 * $utilisation_min}] [expr {100 * $utilisation_max}]]
}
verdict utilisation $problems

# Share of SLVT cells, taps, fill and macros left out
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
puts [format "check: %d of %d cells are SLVT, %.1f%%" $slvt $cells $slvt_share]
set problems {}
if {$cells == 0} {
  lappend problems "no standard cells found"
} elseif {$slvt_share > $slvt_max_pct} {
  lappend problems [format "SLVT share %.1f%% is over %.0f%%" $slvt_share $slvt_max_pct]
}
verdict "vt mix" $problems

# Cell density in a box, fill and decap left out, so that the check reads the final database as it reads the
# placed one: on build/flowM's final database the fill put the inside corner at 99.3% and the bank channels at
# 80%, where the cells alone stay as placed
proc placed_density {box} {
  lassign $box x1 y1 x2 y2
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$area / (double($x2 - $x1) * ($y2 - $y1))}]
}

# Keep-outs
set problems {}
set hard 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set density [$blockage getMaxDensity]
  if {($density <= 0 || $density >= 100) && [$box xMin] <= $notch_left && [$box yMin] <= $notch_bottom &&
      [$box xMax] >= $die_right && [$box yMax] >= $die_top} {
    set hard 1
  }
}
if {!$hard} {
  lappend problems "no hard placement blockage covers the notch"
}
# The partial blockage is gone after global placement, so its result is checked: the corner's cell density
set corner_limit [expr {$corner_density / 100.0 + 0.05}]
set density [placed_density [lmap value $corner_box {expr {round($value * $dbu)}}]]
puts [format "check: inside corner, %.1f%% cells" [expr {100 * $density}]]
if {$density > $corner_limit} {
  lappend problems [format "the inside corner holds %.1f%% cells, over %.0f%%" [expr {100 * $density}] [expr {100 * $corner_limit}]]
}
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_left && [$box yMin] <= $notch_bottom && [$box xMax] >= $die_right && [$box yMax] >= $die_top} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
    lappend problems "no routing obstruction over the notch on [$layer getName]"
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend problems "[$inst getName] lies in the notch"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend problems "a [$net getName] strap reaches into the notch"
        break
      }
    }
  }
}
verdict keep-outs $problems

# Pin sides and order
set problems {}
set sides [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend problems "$name has no pin"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set layer [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
    lappend problems "$name is on [$layer getName], above $max_routing_layer"
  }

  # Supply pins are the M7 straps, which lie across the core rather than on an edge
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[$layer getName] ne "M7"} {
      lappend problems "supply pin $name is on [$layer getName], not M7"
    }
    continue
  }
  if {[$box yMin] <= 0} {
    set side south
  } elseif {[$box xMin] <= 0} {
    set side west
  } elseif {[$box yMax] >= $die_top} {
    set side north
  } elseif {[$box xMax] >= $die_right} {
    set side east
  } elseif {[$box xMax] == $notch_left && [$box yMin] >= $notch_bottom} {
    set side notch
  } elseif {[$box yMax] == $notch_bottom && [$box xMin] >= $notch_left} {
    set side notch-floor
  } else {
    set side inner
  }
  if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    set side notch-inside
  }
  dict set sides $name [list $side [$box xCenter] [$box yCenter]]
}
set rules {core* south clk south rst_n south mgmt_* west scan_* west ring_* notch}
dict for {name place} $sides {
  lassign $place side x y
  set wanted ""
  foreach {pattern edge} $rules {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    lappend problems "$name has no assigned edge"
  } elseif {$side ne $wanted} {
    lappend problems "$name is on the $side edge, not the $wanted edge"
  }
}
for {set core 0} {$core < 8} {incr core} {
  set low($core) inf
  set high($core) -inf
  dict for {name place} $sides {
    if {[string match "core${core}_*" $name]} {
      set low($core) [expr {min($low($core), [lindex $place 1])}]
      set high($core) [expr {max($high($core), [lindex $place 1])}]
    }
  }
}
for {set core 0} {$core < 7} {incr core} {
  if {$high($core) >= $low([expr {$core + 1}])} {
    lappend problems "core $core pins reach past the first pin of core [expr {$core + 1}]"
  }
}
foreach name {clk rst_n} {
  set x [lindex [dict get $sides $name] 1]
  if {$x <= $high(3) || $x >= $low(4)} {
    lappend problems "$name is not between core 3 and core 4"
  }
}
set lowest_mgmt inf
set highest_scan -inf
dict for {name place} $sides {
  if {[string match mgmt_* $name]} {
    set lowest_mgmt [expr {min($lowest_mgmt, [lindex $place 2])}]
  }
  if {[string match scan_* $name]} {
    set highest_scan [expr {max($highest_scan, [lindex $place 2])}]
  }
}
if {$highest_scan >= $lowest_mgmt} {
  lappend problems "scan pins are not south of the management pins on the west edge"
}
verdict pins $problems

# Macro orientation: each pin edge faces free space, and each bank's pins face a shared bank channel
set problems {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set channel_edges {}
foreach box [bank_channels] {
  lappend channel_edges [list MY [lindex $box 0]] [list R0 [lindex $box 2]]
}
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend problems "[$inst getName] is placed $orient, which puts its pins off a vertical edge"
    continue
  }
  set box [$inst getBBox]
  set facing_east [expr {$orient eq "MY"}]
  set bank [expr {[[$inst getMaster] getName] eq "fakeregfile_128x64"}]
  set limit [expr {$bank ? $bank_channel_min : $macro_channel_min}]
  set gap [expr {$facing_east ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    set distance [expr {$facing_east ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
    }
  }
  set gap [expr {double($gap) / $dbu}]
  if {$gap < $limit} {
    lappend problems [format "%s faces %.1f um of space, less than %.0f um" [$inst getName] $gap $limit]
  }
  set edge [expr {$facing_east ? [$box xMax] : [$box xMin]}]
  if {$bank && [list $orient $edge] ni $channel_edges} {
    lappend problems "[$inst getName] does not face a channel that it shares with another bank"
  }
}
verdict macro-orientation $problems

# Cell density in the counter bank channels
set problems {}
set channels [bank_channels]
if {[llength $channels] == 0} {
  lappend problems "no counter bank channel found"
}
foreach box $channels {
  set density [placed_density $box]
  puts [format "check: bank channel at x %.1f um, %.1f%% cells" [expr {[lindex $box 0] / double($dbu)}] [expr {100 * $density}]]
  if {$density > $channel_density_max} {
    lappend problems [format "channel at x %.1f um holds %.1f%% cells" [expr {[lindex $box 0] / double($dbu)}] [expr {100 * $density}]]
  }
}
verdict channel-density $problems

# Scan chains: 16 on clk and one on ring_clk, each from its scan_in to its scan_out
set problems {}
set clocked [dict create]
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clocked [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set wanted [expr {$chain == 16 ? "ring_clk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && !$ended} {
    # Follow the net, and any buffers that repair put on it, to the next SI pin or to scan_out
    set next ""
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
      set nets [lassign $nets current]
      if {[dict exists $seen [$current getName]]} continue
      dict set seen [$current getName] 1
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    if {$ended || $next eq ""} {
      break
    }
    if {[dict exists $on_chain [$next getName]]} {
      lappend problems "[$next getName] is on chain $chain and chain [dict get $on_chain [$next getName]]"
      break
    }
    dict set on_chain [$next getName] $chain
    set clock [expr {[dict exists $clocked [$next getName]] ? [dict get $clocked [$next getName]] : "no clock"}]
    if {$clock ne $wanted} {
      lappend problems "chain $chain holds [$next getName] on $clock"
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
  } elseif {$length == 0} {
    lappend problems "chain $chain is empty"
  } elseif {[first_stage $last $clocked]} {
    lappend problems "chain $chain ends on the synchroniser first stage [$last getName]"
  }
  puts "check: chain $chain on $wanted, $length flops"
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    lappend problems "[$inst getName] is on no chain"
  }
}
verdict scan-chains $problems

# Routing layers
set problems {}
set top_level [[$tech findLayer M7] getRoutingLevel]
if {[[$tech findLayer $max_routing_layer] getRoutingLevel] > $top_level} {
  lappend problems "the flow routes signals up to $max_routing_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend problems "[$net getName] has a strap on [$layer getName]"
        break
      }
    }
  }
}
verdict routing-layers $problems

if {$failures > 0} {
  utl::error FLW 101 "$failures floorplan and scan checks failed"
}
puts "check: all floorplan and scan checks passed"

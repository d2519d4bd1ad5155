# Mend of the markers that the detailed router leaves
#
# The router stops after its last iteration with the markers it could not clear written to
# drt_violations.rpt. On staged run build/flowX it left one after twenty iterations (the count stood at 2
# from the ninth to the eighteenth and fell to 1 at the nineteenth): an M3 spacing of 14 nm between a signal
# wire and the M3 enclosure of a VSS via stack, V2 to V4, that joins an M2 rail to an M5 stripe.
#
# A marker between one signal net and one supply net that lies on such a stack's enclosure is mended by
# removing the stack with its M3 and M4 minimum-area patches, where its row keeps at least three other stacks of that kind: the rail stays on
# the grid through its neighbours one stripe pitch (5.4 um) away, and the signal wire stays as routed.
#
# Any other marker's signal nets lose their wires and are routed again; the router keeps the other nets'
# wires and routes the nets without wires within their guides. On a routed database the router can stop
# with DRT-1231, a pin without an access point, on a net that was not touched (on build/flowX two scan-enable
# pins, in bank 3 and in crossbar queue 7, on two runs). The session then adds that pin's net to
# MEND_NETS_FILE and stops; make runs it again, and each run destroys the wires of every net listed there as
# well. A marker that the mend leaves stays in drt_mend.rpt, which the sign-off judges.

source flow/platform.tcl
read_db $flow_dir/5_2_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set nets_file $::env(MEND_NETS_FILE)

# The markers of a router report, each as {type layer box signal_nets supply_nets} with box in database
# units; a line of the report that this reading does not take is an error
proc read_markers {report_path} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set report [open $report_path]
  set markers {}
  set type ""
  while {[gets $report line] >= 0} {
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      set signals {}
      set supplies {}
      continue
    }
    if {[string trim $line] eq ""} continue
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      # The report escapes brackets in net names (net:u_ring.cfg\[67\]...), as the database does, so the
      # sources are split at white space and not read as a Tcl list, which would drop the backslashes
      foreach source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^net:(.+)$} $source -> name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\\[ \[ \\\] \]} $name]]
        }
        if {$net eq "NULL"} {
          error "read_markers: $report_path names net $name, which the database does not hold"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
          lappend supplies $net
        } else {
          lappend signals $net
        }
      }
      continue
    }
    if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> \
        x0 y0 x1 y1 layer]} {
      set box [lmap v [list $x0 $y0 $x1 $y1] { expr {round($v * $dbu)} }]
      lappend markers [list $type $layer $box $signals $supplies]
      continue
    }
    error "read_markers: cannot read the line of $report_path: $line"
  }
  close $report
  puts "flow: route mend, [llength $markers] markers in $report_path"
  return $markers
}

# The via stack of a supply net whose M3 or M4 enclosure touches box: the block vias of the net between M2
# and M5 at the location of the via nearest the box, or an empty list
proc supply_stack {net box} {
  lassign $box x0 y0 x1 y1
  set margin 50
  set found ""
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
      set bottom [[[$sbox getBlockVia] getBottomLayer] getName]
      if {$bottom ni {M2 M3 M4}} continue
      lappend vias $sbox
      if {[$sbox xMax] + $margin >= $x0 && [$sbox xMin] - $margin <= $x1 && \
          [$sbox yMax] + $margin >= $y0 && [$sbox yMin] - $margin <= $y1} {
        set found $sbox
      }
    }
  }
  if {$found eq ""} {
    return [list {} {}]
  }
  set cx [expr {([$found xMin] + [$found xMax]) / 2}]
  set cy [expr {([$found yMin] + [$found yMax]) / 2}]
  set stack {}
  set others {}
  foreach sbox $vias {
    set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
    if {abs($x - $cx) <= 60 && abs($y - $cy) <= 60} {
      lappend stack $sbox
    } elseif {abs($y - $cy) <= 60 && [[$sbox getBlockVia] getName] eq [[$found getBlockVia] getName]} {
      # Another stack of the same kind on the same row
      lappend others $sbox
    }
  }
  # The grid generator's minimum-area patches (DRCFILL) on M3 and M4 belong to the stack too: on
  # build/flowX the marker lay on the M3 patch, which stayed when only the vias were removed
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "DRCFILL"} continue
      if {[[$sbox getTechLayer] getName] ni {M3 M4}} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {abs($x - $cx) <= 60 && abs($y - $cy) <= 60} {
        lappend stack $sbox
      }
    }
  }
  return [list $stack $others]
}

set report_path $report_dir/drt_violations.rpt
if {![file exists $report_path]} {
  error "route mend: the router's report $report_path is missing"
}
set markers [read_markers $report_path]
set left {}
set reroute {}
foreach marker $markers {
  lassign $marker type layer box signals supplies
  if {[llength $signals] == 1 && [llength $supplies] == 1 && $layer in {M3 M4}} {
    lassign [supply_stack [lindex $supplies 0] $box] stack others
    if {[llength $stack] > 0 && [llength $others] >= 3} {
      set names [lmap sbox $stack { expr {[$sbox isVia] ? [[$sbox getBlockVia] getName] : \
        "[[$sbox getTechLayer] getName] [$sbox getWireShapeType]"} }]
      set at [format "%.3f %.3f um" [expr {([[lindex $stack 0] xMin] + [[lindex $stack 0] xMax]) / 2000.0}] \
        [expr {([[lindex $stack 0] yMin] + [[lindex $stack 0] yMax]) / 2000.0}]]
      foreach sbox $stack {
        odb::dbSBox_destroy $sbox
      }
      puts "flow: route mend, $type on $layer between [[lindex $signals 0] getName] and\
        [[lindex $supplies 0] getName]: removed the supply via stack at $at ([join $names {, }]), [llength $others]\
        stacks of that kind left on the row"
      continue
    }
  }
  lappend left $marker
  foreach net $signals {
    dict set reroute [$net getName] $net
  }
}

if {[dict size $reroute] == 0} {
  # The markers left, written as the router writes them
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set report [open $report_dir/drt_mend.rpt w]
  foreach marker $left {
    lassign $marker type layer box signals supplies
    puts $report "violation type: $type"
    puts $report "\tsrcs: [join [lmap net [concat $signals $supplies] { string cat net: [$net getName] }]]"
    puts $report [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s" {*}[lmap v $box { expr {$v / double($dbu)} }] $layer]
  }
  close $report
  set count [llength $left]
} else {
  # The nets of pins that stopped an earlier run
  if {[file exists $nets_file]} {
    set listed [open $nets_file]
    foreach name [split [string trim [read $listed]] "\n"] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "route mend: $nets_file names net $name, which the database does not hold"
      }
      dict set reroute $name $net
    }
    close $listed
  }
  dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "flow: route mend, wires of $name destroyed ([llength [$net getGuides]] guides kept)"
  }
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report_dir/drt_mend.rpt -droute_end_iter 20 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin_name]} {
      error "route mend: the router stopped: $message"
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route mend: the router stopped at pin $pin_name, which has no net in the database"
    }
    set listed [open $nets_file a]
    puts $listed [[$iterm getNet] getName]
    close $listed
    puts "flow: route mend, pin $pin_name without access point, net [[$iterm getNet] getName] listed for the next run"
    exit 1
  }
  set count [llength [read_markers $report_dir/drt_mend.rpt]]
}
puts "flow: route mend left $count markers"

write_db $flow_dir/5_2_mend.odb
puts "flow: wrote $flow_dir/5_2_mend.odb"

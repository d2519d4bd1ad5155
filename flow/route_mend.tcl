# Mend of the markers that the detailed router leaves
#
# The router stops after its last iteration with the markers it could not clear written to
# drt_violations.rpt. On staged run build/flowX it left one, an M3 spacing between a signal net and a VSS via
# stack's M3 pad, after twenty iterations, the last eleven of which had not moved it. This stage takes each
# signal net named by a marker, destroys its wires, and routes again; the router keeps the other nets' wires
# and routes the nets without wires within their guides. A marker on supply nets alone, or one that the
# mend leaves, stays in the new report (drt_mend.rpt), which the sign-off judges.
#
# On a routed database the router can stop with DRT-1231, a pin without an access point, on a net that was
# not touched (g_bank[3].u_bank.hand_entry[66]$_SDFFE_PP0P_/SE on build/flowX). The session then adds that
# pin's net to MEND_NETS_FILE and stops; make runs it again, and each run destroys the wires of every net
# listed there as well.

source flow/platform.tcl
read_db $flow_dir/5_2_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set nets_file $::env(MEND_NETS_FILE)

# Signal nets named by the markers of a router report; a line of the report that this reading does not take
# is an error
proc marker_nets {report_path} {
  set block [ord::get_db_block]
  set report [open $report_path]
  set nets {}
  set markers 0
  while {[gets $report line] >= 0} {
    if {[regexp {^violation type:} $line]} {
      incr markers
      continue
    }
    if {[regexp {^\s*bbox = } $line] || [string trim $line] eq ""} continue
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      error "marker_nets: cannot read the line of $report_path: $line"
    }
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "marker_nets: $report_path names net $name, which the database does not hold"
      }
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets $name $net
    }
  }
  close $report
  puts "flow: route mend, $markers markers in $report_path on [dict size $nets] signal nets"
  return [list $markers [dict values $nets]]
}

set report_path $report_dir/drt_violations.rpt
if {![file exists $report_path]} {
  error "route mend: the router's report $report_path is missing"
}
lassign [marker_nets $report_path] markers nets
if {$markers == 0 || [llength $nets] == 0} {
  file copy -force $report_path $report_dir/drt_mend.rpt
  puts "flow: route mend, nothing to route again"
} else {
  # The nets of pins that stopped an earlier run
  if {[file exists $nets_file]} {
    set listed [open $nets_file]
    foreach name [split [string trim [read $listed]] "\n"] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "route mend: $nets_file names net $name, which the database does not hold"
      }
      lappend nets $net
    }
    close $listed
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "flow: route mend, wires of [$net getName] destroyed ([llength [$net getGuides]] guides kept)"
  }
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report_dir/drt_mend.rpt -droute_end_iter 20 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin_name]} {
      error "route mend: the router stopped: $message"
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route mend: the router stopped at pin $pin_name, which has no net in the database"
    }
    set listed [open $nets_file a]
    puts $listed [[$iterm getNet] getName]
    close $listed
    puts "flow: route mend, pin $pin_name without access point, net [[$iterm getNet] getName] listed for the next run"
    exit 1
  }
  lassign [marker_nets $report_dir/drt_mend.rpt] markers nets
}
puts "flow: route mend left $markers markers"

write_db $flow_dir/5_2_mend.odb
puts "flow: wrote $flow_dir/5_2_mend.odb"

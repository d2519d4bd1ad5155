# Mend of the markers that the detailed router leaves
#
# The router stops after its last iteration with the markers it could not clear written to
# drt_violations.rpt. On staged run build/flowX it left one, an M3 spacing between a signal net and a VSS via
# stack's M3 pad, after twenty iterations, the last eleven of which had not moved it. This stage takes each
# signal net named by a marker, destroys its wires, and routes again: the router keeps every other net's
# wires as they are and routes the nets without wires within their guides. Up to three rounds; a marker on
# supply nets alone, or one that survives the rounds, is left in the report, which the sign-off judges.
# The database is written as routed when the report holds no marker.

source flow/platform.tcl
read_db $flow_dir/5_2_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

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
for {set round 1} {$round <= 3} {incr round} {
  lassign [marker_nets $report_path] markers nets
  if {$markers == 0 || [llength $nets] == 0} break
  foreach net $nets {
    set guides [llength [$net getGuides]]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "flow: route mend round $round, wires of [$net getName] destroyed ($guides guides kept)"
  }
  set report_path $report_dir/drt_mend_$round.rpt
  detailed_route -output_drc $report_path -droute_end_iter 20 -verbose 1
}
lassign [marker_nets $report_path] markers nets
puts "flow: route mend left $markers markers"

write_db $flow_dir/5_2_mend.odb
puts "flow: wrote $flow_dir/5_2_mend.odb"

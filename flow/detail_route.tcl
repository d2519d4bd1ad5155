# Detailed routing

source flow/platform.tcl
read_db $flow_dir/5_1_hold.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Cover each SRAM output that nothing reads with an M4 stub of 200 nm, fixed before routing. The kit's pins
# are 24 nm squares, under M4's 44 nm minimum horizontal width, and only a wire widens them: on build/flowY
# the six unread outputs of each ready queue's macro broke M4.W.5 (sign-off drc, seed 1).
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set stub_length 200
set stubs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no net"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$macro_box xMin]} {
      set x1 [expr {[$pin xMax] - $stub_length}]
      set x2 [$pin xMax]
    } elseif {[$pin xMax] == [$macro_box xMax]} {
      set x1 [$pin xMin]
      set x2 [expr {[$pin xMin] + $stub_length}]
    } else {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on the macro's left or right edge"
    }
    $net setSpecial
    $iterm setSpecial
    set stub [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $stub $m4 $x1 [$pin yMin] $x2 [$pin yMax] NONE
    incr stubs
  }
}
puts "flow: $stubs unread SRAM outputs covered by M4 stubs"

# Route on M2 to M7, M1 being left to the cells' pins and rails; the layers come from set_routing_layers
# above. Twenty-one iterations at most bound the run, and the router stops early at zero violations. On
# build/flowM the sixth iteration still took the count from 140 to 45 in a minute, the first ones taking
# 20 to 30 minutes each. On release run build/flowR, which stopped at eleven, the last iteration still took
# the count from 72 to 9 (2 of them shorts), and each iteration from the fifth on took one to two minutes.
# Violations left are written to the report and judged by sign-off.
detailed_route -output_drc $report_dir/drt_violations.rpt -droute_end_iter 20 -verbose 1

write_db $flow_dir/5_2_route.odb
puts "flow: wrote $flow_dir/5_2_route.odb"

# Scan chain stitching

# Chains 0 to 15 take the clk domain and chain 16 the ring_clk domain, so no chain crosses between clocks.
# Each domain's flops are ordered along a serpentine of 10 um bands and cut into chains of equal length.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set band [expr {10 * $dbu}]
set tile [expr {20 * $dbu}]
set fine_band [expr {round(2.16 * $dbu)}]

# Scan flops by clock domain
set domains [dict create clk {} ring_clk {}]
set clocked {}
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $clocked [$inst getName]]} {
      utl::error FLW 20 "[$inst getName] is clocked by more than one clock"
    }
    dict set clocked [$inst getName] $clock
    dict lappend domains $clock $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $clocked [$inst getName]]} {
    utl::error FLW 21 "[$inst getName] is a scan flop on no known clock"
  }
}

# Net on a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

source flow/dead_logic.tcl

set chain_counts [dict create clk 16 ring_clk 1]
set first_chain [dict create clk 0 ring_clk 16]
foreach clock {clk ring_clk} {
  # Group the domain's flops by clock net and 20 um tile of a band, so that most links join two flops of one net.
  # A link between two nets keeps the derates of both clock paths below the point where they part: on the tree
  # of build/flowRC such links held a median 8 ps at the fast corner against 18 ps within one net.
  set groups [dict create]
  foreach inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    set key [list [[[$inst findITerm CLK] getNet] getName] [expr {$y / $band}] [expr {$x / $tile}]]
    dict lappend groups $key [list $x $y $inst]
  }

  # Order the groups along the serpentine by their centre, and each group's flops along a serpentine of
  # 2.16 um bands that runs the same way
  set keyed {}
  dict for {key members} $groups {
    set row [lindex $key 1]
    set sum_x 0
    foreach member $members {
      incr sum_x [lindex $member 0]
    }
    set centre [expr {$sum_x / [llength $members]}]
    set sign [expr {$row % 2 == 0 ? 1 : -1}]
    set inner {}
    foreach member $members {
      lassign $member x y inst
      set fine_row [expr {$y / $fine_band}]
      lappend inner [list $fine_row [expr {$fine_row % 2 == 0 ? $sign * $x : -$sign * $x}] $inst]
    }
    set inner [lsort -integer -index 0 [lsort -integer -index 1 $inner]]
    lappend keyed [list $row [expr {$sign * $centre}] [lmap item $inner {lindex $item 2}]]
  }
  set ordered [concat {*}[lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]]

  # Cut into chains of equal length
  set chains [dict get $chain_counts $clock]
  set total [llength $ordered]
  if {$total < $chains} {
    utl::error FLW 22 "$clock has $total scan flops for $chains chains"
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set start [expr {$chain * $total / $chains}]
    set end [expr {($chain + 1) * $total / $chains - 1}]
    set members [lrange $ordered $start $end]

    # Never end a chain on a synchroniser's first stage, which must feed only its second stage
    for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
      if {![first_stage [lindex $members $last] $clocked]} break
    }
    if {$last < 0} {
      utl::error FLW 23 "chain [expr {[dict get $first_chain $clock] + $chain}] holds only synchroniser first stages"
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    # Stitch scan_in through every flop to scan_out
    set index [expr {[dict get $first_chain $clock] + $chain}]
    set net [port_net "scan_in\[$index\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }
    # Take scan_out off the RTL's tie-low, and remove the tie and its buffer
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old_net ne "NULL"} {
      remove_dead_drivers $old_net
    }
    puts "flow: scan chain $index on $clock holds [llength $members] flops"
  }
}

# Abstract and pin order

set flow_dir $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
source flow/outline.tcl
read_db $flow_dir/6_final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "handoff: read $flow_dir/6_final.odb, die [expr {[$die xMax] / double($units)}] by [expr {[$die yMax] / double($units)}] um"

# Write the tool's abstract as it stands, the case that the notch check must refuse
write_abstract_lef -bloat_occupied_layers $handoff_dir/work/abstract_tool.lef
puts "handoff: wrote $handoff_dir/work/abstract_tool.lef"

# Write it again without the notch's obstructions, so that it covers only the layers that the block uses.
# The database is not saved.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_abstract_lef -bloat_occupied_layers $handoff_dir/work/abstract_raw.lef
puts "handoff: wrote $handoff_dir/work/abstract_raw.lef"

# Write the layers with their spacing, in the order of the stack
set layers [open $handoff_dir/work/layers.tsv w]
puts $layers "layer\ttype\tspacing_um\twidth_um"
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  set type [$layer getType]
  if {$type ni {ROUTING CUT}} continue
  puts $layers [format "%s\t%s\t%.4f\t%.4f" $name $type \
    [expr {[$layer getSpacing] / double($units)}] [expr {[$layer getWidth] / double($units)}]]
}
close $layers

# Sort every pin shape onto its edge of the L
set width [expr {[$die xMax] / double($units)}]
set height [expr {[$die yMax] / double($units)}]
proc edge_of {x0 y0 x1 y1} {
  upvar width width height height
  set tolerance 0.001
  if {$y0 < $tolerance} { return south }
  if {$x0 < $tolerance} { return west }
  if {$y1 > $height - $tolerance && $x1 <= $::notch_x + $tolerance} { return north }
  if {$x1 > $width - $tolerance && $y1 <= $::notch_y + $tolerance} { return east }
  if {abs($x1 - $::notch_x) < $tolerance && $y0 >= $::notch_y - $tolerance} { return notch_vertical }
  if {abs($y1 - $::notch_y) < $tolerance && $x0 >= $::notch_x - $tolerance} { return notch_horizontal }
  return inside
}

set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set signal [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [expr {[$box xMin] / double($units)}]
      set y0 [expr {[$box yMin] / double($units)}]
      set x1 [expr {[$box xMax] / double($units)}]
      set y1 [expr {[$box yMax] / double($units)}]
      # Take a supply strap as a pin on the top face, and drop the short end pieces the grid repeats
      if {$signal in {POWER GROUND}} {
        if {$y1 - $y0 < 1.0 && $x1 - $x0 < 1.0} continue
        set edge top
      } else {
        set edge [edge_of $x0 $y0 $x1 $y1]
      }
      lappend rows [list $edge $name [string tolower [$bterm getIoType]] [string tolower $signal] [[$box getTechLayer] getName] $x0 $y0 $x1 $y1]
    }
  }
}

# Number the pins along each edge, west to east or south to north
set table [open $handoff_dir/task_manager_pins.tsv w]
puts $table "edge\torder\tpin\tdirection\tuse\tlayer\tx_um\ty_um\tx_min_um\ty_min_um\tx_max_um\ty_max_um"
set inside 0
foreach edge {south west north notch_vertical notch_horizontal east top inside} {
  set along [expr {$edge in {west east notch_vertical} ? 1 : 0}]
  set keyed {}
  foreach row $rows {
    if {[lindex $row 0] ne $edge} continue
    lassign [lrange $row 5 8] x0 y0 x1 y1
    set centre [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    lappend keyed [list [lindex $centre $along] $centre $row]
  }
  set order 0
  foreach item [lsort -real -index 0 $keyed] {
    lassign $item key centre row
    incr order
    if {$edge eq "inside"} { incr inside }
    puts $table [format "%s\t%d\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $edge $order \
      [lindex $row 1] [lindex $row 2] [lindex $row 3] [lindex $row 4] {*}$centre {*}[lrange $row 5 8]]
  }
  if {$order} { puts "handoff: $order pin shapes on the $edge edge" }
}
close $table
if {$inside} {
  utl::error FLW 101 "$inside pin shapes lie on no edge of the L"
}
puts "handoff: wrote $handoff_dir/task_manager_pins.tsv"

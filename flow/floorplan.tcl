# Floorplan

source flow/platform.tcl
source flow/outline.tcl

# Read the netlist
read_verilog $flow_dir/1_synth.v
link_design $top
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Report the height at which this netlist fills the L to 47%, the rule that fixes the outline at RTL freeze
# The L covers five sixths of a 2:1 box, so its area is 5/3 of the height squared.
set synth_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "flow: synthesised area %.0f um2, %.1f%% of this L, filling an L of height %.1f um to 47%%" \
  $synth_area [expr {100 * $synth_area / $outline_area}] [expr {sqrt(3 * $synth_area / (5 * 0.47))}]]

# Die over the L's bounding box, and rows inset by four rows so that the edge rails and their vias lie inside the die
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]

# Shorten every row that reaches into the notch or ends within a row of it
# The rail on a row that ends just below the notch would lose its vias to the notch's obstruction.
set notch_left [expr {round($notch_x * $dbu)}]
set notch_bottom [expr {round($notch_y * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] + [$box dy] <= $notch_bottom} continue
  set site [$row getSite]
  set origin [$row getOrigin]
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {($notch_left - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# Keep cells, pins, wires and straps out of the notch
set die_right [expr {round($die_width * $dbu)}]
set die_top [expr {round($die_height * $dbu)}]
odb::dbBlockage_create $block $notch_left $notch_bottom $die_right $die_top
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer $notch_left $notch_bottom $die_right $die_top
}

# Thin out the cells at the inside corner
set corner [odb::dbBlockage_create $block {*}[lmap value $corner_box {expr {round($value * $dbu)}}]]
$corner setMaxDensity $corner_density

# Macro finder, by master and instance name
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Macro sizes, and the 0.048 um grid that place_macro moves macros onto
# A north macro's y is rounded down to this grid, since place_macro rounds up and would push it out of the core.
set macro_grid 0.048
set bank_width 8.36
set bank_height 33.6
set ram_width 16.72
set ram_height 42.0
set queue_width 8.36
set queue_height 28.0

# Counter banks, one row of facing pairs along the north edge beside the inside corner
# A row, not a two-high array, keeps the band between the banks and the south bar free of macros, which the
# crossbar's buses to the banks cross on M2 to M4 (global-route probe: 4,566 overflows with the array, 1,620
# with the row and the queue row below). The channels hold under 40% cells after global placement.
set bank_channel 20.0
set ring_corridor 6.0
set banks [find_macros fakeregfile_128x64 *g_bank*u_macro]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set array_right [expr {$notch_x - $ring_corridor}]
set array_left [expr {$array_right - ceil([llength $banks] / 2.0) * $pair_width}]
set y [expr {floor(($core_top - $bank_height) / $macro_grid) * $macro_grid}]
foreach bank $banks {
  regexp {g_bank\\?\[(\d+)\\?\]} $bank -> index
  set side [expr {$index % 2}]
  set x [expr {$array_left + ($index / 2) * $pair_width + $side * ($bank_width + $bank_channel)}]
  place_macro -macro_name $bank -location [list $x $y] -orientation [lindex {MY R0} $side]
}

# Key directory ways along the north edge of the arm, pairs facing a channel
set directory_channel 14.0
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pair_x [list $core_left \
  [expr {$core_left + $ram_width + $directory_channel}] \
  [expr {$core_left + 2 * $ram_width + $directory_channel}] \
  [expr {$core_left + 3 * $ram_width + 2 * $directory_channel}]]
set pair_orient {MY R0 MY R0}
set ways [find_macros fakeram_256x64 *u_directory*u_macro]
set y [expr {floor(($core_top - $ram_height) / $macro_grid) * $macro_grid}]
foreach way $ways x $pair_x orient $pair_orient {
  place_macro -macro_name $way -location [list $x $y] -orientation $orient
}

# Walker node memories in the south bar below the directory, pairs facing a channel
set walker_bottom [expr {$notch_y - 4.0 - $ram_height}]
set nodes [find_macros fakeram_256x64 *u_walker*u_macro]
foreach node $nodes x $pair_x orient $pair_orient {
  place_macro -macro_name $node -location [list $x $walker_bottom] -orientation $orient
}

# Ready queues, two facing pairs at the top of the south bar, y 50 to 78 um
# The west pair stands at x 157 to 194 um, east of the crossbar and port wiring at x 100 to 160 um, where a
# queue column or a row centred on the die doubled the overflow in the probes. The east pair stands against
# the arm's east edge: in the arm's mouth below the inside corner (x 219 to 243 um), which every bus to cores
# 4 to 7 crosses, it held 893 of the 1,416 overflows of flow run build/flowH, and moved to the edge the
# global-route probe's overflow fell from 1,620 to 829. Only 28 um high, the pairs leave the south bar's lower
# 50 um to the east-west buses.
set queue_channel 20.0
set queue_bottom [expr {floor(($notch_y - 4.0 - $queue_height) / $macro_grid) * $macro_grid}]
set queue_west 157.28
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set queue_east [expr {floor(($core_right - 2 * $queue_width - $queue_channel) / $macro_grid) * $macro_grid}]
set queue_x [list $queue_west \
  [expr {$queue_west + $queue_width + $queue_channel}] \
  $queue_east \
  [expr {$queue_east + $queue_width + $queue_channel}]]
set queues [find_macros fakeregfile_64x64 *u_dispatch*u_macro]
foreach queue $queues x $queue_x orient {MY R0 MY R0} {
  place_macro -macro_name $queue -location [list $x $queue_bottom] -orientation $orient
}

# Check the macros before going on
source flow/check_macros.tcl

# Pins on M4 for vertical edges and M5 for the south edge
set core_span [expr {($die_width - 4.0) / 8.0}]
set clock_left [expr {4 * $core_span}]
for {set core 0} {$core < 8} {incr core} {
  set left [expr {$core * $core_span + ($core >= 4 ? 4.0 : 0.0)}]
  set right [expr {$left + $core_span}]
  set names {}
  foreach suffix {req_valid req_data rsp_ready req_ready rsp_valid rsp_data} {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match "core${core}_${suffix}*" [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  set_io_pin_constraint -region bottom:$left-$right -pin_names $names -group -order
}
set_io_pin_constraint -region bottom:$clock_left-[expr {$clock_left + 4.0}] -pin_names {clk rst_n} -group -order
set_io_pin_constraint -region left:[expr {$die_height * 0.3}]-[expr {$die_height * 0.95}] -pin_names [get_ports mgmt_*]
set_io_pin_constraint -region left:2-[expr {$die_height * 0.2}] -pin_names [get_ports scan_*]

# Ring pins on the notch's inner edge, which is no die edge, so they are drawn here
set ring_names {ring_clk ring_rst_n ring_in_valid}
foreach bit {0 1 2 3 4 5 6 7} { lappend ring_names "ring_in_data\[$bit\]" }
lappend ring_names ring_out_valid
foreach bit {0 1 2 3 4 5 6 7} { lappend ring_names "ring_out_data\[$bit\]" }
set m4 [$tech findLayer M4]
set pin_length [expr {round(0.3 * $dbu)}]
set pin_width [$m4 getWidth]
set y [expr {round(($notch_y + 1.0) * $dbu)}]
set track_pitch [expr {round(0.048 * $dbu)}]
set track_offset [expr {round(0.012 * $dbu)}]
foreach name $ring_names {
  set y [expr {(($y - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
  set bterm [$block findBTerm $name]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m4 [expr {$notch_left - $pin_length}] [expr {$y - $pin_width / 2}] \
    $notch_left [expr {$y + $pin_width / 2}]
  $bpin setPlacementStatus FIRM
  incr y [expr {8 * $track_pitch}]
}

# Place the other pins, never on the north or east edge
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude top:* -exclude right:*

# Taps, with rows cut around the macros
# Rows left narrower than 6 um, such as the strip between the bank array and the notch, are dropped, since
# they can fall between two M5 straps and keep their rails unconnected.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 6

# Scan flops in place of the plain ones
source flow/scan_swap.tcl

# Report and save
report_design_area
write_db $flow_dir/2_floorplan.odb
puts "flow: wrote $flow_dir/2_floorplan.odb"

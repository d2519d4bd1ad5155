# Scan-link hold probe: why the scan inputs carry hold cells
#
# Run in OpenROAD with PROBE_DB (a database with hold cells), PROBE_SPEF (its extraction, or empty for the
# placement estimate that the hold repairs use), PROBE_MODE, PROBE_CORNER
# (slow, typical or fast) and PROBE_REPORT. One corner is loaded a session. For each scan flop, the probe
# walks back from its scan input (SI) through the hold cells (named as flow/hold_census.tcl names them) to
# the register that launches the shift data, and measures at the corner:
#   skew     the capture register's clock arrival minus the launch register's (ps)
#   chain    the hold cells' delay: the earliest data arrival at SI minus that at the launch output (ps)
#   slack    the hold slack at SI as routed (ps)
#   bare     slack - chain: the slack the link would have with its hold cells taken out (ps, wire kept)
#   zero     bare + skew: the slack the link would have at zero skew (ps)
# A link whose bare slack is below the margin needs a hold cell as clocked. If its zero-skew slack is also
# below the margin, no clock arrival would spare the cell; otherwise the skew alone is the cause.
# The probe writes a row per link to PROBE_REPORT and sums the links by cause. It fails if it finds no scan
# flop, a scan input without a driver, or a link whose arrivals it cannot read.

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 2}]
set mode $::env(PROBE_MODE)
set corner $::env(PROBE_CORNER)
set margin_ps [expr {[info exists ::env(PROBE_MARGIN_PS)] ? $::env(PROBE_MARGIN_PS) : 15.0}]
set process [dict get {slow SS fast FF typical TT} $corner]
set platform_dir $::env(PLATFORM_DIR)
# PROBE_SPEF empty: wires estimated from placement, as the hold repairs before routing estimate them
set probe_spef $::env(PROBE_SPEF)
foreach file [concat [list $::env(PROBE_DB)] [expr {$probe_spef eq "" ? {} : [list $probe_spef]}]] {
  if {![file exists $file]} {
    puts "scan-hold: FAIL $file is missing"
    exit 1
  }
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
source $platform_dir/liberty_suppressions.tcl
foreach group {AO INVBUF OA SIMPLE SEQ} {
  set lvt [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_LVT_${process}_nldm_*.lib*]
  if {[llength $lvt] != 1} {
    puts "scan-hold: FAIL expected one $group LVT library at $process, found [llength $lvt]"
    exit 1
  }
  foreach vt {LVT SLVT RVT} {
    read_liberty [string map [list _LVT_ _${vt}_] [lindex $lvt 0]]
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(PROBE_DB)
set block [ord::get_db_block]

# Every scan flop's scan input must be stitched before any timing is read
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr scan_flops
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    puts "scan-hold: FAIL [$inst getName] has no scan input net"
    exit 1
  }
}
if {$scan_flops == 0} {
  puts "scan-hold: FAIL no scan flop in $::env(PROBE_DB)"
  exit 1
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so the registers behind
# the gates would have no clock in mode shift. scan_en is left free, as in the flow's own constraints: the
# scan inputs are then timed, and the clock arcs of the gates do not depend on their enables.
if {[llength [get_ports -quiet scan_en]] > 0} {
  unset_case_analysis [get_ports scan_en]
}
if {$probe_spef ne ""} {
  read_spef $probe_spef
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "scan-hold: no extraction given, wires estimated from placement with the clock on M5"
}
sta::worst_slack_cmd min

proc is_hold_cell {inst} {
  return [regexp {^(hold|hold_mend_|port_hold_)[0-9]+$} [$inst getName]]
}
proc in_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
# Arrival at a pin in ps: the rising clock edge's (clock pins) or the earliest data edge's
proc arrival {name rf side} {
  set vertex [lindex [[sta::get_port_pin_error pin [get_pins $name]] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}
proc earliest {name} {
  set best ""
  foreach rf {rise fall} {
    set value [arrival $name $rf min]
    if {$value ne "" && ($best eq "" || $value < $best)} {
      set best $value
    }
  }
  return $best
}
proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return "[$inst getName]/CLK"
    }
  }
  return ""
}

set report [open $::env(PROBE_REPORT) w]
puts $report "flop\tlaunch\thold_cells\tskew_ps\tchain_ps\tslack_ps\tbare_ps\tzero_ps"
set links 0
set from_port 0
foreach key {none skew intrinsic} {
  dict set count $key 0
  dict set cells $key 0
}
set skews {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  # Walk back through the hold cells to the launching pin
  set net [$si getNet]
  set hold_cells 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    if {![is_hold_cell [$driver getInst]]} break
    incr hold_cells
    set net [in_net [$driver getInst]]
  }
  if {$driver eq "NULL"} {
    # Driven by a port (scan_in): not a register-to-register link
    incr from_port
    continue
  }
  set launch [$driver getInst]
  set launch_clock [clock_pin $launch]
  if {$launch_clock eq ""} {
    # A lockup latch or other cell without CLK launches: not counted as a register link
    incr from_port
    continue
  }
  set name [$inst getName]
  set capture_clock [clock_pin $inst]
  set launch_arrival [arrival $launch_clock rise max]
  set capture_arrival [arrival $capture_clock rise max]
  set out_arrival [earliest "[$launch getName]/[[$driver getMTerm] getName]"]
  set si_arrival [earliest "$name/SI"]
  set slack [get_property [get_pins $name/SI] slack_min]
  foreach what {launch_arrival capture_arrival out_arrival si_arrival slack} {
    set value [set $what]
    if {$value eq "" || $value eq "INF" || $value eq "-INF" || abs($value) > 1e20} {
      puts "scan-hold: FAIL no $what read for the link into $name/SI"
      exit 1
    }
  }
  # get_property gives the slack in the user's time unit
  set slack_ps [expr {[sta::time_ui_sta $slack] * 1e12}]
  set skew [expr {$capture_arrival - $launch_arrival}]
  set chain [expr {$si_arrival - $out_arrival}]
  set bare [expr {$slack_ps - ($hold_cells > 0 ? $chain : 0.0)}]
  set zero [expr {$bare + $skew}]
  incr links
  lappend skews $skew
  if {$bare >= $margin_ps} {
    set key none
  } elseif {$zero >= $margin_ps} {
    set key skew
  } else {
    set key intrinsic
  }
  dict incr count $key
  dict incr cells $key $hold_cells
  puts $report [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $name [$launch getName] $hold_cells \
    $skew $chain $slack_ps $bare $zero]
}
close $report
if {$links == 0} {
  puts "scan-hold: FAIL no scan link found in $::env(PROBE_DB)"
  exit 1
}
set sorted [lsort -real $skews]
set n [llength $sorted]
puts [format "scan-hold: %s %s, %d register-to-register scan links, %d scan inputs fed by a port or a latch" \
  $mode $process $links $from_port]
puts [format "scan-hold: skew capture minus launch: min %.1f, median %.1f, 95th percentile %.1f, max %.1f ps" \
  [lindex $sorted 0] [lindex $sorted [expr {$n / 2}]] [lindex $sorted [expr {$n * 95 / 100}]] [lindex $sorted end]]
puts [format "scan-hold: margin %.1f ps; links that meet it without hold cells: %d (%d hold cells on them)" \
  $margin_ps [dict get $count none] [dict get $cells none]]
puts [format "scan-hold: links that need hold cells only because of the skew: %d (%d hold cells)" \
  [dict get $count skew] [dict get $cells skew]]
puts [format "scan-hold: links that need hold cells at zero skew too: %d (%d hold cells)" \
  [dict get $count intrinsic] [dict get $cells intrinsic]]

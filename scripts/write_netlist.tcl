# Simulation netlist

# Run as: NETLIST_DB=build/flow/6_final.odb NETLIST_OUT=netlist.v openroad -no_init -exit scripts/write_netlist.tcl
set input $::env(NETLIST_DB)
set output $::env(NETLIST_OUT)
if {![file exists $input]} {
  utl::error FLW 200 "no database at $input"
}
puts "netlist: reading $input"
read_db $input
set block [ord::get_db_block]
if {$block eq "NULL"} {
  utl::error FLW 201 "$input holds no block"
}

# Drop taps, fillers and decaps, which have no signal pin and no model
set physical 0
foreach inst [$block getInsts] {
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    odb::dbInst_destroy $inst
    incr physical
  }
}

# Shorten every name but the ports'
# The names that synthesis and repair build run to hundreds of characters, and with them Verilator took 13 minutes
# to build the netlist. The map beside the netlist gives each short instance name its name in the database.
set map [open $output.names w]
set count 0
foreach inst [$block getInsts] {
  set name "c[incr count]"
  puts $map "$name [$inst getName]"
  $inst rename $name
}
close $map
set cells $count
set count 0
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0} {
    $net rename "n[incr count]"
  }
}

# List every flop by its output net and short name
set flops [open $output.flops w]
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [string match ICG* [$master getName]]} continue
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]

      # A net on a port keeps the port's name in the netlist
      set bterms [$net getBTerms]
      set name [expr {[llength $bterms] > 0 ? [[lindex $bterms 0] getName] : [$net getName]}]
      puts $flops "$name [$inst getName]"
      incr flop_count
      break
    }
  }
}
close $flops

write_verilog $output
puts "netlist: $cells cells ($flop_count flops) and $count internal nets written to $output, $physical physical cells left out"

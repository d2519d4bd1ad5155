# Cell models from the Liberty

# Run as: PLATFORM_DIR=... CELLS_OUT=cells.v yosys -c scripts/cell_models.tcl
# Yosys turns each cell's Liberty function, flop and latch into Verilog. It leaves out the cells that are described
# by a statetable, so the clock gate has an own model in tb/netlist.
yosys -import
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set output $::env(CELLS_OUT)

# Read the slow corner of the flow's libraries, with RVT, which the routed ECO may swap in for hold
set count 0
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $files] != 1} {
      error "expected one $group $vt library in $library_dir, found [llength $files]"
    }
    read_liberty -ignore_miss_func [lindex $files 0]
    incr count
  }
}

write_verilog -noattr $output

# The SLVT and RVT clock gates, which the routed ECO may swap in, behave as the LVT one, whose model is in
# tb/netlist
set models [open $output a]
foreach flavour {SL R} {
  puts $models "module ICGx1_ASAP7_75t_$flavour (GCLK, ENA, SE, CLK);"
  puts $models "  output GCLK;\n  input ENA;\n  input SE;\n  input CLK;"
  puts $models "  ICGx1_ASAP7_75t_L gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));"
  puts $models "endmodule"
}
close $models
puts "cells: models from $count libraries written to $output, with the SLVT and RVT clock gates"

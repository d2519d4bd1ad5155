# Routed timing at the slow corner in mode func

# Run in OpenROAD with CHECK_DB, CHECK_SPEF and PLATFORM_DIR set
set db $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set platform_dir $::env(PLATFORM_DIR)

# Read the layout and the slow corner, with RVT for the ECO's hold swaps
foreach file [list $db $spef] {
  if {![file exists $file]} {
    puts "check-slvt: FAIL $file is missing"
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
  set lvt [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
  if {[llength $lvt] != 1} {
    puts "check-slvt: FAIL expected one $group LVT library at SS, found [llength $lvt]"
    exit 1
  }
  foreach vt {LVT SLVT RVT} {
    read_liberty [string map [list _LVT_ _${vt}_] [lindex $lvt 0]]
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $db
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef


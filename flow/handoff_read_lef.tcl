# Abstract read back

# Read the abstract after the technology LEF, and stop on any warning
set platform_dir $::env(PLATFORM_DIR)
set lef $::env(HANDOFF_LEF)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
utl::teeStringBegin
read_lef $lef
set log [utl::teeStringEnd]
set warnings [regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $log]
if {$warnings} {
  utl::error FLW 130 "$lef raised $warnings warnings"
}
set master [[ord::get_db] findMaster task_manager]
if {$master eq "NULL"} {
  utl::error FLW 131 "$lef holds no macro task_manager"
}
puts "handoff: read $lef back, [llength [$master getMTerms]] pins and [llength [$master getObstructions]] obstructions"

# Too many SLVT cells

# Run as: CASE_IN=placed.odb CASE_OUT=broken.odb openroad -no_init -exit tests/cases/slvt_swap.tcl
source flow/platform.tcl
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap the LVT twin of every second standard cell to SLVT, which leaves well over 35% SLVT
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [string match TAPCELL* $name]} continue
  incr index
  if {$index % 2} continue
  set twin [$db findMaster "[string range $name 0 end-1]SL"]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "case: $swapped cells swapped to SLVT"

write_db $::env(CASE_OUT)

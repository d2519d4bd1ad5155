# Clock gate with its test pin tied low

# Run as: CASE_IN=placed.odb CASE_OUT=broken.odb openroad -no_init -exit tests/cases/clock_gate_test_pin_low.tcl
read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Take the clock gate with the most clock pins behind it
set gate ""
set most 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  if {$loads > $most} {
    set gate $inst
    set most $loads
  }
}
if {$gate eq ""} {
  utl::error FLW 300 "no clock gate in $::env(CASE_IN)"
}

# Tie its test pin to a constant low
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] case_tie_low]
set low [odb::dbNet_create $block case_low]
[$tie findITerm L] connect $low
set test_pin [$gate findITerm SE]
$test_pin disconnect
$test_pin connect $low
puts "case: [$gate getName] has its test pin tied low, [expr {$most - 1}] clock pins behind it"

write_db $::env(CASE_OUT)

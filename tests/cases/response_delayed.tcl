# Core 7 response two cycles late

# Run as: CASE_IN=placed.odb CASE_OUT=broken.odb openroad -no_init -exit tests/cases/response_delayed.tcl
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set flop_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set clock [[$block findBTerm clk] getNet]

# Put two inverting flops between each core 7 response output and its port
set ports {core7_rsp_valid}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend ports "core7_rsp_data\[$bit\]"
}
set count 0
foreach port $ports {
  set port_net [[$block findBTerm $port] getNet]
  set inner [odb::dbNet_create $block "case_inner_$count"]
  set middle [odb::dbNet_create $block "case_middle_$count"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set first [odb::dbInst_create $block $flop_master "case_first_$count"]
  set second [odb::dbInst_create $block $flop_master "case_second_$count"]
  [$first findITerm CLK] connect $clock
  [$first findITerm D] connect $inner
  [$first findITerm QN] connect $middle
  [$second findITerm CLK] connect $clock
  [$second findITerm D] connect $middle
  [$second findITerm QN] connect $port_net
  incr count
}
puts "case: $count core 7 response outputs delayed by two clk cycles"

write_db $::env(CASE_OUT)

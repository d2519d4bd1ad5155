# Core 3 request valid tied low

# Run as: CASE_IN=final.odb CASE_OUT=broken.odb openroad -no_init -exit tests/cases/request_port_tied.tcl
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]

# Move every load of the port's net onto a tie cell
set port_net [[$block findBTerm core3_req_valid] getNet]
set low [odb::dbNet_create $block case_tied_low]
set loads 0
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $low
  incr loads
}
if {$loads == 0} {
  utl::error FLW 210 "core3_req_valid drives no cell"
}
set tie [odb::dbInst_create $block $tie_master case_tie]
[$tie findITerm L] connect $low
puts "case: $loads loads of core3_req_valid tied low"

write_db $::env(CASE_OUT)

# Port register clocked late

# Run as: CASE_IN=cts.odb CASE_OUT=broken.odb openroad -no_init -exit tests/cases/late_port_register.tcl
source flow/platform.tcl
read_db $::env(CASE_IN)
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Put CASE_BUFFERS buffers (eight unless given) between the tree and the register that captures core0_req_valid
set inst ""
foreach pin [get_fanout -from [get_ports core0_req_valid] -endpoints_only -flat] {
  if {[string match */D [get_full_name $pin]]} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    break
  }
}
if {$inst eq ""} {
  puts "case: no register captures core0_req_valid"
  exit 1
}
set clock_pin [$inst findITerm CLK]
set net [$clock_pin getNet]
lassign [$inst getLocation] x y
set master [$db findMaster BUFx2_ASAP7_75t_L]
$clock_pin disconnect
set buffers [expr {[info exists ::env(CASE_BUFFERS)] ? $::env(CASE_BUFFERS) : 8}]
for {set index 0} {$index < $buffers} {incr index} {
  set buffer [odb::dbInst_create $block $master "case_late_clock_$index"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "case_late_clock_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
$clock_pin connect $net
puts "case: [$inst getName] clocked through $buffers more buffers"

write_db $::env(CASE_OUT)

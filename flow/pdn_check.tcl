# Grid check: every supply pin reaches the grid
#
# check_power_grid stops the session with an error when a supply node is not connected. It took 140 of the
# power-grid stage's 143 seconds on one thread (build/flowR's floorplan), so it runs in a session of its own,
# beside global placement, and the final stage waits for its stamp.

source flow/platform.tcl
read_db $flow_dir/3_pdn.odb
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set stamp [open $flow_dir/3_pdn.checked w]
puts $stamp "check_power_grid passed on VDD and VSS of $flow_dir/3_pdn.odb"
close $stamp
puts "flow: power grid connected, wrote $flow_dir/3_pdn.checked"

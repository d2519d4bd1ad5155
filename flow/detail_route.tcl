# Detailed routing

source flow/platform.tcl
read_db $flow_dir/5_1_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Route on M2 to M7, M1 being left to the cells' pins and rails. Twenty search-and-repair iterations bound
# the run; violations left after them are written to the report and judged by sign-off.
detailed_route -output_drc $report_dir/drt_violations.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter 20 -verbose 1

write_db $flow_dir/5_2_route.odb
puts "flow: wrote $flow_dir/5_2_route.odb"

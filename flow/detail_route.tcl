# Detailed routing

source flow/platform.tcl
read_db $flow_dir/5_1_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Route on M2 to M7, M1 being left to the cells' pins and rails; the layers come from set_routing_layers
# above. Three iterations (the first route and two rounds of search and repair) bound the run: on the global
# route of build/flowE, with its overflow, the first iteration alone took 27 minutes on 14 threads and 38 GB
# and left 76,000 violations, so twenty would have taken hours. Violations left are written to the report
# and judged by sign-off.
detailed_route -output_drc $report_dir/drt_violations.rpt -droute_end_iter 3 -verbose 1

write_db $flow_dir/5_2_route.odb
puts "flow: wrote $flow_dir/5_2_route.odb"

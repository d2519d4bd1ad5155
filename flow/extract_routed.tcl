# Extraction of the routed design for the ECO stage, in a session of its own
#
# extract_parasitics rewrites the wires of the database it reads and drops the router's patches (the short
# RECT shapes that extend a via's metal to the minimum area and end-of-line rules): on build/flowR's routed
# database 197,724 patches were written before extraction and none after, and a database written in the same
# session as the extraction left 40,001 stacked V1 and V2 vias with bare M2 pads, which the sign-off's drc
# counted as V1.M2.EN.2, M2.S.6, M3.S.6 and V1.S.3 markers and its lvs as missing wires. This session
# therefore writes the SPEF alone and never the database.

source flow/platform.tcl
read_db $flow_dir/5_2_mend.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_eco_before.spef
puts "flow: wrote $flow_dir/5_3_eco_before.spef, the database is left as routed"

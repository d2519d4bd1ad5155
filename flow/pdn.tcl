# Power grid

source flow/platform.tcl
read_db $flow_dir/2_floorplan.odb

# Supply nets for every cell and macro
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitches
# A 128x64 bank draws 4 mW on 281 um2, about 20 uA/um2, which sets the worst current density. At 0.7 V the 2%
# budget is 14 mV a rail. M6 straps of 0.288 um between M7 straps 10.8 um apart drop about 2 mV, M5 straps
# between M6 straps 5.4 um apart about 1.5 mV, and the vias about 4 mV, so a rail drops about 1.1% at worst.
set m5_pitch 5.4
set m6_pitch 5.4
set m7_pitch 10.8

# Core grid with the block's supply pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $m7_pitch -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 cuts 80 nm apart, since pdngen's default of 34 nm breaks the 45 nm V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Macros reach the grid from their M4 supply pins through M5 straps of their own, 1.8 um apart, joined to the
# M6 straps. With only the core's M5 straps (5.4 um apart), one or two of each rail crossed a bank's 8.36 um,
# pdngen dropped 103 of their vias at the macros' edges (PDN-0195), and the routed design of flow run
# build/flowH dropped 2.29% on VDD at bank 1 against 2%. The macro straps take 13% of M5 over the macros.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# The check that every supply pin reaches the grid is a stage of its own (flow/pdn_check.tcl), which runs
# beside global placement
write_db $flow_dir/3_pdn.odb
puts "flow: wrote $flow_dir/3_pdn.odb"

# Final database, DEF and netlist of the routed block

source $::env(PROJECT_DIR)/flow/common.tcl
read_db $results/5_4_eco_view.odb

global_connect
check_placement
check_antennas

name_port_nets

# The database and DEF are written before any extraction, which would
# drop the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_pg.v

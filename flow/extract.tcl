# Parasitics of the routed database for the ECO, in a session that writes no
# database, since extraction drops the router's patches

source $::env(PROJECT_DIR)/flow/common.tcl
read_db $results/5_2_route.odb
file delete $results/5_2_route.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_route.spef
if {![file exists $results/5_2_route.spef]} {
  error "extract: no parasitics written"
}

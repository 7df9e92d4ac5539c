# Filler cells and detailed routing

source $::env(PROJECT_DIR)/flow/common.tcl
read_db $results/5_1_slew.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fillers and decaps go in before routing, so the router sees their
# shapes. A decap placed after routing can break spacing to the wires. Each
# gap takes fillers of its neighbours' threshold voltage.
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# The router reads the global route's guides from the database.
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter 64 \
  -drc_report_iter_step 5 \
  -verbose 1

write_db $results/5_2_route.odb

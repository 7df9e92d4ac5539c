# Parasitics of the routed block, extracted with the kit's rules

read_db $::env(VIEW_ODB)

# extract_parasitics drops the router's patches from the database, so this
# session writes no database. The kit's rules have a single RC corner, and
# the one SPEF serves the slow, typical and fast views.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# write_spef only warns when nothing was extracted, as on an unrouted
# database, and leaves any older file in place.
file delete -force $::env(VIEW_OUT)
write_spef $::env(VIEW_OUT)
if {![file exists $::env(VIEW_OUT)]} {
  error "views_spef: nothing extracted from $::env(VIEW_ODB)"
}

# Constraints of one mode as sign-off reads them, written out in full

source $::env(PROJECT_DIR)/flow/common.tcl
read_db $::env(VIEW_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VIEW_SPEF)
}

# The port budgets are placed against the mean clock arrival at the
# registers, which write_sdc records as a reference pin of this layout.
set mode $::env(VIEW_MODE)
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $project/constraints/foix_hce.sdc
read_sdc $project/constraints/$mode.sdc

write_sdc -no_timestamp -digits 3 $::env(VIEW_OUT)

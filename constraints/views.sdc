# foix_hce views: the func mode without port drivers

# write_timing_model counts an input's driving cell into every arc from that
# input, the clock ports included, so the views would carry a driver that
# the chip times itself. The common file is read here with its
# set_driving_cell skipped.
set constraints [file dirname [info script]]
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
source $constraints/foix_hce.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

source $constraints/func.sdc

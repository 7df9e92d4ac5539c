# Setup in place against the sign-off view of the constraints

# The port budgets count from a reference pin at the registers' mean clock
# arrival, and that pin is chosen at the corners a session has loaded. With
# the slow and fast corners loaded, as in the ECO stage, run 16 chose a pin
# that left h2d_req_ready 9.8 ps more than sign-off, which loads the slow
# corner alone. This session loads only the slow corner and the func mode,
# as sign-off does, and meets what is left by the same threshold swaps.
set ::env(VIEW_CORNER) slow
source $::env(PROJECT_DIR)/flow/views_corner.tcl
source $project/flow/clock_network.tcl
source $project/flow/eco_swaps.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
read_db $results/5_3_eco.odb
read_spef $results/5_2_route.spef

set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $project/constraints/foix_hce.sdc
read_sdc $project/constraints/func.sdc

lassign [clock_network] clock_cells clock_nets
set clock_before [clock_record $clock_cells $clock_nets]

proc view_summary {label} {
  set line [format "%s: setup %.1f ps, hold %.1f ps at SS" $label [sta::worst_slack -max] [sta::worst_slack -min]]
  puts "eco_view: $line"
  return $line
}
set summary [open $reports/5_4_eco_view_summary.txt w]
puts $summary [view_summary "after the ECO stage"]

# threshold swaps
set target 2.0
set swaps 0
for {set pass 1} {$pass <= 5 && [sta::worst_slack -max] < $target} {incr pass} {
  set count [vt_swap_pass setup $target 1.0]
  if {$count == 0} break
  incr swaps $count
  puts $summary [view_summary "pass $pass, $count cells to SLVT"]
}

lassign [clock_changes $clock_before [clock_record $clock_cells $clock_nets]] cells nets
puts $summary "$swaps threshold swaps; clock network: $cells clock cells and $nets clock nets changed"
close $summary
if {$cells + $nets > 0} {
  error "eco_view: $cells clock cells and $nets clock nets changed"
}
if {[sta::worst_slack -max] < 0} {
  error "eco_view: setup still missed at [format %.1f [sta::worst_slack -max]] ps"
}
write_db $results/5_4_eco_view.odb

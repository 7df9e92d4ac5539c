# ECO hold swaps on a routed database, driven to a hold target above its worst slack
#
# openroad -exit -no_init tests/cases/eco_hold_swap.tcl, with the stage
# environment of the Makefile (PROJECT_DIR, RESULTS, PLATFORM_DIR,
# MACRO_SET) and ECO_TEST_HOLD_TARGET in ps (5 by default). The rounds are
# those of the ECO stage. It fails if the worst hold slack does not rise,
# if setup falls below zero (or below its value before, if that was less) or
# if any clock cell or net changes.

source $::env(PROJECT_DIR)/flow/common.tcl
source $project/flow/clock_network.tcl
source $project/flow/eco_swaps.tcl
read_db $results/5_2_route.odb
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_2_route.spef
}

lassign [clock_network] clock_cells clock_nets
set before [clock_record $clock_cells $clock_nets]
set target [expr {[info exists ::env(ECO_TEST_HOLD_TARGET)] ? $::env(ECO_TEST_HOLD_TARGET) : 5.0}]
set hold_before [sta::worst_slack -min]
set setup_before [sta::worst_slack -max]
puts [format "eco_hold_swap: before, setup %.1f ps, hold %.1f ps, target %.1f ps" $setup_before $hold_before $target]

set swaps 0
for {set pass 1} {$pass <= 5 && [sta::worst_slack -min] < $target} {incr pass} {
  set count [vt_swap_pass hold $target 2.0]
  puts [format "eco_hold_swap: pass %d, %d cells one flavour slower, setup %.1f ps, hold %.1f ps" $pass $count \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  if {$count == 0} break
  incr swaps $count
}

lassign [clock_changes $before [clock_record $clock_cells $clock_nets]] cells nets
set hold_after [sta::worst_slack -min]
set setup_after [sta::worst_slack -max]
puts [format "eco_hold_swap: after %d swaps, setup %.1f ps, hold %.1f ps, %d clock cells and %d clock nets changed" \
  $swaps $setup_after $hold_after $cells $nets]
if {$hold_after <= $hold_before || $setup_after < min($setup_before, 0) || $cells + $nets > 0} {
  error "eco_hold_swap: hold did not rise, setup was lost or the clock network changed"
}

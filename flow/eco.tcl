# Timing ECO on the routed database, against its extracted parasitics

source $::env(PROJECT_DIR)/flow/common.tcl
read_db $results/5_2_route.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_2_route.spef
}

proc slack_summary {label} {
  set line [format "%s: setup %.1f ps, hold slow %.1f ps, hold fast %.1f ps" $label \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] \
    [sta::worst_slack -corner fast -min]]
  puts "eco: $line"
  return $line
}
set summary [open $reports/5_3_eco_summary.txt w]
puts $summary [slack_summary "routed"]

set block [ord::get_db_block]
set missed [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0}]
if {!$missed} {
  puts $summary "nothing to repair"
  close $summary
  write_db $results/5_3_eco.odb
  exit
}

# Cells as routed, to find what the repair adds or resizes
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Hold first, with a small margin, then setup without one. Extraction
# leaves little to guess, so the margins are those of the sign-off check.
repair_timing -hold -hold_margin 3 -max_buffer_percent 5
repair_timing -setup -setup_margin 0 -repair_tns 100

# Only new and resized cells move: the others are locked while they are
# legalized, and every net on a new or resized cell is routed again.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $changed] cells added or resized, [dict size $nets] nets to route again"
global_route -end_incremental

set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the repair did not touch. Those nets lose their wires too and the
# route is run again.
proc route_changes {} {
  detailed_route \
    -output_drc $::reports/5_3_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}

set block [ord::get_db_block]
for {set attempt 1} {1} {incr attempt} {
  set route_log ""
  if {![catch {tee -variable route_log route_changes} message]} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $route_log]
  if {$message ne "DRT-1231" || $attempt == 3 || [llength $pins] == 0} {
    error "eco: detailed routing failed: $message"
  }
  foreach {match pin} $pins {
    set net [[$block findITerm $pin] getNet]
    puts "eco: $pin has no access point, net [$net getName] is routed again"
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
check_placement

estimate_parasitics -global_routing
puts $summary [format "%d cells added or resized, %d nets routed again" [llength $changed] [dict size $nets]]
puts $summary [slack_summary "after the ECO, global-route estimate"]
close $summary
write_db $results/5_3_eco.odb

# Clock slew at TT on the routed database: leaf nets split by a second buffer
#
# Sign-off reads clock slew at TT against 60 ps. On a leaf net whose buffer
# stands in the middle of a long spread of sinks, the wire makes most of the
# slew, and a stronger flavour of the buffer does not help (run 19). Such a
# net gets a copy of its buffer, on the same input net, for the sinks on the
# far side of the worst one, placed at their centre. Only the new buffer
# moves, and only the nets it touches are routed again.
#
# Not a stage of the flow. It was run at commit 4856b93 on run 19's ECO
# database, as stage 5_5 between the ECO view and the final database, and
# its routing stopped with DRT-1231 in the third pass. It takes the
# Makefile's stage environment (PROJECT_DIR, RESULTS, REPORTS,
# PLATFORM_DIR, MACRO_SET) and writes 5_5_clock_slew.odb.

set ::env(VIEW_CORNER) typical
source $::env(PROJECT_DIR)/flow/views_corner.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
read_db $results/5_4_eco_view.odb
read_spef $results/5_2_route.spef

set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $project/constraints/foix_hce.sdc
read_sdc $project/constraints/func.sdc

# routing layers as in the flow's other stages
set signal_layers M2-M7
set clock_layers M4-M7
set_routing_layers -signal $signal_layers -clock $clock_layers

# The stage splits a net from 56 ps, which leaves 4 ps for the difference
# between this view and the sign-off extraction.
set slew_target 56.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $reports/5_5_clock_slew_summary.txt w]

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# leaf nets with a register clock pin over the target, with their worst pin
proc slow_leaf_nets {} {
  global slew_target
  set slow {}
  foreach pin [get_pins -quiet */CLK] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $slew_target} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} continue
    set net [$iterm getNet]
    set name [$net getName]
    if {![dict exists $slow $name] || $slew > [lindex [dict get $slow $name] 1]} {
      dict set slow $name [list $net $slew $iterm]
    }
  }
  return $slow
}

set slow [slow_leaf_nets]
puts $summary "routed: [dict size $slow] clock leaf nets with a sink over $slew_target ps at TT"
if {![dict size $slow]} {
  close $summary
  write_db $results/5_5_clock_slew.odb
  exit
}

global_route -start_incremental

set added {}
set touched {}
set count 0
dict for {name entry} $slow {
  lassign $entry net worst worst_sink
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
  }
  if {$driver eq {} || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    error "clock_slew: $name is not driven by a buffer"
  }
  set input_net [[$driver findITerm A] getNet]

  # The sinks are split across the driver on the net's longer side, and
  # those on the worst sink's side go to the new buffer. With every sink on
  # one side, the far half goes.
  lassign [$driver getLocation] dx dy
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set origin [lindex [list 0 $dx $dy] $axis]
  lassign [[$worst_sink getInst] getLocation] wx wy
  set direction [expr {[lindex [list 0 $wx $wy] $axis] >= $origin ? 1 : -1}]
  set offsets {}
  set farthest 0
  foreach sink $sinks {
    lassign $sink iterm x y
    set offset [expr {$direction * ([lindex [list 0 $x $y] $axis] - $origin)}]
    lappend offsets $offset
    set farthest [expr {max($farthest, $offset)}]
  }
  set cut [expr {[lindex [lsort -integer $offsets] 0] < 0 ? 0 : $farthest / 2}]
  set moved {}
  set sum_x 0
  set sum_y 0
  foreach sink $sinks offset $offsets {
    lassign $sink iterm x y
    if {$offset > $cut} {
      lappend moved $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $moved] == 0 || [llength $moved] == [llength $sinks]} {
    error "clock_slew: $name has no sinks to split across its buffer"
  }

  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_slew_$count]
  set new_net [odb::dbNet_create $block clknet_slew_$count]
  $new_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} { $new_net setNonDefaultRule [$net getNonDefaultRule] }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $new_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $new_net
  }
  set cx [expr {$sum_x / [llength $moved]}]
  set cy [expr {$sum_y / [llength $moved]}]
  $buffer setLocation $cx $cy
  $buffer setPlacementStatus PLACED
  global_connect
  lappend added $buffer
  foreach touched_net [list $input_net $net $new_net] { dict set touched [$touched_net getName] $touched_net }
  puts $summary [format "%s: worst sink %.1f ps at %s; %d of %d sinks moved to clkbuf_slew_%d at (%.2f, %.2f)" \
    $name $worst [iterm_name $worst_sink] [llength $moved] [llength $sinks] $count \
    [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
  incr count
}

# Fillers and decaps around the new buffers make room, every other cell is
# locked while the buffers are legalised, and the gaps are filled again.
set window_x [expr {round(3.0 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set window_y [expr {2 * $row_height}]
set removed 0
foreach buffer $added {
  set box [$buffer getBBox]
  foreach other [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} continue
    set obox [$other getBBox]
    if {[$obox xMax] <= [$box xMin] - $window_x || [$obox xMin] >= [$box xMax] + $window_x
        || [$obox yMax] <= [$box yMin] - $window_y || [$obox yMin] >= [$box yMax] + $window_y} continue
    odb::dbInst_destroy $other
    incr removed
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach buffer $added {
  puts $summary [format "[$buffer getName] legalised at (%.2f, %.2f), %d fillers and decaps removed" \
    [expr {[lindex [$buffer getLocation] 0] / double($dbu)}] \
    [expr {[lindex [$buffer getLocation] 1] / double($dbu)}] $removed]
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# The router takes the new wires on the whole die. On the ECO stage's
# cut-down copy it stopped twice with a segmentation fault after routing,
# while it wrote its pin access points back (runs 18 and 19).
detailed_route -output_drc $reports/5_5_clock_slew_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts $summary "detailed routing: $violations violations"
if {$violations > 0} {
  close $summary
  error "clock_slew: $violations routing violations"
}
check_placement
write_db $results/5_5_clock_slew.odb

# Extraction comes after the database is written, since it drops the
# router's patches. The stage fails if a split net still misses.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set still [slow_leaf_nets]
dict for {name entry} $still {
  lassign $entry net worst worst_sink
  puts $summary [format "after the split: %s, worst sink %.1f ps at %s" $name $worst [iterm_name $worst_sink]]
}
puts $summary [format "after the split, extracted: %d clock leaf nets over %.1f ps at TT, setup %.1f ps, hold %.1f ps at TT" \
  [dict size $still] $slew_target [sta::worst_slack -max] [sta::worst_slack -min]]
close $summary
dict for {name entry} $still {
  lassign $entry net worst
  if {$worst > 60.0} {
    file delete $results/5_5_clock_slew.odb
    error "clock_slew: $name still reads [format %.1f $worst] ps at TT"
  }
}

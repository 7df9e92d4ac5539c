# Clock slew at TT on the global route: long leaf nets split before
# detailed routing
#
# Sign-off reads clock slew at TT against 60 ps. The tree step splits a
# leaf net only when a sink lies over 30 um from its buffer, and placement
# estimates do not see the wire: in run 19 a leaf net 48 um tall with its
# BUFx12 in the middle read 40.6 ps on the tree step's estimate and 64.8 ps
# at sign-off. On the global route's parasitics at TT the same net read
# 63.9 ps, and the 1,491 leaf nets of that run read between 0.75 and 1.19
# times their estimate at sign-off, within 1 ps at the two worst nets
# (Physical plan, "Clock slew at TT").
#
# The stage runs in two sessions, each with the typical corner alone, as
# sign-off loads it for the limit, and each timed on the global route.
# With CLOCK_SLEW_STEP=split, each leaf net with a register clock pin over
# split_ps gets a copy of its buffer on the same input net, which takes
# the sinks on the worst sink's side of the buffer along the net's longer
# side (the far half when every sink lies on one side), placed at their
# centre; only the new buffers are legalised, and the incremental global
# router routes the touched nets. This session writes 5_1_slew_split.odb;
# it does not time the new buffers on the incremental route (their output
# nets read no delay there), so the check is a session of its own. With
# CLOCK_SLEW_STEP=check, the split database is timed again, and the stage
# fails if a register clock pin reads over limit_ps, which leaves 5 ps for
# the difference between this estimate and the sign-off extraction at the
# worst nets; otherwise it writes 5_1_slew.odb.

set ::env(VIEW_CORNER) typical
source $::env(PROJECT_DIR)/flow/views_corner.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
set step $::env(CLOCK_SLEW_STEP)
read_db $results/[dict get {split 5_1_grt.odb check 5_1_slew_split.odb} $step]

set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $project/constraints/foix_hce.sdc
read_sdc $project/constraints/func.sdc
source $platform/setRC.tcl

# layers and capacities as in the global route stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15

set split_ps 50.0
set limit_ps 55.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $reports/5_1_slew_summary.txt [dict get {split w check a} $step]]

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# {net {dbNet worst_ps worst_iterm}} for each clock net with a register
# clock pin over threshold, and the worst register clock pin of the die
proc slow_leaf_nets {threshold} {
  set slow {}
  set worst 0.0
  set worst_pin ""
  set pins 0
  foreach pin [get_pins -quiet */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} continue
    if {[$iterm getNet] eq "NULL"} continue
    incr pins
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [iterm_name $iterm]
    }
    if {$slew <= $threshold} continue
    set net [$iterm getNet]
    set name [$net getName]
    if {![dict exists $slow $name] || $slew > [lindex [dict get $slow $name] 1]} {
      dict set slow $name [list $net $slew $iterm]
    }
  }
  if {!$pins} { error "clock_slew: no register clock pin found" }
  return [list $slow $worst $worst_pin $pins]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return NULL
}

# Splits one leaf net; returns the new buffer
proc split_leaf {net worst_sink index} {
  global block dbu summary
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    error "clock_slew: [$net getName] is not driven by a buffer"
  }
  set input_net [[$driver findITerm A] getNet]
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
    error "clock_slew: [$net getName] has no sinks to split across its buffer"
  }
  while {[$block findInst clkbuf_slew_$index] ne "NULL"} { incr index }
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_slew_$index]
  set new_net [odb::dbNet_create $block clknet_slew_$index]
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
  puts $summary [format "  %s: worst sink %s; %d of %d sinks moved to %s at (%.2f, %.2f)" \
    [$net getName] [iterm_name $worst_sink] [llength $moved] [llength $sinks] [$buffer getName] \
    [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
  return $buffer
}

estimate_parasitics -global_routing
lassign [slow_leaf_nets $split_ps] slow worst worst_pin pins
if {$step eq "split"} {
  puts $summary [format "global route: worst register clock pin %.1f ps at TT (%s) of %d; %d leaf nets over %.0f ps" \
    $worst $worst_pin $pins [dict size $slow] $split_ps]
  set congestion $reports/5_1_slew_congestion.rpt
  global_route -start_incremental
  set buffers {}
  set index 0
  dict for {name entry} $slow {
    lassign $entry net slew worst_sink
    puts $summary [format "  %s reads %.1f ps" $name $slew]
    lappend buffers [split_leaf $net $worst_sink $index]
    incr index
  }
  global_connect
  # only the new buffers move
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $buffers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach buffer $buffers {
    lassign [$buffer getLocation] x y
    puts $summary [format "  %s legalised at (%.2f, %.2f)" [$buffer getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  global_route -end_incremental -congestion_report_file $congestion
  if {[file exists $congestion] && [file size $congestion] > 0} {
    close $summary
    error "clock_slew: overflow after the split, see $congestion"
  }
  check_placement
  puts $summary "[llength $buffers] buffers added"
  close $summary
  write_db $results/5_1_slew_split.odb
} else {
  puts $summary [format "after the split: worst register clock pin %.1f ps at TT (%s) of %d; %d leaf nets over %.0f ps" \
    $worst $worst_pin $pins [dict size $slow] $split_ps]
  dict for {name entry} $slow {
    lassign $entry net slew worst_sink
    puts $summary [format "  %s reads %.1f ps at %s" $name $slew [iterm_name $worst_sink]]
  }
  puts $summary [format "setup %.1f ps, hold %.1f ps at TT on the global route" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  close $summary
  if {$worst > $limit_ps} {
    error [format "clock_slew: %s reads %.1f ps at TT, over %.0f ps" $worst_pin $worst $limit_ps]
  }
  write_db $results/5_1_slew.odb
}

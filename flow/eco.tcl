# Timing ECO on the routed database, against its extracted parasitics

source $::env(PROJECT_DIR)/flow/common.tcl
source $project/flow/clock_network.tcl
read_db $results/5_2_route.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_2_route.spef
}

proc slack_summary {label} {
  set slew [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}]
  set line [format "%s: setup %.1f ps, hold slow %.1f ps, hold fast %.1f ps, worst slew %.1f ps" $label \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] \
    [sta::worst_slack -corner fast -min] $slew]
  puts "eco: $line"
  return $line
}
set summary [open $reports/5_3_eco_summary.txt w]
puts $summary [slack_summary "routed"]

# The ECO never edits the clock network. Every clock buffer and clock net
# is set dont_touch for the repairs, the threshold swaps skip every clock
# cell, and the stage fails if any clock cell or net differs afterwards in
# master, place or connections. Clock gates stay free of dont_touch: their
# enables are data nets, and the resizer stops (RSZ-3006) rather than skip
# a net with a dont_touch pin. No repair can resize them, since ICG cells
# are dont_use.
lassign [clock_network] clock_cells clock_nets
dict for {name inst} $clock_cells {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
dict for {name net} $clock_nets { $net setDoNotTouch 1 }
set clock_before [clock_record $clock_cells $clock_nets]
puts "eco: [dict size $clock_cells] clock cells and [dict size $clock_nets] clock nets held"

# The marks serve the repairs only, and would stop the routing session
# from cutting its copy down.
proc release_clock_network {} {
  global clock_cells clock_nets
  dict for {name inst} $clock_cells { $inst setDoNotTouch 0 }
  dict for {name net} $clock_nets { $net setDoNotTouch 0 }
}

proc finish {} {
  global summary results clock_cells clock_nets clock_before
  lassign [clock_changes $clock_before [clock_record $clock_cells $clock_nets]] cells nets
  puts $summary "clock network: $cells clock cells and $nets clock nets changed"
  if {$cells + $nets > 0} {
    close $summary
    error "eco: $cells clock cells and $nets clock nets changed"
  }
  release_clock_network
  write_db $results/5_3_eco.odb
}

# The stage repairs misses of the sign-off limits, and raises hold to the
# flow's routed target of 5 ps by threshold swaps, which need no routing.
# Repairs that need routing stay for sign-off misses alone, since the
# changed-net routing does not yet end clean on run 12's database (the ECO
# stage's run record).
set routed_hold_target 5.0
set block [ord::get_db_block]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts $summary "routed: $slew_misses slew and $cap_misses capacitance limits missed"
set missed [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0
  || $slew_misses > 0 || $cap_misses > 0}]
if {!$missed && [sta::worst_slack -min] >= $routed_hold_target} {
  puts $summary "nothing to repair"
  finish
  close $summary
  exit
}

# Timing is first answered in place, by threshold swaps: a data cell on a
# failing setup path takes its SLVT flavour, and one on a hold path under
# the target the next slower flavour (SLVT to LVT, LVT to RVT). A path's
# pins begin at the clock source, so the clock cells on it are skipped by
# name (run 12 swapped 33 clock buffers here), and registers are never
# swapped. The flavours of a cell share its outline and pin shapes (checked
# for each swap), so the routing stands and no router runs; only the GDS
# changes. A round that costs the other check more than its margin is taken
# back whole. Whatever is still missed goes to the full repair below.
set vt_setup_target 2.0
set vt_hold_margin 1.0
set vt_setup_margin 2.0

source $project/flow/eco_swaps.tcl

if {$slew_misses > 0 && $cap_misses == 0} {
  set count [vt_slew_pass]
  set slew_misses [sta::max_slew_violation_count]
  puts $summary [slack_summary "slew threshold pass, $count drivers to SLVT, $slew_misses slew limits missed"]
}
if {$slew_misses == 0 && $cap_misses == 0} {
  set vt_swaps 0
  set setup_missed [expr {[sta::worst_slack -max] < 0}]
  for {set pass 1} {$setup_missed && $pass <= 5 && [sta::worst_slack -corner slow -max] < $vt_setup_target} {incr pass} {
    set count [vt_swap_pass setup $vt_setup_target $vt_hold_margin]
    if {$count == 0} break
    incr vt_swaps $count
    puts $summary [slack_summary "setup threshold pass $pass, $count cells to SLVT"]
  }
  for {set pass 1} {$pass <= 5 && [sta::worst_slack -min] < $routed_hold_target} {incr pass} {
    set count [vt_swap_pass hold $routed_hold_target $vt_setup_margin]
    if {$count == 0} break
    incr vt_swaps $count
    puts $summary [slack_summary "hold threshold pass $pass, $count cells one flavour slower"]
  }
  if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
    puts $summary "met by $vt_swaps threshold swaps in place; the routing is unchanged"
    finish
    close $summary
    exit
  }
}

# Cells as routed, to find what the repair adds or resizes
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Slew and capacitance first, then hold with a small margin, then setup
# without one. Extraction leaves little to guess, so the margins are those
# of the sign-off check. New nets have no parasitics until they are routed,
# so the result is measured again after extraction. repair_design cannot
# go last: on nets that timing repair has changed it stops with RSZ-0074
# (no tree from the global routes).
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin 3 -max_buffer_percent 5
repair_timing -setup -setup_margin 0 -repair_tns 100
release_clock_network

proc is_filler {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

# Only new and resized cells move, since every other cell is locked while
# they are legalised. Fillers and decaps go only where a new or resized
# cell stands, within a window around it, and the gaps left are filled
# again afterwards. Where the legaliser finds no room, the window grows.
set changed {}
set is_changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    dict set is_changed $name 1
  }
}
set fillers_by_row {}
foreach other [$block getInsts] {
  if {[is_filler $other]} {
    dict lappend fillers_by_row [[$other getBBox] yMin] $other
  }
}

# Long-wire buffers from repair_design can land over an SRAM or inside a
# bank logic fence, out of the legaliser's reach once the other cells are
# locked. Such a cell is first moved to the nearest side of the obstacle.
set obstacles {}
set halo [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc inside_obstacle {x y width height} {
  foreach box $::obstacles {
    lassign $box x1 y1 x2 y2
    if {$x + $width > $x1 && $x < $x2 && $y + $height > $y1 && $y < $y2} {
      return $box
    }
  }
  return {}
}

# From an obstacle, the cell steps out to the nearest clear side, in one
# of four directions, past every obstacle that it meets on the way, and on
# until its centre lies on a row.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set step_x [[[lindex [$block getRows] 0] getSite] getWidth]
set step_y [[[lindex [$block getRows] 0] getSite] getHeight]

proc on_row {x y} {
  foreach row $::rows {
    lassign $row x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { return 1 }
  }
  return 0
}

proc clear_position {x y width height direction} {
  set core [$::block getCoreArea]
  while {1} {
    if {$x < [$core xMin] || $x + $width > [$core xMax] || $y < [$core yMin]
        || $y + $height > [$core yMax]} {
      return {}
    }
    set box [inside_obstacle $x $y $width $height]
    if {[llength $box]} {
      lassign $box x1 y1 x2 y2
      switch $direction {
        west { set x [expr {$x1 - $width}] }
        east { set x $x2 }
        south { set y [expr {$y1 - $height}] }
        north { set y $y2 }
      }
    } elseif {![on_row [expr {$x + $width / 2}] [expr {$y + $height / 2}]]} {
      switch $direction {
        west { set x [expr {$x - $::step_x}] }
        east { set x [expr {$x + $::step_x}] }
        south { set y [expr {$y - $::step_y}] }
        north { set y [expr {$y + $::step_y}] }
      }
    } else {
      return [list $x $y]
    }
  }
}

# Each such cell keeps its other clear sides, nearest first, for when the
# legaliser finds no site near the first one.
set moved 0
set other_sides {}
foreach inst $changed {
  if {[$inst getGroup] ne "NULL"} continue
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {![llength [inside_obstacle $x $y $width $height]]
      && [on_row [expr {$x + $width / 2}] [expr {$y + $height / 2}]]} continue
  set sides {}
  foreach direction {west east south north} {
    set position [clear_position $x $y $width $height $direction]
    if {![llength $position]} continue
    lassign $position cx cy
    lappend sides [list [expr {abs($cx - $x) + abs($cy - $y)}] $cx $cy]
  }
  if {![llength $sides]} {
    puts "eco: [$inst getName] stands on an obstacle with no clear side"
    continue
  }
  set sides [lsort -integer -index 0 $sides]
  lassign [lindex $sides 0] distance cx cy
  $inst setLocation $cx $cy
  dict set other_sides [$inst getName] [lrange $sides 1 end]
  puts [format "eco: %s moved from (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
  incr moved
}
puts "eco: $moved new or resized cells moved off an SRAM or a fence"

proc clear_fillers_around {insts window_um rows} {
  global block fillers_by_row
  set dbu [$block getDbUnitsPerMicron]
  set window_x [expr {round($window_um * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set window_y [expr {$rows * $row_height}]
  set removed 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $window_x}]
    set x2 [expr {[$box xMax] + $window_x}]
    set y1 [expr {[$box yMin] - $window_y}]
    set y2 [expr {[$box yMax] + $window_y}]
    dict for {row members} $fillers_by_row {
      if {$row >= $y2 || $row + $row_height <= $y1} continue
      set kept {}
      foreach other $members {
        set obox [$other getBBox]
        if {[$obox xMax] <= $x1 || [$obox xMin] >= $x2} {
          lappend kept $other
        } else {
          odb::dbInst_destroy $other
          incr removed
        }
      }
      dict set fillers_by_row $row $kept
    }
  }
  return $removed
}

proc legalise {} {
  detailed_placement
}

# A cell that the legaliser cannot place goes to its next clear side, and
# once no such cell has a side left, the filler window grows. A buffer
# moved between the two bank rows found no site there with every other
# cell locked, and was placed from its next side.
set placed 0
set windows {3 1 8 2 20 4}
while {[llength $windows]} {
  lassign $windows window_um rows
  set removed [clear_fillers_around $changed $window_um $rows]
  puts "eco: $removed fillers and decaps removed within $window_um um and $rows rows\
    of [llength $changed] new or resized cells"
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $is_changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set placement_log ""
  set failed [catch {tee -variable placement_log legalise} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$failed} {
    set placed 1
    break
  }
  puts "eco: legalisation failed ($message)"
  set stepped 0
  foreach {match name} [regexp -all -inline {DPL-0035\]\s+(\S+)} $placement_log] {
    if {![dict exists $other_sides $name] || ![llength [dict get $other_sides $name]]} continue
    set sides [dict get $other_sides $name]
    lassign [lindex $sides 0] distance cx cy
    [$block findInst $name] setLocation $cx $cy
    dict set other_sides $name [lrange $sides 1 end]
    puts [format "eco: %s moved to its next clear side (%.2f, %.2f)" $name \
      [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
    incr stepped
  }
  if {!$stepped} {
    set windows [lrange $windows 2 end]
  }
}
if {!$placed} {
  error "eco: no legal place for the new and resized cells"
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set nets [$net getName] $net
    }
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
check_placement -verbose

# The open nets are routed in a session of their own on a cut-down copy of
# the die (flow/eco_route.tcl), and their wires come back as a DEF of nets.
set patch $results/5_3_eco_patch
write_db $patch.odb
set list [open $patch.nets w]
puts $list [join [dict keys $nets] "\n"]
close $list
set start [clock seconds]
set ::env(ECO_PATCH_ODB) $patch.odb
set ::env(ECO_NETS) $patch.nets
set ::env(ECO_ROUTES_DEF) $patch.def
set ::env(ECO_SIGNAL_LAYERS) $signal_layers
set ::env(ECO_CLOCK_LAYERS) $clock_layers
exec openroad -exit -no_init -threads [ord::thread_count] $project/flow/eco_route.tcl \
  >@ stdout 2>@ stderr
read_def -floorplan_initialize $patch.def
set seconds [expr {[clock seconds] - $start}]
check_placement
puts $summary [format "%d cells added or resized, %d nets routed again in a cut-down copy, %d s" \
  [llength $changed] [dict size $nets] $seconds]

finish

# Extraction comes after the database is written, since it drops the
# router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts $summary [slack_summary "after the ECO, extracted"]
puts $summary "after the ECO: [sta::max_slew_violation_count] slew and\
  [sta::max_capacitance_violation_count] capacitance limits missed, extracted"
close $summary

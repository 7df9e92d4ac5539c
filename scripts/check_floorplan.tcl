# Holds the placed design and the flow's settings to the floorplan and scan targets
# openroad -exit scripts/check_floorplan.tcl, with PROJECT_DIR, RESULTS,
# PLATFORM_DIR and MACRO_SET set as for the flow, and CHECK_ODB naming the
# database (the globally placed one by default)

source $::env(PROJECT_DIR)/flow/common.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_1_global_place.odb"}]
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set failed_keys {}
proc fail {message {key ""} {figure ""}} {
  lappend ::failures [list $key $message $figure]
  if {$key ne ""} { lappend ::failed_keys $key }
}

# Listed misses: an item that fails against the specification and is
# written down with its figure and reason in scripts/floorplan_misses.txt
# ("key figure% reason" on each line) is reported as a listed miss and does
# not fail the check while it stays at or under that figure. A listed item
# that grows past its figure, or no longer fails, fails the check.
set listed {}
set misses_file $::env(PROJECT_DIR)/scripts/floorplan_misses.txt
if {[file exists $misses_file]} {
  set handle [open $misses_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+([0-9]+(?:\.[0-9]+)?)%\s+(.+)$} $line -> key figure reason]} {
      error "check_floorplan: cannot parse '$line' in $misses_file"
    }
    dict set listed $key [list $figure $reason]
  }
  close $handle
}
proc um {value} { return [expr {$value / double($::dbu)}] }

# Outline: a rectangle 1.3 times as tall as it is wide
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height / $core_width}]
if {abs($aspect - 1.3) > 0.013} {
  fail [format "core is %.2f x %.2f um, aspect %.3f, not 1.3" $core_width $core_height $aspect]
}

# Utilization: the outline's own figure from synthesis, and the placed design
set start [odb::dbDoubleProperty_find $block start_utilization]
if {$start eq "NULL"} {
  fail "the floorplan recorded no starting utilization"
} elseif {abs([$start getValue] - 0.54) > 0.005} {
  set start_percent [expr {100 * [$start getValue]}]
  fail [format "the netlist fills the outline to %.2f%% at the start, not 54%%" $start_percent] start_utilization $start_percent
}
# Fill and decap cells of a routed database are left out of the
# utilization, which counts logic, clock and repair cells and the macros.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {$cell_area / ($core_width * $core_height)}]
if {$utilization > 0.70} {
  fail [format "placed utilization is %.1f%%, over 70%%" [expr {100 * $utilization}]]
}

# SRAM pins on M4 tracks: an SRAM's origin stands on a multiple of 0.048 um
foreach inst $macros {
  if {[lindex [$inst getOrigin] 1] % round(0.048 * $dbu)} {
    fail [format "[$inst getName] stands at y = %.3f um, off the M4 track grid" [um [lindex [$inst getOrigin] 1]]]
  }
}

# Macros: eight ways in two bank rows, pins facing their pair's channel,
# bank 1 above bank 0, the event log on the south edge
set ways {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeram_256x64"} {
    set numbers [regexp -all -inline {\d+} [$inst getName]]
    dict set ways [lindex $numbers end-1] [lindex $numbers end] $inst
  } elseif {$master eq "fakeram7_128x64"} {
    if {[$box yMin] - [$core yMin] > round(2.16 * $dbu)} {
      fail "event log [$inst getName] is not on the south edge of the core"
    }
  } else {
    fail "unexpected macro [$inst getName] ($master)"
  }
}
foreach bank {0 1} {
  foreach way {0 1 2 3} {
    if {![dict exists $ways $bank $way]} {
      fail "no SRAM for bank $bank way $way"
      continue
    }
    set inst [dict get $ways $bank $way]
    set want [expr {$way % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $want} {
      fail "bank $bank way $way is [$inst getOrient], not $want"
    }
  }
  foreach pair {0 1} {
    if {![dict exists $ways $bank [expr {2 * $pair + 1}]] || ![dict exists $ways $bank [expr {2 * $pair}]]} continue
    set west [[dict get $ways $bank [expr {2 * $pair}]] getBBox]
    set east [[dict get $ways $bank [expr {2 * $pair + 1}]] getBBox]
    set channel [um [expr {[$east xMin] - [$west xMax]}]]
    if {$channel < 8.0 || $channel > 11.0} {
      fail [format "bank %d pair %d channel is %.2f um, not 8 to 11" $bank $pair $channel]
    }
  }
}
if {[dict exists $ways 0 0] && [dict exists $ways 1 0]} {
  if {[[[dict get $ways 1 0] getBBox] yMin] < [[[dict get $ways 0 0] getBBox] yMax]} {
    fail "bank 1 is not above bank 0"
  }
}

# Keep-outs: no cell within the 2 um halo of an SRAM, soft blockages over
# the channels. Cells have legal places only after detailed placement, so
# the halo and the fences are judged on such a database alone.
set site [[lindex [$block getRows] 0] getSite]
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE FIRM LOCKED}} continue
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % [$site getWidth] || ($y - [$core yMin]) % [$site getHeight]} {
    set legal 0
    break
  }
}
set halo [expr {round(1.99 * $dbu)}]
set placed_cells {}
if {$legal} {
  set placed_cells [$block getInsts]
}
foreach inst $placed_cells {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      fail "[$inst getName] lies within the halo of [$macro getName]"
      break
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
if {$soft < 2} {
  fail "$soft soft blockages, the two pair channels need one each"
}

# Bank logic: one exclusive fence per bank and pair, its cells inside it
set fences 0
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} continue
  incr fences
  set box [lindex [$region getBoundaries] 0]
  set count 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr count
      set cell [$inst getBBox]
      if {$legal && ([$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax])} {
        fail "[$inst getName] lies outside its fence [$region getName]"
        break
      }
    }
  }
  if {$count == 0} {
    fail "fence [$region getName] holds no cells"
  }
}
if {$fences != 4} {
  fail "$fences bank logic fences, not 4"
}

# Pins by edge and layer
proc edge_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set sides {
  {d2h_* west M4} {bisnp_* west M4}
  {h2d_* north M5} {birsp_* north M5}
  {mgmt_* south M5} {core_clk south M5} {mgmt_clk south M5} {core_rst_n south M5} {mgmt_rst_n south M5}
  {test_mode east M4} {scan_en east M4} {scan_in* east M4} {scan_out* east M4}
}
set north_span {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName], not M9"
        }
      }
    }
    continue
  }
  if {![llength [$bterm getBPins]]} {
    fail "pin $name is not placed"
    continue
  }
  set rule ""
  foreach entry $sides {
    if {[string match [lindex $entry 0] $name]} { set rule $entry; break }
  }
  if {$rule eq ""} {
    fail "pin $name has no edge in the plan"
    continue
  }
  lassign $rule pattern side layer
  set edge [edge_of $bterm]
  set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$edge ne $side || $pin_layer ne $layer} {
    fail "pin $name is on the $edge edge on $pin_layer, not the $side edge on $layer"
  }
  if {$side eq "north"} {
    lappend north_span [[lindex [$bterm getBPins] 0] getBBox]
  }
}
if {[llength $north_span]} {
  set low [tcl::mathfunc::min {*}[lmap box $north_span {$box xMin}]]
  set high [tcl::mathfunc::max {*}[lmap box $north_span {$box xMax}]]
  if {($high - $low) < 0.9 * [$die dx]} {
    fail [format "egress pins span %.1f of %.1f um of the north edge" [um [expr {$high - $low}]] [um [$die dx]]]
  }
}

# Routing layers: signals on M2 to M7 in the flow, nothing routed above M7
if {$signal_layers ne "M2-M7" || $clock_layers ne "M4-M7"} {
  fail "the flow routes signals on $signal_layers and clocks on $clock_layers"
}
set top_routing [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set layer_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA \
  $odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op ni $layer_ops} continue
    set layer [$decoder getLayer]
    if {[$layer getRoutingLevel] > $top_routing} {
      fail "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

# Scan: eight chains from scan_in to scan_out through every scan flop once
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
set on_chain {}
for {set chain 0} {$chain < 8} {incr chain} {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set reached 0
  while {$net ne "NULL"} {
    if {$net eq $in_net} { set reached 1; break }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[dict exists $on_chain [$inst getName]]} {
        fail "[$inst getName] is on two chains"
        break
      }
      dict set on_chain [$inst getName] $chain
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV|DLL)} $master]} {
      set net [[$inst findITerm [expr {[string match DLL* $master] ? "D" : "A"}]] getNet]
    } else {
      break
    }
  }
  if {!$reached} {
    fail "scan_out\[$chain\] does not reach scan_in\[$chain\]"
  }
  puts "check_floorplan: chain $chain holds $length flops"
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    fail "scan flop [$inst getName] is on no chain"
    break
  }
}

puts [format "check_floorplan: core %.2f x %.2f um, start %.1f%%, placed %.1f%%, %d pins, %s" \
  $core_width $core_height [expr {$start eq "NULL" ? 0 : 100 * [$start getValue]}] [expr {100 * $utilization}] \
  [llength [$block getBTerms]] [expr {$legal ? "legal placement" : "global placement, halos and fences not judged"}]]
set counted {}
foreach failure $failures {
  lassign $failure key message figure
  if {$key ne "" && [dict exists $listed $key]} {
    lassign [dict get $listed $key] listed_figure reason
    if {$figure > $listed_figure} {
      lappend counted "$message, over the $listed_figure% listed for $key"
    } else {
      puts "check_floorplan: MISS (listed, $key, at most $listed_figure%): $message; $reason"
    }
  } else {
    lappend counted $message
  }
}
dict for {key entry} $listed {
  if {$key ni $failed_keys} {
    lappend counted "the listed miss $key no longer fails: remove its line from scripts/floorplan_misses.txt"
  }
}
if {[llength $counted]} {
  foreach failure [lrange $counted 0 49] {
    puts "check_floorplan: $failure"
  }
  error "check_floorplan: [llength $counted] failures in $odb"
}
puts "check_floorplan: $odb meets the floorplan and scan targets"

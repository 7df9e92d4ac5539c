# Floorplan: the frozen outline, SRAM rows, pins by edge, taps and power grid

source $::env(PROJECT_DIR)/flow/common.tcl
read_physical_views
read_verilog $results/1_synth.v
link_design foix_hce

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

# Core size
# The outline was fixed at RTL freeze from that RTL's synthesized area at
# 54% utilization, with every flop counted as a scan flop (SDFHx1), since
# the scan swap comes after the floorplan. The area is still added up, so
# the log shows how far later netlists stand from the frozen figure.
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_flop_area [expr {[$scan_flop getWidth] * [$scan_flop getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFF* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_flop_area}]
    incr flops
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width 150.12
set core_height 195.48
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: %d flops, cells %.0f um2 (scan flops), macros %.0f um2, core %.2f x %.2f um" \
  $flops $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
odb::dbDoubleProperty_create $block start_utilization $start_utilization

# Directory SRAMs
# Each bank is a row of four ways in two pairs. A pair's pin edges face a
# channel that holds its tag compares and read registers: way 0 and way 2 are
# mirrored (MY) so their pins face east, ways 1 and 3 keep R0 with pins west.
# The rows sit flush with the east edge of the core, bank 0 above the south
# band and bank 1 just above bank 0.
set channel 10.0
set halo 2.0
set south_band 29.16
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set numbers [regexp -all -inline {\d+} [$inst getName]]
    lappend ways [list [lindex $numbers end-1] [lindex $numbers end] $inst]
  }
}
if {[llength $ways] != 8} {
  error "floorplan: expected 8 directory SRAMs, found [llength $ways]"
}

# SRAMs stand on the site and row grid. Their M4 pins lie on multiples of
# 0.048 um from the macro's origin, and M4's tracks on 0.012 um plus
# multiples of 0.048 from the die's, so an SRAM also stands on a multiple
# of 0.048 um in y, or every pin sits half a track off. Both grids meet
# every 2.16 um.
set site_width 0.054
set row_height 0.27
set sram_width 16.72
set sram_height 42.0
set sram_y_grid 2.16

# From the east edge westward: way 3, its channel, way 2, way 1 back to
# back with it, the channel, way 0. Each is rounded down to a site.
set east [expr {$margin + $core_width}]
foreach way {3 2 1 0} {
  set x [expr {$east - $sram_width - ($way % 2 ? 0.0 : $channel)}]
  set x [expr {$margin + $site_width * floor(($x - $margin) / $site_width + 1e-6)}]
  dict set way_x $way $x
  set east $x
}

foreach entry [lsort -index 1 -integer [lsort -index 0 -integer $ways]] {
  lassign $entry bank way inst
  set x [dict get $way_x $way]
  set y [expr {$margin + $south_band + $bank * $sram_height}]
  set y [expr {$sram_y_grid * ceil($y / $sram_y_grid - 1e-6)}]
  dict set bank_y $bank $y
  set orient [expr {$way % 2 == 0 ? "MY" : "R0"}]
  puts "floorplan: bank $bank way $way [$inst getName] at ($x, $y) $orient"
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Event log SRAM in the south-west corner, pins facing east into the
# management logic
set log [lindex [get_cells -filter "ref_name == fakeram7_128x64"] 0]
if {$log eq ""} {
  error "floorplan: no event log SRAM"
}
set log_name [get_full_name $log]
set log_y [expr {$sram_y_grid * ceil($margin / $sram_y_grid - 1e-6)}]
place_macro -macro_name $log_name -location [list $margin $log_y] -orientation MY -exact
set log_top [expr {$log_y + 21.6}]

# rows around the SRAMs, taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Channels
# The part of each channel between the halos belongs to its pair's bank
# logic. A soft blockage keeps the placer's density low there, and after
# global placement each bank's share becomes a fence for that logic.
set bank_top [expr {[dict get $bank_y 1] + $sram_height}]
foreach pair {0 1} {
  set x1 [expr {[dict get $way_x [expr {2 * $pair}]] + $sram_width + $halo}]
  set x2 [expr {[dict get $way_x [expr {2 * $pair + 1}]] - $halo}]
  set y1 [dict get $bank_y 0]
  set blockage [odb::dbBlockage_create $block [um $x1] [um $y1] [um $x2] [um $bank_top]]
  $blockage setSoft
}

# Pins
# Link ingress on the west edge (M4), egress spread over the whole north
# edge (M5), management, clocks and resets on the south edge (M5), test on
# the east edge (M4) above the SRAM rows. Pins of each edge go in interface
# order at an even pitch on the layer's tracks.
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    foreach name [lsort -dictionary $names] {
      if {$name ni $found} { lappend found $name }
    }
  }
  return $found
}

proc spread_pins {ports edge layer low high} {
  global dbu die_width die_height
  set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double($dbu)}]
  set step [expr {($high - $low) / [llength $ports]}]
  if {$step < 2 * $pitch} {
    error "floorplan: [llength $ports] pins do not fit on the $edge edge"
  }
  set index 0
  foreach port $ports {
    set along [expr {$low + ($index + 0.5) * $step}]
    set along [expr {0.012 + $pitch * round(($along - 0.012) / $pitch)}]
    switch $edge {
      west  { place_pin -pin_name $port -layer $layer -location [list 0 $along] -pin_size {0.096 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $port -layer $layer -location [list $die_width $along] -pin_size {0.096 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $port -layer $layer -location [list $along $die_height] -pin_size {0.024 0.096} -force_to_die_boundary }
      south { place_pin -pin_name $port -layer $layer -location [list $along 0] -pin_size {0.024 0.096} -force_to_die_boundary }
    }
    incr index
  }
  puts [format "floorplan: %d pins on the %s edge, %.1f tracks of %s apart" [llength $ports] $edge [expr {$step / $pitch}] $layer]
}

set west [ports_matching {d2h_rsp_* d2h_data_valid d2h_data_ready d2h_data_uqid* d2h_data_bogus
  d2h_data_poison d2h_data_payload* d2h_req_* bisnp_*}]
set north [ports_matching {h2d_req_* h2d_rsp_* birsp_* h2d_data_valid h2d_data_ready h2d_data_cqid*
  h2d_data_goerr h2d_data_poison h2d_data_payload*}]
set management [ports_matching {mgmt_in_* mgmt_out_* mgmt_rst_n mgmt_clk}]
set core_clock [ports_matching {core_rst_n core_clk}]
set test [ports_matching {test_mode scan_en scan_in* scan_out*}]

spread_pins [lreverse $west] west M4 [expr {$log_top + $halo}] [expr {$die_height - $margin}]
spread_pins $north north M5 $margin [expr {$die_width - $margin}]
spread_pins $management south M5 [expr {$margin + 16.72 + $halo}] [expr {$die_width / 2 - 2}]
spread_pins $core_clock south M5 [expr {$die_width / 2 - 1}] [expr {$die_width / 2 + 1}]
spread_pins $test east M4 [expr {$bank_top + $halo}] [expr {$die_height - $margin}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: pins left unplaced: [lrange $unplaced 0 9]"
}

# power grid
source $project/flow/pdn.tcl

# tie cells next to their loads
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

report_design_area
write_db $results/2_floorplan.odb

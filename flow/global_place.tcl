# Global placement, timing driven, then scan stitching by location

source $::env(PROJECT_DIR)/flow/common.tcl
read_db $results/2_scan.odb
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffers from mapping go, as the placer's timing passes buffer afresh.
remove_buffers

# The placer's own buffering is dropped, so that the chains are stitched on
# the netlist as synthesized and repair comes after.
global_placement -timing_driven -routability_driven -density 0.62 \
  -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0

# Bank logic fences
# Each bank's share of a pair channel, between the halos, takes that pair's
# bank logic and nothing else: the read, hit and parity registers of the two
# ways, the compare and parity logic that feeds only them, and the tie cells
# of the two SRAMs' constant inputs. The registers
# are found by name (bank_ways bit b * 256 + w * 64 + i, bank_hit and
# bank_parity_bad bit b * 4 + w), the logic by tracing back from them. The
# fences are set after global placement, whose region support miscounts the
# SRAMs beside them and diverges, and detailed placement then honours them.
proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|ICG)} [$master getName]]}
}

proc private_cone {seeds} {
  set members {}
  foreach inst $seeds { dict set members $inst 1 }
  set frontier $seeds
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          if {[dict exists $members $source] || [sequential $source]} continue
          set private 1
          foreach output [$source getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {[llength [[$output getNet] getBTerms]]} { set private 0 }
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} { set private 0 }
            }
          }
          if {$private} {
            dict set members $source 1
            lappend next $source
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $members]
}

# A fence keeps to whole sites and rows inside the channel.
set block [ord::get_db_block]
set halo [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_x [[$block getCoreArea] xMin]
set core_y [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set numbers [regexp -all -inline {\d+} [$inst getName]]
    dict set way_boxes [lindex $numbers end-1] [lindex $numbers end] [$inst getBBox]
    dict set way_insts [lindex $numbers end-1] [lindex $numbers end] $inst
  }
}
foreach bank {0 1} {
  foreach pair {0 1} {
    set seeds {}
    foreach way [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      set low [expr {$bank * 256 + $way * 64}]
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^u_dir_pipe\.bank_ways\\?\[(\d+)\\?\]} $name -> bit] && $bit >= $low && $bit < $low + 64} {
          lappend seeds $inst
        } elseif {[regexp {^u_dir_pipe\.bank_(hit|parity_bad)\\?\[(\d+)\\?\]} $name -> kind bit] && $bit == $bank * 4 + $way} {
          lappend seeds $inst
        }
      }
    }
    if {![llength $seeds]} {
      error "global_place: no read registers found for bank $bank pair $pair"
    }
    set west [dict get $way_boxes $bank [expr {2 * $pair}]]
    set east [dict get $way_boxes $bank [expr {2 * $pair + 1}]]
    set members [private_cone [concat $seeds [dict get $way_insts $bank [expr {2 * $pair}]] \
      [dict get $way_insts $bank [expr {2 * $pair + 1}]]]]
    set members [lsearch -all -inline -not -exact $members [dict get $way_insts $bank [expr {2 * $pair}]]]
    set members [lsearch -all -inline -not -exact $members [dict get $way_insts $bank [expr {2 * $pair + 1}]]]
    set x1 [expr {[$west xMax] + $halo}]
    set x2 [expr {[$east xMin] - $halo}]
    set x1 [expr {$core_x + $site_width * (($x1 - $core_x + $site_width - 1) / $site_width)}]
    set x2 [expr {$core_x + $site_width * (($x2 - $core_x) / $site_width)}]
    set y1 [expr {$core_y + $row_height * (([$west yMin] - $core_y + $row_height - 1) / $row_height)}]
    set y2 [expr {$core_y + $row_height * (([$west yMax] - $core_y) / $row_height)}]
    set fence [odb::dbRegion_create $block bank${bank}_pair${pair}]
    $fence setRegionType EXCLUSIVE
    odb::dbBox_create $fence $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $fence bank${bank}_pair${pair}]
    foreach inst $members {
      $group addInst $inst
    }
    puts "global_place: bank $bank pair $pair fence holds [llength $seeds] registers, [llength $members] cells"
  }
}

source $project/flow/scan_stitch.tcl
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $results/3_1_global_place.odb
write_verilog $results/3_1_global_place.v

# Clock tree, then setup and hold repair against the built tree

source $::env(PROJECT_DIR)/flow/common.tcl
read_db $results/3_place.odb
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock wire estimate (51 ohm/um) is far above M5's, where
# the tree is routed, and the builder then overbuffers.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts macro clock pins on a tree of their own, which
# arrives well before the flops that launch the SRAM inputs. The pins are
# taken off before the tree is built and hung on a leaf of the register
# tree afterwards, so each SRAM is clocked with the flops around it.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  lappend srams [list $inst [$net getName]]
  $clock_pin disconnect
}
puts "cts: [llength $srams] SRAM clock pins taken off the tree"

source $project/flow/port_registers.tcl
source $project/flow/clock_split.tcl
clock_gate_upsize

repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -balance_levels \
  -repair_clock_nets

# The builder puts some branch buffers in the SRAM channels, which are
# placement blockages, and legalisation moved them 26 to 29 um in run 17's
# placement: the ungated tree's first two levels went from the channel to
# the edges of the SRAM array, and the branch below them arrived 100 ps
# after the mean at SS (placement estimates). The tree is legalised here,
# so that the steps below measure it where it stays.
detailed_placement -max_displacement {500 300}

clock_span_report 30 10
clock_split_leaves 30 25
clock_span_report 30 10

# Each SRAM is hung, through a buffer of its own, on the net below its
# original clock net (reached through buffers only, so under the same clock
# gate) whose driver lies closest to the SRAM's clock pin. The buffer sits
# beside that driver and takes the wire to the SRAM, since an SRAM pin and
# its wire on a net that also feeds clock gates slowed those gates and put
# 200 ps of skew under them (run 9).
proc clock_nets_below {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      set ends 0
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
        } else {
          set ends 1
        }
      }
      if {$ends} { lappend found $current }
    }
    set frontier $next
  }
  return $found
}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach entry $srams {
  lassign $entry inst net_name
  set net [$block findNet $net_name]
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best $net
  set best_distance inf
  foreach candidate [clock_nets_below $net] {
    set driver [driver_of_net $candidate]
    if {$driver eq "NULL"} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  set driver [driver_of_net $best]
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  set buffered [odb::dbNet_create $block sram_clock_$index]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $buffered
  $clock_pin connect $buffered
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked from %s through %s, driver %.1f um away" [$inst getName] [$best getName] \
    [$buffer getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr index
}
global_connect

# The SDC is read again with the tree built, so that the clocks are
# propagated and the port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $project/constraints/foix_hce.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1

# Clock gates whose registers arrive early take buffers on their clock
# input (flow/clock_split.tcl, clock_gate_balance), and the SDC is read
# again so that the port budgets count from the new mean.
clock_gate_balance core_clk 20 6 BUFx4_ASAP7_75t_L
read_sdc $project/constraints/foix_hce.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1

# Port registers that arrive over 30 ps after the mean move to a buffer of
# their own on an earlier net of their subtree within 150 um, trying up
# to six nets (flow/clock_split.tcl, clock_port_retap), and the SDC is
# read again.
clock_port_retap core_clk 30 150 6 BUFx4_ASAP7_75t_L
read_sdc $project/constraints/foix_hce.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

detailed_placement -max_displacement {500 300}
estimate_parasitics -placement

# Setup first, then hold. The SRAM inputs need about 50 ps of hold at both
# corners. Repair stops each endpoint at its margin, so the margin here is
# above global route's (18 ps): at 15 ps, the 3,351 endpoints repaired here
# in run 15 (most of them scan-in pins) all came back to global route's
# hold repair, which did not end its first iteration in 50 minutes.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 72
repair_timing -hold -hold_margin 22 -max_buffer_percent 30 -max_utilization 72
detailed_placement -max_displacement {500 300}
check_placement -verbose
estimate_parasitics -placement

set summary [open $reports/4_cts_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s setup worst slack %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max]]
  puts $summary [format "%s hold worst slack %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $summary
puts [exec cat $reports/4_cts_summary.txt]
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/4_cts_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $reports/4_cts_hold_fast.rpt
report_design_area

write_db $results/4_cts.odb

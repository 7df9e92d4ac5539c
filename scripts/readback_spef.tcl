# Netlist, SPEF and func SDC of the hand-off read back by OpenSTA at one corner (VIEW_CORNER)
# sta -no_splash -exit scripts/readback_spef.tcl, with READBACK_SET and the
# variables of flow/views_corner.tcl set

set views $::env(READBACK_SET)
source $::env(PROJECT_DIR)/flow/views_corner.tcl

read_verilog $views/foix_hce.v
link_design foix_hce
read_sdc $views/foix_hce_func.sdc
read_spef $views/foix_hce_${corner}.spef

# Every driver with a load must be annotated, or the SPEF belongs to another
# netlist. Drivers of nothing (the clock tree's dummy loads, an unread input)
# have no wire to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "readback: no annotation report"
}
set loaded {}
foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} continue
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend loaded $name
  }
}
puts "readback: $unannotated drivers without parasitics, [llength $loaded] of them with a load"
if {[llength $loaded] > 0} {
  error "readback: drivers with loads but no parasitics: [lrange $loaded 0 9]"
}

report_checks -path_delay max -digits 1 -fields {slew cap}
report_checks -path_delay min -digits 1

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup >= 1e29 || $hold >= 1e29} {
  error "readback: nothing constrained"
}
puts [format "readback: %s, setup worst slack %.1f ps, total %.1f ps" $corner $setup [sta::total_negative_slack -max]]
puts [format "readback: %s, hold worst slack %.1f ps, total %.1f ps" $corner $hold [sta::total_negative_slack -min]]

# worst setup on the port paths, grouped as in the abstract's read-back
set worst [dict create]
set counts [dict create]
foreach {side ports} [list in [all_inputs] out [all_outputs]] {
  set option [expr {$side eq "in" ? "-from" : "-to"}]
  foreach path [find_timing_paths $option $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [expr {$side eq "in" ? [get_property $path startpoint] : [get_property $path endpoint]}]
    set port [get_full_name $pin]
    switch -glob $port {
      scan_* - core_rst_n - mgmt_rst_n { set group "resets and scan, bound" }
      mgmt_* { set group "management $side" }
      default { set group "link $side" }
    }
    set slack [get_property $path slack]
    dict incr counts $group
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $slack $port]
    }
  }
}
foreach group {"link in" "link out" "management in" "management out" "resets and scan, bound"} {
  if {![dict exists $worst $group]} {
    error "readback: no timed path for $group ports"
  }
  lassign [dict get $worst $group] slack port
  puts [format "readback: flat at %s, %s: %d endpoints, worst setup slack %.1f ps at %s" $process $group \
    [dict get $counts $group] $slack $port]
}

# Clock insertion delay and skew at one corner, and the spread of core_clk's port registers around its mean
# openroad -exit -no_init scripts/clock_skew.tcl, with SKEW_CORNER (SS, TT or FF),
# SKEW_ODB (build/flow/results/6_final.odb by default) and, for extracted
# parasitics, SKEW_SPEF

set window_ps 60.0
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set macro_set [expr {[info exists ::env(MACRO_SET)] ? $::env(MACRO_SET) : "build/flow/platform/macros.mk"}]
set odb [expr {[info exists ::env(SKEW_ODB)] ? $::env(SKEW_ODB) : "build/flow/results/6_final.odb"}]
set spef [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : ""}]
set corner [expr {[info exists ::env(SKEW_CORNER)] ? $::env(SKEW_CORNER) : ""}]

proc fail {message} {
  puts "clock_skew $::corner: FAIL, $message"
  exit 1
}

if {$corner ni {SS TT FF}} {
  fail "SKEW_CORNER is '$corner', not SS, TT or FF"
}
foreach file [concat $odb $macro_set $spef] {
  if {![file exists $file]} { fail "$file is missing" }
}

# Liberty of this corner only. The SRAMs have a typical view alone, which
# serves every corner.
set macro_libs {}
set macros_file [open $macro_set]
foreach line [split [read $macros_file] "\n"] {
  regexp {ADDITIONAL_LIBS = (.*)} $line -> macro_libs
}
close $macros_file
if {![llength $macro_libs]} { fail "$macro_set names no SRAM Liberty" }
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib [concat $libs $macro_libs] {
  if {[catch {read_liberty $lib} message]} { fail "cannot read $lib: $message" }
}
if {[catch {read_db $odb} message]} { fail "cannot read $odb: $message" }

# constraints with the tree built, then parasitics
set ::clock_tree_built 1
if {[catch {
  read_sdc constraints/foix_hce.sdc
  read_sdc constraints/func.sdc
} message]} { fail "the constraints cannot be read: $message" }
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} { fail "cannot read $spef: $message" }
  set parasitics "parasitics of $spef"
} else {
  # SKEW_CLOCK_WIRE=platform keeps the platform's clock wire estimate
  # (51 ohm/um, its correlation with extraction) instead of M5's layer
  # values, which the tree step builds with
  source $platform/setRC.tcl
  if {[info exists ::env(SKEW_CLOCK_WIRE)] && $::env(SKEW_CLOCK_WIRE) eq "platform"} {
    set parasitics "placement estimates, the platform's clock wire"
  } else {
    set_wire_rc -clock -layer M5
    set parasitics "placement estimates, clock wire of M5"
  }
  estimate_parasitics -placement
}

# The OCV derates come off: they are symmetric and belong to the timing
# checks, not to the balance of the tree.
unset_timing_derate
sta::find_timing

# {register seconds}: the late arrival of the rising edge at the clock pin
# of each of the clock's edge-triggered registers, by database instance name
proc arrivals {clock} {
  set found {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || [$path pin] eq "NULL"} {
      fail "no arrival of $clock at [get_full_name $pin]"
    }
    dict set found [[[sta::sta_to_db_pin $pin] getInst] getName] [$path arrival]
  }
  if {![dict size $found]} { fail "$clock reaches no register" }
  return $found
}

# A net that still clocks hundreds of registers means no tree was built,
# and its arrivals would be meaningless.
proc check_tree {clock} {
  set loads {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    dict incr loads [get_full_name [get_nets -of_objects $pin]]
  }
  dict for {net count} $loads {
    if {$count > 64} { fail "no clock tree: net $net of $clock clocks $count registers" }
  }
}

proc ps {seconds} { return [expr {$seconds * 1e12}] }

proc summary {clock times} {
  set values [dict values $times]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "clock_skew %s: %s insertion delay over %d registers: min %.1f ps, mean %.1f ps, max %.1f ps, skew %.1f ps" \
    $::corner $clock [llength $values] [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]]
  return $mean
}

check_tree core_clk
check_tree mgmt_clk
puts "clock_skew $corner: $odb, $corner Liberty, $parasitics, late arrival of the rising edge at each register clock pin, OCV derates removed"
set core_times [arrivals core_clk]
set core_mean [summary core_clk $core_times]
summary mgmt_clk [arrivals mgmt_clk]

# Port registers (flow/port_registers.tcl)
source flow/port_registers.tcl
lassign [port_registers_trace $core_times] port_registers inputs outputs
if {$inputs == 0 || $outputs == 0} { fail "no link ports found" }
if {![dict size $port_registers]} { fail "no register found on a link port path" }

# spread of the port registers around the mean of all core_clk registers
set worst_register ""
set worst 0.0
set early 0.0
set late 0.0
dict for {register side} $port_registers {
  set offset [expr {[dict get $core_times $register] - $core_mean}]
  set early [expr {min($early, $offset)}]
  set late [expr {max($late, $offset)}]
  if {$worst_register eq "" || abs($offset) > abs($worst)} {
    set worst_register $register
    set worst $offset
  }
}
set sides [dict create input 0 output 0 both 0]
foreach side [dict values $port_registers] { dict incr sides $side }
puts [format "clock_skew %s: %d core_clk port registers (%d from %d link inputs, %d to %d link outputs, %d both) lie %+.1f to %+.1f ps from the mean of %.1f ps" \
  $corner [dict size $port_registers] [dict get $sides input] $inputs [dict get $sides output] $outputs [dict get $sides both] \
  [ps $early] [ps $late] [ps $core_mean]]
puts [format "clock_skew %s: worst port register %s (%s port path), arrival %.1f ps, %+.1f ps from the mean" \
  $corner $worst_register [dict get $port_registers $worst_register] [ps [dict get $core_times $worst_register]] [ps $worst]]
puts [format "FIGURE port_register_spread_%s_ps %.1f" [string tolower $corner] [ps [expr {abs($worst)}]]]
if {[ps [expr {abs($worst)}]] > $window_ps} {
  fail [format "a port register lies %.1f ps from core_clk's mean arrival, beyond %.0f ps" [ps [expr {abs($worst)}]] $window_ps]
}
puts [format "clock_skew %s: PASS, every core_clk port register within %.0f ps of the mean arrival" $corner $window_ps]

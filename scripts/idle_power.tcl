# Standard-cell power of one activity window at the typical corner, for idle_power.sh
# openroad -exit -no_init scripts/idle_power.tcl, with POWER_ODB, POWER_SAIF,
# POWER_WINDOW (a name for the output) and optionally POWER_SPEF

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set macro_set [expr {[info exists ::env(MACRO_SET)] ? $::env(MACRO_SET) : "build/flow/platform/macros.mk"}]
set odb $::env(POWER_ODB)
set saif $::env(POWER_SAIF)
set window $::env(POWER_WINDOW)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]

proc fail {message} {
  puts "idle_power $::window: FAIL, $message"
  exit 1
}

foreach file [concat $odb $saif $macro_set $spef] {
  if {![file exists $file]} { fail "$file is missing" }
}

# typical Liberty; the SRAM views are typical anyway
set macro_libs {}
set macros_file [open $macro_set]
foreach line [split [read $macros_file] "\n"] {
  regexp {ADDITIONAL_LIBS = (.*)} $line -> macro_libs
}
close $macros_file
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz
  }
  lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach lib [concat $libs $macro_libs] {
  if {[catch {read_liberty $lib} message]} { fail "cannot read $lib: $message" }
}
if {[catch {read_db $odb} message]} { fail "cannot read $odb: $message" }

# Clocks are propagated once a tree is built. Before that, a clock net
# still drives hundreds of registers, and an ideal clock is nearer the
# truth than the slew of that net.
set loads {}
foreach pin [all_registers -clock_pins] {
  dict incr loads [get_full_name [get_nets -of_objects $pin]]
}
set ::clock_tree_built [expr {[tcl::mathfunc::max 0 {*}[dict values $loads]] <= 64}]
if {[catch {
  read_sdc constraints/foix_hce.sdc
  read_sdc constraints/func.sdc
} message]} { fail "the constraints cannot be read: $message" }
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} { fail "cannot read $spef: $message" }
  set parasitics "parasitics of $spef"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts [format "idle_power %s: %s, TT Liberty (typical corner), %s, %s clocks" $window $odb $parasitics \
  [expr {$::clock_tree_built ? "propagated" : "ideal"}]]

# activity of the window
if {[catch {read_saif -scope power_dump/bench/dut $saif} message]} { fail "cannot read $saif: $message" }
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set counts {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} { dict set counts $origin $count }
}
set pins [tcl::mathop::+ {*}[dict values $counts]]
if {![dict exists $counts saif] || $pins == 0} { fail "no pin took its activity from $saif" }
set coverage [expr {100.0 * [dict get $counts saif] / $pins}]
puts [format "idle_power %s: %d of %d pins annotated from the dump (%.2f%%)" $window [dict get $counts saif] $pins $coverage]

# Standard cells are every group but the macros and pads.
sta::redirect_string_begin
report_power -digits 4
set report [sta::redirect_string_end]
puts $report
set groups {}
foreach line [split $report "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} { fail "no $group row in the power report" }
  foreach number [dict get $groups $group] {
    if {![string is double -strict $number]} { fail "unreadable $group row in the power report" }
  }
}
set stdcell 0.0
set leakage 0.0
foreach group {Sequential Combinational Clock} {
  set stdcell [expr {$stdcell + [lindex [dict get $groups $group] 3]}]
  set leakage [expr {$leakage + [lindex [dict get $groups $group] 2]}]
}
puts [format "idle_power %s: standard cells %.4f mW (%.4f mW leakage), macros %.4f mW left out" $window \
  [expr {1e3 * $stdcell}] [expr {1e3 * $leakage}] [expr {1e3 * [lindex [dict get $groups Macro] 3]}]]
puts [format "FIGURE annotated_pins_pct %.2f" $coverage]
puts [format "FIGURE stdcell_power_mw %.6f" [expr {1e3 * $stdcell}]]

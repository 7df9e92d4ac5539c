# Landing checks on the globally placed design: constraints, macros and supplies

source $::env(PROJECT_DIR)/flow/common.tcl
read_db $results/3_1_global_place.odb
set failures {}

# Constraints: every name in the SDC must match something
utl::teeStringBegin
read_constraints
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {STA-\d+\].*(not found|no valid objects)} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# Endpoints that check_setup lists must still be timed by some exception
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
set listed {}
set section ""
foreach line [split $messages "\n"] {
  if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb section]} continue
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend listed $section $name
  }
}
if {[dict exists $listed "unconstrained endpoints"]} {
  foreach name [dict get $listed "unconstrained endpoints"] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    set timed 0
    foreach side {slack_max slack_min} {
      if {abs([get_property $pin $side]) < 1e20} { set timed 1 }
    }
    if {!$timed} {
      lappend failures "unconstrained endpoint: $name"
    }
  }
}
foreach section {"unclocked register/latch pins" "register/latch pins with multiple clocks" "combinational loops"} {
  if {[dict exists $listed $section]} {
    lappend failures "$section: [lrange [dict get $listed $section] 0 4]"
  }
}
if {[dict exists $listed "input ports missing set_input_delay"]} {
  foreach name [dict get $listed "input ports missing set_input_delay"] {
    if {![llength [find_timing_paths -from [get_ports $name] -path_delay max]]} {
      lappend failures "input $name has neither a delay nor a bound"
    }
  }
}

# Macros: fixed, inside the core, on the site grid, no overlap, an orientation
# that the LEF allows
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [lindex [[lindex [$block getRows] 0] getSite] 0]
set site_width [$site getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    lappend failures "macro $name is off the site grid"
  }
  set orient [$inst getOrient]
  set master [$inst getMaster]
  set allowed {R0}
  if {[$master getSymmetryY]} { lappend allowed MY }
  if {[$master getSymmetryX]} { lappend allowed MX }
  if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
  if {$orient ni $allowed} {
    lappend failures "macro $name has orientation $orient, the LEF allows $allowed"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Supplies: every supply pin on its net, and each net's grid whole. Cells
# are not on their rows before detailed placement, so the grid check looks
# at the grid alone.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid of $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "ci_checks: $failure"
  }
  error "ci_checks: [llength $failures] failures"
}
puts "ci_checks: constraints, macros and supplies are clean"

# Share of SLVT cells among the logic cells of a database, against the 32% target
# openroad -exit -no_init scripts/slvt_share.tcl, with SLVT_ODB naming the
# database (build/flow/results/6_final.odb by default)

set limit_pct 32.0
set odb [expr {[info exists ::env(SLVT_ODB)] ? $::env(SLVT_ODB) : "build/flow/results/6_final.odb"}]
if {![file exists $odb]} {
  puts "slvt_share: FAIL, $odb is missing"
  exit 1
}
if {[catch {read_db $odb} message]} {
  puts "slvt_share: FAIL, $odb cannot be read: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "slvt_share: FAIL, $odb holds no design"
  exit 1
}

# Fill, decap and tap cells carry no logic, and the SLVT flavour of fill
# and decap would count against the target, so they are left out by LEF
# class and by name.
set physical_classes {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical_names {FILLER* DECAP* TAPCELL*}

# instances by flavour
set counts [dict create L 0 R 0 SL 0 SRAM 0]
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set excluded [expr {[$master getType] in $physical_classes}]
  foreach pattern $physical_names {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown $name
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
puts "slvt_share: database $odb"
puts "slvt_share: counted every standard-cell instance but fill, decap and tap cells (clock, repair and tie cells included)"
puts [format "slvt_share: %d logic cells: %d LVT, %d RVT, %d SLVT, %d SRAM flavour" \
  $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts SRAM]]
puts [format "slvt_share: left out %d fill, decap and tap cells and %d macros" $physical $macros]

if {[llength $unknown]} {
  puts "slvt_share: FAIL, [llength $unknown] instances of masters without an ASAP7 flavour, such as [lindex [lsort -unique $unknown] 0]"
  exit 1
}
if {$total == 0} {
  puts "slvt_share: FAIL, no logic cells in $odb"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$share > $limit_pct} {
  puts [format "slvt_share: FAIL, %.2f%% of logic cells are SLVT, over %.0f%%" $share $limit_pct]
  exit 1
}
puts [format "slvt_share: PASS, %.2f%% of logic cells are SLVT, within %.0f%%" $share $limit_pct]

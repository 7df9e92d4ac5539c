# Pin order of the block, read from its database
# openroad -exit -no_init scripts/pin_order.tcl, with PIN_ODB and PIN_CSV set

read_db $::env(PIN_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set west [expr {[$die xMin] / $dbu}]
set east [expr {[$die xMax] / $dbu}]
set south [expr {[$die yMin] / $dbu}]
set north [expr {[$die yMax] / $dbu}]
set width [expr {$east - $west}]
set height [expr {$north - $south}]

# Each signal port is on the edge nearest its pin. The edges are walked
# clockwise from the south-west corner, and the distance along that walk
# orders the list.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "pin_order: $name has [llength $boxes] pin shapes instead of one"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

  set gaps [list west [expr {$x - $west}] north [expr {$north - $y}] \
    east [expr {$east - $x}] south [expr {$y - $south}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  switch $edge {
    west { set walk [expr {$y - $south}] }
    north { set walk [expr {$height + $x - $west}] }
    east { set walk [expr {$height + $width + $north - $y}] }
    south { set walk [expr {2 * $height + $width + $east - $x}] }
  }
  lappend rows [list $walk $name [string tolower [$bterm getIoType]] $edge $layer $x $y]
}

set csv [open $::env(PIN_CSV) w]
puts $csv "port,direction,edge,layer,x_um,y_um"
foreach row [lsort -real -index 0 $rows] {
  lassign $row walk name direction edge layer x y
  puts $csv [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $edge $layer $x $y]
}
close $csv
puts "pin_order: [llength $rows] ports in $::env(PIN_CSV)"

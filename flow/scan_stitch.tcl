# Scan chains stitched by location on the placed design, sourced after global
# placement; the chain order goes to scan_chains.txt

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8
set reset_ports {core_rst_n mgmt_rst_n}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]}
}

# Clock domain of a clock net: the input port reached through clock gates,
# buffers and inverters. An odd number of inversions makes its own domain.
set ::scan_clock_cache [dict create]
proc clock_source {net} {
  set key [$net getName]
  if {[dict exists $::scan_clock_cache $key]} { return [dict get $::scan_clock_cache $key] }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "scan_stitch: clock net $key has no driver"
  }
  if {[$driver getObjectType] == $::odb::dbBTermObj} {
    set source [$driver getName]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set source [clock_source [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && [llength [input_nets $inst]] == 1} {
      set source [clock_source [lindex [input_nets $inst] 0]]
      if {[string match INV* $master]} {
        set source [expr {[string index $source 0] eq "~" ? [string range $source 1 end] : "~$source"}]
      }
    } else {
      error "scan_stitch: clock net $key is driven by [$inst getName] ($master)"
    }
  }
  dict set ::scan_clock_cache $key $source
  return $source
}

proc clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  error "scan_stitch: no clock pin on [$inst getName]"
}

# Clock domains of the registers and macros that reach a net through logic
set ::scan_cone_cache [dict create]
proc cone_clocks {net} {
  set key [$net getName]
  if {[dict exists $::scan_cone_cache $key]} { return [dict get $::scan_cone_cache $key] }
  dict set ::scan_cone_cache $key {}
  set driver [driver_of $net]
  set clocks {}
  if {$driver ne "NULL" && [$driver getObjectType] == $::odb::dbITermObj} {
    set inst [$driver getInst]
    if {[is_sequential $inst]} {
      set clocks [list [clock_source [[clock_pin $inst] getNet]]]
    } else {
      foreach input [input_nets $inst] {
        set clocks [lsort -unique [concat $clocks [cone_clocks $input]]]
      }
    }
  }
  dict set ::scan_cone_cache $key $clocks
  return $clocks
}

# Input port that drives a net through buffers and inverters only
proc port_through_buffers {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    if {[$driver getObjectType] == $::odb::dbBTermObj} { return [$driver getName] }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return "" }
    set net [lindex [input_nets $inst] 0]
  }
}

# Position on a Hilbert curve over a 1024 x 1024 grid laid on the die. The
# curve starts and ends on the south edge, and any stretch of it is compact.
set die [$block getDieArea]
set ::scan_origin [list [$die xMin] [$die yMin]]
set ::scan_grid_step [expr {max([$die dx], [$die dy]) / 1024.0}]
proc hilbert_index {inst} {
  return [hilbert_point {*}[$inst getLocation]]
}

proc hilbert_point {x y} {
  lassign $::scan_origin x0 y0
  set x [expr {min(1023, int(($x - $x0) / $::scan_grid_step))}]
  set y [expr {min(1023, int(($y - $y0) / $::scan_grid_step))}]
  set index 0
  for {set s 512} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {1023 - $x}]
        set y [expr {1023 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Nearest clock gate above a clock net, or the clock port
proc clock_branch {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "scan_stitch: clock net [$net getName] has no driver"
  }
  if {[$driver getObjectType] == $::odb::dbBTermObj} {
    return [$driver getName]
  }
  set inst [$driver getInst]
  if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    return [clock_branch [lindex [input_nets $inst] 0]]
  }
  return [$inst getName]
}

# scan enable on every scan flop and clock gate
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|ICG)} $master]} continue
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    error "scan_stitch: SE of [$inst getName] is not on scan_en"
  }
}

# scan flops by clock domain
set flops {}
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DLL|DHL|SDFL)} $master]} {
    error "scan_stitch: [$inst getName] ($master) cannot be scanned"
  }
  if {![string match SDFH* $master]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is already stitched"
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  dict set clock_of $inst $clock
  dict lappend flops_by_clock $clock $inst
  lappend flops $inst
}

# Synchronizer first stages: flops whose data comes from another clock
# domain, or from a reset pin through buffers only. The test_mode bypass
# brings the reset pins into every flop's reset logic, so for a pin only a
# direct connection counts.
set first_stages {}
foreach inst $flops {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} continue
  set foreign [lsearch -all -inline -not -exact [cone_clocks $data] [dict get $clock_of $inst]]
  if {[llength $foreign] || [port_through_buffers $data] in $reset_ports} {
    lappend first_stages $inst
  }
}
puts "scan_stitch: [llength $flops] scan flops, [llength $first_stages] capture from another clock or a reset pin"

# Chains are shared out among the clock domains, one each at least, and
# every further chain goes to the domain whose chains are longest. Within a
# domain the lengths differ by one flop at most. No chain mixes clocks, so
# no lockup latch is needed and each scan port belongs to one clock.
set clocks [lmap pair [lsort -integer -decreasing -index 1 [lmap {clock insts} $flops_by_clock {
  list $clock [llength $insts]
}]] {lindex $pair 0}]
if {[llength $clocks] > $chain_count} {
  error "scan_stitch: [llength $clocks] clock domains for $chain_count chains"
}
foreach clock $clocks {
  dict set share $clock 1
}
for {set spare [expr {$chain_count - [llength $clocks]}]} {$spare > 0} {incr spare -1} {
  set longest [lindex [lsort -real -decreasing -index 1 [lmap clock $clocks {
    list $clock [expr {[llength [dict get $flops_by_clock $clock]] / double([dict get $share $clock])}]
  }]] 0 0]
  dict incr share $longest
}

# Chain order: flops under one clock gate stay together, so that after the
# clock tree most shift paths join flops on neighbouring leaves and need no
# hold buffers. Branches follow each other by the Hilbert index of their
# centre, and flops within a branch by their own.
proc by_location {insts} {
  set branches [dict create]
  foreach inst $insts {
    dict lappend branches [clock_branch [[clock_pin $inst] getNet]] $inst
  }
  set keyed {}
  dict for {branch members} $branches {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    set count [llength $members]
    lappend keyed [list [hilbert_point [expr {$x / $count}] [expr {$y / $count}]] $members]
  }
  set order {}
  foreach pair [lsort -integer -index 0 $keyed] {
    set members {}
    foreach inst [lindex $pair 1] {
      lappend members [list [hilbert_index $inst] $inst]
    }
    foreach member [lsort -integer -index 0 $members] {
      lappend order [lindex $member 1]
    }
  }
  puts "scan_stitch: [dict size $branches] clock branches"
  return $order
}

# Consecutive stretches of each domain's Hilbert order make its chains
set chain 0
foreach clock $clocks {
  set order [by_location [dict get $flops_by_clock $clock]]
  set count [dict get $share $clock]
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set length [expr {[llength $order] / $count + ($part < [llength $order] % $count)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # A synchronizer's first stage must feed only the next scan flop, never
    # the scan output, or the crossing check fails. Swap it with the
    # nearest earlier flop that is not one.
    set last [expr {$length - 1}]
    if {[lindex $members $last] in $first_stages} {
      set swap [expr {$last - 1}]
      while {$swap >= 0 && [lindex $members $swap] in $first_stages} {
        incr swap -1
      }
      if {$swap < 0} {
        error "scan_stitch: chain $chain holds first stages only"
      }
      set moved [lindex $members $last]
      lset members $last [lindex $members $swap]
      lset members $swap $moved
    }
    dict set chains $chain $members
    incr chain
  }
}

# stitching
set report [open $results/scan_chains.txt w]
puts $report "# chain position clock instance"
dict for {chain members} $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_inst NULL
  set position 0
  set wire 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    if {$previous_inst ne "NULL"} {
      lassign [$previous_inst getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous_inst $inst
    puts $report "$chain $position [dict get $clock_of $inst] [$inst getName]"
    incr position
  }

  # The scan output was tied low in RTL through a buffer. Keep the buffer,
  # drive it from the chain, and remove the tie once nothing else uses it.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $out_net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set tie [driver_of [$input getNet]]
    $input disconnect
  } else {
    set tie $driver
    if {$tie ne "NULL"} { $tie disconnect }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$previous_inst getLocation]
    $buffer setPlacementStatus PLACED
  }
  [$buffer findITerm A] connect $previous
  if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
    set tie_net [$tie getNet]
    if {$tie_net eq "NULL"} {
      odb::dbInst_destroy [$tie getInst]
    } elseif {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  }

  puts [format "scan_stitch: chain %d, %d flops on %s, %.1f um between flops" \
    $chain [llength $members] [dict get $clock_of $previous_inst] \
    [expr {$wire / double([$block getDbUnitsPerMicron])}]]
}
close $report

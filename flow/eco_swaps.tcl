# Threshold swaps of the ECO stage, which need no routing

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# twin of a combinational master in another flavour, if it has the same
# outline and pins
proc vt_twin {master flavour} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base vt]} { return {} }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $base] || [$master isSequential]} { return {} }
  if {$flavour eq "faster"} {
    set target SL
  } else {
    set target [dict get {SL L L R R {}} $vt]
  }
  if {$target eq {} || $target eq $vt} { return {} }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$target]
  if {$twin eq "NULL"} { return {} }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
      || [pin_shapes $twin] ne [pin_shapes $master]} {
    return {}
  }
  return $twin
}

# One round of swaps on the paths within the target: setup paths at the
# slow corner take faster twins, hold paths at either corner slower ones.
# The round is taken back if the other check falls below the smaller of its
# value before and its margin. Returns the number of cells swapped.
proc vt_swap_pass {check target margin} {
  global clock_cells
  if {$check eq "setup"} {
    set searches [list [list -path_delay max -corner slow]]
    set flavour faster
    set other -min
  } else {
    set searches [list [list -path_delay min -corner slow] [list -path_delay min -corner fast]]
    set flavour slower
    set other -max
  }

  # A search's paths are read before the next search, which frees them.
  set swapped {}
  foreach search $searches {
    foreach path_end [find_timing_paths {*}$search -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $target] {
      foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        if {[dict exists $swapped [$inst getName]] || [dict exists $clock_cells [$inst getName]]} continue
        set master [$inst getMaster]
        set twin [vt_twin $master $flavour]
        if {$twin eq {}} continue
        dict set swapped [$inst getName] [list $inst $master $twin]
      }
    }
  }

  set other_before [sta::worst_slack $other]
  dict for {name entry} $swapped {
    lassign $entry inst master twin
    $inst swapMaster $twin
  }
  set other_after [sta::worst_slack $other]
  if {[dict size $swapped] && $other_after < min($other_before, $margin)} {
    dict for {name entry} $swapped {
      lassign $entry inst master twin
      $inst swapMaster $master
    }
    puts [format "eco: %s swaps of %d cells taken back: the other check would fall to %.1f ps" \
      $check [dict size $swapped] $other_after]
    return 0
  }
  return [dict size $swapped]
}

# Slew misses answered in place: the driver of each net with a pin over
# its slew limit takes its SLVT twin, whose stronger drive shares the
# outline and pin shapes, so the routing stands. Drivers that are
# registers, clock cells or without a twin are left for the full repair.
# Returns the number of cells swapped.
proc vt_slew_pass {} {
  global clock_cells
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set swapped {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)/(\w+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} { error "vt_slew_pass: no instance $inst_name in the database" }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} continue
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [dict exists $swapped [$driver getName]]
        || [dict exists $clock_cells [$driver getName]]} continue
    set twin [vt_twin [$driver getMaster] faster]
    if {$twin eq {}} continue
    dict set swapped [$driver getName] 1
    puts "eco: slew at $inst_name/$pin_name, driver [$driver getName] from [[$driver getMaster] getName] to [$twin getName]"
    $driver swapMaster $twin
  }
  if {[sta::max_slew_violation_count] > 0 && ![dict size $swapped]} {
    puts "eco: no slew miss could be answered by a threshold swap"
  }
  return [dict size $swapped]
}

# Clock leaf nets that span the die
#
# The tree builder lays an H-tree over each gated clock's sinks. A clock
# gate whose registers are scattered gets leaf buffers that stand at the
# tree's branch points, or where legalisation pushed them beside an SRAM,
# and drive sinks up to 145 um away: run 9 read 145 ps of clock slew at TT
# on 114 register clock pins against the specification's 60 ps. Each such
# leaf net is split here by where its sinks lie. The sinks are grouped
# around seeds no more than split_radius apart; the original buffer takes
# the group with the most sinks and moves to its centre, and each other
# group gets a buffer of the same cell at its own centre, driven from the
# original buffer's input net. Every sink keeps the same number of buffers
# above it.
#
# Sourced by the clock tree stage after clock_tree_synthesis; detailed
# placement legalises the moved and new buffers afterwards. Any buffer
# that drives only registers, clock gates and dummy loads counts as a leaf
# buffer, whatever its name.

proc clock_split_sinks {net} {
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  return [list $driver $sinks]
}

proc clock_split_centre {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $iterms]
  return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

proc clock_split_span {driver_inst sinks} {
  lassign [$driver_inst getLocation] dx dy
  set worst 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > $worst} { set worst $distance }
  }
  return $worst
}

# 1 when a sink of a clock net is a buffer or inverter whose output net
# has a sink of its own, so that the net above it is a trunk net
proc clock_split_drives_load {inst} {
  if {![regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { return 1 }
    }
    if {[llength [$net getBTerms]]} { return 1 }
  }
  return 0
}

proc clock_split_leaves {split_limit_um split_radius_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($split_limit_um * $dbu)}]
  set radius [expr {round($split_radius_um * $dbu)}]
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [clock_split_sinks $net] driver sinks
    if {$driver eq "NULL" || [llength $sinks] < 2} continue
    set inst [$driver getInst]
    # Any buffer: the tree's own (clkbuf_*) and those that its wire repair
    # adds (run 16: wire23994, a BUFx16f, drove eleven S3 registers and,
    # 105 um away, u_dir_pipe.history_tag_match, at 101.8 ps of slew at TT).
    if {![regexp {^BUFx} [[$inst getMaster] getName]]} continue
    if {[clock_split_span $inst $sinks] <= $limit} continue
    # leaf nets only: a trunk net's sinks are the next level's buffers.
    # A dummy load (an inverter or a buffer whose output drives nothing)
    # does not make a net a trunk: in run 17 the split skipped a leaf net
    # 70 um long because one of its sinks was a BUFx8 dummy load, and its
    # 13 register clock pins read 99.1 ps of slew at TT.
    set leaf 1
    foreach iterm $sinks {
      if {[clock_split_drives_load [$iterm getInst]]} { set leaf 0 }
    }
    if {!$leaf} continue
    lappend candidates $net
  }
  set added 0
  set moved 0
  set index 0
  foreach net $candidates {
    lassign [clock_split_sinks $net] driver sinks
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    set parent [[$buffer findITerm A] getNet]
    # group the sinks: the seed is the sink farthest from the centre of
    # those left, and a group takes every sink left within the radius
    set left $sinks
    set groups {}
    while {[llength $left]} {
      lassign [clock_split_centre $left] cx cy
      set seed [lindex $left 0]
      set far -1
      foreach iterm $left {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance > $far} {
          set far $distance
          set seed $iterm
        }
      }
      lassign [[$seed getInst] getLocation] sx sy
      set group {}
      set rest {}
      foreach iterm $left {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $sx) + abs($y - $sy) <= $radius} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      lappend groups $group
      set left $rest
    }
    # the largest group stays on the original buffer
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
    set first 1
    foreach group $groups {
      lassign [clock_split_centre $group] cx cy
      if {$first} {
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        incr moved
        set first 0
        continue
      }
      while {[$block findInst clkbuf_split_$index] ne "NULL"} { incr index }
      set new [odb::dbInst_create $block $master clkbuf_split_$index]
      set new_net [odb::dbNet_create $block clknet_split_$index]
      $new_net setSigType CLOCK
      [$new findITerm A] connect $parent
      [$new findITerm Y] connect $new_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $new_net
      }
      $new setLocation $cx $cy
      $new setPlacementStatus PLACED
      incr added
      incr index
    }
  }
  puts "clock_split: [llength $candidates] leaf nets over $split_limit_um um from their buffer,\
    $moved buffers moved, $added buffers added"
  return [llength $candidates]
}

# Reports the clock nets whose farthest sink lies over limit_um from the
# driver, worst first.
proc clock_span_report {limit_um count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [clock_split_sinks $net] driver sinks
    if {$driver eq "NULL" || ![llength $sinks]} continue
    set span [expr {[clock_split_span [$driver getInst] $sinks] / double($dbu)}]
    if {$span > $limit_um} {
      lappend rows [list $span [$net getName] [[[$driver getInst] getMaster] getName] [llength $sinks]]
    }
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  puts "clock_span: [llength $rows] clock nets with a sink over $limit_um um from the driver"
  foreach row [lrange $rows 0 [expr {$count - 1}]] {
    puts [format "  %6.1f um  %s (%s, %d sinks)" {*}$row]
  }
  return [llength $rows]
}

# Clock gates
# Synthesis maps every clock gate to ICGx1, whose output then drives the
# first wire of its subtree, up to 90 um long, with 150 to 230 ps of slew
# at TT (run 10 after the tree). Each gate takes the x3 cell of the same
# threshold voltage before the tree is built, so the builder balances the
# branches with the stronger drive.
proc clock_gate_upsize {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^ICGx1_ASAP7_75t_(\w+)$} $name -> vt]} continue
    set master [$db findMaster ICGx3_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "clock_gate_upsize: no ICGx3_ASAP7_75t_$vt"
    }
    $inst swapMaster $master
    incr swapped
  }
  puts "clock_gate_upsize: $swapped clock gates from x1 to x3"
  return $swapped
}

# Clock gate balance
# The tree builder balances gated branches against free ones coarsely. In
# run 16 the egress clock gate's registers, among them the whole H2D data
# port, were clocked about 70 ps before core_clk's mean at SS, where the
# port registers may lie 5% of the period (62.5 ps) from it. Each clock
# gate whose registers' mean arrival lies more than early_ps before the
# mean of all the clock's registers takes one buffer a round on its clock
# input, placed at the gate, until it is within early_ps or the rounds run
# out. A gate below another gate that takes a buffer in the same round
# waits for the next round, since it moves with it. Gates that arrive late
# are reported and left alone: only delay can be added here.
# Needs the SDC with the tree built and parasitics estimated; detailed
# placement legalises the new buffers afterwards.

# {register seconds}: late rising arrival at each register of the clock
proc clock_register_arrivals {clock} {
  # the search is brought up to date after the netlist edits
  sta::find_timing
  set found {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || [$path pin] eq "NULL"} continue
    dict set found [[[sta::sta_to_db_pin $pin] getInst] getName] [$path arrival]
  }
  return $found
}

proc clock_is_gate {inst} { return [string match ICG* [[$inst getMaster] getName]] }
proc clock_is_repeater {inst} { return [regexp {^(BUF|INV)} [[$inst getMaster] getName]] }

# registers below a gate's output, through buffers, inverters and nested gates
proc clock_gate_registers {gate arrivals} {
  set found {}
  set frontier [list [[$gate findITerm GCLK] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[clock_is_gate $inst]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[clock_is_repeater $inst]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[dict exists $arrivals [$inst getName]]} {
          lappend found [$inst getName]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# the gate above a gate's clock input, through buffers and inverters, or NULL
proc clock_gate_parent {gate} {
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return NULL }
    if {[clock_is_gate $driver]} { return $driver }
    if {![clock_is_repeater $driver]} { return NULL }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

proc clock_gate_offsets {clock} {
  set block [ord::get_db_block]
  set arrivals [clock_register_arrivals $clock]
  if {![dict size $arrivals]} { error "clock_gate_balance: $clock reaches no register" }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set offsets {}
  foreach inst [$block getInsts] {
    if {![clock_is_gate $inst]} continue
    set registers [clock_gate_registers $inst $arrivals]
    if {![llength $registers]} continue
    set sum 0.0
    foreach register $registers { set sum [expr {$sum + [dict get $arrivals $register]}] }
    dict set offsets [$inst getName] [list [expr {($sum / [llength $registers] - $mean) * 1e12}] [llength $registers]]
  }
  return [list $mean $offsets]
}

proc clock_gate_balance {clock early_ps rounds buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set index 0
  lassign [clock_gate_offsets $clock] mean start
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [clock_gate_offsets $clock] mean offsets
    set early {}
    dict for {name entry} $offsets {
      if {[lindex $entry 0] < -$early_ps} { dict set early $name 1 }
    }
    if {![dict size $early]} break
    set buffered 0
    foreach name [dict keys $early] {
      set gate [$block findInst $name]
      # a gate whose parent moves this round waits
      set parent [clock_gate_parent $gate]
      set waits 0
      while {$parent ne "NULL"} {
        if {[dict exists $early [$parent getName]]} { set waits 1; break }
        set parent [clock_gate_parent $parent]
      }
      if {$waits} continue
      set clock_pin [$gate findITerm CLK]
      lassign [$gate getLocation] x y
      while {[$block findInst clkbuf_gate_$index] ne "NULL"} { incr index }
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name/CLK] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkbuf_gate_$index -net_name clknet_gate_$index
      set new_net [[$gate findITerm CLK] getNet]
      $new_net setSigType CLOCK
      incr added
      incr buffered
      incr index
    }
    estimate_parasitics -placement
    puts "clock_gate_balance: round $round, [dict size $early] gates over $early_ps ps early, $buffered buffered"
  }
  lassign [clock_gate_offsets $clock] mean final
  dict for {name entry} $final {
    lassign $entry offset count
    set before [lindex [dict get $start $name] 0]
    if {abs($before) > $early_ps || abs($offset) > $early_ps} {
      puts [format "clock_gate_balance: %s, %d registers, %+.1f ps from the mean before, %+.1f ps after" \
        $name $count $before $offset]
    }
  }
  puts "clock_gate_balance: $added buffers on clock gate inputs, $clock mean arrival [format %.1f [expr {$mean * 1e12}]] ps"
  return $added
}

# Late port registers
# The port budgets count from the mean arrival of core_clk at its
# registers, and the port registers must lie within 5% of the period
# (62.5 ps) of that mean at every corner. In run 17, eight port registers
# at the south-east corner arrived 90.4 ps after the mean at SS. The
# ungated registers' tree starts at the north edge, after the delay chain
# that matches it to the gated trees, and its first level drives the
# south half over about 100 um of wire and ten BUFx12 loads; the clock
# gate balance cannot help a late branch, since it only adds delay.
#
# Here the port registers that arrive more than late_ps after the mean are
# taken, a leaf net at a time, to a buffer of their own at their centre,
# driven from another net of the same subtree (below the same clock gate,
# or the same ungated root) that arrives early enough. The candidate nets
# are those whose driver lies within radius_um of the registers and whose
# driver's arrival plus the registers' present leaf stage falls before the
# mean; the latest of them is tried first, since the new wire only adds
# delay. Each try is timed on placement estimates and kept if the group
# then lies within late_ps of the mean on either side; otherwise it is
# undone and the next is tried, up to tries of them, and the best try is
# kept if it is nearer the mean than the group was. Needs the SDC with the
# tree built; detailed placement legalises the new buffers afterwards.

proc clock_pin_arrival {inst pin} {
  set sta_pin [sta::find_pin "[$inst getName]/$pin"]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} { return "" }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$sta_pin vertices] 0] rise max]
  if {$path eq "NULL" || [$path pin] eq "NULL"} { return "" }
  return [$path arrival]
}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# the net at the top of a subtree: walk up through buffers and inverters
# to a net driven by a clock gate or by the clock port
proc clock_subtree_root {net} {
  while 1 {
    set driver [clock_net_driver $net]
    if {$driver eq "NULL" || ![clock_is_repeater $driver]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
}

# every net below a subtree's root through buffers (inverters would turn
# the edge over and end the search)
proc clock_subtree_nets {root} {
  set found [list $root]
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend next [$output getNet]
          lappend found [$output getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# mean offset of the named registers from the clock's mean, in ps
proc clock_group_offset {clock names} {
  estimate_parasitics -placement
  set arrivals [clock_register_arrivals $clock]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set sum 0.0
  foreach name $names { set sum [expr {$sum + [dict get $arrivals $name]}] }
  return [expr {($sum / [llength $names] - $mean) * 1e12}]
}

proc clock_retap_move {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

proc clock_port_retap {clock late_ps radius_um tries buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set radius [expr {round($radius_um * $dbu)}]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} { error "clock_port_retap: no $buffer_cell" }
  estimate_parasitics -placement
  set arrivals [clock_register_arrivals $clock]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lassign [port_registers_trace $arrivals] ports inputs outputs
  if {![dict size $ports]} { error "clock_port_retap: no port register of $clock" }

  # late port registers, grouped by their leaf net
  set groups {}
  set latest 0.0
  dict for {name side} $ports {
    set offset [expr {([dict get $arrivals $name] - $mean) * 1e12}]
    set latest [expr {max($latest, $offset)}]
    if {$offset <= $late_ps} continue
    set clock_pin [[$block findInst $name] findITerm CLK]
    dict lappend groups [[$clock_pin getNet] getName] $clock_pin
  }
  puts [format "clock_port_retap: %d port registers of %s, latest %+.1f ps from the mean of %.1f ps, %d leaf nets with registers over %.0f ps late" \
    [dict size $ports] $clock $latest [expr {$mean * 1e12}] [dict size $groups] $late_ps]

  set index 0
  set moved 0
  dict for {net_name pins} $groups {
    set net [$block findNet $net_name]
    set leaf_driver [clock_net_driver $net]
    if {$leaf_driver eq "NULL"} continue
    set names {}
    foreach pin $pins { lappend names [[$pin getInst] getName] }
    # the leaf stage: from the leaf buffer's input to the registers
    set leaf_in [clock_pin_arrival $leaf_driver A]
    if {$leaf_in eq ""} continue
    set register_sum 0.0
    foreach name $names { set register_sum [expr {$register_sum + [dict get $arrivals $name]}] }
    set register_mean [expr {$register_sum / [llength $names]}]
    set leaf_stage [expr {$register_mean - $leaf_in}]
    set before [expr {($register_mean - $mean) * 1e12}]
    lassign [clock_split_centre $pins] cx cy
    # candidates, the latest first
    set candidates {}
    foreach candidate [clock_subtree_nets [clock_subtree_root $net]] {
      if {[$candidate getName] eq $net_name} continue
      set driver [clock_net_driver $candidate]
      if {$driver eq "NULL" || ![clock_is_repeater $driver]} continue
      lassign [$driver getLocation] x y
      if {abs($x - $cx) + abs($y - $cy) > $radius} continue
      set arrival [clock_pin_arrival $driver Y]
      if {$arrival eq ""} continue
      set predicted [expr {($arrival + $leaf_stage - $mean) * 1e12}]
      if {$predicted > 0} continue
      lappend candidates [list $predicted $candidate]
    }
    set candidates [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$tries - 1}]]
    if {![llength $candidates]} {
      puts [format "clock_port_retap: %s, %d port registers at %+.1f ps, no earlier net within %.0f um" \
        $net_name [llength $pins] $before $radius_um]
      continue
    }
    while {[$block findInst clkbuf_port_$index] ne "NULL"} { incr index }
    set buffer [odb::dbInst_create $block $master clkbuf_port_$index]
    set new_net [odb::dbNet_create $block clknet_port_$index]
    $new_net setSigType CLOCK
    [$buffer findITerm Y] connect $new_net
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    clock_retap_move $pins $new_net
    set best ""
    set best_offset $before
    foreach entry $candidates {
      lassign $entry predicted candidate
      [$buffer findITerm A] connect $candidate
      set offset [clock_group_offset $clock $names]
      puts [format "clock_port_retap: %s, %d port registers at %+.1f ps: on %s %+.1f ps (%+.1f ps before its wire)" \
        $net_name [llength $pins] $before [$candidate getName] $offset $predicted]
      [$buffer findITerm A] disconnect
      if {abs($offset) < abs($best_offset)} {
        set best $candidate
        set best_offset $offset
      }
      if {abs($offset) <= $late_ps} break
    }
    if {$best eq ""} {
      clock_retap_move $pins $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $new_net
      puts [format "clock_port_retap: %s left as it was" $net_name]
      continue
    }
    [$buffer findITerm A] connect $best
    puts [format "clock_port_retap: %s, %d port registers moved to %s on %s, %+.1f ps to %+.1f ps" \
      $net_name [llength $pins] [$buffer getName] [$best getName] $before $best_offset]
    incr index
    incr moved [llength $pins]
  }
  estimate_parasitics -placement
  set arrivals [clock_register_arrivals $clock]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set early 0.0
  set late 0.0
  dict for {name side} $ports {
    set offset [expr {([dict get $arrivals $name] - $mean) * 1e12}]
    set early [expr {min($early, $offset)}]
    set late [expr {max($late, $offset)}]
  }
  puts [format "clock_port_retap: %d port registers moved; port registers now %+.1f to %+.1f ps from the mean of %.1f ps" \
    $moved $early $late [expr {$mean * 1e12}]]
  return $moved
}

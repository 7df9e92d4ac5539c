# Port registers: the core_clk registers that a link input reaches, or that
# reach a link output, through combinational logic. The cones are traced
# in the netlist and stop at any register, latch, clock gate or macro.
# Shared by the clock tree stage (flow/clock_split.tcl) and the clock skew
# script (scripts/clock_skew.tcl).
#
# port_registers_trace registers: registers is a dict of the clock's
# register instance names; returns {ports inputs outputs} where ports is a
# dict of register name -> input, output or both, and inputs and outputs
# count the link ports found on each side.

proc port_registers_stops_cone {inst sequential} {
  set master [$inst getMaster]
  return [expr {[dict exists $sequential [$inst getName]] || [$master isBlock]
    || [string match ICG* [$master getName]]}]
}

proc port_registers_trace {registers} {
  set block [ord::get_db_block]
  set sequential {}
  foreach inst [all_registers -cells] { dict set sequential [[sta::sta_to_db_inst $inst] getName] 1 }
  set link {d2h_* bisnp_* h2d_* birsp_*}
  set ports {}

  set frontier {}
  foreach port [get_ports -filter "direction == input" $link] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net ne "NULL"} { lappend frontier $net }
  }
  set inputs [llength $frontier]
  set visited {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $visited $name]} continue
        if {[port_registers_stops_cone $inst $sequential]} {
          if {[dict exists $registers $name] && [[$iterm getMTerm] getName] ne "CLK"} {
            dict set ports $name input
          }
          continue
        }
        dict set visited $name 1
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set frontier $next
  }

  set frontier {}
  foreach port [get_ports -filter "direction == output" $link] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net ne "NULL"} { lappend frontier $net }
  }
  set outputs [llength $frontier]
  set visited {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $visited $name]} continue
        if {[port_registers_stops_cone $inst $sequential]} {
          if {[dict exists $registers $name]} {
            dict set ports $name [expr {[dict exists $ports $name] ? "both" : "output"}]
          }
          continue
        }
        dict set visited $name 1
        foreach input [$inst getITerms] {
          if {[$input getIoType] eq "INPUT" && [$input getSigType] eq "SIGNAL" && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [list $ports $inputs $outputs]
}

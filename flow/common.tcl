# Shared set-up for the team's OpenROAD stages: views, corners and constraints

set project $::env(PROJECT_DIR)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set reports $::env(REPORTS)
set vts {L R SL}

# macro views, from the run-time macro set
set macro_lefs {}
set macro_libs {}
set macro_set [open $::env(MACRO_SET)]
foreach line [split [read $macro_set] "\n"] {
  if {[regexp {ADDITIONAL_LEFS = (.*)} $line -> files]} { set macro_lefs $files }
  if {[regexp {ADDITIONAL_LIBS = (.*)} $line -> files]} { set macro_libs $files }
}
close $macro_set

# Liberty at the slow and fast corners. The SRAMs have a typical view only,
# so the same view serves both, with the SDC's derate.
define_corners slow fast
foreach {corner process date_seq} {slow SS 220123 fast FF 220123} {
  foreach vt $vts {
    foreach group {AO_%sVT_%s_nldm_211120 INVBUF_%sVT_%s_nldm_220122 OA_%sVT_%s_nldm_211120 SIMPLE_%sVT_%s_nldm_211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process].lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_$date_seq.lib
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

# physical views, for a session that starts from the netlist
proc read_physical_views {} {
  global platform vts macro_lefs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# constraints and parasitic estimates
proc read_constraints {} {
  global project platform
  read_sdc $project/constraints/foix_hce.sdc
  source $platform/setRC.tcl
}

# cells kept out of mapping and repair, as in the Makefile's DONT_USE_CELLS
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* OA211x2_ASAP7_75t_* AO221x1_ASAP7_75t_*}

# routing layers for signals and clocks
set signal_layers M2-M7
set clock_layers M4-M7

# Buffering a port's net can leave the port's name on the inner net, and a
# netlist written from the database then reads that net as the port bit.
# Each port's net takes the port's name again, and the inner net a new one.
proc name_port_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} continue
    set other [$block findNet $name]
    if {$other ne "NULL"} {
      $other rename "${name}_inner"
    }
    $net rename $name
    incr renamed
  }
  puts "name_port_nets: $renamed port nets renamed"
}

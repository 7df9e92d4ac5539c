# Liberty view of the routed block at one corner

set project $::env(PROJECT_DIR)
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

# Only this corner's Liberty is loaded. With several corners in one session,
# every view gets the slow corner's clock-to-output.
define_corners $corner
foreach vt {L R SL} {
  foreach group {AO_%sVT_%s_nldm_211120 INVBUF_%sVT_%s_nldm_220122 OA_%sVT_%s_nldm_211120 SIMPLE_%sVT_%s_nldm_211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process].lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}

# The SRAMs have a typical view only, which serves every corner.
set macro_set [open $::env(MACRO_SET)]
foreach line [split [read $macro_set] "\n"] {
  if {[regexp {ADDITIONAL_LIBS = (.*)} $line -> files]} {
    foreach lib $files {
      read_liberty $lib
    }
  }
}
close $macro_set

read_db $::env(VIEW_ODB)

# func mode as sign-off reads it, with the clock tree propagated
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $project/constraints/views.sdc

# extracted parasitics, or placement estimates without a SPEF
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
  report_parasitic_annotation
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

write_timing_model -library_name foix_hce_$corner -cell_name foix_hce $::env(VIEW_OUT)

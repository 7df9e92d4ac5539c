# Netlists of the routed block: logical, and physical with supplies

read_db $::env(VIEW_ODB)

# fillers, decaps and taps
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(VIEW_OUT).v
write_verilog -include_pwr_gnd $::env(VIEW_OUT)_physical.v

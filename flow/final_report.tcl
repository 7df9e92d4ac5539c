# Extraction and timing of the routed block at the slow and fast corners

source $::env(PROJECT_DIR)/flow/common.tcl
read_db $results/6_final.odb
set ::clock_tree_built 1
read_constraints

# ASAP7 has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}

set summary [open $reports/6_final_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s setup worst slack %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max]]
  puts $summary [format "%s hold worst slack %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $summary
puts [exec cat $reports/6_final_summary.txt]

report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/6_final_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/6_final_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_clock_skew -digits 1 > $reports/6_final_skew.rpt
report_design_area

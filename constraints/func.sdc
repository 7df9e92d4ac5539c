# func mode, read after foix_hce.sdc

# Test controls are tied off in functional use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

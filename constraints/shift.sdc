# shift mode, read after foix_hce.sdc

# The tester runs both clocks at 100 MHz while it shifts.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan holds the reset bypass and the shift path selected.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# foix_hce constraints (ps, fF), read alone by the flow and ahead of a mode file at sign-off

# core_clk: everything but the management packet logic
create_clock -name core_clk -period 1250 [get_ports core_clk]

# mgmt_clk: packet parser and formatter, asynchronous to core_clk
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The reset bypass serves only scan, so the flow times the functional reset
# path. The shift mode file sets test_mode to 1.
set_case_analysis 0 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs get 10% each way.
foreach sram {fakeram_256x64 fakeram7_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

source /opt/signoff/sdc.tcl

# link ingress, west edge, and the readies of the egress channels
set link_inputs [get_ports {d2h_*_valid d2h_req_opcode* d2h_req_cqid* d2h_req_nt d2h_req_addr*
  d2h_rsp_opcode* d2h_rsp_uqid* d2h_data_uqid* d2h_data_bogus d2h_data_poison d2h_data_payload*
  bisnp_valid bisnp_opcode* bisnp_bitag* bisnp_addr* h2d_*_ready birsp_ready}]

# link egress, north edge, and the readies of the ingress channels
set link_outputs [get_ports {h2d_*_valid h2d_req_opcode* h2d_req_uqid* h2d_req_addr*
  h2d_rsp_opcode* h2d_rsp_rspdata* h2d_rsp_rsppre* h2d_rsp_cqid* h2d_data_cqid* h2d_data_goerr
  h2d_data_poison h2d_data_payload* birsp_valid birsp_opcode* birsp_bitag* d2h_*_ready bisnp_ready}]

# management stream, south edge
set mgmt_inputs [get_ports {mgmt_in_valid mgmt_in_data* mgmt_in_last mgmt_out_ready}]
set mgmt_outputs [get_ports {mgmt_in_ready mgmt_out_valid mgmt_out_data* mgmt_out_last}]

if {![info exists ::SIGNOFF_MODE] || $::SIGNOFF_MODE ne "shift"} {
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max 500 $link_inputs
  set_input_delay {*}$outside -min 0 $link_inputs
  set_output_delay {*}$outside -max 560 $link_outputs
  set_output_delay {*}$outside -min 0 $link_outputs

  set outside [at_mean_arrival mgmt_clk]
  set_input_delay {*}$outside -max 1800 $mgmt_inputs
  set_input_delay {*}$outside -min 0 $mgmt_inputs
  set_output_delay {*}$outside -max 1800 $mgmt_outputs
  set_output_delay {*}$outside -min 0 $mgmt_outputs
} else {
  # While the tester shifts it holds the link and management ports, and the
  # specification gives them no budget, so they get a bound from or to the
  # pin instead.
  set held_inputs [concat $link_inputs $mgmt_inputs]
  set held_outputs [concat $link_outputs $mgmt_outputs]
  set_max_delay 1250 -ignore_clock_latency -from $held_inputs
  set_false_path -hold -from $held_inputs
  set_max_delay 1250 -ignore_clock_latency -to $held_outputs
  set_false_path -hold -to $held_outputs
}

# The scan ports have no budget in the specification. The tester drives and
# samples them at the shift rate, so each gets a bound from or to its pin.
set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 1250 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Resets are asynchronous at the pins and pass two synchronizing flops in
# their own domain, so they get a bound instead of a budget.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]

# Management crossing
# One register access at a time crosses, as a bundle held stable under a
# four-phase req/ack pair with alive flags, each flag and handshake through a
# two-flop synchronizer. No path between the clocks is timed against the
# other clock's edges. Each one instead gets at most one core_clk period of
# delay, so the bundle has settled before the synchronized request or
# acknowledge can sample it, and no hold check spans the asynchronous edges.

# req and alive into the core side's synchronizers
set to_core_sync [get_pins {u_config.u_req_sync.meta*/D u_config.u_alive_sync.meta*/D}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks mgmt_clk] -to $to_core_sync
set_false_path -hold -from [get_clocks mgmt_clk] -to $to_core_sync

# request bundle, taken by the core side after its synchronized req
set request_bundle [get_cells {cross_write* cross_addr* cross_wdata*}]
set_max_delay 1250 -ignore_clock_latency -from $request_bundle -to [get_clocks core_clk]
set_false_path -hold -from $request_bundle -to [get_clocks core_clk]

# ack and alive into the management side's synchronizers
set to_mgmt_sync [get_pins {u_mgmt.u_ack_sync.meta*/D u_mgmt.u_alive_sync.meta*/D}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to $to_mgmt_sync
set_false_path -hold -from [get_clocks core_clk] -to $to_mgmt_sync

# answer bundle, taken by the management side after its synchronized ack
set answer_bundle [get_cells {cross_rdata* cross_error*}]
set_max_delay 1250 -ignore_clock_latency -from $answer_bundle -to [get_clocks mgmt_clk]
set_false_path -hold -from $answer_bundle -to [get_clocks mgmt_clk]

# The flow leaves the scan enable free, so that repair sees the shift paths
# too. It reaches flops of both clocks, which the tester runs together at
# the shift rate, so it is bounded from the pin like a reset. Sign-off holds
# it by case analysis in every mode, where it has no paths to bound.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]

  # Without a fanout limit, repair strings a wide net's loads along a chain
  # of buffers (scan_en reached the far flops through 43), so the flow
  # asks for fanout trees.
  set_max_fanout 24 [current_design]
}

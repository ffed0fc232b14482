# Weser-TSC top functional constraints

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock, asynchronous to clk
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 100 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan off. The layout flow sets SCAN_FREE to leave both free, so that shift paths get hold repair there.
if {![info exists ::env(SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# Tile inputs from the deserializers
set tile_in [get_ports {tile*_tdata* tile*_tvalid tile*_tlast tile*_tuser}]
set_input_delay {*}$core -max 450 $tile_in
set_input_delay {*}$core -min 0 $tile_in
set_output_delay {*}$core -max 350 [get_ports tile*_tready]
set_output_delay {*}$core -min 0 [get_ports tile*_tready]

# Outputs to the serializer
set stream_out [get_ports {upper_tdata* upper_tkeep* upper_tvalid upper_tlast upper_tuser* lower_tdata* lower_tkeep* lower_tvalid lower_tlast lower_tuser*}]
set_output_delay {*}$core -max 350 $stream_out
set_output_delay {*}$core -min 0 $stream_out
set_input_delay {*}$core -max 450 [get_ports {upper_tready lower_tready}]
set_input_delay {*}$core -min 0 [get_ports {upper_tready lower_tready}]

# Register port
set port_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_side -max 2000 $port_in
set_input_delay {*}$register_side -min 0 $port_in
set_output_delay {*}$register_side -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_side -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan ports, with chain 8 on reg_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}]
set_input_delay {*}$core -max 450 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 350 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register_side -max 450 [get_ports {scan_in[8]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_side -max 350 [get_ports {scan_out[8]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[8]}]

# The resets are asynchronous and enter only their synchronizers, so they are bounded
# to one core period instead of timed against a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The request crosses into clk through a two-flop synchronizer and its words are held until
# the acknowledge returns, so each path is bounded to one core period.
set request_words [get_cells {u_register_port.request_*}]
set_max_delay 1000 -ignore_clock_latency -from $request_words -to [get_clocks clk]
set_false_path -hold -from $request_words -to [get_clocks clk]

# The acknowledge crosses back into reg_clk the same way, with the answer held behind it.
set answer_words [get_cells {u_register_bridge.acknowledge_level* u_register_bridge.response_data*}]
set_max_delay 1000 -ignore_clock_latency -from $answer_words -to [get_clocks reg_clk]
set_false_path -hold -from $answer_words -to [get_clocks reg_clk]

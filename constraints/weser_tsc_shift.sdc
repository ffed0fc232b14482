# Weser-TSC top scan shift constraints

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 100 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the top in shift: scan enabled, clock gates open, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival, 3 ns each way. Chain 8 and the register port belong to reg_clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]
set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_rst_n scan_in[8]}]
set register_out [get_ports {reg_ack reg_rdata* scan_out[8]}]
set core_in [delete_from_list [all_inputs] [concat [get_ports {clk reg_clk}] $register_in]]
set core_out [delete_from_list [all_outputs] $register_out]
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$register_side -max 3000 $register_in
set_input_delay {*}$register_side -min 0 $register_in
set_output_delay {*}$register_side -max 3000 $register_out
set_output_delay {*}$register_side -min 0 $register_out

# The resets are held inactive while the chains shift, and the synchronizers'
# bypass then takes them straight to the registers of either clock. They are
# bounded to the shift period less the ports' 3 ns budget, and their hold and
# removal, which no edge of theirs can break while they stand still, are not
# timed.
set_max_delay 7000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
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

# Seam tile functional constraints

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Macros have typical views only, so they take a 10% derate instead of 5%.
set macros [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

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
set outside [at_mean_arrival clk]
set input_budget 570
set output_budget 570

# Control and static inputs
set control [get_ports {rst_n tile_id* frame_bands* seam_open*}]
set_input_delay {*}$outside -max $input_budget $control
set_input_delay {*}$outside -min 0 $control

# Tile input
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$outside -max $input_budget $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max $output_budget [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Output lane
set lane [get_ports {out_data* out_valid out_gap out_last}]
set_output_delay {*}$outside -max $output_budget $lane
set_output_delay {*}$outside -min 0 $lane

# Row and column links
set link_in [get_ports {row_rx_data* row_rx_valid col_rx_data* col_rx_valid}]
set_input_delay {*}$outside -max $input_budget $link_in
set_input_delay {*}$outside -min 0 $link_in
set link_out [get_ports {row_tx_data* row_tx_valid col_tx_data* col_tx_valid}]
set_output_delay {*}$outside -max $output_budget $link_out
set_output_delay {*}$outside -min 0 $link_out

# Row sequencer
set sequencer_in [get_ports {seq_go seq_hold seq_commit seq_accept seq_drop}]
set_input_delay {*}$outside -max $input_budget $sequencer_in
set_input_delay {*}$outside -min 0 $sequencer_in
set sequencer_out [get_ports {seq_ready seq_sof}]
set_output_delay {*}$outside -max $output_budget $sequencer_out
set_output_delay {*}$outside -min 0 $sequencer_out

# Register bus
set bus_in [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max $input_budget $bus_in
set_input_delay {*}$outside -min 0 $bus_in
set bus_out [get_ports {cfg_rvalid cfg_rdata*}]
set_output_delay {*}$outside -max $output_budget $bus_out
set_output_delay {*}$outside -min 0 $bus_out

# Scan ports
set scan_in_ports [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max $input_budget $scan_in_ports
set_input_delay {*}$outside -min 0 $scan_in_ports
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

name,figure,value
seam_tile,bench_row_cycles,512
seam_tile,cell_area_um2,4247.47
seam_tile,core_area_um2,16738.5
seam_tile,die_area_um2,18548.8
seam_tile,excepted_endpoints,0
seam_tile,exceptions,4
seam_tile,hold_slack_ns,0.008223
seam_tile,period_ns,1
seam_tile,power_mw,72.5815
seam_tile,setup_slack_ns,0.061049
seam_tile,synth_cells,24284
seam_tile,timed_endpoints,23500
seam_tile,wire_length_um,197729
weser_tsc,bench_row_cycles,512
weser_tsc,cell_area_um2,4065.52
weser_tsc,core_area_um2,320998
weser_tsc,die_area_um2,323501
weser_tsc,excepted_endpoints,440
weser_tsc,exceptions,16
weser_tsc,hold_slack_ns,0.009979
weser_tsc,max_delays_ns,8
weser_tsc,period_ns,1
weser_tsc,power_mw,591.269
weser_tsc,setup_slack_ns,0.018227
weser_tsc,synth_cells,9835
weser_tsc,timed_endpoints,24171
weser_tsc,wire_length_um,574660

name,figure,value
seam_tile,bench_row_cycles,512
seam_tile,cell_area_um2,4470.58
seam_tile,core_area_um2,16980.6
seam_tile,die_area_um2,18792.5
seam_tile,excepted_endpoints,0
seam_tile,exceptions,4
seam_tile,hold_slack_ns,0.007193
seam_tile,period_ns,1
seam_tile,power_mw,72.8464
seam_tile,setup_slack_ns,0.060514
seam_tile,synth_cells,25025
seam_tile,timed_endpoints,24208
seam_tile,wire_length_um,215880
seam_tile_a1,bench_row_cycles,512
seam_tile_a1,cell_area_um2,4470.58
seam_tile_a1,core_area_um2,16980.6
seam_tile_a1,die_area_um2,18792.5
seam_tile_a1,excepted_endpoints,0
seam_tile_a1,exceptions,4
seam_tile_a1,hold_slack_ns,0.006896
seam_tile_a1,period_ns,1
seam_tile_a1,power_mw,72.8481
seam_tile_a1,setup_slack_ns,0.060514
seam_tile_a1,synth_cells,24869
seam_tile_a1,timed_endpoints,24216
seam_tile_a1,wire_length_um,216960
weser_tsc,bench_row_cycles,512
weser_tsc,cell_area_um2,3875.76
weser_tsc,core_area_um2,320998
weser_tsc,die_area_um2,323501
weser_tsc,excepted_endpoints,398
weser_tsc,exceptions,16
weser_tsc,hold_slack_ns,0.003111
weser_tsc,max_delays_ns,8
weser_tsc,period_ns,1
weser_tsc,power_mw,596.092
weser_tsc,setup_slack_ns,0.02777
weser_tsc,synth_cells,9914
weser_tsc,timed_endpoints,24651
weser_tsc,wire_length_um,576788
weser_tsc_a1,bench_row_cycles,512
weser_tsc_a1,cell_area_um2,3875.76
weser_tsc_a1,core_area_um2,320998
weser_tsc_a1,die_area_um2,323501
weser_tsc_a1,excepted_endpoints,398
weser_tsc_a1,exceptions,16
weser_tsc_a1,hold_slack_ns,0.003111
weser_tsc_a1,max_delays_ns,8
weser_tsc_a1,period_ns,1
weser_tsc_a1,power_mw,596.105
weser_tsc_a1,setup_slack_ns,0.02777
weser_tsc_a1,synth_cells,9914
weser_tsc_a1,timed_endpoints,24651
weser_tsc_a1,wire_length_um,576788

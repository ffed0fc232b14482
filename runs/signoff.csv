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

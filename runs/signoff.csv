name,figure,value
ttm_beam,bench_input_mhits_per_s,99.38
ttm_beam,bench_output_mrecords_per_s,24.99
ttm_beam,cell_area_um2,317772
ttm_beam,core_area_um2,1.72227e+06
ttm_beam,die_area_um2,1.73553e+06
ttm_beam,excepted_endpoints,0
ttm_beam,exceptions,5
ttm_beam,hold_slack_ns,0.085513
ttm_beam,period_ns,8.474
ttm_beam,power_mw,17.988
ttm_beam,setup_slack_ns,0.306617
ttm_beam,synth_cells,14529
ttm_beam,timed_endpoints,14664
ttm_beam,wire_length_um,1.0367e+06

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
ttm_top,bench_input_mhits_per_s,99.38
ttm_top,bench_output_mrecords_per_s,24.99
ttm_top,cell_area_um2,704105
ttm_top,core_area_um2,9.05107e+06
ttm_top,die_area_um2,1.4234e+07
ttm_top,excepted_endpoints,4930
ttm_top,exceptions,19
ttm_top,hold_slack_ns,0.058551
ttm_top,max_delays_ns,8
ttm_top,multicycles,-1
ttm_top,period_ns,8.474
ttm_top,power_mw,122.508
ttm_top,setup_slack_ns,0.071291
ttm_top,synth_cells,26343
ttm_top,timed_endpoints,29804
ttm_top,wire_length_um,3.92704e+06

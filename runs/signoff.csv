name,figure,value
ttm_beam,bench_input_mhits_per_s,99.38
ttm_beam,bench_output_mrecords_per_s,24.99
ttm_beam,cell_area_um2,319616
ttm_beam,core_area_um2,1.72227e+06
ttm_beam,die_area_um2,1.73553e+06
ttm_beam,excepted_endpoints,0
ttm_beam,exceptions,5
ttm_beam,hold_slack_ns,0.076509
ttm_beam,period_ns,8.474
ttm_beam,power_mw,18.0197
ttm_beam,setup_slack_ns,0.445242
ttm_beam,synth_cells,14679
ttm_beam,timed_endpoints,14664
ttm_beam,wire_length_um,1.06655e+06
ttm_beam-eco,bench_input_mhits_per_s,99.38
ttm_beam-eco,bench_output_mrecords_per_s,24.99
ttm_beam-eco,cell_area_um2,321826
ttm_beam-eco,core_area_um2,1.72227e+06
ttm_beam-eco,die_area_um2,1.73553e+06
ttm_beam-eco,excepted_endpoints,0
ttm_beam-eco,exceptions,5
ttm_beam-eco,hold_slack_ns,0.076821
ttm_beam-eco,period_ns,8.474
ttm_beam-eco,power_mw,18.0243
ttm_beam-eco,setup_slack_ns,0.445767
ttm_beam-eco,synth_cells,14949
ttm_beam-eco,timed_endpoints,14664
ttm_beam-eco,wire_length_um,1.07906e+06
ttm_beam-eco2,bench_input_mhits_per_s,99.38
ttm_beam-eco2,bench_output_mrecords_per_s,24.99
ttm_beam-eco2,cell_area_um2,321916
ttm_beam-eco2,core_area_um2,1.72227e+06
ttm_beam-eco2,die_area_um2,1.73553e+06
ttm_beam-eco2,excepted_endpoints,0
ttm_beam-eco2,exceptions,5
ttm_beam-eco2,hold_slack_ns,0.076825
ttm_beam-eco2,period_ns,8.474
ttm_beam-eco2,power_mw,18.0246
ttm_beam-eco2,setup_slack_ns,0.445773
ttm_beam-eco2,synth_cells,14922
ttm_beam-eco2,timed_endpoints,14664
ttm_beam-eco2,wire_length_um,1.07939e+06
ttm_beam-gated,bench_input_mhits_per_s,99.38
ttm_beam-gated,bench_output_mrecords_per_s,24.99
ttm_beam-gated,cell_area_um2,310999
ttm_beam-gated,core_area_um2,1.70033e+06
ttm_beam-gated,die_area_um2,1.71356e+06
ttm_beam-gated,excepted_endpoints,0
ttm_beam-gated,exceptions,5
ttm_beam-gated,hold_slack_ns,0.085451
ttm_beam-gated,period_ns,8.474
ttm_beam-gated,power_mw,8.05271
ttm_beam-gated,setup_slack_ns,0.452226
ttm_beam-gated,synth_cells,12932
ttm_beam-gated,timed_endpoints,14765
ttm_beam-gated,wire_length_um,1.03604e+06
ttm_top,bench_input_mhits_per_s,99.38
ttm_top,bench_output_mrecords_per_s,24.99
ttm_top,cell_area_um2,832786
ttm_top,core_area_um2,9.05107e+06
ttm_top,die_area_um2,1.4234e+07
ttm_top,excepted_endpoints,4928
ttm_top,exceptions,19
ttm_top,hold_slack_ns,0.064324
ttm_top,max_delays_ns,8
ttm_top,multicycles,-1
ttm_top,period_ns,8.474
ttm_top,power_mw,122.911
ttm_top,setup_slack_ns,0.030397
ttm_top,synth_cells,26642
ttm_top,timed_endpoints,29802
ttm_top,wire_length_um,4.19195e+06
ttm_top-eco,bench_input_mhits_per_s,99.38
ttm_top-eco,bench_output_mrecords_per_s,24.99
ttm_top-eco,cell_area_um2,832949
ttm_top-eco,core_area_um2,9.05107e+06
ttm_top-eco,die_area_um2,1.4234e+07
ttm_top-eco,excepted_endpoints,4928
ttm_top-eco,exceptions,19
ttm_top-eco,hold_slack_ns,0.064334
ttm_top-eco,max_delays_ns,8
ttm_top-eco,multicycles,-1
ttm_top-eco,period_ns,8.474
ttm_top-eco,power_mw,122.93
ttm_top-eco,setup_slack_ns,0.030082
ttm_top-eco,synth_cells,26631
ttm_top-eco,timed_endpoints,29802
ttm_top-eco,wire_length_um,4.19592e+06
ttm_top-eco2,bench_input_mhits_per_s,99.38
ttm_top-eco2,bench_output_mrecords_per_s,24.99
ttm_top-eco2,cell_area_um2,833062
ttm_top-eco2,core_area_um2,9.05107e+06
ttm_top-eco2,die_area_um2,1.4234e+07
ttm_top-eco2,excepted_endpoints,4928
ttm_top-eco2,exceptions,19
ttm_top-eco2,hold_slack_ns,0.064334
ttm_top-eco2,max_delays_ns,8
ttm_top-eco2,multicycles,-1
ttm_top-eco2,period_ns,8.474
ttm_top-eco2,power_mw,122.932
ttm_top-eco2,setup_slack_ns,0.030083
ttm_top-eco2,synth_cells,26568
ttm_top-eco2,timed_endpoints,29802
ttm_top-eco2,wire_length_um,4.19744e+06
ttm_top-gated,bench_input_mhits_per_s,99.38
ttm_top-gated,bench_output_mrecords_per_s,24.99
ttm_top-gated,cell_area_um2,792359
ttm_top-gated,core_area_um2,8.95414e+06
ttm_top-gated,die_area_um2,1.4115e+07
ttm_top-gated,excepted_endpoints,4926
ttm_top-gated,exceptions,19
ttm_top-gated,hold_slack_ns,0.071882
ttm_top-gated,max_delays_ns,8
ttm_top-gated,multicycles,-1
ttm_top-gated,period_ns,8.474
ttm_top-gated,power_mw,67.7924
ttm_top-gated,power_without_pads_mw,47.9024
ttm_top-gated,setup_slack_ns,0.054943
ttm_top-gated,synth_cells,20923
ttm_top-gated,timed_endpoints,29828
ttm_top-gated,wire_length_um,4.01911e+06

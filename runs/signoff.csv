name,figure,value
esu,bench_active_targets,40
esu,bench_beam_msps,900.1
esu,bench_cycles,12700
esu,cell_area_um2,3096.15
esu,core_area_um2,110115
esu,die_area_um2,111555
esu,excepted_endpoints,740
esu,exceptions,19
esu,hold_slack_ns,0.009421
esu,max_delays_ns,11.111
esu,period_ns,1.111
esu,power_mw,214.33
esu,setup_slack_ns,0.08088
esu,synth_cells,17955
esu,timed_endpoints,24395
esu,wire_length_um,195574
esu3,bench_active_targets,40
esu3,bench_beam_msps,900.1
esu3,bench_cycles,12700
esu3,bench_relock_samples,294
esu3,cell_area_um2,3098.42
esu3,core_area_um2,110115
esu3,die_area_um2,111555
esu3,excepted_endpoints,740
esu3,exceptions,19
esu3,hold_slack_ns,0.009408
esu3,max_delays_ns,11.111
esu3,period_ns,1.111
esu3,power_mw,168.313
esu3,setup_slack_ns,0.077864
esu3,synth_cells,17795
esu3,timed_endpoints,24395
esu3,wire_length_um,197522
esu4,bench_active_targets,40
esu4,bench_beam_msps,900.1
esu4,bench_cycles,12700
esu4,bench_relock_samples,294
esu4,cell_area_um2,3217.81
esu4,core_area_um2,110115
esu4,die_area_um2,111555
esu4,excepted_endpoints,744
esu4,exceptions,19
esu4,hold_slack_ns,0.008011
esu4,max_delays_ns,11.111
esu4,period_ns,1.111
esu4,power_mw,169.662
esu4,setup_slack_ns,0.093512
esu4,synth_cells,17783
esu4,timed_endpoints,24425
esu4,wire_length_um,205452
esu4_metal,bench_active_targets,40
esu4_metal,bench_beam_msps,900.1
esu4_metal,bench_cycles,12700
esu4_metal,bench_relock_samples,294
esu4_metal,cell_area_um2,3217.81
esu4_metal,core_area_um2,110115
esu4_metal,die_area_um2,111555
esu4_metal,excepted_endpoints,744
esu4_metal,exceptions,19
esu4_metal,hold_slack_ns,0.008011
esu4_metal,max_delays_ns,11.111
esu4_metal,period_ns,1.111
esu4_metal,power_mw,169.662
esu4_metal,setup_slack_ns,0.093523
esu4_metal,synth_cells,18088
esu4_metal,timed_endpoints,24435
esu4_metal,wire_length_um,205773
esu_1g,bench_active_targets,40
esu_1g,bench_beam_msps,1000
esu_1g,bench_cycles,12700
esu_1g,bench_relock_samples,294
esu_1g,cell_area_um2,3170.44
esu_1g,core_area_um2,110115
esu_1g,die_area_um2,111555
esu_1g,excepted_endpoints,744
esu_1g,exceptions,19
esu_1g,hold_slack_ns,0.008145
esu_1g,max_delays_ns,11
esu_1g,period_ns,1
esu_1g,power_mw,188.385
esu_1g,setup_slack_ns,0.027659
esu_1g,synth_cells,18364
esu_1g,timed_endpoints,24425
esu_1g,wire_length_um,201740
esu_1g_metal,bench_active_targets,40
esu_1g_metal,bench_beam_msps,1000
esu_1g_metal,bench_cycles,12700
esu_1g_metal,bench_relock_samples,294
esu_1g_metal,cell_area_um2,3170.44
esu_1g_metal,core_area_um2,110115
esu_1g_metal,die_area_um2,111555
esu_1g_metal,excepted_endpoints,744
esu_1g_metal,exceptions,19
esu_1g_metal,hold_slack_ns,0.008145
esu_1g_metal,max_delays_ns,11
esu_1g_metal,period_ns,1
esu_1g_metal,power_mw,188.386
esu_1g_metal,setup_slack_ns,0.027619
esu_1g_metal,synth_cells,18420
esu_1g_metal,timed_endpoints,24435
esu_1g_metal,wire_length_um,202106
esu_beam,bench_active_targets,40
esu_beam,bench_beam_msps,900.1
esu_beam,bench_cycles,12700
esu_beam,cell_area_um2,3808.68
esu_beam,core_area_um2,10154
esu_beam,die_area_um2,10620.4
esu_beam,excepted_endpoints,0
esu_beam,exceptions,1
esu_beam,hold_slack_ns,0.01144
esu_beam,period_ns,1.111
esu_beam,power_mw,25.7317
esu_beam,setup_slack_ns,0.06775
esu_beam,synth_cells,28052
esu_beam,timed_endpoints,20524
esu_beam,wire_length_um,149157
esu_beam2,bench_active_targets,40
esu_beam2,bench_beam_msps,900.1
esu_beam2,bench_cycles,12700
esu_beam2,bench_relock_samples,294
esu_beam2,cell_area_um2,3820.46
esu_beam2,core_area_um2,10154
esu_beam2,die_area_um2,10620.4
esu_beam2,excepted_endpoints,0
esu_beam2,exceptions,1
esu_beam2,hold_slack_ns,0.011469
esu_beam2,logic_power_mw,7.45846
esu_beam2,period_ns,1.111
esu_beam2,power_mw,19.9817
esu_beam2,setup_slack_ns,0.045858
esu_beam2,synth_cells,28134
esu_beam2,timed_endpoints,20536
esu_beam2,wire_length_um,148948
esu_beam3,bench_active_targets,40
esu_beam3,bench_beam_msps,900.1
esu_beam3,bench_cycles,12700
esu_beam3,bench_relock_samples,294
esu_beam3,cell_area_um2,3867.75
esu_beam3,core_area_um2,10154
esu_beam3,die_area_um2,10620.4
esu_beam3,excepted_endpoints,0
esu_beam3,exceptions,1
esu_beam3,hold_slack_ns,0.009608
esu_beam3,logic_power_mw,7.569
esu_beam3,period_ns,1.111
esu_beam3,power_mw,20.0923
esu_beam3,setup_slack_ns,0.084351
esu_beam3,synth_cells,28134
esu_beam3,timed_endpoints,20536
esu_beam3,wire_length_um,149415
esu_beam_1g,bench_active_targets,40
esu_beam_1g,bench_beam_msps,1000
esu_beam_1g,bench_cycles,12700
esu_beam_1g,bench_relock_samples,294
esu_beam_1g,cell_area_um2,3922.49
esu_beam_1g,core_area_um2,10154
esu_beam_1g,die_area_um2,10620.4
esu_beam_1g,excepted_endpoints,0
esu_beam_1g,exceptions,1
esu_beam_1g,hold_slack_ns,0.007309
esu_beam_1g,logic_power_mw,8.48074
esu_beam_1g,period_ns,1
esu_beam_1g,power_mw,22.3521
esu_beam_1g,setup_slack_ns,0.061799
esu_beam_1g,synth_cells,28935
esu_beam_1g,timed_endpoints,20536
esu_beam_1g,wire_length_um,153587
esu_eco,bench_active_targets,40
esu_eco,bench_beam_msps,900.1
esu_eco,bench_cycles,12700
esu_eco,bench_relock_samples,294
esu_eco,cell_area_um2,3096.7
esu_eco,core_area_um2,110115
esu_eco,die_area_um2,111555
esu_eco,excepted_endpoints,740
esu_eco,exceptions,19
esu_eco,hold_slack_ns,0.009421
esu_eco,max_delays_ns,11.111
esu_eco,period_ns,1.111
esu_eco,power_mw,214.331
esu_eco,setup_slack_ns,0.081313
esu_eco,synth_cells,18045
esu_eco,timed_endpoints,24395
esu_eco,wire_length_um,196023
esu_eco2,bench_active_targets,40
esu_eco2,bench_beam_msps,900.1
esu_eco2,bench_cycles,12700
esu_eco2,bench_relock_samples,294
esu_eco2,cell_area_um2,3098.42
esu_eco2,core_area_um2,110115
esu_eco2,die_area_um2,111555
esu_eco2,excepted_endpoints,740
esu_eco2,exceptions,19
esu_eco2,hold_slack_ns,0.009408
esu_eco2,max_delays_ns,11.111
esu_eco2,period_ns,1.111
esu_eco2,power_mw,214.332
esu_eco2,setup_slack_ns,0.077864
esu_eco2,synth_cells,17799
esu_eco2,timed_endpoints,24395
esu_eco2,wire_length_um,197522

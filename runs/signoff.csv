name,figure,value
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

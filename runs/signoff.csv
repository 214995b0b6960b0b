name,figure,value
readfield_oam,bench_beats_per_cycle,1
readfield_oam,bench_bist_cycles,2572
readfield_oam,bench_counter_read_cycles,1
readfield_oam,bench_latency_cycles,7
readfield_oam,cell_area_um2,12715.7
readfield_oam,core_area_um2,42620.9
readfield_oam,die_area_um2,43542.1
readfield_oam,excepted_endpoints,679
readfield_oam,exceptions,22
readfield_oam,hold_slack_ns,0.005742
readfield_oam,max_delays_ns,4.889
readfield_oam,period_ns,0.889
readfield_oam,power_mw,74.2881
readfield_oam,setup_slack_ns,0.058088
readfield_oam,synth_cells,61717
readfield_oam,timed_endpoints,135858
readfield_oam,wire_length_um,725155

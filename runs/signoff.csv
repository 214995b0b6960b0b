name,figure,value
readfield_oam,bench_beats_per_cycle,1
readfield_oam,bench_bist_cycles,2572
readfield_oam,bench_counter_read_cycles,1
readfield_oam,bench_latency_cycles,8
readfield_oam,cell_area_um2,12814.8
readfield_oam,core_area_um2,42620.9
readfield_oam,die_area_um2,43542.1
readfield_oam,excepted_endpoints,679
readfield_oam,exceptions,23
readfield_oam,hold_slack_ns,0.006002
readfield_oam,max_delays_ns,4.889
readfield_oam,period_ns,0.889
readfield_oam,power_mw,191.153
readfield_oam,setup_slack_ns,0.041431
readfield_oam,synth_cells,67155
readfield_oam,timed_endpoints,116919
readfield_oam,wire_length_um,740190

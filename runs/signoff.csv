name,figure,value
readfield_oam,bench_beats_per_cycle,1
readfield_oam,bench_bist_cycles,2572
readfield_oam,bench_counter_read_cycles,1
readfield_oam,bench_latency_cycles,8
readfield_oam,cell_area_um2,12688.3
readfield_oam,core_area_um2,42620.9
readfield_oam,die_area_um2,43542.1
readfield_oam,excepted_endpoints,679
readfield_oam,exceptions,23
readfield_oam,hold_slack_ns,0.007461
readfield_oam,max_delays_ns,4.889
readfield_oam,period_ns,0.889
readfield_oam,power_mw,190.125
readfield_oam,setup_slack_ns,0.058749
readfield_oam,synth_cells,66812
readfield_oam,timed_endpoints,117027
readfield_oam,wire_length_um,735310
readfield_oam-config_source,bench_beats_per_cycle,1
readfield_oam-config_source,bench_bist_cycles,2572
readfield_oam-config_source,bench_counter_read_cycles,1
readfield_oam-config_source,bench_latency_cycles,7
readfield_oam-config_source,cell_area_um2,12781.6
readfield_oam-config_source,core_area_um2,42620.9
readfield_oam-config_source,die_area_um2,43542.1
readfield_oam-config_source,excepted_endpoints,679
readfield_oam-config_source,exceptions,23
readfield_oam-config_source,hold_slack_ns,0.007233
readfield_oam-config_source,max_delays_ns,4.889
readfield_oam-config_source,period_ns,0.889
readfield_oam-config_source,power_mw,190.406
readfield_oam-config_source,setup_slack_ns,0.01787
readfield_oam-config_source,synth_cells,66934
readfield_oam-config_source,timed_endpoints,117369
readfield_oam-config_source,wire_length_um,750028

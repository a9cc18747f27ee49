name,figure,value
fowey,bench_virus_end_ns,370400
fowey,bench_virus_packets_per_s,1.3035e+07
fowey,bench_virus_start_ns,232400
fowey,bench_walk_cycles_per_packet,4
fowey,cell_area_um2,963171
fowey,core_area_um2,3.2319e+06
fowey,die_area_um2,6.3504e+06
fowey,excepted_endpoints,8801
fowey,exceptions,21
fowey,hold_slack_ns,0.068984
fowey,max_delays_ns,7.14
fowey,period_ns,7.14
fowey,power_mw,41.7202
fowey,setup_slack_ns,0.134602
fowey,synth_cells,33191
fowey,timed_endpoints,63859
fowey,wire_length_um,4.62824e+06

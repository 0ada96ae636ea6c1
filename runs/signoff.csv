name,figure,value
pcp,bench_cycles,6000
pcp,bench_deq_per_cycle,2
pcp,bench_enq_per_cycle,2
pcp,cell_area_um2,18762
pcp,core_area_um2,35517.2
pcp,die_area_um2,37164.1
pcp,excepted_endpoints,4
pcp,exceptions,8
pcp,hold_slack_ns,-0.003853
pcp,max_delays_ns,2.727
pcp,period_ns,0.909
pcp,power_mw,212.329
pcp,setup_slack_ns,-0.020361
pcp,synth_cells,94756
pcp,timed_endpoints,107314
pcp,wire_length_um,1.25771e+06

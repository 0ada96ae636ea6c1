name,figure,value
pcp,bench_cycles,6000
pcp,bench_deq_per_cycle,2
pcp,bench_enq_per_cycle,2
pcp,cell_area_um2,18448.4
pcp,core_area_um2,35517.2
pcp,die_area_um2,37164.1
pcp,excepted_endpoints,4
pcp,exceptions,8
pcp,hold_slack_ns,0.00395
pcp,max_delays_ns,2.727
pcp,period_ns,0.909
pcp,power_mw,211.517
pcp,setup_slack_ns,-0.000255
pcp,synth_cells,92777
pcp,timed_endpoints,105794
pcp,wire_length_um,1.23964e+06

name,figure,value
mle,bench_completion_rate_pct,100
mle,bench_cycles,4113
mle,bench_header_latency_cycles,8
mle,bench_header_rate_pct,100
mle,bench_virus_from_ns,2186.5
mle,bench_virus_to_ns,2596.3
mle,cell_area_um2,12785
mle,core_area_um2,34728.5
mle,die_area_um2,36455
mle,excepted_endpoints,338
mle,exceptions,14
mle,hold_slack_ns,0.005252
mle,max_delays_ns,1
mle,period_ns,1.067
mle,power_mw,146.706
mle,setup_slack_ns,0.022072
mle,synth_cells,74928
mle,timed_endpoints,66573
mle,wire_length_um,791001

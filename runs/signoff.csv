name,figure,value
mle,bench_completion_rate_pct,100
mle,bench_cycles,4113
mle,bench_exhaustion_header_rate_pct,130.3
mle,bench_header_latency_cycles,8
mle,bench_header_rate_pct,100
mle,bench_virus_from_ns,2186.5
mle,bench_virus_to_ns,2596.3
mle,cell_area_um2,12130.3
mle,core_area_um2,34728.5
mle,die_area_um2,36455
mle,excepted_endpoints,324
mle,exceptions,14
mle,hold_slack_ns,0.007813
mle,max_delays_ns,1.7
mle,period_ns,1.067
mle,power_mw,146.515
mle,setup_slack_ns,0.050769
mle,synth_cells,69864
mle,timed_endpoints,65761
mle,wire_length_um,777406

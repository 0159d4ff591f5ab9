name,figure,value
mle,bench_completion_rate_pct,100
mle,bench_cycles,4197
mle,bench_exhaustion_header_rate_pct,130.3
mle,bench_header_latency_cycles,8
mle,bench_header_rate_pct,100
mle,bench_virus_from_ns,2186.5
mle,bench_virus_to_ns,2596.3
mle,cell_area_um2,12363
mle,core_area_um2,34728.5
mle,die_area_um2,36455
mle,excepted_endpoints,324
mle,exceptions,14
mle,hold_slack_ns,0.011209
mle,max_delays_ns,1.7
mle,period_ns,1.067
mle,power_mw,84.6659
mle,setup_slack_ns,0.033906
mle,synth_cells,71054
mle,timed_endpoints,66121
mle,wire_length_um,803406
mle_eco1,bench_completion_rate_pct,100
mle_eco1,bench_cycles,4197
mle_eco1,bench_exhaustion_header_rate_pct,130.3
mle_eco1,bench_header_latency_cycles,8
mle_eco1,bench_header_rate_pct,100
mle_eco1,bench_virus_from_ns,2186.5
mle_eco1,bench_virus_to_ns,2596.3
mle_eco1,cell_area_um2,12162.1
mle_eco1,core_area_um2,34728.5
mle_eco1,die_area_um2,36455
mle_eco1,excepted_endpoints,324
mle_eco1,exceptions,14
mle_eco1,hold_slack_ns,0.008357
mle_eco1,max_delays_ns,1.7
mle_eco1,period_ns,1.067
mle_eco1,power_mw,146.575
mle_eco1,setup_slack_ns,0.050748
mle_eco1,synth_cells,70892
mle_eco1,timed_endpoints,65897
mle_eco1,wire_length_um,781340
mle_eco2,bench_completion_rate_pct,100
mle_eco2,bench_cycles,4197
mle_eco2,bench_exhaustion_header_rate_pct,130.3
mle_eco2,bench_header_latency_cycles,8
mle_eco2,bench_header_rate_pct,100
mle_eco2,bench_virus_from_ns,2186.5
mle_eco2,bench_virus_to_ns,2596.3
mle_eco2,cell_area_um2,12304.9
mle_eco2,core_area_um2,34728.5
mle_eco2,die_area_um2,36455
mle_eco2,excepted_endpoints,324
mle_eco2,exceptions,14
mle_eco2,hold_slack_ns,0.009768
mle_eco2,max_delays_ns,1.7
mle_eco2,period_ns,1.067
mle_eco2,power_mw,146.764
mle_eco2,setup_slack_ns,0.039355
mle_eco2,synth_cells,71037
mle_eco2,timed_endpoints,66081
mle_eco2,wire_length_um,800660

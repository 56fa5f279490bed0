name,figure,value
nador_l1d,bench_dirty_fill_cycles,4
nador_l1d,bench_fill_cycles,4
nador_l1d,bench_full_end_ns,6877
nador_l1d,bench_full_start_ns,4098
nador_l1d,bench_hit_latency_max,4
nador_l1d,bench_hit_latency_min,4
nador_l1d,bench_hit_rate_pct,100
nador_l1d,bench_idle_end_ns,8671
nador_l1d,bench_idle_start_ns,7004
nador_l1d,cell_area_um2,8687.11
nador_l1d,core_area_um2,42852.6
nador_l1d,die_area_um2,43902
nador_l1d,excepted_endpoints,0
nador_l1d,exceptions,2
nador_l1d,hit_latency_spread,0
nador_l1d,hold_slack_ns,0.012029
nador_l1d,period_ns,1.111
nador_l1d,power_mw,73.5045
nador_l1d,setup_slack_ns,0.058818
nador_l1d,synth_cells,47879
nador_l1d,timed_endpoints,59166
nador_l1d,wire_length_um,620718
nador_l1d_compact,bench_dirty_fill_cycles,4
nador_l1d_compact,bench_fill_cycles,4
nador_l1d_compact,bench_full_end_ns,6877
nador_l1d_compact,bench_full_start_ns,4098
nador_l1d_compact,bench_hit_latency_max,4
nador_l1d_compact,bench_hit_latency_min,4
nador_l1d_compact,bench_hit_rate_pct,100
nador_l1d_compact,bench_idle_end_ns,8671
nador_l1d_compact,bench_idle_start_ns,7004
nador_l1d_compact,cell_area_um2,8673.76
nador_l1d_compact,core_area_um2,34643
nador_l1d_compact,die_area_um2,35611.6
nador_l1d_compact,excepted_endpoints,0
nador_l1d_compact,exceptions,2
nador_l1d_compact,hit_latency_spread,0
nador_l1d_compact,hold_slack_ns,0.012329
nador_l1d_compact,period_ns,1.111
nador_l1d_compact,power_mw,72.8372
nador_l1d_compact,setup_slack_ns,0.055579
nador_l1d_compact,synth_cells,48831
nador_l1d_compact,timed_endpoints,59246
nador_l1d_compact,wire_length_um,595765
nador_l1d_eco1,bench_dirty_fill_cycles,4
nador_l1d_eco1,bench_fill_cycles,4
nador_l1d_eco1,bench_full_end_ns,6877
nador_l1d_eco1,bench_full_start_ns,4098
nador_l1d_eco1,bench_hit_latency_max,4
nador_l1d_eco1,bench_hit_latency_min,4
nador_l1d_eco1,bench_hit_rate_pct,100
nador_l1d_eco1,bench_idle_end_ns,8671
nador_l1d_eco1,bench_idle_start_ns,7004
nador_l1d_eco1,cell_area_um2,8722.62
nador_l1d_eco1,core_area_um2,42852.6
nador_l1d_eco1,die_area_um2,43902
nador_l1d_eco1,excepted_endpoints,0
nador_l1d_eco1,exceptions,2
nador_l1d_eco1,hit_latency_spread,0
nador_l1d_eco1,hold_slack_ns,0.010969
nador_l1d_eco1,period_ns,1.111
nador_l1d_eco1,power_mw,73.1145
nador_l1d_eco1,setup_slack_ns,0.053722
nador_l1d_eco1,synth_cells,47879
nador_l1d_eco1,timed_endpoints,59166
nador_l1d_eco1,wire_length_um,622057

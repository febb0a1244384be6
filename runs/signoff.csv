name,figure,value
render_engine,bench_composited_pct,59.9
render_engine,bench_cycles,167385
render_engine,bench_latency_cycles,22
render_engine,bench_throughput_pct,99.84
render_engine,cell_area_um2,14787.8
render_engine,core_area_um2,29393.7
render_engine,die_area_um2,30934.8
render_engine,excepted_endpoints,4052
render_engine,exceptions,16
render_engine,hold_slack_ns,-0.006127
render_engine,max_delays_ns,1
render_engine,period_ns,1
render_engine,power_mw,103.672
render_engine,setup_slack_ns,-3.20718
render_engine,synth_cells,98224
render_engine,timed_endpoints,59219
render_engine,wire_length_um,519829

name,figure,value
render_engine,bench_composited_pct,51.41
render_engine,bench_cycles,382495
render_engine,bench_latency_cycles,23
render_engine,bench_throughput_pct,99.96
render_engine,cell_area_um2,8001.21
render_engine,core_area_um2,15881.8
render_engine,die_area_um2,17019.5
render_engine,excepted_endpoints,656
render_engine,exceptions,18
render_engine,hold_slack_ns,0.007006
render_engine,max_delays_ns,1.25
render_engine,period_ns,1
render_engine,power_mw,51.9716
render_engine,setup_slack_ns,0.020721
render_engine,synth_cells,52557
render_engine,timed_endpoints,34467
render_engine,wire_length_um,272821
render_engine_1100,bench_composited_pct,51.41
render_engine_1100,bench_cycles,383097
render_engine_1100,bench_latency_cycles,23
render_engine_1100,bench_throughput_pct,99.96
render_engine_1100,cell_area_um2,8061.6
render_engine_1100,core_area_um2,15881.8
render_engine_1100,die_area_um2,17019.5
render_engine_1100,excepted_endpoints,656
render_engine_1100,exceptions,18
render_engine_1100,hold_slack_ns,0.007017
render_engine_1100,max_delays_ns,1.25
render_engine_1100,period_ns,0.909
render_engine_1100,power_mw,56.2021
render_engine_1100,setup_slack_ns,0.03409
render_engine_1100,synth_cells,52557
render_engine_1100,timed_endpoints,34467
render_engine_1100,wire_length_um,274487
render_engine_1100_drain_irq,bench_composited_pct,51.41
render_engine_1100_drain_irq,bench_cycles,383097
render_engine_1100_drain_irq,bench_latency_cycles,23
render_engine_1100_drain_irq,bench_throughput_pct,99.96
render_engine_1100_drain_irq,cell_area_um2,8213.37
render_engine_1100_drain_irq,core_area_um2,15881.8
render_engine_1100_drain_irq,die_area_um2,17019.5
render_engine_1100_drain_irq,excepted_endpoints,460
render_engine_1100_drain_irq,exceptions,16
render_engine_1100_drain_irq,hold_slack_ns,0.007001
render_engine_1100_drain_irq,max_delays_ns,1
render_engine_1100_drain_irq,period_ns,0.909
render_engine_1100_drain_irq,power_mw,56.362
render_engine_1100_drain_irq,setup_slack_ns,0.035215
render_engine_1100_drain_irq,synth_cells,52551
render_engine_1100_drain_irq,timed_endpoints,34523
render_engine_1100_drain_irq,wire_length_um,270078
render_engine_drain_irq,bench_composited_pct,51.41
render_engine_drain_irq,bench_cycles,382495
render_engine_drain_irq,bench_latency_cycles,23
render_engine_drain_irq,bench_throughput_pct,99.96
render_engine_drain_irq,cell_area_um2,8138.35
render_engine_drain_irq,core_area_um2,15881.8
render_engine_drain_irq,die_area_um2,17019.5
render_engine_drain_irq,excepted_endpoints,460
render_engine_drain_irq,exceptions,16
render_engine_drain_irq,hold_slack_ns,0.007019
render_engine_drain_irq,max_delays_ns,1
render_engine_drain_irq,period_ns,1
render_engine_drain_irq,power_mw,51.9276
render_engine_drain_irq,setup_slack_ns,0.012171
render_engine_drain_irq,synth_cells,52551
render_engine_drain_irq,timed_endpoints,34523
render_engine_drain_irq,wire_length_um,269048

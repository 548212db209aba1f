name,figure,value
vertex_selector,bench_cycles_per_event,112
vertex_selector,bench_latency_cycles,152
vertex_selector,bench_latency_outside_cycles,172
vertex_selector,cell_area_um2,12106.5
vertex_selector,core_area_um2,30687.6
vertex_selector,die_area_um2,32585.8
vertex_selector,excepted_endpoints,1860
vertex_selector,exceptions,12
vertex_selector,hold_slack_ns,0.006605
vertex_selector,max_delays_ns,13.8885
vertex_selector,period_ns,0.8695
vertex_selector,power_mw,104.982
vertex_selector,setup_slack_ns,0.02318
vertex_selector,synth_cells,68344
vertex_selector,timed_endpoints,54192
vertex_selector,wire_length_um,611924
vertex_selector-eco1,bench_cycles_per_event,112
vertex_selector-eco1,bench_latency_cycles,152
vertex_selector-eco1,bench_latency_outside_cycles,172
vertex_selector-eco1,cell_area_um2,12205.2
vertex_selector-eco1,core_area_um2,30687.6
vertex_selector-eco1,die_area_um2,32585.8
vertex_selector-eco1,excepted_endpoints,1860
vertex_selector-eco1,exceptions,12
vertex_selector-eco1,hold_slack_ns,0.0062
vertex_selector-eco1,max_delays_ns,13.8885
vertex_selector-eco1,period_ns,0.8695
vertex_selector-eco1,power_mw,104.993
vertex_selector-eco1,setup_slack_ns,0.022697
vertex_selector-eco1,synth_cells,68724
vertex_selector-eco1,timed_endpoints,54430
vertex_selector-eco1,wire_length_um,618418
vertex_selector_s8,bench_cycles_per_event,112
vertex_selector_s8,bench_latency_cycles,180
vertex_selector_s8,bench_latency_outside_cycles,270
vertex_selector_s8,cell_area_um2,17017.3
vertex_selector_s8,core_area_um2,38442.2
vertex_selector_s8,die_area_um2,40589.3
vertex_selector_s8,excepted_endpoints,2772
vertex_selector_s8,exceptions,12
vertex_selector_s8,hold_slack_ns,0.004718
vertex_selector_s8,max_delays_ns,13.8885
vertex_selector_s8,period_ns,0.8695
vertex_selector_s8,power_mw,119.3
vertex_selector_s8,setup_slack_ns,0.019705
vertex_selector_s8,synth_cells,98604
vertex_selector_s8,timed_endpoints,70238
vertex_selector_s8,wire_length_um,878209
vertex_selector_s8-cg,bench_cycles_per_event,112
vertex_selector_s8-cg,bench_latency_cycles,180
vertex_selector_s8-cg,bench_latency_outside_cycles,270
vertex_selector_s8-cg,cell_area_um2,17040.1
vertex_selector_s8-cg,core_area_um2,38442.2
vertex_selector_s8-cg,die_area_um2,40589.3
vertex_selector_s8-cg,excepted_endpoints,2772
vertex_selector_s8-cg,exceptions,12
vertex_selector_s8-cg,hold_slack_ns,0.00031
vertex_selector_s8-cg,max_delays_ns,13.8885
vertex_selector_s8-cg,period_ns,0.8695
vertex_selector_s8-cg,power_mw,112.86
vertex_selector_s8-cg,setup_slack_ns,0.011839
vertex_selector_s8-cg,synth_cells,98765
vertex_selector_s8-cg,timed_endpoints,70398
vertex_selector_s8-cg,wire_length_um,853061
vertex_selector_s8-lp,bench_cycles_per_event,112
vertex_selector_s8-lp,bench_latency_cycles,180
vertex_selector_s8-lp,bench_latency_outside_cycles,270
vertex_selector_s8-lp,cell_area_um2,16769.7
vertex_selector_s8-lp,core_area_um2,38442.2
vertex_selector_s8-lp,die_area_um2,40589.3
vertex_selector_s8-lp,excepted_endpoints,2772
vertex_selector_s8-lp,exceptions,12
vertex_selector_s8-lp,hold_slack_ns,0.001422
vertex_selector_s8-lp,max_delays_ns,13.8885
vertex_selector_s8-lp,period_ns,0.8695
vertex_selector_s8-lp,power_mw,118.688
vertex_selector_s8-lp,setup_slack_ns,0.000597
vertex_selector_s8-lp,synth_cells,98604
vertex_selector_s8-lp,timed_endpoints,70238
vertex_selector_s8-lp,wire_length_um,864203
vertex_selector_s8_1250,bench_cycles_per_event,112
vertex_selector_s8_1250,bench_latency_cycles,180
vertex_selector_s8_1250,bench_latency_outside_cycles,270
vertex_selector_s8_1250,cell_area_um2,17457.1
vertex_selector_s8_1250,core_area_um2,38442.2
vertex_selector_s8_1250,die_area_um2,40589.3
vertex_selector_s8_1250,excepted_endpoints,2780
vertex_selector_s8_1250,exceptions,12
vertex_selector_s8_1250,hold_slack_ns,0.00134
vertex_selector_s8_1250,max_delays_ns,13.68
vertex_selector_s8_1250,period_ns,0.8
vertex_selector_s8_1250,power_mw,121.821
vertex_selector_s8_1250,setup_slack_ns,0.014793
vertex_selector_s8_1250,synth_cells,102419
vertex_selector_s8_1250,timed_endpoints,70422
vertex_selector_s8_1250,wire_length_um,884343

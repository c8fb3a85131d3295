name,figure,value
garwolin_bmt,bench_cycles,10102
garwolin_bmt,bench_stream_end_ns,4938.4
garwolin_bmt,bench_stream_start_ns,1661.6
garwolin_bmt,bench_subcarriers_per_cycle,1
garwolin_bmt,cell_area_um2,8989.49
garwolin_bmt,core_area_um2,24646.3
garwolin_bmt,die_area_um2,24646.3
garwolin_bmt,excepted_endpoints,2804
garwolin_bmt,exceptions,30
garwolin_bmt,hold_slack_ns,0.003719
garwolin_bmt,max_delays_ns,0.888888
garwolin_bmt,period_ns,0.8
garwolin_bmt,power_mw,24.59
garwolin_bmt,setup_slack_ns,0.041382
garwolin_bmt,synth_cells,48935
garwolin_bmt,timed_endpoints,46854
garwolin_bmt,wire_length_um,456623

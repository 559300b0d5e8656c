name,figure,value
tile,bench_lanes,16
tile,bench_products_per_cycle,128
tile,bench_steady_from_ns,6217.11
tile,bench_steady_to_ns,20179.3
tile,bench_step_cycles,5120
tile,cell_area_um2,8177.95
tile,core_area_um2,12399.1
tile,die_area_um2,12645.8
tile,excepted_endpoints,0
tile,exceptions,4
tile,hold_slack_ns,0.007141
tile,period_ns,0.909
tile,power_mw,20.3444
tile,setup_slack_ns,-0.0228
tile,synth_cells,52962
tile,timed_endpoints,27462
tile,wire_length_um,343743

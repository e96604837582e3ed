name,figure,value
peipus_se,bench_block_cycles,26421
peipus_se,bench_job_cycles,26827
peipus_se,bench_lanes,16
peipus_se,block_cycles_at_16_lanes,26421
peipus_se,cell_area_um2,10515
peipus_se,core_area_um2,30452.6
peipus_se,die_area_um2,31992
peipus_se,excepted_endpoints,0
peipus_se,exceptions,2
peipus_se,hold_slack_ns,0.013158
peipus_se,period_ns,0.893
peipus_se,power_mw,96.969
peipus_se,setup_slack_ns,0.050338
peipus_se,synth_cells,52700
peipus_se,timed_endpoints,56448
peipus_se,wire_length_um,416397

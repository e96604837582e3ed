name,figure,value
peipus_se,bench_block_cycles,26421
peipus_se,bench_job_cycles,26827
peipus_se,bench_lanes,16
peipus_se,block_cycles_at_16_lanes,26421
peipus_se,cell_area_um2,10924.6
peipus_se,core_area_um2,30452.6
peipus_se,die_area_um2,31992
peipus_se,excepted_endpoints,0
peipus_se,exceptions,2
peipus_se,hold_slack_ns,0.013995
peipus_se,period_ns,0.893
peipus_se,power_mw,98.2157
peipus_se,setup_slack_ns,0.040661
peipus_se,synth_cells,55723
peipus_se,timed_endpoints,59060
peipus_se,wire_length_um,427859
peipus_se_1250mhz,bench_block_cycles,26421
peipus_se_1250mhz,bench_job_cycles,26827
peipus_se_1250mhz,bench_lanes,16
peipus_se_1250mhz,block_cycles_at_16_lanes,26421
peipus_se_1250mhz,cell_area_um2,11073.4
peipus_se_1250mhz,core_area_um2,30452.6
peipus_se_1250mhz,die_area_um2,31992
peipus_se_1250mhz,excepted_endpoints,0
peipus_se_1250mhz,exceptions,2
peipus_se_1250mhz,hold_slack_ns,0.013033
peipus_se_1250mhz,period_ns,0.8
peipus_se_1250mhz,power_mw,108.861
peipus_se_1250mhz,setup_slack_ns,0.020992
peipus_se_1250mhz,synth_cells,57015
peipus_se_1250mhz,timed_endpoints,59064
peipus_se_1250mhz,wire_length_um,433675
peipus_se_bypass,bench_block_cycles,26421
peipus_se_bypass,bench_job_cycles,26827
peipus_se_bypass,bench_lanes,16
peipus_se_bypass,bench_plain_block_cycles,13601
peipus_se_bypass,block_cycles_at_16_lanes,26421
peipus_se_bypass,cell_area_um2,10935
peipus_se_bypass,core_area_um2,26543.1
peipus_se_bypass,die_area_um2,27982.9
peipus_se_bypass,die_aspect,1.30957
peipus_se_bypass,excepted_endpoints,0
peipus_se_bypass,exceptions,2
peipus_se_bypass,hold_slack_ns,0.014302
peipus_se_bypass,period_ns,0.893
peipus_se_bypass,plain_block_cycles_at_16_lanes,13601
peipus_se_bypass,power_mw,64.3597
peipus_se_bypass,setup_slack_ns,0.023645
peipus_se_bypass,synth_cells,56071
peipus_se_bypass,timed_endpoints,59102
peipus_se_bypass,wire_length_um,434922
peipus_se_compact,bench_block_cycles,26421
peipus_se_compact,bench_job_cycles,26827
peipus_se_compact,bench_lanes,16
peipus_se_compact,block_cycles_at_16_lanes,26421
peipus_se_compact,cell_area_um2,10931.6
peipus_se_compact,core_area_um2,26543.1
peipus_se_compact,die_area_um2,27982.9
peipus_se_compact,die_aspect,1.30957
peipus_se_compact,excepted_endpoints,0
peipus_se_compact,exceptions,2
peipus_se_compact,hold_slack_ns,0.014302
peipus_se_compact,period_ns,0.893
peipus_se_compact,power_mw,64.3459
peipus_se_compact,setup_slack_ns,0.042143
peipus_se_compact,synth_cells,55821
peipus_se_compact,timed_endpoints,59098
peipus_se_compact,wire_length_um,433961
peipus_se_eco,bench_block_cycles,26421
peipus_se_eco,bench_job_cycles,26827
peipus_se_eco,bench_lanes,16
peipus_se_eco,block_cycles_at_16_lanes,26421
peipus_se_eco,cell_area_um2,10924.6
peipus_se_eco,core_area_um2,30452.6
peipus_se_eco,die_area_um2,31992
peipus_se_eco,excepted_endpoints,0
peipus_se_eco,exceptions,2
peipus_se_eco,hold_slack_ns,0.013995
peipus_se_eco,period_ns,0.893
peipus_se_eco,power_mw,98.2163
peipus_se_eco,setup_slack_ns,0.040661
peipus_se_eco,synth_cells,56002
peipus_se_eco,timed_endpoints,59064
peipus_se_eco,wire_length_um,428047
peipus_se_lp,bench_block_cycles,26421
peipus_se_lp,bench_job_cycles,26827
peipus_se_lp,bench_lanes,16
peipus_se_lp,block_cycles_at_16_lanes,26421
peipus_se_lp,cell_area_um2,10958.4
peipus_se_lp,core_area_um2,30452.6
peipus_se_lp,die_area_um2,31992
peipus_se_lp,excepted_endpoints,0
peipus_se_lp,exceptions,2
peipus_se_lp,hold_slack_ns,0.014391
peipus_se_lp,period_ns,0.893
peipus_se_lp,power_mw,65.1554
peipus_se_lp,setup_slack_ns,0.083528
peipus_se_lp,synth_cells,55821
peipus_se_lp,timed_endpoints,59098
peipus_se_lp,wire_length_um,438247

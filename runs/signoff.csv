name,figure,value
vbc_tile,bench_dec_samples_per_cycle,32
vbc_tile,bench_enc_latency_cycles,15
vbc_tile,bench_enc_samples_per_cycle,32
vbc_tile,cell_area_um2,11217.5
vbc_tile,core_area_um2,19848.6
vbc_tile,die_area_um2,20470.3
vbc_tile,excepted_endpoints,0
vbc_tile,exceptions,1
vbc_tile,hold_slack_ns,-0.004184
vbc_tile,period_ns,1
vbc_tile,power_mw,27.4755
vbc_tile,setup_slack_ns,-0.027728
vbc_tile,synth_cells,70615
vbc_tile,timed_endpoints,60069
vbc_tile,wire_length_um,507220

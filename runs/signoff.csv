name,figure,value
pimc_channel,bench_rx_latency_smp,6
pimc_channel,bench_stream_rate_pct,100
pimc_channel,cell_area_um2,14549.6
pimc_channel,core_area_um2,22342.6
pimc_channel,die_area_um2,23002.3
pimc_channel,excepted_endpoints,424
pimc_channel,exceptions,8
pimc_channel,hold_slack_ns,0.009129
pimc_channel,multicycles,3
pimc_channel,period_ns,0.7092
pimc_channel,power_mw,46.6801
pimc_channel,setup_slack_ns,0.016859
pimc_channel,synth_cells,70389
pimc_channel,timed_endpoints,86300
pimc_channel,wire_length_um,397950
pimc_top,bench_rx_latency_smp,6
pimc_top,bench_stream_rate_pct,100
pimc_top,cell_area_um2,6753.38
pimc_top,core_area_um2,162925
pimc_top,die_area_um2,164770
pimc_top,excepted_endpoints,3848
pimc_top,exceptions,21
pimc_top,hold_slack_ns,0.003965
pimc_top,max_delays_ns,5.7092
pimc_top,multicycles,10
pimc_top,period_ns,0.7092
pimc_top,power_mw,234.433
pimc_top,setup_slack_ns,0.022272
pimc_top,synth_cells,34723
pimc_top,timed_endpoints,24456
pimc_top,wire_length_um,648208

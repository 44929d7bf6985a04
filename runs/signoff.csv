name,figure,value
pimc_channel,bench_rx_latency_smp,6
pimc_channel,bench_stream_rate_pct,100
pimc_channel,cell_area_um2,14351.3
pimc_channel,core_area_um2,22342.6
pimc_channel,die_area_um2,23002.3
pimc_channel,excepted_endpoints,424
pimc_channel,exceptions,8
pimc_channel,hold_slack_ns,0.011934
pimc_channel,multicycles,3
pimc_channel,period_ns,0.7092
pimc_channel,power_mw,60.7816
pimc_channel,setup_slack_ns,0.005257
pimc_channel,synth_cells,69559
pimc_channel,timed_endpoints,86208
pimc_channel,wire_length_um,396265

run,level,stage reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc_count,area_um2,commit
channel_first_layout,pimc_channel,6_final,16.9,0.0,10.2,0,0,14747,b5130ef without the port buffer step
channel_port_buffers,pimc_channel,6_final,22.0,0.0,13.1,0,0,14810,b5130ef
channel_eco_hold_margin,pimc_channel,5_3_eco,4.8,0.0,23.8,0,0,15082,b5130ef with a hold margin of 25 ps
channel_scan_chains_first,pimc_channel,6_final,0.5,0.0,-341.0,0,0,,c4d7412 with the functional scan_in budget kept in the flow
channel_scan_chains,pimc_channel,6_final,1.1,0.0,-34.5,0,0,15141,d628d69
top_flow_sdc_scan_controls,pimc_top,5_1_grt,-311.6,-857400.5,1.1,0,,,5ab355e with the working copy's flow constraints
top_port_skew,pimc_top,6_final,5.4,0.0,11.2,0,0,107163,bb7b825 with the trial flow constraints
top_first_layout,pimc_top,6_final,5.7,0.0,12.5,0,0,107313,f05885f
hold_padding_and_rx_budgets,pimc_channel,6_final,15.8,0.0,11.7,0,0,,5be9dd8
hold_padding_and_rx_budgets,pimc_channel,6_final,1.9,0.0,13.3,0,0,,f7a6be3
hold_padding_and_rx_budgets,pimc_channel,6_final,1.2,0.0,12.4,0,0,15135,89f5d85
hold_padding_and_rx_budgets,pimc_top,6_final,-2.8,,,0,0,,9acce97
hold_padding_and_rx_budgets,pimc_top,6_final,-4.5,,,0,0,,af5833a
hold_padding_and_rx_budgets,pimc_top,6_final,-5.6,-7.3,13.0,0,0,,89f5d85
hold_padding_and_rx_budgets,pimc_top,6_final,2.6,0.0,13.0,0,0,107561,64b858c
signoff_channel,pimc_channel,signoff,5.3,0.0,11.9,0,0,15135,0bd2735 on the layout of 89f5d85
signoff_channel,pimc_channel,signoff,5.3,0.0,11.9,0,0,15135,3aaf6e6 on the layout of 89f5d85
top_grid_rebuild,pimc_top,5_2_route,,,,,198,,c5dced4 with the M6 pairs every 10 um
top_grid_rebuild,pimc_top,6_final,4.1,0.0,13.0,0,0,107464,c5dced4
top_grid_rebuild,pimc_top,6_final,4.1,0.0,13.0,0,0,107464,b0977bb with the SLVT swap
top_grid_rebuild,pimc_top,5_2_route,,,,,114,,uncommitted grid between 2ee1e9e and 392533c (M8 1.6 um straps 0.9 um apart)
top_grid_rebuild,pimc_top,6_final,5.0,0.0,12.6,0,0,107467,392533c
signoff_top,pimc_top,signoff,10.4,0.0,12.9,0,0,,b0977bb failed ir (VSS 3.25%)
signoff_channel,pimc_channel,signoff,5.3,0.0,11.9,0,0,15135,2ee1e9e with the bench of fc845fe
signoff_top,pimc_top,signoff,10.2,0.0,12.4,0,0,,c53e940 on the layout of 392533c; failed clocks (port skew clk_half)
top_port_skew_eco,pimc_top,5_2_route,-9.2,-55.2,,0,,,uncommitted port insertion of 510 ps on 12abd72 (dropped)
top_port_skew_eco,pimc_top,6_final,2.1,0.0,12.6,0,0,107468,166fb5d on the layout of 392533c (ECO stage again)
signoff_channel,pimc_channel,signoff,5.3,0.0,11.9,0,0,15135,166fb5d clean clone with --release
signoff_top,pimc_top,signoff,8.6,0.0,12.4,0,0,,166fb5d clean clone with --release
eco_1_1,pimc_top,6_final,2.1,0.0,12.6,0,0,107468,37c57c0 functional ECO on the layout of 166fb5d (pin move)
signoff_top_eco,pimc_top,signoff,8.6,0.0,12.4,0,0,,37c57c0 release 1.1 with --release
power_1_2_channel,pimc_channel,signoff,2.4,0.0,11.1,0,0,15311,5c9453a clean clone with --release (layout of b4bfe10)
release_1_2_channel,pimc_channel,signoff,2.4,0.0,11.1,0,0,15311,2c35d2b clean clone with make signoff --release
release_1_2_top,pimc_top,signoff,15.9,0.0,4.0,0,0,,2c35d2b clean clone with make signoff --release
forwarded_budgets_a_channel,pimc_channel,6_final,0.3,0.0,-105.4,0,0,,working tree before 30195b6: before the channel gate was taken off the RX budgets
forwarded_budgets_a_top,pimc_top,5_1_grt,-302.2,-7218.7,,,,,working tree before 30195b6: budgets on the forwarded clocks only
forwarded_budgets_b_top,pimc_top,5_1_grt,-185.5,-1747.5,,,,,working tree before 30195b6: AXI4-Lite inputs padded at their ports
forwarded_budgets_c_top,pimc_top,6_final,6.2,0.0,-3.3,0,0,,working tree before 30195b6: port pads within setup and SLVT forwarded path
forwarded_budgets_e_top,pimc_top,6_final,-2.8,-7.1,13.0,0,0,,working tree before 30195b6: before the port pads were opened to the trim
mends_after_1_2_channel,pimc_channel,6_final,13.2,0.0,9.9,0,0,15333,a195c12 (layout of 30195b6)
mends_after_1_2_top,pimc_top,6_final,12.9,0.0,7.8,0,0,107254,a195c12 (layout of 30195b6)
mends_after_1_2_channel_signoff,pimc_channel,signoff,16.9,0.0,9.1,0,0,14550,181820a make signoff with --record
mends_after_1_2_top_signoff,pimc_top,signoff,22.3,0.0,4.0,0,0,,181820a signoff run --record

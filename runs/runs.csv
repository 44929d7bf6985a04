run,level,stage reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc_count,area_um2,commit
channel_first_layout,pimc_channel,6_final,16.9,0.0,10.2,0,0,14747,b5130ef without the port buffer step
channel_port_buffers,pimc_channel,6_final,22.0,0.0,13.1,0,0,14810,b5130ef
channel_eco_hold_margin,pimc_channel,5_3_eco,4.8,0.0,23.8,0,0,15082,b5130ef with a hold margin of 25 ps

name,figure,value
garmisch_frm,bench_frame_cycles,1162
garmisch_frm,cell_area_um2,7011.74
garmisch_frm,core_area_um2,22241.4
garmisch_frm,die_area_um2,23556.6
garmisch_frm,excepted_endpoints,5008
garmisch_frm,exceptions,22
garmisch_frm,hold_slack_ns,0.001109
garmisch_frm,max_delays_ns,12.215
garmisch_frm,period_ns,1
garmisch_frm,power_mw,100.258
garmisch_frm,setup_slack_ns,0.150271
garmisch_frm,synth_cells,40508
garmisch_frm,timed_endpoints,45553
garmisch_frm,wire_length_um,536269
garmisch_frm-eco,bench_frame_cycles,1162
garmisch_frm-eco,cell_area_um2,7193.61
garmisch_frm-eco,core_area_um2,22241.4
garmisch_frm-eco,die_area_um2,23556.6
garmisch_frm-eco,excepted_endpoints,5063
garmisch_frm-eco,exceptions,22
garmisch_frm-eco,hold_slack_ns,0.001121
garmisch_frm-eco,max_delays_ns,12.215
garmisch_frm-eco,period_ns,1
garmisch_frm-eco,power_mw,115.469
garmisch_frm-eco,setup_slack_ns,0.124686
garmisch_frm-eco,synth_cells,40492
garmisch_frm-eco,timed_endpoints,45576
garmisch_frm-eco,wire_length_um,546114

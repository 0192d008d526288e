name,figure,value
dereverb,band_lane_cycles,474
dereverb,bench_band_cycles,237
dereverb,bench_frame_cycles,8521
dereverb,bench_lanes,2
dereverb,cell_area_um2,2.15449e+06
dereverb,core_area_um2,4.81961e+06
dereverb,die_area_um2,4.99213e+06
dereverb,excepted_endpoints,453
dereverb,exceptions,17
dereverb,frame_lane_cycles,17042
dereverb,hold_slack_ns,0.075792
dereverb,max_delays_ns,28.6458
dereverb,period_ns,7.8125
dereverb,power_mw,40.6765
dereverb,setup_slack_ns,0.254103
dereverb,synth_cells,122422
dereverb,timed_endpoints,69006
dereverb,wire_length_um,9.87001e+06

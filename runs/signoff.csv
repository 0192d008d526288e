name,figure,value
dereverb,band_lane_cycles,474
dereverb,bench_band_cycles,237
dereverb,bench_frame_cycles,8521
dereverb,bench_lanes,2
dereverb,cell_area_um2,2.1631e+06
dereverb,core_area_um2,4.81961e+06
dereverb,die_area_um2,4.99213e+06
dereverb,die_aspect,1.41445
dereverb,excepted_endpoints,451
dereverb,exceptions,17
dereverb,frame_lane_cycles,17042
dereverb,hold_slack_ns,0.103856
dereverb,max_delays_ns,28.6458
dereverb,period_ns,7.8125
dereverb,power_mw,42.1846
dereverb,setup_slack_ns,0.501323
dereverb,synth_cells,122422
dereverb,timed_endpoints,69005
dereverb,wire_length_um,8.65419e+06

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
dereverb-eco,band_lane_cycles,474
dereverb-eco,bench_band_cycles,237
dereverb-eco,bench_frame_cycles,8521
dereverb-eco,bench_lanes,2
dereverb-eco,cell_area_um2,2.1635e+06
dereverb-eco,core_area_um2,4.81961e+06
dereverb-eco,die_area_um2,4.99213e+06
dereverb-eco,die_aspect,1.41445
dereverb-eco,excepted_endpoints,453
dereverb-eco,exceptions,17
dereverb-eco,frame_lane_cycles,17042
dereverb-eco,hold_slack_ns,0.103856
dereverb-eco,max_delays_ns,28.6458
dereverb-eco,period_ns,7.8125
dereverb-eco,power_mw,42.1954
dereverb-eco,setup_slack_ns,0.501323
dereverb-eco,synth_cells,122645
dereverb-eco,timed_endpoints,69017
dereverb-eco,wire_length_um,8.65764e+06
dereverb-fix,band_lane_cycles,474
dereverb-fix,bench_band_cycles,237
dereverb-fix,bench_frame_cycles,8521
dereverb-fix,bench_lanes,2
dereverb-fix,cell_area_um2,2.17778e+06
dereverb-fix,core_area_um2,4.81961e+06
dereverb-fix,die_area_um2,4.99213e+06
dereverb-fix,die_aspect,1.41445
dereverb-fix,excepted_endpoints,521
dereverb-fix,exceptions,17
dereverb-fix,frame_lane_cycles,17042
dereverb-fix,hold_slack_ns,0.163138
dereverb-fix,max_delays_ns,28.6458
dereverb-fix,period_ns,7.8125
dereverb-fix,power_mw,27.4574
dereverb-fix,setup_slack_ns,0.452451
dereverb-fix,synth_cells,106776
dereverb-fix,timed_endpoints,71339
dereverb-fix,wire_length_um,8.57064e+06
dereverb-lp,band_lane_cycles,474
dereverb-lp,bench_band_cycles,237
dereverb-lp,bench_frame_cycles,8521
dereverb-lp,bench_lanes,2
dereverb-lp,cell_area_um2,2.11441e+06
dereverb-lp,core_area_um2,4.81961e+06
dereverb-lp,die_area_um2,4.99213e+06
dereverb-lp,die_aspect,1.41445
dereverb-lp,excepted_endpoints,453
dereverb-lp,exceptions,17
dereverb-lp,frame_lane_cycles,17042
dereverb-lp,hold_slack_ns,0.141529
dereverb-lp,max_delays_ns,28.6458
dereverb-lp,period_ns,7.8125
dereverb-lp,power_mw,27.273
dereverb-lp,setup_slack_ns,0.352748
dereverb-lp,synth_cells,105704
dereverb-lp,timed_endpoints,70811
dereverb-lp,wire_length_um,8.53223e+06
dereverb-spare,band_lane_cycles,474
dereverb-spare,bench_band_cycles,237
dereverb-spare,bench_frame_cycles,8521
dereverb-spare,bench_lanes,2
dereverb-spare,cell_area_um2,2.18642e+06
dereverb-spare,core_area_um2,4.81961e+06
dereverb-spare,die_area_um2,4.99213e+06
dereverb-spare,die_aspect,1.41445
dereverb-spare,excepted_endpoints,455
dereverb-spare,exceptions,17
dereverb-spare,frame_lane_cycles,17042
dereverb-spare,hold_slack_ns,0.170659
dereverb-spare,max_delays_ns,28.6458
dereverb-spare,period_ns,7.8125
dereverb-spare,power_mw,27.5679
dereverb-spare,setup_slack_ns,0.404515
dereverb-spare,synth_cells,105704
dereverb-spare,timed_endpoints,70812
dereverb-spare,wire_length_um,8.79527e+06

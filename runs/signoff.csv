name,figure,value
band_channel,bench_cycles,12589
band_channel,bench_wb_samples_per_cycle,1
band_channel,cell_area_um2,4710.61
band_channel,core_area_um2,9704.45
band_channel,die_area_um2,10161.7
band_channel,excepted_endpoints,0
band_channel,exceptions,2
band_channel,hold_slack_ns,0.005032
band_channel,period_ns,1
band_channel,power_mw,23.5398
band_channel,setup_slack_ns,0.042609
band_channel,synth_cells,35104
band_channel,timed_endpoints,14582
band_channel,wire_length_um,129671
band_channel_b0,bench_cycles,12589
band_channel_b0,bench_wb_samples_per_cycle,1
band_channel_b0,cell_area_um2,4741.66
band_channel_b0,core_area_um2,9704.45
band_channel_b0,die_area_um2,10161.7
band_channel_b0,excepted_endpoints,0
band_channel_b0,exceptions,2
band_channel_b0,hold_slack_ns,0.001554
band_channel_b0,period_ns,1
band_channel_b0,power_mw,23.6227
band_channel_b0,setup_slack_ns,0.042669
band_channel_b0,synth_cells,35104
band_channel_b0,timed_endpoints,14582
band_channel_b0,wire_length_um,129844
sbc_top,bench_cycles,12589
sbc_top,bench_wb_samples_per_cycle,1
sbc_top,cell_area_um2,1006.65
sbc_top,core_area_um2,83278
sbc_top,die_area_um2,83621.8
sbc_top,excepted_endpoints,400
sbc_top,exceptions,16
sbc_top,hold_slack_ns,0.00502
sbc_top,max_delays_ns,11
sbc_top,period_ns,1
sbc_top,power_mw,153.62
sbc_top,setup_slack_ns,0.181237
sbc_top,synth_cells,2044
sbc_top,timed_endpoints,4086
sbc_top,wire_length_um,261434
sbc_top_b0,bench_cycles,12589
sbc_top_b0,bench_wb_samples_per_cycle,1
sbc_top_b0,cell_area_um2,1094.02
sbc_top_b0,core_area_um2,83278
sbc_top_b0,die_area_um2,83621.8
sbc_top_b0,excepted_endpoints,400
sbc_top_b0,exceptions,16
sbc_top_b0,hold_slack_ns,0.005223
sbc_top_b0,max_delays_ns,11
sbc_top_b0,period_ns,1
sbc_top_b0,power_mw,154.34
sbc_top_b0,setup_slack_ns,0.206775
sbc_top_b0,synth_cells,2044
sbc_top_b0,timed_endpoints,4086
sbc_top_b0,wire_length_um,263891
stitcher,bench_cycles,12589
stitcher,bench_wb_samples_per_cycle,1
stitcher,cell_area_um2,7485.39
stitcher,core_area_um2,18681.6
stitcher,die_area_um2,19289.3
stitcher,excepted_endpoints,0
stitcher,exceptions,2
stitcher,hold_slack_ns,0.003951
stitcher,period_ns,1
stitcher,power_mw,55.3054
stitcher,setup_slack_ns,0.014147
stitcher,synth_cells,53158
stitcher,timed_endpoints,29649
stitcher,wire_length_um,255550
stitcher_b0,bench_cycles,12589
stitcher_b0,bench_wb_samples_per_cycle,1
stitcher_b0,cell_area_um2,7557.67
stitcher_b0,core_area_um2,18681.6
stitcher_b0,die_area_um2,19289.3
stitcher_b0,excepted_endpoints,0
stitcher_b0,exceptions,2
stitcher_b0,hold_slack_ns,0.00253
stitcher_b0,period_ns,1
stitcher_b0,power_mw,55.5962
stitcher_b0,setup_slack_ns,0.016338
stitcher_b0,synth_cells,53158
stitcher_b0,timed_endpoints,29649
stitcher_b0,wire_length_um,255170

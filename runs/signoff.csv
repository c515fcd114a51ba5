name,figure,value
irc_slice,bench_subband_cycles,11226
irc_slice,cell_area_um2,23088.5
irc_slice,core_area_um2,44584.4
irc_slice,die_area_um2,45517.4
irc_slice,excepted_endpoints,0
irc_slice,exceptions,2
irc_slice,hold_slack_ns,0.003328
irc_slice,period_ns,0.943
irc_slice,power_mw,99.0404
irc_slice,setup_slack_ns,0.00293
irc_slice,synth_cells,170606
irc_slice,timed_endpoints,79122
irc_slice,wire_length_um,1.12577e+06
irc_slice_revb,bench_subband_cycles,11226
irc_slice_revb,cell_area_um2,23038.1
irc_slice_revb,core_area_um2,44584.4
irc_slice_revb,die_area_um2,45517.4
irc_slice_revb,eco_changed_share,0.0152655
irc_slice_revb,excepted_endpoints,0
irc_slice_revb,exceptions,2
irc_slice_revb,hold_slack_ns,-0.025393
irc_slice_revb,period_ns,0.943
irc_slice_revb,power_mw,98.3522
irc_slice_revb,setup_slack_ns,-0.085669
irc_slice_revb,synth_cells,164816
irc_slice_revb,timed_endpoints,79122
irc_slice_revb,wire_length_um,1.10946e+06
irc_top,bench_subband_cycles,11704
irc_top,cell_area_um2,8670.35
irc_top,core_area_um2,336436
irc_top,die_area_um2,339054
irc_top,excepted_endpoints,640
irc_top,exceptions,14
irc_top,hold_slack_ns,-0.079806
irc_top,max_delays_ns,0.943
irc_top,period_ns,0.943
irc_top,power_mw,457.172
irc_top,setup_slack_ns,-0.247536
irc_top,synth_cells,28372
irc_top,timed_endpoints,41402
irc_top,wire_length_um,1.28682e+06

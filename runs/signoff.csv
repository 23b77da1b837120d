name,figure,value
pingtung_ddc,bench_adc_samples_per_cycle,4
pingtung_ddc,bench_trigger_latency_cycles,7
pingtung_ddc,cell_area_um2,6736.88
pingtung_ddc,core_area_um2,19334.2
pingtung_ddc,die_area_um2,20995.2
pingtung_ddc,excepted_endpoints,1704
pingtung_ddc,exceptions,16
pingtung_ddc,hold_slack_ns,0.008283
pingtung_ddc,max_delays_ns,0.889
pingtung_ddc,period_ns,0.889
pingtung_ddc,power_mw,73.1052
pingtung_ddc,setup_slack_ns,0.009647
pingtung_ddc,synth_cells,38849
pingtung_ddc,timed_endpoints,32034
pingtung_ddc,wire_length_um,221824

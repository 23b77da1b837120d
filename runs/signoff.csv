name,figure,value
pingtung_ddc-a,bench_adc_samples_per_cycle,4
pingtung_ddc-a,bench_trigger_latency_cycles,7
pingtung_ddc-a,cell_area_um2,7270.67
pingtung_ddc-a,core_area_um2,36937.6
pingtung_ddc-a,die_area_um2,39214.4
pingtung_ddc-a,excepted_endpoints,1872
pingtung_ddc-a,exceptions,16
pingtung_ddc-a,hold_slack_ns,0.007462
pingtung_ddc-a,max_delays_ns,0.889
pingtung_ddc-a,period_ns,0.889
pingtung_ddc-a,power_mw,83.1237
pingtung_ddc-a,setup_slack_ns,0.01999
pingtung_ddc-a,synth_cells,42379
pingtung_ddc-a,timed_endpoints,35304
pingtung_ddc-a,wire_length_um,336736
pingtung_ddc-b,bench_adc_samples_per_cycle,4
pingtung_ddc-b,bench_trigger_latency_cycles,7
pingtung_ddc-b,cell_area_um2,7360.42
pingtung_ddc-b,core_area_um2,20701.3
pingtung_ddc-b,die_area_um2,22418.2
pingtung_ddc-b,excepted_endpoints,1876
pingtung_ddc-b,exceptions,16
pingtung_ddc-b,hold_slack_ns,0.008295
pingtung_ddc-b,max_delays_ns,0.889
pingtung_ddc-b,period_ns,0.889
pingtung_ddc-b,power_mw,86.7389
pingtung_ddc-b,setup_slack_ns,0.030778
pingtung_ddc-b,synth_cells,42449
pingtung_ddc-b,timed_endpoints,35438
pingtung_ddc-b,wire_length_um,305418
pingtung_ddc-b-eco-single,bench_adc_samples_per_cycle,4
pingtung_ddc-b-eco-single,bench_trigger_latency_cycles,7
pingtung_ddc-b-eco-single,cell_area_um2,7306.1
pingtung_ddc-b-eco-single,core_area_um2,20701.3
pingtung_ddc-b-eco-single,die_area_um2,22418.2
pingtung_ddc-b-eco-single,excepted_endpoints,1876
pingtung_ddc-b-eco-single,exceptions,16
pingtung_ddc-b-eco-single,hold_slack_ns,0.006406
pingtung_ddc-b-eco-single,max_delays_ns,0.889
pingtung_ddc-b-eco-single,period_ns,0.889
pingtung_ddc-b-eco-single,power_mw,86.6466
pingtung_ddc-b-eco-single,setup_slack_ns,0.030774
pingtung_ddc-b-eco-single,synth_cells,42508
pingtung_ddc-b-eco-single,timed_endpoints,35426
pingtung_ddc-b-eco-single,wire_length_um,313123
pingtung_ddc-b-eco-trial,bench_adc_samples_per_cycle,4
pingtung_ddc-b-eco-trial,bench_trigger_latency_cycles,7
pingtung_ddc-b-eco-trial,cell_area_um2,7306.1
pingtung_ddc-b-eco-trial,core_area_um2,20701.3
pingtung_ddc-b-eco-trial,die_area_um2,22418.2
pingtung_ddc-b-eco-trial,excepted_endpoints,1872
pingtung_ddc-b-eco-trial,exceptions,16
pingtung_ddc-b-eco-trial,hold_slack_ns,0.006406
pingtung_ddc-b-eco-trial,max_delays_ns,0.889
pingtung_ddc-b-eco-trial,period_ns,0.889
pingtung_ddc-b-eco-trial,power_mw,86.6481
pingtung_ddc-b-eco-trial,setup_slack_ns,0.030121
pingtung_ddc-b-eco-trial,synth_cells,42430
pingtung_ddc-b-eco-trial,timed_endpoints,35426
pingtung_ddc-b-eco-trial,wire_length_um,312935
pingtung_ddc-c,bench_adc_samples_per_cycle,4
pingtung_ddc-c,bench_trigger_latency_cycles,7
pingtung_ddc-c,cell_area_um2,7321.27
pingtung_ddc-c,core_area_um2,20701.3
pingtung_ddc-c,die_area_um2,22418.2
pingtung_ddc-c,excepted_endpoints,1876
pingtung_ddc-c,exceptions,16
pingtung_ddc-c,hold_slack_ns,0.004786
pingtung_ddc-c,max_delays_ns,0.8
pingtung_ddc-c,period_ns,0.8
pingtung_ddc-c,power_mw,62.5515
pingtung_ddc-c,setup_slack_ns,0.019028
pingtung_ddc-c,synth_cells,43540
pingtung_ddc-c,timed_endpoints,35458
pingtung_ddc-c,wire_length_um,306802

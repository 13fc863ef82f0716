name,figure,value
virden_ctm,bench_beam_cycles,768
virden_ctm,bench_event_latency_cycles,5
virden_ctm,cell_area_um2,1.71529e+06
virden_ctm,core_area_um2,3.97493e+06
virden_ctm,die_area_um2,4.15458e+06
virden_ctm,excepted_endpoints,5494
virden_ctm,exceptions,14
virden_ctm,hold_slack_ns,0.087991
virden_ctm,max_delays_ns,7.692
virden_ctm,multicycles,3
virden_ctm,period_ns,7.692
virden_ctm,power_mw,118.399
virden_ctm,setup_slack_ns,0.868498
virden_ctm,synth_cells,98230
virden_ctm,timed_endpoints,50545
virden_ctm,wire_length_um,5.69434e+06
virden_ctm_150,bench_beam_cycles,768
virden_ctm_150,bench_event_latency_cycles,5
virden_ctm_150,cell_area_um2,1.66658e+06
virden_ctm_150,core_area_um2,3.97493e+06
virden_ctm_150,die_area_um2,4.15458e+06
virden_ctm_150,excepted_endpoints,5058
virden_ctm_150,exceptions,14
virden_ctm_150,hold_slack_ns,0.098311
virden_ctm_150,max_delays_ns,6.666
virden_ctm_150,multicycles,3
virden_ctm_150,period_ns,6.666
virden_ctm_150,power_mw,104.028
virden_ctm_150,setup_slack_ns,0.057285
virden_ctm_150,synth_cells,87029
virden_ctm_150,timed_endpoints,50761
virden_ctm_150,wire_length_um,5.10249e+06
virden_ctm_area,bench_beam_cycles,768
virden_ctm_area,bench_event_latency_cycles,5
virden_ctm_area,cell_area_um2,1.4586e+06
virden_ctm_area,core_area_um2,3.56956e+06
virden_ctm_area,die_area_um2,3.74942e+06
virden_ctm_area,excepted_endpoints,5058
virden_ctm_area,exceptions,14
virden_ctm_area,hold_slack_ns,0.085393
virden_ctm_area,max_delays_ns,7.692
virden_ctm_area,multicycles,3
virden_ctm_area,period_ns,7.692
virden_ctm_area,power_mw,68.9982
virden_ctm_area,setup_slack_ns,0.526335
virden_ctm_area,synth_cells,82895
virden_ctm_area,timed_endpoints,45833
virden_ctm_area,wire_length_um,4.42007e+06
virden_ctm_area150,bench_beam_cycles,768
virden_ctm_area150,bench_event_latency_cycles,5
virden_ctm_area150,cell_area_um2,1.50438e+06
virden_ctm_area150,core_area_um2,3.56956e+06
virden_ctm_area150,die_area_um2,3.74942e+06
virden_ctm_area150,excepted_endpoints,5058
virden_ctm_area150,exceptions,14
virden_ctm_area150,hold_slack_ns,0.098764
virden_ctm_area150,max_delays_ns,6.666
virden_ctm_area150,multicycles,3
virden_ctm_area150,period_ns,6.666
virden_ctm_area150,power_mw,80.8448
virden_ctm_area150,setup_slack_ns,0.082586
virden_ctm_area150,synth_cells,86508
virden_ctm_area150,timed_endpoints,45833
virden_ctm_area150,wire_length_um,4.77899e+06
virden_ctm_band256,bench_beam_cycles,768
virden_ctm_band256,bench_event_latency_cycles,5
virden_ctm_band256,cell_area_um2,1.64619e+06
virden_ctm_band256,core_area_um2,4.52588e+06
virden_ctm_band256,die_area_um2,4.71724e+06
virden_ctm_band256,excepted_endpoints,5062
virden_ctm_band256,exceptions,14
virden_ctm_band256,hold_slack_ns,0.072593
virden_ctm_band256,max_delays_ns,7.692
virden_ctm_band256,multicycles,3
virden_ctm_band256,period_ns,7.692
virden_ctm_band256,power_mw,90.8038
virden_ctm_band256,setup_slack_ns,0.373387
virden_ctm_band256,synth_cells,84258
virden_ctm_band256,timed_endpoints,50781
virden_ctm_band256,wire_length_um,5.11458e+06
virden_ctm_eco1,bench_beam_cycles,768
virden_ctm_eco1,bench_event_latency_cycles,5
virden_ctm_eco1,cell_area_um2,1.7165e+06
virden_ctm_eco1,core_area_um2,3.97493e+06
virden_ctm_eco1,die_area_um2,4.15458e+06
virden_ctm_eco1,excepted_endpoints,5494
virden_ctm_eco1,exceptions,14
virden_ctm_eco1,hold_slack_ns,0.088015
virden_ctm_eco1,max_delays_ns,7.692
virden_ctm_eco1,multicycles,3
virden_ctm_eco1,period_ns,7.692
virden_ctm_eco1,power_mw,118.406
virden_ctm_eco1,setup_slack_ns,0.866849
virden_ctm_eco1,synth_cells,98392
virden_ctm_eco1,timed_endpoints,50545
virden_ctm_eco1,wire_length_um,5.71018e+06
virden_ctm_eco2,bench_beam_cycles,768
virden_ctm_eco2,bench_event_latency_cycles,5
virden_ctm_eco2,cell_area_um2,1.66658e+06
virden_ctm_eco2,core_area_um2,3.97493e+06
virden_ctm_eco2,die_area_um2,4.15458e+06
virden_ctm_eco2,excepted_endpoints,5058
virden_ctm_eco2,exceptions,14
virden_ctm_eco2,hold_slack_ns,0.09917
virden_ctm_eco2,max_delays_ns,6.666
virden_ctm_eco2,multicycles,3
virden_ctm_eco2,period_ns,6.666
virden_ctm_eco2,power_mw,104.034
virden_ctm_eco2,setup_slack_ns,0.056959
virden_ctm_eco2,synth_cells,86913
virden_ctm_eco2,timed_endpoints,50761
virden_ctm_eco2,wire_length_um,5.10999e+06
virden_ctm_lp,bench_beam_cycles,768
virden_ctm_lp,bench_event_latency_cycles,5
virden_ctm_lp,cell_area_um2,1.63762e+06
virden_ctm_lp,core_area_um2,3.97493e+06
virden_ctm_lp,die_area_um2,4.15458e+06
virden_ctm_lp,excepted_endpoints,5058
virden_ctm_lp,exceptions,14
virden_ctm_lp,hold_slack_ns,0.090753
virden_ctm_lp,max_delays_ns,7.692
virden_ctm_lp,multicycles,3
virden_ctm_lp,period_ns,7.692
virden_ctm_lp,power_mw,89.3576
virden_ctm_lp,setup_slack_ns,0.400754
virden_ctm_lp,synth_cells,84968
virden_ctm_lp,timed_endpoints,50761
virden_ctm_lp,wire_length_um,5.23386e+06

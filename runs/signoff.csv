name,figure,value
virden_ctm,bench_beam_cycles,768
virden_ctm,bench_event_latency_cycles,5
virden_ctm,cell_area_um2,1.71667e+06
virden_ctm,core_area_um2,3.97493e+06
virden_ctm,die_area_um2,4.15458e+06
virden_ctm,excepted_endpoints,5499
virden_ctm,exceptions,14
virden_ctm,hold_slack_ns,0.089406
virden_ctm,max_delays_ns,7.692
virden_ctm,multicycles,3
virden_ctm,period_ns,7.692
virden_ctm,power_mw,117.842
virden_ctm,setup_slack_ns,0.727118
virden_ctm,synth_cells,98561
virden_ctm,timed_endpoints,50565
virden_ctm,wire_length_um,5.69792e+06
virden_ctm_150,bench_beam_cycles,768
virden_ctm_150,bench_event_latency_cycles,5
virden_ctm_150,cell_area_um2,1.68156e+06
virden_ctm_150,core_area_um2,3.97493e+06
virden_ctm_150,die_area_um2,4.15458e+06
virden_ctm_150,excepted_endpoints,5067
virden_ctm_150,exceptions,14
virden_ctm_150,hold_slack_ns,0.065824
virden_ctm_150,max_delays_ns,6.666
virden_ctm_150,multicycles,3
virden_ctm_150,period_ns,6.666
virden_ctm_150,power_mw,105.173
virden_ctm_150,setup_slack_ns,0.109224
virden_ctm_150,synth_cells,86919
virden_ctm_150,timed_endpoints,50783
virden_ctm_150,wire_length_um,5.23393e+06
virden_ctm_area,bench_beam_cycles,768
virden_ctm_area,bench_event_latency_cycles,5
virden_ctm_area,cell_area_um2,1.45874e+06
virden_ctm_area,core_area_um2,3.56956e+06
virden_ctm_area,die_area_um2,3.74942e+06
virden_ctm_area,excepted_endpoints,5067
virden_ctm_area,exceptions,14
virden_ctm_area,hold_slack_ns,0.077658
virden_ctm_area,max_delays_ns,7.692
virden_ctm_area,multicycles,3
virden_ctm_area,period_ns,7.692
virden_ctm_area,power_mw,69.2063
virden_ctm_area,setup_slack_ns,0.616355
virden_ctm_area,synth_cells,83248
virden_ctm_area,timed_endpoints,45855
virden_ctm_area,wire_length_um,4.53799e+06
virden_ctm_area150,bench_beam_cycles,768
virden_ctm_area150,bench_event_latency_cycles,5
virden_ctm_area150,cell_area_um2,1.50467e+06
virden_ctm_area150,core_area_um2,3.56956e+06
virden_ctm_area150,die_area_um2,3.74942e+06
virden_ctm_area150,excepted_endpoints,5067
virden_ctm_area150,exceptions,14
virden_ctm_area150,hold_slack_ns,0.078085
virden_ctm_area150,max_delays_ns,6.666
virden_ctm_area150,multicycles,3
virden_ctm_area150,period_ns,6.666
virden_ctm_area150,power_mw,81.3968
virden_ctm_area150,setup_slack_ns,0.155244
virden_ctm_area150,synth_cells,86633
virden_ctm_area150,timed_endpoints,45855
virden_ctm_area150,wire_length_um,4.75208e+06
virden_ctm_band256,bench_beam_cycles,768
virden_ctm_band256,bench_event_latency_cycles,5
virden_ctm_band256,cell_area_um2,1.66271e+06
virden_ctm_band256,core_area_um2,4.52588e+06
virden_ctm_band256,die_area_um2,4.71724e+06
virden_ctm_band256,excepted_endpoints,5071
virden_ctm_band256,exceptions,14
virden_ctm_band256,hold_slack_ns,0.101698
virden_ctm_band256,max_delays_ns,7.692
virden_ctm_band256,multicycles,3
virden_ctm_band256,period_ns,7.692
virden_ctm_band256,power_mw,90.9081
virden_ctm_band256,setup_slack_ns,0.279162
virden_ctm_band256,synth_cells,84397
virden_ctm_band256,timed_endpoints,50803
virden_ctm_band256,wire_length_um,5.10769e+06
virden_ctm_eco1,bench_beam_cycles,768
virden_ctm_eco1,bench_event_latency_cycles,5
virden_ctm_eco1,cell_area_um2,1.71796e+06
virden_ctm_eco1,core_area_um2,3.97493e+06
virden_ctm_eco1,die_area_um2,4.15458e+06
virden_ctm_eco1,excepted_endpoints,5499
virden_ctm_eco1,exceptions,14
virden_ctm_eco1,hold_slack_ns,0.089406
virden_ctm_eco1,max_delays_ns,7.692
virden_ctm_eco1,multicycles,3
virden_ctm_eco1,period_ns,7.692
virden_ctm_eco1,power_mw,117.854
virden_ctm_eco1,setup_slack_ns,0.724071
virden_ctm_eco1,synth_cells,98520
virden_ctm_eco1,timed_endpoints,50565
virden_ctm_eco1,wire_length_um,5.72322e+06
virden_ctm_eco2,bench_beam_cycles,768
virden_ctm_eco2,bench_event_latency_cycles,5
virden_ctm_eco2,cell_area_um2,1.68156e+06
virden_ctm_eco2,core_area_um2,3.97493e+06
virden_ctm_eco2,die_area_um2,4.15458e+06
virden_ctm_eco2,excepted_endpoints,5067
virden_ctm_eco2,exceptions,14
virden_ctm_eco2,hold_slack_ns,0.065824
virden_ctm_eco2,max_delays_ns,6.666
virden_ctm_eco2,multicycles,3
virden_ctm_eco2,period_ns,6.666
virden_ctm_eco2,power_mw,105.178
virden_ctm_eco2,setup_slack_ns,0.109266
virden_ctm_eco2,synth_cells,87061
virden_ctm_eco2,timed_endpoints,50783
virden_ctm_eco2,wire_length_um,5.23914e+06
virden_ctm_lp,bench_beam_cycles,768
virden_ctm_lp,bench_event_latency_cycles,5
virden_ctm_lp,cell_area_um2,1.65985e+06
virden_ctm_lp,core_area_um2,3.97493e+06
virden_ctm_lp,die_area_um2,4.15458e+06
virden_ctm_lp,excepted_endpoints,5067
virden_ctm_lp,exceptions,14
virden_ctm_lp,hold_slack_ns,0.07567
virden_ctm_lp,max_delays_ns,7.692
virden_ctm_lp,multicycles,3
virden_ctm_lp,period_ns,7.692
virden_ctm_lp,power_mw,90.5524
virden_ctm_lp,setup_slack_ns,0.369076
virden_ctm_lp,synth_cells,84946
virden_ctm_lp,timed_endpoints,50783
virden_ctm_lp,wire_length_um,5.28824e+06

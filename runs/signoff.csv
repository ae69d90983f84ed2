name,figure,value
parowan_ec,bench_residual_latency_cycles,1061
parowan_ec,bench_sample_cycles,72
parowan_ec,cell_area_um2,619928
parowan_ec,core_area_um2,2.5963e+06
parowan_ec,die_area_um2,2.6241e+06
parowan_ec,excepted_endpoints,2146
parowan_ec,exceptions,16
parowan_ec,hold_slack_ns,0.055539
parowan_ec,max_delays_ns,26
parowan_ec,period_ns,12.58
parowan_ec,power_mw,132.573
parowan_ec,setup_slack_ns,0.185081
parowan_ec,synth_cells,41078
parowan_ec,timed_endpoints,45397
parowan_ec,wire_length_um,2.49022e+06

name,figure,value
rjd_bank,cell_area_um2,2576.11
rjd_bank,core_area_um2,7659.75
rjd_bank,die_area_um2,8042.56
rjd_bank,excepted_endpoints,0
rjd_bank,exceptions,4
rjd_bank,hold_slack_ns,0.003609
rjd_bank,period_ns,0.889
rjd_bank,power_mw,11.493
rjd_bank,setup_slack_ns,0.008275
rjd_bank,synth_cells,17313
rjd_bank,timed_endpoints,11674
rjd_bank,wire_length_um,162905
rjd_top,bench_read_latency,10
rjd_top,bench_symbol_cycles,513
rjd_top,cell_area_um2,7217.96
rjd_top,core_area_um2,114711
rjd_top,die_area_um2,114970
rjd_top,excepted_endpoints,46
rjd_top,exceptions,10
rjd_top,hold_slack_ns,0.002364
rjd_top,max_delays_ns,1.778
rjd_top,period_ns,0.889
rjd_top,power_mw,131.785
rjd_top,setup_slack_ns,0.01566
rjd_top,synth_cells,36054
rjd_top,timed_endpoints,45714
rjd_top,wire_length_um,1.04614e+06

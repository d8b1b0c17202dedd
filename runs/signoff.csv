name,figure,value
rjd_bank,cell_area_um2,2570.22
rjd_bank,core_area_um2,7659.75
rjd_bank,die_area_um2,8042.56
rjd_bank,excepted_endpoints,0
rjd_bank,exceptions,4
rjd_bank,hold_slack_ns,0.000692
rjd_bank,period_ns,0.889
rjd_bank,power_mw,11.4889
rjd_bank,setup_slack_ns,0.00839
rjd_bank,synth_cells,17313
rjd_bank,timed_endpoints,11674
rjd_bank,wire_length_um,162962

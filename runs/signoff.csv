name,figure,value
milnthorpe_demod,bench_tracker_cycles_per_symbol,4
milnthorpe_demod,cell_area_um2,493844
milnthorpe_demod,core_area_um2,7.01458e+06
milnthorpe_demod,die_area_um2,7.12742e+06
milnthorpe_demod,excepted_endpoints,30654
milnthorpe_demod,exceptions,27
milnthorpe_demod,hold_slack_ns,0.044184
milnthorpe_demod,max_delays_ns,66.3889
milnthorpe_demod,period_ns,12.5
milnthorpe_demod,power_mw,101.048
milnthorpe_demod,setup_slack_ns,0.975904
milnthorpe_demod,synth_cells,36422
milnthorpe_demod,timed_endpoints,72743
milnthorpe_demod,wire_length_um,2.72934e+06

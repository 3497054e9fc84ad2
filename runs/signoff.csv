name,figure,value
milnthorpe_demod,bench_tracker_cycles_per_symbol,4
milnthorpe_demod,cell_area_um2,504702
milnthorpe_demod,core_area_um2,7.01458e+06
milnthorpe_demod,die_area_um2,7.12742e+06
milnthorpe_demod,excepted_endpoints,30654
milnthorpe_demod,exceptions,27
milnthorpe_demod,hold_slack_ns,0.078445
milnthorpe_demod,max_delays_ns,66.3889
milnthorpe_demod,period_ns,12.5
milnthorpe_demod,power_mw,103.396
milnthorpe_demod,setup_slack_ns,0.999726
milnthorpe_demod,synth_cells,36422
milnthorpe_demod,timed_endpoints,72739
milnthorpe_demod,wire_length_um,2.75176e+06
milnthorpe_demod_eco,bench_tracker_cycles_per_symbol,4
milnthorpe_demod_eco,cell_area_um2,504702
milnthorpe_demod_eco,core_area_um2,7.01458e+06
milnthorpe_demod_eco,die_area_um2,7.12742e+06
milnthorpe_demod_eco,excepted_endpoints,30660
milnthorpe_demod_eco,exceptions,27
milnthorpe_demod_eco,hold_slack_ns,0.078445
milnthorpe_demod_eco,max_delays_ns,66.3889
milnthorpe_demod_eco,period_ns,12.5
milnthorpe_demod_eco,power_mw,103.402
milnthorpe_demod_eco,setup_slack_ns,0.999726
milnthorpe_demod_eco,synth_cells,36467
milnthorpe_demod_eco,timed_endpoints,72749
milnthorpe_demod_eco,wire_length_um,2.75318e+06

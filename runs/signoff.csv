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
milnthorpe_demod_90,bench_tracker_cycles_per_symbol,4
milnthorpe_demod_90,cell_area_um2,507418
milnthorpe_demod_90,core_area_um2,7.01458e+06
milnthorpe_demod_90,die_area_um2,7.12742e+06
milnthorpe_demod_90,excepted_endpoints,30640
milnthorpe_demod_90,exceptions,27
milnthorpe_demod_90,hold_slack_ns,0.100416
milnthorpe_demod_90,max_delays_ns,77.4999
milnthorpe_demod_90,period_ns,11.111
milnthorpe_demod_90,power_mw,109.783
milnthorpe_demod_90,setup_slack_ns,0.914557
milnthorpe_demod_90,synth_cells,38078
milnthorpe_demod_90,timed_endpoints,70661
milnthorpe_demod_90,wire_length_um,2.6724e+06
milnthorpe_demod_90_burst_report,bench_tracker_cycles_per_symbol,4
milnthorpe_demod_90_burst_report,cell_area_um2,514984
milnthorpe_demod_90_burst_report,core_area_um2,7.01458e+06
milnthorpe_demod_90_burst_report,die_area_um2,7.12742e+06
milnthorpe_demod_90_burst_report,excepted_endpoints,31024
milnthorpe_demod_90_burst_report,exceptions,27
milnthorpe_demod_90_burst_report,hold_slack_ns,0.096591
milnthorpe_demod_90_burst_report,max_delays_ns,77.4999
milnthorpe_demod_90_burst_report,period_ns,11.111
milnthorpe_demod_90_burst_report,power_mw,67.2301
milnthorpe_demod_90_burst_report,setup_slack_ns,0.290527
milnthorpe_demod_90_burst_report,synth_cells,38099
milnthorpe_demod_90_burst_report,timed_endpoints,71796
milnthorpe_demod_90_burst_report,wire_length_um,2.87312e+06
milnthorpe_demod_90_handshake,bench_tracker_cycles_per_symbol,4
milnthorpe_demod_90_handshake,cell_area_um2,507134
milnthorpe_demod_90_handshake,core_area_um2,7.01458e+06
milnthorpe_demod_90_handshake,die_area_um2,7.12742e+06
milnthorpe_demod_90_handshake,excepted_endpoints,30278
milnthorpe_demod_90_handshake,exceptions,27
milnthorpe_demod_90_handshake,hold_slack_ns,0.101931
milnthorpe_demod_90_handshake,max_delays_ns,77.4999
milnthorpe_demod_90_handshake,period_ns,11.111
milnthorpe_demod_90_handshake,power_mw,66.1986
milnthorpe_demod_90_handshake,setup_slack_ns,0.306827
milnthorpe_demod_90_handshake,synth_cells,38009
milnthorpe_demod_90_handshake,timed_endpoints,71199
milnthorpe_demod_90_handshake,wire_length_um,2.73688e+06
milnthorpe_demod_90_low_power,bench_tracker_cycles_per_symbol,4
milnthorpe_demod_90_low_power,cell_area_um2,510894
milnthorpe_demod_90_low_power,core_area_um2,7.01458e+06
milnthorpe_demod_90_low_power,die_area_um2,7.12742e+06
milnthorpe_demod_90_low_power,excepted_endpoints,30688
milnthorpe_demod_90_low_power,exceptions,27
milnthorpe_demod_90_low_power,hold_slack_ns,0.096593
milnthorpe_demod_90_low_power,max_delays_ns,77.4999
milnthorpe_demod_90_low_power,period_ns,11.111
milnthorpe_demod_90_low_power,power_mw,67.1696
milnthorpe_demod_90_low_power,setup_slack_ns,0.309464
milnthorpe_demod_90_low_power,synth_cells,38354
milnthorpe_demod_90_low_power,timed_endpoints,70868
milnthorpe_demod_90_low_power,wire_length_um,2.77409e+06
milnthorpe_demod_burst_report,bench_tracker_cycles_per_symbol,4
milnthorpe_demod_burst_report,cell_area_um2,503369
milnthorpe_demod_burst_report,core_area_um2,7.01458e+06
milnthorpe_demod_burst_report,die_area_um2,7.12742e+06
milnthorpe_demod_burst_report,excepted_endpoints,31228
milnthorpe_demod_burst_report,exceptions,27
milnthorpe_demod_burst_report,hold_slack_ns,0.03237
milnthorpe_demod_burst_report,max_delays_ns,66.3889
milnthorpe_demod_burst_report,period_ns,12.5
milnthorpe_demod_burst_report,power_mw,65.2281
milnthorpe_demod_burst_report,setup_slack_ns,0.432488
milnthorpe_demod_burst_report,synth_cells,36506
milnthorpe_demod_burst_report,timed_endpoints,73664
milnthorpe_demod_burst_report,wire_length_um,2.75823e+06
milnthorpe_demod_compact,bench_tracker_cycles_per_symbol,4
milnthorpe_demod_compact,cell_area_um2,497157
milnthorpe_demod_compact,core_area_um2,5.24459e+06
milnthorpe_demod_compact,die_area_um2,5.34222e+06
milnthorpe_demod_compact,excepted_endpoints,30536
milnthorpe_demod_compact,exceptions,27
milnthorpe_demod_compact,hold_slack_ns,0.055505
milnthorpe_demod_compact,max_delays_ns,66.3889
milnthorpe_demod_compact,period_ns,12.5
milnthorpe_demod_compact,power_mw,104.02
milnthorpe_demod_compact,setup_slack_ns,0.464696
milnthorpe_demod_compact,synth_cells,36467
milnthorpe_demod_compact,timed_endpoints,72467
milnthorpe_demod_compact,wire_length_um,2.5767e+06
milnthorpe_demod_compact_b,bench_tracker_cycles_per_symbol,4
milnthorpe_demod_compact_b,cell_area_um2,495713
milnthorpe_demod_compact_b,core_area_um2,5.24459e+06
milnthorpe_demod_compact_b,die_area_um2,5.34222e+06
milnthorpe_demod_compact_b,excepted_endpoints,30532
milnthorpe_demod_compact_b,exceptions,27
milnthorpe_demod_compact_b,hold_slack_ns,0.088522
milnthorpe_demod_compact_b,max_delays_ns,66.3889
milnthorpe_demod_compact_b,period_ns,12.5
milnthorpe_demod_compact_b,power_mw,102.658
milnthorpe_demod_compact_b,setup_slack_ns,0.703815
milnthorpe_demod_compact_b,synth_cells,36467
milnthorpe_demod_compact_b,timed_endpoints,72465
milnthorpe_demod_compact_b,wire_length_um,2.571e+06
milnthorpe_demod_compact_burst_report,bench_tracker_cycles_per_symbol,4
milnthorpe_demod_compact_burst_report,cell_area_um2,502282
milnthorpe_demod_compact_burst_report,core_area_um2,5.24459e+06
milnthorpe_demod_compact_burst_report,die_area_um2,5.34222e+06
milnthorpe_demod_compact_burst_report,excepted_endpoints,31024
milnthorpe_demod_compact_burst_report,exceptions,27
milnthorpe_demod_compact_burst_report,hold_slack_ns,0.119063
milnthorpe_demod_compact_burst_report,max_delays_ns,66.3889
milnthorpe_demod_compact_burst_report,period_ns,12.5
milnthorpe_demod_compact_burst_report,power_mw,65.301
milnthorpe_demod_compact_burst_report,setup_slack_ns,0.313707
milnthorpe_demod_compact_burst_report,synth_cells,36506
milnthorpe_demod_compact_burst_report,timed_endpoints,73408
milnthorpe_demod_compact_burst_report,wire_length_um,2.71431e+06
milnthorpe_demod_compact_handshake,bench_tracker_cycles_per_symbol,4
milnthorpe_demod_compact_handshake,cell_area_um2,503199
milnthorpe_demod_compact_handshake,core_area_um2,5.24459e+06
milnthorpe_demod_compact_handshake,die_area_um2,5.34222e+06
milnthorpe_demod_compact_handshake,excepted_endpoints,30392
milnthorpe_demod_compact_handshake,exceptions,27
milnthorpe_demod_compact_handshake,hold_slack_ns,0.118721
milnthorpe_demod_compact_handshake,max_delays_ns,66.3889
milnthorpe_demod_compact_handshake,period_ns,12.5
milnthorpe_demod_compact_handshake,power_mw,65.344
milnthorpe_demod_compact_handshake,setup_slack_ns,0.284961
milnthorpe_demod_compact_handshake,synth_cells,36489
milnthorpe_demod_compact_handshake,timed_endpoints,72952
milnthorpe_demod_compact_handshake,wire_length_um,2.72428e+06
milnthorpe_demod_compact_low_power,bench_tracker_cycles_per_symbol,4
milnthorpe_demod_compact_low_power,cell_area_um2,498095
milnthorpe_demod_compact_low_power,core_area_um2,5.24459e+06
milnthorpe_demod_compact_low_power,die_area_um2,5.34222e+06
milnthorpe_demod_compact_low_power,excepted_endpoints,30688
milnthorpe_demod_compact_low_power,exceptions,27
milnthorpe_demod_compact_low_power,hold_slack_ns,0.109543
milnthorpe_demod_compact_low_power,max_delays_ns,66.3889
milnthorpe_demod_compact_low_power,period_ns,12.5
milnthorpe_demod_compact_low_power,power_mw,65.2597
milnthorpe_demod_compact_low_power,setup_slack_ns,0.811962
milnthorpe_demod_compact_low_power,synth_cells,36339
milnthorpe_demod_compact_low_power,timed_endpoints,72480
milnthorpe_demod_compact_low_power,wire_length_um,2.62695e+06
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
milnthorpe_demod_handshake,bench_tracker_cycles_per_symbol,4
milnthorpe_demod_handshake,cell_area_um2,500087
milnthorpe_demod_handshake,core_area_um2,7.01458e+06
milnthorpe_demod_handshake,die_area_um2,7.12742e+06
milnthorpe_demod_handshake,excepted_endpoints,30468
milnthorpe_demod_handshake,exceptions,27
milnthorpe_demod_handshake,hold_slack_ns,0.033818
milnthorpe_demod_handshake,max_delays_ns,66.3889
milnthorpe_demod_handshake,period_ns,12.5
milnthorpe_demod_handshake,power_mw,64.2797
milnthorpe_demod_handshake,setup_slack_ns,0.718546
milnthorpe_demod_handshake,synth_cells,36489
milnthorpe_demod_handshake,timed_endpoints,73392
milnthorpe_demod_handshake,wire_length_um,2.63748e+06
milnthorpe_demod_low_power,bench_tracker_cycles_per_symbol,4
milnthorpe_demod_low_power,cell_area_um2,499029
milnthorpe_demod_low_power,core_area_um2,7.01458e+06
milnthorpe_demod_low_power,die_area_um2,7.12742e+06
milnthorpe_demod_low_power,excepted_endpoints,30892
milnthorpe_demod_low_power,exceptions,27
milnthorpe_demod_low_power,hold_slack_ns,0.039911
milnthorpe_demod_low_power,max_delays_ns,66.3889
milnthorpe_demod_low_power,period_ns,12.5
milnthorpe_demod_low_power,power_mw,65.1626
milnthorpe_demod_low_power,setup_slack_ns,0.569351
milnthorpe_demod_low_power,synth_cells,36339
milnthorpe_demod_low_power,timed_endpoints,72736
milnthorpe_demod_low_power,wire_length_um,2.65241e+06

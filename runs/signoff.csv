name,figure,value
peridot_dcc,bench_throughput_mbytes_s,68012.8
peridot_dcc,cell_area_um2,10953.5
peridot_dcc,core_area_um2,43670
peridot_dcc,die_area_um2,45573.6
peridot_dcc,excepted_endpoints,544
peridot_dcc,exceptions,26
peridot_dcc,hold_slack_ns,0.005337
peridot_dcc,max_delays_ns,0.941
peridot_dcc,period_ns,0.941
peridot_dcc,power_mw,226.928
peridot_dcc,setup_slack_ns,0.021571
peridot_dcc,synth_cells,57968
peridot_dcc,timed_endpoints,66088
peridot_dcc,wire_length_um,551073
peridot_dcc_compact,bench_throughput_mbytes_s,68012.8
peridot_dcc_compact,cell_area_um2,11317
peridot_dcc_compact,core_area_um2,37761.5
peridot_dcc_compact,die_area_um2,39532.6
peridot_dcc_compact,excepted_endpoints,544
peridot_dcc_compact,exceptions,26
peridot_dcc_compact,hold_slack_ns,0.005173
peridot_dcc_compact,max_delays_ns,0.941
peridot_dcc_compact,period_ns,0.941
peridot_dcc_compact,power_mw,229.907
peridot_dcc_compact,setup_slack_ns,0.013996
peridot_dcc_compact,synth_cells,57968
peridot_dcc_compact,timed_endpoints,66272
peridot_dcc_compact,wire_length_um,645421

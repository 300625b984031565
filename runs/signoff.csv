name,figure,value
ashfall_npml,bench_bits_per_cycle,2
ashfall_npml,cell_area_um2,2626
ashfall_npml,core_area_um2,152300
ashfall_npml,die_area_um2,154001
ashfall_npml,excepted_endpoints,8
ashfall_npml,exceptions,10
ashfall_npml,hold_slack_ns,0.005
ashfall_npml,max_delays_ns,13.75
ashfall_npml,period_ns,1.25
ashfall_npml,power_mw,93.3419
ashfall_npml,setup_slack_ns,0.027425
ashfall_npml,synth_cells,9475
ashfall_npml,timed_endpoints,14286
ashfall_npml,wire_length_um,472879
ashfall_npml-compact,bench_bits_per_cycle,2
ashfall_npml-compact,cell_area_um2,2784.95
ashfall_npml-compact,core_area_um2,128535
ashfall_npml-compact,die_area_um2,130098
ashfall_npml-compact,excepted_endpoints,8
ashfall_npml-compact,exceptions,10
ashfall_npml-compact,hold_slack_ns,0.005083
ashfall_npml-compact,max_delays_ns,13.75
ashfall_npml-compact,period_ns,1.25
ashfall_npml-compact,power_mw,94.9739
ashfall_npml-compact,setup_slack_ns,0.037234
ashfall_npml-compact,synth_cells,9440
ashfall_npml-compact,timed_endpoints,14286
ashfall_npml-compact,wire_length_um,501255
npml_tile,bench_bits_per_cycle,2
npml_tile,cell_area_um2,3341.63
npml_tile,core_area_um2,5003.86
npml_tile,die_area_um2,5314.12
npml_tile,excepted_endpoints,0
npml_tile,exceptions,2
npml_tile,hold_slack_ns,0.003162
npml_tile,period_ns,1.25
npml_tile,power_mw,3.55886
npml_tile,setup_slack_ns,0.007461
npml_tile,synth_cells,22433
npml_tile,timed_endpoints,8510
npml_tile,wire_length_um,89981.1
npml_tile-compact,bench_bits_per_cycle,2
npml_tile-compact,cell_area_um2,3395.57
npml_tile-compact,core_area_um2,5073.84
npml_tile-compact,die_area_um2,5388.77
npml_tile-compact,excepted_endpoints,0
npml_tile-compact,exceptions,2
npml_tile-compact,hold_slack_ns,0.006682
npml_tile-compact,period_ns,1.25
npml_tile-compact,power_mw,3.63765
npml_tile-compact,setup_slack_ns,0.016801
npml_tile-compact,synth_cells,22433
npml_tile-compact,timed_endpoints,8510
npml_tile-compact,wire_length_um,91649.5

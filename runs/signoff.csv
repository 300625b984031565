name,figure,value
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

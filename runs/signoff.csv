name,figure,value
belel_urx,bench_bits_per_cycle,128
belel_urx,bench_cycles_per_packet,4
belel_urx,cell_area_um2,11979.2
belel_urx,core_area_um2,43270.5
belel_urx,die_area_um2,45092.4
belel_urx,excepted_endpoints,1224
belel_urx,exceptions,52
belel_urx,hold_slack_ns,0.010561
belel_urx,max_delays_ns,12
belel_urx,period_ns,1
belel_urx,power_mw,105.249
belel_urx,setup_slack_ns,0.039637
belel_urx,synth_cells,66510
belel_urx,timed_endpoints,94069
belel_urx,wire_length_um,592064
belel_urx_c64,bench_bits_per_cycle,128
belel_urx_c64,bench_cycles_per_packet,4
belel_urx_c64,cell_area_um2,12408.2
belel_urx_c64,core_area_um2,46805.3
belel_urx_c64,die_area_um2,48694.9
belel_urx_c64,excepted_endpoints,1215
belel_urx_c64,exceptions,50
belel_urx_c64,hold_slack_ns,0.006986
belel_urx_c64,max_delays_ns,8
belel_urx_c64,period_ns,1
belel_urx_c64,power_mw,115.137
belel_urx_c64,setup_slack_ns,0.065457
belel_urx_c64,synth_cells,68457
belel_urx_c64,timed_endpoints,96371
belel_urx_c64,wire_length_um,615465
belel_urx_c64_cg,bench_bits_per_cycle,128
belel_urx_c64_cg,bench_cycles_per_packet,4
belel_urx_c64_cg,cell_area_um2,11623.8
belel_urx_c64_cg,core_area_um2,46805.3
belel_urx_c64_cg,die_area_um2,48694.9
belel_urx_c64_cg,excepted_endpoints,1232
belel_urx_c64_cg,exceptions,52
belel_urx_c64_cg,hold_slack_ns,0.008247
belel_urx_c64_cg,max_delays_ns,12
belel_urx_c64_cg,period_ns,1
belel_urx_c64_cg,power_mw,60.5989
belel_urx_c64_cg,setup_slack_ns,0.043913
belel_urx_c64_cg,synth_cells,53175
belel_urx_c64_cg,timed_endpoints,98704
belel_urx_c64_cg,wire_length_um,570657
belel_urx_c64_eco,bench_bits_per_cycle,128
belel_urx_c64_eco,bench_cycles_per_packet,4
belel_urx_c64_eco,cell_area_um2,12437.6
belel_urx_c64_eco,core_area_um2,46805.3
belel_urx_c64_eco,die_area_um2,48694.9
belel_urx_c64_eco,excepted_endpoints,1215
belel_urx_c64_eco,exceptions,50
belel_urx_c64_eco,hold_slack_ns,0.006983
belel_urx_c64_eco,max_delays_ns,8
belel_urx_c64_eco,period_ns,1
belel_urx_c64_eco,power_mw,115.186
belel_urx_c64_eco,setup_slack_ns,0.065457
belel_urx_c64_eco,synth_cells,69031
belel_urx_c64_eco,timed_endpoints,96569
belel_urx_c64_eco,wire_length_um,618183
